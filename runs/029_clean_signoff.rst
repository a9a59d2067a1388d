Runs 029 and 030: make signoff from a clean checkout
====================================================

Each run is one uninterrupted ``make signoff`` in a fresh clone with an
empty ``build/`` (8 flow threads, ``signoff run -j 8``): the slice from its
synthesis to GDS, its closure ECO and views, its sign-off, the top from its
synthesis on those views, its sign-off, then the own checks.

Run 029 (commit ``5ef9693``) gave SIGNOFF PASS at the slice and every check
at the top but ``record``::

    FAIL  record       19 of 20 items passed
          fail setup_slack_ns: 0.072571, recorded as 0.10861 (within 0.02)
    SIGNOFF FAIL mrl_top (not signed off): 28 passed; failed: record

The recorded top figures were run 028's, whose top was built stage by
stage in one build folder, on views of a slice built the same way. The clean
build's top has 36 ps less setup slack (+72.6 against +108.6 ps) and 3.5 ps
less hold (+8.5 against +12.0 ps); the slice's figures were within their
tolerances. The top's figures were recorded from run 029's build
(``signoff run signoff/mrl_top.toml --only timing,layout --record``), and
nothing else changed.

Run 030 (commit ``be0525c``, that record) gave the same figures as run 029,
and passed whole, exit status 0::

    SIGNOFF PASS mrl_slice: 28 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults
    SIGNOFF PASS mrl_top: 29 passed; not applicable: lock, frozen, antenna,
    rebuilt, faults

Run 030's parts, from the log's time stamps (2 hours 7 minutes in all):

============================================  ==========
part                                          minutes
============================================  ==========
slice flow, synthesis to GDS                  14
slice closure ECO and views                   8
slice sign-off                                8
top flow, synthesis to GDS                    30
top sign-off (DRC 55 of it)                   55
own checks                                    12
============================================  ==========

========================================  ===========================  ===========================
item                                      slice                        top
========================================  ===========================  ===========================
setup at SS                               +34.2 ps                     +72.6 ps
hold at FF                                +7.8 ps                      +8.5 ps
port skew SS / TT / FF                    24.3 / 20.6 / 17.9 ps        20.5 / 16.6 / 26.4 ps (clk)
IR drop VDD / VSS                         0.40% / 0.51%                1.45% / 1.39%
power (TT, typical-only SRAM views)       93.6 mW (estimate)           751.2 mW (estimate)
die area                                  36,452 um2                   320,960 um2
synthesized cells                         7,799                        4,080
========================================  ===========================  ===========================

Own checks on the final netlists, all passing:

- flat timing: setup +46.7 ps at SS, hold +32.9 ps at SS and +7.7 ps at FF
  (functional mode; shift mode the same hold);
- flat clock insertion from ``clk``: 584.3, 482.2 and 429.0 ps at SS, TT
  and FF (limit 600 ps); skew 62.2, 77.2 and 95.9 ps (limit 100 ps);
- scan shift: slice 4 chains of 505 and 506 flops, top 10 chains through
  all 17,515 scan flops;
- four-state simulation of the RTL and of the final netlists, SLVT share
  2.62% in all, slice utilization 51.81%, the top's floorplan.

The FF skew rose from run 028's 84.5 ps to 95.9 ps, 4.1 ps inside its
limit: the latest sink is still a vector word register of slice 1, and the
earliest is now the top's ``write_ack_return[4]`` register in the west
strip, whose group tree the clean top build places differently. It is the
design's smallest clock margin, and is listed as open in the README.
