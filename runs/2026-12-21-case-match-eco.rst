Release 1.1: the case-match ECO
===============================

Release 1.1 adds CASEZ, CASEX, WEQ and WNE (codes 0x19 to 0x1C) as a functional ECO on the routed
databases of release 1.0. This record covers the ECO of both levels, built on the release 1.0
databases of run M (``make signoff`` of commit ``949203d``, whose layout scripts are unchanged since),
the trials that shaped the scripts, and the sign-off of both ECO levels. Figures are from the runs
named in each table. Run N, the ``make signoff`` that builds release 1.0 and then the ECO from a
fresh checkout, has its own record and repeated these figures.

The change
----------

The RTL change is a patch (``eco/case_match/case_match.patch``) on a copy of the project. The logic
unit forms the four results beside EQ and CEQ, the execute stage's reserved decode narrows to codes
above 0x1C, and each port's issue decode reads B for the four codes. The execute stage is written so
that the routed logic can stay: for the four codes the first stage takes bit 0 of its word and of its
unknown plane from the logic unit's one-bit result, and keeps the upper bits as release 1.0 forms
them, since the second stage masks the result to one bit. Without that, 126 next-state pins of the
first stage's word would have needed a gate each, on paths that already set the tile's slack.

The reference model and the bench change are in the same patch. The operations run adds a directed
step (the interface guide's example both ways, every pair of states at bit w-1 at three widths,
patterns above the width, the change flag against old values that differ in one bit) and sweeps all
32 codes at six widths. The placement run issues the four codes back to back on port 2 at the peak
rate, with A and B in opposite banks and in one bank, and the latency run times them against EQ. All
twelve runs took 22.6 s in Verilator (18.7 s before). On the release 1.0 RTL the operations run fails
800 checks, placement fails its rate check and latency fails four results.

A later addition to the directed step runs CEQ at widths 33, 48 and 64 on every port, and so on every
tile: equal words, words one value bit apart and words one unknown bit apart, at bit 32, at a middle
bit that moves with the port, or at bit 63, with the bits above the width drawn apart (72 operations;
the operations run went from 70,594 to 75,754 cycles). It answers the top mutant described under
Results.

ECO method
----------

Each level's change is mapped by synthesis as a module of its own, whose inputs are nets of the
routed database and whose outputs take over next-state pins:

================ ============================================= ========================================
Level            Inputs, found by register and pin name        Outputs
================ ============================================= ========================================
Tile             operand registers' QN (a, b value and         D of ``u_execute.first_value[0]``,
                 unknown planes, opcode), through an inverter  ``first_unknown[0]``, ``first_all_x``,
                 placed beside each register; the four D nets  ``first_one_bit``
                 it takes over
Top, each port   queue read data bits 4:0, QN and D of         D of ``u_issue.rem_b``
                 ``desc_valid`` and ``rem_a``, D of ``rem_b``
================ ============================================= ========================================

The port's change needs the descriptor load with the reset, which no net of the routed top carries
by name. It is recovered exactly from the next states of ``desc_valid`` and ``rem_a``: while
``rem_a`` is clear a load shows in ``rem_a``'s next state, and while ``rem_a`` is set the last step
can't fire, so a load then shows in ``desc_valid``'s next state with ``desc_valid`` clear.
Equivalence with the resynthesized patched RTL is proved at sign-off at both levels.

The script (``insert_route.tcl``) notes every cell of the start, starts the global router's
incremental mode, takes out every filler, adds the cells, places each at the mean of the pins it
meets, legalizes the new cells with every start cell locked and fails if one moved, puts back every
filler that no new cell covers, and routes the nets that gained or lost a pin. A repair stage
(``repair.tcl``) then extracts the wires and swaps threshold flavours on paths short of a target.
The flow's final report and GDS merge run on the result.

Trials
------

All trials ran on run M's databases, one session of a few minutes a level.

Tile taps. With an INVx2 beside each operand register, the flow's view of the tile read -15.1 ps
before repair, at ``u_execute.first_value[0]``. The path is the compare through the adder into
``first_value[0]``, now with the change's multiplexer (25.8 ps) behind its last gate, and it
started at ``u_operand.opcode[0]``, which the taps had slowed. INVx1 taps halve the added input
capacitance; the path then read -3.7 ps, and 11 regular-threshold cells on it took their
low-threshold twins, for +6.0 ps. The tile's timing view reads its internal slack as the clock's
minimum period: with -2.0 ps left in an earlier trial, the top's sign-off failed ``min_period`` at
``u_tile_0/clk`` by 2.0 ps.

