.. ---------------------------------------------------------------------------
.. 015_port_buffer.rst             scan output buffer, mutants and sign-off
.. ---------------------------------------------------------------------------

================================================
Run 015: scan output buffer and sign-off
================================================

Run 015 is run 014 with the tree stage and everything after it run again at
commit ``5f6b910``, whose only change to the layout is a buffer of its own
for each scan output port that the chain reorder moves (run record 014,
section 4). Synthesis, the floorplan and the placement are those of run 014.
The stages from the tree to GDS took 11 minutes on 8 threads.

-------------------------------
1  Flow
-------------------------------

The tree stage gave the same entry chain, port register leaves and chain
order as in run 014. The table below compares the routed results.

===============================  =============  =============
Figure                           Run 014        Run 015
===============================  =============  =============
setup, flow's final report       +8.4 ps        +7.4 ps
hold, flow's final report        +9.5 ps        +7.5 ps
global-route overflow            129 tracks     110 tracks
overflow after repair            105 tracks     87 tracks
hold buffers (tree, route)       5,560, 2,106   5,560, 2,079
router markers                   0              0
standard cell area               34,537 um2     34,640 um2
===============================  =============  =============

The overflow of run 015 is M6 78, M4 24 and M2 8 tracks, still mostly at the
receive SRAMs' pin edges.

-------------------------------
2  Own checks
-------------------------------

The project's checks ran on run 015 in the working checkout.

=================================  =================================================
Check                              Result
=================================  =================================================
``make check-clock``               pass: SS 367.3 ps insertion, 52.9 ps skew,
                                   ``fab_`` port registers 352 to 367 ps; TT 281.0
                                   and 44.3 ps; FF 236.5 and 46.6 ps
``make check-route``               pass, setup +7.4 ps on extracted wires, hold
                                   +7.5 ps, 0 router markers
``make check-slvt``                pass, 23.07%
``make check-scan``                pass, 14 chains, longest 2,921 flops
``make floorplan-check``           pass on every item, utilization 63.3%
``make check-latency-netlist``     pass, 18 cases, every figure equal to the RTL's
``make equiv``                     equivalent, the final netlist against the RTL,
                                   85 s
=================================  =================================================

The SLVT share rose from 18.62% to 23.07% between runs 014 and 015, which
differ only from the tree stage on; the cause was not traced. The placement
and the early sign-off checks are those of run 014.

-------------------------------
3  Mutants
-------------------------------

The mutant check of run 014 left six survivors in its draw over all
modules. Each was built by hand from its description and run through the
bench. The table below gives what became of each.

========  ==========================================  ==============================================
Survivor  Change                                      Result
========  ==========================================  ==============================================
29        one slot bit inverted in the receive        caught: the failing-window test of ``unganged``
          buffer's window write of sublink 1          now keeps the failing window's number apart
                                                      from the leading responses' and waits for their
                                                      credits first; the mutant ends with "far end
                                                      holds 32/32 credits, expected 31/31"
0         one term of the receive buffer's pair       not reached: in 60 runs (12 runs at seeds 1 to
          check stuck at 0                            5) the changed condition never fired, and the
                                                      logic shows no legal traffic that reaches it
4         one bit of the transmit FIFO's read         survives: the FIFO's count reads high by up to
          pointer count stuck at 0                    3 entries, so it runs less full and loses
                                                      nothing at any allowed lane rate
10        byte lane 1's entry mask written while      survives: it writes only entries that are
          writes are blocked                          written again before they are read, under the
                                                      specification's reset rules
21        receive byte lane 2's reset synchronizer    survives: the lane keeps its lock and FIFO
          never asserts                               pointers across a PHY reset, and every training
                                                      realigns the lane and flushes the deskew
24        the receive buffer's head ready term        survives although visible: packets of
          stuck at 0                                  different VCs leave ``fab_rx_`` in another order
                                                      and the packing of a backlog changes, and the
                                                      bench models neither cycle by cycle
========  ==========================================  ==============================================

The resets run now also resets the PHY in mid-traffic at 32 lanes, so that
receive byte lanes 2 and 3 are reset while they carry traffic. It does not
catch survivor 21, for the reason in the table. With survivor 29 caught the
draw stands at 25 of 30 against the specification's 85%, and the item is
listed in ``signoff/pending``.

Two weaknesses came out of the mutant work. The workload run's backlog of
64-byte writes has two beats that end a packet after 2 dwords with no next
packet started (one the first beat after ``fab_rx_`` is released, one in
mid-drain), where the interface gives 4.5 beats a packet without gaps; the
bench checks only for idle beats, and the cause was not traced. Byte lanes 1
and 3 keep a 3-bit mask in each FIFO entry that the word kind already
implies.

-------------------------------
4  Sign-off
-------------------------------

``make signoff`` ran in a clean clone of commit ``7e55fa9`` on 10 jobs. The
clone built the layout from its committed files in 11 minutes, and its final
DEF equals run 015's. The checks ended as below.

.. code-block:: text

   PASS  size, placement, design, structure, grid, bench (21 of 21),
         equiv (6 of 6), crossings (13 of 13), coverage (3 of 3), lvs (7 of 7),
         macros (15 of 15), electrical (13 of 13), parasitics, slack (36 of 36),
         corners (11 of 11), power (9 of 9), gatesim (24 of 24), routing (6 of 6),
         ir (2 of 2), drc (3 of 3), rtl (7 of 7)
   OPEN  mutants      1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   PASS  exceptions (3 of 3), clocks (46 of 46), constrained (19 of 19),
         sdc (26 of 26), goals (3 of 3)
   FAIL  record       17 of 19 items passed
         fail bench_fab_rx_sublink_wait_beats: 6, recorded as 5 (within 0.1)
         fail excepted_endpoints: 4948, recorded as 4944 (within 0.02)
   SIGNOFF FAIL htl (not signed off): 26 passed; failed: record; open:
   mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The run took 115 minutes in all. The record check compares the run's main
figures with ``runs/signoff.csv``, which holds those of the sign-off run on
run 013, and two of them moved beyond its margin. The file is written only by
a sign-off run with ``--record``, which was not run on run 015 for lack of
time. The power estimate was 293.5 mW.

Setup at the slow corner was +12.8 ps and hold at the fast corner +5.9 ps in
``func``, and ``shift`` had +5.38 ns of setup at SS and +5.9 ps of hold at
FF. The port check passes with the new buffer on ``scan_out[7]``. The static
drop was 1.70% on VDD and 1.72% on VSS, both at a clock leaf buffer among the
receive SRAMs (``doc/ir_drop.png``). The DRC deck ran on 105 of the die's 522
windows. The control draw of the mutant check caught 15 of 20.

An earlier run of the same layout at commit ``da212c2``, before the stronger
failing-window test, passed the same checks up to ``rtl`` and failed the
mutant draw at 24 of 30; it was stopped before its last timing checks to
leave memory to this run.

-------------------------------
5  What was not run
-------------------------------

The own checks ran on the working checkout's layout, whose final DEF equals
the clean clones'. The hand-off views were written from the working
checkout's layout and read back against the release's sign-off run. Replay latency was measured at 32 lanes,
ganged, only.
