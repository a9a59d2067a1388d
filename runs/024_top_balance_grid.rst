Run 024: the top with the grid and slew answers, and the clock balanced on global routes
========================================================================================

Run 024 rebuilt the top on run 022's slice views (copied into a fresh
clone) at ``d997c50``, 8 threads, to try the answers to run 022's top
items:

* the core grid keeps 0.5 um from the slices instead of 1.0, so that its M5
  straps reach the upper rail of the row channel's last row;
* repair keeps slews 35% inside the limit instead of 20%;
* cts_post.tcl measures the groups' arrivals with global-route parasitics
  instead of placement estimates.

``make signoff-top`` stopped at the clock tree: the flow clears the routing
layer variables at that stage, so the platform's global route settings
could not be sourced (``can't read "::env(MIN_ROUTING_LAYER)"``).
``15ead68`` gives the layers in variables of the project's own, and the top
was continued from its placed database with ``make finish-top``, then
judged with ``signoff run`` whole.

Results
-------

========================  ===========================  ===========================
item                      run 022                      run 024
========================  ===========================  ===========================
IR drop, VDD              5.49% (38.4 mV, one rail)    1.99% (13.9 mV), passes
IR drop, VSS              1.96%                        1.96%, passes
electrical slew at SS     367 ps on 34 pins            passes
port skew at SS, TT       102.9 ps, 61.5 ps            103.4 ps, 61.9 ps
hold at SS                +29.9 ps                     -1.0 ps on one endpoint
========================  ===========================  ===========================

The grid and the slew margin did what they were for. The clock balance did
not move: on global-route parasitics the slice pins still read 362 to
366 ps at SS after the tree, where run 022's extracted layout gave 290 ps,
and the merge's result registers again came about 100 ps before the mean
of the port registers. The estimate's error is in the capacitance of the
trunk and H-tree: the extraction gives 17.9 fF on ``clk_htree_1_1``, about
0.105 fF/um, against the platform's 0.176 fF/um for M6, so both estimates
put the long double-spaced tree wires too slow. The next answer is to
balance the groups on the routed database with its extracted parasitics,
or with layer values for the tree's rule taken from an extraction.

The hold miss at SS (``write_ack_return[3]`` to ``write_ack[3]``, 1.0 ps)
comes from the same imbalance: the flow's 20 ps hold margin is smaller than
the difference between the estimated and extracted clock arrivals of the
groups.

Other figures: setup +36.0 ps at SS (run 022: +42.4), hold +10.5 ps at FF
(+15.6), DRC clean, 937.2 um2 of cells, 109,493 um of wire, clock slew
38.0 ps at TT, power 749.2 mW. The verdict::

    SIGNOFF FAIL mrl_top (not signed off): 20 passed; failed: equiv, rtl,
    ir, drc, slack, clocks, electrical; open: levels, record

equiv, rtl, ir, drc and electrical failed only on pending rows that no
longer had anything to cover (this clone's pending list was run 021's);
slack and clocks are the hold and port skew above.

Own checks
----------

==========================  ===================================================================
check                       result
==========================  ===================================================================
four-state                  pass, RTL and final netlists
SLVT share                  pass: 0% (4,641 LVT of 113,002 cells in all)
flat timing, func SS        setup +42.8 ps; hold -1.0 ps on write_ack[3], as in sign-off
flat timing, func FF        setup +310.6 ps; hold -6.0 ps on scan_out[9]
flat timing, shift          setup passes; hold -1.0 ps at SS on write_ack[3], +10.5 ps at FF
flat clock, SS              insertion 712.6 ps, skew 147.7 ps, both open
flat clock, FF              insertion 455.1 ps passes; skew 122.2 ps open
scan shift, slice           pass: 4 chains, 2,022 scan flops
==========================  ===================================================================

The top's scan shift was still running when this record was written and
is not recorded.
