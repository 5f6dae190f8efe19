.. ---------------------------------------------------------------------------
.. 009_setup_depth.rst             placed setup paths of logic depth
.. ---------------------------------------------------------------------------

================================================
Run 009: placed setup paths of logic depth
================================================

Run 009 took the frozen RTL with the two fixes that run record 008, section
2 gives reasons for, and the ``BIT_TIMES`` check, through synthesis and
placement on 4 threads (commits ``b2afcee``, ``b04ca3a`` and ``315777c``).
It then read the 50 worst placed setup endpoints of ``core_clk`` at the slow
corner in functional mode, grouped them by their start and end registers,
and tried an RTL change for each class of logic depth in the files of the
retry unit and the framer. Those changes were placed from scratch copies,
and one of them was kept (commit ``24b0de0``), for the reasons in section
4.

-------------------------------
1  Method
-------------------------------

Synthesis and placement ran with ``make synth place THREADS=4``, which
derives the floorplan from the netlist (section 5). The placed paths were
read in the layout tool on ``3_place.odb`` with the flow's SDC, with
``estimate_parasitics -placement`` and ideal clocks, and with ``scan_en`` and
``test_mode`` held at 0 by ``set_case_analysis``. The script was run through
``make layout-script THREADS=4 SCRIPT=...``, and its reports were these:

.. code-block:: text

   report_tns
   report_wns
   report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -format end
   report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -format json

The same script read run 008's ``3_place.odb`` in place, which gave the
figures of the first row of the table in section 5. The case analysis
changes run 008's TNS from -222.0 to -222.3 ns and leaves its WNS.

-------------------------------
2  Fixes from run record 008
-------------------------------

2.1  Replay beat register
=========================

A replayed beat left the retry SRAM with 240 ps of clock to output and then
passed the peer and bank choice, the first beat's slot rotation, the
framer's source choice, its placement behind the staged dwords and the
planner's take in the same cycle. Run 008 placed the worst of these at
-217.4 ps:

.. code-block:: text

   u_retry0.g_bank[*].u_data_hi.u_macro -> u_tx_framer1.align_slot[*][*]   -217.4   9 logic levels
   u_retry0.g_bank[*].u_data_lo.u_macro -> u_tx_framer1.align_slot[*][*]   -210.4   9 logic levels

The read beat now moves into a register in ``htl_retry`` when the register
is free or its beat is being taken, and the framer accepts it from there.
The next read goes out in the cycle of the move, so a replay still streams
a beat a cycle. The first replayed beat reaches the staging one cycle later,
in a cycle in which the planner used to wait for link-up, so the replay
latency stays at 15 cycles. The register adds 159 flops to each retry unit.
After it, the worst ``align_slot`` endpoints were placed at -103.0 ps
(sublink 0) and -54.6 ps (sublink 1), and the SRAM outputs no longer start
any of the 50 worst paths.

2.2  Width decode ahead of the window CRC
=========================================

Each byte lane's window CRC in ``htl_tx_crc`` took the width from link
control through its group choice and then 11 levels of XOR. The decode of
the width and of the sublink split is now registered in ``htl_tx_crc``, a
cycle behind link control, which changes both only when it enters TRAIN.
An assertion in the same module fails the simulation in any cycle in which
a payload half is in the gearbox or CRC stage and a registered decode
differs from link control's value. In a scratch copy in which link control
set the width to 4 lanes 500 cycles after link-up, the assertion stopped the
workload and non-retry runs at that cycle:

.. code-block:: text

   [624681] %Error: htl_tx_crc.sv:131: Assertion failed in htl_tb.dut.u_tx_crc.g_byte_lane[2]:
            byte lane 2: link width or split changed with payload in flight

