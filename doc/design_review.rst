.. ---------------------------------------------------------------------------
.. design_review.rst               review findings and their coverage
.. ---------------------------------------------------------------------------

=========================================
htl design review
=========================================

-------------------------------
1  Review of the plan
-------------------------------

The plan was reviewed before design work by reviewers who had no part in it
and who had only the requirements and the plan. They worked concrete cases
through it, recomputed its budgets and reported only faults that they could
show. A second reading of the plan gave six more cases, which are entered
below from row S1. Every case of rows R and S held for the plan as it then
stood, and every fix is part of the specification. Rows from D1 are cases
found later in the RTL, by the testbench or by reasoning. The last column
names the testbench run,
the protocol model property or counterexample, or the run record that covers
the case, and "planned" marks a run that does not exist yet.

The findings are listed below.

====  ============================================  ========  ============================================  ==================================
No.   Failing case                                  Severity  Fix, or reason for none                       Covered by
====  ============================================  ========  ============================================  ==================================
R1    Non-retry mode committed a packet only after  high      Packets go to the fabric from decode, and     bench run ``nonretry``
      its CRC window passed, so packets waited 27             only the credit release waits for the
      to 155 cycles at ``fab_rx_`` against 12, and            windows. A failed window is a fatal link
      one failed window dropped about 30 posted               error that discards nothing.
      writes.
R2    At 2, 4 and 8 lanes the gearbox closed only   high      Packet ends are found from CTL and the        bench run ``widths``, with the
      full beats, so a packet that ended early in             command length ahead of the gearbox, which    receive latency measured at every
      a beat waited 22, 16 or 13 cycles.                      closes a partial beat at every packet end.    width (planned)
R3    A fabric packet took a command beat plus      high      The streams carry packets densely, four       bench run ``workload``, both
      data beats, 5 beats for a 64-byte write that            dwords a beat from any dword. The throughput  figures and the receive latency
      the link delivers in 4.79 cycles, so the                goals became the two link busy figures, each  over the saturated window
      receive queue grew until credits stopped the            at least 95.
      far end.
R4    The ganged CRC checker and decoder ended one  high      Nothing after the deskew FIFOs stalls. The    bench run ``small``, deskew
      packet per beat. Two ends share a beat in 2             checkers and decoders take as many packet     overflow is an error
      of 59 beats of the sustained mix, a 3.4%                ends per beat as the smallest packets allow.
      stall against 0.75% spare read rate, so the
      deskew FIFOs overflowed.
R5    A nonposted or response packet with PassPW    high      Nonposted and response entries carry the      bench run ``passpw``; message
      clear could pass an earlier posted write                count of posted packets ahead of them and     model, PassPW property
      while the fabric held no posted credit.                 wait for them. The message model checks
                                                              PassPW across VCs.
R6    A reset of one domain alone cleared one Gray  high      Either side's reset clears both pointers,     bench run ``resets``, each reset
      pointer of a dual-clock FIFO, so the other              and no write is taken until both sides are    in mid-traffic and a transfer in
      side read stale entries with the first beat             out of reset. The transmit lanes send the     the first cycle after it
      after reset.                                            reset pattern while the core is in reset.
R7    The sideband outputs were registered on       high      The sideband outputs are registered on        bench run ``freq``, a relock that
      ``phy_tx_clk``, which the PHY stops during a            ``core_clk`` with reset values, and the lock  never comes, and the four-state
      frequency change, so a failed relock left               inputs are synchronized into the core.        check after reset (``reset-x``)
      them stuck and a reset could not clear them.
R8    The macro wings, 67.5 x 128 um, could not     high      Macros are placed in pin pairs with channels  run 001 (first placement, macros
      hold their macros with the pin edges towards            sized from their pins, buses may cross        in pin pairs) and run 004 (router
      the centre: 151 um of height was needed                 macros on M5 to M7, and the arrangement is    markers at the SRAM pin edges)
      before channels.                                        chosen at placement before the outline is
                                                              frozen.
