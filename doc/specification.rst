.. ---------------------------------------------------------------------------
.. specification.rst               block specification and physical plan
.. ---------------------------------------------------------------------------

=========================================
htl specification
=========================================

-------------------------------
1  Design
-------------------------------

The block ``htl`` is the HyperTransport 3 link and CRC layer of the I/O
bridge. It connects the HyperTransport link of a legacy processor socket,
through the link PHY on its south edge, to the bridge fabric on its north
edge. The bridge carries one link per socket, so the block is built once and
placed twice. It is one flat level with top module ``htl``, built on the
ASAP7 PDK for a 709 ps (1.41 GHz) core clock.

The receive path takes four byte lanes from the PHY, each deserialized 8:1 on
its own forwarded clock. It aligns the bits of every lane on the training
pattern, removes the scrambling, deskews the byte lanes against each other,
packs the active lanes into beats, checks the CRC and stores packets per
virtual channel (VC) until the fabric takes them. The transmit path takes
packets from the fabric, adds sequence numbers, CRC and NOP packets, keeps a
copy of every packet in the retry buffer until the far end acknowledges it,
and spreads the beats over the lanes. Link control runs initialization,
training, the frequency change, disconnect and retraining, retry, and ganged
or unganged operation. Configuration and status are reached over the bridge's
register ring.

A link is either ganged (one link of up to 32 lanes) or unganged (two
independent sublinks of up to 16 lanes each). Every sublink has its own CRC,
buffers, acknowledge state and link controller. Byte lanes 0 and 1 form
sublink 0 and byte lanes 2 and 3 form sublink 1.

-------------------------------
2  Sizing
-------------------------------

2.1  Beat width
===============

The sizing parameter ``BIT_TIMES`` in package ``htl_pkg`` is the number of
bit-times that every lane carries per core cycle. It is set to 4. The value 2
is allowed if trial synthesis calls for it, and 3 is excluded because an
8-bit PHY word does not split into whole core reads. The internal beat is
32 x ``BIT_TIMES`` bits, so it is 128 bits (four dwords) at 4. The fabric
streams stay 128 bits at either value.

The following figures size the beat at the full link rate.

=====================================  =========================================
Quantity                               Value
=====================================  =========================================
lane rate                              5.6 GT/s (8 bit-times per 1428 ps word)
bit-times per lane per core cycle      5.6 x 0.709 = 3.970
bits per core cycle, 32 lanes          32 x 3.970 = 127.1, within a 128-bit beat
core read rate against the fill rate   4 / 3.970 = 1.0075, 0.75% spare
top rate at ``BIT_TIMES`` = 2          2 / 0.709 ns = 2.8 GT/s
=====================================  =========================================

The core reads the deskew FIFOs only 0.75% faster than the lanes fill them.
Nothing after the deskew FIFO may therefore stall it, and every receive stage
accepts one beat in every cycle for any packet mix. The CRC checkers and the
decoders take as many packet ends in one beat as the smallest packets allow.
In retry mode that is two (a one-dword command and its CRC dword), and in
non-retry mode four (four one-dword commands). The receive buffers absorb
every beat. At ``fab_rx_`` the block starts one packet a beat, so a dense run
of one-dword packets at 32 lanes leaves more slowly than it arrives, waits in
the buffers, and is throttled by the link credits, without loss and without
stalling the deskew FIFOs.

2.2  Cells
==========

The plan estimated 80,000 cells and 28 SRAM macros, and held the block to
about 100,000 synthesized cells, counted with scan flops at ``BIT_TIMES`` = 4,
by the unit budgets below. Sign-off fits about 110,000 synthesized cells of
one ASAP7 level on the build machine, and the clock tree, hold and repair
cells come on top of the synthesized count. The macros are fixed by the
requirements and do not scale with ``BIT_TIMES``, which stays at 4.

The measured figures are the standard cells of each unit in run 015, in its
synthesized netlist and in its routed netlist. Synthesis is flat and keeps
unit names only on registers and macros, so every other cell is counted with
the unit of the nearest register or macro that it feeds, as the floorplan
does for its bands. Cells that feed only ports fall to the last row. The
routed column includes the clock tree, the scan enable tree, and the repair
and hold buffers, but no taps, fill or decaps. Where a unit has several
instances, the figures are given in instance order. ``make unit-cells``
rewrites the table.

.. begin cell table

The table below is written by ``scripts/unit_cells.py`` from the synthesized and routed netlists of run 015.

==============================================================  =============  ==========================  ==========================
Units                                                           Budget         Synthesized                 Routed
==============================================================  =============  ==========================  ==========================
``htl_rx_lane``, each of 4                                      5,000          2,498, 2,312, 2,434, 2,329  3,459, 3,121, 3,367, 3,171
``htl_rx_deskew`` and ``htl_rx_gearbox``                        2,500          1,610                       1,917
``htl_rx_crc``                                                  10,000         10,351                      11,113
``htl_rx_decode``, each of 2                                    2,000          1,633, 1,331                1,747, 1,627
``htl_rx_buffer``, each of 2                                    6,000          17,190, 17,140              19,488, 20,034
``htl_rx_stream``                                               3,500          4,250                       4,840
``htl_tx_stream``                                               8,000          8,699                       12,402
``htl_tx_framer``, each of 2                                    6,000          11,570, 11,467              13,276, 12,771
``htl_retry``, each of 2                                        4,000          4,353, 4,051                5,200, 4,610
transmit gearbox, window CRC, FIFO control and lanes            14,000         11,472                      13,243
link control, ring node, registers, synchronizers and the rest  4,000          3,799                       7,260
total                                                           about 100,000  118,489                     142,646
==============================================================  =============  ==========================  ==========================

.. end cell table

Run 015 synthesized 118,489 standard cells, 28,170 of them registers, and
ended with 142,646 after layout. The planned size is therefore corrected to
these figures. The outline of section 7.1 was fixed from the frozen RTL of
run 008, which synthesized 114,039 cells. The fixes after the freeze added
4,450, most of them in the receive buffers (the credits of a window that a
retrain cuts short) and the retry units (the register after the SRAMs), and
they raise the starting utilization of the frozen outline from 61.9% to
63.3%. Run 013, before the transmit FIFO fixes, synthesized 120,863 cells
from nearly the same RTL, so a small change can move the flat count by 2%.

Two units account for most of the overrun. Each receive buffer holds about
2,980 registers beside its SRAMs. The posted tags of the 96 slots that the
ordering rule reads (448 flops), the slots' CRC windows and row flags (384),
a staging of three rows of four dwords (288), the carried and marked data
(256) and the one-hot slot allocation (96) are kept in flops, because every
one of them is read or written in the same cycle as the SRAM access, and
each is selected among 96 slots. That gave about 15,600 synthesized cells
in run 008, against the 6,000 of the budget, which counted the storage as
SRAM alone. The credit hold of a cut-short window brings it to about 17,200
in run 015, and about 19,600 after layout. A synthesis of the same RTL (commit
``b4224a2``) with every unit as a level of its own gave 17,400, so the flat
count moves some of that logic to the neighbouring units. Each framer holds 12 dwords of alignment staging and 12
parked dwords for a replay (912 flops of 38 bits a dword), which are shifted
every cycle by the number of dwords taken, and about 500 flops of planned
sources and built beats. That gives about 11,500 synthesized cells against
6,000, and about 13,000 after layout. The CRC checker and the two streams are
3 to 14% over their budgets, and were not examined further. The receive
lanes, at half their budget, and the transmit lane group give part of it
back.

-------------------------------
3  Clocks, resets and modes
-------------------------------

3.1  Clocks
===========

Every clock enters at a port of the same name. All clocks are asynchronous to
each other, and every crossing goes through a synchronizer or a dual-clock
FIFO with Gray-coded pointers. The clocks are listed below.

======================================  ==========  ==============================================
Clock                                   Period      Logic
======================================  ==========  ==============================================
``core_clk``                            709 ps      gearboxes, CRC, buffers, retry, link control,
                                                    registers
``phy_rx_clk0`` to ``phy_rx_clk3``      1428 ps     byte-lane capture, bit alignment, descrambler,
                                                    deskew FIFO write side
``phy_tx_clk``                          1428 ps     transmit FIFO read side, training words,
                                                    scrambler, lane output registers
``ring_clk``                            4.0 ns      register ring node
======================================  ==========  ==============================================

One ``phy_tx_clk`` serves all four transmit byte lanes, so both sublinks share
it (section 4.12).

3.2  Resets
===========

There are three active-low resets, ``core_rst_n``, ``phy_rst_n`` and
``ring_rst_n``. Each may change at its port at any time, and a three-flop
synchronizer samples it as data in every domain it reaches. The logic behind
the synchronizer uses a synchronous reset, because no ASAP7 scan flop has an
asynchronous one. A domain therefore enters and leaves reset on the third
rising edge of its clock after the port changes. Clocks must run while a reset
is asserted, and a reset must be held low for at least 4 cycles of the slowest
clock that it reaches. At power-up ``ring_rst_n`` must reach the ring node
(3 ``ring_clk`` cycles) before the core leaves reset, because the two
synchronizers of the ring handshake have no reset of their own. Holding all
three resets low together for at least 4 ``ring_clk`` cycles meets this.

Each reset may be asserted alone, at any time. The table below gives what it
does to its own domain and what the other domains see.

==============  ===========================  =============================================
Reset           Domains reset                Effect seen outside the domain
==============  ===========================  =============================================
``core_rst_n``  ``core_clk``                 The receive and retry buffers are emptied and
                                             every register, counter and credit returns to
                                             its reset value. The transmit lanes send the
                                             reset pattern (CAD and CTL all 0), and the
                                             ``phy_sb_`` outputs are 0. The ring node keeps
                                             running and answers a request to a core in
                                             reset with status 1 (error) and data 0. The
                                             fabric ports accept no transfer and grant no
                                             credit.
``phy_rst_n``   ``phy_rx_clk0`` to 3,        Both links are down for the core. Link control
                ``phy_tx_clk``, and link     returns to OFF, and the receive path discards
                control through its own      from the PHY. The next training is a
                synchronizer                 reconnect (section 4.11). Registers, the receive buffers
                                             and the retry buffer keep their contents, and
                                             packets already received still leave at
                                             ``fab_rx_``.
``ring_rst_n``  ``ring_clk``                 ``ring_out_valid`` is 0 and frames in the node
                                             are dropped. The core registers keep their
                                             contents.
==============  ===========================  =============================================

