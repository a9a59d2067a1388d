Run 020: ``make signoff`` from an empty build
=============================================

``make signoff NUM_CORES=8 SIGNOFF_CORES=8`` in a fresh clone with no
``build/`` folder, started at commit ``03d541a``. Before its top phase began
the clone was brought to ``28de54f``, which changed only the top's clock
scripts, the top's constraints and ``signoff/pending``, and the pending list
of the later commits was copied in before the sign-off runs; the slice's
flow, views and sign-off ran on sources equal to ``03d541a``'s. Sign-off's figures
for the SRAMs' paths and power rest on their typical-only views and are
estimates.

Slice
-----

The slice's flow took about 75 minutes to its views (detailed route 25
minutes, 8 threads), and differs from run 018 by the SRAMs' BUFx12f clock
buffers::

    SIGNOFF FAIL mrl_slice (not signed off): 24 passed; failed: clocks;
    open: electrical, record; not applicable: lock, frozen, antenna,
    rebuilt, levels, goals, faults

``lock`` is not applicable outside the project's own checkout, which is the
only place the locked limits are compared. ``clocks`` failed only because
its pending row for clock-pin slew was stale: the slew is now 59.0 ps at TT
against 60. ``electrical`` has one output buffer at 325.8 ps against 320
(pending). A second whole run on the same build with ``--record`` wrote the
slice's figures to ``runs/signoff.csv``; it failed only on the record's
pending row, which is now removed.

=============================  ==============
figure                         value
=============================  ==============
setup at SS                    +6.2 ps
hold at FF                     +7.3 ps
clock latency (mean, SS)       318.9 ps
clock skew                     96.9 ps
port skew                      36.4 ps
clock-pin slew at TT           59.0 ps
cell area                      1,737.2 um2
wire length                    177,890 um
power (SRAMs' stated figures)  93.4 mW
=============================  ==============

Top
---

The top's flow ran on the slice's views to GDS (detailed route 57 minutes,
8 threads, no marker). Its sign-off could not judge the layout:

* the H-tree's repeater nets had their buffers' names, so yosys could not
  read the final netlist (``Cannot add cell clk_htree_1_0_repeater_1``):
  ``rtl``, ``structure``, ``crossings``, ``equiv``, ``power``, ``ir`` and
  ``gatesim`` stopped with an error, and extraction left the two nets
  without parasitics;
* ``scan_en`` reached 1,348 scan enables through one input buffer (15.8 ns
  of slew), because the flow read the func constraints, which hold it at 0;
* in shift, ``rst_n`` missed hold and removal by up to 671 ps at the
  bypassed reset synchronizer, whose asynchronous bound applied in func
  only;
* in shift, the request, result, register and scan ports counted from the
  clock pin, 610 ps before the registers' mean arrival, against which
  sign-off reads every budget (``sdc``);
* port skew was 79 ps against 50 at SS: the result registers behind the
  merge's clock gate came early, while the east side had been balanced on
  all its registers;
* one scan path missed hold by 2.4 ps at FF.

Routing, LVS, the power grid, size, placement, bench, coverage and mutants
passed; so did constraints and exceptions. Each cause is answered in commits
``2775cc0``, ``cba03fd`` and ``633055f``, and the top is rebuilt in run 021.
Sign-off's verdict::

    SIGNOFF FAIL mrl_top (not signed off): 14 passed; failed: gatesim,
    equiv, rtl, structure, crossings, power, ir, drc, parasitics, slack,
    clocks, electrical, sdc, levels, record; not applicable: lock, frozen,
    antenna, rebuilt, faults

Own checks
----------

``make own-checks`` ran last, on this build:

========================  ==========================================================
check                     result
========================  ==========================================================
fourstate (RTL)           pass: 729 clk and 179 reg_clk cycles, no unknown control output
scan shift, slice         pass: 4 chains through 2,022 of 2,022 scan flops, 505 to 506 long
slice floorplan           open: utilization 25.29% (pending); aspect 1.085, keep-outs,
                          whitespace, pins, macro columns, scan chains and layers pass
top floorplan             pass: channels 4.99 to 10.14 um (limit 12), strips, pin tracks,
                          straight joins, pin sides, clock pin
four-state netlist,       could not complete: yosys could not read the top's final
scan shift top, SLVT      netlist (the repeater names above)
flat timing, flat clock   could not complete: the two repeater nets had no parasitics
========================  ==========================================================

