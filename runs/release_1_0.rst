.. ---------------------------------------------------------------------------
.. release_1_0.rst                 hand-off of release 1.0
.. ---------------------------------------------------------------------------

================================================
Release 1.0: hand-off of htl
================================================

Release 1.0 hands over the routed layout of run 015 with the views that
``make handoff`` writes from it. Its sign-off run is ``make signoff`` in a
clean clone of commit ``6691429``, which built the layout from its own
committed files. The flow's reports of the clean clones equal run 015's.

==============================  ===========================================
Item                            State
==============================  ===========================================
release commit                  ``6691429``, documents after it
layout                          run 015 (layout inputs of ``5f6b910``)
sign-off verdict                SIGNOFF PASS
date                            2026-12-22
hand-off views                  written in the clean clone of ``c542598``
==============================  ===========================================

The block is signed off (run record 016, section 4). The sign-off run with
``--record`` on commit ``c542598``, which differs from the release commit
only in ``runs/signoff.csv``, also ended SIGNOFF PASS and wrote that file.
The project's open targets (setup after placement, the global-route
overflow and the round robin at ``fab_rx_``) stand in ``signoff/pending``
and in the README, section 3.

-------------------------------
1  Views
-------------------------------

``make handoff`` wrote the views of run 015's layout in 2 minutes 43 seconds
on 4 threads, while a sign-off run shared the machine, and wrote them again
in the clean clone of ``c542598`` from the layout that the clone built. Each view is listed
with what it holds in the integration notes, section 8. The abstract's
obstructions cover M1 to M7 over the whole die and the M8 straps, and the
supply pins stand on M9.

-------------------------------
2  Views read back
-------------------------------

