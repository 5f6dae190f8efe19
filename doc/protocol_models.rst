.. ---------------------------------------------------------------------------
.. protocol_models.rst             Murphi models of retry and credits
.. ---------------------------------------------------------------------------

=========================================
htl protocol models
=========================================

-------------------------------
1  Models
-------------------------------

The retry and credit rules of the link layer are checked in two Murphi models
before their RTL. The message model (``model/link_messages.m``) holds two link
ends and the packets, NOPs, acknowledges and credits that pass between them.
The pipeline model (``model/replay_pipeline.m``) holds the acknowledge and
replay pipeline of one transmitter cycle by cycle, with its retry memory,
sequence table and limits. Each model runs at the smallest sizes at which the
requests it checks collide, and a message that a state does not expect is an
error.

``make model`` runs both outside the continuous integration. Rumur turns each
model into a C verifier, which is compiled with ``-O2 -mcx16`` and runs on two
threads. A run fails on a violated property, on a state without an enabled
rule, on a cover point that is never reached, and when it takes more than
300 s (``MODEL_LIMIT``). Fields that a state does not use are undefined, so
that states differing only in stale contents are one state. A read of an
undefined field is an error, which checks that no released entry is read.

-------------------------------
2  Message model
-------------------------------

2.1  Contents
=============

End A sends packets to end B, and B returns NOPs that carry the acknowledge
and the credits. The packets of the opposite direction are left out, because
that direction is the mirror image of this one and meets it only in the NOPs
and in the shared disconnect, which the model keeps. The parts of the model
are listed below.

======================  =====================================================
Part                    State
======================  =====================================================
fabric source at A      fabric credits held per VC, next packet number per VC
transmitter A           link state, far-end credits and reserved credits per
                        VC, one ingress entry, retry buffer with the sequence
                        numbers, replay position
wire (A to B)           up to 2 messages, packets or NOPs, in order
receiver B              link state, receive entries per VC with the count of
                        posted packets ahead, last accepted number, credits to
                        advertise per VC
back channel (B to A)   up to 2 NOPs with ACK, credit fields and DISCON
fabric sink at B        next expected packet number per VC
======================  =====================================================

In normal operation A grants a fabric credit from its far-end credits, and
the fabric source hands over a packet of that VC. A sends it with the next
sequence number and keeps it in the retry buffer. B accepts it, commits it to
its VC buffer and counts it. The fabric sink takes packets under the ordering
rule, and each departure releases one credit. B sends a NOP whenever it has a
new acknowledge or credits to return, and A releases the acknowledged packets
and adds the credits.

Either channel can deliver a packet or NOP corrupted, and the receiver then
detects it, as the CRC check would. A receiver that sees a corrupted message
or a NOP with DISCON 1 discards it and everything after it, sends one DISCON
NOP and enters DISCONNECT. Once both ends have sent their DISCON NOP and the
link is quiet, the link retrains in one step. B then loads its credits to
advertise from its free entries, and A starts with no far-end credits. Each
end sends one NOP, and B's NOP carries its last accepted number and all the
reloaded credits. A takes the replay start from the acknowledge of that NOP,
replays the remaining packets in order on the new credits, and then sends new
packets. A packet on the back channel, a packet at B before its link is up,
and a NOP from A after B's link is up are errors.

2.2  Sizes
==========

The sizes of the model against the block are listed below.

=======================  =========  =========  ================================
Quantity                 Block      Model      Reason it suffices
=======================  =========  =========  ================================
VCs                      3          2          The response VC has its own
                                               credits and the same PassPW
                                               rule as the nonposted VC.
command entries per VC   32         2          Both entries of a VC fill while
                                               the fabric holds back, and the
                                               far end runs out of credits.
data credits             32 per VC  none       They are counted like command
                                               credits, and a packet needs
                                               both.
sequence numbers         256        4          Numbers are only compared as
                                               differences, so the ratio of
                                               outstanding packets to numbers
                                               decides, and the wrap comes
                                               every fourth packet.
outstanding packets      128        2          Half the numbers, as in the
                                               block.
messages on the wire     any        2          A failing packet with a good
                                               one behind it.
