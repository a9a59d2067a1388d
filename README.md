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

![The placed slice, run 009](runs/img/mrl_slice_place.png)

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, and the review findings in `doc/design_review.rst`. Run
records are in `runs/`.

## Status

The RTL, the reference model and the testbench are complete, and both levels
are placed with their real clock. Scan chains are stitched at both levels.
The slice has been built to GDS with its hand-off views and judged by one
whole `signoff` run (run 017): 24 checks pass, among them routing, DRC, LVS,
IR drop, gate-level simulation, equivalence and crossings, and four are open.
The top has not been routed. Nothing is signed off yet. The figures below are
from the runs named, on the commits named.

| target | required | measured | run, commit |
|---|---|---|---|
| core clock at SS, slice placed | 1.0 GHz, WNS at least -50 ps | +73.7 ps (ideal clocks) | run 009, 89aa909 |
| slice sign-off, whole run | SIGNOFF PASS | FAIL: 24 checks pass; hold at FF -4.6 ps on 15 port paths, clock-pin slew, port skew 52.3 ps against 50, test_mode slew | run 017, 8b8c1ea |
| slice setup at SS, routed | slack at least 0 | +20.1 ps (sign-off's extraction; SRAM paths are estimates) | run 017, 8b8c1ea |
| core clock at SS, top trial route | 1.0 GHz | -9.3 ps after repair (ideal clocks) | run 013, 3535e82 |
| latency | at most 26 cycles | 25 cycles | bench `test=workload`, 3b3f28e |
| lookup slot use under writes | at least 1.0 | 1.0 (1,993 lookups and 39 writes in 2,032 cycles) | bench `test=workload`, 3b3f28e |
| bench on RTL | every run passes | 11 of 11 pass | sign-off bench check, 3b3f28e |
| mutants, top | 85% of all, 70% of control | 29 of 30, 20 of 20 | sign-off mutants check, 3b3f28e |
| mutants, slice | 85% of all, 70% of control | 28 of 30, 19 of 20 | sign-off mutants check, 3b3f28e |
| slice utilization | 52% | 20.4%, open | run 009, 89aa909 |
| slice outline | near-square | 162.0 x 149.3 um core, aspect 1.085 | run 009, 89aa909 |
| top channels | at most 12 um | 5 um between columns, 10 um between rows | run 013, f0f0b54 |
| clock insertion, skew | 600 ps, 100 ps | slice alone: 324 ps mean, 136 ps spread at SS, over its 230 ps and 50 ps budget; top not built | runs 015, 017 |
| scan chains | every flop but the reset synchronizers | slice 4 chains of 505 or 506, top 9 chains, shift simulation passes on the placed netlists | run 014; top at 70729d1 |
| SLVT share | at most 32% | slice 0% (LVT 4.5%); top not routed | run 017, 8b8c1ea |
| static IR drop | 3% (slice 0.8%, top 2.2%) | slice 0.43% (estimate: SRAM power from typical-only views); top not measured | run 017, 8b8c1ea |

Closed: the function at RTL (bench and coverage), the slice's placement
timing with scan flops, clock gates, OCV and SRAM derates, the top's
floorplan and placement, and the early sign-off of both levels' constraints.

Open: the slice's 52% utilization cannot be reached, because the RTL's cells
take a third of the area that the plan assumed and the 22 SRAM columns bind
the outline (see the specification's floorplan and `signoff/pending`). The
slice's clock tree misses its share of the insertion and skew budget, and its
sign-off misses are listed in `signoff/pending` with their causes; the flow
changes that answer them have run only through global placement. The top's
clock tree, routing, GDS and whole sign-off run come next, then RTL freeze. The project's own
scripts for what `signoff` does not measure (four-state simulation, scan
shift, flat timing and clock, SLVT share, floorplan checks) are in
`scripts/` with make targets in `flow/checks.mk`; they wait for final
netlists.

## Required tools

The design is judged by the installed `signoff` command, which is the
project's sign-off; only its SIGNOFF PASS counts as signed off. The flow uses
OpenROAD-flow-scripts at `$FLOW_HOME` with its ASAP7 platform, Yosys (with
`read_slang`), OpenROAD, Verilator and KLayout as installed on the build
machine, and Python 3 with pytest.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the model's tests, the bench and mutants at both levels through
`signoff`, the slice's flow through global placement with its floorplan and
constraint checks, and `signoff run --early` on the placed slice and on the
top's synthesized netlist. `make place-slice`, `make grt-slice` and, for the
top, `make abstract-slice synth-top place-top` build the placed databases
under `build/`.

## Known limits

A slice holds at most 128 words per trie level (headers included) and 256
distinct rule vectors per trie. A slice of 384 host (S,G) rules with distinct
sources does not fit; see the specification's capacity limits.
