.. ---------------------------------------------------------------------------
.. 022_release_1_3.rst             release 1.3, laid out from synthesis
.. ---------------------------------------------------------------------------

===============================================
Run 022: release 1.3, laid out from synthesis
===============================================

Release 1.3 mends two faults of release 1.2 in the receive path, design
review rows H1 and H2. Both were seen at the ports in simulation of release
1.2's RTL. The changes touch the deskew, the gearbox, the window checkers
and decode, so release 1.2's RTL with the patches of ``eco3/`` is laid out
again from synthesis in a copy under the build folder (``make
eco3-final``), as release 1.2 was, and signed off as level ``htl_eco3``.
Release 1.2's layout stage (``eco2/eco2.mk``, ``signoff/htl_eco2.toml``) is
no longer built; it runs at commit ``2dd3480``.

-------------------------------
1  Faults and fixes
-------------------------------

Link control samples ``WIDTH0``, ``WIDTH1`` and ``GANGED`` when it enters
TRAIN, and the deskew, the gearbox and the window checkers read the sampled
values directly. In non-retry mode, when the far end answers the block's
DISCON NOPs at once, its last window slot before its zeros can still be in
the receive path at the TRAIN entry. Release 1.2 then checked that slot at
the new width on byte lane 0 alone and took the failure in TRAIN to FATAL
(LINK_STATUS ``0x00010305``, CRC_ERRORS 1 after a change from 32 to 4
lanes). The deskew now keeps its own copy of each sublink's width, taken
from link control only while it reads nothing for that sublink, and of the
split, taken only while it reads for neither. Both travel with every word
through the issue and station registers to the gearbox, and the window
checkers take the split of each checked slot with it. No stage is added on
the dword path.

Decode checked every dword while link control reported TRAIN or ACTIVE, and
link control takes a DISCON NOP from decode's registered report two cycles
after decode took it. At 32 lanes the far end's two beats of DISCON NOPs
were followed by its zeros in the next beat, which decode reported as
framing errors, and ``CRC_ERRORS`` grew by one at every far-end disconnect.
In TRAIN a DISCON NOP never closed the receiver, so the zeros were counted
at every width. Decode now drops every slot after a NOP with DISCON 1 in
its beat and discards from the next beat on, in every link state, until the
first payload after the next marker. The flag is taken from the NOP's
command field and end flag, off the CRC compare.

Each fault has a bench run that fails on release 1.2's RTL and passes on
release 1.3's, and a shorter form of each is called at the end of a
standard run, after a core reset, so that sign-off's runs reach it.

==========================  ==============================================  ==============================
Bench run                   Release 1.2, seed 1                             Release 1.3
==========================  ==============================================  ==============================
``retrain_width_change``    sublink 1 in FATAL, LINK_STATUS ``00020f52``,   passes at seeds 1 to 20
                            CRC_ERRORS ``00010000``
``discon_far_zeros``        9 errors, CRC_ERRORS up to 7 on sublink 0       passes at seeds 1 to 20
``widths`` (end)            not run                                         passes, 12 retrains at random
                                                                            widths
``nonretry`` (end)          not run                                         passes, 3 far-end disconnects
                                                                            and one in TRAIN
==========================  ==============================================  ==============================

``retrain_width_change`` places its ``LINK_CMD.RETRAIN`` writes so that the
far end's last slot is in the receive path at the TRAIN entry, and a probe
of the window checkers, which only the Makefile's bench builds carry, fails
the run if no retrain of a sweep caught such a slot. Each sweep caught 2 to
15 at seeds 1 to 20. Sign-off's builds reach the case only through the
random retrains at the end of ``widths``, which were not run on release
1.2's RTL, so how often they catch the slot is not known.

-------------------------------
2  Layout
-------------------------------