R9    A 25 um lane band left each receive group     medium    The band height comes from the lane logic's   run 001, lane regions sized at 60%
      83% full before taps, trees and hold                    area at about 60% local density.              density with every lane register
      buffers.                                                                                              in its own slice
R10   At ``BIT_TIMES`` 2 the plan narrowed the      medium    The streams stay 128 bits at either value,    first synthesis run record
      fabric streams to 64 bits against the                   and 3 is excluded.                            (planned) and the port list in the
      required 128, and 3 does not divide an 8-bit                                                          interface specification
      PHY word.
R11   The 1,024-beat retry buffer holds far more    medium    At most 128 packets may be outstanding, and   bench run ``seqwrap``,
      small packets than an 8-bit sequence number             the block keeps at most 64.                   acknowledges held back; message
      tells apart, so acknowledges could alias.                                                             model, counterexample C6
S1    A link credit was released when the packet's  high      A link credit is released only when the       bench run ``credits``; message
      CRC passed, although the packet still sat in            packet has left its buffer and its CRC, or    model, counterexample C1
      its buffer. With the fabric returning no                every window covering it, has passed.
      posted credits, the far end could send a
      33rd write into a full buffer and overwrite
      an acknowledged packet.
S2    Each transmit lane had its own FIFO           high      One read control per link in the              bench run ``skew``, byte lanes
      synchronizer, so one lane could start its               ``phy_tx_clk`` domain, fed by one             skewed by the PHY. Simulation
      first payload word one word after the others            synchronized write pointer, starts training,  gives every synchronizer the same
      and misalign the byte lanes for the far end.            scrambler and payload on every byte lane in   delay, so the single read control
      Equal synchronizer delays in simulation hid             the same cycle.                               is the fix by construction.
      it.
S3    In unganged mode a frequency change on one    high      Sublink 0's controller owns every frequency   bench run ``unganged``, a
      sublink stopped the shared ``phy_tx_clk``               change. It disconnects both sublinks, waits   frequency change with sublink 1
      under the other sublink while it was                    until both are quiet, and only then requests  busy
      sending.                                                the new frequency.
S4    In unganged mode a packet for a retraining    high      Each sublink has its own ingress buffer, and  bench run ``unganged``, sublink 0
      sublink held the shared ``fab_tx_`` stream,             fabric credits are granted only within the    blocked
      so the other sublink got nothing for the                far end's link credits and the space
      whole retraining, and alternating traffic               reserved in that buffer.
      reached about half rate.
S5    Credits carried by a NOP that arrived         high      At every connect and reconnect the far-end    bench run ``skew``, a corrupted
      corrupted were lost for good, because NOPs              credit counters restart at 0 and the          credit NOP; message model,
      are not replayed. Re-advertising every                  receiver advertises its free space. Credits   counterexamples C3 to C5
      buffer after the reconnect would instead                already granted to the fabric stay reserved.
      double the fabric's credits.
S6    Good packets behind a failed packet in the    high      After a receive error the failing packet and  bench run ``small``, a failing
      same beat were committed and then replayed,             every later one are discarded, and the        packet beside a good one; message
      giving a duplicate and an order error, or,              acknowledge stays put until the link has      model, counterexample C2
      if the acknowledge advanced, a lost packet.             retrained.
D1    A 6-dword posted write that reached the       high      The framer starts a packet whose last dword   bench run ``passpw``, its beat
      block as a full beat and two one-dword                  is still in the ingress FIFO only when its    plan step
      beats started on the link early, ran out of             staging and the FIFO head hold at least
      dwords in its second beat and was padded                eight dwords together.
      with a zero dword.
D2    In non-retry mode, after an unknown command   high      Receive window 0 starts from the initial      bench run ``nonretry``, its
      and a retrain, the receive window CRC                   value at every payload start (specification,  reconnect step
      registers kept the partial value of the                 section 4.6).
      window that the retrain cut short, so the
      first window after the reconnect failed and
      the link went FATAL.