Each dual-clock FIFO (the receive deskew FIFOs and the transmit FIFOs) clears
both of its pointers while either side is in reset. Each side's synchronized
reset reaches the other side through a two-flop synchronizer, and the FIFO
accepts no write until both sides are out of reset. In the transmit FIFOs a
core reset is a request that the core holds until the ``phy_tx_clk`` side
returns it: the read side clears its pointer and stops reading when it sees
the request, the core clears the write pointer only on the returned
acknowledge, and the read side starts again only once it has seen the cleared
write pointer (review row D7). A reset of one side alone therefore never
leaves stale entries for the other side to read. The lanes send zeros from the
third ``phy_tx_clk`` edge after the fourth ``core_clk`` edge that follows the
fall of ``core_rst_n``: 3 edges of the core's reset synchronizer, the request
register, 2 edges of the read side's synchronizer and its output register.

No port accepts a transfer while the logic behind it is in reset. The exact
port behaviour during and after each reset is given in the interface
specification, section 8.

3.3  Modes
==========

The block has two modes. In ``func`` the test inputs ``scan_en`` and
``test_mode`` are 0. In ``shift`` both are 1 and every clock runs at 10 ns
from its own port. In shift mode the PHY forwards the tester's clock on
``phy_rx_clk0`` to ``phy_rx_clk3`` and ``phy_tx_clk`` (integration notes,
section 5).

Scan is full scan. The 14 chains never mix clocks, every clock has at least
one chain, and the eight ``core_clk`` chains are balanced. The RTL
instantiates no clock gate. Synthesis infers them, turning every enable that
is shared by 32 register bits or more into the ASAP7 integrated clock gate
``ICGx1_ASAP7_75t_R``, and ties their test enables low. A step on the written
netlist then connects every one of those test enables to ``scan_en``, so that
the gates are open in shift mode and unchanged in ``func``. SRAMs,
synchronizers and reset synchronizers stand behind wrappers.

-------------------------------
4  Link protocol
-------------------------------

This section defines the HyperTransport 3 link layer as the block implements
it. It follows the structure of HyperTransport 3 (CTL framing, training,
scrambling, NOP flow control, per-packet CRC and retry, periodic CRC windows),
but the block was designed from the rules below, not from the HyperTransport
specification, and no section of that specification is cited. Where a rule is
marked "this block fixes", the block defines its own behaviour, and the far
end (and the testbench that plays it) must follow it exactly.

4.1  Lane mapping
=================

A link of W lanes (W = 2, 4, 8, 16 or 32) uses lanes 0 to W-1 counted from its
base byte lane. The ganged link and sublink 0 start at byte lane 0, and
sublink 1 starts at byte lane 2, so a sublink has at most 16 lanes. Lane L of a
link is bit lane L mod 8 of byte lane base + L/8.

The payload is a stream of dwords in which bit b of dword d is stream bit
32d + b. At payload bit-time t, lane L carries stream bit W t + L. At 32 lanes
one bit-time therefore carries one dword, and byte lane k carries its byte k.
At 8 lanes a dword takes 4 bit-times, and at 2 lanes 16. On the PHY ports,
bit 8i + t of ``phy_rx_cad{k}`` is bit lane i of byte lane k at bit-time t of
the word, bit-time 0 first. Lanes outside the link carry 0 and are not
scrambled.

4.2  CTL
========

Every dword carries one CTL value, 1 for a command dword (NOPs included) and
0 for a data dword or a CRC dword. The transmitter drives it, unscrambled and
constant for all bit-times of the dword, on the CTL lane of every byte lane of
the link. A link of 2 or 4 lanes uses only the CTL lane of its base byte lane.
The receiver samples the CTL lane of the base byte lane at the first bit-time
of each dword. CTL is 0 during training and during the CRC slot of non-retry
mode (section 4.6).

4.3  Training and alignment
===========================

Training words are sent per bit lane, one per PHY word of 8 bit-times, and are
not scrambled. This block fixes the two words below.

=========  =========  =========================================================
Word       Value      Use
=========  =========  =========================================================
PATTERN    8'h07      bit-times 0, 1 and 2 are 1, the rest 0, sent repeatedly
MARKER     8'hF8      sent once, after the PATTERN words, on every lane of every
                      byte lane of the link in the same ``phy_tx_clk`` cycle
=========  =========  =========================================================

The transmitter sends 64 PATTERN words and then MARKER, and the payload starts
at the first bit-time of the word after MARKER. The CTL lane sends 0
throughout, and so do the unused bit lanes of a 2- or 4-lane link, as every
lane outside the link does (section 4.1).

A far end sends its MARKER only after at least 32 PATTERN words, counted
from the first PATTERN word that it receives from the block. The block
flushes its deskew FIFOs for the first 31 cycles of each training (below),
and a MARKER that arrives within them is lost, so the link comes up only
after the 8192-cycle restart of TRAIN. After a disconnect, a far end that has
sent its DISCON NOPs and zeros trains again, and it counts its 32 PATTERN
words only from the block's first PATTERN word of that training.

Each bit lane is aligned on its own. The receiver treats the lane as a
continuous bit stream and looks at the 8 bits that start at offset r (0 to 7)
of the previous and current words. It takes the first rotation r at which
these bits equal PATTERN in 4 consecutive words and keeps it until the next
training. The marker is looked for on bit lane 0 of each byte lane. The
CTL lane of a byte lane uses the rotation of bit lane 0 of that byte lane. The
PHY guarantees that the bit lanes of one byte lane, once aligned, see MARKER
in the same word, which holds while their skew is under 8 bit-times.

Byte lanes may be skewed against each other by up to 3 words. Each byte lane
writes its aligned words into its own deskew FIFO of 8 entries, each entry
holding 64 CAD bits, 8 CTL bits and a marker flag. The write side never stops,
because the PHY cannot be held, and the depth covers 3 words of skew and the
pointer crossing. After a training starts, the link's FIFOs are flushed for 31
cycles, and then entries before the marker are discarded. When every byte lane
of the link has its marker entry at the head of its FIFO, all of them are read
in lockstep from the entry after the marker, 4 bit-times per core cycle (the
first half of an entry, then the second half). In any cycle in which one byte
lane of a link is empty, no byte lane of that link is read.

4.4  Scrambling
===============

This block fixes the scrambler below. Each physical lane i (0 to 31, equal to
8 x byte lane + bit lane) has a 15-bit LFSR with polynomial x^15 + x^14 + 1.

