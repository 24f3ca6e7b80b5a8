Protocol models
===============

Two Murphi models check the scheduling protocol and the configuration crossing before their RTL is
written. Both are checked exhaustively with Rumur. You run them with ``model/protocol/run.sh``, which
generates each verifier, compiles it with ``cc -O2 -mcx16``, runs it on two threads and fails on any
error, on a missing tool or state count, and on a run past five minutes. Outputs go to
``build/model/``. The models are not part of CI.

==================================================== ===================================================
Command                                              Effect
==================================================== ===================================================
``model/protocol/run.sh``                            checks both models
``model/protocol/run.sh scheduler``                  checks one model
``model/protocol/run.sh --fault scheduler BUG_...``  switches one protocol fault on, passes only if the
                                                     model reports an error
==================================================== ===================================================

Scheduling model
----------------

``scheduler.m`` works at the message level. Every hand-over of the protocol is one rule, and rules
interleave freely, so every order of events that the message paths allow is explored. It holds two
ports of three slots each, their tiles with two credits and room for two operations, a two-entry
result buffer per port, one write queue of two entries per port with forwarding, two walkers, the copy
bus, the modeled-memory controller with one memory word, the nonblocking buffers and the scheduler.
Signal values are single bits.

The program is fixed and acyclic. Port 0 computes ``A = ~I``, ``X = A & Y`` (reading its copy of Y)
and ``R = MRD``. Port 1 computes ``Y = ~J``, the nonblocking ``Q <= X`` (reading its copy of X) and
the nonblocking memory write ``MWR <= Q``. The lists of X, Y and R copy the word first and then wake
their reader, and the lists of Y, Q and the memory lie in a second sensitivity bank, so both walkers
wake slot 1 of port 0 and meet on the copy bus. A time step starts when the host flips I, J or both and
wakes their readers, and may also wake the memory reader without a change. A step runs through three
active regions and two update regions, after which the next step may start.

The model checks:

================== ================================================================================
Property           Check
================== ================================================================================
ownership          every slot has at most one operation in flight, and a busy slot has exactly one;
                   a done message never finds its slot free
data               a woken operation's source holds the word of the list that woke it when the wake
                   lands (so a copy lands before the wake it serves); every blocking operation, copy
                   and memory read matches its sources at the end of each active region, and the
                   nonblocking destinations and the memory match at the end of the step
update region      an update is never released in the region in which it was evaluated, and no
                   operation reads while an opened region's updates are pending
quiescence         when the scheduler ends a region, no wake, done or result is still in flight
order              no list order error in a well-formed program
deadlock           no state without an enabled rule; the end of a time step is reachable from every
                   state (liveness)
================== ================================================================================

A message that a state does not expect is an assertion (a result without a credit, a done for an idle
slot or update, a full write queue, a busy walker taken). Idle fields are undefined, so they add no
states.

Configuration crossing model
----------------------------

``handshake.m`` works at the cycle level. It has a ring domain with the shift register, shadows,
request and the ring update sequence, and a main domain with the request synchronizer, the rise
detector, the acknowledge and the applied configuration. Each clock edge is one rule. A two-flop
synchronizer is two registers, and its first flop may settle to the old value once, so a level crosses
in two or three edges. A ring reset and a main reset can occur at any edge of their own clock. The
clocks are asynchronous, but a ``ring_clk`` period spans at least five ``clk`` edges (5 ns against
909 ps), and the model holds that ratio.

It checks that the main domain applies only a configuration that a ring update loaded, that the
shadows have been stable for two ``clk`` edges when they are sampled, and that an update can always be
applied (liveness).

Decisions
---------

The specification leaves these points open. The models take them as follows, and the specification
should state them:

1. The port handles its result buffer in order, and the router, the bus and the walkers arbitrate by
   free choice, which covers round robin.
2. A copy granted the copy bus enters its write queue no later than a wake or done that the same walker
   sends in a later cycle lands. The model holds a walker's wake and done registers until its copy has
   entered the queue. In the RTL this holds only if a copy never waits for room in a write queue, so a
   write-back must leave room for the copy of the same cycle.
