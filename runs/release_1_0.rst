.. ---------------------------------------------------------------------------
.. release_1_0.rst                 hand-off of release 1.0, draft
.. ---------------------------------------------------------------------------

================================================
Release 1.0: hand-off of htl
================================================

Release 1.0 hands over the routed layout of run 013, built from commit
``8c1a16a``, with the views that ``make handoff`` writes from it. The block
is not signed off, and the open items of the README and of the pending list
go with the release.

==============================  ===========================================
Item                            State
==============================  ===========================================
release commit                  ``8c1a16a`` (layout), documents after it
layout                          run 013, commit ``8c1a16a``
sign-off verdict                SIGNOFF OPEN (27 checks passed, coverage open)
date                            2026-12-21
hand-off views                  written from run 013
==============================  ===========================================

-------------------------------
1  Views
-------------------------------

``make handoff`` wrote the views of run 013's layout in 4 minutes 40 seconds,
with two sessions at a time on 4 threads each, while other runs shared the
machine. Each view is listed with what it holds in the integration notes,
section 8. The abstract's obstructions cover M1 to M7 over the whole die and
the M8 straps, and the supply pins stand on M9.

-------------------------------
2  Views read back
-------------------------------

``make handoff-readback`` read each view of run 013 in a session of its own,
in 11 minutes while the sign-off run shared the machine, and ended with
``PASS hand-off views read back``. The LEF and the GDS matched the routed
DEF.

.. code-block:: text

   LEF  size 288.684 x 179.820 um, DEF die 288.684 x 179.820 um
   LEF  971 signal pins, DEF 971, 0 differ in layer or place
   LEF  VDD 26 shapes on M9, DEF 26 on M9
   LEF  VSS 27 shapes on M9, DEF 27 on M9
   LEF  obstruction M1: 1 shapes, whole die
   LEF  obstruction M2: 1 shapes, whole die
   LEF  obstruction M3: 1 shapes, whole die
   LEF  obstruction M4: 1 shapes, whole die
   LEF  obstruction M5: 1 shapes, whole die
   LEF  obstruction M6: 1 shapes, whole die
   LEF  obstruction M7: 1 shapes, whole die
   LEF  obstruction M8: 33 shapes
   GDS  top cell htl, 0.000 0.000 to 288.684 179.820 um
   GDS  macros 8 fakeram_256x64, 4 fakeram7_256x32, 16 fakeregfile_128x64

The netlist was timed in the open timer with each corner's SPEF and the
written SDC of each mode, and compared with the worst slack of sign-off.

.. code-block:: text

   mode   corner     cells unannotated    setup  signoff    hold  signoff
   func   slow      145374        1092     10.4     11.9    27.1     26.2
   func   typical   145374        1092    131.2    132.1    15.7     15.1
   func   fast      145374        1092    193.1    190.7     3.7      9.2
   shift  slow      145374        1092   5451.2   5390.1    27.1     26.2

In functional mode the handed-off views read within 5.5 ps of sign-off at
every corner, the largest difference being the hold at the fast corner
(3.7 ps against 9.2 ps). The views carry the flow's extraction and
libraries, where sign-off extracts the layout again and reads its own copy
of the sequential libraries. The 1,092 drivers without parasitics are tie
cells and unused outputs, whose nets have no wire.

Each Liberty model was timed in a wrapper with the signed-off functional
constraints, port drivers included, and compared with the routed block in
the flow's timer and with sign-off at the same corner. The worst slack of
each port group is listed below in ps, with the model's difference from the
block and the flow timer's difference from sign-off.

