.. ---------------------------------------------------------------------------
.. 019_eco1_every_slot.rst         every receive-buffer slot under a failing window
.. ---------------------------------------------------------------------------

=====================================================================
Run 019: every receive-buffer slot under a failing window, sign-off
=====================================================================

Run 019 adds one bench run to functional ECO 1 and signs off both levels
from one clean clone. The RTL patch, the ECO stage and the layout are those
of run 018; only the ECO's bench changes (``eco/tb.patch``).

-------------------------------
1  The surviving mutant
-------------------------------

Sign-off's ECO level on commit ``4fe8c55`` caught 25 of 30 mutants of the
draw over all modules, one short of the 26 asked. Survivor 24 inverts the
window-number test of the per-slot flags of ``u_rx_buffer0``
(``slot_window_reg[e] == window_pass_number`` in ``window_pass & match``,
in the logic of ``slot_passed_reg``). The mutated netlist that sign-off
wrote into its mutants folder shows which slot: the inverted comparison
reads the window number of slot 22 (posted VC, slot 22) and feeds that
slot's passed flag alone.

With the test inverted, a slot is marked passed when a window other than
its own passes. A packet of window w that waits in the slot while window
w-1 passes is then marked passed, is not frozen when window w fails, and
returns its credits when it leaves; the specification (section 4.9) has it
keep them until a core reset. The run ``nonretry_early_fail`` of run 018
shows this case, but only for the one or two slots that its posted writes
take after a core reset, slots 0 and 1 of the posted VC of buffer 0.

-------------------------------
2  The run ``nonretry_slots``
-------------------------------

The new run brings every command slot of both buffers into that case. The
link runs unganged at 16 lanes in non-retry mode, and the fabric gives
neither sublink a credit, so nothing leaves the buffers. In each round each
sublink waits for the start of a window w (at least the second of its
payload), sends four posted writes of one data dword, four read requests
and four target-done responses, checks that each ended before bit-time 64
of the window, where window w-1 is checked, waits until that check has
passed, and corrupts window w's CRC. Both sublinks go FATAL and the run
checks the CRC error counters, leaves FATAL through OFF and trains both
sublinks again. Each round's packets stay in the buffers behind the earlier
rounds', so the next round takes the next four slots of each VC, and after
eight rounds all 32 command slots of each VC of both buffers hold a packet
that met the case. The far end's credits are checked after every round (4
fewer of each VC, and of posted data), after the fabric lets every packet
leave (still all held), and after a core reset (none held, and traffic on
both sublinks returns every credit).

A first version held only sublink 0's fabric credits. The bench's fabric
keeps one credit hold for each VC of each sublink (six in all), and the
held-credit runs of run 018, which run ganged, set only sublink 0's three.
Sublink 1's packets then left as soon as they arrived, and a scratch copy
of the patched RTL with the test inverted in one slot of buffer 1 was
caught at only 7 of that buffer's 96 slots. The run now holds all six.

The non-retry run of the ECO bench takes ``nonretry_slots`` last, after a
core reset, so that the twelve runs that sign-off draws mutants against
reach it. It adds 9 us of simulated time to that run (28 us in all, under
the bench's 60 us watchdog); the twelve runs take 5.4 s together in
Verilator (``make eco-bench``), against sign-off's 40 s.

-------------------------------
3  The run against the mutant
-------------------------------

A scratch copy of the patched RTL (not in the project, since it reads a
plusarg in the RTL) inverts the window-number test of the passed flag in
one slot of one buffer, chosen by plusargs. ``nonretry_slots`` at seed 1
failed with each of the 192 choices (96 slots of each buffer), each time at
the check after the packets left, for example with slot 22 of buffer 0:

.. code-block:: text

   BENCH ERROR slots, every packet left: sublink 0 vc 0, far end holds 1
   command and 1 data credits, expected 0 and 0
   BENCH FAIL nonretry_slots: 1 errors

Slots 22 and 95 of buffer 0 and slots 22 and 40 of buffer 1 were also
tried at seeds 2 to 6, and all 20 runs failed. The unmutated copy passed.

-------------------------------
4  Checks on the patched RTL
-------------------------------

* ``make eco-held-credits``, which now takes ``nonretry_early_fail`` and
  ``nonretry_slots`` besides the three runs of run 018: 0 of 500 runs
  failed, seeds 1 to 100.
* ``nonretry_slots`` alone at seeds 1 to 100, and the non-retry run with it
  at seeds 1 to 20, in the scratch build of the unmutated copy: all passed.
* ``make eco-bench``: the twelve runs pass.
* On release 1.0's RTL (a scratch build of the patched bench),
  ``nonretry_slots`` passes at seeds 1 to 5. Every round fails the fourth
  window after a training, so all eight failing windows have the number 3,
  the one number that release 1.0 keeps for its frozen packets; the run is
  not a listed miss of release 1.0, whose fault the runs of run 018 show.
* ``make eco-signoff-function`` (sign-off's lock, design, bench, coverage
  and mutants at the ECO level, 6 threads) on the tree of commit
  ``34173c2``: mutants caught 26 of 30 of the draw over all modules and 15
  of 20 of the control draw, 2 of 2 items passed. Survivor 24 is now caught
  by the non-retry run; survivors 0, 4, 10 and 21 of the draw over all
  modules are those of release 1.0's sign-off as well.

The pending row of the ECO level's mutants (``htl_eco1:mutants:all``) is
removed, since nothing fails under it.

---------------------------------------
5  Release 1.1 hand-off views read back
---------------------------------------

``make eco-handoff-readback`` read back the views that ``make eco-handoff``
wrote from the final ECO database of run 018, whose DEF the clean clone
below rebuilt byte for byte, against the ECO level's sign-off run of commit
``4fe8c55`` on the same layout. It passed:

.. code-block:: text

   LEF  971 signal pins, DEF 971, 0 differ in layer or place
   LEF  VDD 26 shapes on M9, DEF 26 on M9
   LEF  VSS 27 shapes on M9, DEF 27 on M9
   GDS  macros 8 fakeram_256x64, 4 fakeram7_256x32, 16 fakeregfile_128x64
   mode   corner     cells unannotated    setup  signoff    hold  signoff
   func   slow      148965        1033      7.6     12.7    22.6     21.8
   func   typical   148965        1033    134.7    134.7    19.0     19.1
   func   fast      148965        1033    194.6    192.0    11.1     10.1
   shift  slow      148965        1033   5542.6   5374.3    34.2     21.8
   PASS hand-off views read back

In functional mode the views read within 5.1 ps of sign-off's setup and
1.0 ps of its hold at every corner, as the release's views did (5.3 and
1.6 ps, release record, section 2): the views carry the flow's extraction
and libraries. The 1,033 drivers without parasitics are one more than the
release's 1,032. The shift mode's hold reads 34.2 ps against sign-off's
21.8 ps, as in the release, a difference not traced.

