Run 016: first detailed route of the slice
==========================================

Run 015's clock tree went on through global routing and detailed routing
(``make finish``, 8 threads). Global routing holds back more of M2 (0.5) and
M3 (0.4) than the platform's 0.25 on every layer, because the full1 trial's
first detailed-route pass, on the previous pin plan, had left 1,512 of its
3,436 markers on M2 and 981 on M3.

Global route
------------

The global route had no overflow on any layer (M3 used 27.9%, the most) and
201,676 um of wire. Repair on its parasitics fixed 36 setup endpoints and
added 76 hold buffers, and left +1.7 ps of setup at SS and +10.0 ps of hold
at FF, the 10 ps margin included. The worst hold path ends at a vector SRAM's
address pin behind four hold buffers. No antenna was found.

Detailed route
--------------

=========  ==========  ============
iteration  markers     time (min)
=========  ==========  ============
0          2,762       12.8
1          338         17.4
2          196         5.5
3          6           2.4
4 to 9     4           0.2 to 3.2
=========  ==========  ============

The first pass left 2,762 markers (M2 1,231, M3 733), against full1's 3,436
with 4 threads in 23 minutes. From the fourth iteration on the same four
stayed::

    violation type: Metal Spacing
        srcs: inst:u_source_trie.g_level\[1\].u_level.u_sram.u_ram net:u_group_trie.g_level\[1\].u_level.ram_word\[0\]
        bbox = (27.2700, 128.7840) - (27.2940, 128.8320) on Layer M4

and the same at levels 2, 3 and 4. Each group level SRAM stands on its
source level SRAM with no gap, and its lowest pin (``rd_out[0]``, 48 nm above
its bottom edge on M4) lies 48 nm from the lower SRAM's M4 obstruction. The
obstruction counts as wide metal, which needs 72 nm. No route can clear it,
so the run was stopped at the tenth iteration, about 47 minutes into
detailed routing.

Changes for the next run
------------------------

* The macro placement leaves two M4 tracks (0.096 um) between stacked level
  SRAMs. The band channel shrinks by the same amount.
* Rows are filled with plain filler cells only. Decap cells placed after
  routing can break spacing to the wires.
