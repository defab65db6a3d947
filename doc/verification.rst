Fernleaf-POL verification
=========================

The testbench ``fernleaf_pol_tb`` drives ``fernleaf_pol`` at its ports only and compares every output with the
reference model ``fp_ref_model``, which is written from the Fernleaf-POL interface and the Fernleaf-POL
specification. The model applies the meter update of the interface (Meters) to each meter in the order in which
descriptors are taken, without forwarding. Elapsed ticks are exact below 4,096 and 4095 otherwise, and 4095 for
a meter not updated since ``rst_n``. It also holds the profiles with their burst bounds, the class table, the
tag, K and the stamp, and computes the CRC-16 bit by bit. Its own start checks the CRC of "123456789" (0x29B1)
and that a burst of 18,000 separates the clamped arithmetic from the unclamped one.

Checking
--------

From the edge at which the first ``rst_n`` has acted, both ``extN_vld`` and both words, CRC included, are
compared in every ``clk`` cycle, and ``extN_data`` must hold its last words (zero after ``rst_n``) while
``extN_vld`` is 0. Every APB response and read value is checked. ``apb_prdata`` must be 0 except in the
completion of a read, ``apb_pslverr`` may be 1 only with ``apb_pready``, and a transfer that crosses to ``clk``
must have two wait states. ``scan_out`` is not checked. Outputs are sampled 10 ps before each rising edge and
inputs change at the falling edge, so the same bench runs on RTL and on zero-delay netlists, four-state or from
random states. Every meter in use is initialized with a bucket write after reset.

The APB master changes ``psel`` and ``penable`` only at falling ``pclk`` edges. A back-to-back transfer starts in
the time step of the completion before it, and any other transfer at the next falling edge, so every transfer is
legal at any ratio and phase of ``clk`` to ``pclk``. The bench checks its own master: a change of ``psel`` or
``penable`` away from a falling ``pclk`` edge, or both high at a rising edge with no transfer open, ends the run
at once as a bench fault with its time.

Where the interface leaves an outcome open, the model keeps every allowed outcome and requires at least one to
agree with all that is seen.

