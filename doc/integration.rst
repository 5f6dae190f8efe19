.. ---------------------------------------------------------------------------
.. integration.rst                 notes for chip integration
.. ---------------------------------------------------------------------------

=========================================
htl integration notes
=========================================

-------------------------------
1  Placement
-------------------------------

The bridge carries one HyperTransport link per processor socket, so ``htl`` is
placed twice from the same views. Each instance abuts its own link PHY with
its south edge and faces the fabric with its north edge. The outline is a
1.6:1 rectangle that matches the PHY's width. Its size was fixed at RTL
freeze from the frozen netlist at 61.9% starting utilization, and is
288.684 x 179.820 um (51,911 um2). The plan was near 250 x 156 um, and the
first placement of the full netlist derived 324.9 x 202.5 um (specification,
section 7.1).

The two instances differ only in their connections. Each gets its own PHY
pins, its own ``fab_rx_`` and ``fab_tx_`` streams, a distinct
``ring_node_id`` strap and its own place in the register ring. Both are
placed in the block's own orientation, because the pin order of section 2 is
fixed from west to east. A mirrored instance would reverse it and would need
a PHY with the reversed lane order.

-------------------------------
2  PHY connection
-------------------------------

Every ``phy_`` pin lies on the south edge in the PHY's lane order, given in
the interface specification, section 9. The order groups each byte lane's
wires with its forwarded clock in the middle, so the PHY's wires reach the
block without crossing. Signal pins are on M5, 24 nm wide and 480 nm deep, on
the 48 nm M5 track grid. Each byte-lane group spans a share of the edge in
proportion to the area of its lane unit, and the 21 sideband pins sit between
TX1 and RX2 at a 0.96 um pitch. The pin coordinates are in the block's LEF.
The PHY must deliver each receive byte lane with its own clock and keep the
skew between the bit lanes of one byte lane under 8 bit-times. Byte lanes may
be skewed by up to 3 words against each other.

Receive inputs are timed against ``phy_rx_clk{k}`` at the pin and transmit
outputs against ``phy_tx_clk`` at the pin, each with 500 ps outside the block.
The sideband ports are levels. The PHY synchronizes ``phy_sb_rx_en``,
``phy_sb_tx_en``, ``phy_sb_freq_sel`` and ``phy_sb_freq_req``, and the block
synchronizes ``phy_sb_freq_ack`` and the lock inputs. ``phy_rst_n`` enters
with the sideband group.

In shift mode the PHY must forward the tester's clock on ``phy_rx_clk0`` to
``phy_rx_clk3`` and on ``phy_tx_clk``. The four receive chains and the
transmit chain are clocked only through those ports, so without the
forwarding they cannot shift.

-------------------------------
3  Fabric clock and port timing
-------------------------------

The north edge holds, from west to east, the ring pins in the first 8% of
its length, the ``fab_rx_`` pins, ``core_clk`` and ``core_rst_n`` within
4 um of the centre, the ``fab_tx_`` pins, and the scan and test pins in the
last 10%.

``core_clk`` enters at the centre of the north edge. The block's tree
reaches every flop and SRAM clock pin within 380 ps, with at most 60 ps of
skew at every corner. The fabric builds its own tree to 380 ps, and the
``fab_`` ports are synchronous with it. Each ``fab_`` port has 285 ps of the
cycle outside the block, input and output, counted from the mean clock
arrival at the block's port registers. Those registers are to be clocked
between 340 and 380 ps after the root, so that no port loses more than 40 ps
against the fabric's registers. Run 008 clocks them 280 to 309 ps after the
root, so a port can lose up to 100 ps against the fabric until this is
closed.

The figures below come from the make target named beside each. The clock
figures were measured on the routed design of run 008. The latencies are counted
in core cycles in the sustained run of the testbench on the RTL.

