.. ---------------------------------------------------------------------------
.. interface.rst                   ports, streams, ring and registers
.. ---------------------------------------------------------------------------

=========================================
htl interface specification
=========================================

-------------------------------
1  Ports
-------------------------------

The block ``htl`` has the ports below. Every output except ``scan_out`` is
driven straight from a register on its clock. The reset value is the value of
an output while the logic behind it is in reset and in the first cycle after.
"Undefined" means that the output has no reset value and is qualified by the
valid signal of its group.

1.1  Clocks, resets and test
============================

==================  =====  =====  ================  ========================================  =========
Port                Dir    Width  Clock             Meaning                                   Reset
==================  =====  =====  ================  ========================================  =========
``core_clk``        in     1                        core clock, 709 ps
``core_rst_n``      in     1      asynchronous      core reset, active low
``phy_rst_n``       in     1      asynchronous      reset of the five PHY clock domains,
                                                    active low
``ring_rst_n``      in     1      asynchronous      ring node reset, active low
``scan_en``         in     1      static in func    scan shift enable, 0 in ``func``
``test_mode``       in     1      static in func    test mode, 0 in ``func``
``scan_in``         in     14                       scan chain inputs (section 10)
``scan_out``        out    14                       scan chain outputs (section 10)           undefined
==================  =====  =====  ================  ========================================  =========

1.2  PHY receive byte lanes
===========================

Byte lane k (0 to 3) has the ports below.

=====================  =====  =====  =================  ===================================
Port                   Dir    Width  Clock              Meaning
=====================  =====  =====  =================  ===================================
``phy_rx_clk{k}``      in     1                         forwarded receive clock, 1428 ps
``phy_rx_cad{k}``      in     64     ``phy_rx_clk{k}``  bit 8i + t is bit lane i at
                                                        bit-time t, bit-time 0 first
``phy_rx_ctl{k}``      in     8      ``phy_rx_clk{k}``  CTL lane, bit t at bit-time t
=====================  =====  =====  =================  ===================================

1.3  PHY transmit byte lanes
============================

Byte lane k (0 to 3) has the ports below, and one clock serves all four.

=====================  =====  =====  ==============  ==================================  =========
Port                   Dir    Width  Clock           Meaning                             Reset
=====================  =====  =====  ==============  ==================================  =========
``phy_tx_clk``         in     1                      transmit clock of all four byte
                                                     lanes, 1428 ps
``phy_tx_cad{k}``      out    64     ``phy_tx_clk``  as ``phy_rx_cad{k}``                0
``phy_tx_ctl{k}``      out    8      ``phy_tx_clk``  as ``phy_rx_ctl{k}``                0
=====================  =====  =====  ==============  ==================================  =========

1.4  PHY sideband
=================

The sideband ports below are levels. The outputs are registered on
``core_clk`` and the PHY synchronizes them. The inputs enter the core through
two-flop synchronizers.

=====================  =====  =====  ===================================================  =====
Port                   Dir    Width  Meaning                                              Reset
=====================  =====  =====  ===================================================  =====
``phy_sb_rx_en``       out    4      bit k enables receive byte lane k                    0
``phy_sb_tx_en``       out    4      bit k enables transmit byte lane k                   0
``phy_sb_freq_sel``    out    4      frequency select, from ``LINK_CTRL.FREQ``            0
``phy_sb_freq_req``    out    1      the PHY relocks at ``phy_sb_freq_sel`` while high    0
``phy_sb_freq_ack``    in     1      the PHY has relocked at ``phy_sb_freq_sel``
``phy_sb_rx_lock``     in     4      bit k: receive byte lane k is locked
``phy_sb_tx_lock``     in     1      the transmit PLL is locked
=====================  =====  =====  ===================================================  =====

1.5  Fabric receive stream
==========================

All ``fab_rx_`` ports are on ``core_clk``. Dword j of a beat is
``fab_rx_data[32j+31:32j]``.