D3    In non-retry mode the packets committed in a  medium    The first payload beat after a training       bench run ``nonretry``, its
      window that a retrain cuts short are never              ends the wait of every packet committed       window cut by a retrain and its
      checked, and their credits wait under that              before it. Its credits go back when it has    failing window left through OFF
      window's 2-bit number. After the reconnect              left, and those of a failing window stay
      the window numbers restart at 0, so those               held until a core reset (specification,
      credits can be released when a new window               section 4.9).
      of the same number passes, although a
      credit may go back only after every window
      that covers its packet has passed.
D4    In unganged mode a sublink whose packet       medium    A sublink may start a packet in the beat in   bench run ``unganged``, the wait
      ended inside a beat started its next packet             which its previous one ends only while the    of one sublink behind the other
      in that beat and kept ``fab_rx_``. Responses            other sublink has no packet that can leave.   with both loaded, at most 11 beats
      of 5 and then 6 dwords never ended in the               The other then waits at most 11 beats
      last dword of a beat, so the other sublink              (interface specification, section 2.5).
      waited behind 38 beats, and longer with more
      traffic.
D5    While disconnecting, the framer counted       low       The framer counts DISCON NOPs as it builds    bench, every disconnect of every
      DISCON NOPs only as beats left it, so the               each beat, and every NOP position after the   run, exactly 8 DISCON NOPs
      beats it had already built added 1 to 12                eighth is sent as a zero dword with CTL 0
      more, 9 to 20 in all, where the link states             (specification, section 4.14).
      give 8.
D6    With ``phy_tx_clk`` slower than four core     high      Lane control starts an entry only at a        bench run ``freq``, which relocks
      cycles, lane control starts a transmit FIFO             counted level of 6 or less (specification,    at half the lane rate: it failed
      entry at a counted level of 7 while the                 section 5.1).                                 at 9 of 12 seeds before the fix
      entry before it is not yet counted, and                                                               and passes at seeds 1 to 40
      writes over an unread entry when no read
      falls between the pointer's synchronizer and
      the write.
D7    After a core reset alone, the transmit FIFO   medium    A core reset is a request that the core       bench run ``resets``: it failed at
      write pointer is cleared before the                     holds until the read side returns it. The     8 of 30 seeds before the fix and
      ``phy_tx_clk`` side sees the reset, and its             read side clears its pointer and stops        passes at seeds 1 to 80. The zero
      read side reads stale entries until it does.            reading on the request, the core clears the   check after a core reset counts
      The interface's bound of 8 core cycles to               write pointer on the acknowledge, and the     phy_tx_clk edges, and fails the
      zeros at the lanes cannot be met with                   read side starts again only once it has seen  old lane control at 5 of 20 seeds
      synchronous resets: 3 core edges and 2                  the cleared pointer. The bound is restated
      ``phy_tx_clk`` edges of synchronizers and               as the third ``phy_tx_clk`` edge after the
      the output register take 6.4 to 7.9 ns at               fourth ``core_clk`` edge (interface
      full rate, and the bench checked 10 cycles.             specification, section 8; specification,
                                                              section 3.2).
D8    At ``fab_rx_`` the round robin among the      medium    Release 1.1 (functional ECO 1, section 2):    ``make eco-vc-turn``: the
      VCs of a sublink passes over a VC whose                 while a VC has a committed head whose         ``workload`` run passes at seeds
      head packet can go, when that VC started a              command is not read ahead, no packet of the   1 to 100 with both packet
      packet 3 to 8 cycles before. The buffer                 sublink starts. Release 1.0 keeps the miss,   settings. On release 1.0 it fails
      reads each VC's next command ahead, and when            and the order within a VC and the PASSPW      at 4 and 48 of them (``make
      packets start in most cycles the read-ahead             rule hold in both.                            bench-misses``)
      cannot keep up, as reading the logic shows.
====  ============================================  ========  ============================================  ==================================

-------------------------------
2  Review of functional ECO 1
-------------------------------

The change of the receive buffer for row D8 was reviewed before it was
written into the layout, by one reviewer who had only the specification and
the proposed change. The reviewer worked the cases below through the
patched RTL in a harness of the two receive buffers and the receive stream,
driven at the decode outputs, which checks every dword at ``fab_rx_`` and
counts the VCs passed over. The harness is the project's unit bench of the
receive buffer. Figures are summed over the seeds named, each run 20,000
cycles.

