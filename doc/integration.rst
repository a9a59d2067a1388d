Cashel-MRL integration
======================

``mrl_top`` is a hardened block of 777.978 x 412.560 um for ASAP7. It holds
eight hardened ``mrl_slice`` blocks of 182.196 x 200.07 um in a 2x4 array,
with the request, register and test ports on the west edge and the result on
the east edge. It runs the core at 1.0 GHz on ``clk`` (1.1 GHz in the grade
of release 1.2, see the 1.1 GHz grade below) and the register port at
250 MHz on ``reg_clk``, which is asynchronous to ``clk``. The behaviour
at the pins is in the interface document, and the reasons behind the
numbers are in the specification.

Release 1.2 (run 038, commit ``88a82ac``) adds the 1.1 GHz grade of the
base revision, signed off at both levels at ``--release``; see the 1.1 GHz
grade below. Release 1.1 is commit ``1615fb6`` (run 035), signed off at both levels of
the three revisions (base, ECO and drop flag), each with SIGNOFF PASS at
``--release``; release 1.0 is commit ``9bccaee`` (run 032). Figures that
come from a build name their run. The hand-off files are made by ``make
handoff`` from whichever build is in ``build/``, and their SDC carry that
build's own latencies. Those given below are from the hand-off views of
run 043, written from the builds of its ``make signoff`` and ``make
signoff-1100``; the slices did not change with the register port's
repair, and their latencies are still run 035's.

Pins
----

The west edge holds, north to south, the register port group, the request
group (centred on the row channel, where the dispatch register feeds both
rows) and the reset and test group. Its pins alternate between M4 and M6 at
a pitch of 0.576 um. The result and ``scan_out`` pins are centred on the
east edge in the same way. ``clk`` enters on M5 at the south edge, at
x = 11.1 um, in the middle of the west strip. Every pin is on the die edge.

=============  ===  =====  =====  ===========  =============================================
port           dir  width  edge   clock        function
=============  ===  =====  =====  ===========  =============================================
``clk``        in   1      south  (clock)      core clock, 1.0 GHz
``rst_n``      in   1      west   ``clk``      core reset, asynchronous, active low
``req_valid``  in   1      west   ``clk``      request valid
``req_ready``  out  1      west   ``clk``      request accepted
``req_src``    in   32     west   ``clk``      IPv4 source
``req_grp``    in   32     west   ``clk``      IPv4 group, bits 31:28 unused
``req_iif``    in   12     west   ``clk``      ingress interface
``req_tag``    in   8      west   ``clk``      returned with the result
``res_valid``  out  1      east   ``clk``      result valid, one cycle
``res_data``   out  56     east   ``clk``      result
``reg_clk``    in   1      west   (clock)      register-port clock, 250 MHz
``reg_rst_n``  in   1      west   ``reg_clk``  register-port reset, asynchronous, active low
``reg_req``    in   1      west   ``reg_clk``  request, four-phase
``reg_write``  in   1      west   ``reg_clk``  write or read
``reg_addr``   in   16     west   ``reg_clk``  slice, memory, row
``reg_wdata``  in   128    west   ``reg_clk``  write data
``reg_ack``    out  1      west   ``reg_clk``  acknowledge, four-phase
``reg_rdata``  out  48     west   ``reg_clk``  read data
``scan_en``    in   1      west   static       scan shift enable
``test_mode``  in   1      west   static       reset bypass, clock gates on
``scan_in``    in   10     west   by chain     chain inputs
``scan_out``   out  10     east   by chain     chain outputs
``VDD``                    M9                  supply, see power
``VSS``                    M9                  ground, see power
=============  ===  =====  =====  ===========  =============================================

A slice's pins are for the top alone. Its west inputs and their registered
east outputs sit in pairs at the same height on M6, 0.384 um apart, so that
neighbours join with straight wires. ``wr_ack``, ``slice_id``, ``scan_en``
and ``test_mode`` are on the west edge only and ``res_valid_out`` on the east
edge only. ``clk`` is on M5 on the south edge, below the pin channel between
the two facing vector SRAMs nearest the middle. The slices of the south row
are mirrored about the x axis, so that every slice's clock pin faces the row
channel.

