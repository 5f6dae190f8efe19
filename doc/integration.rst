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
the routed design of run 013 and, for the latencies, on the RTL and routed
netlist of the same commit in the sustained run of the testbench.

=====================================  ==================  ==============================================
Figure                                 Target              Measured
=====================================  ==================  ==============================================
core insertion delay, worst corner     at most 380 ps      369.7 ps at SS (``make check-clock``, run 013)
core skew, worst corner                at most 60 ps       56.1 ps at SS (``make check-clock``, run 013)
``fab_`` port register clock arrival   340 to 380 ps       344 to 367 ps at SS (``make check-clock``, run 013)
receive latency                        at most 12 cycles   8 cycles, RTL and routed netlist (run 013)
replay latency                         at most 16 cycles   15 cycles, RTL and routed netlist (run 013)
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
and M9 at a 21.6 um pitch, and its supply pins are its 13 VDD and 14 VSS
straps on M9, 1.6 um wide, which run the full height of the core. M8 and M9
are the chip's power layers. The block's M8 straps are obstructions in its
abstract, and the chip connects its bumps or its own grid to the M9 straps.

The block's static IR drop, measured from the assumed bump sites down to
every cell and macro pin, is held within 3% of the supply per rail (19 mV at
0.63 V). The drops of the levels add, so that 3% is the share of the chip's
drop budget that the block takes. If the chip allows a drop of B% from the
package to every cell, the chip's own grid, bumps and package above the
block's M9 straps must stay within B - 3% over the block. The block assumes
a 50 um bump pitch for each rail with 16 um pads (specification, section
9.3). A chip with sparser supply bumps over the block must run the block's
drop analysis again with its own sites. The sign-off run on run 013 read
1.52% on VDD and 1.62% on VSS, within the block's share.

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

The ``fab_`` and ``ring_`` budgets count from a reference register inside the
block, which a model cannot hold, so the read-back compares those ports only
approximately, and the release record gives the figures. The chip times them
against its own registers. The ``fab_`` inputs have the least hold slack of
the block's ports (10.5 ps at FF in sign-off), so the chip should confirm
hold there with the block's netlist and SPEF as well.

-------------------------------
9  SRAM estimates
-------------------------------

The kit's SRAMs have abstract views only, with one typical timing view and
no layout. The figures below therefore are estimates.

* Every path into or out of an SRAM, at every corner. The constraints derate
  the SRAMs' typical view by 10% each way.
* The macro power of 2.5 mW for each 256-word macro and 1.5 mW for each
  128x64 macro, 54 mW for the 28 macros, and with it the static IR drop,
  whose worst points lie at the receive SRAMs.
* The GDS and the DRC and LVS checks, which see the SRAMs as outlines.
* The replay latency, whose path reads a retry SRAM, as far as it rests on
  the SRAM's one-cycle read.

-------------------------------
10  PHY pin table
-------------------------------

The table lists every pin of the south edge from west to east, with its
group, byte lane, port, bit, layer and the x position of its centre. It is
generated, not edited: ``make pin-table`` rewrites it from the routed DEF and
checks the order.

.. begin pin table

