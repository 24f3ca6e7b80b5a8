Runs P to R: make signoff of release 1.2
========================================

Runs P, Q and R are ``make signoff`` runs, each from a fresh clone with an empty build folder, on 15
cores and 48 GB. Each lays out the tile and the top from the sources to GDS and views, signs off
``evt_tile`` and ``evt_top`` with ``--record`` and runs every own check on both. Run P (commit
``2b9a0fa``) failed the top's port register skew, run Q (``ddd7457``) lost the top's sign-off to
the memory killer, and run R (``ddd7457``) is the run of release 1.2. Release 1.2 changes these
things against release 1.1.1:

- The case-match change, which the ECO's patch applied to a copy, stands in the RTL, the reference
  model and the bench, so both levels are laid out from the sources in one run instead of by ECO on
  release 1.0's layouts.
- The tile flags a beat 0 that no beat 1 follows as a beat error.
- The tile's scan stitch keeps every synchronizer's first stage in front of its own second stage,
  and stops the flow otherwise.
- The tile's outline is held at 61.02 by 122.04 um.
- The top balances its port registers' clocks again after the scan stitch.

Lone beat 0
-----------

The tile flagged a pending beat 0 only when the next cycle brought another beat 0
(``in_beat0 & pending``), so a beat 0 followed by no beat was dropped, as specified, without setting
the sticky beat error. At the top such a beat leaves its slot busy until a main reset, and the
sticky bit is the only report of why. The term is now ``pending & ~in_beat1``, which also covers a
beat 0 followed by a beat 0, so every other beat case behaves as before. No other place decides a
beat error.

The ring run now drives tile 5's link inputs for one edge between two steps with a beat 0 that no
beat 1 follows, and after the next step reads every tile's status through the ring. Tile 5's beat
error bit must read 1 and the others 0. With the RTL before the mend, the run fails in the simulator
with::

    [2995155] lone beat 0 driven at tile 5 by cycle 3295
    [6522075] MISMATCH ring beat error bit of tile 5 reads 0 after a lone beat 0
    [6522075] ring beat error bits 00000000 after the overflow step

and with the mend it passes with ``ring beat error bits 00100000``. The case forces signals inside
the engine, so it runs in the simulator's bench checks (``make bench-checks``, in CI) and not in the
sign-off bench, which sees only the engine's ports and cannot make a port send a lone beat. Sign-off's
bench, gate-level and mutant checks therefore do not see this case.

Synchronizers in the tile's chains
----------------------------------

The tile's stitch followed a flop's output through one buffer or inverter to the next stage's ``D``.
The four handshake synchronizers of the ring segment reset synchronously, so a gate stands between
their stages, and by that rule the first stitch (after global placement) cannot link them, as the
code reads. The second stitch
(after the clock tree, ordered by clock leaf) looked for links on the stitched netlist, in which
every flop's output also carries the next flop's scan input, so its one-load test failed for every
flop and no link survived. Each first stage then took its place in the chains by clock leaf alone.
On a globally placed tile of release 1.2's sources (placed at 4 threads, outside the runs), the old
second stitch left five of the six first stages in front of their second stages by chance, and the
main reset synchronizer's first stage shifting into ``u_ring.status_hold[1]``. The chain reader of ``tile-stitch-check`` fails on those chains::

    FAIL: u_main_reset.stage_1$_DFF_P_ shifts into u_ring.status_hold\[1\]$_DFFE_PP_, not u_main_reset.stage_2$_DFF_P_
    Error: chains.tcl, 48 chains: 1 of 6 synchronizer first stages are split from their second stage

The stitch now leaves scan inputs out of a net's loads, follows a first stage through up to eight
single-load gates to its second stage, as the top's stitch does, and stops the flow unless each of
the six first stages leads into its own second stage. ``tile-stitch-check-fails`` sees it stop when
no first stage is followed through its gates::

    Error: restitch.tcl, 10 tile_scan_stitch: u_main_reset.stage_1$_DFF_P_ is not linked to its second stage

In runs P to R, which build the same tile, both stitches report ``6 synchronizer first stages lead
into their second stages``, and the chain reader on the final tile reads all six in front of their second stages. The links found after
the clock tree are now those of the first stitch, so the chains hold longer fixed segments and the
two ``clk`` chains split 3,394 and 3,293 flops (3,343 and 3,344 before). The shift time of chains 0
to 7 at the top, which hold both, does not change.

