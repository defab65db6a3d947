# Fernleaf-POL

Fernleaf-POL is the ACL policer and metadata carrier of a line-card packet processor, in ASAP7 at 1.1 GHz,
with a 1.2 GHz speed grade of the same RTL for the same slot.
It takes one 128-bit descriptor per cycle from each of two ingress pipes, meters it in up to four two-rate
three-color meters (RFC 2698, color-aware), and returns the ACL result, the meter colors and the counter
indices in two 64-bit extension words with a CRC-16, exactly 17 cycles later. It is built as a top level
with four hardened policer partitions, each with eight 128x64 1R1W SRAMs, and one packer partition.

![Fernleaf-POL routed, west to east: top region, packer, policers 0 to 3](doc/images/fernleaf_pol_final.png)

## Release 1.0

Release 1.0 is commit `3154924`. It contains the frozen RTL, both revisions of every level routed to GDS and
signed off (A0, and B0, the late change's hold and transition ECO on A0), the scripts that rebuild them from a
clean checkout (`make release`), the hand-off views that `make handoff` writes, and the integration notes.
`make release THREADS=4` on a clean clone of that commit gave SIGNOFF PASS at all six runs (three levels in
each revision), the record compared, passed every own check and faulty case, wrote the hand-off views, and
passed sign-off's release bars at all six, in 114 minutes (runs/2026-12-26-release-1.0.rst). The commits after
it, up to release 1.1, add the 1.2 GHz grade, and the 1.1 GHz levels rebuilt with their scripts are the same
databases, byte for byte.

## Release 1.1

Release 1.1 is commit `3d32ddf`. It adds the 1.2 GHz grade to release 1.0, whose RTL, configurations and
figures it keeps. `make release THREADS=4` on a clean clone of that commit rebuilt both grades to GDS, ran the
whole sign-off at all nine configurations with the record compared (pass at all nine), passed every own check and
faulty case, wrote the hand-off views of both grades, and ran the release bars at all nine, in 126 minutes
(runs/2026-12-26-release-1.1.rst). A first such run, on commit `caac28a`, had pointed the 1.2 GHz grade's own
checks at the 1.1 GHz layouts, which `3d32ddf` fixed. The six 1.1 GHz configurations gave SIGNOFF PASS and release-bar PASS. The
three 1.2 GHz configurations gave SIGNOFF OPEN and release-bar FAIL on the testbench's two runs alone, so the
1.2 GHz grade was not signed off in release 1.1. Those two runs were faults of the testbench, which the commits
after it correct.

## Release 1.2

Release 1.2 is commit `c331bd6`. It signs off the 1.2 GHz grade beside the 1.1 GHz grade of releases 1.0 and 1.1,
whose RTL and figures it keeps. `make release THREADS=4` on a clean clone of that commit rebuilt both grades to
GDS, gave SIGNOFF PASS in the whole sign-off run and release-bar PASS at all nine configurations, with the record
compared at all nine, passed every own check and faulty case, the testbench's period sweep and its APB faulty
copies, and wrote the hand-off views of both grades, in 140 minutes (runs/2026-12-26-release-1.2.rst).

Releases 1.0 and 1.1 were judged with the testbench before its fix. The fix changes only the testbench's APB
master, which now starts a back-to-back transfer only at the falling `pclk` edge of the completion before it,
its first-cycle access after `rst_n`, which may take the edge at which the transfer before it ended, and two
self-checks of the master. No 1.1 GHz figure moved with it, coverage and mutants included. Release 1.2 also
feeds the 1.2 GHz policer's memories from its clock pin, which took its memory-input hold before repair from
-6.5 to 21.1 ps, and lays out that policer and the grade's top again.

## Release 1.3

Release 1.3 is commit `2dc8220`. It adds the steppings C0 (B0 with spare cells at every level) and C1 (drop over
remark in the packer, in metal alone on C0) to the configurations of release 1.2, whose RTL, layouts and
figures it keeps. It was split by stepping, each part a `make release THREADS=4 RELEASE_PART=PART` on its own
clean clone of that commit with an empty HOME (runs/2026-12-26-release-1.3.rst). Part `steppings` took 4,455 s
and part `released` (A0, B0 and the 1.2 GHz grade) 11,929 s. 13 of the 14 configurations gave SIGNOFF PASS in
the whole sign-off run and release-bar PASS, with the record compared: `fp_policer`, `fp_packer`,
`fernleaf_pol`, their B0 and 1.2 GHz configurations, `fp_policer_c0`, `fp_packer_c0`, `fernleaf_pol_c0` and
`fp_packer_c1`. Every own check and faulty case of both parts passed, and the hand-off views of `a0`, `b0`,
`1200`, `c0` and `c1` were written. `fernleaf_pol_c1` is open: SIGNOFF OPEN and release-bar FAIL on the
frozen check alone, a `tool:` row of signoff/pending (the C1 top's layout equals its locked start, which the
check refuses to compare; tried again with the same result), with `make check-c1-top` passing in its place.
The layouts of A0, B0 and the 1.2 GHz grade equal release 1.2's byte for byte.

## Release 1.4

Release 1.4 is commit `03bd61e`. It adds derivative R2 (C1's design in a two-row outline of 1.50:1) to the
fourteen configurations of release 1.3, whose RTL, layouts and figures it keeps, split by part in the same way,
with R2 in the part `steppings` (runs/2026-12-27-release-1.4.rst). Each part was a `make release THREADS=4
RELEASE_PART=PART` on its own clean clone of that commit with an empty HOME: part `steppings` took 7,757 s and
part `released` (A0, B0 and the 1.2 GHz grade), run alone after it, 9,167 s. 14 of the 15 configurations gave
SIGNOFF PASS in the whole sign-off run and release-bar PASS, with the record compared: `fp_policer`,
`fp_packer`, `fernleaf_pol`, their B0 and 1.2 GHz configurations, `fp_policer_c0`, `fp_packer_c0`,
`fernleaf_pol_c0`, `fp_packer_c1` and `fernleaf_pol_r2`. `fernleaf_pol_c1` is open as in release 1.3: SIGNOFF
OPEN and release-bar FAIL on the frozen check alone, the `tool:` rows of signoff/pending, with `make
check-c1-top` passing in its place. Every own check and faulty case of both parts passed, and the hand-off views
of `a0`, `b0`, `1200`, `c0`, `c1` and `r2` were written. The clean clones rebuilt every released configuration
with the new scripts, and `cmp` found their netlists, DEFs, GDS, SPEF, abstracts and views equal to the
project's build of release 1.3 byte for byte (75 files from part `steppings`, 123 from part `released`,
the 1.2 GHz grade's 27 among them). CI on `03bd61e` failed its R2 partition check, which needed the partitions'
sign-off reports; `20d0cb7` fixes that check alone, and CI on a clean clone of it passed 64 of 64 steps; on a clean clone of `2e70917` (the
release's sources with its records), with the machine otherwise idle, CI passed 64 of 64 steps in 1,601 s.

After release 1.4 the interface, the integration notes and the specification were corrected on resets at clock
ratios other than the rated one (runs/2026-12-27-reset-documents.rst): `presetn` must be held for 8 `pclk`
cycles and 4 `clk` cycles, transfers are served from at least 8 `pclk` cycles and at least 4 `clk` plus 4
`pclk` cycles after `rst_n` rises, and eight outcomes at the ports that were unstated or stated twice are now
given once. RTL, constraints and layouts are release 1.4's. The C1 top's frozen check was tried again with
sign-off 1.6d and stops as before.

## Status

Both grades are signed off: the 1.1 GHz grade (A0 and B0) here and the 1.2 GHz grade below. Steppings C0 and
C1 are signed off at every level but the C1 top, whose frozen check the sign-off command cannot run on a
layout equal to its start (Steppings C0 and C1 below). Derivative R2, C1's design in a two-row outline, is
signed off in a whole `--record` run with every own check (Derivative R2 below). Closed for the
1.1 GHz grade: every level of both revisions gives SIGNOFF PASS in a whole sign-off run in both modes, `func` and
`shift`, at SS, TT and FF, with the outline at RTL freeze as a goal, and every own check and faulty case
passes. The runs of commit `28a184d`, recorded in runs/signoff.csv by commit `3154924`, give the figures
below (runs/2026-12-26-closure.rst), and the release runs of commits `3154924`, `3d32ddf`, `c331bd6` and
`2dc8220` (release 1.3, part `released`) and `03bd61e` (release 1.4, part `released`) repeated every one of them. Whole `--record` runs of all six 1.1 GHz configurations with the corrected testbench (commits
`cdd51ca` to `4cf6983`, the same layouts) gave SIGNOFF PASS again and moved no figure, coverage and mutants
included. No row of signoff/pending names an A0 or B0 configuration.

Open, and known weaknesses (doc/verification.rst lists them in full):

- Thin margins: hold at FF is +3.9 ps at the top in A0 (+7.5 ps in B0) and +4.1 ps in the policer, under the
  5 ps that the flow repairs to, and the top's static drop is 2.26% against its 2.5%.
- The B0 configurations name 10 ps of hold uncertainty, but sign-off judges the first matching entry, the
  limits' 5 ps, so `make check-b0-constraints` holds B0's figure instead.
- Setup across the partition boundaries is +114.7 ps at SS, against +126.4 ps before the top's clock tree was
  rebalanced, on a path that the change did not touch.
- Mutant survivors: at the top, reading all four banks at once (no output effect); at the policer, a nonzero
  reset value of `cfg_rdata`, which reaches no port; three at the packer.
- Memory timing and power rest on the kit's single-corner SRAM model and are estimates.
- Steppings: the C1 top's frozen check is open as a `tool:` row (its layout equals the locked start), with
  `make check-c1-top` in its place, so release 1.4 is signed off at 14 of its 15 configurations (release 1.3 at 13 of 14); C0's packer
  keeps the thinnest hold at FF (+5.4 ps, +5.5 ps in C1); spare flops are on no scan chain, so one taken into use is not
  tested by scan; the top's spares take 4.9% of its cell area against the plan's 4%, since the west region and
  the channels need clusters of their own.
- The bench runs `pclk` at 5.0 ns only, slower than `clk`, so no run reaches the clock ratios at which the
  `clk` terms of the reset rules decide the outcome.
- Derivative R2: boundary skew at FF is 29.1 ps at the packer, 0.9 ps under the 30 ps margin; hold at FF is
  +4.9 ps; the top's spares take 4.6% of its cell area; the packer's feed inputs run along the spine, not over
  the north band as the plan had them.

RTL freeze: the RTL (rtl/ and models/) is frozen as of commit `a284227` (Set the policer's profile table to
8 entries), the last commit that changed it. The die outline is 634.716 x 122.040 um, a die area of
77,460.7 um2 (5.20:1), with policer partitions of 132.732 x 99.360 um and a packer of 48.600 x 68.040 um.
These are the sign-off goals on die area at each level.

| Target | Required | Measured | Run |
|---|---|---|---|
| whole sign-off run, both modes, SS, TT and FF | SIGNOFF PASS at every level | PASS at all three levels in A0 and in B0 | sign-off, runs/2026-12-26-closure.rst |
| die area | at most 13,189 / 3,307 / 77,461 um2 | 13,188.3 / 3,306.7 / 77,460.7 um2 | sign-off goal |
| throughput | 1 descriptor per pipe per cycle | 100% | bench `test=workload`, `make check-workload` |
| latency | fixed, at most 20 cycles | 17, every descriptor | bench `test=workload`, `make check-workload` |
| setup slack at SS, `func` | met | policer +50.5 ps, packer +127.8 ps, top +115.2 ps | sign-off |
| hold slack at FF, both modes | met | policer +4.1 ps, packer +6.9 ps, top +3.9 ps | sign-off |
| clock slew, every tree pin, each corner and mode | at most 100 ps | policer 76.9 ps, packer 65.5 ps, top 77.4 ps (`pclk`), all at SS | `make clock-slew-all` |
| skew across partition boundaries, SS and FF | within 40 ps (held to 30 ps) | 21.7 ps at SS (top to `u_pol2`), 15.7 ps at FF | `make boundary-skew` |
| flat timing across the levels, both modes | met | setup +47.2 ps at SS, hold +4.2 ps at FF; across boundaries +114.7 ps and +31.7 ps | `make flat-timing` |
| SRAM input hold slack without delay cells | at least 15 ps | 28.8 ps before repair | policer clock tree stage |
| static IR drop | 3% per rail (2.5% top, 0.5% per partition) | policer 0.365%, packer 0.221%, top 2.259% (bump feeds) | sign-off |
| power | estimate | top 112.2 mW (policer 25.12 mW each, packer 5.32 mW) | sign-off |
| coverage | 90% of lines and branches | policer 100%, 100%; packer 100%, 100%; top 99.7%, 99.1% | sign-off coverage |
| mutants caught | 26 of 30, 14 of 20 in control | top 100% (30 of 30), 95% in control; policer 96.7%, 95%; packer 90%, 95% | sign-off mutant check |
| resets from a random start | `rst_n` and `presetn` at their minimum, alone and together | pass at three seeds each, the faulty copy caught | `make bench-reset`, sign-off bench |
| testbench over `clk` periods | every run at 0.800 to 0.950 ns, three seeds | 489 of 489 runs pass; both APB self-checks fail on the old sequencing | `make bench-periods`, `make bench-protocol-bad` |
| utilization at placement | policer 53%, packer 58%, within 1 point | 53.2%, 57.9% (routed 54.4%, 61.2%) | `make check-layout-all` |
| outline | about 5:1 | 634.7 x 122.0 um (5.20:1) | `make check-layout-all` |
| channels between partitions | at most 12 um | 10.15 to 10.26 um, bands 10.8 and 11.9 um | `make check-layout-all` |
| SLVT share | at most 25% of cells | policer 6.0%, packer 0.4%, top 8.1%, chip 5.8% | `make check-layout-all` |
| hold buffers, counted from the repair's lists | under 10% of cell area | policer 1.3%, packer 2.2%, top 5.1%, chip 1.6% | `make check-layout-all` |
| cells at first synthesis | estimates 24,000 / 18,000 / 8,000 | 24,489 / 8,245 / 3,165 | runs/2026-12-25-trial.rst |
| B0: hold uncertainty 10 ps, transition 100 ps | SIGNOFF PASS, at most 3% of instances | PASS at all three levels; 1.85%, 1.88%, 1.37%; hold at FF +6.7, +4.4, +7.5 ps | sign-off, `make check-b0-constraints` |
| B0 hold buffers | under 10% of cell area | policer 2.2%, packer 2.9%, top 5.8%, chip 2.5% | `make b0-checks` |

## 1.2 GHz grade

The 1.2 GHz grade is the frozen RTL laid out again at a `clk` period of 0.833 ns, with the B0 stepping's 10 ps of
hold uncertainty and 100 ps of maximum transition from its first run, in the 1.1 GHz outlines
(runs/2026-12-26-grade-1200.rst). Its configurations are `signoff/LEVEL_1200.toml`, with the locked limits of
the same name, and `make ... GRADE=1200` builds it in build/1200.

The 1.2 GHz grade is signed off. Its whole sign-off runs give SIGNOFF PASS at all three levels, in both modes
at SS, TT and FF, bench, gate simulation, coverage and mutants included, its release bars pass, and every own
check and faulty case passes on its layouts (release 1.2). In release 1.1 two runs of the testbench had failed
at 0.833 ns from the testbench's own APB and reset sequencing, which the testbench now corrects (verification document, 1.2 GHz grade). The policer's
memory branch is now fed from its clock pin through a tap buffer, so the memory inputs keep 21.1 ps of hold
slack before repair and get no delay cell, as at 1.1 GHz, and the policer and the top were laid out again.

Open, and weaknesses of the grade: boundary skew is 30.3 ps at SS at `u_pol2`, within the 40 ps limit but over
the 30 ps to which the layouts are held (signoff/pending), since the top's tree spread grew from 17.1 ps at the
tree stage to 35.5 ps routed; the top's drop is 2.457% of its 2.5% with the 1.1 GHz grid; flat hold at FF is
+1.4 ps, at the top's output `ext0_data[75]`; the top's global route stage may end at -10 ps in the flow's own
mode (runs/2026-12-26-grade-1200.rst).

| Target | Required | Measured, 1.2 GHz | 1.1 GHz (A0) |
|---|---|---|---|
| whole sign-off run, both modes, SS, TT and FF | SIGNOFF PASS | PASS at all three levels | PASS |
| setup slack at SS, `func` | met | policer +43.7 ps, packer +89.6 ps, top +75.7 ps | +50.5, +127.8, +115.2 ps |
| hold slack at FF, 10 ps uncertainty, both modes | met | policer +5.9 ps, packer +5.3 ps, top +8.1 ps | +4.1, +6.9, +3.9 ps (5 ps) |
| SRAM input hold slack without delay cells | at least 15 ps | 21.1 ps before repair, no delay cell; 22.3 ps at FF after repair | 28.8 ps |
| static IR drop | 2.5% top, 0.5% per partition | top 2.457%, policer 0.360%, packer 0.278% | 2.259%, 0.365%, 0.221% |
| power | estimate | top 122.6 mW (policer 27.28 mW, packer 5.78 mW) | 112.2 mW |
| coverage | 90% of lines and branches | policer 100%, 100%; packer 100%, 100%; top 99.7%, 99.1% | the same |
| mutants caught | 26 of 30, 14 of 20 in control | top 100%, 95%; policer 96.7%, 95%; packer 90%, 95% | the same |
| skew across partition boundaries, SS and FF | within 40 ps (held to 30 ps) | 30.3 ps at SS (`u_pol2`), 24.9 ps at FF | 21.7, 15.7 ps |
| die area | the 1.1 GHz outlines | 13,188.3 / 3,306.7 / 77,460.7 um2 | the same |
| cells at synthesis | | 25,274 / 8,268 / 3,166 | 24,481 / 8,245 / 3,160 |
| throughput, latency | 100%, at most 20 cycles | 100%, 17 | 100%, 17 |
| clock slew, every tree pin, each corner and mode | at most 100 ps | policer 73.8 ps, packer 69.2 ps, top 72.9 ps | 76.9, 65.5, 77.4 ps |
| flat timing across the levels, both modes | met | setup +42.4 ps at SS, hold +1.4 ps at FF; across boundaries +113.1 ps and +22.6 ps | +47.2, +4.2; +114.7, +31.7 ps |
| scan shift through every chain, four-state reset check | pass | pass at every level (4, 2 and 21 chains) | pass |
| utilization at placement (routed) | no target: the 1.1 GHz outlines | policer 56.9% (58.3%), packer 60.9% (65.0%) | 53.2% (54.4%), 57.9% (61.2%) |
| SLVT share | at most 25% of cells | policer 5.8%, packer 0.5%, top 11.3%, chip 5.7% | 6.0, 0.4, 8.1, 5.8% |
| hold buffers, counted from the repair's lists | under 10% of cell area | policer 1.7%, packer 3.9%, top 5.4%, chip 2.1% | 1.3, 2.2, 5.1, 1.6% |

The sign-off figures come from the `--record` runs of commit `4cf6983`, recorded in runs/signoff.csv by commit
`1ed5a16`, and the own checks' from `make ... GRADE=1200` on the same layouts. The packer's layout did not
change, and its figures are those of release 1.1. The release 1.2 run of commit `c331bd6` repeated them all,
faulty cases included.

## Steppings C0 and C1

C0 is B0 with spare clusters at every level and one repair round of hold and slew cells, and C1 makes drop take
precedence over remark in the packer, in metal alone on C0 (runs/2026-12-26-steppings-c0-c1.rst, Fernleaf-POL
specification, Spare cells and stepping C0, and Stepping C1). Both run at 1.1 GHz with B0's 10 ps of hold
uncertainty and 100 ps of transition, which their locked limits state. Their configurations are
`signoff/LEVEL_c0.toml` and `signoff/LEVEL_c1.toml` (packer and top), written from B0's by
scripts/stepping_config.py, and `make c0` and `make c1` build them in build/c0 and build/c1.

C0 is signed off at every level, and C1 at the packer. The top of C1 is C0's top with the packer's C1 views, and
its final DEF equals C0's byte for byte, so sign-off's frozen check stops there ("frozen.start is the final
layout itself"). That item and its release bar stand in signoff/pending as `tool:` rows, `make check-c1-top`
compares the two layouts in its place, and every other check of the C1 top passes.

| Target | Required | Measured | Run |
|---|---|---|---|
| whole sign-off run, C0 | SIGNOFF PASS | PASS at all three levels | `--record` runs of commit `81c3023` |
| whole sign-off run, C1 | SIGNOFF PASS | packer PASS (equivalence with the resynthesized C1 RTL, base layers of C0 kept, 48 nets rerouted); top FAIL on frozen alone, listed as a `tool:` row | the same |
| spare share of standard-cell area | about 2%, the top about 4% | policer 2.0% (22 clusters), packer 1.9% (6), top 4.9% (58) | `make c0` |
| largest distance from a cell to a complete cluster | at most 20 um | 18.75, 15.97, 18.13 um; 34.2 to 36.5 um with one cluster taken out, refused | `make spare-distance-all`, `make spare-distance-bad` |
| spare flops on leaf nets | slew and hold margins kept | 20, 1 and 18 flops; clock-pin slew at most 66.3 ps, sinks' hold at least 14.9 ps | spare stage report |
| hold at FF before and after the repair round | met | +6.7 -> +7.8, +5.5 -> +6.9, +8.0 -> +8.0 ps (flow) | repair round report |
| setup at SS, hold at FF, C0 | met | policer +50.3 / +7.7 ps, packer +131.5 / +5.4 ps, top +114.9 / +5.6 ps | sign-off |
| C1 mapping | whole-level timing met at SS and FF, 100 ps transition | 16 spares (2 BUF, 4 INV, 2 NOR2, 8 AO22), setup +85.2 ps, hold +6.8 ps (flow), no slew miss; sign-off +130.9 / +5.5 ps | `make c1` |
| C1 bench | entries with drop and remark both set reached | 10 of 10 runs pass, six reach them (8,225 in `workload`) | `make bench-c1`, `make bench-c1-bad` |
| own checks on C0 | as at 1.1 GHz | all pass: utilization 53.2/57.9% at placement, SLVT chip 5.5%, hold cells chip 2.8%, clock slew 77.7 ps, boundary skew 22.9 ps, flat +46.9 / +6.0 ps | `make c0-checks` |
| released configurations | unchanged | B0 rebuilt with the new ECO stage: same sha256 of every final DEF, GDS, SPEF and view; A0 and 1.2 GHz stages unchanged | runs/2026-12-26-steppings-c0-c1.rst |

## Derivative R2

R2 is C1's design in a two-row outline of about 3:2 for a second chip's slot, with the same edges for
descriptors, extension words, APB and scan (Fernleaf-POL specification, Derivative R2). Its partitions are C1's,
byte for byte (the C0 policer and the C1 packer), and only the top is laid out again, from C0's netlist, in
348.732 x 232.200 um (80,975.6 um2, 1.50:1, against the goal of 81,334 um2). The policers stand in two rows with
a 10.8 um spine between them, the north row mirrored so that all four face it with their data pins, and the
packer in a west column with its pin edge at the spine's west end. Its configuration is
`signoff/fernleaf_pol_r2.toml` with the locked limits of the same name, `make r2` builds it in build/r2, and
`make r2-checks` runs every own check of the final layouts on it (runs/2026-12-27-r2.rst).

![Derivative R2 routed: packer in the west column, policers 0 and 1 (mirrored) north of the spine, 2 and 3 south of it](doc/images/fernleaf_pol_final_r2.png)

R2 is signed off: its whole `--record` run of commit `75a6550` gave SIGNOFF PASS, and `make r2-checks` passed
every own check and faulty case on the same layout, the check that every partition file R2 reads equals C1's
among them. Its weaknesses: boundary skew at FF is 29.1 ps at the packer, under the 30 ps margin by 0.9 ps;
hold at FF is +4.9 ps; and the packer's feed inputs run along the spine rather than over the north band, with
the spine at 33% of its free tracks against the strip's north band at 54%.

| Figure | R2 | C1's strip |
|---|---|---|
| die, aspect | 348.732 x 232.200 um, 80,975.6 um2, 1.50:1 | 634.716 x 122.040 um, 77,460.7 um2, 5.20:1 |
| busiest channel at global route (nets on free tracks of M2, M4, M6) | spine 202 of 610 (33%), north band 188 of 612 (31%) | north band 329 of 610 (54%) |
| global-route overflow | 0 | 0 |
| setup at SS, hold at FF (sign-off) | +117.6 ps, +4.9 ps | +114.9 ps, +5.6 ps |
| boundary skew, SS and FF (held to 30 ps) | 24.5 ps, 29.1 ps | 22.9 ps |
| static drop, VDD and VSS (2.5% each) | 1.46%, 1.31% (35 and 30 bumps) | 2.26%, 1.86% (39 and 36 bumps) |
| power | 112.6 mW | 112.5 mW |
| top's spares | 57 clusters, 521 cells, 57.8 um2 (4.6%), 8 flops, 18.52 um at most | 58 clusters, 540 cells, 62.4 um2 (4.9%), 18 flops, 18.13 um |

## Sign-off

The project's sign-off is the installed `signoff` command, which the project needs and does not contain.
Each level has its configuration in signoff/ for each grade and revision (`fp_policer.toml`, `fp_packer.toml`,
`fernleaf_pol.toml`, the B0 files `*_b0.toml`, the 1.2 GHz grade's `*_1200.toml`, the steppings' `*_c0.toml`
and `*_c1.toml`, and R2's `fernleaf_pol_r2.toml`), which includes the locked limits of its grade or stepping. Only SIGNOFF PASS at every level
counts as signed off. Items not met stand in signoff/pending, which now holds a project row for the 1.2 GHz
grade's boundary skew over the 30 ps margin and two `tool:` rows for the C1 top's frozen check and its
release bar.
`make signoff` rebuilds every level of the 1.1 GHz grade from its sources to GDS, runs the whole sign-off command
at each level, partitions first, and then the own checks of the final layouts, each also on a faulty case that
it must refuse, for A0 and then for B0, with C0, C1 and R2 beside them, and writes the hand-off views. `make
signoff GRADE=1200` does the same for the 1.2 GHz grade. `make release` runs both grades side by side, hands off
both, and then runs sign-off's release bars (`signoff run --release`) at all fifteen configurations.
`make release RELEASE_PART=released` takes A0, B0 and the 1.2 GHz grade alone, and `RELEASE_PART=steppings`
C0, C1 and R2 alone, for a release split by stepping, each part from a clean clone of the same commit.

The 1.2 GHz grade's sign-off configurations and design descriptions are written by scripts/grade_config.py from
the 1.1 GHz ones, and `make check-grade-configs` holds them to it.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs `signoff run --only lock,design,bench,coverage`
at every level, the mutant check at the top, the policer's flow through placement with its checks,
equivalence of that netlist with the RTL, the floorplan checker, every level routed to GDS (the top against
the routed partitions), early sign-off on every placed level, the own checks of the final layouts, each also
on its faulty case, and the B0 ECO with the sign-off frozen and goal checks and the own checks on its layouts.
For the 1.2 GHz grade it checks the three configurations against the lock and against their generator. It runs
the RTL testbench at `clk` periods of 0.800, 0.833, 0.909 and 0.950 ns at three seeds, and the faulty copies of
the testbench's APB sequencing. For C0 and C1 it checks the configurations against their generator, builds
both steppings on the routed B0 levels, runs the spare distance and its faulty case, the C0 and C1 freezes with
C1's equivalence, the C1 top's comparison with C0's and its faulty case, and the C1 bench with its faulty cases.
For R2 it places the top around C1's partitions, runs its early sign-off, the outline and channel checks on the
placed floorplan with their faulty cases, and the partition check with its faulty cases, without the files that
the partitions' whole runs judged.
Flat timing and its faulty cases need each level's whole sign-off run, so only `make signoff` runs them. On a
clean clone of the release commit `2dc8220` with an empty HOME, on an idle machine, `.ci/run` passed 56 of 56
steps in 1,468 s, the mutant check running beside the other steps. On a clean clone of `da27bce` (release 1.3
completed in the records), likewise, it passed 56 of 56 in 1,726 s. With R2's steps, on a clean clone of
`20d0cb7` with an empty HOME, at the lowest priority and `CI_JOBS=4` beside a release part, it passed 64 of 64 in
2,306 s; that is not an idle machine's time.

| Command | Result |
|---|---|
| `make synth LEVEL=fp_policer` | synthesized netlist in build/fp_policer/1_synth.v |
| `make place LEVEL=...` | floorplan, power grid, global placement with scan, legal placement |
| `make place-all views` | every level placed, partition views at SS, TT and FF |
| `make final-views route-top` | partitions routed with their views at each corner, then the top routed to GDS |
| `make equivalence LEVEL=fp_policer` | the placed netlist proved equal to the RTL |
| `make check-floorplan LEVEL=...` | placement held to the floorplan and scan targets |
| `make scan-shift-all reset-check-all` | scan shift through every chain and the four-state reset check, on the routed netlists |
| `make clock-slew-all flat-timing boundary-skew` | clock slew at every tree pin, flat timing across the levels, skew across every boundary |
| `make check-layout-all check-workload` | utilization, channels, outline, pin sides, SLVT and hold-buffer shares; latency and throughput |
| `make bump-sources` | the top's feed points under the bumps, written into its sign-off configuration |
| `make b0` | the B0 ECO on every routed level, with its final databases, GDS and views in build/b0 |
| `make b0-checks` | every own check of the final layouts, on the B0 layouts |
| `make handoff` | database, GDS, DEF, LEF, Liberty at SS, TT and FF, netlist, SPEF, stand-alone constraints and a manifest of A0, B0, C0, C1, R2 and the 1.2 GHz grade in build/handoff |
| `make pictures` | the layout picture of each level in doc/images |
| `make bench-reset` | the bench's reset and preset runs from random start states at three seeds each |
| `make bench-periods` | every run of the bench's run list on the RTL at `clk` periods of 0.800 to 0.950 ns, at three seeds |
| `make bench-protocol-bad` | two faulty copies of the bench's APB sequencing, each of which must fail with its self-check's message |
| `make check-b0-constraints` | B0's hold uncertainty and transition limit in every B0 mode file |
| `make c0` | spare clusters on every routed B0 level and the repair round, with final databases, GDS and views in build/c0 |
| `make c0-checks` | every own check of the final layouts on C0, with the spare distance |
| `make spare-distance-all` | the largest distance from a standard cell to a complete spare cluster at each C0 level |
| `make c1` | the packer's C1 RTL resynthesized, the spare mapping of eco/c1/changes.txt on C0, and the top finished with it, in build/c1 |
| `make check-c1-top` | the C1 top's layout compared with C0's |
| `make bench-c1` | the bench's run list on the C1 RTL with the model and bench under the C1 switch |
| `make check-stepping-configs` | the configurations of C0, C1 and R2 as scripts/stepping_config.py writes them |
| `make r2` | R2's top placed and routed around C1's partitions, with its spares and repair round, in build/r2 |
| `make r2-checks` | every own check of the final layouts on R2, with the partition check and the outline, channel and bump checks |
| `make r2-pictures` | R2's placed and routed layouts and its congestion after global route, in doc/images |
| `make channel-tracks`, `channel-tracks-r2` | nets against free tracks at the busiest point of the strip's north band, R2's spine and north band |
| `make placed-drop-strip`, `placed-drop-r2` | the own estimate of the top's static drop on the placed floorplan |
| `make signoff` | every level rebuilt to GDS, the whole sign-off run at each, every own check, then the same for B0, and the hand-off views |
| `make ... GRADE=1200` | any target above for the 1.2 GHz grade, in build/1200 (`make signoff GRADE=1200`, `make check-layout-all GRADE=1200`) |
| `make check-grade-configs` | the 1.2 GHz grade's configurations as scripts/grade_config.py writes them |
| `make release` | both grades' `make signoff` side by side, the hand-off of both, then the release bars at all fifteen configurations (`RELEASE_PART=released` or `steppings` for one part) |
| `make ci` | the test command above |

build/ should be a link to a folder outside the repository, so that a clean checkout starts empty. The tools
that run each step, their versions and their make variables are described in tools/README.rst.

## Documents

doc/ holds the Fernleaf-POL specification (pipeline, forwarding, age rule, floorplan and clocking), the
Fernleaf-POL interface (ports, registers and behavior at the ports, written to verify from), the
verification document (the testbench and what each run covers), the design review record and the
integration notes. runs/ holds the table of runs and a record of each run that decided something.
