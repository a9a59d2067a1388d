Run 008: the slice's CI target
==============================

``make ci-slice`` ran from an empty build folder at 8 threads: synthesis,
the floorplan, global placement, the constraint and placement checks in
both modes, and the floorplan checker. Commit: scripts first committed in 89aa909. It took
2 min 3 s, of which global placement took 39 s.

The constraint and placement checks passed in both modes. A first run had
failed ``check_power_grid`` on every cell::

    [WARNING PSM-0039] Unconnected instance g_vector\[0\].u_vector.word\[48\]$_DFF_P_/VDD ...
    [ERROR PSM-0069] Check connectivity failed on VDD.

Cells are not on their rows before legalization, so after global placement
the grid check now judges the grid and the SRAMs only, and cells are judged
from detailed placement on.

The floorplan checker passed every item but utilization (19.34% against
52% +- 1), so the target ends with exit status 2. That miss is run 005's
and stays listed until the target or the SRAM arrangement changes.

The checks were each seen to fail on bad inputs (``make
test-slice-checks``, 9 cases): a rotated SRAM, a west pin moved to the east
edge, ``clk`` moved to the west edge, a plain flop added, a missing
database, a constraint file with an unmatched port and an output without a
delay (tests/cases/mrl_slice_bad.sdc), two overlapping SRAMs and a flop
with its VDD pin disconnected. Each failed the item it was meant to, and
the good database passed the constraint and placement checks.
