# Cashel-MRL

Cashel-MRL is the multicast (S,G) route lookup engine of a router ASIC. It
takes one 84-bit request per cycle (IPv4 source and group, ingress interface,
tag), searches the rules held in eight identical rule slices, and returns a
56-bit result 25 cycles later: the first matching rule's number, its result
word (expected interface, replication list, flags) and the RPF check. Tables
are written through an asynchronous register port, one lookup slot per write.
It is built for ASAP7 at 1.0 GHz, and as a 1.1 GHz grade (release 1.2), as
eight hardened `mrl_slice` blocks and the `mrl_top` level that places them
in a 2x4 array. With `RULES_PER_SLICE` at
512 the design holds 4,096 rules in 176 SRAMs. Three revisions are built
from one base:

- the base revision, which from release 1.1 carries spare cells in both
  levels for metal-only changes;
- the ECO revision (the customer's late change), in which a vector or
  result write waits for a cycle in which its SRAM is not read, so that it
  takes no slot, applied as an ECO on the routed base slice and top;
- the drop flag revision (`mrl_top_metal`), in which bit 29 of the result
  word drops a hit, made on the routed base top from its spare cells in
  metal alone.

![The routed base 1.1 top, run 033: slices, strips, channels and the clock trunk and H-tree](runs/img/mrl_top_floorplan.png)

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the integration notes in `doc/integration.rst`, and the
review findings in `doc/design_review.rst`. Run records are in `runs/`;
the slice's SRAM columns are drawn in `runs/img/mrl_slice_columns.png`.

## Status

Commit `76c1731` is signed off at every level, the three 1.0 GHz
revisions and the 1.1 GHz grade. Run 043 (`runs/043_clean_rebuild.rst`)
ran one `make signoff` and one `make signoff-1100`, each in a fresh clone
of that commit with an empty `build/` and the locked limits beside it.
Every sign-off run inside them is a release run (`signoff run
--release`), and every own check passed. `make signoff` ended with exit
status 0 after 5 hours 45 minutes (04:06 to 09:51 UTC), and `make
signoff-1100` after 2 hours 44 minutes (06:37 to 09:22 UTC). The run
record also gives the starts that did not count. Later commits change
documents only.

| configuration | verdict at `--release`, run 043 |
|---|---|
| `mrl_slice` | SIGNOFF PASS (29 passed; not applicable: frozen, antenna, rebuilt, levels, faults) |
| `mrl_slice_eco` | SIGNOFF PASS (30 passed; not applicable: antenna, rebuilt, levels, faults) |
| `mrl_top` | SIGNOFF PASS (30 passed; not applicable: frozen, antenna, rebuilt, faults) |
| `mrl_top_eco` | SIGNOFF PASS (31 passed; not applicable: antenna, rebuilt, faults) |
| `mrl_top_metal` | SIGNOFF PASS (31 passed; not applicable: antenna, rebuilt, faults) |
| `mrl_slice_1100` | SIGNOFF PASS (30 passed; not applicable: antenna, rebuilt, levels, faults) |
| `mrl_top_1100` | SIGNOFF PASS (31 passed; not applicable: antenna, rebuilt, faults) |

Every ECO and metal-only change in the tree (the slice's closure stage,
the late change's patches and stages at both levels, the drop flag's
mapping onto the spares) runs inside these make targets on the layouts
that they build; none is kept for an older layout. Figures are run 043's,
from `signoff` or an own check as the last column says.

| target | required | base | ECO revision | drop flag revision | measured by |
|---|---|---|---|---|---|
| setup at SS / hold at FF, routed | slack at least 0 | slice +39.3 / +7.7 ps; top +117.4 / +15.5 ps | slice +0.5 / +7.7 ps; top +86.5 / +15.4 ps | top +77.0 / +15.4 ps | sign-off |
| flat timing, both modes, SS and FF | slack at least 0 | setup +103.6 ps, hold +44.6 ps at SS; hold +8.1 ps at FF | setup +20.8 ps, hold +43.6 ps at SS; hold +8.1 ps at FF | setup +82.2 ps, hold +44.6 ps at SS; hold +8.1 ps at FF | own check |
| clock insertion / skew (flat, SS) | at most 600 / 100 ps | 579.9 / 68.5 ps | 575.0 / 65.5 ps | 579.9 / 68.5 ps | own check |
| port skew at the port registers, SS | within 50 ps | slice 34.5 ps, top 23.6 ps | slice 34.7 ps, top 24.9 ps | top 23.6 ps | sign-off |
| static IR drop (estimate) | 3% (slice 0.8%, top 2.2%) | slice 0.51%, top 1.45% | slice 0.51%, top 1.45% | top 1.45% | sign-off |
| power with eight slices (estimate, TT) | none set | 752.2 mW | 751.7 mW | 752.2 mW | sign-off |
| SLVT share | at most 32% | 2.50% slice, 4.26% top, 2.61% in all | 2.52% slice, 4.15% top, 2.63% in all | 4.26% top, 2.61% in all | own check |
| mutants, all (control logic) | 85% (70%) | slice 96.7% (100%), top 100% (100%) | slice 100% (100%), top 93.3% (95%) | top 100% (100%) | sign-off |
| cells | about 20,000 a slice, 10,000 at the top (estimate) | slice 7,799 synthesized, 12,212 placed; top 4,006 and 6,876 | slice 7,872 and 12,240, 60 added, 32 removed, 1 moved; top 4,045 and 7,058, 214 added (62 gates and `stall_taken` of the change, 149 slice-input and 2 closure repeaters), 32 removed, 0 moved | top 4,013 and 6,876; 7 spares used, 0 cells added, removed, resized or moved | sign-off |
| lookup rate under sustained writes | goal 0.98 | 1,993 lookups in 2,032 cycles with 39 writes | 0.991 (2,783 lookups, 66 writes, 2,807 cycles) | base rate | sign-off bench |

The grade at 909 ps: slice setup at SS +3.9 ps and hold at FF +1.3 ps;
top +13.4 and +7.2 ps; flat setup +4.3 ps and hold +31.7 ps at SS, hold
+7.2 ps at FF; clock insertion 569.1 ps and skew 60.2 ps at SS; SLVT 2.24% in the
slice, 3.66% at the top and 2.33% in all; power 825.2 mW (estimate).
Top port skew is 21.6 ps at SS against 45.45 ps. The slice's other
figures are those of release 1.2's table below.

`make handoff-base handoff-eco handoff-metal` and `make handoff-1100`
wrote the four revisions' hand-off views from run 043's builds; their
latencies are in the integration notes.

Open:

- The slices' inputs' slew. The base, drop flag and grade tops drive 133
  (grade: 140) slice inputs with a slew above the kit's 320 ps limit for
  the cells that receive them, up to 602 ps at SS (run 042's probe of the
  same layouts): long nets down the west
  strip from the dispatch unit and the request inputs to slice 4's edge,
  and 3 of slice 0's `req_grp_in`. Neither level's sign-off judges them,
  since the slice's view gives its inputs no slew limit and single-valued
  setup and hold taken with a sharp edge. Flat timing, which sees the slow
  edges, passes at these tops. The ECO revision's top has repeaters on
  them (`flow/mrl_top/eco_boundary.tcl`), but for one input left at
  327.1 ps. The remedy for the other tops is an input slew limit in the
  slice's views, or the same stage in every top's flow, and new layouts.
  Releases 1.0 to 1.2 were not measured.
- Surviving mutants in the ECO revision's top: the dispatch unit's
  `write_pending` stuck at 1 (both draws), argued equivalent at the top's
  pins, and slice 3's `vectors_read` with its reset value inverted (the
  draw of all mutants). No test was added for them. The slice's
  `req_valid_out` stuck at 1 is killed only by the slice bench
  (`test=slice_ports`), an extra bench that `--release` does not count.
