Interfaces and registers
========================

This guide gives every port, register and message format of Jarvis-EVT, and the outcome wherever two
requests can meet on one address or resource. The function behind them is in the specification's
sections on words and operations, the port pipeline and the scheduling protocol.

Words
-----

A word is 128 bits. Bits [63:0] are the value plane and bits [127:64] the unknown plane. Bit i of a
word is one of four states:

===== ============== ================
State value bit i    unknown bit i+64
===== ============== ================
0     0              0
1     1              0
Z     0              1
X     1              1
===== ============== ================

A result of width w has bits [63:w] and [127:64+w] at 0.

Operation descriptor
--------------------

Each queue entry is a 64-bit descriptor.

======= ========= ==========================================================
Bits    Field     Meaning
======= ========= ==========================================================
[4:0]   opcode    operation, from the opcode table
[10:5]  width     operation width minus 1 (0 means 1 bit, 63 means 64 bits)
[11]    nb        1 for a nonblocking assignment
[20:12] src_a     source A address (port-local signal address)
[29:21] src_b     source B address
[38:30] src_c     source C address (mux only)
[47:39] dst       destination address
[57:48] sens      sensitivity pointer of the destination
[63:58] imm       immediate (bit offset of SLICE and CAT)
======= ========= ==========================================================

A signal address is 9 bits. Address bit 8 selects signal bank 1, bits [7:0] the word in the bank.

Opcode table
------------

``a``, ``b`` and ``c`` are sources A, B and C, each taken over the operation's width w (bits at w and
above read as 0), unless the row says otherwise. "Any unknown" means that some unknown-plane bit of the
named operands within the width is 1. The result is masked to w bits, and for rows marked 1 bit the
result has width 1 whatever w says. ``sign`` is bit w-1.

====== ====== ===== =============================================================================
Code   Name   Reads Result
====== ====== ===== =============================================================================
0x00   BUF    a     a, four states copied
0x01   NOT    a     bitwise NOT: 0 to 1, 1 to 0, Z and X to X
0x02   AND    a b   bitwise: 0 if either bit is 0, 1 if both are 1, else X
0x03   OR     a b   bitwise: 1 if either bit is 1, 0 if both are 0, else X
0x04   XOR    a b   bitwise: X if either bit is Z or X, else the exclusive OR
0x05   RAND   a     1 bit: 0 if any bit is 0, 1 if all are 1, else X
0x06   ROR    a     1 bit: 1 if any bit is 1, 0 if all are 0, else X
0x07   RXOR   a     1 bit: X if any unknown, else the parity
0x08   EQ     a b   1 bit: 0 if some bit pair is known and differs, else X if any unknown, else 1
0x09   NE     a b   1 bit: the NOT of EQ
0x0A   CEQ    a b   1 bit: 1 if both planes are equal over w bits, else 0 (never X)
0x0B   LTU    a b   1 bit: X if any unknown, else a < b unsigned
0x0C   LTS    a b   1 bit: X if any unknown, else a < b with bit w-1 as the sign
0x0D   ADD    a b   X in all w bits if any unknown, else a + b modulo 2^w
0x0E   SUB    a b   X in all w bits if any unknown, else a - b modulo 2^w
0x0F   MUL    a b   X in all w bits if any unknown, else a * b modulo 2^w
0x10   SHL    a b   X in all w bits if b has an unknown bit in [63:0]; else a shifted left by
                    b (all 64 bits of b, unsigned), zeros shifted in, 0 if b >= w
0x11   SHR    a b   as SHL, shifted right, zeros shifted in
0x12   SRA    a b   as SHR, with copies of a's bit w-1 (its four-state value) shifted in, and w
                    copies of bit w-1 if b >= w
0x13   SLICE  a     bits [imm+w-1:imm] of a taken over all 64 bits, four states copied; bits past
                    bit 63 are X
0x14   CAT    a b   {a, b[imm-1:0]} over w bits, four states copied (imm = 0 gives a)
0x15   MUX    a b c select s = bit 0 of a: b if s is 1, c if s is 0; if s is Z or X, each bit is
                    the bit of b where b and c hold the same known bit, else X
