.. ---------------------------------------------------------------------------
.. 012_overflow.rst                global route overflow at the SRAM rows
.. ---------------------------------------------------------------------------

===============================================
Run 012: global route overflow at the SRAM rows
===============================================

Run 012 took the layout of commit ``9876f80`` (the frozen outline of
288.684 x 179.820 um, 63.5 % starting utilization) from macro placement to
global routing again, on 4 threads. The netlist, constraints, pins, regions,
grid and clock tree scripts were unchanged, and each variant ran
``make cts THREADS=4`` and then the flow's global route stage. That layout
is called the reference below. Its global routing left 154 tracks of
overflow on 152 gcell edges, and 129 after timing repair. Two variants were run. A changed which
SRAM takes which slot, and B also moved the retry row's sideband pairs. A
was run again on the final commit and gave the same figures, so the flow is
repeatable from the same inputs. Detailed routing was not run, because
neither variant reached zero overflow.

-------------------------------
1  Where the overflow was
-------------------------------

Every overflowing edge of the reference is horizontal, and three quarters of
the tracks are on M6. Over an SRAM only M6 runs horizontally, since the
macros block M1 to M4, and M5 and M7 are vertical. A 0.57 um gcell over a
macro then holds 6 tracks, and most of the overflowing edges there read:

.. code-block:: text

   violation type: Horizontal congestion
   comment: capacity:6 usage:7 congestion:1
   bbox = (212.6100, 41.0400) - (213.1800, 41.6100) on Layer -

The reference's overflow falls into three groups. The table below gives
them for the first global route.

=================================================  ========================  ======
Group                                              Place (um)                Tracks
=================================================  ========================  ======
retry row of sublink 1 and the south band below    x = 175 to 260, y < 80    78
receive row, at the pin edges of the pairs         y = 100 to 145            59
centre of the south band and the retry row         x = 105 to 175, y < 80    16
elsewhere                                                                    1
=================================================  ========================  ======

On this layout the largest group lies below and over the two data pairs of
sublink 1 (x = 181.8 to 266.0 um), with the tightest area at (212.0, 33.1)
um at 106 % of what detailed routing can fill. It includes the edge of the
row's east channel at x = 250.2 to 250.8 um.

-------------------------------
2  Causes
-------------------------------

2.1  Retry row
==============

The retry read multiplexer of each bit takes the same bit of bank 0 and
bank 1. Each pin pair held both halves of one bank, so the two inputs of
every multiplexer lay in different channels, and one of them crossed a pair
of macros on M6. The nets of the edge above are of this kind:

.. code-block:: text

   u_retry1.g_bank[0].u_data_lo.u_macro/rd_out[17]  at x = 251.4 um
   u_retry1.g_bank[1].u_data_lo.u_macro/rd_out[17]  at x = 198.5 um
   both into the AO32 cell _146712_                  at x = 208.9 um

The write data of each half also went to both banks, so each sublink had
about 128 read and 128 write wires crossing a pair. Those that found no M6
track went round the row through the south band, for example
``u_retry1.g_bank[1].u_data_hi.u_macro/rd_out[12]`` at the south band edge
(222.3, 29.6) um.

2.2  Receive row
================

The receive buffers read each bit through a multiplexer of the three
virtual channels, and write each bit into all three. With a pair per
virtual channel, every bit spanned three channels. The overflowing edges
are the gcells at the pin edges. The 64 read data pins of a
``fakeregfile_128x64`` lie within the lowest 9.1 um of its edge and the 64
write data pins within the next 9.1 um, so the wires that cross the next
macro do so within those heights.

2.3  Centre of the south band
=============================

The transmit CRC registers (``u_tx_crc.crc_cad``) lie below the pin edge
of the sublink 0 sideband pair at x = 119.7 um, and the read multiplexer
outputs of retry sublink 0 run from the channels at x = 75 to 92 um to the
transmit path at x = 120 to 175 um along the top of the south band.

-------------------------------
3  Fix
-------------------------------

The macro script now sorts each unit's SRAMs by word half first and bank
(or virtual channel) second, before it fills the slots. A retry pin pair
then holds the same half of both banks, so each read multiplexer has both
inputs in one channel, and each half's write bus ends in one channel.
Commit ``d206808`` contains the change. The outline, slot places,
orientations and channel widths are the same.

In the receive row, two virtual channels of a half now share a pair and the
third sits in the next one, so a bit spans two channels instead of three.

-------------------------------
4  Results
-------------------------------

The table below compares the reference with the variants. Overflow is given
for the first global route, after design repair and after timing repair,
and setup and hold are the flow's own figures at global routing.

===================================  ==========  ==========  ==========
Figure                               Reference   A           B
===================================  ==========  ==========  ==========
overflow, first route (tracks)       154         95          128
on M2 / M4 / M6                      12/28/114   7/5/83      12/26/90
after design repair                  154         81          111
after timing repair                  129         65          82
retry row of sublink 1               78          21          27
receive row                          59          63          78
centre of the south band             16          10          23
setup WNS (ps)                       -0.18       0.00        0.00
setup TNS (ps)                       -0.18       0.00        0.00
worst setup slack (ps)               -0.18       +6.60       +8.68
hold WNS, fast corner (ps)           +10.12      +10.15      +10.04
hold buffers, tree / global route    5027/2891   4666/2502   5004/2934
design area (um2)                    34,752      34,743      34,786
===================================  ==========  ==========  ==========

The group rows count the first route. The retry group fell from 78 to 21
tracks, and timing held. The receive row did not change beyond the spread
between placements, which B shows with the same receive row (63 and 78
tracks). The router gives the tracks per layer for the first route only.

-------------------------------
5  What failed
-------------------------------

Variant B put the sideband pair of each retry half at the die edge and the
two data pairs next to the transmit path at the centre, so that the 128
data bits of a sublink no longer crossed the sideband pair. The retry
group stayed at 27 tracks, the centre of the south band rose to 23 tracks
and the total to 128, so the change was not kept.

-------------------------------
6  What remains
-------------------------------

Variant A still leaves 95 tracks of overflow before repair and 65 after it,
mostly on M6 at the receive pin edges. A read multiplexer of three virtual
channels must cross at least one macro for each bit wherever the pairs are
placed, so a further fix needs another arrangement of the receive row,
which was not tried. The centre of the south band and the
remaining retry edges were not addressed. Detailed routing, sign-off and
the testbench were not run on these layouts, since only the macro slots
changed.