``make handoff-checks`` read each view of run 015 in a session of its own and
ended with ``PASS hand-off views read back``, against the sign-off run at
commit ``da212c2`` on the same layout (its final DEF equals run 015's).
``make handoff-readback`` against the sign-off run at ``7e55fa9`` then gave
the same figures in every line. ``make handoff-checks`` ran again in the
clean clone of ``c542598``, on the views and the layout built there and
against that clone's own sign-off run (run 016 A), in 6 minutes, and again
gave the same figures in every line, with ``PASS hand-off views read back``
and ``PASS lane order``. The LEF and the GDS matched the routed DEF.

.. code-block:: text

   LEF  size 288.684 x 179.820 um, DEF die 288.684 x 179.820 um
   LEF  971 signal pins, DEF 971, 0 differ in layer or place
   LEF  VDD 26 shapes on M9, DEF 26 on M9
   LEF  VSS 27 shapes on M9, DEF 27 on M9
   LEF  obstruction M1: 1 shapes, whole die
   LEF  obstruction M2: 1 shapes, whole die
   LEF  obstruction M3: 1 shapes, whole die
   LEF  obstruction M4: 1 shapes, whole die
   LEF  obstruction M5: 1 shapes, whole die
   LEF  obstruction M6: 1 shapes, whole die
   LEF  obstruction M7: 1 shapes, whole die
   LEF  obstruction M8: 33 shapes
   GDS  top cell htl, 0.000 0.000 to 288.684 179.820 um
   GDS  macros 8 fakeram_256x64, 4 fakeram7_256x32, 16 fakeregfile_128x64

The netlist was timed in the open timer with each corner's SPEF and the
written SDC of each mode, and compared with the worst slack of sign-off.

.. code-block:: text

   mode   corner     cells unannotated    setup  signoff    hold  signoff
   func   slow      142674        1032      7.5     12.8    22.6     21.8
   func   typical   142674        1032    132.2    135.0    17.5     17.1
   func   fast      142674        1032    190.8    193.6     7.5      5.9
   shift  slow      142674        1032   5512.5   5375.9    34.9     21.8

In functional mode the handed-off views read within 5.3 ps of sign-off's
setup and 1.6 ps of its hold at every corner. The views carry the flow's
extraction and libraries, where sign-off extracts the layout again and reads
its own copy of the sequential libraries. The 1,032 drivers without
parasitics are tie cells and unused outputs, whose nets have no wire. The
shift mode's hold reads 34.9 ps against sign-off's 21.8 ps, a difference not
traced.

Each Liberty model was timed in a wrapper with the signed-off functional
constraints, port drivers included, and compared with the routed block in
the flow's timer and with sign-off at the same corner. The worst slack of
each port group is listed below in ps, with the model's difference from the
block and the flow timer's difference from sign-off.

.. code-block:: text

   corner   group     check     view    block  signoff   model   timer
   slow     fab_in    setup     34.7     14.9     17.9    19.8    -3.0
   slow     fab_in    hold      66.6     43.0     43.5    23.7    -0.5
   slow     fab_out   setup    114.2    106.3    139.6     7.9   -33.3
   slow     fab_out   hold     103.4    106.0    126.2    -2.6   -20.2
   slow     rx0_in    setup    592.8    593.5    595.1    -0.7    -1.6
   slow     rx0_in    hold     113.3    113.1    109.5     0.2     3.5
   slow     rx1_in    setup    584.8    585.0    587.4    -0.3    -2.4
   slow     rx1_in    hold     135.0    134.9    130.8     0.1     4.1
   slow     rx2_in    setup    591.3    591.0    593.3     0.3    -2.4
   slow     rx2_in    hold     110.3    110.7    108.9    -0.4     1.9
   slow     rx3_in    setup    588.2    588.7    590.4    -0.5    -1.7
   slow     rx3_in    hold     131.8    131.6    128.5     0.1     3.1
   slow     tx_out    setup    476.4    476.9    479.6    -0.5    -2.7
   slow     tx_out    hold     238.0    238.0    236.1     0.0     2.0
   slow     ring_in   setup   1338.3   1340.7   1358.9    -2.4   -18.3
   slow     ring_in   hold      75.8     54.5     53.5    21.2     1.1
   slow     ring_out  setup   1630.3   1614.1   1633.3    16.2   -19.2
   slow     ring_out  hold     127.9    133.6    143.9    -5.7   -10.2
   typical  fab_in    setup    148.1    132.6    135.0    15.5    -2.4
   typical  fab_in    hold      45.4     26.2     27.3    19.2    -1.1
   typical  fab_out   setup    208.0    196.8    227.2    11.2   -30.4
   typical  fab_out   hold      67.5     59.6     85.3     7.9   -25.8
   typical  rx0_in    setup    712.7    713.4    714.3    -0.7    -0.9
   typical  rx0_in    hold      62.5     62.3     60.2     0.2     2.1
   typical  rx1_in    setup    707.1    707.4    708.8    -0.3    -1.4
   typical  rx1_in    hold      78.2     78.1     75.6     0.1     2.6
   typical  rx2_in    setup    709.5    710.1    711.6    -0.6    -1.5
   typical  rx2_in    hold      60.6     61.0     59.8    -0.4     1.2
   typical  rx3_in    setup    709.4    709.9    710.9    -0.5    -1.0
   typical  rx3_in    hold      75.1     75.0     73.2     0.1     1.8
   typical  tx_out    setup    597.2    597.3    599.4    -0.1    -2.1
   typical  tx_out    hold     174.0    174.1    172.7    -0.0     1.4
   typical  ring_in   setup   1524.8   1526.4   1536.7    -1.6   -10.3
   typical  ring_in   hold      48.8     34.6     32.5    14.2     2.1
   typical  ring_out  setup   1713.5   1703.5   1716.9    10.0   -13.4
   typical  ring_out  hold      85.5     89.6     97.3    -4.1    -7.6
   fast     fab_in    setup    204.3    192.3    193.6    12.0    -1.3
   fast     fab_in    hold      32.7     14.8     15.5    17.9    -0.7
   fast     fab_out   setup    259.8    250.6    275.0     9.2   -24.4
   fast     fab_out   hold      46.4     40.5     61.0     5.8   -20.5
   fast     rx0_in    setup    774.6    775.2    775.7    -0.6    -0.5
   fast     rx0_in    hold      29.3     29.1     27.8     0.2     1.3
   fast     rx1_in    setup    770.1    770.3    771.2    -0.2    -0.8
   fast     rx1_in    hold      42.9     42.9     41.2     0.0     1.6
   fast     rx2_in    setup    770.8    771.2    772.2    -0.5    -1.0
   fast     rx2_in    hold      29.9     30.3     29.6    -0.4     0.7
   fast     rx3_in    setup    771.9    772.3    772.9    -0.4    -0.5
   fast     rx3_in    hold      39.1     38.8     37.7     0.3     1.1
   fast     tx_out    setup    664.8    664.9    666.6    -0.0    -1.7
   fast     tx_out    hold     137.5    137.4    136.4     0.0     1.0
   fast     ring_in   setup   1625.6   1626.3   1633.8    -0.8    -7.4
   fast     ring_in   hold      30.6     20.5     19.3    10.1     1.2
   fast     ring_out  setup   1761.3   1756.4   1763.4     4.8    -6.9
   fast     ring_out  hold      60.3     69.4     68.5    -9.1     0.8

Where a port is timed against its clock at the pin (``phy_rx_`` inputs and
``phy_tx_`` outputs), every model is within 0.7 ps of the block. At the
``fab_`` and ``ring_`` ports the block counts its budgets from one reference
register's clock arrival, while the read-back can only add the mean arrival,
so the model differs from the block by up to 23.7 ps there. The flow's timer
gives the ``fab_`` outputs 20.2 to 33.3 ps less slack than sign-off, which was
not traced further, so the views are pessimistic there. The models give the
block's clock insertion as tree arcs of ``core_clk``.

.. code-block:: text

   slow     core_clk tree 296.2 to 352.5 ps at zero input slew
   typical  core_clk tree 221.1 to 274.7 ps at zero input slew
   fast     core_clk tree 179.8 to 233.4 ps at zero input slew

The fast session of ``make handoff`` times the block without the port
driving cells, as the views need, so its own hold figure at the ``fab_``
inputs is smaller than sign-off's, which has the drivers. On run 008 that
was traced to the missing driver, not a fault of the layout.

-------------------------------
3  PHY pin order
-------------------------------

``make pin-table`` wrote the table of the integration notes, section 10,
from the routed DEF of run 015 and checked it (``PASS lane order``). ``make
handoff-checks`` also swapped ``phy_rx_clk0`` and ``phy_rx_ctl0[7]`` in a copy
of the pins, and the check refused it (``FAIL position 39: phy_rx_clk0 where
the lane order has phy_rx_ctl0[7]``).

--------------------------------
4  Bus plan, cells and latencies
--------------------------------

``make bus-plan`` measured every stage of the long buses on run 015's layout
and wrote the table of the specification, section 7.3. Every stage meets setup at SS, the closest at +16.9 ps, and twelve
stages span more than the planned 150 um between registers, up to 229 um. ``make
unit-cells`` wrote the cells per unit of the specification, section 2.2,
from the synthesized and routed netlists of run 015 (118,489 and 142,646
standard cells). ``make latency`` and ``make check-latency-netlist`` gave a
receive latency of 8 to 10 cycles in all 18 cases and a replay latency of
15 cycles, equal on the RTL and the routed netlist of run 015.

-------------------------------
5  Protocol models
-------------------------------

``make model`` ran once at the release commit ``6691429``, in the clean
clone of its sign-off run after that run ended, and both models passed.

.. code-block:: text

   link_messages: exit 0, 163 s wall
     No error found.
     7453035 states, 31137716 rules fired in 163s.
   replay_pipeline: exit 0, 12 s wall
     No error found.
     82752 states, 1377168 rules fired in 12s.

---------------------------------
6  Worst endpoints of both levels
---------------------------------

Release 1.1 is functional ECO 1 on the routed database of release 1.0 (run
records 017 to 019). Both levels were signed off from one clean clone of
commit ``34173c2`` (run record 019): ``htl`` with SIGNOFF PASS and 28
checks passed, ``htl_eco1`` with SIGNOFF PASS and 29 checks passed. The
release level's tables below are those of its run on ``6691429`` (run 016
B), which the run on ``34173c2`` repeated exactly; the ECO level's come
from the run on ``34173c2``. Each table gives the 20 worst setup endpoints
at SS and the 10 worst hold endpoints at FF, in functional mode, written by
``make worst-endpoints`` and included below. Each endpoint keeps its worst
path, and the classes follow the launching and capturing unit and the kind
of end, by the rules of ``scripts/worst_endpoints.py``.