0x16   MERGE  a b   each bit is a's bit where a and b hold the same known bit, else X
0x17   MRD    a     modeled-memory read: the word at memory address a[8:0] (bit 8 selects the
                    memory bank), as stored and not masked; all w bits X, as a kind 0 result,
                    if a[8:0] has an unknown bit
0x18   MWR    a b   modeled-memory write, always nonblocking: the word at address a[8:0] becomes
                    b masked to w bits at the next update region; dropped if a[8:0] has an
                    unknown bit
0x19   CASEZ  a b   1 bit: 1 if every bit position where neither a nor b is Z holds the same state
                    in both (0, 1 or X), else 0 (never X)
0x1A   CASEX  a b   1 bit: 1 if every bit position where neither a nor b is X or Z holds the same
                    known bit in both, else 0 (never X)
0x1B   WEQ    a b   1 bit: positions where b is X or Z are wildcards. 0 if some other position
                    holds known bits that differ, else X if some other position of a is X or Z,
                    else 1
0x1C   WNE    a b   1 bit: the NOT of WEQ, X staying X
====== ====== ===== =============================================================================

Codes 0x1D to 0x1F are reserved, and the tile returns all w bits X for them as a normal result.

The old value is read for every operation and is the word at ``dst`` when the operation's reads are
made. A result is changed when any of its 128 bits differs from the old value.

Case-match operations
~~~~~~~~~~~~~~~~~~~~~

CASEZ and CASEX evaluate one item of a ``casez`` or ``casex`` statement, and WEQ and WNE the wildcard
equality operators ``==?`` and ``!=?`` (IEEE Standard for SystemVerilog, IEEE 1800-2017, section
12.5.1, Case statement with do-not-cares, and section 11.4.6, Wildcard equality operators). CASEZ
and CASEX treat a and b alike. WEQ and WNE take their wildcards from b alone, as ``==?`` takes them
from its right operand. Bits at w and above are ignored, as for EQ. The result is one bit wide and
leaves the tile with the latency of EQ.

At w = 4, with words written from bit 3 down to bit 0:

====== ====== ====== ====== ====== ======
a      b      CASEZ  CASEX  WEQ    WNE
====== ====== ====== ====== ====== ======
1Z0X   1001   0      1      X      X
1001   1Z0X   0      1      1      0
====== ====== ====== ====== ====== ======

In the encoding above, 1Z0X has value plane 0x9 and unknown plane 0x5, and 1001 has value plane 0x9
and unknown plane 0x0. In the first row CASEZ is 0 because bit 0 holds X against 1, and CASEX
ignores bits 2 and 0 and finds bits 3 and 1 equal. WEQ finds no known bits that differ, but a holds
Z and X in compared positions, which makes WEQ and WNE X. Swapped, bits 2 and 0 of b are wildcards
and bits 3 and 1 hold equal known bits, so WEQ is 1.

Sensitivity entry
-----------------

A sensitivity list is one or more 64-bit entries at consecutive addresses of one sensitivity bank. An
entry holds either wake targets or copy targets.

======== ========= =============================================================
Bits     Field     Meaning
======== ========= =============================================================
[63]     last      1 on the list's last entry
[62]     copy      1 for an entry of copy targets, 0 for wake targets
[61:0]   targets   five wake targets or four copy targets, from bit 0 up
======== ========= =============================================================

======= ========================= =====================================================
Kind    Target bits               Fields
======= ========================= =====================================================
wake    11 bits, target i at      [10] valid, [9:7] port, [6:0] slot
        [11*i+10 : 11*i]
copy    13 bits, target i at      [12] valid, [11:9] port, [8:0] signal address
        [13*i+12 : 13*i]
======= ========================= =====================================================

Pointer bits [9:8] of ``sens`` select the sensitivity bank and bits [7:0] the first entry. Every list
of a signal produced on port 2k or 2k+1 must lie in bank k. A list whose copy entry follows a wake
entry sets the walker's sticky order error. A signal with no readers points at an entry with ``last``
set and no valid target.