- The register port's reset tests have limits. A pins-only bench cannot
  see the core's done, so `reset_done_read` requires the count from
  before the reset only for an acknowledge that comes no later than 4
  `clk` and 2 `reg_clk` periods after `rst_n` rises, and `reg_reset_start`
  writes an absent code and so checks slots and the acknowledge, not the
  table.
- No decap, since the kit's Liberty has no decap cell and no dynamic drop
  analysis is installed. The integration notes give the free rows.
- DRC is a sample: sign-off runs the deck on 656 of the top's 3,276
  windows and 80 of the slice's 399, does not judge the markers of the
  rules that stock blocks break too, and reads the slice's SRAMs as their
  LEF pins alone.
- Power and IR drop figures are estimates, since the SRAMs' power comes
  from their typical-only views.

## Release 1.2

Release 1.2 is the 1.1 GHz grade of the base revision: the same RTL and
spare cells with `clk` at 909 ps, on base 1.1's outlines, pins and pin
order at both levels (`signoff/mrl_slice_1100.toml`,
`signoff/mrl_top_1100.toml`, `make signoff-1100`). It is run 038
(`runs/038_release_1_2.rst`) at commit `88a82ac`: in a fresh clone with an
empty `build/` and the locked limits beside it (`signoff lock`: LOCK PASS,
`signoff/pending` empty), one uninterrupted `make signoff-1100` built the
drop-in reference (base 1.1's floorplans), the grade's slice and top, and
gave SIGNOFF PASS at both grade configurations with the release bars
(`signoff run --release`), `frozen` and `record` among the passed checks,
and a pass in every own check: exit status 0 after 2 hours 20 minutes
(19:47 to 22:07 UTC). `make handoff-1100` then wrote the grade's hand-off
views in `build/handoff/1100` (1 minute, in the same build folder, after a
pull of `cdefd0c`, which gives the top's views the LVT and SLVT Liberty
of the grade's repair cells; no input of the build changed). The
grade's figures in `runs/signoff.csv` were recorded from a build of the
same flow (run 037), since a release run compares with the record and
cannot write it; run 038 read them again within its 2%.

| configuration | verdict at `--release`, run 038 |
|---|---|
| `mrl_slice_1100` | SIGNOFF PASS (30 passed; not applicable: antenna, rebuilt, levels, faults) |
| `mrl_top_1100` | SIGNOFF PASS (31 passed; not applicable: antenna, rebuilt, faults) |

Figures of the grade are run 038's (commit `88a82ac`), from `signoff` or
an own check as the last column says; they equal those of run 037's
recording build of the same flow. Base 1.1's figures at 1.0 GHz are in the
release 1.1 table below.

| target | required at 909 ps | 1.1 GHz grade, run 038 | measured by |
|---|---|---|---|
| slice and top sign-off | SIGNOFF PASS | both, with `frozen`: outline, pins and pin order equal base 1.1's | sign-off, `--release` |
| setup at SS / hold at FF, routed | slack at least 0 | slice +3.9 / +1.3 ps; top +26.3 / +14.4 ps | sign-off |
| flat timing, both modes | slack at least 0 | setup +16.4 ps, hold +39.8 ps at SS; hold +11.4 ps at FF | own check |
| clock insertion from `clk` (flat) | at most 600 ps | 565.3 ps SS, 464.1 ps TT, 413.7 ps FF | own check |
| clock skew (flat) | at most 100 ps | 58.0 ps SS, 58.3 ps TT, 81.7 ps FF | own check |
| port skew at the port registers, SS | within 45.45 ps (5%) | slice 26.0 ps, top 18.6 ps (no useful skew used) | sign-off |
| SLVT share | at most 32% | 2.24% slice, 3.74% top, 2.34% in all | own check |
| slice utilization | 52% (50 to 54%) | 51.93% routed, spares counted | own check and sign-off |
| spare cells, reach 25 um | at least 110 gates and 6 flops a slice, 87 and 2 at the top | slice 42 clusters, 507 cells, logic within 18.0 um; top 51, 705, 18.4 um | own check |
| trunk and H-tree on their rule | every net | 14 of 14 | own check |
| static IR drop (estimate) | 3% (slice 0.8%, top 2.2%) | slice 0.45%, top 1.59% (VDD; base 1.1: 1.45%) | sign-off |
| power (estimate, TT) | none set | top with eight slices 825.2 mW, slice 102.8 mW | sign-off |
| lookup rate under sustained writes | goal 0.98 | 2,002 lookups in 2,039 cycles with 37 writes, latency 25 | sign-off bench |
| four-state simulation, scan shift | no unknown control output; every chain shifts | pass; slice 4 chains of 516, top 10 chains, 17,902 scan flops | own checks |
| cells | about 20,000 a slice, 10,000 at the top (estimate) | slice 7,799 synthesized, 12,336 routed; top 4,080 and 6,983 | sign-off, own check |

Worst paths: the slice's setup at SS is the result chain's port path,
`res_hit_in` to `u_chain.res_rule_out[9]`, and its hold at FF an input
port's, `wr_data_in[72]` to `wr_data_out[72]`; the top's setup is
`u_core_reset_sync.reset_stage[1]` to `req_ready` and its hold `reg_write`
to `u_regport.held_write` (run 038's record gives them with base 1.1's).
What the grade changed in the flow, all from the same scripts and off at
1.0 GHz: the constraints' period from `CLK_PERIOD_PS`, the flow's
constraints mode `repair` (run 036), LVT and SLVT cells for repair, a
balance buffer ahead of each early clock tap of the slice, and a 1 ps hold
margin in the slice's closure stage (run 037).

After release 1.2 the 1.0 GHz revisions still built and signed off as
released. Release 1.2
changed files that `make signoff` reads (both SDC files, both flow
configurations, the clock tree scripts, `flow/mrl_top/top.mk`,
`flow/handoff.mk` and the Makefile), every change off unless the grade's
variables are set. Run 039
(`runs/039_rebuild_1_0_ghz.rst`) ran `make signoff` again in a fresh clone
of commit `1be88cf` with an empty `build/` and the locked limits beside
it: SIGNOFF PASS at all five configurations with the release bars, every
own check passing, exit status 0 after 3 hours 53 minutes (22:42 to 02:35
UTC). Every final layout (DEF and netlist) and every sign-off figure
equals run 035's, but the bench's run time; so release 1.1's table below
held for that commit.

Open at release 1.2:

- The slice's hold at FF is +1.3 ps standing alone, on input ports that
  the chip drives from the top's west strip (flat: +11.4 ps at FF); its
  setup at SS is +3.9 ps on the result chain's port path (flat: +16.4 ps).
  The hold buffers that the closure stage's usual 5 ps margin asked for
  left routing markers that no reroute cleared (run 037). Run 040
  (`runs/040_closure_shorts.rst`) found part of the cause: with a buffer
  on a west input port's net, the closure stage's global route guides the
  net along M6 in its pin's row, which the M6 VSS and VDD straps fill (27
  markers); with the buffers behind the input buffers, two M2 shorts stay
  beside the registers that the buffers drive, and connecting the buffers'
  supplies before the route does not clear them. No fix was tried.
- `make handoff` writes all four revisions and needs both `make signoff`
  and `make signoff-1100` in one build folder; after `make signoff` alone
  it writes the three 1.0 GHz revisions' views and then stops with an
  error at the grade's part (run 039), and `make handoff-base handoff-eco
  handoff-metal` writes those three alone.
- The open items of release 1.1 below (mutants, decap, DRC sample, power
  and IR as estimates) hold for the grade too.

## Release 1.1

Release 1.1 is commit `1615fb6`, run 035 (`runs/035_release_1_1.rst`).
In a fresh clone with an empty `build/` and the locked limits beside it
(`signoff lock`: LOCK PASS, `signoff/pending` empty), one uninterrupted
`make signoff` built the three revisions and gave SIGNOFF PASS at all five
configurations, each sign-off run with the release bars (`signoff run
--release`), and a pass in every own check: exit status 0 after
3 hours 50 minutes (03:40 to 07:30 UTC). `make handoff` then wrote the
three revisions' hand-off views in the same build folder (3 minutes).
Run 034, the first try, is not a release: out-of-memory kills, caused by
release runs started beside `make signoff`, and then the machine's
shutdown cut it short (`runs/034_release_1_1.rst`). Release 1.0 (run 032, commit
`9bccaee`) stays buildable; see below. The RTL is frozen at commit `b46ceb4` with two changes since, both
in the top, at release 1.1 (see the specification's RTL freeze); the drop flag is a patch
of its own (`eco/metal_rtl.patch`).

| configuration | verdict at `--release`, run 035 |
|---|---|
| `mrl_slice` | SIGNOFF PASS (29 passed; not applicable: frozen, antenna, rebuilt, levels, faults) |
| `mrl_top` | SIGNOFF PASS (30 passed; not applicable: frozen, antenna, rebuilt, faults) |
| `mrl_slice_eco` | SIGNOFF PASS (30 passed; not applicable: antenna, rebuilt, levels, faults) |
| `mrl_top_eco` | SIGNOFF PASS (31 passed; not applicable: antenna, rebuilt, faults) |
| `mrl_top_metal` | SIGNOFF PASS (31 passed; not applicable: antenna, rebuilt, faults) |

Figures are run 035's (commit `1615fb6`), from `signoff` or an own check
as the last column says. Those of the base and ECO revisions equal run
033's and 034's to the printed digit, and the drop flag top's equal run
034's where that run measured them. Run 039 built all three revisions again
at commit `1be88cf`, after release 1.2's changes, and every figure here
came out the same. Release 1.0's figures (run 032) are in
its record.

| target | required | base 1.1 | ECO revision on base 1.1 | drop flag revision | measured by |
|---|---|---|---|---|---|
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS (29 checks) | SIGNOFF PASS (30 checks) | slice unchanged | sign-off, `--release` |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS (30 checks) | SIGNOFF PASS (31 checks) | SIGNOFF PASS (31 checks), `equiv` against the patched RTL's synthesis and `frozen` (base layers, pins, pin order, outline, clock tree) among them | sign-off, `--release` |
| setup at SS / hold at FF, routed | slack at least 0 | slice +39.3 / +7.7 ps; top +124.3 / +9.8 ps | slice +0.5 / +7.7 ps; top +86.4 / +9.8 ps | top +65.7 / +9.8 ps | sign-off |
| flat timing, both modes, SS and FF | slack at least 0 | setup +102.0 ps, hold +35.8 ps at SS; hold +8.1 ps at FF | setup +20.8 ps, hold +35.8 ps at SS; hold +8.1 ps at FF | setup +69.3 ps, hold +35.8 ps at SS; hold +8.1 ps at FF | own check |
| clock insertion from `clk` (flat) | at most 600 ps | 567.0 ps SS, 465.7 ps TT, 415.2 ps FF | 566.8 ps SS, 465.5 ps TT, 415.1 ps FF | 567.9 ps SS, 466.4 ps TT, 415.9 ps FF | own check |
| clock skew (flat) | at most 100 ps | 62.2 ps SS, 66.3 ps TT, 86.7 ps FF | 62.4 ps SS, 66.1 ps TT, 86.6 ps FF | 62.8 ps SS, 67.0 ps TT, 87.4 ps FF | own check |
| port skew at the port registers, SS | within 50 ps | slice 34.5 ps, top 22.4 ps | slice 34.7 ps, top 22.4 ps | top 25.6 ps | sign-off |
| slice utilization | 52% (50 to 54%) | 51.90% routed, spares counted | 51.91% | slice unchanged | own check and sign-off |
| spare cells, reach 25 um | at least 110 gates and 6 flops a slice, 87 and 2 at the top | slice 41 clusters, 496 cells, logic within 18.0 um; top 47, 661, 17.6 um | every spare kept (496 a slice, 661 at the top); slice logic within 23.0 um | 6 used: an AND2 beside each of the four endpoints, a NOR2 and a BUFx4; 661 kept | own check |
| trunk and H-tree on their rule | every net | 14 of 14 (release 1.0: 10) | same wires | 14 of 14 | own check |
| static IR drop (estimate) | 3% (slice 0.8%, top 2.2%) | slice 0.51%, top 1.45% | slice 0.51%, top 1.45% | top 1.45% | sign-off |
| SLVT share | at most 32% | 2.50% slice, 4.14% top, 2.61% in all | 2.52% slice, 4.12% top, 2.62% in all | 2.61% in all | own check |
| moved instances | at most 300 (ECO); none (metal-only) | n/a | slice 1, top 0 | 0 added, removed, resized or moved; 18 nets rerouted | sign-off `frozen` figures |
| lookup rate under sustained writes | goal 0.98 | 1,993 lookups in 2,032 cycles with 39 writes | 0.991 (2,783 lookups, 66 writes, 2,807 cycles) | base rate | sign-off bench |
| drop flag | dropped hits with checked, failed and forward low, not counted as RPF failures | n/a | n/a | 12 of 12 bench runs pass, `drop_codes` and `drop_counters` among them; coverage and mutants (100%) pass | sign-off bench, coverage and mutants |
| four-state simulation, scan shift | no unknown control output; every chain shifts | pass; slice 4 chains (515/516), top 10 chains, 17,890 scan flops | pass; slice 4 chains (511 to 516), top 17,851 scan flops | pass; top 10 chains, 17,890 scan flops | own checks |
| cells | about 20,000 a slice, 10,000 at the top (estimate) | slice 7,799 synthesized, 12,212 placed; top 4,080 and 6,973 | slice 7,872 and 12,240; top 4,050 and 7,014 | top 4,008 synthesized, 6,973 placed | sign-off |

Open:

- Surviving mutants: the slice's `req_valid_out` stuck at 1 is killed by
  the slice bench (`test=slice_ports`), which sign-off runs as an extra
  bench and so does not count at `--release`, where the slice reads
  96.7%; in the ECO revision the dispatch unit's `write_pending` stuck at 1
  survives, argued equivalent at the top's pins, and the revised top reads
  93.3% of all mutants and 95% of those in control logic.
- No decap (the kit's Liberty has no decap cell and no dynamic drop
  analysis is installed); the integration notes give the free rows.
- DRC windows outside sign-off's sample are not checked (656 of the top's
  3,276 windows and 80 of the slice's 399); sign-off does not judge the
  markers of the 18 rules that stock blocks break too (548,028 at the base
  top), and the slice's SRAMs enter its DRC as their LEF pins alone.
- Power and IR drop figures are estimates, since the SRAMs' power comes
  from their typical-only views.

## Release 1.0

Release 1.0 is commit `9bccaee`, run 032 (`runs/032_release.rst`). In a
fresh clone with an empty `build/`, `make signoff` built both revisions of
both levels and gave SIGNOFF PASS in all four whole runs and a pass in
every own check, exit status 0. Then, in the same build folder, each
configuration was run with `signoff run signoff/NAME.toml --release`,
and `make handoff` wrote the hand-off views of both revisions (2 minutes):

| configuration | verdict at `--release` |
|---|---|
| `mrl_slice` | SIGNOFF PASS (29 passed; not applicable: frozen, antenna, rebuilt, levels, faults) |
| `mrl_slice_eco` | SIGNOFF PASS (30 passed; not applicable: antenna, rebuilt, levels, faults) |
| `mrl_top` | SIGNOFF PASS (30 passed; not applicable: frozen, antenna, rebuilt, faults) |
| `mrl_top_eco` | SIGNOFF PASS (31 passed; not applicable: antenna, rebuilt, faults) |

Sign-off's `drc` runs the kit's deck on a sample of windows (656 of the
top's 3,276 and 80 of the slice's 399, at the default seed), and
does not judge the markers of the rules that stock blocks break too. A
second draw (`--seed 2`, `--only drc`) on the base revision's top and slice
also passed; the two draws may overlap, and the rest of each die is not
checked.

Open at release 1.0: the FF clock margin of 4 ps, the surviving mutants,
the dropped double-spacing rule on the H-tree column nets, no spare cells;
power and IR figures are estimates on the SRAMs' typical-only views.
`signoff/pending` was empty.

## Required tools

The design is judged by the installed `signoff` command, which is the
project's sign-off; only its SIGNOFF PASS counts as signed off. The flow uses
OpenROAD-flow-scripts at `$FLOW_HOME` with its ASAP7 platform, Yosys (with
`read_slang`), OpenROAD, Verilator and KLayout as installed on the build
machine, and Python 3 with pytest.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the model's tests, the bench, coverage and mutants at both levels
of the base and ECO revisions and at the drop flag revision's top through
`signoff` (the revisions' sources are made in `build/eco` and `build/metal`
by `make eco-sources` and `make metal-sources` from the patches in `eco/`),
the slice's flow through global placement with its spare cells, floorplan
and constraint checks, and `signoff run --early` on the placed slice and on
the top's synthesized netlist. At commit `1615fb6` (release 1.1) `.ci/run`
passed in a fresh clone with an empty `HOME` in 28 minutes, beside the
first part of run 035 (release 1.0's took 17 minutes alone). At commit
`9275821`, with the grade's lock, design and bench checks added, it passed
in 36 minutes beside two trial flows of run 036. At commit `cdefd0c`
(the grade's code as released; later commits change documents only) it
passed in 32 minutes beside run 038. At commit `a9eafc8` (the register
port's repair and the bench's reset tests) it passed in 52 minutes beside
run 041's sign-off runs.

`make signoff-1100` builds the 1.1 GHz grade (`flow/grade.mk`): the
drop-in reference, the slice and top from empty variant folders in
`build/mrl_slice_1100` and `build/mrl_top_1100` with `CLK_PERIOD_PS=909`,
`MODE=repair` and LVT and SLVT cells for repair, their whole sign-off runs
with the release bars, and the own checks (`flow/scripts/signoff_1100.sh`,
logs in `build/logs/signoff-1100`). `make grade TARGET=...` runs any target
of the flow for the grade. A release run compares its figures with
`runs/signoff.csv` and cannot write them, so after a change that moves the
grade's figures, `make record-1100` signs both levels off whole with
`--record` on a build of the same commit, and the file is committed before
the release run (run 037). `make handoff-1100` writes the grade's hand-off
views into `build/handoff/1100`, and `make handoff` writes them after the
other revisions', so it needs both whole builds in the build folder. Run 038's `make signoff-1100` took 2 hours 20 minutes, beside a
`.ci/run` for its first 20 minutes, and run 043's 2 hours 44 minutes,
beside `make signoff`.

`make signoff` rebuilds the three revisions from an empty `build/` to GDS
and signs off each level whole: the slice, its closure ECO and views; the
top on those views, with its own closure stage; the ECO revision's slice
and top as ECOs on those routed levels (`flow/eco.mk`); the drop flag top
as a metal-only change on the routed base top (`flow/metal.mk`); and the
project's own checks on the final netlists of each revision (`make
own-checks`, `own-checks-eco`, `own-checks-metal`).
`flow/scripts/signoff_all.sh` runs these parts side by side where their
inputs allow, each at a fixed thread count (flows 8 threads, the slice's
ECO 4, the top's ECO 6, the metal-only change 4, sign-off runs 4 beside
others and the revised top's, the last, 10), with a log each in
`build/logs/signoff`; `make signoff-serial` runs them one after another
(without the drop flag revision). From release 1.1 each whole sign-off run
inside `make signoff` is a release run (`signoff run --release`, set by
`SIGNOFF_RUN_FLAGS`), so that the one run both signs off and releases the
five configurations; the `signoff-*-run` targets alone run without it.
Run 043's took 5 hours 45 minutes for three revisions, beside the grade's run. A top's sign-off run needs
about 16 GB at its peak and a top flow about 9 GB. While its three top
sign-off runs and the revised top's ECO run side by side, `make signoff`
alone holds about 40 GB, and in run 043 the kernel stopped a `make
signoff-1100` that ran beside it for memory. On a 48 GB machine the two are
best run one after the other. `make handoff` writes the
hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, and a
stand-alone SDC per mode and corner): the base revision's into
`build/handoff`, the ECO revision's into `build/handoff/eco` and the drop
flag top's into `build/handoff/metal`. `make place-slice`, `make grt-slice`
and, for the top, `make abstract-slice synth-top place-top` build the
placed databases under `build/`.

Spare cells are placed by `flow/scripts/spare_cells.tcl` right after
global placement at both levels, before the scan stitch: a greedy cover of
the placed logic sets the clusters so that every logic cell is within 25 um
of one, each cluster holds NAND2, NOR2, AND2, OR2, AOI22, OAI22, XOR2, an
inverter, a buffer, a tie cell and a scan flop on `clk`, and the gates and
ties are fixed and dont_touch (specification, spare cells).

The drop flag is made by `make metal-layout-top`. `eco_patch.py --spares`
derives the patch from the routed base top and the patched synthesis as
for the late change; an endpoint whose new function lies inside its old
one keeps its old net and gains an AND with the revised signal of fewest
leaves. `flow/scripts/spare_map.py` maps the new gates by ABC onto the
spare cells' functions and takes for each the free spare nearest to what it
connects to. Loads more than 60 um from a gate do not pull it towards them:
they move behind a chain of spare buffers at most 110 um apart, the first
beside the gate. `flow/scripts/metal_patch.tcl` then moves
pins only: spare inputs off their tie nets, the changed register inputs
onto the new nets. It checks that no cell is added, removed, resized or
moved, takes the fillers out for routing and puts them back in place, and
routes only the touched nets.

The slice's closure ECO (`make eco-slice`) reads the finished `base` variant
with its extracted parasitics, upsizes every driver whose net has a pin
within `ECO_SLEW_MARGIN` of its slew limit at SS, and repairs hold to
`ECO_HOLD_MARGIN`. It legalises the resized
cells alone, routes their nets again, extracts, and repeats while the router
has pushed a neighbouring net over its margin, for three rounds at most. It
writes the `closure` variant, whose layout the views, the sign-off and the
own checks read, and its log lists each resized cell with its slews before
and after. A slice with nothing to repair gives an unchanged copy. On run
028's routed slice it added 21 hold buffers in one round.

The late change is applied to the routed base levels by scripts, in
`build/eco` (targets in `flow/eco.mk`):

- `make synth-eco-slice` and `make synth-eco-top` synthesize the revised
  RTL with the base flow's settings (`flow/*/eco_config.mk`).
- `make eco-plan-slice` (or `-top`) runs `flow/scripts/eco_patch.py`. It
  reads the routed database's connectivity (`eco_dump.tcl`), the base and
  revised synthesis netlists and the cells' Liberty functions, and
  simulates every net of the layout and of the revised netlist on the same
  random words, with registers, ports and SRAM outputs matched by name.
  Registers, SRAM pins and outputs whose input differs are the endpoints to
  patch. A dropped register whose output can be replaced by a revised signal
  (the slice's nine registered write enables) keeps the logic behind it, and
  only the new signal is built; the rest is copied from the revised netlist
  gate by gate down to nets that the layout already carries, without the
  synthesis buffers. New registers take the dropped ones' places, clock
  leaves and scan chain positions, or join the chain beside a register of
  their unit; gates left without a load are swept. The result is a Tcl plan
  of odb edits. Each net is simulated on 65,536 samples (1,024 words,
  a quarter of them biased towards zeros or ones); with 2,048 the top's
  patch missed two registers whose logic differs only on rare inputs
  (run 031). An input port's net is used only where its input buffer's
  output is not there. The simulation is a screen: the proof is sign-off's
  equivalence check of the patched layout against the revised synthesis.
- `make eco-layout-slice` (or `-top`) applies the plan
  (`flow/scripts/eco_patch.tcl`): edits inside an incremental global
  route, the slice's kept whitespace freed, new cells legalised with every
  existing cell locked, the changed nets routed again. `eco_setup.tcl` then
  resizes the cells of failing setup paths on the extracted parasitics. At
  the top, `flow/mrl_top/eco_boundary.tcl` next puts a repeater on each
  slice input that the top drives with a slew over 320 ps at SS, in up to
  three rounds on fresh extractions. The closure ECO stage then repairs
  slew and hold, as for the base. Where
  no size of a driver brings its net within the slew margin (a scan flop,
  which has one size, driving a new gate far away), the closure stage
  inserts a repeater for the far loads.

In run 031 the slice's plan removed the 9 registered write enables and 23
gates and added 4 registers (in dropped ones' places, clock leaves and scan
positions) and 55 gates; setup at SS went from -49.1 ps after patching to
+5.4 ps after 16 resizes, and the closure stage added one hold buffer. The
top's plan added the `stall_taken` register and 56 gates and swept 20
cells; the closure stage added two repeaters and three resizes. Run 031's
record (`runs/031_eco_revision.rst`) gives the failures found on the way
(a port net read beside its buffer, scan chains cut at shared hold
buffers, nets matched on samples but not in function) and their fixes.

The project's own scripts cover what `signoff` does not measure
(four-state simulation, scan shift, flat timing and the flat clock at SS, TT
and FF, SLVT share, the floorplan checks with the spare clusters, their
reach and the spare flops' clock path, and the clock rule on the trunk and
H-tree); they are in `scripts/` with make targets in `flow/checks.mk`, and
`make own-checks` runs them on the final netlists. Each was seen to fail on
a bad input (`make test-own-checks`, and the floorplan checks' cases in CI).

## Known limits

A slice holds at most 128 words per trie level (headers included) and 256
distinct rule vectors per trie. A slice of 384 host (S,G) rules with distinct
sources does not fit; see the specification's capacity limits.
