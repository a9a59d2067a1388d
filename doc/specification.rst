Cashel-MRL specification
========================

Cashel-MRL looks up the multicast route for an (S,G) request in a router's
packet pipeline. A request carries an IPv4 source and group, the ingress
interface and a tag. It is broadcast to eight copies of one rule slice, laid
out as a 2x4 array. Each slice holds ``RULES_PER_SLICE`` rules in priority
order, finds the first of its rules that matches both addresses, and offers
that rule's 32-bit result word. The top takes the lowest-numbered hitting
slice, checks the ingress interface against the rule's expected interface
(the RPF check), counts hits, misses and RPF failures, and returns a 56-bit
result 25 cycles after the request was accepted.

The engine takes one lookup per cycle. Tables are written through an
asynchronous request/acknowledge register port, and each table write costs
exactly one lookup slot.

We implement it on ASAP7 at 1.0 GHz as eight hardened ``mrl_slice`` blocks
and the ``mrl_top`` level that places them.

Parameters and sizes
--------------------

``RULES_PER_SLICE`` (R below) is 256, 384 or 512. Every width and memory
count below follows from it. We write V = R/128 for the number of vector
SRAMs per trie and S = R/32 for the number of summary bits.

=============================  =====  =====  =====
item                           R=256  R=384  R=512
=============================  =====  =====  =====
rules in the design            2048   3072   4096
vector SRAMs per trie (V)      2      3      4
summary bits (S)               8      12     16
SRAMs per slice                18     20     22
SRAMs in the design            144    160    176
local rule index width         9      9      9
rule number width              12     12     12
=============================  =====  =====  =====

The local rule index is always 9 bits wide so that the slice's ports do not
change with R. The rule number returned by the top is
``slice * R + local index``.

We build the design at R = 512. The first synthesis by the flow (run 002, SS
libraries) gave these counts, SRAMs and clock gates not included:

=============  ======  ======  ======
design         R=256   R=384   R=512
=============  ======  ======  ======
slice cells    5,928   6,760   7,582
slice flops    1,564   1,794   2,022
top cells      4,289   4,289   4,289
all cells      51,700  58,400  64,900
=============  ======  ======  ======

The requirement estimates about 20,000 cells a slice and 170,000 in all.
No accepted size reaches that, so the largest comes nearest. At R = 512 the
design holds 4,096 rules in 176 SRAMs, 22 a slice. Clock tree, scan and hold
buffers at the SRAM inputs add to these counts after placement.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``b46ceb4``. The first full pass to GDS at both
levels (runs 018 to 020) asked for no RTL change. From here an RTL change
needs a reason from a report, a review finding or a failing test, named in
its commit.

Three changes have been made since the freeze, all in the top.

* ``35008f1``: the top's ``scan_in`` and ``scan_out`` grew from 9 to 10
  bits, and ``scan_out[9]`` is tied low like ``scan_out[8]``, so that the
  top's own ``clk`` flops get a chain of their own (see scan and clock
  gating). The reason is run 021's sign-off report, where equiv and rtl
  failed on item macros because 8 of 2,112 slice inputs differed. These were
  the slices' ``scan_in`` pins, which the layout had fed from the top's
  flops instead of the ports.
* ``b95bef1``: the dispatch unit takes a registered ``wr_ack`` as an
  acknowledge only once the core reset has left column 3 (see table
  writes). The reason is bench run ``test=short_reset``, which failed on the
  frozen RTL.
* ``cb6b489`` and ``43919d1``: a finished register request keeps the core's
  done through a core reset, the core's ``port_req`` synchronizer is cleared
  by no reset, and ``port_req`` rises only while the port's reset
  synchronizer is set (see reset synchronizers). The reason is three faults
  of the register path across resets, shown by the bench runs of tests
  ``reset_done_write``, ``reset_done_read`` and ``reg_reset_start``, which
  fail on the earlier RTL.

The slice as synthesized at R = 512, against the requirements' estimate of
about 20,000 cells a slice and 10,000 at the top:

==========================================  ==============================
item                                        figure
==========================================  ==============================
synthesized cells, slice                    7,799 (sign-off size check,
                                            run 027), 22 SRAMs among them
placed cells and taps, slice (run 027)      1,609 um2
synthesized cells, all eight slices         62,392
SRAM area, slice                            16,613 um2
die as built, slice                         182.20 x 200.07 um, 36,452 um2
==========================================  ==============================

The planned size is corrected to what was built. The locked ``cells`` limit
is a ceiling at twice each level's estimate, and the design stays well
inside it.

Rules and the lookup
--------------------

A rule is a source prefix S/ls, a group prefix G/lg and a result word. Rule
numbers give priority, lower first. The rules are split into rows of R as in
'Energy-Efficient Multi-Field Packet Classification on FPGA' (section IV.A):
slice s holds rules s*R to s*R + R - 1, and its local index i is the rule
number less s*R.

A lookup of (src, grp) returns the lowest-numbered rule whose source prefix
matches src and whose group prefix matches grp. Group bits 31:28 are never
examined, because the parser sends only class D groups. A group prefix of
length 4 or less therefore matches every group.

Each slice decomposes the search by field. A group trie and a source trie each
return the rule vector of the deepest marked node on the request's path, which
holds one bit for each of the slice's rules that matches on that field. The
two vectors are ANDed and the first set bit names the slice's winner.

Tries
~~~~~

Both tries are multibit tries with an 8-bit root stride and 4-bit strides
below it.

=======  =================  ========================================
trie     levels below root  key bits by level
=======  =================  ========================================
group    5                  root grp[27:20], level n grp[23-4n:20-4n]
source   6                  root src[31:24], level n src[27-4n:24-4n]
=======  =================  ========================================

A root is a 256x32 SRAM indexed by its 8 key bits. Each level is a 128x64
SRAM. A node's children are stored as one block of consecutive rows in the
next level, in nibble order, and a child bitmap says which of the 16 children
exist. The child for nibble k of a node with bitmap B and base b is at row

    b + popcount(B & ((1 << k) - 1))

in the next level, and for the level-1 children of a marked root entry at

    b + 1 + popcount(B & ((1 << k) - 1))

because such a block starts with a header word. The sum is taken modulo 128.

A marked node carries a vector pointer and S summary bits. The vector pointer
selects one row of the trie's V vector SRAMs, which together hold an R-bit
rule vector. Summary bit w is the OR of vector bits 32w to 32w+31.

Root entries have no room for summary bits. A marked root entry therefore
keeps its marked information in a header word at the start of its level-1
child block. The header has the level-word format with the marked bit set.
A path that ends at a marked root entry reads the header in the level-1 slot,
and the header ends the path. A marked root entry with no children points at
a header alone, and entries with the same vector may share one header.

Every level-1 child of a marked root entry is written marked, with that
entry's vector pointer and summary unless it has its own. A path that passes
a marked root entry thus never needs the header, and only marked root entries
have headers.

Lookup algorithm
~~~~~~~~~~~~~~~~

The hardware computes the following, and the reference model computes the
same thing from the table contents. Software is responsible for tables that
give the rule-level answer of the previous section.

For each trie, with L levels (5 for group, 6 for source):

#. Read root entry E at the root key bits. Nothing is kept yet.
#. Level 1. With k the level-1 nibble: if ``E.bitmap[k]`` is set, read level 1
   at ``E.base + E.marked + rank``. Otherwise, if E is marked, read the header
   at ``E.base`` and end the path after it. Otherwise the path ends.
#. Level n, 2 to L. If the previous level was read, did not end the path, and
   its word has ``bitmap[k]`` set, read level n at ``base + rank``. Otherwise
   the path ends and no later level is read.
#. Whenever a level word (header included) is read with its marked bit set,
   its vector pointer and summary are kept, replacing what was kept before.

The trie's answer is the kept pointer and summary, or none. If either trie has
none, the slice misses. Otherwise, with both = gsum & ssum:

