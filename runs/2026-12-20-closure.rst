Closure of both levels
======================

These runs worked on what the first full pass left open at the top (run top-route-d): the static drop
over the virus step, the flat timing of the reset wires, the macro clock arrivals and the global
routing overflow. Runs E to I were built in stages in build folders of their own, from the committed
files of their time, at eight to twelve threads. The closing run then built both levels from a fresh
checkout with ``make signoff``. The SRAMs have a typical view only, so every timing figure that
involves them is an estimate.

Static drop
-----------

The own drop map of run D put the worst VDD point at the north edge above port 0's queue, 45 um from
the nearest VDD bump and beyond the last bump row, which stood at y = 475 um on a die 526.23 um tall.
The array started 25 um from the south-west corner, so its margins were 25 um in the south and 51 um in
the north. Run E centres the array on the die (a bump on the die's centre), which gives 11 rows from
13.1 to 513.1 um, and fills the power-only layers: M9 straps of 2 um, the widest the rules allow,
alternating every 3.125 um, and M8 straps of 1.6 um alternating every 2.7 um, both at the 1 um spacing
that wide metal needs.

The same drop session on the placed top, with a toggle density of 0.1 on the inputs and the tile at its
own virus power, compares the two grids:

=================== ================= =================
Placed top, 1.25x   Run D grid        Run E grid
=================== ================= =================
VDD worst           2.662%            1.334%
VSS worst           2.373%            1.425%
Worst VDD point     port 0's queue,   (187.9, 21.3) um
                    (116.4, 487.8) um
=================== ================= =================

Both levels' sign-off configurations now take power over the virus step alone, between the times that
the bench prints (``virus_start_ns`` and ``virus_end_ns``), with the SRAMs' added power.

Reset wires
-----------

The flat check of run D read the reset path from ``rst_n`` to a tile's first synchronizer stage as
1,101.1 ps against 909 ps, but 597.7 ps of it was the mean clock arrival that the input delay took as
its reference, and the wire itself was about 500 ps. The reset ports now take an input delay on their
clock with no reference register, so the bound counts the wire alone. The bound is shared as 759 ps
for the top up to the tile pins and 150 ps inside the tile, and the top disables the tile view's setup
arcs on the reset pins, which had folded the tile's 234 ps of insertion into the pin.

Global routing overflow
-----------------------

Run D's global route asked for more than the detailed router can fill on 11% of the die, up to 134%
at (158.5, 179.0) um, in the vertical gaps of the spine's centre column. Three changes were tried, and
none removed the overflow:

============================================ ================ ============== ==========================
Run and change                               Tracks over      Die over 100%  Tightest
============================================ ================ ============== ==========================
D: density 0.70, 15% kept for the router     3,283            11.0%          134% at (158.5, 179.0)
E: SRAM banks' M5 straps at half density     3,587            9.9%           138% at (144.8, 205.2)
G: centre macros moved between the queues    5,499            13.4%          141% at (140.2, 241.7)
H: density 0.64, swelling aimed at 85%       22,968 (failed)  11.6%          234% at (205.2, 401.3)
Closing run                                  see below
============================================ ================ ============== ==========================

Run E freed M5 tracks over the banks, and the demand moved to M3 in the same gaps. Run G placed the
memory and sensitivity banks only between the rows' queues, so that no cross-section had a queue, a
centre macro and the other queue side by side; the vertical demand eased, but the stacked
sensitivity banks blocked the wires that cross the spine between the bank rows, and horizontal
overflow rose on M6. Run H spread the cells and let the placer swell them where routes crowd; the
cells then filled the channels beside the tiles' pin edges, and global routing failed beside tile 1.
Runs G and H went back to the committed settings, and run E's strap change stayed. Run D's and run
E's detailed routing ended with no violations all the same, so the overflow is left open: the spine's
centre carries the wires between the shared logic and all eight ports, and only a wider spine, which
the locked outline does not allow, or fewer wires across it would remove it.

With the denser M8 and the new netlists, the tightest area moved to the channel between port 7's first
bank and tile 7 (x 190 to 200 um, y 20 to 66 um), and there the detailed router stopped with shorts in
four runs: 152 in run I7, 102 and 201 in the first two closing runs (A and B) and 280 in run J. The
router's own diagnosis named the wires over ``u_port_7.u_bank_0.u_macro`` and the supply straps that
cross the bank. Cutting the channel's vertical capacity for global routing only moved the overflow
into the channel (30,035 tracks over in run J3). Two changes then went in. The hook after routing
calls the router again from the wires left, which took run J from 280 to 53 shorts in two calls, and
the top's M6 straps, which cross every bank, stand 8.64 um apart instead of 4.32 um. The third closing
run routed with no violations in the first call.

Macro clock arrivals
--------------------

The tree of run D reaches the top's registers at 520.8 ps on average at SS, with 105.5 ps of skew.
Its insertion is set by the die and the gating: the clock enters at the bottom edge of the spine, and
the stock tree drives 32,210 sinks over 266 by 526 um through eight levels of buffers to the leaves,
then through each register group's clock gate and two more levels behind it. The skew at sign-off
comes from the gated groups, which the tree balances only among themselves, and from clock wires that
the detailed router took round the crowded centre. The macro clock pins hang on that tree by taps, and
tiles 0 and 1 found no buffer within 120 um early enough, so they led by about 117 ps against 234 ps.

Runs G and I gave each tile's ``clk`` pin a branch of its own: BUFx12f repeaters about every 70 um
from an earlier buffer of the free tree, with repeaters that only add delay beside the tap, each pin
then measured and its branch rebuilt up to five times with the repeater delay fitted to the branches
built. In run I the tiles led their port registers by 159 to 234 ps against 215.8 ps, and most SRAM
banks by 40 to 78 ps against 55 ps, but the detailed router left 152 shorts in the channel between
port 7's first bank and tile 7 (x 190 to 200 um, y 20 to 60 um), where global routing had been
tightest (139% at (193.8, 25.1) um), and an earlier version of the same run ended 115.2 ps short of
setup after the routed repair. The closing run therefore keeps run D's taps, and the own check of
the macro clocks stays open. A next tree should give the tiles their branches from the root at the
floorplan, before the spine's cells crowd their pin channels, and balance the gated groups against
the ungated part of the tree.

Power virus
-----------

The virus now runs rings of full 64-bit shifts and multiplies, one to one, with leaves on other ports
that never change, and memory reads that keep the modeled-memory banks busy. It starts 3.966
operations a cycle (was 3.511) over a step of 17,105 cycles, and no SRAM stands idle for more than 52
consecutive cycles of the step (``make sim TEST=virus``). It holds no memory write, because a write
takes effect only in an update region, which opens after the engine has drained.

Closing run
-----------

``make signoff`` ran once from a fresh checkout of commit ``2f4d7cc`` with an empty build folder, at
eight threads, and took 129 minutes. The two earlier closing runs (A at ``46dfda6`` and B at
``0ff19f0``) stopped in the top's detailed routing, as told above. Run C built both levels to GDS,
signed off the tile and ran every own check. Its top sign-off was killed by the kernel when a release
run of the top beside it took the machine's memory (two sign-off processes of about 14 GB each), so the
same command, ``signoff run signoff/evt_top.toml --record``, ran again alone on the same build (85
minutes at twelve threads). Both sign-offs recorded their figures in ``runs/signoff.csv``.

::

    SIGNOFF PASS evt_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS evt_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults   (--release)
    FAIL  crossings    7 of 8 items passed
            fail reset/rst_n: ring_rst_n to u_reset_ring.stage_1: stage 1 of 2 (u_reset_ring.stage_1) must
            feed one flip-flop of its own clock and nothing else, and feeds scan_out[8], u_reset_ring.stage_2
    FAIL  clocks       15 of 16 items passed
            fail port_skew/func/SS/clk: 0.05058 ns (at most 0.04545), u_host.beat_data[72]$_DFFE_PP_/CLK at
            0.5828, mean 0.5322; 2 of 273 port registers over
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        8 of 8 items passed
    SIGNOFF FAIL evt_top (not signed off): 27 passed; failed: crossings, clocks

The top misses two items. Scan chain 8 ends at the first stage of the top's ring reset synchronizer,
which then drives ``scan_out[8]`` beside its second stage; the chain is stitched in placement order
after the tiles' ring chains, and in run D that stage happened to lie inside the chain, ahead of its
second stage. The stitch must keep each synchronizer's first stage directly ahead of its second. Two of
the host port's 273 registers reach 50.6 ps from their mean clock arrival against 45.5 ps, at the leaves
of the stock tree. Both are open, and stand in ``signoff/pending``; neither was found before the
closing run, because runs E to J stopped at routing. The release run of the top was not repeated.

================================= ==================== ====================
Figure                            Run D                Closing run
================================= ==================== ====================
Tile setup at SS, hold at FF      +30.9, +14.5 ps      +28.1, +14.6 ps
Tile drop (sign-off, virus step)  0.139% (whole run)   0.360%
Tile outline                      7,446.9 um2          7,446.9 um2
Top setup at SS, hold at FF       +6.8, +11.3 ps       +9.4, +10.3 ps
Top drop (sign-off, virus step)   1.60% (whole run)    1.19%
Top drop map, virus, 1.25 times   2.341%               1.343%
Top power, virus                  159.7 mW             214.5 mW (step only)
Top outline                       140,320 um2          140,320 um2
Flat timing, SS                   -219.5 ps            +0.4 ps
Global routing, tracks over       3,283                980
Detailed routing violations       0                    0
Virus rate                        3.511                3.966
Tiles' clock advance (215.8 ps)   80 to 117 ps         188.8 to 198.5 ps
SRAMs' clock advance (55 ps)      -14.8 to +40 ps      -30.3 to +67.4 ps
Top sign-off                      OPEN (size)          FAIL (crossings, clocks)
================================= ==================== ====================

The project's own checks of the closing run all pass but the macro clock check: flat timing at SS and
FF in both modes, scan shift through both final levels, the outline, channels and pins, the SLVT
share, the latencies and the reset simulation, the drop maps and the SRAM power check, each with its
failing case. ``make views`` then wrote every hand-off view of both levels from the same build in 3.4
minutes.

The two sign-off items and the macro clock check that this run left open were closed in run M, the
closing run of release 1.0 (closing-run record).
