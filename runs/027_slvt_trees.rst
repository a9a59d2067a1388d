Run 027: SLVT register trees and the M6 pairs centred
=====================================================

Run 026 left the slices' latest sinks near 626 ps from the top's clock pin at
SS and an IR hot spot in the slice's top row. Commit ``7a1ae5e`` builds the
slice's and the top's register trees, the trunk and the H-tree from SLVT
buffers (about 16% faster than LVT at SS), uses BUFx12f leaves in place of
BUFx8 (faster at every load that a leaf sees), centres the slice's M6 pairs
on its core, and gives the top's tree builder ``reg_clk`` again. The slice
was built from its synthesis (6 threads, 16.5 minutes), its closure ECO
changed nothing (setup +36.9 ps, hold +4.6 ps on the flow's extraction),
and the top was built on its views.

Slice clock, from the pin (the views):

==========  =======================  =======================
corner      run 026 (LVT)            run 027 (SLVT)
==========  =======================  =======================
SS          234.5 / 264.4 / 291.8    207.1 / 246.2 / 264.6
TT          181.3 / 208.2 / 230.8    171.7 / 202.6 / 219.1
FF          151.2 / 176.4 / 195.9    153.4 / 179.9 / 199.1
==========  =======================  =======================

(earliest / mean / latest sink, ps). The spread stays at 45 to 58 ps.

``signoff run signoff/mrl_slice.toml``::

    FAIL  ir  0 of 2 items passed
          fail drop/VDD: 0.95486 % (at most 0.8), 6.68 mV at hold4831 (113.697, 176.85)
          fail drop/VSS: 1.0409 % (at most 0.8), 7.29 mV at clk_sram_6867 (113.67, 198.72)
    SIGNOFF FAIL mrl_slice (not signed off): 27 passed; failed: ir, record

Setup +35.7 ps at SS, hold +6.3 ps at FF, power 93.6 mW. Centring the M6
pairs did not move the drop. The map shows why: every point over 0.8% lies
in the pin channel between columns E and F (x 110 to 117 um), at y = 40,
90, 180 and 200 um, where drops reach 4.7 to 7.3 mV against 0.05 mV or less
in the other channels. The M5 pairs were 5.4 um apart, and the channel's
only pair sits at x = 114.8 um, so its rows reached it through up to 5 um of
M1 and M2 rail (about 28 ohm/um together) under the clock and hold buffers
that the tree and hold repair put there. The next run halves the M5 pitch
to 2.7 um.

The top on these views (SLVT trunk, H-tree and groups, RVT delay chains,
8 threads, 49 minutes), judged with ``signoff run --only
parasitics,slack,clocks,electrical,ir`` and the own flat clock check:

===========================  ==========================================
item                         run 027
===========================  ==========================================
slice pins after the tree    285 to 289 ps at SS (estimate)
top setup at SS, hold        +53.0 ps, +12.0 ps
port skew at FF              58.3 ps against 50, the merge's result
                             registers 58 ps after the mean
flat insertion, SS           587.7 ps at ``u_merge.res_data[48]`` (passes)
flat skew, SS                78.0 ps (passes)
flat insertion, FF           424.6 ps (passes)
flat skew, FF                122.9 ps, a dispatch register to a slice's
                             SRAM clock pin
===========================  ==========================================

The groups are balanced at SS through chains of RVT BUFx2, while the trees
around them are SLVT. At FF the west group came early and the merge late
against the slices, so the chains become SLVT too. The top's IR check
could not run, because it reads the slice's whole sign-off report from
``build/signoff/slice-full``, which only ``make signoff-slice`` writes.
Global routing again dropped the double-spacing rule on the four column
nets.
