Tile placement trial
====================

This trial took the evaluator tile from its RTL at ``MUL_WIDTH`` 32 through
synthesis, floorplan, power grid, scan insertion and detailed placement, and
timed it at the slow corner (SS, 0.63 V, 100 C) with ideal clocks, 5% derates
and 27 ps of setup uncertainty in the functional mode. The RTL changed between
runs while the multiplier was being restructured, so each row below names the
multiplier it had. No clock tree, timing repair or routing was run.

Settings
--------

You run it with ``make tile-place tile-timing`` (``flow/evt_tile/flow.mk``) at
four threads. Synthesis reads the LVT and RVT slow libraries. The outline step
sized a 2:1 die for 54% starting utilization from the synthesized area, and the
floorplan hook placed the 490 signal pins on M4 along the east edge in the order
of ``pin_order.txt``, replaced every flop by its SDFH scan twin and fenced the
multiplier and shifter into a west strip sized to their share of the area. The
chains were stitched by location after global placement.

Results
-------

The last run (E) is the tile as it stands.

============================== ==========================================
Item                           Run E
============================== ==========================================
Cells after synthesis          21,601 (6,767 registers), 3,638 um2
Die                            59.67 x 119.34 um, 54.0% starting utilization
Placed cells                   23,515 and 1,304 taps, 4,340 um2, 64.4%
Threshold mix (placed)         87.6% RVT, 12.4% LVT, no SLVT
Scan                           6,767 SDFH flops, chains of 3,426 and 3,325 on
                               ``clk``, 16 on ``ring_clk``
Clock gates                    38 ICGx1, kept in place
Multiplier and shifter         7,622 cells in the west 30% of the core
Setup at SS, placed            WNS -5.95 ps, TNS -21.37 ps, 4 endpoints
Hold at SS, ideal clocks       -9.52 ps (no hold repair yet)
Floorplan check                PASS
Equivalence, placed to RTL     equivalent (scan_en held at 0)
============================== ==========================================

Worst paths
-----------

The first RTL reduced all 32 partial products of the multiplier to sum and carry
words in one cycle. Its worst path ran from ``u_multiply.operand_y[9]``, whose
fan-out of 32 took two rebuffers (125 ps), through an AND gate and seven full
adders in series to ``u_multiply.product_sum[13]``:

::

    u_multiply.product_sum[13]$_DFF_P_/D   839.70  888.58  -48.88 (VIOLATED)
    u_multiply.product_sum[14]$_DFF_P_/D   839.72  884.91  -45.19 (VIOLATED)

The restructured multiplier registers the reduced rows (``reduce_rows``) and
adds them in the next cycle. In run E the four failing ends are all in it:

::

    u_multiply.product[49]$_DFF_P_/D       850.52  856.48   -5.95 (VIOLATED)
    u_multiply.product[52]$_DFF_P_/D       847.46  853.40   -5.94 (VIOLATED)
    u_multiply.reduce_rows[16]$_DFF_P_/D   844.11  848.96   -4.84 (VIOLATED)
    u_multiply.product[59]$_DFF_P_/D       849.46  854.09   -4.63 (VIOLATED)

``product[49]`` starts at ``reduce_rows[74]``, an SDFHx1 that drives a full
adder's input of 14.2 fF and takes 130 ps to switch. Two more full-adder rows
and a 64-bit carry chain of ten AND-OR stages follow. The RTL would gain most by
reducing to exactly two rows before ``reduce_rows``, so that the second cycle
holds only the carry-propagate adder. The flow now lets repair size the scan
flops (only SDFL is barred), which a timing repair after the clock tree will
use on such a start.

``reduce_rows[16]`` starts at ``operand_y[13]``, whose fan-out of 20 is
rebuffered (70 ps), and runs through a NOR gate and seven full adders in series
within one column. A column that is reduced by a tree, not a chain, or a copy of
the operand register for each half of the rows, would remove it.

Runs
----

=== ============================== ============ ======== ======== ===== ======
Run Multiplier and setting         Cells        WNS (ps) TNS (ps) Ends  Area
=== ============================== ============ ======== ======== ===== ======
A   one-cycle reduction            20,992       -48.88   -993.47  many  4,213
B   registered rows, derate 1.10   21,804       -17.59   -48.28   6     4,340
C   carry-save tree, derate 1.10   21,930       -9.27    -18.31   3     4,364
D   current RTL, derate 1.10       21,669       -21.26   -57.93   5     4,344
E   current RTL, derate 1.05       21,601       -5.95    -21.37   4     4,340
=== ============================== ============ ======== ======== ===== ======

Runs B to D had synthesis build for a late derate of 1.10, 5% above the
layout's. On the same RTL, D came out 15 ps worse than E, which synthesized
with the layout's own derate, for 68 more cells. One pair of runs doesn't rank
the settings, but nothing showed the margin to pay, so synthesis now uses the
constraints as they are. Area is the placed cell area in um2.

The early sign-off run (``signoff run --early``) on the globally placed DEF of
run E passed lock, placement (taps), constrained, exceptions and sdc in both
modes (SIGNOFF PARTIAL, 5 passed). An earlier try failed sdc for missing port
budgets, drivers and loads:

::

    fail input_delay/func: op_ctl[0], op_ctl[10], op_ctl[11] and 301 more: no [[timing.port]] gives input_ns
    fail driver/func: clk, op_ctl[0], op_ctl[10] and 311 more: no set_driving_cell for both edges, min and max

The configuration now states the port budgets that the constraints derive, and
the constraints drive every input from a BUFx4.

The equivalence job proved the placed netlist of run E equal to the RTL, at
both global and detailed placement, in about a minute each. The same job with
one AND2 of the netlist changed into an OR2 ended NOT-EQUIVALENT, and the
floorplan check failed as it should on the placed tile with ``op_data[0]``
moved to the north edge (``make tile-check-floorplan-fails``).

Multiplier reduction (run F)
----------------------------

All four failing endpoints of run E lay in the multiplier. The worst began at a
reduction-row register whose weak scan flop drove a 14 fF full-adder input, then
ran through two more adder rows and the 64-bit carry chain. The second began at
an operand register with a fan-out of 20 and ran through seven full adders of one
column in series. The multiplier now reduces the partial products through a tree
of 4:2 compressors to exactly two rows before the reduction register, so that
the next cycle holds only a prefix-carry add, and each half of the rows reads its
own copy of the operand registers. The latency is unchanged.

=== ============================ ============ ======== ======== ===== ======
Run Change                       Cells        WNS ps   TNS ps   Fails Area
=== ============================ ============ ======== ======== ===== ======
E   carry-save rows, chain       21,601       -5.95    -21.37   4     4,340
F   4:2 tree, split operands     23,591       +4.05    0        0     4,509
=== ============================ ============ ======== ======== ===== ======

The worst path of run F (+4.05 ps) still starts at an operand register with two
buffers (about 80 ps) ahead of four compressor levels. A trial with quarter
copies of the operand registers came out worse (WNS -16.69 ps) and was not kept.
The equivalence check passed on run F's placed netlist.

Not run
-------

Clock tree synthesis, timing repair, hold repair, routing, the fast corner and
parasitic extraction were not run, so hold, overflow and DRC figures do not
exist yet. The timing views in ``build/evt_tile/views`` come from the placed
database with ideal clocks and are good for the top's trial only. The design
description ``designs/evt_tile.json`` did not exist, so the early run used a
stand-in kept outside the repository. ``MUL_WIDTH`` 16 was not synthesized.
