Run N: make signoff of release 1.1
==================================

Run N is the ``make signoff`` that builds release 1.0 from a fresh checkout with an empty build folder
and then makes the case-match ECO of both levels on its routed databases. It ran on 15 cores, with the
layout at 8 threads and each sign-off at 8 jobs (the tile's first at 6).

The checkout was a fresh clone of ``ade3d2b``. Before the ECO stage began, it was moved forward
twice, to ``865347a`` (the CEQ cases of the ECO's bench patch) and to ``45ae388`` (the order of the
ECO's sign-off runs). Both commits change only ``eco/case_match/case_match.patch`` and the ECO's
targets in the Makefile, and the stages of release 1.0 redo on the content of the RTL, constraints
and scripts, none of which changed. The run is therefore the one that a fresh checkout of
``45ae388`` makes.

Steps and times
---------------

=========================================== =============== ===================================
Step                                        Wall time       Result
=========================================== =============== ===================================
Tile synthesis and layout to GDS, views      5 min          as run M
Top synthesis and layout to GDS              39 min         as run M
Tile sign-off, beside the top's layout       39 min         SIGNOFF PASS, 27 checks
Top sign-off                                 141 min        SIGNOFF PASS, 29 checks
Own checks of release 1.0, beside it         159 min        all pass; the drop maps take 143
ECO layout, views, merged-tile check and     17 min         as the ECO record
overflow of both levels
Tile ECO sign-off, beside its release run    27 and 33 min  SIGNOFF PASS, 28 and 29 checks
Top ECO sign-off                             stopped at     SIGNOFF ERROR (below)
                                             once
Top ECO release run, beside the ECO's own    147 min        SIGNOFF PASS, 31 checks
checks
Own checks of both ECO levels                162 min        all pass; drop maps as the ECO record
=========================================== =============== ===================================

Release 1.0 took 204 minutes here from the start to the end of its own checks, against 125 in run M
on the machine of that run. A CI check ran beside its first 32 minutes.

Verdicts
--------

::

    evt_tile:              SIGNOFF PASS evt_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    evt_top:               SIGNOFF PASS evt_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    evt_tile-case_match:   SIGNOFF PASS evt_tile-case_match: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
      release run:         SIGNOFF PASS evt_tile-case_match: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    evt_top-case_match:    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own
      release run:         SIGNOFF PASS evt_top-case_match: 31 passed; not applicable: antenna, rebuilt, faults

What failed
-----------

At ``45ae388`` the Makefile ran the top ECO's sign-off with ``--release --record``, so that one run
of two hours would give both its sign-off and its release verdict. Sign-off refuses that pair, and
the step ended at once with the error above, beside the ECO's own checks. The release run of the top
ECO was started by hand three minutes later with ``make release-eco-top``, in the same checkout and
build. Its record check compares the run's figures with ``runs/signoff.csv``, whose rows for the top
ECO come from its sign-off on run M's databases (the ECO record). ``b00e880`` puts back the top ECO's
sign-off with ``--record`` and runs the release run after it.

Figures
-------

Every figure that both runs report is the same as in run M and the ECO record: the tile's setup and
hold (+28.077 and +14.576 ps, and +17.4 and +14.6 ps after the ECO), the top's (+10.478 and +9.122 ps),
power (5.894 mW in the tile, 214.48 mW at the top), the flat check (+0.1 ps setup at SS, 239 drivers
without parasitics, all accepted), the ECO's cells (748 and 40 added, 11 and 2 resized, none moved),
the repair stages' slacks (tile -3.7 to +6.0 ps, top -0.0 to +3.8 ps in the flow's view) and the
overflow summary (295 and 511 tracks within 30 um of the spine's centre line, release 1.0 and ECO),
and the ECO's drop maps at 1.25 times (top 1.430% virus and 1.402% sustained, tile 0.455% and
0.423%).
The sign-off records of release 1.0 and of the tile ECO rewrote ``runs/signoff.csv`` with the same
values.

The CEQ cases of ``865347a`` moved the mutant draw and the random operations that follow them in the
operations run:

================================ ========================= ========================= ==================
Tile ECO                         ECO record (run M's DBs)  Run N                     Check
================================ ========================= ========================= ==================
Mutants, all and control         93.3%, 80.0%              90.0% (27 of 30), 80.0%   mutants, 85 and 70
Lines, branches                  100%, 100%                100%, 99.5% (202 of 203)  coverage, 90
================================ ========================= ========================= ==================

The new survivor of the tile's draw is bit 4 of the adder's sign fill inverted
(``{64{a_sign}} & ~width_mask`` in ``evt_tile_adder.v``). Only LTS reads the fill, and the mutant
moves a negative operand with bit 4 clear by 16, which random operands of a compare almost never show.
The branch left out is RAND's result 0 (a known 0 bit within the width), which the random operations
had reached before and no directed case covers. The other survivors are those of release 1.0.

After run N
-----------

Two later commits add directed cases to the ECO's operations run. ``8ad4b8d`` runs six signed
compares a port around the sign fill (negative A with bit 4 clear, against A, A+1 and A+16, at widths
2 to 64), and lets the main step reuse the directed step's signal words once they are compared; at
seed 15 one bank had filled, and seeds 1 to 20 now pass with about 50 words to spare. ``23d2713``
runs RAND and ROR with fixed words on every port (results 0, 1 and X at widths 1, 33 + 2p and 64),
loaded apart with the random state kept so that the main step draws as before. Copies of the patched
RTL with the adder's sign fill inverted at bit 4, 0 or 63, RAND's ``any_zero`` or ROR's ``any_one``
stuck at 0, or CEQ's bit 32 stuck at 1 fail the operations run. The tile ECO's function checks at
``23d2713`` (``signoff run ... --only lock,design,bench,coverage,mutants``) read:

::

    coverage lines | 100 % (at least 90), 447 of 447 covered
    coverage branches | 100 % (at least 90), 203 of 203 covered
    mutants all | 93.333 % (at least 85), 28 of 30 caught
    mutants control | 80 % (at least 70), 16 of 20 caught

The top ECO's bench passes at ``23d2713`` (``--only lock,design,bench``, 16 of 16 items). Its
coverage and mutants, and every other check, were not run on these cases: release 1.1's verdicts are
those of run N above.

The top ECO's release run, with the CEQ cases in its bench, catches the CEQ mutant of the ECO
record; its draw is the same, since the RTL did not change:

================================ ========================= ========================= ==================
Top ECO                          ECO record (run M's DBs)  Run N, release run        Check
================================ ========================= ========================= ==================
Setup at SS, hold at FF          +9.4 ps, +9.1 ps          +9.4 ps, +9.1 ps          slack
Port registers' skew             16.2 ps                   16.2 ps                   clocks
Static drop, virus step          1.190%                    1.190% (VDD 1.185%)       ir
Power, virus step                215.4 mW                  215.4 mW                  power
Cells added, moved               40, 0                     40, 0                     goals, frozen
Mutants, all and control         90.0%, 85.0%              93.3% (28 of 30), 85.0%   mutants, 85 and 70
Lines, branches                  99.9%, 99.7%              99.9%, 99.5% (582 of 585) coverage, 90
Record                                                     41 of 41 figures within   record
                                                           2% of the record
================================ ========================= ========================= ==================

The top's coverage leaves out the two host branches of release 1.0 and RAND's result 0, as in the
tile.

Not run
-------

The top ECO's sign-off with ``--record`` did not run in run N (above). Its figures in
``runs/signoff.csv`` come from the ECO's sign-off on run M's databases, which the layout of run N
repeats exactly.