The classes, with what limits them and what would be tried next, are listed
below. A class that only one level shows is marked so.

=================================  =====  ============  =======================================  ========================================
Class                              Check  Worst (ps),   What limits it                           Next trial
                                          1.0 / 1.1
=================================  =====  ============  =======================================  ========================================
``u_tx_crc``, register D           setup  12.8 / 12.7   the window-first flag reaches 11 XOR     form the data and running terms of the
                                                        levels after 80 to 90 ps of fan-out,     linear CRC step apart and choose the
                                                        and the gated capture clock comes 54 to  running term at the last gate
                                                        62 ps early
``u_rx_buffer1``, register D       setup  13.9 / 12.9   the clearance pointer (21 cells in one   read the tag table for the three
                                                        cycle) and the window add; in 1.1 also   candidate pointers in parallel; in 1.1,
                                                        the head pointer, whose outputs now      a copy of the head pointer registers
                                                        drive the hold cone                      for the hold cone
``u_rx_buffer0``, register D       setup  26.4 / 15.5   as sublink 1 (only 1.1 is within the     as sublink 1
                                                        20 worst)
``u_rx_decode`` to                 setup  - / 14.1      the commit and VC outputs of decode      take the spill term from a register
``u_rx_buffer``, register D                             now also feed the spill cones, which     of decode's outputs, or place the
                                                        the ECO placed between the units         cones beside decode (1.1 only)
