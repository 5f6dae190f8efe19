.. ---------------------------------------------------------------------------
.. 018_eco1_held_credits.rst       held-credit fix in functional ECO 1
.. ---------------------------------------------------------------------------

================================================
Run 018: the held-credit fix in functional ECO 1
================================================

Run 018 adds the fix of design review row E5 to functional ECO 1 and brings
both into the routed database of release 1.0 again. The fix replaces
registers, so the ECO stage now also places new flip-flops, hangs them on
the clock tree, stitches them into the scan chains, takes removed registers
out of their chains and sweeps the gates left without loads. Its layout is
release 1.1, signed off as level ``htl_eco1``; run 017's layout, which had
only the round-robin change, is replaced.

-------------------------------
1  The fault and the fix
-------------------------------

In non-retry mode the credits of a packet wait until every window that
covers it has passed (specification, section 4.9). Release 1.0 marks the
packets that may return their credits, and those that keep them after a
FATAL, as one range of slots per VC ending at a commit pointer, and tells
the failing window's packets apart by its 2-bit number. A second FATAL
before the first FATAL's packets leave moves the range, and a packet held
while four windows pass carries a number that a later window has again.
The bench runs ``nonretry_fatal2`` and ``nonretry_held`` fail on release 1.0
at every seed tried.

The patch keeps a passed and a frozen flag for each of the 96 slots of a
buffer (192 flip-flops) in place of the per-VC groups (44 flip-flops). A
slot is marked passed at the first beat after a training, or when a window
of its number passes; it is marked frozen when a window of its number fails
while it is not passed; both flags clear when a packet ends in the slot.
The head of a VC reads its slot's flags. A review of the change found that a
packet open at ``fab_rx_`` keeps the mark it took when it started, so a
window that passes while it is open must mark it as well (row F1); the
patch does that in one line. The bench run ``nonretry_open_held`` fails at
seeds 1 to 10 without that line and passes at 1 to 20 with it.

-------------------------------
2  ECO stage
-------------------------------

``make eco-final`` synthesizes the patched copy with the release's script
(119,991 cells, 28,466 flip-flops) and runs ``flow/eco.tcl`` on the
release's final database. ``scripts/eco_patch.py`` writes the patch from
the patched netlist:

* the cones of the kept nets of run 017, gated into the head-ready and
  spill registers as before;
* the whole D cone of each register whose next state changed
  (``open_stale_reg``, ``open_frozen_reg``, ``leave_stale_reg`` and
  ``leave_frozen_reg`` of both buffers), which replaces the old D net;
* the 384 new registers as scan flops (SDFHx1, the twin of the patched
  netlist's flop), with their D cones;
* the removal of the 88 registers that the patched netlist no longer has.
  Each leaves its chain (what its output shifted into takes its scan
  input's net), and the gates that then drive nothing go with it.

The stage then places each new cell at the mean of its neighbours,
stitches each new flop into the core chain of a near flop, just ahead of
it, keeping the eight core chains equal (2,957 to 2,958 flops, against 2,885
to 2,921 before), and clocks the new flops from 16 copies of near leaf
buffers, each fed from the same net as the buffer it copies, one copy a
net, so that no release leaf gains a load. New cells are spread at the
flow's placement density with every release cell locked, and each release
net that the new logic reads gives its new loads one buffer beside its
driver. Slew and load repair then works on the ECO's cells alone (the
release's cells are marked do-not-touch), and the stage legalizes, routes
incrementally, extracts, sizes for setup, buffers for hold and fills as in
run 017.

One register outside the change was brought in as well:
``u_tx_framer0.frame_data[22]``, a CRC bit whose D logic the patched
synthesis mapped differently from the release's. Sign-off's ``equiv`` left
its next state undecided against the patched netlist (28,465 of 28,466
registers proved); its cone is now taken from the patched netlist like the
changed ones, and all 28,466 were proved.

The first trials showed what each of these steps is for. They ran on the
same patch and differ in the stage only.

=========================================  ==========  ==========  ===============================
Trial                                      Setup, ps   Markers     Cause and change
=========================================  ==========  ==========  ===============================
new cells legalized at their mean place    not         35 to 142   3,369 tracks of overflow at
                                           reached     after 49    the receive buffers' logic;
                                                       passes,     spread at the placement density
                                                       stopped
spread, no repair of slew                  -594.5      0           ``wr_first`` and ``window_pass``
                                                                   drive 50 to 60 new loads (787 ps
                                                                   slew); slew repair on new cells
new loads on release nets directly         -45.7       0           release paths into
                                                                   ``window_add_reg`` slower by the
                                                                   new loads; one buffer a net
new flops on release leaves, 4 a leaf      +3.1        0           clock skew 60.4 ps at SS
nearest release leaf buffer, 3 a leaf      +2.0        0           insertion 381.2 ps, skew 66.7
                                                                   ps: the fabric port registers'
                                                                   own clock buffers took loads
new flops on release leaves, 2 a leaf      +4.0        0           skew 74.5 ps: far leaves
copies of leaf buffers, several a net      +6.0        0           skew 62.1 ps: six copies on one
                                                                   net slowed its other leaves by
                                                                   13 ps; one copy a net
copies of leaf buffers, one a net          +7.2        0           kept
=========================================  ==========  ==========  ===============================

The final stage gave the figures below.

=====================================  =========================================
Item                                   Count
=====================================  =========================================
gates of cones copied or found         4,045 gates, and 969 inverters of
                                       register outputs, of which 625 found
new scan flops                         384
cells added by the patch               4,785
clock leaf copies                      16
buffers of release nets                1,592
repair buffers (slew, hold)            62 and 431
cells added, in all                    6,886
cells removed                          595 (88 registers, 507 gates)
cells resized in place                 74
cells moved                            0
router markers after routing           0
=====================================  =========================================

The figures before and after are below; the flow's figures come from its
own timer on extracted parasitics, the check figures from the project's
checks on the final DEF and netlist.

=====================================  ===================  ===================
Figure                                 Release 1.0          Release 1.1
=====================================  ===================  ===================
setup, flow, slow corner               +7.41 ps             +7.16 ps (-124.15
                                                            after routing,
                                                            before repair)
hold, flow, fast corner                +7.53 ps             +11.09 ps
core insertion and skew, SS            367.3 ps, 52.9 ps    367.5 ps, 53.1 ps
core insertion and skew, TT            281.0 ps, 44.3 ps    283.5 ps, 46.8 ps
core insertion and skew, FF            236.5 ps, 46.6 ps    239.3 ps, 49.3 ps
``fab_`` port registers, SS            352 to 367 ps        353 to 368 ps
SLVT share of cells                    23.07%               22.98%
scan chains                            14, all shift        14, all shift
=====================================  ===================  ===================

-------------------------------
3  Checks of the ECO
-------------------------------

The equivalence of the ECO's netlist to the patched RTL is now proved in two
steps: the patched RTL's synthesized netlist against the RTL (EQUIVALENT,
43 s), and the ECO's netlist against that netlist (EQUIVALENT, 41 s). One
job from the RTL straight to the ECO's netlist ended INCONCLUSIVE after
381 s, because the ECO's netlist keeps the release's synthesized logic
outside the change.

On the patched RTL: the workload run at seeds 1 to 100 in both traffic
settings (``make eco-vc-turn``, 200 runs), the three non-retry credit runs
at seeds 1 to 100 (``make eco-held-credits``, 300 runs), every bench run at
seeds 1 to 20 (240 runs), the unit bench of the receive buffer (315 runs),
the latency of the 18 cases and the four-state reset check all passed. On
release 1.0's RTL, ``make eco-release-misses`` shows the round-robin runs
and the three credit runs failing, as listed.

The round robin ran on both routed netlists in the four-state simulator
(``make eco-vc-turn-netlist``, seeds 1 to 25 of both settings): release
1.0's netlist failed 8 of the 25 runs with packets of one to four data
dwords (11 pass-overs), and the ECO's netlist passed all 50. The same check
given release 1.0's netlist in place of the ECO's failed, as it must. The
ECO's netlist also passed the floorplan and scan check (core chains 2,957
to 2,958 flops), the four-state reset check and the latency cases.

