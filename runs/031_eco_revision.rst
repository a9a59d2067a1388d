Run 031: the late change as ECOs on the routed slice and top
=============================================================

The base revision was rebuilt from an empty ``build/`` on a new machine at
commit ``e784683`` (``make views-slice``, then the top's flow on those
views, 8 threads each), and the late change was applied to it by the ECO
scripts of ``flow/eco.mk``. The base rebuild gave run 030's figures (the
slice's views: mean register arrival 234.3, 172.1 and 193.2 ps at SS, FF
and TT, as in run 030).

Slice
-----

First attempt (6 threads): the plan removed the nine registered write
enables and 23 gates, added 4 registers in the places, clock leaves and
scan positions of four dropped ones, and 73 gates; setup at SS went from
-49.7 ps after patching to +7.2 ps after 13 resizes, and the closure stage
added 2 hold buffers. Sign-off::

    FAIL  electrical   12 of 13 items passed
          fail port_buffers: 5 ports meet logic with no buffer or pad between:
          wr_addr_in[10], wr_addr_in[11], wr_addr_in[12], wr_addr_in[8], wr_addr_in[9]
    FAIL  frozen       4 of 6 items passed
          fail placement: 33 changes: _11423_ (removed), ...
          fail clock_tree: 13 changes: u_write.group_vector_write[0]$_SDFF_PP0_ (removed), ...
    SIGNOFF FAIL mrl_slice_eco (not signed off): 27 passed; failed: frozen, electrical, record

Diagnosis: the planner (``flow/scripts/eco_patch.py``) finds an existing
net for each input of a new gate by its simulated words, and among nets with
the same words took the one whose driver was nearest. A port has no cell, so
it counted as nearest, and the new class decode read ``wr_addr_in[8:12]``
beside their input buffers. The frozen failures were the ECO's own
removals and additions, for the configuration's ``except`` list, which was
empty.

Fix: an input port's net is taken last, after its input buffer's output
(commit ``f7b3242``); the ``except`` lists name the 9 removed registers, 23
swept gates and 4 added registers, as the check printed them, and the three
hold buffers that the setup repair resized and legalisation moved one row.

Second attempt (12 threads): the same removals and registers, 73 gates
reading the buffered address bits; setup -50.6 ps after patching, +5.3 ps
after 16 resizes; the closure stage found nothing to repair. Sign-off
failed only ``record`` (no row yet for ``mrl_slice_eco``); the run with
``--record`` gave::

    SIGNOFF PASS mrl_slice_eco: 29 passed; not applicable: antenna, rebuilt,
    levels, faults, record

The figures of that run are superseded by the final one below, after the
scan chain and inverter pair fixes.

Top
---

First attempt (8 threads): the plan added the ``stall_taken`` register
and 52 gates and swept 13 cells; setup after patching +30.4 ps. The closure
stage stopped twice: it sourced the slice's global-route hook, which the
top has not (now sourced only where set), and then a new gate 77 um from
its source left ``write_ack_return[5]`` (a scan flop of one size) driving
384 ps of slew against 320. The closure stage now inserts a repeater where
no size of the driver serves: a ``BUFx4f`` a quarter of the way from the
driver to the far loads' centre, taking the loads further than half the
furthest one; the net is judged again after the round's extraction, since
its parasitics until then still hold the whole wire. It added two
repeaters and four resizes, setup +71.1 ps, hold +8.3 ps.

Sign-off without DRC then failed ``equiv``, ``rtl`` and ``gatesim``::

    FAIL  equiv        5 of 6 items passed
          fail registers: 7 of 1348 registers' next states differ from the
          synthesised netlist: u_dispatch.stall_taken, u_dispatch.write_pending,
          u_regcore.busy, u_regcore.done, u_regcore.state[0] and 2 more
    FAIL  gatesim      23 of 24 items passed
          fail final/test=counters: ... no reg_ack for access 481 to address 1f01

Diagnosis: the planner compares nets on 32 words of random samples (2,048
samples). Simulating the patched top on four other draws showed
``u_regcore.busy`` differing from the revised synthesis in 1 to 7 samples
of 2,048, ``u_regcore.state[0]`` and ``u_dispatch.write_pending`` in one
sample of some draws: differences that only rare inputs give, so two
registers were not found as endpoints and some cones were matched to
existing nets that agree on the samples but not in function.

Fix: the planner simulates 1,024 words (65,536 samples) a net. It then finds
8 endpoints at the top (``u_regcore.busy`` and ``u_regcore.state[0]``
added) and copies 56 gates. The slice's plan at 1,024 words is byte for
byte the plan above, so the signed-off slice stands.

Scan chains of the revised slice
--------------------------------

