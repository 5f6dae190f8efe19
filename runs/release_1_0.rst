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
sign-off verdict                not yet recorded (the first run on run 013
                                stopped when the build disk filled up)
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

The read-back below was made on the views of run 008 (commit ``01c2ac4``)
and its sign-off run, and has not yet been made on those of run 013, since
it compares the views with the sign-off run's port figures. ``make
handoff-readback`` read each view in a session of its own, in 7 minutes 32
seconds. The LEF and the GDS matched the routed DEF, as the lines
below show.

.. code-block:: text

   LEF  size 288.684 x 179.820 um, DEF die 288.684 x 179.820 um
   LEF  971 signal pins, DEF 971, 0 differ in layer or place
   LEF  VDD 13 shapes on M9, DEF 13 on M9
   LEF  VSS 14 shapes on M9, DEF 14 on M9
   LEF  obstruction M1: 1 shapes, whole die            (likewise M2 to M7)
   LEF  obstruction M8: 17 shapes
   GDS  top cell htl, 0.000 0.000 to 288.684 179.820 um
   GDS  macros 8 fakeram_256x64, 4 fakeram7_256x32, 16 fakeregfile_128x64

The netlist was timed in the open timer with each corner's SPEF and the
written SDC of each mode, and compared with the worst slack of sign-off.

.. code-block:: text

   mode   corner     cells unannotated    setup  signoff    hold  signoff
   func   slow      140022        1204    -29.2    -33.8    12.9     14.1
   func   typical   140022        1204     90.5     87.2     8.2      9.2
   func   fast      140022        1204    145.4    141.9     3.2      4.2
   shift  slow      140022        1204   5369.0   5379.0    24.4     14.1

The netlist links with all 139,994 cells and 28 SRAMs. The 1,204 drivers
without parasitics are 1,159 tie cells, 20 unused SRAM read bits and 25
unused half-adder outputs, whose nets have no wire. In functional mode the
handed-off views read within 4.6 ps of sign-off at every corner. They carry
the flow's extraction and libraries, where sign-off extracts the layout again
and reads its own copy of the sequential libraries. In
shift mode the hold differs by 10.3 ps, and sign-off reports the same
14.1 ps in both modes. That difference was not traced.

Each Liberty model was timed in a wrapper with the signed-off functional
constraints, port drivers included. The routed block was timed at the same
ports in the flow's timer with the same constraints, and both were compared
with the port slack of the sign-off run on the same layout at the same
corner. The model has no registers, so its ``fab_`` and ``ring_`` delays
count from the clock edge, and the read-back adds the mean clock arrival that
sign-off reported. The worst slack of each port group is listed below in ps,
with the model's difference from the block and the flow timer's difference
from sign-off.

