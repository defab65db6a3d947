# Fernleaf-POL

Fernleaf-POL is the ACL policer and metadata carrier of a line-card packet processor, in ASAP7 at 1.1 GHz.
It takes one 128-bit descriptor per cycle from each of two ingress pipes, meters it in up to four two-rate
three-color meters (RFC 2698, color-aware), and returns the ACL result, the meter colors and the counter
indices in two 64-bit extension words with a CRC-16, exactly 17 cycles later. It is built as a top level
with four hardened policer partitions, each with eight 128x64 1R1W SRAMs, and one packer partition.

![Fernleaf-POL routed, west to east: top region, packer, policers 0 to 3](doc/images/fernleaf_pol_final.png)

## Status

Every level is routed to GDS and signed off, in both revisions. For A0, a whole sign-off run in both modes,
`func` and `shift`, at SS and FF gave SIGNOFF PASS for `fp_policer`, `fp_packer` and then `fernleaf_pol`, the
top against the partitions' routed layouts and fed from the bump sites (runs/2026-12-25-signoff-pass.rst).
For B0, the late change's ECO on each routed A0 level (hold uncertainty 10 ps, maximum transition 100 ps)
added 565, 192 and 119 cells, 1.85%, 1.88% and 1.20% of the placed cells, moved none, and each level's whole
B0 run gave SIGNOFF PASS with every A0 cell, pin and clock tree frozen (runs/2026-12-25-b0-eco.rst). The
project's own checks of the final layouts (scan shift through every chain, four-state reset, clock slew at
every tree pin, flat timing across the hierarchy, boundary skew, utilization, channels, outline and pin sides,
SLVT and hold-buffer shares, latency and throughput) pass on both revisions and run in CI and in `make
signoff`. `make signoff` on a clean clone of commit `afba2ac` rebuilt every level to GDS and its B0 ECO,
gave SIGNOFF PASS at all six runs (three levels in each revision) with their figures within the record, and
passed every own check and faulty case of both revisions, in about 45 minutes on 4 threads. Nothing stands in
signoff/pending.

RTL freeze: the RTL (rtl/ and models/) is frozen as of commit `a284227` (Set the policer's profile table to
8 entries), the last commit that changed it. From here an RTL change needs a reason from a report, a review
or a failing test. The die outline that the measured utilizations give is 634.716 x 122.040 um, a die area
of 77,460.7 um2 (5.20:1), with policer partitions of 132.732 x 99.360 um (54.4% utilization, target 53%)
and a packer of 48.600 x 68.040 um (61.2%, target 58%).

The A0 figures below come from the sign-off runs of commit `dcfde32` (Record: fernleaf_pol SIGNOFF PASS) and
the B0 figures from those of commit `0b32312` (Record: B0 SIGNOFF PASS at every level), each with the own
checks on the same layouts, unless the table names an earlier run.

