Top placement trial
===================

This trial took ``evt_top`` from its RTL through synthesis, floorplan, power
grid, scan flop swap, global and detailed placement, with the eight tiles as
hard macros and the 30 SRAMs from the kit. It then timed the placed top at the
slow corner (SS, 0.63 V, 100 C) in the functional mode with ideal clocks, 5%
derates (10% on the SRAMs) and 27 ps of setup uncertainty. The tile came from
the views of its routed layout (61.02 x 122.04 um), which replaced the placed
tile's views of 59.67 x 119.34 um while this trial ran. The SRAMs have a
typical view only, so every timing figure here is an estimate. No clock tree,
timing repair or routing was run.

Settings
--------

You run it with ``make top-synth top-place top-timing top-check-floorplan
top-picture top-early`` (``flow/evt_top/flow.mk``) at four threads.
Synthesis reads the LVT and RVT slow libraries, the SRAMs' Liberty and the
tile's slow view, and writes a flat netlist. ``cell_count.tcl`` then counts
the top's own cells by port slice. It gives each logic cell to the slice whose
registers it feeds, since only registers, clock gates and macros keep their
instance path. The floorplan hook replaces every flop by its SDFH scan twin
(``flow/scripts/scan_swap.tcl``), and the chains stay unstitched. The layout
keeps to LVT and RVT, as synthesis does. ``make top-picture`` draws the placed
top without its supply wiring into ``build/evt_top/evt_top_3_place.png``.
The synthesis script now reads the macros' Liberty when it is given. The
tile's synthesis with the changed script gave a netlist identical, byte for
byte, to the tile's last one.

Size
----

================ ======== ========= ========== ===============
Part             Cells    Registers Area (um2) With scan flops
================ ======== ========= ========== ===============
Port slice 0     10,363   2,667     1,577.5    1,771.9
Port slices 1-7  10,136   2,667     1,567.4    1,761.8
                 to       each      to         to
                 10,297             1,576.2    1,770.6
Shared logic     15,713   2,301     2,016.2    2,183.9
Total            97,420   23,637    14,585.8   16,309.0
================ ======== ========= ========== ===============

The top's own logic is six times the planned 16,000 cells, and three times
the ceiling of 32,000 in the specification's limits, so the sign-off size check
will fail until the limit or the design changes. The registers alone exceed
the plan: each port holds 682 in its result buffer (four entries of a 128-bit
word and its control), 1,104 in its two write queues, 539 in the issue
pipeline and 338 in the ready and busy vectors. The host controller holds 914
and the four walkers 944. The cells are small (0.15 um2 on average, nearly
half of them flops and inverters), so the area is modest.

Floorplan
---------

The spine is derived in ``dimensions.tcl`` from two bounds, and the wider one
is taken. The macro cross-section holds two port slices (tile edge to bank 0
6.48 um, two banks of 16.72 um with 4.32 um pin channels, the queue of
8.36 um) and the centre column (16.72 um with 4.32 um each side), which
comes to 2 x 56.92 + 2 x 4.32 + 16.72 = 139.20 um. The utilization bound is
the narrowest spine at which the top's cells, scan flops included, fill at
most 65% of the core left free by the tiles and SRAMs. For 16,300 um2 that
is 98.74 um, so the macro cross-section sets the spine, and the top's cells
fill about 35% of the free area at the floorplan. A wider spine would only add
empty rows. Run ``tclsh flow/evt_top/dimensions.tcl LEF report`` to print the
derivation for another tile or cell area.

============================== ======================================
Item                           Value
============================== ======================================
Tile                           61.02 x 122.04 um, routed views
Die                            266.652 x 526.230 um
Core                           261.252 x 520.830 um (136,068 um2)
Spine between tile columns     139.21 um
Channels between tiles         10.82 um in both columns, limit 12
Tiles and SRAMs                59,575 and 30,337 um2
Free core area                 46,156 um2
Cells at the floorplan         16,332 um2 (35.4%), taps 596 um2
Cells after placement          21,851 um2 (47.3%), 156,287 cells
============================== ======================================

Results
-------

Run D is the flow as it stands.

