Run 012: width of the column channels
=====================================

The top was placed and globally routed with run 010's abstract (R = 512)
and column channels of 8 um, then of 5 um, all else equal. The row channel
stayed at 10 um. Commit: scripts first committed in 3535e82. Figures are at SS with ideal clocks
and the trial route is resistance-aware.

===============================  ==============  ==============
figure                           8 um channels   5 um channels
===============================  ==============  ==============
die (um)                         714.9 x 315.4   705.8 x 315.4
cells in the column channels     70, 8.5 um2     46, 5.6 um2
slice to slice setup (ps)        +349.7          +352.0
slice to slice hold (ps)         +173.6          +172.0
placed WNS / TNS (ps)            -8.7 / -8.7     -45.6 / -109.6
trial route WNS / TNS (ps)       -10.8 / -18.4   -75.0 / -189.6
trial route wire length (um)     115,623         134,673
route overflow                   0               0
===============================  ==============  ==============

The column channels hold only the ``slice_id`` tie cells and a few
repeaters. The 1,512 joins between neighbouring slices keep +58.6 ps of
hold at the fast corner (FF view of the slice, ideal clocks) with no hold
buffer, which leaves +28.6 ps once the 30 ps skew budget between slice clock
pins is taken. The joins need straight wires and the 1 um row halos, and
5 um leaves 3 um of rows for later buffers.

The second placement's misses at the trial route are the core's
synchronous reset to the merge (-75.0 ps) and one hop of the delay line's
free stages (-4.0 ps). Both run along the row channel and cross no column
channel. In that placement the west strip's logic spread over the whole
strip height instead of gathering beside the pins, and placement wire
length rose 20%. The channels were kept at 5 um. How far the placer's
spread moves from one floorplan to the next is an open item, since two runs
do not separate it from the change.
