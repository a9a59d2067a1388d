Run 033: base 1.1 with spare cells, the kept clock rule and the drop flag
=========================================================================

We built base 1.1 (spare cells at both levels, the top's H-tree keeping its
double-spacing rule), the late change's revision on it and the drop flag
revision's metal-only change, in one build folder and in parts, from
commits ``40eb797`` (slice) to ``f60d098`` (top route) and the commits
named below. Flows ran at 8 threads, the slice's ECO at 4, the top's ECO
at 6 and the metal-only change at 4 and 8, with other runs beside them.
This is a development run, not the release run.

Slice
-----

The first slice build used a spare script that a later commit changed (a
cell left over a macro halo is taken at its nearest row, repair's buffers
are not logic), so the slice was built again from an empty variant. Its
closure stage failed once because ``eco_closure.tcl`` was edited while the
stage read it, and ran again unchanged. Sign-off::

    SIGNOFF PASS mrl_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

========================  =================  ===============
figure                    release 1.0 (032)  run 033
========================  =================  ===============
setup at SS / hold at FF  +34.2 / +7.8 ps    +39.3 / +7.7 ps
port skew at SS           24.3 ps            34.5 ps
placed cells              12,109             12,212
utilization (own check)   51.81%             51.90%
scan flops, chains        2,022, 505/506     2,063, 515/516
spare clusters, cells     none               41, 496
IR drop (estimate)        0.51%              0.51%
========================  =================  ===============

The late change's ECO on this slice planned the same patch as in run 031
(4 registers added, 9 removed, 55 gates, 23 swept, none of them a spare).
Its setup repair resized one gate, which legalisation moved one row, so
the configuration's ``[frozen]`` exception named three hold buffers of
release 1.0 and missed ``_11453_``::

    FAIL  frozen       5 of 7 items passed
          fail placement: 1 changes: _11453_ (was 2.268 120.42 R0, is 2.268 120.69 MX)
          fail listed: 3 frozen.except names that match no change: hold6138, hold6152, hold6281

Every other check passed (setup +0.5 ps at SS, hold +7.7 ps at FF, 1 cell
moved, lookup rate 0.991). With the exception corrected, ``--only frozen``
passes (7 of 7), and the whole run repeated afterwards gave::

    SIGNOFF PASS mrl_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Top
---

The first top route lent M8 to the global router alone. Detailed routing
ended after 64 iterations with 3 shorts between the slices' M6 obstruction
and signal vias at their edges (``5_route_drc.rpt``)::

    violation type: Short
        srcs: inst:u_slice_1 net:net2317
        bbox = (208.5280, 261.6960) - (208.6190, 261.7280) on Layer M6

With M7 also kept closed over the slices but for a window at each clock
pin (``grt_pre.tcl``), the route from the clock tree stage on ended with 0
violations, and no GRT-0273 line. Sign-off::

    FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 1 pins over; worst place2043/Y 0.3243 ns (at most 0.32)
    FAIL  record       18 of 20 items passed
    SIGNOFF FAIL mrl_top (not signed off): 28 passed; failed: electrical, record

The record failed on the spares' area (1,019.7 against 927.6 um2) and the
better setup (+124.3 against +72.6 ps); ``runs/signoff.csv`` now holds run
033's figures. For the slew, the top gains a closure stage
(``make closure-top``, part of ``signoff-top-build``): the slice's closure
ECO on the routed top's extraction. On a copy of this top it read
place2043 at 324.33 ps like sign-off, upsized it from BUFx4 to BUFx5
(264.1 ps) with five other drivers near their margin, and routed 12 nets
again. Sign-off has not been run on the closed top.

========================  =================  ===============
figure                    release 1.0 (032)  run 033
========================  =================  ===============
setup at SS / hold at FF  +72.6 / +8.5 ps    +124.3 / +9.8 ps
port skew at SS           20.5 ps            22.4 ps
DRC (656 windows)         clean              clean
IR drop (estimate)        1.45%              1.45%
placed cells              6,167              6,973
spare clusters, cells     none               47, 661
scan flops (own check)    17,515             17,890
trunk and H-tree nets     10 of 14 on rule   14 of 14 on rule
========================  =================  ===============

The own checks on the base (``make own-checks``) all pass: flat setup
+102.0 ps and hold +35.8 ps at SS, hold +8.1 ps at FF; flat insertion
567.0, 465.7 and 415.2 ps and skew 62.2, 66.3 and 86.7 ps at SS, TT and FF
(release 1.0: 95.9 ps at FF), with the 41 spare flops a slice and 47 at the
top among the sinks; SLVT 2.61%; scan shift through 4 slice chains of 515
to 516 flops and 10 top chains of 199 to 2,064; the floorplan checks with
their spare items; the clock rule on all 14 nets.

Revised top
-----------

