Fernleaf-POL integration notes
==============================

Fernleaf-POL is delivered as one hardened top, ``fernleaf_pol``, which holds four copies of the hardened policer
partition and one packer partition. The chip places it as a strip between the ACL stage to the north and the
fabric header builder to the south. What the block does at its ports is in the Fernleaf-POL interface, and its
structure in the Fernleaf-POL specification.

Placement and pins
------------------

Descriptor pins lie on the east half of the north edge and extension-word pins on the west half of the south
edge. ``clk`` and ``rst_n`` enter at the middle of the north edge. APB, ``pclk``, ``presetn`` and the scan pins lie
on the west edge. Signals use M1 to M7 inside the block, and M7 runs north to south only. M8 and M9 carry power.

Timing at the boundary
----------------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
   * - ``desc*``
     - ``clk``
     - input delay up to 410 ps
   * - ``ext*``
     - ``clk``
     - output delay up to 455 ps
   * - ``apb_*``
     - ``pclk``
     - 2.5 ns each way
   * - ``scan_*``
     - shift clock, 10 ns
     - 4.0 ns each way

Budgets count from the mean clock arrival at the block's port registers, which sit beside the pins. Drivers
are taken as BUFx2 and loads as 4 fF. ``rst_n`` and ``presetn`` are asynchronous at the pins and are synchronized
inside. ``scan_en`` must be 0 in functional operation.

Clocks and resets
-----------------

``clk`` runs at 1.1 GHz and ``pclk`` at 200 MHz with no phase relation. In scan shift both run at 100 MHz. The
minimum lengths of ``rst_n`` (32 ``clk`` cycles and 4 ``pclk`` cycles) and of ``presetn`` (8 ``pclk`` cycles,
with ``clk`` running) are conditions on the chip's reset controller. The SRAMs keep their contents through
``rst_n``, and software writes every meter before use.

Power
-----

The block's grid ends in M9 straps. Its static drop of 2.5% at the top level rests on bumps on a 50 um grid per
rail, centred on the block, VSS 25 um east of VDD along the rows, with each feed under a 16 um pad on M9. The chip's bump plan must give at
least this, or the drop figure does not hold. Each partition adds at most 0.5%, within the 3% per rail of the
statement of work. Each of the 32 SRAMs is counted at 2.0 mW.

Views and revisions
-------------------

``make handoff`` writes the views of both revisions into build/handoff, one folder for each revision and level:
the routed database, GDS, DEF, abstract LEF, parasitics, a netlist without fill, tap and decap cells, Liberty at
SS, TT and FF, and the mode constraints. A0 is the routed database of each level. B0 is the ECO of the late change on it, with
hold buffers added and every A0 cell, pin and clock tree unchanged, so the two share their abstracts and pin
positions. The constraints source the level's base file and the budget helpers of the sign-off installation
(/opt/signoff/sdc.tcl), which a chip flow must provide or replace by fixed delays from the table above.