3. In the update region the ready bits are not a cover. Wakes set ready bits that stay set until the
   region closes, so a region that waits for empty ready vectors never closes (fault
   ``BUG_REGION_WAITS_FOR_READY`` deadlocks).
4. The memory controller hands a changed read's list to the router with the slot, and the walker's done
   frees the slot. It frees the slot itself only for an unchanged word, after its copy has entered the
   write queue.
5. The wake and done registers at the ports are covered only by the source slot's busy bit or the
   port's update count, not by a quiet flag of their own.
6. A ring reset keeps the shadows. It clears the shift register, lowers the request and returns the
   update sequence to idle.

Results
-------

Both models pass. The runs use two threads.

========== ========= =========== ========== ==========
Model      States    Rules fired Time       State size
========== ========= =========== ========== ==========
scheduler  120,984   446,108     6 s        329 bits
handshake  2,199     10,572      under 1 s  33 bits
========== ========= =========== ========== ==========

Each fault switch below was run with ``--fault`` and is reported. The traces are short because the
search is breadth first. With two threads the number of states explored before the report varies from
run to run.

====================================== ================================================= ======
Switch                                 Report                                            States
====================================== ================================================= ======
``BUG_SELECT_IN_REGION``               update released in the region in which it was     2,742
                                       evaluated
``BUG_EARLY_DONE``                     quiet declared with a wake in flight              299
``BUG_WAKE_BEFORE_COPY``               woken operation would read a stale value          384
``BUG_NO_BUSY``                        slot owned by one operation at a time (invariant) 481
``BUG_MEMORY_EARLY_DONE``              quiet declared with a wake in flight              1,412
``BUG_REGION_WAITS_FOR_READY``         deadlock                                          204
``BUG_RESET_CLEARS_SHADOW`` (crossing) shadow sampled before it settled                  245
====================================== ================================================= ======

With ``BUG_NO_BUSY`` and the ownership check off, the model reports a quiet region with a wake in
flight, because the busy bit is also the cover of the wake.

Counterexamples
---------------

Select in the update region. A released update of Q wakes the memory write, which issues at once,
enters the nonblocking buffer and is released in the same region. The rule that select stays blocked
from the rise of ``upd_open`` until it falls is needed, and the testbench should wake a nonblocking
operation from a released update and check that its update waits for the next region.

Done before the wakes land. The walker frees the slot of A when it sends the last wake, and the
scheduler ends the active region while the wake of X is in the register at port 0. The rule that the
done message travels on a path as long as the wakes is needed.

Memory read done. If the memory controller sends its done as it hands a changed read's list to the
router, the slot is free and the walker idle while the list's wake is still on its way, and the step
ends early. The specification's words "It then sends the port a done message" allow this reading, and
decision 4 removes it.

Wake before copy. With the list of X ordered wake first, the reader on port 1 is woken while its copy
of X is still old. This is the fault that the list order error reports.

Ring reset after an update. A ring update raises the request. A main reset clears the main domain's
synchronizer while the request crosses, so the rise is seen late, and a ring reset in between clears
the shadows. The main domain then applies the cleared shadows, which are the defaults, in mid-traffic.
The request rule alone does not prevent this, so decision 6 keeps the shadows through a ring reset, and
the late rise then applies the configuration that the update loaded.

Clock ratio. The crossing model also fails with equal clocks: two ring updates one ``ring_clk`` cycle
apart change the shadows while the first rise is still crossing. It passes with a ``ring_clk`` period of
two ``clk`` edges or more. The specification's 5 ns and 909 ps leave a margin of more than two, and
the design relies on it.

What the models leave out
-------------------------

The scheduling model has no clock. It takes the scheduler's quiescence test as one snapshot of the
covers, and does not check the four-cycle filter of registered quiet flags, or the issue pipeline's
stalls and bypasses. The write queue has no bank timing, and the model does not check that a copy
never waits for room in it (decision 2). Port enables, force change, the host's memory access, buffer
overflow, several targets in one entry, multiplies and the latency bounds are left out. Lists hold at
most two entries. Sizes beyond two ports, three slots and two credits were not run.

The crossing model covers the configuration direction only. The status crossing and the ring's shift
path are not modeled. The ``op_ready`` advance notice at both ends of the operation link is not
modeled, and the testbench must cover it.