Tile outline
------------

The tile's outline is sized from its synthesized area. With the case-match logic synthesized
together with the rest, the tile's cells take 3,780.3 um2, which rounds the die width down one
five-site step, from 61.02 to 60.75 um, and moves every pin against the committed pin table and the
top's floorplan. The tile's floorplan check failed on that (``490 of 490 LEF pins disagree with
evt_tile_pins.csv``). The flow now holds the width at 61.02 um, the outline of the first synthesis,
and reports 53.6% starting utilization.

Port register skew at the top (run P)
-------------------------------------

Run P passed the tile's sign-off and every own check of both levels, and the top's sign-off failed
one check::

    FAIL  clocks       15 of 16 items passed, 2557 s
            fail port_skew/func/SS/clk: 0.064023 ns (at most 0.04545), u_walker_0.stream_data[113]$_DFFE_PP_/CLK at 0.5702, mean 0.5062; 2 of 273 port registers over
    SIGNOFF FAIL evt_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

``u_walker_0.stream_data[113]`` is the last flop of scan chain 11, and drives ``scan_out[11]``,
whose functional budget makes it a port register. The flow moves every port register more than 15
ps from the mean onto a nearby leaf, but it ran that balance before the scan stitch, when no chain
end drove a port yet. Which flops end the chains depends on the placement, so release 1.0's chain
ends happened to lie near the mean. The top's flow now balances again after the stitch. On the same
sources the second balance found 271 port registers on ``clk`` and moved five, four of them chain
ends::

    clock_balance: before, clock clk: 271 port registers, mean 531.7 ps, largest offset +68.3 ps at u_walker_0.stream_data\[113\]$_DFFE_PP_
    clock_balance: u_walker_0.stream_data\[113\]$_DFFE_PP_ from clknet_leaf_261_clk (+68.3 ps) to clknet_leaf_161_clk (leaf 6.0 ps off the mean)
    clock_balance: after, clock clk: 271 port registers, mean 531.0 ps, largest offset +14.9 ps at row_wdata\[488\]$_DFFE_PP_

A timing session on that routed top with the flow's extraction, outside the runs, read those 271
registers from 17.4 ps early to 11.4 ps late of their mean. Nothing else in the top's layout
changed, and its tile is run P's.

Run Q
-----

Run Q, the ``make signoff`` of ``ddd7457``, built the same tile and top as run R. A sign-off of the
clocks and slack checks on a copy of that top ran beside run Q's top sign-off, and the memory killer
ended run Q's sign-off after 9 minutes at 32.7 GB (status -9 in its steps table). Run Q was stopped
and run R started from a new clone with nothing else running beside it.

Schedule of run R
-----------------

Each step's wall time and peak memory come from ``build/signoff_logs/steps.tsv``, which
``scripts/step_monitor.py`` writes by sampling the proportional set size of the step's whole process
tree every five seconds.

===== ============================================= ========== ========= ============ ==========
Phase Step                                          Start      Minutes   Peak (GB),   Threads
                                                                         at
===== ============================================= ========== ========= ============ ==========
1     tile, sources to GDS and views                23:20      1.8       0.9, 23:21   8
2     top, sources to GDS                           23:22      12.9      4.1, 23:33   8
2     tile sign-off, ``--record``                   23:22      16.0      10.0, 23:26  6 jobs
3     tile own checks: layout and threshold share,  23:35      0.3       0.0          4
      scan shift, chain check
3     tile drop maps, virus and sustained runs      23:35      7.7, 8.0  5.0, 6.3     4
3     tile drop check's failing case                23:51      1.5       1.1          4
3     top own checks: flat timing, macro windows,   23:53      4.4       1.9          4
      latencies, reset simulation, layout and
      threshold share
3     top scan shift                                23:57      0.8       0.9          4
3     top drop maps, virus and sustained runs       23:58      24.5,     9.4, 00:03;  4
                                                               28.0      9.7, 00:28
3     SRAM power check and its failing case         00:50      0.2       0.0          4
3     top sign-off, ``--record``                    23:38      65.4      38.3, 23:47  8 jobs
===== ============================================= ========== ========= ============ ==========