#. Vector SRAM k (k < V) of both tries is read only if one of
   ``both[4k+3:4k]`` is set. This is the read gating of
   'Energy-Efficient Multi-Field Packet Classification on FPGA'
   (section IV.B), at the granularity of one vector SRAM.
#. For each read k, word k is ``GV_k[gptr] & SV_k[sptr]``. For each unread
   k it is zero.
#. The first set bit of the concatenated words (word 0 bit 0 is local rule 0)
   is the local winner i. If no bit is set the slice misses.
#. The result word is half ``i & 1`` of result row ``i >> 1``.

Software must keep summaries true to the vectors. When it does not, the
hardware still follows the steps above, and so does the model.

The top then forms the result:

* hit when any slice hits; the winner is the lowest-numbered hitting slice.
* rule number ``s * R + i``.
* RPF checked when hit and flag bit 28 of the result word is clear.
* RPF failed when checked and the result word's expected interface (bits
  11:0) differs from ``req_iif``.
* forward when hit and not RPF failed.

On a miss the rule number and result word are returned as zero.

Memory word formats
-------------------

Root word, 32 bits:

=======  ============================================
bits     field
=======  ============================================
15:0     child bitmap
22:16    child base (level-1 row)
23       marked
31:24    vector pointer (written as the header's; the lookup takes the header's)
=======  ============================================

Level word and header word, 64 bits:

==========  ============================================
bits        field
==========  ============================================
15:0        child bitmap (ignored in a header)
22:16       child base (ignored in a header)
23          marked
31:24       vector pointer
31+S:32     summary, bit 32+w for rule word w
63:32+S     unused, written as zero
==========  ============================================

Vector word, 128 bits: bit j of vector SRAM k is local rule 128k + j.

Result row, 64 bits: bits 31:0 are the result word of the even local rule
2r and bits 63:32 that of the odd rule 2r+1.

Result word, 32 bits:

=======  ============================================
bits     field
=======  ============================================
11:0     expected ingress interface
27:12    replication list
28       skip the RPF check
31:29    flags, returned unchanged
=======  ============================================

Capacity limits
---------------

The SRAM sizes bound what a slice holds. The reference model's table builder
rejects a rule set that exceeds any of these.

* 256 root entries per trie, one per 8-bit root key.
* 128 words per level, headers included in level 1.
* 256 distinct rule vectors per trie.
* R rules per slice.

A prefix that covers a whole root stride (a source /0 or a group of length 4
or less) marks all 256 root entries of its trie. Every one of those entries
that has children then needs its own header at the start of its level-1
block, which takes level-1 rows.

A slice of 384 host rules (S/32, G/32) with distinct sources does not fit,
because source level 6 has 128 rows and each host source needs its own
level-6 word. With distinct sources the practical limit is about 128 host
sources per slice, fewer where their upper bits differ. Prefix rules and
rules that share sources fit far better.

Table construction
~~~~~~~~~~~~~~~~~~

The model builds each slice's tables as follows, and any other builder must
produce tables that obey the same rules.

* A prefix is expanded to the next stride boundary: group lengths count from
  bit 27 (length 4 is the empty prefix), source lengths from bit 31. A prefix
  that ends inside the root stride marks 2^(8-p) root entries, and one that
  ends inside a level stride marks the matching nodes of that level.
* A marked node's vector holds every rule whose expanded prefix covers the
  node, its ancestors' rules included.
* An unmarked node on a longer rule's path needs no vector, because its deepest
  marked ancestor already has the right one.
* Marked root entries get a header; level-1 children of a marked root entry
  are written marked as stated above.
* Identical vectors share one vector row.

Architecture
------------

The engine is a west-to-east pipeline. The request and the table-write
command enter each row of slices on the west, pass through every slice
registered, and leave on the east. A result chain runs alongside: each slice
keeps the incoming result if it hits and otherwise offers its own.

Top level
~~~~~~~~~

===================  ======================================================
unit                 work
===================  ======================================================
``mrl_dispatch``     accepts requests, issues table writes, drives both rows
``mrl_regport``      register-port handshake in ``reg_clk``
``mrl_regcore``      register commands in ``clk``, counter snapshot
``mrl_delay_line``   ``req_iif`` and ``req_tag``, 23 stages
``mrl_merge``        north row over south row, RPF check, output register
``mrl_counters``     hit, miss and RPF-failure counters
``mrl_reset_sync``   reset synchronizers, one per domain
``mrl_sync``         level synchronizers between the domains
``mrl_top``          the 2x4 array and the strips
===================  ======================================================

Slices 0 to 3 form the north row, west to east, and slices 4 to 7 the south
row. Column c holds slices c and c+4. Each slice is told its number on its
``slice_id`` pins, which the top ties off.

Slice
~~~~~

==================  ======================================================
unit                work
==================  ======================================================
``mrl_trie``        one trie, root and levels, with the deepest-marked state
``mrl_trie_level``  one level: rank and address, level SRAM, read flag
``mrl_gate``        summary AND, vector enables and addresses
``mrl_vector``      one facing pair of vector SRAMs and their AND register
``mrl_find_first``  first set bit of one 128-bit word
``mrl_result``      word combine, result SRAM, result half register
``mrl_chain``       merge with the incoming result, slice output register
``mrl_write``       the slice's write register and write timing
``mrl_sram_*``      one wrapper per SRAM shape, owning the lookup/write mux
``mrl_clock_gate``  clock gate cell for a register group
==================  ======================================================

Pipeline
~~~~~~~~

Cycle 0 is the cycle in which ``req_valid`` and ``req_ready`` are both high.
Edge n is the rising edge of ``clk`` that ends cycle n-1, so edge 1 ends
cycle 0. Slice column c (0 to 3) latches its root addresses at edge 2 + c.
Inside a slice, stage r below happens at edge (2 + c) + r.

==========  ==================  ============================================
edge/stage  unit                work
==========  ==================  ============================================
top 1       ``mrl_dispatch``    request or write command into the dispatch register
0           ``mrl_trie`` x2     root addresses latched from the slice input pins; inputs registered to the east pins
1                               root data registered
2n          ``mrl_trie``        level n address latched: mask, 16-bit popcount, base add
2n+1                            level n data registered, deepest marked word kept
12, 13                          group trie result held two cycles
14          ``mrl_gate``        summaries ANDed, vector enables and addresses latched
15          ``mrl_vector`` x V  both words read and ANDed into a register
16          ``mrl_find_first``  first set bit of each word registered
17          ``mrl_result``      words combined, result SRAM address latched (no read on a miss)
18          ``mrl_result``      result half registered
19          ``mrl_chain``       merged with the incoming result, slice output register
top 25      ``mrl_merge``       north over south, RPF check, output register
==========  ==================  ============================================

The source trie reads level n at stage 2n for n = 1 to 6. The group trie reads
level n at stage 2n for n = 1 to 5 and holds its result through stages 12 and
13. Column 3's output register is loaded at edge 24, and the merge registers
the result at edge 25, so ``res_valid`` is high in cycle 25. The latency is
25 cycles, one under the 26 allowed.

``req_iif`` and ``req_tag`` do not enter the slices. They wait in the top's
delay line, loaded at edges 2 to 24, and meet the merged result at edge 25.

Counter events leave the output stage with the result and pass two more
registers before the counters, which count them at edge 28.

Every trie level takes two cycles because the SRAM's clock-to-output
(218 ps in the typical view, 240 ps with the 10% derate) plus a popcount and
an add does not fit in one. The data cycle after a level's read masks the
child bitmap below the key nibble and adds it in four 4-bit groups, and
registers those four partial counts with the base and the marked bit. The
address cycle then adds the four counts, the base and the marked bit and
passes the SRAM wrapper's write/lookup mux to the next SRAM's address pins.
That is the trie's one single-cycle path.

Read gating
~~~~~~~~~~~