Engine ports
------------

``evt_top`` has these ports. Every output is driven from a register.

==================== ===== ===== ============================================================
Port                 Dir   Bits  Meaning
==================== ===== ===== ============================================================
clk                  in    1     main clock, 1.1 GHz
ring_clk             in    1     configuration ring clock, 200 MHz, asynchronous to clk
rst_n                in    1     main reset, active low, synchronized inside
ring_rst_n           in    1     ring reset, active low, synchronized inside
host_in_valid        in    1     host command or data beat valid
host_in_ready        out   1     engine takes the beat
host_in_data         in    128   command or data beat
host_out_valid       out   1     response beat valid
host_out_ready       in    1     host takes the response
host_out_data        out   128   response beat
ring_in              in    1     ring serial input (ring_clk)
ring_shift           in    1     shift the ring one bit (ring_clk)
ring_update          in    1     apply configuration and capture status (ring_clk)
ring_out             out   1     ring serial output (ring_clk)
scan_en              in    1     scan shift enable
scan_in              in    12    scan chain inputs
scan_out             out   12    scan chain outputs
==================== ===== ===== ============================================================

Tile ports
----------

``evt_tile`` has these ports. Every ``op_``, ``res_`` and ``upd_`` signal is registered at both ends.

==================== ===== ===== ============================================================
Port                 Dir   Bits  Meaning
==================== ===== ===== ============================================================
clk                  in    1     main clock
ring_clk             in    1     ring clock
rst_n                in    1     main reset, synchronized inside the tile
ring_rst_n           in    1     ring reset, synchronized inside the tile
op_valid             in    1     operation beat valid
op_ready             out   1     advance notice that beats may start (see below)
op_data              in    256   beat 0: {b, a}; beat 1: {old value, c}
op_ctl               in    45    operation control, table below
res_valid            out   1     result valid
res_data             out   128   result, or the old value for a memory read
res_ctl              out   40    result control, table below
res_credit           in    1     one result buffer entry freed at the port
upd_open             in    1     update region open
upd_idle             out   1     no buffered update, no operation inside, all credits home
ring_in              in    1     ring serial input
ring_shift           in    1     ring shift
ring_update          in    1     ring update
ring_out             out   1     ring serial output
scan_en              in    1     scan shift enable
scan_in              in    3     scan chain inputs (two clk chains, one ring_clk chain)
scan_out             out   3     scan chain outputs
==================== ===== ===== ============================================================

``op_ctl`` fields. The top drives the same fields on both beats.

======= ======== ============================================
Bits    Field    Meaning
======= ======== ============================================
[0]     beat     0 on beat 0, 1 on beat 1
[5:1]   opcode   from the descriptor
[11:6]  width    from the descriptor
[12]    nb       from the descriptor
[21:13] dst      from the descriptor
[31:22] sens     from the descriptor
[37:32] imm      from the descriptor
[44:38] slot     queue slot of the operation
======= ======== ============================================

``res_ctl`` fields.

======= ========= =================================================================
Bits    Field     Meaning
======= ========= =================================================================
[1:0]   kind      0 result, 1 buffered, 2 memory read, 3 update
[2]     changed   result differs from the old value (kind 0 and 3)
[3]     memory    kind 3 only: a modeled-memory write, address in maddr
[4]     overflow  kind 1 only: the update was dropped because the buffer was full
[11:5]  slot      slot of the operation (kinds 0, 1 and 2)
[20:12] dst       destination address
[30:21] sens      sensitivity pointer
[39:31] maddr     modeled-memory address (kind 2 and kind 3 memory writes)
======= ========= =================================================================

Field values that the table leaves open: kinds 1 and 2 carry ``changed`` at 0. A kind 3 memory write
carries ``changed`` at 1, its address in both ``dst`` and ``maddr``, and slot 0. Any other field that
the table does not give for a kind is free, and so is ``res_data`` of a kind 1 result. ``res_data`` is
not defined while ``res_valid`` is low.

