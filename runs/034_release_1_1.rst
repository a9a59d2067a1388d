Run 034: release 1.1
====================

``make signoff`` in a fresh clone of commit ``bdcb7f7`` with an empty
``build/`` and the locked limits beside the clone from the start, then
``signoff run --release`` at the five configurations (``mrl_slice``,
``mrl_top``, ``mrl_slice_eco``, ``mrl_top_eco``, ``mrl_top_metal``), each
with its own ``--out`` under ``build/signoff``, in the same build folder.
Nothing in the clone was edited; the parts that ``make signoff`` lost were
made again by their own make targets, as set out below.

make signoff
------------

``make signoff`` started at 22:14 UTC. To save time, the release runs of
the slices and of the base top were started beside it as soon as the
databases they read were built. That was a mistake: at 01:14 and 01:21 the
kernel's out-of-memory killer stopped two parts, the drop flag top's
metal-only change (``openroad``, 8.8 GB, in its detailed route) and the
base top's sign-off run (sign-off's own process, 8.8 GB, in its
``routing`` check), while the base top's release run (its routing tiles
take 7.5 GB each, one at a time), the revised top's ECO (8.8 GB) and the
revised slice's release run were running beside them on the machine's
47 GB. Neither part failed on the design. ``make signoff`` was then
stopped (01:29), so that the revised top's sign-off run would not start
beside two other top runs; the revised top's ECO, which it had started,
ran on to its end. ``make signoff`` therefore does not stand as one
uninterrupted run, and its exit status is not 0.

Its log's time stamps (``build/logs/signoff``)::

    22:14:12 start slice_build: make signoff-slice-build NUM_CORES=8
    23:04:04 end slice_build: exit 0 after 49 min
    23:41:00 end slice_signoff: exit 0 after 36 min
    00:11:38 end eco_slice_build: exit 0 after 67 min
    00:46:20 end eco_slice_signoff: exit 0 after 34 min
    00:48:40 end top_build: exit 0 after 104 min
    01:14:00 end metal_top_build: exit 2 after 25 min
    01:21:57 end top_signoff: exit 2 after 33 min

==========================================================  =======  =======  =======  ==================================
part                                                        threads  start    minutes  result
==========================================================  =======  =======  =======  ==================================
slice flow, closure ECO and views (base)                    8        22:14    49       built
slice sign-off (base)                                       4        23:04    36       SIGNOFF PASS, 29 checks
top flow and closure stage (base)                           8        23:04    104      built
slice ECO and its views (revision)                          4        23:04    67       built
slice sign-off (revision)                                   4        00:11    34       SIGNOFF PASS, 30 checks
top sign-off (base)                                         4        00:48    33       stopped by the kernel in
                                                                                       ``routing``, 22 checks passed
top metal-only change (drop flag)                           4        00:48    25       stopped by the kernel in its
                                                                                       detailed route
top ECO (revision)                                          6        00:48    123      built (ran on after make
                                                                                       signoff was stopped)
==========================================================  =======  =======  =======  ==================================

Made again or instead, in the same build folder, each by its own make
target or ``signoff run``. The recording runs are ``signoff run NAME.toml
--only size,placement,routing,power,bench,slack,constrained,exceptions,frozen,goals
--record``; the own checks of the two revised tops read those runs.

==============================================  =======  =====  =======  ====================================
part                                            threads  start  minutes  result
==============================================  =======  =====  =======  ====================================
``make signoff-metal-top-build``                4        01:30  63       built: 6 spares used, 4 endpoint
                                                                         pins moved, 16 nets routed again
``make own-checks`` on the base top's release   serial   02:23  27       every check passes
``make handoff``                                serial   02:55  7        written, all three revisions
drop flag top, recording run                    6        02:46  10       10 checks pass, 18 figures recorded
revised top, recording run                      6        02:53  11       10 checks pass, 25 figures recorded
``make own-checks-metal``                       serial   02:55  35       cut off: 21 checks passed, none
                                                                         failed, when the machine shut down
``make own-checks-eco``                         serial   --     --       not started
==============================================  =======  =====  =======  ====================================

The base top's sign-off inside ``make signoff`` is not repeated: its
release run below is the same run with the release bars. The revised and
drop flag tops had no plain sign-off run either, only the recording runs
above and their release runs. The drop flag top's record held only the
timing figures of run 033, since its whole run had not finished there, so
its sign-off would have failed ``record`` ("figures not in
runs/signoff.csv"); the recording runs wrote its area, wire length, power
and bench figures, and renewed the revised top's within their tolerance
(setup +86.414 against +86.415 ps). Commit ``863f353`` holds them; it
differs from ``bdcb7f7`` in ``runs/signoff.csv`` alone, and the clone was
moved to it before the two tops' release runs.

The parts that ended gave the same figures as run 033 to the printed digit
(the slices' runs below). The base top's closure stage (``make
closure-top``, new in this release) read ``place2043`` at 324.33 ps against
320 at SS, upsized it from BUFx4 to BUFx5 (264.1 ps) with five other
drivers within 10% of their limit, and routed 12 nets again (0 violations
after 4 iterations).

Release runs
------------

``signoff run signoff/NAME.toml --release -j N --out build/signoff/release-NAME``,
from the clone's root:

==================  =======  ========  =====  =======  ==========================================
configuration       commit   threads   start  minutes  result
==================  =======  ========  =====  =======  ==========================================
``mrl_slice``       bdcb7f7  3         23:45  49       SIGNOFF PASS (29 passed; not applicable:
                                                       frozen, antenna, rebuilt, levels, faults)
``mrl_slice_eco``   bdcb7f7  3         00:55  59       SIGNOFF PASS (30 passed; not applicable:
                                                       antenna, rebuilt, levels, faults)
``mrl_top``         bdcb7f7  4         00:50  --       cut off in ``drc`` at 443 of 656 windows
                                                       (03:19), 28 checks passed before it,
                                                       ``mutants``, ``routing``, ``ir`` and
                                                       ``lvs`` among them
``mrl_top_metal``   863f353  5         03:09  --       cut off; ``design``, ``equiv``, ``frozen``
                                                       and ``rtl`` had passed
``mrl_top_eco``     863f353  5         03:18  --       cut off early
==================  =======  ========  =====  =======  ==========================================

At about 03:30 the machine was shut down and replaced, and the build
folder with it; the three tops' release runs and the drop flag top's own
checks did not end, and their reports are lost. The figures above are
those printed while the runs were going.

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

Own checks
----------

``make own-checks`` on the base top's release run (02:23 to 02:50) passed
every check: flat setup +102.0 ps and hold +35.8 ps at SS, hold +8.1 ps at
FF; flat clock insertion 567.0, 465.7 and 415.2 ps and skew 62.2, 66.3 and
86.7 ps at SS, TT and FF; SLVT 2.61%; scan shift through 4 slice chains of
515 to 516 flops and 10 top chains (17,890 flops); the floorplan checks with
their spare items; the clock rule on 14 of 14 nets. The drop flag top's own
checks were cut off after 21 passes; the revised top's were not started.

Not run
-------

Run 034 is not a release run: ``make signoff`` was stopped after the
out-of-memory kills, and the machine's shutdown ended the three tops'
release runs and two of the own check sets. Its lesson is that a top's
sign-off run needs about 16 GB at its peak (sign-off's own process about
8 GB and a routing tile 7.5 GB) and a top flow about 9 GB, so that no
release run may go beside ``make signoff`` on this machine's 47 GB. Run
035 makes each sign-off run inside ``make signoff`` a release run
instead.
