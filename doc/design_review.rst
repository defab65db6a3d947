Fernleaf-POL design review
==========================

The Fernleaf-POL specification was reviewed by working concrete cases through it. Each row gives the case that
failed, its severity, the fix now in the Fernleaf-POL specification or the Fernleaf-POL interface, and the test
or run that covers it. Rows R1 to R14 come from the first review of the specification, and rows S1 to S4 from a
second one. Row T1 is a fault of the testbench that showed when the 1.2 GHz grade ran it at 0.833 ns, and its
fix is in the testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The age was read at stage I and cleared at W. With K = 0, a hit stamped 2046 whose write lands after the
       2048 boundary stored age 0, so a hit 4,096 ticks later took 0 elapsed ticks and no refill. A second hit
       six cycles behind read a stale age.
     - high
     - The age is read beside the bank word at the read edge and counts boundaries up to the stamp in R. W sets
       it from its own stamp and the stamp entering R (specification, Age rule).
     - bench run ``test=age``
   * - R2
     - A ``presetn`` pulse during a bucket write that waited for a slot, followed by a new APB write, let the
       ``clk`` side finish the old command with the new address and data.
     - high
     - The ``clk`` side captures address and data on the rise of the synchronized request and cancels on an
       early fall. The minimum ``presetn`` length covers the return to rest (specification, APB bridge and
       configuration master, Reset tree).
     - bench run ``test=preset``
   * - R3
     - A range command that met full load could neither time out cleanly nor say how far it got, and the winner
       between a slot and the timeout in one cycle was undefined.
     - medium
     - Each index waits at most 65,536 cycles, a slot in the last cycle is used, earlier indices stay written
       and BKT_STATUS gives the failing index (interface, Bucket commands).
     - bench run ``test=timeout``
   * - R4
     - A bucket write took its update time from software, which cannot know the internal stamp, so a meter
       written empty got thousands of ticks of refill at its first hit.
     - medium
     - A bucket write takes the stamp of its slot (interface, Bucket commands).
     - bench run ``test=apb``
   * - R5
     - The refill product and its clamp (about 1.05 to 1.15 ns at SS) did not fit one stage of 0.879 ns.
     - high
     - The product takes stages P and M, the policer has eight stages and forwarding covers distances 2 to 6
       (specification, Pipeline and Forwarding).
     - placed timing of the policer at SS, and bench run ``test=hazard`` at distances 1 to 9
   * - R6
     - With the packer between policers 1 and 2, its 258 outputs could not reach the west half of the south
       edge.
     - high
     - The packer sits at the west end beside the top's west region, and the extension-word pins lie below it
       (specification, Floorplan).
     - the floorplan checker on pin sides, and global routing of the top
   * - R7
     - The SRAM Liberty's placeholder energy (1.345 pJ per edge, about 5.9 mW at 1.1 GHz) plus the 2.0 mW per
       memory of the specification counted each memory at about 8 mW.
     - high
     - Sign-off is given a run-time copy of the memory view without its power tables, so 2.0 mW is each
       memory's whole power (specification, Power).
     - sign-off's power and drop checks at each level
   * - R8
     - With the clock tree frozen for B0, each of a policer's 640 SRAM inputs would need a hold buffer for the
       extra 5 ps, about 2.7% of its instances before any slew repair.
     - medium
     - The SRAM clock pins are tapped early for 15 ps of hold slack, and A0 repairs slew with a 20% margin and
       hold with a 5 ps margin (specification, Timing).
     - the B0 ECO instance count of each level
   * - R9
     - Input color 3 on a descriptor with no meter enabled went out as received.
     - low
     - Code 3 is made red at the input register (interface, Descriptor).
     - bench run ``test=color3``
   * - R10
     - With fewer than 16 profiles, a profile number could name a missing profile.
     - low
     - Such a number reads as a profile of zeros (specification, Profiles). The table holds 8 profiles, so
       numbers 8 to 15 take this path.
     - bench run ``test=apb``
   * - R11
     - Case analysis of ``scan_en`` = 1 holds every clock gate's test enable at 1, so the flow would leave gated
       registers untimed.
     - low
     - The flow's constraints leave ``scan_en`` free, and sign-off's modes hold it by case analysis
       (specification, Clocks and modes).
     - sign-off's shift mode at every level
   * - R12
     - Rows under 14 um beside macros and partitions get no taps from the stock insertion.
     - low
     - The flow taps those rows by its own script (specification, Floorplan).
     - sign-off's placement check and the early run at every level
   * - R13
     - The output budget seemed to leave out the clock insertion delay to the output registers.
     - low
     - None needed, because port budgets count from the mean clock arrival at the port registers, which are the
       top's own.
     - sign-off's clocks and slack checks at the top
   * - R14
     - The top's drop figure rests on a bump grid that the chip, not the block, decides.
     - low
     - The Fernleaf-POL specification, section Power, states the grid as an assumption, and the integration
       notes (Power) state it as a condition on the chip.
     - the integration notes, and sign-off's drop check at the top fed at the bump sites
   * - S1
     - An update whose write lands at the edge where the stamp crosses a half-wrap boundary had its age
       overwritten with 0 while the others incremented, so a hit 4,159 ticks later took 63 ticks instead of
       4,095.
     - high
     - W compares its stamp with the stamp entering R at that edge, not the one in R (specification, Age rule).
     - bench run ``test=age``
   * - S2
     - The idle partition still saw ``cfg_req`` high in the cycle after its ``cfg_ack`` and could run a bucket
       write twice, and a cancel after ``presetn`` had no way to reach the partition.
     - high
     - One command per rise of ``cfg_req``, exactly one ``cfg_ack`` per command, and an early fall cancels the
       command and is still answered by one ``cfg_ack`` (specification, Configuration port).
     - bench runs ``test=apb`` and ``test=preset``
   * - S3
     - After ``rst_n`` the stamp restarts while the SRAM keeps the stored times, so the first update of a meter
       had an arbitrary elapsed time.
     - medium
     - ``rst_n`` sets every age to 3, so the first update of a retained meter takes 4,095 ticks (interface,
       Meters and Resets).
     - bench run ``test=reset``
   * - S4
     - A meter with CBS above 4,095 x CIR lost tokens when idle for more than 4,095 ticks, so conforming
       packets turned yellow, and the reference model shared the same clamp.
     - medium
     - A profile commit is refused unless CBS <= 4095 x CIR and PBS <= 4095 x PIR, under which the clamp changes
       no result (interface, Meters).
     - bench run ``test=burst``, with the model's unclamped arithmetic
   * - T1
     - The testbench's APB sequencing held at one ratio of ``clk`` to ``pclk`` only. At 0.833 ns, seed 4, the
       first transfer of ``back_to_back_checks`` started back to back at a falling ``clk`` edge with ``pclk``
       high, so no setup phase stood at a rising ``pclk`` edge and the master timed out; at seed 6 the access
       in the first ``pclk`` cycle after ``rst_n`` waited one falling edge too many and missed its window.
     - medium
     - The master starts a back-to-back transfer at once only at the falling ``pclk`` edge of the completion
       before it, the first-cycle access can take the edge at which the previous transfer ended, and the
       monitor fails any bus change away from a falling ``pclk`` edge and any access phase with no transfer
       open (verification, 1.2 GHz grade).
     - ``make bench-periods``, ``make bench-protocol-bad``

