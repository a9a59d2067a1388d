Run 022: both levels from an empty build, the top on a new scan, clock and grid plan
====================================================================================

Run 022 built both levels in a fresh clone with an empty ``build/``, 8
threads throughout. The slice phase (``make signoff-slice``) ran at
``dfcc688``: synthesis to GDS, views at SS, FF and TT one corner a session,
and ``signoff run`` whole. The top phase then ran at ``a447b19`` with
``make signoff-top``. It stopped at the clock tree::

    Error: cts.tcl, 6 cts_pre: no east registers on clk

The merge's result gate drives registers centred 11 um west of the slices'
east edge, so no clock sink lay east of the array. ``539409c`` groups the
sinks by the nearest of the core's edges and the column clock pins, and
the top was continued from its placed database with ``make finish-top``,
then judged with ``signoff run`` whole and ``make own-checks``. So the run
is one ``make signoff`` in its parts, with the clock tree script changed
between placement and the tree. The slice's inputs did not change between
``dfcc688`` and ``539409c``.

What the top gained over run 021
--------------------------------

* Scan: the top's 1,140 ``clk`` flops are on a chain of their own (chain
  9). Chains 0 to 7 run from their port buffers through the slices as the
  RTL joins them (``35008f1``, an RTL change after the freeze whose reason
  was run 021's equiv and rtl report).
* Clock: the delay line's three free stages sit at 177, 353 and 529 um in
  the row channel, and the top's sinks form six groups (west strip, four
  channel groups by column, the merge), each with its own tree fed from
  the nearest trunk or H-tree node behind a delay chain (``c005ddf``). The
  trunk and H-tree take double spacing at the minimum width (``a447b19``),
  since triple width stopped global routing (GRT-0228).
* Power grid: M7 pairs over the slice columns, M8 and M9 at 1.8 um every
  6.0 um, bumps on a 33.8 um checkerboard fed along their pads
  (``e7e6bc4``).
* Repair keeps slews 20% inside the limit.

Clock tree (SS)
---------------

==============================  =====================  ======================
group                           after the tree         extracted layout
                                (placement estimate)
==============================  =====================  ======================
slice clock pins                363.3 to 364.1 ps      290.3 ps (earliest)
slice registers (pins + 289.5)  653.1 ps               about 580 ps
west strip, 8 delay buffers     663.4 ps               608 ps (dispatch)
channel groups                  641.2 to 661.7 ps
merge, 1 delay buffer           648.1 ps               522.7 ps
==============================  =====================  ======================

The tree balanced every group to within 12 ps of the slices' registers on
placement estimates. The extracted layout came out faster everywhere, and
by different amounts: the slice pins by 73 ps, the merge's registers by
125 ps. The balance therefore missed by 58 ps (the merge, early) to 28 ps
(the dispatch, late). ``d997c50`` measures the arrivals with global-route
parasitics instead.

Sign-off
--------

The slice's run is run 020's result again (the flow is unchanged and repeats
exactly at 8 threads)::

    SIGNOFF OPEN mrl_slice (not signed off): 26 passed; open: electrical

Setup +6.2 ps at SS, hold +7.3 ps at FF, and one output buffer (output284)
at 325.8 ps of slew against 320, which stays pending.

The top's whole run took 25 minutes for its design rule check and 8 for the
rest::

    SIGNOFF FAIL mrl_top (not signed off): 21 passed; failed: equiv, rtl,
    drc, clocks; open: ir, electrical, levels, record; not applicable:
    lock, frozen, antenna, rebuilt, faults

equiv, rtl and drc failed only because their pending rows no longer had
anything to cover: the slices' scan inputs now match the RTL, and the
design rule check is clean (0 violations). Clock slew passes (41.0 ps at
TT). Setup and hold pass in both modes at every corner: setup +42.4 ps at
SS, hold +15.6 ps at FF. Power 749.2 mW, 747.4 of it the slices'.

===================  ==============================  ========================================
check                figure                          cause
===================  ==============================  ========================================
clocks port_skew     102.9 ps at SS, 61.5 at TT,     the merge's registers 103 ps before the
                     against 50                      mean (balance on placement estimates)
ir drop/VDD          5.49% (38.4 mV) against 2.2     one rail: the core grid kept 1.0 um from
                                                     the slices, and its M5 straps ended below
                                                     the upper rail of the channel's last row
                                                     under the north row; elsewhere at most
                                                     13.9 mV (1.99%) at the slices
ir drop/VSS          1.96%, passes
electrical slew      367 ps at SS against 320 on     the write buses and the scan enable's
                     34 pins                         branches in the west strip, inside repair's
                                                     20% margin on global-route wires
levels               the slice's run is OPEN, and    the slice's run predates the change to
                     older than rtl/mrl_top.sv       mrl_top.sv
record               no row                          not recorded yet
===================  ==============================  ========================================

Other figures: 4,039 synthesized cells, 922.5 um2 of cells, 110,466 um of
wire, 64,161 cells in all levels, clock latency 625.6 ps (sign-off's mean
at SS), coverage 100% of lines and 98.2% of branches, mutants 96.7%.

Own checks
----------

==========================  ===================================================================
check                       result
==========================  ===================================================================
four-state, RTL and final   pass: 729 clk and 179 reg_clk cycles, no unknown control output
netlists
SLVT share                  pass: 0% (4,614 LVT of 112,916 cells in all)
scan shift, slice           pass: 4 chains, 2,022 scan flops, 505 to 506 long
scan shift, top             pass: 10 chains through 17,515 of 17,515 scan flops, 199 to 2,024
flat clock, SS              open: insertion 707.0 ps (limit 600), skew 148.9 ps (limit 100)
flat clock, FF              insertion 448.2 ps passes; skew 118.0 ps open
flat timing, func SS        setup +48.3 ps, hold +31.4 ps, pass
flat timing, func FF        setup +322.6 ps passes; hold -5.2 ps on scan_out[9], from a merge
                            register 61 ps before the mean arrival that the port counts from
flat timing, shift          setup and hold pass at SS and FF (hold +47.6 and +16.4 ps)
slice floorplan             open: utilization 25.29% (pending); aspect ratio passes
top floorplan               pass: channels 4.99 to 10.14 um, pin sides, straight joins
==========================  ===================================================================

Against run 021 the flat insertion at SS fell from 840 to 707 ps and the
flat skew from 241 to 149 ps. Both still miss, and the skew is set by the
merge's early registers.

The layout picture of the top in ``runs/img/mrl_top_route.png`` is from this
run.
