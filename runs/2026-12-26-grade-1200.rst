The 1.2 GHz grade
=================

The grade is the frozen RTL laid out again at a ``clk`` period of 0.833 ns with the B0 stepping's 10 ps of hold
uncertainty and 100 ps of maximum transition, in the 1.1 GHz outlines. Every level was synthesized at 0.833 ns
and placed, its worst paths read at placement, and each level then routed. Three findings changed the grade's
settings, and one the view of its testbench. The 1.1 GHz levels, rebuilt with every changed script, gave the
same databases at every stage, byte for byte (placement to final, all three levels).

Placement
---------

Synthesis at 0.833 ns spends area on speed: the policer's netlist has 25,274 cells against 24,489 at 1.1 GHz
and places at 39,965 cells with its buffers (32,162 at 1.1 GHz). Worst setup slack at placement, at SS with
ideal clocks, scan flops, clock gates, 5% derates and 30 ps of setup uncertainty:

.. list-table::
   :header-rows: 1

   * - Level
     - Worst slack
     - Worst path
     - Utilization (1.1 GHz)
   * - ``fp_policer``
     - +45.8 ps
     - age read into stage D (``u_pipe0.r_index[7]`` to ``u_age.read_age[0]``); the refill product at +47.9 ps,
       the loop's ``u_loop.tc[23]`` at +53.4 ps
     - 56.9% (53.2%)
   * - ``fp_packer``
     - +95.2 ps
     - ``scan_en`` into the lanes
     - 60.9% (57.9%)
   * - ``fernleaf_pol``
     - +44.1 ps
     - ``scan_en`` from the west edge
     - ``-``

The loop from W back to W, which had +50.5 ps at 909 ps after routing, came out of synthesis at 0.833 ns with
+53.4 ps at placement, so no physical attempt and no RTL change was needed for it. The age read and the refill
product lie within 8 ps of it. All three levels were within 5% of the period and routed without overflow.

Policer memory hold
-------------------

The policer's clock tree stage stopped on its own check: the memory inputs had -6.5 ps of hold slack before
repair, against a floor of 15 ps (28.8 ps at 1.1 GHz). The grade's register tree came out about 30 ps shorter
(227.7 to 240.5 ps at SS, against 258.7 to 268.0 ps), while the memories' branch off the root buffer kept its
delay, and hold uncertainty is 5 ps higher. Taking the memories' trunk from the clock pin's own net gave
15.5 ps, but the pin's wire to the memory row then reached 122.3 ps of slew against 100 ps. The trunk stays at
the root buffer, and the grade lets hold repair put delay cells at the memory inputs (floor -10 ps). Hold
buffers came to 575 cells at the tree stage (223 at 1.1 GHz), and routing and sign-off hold stayed met.

Top clock tree
--------------

The top's tree stage read -58.5 ps of setup on the scan inputs that cross the die to ``u_pol3`` (thirteen
buffers on about 500 um of wire from the west edge), in ``func``, where the scan pins have 100 ps outside the
block. The tree stage times wires with placement parasitics, which read the top's long wires slower than the
global routes do. At 1.1 GHz the same stage had read +25.0 ps and global route +87.2 ps. The grade lets the tree
stage end at -80 ps and leaves the path to the global route stage's repair, which must meet it.

.. list-table::
   :header-rows: 1

   * - Top, setup at SS in ``func``
     - Tree stage
     - Global route
     - Final
   * - first run
     - -58.5 ps
     - +66.7 ps
     - +80.4 ps
   * - with the clock pin buffers
     - -5.2 ps
     - +66.7 ps
     - +94.4 ps

Boundary skew
-------------

The tree builder again delivered each partition's clock pin early by the difference between its view's latest
register and its port registers, 14.0 ps for the packer and 14.6 ps for a policer at SS. The smallest buffer
delays a pin by 21.8 to 24.0 ps, which cuts the error to about 7 ps, just short of the half that the 1.1 GHz rule
asks for, so only ``u_pol1`` kept one in the first run. ``make boundary-skew`` then read 33.4 ps at ``u_pol2``
and 35.9 ps at ``u_pol3`` at SS, over the 30 ps that the layouts are held to. The grade keeps a buffer wherever
it lessens the error, and every partition got one.

.. list-table::
   :header-rows: 1

   * - Boundary
     - SS before
     - SS after
     - FF before
     - FF after
   * - ``u_pack``
     - 27.9
     - 16.2
     - 19.4
     - 12.3
   * - ``u_pol0``
     - 21.7
     - 11.8
     - 18.4
     - 12.6
   * - ``u_pol1``
     - 10.7
     - 12.3
     - 14.2
     - 15.7
   * - ``u_pol2``
     - 33.4
     - 13.0
     - 22.0
     - 15.6
   * - ``u_pol3``
     - 35.9
     - 12.4
     - 18.2
     - 15.4

Static drop
-----------

The top's drop was judged on the grade's routed top with the 1.1 GHz grid and the same bump feed points
(the feed points did not change): 2.455% on ``VDD`` at ``u_pol0`` (137.2, 59.8 um), 17.2 mV, and 2.011% on
``VSS``, with 122.4 mW (112.2 mW at 1.1 GHz, +9.1%). It holds the 2.5% share, so the grid was not changed, with
0.045 points to spare. The policers drew 27.26 mW each (25.12 mW) and the packer 5.78 mW (5.32 mW). It was
judged after routing, not at placement.

Testbench at 0.833 ns
---------------------

Two runs of the locked testbench fail at 0.833 ns on the RTL as on every netlist, so sign-off's bench, gate
simulation, coverage and mutant checks stay open at every level of the grade (signoff/pending).

``test=apb,seed=4`` ends with "APB transfer to 0x0000 not answered after 401 pclk cycles". A probe bound into the
design (a simulation of the RTL outside sign-off) shows the design answering: after ``bucket_cmd`` the testbench
starts a back-to-back transfer at a ``clk`` edge in the high half of ``pclk`` (``psel`` rises at 30,158.765 ns,
0.656 ns after a rising ``pclk`` edge), raises ``penable`` at the next falling edge (30,160.609 ns), and so the
next rising edge (30,163.109 ns) sees both high, with no setup phase at any edge. The bridge takes the transfer on ``psel``, as the specification
states, and raises ``pready`` every 7 ``pclk`` cycles while ``psel`` stays high, but the testbench's monitor
opens a transfer only on a setup phase, so its master never sees the answer. The run fails from 0.820 to 0.850 ns
and passes at 0.800 ns and from 0.880 to 0.909 ns, and at 0.833 ns seeds 1, 2, 3 and 6 fail too.

``test=reset,seed=6`` ends with "bench: missed the first pclk cycle after rst_n", the testbench's own check of
its sequencing: the APB write that it starts 8 ``clk`` cycles before ``rst_n`` falls is still open when its
32-cycle ``rst_n`` pulse (26.7 ns at 0.833 ns, 29.1 ns at 0.909 ns) ends, so it reaches its first-cycle access
after its own 2.5 ns window. It passes at 0.850 ns and slower and fails at 0.833 and 0.800 ns.

Not run or not checked
----------------------

- The drop was not estimated at placement. Sign-off's drop check on a copy of the top's configuration that named
  the placed DEF stopped with "extraction found no routed net", so the drop was judged on the routed top only.
- No RTL change was made for the grade, so no patch, review row or equivalence of a patched RTL exists.