Apart from the vector SRAMs gated as above, no SRAM is read for a slot that
does not need it: roots only for a valid request, a level only when the path
reaches it, and the result SRAM only when the slice hits. An unread SRAM's
output is never used.

Table writes
------------

The register port keeps its command (write flag, address and data) in
``reg_clk`` registers until its handshake ends. It forwards a request into
``clk`` by a level, ``port_req``, only while the core's synchronized busy and
done levels are both low. The core raises busy when it takes the request and
copies the held command into ``clk`` registers under the synchronized level.
For a table write it then issues the write, waits for the addressed slice's
``wr_ack`` and raises done. For a counter access it takes a snapshot (or
clears the counter) and raises done at once. The port loads ``reg_rdata``
from the held snapshot and raises ``reg_ack`` after it has seen done, and
then withdraws ``port_req``.

The core drops done when the request is withdrawn, and drops busy only when
the request has been withdrawn and its operation has finished, that is,
after the write's ``wr_ack`` has returned. The busy synchronizer resets to 1.
The core never raises done for a request that was withdrawn before it
finished.

The dispatch unit issues a write as a command (slice, memory, row, 128-bit
data) on the rows' write wires together with the slot of edge e, and holds
``req_ready`` low in the cycle that follows, so that the slot of edge e+1 is
empty. Each slice loads its write register from the command whatever the
lookup valid bit, when the command names its ``slice_id``, at the edge
(call it T) at which the command is on its input pins. The empty slot reaches
stage 0 at edge T+1, and the slice writes the named SRAM from the write
register when the empty slot reaches that SRAM's stage:

========================  ======  ==========
memory                    stage   written at
========================  ======  ==========
roots                     0       T + 1
group or source level n   2n      T + 1 + 2n
vector SRAMs              14      T + 15
result SRAM               17      T + 18
========================  ======  ==========

The slice pulses ``wr_ack`` for one cycle after edge T + 18 for every write
that names it, including writes to a memory code or row that it does not
have, which change nothing. Each slice returns ``wr_ack`` on its own wire to
the top's west strip. Only one write is in flight at a time.

The top takes a registered ``wr_ack`` as the pending write's acknowledge
only once the core reset has reached column 3 of both rows and left it
again (``wires_live``). After an ``rst_n`` pulse shorter than one ``clk``
cycle the top's registers sample the wires two cycles before the reset
clears the write unit of column 3, and an acknowledge still on the wire of
slice 3 or 7 would otherwise complete the write that the core issues again
after the reset, one cycle after it leaves dispatch (bench run
``test=short_reset``).

Lookups accepted before the empty slot see the old table and lookups accepted
after it see the new one, for every memory of the slice, because each memory
is written in the empty slot's own cycle at its stage.

The ECO revision writes vector and result SRAMs without a slot (see ECO revision).

Register map
~~~~~~~~~~~~

``reg_addr`` holds slice (15:13), memory code (12:8) and row (7:0). One write
carries a whole SRAM word in the low bits of ``reg_wdata``.

=======  =============================  ======
code     memory                         rows
=======  =============================  ======
0        group root                     256
1        source root                    256
2-6      group level 1 to 5             128
7-12     source level 1 to 6            128
16-19    group vector 0 to 3            256, present for k < V
20-23    source vector 0 to 3           256, present for k < V
24       result                         256
31       top registers (slice ignored)  3
=======  =============================  ======

Codes 13 to 15 and 25 to 30, vector codes of k >= V, and rows 128 to 255 of a
level are absent. A write there takes its slot and is acknowledged by the
slice, and changes nothing.

The top registers are the hit counter (row 0), the miss counter (row 1) and
the RPF-failure counter (row 2). A read returns the counter's 48 bits; a
write clears it, whatever the data. Counter accesses take no lookup slot. A
read of any other address is acknowledged with zero data and takes no slot.
Rows 3 to 255 of code 31 read as zero and ignore writes.

Counters
~~~~~~~~

Each counter is 48 bits and wraps. A counter's snapshot for a read is taken
in ``clk`` in one cycle, so all 48 bits belong to one moment. Where a clear
and an event meet in one cycle, the clear wins and the event is lost. A core
reset clears all three counters.

Clocks, resets and test
-----------------------

``clk`` is the core clock: 1.0 GHz in the three revisions of releases 1.0
and 1.1, and 1.1 GHz (909 ps) in the grade of release 1.2 (see the 1.1 GHz
grade under Timing budgets). ``reg_clk`` is the register port's clock
(250 MHz) in all of them. They are asynchronous to each other. Either may
run slower, as long as ``reg_clk`` stays at or below a quarter of ``clk``'s
frequency. The margins across the register port that are counted in ``clk``
cycles, such as the 20 cycles between writes in the ECO revision, hold at
that ratio and grow with a slower ``reg_clk``. ``rst_n`` resets the core and
``reg_rst_n`` the register port. Both are asynchronous and active low.

Reset synchronizers
~~~~~~~~~~~~~~~~~~~

Each reset passes a two-flop synchronizer in its own domain that clears
asynchronously and releases on a clock edge. The synchronizer output is used
only to force the domain's port handshake low at once: ``req_ready`` in
``clk`` and ``reg_ack`` in ``reg_clk`` are ANDed with it, and ``port_req``
rises only while it is high. Two more flops
without asynchronous clear follow it, and their output is the domain's
synchronous reset. All other logic sees only that synchronous reset, so both
of its edges are aligned to its clock. A root write in flight can then never
see its write enable change inside the clock's setup and hold window.

The core's synchronous reset also travels down each row with the data, one
register per slice (``rst_in`` to ``rst_out``), and resets the slice behind
it. ``req_ready`` stays low until that reset has been seen to end in column 3
of both rows. It is high no later than the 16th rising edge of ``clk`` after
``rst_n`` rises (10 in the RTL). At power-up each reset must be held low for
at least 8 cycles of its clock with the clock running, so that the reset has
passed every slice before it is released. Later pulses may be of any length,
spaced as the interface's Resets section requires. The dispatch unit keeps
one record of the reset wave, and a pulse that starts while the last one is
still in the rows clears that record too early.

A core reset alone:

* drops every lookup in flight. The synchronous reset acts at the third
  rising edge of ``clk`` after ``rst_n`` falls, so no result leaves from the
  fourth edge until ``req_ready`` is high again. A lookup accepted before
  ``rst_n`` fell either returns its correct result before then or none at
  all.
* clears the counters, the dispatch unit and the state of the slices' write
  units, so no write stays in flight. The write registers' row and data are
  kept, as are the SRAM contents.
* keeps a register request that the core has not finished waiting,
  unacknowledged, until the core is out of reset. The core then takes it
  again from the held command and does it whole. A request that the core has
  finished keeps its done through the reset until the port withdraws it, because
  the port may already have seen that done and loaded ``reg_rdata``. It is not
  done again, and a counter read returns the snapshot from before the reset.
  The core's ``port_req`` synchronizer is cleared by no reset, so that the
  core sees the held level, and its withdrawal, as soon as it leaves reset.

A register-port reset alone:

* returns the handshake to idle and drops ``reg_ack`` at once. The
  synchronous reset reaches ``port_req`` only at the second ``reg_clk`` edge
  after the fall, and ``port_req`` does not rise from the fall on, so that
  no request is forwarded during the reset. The held command loads on the
  request alone, so that it agrees with ``port_req`` whatever edge the
  fall meets.
* leaves a write already taken by the core to complete in the tables. It is
  not acknowledged. The port, out of reset, waits until the core's busy level
  is low before it forwards a request again.

A write that a core reset interrupts is done again from the start after the
reset. Its empty slot may then fall inside the reset recovery, while
``req_ready`` is low anyway. Lookups accepted between an interrupted write's
first empty slot and the end of its repeat may see the old or the new word.
Every lookup accepted after ``reg_ack`` rises sees the new word.

The requester sees one acknowledge for each request that it holds through to
the acknowledge. A request that a reset of either domain interrupts may have
been done once before the acknowledge, and is then done again; a table write
carries a whole word, so this leaves the same table.

