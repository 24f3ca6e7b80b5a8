Closing run of release 1.0
==========================

The closing run of commit ``2f4d7cc`` (closure record) signed off the tile and left the top at
SIGNOFF FAIL on two items: scan chain 8 ended at the first stage of the ring reset synchronizer, and
two host port registers lay 50.6 ps from the port registers' mean clock arrival against 45.5 ps. The
own check of the macro clock pins also failed against the planned advances. This record covers the
three changes that answer them, the trial layouts K and L that judged them, and run M, the whole
``make signoff`` from a fresh checkout of commit ``949203d`` that is release 1.0.

Scan chain ends
---------------

The top's stitch keeps flop-to-flop stages of one domain together, so that no chain ends on a stage
that feeds only the next one. It found a stage's successor by following the first stage's output
through at most one buffer. Timing repair at placement had put buffers between the stages of both reset
synchronizers (``u_reset_ring``: a buffer, then the inverter that synthesis left for the scan flop's
QN), so neither link was found and each first stage was stitched as a segment of its own. In the
closing run the ring synchronizer's first stage landed last in chain 8, where it drove ``scan_out[8]``
beside its second stage.

The stitch now follows a synchronizer's first stage (a flop named ``stage_1``) through up to eight
single-load gates to its second stage, and stops with an error if any first stage is not linked to
its own second stage; other flops keep the one-buffer rule, so the chains keep their placement order.
On the closing run's placement the stitch linked 301 stages (295 before) and all six synchronizers.
With the rule turned back to one buffer for the synchronizers, the stitch stops on
``u_reset_main.stage_1``, as it should.

Port register skew
------------------

Sign-off holds each register on the top's port paths within 5% of the period (45.5 ps) of their mean
clock arrival. The stock tree balances the whole tree, and left two host beat registers on a late leaf
(``clknet_leaf_507_clk``), 58.8 ps after the mean at the tree stage and 50.6 ps at sign-off. A step after
the tree now moves every port register more than 15 ps from the mean to the leaf within 50 um, in the
same part of the tree (the same clock gate, or none), whose registers switch nearest the mean. It adds
and moves no cell. On the placement of the closing run it moved the two beat registers and one output
register, and the largest offset at the tree stage fell from 58.0 to 10.4 ps.

The first version of the step also took the clock gates that the scan enable reaches, since the flow
leaves that enable free, and moved port and queue clock gates, among them the gates of the SRAM queues'
write clocks, onto later leaves. That run was stopped at global routing, and the step now takes
flip-flops only and leaves out the scan enable and the scan inputs, which the functional mode holds.

Routed setup repair
-------------------

Trial K built the top from the closing run's placement with both changes. Its routed repair, which
changes few cells by design, left one read path of ``u_walker_2``'s sensitivity bank at -10.0 ps in the
flow's view (the bank's data through ten gates and four repeaters to ``u_walker_2.wake_slot[9]``,
whose register sits on an early leaf). The same path was 0.4 ps from failing in the closing run, so
the miss was the repair's margin, not the new steps. The hook after routing now runs a second round
where setup is still short, without the few-cells limit. In trial L it touched 256 cells and ended at
+0.2 ps setup and +9.6 ps hold in the flow's view, with no routing violations; global routing ended
625 tracks over (980 in the closing run).

Sign-off's crossings, slack and electrical checks on trial L (``signoff run --only``) passed; its
setup slack at SS in the functional mode read +10.5 ps. The check of clocks was stopped unfinished to
keep memory for run M.

Macro clock windows
-------------------

