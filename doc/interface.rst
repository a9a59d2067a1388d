Cashel-MRL interface
====================

This is what is seen at the pins of ``mrl_top`` and of the hardened
``mrl_slice``. All ``clk`` signals are sampled and driven on the rising edge
of ``clk``, and all register-port signals on the rising edge of ``reg_clk``.

Top ports
---------

==============  ===  =====  ======  ==============================================
port            dir  width  edge    function
==============  ===  =====  ======  ==============================================
``clk``         in   1      SW      core clock, up to 1.0 GHz (1.1 GHz in the grade)
``rst_n``       in   1      west    core reset, asynchronous, active low
``req_valid``   in   1      west    request valid
``req_ready``   out  1      west    request accepted when high with ``req_valid``
``req_src``     in   32     west    IPv4 source
``req_grp``     in   32     west    IPv4 group; bits 31:28 are not examined
``req_iif``     in   12     west    ingress interface
``req_tag``     in   8      west    returned with the result
``res_valid``   out  1      east    result valid, one cycle; no back-pressure
``res_data``    out  56     east    result, see below; meaningful only with ``res_valid``
``reg_clk``     in   1      west    register-port clock, up to 250 MHz and a quarter of ``clk``
``reg_rst_n``   in   1      west    register-port reset, asynchronous, active low
``reg_req``     in   1      west    request, four-phase
``reg_write``   in   1      west    1 for a write, 0 for a read
``reg_addr``    in   16     west    slice 15:13, memory 12:8, row 7:0
``reg_wdata``   in   128    west    write data, one whole SRAM word
``reg_ack``     out  1      west    acknowledge, four-phase
``reg_rdata``   out  48     west    read data, valid while ``reg_ack`` is high after a read
``scan_en``     in   1      west    scan shift enable
``test_mode``   in   1      west    test mode: reset bypass, clock gates on
``scan_in``     in   10     west    chains 0-3 north row, 4-7 south row, 8 ``reg_clk``, 9 top ``clk``
``scan_out``    out  10     east    chain outputs
==============  ===  =====  ======  ==============================================

Result
~~~~~~

=======  ==========================================================
bits     field
=======  ==========================================================
55:48    tag, as given with the request
47       hit
46       RPF checked: hit and result word bit 28 clear
45       RPF failed: checked and ``req_iif`` differs from bits 11:0 of the result word
44       forward: hit and not RPF failed
43:32    rule number, ``slice * RULES_PER_SLICE + local index``; zero on a miss
31:0     result word of that rule; zero on a miss
=======  ==========================================================

Requests
~~~~~~~~

A request is accepted in every cycle in which ``req_valid`` and ``req_ready``
are both high. Its result appears with ``res_valid`` exactly 25 cycles later,
in request order. ``req_ready`` does not depend on ``req_valid``. It is low:

* for one cycle for each table write, the write's empty slot;
* while the core is in reset, and until the reset has passed the last slice,
  at most 16 cycles after ``rst_n`` rises.

It is high otherwise, so with ``req_valid`` held high the engine accepts a
request in every cycle that is not a write's empty slot.

Register port
-------------

The port is a four-phase handshake in ``reg_clk``:

#. The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
   ``reg_wdata``, and holds all four steady until ``reg_ack`` is high.
#. The port raises ``reg_ack`` when the access is done. For a read,
   ``reg_rdata`` is valid from the same edge until ``reg_ack`` falls.
#. The requester drops ``reg_req``.
#. The port drops ``reg_ack`` at the first ``reg_clk`` edge that sees
   ``reg_req`` low. The requester may raise ``reg_req`` again in the next
   cycle.

A write is done when it is in the table: every lookup accepted after
``reg_ack`` rises sees it. ``reg_ack`` and ``reg_rdata`` come straight from
``reg_clk`` flops (``reg_ack`` also passes one AND with the reset
synchronizer). ``reg_clk`` may stop while ``reg_req`` and ``reg_ack`` are
low.

