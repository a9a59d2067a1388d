Cashel-MRL design review
========================

These are the findings of the plan's design review, each a failing case
that the plan allowed, the two cases of its second reading, the findings on
the revised slice outline and clock budget, and those on the spare cells and
the metal-only change of release 1.1 at the end.
The last column names the test or run that covers each finding and says
whether it has run.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A (\*,G) rule marks every source root entry. A lookup that descends
       from a marked root entry into an unmarked level-1 child never reads the
       root's header, so the vector SRAMs are gated off and the rule misses.
       A /4 or /8 group rule under a host group fails the same way.
     - high
     - Only marked root entries have a header. Their level-1 children start
       at base + 1 + rank and are all written marked, with the root's vector
       unless they have their own.
     - bench run ``test=fallback`` (case ``fallback``: header reads,
       passes through a marked root, stops at level 1) and the model's
       fallback tests; both pass on the RTL
   * - R2
     - A register-port reset while write W1 is in the pipeline lets W1's late
       completion acknowledge W2, which was never done. A core reset while
       ``reg_ack`` is high replays the request with whatever the requester
       shows by then.
     - high
     - Completion state lives on the ``reg_clk`` side, ``reg_ack`` is held
       until ``reg_req`` falls, the core's busy level (synchronizer reset
       value 1) gates new requests, the core never acknowledges a withdrawn
       request, and the command is held in ``reg_clk`` registers. A request
       that the core has finished keeps its done through a core reset until
       the port withdraws it, and the core's ``port_req`` synchronizer is
       not cleared by the core reset, so a request that the port finishes
       on a done from before the reset is neither taken again nor has its
       snapshot reloaded. ``port_req`` rises only while the port's reset
       synchronizer is set, so nothing is forwarded during a port reset.
     - bench runs ``test=reg_reset`` (a port reset in mid-handshake
       followed by a different write, checked right after its acknowledge)
       and ``test=core_reset`` (a write pending through the reset is done
       and acknowledged once); both pass. Bench runs
       ``test=reset_done_write`` (core reset pulses around a write's done,
       then a second write checked by lookups), ``test=reset_done_read``
       (core reset pulses just after a counter read is done) and
       ``test=reg_reset_start`` (a write raised in the cycles after
       ``reg_rst_n`` falls) fail on the RTL before this fix and pass on it
       (run 041)
   * - R3
     - 52% utilization does not fit seven 16.72 um macro columns with 9 um
       channels and the cell estimate; the first outline gives 38 to 43%.
     - high
     - The outline is set from the first synthesis count and placed area,
       with pin channels near 5 um, facing pairs and back-to-back columns.
       A trial placement and global route decide pin access.
     - the floorplan checker in CI and the trial global route of run 009:
       zero overflow at 4.7 um pin channels, but 20.4% utilization, because
       the RTL's cells take a third of the area the plan assumed and the
       SRAM columns bind the outline; listed as open
   * - R4
     - A root write from the write register collides with the next lookup's
       root read, because the write register loads on the root's only free
       edge.
     - medium
     - The command travels one slot ahead of its empty slot, so every SRAM
       write, roots included, comes from the write register.
     - bench runs ``test=root_write`` (live root, level, vector and result
       writes with lookups on both sides of the empty slot) and
       ``test=dense`` (a live write to every memory of two slices); both
       pass
   * - R5
     - A write to an absent memory code gets no ``wr_ack`` and hangs the
       port. A write to row 128 of a 128-row level loses bit 7 and overwrites
       a live node.
     - medium
     - The addressed slice acknowledges every write at a fixed stage and
       ignores absent memories and rows. The top answers its own register
       addresses.
     - bench run ``test=absent`` (every undefined code and rows 128 and 255
       of each level, tables checked unchanged); passes
   * - R6
     - ``req_ready`` from a flop cleared at the next edge lets the parser hand
       over a request in the cycle in which the core reset falls.
     - medium
     - ``req_ready`` and ``reg_ack`` are ANDed with the asynchronously
       cleared synchronizer output. The specification states the remaining
       window.
     - bench run ``test=core_reset`` (``req_ready`` low before the next
       edge after ``rst_n`` falls, no result from the fourth edge until
       ``req_ready`` returns); passes
   * - R7
     - ``reg_ack`` and ``reg_rdata`` from ``clk`` flops miss the 1.8 ns
       ``reg_clk`` budget by about 1.6 ns, or are unconstrained if declared
       asynchronous.
     - medium
     - Both come from ``reg_clk`` flops loaded from the held snapshot after
       the synchronized done. The crossing has a datapath-only maximum delay.
     - ``signoff run --early`` on the top's netlist passes sdc, constrained
       and exceptions; the full run's slack in ``func`` passes at every top
       (run 043)
   * - R8
     - Source level 6 and the result SRAM stacked in column G need 63.6 um in
       a 43 um band.
     - medium
     - The result SRAM moves to column G's south band.
     - the floorplan checker's macro columns item (run 009, passes); at
       R = 512 the result SRAM sits in column H's north band
   * - R9
     - With RVT clock repeaters the 600 ps insertion limit is missed by about
       95 ps, and delay chains balancing the west strip are early at FF.
     - medium
     - LVT or SLVT clock buffers on M6 and M7 under a double-width rule, and
       top registers tapped at matched wire length.
     - the top's tree as built (runs 019 to 021): LVT BUFx12f trunk and
       H-tree; the west registers are fed from the trunk and the east from
       the H-tree, each behind a delay chain sized at SS, so the review's
       case of chains early at FF applies; the flat insertion and skew
       script, run 021: 840 ps and 241 ps at SS, 551 ps and 206 ps at FF,
       against 600 and 100; open
   * - R10
     - 384 host (S,G) rules with distinct sources need 384 level-6 words and
       384 vectors; the SRAMs give 128 and 256.
     - medium
     - None in the design, because the SRAM sizes are fixed. The
       specification states the capacity limits and the model's table
       builder rejects a rule set beyond them.
     - the model's capacity tests, which see the table builder reject 384
       host rules with distinct sources; pass
   * - R11
     - Port registers balanced to about 560 ps of insertion would miss the
       400 ps and 500 ps output budgets.
     - not adopted
     - Port budgets count from the mean arrival at the port registers, so the
       common latency cancels. Those registers must arrive within 5% of the
       period of their mean.
     - the full run's clocks and sdc checks on ``mrl_top`` pass, port skew
       23.6 ps at SS against 50 (run 043)

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - C1
     - The asynchronously cleared synchronizer output drives synchronous
       reset gates. A root write in flight when ``rst_n`` falls can see its
       write enable change inside the setup and hold window and overwrite a
       good root entry, which no reset restores.
     - high
     - The asynchronous output only forces ``req_ready`` and ``reg_ack`` low
       and keeps ``port_req`` from rising.
       Two more flops without asynchronous clear make each domain's
       synchronous reset, so every other flop sees reset edges aligned to its
       clock.
     - ``scripts/check_async_resets.py`` on the top's synthesized netlist
       in CI (only the synchronizers' first two stages clear
       asynchronously; passes), the bench's core reset runs, and the
       sign-off crossings check at every top (run 043)
   * - C2
     - If busy drops when the request is withdrawn, a register-port reset can
       let a second write leave dispatch while the first still waits in the
       slice's single write register, which then loses it.
     - medium
     - Busy drops only when the request has been withdrawn and the
       operation has finished, that is, after ``wr_ack`` has returned. The
       core reset does not clear the core's ``port_req`` synchronizer, so
       busy does not fall for two cycles as the core leaves reset while a
       request is still held.
     - bench run ``test=reg_reset``; passes. Bench run
       ``test=reset_done_write`` covers the core reset (run 041). In the ECO revision, bench run
       ``test=eco_wait`` resets the register port while a write waits and
       raises another write to the same slice in the first cycle after;
       passes on the revision's RTL