======================  =====  =====  ====================================================  =========
Port                    Dir    Width  Meaning                                               Reset
======================  =====  =====  ====================================================  =========
``fab_rx_valid``        out    1      the beat is valid         0
``fab_rx_ready``        in     1      the fabric takes the beat
``fab_rx_data``         out    128    four dwords                                           undefined
``fab_rx_dw_valid``     out    4      bit j: dword j carries packet content                 undefined
``fab_rx_dw_start``     out    4      bit j: dword j is a packet's first dword              undefined
``fab_rx_dw_end``       out    4      bit j: dword j is a packet's last dword               undefined
``fab_rx_dw_vc``        out    8      bits [2j+1:2j]: VC of the packet that starts at       undefined
                                      dword j, valid with ``fab_rx_dw_start[j]``
``fab_rx_sublink``      out    1      sublink of every packet in the beat                   undefined
``fab_rx_credit``       in     6      bit 3s + v: the fabric returns one packet credit
                                      of sublink s and VC v
======================  =====  =====  ====================================================  =========

1.6  Fabric transmit stream
===========================

All ``fab_tx_`` ports are on ``core_clk``, with the same dword layout.

======================  =====  =====  ====================================================  =========
Port                    Dir    Width  Meaning                                               Reset
======================  =====  =====  ====================================================  =========
``fab_tx_valid``        in     1      the beat is valid
``fab_tx_ready``        out    1      the block takes the beat                              0
``fab_tx_data``         in     128    four dwords
``fab_tx_dw_valid``     in     4      as ``fab_rx_dw_valid``
``fab_tx_dw_start``     in     4      as ``fab_rx_dw_start``
``fab_tx_dw_end``       in     4      as ``fab_rx_dw_end``
``fab_tx_dw_vc``        in     8      as ``fab_rx_dw_vc``
``fab_tx_sublink``      in     1      sublink of every packet in the beat
``fab_tx_credit``       out    6      bit 3s + v: the block grants the fabric one packet    0
                                      credit of sublink s and VC v
======================  =====  =====  ====================================================  =========

1.7  Register ring
==================

All ``ring_`` ports except the strap are on ``ring_clk``.

======================  =====  =====  ====================================================  =========
Port                    Dir    Width  Meaning                                               Reset
======================  =====  =====  ====================================================  =========
``ring_clk``            in     1      ring clock, 4.0 ns
``ring_node_id``        in     4      this node's ring address, a static strap
``ring_in_valid``       in     1      ``ring_in_data`` holds a frame byte
``ring_in_data``        in     8      frame byte from the previous node
``ring_out_valid``      out    1      ``ring_out_data`` holds a frame byte                  0
``ring_out_data``       out    8      frame byte to the next node                           0
======================  =====  =====  ====================================================  =========

-------------------------------
2  Fabric streams
-------------------------------

2.1  Beats
==========

Both streams carry packets densely. A fabric packet is the link packet
without its CRC, that is its command dwords followed by its data dwords, and
NOPs never appear on the fabric. The rules below hold in both directions.

* A beat moves when valid and ready are both 1 in one cycle. The sender holds
  the beat and its sideband unchanged while valid is 1 and ready is 0.
* A valid beat has at least one valid dword, and its dwords are used from
  dword 0 upwards with no hole, so ``dw_valid`` is 0001, 0011, 0111 or 1111.
* A packet may start at any dword and continue into later beats. The next
  packet starts in the dword after the previous packet's last dword.
* Every packet in a beat belongs to the sublink in ``sublink``, which is 0 in
  ganged mode. Packets received before a change of ``GANGED`` leave
  ``fab_rx_`` with the sublink on which they arrived, so beats of sublink 1
  can still leave in ganged mode, against fabric credits of sublink 1.
* On ``fab_tx_`` the beats of the two sublinks may alternate while each
  sublink has a packet open.
* ``dw_start`` and ``dw_end`` may both be set for a one-dword packet, and a
  beat may hold up to four packet ends.

