.. ---------------------------------------------------------------------------
.. 006_full_flow_to_gds.rst        first routed GDS and its timing
.. ---------------------------------------------------------------------------

================================================
Run 006: first routed GDS of the full netlist
================================================

Run A took the netlist of commit ``2986ef6`` (132,604 cells, 28,361
registers, 570 clock gates) with the floorplan of ``52a1826`` through every
stage to GDS in 12 minutes on 8 threads. Run B repeated it at ``918d1e4``
after the three fixes below, and took 131,931 cells to GDS in the same time.

-------------------------------
1  Routing
-------------------------------

With the west-facing macro of each SRAM pair one M4 track above its
partner, the pin edges across a channel no longer share tracks, and the
router ended without markers in both runs. Run 004 F had ended with 34
markers at the receive memory pins.

.. code-block:: text

   [INFO GRT-9038] Overflow: 958 tracks on 936 gcell edges, 0 edges short of tracks.   (A)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-9038] Overflow: 431 tracks on 424 gcell edges, 0 edges short of tracks.   (B)

-------------------------------
2  Timing of run A
-------------------------------

The flow's own final report gave -231 ps, but most of it came from paths
that no sign-off mode times. The flow's constraints leave ``scan_en`` and
``test_mode`` free so that shift paths get hold repair, and they still had
the core clock's port budget, so the repair chased a 425 ps budget from
``scan_en`` to every scan flop and clock gate. They now carry the shift
budget (``set_max_delay 6000``).

Sign-off's timing of run A in ``func`` at the slow corner then showed two
real causes:

.. code-block:: text

   fail setup/func/SS: -0.22069 ns (at least 0), u_link_ctrl1.cfg_width_reg[0]$_SDFFE_PP0P_/QN
        to u_tx_crc.g_byte_lane[2].running[12]$_SDFFE_PP1P_/D; 3808 of 59107 endpoints miss

* The transmit gearbox selected the half from the framers and fed the
  window CRC tree in the same cycle, about 900 ps of logic. The CRC now runs
  one cycle behind the halves from registered copies, since the window's
  value is needed only 16 halves later, at its slot.
* The receive lane compared the FIFO pointers after ``pop``, which arrives
  late from the deskew control through every lane's head marker (111 ps
  short on the crossing bound). Both outcomes of the compare are now formed
  ahead of ``pop``.

-------------------------------
3  Results
-------------------------------

The table below gives the flow's own figures at the end of each run, with
the test inputs free as in layout, and sign-off's setup slack in ``func``
at the slow corner where it was run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run A
     - Run B
   * - Setup WNS after the clock tree (ps)
     - -285
     - -43
   * - Final setup WNS, flow (ps)
     - -231
     - -5.0
   * - Final setup TNS, flow (ps)
     - -1,238,974
     - -18.9
   * - Sign-off setup slack, func, SS (ps)
     - -221 (3,808 endpoints)
     - -3.3 (4 endpoints)
   * - Global route overflow (tracks)
     - 958
     - 431
   * - Router markers
     - 0
     - 0
   * - Cell area (um2), utilization
     - 35,828, 66 %
     - 36,021, 66 %

-------------------------------
4  Clock tree
-------------------------------

The project's clock check on run B found the tree within the insertion
limit but not the skew, and the fabric port registers early:

.. code-block:: text

   slow: registers from 264.3 to 316.5 ps
   slow: SRAM clock pins from 223.3 to 288.1 ps
   slow: FAIL, skew 93.1 ps over 60 ps
   slow: 811 fabric port registers from 265.9 to 278.5 ps

The SRAMs hang on a buffer of their own beside the nearest leaf, which
clocks them about 40 ps before the registers. Run 007 deals with both.