.. code-block:: text

   corner   group     check     view    block  signoff   model   timer
   slow     fab_in    setup     33.1     14.4     20.0    18.7    -5.6
   slow     fab_in    hold      77.6     44.1     47.0    33.5    -2.9
   slow     fab_out   setup     79.0     62.3    101.8    16.7   -39.5
   slow     fab_out   hold     112.2    105.0    138.9     7.3   -33.9
   slow     rx0_in    setup    598.0    597.5    601.0     0.5    -3.5
   slow     rx0_in    hold     115.1    116.1    112.4    -1.0     3.7
   slow     rx1_in    setup    583.7    583.5    586.0     0.1    -2.5
   slow     rx1_in    hold     139.2    139.5    137.4    -0.3     2.2
   slow     rx2_in    setup    587.8    586.6    588.0     1.2    -1.4
   slow     rx2_in    hold     116.1    117.7    115.4    -1.6     2.3
   slow     rx3_in    setup    582.8    582.2    583.3     0.7    -1.1
   slow     rx3_in    hold     142.7    143.6    141.0    -0.9     2.5
   slow     tx_out    setup    471.4    471.9    482.2    -0.5   -10.3
   slow     tx_out    hold     238.5    238.3    237.2     0.2     1.2
   slow     ring_in   setup   1357.9   1356.8   1370.1     1.0   -13.3
   slow     ring_in   hold      78.4     62.9     61.2    15.5     1.8
   slow     ring_out  setup   1656.3   1644.6   1664.4    11.6   -19.7
   slow     ring_out  hold     124.8    127.6    136.6    -2.8    -9.0
   typical  fab_in    setup    142.0    128.0    132.1    14.0    -4.1
   typical  fab_in    hold      47.6     22.5     23.7    25.0    -1.1
   typical  fab_out   setup    178.7    165.8    195.8    12.9   -30.1
   typical  fab_out   hold      69.2     64.2     90.6     5.0   -26.4
   typical  rx0_in    setup    712.7    712.1    714.2     0.6    -2.2
   typical  rx0_in    hold      62.2     63.3     61.3    -1.1     2.0
   typical  rx1_in    setup    708.5    708.2    709.8     0.2    -1.6
   typical  rx1_in    hold      81.4     81.9     80.5    -0.5     1.4
   typical  rx2_in    setup    709.8    708.5    709.4     1.3    -0.8
   typical  rx2_in    hold      63.2     65.2     64.2    -2.0     1.1
   typical  rx3_in    setup    707.1    706.5    707.0     0.7    -0.6
   typical  rx3_in    hold      83.4     84.4     83.2    -0.9     1.1
   typical  tx_out    setup    596.0    596.3    602.4    -0.3    -6.1
   typical  tx_out    hold     172.6    172.5    171.9     0.1     0.6
   typical  ring_in   setup   1534.5   1534.3   1541.2     0.2    -6.9
   typical  ring_in   hold      48.7     38.4     36.4    10.3     2.0
   typical  ring_out  setup   1733.6   1728.8   1737.4     4.9    -8.6
   typical  ring_out  hold      83.1     88.3     91.7    -5.2    -3.5
   fast     fab_in    setup    200.2    190.6    190.7     9.7    -0.1
   fast     fab_in    hold      28.3      8.6     10.4    19.8    -1.9
   fast     fab_out   setup    235.3    237.1    248.1    -1.8   -11.0
   fast     fab_out   hold      44.4     44.6     61.7    -0.2   -17.1
   fast     rx0_in    setup    772.3    771.4    773.1     0.9    -1.7
   fast     rx0_in    hold      27.5     29.0     27.6    -1.4     1.4
   fast     rx1_in    setup    771.7    771.4    772.6     0.3    -1.2
   fast     rx1_in    hold      42.2     42.7     41.9    -0.5     0.8
   fast     rx2_in    setup    772.8    771.6    772.2     1.2    -0.6
   fast     rx2_in    hold      27.4     29.7     29.1    -2.3     0.6
   fast     rx3_in    setup    769.7    770.1    770.9    -0.4    -0.8
   fast     rx3_in    hold      45.3     46.5     46.7    -1.2    -0.3
   fast     tx_out    setup    664.9    665.3    669.2    -0.3    -4.0
   fast     tx_out    hold     134.8    134.6    134.4     0.2     0.3
   fast     ring_in   setup   1635.1   1634.0   1638.9     1.1    -4.9
   fast     ring_in   hold      32.1     23.9     23.0     8.2     0.9
   fast     ring_out  setup   1773.5   1767.6   1776.5     5.9    -9.0
   fast     ring_out  hold      59.1     60.3     65.8    -1.1    -5.6

