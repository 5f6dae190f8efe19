.. ---------------------------------------------------------------------------
.. 014_fifo_fixes.rst              transmit FIFO fixes, layout and sign-off
.. ---------------------------------------------------------------------------

================================================
Run 014: transmit FIFO fixes and sign-off
================================================

Run 014 built commit ``358d934`` from synthesis to GDS on 8 threads in
11 minutes. It differs from run 013 in the transmit lane FIFO control alone
(review rows D6 and D7). The sign-off command then ran in a clean clone of
commit ``9a6af73``, which adds the bench's seed sweep and the pending list to
``358d934``, as ``make signoff`` on 10 jobs: the clone built the layout from
its own committed files, and its final DEF is byte for byte the DEF of run
014 in the working checkout, on which the project's own checks ran.

-------------------------------
1  The two faults
-------------------------------

Lane control started a transmit FIFO entry while at most 7 entries were
counted. The count lags the core's own pipeline, and with ``phy_tx_clk``
slower than four core cycles no read need fall between a count of 7 and the
write that it allows, so the core could write over an unread entry. The
bench's ``freq`` run, which relocks at half the lane rate, failed at 9 of 12
seeds, and sign-off's line-coverage build of it failed at seed 1 (run 013).
An entry now starts only at a counted level of 6 or less.

After a core reset alone, the core cleared its write pointer at once, and
the read side saw the cleared pointer before it saw the reset. Reading from
its old read pointer, it then found up to 8 entries "available" and sent
stale words. The trace of seed 10 showed the cleared pointer arriving with
the reset, one stale word read at that edge and sent on the lanes 7.1 ns
after ``core_rst_n`` fell. A core reset is now a request that the core holds
until the read side returns it through a synchronizer: the read side clears
its pointer and stops reading on the request, the core clears the write
pointer on the acknowledge, and the read side reads again only after it has
seen the cleared pointer. The FIFO accepts no write until the handshake has
ended.

The interface gave 8 core cycles from the fall of ``core_rst_n`` to zeros at
the lanes, which the bench checked as 10. No design with synchronous resets
meets 8 at full rate: the core's reset synchronizer takes 3 edges, the read
side's 2 ``phy_tx_clk`` edges, and the output register one more, 6.4 to
7.9 ns. The bound is now given in clock edges, the third ``phy_tx_clk`` edge
after the fourth ``core_clk`` edge (at most 7.1 ns at full rate), and the
bench checks it so.

With the start level of 6, ``skew`` failed at seeds 17 and 28. The trace
showed a race in the bench: a round armed a corrupted credit NOP, and the
check of the credits came 37 ns after the reconnect that the corruption
caused, before the block had sent its credits. Each round now waits for its
corrupted NOP before it waits for the link.

The table below gives the bench runs at more seeds, before and after.

==========  ==========================  ==========================
Run         Before (``b94b5ce``)        After (``9a6af73``)
==========  ==========================  ==========================
``freq``    fails at 9 of 12 seeds      passes at seeds 1 to 40
``resets``  fails at 15 of 60 seeds     passes at seeds 1 to 80
``skew``    passes at seeds 1 to 60     passes at seeds 1 to 40
others      pass at seeds 1 to 30       pass at seeds 1 to 30
==========  ==========================  ==========================

``make bench-seeds`` runs every run at seeds 1 to 20 and is a CI step. On
the lane control before the fixes it failed 12 of 144 runs at seeds 1 to 12
(``freq`` and ``resets``), and the new zero check after a core reset failed
the old lane control at 5 of 20 seeds of ``resets``. The receive and replay
latencies on the RTL did not change (``make latency``: 8 to 10 cycles, replay
15).

-------------------------------
2  Flow
-------------------------------

Synthesis gave 118,489 cells, 28,170 of them flops, against 120,863 in run
013: the four new flops of the handshake, and a netlist that synthesis mapped
with 2,374 fewer cells from the changed RTL. The starting utilization fell
from 63.8% to 63.3%, inside the specification's 62 plus or minus 1.5%, and
the floorplan check now passes on every item. The layout ended with 142,638
standard cells and the 28 SRAMs.

The table below follows setup at the slow corner through the stages, as the
flow reported it.

=================================  ============  ==============
Stage                              WNS (ps)      TNS (ns)
=================================  ============  ==============
placement, ideal clocks            -97.6         -50.0
clock tree, before repair          -292.6        -124.1
global route                       +7.2          0.0
final report, worst slack          +8.5          0.0
=================================  ============  ==============

