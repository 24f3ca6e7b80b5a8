Integration notes
=================

Each Jarvis-EVT engine is one hardened ``evt_top``: its own logic, 30 SRAMs and eight copies of the
hardened ``evt_tile``. You place 48 copies on the die under the flip-chip bump array, feed each from
the bumps above it and connect its host port, configuration ring, clocks, resets and scan chains.
Ports and registers are described in Interfaces and registers.

Every figure below names the run that measured it, and the runs are recorded in ``runs/``. Run R
(``make signoff`` at commit ``ddd7457``, release 1.2, its run record) is the latest of both levels,
and its own checks include the static drop maps. Run M (release 1.0, closing-run record),
tile-route-c and top-route-d are earlier runs. A figure from them is marked with its run, and the
outline and pins did not change between them.

Outline and pins
----------------

============ ================ =========== ======================== ================ ============
Level        Outline (um)     Signal pins Signal pin edge, layer   Supply pins      Run
============ ================ =========== ======================== ================ ============
``evt_top``  266.65 x 526.23  293         south edge, M5           VDD, VSS on M9   top-route-d
``evt_tile`` 61.02 x 122.04   490         east edge, M4            VDD, VSS on M6   tile-route-c
============ ================ =========== ======================== ================ ============

The top's pins lie under its spine, between the two columns of tiles, in three groups. Positions are
the pin centres in the top's abstract of top-route-d, from its south-west corner.

======= ================ ==========================================================================
Group   x (um)           Ports
======= ================ ==========================================================================
West    97.1 to 110.7    ``scan_en``, ``scan_in``, ``host_in_valid``, ``host_in_ready``,
                         ``host_in_data``
Middle  128.4 to 129.0   ``rst_n``, ``clk``, ``ring_clk``, ``ring_rst_n``, ``ring_in``,
                         ``ring_shift``, ``ring_update``, ``ring_out``
East    160.9 to 174.4   ``host_out_valid``, ``host_out_ready``, ``host_out_data``, ``scan_out``
======= ================ ==========================================================================

Inside the top, the tiles stand in four rows. Tiles 0, 2, 4 and 6 are placed R0 and tiles 1, 3, 5 and 7
MY, so that both columns face the spine with their pins in the order of the tile pin table (see
Hand-off views), which each port slice copies.

Keep-outs and routing layers
----------------------------

The top's signals use M1 to M7. M8 and M9 carry power only, and the M9 straps are the supply pins that
the bumps land on. The top's abstract obstructs M1 to M9 over its whole outline, so no layer is left
to the die over a copy and die-level wires must run around it. The core lies 2.7 um inside the outline
on every side. The tile's abstract obstructs M1 to M6, and its M5 supply straps stop 3 um short of its
pin edge, which keeps the tracks beside the pins free.

Bumps and supply
----------------

Supply reaches a copy only through the bumps. The drop figures of this section assume this array:

============ ==========================================================================================
Item         Value
============ ==========================================================================================
Pitch        50 um in both directions
Pattern      VDD where column plus row is even and VSS where it is odd, counted from the south-west
             bump, which makes a checkerboard
Pad          16 um
Landing      each bump on an M9 strap of its own net, fed at five points 3 um apart along the strap
M9 straps    2 um wide, VSS and VDD alternating every 3.125 um, with a pair centred under each bump
             column, so that a pad lands on both nets twice
M8 straps    1.6 um wide, VSS and VDD alternating every 2.7 um
============ ==========================================================================================

**Bump offset:** the block assumes a bump centred on its own centre. For the 266.65 by 526.23 um die the
south-west bump centre then lies at x = 33.33 um and y = 13.12 um from the block's south-west corner,
which puts 5 columns and 11 rows of bumps on a copy (28 VDD and 27 VSS), with equal margins on opposite
edges. Place each copy so that the chip's array falls there: the drop figures below assume it.

The static drop limit is 3% per rail at 1.25 times power-virus power. The drops of the two levels add,
so the limit is shared: 2.25% from the bumps to the tiles' pins and the top's cells, and 0.75% inside
a tile. Drop scales with current, so at 1.0 times the shares are 1.8% and 0.6%. The drop maps take
each run's power over its active step, at TT and 0.70 V.