The packet's length follows from its command (section 4.5 of the
specification), and ``dw_end`` must agree with it. The fabric may use the
full freedom of these rules on ``fab_tx_``. On ``fab_rx_`` the block starts
at most one packet in each beat, and every dword of a beat belongs to one VC.
64-byte writes are packed without gaps, 4.5 beats a packet. A stream of
one-dword packets leaves at one packet a beat at most, fewer than a 32-lane
link can bring, so link credits then hold the far end back. The wait of the
round robin for the read-ahead (section 2.5) lowers that rate in release 1.1
(see the specification, section 6).

2.2  Fabric receive credits
===========================

One fabric credit stands for room for one packet of any size of one sublink
and VC. The block holds no fabric receive credit after a core reset, and the
fabric returns its initial credits by pulses on ``fab_rx_credit``. Each bit
that is 1 in a cycle returns one credit, and several bits and consecutive
cycles may be used. The block starts a packet at ``fab_rx_`` only with a
credit of that packet's sublink and VC, so the packets that it has started
for an index never outnumber the credits returned for it since reset. The
block counts up to 127 credits for each index, and the fabric must never
hold more than that many returned and unused.

2.3  Fabric transmit credits
============================

The fabric may start a packet on ``fab_tx_`` only for a sublink and VC for
which it holds a credit that the block granted on ``fab_tx_credit``, and it
uses one credit per packet. In ganged mode only the sublink 0 bits are used.
Each bit that is 1 in a cycle grants one credit, and at most one bit per
sublink is 1 in a cycle. The grants follow the far end's link credits, so the
fabric offers only packets that the link can send. Grants are made only while
the link is ACTIVE, not disconnecting and not replaying, and a credit already
granted stays valid across a retrain (section 4.9 of the specification).
Packets taken and credits granted also stay valid across a change of
``GANGED``. A packet of sublink 0 is sent on the link that sublink 0 then
runs. A packet of sublink 1 is sent only while the link is unganged, so
packets that sublink 1 holds when the link becomes ganged wait for the next
unganged link. After such a change the ganged link or sublink 0 may be
granted as from 56 dwords until the new arrangement can be taken.
Clearing ``LINK_CTRL.ENABLE`` keeps the packets that the block has taken at
``fab_tx_`` and not yet started on the link, and the grants that the fabric
has not used. The packets are sent after the next training, and the grants
stay valid. A packet already started on the link is not sent again, because
the first training empties the retry buffer in retry mode.

``fab_tx_ready`` is a register, 0 during a core reset and in the first
cycle after it and 1 at every other time. Every grant keeps room for a
largest packet until that packet has arrived, so a fabric that sends only
granted packets always finds room, and a blocked sublink never stops the
other one. The block derives each dword's CTL
from the packet's command, so the fabric must offer only commands of the
specification's table, with lengths that agree with them.

The VC that a packet uses on the link, and whose link and fabric credits it
consumes, is also taken from its command. The block reads ``fab_tx_dw_vc``
only at the dword whose ``fab_tx_dw_start`` bit is 1, and there it must equal
the VC of the packet's command in that table, because the block counts the
packet's arrival against the grants of that VC. A packet offered under
another VC is counted against the wrong grant, which can give away the room
kept for another granted packet. The VC bits of every other dword are not
used.

2.4  Timing
===========

The fabric ports are synchronous with ``core_clk`` as the fabric's own tree
delivers it, 380 ps after the root. Every input may arrive up to 285 ps after
the clock edge and every output is valid 285 ps before the next edge, at the
pins. The receive latency (specification, section 5.3) is at most 12 core
cycles.

2.5  Order at ``fab_rx_``
=========================

Within a sublink, packets of one VC leave in arrival order. A posted packet
may pass packets of the other VCs. A nonposted or response packet with PASSPW
0 leaves only after every posted packet received before it has left. Among
the VCs that may go, the block picks round robin.

Release 1.0 does not always keep the round robin. When packets start in most
cycles, a VC that started a packet 3 to 8 cycles before can be passed over
while its next command is read from the buffer memory (design review, row
D8). Release 1.1 keeps it. While a VC has a packet that may go but whose
command the buffer has not yet read ahead, no packet of the sublink starts,
so that the choice is made once the head of every VC is known. In both
releases the order within a VC and the PASSPW rule hold.

