Run 028: the slice signs off on its 52% outline
================================================

Commit ``23ca603`` halves the slice's M5 pitch to 2.7 um, adds hold repair on
the extracted wires to the closure ECO, and makes the top's delay chains
SLVT. The slice was built from its synthesis (6 threads, 17 minutes), its
closure ECO added 21 hold buffers in one round (hold -6.7 ps before, +3.0 ps
after on the flow's extraction; 12 minutes), and its views were written. The
ECO's hold repair chose the kit's HB4xp67 hold buffers, which the flow's
own repair does not use; the ECO now applies the flow's don't-use list
(``c9422d2``), and the own floorplan check counts HB cells as buffers when
it walks the scan chains.

``signoff run signoff/mrl_slice.toml --record``::

    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        2 of 2 items passed
    SIGNOFF PASS mrl_slice: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

==========================  =========  =========  =========
item                        run 026    run 027    run 028
==========================  =========  =========  =========
setup at SS                 +21.0 ps   +35.7 ps   +34.2 ps
hold at FF                  +9.4 ps    +6.3 ps    +7.6 ps
IR drop, worst rail         0.99%      1.04%      0.51%
utilization (sign-off)      51.8%      51.8%      51.81%
die area                    36,452     36,452     36,452 um2
power                       93.4 mW    93.6 mW    93.6 mW
==========================  =========  =========  =========

The slice's clock from its pin, in its views (earliest / mean / latest sink,
ps):

==========  =======================  =======================
corner      run 027                  run 028
==========  =======================  =======================
SS          207.1 / 246.2 / 264.6    223.9 / 252.7 / 281.6
TT          171.7 / 202.6 / 219.1    184.8 / 208.0 / 232.9
FF          153.4 / 179.9 / 199.1    165.1 / 185.0 / 207.2
==========  =======================  =======================

The denser M5 grid cost the tree 17 ps at its latest sink at SS. Own checks
on the routed slice: the floorplan check passes (utilization 51.81%,
aspect 0.910, nine ECO keep-outs, four scan chains of 505 and 506 flops),
and the scan shift passes through all 2,022 scan flops.

The top was built on these views from its synthesis (SLVT chains, 8
threads, 41 minutes; the delay chains settled at 19 buffers for the west
strip, 8 to 10 for the row channel and 6 for the merge) and judged by a
whole ``signoff run signoff/mrl_top.toml --record`` (53 minutes, 32 of it
in DRC on 455 windows)::

    PASS  slack        36 of 36 items passed
    FAIL  clocks       16 of 17 items passed
          fail pending/port_skew/*: nothing fails under the pending row
          mrl_top:clocks:port_skew/*: remove the row
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    FAIL  levels       1 of 2 items passed (the pending row)
    FAIL  record       0 of 1 items passed (the pending row)
    SIGNOFF FAIL mrl_top (not signed off): 27 passed; failed: clocks,
    levels, record

Every check passed; what failed were the pending rows of run 025's misses,
which had nothing left to cover, and they were removed.

===========================  =============  =============  =============
item                         run 025        run 027        run 028
===========================  =============  =============  =============
setup at SS                  +59.8 ps       +53.0 ps       +108.6 ps
hold at FF                   +10.4 ps       +12.0 ps       +12.0 ps
port skew SS / TT / FF       52.5 / - / -   - / - / 58.3   30.5 / 13.4 /
                                                           14.5 ps
IR drop VDD / VSS            1.99 / 1.96%   not run        1.45 / 1.39%
power                        749 mW         not run        751 mW
flat insertion SS / TT / FF  717.7 / - /    587.7 / - /    581.8 / 478.6 /
                             454.1 ps       424.6 ps       425.5 ps
flat skew SS / TT / FF       121.5 / - /    78.0 / - /     62.2 / 63.5 /
                             100.1 ps       122.9 ps       84.5 ps
===========================  =============  =============  =============

The own checks on the final netlists all pass: four-state simulation of
the RTL and of the netlists, SLVT share (2.49% slice, 4.77% top, 2.62% in
all), flat timing in both modes at SS and FF (setup +65.8 ps and hold
+38.3 ps at SS, hold +7.6 ps at FF), flat clock at SS, TT and FF, scan
shift (slice 4 chains, top 10 chains, 17,515 scan flops) and both
floorplans (top channels 4.96 to 10.21 um). Global routing again dropped
the double-spacing rule on the four column nets.

With the rows removed, ``signoff run signoff/mrl_top.toml`` on the same
build (50 minutes on 14 threads)::

    SIGNOFF PASS mrl_top: 30 passed; not applicable: frozen, antenna,
    rebuilt, faults
