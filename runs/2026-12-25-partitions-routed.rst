Partitions routed
=================

Both partitions were taken from their legal placement through the clock tree, global and detailed routing and
fill to a final database, DEF, GDS and timing views at SS, TT and FF. Timing below is the flow's own, with
extracted parasitics after detailed routing, 5% derates and the specification's uncertainty. Latency is the
mean clock arrival at the registers and skew the spread of those arrivals, with memories and clock gates left
out.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Setup SS
     - Hold SS / FF
     - Latency SS / FF (skew)
     - Clock slew
     - Overflow / violations
     - Cells with taps
   * - ``fp_policer``
     - clock tree
     - +36.4 ps
     - +18.6 / +6.8 ps
     - 263 (9.3) / 139 (9.2) ps
     - 75.0 ps
     - ``-``
     - 32,778
   * - ``fp_policer``
     - global route
     - +43.0 ps
     - +22.9 / +9.5 ps
     - 263 (12.3) / 140 (12.8) ps
     - 75.0 ps
     - 0 edges
     - 33,322
   * - ``fp_policer``
     - detailed route
     - +46.6 ps
     - +22.2 / +8.3 ps
     - 242 (11.7) / 130 (10.5) ps
     - 75.3 ps
     - 0
     - 33,322
   * - ``fp_packer``
     - clock tree
     - +104.6 ps
     - +21.8 / +7.1 ps
     - 202 (15.8) / 107 (14.3) ps
     - 69.8 ps
     - ``-``
     - 10,490
   * - ``fp_packer``
     - global route
     - +106.0 ps
     - +20.3 / +8.3 ps
     - 198 (19.5) / 106 (16.3) ps
     - 72.0 ps
     - 0 edges
     - 10,641
   * - ``fp_packer``
     - detailed route
     - +117.7 ps
     - +20.6 / +7.3 ps
     - 187 (20.6) / 100 (15.3) ps
     - 65.4 ps
     - 0
     - 10,641

Memory clocks
-------------

With the memories on the register tree at its second level, their inputs had 0.5 to 16 ps of hold slack, below
the 15 ps that the specification asks for without delay cells. Their clock pins now leave the net before the
tree is built and return on a branch of their own from the root buffer's output: one BUFx12f trunk above the
middle of the memory row and one BUFx12f beside each memory. The memory inputs then had 30.0 ps of hold slack
before any repair, and no hold buffer drives a memory input. The stage stops if the figure falls below 15 ps.

Routing faults
--------------

Global routing with an adjustment of 0.25 on M6 overflowed 8 edges over the memories, where only M6 runs east
to west. An adjustment of 0.1 on M6 and 0.25 on M2 to M5 routes with no overflow. Detailed routing first left
1,446 violations beside the east memory of each pair, whose pin column lies on an M5 track, where the router
dropped vias next to the memory's own supply shapes. An M5 obstruction over the pin column, held only during
the route, brought this to 0.

Not run
-------

Sign-off's power and drop checks, the function and logic groups on the routed netlists, and the top's clock
tree and routing. The policer's equivalence is proved on its placed netlist in CI, not on the routed one,
whose tree stage resized and rebuffered logic. The memory timing rests on the kit's single-corner model.
