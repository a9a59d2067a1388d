Run 003: first placement of the slice at R = 384
================================================

The slice went through synthesis, the floorplan, placement and a trial
global route (``make grt-slice``) at SS with ideal clocks, scan flops, the
clock gates, 5% derates, the SRAMs' 10% derate and the locked uncertainty.
Commit: scripts first committed in 89aa909.

The outline was the one set before the RTL landed, for about 3,800 um2 of
cells at 52% (core 145.26 x 144.45 um, pin channels 4.70 um, 17.18 um
between the bands). Placement held 1,347 um2 of cells and taps, which is
18.8% of the core less the SRAMs (see run 005). Global routing found no overflow on any layer.

The level step of the tries missed timing. The first placement read
-28 ps. With the SRAMs' setup derated as well (55 ps, as the specification's
budget counts it), a second placement of the same netlist read::

    tns max -103.52
    wns max -84.02

and the trial global route -113 ps (TNS -220 ps). Every failing path is a
trie level's address step, for instance::

    Startpoint: u_group_trie.g_level[4].u_level.quad_q[4]$_DFF_P_
    Endpoint: u_group_trie.g_level[4].u_level.u_sram.u_ram
    ... _10632_/SN (FAx1) _10635_/CON (FAx1) ... _10638_/SN (FAx1)
        153.60  836.64 v _10638_/SN (FAx1_ASAP7_75t_R)
    -84.02   slack (VIOLATED)

The path holds 16 cells, eight of them FAx1 or HAxp5 ripple cells of 35 to
150 ps each: the kit's adder map turns the two 3-bit quad sums, the 5-bit
rank add and the 7-bit base add into ripple chains. Run 004 tries the
same RTL without that map.