=================================== ==========================================
Item                                Run D
=================================== ==========================================
Setup WNS at SS, placed, ideal      -689.57 ps
Setup TNS                           -1,777,724 ps, 10,402 endpoints
Hold at SS, ideal clocks            +33.37 ps (no hold repair)
Placement buffers                   58,509 (repair during global placement
                                    added 5,265 um2, 32%)
Largest legalization move           54.8 um
Threshold mix                       30.1% LVT, the rest RVT, no SLVT
Floorplan check                     126 passed, 0 failed
Early sign-off on the netlist       SIGNOFF PARTIAL, lock, sdc, constrained
                                    and exceptions passed
=================================== ==========================================

Worst paths
-----------

The failing endpoints fall into a few groups (worst slack, endpoints):

============================================= ========= =========
Group                                         WNS (ps)  Endpoints
============================================= ========= =========
Host controller response                      -689.6    136
Port result buffer entries                    -527.0    4,051
Port write queues                             -502.6    3,826
Port issue, queue and bank inputs             -502.5    554
Memory controller and banks                   -472.8    127
Walkers and sensitivity banks                 -435.3    624
Port select and result control                -373.5    985
Copy bus, router, scheduler                   -328.8    71
============================================= ========= =========

::

    u_host.response[13]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)      850.90 1540.48 -689.57 (VIOLATED)
    u_port_0.work_idle$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)      842.65 1505.61 -662.96 (VIOLATED)
    u_port_7.u_result.g_entry[0].ctl_q[19]$_DFF_P_/D          844.27 1371.27 -527.00 (VIOLATED)
    u_port_1.u_write_queue_1.count[2]$_SDFF_PP0_/D            842.39 1345.01 -502.61 (VIOLATED)

Every worst path runs 550 to 830 um, longer than the die is tall, and its
logic alone would fit in the period. Repeaters take most of the delay:

============================================ ======= ========= ====== ======
Endpoint                                     Logic   Repeaters Wire   Length
============================================ ======= ========= ====== ======
``u_host.response[13]``                      330 ps  1,109 ps  101 ps 735 um
``u_port_0.work_idle``                       195 ps  1,199 ps  112 ps 832 um
``u_port_7.u_result.g_entry[0].ctl_q[19]``   503 ps  756 ps    112 ps 549 um
``u_port_1.u_write_queue_1.count[2]``        442 ps  832 ps    71 ps  550 um
``u_port_0.u_issue.queue_slot[2]``           624 ps  577 ps    105 ps 548 um
============================================ ======= ========= ====== ======

The cause is mostly the RTL's structure. The result buffer, write queues and
walkers hand work over with a grant in the same cycle: a port's request
reaches the router, memory controller or copy bus at the spine's centre, and
the grant comes back to pop the port's result buffer, whose four entries of
168 bits then shift. In run A the worst path ran from port 6's write queue at
the bottom through the router to port 1's result buffer (-911.61 ps). The host
reads every port's read data through one 8-way multiplexer in a single cycle.
No placement closes a round trip of the spine in one period. Each such
crossing needs a register at each end, and the result buffer a head pointer
in place of the shift.

Placement adds to it. Each port's ready and busy vectors (``u_select``) lie
at the bottom of the die whatever the port's row (mean height 15 to 130 um),
while its queue lies beside its tile, so the select of port 0 crosses the
die to its queue address (-465 ps), and its ``work_idle`` joins flags from
both ends (-663 ps). The result buffers are drawn towards the centre (one
standard deviation of 50 to 110 um in height), in run A port 1's as far as
145 um from the bottom, below the middle of the die. The repeaters are the
BUFx2 chains of slew and length repair, not timing repair, which the
placement stage does not run.

The reset paths into the tiles (``rst_n`` and ``ring_rst_n`` from the bottom
edge to the top row, about 520 um, bounded to one period) pass in run D by
15 ps, and failed by 104 ps in run A.

Runs
----

=== ===================================== ========= ============ ====== ======
Run Change                                WNS (ps)  TNS (ps)     Ends   Area
=== ===================================== ========= ============ ====== ======
A   first floorplan                       -911.61   -2,258,571   9,078  21,562
B   registers fenced, placement failed    none      none         none   none
C   whole port slices fenced              -1682.68  -5,413,655   14,123 23,757
D   no fence, M9 pairs centred on bumps   -689.57   -1,777,724   10,402 21,851
=== ===================================== ========= ============ ====== ======