NOPs on the back         any        2          A credit NOP behind a DISCON
channel                                        or another credit NOP.
good NOPs for link-up    4          1          A failure among them restarts
                                               the training either way.
DISCON NOPs              8          1          A corrupted DISCON NOP is
                                               itself a receive error.
check numbers            none       modulo 4   At most 2 packets of a VC lie
                                               between fabric and sink (a
                                               checked invariant), so every
                                               loss, duplicate or reorder
                                               shows.
=======================  =========  =========  ================================

2.3  Properties
===============

The model checks the properties below. Review rows refer to the design
review.

==============================================  ===========  ====================================
Property                                        Kind         Covers
==============================================  ===========  ====================================
packet lost, duplicated or out of order         assertion    order within a VC, replay, row S6
nonposted packet passed an earlier posted       assertion    PassPW rule across VCs, row R5
packet
packet accepted between a receive error and     assertion    row S6
the replay
packet accepted without a free entry            assertion    row S1
link credits within the free entries            invariant    row S1, the credits that A holds or
                                                             will receive plus the packets that
                                                             B will accept never exceed B's free
                                                             entries
fabric credits within the receive entries       invariant    row S5, packets between fabric and
                                                             sink plus fabric credits held
reservations covered by far-end credits         invariant    replay and fabric grants
acknowledge outside the outstanding packets     assertion    sequence wrap, row R11
far-end credits above the receive entries       assertion    credit reload
unexpected messages                             error        message against state
no enabled rule                                 deadlock     deadlock
link drains with all credits returned           liveness     row S5, from every state the link
                                                             can drain with every credit back
==============================================  ===========  ====================================

The cover points show that the colliding cases are reached: a replay of every
outstanding packet, a good packet behind a failed one, a credit NOP dropped by
a failing receiver, a nonposted packet held behind a posted one, a full posted
buffer with no credit left, outstanding packets across the sequence wrap, and
a retraining with occupied receive entries.

2.4  Rules the model fixes
==========================

The model settles the rules below. Those marked "change" differed from the
first form of the specification and were carried into it. Those marked
"model's form" hold in the model only, and the specification keeps the
property that they check in another way, as each says.

* A link credit is released only when its packet has left the receive buffer
  (section 4.9 of the specification).
* After a receive error the receiver discards the failing packet and every
  later one until training, and its acknowledge stays where it is
  (section 4.8).
* At every retraining the receiver loads its credits to advertise from its
  free entries, and the transmitter starts from no far-end credits. The model
  clears them already at DISCONNECT entry, which gives the same counts as the
  specification's clear at TRAIN entry, because no NOP is taken in between.
* Fabric credits are granted only from far-end credits in excess of the
  reserved credits and of the replay's needs, and credits held by the fabric
  stay reserved across a reconnect (section 4.9).
* At most half the sequence numbers are outstanding (section 4.7).
* Model's form: every receive error after the marker, in TRAIN as in
  ACTIVE, starts a retry disconnect. Without a reload after such an error,
  credits in a NOP lost during TRAIN are never returned (counterexample C7).
  In the specification a receive error in TRAIN starts no disconnect. The
  receiver discards until the next marker, so the link comes up only after
  the 8192-cycle restart of TRAIN, and that restart loads the credits again
  (specification, sections 4.8 and 4.9). The model leaves the restart out
  (section 2.5) and checks the rule in its disconnect form only.
* Model's form: the first NOP after the marker carries the reloaded credits,
  and any good NOP after the marker adds its credits. In the specification
  the transmitter sends NOPs without credits until its link is ACTIVE and
  advertises the reloaded credits from then on, and the receiving end adds
  the credits of every good NOP that it receives after it entered TRAIN
  (section 4.9). In both forms, with the rule above, no credit NOP can be
  lost without a reload.
* The transmitter sends a NOP after its marker before any packet, so that the
  far receiver is up before the first packet reaches it.
* DISCON NOPs return no credits, and their acknowledge is not used.
* Change: training is a handshake of both ends. A disconnect of either end
  ends in a training of both, and each receiver sees the other end's marker
  after its own credit reload. The first version of the model, with one
  marker per end, deadlocked without this (counterexamples C8 and C9).

2.5  What the model leaves out
==============================

