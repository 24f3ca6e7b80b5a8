Static drop maps and SRAM power
===============================

These maps judge each level's static drop at 1.25 times the power of the power virus (bench
``test=virus``) and of the sustained run (``test=workload``), against the level's share of the 3% limit
(Power grid section of the specification): 0.75% inside a tile and 2.25% from the bumps to the tiles'
pins. The first maps below are those of tile-route-c and top-route-d; the section Closing run gives the
maps of the closing run of ``2f4d7cc``, and the section Run M those of release 1.0, which the pictures
show. You run them with
``make power-maps``, and ``make tile-ir-fails top-sram-check-fails`` shows each check failing on a bad
input.

Method
------

Static drop was computed in an OpenROAD session of its own on each level's final layout at TT and
0.70 V, the corner at which the sign-off command takes power. Activity came from the sign-off command's
gate-level run of the engine's bench, counted over each test's step only, since the load and read-back
phases more than halve the power (tile virus: 2.957 mW over the whole run, 6.733 mW over the step). The
bench runs first in the simulator to find each step's start and end, and a copy of the level's sign-off
configuration with that window gives the activity of every pin. Each instance was then raised to 1.25
times its own power, and the report fails unless the two solved drops differ by exactly that factor.
Tiles count at their own step power, and each 256x128 SRAM at its 4 mW estimate. The tile is fed over
its M6 pins and the top from its 125 VDD and 125 VSS bump points.

========================= ============ =================== =================== ========
Level, run                Power (1.0)  VDD at 1.25 times   VSS at 1.25 times   Verdict
========================= ============ =================== =================== ========
Tile, virus               6.823 mW     0.435% (3.05 mV)    0.424% (2.97 mV)    pass
Tile, sustained           3.507 mW     0.472% (3.31 mV)    0.420% (2.94 mV)    pass
Top, virus                225.9 mW     2.341% (16.39 mV)   2.095% (14.67 mV)   fail
Top, sustained            191.7 mW     2.216% (15.51 mV)   1.978% (13.85 mV)   pass
========================= ============ =================== =================== ========


The tile's worst points are clock leaf buffers beside the pin band on the east edge. The top's VDD is
worst at the north edge above port 0's queue (116.4, 487.8) um, about 45 um from the nearest VDD bumps
at x = 78.1 and 178.1 um and beyond the last bump row at y = 481 um. At 1.0 times the virus step's
power it reads 1.873% against 1.8%. More strap metal on M7 and M8 over the north queues, or a bump row
closer to the north edge, is the fix to try.

Sign-off's own ``ir`` check passes on the same layout (1.60% VDD, 1.51% VSS at 1.0 times) because its
workload counts power over the whole bench run, of which the virus step is 39%. Until the sign-off
configuration takes the step's window, the map above is the stricter figure, and the top's miss stands
in the pending list.

SRAM power
----------

The specification estimates 4 mW for each 256x128 SRAM and 3 mW for each other macro. The SRAMs'
Liberty views do carry power: a clock edge takes 1.345 pJ, about 2.96 mW on a free-running clock, with
0.129 mW of leakage. In the top's virus run sign-off gives:

==================== ======= ==================== ========== ========================
Master               Count   Power in the run     Estimate   Shortfall, each
==================== ======= ==================== ========== ========================
fakeram_256x128      18      3.088 to 3.166 mW    4 mW       up to 0.912 mW
fakeram_256x64       4       about 3.10 mW        3 mW       none
fakeregfile_128x64   8       about 3.11 mW        3 mW       none
==================== ======= ==================== ========== ========================

Only the shortfall is added, as ``macro_mw.fakeram_256x128 = 0.912`` in the top's ``[power]`` section,
16.4 mW in all. ``make top-sram-check`` compares each instance's power with its estimate and passes
only when the added power covers the largest shortfall. It passes with 0.912 and fails with 0.9. Its
failing case drops one 256x64 SRAM from the netlist.

Not run
-------

There is no failing case for the top's drop check, which is the same script as the tile's. The top's
whole sign-off of top-route-d ran before the SRAM key was added, so its power and drop figures (159.7 mW,
1.60%) leave out those 16.4 mW.

Closing run
-----------

The closing run (``make signoff`` from a fresh checkout, closure record) made the maps again on the
closed layouts: the top with its bump array centred and M8 and M9 filled, the new power virus, and the
SRAMs' added power. The activity is counted over the virus step from 4,724.5 to 20,273 ns and over the
sustained step from 11,215.2 to 14,754.9 ns.

========================= ============ =================== =================== ========
Level, run                Power (1.0)  VDD at 1.25 times   VSS at 1.25 times   Verdict
========================= ============ =================== =================== ========
Tile, virus               5.964 mW     0.386% (2.70 mV)    0.455% (3.19 mV)    pass
Tile, sustained           3.455 mW     0.376% (2.63 mV)    0.423% (2.96 mV)    pass
Top, virus                213.0 mW     1.343% (9.40 mV)    1.392% (9.74 mV)    pass
Top, sustained            191.9 mW     1.333% (9.33 mV)    1.384% (9.69 mV)    pass
========================= ============ =================== =================== ========

The top's VDD is now worst at a buffer in the spine at (108.8, 371.3) um and its VSS at port 0's
queue (116.4, 487.4) um, at 1.07% and 1.11% of the supply at 1.0 times against 1.8%. The tile's
worst points are still clock leaf buffers beside the pin band. The SRAM check passes with the same
added power (each 256x128 bank 3.090 to 3.149 mW in the run, 0.910 mW short of 4 mW at most), and
``tile-ir-fails`` and ``top-sram-check-fails`` fail on their bad inputs, as before.

Run M
-----

Run M (``make signoff`` from a fresh checkout of ``949203d``, release 1.0, closing-run record) made the
maps again. The tile is the same layout as in the closing run of ``2f4d7cc`` and its maps did not
change. The top's layout differs from that run's only by the port register balance, the scan stitch
around the synchronizers and the second routed repair round.

========================= ============ =================== =================== ========
Level, run                Power (1.0)  VDD at 1.25 times   VSS at 1.25 times   Verdict
========================= ============ =================== =================== ========
Tile, virus               5.964 mW     0.386% (2.70 mV)    0.455% (3.19 mV)    pass
Tile, sustained           3.455 mW     0.376% (2.63 mV)    0.423% (2.96 mV)    pass
Top, virus                213.0 mW     1.429% (10.00 mV)   1.391% (9.74 mV)    pass
Top, sustained            191.9 mW     1.401% (9.81 mV)    1.383% (9.68 mV)    pass
========================= ============ =================== =================== ========

The top's VDD is worst at the clock gate root buffer ``clkbuf_0__036751_`` in the spine at (108.9,
371.3) um, 1.14% at 1.0 times (1.07% in the closing run of ``2f4d7cc``, at a buffer on the same spot),
and its VSS at port 0's queue (116.4, 487.4) um, as before. The SRAM check passes with the same added
power (16.39 mW over the 30 SRAMs, ``macro_mw.fakeram_256x128 = 0.911`` needed against 0.912
configured), and ``tile-ir-fails`` and ``top-sram-check-fails`` fail on their bad inputs.

.. image:: images/evt_top_virus_ir.png
   :alt: Static drop of the top in the virus step, VDD and VSS side by side
   :width: 320

.. image:: images/evt_tile_virus_ir.png
   :alt: Static drop of the tile in the virus step, VDD and VSS side by side
   :width: 240
