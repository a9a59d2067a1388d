Run 041: the register port's reset repair, signed off again
===========================================================

Three faults in the register path between ``mrl_regport``,
``mrl_regcore`` and their synchronizers in ``mrl_top`` were present in
every revision and in the grade:

* A core reset between a request's done and its acknowledge let the port
  finish the request on the done from before the reset, while the core,
  out of reset, took the still-held request again. The core's
  ``port_req`` synchronizer was cleared by the core reset, so busy fell for
  two cycles, the port forwarded the next write, and the repeat's
  ``write_done`` acknowledged that write, which was never issued.
* The same repeat reloaded the counter snapshot while the port loaded
  ``reg_rdata`` from it, so a counter read could return the count after
  the reset (0 in simulation) or, in silicon, a mix of both.
* A request first seen at the second ``reg_clk`` edge after ``reg_rst_n``
  fell was forwarded, because the synchronous reset reaches ``port_req``
  only at the edge after that. It was then done again after the reset.

The repair (commits ``cb6b489`` and ``43919d1``) touches the top alone:

* ``mrl_regcore`` keeps FINISHED, with busy and done high, through a core
  reset while ``port_req`` is still held, so a request that the core has
  finished is neither taken again nor has its snapshot reloaded, and the
  port may acknowledge it during the reset with the count from before it.
  Any other request is still taken again after the reset and done whole.
* ``u_port_req_sync`` is cleared by no reset, so the core sees the held
  level and its withdrawal as it leaves reset.
* ``port_req`` rises only while the port's reset synchronizer is set. The
  held command still loads on the request alone, so that it cannot
  disagree with ``port_req`` when ``reg_rst_n`` falls at an edge. A first
  version (``cb6b489``) gated the start itself, which could leave
  ``port_req`` high with a partly loaded command at such an edge.

Tests
-----

The top bench gained ``reset_done_write``, ``reset_done_read`` and
``reg_reset_start`` (commit ``613d87c``). Sign-off allows twelve bench
runs and every configuration had twelve, so a run may name several tests,
and the new ones run after ``core_reset`` and ``reg_reset`` in those two
runs of every revision's bench (commit ``f035684``; ``eco/bench.patch`` was
made again, its per-test processes now run a list in order). On the RTL
before the repair (``ee8b6bc``'s three files in a clone of ``f035684``),
``signoff run signoff/mrl_top.toml --only bench`` fails both runs::

    fail run/test=core_reset,reset_done_write,reset_done_read: BENCH FAIL [reset_done_write] ... write of address 41ac (access 1313) took 0 empty slots, expected 1
    fail run/test=reg_reset,reg_reset_start: BENCH FAIL [reg_reset_start] ... write of address 0d00 (access 627) took 2 empty slots, expected 1

The revision's bench (``signoff/mrl_top_eco.toml``) on the same RTL fails
the same two runs. Run alone in a Verilator build of the bench, the three tests failed in 24
of 192, 9 of 40 and 12 of 18 trials on that RTL, and passed on the
repaired RTL. ``reset_done_read`` runs after ``reset_done_write`` in its
run, which stops at the first failure, so sign-off's run on the old RTL
shows only the first. With the repaired RTL every bench run passes at
``mrl_top``, ``mrl_top_eco``, ``mrl_top_metal`` and ``mrl_top_1100``.

Weaknesses found while writing the tests:

* The bench's usual requester samples ``reg_ack`` on the edge and so answers
  a cycle late. With it the old RTL passed every trial of the first fault,
  which shows only with the fastest requester that the handshake allows
  (``prompt_access``, used by the new tests).
* A pins-only bench cannot see the core's done. ``reset_done_read`` requires
  the count from before the reset only for an acknowledge that comes before
  ``rst_n`` rise + 4 ``clk`` + 2 ``reg_clk`` periods, and accepts either
  count after that.
* ``reg_reset_start`` writes an absent code, so it checks the slots and
  the acknowledge, not the table.
* An ``rst_n`` fall exactly on a ``clk`` edge raced the bench's
  ``req_ready`` monitor. The new tests move their pulses off the edge.

make signoff
------------

``make signoff`` started at 13:14 UTC in a fresh clone of ``43919d1``
with ``build/`` empty and the locked limits beside it. The bench's new
tests were not yet written, so at 14:20, while the base top was still in
its flow, its driver script was stopped and the remaining parts were run
by hand with the same make targets and thread counts, each sign-off run
with ``--release``. The clone was pulled to ``a9eafc8`` at 15:50 (bench,
design files, ``eco/bench.patch`` and documents; no file that a flow
reads), before any top sign-off run. The two slice sign-off runs that had
passed on the old bench were run again on the new one.

At 16:41 and 16:49 the kernel's out-of-memory killer stopped the revised
and drop flag tops' sign-off runs. Three top sign-off runs (about 12 GB
each at their peak), a ``.ci/run`` and, until 16:37, the grade's top flow
had run side by side, and the free memory had fallen to 2.9 GB at 16:32.
The revised top's run had also failed ``frozen``: its exceptions named the
cells that the late change's patch swept from the old base top, and the
repaired base top's synthesis names its cells differently. Commit
``259cc74`` lists the 32 cells that the patch now sweeps (the plan also
adds the ``stall_taken`` register and 62 gates), and both runs were made
again, at most two top runs side by side.

