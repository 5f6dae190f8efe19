.. ---------------------------------------------------------------------------
.. 020_release_1_2.rst             release 1.2, laid out from synthesis
.. ---------------------------------------------------------------------------

===============================================
Run 020: release 1.2, laid out from synthesis
===============================================

Release 1.2 mends nine faults of release 1.1 in the RTL and times
``scan_en`` in the shift mode. The changes touch eight units, from the
receive CRC to the transmit gearbox, so they are not brought into release
1.1's routed database by an ECO stage. Release 1.1's RTL with the patches of
``eco2/`` is laid out again from synthesis with the project's flow, in a
copy under the build folder (``make eco2-final``), and signed off as level
``htl_eco2``. The outline and every pin stay as release 1.0 placed them.
Functional ECO 1's stage (``eco/layout.mk``, ``eco/handoff.mk``,
``scripts/eco_patch.py``, ``scripts/eco_frozen_except.py``,
``flow/eco.tcl``, ``signoff/htl_eco1.toml``) is no longer built; it runs at
commit ``34173c2``.

-------------------------------
1  Faults and fixes
-------------------------------

Each fault was seen at the ports in simulation of release 1.1's RTL, except
the ring response (found by reading the RTL). Each has a bench run that
fails on release 1.1's RTL and passes on release 1.2's, and each run is
called at the end of a standard run, after a core reset, so that sign-off's
runs reach it. Design review section 4 lists them as rows G1 to G9.

* A far end's DISCON NOPs and the zeros after them cover a window slot in
  non-retry mode, which release 1.1 checks against the zeros and takes to
  FATAL. The receive CRC now counts the far end's DISCON NOPs after each
  MARKER and checks no slot after the eighth, and ``CRC_ERRORS`` counts only
  in TRAIN, ACTIVE and DISCONNECT (``discon_window``).
* The transmit gearbox changed a link's word kind only where a framer beat
  ended with a PHY word, so after every other slot at 8 and 16 lanes in
  non-retry mode the lanes sent ordinary NOPs after the DISCON NOPs, and a
  new width met payload in flight. The gearbox now goes quiet at every beat
  end, link control counts its quiet cycles from the lanes, and every TRAIN
  entry, the restart included, waits for an empty gearbox
  (``quiet_retrain``, ``quiet_freq``, ``quiet_restart``).
* TRAIN went ACTIVE in a cycle in which decode reported a receive error or a
  DISCON NOP, and DISCON NOPs counted toward link-up. Link control now
  counts only good NOPs with DISCON 0 and holds TRAIN in such a cycle
  (``discon_linkup``), and decode takes no credit or ACK from a DISCON NOP
  (``discon_credits``).
* The retry limit let up to five starts pass while 60 packets were
  outstanding, so 65 could be, and the 65th packet's start overwrote the
  oldest entry of the start table. The limit now counts every packet that
  the framer has started (``retry_limit``).
* The transmit ingress addressed its rows by link control's sampled
  ``GANGED``, so a change of ``GANGED`` through ENABLE 0 changed packets in
  the buffer. It now keeps its own row arrangement until the change needs
  no move (``ganged_change``, ``ganged_join``).
* Sublink 1 trained in the retry mode that sublink 0 had sampled, reset 0.
  Both sublinks now take ``RETRY`` in every cycle in which both are in OFF
  (``retry_mode_first``).