========================  =========  ========================================
address                   access     effect
========================  =========  ========================================
code 0 to 24, present     write      writes the SRAM word, takes one lookup slot
code 0 to 24, absent      write      takes one lookup slot, no change
code 13-15 and 25-30      write      takes one lookup slot, no change
code 0 to 30              read       zero data, no slot
code 31, row 0, 1 or 2    read       hit, miss or RPF-failure counter
code 31, row 0, 1 or 2    write      clears that counter, no slot
code 31, rows 3 to 255    either     zero data, no change, no slot
========================  =========  ========================================

The memory codes are those of the specification's register map. Only
``reg_wdata`` bits that the memory holds are written: 31:0 for a root, 63:0
for a level or the result SRAM, all 128 for a vector SRAM.

Where requests meet
-------------------

=========================================  ==================================================
case                                       outcome
=========================================  ==================================================
write and lookups around it                lookups accepted before the write's empty slot see the old word, those after it the new one; the order is fixed by the slot, for every memory of the slice, roots included
write to each SRAM class                   the same rule; roots, levels, vectors and result rows are each written in the empty slot's cycle at their stage
two register requests                      there is one port, so they are served in handshake order; the second is forwarded only once the core's busy and done levels are low
counter read while lookups count           the snapshot holds every result that left ``res_valid`` at least 3 cycles before ``reg_req`` rose and none that left after ``reg_ack`` rose; whether results in between are counted is free
counter clear while lookups count          the same boundary; an event counted in the clear's own cycle is lost
counter read or clear and a table write    cannot meet: one register request at a time
write to an absent memory code or row      acknowledged, takes its slot, no SRAM changes
=========================================  ==================================================

Resets
~~~~~~

=========================================  ==================================================
case                                       outcome
=========================================  ==================================================
``rst_n`` falls in mid-traffic             ``req_ready`` falls at once; every lookup in flight returns its correct result or none; counters clear, and count only lookups accepted after the reset; tables are kept
``rst_n`` falls in mid-handshake           the request stays pending and unacknowledged; after the core's reset the core takes it again and does it whole, then acknowledges it. If the core had finished the request before its reset took effect, it is not done again, the acknowledge may come during the core reset, and a counter read returns the count from before the reset
first cycle with ``req_ready`` high        a request accepted then is looked up normally
``reg_rst_n`` falls in mid-handshake       ``reg_ack`` falls at once; the handshake returns to idle; a write taken by the core completes in the table and is not acknowledged
``reg_rst_n`` falls in mid-traffic         lookups are unaffected, apart from the write's own empty slot
first cycle after ``reg_rst_n`` rises      the port waits for the core's synchronized busy (reset value 1) and done to be low; a ``reg_req`` that is high then is served as a new request, once
both resets together                       each domain behaves as above; the request, if still held, is served once both are out of reset
=========================================  ==================================================

``rst_n`` must stay high for at least 16 ``clk`` cycles before it falls
again, so that each reset has passed the last slice before the next one
starts.

No port accepts a transfer while the logic behind it is in reset.
``req_ready`` is low from the core's reset until the last slice is out of
it. The core takes no register request while its reset is active, and the
register port forwards nothing while its own is. The port acknowledges
nothing while its own reset is active. During the core's reset it may
acknowledge a request that the core finished before that reset took effect.

Slice ports
-----------

The slice's pins are for the top alone. Request, write command, reset and
result chain enter on the west edge and leave, registered, at the same heights
on the east edge.

