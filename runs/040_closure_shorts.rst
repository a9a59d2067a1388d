Run 040: the grade slice's closure-stage shorts, studied again
==============================================================

Run 037 left the grade slice's closure stage at a hold margin of 1 ps,
because the hold buffers that the usual 5 ps asked for could not be routed
clean, and their cause was not found. This run reproduced both failures on
release 1.2's routed grade slice and read the router's guides, wires and
markers. Nothing in the repository changed: the closure stage ran from
copies of ``flow/mrl_slice/eco_closure.tcl`` outside it, which differ only
in writing the database and the global route guides before and after the
detailed route, and in the third row below in one added line.

Each ran in the build folder of run 038 (commit ``88a82ac``, a fresh clone
kept after the release), on its base grade slice
(``results/asap7/mrl_slice/base/6_final.odb``, its SPEF and SDC), with the
grade's variables and ``ECO_HOLD_MARGIN=5``, at 4 threads, in variants of
their own (``h5``, ``h5d``, ``h5p``, ``h5g``) beside run 039. Release 1.2's
own ``closure`` variant was not touched.

==========================================  ========================  =================================
closure stage                               hold buffers              routing markers after 60 passes
==========================================  ========================  =================================
as at 1.0 GHz (buffers on the port nets),   4, on ``wr_data_in[26]``  27: 14 ``wr_data_in[40]`` against
the script of ``0580021``, twice (h5, h5d)  ``[38]``, ``[40]``,       VSS on M6 and M5, 13
                                            ``[72]``                  ``wr_data_in[25]`` against
                                                                      ``wr_data_in[26]`` on M6
input port nets kept out of hold repair,    4, behind the input       2 shorts on M2 (below)
the script of ``7dbadf9`` (h5p)             buffers
as h5p, with ``global_connect`` before the  4                         the same 2 shorts
route (h5g)
==========================================  ========================  =================================

Both runs of the first row wrote the same marker report, with as many
markers as run 037's first attempt: the failure repeats. In
every row the router first stopped with DRT-1231 on the scan enable pin of
``u_group_trie.g_level[5].g_parent.g_delay[3].nibble_q[1]``, a net the
stage did not touch; the stage destroyed that net's wires and routed again,
as it is written to do.

The 27 markers
--------------

``wr_data_in[40]``'s pin is an M6 shape at the west edge, 0 to 0.256 um in
x and 105.216 to 105.248 um in y. From x = 1.08 um on, the M6 VSS strap
covers 104.956 to 105.244 um, the pin's own track among them, and the M6
VDD strap 105.340 to 105.628 um. The global routing cell row that holds
the pin (104.880 to 105.450 um) thus has no M6 track on the 64 nm grid
that keeps the 72 nm which the technology asks beside a wire as wide as a
strap. The incremental global route of the closure stage guided the
net, now ending at a hold buffer 54 um in, along M6 in that one row from
the edge to the buffer (guide ``0 104880 54150 105450 M6``), and dropped
to the buffer's M1 pin only at its end. In the base route the same net left
its pin on M5 at 0.588 um and ran on M4 in the row below. ``wr_data_in[26]``
got the same kind of guide, along M6 in the row of its pin (110.580 to
111.150 um) to its buffer 55 um in, a row in which ``wr_data_in[25]``
already runs on M6 on the track at 111.120 um.

The saved wires after the detailed route do not follow those guides: both
nets leave the pin on M5 at 0.972 um and run on M4, jogging between two
tracks through M3 every 4 um, to the buffer. The markers lie in 85 nm steps
every 4 um along each pin's row, on M6 (one on M5): against the VSS strap
for ``wr_data_in[40]``, and against ``wr_data_in[25]``'s M6 wire for
``wr_data_in[26]``, where the rerouted nets' saved wires have no M6 shape. Why the router
reports them there, and why 60 passes did not clear them, was not found.

The two shorts on M2
--------------------

With the port nets kept out of repair, the four buffers went in behind the
input buffers, each placed by the legaliser beside the register it
drives:

* ``hold6240`` (net ``net6239``) abuts ``u_write.write_data[40]`` on its
  left, in the row 105.570 to 105.840 um. The marker, 107.693 to 107.739 by
  105.516 to 105.534 um, lies just below that row, on the M2 track of
  ``clk_leaf_107_clk``, which runs there from 107.073 to 108.225 um to
  ``wr_data_out[40]``'s clock pin. The saved wire of ``net6239`` is one M2
  segment at 105.723 um from the buffer's output to the register's D pin.
* ``hold6241`` (net ``net6240``) feeds ``u_write.write_data[26]``; the
  marker, 111.711 to 111.803 by 110.880 to 110.898 um, is between the
  input buffer's net ``net178`` and the register output ``_01244_``, which
  runs on M2 at 110.889 um.

The closure stage connects new cells to the supplies only after routing
(``global_connect`` follows the fill), so the new buffers' supply pins had
no net during the route. Connecting them before the route (h5g) left the
same two markers, so that is not the cause. The cause of the two shorts
was not found.

What stands
-----------

Release 1.2 is unchanged: its closure stage runs at 1 ps (run 037), and
the input port paths under 5 ps are judged in the flat timing, where the
top's west strip drives them (+11.4 ps at FF, run 038). Two causes are now
known in part: the first failure comes from a guide along a pin row that
the power straps fill on M6, and the second is not the unconnected
supplies. A fix was not tried in this run; the candidates are to keep the
closure stage's global route off M6 in the rows of the west pins, or to
give its hold buffers a placement away from the registers they drive.