============================  ===========================================
Item                          Definition
============================  ===========================================
key bit                       ``lfsr[14]``
next state                    ``{lfsr[13:0], lfsr[14] ^ lfsr[13]}``
seed at the first payload     ``{i[4:0], 10'h2A5}``
bit-time
advance                       one step every payload bit-time, CRC slot
                              bit-times included
scrambled bit                 payload bit XOR key bit
============================  ===========================================

Transmitter and receiver use the same definition. After MARKER the
transmitter sends a continuous dword stream and fills every gap with NOPs, so
every payload bit-time is scrambled.

4.5  Packets
============

Dword 0 of every command holds the command code in bits [5:0]. The block
decodes the codes in the table below, and any other code is a framing error.
The codes follow the HyperTransport command groups, and this block fixes the
exact set.

==============  ==============  ==============  ========  ================
Code            Command         VC              Command   Data dwords
                                                dwords
==============  ==============  ==============  ========  ================
6'b000000       NOP             none            1         none
6'b101100       WR_POSTED       0, posted       2         COUNT + 1
6'b001100       WR_NONPOSTED    1, nonposted    2         COUNT + 1
6'b010000       RD_REQUEST      1, nonposted    2         none
6'b110000       RD_RESPONSE     2, response     1         COUNT + 1
6'b110011       TGT_DONE        2, response     1         none
==============  ==============  ==============  ========  ================

The fields of dword 0 of a command other than a NOP are listed below. Dword 1
of a two-dword command is carried and not interpreted.

==========  ==========  ====================================================
Bits        Field       Meaning
==========  ==========  ====================================================
[5:0]       CMD         command code
[6]         carried     not interpreted
[7]         PASSPW      1 lets the packet pass posted packets (section 4.10)
[11:8]      COUNT       data dwords minus 1 (0 to 15), for commands with data
[31:12]     carried     not interpreted
==========  ==========  ====================================================

A NOP carries the flow-control fields below. This block fixes their layout.

==========  ==============  ================================================
Bits        Field           Meaning
==========  ==============  ================================================
[5:0]       CMD             6'b000000
[6]         DISCON          1 when the sender is disconnecting (section 4.11)
[7]         zero
[9:8]       POST_CMD        posted command credits returned (0 to 3)
[11:10]     POST_DATA       posted data credits returned
[13:12]     NPOST_CMD       nonposted command credits returned
[15:14]     NPOST_DATA      nonposted data credits returned
[17:16]     RESP_CMD        response command credits returned
[19:18]     RESP_DATA       response data credits returned
[23:20]     zero
[31:24]     ACK             in retry mode the number of the last packet
                            accepted, in non-retry mode 0
==========  ==============  ================================================

A packet's dwords are contiguous. This block fixes that no command is
inserted into the data of another packet. The receiver knows from CMD and
COUNT which CTL each following dword must have, and a dword with the wrong CTL
is a framing error.

In retry mode every packet, NOPs included, is followed by one CRC dword with
CTL 0. In non-retry mode there are no CRC dwords, and a NOP is one dword.
A 64-byte posted write is therefore 19 dwords in retry mode (2 command,
16 data, 1 CRC) and 18 in non-retry mode.

4.6  CRC
========

Both CRC forms use CRC-32 with polynomial 32'h04C11DB7. The register starts at
32'hFFFF_FFFF and takes one bit per step as
``fb = crc[31] ^ bit; crc = {crc[30:0], 1'b0} ^ (fb ? 32'h04C11DB7 : 0)``.
The value sent is the complement of the register.

In retry mode each packet has its own CRC. It covers the packet's dwords in
order, each dword bit 0 first, and is sent in the dword right after the
packet's last dword.

In non-retry mode the CRC covers windows of 512 payload bit-times. This block
fixes the window layout below.

* Window n covers payload bit-times 512n to 512n + 511.
* Every training starts the payload again at bit-time 0. Window 0 and every
  window CRC therefore start afresh, from 32'hFFFF_FFFF, at the first
  bit-time after each MARKER. A window whose slot has not arrived when the
  link enters TRAIN is never checked.
* A sender sends zeros after its eighth NOP with DISCON 1 (section 4.14), so
  a window whose slot comes after that NOP is checked by neither end. The
  receiver counts the NOPs with DISCON 1 from the first bit-time after each
  MARKER and checks no slot after the eighth until the
  next MARKER. A slot among the DISCON NOPs is still checked.
* Each byte lane of the link has its own window CRC over the payload bits,
  before scrambling, that its lanes carry in the window, bit-time by bit-time
  and lanes in ascending order within a bit-time. A link of fewer than 8 lanes has one such CRC over its W
  lanes. The bit-times of a CRC slot are left out.
* The CRC of window n is sent in the slot of window n + 1, which starts at
  bit-time 512(n + 1) + 64 and lasts 32 / Wb bit-times, where Wb is the number
  of lanes of that byte lane in the link (8, or W below 8 lanes). CRC bit j is
  on lane (j mod Wb) of the byte lane at slot bit-time j / Wb.
* Window 0 has no slot, because no window precedes it.
* Slot bit-times carry CTL 0 and no payload. The dword stream pauses across
  them, and they are scrambled like every payload bit-time.

At ``BIT_TIMES`` = 4 the slot of window n + 1 lies in core cycle
128(n + 1) + 16 of the link's payload and takes one cycle at 8 or more lanes,
two at 4 lanes and four at 2 lanes. A failing window is the fatal error of
non-retry mode (section 4.11). Nothing already received is discarded, and the
credits of the window's packets stay held.

4.7  Sequence numbers and acknowledges
======================================

Sequence numbers and acknowledges exist in retry mode only. Packets are
numbered implicitly. Both ends count every packet other than a NOP, modulo
256. A first training is one after a core reset or after ``LINK_CTRL.ENABLE``
was cleared. At a first training both ends start at 0, so the first packet is
number 1 and ACK 0 means that nothing has been accepted. A replayed
packet keeps its number, and the numbering of new packets continues after the
last packet sent.

The receiver accepts a packet when its CRC passes and the link is not
discarding. Accepted packets are committed to the receive buffer and counted,
and every NOP that the block sends carries in ACK the number of the last
accepted packet.

The transmitter keeps every packet other than a NOP, with its CRC, in the
retry buffer until an acknowledge covers it. An acknowledge is taken only from
a NOP whose own CRC passed. At most 128 packets may be outstanding (sent and
not acknowledged), which is the most that an 8-bit number tells apart, and
the block itself keeps at most 64 outstanding, counting every packet that
the framer has started. The framer starts no new
packet while the retry buffer has fewer than 20 free beats.

An ACK covers the packets from the oldest outstanding one up to the packet it
names. An ACK outside that range, older than the last ACK taken or naming a
packet not yet sent, releases nothing and is read as the last ACK taken. A
correct far end never sends one.

4.8  Retry
==========

A CRC failure of a packet or NOP, a framing error or an unknown command is a
receive error in retry mode. On a receive error the receiver discards the
failing packet and every later packet, including later packets in the same
beat. It stops accepting, leaves its acknowledge count where it is, and has
link control start a retry disconnect (section 4.11). The receiver discards
everything from then until the first payload after the marker of the next
training.

A receive error in TRAIN starts no disconnect. The receiver discards until
the next marker, so the link can come up only after the 8192-cycle restart of
TRAIN, and that restart loads the credits again (section 4.9). A NOP lost in
TRAIN, with or without credits, therefore costs one restart and no credit.
The message model found that without such a reload a credit NOP lost in
TRAIN leaves its channel without credits for good (protocol models,
counterexample C7). It leaves the restart out, so it checks this rule only in
the form of a disconnect.

After the reconnect the transmitter takes the first good ACK that it
receives after entering TRAIN, read as in section 4.7. It replays from the
retry buffer, in order, every packet after that ACK, and then continues with
new packets. If that ACK covers every
outstanding packet, there is no replay. Replayed packets are sent once the
link is ACTIVE and the far end's NOPs have returned credits for them. A first
training empties the retry buffer and replays nothing. A replay reads
each packet with its stored CRC, so it does not pass through the CRC
generator. NOPs are never stored, and the framer inserts fresh NOPs during a
replay, only between replayed packets. The rules below keep new packets out
of the replay, and the pipeline model found each of them necessary.

* New packets stop from the cycle in which decode passes the first ACK after
  training, not from the replay start one cycle later. Otherwise a new
  packet can start in the cycle in which the replay starts and go ahead of
  the replayed packets.
* New packets resume only when the framer has taken the last replayed dword
  and has fed back the new dwords that it parked when the replay began.
  Otherwise a new packet overtakes replayed dwords that are still on their
  way from the retry buffer.
* A receive error in the cycle in which a replay would start cancels it, and
  replayed beats in flight are dropped while the link is down. The next
  replay starts from the first ACK after the next training.

A NOP with DISCON 1 returns no credits and does not count toward link-up
(section 4.11). Its credit fields and ACK are ignored, whatever they hold.

4.9  Link credits
=================

Each VC has a command credit and a data credit. A packet needs one command
credit of its VC and, if it carries data, one data credit, which stands for
16 dwords (64 bytes). The receiver of each sublink, or of the ganged link, has
the buffers below for each VC.

============  ================  =================================================
Credit        Count per VC      Storage
============  ================  =================================================
command       32                32 entries of the command buffer (section 6)
data          32                128 entries of 4 dwords, one macro pair
============  ================  =================================================

Free space is advertised to the far end in the credit fields of NOPs, at most
3 of each kind per NOP. The receiver releases a credit only when both of the
following hold:

* the packet has left its receive buffer for the fabric, and
* its own CRC (retry mode) or every CRC window that covers it (non-retry mode)
  has passed, or a training has ended those windows unchecked (below).

In non-retry mode a training ends the windows of the payload before it, and a
window whose check had not come by then is never checked (section 4.6). This
block fixes that the first payload beat after the training's MARKER ends the
wait of every packet committed before it. Such a packet returns its credits
when it leaves, or at that beat if it has already left, whether its windows
were checked or not. Holding them would shrink the advertised space at every
retrain that cuts a window short, until a core reset. The exception is a
packet covered by a failing window, whose credits stay held until a core reset
(section 4.11).

This block fixes the credit state at every connect and reconnect. When a link
enters TRAIN, its transmitter sets its counters of far-end credits to 0, and
its receiver sets its counts of credits to advertise to the free space of its
buffers at that moment (the credits not held by committed packets). After its
MARKER the transmitter sends NOPs only, with no credits, until the link is
ACTIVE, and from then on its credit NOPs advertise the reloaded credits. The
block adds the credit fields of every good NOP with DISCON 0 that it
receives after it entered TRAIN. Replayed packets consume the new far-end credits exactly as
new packets do. With the reload at every TRAIN entry, the disconnect on every
receive error in ACTIVE and the restart after an error in TRAIN
(section 4.8), no credit is lost to a corrupted NOP.

The block counts at most 127 far-end credits of each kind and VC, and
credits returned beyond that are lost. A far end must therefore never return
more than 127 credits of one kind and VC that the block has not yet used.

Credits that the block has granted to the fabric on ``fab_tx_credit`` stay
valid across a reconnect. The transmitter keeps them as reserved, one command
and one data credit for every granted packet that the framer has not yet
started, whatever the packet. It grants a fabric credit of a VC only while all
of the following hold:

* the link is ACTIVE, not disconnecting, and no replay is pending or active,
  which covers the credits that the replayed packets need,
* the VC's reserved credits are below both its far-end command and data
  credits,
* the ingress buffer, beside the dwords it holds, has room for a largest
  packet (18 dwords) for every granted packet that has not fully arrived, for
  the new one, and for one more for each other VC that has no such packet,
  and
* the VC has fewer than 2 granted packets that have not arrived, or none if
  none of its packets has arrived for 63 cycles.

At most one grant is made per sublink and cycle, round robin over the VCs.
Each sublink's ingress buffer holds 56 dwords, room for three largest
packets, and the ganged link uses both, 112 dwords. The room rule keeps a
largest packet free for every VC, so a VC that asks is never locked out by
grants that others hold unused, and the last rule keeps idle VCs from
holding the room of a busy one.

The ingress buffer keeps its packets and grants across ENABLE 0, and a
change of GANGED never moves them. Its rows keep their old arrangement
until the change needs no move. Toward the ganged link, sublink 1 must hold
no dword and no granted packet still to arrive. Toward two sublinks, the
granted packets still to arrive must fit in 56 dwords. In both cases sublink
0's dwords must lie in its own 56 dwords without a wrap. Until then the
ganged link or sublink 0 is granted as from 56 dwords, and sublink 1 gets no
grant after a ganged link. Packets that sublink 1 holds when the link
becomes ganged wait for the next unganged link. Every packet is sent
unchanged on the sublink that the fabric gave it.

4.10  Ordering
==============

Within a sublink, packets of one VC leave at ``fab_rx_`` in the order in
which they arrived. A posted packet may pass nonposted and response packets.
A nonposted or response packet with PASSPW 0 must not pass a posted packet
received before it. Each such packet therefore carries in its buffer entry the
count of posted packets ahead of it, and it waits until all of them have left.
Among the VCs whose head packet may go and for which the block holds a fabric
credit, the block picks round robin.

4.11  Link control
==================

Each sublink has a link controller, and sublink 0's controller runs the ganged
link. The states and their codes (register ``LINK_STATUS``) are listed below.

======  ============  =============================================================
Code    State         Behaviour
======  ============  =============================================================
0       OFF           ``LINK_CTRL.ENABLE`` is 0 or the PHY is not locked. The
                      transmitter sends all zeros and the receiver discards.
1       TRAIN         The transmitter sends 64 PATTERN words, MARKER and then
                      NOPs only. The receiver aligns, finds the marker and
                      deskews.
2       ACTIVE        Normal traffic.
3       DISCONNECT    The transmitter finishes the packet in flight, sends 8 NOPs
                      with DISCON 1, zero dwords with CTL 0 to the end of the
                      PHY word in which its last beat ends, and then all
                      zeros. The state ends after the transmit gearbox has
                      sent only zeros for 16 core cycles. The receiver
                      discards until the next training's marker.
4       FREQ          The PHY relocks at the new frequency (section 4.12).
5       FATAL         A window CRC failed in non-retry mode. The transmitter sends
                      all zeros.
6       TIMEOUT       The PHY did not acknowledge a frequency change. The
                      transmitter sends all zeros.
======  ============  =============================================================

The transitions are listed below. Where two apply in one cycle, the earlier
row wins.

==================  ==============  ==============================================
From                To              When
==================  ==============  ==============================================
any                 OFF             ENABLE is 0
TRAIN, ACTIVE,      FATAL           window CRC failure (non-retry mode)
DISCONNECT
TRAIN, ACTIVE,      OFF             the link's PHY lanes are not all locked
DISCONNECT
OFF                 TRAIN           the link's PHY lanes are locked and no
                                    payload half is in the transmit gearbox or
                                    window CRC stage
TRAIN               FREQ            a frequency change
TRAIN               TRAIN           not ACTIVE within 8192 core cycles
                                    (restart), once no payload half is in the
                                    transmit gearbox or window CRC stage
TRAIN               ACTIVE          the receiver has had 4 consecutive good NOPs
                                    with DISCON 0, the transmitter has sent its
                                    MARKER, and no receive error or good NOP
                                    with DISCON 1 is reported in that cycle
ACTIVE              DISCONNECT      a frequency change, a receive error (retry
                                    mode), a good NOP with DISCON 1, or
                                    ``LINK_CMD.RETRAIN``
DISCONNECT          FREQ            a frequency change, once the DISCON NOPs are
                                    done and the gearbox has sent zeros for 16
                                    core cycles
DISCONNECT          TRAIN           otherwise, at the same point
FREQ                TRAIN           ``phy_sb_freq_ack`` is seen
FREQ                TIMEOUT         no ``phy_sb_freq_ack`` within 4096 core cycles
                                    of the request
==================  ==============  ==============================================

FATAL and TIMEOUT are left only through OFF, by clearing ENABLE. A PHY reset
acts like a cleared ENABLE, except that the link remembers that it has been
ACTIVE. In TRAIN a receive error in retry mode, a framing error or unknown
command in non-retry mode, or a good NOP with DISCON 1 sets the count of good
NOPs back to 0. After 8192 cycles in TRAIN the transmitter sends zeros from
the end of its current PHY word, and the link enters TRAIN again, sampling
``GANGED`` and the width, once no payload half is in the transmit gearbox or
window CRC stage. It does not become ACTIVE in between. Events in OFF, FREQ,
FATAL and TIMEOUT are ignored and not counted in ``CRC_ERRORS``. In every
state the receiver discards the dwords that follow a NOP with DISCON 1, in its
beat and later, until the first payload after the next training's marker,
and reports no error, NOP, credit or ACK from them. A sublink is
quiet in OFF, FREQ, FATAL and TIMEOUT once link control sees, from the read
pointers of the transmit FIFOs, that the sublink's last word other than
zeros and the word after it have been read.

In non-retry mode a framing error or an unknown command does not disconnect
the link. It is counted in ``CRC_ERRORS``, and the receiver discards that
packet and everything after it until the next training, which software starts
with ``LINK_CMD.RETRAIN``. A failing window leaves the credits of the packets
that it covered held, and they stay held after FATAL is left through OFF,
until a core reset.

A good NOP is a NOP whose CRC passed in retry mode, or any NOP in non-retry
mode. Sublink 0's controller samples ``LINK_CTRL.GANGED`` and ``WIDTH0`` when
it enters TRAIN, and sublink 1's controller samples ``WIDTH1``. Both sublinks
run in one retry mode, which link control takes from ``LINK_CTRL.RETRY`` in
every cycle in which both sublinks are in OFF, and which holds while either
is out of OFF. The sampled ``GANGED`` and widths hold until the next TRAIN
entry. Each word in the receive path keeps the widths and split at which it
was read from the deskew FIFOs, so a slot of the previous link that is still
in the receive path at a TRAIN entry is checked at the width at which it
arrived. In ganged mode sublink 1's
controller stays in OFF. It leaves OFF only while ``GANGED`` is 0 both in
``LINK_CTRL`` and in the value that sublink 0 sampled, and no frequency
change is in progress.

Every training after the link has once been ACTIVE is a reconnect, whatever
its cause (retry, retrain, frequency change, loss of lock or a PHY reset).
In retry mode the transmitter replays after every reconnect (section 4.8).
Clearing ENABLE ends this, and the next training is a first training.

4.12  Frequency change and the shared transmit clock
====================================================

A frequency change is requested by writing ``LINK_CMD.FREQ_CHANGE``. The PHY
may stop ``phy_tx_clk`` while it relocks, and that clock serves both sublinks.
This block fixes that sublink 0's controller owns every frequency change, in
ganged and in unganged mode. In unganged mode it first brings both sublinks
into DISCONNECT, or straight into FREQ from TRAIN, and waits until both are
quiet. It sets ``phy_sb_freq_sel`` to ``LINK_CTRL.FREQ`` when it enters FREQ.
It raises ``phy_sb_freq_req`` only after 256 cycles in FREQ in which every
sublink was quiet (section 4.11), and while ``phy_sb_freq_ack`` is 0. Quiet is
taken from the read side of the transmit FIFOs, so the lanes have sent only
zeros for at least 256 cycles when the PHY may stop the clock.
When the synchronized ``phy_sb_freq_ack`` is seen it lowers the request, and
both sublinks enter TRAIN at the new rate. The lane clocks may then run at any
rate up to the rated 700 MHz. Against a slower ``phy_tx_clk`` the core keeps
the transmit FIFOs at their full depth of 8 entries and waits for room, so no
word is lost or sent twice. If the acknowledge does not come within 4096
cycles of the request, the request is lowered, ``phy_sb_freq_sel`` keeps the
new code and both sublinks enter TIMEOUT. An acknowledge that stays high for
4096 cycles before the request also ends in TIMEOUT. A sublink in OFF stays in
OFF until the change has ended, and then trains.

The ``phy_sb_`` outputs are registered on ``core_clk`` with reset value 0,
because ``phy_tx_clk`` may stop. They are levels, and the PHY synchronizes
them. The lock and acknowledge inputs enter the core through synchronizers.

4.13  Ganged and unganged operation
===================================

In ganged mode (``LINK_CTRL.GANGED`` = 1) one link of ``WIDTH0`` lanes starts
at byte lane 0, sublink 0's units run it, and every packet at the fabric ports
has sublink 0. The full-width CRC checker 0 serves it. In unganged mode each
sublink is an independent link of ``WIDTH0`` or ``WIDTH1`` lanes (at most 16)
with its own training, CRC, sequence numbers, acknowledges, credits, buffers
and link state. The retry buffer is split in halves, and the receive buffers
of each sublink are its own.

4.14  Transmit framing
======================

The transmitter starts a packet only when all of its dwords have arrived from
the fabric, so every packet is sent without a gap, and no NOP is placed inside
a packet. It starts at most one new packet in each beat. In retry mode a new
packet that starts after another packet's last dword in the same beat does
not have its own last dword in that beat (its CRC dword may be there), unless
it is replayed. In non-retry mode any packet may end there. Either way a beat
carries no more packet ends than the receivers take (section 2.1). Every other dword slot carries a NOP. Each
sublink sends its packets on the link in the order in which they arrived at
``fab_tx_``, and a replay keeps that order, which the PASSPW rule at the far
end relies on (section 4.10).

The first NOP of a beat is the credit NOP. It carries in each field the
smaller of 3 and the credits still to advertise, and it goes ahead of the next
packet start whenever a credit is to be advertised or the ACK has changed
since the last credit NOP. Credit NOPs are never sent in two consecutive
cycles, and every other NOP carries no credits. In retry mode every NOP
carries the ACK of the last accepted packet, and in non-retry mode ACK 0.
Before the link is ACTIVE the transmitter sends NOPs only, with no credits.
While it disconnects it starts no packet, finishes the one in flight, and sets
DISCON in every NOP until exactly 8 have been sent. The framer counts them as
it builds each beat, so every later NOP position of its beats, with the CRC
dword that would follow it, is sent as a zero dword with CTL 0 until the
lanes send only zeros. The gearbox goes over to zeros at the end of the PHY
word in which a beat ends. A beat that ends in the first half of a PHY word,
as it does after every other window slot at 8 and 16 lanes in non-retry
mode, is followed in that word by a half of zero dwords with CTL 0. The link
stays in DISCONNECT until the gearbox has gone over to zeros, so every later
NOP position is built as a zero dword.

-------------------------------
5  Units and pipeline
-------------------------------

5.1  Units
==========

Each unit is one module in one file. The units are listed below.

======================  =====  ====================  =============================================
Module                  Count  Clock                 Function
======================  =====  ====================  =============================================
``htl_rx_lane``         4      ``phy_rx_clk{k}``,    capture, bit alignment, pattern detection,
                               core                  descrambling, deskew FIFO
``htl_rx_deskew``       1      core                  byte-lane alignment, common read enable
``htl_rx_gearbox``      1      core                  2 to 32 lanes into dword slots, window
                                                     CRC bits per byte lane
``htl_rx_crc``          1      core                  framing, per-packet CRC of every packet end
                                                     in a beat, four window checkers
``htl_rx_decode``       2      core                  framing, VC sort, NOP fields, sequence count
``htl_rx_buffer``       2      core                  command and data buffers, ordering tags,
                                                     commit, discard, credit release
``htl_rx_stream``       1      core                  dense packing onto ``fab_rx_``, arbitration,
                                                     fabric credits
``htl_tx_stream``       1      core                  ``fab_tx_`` ingress, credit grants,
                                                     sublink steering
``htl_tx_framer``       2      core                  sequence numbers, NOPs, per-packet CRC,
                                                     replay select
``htl_retry``           2      core                  retry buffer, release on ACK, replay
``htl_tx_crc``          1      core                  window CRC insertion
``htl_tx_gearbox``      1      core                  beats onto 2 to 32 lanes
``htl_tx_lane_ctrl``    1      core, ``phy_tx_clk``  common write and read control of the four
                                                     transmit FIFOs
``htl_tx_lane``         4      core, ``phy_tx_clk``  transmit FIFO, training words, scrambler,
                                                     output registers
``htl_link_ctrl``       2      core                  link states, training, frequency change,
                                                     retry sequencing
``htl_ring_node``       1      ``ring_clk``          ring protocol, handshake to the core
``htl_regs``            1      core                  configuration and status registers
======================  =====  ====================  =============================================

The per-lane work (alignment, descrambling and scrambling) runs in the lane
clocks, so the core domain sees only aligned, descrambled words. The gearbox
passes every dword on in the cycle in which its last bits arrive, with a
dword-valid mask, so no packet waits for a beat to fill at 2, 4 or 8 lanes.
The ganged link and sublink 0 fill the beat's dword slots from slot 0, and
sublink 1 from slot 2. The deskew takes a sublink's width from link control
only while it reads nothing for that sublink, and the split only while it
reads for neither. Both travel with every word through the station to the
gearbox and the window checkers. At 32 lanes a beat carries 4 dwords a cycle, at 16
lanes 2, at 8 lanes 1, at 4 lanes 1 every 2 cycles and at 2 lanes 1 every 4.
Packet starts and ends are found from CTL and the command length in the first
CRC stage, which then has whole dwords at every width.

The transmit gearbox maps each framer beat onto the lanes in halves of 4
bit-times, and the output register of ``htl_tx_crc`` is the station between
the gearbox and the transmit FIFOs. It takes each half unchanged, or in a
slot half the CRC of the window before. The window CRC of each byte lane runs
one cycle behind the halves, from registered copies of them, so that the
gearbox's lane selection and the CRC tree are timed in separate cycles. The
extra cycle delays no data, because a window's CRC is still complete 15
halves before its slot. Each byte lane's width and sublink are also taken
from registers, a cycle behind link control's sampled values, so that their
decode stays off the CRC tree. Link control changes those values only when it
enters TRAIN, and it enters TRAIN, from every state and at the restart, only
in a cycle in which neither the gearbox nor the window CRC stage holds a
payload half. An assertion in ``htl_tx_crc`` fails the simulation if a
payload half meets a changed sublink or a changed 2- or 4-lane width, and
the testbench checks the full width and split.

Each transmit FIFO entry is one PHY word of a byte lane: 64 CAD bits, 8 CTL
bits, the kind of word (zeros, PATTERN, MARKER or payload) and a lane mask.
The four transmit lanes are written and read under one common control
(``htl_tx_lane_ctrl``), which holds the one write pointer on the core side
and the one read pointer on the ``phy_tx_clk`` side, each crossing once
through a Gray-coded synchronizer. All four FIFOs are written and read at the
same address in the same cycle, so no byte lane can start one word late. Both
sublinks share the control, because both run on ``phy_tx_clk``. Each FIFO has
8 entries. The core starts an entry while at most 6 are counted, because the
count lags the writes of its own pipeline and, with ``phy_tx_clk`` slower than
four core cycles, no read need fall between a count of 7 and the write that
it allows (review row D6). The read
side starts once 2 are visible and reads each entry straight into the
scrambler. The scrambler is loaded with its seed by the MARKER word and
advances 8 steps per payload word.

5.2  Commit and presentation
============================

In retry mode a packet is committed when its own CRC passes, and a failing
packet is discarded and replayed by the far end. In non-retry mode a packet is
presented to the fabric from decode without waiting for its windows. Only its
credit release waits until every window that covers it has passed, which
takes up to 145 cycles at 32 lanes (a 512 bit-time window, the 64 bit-times
to its slot and the slot itself, at 4 bit-times a cycle). A failing window
stops the link and discards nothing.

5.3  Receive latency
====================

The receive latency runs from the cycle in which the deskew FIFO read
delivers the last word of a packet on the link to the cycle in which
``fab_rx_valid`` is 1 with that packet's first dword, and it is the
difference of the two cycle numbers. In retry mode the packet's last word on
the link is the word that carries its CRC dword, because the packet may not
be presented before its CRC has passed. In non-retry mode it is the word with
the packet's last dword. The limit is 12 cycles at every width and in both
modes for a packet that finds nothing ahead of it in its buffer and at
``fab_rx_``, with a fabric credit held and ``fab_rx_ready`` at 1, and it holds
for every packet over the saturated window of the sustained workload. The
stages are listed below.

=======  ===================================================================
Cycle    Stage
=======  ===================================================================
0        deskew FIFO read register, in the lane band
1        deskew station at the gearbox entry
2        gearbox beat register
3        CRC stage 1: framing, CRC terms for every dword
4        CRC stage 2: the CRC register after every dword
5        decode: CRC compare, cut at the first failure, commit, buffer write
6        VC choice, beat plan and buffer read address
7        SRAM output, beat assembly into the ``fab_rx_`` output register
8        ``fab_rx_`` output register
=======  ===================================================================

A packet therefore reaches ``fab_rx_`` 8 cycles after its last word when
nothing is ahead of it. The receive macros lie next to the fabric port, so the
assembled beat needs no station between them. Two cases take one cycle more,
because the head logic sees a packet one cycle after its commit: a packet
whose command and commit fall in the same beat (a short command with its CRC
dword), and a packet with PASSPW 0 whose earlier posted packets have just
left. Queueing behind other packets, a missing fabric credit or
``fab_rx_ready`` at 0 add their own wait. The measured figures are listed in
section 5.5.

At the ports, cycle 0 follows the PHY word that holds the packet's last
bit-time by the fixed steps below, when that word finds no older entry in
its deskew FIFO and every byte lane of the link has its entry. Otherwise the
read waits for them.

=========================  ====================================================
Edge                       Step
=========================  ====================================================
``phy_rx_clk{k}`` edge 1   the PHY word is captured
``phy_rx_clk{k}`` edge 2   aligned word register
``phy_rx_clk{k}`` edge 3   deskew FIFO entry and write pointer written
first ``core_clk`` edge    write pointer synchronizer, first flop, up to one
that samples the write     core cycle after the write
``core_clk`` edge 2        write pointer synchronizer, second flop
``core_clk`` edge 3        entry flag
``core_clk`` edge 4        read of the entry's first half (bit-times 0 to 3)
``core_clk`` edge 5        read of the entry's second half (bit-times 4 to 7)
=========================  ====================================================

On a bit lane whose rotation (section 4.3) is 0, the aligned word is the
whole of the previous capture, so its bits are written 3 lane cycles after
their capture instead of 2. The last bit-time of a word is therefore read 2
lane cycles (3 at rotation 0) and then 4 to 5 core cycles after the edge that
captures it, and a packet that ends in bit-times 0 to 3 of an entry is read
one core cycle earlier.

5.4  Replay latency
===================

The replay latency is measured on a 32-lane ganged link in retry mode. It
runs from the cycle in which the deskew FIFO read delivers the first
post-retraining word that carries the far end's acknowledge (the first NOP
after its marker) to the cycle in which the first replayed beat is written
into the transmit FIFOs, and it is the difference of the two cycle numbers.
The acknowledge is trusted only after the CRC of its NOP passes. The limit is
16 cycles. The stages of a reconnect are listed below.

