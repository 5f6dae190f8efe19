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

The figures below come from the make target named beside each. The clock
figures were measured on the routed design of run 008, and the latencies in
the sustained run of the testbench on the RTL of commit ``b4224a2``, whose
RTL is that of run 008.

=====================================  ==================  ==============================================
Figure                                 Target              Measured
=====================================  ==================  ==============================================
core insertion delay, worst corner     at most 380 ps      325.5 ps at SS (``make check-clock``, run 008)
core skew, worst corner                at most 60 ps       55.7 ps at SS (``make check-clock``, run 008)
``fab_`` port register clock arrival   340 to 380 ps       280 to 309 ps at SS, not met (run 008)
receive latency                        at most 12 cycles   9 cycles (``make latency``, commit b4224a2)
replay latency                         at most 16 cycles   15 cycles (``make latency``, commit b4224a2)
=====================================  ==================  ==============================================

Run 008 clocks the port registers 31 to 60 ps before the window, so a port
can lose up to 100 ps against the fabric until this is closed. ``make
check-latency-netlist`` compares the receive latency at the ports between
the RTL and a netlist in the sustained run. The receive latency is counted
from the deskew FIFO read of a packet's last word on the link to its first
beat valid at ``fab_rx_``, and the replay latency as the specification,
section 5.4, states.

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
drop analysis again with its own sites. Run 008 read 3.93% on VDD and 3.26%
on VSS at the east receive command SRAMs, above the block's share, and the
miss stands in the sign-off's pending list.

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
  the SRAMs' typical view by 10% each way, and the worst setup path of run
  008 starts at a retry SRAM's output.
* The macro power of 2.5 mW for each 256-word macro and 1.5 mW for each
  128x64 macro, 54 mW for the 28 macros, and with it the static IR drop,
  whose worst points in run 008 lie at receive command SRAMs.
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