Clocks
------

Both clocks are propagated through built trees. The latencies below are the
mean arrival at the registers from the clock pin, midway between the early
and late arrival with the 5% derates, and with the edge at the pin (no
driving cell). For the slice that mean is over all of its registers. For the
top it is over its port registers, those with a data pin in the fanout of a
request or register-port input or an output in the fanin of an output,
because the top's register groups are balanced so that their port registers
arrive with the slices' registers.

=======  ===========  ============  ===========  ====================================  ====================
clock    level        period (ps)   uncertainty  latency SS / TT / FF (ps)             run
=======  ===========  ============  ===========  ====================================  ====================
clk      ``mrl_top``  1000          30 / 8       516.1 / 396.0 / 330.9                 run 043, top views
reg_clk  ``mrl_top``  4000          120 / 8      100.7 / 76.2 / 62.2                   run 043, top views
clk      slice        1000          30 / 8       231.1 / 189.9 / 168.5 (estimates)     run 035, slice views
=======  ===========  ============  ===========  ====================================  ====================

The uncertainty is for setup and hold. In shift both clocks run at 10 ns
with 300 ps of setup uncertainty.

At SS the top's 141 port registers on ``clk`` arrive from 503.7 to
518.7 ps and its 197 on ``reg_clk`` from 97.7 to 104.7 ps, and the mean of
all of its ``clk`` registers is 518.6 ps (run 043's views of its base
top; the drop flag top's views give the same latencies, since its change
moves no clock wire, and the ECO revision's port registers on ``clk``
arrive at 512.9, 393.7 and 329.1 ps, 1.8 to 3.2 ps before the base's, from
498.5 to 517.2 ps at SS). The slice's tree also
drives the SRAM clock pins, whose capacitance comes from the SRAMs'
typical-only views at every corner, so the slice's latencies are estimates.
At SS its sinks, SRAMs included, arrive from 209.4 to 269.2 ps (run 035).

``clk`` and ``reg_clk`` have no phase relation. Every path between them
passes a synchronizer or is qualified by a synchronized level, and the
constraints bound each crossing by one ``clk`` period
(``set_max_delay -ignore_clock_latency 1000``) with no hold check. The chip's
constraints must treat the two clocks as asynchronous.

Resets
------

``rst_n`` resets the core and ``reg_rst_n`` the register port. Both are
asynchronous and active low, and either may be asserted alone.

* Each reset clears a two-flop synchronizer in its own domain at once, and
  its release is taken on a clock edge. Two more flops follow, whose output
  is the domain's synchronous reset.
* At power-up each reset must be held low for at least 8 cycles of its own
  clock with that clock running, so that the core reset has passed every
  slice before it is released. Later pulses may be of any length, spaced as
  the interface's Resets section requires.
* ``req_ready`` falls at once with ``rst_n`` and is high again no later than
  the 16th rising edge of ``clk`` after ``rst_n`` rises, once the reset has
  travelled down both rows (one register a slice, ``rst_in`` to
  ``rst_out``).
* A request held through a reset is served once. The interface's
  Resets section gives when the register port forwards and acknowledges
  around a reset of either domain.
* ``test_mode`` bypasses both synchronizers.

Each reset has a budget from its clock pin, 400 ps for ``rst_n`` and 1.8 ns
for ``reg_rst_n``, and its paths are bounded by one period of its clock with
no hold check, because the synchronizer retimes the release.

Port budgets
------------

Budgets count from the mean arrival of their clock at the port registers
(the latency above), so that the common insertion delay cancels. The resets
and test controls count from the clock pin. Every minimum delay is 0, and in
shift only the scan budgets change.