Between the sublinks no order is kept, and a packet of one sublink may leave
before or after an earlier packet of the other. The port is granted to one
sublink a beat. A sublink that has started a packet keeps the port until the
packet's last beat, and otherwise the sublinks take turns. In the beat in
which a packet ends, the same sublink may start its next packet, and so keep
the port, only while the other sublink has no packet that can leave. A packet
can leave once its last dword has been received (in retry mode, with its CRC
passed), the block holds a fabric credit for its sublink and VC, and no rule
above holds it back.

From the first cycle in which a packet of one sublink can leave, at most 11
beats of the other sublink leave before a beat of the first. The bound is
made up as follows.

==========================================================  =====
Beats of the other sublink                                  Count
==========================================================  =====
pulled from its buffer earlier and held in the output           5
register and the skid buffer, or in flight to them
the beat that ends its open packet and starts an                1
18-dword packet in dword 3, which the registered grant
rule still allows in that cycle
the rest of that packet                                         5
total                                                          11
==========================================================  =====

While the fabric takes every beat, at most 2 beats are held in the output
stage, and the bound is 8.

-------------------------------
3  PHY byte lanes
-------------------------------

The receive and transmit lanes follow the lane mapping, CTL, training,
scrambling and CRC rules of the specification, section 4. Each byte lane's
inputs are timed against its own ``phy_rx_clk{k}`` at the pin with 500 ps of
delay outside the block, and the transmit outputs against ``phy_tx_clk`` at
the pin, also with 500 ps. While the core is in reset, and in the states OFF,
FREQ, FATAL and TIMEOUT and the quiet part of DISCONNECT, the transmit lanes of
the link send all zeros on CAD and CTL. Lanes outside every link send zeros.
The lanes go over to zeros at the end of the PHY word in which the last beat
ends, after the words already in the transmit FIFOs. After the eighth DISCON
NOP they carry only zero dwords with CTL 0 until they send all zeros, and
they send all zeros for at least 16 core cycles less one PHY word before the
next PATTERN. At a restart of TRAIN after 8192 cycles they send zeros from the
end of the current beat until the new PATTERN.

-------------------------------
4  PHY sideband
-------------------------------

Bit k of ``phy_sb_rx_en`` and ``phy_sb_tx_en`` is 1 while a link that uses
byte lane k is out of OFF, and also in OFF while ``LINK_CTRL.ENABLE`` is 1
and the PHY is out of reset, so that the PHY can lock. The two outputs always
carry the same value. A link out of OFF uses the width sampled at its last
TRAIN entry, and a link in OFF the current ``LINK_CTRL`` width. A link of
W lanes uses the byte lanes below.

================  =======================  =========================
Link              Width                    Byte lanes
================  =======================  =========================
ganged            32                       0, 1, 2, 3
ganged            16                       0, 1
ganged            2, 4 or 8                0
sublink 0         16                       0, 1
sublink 0         2, 4 or 8                0
sublink 1         16                       2, 3
sublink 1         2, 4 or 8                2
================  =======================  =========================

The PHY may stop ``phy_rx_clk{k}`` while bit k of ``phy_sb_rx_en`` is 0,
but not while a reset is asserted, because the lane's reset synchronizers
need it (specification, section 3.2). The lane is then outside every link,
and the training that brings it into one flushes its deskew FIFO.

A link is locked when ``phy_sb_tx_lock`` and the ``phy_sb_rx_lock`` bits of
all its byte lanes are 1. A link leaves OFF when it is locked at the current
width and returns to OFF when it loses lock at its sampled width. A frequency change follows the handshake below.

#. Sublink 0's controller sets ``phy_sb_freq_sel`` to ``LINK_CTRL.FREQ`` when
   it enters FREQ.
#. Once the transmit lanes of every link have sent only zeros for at least
   256 core cycles after their last word other than zeros, and
   ``phy_sb_freq_ack`` is 0, it raises ``phy_sb_freq_req``.
#. The PHY relocks and raises ``phy_sb_freq_ack``. It may stop
   ``phy_tx_clk`` meanwhile.
