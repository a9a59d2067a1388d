Run 043: make signoff and make signoff-1100 from a clean checkout
==================================================================

Run 043 signs off commit ``76c1731``, the register port's repair with
the current flow scripts, in the form that the requirements define. In
fresh clones of that commit, each with an empty ``build/`` and the locked
limits beside it, one uninterrupted ``make signoff`` built and signed off
the three 1.0 GHz revisions, and one uninterrupted ``make
signoff-1100`` the 1.1 GHz grade. Every sign-off run inside them is a
release run (``signoff run --release``), and each ends with the project's
own checks. Nothing in either clone was edited.

Starts that did not count
-------------------------

The first ``make signoff-1100`` (03:10) and ``make signoff`` (03:29) ran in
clones into which the locked limits had been copied, not beside them. The
files were the same as the committed ones, but each slice's ``lock`` check
found no locked limits to compare and read not applicable. Both runs were
stopped at 04:05, after the slices' flows, and started again in new
clones with the limits beside them.

The second ``make signoff-1100`` (04:06 to 06:18) ran beside ``make
signoff``. At 05:56 the kernel stopped its top's sign-off run, eight
minutes in, with ``gatesim`` passed::

    Out of memory: Killed process 2416 (python3) total-vm:15249348kB, anon-rss:9766104kB, ... oom_score_adj:800
    make[2]: *** [flow/mrl_top/top.mk:120: signoff-top-run] Killed

At that time ``make signoff`` ran its base top's sign-off, the drop flag
top's metal-only change and the revised top's patch side by side, and
42.6 GB were in use. The grade's processes had been given an
``oom_score_adj`` of 800, so that such a kill would take them and leave
``make signoff`` running. Every other part of that run ended with exit
status 0, its slice's sign-off with SIGNOFF PASS, and its slice and top
layouts equal run 042's (below). The third ``make signoff-1100`` was
started at 06:37 in a new clone. Its top's sign-off began at 08:16, after
the base top's had ended, and at most 36.2 GB were in use while it ran.
The most in use after 06:37 was 43.7 GB, at 06:55, while ``make signoff`` ran
two top sign-off runs and the revised top's boundary stage, and the
grade's slice flow.

make signoff
------------

Exit status 0 after 5 hours 45 minutes (04:06:19 to 09:51:28 by its log's
time stamps), every part giving exit status 0:

==============================================  =======  =====  =======
part                                            threads  start  minutes
==============================================  =======  =====  =======
slice flow, closure ECO and views (base)        8        04:06  30
slice sign-off (base)                           4        04:36  36
top flow and closure stage (base)               8        04:36  76
slice ECO and its views (revision)              4        04:36  53
slice sign-off (revision)                       4        05:30  26
top sign-off (base)                             4        05:53  139
top metal-only change (drop flag)               4        05:53  45
top ECO with its boundary stage (revision)      6        05:53  179
top sign-off (drop flag)                        4        06:38  129
top sign-off (revision)                         10       08:52  44
own checks (base)                               serial   08:52  18
own checks (drop flag)                          serial   08:52  17
own checks (revision)                           serial   09:37  14
==============================================  =======  =====  =======

The parts took longer than in run 039 (3 hours 53 minutes), since the
grade's run shared the machine from 04:06 to 06:18 and again from 06:37,
and since the revised top now has its boundary stage: three rounds of
repeaters, each with a detailed route of the changed nets. The base
revision's own checks waited 39 minutes for the revised top's ECO, because
the script starts them only after that part, which it runs in the
foreground.

make signoff-1100
-----------------

Exit status 0 after 2 hours 44 minutes (06:37:24 to 09:21:52), every part
giving exit status 0:

==================  =======  =====  =======
part                threads  start  minutes
==================  =======  =====  =======
reference           4        06:37  2
slice build         8        06:37  30
slice sign-off      4        07:08  29
top build           8        07:08  68
top sign-off        12       08:16  50
own checks          serial   09:07  14
==================  =======  =====  =======