Spare cells and the metal-only stepping
---------------------------------------

The plan for steppings C0 and C1 (specification, Spare cells and stepping C0, and Stepping C1) was reviewed in
the same way, against ordinary operation, limits, mode changes and the budgets. Its rows are numbered apart
from the table above. The runs named are in the run record *Steppings C0 and C1*.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - C1 was to be chosen by a packer parameter set in C1's design description, but a design description
       sets defines only and sign-off places a hardened block without a parameter override, so C1's RTL, its
       resynthesis and both benches would have stayed B0's, while the spare-mapped netlist gives drop
       precedence. Bench, gate simulation and equivalence would fail at ``extN_data[20]`` and
       ``extN_data[27:24]`` for the quarter of random entries that set both flags.
     - high
     - C1's lane is a patch applied to a copy that only C1's design descriptions name, and the model and bench
       take the define ``FP_STEPPING_C1``, which only those descriptions set. The released RTL does not change.
     - whole sign-off runs ``fp_packer_c1`` and ``fernleaf_pol_c1``, ``make bench-c1`` (entries with both
       flags reached in six of ten runs), ``make bench-c1-bad``, and the rebuild of A0, B0 and the 1.2 GHz grade
       with unchanged netlists and layouts
   * - S2
     - Spare flops on B0's balanced tree with no repair step: a flop's load and its clock and tie routes move
       neighbouring wires, while B0's hold at FF is +4.4 ps in the packer and +6.7 ps in the policer and no B0
       cell may move or be resized, so a 3 ps miss had no remedy.
     - high
     - A spare flop joins a leaf net only where the clock pins stay at or below 70 ps and the sinks keep 15 ps
       of hold, otherwise the cluster has no flop, and C0 ends with one repair round of hold and slew cells.
     - whole sign-off runs of the three C0 configurations, with the slew, sinks and hold of each joined net
       and the hold at FF before and after the repair round
   * - S3
     - An incremental route reroutes neighbours and clock wires, and the mapping was to be accepted on setup
       and slew alone, while its likeliest fault is hold on the short path from the delay line's last register
       through one AO22 into a class flop.
     - high
     - Only the changed nets are routed, every other net held as a copy of its own wires, and a mapping is
       accepted on whole-level timing at SS and FF with 10 ps of hold uncertainty and the 100 ps transition
       limit, with spare buffers as the hold remedy.
     - the spare mapping stage's report and sign-off at ``fp_packer_c1``, with the changed paths before and
       after and the count of nets whose wires changed
   * - S4
     - Spare flops are on no scan chain, while the interface stated that every flip-flop is on a chain.
     - low
     - The interface (Scan) and the specification say that spare flops are on no chain and that a flop taken
       into use by a later change is not tested by scan.
     - the documents, and ``make scan-shift-all`` on C0 with the released chain lengths
   * - S5
     - The top's cells lie along two bands of about 634 um, so the 20 um rule needs about 45 clusters there,
       about 4% of the top's area rather than 2%.
     - low
     - The plan gives the top its own share and its own grid pitch.
     - ``make spare-distance-all`` at every C0 level and its faulty case ``make spare-distance-bad``
   * - S6
     - The 1.2 GHz grade gets neither the spares nor the change.
     - low
     - The interface and the integration notes say which parts send a dropped descriptor with its class
       remarked (A0, B0, C0 and the 1.2 GHz grade) and which does not (C1).
     - the documents


