Run 006: the constraints against sign-off's early check
=======================================================

``signoff run signoff/mrl_slice.toml --early`` was run on the placed slice
of run 004 (``3_place.odb``). Commit: scripts first committed in 89aa909. The checks on
exceptions, unconstrained endpoints and taps passed in both modes, and the
``sdc`` check failed on every port::

    fail input_delay/func: req_grp_in[0], req_grp_in[10], req_grp_in[11] and
    252 more: no [[timing.port]] gives input_ns (the SDC has [0, 0.5] ns as
    written at SS)

The slice's configuration has no ``[[timing.port]]`` entries yet. A scratch
copy of it under build/flow/ with entries for the budgets that the slice's
constraints derive (inputs and outputs 0.5 ns in func and 5 ns in shift,
``wr_ack`` 0.7 and 7 ns, drivers BUFx2 and BUFx4 on ``clk``, loads 4 fF and
10 fF on ``wr_ack``, all against the mean arrival) gave::

    PASS  lock         2 of 2 items passed
    PASS  placement    2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          20 of 20 items passed
    SIGNOFF PARTIAL mrl_slice (not signed off): 5 passed

The top's constraints were held to a scratch copy of the top's
configuration, on the top's first netlist with the slices as black boxes
and with the slice declared as a macro from its RTL. The locked limits give
budgets only in func and only to the request, result and register ports, and
a file that is not locked may not set ``against``. The top's constraints
therefore count those ports from the mean arrival in func and every other
port (scan, resets, test controls, and all ports in shift) from the clock
pin. With entries for those ports the early check read::

    PASS  lock         2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  12 of 12 items passed
    PASS  sdc          21 of 21 items passed
    SIGNOFF PARTIAL mrl_top (not signed off): 4 passed

The mrl_slice black box had no Liberty view, so its paths and the top's
unconstrained endpoints behind it were not judged.
