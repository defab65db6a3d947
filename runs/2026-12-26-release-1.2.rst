Release 1.2
===========

Release 1.2 is commit ``c331bd6``. A clean clone of it, with build/ linked to an empty folder and an empty HOME,
ran ``make release THREADS=4``: both grades side by side, each rebuilt from its sources to GDS with the whole
sign-off run at each level, every own check and faulty case, the testbench's period sweep and its APB faulty
copies, and for the 1.1 GHz grade the B0 ECO with its whole sign-off runs and own checks; then the hand-off
views of both grades, and sign-off's release bars at all nine configurations, the tops with the packers first
and then the policers. The layout stages ran on 4 threads in each grade and the sign-off runs with the command's
default job count. The whole command took 8,374 seconds (139 minutes 34 seconds): 77 minutes for the two grades
side by side (the 1.2 GHz grade's alone finished after 46), 5 minutes for the hand-off and 58 minutes for the
release bars. ``make ci`` on a second clean clone of the same commit ran beside it for its first 22 minutes
(42 passed, 0 failed, 1,290 s).

The summary ended with ``release: every step passed``, and ``make release`` exited 0. Both grades are signed off:
the 1.1 GHz grade in both revisions and the 1.2 GHz grade.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Whole run
     - Record check
     - Release bars
   * - ``fp_policer``
     - SIGNOFF PASS, 29 passed
     - pass
     - SIGNOFF PASS, 29 passed
   * - ``fp_packer``
     - SIGNOFF PASS, 28 passed
     - pass
     - SIGNOFF PASS, 28 passed
   * - ``fernleaf_pol``
     - SIGNOFF PASS, 30 passed
     - pass
     - SIGNOFF PASS, 30 passed
   * - ``fp_policer_b0``
     - SIGNOFF PASS, 30 passed
     - pass
     - SIGNOFF PASS, 30 passed
   * - ``fp_packer_b0``
     - SIGNOFF PASS, 29 passed
     - pass
     - SIGNOFF PASS, 29 passed
   * - ``fernleaf_pol_b0``
     - SIGNOFF PASS, 31 passed
     - pass
     - SIGNOFF PASS, 31 passed
   * - ``fp_policer_1200``
     - SIGNOFF PASS, 29 passed
     - pass
     - SIGNOFF PASS, 29 passed
   * - ``fp_packer_1200``
     - SIGNOFF PASS, 28 passed
     - pass
     - SIGNOFF PASS, 28 passed
   * - ``fernleaf_pol_1200``
     - SIGNOFF PASS, 30 passed
     - pass
     - SIGNOFF PASS, 30 passed

The record check compared every figure of all nine whole runs with runs/signoff.csv (the rows written by the
``--record`` runs of commits ``cdd51ca`` to ``4cf6983`` and committed in ``1ed5a16``), and every figure repeated:
setup at SS +50.5, +127.8 and +115.2 ps at 1.1 GHz and +43.7, +89.6 and +75.7 ps in the grade, hold at FF
+4.1, +6.9 and +3.9 ps in A0, +6.7, +4.4 and +7.5 ps in B0 and +5.9, +5.3 and +8.1 ps in the grade, and 112.2
and 122.6 mW. The check summaries of the release runs stand in runs/excerpts/release-1.2/.

What the testbench fix changed
------------------------------

Releases 1.0 and 1.1 were judged with the testbench before its fix. The fix changes only the APB master's
sequencing (a back-to-back transfer starts at once only at the falling ``pclk`` edge of the completion before
it), the first-cycle access after ``rst_n`` (it may take the edge at which the transfer before it ended), and
adds two self-checks of the master. With it, no 1.1 GHz figure moved, coverage and mutants included, and the
1.2 GHz grade's two failing runs pass. The testbench's sweep (``make bench-periods``) passed 489 of 489 runs in
this release, in 303 s beside the other chain, and its faulty copies failed with their own messages.

Own checks
----------

Every own check and faulty case passed in both grades, on each grade's own layouts (the grade chain made
``build/1200/LEVEL``). The 1.2 GHz grade's boundary skew read 30.3 ps at SS at ``u_pol2``, which passes the
40 ps limit of the check and stands in signoff/pending against the 30 ps to which the layouts are held.

Not checked
-----------

- The hand-off views were written and checked by their own scripts, and were not read by a chip flow.
- The run shared the machine with the CI run for its first 22 minutes, so its time is not a figure of the
  release alone.
