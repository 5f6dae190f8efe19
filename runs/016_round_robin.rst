.. ---------------------------------------------------------------------------
.. 016_round_robin.rst             round robin at fab_rx_ and recorded sign-off
.. ---------------------------------------------------------------------------

================================================
Run 016: round robin at ``fab_rx_`` and sign-off
================================================

Run 016 is two sign-off runs in clean clones, 016 A with ``--record`` on
commit ``c542598`` and 016 B on commit ``6691429``, which adds the recorded
figures. The layout inputs are those of run 015, and only the bench, the
CI schedule, ``signoff/pending`` and the documents changed. The bench now
checks the round robin among the VCs at ``fab_rx_``, which catches the last
mutant of the draw over all modules that changes what the ports show.

-------------------------------
1  Mutant 24
-------------------------------

Mutant 24 holds the "committed in an earlier cycle" term of the receive
buffer's slot check at 0 in one place: the head of VC 1 on sublink 0, in a
cycle without a start of that VC. Its head is then not ready in the cycle
after VC 1 commits a packet whose data spills into the next memory entry,
and the block's round robin passes it over. The order within the VC and the
data stay right, so the scoreboard saw nothing. The mutant was found in the
synthesized netlist of the mutant check, which names the register input it
changes (``u_rx_buffer0.head_ready_reg``). A copy of the RTL with the term
held at 0 in all six places is a larger change than the mutant.

The workload run now ends with a phase that checks every packet start at
``fab_rx_`` against the round robin of the interface specification (Order
at ``fab_rx_``). Packets of all three VCs, with one to eight data dwords and
PASSPW set on requests and responses, fill the buffers while the fabric
holds the port. The port is then released while the far end keeps sending,
so that packets are committed in the cycles in which the block chooses. A
start is judged only after 12 cycles in a row of ``fab_rx_ready``, so that
the choice lies at most 12 cycles back. A VC that the rule puts ahead of the
one started counts against the block only if its oldest packet left the far
end at least 52 cycles before and its oldest fabric credit came back at
least 16 cycles before. Sign-off runs seed 1. The table below gives how
often the mutant fails the run, from the mutant check's own bench binary.

==========================  ==================  ============================
Packets in the phase        Data dwords         Mutant 24 caught
==========================  ==================  ============================
360                         1 to 8              12 of seeds 1 to 20
600                         1 to 8              18 of 20
1,200                       1 to 8              20 of 20
600                         1 to 4              19 of 20
==========================  ==================  ============================

The phase was set to 1,200 packets. The six errors that the mutant gave at
seeds 1 to 3 all name VC 1 as the VC passed over.

-------------------------------
2  The check on the present RTL
-------------------------------

The same check fails on the unchanged RTL. It was run at seeds 1 to 100 in
four traffic settings, as below.

==========================  ==================  ============================
Packets in the phase        Data dwords         Runs that fail
==========================  ==================  ============================
360                         1 to 8              3 of 100
1,200                       1 to 8              4 of 100 (22, 28, 39, 77)
1,200                       1 to 16             0 of 100
600                         1 to 4              48 of 100
==========================  ==================  ============================

In each of the 73 errors the VC passed over had started a packet 3 to 8
cycles before (3 cycles in 46 of them), and it was VC 2 in 70 and VC 0 in 3.
One example is below.

.. code-block:: text

   [3805481] BENCH ERROR fab_rx: sublink 0 started vc 0 (003df32c) after vc 1
   while vc 2 could go (id 990 sublink 0 vc 2 cmd 110011 len 1 dw0 003de2b3,
   left the far end 607 cycles before; its last start 4 cycles before)

The buffer reads the next three commands of each VC ahead. In a cycle with
a start, one of the two command macros serves the start and the other serves
the read-ahead of one VC, so when short packets start in most cycles the
read-ahead cannot refill every VC in time, as reading the logic shows. A
fix needs more read bandwidth for the read-ahead and was not made. The
interface's rule stands, and the case is review row D8. ``make
bench-misses`` runs the four failing seeds of the default phase and seeds 1
to 10 with packets of one to four data dwords as listed misses, and fails
if either entry passes at all its seeds. It failed once on an entry that
passes (seed 1 of the default phase), as it should. Seeds 1 to 20 of ``make
bench-seeds`` all passed (240 runs), and so did ``make latency`` and ``make
reset-x``.

