Run 018: the slice to GDS with run 017's fixes, views for the top, sign-off
========================================================================

``make signoff-slice`` rebuilt the slice from an empty ``base`` folder at
commit ``b8836d5`` with the changes that run 017 called for: ``test_mode``
free in the flow's constraints, leaf clusters of at most 20 um, a 25 ps hold
margin and slews kept 20% inside their limits. 8 threads, with a top trial
at 4 threads beside it. Sign-off's figures for the SRAMs' paths and power
rest on their typical-only views and are estimates.

Clock-tree stage
----------------

The stage stopped on its first try::

    [INFO RSZ-0046] Found 2953 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3190 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

At the 25 ps margin most of the hold endpoints are the SRAMs' data and
address pins, which need 50 ps of hold at every corner, and the repair
reached the default cap of 20% of the cells with 16 ps of TNS left. With
``-max_buffer_percent 50`` (commit ``b5c5853``) the stage was run again from
the placed database (``make views-slice``) and finished:

=========================  =========================================
figure                     value
=========================  =========================================
hold buffers, tree stage   3,366 (78 more at global route)
register clock arrival     323 to 399 ps at SS, mean 358 (estimated)
SRAM clock arrival         375 to 418 ps at SS, mean 395 (estimated)
=========================  =========================================

A trial on the same placement (variant ``ctsx``, not kept) gave the SRAMs
BUFx12f clock buffers in place of BUFx8, which brought their mean to 390 ps
(commit ``0bb07c9``), and leaf clusters of up to 35 sinks, which left the
tree's depth and arrivals unchanged and was dropped.

Flow
----

=========================  ===================================================
stage                      result
=========================  ===================================================
global route               no overflow, 208,190 um, -13.0 ps setup (flow
                           mode, test_mode into the clock gates' enables),
                           +24.3 ps hold
detailed route             3,391, 391, 224, 5, 0 markers; 46 min
final report (flow mode)   +8.9 ps setup, +10.3 ps hold
cells                      19,489 (6,114 taps, 5,320 repair buffers, 416
                           clock buffers), 1,922.9 um2
routed utilization         25.4%
=========================  ===================================================

Views
-----

``make views-slice`` wrote the LEF, the Liberty at SS, FF and TT and the GDS
under ``build/mrl_slice/views/base``, one corner a session, and beside each
view the mean clock arrival of the slice's registers from its clock pin:
290.3 ps at SS, 215.6 at TT and 172.4 at FF. The top balances its tree
against the SS figure.

Sign-off
--------

``signoff run signoff/mrl_slice.toml -j 8 --out build/signoff/slice-full``::

    SIGNOFF FAIL mrl_slice (not signed off): 24 passed; failed: slack,
    clocks; open: electrical, record; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults

Hold now passes at every corner (+11.8 ps at FF) and so does port skew
(37.7 ps against 50): both pending rows were stale, which is what failed
``slack`` and one item of ``clocks``. Setup is +15.3 ps at SS.

==========================  ==============================  ==========================================
check                       figure                          cause
==========================  ==============================  ==========================================
clocks slew/\*/TT           106.1 ps against 60, 14 pins    the result chain's registers on one leaf
                                                            of the register tree, 15 pins over
                                                            37 x 24 um of M2 and M3
electrical slew/\*/SS       338 ps against 320, 4 pins      output-port buffers (output291,
                                                            output319) into the east edge
record                      no row                          no ``runs/signoff.csv`` yet
==========================  ==============================  ==========================================

Other figures: 7,799 synthesized cells, clock latency 320 ps at SS by
sign-off's mean and 99 ps of clock skew, IR drop 0.43%, power 93.4 mW
(92.0 of it the SRAMs' stated figures), mutants 29 of 30 and 20 of 20,
coverage 100% of lines and branches, DRC and LVS clean.
