.. ---------------------------------------------------------------------------
.. 008_rtl_freeze.rst              frozen RTL to GDS and full sign-off
.. ---------------------------------------------------------------------------

================================================
Run 008: frozen RTL to GDS and full sign-off
================================================

Run 008 built commit ``01c2ac4`` from synthesis to GDS on 8 threads. The
commit holds the RTL freeze: the receive fixes, the smaller retry unit with
replay through the framers' staging, the framer's start rule for packets
that arrive in short beats, the window CRC restart at every training, the
SRAM clock balance of run 007 and the setup ECO on the routed design. The
sign-off command then ran on the layout in full, at commit ``1bae503``,
which adds only the listed unread inputs to the sign-off configuration. The
stages up to global routing ran at ``b4224a2``, whose inputs to them are
the same, and the route stage ran again at ``01c2ac4`` when the ECO was
added. A CI run on a clean clone of ``83e9c71`` built the layout again to
detailed routing and gave the same clock, SLVT and route check figures.

-------------------------------
1  Flow
-------------------------------

Synthesis gave 114,067 cells, 27,692 of them flops, at ``BIT_TIMES`` = 4.
A synthesis of the same RTL with ``BIT_TIMES`` = 2 in ``htl_pkg`` gave
114,943 cells with the same 27,692 flops. The RTL is written for 4, and only
the window counters of the two gearboxes follow the constant, so that count
does not show the size of a design at 2, and the RTL as written does not
support 2. ``BIT_TIMES`` stays at 4. The count is above the estimate of
80,000 and above the 110,000 cells that sign-off was expected to fit.

The floorplan derived from it is 288.684 x 179.820 um at 61.9% starting
utilization. The layout ended with 139,994 standard cells and the 28 SRAMs,
after the clock tree, 3,336 repair buffers and 7,491 hold buffers.

The table below follows setup at the slow corner through the stages, as the
flow reported it.

=================================  ============  ==============
Stage                              WNS (ps)      TNS (ns)
=================================  ============  ==============
placement, ideal clocks            -220.7        -222.0
clock tree, before repair          -292.5        -254.5
global route                       -56.8         -28.1
detailed route, extracted          -44.9         -10.8
after the ECO, extracted           -29.2         -9.2
final report                       -29.2         -9.3
=================================  ============  ==============

Global routing ended with 698 tracks of overflow on 684 gcell edges, and the
router with 0 markers. The ECO resized 115 cells and then stopped, since a
further step gained less than it cost.

-------------------------------
2  Remaining setup misses
-------------------------------

Two kinds of path remain, and both are logic depth, not wire.

.. code-block:: text

   u_retry0.g_bank[1].u_data_hi.u_macro/clk            327.7
   u_retry0.g_bank[1].u_data_hi.u_macro/rd_out[38]     567.5   (239.8 clock to output)
   ... 10 AO22, AO32, AO221 and AO222 gates and 4 inverters ...
   u_tx_framer1.align_slot[3][6]$_DFF_P_/D            1011.0   slack -52.7 (global route)

   u_link_ctrl0.cfg_width_reg[2]$_SDFFE_PP0P_/QN       368.0
   ... the width choice, then 11 levels of XOR2 and XNOR2 ...
   u_tx_crc.g_byte_lane[0].running[13]$_DFFE_PP_/D     990.4   slack -56.7 (global route)

A replay beat leaves the retry SRAM with 240 ps of clock to output and then
passes the framer's staging choice and slot alignment in the same cycle. The
window CRC of each byte lane takes the width setting into its XOR tree. The
replay latency is 15 cycles against 16, so the SRAM output can take one
register stage. The width setting changes only while the link is down, so
its decode can be registered ahead of the tree. Both changes are RTL changes
after freeze, and each has this record as its reason.

The router's own repair of the routed design was tried on a copy of the
same layout, after the ECO. It took TNS from -9.2 to -5.6 ns with hold at
8.8 ps and 0 markers in about 4 minutes, but left WNS at -29.0 ps, so it was
not added to the flow. It is run 008 B in the run table, and the synthesis
at ``BIT_TIMES`` = 2 is run 008 C.

-------------------------------
3  Clock tree
-------------------------------

The project's clock check gave the figures below on the final DEF.

.. code-block:: text

   corner   insertion   skew       fab ports  verdict
   slow         325.5   55.7      280 to 309  FAIL
   FIGURE clock_insertion_typical_ps 249.8
   FIGURE clock_skew_typical_ps 44.0
   FIGURE clock_insertion_fast_ps 208.0
   FIGURE clock_skew_fast_ps 41.3

Insertion and skew are within 380 and 60 ps at every corner. The ``fab_``
port registers are clocked 31 to 60 ps before the specification's window,
as in run 007.

-------------------------------
4  Sign-off
-------------------------------

The sign-off run took 2 hours 35 minutes on 4 jobs, on the shared
machine, and ended as follows.

.. code-block:: text

   PASS  lock, design, size, placement, structure, lvs, equiv, grid, crossings,
         coverage, electrical, parasitics, corners, bench, macros, power,
         routing, rtl, exceptions, constrained, clocks, sdc, drc, goals
   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.033847 ns (at least 0),
         u_retry0.g_bank[0].u_data_lo.u_macro/rd_out[16] to
         u_tx_framer1.align_slot[3][16]$_DFF_P_/D; 829 of 57866 endpoints miss,
         by 7.439 ns in all
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 3.9267 % (at most 3), 27.5 mV at
         u_rx_buffer1.g_command[0].u_command.u_macro (280.492, 123.648)
         fail drop/VSS: 3.2581 % (at most 3), 22.8 mV at
         u_rx_buffer1.g_command[1].u_command.u_macro (256.7, 123.216)
   FAIL  gatesim      0 of 24 items passed
         fail synth/test=workload: fails from seed1, seed2, ones:
         [3000] BENCH ERROR ring_out_valid high during ring reset
   FAIL  mutants      1 of 2 items passed
         fail all: 53.333 % (at least 85), 16 of 30 caught
   N/A   frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL htl (not signed off): 24 passed; failed: mutants, gatesim, ir, slack

The worst hold slack was +14.1 ps at SS, +9.2 ps at TT and +4.2 ps at FF,
and ``shift`` had +5.38 ns of setup at SS. The DRC deck ran on 105 of the
die's 522 windows, and the LVS check traced the GDS's metal to the cells'
pins, since the kit has no LVS deck. Power on the workload came to 294.4 mW.
The run was made with ``--record``, which wrote its main figures into
``runs/signoff.csv``.

Every gate-level run failed on one bench check only. It judged
``ring_out_valid`` from the first ``ring_clk`` edge after ``ring_rst_n``
fell, while the node enters reset on the third edge, so a random start left
the output high for up to four edges. The bench of commit ``30f68e3``
judges it from the fifth edge and no longer holds ``scan_out`` at the RTL's
tie-off, which the stitched netlist does not have. A sign-off run of
``gatesim`` alone on the same two netlists then passed 24 of 24 in 13
minutes.

The static drop was not analysed further. Both worst points lie at the
receive command SRAMs of the east side.

-------------------------------
5  What was not run
-------------------------------

The protocol models were not run again. The receive latency was measured in
the sustained workload only, at 32 lanes in retry mode. The clock check ran
at all three corners on the final DEF. ``make handoff`` wrote the views of
this layout in 1 minute 53 seconds. Each Liberty model was read back in a
session of its own, and the LEF gives the die of 288.684 by 179.82 um. The
fast session, timed without the port driving cells, reported -1.5 ps of
hold, against +4.2 ps in sign-off with them. The views were not judged by
any further check.