==========  ================================================================
Cycle       Stage
==========  ================================================================
0 to 4      as the receive path, through the CRC
5           decode: CRC compare, good NOP register
6           decode's ACK register to ``htl_retry``, ACK range check and start
            table read
7           ACK register with the table entry, first retry SRAM read request
8           retry SRAM output into the replay register. The new dwords in the
            framer's staging are parked
9           replay register, taken by the framer into its staging
10          replayed dwords in the framer's staging, planner waiting for
            ACTIVE
11          beat planner, link ACTIVE
12          plan register, placement of the dwords
13          placed beat, per-packet CRC fill (replayed dwords and their stored
            CRC dwords pass unchanged)
14          frame register, gearbox lane mapping
15          ``htl_tx_crc`` output register, written into the transmit FIFOs
==========  ================================================================

The replay path itself takes 14 cycles, and the planner adds the wait for
ACTIVE, because only NOPs may be sent before link-up. Link-up needs 4 good
NOPs. Decode reports the first in cycle 6 and link control counts at most one
a cycle, so on a reconnect the link is ACTIVE in cycle 11 at the earliest, and
later if the far end's NOPs have gaps or the block's own MARKER has not yet
been sent. The first replayed beat is therefore written 15 cycles after the
acknowledge's word at best, as measured (section 5.5). At narrower widths a beat
leaves the transmit gearbox only every 32 / W cycles, so the replay takes
longer there, and the 16-cycle limit applies to 32 lanes only.