The whole run took 90 minutes, from 23:20 to 00:50; the top's sign-off ended at 00:44 and the own
checks at 00:50. The top's sign-off peaked at 23:47, when the tile's sustained drop map, beside it,
also peaked (6.3 GB at 23:47), so the machine held about 44.6 GB of its 48 GB at once. No step ran
short, but the margin is small, and nothing else may run beside a top-level sign-off.

Verdicts
--------

::

    evt_tile:   SIGNOFF PASS evt_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    evt_top:    SIGNOFF PASS evt_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The own checks of both levels, from their logs in ``build/signoff_logs/``::

    targets-tile: PASS 4 targets
    evt_tile_scan_tb: PASS
    tile-scan-check-fails: the bench fails on the open link, as expected
    chains: all 6 synchronizer first stages shift into their second stages
    tile: the stitch stops on an unlinked synchronizer, as expected
    evt_tile: test=virus ... PASS every net within 0.75%
    evt_tile: test=workload ... PASS every net within 0.75%
    tile-ir-fails: the check fails on the VDD drop, as expected
    targets-top: PASS 12 targets
    evt_top_scan_tb: PASS
    top-scan-check-fails: the bench fails on the open link, as expected
    evt_top: test=virus ... PASS every net within 2.25%
    evt_top: test=workload ... PASS every net within 2.25%
    sram_power: PASS
    top-sram-check-fails: the check fails on the missing bank, as expected
    signoff: both levels signed off with their record written, and every own check passed

Figures against run O
---------------------

Run O is the ``make signoff`` of release 1.1.1, whose levels are the case-match ECO on release
1.0's layouts.

=================================== ========================= =========================
Figure                              Run O (release 1.1.1)     Run R (release 1.2)
=================================== ========================= =========================
Tile setup at SS, hold at FF        +19.2 ps, +14.3 ps        +21.8 ps, +14.1 ps
Tile power, virus step              6.000 mW                  5.925 mW
Tile static drop, virus step        0.360%                    0.363%
Tile cell area                      4,645.0 um2               4,599.6 um2
Tile synthesized cells              23,590 and 563 by ECO     23,270
Tile mutants, all and control       100%, 95.0%               100% (30 of 30), 95.0% (19 of 20)
Tile lines, branches                100%, 100%                100%, 100%
Top setup at SS, hold at FF         +9.4 ps, +9.1 ps          +14.2 ps, +9.6 ps
Top port register skew              16.2 ps                   18.3 ps (run P: 64.0 ps)
Top power, virus step               215.4 mW                  214.9 mW
Top static drop, virus step         1.190%                    1.200%
Top logic cells (size check)        118,623 and 40 by ECO     118,710
Top mutants, all and control        93.3%, 90.0%              93.3% (28 of 30), 90.0% (18 of 20)
Top lines, branches                 100%, 100%                100%, 100%
Flat timing, setup SS and hold FF   +3.8 ps, +9.6 ps          +2.5 ps, +9.8 ps
Macro windows, least room           3.8 ps earlier, 5.9 ps    4.8 ps earlier (port 4's
                                    later                     queue read clock), 11.4 ps
                                                              later (walker 1's bank)
Drop maps at 1.25 times, virus      top 1.430%, tile 0.455%   top 1.466%, tile 0.459%
Drop maps at 1.25 times, sustained  top 1.402%, tile 0.423%   top 1.411%, tile 0.453%
Global routing overflow, top        295 and 511 within 30 um  623 tracks in the flow's
                                    of the spine centre       global route (run P: 491)
=================================== ========================= =========================

The mutant survivors are those of run O. In the tile's draw, ``start`` stuck at 1 in multiply entry
0's gate. In the top's, bit 2 of tile 6's ``issue_entry_width_m1``, ``row_error_clear`` after a row
reset, ``load_data`` as the load condition of ``access_wdata``, and tile 6's ``status_hold`` loaded
early. Run O's record gives the reasoning for each. Detailed routing ends with no
violations at both levels, and sign-off's DRC and LVS pass. The flat setup margin fell from +3.8 to
+2.5 ps with the new layout and stays thin.

What failed
-----------

Run P's top failed the port register skew (above), and run Q's top sign-off was ended by the memory
killer when a check of the fix ran beside it. Nothing failed in run R.

Not run
-------

``make release`` has not run at release 1.2; it compares with the record that run R wrote. The
lone-beat case runs in the simulator's bench checks and not in sign-off's bench (above).
