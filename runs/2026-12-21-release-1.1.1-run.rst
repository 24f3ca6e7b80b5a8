Run O: make signoff of release 1.1.1
====================================

Run O is the ``make signoff`` of commit ``4295872`` from a fresh clone with an empty build folder, on
15 cores and 48 GB. It builds release 1.0's tile and top to their routed databases as the ECO's
start, the case-match ECO of both levels to GDS and views, signs off both ECO levels with
``--record`` and runs every own check on both. Release 1.1.1 changes three things against release
1.1: the ECO's bench cases (this record), the tile change's taps, which now read the operand
registers' QN nets (ECO record, taps on the QN nets), and the schedule of ``make signoff``, which no
longer signs off release 1.0 again (``make signoff-1.0`` does that, as ``make signoff`` did at
``949203d``).

Schedule
--------

Each step's wall time and peak memory come from ``build/signoff_logs/steps.tsv``, which
``scripts/step_monitor.py`` writes by sampling the proportional set size of the step's whole process
tree every five seconds. Steps on one line of the first column ran one after another; the side steps
of a phase ran beside each other.

===== ============================================= ========== ========= ============ ==========
Phase Step                                          Start      Minutes   Peak (GB)    Threads
===== ============================================= ========== ========= ============ ==========
1     release 1.0 tile, sources to GDS and views    22:24      2.9       0.9          8
1     tile ECO, to GDS and views                    22:27      1.8       0.7          8
2     release 1.0 top, sources to GDS               22:29      22.9      4.2          8
2     tile ECO sign-off, ``--record``               22:29      37.0      12.0         6 jobs
2     tile ECO own checks: layout and threshold     22:29      0.5       0.2          3
      share, scan shift
2     tile ECO drop map, virus run                  22:29      20.5      4.8          3
2     tile ECO drop map, sustained run              22:50      17.9      4.8          3
2     tile ECO drop check's failing case            23:08      3.3       1.2          3
3     top ECO, to GDS                               23:11      7.0       2.4          8
3     views of both ECO levels, merged-tile check   23:18      7.7       1.9          8
3     overflow measure                              23:26      2.1       0.9          8
4     top ECO sign-off, ``--record``                23:28      127.6     40.1         8 jobs
4     top ECO own checks: flat timing, macro        23:28      11.5      2.0          3
      windows, latencies, reset simulation, layout
      and threshold share
4     top ECO scan shift                            23:39      1.3       0.8          3
4     top ECO drop map, virus run                   23:41      54.6      9.3          3
4     top ECO drop map, sustained run               00:35      44.7      9.7          3
4     SRAM power check and its failing case         01:20      0.2       0.0          3
===== ============================================= ========== ========= ============ ==========

The whole run took 191 minutes, from 22:24 to 01:36. The top ECO's sign-off sets the length of
phase 4, and the own checks beside it, one after another, end 15 minutes before it. Two top-level
sign-offs at once, or a sign-off beside a CI run, have run this machine out of memory, so the
schedule never starts a second one and runs the top's drop sessions one at a time. The release 1.0
top's layout took 22.9 minutes here and 39 in run N, where a CI check ran beside it.

Verdicts
--------

::

    evt_tile-case_match:   SIGNOFF PASS evt_tile-case_match: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    evt_top-case_match:    SIGNOFF PASS evt_top-case_match: 30 passed; not applicable: antenna, rebuilt, faults, record

The own checks of both ECO levels, from their logs in ``build/signoff_logs/``::

    targets-tile: PASS 4 targets
    evt_tile_scan_tb: PASS
    tile-scan-check-fails: the bench fails on the open link, as expected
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
    signoff: both ECO levels signed off with their record written, and every own check passed

Figures against run N
---------------------

=================================== ========================= =========================
Figure                              Run N (release 1.1)       Run O (release 1.1.1)
=================================== ========================= =========================
Tile cells added, resized, moved    748, 11, 0                563, 50, 0
Tile setup at SS, hold at FF        +17.4 ps, +14.6 ps        +19.2 ps, +14.3 ps
Tile power, virus step              6.007 mW                  6.000 mW
Tile static drop, virus step        0.360%                    0.360% (VDD 0.335%)
Tile cell area                      4,657.9 um2               4,645.0 um2
Tile mutants, all and control       90.0%, 80.0%              100% (30 of 30), 95.0% (19 of 20)
Tile lines, branches                100%, 99.5%               100% (447), 100% (203)
Top cells added, resized, moved     40, 2, 0                  40, 2, 0
Top setup at SS, hold at FF         +9.4 ps, +9.1 ps          +9.4 ps, +9.1 ps
Top power, virus step               215.4 mW                  215.4 mW
Top static drop, virus step         1.190%                    1.190% (VDD 1.185%)
Top mutants, all and control        93.3%, 85.0%              93.3% (28 of 30), 90.0% (18 of 20)
Top lines, branches                 99.9%, 99.5%              100% (1,421), 100% (585)
Flat timing, setup SS and hold FF   +3.8 ps, +9.6 ps          +3.8 ps, +9.6 ps
Macro windows, least room           3.8 ps earlier, 5.9 ps    3.8 ps earlier (port 4's
                                    later                     queue read clock), 5.9 ps
                                                              later (walker 0's bank)
Drop maps at 1.25 times, virus      top 1.430%, tile 0.455%   top 1.430%, tile 0.455%
Drop maps at 1.25 times, sustained  top 1.402%, tile 0.423%   top 1.402%, tile 0.423%
Overflow within 30 um of the spine  295 (1.0), 511 (ECO)      295 (1.0), 511 (ECO)
=================================== ========================= =========================

Release 1.0's layouts are the same as in runs M and N: the tile ECO's start database holds the same
55,726 cells, and the overflow measure of the release 1.0 top reads the same tracks. The tile's
figures move with its taps (ECO record). The top's setup, hold, port skew, static drop and cells equal run N's, and its
power moves by 0.06 mW. Sign-off's ``synth_cells`` of the top ECO, counted on the synthesized netlist
of the patched copy, reads 118,649 against 118,436 in the record and 1.189e+05 in run N's release run;
the cause of that spread was not looked into, and the size check passes on each.

Bench cases
-----------

Release 1.1.1 adds cases to the ECO's bench, in the patch, in existing runs (the bench keeps its
twelve runs). Release 1.0's bench is unchanged.