The causes of the differences are those found on run 008's views. Where a
port is timed against its clock at the pin (``phy_rx_`` inputs and
``phy_tx_`` outputs), every model is within 2.3 ps of the block. At the
``fab_`` and ``ring_`` ports the block counts its budgets from one reference
register's clock arrival, while the read-back can only add the mean
arrival, so the model differs from the block by up to 33.5 ps there. The
flow's timer gives the ``fab_`` outputs 11.0 to 39.5 ps less slack than
sign-off, which was not traced further, so the views are pessimistic there.
The models give the block's clock insertion as tree arcs of ``core_clk``.

.. code-block:: text

   slow     core_clk tree 297.8 to 354.5 ps at zero input slew
   typical  core_clk tree 226.0 to 274.8 ps at zero input slew
   fast     core_clk tree 187.0 to 232.6 ps at zero input slew

The fast session of ``make handoff`` times the block without the port
driving cells, as the views need, so its own hold figure at the ``fab_``
inputs is smaller than sign-off's, which has the drivers. On run 008 that
was traced to the missing driver, not a fault of the layout.

-------------------------------
3  PHY pin order
-------------------------------

``make pin-table`` wrote the table of the integration notes, section 10,
from the routed DEF of run 013 and checked it.

.. code-block:: text

   pin_table: 601 pins on the south edge, 601 in the lane order
   PASS lane order

``make test-pin-table`` swapped ``phy_rx_clk0`` and ``phy_rx_ctl0[7]`` in a
copy of the pins of run 008, and the check refused it (``FAIL position 39:
phy_rx_clk0 where the lane order has phy_rx_ctl0[7]``). It was not run again
on run 013.

--------------------------------
4  Bus plan, cells and latencies
--------------------------------

``make bus-plan`` measured every stage of the long buses on run 013's layout
and wrote the table of the specification, section 7.3. Every stage meets
setup at SS, the closest at +12.3 ps, and ten stages span more than the
planned 150 um between registers, up to 262 um. ``make unit-cells`` wrote the
cells per unit of the specification, section 2.2, from the synthesized and
routed netlists of run 013 (120,863 and 145,346 standard cells). ``make
latency`` and ``make check-latency-netlist`` gave a receive latency of 8 to
10 cycles in all 18 cases and a replay latency of 15 cycles, equal on the RTL
and the routed netlist of run 013.

-------------------------------
5  Protocol models
-------------------------------

``make model`` ran once at commit ``c4b5523``, whose models and RTL are those
of the release, and both models passed.

.. code-block:: text

   link_messages: exit 0, 241 s wall
     No error found.
     7453035 states, 31137716 rules fired in 241s.
   replay_pipeline: exit 0, 16 s wall
     No error found.
     82752 states, 1377168 rules fired in 16s.

-------------------------------
6  Not run or open
-------------------------------

* The transmit FIFO fault under a slow ``phy_tx_clk`` and the stale transmit
  FIFO entries after a core reset alone (README, section 3) are in the
  released RTL.
* ``make signoff`` ran in the working checkout, whose layout stages had been
  built from the same committed inputs, not from a clean checkout.
* The read-back reports timing differences without a limit of its own. It
  fails only on a view that does not match the DEF or cannot be timed, and
  its figures at the ``fab_`` and ``ring_`` ports rest on the mean arrival.
* The three SPEF files hold one extraction, because the kit's rules have one
  corner.
* The GDS holds no SRAM layout, and every figure on a path through an SRAM
  rests on a typical-only abstract model.