=====================================  ==================  ==============================================
Figure                                 Target              Measured
=====================================  ==================  ==============================================
core insertion delay, worst corner     at most 380 ps      325.5 ps at SS (``make check-clock``, run 008)
core skew, worst corner                at most 60 ps       55.7 ps at SS (``make check-clock``, run 008)
``fab_`` port register clock arrival   340 to 380 ps       280 to 309 ps at SS, not met (run 008)
receive latency                        at most 12 cycles   9 cycles (``make latency``, commit b4224a2)
replay latency                         at most 16 cycles   15 cycles (``make latency``, commit b4224a2)
=====================================  ==================  ==============================================

``make check-latency-netlist`` compares the receive latency at the ports
between the RTL and a netlist in the sustained run.

The receive latency is counted from the deskew FIFO read of a packet's last
word on the link, its CRC dword in retry mode, to its first beat valid at
``fab_rx_``, and the replay latency as the specification, section 5.4,
states.

-------------------------------
4  Register ring
-------------------------------

The ring node sits at the north-west corner with the ``ring_`` ports. It
runs on the ring's 250 MHz ``ring_clk`` and delays every byte by exactly
8 cycles, so the ring's round trip grows by 8 cycles for each instance. The
ring ports are timed with 2.0 ns outside the block. Each instance needs its
own ``ring_node_id``, tied as a static strap. ``ring_rst_n`` resets the node
alone, and the node answers requests for a core in reset with an error
(interface specification, section 5).

-------------------------------
5  Scan
-------------------------------

The block has 14 scan chains on ``scan_in[13:0]`` and ``scan_out[13:0]``,
with ``scan_en`` and ``test_mode`` at the east end of the north edge. Chains
0 to 7 are on ``core_clk``, 8 to 11 on ``phy_rx_clk0`` to ``phy_rx_clk3``,
12 on ``phy_tx_clk`` and 13 on ``ring_clk``. Shift runs at 100 MHz (10 ns)
with both test inputs at 1, and every clock comes from its own port. The
scan ports are timed at 40% of the shift period. In functional mode both test
inputs must be tied to 0.

-------------------------------
6  Power
-------------------------------

The block has one supply pair, VDD and VSS. Its grid rises to straps on M8
and M9 at a 21.6 um pitch, the chip's power layers, and its supply pins are
its M9 straps. The chip connects its bumps to those straps. The block's
static IR drop, measured from the assumed bump sites down to every cell and
macro pin, is held within 3% per rail. That is the block's share of the
chip's budget, and the chip's grid and package above the bump sites must
keep their own drop outside it. The block assumes a 50 um bump pitch for
each rail with 16 um pads (specification, section 9.3). A chip with sparser
supply bumps over the block must run the block's drop analysis again with its
own sites.

The analysis assumes 2.5 mW for each 256-word macro and 1.5 mW for each
128x64 macro, 54 mW for the 28 macros. These are estimates, because the SRAM
models are abstract. The block's total power and the worst drop are to be
measured, from the sustained run's activity and the power grid analysis of
the sign-off run.

-------------------------------
7  Hand-off views
-------------------------------

The hand-off views are written by ``make handoff`` into
``build/htl/handoff`` from the final stage of the layout, and are listed
below. Each Liberty model is written in a session of its own, with only that
corner's libraries loaded, from constraints without the port driving cells,
so that no arc carries a driver's delay.

==================  ==============================================================
View                Content
==================  ==============================================================
GDS                 ``htl.gds``, routed layout merged with the kit's cells and the
                    macros
LEF                 ``htl.lef``, abstract with pins and obstructions
Liberty             ``htl_slow.lib``, ``htl_typical.lib`` and ``htl_fast.lib``
netlist             ``htl.v``, routed Verilog netlist
SPEF                ``htl.spef``, extracted parasitics. The kit's extraction
                    rules have one corner, which serves all three models.
SDC                 ``htl.sdc``, the ``func`` constraints as signed off
PHY pin order       interface specification, section 9
bus plan            specification, section 7.3, with the measured latencies
==================  ==============================================================

The timing models leave out the exceptions that end at ports, which are the
bounds on the ``phy_sb_`` outputs, so the top must constrain those outputs
itself.
