Steppings C0 and C1
===================

C0 adds spare clusters to every routed B0 level, followed by one repair round of hold and slew cells, and C1
makes drop take precedence over remark in the packer in metal alone on C0. ``make c0`` and ``make c1`` built
them from the B0 layouts of commit ``be4c3c3``, which the reworked ECO stage rebuilt byte for byte. The
figures below come from the stage reports of those builds and from whole ``--record`` sign-off runs of the
five configurations at commit ``81c3023``, whose rows runs/signoff.csv now holds.

Spares
------

Each cluster holds sets of INV, BUF, NAND2, NOR2, AO22, AOI22, XOR2 and XNOR2 with one tie cell each
(specification, Spare cells and stepping C0). Grid points that serve no cell get no cluster, and a cluster
whose cells all lie within 19 um of another is taken out after placement (9 of 67 at the top, 2 of 24 in the
policer, none in the packer).

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters, sets each
     - Spare cells (ties, gates, flops)
     - Spare area, share
     - Largest distance to a complete cluster
     - Cells with spares, without
   * - ``fp_policer``
     - 22 x 4
     - 812 (88, 704, 20)
     - 92.0 um2, 2.0%
     - 18.75 um (``rebuffer112``)
     - 34,943, 34,131
   * - ``fp_packer``
     - 6 x 6
     - 325 (36, 288, 1)
     - 35.0 um2, 1.9%
     - 15.97 um
     - 11,314, 10,989
   * - ``fernleaf_pol``
     - 58 x 1
     - 540 (58, 464, 18)
     - 62.4 um2, 4.9%
     - 18.13 um (``port_buffer5534``)
     - 14,340, 13,800

The cell counts are the final reports' (fill aside, taps included). The counts without spares hold B0's cells
and the repair round's. The distance is ``make spare-distance-all``, centre to centre. Its faulty case
``make spare-distance-bad`` takes out, at each level, the cluster whose cells would lie farthest from the next
one, and was refused at all three: 34.2 um without policer cluster 6, 34.3 um without packer cluster 0 and
36.5 um without top cluster 0.

Spare flops joined 20 leaf nets in the policer, 1 in the packer (most of its flops sit behind clock gates, whose
nets are left alone) and 18 at the top, each net one sink more. Extremes of the joined nets, from the spare
stage's report before and after the flop and its routes:

.. list-table::
   :header-rows: 1

   * - Level
     - Leaf net
     - Sinks
     - Clock-pin slew (ps)
     - Sinks' hold (ps)
   * - ``fp_policer``
     - largest slew rise (``clknet_leaf_10__06325_``)
     - 5 -> 6
     - 24.2 -> 32.7
     - 20.1 -> 17.1
   * - ``fp_policer``
     - lowest hold after (``clknet_leaf_104_clk``)
     - 30 -> 31
     - 30.3 -> 32.4
     - 16.0 -> 15.1
   * - ``fp_packer``
     - ``clknet_leaf_0__03630_``
     - 23 -> 24
     - 39.2 -> 43.6
     - 17.5 -> 16.4
   * - ``fernleaf_pol``
     - highest slew after (``clknet_leaf_66_clk``)
     - 23 -> 24
     - 64.5 -> 66.3
     - 19.1 -> 19.1
   * - ``fernleaf_pol``
     - lowest hold after (``clknet_leaf_57_clk``)
     - 15 -> 16
     - 53.1 -> 55.2
     - 15.4 -> 14.9

Every joined net, with its flop, is listed in the spare stage's reports, whose copies stand in
runs/excerpts/steppings/ beside the repair round's reports, the spare distances and the C1 mapping's report.

Repair round
------------

Worst slack in the flow's constraints (B0's, ``scan_en`` free), from the repair round's report, and the
clock-pin slew from ``make clock-slew-all`` on B0 and C0:

.. list-table::
   :header-rows: 1

   * - Level
     - Hold at FF, B0
     - Hold at FF with spares, before repair
     - Cells added by the repair
     - Hold at FF after repair
     - Clock slew, every tree pin (B0, C0)
   * - ``fp_policer``
     - +6.8 ps
     - +6.7 ps
     - 258 hold buffers (0.74%)
     - +7.8 ps
     - 76.9, 76.9 ps
   * - ``fp_packer``
     - +4.3 ps
     - +5.5 ps
     - 156 hold buffers (1.40%)
     - +6.9 ps
     - 65.5, 65.5 ps
   * - ``fernleaf_pol``
     - +7.9 ps
     - +8.0 ps
     - 11 hold buffers (0.08%)
     - +8.0 ps
     - 77.7, 77.7 ps

No hold was missed before the repair. The round still adds buffers, because hold repair pads every endpoint
below its 5 ps margin and, in this router's repair, also endpoints that meet hold by too little for coupling.
No cell was resized, and no slew was over 100 ps before or after.

C0 sign-off
-----------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup at SS, ``func``
     - Hold at FF
     - Frozen against B0
     - Drop, power
   * - ``fp_policer_c0``
     - SIGNOFF PASS, 29 checks
     - +50.3 ps
     - +7.7 ps
     - 1,070 cells added (812 spares, 258 buffers), none moved, removed or resized, 665 nets rerouted
     - 0.365%, 25.17 mW
   * - ``fp_packer_c0``
     - SIGNOFF PASS, 28 checks
     - +131.5 ps
     - +5.4 ps
     - 481 added (325, 156), 355 nets rerouted
     - 0.225%, 5.38 mW
   * - ``fernleaf_pol_c0``
     - SIGNOFF PASS, 30 checks
     - +114.9 ps
     - +5.6 ps
     - 551 added (540, 11), 201 nets rerouted
     - VDD 2.264%, 112.50 mW

