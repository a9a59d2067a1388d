Run 032: release 1.0
====================

One uninterrupted ``make signoff`` in a fresh clone of commit ``9bccaee``
with an empty ``build/``, then ``signoff run --release`` at the four
configurations (``mrl_slice``, ``mrl_top``, ``mrl_slice_eco``,
``mrl_top_eco``), each with its own ``--out`` under ``build/signoff``, in
the same build folder. Nothing was built or changed by hand between them.

make signoff
------------

``make signoff`` (``flow/scripts/signoff_all.sh``) ran its parts side by
side for the first time, and ended with exit status 0 after 2 hours 48
minutes (05:37 to 08:25 UTC, from its log's time stamps)::

    make signoff parts:
      eco_slice_build: 0
      eco_slice_signoff: 0
      eco_top_build: 0
      eco_top_signoff: 0
      own_checks: 0
      own_checks_eco: 0
      slice_build: 0
      slice_signoff: 0
      top_build: 0
      top_signoff: 0

==========================================================  =======  ==========  ==========
part                                                        threads  start       minutes
==========================================================  =======  ==========  ==========
slice flow, closure ECO and views (base)                    8        0:00        21
slice sign-off (base)                                       4        0:21        20
top flow (base)                                             8        0:21        35
slice ECO and its views (revision)                          6        0:21        27
slice sign-off (revision)                                   4        0:49        19
top sign-off (base; its DRC most of it)                     4        0:57        89
top ECO (revision)                                          8        0:57        51
top sign-off (revision)                                     8        1:48        47
own checks (base)                                           serial   2:27        12
own checks (revision)                                       serial   2:36        11
==========================================================  =======  ==========  ==========

The four sign-off runs inside it gave SIGNOFF PASS: ``mrl_slice`` (28
checks), ``mrl_slice_eco`` (29), ``mrl_top`` (29) and ``mrl_top_eco``
(31). ``lock`` had nothing to compare in the first three, since the clone
had no locked limits beside it; they were put beside it at 06:58, and the
revised top's run, which started later, and every release run below judged
``lock`` and passed it.

Each figure equals run 030's (base) or run 031's (revision) to the printed
digit, though the revised slice's ECO ran here at 6 threads beside other
parts, and each record check passed:

========================================  ===========================  ===========================
item                                      base revision                ECO revision
========================================  ===========================  ===========================
slice setup at SS / hold at FF            +34.2 / +7.8 ps              +6.0 / +10.1 ps
top setup at SS / hold at FF              +72.6 / +8.5 ps              +72.7 / +8.6 ps
slice port skew (worst corner)            24.3 ps                      24.9 ps
top port skew (worst corner)              26.4 ps                      26.4 ps
slice IR drop (worst rail)                0.51%                        0.51%
top IR drop (worst rail)                  1.45%                        1.45%
power (TT; SRAMs typical-only)            slice 93.6 mW, top 751.2 mW  slice 93.6 mW, top 750.6 mW
                                          (estimates)                  (estimates)
cells added / removed / resized / moved   n/a                          slice 60 / 32 / 13 / 3;
                                                                       top 59 / 20 / 2 / 0
nets rerouted                             n/a                          slice 180, top 165
lookup rate under sustained writes        n/a                          0.991 (2,764 lookups, 66
                                                                       writes, 10 stalls in 2,788
                                                                       cycles), goal 0.98
workload at the top                       1,993 lookups, 39 writes in  1,974 lookups, 44 writes in
                                          2,032 cycles; latency 25     2,000 cycles; latency 25
top coverage, mutants                     lines 100%, branches 98.2%,  lines 100%, branches 98.3%,
                                          mutants 100%                 mutants 96.7%
DRC (sampled windows, see below)          0 at both levels             0 at both levels
========================================  ===========================  ===========================

Own checks, all passing on both revisions (base / revision):

- flat timing: setup at SS +46.7 / +18.0 ps, hold at SS +32.9 / +33.1 ps,
  hold at FF +7.7 / +8.6 ps, in the functional and shift modes;
- flat clock insertion from ``clk``: 584.3 / 584.2 ps at SS, 482.2 / 482.1
  at TT, 429.0 / 428.9 at FF (limit 600 ps); skew 62.2 / 62.1, 77.2 / 77.4
  and 95.9 / 96.0 ps (limit 100 ps);
- scan shift: slice 4 chains (505/506/505/506 and 505/506/500/506 flops),
  top 10 chains through all 17,515 / 17,476 scan flops;
- four-state simulation, SLVT share 2.62% / 2.67% in all, slice
  utilization 51.81% / 51.82%, the floorplans of both levels (the revised
  slice's chains judged by the base's longest, 506).

Release runs
------------

``signoff run signoff/NAME.toml --release -j N --out build/signoff/release-NAME``,
from the clone's root, in the build folder that ``make signoff`` left:

=================  ====  ===========  =======  ================================================
configuration      -j    minutes      verdict  checks
=================  ====  ===========  =======  ================================================
mrl_slice          4     18           PASS     29 passed; not applicable: frozen, antenna,
                                               rebuilt, levels, faults
mrl_slice_eco      3     22           PASS     30 passed; not applicable: antenna, rebuilt,
                                               levels, faults
mrl_top            3     99           PASS     30 passed; not applicable: frozen, antenna,
                                               rebuilt, faults
mrl_top_eco        10    36           PASS     31 passed; not applicable: antenna, rebuilt,
                                               faults
=================  ====  ===========  =======  ================================================

Each top's release ran beside other work (the base top's beside the end of
``make signoff`` and the revised top's release); the minutes are wall time.
The slice's release run was first made before the locked limits were
beside the clone (06:30 to 06:57, ``-j 3``): it passed with ``lock`` not
applicable, and was made again once they were; the table gives the second.

Last lines of the release runs::

    SIGNOFF PASS mrl_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mrl_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mrl_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS mrl_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

At the tops, ``levels`` found each slice's whole run passing on the same GDS
and RTL, ``goals`` passed the lookup-slot use (1.0 base, 1.009 revision)
and the revision's lookup rate (0.991 against 0.98), and ``drc`` found no
judged marker (100 minutes of the base top's run at 3 threads, 37 of the
revision's at 10).

``drc`` runs the kit's deck on a sample of windows, as in every earlier
run; here 656 of the top's 3,276 windows and 80 of the slice's 399, at the
default seed. The markers of the rules that stock blocks break too
(546,450 at the base top in 18 rules, 29,151 at the slice in 14) are not
judged. A second draw on the base revision (``signoff run ... --only drc
--seed 2``, no sign-off) also passed: 656 top windows (56 minutes at 5
threads; 557,886 unjudged markers in the same 18 rules) and 80 slice
windows (12 minutes at 2 threads). The two draws may overlap; the rest of
each die was not checked.

Not applicable, with sign-off's reasons: ``antenna`` (the kit has no
antenna rules), ``rebuilt`` (no committed view is listed), ``faults`` (no
planted fault is listed), ``levels`` at a slice (no hardened block inside
it), ``frozen`` in the base configurations (nothing is frozen there).

Open at the release
-------------------

- The flat clock skew at FF, 95.9 ps (96.0 in the revision) against 100 ps,
  is the design's smallest clock margin.
- The surviving mutants that the README lists.
- Global routing drops the double-spacing rule on the four H-tree column
  nets.
- The power and IR figures rest on the SRAMs' typical-only views and are
  estimates.