Top placement. The first placement anchored the queue's read data at the queue macro, and the
cells of some ports spread up to 26 um from ``rem_b``. The late next states then crossed long wires
(9.9 fF on one output), and ``rem_b`` of port 3 read -122.5 ps. The read data settles early and
already runs past the issue registers, so it is now met there. The worst ``rem_b`` then read +39.4 ps
and the change's paths were no longer the top's worst.

The router's neighbours. The detailed router repairs the new cells' pin access and moves nearby
wires, clock trunks among them, by hundredths of a femtofarad. That took 0.10 ps from the top's
thinnest path, the read address of port 2's queue (``u_port_2.u_queue.u_macro/raddr_in[0]``), which
went from +0.07 to -0.03 ps in the flow's view, and the flat check from +0.1 to -0.0 ps, which fails
it. The path is low-threshold throughout. Three answers failed: a buffer beside the last gate, which
drives a 30 um wire to the macro, took it to -5.4 ps; the repair's pin swaps found no gain; holding
the clock nets fixed while routing shifted the clock by 1.2 ps and left -0.18 ps. Two cells of the
path (``_134699_`` and ``_135049_``) took their super-low-threshold twins, which left the top's worst
path at +3.8 ps in the flow's view. The SLVT share is 2 cells of 175,489.

The bench's include files. The first sign-off of the tile ECO passed, but its coverage left CASEX,
WEQ and WNE unreached and a mutant (``wild_unknown`` stuck at 0) survived. The bench includes its
files by the path ``tb/...``, which the sign-off, running from the project's root, found in the
checkout's own unpatched bench rather than the copy's. The patch now includes them by name, from the
copy's bench folder. The run that followed reached every line and branch and caught the mutant; the
top's run that had started was stopped and run again. That second start was killed by the kernel for
memory when a CI check started beside it (the sign-off process had grown to 31 GB), and the third ran
alone to the end.

Results
-------

============================ ========================= ========================= ==========================
Tile                         Release 1.0, run M        Case-match ECO            Source
============================ ========================= ========================= ==========================
Cells added                                            748 (487 mapped, 261      sign-off, frozen
                                                       inverters), bound 748
Cells resized, moved                                   11 (regular to low), 0    sign-off, frozen
Fillers taken out                                      816 of 27,693; 604 new    ECO log
                                                       fillers after routing
Nets routed again                                      1,147                     sign-off, frozen
Router violations                                      284, 105, 51, 13, 9, 0    ECO log, one call
                                                       (iterations)
Setup, flow's view at SS                               -3.7 ps, +6.0 after       repair log
                                                       swaps
Setup at SS, hold at FF      +28.1 ps, +14.6 ps        +17.4 ps, +14.6 ps        sign-off
Static drop, virus step      0.360%                    0.360% (VDD 0.335%)       sign-off
Power, virus step            5.894 mW                  6.007 mW                  sign-off
Cell area                    4,596.2 um2               4,657.9 um2               sign-off
Mutants, coverage            93.3%, 80.0%; 100%, 100%  93.3%, 80.0%; 100%, 100%  sign-off
Sign-off                     PASS, 27 checks           PASS, 28 checks           sign-off
Release run                  PASS, 28 checks           PASS, 29 checks           release run
============================ ========================= ========================= ==========================

============================ ========================= ========================= ==========================
Top                          Release 1.0, run M        Case-match ECO            Source
============================ ========================= ========================= ==========================
Cells added                                            40 (five in each port),   sign-off, frozen
                                                       bound 40
Cells resized, moved                                   2 (low to super-low), 0   sign-off, frozen
Fillers taken out                                      56 of 156,490; 71 new     ECO log
                                                       fillers after routing
Nets routed again                                      536                       sign-off, frozen
Router violations                                      285, 142, 145, 84, 58,    ECO log, one call
                                                       9, 0 (iterations)