The repair round's buffers, named ``c0_*``, need no exception in the freeze, because the logic freeze allows
buffers. A first run that also excepted ``c0_*`` failed its frozen check at the packer, since an exception that
matches no change fails.

Every own check of the 1.1 GHz grade passed on C0 (``make c0-checks``): utilization at placement 53.2% and
57.9% (routed 55.6% and 63.2%), SLVT 5.7%, 0.4% and 7.6% (chip 5.5%), hold cells 2.6%, 3.5% and 5.6% of cell
area (chip 2.8%, counting A0's, B0's and C0's repair lists), clock slew 76.9 ps at most, boundary skew 22.9 ps
at SS and 15.7 ps at FF, scan shift through every chain and the four-state reset check on the routed netlists,
and flat timing across the levels (setup +46.9 ps at SS, hold +6.0 ps at FF, both modes met).

C1
--

The change list (eco/c1/changes.txt) gives per lane a buffer for the drop flag, two inverters, a NOR2 and four
AO22. A first mapping without the buffer put six inputs and their wires on the drop flag's own net, whose
slew rose to 118 ps (16 pins over 100 ps), so the list gained the buffer. The accepted mapping:

.. list-table::
   :header-rows: 1

   * - Spares used
     - Distance from the flops they serve
     - Nets rerouted
     - Wire on those nets
   * - 2 BUF, 4 INV, 2 NOR2, 8 AO22 in clusters 1, 2 and 3
     - 0.2 to 12.6 um
     - 48 (16 new, 18 sources and old data inputs, 14 tie nets)
     - 108.8 um before, 611.9 um after

Only those 48 nets changed: a comparison of the routed DEF with C0's, net by net, found every other net's
wiring identical, and sign-off's frozen check counts 48 nets rerouted and no cell added, moved, removed or
resized, with the base layers of C0 (every cell's master, place and orientation, fill included).

.. list-table::
   :header-rows: 1

   * - Changed endpoint (lane 0 and lane 1)
     - Setup at SS before -> after (ps)
     - Hold after (ps)
     - Slew after (ps)
   * - remark flag, bit 20
     - 270.2 -> 227.0, 247.1 -> 201.6
     - 67.4, 73.9
     - 37.8, 32.0
   * - class after remarking, bits 27:24
     - 200.4 to 256.2 -> 119.4 to 181.7
     - 51.8 to 61.1
     - 33.8 to 54.9

Hold at the changed endpoints was 26.0 to 62.4 ps before and rose, since each new path passes a spare gate.
The whole packer in the flow's constraints: setup +85.2 ps at SS, hold +6.8 ps at FF, no slew over 100 ps, no
route violation.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup at SS, ``func``
     - Hold at FF
     - Frozen against C0
   * - ``fp_packer_c1``
     - SIGNOFF PASS, 28 checks, equivalence with the resynthesized C1 RTL
     - +130.9 ps
     - +5.5 ps
     - base layers kept, 0 cells changed, 48 nets rerouted
   * - ``fernleaf_pol_c1``
     - SIGNOFF FAIL on frozen alone (29 checks passed), then OPEN with the row below
     - +114.9 ps
     - +5.6 ps
     - not compared, see below

Sign-off's frozen check at ``fernleaf_pol_c1`` stopped with "frozen.start is the final layout itself". C1 leaves
the top's layout as C0 made it, and its final DEF is C0's byte for byte, so the locked start and the final
layout are one file's contents. The check cannot serve this stepping. It is listed in signoff/pending with a
reason starting ``tool:``, with the release bar that it holds open, and ``make check-c1-top`` stands in: it
compares the two DEFs and refuses a copy with one cell moved 54 nm. Every other check of the top passed, the
levels check on the packer's C1 run and the policers' C0 run included.

``make bench-c1`` ran the top's run list on the C1 RTL with the model and bench switched: 10 of 10 passed, and
six runs reached entries with drop and remark both set (8,225 descriptors in ``test=workload``, 1,584 in
``hazard``, 457 in ``apb``, 3,312 in ``reset``, 1,205 in ``color3``, 1 in ``handshake``). ``make bench-c1-bad``
failed the C1 bench on the released lane and the released bench on the C1 lane at edge 15045 (bits 20, 25 to
27 and the CRC), and a C1 bench whose class table sets no drop flag on its both-flag goal. With the switch off,
the released run list gave byte-identical logs with the model and bench before and after the switch was added,
at 0.909 and 0.833 ns.

Released configurations
-----------------------

The ECO stage's rework (its pin-column blockage moved to a file of its own, a named start database and repair
cells named apart) reran B0 at all three levels: the final DEF, GDS, routed DEF, SPEF and the timing views at
SS, TT and FF of every level have the same sha256 as before. No A0 or 1.2 GHz stage's inputs changed, so make
reran none of them, and their final DEF, GDS and synthesized netlists keep their sha256. The release run from a
clean clone rebuilds all of them from the sources (run record *Release 1.3*).

Not run
-------

The layout pictures show the spares as ordinary cells, since the layout viewer highlights only in its window;
``make spare-maps`` (added after this record) draws each level's clusters apart from the same final DEFs
(Fernleaf-POL integration notes, Spares and steppings C0 and C1).
The C1 levels have no own layout checks of their own beyond sign-off and the mapping's acceptance, because C1
changes no cell. The packer's hold at FF stays the thinnest figure (+5.4 ps in C0, +5.5 ps in C1).
