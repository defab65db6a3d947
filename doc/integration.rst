Fernleaf-POL integration notes
==============================

Fernleaf-POL is delivered as one hardened top, ``fernleaf_pol``, which holds four copies of the hardened policer
partition ``fp_policer`` and one packer partition ``fp_packer``. The chip places it as a strip between the ACL
stage to the north and the fabric header builder to the south. What the block does at its ports is given in the
Fernleaf-POL interface and its structure in the Fernleaf-POL specification.

The A0 figures below come from the whole sign-off runs recorded in the run record *Sign-off at every level*, with
the figures of commits ``f46673f`` (policer) and ``ed40158`` (packer), whose layouts are unchanged since, and
the top's and every B0 figure from the whole runs of commit ``28a184d``, recorded in the run record *Closure of
A0 and B0*. Pins, outlines and obstructions were read from the
final DEF and the abstract LEF of each level, which those runs signed off. Power, static drop and every slack that
involves the memories rest on the kit's single-corner SRAM model and are estimates.

Outline
-------

Every level is a rectangle with its origin at the south-west corner. The partitions are placed unrotated (``N``)
in the top, each with a halo of 1.08 um on every side.

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Die (um)
     - Die area (um2)
     - Core (um)
     - Lower-left corner in the top (um)
   * - ``fernleaf_pol``
     - the block
     - 634.716 x 122.040
     - 77,460.7
     - 632.556 x 119.880, from (1.080, 1.080)
     - ``-``
   * - ``fp_packer``
     - ``u_pack``
     - 48.600 x 68.040
     - 3,306.7
     - 46.440 x 64.800, from (1.080, 2.160)
     - (12.096, 41.040)
   * - ``fp_policer``
     - ``u_pol0`` to ``u_pol3``
     - 132.732 x 99.360
     - 13,188.3
     - 130.572 x 96.120, from (1.080, 2.160)
     - (70.848, 10.800), (213.840, 10.800), (356.832, 10.800), (499.824, 10.800)

From west to east the top holds its west region (x up to 12.1 um), the packer, and policers 0 to 3, with
channels of 10.15 um west of policer 0 and 10.26 um between the policers. The policers span y = 10.80 to
110.16 um, which leaves a south band of 10.80 um and a north band of 11.88 um. The packer's north edge (y =
109.08 um) is aligned to within the 2.16 um corner grid of the policers' north edges, and its south edge stands at
y = 41.04 um.

Pins
----

Signal pins sit on the die edge. Pins on the north and south edges are M5 shapes of 0.024 x 0.216 um, and pins on
the west edge are M4 shapes of 0.216 x 0.024 um. The east edge has no pins. Positions are the pin centres, along
the edge from the die's south-west corner. The order and spread of each group are set by the pin placement of
each level in flow/settings/, on a pitch of 0.096 um.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Edge, layer
     - Position (um)
   * - core clock and reset
     - ``clk``, ``rst_n``
     - north, M5
     - x = 316.764 and 316.956
   * - descriptor fields for the packer
     - ``desc0_data[71:0]``, ``desc1_data[71:0]``
     - north, M5
     - x = 318.348 to 340.380
   * - valid, length and input color
     - ``desc0_vld``, ``desc1_vld``, ``descN_data[87:72]``
     - north, M5
     - x = 341.340 to 346.380
   * - meter 0 enable and index
     - ``descN_data[97:88]``
     - north, M5
     - x = 347.340 to 350.364
   * - meter 1 enable and index
     - ``descN_data[107:98]``
     - north, M5
     - x = 351.372 to 354.348
   * - meter 2 enable and index
     - ``descN_data[117:108]``
     - north, M5
     - x = 421.692 to 424.716, above policer 2
   * - meter 3 enable and index
     - ``descN_data[127:118]``
     - north, M5
     - x = 564.684 to 567.708, above policer 3
   * - extension words, pipe 0
     - ``ext0_vld``, ``ext0_data[127:0]``
     - south, M5
     - x = 14.076 to 110.844
   * - extension words, pipe 1
     - ``ext1_vld``, ``ext1_data[127:0]``
     - south, M5
     - x = 112.860 to 197.196
   * - scan inputs
     - ``scan_en``, ``scan_in[20:0]``
     - west, M4
     - y = 1.980 to 7.980
   * - scan outputs
     - ``scan_out[20:0]``
     - west, M4
     - y = 8.508 to 12.492
   * - APB reset and clock
     - ``presetn``, ``pclk``
     - west, M4
     - y = 13.980 and 15.996
   * - APB
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``, ``apb_prdata``,
       ``apb_pready``, ``apb_pslverr``
     - west, M4
     - y = 19.980 to 60.012
   * - supplies
     - ``VDD``, ``VSS``
     - top face, M9
     - see Power