====  ============================================  ========  ============================================  ==================================
No.   Failing case                                  Severity  Fix, or reason for none                       Covered by
====  ============================================  ========  ============================================  ==================================
E1    In non-retry mode a one-dword response in an  medium    The hold also covers an even response that    unit bench, one-dword responses
      even slot is committed at once, but its row             waits in the pair register. A head whose      in non-retry mode, seeds 1 to 5:
      waits for a free write port, which                      full row waits in the one-row queue is still  600 pass-overs before the fix, 16
      two-dword commands can take in every beat.              passed over for 3 to 11 cycles. That case     after it
      The proposed hold looked only at heads                  is open.
      whose row was written, so the response was
      passed over for up to 14 cycles.
E2    The hold stops every start of the sublink     medium    None in ECO 1. The rate rests on the          unit bench, setting ``smallest``,
      while one VC's read-ahead is dry, for 1 to 4            read-ahead's one free macro in a start        seeds 1 to 20: 0.9147 beats a
      cycles. With the smallest packet of each of             cycle, and a faster read-ahead needs more     cycle against 0.9691 on release
      the three VCs the rate at ``fab_rx_`` falls             memory ports or command fields in             1.0. The 64-byte workload stays at
      from 0.969 to 0.915 beats a cycle.                      flip-flops. The interface gives the rate as   1.0000
                                                              at most one packet a beat.
E3    A packet committed in the beat of a later     high      A rollback keeps the pending write of a       unit bench, rollback every 300
      failing dword, whose data runs into a new               spill that the commit in that beat needs      cycles, retry and non-retry mode,
      buffer entry, left with stale dwords: the               (ECO 1). Release 1.0 has the fault.           seeds 1 to 10: 18 data errors on
      rollback dropped the write of that entry.                                                             release 1.0, none on release 1.1
E4    A rollback that splits a pair of responses    medium    None yet. The row that holds the even         unit bench, rollback setting,
      leaves the committed even response's row in             response is counted as written only when the  seed 5: the response, committed
      the memory but not counted as written, so it            next response of the VC completes it again.   at cycle 1179, waits until 1229.
      waits until the next response of the VC                 Both releases have it.                        An earlier form of the hold that
      arrives.                                                                                              waited for such heads stalled
                                                                                                            the sublink for 45 cycles there
E5    In non-retry mode, held packets are told      medium    Release 1.1: each slot keeps a passed and a   bench runs ``nonretry_fatal2`` and
      apart by a 2-bit window number. After a                 frozen flag in place of the per-VC groups     ``nonretry_held``: both fail every
      second FATAL the first FATAL's packets                  that the window number selected (192 flip-    run on release 1.0 (seeds 1 to
      return their credits, and a packet held past            flops in each buffer, 44 removed). A slot     200; ``make eco-release-misses``
      four windows loses its credits when a later             is marked passed when the first beat after    runs 1 to 10) and pass on release
      window of the same number fails.                        a training comes or a window of its number    1.1 at seeds 1 to 100 (``make
                                                              passes, and frozen when a window of its       eco-held-credits``), on the RTL
                                                              number fails before that; both clear when a   only. ``nonretry_early_fail`` and
                                                              packet ends in it. Release 1.0 has the        ``nonretry_slots`` pass there as
                                                              fault.                                        well; ``nonretry_slots`` puts a
                                                                                                            packet of a failing window into
                                                                                                            every command slot of both buffers
                                                                                                            before the previous window passes,
                                                                                                            and a copy of the RTL with that
                                                                                                            window test inverted in any one of
                                                                                                            the 192 slots fails it
E6    A packet that starts in a failing window and  low       Release 1.2 (row G9). Release 1.1's slot      bench run ``nonretry_span``
      ends in the next one before the check gets              keeps only the window of its last dword.      (row G9)
      its credits back, although the failing
      window covers it.
====  ============================================  ========  ============================================  ==================================