``u_rx_buffer1``, SRAM address     setup  - / 13.9      the read-ahead's row address, launched   a copy of the read-ahead count and head
pin                                                     from the read-ahead count and the head   pointer registers beside the macro
                                                        pointer (1.1 only)                       pins (1.1 only)
``u_rx_stream`` to                 setup  - / 16.1      the stream's registered credit flag      not traced further; a copy of the
``u_rx_buffer1``, register D                            into the head-ready register, which the  flag register beside the buffer
                                                        round robin's wait reads (1.1 only)      (1.1 only)
port ``fab_rx_credit`` to          setup  17.9 / -      three hold buffers (88 ps) on a pulse    remove one or two hold buffers and time
``u_rx_stream``                                         that has +51.9 ps of hold at FF; in 1.1  hold again at FF
                                                        16.9 ps and more, outside the 20 worst
``u_tx_framer0``, register D       setup  20.7 / -      the plan register lies 51 to 62 um from  a placement region or a copy of the
                                                        the build stage (1.0 only)               plan fields with the build stage
``u_tx_gearbox`` to                setup  21.9 / 15.9   the word kind register lies 68 um from   a copy of the mode register beside the
``u_tx_framer0``                                        the framer whose advance it enables      framer
``u_retry0``, ``u_retry1``, SRAM   hold   5.9 / 10.5    write data reaches ``wd_in`` through     a hold buffer on each write data input
data pin                                                one gate while the SRAM clock comes 24   (+201 to +443 ps of setup there)
                                                        to 33 ps late, against 50 ps of model
                                                        hold; in 1.1 the ECO's hold repair
                                                        buffered the worst of them
``u_rx_buffer0``, SRAM data pin    hold   9.4 / -       the staging registers lie 4 um from      one delay buffer on each receive write
                                                        the pin edge (1.0 only)                  data input
scan chain hop                     hold   10.2 / 10.1   QN wired straight to the next SI, the    order each chain by clock gate within a
                                                        capture clock 13 to 17 ps later; in      leaf before any padding
                                                        1.1 the worst hop enters a new flop of
                                                        the per-slot flags
=================================  =====  ============  =======================================  ========================================

The hold figures at SRAM pins rest on the single typical view of the fake
SRAM models with the constraints' derate, and are estimates. The ECO stage
repairs hold to the release's flow figure (+7.53 ps at the fast corner) on
the whole design, and its 431 hold buffers include one on each of the worst
retry write-data pins (``hold54169`` drives ``wd_in[27]`` of
``u_retry0.g_bank[0].u_data_lo`` in the ECO's netlist, where release 1.0
drives it from an inverter), so the retry SRAM data pins of 1.1 read 10.5 ps
and more.

.. include:: worst_endpoints_htl.rst

.. include:: worst_endpoints_htl_eco1.rst

-------------------------------
7  Not run or open
-------------------------------

* The open items of the README, section 3, and the rows of
  ``signoff/pending`` go with the release.
* The views were written in the clean clone of ``c542598``, whose final DEF
  equals that of the release commit's clone byte for byte.
* The read-back reports timing differences without a limit of its own. It
  fails only on a view that does not match the DEF or cannot be timed, and
  its figures at the ``fab_`` and ``ring_`` ports rest on the mean arrival.
* The three SPEF files hold one extraction, because the kit's rules have one
  corner.
* The GDS holds no SRAM layout, and every figure on a path through an SRAM
  rests on a typical-only abstract model.
