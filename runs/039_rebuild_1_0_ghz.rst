Run 039: the 1.0 GHz revisions built again after release 1.2
=============================================================

Release 1.2 changed files that ``make signoff`` reads: both SDC files (the
period from ``CLK_PERIOD_PS``, the ``repair`` mode), both flow
configurations, ``flow/scripts/register_tree.tcl`` and the slice's
``cts_post.tcl`` (the tap balance), ``flow/register_tree.mk``,
``flow/mrl_top/top.mk``, ``flow/handoff.mk`` and the Makefile (``git diff
--stat 1615fb6`` lists them, beside files that the grade alone reads). Every change is off unless the
grade's variables are set. This run shows that the three 1.0 GHz revisions
still build and sign off as released in run 035 (commit ``1615fb6``).

One ``make signoff`` in a fresh clone of commit ``1be88cf``, the head
after release 1.2, started with ``build/`` empty
and the locked limits beside the clone from the start, from 22:42 to
02:35 UTC. Nothing in the clone was edited. Beside it ran only run 040's
closure-stage trials at 4 threads, each in its own build folder, none
while three top sign-off runs went side by side.

make signoff
------------

Exit status 0 after 3 hours 53 minutes (22:42:22 to 02:35:23 by its log's
time stamps), every part giving exit status 0:

==============================================  =======  =====  =======
part                                            threads  start  minutes
==============================================  =======  =====  =======
slice flow, closure ECO and views (base)        8        22:42  25
slice sign-off (base)                           4        23:07  19
top flow and closure stage (base)               8        23:07  55
slice ECO and its views (revision)              4        23:07  35
slice sign-off (revision)                       4        23:43  20
top sign-off (base)                             4        00:03  102
top metal-only change (drop flag)               4        00:03  36
top ECO (revision)                              6        00:03  61
top sign-off (drop flag)                        4        00:40  100
top sign-off (revision)                         10       01:04  54
own checks (base)                               serial   01:45  16
own checks (drop flag)                          serial   02:20  13
own checks (revision)                           serial   02:20  14
==============================================  =======  =====  =======

Verdicts
--------

Each report's ``release`` flag is true, and each check has the status that
it had in run 035.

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

Against run 035
---------------

Run 035's build folder was kept on the machine, so both were compared file
by file:

* Layouts: every variant's ``6_final.def`` (base slice and its closure
  stage, base top, the revision's slice and top with their patch and
  setup stages, the drop flag top) is the same but for its date line, and
  every ``6_final.v`` is the same byte for byte. The slice's SPEF files
  differ only in their date, its synthesized netlists only in the clone's
  path in ``src`` attributes, its GDS only in the time stamps of the
  library and cell records. The slice's three Liberty views are the same
  byte for byte.
* Written constraints: each ``6_final.sdc`` holds the same lines; at the
  top levels the SRAM derates (``set_timing_derate`` on each
  ``fakeram``) come in another order, as the writer lists them in an order
  of its own.
* Sign-off figures: of the 92 to 125 figures in each of the five reports,
  every one equals run 035's but ``rtl_simulation_s``, the bench's run
  time. So every figure of release 1.1's table in the README holds for
  this commit.
* Own checks: the logs of ``make own-checks``, ``own-checks-eco`` and
  ``own-checks-metal`` are the same line for line but for the clone's
  path.

Sign-off's own record of its inputs differs from run 035's only in the
synthesized netlists and GDS files above, the slice reports that the top
reads, and ``constraints/mrl_slice.sdc`` and ``constraints/mrl_top.sdc``,
whose text changed in release 1.2 while their effective constraints at
1.0 GHz did not (run 036).

Hand-off views
--------------

``make handoff`` in the same clone (3 minutes) wrote the base
revision's views into ``build/handoff``, the ECO revision's into
``build/handoff/eco`` and the drop flag top's into ``build/handoff/metal``,
each with its manifest, and then stopped with exit status 2 at its fourth
part, the 1.1 GHz grade's, whose build this clone does not hold::

    handoff-slice: .../build/mrl_slice_1100/views/base/mrl_slice.lef is missing; run make views-slice

Since release 1.2, ``make handoff`` writes all four revisions and needs
both ``make signoff`` and ``make signoff-1100`` in one build folder; run 038
wrote the grade's views with ``make handoff-1100``. Here ``make
handoff-base handoff-eco handoff-metal`` then ended with exit status 0,
each part finding its views already written. The top views' port-register
arrivals equal run 035's (``clk`` 500.6, 385.0 and 322.3 ps at SS, TT and
FF for the base and ECO tops, 503.2, 386.7 and 323.6 ps for the drop flag
top; ``reg_clk`` 98.9, 74.5 and 60.6 ps, and 98.6, 74.3 and 60.4 ps).

Against run 035's hand-off, the manifests list the same files, with the same
contents for every LEF, Liberty and netlist file. The
GDS and SPEF files differ in the time of writing (the tops' SPEF by two
bytes, the day's name). The constraint files that ``handoff_sdc.tcl``
writes from the project's SDC differ in release 1.2's comments and in the
way two numbers are written (``30`` and ``30.0`` ps of setup uncertainty,
``700.0`` and ``700`` ps for ``wr_ack``, ``400.0`` and ``400`` ps for the
scan ports), with the same values.

Not run
-------

As in run 035: a DRC draw outside sign-off's sample and a dynamic drop
analysis. Memory was not sampled.