``rst_n`` can fall at any point of a cycle. ``req_ready`` then falls after the
synchronizer's clear-to-output and one gate, so a falling ``rst_n`` within
that delay plus the request's 400 ps output budget before an edge may still
see a request accepted at that edge. Such a lookup is dropped or delivered
like any other lookup in flight.

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

Every flop but the reset synchronizers' is a scan flop. Scan flops are put in
after floorplanning, so the RTL declares the scan ports and ties low the
outputs of the chains that are stitched at layout. Chains never mix ``clk``
and ``reg_clk``. ``scan_in`` is on the west edge and ``scan_out`` on the east.

The scan is hierarchical. Each slice has four chains that enter on its west
edge and leave on its east edge. The top's RTL joins them along each row, so
top chains 0 to 3 run through the north row and 4 to 7 through the south row,
each from its ``scan_in`` port buffer through four slices to its ``scan_out``
port buffer. No top flop is put on these chains. The slices' scan inputs in
the netlist are then those of the RTL, which the equivalence checks compare
in functional mode. The top's own flops form two chains of their own.

=====  ====================================================  ==============
chain  path                                                  flops
=====  ====================================================  ==============
0-3    north row, slices 0 to 3, joined in the RTL           2,060 to 2,064
4-7    south row, slices 4 to 7, joined in the RTL           2,060 to 2,064
8      the top's ``reg_clk`` flops, stitched at layout       199
9      the top's ``clk`` flops, west strip then east strip   1,187
=====  ====================================================  ==============

Chains are stitched by location after global placement. SDFH has only an
inverted output, so each flop's scan input takes the previous flop's QN and
a chain inverts at every flop. In the slice the four chains hold 515 or 516
flops each, with the 41 spare flops (505 or 506 without them, release 1.0).
Chain 9 holds the top's 1,140 ``clk`` flops and its 47 spare flops. These
lengths are run 033's own scan shift check. At the top, chains 8 and 9 run west to east in strips 5 um wide.
Chain 9 takes the flops west of the array's middle first and then those east
of it, so it crosses the die once, between two flops. Its ports reach only
the flops next to them and keep the core scan ports' budget. The eight reset
synchronizer stages stay off the chains.

