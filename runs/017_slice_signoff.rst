Run 017: the slice to GDS, its views and a whole sign-off run
=============================================================

``make signoff-slice`` rebuilt the slice from an empty ``base`` folder with
run 016's two changes, 8 threads. The fill step stopped on its first try::

    [ERROR DPL-0050] No fillers found for LVTN.

since the LVT clock buffers need LVT fillers. With both kinds of filler in
the list, ``make views-slice`` finished the flow from the routed database and
wrote the views, and ``signoff run signoff/mrl_slice.toml -j 8 --out
build/signoff/slice-full`` judged the result. Sign-off's figures for the
SRAMs' paths and power rest on their typical-only views and are estimates.

Flow
----

=========================  ===================================
stage                      result
=========================  ===================================
scan chains                505, 506, 505 and 506 flops
clock tree repair          +7.0 ps setup, +8.2 ps hold (FF), 1,316 hold buffers
global route               no overflow, 198,406 um, +2.8 ps setup, +9.6 ps hold
detailed route             3,243, 311, 155, 8, 1, 1, 0 markers; 34 min
final report (flow mode)   +19.2 ps setup at SS
cells                      11,424 (513 LVT, no SLVT), 1,628 hold buffers
routed utilization         23.4% (1,769.8 um2 of cells and taps)
=========================  ===================================

The floorplan checker passed every item on ``6_final.odb`` but the pending
utilization, and ``scan_chains`` found the four chains whole.

Views
-----

``make views-slice`` wrote ``mrl_slice.lef``, ``mrl_slice_WC.lib``,
``mrl_slice_BC.lib`` and ``mrl_slice.gds`` under
``build/mrl_slice/views/base``, one corner a session, from the constraints
without ``set_driving_cell`` and case analysis. The clock pin is 12.2 fF, its
clock tree paths read 204 to 395 ps at SS and 128 to 236 ps at FF, and
``wr_ack`` leaves 539 ps after ``clk`` at SS into 2.9 fF.

Without case analysis the view sessions time ``test_mode`` into the clock
gates, and that path read -382 ps at SS: the port buffer drove all 46 gates'
test enables (109 fF, 908 ps of slew), because the flow's constraints held
``test_mode`` and repair left the net alone. Its arc in the view is as bad.

Sign-off
--------

::

    SIGNOFF FAIL mrl_slice (not signed off): 24 passed; failed: slack,
    clocks, electrical, record; not applicable: frozen, antenna, rebuilt,
    levels, goals, faults

Routing (no marker, no open or short), drc, lvs, grid, ir (0.43%), power
(93.4 mW, 92.0 of it the SRAMs' stated figures), equiv, rtl, structure,
crossings, gatesim, mutants, bench, coverage, sdc, constrained, exceptions
and corners passed. Setup is +20.1 ps at SS.

==========================  ==============================  ==========================================
check                       figure                          cause
==========================  ==============================  ==========================================
slack hold/\*/FF            -4.6 ps, 15 endpoints           west inputs into the result chain's
                                                            register; the flow's 10 ps margin on
                                                            estimated parasitics read 14 ps better
clocks slew/\*/TT           157.5 ps against 60, 25 pins    one leaf of the find-first gate's tree
                                                            spans 100 um with 27 fF of wire
clocks port_skew            52.3 ps against 50 at SS,       the result chain's output register is
                            11 of 407 port registers        clocked up to 52 ps after the mean of
                                                            324 ps
electrical slew/\*          1.23 ns against 320 ps,         the test enables of the 46 clock gates,
                            49 pins                         and two result-chain inputs that cross
                                                            the slice on one BUFx2 (337, 354 ps)
record                      no row                          no ``runs/signoff.csv`` yet
==========================  ==============================  ==========================================

The tree's insertion delay is 324 ps at SS by sign-off's mean (clock_skew
136 ps between the earliest and latest registers), against the 230 ps and
50 ps of the budget (run 015).

Changes for the next run
------------------------

These are in the flow and were not run: the flow's constraints leave
``test_mode`` free as well, so that the port buffering and repair treat its
net like any other (``make ci-slice`` then inserted 257 input buffers and
passed its checks); leaf clusters of the tree are held to 20 um; the hold
margin is 25 ps; repair keeps slews 20% inside their limits.