==============================================  =======  =====  =======  ================================
part                                            threads  start  minutes  result
==============================================  =======  =====  =======  ================================
slice flow, closure ECO and views (base)        8        13:14  22       exit 0
slice sign-off (base), old bench                4        13:36  19       SIGNOFF PASS
top flow and closure stage (base)               8        13:36  57       exit 0
slice ECO and its views (revision)              4        13:36  37       exit 0
slice sign-off (revision), old bench            4        14:13  22       SIGNOFF PASS
top metal-only change (drop flag)               4        14:33  40       exit 0
top ECO (revision)                              6        14:33  68       exit 0
slice sign-off (base)                           4        15:50  31       SIGNOFF PASS
slice sign-off (revision)                       4        15:50  29       SIGNOFF PASS
top sign-off (base)                             4        16:21  121      fails ``record`` alone
top sign-off (revision)                         10       16:21  20       killed; ``frozen`` failed
top sign-off (drop flag)                        4        16:21  27       killed
top sign-off (revision), again                  10       16:54  75       fails ``record`` alone
top sign-off (drop flag), again                 6        17:20  81       fails ``slack``, ``record``
own checks (revision)                           serial   18:09  15       flat setup fails at SS
own checks (base)                               serial   18:23  15       every check passes
own checks (drop flag)                          serial   18:42  16       flat setup fails at SS
top sign-off (base), on the renewed record      8        18:31  53       SIGNOFF PASS
==============================================  =======  =====  =======  ================================

