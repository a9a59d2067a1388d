Run 025: the top's clock groups balanced with the tree's extracted wire values
==============================================================================

Runs 022 and 024 balanced the top's register groups to the slices'
registers on estimated wires that took the platform's M6 values
(11.9 ohm/um, 0.176 fF/um) for the double-spaced trunk and H-tree. Run
022's extraction gave ``clk_htree_1_1`` 2,441 ohm and 17.9 fF on two 85 um
runs, about 14.4 ohm/um and 0.105 fF/um, so the estimate put the slice pins
73 ps late and the merge's registers came about 100 ps before the port
registers' mean. ``fc309cb`` takes those values for M6 and M7 while the
balance measures (repair keeps the platform's).

The top was rebuilt from run 024's placed database (placement at
``d997c50``, whose scripts up to placement are the same as ``fc309cb``'s)
with ``make finish-top``, 8 threads, on run 022's slice views.

Clock tree (SS)
---------------

======================  =================  =================
item                    run 024            run 025
======================  =================  =================
slice pins, estimated   362.4 to 363.1 ps  308.0 to 308.9 ps
slice pins, extracted   about 290 ps       about 290 ps
merge delay buffers     1                  3
port skew at SS         103.4 ps           52.5 ps
port skew at TT         61.9 ps            passes
hold at SS              -1.0 ps            +16.8 ps
setup at SS             +36.0 ps           +59.8 ps
======================  =================  =================

``signoff run --only clocks,slack`` on the finished top::

    FAIL  slack   36 of 37 items passed (only the pending row for the
                  hold miss at SS, which no longer has anything to cover)
    OPEN  clocks  15 of 16 items passed
          port_skew/func/SS/clk: 0.052472 ns (at most 0.05),
          u_merge.res_data[46]$_DFF_P_/CLK at 0.5881, mean 0.6405;
          25 of 142 port registers over

Every setup and hold item passes in both modes at every corner (setup
+59.8 ps at SS, hold +10.4 ps at FF, +16.8 ps at SS), and port skew passes
at TT and FF. At SS the merge's result registers still come 52 ps before
the mean, 2.5 ps outside the limit: the estimate with the tree's values
puts the slice pins 18 ps late, and the merge's own tree, on normal-spacing
clock wires, keeps part of its error. The balance on the routed database
with its extracted parasitics stays the answer.

The whole ``signoff run`` on the same build::

    SIGNOFF FAIL mrl_top (not signed off): 25 passed; failed: slack;
    open: clocks, levels, record; not applicable: lock, frozen, antenna,
    rebuilt, faults

slack failed only on the pending row of run 024's hold miss, which has
nothing left to cover. DRC passed on the 455 of the die's 2,272 windows
that the command drew, IR drop read 1.99% on VDD and 1.96% on VSS, and
equiv, rtl, LVS, pin slew, power (749.2 mW), the bench, coverage and
mutants passed. levels waits for the top to be built on the closure ECO's
slice.

Own checks
----------

==========================  ===================================================================
check                       result
==========================  ===================================================================
four-state                  pass, RTL and final netlists
SLVT share                  pass: 0% (4,641 LVT of 113,077 cells in all)
flat timing                 pass in both modes at SS and FF: setup +57.6 ps and hold +16.8 ps
                            at SS, setup +311.0 ps and hold +10.4 ps at FF
flat clock, SS              insertion 717.7 ps and skew 121.5 ps, both open
flat clock, FF              insertion 454.1 ps passes; skew 100.1 ps open
scan shift                  pass: slice 4 chains, top 10 chains through 17,515 scan flops
top floorplan               pass
slice floorplan             could not run: it reads the closure ECO's database, which this
                            build, on run 022's slice, does not have
==========================  ===================================================================