The two pipes' descriptor bits alternate along the north edge, so the closest signal pins there are 0.144 um
apart. On the west edge they are at least 0.192 um apart. The partitions' pins face the top only, and are listed
for the views of each partition.

.. list-table::
   :header-rows: 1

   * - Level
     - Edge, layer
     - Ports, west to east (x in um)
   * - ``fp_policer``
     - north, M5
     - pipe 0 (``out0_color``, ``pipe0_color``, ``pipe0_len``, ``pipe0_idx``, ``pipe0_vld``) 7.980 to 53.100,
       ``stamp`` 55.740 to 63.708, ``clk`` 65.052, ``rst_n`` 67.692, pipe 1 79.644 to 124.764
   * - ``fp_policer``
     - south, M5
     - ``cfg_ack``, ``cfg_err``, ``cfg_rdata`` 31.452 to 37.404, ``cfg_req``, ``cfg_write``, ``cfg_addr``,
       ``cfg_wdata``, ``scan_en`` 62.988 to 69.372, ``scan_in[3:0]``, ``scan_out[3:0]`` 94.956 to 101.340
   * - ``fp_policer``
     - supplies, M6
     - ``VDD`` and ``VSS``, 18 horizontal straps each
   * - ``fp_packer``
     - north, M5
     - ``ext0_*`` and ``ext1_*`` 0.780 to 25.788, ``clk`` 26.220, ``rst_n`` 26.412, ``pipeN_vld``,
       ``pipeN_info``, ``pipeN_mcolor`` 26.796 to 47.820
   * - ``fp_packer``
     - south, M5
     - configuration port 1.980 to 40.620, ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]`` 41.580 to 46.620
   * - ``fp_packer``
     - supplies, M6
     - ``VDD`` and ``VSS``, 12 horizontal straps each

Clock entry points
------------------

``clk`` enters at the middle of the north edge and ``pclk`` on the west edge. The top's tree delivers ``clk`` to
every partition pin early by the clock latency of that partition's port registers, so the block presents one
insertion delay for each clock. The chip's clock tree must deliver each clock to its pin early by this delay, so that the block's port
registers see the edge together with the chip registers they exchange data with. The port budgets count from that
mean arrival.

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Port registers
     - Mean arrival at SS
     - at TT
     - at FF
   * - ``clk``
     - north, M5, x = 316.764 um
     - 519
     - 442.4 ps
     - 317.2 ps
     - 244.6 ps
   * - ``pclk``
     - west, M4, y = 15.996 um
     - 82
     - 127.6 ps
     - 87.2 ps
     - 65.0 ps

These are sign-off's own figures (its extraction, both modes alike) from the top's A0 run of commit ``28a184d``.
The B0 run of the same commit gives the same ``clk`` figures and 127.7 ps, 87.2 ps and 65.0 ps for ``pclk``. At
every corner and in both revisions, the port registers of ``clk`` lie within 15.2 ps of their mean and those of
``pclk`` within 3.5 ps. The flow's final-stage report of the same A0 layout, with the flow's own extraction and
over all of the top's ``clk`` registers, gives a mean of 429.5 ps at SS (420.1 to 445.9 ps) and 235.4 ps at FF
(227.2 to 248.5 ps).