Setup, flow's view at SS     +0.07 ps                  -0.03 ps, +3.8 after      repair log
                                                       swaps
Worst ``rem_b`` setup, flow                            +39.4 ps (port 2)         probe session
Setup at SS, hold at FF      +10.5 ps, +9.1 ps         +9.4 ps, +9.1 ps          sign-off
Port registers' skew         16.2 ps                   16.2 ps                   sign-off
Static drop, virus step      1.189%                    1.190%                    sign-off
Power, virus step            214.5 mW                  215.4 mW                  sign-off
Cell area                    26,459.7 um2              26,464.0 um2              sign-off
Mutants                      93.3%, 85.0%              90.0%, 85.0%              sign-off
Coverage, lines and branches 99.9%, 99.7%              99.9%, 99.7%              sign-off
Sign-off                     PASS, 29 checks           PASS, 30 checks           sign-off
Drop maps at 1.25 times      1.429%, sustained 1.401%  1.430%, sustained 1.402%  drop maps
============================ ========================= ========================= ==========================

The tile's slack went from +28.1 to +17.4 ps: the multiplexer that the change adds behind the first
stage's next-state logic of ``first_value[0]`` costs 26 ps on the adder's compare path, of which the
threshold swaps won back what was not already low-threshold. The tile's other paths kept their slack.

At the tile, the mutants that survive are those of release 1.0, and none of the changed lines. At the
top, the draw moved with the changed files' text, and one new survivor is in release 1.0's logic:
bit 32 of ``a_value ^ b_value`` stuck at 1 in CEQ's compare in ``u_tile_3``, which no run caught
because no CEQ of a width over 32 with equal words ran on port 3; the bars held at 90.0% and 85.0%.
Both levels' coverage reached every new line and branch.

The CEQ cases (The change) answer it. A copy of the patched RTL with that bit stuck at 1 in tile 3
fails the operations run::

    MISMATCH case match: signal 3:027 is 00000000000000000000000000000000, model 00000000000000000000000000000001
    BENCH FAIL 7 checks failed, first: case match: signal 3:027 is ...

So do bits 33 and 63 stuck at 1, the unknown plane's bits 32, 33 and 63 stuck at 1, bit 32 stuck at 1
in each other tile, and bits 32, 39 and 63 of either plane stuck at 0 in tile 3. A bit stuck at 0 is
caught only where a case flips that bit (32, 63 and one middle bit a port), and bit 33 stuck at 0 in
tile 3 survives the run. Run N's draw, with these cases in the bench, is in that run's record.

The top's setup slack at sign-off went from +10.5 to +9.4 ps on the path from ``u_port_0``'s result
stage to ``u_memory.request_dst[7]``, which no ECO cell or net touches; the router's repairs moved its
wires by the same hundredths of a femtofarad as those of port 2's read address. Hold is unchanged.

Thin margins of release 1.0, before and after:

=========================================== =================== ======================= ===============
Margin                                      Release 1.0, run M  Case-match ECO          Check
=========================================== =================== ======================= ===============
Flat setup at SS (port 2's queue read       +0.1 ps             +3.8 ps (another path)  flat timing
address)
Flat hold at FF                             +9.6 ps             +9.6 ps                 flat timing
Macro clock window, least room earlier      0.1 ps (port 2's    3.8 ps (port 4's        macro clocks
                                            queue read clock)   queue read clock)
Macro clock window, least room later        5.9 ps (walker 0's  5.9 ps (the same)       macro clocks
                                            bank)
Top hold at FF                              +9.1 ps             +9.1 ps                 sign-off
Top setup at SS                             +10.5 ps            +9.4 ps                 sign-off
=========================================== =================== ======================= ===============

Global routing overflow
-----------------------

The overflow of release 1.0 (625 tracks on 580 gcell edges) is the flow's global route before the
routed repair. The ECO routes globally only its own nets, over the routes of the start: the tile's
incremental route of 1,013 nets first left 32 tracks over and rerouted them with the nets around
them, and the top's incremental route of 120 nets reported no overflow. Detailed routing ended with no
violations at both levels.

To measure the whole die alike before and after, ``make eco-case-overflow`` routes every net of the
top's final database again in one global route, without its wires and guides, and sums the gcells over
capacity from the congestion report (band: within 30 um of the die's centre line, which holds the
centre column and its gaps):

