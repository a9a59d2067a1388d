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

![The routed top with its eight slices, run 021: M2 to M6](runs/img/mrl_top_route.png)

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, and the review findings in `doc/design_review.rst`. Run
records are in `runs/`.

## Status

First full pass (issue 3). The RTL is frozen at commit `b46ceb4` (see the
specification's RTL freeze). `make signoff` built both levels to GDS from an
empty `build/` and judged each by a whole `signoff` run in both modes at
every corner (run 020); the top, whose final netlist that run could not
read, was rebuilt on run 020's slice and judged again with the own checks
(run 021, DRC not recorded). Nothing is signed off yet. The figures below
are from the runs named, on the commits named; the records are in `runs/`.

| target | required | measured | run, commit |
|---|---|---|---|
| slice sign-off, whole run | SIGNOFF PASS | FAIL: 24 checks pass; one output buffer at 325.8 ps against 320 (pending); a stale pending row for clock slew, now removed | run 020 (`make signoff`), 03d541a |
| slice setup at SS / hold at FF, routed | slack at least 0 | +6.2 ps / +7.3 ps (sign-off's extraction; SRAM paths are estimates) | run 020, 03d541a |
| top sign-off, whole run | SIGNOFF PASS | FAIL: 19 checks pass, setup and hold among them (+10.8 ps at SS, +5.9 ps at FF); IR drop, port skew, clock slew, electrical slew, equiv and rtl (the slices' scan inputs), levels and record open; structure and crossings pass on the same build with the entries since added; DRC not recorded (its own run had not finished); in run 020 the top's DRC failed on the clock rule's 0.064 um width (M6.W.3, M7.W.3) | run 021, 5fada9b |
| latency | at most 26 cycles | 25 cycles | bench `test=workload`, 3b3f28e |
| lookup slot use under writes | at least 1.0 | 1.0 (1,993 lookups and 39 writes in 2,032 cycles) | bench `test=workload`, 3b3f28e |
| bench on RTL | every run passes | 11 of 11 pass | sign-off bench check, run 020 |
| coverage | 90% of lines and branches | slice 100% and 100%, top 100% and 98.2% | sign-off coverage check, run 020; in CI |
| mutants | 85% of all, 70% of control | slice 29 of 30 and 20 of 20; top 29 of 30 and 20 of 20 | sign-off mutants check, run 020 |
| slice utilization | 52% | 25.3% routed, open (pending) | run 020, 03d541a |
| slice outline | near-square | 164.16 x 151.47 um die, core aspect 1.085 | run 020, 03d541a |
| top channels | at most 12 um | 4.99 to 10.14 um | run 021, own floorplan check |
| flat timing, both modes, SS and FF | slack at least 0 | setup +10.8 ps (SS), hold -20.6 ps on 29 port paths at SS (open), +5.8 ps at FF | run 021, own flat timing check |
| four-state simulation, scan shift | no unknown control output; every chain shifts | RTL and final netlists pass; slice 4 chains and top 9 chains (17,515 scan flops) shift | run 021, own checks |
| clock insertion, skew | 600 ps, 100 ps | 840.0 ps and 241.2 ps at SS, 551.4 ps and 206.4 ps at FF, open | run 021, own flat clock check |
| SLVT share | at most 32% | 0% at both levels (LVT 4.0% slice, 5.3% top) | run 021, own SLVT check |
| static IR drop | 3% (slice 0.8%, top 2.2%) | slice 0.43%; top 5.25% VDD and 5.99% VSS, open (estimates: SRAM power from typical-only views) | runs 020, 021 |

Closed at the slice: routing, DRC, LVS, equivalence, gate-level
simulation, crossings, IR drop, clock slew and port skew, setup and hold at
every corner. Closed at both levels: the function at RTL (bench, coverage,
mutants).

Open, each listed in `signoff/pending` with its figure and cause:

- The slice's 52% utilization cannot be reached: the RTL's cells take a
  third of the area that the plan assumed, and the 22 SRAM columns bind the
  outline (see the specification's floorplan).
- One output buffer of the slice at 325.8 ps of slew against 320.
- At the top (run 021): DRC (the clock rule's 0.064 um width is an even
  multiple of M6's and M7's minimum, which the deck forbids, run 020); IR
  drop of 5.25% and 5.99% against 2.2%; port skew
  of 83 to 97 ps against 50 and clock-pin slew of 172 ps, both from the east
  register tree; 41 pins over the slew limit on the write and slot buses;
  equivalence and RTL comparison on the slices' scan inputs, which the top's
  chains join only at layout; the level check, which waits for the slice to
  pass; the record.
- Flat: insertion 840 ps and skew 241 ps at SS; hold at SS on 29 port paths.
- The clock: the slice's tree takes 290 ps from its pin to the mean register
  at SS, against a budget of 230, and the top's trunk and H-tree take about
  360 ps to the slice pins on estimated wires, against 300.

The project's own scripts for what `signoff` does not measure (four-state
simulation, scan shift, flat timing and clock, SLVT share, floorplan checks)
are in `scripts/` with make targets in `flow/checks.mk`; `make signoff` runs
them on the final netlists after the two sign-off runs. Each was seen to
fail on a bad input (`make test-own-checks`). Run 021's results are above.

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
slice, its views, then the top on those views), runs `signoff run` whole on
each, and runs the project's own checks on the final netlists; it takes
about three hours on 8 threads. `make signoff-slice`, `make signoff-top` and
`make own-checks` run its parts. `make place-slice`, `make grt-slice` and,
for the top, `make abstract-slice synth-top place-top` build the placed
databases under `build/`.

## Known limits

A slice holds at most 128 words per trie level (headers included) and 256
distinct rule vectors per trie. A slice of 384 host (S,G) rules with distinct
sources does not fit; see the specification's capacity limits.
