Run 026: the slice at 52% and its designed clock tree
=====================================================

Utilization is now counted as the flow counts it, every placed cell, tap and
SRAM over the core. ``outline.py --cell-area 1920`` (the first full pass's
1,740 um2 of cells and 180 um2 of taps) gives a core of 180.04 x 197.91 um,
as narrow as the aspect limit of 1.1 allows. The pin channels grow from 4.7
to 7.71 um and the band channel from 22 to 70.56 um.

The stock tree of run 023 spread the slice's sinks over 101 ps at SS, 298 to
399 ps from the port with its driver, because the tree builder balanced every
branch to the deepest gated one with up to six delay buffers at the root. The
slice's tree is now built by ``register_tree.tcl`` (commit ``a34c65d``):
root, centre, taps, a clock gate or a free buffer, and leaves, each level
clustered by place. It was built three times on the trial placement of the
new outline (same placement, full flow to extraction each time, 8 threads,
17.5 minutes from floorplan):

=====================================  =======================  ======================
tree                                   SS, from the port (ps)   FF, from the port (ps)
=====================================  =======================  ======================
stock (run 023)                        298 to 399, mean 342     not measured
gates loaded with their leaves         214 to 315, mean 263     136 to 203
gate drives one branch buffer          228 to 300, mean 265     146 to 206
free leaves grouped within 40 um       246 to 303, mean 276     156 to 201
=====================================  =======================  ======================

A gate loaded with its leaves took 74 to 82 ps at SS against 30 ps with a
single branch buffer as its load, and the load differed from gate to gate.
The free registers' branches spanned up to 120 um and were the latest sinks
until their leaves were grouped within 40 um. Two attempts to balance further
were judged on the same database and dropped: resizing the tree's buffers on
the extracted wires toward the sinks' mean moved the latest sink from 300 to
314 ps, and limiting a tap's span to 60 um gave 23 taps on one centre buffer.

The last tree went through the flow as run 026 (the views from the slice
pin, with no port driver):

==========  =========  ========  ========  ======
corner      earliest   mean      latest    spread
==========  =========  ========  ========  ======
SS          234.5      264.4     291.8     57.3
TT          181.3      208.2     230.8     49.5
FF          151.2      176.4     195.9     44.7
==========  =========  ========  ========  ======

``signoff run signoff/mrl_slice.toml``::

    FAIL  ir  0 of 2 items passed
          fail drop/VDD: 0.86986 % (at most 0.8), 6.09 mV at clk_sram_6867 (113.67, 198.99)
          fail drop/VSS: 0.99157 % (at most 0.8), 6.94 mV at clk_sram_6867 (113.67, 198.72)
    SIGNOFF FAIL mrl_slice (not signed off): 27 passed; failed: ir, record

Setup +21.0 ps at SS, hold +9.4 ps, the die 36,452 um2 (the goal passes),
52% at global route, power 93.4 mW. The drop lies in the top row of the pin
channel between columns E and F, where an SRAM's clock buffer and a free
branch sit 2.9 um above the last M6 pair: the pairs started 0.5 um from the
core's bottom edge. Only 38 points of the whole VSS map exceed 0.8%, all in
that spot. record fails because the outline changed.

The top was built on these views (LVT trunk and H-tree, its register groups
in the new form, 8 threads, 45 minutes) and judged with ``signoff run
--only parasitics,slack,clocks`` and the own flat clock check:

===========================  ==========================================
item                         run 026
===========================  ==========================================
slice pins after the tree    330 to 334 ps at SS (estimate)
flat insertion, SS           663.2 ps at ``u_dispatch.wr_addr[15]``
flat skew, SS                81.5 ps (passes)
flat insertion, FF           432.9 ps (passes)
flat skew, FF                90.9 ps (passes)
top setup at SS              +35.7 ps
top hold                     -34.8 ps at FF, on ``reg_clk`` registers
===========================  ==========================================

Global routing needed 118 extra iterations and dropped the double-spacing
rule on the four column nets. The tree builder was given only ``clk``
(``CTS_ARGS``), so ``reg_clk`` drove its 203 registers with no tree (1.2 ns
of slew) and missed hold. The latest sink of the whole design is a west
strip register, which the group balance on estimated wires put 17 to 86 ps
after the slices' mean at extraction.

The next run moves the slice and top trees to SLVT buffers and BUFx12f
leaves in place of BUFx8 (faster at every load), centres the M6 pairs on the
core, and gives the tree builder ``reg_clk`` again.