The lengths at the top come from the top's placement trial with chain 9
(``make place-top`` on the placed slice's abstract, not a numbered run).
There chain 9 holds 1,058 west and 82 east flops. It runs along the row
channel through the groups of delay line registers, and its longest hop is
176 um, between two of those groups. With ideal clocks at SS every scan
input on chain 9 has at least 497 ps of setup slack at the 1 ns period, the
least at its first flop from ``scan_in[9]``. Its shift timing was not
measured, because with ``test_mode`` held high the STA carries no clock
through the clock gates, and the delay line registers are gated.

``test_mode`` bypasses both reset synchronizers and turns on every clock gate.
``scan_en`` selects shift.

Each register group of 16 flops or more that is loaded only for a valid slot
(trie level data, the vector AND registers, find-first, the write register,
the delay line) has its own ``mrl_clock_gate``, an ICG cell. Valid bits and
control state are never gated.

Floorplan
---------

Slice
~~~~~

At R = 512 the slice's 22 SRAMs take 16,613 um2. Utilization is the area of
every placed standard cell, tap and SRAM over the core area, as sign-off's
placement check and OpenROAD count it. The requirement is 52% on the routed
slice, held within two points, with an aspect ratio of at most 1.1.

* Eight macro columns, A to H west to east. All macro pins lie on one vertical
  edge, so columns face each other in pairs (A mirrored to B, C to D, E to F,
  G to H) across pin channels and stand back to back otherwise.
* South band: the eight vector SRAMs, group vector k in the west column of a
  pair facing source vector k in the east column. Bit i of both vectors sits
  at the same height, so the AND is one gate between the two pin edges.
* North band: the roots in A (group root facing west, source root facing
  east), then group and source level n stacked in the column that follows
  (B to F), source level 6 in G, and the result SRAM in H facing G.
* A horizontal channel between the bands carries the pass-through bus and the
  vector address broadcast.
* Request, write command, result chain and scan enter on the west edge and
  leave on the east edge, at the same heights on both edges so that the top
  joins neighbours with straight wires. ``wr_ack`` leaves on the west edge.
  Signal pins are on M6, and ``clk`` is on M5 on the south edge, under
  the C|D pin channel. The slice routes on M1 to M6.
* A 4 um strip beside the top of the pin edge of each of the nine vector and
  result SRAMs is kept free of cells for the late change.

``flow/mrl_slice/outline.py`` derives the outline from the placed area:

=====================================  ===============
item                                   figure
=====================================  ===============
SRAMs                                  16,613 um2
cells and taps, first full pass        1,920 um2
core for 52%                           35,640 um2
core as built                          180.04 x 197.91 um
die as built                           182.20 x 200.07 um, 36,452 um2
pin channels                           7.71 um
band channel                           70.56 um
utilization at global route (run 027)  52%
=====================================  ===============

The core is as narrow as the aspect limit allows, because each micron of
width adds about three microns to the top's clock path to the farthest
column and each micron of height about one. The first plan counted
standard cells alone over the core less the SRAMs. By that figure, which the
floorplan check still prints as the placement density, the routed slice
reads about 10%.

Top
~~~

The top is a 2x4 array of slices with plain channels of at most 12 um.
Slices 0 to 3 (north row) are unmirrored and slices 4 to 7 (south row) are
mirrored about the x axis, so that every slice's clock pin faces the central
channel. The west strip holds the dispatch unit, the register port, the
synchronizers, the counters and the delay line. The east strip holds the merge
and the output registers. The request and register ports are on the west
edge, the result on the east edge and ``clk`` at the southwest corner.

Spare cells
~~~~~~~~~~~

Both levels carry spare cells for metal-only changes. They are placed in
clusters right after global placement, beside the logic as placed, and
fixed there, so that detailed placement, repair, the clock tree and the
fillers work around them. A spare cluster holds one set of gates, a tie cell
and a scan flop:

========  =======================  ==========
function  cell                     width (um)
========  =======================  ==========
NAND2     ``NAND2x1_ASAP7_75t_R``  0.324
NOR2      ``NOR2x1_ASAP7_75t_R``   0.324
AND2      ``AND2x2_ASAP7_75t_R``   0.324
OR2       ``OR2x2_ASAP7_75t_R``    0.324
AOI22     ``AOI22x1_ASAP7_75t_R``  0.540
OAI22     ``OAI22x1_ASAP7_75t_R``  0.540
XOR2      ``XOR2x1_ASAP7_75t_R``   0.648
INV       ``INVx2_ASAP7_75t_R``    0.216
BUF       ``BUFx4_ASAP7_75t_R``    0.378
tie       ``TIELOx1_ASAP7_75t_R``  0.162
flop      ``SDFHx1_ASAP7_75t_R``   1.350
========  =======================  ==========

The gates are the smallest RVT sizes outside the don't-use list, and the
flop is the scan flop that the flow puts in for every register. Every gate
input and the flop's D input are tied low by the cluster's tie cell, and
the outputs are left open. The gates, the tie and its net are dont_touch, so
a change must clear that mark before it rewires a spare. The flop is not
dont_touch, because the clock tree could not connect it. Its clock pin is on
``clk`` ahead of every clock gate, so the register tree takes it as a free
register at the depth of every other sink, and the scan stitch puts it on a
chain like any other flop. Spares are named ``spare_<cluster>_<function>``,
with ``_2`` for a cluster's second gate set.

Reach and cluster count
^^^^^^^^^^^^^^^^^^^^^^^

Every logic cell must lie within 25 um of a cluster's centre, which is the
mean position of its gates and tie. Logic here means every standard cell
except taps, fillers, clock tree cells and the buffers that are added after
the spares (the scan stitch's port buffers, and repair's repeaters and hold
buffers, which are strung along long wires away from any logic). The clusters
are chosen by a greedy cover of the logic as placed, with a radius of 18 um,
which leaves 7 um for the spread of a cluster and for legalisation. Cells
that global placement leaves over a slice or a macro halo are taken at the
nearest row. The number of clusters is whatever the cover needs:

* The sites that a late change is most likely to touch get clusters of two
  gate sets first: the write enables of the nine vector and result SRAMs in
  the slice, and the dispatch unit and the merge's result registers at the
  top, each grouped within 10 um.
* The cover then takes the candidate centre (on a 4 um grid) that brings the
  most remaining logic within 18 um, until none is left.
* Each cluster's cells go to the free sites nearest its centre. After
  placement the cover is repeated for any logic beyond 18 um of the placed
  centres.

The late change's patch had 73 gates and 4 registers in the slice, and 58
gates and a register at the top. Half as many again gives the least number
of spares within reach: 110 gates and 6 flops in the slice, and 87 gates
and 2 flops at the top. Nine gates a cluster would meet that with 13
clusters in the slice, so the reach sets the count at both levels.

A spare flop placed far from every register on ``clk`` itself would get a
leaf, a branch and a tap of its own. The tree's centre lies midway between
its farthest taps, and such flops at the slice's edges moved it by 28 um. A
cluster's flop therefore stands with its gates only where a register on
``clk`` is within 10 um, and is otherwise placed beside the nearest such
register.

Run 033, base 1.1 built to GDS, gave on the finished databases (own
floorplan checks):

=====================================  ====================  ====================
item                                   slice                 top
=====================================  ====================  ====================
logic cells                            8,985                 4,599
clusters                               41                    47
spare cells                            496                   661
gates, flops, ties                     414, 41, 41           567, 47, 47
farthest logic cell from a cluster     18.0 um               17.6 um
spare flops' depth below ``clk``       6 cells               21 to 26 cells
utilization                            51.90%                not judged
scan chains                            515/516/516/516       see scan
=====================================  ====================  ====================

The spares take about 62 um2 of the slice, 0.17 points of utilization. In
a trial placement before run 033 the slice's register tree had 205 free registers (164 before), its
centre at (73.6, 116.0) um against (80.7, 122.7) um in release 1.0, and
at the clock tree stage's placement estimate a spread of 109.9 to 224.7 ps
(release 1.0: 112.5 to 238.9 ps). At the top the spare flops joined the
west group (423 sinks) and the three row channel groups (9, 13 and 17
sinks), and every group came within 7 ps of the slices' mean register
arrival after repair at SS. The east strip has no register on ``clk``
itself, so its clusters' flops stand in the row channel, and the merge's
result registers are up to 137 um from the nearest spare flop.

The floorplan checks report the clusters, the farthest logic cell, the free
spares within reach by function against the numbers above and, for every
spare flop, that its clock pin reaches ``clk`` through buffers alone. Given
the base's database, they also fail a revision that has fewer spares than
its base.

Clock distribution
------------------

``clk`` enters at the southwest corner and runs along the west strip and the
central channel to an H-tree whose root is at the centre of the central
channel. Every register and SRAM clock pin of the slices and of the top's
own register groups sits below a register tree of one form, cells and depth
(``flow/scripts/register_tree.tcl``, settings in ``flow/register_tree.mk``),
so that the groups track the slices from SS to FF. The tree builder builds
only ``reg_clk``'s tree.

The register tree, from its root down:

=============  ====================  ============================================
level          cell                  placement
=============  ====================  ============================================
root           BUFx24 SLVT           at the slice's clock pin, or at a top
                                     group's centre behind its delay chain
centre         BUFx24 SLVT           midway between the farthest taps
tap            BUFx12f SLVT          at the centre of about 7 gates or free
                                     buffers (k-means by place)
gate or free   ICGx2 RVT, or         a clock gate is moved to the centre of
buffer         BUFx4 SLVT            its leaves; free registers get a BUFx4
                                     in its place
branch         BUFx16f SLVT          beside the gate, or at the centre of about
                                     6 free leaves within 40 um
leaf           BUFx12f SLVT          at the centre of about 12 registers, or
                                     1.5 um beside an SRAM's clock pin
=============  ====================  ============================================

A gate drives only its branch buffer. Loaded with its leaves, a gate took 74
to 82 ps at SS, varying with the load, against about 30 ps with one buffer
input (run 026). SLVT buffers are about 16% faster than LVT at SS, and the
tree's cells take most of the insertion delay. The clock buffers make up
2.6% of the cells (the SLVT share).

At the top (``flow/mrl_top/cts_pre.tcl`` and ``cts_post.tcl``):

* The trunk is a run of SLVT BUFx12f buffers at most 150 um apart, north
  along the west strip from the pin to the row channel and east along the
  channel to the root at the midpoint of the four column pins.
* The root drives two branch buffers, one at the middle of each half of the
  array, and each branch drives two column buffers, one under each column's
  pair of slice clock pins, so that all eight slice pins see the same stages
  and the same wire. The trunk and H-tree take a double-spacing rule on M6
  and M7 at the minimum width. With M7 as the top layer the global router
  left one M7 track into the gcells of the north slices' clock pins and
  dropped the rule on the four column nets (GRT-0273, runs 026 to 032). From
  base 1.1 it is lent M8 at no capacity, with M7 kept closed over the slices
  but for a window at each clock pin, and all 14 nets keep the rule through
  detailed routing (run 033, own clock rule check).
* The top's registers are split into groups by place: the west strip, the
  row channel by the nearest column, and the east strip (the merge). Each
  group gets a register tree and is fed from the nearest node of the trunk
  or the H-tree behind a chain of SLVT BUFx2 delay buffers. The chains are
  set at SS, on global routes with M6 and M7 at their extracted values, so
  that each group's port registers (all its registers where it has none)
  arrive at the slices' mean register arrival: the slice pins' arrival plus
  the slice's mean insertion delay from its views. With RVT chains the
  merge came 58 ps after the port registers' mean at FF (run 027).

As built in run 028 (the slice's views from its pin; the flat check from
the top's ``clk`` pin over all 17,496 register and SRAM clock pins, with
the 5% late derate):

=========================================  ========  ========  ========
item                                       SS        TT        FF
=========================================  ========  ========  ========
slice, earliest sink from its pin (ps)     223.9     184.8     165.1
slice, mean sink                           252.7     208.0     185.0
slice, latest sink                         281.6     232.9     207.2
flat insertion (limit 600 ps)              581.8     478.6     425.5
flat skew (limit 100 ps)                   62.2      63.5      84.5
=========================================  ========  ========  ========

==================================  =========
budget at SS                        ps
==================================  =========
southwest pin to slice clock pins   340
slice clock pin to latest sink      220
margin                              40
insertion limit                     600
skew between slice pins             30
skew inside a slice                 50
margin                              20
skew limit                          100
==================================  =========

The slice's tree takes 282 ps to its latest sink at SS against the budget's
220, and the top takes about 285 ps to the slice pins (the flow's estimate)
against 340, so the insertion limit is met with 18 ps to spare. Port timing
counts from the mean clock arrival at the port registers, so the common
insertion delay cancels. Those registers must arrive within 5% of the
period of their mean.

Power grid
----------

The slice's grid has M1 and M2 rails on the rows, vertical M5 straps 0.12 um
wide with each supply every 2.7 um, and horizontal M6 straps 0.288 um wide
with each supply every 5.4 um, centred on the core's height. The M6 straps
are the slice's supply pins. The SRAMs join the M5 straps from their M4
pins. With M5 every 5.4 um, the rows of the pin channel between columns E
and F reached their one M5 pair through up to 5 um of rail, and the clock
and hold buffers there dropped 1.04% (run 027) against the slice's share of
0.8%. Run 028 reads 0.51%.

The top repeats the slice's rails and M5 and M6 straps in its strips and
channels, keeping 0.5 um from the slices, and a mesh on M7 to M9 covers the
whole core, slices included. With 1.0 um, the rows' own halo, the M5 straps
ended below the upper rail of the row channel's last row under the north
slices, which was then fed only from the strips (38.4 mV at one clock
buffer in run 022).

========  ==========  ========================================================
layer     width (um)  placement
========  ==========  ========================================================
M7        0.544       ground and power pairs 0.3 um apart, one pair every
                      11.7 um (the column stride divided by 16), a pair
                      over the centre line of each slice column
M8        1.8         each supply every 6.0 um
M9        1.8         each supply every 6.0 um
========  ==========  ========================================================

The drop analysis takes a slice's supply current at the middle of each of
its M6 supply pins. With M7 straps every 10.8 um regardless of the slices,
that current crossed up to 4 um of M6 pin to reach an M7 strap, so the M7
pairs are aligned to the slice columns.

The mesh is fed from bumps on M9. The bumps sit on a checkerboard of
16 um pads, power and ground alternating, 31.2 um apart (a sixth of the
column stride of 187.2 um), so that bumps of one supply are 44.1 um apart
and both supplies reach every edge of the die. A lattice column runs over
each slice column. The spacing is the widest division of the stride that is
no wider than the 33.8 um that held the top at 1.99% in run 025, since the
drop analysis, not the stride, sets the pitch. Each pad feeds the M9 straps of its supply that it covers, at points
2 um apart along them. ``flow/mrl_top/bumps.py`` writes these feed points
into the sign-off configuration.

The drop limit of 3% is shared out as 0.8% inside the slice and 2.2% at the
top. In run 021, with one feed point a strap at each pad's centre, bump rows
that left one supply 45 um short of an edge and M7 straps every 10.8 um, the
top read 5.25% on VDD and 5.99% on VSS. OpenROAD's drop analysis of the
placed top (not a sign-off figure) read 5.1% and 5.7% at TT for that grid
and about 1.9% for this one. Sign-off read 1.99% on VDD and 1.96% on VSS
in run 024, and 1.45% and 1.39% in run 028 on the 31.2 um lattice, at the
slices, with 751 mW (an estimate, since the SRAMs' power comes from their
typical-only views and the requirements' figures).

Timing budgets
--------------

=============================  ==========================================
item                           figure
=============================  ==========================================
clock                          1000 ps at SS, 0.63 V, 100 C; hold also at FF
setup uncertainty              30 ps (3%); 300 ps in shift at 10 ns
hold uncertainty               8 ps
on-chip variation              5% early and late on cells and nets
SRAM derate                    10% on the typical-only SRAM views
register port                  4 ns, 120 ps uncertainty
request ports                  400 ps in and out
result ports                   500 ps out
register port pins             1.8 ns in and out
=============================  ==========================================

The trie's one-cycle path has 1000 - 30 (uncertainty) - 55 (SRAM setup with
derate) - 50 (5% OCV) = 865 ps for the sum of the partial counts, the base
add and the mux, before clock skew. The vector stage has 1000 - 30 - 240 (SRAM output with derate) -
50 = 680 ps for the AND and the wires from both pin edges to its register.

The 1.1 GHz grade
~~~~~~~~~~~~~~~~~

The 1.1 GHz grade (release 1.2) is the base revision, RTL and spare cells
unchanged, built again with ``clk`` at 909 ps on base 1.1's outlines, pins
and pin order. The constraints are the same files. The core period comes from
one variable, ``CLK_PERIOD_PS`` (1000 by default, 909 for the grade), and
the setup uncertainty is 3% of it. Only budgets that the period enters
change:

=============================  ==========================================
item                           figure at 909 ps
=============================  ==========================================
clock                          909 ps at SS, 0.63 V, 100 C; hold also at FF
setup uncertainty              27.3 ps (3%); 300 ps in shift at 10 ns
hold uncertainty               8 ps
request ports                  400 ps in and out, as at 1.0 GHz
result ports                   500 ps out, as at 1.0 GHz
register port and its pins     4 ns; 1.8 ns in and out, as at 1.0 GHz
top scan ports, functional     400 ps, the request's budget in time
slice neighbour ports          454.5 ps on each side (half the period)
slice ``wr_ack``               300 ps in the slice, 609 ps outside it
=============================  ==========================================

The neighbours' delays do not shrink with the clock, so the top's port
budgets stay the same in time. The scan ports shared the request's budget as
40% of the period; they keep its 400 ps in time.

Between two slices each side keeps half the period, as at 1.0 GHz: the
channel is at most 12 um, and the joined path takes the uncertainty once.

``wr_ack`` is registered in the top's west strip, up to about 600 um from
the slice. The slice's part of that path is its register and the wire to its
pin, which does not shrink with the period. On base 1.1's layouts it took
230.7 ps from the registers' mean clock arrival (the slice's sign-off in
run 035, +39.3 ps against 270 ps), and the top's part, from the slice's pin
to the west strip's register, took 535.4 ps on the longest return (slice 7,
+203.9 ps in the whole path at 1.0 GHz; run 036 on run 035's layouts).
The slice therefore keeps 300 ps in both grades and the top gets the
period less 300 ps: 700 ps at 1.0 GHz, as before, and 609 ps at 909 ps. On
base 1.1's layouts at 909 ps that leaves 42.0 ps to the slice's path and
73.6 ps to the top's.

The trie's one-cycle path has 909 - 27.3 - 55 - 45 = 782 ps for the sum of
the partial counts, the base add and the mux, and the vector stage
909 - 27.3 - 240 - 45 = 597 ps for the AND and its wires.

The port registers' skew limit is 5% of the period, 45.45 ps. The slice's
tree has taps clustered by place, whose loads differ; in the grade a buffer
goes ahead of each tap whose registers arrive more than 10 ps before the
mean of all registers, and a slice's port registers then lie within
26.0 ps of that mean at SS (run 038; 48 ps before it without the balance,
run 037). In the grade's layouts the slice's binding paths are its ports':
the result chain from ``res_hit_in`` (+3.9 ps at SS) and the write data
inputs' hold at FF (+1.3 ps), each with its budget outside; in the flat
timing the same chip reads +16.4 ps of setup at SS and +11.4 ps of hold at
FF (run 038).

ECO revision
------------

The ECO revision is the base revision with one change, applied as an ECO to
the routed slice and top. A write to a vector or result SRAM no longer takes a
lookup slot. It waits in the slice's write register for a cycle in which that
SRAM is not read, and is written in that cycle. A write that has waited eight
cycles requests a stall on ``wr_ack``, and the top answers with one empty
slot. Root and level writes take a slot as before. The pins of both levels are
frozen, so ``wr_ack`` carries both the stall request and the acknowledge.
Everything that this section does not restate is as in the base revision.

Writes that wait
~~~~~~~~~~~~~~~~

The dispatch unit and the slice both classify a write by its memory code.

=========  ==========================  =====  ==============================
code       memory                      stage  ECO revision
=========  ==========================  =====  ==============================
0, 1       roots                       0      empty slot, as before
2-12       levels                      2n     empty slot, as before
13-15      absent                      none   empty slot, as before
16-19      group vector 0 to 3         14     waits for a cycle with no read
20-23      source vector 0 to 3        14     waits for a cycle with no read
24         result                      17     waits for a cycle with no read
25-30      absent                      none   empty slot, as before
=========  ==========================  =====  ==============================

At R = 512 nine SRAMs of a slice take waiting writes, seven at R = 384 and
five at R = 256. The top does not know R, so a vector code of k >= V waits
too. The slice treats that absent pair's read enable as always low, so such a
write is done at T + 1 and changes nothing.

The wait
~~~~~~~~

A waiting write is issued with the slot of edge e as before, but
``req_ready`` stays high. The addressed slice loads its write register at
edge T as before and sets its waiting flag. From the cycle that ends at
edge T + 1 on, it looks in every cycle at the read enable of the write's own
SRAM, which is the base revision's read gating:

========================  =====================  ==============================================
SRAM                      read enable            low when the slot at the SRAM's stage
========================  =====================  ==============================================
group or source vector k  ``vector_read[k]``     is empty, has no marked word in either trie,
                                                 or has ``both[4k+3:4k]`` zero
result                    ``read`` in            read no vector SRAM, or found no set bit
                          ``mrl_result``         (the slice misses)
========================  =====================  ==============================================

The group and source SRAMs of pair k share one read enable. We call a cycle
gated off for an SRAM when that SRAM's read enable is low in it.

* If the cycle that ends at edge t is gated off, the SRAM's write enable is
  high in the same cycle and the SRAM is written from the write register at
  edge t. The waiting flag clears at that edge. We call it W.
* Otherwise the lookup keeps the SRAM and the cycle is a waiting cycle. The
  wait ends at the first gated-off cycle, so waiting cycles are consecutive
  and a write still waiting after edge T + k has waited k cycles.
* If the cycles that end at edges T + 1 to T + 8 are all waiting cycles, the
  slice raises its stall request at edge T + 8. It goes on testing every
  cycle after that.

A write done without a stall thus has T + 1 <= W <= T + 8. The stall's empty
slot reaches stage 14 of column c at edge T + 27 + c and stage 17 at
T + 30 + c, and that cycle is gated off, so a stalled write has
T + 9 <= W <= T + 27 + c (vectors) or T + 30 + c (result).

With a 1RW SRAM a write and a read cannot share a cycle. The write is
therefore done only in a cycle with no read, and when a lookup needs the SRAM
in the cycle that the write could take, the lookup wins and the write waits.

Stall request and acknowledge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice drives ``wr_ack`` from its existing flop. Every write that names
the slice gives exactly one run of high cycles on it, and the run ends in the
cycle after the write's SRAM edge.

=============================  ===========================  ===================
write                          ``wr_ack`` high after edges  run
=============================  ===========================  ===================
root, level or absent code     T + 18                       one cycle
waiting, done at W <= T + 8    W                            one cycle
waiting, stalled               T + 8 to W                   W - T - 7 cycles
=============================  ===========================  ===================

A stalled run is two cycles or longer. So on the wire a fall is always the
acknowledge, and two high cycles in a row are always a stall request. The top
decodes this from the two registers that it already has on each slice's wire
in the west strip (``write_ack_return``, then ``write_ack``), for the
addressed slice s = ``wr_addr[15:13]``:

================  ===========================================================
signal            in the dispatch unit
================  ===========================================================
``ack_older``     ``write_ack[s]``, the wire two cycles earlier
``ack_newer``     ``write_ack_return[s]``, the wire one cycle earlier
``wires_live``    ``reset_arrived && !rows_in_reset``
``write_done``    ``write_pending && ack_older && !ack_newer && wires_live``
``stall``         ``write_pending && ack_older && ack_newer && !stall_taken && wires_live``
================  ===========================================================

The two cannot be confused in any order of events. Only the addressed slice
drives a run, one write is in flight at a time, and the next write is issued
at least 20 cycles after a run ends, so every run that the top decodes belongs
to the pending write. A fall comes only after the SRAM edge, so a write that
still waits is never acknowledged, and a one-cycle acknowledge never has the
two high samples of a stall. For root and level writes ``write_done`` rises
in the same cycle as in the base revision.

``wires_live`` is the condition under which ``req_ready`` may rise. It is
needed after an ``rst_n`` pulse shorter than one ``clk`` cycle. The
synchronous reset then lasts two cycles, and the top's registers sample the
wires again two cycles before the reset clears the write unit of column 3. A
stall request or acknowledge still on the wire of slice 3 or 7 then falls as
that unit is cleared, and the fall reaches ``ack_older`` in the cycle after
the core has issued the interrupted write again. Without ``wires_live`` it would
acknowledge that write before it is written. ``wires_live`` is low from the
top's reset until column 3 of both rows has been seen out of it, which covers
this for every reset length. The base revision takes an acknowledge under
the same condition (see Table writes).

The waveforms below give ``wr_ack`` after each edge, and ``ack_newer`` and
``ack_older`` of the addressed slice. The stall of a vector write that is
written by its own empty slot:

==========  ========================================  ======  ======  ======  ===============================
edge        slice                                     wr_ack  newer   older   top, in the cycle after the edge
==========  ========================================  ======  ======  ======  ===============================
e           command in the dispatch register          0       0       0       ``req_ready`` stays high
T = e+1+c   write register loaded, waiting            0       0       0
T+1 to T+7  SRAM read, waiting cycles 1 to 7          0       0       0
T+8         SRAM read, waiting cycle 8, stall raised  1       0       0
T+9         waiting                                   1       1       0
T+10        waiting                                   1       1       1       ``stall``
T+11        waiting                                   1       1       1       ``req_ready`` low, ``stall_taken``
T+12        waiting                                   1       1       1       empty slot in the dispatch register
T+13+c      empty slot at stage 0                     1       1       1
W = T+27+c  SRAM written (T+30+c for the result)      1       1       1
W+1         idle                                      0       1       1
W+2                                                   0       0       1       ``write_done``
W+3                                                   0       0       0       ``done`` in ``mrl_regcore``
==========  ========================================  ======  ======  ======  ===============================

A write done without a stall:

==========  ========================================  ======  ======  ======  ===============================
edge        slice                                     wr_ack  newer   older   top, in the cycle after the edge
==========  ========================================  ======  ======  ======  ===============================
W           SRAM written, T+1 <= W <= T+8             1       0       0
W+1         idle                                      0       1       0
W+2                                                   0       0       1       ``write_done``
W+3                                                   0       0       0       ``done`` in ``mrl_regcore``
==========  ========================================  ======  ======  ======  ===============================

Slots
~~~~~

* A root, level or absent-code write leaves the slot of edge e + 1 empty, as
  before.
* A waiting write takes no slot when it is issued.
* A ``stall`` decoded in the cycle after edge x holds ``req_ready`` low in
  the cycle after edge x + 1, as a write does when it is issued, so the slot
  of edge x + 2 is empty. For a stall raised at T + 8 that is the slot of
  edge T + 12.
* The top gives at most one empty slot for each write. ``stall_taken`` is set
  with it and cleared when the next write is issued and by the core reset.
* The slot is given even if the write is done before the slot arrives, for
  example when the cycle after the stall request is gated off. That run is
  then two cycles long.
* The core raises ``done`` at edge W + 3, and the register port acknowledges
  the write from there as before.

With ``req_valid`` held high the engine accepts a lookup in every cycle but
the empty slots of root, level and absent-code writes and of stalls, so the
lookups in a window are its cycles less those slots.

Old and new words
~~~~~~~~~~~~~~~~~

A lookup accepted in cycle a reads an SRAM of stage s in column c at edge
a + 2 + c + s. No lookup reads a waiting write's SRAM at W, so for each of
the nine SRAMs:

========================  =====  ======================  ======================
SRAM                      stage  old word                new word
========================  =====  ======================  ======================
group or source vector k  14     a <= W - 17 - c         a >= W - 15 - c
result                    17     a <= W - 20 - c         a >= W - 18 - c
========================  =====  ======================  ======================

The lookup accepted in cycle W - 2 - c - s does not read that SRAM. Root and
level writes keep the base rule, in which the empty slot divides old from
new.

W depends on the traffic, so the first lookup to see the new word is not known
when the write is issued. A write done at T + 1 is seen by lookups accepted
from cycle e - 13 (vectors) or e - 16 (result), before the write was issued.
A testbench must therefore judge the boundary from W. Every lookup accepted
after ``reg_ack`` rises sees the new word, as before.

Each memory of a slice is old or new for a lookup by its own read edge, not by
a common slot. A lookup can thus see a new vector and an old result word, for
example between a write that adds a rule's vector bit and the write of that
rule's result word, as it could between the two slots in the base revision.
Because the next write is issued at least 20 cycles after the previous one's
SRAM edge, more than the 17 stages between any two memories, a lookup that
sees a write also sees every earlier one. Each lookup therefore sees the
tables as left by some prefix of the writes, and software must order its
writes so that every prefix is a usable table, as before.

Register port and busy
~~~~~~~~~~~~~~~~~~~~~~

The handshake is unchanged. The core holds busy from the cycle in which it
takes a request until the request has been withdrawn and its ``write_done``
has been seen, so busy stays high while a write waits or stalls. The port
forwards no other request, counter accesses included, while busy is high, and
only one write is in flight. This matters more than before, because every
slice loads its write register on every command. A second command while a
write waits would overwrite that write's row and data.

Resets
~~~~~~

A core reset alone:

* clears each slice's waiting flag, count and ``wr_ack`` with the rest of its
  write unit, when the reset reaches the slice, and clears the dispatch unit's
  pending write and ``stall_taken``. A waiting or stalled write that has not
  been written by then is dropped. One that was written before the reset
  reached its slice stays in the table.
* loses a stall's empty slot with the other slots in flight.
* keeps the register request pending, as before. The core takes it again and
  does it whole, and the write waits from a count of zero. Its command reaches
  the slices while ``req_ready`` is still low, so the slots at its SRAM's
  stage are empty and it is normally written at T + 1.

A register-port reset alone:

* leaves a waiting or stalled write to be done in the table, after a stall
  slot if it needs one. The core sees its ``write_done`` and drops busy, as
  before, and the write is not acknowledged.
* makes the port, once out of reset, wait for busy low before it forwards a
  request. A new request is thus forwarded only after the waiting write is in
  its SRAM. This is case C2 of the design review for this revision. It holds
  because busy follows the decoded acknowledge, which follows the SRAM edge,
  and not by a margin of cycles.

In the first cycle with ``req_ready`` high after a core reset, a lookup is
accepted and looked up normally, and it gates a waiting write like any other
lookup. In the first ``reg_clk`` cycle after ``reg_rst_n`` rises, a held
``reg_req`` is served once as a new request when busy and done are low, that
is, after the acknowledge of any write still waiting.

Cost
~~~~

==============================  =====  =====  ==============================================
place                           flops  gates  logic
==============================  =====  =====  ==============================================
write register, ``mrl_write``   4      45     waiting flag and a three-bit count, class
                                              decode, nine SRAM selects, read enable
                                              select, ``wr_ack`` next state
beside the nine SRAM wrappers   0      30     a write enable each (select, waiting and
                                              read enable low), buffers on the address
                                              select
dispatch unit                   1      25     class decode of the command, ``stall_taken``,
                                              8:1 select of ``write_ack_return``, ``stall``,
                                              ``write_done``, ``wires_live``
==============================  =====  =====  ==============================================

The gate counts are estimates in two-input gate equivalents, not synthesis
results. A slice thus gets four flops and about 75 gates, and the top one flop
and about 25 gates. The count saturates at seven, and the stall is held in
the ``wr_ack`` flop itself, which is why four flops are enough. The nine
registered write enables of the vector and result SRAMs are no longer loaded
and can be taken by the ECO. The new flops are scan flops on the existing
chains.

The write enable of a waiting write now depends on the read enable of the
same cycle, where the base revision registered it a stage ahead. The path runs
from the stage 13 summary registers through ``mrl_gate`` to the vector SRAMs
in the south band, and from the find-first registers to the result SRAM, and
now also drives each wrapper's ``we_in`` and its address select. It must be
timed on the routed slice with the ECO in place. The whitespace kept beside
the vector and result SRAMs is for these gates.

As built (run 031), the ECO on the routed base slice (``make
eco-layout-slice``) removes the nine registered write enables and the 23
gates that only they loaded, and adds the four registers in the places,
clock leaves and scan positions of four of the dropped ones and 55 gates in
the freed whitespace; the two scan chains through the five other dropped
registers are bypassed, so chain 2 has 500 flops. Setup at SS is -49.1 ps
after patching and +5.4 ps after the setup repair resizes 16 cells on the
extracted wires, by the ECO stage's own timing; sign-off gives +6.0 ps
setup and +10.1 ps hold, with 3 existing cells moved. At the top, the ECO
(``make eco-layout-top``) sweeps 20 cells and adds the ``stall_taken``
register on a free-clock leaf and scan chain of the dispatch unit's
registers and 56 gates; the closure stage adds two repeaters.

On the base top that the register port's reset repair laid out again (runs
041 to 043), the top's ECO sweeps 32 cells and adds the ``stall_taken`` register
and 62 gates. The base top's long nets down the west strip reach 133 of
slice 4's and slice 0's inputs with a slew above the kit's 320 ps limit, up
to 602 ps at SS, and the slow edge costs the revision's write-wait logic
time that the slice's single-valued view does not show. A stage between
the setup repair and the closure stage (``flow/mrl_top/eco_boundary.tcl``)
therefore puts a BUFx4f repeater on each such input, spread from 30% to
70% of the way from its driver, and in two more rounds on fresh
extractions repeats the inputs that rerouting pushed over the limit: 149
repeaters in all, with one input left at 327.1 ps. The closure stage then
adds two repeaters. Flat timing of the revision has setup +20.8 ps at
SS, +29.5 ps on the dispatch unit's write address into slice 4's
write-wait logic.

