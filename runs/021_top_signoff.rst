Run 021: the top rebuilt on run 020's slice, sign-off and own checks
===================================================================

The top's answers to run 020 (commits ``2775cc0`` to ``5fada9b``) were run
in a second fresh clone at ``5fada9b``, on run 020's slice: its views,
results and sign-off run were copied in from run 020's clone. The first two
attempts stopped and were run again after a fix:

* at the clock-tree stage, on ``all_fanout``, which OpenROAD's shell does
  not have (``633055f`` finds the port registers through the database);
* in the repair after global route, which crashed (signal 11) while
  repairing ``scan_en`` and ``test_mode`` into the slices' test pins; with
  both free in the flow's mode and a 400 ps budget they missed by 262 ps,
  and into the register port's clock they fell under the crossing bound
  (``cc1728b`` and ``5fada9b``).

The last attempt rebuilt the top from its placed database (synthesis,
floorplan and placement at ``cc1728b``, whose constraints differ from
``5fada9b``'s only in the flow mode's test-control budgets) with
``make finish-top``, 10 threads, and then ran ``signoff run`` whole and
``make own-checks``. It is not a single ``make signoff``; the slice is run
020's.

Clock tree (SS, placement parasitics, clock wires estimated on M6)
------------------------------------------------------------------

====================================  ======================================
figure                                value
====================================  ======================================
slice clock pins                      363.0 to 369.6 ps
slice registers (pins + 290.3 ps)     654.6 ps
west port registers, 6 delay buffers  663.6 ps
east port registers, no delay buffer  805.0 ps
hold buffers                          1,531 at the tree, 66 at global route
setup after global-route repair       +0.6 ps (flow mode)
====================================  ======================================

The east side's 58 port registers, the merge's result registers behind its
clock gate, came 150 ps after the slices' registers with no delay buffer at
all: its tree from the node at column 3 took about 475 ps, where the same
tree took about 330 ps on run 019's placement.

Sign-off
--------

``signoff run`` judged the top whole, split in two runs started together
so that the design rule check (an hour at the top in run 020) ran beside
the rest: every check but ``drc`` with ``--out build/signoff/top-full``
(8 threads), and ``drc`` alone with ``--out build/signoff/top-drc``
(4 threads)::

    SIGNOFF FAIL mrl_top (not signed off): 19 passed; failed: equiv, rtl,
    structure, crossings, ir, clocks, electrical, levels, record; not
    applicable: lock, frozen, antenna, rebuilt, faults; not run: drc

The ``drc``-only run had not finished when this record was written, an hour
after it started on 4 threads; its result is not recorded. In run 020 the
top's ``drc`` took 59 minutes on 8 threads and failed on the trunk and
H-tree's non-default rule (26 markers of M6.W.3 and 2 of M7.W.3: a width
that is an even multiple of the minimum, which the deck forbids; the rule
draws 0.064 um, twice the minimum), and this build has the same rule.

Setup and hold pass in both modes at every corner (+10.8 ps at SS, +5.9 ps
at FF), and so do sdc, constraints, exceptions, routing, LVS, gate-level
simulation, power (749.2 mW, 747 of it the slices' own runs), bench,
coverage (100% of lines, 98.2% of branches), mutants (29 of 30, 20 of 20)
and the goal of one lookup slot a cycle.

==========================  =====================================  ==========================================
check                       figure                                 cause
==========================  =====================================  ==========================================
structure unread_input      req_grp[31:28] unread                  group bits 31:28 are never examined; now
                                                                   listed under [[allow]]
crossings unlisted          200 crossings without an entry         no [[crossing]] yet; now listed
equiv, rtl macros           8 of 2,112 slice inputs differ         the slices' scan_in pins, joined to the
                                                                   top's chains at layout
ir drop/\*                  5.25% VDD, 5.99% VSS against 2.2       worst inside slices 3 and 4; not yet
                                                                   analysed
clocks port_skew            83 ps at SS, 97 at FF against 50       the east tree's result registers 150 ps
                                                                   late with no delay buffer
clocks slew/\*/TT           172 ps against 60 on 13 pins           163 um of leaf wire along the row channel
electrical slew/\*          426 ps against 320 on 41 pins          INVx2 cells driving the write and slot
                                                                   buses 240 um to the slices
levels                      the slice's run says FAIL              run 020's slice
record                      no row                                 not recorded yet
==========================  =====================================  ==========================================

With the [[allow]] and [[crossing]] entries added to the configuration,
``signoff run --only structure,crossings`` on the same build passed both
(7 of 7 items each). An [[inserted]] entry naming the slices' scan inputs
was refused (``[[inserted]] ports: u_slice_*/scan_in* matches no port``),
so equiv and rtl stay open.

Other figures: 4,038 synthesized cells (3,841 logic, 1,347 registers),
958.9 um2 of cells, 131,834 um of wire, clock latency 659 ps by sign-off's
mean at SS and 194.5 ps of skew over the top's own registers, 64,161 cells
in all levels.

Own checks
----------

The own checks ran on this build's final netlists and extracted parasitics
(``make`` targets of ``flow/checks.mk``, each on its own, side by side):

==========================  ===================================================================
check                       result
==========================  ===================================================================
four-state, RTL             pass: 729 clk and 179 reg_clk cycles, no unknown control output
four-state, final netlists  pass: the same, on the top's and the slice's final netlists
SLVT share                  pass: 0% at both levels (LVT 532 of 13,314 slice cells, 353 of
                            6,669 top cells; 113,181 cells in all)
scan shift, slice           pass: 4 chains through 2,022 of 2,022 scan flops, 505 to 506 long
scan shift, top             pass: 9 chains through 17,515 of 17,515 scan flops, 199 to
                            2,167 long, the slices' chains included
flat clock, SS              fail (pending): insertion 840.0 ps, skew 241.2 ps, the worst at
                            the delay line's last stage on the east tree's long leaf
flat clock, FF              insertion 551.4 ps passes; skew 206.4 ps fails (pending)
flat timing, func SS        setup +10.8 ps passes; hold -20.6 ps on 29 port paths (pending)
flat timing, func FF        setup +268.7 ps, hold +5.8 ps, pass
flat timing, shift SS       setup +4,961 ps, hold +7.3 ps, pass
flat timing, shift FF       setup +5,290 ps, hold +14.3 ps, pass
slice floorplan             open: utilization 25.29% (pending); every other item passes
top floorplan               pass: channels 4.99 to 10.14 um, strips, pin tracks, straight
                            joins, pin sides, clock pin
==========================  ===================================================================