.. list-table::
   :header-rows: 1

   * - Case
     - Allowed outcomes
     - Check
   * - bucket write or read against descriptors on its meter
     - any idle slot of its pipe and class from two cycles before the setup edge to the completion edge
     - candidate meter states, one per possible slot, filtered by every color seen. A read must match some
       state at some idle slot
   * - update time of a bucket write
     - the stamp of its slot
     - an interval of stamps per candidate, split into exact outcomes at the next update
   * - profile commit against descriptors
     - old or new profile, whole, for descriptors taken between setup and completion
     - per meter, one switch point after which every update uses the new profile
   * - class table or tag write
     - old or new entry for descriptors taken between setup and completion
     - one switch edge for both pipes, narrowed by every word seen
   * - TICK write
     - the new K from one edge between setup and completion
     - stamp sequences per switch edge, resolved by the next word
   * - STAMP read
     - the stamp of a cycle within the transfer
     - a deferred check against the stamps of those cycles
   * - transfer cut by ``presetn``
     - wholly or not at all, and a bucket command stops before its next index and sets the cancelled bit
     - the register reads back as old or new, BKT_STATUS as unchanged (cut in the first two ``pclk`` cycles),
       zero or cancelled with the first index not applied, and no stale effect on the meters
   * - APB transfer around ``rst_n``
     - served or PSLVERR as the interface gives (Resets)
     - a setup within 4 ``pclk`` cycles of edge e, or 1 to 8 ``pclk`` cycles after the rise, may be either. A
       read served before the rise returns the old or the reset value

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
     - Review rows
   * - ``test=workload``
     - both pipes at full rate for 12,000 cycles, random enables, colors, lengths and profiles (blind, zero
       rate, high rate), hot meters, with class-table, tag and profile writes and bucket reads and writes under
       load. It prints the throughput of the lower pipe and the latency, which must be 17 for every descriptor,
       and gives the activity for power
     - R5, R7
   * - ``test=hazard``
     - six hits at distances 1 to 9 on one meter per pipe and class, for all 16 enable patterns, both pipes,
       then two rounds with large random token counts (every bit from 18 to 23 set in turn) and no refill,
       with every hazard meter read back exactly
     - R5
   * - ``test=age``
     - K = 0. Updates in each of the last eight cycles before a half-wrap boundary, each with a hit 4,094,
       4,095, 4,096 and 4,097 ticks later, pairs of hits 6 and 7 apart across a boundary, and updates landing
       as the stamp crosses a boundary followed by 4,096, 4,159, 5,000 and 6,143 idle ticks. Then every meter
       of every class and pipe is written empty and hit once 20 cycles later (exact elapsed time, red) and once
       after two boundaries (clamped, green)
     - R1, S1
   * - ``test=apb``
     - every register with reserved bits, unlisted units and words, read-only and write-only errors, commits
       at and beyond the burst bounds and above the table, profile numbers 8 to 15 in traffic, bucket writes,
       reads and range commands in idle slots, a last index below the first, a bucket write made empty and hit
       one tick later in the only idle slot, a bucket write under traffic on its meter followed at once by
       another access, table writes and commits under full load, K = 2 and 7 with STAMP reads, and transfers
       back to back (write and read-back of every read-write word, commits of every profile in every unit)
     - R4, R10, S2
   * - ``test=timeout``
     - a range write of ten indices under full load on its pipe and class, four indices written in early
       slots, the fifth in the last of its 65,536 cycles, the sixth timing out with a slot one cycle too late,
       with BKT_STATUS and every meter checked
     - R3
   * - ``test=reset``
     - ``rst_n`` alone at its minimum during full traffic and a write, with an access in the first ``pclk``
       cycle after it, a longer ``rst_n`` with transfers inside it, ``rst_n`` during a read, both resets
       together, the exact drop window and which dropped descriptors still update their meters, and E = 4095
       at the first update of retained meters
     - S3
   * - ``test=preset``
     - ``presetn`` at its minimum in each ``pclk`` cycle of a register write, a read and a bucket write
       waiting for a slot under full load, each followed at once by a write elsewhere, with read-back of every
       register and meter involved, and a waiting bucket write cancelled in each policer with its BKT_STATUS
       read back
     - R2, S2
   * - ``test=color3``
     - input color code 3 with and without meters, on color-aware and blind profiles, with remark and drop
       entries
     - R9
   * - ``test=burst``
     - CIR 1, PIR 2, CBS and PBS 4,095 accepted, 18,000 and other values beyond the bounds refused, hits 1,000,
       9,000 and 18,000 ticks apart, each update also computed without the 4095 clamp
     - S4
   * - ``test=handshake``
     - the back-to-back transfers of ``test=apb`` with ``clk`` at 2.5 ns, half the ``pclk`` period, where the
       bridge must wait for the synchronized acknowledge to fall before its next request
     - S2

The reset runs start from a random state. In sign-off's bench, ``test=reset`` and ``test=preset`` draw every
register and memory of the design from their seed (6 and 7) with the simulator's random reset values, and the
other runs start from zeros. ``make bench-reset`` runs ``test=reset`` at seeds 6, 16 and 26 and ``test=preset``
at seeds 7, 17 and 27, where one seed draws both the stimulus and a two-state start value for every register and
memory of ``fernleaf_pol``. Each run prints its seed in its first line (``test reset seed 6 clk 909 ps``), then
the count of set and unknown bits among the 313 output bits before the first ``clk`` edge with a hash, so that
two seeds can be seen to start differently, and passes on BENCH PASS as before. ``make bench-reset-bad`` removes
the reset of the TICK register in a copy of the RTL. The runs catch it from random starts at seeds 6, 16 and 26,
and ``test=reset`` at seed 6 passes from a zero start, which equals the reset value. At seed 7 the random start
misses this fault, since it draws the reset value for TICK.

R6, R8, R11, R12, R13 and R14 are covered by the flow and sign-off, not by the testbench. The ten runs take
about 10 s together in the simulator that sign-off uses. All but ``test=handshake`` run ``clk`` at the grade's
period (0.909 ns, or 0.833 ns in the 1.2 GHz grade). ``make bench-periods`` runs the list on the RTL at ``clk``
periods of 0.800 to 0.950 ns in 10 ps steps and at 0.833 and 0.909 ns, each run at its own seed and at that seed
plus 100 and 200, and every run must pass (489 runs, ``test=handshake`` once a seed at its own 2.5 ns). CI runs
the same at 0.800, 0.833, 0.909 and 0.950 ns. ``make bench-protocol-bad`` runs ``test=apb`` at seed 4 and
0.833 ns on two copies of the bench with the old back-to-back start, one with the bus-change check taken out,
and each must fail with its own self-check's message.
One mutant is known to change no output: reading all four banks of a pipe at once, where only the bank that
the index selects is used. At the policer's own level a second one survives: a nonzero reset value of the
partition's ``cfg_rdata``. The partition's reset ends one cycle after the top's (Fernleaf-POL specification,
Reset tree), its next cycle loads 0, and the top's configuration master takes the merged read data only with
an acknowledge, so the value reaches no port. A bench that watched the partition's port from inside the top
failed this mutant, but sign-off allows the bench only the top's ports, so that check is not kept.