==================  ===  =====  ======  ==================================================
port                dir  width  edge    function
==================  ===  =====  ======  ==================================================
``clk``             in   1      south   core clock
``rst_in``          in   1      west    synchronous core reset, from the west neighbour
``rst_out``         out  1      east    ``rst_in`` registered
``slice_id``        in   3      west    the slice's number, tied at the top
``req_valid_in``    in   1      west    lookup valid
``req_src_in``      in   32     west    source
``req_grp_in``      in   28     west    group bits 27:0
``req_valid_out``   out  1      east    registered at stage 0
``req_src_out``     out  32     east    registered at stage 0
``req_grp_out``     out  28     east    registered at stage 0
``wr_valid_in``     in   1      west    write command valid
``wr_addr_in``      in   16     west    slice 15:13, memory 12:8, row 7:0
``wr_data_in``      in   128    west    write data
``wr_valid_out``    out  1      east    registered at stage 0
``wr_addr_out``     out  16     east    registered at stage 0
``wr_data_out``     out  128    east    registered at stage 0
``wr_ack``          out  1      west    one-cycle pulse for each write that names the slice
``res_hit_in``      in   1      west    west neighbour's result: hit
``res_rule_in``     in   12     west    west neighbour's rule number
``res_word_in``     in   32     west    west neighbour's result word
``res_valid_out``   out  1      east    lookup valid at stage 19
``res_hit_out``     out  1      east    merged hit
``res_rule_out``    out  12     east    merged rule number
``res_word_out``    out  32     east    merged result word
``scan_en``         in   1      west    scan shift enable
``test_mode``       in   1      west    test mode
``scan_in``         in   4      west    chain inputs
``scan_out``        out  4      east    chain outputs
==================  ===  =====  ======  ==================================================

The ``req_*_out``, ``wr_*_out`` and ``res_*_out`` buses are meaningful only
while their valid bit is high, and may hold stale values otherwise.

Column 0 of each row gets its request and write command from the dispatch
register and ``res_hit_in`` low. ``res_*_in`` of column c is ``res_*_out``
of column c-1, which is one cycle ahead with the same lookup, so column c
merges it at its own stage 19. Each slice's ``wr_ack`` has its own wire to
the west strip.

Slice timing
~~~~~~~~~~~~

With T the edge at which a write command naming the slice is on its input
pins, the slice writes the named memory at T+1 (roots), T+1+2n (level n),
T+15 (vectors) or T+18 (result), and ``wr_ack`` is high in the cycle after
edge T+18. A lookup whose request is on the input pins at edge t appears on
``res_*_out`` after edge t+19.

ECO revision
------------

The ECO revision has the same ports and the same register map at both
levels. Writes to vector and result SRAMs wait for a cycle in which the SRAM
is not read instead of taking a lookup slot, as the specification's ECO
revision describes. This changes the following at the pins.

Lookup slots
~~~~~~~~~~~~

``req_ready`` is low:

* for one cycle for each write to a root, a level or an absent code, as before;
* for one cycle for each stall request, which a vector or result write makes
  only after its SRAM has been read in eight cycles in a row, and at most once;
* while the core is in reset, as before.

A vector or result write that finds a cycle without a read of its SRAM within
eight cycles takes no slot at all. With ``req_valid`` held high, the lookups
accepted in a window are its cycles less the slots of root, level and
absent-code writes and of stalls.

Write latency
~~~~~~~~~~~~~

The core issues a write at edge e, and the slice of column c (0 to 3) has it
on its pins at T = e + 1 + c. The core raises done D cycles after e:

===========================  ========  =====================  =====================
write                        revision  SRAM written at W      D, ``clk`` cycles
===========================  ========  =====================  =====================
root, level, absent code     both      T + 1 + stage          22 + c
vector or result             base      T + 15 or T + 18       22 + c
vector or result, no stall   ECO       T + 1 to T + 8         5 + c to 12 + c
vector, stalled              ECO       T + 9 to T + 27 + c    13 + c to 31 + 2c
result, stalled              ECO       T + 9 to T + 30 + c    13 + c to 34 + 2c
===========================  ========  =====================  =====================

In the ECO revision D = W - T + 4 + c. From the ``reg_clk`` edge that takes
the request to the ``reg_clk`` edge that raises ``reg_ack``, a write takes
11 + D to 16 + D ns at 1.0 GHz and 250 MHz, or one cycle of either clock
more where a synchronizer flop resolves late:

========================  ========  ============  ================
write                     revision  ns            ``reg_clk`` cycles
========================  ========  ============  ================
every table write         base      33 to 41      9 or 10
root, level, absent code  ECO       33 to 41      9 or 10
vector or result          ECO       16 to 56      5 to 14
========================  ========  ============  ================