============================== ============= ================ ====================== ==================
Final database                 Tracks over   In the band      Within 10 um of an     Run
                               (router log)  (report)         ECO cell (report)
============================== ============= ================ ====================== ==================
Release 1.0                    513           295              35                     run M's database
Case-match ECO                 764           511              55                     ECO, final
1.0 with 80 unconnected cells  720                                                   probe, not kept
at the ECO cells' places
1.0, one cell moved one site   513                                                   probe, not kept
============================== ============= ================ ====================== ==================

The rise is spread over the die, also where no ECO net runs (e.g. +17 tracks around (180, 60) um),
and the same measure on the ECO's database with the new cells' pins disconnected reads 514. Two
probes on the release 1.0 database, outside the repository, show what drives it: moving one cell by
one site left 513, while 80 buffers joined in pairs by 2 um nets, connected to nothing else and
placed where the ECO's cells stand, gave 720. The global router's answer to a whole-die route moves
by some 200 tracks when nets are added anywhere, so this measure does not tell what the ECO's wires
themselves add. By the incremental route, which keeps every other net's route, the ECO adds none.
The fresh-route figure is reported as measured, and the overflow stays open as in release 1.0.

What the review asked
---------------------

Drivers without parasitics in the flat check. Release 1.0's flat check found 239 drivers without
parasitics and accepted them under a limit of 1,000. All 239 are unused carry outputs (CON) of full
adders, one in the top and 28 in each tile, since synthesis uses only their sum output: 9 have no
net, and 230 drive a net whose only pin is the driver, which has no wire and so no section in the
SPEF. The routed databases agree that every net without a wire has one pin, and every tie cell is
routed and annotated. The check now accepts exactly these two classes, counts each, and fails by
name on any other driver without parasitics. A tile SPEF with one register output's net removed
fails it in all eight tiles. The ECO's flat check reads the same 239.

Cell counts. The README's 118,623 logic cells of the top are the count that sign-off's size check
judges on the synthesized netlist, which leaves out buffers and tie cells; ``synth_cells`` (119,013)
and the synthesis step's own count take every cell but the 38 macros, the 390 buffers and tie cells
among them.

Not run
-------

Every ECO figure above comes from the ECO scripts run on run M's release 1.0 databases, with the
layout scripts of release 1.0 unchanged since run M. Run N repeated them from a fresh checkout (its
own record). The tile ECO's figures in ``runs/signoff.csv`` come from a second whole run with
``--record``, after the record of the first had been reverted by mistake; both runs gave the same
figures.

Taps on the QN nets
-------------------

The tile's change first read each of its 261 operand register bits through an inverter placed
beside the register, which gave back the true value from the scan flop's QN. In release 1.1.1 the
change module takes the inverted words as its inputs and inverts them itself, so that synthesis
folds the inversion into the first gates, and each input connects straight to the register's QN net.
The trial ran the tile ECO on run N's release 1.0 tile database, and sign-off's ``frozen`` and
``slack`` checks on the result (``signoff run ... --only slack,goals,frozen``, in a build of its
own; the goals check there stopped on the bench figures, which that run does not make).

============================= ============================= =============================
Tile ECO                      Inverter taps (release 1.1)    QN nets (release 1.1.1)
============================= ============================= =============================
Cells added                   748 (487 mapped, 261           563 (mapped)
                              inverters)
Setup, flow's view at SS      -3.7 ps, +6.0 ps after         -20.8 ps, +8.0 ps after
                              11 swaps                       50 swaps
Setup at SS, hold at FF       +17.4 ps, +14.6 ps             +19.2 ps, +14.3 ps
Cells resized, moved          11, 0                          50, 0
Nets routed again             1,147                          1,022
============================= ============================= =============================

The QN nets now carry the change's gate inputs and their wires to its cluster, which cost the
operand paths 17 ps in the flow's view before repair, and the repair swapped 50 cells from the
regular to the low threshold flavour to win it back. The version on the QN nets adds 185 fewer cells
and ends 1.8 ps better at SS, so it is kept, and the ``cells_added`` goal is now the 563 mapped
cells. The top's change already read its registers' QN nets.