Compare bits. The operations run walks a 1 up through a word of zeros and an X up through a word of
ones on every port, and so on every tile, and compares each walking word with its base under CEQ,
CASEZ, CASEX, WEQ and WNE at width 64. Each pass clears the compare at one bit of the value plane
(the 1 against zeros) or of the unknown plane (the X against ones), and once bit 63 has left, the
words are equal and every bit is set. Each compare writes a result word of its own that starts at
the result for differing words; a change of it wakes a watcher that merges the walking word into its
base, so a wrong result at any bit leaves the base changed at the end of the step. For CASEX, an X
against a 1 matches by definition, so that case sets the bit rather than clearing it; WEQ and WNE
give X there. Each pass waits for the previous pass's results before its word shifts, so a port
issues about 0.30 operations a cycle in these passes, not its peak of 0.5. The operations run grows
from 70,398 to 76,976 cycles at seed 1 (9.3%; 8.6% to 9.3% over seeds 1 to 5, in the simulator).

In a copy of the patched RTL with bit 33 of the CEQ compare stuck at 0 in tile 3, the operations run
passed with release 1.1's bench and now fails, in the value plane with::

    [10612575] MISMATCH case match started 7805 operations, expected 7808
    [20933361] MISMATCH case match: signal 3:03a is 00000000000000000000000000000000, model 00000000000000000000000000000001

and in the unknown plane with::

    [20933361] MISMATCH case match: signal 3:03d is 00000000000000000000000000000000, model 00000000000000000000000000000001

The same copies with the unknown plane's bit 0 in tile 0, CASEZ's bit 33, the value difference at
bit 33 behind CASEX, WEQ and WNE, or the WEQ and WNE unknown term at bit 33 stuck also pass the old
bench and fail the new one. None of these copies is kept.

Each survivor of release 1.1's record, by the line that sign-off names, and the case that now
kills it:

- ``evt_ring_segment.v:114``, ``~config_request_main`` stuck at 0 in the tile's ``config_ack``, and
  ``evt_ring_segment.v:108``, its reset value stuck at 0. The ring run ends with an update that sets
  force_change on tile 0, after which an unchanged result on port 0 must wake its reader.
- ``evt_ring_segment.v:69``, ``ring_update`` stuck at 1 in the tile's ``update``. The ring run
  shifts a word with every status bit set through idle ring cycles and must get it back.
- ``evt_tile_multiply.v:321``, the reset of ``accumulate_done``. The main reset run keeps six
  multiply loops busy on port 0 and adds six one-cycle main resets; a reset of one cycle leaves no
  second cycle to clear a multiply that finishes in the first.
- ``evt_tile_nb_buffer.v:84``, ``live`` set by reset. The update region run writes released entries
  again and reads them back over the host port.
- ``evt_memory.v:200``, ``host_valid`` stuck at 1 in ``bank_ce``. The main reset run cuts 24 MWR
  writes by a main reset at ten offsets, and every word must then hold its old or its new value.

Their failing lines, each from a copy of the patched RTL with the mutant::

    ring:          MISMATCH force_change on tile 0: signal 1:111 is 0000...0000, model 0000...8dfba6299a08d351
    ring:          MISMATCH ring returned f1e048200 after idle cycles, expected f1edfefb6
    main_reset:    BENCH FAIL time step not ended 6000 cycles after start (status 00000000001fc001)
    update_region: MISMATCH y after its second update: ...0005, expected ...0009
    main_reset:    MISMATCH memory 163 cut by a main reset: 0000232400000004c26fec9636b30d6f, expected
                   34000000610809087d3a6b5d5ed5e289 or c0000400000104800d89b036a4df8f37