The model leaves out the training itself (patterns, marker search, the
8192-cycle restart), the frequency change, non-retry mode, the second sublink,
data credits, the response VC, the packets of the opposite direction, credit
fields above 2, several packets ending in one beat (the model takes messages
one at a time, which covers a good packet behind a failing one), and all
timing. It assumes that the CRC detects every corruption.

-------------------------------
3  Pipeline model
-------------------------------

3.1  Contents
=============

The model covers cycles 5 to 9 of the replay path in section 5.4 of the
specification, which read and write the retry state. One rule is one core
cycle, in which every stage reads the registers as they were at the start of
the cycle. The stages are listed below.

=======  ==========================  ==========================================
Cycle    Stage                       Model
=======  ==========================  ==========================================
5        decode                      input event: an acknowledge, the first
                                     acknowledge after training, or a link
                                     failure, at most one a cycle
6        sequence table              release: new head from the table entry of
                                     ACK + 1, or the tail when ACK + 1 is the
                                     next number. Replay start: read pointer
                                     from the new head, length from the beats
                                     still held
7        retry SRAM read             one beat a cycle from the read pointer, or
                                     a NOP slot at a packet boundary
8        SRAM output register        one beat
9        replay select               checks each replayed beat. New packets are
                                     written into the retry memory at the tail
                                     in this stage, and the sequence number and
                                     table entry are set at the first beat
=======  ==========================  ==========================================

The retry data and sideband macros are read and written together at one
address, so the model holds them as one single-port memory whose word is the
beat's sequence number, beat index and last flag. The far end may acknowledge any packet from
the last acknowledged one up to the last one transmitted. After a failure its
first acknowledge names any packet in that range, and it comes only when the
pipeline is empty and the framer idle, because training takes far longer than
the pipeline.

3.2  Sizes
==========

The sizes of the model against the block are listed below.

=======================  =========  =========  ================================
Quantity                 Block      Model      Reason it suffices
=======================  =========  =========  ================================
retry beats              1,024      6          A full buffer, and a replay
                                               across the address wrap.
sequence numbers and     256        8          Half of them outstanding, as in
table entries                                  the block.
outstanding packets      128        4          The outstanding limit is reached
                                               with room left, and the room
                                               limit below the outstanding
                                               limit.
packet length            1 to 5     1 or 2     A packet can straddle the
                         beats      beats      address wrap, and NOP slots
                                               fall at packet boundaries.
=======================  =========  =========  ================================

3.3  Properties
===============

The model checks the properties below.

==============================================  ===========  ====================================
Property                                        Kind         Covers
==============================================  ===========  ====================================
replayed beat out of order or with wrong data   assertion    data and order of replayed beats
replay ended before every outstanding packet    assertion    no packet skipped
new packet sent ahead of replayed packets       assertion    order of replay and new packets
new beat and replayed beat selected in one      assertion    replay select
cycle
retry macro read and written in one cycle       assertion    single-port memory
write over an unacknowledged retry entry        assertion    no overwrite
read of a released entry or table entry         undefined    release against replay
                                                read
outstanding packets within the sequence space   invariant    sequence wrap
used beats match the retry pointers             invariant    full and empty buffer
no enabled rule                                 deadlock     deadlock
every packet acknowledged with the link up      liveness     from every state
==============================================  ===========  ====================================

The cover points reached are a replay of a full retry buffer, an acknowledge
during a replay, a NOP slot in a replay, a failure with beats in flight, a
replay across the address wrap, the outstanding limit with room left, and the
room limit below the outstanding limit.

3.4  Rules the model fixes
==========================

The model settles the rules below. Those marked "change" add to the
specification.

* Change: new packets stop from the decode of the first acknowledge after
  training, not from the replay start one cycle later (counterexample C10).
* Change: new packets resume only when the last replayed beat has passed the
  replay select, three cycles after the last replay read
  (counterexample C11).
* Decode passes at most one acknowledge a cycle, the last good one of the
  beat, because acknowledges are cumulative. Release and replay start then
  share one table read a cycle.
* The release takes the new head from the table entry of ACK + 1, or from the
  tail when ACK + 1 is the next number. A count of used beats, or a wrap bit
  on the pointers, tells a release of every beat of a full buffer from a
  release of none.