#. The block lowers ``phy_sb_freq_req`` and the links enter TRAIN.

If the acknowledge is not seen within 4096 core cycles of the request, the
links enter TIMEOUT and the request is lowered. If ``phy_sb_freq_ack`` is
still high from an earlier change and stays high for 4096 cycles before the
request, the links enter TIMEOUT as well.

-------------------------------
5  Register ring
-------------------------------

5.1  Frames
===========

A frame is 7 consecutive bytes with ``ring_in_valid`` 1. Cycles with valid 0
may lie between frames but never within one. The bytes are listed below.

======  ===============================================================
Byte    Content
======  ===============================================================
0       header: [7:6] TYPE (01 read request, 10 write request,
        11 response, 00 never sent), [5:4] 0, [3:0] NODE
1       ADDR, a byte address with [1:0] = 0
2       DATA[7:0] (0 in a read request)
3       DATA[15:8]
4       DATA[23:16]
5       DATA[31:24]
6       STATUS: 0 in requests, and in a response 0 (ok) or 1 (error)
======  ===============================================================

5.2  Node behaviour and timing
==============================

The node delays every byte, valid included, by exactly 8 ``ring_clk``
cycles. A read or write request whose NODE equals ``ring_node_id`` becomes a
response as it passes, and every other frame, responses included, passes
unchanged. In the response the TYPE is 11 and the other header bits stay. The
DATA of a write stays unchanged in every case. The STATUS, and the DATA of a
read, are given by the table below. A write of a read-only register (``ID``,
``LINK_STATUS``) has no effect and gets STATUS 0.

=========================================================  ======  ============
Request                                                    STATUS  Read DATA
=========================================================  ======  ============
read or write of a register in the map                     0       the register
read or write of an address outside the map                1       0
read or write while the core is in reset                   1       0
read whose answer is not back when DATA[7:0] leaves        1       0
=========================================================  ======  ============

A frame is a request to this node when its TYPE is 01 or 10 and its NODE
equals ``ring_node_id``. Header bits [5:4] are not checked. The node passes a
read to the core one ``ring_clk`` cycle after the ADDR byte has entered and a
write one cycle after byte 5 has entered, and it has one request at a time in
the core. A request waits in the node while the one before it is answered.
An answer is in time when it reaches the node within 4 ``ring_clk`` cycles of
the edge on which the node passes the request. The core answers on the third
``core_clk`` edge that samples the request (section 6). At any ``core_clk``
period below 2.0 ns, the rated 709 ps included, every request is answered in
time, back-to-back frames to the node included.

The answers are as the table gives them while the ``core_clk`` period is
shorter than the ``ring_clk`` period of 4.0 ns. A read in a train of frames
that follows a write to the node can then be late. A read that is late for
DATA[7:0] gets STATUS 1 and DATA 0 even if its answer arrives before the later
bytes leave, so a response never mixes register bytes with zeros. At a longer
``core_clk`` period the answers are not defined. A write can then get STATUS 1
although it takes effect, and with back-to-back frames a read can return the
data of an earlier request, or bytes of two answers, with STATUS 0.

A write takes effect in the core within 8 ``ring_clk`` cycles after byte 5 has
entered the node, and a write to a core in reset has no effect. A frame must
not contain a cycle with valid 0. If one does, the node abandons the frame and
takes the next valid byte as a header. The ring ports are timed with 2.0 ns of
delay outside the block.

-------------------------------
6  Registers
-------------------------------

Every register is 32 bits wide at a byte address. Fields not listed read 0
and ignore writes, and writes to a read-only register are ignored. The map is
below.

=======  ===============  ==========================  ===================
Address  Register         Access                      Reset
=======  ===============  ==========================  ===================
0x00     ``ID``           read only                   32'h4854_4C01
0x04     ``LINK_CTRL``    read and write              0
0x08     ``LINK_CMD``     write, reads 0              0
0x0C     ``LINK_STATUS``  read only                   see fields
0x10     ``CRC_ERRORS``   read, a write clears        0
0x14     ``RETRY_COUNT``  read, a write clears        0
0x18     ``SCRATCH``      read and write              0
=======  ===============  ==========================  ===================

