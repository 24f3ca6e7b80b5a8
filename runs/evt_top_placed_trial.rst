Top floorplan and placement trial
=================================

This run took the top through floorplan, macro placement, power grid, port
placement, global and detailed placement with the tile as a hard macro. The
top's RTL did not exist yet, so the netlist was a stand-in kept outside the
repository: the 30 SRAMs and eight tiles under their final instance names,
with approximate port, walker and memory logic (57,734 cells, 16,079
registers, about twice the planned top). The tile was a stub abstract of
55.08 x 110.16 um with its 490 signal pins on the east edge (M4 and M6), M6
supply straps and one view whose arcs fold in a 250 ps clock insertion. All
figures below rest on these stand-ins and on the SRAMs' typical-only views,
so they are estimates.

Settings
--------

The flow ran with ``flow/evt_top/config.mk`` through ``make place`` at four
threads, with the synthesized netlist given to the flow in place of its own
synthesis. The floorplan, macro placement, grid and port hooks are
``dimensions.tcl``, ``macro_place.tcl``, ``pdn.tcl`` and ``pins.tcl``.
``check_floorplan.tcl`` was run on the placed database.

Results
-------

========================================= ==============================
Item                                      Result
========================================= ==============================
Die                                       255.58 x 478.71 um
Spine between the tile columns            140.02 um
Channels between tiles (both columns)     10.80 um, limit 12
Tile edge to first bank                   6.48 um
Pin channels in front of bank 1 and queue 4.29 and 4.34 um
Queue to centre column                    4.71 um (4.72 on the right)
Core utilization (cells, taps, macros)    74.8 %
Standard cells over free core area        about 23 % (8,882 um2)
Placement buffers and resizes             416 inserted, 373 resized
Largest detailed placement move           9.7 um
Floorplan check                           126 passed, 0 failed
Power grid connectivity (VDD, VSS)        all shapes connected
Setup WNS at placement, ideal clocks      -220 ps
Hold WNS at placement, ideal clocks       -233 ps
========================================= ==============================

The worst setup path runs from ``u_tile_0`` to ``scan_out[0]``, straight
across the die in the stand-in netlist and through the stub's 305 ps clock
to output. In the design a register of port 0 ends that chain. The hold
misses are at tile inputs (``op_valid``, ``upd_open``, ``ring_update``):
with ideal clocks the stub's hold check carries the tile's whole insertion.
The clock hooks move each tile's ``clk`` pin ahead of its port registers by
that insertion, so these figures are expected to change at the tree and
were not repaired here.

Fixes during the run
--------------------

The first macro placement put the bottom tiles below the core. Tiles sit on
a 0.192 um grid so that their M4 and M6 pins stay on the top's tracks, and
rounding down crossed the core edge. The rows are now rounded up and the die
is derived from them in ``dimensions.tcl``.

The macro placer's default halo of 10 um filled the planned channels with
soft blockages (cells at 85 % of the free rows instead of 33 %). The halo is
now 0.54 um, so the port logic can sit in the channels beside the pins.

The M9 pairs first asked for a 4.8 um gap at a 12.5 um pitch, which the grid
generator refused (PDN-0175, pitch at least 12.8 um). The gap is now 4.6 um.

The grid check first failed with PSM-0025 because the top had no supply
terminals. The M9 straps are now the top's supply pins, where the bumps land.

Clock tree trial
----------------

A first ``make cts`` ran the clock hooks once. ``cts_pre.tcl`` took 46 clock
pins off the tree (22 SRAM ``clk``, 8 queue ``rclk`` and ``wclk`` pairs and 8
tile ``clk``), and ``cts_post.tcl`` hung them back at taps chosen from the
arrivals before repair. Repair then inserted 17,280 hold buffers and stopped
at its buffer limit (RSZ-0508), with setup at -1,266 ps.

==================================== ============= ====================
Item                                 Plan          Measured after repair
==================================== ============= ====================
``clk`` port registers, mean         \-            634 ps
``clk`` port registers, spread       30 ps         151 ps
Tile ``clk`` advance                 250 ps        180 to 368 ps
SRAM clock advance                   55 ps         -42 to 4 ps
==================================== ============= ====================

The taps were chosen before repair, so the arrivals moved under them, and one
sensitivity bank's clock read 2,330 ps, which is not yet explained. Before the
next trial the hook must measure again after repair (or place delay buffers
with ``insert_buffer -load_pins``), and the tree needs the clock wire setting
and larger buffers that keep insertion near 300 ps.

Not run or not checked
----------------------

Routing, extraction, IR drop and every sign-off check were not run.
``layer_rc.tcl`` is written but has not been run.
The grid generator left 1,001 M5 to M6 vias out at the edges of the SRAM
grids (PDN-0110), and one rail beside each SRAM has no via up within two
strap pitches (PDN-0257). Connectivity holds, and their effect on drop is
not yet known. The scan swap and stitch hooks were not part of this run.
The floorplan check was also run on a copy with ``u_tile_2`` moved down by
4 um, and failed as expected (tile not fixed, 14.80 um channel, VSS grid
broken).