| Target | Required | Measured | Run |
|---|---|---|---|
| whole sign-off run, both modes, SS and FF | SIGNOFF PASS at every level | PASS at all three levels | runs/2026-12-25-signoff-pass.rst |
| throughput | 1 descriptor per pipe per cycle | 100% | bench `test=workload`, `make check-workload` |
| latency | fixed, at most 20 cycles | 17, every descriptor | bench `test=workload`, `make check-workload` |
| setup slack at SS, `func` | met | policer +50.5 ps, packer +127.8 ps, top +118.7 ps | sign-off |
| hold slack at FF, both modes | met | policer +4.1 ps, packer +6.9 ps, top +9.2 ps | sign-off |
| clock slew, every tree pin, each corner and mode | at most 100 ps | policer 76.9 ps, packer 65.5 ps, top 80.7 ps (`pclk`), all at SS | `make clock-slew-all` |
| skew across partition boundaries, SS and FF | within 40 ps | 38.9 ps at SS (top to packer), 18.4 ps at FF | `make boundary-skew` |
| flat timing across the levels, both modes | met | setup +47.2 ps at SS, hold +7.5 ps at FF; across boundaries +126 ps and +25.9 ps | `make flat-timing` |
| SRAM input hold slack without delay cells | at least 15 ps | 28.8 ps before repair | policer clock tree stage |
| static IR drop | 3% per rail (2.5% top, 0.5% per partition) | policer 0.365%, packer 0.221%, top 2.259% (bump feeds) | sign-off |
| power | estimate | top 112.3 mW (policer 25.12 mW each, packer 5.32 mW) | sign-off |
| coverage | 90% of lines and branches | policer 100%, 100%; packer 100%, 100%; top 99.3%, 98.7% | sign-off coverage |
| mutants caught | 26 of 30, 14 of 20 in control | top 100%, 95% in control | sign-off mutant check at the top |
| utilization | policer 53%, packer 58% | 54.4%, 61.2% routed | `make check-layout-all` |
| outline | about 5:1 | 634.7 x 122.0 um (5.20:1) | `make check-layout-all` |
| channels between partitions | at most 12 um | 10.15 to 10.26 um, bands 10.8 and 11.9 um | `make check-layout-all` |
| SLVT share | at most 25% of cells | policer 6.0%, packer 0.4%, top 9.2%, chip 5.9% | `make check-layout-all` |
| hold buffers | under 10% of cell area | policer 1.3%, packer 2.2%, top 5.4%, chip 1.6% | `make check-layout-all` |
| cells at first synthesis | estimates 24,000 / 18,000 / 8,000 | 24,489 / 8,245 / 3,165 | runs/2026-12-25-trial.rst |
| placed cells | about 122,000 | 139,686 routed without fill (4 x 29,959 + 10,040 + 9,810) | `make check-layout-all` |
| B0: hold uncertainty 10 ps, transition 100 ps | SIGNOFF PASS, at most 3% of instances | PASS at all three levels; 1.85%, 1.88%, 1.20%; hold at FF +6.7, +4.4, +8.4 ps | runs/2026-12-25-b0-eco.rst |
| B0 hold buffers | under 10% of cell area | policer 2.2%, packer 3.0%, top 6.1%, chip 2.5% | `make b0-checks` |

## Sign-off

The project's sign-off is the installed `signoff` command, which the project needs and does not contain.
Each level has its configuration in signoff/ (`fp_policer.toml`, `fp_packer.toml`, `fernleaf_pol.toml`),
which includes the locked limits of the same name. Only SIGNOFF PASS at every level counts as signed off.
Items not met stand in signoff/pending, which is empty at present and then absent. `make signoff` rebuilds
every level from its sources to GDS, runs the whole sign-off command at each level, partitions first, and then
the own checks of the final layouts, each also on a faulty case that it must refuse.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs `signoff run --only lock,design,bench,coverage`
at every level, the mutant check at the top, the policer's flow through placement with its checks,
equivalence of that netlist with the RTL, the floorplan checker, every level routed to GDS (the top against
the routed partitions), early sign-off on every placed level, the own checks of the final layouts, each also
on its faulty case, and the B0 ECO with the sign-off frozen and goal checks and the own checks on its layouts.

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
| `make handoff` | database, GDS, DEF, LEF, Liberty at SS, TT and FF, netlist, SPEF and constraints of A0 and B0 in build/handoff |
| `make pictures` | the layout picture of each level in doc/images |
| `make signoff` | every level rebuilt to GDS, the whole sign-off run at each, every own check, then the same for B0 |
| `make ci` | the test command above |

build/ should be a link to a folder under /var/cache. The tools that run each step, their versions and
their make variables are described in tools/README.rst.

## Documents

doc/ holds the Fernleaf-POL specification (pipeline, forwarding, age rule, floorplan and clocking), the
Fernleaf-POL interface (ports, registers and behavior at the ports, written to verify from), the
verification document (the testbench and what each run covers), the design review record and the
integration notes. runs/ holds the table of runs and a record of each run that decided something.
