.. ---------------------------------------------------------------------------
.. integration.rst                 notes for chip integration
.. ---------------------------------------------------------------------------

=========================================
htl integration notes
=========================================

-------------------------------
1  Placement
-------------------------------

The bridge carries one HyperTransport link per processor socket, so ``htl``
is placed twice from the same views. Each instance abuts its own link PHY
with its south edge and faces the fabric with its north edge. The outline is
a 1.6:1 rectangle that matches the PHY's width. It was fixed at RTL freeze
from the frozen netlist at 61.9% starting utilization, and is
288.684 x 179.820 um (51,911 um2).

Both instances are placed in the block's own orientation (R0). The PHY pin
order of section 2 runs from west to east, and the supply straps, the clock
entry and the ring corner of the views are drawn for that orientation. A
mirrored instance would reverse the lane order and would need a PHY built
with the reversed order, so neither instance is mirrored. Where the two PHYs
sit side by side, the two blocks stand side by side with their south edges on
one line, and the gap between them is the chip's routing channel. The two
instances differ only in their connections. Each gets its own PHY pins, its
own ``fab_rx_`` and ``fab_tx_`` streams, its own resets, its own
``ring_node_id`` strap and its own place in the register ring.

-------------------------------
2  PHY abutment
-------------------------------

Every ``phy_`` pin lies on the south edge, in the lane order of the interface
specification, section 9, and nothing else lies on that edge. The groups
below run from west to east. Each byte-lane group spans a share of the edge
in proportion to the area of its lane unit, and the forwarded receive clock
sits in the middle of its data wires.

=====  =====  ==================================================
Group  Pins   Content
=====  =====  ==================================================
RX0    73     receive byte lane 0 with ``phy_rx_clk0``
TX0    72     transmit byte lane 0
RX1    73     receive byte lane 1 with ``phy_rx_clk1``
TX1    72     transmit byte lane 1
SB     21     sideband, ``phy_tx_clk`` and ``phy_rst_n``
RX2    73     receive byte lane 2 with ``phy_rx_clk2``
TX2    72     transmit byte lane 2
RX3    73     receive byte lane 3 with ``phy_rx_clk3``
TX3    72     transmit byte lane 3
=====  =====  ==================================================

Signal pins are on M5, 24 nm wide and 480 nm deep, on the M5 track grid.
Section 10 lists every pin of the edge with its x position. ``make
pin-table`` writes that list from the routed DEF and checks it against the
lane order. It fails on any pin out of order, missing or extra, as it did on
a copy of the pins with ``phy_rx_clk0`` and ``phy_rx_ctl0[7]`` swapped
(``make test-pin-table``).

The PHY must deliver each receive byte lane with its own clock and keep the
skew between the bit lanes of one byte lane under 8 bit-times. Byte lanes
may be skewed by up to 3 words against each other. Receive inputs are timed
against ``phy_rx_clk{k}`` at the pin and transmit outputs against
``phy_tx_clk`` at the pin, each with 500 ps outside the block. The sideband
ports are levels. The PHY synchronizes ``phy_sb_rx_en``, ``phy_sb_tx_en``,
``phy_sb_freq_sel`` and ``phy_sb_freq_req``, and the block synchronizes
``phy_sb_freq_ack`` and the lock inputs.

-------------------------------
3  Clock entry and fabric ports
-------------------------------

The north edge holds, from west to east, the ring pins in the first 8% of its
length, the ``fab_rx_`` pins, ``core_clk`` and ``core_rst_n`` within 4 um of
the centre, the ``fab_tx_`` pins, and the scan and test pins in the last
10%.

``core_clk`` enters at the centre of the north edge. The fabric builds its
tree to 380 ps, and the ``fab_`` ports are synchronous with it. Each ``fab_``
port has 285 ps of the cycle outside the block, input and output, counted
from the mean clock arrival at the block's port registers. The chip's tree
must therefore bring ``core_clk`` to the block's pin so that those registers
are clocked 340 to 380 ps after the fabric's root, which no port then pays
for with more than 40 ps. The block's own tree reaches every flop and SRAM
clock pin within 380 ps, with at most 60 ps of skew at every corner. The
timing models carry the block's clock insertion as clock-tree arcs of
``core_clk``. ``make handoff-readback`` gave the figures below, at zero input
slew, from the views of run 008.

=======  ==================  ==================
Corner   Earliest sink (ps)  Latest sink (ps)
=======  ==================  ==================
SS       248.4               314.6
TT       189.9               244.2
FF       158.4               206.2
=======  ==================  ==================

The figures below come from the make target named beside each, measured on
the routed design of run 015 and, for the latencies, on the RTL and routed
netlist of the same commit in the sustained run of the testbench.

=====================================  ==================  ==============================================
Figure                                 Target              Measured
=====================================  ==================  ==============================================
core insertion delay, worst corner     at most 380 ps      367.3 ps at SS (``make check-clock``, run 015)
core skew, worst corner                at most 60 ps       52.9 ps at SS (``make check-clock``, run 015)
``fab_`` port register clock arrival   340 to 380 ps       352 to 367 ps at SS (``make check-clock``, run 015)
receive latency                        at most 12 cycles   8 cycles, RTL and routed netlist (run 015)
replay latency                         at most 16 cycles   15 cycles, RTL and routed netlist (run 015)
=====================================  ==================  ==============================================

The receive latency is counted from the deskew FIFO read of a packet's last
word on the link to its first beat valid at ``fab_rx_``, and the replay
latency as the specification, section 5.4, states. The specification,
section 5.5, gives the receive latency at every width and mode.

-------------------------------
4  Register ring
-------------------------------

The ring node sits at the north-west corner with the ``ring_`` ports. The
bridge's ring is a daisy chain, and both instances are links of it. The
``ring_out_valid`` and ``ring_out_data`` of the first instance drive the
``ring_in_valid`` and ``ring_in_data`` of the second, and each instance's
ring ports are otherwise connected to its neighbours in the chain. Each node
delays every byte by exactly 8 ``ring_clk`` cycles, so the two instances
add 16 cycles to the ring's round trip. The ring ports are timed with 2.0 ns
outside the block on each side, half the 4 ns ring period, so a direct
connection from one instance to the other has only the two ports' setup
slack for its wire and buffers. In the sign-off run of run 008 that slack was
1.64 ns at ``ring_out_`` and 1.36 ns at ``ring_in_`` at SS, as ``make
handoff-readback`` reports it.

Each instance needs its own ``ring_node_id``, a 4-bit static strap tied at
the chip to a constant. The two instances must have different addresses,
and neither may share an address with another node of the ring, because a
node answers every request that carries its address. ``ring_rst_n`` resets
the node alone, and the node answers requests for a core in reset with an
error (interface specification, section 5).

-------------------------------
5  Resets
-------------------------------

The block has three active-low resets, ``core_rst_n``, ``phy_rst_n`` and
``ring_rst_n``, each synchronized in every domain that it reaches. A domain
enters and leaves reset on the third rising edge of its clock after the port
changes, and every clock must run while a reset is low. At power-up
``ring_rst_n`` must reach the ring node before the core leaves reset,
because the two synchronizers of the ring handshake have no reset of their
own. The chip meets this by holding all three resets low together for at
least 4 ``ring_clk`` cycles (16 ns) with every clock running, and then
releasing them in any order. After that, each reset may be asserted alone at
any time, and the interface specification, section 8, gives the ports during
each reset. The two instances have no reset in common and may be reset
apart.

-------------------------------
6  Scan
-------------------------------