A form of the assertion with ``$stable`` failed in the simulator on lanes
whose width had not changed (byte lane 1 at the first payload half of the
workload run), so the check compares the registered copies instead. A change
between widths of 8 lanes and more leaves the decode as it is and is not
flagged, since the CRC does not use it. The assertion lies in
the RTL and not in the testbench, because the bench must not reach inside
the design (it also runs on the netlists). The receive window CRC takes its
width from ``win_size``, which the receive gearbox registers, so it needed
no change. The placed worst of the ``u_tx_crc`` CRC registers was -102.4 ps
in run 008 and -85.2 ps after the fix. Its remaining depth is the XOR tree
itself.

2.3  BIT_TIMES
==============

A constant function in ``htl_pkg`` stops elaboration at any ``BIT_TIMES``
other than 4. An elaboration-time ``$fatal`` in a generate block stopped
synthesis but was only a warning to the simulator, whose build went on and
whose bench passed, so the constant function is used. At 2, in a scratch
copy, both stopped:

.. code-block:: text

   synthesis   ERROR: [SV-001] rtl/htl_pkg.sv:27: $fatal in a constant function:
               BIT_TIMES is 2, but the RTL supports only 4
   simulator   %Warning-USERFATAL: "BIT_TIMES is 2, but the RTL supports only 4"
               %Error: rtl/htl_pkg.sv:32:38: Expecting expression to be constant, but can't
               determine constant for FUNCREF 'supported_bit_times'

-------------------------------
3  Classes after the fixes
-------------------------------

The table below groups the 50 worst placed ``core_clk`` endpoints of the
committed RTL by start and end registers. Levels count the logic cells of
the worst path, without buffers and inverters.

==========================================================  =====  ========  ======  ==========================
Class (start registers to end registers)                    Paths  Worst ps  Levels  Cause
==========================================================  =====  ========  ======  ==========================
``u_rx_buffer*.head_data_reg`` to ``assembly_source_reg``   3      -142.5    15-17   receive head choice
``u_retry1.acked_seq`` to ``ack_start``                     11     -139.8    16-19   ACK range check, then
                                                                                     start table read
``u_tx_framer0.align_count`` to ``u_tx_stream`` heads       20     -134.5    15-17   staging room sum, pop,
                                                                                     ingress head update
``u_link_ctrl1.cfg_width_reg`` to gearbox probe registers   8      -126.1    5-6     fan-out and distance
``u_tx_framer*.built_kind`` to ``crc_state``                6      -123.7    14-17   CRC fill segments, then
                                                                                     128-bit XOR tree
``u_rx_buffer0.alloc_reg`` to ``clear_reg``                 2      -120.5    19      receive buffer release
==========================================================  =====  ========  ======  ==========================

Over all 2,446 violating ``core_clk`` endpoints, the ingress heads of
``u_tx_stream`` hold -19.8 ns of the TNS, the framers' frame registers -18.8
ns and their staging -15.5 ns.

------------------------------------
4  Changes for the remaining classes
------------------------------------

Four RTL changes were made for the classes in the retry unit and the
framers, each without a change of function or latency:

* CRC fill segments: the CRC slot, the segment masks, the dword count and
  the fresh start of the per-packet CRC fill are found from the slot kinds
  in the beat assembly and registered with the built beat, so that the
  fill's XOR trees start from registers. This takes about 5 levels from
  ahead of the 128-bit XOR tree, and the built beat's registers met timing
  with the decode in front of them.
* ACK lookup: the start table is read for the new and the last acknowledge
  at once, and the range check chooses at the end.
* Table index: sequence number N is kept at index N - 1, so that the read
  of the start of N + 1 needs no increment.
* Staging room: whether a head row of each length fits the staging is
  registered with the staging count, so the ingress pop needs no sum.

Each set was placed from a scratch copy of the RTL, and the table below
gives the results. The fill change alone is the RTL of commit ``24b0de0``.

