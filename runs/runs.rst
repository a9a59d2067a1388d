Runs
====

Figures are at SS with ideal clocks unless the record says otherwise. WNS
and TNS are setup slack, hold is the worst hold slack, overflow is the trial
global route's, and area is standard cells and taps. The commit is the first
that holds the run's scripts and sources. From run 015 on the clock is
propagated and hold is read at FF, and the figures of runs 017, 018, 020,
021 to 030 are sign-off's (020, 023, 026 and 027 the slice, 021, 022, 024 and 025
the top, 028 to 030 the slice; the top reached +108.6 ps and +12.0 ps in
028, +72.6 ps and +8.5 ps in 029 and 030). Run 031 is the late change's
ECO: its row gives the revised slice; the revised top (SIGNOFF PASS,
setup +72.7 ps, hold +8.6 ps, DRC clean) is in its record. Run 032 is
release 1.0: one ``make signoff`` from a clean checkout of both revisions,
then ``signoff run --release`` at all four configurations; its row gives
the base slice, and its record gives the other three levels. Run 033 built
base 1.1 with spare cells and the late change and drop flag revisions on it
in parts; its row gives the base slice, and its record the rest. Run 034
was the first try at release 1.1, stopped by out-of-memory kills and the
machine's shutdown. Run 035 is release 1.1: one ``make signoff`` of the
three revisions whose sign-off runs are release runs; its row gives the
base slice, and its record the other four configurations. Run 036 is the
1.1 GHz grade's flow-to-sign-off study and first trials; its row gives the
trial slice t2 at 909 ps after its closure stage, by the flow's own
extraction, not sign-off's. Run 037 balanced the grade slice's clock taps
and recorded the grade's figures; its row gives the grade slice signed off
whole without the release bars. Run 038 is release 1.2: one ``make
signoff-1100`` whose sign-off runs are release runs; its row gives the
grade slice, and its record the grade top. Run 039 built the three 1.0 GHz
revisions again after release 1.2 and found every layout and sign-off
figure equal to run 035's; its row gives the base slice. Run 040 studied
the grade slice's closure-stage shorts again on run 038's layout; its row
gives the slice as read by that stage and the markers left in its two
forms. Run 041 repaired the register port across resets and built the
three 1.0 GHz revisions again; its row gives the base slice, which did not
change, and its record the tops and the grade's slice. Run 042 closed the
drop flag and ECO revision tops and the grade's top on run 041's builds;
its row gives the ECO revision's top, and its record the other two. Run
043 is one ``make signoff`` and one ``make signoff-1100`` of commit
``76c1731`` from clean checkouts, every layout and figure equal to runs
041 and 042; its row gives the base slice, and its record the other six
configurations.

