.. ---------------------------------------------------------------------------
.. 002_scan_enable_tree.rst        scan enable on a tree of its own
.. ---------------------------------------------------------------------------

================================================
Run 002: scan enable on a tree of its own
================================================

Same netlist as run 001. After the scan swap, ``scan_en`` reaches 38,393
scan enable pins and the 909 clock gates' test enables. Placement buffered
this net like any other: global placement's timing-driven repair and the
port buffer left 14,459 buffers and inverters on it, chains of ``rebuffer``
inverter pairs among them.

-------------------------------
1  Fix
-------------------------------

``scan_stitch.tcl`` now takes every buffer and inverter off the net after
the chains are stitched and builds a tree of its own: the sinks are cut
into quadrants at their medians until a leaf buffer (BUFx4) drives at most
32 pins, and each buffer above (BUFx8) drives up to four. The first attempt
walked the net through buffers and inverters only, missed 5,370 pins behind
``CKINVDC`` clock inverters and cut leaves down to eight pins; both were
mended before the figures below.

.. code-block:: text

   scan_en: 39302 pins under 3413 buffers, 14459 earlier buffers and inverters removed, 0 pins inverted

-------------------------------
2  Before and after
-------------------------------

Figures at detailed placement (3_place), slow corner, estimated wires:

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement's buffering
     - Own tree
   * - Buffers and inverters on ``scan_en``
     - 14,459
     - 3,413
   * - Design area (um2)
     - 42,500
     - 41,422
   * - Worst slack, all paths (ps)
     - -212.6
     - -344.5
   * - Total negative slack, all paths (ps)
     - -2.30e6
     - -11.8e6
   * - Worst slack, test inputs at 0 (ps)
     - not measured
     - -197.0

-------------------------------
3  Open
-------------------------------

The flow's constraints leave ``scan_en`` free and give it the fabric's
input delay (284 ps after the registers' mean clock arrival) against
``core_clk``, so every scan enable pin must be reached within the 709 ps
functional period, also on the lane and ring clocks, where the crossing
bound of 709 ps counts the reference pin's clock arrival as well. The tree
is slower at that period than placement's buffering, by 130 ps, and the
negative slack of these paths grows. In shift mode ``scan_en`` has most of
10 ns, and in functional mode sign-off holds it at 0. The flow's constraints
need an exception for ``scan_en`` to make the layout's slack figures mean
functional timing; until then the figures with the test inputs at 0
(``flow/report_stage.tcl``) are the ones that count.