The table below is written by ``scripts/pin_table.py`` from the routed layout of run 008.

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
14     RX0    0          phy_rx_cad0      14   M5     8.940
15     RX0    0          phy_rx_cad0      15   M5     9.468
16     RX0    0          phy_rx_cad0      16   M5     9.996
17     RX0    0          phy_rx_cad0      17   M5     10.524
18     RX0    0          phy_rx_cad0      18   M5     11.100
19     RX0    0          phy_rx_cad0      19   M5     11.628
20     RX0    0          phy_rx_cad0      20   M5     12.156
21     RX0    0          phy_rx_cad0      21   M5     12.684
22     RX0    0          phy_rx_cad0      22   M5     13.260
23     RX0    0          phy_rx_cad0      23   M5     13.788
24     RX0    0          phy_rx_cad0      24   M5     14.316
25     RX0    0          phy_rx_cad0      25   M5     14.844
26     RX0    0          phy_rx_cad0      26   M5     15.420
27     RX0    0          phy_rx_cad0      27   M5     15.948
28     RX0    0          phy_rx_cad0      28   M5     16.476
29     RX0    0          phy_rx_cad0      29   M5     17.004
30     RX0    0          phy_rx_cad0      30   M5     17.580
31     RX0    0          phy_rx_cad0      31   M5     18.108
32     RX0    0          phy_rx_ctl0      0    M5     18.636
33     RX0    0          phy_rx_ctl0      1    M5     19.164
34     RX0    0          phy_rx_ctl0      2    M5     19.740
35     RX0    0          phy_rx_ctl0      3    M5     20.268
36     RX0    0          phy_rx_ctl0      4    M5     20.796
37     RX0    0          phy_rx_ctl0      5    M5     21.324
38     RX0    0          phy_rx_ctl0      6    M5     21.900
39     RX0    0          phy_rx_ctl0      7    M5     22.428
40     RX0    0          phy_rx_clk0      -    M5     22.956
41     RX0    0          phy_rx_cad0      32   M5     23.532
42     RX0    0          phy_rx_cad0      33   M5     24.060
43     RX0    0          phy_rx_cad0      34   M5     24.588
44     RX0    0          phy_rx_cad0      35   M5     25.116
45     RX0    0          phy_rx_cad0      36   M5     25.692
46     RX0    0          phy_rx_cad0      37   M5     26.220
47     RX0    0          phy_rx_cad0      38   M5     26.748
48     RX0    0          phy_rx_cad0      39   M5     27.276
49     RX0    0          phy_rx_cad0      40   M5     27.852
50     RX0    0          phy_rx_cad0      41   M5     28.380
51     RX0    0          phy_rx_cad0      42   M5     28.908
52     RX0    0          phy_rx_cad0      43   M5     29.436
53     RX0    0          phy_rx_cad0      44   M5     30.012
54     RX0    0          phy_rx_cad0      45   M5     30.540
55     RX0    0          phy_rx_cad0      46   M5     31.068
56     RX0    0          phy_rx_cad0      47   M5     31.596
57     RX0    0          phy_rx_cad0      48   M5     32.172
58     RX0    0          phy_rx_cad0      49   M5     32.700
59     RX0    0          phy_rx_cad0      50   M5     33.228
60     RX0    0          phy_rx_cad0      51   M5     33.756
61     RX0    0          phy_rx_cad0      52   M5     34.332
62     RX0    0          phy_rx_cad0      53   M5     34.860
63     RX0    0          phy_rx_cad0      54   M5     35.388
64     RX0    0          phy_rx_cad0      55   M5     35.916
65     RX0    0          phy_rx_cad0      56   M5     36.492
66     RX0    0          phy_rx_cad0      57   M5     37.020
67     RX0    0          phy_rx_cad0      58   M5     37.548
68     RX0    0          phy_rx_cad0      59   M5     38.124
69     RX0    0          phy_rx_cad0      60   M5     38.652
70     RX0    0          phy_rx_cad0      61   M5     39.180
71     RX0    0          phy_rx_cad0      62   M5     39.708
72     RX0    0          phy_rx_cad0      63   M5     40.284
73     TX0    0          phy_tx_cad0      0    M5     40.716
74     TX0    0          phy_tx_cad0      1    M5     41.148
75     TX0    0          phy_tx_cad0      2    M5     41.532
76     TX0    0          phy_tx_cad0      3    M5     41.916
77     TX0    0          phy_tx_cad0      4    M5     42.348
78     TX0    0          phy_tx_cad0      5    M5     42.732
79     TX0    0          phy_tx_cad0      6    M5     43.116
80     TX0    0          phy_tx_cad0      7    M5     43.548
81     TX0    0          phy_tx_cad0      8    M5     43.932
82     TX0    0          phy_tx_cad0      9    M5     44.316
83     TX0    0          phy_tx_cad0      10   M5     44.748
84     TX0    0          phy_tx_cad0      11   M5     45.132
85     TX0    0          phy_tx_cad0      12   M5     45.516
86     TX0    0          phy_tx_cad0      13   M5     45.948
87     TX0    0          phy_tx_cad0      14   M5     46.332
88     TX0    0          phy_tx_cad0      15   M5     46.716
89     TX0    0          phy_tx_cad0      16   M5     47.148
90     TX0    0          phy_tx_cad0      17   M5     47.532
91     TX0    0          phy_tx_cad0      18   M5     47.916
92     TX0    0          phy_tx_cad0      19   M5     48.348
93     TX0    0          phy_tx_cad0      20   M5     48.732
94     TX0    0          phy_tx_cad0      21   M5     49.116
95     TX0    0          phy_tx_cad0      22   M5     49.548
96     TX0    0          phy_tx_cad0      23   M5     49.932
97     TX0    0          phy_tx_cad0      24   M5     50.316
98     TX0    0          phy_tx_cad0      25   M5     50.748
99     TX0    0          phy_tx_cad0      26   M5     51.132
100    TX0    0          phy_tx_cad0      27   M5     51.516
101    TX0    0          phy_tx_cad0      28   M5     51.948
102    TX0    0          phy_tx_cad0      29   M5     52.332
103    TX0    0          phy_tx_cad0      30   M5     52.716
104    TX0    0          phy_tx_cad0      31   M5     53.148
105    TX0    0          phy_tx_ctl0      0    M5     53.532
106    TX0    0          phy_tx_ctl0      1    M5     53.916
107    TX0    0          phy_tx_ctl0      2    M5     54.348
108    TX0    0          phy_tx_ctl0      3    M5     54.732
109    TX0    0          phy_tx_ctl0      4    M5     55.116
110    TX0    0          phy_tx_ctl0      5    M5     55.548
111    TX0    0          phy_tx_ctl0      6    M5     55.932
112    TX0    0          phy_tx_ctl0      7    M5     56.316
113    TX0    0          phy_tx_cad0      32   M5     56.748
114    TX0    0          phy_tx_cad0      33   M5     57.132
115    TX0    0          phy_tx_cad0      34   M5     57.516
116    TX0    0          phy_tx_cad0      35   M5     57.948
117    TX0    0          phy_tx_cad0      36   M5     58.332
118    TX0    0          phy_tx_cad0      37   M5     58.716
119    TX0    0          phy_tx_cad0      38   M5     59.148
120    TX0    0          phy_tx_cad0      39   M5     59.532
121    TX0    0          phy_tx_cad0      40   M5     59.916
122    TX0    0          phy_tx_cad0      41   M5     60.348
123    TX0    0          phy_tx_cad0      42   M5     60.732
124    TX0    0          phy_tx_cad0      43   M5     61.116
125    TX0    0          phy_tx_cad0      44   M5     61.548
126    TX0    0          phy_tx_cad0      45   M5     61.932
127    TX0    0          phy_tx_cad0      46   M5     62.316
128    TX0    0          phy_tx_cad0      47   M5     62.748
129    TX0    0          phy_tx_cad0      48   M5     63.132
130    TX0    0          phy_tx_cad0      49   M5     63.516
131    TX0    0          phy_tx_cad0      50   M5     63.948
132    TX0    0          phy_tx_cad0      51   M5     64.332
133    TX0    0          phy_tx_cad0      52   M5     64.716
134    TX0    0          phy_tx_cad0      53   M5     65.148
135    TX0    0          phy_tx_cad0      54   M5     65.532
136    TX0    0          phy_tx_cad0      55   M5     65.916
137    TX0    0          phy_tx_cad0      56   M5     66.348
138    TX0    0          phy_tx_cad0      57   M5     66.732
139    TX0    0          phy_tx_cad0      58   M5     67.116
140    TX0    0          phy_tx_cad0      59   M5     67.548
141    TX0    0          phy_tx_cad0      60   M5     67.932
142    TX0    0          phy_tx_cad0      61   M5     68.316
143    TX0    0          phy_tx_cad0      62   M5     68.748
144    TX0    0          phy_tx_cad0      63   M5     69.132
145    RX1    1          phy_rx_cad1      0    M5     69.564
146    RX1    1          phy_rx_cad1      1    M5     70.092
147    RX1    1          phy_rx_cad1      2    M5     70.572
148    RX1    1          phy_rx_cad1      3    M5     71.052
149    RX1    1          phy_rx_cad1      4    M5     71.580
150    RX1    1          phy_rx_cad1      5    M5     72.060
151    RX1    1          phy_rx_cad1      6    M5     72.540
152    RX1    1          phy_rx_cad1      7    M5     73.068
153    RX1    1          phy_rx_cad1      8    M5     73.548
154    RX1    1          phy_rx_cad1      9    M5     74.028
155    RX1    1          phy_rx_cad1      10   M5     74.556
156    RX1    1          phy_rx_cad1      11   M5     75.036
157    RX1    1          phy_rx_cad1      12   M5     75.564
158    RX1    1          phy_rx_cad1      13   M5     76.044
159    RX1    1          phy_rx_cad1      14   M5     76.524
160    RX1    1          phy_rx_cad1      15   M5     77.052
161    RX1    1          phy_rx_cad1      16   M5     77.532
162    RX1    1          phy_rx_cad1      17   M5     78.012
163    RX1    1          phy_rx_cad1      18   M5     78.540
164    RX1    1          phy_rx_cad1      19   M5     79.020
165    RX1    1          phy_rx_cad1      20   M5     79.500
166    RX1    1          phy_rx_cad1      21   M5     80.028
167    RX1    1          phy_rx_cad1      22   M5     80.508
168    RX1    1          phy_rx_cad1      23   M5     80.988
169    RX1    1          phy_rx_cad1      24   M5     81.516
170    RX1    1          phy_rx_cad1      25   M5     81.996
171    RX1    1          phy_rx_cad1      26   M5     82.476
172    RX1    1          phy_rx_cad1      27   M5     83.004
173    RX1    1          phy_rx_cad1      28   M5     83.484
174    RX1    1          phy_rx_cad1      29   M5     84.012
175    RX1    1          phy_rx_cad1      30   M5     84.492
176    RX1    1          phy_rx_cad1      31   M5     84.972
177    RX1    1          phy_rx_ctl1      0    M5     85.500
178    RX1    1          phy_rx_ctl1      1    M5     85.980
179    RX1    1          phy_rx_ctl1      2    M5     86.460
180    RX1    1          phy_rx_ctl1      3    M5     86.988
181    RX1    1          phy_rx_ctl1      4    M5     87.468
182    RX1    1          phy_rx_ctl1      5    M5     87.948
183    RX1    1          phy_rx_ctl1      6    M5     88.476
184    RX1    1          phy_rx_ctl1      7    M5     88.956
185    RX1    1          phy_rx_clk1      -    M5     89.436
186    RX1    1          phy_rx_cad1      32   M5     89.964
187    RX1    1          phy_rx_cad1      33   M5     90.444
188    RX1    1          phy_rx_cad1      34   M5     90.924
189    RX1    1          phy_rx_cad1      35   M5     91.452
190    RX1    1          phy_rx_cad1      36   M5     91.932
191    RX1    1          phy_rx_cad1      37   M5     92.460
192    RX1    1          phy_rx_cad1      38   M5     92.940
193    RX1    1          phy_rx_cad1      39   M5     93.420
194    RX1    1          phy_rx_cad1      40   M5     93.948
195    RX1    1          phy_rx_cad1      41   M5     94.428
196    RX1    1          phy_rx_cad1      42   M5     94.908
197    RX1    1          phy_rx_cad1      43   M5     95.436
198    RX1    1          phy_rx_cad1      44   M5     95.916
199    RX1    1          phy_rx_cad1      45   M5     96.396
200    RX1    1          phy_rx_cad1      46   M5     96.924
201    RX1    1          phy_rx_cad1      47   M5     97.404
202    RX1    1          phy_rx_cad1      48   M5     97.884
203    RX1    1          phy_rx_cad1      49   M5     98.412
204    RX1    1          phy_rx_cad1      50   M5     98.892
205    RX1    1          phy_rx_cad1      51   M5     99.372
206    RX1    1          phy_rx_cad1      52   M5     99.900
207    RX1    1          phy_rx_cad1      53   M5     100.380
208    RX1    1          phy_rx_cad1      54   M5     100.908
209    RX1    1          phy_rx_cad1      55   M5     101.388
210    RX1    1          phy_rx_cad1      56   M5     101.868
211    RX1    1          phy_rx_cad1      57   M5     102.396
212    RX1    1          phy_rx_cad1      58   M5     102.876
213    RX1    1          phy_rx_cad1      59   M5     103.356
214    RX1    1          phy_rx_cad1      60   M5     103.884
215    RX1    1          phy_rx_cad1      61   M5     104.364
216    RX1    1          phy_rx_cad1      62   M5     104.844
217    RX1    1          phy_rx_cad1      63   M5     105.372
218    TX1    1          phy_tx_cad1      0    M5     105.804
219    TX1    1          phy_tx_cad1      1    M5     106.188
220    TX1    1          phy_tx_cad1      2    M5     106.620
221    TX1    1          phy_tx_cad1      3    M5     107.004
222    TX1    1          phy_tx_cad1      4    M5     107.436
223    TX1    1          phy_tx_cad1      5    M5     107.820
224    TX1    1          phy_tx_cad1      6    M5     108.204
225    TX1    1          phy_tx_cad1      7    M5     108.636
226    TX1    1          phy_tx_cad1      8    M5     109.020
227    TX1    1          phy_tx_cad1      9    M5     109.452
228    TX1    1          phy_tx_cad1      10   M5     109.836
229    TX1    1          phy_tx_cad1      11   M5     110.220
230    TX1    1          phy_tx_cad1      12   M5     110.652
231    TX1    1          phy_tx_cad1      13   M5     111.036
232    TX1    1          phy_tx_cad1      14   M5     111.468
233    TX1    1          phy_tx_cad1      15   M5     111.852
234    TX1    1          phy_tx_cad1      16   M5     112.236
235    TX1    1          phy_tx_cad1      17   M5     112.668
236    TX1    1          phy_tx_cad1      18   M5     113.052
237    TX1    1          phy_tx_cad1      19   M5     113.484
238    TX1    1          phy_tx_cad1      20   M5     113.868
239    TX1    1          phy_tx_cad1      21   M5     114.252
240    TX1    1          phy_tx_cad1      22   M5     114.684
241    TX1    1          phy_tx_cad1      23   M5     115.068
242    TX1    1          phy_tx_cad1      24   M5     115.500
243    TX1    1          phy_tx_cad1      25   M5     115.884
244    TX1    1          phy_tx_cad1      26   M5     116.268
245    TX1    1          phy_tx_cad1      27   M5     116.700
246    TX1    1          phy_tx_cad1      28   M5     117.084
247    TX1    1          phy_tx_cad1      29   M5     117.516
248    TX1    1          phy_tx_cad1      30   M5     117.900
249    TX1    1          phy_tx_cad1      31   M5     118.284
250    TX1    1          phy_tx_ctl1      0    M5     118.716
251    TX1    1          phy_tx_ctl1      1    M5     119.100
252    TX1    1          phy_tx_ctl1      2    M5     119.484
253    TX1    1          phy_tx_ctl1      3    M5     119.916
254    TX1    1          phy_tx_ctl1      4    M5     120.300
255    TX1    1          phy_tx_ctl1      5    M5     120.732
256    TX1    1          phy_tx_ctl1      6    M5     121.116
257    TX1    1          phy_tx_ctl1      7    M5     121.500
258    TX1    1          phy_tx_cad1      32   M5     121.932
259    TX1    1          phy_tx_cad1      33   M5     122.316
260    TX1    1          phy_tx_cad1      34   M5     122.748
261    TX1    1          phy_tx_cad1      35   M5     123.132
262    TX1    1          phy_tx_cad1      36   M5     123.516
263    TX1    1          phy_tx_cad1      37   M5     123.948
264    TX1    1          phy_tx_cad1      38   M5     124.332
265    TX1    1          phy_tx_cad1      39   M5     124.764
266    TX1    1          phy_tx_cad1      40   M5     125.148
267    TX1    1          phy_tx_cad1      41   M5     125.532
268    TX1    1          phy_tx_cad1      42   M5     125.964
269    TX1    1          phy_tx_cad1      43   M5     126.348
270    TX1    1          phy_tx_cad1      44   M5     126.780
271    TX1    1          phy_tx_cad1      45   M5     127.164
272    TX1    1          phy_tx_cad1      46   M5     127.548
273    TX1    1          phy_tx_cad1      47   M5     127.980
274    TX1    1          phy_tx_cad1      48   M5     128.364
275    TX1    1          phy_tx_cad1      49   M5     128.796
276    TX1    1          phy_tx_cad1      50   M5     129.180
277    TX1    1          phy_tx_cad1      51   M5     129.564
278    TX1    1          phy_tx_cad1      52   M5     129.996
279    TX1    1          phy_tx_cad1      53   M5     130.380
280    TX1    1          phy_tx_cad1      54   M5     130.812
281    TX1    1          phy_tx_cad1      55   M5     131.196
282    TX1    1          phy_tx_cad1      56   M5     131.580
283    TX1    1          phy_tx_cad1      57   M5     132.012
284    TX1    1          phy_tx_cad1      58   M5     132.396
285    TX1    1          phy_tx_cad1      59   M5     132.828
286    TX1    1          phy_tx_cad1      60   M5     133.212
287    TX1    1          phy_tx_cad1      61   M5     133.596
288    TX1    1          phy_tx_cad1      62   M5     134.028
289    TX1    1          phy_tx_cad1      63   M5     134.412
290    SB     sideband   phy_sb_rx_en     0    M5     135.084
291    SB     sideband   phy_sb_rx_en     1    M5     136.044
292    SB     sideband   phy_sb_rx_en     2    M5     137.004
293    SB     sideband   phy_sb_rx_en     3    M5     137.964
294    SB     sideband   phy_sb_tx_en     0    M5     138.924
295    SB     sideband   phy_sb_tx_en     1    M5     139.884
296    SB     sideband   phy_sb_tx_en     2    M5     140.844
297    SB     sideband   phy_sb_tx_en     3    M5     141.804
298    SB     sideband   phy_sb_freq_sel  0    M5     142.764
299    SB     sideband   phy_sb_freq_sel  1    M5     143.724
300    SB     sideband   phy_sb_freq_sel  2    M5     144.684
301    SB     sideband   phy_sb_freq_sel  3    M5     145.644
302    SB     sideband   phy_sb_freq_req  -    M5     146.604
303    SB     sideband   phy_tx_clk       -    M5     147.564
304    SB     sideband   phy_sb_freq_ack  -    M5     148.524
305    SB     sideband   phy_sb_rx_lock   0    M5     149.484
306    SB     sideband   phy_sb_rx_lock   1    M5     150.444
307    SB     sideband   phy_sb_rx_lock   2    M5     151.404
308    SB     sideband   phy_sb_rx_lock   3    M5     152.364
309    SB     sideband   phy_sb_tx_lock   -    M5     153.324
310    SB     sideband   phy_rst_n        -    M5     154.284
311    RX2    2          phy_rx_cad2      0    M5     155.052
312    RX2    2          phy_rx_cad2      1    M5     155.580
313    RX2    2          phy_rx_cad2      2    M5     156.108
314    RX2    2          phy_rx_cad2      3    M5     156.588
315    RX2    2          phy_rx_cad2      4    M5     157.116
316    RX2    2          phy_rx_cad2      5    M5     157.644
317    RX2    2          phy_rx_cad2      6    M5     158.172
318    RX2    2          phy_rx_cad2      7    M5     158.700
319    RX2    2          phy_rx_cad2      8    M5     159.228
320    RX2    2          phy_rx_cad2      9    M5     159.756
321    RX2    2          phy_rx_cad2      10   M5     160.284
322    RX2    2          phy_rx_cad2      11   M5     160.812
323    RX2    2          phy_rx_cad2      12   M5     161.340
324    RX2    2          phy_rx_cad2      13   M5     161.868
325    RX2    2          phy_rx_cad2      14   M5     162.348
326    RX2    2          phy_rx_cad2      15   M5     162.876
327    RX2    2          phy_rx_cad2      16   M5     163.404
328    RX2    2          phy_rx_cad2      17   M5     163.932
329    RX2    2          phy_rx_cad2      18   M5     164.460
330    RX2    2          phy_rx_cad2      19   M5     164.988
331    RX2    2          phy_rx_cad2      20   M5     165.516
332    RX2    2          phy_rx_cad2      21   M5     166.044
333    RX2    2          phy_rx_cad2      22   M5     166.572
334    RX2    2          phy_rx_cad2      23   M5     167.100
335    RX2    2          phy_rx_cad2      24   M5     167.628
336    RX2    2          phy_rx_cad2      25   M5     168.156
337    RX2    2          phy_rx_cad2      26   M5     168.636
338    RX2    2          phy_rx_cad2      27   M5     169.164
339    RX2    2          phy_rx_cad2      28   M5     169.692
340    RX2    2          phy_rx_cad2      29   M5     170.220
341    RX2    2          phy_rx_cad2      30   M5     170.748
342    RX2    2          phy_rx_cad2      31   M5     171.276
343    RX2    2          phy_rx_ctl2      0    M5     171.804
344    RX2    2          phy_rx_ctl2      1    M5     172.332
345    RX2    2          phy_rx_ctl2      2    M5     172.860
346    RX2    2          phy_rx_ctl2      3    M5     173.388
347    RX2    2          phy_rx_ctl2      4    M5     173.916
348    RX2    2          phy_rx_ctl2      5    M5     174.396
349    RX2    2          phy_rx_ctl2      6    M5     174.924
350    RX2    2          phy_rx_ctl2      7    M5     175.452
351    RX2    2          phy_rx_clk2      -    M5     175.980
352    RX2    2          phy_rx_cad2      32   M5     176.508
353    RX2    2          phy_rx_cad2      33   M5     177.036
354    RX2    2          phy_rx_cad2      34   M5     177.564
355    RX2    2          phy_rx_cad2      35   M5     178.092
356    RX2    2          phy_rx_cad2      36   M5     178.620
357    RX2    2          phy_rx_cad2      37   M5     179.148
358    RX2    2          phy_rx_cad2      38   M5     179.676
359    RX2    2          phy_rx_cad2      39   M5     180.156
360    RX2    2          phy_rx_cad2      40   M5     180.684
361    RX2    2          phy_rx_cad2      41   M5     181.212
362    RX2    2          phy_rx_cad2      42   M5     181.740
363    RX2    2          phy_rx_cad2      43   M5     182.268
364    RX2    2          phy_rx_cad2      44   M5     182.796
365    RX2    2          phy_rx_cad2      45   M5     183.324
366    RX2    2          phy_rx_cad2      46   M5     183.852
367    RX2    2          phy_rx_cad2      47   M5     184.380
368    RX2    2          phy_rx_cad2      48   M5     184.908
369    RX2    2          phy_rx_cad2      49   M5     185.436
370    RX2    2          phy_rx_cad2      50   M5     185.916
371    RX2    2          phy_rx_cad2      51   M5     186.444
372    RX2    2          phy_rx_cad2      52   M5     186.972
373    RX2    2          phy_rx_cad2      53   M5     187.500
374    RX2    2          phy_rx_cad2      54   M5     188.028
375    RX2    2          phy_rx_cad2      55   M5     188.556
376    RX2    2          phy_rx_cad2      56   M5     189.084
377    RX2    2          phy_rx_cad2      57   M5     189.612
378    RX2    2          phy_rx_cad2      58   M5     190.140
379    RX2    2          phy_rx_cad2      59   M5     190.668
380    RX2    2          phy_rx_cad2      60   M5     191.196
381    RX2    2          phy_rx_cad2      61   M5     191.676
382    RX2    2          phy_rx_cad2      62   M5     192.204
383    RX2    2          phy_rx_cad2      63   M5     192.732
384    TX2    2          phy_tx_cad2      0    M5     193.212
385    TX2    2          phy_tx_cad2      1    M5     193.596
386    TX2    2          phy_tx_cad2      2    M5     194.028
387    TX2    2          phy_tx_cad2      3    M5     194.412
388    TX2    2          phy_tx_cad2      4    M5     194.844
389    TX2    2          phy_tx_cad2      5    M5     195.228
390    TX2    2          phy_tx_cad2      6    M5     195.660
391    TX2    2          phy_tx_cad2      7    M5     196.044
392    TX2    2          phy_tx_cad2      8    M5     196.476
393    TX2    2          phy_tx_cad2      9    M5     196.860
394    TX2    2          phy_tx_cad2      10   M5     197.244
395    TX2    2          phy_tx_cad2      11   M5     197.676
396    TX2    2          phy_tx_cad2      12   M5     198.060
397    TX2    2          phy_tx_cad2      13   M5     198.492
398    TX2    2          phy_tx_cad2      14   M5     198.876
399    TX2    2          phy_tx_cad2      15   M5     199.308
400    TX2    2          phy_tx_cad2      16   M5     199.692
401    TX2    2          phy_tx_cad2      17   M5     200.076
402    TX2    2          phy_tx_cad2      18   M5     200.508
403    TX2    2          phy_tx_cad2      19   M5     200.892
404    TX2    2          phy_tx_cad2      20   M5     201.324
405    TX2    2          phy_tx_cad2      21   M5     201.708
406    TX2    2          phy_tx_cad2      22   M5     202.140
407    TX2    2          phy_tx_cad2      23   M5     202.524
408    TX2    2          phy_tx_cad2      24   M5     202.956
409    TX2    2          phy_tx_cad2      25   M5     203.340
410    TX2    2          phy_tx_cad2      26   M5     203.724
411    TX2    2          phy_tx_cad2      27   M5     204.156
412    TX2    2          phy_tx_cad2      28   M5     204.540
413    TX2    2          phy_tx_cad2      29   M5     204.972
414    TX2    2          phy_tx_cad2      30   M5     205.356
415    TX2    2          phy_tx_cad2      31   M5     205.788
416    TX2    2          phy_tx_ctl2      0    M5     206.172
417    TX2    2          phy_tx_ctl2      1    M5     206.604
418    TX2    2          phy_tx_ctl2      2    M5     206.988
419    TX2    2          phy_tx_ctl2      3    M5     207.372
420    TX2    2          phy_tx_ctl2      4    M5     207.804
421    TX2    2          phy_tx_ctl2      5    M5     208.188
422    TX2    2          phy_tx_ctl2      6    M5     208.620
423    TX2    2          phy_tx_ctl2      7    M5     209.004
424    TX2    2          phy_tx_cad2      32   M5     209.436
425    TX2    2          phy_tx_cad2      33   M5     209.820
426    TX2    2          phy_tx_cad2      34   M5     210.252
427    TX2    2          phy_tx_cad2      35   M5     210.636
428    TX2    2          phy_tx_cad2      36   M5     211.020
429    TX2    2          phy_tx_cad2      37   M5     211.452
430    TX2    2          phy_tx_cad2      38   M5     211.836
431    TX2    2          phy_tx_cad2      39   M5     212.268
432    TX2    2          phy_tx_cad2      40   M5     212.652
433    TX2    2          phy_tx_cad2      41   M5     213.084
434    TX2    2          phy_tx_cad2      42   M5     213.468
435    TX2    2          phy_tx_cad2      43   M5     213.900
436    TX2    2          phy_tx_cad2      44   M5     214.284
437    TX2    2          phy_tx_cad2      45   M5     214.668
438    TX2    2          phy_tx_cad2      46   M5     215.100
439    TX2    2          phy_tx_cad2      47   M5     215.484
440    TX2    2          phy_tx_cad2      48   M5     215.916
441    TX2    2          phy_tx_cad2      49   M5     216.300
442    TX2    2          phy_tx_cad2      50   M5     216.732
443    TX2    2          phy_tx_cad2      51   M5     217.116
444    TX2    2          phy_tx_cad2      52   M5     217.548
445    TX2    2          phy_tx_cad2      53   M5     217.932
446    TX2    2          phy_tx_cad2      54   M5     218.316
447    TX2    2          phy_tx_cad2      55   M5     218.748
448    TX2    2          phy_tx_cad2      56   M5     219.132
449    TX2    2          phy_tx_cad2      57   M5     219.564
450    TX2    2          phy_tx_cad2      58   M5     219.948
451    TX2    2          phy_tx_cad2      59   M5     220.380
452    TX2    2          phy_tx_cad2      60   M5     220.764
453    TX2    2          phy_tx_cad2      61   M5     221.196
454    TX2    2          phy_tx_cad2      62   M5     221.580
455    TX2    2          phy_tx_cad2      63   M5     221.964
456    RX3    3          phy_rx_cad3      0    M5     222.444
457    RX3    3          phy_rx_cad3      1    M5     222.924
458    RX3    3          phy_rx_cad3      2    M5     223.452
459    RX3    3          phy_rx_cad3      3    M5     223.932
460    RX3    3          phy_rx_cad3      4    M5     224.412
461    RX3    3          phy_rx_cad3      5    M5     224.940
462    RX3    3          phy_rx_cad3      6    M5     225.420
463    RX3    3          phy_rx_cad3      7    M5     225.900
464    RX3    3          phy_rx_cad3      8    M5     226.428
465    RX3    3          phy_rx_cad3      9    M5     226.908
466    RX3    3          phy_rx_cad3      10   M5     227.388
467    RX3    3          phy_rx_cad3      11   M5     227.916
468    RX3    3          phy_rx_cad3      12   M5     228.396
469    RX3    3          phy_rx_cad3      13   M5     228.876
470    RX3    3          phy_rx_cad3      14   M5     229.404
471    RX3    3          phy_rx_cad3      15   M5     229.884
472    RX3    3          phy_rx_cad3      16   M5     230.412
473    RX3    3          phy_rx_cad3      17   M5     230.892
474    RX3    3          phy_rx_cad3      18   M5     231.372
475    RX3    3          phy_rx_cad3      19   M5     231.900
476    RX3    3          phy_rx_cad3      20   M5     232.380
477    RX3    3          phy_rx_cad3      21   M5     232.860
478    RX3    3          phy_rx_cad3      22   M5     233.388
479    RX3    3          phy_rx_cad3      23   M5     233.868
480    RX3    3          phy_rx_cad3      24   M5     234.348
481    RX3    3          phy_rx_cad3      25   M5     234.876
482    RX3    3          phy_rx_cad3      26   M5     235.356
483    RX3    3          phy_rx_cad3      27   M5     235.836
484    RX3    3          phy_rx_cad3      28   M5     236.364
485    RX3    3          phy_rx_cad3      29   M5     236.844
486    RX3    3          phy_rx_cad3      30   M5     237.372
487    RX3    3          phy_rx_cad3      31   M5     237.852
488    RX3    3          phy_rx_ctl3      0    M5     238.332
489    RX3    3          phy_rx_ctl3      1    M5     238.860
490    RX3    3          phy_rx_ctl3      2    M5     239.340
491    RX3    3          phy_rx_ctl3      3    M5     239.820
492    RX3    3          phy_rx_ctl3      4    M5     240.348
493    RX3    3          phy_rx_ctl3      5    M5     240.828
494    RX3    3          phy_rx_ctl3      6    M5     241.308
495    RX3    3          phy_rx_ctl3      7    M5     241.836
496    RX3    3          phy_rx_clk3      -    M5     242.316
497    RX3    3          phy_rx_cad3      32   M5     242.796
498    RX3    3          phy_rx_cad3      33   M5     243.324
499    RX3    3          phy_rx_cad3      34   M5     243.804
500    RX3    3          phy_rx_cad3      35   M5     244.332
501    RX3    3          phy_rx_cad3      36   M5     244.812
502    RX3    3          phy_rx_cad3      37   M5     245.292
503    RX3    3          phy_rx_cad3      38   M5     245.820
504    RX3    3          phy_rx_cad3      39   M5     246.300
505    RX3    3          phy_rx_cad3      40   M5     246.780
506    RX3    3          phy_rx_cad3      41   M5     247.308
507    RX3    3          phy_rx_cad3      42   M5     247.788
508    RX3    3          phy_rx_cad3      43   M5     248.268
509    RX3    3          phy_rx_cad3      44   M5     248.796
510    RX3    3          phy_rx_cad3      45   M5     249.276
511    RX3    3          phy_rx_cad3      46   M5     249.756
512    RX3    3          phy_rx_cad3      47   M5     250.284
513    RX3    3          phy_rx_cad3      48   M5     250.764
514    RX3    3          phy_rx_cad3      49   M5     251.292
515    RX3    3          phy_rx_cad3      50   M5     251.772
516    RX3    3          phy_rx_cad3      51   M5     252.252
517    RX3    3          phy_rx_cad3      52   M5     252.780
518    RX3    3          phy_rx_cad3      53   M5     253.260
519    RX3    3          phy_rx_cad3      54   M5     253.740
520    RX3    3          phy_rx_cad3      55   M5     254.268
521    RX3    3          phy_rx_cad3      56   M5     254.748
522    RX3    3          phy_rx_cad3      57   M5     255.228
523    RX3    3          phy_rx_cad3      58   M5     255.756
524    RX3    3          phy_rx_cad3      59   M5     256.236
525    RX3    3          phy_rx_cad3      60   M5     256.716
526    RX3    3          phy_rx_cad3      61   M5     257.244
527    RX3    3          phy_rx_cad3      62   M5     257.724
528    RX3    3          phy_rx_cad3      63   M5     258.204
529    TX3    3          phy_tx_cad3      0    M5     258.684
530    TX3    3          phy_tx_cad3      1    M5     259.068
531    TX3    3          phy_tx_cad3      2    M5     259.500
532    TX3    3          phy_tx_cad3      3    M5     259.884
533    TX3    3          phy_tx_cad3      4    M5     260.316
534    TX3    3          phy_tx_cad3      5    M5     260.700
535    TX3    3          phy_tx_cad3      6    M5     261.084
536    TX3    3          phy_tx_cad3      7    M5     261.516
537    TX3    3          phy_tx_cad3      8    M5     261.900
538    TX3    3          phy_tx_cad3      9    M5     262.332
539    TX3    3          phy_tx_cad3      10   M5     262.716
540    TX3    3          phy_tx_cad3      11   M5     263.148
541    TX3    3          phy_tx_cad3      12   M5     263.532
542    TX3    3          phy_tx_cad3      13   M5     263.916
543    TX3    3          phy_tx_cad3      14   M5     264.348
544    TX3    3          phy_tx_cad3      15   M5     264.732
545    TX3    3          phy_tx_cad3      16   M5     265.164
546    TX3    3          phy_tx_cad3      17   M5     265.548
547    TX3    3          phy_tx_cad3      18   M5     265.980
548    TX3    3          phy_tx_cad3      19   M5     266.364
549    TX3    3          phy_tx_cad3      20   M5     266.748
550    TX3    3          phy_tx_cad3      21   M5     267.180
551    TX3    3          phy_tx_cad3      22   M5     267.564
552    TX3    3          phy_tx_cad3      23   M5     267.996
553    TX3    3          phy_tx_cad3      24   M5     268.380
554    TX3    3          phy_tx_cad3      25   M5     268.812
555    TX3    3          phy_tx_cad3      26   M5     269.196
556    TX3    3          phy_tx_cad3      27   M5     269.580
557    TX3    3          phy_tx_cad3      28   M5     270.012
558    TX3    3          phy_tx_cad3      29   M5     270.396
559    TX3    3          phy_tx_cad3      30   M5     270.828
560    TX3    3          phy_tx_cad3      31   M5     271.212
561    TX3    3          phy_tx_ctl3      0    M5     271.644
562    TX3    3          phy_tx_ctl3      1    M5     272.028
563    TX3    3          phy_tx_ctl3      2    M5     272.412
564    TX3    3          phy_tx_ctl3      3    M5     272.844
565    TX3    3          phy_tx_ctl3      4    M5     273.228
566    TX3    3          phy_tx_ctl3      5    M5     273.660
567    TX3    3          phy_tx_ctl3      6    M5     274.044
568    TX3    3          phy_tx_ctl3      7    M5     274.476
569    TX3    3          phy_tx_cad3      32   M5     274.860
570    TX3    3          phy_tx_cad3      33   M5     275.244
571    TX3    3          phy_tx_cad3      34   M5     275.676
572    TX3    3          phy_tx_cad3      35   M5     276.060
573    TX3    3          phy_tx_cad3      36   M5     276.492
574    TX3    3          phy_tx_cad3      37   M5     276.876
575    TX3    3          phy_tx_cad3      38   M5     277.308
576    TX3    3          phy_tx_cad3      39   M5     277.692
577    TX3    3          phy_tx_cad3      40   M5     278.076
578    TX3    3          phy_tx_cad3      41   M5     278.508
579    TX3    3          phy_tx_cad3      42   M5     278.892
580    TX3    3          phy_tx_cad3      43   M5     279.324
581    TX3    3          phy_tx_cad3      44   M5     279.708
582    TX3    3          phy_tx_cad3      45   M5     280.140
583    TX3    3          phy_tx_cad3      46   M5     280.524
584    TX3    3          phy_tx_cad3      47   M5     280.908
585    TX3    3          phy_tx_cad3      48   M5     281.340
586    TX3    3          phy_tx_cad3      49   M5     281.724
587    TX3    3          phy_tx_cad3      50   M5     282.156
588    TX3    3          phy_tx_cad3      51   M5     282.540
589    TX3    3          phy_tx_cad3      52   M5     282.972
590    TX3    3          phy_tx_cad3      53   M5     283.356
591    TX3    3          phy_tx_cad3      54   M5     283.740
592    TX3    3          phy_tx_cad3      55   M5     284.172
593    TX3    3          phy_tx_cad3      56   M5     284.556
594    TX3    3          phy_tx_cad3      57   M5     284.988
595    TX3    3          phy_tx_cad3      58   M5     285.372
596    TX3    3          phy_tx_cad3      59   M5     285.804
597    TX3    3          phy_tx_cad3      60   M5     286.188
598    TX3    3          phy_tx_cad3      61   M5     286.572
599    TX3    3          phy_tx_cad3      62   M5     287.004
600    TX3    3          phy_tx_cad3      63   M5     287.388
=====  =====  =========  ===============  ===  =====  =======

.. end pin table
