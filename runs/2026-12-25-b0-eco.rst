B0 ECO
======

The B0 stepping raises hold uncertainty from 5 ps to 10 ps at both corners and lowers the maximum transition
from 150 ps to 100 ps on every net. Against those constraints the routed A0 layouts missed hold at FF by up to
2.1 ps (the policer, flow's extraction), with seven of its endpoints below 5 ps. No net was over 100 ps at the
partitions, and one at the top. The ECO (``make b0``) repaired each level on its A0 database with every A0
cell locked, partitions first, and each level then passed a whole B0 sign-off run in both modes at SS and FF.

.. list-table::
   :header-rows: 1

   * - Level
     - Hold at FF before, B0 constraints (flow)
     - Cells added
     - Share of instances (sign-off goal, at most 3%)
     - Hold at FF after (sign-off)
     - Setup at SS after (sign-off)
     - Verdict
   * - ``fp_policer``
     - -2.1 ps
     - 565 hold buffers
     - 1.85%
     - +6.7 ps
     - +50.5 ps
     - SIGNOFF PASS, 29 checks
   * - ``fp_packer``
     - +0.3 ps
     - 192 hold buffers
     - 1.88%
     - +4.4 ps
     - +127.8 ps
     - SIGNOFF PASS, 28 checks
   * - ``fernleaf_pol``
     - +0.6 ps
     - 119, hold buffers and the repair of one slew
     - 1.20%
     - +8.4 ps
     - +123.4 ps
     - SIGNOFF PASS, 30 checks

The ECO repairs hold with the flow's usual 5 ps margin, so it buffers every endpoint with less than 15 ps
of slack under the old uncertainty, not only the failing ones. No cell was resized or moved, so the frozen
check of every level found the ports, pins, outline, clock tree, logic and the placement of every A0 cell
unchanged. The nets rerouted were 1,133, 384 and 231. The drop and power hardly moved (policer VSS 0.365%,
top VDD 2.262%, top power 112.5 mW against 112.3 mW).

::

    fp_policer_b0   figures: ... setup_slack_ns=0.050528 hold_slack_ns=0.006691 ... eco_instances_pct=1.851
    fp_packer_b0    SIGNOFF PASS fp_packer_b0: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    fernleaf_pol_b0 pass drop/VDD: 2.2616 % (at most 2.5), 15.8 mV at u_pol0 (137.214, 59.757)
    fernleaf_pol_b0 SIGNOFF PASS fernleaf_pol_b0: 30 passed; not applicable: antenna, rebuilt, faults, record

The summaries of the three runs are in runs/excerpts/ (``*_b0.txt``).

Not run
-------

The runs were made with ``--record``, so their record checks read N/A there. The B0 layouts' own checks are
listed in the README with the commit that ran them.
