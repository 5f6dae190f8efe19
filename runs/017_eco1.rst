.. ---------------------------------------------------------------------------
.. 017_eco1.rst                    functional ECO 1 on the routed release
.. ---------------------------------------------------------------------------

================================================
Run 017: functional ECO 1 and release 1.1
================================================

Run 017 brings a change of the receive buffer into the routed database of
release 1.0 (run 015) as a functional ECO, with no new floorplan, macro
placement, pins, grid or outline. The result is release 1.1, signed off as
level ``htl_eco1`` beside the release's own level ``htl``. The RTL of the
release stays in ``rtl/``, and the change is ``eco/rtl.patch``, which make
applies to a copy under the build folder (``make eco-src``).

-------------------------------
1  Cause of review row D8
-------------------------------

Each VC of a receive buffer keeps the length, PASSPW and macro of its next
three commands in registers, read ahead from the two command memories. The
round robin offers a VC only when its head entry is present. In a cycle
with a packet start, the start reads its row from one macro and only the
other macro serves the read-ahead, for one VC, and a VC whose next row lies
in the macro of the start gets nothing. When short packets start in most
cycles, a VC uses up its read-ahead while its next command is still in the
memory. Its head is then not offered, although the packet is committed, and
the round robin starts the next VC. This is the miss that the bench's check
found at 4 of seeds 1 to 100 of the workload run (run record 016).

-------------------------------
2  The change
-------------------------------

The change holds the choice instead of passing the VC over. A VC's head is
unread when it is committed, its row is in the memory or waits in the pair
register as a lone even response, and the VC has no read-ahead entry and
none in flight. While any VC of the sublink has an unread head, the three
head-ready registers are cleared, as a rollback clears them. No packet then
starts, an open packet goes on, both macros serve the read-ahead, and the
choice is made again once the command is known. The hold is formed from
registers, so it acts one cycle after the state it sees, when the VC that
started last is last in turn.

The review of the change (design review, section 2) found a fault of
release 1.0 in the same unit, which the patch also fixes. A rollback in the
beat of a commit whose data runs into a new buffer entry dropped the pending
write of that entry, so that the committed packet left with stale dwords
(row E3). The rollback now keeps that write.

The patch changes ``htl_rx_buffer.sv`` only, in 20 lines. The two changed
terms are kept nets of the patched netlist, ``hold_heads`` and
``spill_kept[0..2]`` in each buffer, so that the ECO stage finds them by
name. No register is added or removed.

-------------------------------
3  Review
-------------------------------

One reviewer, who had the specification and the proposed change only,
worked the cases through the patched RTL in a harness of the receive
buffers and stream. The harness is now the unit bench of the receive buffer
(``tests/rx_buffer``, ``make rx-buffer`` and ``make eco-rx-buffer``). Its
rows are E1 to E6 of the design review. Two findings changed the patch
before the layout: the hold also covers a lone even response waiting for a
write port (E1), and the rollback's spill write (E3). A form of the hold
that also waited for a committed even response whose row had been written
but not counted stalled a sublink for 45 cycles after a rollback split a
response pair (E4), and was dropped.

The unit bench gave the figures below on 20,000-cycle runs, summed over 20
seeds for each setting (5 for the workload, 10 for the core reset, 40 for
unganged), on release 1.0 (``make rx-buffer``) and on the patched RTL.

======================  ===============  ================  ===============  ==========  ==========
Setting                 Pass-overs, 1.0  Data errors, 1.0  Pass-overs, 1.1  Beats, 1.0  Beats, 1.1
======================  ===============  ================  ===============  ==========  ==========
short-packets           1,318            0                 0                0.9998      0.9961
smallest                95,005           0                 0                0.9691      0.9147
smallest-requests       79,829           0                 0                0.9205      0.8610
passpw-clear-smallest   93,201           0                 0                0.9683      0.9152
nonretry-responses      5,562            0                 60               0.3133      0.3132
rollback                1,941            6                 0                0.9610      0.9549
rollback-nonretry       2,111            19                1                0.8281      0.8292
core-reset              1,048            2                 0                0.9748      0.9712
unganged                10,566           0                 0                0.8875      0.8870
workload                0                0                 0                1.0000      1.0000
======================  ===============  ================  ===============  ==========  ==========