At the ports, a transmit FIFO entry is one PHY word of two halves, one beat
each at 32 lanes. Its word enters the lane output registers, which drive the
``phy_tx_`` pins, on the (L + 1)th ``phy_tx_clk`` edge after the
``core_clk`` edge that writes its second half, where L is the number of older
entries in the FIFOs, and not before the third edge (pointer synchronizer
and read). At full rate the core writes entries slightly faster than
``phy_tx_clk`` reads them, so the FIFOs run at their room limit, and every
entry finds 5 older ones and leaves on the sixth edge. A probe on the FIFO
pointers measured that for every entry after the first hundred from reset in
the ``workload`` run at seeds 1 and 2 and in the ``widths`` run. The first
replayed beat therefore reaches the pins on the sixth ``phy_tx_clk`` edge
after the ``core_clk`` edge that ends cycle 15, or cycle 16 if it is the
first half of its entry.

A replayed beat is registered after the retry SRAMs, so that the framer's
staging choice starts from a flop and not from the SRAM's clock to output.
It is held in that register until the framer has room for four more dwords
among the twelve of its staging. The SRAM output moves into the register when
the register is empty or its beat is taken, and the next read goes out in
that cycle (section 6). The framer feeds the parked dwords back after the
last replayed dword, before any new packet starts (section 4.8).

The start table holds, for every outstanding sequence number, the retry
buffer address and dword slot of that packet's first dword, and is read in
one cycle. Its entries are written a row of four at a time, and the entries
of the row still being filled are read from their staging registers.

5.5  Latency measurement
========================

A probe in the testbench measures both latencies in core cycles. It reads the
gearbox beat register, which holds a word 2 cycles after its deskew FIFO
read, the ``fab_rx_`` port, and the register that writes the transmit FIFOs.
A packet's last word is the one with its CRC dword in retry mode and the one
with its last dword in non-retry mode. The first replayed beat is the first
beat at the transmit FIFO write after the reconnect that carries a command
other than NOP, because only NOPs are sent before link-up and the replay goes
ahead of new packets. In the RTL the replay flag of the transmit gearbox must
mark the same beat. On a netlist the probe reads the same registers at the
outputs of the flops that keep their names, and a netlist that lacks one of
them fails the check.

The receive latency is measured in 18 cases, ganged at 2 to 32 lanes and
unganged at 2 to 16 lanes per sublink, each in retry and non-retry mode. In
an unganged case both sublinks run at the case's width, so the 16-lane case
carries 32 lanes in all. The ganged 32-lane retry case is the sustained
workload. Every other case has a short run of its own, the ``latency`` run of
the testbench. It brings the link up in the case's mode, sends 64-byte posted
writes back to back in both directions until 40 packets per sublink have
reached ``fab_rx_``, and forces one CRC error at the far end in retry mode.
It then streams 20 packets per sublink with mixed commands, lengths and
PassPW, and ends with 16 such packets sent one at a time. The replay latency
is measured and held to its limit in the 32-lane ganged retry case.

In the sustained workload every packet is held to the limit. In a short run
the mixed packets, and the two sublinks of an unganged link, queue behind
each other at ``fab_rx_``, so only packets with nothing ahead of them are
held to it. A packet has nothing ahead of it when every packet read before
it has left ``fab_rx_`` by the cycle of its own last word. The check fails on
a case without a log or a figure, on a run that did not pass, and on a
figure over its limit.

The cases and the runs that measure them are listed below.

=======================  =========================================================
Case                     Run
=======================  =========================================================
ganged, 32, retry        ``workload``
ganged, W, retry         ``latency +lanes=W +ganged=1 +retry=1``, W = 2, 4, 8, 16
ganged, W, non-retry     ``latency +lanes=W +ganged=1 +retry=0``, W = 2 to 32
unganged, W, retry       ``latency +lanes=W +ganged=0 +retry=1``, W = 2 to 16
unganged, W, non-retry   ``latency +lanes=W +ganged=0 +retry=0``, W = 2 to 16
=======================  =========================================================

