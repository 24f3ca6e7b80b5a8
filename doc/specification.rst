Jarvis-EVT specification
========================

Jarvis-EVT evaluates the operations of a compiled RTL design on four-state 64-bit words. The top
(``evt_top``) holds eight ports. Each port keeps up to 128 operations in rank order in its queue, marks
the ones that are ready, and issues one operation every second cycle to its own evaluator tile
(``evt_tile``), with the operands and the old value of the destination read from its two signal banks.
The tile computes the result, flags whether it differs from the old value and returns it on a credit
link. The port writes the result back, a sensitivity walker reads the list of the changed signal, and
the woken operations become ready. Peak rate is four operations per cycle.

Formats, ports and registers are in the interface guide (Interfaces and registers). This guide gives
the behaviour behind them.

Time steps
----------

The host loads the queues, signal banks, sensitivity lists and modeled memories while the engine is
stopped, sets the ready bits of the operations that the step's stimulus wakes, and sends start. The
engine then runs the step in regions:

1. Active region. Ready operations issue and their results are written back and walked, until the
   engine is quiet (see Quiescence).
2. If any tile holds a nonblocking update, the scheduler opens the update region: ``upd_open`` rises
   on all tiles and no port selects an operation. Each tile sends its buffered updates, which are
   written back and walked. Wakes set ready bits but nothing issues. Once the engine is quiet again
   ``upd_open`` falls and the active region resumes.
3. When the engine is quiet in the active region and every tile shows ``upd_idle``, the step ends. The
   status word's ``done`` bit is set and the step counter advances.

Select stays blocked from the rise of ``upd_open`` until it falls, so an operation woken by a released
update never reads a value that another update of the same region has not yet written. An operation
woken in the update region evaluates in the next active region, and its own nonblocking update waits
for the next update region.

Tile
----

The tile takes an operation in two beats (``op_data`` beat 0 {b, a}, beat 1 {old value, c}) and
returns one result for it. Its units are:

- operand stage: beat registers, width masking and sign extension;
- logic, reduction and compare, with the case-match compares CASEZ, CASEX, WEQ and WNE beside EQ and
  CEQ;
- add and multiply, with a ``MUL_WIDTH`` x ``MUL_WIDTH`` multiplier that accepts one pass a cycle;
- shift and part-select;
- mux and X-merge;
- result stage: width mask, change flag, the nonblocking buffer and the result link.

The execute stage decodes the opcode (Interfaces and registers, Opcode table). Codes 0x19 to 0x1C
select the logic unit's one-bit result, formed in the same stage as EQ's, so their latency is EQ's.
Codes above 0x1C are reserved and return all w bits X as a normal result.

Latency
~~~~~~~

A non-multiply operation whose beat 0 is registered in the tile's input register at edge t has its
result in the tile's result register (driving ``res_valid``) no later than edge t+6, when the tile holds
a credit and no older result is waiting in the result stage. The change flag leaves with the result.

A multiply of width w takes p = n(n+1)/2 passes, with n = ceil(w / ``MUL_WIDTH``). At the planned
``MUL_WIDTH`` of 32 that is one pass up to 32 bits and three above. A multiply's result leaves no later
than edge t + 5 + p + (passes still owed to older multiplies at edge t).

Multiply queue and op_ready
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Multiplies wait in order in a queue in front of the multiplier. Other operations never wait for a
multiply. ``op_ready`` is computed at each edge from the room left in the tile, so that the operation
being received and one more whole operation can always be taken (Interfaces and registers, Operation
link). At ``MUL_WIDTH`` 32 ``op_ready`` paces a stream of 64-bit multiplies to the multiplier, which
takes three passes for each (Issue rates), so a port holds one operation every second cycle only while
at most two in three of its operations are 64-bit multiplies with known operands. One multiply to one
other operation keeps ``op_ready`` high for all but about 0.7% of the cycles (``test=virus``).