===  ==========================  ===========  ==============  ========  ========  =========  ========  =======  ==========
run  record                      commit       stage reached   WNS (ps)  TNS (ps)  hold (ps)  overflow  DRC      area (um2)
===  ==========================  ===========  ==============  ========  ========  =========  ========  =======  ==========
001  001_stand_in_floorplan.rst  89aa909      detailed place  n/a       n/a       n/a        not run   not run  879
002  002_first_synthesis.rst     89aa909      synthesis       n/a       n/a       n/a        n/a       n/a      936
003  003_first_placement.rst     89aa909      global route    -113.2    -220.2    not read   0         not run  1,347
004  004_adder_map.rst           89aa909      global route    +27.2     0         +22.3      0         not run  1,388
005  005_outline.rst             89aa909      detailed place  +39.7     0         n/a        n/a       not run  1,388
006  006_signoff_early.rst       89aa909      detailed place  n/a       n/a       n/a        n/a       n/a      n/a
007  007_clock_tree_trial.rst    89aa909      clock tree      -56.3     -56.2     -4.6       not run   not run  1,628
008  008_ci_target.rst           89aa909      global place    n/a       n/a       n/a        not run   n/a      1,388
009  009_slice_at_512.rst        89aa909      global route    +63.1     0         +21.8      0         not run  1,543
010  010_top_slice_abstract.rst  3535e82      abstract        n/a       n/a       n/a        n/a       n/a      n/a
011  011_top_delay_line.rst      3535e82      global route    +62.4     0         +22.4      0         not run  1,074
012  012_top_channels.rst        3535e82      global route    -10.8     -18.4     +22.2      0         not run  1,088
013  013_top_placement.rst       3535e82      global route    -9.3      -11.1     +23.2      0         not run  1,123
014  014_scan_chains.rst         8b8c1ea      detailed place  -52.6     -1,854.9  not read   not run   not run  1,553
015  015_clock_tree.rst          8b8c1ea      clock tree      +3.2      0         +9.6       not run   not run  not read
016  016_first_route.rst         8b8c1ea      detailed route  +1.7      0         +10.0      0         4        1,757
017  017_slice_signoff.rst       8b8c1ea      sign-off        +20.1     0         -4.6       0         0        1,770
018  018_slice_signoff.rst       b8836d5      sign-off        +15.3     0         +11.8      0         0        1,923
019  019_top_clock_tree.rst      28de54f      global route    +14.1     0         +15.0      0         not run  n/a
020  020_make_signoff.rst        03d541a      sign-off        +6.2      0         +7.3       0         0        1,915
021  021_top_signoff.rst         5fada9b      sign-off        +10.8     0         +5.9       0         see run  959
022  022_make_signoff.rst        539409c      sign-off        +42.4     0         +15.6      0         0        922
023  023_slice_closure_eco.rst   16a9e51      sign-off        +13.3     0         +7.4       0         0        1,915
024  024_top_balance_grid.rst    15ead68      sign-off        +36.0     0         -1.0 (SS)  0         0        937
025  025_top_balance_rc.rst      fc309cb      sign-off        +59.8     0         +10.4      0         0        942
026  026_slice_outline_tree.rst  a34c65d      sign-off        +21.0     0         +9.4       0         0        1,610
027  027_slvt_trees.rst          7a1ae5e      sign-off        +35.7     0         +6.3       0         0        1,609
028  028_closure_pass.rst        23ca603      sign-off        +34.2     0         +7.6       0         0        1,640
029  029_clean_signoff.rst       5ef9693      sign-off        +34.2     0         +7.8       0         0        1,640
030  029_clean_signoff.rst       be0525c      sign-off        +34.2     0         +7.8       0         0        1,640
031  031_eco_revision.rst        17545b2      sign-off        +6.0      0         +10.1      0         0        1,641
032  032_release.rst             9bccaee      release         +34.2     0         +7.8       0         0        1,640
033  033_base_spares.rst         40eb797      sign-off        +39.3     0         +7.7       0         0        1,673
034  034_release_1_1.rst         bdcb7f7      sign-off        +39.3     0         +7.7       0         0        1,673
035  035_release_1_1.rst         1615fb6      release         +39.3     0         +7.7       0         0        1,673
036  036_grade_correlation.rst   58fd987      closure ECO     +34.0     0         +5.3       not read  not run  not read
037  037_grade_tap_balance.rst   0580021      sign-off        +3.9      0         +1.3       0         0        1,683
038  038_release_1_2.rst         88a82ac      release         +3.9      0         +1.3       0         0        1,683
039  039_rebuild_1_0_ghz.rst     1be88cf      sign-off        +39.3     0         +7.7       0         0        1,673
040  040_closure_shorts.rst      88a82ac      closure ECO     +5.8      0         +1.3       not read  27; 2    not read
041  041_regport_resets.rst      259cc74      sign-off        +39.3     0         +7.7       0         0        1,673
042  042_revision_tops.rst       7e321ad      sign-off        +86.5     0         +15.4      0         0        1,026
043  043_clean_rebuild.rst       76c1731      sign-off        +39.3     0         +7.7       0         0        1,673
===  ==========================  ===========  ==============  ========  ========  =========  ========  =======  ==========
