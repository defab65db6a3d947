Closure of A0 and B0
====================

Each finding of the reading of the first whole pass was fixed at its cause, the top was laid out again from
its clock tree, B0 was run again on it, and every level passed a whole sign-off run in both revisions with
``--record`` (commit ``28a184d``, recorded by ``3154924``). The partitions' layouts did not change: their final DEF and GDS are the
same files, byte for byte, as in the runs of *Sign-off at every level*.

Boundary skew
-------------

The packer's port registers saw the clock 38.9 ps before the top's registers beside them at SS. The tree
builder balances a partition's clock pin to the maximum clock tree path of its timing view, which is the latest
register of the partition's tree without derates: 173.8 ps for the packer and 227.0 ps for the policer at SS.
The port registers sit earlier, at a mean of 152.4 ps and 214.3 ps (153 to 162 ps in the top, with the top's
transition at the pin), so the tree delivered the packer's registers 21 ps early and the policers' 13 ps early.

Each partition's view session now also writes the latency of its port registers and that tree figure. After the
tree is built, the top's clock tree stage puts a buffer before each partition's clock pin, sized among the clock
buffers for the difference at SS, and keeps it only where it halves the error. The packer got one buffer (22.4
ps against 21.4 ps wanted). The smallest buffer delays a policer's pin by about 23 ps, twice its 12.7 ps, so the
policers keep their pins as before. The flow's own boundary figures now use the port registers' latency, not
the view's maximum path, which had shown 15.4 ps for the packer where flat timing read 38.9 ps.

Flat timing of the routed levels (``make boundary-skew``), worst skew between the registers on either side of
each boundary, in ps:

.. list-table::
   :header-rows: 1

   * - Boundary
     - A0 SS before
     - A0 SS after
     - A0 FF before
     - A0 FF after
     - B0 SS before
     - B0 SS after
     - B0 FF before
     - B0 FF after
   * - ``u_pack``
     - 38.9
     - 21.5
     - 15.0
     - 13.5
     - 39.0
     - 21.5
     - 15.1
     - 13.5
   * - ``u_pol0``
     - 20.4
     - 19.2
     - 9.2
     - 8.7
     - 20.4
     - 19.1
     - 9.2
     - 8.7
   * - ``u_pol1``
     - 20.2
     - 18.1
     - 18.4
     - 15.7
     - 20.1
     - 18.1
     - 18.4
     - 15.7
   * - ``u_pol2``
     - 26.4
     - 21.7
     - 11.2
     - 11.6
     - 26.4
     - 21.7
     - 11.2
     - 11.6
   * - ``u_pol3``
     - 10.1
     - 11.1
     - 9.6
     - 9.7
     - 10.1
     - 11.1
     - 9.6
     - 9.7

Every boundary is now within 30 ps at SS and FF in both revisions. The rest of each figure is the spread of the
top's own registers beside a partition (up to 25 ps at SS), which the tree's skew limit of 30 ps allows.

Across the boundaries, flat timing at SS gives a worst setup slack of +114.7 ps (before +126.4 ps) and at FF a
worst hold slack of +31.7 ps (before +25.9 ps). The setup figure is lower on a path that the change did not
touch: the configuration read data of ``u_pol3`` to the relay register ``u_relay.rdata_q[0]``, a long wire
across the top whose rebuffering came out differently in the new repair. The hold figure improved, since the
top's paths into the packer no longer meet registers clocked 21 ps early.

Other findings
--------------

- The outline at RTL freeze is a goal on die area at every level, and every run judges it.
- The B0 configurations name 10 ps of hold uncertainty for every clock and mode. Sign-off judges each key by the
  first matching entry, the included limits' 5 ps, so those entries do not bind: a copy of the packer's B0 mode
  files with 5 ps passed the sdc check, 22 of 22 items. ``make check-b0-constraints`` now holds 10 ps and 100 ps
  in every B0 mode file of each level, and refuses each level's A0 functional file.
- Flat timing fails when a level's sign-off report is absent, stale or lacks its figures. CI leaves it out, since
  CI makes no whole sign-off run.
- The hold-buffer share counts the cells in the lists that hold repair and the ECO write: 743, 499 and 727 cells
  in A0 (policer, packer, top), 1.6% of the chip's cell area, and 1,308, 691 and 852 in B0, 2.5%.
- Utilization is judged at placement within 1 point of the target: 53.2% and 57.9%, routed 54.4% and 61.2%
  (A0) and 54.7% and 61.6% (B0).
- The reset and preset runs of the bench start from random register and memory contents, in sign-off too.
  ``make bench-reset`` runs each at three seeds, and a copy of the RTL without the TICK register's reset is
  caught from random starts and missed from a zero start.
- The hand-off constraints stand alone, with the port delays as numbers per corner.
- The top's settings no longer leave their loop variable named ``corner`` behind, and the placement views set
  the corner after the settings.

Figures
-------

Whole sign-off runs of commit ``28a184d`` with ``--record``, each SIGNOFF PASS:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup at SS
     - Hold at FF
     - Drop (worse rail)
     - Power
     - Checks
   * - ``fp_policer``
     - +50.5 ps
     - +4.1 ps
     - 0.365% VSS
     - 25.12 mW
     - 28 passed, 6 not applicable
   * - ``fp_packer``
     - +127.8 ps
     - +6.9 ps
     - 0.221% VDD
     - 5.32 mW
     - 27 passed, 7 not applicable
   * - ``fernleaf_pol``
     - +115.2 ps (before +118.7)
     - +3.9 ps (before +9.2)
     - 2.259% VDD
     - 112.2 mW
     - 29 passed, 5 not applicable
   * - ``fp_policer_b0``
     - +50.5 ps
     - +6.7 ps
     - 0.365% VSS
     - 25.15 mW
     - 29 passed, 5 not applicable
   * - ``fp_packer_b0``
     - +127.8 ps
     - +4.4 ps
     - 0.223% VDD
     - 5.35 mW
     - 28 passed, 6 not applicable
   * - ``fernleaf_pol_b0``
     - +115.2 ps (before +123.4)
     - +7.5 ps (before +8.4)
     - 2.261% VDD
     - 112.3 mW
     - 30 passed, 4 not applicable

The partitions' figures equal those of the earlier record. The top's worst hold at FF, +3.9 ps, is inside the
top, on the scan input of ``u_master.result_rdata_q[4]`` from ``u_egress.data0_q[62]``; the flow repairs hold to
5 ps on its own extraction. The top's B0 ECO added 125 cells (1.37% by sign-off's count, before 119 and 1.20%).
The top's run before the record (the same layout) failed only the record check, on a cell area of 1,128.4 um2
against the recorded 1,188.7 um2, which the smaller hold repair of the new tree explains; the record was then
written by the runs above.

The bench's reset and preset runs now start from random contents, and sign-off's coverage at the top rose from
99.3% to 99.7% of lines and from 98.7% to 99.1% of branches. The mutant check at the top still catches 30 of 30
and 19 of 20 in control, with the same survivor.

Not run or not met
------------------

- The top's worst setup slack across the boundaries fell from +126.4 ps to +114.7 ps, on a path that the change
  did not touch (see Boundary skew). No attempt was made to recover it, since the slack is over 100 ps.
- The top's hold at FF is +3.9 ps, within the 5 ps that the flow repairs to.
- The B0 hold uncertainty cannot bind in sign-off while the limits name 5 ps first; the own check stands in.
- TT was timed by sign-off, and the flow repairs at SS and FF only.
