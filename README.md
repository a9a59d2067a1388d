# Cashel-MRL

Cashel-MRL is the multicast (S,G) route lookup engine of a router ASIC. It
takes one 84-bit request per cycle (IPv4 source and group, ingress interface,
tag), searches the rules held in eight identical rule slices, and returns a
56-bit result 25 cycles later: the first matching rule's number, its result
word (expected interface, replication list, flags) and the RPF check. Tables
are written through an asynchronous register port, one lookup slot per write.
It is built for ASAP7 at 1.0 GHz as eight hardened `mrl_slice` blocks and the
`mrl_top` level that places them in a 2x4 array. With `RULES_PER_SLICE` at
512 the design holds 4,096 rules in 176 SRAMs. A second revision, the
customer's late change (the ECO revision), lets a vector or result write
wait for a cycle in which its SRAM is not read, so that it takes no slot;
it is applied as an ECO on the routed base.

![The routed top with its eight slices, run 030: M2 to M7](runs/img/mrl_top_route.png)

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the integration notes in `doc/integration.rst`, and the
review findings in `doc/design_review.rst`. Run records are in `runs/`.

## Status

Release 1.0 is run 032 at commit `9bccaee`: one uninterrupted `make
signoff` in a fresh clone with an empty `build/` built both revisions of
both levels to GDS and gave SIGNOFF PASS at `mrl_slice`, `mrl_top`,
`mrl_slice_eco` and `mrl_top_eco`, with every own check passing on both
revisions (exit status 0, 2 hours 48 minutes); `signoff run --release` then
gave SIGNOFF PASS at all four configurations (see Release below). The RTL
is frozen at commit `b46ceb4` with two changes since, both in the top, each
with its reason (see the specification's RTL freeze).

The late change (the ECO revision) is applied as ECOs on the routed base
by the scripts of `flow/eco.mk`: the revised slice keeps its scan chains
whole and moves 3 cells, the revised top moves none, and sign-off's
`equiv` proves each level against the revised RTL's synthesis. The
hand-off views of both revisions build with `make handoff`.

Every figure below is run 032's (commit `9bccaee`), from `signoff` or an
own check as the last column says; each equals run 030's (base) or run
031's (revision) to the printed digit.

| target | required | base revision | ECO revision | run 032, measured by |
|---|---|---|---|---|
| slice sign-off, whole run at `--release` | SIGNOFF PASS | SIGNOFF PASS (29 checks) | SIGNOFF PASS (30 checks) | sign-off |
| top sign-off, whole run at `--release` | SIGNOFF PASS | SIGNOFF PASS (30 checks) | SIGNOFF PASS (31 checks) | sign-off |
| setup at SS / hold at FF, routed | slack at least 0 | slice +34.2 / +7.8 ps; top +72.6 / +8.5 ps | slice +6.0 / +10.1 ps; top +72.7 / +8.6 ps | sign-off |
| flat timing, both modes, SS and FF | slack at least 0 | setup +46.7 ps, hold +32.9 ps at SS; hold +7.7 ps at FF | setup +18.0 ps, hold +33.1 ps at SS; hold +8.6 ps at FF | own check |
| clock insertion from `clk` (flat) | at most 600 ps | 584.3 ps SS, 482.2 ps TT, 429.0 ps FF | 584.2 ps SS, 482.1 ps TT, 428.9 ps FF | own check |
| clock skew (flat) | at most 100 ps | 62.2 ps SS, 77.2 ps TT, 95.9 ps FF | 62.1 ps SS, 77.4 ps TT, 96.0 ps FF | own check |
| port skew at the port registers | within 50 ps | slice 24.3 / 20.6 / 17.9 ps, top 20.5 / 16.6 / 26.4 ps at SS / TT / FF | slice 24.9 / 20.5 / 17.9 ps, top 20.4 / 16.6 / 26.4 ps | sign-off |
| slice utilization | 52% (50 to 54%) | 51.81% routed | 51.82% | own check and sign-off |
| slice outline | near-square | 182.20 x 200.07 um die (36,452 um2), core aspect 1.099 | frozen | sign-off |
| top channels | at most 12 um | 4.96 to 10.21 um | frozen | own check |
| static IR drop | 3% (slice 0.8%, top 2.2%) | slice 0.40% VDD, 0.51% VSS; top 1.45% VDD, 1.39% VSS (estimates: SRAM power from typical-only views) | slice 0.40% / 0.51%; top 1.45% / 1.39% (estimates) | sign-off |
| SLVT share | at most 32% | 2.49% slice, 4.72% top, 2.62% in all | 2.54% slice, 4.69% top, 2.67% in all | own check |
| moved instances (ECO) | at most 300 | n/a | slice 3 (hold buffers resized by the ECO's setup repair); top 0 | sign-off `cells_moved` |
| latency | at most 26 cycles | 25 cycles | 25 cycles | sign-off bench |
| lookup rate under sustained writes | one lookup a cycle, less one slot per write | 1,993 lookups in 2,032 cycles with 39 writes | 0.991: 2,764 lookups in 2,788 cycles with 66 writes (10 stalls), goal 0.98; workload 1,974 lookups and 44 writes in 2,000 cycles | sign-off bench (`eco_rate`, `workload`) |
| bench on RTL | every run passes | 16 of 16 at the top | 16 of 16 at the top | sign-off bench |
| coverage, mutants | 90% lines and branches; 85% and 70% | pass at both levels | pass at both levels (top: lines 100%, branches 98.3%, mutants 96.7%); survivors listed below | sign-off |
| four-state simulation, scan shift | no unknown control output; every chain shifts | RTL and final netlists pass; slice 4 chains, top 10 chains (17,515 scan flops) | final netlists pass; slice 4 chains (505/506/500/506), top 10 chains (17,476 scan flops) | own checks |
| cells | about 20,000 a slice, 10,000 at the top (estimate) | slice 7,799 synthesized, 12,109 placed; top 4,080 and 6,167; all 66,472 and 103,039 | slice 7,872 synthesized, 12,137 placed; top 4,050 and 6,206 | sign-off size and placement |

The planned size is corrected to what was built: at `RULES_PER_SLICE` = 512
the slice synthesizes to 7,799 cells, well under the requirements' estimate
of 20,000. The locked `cells` limit is a ceiling at twice each level's
estimate, which the design keeps.

The revision's top-level bench list (twelve runs, sign-off's most) has
`workload`, `eco_rate` and `eco_wait` in place of the base's `lookup` and
`reg_rate` runs; with that list the top's coverage is 100% of lines and
98.3% of branches, and 96.7% of mutants are killed (run 032).

Open:

- The flat clock skew at FF is 95.9 ps against 100 ps (96.0 ps in the
  revision, run 032): the design's smallest clock margin, between a top
  west-strip register and a slice vector register.
- Surviving mutants, each argued equivalent at the top's pins: the
  slice's `req_valid_out` stuck at 1 (empty slots are looked up, the tables
  are untouched), and in the ECO revision the dispatch unit's
  `write_pending` stuck at 1 and slice 3's `vectors_read` reset value. A
  slice-level bench would catch the first. The ECO bench's case holds items
  on 5 of the 8 vector SRAMs of a slice, so a write-in-a-read-cycle mutant
  on the other three would survive.
