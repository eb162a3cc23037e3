# khamsin-tbu

khamsin-tbu is the permission-resolving translation buffer of an accelerator IOMMU quadrant,
built in ASAP7 for 1.06 GHz at SS. Eight copies of the hardened partition `tbu_port` (one
per DMA port, each with a 256-entry 4-way TLB in two 64x256 SRAMs and three 64x64 permission
tables) sit under the top `khamsin_tbu`, which adds the walker port, fill and invalidation
distribution, the update sequencer, the fault log, BIST control and the register ring node.

![Routed partition](doc/pictures/tbu_port_final.png)

The design is not signed off. The figures below come from runs on commit 9ac3346, the top's
routing figures from runs on commit 05bf183 (detailed routing capped by commit ea00bd5); the run named gives each.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Partition throughput | 1.06 G lookups/s | 1.0604 | `tbu_port_tb +test=virus` |
| Top throughput | 8.48 G lookups/s | 8.484 | `khamsin_tbu_tb +test=virus` |
| Hit latency | at most 6 cycles | 4 | both virus runs |
| Partition cells | estimate 24,000, ceiling 48,000 | 31,094 (synthesis), 35,443 routed | signoff tbu_port, runs/tbu_port_route.rst |
| Partition outline | near-square, 54% | 121.608 x 121.500 um, 54.1% | runs/tbu_port_floorplan.rst |
| Partition setup, SS | slack at least 0 | -9.3 ps (open) | signoff tbu_port |
| Partition hold, FF | slack at least 0 | +12.2 ps | signoff tbu_port |
| Partition slew | 0.32 ns | 11 pins up to 0.328 ns (open) | signoff tbu_port |
| Partition IR drop | 0.6% | 0.43% at 48.4 mW | signoff tbu_port |
| Partition DRC, LVS | clean | clean | signoff tbu_port |
| Top outline | about 2:1, 50 um grid, channels at most 12 um | 550 x 300 um, channels 11.88 um | `make targets` |
| Top timing, IR, DRC, LVS | SIGNOFF PASS | not run; routed with 23,127 routing violations, -612 ps setup at SS (flow report) | runs/khamsin_tbu_congestion.rst |
| Coverage, partition | 90% lines and branches | 100% lines, 99.5% branches | signoff coverage |
| Coverage, top | 90% lines and branches | 99.2% lines, 97.5% branches | signoff coverage |
| Mutants, partition | 26/30, 14/20 | pass | signoff mutants |
| Mutants, top | 26/30, 14/20 | 29/30, 20/20 | signoff mutants |

The whole sign-off run of the partition (`make signoff-port`) passes 26 checks and fails
two, which stand in signoff/pending. Its figures are in runs/signoff.csv.

## Test command

    make ci

It runs the function checks of both levels (design, bench, coverage and mutants), the
partition flow through placement with its floorplan checks and early sign-off, the top's
synthesis with early sign-off, and the BIST unit test, side by side. `.ci/run` calls it.
`make model` runs the Murphi models (outside CI, needs the Debian package rumur).

## Back end

| Command | What it builds |
|---|---|
| `make backend-port` | partition scan, clock tree, route, fill, GDS and one timing view a corner |
| `make signoff-port` | the whole sign-off run of the partition |
| `make gds-top` | the top on the partition's views, to its GDS |
| `make checks` | scan shift, four-state, BIST on netlists, flat timing, flat IR and targets |
| `make signoff` | both levels from a clean state, both sign-off runs and every check |
| `make pictures` | the layout pictures from the built databases |

Stages write their databases and logs under build/. `make signoff` runs outside CI and
stops on no failure; it reports each at the end.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and OpenROAD,
OpenROAD-flow-scripts with its ASAP7 platform, Yosys with read_slang, Verilator, Icarus
Verilog, KLayout and rumur.

## State

Closed: interface specification, plan, integration notes and review table (doc/); reference
model and both benches; Murphi models; RTL of both levels; constraints by level and mode;
the partition to a routed database, GDS and views, with its whole sign-off run.

On the partition's final netlist, the scan shift through all four chains (4,820 flops), the
four-state run after reset and the BIST of its five macros pass; the targets script passes
on the partition and the top's clock-tree database.

The top's global routing now ends in eight minutes with 30,993 overflowed gcells, where
the first pass ran 56 minutes without ending: the router had given M7 no tracks over the partitions while M7 was
its top layer, flat synthesis had merged the column nodes' FIFO read multiplexers into the
hub, and the hub stood in the middle channel. The column nodes are kept whole through
synthesis, and the hub and the columns' message FIFOs stand in the band above the top-row
partitions (runs/khamsin_tbu_congestion.rst).

The second pass reached a final database and GDS of the top (`make gds-top`), with 23,127
detailed-routing violations left after seven passes, three quarters of them in the middle
channel over columns 1 and 2; on it the flow's report reads -612 ps setup at SS and -223 ps
hold at FF. These are not sign-off figures.

![Top after detailed routing](doc/pictures/khamsin_tbu_final.png)

Open: the partition's setup (-9.3 ps) and slew misses; a clean route of the top and its
whole sign-off run, and with them flat timing, flat IR and the top-level scan, four-state
and BIST runs on a final netlist. The top's clock-tree database misses setup by 281.2 ps at
the slow corner (column records and walk requests into the hub's arbiters), and its hub
registers reach their clock 89 ps after the partitions' registers. RTL freeze is not
declared.