Derivative R2: the two-row outline
----------------------------------

The plan for derivative R2 (specification, Derivative R2) was reviewed in the same way, with the built design's
floorplan, power and check scripts for figures. Its rows are numbered apart from the tables above. The runs named
are in the run record *Derivative R2*.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A 50 um bump grid centred on a die of about 345 x 232 um gives 35 VDD and 30 VSS bumps against the strip's
       39 and 36 for the same power, so the top's VDD drop of 2.26% would scale to about 2.52% against its 2.5%.
     - high
     - The top's M8 and M9 straps stand at half the strip's pitch, which doubles the straps under each pad and
       across the die, and the integration notes state R2's bump count as a condition on the chip.
     - ``make placed-drop-strip`` and ``make placed-drop-r2`` on the placed floorplans before the clock tree
       (0.67% and 0.47% on VDD, own estimate), and sign-off's IR check at ``fernleaf_pol_r2`` (1.46% VDD, 1.31%
       VSS)
   * - D2
     - The layout check held the aspect to 4.5 to 5.5, and the layout and floorplan checks sorted the partitions
       by x and tested each neighbour's gap, so two stacked policers read a gap of about -132.7 um and the spine
       was never measured.
     - high
     - The aspect band comes from each level's settings, and every gap between facing edges of two partitions
       whose spans overlap on the other axis is measured and held to 12 um, the spine included.
     - the layout and floorplan checks on the strip and on R2, each also refusing an R2 floorplan whose spine is
       12.96 um
   * - D3
     - The spine is 10.8 um (about 390 tracks on M4 and M6 against about 430 in the strip's north band), and with
       the packer's feed inputs it would carry about 246 nets at its busiest point.
     - high
     - The specification counts nets against tracks at the busiest points of the spine and the north band from
       the global routes. Placement put the packer's feed registers in the spine's west half rather than in the
       north band, and the spine's busiest point still carries fewer nets than the strip's north band, so the
       feed inputs are not held to the north band.
     - global route of R2 without overflow, its congestion map, and ``make channel-tracks`` and
       ``make channel-tracks-r2`` (202 nets on 610 free tracks at the spine's busiest point against 329 in the
       strip's north band)