Setup after placement is -97.6 ps against -234.3 ps in run 013, still short
of the 35 ps asked of the placed design. A timing session on the placed
database (placement estimates, SS, the flow's SDC) counted 1,703 failing
endpoints: 1,127 in the two framers, 280 in the fabric ingress, 96 in the
transmit window CRC and about 160 in the receive buffers. The worst path runs
from a fabric ingress head register through 13 levels (an AND, OA211, AO221,
AO21 and a chain of four AO32) into a framer's slot alignment; the second
class is the ingress head count into the head shift, and the third the
retry-mode configuration into the receive buffer's window add. These are the
classes of run record 009, which the tree, the repair and routing close.

Global routing left 129 tracks of overflow (M6 90, M4 23, M2 16), and 105
after timing repair, against 80 and 72 in run 013; the tightest spot is at
(181.3, 31.9) um. The router ended with 0 markers after five passes. The tree
stage inserted 5,560 hold buffers and global routing 2,106 more, 7,666 in
all against 7,470 in run 013.

-------------------------------
3  Clock tree
-------------------------------

The tree stage reported these lines.

.. code-block:: text

   SRAM clocks: latest register 352.2 ps, floor 302.2 ps, 68 buffers added
   Fabric port registers: 811 on 43 leaves, floor 330.2 ps, 42 buffers, now 339.2 to 350.7 ps
   Early leaves: 32 of 1263 below 302.2 ps took a buffer
   Clock entry: 2 buffers, the last two BUFx12_ASAP7_75t_SL and BUFx8_ASAP7_75t_R, latest sink 391.6 ps against an aim of 393.0 ps

The project's clock check gave the figures below on the final DEF.

=======  ==========  ========  ================  =======
Corner   Insertion   Skew      ``fab_`` ports    Verdict
=======  ==========  ========  ================  =======
slow     367.4 ps    52.4 ps   351 to 367 ps     pass
typical  281.5 ps    44.3 ps   268 to 280 ps     pass
fast     236.9 ps    46.8 ps   219 to 231 ps     pass
=======  ==========  ========  ================  =======

-------------------------------
4  Sign-off
-------------------------------

The sign-off command ran on run 014 in a clean clone of commit ``9a6af73``
on 10 jobs. It gave no verdict: after 63 minutes its main process was
stopped by the kernel's out-of-memory killer (13.1 GB), while the project's
own checks and the next layout shared the machine. The checks that had ended
are listed below.

.. code-block:: text

   PASS  size, placement, structure, grid, design, bench (21 of 21),
         coverage (3 of 3), crossings (13 of 13), equiv (6 of 6), lvs (7 of 7),
         macros (15 of 15), parasitics, slack (36 of 36), corners (11 of 11),
         gatesim (24 of 24), power (9 of 9), ir (2 of 2), routing (6 of 6),
         drc (3 of 3), rtl (7 of 7)
   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[7]
   FAIL  mutants      1 of 2 items passed
         fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)

Coverage now passes, with the transmit FIFO fault fixed. The port check
failed on ``scan_out[7]``: the scan chain reorder after the tree joins each
scan output port straight to the new last flop's output net, and on chain 7
that net also feeds an inverter and an AO gate, which the repair left
unbuffered. Each moved port now gets a buffer of its own (run 015).

The changed RTL changed the mutant draw. Its survivors were 0, 24 and 29 in
the receive buffers, 4 in the transmit FIFO control's read pointer count, 10
in byte lane 1's FIFO entry mask and 21 in the reset synchronizer of receive
byte lane 2. Run record 015 gives what became of them.

-------------------------------
5  Own checks
-------------------------------

The project's checks ran on the layout of the working checkout, whose final
DEF equals the clean clone's, with the results below.

=================================  =================================================
Check                              Result
=================================  =================================================
``make check-clock``               pass at all three corners (section 3)
``make check-route``               pass, setup +8.4 ps on extracted wires, hold
                                   +9.5 ps, 0 router markers
``make check-slvt``                pass, 18.62%
``make check-scan``                pass, 14 chains, longest 2,921 flops, 256
                                   random bits through each
``make floorplan-check``           pass on every item, utilization 63.3%
``make reset-x``                   pass, 201 checks, no unknown control output
``make latency``                   pass, 18 cases, receive 8 to 10 cycles, replay 15
``make check-latency-netlist``     pass, 18 cases, every figure equal to the RTL's
``make equiv``                     equivalent, the final netlist against the RTL,
                                   105 s
``make signoff-early``             pass (exceptions, constrained, sdc), 21 minutes
                                   on 2 jobs
``make bench-seeds``               pass, 240 runs at seeds 1 to 20
=================================  =================================================

The route check timed the routed database on wires estimated from its
global routes until this run, and read -7.6 ps at one endpoint where the
flow's final report, the repair after routing and sign-off time extracted
wires. It now extracts the wires of a routed database, and reads +8.4 ps;
its fault test (``make test-check-route``) still refuses every damaged input.

-------------------------------
6  What was not run
-------------------------------

The placement was not run twice, but the clean clone rebuilt the whole
layout from the committed files and its final DEF equals the working
checkout's. The project's own checks ran on the working checkout's layout,
not on the clone's. Replay latency was measured at 32 lanes, ganged, only.
