Run 014: scan chains and the flow's constraints
================================================

The slice was rebuilt from synthesis with its scan flops stitched after
global placement (``flow/scripts/scan_stitch.tcl`` as the post-global-place
hook, 8 threads). The variant is ``base``.

Chains
------

The 2,022 scan flops are cut into four horizontal bands of equal count, the
northern band for chain 0, whose pins lie highest on the edges. Each band is
walked west to east in strips 5 um wide, up one strip and down the next.
Each flop's SI takes the previous flop's QN, so every flop inverts. The chain
ends get BUFx2 port buffers, and the tie cells that held ``scan_out`` low are
removed. ``test_mode`` gets its port buffer in the same step, since the
placer's port buffering leaves inputs under case analysis alone.

=====  ======  =========  ======================  =======================
chain  flops   parity     enters at x (um)        leaves at x (um)
=====  ======  =========  ======================  =======================
0      505     inverting  1.6                     149.4
1      506     true       18.9                    148.9
2      505     inverting  23.7                     160.7
3      506     true       3.7                     160.0
=====  ======  =========  ======================  =======================

A bit shifted into a chain leaves it inverted when the chain has an odd
length. The order of each chain and its parity are written beside the
database as ``scan_chains.txt`` for the scan simulation.

The floorplan checker's ``scan_chains`` item now follows every chain from
``scan_in[k]`` to ``scan_out[k]`` through buffers, fails on a flop whose SI is
still looped to its own QN, and fails unless there are four chains whose
lengths differ by one flop at most. On the globally placed database it read::

    PASS scan_chains: 4 chains of 505/506/505/506 flops through 2022 of 2022 scan flops

Two new cases of ``make test-slice-checks`` hold it to bad databases: one
flop's SI looped back to its own QN, and chain 0's head moved to the front of
chain 1 (504 and 507 flops). Both failed ``scan_chains``, and the eight cases
passed.

Flow mode
---------

The constraints have a third mode, ``flow``, which the flow reads from
synthesis on. It is ``func`` with ``scan_en`` left free, so that repair times
the scan paths (QN to SI) at the fast corner beside the functional ones, and
the port buffering now buffers ``scan_en``. Sign-off still reads ``func`` and
``shift``, each with ``scan_en`` held.

The enable's 2,022 loads then show at placement, where the unrepaired
``scan_en`` tree ends 52.6 ps short against its 500 ps input budget::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: g_vector[1].u_find_first.index[4]$_DFF_P_
    ... place3874/Y (BUFx6f_ASAP7_75t_R)  43 loads  106.42  907.61
    -94.95  875.05   library setup time
    -52.55   slack (VIOLATED)

The SE setup time of SDFHx1 (95 ps at SS) makes this the placed WNS
(TNS -1,855 ps). Repair after the clock tree met it (run 015).
