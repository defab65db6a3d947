# Fernleaf-POL

Fernleaf-POL is the ACL policer and metadata carrier of a line-card packet processor, in ASAP7 at 1.1 GHz.
It takes one 128-bit descriptor per cycle from each of two ingress pipes, meters it in up to four two-rate
three-color meters (RFC 2698, color-aware), and returns the ACL result, the meter colors and the counter
indices in two 64-bit extension words with a CRC-16, exactly 17 cycles later. It is built as a top level
with four hardened policer partitions, each with eight 128x64 1R1W SRAMs, and one packer partition.

![Fernleaf-POL placed, west to east: top region, packer, policers 0 to 3](doc/images/fernleaf_pol_place.png)

## Status

The trial netlist is complete: the specification, the reference model, the full-size RTL and its
testbench, constraints by mode, and every level synthesized and placed on its designed floorplan at
1.1 GHz. All three levels are also routed to GDS, the top against the routed partitions. A whole
sign-off run gave SIGNOFF PASS for the packer partition. The policer's run is OPEN, with every check passed
but its static drop on VSS (0.539% against 0.5%). The top is not signed off: its second run passed every
check but levels, which waits for the policer, and its figure record. The RTL is not frozen. The
figures come from the runs recorded in runs/ (placement from commit `Resize the partitions to the current
netlists`, partition routing from `Add clock tree, global and detailed routing`, the top's routing from
`Route the top against the partitions' routed views`, the bench and mutants from `Testbench: read the
stamp over several ticks`).

| Target | Required | Measured | Run |
|---|---|---|---|
| throughput | 1 descriptor per pipe per cycle | 100% | bench `test=workload` |
| latency | fixed, at most 20 cycles | 17, every descriptor | bench `test=workload` |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | sign-off mutant check at the top |
| placed setup slack at SS, `func`, ideal clocks | no worse than -45 ps | policer +52.7 ps, packer +124.2 ps, top +49.4 ps | runs/2026-12-25-trial.rst |
| routed setup slack at SS, flow's extraction | met | policer +46.6 ps, packer +117.7 ps, top +92.0 ps | runs/2026-12-25-partitions-routed.rst |
| routed hold slack at FF, flow's extraction | met | policer +8.3 ps, packer +7.3 ps, top +5.7 ps | runs/2026-12-25-partitions-routed.rst |
| skew across partition boundaries, SS and FF | within 40 ps | at most 25.5 ps | top's final stage report |
| clock slew | at most 100 ps | policer 75.3 ps, packer 65.4 ps, top 67.6 ps (flow's reading) | runs/2026-12-25-partitions-routed.rst |
| SRAM input hold slack without delay cells | at least 15 ps | 30.0 ps before repair | runs/2026-12-25-partitions-routed.rst |
| utilization | policer 53%, packer 58% | 53.2%, 57.9% | runs/2026-12-25-trial.rst |
| outline | about 5:1 | 634.7 x 122.0 um (5.2:1) | runs/2026-12-25-trial.rst |
| channels between partitions | at most 12 um | 10.15 to 10.26 um | runs/2026-12-25-trial.rst |
| SLVT share | at most 25% of cells | policer 5.9%, packer 0.4%, top 6.6%, routed | runs/ |
| cells at first synthesis | estimates 24,000 / 18,000 / 8,000 | 24,489 / 8,245 / 3,165 | runs/2026-12-25-trial.rst |
| placed cells | about 122,000 | 150,118 (4 x 32,154 + 9,709 + 11,793) | runs/2026-12-25-trial.rst |
| whole sign-off run, both modes, SS and FF | SIGNOFF PASS at every level | packer PASS; policer OPEN (drop); top FAIL on levels and record only | runs/2026-12-25-signoff-first.rst |
| static IR drop | 3% per rail (2.5% top, 0.5% per partition) | packer passes; policer 0.539% on VSS; top passes when fed over every M9 strap, bump feeds not yet modeled | runs/2026-12-25-signoff-first.rst |
| hold buffers, B0 ECO | under 10% of area, 3% of instances | not run yet | |

## Sign-off

The project's sign-off is the installed `signoff` command, which the project needs and does not contain.
Each level has its configuration in signoff/ (`fp_policer.toml`, `fp_packer.toml`, `fernleaf_pol.toml`),
which includes the locked limits of the same name. Only SIGNOFF PASS at every level counts as signed off.
Items not met yet stand in signoff/pending.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs `signoff run --only lock,design,bench` at
every level, the mutant check at the top, the policer's flow through placement with its checks,
equivalence of that netlist with the RTL, the floorplan checker, and early sign-off on every placed level.

| Command | Result |
|---|---|
| `make synth LEVEL=fp_policer` | synthesized netlist in build/fp_policer/1_synth.v |
| `make place LEVEL=...` | floorplan, power grid, global placement with scan, legal placement |
| `make place-all views` | every level placed, partition views at SS, TT and FF |
| `make equivalence LEVEL=fp_policer` | the placed netlist proved equal to the RTL |
| `make check-floorplan LEVEL=...` | placement held to the floorplan and scan targets |
| `make ci` | the test command above |

build/ should be a link to a folder under /var/cache. The tools that run each step, their versions and
their make variables are described in tools/README.rst.

## Documents

doc/ holds the Fernleaf-POL specification (pipeline, forwarding, age rule, floorplan and clocking), the
Fernleaf-POL interface (ports, registers and behavior at the ports, written to verify from), the
verification document (the testbench and what each run covers), the design review record and the
integration notes. runs/ holds the table of runs and a record of each run that decided something.