-------------------------------
4  Sign-off
-------------------------------

A clean clone of commit ``52e4edf`` ran ``make signoff SIGNOFF_ARGS=--record``.
It rebuilt release 1.0's final DEF byte for byte (the DEF of run 016) and
the ECO's final DEF, and ended SIGNOFF PASS at ``htl`` in 74 minutes:

.. code-block:: text

   SIGNOFF PASS htl: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record
   figures: setup_slack_ns=0.012769 hold_slack_ns=0.005915 power_mw=292.21

Its ECO level was stopped: CI on the same bench had caught 24 of 30 mutants
at the ECO level, since the twelve runs that sign-off draws mutants against
never reach the per-slot flags (survivors 24 and 30, both in that logic).
The non-retry run then took the three held-credit cases as well (commit
``472c6d6``), and sign-off's ECO level in the same clone ended:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught (2 others
         proved equivalent)
         note: survivor 24 (all): htl_rx_buffer.sv:952:
         'slot_window_reg[e] == window_pass_number' inverted in
         'window_pass & match', in the logic of u_rx_buffer0.slot_passed_reg
   SIGNOFF FAIL htl_eco1 (not signed off): 28 passed; failed: mutants
   figures: setup_slack_ns=0.012715 hold_slack_ns=0.010097 power_mw=293.52

Survivor 24 marks as passed the slots of every window but the one that
passes. The run ``nonretry_early_fail`` puts packets of a failing window
into the buffer before the previous window's check, and a copy of the RTL
with the test inverted in every slot fails it at seeds 1 to 3; commit
``4fe8c55`` adds it to the non-retry run. Sign-off's ECO level on that
commit ended:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught (2 others
         proved equivalent)
         note: survivor 24 (all): htl_rx_buffer.sv:952, as above
   SIGNOFF FAIL htl_eco1 (not signed off): 28 passed; failed: mutants;
   not applicable: antenna, rebuilt, levels, faults, record

The draw's mutant inverts the test in the logic of one buffer's slots only,
while the copy above inverted it in every slot; the run reaches only the
slots that its packets take. The miss stands in ``signoff/pending``
(``htl_eco1:mutants:all``). A run that fills every slot of a VC before the
previous window's check is the next test to write. All other checks passed:
setup +12.7 ps at SS and hold +10.1 ps at FF in ``func``, shift +5.37 ns
and +10.1 ps, IR drop 1.68% and 1.71% of 0.7 V, DRC clean in 105 of 522
windows, LVS, ``equiv`` (28,466 of 28,466 registers) and ``rtl`` against the
patched RTL, and the bench on both netlists (24 of 24).

The frozen check passed with its exceptions (ports, pins, pin order,
outline, placement and clock tree unchanged but for the named cells), and
the goals with 6,886 cells added (at most 7,055), 595 removed (at most
595) and 10,517 nets rerouted (at most 11,400).