Nonblocking buffer
~~~~~~~~~~~~~~~~~~

An operation with ``nb`` set, and every MWR, writes its result into a 16-entry buffer instead of
returning it, and returns a kind 1 result at once so that its slot is freed. The buffer is keyed by
destination address, and by memory address for MWR. A signal address and a memory address never share
an entry. An update to a key already held replaces the value and change flag of that entry. An update
that finds the buffer full and no entry for its key is dropped, sets the tile's sticky overflow bit,
and its kind 1 result carries the overflow flag, which sets the port's sticky overflow bit in the
status word. At most 16 nonblocking destinations per port per region is a programming rule.

While ``upd_open`` is high the buffer drains oldest first, one entry a cycle while credits allow, each as
a kind 3 result.

Force change
~~~~~~~~~~~~

With the ring bit ``force_change`` set, every kind 0 and kind 3 result is reported changed, so every
list is walked. It serves bring-up of compiled programs.

Port
----

Each port has a 128-bit ready vector and a 128-bit busy vector, the queue (``fakeregfile_128x64``), two
signal banks (``fakeram_256x128``), a write queue for each bank, a four-entry result buffer and the
issue pipeline.

Ready and busy
~~~~~~~~~~~~~~

A wake sets the slot's ready bit. Select takes the lowest slot that is ready and not busy, clears its
ready bit and sets its busy bit. The busy bit clears when the slot's result has been handled: at once
for an unchanged result or a kind 1 result, and for a changed result when the walker reports the list
done. A wake and a done message each act on the select of the cycle in which they sit in the port's
entry registers, so a slot whose own list wakes it can issue again in that cycle. An operation woken
twice before it issues is evaluated once. A wake of a busy slot leaves the
ready bit set, and the slot issues again after its busy bit clears, so an operation never reads an old
value that its own earlier result is about to replace.

Issue pipeline
~~~~~~~~~~~~~~

The issue of an operation selected in cycle c runs as follows. Cycle n ends at clock edge n.

===== =====================================================================================
Cycle Stage
===== =====================================================================================
c     select; the queue samples the slot at the end of the cycle
c+1   queue access, descriptor registered
c+2   read step 1: bank addresses for A and B, the banks sample
c+3   bank access, beat 0 registered beside the banks; read step 2: old value (and C)
c+4   beat 0 crosses into the tile's input register; bank access for step 2, beat 1 registered
c+5   beat 1 crosses into the tile
===== =====================================================================================

A read step reads at most one word from each bank. Beat 0 leaves only when the port's registered copy
of ``op_ready`` allows it. If it must wait, the words wait in the beat registers and the pipeline behind
them stalls.

Issue rates
~~~~~~~~~~~

The bank sequencer gives each bank one access a cycle, so two banks offer four accesses in every two
cycles. An operation's reads are packed into read steps, at most one word a bank a step.

=================================================== =============================================
Operation                                           Cycles per issue, at best
=================================================== =============================================
two sources in opposite banks (A, B, old value)     2
one source (A, old value)                           2
two sources in the same bank                        3
MUX (A, B, C, old value), A and B in opposite banks 2 with C and the old value in opposite banks,
                                                    else 3
64-bit MUL stream at ``MUL_WIDTH`` 32               3, paced by ``op_ready``, or as two sources
                                                    when A or B has an unknown bit
=================================================== =============================================

The issue decode reads B for every code whose row in the opcode table reads b. CASEZ, CASEX, WEQ and
WNE (0x19 to 0x1C) read B and pack as two-source operations.

Writes
~~~~~~

Each bank has a write queue of four entries, fed by write-backs of changed results and by the copy
bus. A copy is registered at its port before it enters the write queue, and never waits: a write-back enters a queue only while that leaves room for a copy in the
same cycle, so the copy bus is taken at every edge. A write takes a cycle in which its bank has no
read. When a queue holds three or more entries its
oldest write goes ahead of issue reads. A read of an address with a write pending takes the newest
pending word, so no read passes an older write to its address. At most one write-back and one copy
enter a port's queues in a cycle, and the copy is second.