The first layout of the final RTL met setup in the flow (+9.4 ps) and in
sign-off's ``slack`` check (+14.6 ps setup, +9.6 ps hold), but the clock
check failed at the slow corner with 62.9 ps of skew against 60. The skew
ran from ``u_rx_buffer0.g_data[0].u_data_low`` (clocked at 304.2 ps) to the
latest register (367.1 ps). The flow hangs every SRAM clock pin on a buffer
of its own and adds buffers in series until the pin is clocked at most 50
ps before the latest register, with at most six. Two SRAMs stopped at six
below that floor:

.. code-block:: text

   SRAM u_retry0.g_bank[0].u_data_hi.u_macro clocked at 294.7 ps after 6 added buffers
   SRAM u_rx_buffer0.g_data[0].u_data_low.u_macro clocked at 310.2 ps after 6 added buffers
   SRAM clocks: latest register 372.5 ps, floor 322.5 ps, 105 buffers added

``eco3/flow.patch`` raises the limit to ten in release 1.3's copy. The two
SRAMs then took 8 and 7 buffers (335.7 and 330.7 ps), and the stages from
the clock tree on ran again. Release 1.0's flow keeps the limit of six, so
its DEF does not change. A layout of an earlier form of the decode change
had come out at -0.9 ps in the flow and +1.1 ps in sign-off's slack check,
with the worst path in the fabric ingress head, where the decode change
plays no part.

====================================  ==================  ==================
Figure                                first layout        run 022
====================================  ==================  ==================
setup, flow's final report            +9.4 ps             +14.9 ps
hold, flow's final report             +10.2 ps            +9.8 ps
sign-off ``slack``, setup and hold    +14.6, +9.6 ps      +19.0, +5.6 ps
core skew, SS                         62.9 ps (fails)     51.1 ps
SRAM clock buffers added              105                 108
global-route overflow                 134 tracks          145 tracks
overflow after repair                 93 tracks           92 tracks
router markers                        0                   0
====================================  ==================  ==================

Setup after placement is -137.1 ps (TNS -84.8 ns) in both, against -180.3
ps for release 1.2. The synthesized netlist has 124,207 cells and 28,738
flops, and the utilization at the start of placement is 64.7%.

-------------------------------
3  Sign-off and checks
-------------------------------

The lines below come from the run of level ``htl_eco3`` in a clean clone of
commit ``4bc629d``, whose ``make signoff SIGNOFF_ARGS=--record`` built release
1.0's final DEF byte for byte as run 016 and release 1.3's final DEF byte for
byte as the working build (``e5c19f23`` the first eight digits of its
SHA-256), on 8 threads. Its level ``htl`` ended SIGNOFF PASS with 28 checks
passed, as on ``269582b``. The worst slacks of ``htl_eco3`` were +19.0 ps setup
(func, SS), +5.6 ps hold (func and shift, FF) and +4.67 ns setup in the
shift mode at SS, and the worst static drop 1.83% of 0.7 V (estimate). The
mutants check caught 26 of 30 (survivors 0, 5, 11 and 21, as at release
1.2) and 16 of 20 in control logic (survivors 94, 96, 105 and 106).

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 5 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 126 s
   PASS  structure    7 of 7 items passed, 160 s
   PASS  frozen       4 of 4 items passed, 452 s
   PASS  placement    4 of 4 items passed, 694 s
   PASS  grid         7 of 7 items passed, 959 s
   PASS  lvs          7 of 7 items passed, 1400 s
   PASS  equiv        6 of 6 items passed, 2100 s
   PASS  crossings    15 of 15 items passed, 2208 s
   PASS  coverage     3 of 3 items passed, 3125 s
   PASS  bench        21 of 21 items passed, 3242 s
   PASS  electrical   13 of 13 items passed, 3589 s
   PASS  parasitics   3 of 3 items passed, 3593 s
   PASS  power        9 of 9 items passed, 3618 s
   PASS  slack        36 of 36 items passed, 3619 s
   PASS  corners      11 of 11 items passed, 3620 s
   PASS  macros       15 of 15 items passed, 3690 s
   PASS  ir           2 of 2 items passed, 3869 s
   PASS  gatesim      24 of 24 items passed, 3936 s
   PASS  routing      6 of 6 items passed, 4125 s
   PASS  drc          3 of 3 items passed, 4324 s
   PASS  mutants      2 of 2 items passed, 4727 s
   PASS  rtl          7 of 7 items passed, 4734 s
   PASS  exceptions   3 of 3 items passed, 5990 s
   PASS  clocks       46 of 46 items passed, 5992 s
   PASS  constrained  19 of 19 items passed, 5992 s
   PASS  sdc          26 of 26 items passed, 5992 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS htl_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's own checks on the same layout gave the figures below. The
