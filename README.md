# Cashel-MRL

Cashel-MRL is the multicast (S,G) route lookup engine of a router ASIC. It
takes one 84-bit request per cycle (IPv4 source and group, ingress interface,
tag), searches 3,072 rules held in eight identical rule slices, and returns a
56-bit result 25 cycles later: the first matching rule's number, its result
word (expected interface, replication list, flags) and the RPF check. Tables
are written through an asynchronous register port, one lookup slot per write.
It is built for ASAP7 at 1.0 GHz as eight hardened `mrl_slice` blocks (20
SRAMs each) and the `mrl_top` level that places them in a 2x4 array.

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, and the review findings in `doc/design_review.rst`.

## Status

Work in progress: the RTL, reference model, testbench, constraints and the
slice's flow through placement are being brought up. Nothing is signed off.

| target | required | measured | run, commit |
|---|---|---|---|
| core clock at SS | 1.0 GHz | not yet measured | |
| latency | at most 26 cycles | not yet measured | |
| lookup slot use under writes | 1.0 | not yet measured | |
| slice utilization | 52% | not yet measured | |
| top channels | at most 12 um | not yet measured | |
| clock insertion, skew | 600 ps, 100 ps | not yet measured | |
| SLVT share | at most 32% | not yet measured | |
| static IR drop | 3% (slice 0.8%, top 2.2%) | not yet measured | |

## Required tools

The design is judged by the installed `signoff` command, which is the
project's sign-off; only its SIGNOFF PASS counts as signed off. The flow uses
OpenROAD-flow-scripts at `$FLOW_HOME` with the ASAP7 platform, Yosys,
OpenROAD, Verilator and KLayout as installed on the build machine, and
Python 3 with pytest.

## Tests

The test command, which CI runs, is:

    make ci

## Known limits

A slice holds at most 128 words per trie level (headers included) and 256
distinct rule vectors per trie. A slice of 384 host (S,G) rules with distinct
sources does not fit; see the specification's capacity limits.
