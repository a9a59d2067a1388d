Run 036: the 1.1 GHz grade, flow against sign-off, and first trials
===================================================================

Release 1.2 is a 1.1 GHz grade of the base revision (``clk`` at 909 ps) on
base 1.1's outlines and pins. This run set up its configurations, found why
the flow's timing read differently from sign-off's on base 1.1, changed the
flow's constraints mode for the grade, and ran first trials at 909 ps. It
is a development run at commits ``c86d68b`` and later; nothing here is
signed off. Flows ran at 8 threads (slice) and 6 (top), timing sessions at 2.

Flow against sign-off on base 1.1
---------------------------------

Run 033 recorded the base top at +5.6 ps by the flow's final report against
sign-off's +124.3 ps. ``make correlate-slice correlate-top``
(``flow/scripts/correlate.tcl``) timed run 035's routed slice and top in
one mode and with one set of parasitics per session, in the flow's own
session (both corners, each reading its parasitics with ``-corner``), and
``scripts/sdc_effective.tcl`` timed them alone at SS. Worst setup at SS and
hold at FF, in ps:

========================  ===========  ==============================================  =========
level, mode, parasitics   setup        worst setup endpoint                            hold
========================  ===========  ==============================================  =========
slice, sign-off           +39.3        ``wr_ack``                                      +7.7
slice, flow, flow's SPEF  +39.4        ``u_write.wr_ack`` to ``wr_ack``                +7.0
slice, func, flow's SPEF  +39.4        the same                                        +7.0
top, sign-off             +124.3       slice 3 ``res_hit_out`` to ``u_merge.events``   +9.8
top, stock final report   +5.6         ``scan_en`` to slice 5 ``scan_en``              not read
top, flow, flow's SPEF    +8.5         ``scan_en`` to slice 5 ``scan_en``              +9.9
top, func, flow's SPEF    +124.3       slice 3 ``res_hit_out`` to ``u_merge.events``   +9.9
top, func, sign-off SPEF  +124.3       the same                                        +9.9
========================  ===========  ==============================================  =========

The cause is the mode. The flow's own mode (``MODE=flow``) leaves
``scan_en`` and ``test_mode`` free, so that repair buffers their nets and
times the scan paths, and so it also times paths that exist in no sign-off
mode: ``scan_en`` into the slices' ``scan_en`` pins (+8.5 ps, then +91.6 ps
into slice 6) and, through the reset synchronizer's bypass that
``test_mode`` selects, ``rst_n`` to ``req_ready`` (+13.9 ps). Its repair
works on those paths, and its hold repair put hold buffers (five in the worst path) on the
``scan_en`` path into slice 5. Extraction is not a cause: the flow's
6_final SPEF and sign-off's own gave the same slack to 0.1 ps. Derates
and clock propagation are the same SDC in both. The remaining 2.9 ps
between the stock final report and the flow's session (+5.6 against +8.5)
were not traced; the stock report reads the SDC that the flow wrote and the
SPEF once, without a corner. Hold at FF reads 0.1 to 0.7 ps apart. In shift
the two-corner session read the slice's hold 3.3 ps below sign-off's (+4.4
against +7.7 ps, ``rst_in`` to ``rst_out``): there the port reference
registers differ from a one-corner session's.

On the same layouts at 909 ps the flow's mode read -79.0 ps (``scan_en``
into slice 5) and -77.1 ps (``rst_n`` to ``req_ready``) at the top, where
the functional mode read +36.0 ps (slice 3 ``res_hit_out`` to
``u_merge.events[2]``), and the slice read +4.7 ps in every mode
(``res_hit_in`` to ``u_chain.res_rule_out[11]``).

The fix, for the grade only: the SDC's mode ``repair`` (``MODE=repair``)
is the flow's mode with the paths of ``scan_en`` and ``test_mode`` false
(both are held in every sign-off mode) and, at the top, ``rst_n`` to
``req_ready`` false (only the bypass, used in shift, joins them; shift
bounds it at 10 ns). Both nets stay free, so repair still buffers them and
times the scan paths' hold. After the fix, on run 035's layouts:

==================  ===============  ===============  ====================
level and period    repair mode      functional mode  sign-off (1.0 GHz)
==================  ===============  ===============  ====================
slice, 1000 ps      +39.4 / +7.0     +39.4 / +7.0     +39.3 / +7.7
top, 1000 ps        +124.3 / +9.9    +124.3 / +9.9    +124.3 / +9.8
slice, 909 ps       +4.7 / +7.0      +4.7 / +7.0      n/a
top, 909 ps         +36.0 / +9.9     +36.0 / +9.9     n/a
==================  ===============  ===============  ====================

A first form of the repair mode held ``test_mode`` at 0 by case analysis
instead. Repair then left the net unbuffered, and the slice's closure stage
stopped on the clock gates' ``SE`` pins at up to 514.4 ps of slew against
320 ps (trial t1 below), so the second form keeps the net free.

The 1.0 GHz revisions keep the mode ``flow``. Their SDC files now take the
period from ``CLK_PERIOD_PS``; ``scripts/sdc_effective.tcl`` wrote, on run
035's routed slice and top, the same constraints from the SDC of
``1615fb6`` and from the new one, byte for byte, in each of the modes
``func``, ``shift`` and ``flow``, with the same worst slacks.
``make signoff`` was not run again in this run.

Drop-in reference
-----------------

``make reference-1100`` built base 1.1's slice and top to the floorplan in
the grade's folders (variant ``reference``). Their die areas and all pins
(522 at the slice, 364 at the top: position, size and layer) equal those of
run 035's routed base slice and top.

Bench at 909 ps
---------------

``make function-1100`` (lock, design and bench of both grade
configurations) passed: the top's bench 16 of 16 items and the slice's 15
of 15 (the slice through the top's bench and its own extra bench), 2,002
lookups in 2,039 cycles with 37 table writes, latency 25 cycles (SIGNOFF
PARTIAL, as ``--only`` gives; commit ``c86d68b``).

Trials at 909 ps
----------------

Slice t1 (repair mode, first form; REPAIR_VT = LVT SLVT), flow's own
figures at SS:

========================  ======================================================
stage                     figure
========================  ======================================================
placement, ideal clock    +40.2 ps, ``u_chain.res_rule_out[9]`` to its pin
clock tree and repair     +4.2 ps setup, +25.0 ps hold; 2,140 hold buffers
global route and repair   +1.1 ps setup (3 cells swapped to a faster Vt), +25.0 ps hold
detailed route (6_final)  +23.3 ps setup
closure stage             stopped: ``test_mode`` unbuffered (above)
========================  ======================================================

Top t0 (repair mode, first form, on run 035's 1.0 GHz slice views, to
6_final without its closure stage): +30.7 ps setup at SS by the flow's final
report, worst at ``u_core_reset_sync.reset_stage[1]`` to ``req_ready``;
970 hold buffers at the clock tree. Its ``test_mode`` net was left unbuffered
in the same way.

Slice t2, with the second form of the repair mode, from synthesis: its
closure stage ran one round (nothing resized, hold repaired on 12 nets)
and ended at +34.0 ps setup at SS and +5.3 ps hold at FF on the flow's own
extraction, in both modes (shift setup +2,530.6 ps), with no slew over its
limit; the stage that writes its views was still running when the run was
recorded. Top t1 (second form, on the 1.0 GHz slice's views) was in
detailed routing; its results are not recorded here.

Not run
-------

No grade configuration was signed off, and no sign-off run read slice
t2; no own check ran on the grade; no
``make signoff`` of the 1.0 GHz revisions ran after the SDC and
configuration changes; the useful-skew and placement means of the plan were
not tried, since the trials met setup without them.