Every input of the block, clocks included, was timed with a ``BUFx2_ASAP7_75t_R`` driving it. Clock paths inside
the block are held to 100 ps of transition.

Port budgets
------------

The budgets are the constraints of the top, constraints/fernleaf_pol.sdc, read in each mode through its mode
file. Each budget counts from the mean arrival of its clock at the block's port registers, the reference that
sign-off uses for port budgets (``signoff help timing``). In terms of the edge at the block's pin, a budget
therefore moves by the insertion delay of the corner. An input with 410 ps outside the block must arrive within
852 ps of the ``clk`` edge at the pin at SS and 655 ps at FF, and with a minimum delay of 0 it must not change
before 442 ps (SS) or 245 ps (FF) after that edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block in ``func`` (max)
     - Outside the block in ``shift`` (max)
     - Minimum
   * - ``desc0_*``, ``desc1_*`` (inputs)
     - ``clk``
     - 410 ps
     - 410 ps
     - 0
   * - ``ext0_*``, ``ext1_*`` (outputs)
     - ``clk``
     - 455 ps
     - 455 ps
     - 0
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata`` (inputs)
     - ``pclk``
     - 2.5 ns
     - 2.5 ns
     - 0
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr`` (outputs)
     - ``pclk``
     - 2.5 ns
     - 2.5 ns
     - 0
   * - ``scan_en``, ``scan_in[19:0]``, ``scan_out[19:0]``
     - ``clk``
     - 100 ps
     - 4.0 ns
     - 0
   * - ``scan_en``, ``scan_in[20]``, ``scan_out[20]``
     - ``pclk``
     - 100 ps
     - 4.0 ns
     - 0
   * - ``rst_n``
     - none
     - 909 ps from the pin to its synchronizer
     - 909 ps
     - no hold check
   * - ``presetn``
     - none
     - 5.0 ns from the pin to its synchronizer
     - 5.0 ns
     - no hold check

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``pclk``
     - Case analysis
   * - ``func``
     - 909 ps
     - 5.0 ns, asynchronous to ``clk``
     - ``scan_en`` = 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - ``scan_en`` = 1

Both modes use 30 ps of setup uncertainty, 5 ps of hold uncertainty (10 ps in B0), derates of 5% early and late
on cells and nets (10% on the memories), a ``BUFx2_ASAP7_75t_R`` at every input and 4 fF on every output. The
100 ps budget of the scan pins in ``func`` only keeps them constrained, since they carry nothing outside shift.
``scan_en`` must be held at 0 in functional operation. ``rst_n`` and ``presetn`` are asynchronous at the pins and
are bounded only to the first stage of their synchronizers. Between ``clk`` and ``pclk`` the only crossings are
inside the block.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The project's own mode files place the budgets against the mean clock arrival with a script of the sign-off
installation, which a chip flow does not have. The hand-off views carry stand-alone constraints instead, one file
for each level, revision, mode and corner (SS, TT and FF), which read no other file. Port delays count from the
edge of each clock at the block's own clock port (``clk``, ``pclk``), with the clock propagated through the
block's tree from that port. Each delay is the budget above plus the block's insertion delay to the register
nearest the tree's mean clock arrival. The early arrival applies to input minimum and output maximum delays, and
the late arrival to input maximum and output minimum delays.

Output delays also contain the clock reconvergence credit of the port's worst path against that register, 8.5 to
44.7 ps at SS at the top, because the project's budgets count from a register inside the block and the timer
credits the common clock path. A capture register outside the block would not get that credit, so the output
budgets are optimistic by that much. With the stand-alone files the setup and hold slack of every port equals that
of the project's constraints to 1 ps, which ``make handoff`` checks at every corner in both modes, and a file with
one delay changed is refused.

Resets
------