The own checks on the signed-off revised slice (sign-off does not trace
scan chains) failed::

    FAIL scan_shift_slice: could not complete: ValueError: chain 2 ends after
    128 flops without reaching scan_out[2]; 500 of 2017 scan flops on no chain
    FAIL scan_chains: 4 scan inputs not driven by a flop or port
    (u_write.waiting$_SDFF_PP0_, u_write.wait_count\[0\]$_SDFFE_PP0P_,
    wr_data_out\[63\]$_DFF_P_, wr_data_out\[66\]$_DFF_P_)

Diagnosis: in the routed base slice, a dropped write-enable register's
output reaches both the next scan input and its SRAM's write enable through
one chain of hold buffers (``source_vector_write[3]``: ``hold6555``,
``hold6241``, ``hold4519`` to ``wr_data_out[63]``'s scan input, with the
write enable's buffer behind ``hold6555``). The planner moved every load
that did not lead to a scan input alone, so it moved the shared hold
buffer, and the chain carried the new write enable.

Fix: the planner walks the buffers behind a dropped register's output and
moves only the loads that no scan input lies behind; a buffer that feeds
both stays on the scan path, and its functional loads are taken from
behind it. The slice's plan then moves ``place3638`` to ``place3650`` and
``_07676_`` in place of the shared hold buffers, and the two registers
that are not replaced are bypassed at ``hold6555`` and ``hold5052``.

With that fix alone the slice's setup repair stopped at -14.8 ps (sign-off's
path: ``g_vector[0].u_find_first.found`` through the new result write
enable and the result SRAM's address select, ``eco_cell_57`` and
``eco_cell_60`` an inverter pair in it). Where a dropped register's output
is replaced by the complement of a new signal, the planner built the
signal and then an inverter after it, even when the signal's last gate was
itself an inverter. It now takes the inverter's input where building the
signal has made it: 18 inverter pairs go, and the slice's patch is 4
registers and 55 gates.

Final revised slice
-------------------

With both fixes the plan is 4 registers and 55 gates; setup at SS -49.1
ps after patching, +5.4 ps after 16 resizes; the closure stage added one
hold buffer. The planner's support check (below) leaves this plan
unchanged, byte for byte. ``signoff run signoff/mrl_slice_eco.toml --record``
at commit ``17545b2``'s scripts::

    SIGNOFF PASS mrl_slice_eco: 29 passed; not applicable: antenna, rebuilt,
    levels, faults, record

========================================  =====================================
item (revised slice, sign-off)            figure
========================================  =====================================
setup at SS / hold at FF                  +6.0 ps (``wr_addr_in[13]`` to
                                          ``u_write.waiting``) / +10.1 ps
equivalence with the revised synthesis    2,017 registers, 254 outputs,
                                          2,087 SRAM inputs proved
cells added / removed / resized / moved   60 / 32 / 13 / 3 (goal: at most 300 moved)
nets rerouted                             180
lookup rate under sustained writes        0.991 (2,764 lookups, 66 writes,
                                          10 stalls in 2,788 cycles; goal 0.98)
port skew; IR drop VDD / VSS              24.9 ps; 0.40% / 0.51% (estimates)
utilization                               51.82%
DRC                                       0 violations
own checks                                scan shift: 4 chains of 505, 506,
                                          500 and 506 flops (the five dropped
                                          registers that were not replaced left
                                          chain 2); floorplan: chains no longer
                                          than the base's 506, whitespace spent
========================================  =====================================

Top, matched nets
-----------------

The re-patched top (1,024 words) failed ``equiv`` again on the same seven
registers. A comparison of the final netlist with the revised synthesis by
the planner's simulator on a fresh draw agreed everywhere but
``u_regcore.busy`` (one sample of 65,536), and the supports of the
registers' next-state functions differed: in the layout, ``busy``,
``done`` and ``write_pending`` depended on ``u_regcore.command_addr[0:7]``,
in the revised synthesis they do not. The planner had reused a net of the
base's write decode whose words equal those of the revised slot decode on
every sample but differ on the counter addresses (the gate simulation's
failing access was to ``1f01``, the hit counter's clear).

Fix: a net of the layout serves for a net of the revised synthesis only if
both depend on the same registers, ports and block outputs, by name, as
well as giving the same words.

Top, the new register's clock
-----------------------------

With matched supports the top's next-state functions agreed on the
planner's simulation with fresh and biased draws, and the gate simulation
passed; ``equiv`` and ``rtl`` still found one register differing::

    FAIL  equiv        5 of 6 items passed
          fail registers: 1 of 1348 registers' next states differ from the
          synthesised netlist: u_dispatch.stall_taken

Diagnosis: the planner hangs a new register that replaces none on the clock
leaf and scan chain of the register of its unit with the longest common
name, here ``u_dispatch.slot_grp[0]``, which the revised synthesis clocks
through the dispatch unit's command clock gate (144 and 80 registers of the
unit are behind its two gates, 8 on the free clock). ``stall_taken`` thus
updated only on command cycles; the check compares next states with each
register's clock enable, which the planner's comparison of data inputs
does not see.