The figures below were measured at commit ``5f6b910``, on the RTL by
``make latency`` and on the routed netlist of run 015 by
``make check-latency-netlist``. The last column gives the largest receive
latency over every packet of a short run, queueing included, which no limit
applies to.

=======================  ===========  ===========  ===========  ===========  ============
Case                     Receive,     Receive,     Replay,      Replay,      Receive,
                         RTL          netlist      RTL          netlist      every packet
=======================  ===========  ===========  ===========  ===========  ============
ganged, 32, retry        8            8            15           15
ganged, 2, retry         8            8                                      8
ganged, 2, non-retry     9            9                                      10
ganged, 4, retry         8            8                                      8
ganged, 4, non-retry     9            9                                      10
ganged, 8, retry         8            8                                      9
ganged, 8, non-retry     9            9                                      11
ganged, 16, retry        9            9                                      11
ganged, 16, non-retry    10           10                                     14
ganged, 32, non-retry    10           10                                     23
unganged, 2, retry       8            8                                      12
unganged, 2, non-retry   9            9                                      13
unganged, 4, retry       8            8                                      13
unganged, 4, non-retry   9            9                                      16
unganged, 8, retry       8            8                                      13
unganged, 8, non-retry   9            9                                      16
unganged, 16, retry      9            9                                      25
unganged, 16, non-retry  10           10                                     47
=======================  ===========  ===========  ===========  ===========  ============

In the ganged 32-lane non-retry case the packets with nothing ahead that
took 10 cycles were read requests, two cycles more than the stages of
section 5.3 give. A nonposted or response packet with PASSPW 0 is cleared to
pass one cycle after its slot is allocated, because the clearance pointer
steps from the registered allocation pointer and posted tag, even with no
posted packet ahead. A read request's command and commit share a beat, so
the clearance and the head-ready register each add a cycle (a trace of a
read request with PASSPW 0 at seed 1: decode at cycle 957, clearance at
959, start at 960, ``fab_rx_`` at 962). The same request with PASSPW 1 takes
9 cycles.

-------------------------------
6  Memories
-------------------------------

The 28 macros are the ASAP7 platform's fake SRAMs. Their behavioural models
are written for the project, with the pins of the platform's LEF. They are
listed below.

================  =====  =======================  ============  ========================================
Function          Count  Macro                    Size (um)     Organisation
================  =====  =======================  ============  ========================================
retry data        8      ``fakeram_256x64``       16.72 x 42.0  4 banks of 2 macros, 1,024 beats of
                                                                128 bits, banks 0 and 1 for sublink 0
                                                                and 2 and 3 for sublink 1 when unganged
retry sideband    4      ``fakeram7_256x32``      8.36 x 42.0   one 32-bit word per retry beat (CTL,
                                                                first and last dwords, VC, count)
receive data      12     ``fakeregfile_128x64``   8.36 x 33.6   one pair (128 entries of 128 bits) per
                                                                VC per sublink
receive commands  4      ``fakeregfile_128x64``   8.36 x 33.6   one pair per sublink, split statically
                                                                among the VCs
================  =====  =======================  ============  ========================================

The macro area is the sum below.

======================  =====  ===============  ===============
Macro                   Count  Area each (um2)  Area (um2)
======================  =====  ===============  ===============
``fakeram_256x64``      8      702.2            5,617.9
``fakeram7_256x32``     4      351.1            1,404.5
``fakeregfile_128x64``  16     280.9            4,494.3
total                   28                      11,516.7
======================  =====  ===============  ===============

A retry beat holds 4 dwords of the dense stream of packets and their CRC
dwords, never NOPs, packed across the framer's beats. Dwords 0 and 1 lie in
the bank's low data macro and dwords 2 and 3 in its high one, and the
sideband word of the beat is laid out as below.

=========  =====================================================
Bits       Field
=========  =====================================================
[3:0]      CTL of each dword
[7:4]      dword is a packet's first dword
[11:8]     dword is a packet's last dword, its CRC dword
[15:12]    packet carries data, valid on a first dword
[23:16]    VC of each dword, 2 bits each, valid on a first dword
[26:24]    dwords in the beat, 1 to 4
[31:27]    0
=========  =====================================================

A beat with fewer than 4 dwords is written only when the framer has no new
packet dword to add, so a packet ends a partial beat at most. In unganged
mode each sublink's retry unit owns its 2 banks, 512 beats. In ganged mode
sublink 0's unit owns all 4 banks, 1,024 beats, and reaches the other unit's
banks through it. The start table has 64 entries, indexed by the low 6 bits
of the sequence number, which suffices because at most 64 packets are
outstanding.

The retry macros are single-port, and a new packet's write and a replay read
never meet (section 4.8). Every macro reads in the cycle after its request.
A retry macro keeps its read data at its outputs until its next access. A
beat read for a replay waits there while the replay register after the
macros is full, and the next read goes out in the cycle in which the beat
moves into that register.
The receive macros have a write port and a read port, both on ``core_clk``. A
read of an address in the cycle in which that address is written returns the
old contents. A receive read can meet a write of the same entry, but no dword
read that way is used. A packet starts only when its data is already in the
memory, and a command row is read only a cycle after its write. The receive
write masks are tied to all ones, and the contents of every macro are unknown
after reset.

Each VC of a sublink stores its data dwords densely, packet after packet, in
its own macro pair of 128 entries of 4 dwords, and command dwords are not
stored there. The 32 data credits of 16 dwords fill exactly the 512 dwords,
so the far end can never overflow it. A VC's partial entry is kept in a
staging register, and the entry is written in every cycle in which it
changes.

Each sublink's command pair is used as two 64-bit memories, each of which
takes one row per cycle at any address. The rows are split as below.

=========  ==========  ===================================================
Rows       VC          Row content
=========  ==========  ===================================================
0 to 31    posted      one command, {dword 1, dword 0}
32 to 63   nonposted   one command, {dword 1, dword 0}
64 to 95   response    two one-dword commands, {odd slot, even slot}
96 to 127  unused
=========  ==========  ===================================================

The command memories keep up with the smallest packets by count. A beat
brings at most 4 command dwords. Posted and nonposted commands are 2 dwords a
row and responses 1 dword, two to a row, so the rows completed per beat
average at most 2, which the two write ports take every cycle. In retry mode
every packet has a CRC dword as well, so a beat completes at most 2 rows. In
non-retry mode a row that finds both ports busy waits in a one-row queue.
Every row takes two command dwords, and only one held first dword and one
held even response can come from before a run of busy beats, so n busy beats
complete at most 2n + 1 rows against the 2n written, and the queue never
holds more than one row. A row is written in the cycle after its last command
dword arrives, and it is read only after that.

Each VC keeps the length, PASSPW and macro of its next three commands, read
ahead from the command memories or taken from the row write, so that the VC
choice and the beat plan start from registers. A start reads its head's row
from one macro, and only the other macro serves the read-ahead in that
cycle, so when short packets start in most cycles a VC can use up its
read-ahead while its next command is still in the memory. Release 1.0 then
passes over that VC. In release 1.1 no head of a sublink is offered while
any of its VCs has a committed head whose command is not read ahead yet and
whose row is in the memory, or waits as a lone even response for a write
port. The hold is judged from registers and so acts one cycle later. The VC
that started in the cycle before is last in turn then, so the round robin
never passes over a VC for want of its read-ahead. In a cycle of hold no
packet starts, both macros serve the read-ahead, and an open packet goes
on. A hold lasts 1 to 4 cycles. With the smallest packet of every VC in
equal shares (a posted write with one data dword, a read request and a
TGT_DONE) arriving without gaps on a ganged 32-lane link in retry mode, and
``fab_rx_`` always ready with fabric credits held, releases 1.1 and 1.2
carry 0.915 beats a cycle at ``fab_rx_`` (unit bench of the receive buffer,
setting ``smallest``, seeds 1 to 20, run on each). The 64-byte workload
keeps one beat a cycle.

A rollback in the beat of a commit whose data runs into a new entry keeps
the pending write of that entry in release 1.1, so that the committed packet
reads its own data. Release 1.0 drops the write (design review, row E3).

In non-retry mode the credits of a packet wait for its windows (section
5.2). Release 1.0 selects the held packets of each VC as ranges of slots
that end at a commit pointer, tagged with the 2-bit number of the window
that failed, so a second FATAL or a window number that comes round again
while packets wait misjudges them (design review, row E5). Release 1.1 keeps
two flags for each of the 96 slots instead. A slot is marked passed when the
first beat after a training arrives or when a window of its number passes,
and frozen when a window of its number fails while it is not passed; both
flags clear when a packet ends in the slot. A packet that leaves with its
slot passed returns its credits, one that leaves frozen keeps them until a
core reset, and the window number is read only in the cycle in which its
window's check comes, when no later window of that number has begun.
Release 1.2 judges a packet by every window that it covers. A slot also
marks that its packet began in the window before the window of its last
dword, and a failure of that earlier window freezes it as well. A packet
whose earlier window fails before the packet has ended is frozen as it ends.
A packet that crosses a window's end and leaves before the earlier window is
checked waits in a one-packet record, whose window's pass moves its credits
to the wait of the later window, and whose failure keeps them until a core
reset.

Every macro obstructs M1 to M4 only and has its signal pins on M4 along its
west edge (139 pins on a 256x64, 75 on a 256x32 and 210 on a 128x64), so M5
to M7 pass over the macros. The fake SRAM models need about 50 ps of hold on
every input at every corner.

-------------------------------
7  Floorplan
-------------------------------

7.1  Outline
============

The outline is a 1.6:1 rectangle, the ratio of the PHY's width. Its core
holds cells, taps and macros at 62% utilization at the start of placement,
and a margin of 1.08 um (four rows) lies between core and die on every side.
The outline is fixed at RTL freeze from the synthesized area, with every flop
counted as the scan flop it becomes, and does not grow after that. The
derivation is

* core area = (cells + taps + macros) / 0.62,
* die width = 1.6 x die height, and
* (die width - 2.16 um) x (die height - 2.16 um) = core area.

The first estimate below takes 11,000 to 13,000 um2 of cells for 80,000
cells (about 0.15 um2 a cell) and the taps of the rows at a 25 um pitch.

==============================  ===============  ===============  ===============
Quantity                        11,000 um2       12,000 um2       13,000 um2
==============================  ===============  ===============  ===============
macros (um2)                    11,517           11,517           11,517
taps (um2)                      191              199              206
core area at 62% (um2)          36,625           38,250           39,876
die (um)                        244.9 x 153.1    250.2 x 156.4    255.4 x 159.6
==============================  ===============  ===============  ===============

