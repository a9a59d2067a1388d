Run 035: release 1.1
====================

One ``make signoff`` in a fresh clone of commit ``1615fb6``, started with
``build/`` empty and the locked limits beside the clone from the start
(``signoff lock``: LOCK PASS; ``signoff/pending`` empty), with nothing else
heavy on the machine beside it. From this commit each whole sign-off run
inside ``make signoff`` is a release run (``signoff run --release``, its
report's ``release`` flag true), so the one run both signs off and releases
the five configurations. Run 034 (``runs/034_release_1_1.rst``) showed why
the release runs cannot go beside ``make signoff`` on this machine: a top's
sign-off run needs about 16 GB at its peak and a top flow about 9 GB. The
configurations' checks are the same at ``--release``; nothing was open, and
no configuration has a fault that runs at ``--release`` alone. Nothing in
the clone was edited.

make signoff
------------

``make signoff`` (``flow/scripts/signoff_all.sh``) ended with exit status 0
after 3 hours 50 minutes, 03:39:59 to 07:30:07 UTC by its log's time
stamps, every part giving exit status 0::

    make signoff parts:
      eco_slice_build: 0
      eco_slice_signoff: 0
      eco_top_build: 0
      eco_top_signoff: 0
      metal_top_build: 0
      metal_top_signoff: 0
      own_checks: 0
      own_checks_eco: 0
      own_checks_metal: 0
      slice_build: 0
      slice_signoff: 0
      top_build: 0
      top_signoff: 0

==============================================  =======  =====  =======  ====================================
part                                            threads  start  minutes  result
==============================================  =======  =====  =======  ====================================
slice flow, closure ECO and views (base)        8        03:39  25       built
slice sign-off (base)                           4        04:05  20       SIGNOFF PASS, 29 checks
top flow and closure stage (base)               8        04:05  52       built; 6 drivers upsized,
                                                                         12 nets routed again
slice ECO and its views (revision)              4        04:05  35       built
slice sign-off (revision)                       4        04:40  18       SIGNOFF PASS, 30 checks
top sign-off (base)                             4        04:58  105      SIGNOFF PASS, 30 checks (DRC
                                                                         105 min of it)
top metal-only change (drop flag)               4        04:58  36       built: 6 spares used, 4 endpoint
                                                                         pins moved, 16 nets routed again
top ECO (revision)                              6        04:58  63       built; 5 cells resized and 4
                                                                         repeaters added by its closure
top sign-off (drop flag)                        4        05:34  101      SIGNOFF PASS, 31 checks
top sign-off (revision)                         10       06:01  53       SIGNOFF PASS, 31 checks
own checks (base)                               serial   06:43  15       every check passes
own checks (drop flag)                          serial   07:16  13       every check passes
own checks (revision)                           serial   07:16  13       every check passes
==============================================  =======  =====  =======  ====================================

The memory in use, read each minute from 05:37 to 05:56 and at five-minute
steps from 06:01 to 06:21, peaked at 37.0 GB of the machine's 47 GB; from
06:01 to 06:43 three top sign-off runs went side by side. The parts took
about half run 034's times (the slice flow 25 minutes against 49, the top
flow 52 against 104), with no release run beside them; the machine was
replaced between the two runs, so that its speed may differ too.
The base top's closure stage read ``place2043`` at 324.33 ps against 320
at SS, upsized it from BUFx4 to BUFx5 (264.1 ps) with five other drivers
within 10% of their limit, and routed 12 nets again, as in run 034.

Release verdicts
----------------

Each report's ``release`` flag is true.

==================  ====================================================================
configuration       verdict at ``--release``
==================  ====================================================================
``mrl_slice``       SIGNOFF PASS (29 passed; not applicable: frozen, antenna, rebuilt,
                    levels, faults)
``mrl_top``         SIGNOFF PASS (30 passed; not applicable: frozen, antenna, rebuilt,
                    faults)
``mrl_slice_eco``   SIGNOFF PASS (30 passed; not applicable: antenna, rebuilt, levels,
                    faults)
``mrl_top_eco``     SIGNOFF PASS (31 passed; not applicable: antenna, rebuilt, faults)
``mrl_top_metal``   SIGNOFF PASS (31 passed; not applicable: antenna, rebuilt, faults)
==================  ====================================================================

The drop flag top's sign-off proves the layout equal to the patched RTL's
synthesis (107 outputs, 1,367 register next states, 2,112 macro inputs),
finds its base layers, pins, pin order, outline and clock tree unchanged
from base 1.1's routed top, and counts 0 cells added, removed, resized or
moved and 18 nets rerouted. Its bench ran 12 runs, ``drop_codes`` and
``drop_counters`` among them, all passing.

Figures
-------

From sign-off's reports (``build/signoff/*/report.json``); the slew,
IR and power figures rest on the SRAMs' typical-only views and are
estimates.