The port frees a result buffer entry, and returns its credit, once its write has entered the write
queue and its list has been handed to a walker or the memory controller.

Shared logic
------------

Router and walkers
~~~~~~~~~~~~~~~~~~

The router takes a changed result from any port's result buffer, or from the memory controller, to the
walker of the bank that its pointer selects (bits [9:8]), round robin among requesters at each walker.
Only the two ports of a walker's own row reach it in the cycle after the result arrives, as the wake-up
table needs. Every grant is registered, and the port frees its buffer's head in the next cycle.
A walker takes one list at a time, reads one entry a cycle and carries the result word for its copies.

In each cycle a walker sends each port at most one wake and the whole engine at most one copy (on the
shared copy bus, round robin among the walkers and the memory controller). An entry whose targets name
one port twice takes a cycle more for each repeat. A walker that meets a copy entry after a wake entry
of the same list sets its sticky order error and still delivers the targets.

When the last target of a list has been sent, the walker sends the source port a done message for the
slot (or for the update), on a path of the same length as the wakes, so the busy bit clears no earlier
than the edge at which the last wake lands.

Modeled memory
~~~~~~~~~~~~~~

Two banks of 256 words hold 512 modeled-memory words, bank selected by address bit 8. A kind 2 result
passes to the memory controller with its address, old value, destination and pointer. The controller
reads the word, compares it with the old value, writes the word to the destination through the copy
bus, and hands the list to the router if the word differs. The walker's done message then frees the
slot. For an unchanged word the controller sends the done message itself. A kind 3 memory update
writes the word, and its list is always walked. The controller serves one request at a time (a read
that matches takes three cycles, one that differs five or more, a write two), so modeled memory is meant
for occasional accesses, and a port waits while its request is queued behind others.

Scheduler and quiescence
~~~~~~~~~~~~~~~~~~~~~~~~

Quiescence is decided from state that covers every piece of work without a gap:

- a ready bit covers a woken operation until it is selected;
- a busy bit covers an operation from select until its result is written and its list has been walked
  and every wake and copy of that list has landed at its port;
- a port's update count covers a kind 3 result from its arrival until its list is done;
- a tile's ``upd_idle`` is low while it holds an update, an operation or an outstanding credit;
- a write queue covers a write until it reaches the bank, and the copy bus and the walkers' and memory
  controller's registers cover what they hold.

Every hand-over sets the next cover at the same edge as, or before, the old cover clears. Ready bits
count as a cover only in the active region. In the update region they only wait, so the region closes
when every other cover has cleared. Each port,
walker, the router, the copy bus and the memory controller reports a quiet flag, registered at its
source and again on arrival at the scheduler, and the tiles' ``upd_idle`` are registered at the port and
again at the scheduler. Every flag therefore passes the same three registers, so the scheduler sees one
edge's state of every cover at once. It takes the engine as quiet after all flags have been quiet in
four consecutive cycles.

The testbench checks every region end of every test that ``make sim`` runs on the RTL. When the
scheduler decides, no cover, wake, done, copy, memory access or quiet flag may still be live anywhere in
the engine, and the decision must come in the first cycle in which the engine has been quiet for seven
cycles (the three flag registers and the four quiet cycles) and the region has been open for four. The
sign-off runs see only the engine's ports and leave this check out.

Host controller
~~~~~~~~~~~~~~~

The host controller decodes commands (Interfaces and registers, Host port), reaches every memory
through the ports' and walkers' access paths while the engine is stopped, and keeps the status,
performance and probe registers.

Latency of the wake-up loop
---------------------------

The loop runs from a changed result in the tile's result register to the woken operation's beat 0 in a
tile's input register.

