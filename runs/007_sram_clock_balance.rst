.. ---------------------------------------------------------------------------
.. 007_sram_clock_balance.rst      SRAM clock arrival and tree skew
.. ---------------------------------------------------------------------------

================================================
Run 007: SRAM clock arrival and tree skew
================================================

Run 006 B met the insertion limit but not the skew, because the SRAMs were
clocked up to 40 ps before the registers. Run 007 took the netlist of commit
``d2e5f3c`` (115,289 cells after the receive fixes and the smaller retry
unit) through the whole flow four times, with four ways of hanging the SRAM
clock pins on the tree. Each run took about 12 minutes on 7 or 8 threads.

-------------------------------
1  Cause
-------------------------------

The tree builder's leaves do not lie at one depth. Most SRAMs sit beside a
leaf six buffers below the root, but five SRAMs of ``u_retry1`` and
``u_rx_buffer1`` sit beside leaves three and four buffers below it. A fixed
count of buffers per SRAM therefore cannot match them all, as the trace of
two clock pins in run A shows.

.. code-block:: text

   u_retry1.g_bank[1].u_side.u_macro/clk: sram_clock_buffer_11_1 <- sram_clock_buffer_11_0
       <- clkbuf_leaf_1 <- clkbuf_3_3__f <- clkbuf_2_2_0 <- clkbuf_0 <- core_clk
   u_retry0.g_bank[0].u_data_hi.u_macro/clk: sram_clock_buffer_0_1 <- sram_clock_buffer_0_0
       <- clkbuf_6_7__f <- clkbuf_leaf_7 <- clkbuf_4_1__f <- clkbuf_3_0_0 <- clkbuf_2_0_0
       <- clkbuf_0 <- core_clk

-------------------------------
2  Fix
-------------------------------

The post-tree script now measures. Each SRAM is fed from a net two levels
above its nearest leaf buffer, so it starts early, and buffers are added in
series until the SRAM is clocked no more than 50 ps before the latest
register. That leaves 10 ps of the specification's 60 ps for the routed
wires. An early SRAM clock also helps the retry reads into the framers,
which are the block's longest paths.

Run B also tried to bring the ``fab_`` port registers into the 340 to 380 ps
window with two buffers ahead of the tree's root and one more buffer ahead
of the port registers on each leaf. It moved the whole tree 25 ps later and
the port registers to 328 to 340 ps, still outside the window, and it
doubled the setup TNS, since every path from a port register lost the same
time. That approach was dropped, and the window stays open.

Neither buffer count was sized against a measured arrival, and the cause of
the miss lay in the tree itself. In run A the port registers were clocked
41 ps before the latest register (276 against 317 ps), which is more than the
40 ps of the window. A common delay that brings the port registers to 340 ps
therefore puts the latest register over 380 ps, so the root buffers alone
could not close the window. The port buffers closed part of the gap by
clocking the port registers about 27 ps after the registers beside them on
the same leaves, and that skew is what the paths out of the port registers
paid. Run 011 keeps the two parts apart: only the port registers that lie
more than a measured distance before the latest sink get a leaf buffer, and
the common delay goes ahead of the tree's root, sized against the latest
sink.

-------------------------------
3  Results
-------------------------------

The table below gives the flow's final setup figures and the project's clock
check at the slow corner on the routed DEF. The figures for runs A and B
come from the check's sink file, since their runs of the check were stopped
before the verdict.

=============================  ==========  ==========  ==========  ==========
Figure                         A           B           C           D
=============================  ==========  ==========  ==========  ==========
SRAM feed                      leaf + 2    leaf + 2    leaf + 1,   2 above
                                                       measured    leaf,
                                                                   measured
Root and port delay buffers    no          yes         no          no
Final setup WNS (ps)           -42.0       -44.8       -15.2       -11.8
Final setup TNS (ps)           -8,713      -22,316     -322        -210
Registers (ps)                 271 to 317  296 to 346  269 to 316  278 to 326
SRAM clock pins (ps)           238 to 325  266 to 351  267 to 303  273 to 302
Skew over all sinks (ps)       87          85          49.4        53.3
``fab_`` port registers (ps)   276 to 289  328 to 340  275 to 288  278 to 312
=============================  ==========  ==========  ==========  ==========

Run D is the committed flow. Its clock check at the slow corner ends as
follows.

.. code-block:: text

   slow: registers from 278.1 to 326.0 ps
   slow: SRAM clock pins from 272.7 to 302.3 ps
   slow: 811 fabric port registers from 278.2 to 311.8 ps
   corner   insertion   skew       fab ports  verdict
   slow         326.0   53.3      278 to 312  FAIL

The remaining setup misses after run D are retry SRAM reads into
``u_tx_framer*.align_slot``, a few ps each. Run D also left 3 router
markers, where run C had none, because the router's further passes stop
when the count no longer falls. The typical and fast corners of
the clock check were not run on runs A to D.
