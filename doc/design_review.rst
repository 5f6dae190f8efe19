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
D8    At ``fab_rx_`` the round robin among the      medium    None in the RTL yet. The order within a VC    ``make bench-misses``. The
      VCs of a sublink passes over a VC whose                 and the PASSPW rule hold, nothing is lost,    ``workload`` run fails at 4 of
      head packet can go, when that VC started a              and the VC passed over leaves in a later      seeds 1 to 100, and at 48 of 100
      packet 3 to 8 cycles before. The buffer                 turn. The read-ahead has one memory port      with packets of one to four data
      reads each VC's next command ahead, and when            for all three VCs in a cycle with a start,    dwords. Both are listed misses.
      packets start in most cycles the read-ahead             so it cannot refill every VC when packets     The check fails with the receive
      cannot keep up, as reading the logic shows.             start in most cycles. The interface's rule    buffer's head-ready mutant at
                                                              stands, and the case is open.                 seeds 1 to 20
====  ============================================  ========  ============================================  ==================================
