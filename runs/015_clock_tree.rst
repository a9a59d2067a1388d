Run 015: the slice's clock tree at both corners
================================================

The clock-tree stage ran twice on run 014's placement, with the flow now
loading SS and FF together (setup repaired at SS, hold at FF with a 10 ps
margin), LVT clock buffers (BUFx4, BUFx8 and BUFx12f), the tree's wires
estimated on M5, the SRAM clock pins taken off ``clk`` before the tree, and
the constraints read again once the tree was built. Figures are at SS unless
marked.

SRAM clock pins
---------------

In the first run each SRAM clock pin joined the nearest leaf net of the
ungated register tree, as in run 007. One leaf then drove both roots and both
level-1 SRAMs (25 fF each) and their wires::

    148.18         network latency g_vector[1].u_find_first.index[3]$_DFF_P_/CLK
            575.56 network latency u_group_trie.u_root.u_ram/clk
    worst slack max -8.77
    worst slack min -100.40

The SRAMs were clocked up to 200 ps after the registers that drive their
address and data pins, which no hold buffer could cover. In the second run
each SRAM has a leaf buffer of its own beside its clock pin, of the same cell
as the nearest leaf's driver and fed from that leaf's input net, so that it
arrives with the registers:

=============================  ===========  ===========
figure                         first run    second run
=============================  ===========  ===========
SRAM clock latency, SS (ps)    up to 575    376 to 379
setup WNS, SS (ps)             -8.8         +3.2
hold WNS, FF (ps)              -100.4       +9.6
hold buffers                   not kept     1,090
=============================  ===========  ===========

The 984 hold endpoints at FF were mostly SRAM inputs, whose 50 ps hold
requirement holds at every corner, and the scan paths from QN to SI.

Insertion delay and skew
------------------------

The tree misses its budget of 230 ps of insertion and 50 ps of skew inside
the slice. Taking each register's latency midway between its early and late
arrival at SS, the 2,044 sinks read:

==================  =====
latency (ps)        sinks
==================  =====
275 to 300          15
300 to 325          830
325 to 350          816
350 to 375          296
375 to 400          87
==================  =====

The port registers (``req_*_out``, ``wr_*_out``, ``res_*_out``, ``rst_out``)
lie between 321 and 367 ps. The tree builder puts the 46 clock gates on a
tree of their own and the ungated registers on another, and then balances
the two by delay buffers. The gated branches pass three levels, the gate and
two more levels. The register branch got five BUFx8 delay buffers (about
150 ps at SS) ahead of its own four levels, and some gated branches got four
more. ``-balance_levels`` is obsolete in this version of the tree builder and
changes nothing. A shorter tree needs the clock gates nearer the root, or a
tree built by the flow around them, which this run does not try.
