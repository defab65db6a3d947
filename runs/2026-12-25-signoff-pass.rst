Sign-off at every level
=======================

The policer's drop and the top's feed points were the two open items after the first whole sign-off runs. Both
were fixed in the flow and the sign-off configuration, without an RTL change, and each level then passed a
whole run in both modes at SS and FF, partitions first.

.. list-table::
   :header-rows: 1

   * - Level
     - Before
     - After
   * - ``fp_policer``
     - SIGNOFF OPEN, drop on VSS 0.540%
     - SIGNOFF PASS, 28 checks, drop 0.365% (VSS) and 0.322% (VDD)
   * - ``fp_packer``
     - SIGNOFF PASS
     - unchanged layout, the same run stands
   * - ``fernleaf_pol``
     - SIGNOFF FAIL on levels and record, fed over every M9 strap
     - SIGNOFF PASS, 29 checks, fed from the bump sites, drop 2.259% (VDD) and 1.853% (VSS)

runs/excerpts/ holds the check summary of each level's passing run: the lines that the command printed for the
policer and the top, and the same lines taken from the packer's report.json.

Policer drop
------------

The worst point was the clock buffer of an east memory, at the end of a row in the memory's pin channel. There
the rails are fed from one side only, and the buffer had been placed at the memory's clock pin, next to the
halo, 2 um from the nearest M5 strap. The clock tree stage now places each memory clock buffer on the middle of
the nearest pair of VDD and VSS straps in its channel that clears the halo. The memory inputs keep 28.8 ps of
hold slack before repair (at least 15 ps required), and the routed setup and hold slacks moved by less than
5 ps.

::

    before  fail drop/VSS: 0.53957 % (at most 0.5), 3.78 mV at sram_clock_buffer7386 (116.694, 34.02)
    after   pass drop/VSS: 0.36543 % (at most 0.5), 2.56 mV at sram_clock_buffer7381 (50.544, 34.02)
    after   pass drop/VDD: 0.32243 % (at most 0.5), 2.26 mV at clkbuf_leaf_41_clk (65.07, 34.29)

Top feed points
---------------

The top is now fed at the bump sites that the specification assumes: a 50 um grid centred on the die, VSS 25 um
east of VDD along the rows, and feed points on the M9 straps of each net under each 16 um pad, 1 um apart
(39 VDD bumps with 867 points, 36 VSS bumps with 816). ``make check-bump-sources`` fails when the points in
the configuration differ from the final layout. A run of the drop check alone had read 0.499%, because it left
out the partitions' power. The whole run counts each partition with its own run's power (25.12 mW a policer,
5.32 mW the packer), and reads:

::

    pass drop/VDD: 2.2594 % (at most 2.5), 15.8 mV at u_pol0 (137.214, 59.757)
    pass drop/VSS: 1.8527 % (at most 2.5), 13 mV at u_pol1 (280.206, 59.373)
    pass fp_policer: build/signoff/fp_policer/report.json says PASS
    pass fp_packer: build/signoff/fp_packer/report.json says PASS

The worst points are where the policers' current enters the top's grid. With the policer's own 0.37%, the
worst rail sits at 2.63% of the 3% per-rail budget, so the top has 0.24 points left.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fp_policer``
     - ``fp_packer``
     - ``fernleaf_pol``
   * - setup slack, SS, ``func``
     - +50.5 ps
     - +127.8 ps
     - +118.7 ps
   * - hold slack, FF, ``func`` and ``shift``
     - +4.1 ps
     - +6.9 ps
     - +9.2 ps
   * - setup slack, SS, ``shift``
     - +5.742 ns
     - +5.750 ns
     - +0.372 ns
   * - clock slew, worst
     - 34.9 ps
     - 42.5 ps
     - 57.7 ps
   * - power
     - 25.12 mW
     - 5.32 mW
     - 112.33 mW
   * - lines and branches covered
     - 100%, 100%
     - 100%, 100%
     - 99.3%, 98.7%
   * - mutants caught, all and control
     - 96.7%, 95%
     - 90%, 95%
     - 100%, 95%

The top's one surviving mutant reads all four banks of a pipe at once, which changes no output. The policer's
two are that mutant and a nonzero reset value of its ``cfg_rdata``, which reaches no port (the verification
document gives the reason). The memory's timing and power rest on the kit's single-corner model, so the
figures that touch the memories are estimates.

Flat timing and own checks
--------------------------

The own checks ran on the same layouts. Flat timing reads the routed netlists of the top, its four policers
and the packer with each copy's parasitics (the flow's extraction), one corner a session:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Policer alone, setup / hold (ps)
     - Packer alone
     - Top alone
     - Flat
   * - ``func`` SS
     - 50.5 / 16.6
     - 127.8 / 17.8
     - 118.7 / 17.4
     - 47.2 / 13.1
   * - ``func`` FF
     - 232.7 / 4.1
     - 328.2 / 6.9
     - 294.3 / 9.2
     - 293.3 / 7.5
   * - ``shift`` SS
     - 5742.1 / 16.6
     - 5749.8 / 17.8
     - 371.9 / 17.4
     - 393.5 / 13.1
   * - ``shift`` FF
     - 5862.1 / 4.1
     - 5869.2 / 6.9
     - 614.6 / 9.2
     - 618.4 / 7.5

The flat worst setup path lies inside ``u_pol3`` on the refill path, at the flow's own figure for the policer
(sign-off's extraction reads it 3 ps better). Paths that cross a boundary keep at least +126 ps of setup at
SS and +25.9 ps of hold at FF. The skew between the registers on either side of a boundary is at most 38.9 ps
at SS, from the top's ``u_feed0.far0_q[0]`` (449.0 ps) into the packer's ``u_lane0.mcolor_q[0]`` (410.1 ps),
against 40 ps. The packer's port registers see the clock 153 to 162 ps after its pin, earlier than the mean of
its tree, which the top's tree balances to. That boundary has 1.1 ps left, and it is the first to watch in the
ECO. Clock slew at every tree pin is at most 80.7 ps (the top's ``pclk`` at SS).

Not run
-------

The top's run was made with ``--record``, which writes the figure record rather than comparing with it, so its
record check reads N/A there. The policer's passing run compared its figures with the record of the run before.
The B0 ECO has not been run.
