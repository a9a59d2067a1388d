Run 019: the top's clock tree on the routed slice's views
=========================================================

Trials of the top's clock tree in the variant ``dev``, 4 threads, first on
the placed slice's abstract and then on run 018's views (``TOP_SLICE`` at
``build/mrl_slice/views/base``). Figures are at SS on placement parasitics,
with clock wires estimated on M6, unless marked.

Placed slice's abstract
-----------------------

The abstract of a placed slice has no clock tree, and its clock pin carries
every register's clock pin: 1,438 fF on each column buffer, 668 ps on that
one stage. Arrivals on it mean nothing, but the scripts ran: the delay chain
settled in four rounds and global route had no overflow. Two faults showed
on the way and were fixed:

* the detailed placer found no site for one register that global placement
  had left 25 um inside slice 0 (``DPL-0036``, ``write_ack_return[1]``); the
  top's detailed placement now searches up to 2,000 sites and 400 rows;
* the non-default rule was written as ``M6:0.064``, which ``create_ndr``
  read as layer names (``ODB-1009``); it takes ``{M6 0.064 M7 0.064}``.

One register tree
-----------------

With one tree for all the top's registers below the H-tree's root, on the
routed slice's views:

====================================  ==========
figure                                value
====================================  ==========
slice clock pins                      414 to 425 ps
slice registers (pins + 290 ps)       705 to 712 ps
top registers, no delay buffer        796 ps
====================================  ==========

The tree builder's tree for the top's registers reached from the middle of
the row channel to both strips and took about 400 ps from its root, so the
top's registers came 84 ps after the slices' with no delay buffer at all.

A tree for each strip
---------------------

``cts_pre.tcl`` now splits the top's clock sinks by side (419 in the west,
11 in the east, clock gates counted as one sink each) below a root buffer
each. The west root is fed from the trunk in the west strip and the east
root from the node that feeds column 3's buffer, each behind its delay
chain; the H-tree's repeaters stand up to 150 um apart.

=========================================  ===========================
figure                                     value
=========================================  ===========================
slice clock pins                           362.6 to 363.6 ps
slice registers (pins + 290.3 ps)          653.3 ps
west registers, 5 delay buffers            661.9 ps
east registers, 2 delay buffers            660.6 ps
setup and hold after the tree's repair     +14.1 ps, +15.0 ps (margin)
hold buffers                               1,184 at the tree, 45 at global route
global route                               no overflow, 118,963 um
=========================================  ===========================

The first repair after the tree missed setup by 307 ps on ``scan_out[4]``:
the top's scan ports counted from the clock pin in func, and their registers
arrive at 706 ps. They now count from the registers' mean arrival in func,
as the slice's do, and from the pin in shift.

The detailed route of this trial was stopped in its first pass (1,977
markers after 35 minutes at 4 threads) once the ``make signoff`` build of
run 020 reached the same stage at 8 threads.

Insertion delay
---------------

The clock reaches the slice registers about 650 ps after the pin on these
estimates, against the 600 ps limit: 363 ps of trunk and H-tree (11 stages
of BUFx12f, against 300 ps in the plan's budget) and the slice's 290 ps
(against 230). The estimate takes M6's resistance at the minimum width; the
double-width wires route at about half of it, which sign-off's extraction
measures.