The top's flow gave setup +117.4 ps and hold +15.1 ps at its closure stage
(release 1.1's base top: +124.3 ps and +9.8 ps at sign-off). The late
change's plan on the repaired base top added the ``stall_taken`` register
and 62 gates and swept 32 cells (release 1.1: 56 gates, 20 cells swept).

Verdicts
--------

==================  ====================================================================
configuration       verdict at ``--release``
==================  ====================================================================
``mrl_slice``       SIGNOFF PASS (29 passed; not applicable: frozen, antenna, rebuilt,
                    levels, faults), on the old bench and again on the new one
``mrl_slice_eco``   SIGNOFF PASS (30 passed; not applicable: antenna, rebuilt, levels,
                    faults), on both benches
``mrl_top``         SIGNOFF FAIL, ``record`` alone (29 passed); second run on the
                    renewed record: SIGNOFF PASS (30 passed; not applicable: frozen,
                    antenna, rebuilt, faults)
``mrl_top_eco``     SIGNOFF FAIL, ``record`` alone (30 passed)
``mrl_top_metal``   SIGNOFF FAIL, ``slack`` and ``record`` (29 passed)
==================  ====================================================================

Every top's ``record`` failed on the same figure::

    fail excepted_endpoints: 814, recorded as 812 (within 0.02)

``port_req``'s input now comes from the port's reset synchronizer, so two
more endpoints fall under the ``reg_rst_n`` maximum delay. Sign-off
compares this count exactly. ``signoff run --record --only exceptions`` on
this build renewed the three figures of that check at each top (commit
``64edf90`` for the base and revision, then the drop flag top's). At the
base and revision tops every other figure was within its 2%: setup at SS
+117.4 and +70.1 ps (release 1.1: +124.3 and +86.4 ps), hold at FF +15.5
ps at both (+9.8 ps), synthesized cells 4,006 and 4,045 (4,080 and
4,050), power 752.2 and 751.7 mW (752.2 and 751.7 mW).

The drop flag top fails setup at SS::

    fail setup/func/SS: -0.005596 ns (at least 0), u_slice_3/res_hit_out to u_merge.events[2]$_SDFF_PP0_/D; 1 of 4712 endpoints miss, by 0.005596 ns in all

The path runs through the spare cells that the metal-only change took as
the nearest free ones on the repaired base top: ``spare_16_nor2`` (151.5
ps), ``spare_16_buf`` driving 24.2 fF across to cluster 27 (104.5 ps) and
``spare_27_and2`` (128.9 ps with its wire). Its ``frozen`` items all pass
(no base layer, pin, outline or clock tree change; no cell added,
removed, resized or moved).

Own checks
----------

* Base: every check passes. Flat setup +103.6 ps and hold +44.6 ps at SS,
  hold +8.1 ps at FF; clock insertion 579.9 ps at SS, skew 68.5 ps; SLVT
  4.26% at the top and 2.61% in all; the scan chains shift through 17,885
  flops at the top and 2,063 in the slice; the top's 42 spare clusters of
  579 cells reach the logic within 18.4 um. The base top's second sign-off
  run (below) started while these checks ran and wrote the same layout's
  netlist and parasitics into the folder that the scan shift and later
  checks read.
* Revision: flat setup fails at SS, every other check passes::

      FAIL flat_timing_setup_func_ss: WNS -21.4 ps, TNS -51.8 ps, 3 violating endpoints

  The paths run from ``u_dispatch.wr_addr[13]`` (an SDFHx1 with twelve
  loads, clocked at 579.7 ps) through ``place2097`` to slice 4's
  ``u_write.wait_count[0]``, ``waiting`` and ``wait_count[2]``, clocked at
  465.7 ps. The repaired base top's tree clocks the dispatch unit's
  registers last of all its sinks (579.9 ps, against release 1.1's latest
  sink at 567.0 ps), and the revised slice keeps only +0.5 ps on that
  port path, so the flat margin that was +20.8 ps in release 1.1 is gone.
* Drop flag: flat setup fails at SS by 3.6 ps on the endpoint that misses
  at sign-off, and every other check passes.

The 1.1 GHz grade
-----------------

The grade was built beside it in a second fresh clone of ``43919d1``
(pulled to ``a9eafc8`` before its sign-off), with ``make
signoff-1100``'s targets run by hand. The drop-in reference and the slice
were built, and ``mrl_slice_1100`` gave SIGNOFF PASS at ``--release``
(30 passed; not applicable: antenna, rebuilt, levels, faults), with the
figures of release 1.2 (setup +3.9 ps, hold +1.3 ps). The grade's top
flow was stopped at 16:37 to give the 1.0 GHz runs memory, so
``mrl_top_1100`` is not signed off on the repaired RTL.

Not run
-------

The revision and drop flag tops' release runs on the renewed record. The
grade's top flow and sign-off, and the own checks of the grade. The
hand-off views. As before, a DRC draw outside sign-off's sample and a
dynamic drop analysis.