Run 032, release 1.0 at commit ``9bccaee``, rebuilt both revisions from a
clean checkout with ``make signoff`` and gave the same figures, with
SIGNOFF PASS at both levels of both revisions, also at ``--release``.

Run 035, release 1.1 at commit ``1615fb6``, rebuilt the three revisions on
base 1.1 from a clean checkout with one ``make signoff``, whose sign-off
runs judge the release bars, and gave SIGNOFF PASS at all five
configurations and a pass in every own check, with the figures of run 033
for the base and ECO revisions.

Drop flag revision
------------------

The drop flag revision (``mrl_top_metal``) is the base revision with bit 29
of the result word made a drop flag. It changes only the top's merge, and it
is made on the routed base top from its spare cells, with no cell added,
removed or moved. The slices are unchanged, and the ECO revision does not
take the flag.

A hit whose result word has bit 29 set is a dropped hit. It is returned with
RPF checked, RPF failed and forward all low, whatever bit 28 and the ingress
interface say, and the RPF-failure counter does not count it. It still
counts as a hit, and its rule number and result word are returned unchanged,
bit 29 included. Bits 31:30 stay flags that are returned unchanged, and a
hit with bit 29 clear is returned as in the base revision.

In the merge, with ``drop`` = hit and word bit 29:

=========  ==========================================  ==================
result     base revision                               drop flag revision
=========  ==========================================  ==================
checked    hit and not bit 28                          and not ``drop``
failed     checked and ``req_iif`` differs from 11:0   and not ``drop``
forward    hit and not failed                          and not ``drop``
events     RPF failure = valid and failed              and not ``drop``
=========  ==========================================  ==================

The change is a patch of the merge (``eco/metal_rtl.patch``), applied to a
copy of the RTL. Its logic is one NAND of hit and bit 29 and an AND on each
of the four register inputs, or what the spare cells beside the merge can
build of it. The RTL stays frozen.

As built on the repaired base top (runs 042 and 043), each endpoint keeps its old
input net and gains an AND2 spare beside it, with "hit and not bit 29" from
a NOR2 spare beside the result registers, 23 um from the driver of bit 29.
The RPF-failure event register stands about 215 um west of that NOR2, so
its AND2 takes the signal through two BUFx4 spares, one beside the NOR2 and
one about halfway. Seven spares are used and no cell is added, removed,
resized or moved. Sign-off's equivalence check proves the layout against
the patched RTL's synthesis, and the event path keeps +77.0 ps of setup at
SS.
