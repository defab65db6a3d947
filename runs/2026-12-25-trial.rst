Trial netlist, all levels placed
================================

Every level was synthesized at full size and placed on its floorplan, with scan flops swapped in after the
floorplan, chains stitched after the first global placement, and design and timing repair before legal
placement. Timing is read at SS in ``func`` with ideal clocks, 5% derates and 30 ps of setup uncertainty.

First synthesis
---------------

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - Cells
     - Registers
     - SLVT
   * - ``fp_policer``, 16 profiles
     - 24,000
     - 26,684
     - 6,497
     - 5.3%
   * - ``fp_policer``, 8 profiles
     - 24,000
     - 24,489
     - 5,785
     - 4.7%
   * - ``fp_packer``
     - 18,000
     - 8,245
     - 3,566
     - 0.2%
   * - ``fernleaf_pol``
     - 8,000
     - 3,165
     - 1,331
     - 0%

The policer's profile table decided its size. The same RTL synthesized with 8, 12 and 16 profiles gave
24,489, 25,310 and 26,684 cells, about 274 cells a profile, so 8 profiles bring the partition nearest its
estimate and the table was set to 8. The packer and the top come out far below their estimates. Their
function needs no more logic, and none was added. The packer grew from 7,265 to 8,245 cells when the tag
and class-table entries began to travel with each descriptor (see Fixes).

Placement
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Utilization
     - Placed cells
     - WNS
     - TNS
   * - ``fp_policer``
     - 132.7 x 99.4
     - 53.2% (target 53%)
     - 32,154
     - +52.7 ps
     - 0
   * - ``fp_packer``
     - 48.6 x 68.0
     - 57.9% (target 58%)
     - 9,709
     - +124.2 ps
     - 0
   * - ``fernleaf_pol``
     - 634.7 x 122.0
     - 75.4% with the partitions
     - 11,793
     - +49.4 ps
     - 0

The policer's worst path is the loop from W back to W, through the token select and the sums of the
committed bucket:

::

    Startpoint: u_pipe0.u_loop.tc[0]$_DFF_P_
    Endpoint: u_pipe0.u_loop.tc[23]$_DFF_P_
         5    4.0   54.7   76.0   76.0 v u_pipe0.u_loop.tc[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
         5    3.4   25.0   49.9  125.9 v _27183_/Y (OA22x2_ASAP7_75t_L)
         ...
                                  52.7   slack (MET)

The next paths are the refill product from the elapsed ticks into stage P and the age read into stage D,
each within 10 ps of the loop. At the top the worst paths run from ``scan_en`` and ``scan_in`` across the
strip to the partitions' pins, which the flow times at the functional period so that shift paths get hold
repair.

Fixes
-----

- The first trial of the loop built its three-input sums as ripple chains and met by 1 ps in synthesis.
  Stage L now precomputes refill minus burst and refill minus length, so the loop adds only the tokens.
- The packer read the class table and tag at n + 13, so a write reached descriptors taken up to seven
  edges before the transfer started. The bench's ``apb`` and ``reset`` runs caught it. The entries now
  enter the delay line with the descriptor at n + 3.
- A serial reset tree reset the partitions at e + 5, one edge later than the specification, so a dropped
  descriptor taken at e - 5 still wrote its meter. The partition reset registers now load beside the
  top's own.
- After the change to 8 profiles the policer core was left at 49.5%. It was resized from the new placed
  area to 53.2%, and the packer, at 64.6% after its table change, to 57.9%.

Not checked in this run
-----------------------

Clock trees, routing, parasitics, the fast corner, hold and the shift mode's timing at sign-off were not
run. The SRAM timing is the kit's single-corner model with a 10% derate, so every figure that rests on it
is an estimate.