Weaknesses
----------

- Candidate states are kept per meter, so correlation between meters is lost: commit switch points are
  per meter, and so is the index order of a range write.
- Bucket-read values are matched against any state seen in any idle slot, and do not narrow the meter's own
  candidates.
- Cuts by ``presetn`` cover staging registers, reads and bucket writes, not TAG, the class table, a commit or
  TICK.
- TICK changes only with traffic paused, and only K = 0, 2 and 7 are run.
- A bucket write in flight at ``rst_n`` leaves its meters unknown, and the tests do not use them afterwards.
- The first index of a timed-out range cannot be timed exactly from the ports, so the timeout run is exact for
  the later indices only.
- At the packer's own level the mutant check leaves three survivors that no run at the nominal clocks can
  show: a missing reset of one valid bit in the delay line, which the minimum ``rst_n`` length flushes
  anyway; a command started on a high ``cfg_req`` rather than on its rise, which repeats an idempotent
  register access whose second answer comes while the master is idle; and one class-table entry's clock gate
  clocked on the other edge, which zero-delay simulation cannot tell apart.
- Sign-off's coverage check reads 100% of lines and branches at each partition and 99.7% of lines and 99.1%
  of branches at the top, against 90%.
- Only the two reset runs start from random contents. The others start from zeros, so a missing reset whose
  value is 0 shows only in those two runs.
- The bench's check of its own master watches ``psel`` and ``penable`` only, not ``paddr``, ``pwrite`` or
  ``pwdata``, which the master sets in the same statements.
- ``make bench-periods`` varies the ``clk`` period and the seed, which also draws the phase of ``pclk``. It
  runs on the RTL only, and ``test=handshake`` keeps its own 2.5 ns.
- ``pclk`` runs at 5.0 ns in every run, slower than ``clk``, so no run reaches the ratios at which the ``clk``
  terms of the minimum ``presetn`` length and of the first transfer served after ``rst_n`` decide the outcome.
  The bench also accepts either outcome for a transfer whose setup comes within 4 ``pclk`` cycles after edge e,
  where the interface gives PSLVERR.

Checks of the final layouts
---------------------------

These checks read the routed databases of each level as the flow leaves them, and never start the flow. Each
runs in ``make signoff`` together with a faulty case that it must refuse with exit status 1, so that a check
which cannot run is never read as a pass. CI runs them all except flat timing and its faulty cases, which
compare with each level's whole sign-off run, a run that CI does not make.

