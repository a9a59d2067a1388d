Run 038: release 1.2, the 1.1 GHz grade
=======================================

Release 1.2 is the 1.1 GHz grade of the base revision. A fresh clone of
commit ``88a82ac``, with an empty ``build/`` and the locked limits beside
it, ran one uninterrupted ``make signoff-1100``
(``flow/scripts/signoff_1100.sh``): the drop-in reference at 4 threads
beside the slice's flow at 8, the slice's sign-off at 4 beside the top's
flow at 8, the top's sign-off at 12, then the own checks. Every sign-off
run was a release run (``--release``).

@PARTS@

Verdicts
--------

=================  ==================================================================
configuration      verdict at ``--release``
=================  ==================================================================
``mrl_slice_1100`` @SLICE_VERDICT@
``mrl_top_1100``   @TOP_VERDICT@
=================  ==================================================================

Worst paths, before and after
-----------------------------

Sign-off's worst setup path at SS and hold path at FF in func, for base 1.1
at 1.0 GHz (run 035), base 1.1's layouts timed at 909 ps in the flow's own
session (run 036; hold is not read there at 909 ps), and the grade:

=====  =============================  =========  ==========================================================
level  layout and period              slack      path
=====  =============================  =========  ==========================================================
slice  base 1.1, 1000 ps, setup       +39.3 ps   ``u_write.wr_ack`` to ``wr_ack``
slice  base 1.1, 1000 ps, hold        +7.7 ps    ``wr_data_in[44]`` to ``wr_data_out[44]``
slice  base 1.1, 909 ps, setup        +4.7 ps    ``res_hit_in`` to ``u_chain.res_rule_out[11]``
slice  grade, 909 ps, setup           +3.9 ps    ``res_hit_in`` to ``u_chain.res_rule_out[9]``
slice  grade, 909 ps, hold            +1.3 ps    ``wr_data_in[72]`` to ``wr_data_out[72]``
top    base 1.1, 1000 ps, setup       +124.3 ps  slice 3 ``res_hit_out`` to ``u_merge.events[2]``
top    base 1.1, 1000 ps, hold        +9.8 ps    ``scan_in[8]`` to ``u_regport.reg_rdata[47]``
top    base 1.1, 909 ps, setup        +36.0 ps   slice 3 ``res_hit_out`` to ``u_merge.events[2]``
top    grade, 909 ps, setup           +26.3 ps   ``u_core_reset_sync.reset_stage[1]`` to ``req_ready``
top    grade, 909 ps, hold            +14.4 ps   ``reg_write`` to ``u_regport.held_write``
=====  =============================  =========  ==========================================================

The slice's setup is bound by the result chain's port path: a hit enters
on ``res_hit_in`` with 454.5 ps of the period used outside the slice, and
the chain's compare and select to ``res_rule_out`` take the rest. The
slice's next paths are the same port's (+5.7 ps) and the trie address
step, ``quad_q`` to the level SRAM's address (+16.7 ps by the flow). The
top's setup is the reset synchronizer's output through the ``req_ready``
AND to its port (400 ps outside). Its hold is a register-port input.

Own checks
----------

@OWN@

Hand-off
--------

@HANDOFF@

Not run
-------

``make signoff`` of the 1.0 GHz revisions did not run in this release; see
the README's open items.