``LINK_CTRL`` holds the configuration. Sublink 0's controller samples
``GANGED`` and ``WIDTH0`` when it enters TRAIN, and sublink 1's controller
samples ``WIDTH1`` when it enters TRAIN. Words of the previous link that are
still in the receive path then are checked at the width and split at which
they arrived. ``RETRY`` is taken for both sublinks
in every cycle in which both are in OFF, so each sublink trains in the mode
that ``LINK_CTRL`` holds, whichever leaves OFF first. A width code above the link's widest
(32 lanes ganged, 16 for a sublink) is taken as the widest. ``GANGED`` and
``RETRY`` must be changed only while ``ENABLE`` is 0, because the retry
buffer's layout depends on them. The fields are below.

=======  ==========  ======================================================
Bits     Field       Meaning
=======  ==========  ======================================================
[0]      ENABLE      1 lets the links train, 0 holds them in OFF
[1]      GANGED      1 for one link of up to 32 lanes
[2]      RETRY       1 for retry mode, 0 for non-retry mode
[6:4]    WIDTH0      lanes of the ganged link or sublink 0: 0, 1, 2, 3, 4
                     for 2, 4, 8, 16, 32
[10:8]   WIDTH1      lanes of sublink 1: 0, 1, 2, 3 for 2, 4, 8, 16
[15:12]  FREQ        frequency code driven on ``phy_sb_freq_sel``
=======  ==========  ======================================================

``LINK_CMD`` starts link commands. Writing 1 to a bit starts its command, and
the register reads 0. A retrain is taken only by a link in ACTIVE. A frequency
change is taken while the ganged link or sublink 0 is in TRAIN, ACTIVE or
DISCONNECT, and is ignored in the other states.

=======  ==============  ===================================================
Bits     Field           Command
=======  ==============  ===================================================
[0]      FREQ_CHANGE     disconnect every link and relock at ``LINK_CTRL.FREQ``
[1]      RETRAIN0        disconnect and retrain the ganged link or sublink 0
[2]      RETRAIN1        disconnect and retrain sublink 1
=======  ==============  ===================================================

``LINK_STATUS`` reports the link state. Its fields are below.

=======  ===============  ================================================  =======
Bits     Field            Meaning                                           Reset
=======  ===============  ================================================  =======
[2:0]    STATE0           state of the ganged link or sublink 0             0
[6:4]    STATE1           state of sublink 1                    0
[8]      TX_LOCK          ``phy_sb_tx_lock``, synchronized                  input
[12:9]   RX_LOCK          ``phy_sb_rx_lock``, synchronized                  input
[16]     FATAL_WINDOW0    1 while sublink 0 is in FATAL         0
[17]     FATAL_WINDOW1    1 while sublink 1 is in FATAL         0
=======  ===============  ================================================  =======

The state codes are 0 OFF, 1 TRAIN, 2 ACTIVE, 3 DISCONNECT, 4 FREQ, 5 FATAL
and 6 TIMEOUT. In ganged mode STATE1 stays 0.

The two counters count per sublink, as below. Each 16-bit count stops at
16'hFFFF, and a write of any value clears the whole register.

=================  ========  =================================================
Register           Bits      Count
=================  ========  =================================================
``CRC_ERRORS``     [15:0]    sublink 0 receive errors: CRC failures per packet
                             or per window, framing errors and unknown
                             commands, in both modes
``CRC_ERRORS``     [31:16]   sublink 1 receive errors
``RETRY_COUNT``    [15:0]    sublink 0 retry disconnects, ACTIVE to DISCONNECT on
                             a receive error in retry mode
``RETRY_COUNT``    [31:16]   sublink 1 retry disconnects
=================  ========  =================================================