layout checks, the floorplan check, the pin table and the four-state reset
check ran on the working build; the latency, equivalence and round-robin
figures come from the clean-clone run of ``.ci/run`` on commit ``4bc629d``.

========================================  ==================  ==================
Check                                     release 1.0 (016)   release 1.3 (022)
========================================  ==================  ==================
core insertion, SS / TT / FF              367.3 / 281.0 /     370.1 / 287.1 /
                                          236.5 ps            244.1 ps
core skew, SS / TT / FF                   52.9 / 44.3 /       51.1 / 44.1 /
                                          46.6 ps             44.8 ps
SLVT share of cells                       23.07%              23.60%
receive latency, RTL and netlist          8 to 10 cycles      8 to 10 cycles
replay latency, RTL and netlist           15 cycles           15 cycles
scan chains                               14, all shift       14, all shift
routed netlist against RTL                equal               equal
pins and PHY pin table against 1.0                            unchanged
four-state reset check, routed netlist                        201 checks pass
round robin, netlist, short packets       8 of 25 fail        25 of 25 pass
utilization at the start of placement     63.3%               64.7% (fails)
========================================  ==================  ==================

In the same CI run the two new runs passed at seeds 1 to 20 (``make
eco3-repairs``) and failed on release 1.2's RTL at seed 1 (``make
eco3-release-misses``), the twelve runs of release 1.2's repairs failed on
release 1.1's RTL (``make eco3-release11-misses``), the standard runs passed
240 of 240 runs at seeds 1 to 20, the workload run passed at seeds 1 to 100
in both traffic settings and the held-credit runs at seeds 1 to 100.

Release 1.3's hand-off views (``make eco3-handoff``) were read back against
the clean clone's sign-off run of level ``htl_eco3`` and passed: 971 pins,
26 VDD and 27 VSS shapes on M9, the netlist, SPEF and SDC within 4.2 ps of
sign-off's worst setup and hold at every corner, and the models within 2.4
ps of the block at every pin-timed port (integration notes, section 8).

-------------------------------
4  Open and unchecked
-------------------------------

* ``make floorplan-check`` fails on release 1.3: the utilization at the
  start of placement is 64.7%, against 62% +- 1.5 points, with the outline
  frozen. It stands in ``signoff/pending``.
* Setup after placement and the global-route overflow stand as for releases
  1.0 and 1.2 and are met or cleared later in the flow.
* If the far end is already ACTIVE when the block restarts TRAIN after 8192
  cycles in non-retry mode, it reads the block's PATTERN as failing windows
  and does not retrain, so the link stays in TRAIN until software acts. The
  bench's far end shows this on release 1.2 as well, and
  ``discon_far_zeros`` keeps the far end quiet until the restart. It was
  not traced further.
* ``discon_far_zeros`` runs at 32 lanes ganged and 16 lanes on sublink 1
  only, with no DISCON NOP in the beat of a packet's end and no failure
  ahead of a DISCON NOP in its beat.
* ``retrain_width_change`` places its commands for a core period of 709 ps.
* The bench's credit check after a non-retry run waits 200 cycles, which is
  marginal where credits return only after the window passes.
  ``retrain_width_change`` waits a window longer, and the older runs were
  not changed.
