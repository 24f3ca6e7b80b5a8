Design review
=============

This table keeps every fault found by reading the plan against the requirements, with the fix that the
specification now carries and the test or run that shows it. Rows 1 to 10 come from the review of the
first plan, rows 11 to 14 from a second reading of the corrected plan, and rows 15 and 16 from the
review of release 1.1, whose case-match operations were made by ECO until release 1.2 took them
into the sources. Later reviews add rows.

Bench runs are named by their plusargs (``test=hazards`` is ``+test=hazards``). The protocol model is
described in Protocol model.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - X = A & B with old value 0. A rises and X issues, then B falls and X issues again before the
       first write-back. The second pass compares with the stale old value 0, flags no change, and X's
       readers keep the 1.
     - high
     - A busy vector per port, set at select and cleared when the result is written and its list has
       been walked. Select skips busy slots and their ready bits stay set. The slot travels in
       ``op_ctl`` and ``res_ctl``.
     - ``test=hazards`` (reconvergent reissue against the reference model); protocol model
   * - 2
     - The update region opens while a wake sits in a pipeline register, so the step ends early and a
       register samples a new value that it should see old. Copies in transit, memory reads and
       released updates waiting for credits fall into the same gap.
     - high
     - Quiescence from covers that hand over without a gap (busy bits, update counts, write queues,
       ``upd_idle``, walker and memory registers), and four quiet cycles before the decision.
     - ``test=hazards`` (step end with a wake, a copy and a memory read in flight); protocol model
   * - 3
     - The wake-up table started each SRAM read in the cycle that makes its address. Recounted edge by
       edge the loop takes 8 cycles at best, and each further entry or a shared bank adds one.
     - medium
     - The table is redone edge by edge and the specification states when the 11-cycle bound holds.
     - ``test=latency`` (probe registers, first and last covered entry, shared bank)
   * - 4
     - Two 1RW banks give four accesses in two cycles, while a two-source operation with a changed
       result needs four, so any copy or imbalance costs issue slots. A mux needs five. A stream of
       64-bit multiplies fills the multiplier three cycles in every two.
     - high
     - Placement rules for the loader, write queues with forwarding, a mux issues once in two or
       three cycles, host bank access only while stopped, sensitivity entries of five wakes, walker
       k shared by ports 2k and 2k+1, ``op_ready`` paces multiplies.
     - ``test=workload`` (sustained figure, goal 3.95), ``test=virus`` (rate figure),
       ``test=placement`` (cost of a broken rule, multiply stream)
   * - 5
     - A list wakes port q, then other ports, then copies the signal to q. The woken operation reads
       the stale copy before the copy lands and is never woken again.
     - high
     - Copy entries come first in every list, a copy after a wake sets a sticky order error, and no
       read passes an older pending write to its address.
     - ``test=hazards`` (copy to two ports read there, misordered list expecting the error)
   * - 6
     - Back-to-back modeled-memory reads fill the result buffer with first passes while the first
       read's second pass waits for a credit that never comes.
     - high
     - A memory read passes through the tile once. The memory controller reads, compares, writes and
       walks, so no result waits on the tile.
     - ``test=memory`` (back-to-back reads on one port); protocol model
   * - 7
     - A ring reset alone flips the configuration toggle, and every tile applies the reset defaults
       mid-traffic. At power-on the applied configuration is unknown until the first update.
     - high
     - A request and acknowledge pair, main reset loads defaults and then the shadows. Superseded by
       row 13.
     - ``test=ring_reset``; four-state reset simulation
   * - 8
     - An SRAM clock later than its registers asks for 123 ps of hold instead of 63, about 16,000 delay
       cells over 3,932 macro inputs. The same error hits each tile's ``op_`` inputs if the top
       balances the tile's clock pin with its own registers.
     - high
     - SRAM clock pins about 55 ps early at the slow corner, input paths into the macros budgeted 55 ps
       shorter, each tile's ``clk`` pin early by the tile's insertion delay.
     - Flat timing at both corners; hold buffer count in the run record
   * - 9
     - The registers that the plan names come to 11,000 to 13,000 flops, so the top is nearer 25,000
       cells than 16,000, and two port slices and the shared column need about 140 um of spine.
     - high
     - Spine of about 140 um, die of about 250 by 490 um. The first synthesis gives the count and the
       planned size follows it, without padding or cutting function.
     - Cell count of the first synthesis in the run record; floorplan check of spine and channels
   * - 10
     - Adding the specification's 4 and 3 mW per macro on top of the Liberty's own macro power counts
       224 mW of macros against 108.
     - medium
     - Only each macro's shortfall against the estimate, read from the virus run, is added. The
       queue's write clock is gated while the host is not writing.
     - Power report of the virus run, each macro's figure in the IR record
   * - 11
     - An update released in the update region wakes a <= d (slot 3) and b <= a (slot 90). No rule
       stops issue while ``upd_open`` is high, so slot 3 issues, its update drains at once, and slot
       90 later reads the new a where it should read the old one.
     - high
     - Select is blocked on every port from the rise of ``upd_open`` until it falls, which happens only
       once every released update, copy and wake has landed.
     - ``test=update_region``; protocol model
   * - 12
     - A changed result is written at once and the port's count falls to zero while the sensitivity
       bank is still being read, so every count is zero while a wake is in flight. Memory reads that
       count only until their bank write have the same gap.
     - high
     - The source slot stays busy until its list is finished and the done message, which travels no
       faster than the last wake, reaches the port. Memory reads keep the slot busy the same way.
     - ``test=hazards``; protocol model
   * - 13
     - Request and acknowledge are both 0 and an update raises the request. The main domain applies it
       and raises the acknowledge, then a ring reset before the acknowledge is synchronized sets the
       request back to 0 and clears the shadows. The main domain sees a new transfer and applies the
       cleared shadows mid-traffic.
     - high
     - A four-phase request. A ring reset drives it low and keeps the shadows, the main domain applies
       only on its synchronized rise, and a new request waits for the acknowledge to fall. The protocol
       model showed that clearing the shadows on a ring reset still applies cleared shadows when a
       main reset delays the rise, so the shadows are kept.
     - ``test=ring_reset`` (ring reset just after an update); handshake model
   * - 14
     - ``op_ready`` is registered at both ends, so at peak rate the top replaces a beat that the tile
       did not take, or sends it twice, and later operations pair the wrong beats.
     - high
     - ``op_ready`` is advance notice: the tile takes every valid beat and keeps room for the operation
       in progress and one more, and the top never repeats a beat.
     - ``test=placement`` (64-bit multiply stream against the reference model); protocol model
   * - 15
     - The documents' change for release 1.1 is made as a patch applied to a copy, so the shipped
       interface guide still says that code 0x1B at w = 8 with a = b = 0 returns eight bits of X,
       while a release 1.1 part returns 1.
     - high
     - The four new rows and the narrowed reserved range are written into the documents directly.
     - ``test=operations``, which checks the interface guide's rows, the worked example included,
       against the reference model and the RTL
   * - 16
     - A routed database has a filler in every empty site, and an upsized ASAP7 cell is wider than
       the one it replaces. Placing the new cells or upsizing a release 1.0 driver either moves a
       release 1.0 cell, which fails the frozen placement, or cannot run.
     - high
     - Only fillers are taken out where new cells go, and the free sites are filled again after
       routing; the ``[frozen]`` table gives the reason, and its check leaves fillers out. A release
       1.0 cell is resized only within its footprint (a threshold-voltage swap). Extra drive comes from
       ECO cells beside the release 1.0 driver.
     - The ECO sign-off's frozen check (cells moved 0); timing at SS and FF

The review of release 1.1 left two points to the design. In releases 1.1 and 1.1.1 a release 1.0
tile merged into the top under the same name was caught by checking the top's merged tile against the
tile ECO's GDS. The slacks of the compare stage and of the top's issue decode have no figure in the
plan, and the run records in runs/ report them.
