.. ---------------------------------------------------------------------------
.. 021_release_1_2_signoff.rst     release 1.2 signed off, hand-off views
.. ---------------------------------------------------------------------------

==================================================
Run 021: release 1.2 signed off, hand-off views
==================================================

Run 021 lays nothing out. It adds a bench run to release 1.2, so that
sign-off's mutants check at level ``htl_eco2`` reaches its bar, signs off
both levels in a clean clone, and writes and reads back release 1.2's
hand-off views. Release 1.2's RTL, constraints and layout are those of run
020.

-------------------------------
1  Mutant 23
-------------------------------

The sign-off run of commit ``b496bb5`` caught 25 of the 30 mutants of the
draw over all modules at level ``htl_eco2``, one short of 26. The new
survivor, number 23, holds sublink 1's sending flag of the transmit lane
control at 0 (``!cfg_ganged`` stuck at 0 in ``rtl/htl.sv`` of release 1.2).
The flag marks the last transmit FIFO entry in which sublink 1's lanes carry
something other than zeros, and sublink 1 counts as quiet toward the
frequency request only once the read pointer has passed that entry. With the
flag held at 0, sublink 1 counts as quiet as soon as its link control enters
FREQ.

The transmit FIFOs have one pair of pointers for all lanes, and link control
enters FREQ 16 core cycles after the gearbox has gone quiet. The mutant is
therefore seen only where sublink 1's lanes end their DISCON NOPs after
sublink 0's, and where the FIFO still holds sublink 1's last nonzero word
when its link control enters FREQ. At the rated lane rate the FIFO drains in
about 16 core cycles, so a scratch run with sublink 1 busy at 8 lanes gave
the same request times with and without the mutant. At half the rated lane
rate the FIFO stays at its full depth of 8 PHY words, which take about 32
core cycles to leave.

``quiet_freq`` (called from the ``freq`` run) now ends with two unganged
frequency changes at half the rated lane rate, in non-retry mode, with
sublink 0 at 16 lanes and sublink 1 at 2 lanes carrying the packets. The
bench's check that ``phy_sb_freq_req`` rises at least 256 core cycles after
the last nonzero lane word is the one that already stood.

========================================  ==================  ==================
``freq`` run, seed 1                      release 1.2         mutant 23
========================================  ==================  ==================
request after the last nonzero word,      259.0 and 259.3     242.0 and 244.1
half rate, two changes                    core cycles         core cycles
verdict                                   BENCH PASS          BENCH FAIL, 2
                                                              errors
========================================  ==================  ==================

The first version of the run failed the credit check after the drain at 4 of
seeds 1 to 20 on release 1.2, with the far end holding 27 or 30 of its 32
credits of each VC. A scratch run that polled the far end's credits showed
them all home 330 to 450 core cycles after the drain: at 2 lanes and half
the lane rate the block advertises three credits of each kind about every
40 core cycles, and the drain had ended right after link-up. The run now
waits 800 cycles before the check, and the ``freq`` run passes at seeds 1
to 20. The mutant's run is not part of the project; its log was read, and
its verdict is the table's.

-------------------------------
2  Sign-off
-------------------------------

A clean clone of commit ``269582b`` ran ``make signoff SIGNOFF_ARGS=--record``
on 8 threads in 151 minutes, beside the CI run of section 5. It rebuilt
release 1.0's final DEF byte for byte as run 016 and release 1.2's final
DEF byte for byte as run 020, since the commit changes only release 1.2's
bench. Level ``htl`` ended SIGNOFF PASS with 28 checks passed, and level
``htl_eco2`` as below. ``mutants`` caught 26 of the 30 of the draw over all
modules (survivors 0, 5, 11 and 21) and 15 of the 20 in control logic. The
worst slacks equal those of the run on ``b496bb5``: +13.4 ps setup (func, SS),
+0.3 ps hold (func and shift, FF, at a retry SRAM's write data pin, whose
timing view is an estimate), +4.73 ns setup in the shift mode at SS, and
1.62% static drop. The figures that ``--record`` wrote equal those in
``runs/signoff.csv`` for both levels.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 89 s
   PASS  structure    7 of 7 items passed, 118 s
   PASS  frozen       4 of 4 items passed, 348 s
   PASS  equiv        6 of 6 items passed, 450 s
   PASS  placement    4 of 4 items passed, 456 s
   PASS  lvs          7 of 7 items passed, 553 s
   PASS  bench        21 of 21 items passed, 869 s
   PASS  grid         7 of 7 items passed, 954 s
   PASS  coverage     3 of 3 items passed, 1395 s
   PASS  electrical   13 of 13 items passed, 1718 s
   PASS  parasitics   3 of 3 items passed, 1722 s
   PASS  slack        36 of 36 items passed, 1727 s
   PASS  corners      11 of 11 items passed, 1727 s
   PASS  crossings    15 of 15 items passed, 2338 s
   PASS  power        9 of 9 items passed, 2716 s
   PASS  macros       15 of 15 items passed, 2748 s
   PASS  ir           2 of 2 items passed, 2961 s
   PASS  gatesim      24 of 24 items passed, 3120 s
   PASS  routing      6 of 6 items passed, 3351 s
   PASS  drc          3 of 3 items passed, 3386 s
   PASS  rtl          7 of 7 items passed, 3803 s
   PASS  mutants      2 of 2 items passed, 3821 s
   PASS  exceptions   3 of 3 items passed, 4304 s
   PASS  constrained  19 of 19 items passed, 4305 s
   PASS  clocks       46 of 46 items passed, 4305 s
   PASS  sdc          26 of 26 items passed, 4306 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS htl_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The worst endpoints of level ``htl_eco2``, by path class, from the same run:

.. include:: worst_endpoints_htl_eco2.rst

-------------------------------
3  Hand-off views
-------------------------------

``make eco2-handoff`` wrote release 1.2's views from run 020's final
database, each timing view in a session with only its own corner loaded and
from the functional constraints without ``set_driving_cell``, and ``make
eco2-handoff-readback`` read them back against run 020's DEF and the
sign-off run of level ``htl_eco2`` in the clean clone of commit
``b496bb5``, whose DEF is the same. It passed:

.. code-block:: text

   LEF  size 288.684 x 179.820 um, DEF die 288.684 x 179.820 um
   LEF  971 signal pins, DEF 971, 0 differ in layer or place
   LEF  VDD 26 shapes on M9, DEF 26 on M9
   LEF  VSS 27 shapes on M9, DEF 27 on M9
   GDS  top cell htl, 0.000 0.000 to 288.684 179.820 um
   GDS  macros 8 fakeram_256x64, 4 fakeram7_256x32, 16 fakeregfile_128x64
   netlist, SPEF and SDC as handed off, worst slack in ps against sign-off
   mode   corner     cells unannotated    setup  signoff    hold  signoff
   func   slow      148368         923      9.8     13.4    25.0     24.5
   func   typical   148368         923    133.7    134.5    15.2     14.7
   func   fast      148368         923    194.1    193.2     2.7      0.3
   shift  slow      148368         923   4724.8   4726.8    25.0     24.5
   PASS hand-off views read back

At the ports timed against their clock at the pin (``phy_rx_cad`` and
``phy_tx_cad``), the models were within 1.2 ps of the routed block at every
corner. The ``fab_`` and ``ring_`` ports count from a reference register
that a model cannot hold; there the models differ from the block by up to
27.6 ps (``fab_`` input hold at SS), as for release 1.0. The read-back of a
copy whose LEF moves ``core_clk`` by 1 um failed with ``FAIL 1 pins differ
in layer or place, first ['core_clk']``, as it must.

-------------------------------
4  Protocol models
-------------------------------

``make model`` ran the two protocol models, unchanged, at commit
``269582b``: no error and every cover point reached, with 7,453,035 states
in 197 s and 82,752 states in 12 s. Their rules on DISCON NOPs and on the
outstanding limit are release 1.2's (design review rows G3 to G5).

-------------------------------
5  Continuous integration
-------------------------------

A clean clone of commit ``269582b``, with an empty home folder, ran
``.ci/run`` in 79.6 minutes beside the sign-off run of section 2: 35 steps
passed and one was open, ``eco2-floorplan-check``, whose utilization miss
``signoff/pending`` lists. ``eco2-signoff-function`` passed in 29.9 minutes
(mutants 26 of 30 and 15 of 20, SIGNOFF PARTIAL as ``--only`` gives). Beside
the sign-off run, ``eco2-held-credits`` took 15.9 of its 20 minutes and
``eco2-release-misses`` 17.6 of 25, so their limits are now 30 and 35
minutes. README section 4.1 gives every step's time.

-------------------------------
6  Open
-------------------------------

* The utilization at the start of release 1.2's placement stays 64.9%,
  against 62% +- 1.5 points, with the outline frozen (``signoff/pending``).
* Setup after placement and the global-route overflow stay as run 020 gave
  them (``signoff/pending``).
* Four survivors of the draw over all modules stand at both levels (0, 5,
  11 and 21 at level ``htl_eco2``), as README section 3 explains.
