.. ---------------------------------------------------------------------------
.. 001_first_placement.rst         first placement of the full netlist
.. ---------------------------------------------------------------------------

================================================
Run 001: first placement of the full netlist
================================================

The netlist was synthesized by ``make synth`` from the RTL after commit
``a73a5e0``, before RTL freeze, into a scratch folder. It holds 166,233
cells, 38,393 of them registers, and 909 clock gates. The flow took it
through the floorplan and placement at commit ``b0e7b03``.

-------------------------------
1  Floorplan from the netlist
-------------------------------

``floorplan.py`` sized the outline from the netlist's area, with every
register counted as the scan flop it becomes:

.. code-block:: text

   cells   28196.5 um2 (scan flops), taps   322.2 um2, macros   11516.7 um2
   die   324.918 x 202.500 um, core 322.758 x 200.340 um
   util   0.620
   bands lane  19.71  south  13.23  retry  44.28  middle  33.21  rx  35.91  north  54.00 um

The cell area is 2.2 times the plan's estimate, so the die is 325 x 203 um
against the planned 250 x 156 um. Synthesis names registers and macros only,
so the other cells were counted to the unit of the nearest register or
macro that they feed.

-------------------------------
2  Lane band
-------------------------------

Without regions, placement scattered the byte lanes' logic over the die,
since their FIFO registers hang on buses only. Each lane's registers were
then held to a region above its own pins, 19.7 um tall, sized at 60 %
density. The check below is the share of each lane's registers inside its
own slice after placement:

.. list-table::
   :header-rows: 1

   * - Lane
     - Registers
     - In own slice
   * - ``u_rx_lane0`` to ``u_rx_lane3``
     - 944 to 1,037
     - 100 %
   * - ``u_tx_lane0`` to ``u_tx_lane3``
     - 931 each
     - 100 %

-------------------------------
3  Result
-------------------------------

The floorplan check passed every item: utilization 0.62 at placement start,
no cell within the 1.08 um keep-out, 28 macros in pin pairs, the PHY pin
order, 14 chains from ``scan_in[n]`` to ``scan_out[n]`` on their own clocks,
the core chains within one flop of each other (4,156 to 4,157).

.. code-block:: text

   tns max -2297862.47
   wns max -212.64
   Design area 42500 um^2 66% utilization.

The worst paths run from ``scan_en`` to scan enable pins, which the flow's
constraints time at the 709 ps functional period (run 002).
