Run 005: the slice's outline
============================

The specification's floorplan asks for a near-square slice at 52%
utilization, so the core is the SRAM area plus the standard-cell area at
52%. With the landed RTL at R = 384 (run 004's netlist) placement holds
1,388 um2 of cells and taps::

    $ python3 flow/mrl_slice/outline.py --cell-area 1388.2 --band-gap 17.18
    macro area         13804.0 um2
    cell area           1388.2 um2
    core area          16473.6 um2 = 13804.0 + 1388.2 / 0.52
    the macros bind the outline: a square of 128.35 um is narrower than 145.24 um
    of columns and 4.7 um channels, or lower than 127.2 um of bands
    core            145.260 x 144.450 um, aspect 1.006, utilization 19.34%

A 52% core would be 128.4 um square, while the seven SRAM columns alone are
117.0 um wide and the two bands 127.2 um high. The outline set before the
RTL landed assumed about 3,800 um2 of cells (about 20,000 cells), which
gives 4.7 um channels at 52%, and the RTL has a third of that. The outline
is therefore set by the columns: six pin channels of 4.70 um, and a gap
between the bands of 17.18 um that makes the core square (core 145.26 x
144.45 um, die 147.42 x 146.61 um). Commit: scripts first committed in 89aa909.

The pin channels were not narrowed further. In run 004 each vector pin
channel holds 101 to 114 um2 of cells, 44% of its row area between the
1 um halos, and the SRAMs' 50 ps hold requirement is expected to add
several buffers on each of the 276 SRAM inputs of a vector pair at the fast
corner, which would bring those channels to about 90%. The west and east
channels hold only about 25 um2 each and the band gap is at 19%, but
narrowing those alone would take the core off square.

The placed utilization is 19.3% against the specification's 52%, and the floorplan
checker reports it as a failure. The target stands, so the miss is listed
as pending with the best routable figure, and later runs look for a tighter
arrangement of the SRAMs and channels.
