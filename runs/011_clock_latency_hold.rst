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
the scan chains are ordered by clock leaf. Run 011 B, with the flow of
commit ``f74b086``, also gives the earliest leaves a buffer. The stages
from the tree to the routed database took about 23 minutes each time.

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

With the port registers held near the latest sink, the earliest leaves set
the skew, which run 011 left at 56.6 ps of the 60 ps. In run 011 B every
leaf whose earliest register lies more than 50 ps before the latest sink
(placement estimate) also takes one buffer ahead of its registers.

.. code-block:: text

   Early leaves: 129 of 1170 below 296.7 ps took a buffer
   Clock entry: 2 buffers, latest sink 392.1 ps against an aim of 393.0 ps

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

========================================  ==========  ==========  ==========
Path                                      Run 008     Run 011     Run 011 B
========================================  ==========  ==========  ==========
scan shift, flop to scan input            4,810       511         491
core_clk to core_clk, functional          2,384       2,925       2,457
PHY receive inputs to their lane clocks   2,009       2,158       2,133
SRAM inputs                               883         732         1,098
fabric inputs to port registers           352         612         596
other                                     229         347         237
total                                     10,667      7,285       7,012
========================================  ==========  ==========  ==========

The port registers, now clocked later than the rest of the tree, cost 260
more buffers on the fabric inputs and about 120 on paths into the receive
stream's port registers. The buffers at the early leaves of run 011 B took
the functional paths back near run 008's count, and the SRAMs, which follow
the latest register, took more. The PHY receive inputs take about 2,000 buffers in
both runs. Their input delay is 0 ps at the pin at least, against lane
clocks that reach the registers after 105 to 138 ps, so each input needs
that much delay before its first register. The SRAM inputs need their
macros' hold time of about 50 ps.

-------------------------------
3  Results
-------------------------------

The table below compares run 008 with runs 011 and 011 B. Setup and hold
come from the flow at the slow and fast corners, and the clock figures from the
project's clock check on the routed DEF (``make check-clock
CHECK_STAGE=route``). Run 008's clock figures were taken on its final DEF,
which differs from the routed one only by fill.

=====================================  ==========  ==========  ==========
Figure                                 Run 008     Run 011     Run 011 B
=====================================  ==========  ==========  ==========
hold buffers after the tree            7,491       5,258       4,985
hold buffers at global routing         3,176       2,034       2,027
hold buffers in the routed database    10,667      7,285       7,012
setup WNS after the tree (ps)          -72.2       -56.8       -46.4
setup WNS at global routing (ps)       -56.8       -10.1       -34.8
setup TNS at global routing (ns)       -28.0       -0.27       -4.97
setup WNS routed, extracted (ps)       -44.9       -4.4        -31.4
setup TNS routed, extracted (ns)       -10.8       -0.03       -1.17
setup WNS after the setup ECO (ps)     -29.2       -2.7        -2.9
setup TNS after the setup ECO (ns)     -9.2        -0.005      -0.007
worst hold in the flow (ps)            +3.2        +9.7        +6.5
global routing overflow (tracks)       698         706         711
router markers                         0           0           0
design area (um2)                      34,039      33,843      33,975
=====================================  ==========  ==========  ==========

The clock check gave the figures below.

=======  ========  ==============  ==========  ============
Run      Corner    Insertion (ps)  Skew (ps)   ``fab_`` (ps)
=======  ========  ==============  ==========  ============
008      slow      325.5           55.7        280 to 309
008      typical   249.8           44.0        210 to 239
008      fast      208.0           41.3        171 to 201
011      slow      368.3           56.6        343 to 368
011      typical   278.6           40.6        260 to 278
011      fast      232.6           39.3        213 to 228
011 B    slow      366.7           51.9        343 to 367
011 B    typical   285.0           44.0        259 to 277
011 B    fast      241.3           45.1        212 to 228
=======  ========  ==============  ==========  ============

Run 011 B ended as follows at the slow corner. For this run the check ran
one corner a session, the typical and fast sessions on the slow session's
parasitics, and its verdict was then taken from the three sink reports
(``check_clock.py --report``).

.. code-block:: text

   slow: registers from 314.8 to 366.7 ps
   slow: SRAM clock pins from 318.1 to 363.5 ps
   slow: 811 fabric port registers from 342.8 to 366.7 ps
   CLOCK PASS: core_clk at most 380 ps insertion and 60 ps skew, fabric port registers 340 to 380 ps

In run 011 every sink lay in 311.7 to 368.3 ps at the slow corner, and the
latest sink was a port register (``u_rx_stream.skid_reg[149]``), 5.5 ps
after the latest other register, because a leaf buffer moves all the port
registers of its leaf by about 20 ps, also where some were only just below
the floor. That left 3.4 ps of the 60 ps of skew. In run 011 B the early
leaf buffers raised the earliest sink by 3.1 ps, the latest sink came
1.6 ps earlier, and 8.1 ps of the skew limit are left. The port registers
keep 2.8 ps above the window's floor. At the typical and fast corners an
SRAM is now the latest sink, 7 and 11 ps after the latest register. The
SRAMs' series buffers are sized against the registers at the slow corner
only.

-------------------------------
4  What was not run
-------------------------------

The sign-off command was not run on this layout, and the final stage and
GDS were not built. The project's route, SLVT and scan shift checks ran on
the routed design. The route check passed every item but setup, which
stands among the pending misses (-11.5 ps on global routing wires), the
SLVT share was 20.33%, and all 14 chains shifted 256 random bits through
the routed netlist, so the reordered chains hold their flops and polarity.

.. code-block:: text

   setup slack (ps)     -11.5, TNS -464 (slow -11.5, fast 143.1)   OPEN
   hold slack (ps)      10.0, TNS 0 (slow 27.1, fast 10.0)         PASS
   SCAN PASS: 14 chains shifted 256 random bits each

Run 011 B ran the scan order of commit ``a76596d``, which also follows
chain links through pairs of inverters, and the same checks passed on it:
the route check again open only on setup (-33.3 ps, TNS -3.5 ns on global
routing wires), SLVT 21.58%, and every chain shifted. Setup at global
routing and before the setup ECO was worse in run 011 B than in run 011
(-34.8 against -10.1 ps), and after the ECO both ended near -3 ps. Whether
the early leaf buffers or the repair's own spread made that difference was
not tested.