The plan takes a die near 250 x 156 um, which holds about 12,000 um2 of cells
beside the 11,517 um2 of macros. The macros take 30% of the core, so their
arrangement decides congestion. The first placement of the full netlist (run
001, 166,233 cells before the cell budgets of section 2.2) had 28,197 um2 of
cells, 2.2 times the estimate, and the same derivation gave a die of
324.9 x 202.5 um.

The outline was fixed at RTL freeze from the frozen netlist of 114,067
cells (run 008), whose 19,743 um2 of cells with scan flops, 258 um2 of taps
and 11,517 um2 of macros give the figures below.

==============================  ===========================================
Quantity                        Frozen outline
==============================  ===========================================
die (um)                        288.684 x 179.820
core (um)                       286.524 x 177.660
utilization at the start        61.9%
==============================  ===========================================

7.2  Arrangement
================

The floorplan follows the data flow, in horizontal bands from the PHY edge
northwards. Their heights at the 250 x 156 um estimate are given below. The
logic bands share the rest of the core in proportion to the area of the units
placed in them, and the floorplan run record gives the heights from the
synthesized netlist.

==============  ===========  ========================================================
Band            Height (um)  Content
==============  ===========  ========================================================
lane            35.1         receive and transmit lane units, each byte-lane group
                             above its own pins
south           12.7         deskew, gearboxes, receive and transmit CRC, link control
retry row       44.3         12 retry macros, sublink 0 west and sublink 1 east
middle          12.7         decode, framers, retry control
receive row     35.9         16 receive macros, sublink 0 west and sublink 1 east
north           13.0         receive buffer control, streams, registers, ring node
==============  ===========  ========================================================

The lane band's height is the lane units' area at 60% local density over the
core width. At the estimate a 35.1 um band holds 0.60 x 35.1 x 247.8 =
5,219 um2 of lane logic, and no standard-cell region starts above about 70%
local density. The receive path runs north and the transmit path south
through the middle of the die, so the retry macros lie next to the transmit
gearbox and retry control and the replay loop stays short. The receive
buffer macros lie next to the fabric ports. The ring node sits at the
north-west corner. The sketch shows the order from north to south.

.. code-block:: text

   north  ring   fab_rx_ ...        core_clk        ... fab_tx_   scan, test
         +--------------------------------------------------------------+
         | north band: streams, credits, registers                      |
         | RX buffers s0 (8 x 128x64)     |  RX buffers s1 (8 x 128x64) |
         | middle band: decode, framers, retry control                  |
         | retry s0 (4 x 256x64, 2 x 256x32) | retry s1 (same)          |
         | south band: deskew, gearboxes, CRC, link control             |
         +--------------------------------------------------------------+
         | RX0 | TX0 | RX1 | TX1 | SB | RX2 | TX2 | RX3 | TX3 |  lane band
   south   PHY pins in lane order

Macros are placed in pin pairs. The west macro of a pair is mirrored (MY) and
the east one is not (R0), so their pin edges face each other across a shared
channel. A channel is as wide as the escape of its pins on M5 and M7 (70% of
the tracks left for them) plus room for five hold buffers on every data input
at 60% density. Each macro has a 1.08 um halo. The channels at the estimate
are listed below.

==========================  =====  ============  ===============  =============
Pair                        Pins   Data inputs   Channel (um)     Pairs
==========================  =====  ============  ===============  =============
two ``fakeram_256x64``      139    75            8.10             2 a sublink
two ``fakeram7_256x32``     75     43            4.48             1 a sublink
two ``fakeregfile_128x64``  210    82            11.83            4 a sublink
==========================  =====  ============  ===============  =============

In each half of the retry row the two data pairs lie outside and the
sideband pair towards the centre, where the transmit gearbox sits. The row
leaves gaps of 4.9 um between pairs, and the receive row 1.9 um. The final
arrangement is confirmed at placement from the congestion map, the layout
picture and the timing of the buses in section 7.3, before the outline is
frozen, and the floorplan run record gives the reasons.

7.3  Bus plan
=============

Every long bus was planned with a register station at least every 150 um of
route. Horizontal runs use M4 and M6 and vertical runs M5 and M7, and any bus
may cross a macro on M5 to M7. The plan's lengths were those of the
250 x 156 um estimate, and the stations are those of the pipeline tables in
section 5.

Each bus is measured on the routed layout as a chain of stages, one for each
register station, from the registers, macros or ports of its source unit to
those of its sink unit. ``make bus-plan`` times every endpoint of each stage
at SS with the extracted parasitics and the functional constraints, and
rewrites the table below. Ends is the number of register, macro or port
endpoints that the stage reaches, which is its width in bits. Span is the
largest distance, in x plus y, between the first and the last cell of a
path, and Wire is the routed length of the nets of that path, branches
included. Layers are those that carry at least a tenth of the stage's wire,
Repeaters the most buffers and inverters on one path, and Slack the worst
setup slack of the stage. A stage that starts in a receive lane is a
crossing from the lane's clock, bounded by one core period, and every other
stage is timed on ``core_clk``. Each row ends in a register station, so a bus
has as many stations as rows, and the replay loop shares its last four
stages with the transmit bus. The slack is that of the router's timer on the
flow's extraction, which read -29.2 ps where sign-off read -33.8 ps in run
008.

.. begin bus table

The table below is written by ``scripts/bus_plan.py`` from the routed layout of run 015.

=================================  ===================================  ====  =========  =========  =================  =========  =============
Bus                                Stage                                Ends  Span (um)  Wire (um)  Layers             Repeaters  Slack SS (ps)
=================================  ===================================  ====  =========  =========  =================  =========  =============
lane band to receive gearbox       ``u_rx_lane`` to ``u_rx_deskew``     159   174        192        M2 M4 M6           8          122.8
                                   ``u_rx_deskew`` to ``u_rx_gearbox``  384   170        226        M2 M3 M4 M5 M6     6          101.6
CRC and decode to receive buffers  ``u_rx_gearbox`` to ``u_rx_crc``     1031  171        192        M2 M3 M4 M5 M7     6          35.5
                                   ``u_rx_crc`` to ``u_rx_decode``      608   222        256        M3 M4 M5 M6        5          37.2
                                   ``u_rx_decode`` to ``u_rx_buffer``   4423  163        222        M2 M3 M4 M5 M6     8          16.9
receive buffers to ``fab_rx_``     ``u_rx_buffer`` to ``u_rx_stream``   817   229        239        M3 M4 M5 M6 M7     9          29.2
                                   ``u_rx_stream`` to ``fab_rx_``       150   76         78         M2 M3 M4 M6        2          106.3
``fab_tx_`` to framers             ``fab_tx_`` to ``u_tx_stream``       150   171        173        M2 M3 M4 M5 M6     10         67.9
                                   ``u_tx_stream`` to ``u_tx_framer``   1041  150        234        M2 M3 M4 M5 M6 M7  7          30.5
framers to transmit lanes          ``u_tx_framer`` to ``u_retry``       1182  172        174        M2 M3 M4 M5        8          31.9
                                   ``u_tx_framer`` to ``u_tx_gearbox``  276   75         85         M3 M4 M5 M7        5          367.0
                                   ``u_tx_framer`` to ``u_tx_crc``      290   209        293        M3 M4 M5 M6 M7     4          49.1
                                   ``u_tx_gearbox`` to ``u_tx_crc``     313   165        289        M3 M4 M5 M6        5          41.0
                                   ``u_tx_crc`` to ``u_tx_lane``        2481  171        185        M2 M3 M4 M6        5          144.1
replay loop                        ``u_rx_decode`` to ``u_retry``       54    122        128        M2 M3 M4 M5        4          32.7
                                   ``u_retry`` to ``u_tx_framer``       1088  164        165        M2 M3 M4 M5        9          36.1
                                   ``u_tx_framer`` to ``u_tx_gearbox``  276   75         85         M3 M4 M5 M7        5          367.0
                                   ``u_tx_framer`` to ``u_tx_crc``      290   209        293        M3 M4 M5 M6 M7     4          49.1
                                   ``u_tx_gearbox`` to ``u_tx_crc``     313   165        289        M3 M4 M5 M6        5          41.0
                                   ``u_tx_crc`` to ``u_tx_lane``        2481  171        185        M2 M3 M4 M6        5          144.1
=================================  ===================================  ====  =========  =========  =================  =========  =============

.. end bus table

The routed layout does not keep to the plan's 150 um. Twelve stages span
more than 150 um between two registers on the 288.7 x 179.8 um die. The
longest are the read from a receive SRAM to the receive stream's registers
(229 um), the CRC checker's output into the decode (222 um) and the framer's
output into the transmit window CRC (209 um), and the replay read from the
retry unit's output register to the framer's staging spans 164 um, where run
008 had 294 um from the SRAM itself. None has a station between its ends, and
every stage meets setup at SS, the closest being the decode's write into the
receive buffer at +16.9 ps. A station in one of these stages would add a
cycle to the receive or replay latency, and the replay has none to spare (15
of 16 cycles), so none is added while the stages meet timing.

The receive and replay latencies of the sustained workload are given below,
from ``make latency`` and ``make check-latency-netlist`` at commit
``5f6b910`` on the RTL and on the routed netlist of run 015. Both hold in
that run, and section 5.5 gives the other 17 cases.

==================  ===========  ===========  ========================
Latency             Limit        RTL          Routed netlist (run 015)
==================  ===========  ===========  ========================
receive             12 cycles    8 cycles     8 cycles
replay              16 cycles    15 cycles    15 cycles
==================  ===========  ===========  ========================

7.4  Pin edges
==============

The south edge abuts the PHY and carries every ``phy_`` port in the PHY's
lane order, given in the interface specification, section 9. The north edge
faces the fabric. From west to east it carries the ring ports, the
``fab_rx_`` ports, ``core_clk`` and ``core_rst_n`` at its centre, the
``fab_tx_`` ports, and the scan and test ports. The static strap
``ring_node_id`` sits with the ring ports.

-------------------------------
8  Clocking
-------------------------------

The core clock enters at the north centre and is built as a balanced tree to
every flop and SRAM clock pin. The SRAM clock pins are taken off the tree
builder, which would give the macros a tree of their own clocked well before
the registers, and each is hung afterwards on its own buffer beside the
nearest register leaf. ``scan_en`` gets its own buffer tree, one branch per
quadrant.
The insertion delay is at most 380 ps and the skew within 60 ps at every
corner. The farthest sinks, in the south corners of the lane band, lie about
125 + 156 = 281 um of route from the root on the planned die, so the trunk
runs on M7 and M6. The tree is built from SLVT buffers. On the first full
netlist's larger die the trunk was over 300 um, and LVT buffers gave 352 to
395 ps of insertion delay at the slow corner, against 281 to 325 ps with
SLVT buffers (run 005). The tree's buffers are about 1.5% of the cells, well
inside the 32% SLVT ceiling.

