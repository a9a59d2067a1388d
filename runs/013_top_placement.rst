Run 013: floorplan, placement and trial route of the top
========================================================

``mrl_top`` went through synthesis, the floorplan, placement, the stock
flow's optional timing repair and a trial global route (``make synth-top
floorplan-top place-top repair-top grt-top``, 4 threads) with run 010's
abstract of the R = 512 slice and run 012's channels. Figures are at SS with
ideal clocks, the slices timed by their views. Commit: scripts first committed in 3535e82. The
flow took 4 min 39 s from synthesis to the trial route.

Floorplan
---------

======================  ===============================================
item                    value
======================  ===============================================
die                     705.834 x 315.360 um, core 1.08 um inside it
slices                  164.16 x 151.47 um, 0 to 3 R0, 4 to 7 MX
west strip              19.992 um
east strip              12.066 um
column channels         4.992 um (six)
row channel             10.056 um
edge pins               295 west, 66 east at 0.576 um, M4 and M6
``clk``                 south edge, x = 11.088 um
bumps                   84 VDD and 84 VSS, 16 um pads, 50 um a supply
======================  ===============================================

The grid has M1 and M2 rails and the slice's M5/M6 straps in the strips and
channels, and a mesh over the whole core of M7 (0.544 um at 10.8 um), M8 and
M9 (1.6 um at 8 um). The slices' M6 straps join the M7 mesh. Both nets
passed ``check_power_grid`` on the placed top, judged without terminals
since the top is fed at its bumps. The bump sites and their 288 feed points
on M9 are in the sign-off configuration's ``signoff/mrl_top.bumps.toml``,
which ``signoff validate`` accepts.

The floorplan checker (``make check-floorplan-top``) passed every item but
``pin_tracks``. In the mirrored south row 259 of each slice's 519 edge
pins, the M6 ones, lie 24 nm from the nearest track. M4 and M6 are both on-grid
layers, and no origin of an MX copy puts both layers' pins on tracks while
the slice's M4 pins sit at 12 nm and its M6 pins at 16 nm past its track
origin (``place_macro`` says ``MPL-0005 Couldn't align pin``). Its test
(``make test-check-floorplan-top``) passed 7 cases, each bad database
failing the item it was made for.

The slice's edge pins were then all put on M6 (commit f0f0b54). With the
slice placed again, its abstract written again and the top floorplanned
and placed again, the checker passed every item::

    PASS pin_tracks: 4152 of 4152 slice edge pins on their layer's tracks
    PASS straight_joins: 1536 east outputs meet their neighbour's west input at the same height and layer
    check_floorplan_top: 0 failures

Placement
---------

Synthesis gave 3,991 standard cells (1,339 flops, 26 clock gates) and 600
um2. Placement gave 4,703 standard cells and 779.1 um2, which is 3.63% of
the core less the slices and 7.25% of the two strips.

=============================  ===========  ===========  ===========  ===========
path group                     placed       after        trial route  trial route
                               setup (ps)   repair (ps)  (ps)         after repair
=============================  ===========  ===========  ===========  ===========
dispatch to column 0           +219.4       +219.0       +237.5       +236.1
column 3 to merge              +157.3       +155.3       +130.2       +126.7
``wr_ack`` to west strip       +80.9        +76.3        +5.6         -0.1
delay line to east strip       +495.6       +504.7       +479.3       +488.2
delay line stages              +86.8        +86.5        -4.0         -1.7
merge to counters              +142.1       +131.4       +33.6        -9.3
core reset to east strip       -45.6        +18.9        -75.0        +180.4
slice to slice                 +352.0       +352.0       +351.8       +351.8
WNS / TNS                      -45.6/-109.6 +18.9/0      -75.0/-189.6 -9.3/-11.1
=============================  ===========  ===========  ===========  ===========

Hold at SS is at least +22.8 ps everywhere, and at FF (placed, before
repair) at least +6.4 ps on all 4,727 endpoints. The trial route had no
overflow (5.93% of the resources used, M3 the most at 8.85%).

The misses are single-cycle paths that cross the die. They are the
synchronous reset from the west strip to the merge's registers (about
680 um), the acknowledge of column 3 (about 600 um of route) and the merge's
events back to the counters. They are near the period at SS with repeaters alone, and later
repair will decide them. Without resistance-aware layer assignment the
acknowledge missed by 56 ps at the trial route of run 012's first placement,
and had +70.1 ps of slack with it, so the flow's route stage has
``ENABLE_RESISTANCE_AWARE`` set.

The placer's congestion mode was turned off. It counts the tiles over the
slices, where only M7 is free, reported 71% of the tiles overflowed and
reverted the placement at every round (1.5 min a round). The kit's adder map
was turned off as in run 004. With it the 48-bit counter increment missed by
320 ps at the floorplan, and without it the increment met the period.

The picture is runs/img/mrl_top_place.png.