Release 1.1 had no data error in any setting. The 60 pass-overs left with
one-dword responses in non-retry mode are the open part of row E1 (a head
whose full row waits in the row queue), and the one left after rollbacks in
non-retry mode is row E4. The unit bench's
clean verdict allows exactly those two figures. The rate with the smallest
packets falls by about 6% (row E2). The packet latency with nothing ahead
stays at 8 to 12 cycles in both.

-------------------------------
4  ECO stage
-------------------------------

``make eco-final`` synthesizes the patched copy with the release's own
script (``eco-synth``, 118,489 cells in the release against 118,071 in the
patched netlist) and runs the ECO stage on the release's final database
(``eco-layout``). ``scripts/eco_patch.py`` copies the fan-in cone of each
kept net from the patched netlist down to register outputs and ports. The
registers keep their names, and an inverter of a register output that the
layout already has stands for its copy. At each head-ready register the
D pin is then fed by the old D AND NOT the hold, and at each spill flag by
the old D OR the kept spill term. ``flow/eco.tcl`` removes the fill, adds
the patch, places each new cell at the mean of its neighbours and legalizes
with every release cell locked, routes the changed nets incrementally,
extracts, repairs setup by sizing in place, fills again and writes the
database, DEF, netlist and GDS. A release cell that the repair would move
gets its old size and place back and is left out of the next try.

The patch of the kept nets took the sizes below.

=====================================  =========================================
Item                                   Count
=====================================  =========================================
gates of the hold cones                226 and 224 (buffers 0 and 1)
gates of the spill cones               79, 63, 48 and 65, 60, 45
register outputs and ports read        318
cells added                            673
cells removed                          0
cells resized in place                 26
cells moved                            0
nets routed again                      1,132
router markers after routing           0
stage time, GDS merge included         43 to 80 s on 8 threads
=====================================  =========================================

The figures before and after are below. The flow's figures come from its
own timer on extracted parasitics, the check figures from the project's
checks on the final DEF and netlist.

=====================================  ===================  ===================
Figure                                 Release 1.0          Release 1.1
=====================================  ===================  ===================
setup, flow, slow corner               +7.41 ps             +6.52 ps (-21.47
                                                            after routing,
                                                            before sizing)
hold, flow, fast corner                +7.53 ps             +7.51 ps
setup and hold, ``make check-route``   +7.4 ps, +7.5 ps     +6.4 ps, +7.5 ps
core insertion and skew, SS            367.3 ps, 52.9 ps    367.3 ps, 52.9 ps
SLVT share of cells                    23.07%               23.14%
scan chains                            14, all shift        14, all shift
receive latency, 18 cases, RTL and     8 to 10 cycles       8 to 10 cycles
netlist
replay latency, 32 lanes, RTL and      15 cycles            15 cycles
netlist
=====================================  ===================  ===================

The setup lost after routing came from the new loads on register outputs
of the head, commit and written pointers, whose release paths into
``written_reg`` got slower, and from the new term into ``head_ready_reg``.
Sizing 26 cells in place took it back to within 0.9 ps of the release.

-------------------------------
5  Checks of the ECO
-------------------------------

The project's own checks ran on the ECO's database and netlist: the layout
checks (route, clock at three corners, SLVT share, scan shift through all 14
chains), the floorplan and scan check against the release's floorplan, the
four-state reset check, the receive and replay latency on the ECO netlist,
and the equivalence check of the ECO netlist against the patched RTL
(EQUIVALENT, exit 0, 53 s). All passed. On the patched RTL, the workload run
passed at seeds 1 to 100 in both traffic settings (``make eco-vc-turn``,
200 runs), and every bench run at seeds 1 to 20 (``make eco-bench-seeds``,
240 runs).

The two directed non-retry runs of the ECO's bench (``nonretry_fatal2``,
``nonretry_held``) fail at seeds 1 to 10 on both RTLs, as row E5 of the
design review says, and stand as listed misses (``make eco-bench-misses``
and ``make eco-release-misses``). The fix of row E5 adds flip-flops, which
this stage does not place and stitch, and is not part of release 1.1.

-------------------------------
6  Sign-off
-------------------------------

