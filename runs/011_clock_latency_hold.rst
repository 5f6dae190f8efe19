.. ---------------------------------------------------------------------------
.. 011_clock_latency_hold.rst      core clock latency and hold buffers
.. ---------------------------------------------------------------------------

================================================
Run 011: core clock latency and hold buffers
================================================

Run 011 took the placed database of run 008 (the frozen netlist of commit
``01c2ac4``) through the clock tree, global routing and detailed routing
again with the flow of commit ``a6ae5c7``, on 4 threads. Only the clock tree
stage changed. The tree builder's own tree is the same as in run 008, and
three steps now follow it: the fabric port registers are held near the
latest sink, a buffer chain delays the whole tree at the clock entry, and
the scan chains are ordered by clock leaf. The stages from the tree to the
routed database took about 23 minutes.

-------------------------------
1  Clock latency
-------------------------------

The fabric builds its own tree to 380 ps, and the stream ports are
synchronous with it, so the core tree's latency is a target and not only a
limit. The specification asks for every flop and SRAM clock pin at 380 ps
at most, with 60 ps of skew, and for the ``fab_`` port registers at 340 to
380 ps at the slow corner. In run 008 the port registers sat at 280 to
309 ps.

The port registers lie near the clock entry, and the tree builder clocks
them early: in run 008 the first of them came 46 ps before the latest
sink, more than the 40 ps of the window. A common delay alone therefore
cannot bring them into the window without putting the latest sink over
380 ps, which is also why the root buffers of run 007 B were not enough.
The tree stage now does two things in order.

* The port registers are found from the ``fab_`` ports through the timing
  graph. On each leaf where one of them is clocked more than 28 ps before
  the latest sink, they get a buffer of their own, and another in series if
  one is not enough.
* A chain of the tree's buffers is put between the ``core_clk`` port and the
  tree's root, one at a time, until the latest sink reaches the aim of
  393 ps in the placement estimate. Every sink moves alike, so no path
  between registers changes, and the port budgets follow the mean arrival.

Both aims are placement estimates. In run 008 the routed slow corner came
21 ps below the estimate at the latest sink and 18 ps below it at the mean,
and the aims are set from those offsets. The hand-placed buffers are marked
as not to be touched, so that timing repair keeps them. The tree stage
reported these lines.

.. code-block:: text

   SRAM clocks: latest register 346.7 ps, floor 296.7 ps, 106 buffers added
   Fabric port registers: 811 on 39 leaves, floor 318.7 ps, 45 buffers, now 318.7 to 341.5 ps
   Clock entry: 2 buffers, latest sink 388.6 ps against an aim of 393.0 ps

A buffer of the chain adds about 21 ps, so the latest sink can end up to
10 ps either side of the aim.

The leaf buffers clock the port registers about 20 ps later than their
neighbours, which is the skew that cost run 007 B its setup. Here it did
not show after the tree: the worst path out of the registers behind the
fabric inputs had -35.5 ps of slack against -40.1 ps in run 008, and the
worst path into the registers ahead of the fabric outputs +5.0 ps against
-16.1 ps. Its cost came in hold buffers instead (section 2).

-------------------------------
2  Hold buffers
-------------------------------

Run 008 ended with 10,667 hold buffers, 7,491 from the repair after the
tree and 3,176 from the repair at global routing. Each was traced forward
through buffers to the pins that it serves and back to the cell that
drives it. Nearly half served a scan shift path from a flop's output to the
next flop's scan input.

The chains are stitched by place after global placement, before the tree
exists. Along a chain the leaf changed 15,648 times in 27,692 flops, and at
each step from an earlier leaf to a later one the shift path missed hold by
up to the leaves' skew, 40 to 55 ps. After the tree, each chain now keeps
its flops and its ends, but the flops of one leaf follow each other, with
the leaves in the order that the chain met them. The leaf changes fell to
1,713. The chains' lengths and clocks are as before, and a synchronizer's
first stage is moved off a chain's end, as in the stitch.

.. code-block:: text

   Scan chains: 27692 flops in leaf order, leaf changes 15648 before and 1713 after

The table below gives the hold buffers of the routed database by the path
that they serve.

