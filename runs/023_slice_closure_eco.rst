Run 023: the slice's closure ECO on run 022's routed slice
==========================================================

Run 022's slice signed off but for one output buffer: ``output284``, a
BUFx2 port buffer, drove ``req_grp_out[4]`` through 143 um of routed wire to
the east edge at 325.8 ps of slew against 320 at SS. Repair had kept it
inside its 20% margin on estimated wires. Nine other drivers of the
feed-through outputs were within 10% of the limit.

The closure ECO (``flow/mrl_slice/eco_closure.tcl``, ``make eco-slice``)
reads the finished ``base`` variant with its extracted parasitics, upsizes
every driver whose net has a pin within ``ECO_SLEW_MARGIN`` (10%) of its
slew limit at SS in either mode, legalises the resized cells alone, routes
their nets again, extracts, and repeats while a rerouted net has crossed
the margin. It writes the ``closure`` variant, from which the stock finish
stages write the final database, SPEF and GDS. It ran on a copy of run
022's slice, 4 threads.

Round 1 upsized nine BUFx2 to BUFx3 (slews on the ECO's own estimate
before routing)::

    output284 req_grp_out[4]   325.8 -> 223.2 ps
    output288 req_grp_out[8]   317.5 -> 217.7 ps
    input221  net220           311.4 -> 233.4 ps
    output287 req_grp_out[7]   310.7 -> 212.6 ps
    output265 req_grp_out[12]  310.7 -> 212.4 ps
    place3718 net3717          307.7 -> 231.0 ps
    output298 req_src_out[17]  294.8 -> 202.1 ps
    output266 req_grp_out[13]  290.6 -> 198.1 ps
    output319 req_src_out[7]   288.1 -> 197.9 ps

and routed 18 nets again. The extraction then put ``output297`` (a
neighbour the router had moved) at 321.3 ps, and round 2 upsized it and
routed 2 nets again.

Sign-off of the closure variant, whole, both modes, every corner::

    SIGNOFF PASS mrl_slice

=========================  ===============  ===============
figure                     run 022 (base)   run 023 (ECO)
=========================  ===============  ===============
verdict                    OPEN             PASS
worst pin slew at SS       325.8 ps         282.1 ps
setup at SS                +6.2 ps          +13.3 ps
hold at FF                 +7.3 ps          +7.4 ps
cell area                  1,737.2 um2      1,737.4 um2
IR drop                    0.43%            0.43%
clock skew, port skew      96.9, 36.4 ps    96.5, 36.4 ps
DRC, router violations     0, 0             0, 0
=========================  ===============  ===============

The top has not yet been built on this slice's views, so the top's level
check still reads run 022's slice.
