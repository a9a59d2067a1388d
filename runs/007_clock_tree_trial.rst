Run 007: first clock tree of the slice
======================================

The clock-tree stage (``make cts-slice``) ran once on run 004's placement to
try its hooks. Before the tree the SRAM clock pins are taken off ``clk``.
After it each joins the nearest leaf net of the register tree, the
constraints are read again with the tree built, and setup and hold are
repaired at SS. Commit: scripts first committed in 89aa909. The stage took 39 s.

The tree builder put the 45 clock gates on the root net and the 1,794 flops
below them (``Clock net "clk" for macros has 45 sinks``, ``"clk_regs" for
registers has 160 sinks``). Repair then read::

    [INFO RSZ-0094] Found 5 endpoints with setup violations.
       0* ... -251.227 ... u_write.u_write_gate.u_icg/ENA
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 718 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1063 hold buffers.
    worst slack max -56.31
    worst slack min -4.60

The remaining setup miss is the write register's clock gate: its enable is
decoded from ``wr_valid_in``, ``wr_addr_in[15:13]`` and ``slice_id`` within
the 500 ps input budget, and the gate's clock arrives earlier than the
registers' mean, so the gating check loses the insertion delay. The hold
misses were at the SRAM inputs, the roots' address pins first (-200 ps),
which the slice's inputs drive through the wrappers' mux with a minimum
input delay of 0. The 1,063 buffers, at the slow corner alone, back the
channel widths kept in run 005. The tree is not yet judged, and the fast
corner and the clock gates' place in the tree are still to be set up.