-------------------------------
3  Mutant check
-------------------------------

Sign-off's bench and mutant checks alone, on the bench of commit
``287a42c``, gave the result below in 494 seconds on 8 jobs.

.. code-block:: text

   PASS  bench        21 of 21 items passed, 83 s
   FAIL  mutants      2 of 3 items passed, 494 s
         fail pending/all: nothing fails under the pending row htl:mutants:all:
         remove the row

The draw over all modules caught 26 of 30 (86.7%) against the
specification's 85%, and the control draw 15 of 20. The four survivors of
the draw over all modules are 0, 4, 10 and 21, with the causes given in run
record 015, section 3. The pending row was then removed. Control survivor
103 (the response VC's read-ahead never takes a command from the row write)
was run from the same bench binary at seeds 1 to 20. It fails the workload
run at seed 12 only, by passing over VC 2 as the unchanged RTL does at other
seeds.

-------------------------------
4  Sign-off
-------------------------------

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of commit
``c542598`` on 10 jobs (run 016 A). The clone built the layout from its
committed files, and the flow's reports equal run 015's (setup +7.41 ps in
the final report, -97.57 ps after placement, 110 tracks of global-route
overflow). The whole run took 47 minutes 53 seconds. The checks ended as
below.

.. code-block:: text

   PASS  size, placement, structure, grid, design (14 of 14), crossings (13 of 13),
         equiv (6 of 6), bench (21 of 21), coverage (3 of 3), lvs (7 of 7),
         electrical (13 of 13), parasitics, slack (36 of 36), corners (11 of 11),
         power (9 of 9), macros (15 of 15), gatesim (24 of 24), ir (2 of 2),
         routing (6 of 6), drc (3 of 3), rtl (7 of 7), exceptions (3 of 3),
         constrained (19 of 19), clocks (46 of 46), sdc (26 of 26), goals (3 of 3)
   PASS  mutants      2 of 2 items passed, 1560 s
         all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
         control: 75 % (at least 70), 15 of 20 caught (1 others proved equivalent)
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS htl: 27 passed; not applicable: lock, frozen, antenna, rebuilt,
   levels, faults, record

The record and lock checks had nothing to judge in that run, because it
wrote the record and its clone stood where the locked files are not found.
The figures are below, with run 015's sign-off run for comparison.

=====================================  ===================  ===================
Figure                                 Run 015              Run 016 A
=====================================  ===================  ===================
setup, ``func``, SS                    +12.8 ps             +12.8 ps
hold, ``func``, FF                     +5.9 ps              +5.9 ps
setup and hold, ``shift``              +5.38 ns, +5.9 ps    +5.38 ns, +5.9 ps
static IR drop, VDD and VSS            1.70%, 1.72%         1.68%, 1.71%
power, ``workload`` at TT              293.5 mW             292.2 mW
mutants, all                           25 of 30             26 of 30
mutants, control                       15 of 20             15 of 20
=====================================  ===================  ===================

The power and the drop moved because the workload run, whose activity
sign-off reads, now ends with the round-robin phase. ``make model`` ran once
in the same clone, and both models passed (link messages 7,453,035 states in
139 s, replay pipeline 82,752 states in 10 s).

The recorded figures were committed as ``6691429``, and ``make signoff``
without ``--record`` then ran in a clean clone of that commit placed where
the locked files are found (run 016 B). Its final DEF is byte for byte that
of run 016 A, and it took 51 minutes. Every check gave the same result and
figures as in run 016 A, and the lock and record checks passed.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS htl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run 016 B is the sign-off run of release 1.0.

-------------------------------
5  What was not run
-------------------------------

The project's own layout checks (clock, route, SLVT share, scan shift,
floorplan, netlist latency) were not run again on the clean clones, whose
flow reports and final DEF equal run 015's; they ran on run 015 (run record
015, section 2) and run in CI. No RTL fix of the round robin was tried.