.. list-table::
   :header-rows: 1

   * - Check
     - What it reads and requires
     - Faulty case
   * - ``scan-shift``
     - scan shift at 100 MHz with every other input unknown, a run of zeros, ones, alternating bits and a
       pseudo-random sequence through every chain of the routed netlists (21 at the top, through the
       partitions' netlists), each bit compared after the chain fills, complemented for odd lengths
     - one flop takes the scan input of the flop before it, so that its chain is one short
   * - ``reset-check``
     - four states from unknown, ``rst_n`` and ``presetn`` for their shortest windows with valids, selects
       and enables low and data unknown, then every control output and every data output with a fixed idle
       value known for 2,000 ``clk`` cycles. At the top a second run leaves the inputs that the interface
       ignores around reset unknown
     - the first registers of ``rst_n`` take 1
   * - ``flat-timing``
     - the top with its four policers and the packer, each copy with its own parasitics, ``func`` and
       ``shift`` at SS and FF, against each level's own sign-off figures. It fails when a level's sign-off
       report is absent, stale (a layout, view or constraint file that it judged has changed since) or lacks
       its verdict, input hashes or the figures of the mode and corner
     - the policer's parasitics scaled tenfold, and in three more sessions the packer's report absent, the
       policer's stale and the top's without its setup figure
   * - ``boundary-skew``
     - the clock arrivals of the launching and capturing registers of every cross-level path, within 40 ps at
       SS and FF (the specification's limit; the layouts are held to 30 ps by the flow, see the Fernleaf-POL
       specification, section Clocking)
     - the packer's root clock buffer replaced by a BUFx2
   * - ``clock-slew``
     - every pin of every clock tree of each level at SS, TT and FF in both modes, at most 100 ps, and no
       register or memory clock pin off every tree
     - the packer's parasitics scaled tenfold
   * - ``check-layout``
     - utilization at placement, before the clock tree, within 1 point of its target (53% policer, 58%
       packer), with the routed figure and its growth reported beside it, every gap between facing edges of
       two partitions whose spans overlap on the other axis and every band at most 12 um, the aspect within
       the band of the level's settings (4.5 to 5.5 for the strip, 1.3 to 1.7 for R2), every port on its side, SLVT at most 25% of cells, and hold buffers under
       10% of cell area, counted from the lists of cells that hold repair inserted at the clock tree and routing
       stages and, in B0, that the ECO added. A missing list fails the check, and listed cells no longer placed
       are reported. Per level and for the chip
     - eleven faulty layouts and lists: cells removed from a copy of the packer's placement, a placement 1.5
       points under its target, buffers under another name with their own list, a missing list, one for each
       other rule, and stale level reports
   * - ``check-workload``
     - the workload's log: latency 17, throughput 100% and a passing bench
     - five altered logs
   * - ``check-bump-sources``
     - the top's feed points in its sign-off configuration, written again from the final layout
     - a point moved in the configuration
   * - ``check-b0-constraints``
     - every B0 mode file of each level read in a timing session: hold uncertainty of at least 10 ps on every
       clock and a maximum transition of at most 100 ps on the design. Sign-off judges uncertainty by the
       first matching entry of its limits, which is A0's 5 ps, so this check holds B0's figure
     - each level's A0 functional constraints

``make b0-checks`` runs every one of these checks again on the B0 layouts, with the B0 constraints and against
the B0 sign-off runs. The B0 scan chains are held to the lengths of the A0 scan reports, since the ECO must
keep every chain, and the faulty cases run on A0 only. No limit differs between the revisions.

Weaknesses of these checks:

- With the valids held low, the valid pipelines and handshakes flush to 0 without reset, so the reset check
  sees a missing reset on a control output only where its data outputs or the top's second run show it.
- The gate-level runs have no timing, and only shift is simulated, never capture.
- Flat timing uses the flow's extraction, one set for every corner, not sign-off's. In the flat session the
  top's port budgets are taken from the mean clock arrival of every register, partition registers included.
- The faulty cases are large faults. They show that each check fails, not how close to its limit it can see.
- The B0 share of hold buffers counts every cell that the ECO added, the top's five slew-repair buffers among
  them.
- A listed hold cell that a later stage removed or renamed is reported, not failed.
- A sign-off report's freshness covers its build and constraint inputs only.
- The freshness of the flat netlists rests on file dates.
- The workload check does not compare the log's date with the RTL's.

1.2 GHz grade
-------------

The grade runs the same testbench at a ``clk`` period of 0.833 ns, through sign-off's bench, gate simulation,
coverage and mutant checks. In release 1.1 two of its ten runs failed there, on the RTL and on every netlist,
from the testbench's own sequencing, and the bench had passed at 0.909 ns only by the phase of its two clocks:

- ``test=apb,seed=4``: ``back_to_back_checks`` started its first transfer with ``back_to_back`` set straight
  after ``wait_cycles(40)``, at a falling ``clk`` edge. With ``pclk`` high at that moment, ``penable`` rose at
  the next falling ``pclk`` edge before any setup phase had stood at a rising edge, so the monitor never opened
  the transfer and the master timed out after 400 ``pclk`` cycles while the bridge answered.
- ``test=reset,seed=6``: the write that starts 8 ``clk`` cycles before ``rst_n`` falls ended with PSLVERR at a
  falling ``pclk`` edge about 2 ns before ``rst_n`` rose. ``first_cycle_access`` waited for the master to go
  idle and then for one more falling edge, so it could never take the edge at which the write ended, which was
  the one that its window needed ("bench: missed the first pclk cycle after rst_n").

Both are fixed in the testbench (Checking above), and no check, test, run, seed, plusarg, time-out or period
changed. On the fixed bench ``make bench-periods`` passed 489 of 489 runs, and every run of sign-off's bench and
gate simulation passes at 0.833 ns at all three levels of the grade. Releases 1.0 and 1.1 were judged with the
bench before the fix.

Sign-off's coverage and mutant checks give the grade the figures of the 1.1 GHz grade. Coverage is 100% of
lines and branches at each partition and 99.7% of lines and 99.1% of branches at the top. Mutants caught are
96.7% (29 of 30) and 95% in control at the policer, 90% (27 of 30) and 95% at the packer, and 100% (30 of 30)
and 95% at the top. The reset runs from random start states (``make bench-reset``) and their faulty case run at
the testbench's default period of 0.909 ns, once for both grades, and ``make bench-periods`` covers 0.833 ns.
Every check of the final layouts runs on the grade's layouts with ``make ... GRADE=1200``, with its faulty cases, against the grade's constraints and sign-off runs. The
grade has no utilization target, since it keeps the 1.1 GHz outline, so its utilization is reported beside the
1.1 GHz target, and the layout check's faulty placements for the grade are a missing placement, one of another
level and one of another core. The B0 constraint check does not apply, since the grade's limits hold 10 ps and
100 ps in sign-off itself.

Stepping C1
-----------

The reference model and the testbench take the define ``FP_STEPPING_C1``, which only C1's design descriptions
set. Under it the model clears the remark flag of an entry whose drop flag is set before it forms the class and
the words, so the CRC follows, and the bench counts the checked descriptors whose entry sets both flags. A run
that wrote the class table and checked at least 256 words but reached no such descriptor fails. The class table
is drawn at random, so about a quarter of its entries set both flags.

.. list-table::
   :header-rows: 1

   * - Run
     - Descriptors with both flags
     - Class-table writes
   * - ``test=workload,seed=1``
     - 8,225
     - 74
   * - ``test=hazard,seed=2``
     - 1,584
     - 48
   * - ``test=apb,seed=4``
     - 457
     - 31
   * - ``test=reset,seed=6``
     - 3,312
     - 240
   * - ``test=color3,seed=8``
     - 1,205
     - 32
   * - ``test=handshake,seed=10``
     - 1
     - 56
   * - ``age``, ``timeout``, ``preset``, ``burst``
     - 0
     - 0

The counts are the simulator's in ``make bench-c1``. Sign-off's own simulator draws other random numbers, and
gave 7,926 and 1,243 in ``workload`` and ``color3``. ``make bench-c1-bad`` runs three faulty cases, each of
which must fail: the C1 bench on the released lane, the released bench on the C1 lane (both at edge 15045 of
``test=workload``, in bits 20, 25 to 27 and the CRC), and a C1 bench whose class table sets no drop flag, on the
both-flag count. With the define off, the released run list gave byte-identical logs with the model and bench
before and after the switch was added, at 0.909 and 0.833 ns. The handshake run reaches one such descriptor
only, since it checks 16 descriptors of one class.

Derivative R2
-------------

``make r2-checks`` runs every check of the final layouts on R2's top with C1's partitions, against R2's own sign-off
run and the partitions' runs ``fp_policer_c0`` and ``fp_packer_c1``, and fails after all have run if one failed.
Besides the checks above it runs these, each with its faulty case:

.. list-table::
   :header-rows: 1

   * - Check
     - What it reads and requires
     - Faulty case
   * - ``check-r2-partitions``
     - every partition file that R2 reads equals C1's byte for byte: the partitions' entries of R2's sign-off
       configuration against C1's, the abstracts that R2's stages read, the copies under build/r2, the views
       under the flow's partition folder, the partition files that every stage's stamp recorded, and C1's files
       as their own sign-off runs judged them
     - one byte changed in the packer's abstract, the packer's FF view missing, a configuration naming the C0
       packer's run, and the flow pointed at C0's views
   * - ``r2-check-floorplan``, ``r2-check-layout-outline``
     - the floorplan check on R2's placed DEF and the layout check's outline, channel and band items on its final
       layout, with the aspect band of R2's settings and the spine measured as a channel
     - the north row one 2.16 um step higher (a spine of 12.96 um), a die 40 um taller, and settings without an
       aspect band
   * - ``r2-check-bump-sources``
     - R2's feed points in its configuration, written again from its final layout
     - a point moved
   * - ``r2-spare-distance``
     - every standard cell of R2's top within 20 um of a complete spare cluster
     - the cluster whose cells lie farthest from the next taken out

CI places R2's top and runs its early sign-off, the outline and channel checks on the placed floorplan with
their faulty cases, and the partition check without the files that the partitions' sign-off runs judged, since
CI makes no whole run.

