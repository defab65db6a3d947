The 1.2 GHz grade
=================

The grade is the frozen RTL laid out again at a ``clk`` period of 0.833 ns with the B0 stepping's 10 ps of hold
uncertainty and 100 ps of maximum transition, in the 1.1 GHz outlines. Every level was synthesized at 0.833 ns
and placed, its worst paths read at placement, and each level then routed. Three findings changed the grade's
settings for release 1.1, and two faults of the testbench kept the grade from sign-off there. For release 1.2 the
testbench was corrected, the policer's memory branch was fed from its clock pin, and the policer and the top were
laid out again. The 1.1 GHz levels, rebuilt with every changed script, gave the same databases at every stage,
byte for byte (placement to final, all three levels).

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
the root buffer, and release 1.1 let hold repair put delay cells at the memory inputs (floor -10 ps). Hold
buffers came to 575 cells at the tree stage (223 at 1.1 GHz), and routing and sign-off hold stayed met. In that
layout 34 BUFx2 delay cells (26 from the tree stage, 8 from global route) sat on 74 of the 1,168 memory inputs,
adding 31 to 91 ps (44.4 ps on average) to those paths at SS, and the worst memory-input hold at FF after repair
was 11.2 ps (``u_bank1`` ``wdata_in[54]``).

A second attempt, for release 1.2, read the arrivals at FF on the worst path (``u_loop.tc[14]`` into
``u_bank7``'s ``wdata_in``): the memory clock arrived at 116.0 ps and the launching register at 115.0 ps. Of the
memory branch's 76 ps after the root buffer, 54 ps lay in the trunk and memory buffers and 23 ps in wire. A trunk
buffer moved up to the root buffer drove 35 um more wire (-4.8 ps, 107 ps of slew at the memory buffers), and a
buffer at the clock pin saved only about 6 ps and lost about 4 ps of common-path credit (-4.4 ps). The branch
is now fed from the clock pin's net through a tap buffer beside the root buffer, so the pin's net gains one
input and no wire, and the long wire to the memory row hangs off the tap buffer. The three branch buffers are
BUFx12f in SLVT: RVT gave 0.7 ps and LVT 14.2 ps in the same arrangement. The floor is the 1.1 GHz 15 ps again.

.. list-table::
   :header-rows: 1

   * - Policer, tree stage of the grade
     - Release 1.1
     - Tap buffer, SLVT branch
   * - memory-input hold before repair
     - -6.5 ps
     - 21.1 ps
   * - slew at the memory clock pins, SS (stage's worst clock slew)
     - 61.2 ps (78.0 ps)
     - 46.6 ps (78.2 ps)
   * - setup into the memories, SS
     - 248.7 ps
     - 170.1 ps
   * - setup out of the memories, SS
     - 62.5 ps
     - 119.6 ps
   * - worst setup, SS (flow)
     - 34.8 ps
     - 29.0 ps (``pipe0_vld`` to ``u_cfg.state[1]``)
   * - hold cells on memory inputs, tree stage / with global route
     - 26 / 34
     - 0 / 0

The memories are clocked about 75 ps earlier at SS, and the register clock about 9 ps later (mean 223.3 ps
against 213.9 ps), since the tap buffer's input loads the pin's net. At the final stage the policer had setup
+40.6 ps (+49.3 ps before) and hold +5.1 ps at FF, with memory-input hold 22.3 ps at FF after repair.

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

Top placed again
----------------

The policer's new layout changed its views, so the top was placed again against them. Its global route stage
then stopped on two faults. One gcell edge over capacity was a stale marker: the second route ended with no
overflow, but the router had kept the first route's marker in the database and wrote it into the second route's
congestion report ("The 1 markers in category "Global route" are from an earlier global route"). The stage now
clears the first route's markers before the second, which changes no 1.1 GHz database, since none held such
markers. The other was -6.8 ps in the flow's own mode on ``scan_en`` into ``u_pol3``, thirteen buffers from the
west edge, timed at speed with 100 ps outside. Neither sign-off mode asks that of ``scan_en`` (``func`` holds
it low, ``shift`` runs at 10 ns), and ``func`` had +10.4 ps there, so the grade lets the top's global route
stage end at -10 ps. Detailed routing met both modes at +40.2 ps.

.. list-table::
   :header-rows: 1

   * - Top, flow's figures at SS
     - Tree stage (``func``)
     - Global route (flow, ``func``)
     - Final
     - Tree skew, tree stage / final
   * - release 1.1
     - -5.2 ps
     - +66.7 ps
     - +94.4 ps
     - 14.8 / 24.5 ps
   * - release 1.2
     - -20.4 ps
     - -6.8, +10.4 ps
     - +39.9 ps
     - 17.1 / 35.5 ps

Sign-off read +75.7 ps of setup at SS and +8.1 ps of hold at FF at the top. The top's registers spread over
35.5 ps once routed, against 17.1 ps at the tree stage, and those that feed ``u_pol2`` came out about 13 ps
earlier than the mean. The buffer at ``u_pol2``'s clock pin, chosen at the tree stage, then leaves the
partition's registers late: ``make boundary-skew`` reads 30.3 ps at SS (``u_feed2.vld1_q`` at 401.0 ps against
``u_pol2/u_cfg.cfg_err`` at 431.4 ps), within the 40 ps limit but over the 30 ps to which the layouts are held,
and 24.9 ps at FF. It stands in signoff/pending. The tree stage judges the pin buffers with placement
parasitics, so a fix needs the choice made again on routed clock nets, which was not tried.

Static drop
-----------

The top's drop was judged on the grade's routed top with the 1.1 GHz grid and the same bump feed points
(the feed points did not change): 2.455% on ``VDD`` at ``u_pol0`` (137.2, 59.8 um), 17.2 mV, and 2.011% on
``VSS``, with 122.4 mW (112.2 mW at 1.1 GHz, +9.1%). It holds the 2.5% share, so the grid was not changed, with
0.045 points to spare. The policers drew 27.26 mW each (25.12 mW) and the packer 5.78 mW (5.32 mW). It was
judged after routing, not at placement. With the policer and the top laid out again for release 1.2 it read
2.457% on ``VDD`` and 2.012% on ``VSS`` with 122.6 mW (policers 27.28 mW each).

Testbench at 0.833 ns
---------------------

In release 1.1 two runs of the testbench failed at 0.833 ns on the RTL as on every netlist, so sign-off's bench,
gate simulation, coverage and mutant checks stayed open at every level of the grade. Both were faults of the
testbench's sequencing, present in both grades, and the bench passed at 0.909 ns by the phase of its two clocks.
An earlier version of this record placed the first fault after ``bucket_cmd`` and described the second as a
write that outlasted the ``rst_n`` pulse. A probe of the RTL with display lines added, at the run list's seeds
and five more per test, found the causes below.

``test=apb,seed=4`` ended with "APB transfer to 0x0000 not answered after 401 pclk cycles". The only
back-to-back transfer that does not follow a completion is the first one of ``back_to_back_checks``, which
``test=apb`` starts straight after ``wait_cycles(40)``, at a falling ``clk`` edge. Where ``pclk`` is high at that
moment, ``penable`` rises at the next falling ``pclk`` edge before any setup phase has stood at a rising edge,
the monitor never opens the transfer and the master waits out its 400 ``pclk`` cycles, while the bridge answers
every 7 ``pclk`` cycles. In the simulator at 0.833 ns and seed 4 the write to 0x0002 starts at 30,589.426 ns
with ``pclk`` high (same run, old bench). A display line in a copy of the fixed bench, over the run list at 0.833 and
0.909 ns and three seeds each, found no other back-to-back start away from a falling ``pclk`` edge
(``test=handshake`` calls ``back_to_back_checks`` just after a completion).

``test=reset,seed=6`` ended with "bench: missed the first pclk cycle after rst_n". The write that starts
8 ``clk`` cycles before ``rst_n`` falls ends with PSLVERR at the falling ``pclk`` edge of 5,697.286 ns, 2.1 ns
before ``rst_n`` rises at 5,699.386 ns (the simulator, seed 6 from a random start). ``first_cycle_access`` waited for the master to go idle and then for one
more falling edge, so it could never take the edge at which the write ended, which is the one its window needs.

A sweep of the run list's tests on the RTL over ``clk`` periods of 0.800 to 0.950 ns, and at 0.833 ns with five
more seeds per test, passed 150 of 171 runs, and every failure was one of these two. ``test=apb`` failed at
0.833 to 0.880 ns and at 0.950 ns, and at every seed tried at 0.833 ns. ``test=reset`` failed at 0.800, 0.810,
0.833 and 0.860 ns, and at every seed tried at 0.833 ns.

The fix is in the testbench alone (commit cdd51ca). The master starts a back-to-back transfer at once only in
the time step of a falling ``pclk`` edge, the completion before it, and any other transfer waits for the next
falling edge. ``first_cycle_access`` judges the falling edge at which the transfer before it ended before it
waits for a later one. Two self-checks fail a run at once as a bench fault: ``psel`` and ``penable`` high at a
rising ``pclk`` edge with no transfer open, and ``psel`` or ``penable`` changing away from a falling ``pclk``
edge. ``make bench-protocol-bad`` runs ``test=apb`` at seed 4 and 0.833 ns on two copies with the old start,
one with the second check taken out, and each fails with its own message:

.. code-block:: text

   caught, copy start: BENCH FAIL: bench: APB select or enable changed at 30589426 ps, away from a falling pclk edge
   caught, copy edge: BENCH FAIL: bench: psel and penable high at the pclk edge of 30593693 ps with no transfer open

``make bench-periods`` then ran the run list on the fixed bench at ``clk`` periods of 0.800 to 0.950 ns in
10 ps steps with 0.833 and 0.909 ns, at each run's seed and at that seed plus 100 and 200, with
``test=handshake`` at its own 2.5 ns once a seed: 489 of 489 runs passed, in 4 min 39 s at 8 runs side by side.

Sign-off
--------

Whole ``--record`` runs of the three configurations on the release 1.2 layouts and testbench (commit
``4cf6983``) gave SIGNOFF PASS at every level. The packer's layout is that of release 1.1.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fp_policer_1200``, 1.1 / 1.2
     - ``fp_packer_1200``
     - ``fernleaf_pol_1200``, 1.1 / 1.2
   * - verdict
     - OPEN / PASS
     - OPEN / PASS
     - OPEN / PASS
   * - setup at SS
     - +54.6 / +43.7 ps
     - +89.6 ps
     - +89.5 / +75.7 ps
   * - hold at FF
     - +7.3 / +5.9 ps
     - +5.3 ps
     - +6.3 / +8.1 ps
   * - drop, worst rail
     - 0.339 / 0.360% (``VSS``)
     - 0.278% (``VDD``)
     - 2.455 / 2.457% (``VDD``)
   * - power
     - 27.26 / 27.28 mW
     - 5.78 mW
     - 122.4 / 122.6 mW
   * - lines, branches covered
     - none / 100%, 100%
     - none / 100%, 100%
     - none / 99.7%, 99.1%
   * - mutants caught, all and control
     - none / 96.7%, 95%
     - none / 90%, 95%
     - none / 100%, 95%

Not run or not checked
----------------------

- The drop was not estimated at placement. Sign-off's drop check on a copy of the top's configuration that named
  the placed DEF stopped with "extraction found no routed net", so the drop was judged on the routed top only.
- No RTL change was made for the grade, so no patch, review row or equivalence of a patched RTL exists.