Result kinds:

===== ========== ==================================================================================
Kind  Name       What the port does
===== ========== ==================================================================================
0     result     writes ``res_data`` to ``dst`` and walks ``sens`` if changed, then frees the slot
1     buffered   frees the slot; the operation's update waits in the tile's nonblocking buffer
2     memory     passes ``maddr``, the old value and ``dst`` to the memory controller, which reads the
      read       word, writes it to ``dst`` and walks ``sens`` if it differs from the old value, then
                 frees the slot
3     update     a released nonblocking update: writes ``dst`` and walks ``sens`` if changed, or for a
                 memory write writes the modeled memory and always walks ``sens``
===== ========== ==================================================================================

Operation link
--------------

An operation crosses in two beats on consecutive cycles, with ``op_valid`` high on both. The top starts
beat 0 at a clock edge only if its registered copy of ``op_ready`` is 1 in the cycle before that edge.
``op_ready`` is advance notice: the tile accepts every valid beat, and when it drives ``op_ready`` low
at edge n it still has room for the operation it may be receiving at that edge and for one more whole
operation whose beat 0 arrives at edge n+1 or n+2. The top never repeats or drops a beat. A beat that
arrives with no room, a beat 1 without its beat 0, or a beat 0 without its beat 1 in the next cycle
sets the tile's sticky beat error. The tile drops that operation and returns no result for it, so its
slot stays busy until a main reset. A correct top never causes a beat error.

Result link
-----------

The tile sends at most one result a cycle, and only while it holds a credit. It starts with four credits
after a main reset, spends one per result and regains one for each cycle in which ``res_credit`` is
high. The port's result buffer has four entries and returns a credit when an entry is freed, so a
result never waits at the port. The tile asserts ``upd_idle`` when its nonblocking buffer is empty, it
holds no operation and all four credits are home. Results of one tile may leave in any order, since a
multiply finishes after later operations and a multiply with an unknown operand skips the multiplier.

Update region
-------------

While ``upd_open`` is high the tile sends every buffered update as a kind 3 result, oldest first, and
no operation is started by the top. The top lowers ``upd_open`` only when every tile shows
``upd_idle`` and every released update has been written and walked.

Host port
---------

The host sends a command beat, and for a write a data beat after it. A command that answers sends one
response beat on ``host_out``. Beats are taken in order. ``host_in_valid`` and ``host_in_data`` stay
unchanged from the cycle in which a beat is offered until it is taken. A memory, wake or start command
that arrives while the engine runs waits in the command register, with ``host_in_ready`` low, until the
time step ends. Status, probe and clear commands act at once. The integration notes (Resets) give the
port's behaviour around a main reset.

Command beat:

======== ======== ==========================================================
Bits     Field    Meaning
======== ======== ==========================================================
[3:0]    command  table below
[6:4]    target   0 queue, 1 signal bank, 2 sensitivity bank, 3 modeled memory
[9:7]    port     port for the queue, signal banks, wake and probe commands
[19:10]  address  word address (slot for the queue and wake)
[29:20]  probe    probe B as {port [2:0], slot [6:0]} for the probe command
======== ======== ==========================================================

Bits that a command does not use are ignored.

Commands:

==== ============ ==================================================================================
Code Name         Action
==== ============ ==================================================================================
1    write        the next beat is written to the target word; queue and sensitivity words use
                  bits [63:0]
2    read         responds with the target word, zero-extended to 128 bits
3    wake         sets the ready bit of ``slot`` on ``port``
4    start        starts a time step
5    status       responds with the status word
6    clear        clears the sticky errors
7    probe        arms the probe on A = {port, address[6:0]} and B = ``probe``
8    perf         responds with the performance word
==== ============ ==================================================================================

Other codes are ignored and respond with nothing, and a read or write of targets 4 to 7 reads zero or
is dropped. The host port takes one beat every second cycle, and responses leave at the same rate. A
start command is carried out once eleven cycles have passed since the last memory or wake command was
carried out, so that the ports' quiet flags already show the wakes. The step, its cycle count and the
probe cycles begin then.