- The trunk's and H-tree's double-spacing rule is dropped by global routing
  on the four column nets (runs 026 to 032).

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

Open at the release: the items in the list above (the FF clock margin of
4 ps, the surviving mutants, the dropped double-spacing rule on the H-tree
column nets); power and IR figures are estimates on the SRAMs'
typical-only views. `signoff/pending` is empty.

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
of both revisions through `signoff` (the ECO revision's sources are made in
`build/eco` by `make eco-sources` from `eco/rtl.patch` and
`eco/bench.patch`), the slice's flow through global placement with its
floorplan and constraint checks, and `signoff run --early` on the placed
slice and on the top's synthesized netlist. It took 17 minutes on this
machine in a fresh clone of `9bccaee` with an empty `HOME` (exit status 0).

`make signoff` rebuilds both revisions of both levels from an empty
`build/` to GDS and signs each off whole: the slice, its closure ECO and
views; the top on those views; the ECO revision's slice and top as ECOs on
those routed levels (`flow/eco.mk`); and the project's own checks on the
final netlists of each revision (`make own-checks`, `make own-checks-eco`).
`flow/scripts/signoff_all.sh` runs these parts side by side where their
inputs allow, each at a fixed thread count (flows 8 threads, the slice's
ECO 6, sign-off runs 4 beside others, the revised top's sign-off 8), with
a log each in `build/logs/signoff`; `make signoff-serial` runs them one
after another. In run 032 (commit `9bccaee`, on this 15-core machine) it
took 2 hours 48 minutes: the base slice's flow, closure ECO and views 21
minutes, then side by side its sign-off (20), the base top's flow (35) and
the slice's ECO (27); the revised slice's sign-off 19, the base top's
sign-off 89 (at 4 threads, most of it DRC), the top's ECO 51 and the
revised top's sign-off 47; the own checks 12 and 11 minutes.
`make handoff` writes the hand-off views of both levels of both revisions
(GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, and a stand-alone SDC
per mode and corner): the base revision's into `build/handoff`, the ECO
revision's into `build/handoff/eco`. `make signoff-slice`, `make
signoff-top`, `make signoff-eco` and `make own-checks` run its parts.
`make place-slice`, `make grt-slice` and, for the top, `make abstract-slice
synth-top place-top` build the placed databases under `build/`.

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
  resizes the cells of failing setup paths on the extracted parasitics,
  and the closure ECO stage repairs slew and hold, as for the base. Where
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
and FF, SLVT share, and the floorplan checks); they are in `scripts/` with
make targets in `flow/checks.mk`, and `make own-checks` runs them on the
final netlists. Each was seen to fail on a bad input (`make
test-own-checks`, and the floorplan checks' cases in CI).

## Known limits

A slice holds at most 128 words per trie level (headers included) and 256
distinct rule vectors per trie. A slice of 384 host (S,G) rules with distinct
sources does not fit; see the specification's capacity limits.