The own check of the macro clock pins held each SRAM pin to the planned 55 ps of advance (40 to
105 ps) and each tile pin to the tile's 215.8 ps of insertion, and each port's registers to 20 ps of
their mean. The plan rests on the SRAMs' 50 ps hold before layout; the routed top's hold repair buffers
the inputs that a smaller advance leaves short, and sign-off timing meets with the built clocks. The
check now derives each pin's window from its paths, as the specification's clock tree section states:
the pin may move later by the smaller of its input paths' hold slack at FF and its output paths' setup
slack at SS, and earlier by the smaller of its input paths' setup slack at SS and its output paths' hold
slack at FF. Each corner is timed in a session of its own. On the closing run's layout three pins had
less than 5 ps of room on one side (``u_walker_2``'s bank 0.4 ps later, ``u_walker_0``'s 3.0 ps later,
port 4's queue read clock 4.6 ps earlier), and all 46 lay inside their windows. Its failing case
clocks one bank behind sixteen buffers, and the check fails it with 187.4 ps of room short.

Run M
-----

``make signoff`` ran from a fresh checkout of commit ``949203d`` with an empty build folder, at eight
threads. A first attempt of the same command was stopped at its own checks by a stray process kill on
this machine, which matched the run's log folder; its layouts were the same as trial L's. Run M was
started again from a new checkout and an empty build folder, and ran whole in 125 minutes on 15 cores. The
top's layout repeated trial L's exactly (the same repair counts and slacks at every stage). Both
sign-offs recorded their figures in ``runs/signoff.csv``.

::

    SIGNOFF PASS evt_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    PASS  crossings    8 of 8 items passed
    PASS  clocks       16 of 16 items passed
            port_skew/func/SS/clk: 0.016233 ns (at most 0.04545), spine_result_slot[34]$_DFF_P_/CLK at
            0.5152, mean 0.5314; 0 of 273 port registers over
    PASS  slack        36 of 36 items passed
            setup/func/SS: 0.010478 ns, u_port_0.u_result.mem_valid to u_memory.request_dst[7]
            hold/func/FF: 0.009122 ns, u_port_6.u_issue.desc_slot[6] to u_port_6.u_issue.ctl_fields[43]/SI
    PASS  ir           2 of 2 items passed
            drop/VDD 1.1839 % (at most 1.8); drop/VSS 1.1889 % (at most 1.8), at port 0's queue
    SIGNOFF PASS evt_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every own check passed, each beside its failing case: flat timing across the levels (+0.1 ps setup
at SS and +9.6 ps hold at FF in the functional mode, +62.7 ps setup at SS in shift), the macro clock
windows (all 46 pins inside; the least room 0.1 ps earlier for port 2's queue read clock and 5.9 ps
later for walker 0's sensitivity bank, both read paths near the critical path), scan shift through
both final levels, outline, channels and pins, the SLVT share, latencies, the reset simulation, the
drop maps (the top's VDD 1.429% and VSS 1.391% at 1.25 times against 2.25%, the tile's 0.386% and
0.455% against 0.75%) and the SRAM power check. The make target ends with ``signoff: both levels
signed off and every own check passed``.

Classes of the closure
----------------------

The closure took eight classes from the first full pass (run top-route-d). Each is closed in run M
but global routing overflow, which stays open with its figure.

=============================== ============================ ============================ ==========
Class                           Run D (top-route-d)          Run M                        State
=============================== ============================ ============================ ==========
1. Power virus at the peak rate 3.511 operations a cycle     3.966, no SRAM idle over 52  closed
                                                             cycles of the step
2. Static drop of the virus     1.60% over the whole run,    1.189% (VSS) over the step   closed
   step, SRAMs' power in        SRAMs' power out             with it, against 1.8%
3. Flat timing across the       -219.5 ps on the reset wire  +0.1 ps setup at SS, +9.6 ps closed
   hierarchy                                                 hold at FF
4. Macro clock arrivals         own check failed against     all 46 pins inside their     closed
                                the plan                     paths' windows
5. Global routing overflow      3,283 tracks over            625 tracks over, detailed    open
                                                             routing clean
6. Bench gaps                   two cases argued, not run    both run in the bench        closed
7. CI time                      31.5 minutes                 631 s (at ``65a4c81``)       closed
8. README picture               power grid only              tiles, macros and cells      closed
Top sign-off                    OPEN (size)                  SIGNOFF PASS, 29 checks      closed
Tile sign-off                   PASS, 26 (tile-route-c)      SIGNOFF PASS, 27 checks      closed
=============================== ============================ ============================ ==========

Release runs
------------

Once run M had ended, ``signoff run signoff/NAME.toml --release`` ran on each level on run M's build,
each with a folder of its own (the tile at four threads, 27 minutes; the top at ten, 89 minutes):

::

    SIGNOFF PASS evt_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS evt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

A first start of both release runs beside run M's own checks brought the machine to 2 GB of free
memory, and was stopped before it could starve run M. ``make views`` then wrote every hand-off view of
both levels from run M's build in 2.9 minutes.