Status word:

========= ====================================================================
Bits      Meaning
========= ====================================================================
[0]       a time step is running
[1]       the last time step has ended (cleared by start)
[9:2]     sticky nonblocking overflow, one bit a port
[13:10]   sticky list order error, one bit a walker
[21:14]   port enables as applied from the ring
[63:32]   time steps ended since the main reset
========= ====================================================================

Other bits read 0.

Performance word (of the last time step, or of the running one so far):

========= ==============================================================================
Bits      Meaning
========= ==============================================================================
[31:0]    operations started (beat 0 sent) on all ports
[63:32]   cycles from the start of the step to its end
[79:64]   probe: cycle of A's first beat 0 after start
[95:80]   probe: cycle of A's first result at its port
[111:96]  probe: cycle of B's first beat 0 after A's first result
[127:112] zero
========= ==============================================================================

Probe cycles count from the start of the step, saturate at 0xFFFE and read 0xFFFF when the event has
not happened. The probe slots are taken when a step starts, so a probe command during a step applies to
the next. The probe stays armed until the next probe command. After a main reset, A and B are slot 0 of
port 0. A beat 0 and a result are timed at the port's registers, so the tile's own latency from its
input register to its result register is ``result - beat0 - 2`` and the wake-up latency from the result
register to the woken operation's input register is ``B - result + 2``.

Configuration ring
------------------

The ring is one shift register through the top's segment and the eight tiles' segments in order:
``ring_in``, top, tile 0, ..., tile 7, ``ring_out``. While ``ring_shift`` is high each segment shifts one
bit toward its output at every ``ring_clk`` edge, bit 0 leaving first. A cycle with ``ring_update`` high
and ``ring_shift`` low captures each segment's configuration bits, which then reach its shadow register
and the main domain through the configuration crossing, and loads its status bits from the last
captured status. The tile's sticky bits clear only on a main reset. The clear command clears the
top's own sticky bits in the status word, the walkers' order errors among them. The order error bits
read 0 for five cycles after a clear, while it reaches the walkers and returns. A main reset also clears
the done bit and the step counter.

=========== ===== ======= ==================================== ========
Segment     Bits  Kind    Meaning                              Default
=========== ===== ======= ==================================== ========
top [7:0]   8     config  port enables, one bit a port          0xFF
top [11:8]  4     status  sticky list order error, per walker
tile [0]    1     config  force_change: every result changed    0
tile [1]    1     status  sticky nonblocking overflow
tile [2]    1     status  sticky beat error
=========== ===== ======= ==================================== ========

The ring is 36 bits long. A disabled port selects no operation, and its ready bits stay set without
keeping the step from ending. They issue once the port is enabled again and a step runs.

Where requests meet
-------------------

================================================ ==================================================
Case                                             Outcome
================================================ ==================================================
write-back and issue read of one address         a read made after the write entered the bank's
                                                 write queue returns the new word
copy and local write-back to one address         both are written in order of arrival at the
                                                 write queue; in one cycle the copy is second
two wakes of one slot before it issues           one evaluation
wake of a busy slot                              the ready bit is set and stays set; the slot issues
                                                 again once its busy bit clears
wake during the update region                    the ready bit is set; the slot issues after
                                                 ``upd_open`` falls
two nonblocking updates to one destination in    one buffer entry; the value and change flag of
one tile                                         the later to reach the result stage win
memory writes from two tiles to one address      order is free (the modeled design races)
modeled-memory read against write                never together: reads run in the active region and
                                                 writes land in the update region
host memory access while running                 waits until the step ends
host status, clear, probe while running          acts at once
start while running                              waits until the step ends, then starts the next
two walkers' copies in one cycle                 one copy a cycle on the copy bus, round robin
results of several ports for one walker          round robin, one list start a cycle
wake and done for one list                       the source slot's busy bit clears no earlier than
                                                 the edge at which the list's last wake lands
================================================ ==================================================
