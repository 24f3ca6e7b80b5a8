First synthesis and the multiplier width
========================================

The first synthesis of each level set the tile's multiplier width and corrected the planned size of the
top's own logic. Both ran at the slow corner (SS) with LVT and RVT cells and a 909 ps clock, the macros
as black boxes.

Tile
----

``MUL_WIDTH`` moves the tile most. The plan's size is 25,000 cells, with 16 to 32 accepted.

=========== ======== ========= ==========================================================
MUL_WIDTH   Cells    Registers Note
=========== ======== ========= ==========================================================
32          22,880   6,694     first RTL, one-cycle reduction of the partial products
16          20,247   6,534     first RTL
32          23,591   6,703     after the 4:2 reduction tree (run F of the tile trial)
=========== ======== ========= ==========================================================

``MUL_WIDTH`` is 32, the width nearest the plan's 25,000 cells. It is also the only width in the range at
which the power virus can run every port at its peak rate with two 64-bit multiplies to one shift, since a
64-bit multiply takes three passes at 32 and ten at 16. The bench later measured a stream of 64-bit
multiplies at 3.389 cycles each (``test=placement``, ``mul64_stream_cycles_per_operation``), so two
multiplies to one shift cannot hold a port at its peak, and the virus issues them about one to one.
Nothing was padded to reach the size.

Top
---

The top's own logic came to 97,420 cells (23,637 registers), against the plan's 16,000 and the review's
estimate of about 25,000. Each port slice holds 10,136 to 10,363 cells, of which 2,667 are registers:
the write queues (1,088), the result buffer (668), the beat registers (256), the ready and busy vectors
(256), the mux hold register (128) and the descriptor and entry registers. The shared logic (router,
walkers, copy bus, memory controller, scheduler and host controller) holds 15,713 cells. The planned size
of the top's own logic is corrected to about 97,000 cells. No function was cut, and the locked size limit
of the top, which rests on the estimate of 16,000, stays open in the pending list with this figure.

Registering both ends of every spine crossing (Top placement trial, registered crossings) raised the
top's own logic to 118,724 cells (32,251 registers): 3,131 registers in each port slice and 7,203 in the
shared logic.
