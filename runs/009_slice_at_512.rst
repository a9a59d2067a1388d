Run 009: the slice at R = 512
=============================

``RULES_PER_SLICE`` became 512 in the RTL, so the flow now builds the slice
with eight vector SRAMs and 22 SRAMs in all. The specification's floorplan
describes the seven columns of R = 384. At R = 512 the fourth vector pair
takes columns G and H of the south band, source level 6 stays in G, facing
east now, and the result SRAM moves to H's north band, facing it across the
G|H channel. Run 004's settings are otherwise unchanged. Commit:
scripts first committed in 89aa909.

Synthesis gave 7,824 standard cells (2,022 flops, 46 clock gates) and
placement 1,543 um2 of cells and taps. As in run 005 the macros bind the
outline::

    $ python3 flow/mrl_slice/outline.py --cell-area 1543.3 --band-gap 22
    macro area         16613.0 um2
    core area          19580.9 um2 = 16613.0 + 1543.3 / 0.52
    the macros bind the outline: a square of 139.93 um is narrower than
    161.96 um of columns with 4.7 um channels, or lower than 127.2 um of bands
    core            162.000 x 149.310 um, aspect 1.085, utilization 20.37%

A square core would leave 35 um between the bands, so the gap was set to
22 um, which keeps the aspect ratio under 1.1. The die is 164.16 x 151.47 um.

=====================  ===========
figure                 R = 512
=====================  ===========
placed WNS (SS)        +73.7 ps
placed TNS             0
trial route WNS        +63.1 ps
trial route TNS        0
hold at SS, ideal      +21.8 ps
route overflow         0 (M6 23.2% used, the most)
utilization            20.37%
=====================  ===========

The worst paths at placement, with the logic depth in cells after the
launching register or port::

    slack  depth  startpoint -> endpoint
     73.7      5  slice_id[1] -> u_write.stage[0]$_SDFFE_PP0P_/D
    138.5     10  g_vector[0].u_vector.word[85]$_DFF_P_/QN -> g_vector[0].u_find_first.index[0]$_DFF_P_/D
    176.3     11  u_group_trie.g_level[4].u_level.quad_q[3]$_DFF_P_/QN -> u_group_trie.g_level[4].u_level.u_sram.u_ram/addr_in[6]
    100.2      3  u_chain.res_rule_out[10]$_DFF_P_/QN -> res_rule_out[10]

The floorplan checker passed every item but utilization, and ``make
ci-slice`` took 3 min 19 s with the same result. ``make test-slice-checks``
passed its 9 cases on this database, and sign-off's early check with the
proposed port entries of run 006 passed ``lock``, ``placement``,
``exceptions``, ``constrained`` and ``sdc``.

A trial clock tree at R = 512 (``make cts-slice``) read -77.2 ps of setup,
on the write register's clock-gate enable again, and -18.9 ps of hold at
the roots' address pins after repair at SS, with 23.5% utilization.