======= ====== ============ ==================== ==================== ===============================
Level   Share  Power, virus Virus, 1.25x         Sustained, 1.25x     Run
======= ====== ============ ==================== ==================== ===============================
Top     2.25%  213.4 mW     VDD 1.466%,          VDD 1.411%,          run R
                            VSS 1.401%           VSS 1.392%
Tile    0.75%  5.994 mW     VDD 0.425%,          VDD 0.413%,          run R
                            VSS 0.459%           VSS 0.453%
======= ====== ============ ==================== ==================== ===============================

The sustained run takes 192.3 mW at the top and 3.484 mW in a tile. Sign-off's own drop check, over
the virus step at 1.0 times, reads 1.200% at the top and 0.363% in the tile (run R). The record of
the drop maps describes the method.

Clocks
------

Drive ``clk`` at 1.1 GHz (909 ps) and ``ring_clk`` at 200 MHz from unrelated sources. In the shift mode
drive the 100 MHz shift clock on both. Each port budget counts from the mean clock arrival over the
copy's registers on that clock, so your clock tree must reach each copy's ``clk`` pin early by that
insertion, to put neighbouring copies' port registers on one edge.

============================================ ====================== ==================================
Insertion delay of ``clk`` at SS             Figure                 Run
============================================ ====================== ==================================
Top, mean over all its registers             503.0 ps               run R, sign-off, with the
                                                                    port's BUFx4 driver
Tile, mean over its registers                237.2 ps               run R, sign-off, with the
                                                                    port's driver
Tile, from its ``clk`` pin                   206.1 ps               run R, tile's views
============================================ ====================== ==================================

At TT and FF the top's mean insertion is 364.4 and 284.9 ps, and the tile's 164.5 and 124.2 ps
(run R, sign-off). The timing views carry it at every corner as ``min_clock_tree_path`` and
``max_clock_tree_path`` on ``clk``.