Slice outline and clock budget
------------------------------

After the first full pass the plan's utilization figure gave no outline, and
the floorplan and the clock budget were revised and read again.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R12
     - Utilization as standard-cell area over the core less the SRAMs. At
       512 rules 1,915 um2 of cells and taps need a core 140 um square for
       52%, narrower than the eight SRAM columns with their pin channels
       (152 um), so no outline exists. The first full pass reads 25% by it
       and 76% by the flow's own figure.
     - high
     - Utilization is every placed cell, tap and SRAM over the core, the
       figure of sign-off's placement check and of OpenROAD, held at 52%
       within two points. The slice grows to a 180 x 198 um core.
     - the own floorplan check (``check_floorplan.py``, seen failing on a
       grown outline): 51.81% on the routed slice, passes; sign-off's die
       area goal: 36,452 um2, passes (run 028)
   * - R13
     - The top's registers tapped at matched wire length. The west group
       came 87 ps after the slices' mean with no delay buffer (run 019), and
       a group with more cell delay and less wire than a slice sink moves
       about 20 ps against the slices from SS to FF.
     - high
     - Each group of the top's registers gets a tree of the slice tree's
       form, cells and depth (``register_tree.tcl``), fed from the nearest
       node of the trunk or H-tree behind a short delay chain.
     - the own flat clock check at SS, TT and FF (skew 62.2, 63.5 and
       84.5 ps) and sign-off's port skew at every corner; both pass in run
       028, after RVT delay chains put the merge 58 ps late at FF in run 027
   * - R14
     - The top's 340 ps share has no margin and the only slice tree built
       reached its mean sink in 290 ps: 339 + 290 = 629 ps against 600.
     - high
     - The slice tree is a designed structure, built and measured on a
       trial placement of the new outline before the full run; spare room
       goes into height.
     - run 026 (three trees on the trial placement, earliest, mean and
       latest sink at SS and FF) and the own flat clock check: insertion
       581.8 ps at SS, passes (run 028)
   * - R15
     - The plan's bands described the 384-rule slice, while at 512 rules the
       vectors fill columns A to H, the result sits in the north band and
       the late change touches nine SRAMs in both bands.
     - medium
     - The plan states the bands at 512 rules, and the late change's
       whitespace is kept beside all nine SRAMs.
     - the own floorplan check's ``eco_whitespace`` item (nine blockages
       for nine SRAMs), passes (run 028); the late change's ECO placed its
       73 new gates with every existing cell locked, and sign-off's
       ``cells_moved`` on the revised slice is 3 against the goal of 300
       (run 031: three hold buffers that the ECO's setup repair resized)
   * - R16
     - The die area band first drafted, 35,500 to 38,500 um2, ran from 53.7%
       to 49.5%, so a slice at 53.8% met the plan and failed the limit.
     - low
     - The band is 35,300 to 38,100 um2 (54% to 50%).
     - sign-off's die area goal, passes (run 028)

Spare cells and the metal-only change
-------------------------------------

Release 1.1 adds spare cells to both levels and makes the drop flag as a
metal-only change on the routed top. The plan's section on it was read
again with the requirements.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R17
     - Every spare cell marked dont_touch, the scan flop included, with its
       clock pin on ``clk`` before the tree is built. The tree builder stops
       on a dont_touch flop (ODB-0370), so no level reaches routing. Hung on
       leaves after the tree instead, the flops are not balanced against a
       4.1 ps skew margin at FF.
     - high
     - Gates, tie cells and tie nets are dont_touch, the spare flops are
       not. Each spare flop is created with its clock pin on ``clk`` before
       the tree, so the register tree balances it as a free sink.
     - runs 033 and 035 (release 1.1): both levels of base 1.1 through the
       tree and to GDS (41 spare flops a slice, 47 at the top); the own flat
       clock check with the spare flops among the sinks passes, skew 62.2,
       66.3 and 86.7 ps and insertion 567.0, 465.7 and 415.2 ps at SS, TT
       and FF
   * - R18
     - A spare flop at the vector AND clocked from the nearest leaf, which
       is behind the AND register's clock gate. Used as a stall request it
       sets while eight lookups read the SRAM, the top stalls, only empty
       slots follow, the gate never opens and the flag never clears.
     - high
     - Every spare flop is clocked from the ungated ``clk`` net, ahead of
       every clock gate.
     - the own floorplan check's ``spare_clock`` item (slice: 41 spare flops
       on ``clk`` through buffers alone, 6 cells deep; passes in runs 033 and
       035),
       seen failing on a spare flop hung behind a clock gate
       (``tests/test_check_floorplan.py``, ``tests/test_check_floorplan_top.py``)
   * - R19
     - The drop flag forcing only forward and RPF checked low. A dropped hit
       with bit 28 clear and a mismatching interface returns hit 1,
       checked 0, failed 1, a code the base never gives, and the
       RPF-failure counter counts it.
     - medium
     - Checked, failed and forward are all low for a dropped hit, and the
       counter does not count it. The interface document gives the dropped
       hit's code.
     - bench runs ``test=drop_codes`` and ``test=drop_counters`` of the drop
       flag revision (dropped hits with matching and differing interfaces,
       with and without bit 28, at full traffic, counters read back against
       the model); pass on the revision's RTL and fail on the base RTL and
       on a merge that counts dropped hits as RPF failures
   * - R20
     - Decap placed before detailed routing and the late change rebuilt on
       it. An ECO round that frees sites removes ASAP7 decap with the
       fillers, and locked decap would fill the rows kept for the late
       change. The same holds for spares, which the late change's planner
       would sweep as gates without a load.
     - medium
     - No decap in release 1.1 (R21). The planner never sweeps a spare
       (``eco_patch.py --keep``, default ``spare_*``).
     - the revised slice's sign-off ``[frozen]`` placement check, with no
       spare among its removed cells (runs 033 and 035: passes), and the own
       floorplan check's spare count on the revision against the base
       (run 035: 496 of 496 a slice, 661 of 661 at the top)
   * - R21
     - Decap sized from the switched charge per cycle: 93.6 mW at 0.7 V is
       134 pC a cycle, 2.6 nF for a 35 mV droop, about 210,000 um2 of decap
       against a 35,600 um2 core. No installed Liberty file has a decap
       cell, so neither its capacitance nor its leakage is known, and no
       dynamic drop analysis is installed.
     - low
     - No decap in release 1.1. The integration notes say so and give the
       free rows where decap could go.
     - none by run; an open item in the README and the integration notes