Both resets are active low and asynchronous at the pins. ``rst_n`` is synchronized in ``clk`` and ``presetn`` in
``pclk``, each by two stages, and every flop then resets synchronously. The minimum lengths are conditions on the
chip's reset controller (Fernleaf-POL interface, section Resets).

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clocks while asserted
     - Effect
   * - ``rst_n``
     - 32 ``clk`` cycles and 4 ``pclk`` cycles
     - ``clk`` and ``pclk`` running
     - resets every register of the ``clk`` domain. Meters keep their SRAM words and are taken as not updated
       (E = 4095 at the next update), and the time stamp restarts from 0
   * - ``presetn``
     - 8 ``pclk`` cycles and 4 ``clk`` cycles
     - ``pclk`` and ``clk`` running
     - resets the APB bridge only. Traffic and the ``clk`` domain carry on

With edge e the first ``clk`` edge that samples ``rst_n`` low and edge r the first that samples it high, a
descriptor taken at e - 14 or earlier is delivered, one taken from e - 13 to r + 2 is dropped, and one taken at
r + 3 or later is processed normally. An APB transfer whose setup phase comes at least 8 ``pclk`` cycles, and at
least 4 ``clk`` cycles plus 4 ``pclk`` cycles, after ``rst_n`` rises is served normally, and one in the first
``pclk`` cycle after the rise ends with PSLVERR. After ``presetn`` rises, the first transfer is held until the
bridge leaves reset and is then served. Because ``rst_n`` does not clear the SRAMs, software must write every
meter with a bucket write before use. The Fernleaf-POL specification, section Reset tree, derives the minimum
lengths.

Power
-----

The block's supply pins are ``VDD`` and ``VSS`` on M9, 59 vertical straps of each net, 1.6 um wide, running from
y = 1.07 to 120.97 um. Each net's straps repeat every 10.8 um, ``VDD`` from x = 6.28 to 632.68 um and ``VSS``
from x = 3.08 to 629.48 um. The grid below them is as follows.

.. list-table::
   :header-rows: 1

   * - Layer
     - Top
     - Partitions
   * - M1, M2
     - rails along the rows
     - rails along the rows
   * - M5
     - straps 0.12 um wide every 5.4 um, outside the partitions
     - straps 0.12 um wide every 2.7 um
   * - M6
     - straps 0.288 um wide every 5.4 um, outside the partitions
     - straps 0.288 um wide every 5.4 um, horizontal, which are the partitions' supply pins
   * - M7
     - straps 0.544 um wide every 10.8 um, joined to the partitions' M6 straps
     - none
   * - M8
     - horizontal straps 1.6 um wide every 10.8 um
     - none
   * - M9
     - vertical straps 1.6 um wide every 10.8 um, the supply pins
     - none

The static drop of the top assumes that the chip feeds each rail from bumps on a 50 um grid centred on the die,
``VSS`` 25 um east of ``VDD`` along the rows, each bump with a 16 um pad landing on the M9 straps of its own net
beneath it. Sign-off feeds the top at points on those straps under each pad, 1 um apart, which gives 39 ``VDD``
bumps with 867 points and 36 ``VSS`` bumps with 816 points (scripts/bump_sources.py writes them into the top's
sign-off configuration from the final DEF). The chip's bump plan must give at least this, or the drop figures
below do not hold. Each partition is judged on its own with its M6 pins as ideal supplies. The figures are
sign-off's static drop at each level and are estimates.

.. list-table::
   :header-rows: 1

   * - Level
     - Limit
     - A0 ``VDD``
     - A0 ``VSS``
     - B0 ``VDD``
     - B0 ``VSS``
   * - ``fp_policer``
     - 0.5%
     - 0.322%
     - 0.365%
     - 0.323%
     - 0.365%
   * - ``fp_packer``
     - 0.5%
     - 0.221%
     - 0.212%
     - 0.223%
     - 0.213%
   * - ``fernleaf_pol``
     - 2.5%
     - 2.259%
     - 1.852%
     - 2.261%
     - 1.854%

