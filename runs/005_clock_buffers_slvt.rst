.. ---------------------------------------------------------------------------
.. 005_clock_buffers_slvt.rst      clock tree insertion delay
.. ---------------------------------------------------------------------------

================================================
Run 005: clock tree insertion delay
================================================

Same netlist as run 001, clock tree step only, from the placement of run
004 E. The tree builder's figures for ``core_clk`` (33,251 sinks) in run
003 broke the specification's insertion delay of 380 ps:

.. code-block:: text

   [INFO CTS-0901]  Latency 352.4 - 394.8 ps, skew 42.4 ps, largest slew at a register 37.1 ps, wire 81823 um

The trunk from the north-centre clock pin to the lane band's corners is
over 300 um of route on this die, and the LVT BUFx12 stages took 40 to 55 ps
each over nine levels. The tree now uses the SLVT BUFx12. The tree's 2,444
buffers are about 1.5 % of the cells, against the specification's 32 %
ceiling for SLVT.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, after the repair in ``cts_post.tcl``)
     - BUFx12 LVT
     - BUFx12 SLVT
   * - ``core_clk`` insertion delay (ps)
     - 352 to 395
     - 281 to 325
   * - ``core_clk`` skew (ps)
     - 42
     - 43
   * - Largest clock slew at a register (ps)
     - 37
     - 66
   * - Worst slack, test inputs at 0 (ps)
     - -354.0
     - -292.4
   * - Total negative slack, test inputs at 0 (ps)
     - -743,379
     - -594,349

The clock slew at the registers rose to 66 ps at the slow corner; sign-off
holds it to 60 ps at the typical corner, which was not measured here.