===== =============================================================================================
Cycle Stage
===== =============================================================================================
0     the tile's result register drives ``res_*`` across the channel
1     the port's result buffer holds it; router and walker address logic, the sensitivity bank samples
2     sensitivity bank access, entry registered beside the bank
3     wake target crosses the spine, registered at the port
4     ready bit joins the select, lowest free slot chosen, the queue samples its address
5     queue access, descriptor registered
6     bank addresses, the banks sample
7     bank access, beat 0 registered beside the banks, which drive ``op_data``
8     beat 0 crosses the channel into the tile's input register
===== =============================================================================================

Counted between register loads, the loop spans 9 clock edges: the result register is loaded at the
edge that begins cycle 0 and the woken operation's beat 0 enters the tile's input register at the edge
that ends cycle 8. The bounds below count edges in the same way, so a changed result reaches a tile
input within 11 cycles when the input register is loaded no more than 11 edges after the result
register. The loop takes exactly 9 edges when all these hold: the result is changed; the target is in the list's
first entry; A and B of the woken operation lie in opposite banks; the walker is idle and no other
port requests it in cycle 1; the woken slot is the lowest ready slot of its port and the port's issue
pipeline and read steps are free; no write queue of the port holds three or more writes; and
``op_ready`` is high. Each further entry before the target's adds a cycle, and a shared bank for A and B
adds one. The loop is therefore within 11 cycles for a target in the first three entries with A and B
in opposite banks, or in the first two entries with A and B in one bank, under the other conditions
above, where it takes 9, 10 or 11 edges for the first, second or third entry, and 10 or 11 for the
first or second entry with A and B in one bank. The testbench asserts the bound exactly there, with the
probe registers.

Program placement rules
-----------------------

The loader must place each operation's sources A and B in opposite banks and spread destinations evenly
over both banks of a port. It must keep the lists of signals produced on ports 2k and 2k+1 in
sensitivity bank k, put copy entries ahead of wake entries, and hold nonblocking destinations to 16 per
port per region.

A program that breaks a rule still runs correctly. A and B in one bank costs a cycle per issue. A list
in another port pair's bank takes three cycles more to start, because it crosses the spine through a
landing register at the centre and a slot beside its walker, competes with that pair at its walker, and
each walker starts at most one such list every third cycle. The testbench measures such a list against
the same list in the own pair's bank with the probe registers, in ``test=placement``, and expects
exactly three cycles more. A misordered list sets the order error. Destinations crowded into one bank
fill its write queue, whose writes then take cycles from issue.

Clocks, resets and modes
------------------------

===== ============ ============== ==========
Clock Port         func           shift
===== ============ ============== ==========
clk   ``clk``      909 ps         10 ns
ring  ``ring_clk`` 5 ns           10 ns
===== ============ ============== ==========

The clocks are asynchronous to each other. In shift mode the test controller drives the shift clock on
both clock ports, and each chain stays in one clock domain.

Each domain has its own reset, synchronized in that domain by two flops, and every flop resets
synchronously. What each reset clears and keeps, and how the ports behave around it, is given in the
integration notes (Resets). A ring reset keeps the shadows, because a request that is still crossing
may be applied after the reset, and it must then find the configuration that it announced.

Both resets are asynchronous at the block's ports. Each is bounded from its port to the first stage
of every synchronizer that it feeds, the top's and one in each tile, by one main clock period (909 ps),
counted from the port with no clock insertion at either end. An edge then reaches all nine
synchronizers of a domain within one ``clk`` cycle of each other, and with one more cycle for a stage
that goes metastable, the tiles and the top enter and leave reset within two cycles of each other.
The handshakes across the spine tolerate that spread, because a tile holds ``op_ready`` low and the top
holds ``host_in_ready`` low until their own synchronizers release. The bound is shared between the
levels: 759 ps for the top's wire from the port to the tiles' reset pins and 150 ps for the tile's wire
from its pin to its synchronizer, the flop's setup included. Each level's constraints judge its own
share, and the flat timing check across the hierarchy judges the whole wire against 909 ps. Note that
the tile's timing view folds the tile's clock insertion into the setup arc of each reset pin, so the
top's own sign-off judges its share with that credit, and only the flat check holds the top's wire to
759 ps exactly. Disabling those arcs would remove the paths that end at the pins.

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