* NOP slots during a replay are chosen at the read in cycle 7, at packet
  boundaries, because the read pipeline has no hold.
* A failure in the cycle in which a replay would start cancels it, and
  replayed beats in flight are dropped while the link is down.

3.5  What the model leaves out
==============================

The model leaves out cycles 0 to 4 and 10 to 12, which are fixed delays
without retry state, the CRC check (an acknowledge is taken as good), the
banks and the second sublink, credits (covered by the message model), the
delay from the first acknowledge to link-up (the model brings the link up with
it), and packets of more than two beats.

-------------------------------
4  Runs
-------------------------------

Both models were run with ``make model`` on two threads. The figures below
are from that run, with the run at commit a46b6cc beside them. That commit
holds the non-retry credit rule of the specification, section 4.9, under
which a training ends the credit wait on the windows of the payload before
it. Neither model holds non-retry mode or its windows (section 2.5), so the
models were not changed, and the later run, with Rumur 2025.02.02, found the
same states and the same result. At commit ``269582b`` (release 1.2) the
unchanged models ran again on two threads with the same states and rules
fired, no error and every cover point reached (197 s and 12 s). Their rules
are release 1.2's where release 1.1's RTL differed from them: a DISCON NOP
takes its receiver out of acceptance and gives it no credit, no ACK and no
link-up (design review rows G3 and G4), and the outstanding limit counts
from the next sequence number to be started (row G5).

=================  ===========  ============  =========  =========  =====================
Model              States       Rules fired   Seconds,   Seconds,   Result
                                              first run  a46b6cc
=================  ===========  ============  =========  =========  =====================
message model      7,453,035    31,137,716    202        195        no error, all 7 cover
                                                                    points reached
pipeline model     82,752       1,377,168     13         14         no error, all 7 cover
                                                                    points reached
=================  ===========  ============  =========  =========  =====================

Most of the message model's time goes into the liveness proof. Its state
search alone took 72 s in an earlier run, before the assertion on acceptance
during a disconnect was added, which changes no state. The nine models
of section 5 ran with ``make model-counterexamples`` in about 105 s,
compilation included, and each failed with its own property.

-------------------------------
5  Counterexamples
-------------------------------

Each counterexample below came from a run of a model with one rule changed
to the rule stated, and each is a testbench case. ``make
model-counterexamples`` writes the models of rows C1 to C7, C10 and C11 from
the models as they stand (``model/counterexamples.py``), runs each on one
thread, so that its first counterexample repeats, and fails unless each
reports its own failure. The figures and excerpts below are from that run.
Rows C8 and C9 came from the first version of the message model, which sent
one marker per end instead of training both ends together, and were not run
again. The excerpts leave out most variables and the rule parameters that do
not matter.

====  ======================================  =====================================  ===========
No.   Rule run                                Property that failed                   States
====  ======================================  =====================================  ===========
C1    credit released at CRC pass             link credits within the free entries   351
C2    good packets after a failed one         packet lost, duplicated or out of      2,376
      committed                               order
C3    no credit reload at reconnect           deadlock (reservation invariant        2,747
                                              taken out, else it fails first)
C4    fabric granted the reloaded credits     fabric credits within the receive      2,140
      again                                   entries
C5    fabric grants without the replay's      fabric credits within the receive      12,139
      needs                                   entries
C6    outstanding limit of all 4 numbers      reservations covered by far-end        1,334,491
                                              credits
C7    error in TRAIN without a reload         deadlock                               387,231
C8    one marker per end, failure on the      deadlock                               1,993
      first NOP after the marker
C9    one marker per end, failure during      deadlock                               47,460
      DISCONNECT
C10   new packets stop at the replay start    new packet sent ahead of replayed      83
                                              packets
C11   new packets resume after the last       new packet sent ahead of replayed      520
      replay read                             packets
====  ======================================  =====================================  ===========

C1. A has 2 posted credits. The first posted write is accepted, and its credit
is released at once although the write still holds one of the 2 entries. A
holds 1 credit and B has 1 to advertise, so 3 credits stand against 2
entries.

.. code-block:: text

   Rule "A sends a new packet" fired.        a_far[0]:1  a_sent_count:1
   Rule "B receives", corrupt: false fired.  b_rx:ACCEPT
   Rule "B receives", corrupt: false fired.  b_buffer[0].count:1  b_advertise[0]:1
   invariant "link credits within the free entries" failed

