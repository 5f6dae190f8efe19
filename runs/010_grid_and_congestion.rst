.. ---------------------------------------------------------------------------
.. 010_grid_and_congestion.rst     static drop and global route overflow
.. ---------------------------------------------------------------------------

=====================================================
Run 010: power grid and global route overflow
=====================================================

Run 010 took the frozen netlist of run 008 from the floorplan to GDS again,
on 4 threads, with the power grid of commit ``cb33798`` and the lane regions
of commit ``5aff15c``. Synthesis was not repeated. Run 008's sign-off had
failed the static drop on both rails, and its global route had ended with
698 tracks of overflow on 684 gcell edges.

-------------------------------
1  Static drop
-------------------------------

1.1  Cause
==========

Sign-off reported the worst drop of both rails at the east receive command
memories:

.. code-block:: text

   fail drop/VDD: 3.9267 % (at most 3), 27.5 mV at
   u_rx_buffer1.g_command[0].u_command.u_macro (280.492, 123.648)
   fail drop/VSS: 3.2581 % (at most 3), 22.8 mV at
   u_rx_buffer1.g_command[1].u_command.u_macro (256.7, 123.216)

The drop is not an east-edge effect. All sixteen receive memories lay
between 19.1 and 27.5 mV (VDD), while 99 % of the cells lay below 7.7 mV.
Sign-off gives each ``fakeregfile_128x64`` 9.2 mW on the workload, its
Liberty power together with the specification's 1.5 mW, so the sixteen
draw half of the block's 294 mW on one 33.6 um high row. Each ``fakeram``
draws 6.4 mW.

The current file of sign-off's analysis shows where the drop of one such
memory accrues. With one M5 strap pair on the 8.36 um macro, all 13 mA of
the worst memory went up through six M5 to M6 vias of two cuts each, about
2 mA a via.

.. code-block:: text

   M5,280.5240,109.9770,M6,280.5240,109.9770,2.331e-03
   M5,280.5240,115.3770,M6,280.5240,115.3770,2.438e-03
   M6,280.5240,109.9770,M6,284.7440,109.9770,1.115e-03

At 5.9 ohm a via pair that is about 12 mV, and the single 120 nm strap and
the M6 straps to the next M7 strap add about 8 mV more. The last VDD strap
on M9 lay 21 um from the east edge, and the east-most memory read about
4 mV more than the others on VDD, but not on VSS, whose last strap lay at
the edge.

1.2  Fix
========

Each SRAM now has three M5 strap pairs at a 2.7 um pitch (six on a
16.72 um macro), so the via current and the strap length per pair fall to a
third. Every pair keeps at least 1.4 um from the pin edge. Run 004 had seen
router markers with a pair 1.0 um inside the west-facing edge, before the
soft blockages in front of the pin edges were added. M8 and M9, which carry
no signal, now have straps at a 10.8 um pitch in place of 21.6 um. That
halves the M7 run to the next M8 strap and brings the last M9 VDD strap
to 10.4 um from the east edge.

The grid was tried on run 008's routed layout first, with the router's own
drop analysis, the layer resistances of sign-off and sign-off's powers of
each instance. That analysis reads higher than sign-off on the same layout
(4.94 % against 3.93 % for VDD, 4.30 % against 3.26 % for VSS), so it served
only to compare the variants.

The table below gives the variants on run 008's layout.

===================================================  =========  =========
Grid                                                 VDD (%)    VSS (%)
===================================================  =========  =========
run 008                                              4.94       4.30
M8 and M9 at 10.8 um                                 3.68       3.71
four M5 pairs at 1.8 um over each 8.36 um memory     3.13       2.45
two pairs at 3.6 um, M8 and M9 at 10.8 um            2.33       2.28
three pairs at 2.7 um, M8 and M9 at 10.8 um          2.15       1.90
four pairs at 1.8 um, M8 and M9 at 10.8 um           2.15       1.91
four pairs at 1.8 um, M7 to M9 at twice the density  1.93       1.73
===================================================  =========  =========

Three pairs were taken, since a fourth gained nothing and takes M5 tracks
over the memories. A denser M7 was not taken because M7 carries signals.
On run 010's own layout the same analysis gave 2.20 % (VDD) and 1.97 %
(VSS).

1.3  Sign-off
=============

Sign-off ran the drop check alone, with the workload run and the power
that it needs, in 30 minutes. It read a copy of run 010's final DEF, GDS
and synthesized netlist in a folder of its own (``COPY`` below, laid out as
``build``), so that later flow runs could not change them:

.. code-block:: text

   signoff run signoff/htl.toml -D build=COPY --only ir -j 4 --out build/so-ir

   pass  drop/VDD: 1.5996 % (at most 3), 11.2 mV at rebuffer7424 (158.895, 78.57)
   pass  drop/VSS: 1.6306 % (at most 3), 11.4 mV at sram_clock_buffer_13_0 (26.19, 138.78)
   fail  pending/drop/VDD: nothing fails under the pending row htl:ir:drop/VDD: remove the row
   fail  pending/drop/VSS: nothing fails under the pending row htl:ir:drop/VSS: remove the row