==============================================  =========  ===========  ===========  ====================  ======
ports                                           clock      in (ps)      out (ps)     driver                load
==============================================  =========  ===========  ===========  ====================  ======
``req_valid req_src req_grp req_iif req_tag``   clk        400                       BUFx4_ASAP7_75t_R
``req_ready``                                   clk                     400                                4 fF
``res_valid res_data``                          clk                     500                                10 fF
``reg_req reg_write reg_addr reg_wdata``        reg_clk    1800                      BUFx2_ASAP7_75t_R
``reg_ack reg_rdata``                           reg_clk                 1800                               4 fF
``scan_in`` and ``scan_out`` 0 to 7 and 9       clk        400, 4000    400, 4000    BUFx4_ASAP7_75t_R     4 fF
``scan_in[8]``, ``scan_out[8]``                 reg_clk    1600, 4000   1600, 4000   BUFx2_ASAP7_75t_R     4 fF
``rst_n``                                       clk pin    400                       BUFx4_ASAP7_75t_R
``reg_rst_n``                                   reg_clk    1800                      BUFx2_ASAP7_75t_R
                                                pin
``scan_en test_mode``                           clk pin    400                       BUFx4_ASAP7_75t_R
==============================================  =========  ===========  ===========  ====================  ======

The scan budgets are given for func, then shift. ``scan_en`` and
``test_mode`` are held by case analysis in both modes, so their budget is
never timed. Sign-off also places a BUFx4_ASAP7_75t_R on ``clk`` and a
BUFx2_ASAP7_75t_R on ``reg_clk``.

Inside the top a slice's west inputs and east outputs each take half the
period (500 ps, 5 ns in shift) from the slice registers' mean arrival, with
BUFx2_ASAP7_75t_R drivers and 4 fF loads, and ``wr_ack`` takes 700 ps
(7 ns in shift) into 10 fF, since it is registered in the west strip up to
about 500 um away.

The hand-off SDC states the latency of each clock as a number on a virtual
copy (``clk_mean``, ``reg_clk_mean``), from which the port budgets count,
and names the copy beside its clock in every crossing exception. The clock
ports are left undriven there, because the latencies count from the pin.
Sign-off instead counts the budgets from the clock pin of the register
nearest the mean of all of a level's registers, and that pin's early and
late arrivals carry the 5% derates.

On run 028's slice in func, with the flow's extraction, the hand-off SDC
reads the same slack as sign-off's constraints on every internal path. On
the ports it reads about 23 ps more at SS (15 ps at FF) on inputs and about
21 ps less (14 ps at FF) on outputs, for setup and hold alike. On run 028's
top at SS it reads 48 ps (setup) and 28 ps (hold) more on the ``clk``
inputs, 45 and 26 ps less on the ``clk`` outputs, and 13 ps more on the
``reg_clk`` inputs and 8 ps less on its outputs. The differences are larger
there because sign-off's reference lies with the mean of all of the top's
``clk`` registers, 10 ps after the port registers' mean, and its arrival
carries 5% of a longer tree. Every port has positive slack under both sets
of constraints in func at SS and FF.

Power
-----

The top is fed from bumps on M9 and has one supply, VDD, and ground, VSS, at
0.63, 0.70 and 0.77 V at SS, TT and FF. The grid that the drop analysis
assumed:

==========  ==========  =============================================================
layer       width (um)  placement
==========  ==========  =============================================================
M1, M2      0.018       rails on the rows, in the strips and channels
M5          0.12        straps each supply every 5.4 um, in the strips and channels
M6          0.288       straps each supply every 5.4 um, in the strips and channels
M7          0.544       ground and power pairs 0.3 um apart every 11.011 um (the slice
                        column stride of 187.18 um over 17), a pair over the centre
                        line of each slice column, over the whole core
M8, M9      1.8         each supply every 6.0 um, over the whole core
==========  ==========  =============================================================

The slices are joined from the M7 pairs to their M6 supply straps, which are
their supply pins. The bumps are 16 um pads on a checkerboard of 31.197 um
(a sixth of the column stride), power and ground alternating, so that bumps
of one supply are 44.12 um apart and both supplies reach every edge. The
lattice has 13 rows and 25 columns, 163 VDD and 162 VSS sites, with a column
over the centre of each slice column. The drop analysis feeds each bump's M9
straps every 2 um along the length that its pad covers. The sites and feed
points are listed in the sign-off configuration's bump file, which
``flow/mrl_top/bumps.py`` writes from the floorplan. The drop figures hold
only with a bump at every site.