========================================  ==========  ==========
Path                                      Run 008     Run 011
========================================  ==========  ==========
scan shift, flop to scan input            4,810       511
core_clk to core_clk, functional          2,384       2,925
PHY receive inputs to their lane clocks   2,009       2,158
SRAM inputs                               883         732
fabric inputs to port registers           352         612
other                                     229         347
total                                     10,667      7,285
========================================  ==========  ==========

The port registers, now clocked later than the rest of the tree, cost 260
more buffers on the fabric inputs and about 120 on paths into the receive
stream's port registers. The PHY receive inputs take about 2,000 buffers in
both runs. Their input delay is 0 ps at the pin at least, against lane
clocks that reach the registers after 105 to 138 ps, so each input needs
that much delay before its first register. The SRAM inputs need their
macros' hold time of about 50 ps.

-------------------------------
3  Results
-------------------------------

The table below compares run 008 with run 011. Setup and hold come from
the flow at the slow and fast corners, and the clock figures from the
project's clock check on the routed DEF (``make check-clock
CHECK_STAGE=route``). Run 008's clock figures were taken on its final DEF,
which differs from the routed one only by fill.

=====================================  ==========  ==========
Figure                                 Run 008     Run 011
=====================================  ==========  ==========
hold buffers after the tree            7,491       5,258
hold buffers at global routing         3,176       2,034
hold buffers in the routed database    10,667      7,285
setup WNS after the tree (ps)          -72.2       -56.8
setup WNS at global routing (ps)       -56.8       -10.1
setup TNS at global routing (ns)       -28.0       -0.27
setup WNS routed, extracted (ps)       -44.9       -4.4
setup TNS routed, extracted (ns)       -10.8       -0.03
setup WNS after the setup ECO (ps)     -29.2       -2.7
setup TNS after the setup ECO (ns)     -9.2        -0.005
worst hold in the flow (ps)            +3.2        +9.7
global routing overflow (tracks)       698         706
router markers                         0           0
design area (um2)                      34,039      33,843
=====================================  ==========  ==========

The clock check gave the figures below.

=======  ==========  ==========  ==========  ==========  ==========  ==========
Corner   Insertion   Skew        ``fab_``    Insertion   Skew        ``fab_``
         008 (ps)    008 (ps)    008 (ps)    011 (ps)    011 (ps)    011 (ps)
=======  ==========  ==========  ==========  ==========  ==========  ==========
slow     325.5       55.7        280 to 309  368.3       56.6        343 to 368
typical  249.8       44.0        210 to 239  278.6       40.6        260 to 278
fast     208.0       41.3        171 to 201  232.6       39.3        213 to 228
=======  ==========  ==========  ==========  ==========  ==========  ==========

.. code-block:: text

   slow: registers from 311.7 to 368.3 ps
   slow: SRAM clock pins from 318.2 to 346.1 ps
   slow: 811 fabric port registers from 343.2 to 368.3 ps
   CLOCK PASS: core_clk at most 380 ps insertion and 60 ps skew, fabric port registers 340 to 380 ps

Every sink now lies in 311.7 to 368.3 ps at the slow corner. The latest
sink is a port register (``u_rx_stream.skid_reg[149]``), 5.5 ps after the
latest other register, because a leaf buffer moves all the port registers
of its leaf by about 20 ps, also where some were only just below the floor.
That leaves 3.4 ps of the 60 ps of skew at the slow corner. A lift that
stops at the latest other register, or a smaller buffer for the last step,
would give that margin back.

-------------------------------
4  What was not run
-------------------------------

The sign-off command was not run on this layout, and the final stage and
GDS were not built. The project's route, SLVT and scan shift checks ran on
the routed design. The route check passed every item but setup, which
stands among the pending misses (-11.5 ps on global routing wires), the
SLVT share was 20.33%, and all 14 chains shifted 256 random bits through the routed
netlist, so the reordered chains hold their flops and polarity.

.. code-block:: text

   setup slack (ps)     -11.5, TNS -464 (slow -11.5, fast 143.1)   OPEN
   hold slack (ps)      10.0, TNS 0 (slow 27.1, fast 10.0)         PASS
   SCAN PASS: 14 chains shifted 256 random bits each

The scan order after the tree was changed again in commit ``a76596d``, which
also follows chain links through pairs of inverters. That version ran only
on run 008's repaired tree-stage database, not through the flow.
