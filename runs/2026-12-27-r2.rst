Derivative R2
=============

R2 is C1's design in the two-row outline (specification, Derivative R2): C1's partitions as they stand and
C0's netlist of the top, laid out again by ``make r2`` with the strip's stages and the settings of
flow/settings/fernleaf_pol_r2.tcl. The layout was built first at 8 threads from commit ``2c214fb`` and again
at 4 threads after the checks' commits, and every DEF, GDS, SPEF and view of the two builds has the same sha256.
The sign-off figures come from the whole ``--record`` run of commit ``75a6550``, and the own checks' from
``make r2-checks`` on the same layout.

Floorplan
---------

The die is 348.732 x 232.200 um (80,975.6 um2, 1.50:1), 99.6% of the 81,334 um2 goal. Placement left the top's
cells in the spine, the north and south bands, the channel between the columns of policers and the west column
(doc/images/fernleaf_pol_place_r2.png). The packer's feed registers went to the spine's west half, between the
input registers and the packer, rather than to the north band that the plan had routed their inputs over.

Placed timing at SS with 5% derates, 30 ps of setup uncertainty and the scan flops in was +59.8 ps in the
flow's own mode, on ``scan_en`` from the west edge to ``u_pack/scan_en`` at speed, which neither sign-off mode
asks (``func`` holds it low and ``shift`` runs at 10 ns). The strip's top read +96.9 ps at the same stage. The
own estimate of the static drop on the placed floorplan (``make placed-drop-strip``, ``make placed-drop-r2``)
read:

.. list-table::
   :header-rows: 1

   * - Placed top
     - Bumps, VDD and VSS
     - Feed points
     - VDD
     - VSS
   * - strip (A0)
     - 39, 36
     - 867, 816
     - 0.666%
     - 0.679%
   * - R2, M8 and M9 every 5.4 um
     - 35, 30
     - 1,615, 1,445
     - 0.465%
     - 0.483%

The estimate reads the strip's final layout at 0.636% against sign-off's 2.259%, so it only compares the two
grids. R2's grid was kept, since it reads below the strip's on both rails.

Global route ended without overflow (the router's own passes cleared 12 tracks of overflow on 12 edges on the
way). The congestion map (doc/images/fernleaf_pol_congestion_r2.png) is warmest in the channel between the
packer and ``u_pol2``, where the configuration bus and scan run south to the far policers, and along the
south band at ``u_pol2``. ``make channel-tracks`` and ``make channel-tracks-r2`` counted nets whose global
routes cross a line across each channel, every 5 um:

.. list-table::
   :header-rows: 1

   * - Channel
     - Busiest point
     - Tracks of M2, M4, M6 (free)
     - Nets
     - Use of free tracks
   * - strip, north band
     - x = 60 um (the packer's north-east corner)
     - 675 (610)
     - 329
     - 54%
   * - R2, spine
     - x = 65 um (its west end)
     - 675 (610)
     - 202
     - 33%
   * - R2, north band
     - x = 215 um
     - 675 (612)
     - 188
     - 31%

At global route, setup was +82.9 ps at SS (flow) and +94.3 ps (``func``), hold +5.2 ps at FF, and boundary
skew at most 16.5 ps at SS and 25.5 ps at FF, so detailed routing followed. It left no violation.

Routing, spares and repair
--------------------------

.. code-block:: text

   drt      setup SS 119.8 ps (flow), hold SS, FF 18.7 ps, 0.7 ps, violations 0
   spares   grid 13 x 9 points of 26.66 x 25.56 um, 57 clusters of 1 sets
            521 cells, 57.77 um2 (tie 57, inv 57, buf 57, nand 57, nor 57, ao 57, aoi 57, xor 57, xnor 57, flop 8)
   eco      start  hold FF -0.1 ps; after  hold FF 7.2 ps; 56 cells added, 0 resized, 112 nets rerouted
   final    setup SS 120.1 ps, hold SS, FF 24.7 ps, 6.8 ps (flow), clock slew 68.8 ps, violations 0

The routed flow left +0.7 ps of hold at FF in the flow's constraints, and the spares' tie nets and leaf-net flops
took it to -0.1 ps. The repair round of 56 hold cells (``r2_*``) restored +7.2 ps, as C0's round does on the
strip.

Sign-off
--------

``signoff run signoff/fernleaf_pol_r2.toml --record``: SIGNOFF PASS, 29 passed, not applicable frozen, antenna,
rebuilt, faults and record (runs/excerpts/r2/fernleaf_pol_r2.txt).

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD at the 1615 points of power.sources; VSS at the 1445 points
   PASS  drc          3 of 3 items passed
   PASS  levels       2 of 2 items passed
   SIGNOFF PASS fernleaf_pol_r2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

R2 against C1's strip
---------------------

The strip's figures are the C1 top's sign-off run and the own checks of C0, whose top layout C1's is.

.. list-table::
   :header-rows: 1

   * - Figure
     - R2
     - C1's strip
   * - die, aspect
     - 348.732 x 232.200 um, 80,975.6 um2, 1.50:1
     - 634.716 x 122.040 um, 77,460.7 um2, 5.20:1
   * - busiest channel, nets on free tracks
     - spine 202 of 610, north band 188 of 612
     - north band 329 of 610
   * - global-route overflow
     - 0
     - 0
   * - setup at SS, ``func`` (sign-off)
     - +117.6 ps, at ``ext0_data[68]`` from the output register
     - +114.9 ps
   * - hold at FF, both modes (sign-off)
     - +4.9 ps
     - +5.6 ps
   * - boundary skew, SS and FF
     - 24.5 ps (``u_pack``), 29.1 ps (``u_pack``)
     - 22.9 ps
   * - clock slew, every tree pin
     - top 68.8 ps (``clk``), policer 76.9 ps, packer 65.5 ps
     - top 77.7 ps, policer 76.9 ps, packer 65.5 ps
   * - static drop, VDD and VSS
     - 1.46%, 1.31%
     - 2.26%, 1.86%
   * - bumps, VDD and VSS
     - 35, 30
     - 39, 36
   * - power
     - 112.6 mW
     - 112.5 mW
   * - top cells with spares, without
     - 9,907, 9,386
     - 9,658, 9,118
   * - spares
     - 57 clusters, 521 cells, 57.8 um2 (4.6%), 8 flops, 18.52 um at most
     - 58 clusters, 540 cells, 62.4 um2 (4.9%), 18 flops, 18.13 um
   * - SLVT share, top and chip
     - 7.1%, 5.4%
     - 7.6%, 5.5%
   * - hold buffers, top and chip
     - 3.6%, 2.7%
     - 5.6%, 2.8%
   * - flat timing, setup at SS and hold at FF
     - +46.9 ps, +5.9 ps (at ``apb_paddr[2]``)
     - +46.9 ps, +6.0 ps
   * - latency, throughput
     - 17 cycles, 100%
     - 17 cycles, 100%

The flat setup figure is the policer's own refill path in both. The boundary skew at FF is the packer's: its
clock pin buffer (24 ps at SS of the 21 ps wanted) is chosen at SS and delays the pin relatively more at FF,
where the packer's registers see the clock 234 to 242 ps after the port against the top's 210 to 229 ps.

Own checks
----------

``make r2-checks`` passed every check: the partition check (88 items) and its four faulty cases, the floorplan
and layout outline checks with their three faulty cases each (the 12.96 um spine among them), the bump feed
points and a moved one refused, spare distance 18.52 um with the cluster taken out whose cells lie farthest from the next refused at 43.79 um,
scan shift through 4, 2 and 21 chains, the reset check at every level, the layout checks at every level and for
the chip, clock slew in 18 sessions, flat timing in both modes at SS and FF, boundary skew, and the workload.

Not run or not met
------------------

- The hand-off views of ``r2`` were written once by scripts/handoff.sh (46 files) outside a release.
- Boundary skew at FF is 29.1 ps, within the 40 ps limit and just under the 30 ps margin.
- Hold at FF at sign-off is +4.9 ps, under the flow's 5 ps repair margin, as at the strip's A0 top.
- The packer's feed inputs run along the spine, not over the north band as the plan had them. The spine's count
  stays below the strip's north band, so no fence was tried.