C2. Posted packets 0 and 1 are on the wire. Packet 0 arrives corrupted and
packet 1 intact. B commits packet 1 under the number of packet 0, and it
reaches the fabric ahead of the replayed packet 0. The assertion on acceptance
during a disconnect is taken out of this run, so that the fault itself shows.

.. code-block:: text

   Rule "A sends a new packet" fired.        wire[1].packet.ghost:1
   Rule "B receives", corrupt: true fired.   b_link:DISCONNECT
   Rule "B receives", corrupt: false fired.  b_buffer[0].entry[0].packet.ghost:1
                                             b_last:1
   Rule "fabric takes a packet", vc: 0 fired.
   Assertion failed: packet lost, duplicated or out of order

C3. B's training NOP, which carries all 4 credits, arrives corrupted. Without
a reload the next training advertises nothing, both ends come up, and no
packet can ever be sent.

.. code-block:: text

   Rule "B sends a training NOP" fired.      back[0].credit[0]:2  back[0].credit[1]:2
   Rule "A receives", corrupt: true fired.   a_link:DISCONNECT
   Rule "link retrains" fired.
   Rule "B sends a training NOP" fired.      back[0].credit[0]:0  back[0].credit[1]:0
   Rule "A link up" fired.
   Rule "B link up" fired.
   deadlock

C4. The fabric holds 2 posted credits across a reconnect. The reconnect
forgets them, so A grants a reloaded credit again and the fabric holds 3
against 2 entries.

.. code-block:: text

   Rule "link retrains" fired.               a_reserved[0]:0
   Rule "A receives", corrupt: false fired.  a_far[0]:2
   Rule "A grants a fabric credit", vc: 0 fired.
                                             a_reserved[0]:1  fabric_grants[0]:3
   invariant "fabric credits within the receive entries" failed

C5. One posted packet waits for replay, and the fabric holds one posted
credit. After the reconnect A has 2 posted credits and grants the fabric a
second one, so the replayed packet and the 2 credits held by the fabric stand
against 2 entries.

.. code-block:: text

   Rule "A sends a new packet" fired.        a_retry[0].vc:0  a_reserved[0]:1
   Rule "link retrains" fired.
   Rule "A receives", corrupt: false fired.  a_far[0]:2  a_sent_count:0
   Rule "A grants a fabric credit", vc: 0 fired.
                                             a_reserved[0]:2  fabric_grants[0]:2
   invariant "fabric credits within the receive entries" failed

C6. With 4 packets outstanding and 4 numbers, B accepts all 4 and
acknowledges number 0. That is also the number before the oldest outstanding
packet, so A releases nothing and replays 4 packets that B already holds.

.. code-block:: text

   Rule "B receives", corrupt: false fired.  b_last:0
   Rule "link retrains" fired.
   Rule "B sends a training NOP" fired.      back[0].ack:0
   Rule "A receives", corrupt: false fired.  a_sent_count:0
   Rule "A link up" fired.
   invariant "reservations covered by far-end credits" failed

C7. After a reconnect B is ACTIVE first and returns its reloaded credits
(1 posted, 2 nonposted) in a NOP, which reaches A corrupted while A is still
in TRAIN. A only restarts its count of good NOPs, comes up on B's next NOP
with 1 posted credit, and the nonposted VC never gets a credit again.

.. code-block:: text

   Rule "B link up" fired.                   b_link:ACTIVE
   Rule "B sends a credit NOP" fired.        back[0].credit[0]:1  back[0].credit[1]:2
   Rule "A receives", corrupt: true fired.   a_rx:WAIT_NOP
   Rule "fabric takes a packet", vc: 0 fired.
   Rule "B sends a credit NOP" fired.        back[0].credit[0]:1  back[0].credit[1]:0
   Rule "A receives", corrupt: false fired.  a_far[0]:1
   Rule "A link up" fired.
   deadlock

C8. A has seen B's marker when B's first NOP arrives corrupted. A disconnects,
but its DISCON NOP reaches B before A's marker and B, still searching,
discards it. A then trains and sends its marker, and B comes up on it, while A
waits for a marker that B will not send again.

