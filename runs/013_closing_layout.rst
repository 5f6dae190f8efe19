.. ---------------------------------------------------------------------------
.. 013_closing_layout.rst          closing layout and full sign-off
.. ---------------------------------------------------------------------------

================================================
Run 013: closing layout and full sign-off
================================================

Run 013 built commit ``8c1a16a`` from synthesis to GDS on 8 threads. It
holds the RTL after the freeze with the fixes of run record 008 (the retry
output register and the registered width decode of the transmit window CRC),
of run record 009 (the framer's CRC fill decode) and of review rows D3 to D5,
and the flow of runs 010 to 012: the grid over the SRAMs, the lane regions,
the SRAM slot order, the clock entry delay, the port register and early leaf
buffers and the scan chains in leaf order. Its stages up to placement ran at
``a9c9332`` and the rest at ``8c1a16a``, whose inputs to placement are the
same. The sign-off command then ran on the layout in full at commit
``8c1a16a``, which adds only documents to ``8c1a16a``.

-------------------------------
1  Integration runs
-------------------------------

Three layouts came before run 013, each from the merged branches of that
moment. Run 013 A (commit ``e326bf2``) had every RTL fix and the flow of
runs 010 and 011. It met setup, with +14.2 ps at SS and +6.3 ps of hold in a
sign-off run of ``slack``, ``electrical`` and ``ir``, and the drop passed.
Its clock check failed at the slow corner with 383.8 ps of insertion, since
the entry chain of run 011 adds buffers of about 20 ps until the estimate
reaches its aim, and the fourth buffer overshot it by 14 ps.

The entry chain now stops short of the aim, and its last buffer is chosen
among sizes and flavours. Run 013 B (``c83ec50``) then landed 3 ps over the
aim of 398 ps, and the routed slow corner gave 379.4 ps of insertion, 0.6 ps
inside the limit. A trial on run 013 B's database showed that the last
buffer alone spans 18 to 35 ps there, less than one step of the chain. So
the buffer before it is also chosen among three faster sizes when the last
alone leaves the estimate more than 2 ps off, and the aim and the port
window were set to put both limits about 8 ps away. Run 013 C (``a9c9332``)
added the SRAM slot order of run 012 with the older entry chain.

Its tree stage was run again with the new chain at ``c07a9c3`` (run 013 D).
Run 013 D met every clock target and timing, but the full sign-off run on it
failed the equivalence check on one register, ``u_retry1.ack_start[5]``. A
trace of that register's input cone through the stage databases showed that
the tree stage had rewired a repair buffer, ``load_slew18133``, from
``u_retry1.start_table[3][5]`` to ``u_rx_stream.credit_reg[37]``. The buffer
fed both a functional gate and, through further buffers, a ``scan_out``
port, and the leaf-ordered scan chains of run 011 moved the scan output by
moving the input of the first repeater on its way. That rewired every load
of the repeater. The scan output port alone is now moved, and the repeaters
that it leaves without loads are removed. Run 013 is run 013 D with the tree
stage run again at ``8c1a16a``. The bench on both netlists had passed on run
013 D, so no bench run observes that register's input.

-------------------------------
2  Flow
-------------------------------

Synthesis gave 120,863 cells, 28,166 of them flops, against 114,067 in run
008. The outline stays as frozen, so the starting utilization rose from
61.9% to 63.8%, and the floorplan check fails on that item alone. The layout
ended with 145,346 standard cells and the 28 SRAMs.

The table below follows setup at the slow corner through the stages, as the
flow reported it.

=================================  ============  ==============
Stage                              WNS (ps)      TNS (ns)
=================================  ============  ==============
placement, ideal clocks            -234.3        -276.6
clock tree, before repair          -350.1        -374.8
global route                       0.0           0.0
final report, worst slack          +10.3         0.0
=================================  ============  ==============

Global routing left 80 tracks of overflow (M6 68, M4 8, M2 4), and 72
after timing repair, all horizontal and mostly on M6 at the receive SRAMs'
pin edges. The router ended with 0 markers. The tree stage inserted 4,890
hold buffers and global routing 2,580 more, 7,470 in all against 10,667 in
run 008, because the scan chains now follow the clock leaves (run 011).

-------------------------------
3  Clock tree
-------------------------------

The tree stage reported these lines.

.. code-block:: text

   SRAM clocks: latest register 343.7 ps, floor 293.7 ps, 80 buffers added
   Fabric port registers: 811 on 39 leaves, floor 321.7 ps, 33 buffers, now 321.8 to 345.3 ps
   Early leaves: 2 of 1388 below 295.3 ps took a buffer
   Clock entry: 2 buffers, the last two BUFx12_ASAP7_75t_SL and BUFx12_ASAP7_75t_SL, latest sink 392.4 ps against an aim of 393.0 ps

The project's clock check gave the figures below on the final DEF.

=======  ==========  ========  ================  =======
Corner   Insertion   Skew      ``fab_`` ports    Verdict
=======  ==========  ========  ================  =======
slow     369.7 ps    56.1 ps   344 to 367 ps     pass
typical  283.9 ps    42.0 ps   265 to 283 ps     pass
fast     237.0 ps    36.6 ps   222 to 237 ps     pass
=======  ==========  ========  ================  =======

The routed latest sink came 22.7 ps below the estimate, so the port
registers sit 4 ps above the window's floor and the latest sink 10 ps below
the insertion limit. The skew at the slow corner is set by the SRAM clock
pins, which the SRAM balance clocks up to 50 ps before the latest register.
The same tree stage, run on the same placement at ``c07a9c3`` and at
``8c1a16a``, gave the same entry chain and estimate.

-------------------------------
4  Sign-off
-------------------------------

The first full sign-off run on run 013, on 8 jobs at commit ``8c1a16a``,
stopped with errors in nine checks after 27 minutes, when the build disk
filled up with the layouts of earlier trials. The trial layouts were removed
and the run was started again on 10 jobs, with the pending list of commit
``3d2827c``, which adds the coverage row. Its checks ended as below.

.. code-block:: text

   PASS  lock, size, design, placement, structure, grid, bench (21 of 21),
         crossings (12 of 12), equiv (6 of 6), lvs (7 of 7), power (9 of 9),
         electrical (13 of 13), parasitics, slack (36 of 36), corners,
         gatesim (24 of 24), ir (2 of 2), macros (15 of 15), routing (6 of 6),
         drc (3 of 3), mutants (2 of 2)
   OPEN  coverage     1 of 2 items passed
         error run: run test=freq of htl_tb does not pass: BENCH FAIL freq:
         1 errors, after: [2349371] BENCH ERROR far end sublink0: crc failure
         on 0004680c (payload bit-time 397)
   PASS  clocks, sdc, constrained, exceptions, goals (3 of 3)
   SIGNOFF OPEN htl (not signed off): 27 passed; open: coverage; not
   applicable: frozen, antenna, rebuilt, levels, faults, record

Setup at the slow corner was +11.9 ps and hold at the fast corner +9.2 ps in
``func``, and ``shift`` had +5.39 ns of setup and +26.2 ps of hold at SS, as
the view read-back reports sign-off's figures. The static drop was 1.52% on
VDD and 1.62% on VSS, both at receive SRAMs and their clock buffers
(``doc/ir_drop.png``). The DRC deck ran on 105 of the die's 522 windows, and
the mutant check caught 27 of 30 mutants over all modules and 14 of 20 in
control logic.

-------------------------------
5  Own checks
-------------------------------

The project's checks ran on the same layout with the results below.

=================================  =================================================
Check                              Result
=================================  =================================================
``make check-clock``               pass at all three corners (section 3)
``make check-route``               pass, setup +2.1 ps on global-route wires, hold
                                   +10.2 ps, 0 router markers
``make check-slvt``                pass, 19.28%
``make check-scan``                pass, 14 chains, longest 2,920 flops
``make floorplan-check``           fail on the starting utilization alone (63.8%)
``make latency``                   pass, 18 cases
``make check-latency-netlist``     pass, 18 cases, every figure equal to the RTL's
``make equiv``                     equivalent, the final netlist against the RTL,
                                   129 s
``make signoff-early``             pass (exceptions, constrained, sdc), 19 minutes on 3 jobs
=================================  =================================================

-------------------------------
6  What was not run
-------------------------------

Runs 013 A to 013 C were not signed off in full, and run 013 C was not
checked at all. The placement of run 013 was not run again to show that it
repeats, although run 012 repeated its global route exactly from the same
inputs. The clock tree stage of run 013 B, run again on the same placement
for a trial, gave a different tree, and the cause was not traced. Until the
sign-off run, the figures of this record were read by the project's own
checks only.