The reviewer found no fault in the other cases worked through, each of
which ran in the unit bench on both releases: the argument that the hold may
act one cycle late, order within a VC, the PASSPW order, the wait of one
sublink behind the other (at most 8 beats), credit return, a rollback in
mid-traffic apart from E3, a core reset alone in mid-traffic and the first
cycle after it, and the receive latency (at most 11 cycles, or 12 with
rollbacks). Resets of the other domains reach the receive buffer only as the
discard that they cause, which the unit bench drives.

-----------------------------------
3  Review of the held-credit change
-----------------------------------

The fix of row E5 (a passed and a frozen flag for each slot) was reviewed
after it was first brought into the ECO's layout and before that layout was
signed off, by one reviewer who had only the specification, the change and a
copy of the patched RTL and bench. The reviewer worked the cases below
through the patched RTL and ran each in the system bench, in a directed
harness of one receive buffer (23 cases timed to the cycle), or in the unit
bench with one failing window (120 runs). The harness found each of three
deliberate faults put into a copy of the change: a set that wins over a
clear in the same cycle, for either flag, and a missing term of the FATAL
in the frozen test.

====  ============================================  ========  ============================================  ==================================
No.   Failing case                                  Severity  Fix, or reason for none                       Covered by
====  ============================================  ========  ============================================  ==================================
F1    A packet that is open at ``fab_rx_`` when     medium    Release 1.1: a window that passes while its   bench run ``nonretry_open_held``
      its window passes keeps the stale mark it               packet is open marks that packet passed, as   (ECO bench): fails at seeds 1 to
      took when it started, and a failing window              it marks the slots of that window.            10 without the fix, passes at 1
      of the same number four windows later                                                                 to 100 with it (``make
      freezes it: one command and one data                                                                  eco-held-credits``), and fails on
      credit are lost until a core reset. Release                                                           release 1.0 (``make
      1.0 loses two in the same case.                                                                       eco-release-misses``)
F2    Row E6 again: a packet that starts in the     medium    Release 1.2 marks the packets that span a     bench run ``nonretry_span``
      failing window and ends in the next returns             window boundary (row G9). Release 1.1's       (row G9), which fails on release
      its credits at the training after FATAL;                flags judge a packet by the window of its     1.1
      the far end then holds 29 credits where the             last dword.
      specification gives 28. Releases 1.0 and
      1.1 have it.
====  ============================================  ========  ============================================  ==================================

The reviewer found no fault in the other cases: a second FATAL before the
first one's held packets leave, a packet held in the buffer past four
windows, a training with packets of a failing and of unchecked windows in
the buffer, a slot used again while its flags are set (in the cycle of a
pass, a FATAL or the first beat after a training as well), a head that
leaves in the cycle in which a flag is set, retry mode, a core reset in
mid-traffic and the first cycle after it, the credits advertised after a
training, and the two responses of one row in different windows. The
change rests, as before, on the far end keeping to its credits, so that no
slot is used again while its packet is open or its credits are held. A
clear wins over a set in the same cycle; that matters only after a core
reset, which does not clear the window numbers, and only the reviewer's
harness covers it. The unit bench of the receive buffer drives no failing
window.

-----------------------------------
4  Faults of release 1.1
-----------------------------------

The faults below were seen at the ports in simulation of release 1.1's RTL,
or found by reading it (G8). Release 1.2 mends each of them, and each has a
bench run that fails on release 1.1's RTL and passes on release 1.2's
(``make eco3-release11-misses`` and ``make eco3-bench``). Each run is also
called at the end of the standard run named, after a core reset, so that
sign-off's runs reach it.

====  ============================================  ========  ============================================  ==================================
No.   Failing case                                  Severity  Fix                                           Covered by
====  ============================================  ========  ============================================  ==================================
G1    In non-retry mode a far end's DISCON NOPs     high      The window checkers count the far end's       bench run ``discon_window``
      and zeros cover a window slot; the block                DISCON NOPs after each MARKER and check no    (``nonretry``)
      checks it against the zeros, counts a CRC               slot after the eighth; ``CRC_ERRORS``
      error and enters FATAL.                                 counts only in TRAIN, ACTIVE and
                                                              DISCONNECT (specification, section 4.6).