Inside the top, the SRAM and tile clock pins are clocked ahead of the registers that drive them. The
flow aims at the planned advance; what each pin needs is set by its own paths, and the own check
holds each pin inside the window that the setup slack at SS and the hold slack at FF of its paths
allow (the specification's clock tree section). Every pin lies inside its window in run R.

============== ================================ ========================== ==========================
Clock pins     Planned advance                  Built, run R, at SS        Least room, run R
============== ================================ ========================== ==========================
38 SRAM clocks 55 ps at SS, 25 to 30 ps at FF   +6.4 to +99.0 ps           4.8 ps earlier (port 4's
                                                                           queue read clock), 11.4
                                                                           ps later (walker 1's bank)
8 tiles        206.1 ps, the tile's SS          163.1 to 186.3 ps          21.8 ps later, 28.1 ps
               insertion                                                   earlier
============== ================================ ========================== ==========================

===== ================================================= ===================== ========================
Level Port registers                                    Spread from the mean  Run
===== ================================================= ===================== ========================
Top   host, ring and scan ports, against 5% of the      18.3 ps               run R, sign-off
      period (45.5 ps)
Tile  all                                               within 17.8 ps        run R, sign-off
===== ================================================= ===================== ========================

Resets
------

Each clock domain has its own active-low reset, ``rst_n`` for ``clk`` and ``ring_rst_n`` for
``ring_clk``. Each is synchronized by two flops in its own domain at the top and again inside each
tile, and every flop resets synchronously, so the clock must run while a reset is held. You can assert
and release either reset at any time. A reset acts two cycles of its clock after it is asserted and
ends two cycles after it is released.

============== ========================================================= ==============================
Reset alone    Clears                                                    Keeps
============== ========================================================= ==============================
``rst_n``      the ready, busy and update counts, buffers, write         every SRAM's contents and the
               queues, walkers, the memory controller, the scheduler,    ring's registers
               the host controller's command and response registers
               and the tiles' main-domain state. The applied
               configuration returns to its defaults and is loaded
               again from the ring's shadows, unless a ring reset has
               come since the last ring update.
``ring_rst_n`` the ring's shift registers, and it lowers the transfer    the shadows and the main
               request                                                   domain's applied configuration
============== ========================================================= ==============================

``host_in_ready`` and each tile's ``op_ready`` fall when ``rst_n`` acts and stay low until it ends. A
beat taken before the reset acts is lost if its command has not been carried out, and so is a response
that the host has not taken.

The wire from each reset port to the first stage of every synchronizer is bounded to one main clock
period, 909 ps, counted from the port with no clock insertion at either end, and with no hold check.
The top's wire up to the tile pins takes 759 ps of the bound, and the tile's wire from its pin to its
synchronizers 150 ps, the flop's setup included. Each level's constraints judge their own share (the
top's with the tile view's insertion folded into the reset pins' arcs), and the flat timing check across
the hierarchy judges the whole wire. An edge therefore reaches the nine
synchronizers of a domain within one cycle of each other, and the tiles and the top enter and leave reset
within two cycles of each other. Drive each reset port from a point whose own wire to the block is
outside this bound.

Port budgets
------------

Budgets are input and output delays outside the copy, against the mean clock arrival over its
registers on their clock, with 27 ps of setup and 8 ps of hold uncertainty on top. Every host output
comes from a register and every host input goes to one.

==================== ============ ============================ =========================================
Ports                Clock        Outside, max and min         Covers
==================== ============ ============================ =========================================
Host                 ``clk``      410 ps and 0                 ``host_in_valid``, ``host_in_data``,
                                                               ``host_out_ready`` in, ``host_in_ready``,
                                                               ``host_out_valid``, ``host_out_data`` out
Ring                 ``ring_clk`` 2.5 ns and 0                 ``ring_in``, ``ring_shift``,
                                                               ``ring_update`` in, ``ring_out`` out
Scan, func           ``clk``      90.9 ps and 0 (10%)          ``scan_en``, ``scan_in``, ``scan_out``
                                                               except chain 8
Scan, shift          ``clk``      4.0 ns and 0 (40%)           the same
Chain 8, func        ``ring_clk`` 500 ps and 0 (10%)           ``scan_in[8]``, ``scan_out[8]``
Chain 8, shift       ``ring_clk`` 4.0 ns and 0 (40%)           the same
Resets               none         909 ps to the synchronizers  ``rst_n``, ``ring_rst_n``
==================== ============ ============================ =========================================

The neighbour on the host port sits mid-die. With its own port registers clocked on the same edge as
this copy's, it must meet these rules:

- toward ``host_in_*`` and ``host_out_ready``, its clock-to-output and wire take at most 410 ps, and
  nothing changes before the edge,
- from ``host_in_ready`` and ``host_out_*``, its wire and setup take at most 410 ps, and its hold
  after the edge, less its shortest wire, is not above zero.

The neighbours on the ring meet the same rules with 2.5 ns on ``ring_clk``.

Scan
----

The block has twelve chains, each in one clock domain, stitched by placement. Set ``scan_en`` high and
drive the 100 MHz shift clock on ``clk`` and ``ring_clk``. Every SRAM is held idle and the clock gates
are open while ``scan_en`` is high. Hold ``scan_en`` low in the functional mode.

======== ============ ======== =========================================================================
Chain    Shift clock  Length   Flops, in order from ``scan_in``
======== ============ ======== =========================================================================
0 to 7   ``clk``      9,818    tile t's two ``clk`` chains (3,394 and 3,293), then port t's registers
                               (3,131)
8        ``ring_clk`` 169      the ring chains of tiles 0 to 7 (16 each) in ring order, then the top's
                               ring registers (41)
9        ``clk``      2,388    the top's shared logic
10, 11   ``clk``      2,387    the top's shared logic
======== ============ ======== =========================================================================

The lengths are those of run R, 85,875 flops in all, which the shift simulation of the final top
traced. In every chain a synchronizer's first stage shifts into its own second stage.
The longest chain sets the load time: 9,818 shifts at 10 ns take 98.2 us a pattern. The scan flops
have only an inverted output, so a chain of odd length (8, 10 and 11) returns its pattern inverted.
Chain 8 is the ring chain, timed against ``ring_clk``.

SRAM views and estimates
------------------------

The kit's SRAMs (``fakeram_256x128``, ``fakeram_256x64``, ``fakeregfile_128x64``) have one typical
Liberty view, which is read at every corner: 218 ps access, 50 ps setup and 50 ps hold. The
constraints derate their delays by 10%, so the design assumes 240 ps. The figures that rest on these
views are therefore estimates. They are the top's setup and hold slacks (+14.2 ps at SS and +9.6 ps at
FF in run R), the SRAM clock advance, the top's timing views at every corner, and the power and
drop figures, in which each 256x128 SRAM counts at its 4 mW estimate. The kit gives these SRAMs no
layout either, so they are empty cells in the top's GDS, and the die's own SRAM layout must replace
them.

Hand-off views
--------------

``make views`` builds the views of both levels from their final routed databases into
``build/views/evt_tile/`` and ``build/views/evt_top/``, which are never committed. Run it after ``make
tile-final tile-views-final top-final``. The LEF, Liberty and SDC views are written in tool sessions
of their own, one corner or mode a session. The target lists every file with its size. It fails when
a view is missing or empty, and when the top's GDS holds another tile than the tile's final layout.

========= =============================== ==============================================================
View      Files                           How to read it
========= =============================== ==============================================================
GDS       ``LEVEL.gds``                   The flow's final layout. The top's holds the eight tiles,
                                          merged from the tile's own GDS.
LEF       ``LEVEL.lef``                   Read it after the kit's technology LEF. It has the signal and
                                          supply pins and one obstruction over the outline on each
                                          layer in use.
Liberty   ``LEVEL_SS.lib``,               Read it after the kit's cell Liberty of the same corner. It
          ``LEVEL_TT.lib``,               is written on the extracted wires from the functional
          ``LEVEL_FF.lib``                constraints without a port driver, the top's on the tile's
                                          view of the same corner.
Netlist   ``LEVEL.v``, ``LEVEL_power.v``  The final routed netlist without physical cells, and one with
                                          VDD and VSS pins that keeps the taps, fill and decaps.
SPEF      ``LEVEL_SS.spef``,              The final extraction. The kit has one extraction corner, so
          ``LEVEL_TT.spef``,              the three files hold the same parasitics.
          ``LEVEL_FF.spef``
SDC       ``LEVEL_func.sdc``,             Each mode as sign-off reads it, at SS with the tree built,
          ``LEVEL_shift.sdc``             times in ps. The port delays take a register near the mean
                                          clock arrival as reference pin, so read it with the same
                                          level's netlist and SPEF, never with its Liberty alone.
========= =============================== ==============================================================

LEVEL is ``evt_tile`` or ``evt_top``.

The tile pin table, ``flow/views/evt_tile_pins.csv``, is committed. It lists every signal pin of the
tile once, in order along its edge from north to south, which is the port slice's order, with its
direction, side, layer and the centre of its shape in um. ``make tile-pin-table`` writes it from the
final tile's LEF. ``make views`` fails when the table and that LEF disagree, and the tile's floorplan
check in CI compares the table with the LEF of the placed tile row by row and fails on any difference.

=========== ================ ==============================================================================
Rows        y (um)           Pins along the tile's east edge, north to south
=========== ================ ==============================================================================
0 to 191    120.83 to 74.12  ``op_data`` and ``res_data`` of word bits 63 to 32, six pins a bit
192 to 238  73.88 to 62.60   ``op_valid``, ``op_ctl``, ``op_ready``
239         62.36            ``clk``
240 to 283  62.12 to 51.61   ``res_valid``, ``res_ctl``, ``res_credit``, ``upd_open``, ``upd_idle``
284 to 475  51.37 to 4.62    ``op_data`` and ``res_data`` of word bits 31 to 0
476 to 489  4.38 to 1.21     ring, resets and scan
=========== ================ ==============================================================================

Releases
--------

Use the tile and the top of one release together. A top before release 1.1 reads no B for the
case-match codes, and a tile before release 1.2 drops a beat 0 that no beat 1 follows without
setting its sticky beat error.