The drops of the top and a partition add. On ``VDD``, the worse rail, they come to 2.58% in both revisions,
against the 3% per rail of the Fernleaf-POL specification, section Power. The power behind them is 112.2 mW for
the block in A0 and 112.3 mW in B0, at TT on the testbench's workload, with 25.12 mW for each policer and 5.32 mW
for the packer. Each of the 32 SRAMs is counted at 2.0 mW.

Blockages and keep-outs
-----------------------

The abstract LEF of the top obstructs its whole outline on M1 to M9, so the chip must route nothing over the block
below its pad layer. Inside, signals are routed on M2 to M7, with M7 running north to south only, and the grid
uses M1, M2 and M5 to M9 as listed under Power. The M9 straps are the block's supply pins and must be left free
for the bump pads. The block draws nothing above M9. The abstracts of the partitions obstruct M1 to M6 over their
outlines, which matters only to the top.

Scan
----

In scan shift (``scan_en`` = 1, both clocks at 100 MHz) every flop of the block lies on one of 21 chains, each
from ``scan_in[k]`` to ``scan_out[k]``. The chains are stitched by placement after the first global placement,
and the lengths below are those of each level's scan report for the signed-off layouts. Each stage of a chain
inverts, so a chain of odd length delivers the complement of the bit shifted in.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Chains at the block's ports
     - Clock
     - Length (flops)
   * - ``fp_policer``
     - 4
     - 4k to 4k + 3 for ``u_polk``
     - ``clk``
     - 1,447, 1,446, 1,446, 1,446
   * - ``fp_packer``
     - 2
     - 16 and 17
     - ``clk``
     - 1,783, 1,783
   * - ``fernleaf_pol``
     - 21 at its ports, 3 of its own
     - 18 and 19
     - ``clk``
     - 622, 621
   * - ``fernleaf_pol``
     -
     - 20
     - ``pclk``
     - 88

The top's own flops lie only on chains 18 to 20, and its chains 0 to 17 run through the partitions. No chain mixes
clocks or ends on a synchronizer's first stage. Shift through every chain of the routed netlists is checked by
``make scan-shift-all``.

Views and revisions
-------------------

``make handoff`` writes the views of both revisions into build/handoff, one folder for each revision and level:
the routed database, GDS (the top's with the partitions' layouts inside), DEF, abstract LEF, parasitics, a
netlist without fill, tap and decap cells, Liberty at SS, TT and FF, and stand-alone constraints of the ``func``
and ``shift`` modes at SS, TT and FF. A README and a manifest of sizes and checksums are written with them. One
extraction serves every corner, since the kit has one set of extraction rules. Each Liberty view is written in a session that loads its
corner alone, from constraints without a driving cell on the clock port, since with several corners loaded the
fast view would take the slow corner's clock-to-output and hide hold misses at the top. In the policer's A0
views of release 1.3 (part ``released``), the first entry of each clock-to-output table reads 302 to 429 ps at
SS and 160 to 219 ps at FF, over 84 arcs. Each B0 folder also holds the ECO's
scripts, constraints and input checksums. A0 is the routed database of each level. B0 is an ECO on it for the late
change of the Fernleaf-POL specification, section Late change, which adds hold buffers with every A0 cell, pin and
clock tree locked. The two revisions share their abstracts (the LEF files are identical) and pin positions.