* The ring response registers were rewritten in every cycle of a core reset
  without an acknowledge toggle. They now have no reset and change only with
  the toggle (``ring_core_reset``, with a probe of the registers that only
  the Makefile's bench builds).
* A packet that ran from a failing window into the next got its credits
  back (rows E6 and F2). A slot now also marks a packet that began in the
  window before its last dword's, and one record holds such a packet that
  left before the earlier window's check (``nonretry_span``).

The shift mode no longer holds ``scan_en`` by case analysis, so its 40%
input budget against ``core_clk`` times the scan enable tree to the scan
flops and the clock gates' test enables; ``test_mode`` stays held.

-------------------------------
2  Layout
-------------------------------

The copy is laid out with the flow, settings and scripts of release 1.0.
Release 1.0's floorplan derived the south pins' byte-lane spans from the
lane units' cell areas in the netlist, so a first layout of release 1.1's
RTL moved 348 pins by one M5 track (sign-off's ``frozen`` check failed on
``pins``). The floorplan script now takes those spans from release 1.0's
lane areas, which leaves release 1.0's floorplan script output unchanged
byte for byte, and release 1.2 keeps every pin (``frozen``: 4 of 4, ``make
eco2-pin-table-check``). The macro rows shift vertically by up to 1.62 um with
the band heights that the new netlist gives, and no macro moves sideways.

The first layout of all the changes missed setup by 32.0 ps in the flow's
final report. 83 endpoints failed, 71 of them in the receive buffers, and
the worst path ran from a window's waiting count through the release of
every waiting window at the first beat of a payload into ``window_add_reg``.
The spanning-packet record had put its own increment into that sum, which
was taken from the counts after this cycle's departures, so the departure
logic, the increment and a five-term sum stood in series. The sum is now
taken from the registered counts and from this cycle's departures apart,
as a failing window drops its own count and a passing one keeps it in the
sum. The twelve bench runs and the held-credit runs passed on the change,
and a proof in the open synthesis tool of the two versions of the module
left only the 42 bits of ``window_add_reg`` undecided, since they differ
where a window's count would pass 63 or a window would pass and fail in the
same cycle, neither of which the buffer's 32 slots and the CRC stage allow.

========================================  ==============  ==============
Flow, final report, slow corner           first layout    run 020
========================================  ==============  ==============
worst setup slack                         -32.0 ps        +9.7 ps
failing endpoints                         83              0
worst hold slack                                          +2.7 ps
========================================  ==============  ==============

-------------------------------
3  Sign-off and checks
-------------------------------

A first sign-off run of level ``htl_eco2`` on the working build passed
every check that it reached (lock, design, size, structure, frozen,
placement, equiv, grid, lvs, crossings, bench, coverage, macros,
electrical, parasitics, slack, corners, power) and was then stopped by the
out-of-memory killer, because a clean clone's ``make signoff`` had been
started beside it. The lines below come from the run of level ``htl_eco2``
in a clean clone of commit ``b496bb5``, whose ``make signoff
SIGNOFF_ARGS=--record`` built release 1.0's final DEF byte for byte as run
016 and release 1.2's final DEF byte for byte as the working build, and
took 159 minutes on 8 threads for both levels. Level ``htl`` ended SIGNOFF
PASS with 28 checks passed. The worst slacks of ``htl_eco2`` were +13.4 ps
setup (func, SS), +0.3 ps hold (func and shift, FF) and +4.73 ns setup in
the shift mode at SS, and the worst static drop 1.62% of 0.7 V.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 136 s
   PASS  structure    7 of 7 items passed, 176 s
   PASS  frozen       4 of 4 items passed, 510 s
   PASS  placement    4 of 4 items passed, 735 s
   PASS  crossings    15 of 15 items passed, 951 s
   PASS  grid         7 of 7 items passed, 1176 s
   PASS  lvs          7 of 7 items passed, 1498 s
   PASS  equiv        6 of 6 items passed, 2822 s
   PASS  electrical   13 of 13 items passed, 2916 s
   PASS  parasitics   3 of 3 items passed, 2917 s
   PASS  slack        36 of 36 items passed, 2924 s
   PASS  corners      11 of 11 items passed, 2924 s
   PASS  bench        21 of 21 items passed, 3054 s
   PASS  coverage     3 of 3 items passed, 3066 s
   PASS  power        9 of 9 items passed, 3176 s
   PASS  macros       15 of 15 items passed, 3306 s
   PASS  ir           2 of 2 items passed, 3672 s
   PASS  gatesim      24 of 24 items passed, 3852 s
   PASS  drc          3 of 3 items passed, 3910 s
   PASS  routing      6 of 6 items passed, 3940 s
   FAIL  mutants      1 of 2 items passed, 4412 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent); see mutants/mutants.csv
   PASS  rtl          7 of 7 items passed, 4806 s
   PASS  exceptions   3 of 3 items passed, 5262 s
   PASS  clocks       46 of 46 items passed, 5264 s
   PASS  constrained  19 of 19 items passed, 5264 s
   PASS  sdc          26 of 26 items passed, 5265 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL htl_eco2 (not signed off): 28 passed; failed: mutants; not applicable: antenna, rebuilt, levels, faults, record

The project's own checks on the same layout (``make eco2-check-layout`` and
the latency runs) gave the figures below.

========================================  ==================  ==================
Check                                     release 1.0 (016)   release 1.2 (020)
========================================  ==================  ==================
core insertion, SS / TT / FF              367.3 / 281.0 /     371.6 / 280.3 /
                                          236.5 ps            230.0 ps
core skew, SS / TT / FF                   52.9 / 44.3 /       44.8 / 34.7 /
                                          46.6 ps             31.0 ps
SLVT share of cells                       23.07%              21.63%
receive latency, RTL and netlist          8 to 10 cycles      8 to 10 cycles
replay latency, RTL and netlist           15 cycles           15 cycles
scan chains                               14, all shift       14, all shift
utilization at the start of placement     63.3%               64.9% (fails)
========================================  ==================  ==================

The twelve new bench runs each fail at seed 1 on release 1.1's RTL with
release 1.2's bench (``make eco2-release-misses``), and the twelve standard
runs pass on release 1.2's RTL. The five held-credit runs passed 100 of 100
runs at seeds 1 to 20 on the working build, and the receive buffer's unit
bench gave the clean verdict with the same figures as release 1.1 (0.9147
beats a cycle with the smallest packets, 60 pass-overs of one-dword
responses in non-retry mode). A clean-clone run of ``.ci/run`` on commit ``33a13b5`` (the same
design, with longer CI step limits) took 67.3 minutes: 34 steps passed,
``eco2-floorplan-check`` was open, and ``eco2-signoff-function`` failed on
the mutants.

-------------------------------
4  Open and unchecked
-------------------------------

* ``make floorplan-check`` fails on release 1.2: the utilization at the
  start of placement is 64.9%, against 62% +- 1.5 points, with the outline
  frozen. It stands in ``signoff/pending``.
* Setup after placement is -180.3 ps (TNS -119.5 ns) and global routing
  leaves 119 tracks of overflow, 89 after repair, against -97.6 ps and 110
  and 87 for release 1.0; both are met or cleared later in the flow, as for
  release 1.0.
* The protocol models were not run on release 1.2's rules in this run;
  run record 021 runs them.
* Release 1.2's hand-off views were not written or read back in this run;
  run record 021 writes and reads them back.
* Sign-off's ``mutants`` check caught 25 of 30 of the draw over all modules,
  one short. Survivor 23 holds sublink 1's sending flag of the transmit lane
  control at 0, which matters only when sublink 1's transmit FIFO drains
  after the 16 quiet gearbox cycles of DISCONNECT, at a slow ``phy_tx_clk``.
  A scratch unganged frequency change with sublink 1 busy at full lane rate
  gave the same request times with and without the mutant, so it was not
  added. Run record 021 adds a run at half the lane rate that catches it,
  and the miss is closed.
* The weaknesses that the README lists for release 1.2 (section 3) stand.
