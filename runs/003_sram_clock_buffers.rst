.. ---------------------------------------------------------------------------
.. 003_sram_clock_buffers.rst      SRAM clock pins on the register tree
.. ---------------------------------------------------------------------------

================================================
Run 003: SRAM clock pins on the register tree
================================================

Same netlist as run 001. The SRAMs' 44 clock pins are taken off ``core_clk``
before the tree is built, so that the tree builder does not give them a
tree of their own, and are hung on the register tree afterwards.

-------------------------------
1  Failing path
-------------------------------

The first version hung each pin on the nearest leaf net. A clock pin of
these SRAMs loads 25 fF, more than the 24 registers of a leaf together, and
several SRAMs chose the same net, which was not even a leaf:

.. code-block:: text

     11  135.9  163.2   81.1  327.2 ^ clkbuf_leaf_36_core_clk/Y (BUFx12_ASAP7_75t_L)
      8   17.5   35.4   89.3  416.5 ^ clkbuf_6_33__f_core_clk/Y (BUFx12_ASAP7_75t_L)

The registers below that buffer were clocked about 100 ps late.

-------------------------------
2  Fix
-------------------------------

Each SRAM now gets a buffer of the leaf buffers' kind, fed from the net that
feeds the nearest true leaf buffer and placed 2 um outside its pin edge.
The SRAM clock thus sits at the registers' depth, and no leaf carries an
SRAM.

-------------------------------
3  Before and after
-------------------------------

Figures after the tree and the repair in ``cts_post.tcl``, slow corner:

.. list-table::
   :header-rows: 1

   * - Figure
     - Pins on the nearest leaf
     - Own buffer each
   * - Worst slack, test inputs at 0 (ps)
     - -374.2
     - -354.0
   * - Total negative slack, test inputs at 0 (ps)
     - -476,557
     - -743,379
   * - Worst hold slack (ps)
     - 0.84
     - 0.99

The worst paths that remain are the receive buffer's release and head
logic, 24 to 28 cells deep in the netlist (about 900 ps of cells at the slow
corner), which placement cannot mend. The total negative slack grew and was
not traced to a cause.

-------------------------------
4  Open
-------------------------------

The tree builder reached 352 to 395 ps of insertion delay at ``core_clk``,
over the specification's 380 ps, with 42 ps of skew, on this 325 x 203 um
die with BUFx12 (LVT) buffers.