G2    After the eighth DISCON NOP the lanes send    high      The gearbox goes quiet at every beat end,     bench runs ``quiet_retrain``
      ordinary NOPs until the next beat boundary,             also in mid word; DISCONNECT, the frequency   (``nonretry``), ``quiet_freq``
      and a new width meets payload in flight at              request and every TRAIN entry wait for the    (``freq``) and ``quiet_restart``
      a TRAIN entry or at the 8192-cycle restart.             lanes to be quiet (sections 4.11, 4.14,       (``widths``)
                                                              5.1).
G3    The link goes ACTIVE in the cycle in which    high      TRAIN goes ACTIVE only on 4 good NOPs with    bench run ``discon_linkup``
      decode reports a receive error or a DISCON              DISCON 0 and no receive error or DISCON NOP   (``widths``)
      NOP, and its receiver stays deaf.                       in that cycle (section 4.11).
G4    Credits and the ACK of DISCON NOPs are        medium    Decode takes credits and ACKs only from good  bench run ``discon_credits``
      taken.                                                  NOPs with DISCON 0 (section 4.8).             (``credits``)
G5    65 packets can be outstanding, and a replay   high      The limit counts every packet that the        bench run ``retry_limit``
      at the limit loses 64 packets.                          framer has started (section 4.7).             (``seqwrap``)
G6    A change of ``GANGED`` through ENABLE 0       high      The ingress keeps its row arrangement until   bench runs ``ganged_change`` and
      corrupts packets in the transmit ingress.               the change needs no move (section 4.9).       ``ganged_join`` (``credits``)
G7    Sublink 1 trains in a retry mode that         medium    Both sublinks take ``RETRY`` in every cycle   bench run ``retry_mode_first``
      ``LINK_CTRL`` does not hold.                            in which both are in OFF (section 4.11).      (``resets``)
G8    The ring response registers change in the     medium    The response registers have no reset and      bench run ``ring_core_reset``
      cycles of a core reset without an                       change only with the acknowledge toggle       (``ring``), with a probe of the
      acknowledge toggle, while the ring node                 (interface, section 8).                       response registers that only the
      may sample them.                                                                                      Makefile's bench builds
G9    Rows E6 and F2: a packet that runs from a     medium    A slot also marks a packet that began in the  bench run ``nonretry_span``
      failing window into the next gets its                   window before its last dword's, and a         (``nonretry``)
      credits back.                                           record holds one such packet that has left
                                                              before the earlier window's check (section
                                                              6).
====  ============================================  ========  ============================================  ==================================

-----------------------------------
5  Faults of release 1.2
-----------------------------------

The faults below were seen at the ports in simulation of release 1.2's RTL.
Release 1.3 mends both, and each has a bench run that fails on release
1.2's RTL and passes on release 1.3's (``make eco3-release-misses`` and
``make eco3-bench``). A shorter form of each run is also called at the end
of the standard run named, after a core reset, so that sign-off's runs
reach it.

====  ============================================  ========  ============================================  ==================================
No.   Failing case                                  Severity  Fix                                           Covered by
====  ============================================  ========  ============================================  ==================================
H1    A width change taken at a non-retry retrain   high      The deskew takes each sublink's width, and    bench run ``retrain_width_change``
      checks the far end's last window slot of                the split, only while it reads nothing for    (``widths``, retrains at random
      the old link at the new width, on byte lane             that sublink, and both travel with every      widths only)
      0 alone, and the link goes to FATAL in                  word to the gearbox and the window checkers
      TRAIN with the window's credits held.                   (specification, sections 4.11 and 5.1).
H2    A far end's disconnect at 32 lanes counts a   medium    Decode discards the dwords after a NOP with   bench run ``discon_far_zeros``
      receive error: decode checks the far end's              DISCON 1, in its beat and later, until the    (``nonretry``)
      zeros in the beat after its DISCON NOPs                 next training's first payload, in every
      before link control leaves ACTIVE, and in               state (section 4.11).
      TRAIN at every width.
====  ============================================  ========  ============================================  ==================================