The limit of 3% static drop is shared as 0.8% inside a slice and 2.2% at the
top. The latest sign-off figures are estimates, because the SRAMs' power
comes from their typical-only views. The top read 1.45% on VDD and 1.39% on
VSS with 752 mW, and the slice 0.41% and 0.51% with 93.7 mW (run 035, base
revision; the ECO and drop flag revisions within 0.01 point of these).

Decap and free rows
~~~~~~~~~~~~~~~~~~~

Neither level holds decap cells. The kit's Liberty files have no decap
cell, so its capacitance and leakage are not known, and no dynamic drop
analysis is installed, so no amount could be derived or checked. The rows
are mostly free: fillers take 15,366 um2 of the slice's 17,339 um2 of rows
(88.6%) and 20,433 um2 of the top's 21,904 um2 (93.3%) in run 033. The
slice's free rows lie in the band channel and beside the SRAM columns, and
the top's along the strips and channels (see the slice's column picture,
``runs/img/mrl_slice_columns.png``, where cells are drawn to scale and the
free rows are blank). Decap placed there would have to go in before
detailed routing and stay out of the rows kept for the late change.

Keep-outs
---------

* The top's abstract blocks M1 to M9 over the whole die. No chip signal may
  cross it, and M8 and M9 carry its mesh everywhere.
* The bump pads take the lattice sites above.
* Inside the top, signals route on M2 to M7 and only M7 crosses a slice,
  which routes on M1 to M6. The top's grid keeps 0.5 um from the slices and
  its rows keep a 1 um halo. The channels between slices are 5 um between
  columns and 10 um between the rows, and the west and east strips are 20
  and 12 um wide.
* Inside each slice a 4 um strip beside the top of the pin edge of each
  vector and result SRAM is kept free of cells for the ECO revision.

Scan and test
-------------

Every flop but the eight reset synchronizer stages is a scan flop. A scan
flop's input takes the previous flop's inverted output, so a bit is inverted
once at every flop it passes. Chains never mix the two clocks.

=====  =========  ===================================================  =======  ===========
chain  clock      path                                                 flops    out
=====  =========  ===================================================  =======  ===========
0      clk        north row, slices 0 to 3, slice chain 0              2,060    true
1-3    clk        north row, slices 0 to 3, slice chain 1, 2 or 3      2,064    true
4      clk        south row, slices 4 to 7, slice chain 0              2,060    true
5-7    clk        south row, slices 4 to 7, slice chain 1, 2 or 3      2,064    true
8      reg_clk    the top's ``reg_clk`` flops, west strip              199      inverted
9      clk        the top's ``clk`` flops, west then east strip        1,187    inverted
=====  =========  ===================================================  =======  ===========

The counts are the base revision's (run 035, own scan shift check): a
slice's chains hold 515, 516, 516 and 516 flops, its 41 spare flops among
them, and the top's chain 9 holds 1,085 flops in the west strip and 102 in
the east, its 47 spare flops among them. The out column gives whether a
bit leaves the chain as it entered (an even number of flops) or inverted.
Release 1.0's chains (run 032, no spare flops) held 505 or 506 flops a
slice chain and 1,140 on chain 9, which then left a bit uninverted.

=====  ===========  ===============  ====================================
mode   ``scan_en``  ``test_mode``    clocks
=====  ===========  ===============  ====================================
func   0            0                ``clk`` 1.0 GHz, ``reg_clk`` 250 MHz
shift  1            1                both at 10 ns
=====  ===========  ===============  ====================================

``test_mode`` bypasses both reset synchronizers and holds every clock gate
open. Func holds ``test_mode`` low and shift holds ``scan_en`` high, so no
mode times a capture cycle with ``test_mode`` high.

Timing views
------------

============  ===========  =========  ===========  ================================
hand-off      ORFS corner  voltage    temperature  Liberty library name
============  ===========  =========  ===========  ================================
SS            WC           0.63 V     100 C        ``mrl_top_WC``, ``mrl_slice_WC``
TT            TC           0.70 V     0 C          ``mrl_top_TC``, ``mrl_slice_TC``
FF            BC           0.77 V     25 C         ``mrl_top_BC``, ``mrl_slice_BC``
============  ===========  =========  ===========  ================================