Configuration crosses from the ring to the main domain by a four-phase handshake. The request is high
exactly while the shadows hold a configuration that may be applied. A ring update lowers the request if
it is high, waits for the synchronized acknowledge to fall, loads the shadows from the bits that the
update captured and raises the request. The main domain applies the shadows on the synchronized rise of
the request and raises its acknowledge, and lowers the acknowledge when the request falls. A ring reset
lowers the request, which is never an edge that applies anything, so a ring reset never changes the
applied configuration. A main reset lowers the acknowledge, so a request that is still high is seen
rising again and the shadows are applied after the reset.

The handshake needs at least two ``clk`` edges in every ``ring_clk`` period, so that a request rise is
synchronized before the ring domain can lower it. At 909 ps against 5 ns there are five.

Status crossing
~~~~~~~~~~~~~~~

Status crosses from the main domain to the ring by the same four-phase handshake in the other
direction. The ring domain raises a capture request whenever the last one has been answered. The main
domain copies its status into a holding register on the request's synchronized rise and raises its
acknowledge. The ring domain copies the holding register into its status register on the
acknowledge's synchronized rise. A ring update loads each segment's status bits from that register.

Test and clock gating
---------------------

Both levels are full scan with ASAP7's mux-D scan flops, which have only an inverted output, so chains
invert. Chains are stitched by placement within each clock domain, and a synchronizer's first stage
is always followed in its chain by its own second stage, so that its output loads no other flop. The
tile's flow stops if a stitch breaks that rule. The tile has two ``clk`` chains and
one ``ring_clk`` chain. At the top, ``scan_in[t]`` of t = 0 to 7 enters tile t's first ``clk`` chain,
which continues into its second and through the top's registers of port t to ``scan_out[t]``.
``scan_in[8]`` runs through every tile's ring chain in ring order and then the top's ring registers
to ``scan_out[8]``, and is timed against ``ring_clk``. Chains 9 to 11 hold the top's shared logic.

Clock gates are ICGx1 cells behind ``evt_clock_gate``, with the test enable on ``scan_en``. They cover the
multiplier, the shifter, the nonblocking buffer and the beat registers in the tile, and the issue and
result registers of each port and the queue's write clock in the top.

Memories
--------

Every SRAM sits behind a wrapper that holds its chip enable low while ``scan_en`` is high.

================== ======================== ===== ====================================
Wrapper            Macro                    Count Use
================== ======================== ===== ====================================
evt_regfile_128x64 fakeregfile_128x64       8     operation queue of each port
evt_sram_256x128   fakeram_256x128          16    two signal banks of each port
evt_sram_256x128   fakeram_256x128          2     modeled-memory banks
evt_sram_256x64    fakeram_256x64           4     sensitivity banks
================== ======================== ===== ====================================

The macros' views give a 218 ps access, a 50 ps setup and a 50 ps hold, from one typical corner. Sign-off
derates such a view by 10%, so designs assume 240 ps. Figures that rest on these views are estimates.

Floorplan
---------

Tile
~~~~

The tile is sized from its first synthesis. Its cell area of 3,800 um2 at 54% starting utilization,
with the core twice as tall as it is wide and the rows and margins rounded to the site grid, gives an
outline of 61.02 by 122.04 um (core 58.86 by 119.88 um). The flow holds the outline at that size,
because the top's floorplan and the tile pin table are built on it. Clock tree, repair and hold buffers take the
routed tile to 65.8% (Tile clock tree and routing, run B). Every one of the 490 signal ports lies on the
east edge, in the order of the pin order file of the tile's flow, which the port slice copies so that
the wires across the channel are straight. The beat and result registers are drawn to that edge. The
multiplier and the shifter are fenced into the west 30% of the core, so that their denser supply straps
do not cross the M5 and M6 tracks of the pin field. Signals use M1 to M6.