-------------------------------
6  Sign-off of both levels
-------------------------------

A clean clone of commit ``34173c2`` ran ``make signoff
SIGNOFF_ARGS=--record`` with 8 threads, which built release 1.0 from
synthesis to GDS, ran the ECO stage on its final database and signed off
both levels in turn, in 105.7 minutes in all. Release 1.0's final DEF
(``d25d3fde...``) and the ECO's final DEF (``27faebbb...``) equal those of
runs 016 and 018 byte for byte. Both levels passed (lines of the log; the
items under ``mutants`` and ``goals`` are taken from the level's
``report.json``):

.. code-block:: text

   SIGNOFF PASS htl: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record
   figures: setup_slack_ns=0.012769 hold_slack_ns=0.005915 power_mw=292.21

   PASS  frozen       7 of 7 items passed, 313 s
   PASS  slack        36 of 36 items passed, 742 s
   PASS  equiv        6 of 6 items passed, 1505 s
   PASS  ir           2 of 2 items passed, 2026 s
   PASS  gatesim      24 of 24 items passed, 2280 s
   PASS  drc          3 of 3 items passed, 2417 s
   PASS  mutants      2 of 2 items passed, 2842 s
         all: 86.667 % (at least 85), 26 of 30 caught (2 others proved
         equivalent)
         control: 75 % (at least 70), 15 of 20 caught (1 others proved
         equivalent)
   PASS  goals        6 of 6 items passed, 0 s
         cells_added 6886 (at most 7055), cells_removed 595 (at most 595),
         nets_rerouted 10517 (at most 11400)
   SIGNOFF PASS htl_eco1: 29 passed; not applicable: antenna, rebuilt,
   levels, faults, record

The ECO level's figures equal those of its run on ``4fe8c55``: setup +12.7
ps at SS and hold +10.1 ps at FF in ``func``, IR drop 1.68% (VDD) and 1.71%
(VSS) of 0.7 V, DRC clean in 105 of 522 windows, power 293.5 mW. The
release level's equal those of its runs on ``6691429`` and ``52e4edf``. The
figures that ``--record`` wrote into ``runs/signoff.csv`` equal the ones
committed. The worst endpoints of the ECO level were written again from
this run (``runs/worst_endpoints_htl_eco1.rst``); the release level's
tables are unchanged.

-------------------------------
7  CI
-------------------------------

A clean clone of commit ``34173c2`` ran ``.ci/run`` with an empty home
folder, beside the sign-off run above: all 36 steps passed, none open, in
33.7 minutes. The ECO level's function step took 15.3 minutes and the
release level's 12.4. The README's CI table holds each step's time from
that run (``make ci-times``).

-------------------------------
8  Not run or open
-------------------------------

* The scratch copy that inverts one slot's test is not in the project;
  the sweep of section 3 ran once, by hand.
* ``nonretry_slots`` fails every window of the same number (3), so it does
  not show release 1.0's fault; the runs of run 018 do.
* The open items of the README, section 3, stay as they were.
