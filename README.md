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
it is to be applied as an ECO on the routed base.

![The routed top with its eight slices, run 028: M2 to M7](runs/img/mrl_top_route.png)

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the integration notes in `doc/integration.rst`, and the
review findings in `doc/design_review.rst`. Run records are in `runs/`.

## Status

Closure (issue 8) is under way, and the late change's RTL, bench and
sign-off configurations (issue 9) are written; its ECO on the routed
databases is not yet applied. The RTL is frozen at commit `b46ceb4` with
two changes since, both in the top, each with its reason (see the
specification's RTL freeze).

Run 028 built the slice from its synthesis on its new 52% outline and the
top on the slice's views, both at commit `23ca603` (the closure ECO's
don't-use list was added in `c9422d2`, after it ran), each judged by a
whole `signoff run`, with the own checks on the final netlists. It is
not yet the one uninterrupted `make signoff` from a clean checkout that
closure asks for: the slice and the top were built and signed off in turn
from the same build folder. The figures below are run 028's unless a row
says otherwise; the records are in `runs/`.

| target | required | base revision | ECO revision | run, commit |
|---|---|---|---|---|
| slice sign-off, whole run | SIGNOFF PASS | SIGNOFF PASS (28 checks) | not built | 028, 23ca603 |
| top sign-off, whole run | SIGNOFF PASS | SIGNOFF PASS (30 checks), on the run after its stale pending rows were removed | not built | 028, 23ca603 |
| setup at SS / hold at FF, routed | slack at least 0 | slice +34.2 / +7.6 ps; top +108.6 / +12.0 ps | not built | 028 |
| flat timing, both modes, SS and FF | slack at least 0 | setup +65.8 ps, hold +38.3 ps at SS; hold +7.6 ps at FF | not built | 028, own check |
| clock insertion from `clk` (flat) | at most 600 ps | 581.8 ps SS, 478.6 ps TT, 425.5 ps FF | not built | 028, own check |
| clock skew (flat) | at most 100 ps | 62.2 ps SS, 63.5 ps TT, 84.5 ps FF | not built | 028, own check |
| port skew at the port registers | within 50 ps | passes at SS, TT and FF, both levels | not built | 028, sign-off |
| slice utilization | 52% (50 to 54%) | 51.81% routed | not built | 028, own check and sign-off |
| slice outline | near-square | 182.20 x 200.07 um die (36,452 um2), core aspect 1.099 | frozen | 028 |
| top channels | at most 12 um | 4.96 to 10.21 um | frozen | 028, own check |
| static IR drop | 3% (slice 0.8%, top 2.2%) | slice 0.51%; top 1.45% VDD, 1.39% VSS (estimates: SRAM power from typical-only views) | not built | 028 |
| SLVT share | at most 32% | 2.49% slice, 4.77% top, 2.62% in all | not built | 028, own check |
| latency | at most 26 cycles | 25 cycles | 25 cycles | bench, 028 |
| lookup rate under sustained writes | one lookup a cycle, less one slot per write | 1,993 lookups in 2,032 cycles with 39 writes | 991 lookups per 1,000 cycles with 66 writes (10 stalls) | bench, 028; ECO bench `eco_rate`, f2d2a48 |
| bench on RTL | every run passes | 16 of 16 at the top | 16 of 16 at the top | sign-off bench, 028; CI |
| coverage, mutants | 90% lines and branches; 85% and 70% | pass at both levels | pass at both levels (top: 28 of 30, 19 of 20); survivors listed below | sign-off, 028; CI |
| four-state simulation, scan shift | no unknown control output; every chain shifts | RTL and final netlists pass; slice 4 chains, top 10 chains (17,515 scan flops) | not built | 028, own checks |
| cells | about 20,000 a slice, 10,000 at the top (estimate) | slice 7,799 synthesized, 12,107 placed; top 4,080 and 6,182; all 66,472 and 103,038 | not built | 028, sign-off size and placement |

The planned size is corrected to what was built: at `RULES_PER_SLICE` = 512
the slice synthesizes to 7,799 cells, well under the requirements' estimate
of 20,000. The locked `cells` limit is a ceiling at twice each level's
estimate, which the design keeps.

Open:

- One uninterrupted `make signoff` from a clean checkout at the closure
  commit, with its time per level recorded.
- The late change as an ECO on run 028's routed slice and top, its
  equivalence proof and moved-instance count, both revisions' sign-off,
  and release 1.0.
- Surviving mutants, each argued equivalent at the top's pins: the
  slice's `req_valid_out` stuck at 1 (empty slots are looked up, the tables
  are untouched), and in the ECO revision the dispatch unit's
  `write_pending` stuck at 1 and slice 3's `vectors_read` reset value. A
  slice-level bench would catch the first. The ECO bench's case holds items
  on 5 of the 8 vector SRAMs of a slice, so a write-in-a-read-cycle mutant
  on the other three would survive.
- The trunk's and H-tree's double-spacing rule is dropped by global routing
  on the four column nets (runs 026 to 028).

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
slice and on the top's synthesized netlist. It took 29 minutes on this
machine at `e29181f`.

`make signoff` rebuilds both levels from an empty `build/` to GDS (the
slice, its closure ECO, its views, then the top on those views), runs
`signoff run` whole on each, and runs the project's own checks on the final
netlists. In run 028 its parts took 17 minutes for the slice's flow, 12 for
its closure ECO and views, 15 for its sign-off, 41 for the top's flow and
53 for its sign-off, on 6 to 12 threads. `make handoff` writes the
hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF,
netlist, SPEF, and a stand-alone SDC per mode and corner) into
`build/handoff`. `make signoff-slice`, `make signoff-top` and
`make own-checks` run its parts. `make place-slice`, `make grt-slice` and,
for the top, `make abstract-slice synth-top place-top` build the placed
databases under `build/`.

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
