Run 002: first synthesis at R = 256, 384 and 512
================================================

The slice was synthesized by the flow (``make synth-slice``, ASAP7 SS
libraries, RVT, the kit's adder map) at each legal ``RULES_PER_SLICE``, and
``mrl_top`` by the same Yosys and ABC steps with the eight slices as black
boxes, from a scratch configuration. Commit: scripts first committed in 89aa909 (RTL as it stood on
landing). Standard cells exclude the SRAMs, and flops exclude the clock gates.

====================  ============  =====  ===========  ======  ===========
design                standard      flops  clock gates  SRAMs   cell area
                      cells                                     (um2)
====================  ============  =====  ===========  ======  ===========
mrl_slice, R = 256    5,928         1,564  44           18      818
mrl_slice, R = 384    6,760         1,794  45           20      936
mrl_slice, R = 512    7,582         2,022  46           22      1,055
mrl_top, own logic    4,289         1,339  26           0       621
====================  ============  =====  ===========  ======  ===========

The whole design comes to 51,700 cells at R = 256, 58,400 at R = 384 and
64,900 at R = 512, against a requirement of about 20,000 a slice and
170,000 in all. R = 512 comes nearest, at 38% of it. Scan swaps flops and
adds no cells; placement buffering added about 15% (run 003), and hold
buffers at the SRAM inputs are still to come.

The top's netlist has its ``mrl_slice`` instances written with parameters,
which OpenSTA does not read (``STA-0171 ... syntax error``). The top's flow
has to read the slice as a macro. With the parameters stripped, the top's
constraints read cleanly in both modes, and the top's worst path at SS
without wires is the 48-bit counter increment in ``mrl_counters``
(``u_counters.count[0][1]`` to ``count[0][42]``, 38 cells of half-adder
ripple and OR trees, 1290 ps against 942 ps, slack -348 ps).