Each Liberty is an extracted timing model written with one corner loaded,
because with several corners loaded the fast view took the slow
clock-to-output. It keeps the clock tree's insertion as clock tree paths,
and it was written with the functional constraints less the driving cells
and the case analysis, so that one view serves both modes. The top's views
read the slice's view of the same corner. The SRAMs have only typical
views, which the constraints derate by 10%, so every slice path through an
SRAM is an estimate at SS and FF. The flow extracts one RC corner (OpenRCX
with the platform's single rule set), and its SPEF serves every timing
corner.

Hand-off files
--------------

``make handoff`` writes the views below for every revision, the 1.1 GHz
grade's too, and so needs the builds of both ``make signoff`` and ``make
signoff-1100``; each revision's part can be made alone. The base
revision's (``make handoff-base``: ``handoff-slice``, ``handoff-top``) go
into ``build/handoff/mrl_slice/`` and ``build/handoff/mrl_top/``, with every
file's size and sha1 in ``build/handoff/MANIFEST.txt``; the ECO revision's
(``make handoff-eco``) into the same names under ``build/handoff/eco/``,
from the revision's finished databases and views in ``build/eco``. A
design's files are made again when the content of any input changes.

===================================  =====================================================
file                                 content and source
===================================  =====================================================
``<design>.gds``                     layout of the finished database (the slice's from
                                     its views, the same file)
``<design>.lef``                     abstract, occupied layers blocked
``<design>_<corner>.lib``            timing model at SS, TT and FF, see timing views
``<design>.v``                       netlist of the finished database, no physical cells
``<design>.spef``                    the flow's extraction of the finished database
``<design>_<mode>_<corner>.sdc``     constraints for func and shift at each corner,
                                     flattened from the design's SDC with the latencies
                                     as numbers
===================================  =====================================================

The slice's files come from its closure database and views, the top's from
its finished database, and the top's Liberty and abstract are written by
the target. An SDC sources nothing, propagates the real clocks, holds the
mode's case analysis and keeps the source's comments on its exceptions.

ECO revision
------------

The ECO revision keeps every pin and the register map of both levels, and
is applied as an ECO to the routed slice and top. Its hand-off files are
in ``build/handoff/eco/``, in the names above. At the pins it differs as
follows.

* A write to a vector or result SRAM waits in the slice for a cycle in which
  that SRAM is not read, and takes no lookup slot. Root, level and
  absent-code writes take a slot as before.
* A write that has waited eight cycles requests a stall on the slice's
  ``wr_ack``. A run of two or more high cycles on that wire is a stall
  request, and its fall is the acknowledge. The top answers with one empty
  slot, so ``req_ready`` is low for one cycle, 3 cycles after ``wr_ack``
  rises for the stall. ``wr_ack`` keeps its budget.
* A table write takes 33 to 41 ns from request to ``reg_ack`` in the base
  revision and for root, level and absent-code writes, and 16 to 56 ns
  (5 to 14 ``reg_clk`` cycles) for vector and result writes, or one cycle
  more where a synchronizer resolves late.
* A lookup accepted up to 13 cycles (vectors) or 16 (result) before a
  write is issued may see the new word, and each memory is old or new by its
  own read edge. Every lookup accepted after ``reg_ack`` rises sees the new
  word, as before.
* A core reset drops a waiting write that has not reached its SRAM, and the
  write is done whole after the reset. A register-port reset leaves it to
  complete without an acknowledge.
* Scan: on base 1.1 the revised slice has 2,058 scan flops on its four
  chains, of 515, 516, 511 and 516 flops (run 035; on release 1.0's base
  2,017, of 505, 506, 500 and 506). The ECO removed five registers from
  chain 2 and put the four new ones in the places and chain positions of
  the other four dropped ones. The revised top adds ``stall_taken`` to the chain of
  the dispatch unit's free-clock registers, one flop longer. The longest
  slice chain, and so the shift time, is unchanged.

Drop flag revision
------------------

The drop flag revision (``mrl_top_metal``) changes the top alone and keeps
every pin, the register map and the port budgets of the base revision. A
hit whose result word has bit 29 set is returned with RPF checked, RPF
failed and forward all low, and the RPF-failure counter does not count it.
It is made on the routed base top from its spare cells, with no cell
added, removed or moved, so the top's base layers are those of the base
revision and only metal changes. Its top views are in
``build/handoff/metal/`` (``make handoff-metal``), and it uses the base
revision's slice views.

Spare cells
-----------

Both levels of base 1.1 carry clusters of spare gates, a tie cell and a
scan flop, named ``spare_<cluster>_<function>``: 41 clusters and 496 cells
a slice, 47 clusters and 661 cells at the top (runs 033 and 035). Every logic cell
is within 25 um of a cluster. The gates and ties are dont_touch, the spare
flops are clocked from ``clk`` ahead of every clock gate and are on the
scan chains, so the chains are longer by one flop for each cluster that
they pass.


1.1 GHz grade
-------------

Release 1.2 adds a 1.1 GHz grade of the base revision: the same RTL and
spare cells, with ``clk`` at 909 ps. It drops into base 1.1's place in the
chip floorplan. At both levels the outline, every pin (layer, position and
size) and the pin order are base 1.1's, which sign-off's ``frozen`` check
compares with base 1.1's floorplan, built in the same run. The pins table,
the bump sites, the keep-outs, the power grid, the scan chains' paths and
clocks, and the reset and test behaviour above hold for the grade as they
stand. The chains are longer by the grade's spare flops: a slice has 42
clusters and its four chains 516 flops each, and the top has 51 clusters
and 1,191 flops on chain 9, 17,902 scan flops in all (run 038, own scan
shift and floorplan checks). ``reg_clk`` stays at 250 MHz. Cells and
their places differ from base 1.1's, since the grade is placed and routed
again, so the spare cells' names and places are the grade's own.

The grade's hand-off files are in ``build/handoff/1100/mrl_slice/`` and
``build/handoff/1100/mrl_top/``, in the names of the hand-off files above,
with their own ``MANIFEST.txt`` (``make handoff-1100``; ``make handoff``
writes them with the other revisions'). Their SDC are at 909 ps.

=======  ===========  ============  ===========  ====================================  ====================
clock    level        period (ps)   uncertainty  latency SS / TT / FF (ps)             run
=======  ===========  ============  ===========  ====================================  ====================
clk      ``mrl_top``  909           27.3 / 8     499.3 / 384.0 / 321.5                 run 043, top views
reg_clk  ``mrl_top``  4000          120 / 8      98.0 / 73.7 / 59.9                    run 043, top views
clk      slice        909           27.3 / 8     224.1 / 183.8 / 163.2 (estimates)     run 038, slice views
=======  ===========  ============  ===========  ====================================  ====================

The port budgets of the top are those of base 1.1 in time (the table under
port budgets), and so are the scan ports' 400 ps in func. Inside the top a
slice's west inputs and east outputs each take half the period, 454.5 ps,
from the slice registers' mean arrival, and ``wr_ack`` takes the period
less 300 ps, 609 ps, into the west strip (the specification's 1.1 GHz
grade).

Port registers: at SS the top's 142 port registers on ``clk`` lie within
21.6 ps of the mean clock arrival of its ``clk`` registers (516.8 ps), and
its 197 on ``reg_clk`` within 3.5 ps of theirs (sign-off's port skew, run
043); a slice's 408 port registers lie within 26.0 ps of its registers'
mean (233.4 ps) (run 038), against a limit of 45.45 ps, 5% of the period. The
slice's clock taps are balanced for the grade (``TREE_BALANCE_PS``), which
brought a group of the write unit's port registers from 48 ps before the
mean to within the limit (run 037).

Power, by sign-off at TT with the SRAMs' power scaled to 1.1 GHz (2.2 mW
for each 256x128 SRAM, 1.1 mW for each other), is an estimate, since the
SRAMs' figures come from their typical-only views: 825.2 mW for the top
with its eight slices, each slice 102.8 mW (base 1.1 at 1.0 GHz: 752 and
93.7 mW). Static drop, on the same bump sites: 1.59% on VDD and 1.52% on VSS at the
top (base 1.1: 1.45% and 1.39%), and 0.45% on VDD
and 0.42% on VSS in a slice (runs 038 and 043, the same figures; limits 2.2% and 0.8%).
