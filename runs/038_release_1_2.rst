Run 038: release 1.2, the 1.1 GHz grade
=======================================

Release 1.2 is the 1.1 GHz grade of the base revision. A fresh clone of
commit ``88a82ac``, with an empty ``build/`` and the locked limits beside
it, ran one uninterrupted ``make signoff-1100``
(``flow/scripts/signoff_1100.sh``): the drop-in reference at 4 threads
beside the slice's flow at 8, the slice's sign-off at 4 beside the top's
flow at 8, the top's sign-off at 12, then the own checks. Every sign-off
run was a release run (``--release``).

=================  ===========  ===========  =======  ======
part               start (UTC)  end (UTC)    threads  status
=================  ===========  ===========  =======  ======
reference          19:47:00     19:48:51     4        0
slice build        19:47:00     20:08:44     8        0
slice sign-off     20:08:44     20:30:16     4        0
top build          20:08:44     21:07:44     8        0
top sign-off       21:07:44     21:50:27     12       0
own checks         21:50:27     22:07:05     n/a      0
=================  ===========  ===========  =======  ======

``make signoff-1100`` ended with exit status 0 after 2 hours 20 minutes.
A ``.ci/run`` of commit ``cdefd0c`` ran beside it (nice 10) from 20:34 to
21:06 and passed; the top's flow took 59 minutes here against 53 in run
037's build, which ran alone.

Verdicts
--------

==================  ========================================================================
configuration       verdict at ``--release``
==================  ========================================================================
``mrl_slice_1100``  SIGNOFF PASS (30 passed; not applicable: antenna, rebuilt, levels, faults)
``mrl_top_1100``    SIGNOFF PASS (31 passed; not applicable: antenna, rebuilt, faults)
==================  ========================================================================

Both runs passed ``frozen`` (outline, pins and pin order: 0 changes
against base 1.1's floorplans, built in the same run) and ``record`` (the
figures of run 037's recording build, 18 of 18 at the slice and 20 of 20
at the top). Their figures equal those of run 037 to the printed digit.
At the top, DRC ran the deck on 656 of 3,276 windows at the default seed;
at the slice, on 80 of 399. Static drop: top 1.59% on VDD and 1.52% on
VSS, slice 0.45% and 0.42% (estimates). Power at TT: 825.19 mW for the
top with its slices, 102.84 mW a slice (estimates).

Worst paths, before and after
-----------------------------

Sign-off's worst setup path at SS and hold path at FF in func, for base 1.1
at 1.0 GHz (run 035), base 1.1's layouts timed at 909 ps in the flow's own
session (run 036; hold is not read there at 909 ps), and the grade:

=====  =============================  =========  ==========================================================
level  layout and period              slack      path
=====  =============================  =========  ==========================================================
slice  base 1.1, 1000 ps, setup       +39.3 ps   ``u_write.wr_ack`` to ``wr_ack``
slice  base 1.1, 1000 ps, hold        +7.7 ps    ``wr_data_in[44]`` to ``wr_data_out[44]``
slice  base 1.1, 909 ps, setup        +4.7 ps    ``res_hit_in`` to ``u_chain.res_rule_out[11]``
slice  grade, 909 ps, setup           +3.9 ps    ``res_hit_in`` to ``u_chain.res_rule_out[9]``
slice  grade, 909 ps, hold            +1.3 ps    ``wr_data_in[72]`` to ``wr_data_out[72]``
top    base 1.1, 1000 ps, setup       +124.3 ps  slice 3 ``res_hit_out`` to ``u_merge.events[2]``
top    base 1.1, 1000 ps, hold        +9.8 ps    ``scan_in[8]`` to ``u_regport.reg_rdata[47]``
top    base 1.1, 909 ps, setup        +36.0 ps   slice 3 ``res_hit_out`` to ``u_merge.events[2]``
top    grade, 909 ps, setup           +26.3 ps   ``u_core_reset_sync.reset_stage[1]`` to ``req_ready``
top    grade, 909 ps, hold            +14.4 ps   ``reg_write`` to ``u_regport.held_write``
=====  =============================  =========  ==========================================================

The slice's setup is bound by the result chain's port path: a hit enters
on ``res_hit_in`` with 454.5 ps of the period used outside the slice, and
the chain's compare and select to ``res_rule_out`` take the rest. The
slice's next paths are the same port's (+5.7 ps) and the trie address
step, ``quad_q`` to the level SRAM's address (+16.7 ps by the flow). The
top's setup is the reset synchronizer's output through the ``req_ready``
AND to its port (400 ps outside). Its hold is a register-port input.

Own checks
----------

``make own-checks-1100`` on the final netlists at 909 ps: 71 checks
passed, none failed, with the same lines as run 037's recording build.

================================  ===============================================================
check                             result
================================  ===============================================================
flat timing, func                 setup +16.4 ps at SS, +250.4 ps at FF; hold +39.8 ps at SS,
                                  +11.4 ps at FF
flat timing, shift                setup +3,992.8 ps at SS; hold +39.8 ps at SS, +11.4 ps at FF
flat clock insertion              565.3 ps SS, 464.1 ps TT, 413.7 ps FF (at most 600)
flat clock skew                   58.0 ps SS, 58.3 ps TT, 81.7 ps FF (at most 100)
SLVT share                        2.24% slice, 3.74% top, 2.34% in all (at most 32%)
utilization, slice                51.93% (52% +- 2)
spare clusters and reach          slice 42 clusters, 507 cells, logic within 18.0 um; top 51
                                  clusters, 705 cells, 18.4 um (reach 25 um)
clock rule, trunk and H-tree      14 of 14 nets keep the double-spacing rule
scan shift                        slice 4 chains of 516; top 10 chains, 17,902 scan flops
four-state run                    RTL and netlist: 729 ``clk`` and 179 ``reg_clk`` cycles, no
                                  unknown control output
floorplan checks                  slice and top: pins, layers, macros, channels, strips, pin
                                  tracks and straight joins as base 1.1
================================  ===============================================================

Hand-off
--------

In the same build folder, after ``git pull`` to ``cdefd0c`` (the fix of
``make handoff-1100``'s Liberty list, run 037; no input of the build
changed), ``make handoff-1100`` wrote both levels' hand-off files in
``build/handoff/1100`` in 74 seconds, 26 files in its ``MANIFEST.txt``.
The top's views put its 141 port registers on ``clk`` at a mean of 495.2,
381.1 and 319.4 ps at SS, TT and FF, and its 197 on ``reg_clk`` at 96.8,
72.9 and 59.2 ps. Against run 037's hand-off from its recording build,
every file is the same but the two GDS and SPEF files, whose headers carry
the time of writing.

Not run
-------

``make signoff`` of the 1.0 GHz revisions did not run in this release; see
the README's open items.