.. list-table::
   :header-rows: 1

   * - Item
     - A0
     - B0
   * - hold uncertainty, both corners
     - 5 ps
     - 10 ps
   * - maximum transition on data nets (clock paths 100 ps in both)
     - 150 ps
     - 100 ps
   * - cells added (policer, packer, top)
     - none
     - 565, 192 and 125, that is 1.85%, 1.88% and 1.37% of the placed cells (sign-off's count)
   * - setup slack at SS, ``func``
     - +50.5, +127.8, +115.2 ps
     - +50.5, +127.8, +115.2 ps
   * - hold slack at FF
     - +4.1, +6.9, +3.9 ps
     - +6.7, +4.4, +7.5 ps
   * - power of the block
     - 112.2 mW
     - 112.3 mW
   * - pins, outline, clock tree, placement of A0 cells
     - as signed off
     - unchanged, checked by sign-off's frozen check

The B0 cells are hold buffers, and at the top also the repair of one net over 100 ps. The sign-off limits lock
``max_slew_ns`` at 0.150, and a revision's own configuration cannot override it. B0's 100 ps limit on every net
therefore binds through ``set_max_transition`` in the B0 constraints, which sign-off's electrical check reads.
The B0 configurations also name 10 ps of hold uncertainty for every clock, but sign-off judges each key by the
first matching entry, which is the limits' 5 ps, so the project's own check ``make check-b0-constraints`` holds
the 10 ps and the 100 ps in every B0 mode file.

Spares and steppings C0 and C1
------------------------------

C0 is B0 with spare clusters at every level, and C1 changes the packer in metal alone on C0 (Fernleaf-POL
specification, Spare cells and stepping C0, and Stepping C1). Both keep B0's pins, outline, abstracts and clock
entry points, and ``make handoff`` writes their views as the revisions ``c0`` and ``c1`` beside ``a0``, ``b0``
and ``1200``. C1's policers are C0's. An entry of the class table that sets both its drop and remark flags sends
a dropped descriptor with its class remarked in A0, B0, C0 and the 1.2 GHz grade, and with the remark flag 0 and
the class as received in C1 (Fernleaf-POL interface, Drop and remark in stepping C1). The 1.2 GHz grade has no
spares.

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Sets each
     - Spare flops
     - Spare area
     - Largest distance from a cell
   * - ``fp_policer``
     - 22, on a 6 x 4 grid of 21.8 x 24.0 um
     - 4
     - 20
     - 92.0 um2 (2.0%)
     - 18.8 um
   * - ``fp_packer``
     - 6, on a 2 x 3 grid of 23.2 x 21.6 um
     - 6
     - 1
     - 35.0 um2 (1.9%)
     - 16.0 um
   * - ``fernleaf_pol``
     - 58, on a 23 x 5 grid of 27.5 x 24.0 um, in the bands, the west region and the channels
     - 1
     - 18
     - 62.4 um2 (4.9%)
     - 18.1 um

Each cluster's cells are named ``spare_N_*`` with cluster number N, and ``spare_distance.rpt`` beside each
level's C0 layout lists every cluster's centre. The spare flops' clock pins sit on the leaf nets named in the
spare stage's report, and their data, scan input and enable are tied low. They are on no scan chain, so a
flop taken into use is not tested by scan. In C1, 16 of the packer's spares in clusters 1, 2 and 3 are in use.

The pictures below show the clusters of each level: standard cells light grey, SRAMs and partitions dark grey,
spare gates red, spare flops blue, and a red frame round each cluster. In the packer's C1 picture, the 16 spares
in use are green. ``make spare-maps`` draws them from each level's final DEF, the project's build of C0 and C1,
which equals the release 1.3 clean-clone layouts byte for byte (run record *Release 1.3*).

.. figure:: images/fp_policer_spares_c0.png

   Spare clusters of ``fp_policer`` in C0 (22 clusters, 812 spares, 20 flops).

.. figure:: images/fp_packer_spares_c0.png

   Spare clusters of ``fp_packer`` in C0 (6 clusters, 325 spares, 1 flop).

.. figure:: images/fp_packer_spares_c1.png

   ``fp_packer`` in C1: the 16 spares in use, in clusters 1, 2 and 3.

.. figure:: images/fernleaf_pol_spares_c0.png

   Spare clusters of ``fernleaf_pol`` in C0, in the bands, the west region and the channels (58 clusters, 540
   spares, 18 flops).

A later metal-only change follows C1. Its RTL change is a patch in eco/ applied to a copy that only the new
stepping's design descriptions name, so the released netlists stay as they are. The change is written as a
list of new gates, each with its spare kind, the flop whose data input it drives and its inputs, which name the
net at a flop's data input in the stepping below or another new gate. The spare mapping stage maps each gate
onto the nearest free spare of its kind, rewires it and routes only the changed nets, holding every other net's
wires. It fails on any negative slack at SS or FF in the flow's constraints with 10 ps of hold uncertainty, on
a net over 100 ps of transition, or on a route violation, and the list is then changed (a spare buffer against
slew or hold, another decomposition). The stepping's sign-off configuration holds the base layers of the
stepping below, and its equivalence check compares the mapped netlist with the resynthesized RTL. Each cluster
holds a buffer of every set, so buffers for hold are found beside every change.

1.2 GHz grade
-------------

The 1.2 GHz grade is a second implementation of the same RTL for the same slot, at a ``clk`` period of 0.833 ns,
with the B0 stepping's reliability figures from its first run. Its outline, partition outlines, pins, pin
sides, channels, bands, power pins, bump plan and keep-outs are those of the 1.1 GHz grade above, so the chip
can take either without a change of floorplan. Its figures come from the whole sign-off runs of commit
``4cf6983`` (run record *The 1.2 GHz grade*), which give SIGNOFF PASS at every level. The policer's memories are
clocked from its clock pin through a tap buffer, and its views carry the clock latency that results.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.1 GHz (A0)
     - 1.2 GHz
   * - ``clk`` period, hold uncertainty, maximum transition on data nets
     - 909 ps, 5 ps, 150 ps
     - 833 ps, 10 ps, 100 ps
   * - descriptor input, extension-word output budgets
     - 410 ps, 455 ps
     - 376 ps, 417 ps
   * - partition port budget, outside the partition
     - 450 ps
     - 412 ps
   * - ``clk`` mean arrival at the port registers, SS, TT, FF
     - 442.4, 317.2, 244.6 ps
     - 424.3, 307.1, 239.3 ps
   * - ``pclk`` mean arrival at the port registers, SS, TT, FF
     - 127.6, 87.2, 65.0 ps
     - 124.4, 86.1, 64.6 ps
   * - setup slack at SS, ``func`` (policer, packer, top)
     - +50.5, +127.8, +115.2 ps
     - +43.7, +89.6, +75.7 ps
   * - hold slack at FF
     - +4.1, +6.9, +3.9 ps
     - +5.9, +5.3, +8.1 ps
   * - cells at synthesis (sign-off's count)
     - 24,481, 8,245, 3,160
     - 25,274, 8,268, 3,166
   * - placed cells with buffers, taps aside (sign-off's count)
     - 29,959, 10,040, 8,982
     - 37,915, 11,464, 9,628
   * - hold buffers from the repair's lists, share of cell area (policer, packer, top, chip)
     - 1.3, 2.2, 5.1, 1.6%
     - 1.7, 3.9, 5.4, 2.1% (1,061, 906 and 834 cells)
   * - power of the block at TT on the workload (policer, packer)
     - 112.2 mW (25.12, 5.32 mW)
     - 122.6 mW (27.28, 5.78 mW)
   * - SRAM power, each
     - 2.0 mW
     - 2.19 mW
   * - static drop, ``VDD`` and ``VSS`` (policer, packer, top)
     - 0.322/0.365%, 0.221/0.212%, 2.259/1.852%
     - 0.288/0.360%, 0.278/0.220%, 2.457/2.012%

The ``clk`` port registers lie within 14.5 ps of their mean at SS in the grade, and those of ``pclk`` within
2.3 ps. On ``VDD`` the top's drop and a partition's come to 2.75% in the grade, within the 3% per rail. The
grade's hand-off views are written by ``make handoff`` into build/handoff/1200 with the same files as the
1.1 GHz grade, the constraints named ``LEVEL_1200_MODE_CORNER.sdc``.

Estimates and what was not checked
----------------------------------

- The SRAM's Liberty is the kit's single-corner model, derated by 10% at every corner. Every timing figure that
  touches the memories is an estimate, the policers' slacks among them.
- The memories' power is taken as the specification's 2.0 mW each, not from the model, so the power and all drop
  figures are estimates. Activity comes from a run without cell delays, which leaves out glitch power.
- The drop figures are static. They hold only with the bump plan given under Power.
- The kit has no antenna rules, so no antenna check was made.
- Nothing outside the block was checked with it: the chip's clock tree, its drivers and loads at the pins, and
  anything the chip places above M9.
- The output budgets of the hand-off constraints carry the clock reconvergence credit described under Hand-off
  constraints.

Derivative R2
-------------

Derivative R2 is the block for a slot of about 3:2 between the same neighbours, with the same edges for
descriptors, extension words, APB and scan, and the same ports, clocks, modes, resets, budgets and function as
stepping C1 (drop over remark). Its partitions are C1's, unchanged: the C0 policer and the C1 packer, with their
own figures above and in *Spares and steppings C0 and C1*. Only the top's layout is new. The figures of this
section come from R2's layout and its whole sign-off run of commit ``75a6550``, recorded in the run record
*Derivative R2*.

.. list-table::
   :header-rows: 1

   * - Instance
     - Master
     - Lower-left corner in the top (um)
     - Orientation
   * - ``u_pack``
     - ``fp_packer``
     - (12.096, 41.040)
     - ``N``
   * - ``u_pol0``, ``u_pol1``
     - ``fp_policer``
     - (70.848, 120.960), (213.840, 120.960)
     - ``FS`` (mirrored about the horizontal axis)
   * - ``u_pol2``, ``u_pol3``
     - ``fp_policer``
     - (70.848, 10.800), (213.840, 10.800)
     - ``N``

The die is 348.732 x 232.200 um (80,975.6 um2), its core 346.572 x 230.040 um from (1.080, 1.080). The policers
stand in two rows with a spine of 10.8 um between them, the north row mirrored so that the data pins of all
four face the spine, and the packer in a west column with its pin edge at the spine's west end. The pins keep
their edges and layers: descriptors on the east half of the north edge (x = 176.4 to 312.4 um), ``clk`` and
``rst_n`` at its middle (x = 173.8 um), extension words on the west half of the south edge (x = 14.1 to
172.4 um), and scan (y = 2.0 to 12.5 um), ``presetn``, ``pclk`` and APB (y = 123.0 to 169.0 um) on the west
edge. The final DEF gives every pin's place.

.. figure:: images/fernleaf_pol_final_r2.png

   R2's routed top: the packer in the west column below the west region, ``u_pol0`` and ``u_pol1`` mirrored north
   of the spine, ``u_pol2`` and ``u_pol3`` south of it (M6 to M9 hidden)

.. figure:: images/fernleaf_pol_spares_r2.png

   Spare clusters of R2's top, in the bands, the spine, the channels and the west column (57 clusters, 521
   spares, 8 flops).

The supply pins are ``VDD`` and ``VSS`` on M9, 64 vertical straps of each net, 1.6 um wide, every 5.4 um
(``VDD`` from x = 4.68 um, ``VSS`` from x = 2.08 um), over M8 straps every 5.4 um, half the strip's pitch; M5 to
M7 are as in the strip. On the chip's 50 um bump grid centred on the die, R2 gets 35 ``VDD`` bumps with 1,615
feed points and 30 ``VSS`` bumps with 1,445 points under their 16 um pads. The chip's bump plan must give at
least this. Sign-off's static drop of the top is then 1.46% on ``VDD`` and 1.31% on ``VSS``, against the
strip's 2.26% and 1.85%, at 112.5 mW.
