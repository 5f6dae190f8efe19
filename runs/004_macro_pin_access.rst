.. ---------------------------------------------------------------------------
.. 004_macro_pin_access.rst        router markers at the SRAM pin edges
.. ---------------------------------------------------------------------------

================================================
Run 004: router markers at the SRAM pin edges
================================================

Same netlist as run 001, taken through detailed routing. Every run left its
last router markers at the pin edges of the receive memories
(``fakeregfile_128x64``), on M4 to M6, mostly on ``rdata_out`` nets.

-------------------------------
1  Cause
-------------------------------

The memory's signal pins are 24 nm squares on M4 at one edge, 144 nm
apart. A quarter of them lie on the same M4 track as one of the memory's
own supply stripes, which start 24 nm inside the edge, so such a pin can
only be left outwards or by a via straight up. All pins of the edge share
the two M5 tracks next to it. In run A the router reported:

.. code-block:: text

   [WARNING DRT-9910] 63 violations are left after 4 rounds; this layout does not close.

The pins sit between two M5 tracks on purpose: centred on one track, every
pin of an edge would need that one track for its via. This was chosen from
the pin geometry and was not measured on this netlist.

-------------------------------
2  Runs
-------------------------------

Each run started from the floorplan.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global route overflow
     - Router markers
   * - A
     - pins between M5 tracks, SRAM grid M5 pairs every 2.7 um from 1.0 um
     - 2,008
     - 63
   * - B
     - A, with the west-facing macro of each pair one M4 track higher
     - 857
     - 99
   * - C
     - A, half the rows' spare width added to the channels, SRAM grid
       pairs every 4.05 um, and up to two further router calls
     - 1,202
     - 122, 65, 49

B did not help and was taken back. In C the router named the cause:

.. code-block:: text

   [INFO DRT-9984] Why: violations at obstructions, pins or supply wires do not move.
   Cure: move what is fixed at the places above (obstructions, straps, pins), or give the pins there room.

All 49 markers of C lay at the west-facing (R0) pin edges, where the SRAM
grid's first strap pair stood 1.0 um inside the edge; on the mirrored
macros the last pair stood 3 um from it.

-------------------------------
3  Fixes tried after C
-------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global route overflow
     - Router markers
   * - D
     - C, with the SRAM grid's straps 4 um from both macro edges and the
       core grid's straps out of the keep-out on the pin side
     - 1,542
     - 167, 106, 81
   * - E
     - D, with soft placement blockages 3 um deep in front of every pin
       edge
     - 808
     - 70, 49, 41

D did not lower the count. Its markers showed the signal wires of those
pins reaching 84 nm into the macro on M4 and touching its supply stripes:
the router had turned them up on the M5 track inside the edge, because the
track outside it was taken, also by the pins of cells placed just beyond
the keep-out.

.. code-block:: text

   Short net:_039045_ net:VSS 71.1120 113.9510 71.1480 113.9530 M4
   Metal Spacing net:_039045_ inst:u_rx_buffer0.g_data\[0\].u_data_low.u_macro 71.1480 113.9520 71.1640 113.9760 M4

E therefore kept the placer's cells off the strip where the pins' wires turn
up, and gave the lowest overflow and count so far. D's straps were kept,
since they take nothing from the pins. The first try of E used hard
blockages, which covered the taps at the row ends and failed detailed
placement:

.. code-block:: text

   [WARNING DPL-9532] 3872 of them are fixed and lie under a placement blockage

Run F repeated E after the clock tree of run 005, with the router called
again while its count falls (at most four more calls): 34 markers after the
first call, and a second call did not lower them. Every one of the 34 is on
an ``rdata_out`` pin of a receive memory, eight of them M4 shorts to the
memory's own stripes (``rdata_out[8]``, ``[16]``, ``[24]``, ``[48]``,
``[56]``), the rest spacing and M6 shorts beside them.

-------------------------------
4  Open
-------------------------------

34 markers remain, all within 100 nm of receive memory pin edges. The final
report stops on the shorts (RCX-0577), so this netlist has no routed
database that extracts yet. The router's own repair of markers on a routed
design left 30 of A's 63 and all 34 of F's. Pins that share an M4 track
with a supply stripe can only leave the memory outwards; what has not been
tried is to route those nets first, or a run-time copy of the memory's
abstract whose stripes start further from the pin edge.
