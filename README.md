# khamsin-tbu

khamsin-tbu is the permission-resolving translation buffer of an accelerator IOMMU quadrant,
built in ASAP7 for 1.06 GHz at SS. Eight copies of the hardened partition `tbu_port` (one
per DMA port, each with a 256-entry 4-way TLB in two 64x256 SRAMs and three 64x64 permission
tables) sit under the top `khamsin_tbu`, which adds the walker port, fill and invalidation
distribution, the update sequencer, the fault log, BIST control and the register ring node.

![Placed partition](doc/pictures/tbu_port_place.png)

The design is not signed off. The figures below come from commit d955897 and the runs named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Partition throughput | 1.06 G lookups/s | 1.0604 | `tbu_port_tb +test=virus` |
| Top throughput | 8.48 G lookups/s | 8.484 | `khamsin_tbu_tb +test=virus` |
| Hit latency | at most 6 cycles | 4 | both virus runs |
| Partition cells | estimate 24,000, ceiling 48,000 | 30,595 (synthesis, MISS_DEPTH 8) | runs/tbu_port_miss_depth.rst |
| Partition timing at placement | WNS no worse than -47 ps | -6.8 ps (ideal clocks) | runs/tbu_port_miss_depth.rst |
| Partition outline | near-square, 54% | 121.6 x 121.5 um, 53.7% | runs/tbu_port_floorplan.rst |
| Top outline | about 2:1, 50 um grid | 550 x 300 um | runs/khamsin_tbu_views.rst |
| Coverage, partition | 90% lines and branches | 100% lines, 99.5% branches | signoff coverage |
| Mutants, partition | 26/30, 14/20 | pass | signoff mutants |
| Mutants, top | 26/30, 14/20 | 22/30 (open), control pass | tb/pending |
| IR drop, timing, DRC, LVS | SIGNOFF PASS | not run yet | |

## Test command

    make ci

It runs the function checks of both levels (design, bench, mutants, and coverage at the
partition), the partition flow through placement with its floorplan checks and early
sign-off, the top's synthesis with early sign-off, and the BIST unit test, side by side.
`.ci/run` calls it. It took 17 minutes on a clean clone. `make model` runs the Murphi
models (outside CI, needs the Debian package rumur).

## Tools

The project needs the installed `signoff` command, which is its sign-off, and OpenROAD,
OpenROAD-flow-scripts with its ASAP7 platform, Yosys with read_slang, Verilator, Icarus
Verilog, KLayout and rumur.

## State

Closed: interface specification, plan, integration notes and review table (doc/); reference
model and both benches; Murphi models, which found two faults that were fixed; RTL of both
levels; constraints by level and mode; the partition flow through placement and the top
through synthesis, floorplan and grid.

Open: the top bench's mutant score; scan stitching, clock trees, routing, GDS and whole
sign-off of both levels (scripts are started in flow/ and scripts/ but have not run to a
routed database); the project's scan-shift, four-state, flat-timing, flat-IR and BIST
netlist scripts, which wait for final netlists; RTL freeze.