Area is the placed standard-cell area in um2, taps aside. Runs B and C tried to
hold each port slice beside its tile with a fence from the tile's edge to the
inner edge of its queue. B fenced only the named registers and clock gates,
which left the slices' logic cells to the centre column, and detailed
placement stopped 28,401 sites short (DPL-0036). C fenced each slice's logic
too, with the same attribution as the cell count. It placed, but every
crossing to the centre grew: the worst path became the memory bank's write
data (-1682.68 ps), and repair added 17,265 buffers against 7,749, since
repair buffers join no fence. The fences were taken out again. They can
return once the crossings are registered at both ends.

Run A showed that the M9 straps did not lie where the bump feed points
expected them. The grid generator places a strap's centre at the offset, and
the first strap of each pair is VSS, so every point sat on the edge of the
other net's strap. ``pdn.tcl`` now centres each pair on its bump column (VSS
3.1 um left, VDD 3.1 um right), and ``bumps.tcl`` writes the points for that
order. The straps of run D were read back: VSS at 21.1 to 22.7 um and VDD at
27.3 to 28.9 um around the first column at 25 um.

The early sign-off run on the synthesized netlist first failed sdc for port
budgets that no ``[[timing.port]]`` gave, then lock:

::

    fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more: no [[timing.port]] gives input_ns (the SDC has [0, 0.3636] ns as written at SS)
    fail against: 1 files that are not locked set timing.port.against, which moves the locked budgets

The configuration now gives the scan ports 40% of the main period in each
mode, and the host and ring budgets in the shift mode too, without ``against``.

Not run
-------

Clock tree synthesis, timing and hold repair, routing, extraction, the fast
corner, the shift mode's timing, IR drop and every other sign-off check were
not run. The top's scan chains are not stitched, so chains 9 to 11 and the
port registers of chains 0 to 8 are open. Equivalence of the placed top was
not checked. The clock hooks (``cts_pre.tcl``, ``cts_post.tcl``) and
``layer_rc.tcl`` have not run on this design.

Registered crossings
--------------------

Runs E to P restructure the top's RTL so that every crossing of the spine is
registered at both ends, and take the top back through the same synthesis,
floorplan and placement. Run D's worst paths were round trips: a request went
from a port to the spine centre and its grant came back to pop the port's
result buffer in the same cycle, and a single-cycle multiplexer gathered
every port's read data for the host. The changes below remove each of them.

========================== ===================================================
Block                      Change
========================== ===================================================
Result buffer              The head has a register of its own and up to three
                           entries wait behind it between two pointers, so
                           nothing shifts. A list of the port's own row goes
                           from the head through the router to the walker's
                           bank address in cycle 1 as before. The router
                           registers its grant, the port frees the head in the
                           next cycle, and the router ignores the port in that
                           cycle.
Lists of other rows        The port registers the request, a landing in the
                           spine centre takes it by round robin and registers
                           the grant, and a slot beside the walker starts it.
                           The port registers the grant again before it frees
                           the head. The slot returns its credit to the
                           landing through a register at each end.
Memory controller          Requests come from the port's request register.
                           The grant is registered and the requester is
                           ignored for two cycles. The word is taken a cycle
                           after the grant, each bank's read word and write
                           word are registered beside the bank, and the
                           comparison takes three cycles.
Copy bus                   The grant is registered and the requester ignored
                           in the next cycle. The bus register is duplicated,
                           one for ports 0 to 3 and one for ports 4 to 7, and
                           each port registers the copy again before its
                           write queue. The register counts in the port's
                           ``work_idle``.
Walkers                    Wakes, the done message and the copy offer leave
                           from registers loaded with the next cycle's entry
                           stage, decoded for the bank's word and for the
                           entry that stays. The list word is repeated in a
                           register for the copy bus.
Host controller            Accesses are registered in the spine and again at
                           each row. Read data are ORed in a register at each
                           row, then at each half of the spine, then at the
                           host. Port events and order errors pass a register
                           in the spine and two at the host. The settle count
                           before a start is 11 cycles, and the status word
                           hides the order errors for five cycles after a
                           clear, until the clear has returned from the
                           walkers.
Scheduler and ports        ``select_enable`` is registered again at the port,
                           events and host read data leave the port from
                           registers, every quiet flag is registered on
                           arrival at the scheduler, and the main reset is
                           registered again for each row.