A counter counts at most one event per core cycle. ``CRC_ERRORS`` counts
only while its link is in TRAIN, ACTIVE or DISCONNECT. The dwords that follow
a NOP with DISCON 1, up to the first payload after the next training's
marker, and a window whose slot comes after the far end's eighth DISCON NOP
are neither checked nor counted (specification, sections 4.6 and 4.11).
Disconnects caused by a DISCON NOP, a retrain command or a frequency change
are not retry disconnects. ``SCRATCH`` holds any 32-bit value and has no
effect. A read or write of any other address, including one with ADDR[1:0]
not 0, gets STATUS 1, and a read returns data 0. A write from the ring takes
effect on the third ``core_clk`` edge that samples the node's request. The
first two edges pass the request through its synchronizer, and the third
writes the register. The first of them follows the ``ring_clk`` edge on which
the node passes the write by up to one core cycle. An event of the core
cycle that ends on the writing edge is counted after a counter clear (section
7).

-------------------------------
7  Requests that meet
-------------------------------

The table below gives the outcome wherever two requests can meet on one
address or resource in one cycle, or states that their order is free.

===============================  =========================================================
Case                             Outcome
===============================  =========================================================
receive buffer read and write    The macro returns the old contents. The buffer control may
at one entry                     read an entry in the cycle in which it is written, but it
                                 uses no dword read that way, so the packets at ``fab_rx_``
                                 are the same whatever the order.
retry buffer write and replay    They never meet, because no new packet starts from the first
read                             ACK after training until the replay has passed the replay
                                 select, and the last partial beat is written when training
                                 starts. If they did, the write would go first and the read
                                 would wait a cycle.
ring write and hardware update   The ring write wins for the fields it writes, and the
of one register                  hardware update applies to the other fields.
counter clear and counted event  The clear is applied first and the event counted after it,
in one cycle                     so the counter reads 1.
fabric credit returned and used  Both take effect, and the count rises by one and falls by
in one cycle                     one. A credit returned in a cycle can be used from the next
                                 cycle on.
far-end credit returned and      Both take effect. The packet is checked against the credits
used in one cycle                as they stood before the NOP's, the NOP's credits are added
                                 and the packet's subtracted. A returned credit can be used
                                 from the next cycle on.
acknowledge as a replay starts   Only the first good ACK after TRAIN entry sets the replay
                                 start. Later acknowledges, one a cycle, only release
                                 packets. A later ACK can cover only replayed packets that
                                 have already been read, so a release never frees a beat
                                 that the replay still needs.
receive error and good packets   Packets before the failing one in the beat are accepted,
in one beat                      and it and every packet after it are discarded.
===============================  =========================================================

-------------------------------
8  Resets at the ports
-------------------------------

No port accepts a transfer while the logic behind it is in reset. The
table below gives each port group during each reset and in the first cycle
after it.

============================  ==============================================
Reset                         Ports
============================  ==============================================
``core_rst_n``                ``fab_tx_ready``, ``fab_rx_valid`` and
                              ``fab_tx_credit`` are 0, and ``fab_rx_credit``
                              pulses are ignored. The transmit lanes send
                              zeros from the third ``phy_tx_clk`` edge
                              after the fourth ``core_clk`` edge that
                              follows the fall of ``core_rst_n`` (at most
                              7.1 ns with both clocks at full rate), and
                              the ``phy_sb_`` outputs are 0. Ring
                              requests to this node get STATUS 1 and data 0.
                              The core leaves reset on the third ``core_clk``
                              edge after the port rises. From that cycle
                              ``fab_rx_credit`` pulses are counted, and
                              ``fab_tx_ready`` rises in the next cycle, so a
                              fabric that starts in the first cycle with
                              ``fab_tx_ready`` at 1 loses nothing.
                              A ring request that meets the start of a core
                              reset gets its result with STATUS 0, or STATUS
                              1 and data 0, never a mix of the two (below).
``phy_rst_n``                 The transmit lanes send zeros. The links are in
                              OFF, and the receive lanes discard. A dual-clock
                              FIFO takes no word until both of its sides are
                              out of reset, so the PHY words of the first
                              cycles after the reset are dropped. The links
                              then train again.
``ring_rst_n``                ``ring_out_valid`` is 0 and frames in the node
                              are dropped. A write already passed to the core
                              may still take effect. A frame that starts in
                              the first ``ring_clk`` cycle after the node
                              leaves reset is served normally.