The block has 14 scan chains on ``scan_in[13:0]`` and ``scan_out[13:0]``,
with ``scan_en`` and ``test_mode`` at the east end of the north edge. Chains
0 to 7 are on ``core_clk``, 8 to 11 on ``phy_rx_clk0`` to ``phy_rx_clk3``,
12 on ``phy_tx_clk`` and 13 on ``ring_clk``. Shift runs at 100 MHz (10 ns)
with both test inputs at 1, and the scan ports are timed at 40% of the shift
period. Every chain is clocked through its own clock port, so in shift mode
the PHY must forward the tester's clock on ``phy_rx_clk0`` to
``phy_rx_clk3`` and on ``phy_tx_clk``, and the chip must bring it to
``core_clk`` and ``ring_clk``. Without the forwarding the receive and
transmit chains cannot shift. The chains of the two instances are separate,
and the chip may join them in series or run them side by side. In functional
mode both test inputs must be tied to 0.

-------------------------------
7  Power
-------------------------------

The block has one supply pair, VDD and VSS. Its grid rises to straps on M8
and M9 at a 10.8 um pitch for each rail, and its supply pins are its 26 VDD
and 27 VSS straps on M9, 1.6 um wide, which run the full height of the core.
M8 and M9 are the chip's power layers. The block's M8 straps are
obstructions in its abstract, and the chip connects its bumps or its own
grid to the M9 straps.

The block's static IR drop, from its M9 straps down to every cell and macro
pin, is held within 3% of the supply per rail (18.9 mV at 0.63 V). The drops
of the levels add, so that 3% is the share of the chip's drop budget that
the block takes. If the chip allows a drop of B% from the package to every
cell, the chip's own grid, bumps and package above the block's M9 straps
must stay within B - 3% over the block. The specification assumes a 50 um
bump pitch for each rail with 16 um pads (specification, section 9.3); the
sign-off drop check does not model those sites, since it holds every M9
strap at the ideal voltage along its whole length (section 9.1). The
release's sign-off run on commit ``e604f3a`` read 11.8 mV on VDD and
12.0 mV on VSS, which the check states as 1.68% and 1.71% of the typical
corner's 0.7 V; against 0.63 V they are 1.87% and 1.90%, within the block's
share. Both figures are estimates, since the SRAMs draw most of the power by
typical, abstract models (section 9.1).

-------------------------------
8  Hand-off views
-------------------------------

``make handoff`` writes the views below into ``build/htl/handoff`` from the
final stage of the layout. Each Liberty model is written in a session of its
own, with only that corner's libraries loaded, from the functional
constraints without the port driving cells. The views are build outputs and
are never committed. The last column names the figures in each view that
rest on the abstract, typical-only SRAM models and are therefore estimates.

=========  ==========================  ===========================================  ==========================================
View       File                        Content                                      Estimates
=========  ==========================  ===========================================  ==========================================
GDS        ``htl.gds``                 routed layout merged with the kit's cells    the 28 SRAMs are outlines without layout
LEF        ``htl.lef``                 outline, 971 signal pins on M5,              the SRAMs' pin and blockage shapes come
                                       obstructions over the whole die on M1 to     from their abstract views
                                       M7, the M8 straps as obstructions, and the
                                       VDD and VSS pins on M9
Liberty    ``htl_slow.lib``,           port timing arcs, clock-tree arcs and pin    every arc of a path through an SRAM,
           ``htl_typical.lib``,        loads at SS, TT and FF                       whose timing is one typical view derated
           ``htl_fast.lib``                                                         by 10%
netlist    ``htl.v``                   routed Verilog netlist with scan chains,     SRAMs as black-box instances
                                       tree and repair buffers
SPEF       ``htl_slow.spef``,          extracted parasitics of the routed nets.     none
           ``htl_typical.spef``,       The kit's extraction rules have one
           ``htl_fast.spef``           corner, so the three files hold the same
                                       extraction
SDC        ``htl_func.sdc``,           each mode's constraints as signed off, with  none
           ``htl_shift.sdc``           the port references resolved to this
                                       layout's registers. The port drivers and
                                       loads in them are the block's
                                       assumptions, which the chip replaces
=========  ==========================  ===========================================  ==========================================

The timing models leave out the exceptions that end at ports, which are the
bounds on the ``phy_sb_`` outputs, so the chip must constrain those outputs
itself. The models carry no driver at their inputs, so the chip's own
drivers and wires are added when it times them.

``make handoff-readback`` reads every view back in a session of its own. It
compares the LEF and the GDS with the routed DEF, times the netlist with each
corner's SPEF and each mode's SDC in an open timer, and times each Liberty
model in a wrapper with the signed-off functional constraints, port drivers
included. The results are held against the routed block in the flow's timer
and the sign-off run on the same layout. On run 008 the LEF matched the DEF's
die and all 971 signal pins, its supply pins are exactly the DEF's 13 VDD and
14 VSS straps on M9, and the GDS has the die's extent and the 28 SRAMs. The
netlist, SPEF and functional SDC gave the worst setup and hold of sign-off
within 4.6 ps at every corner. At every port that is timed against its clock
at the pin, the models were within 1.8 ps of the block at every corner. The
models' delay arcs carry no derate, while their setup and hold arcs carry the
block's derates, so the chip must apply its own cell derates to the models as
to any cell.

For release 1.3, ``make eco3-handoff`` writes the same views from its final
database into ``build/eco3/build/htl/handoff`` in the same sessions, one
corner a session, and ``make eco3-handoff-readback`` reads them back against
its DEF and a sign-off run. On run 022's layout, read against the sign-off
run of level ``htl_eco3`` in the clean clone of commit ``4bc629d``, whose
DEF is the same byte for byte, the LEF matched the DEF's die and all 971
signal pins, its supply pins are exactly the DEF's 26 VDD and 27 VSS shapes
on M9, and the GDS has the die's extent and the 28 SRAMs. The netlist, SPEF
and SDC gave the worst setup and hold of sign-off within 4.2 ps at every
corner
(setup +14.9 against +19.0 ps at SS, hold +9.8 against +5.6 ps at FF). At
every port that is timed against its clock at the pin, the models were
within 2.4 ps of the block at every corner. The read-back of a copy with a
moved pin was not run on release 1.3. ``make eco3-pin-table-check`` holds
every port pin of release 1.3's DEF, and the PHY pin table, to release
1.0's, and sign-off's ``frozen`` check holds its ports, pins, their order
and the outline to release 1.0's DEF. Both passed on run 022's layout.

The ``fab_`` and ``ring_`` budgets count from a reference register inside the
block, which a model cannot hold, so the read-back compares those ports only
approximately, and the release record gives the figures. The chip times them
against its own registers. The ``fab_`` inputs have the least hold slack of
the block's ports (10.5 ps at FF in release 1.0's sign-off, and 19.5 ps at
FF in release 1.3's sign-off run that its read-back compares with), so the
chip should confirm hold there with the block's netlist and SPEF as well.

-------------------------------
9  SRAM estimates
-------------------------------

The kit's SRAMs have abstract views only, with one typical timing and power
view and no layout. The figures below therefore are estimates.

* Every path into or out of an SRAM, at every corner. The constraints derate
  the SRAMs' typical view by 10% each way.
* The block's power, of which the SRAMs drew 224.5 mW of 292.2 mW in the
  sign-off run on commit ``e604f3a``, and the static IR drop that rests on
  it (section 9.1).
* The GDS and the DRC and LVS checks, which see the SRAMs as outlines.
* The replay latency, whose path reads a retry SRAM, as far as it rests on
  the SRAM's one-cycle read.