The late change's ECO on this top planned the patch of run 031 (the
``stall_taken`` register, 56 gates, 20 swept, none a spare); its closure
stage resized 11 cells and added 4 repeaters. Its detailed routes each took
over 20 minutes here, against under a minute in release 1.0, with other runs
beside them. Sign-off::

    FAIL  frozen       5 of 7 items passed
          fail placement: 1 changes: place2252 (removed)
          fail listed: 1 frozen.except names that match no change: place2345
    FAIL  levels       0 of 1 items passed
          fail mrl_slice: build/signoff/slice-eco-full/report.json says FAIL
    FAIL  record       26 of 27 items passed
    SIGNOFF FAIL mrl_top_eco (not signed off): 28 passed; failed: frozen, levels, record

The swept buffer's name changed with the rebuilt base and is now in the
exception list, ``levels`` read the revised slice's run with its stale
exception, and the record now holds run 033's figures. Setup +86.4 ps at
SS, hold +9.8 ps at FF, 0 cells moved, DRC clean on its sample, lookup rate
0.991 under writes.

Drop flag top
-------------

``eco_patch.py --spares`` found the four endpoints (``res_data[44:46]`` and
the RPF-failure event ``events[2]``), and each kept its old net with one AND
of "hit and not bit 29". The first router pass with the top's 705,579
fillers in place took 13 minutes for its first iteration alone, so
``metal_patch.tcl`` takes them out for routing and puts them back in place.

=======  ==============================================  ==================
attempt  mapping                                         setup at SS
=======  ==============================================  ==================
1        one NOR2 and four AND2 spares                   -15.6 ps (flow)
2        the NOR2 repeated for each AND                  -134.0 ps (flow)
3        AND beside each endpoint, far loads behind a    +65.7 ps (sign-off)
         spare BUFx4 beside the NOR2 (6 spares)
=======  ==============================================  ==================

In attempt 1 the NOR2x1 drove all four ANDs, one of them 120 um away beside
the event register, at 314 ps of slew. In attempt 2 the input net
``u_merge.word[29]`` reached four NOR2s across 270 um, at 369 ps of slew.
Attempt 1 kept every cell in its place and routed only its 14 touched
nets again, with 0 routing violations. Attempt 3 puts the event's AND
beside ``u_merge.events[2]``, 207 um from the NOR2 and its buffer, and
sign-off's logic and timing groups (``--only logic,timing``) gave::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       5 of 5 items passed
    FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 1 pins over; worst place2043/Y 0.3243 ns (at most 0.32)
    PASS  slack        36 of 36 items passed
    SIGNOFF FAIL mrl_top_metal (not signed off): 13 passed; failed: electrical

with cells added, removed, resized and moved all 0, 29 nets rerouted (the
16 touched and neighbours that the router moved), setup +65.7 ps and hold
+9.8 ps. The slew is the base top's repeater, which the revision inherits.
The whole sign-off run that followed had passed 26 checks and failed only
``electrical`` when the session's runs were stopped in its DRC.

The own checks on the drop flag top (``make own-checks-metal``) pass flat
timing (setup +69.3 ps at SS, hold +8.1 ps at FF), the flat clock (skew
87.4 ps at FF, insertion 567.9 ps at SS), SLVT, scan shift and the clock
rule, and fail the floorplan check's ``spare_clusters``::

    FAIL spare_clusters: ... 6 in use; 6 gates or ties not dont_touch (spare_28_and2, spare_19_and2_2, spare_16_and2_2)

``metal_patch.tcl`` lifted the mark to rewire a spare and left it off; it
now sets it again (not yet run). The four-state netlist run was cut short
once by a restart of the target and not repeated.

Worst paths
-----------

From sign-off's reports of the base levels (func mode; shift has more
margin at both corners).

* Slice, setup at SS, +39.3 ps: ``u_write.wr_ack`` to the ``wr_ack``
  output, 240 ps of tree to the flop, 122 ps clock to output and three
  buffers across the slice. The pin's output budget limits it.
* Slice, hold at FF, +7.7 ps: ``wr_data_in[44]`` to
  ``wr_data_out[44]``, the stage-0 register beside its input, with one hold
  buffer and the input buffer. The port's input delay, counted from the port
  registers' mean arrival, limits it.
* Top, setup at SS, +124.3 ps: ``u_slice_3/res_hit_out`` (406 ps after the
  slice's clock pin) through the row selection, the RPF compare (XOR2, AND4,
  AO31) and the event's NOR2 to ``u_merge.events[2]``, 260 um west of the
  merge. This is the path that the drop flag lengthens.
* Top, hold at FF, +9.8 ps: ``scan_in[8]`` to the scan input of
  ``u_regport.reg_rdata[47]`` on ``reg_clk``, through one hold buffer and
  the port buffer.

The flow's own final report gives other figures than sign-off, which
times the modes one at a time: the base top read +5.6 ps there against
sign-off's +124.3 ps. The drop flag attempts' setup figures above are the
flow's, so they are not sign-off's.

Not run
-------

* ``make signoff`` from a clean checkout, and ``--release`` at any level.
* Sign-off of the closed base top, a whole run of the revised top with its
  corrected exception, and the drop flag top's whole run.
* The own checks on the late change's revision.