The two pending rows of the drop are therefore to be removed. The receive
memories now lie at 10 to 11 mV. The worst points are cells beside the
pin edge of an SRAM near its top corner, where the core grid's M5 straps
keep off the pin side. The total power read 291 mW against 294 mW in run 008.

The map below was drawn by ``scripts/ir_map.py`` from sign-off's per-net
voltage files. VDD is above, VSS below, and the scale runs from blue at 0 to
red at 21 mV (3 %), with magenta above that.

.. code-block:: text

   python3 scripts/ir_map.py --ir build/so-ir/ir --def build/htl/final/htl.def --out doc/ir_drop.png

.. image:: ../doc/ir_drop.png
   :width: 600

-------------------------------
2  Global route overflow
-------------------------------

2.1  Where it was
=================

The congestion report of run 008 put 430 of the 698 tracks on vertical
gcell edges at y = 21.7 to 22.8 um, the north edge of the lane band, along
the whole width. The rest lay at the sideband pins (x = 150 to 160 um, 120
tracks), in the receive row's pin channels (about 100) and in the retry
row's east channel (about 20).

.. code-block:: text

   violation type: Vertical congestion
   comment: capacity:27 usage:30 congestion:3
   bbox = (70.1100, 21.6600) - (70.6800, 22.2300) on Layer -

The 2.2 um strip across the band edge was 85 % full, against about 48 %
inside the band and 55 to 68 % in the rest of the south band. It held 200
clock gates of lane registers, their clock buffers and the logic in front
of the lane flops. Synthesis names only the registers, so
these cells carried no lane name and did not join the lane groups. The
placer pulled them against the band edge, and every wire between them and
the lane flops crossed it.

2.2  Fix
========

The lane groups now also take each unnamed cell whose every load is
already in the lane, found backwards from the lane's cells. That is the
attribution by which ``floorplan.py`` sized the band, so the band, which
is unchanged, now holds what it was sized for (62 to 64 % of each region at
placement). The rule
follows the netlist and not any cell's place, so it stands when the RTL
changes.

2.3  Result and what remains
============================

Global routing of run 010 ended with 165 tracks of overflow on 160 edges,
148 after the timing repair. The lane band edge and the sideband pins no
longer appear. All the rest is horizontal (M6 105, M4 51, M2 9 tracks):

* 70 to 80 tracks below the retry row between x = 110 and 200 um, where
  the transmit framers, the gearbox and the CRC meet, tightest at
  (151.6, 31.9) (at 111 % of what detailed routing can fill)
* about 45 in the receive row, at the pin edges of the memory pairs
* about 20 in the retry row's east channel

Two further tries did not remove it. A routability target of 0.85 in
global placement gave 169 tracks. Lower layer adjustments in a
pre-global-route hook (M4 and M6 at 0.15, or M6 at 0.20) gave 19 and 46
tracks, but the share of the die above what detailed routing can fill rose
from 0.1 % to 1.4 % and 1.0 %, so they only hide the crowding, and
neither was kept. Detailed routing still starts with overflow, and ended
with 0 markers as in run 008.

-------------------------------
3  Results
-------------------------------

The table below compares run 008 with run 010. Setup and hold are the
flow's own figures.

===================================  ============  ============
Figure                               Run 008       Run 010
===================================  ============  ============
static drop VDD, sign-off (%)        3.93          1.60
static drop VSS, sign-off (%)        3.26          1.63
global route overflow (tracks)       698           165
after timing repair (tracks)         661           148
setup WNS at global route (ps)       -56.8         -37.0
setup TNS at global route (ns)       -28.1         -12.8
hold WNS at global route (ps)        +1.3          +8.7
hold buffers at global route         3,176         3,378
router markers                       0             0
setup WNS, final report (ps)         -29.2         -21.5
setup TNS, final report (ns)         -9.3          -3.5
hold WNS, final report (ps)          +3.2          +3.3
cell area (um2)                      34,039        34,246
===================================  ============  ============

Each column is one placement. A placement of the same inputs with another
routability target gave -11.9 ps at global route, so the setup change
cannot be put down to the grid or the regions.

-------------------------------
4  What was not run
-------------------------------

On run 010's layout, sign-off ran only ``ir`` (with the workload and power
that it needs), ``grid`` (7 of 7 items passed) and ``routing`` (6 of 6
passed, 0 router markers on the supply straps and signal wires). The DRC
deck, LVS, timing and the rest of sign-off were not run on it, so the new
M5, M8 and M9 straps have not been through the kit's deck. The overflow
left in section 2.3 was not removed.