Fix: the mate must have the new register's clock in the revised netlist;
``stall_taken`` now joins ``clk_west_leaf_52_clk`` beside a free-clock
register of the unit. The slice's plan is unchanged by this.

Final revised top
-----------------

The plan adds ``stall_taken`` (on ``clk_west_leaf_52_clk``) and 56 gates
and sweeps 20 cells; setup at SS +39.6 ps after patching; the closure
stage inserted two repeaters (``write_ack_return[5]`` and
``u_dispatch.wr_addr[14]``, one-size scan flops driving new gates far away)
and resized three cells: setup +72.7 ps, hold +8.3 ps by its own timing.
``signoff run signoff/mrl_top_eco.toml --record`` (scripts of this run's
commit)::

    ERROR goals        2 of 5 items passed
          error lookup_slot_use: this run measured no figure bench_lookups; ...
          error bench_window_cycles: this run measured no figure bench_window_cycles; ...
          error bench_latency_cycles: this run measured no figure bench_latency_cycles; ...
    SIGNOFF FAIL mrl_top_eco (not signed off): 29 passed; failed: goals;
    not applicable: antenna, rebuilt, faults, record

Every other check passed: ``equiv`` (1,348 of 1,348 registers), ``rtl``,
``gatesim``, ``frozen`` (59 cells added, 20 removed, 2 resized, 0 moved,
165 nets rerouted), ``levels`` on the revised slice, DRC, LVS, setup
+72.7 ps at SS (``u_slice_3/res_hit_out`` to ``u_merge.events[2]``), hold
+8.6 ps at FF, port skew 20.4 / 16.6 / 26.4 ps at SS / TT / FF, IR drop
1.45% / 1.39% (estimates), and the ``eco_lookup_rate`` goal (0.991). The
locked limits' workload goals need the ``workload`` run's figures, and the
revision's bench list, at sign-off's limit of twelve runs, has
``eco_rate`` and ``eco_wait`` in place of ``workload`` and ``reg_rate``.
The figures were recorded in ``runs/signoff.csv`` by this run. Open: the
workload figures in the revision's bench (the ``workload`` run in place of
another, or the same figures printed by ``eco_rate``), then a whole run.

Own checks on the revision (``make own-checks-eco``), all passing:

- flat timing: setup +18.0 ps and hold +33.1 ps at SS, hold +8.6 ps at FF
  (both modes);
- flat clock: insertion 584.2 / 482.1 / 428.9 ps and skew 62.1 / 77.4 /
  96.0 ps at SS / TT / FF;
- four-state simulation of the final netlists; SLVT 2.54% slice, 4.69%
  top, 2.67% in all;
- scan shift: slice 4 chains (500 to 506 flops), top 10 chains through
  17,476 scan flops;
- floorplans of the revised slice (chains no longer than the base's 506)
  and top.

``make handoff-eco`` wrote the revised levels' views to
``build/handoff/eco``.

Times (8 flow threads unless said): base slice flow, closure ECO and views
31 min; base top flow 29 min; slice ECO and views 16 to 25 min (6 to 12
threads); top ECO 45 to 50 min (its detailed route of the patch about 30);
slice sign-off 13 to 16 min (``-j 5`` to ``-j 6``); top sign-off 37 min
(``-j 12``, DRC most of it); own checks 13 min.

Top, the workload figures
-------------------------

Diagnosis of the ``goals`` failure above: the locked limits take the
lookup slot use, window and latency from the ``workload`` run, which the
revision's top-level list did not have. The list now runs ``workload`` in
place of ``lookup`` (twelve runs, sign-off's most). With it, on the same
layout: 1,974 lookups and 44 writes in a 2,000-cycle window (slot use
1.009, since vector and result writes take no slot), latency 25 cycles;
coverage 100% of lines and 98.3% of branches, mutants 96.7% killed.
``signoff run signoff/mrl_top_eco.toml --record``::

    SIGNOFF PASS mrl_top_eco: 30 passed; not applicable: antenna, rebuilt,
    faults, record

with the figures of the run before (setup +72.7 ps, hold +8.6 ps, DRC clean,
0 cells moved), recorded in ``runs/signoff.csv``. Both levels of the
revision thus sign off in run 031, built step by step in one build folder;
release 1.0 (one ``make signoff`` from a clean checkout) is not run.