Verdicts
--------

Each report's ``release`` flag is true, and every ``lock`` check passed
against the locked limits beside the clone.

==================  ====================================================================
configuration       verdict at ``--release``
==================  ====================================================================
``mrl_slice``       SIGNOFF PASS (29 passed; not applicable: frozen, antenna, rebuilt,
                    levels, faults)
``mrl_slice_eco``   SIGNOFF PASS (30 passed; not applicable: antenna, rebuilt, levels,
                    faults)
``mrl_top``         SIGNOFF PASS (30 passed; not applicable: frozen, antenna, rebuilt,
                    faults)
``mrl_top_eco``     SIGNOFF PASS (31 passed; not applicable: antenna, rebuilt, faults)
``mrl_top_metal``   SIGNOFF PASS (31 passed; not applicable: antenna, rebuilt, faults)
``mrl_slice_1100``  SIGNOFF PASS (30 passed; not applicable: antenna, rebuilt, levels,
                    faults)
``mrl_top_1100``    SIGNOFF PASS (31 passed; not applicable: antenna, rebuilt, faults)
==================  ====================================================================

The own checks passed in every revision: 71 at the base and at the grade,
53 at the drop flag top and 71 at the revised top, each log the same
line for line as that of run 041 or 042 but for the clone's path.

Against runs 041 and 042
------------------------

The build folders of runs 041 and 042 were kept on the machine, and both
were compared file by file:

* Layouts: every variant's ``6_final.def`` is the same as before but for
  its date line, and every ``6_final.v`` is the same byte for byte. That
  holds for the base slice and its closure stage, the base top, the
  revision's slice and top with their patch, setup and boundary stages, the
  drop flag top, and the grade's slice, closure stage and top. So make
  rebuilds the layouts that runs 041 and 042 reached in parts, among them
  the revision top's stages that run 042 ran by hand after its boundary
  stage, and the grade's top flow that run 042 ran on after a stop.
* Sign-off figures: of the 92 to 125 figures in each of the seven reports,
  every one equals that of run 041 or 042 but ``rtl_simulation_s``, the
  bench's run time. The README's figures are therefore the same as before,
  now from this run.
* The revision top's boundary stage again found 133 slice inputs over
  320 ps at SS, added 149 repeaters in three rounds, and left one input
  over the limit::

      [WARNING FLW-0987] eco_boundary: u_slice_4/wr_data_in[86] left at 327.1 ps after 3 rounds
      [INFO FLW-0986] eco_boundary: 149 repeaters in 3 rounds; 1 slice inputs over 320 ps at SS; the repeaters' loads at 298.4 ps at worst

Slice inputs' slew
------------------

Since the layouts are unchanged, run 042's probe of them still holds: the
base, drop flag and grade tops drive 133, 133 and 140 slice inputs above
320 ps at SS, up to 602 ps, which neither level's sign-off judges. The
item stays open in the README.

Hand-off views
--------------

In the same clones, ``make handoff-base handoff-metal`` (after the drop
flag top's sign-off), ``make handoff-eco`` (after the revised top's flow)
and ``make handoff-1100`` (after the grade's top flow) each ended with exit
status 0, a minute or two a revision. Against the hand-off of runs 041 and
042, every manifest lists the same files, with the same contents for every
LEF, Liberty, netlist and constraint file. The GDS files differ in their time
stamps alone, at the same sizes, and the SPEF files in their ``*DATE``
line alone. The top views' port-register arrivals at SS, TT and FF are
run 042's: ``clk`` 516.1, 396.0 and 330.9 ps at the base and drop flag
tops, 512.9, 393.7 and 329.1 ps at the revised top, and 499.3, 384.0 and
321.5 ps at the grade's top.

Not run
-------

* ``make handoff`` as one target: it needs both whole builds in one build
  folder, and the two runs had a clone each.
* A new probe of the slice inputs' slew, since the layouts did not
  change (see above).
* As before, a DRC draw outside sign-off's sample and a dynamic drop
  analysis.
