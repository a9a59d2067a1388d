Run 011: where the delay line goes
==================================

The specification puts the delay line in the west strip and the merge in
the east strip, so its last stage and the merge are a die's width apart.
Four placements of the top at R = 384 (die 647.9 x 305.6 um) compared the
choices, at SS with ideal clocks. Commit: scripts first committed in 3535e82. These runs used the
abstract that run 010 corrected, whose slice outputs read 425 ps early.
None of the delay-line paths below passes a slice output.

==============================  ================  ===============  ===============
placement                       delay line cells  delay line to    worst slack
                                in the row        east strip (ps)  overall (ps)
                                channel
==============================  ================  ===============  ===============
free                            not counted       +438.8           +145.7
free, channels soft-blocked     247 of 506        +582.6           +99.1
all 23 stages in west strip     0                 -519.2           -519.2
stages 0 to 19 in west strip    3 stages          +457.3           +127.8
==============================  ================  ===============  ===============

Left free, the placer strings the stages along the row channel towards the
merge, where the clock trunk is to run. Soft placement blockages over the
channels did not keep them out. A fence region for the delay line made the
global placer diverge::

    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low
    and increasing relative to minimum ...

Held whole in the west strip, the last stage reaches the merge through
14 repeaters over about 650 um, which take 955 ps of the period at SS::

    87.2   87.2 v u_delay_line.g_stage[22].data[19]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    44.8 1042.1 v place1735/Y (BUFx6f_ASAP7_75t_R)
     1.0 1458.6 v u_merge.events[2]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
              -519.2   slack (VIOLATED)

The flow now sets stages 0 to 19 out in the west strip, below the edge
pins, before global placement and holds them there until detailed
placement. The last three stages (``TOP_DELAY_LINE_FREE_STAGES``) are left
to the placer and carry the line across the row channel to the merge, one
cycle a hop. The kept placement's trial global route read +62.4 ps of setup
and +22.4 ps of hold with no overflow.