.. code-block:: text

   Rule "A receives", corrupt: true fired.   a_link:DISCONNECT  a_rx:SEARCH
   Rule "A sends a DISCON NOP" fired.
   Rule "A enters training" fired.
   Rule "A sends its marker" fired.
   Rule "A sends a training NOP" fired.
   Rule "B receives", corrupt: false fired.  (the DISCON NOP, discarded)
   Rule "B receives", corrupt: false fired.  b_rx:WAIT_NOP
   Rule "B receives", corrupt: false fired.  b_rx:ACCEPT
   Rule "B link up" fired.                   b_link:ACTIVE
   deadlock

C9. A is still in DISCONNECT, with its DISCON NOP already sent, when B has
retrained and sends its marker and a NOP, which A receives corrupted. A sends
no second DISCON NOP, so B comes up on A's next marker while A waits for a
marker that B does not send again.

.. code-block:: text

   Rule "B enters training" fired.
   Rule "B sends its marker" fired.
   Rule "A receives", corrupt: false fired.  a_rx:WAIT_NOP
   Rule "B sends a training NOP" fired.
   Rule "A receives", corrupt: true fired.   a_rx:SEARCH
   Rule "A enters training" fired.
   Rule "A sends its marker" fired.
   Rule "A sends a training NOP" fired.
   Rule "B receives", corrupt: false fired.  (the DISCON NOP, discarded)
   Rule "B receives", corrupt: false fired.  b_rx:WAIT_NOP
   Rule "B receives", corrupt: false fired.  b_rx:ACCEPT
   Rule "B link up" fired.                   b_link:ACTIVE
   deadlock

C10. Packet 1 is outstanding when the link fails. The first acknowledge after
training names 0. In the cycle in which the table read starts the replay, the
framer still sees no replay and starts packet 2.

.. code-block:: text

   Rule "core cycle", event: FAIL            link_up:false
   Rule "core cycle", event: FIRST_ACK, ack: 0
                                             ack_valid:true  ack_first:true
   Rule "core cycle", event: NO_EVENT, offer: 1
                                             replaying:true  read_left:1
   Assertion failed: new packet sent ahead of replayed packets

C11. Packet 1 is replayed. After its read the replay has nothing left to
read, so the framer starts packet 2 while packet 1 is still at the macro
output, one cycle before the replay select.

.. code-block:: text

   Rule "core cycle", event: FIRST_ACK, ack: 0
   Rule "core cycle", event: NO_EVENT        replaying:true  read_left:1
   Rule "core cycle", event: NO_EVENT        read_left:0  sram_out.data.seq:1
   Rule "core cycle", event: NO_EVENT, offer: 1
   Assertion failed: new packet sent ahead of replayed packets

The testbench cases are listed below.

====  =====================================================================
No.   Testbench case
====  =====================================================================
C1    Fabric returns no posted credit while the far end sends posted writes
      at full rate. No posted credit returns before a packet leaves.
C2    Two short packets end in one beat and the first fails its CRC, and
      again with the second one beat later. Neither reaches the fabric
      before the replay, and the acknowledge holds.
C3    A NOP returning credits is corrupted 20 times. After each reconnect
      the far end holds as many credits as the block has free entries.
C4    A reconnect while the fabric holds unused transmit credits. The
      fabric's credits plus waiting packets never exceed the far end's.
C5    A reconnect with packets waiting for replay and the fabric offering
      the same VC. No fabric credit is granted before the replay is covered.
C6    128 packets outstanding with acknowledges held back, then a replay
      across number 255 to 0. No 129th packet, no duplicate.
C7    The far end's first credit NOP after a reconnect is corrupted while
      the block is in TRAIN. The link retrains and no VC loses credits.
C8    The far end's first NOP after its marker is corrupted, before and
      after the block has sent its own marker. Both ends come up.
C9    The far end retrains while the block is still in DISCONNECT, and its
      first NOP is corrupted. Both ends come up.
C10   A replay with the fabric offering new packets. Nothing new is sent
      from the first acknowledge until the replay has ended.
C11   A replay of one one-beat packet with new packets waiting. The new
      packet follows the replayed one.
====  =====================================================================