The table below is written by ``scripts/pin_table.py`` from the routed layout of run 013.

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
15     RX0    0          phy_rx_cad0      15   M5     9.420
16     RX0    0          phy_rx_cad0      16   M5     9.996
17     RX0    0          phy_rx_cad0      17   M5     10.524
18     RX0    0          phy_rx_cad0      18   M5     11.052
19     RX0    0          phy_rx_cad0      19   M5     11.580
20     RX0    0          phy_rx_cad0      20   M5     12.156
21     RX0    0          phy_rx_cad0      21   M5     12.684
22     RX0    0          phy_rx_cad0      22   M5     13.212
23     RX0    0          phy_rx_cad0      23   M5     13.740
24     RX0    0          phy_rx_cad0      24   M5     14.316
25     RX0    0          phy_rx_cad0      25   M5     14.844
26     RX0    0          phy_rx_cad0      26   M5     15.372
27     RX0    0          phy_rx_cad0      27   M5     15.900
28     RX0    0          phy_rx_cad0      28   M5     16.476
29     RX0    0          phy_rx_cad0      29   M5     17.004
30     RX0    0          phy_rx_cad0      30   M5     17.532
31     RX0    0          phy_rx_cad0      31   M5     18.060
32     RX0    0          phy_rx_ctl0      0    M5     18.636
33     RX0    0          phy_rx_ctl0      1    M5     19.164
34     RX0    0          phy_rx_ctl0      2    M5     19.692
35     RX0    0          phy_rx_ctl0      3    M5     20.220
36     RX0    0          phy_rx_ctl0      4    M5     20.796
37     RX0    0          phy_rx_ctl0      5    M5     21.324
38     RX0    0          phy_rx_ctl0      6    M5     21.852
39     RX0    0          phy_rx_ctl0      7    M5     22.380
40     RX0    0          phy_rx_clk0      -    M5     22.956
41     RX0    0          phy_rx_cad0      32   M5     23.484
42     RX0    0          phy_rx_cad0      33   M5     24.012
43     RX0    0          phy_rx_cad0      34   M5     24.540
44     RX0    0          phy_rx_cad0      35   M5     25.068
45     RX0    0          phy_rx_cad0      36   M5     25.644
46     RX0    0          phy_rx_cad0      37   M5     26.172
47     RX0    0          phy_rx_cad0      38   M5     26.700
48     RX0    0          phy_rx_cad0      39   M5     27.228
49     RX0    0          phy_rx_cad0      40   M5     27.804
50     RX0    0          phy_rx_cad0      41   M5     28.332
51     RX0    0          phy_rx_cad0      42   M5     28.860
52     RX0    0          phy_rx_cad0      43   M5     29.388
53     RX0    0          phy_rx_cad0      44   M5     29.964
54     RX0    0          phy_rx_cad0      45   M5     30.492
55     RX0    0          phy_rx_cad0      46   M5     31.020
56     RX0    0          phy_rx_cad0      47   M5     31.548
57     RX0    0          phy_rx_cad0      48   M5     32.124
58     RX0    0          phy_rx_cad0      49   M5     32.652
59     RX0    0          phy_rx_cad0      50   M5     33.180
60     RX0    0          phy_rx_cad0      51   M5     33.708
61     RX0    0          phy_rx_cad0      52   M5     34.284
62     RX0    0          phy_rx_cad0      53   M5     34.812
63     RX0    0          phy_rx_cad0      54   M5     35.340
64     RX0    0          phy_rx_cad0      55   M5     35.868
65     RX0    0          phy_rx_cad0      56   M5     36.444
66     RX0    0          phy_rx_cad0      57   M5     36.972
67     RX0    0          phy_rx_cad0      58   M5     37.500
68     RX0    0          phy_rx_cad0      59   M5     38.028
69     RX0    0          phy_rx_cad0      60   M5     38.604
70     RX0    0          phy_rx_cad0      61   M5     39.132
71     RX0    0          phy_rx_cad0      62   M5     39.660
72     RX0    0          phy_rx_cad0      63   M5     40.188
73     TX0    0          phy_tx_cad0      0    M5     40.668
74     TX0    0          phy_tx_cad0      1    M5     41.052
75     TX0    0          phy_tx_cad0      2    M5     41.484
76     TX0    0          phy_tx_cad0      3    M5     41.868
77     TX0    0          phy_tx_cad0      4    M5     42.252
78     TX0    0          phy_tx_cad0      5    M5     42.684
79     TX0    0          phy_tx_cad0      6    M5     43.068
80     TX0    0          phy_tx_cad0      7    M5     43.452
81     TX0    0          phy_tx_cad0      8    M5     43.884
82     TX0    0          phy_tx_cad0      9    M5     44.268
83     TX0    0          phy_tx_cad0      10   M5     44.652
84     TX0    0          phy_tx_cad0      11   M5     45.084
85     TX0    0          phy_tx_cad0      12   M5     45.468
86     TX0    0          phy_tx_cad0      13   M5     45.852
87     TX0    0          phy_tx_cad0      14   M5     46.284
88     TX0    0          phy_tx_cad0      15   M5     46.668
89     TX0    0          phy_tx_cad0      16   M5     47.052
90     TX0    0          phy_tx_cad0      17   M5     47.484
91     TX0    0          phy_tx_cad0      18   M5     47.868
92     TX0    0          phy_tx_cad0      19   M5     48.252
93     TX0    0          phy_tx_cad0      20   M5     48.684
94     TX0    0          phy_tx_cad0      21   M5     49.068
95     TX0    0          phy_tx_cad0      22   M5     49.452
96     TX0    0          phy_tx_cad0      23   M5     49.884
97     TX0    0          phy_tx_cad0      24   M5     50.268
98     TX0    0          phy_tx_cad0      25   M5     50.652
99     TX0    0          phy_tx_cad0      26   M5     51.084
100    TX0    0          phy_tx_cad0      27   M5     51.468
101    TX0    0          phy_tx_cad0      28   M5     51.852
102    TX0    0          phy_tx_cad0      29   M5     52.284
103    TX0    0          phy_tx_cad0      30   M5     52.668
104    TX0    0          phy_tx_cad0      31   M5     53.052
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
163    RX1    1          phy_rx_cad1      18   M5     78.492
164    RX1    1          phy_rx_cad1      19   M5     78.972
165    RX1    1          phy_rx_cad1      20   M5     79.452
166    RX1    1          phy_rx_cad1      21   M5     79.980
167    RX1    1          phy_rx_cad1      22   M5     80.460
168    RX1    1          phy_rx_cad1      23   M5     80.940
169    RX1    1          phy_rx_cad1      24   M5     81.468
170    RX1    1          phy_rx_cad1      25   M5     81.948
171    RX1    1          phy_rx_cad1      26   M5     82.428
172    RX1    1          phy_rx_cad1      27   M5     82.956
173    RX1    1          phy_rx_cad1      28   M5     83.436
174    RX1    1          phy_rx_cad1      29   M5     83.916
175    RX1    1          phy_rx_cad1      30   M5     84.444
176    RX1    1          phy_rx_cad1      31   M5     84.924
177    RX1    1          phy_rx_ctl1      0    M5     85.404
178    RX1    1          phy_rx_ctl1      1    M5     85.932
179    RX1    1          phy_rx_ctl1      2    M5     86.412
180    RX1    1          phy_rx_ctl1      3    M5     86.892
181    RX1    1          phy_rx_ctl1      4    M5     87.420
182    RX1    1          phy_rx_ctl1      5    M5     87.900
183    RX1    1          phy_rx_ctl1      6    M5     88.380
184    RX1    1          phy_rx_ctl1      7    M5     88.908
185    RX1    1          phy_rx_clk1      -    M5     89.388
186    RX1    1          phy_rx_cad1      32   M5     89.868
187    RX1    1          phy_rx_cad1      33   M5     90.396
188    RX1    1          phy_rx_cad1      34   M5     90.876
189    RX1    1          phy_rx_cad1      35   M5     91.356
190    RX1    1          phy_rx_cad1      36   M5     91.884
191    RX1    1          phy_rx_cad1      37   M5     92.364
192    RX1    1          phy_rx_cad1      38   M5     92.844
193    RX1    1          phy_rx_cad1      39   M5     93.372
194    RX1    1          phy_rx_cad1      40   M5     93.852
195    RX1    1          phy_rx_cad1      41   M5     94.332
196    RX1    1          phy_rx_cad1      42   M5     94.860
197    RX1    1          phy_rx_cad1      43   M5     95.340
198    RX1    1          phy_rx_cad1      44   M5     95.820
199    RX1    1          phy_rx_cad1      45   M5     96.348
200    RX1    1          phy_rx_cad1      46   M5     96.828
201    RX1    1          phy_rx_cad1      47   M5     97.356
202    RX1    1          phy_rx_cad1      48   M5     97.836
203    RX1    1          phy_rx_cad1      49   M5     98.316
204    RX1    1          phy_rx_cad1      50   M5     98.844
205    RX1    1          phy_rx_cad1      51   M5     99.324
206    RX1    1          phy_rx_cad1      52   M5     99.804
207    RX1    1          phy_rx_cad1      53   M5     100.332
208    RX1    1          phy_rx_cad1      54   M5     100.812
209    RX1    1          phy_rx_cad1      55   M5     101.292
210    RX1    1          phy_rx_cad1      56   M5     101.820
211    RX1    1          phy_rx_cad1      57   M5     102.300
212    RX1    1          phy_rx_cad1      58   M5     102.780
213    RX1    1          phy_rx_cad1      59   M5     103.308
214    RX1    1          phy_rx_cad1      60   M5     103.788
215    RX1    1          phy_rx_cad1      61   M5     104.268
216    RX1    1          phy_rx_cad1      62   M5     104.796
217    RX1    1          phy_rx_cad1      63   M5     105.276
218    TX1    1          phy_tx_cad1      0    M5     105.708
219    TX1    1          phy_tx_cad1      1    M5     106.140
220    TX1    1          phy_tx_cad1      2    M5     106.524
221    TX1    1          phy_tx_cad1      3    M5     106.956
222    TX1    1          phy_tx_cad1      4    M5     107.340
223    TX1    1          phy_tx_cad1      5    M5     107.772
224    TX1    1          phy_tx_cad1      6    M5     108.156
225    TX1    1          phy_tx_cad1      7    M5     108.540
226    TX1    1          phy_tx_cad1      8    M5     108.972
227    TX1    1          phy_tx_cad1      9    M5     109.356
228    TX1    1          phy_tx_cad1      10   M5     109.788
229    TX1    1          phy_tx_cad1      11   M5     110.172
230    TX1    1          phy_tx_cad1      12   M5     110.604
231    TX1    1          phy_tx_cad1      13   M5     110.988
232    TX1    1          phy_tx_cad1      14   M5     111.420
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
250    TX1    1          phy_tx_ctl1      0    M5     118.668
251    TX1    1          phy_tx_ctl1      1    M5     119.100
252    TX1    1          phy_tx_ctl1      2    M5     119.484
253    TX1    1          phy_tx_ctl1      3    M5     119.916
254    TX1    1          phy_tx_ctl1      4    M5     120.300
255    TX1    1          phy_tx_ctl1      5    M5     120.732
256    TX1    1          phy_tx_ctl1      6    M5     121.116
257    TX1    1          phy_tx_ctl1      7    M5     121.548
258    TX1    1          phy_tx_cad1      32   M5     121.932
259    TX1    1          phy_tx_cad1      33   M5     122.316
260    TX1    1          phy_tx_cad1      34   M5     122.748
261    TX1    1          phy_tx_cad1      35   M5     123.132
262    TX1    1          phy_tx_cad1      36   M5     123.564
263    TX1    1          phy_tx_cad1      37   M5     123.948
264    TX1    1          phy_tx_cad1      38   M5     124.380
265    TX1    1          phy_tx_cad1      39   M5     124.764
266    TX1    1          phy_tx_cad1      40   M5     125.148
267    TX1    1          phy_tx_cad1      41   M5     125.580
268    TX1    1          phy_tx_cad1      42   M5     125.964
269    TX1    1          phy_tx_cad1      43   M5     126.396
270    TX1    1          phy_tx_cad1      44   M5     126.780
271    TX1    1          phy_tx_cad1      45   M5     127.212
272    TX1    1          phy_tx_cad1      46   M5     127.596
273    TX1    1          phy_tx_cad1      47   M5     128.028
274    TX1    1          phy_tx_cad1      48   M5     128.412
275    TX1    1          phy_tx_cad1      49   M5     128.796
276    TX1    1          phy_tx_cad1      50   M5     129.228
277    TX1    1          phy_tx_cad1      51   M5     129.612
278    TX1    1          phy_tx_cad1      52   M5     130.044
279    TX1    1          phy_tx_cad1      53   M5     130.428
280    TX1    1          phy_tx_cad1      54   M5     130.860
281    TX1    1          phy_tx_cad1      55   M5     131.244
282    TX1    1          phy_tx_cad1      56   M5     131.676
283    TX1    1          phy_tx_cad1      57   M5     132.060
284    TX1    1          phy_tx_cad1      58   M5     132.444
285    TX1    1          phy_tx_cad1      59   M5     132.876
286    TX1    1          phy_tx_cad1      60   M5     133.260
287    TX1    1          phy_tx_cad1      61   M5     133.692
288    TX1    1          phy_tx_cad1      62   M5     134.076
289    TX1    1          phy_tx_cad1      63   M5     134.508
290    SB     sideband   phy_sb_rx_en     0    M5     135.180
291    SB     sideband   phy_sb_rx_en     1    M5     136.140
292    SB     sideband   phy_sb_rx_en     2    M5     137.100
293    SB     sideband   phy_sb_rx_en     3    M5     138.060
294    SB     sideband   phy_sb_tx_en     0    M5     139.020
295    SB     sideband   phy_sb_tx_en     1    M5     139.980
296    SB     sideband   phy_sb_tx_en     2    M5     140.940
297    SB     sideband   phy_sb_tx_en     3    M5     141.900
298    SB     sideband   phy_sb_freq_sel  0    M5     142.860
299    SB     sideband   phy_sb_freq_sel  1    M5     143.820
300    SB     sideband   phy_sb_freq_sel  2    M5     144.780
301    SB     sideband   phy_sb_freq_sel  3    M5     145.740
302    SB     sideband   phy_sb_freq_req  -    M5     146.700
303    SB     sideband   phy_tx_clk       -    M5     147.660
304    SB     sideband   phy_sb_freq_ack  -    M5     148.620
305    SB     sideband   phy_sb_rx_lock   0    M5     149.580
306    SB     sideband   phy_sb_rx_lock   1    M5     150.540
307    SB     sideband   phy_sb_rx_lock   2    M5     151.500
308    SB     sideband   phy_sb_rx_lock   3    M5     152.460
309    SB     sideband   phy_sb_tx_lock   -    M5     153.420
310    SB     sideband   phy_rst_n        -    M5     154.380
311    RX2    2          phy_rx_cad2      0    M5     155.100
312    RX2    2          phy_rx_cad2      1    M5     155.628
313    RX2    2          phy_rx_cad2      2    M5     156.156
314    RX2    2          phy_rx_cad2      3    M5     156.684
315    RX2    2          phy_rx_cad2      4    M5     157.212
316    RX2    2          phy_rx_cad2      5    M5     157.740
317    RX2    2          phy_rx_cad2      6    M5     158.268
318    RX2    2          phy_rx_cad2      7    M5     158.796
319    RX2    2          phy_rx_cad2      8    M5     159.324
320    RX2    2          phy_rx_cad2      9    M5     159.852
321    RX2    2          phy_rx_cad2      10   M5     160.380
322    RX2    2          phy_rx_cad2      11   M5     160.908
323    RX2    2          phy_rx_cad2      12   M5     161.388
324    RX2    2          phy_rx_cad2      13   M5     161.916
325    RX2    2          phy_rx_cad2      14   M5     162.444
326    RX2    2          phy_rx_cad2      15   M5     162.972
327    RX2    2          phy_rx_cad2      16   M5     163.500
328    RX2    2          phy_rx_cad2      17   M5     164.028
329    RX2    2          phy_rx_cad2      18   M5     164.556
330    RX2    2          phy_rx_cad2      19   M5     165.084
331    RX2    2          phy_rx_cad2      20   M5     165.612
332    RX2    2          phy_rx_cad2      21   M5     166.140
333    RX2    2          phy_rx_cad2      22   M5     166.668
334    RX2    2          phy_rx_cad2      23   M5     167.196
335    RX2    2          phy_rx_cad2      24   M5     167.724
336    RX2    2          phy_rx_cad2      25   M5     168.252
337    RX2    2          phy_rx_cad2      26   M5     168.732
338    RX2    2          phy_rx_cad2      27   M5     169.260
339    RX2    2          phy_rx_cad2      28   M5     169.788
340    RX2    2          phy_rx_cad2      29   M5     170.316
341    RX2    2          phy_rx_cad2      30   M5     170.844
342    RX2    2          phy_rx_cad2      31   M5     171.372
343    RX2    2          phy_rx_ctl2      0    M5     171.900
344    RX2    2          phy_rx_ctl2      1    M5     172.428
345    RX2    2          phy_rx_ctl2      2    M5     172.956
346    RX2    2          phy_rx_ctl2      3    M5     173.484
347    RX2    2          phy_rx_ctl2      4    M5     174.012
348    RX2    2          phy_rx_ctl2      5    M5     174.540
349    RX2    2          phy_rx_ctl2      6    M5     175.068
350    RX2    2          phy_rx_ctl2      7    M5     175.596
351    RX2    2          phy_rx_clk2      -    M5     176.124
352    RX2    2          phy_rx_cad2      32   M5     176.604
353    RX2    2          phy_rx_cad2      33   M5     177.132
354    RX2    2          phy_rx_cad2      34   M5     177.660
355    RX2    2          phy_rx_cad2      35   M5     178.188
356    RX2    2          phy_rx_cad2      36   M5     178.716
357    RX2    2          phy_rx_cad2      37   M5     179.244
358    RX2    2          phy_rx_cad2      38   M5     179.772
359    RX2    2          phy_rx_cad2      39   M5     180.300
360    RX2    2          phy_rx_cad2      40   M5     180.828
361    RX2    2          phy_rx_cad2      41   M5     181.356
362    RX2    2          phy_rx_cad2      42   M5     181.884
363    RX2    2          phy_rx_cad2      43   M5     182.412
364    RX2    2          phy_rx_cad2      44   M5     182.940
365    RX2    2          phy_rx_cad2      45   M5     183.468
366    RX2    2          phy_rx_cad2      46   M5     183.996
367    RX2    2          phy_rx_cad2      47   M5     184.476
368    RX2    2          phy_rx_cad2      48   M5     185.004
369    RX2    2          phy_rx_cad2      49   M5     185.532
370    RX2    2          phy_rx_cad2      50   M5     186.060
371    RX2    2          phy_rx_cad2      51   M5     186.588
372    RX2    2          phy_rx_cad2      52   M5     187.116
373    RX2    2          phy_rx_cad2      53   M5     187.644
374    RX2    2          phy_rx_cad2      54   M5     188.172
375    RX2    2          phy_rx_cad2      55   M5     188.700
376    RX2    2          phy_rx_cad2      56   M5     189.228
377    RX2    2          phy_rx_cad2      57   M5     189.756
378    RX2    2          phy_rx_cad2      58   M5     190.284
379    RX2    2          phy_rx_cad2      59   M5     190.812
380    RX2    2          phy_rx_cad2      60   M5     191.340
381    RX2    2          phy_rx_cad2      61   M5     191.820
382    RX2    2          phy_rx_cad2      62   M5     192.348
383    RX2    2          phy_rx_cad2      63   M5     192.876
384    TX2    2          phy_tx_cad2      0    M5     193.356
385    TX2    2          phy_tx_cad2      1    M5     193.788
386    TX2    2          phy_tx_cad2      2    M5     194.172
387    TX2    2          phy_tx_cad2      3    M5     194.556
388    TX2    2          phy_tx_cad2      4    M5     194.988
389    TX2    2          phy_tx_cad2      5    M5     195.372
390    TX2    2          phy_tx_cad2      6    M5     195.804
391    TX2    2          phy_tx_cad2      7    M5     196.188
392    TX2    2          phy_tx_cad2      8    M5     196.620
393    TX2    2          phy_tx_cad2      9    M5     197.004
394    TX2    2          phy_tx_cad2      10   M5     197.436
395    TX2    2          phy_tx_cad2      11   M5     197.820
396    TX2    2          phy_tx_cad2      12   M5     198.252
397    TX2    2          phy_tx_cad2      13   M5     198.636
398    TX2    2          phy_tx_cad2      14   M5     199.020
399    TX2    2          phy_tx_cad2      15   M5     199.452
400    TX2    2          phy_tx_cad2      16   M5     199.836
401    TX2    2          phy_tx_cad2      17   M5     200.268
402    TX2    2          phy_tx_cad2      18   M5     200.652
403    TX2    2          phy_tx_cad2      19   M5     201.084
404    TX2    2          phy_tx_cad2      20   M5     201.468
405    TX2    2          phy_tx_cad2      21   M5     201.900
406    TX2    2          phy_tx_cad2      22   M5     202.284
407    TX2    2          phy_tx_cad2      23   M5     202.716
408    TX2    2          phy_tx_cad2      24   M5     203.100
409    TX2    2          phy_tx_cad2      25   M5     203.532
410    TX2    2          phy_tx_cad2      26   M5     203.916
411    TX2    2          phy_tx_cad2      27   M5     204.300
412    TX2    2          phy_tx_cad2      28   M5     204.732
413    TX2    2          phy_tx_cad2      29   M5     205.116
414    TX2    2          phy_tx_cad2      30   M5     205.548
415    TX2    2          phy_tx_cad2      31   M5     205.932
416    TX2    2          phy_tx_ctl2      0    M5     206.364
417    TX2    2          phy_tx_ctl2      1    M5     206.748
418    TX2    2          phy_tx_ctl2      2    M5     207.180
419    TX2    2          phy_tx_ctl2      3    M5     207.564
420    TX2    2          phy_tx_ctl2      4    M5     207.996
421    TX2    2          phy_tx_ctl2      5    M5     208.380
422    TX2    2          phy_tx_ctl2      6    M5     208.812
423    TX2    2          phy_tx_ctl2      7    M5     209.196
424    TX2    2          phy_tx_cad2      32   M5     209.580
425    TX2    2          phy_tx_cad2      33   M5     210.012
426    TX2    2          phy_tx_cad2      34   M5     210.396
427    TX2    2          phy_tx_cad2      35   M5     210.828
428    TX2    2          phy_tx_cad2      36   M5     211.212
429    TX2    2          phy_tx_cad2      37   M5     211.644
430    TX2    2          phy_tx_cad2      38   M5     212.028
431    TX2    2          phy_tx_cad2      39   M5     212.460
432    TX2    2          phy_tx_cad2      40   M5     212.844
433    TX2    2          phy_tx_cad2      41   M5     213.276
434    TX2    2          phy_tx_cad2      42   M5     213.660
435    TX2    2          phy_tx_cad2      43   M5     214.092
436    TX2    2          phy_tx_cad2      44   M5     214.476
437    TX2    2          phy_tx_cad2      45   M5     214.860
438    TX2    2          phy_tx_cad2      46   M5     215.292
439    TX2    2          phy_tx_cad2      47   M5     215.676
440    TX2    2          phy_tx_cad2      48   M5     216.108
441    TX2    2          phy_tx_cad2      49   M5     216.492
442    TX2    2          phy_tx_cad2      50   M5     216.924
443    TX2    2          phy_tx_cad2      51   M5     217.308
444    TX2    2          phy_tx_cad2      52   M5     217.740
445    TX2    2          phy_tx_cad2      53   M5     218.124
446    TX2    2          phy_tx_cad2      54   M5     218.556
447    TX2    2          phy_tx_cad2      55   M5     218.940
448    TX2    2          phy_tx_cad2      56   M5     219.372
449    TX2    2          phy_tx_cad2      57   M5     219.756
450    TX2    2          phy_tx_cad2      58   M5     220.140
451    TX2    2          phy_tx_cad2      59   M5     220.572
452    TX2    2          phy_tx_cad2      60   M5     220.956
453    TX2    2          phy_tx_cad2      61   M5     221.388
454    TX2    2          phy_tx_cad2      62   M5     221.772
455    TX2    2          phy_tx_cad2      63   M5     222.204
456    RX3    3          phy_rx_cad3      0    M5     222.636
457    RX3    3          phy_rx_cad3      1    M5     223.116
458    RX3    3          phy_rx_cad3      2    M5     223.644
459    RX3    3          phy_rx_cad3      3    M5     224.124
460    RX3    3          phy_rx_cad3      4    M5     224.604
461    RX3    3          phy_rx_cad3      5    M5     225.132
462    RX3    3          phy_rx_cad3      6    M5     225.612
463    RX3    3          phy_rx_cad3      7    M5     226.140
464    RX3    3          phy_rx_cad3      8    M5     226.620
465    RX3    3          phy_rx_cad3      9    M5     227.100
466    RX3    3          phy_rx_cad3      10   M5     227.628
467    RX3    3          phy_rx_cad3      11   M5     228.108
468    RX3    3          phy_rx_cad3      12   M5     228.588
469    RX3    3          phy_rx_cad3      13   M5     229.116
470    RX3    3          phy_rx_cad3      14   M5     229.596
471    RX3    3          phy_rx_cad3      15   M5     230.076
472    RX3    3          phy_rx_cad3      16   M5     230.604
473    RX3    3          phy_rx_cad3      17   M5     231.084
474    RX3    3          phy_rx_cad3      18   M5     231.564
475    RX3    3          phy_rx_cad3      19   M5     232.092
476    RX3    3          phy_rx_cad3      20   M5     232.572
477    RX3    3          phy_rx_cad3      21   M5     233.052
478    RX3    3          phy_rx_cad3      22   M5     233.580
479    RX3    3          phy_rx_cad3      23   M5     234.060
480    RX3    3          phy_rx_cad3      24   M5     234.540
481    RX3    3          phy_rx_cad3      25   M5     235.068
482    RX3    3          phy_rx_cad3      26   M5     235.548
483    RX3    3          phy_rx_cad3      27   M5     236.028
484    RX3    3          phy_rx_cad3      28   M5     236.556
485    RX3    3          phy_rx_cad3      29   M5     237.036
486    RX3    3          phy_rx_cad3      30   M5     237.516
487    RX3    3          phy_rx_cad3      31   M5     238.044
488    RX3    3          phy_rx_ctl3      0    M5     238.524
489    RX3    3          phy_rx_ctl3      1    M5     239.004
490    RX3    3          phy_rx_ctl3      2    M5     239.532
491    RX3    3          phy_rx_ctl3      3    M5     240.012
492    RX3    3          phy_rx_ctl3      4    M5     240.492
493    RX3    3          phy_rx_ctl3      5    M5     241.020
494    RX3    3          phy_rx_ctl3      6    M5     241.500
495    RX3    3          phy_rx_ctl3      7    M5     241.980
496    RX3    3          phy_rx_clk3      -    M5     242.508
497    RX3    3          phy_rx_cad3      32   M5     242.988
498    RX3    3          phy_rx_cad3      33   M5     243.468
499    RX3    3          phy_rx_cad3      34   M5     243.996
500    RX3    3          phy_rx_cad3      35   M5     244.476
501    RX3    3          phy_rx_cad3      36   M5     244.956
502    RX3    3          phy_rx_cad3      37   M5     245.484
503    RX3    3          phy_rx_cad3      38   M5     245.964
504    RX3    3          phy_rx_cad3      39   M5     246.444
505    RX3    3          phy_rx_cad3      40   M5     246.972
506    RX3    3          phy_rx_cad3      41   M5     247.452
507    RX3    3          phy_rx_cad3      42   M5     247.932
508    RX3    3          phy_rx_cad3      43   M5     248.460
509    RX3    3          phy_rx_cad3      44   M5     248.940
510    RX3    3          phy_rx_cad3      45   M5     249.420
511    RX3    3          phy_rx_cad3      46   M5     249.948
512    RX3    3          phy_rx_cad3      47   M5     250.428
513    RX3    3          phy_rx_cad3      48   M5     250.908
514    RX3    3          phy_rx_cad3      49   M5     251.436
515    RX3    3          phy_rx_cad3      50   M5     251.916
516    RX3    3          phy_rx_cad3      51   M5     252.396
517    RX3    3          phy_rx_cad3      52   M5     252.924
518    RX3    3          phy_rx_cad3      53   M5     253.404
519    RX3    3          phy_rx_cad3      54   M5     253.884
520    RX3    3          phy_rx_cad3      55   M5     254.412
521    RX3    3          phy_rx_cad3      56   M5     254.892
522    RX3    3          phy_rx_cad3      57   M5     255.372
523    RX3    3          phy_rx_cad3      58   M5     255.900
524    RX3    3          phy_rx_cad3      59   M5     256.380
525    RX3    3          phy_rx_cad3      60   M5     256.860
526    RX3    3          phy_rx_cad3      61   M5     257.388
527    RX3    3          phy_rx_cad3      62   M5     257.868
528    RX3    3          phy_rx_cad3      63   M5     258.348
529    TX3    3          phy_tx_cad3      0    M5     258.828
530    TX3    3          phy_tx_cad3      1    M5     259.212
531    TX3    3          phy_tx_cad3      2    M5     259.644
532    TX3    3          phy_tx_cad3      3    M5     260.028
533    TX3    3          phy_tx_cad3      4    M5     260.412
534    TX3    3          phy_tx_cad3      5    M5     260.844
535    TX3    3          phy_tx_cad3      6    M5     261.228
536    TX3    3          phy_tx_cad3      7    M5     261.612
537    TX3    3          phy_tx_cad3      8    M5     262.044
538    TX3    3          phy_tx_cad3      9    M5     262.428
539    TX3    3          phy_tx_cad3      10   M5     262.860
540    TX3    3          phy_tx_cad3      11   M5     263.244
541    TX3    3          phy_tx_cad3      12   M5     263.628
542    TX3    3          phy_tx_cad3      13   M5     264.060
543    TX3    3          phy_tx_cad3      14   M5     264.444
544    TX3    3          phy_tx_cad3      15   M5     264.876
545    TX3    3          phy_tx_cad3      16   M5     265.260
546    TX3    3          phy_tx_cad3      17   M5     265.644
547    TX3    3          phy_tx_cad3      18   M5     266.076
548    TX3    3          phy_tx_cad3      19   M5     266.460
549    TX3    3          phy_tx_cad3      20   M5     266.892
550    TX3    3          phy_tx_cad3      21   M5     267.276
551    TX3    3          phy_tx_cad3      22   M5     267.660
552    TX3    3          phy_tx_cad3      23   M5     268.092
553    TX3    3          phy_tx_cad3      24   M5     268.476
554    TX3    3          phy_tx_cad3      25   M5     268.860
555    TX3    3          phy_tx_cad3      26   M5     269.292
556    TX3    3          phy_tx_cad3      27   M5     269.676
557    TX3    3          phy_tx_cad3      28   M5     270.108
558    TX3    3          phy_tx_cad3      29   M5     270.492
559    TX3    3          phy_tx_cad3      30   M5     270.876
560    TX3    3          phy_tx_cad3      31   M5     271.308
561    TX3    3          phy_tx_ctl3      0    M5     271.692
562    TX3    3          phy_tx_ctl3      1    M5     272.124
563    TX3    3          phy_tx_ctl3      2    M5     272.508
564    TX3    3          phy_tx_ctl3      3    M5     272.892
565    TX3    3          phy_tx_ctl3      4    M5     273.324
566    TX3    3          phy_tx_ctl3      5    M5     273.708
567    TX3    3          phy_tx_ctl3      6    M5     274.140
568    TX3    3          phy_tx_ctl3      7    M5     274.524
569    TX3    3          phy_tx_cad3      32   M5     274.908
570    TX3    3          phy_tx_cad3      33   M5     275.340
571    TX3    3          phy_tx_cad3      34   M5     275.724
572    TX3    3          phy_tx_cad3      35   M5     276.108
573    TX3    3          phy_tx_cad3      36   M5     276.540
574    TX3    3          phy_tx_cad3      37   M5     276.924
575    TX3    3          phy_tx_cad3      38   M5     277.356
576    TX3    3          phy_tx_cad3      39   M5     277.740
577    TX3    3          phy_tx_cad3      40   M5     278.124
578    TX3    3          phy_tx_cad3      41   M5     278.556
579    TX3    3          phy_tx_cad3      42   M5     278.940
580    TX3    3          phy_tx_cad3      43   M5     279.372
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