The fabric builds its own tree to 380 ps, and the ``fab_`` ports are timed
with 285 ps of delay outside the block. The ``fab_`` port registers are
therefore clocked between 340 and 380 ps, so that no port loses more than
40 ps against the fabric's registers. The measured figure is given in the
integration notes.

Each receive byte-lane clock gets a short local tree, because its inputs are
timed against the clock at the pin. ``phy_tx_clk`` gets a tree balanced
across the four transmit groups, because the PHY samples all four against
one clock. ``ring_clk`` drives only the ring node at the north-west corner.

-------------------------------
9  Power grid
-------------------------------

9.1  Grid
=========

The block has one supply pair, VDD and VSS, and its supply pins are its M9
straps. M8 and M9 are the chip's power layers and carry no signal. The straps
are listed below.

=======  ==========  ===========  ===========  ==================================
Layer    Direction   Width (um)   Pitch (um)   Use
=======  ==========  ===========  ===========  ==================================
M1, M2   horizontal  0.018        0.54         rails along the cell rows
M5       vertical    0.120        5.40         first strap over the rails
M6       horizontal  0.288        5.40
M7       vertical    0.544        10.80
M8       horizontal  1.600        21.60        chip power layer
M9       vertical    1.600        21.60        chip power layer, block pins
=======  ==========  ===========  ===========  ==================================

Every SRAM gets a macro grid of M5 straps at a 2.7 um pitch across its M4
supply pins, joined to the core grid's M6 and M7.

9.2  Drop budget and power
==========================

Static IR drop stays within 3% of the supply on each rail, which is 19 mV at
0.63 V. The figure is the drop from the feed points in section 9.3 to every
cell and macro supply pin. In the chip the drops of the levels add, so this
3% is the block's share, and the chip's grid and package above the feed
points keep their own drop outside it.

The macro powers below are estimates, because the SRAM models are abstract.

======================  =====  ==========  ==========  ================================
Macro                   Count  Power (mW)  Total (mW)  Density over the macro (W/mm2)
======================  =====  ==========  ==========  ================================
``fakeram_256x64``      8      2.5         20          3.6
``fakeram7_256x32``     4      2.5         10          7.1
``fakeregfile_128x64``  16     1.5         24          5.3
total                   28                 54          4.7 on average
======================  =====  ==========  ==========  ================================

The block as a whole is expected near 3 W/mm2, so the two macro rows are the
densest regions, and the strap pitch is checked against the 3% limit there.
The block's power and the worst drop are to be measured, from the activity of
the sustained run and the sign-off power grid analysis.

9.3  Bump sites
===============

The chip's bump map is not known when the block is built, so the block
assumes the sites below and takes its feed points from them.

* Supply bumps lie over the block on a 50 um pitch for each rail, the two
  rails offset by 25 um in both directions. Measured from the die's
  south-west corner, VDD bumps are at (25 + 50i, 28 + 50j) um and VSS bumps
  at (50i, 3 + 50j) um, for every i and j that puts the bump on the die. That
  gives 15 VDD and 24 VSS sites on a 250 x 156 um die.
* Each bump has a pad 16 um across, and it feeds every M9 strap of its own
  net that runs under the pad, along the part of the strap under the pad.

With this pitch every point of the block lies within 38 um of a site of each
rail, and each macro row has a row of sites of both rails over or beside
it. A pad, not a point, is taken because M9 is thin, and a
single point per bump would force each bump's current through one strap
segment. A chip whose bumps are sparser must run the block's drop analysis
again with its own sites.

-------------------------------
10  Constraints
-------------------------------

There is one SDC per mode, in ps and fF, arranged by clock and interface. The
port budgets are listed below.

=================================  ==========================================
Ports                              Budget
=================================  ==========================================
``fab_`` (``core_clk``)            285 ps input and output delay, at the mean
                                   arrival of the core clock
``phy_rx_``, ``phy_tx_``           500 ps against their own clock at the pin
``ring_`` (``ring_clk``)           2.0 ns input and output delay
``phy_sb_``                        asynchronous levels, bounded by a maximum
                                   delay
``core_``, ``scan_``, ``test_``    40% of the period
=================================  ==========================================

The setup uncertainty is 21 ps and the hold uncertainty 8 ps on the core
clock (43 ps and 8 ps on the PHY clocks, 120 ps and 8 ps on the ring clock),
and hold also closes at the fast corner. Cell and net delays are derated by
5% each way for on-chip variation, and the SRAMs by 10%, because their
timing views are typical only. Every crossing keeps a bound with a maximum
delay that ignores clock latency, 709 ps (the faster clock's period), and a
false path for hold. The same bound holds the resets, the lock and
acknowledge inputs and the ``phy_sb_`` outputs, which are levels. There are no clock groups, and every
exception carries a comment that gives its reason. The sign-off modes set the
test inputs by case analysis. The flow's SDC leaves them free, so that shift
paths behind clock gates get hold repair.

-------------------------------
11  Verification plan
-------------------------------

The retry and credit rules are model-checked in two Murphi models before the
retry and credit RTL. One models the messages between two link ends, and one
models the acknowledge and replay pipeline cycle by cycle. What they found,
and what they leave out, is described in the protocol models document.

A reference model of the link layer comes before the RTL. The top-level
testbench is written from this specification and the interface
specification. It plays the far end of the link, the fabric and the ring
master, and checks every packet and register. Its link-end model, run
against a copy of itself in a loopback bench, is the reference model of the
link layer. The runs are listed below, and the design review table names the
run that covers each review case.

==============  ==============================================================
Run             Content
==============  ==============================================================
``workload``    sustained workload (below), then one forced CRC error with
                replay, a backlog of posted writes behind a held ``fab_rx_``,
                and the round robin among the VCs at ``fab_rx_`` while the
                buffers drain
``widths``      ganged links of 2, 4, 8 and 16 lanes, each trained by a retrain
``unganged``    traffic on both sublinks, sublink 0 blocked while sublink 1
                goes on, a frequency change while sublink 1 is busy
``nonretry``    a corrupted window is fatal and loses nothing, and FATAL is
                left only through OFF. An unknown command discards until a
                retrain, and the link then stays ACTIVE and passes its windows
``nonretry_``   (ECO 1 bench) a second FATAL before the held packets of the
``fatal2``      first leave: the first FATAL's packets and the second's stay
                held, those of a window between them return their credits
``nonretry_``   (ECO 1 bench) packets held past four windows, then a FATAL of a
``held``        window of the same number: only that window's packets stay
                held. Both runs fail on release 1.0, where they stand as
                listed misses, and pass on release 1.1 (design review, row
                E5)
``nonretry_``   (ECO 1 bench) a packet open at ``fab_rx_`` when its window
``open_held``   passes, then a FATAL of the window of the same number four
                windows later: it returns its credits (design review, row F1)
``nonretry_``   (ECO 1 bench) packets of a failing window that end before the
``early_fail``  previous window's check keep their credits when that window
                passes
``nonretry_``   (ECO 1 bench) unganged at 16 lanes, eight rounds in which each
``slots``       sublink sends four packets of every VC that end before the
                previous window's check, then fails their window. The groups
                stay in the buffers, so that every command slot of both
                buffers has held such a packet; all keep their credits, in
                the buffer and after they leave
``freq``        training, a frequency change, traffic after a relock at half
                the lane rate, a relock that never comes
``resets``      each reset alone in mid-traffic, and an access in the first
                cycle after it
``credits``     the far end withholds one VC's credits, and the fabric
                withholds posted credits while the far end keeps sending
``passpw``      nonposted and response packets wait for earlier posted writes
``small``       back-to-back smallest packets at 32 lanes, a failing packet
                beside a good one in one beat, four one-dword packets a beat
                in non-retry mode
``seqwrap``     sequence numbers wrap with acknowledges held back
``ring``        every register, unknown addresses, a write against an event,
                reads answered late by a slowed ``core_clk``
``skew``        transmit lanes through wide PHY skew, a corrupted NOP that
                carried credits
==============  ==============================================================

Sign-off runs the twelve runs from ``workload`` to ``skew``. In the ECO 1
bench the ``nonretry`` run takes the five runs marked ECO 1 bench after its
own, each from a core reset, so that those twelve runs reach the receive
buffer's per-slot flags.

The sustained
workload runs a ganged 32-lane retry-mode link at 5.6 GT/s with back-to-back
64-byte posted writes in both directions, the far end always ready to send
and the fabric always ready and offering. Over its saturated window it prints
two figures, each at least 95.

========================  =============================================================
Figure                    Share of link bit-times that carry
========================  =============================================================
``rx_link_busy_pct``      received packets, their CRC, and NOPs that return credits or a
                          new acknowledge
``tx_link_busy_pct``      the same, for the transmitted direction
========================  =============================================================

Idle time and NOPs that carry nothing count against both figures. One forced
CRC error with replay follows the saturated window, in the same run.

The project's own scripts cover the targets that sign-off does not measure.
They are listed below with their make targets. ``make test-checks`` feeds the
floorplan, clock, scan, SLVT and netlist latency checks a bad input each and
expects each to fail.

=================================  ===========================================================
Target                             Check
=================================  ===========================================================
``latency``                        receive and replay latencies in the sustained run, from the
                                   gearbox probe and the transmit FIFO write probe
``check-latency-netlist``          receive latency at the ports, RTL against a netlist
``check-clock``                    core clock arrival at every register and SRAM clock pin per
                                   corner, skew, and the ``fab_`` port registers at 340 to 380 ps
``check-scan``                     scan shift through all 14 chains traced from the netlist
``check-slvt``                     SLVT share of cells, at most 32%
``reset-x``                        four-state run in which no control output is unknown after
                                   reset
``floorplan-check``                utilization, keep-outs, pin sides and order, macro
                                   orientation, chains and routing layers of the placed design
``model``                          both protocol models
``bench-misses``                   the bench's listed misses, each at seeds 1 to 10; it fails
                                   only if a listed miss passes at every seed
``rx-buffer``                      the receive buffer's unit bench (both buffers and the stream
                                   at the decode outputs) in 16 settings, every dword checked
                                   and the round robin's pass-overs counted
``eco-vc-turn``                    release 1.1: the workload run at seeds 1 to 100 with both
                                   packet settings
``eco-held-credits``               release 1.1: the two non-retry credit runs of row E5 at
                                   seeds 1 to 100 each
``eco-vc-turn-netlist``            the workload run on release 1.0's and 1.1's routed netlists
                                   at seeds 1 to 25 with both packet settings; 1.1 passes
                                   every run and 1.0 must fail some
``eco-check-layout``, ``eco-...``  release 1.1: the checks above on the ECO's database and
                                   netlist, its equivalence to the patched RTL, and the reset
                                   check on its netlist (``eco-reset-x-netlist``)
=================================  ===========================================================