``signoff run signoff/htl_eco1.toml --record`` ran on commit ``472cd72`` in
the project's own build folder, on 10 jobs, and took about 45 minutes. The ECO
level includes the same limits as the release's and adds the ``[frozen]``
table against the release's final DEF and the patch's size as goals. Its
synthesized netlist is the patched RTL's, so that ``equiv`` and ``rtl``
prove the ECO's layout against the patched RTL.

.. code-block:: text

   PASS  frozen       6 of 6 items passed (ports, pins, pin_order, outline,
                      placement, clock_tree: 0 changes each)
   PASS  goals        6 of 6 items passed
         cells_added 673 (at most 822), cells_removed 0 (at most 0),
         nets_rerouted 1210 (at most 1450)
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
         note: not a full proof: 521 of 88085 compare points rest on 20000
         random cycles (u_rx_buffer0.window_add_reg[10] and 520 more)
   PASS  drc          3 of 3 items passed (105 of 522 windows)
   PASS  ir           drop/VDD 1.6846 %, drop/VSS 1.7106 % (at most 3)
   PASS  mutants      all: 86.667 %, 26 of 30; control: 75 %, 15 of 20
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS htl_eco1: 29 passed; not applicable: antenna, rebuilt, levels,
   faults, record

The figures of both levels are below, release 1.0 from run 016 B.

=====================================  ===================  ===================
Figure                                 Release 1.0          Release 1.1
=====================================  ===================  ===================
setup, ``func``, SS                    +12.8 ps             +12.6 ps
hold, ``func``, FF                     +5.9 ps              +5.9 ps
setup and hold, ``shift``              +5.38 ns, +5.9 ps    +5.38 ns, +5.9 ps
static IR drop, VDD and VSS            1.68%, 1.71%         1.68%, 1.71%
power, ``workload`` at TT              292.2 mW             292.3 mW
wire length                            1,188,110 um         1,192,626 um
bench cycles of the workload run       7,563                7,563
mutants, all and control               26 of 30, 15 of 20   26 of 30, 15 of 20
gate simulation of the netlists        24 of 24             24 of 24
=====================================  ===================  ===================

The draw over all modules left the same four survivors (0, 4, 10 and 21)
at both levels, and the control draw's survivors were 91, 93, 102, 103 and
106 at the ECO level. Control survivor 103
(the response VC's read-ahead never takes a command from the row write) no
longer passes the VC over on release 1.1, because the round robin waits for
the read-ahead, so the mutant only slows the buffer.

The release level's configuration was split for the ECO: its modes,
macros, scan and crossings moved to ``signoff/htl_design.toml``, which both
levels include. ``signoff run signoff/htl.toml`` ran again on commit
``e604f3a``, on 6 jobs beside a CI run, and took 57 minutes. Its figures
equal run 016 B's.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  slack        36 of 36 items passed (setup SS +12.8 ps, hold FF +5.9 ps)
   PASS  ir           drop/VDD 1.6846 %, drop/VSS 1.7106 % (at most 3)
   PASS  mutants      all: 86.667 %, 26 of 30; control: 75 %, 15 of 20
   PASS  record       20 of 20 items passed
   SIGNOFF PASS htl: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
   faults

-------------------------------
7  What was not run
-------------------------------

* The fix of row E5 (a passed and a frozen flag for each slot) was written
  and run in a scratch copy, where both directed runs passed at seeds 1 to
  200, but it was not synthesized or timed, and it is not in release 1.1.
* The ECO stage repairs setup by sizing only. Its hold repair, which adds
  buffers, ran once in a scratch run with a forced margin (425 buffers, 0
  router markers, no release cell moved), and it was not needed here.
* The router's access fault of the closing notes (a pin with no access
  point) did not occur, and nothing in the stage handles it.
* The views of release 1.1 (LEF, Liberty, SPEF, SDC) were not written, and
  the view read-back was not run on them. ``make handoff`` writes release
  1.0's.
* The ECO's netlist was proved equal to the patched RTL by the equivalence
  check and by sign-off's ``equiv`` and ``rtl``, and its bench ran on it in
  sign-off's ``gatesim``. No bench seeds beyond seed 1 ran on the netlist.
* The rate figures of row E2 come from the unit bench only, which drives
  the buffers at the decode outputs.