============================  ==============================================

A ring request gets its result if the core stays out of reset until the node
has taken the core's answer, and STATUS 1 and data 0 otherwise. The core
answers on the third ``core_clk`` edge that samples the request, 2 to 3 core
cycles after the node passes it, and the node takes the answer on the third
``ring_clk`` edge after that. A core reset that takes effect (on the third
``core_clk`` edge after the fall of ``core_rst_n``) within 3 core cycles and
3 ``ring_clk`` cycles of the edge on which the node passes the request
(14.1 ns at the rated clocks) can therefore give either outcome. The core's
response registers have no reset and change only together with its
acknowledge, so a request answered before the reset began keeps its
result.

-------------------------------
9  PHY pin order
-------------------------------

The south edge abuts the PHY. Its pins lie in the PHY's lane order, in the
groups below from west to east.

=====  ===================================================================
Group  Ports
=====  ===================================================================
RX0    receive byte lane 0
TX0    transmit byte lane 0
RX1    receive byte lane 1
TX1    transmit byte lane 1
SB     sideband, ``phy_tx_clk`` and ``phy_rst_n``
RX2    receive byte lane 2
TX2    transmit byte lane 2
RX3    receive byte lane 3
TX3    transmit byte lane 3
=====  ===================================================================

Within each group the wire order is fixed, as in a slice of the interface
described in "The Bunch of Wires (BoW), An Open-Source Physical Interface
Enabling Chiplet Architectures", section Configuration. This block fixes the
order below, with the forwarded clock in the middle of its data wires. Each
group is listed from west to east.

=====  ====================================================================
Group  Pins, west to east
=====  ====================================================================
RX k   ``phy_rx_cad{k}[0]`` to ``[31]`` (bit lanes 0 to 3, each lane's 8
       bit-times in ascending index), ``phy_rx_ctl{k}[0]`` to ``[7]``,
       ``phy_rx_clk{k}``, ``phy_rx_cad{k}[32]`` to ``[63]`` (bit lanes
       4 to 7)
TX k   ``phy_tx_cad{k}[0]`` to ``[31]``, ``phy_tx_ctl{k}[0]`` to ``[7]``,
       ``phy_tx_cad{k}[32]`` to ``[63]``
SB     ``phy_sb_rx_en[0]`` to ``[3]``, ``phy_sb_tx_en[0]`` to ``[3]``,
       ``phy_sb_freq_sel[0]`` to ``[3]``, ``phy_sb_freq_req``,
       ``phy_tx_clk``, ``phy_sb_freq_ack``, ``phy_sb_rx_lock[0]`` to
       ``[3]``, ``phy_sb_tx_lock``, ``phy_rst_n``
=====  ====================================================================

The north edge carries, from west to east, the ``ring_`` ports, the
``fab_rx_`` ports, ``core_clk`` and ``core_rst_n`` at the centre, the
``fab_tx_`` ports, and ``scan_en``, ``test_mode``, ``scan_in`` and
``scan_out`` at the east end.

-------------------------------
10  Scan and test
-------------------------------

The 14 scan chains are listed below. Each chain holds flops of one clock only.

=========  ==================  =========================================
Chain      Clock               Content
=========  ==================  =========================================
0 to 7     ``core_clk``        core logic, balanced in length
8 to 11    ``phy_rx_clk0`` to  receive byte lanes 0 to 3
           ``phy_rx_clk3``
12         ``phy_tx_clk``      transmit lanes
13         ``ring_clk``        ring node
=========  ==================  =========================================

In the RTL ``scan_out`` is tied to 0, and the chains are stitched in the
layout, so in the routed netlist each ``scan_out`` bit follows the last flop
of its chain in both modes. In shift mode (``scan_en`` and ``test_mode`` 1) every clock runs at
10 ns from its own port, and the scan ports are timed at 40% of that period.
The PHY forwards the tester's clock on ``phy_rx_clk0`` to ``phy_rx_clk3`` and
``phy_tx_clk`` in shift mode, so every chain is clocked through its own port.