Top
~~~

The tiles stand in four rows. Row r holds tile 2r on the left, placed R0, and tile 2r+1 on the right,
placed MY, so both columns keep the pin order from top to bottom. The channels between rows are
10.8 um, within the 12 um limit. Port p's slice (its queue, its two signal banks and its logic) lies in
the spine beside tile p, with its macros' pins facing the logic. The centre column holds sensitivity
bank r at row r, beside the two ports that its walker serves, and the two modeled-memory banks. The
top's ports lie on the bottom edge of the spine.

The spine's width follows from its cross-section. From a tile's pin edge inwards a slice has a 6.48 um
pin channel, two 16.72 um banks, two 4.32 um channels and the 8.36 um queue, 56.92 um in all. Two
slices, two 4.32 um gaps and the 16.72 um centre column make 139.2 um. The top's own cells would fit a
spine of 98.7 um at 65% of the free area, so the macros set the width. With the measured tile the die is
266.65 by 526.23 um.

Clock tree
----------

The tile's tree is built on M5 wires and its registers at ports meet within 18.8 ps of their mean
arrival. Its insertion delay from the ``clk`` pin, as its views give it, is 234.1 ps at SS and 126.7 ps
at FF (Tile clock tree and routing, run C). At the top, each tile's ``clk`` pin is clocked earlier than
the top's port registers by that insertion delay, so that the registers at both ends of the ``op_``, ``res_`` and
``upd_`` links see one edge. The SRAMs' clock pins are clocked about 55 ps before the registers that
drive their inputs at SS (25 to 30 ps at FF), since the macros need 50 ps of hold and a register's
fastest clock-to-output is about 40 ps. The read side gains what the input side loses, so the input
paths into the macros are budgeted 55 ps shorter. Each macro clock pin has a clock buffer of its own
beside it, tapped from the part of the top's tree that no clock gate follows, so that neither its wire
nor another group's enable reaches the macro.

These advances are the plan that the flow aims the taps at. What a macro clock pin needs is set by its
own paths, and the routed top judges each pin against them. Clocking a macro's pin later by d ps
takes d from the hold slack of the paths into its inputs and from the setup slack of the paths out of
its outputs; clocking it earlier takes d from the setup slack into its inputs and the hold slack out of
its outputs. So the advance that a pin's paths allow runs from its built advance less the smaller of
the hold slack into it at FF and the setup slack out of it at SS, to its built advance plus the
smaller of the setup slack into it at SS and the hold slack out of it at FF. A shift of the tree at FF
is about 0.6 times the same shift at SS, so counting the FF slack as a shift at SS errs on the safe
side. Every tile and SRAM clock pin must lie inside its window. The routed top's hold repair
buffers the SRAM inputs that an advance short of 55 ps leaves short of hold, so the built advances
meet their paths without reaching the plan; the integration notes give them with their windows.

The registers on the top's own ports (the host and ring ports) count their budgets from their mean
clock arrival, and sign-off holds each within 5% of the period (45.5 ps) of that mean. The tree
builder balances the whole tree, not this set, so after the tree is built every port register more
than 15 ps from the mean moves to a leaf within 50 um of it, in the same part of the tree (behind the
same clock gate, or none), whose registers switch nearest the mean. No cell is added or moved.

Power grid
----------