==================================================  ===========  ===========
RTL placed                                          WNS (ps)     TNS (ns)
==================================================  ===========  ===========
the fixes of section 2                              -142.5       -101.8
with CRC fill segments                              -146.1       -29.6
with ACK lookup and table index                     -239.8       -216.7
with ACK lookup and staging room                    -201.1       -162.7
with ACK lookup, staging room and CRC fill          -197.5       -135.7
with ACK lookup, table index and staging room       -285.0       -260.7
==================================================  ===========  ===========

The fill change was kept. It lowered the TNS in both pairs of runs that
differ by it alone, from -101.8 to -29.6 ns and from -162.7 to -135.7 ns,
and its own class went from -123.7 ps to -78.7 ps. The other three changes
were not kept, since every run with them was worse than the run without.
With ideal clocks and before the flow's timing repair, a small change of the
netlist moves the placement of the framers and the ingress streams, and
unchanged classes moved by up to 112 ps between these runs (the framer 1 CRC
fill, from -123 to -236 ps in the rows without the fill change). One
placement per change therefore cannot show a gain of a few levels, and the
ACK lookup and the staging room may be worth another trial with several
placements.

After the fill change, the 50 worst endpoints fall into two classes. 16 lie
in ``u_link_ctrl1`` (``good_nop_reg`` to ``marker_seen_reg``, ``timer_reg``
and ``cfg_width_reg``, worst -146.1 ps), with 6 to 8 levels, weak cells and
a 120 ps clock to output on the loaded ``good_nop_reg``, which is drive and
distance for the timing repair. 34 run from ``u_tx_stream.head_count`` to
the ingress heads (worst -108.6 ps, 15 to 18 levels), through the framer's
pop and back into the head update. The ingress heads hold -14.5 ns of the
-29.6 ns, the window CRC of ``u_tx_crc`` -3.0 ns.

-------------------------------
5  Results
-------------------------------

The table below gives the placed setup figures in functional mode at the
slow corner, as read by the script of section 1.

==========================  ==========  ==========  ==========  ==========
Run                         Commit      Cells       WNS (ps)    TNS (ns)
==========================  ==========  ==========  ==========  ==========
008, placement              01c2ac4     114,039     -220.7      -222.3
009, placement              315777c     116,960     -142.5      -101.8
009 B, placement            24b0de0     117,348     -146.1      -29.6
==========================  ==========  ==========  ==========  ==========

``make latency`` gave a replay latency of 15 cycles against 16 and a receive
latency of 9 cycles against 12, at commit ``315777c`` and again at commit
``24b0de0``. ``make bench`` passed 12 of 12 at commits ``b2afcee``,
``315777c`` and ``24b0de0``, and on the RTL of ``b04ca3a`` with an earlier
form of its assertion.

The floorplan script derives the outline from the netlist's cell area, so
the added cells gave a die of 290.250 x 180.630 um (52,428 um2) at commit
``315777c`` and 290.520 x 180.900 um at ``24b0de0``, against the outline of
288.684 x 179.820 um fixed at RTL freeze, whose area goal is 51,912 um2. The
placements above are therefore in a die about 1% larger than the frozen one. The
outline must be fixed in the floorplan script before the next full run.

-------------------------------
6  What was not run
-------------------------------

The clock tree, routing and sign-off were not run on these commits, so the
sign-off figure of run 008 (-33.8 ps, 829 endpoints) has no successor yet.
A placed WNS within 35 ps was not reached. Of the classes of logic depth,
the ingress pop into ``u_tx_stream`` remains at 15 to 18 levels, in a module
that was not changed here, and behind it the window CRC of ``u_tx_crc``,
the rest of the CRC fill, the ACK lookup and the two receive buffer classes
of section 3. The worst class after the fill change is drive and distance in
``u_link_ctrl1``. The equivalence check was not run. Each change was placed
once, and no placement was repeated with another seed. A second placement of
commit ``24b0de0``, in the build folder of the checkout, gave the same
netlist and the same figures as the scratch copy, so the spread of section 4
comes from the changes of the netlist and not from the flow itself.