=========================  ==============  ==============  ==============  ==============  ==============
figure                     base slice      base top        revised slice   revised top     drop flag top
=========================  ==============  ==============  ==============  ==============  ==============
setup at SS (ps)           +39.3           +124.3          +0.5            +86.4           +65.7
hold at FF (ps)            +7.7            +9.8            +7.7            +9.8            +9.8
port skew at SS (ps)       34.5            22.4            34.7            22.4            25.6
placed cells               12,212          6,973           12,240          7,014           6,973
cell area (um2)            1,672.6         1,019.8         1,673.7         1,023.6         1,019.8
wire length (um)           163,434         125,860         164,596         127,279         126,310
power (mW, estimate)       93.7            752.2           93.7            751.7           752.2
IR drop (%, estimate)      0.51            1.45            0.51            1.45            1.45
mutants caught (%)         96.7            100             100             93.3            100
=========================  ==============  ==============  ==============  ==============  ==============

The revised slice moved 1 cell, the revised top none; the revised levels'
lookup rate under sustained writes is 0.991 (2,783 lookups in 2,807
cycles with 66 writes).

Worst paths
-----------

From sign-off's reports (func mode; shift has more margin at both corners).

* Slice, setup at SS, +39.3 ps: ``u_write.wr_ack`` to the ``wr_ack``
  output, 240 ps of tree to the flop, 122 ps clock to output and three
  buffers across the slice. The pin's output budget limits it.
* Slice, hold at FF, +7.7 ps: ``wr_data_in[44]`` to ``wr_data_out[44]``'s
  stage-0 register beside its input, through the input buffer and one hold
  buffer. The port's input delay, counted from the port registers' mean
  clock arrival, limits it.
* Top, setup at SS, +124.3 ps: ``u_slice_3/res_hit_out`` (406 ps after the
  slice's clock pin, which the H-tree reaches at 294 ps) through the row
  selection (AND2, AO21), the RPF compare (XOR2, AND4, AO31), four
  repeaters and the event's NOR2 to ``u_merge.events[2]``, whose clock
  arrives through the channel's 12-buffer delay chain. The slice's clock
  to output and the wire to the merge limit it; it is the path that the
  drop flag lengthens (+65.7 ps on the drop flag top).
* Top, hold at FF, +9.8 ps: ``scan_in[8]`` to the scan input of
  ``u_regport.reg_rdata[47]`` on ``reg_clk``, through the port buffer and
  one hold buffer; the port's input delay limits it. The worst hold on
  ``clk`` is +17.1 ps, ``u_dispatch.slot_tag[6]`` to the scan input of the
  spare flop ``spare_5_flop``, which the chain stitched beside it.

These are run 034's reports of the same layouts; run 035's reports (``timing/func/SS/setup.rpt`` and
``timing/func/FF/hold.rpt``) give the same start and end points and
slacks.

Own checks
----------

Every own check passed on each revision (``build/logs/signoff/own_checks*.log``):

====================================  ======================  =====================  =====================
check                                 base 1.1                revision               drop flag
====================================  ======================  =====================  =====================
flat setup at SS, func (ps)           +102.0                  +20.8                  +69.3
flat hold at SS / at FF, func (ps)    +35.8 / +8.1            +35.8 / +8.1           +35.8 / +8.1
flat insertion SS / TT / FF (ps)      567.0 / 465.7 / 415.2   566.8 / 465.5 / 415.1  567.9 / 466.4 / 415.9
flat skew SS / TT / FF (ps)           62.2 / 66.3 / 86.7      62.4 / 66.1 / 86.6     62.8 / 67.0 / 87.4
SLVT share, all levels                2.61%                   2.62%                  2.61%
scan shift, slice chains              515 to 516              511 to 516             base slice
scan shift, top (flops in 10 chains)  17,890                  17,851                 17,890
spare clusters, slice                 41, 496 cells, 18.0 um  41, 496 kept, 23.0 um  base slice
spare clusters, top                   47, 661 cells, 17.6 um  47, 661 kept, 17.6 um  47, 661 kept, 6 used
trunk and H-tree on their rule        14 of 14                14 of 14               14 of 14
four-state netlist run                pass                    pass                   pass
====================================  ======================  =====================  =====================

The distance is from the farthest logic cell to its nearest cluster
centre; on the revised slice the farthest is the ECO's own
``eco_cell_23``.

Hand-off views
--------------

``make handoff`` in the same clone after ``make signoff`` (07:31 to 07:34,
exit status 0) wrote the base revision's views into ``build/handoff``, the
ECO revision's into ``build/handoff/eco`` and the drop flag top's into
``build/handoff/metal``, each with its manifest. The top views' mean
arrival at the port registers, from the views' own timing:

=================  ==========================  ==========================  ==========================
revision           ``clk`` SS / TT / FF (ps)   ``reg_clk`` (ps)            ``clk`` range at SS (ps)
=================  ==========================  ==========================  ==========================
base               500.6 / 385.0 / 322.3       98.9 / 74.5 / 60.6          487.4 to 502.7
ECO                500.6 / 385.0 / 322.3       98.9 / 74.5 / 60.6          487.5 to 502.7
drop flag          503.2 / 386.7 / 323.6       98.6 / 74.3 / 60.4          487.4 to 509.2
=================  ==========================  ==========================  ==========================

The base slice's views give a mean register arrival of 231.1, 189.9 and
168.5 ps (estimates, the SRAMs' clock pins having typical-only views).

Not run
-------

Not run in run 035: a DRC draw outside sign-off's sample (656 of the
top's 3,276 windows, 80 of the slice's 399); a dynamic drop analysis (none
installed). ``make handoff`` ran after ``make signoff``, in the same build
folder (above).