Busy is held from the core's taking of a request until the write's
acknowledge has been decoded, so the port forwards no other request, counter
accesses included, while a write waits or stalls.

Writes and lookups
~~~~~~~~~~~~~~~~~~

=========================================  ==================================================
case                                       outcome
=========================================  ==================================================
vector or result write and lookups         a lookup accepted in cycle a reads the SRAM at edge a + 2 + c + s (s = 14 for vectors, 17 for the result); it sees the old word if that edge is before W and the new word if after; no lookup reads the SRAM at W
lookups accepted before the write          may see the new word, up to 13 cycles (vectors) or 16 (result) before the write was issued, because the SRAM is written when they reach it
one lookup across several writes           each memory is old or new by its own read edge, so a lookup can see a new vector with an old result word between two writes; every lookup sees a prefix of the acknowledged writes
root or level write and lookups            as before: the empty slot divides old from new
stall                                      ``req_ready`` low for one cycle, 3 cycles after ``wr_ack`` rises for the stall; the empty slot is given even if the write is done before it arrives
every lookup accepted after ``reg_ack``    sees the new word, as before
=========================================  ==================================================

Resets in the ECO revision
~~~~~~~~~~~~~~~~~~~~~~~~~~

=========================================  ==================================================
case                                       outcome
=========================================  ==================================================
``rst_n`` falls while a write waits        the write is dropped unless its SRAM was written before the reset reached the slice; the request stays pending and is done whole after the reset, normally at T + 1 because the slots are still empty
``rst_n`` falls while a write stalls       the same; the stall's empty slot is lost with the other slots
``reg_rst_n`` falls while a write waits    the write is done in the table, after a stall slot if it needs one, and is not acknowledged; the port forwards nothing until the core has decoded its acknowledge and dropped busy
first cycle with ``req_ready`` high        a request accepted then is looked up normally and gates a waiting write like any other
first cycle after ``reg_rst_n`` rises      as before; a ``reg_req`` that is high then is served once, after the acknowledge of any write still waiting
=========================================  ==================================================

The ``wr_ack`` pin
~~~~~~~~~~~~~~~~~~

Between each slice and the top's west strip ``wr_ack`` now carries a run of
high cycles for each write that names the slice:

=============================  =======================  ============
write                          ``wr_ack`` high after    meaning
=============================  =======================  ============
root, level or absent code     edge T + 18              acknowledge
vector or result, not stalled  edge W                   acknowledge
vector or result, stalled      edges T + 8 to W         stall request while high, acknowledge at the fall
=============================  =======================  ============

A one-cycle run is an acknowledge. A run of two cycles or more is a stall
request, and its fall is the acknowledge. The top decodes the fall and the
second high cycle from its two registers on the wire, and only once the core
reset has been seen to end at column 3 of both rows. The pin keeps its
timing budget.

Drop flag revision
------------------

The drop flag revision has the ports, register map and timing of the base
revision. Bit 29 of the result word is a drop flag. A hit whose result word
has bit 29 set returns RPF checked, RPF failed and forward all low, and the
RPF-failure counter does not count it. The hit counter counts it, and bits
43:0 of the result are as in the base revision, bit 29 included.

====================================================  ===  =======  ======  =======  ===========
lookup                                                hit  checked  failed  forward  counted as
====================================================  ===  =======  ======  =======  ===========
miss                                                  0    0        0       0        miss
hit, bit 29 clear, bit 28 set                         1    0        0       1        hit
hit, bit 29 clear, bit 28 clear, interface matches    1    1        0       1        hit
hit, bit 29 clear, bit 28 clear, interface differs    1    1        1       0        hit, RPF failure
hit, bit 29 set (dropped), any bit 28 and interface   1    0        0       0        hit
====================================================  ===  =======  ======  =======  ===========

A dropped hit's code (hit 1, checked 0, failed 0, forward 0) is never
returned by the base revision. Bits 31:30 are returned unchanged and have no
effect.