========================== ===================================================

The wake-up loop of the bench is unchanged: 9, 10 and 11 edges for the first
three list entries, 10 and 11 with A and B in one bank, and a tile latency of
4. A list in another row's bank takes three cycles more (12 edges for a
first entry, measured with a private copy of the bench that places port 0's
list in bank 2), and each walker starts such a list at most every third
cycle. With the bench as it stands, the sustained workload reads 3.976
operations a cycle and the power virus 3.511, against 3.978 and 3.544 for the
RTL before the change. A modeled-memory access takes several cycles more (the
request register, the registered grants, the word taken after the grant, the
bank's read register, the three-cycle comparison and the landing), and the
memory run takes 5,908 cycles against 4,027.

Every quiet flag now reaches the scheduler's decision through three
registers: at its source, on arrival and after the reduction. Each hand-over
between covers still sets the new cover at the same edge as, or before, the
old one clears, so no path lets a cleared cover be followed by a new one, and
the four-cycle filter stays.

Runs
~~~~

All runs time the placed top at SS as in run D. Runs I to P override
``PLACE_DENSITY`` on the command line (``make top-place
PLACE_DENSITY=0.85``), ``config.mk`` still holds 0.55. The scan ports'
paths (``scan_in`` to the tiles and ``scan_out`` from them) are bounded by
the constraints' 40% budgets across the die, as in run D, and are shown
apart.

=== =========================================== ======== ======== ========== ====== ======
Run Change                                      WNS (ps) Non-scan TNS (ps)   Ends   Area
=== =========================================== ======== ======== ========== ====== ======
D   before the change                           -689.57  -689.57  -1,777,724 10,402 21,851
E   registered grants, host tree, copy register -528.82  -528.82  -337,577   2,795  23,271
F   request registers, landings, walker outputs -414.10  -414.10  -86,833    987    25,089
G   F with each port slice fenced               -1125.11 -1125.11 -2,518,241 11,981 27,759
H   head register, copy bus halves              -744.10  -744.10  -63,408    474    25,580
I   H at density 0.70                           -354.71  -354.71  -62,017    708    25,595
J   H at density 0.85                           -388.86  -335.63  -38,418    561    25,191
K   select and issue fenced, placement failed   none     none     none       none   none
L   memory write words per bank, probe stage    -270.07  -270.07  -28,174    385    25,331
M   memory word after the grant, copy repeat    -336.19  -285.00  -9,267     132    24,912
N   three-cycle compare, host event stage       -261.58  -206.70  -11,831    328    25,324
O   N at density 0.95                           -315.94  -315.94  -15,344    289    25,043
P   landings without their own row's ports      -233.37  -233.37  -4,175     81     25,002
=== =========================================== ======== ======== ========== ====== ======

Run E's area is the timing report's design area less run D's macros and taps,
because its placement logs were overwritten. The fences failed again. In G
each port's cells were held to the slice from the tile's edge to its queue,
whose free area lies in strips between the banks, and the write data of the
result buffer ran round the banks (-989.89 ps to a write queue entry). In K
only the select and issue logic was fenced, and global placement stopped,
because a fence excludes every other cell:

::

    [ERROR GPL-0301] Utilization 142.840 % exceeds 100% in region top-level.

Worst paths
~~~~~~~~~~~

Run P fails on 81 endpoints. The worst are the select paths of ports 1 and 7
into their queues' addresses, then the scan ports:

::

    u_port_1.u_queue.u_macro/raddr_in[4] (fakeregfile_128x64)  832.00 1065.37 -233.37 (VIOLATED)
    scan_out[0] (output)                  518.40  690.09 -171.69 (VIOLATED)
    u_port_1.u_issue.queue_slot[4]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  850.70 1004.14 -153.44 (VIOLATED)
    u_port_7.u_queue.u_macro/raddr_in[0] (fakeregfile_128x64)  832.00  963.72 -131.72 (VIOLATED)

============================================= ========= =========
Group                                         WNS (ps)  Endpoints
============================================= ========= =========
Port select to queue address and issue        -233.4    37
Scan ports                                    -171.7    5
Walkers' list word                            -65.7     28
Host writes at the rows                       -41.6     3
Walkers' read pointer and bank                -35.5     4
Other                                         -25.7     4
============================================= ========= =========

The remaining failures come from placement, not from a crossing without its
registers. In run P port 1's select logic lies at 273 to 285 um and its wake
registers at 204 um, while its queue sits at 471 um: the select is drawn
towards the spine centre by the wake registers of its four walkers. Its path
carries about 550 ps of logic to the queue address and 400 ps of wire back up.
In run N port 1's result head sat beside its tile at (195, 511) um while its
request register and walker 0's list word lay at (102, 125) and (105, 123).
Such displacement moves from run to run, and so do the worst groups. A
density of 0.85 keeps the clusters tighter than 0.55 but leaves the ends of
the spine half empty (``build/evt_top/run_p/evt_top_3_place.png``).

Size
~~~~

The top's own logic grew from 97,420 cells and 23,637 registers to 118,724
cells and 32,251 registers (18,355 um2, 20,706 um2 with scan flops). Each
port holds 3,131 registers against 2,667, mostly its request register (174),
its copy register (138) and its read data register (129). The shared logic
holds 7,203 against 2,301. By the RTL's widths, the host's stages in the
spine take about 1,800 of them, the landings and slots about 1,300, the
walkers' output and list word registers about 900 and the memory's bank and
comparison registers 640.

Not run
~~~~~~~

Everything listed for run D was not run for these runs either. The fences
of runs G and K are not in ``macro_place.tcl``. The bench has no list in
another row's bank, so that path was checked only with the private copy of
the bench, whose run count check does not hold on either RTL, since its
cross-port wakes make the number of evaluations depend on timing.

Placement guidance
------------------

Runs Q to T keep the RTL of run P and change only the constraints and the
placement settings. ``config.mk`` now holds ``PLACE_DENSITY = 0.85``, which
runs I to P gave on the command line.

In the functional mode the scan ports carry no data, since the chains shift
only in the shift mode at 100 MHz. The constraints now give them 10% of the
main period in the functional mode (90.9 ps) and keep 40% of the shift
period (4 ns), so every scan port is still bounded. The synthesis reads the
constraints, so the netlist was synthesized again (119,312 cells against
118,724). The sign-off configuration states the same functional scan
budgets (0.0909 ns), and the early sign-off passes sdc with them.

Each port's select registers (``u_port_N.u_select``, 339 a port) are held
by ``port_regions.tcl`` before global placement in a region over the top of
the port's second bank and queue, 8 um tall and 29.4 um wide, about half
full. The placer keeps every other cell out of a region whatever its type:
with the regions of run Q, which held the select and issue registers in
33.7 x 72.6 um beside each queue, the rest of the design lost 10,000 um2 and
its utilization rose from 49.5% to 57.4%::

    [INFO GPL-0014] Region name: top-level.
    [INFO GPL-0019] Utilization:                    57.354 %

Run Q pulled the select paths in (port 1's queue address from -233.37 ps to
-63.11 ps) but pushed the result buffers and walkers' list words round the
regions. Run R placed without regions and with timing weights three times
the default. Run S is the setting in ``config.mk``. Run T is S with twice the
share of timing-weighted nets.

=== =========================================== ======== ======== ========== ====== ======
Run Change                                      WNS (ps) Non-scan TNS (ps)   Ends   Area
=== =========================================== ======== ======== ========== ====== ======
P   before the change                           -233.37  -233.37  -4,175     81     25,002
Q   select and issue registers in large regions -411.18  -411.18  -150,735   1,403  26,592
R   no regions, net weights up to 15            -122.56  -122.56  -4,369     97     25,078
S   select registers in 8 um strips             -91.01   -91.01   -1,292     81     24,878
T   S with 20% of nets weighted by timing       -123.91  -123.91  -1,098     74     24,880
=== =========================================== ======== ======== ========== ====== ======

In run S the select registers of every port lie within 8 um above their
queue, and the worst queue address misses by 3.93 ps (port 6). The scan ports
meet. All but one endpoint are within -33.15 ps:

::

    u_router.local_after[11]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  840.85  931.86  -91.01 (VIOLATED)
    u_port_6.second_data[70]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  841.13  874.28  -33.15 (VIOLATED)
    u_walker_3.stream_data[112]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  840.92  873.52  -32.60 (VIOLATED)

============================================= ========= =========
Group                                         WNS (ps)  Endpoints
============================================= ========= =========
Walker 3's local grant order                  -91.0     1
Port 6's copy register                        -33.2     31
Walker 3's list word                          -32.6     48
Port 6's queue address                        -3.9      1
============================================= ========= =========

The local grant order of walker 3 starts at port 7's write queue count at
(182, 112) um and ends at (118, 144) um, but passes an OR2 at (116, 261)
that it shares with the 128-bit list word multiplexer of walker 3, which
lies beside the landings in the spine centre. The detour is about 230 um.
The same endpoint misses by 123.91 ps in run T and meets in runs P and R,
so it moves with placement.

The place stage did not notice a changed hook or setting, so the runs here
removed ``3_*`` from the results before ``make top-place``. The layout now
starts afresh when the constraints, hooks or settings change in content.

The early sign-off on run S's netlist (``make top-early``) first failed sdc
on the two functional scan entries of the sign-off configuration, which
still asked for 0.3636 ns:

::

    fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more: [0, 0.0909] ns as written at SS (min at most 0, max at least 0.3636)
    fail output_delay/func: scan_out[0], scan_out[1], scan_out[2] and 5 more: [0, 0.0909] ns as written at SS (min at most 0, max at least 0.3636)

With those entries at 0.0909 ns it passes lock, sdc (21 of 21), constrained
(19 of 19) and exceptions.

Not run
~~~~~~~

Everything listed for run D. Runs R and T were placed in folders of their
own with their settings on the command line, and neither setting is kept.

Placed setup repair
-------------------

Run U keeps the RTL, constraints and placement settings of run S and adds a
setup repair to the place stage. ``place_repair.tcl`` runs after detailed
placement (``POST_DETAIL_PLACE_TCL`` in ``config.mk``). It estimates the
wires of the placement, repairs setup with ideal clocks and a 5 ps margin,
and legalizes and checks the placement again. Clock tree repairs and the
last near-miss steps are left out (``-skip_last_gasp``), since no tree exists
yet, and no register is copied, so the top keeps its registers and its scan
flops for the equivalence checker. Before the repair the stage reproduced run
S exactly (-91.01 ps at ``u_router.local_after[11]``). Inside the flow the
scan enable is not held at 0, so the repair saw 89 failing endpoints rather
than 81.

The repair removed 9,134 buffers, inserted 7,521, resized 43,226 cells
(16,276 of them to another threshold voltage), swapped pins on 14 and rebuilt
287 cones of logic. It then ran a hold pass of its own, although only setup
was asked for. That pass inserted 13 hold buffers and left its worst end
(``u_port_4.u_queue.u_macro/wdata_in[53]``) at -13.25 ps as it counts hold. Which
corner and margin it used was not checked. The hook took 57 s at
four threads.

=== =========================================== ======== ======== ========== ====== ======
Run Change                                      WNS (ps) Non-scan TNS (ps)   Ends   Area
=== =========================================== ======== ======== ========== ====== ======
S   before the change                           -91.01   -91.01   -1,292     81     24,878
U   setup repair after detailed placement       0.00     0.00     0          0      24,849
=== =========================================== ======== ======== ========== ====== ======

The top holds 184,556 instances against 186,332, and the worst hold slack
at SS is 34.49 ps against 35.17 ps. Every endpoint meets. Run S's worst ends now
have 152.6 ps (``u_router.local_after[11]``), 214.4 ps
(``u_port_6.second_data[70]``) and 122.5 ps (``u_walker_3.stream_data[112]``)
in hand, and the worst meets by 38.86 ps:

::

    u_port_0.u_queue.u_macro/raddr_in[1] (fakeregfile_128x64)  832.00  793.14   38.86 (MET)
    u_port_5.u_queue.u_macro/raddr_in[2] (fakeregfile_128x64)  832.00  792.37   39.63 (MET)
    u_port_3.u_select.busy[123]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)  838.98  794.26   44.72 (MET)

The floorplan check passes (126 of 126) on the repaired placement, and
``check_placement`` reports no violations.

Not run
~~~~~~~

Everything listed for run D. The slack comes from estimated wires and ideal
clocks, and the clock tree, its repair and routing will take part of it.
The rebuilt cones and the changed buffers were not checked for equivalence
against the RTL.