The first two lines are those of both ``config_ack`` mutants. Four survivors are equivalent, and one
is not seen at the ports (below): ``start`` stuck at 1 in multiply entry 0's gate, bit 2 of tile 6's
``issue_entry_width_m1``, ``row_error_clear`` in the cycle after a row reset, ``load_data`` as the
load condition of ``access_wdata``, and tile 6's ``status_hold``.

Both host branches are reached in the host run. Writes to targets 4 to 7 at address 255 are dropped,
and a read of each after a nonzero read must return zero (``read_null``). A NOT loop on port 0 runs a
step past 65,536 cycles while port 1 waits disabled with one operation ready; the step's cycle field
must read at least 65,536, and the three probe fields 0xFFFF before and 0xFFFE after the loop is
stopped (the clamp). The host run grows from 3,538 to 70,956 cycles, and the main reset run
from 7,777 to 20,287 cycles with both of its new cases.

Equivalent mutants
~~~~~~~~~~~~~~~~~~

``start`` stuck at 1 in multiply queue entry 0's gate. The mutant loads entry 0 whenever the write
pointer is 0, started or not, which matters only while entry 0 holds a multiply, that is with five
entries in use. Against a top that keeps to ``op_ready``, at most four are used. A multiply whose
first beat is sent at edge s counts in ``op_ready`` from edge s+2 and is used from s+3. Five in use
at edge e need ``op_ready`` at e-5 with three counted and two more on the way, and no retire from e-4
to e. With three (or two) counted at e-5, the oldest one's passes end by e-6 (e-5), since a 64-bit
multiply takes at most three passes, and its retire comes four edges after its last pass, at e-4 to
e-2 (e-4 to e-1), which contradicts the premise. While entry 0 is free nothing reads it: issue takes
the operand stage's values on bypass, and the retire outputs reach the result stage only with
``mul_valid``. A count on tile 0 read at most four in the virus, operations and placement runs and a
burst of 40 multiplies. Sign-off's prover cannot show this, because it allows inputs that ignore
``op_ready``.

Bit 2 of ``issue_entry_width_m1`` inverted in tile 6. The register feeds only ``last_chunk``, through
``issue_width_m1``. At ``MUL_WIDTH`` 32, which no tile overrides, ``last_chunk`` is ``width >= 32``,
bit 5 alone, so bit 2 reaches nothing.

``row_error_clear`` held at 1 in the cycle after a row reset. The signal drives only the walker's
``error_clear``, which clears ``order_error`` below the reset branch and below the set branch, and
the walker's own reset is the same ``row_reset_n``. The mutant raises the clear in cycle c only if
the row was in reset in cycle c-1. In cycle c the walker is then either still in reset, and the reset
branch wins, or in its first cycle after release with ``order_error`` cleared at the end of c-1, so
that its next value is the set condition in both designs. ``order_error``, status bits 13 to 10 and
the ring's status bits 11 to 8 are the same in every cycle.

``load_data`` inverted as the load condition of ``access_wdata``. ``access_wdata`` is read only in
the access cycle after a command executes. For a write, the data beat is taken at edge Y, ready is
low at Y+1 so the beat's data holds through Y+2, and the command executes at Y+2, when the mutant
loads the same data word; a write waiting behind a running step holds ready low, so its beat is taken
only after the step. For reads and wakes the mutant's word differs, but it reaches only registers
that are written to an SRAM on a write (the port's second data and queue word, the walker bank, the
memory's write words), and a host access cannot fall in the load cycle of an engine write, because
host memory commands execute only while no step runs. No port or stored word differs.

``status_hold`` loaded every cycle in tile 6's ring segment. Not equivalent, but not seen at the
ports. The handshake runs as before, and the status register takes the status of one cycle before
its ring-side capture rather than at the acknowledge, about two ring cycles earlier. The sticky bits
only rise and a main reset clears both versions alike, so a newly set sticky bit shows on the ring up
to about two ring cycles (eleven main cycles) earlier. A case would have to fail on a bit that shows
too early, which needs the main cycle at which tile 6's bit rises; no port shows it, and the
specification gives the status crossing no latency.


What failed
-----------

Nothing failed in run O. The memory of the top ECO's sign-off peaked at 40.1 GB, and each top drop
session at 9.3 and 9.7 GB. The machine did not run short, but the steps table of this run gives each
step's peak and not its time, so it does not show that the two never met; ``scripts/step_monitor.py``
now also writes the time of each step's peak.

Not run
-------

``make release`` has not run from a fresh checkout; it compares with the record that this run wrote.
After the record was committed (``75c9804``), the tile ECO's release run ran by hand on run O's
checkout and build (``signoff run signoff/evt_tile-case_match.toml --release``, 6 jobs, 31.5
minutes, 12.5 GB), with ``runs/signoff.csv`` equal to the committed one::

    PASS  record       41 of 41 items passed, 0 s
    SIGNOFF PASS evt_tile-case_match: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

The top ECO's release run did not run. The
release 1.0 levels were not signed off in this run (``make signoff-1.0`` does that; run M at
``949203d`` is their sign-off). Sign-off's bench note "the runs took 41 s in all; over 40 s makes
gatesim and mutants slow" appeared in the tile's run, with the longer host and operations runs.