.. code-block:: text

   corner   group     check     view    block  signoff   model   timer
   slow     fab_in    setup     21.8      4.0      5.6    17.8    -1.6
   slow     fab_in    hold      69.2     42.2     42.6    27.0    -0.3
   slow     fab_out   setup    121.1    104.1    140.8    17.0   -36.7
   slow     fab_out   hold      99.3     88.8    122.3    10.6   -33.5
   slow     rx0_in    setup    647.3    646.8    649.5     0.5    -2.7
   slow     rx0_in    hold      96.1     97.0     98.7    -1.0    -1.6
   slow     rx1_in    setup    644.3    643.8    645.5     0.5    -1.7
   slow     rx1_in    hold     100.3    101.6    100.1    -1.3     1.5
   slow     rx2_in    setup    628.9    628.8    630.4     0.2    -1.6
   slow     rx2_in    hold     102.4    103.3    102.3    -0.8     0.9
   slow     rx3_in    setup    627.8    628.7    630.1    -0.9    -1.3
   slow     rx3_in    hold     115.5    114.8    112.0     0.7     2.8
   slow     tx_out    setup    480.9    481.4    496.9    -0.5   -15.5
   slow     tx_out    hold     240.7    240.6    236.1     0.1     4.5
   slow     ring_in   setup   1343.6   1348.9   1359.0    -5.3   -10.1
   slow     ring_in   hold      69.8     49.7     48.0    20.1     1.7
   slow     ring_out  setup   1641.2   1632.8   1637.4     8.4    -4.6
   slow     ring_out  hold     112.6    127.9    129.8   -15.3    -1.9
   typical  fab_in    setup    136.5    123.5    125.3    13.0    -1.9
   typical  fab_in    hold      42.8     21.3     23.2    21.5    -1.9
   typical  fab_out   setup    218.5    205.1    232.4    13.4   -27.3
   typical  fab_out   hold      58.5     51.1     75.7     7.5   -24.6
   typical  rx0_in    setup    741.3    740.8    742.4     0.6    -1.7
   typical  rx0_in    hold      55.6     56.7     57.4    -1.1    -0.7
   typical  rx1_in    setup    741.4    740.8    741.7     0.5    -0.9
   typical  rx1_in    hold      56.3     57.7     56.9    -1.4     0.7
   typical  rx2_in    setup    731.8    731.4    732.2     0.4    -0.8
   typical  rx2_in    hold      58.1     59.0     59.6    -1.0    -0.6
   typical  rx3_in    setup    732.7    733.6    734.9    -0.9    -1.3
   typical  rx3_in    hold      64.5     64.2     62.2     0.3     2.0
   typical  tx_out    setup    604.4    604.9    614.2    -0.4    -9.3
   typical  tx_out    hold     174.4    174.4    171.4     0.0     3.1
   typical  ring_in   setup   1525.2   1528.2   1534.4    -3.0    -6.2
   typical  ring_in   hold      43.6     29.7     28.4    14.0     1.3
   typical  ring_out  setup   1720.2   1715.2   1718.7     5.0    -3.4
   typical  ring_out  hold      74.6     85.2     86.7   -10.6    -1.5
   fast     fab_in    setup    194.1    184.1    185.2    10.0    -1.1
   fast     fab_in    hold      25.9      7.8     10.5    18.1    -2.7
   fast     fab_out   setup    271.7    260.5    281.0    11.2   -20.5
   fast     fab_out   hold      34.7     29.1     47.9     5.6   -18.7
   fast     rx0_in    setup    790.5    789.6    790.8     0.8    -1.2
   fast     rx0_in    hold      26.0     27.4     28.3    -1.5    -0.9
   fast     rx1_in    setup    789.9    788.9    789.7     1.0    -0.8
   fast     rx1_in    hold      25.6     27.4     26.8    -1.8     0.6
   fast     rx2_in    setup    786.1    785.6    786.1     0.6    -0.6
   fast     rx2_in    hold      25.4     26.5     27.3    -1.1    -0.8
   fast     rx3_in    setup    785.5    786.2    787.1    -0.7    -0.9
   fast     rx3_in    hold      30.3     30.0     28.6     0.3     1.4
   fast     tx_out    setup    673.4    673.6    680.2    -0.2    -6.6
   fast     tx_out    hold     136.5    136.4    134.3     0.1     2.2
   fast     ring_in   setup   1628.2   1629.7   1633.9    -1.6    -4.1
   fast     ring_in   hold      27.9     17.2     16.3    10.7     0.8
   fast     ring_out  setup   1765.1   1757.3   1764.4     7.7    -7.0
   fast     ring_out  hold      53.2     56.7     62.4    -3.6    -5.7

The differences have the causes below.

* Where a port is timed against its clock at the pin (``phy_rx_`` inputs and
  ``phy_tx_`` outputs), every model is within 1.8 ps of the block at every
  corner, so the models hold the block's port timing. The models' delay arcs
  carry no derate and their setup and hold arcs carry the constraints'
  derates. A fast model written without the derate lines had the same
  clock-to-output arcs (251.3 and 261.3 ps at ``fab_rx_data[3]``) and a hold
  arc at ``fab_tx_data[12]`` 10.9 ps smaller. The read-back therefore applies
  the constraints' cell derates to the model as to any cell, and so must the
  chip.
* At the ``fab_`` and ``ring_`` ports the model differs from the block by up
  to 27 ps. The block counts those budgets from one reference register's
  clock arrival, early for one check and late for the other, while the
  read-back can only add the mean arrival, which a 5% derate on the 282 ps
  tree at SS moves by about 14 ps each way. The limit is the read-back's,
  not the model's. At FF the model's worst ``fab_`` input hold, -156.4 ps
  from the clock edge, comes to 11.5 ps with the reference register's early
  arrival of 167.9 ps from the flow's timer in place of the mean, against the
  block's 7.8 ps at ``fab_tx_data[12]``.
* The flow's timer and sign-off agree within 2.8 ps on every input group, but
  sign-off gives the ``fab_`` outputs 18.7 to 36.7 ps more slack and the
  ``phy_tx_`` outputs 6.6 to 15.5 ps more setup slack. Sign-off extracts the
  layout again with its own via resistances and reads its own copy of the
  sequential libraries, and it may credit the clock path that a launching
  register shares with the reference register. The cause was not traced
  further. The views follow the flow's timer, so at those outputs they are
  pessimistic against sign-off.

The fast session of ``make handoff`` reports the block's own worst hold as
-1.5 ps, against +4.2 ps in sign-off. Its worst path runs from
``fab_tx_data[12]`` through the input buffer and one hold buffer to
``u_tx_stream.beat_data[12]``, and the session loads the constraints
without ``set_driving_cell``, as the views need. The port then switches in
zero time, and the input buffer takes 21.0 ps. The same session with the
signed-off constraints gave the driver 5.6 ps and a 20.1 ps edge, after
which the input buffer took 25.1 ps, and the path met hold by 7.8 ps
(10.5 ps in sign-off). The -1.5 ps is therefore the missing port driver,
not a fault of the layout, and it was not repaired. At the chip, the
fabric's own register and wire drive the port, and the model's hold arc
states what they must give.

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
