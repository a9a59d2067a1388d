Run 010: the slice's abstract for the top
=========================================

The top reads each slice as a macro from an abstract of the placed slice
(``make abstract-slice``). The abstract is run 009's placed slice
(``3_place.odb`` at R = 512), one session for each corner (SS and FF), with
``write_abstract_lef -bloat_occupied_layers`` and ``write_timing_model``.
Commit: scripts first committed in 3535e82. Each session takes about 5 s.

=============================  ==========================================
figure                         value
=============================  ==========================================
outline                        164.16 x 151.47 um
signal pins                    519 on M4 and M6, ``clk`` on M5
supply pins                    the M6 straps, VDD and VSS
obstructions                   M1 to M6 up to 150.413 um
``clk`` pin capacitance        718 fF (no clock tree yet)
``wr_ack`` clock to output     163 ps at SS, 20 fF
=============================  ==========================================

Three things in the views needed care. The first top placements were timed
against a view whose output arcs read about 425 ps early::

    0.0    0.0 ^ u_slice_3/clk (mrl_slice)
 -211.2 -211.2 v u_slice_3/res_hit_out (mrl_slice)

The view's arc is 213.8 ps, and OpenSTA takes the pin's
``max_clock_tree_path`` (424.9 ps, the delay of the slice's unbuffered clock
gates before its tree is built) off it while the top's clock is ideal. The
abstract now drops the clock tree paths from views of a placed or
floorplanned slice, and keeps them from the clock tree stage on. Giving the
slice's clock net no wire parasitics did not change the figure, since the
gates and not the wire make it.

The views are written from the slice's constraints without
``set_driving_cell``, which ``write_timing_model`` would count into every
arc, and without the case analysis on ``scan_en`` and ``test_mode``, so
that one view serves both of the top's modes. Each corner's Liberty is
written in a session with that corner alone.

The slice's scan outputs are still tied low, so the view has no arc to
``scan_out`` and the top's ``scan_out[7:0]`` are unconstrained endpoints in
``check_setup`` until the chains are stitched.
