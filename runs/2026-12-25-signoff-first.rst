First whole sign-off runs
=========================

Each level was run through the whole sign-off command on its routed layout, in both modes at SS and FF,
partitions first. The packer passed. The policer and the top failed on the checks below, and the
configuration items among them were listed in the configurations afterwards, without a new run.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Failed checks
   * - ``fp_packer``
     - SIGNOFF PASS, 26 passed
     - none (structure after listing the unused bus bits)
   * - ``fp_policer``
     - SIGNOFF FAIL, 25 passed, then OPEN
     - structure, ir, record, then ir alone
   * - ``fernleaf_pol``
     - SIGNOFF FAIL, 25 passed, then 28 passed
     - structure, crossings, ir, levels and record, then levels (the policer has not passed) and record

The policer was run again after sign-off was given the memory view without its placeholder power tables. Every
check then passed but the drop on VSS, which did not move (0.539%), because its worst point is a clock buffer
and not a memory. Its power fell to 25.1 mW. The drop stays open in the pending list, so that run ends OPEN.

The top was run again with its crossings and unused pins listed and the memory view without placeholder power.
Its power fell from 301.7 mW to 112.2 mW, and its static drop then passed, still fed over every M9 strap rather
than from the bump sites. Every check passed but levels, which waits for the policer, and record.

The packer's figures, from its recorded run: setup slack +127.8 ps, hold slack +6.9 ps, power 5.32 mW,
cell area 1,823 um2, wire length 45,398 um.

Failures
--------

The packer's and the policer's structure checks found the configuration bus bits that their registers do not
use (read data 31:8 tied to 0 and write data 31:8 unread in the packer, write data 31:25 unread in the
policer). The top's found ``apb_paddr[1:0]`` and ``apb_penable`` unread, which the interface allows. These are
now listed under ``[[allow]]`` with their reasons. The top's crossings check found the handshake's
synchronizers, the bridge's operands and results and the packer's tied read-data bits unlisted. They are now
listed.

The static drop fails on power, and it is the open design item:

::

    fp_policer    fail drop/VSS: 0.53957 % (at most 0.5), 3.78 mV at sram_clock_buffer7386 (116.694, 34.02)
    fernleaf_pol  fail drop/VDD: 3.8414 % (at most 2.5), 26.9 mV at u_pol0 (137.214, 59.757)
    fernleaf_pol  fail drop/VSS: 3.4464 % (at most 2.5), 24.1 mV at u_pol0 (137.214, 59.373)

The policer's worst point is a memory clock buffer at the top of the memory row on the east side, where the M5
and M6 straps over the memories carry the current of the cells in the pin channels. The top's worst point is
on the east edge of policer 0, where the top's M7 to M9 grid meets the partition's M6 straps. The top was fed
over all its M9 straps, not yet from the bump sites that the specification gives, so the figure there is not
yet the one that counts.

Not run
-------

Flat timing across the levels, the project's own scripts for the scan shift, the four-state check of control
outputs, the clock-pin slew at every tree pin, and the targets that sign-off does not measure. The memory
timing rests on the kit's single-corner model with a 10% derate.
