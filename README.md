# Cashel-MRL

Cashel-MRL is the multicast (S,G) route lookup engine of a router ASIC. It
takes one 84-bit request per cycle (IPv4 source and group, ingress interface,
tag), searches the rules held in eight identical rule slices, and returns a
56-bit result 25 cycles later: the first matching rule's number, its result
word (expected interface, replication list, flags) and the RPF check. Tables
are written through an asynchronous register port, one lookup slot per write.
It is built for ASAP7 at 1.0 GHz as eight hardened `mrl_slice` blocks and the
`mrl_top` level that places them in a 2x4 array. With `RULES_PER_SLICE` at
512 the design holds 4,096 rules in 176 SRAMs.

![The routed slice, run 018: M2 to M6](runs/img/mrl_slice_route.png)

![The routed top with its eight slices, run 022: M2 to M6](runs/img/mrl_top_route.png)

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, and the review findings in `doc/design_review.rst`. Run
records are in `runs/`.

## Status

First full pass done (issue 3), closure under way. The RTL is frozen at
commit `b46ceb4` (see the specification's RTL freeze), with one change
since, in `mrl_top` alone (`35008f1`: the top's own flops on a scan chain
of their own, for the equivalence checks). Run 022 built both levels from
an empty `build/` with `make signoff` in its parts (the top continued from
its placed database after a fix to the clock tree script) and judged each
by a whole `signoff` run in both modes at every corner, with the own checks
on the final netlists. Run 023 is the slice's closure ECO on run 022's
routed slice, which signs off. Runs 024 and 025 rebuilt the top on run
022's slice with the answers to run 022 (grid, slew margin, and in run 025
a clock balance on the tree's extracted wire values). The top has not yet
been built on the ECO's slice, so nothing is signed off as a whole. The figures below are
from the runs named, on the commits named; the records are in `runs/`.

| target | required | measured | run, commit |
|---|---|---|---|
| slice sign-off, whole run | SIGNOFF PASS | PASS (every check) after the closure ECO; before it, OPEN on one output buffer's slew (325.8 ps against 320) | run 023 (ECO on run 022's slice); run 022, dfcc688 |
| slice setup at SS / hold at FF, routed | slack at least 0 | +13.3 ps / +7.4 ps (sign-off's extraction; SRAM paths are estimates) | run 023 |
| top sign-off, whole run | SIGNOFF PASS | FAIL (25 checks pass): LVS, equiv and rtl, IR drop, pin and clock slew, setup and hold in both modes at every corner, power, bench, coverage and mutants pass; open: port skew (52.5 ps at SS against 50), levels, record; DRC passes (on the 455 of 2,272 windows that the command drew) | run 025, fc309cb |
| top setup at SS / hold at FF, routed | slack at least 0 | +59.8 ps / +10.4 ps (hold at SS +16.8 ps) | run 025, fc309cb |
| latency | at most 26 cycles | 25 cycles | sign-off bench, run 022 |
| lookup slot use under writes | at least 1.0 | 1.0 (1,993 lookups and 39 writes in 2,032 cycles) | sign-off goal, run 022 |
| bench on RTL | every run passes | 15 of 15 pass at the top | sign-off bench check, run 022 |
| coverage | 90% of lines and branches | slice 100% and 100%, top 100% and 98.2% | sign-off coverage, runs 022 and 023; in CI |
| mutants | 85% of all, 70% of control | 96.7% of all and 100% of control at each level | sign-off mutants, runs 022 and 023 |
| slice utilization | 52% | 25.3% routed, open (pending) | run 022, own floorplan check |
| slice outline | near-square | 164.16 x 151.47 um die, core aspect 1.085 | run 022 |
| top channels | at most 12 um | 4.99 to 10.14 um | run 022, own floorplan check |
| flat timing, both modes, SS and FF | slack at least 0 | setup +57.6 ps and hold +16.8 ps at SS, setup +311.0 ps and hold +10.4 ps at FF; shift passes | run 025, own flat timing check |
| four-state simulation, scan shift | no unknown control output; every chain shifts | RTL and final netlists pass; slice 4 chains and top 10 chains (17,515 scan flops) shift | run 025, own checks |
| clock insertion, skew | 600 ps, 100 ps | 717.7 ps and 121.5 ps at SS (open), 454.1 ps and 100.1 ps at FF (skew open) | run 025, own flat clock check |
| SLVT share | at most 32% | 0% at both levels (4,641 LVT of 113,077 cells) | run 025, own SLVT check |
| static IR drop | 3% (slice 0.8%, top 2.2%) | slice 0.43%; top 1.99% VDD and 1.96% VSS (estimates: SRAM power from typical-only views) | runs 023, 025 |

Closed at the slice (run 023): every sign-off check, routing, DRC, LVS,
equivalence, gate-level simulation, crossings, IR drop, clock slew and
port skew, pin slew, setup and hold at every corner. Closed at the top
(run 025): LVS, routing, equivalence and RTL comparison, crossings, IR
drop, pin and clock slew, setup and hold in both modes at every corner,
port skew at TT and FF, power, the bench, coverage, mutants and the
lookup-rate goal.

Open, each listed in `signoff/pending` with its figure and cause:

- The slice's 52% utilization cannot be reached: the RTL's cells take a
  third of the area that the plan assumed, and the 22 SRAM columns bind the
  outline (see the specification's floorplan).
- At the top (run 025): port skew of 52.5 ps at SS against 50. The
  register groups are balanced on estimated wires (with M6 and M7 at the
  values that the extraction gave the tree), and the merge's registers
  still come 52 ps before the mean. The balance is to move onto the routed
  database.
- The level check, which needs the top rebuilt on the closure ECO's slice;
  the top's record.
- Flat (run 025): insertion 718 ps at SS; skew 122 ps at SS and 100.1 ps
  at FF.
- The clock: the slice's tree takes 290 ps from its pin to the mean register
  at SS, against a budget of 230; the top's trunk and H-tree take 290 ps to
  the slice pins in the extracted layout, against 300.

The project's own scripts for what `signoff` does not measure (four-state
simulation, scan shift, flat timing and clock, SLVT share, floorplan checks)
are in `scripts/` with make targets in `flow/checks.mk`; `make signoff` runs
them on the final netlists after the two sign-off runs. Each was seen to
fail on a bad input (`make test-own-checks`). Run 022's results are above.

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
through `signoff`, the slice's flow through global placement with its
floorplan and constraint checks, and `signoff run --early` on the placed
slice and on the top's synthesized netlist.

`make signoff` rebuilds both levels from an empty `build/` to GDS (the
slice, its closure ECO, its views, then the top on those views), runs
`signoff run` whole on each, and runs the project's own checks on the final
netlists; it took about three hours on 8 threads before the closure ECO
was added (run 020). `make signoff-slice`, `make signoff-top` and
`make own-checks` run its parts. `make place-slice`, `make grt-slice` and,
for the top, `make abstract-slice synth-top place-top` build the placed
databases under `build/`.

The slice's closure ECO (`make eco-slice`) reads the finished `base` variant
with its extracted parasitics and upsizes every driver whose net has a pin
within `ECO_SLEW_MARGIN` of its slew limit at SS. It legalises the resized
cells alone, routes their nets again, extracts, and repeats while the router
has pushed a neighbouring net over its margin, for three rounds at most. It
writes the `closure` variant, whose layout the views, the sign-off and the
own checks read, and its log lists each resized cell with its slews before
and after. A slice with nothing to repair gives an unchanged copy. On run 022's
routed slice (run 023) it took two rounds and 51 minutes on 4 threads,
most of it in detailed routing.

## Known limits

A slice holds at most 128 words per trie level (headers included) and 256
distinct rule vectors per trie. A slice of 384 host (S,G) rules with distinct
sources does not fit; see the specification's capacity limits.