9.1  Power and drop
===============================

The figures of this section come from the sign-off run of release 1.0's
level on commit ``e604f3a`` (run record 017). Its power check ran the
testbench's sustained workload (``workload``, seed 1, 5,370 ns with
``core_clk`` at 0.710 ns) on the routed netlist, in the functional mode at
the typical corner (TT, 0.7 V, 25 C) with extracted parasitics. The activity
comes from a simulation without cell delays, so glitch power is not counted.
No power or drop was computed at the slow corner.

The block drew 292.2 mW in that run, as the table below divides it. The
Liberty column is the power that the kit's cell models and the SRAMs'
typical models give for the workload's activity. The added column is what
the sign-off configuration adds to each SRAM instance: the specification's
macro powers of section 9.2, 2.5 mW for each 256-word macro and 1.5 mW for
each 128x64 macro.

==============================  =====  ============  ==========  ==========
Part                            Count  Liberty (mW)  Added (mW)  Total (mW)
==============================  =====  ============  ==========  ==========
standard cells, clock tree                     20.6         0.0        20.6
standard cells, sequential                     31.1         0.0        31.1
standard cells, combinational                  16.0         0.0        16.0
``fakeram_256x64``              8              31.4        20.0        51.4
``fakeram7_256x32``             4              15.7        10.0        25.7
``fakeregfile_128x64``          16            123.4        24.0       147.4
total                                         238.2        54.0       292.2
==============================  =====  ============  ==========  ==========

The standard cells draw 67.8 mW and the 28 SRAMs 224.5 mW. The
specification's 54 mW for the SRAMs is thus counted on top of their models'
own 170.5 mW, not in place of it. Nearly all of the models' power is
internal power (166.8 mW), which they charge at a fixed energy on every
clock edge, whether or not the SRAM is read or written. The sign-off
report's division of the power into internal, switching and leakage power
(211.9, 22.0 and 4.2 mW) covers only the 238.2 mW of Liberty power.

The drop check solves each rail statically with the same 292.2 mW, each
instance drawing its own part of the table above. It holds each rail at its
ideal voltage along the whole length of the block's supply pins, the 26 VDD
and 27 VSS straps on M9, because the sign-off configuration names no feed
points. The bump sites of the specification, section 9.3, are therefore not
modelled, nor is any drop along the M9 straps. VDD is solved at the typical
corner's 0.7 V, and the check states its percentages against that voltage,
so its 3% limit stands at 21 mV. The worst point of each rail in the same
run is listed below, with its drop also given against the specification's
0.63 V, whose 3% is 18.9 mV.

====  =========  ==================  =========  ============================
Rail  Drop (mV)  Sign-off, of 0.7 V  Of 0.63 V  Worst point, at (x, y) um
====  =========  ==================  =========  ============================
VDD   11.8       1.68%               1.87%      ``clkbuf_leaf_8_core_clk``,
                                                (121.77, 42.39)
VSS   12.0       1.71%               1.90%      ``sram_clock_buffer_26_1``,
                                                (204.50, 138.24)
====  =========  ==================  =========  ============================

The VDD point is a core clock leaf buffer beside the retry sideband SRAM
``u_retry0.g_bank[0].u_side``, and the VSS point an SRAM clock buffer
beside the receive SRAM ``u_rx_buffer1.g_data[2].u_data_high``. The
receive SRAMs' own supply pins lie at 8.2 to 11.1 mV, and those of the
retry SRAMs at 3.5 to 5.7 mV. The map below shows both rails of the same
run, with the scale in mV and in percent of 0.63 V and the worst point of
each rail marked. ``scripts/ir_map.py`` draws it, and its first lines give
the command.

.. image:: ir_drop.png
   :width: 600
   :alt: static drop of VDD and VSS over the routed block

Because the SRAMs draw 77% of the power by typical, abstract models and
assumed figures, the total power, the SRAMs' power and every drop figure
above are estimates. The standard cells' 67.8 mW is the only part that
rests on the kit's cell models alone.

-------------------------------
10  PHY pin table
-------------------------------

The table lists every pin of the south edge from west to east, with its
group, byte lane, port, bit, layer and the x position of its centre. It is
generated, not edited: ``make pin-table`` rewrites it from the routed DEF and
checks the order.

.. begin pin table

The table below is written by ``scripts/pin_table.py`` from the routed layout of run 015.

