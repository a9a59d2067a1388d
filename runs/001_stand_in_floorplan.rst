Run 001: floorplan and power grid on a stand-in netlist
=======================================================

The slice's floorplan, pin, power-grid and scan scripts were brought up
before the RTL landed, on a throwaway netlist with the slice's real ports,
its 20 SRAMs under the planned instance names and about 900 flops of token
logic. The netlist and its results stayed under build/flow/ and are not
part of the project. Commit: scripts first committed in 89aa909.

Three faults were found and fixed. Back-to-back columns were first snapped
to the site grid one by one, and rounding pushed one into its neighbour::

    [ERROR MPL-0041] Couldn't place g_vector\[1\].u_group_sram.u_ram. Found overlap
    with other macros: g_vector\[0\].u_source_sram.u_ram.

Each column is now snapped upward from the edge of the one before it. The
macros were set FIXED, which OpenDB calls FIRM (``ValueError Unknown
placement status``). The ECO strips beside the vector and result SRAMs were
first partial blockages at 50% density reaching to the ends of the rows, and
detailed placement failed on the endcaps inside them::

    [WARNING DPL-0004] Placed in rows check failed (266).
    [ERROR DPL-0033] detailed placement checks failed.

The detailed placer treats every blockage as hard, partial ones included.
The strips are now hard blockages that keep 0.5 um clear of the row ends and
reach 4 um down from the SRAM's top edge, beside its address, enable and
clock pins.

After the fixes the stand-in went through placement in 2 min 37 s at 8
threads. ``check_power_grid`` found both supply nets connected, with the
SRAMs' M4 bars reached by the core grid's M5 straps, the constraint checks
passed in both modes, and the floorplan checker passed every item except
utilization, which a stand-in cannot judge.