Supply comes only from the bumps, on a 50 um pitch with VDD and VSS alternating in a checkerboard.
The block assumes a bump centred on the die's centre, which puts the array's outer rows and columns
at equal distances from opposite edges (13.1 um from the north and south edges and 33.3 um from the
east and west edges for the 266.65 by 526.23 um die), and 11 rows of 5 bumps on the block. With the
array 25 um from the south-west corner instead, the last row lay 51 um from the north edge, and the
static drop over the virus peaked there. The top's grid has M1 and M2 rails, M5 straps, M6 straps
8.64 um apart, which leave the wires over the banks enough tracks, M7
straps shared with signals, and M8 and M9 for power only. M8 straps are 1.6 um wide at a 2.7 um
pitch, alternating nets, and M9 straps are 2 um wide at a 3.125 um pitch, a VSS and VDD pair centred
under each bump column, so that every pad lands on both nets. The M9 straps are as wide as the rules
allow, and both layers keep the 1 um spacing that wide metal needs. The tiles' M6 straps are their
supply pins and are reached from M7. The SRAMs' M4 pins are reached through M5 straps in macro grids,
at a 1.08 um pitch over the queues and 2.16 um over the banks, whose power density is a quarter of the
queues'. The banks' sparser straps leave M5 tracks for the wires beside them.
The tile's own grid has M1 and M2 rails and M5 and M6 straps, with the M5
straps doubled over the multiplier and shifter and stopped 3 um short of the east edge, which keeps the
last tracks beside the pins free.

The static drop limit is 3% per rail at 1.25 times power-virus power, shared as 2.25% from the bumps to
the tiles' pins and the top's cells and 0.75% inside a tile. The drop is computed at the workload's own
power and scales with current, so the limits are 1.8% for the top and 0.6% for the tile. Each SRAM
counts at no less than 4 mW (256x128) or 3 mW (the others) in the virus run, and only the shortfall of
the Liberty's own figure is added as macro power.

Power virus
~~~~~~~~~~~

The power virus (``test=virus``) is the step whose activity sets the drop. Sixteen rings of sixteen
operations each pass through every port in turn. A ring operation changes its own word at every lap and
wakes the ring's next operation. Shifts move 5555 left or AAAA right by one bit, so the word flips
between the two patterns, and 64-bit multiplies take x * -2 from 1, so the word's sign flips. Every word
changes at exactly 64 laps, and then each ring stops at its first unchanged result. The list of each
ring operation also wakes nine leaves on other ports. Leaves are multiplies and shifts on the 5555 and
AAAA words whose results never change, so every port always has an operation to issue while the walkers
and write queues keep room to spare. Two memory reads, one in each modeled-memory bank, hold the lowest
slots of ports 0 and 7 and are woken from port 4. Multiplies and shifts issue about one to one, because a
64-bit multiply holds the multiplier for three cycles, and two multiplies to one shift would leave it no
spare cycle at the port's peak rate.

The virus holds no memory write. An MWR takes effect only in an update region, which opens after the
whole engine has drained, and the queues and signal banks would then stand idle for 60 to 95 cycles.

The testbench counts, for each of the 30 SRAMs, the cycles of the step in which its wrapper's read or
write enable is asserted. The step runs from the edge at which the host starts it for as many cycles as
the performance word counts. An SRAM is busy when no run of more than 64 consecutive cycles of the step
passes without an access, and the run fails if any SRAM is idle for longer. The count reaches into the
engine, so runs that see only its ports, such as the sign-off runs, leave it out. The bench prints these
figures:

================================ ==============================================================
Figure                           Meaning
================================ ==============================================================
``virus_ops_per_cycle``          operations started per cycle of the step, at most 4.0
``virus_start_ns``               time at which the step starts, the start of the power window
``virus_end_ns``                 time at which the step ends, the end of the power window
``virus_sram_NAME_per_cycle``    accesses per cycle of one SRAM over the step
``virus_sram_idle_max``          longest idle run of any SRAM, in cycles, at most 64
``virus_sram_per_cycle_min``     accesses per cycle of the least busy SRAM
================================ ==============================================================