=====  =====  =========  ===============  ===  =====  =======
Index  Group  Byte lane  Signal           Bit  Layer  x (um)
=====  =====  =========  ===============  ===  =====  =======
0      RX0    0          phy_rx_cad0      0    M5     1.356
1      RX0    0          phy_rx_cad0      1    M5     1.884
2      RX0    0          phy_rx_cad0      2    M5     2.412
3      RX0    0          phy_rx_cad0      3    M5     2.988
4      RX0    0          phy_rx_cad0      4    M5     3.516
5      RX0    0          phy_rx_cad0      5    M5     4.044
6      RX0    0          phy_rx_cad0      6    M5     4.572
7      RX0    0          phy_rx_cad0      7    M5     5.148
8      RX0    0          phy_rx_cad0      8    M5     5.676
9      RX0    0          phy_rx_cad0      9    M5     6.204
10     RX0    0          phy_rx_cad0      10   M5     6.732
11     RX0    0          phy_rx_cad0      11   M5     7.308
12     RX0    0          phy_rx_cad0      12   M5     7.836
13     RX0    0          phy_rx_cad0      13   M5     8.364
14     RX0    0          phy_rx_cad0      14   M5     8.892
15     RX0    0          phy_rx_cad0      15   M5     9.468
16     RX0    0          phy_rx_cad0      16   M5     9.996
17     RX0    0          phy_rx_cad0      17   M5     10.524
18     RX0    0          phy_rx_cad0      18   M5     11.052
19     RX0    0          phy_rx_cad0      19   M5     11.628
20     RX0    0          phy_rx_cad0      20   M5     12.156
21     RX0    0          phy_rx_cad0      21   M5     12.684
22     RX0    0          phy_rx_cad0      22   M5     13.212
23     RX0    0          phy_rx_cad0      23   M5     13.788
24     RX0    0          phy_rx_cad0      24   M5     14.316
25     RX0    0          phy_rx_cad0      25   M5     14.844
26     RX0    0          phy_rx_cad0      26   M5     15.372
27     RX0    0          phy_rx_cad0      27   M5     15.948
28     RX0    0          phy_rx_cad0      28   M5     16.476
29     RX0    0          phy_rx_cad0      29   M5     17.004
30     RX0    0          phy_rx_cad0      30   M5     17.532
31     RX0    0          phy_rx_cad0      31   M5     18.108
32     RX0    0          phy_rx_ctl0      0    M5     18.636
33     RX0    0          phy_rx_ctl0      1    M5     19.164
34     RX0    0          phy_rx_ctl0      2    M5     19.692
35     RX0    0          phy_rx_ctl0      3    M5     20.268
36     RX0    0          phy_rx_ctl0      4    M5     20.796
37     RX0    0          phy_rx_ctl0      5    M5     21.324
38     RX0    0          phy_rx_ctl0      6    M5     21.852
39     RX0    0          phy_rx_ctl0      7    M5     22.428
40     RX0    0          phy_rx_clk0      -    M5     22.956
41     RX0    0          phy_rx_cad0      32   M5     23.484
42     RX0    0          phy_rx_cad0      33   M5     24.012
43     RX0    0          phy_rx_cad0      34   M5     24.588
44     RX0    0          phy_rx_cad0      35   M5     25.116
45     RX0    0          phy_rx_cad0      36   M5     25.644
46     RX0    0          phy_rx_cad0      37   M5     26.172
47     RX0    0          phy_rx_cad0      38   M5     26.748
48     RX0    0          phy_rx_cad0      39   M5     27.276
49     RX0    0          phy_rx_cad0      40   M5     27.804
50     RX0    0          phy_rx_cad0      41   M5     28.332
51     RX0    0          phy_rx_cad0      42   M5     28.908
52     RX0    0          phy_rx_cad0      43   M5     29.436
53     RX0    0          phy_rx_cad0      44   M5     29.964
54     RX0    0          phy_rx_cad0      45   M5     30.492
55     RX0    0          phy_rx_cad0      46   M5     31.020
56     RX0    0          phy_rx_cad0      47   M5     31.596
57     RX0    0          phy_rx_cad0      48   M5     32.124
58     RX0    0          phy_rx_cad0      49   M5     32.652
59     RX0    0          phy_rx_cad0      50   M5     33.180
60     RX0    0          phy_rx_cad0      51   M5     33.756
61     RX0    0          phy_rx_cad0      52   M5     34.284
62     RX0    0          phy_rx_cad0      53   M5     34.812
63     RX0    0          phy_rx_cad0      54   M5     35.340
64     RX0    0          phy_rx_cad0      55   M5     35.916
65     RX0    0          phy_rx_cad0      56   M5     36.444
66     RX0    0          phy_rx_cad0      57   M5     36.972
67     RX0    0          phy_rx_cad0      58   M5     37.500
68     RX0    0          phy_rx_cad0      59   M5     38.076
69     RX0    0          phy_rx_cad0      60   M5     38.604
70     RX0    0          phy_rx_cad0      61   M5     39.132
71     RX0    0          phy_rx_cad0      62   M5     39.660
72     RX0    0          phy_rx_cad0      63   M5     40.236
73     TX0    0          phy_tx_cad0      0    M5     40.668
74     TX0    0          phy_tx_cad0      1    M5     41.100
75     TX0    0          phy_tx_cad0      2    M5     41.484
76     TX0    0          phy_tx_cad0      3    M5     41.868
77     TX0    0          phy_tx_cad0      4    M5     42.300
78     TX0    0          phy_tx_cad0      5    M5     42.684
79     TX0    0          phy_tx_cad0      6    M5     43.068
80     TX0    0          phy_tx_cad0      7    M5     43.500
81     TX0    0          phy_tx_cad0      8    M5     43.884
82     TX0    0          phy_tx_cad0      9    M5     44.268
83     TX0    0          phy_tx_cad0      10   M5     44.700
84     TX0    0          phy_tx_cad0      11   M5     45.084
85     TX0    0          phy_tx_cad0      12   M5     45.468
86     TX0    0          phy_tx_cad0      13   M5     45.900
87     TX0    0          phy_tx_cad0      14   M5     46.284
88     TX0    0          phy_tx_cad0      15   M5     46.668
89     TX0    0          phy_tx_cad0      16   M5     47.100
90     TX0    0          phy_tx_cad0      17   M5     47.484
91     TX0    0          phy_tx_cad0      18   M5     47.868
92     TX0    0          phy_tx_cad0      19   M5     48.300
93     TX0    0          phy_tx_cad0      20   M5     48.684
94     TX0    0          phy_tx_cad0      21   M5     49.068
95     TX0    0          phy_tx_cad0      22   M5     49.500
96     TX0    0          phy_tx_cad0      23   M5     49.884
97     TX0    0          phy_tx_cad0      24   M5     50.268
98     TX0    0          phy_tx_cad0      25   M5     50.700
99     TX0    0          phy_tx_cad0      26   M5     51.084
100    TX0    0          phy_tx_cad0      27   M5     51.468
101    TX0    0          phy_tx_cad0      28   M5     51.900
102    TX0    0          phy_tx_cad0      29   M5     52.284
103    TX0    0          phy_tx_cad0      30   M5     52.668
104    TX0    0          phy_tx_cad0      31   M5     53.100
105    TX0    0          phy_tx_ctl0      0    M5     53.484
106    TX0    0          phy_tx_ctl0      1    M5     53.868
107    TX0    0          phy_tx_ctl0      2    M5     54.300
108    TX0    0          phy_tx_ctl0      3    M5     54.684
109    TX0    0          phy_tx_ctl0      4    M5     55.068
110    TX0    0          phy_tx_ctl0      5    M5     55.500
111    TX0    0          phy_tx_ctl0      6    M5     55.884
112    TX0    0          phy_tx_ctl0      7    M5     56.268
113    TX0    0          phy_tx_cad0      32   M5     56.700
114    TX0    0          phy_tx_cad0      33   M5     57.084
115    TX0    0          phy_tx_cad0      34   M5     57.468
116    TX0    0          phy_tx_cad0      35   M5     57.900
117    TX0    0          phy_tx_cad0      36   M5     58.284
118    TX0    0          phy_tx_cad0      37   M5     58.668
119    TX0    0          phy_tx_cad0      38   M5     59.100
120    TX0    0          phy_tx_cad0      39   M5     59.484
121    TX0    0          phy_tx_cad0      40   M5     59.868
122    TX0    0          phy_tx_cad0      41   M5     60.300
123    TX0    0          phy_tx_cad0      42   M5     60.684
124    TX0    0          phy_tx_cad0      43   M5     61.068
125    TX0    0          phy_tx_cad0      44   M5     61.500
126    TX0    0          phy_tx_cad0      45   M5     61.884
127    TX0    0          phy_tx_cad0      46   M5     62.268
128    TX0    0          phy_tx_cad0      47   M5     62.700
129    TX0    0          phy_tx_cad0      48   M5     63.084
130    TX0    0          phy_tx_cad0      49   M5     63.468
131    TX0    0          phy_tx_cad0      50   M5     63.900
132    TX0    0          phy_tx_cad0      51   M5     64.284
133    TX0    0          phy_tx_cad0      52   M5     64.668
134    TX0    0          phy_tx_cad0      53   M5     65.100
135    TX0    0          phy_tx_cad0      54   M5     65.484
136    TX0    0          phy_tx_cad0      55   M5     65.868
137    TX0    0          phy_tx_cad0      56   M5     66.300
138    TX0    0          phy_tx_cad0      57   M5     66.684
139    TX0    0          phy_tx_cad0      58   M5     67.068
140    TX0    0          phy_tx_cad0      59   M5     67.500
141    TX0    0          phy_tx_cad0      60   M5     67.884
142    TX0    0          phy_tx_cad0      61   M5     68.268
143    TX0    0          phy_tx_cad0      62   M5     68.700
144    TX0    0          phy_tx_cad0      63   M5     69.084
145    RX1    1          phy_rx_cad1      0    M5     69.516
146    RX1    1          phy_rx_cad1      1    M5     70.044
147    RX1    1          phy_rx_cad1      2    M5     70.524
148    RX1    1          phy_rx_cad1      3    M5     71.004
149    RX1    1          phy_rx_cad1      4    M5     71.532
150    RX1    1          phy_rx_cad1      5    M5     72.012
151    RX1    1          phy_rx_cad1      6    M5     72.492
152    RX1    1          phy_rx_cad1      7    M5     73.020
153    RX1    1          phy_rx_cad1      8    M5     73.500
154    RX1    1          phy_rx_cad1      9    M5     73.980
155    RX1    1          phy_rx_cad1      10   M5     74.508
156    RX1    1          phy_rx_cad1      11   M5     74.988
157    RX1    1          phy_rx_cad1      12   M5     75.468
158    RX1    1          phy_rx_cad1      13   M5     75.996
159    RX1    1          phy_rx_cad1      14   M5     76.476
160    RX1    1          phy_rx_cad1      15   M5     76.956
161    RX1    1          phy_rx_cad1      16   M5     77.484
162    RX1    1          phy_rx_cad1      17   M5     77.964
163    RX1    1          phy_rx_cad1      18   M5     78.444
164    RX1    1          phy_rx_cad1      19   M5     78.972
165    RX1    1          phy_rx_cad1      20   M5     79.452
166    RX1    1          phy_rx_cad1      21   M5     79.932
167    RX1    1          phy_rx_cad1      22   M5     80.460
168    RX1    1          phy_rx_cad1      23   M5     80.940
169    RX1    1          phy_rx_cad1      24   M5     81.420
170    RX1    1          phy_rx_cad1      25   M5     81.948
171    RX1    1          phy_rx_cad1      26   M5     82.428
172    RX1    1          phy_rx_cad1      27   M5     82.908
173    RX1    1          phy_rx_cad1      28   M5     83.436
174    RX1    1          phy_rx_cad1      29   M5     83.916
175    RX1    1          phy_rx_cad1      30   M5     84.396
176    RX1    1          phy_rx_cad1      31   M5     84.924
177    RX1    1          phy_rx_ctl1      0    M5     85.404
178    RX1    1          phy_rx_ctl1      1    M5     85.884
179    RX1    1          phy_rx_ctl1      2    M5     86.412
180    RX1    1          phy_rx_ctl1      3    M5     86.892
181    RX1    1          phy_rx_ctl1      4    M5     87.372
182    RX1    1          phy_rx_ctl1      5    M5     87.900
183    RX1    1          phy_rx_ctl1      6    M5     88.380
184    RX1    1          phy_rx_ctl1      7    M5     88.860
185    RX1    1          phy_rx_clk1      -    M5     89.388
186    RX1    1          phy_rx_cad1      32   M5     89.868
187    RX1    1          phy_rx_cad1      33   M5     90.348
188    RX1    1          phy_rx_cad1      34   M5     90.876
189    RX1    1          phy_rx_cad1      35   M5     91.356
190    RX1    1          phy_rx_cad1      36   M5     91.836
191    RX1    1          phy_rx_cad1      37   M5     92.364
192    RX1    1          phy_rx_cad1      38   M5     92.844
193    RX1    1          phy_rx_cad1      39   M5     93.324
194    RX1    1          phy_rx_cad1      40   M5     93.852
195    RX1    1          phy_rx_cad1      41   M5     94.332
196    RX1    1          phy_rx_cad1      42   M5     94.812
197    RX1    1          phy_rx_cad1      43   M5     95.340
198    RX1    1          phy_rx_cad1      44   M5     95.820
199    RX1    1          phy_rx_cad1      45   M5     96.300
200    RX1    1          phy_rx_cad1      46   M5     96.828
201    RX1    1          phy_rx_cad1      47   M5     97.308
202    RX1    1          phy_rx_cad1      48   M5     97.788
203    RX1    1          phy_rx_cad1      49   M5     98.316
204    RX1    1          phy_rx_cad1      50   M5     98.796
205    RX1    1          phy_rx_cad1      51   M5     99.276
206    RX1    1          phy_rx_cad1      52   M5     99.804
207    RX1    1          phy_rx_cad1      53   M5     100.284
208    RX1    1          phy_rx_cad1      54   M5     100.764
209    RX1    1          phy_rx_cad1      55   M5     101.292
210    RX1    1          phy_rx_cad1      56   M5     101.772
211    RX1    1          phy_rx_cad1      57   M5     102.252
212    RX1    1          phy_rx_cad1      58   M5     102.780
213    RX1    1          phy_rx_cad1      59   M5     103.260
214    RX1    1          phy_rx_cad1      60   M5     103.740
215    RX1    1          phy_rx_cad1      61   M5     104.268
216    RX1    1          phy_rx_cad1      62   M5     104.748
217    RX1    1          phy_rx_cad1      63   M5     105.228
218    TX1    1          phy_tx_cad1      0    M5     105.708
219    TX1    1          phy_tx_cad1      1    M5     106.092
220    TX1    1          phy_tx_cad1      2    M5     106.524
221    TX1    1          phy_tx_cad1      3    M5     106.908
222    TX1    1          phy_tx_cad1      4    M5     107.340
223    TX1    1          phy_tx_cad1      5    M5     107.724
224    TX1    1          phy_tx_cad1      6    M5     108.156
225    TX1    1          phy_tx_cad1      7    M5     108.540
226    TX1    1          phy_tx_cad1      8    M5     108.972
227    TX1    1          phy_tx_cad1      9    M5     109.356
228    TX1    1          phy_tx_cad1      10   M5     109.740
229    TX1    1          phy_tx_cad1      11   M5     110.172
230    TX1    1          phy_tx_cad1      12   M5     110.556
231    TX1    1          phy_tx_cad1      13   M5     110.988
232    TX1    1          phy_tx_cad1      14   M5     111.372
233    TX1    1          phy_tx_cad1      15   M5     111.804
234    TX1    1          phy_tx_cad1      16   M5     112.188
235    TX1    1          phy_tx_cad1      17   M5     112.620
236    TX1    1          phy_tx_cad1      18   M5     113.004
237    TX1    1          phy_tx_cad1      19   M5     113.436
238    TX1    1          phy_tx_cad1      20   M5     113.820
239    TX1    1          phy_tx_cad1      21   M5     114.252
240    TX1    1          phy_tx_cad1      22   M5     114.636
241    TX1    1          phy_tx_cad1      23   M5     115.020
242    TX1    1          phy_tx_cad1      24   M5     115.452
243    TX1    1          phy_tx_cad1      25   M5     115.836
244    TX1    1          phy_tx_cad1      26   M5     116.268
245    TX1    1          phy_tx_cad1      27   M5     116.652
246    TX1    1          phy_tx_cad1      28   M5     117.084
247    TX1    1          phy_tx_cad1      29   M5     117.468
248    TX1    1          phy_tx_cad1      30   M5     117.900
249    TX1    1          phy_tx_cad1      31   M5     118.284
250    TX1    1          phy_tx_ctl1      0    M5     118.716
251    TX1    1          phy_tx_ctl1      1    M5     119.100
252    TX1    1          phy_tx_ctl1      2    M5     119.532
253    TX1    1          phy_tx_ctl1      3    M5     119.916
254    TX1    1          phy_tx_ctl1      4    M5     120.300
255    TX1    1          phy_tx_ctl1      5    M5     120.732
256    TX1    1          phy_tx_ctl1      6    M5     121.116
257    TX1    1          phy_tx_ctl1      7    M5     121.548
258    TX1    1          phy_tx_cad1      32   M5     121.932
259    TX1    1          phy_tx_cad1      33   M5     122.364
260    TX1    1          phy_tx_cad1      34   M5     122.748
261    TX1    1          phy_tx_cad1      35   M5     123.180
262    TX1    1          phy_tx_cad1      36   M5     123.564
263    TX1    1          phy_tx_cad1      37   M5     123.996
264    TX1    1          phy_tx_cad1      38   M5     124.380
265    TX1    1          phy_tx_cad1      39   M5     124.812
266    TX1    1          phy_tx_cad1      40   M5     125.196
267    TX1    1          phy_tx_cad1      41   M5     125.580
268    TX1    1          phy_tx_cad1      42   M5     126.012
269    TX1    1          phy_tx_cad1      43   M5     126.396
270    TX1    1          phy_tx_cad1      44   M5     126.828
271    TX1    1          phy_tx_cad1      45   M5     127.212
272    TX1    1          phy_tx_cad1      46   M5     127.644
273    TX1    1          phy_tx_cad1      47   M5     128.028
274    TX1    1          phy_tx_cad1      48   M5     128.460
275    TX1    1          phy_tx_cad1      49   M5     128.844
276    TX1    1          phy_tx_cad1      50   M5     129.276
277    TX1    1          phy_tx_cad1      51   M5     129.660
278    TX1    1          phy_tx_cad1      52   M5     130.092
279    TX1    1          phy_tx_cad1      53   M5     130.476
280    TX1    1          phy_tx_cad1      54   M5     130.860
281    TX1    1          phy_tx_cad1      55   M5     131.292
282    TX1    1          phy_tx_cad1      56   M5     131.676
283    TX1    1          phy_tx_cad1      57   M5     132.108
284    TX1    1          phy_tx_cad1      58   M5     132.492
285    TX1    1          phy_tx_cad1      59   M5     132.924
286    TX1    1          phy_tx_cad1      60   M5     133.308
287    TX1    1          phy_tx_cad1      61   M5     133.740
288    TX1    1          phy_tx_cad1      62   M5     134.124
289    TX1    1          phy_tx_cad1      63   M5     134.556
290    SB     sideband   phy_sb_rx_en     0    M5     135.228
291    SB     sideband   phy_sb_rx_en     1    M5     136.188
292    SB     sideband   phy_sb_rx_en     2    M5     137.148
293    SB     sideband   phy_sb_rx_en     3    M5     138.108
294    SB     sideband   phy_sb_tx_en     0    M5     139.068
295    SB     sideband   phy_sb_tx_en     1    M5     140.028
296    SB     sideband   phy_sb_tx_en     2    M5     140.988
297    SB     sideband   phy_sb_tx_en     3    M5     141.948
298    SB     sideband   phy_sb_freq_sel  0    M5     142.908
299    SB     sideband   phy_sb_freq_sel  1    M5     143.868
300    SB     sideband   phy_sb_freq_sel  2    M5     144.828
301    SB     sideband   phy_sb_freq_sel  3    M5     145.788
302    SB     sideband   phy_sb_freq_req  -    M5     146.748
303    SB     sideband   phy_tx_clk       -    M5     147.708
304    SB     sideband   phy_sb_freq_ack  -    M5     148.668
305    SB     sideband   phy_sb_rx_lock   0    M5     149.628
306    SB     sideband   phy_sb_rx_lock   1    M5     150.588
307    SB     sideband   phy_sb_rx_lock   2    M5     151.548
308    SB     sideband   phy_sb_rx_lock   3    M5     152.508
309    SB     sideband   phy_sb_tx_lock   -    M5     153.468
310    SB     sideband   phy_rst_n        -    M5     154.428
311    RX2    2          phy_rx_cad2      0    M5     155.148
312    RX2    2          phy_rx_cad2      1    M5     155.676
313    RX2    2          phy_rx_cad2      2    M5     156.204
314    RX2    2          phy_rx_cad2      3    M5     156.732
315    RX2    2          phy_rx_cad2      4    M5     157.260
316    RX2    2          phy_rx_cad2      5    M5     157.788
317    RX2    2          phy_rx_cad2      6    M5     158.316
318    RX2    2          phy_rx_cad2      7    M5     158.844
319    RX2    2          phy_rx_cad2      8    M5     159.324
320    RX2    2          phy_rx_cad2      9    M5     159.852
321    RX2    2          phy_rx_cad2      10   M5     160.380
322    RX2    2          phy_rx_cad2      11   M5     160.908
323    RX2    2          phy_rx_cad2      12   M5     161.436
324    RX2    2          phy_rx_cad2      13   M5     161.964
325    RX2    2          phy_rx_cad2      14   M5     162.492
326    RX2    2          phy_rx_cad2      15   M5     163.020
327    RX2    2          phy_rx_cad2      16   M5     163.548
328    RX2    2          phy_rx_cad2      17   M5     164.076
329    RX2    2          phy_rx_cad2      18   M5     164.556
330    RX2    2          phy_rx_cad2      19   M5     165.084
331    RX2    2          phy_rx_cad2      20   M5     165.612
332    RX2    2          phy_rx_cad2      21   M5     166.140
333    RX2    2          phy_rx_cad2      22   M5     166.668
334    RX2    2          phy_rx_cad2      23   M5     167.196
335    RX2    2          phy_rx_cad2      24   M5     167.724
336    RX2    2          phy_rx_cad2      25   M5     168.252
337    RX2    2          phy_rx_cad2      26   M5     168.780
338    RX2    2          phy_rx_cad2      27   M5     169.260
339    RX2    2          phy_rx_cad2      28   M5     169.788
340    RX2    2          phy_rx_cad2      29   M5     170.316
341    RX2    2          phy_rx_cad2      30   M5     170.844
342    RX2    2          phy_rx_cad2      31   M5     171.372
343    RX2    2          phy_rx_ctl2      0    M5     171.900
344    RX2    2          phy_rx_ctl2      1    M5     172.428
345    RX2    2          phy_rx_ctl2      2    M5     172.956
346    RX2    2          phy_rx_ctl2      3    M5     173.484
347    RX2    2          phy_rx_ctl2      4    M5     173.964
348    RX2    2          phy_rx_ctl2      5    M5     174.492
349    RX2    2          phy_rx_ctl2      6    M5     175.020
350    RX2    2          phy_rx_ctl2      7    M5     175.548
351    RX2    2          phy_rx_clk2      -    M5     176.076
352    RX2    2          phy_rx_cad2      32   M5     176.604
353    RX2    2          phy_rx_cad2      33   M5     177.132
354    RX2    2          phy_rx_cad2      34   M5     177.660
355    RX2    2          phy_rx_cad2      35   M5     178.188
356    RX2    2          phy_rx_cad2      36   M5     178.716
357    RX2    2          phy_rx_cad2      37   M5     179.196
358    RX2    2          phy_rx_cad2      38   M5     179.724
359    RX2    2          phy_rx_cad2      39   M5     180.252
360    RX2    2          phy_rx_cad2      40   M5     180.780
361    RX2    2          phy_rx_cad2      41   M5     181.308
362    RX2    2          phy_rx_cad2      42   M5     181.836
363    RX2    2          phy_rx_cad2      43   M5     182.364
364    RX2    2          phy_rx_cad2      44   M5     182.892
365    RX2    2          phy_rx_cad2      45   M5     183.420
366    RX2    2          phy_rx_cad2      46   M5     183.900
367    RX2    2          phy_rx_cad2      47   M5     184.428
368    RX2    2          phy_rx_cad2      48   M5     184.956
369    RX2    2          phy_rx_cad2      49   M5     185.484
370    RX2    2          phy_rx_cad2      50   M5     186.012
371    RX2    2          phy_rx_cad2      51   M5     186.540
372    RX2    2          phy_rx_cad2      52   M5     187.068
373    RX2    2          phy_rx_cad2      53   M5     187.596
374    RX2    2          phy_rx_cad2      54   M5     188.124
375    RX2    2          phy_rx_cad2      55   M5     188.604
376    RX2    2          phy_rx_cad2      56   M5     189.132
377    RX2    2          phy_rx_cad2      57   M5     189.660
378    RX2    2          phy_rx_cad2      58   M5     190.188
379    RX2    2          phy_rx_cad2      59   M5     190.716
380    RX2    2          phy_rx_cad2      60   M5     191.244
381    RX2    2          phy_rx_cad2      61   M5     191.772
382    RX2    2          phy_rx_cad2      62   M5     192.300
383    RX2    2          phy_rx_cad2      63   M5     192.828
384    TX2    2          phy_tx_cad2      0    M5     193.260
385    TX2    2          phy_tx_cad2      1    M5     193.692
386    TX2    2          phy_tx_cad2      2    M5     194.076
387    TX2    2          phy_tx_cad2      3    M5     194.508
388    TX2    2          phy_tx_cad2      4    M5     194.892
389    TX2    2          phy_tx_cad2      5    M5     195.324
390    TX2    2          phy_tx_cad2      6    M5     195.708
391    TX2    2          phy_tx_cad2      7    M5     196.140
392    TX2    2          phy_tx_cad2      8    M5     196.524
393    TX2    2          phy_tx_cad2      9    M5     196.956
394    TX2    2          phy_tx_cad2      10   M5     197.340
395    TX2    2          phy_tx_cad2      11   M5     197.724
396    TX2    2          phy_tx_cad2      12   M5     198.156
397    TX2    2          phy_tx_cad2      13   M5     198.540
398    TX2    2          phy_tx_cad2      14   M5     198.972
399    TX2    2          phy_tx_cad2      15   M5     199.356
400    TX2    2          phy_tx_cad2      16   M5     199.788
401    TX2    2          phy_tx_cad2      17   M5     200.172
402    TX2    2          phy_tx_cad2      18   M5     200.604
403    TX2    2          phy_tx_cad2      19   M5     200.988
404    TX2    2          phy_tx_cad2      20   M5     201.420
405    TX2    2          phy_tx_cad2      21   M5     201.804
406    TX2    2          phy_tx_cad2      22   M5     202.236
407    TX2    2          phy_tx_cad2      23   M5     202.620
408    TX2    2          phy_tx_cad2      24   M5     203.052
409    TX2    2          phy_tx_cad2      25   M5     203.436
410    TX2    2          phy_tx_cad2      26   M5     203.868
411    TX2    2          phy_tx_cad2      27   M5     204.252
412    TX2    2          phy_tx_cad2      28   M5     204.636
413    TX2    2          phy_tx_cad2      29   M5     205.068
414    TX2    2          phy_tx_cad2      30   M5     205.452
415    TX2    2          phy_tx_cad2      31   M5     205.884
416    TX2    2          phy_tx_ctl2      0    M5     206.268
417    TX2    2          phy_tx_ctl2      1    M5     206.700
418    TX2    2          phy_tx_ctl2      2    M5     207.084
419    TX2    2          phy_tx_ctl2      3    M5     207.516
420    TX2    2          phy_tx_ctl2      4    M5     207.900
421    TX2    2          phy_tx_ctl2      5    M5     208.332
422    TX2    2          phy_tx_ctl2      6    M5     208.716
423    TX2    2          phy_tx_ctl2      7    M5     209.148
424    TX2    2          phy_tx_cad2      32   M5     209.532
425    TX2    2          phy_tx_cad2      33   M5     209.964
426    TX2    2          phy_tx_cad2      34   M5     210.348
427    TX2    2          phy_tx_cad2      35   M5     210.780
428    TX2    2          phy_tx_cad2      36   M5     211.164
429    TX2    2          phy_tx_cad2      37   M5     211.548
430    TX2    2          phy_tx_cad2      38   M5     211.980
431    TX2    2          phy_tx_cad2      39   M5     212.364
432    TX2    2          phy_tx_cad2      40   M5     212.796
433    TX2    2          phy_tx_cad2      41   M5     213.180
434    TX2    2          phy_tx_cad2      42   M5     213.612
435    TX2    2          phy_tx_cad2      43   M5     213.996
436    TX2    2          phy_tx_cad2      44   M5     214.428
437    TX2    2          phy_tx_cad2      45   M5     214.812
438    TX2    2          phy_tx_cad2      46   M5     215.244
439    TX2    2          phy_tx_cad2      47   M5     215.628
440    TX2    2          phy_tx_cad2      48   M5     216.060
441    TX2    2          phy_tx_cad2      49   M5     216.444
442    TX2    2          phy_tx_cad2      50   M5     216.876
443    TX2    2          phy_tx_cad2      51   M5     217.260
444    TX2    2          phy_tx_cad2      52   M5     217.692
445    TX2    2          phy_tx_cad2      53   M5     218.076
446    TX2    2          phy_tx_cad2      54   M5     218.460
447    TX2    2          phy_tx_cad2      55   M5     218.892
448    TX2    2          phy_tx_cad2      56   M5     219.276
449    TX2    2          phy_tx_cad2      57   M5     219.708
450    TX2    2          phy_tx_cad2      58   M5     220.092
451    TX2    2          phy_tx_cad2      59   M5     220.524
452    TX2    2          phy_tx_cad2      60   M5     220.908
453    TX2    2          phy_tx_cad2      61   M5     221.340
454    TX2    2          phy_tx_cad2      62   M5     221.724
455    TX2    2          phy_tx_cad2      63   M5     222.156
456    RX3    3          phy_rx_cad3      0    M5     222.588
457    RX3    3          phy_rx_cad3      1    M5     223.068
458    RX3    3          phy_rx_cad3      2    M5     223.596
459    RX3    3          phy_rx_cad3      3    M5     224.076
460    RX3    3          phy_rx_cad3      4    M5     224.556
461    RX3    3          phy_rx_cad3      5    M5     225.084
462    RX3    3          phy_rx_cad3      6    M5     225.564
463    RX3    3          phy_rx_cad3      7    M5     226.092
464    RX3    3          phy_rx_cad3      8    M5     226.572
465    RX3    3          phy_rx_cad3      9    M5     227.052
466    RX3    3          phy_rx_cad3      10   M5     227.580
467    RX3    3          phy_rx_cad3      11   M5     228.060
468    RX3    3          phy_rx_cad3      12   M5     228.540
469    RX3    3          phy_rx_cad3      13   M5     229.068
470    RX3    3          phy_rx_cad3      14   M5     229.548
471    RX3    3          phy_rx_cad3      15   M5     230.028
472    RX3    3          phy_rx_cad3      16   M5     230.556
473    RX3    3          phy_rx_cad3      17   M5     231.036
474    RX3    3          phy_rx_cad3      18   M5     231.516
475    RX3    3          phy_rx_cad3      19   M5     232.044
476    RX3    3          phy_rx_cad3      20   M5     232.524
477    RX3    3          phy_rx_cad3      21   M5     233.004
478    RX3    3          phy_rx_cad3      22   M5     233.532
479    RX3    3          phy_rx_cad3      23   M5     234.012
480    RX3    3          phy_rx_cad3      24   M5     234.492
481    RX3    3          phy_rx_cad3      25   M5     235.020
482    RX3    3          phy_rx_cad3      26   M5     235.500
483    RX3    3          phy_rx_cad3      27   M5     235.980
484    RX3    3          phy_rx_cad3      28   M5     236.508
485    RX3    3          phy_rx_cad3      29   M5     236.988
486    RX3    3          phy_rx_cad3      30   M5     237.468
487    RX3    3          phy_rx_cad3      31   M5     237.996
488    RX3    3          phy_rx_ctl3      0    M5     238.476
489    RX3    3          phy_rx_ctl3      1    M5     238.956
490    RX3    3          phy_rx_ctl3      2    M5     239.484
491    RX3    3          phy_rx_ctl3      3    M5     239.964
492    RX3    3          phy_rx_ctl3      4    M5     240.444
493    RX3    3          phy_rx_ctl3      5    M5     240.972
494    RX3    3          phy_rx_ctl3      6    M5     241.452
495    RX3    3          phy_rx_ctl3      7    M5     241.932
496    RX3    3          phy_rx_clk3      -    M5     242.460
497    RX3    3          phy_rx_cad3      32   M5     242.940
498    RX3    3          phy_rx_cad3      33   M5     243.420
499    RX3    3          phy_rx_cad3      34   M5     243.948
500    RX3    3          phy_rx_cad3      35   M5     244.428
501    RX3    3          phy_rx_cad3      36   M5     244.908
502    RX3    3          phy_rx_cad3      37   M5     245.436
503    RX3    3          phy_rx_cad3      38   M5     245.916
504    RX3    3          phy_rx_cad3      39   M5     246.396
505    RX3    3          phy_rx_cad3      40   M5     246.924
506    RX3    3          phy_rx_cad3      41   M5     247.404
507    RX3    3          phy_rx_cad3      42   M5     247.884
508    RX3    3          phy_rx_cad3      43   M5     248.412
509    RX3    3          phy_rx_cad3      44   M5     248.892
510    RX3    3          phy_rx_cad3      45   M5     249.420
511    RX3    3          phy_rx_cad3      46   M5     249.900
512    RX3    3          phy_rx_cad3      47   M5     250.380
513    RX3    3          phy_rx_cad3      48   M5     250.908
514    RX3    3          phy_rx_cad3      49   M5     251.388
515    RX3    3          phy_rx_cad3      50   M5     251.868
516    RX3    3          phy_rx_cad3      51   M5     252.396
517    RX3    3          phy_rx_cad3      52   M5     252.876
518    RX3    3          phy_rx_cad3      53   M5     253.356
519    RX3    3          phy_rx_cad3      54   M5     253.884
520    RX3    3          phy_rx_cad3      55   M5     254.364
521    RX3    3          phy_rx_cad3      56   M5     254.844
522    RX3    3          phy_rx_cad3      57   M5     255.372
523    RX3    3          phy_rx_cad3      58   M5     255.852
524    RX3    3          phy_rx_cad3      59   M5     256.332
525    RX3    3          phy_rx_cad3      60   M5     256.860
526    RX3    3          phy_rx_cad3      61   M5     257.340
527    RX3    3          phy_rx_cad3      62   M5     257.820
528    RX3    3          phy_rx_cad3      63   M5     258.348
529    TX3    3          phy_tx_cad3      0    M5     258.780
530    TX3    3          phy_tx_cad3      1    M5     259.164
531    TX3    3          phy_tx_cad3      2    M5     259.596
532    TX3    3          phy_tx_cad3      3    M5     259.980
533    TX3    3          phy_tx_cad3      4    M5     260.412
534    TX3    3          phy_tx_cad3      5    M5     260.796
535    TX3    3          phy_tx_cad3      6    M5     261.180
536    TX3    3          phy_tx_cad3      7    M5     261.612
537    TX3    3          phy_tx_cad3      8    M5     261.996
538    TX3    3          phy_tx_cad3      9    M5     262.428
539    TX3    3          phy_tx_cad3      10   M5     262.812
540    TX3    3          phy_tx_cad3      11   M5     263.196
541    TX3    3          phy_tx_cad3      12   M5     263.628
542    TX3    3          phy_tx_cad3      13   M5     264.012
543    TX3    3          phy_tx_cad3      14   M5     264.444
544    TX3    3          phy_tx_cad3      15   M5     264.828
545    TX3    3          phy_tx_cad3      16   M5     265.212
546    TX3    3          phy_tx_cad3      17   M5     265.644
547    TX3    3          phy_tx_cad3      18   M5     266.028
548    TX3    3          phy_tx_cad3      19   M5     266.460
549    TX3    3          phy_tx_cad3      20   M5     266.844
550    TX3    3          phy_tx_cad3      21   M5     267.228
551    TX3    3          phy_tx_cad3      22   M5     267.660
552    TX3    3          phy_tx_cad3      23   M5     268.044
553    TX3    3          phy_tx_cad3      24   M5     268.476
554    TX3    3          phy_tx_cad3      25   M5     268.860
555    TX3    3          phy_tx_cad3      26   M5     269.244
556    TX3    3          phy_tx_cad3      27   M5     269.676
557    TX3    3          phy_tx_cad3      28   M5     270.060
558    TX3    3          phy_tx_cad3      29   M5     270.492
559    TX3    3          phy_tx_cad3      30   M5     270.876
560    TX3    3          phy_tx_cad3      31   M5     271.260
561    TX3    3          phy_tx_ctl3      0    M5     271.692
562    TX3    3          phy_tx_ctl3      1    M5     272.076
563    TX3    3          phy_tx_ctl3      2    M5     272.508
564    TX3    3          phy_tx_ctl3      3    M5     272.892
565    TX3    3          phy_tx_ctl3      4    M5     273.276
566    TX3    3          phy_tx_ctl3      5    M5     273.708
567    TX3    3          phy_tx_ctl3      6    M5     274.092
568    TX3    3          phy_tx_ctl3      7    M5     274.524
569    TX3    3          phy_tx_cad3      32   M5     274.908
570    TX3    3          phy_tx_cad3      33   M5     275.292
571    TX3    3          phy_tx_cad3      34   M5     275.724
572    TX3    3          phy_tx_cad3      35   M5     276.108
573    TX3    3          phy_tx_cad3      36   M5     276.540
574    TX3    3          phy_tx_cad3      37   M5     276.924
575    TX3    3          phy_tx_cad3      38   M5     277.308
576    TX3    3          phy_tx_cad3      39   M5     277.740
577    TX3    3          phy_tx_cad3      40   M5     278.124
578    TX3    3          phy_tx_cad3      41   M5     278.556
579    TX3    3          phy_tx_cad3      42   M5     278.940
580    TX3    3          phy_tx_cad3      43   M5     279.324
581    TX3    3          phy_tx_cad3      44   M5     279.756
582    TX3    3          phy_tx_cad3      45   M5     280.140
583    TX3    3          phy_tx_cad3      46   M5     280.572
584    TX3    3          phy_tx_cad3      47   M5     280.956
585    TX3    3          phy_tx_cad3      48   M5     281.340
586    TX3    3          phy_tx_cad3      49   M5     281.772
587    TX3    3          phy_tx_cad3      50   M5     282.156
588    TX3    3          phy_tx_cad3      51   M5     282.588
589    TX3    3          phy_tx_cad3      52   M5     282.972
590    TX3    3          phy_tx_cad3      53   M5     283.356
591    TX3    3          phy_tx_cad3      54   M5     283.788
592    TX3    3          phy_tx_cad3      55   M5     284.172
593    TX3    3          phy_tx_cad3      56   M5     284.604
594    TX3    3          phy_tx_cad3      57   M5     284.988
595    TX3    3          phy_tx_cad3      58   M5     285.372
596    TX3    3          phy_tx_cad3      59   M5     285.804
597    TX3    3          phy_tx_cad3      60   M5     286.188
598    TX3    3          phy_tx_cad3      61   M5     286.620
599    TX3    3          phy_tx_cad3      62   M5     287.004
600    TX3    3          phy_tx_cad3      63   M5     287.388
=====  =====  =========  ===============  ===  =====  =======

.. end pin table
