# khamsin-tbu

khamsin-tbu is the permission-resolving translation buffer of an accelerator IOMMU quadrant,
built in ASAP7 for 1.06 GHz at SS. Eight copies of the hardened partition `tbu_port` (one
per DMA port, each with a 256-entry 4-way TLB in two 64x256 SRAMs and three 64x64 permission
tables) sit under the top `khamsin_tbu`, which adds the walker port, fill and invalidation
distribution, the update sequencer, the fault log, BIST control and the register ring node.

![Routed partition](doc/pictures/tbu_port_final.png)

![Top, final layout](doc/pictures/khamsin_tbu_final.png)

The design is not signed off. The repair round (commit 86cbd0b) changed the RTL of both
levels after the freeze: page invalidations queue behind waiting installs, walks leave the
miss queue oldest first, and the DMA handshakes close as soon as `rst_n` falls. Both levels
are laid out again on that RTL, to GDS and hand-off views (record "Repair round"). Every
figure below comes from one rebuild of both levels from committed files with the flow of
commit e74f8b8, and from the whole sign-off run of each level on it. The partition's run
reads SIGNOFF PASS with 29 checks. The top's run reads SIGNOFF FAIL, with 27 checks passed and
two limits missed: four long nets over the slew limit, and 2.25% of IR drop on one VDD rail
against 2.0%. Both misses stand in signoff/pending with their figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Partition throughput | 1.06 G lookups/s | 1.0604 | `tbu_port_tb +test=virus` |
| Top throughput | 8.48 G lookups/s | 8.484 | `khamsin_tbu_tb +test=virus` |
| Hit latency | at most 6 cycles | 4 | both virus runs |
| Partition cells | estimate 24,000, ceiling 48,000 | 32,181 (synthesis) | signoff tbu_port |
| Partition outline | near-square, 54% | 122.904 x 123.120 um, 53.8% | flow log `floorplan` |
| Partition setup, SS | slack at least 0 | +0.5 ps | signoff tbu_port |
| Partition hold | slack at least 0 | +7.4 ps | signoff tbu_port |
| Partition slew | 0.32 ns | worst 0.313 ns | signoff tbu_port |
| Partition IR drop | 0.6% | 0.37% at 48.4 mW | signoff tbu_port |
| Partition DRC, LVS | clean | clean | signoff tbu_port |
| Top outline | about 2:1, 50 um grid, channels at most 12 um | 550 x 300 um, channels 11.88 um, north band 25.68 um | flow log `top_floorplan` |
| Top setup and hold | slack at least 0 | +2.8 ps setup at SS, +9.5 ps hold (FF) | signoff khamsin_tbu |
| Top IR drop | 2.0% | **missed**: VDD 2.25% (15.7 mV), VSS 1.78%, at 395.6 mW in the virus window | signoff khamsin_tbu |
| Flat IR, both levels | 3% at 1.15 x virus | worst 2.59% (the top's own VDD); worst partition 2.47% (u_port4, VSS) | `make flat-ir` |
| Top routing, LVS, DRC | clean | clean (0 router markers, 0 DRC) | signoff khamsin_tbu |
| Top slew | 0.32 ns | **missed**: 4 pins over at SS, worst `wire5433/A` 0.397 ns | signoff khamsin_tbu |
| Coverage, partition | 90% lines and branches | 100% lines, 99.5% branches | signoff coverage |
| Coverage, top | 90% lines and branches | 99.5% lines, 97.8% branches | signoff coverage |
| Mutants, partition | 26/30, 14/20 | 30/30, 20/20 | signoff mutants |
| Mutants, top | 26/30, 14/20 | 29/30, 19/20 | signoff mutants |
| Flat timing, func at SS | slack at least 0 | **missed**: -0.7 ps on one path (hold +13.2 ps); shift and FF pass | `make flat-timing` |

The sign-off runs were `signoff run signoff/tbu_port.toml -j 4` and `signoff run
signoff/khamsin_tbu.toml -j 10 --record`; their figures are in runs/signoff.csv. The top's
missed limits stand in signoff/pending.

## Test command

    make ci

It runs the function checks of both levels (design, bench, coverage and mutants), the
partition flow through placement with its floorplan checks, pin-order test and early
sign-off, the top's synthesis with early sign-off, the mutant proofs (`make formal`), the
BIST unit test and the scan-path check on its small netlists, side by side. `.ci/run` calls it.
`make model` runs the Murphi models (outside CI, needs the Debian package rumur).

## Back end

| Command | What it builds |
|---|---|
| `make backend-port` | partition scan, clock tree, route, fill, GDS and one timing view a corner |
| `make signoff-port` | the whole sign-off run of the partition |
| `make gds-top` | the top on the partition's views, to its GDS |
| `make backend-top` | the top to its GDS, with its LEF, one Liberty view a corner and its pin order |
| `make bump-sources` | the bump feed points for the top's IR analysis, from its grid (signoff/khamsin_tbu.power.toml) |
| `make checks` | scan shift, scan paths, four-state, BIST on netlists, flat timing, flat IR and targets |
| `make signoff` | both levels from a clean state, both sign-off runs and every check |
| `make pictures` | the layout pictures from the built databases |
| `make restamp` | after a fresh checkout beside a kept build folder: unchanged files get back the dates that the last stage saw (build/restamp.tsv), so make runs again only the stages whose inputs changed |

Stages write their databases and logs under build/. `make signoff` runs outside CI and
stops on no failure; it reports each at the end. The top's chain holds three detailed routes,
the route and two ECO rounds (7,308 s at ten threads in the rebuild, record "Repair round"),
and the whole rebuild of both levels took about 3.7 hours before its sign-off runs, so
`make signoff SIGNOFF_FRESH=0` keeps the build folder and, after `make restamp`, goes on from
the stage a cut-off run reached. On a fresh checkout beside a kept build folder, run `make
restamp` before any stage target, and make goes on from the first stage whose inputs
changed. At a fixed thread count the stages repeat: each rebuild on a new machine read the
earlier runs' figures again at every stage.

The third and fourth ECO rounds (`make eco3-top`, `make eco4-top`, ECO_ROUND 3 and 4 in
`top_eco.tcl`) stay in the tree outside the chain and CI. The third ran at commit 7b7808c on
the second round's routed database of this floorplan; the fourth ran last at commit 9334273,
on the earlier RTL and floorplan. A fifth round (`make eco5-top`, rail ties across the
channel between the partition rows) exists only at commit 7d52d5b, where it ran once on the
second round's routed database; its final database (not signed off) read one slew pin
instead of four but -3.2 ps of setup, and the final stage took out its rail tie over the VDD
hot spot (record "Repair round"). It was taken out of the tree again so that the ECO scripts
of the chain keep the content its databases were built with.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and OpenROAD,
OpenROAD-flow-scripts with its ASAP7 platform, Yosys with read_slang, Verilator, Icarus
Verilog, KLayout and rumur.

## State

RTL freeze was declared at commit c71c5b1. One repair round since then changes both levels'
RTL, tests, constraints and flow, and is laid out as one new run of both levels rather than
as an ECO (record "Repair round"):

- Page invalidations wait in a six-place queue while an install is pending, so a stream of
  them can no longer hold every install back (`page_stream` in both benches).
- The miss queue sends walks oldest first through an age matrix (`walk_order`).
- `pN_req_ready` and `pN_rsp_valid` are ANDed with the clk reset synchronizer's output, so no
  DMA port transfers from the fall of `rst_n` (`reset` in the top bench). The gates stand in
  front of their partition pins, and their reset-release path is a false path whose premise
  the top bench's reset runs check.
- The top's virus run prints its steady window, and the top's power and IR analysis take
  that window's activity.
- `make backend-top` writes the top's LEF, a Liberty view for each corner and its pin order.

Each new test failed on the earlier RTL and passes now; the figures are in the commit
messages and the record.

Closed: interface specification, plan, integration notes and review table (doc/); reference
model and both benches; Murphi models (run again on the repaired pipeline); RTL of both
levels; constraints by level and mode; both levels on the repaired RTL to GDS, with the
partition's views and the top's LEF, Liberty view a corner and pin order; the partition's
whole sign-off run reading SIGNOFF PASS (setup +0.5 ps at SS, hold +7.4 ps). The project's
checks ran on both levels' final netlists from the sign-off runs and pass: scan shift (36
chains and 47,505 flops at the top, 4 chains and 5,079 flops in the partition), scan paths,
four-state after reset, BIST of all 40 macros, flat IR and the floorplan targets. Flat
timing fails by 0.7 ps (below).

Open:

- The top's whole sign-off run reads SIGNOFF FAIL on two limits, both in signoff/pending:
  - Slew: four pins over 0.32 ns at SS, `wire5433/A` 0.397 ns, `u_port0/dn_data[44]`
    0.357 ns, `wire2871/A` 0.341 ns and `wire2315/A` 0.329 ns (three of them at TT and FF).
    Each sits on a long net that crosses the upper partition row between the north band and
    the channel between the rows. For the drivers of `wire5433` and `wire2871` the ECO
    rounds found no size that brings the load under the limit; the other two loads were under
    it before the second round's route, and `u_port0/dn_data[44]` is driven by a column's
    BUFx2 in the north band.
  - IR drop on VDD: 2.25% (15.7 mV) against 2.0%, at port 0's `rsp_data` pin buffers, which
    sit on one rail of the channel between the partition rows (41.8, 140.13 um), halfway
    between that rail's grid via stacks 10.8 um apart. VSS reads 1.78%.
  - Neither is repaired. The fifth ECO round (outside the chain) tried both and was not
    taken: its route cost 3.2 ps of setup, one slew pin stayed over (`wire5433/A`, whose
    net `_07_` has three loads), and the final stage took out its rail tie over the hot
    spot, which lay over a column's registers.
- Flat timing in func at SS fails by 0.7 ps on one path, from `u_column1.port_rst_n` into
  `u_port3`'s fault queue. The other three flat runs pass. This is the kind of path that the
  partition's timing view cannot show: the view holds one setup value per input pin, written
  with an ideal edge, so the top's slack check does not see what a slow edge at that pin
  costs inside the partition. The partition's own worst setup path (+0.5 ps) starts at
  `rsp_ready`; flat timing's one failing endpoint lies elsewhere.
- The ECO rounds hold the layout repairs (rail ties, guides) rather than the grid stage and
  the global route, which puts three detailed routes (about two hours here) in the top's
  chain.
- `make signoff` has not run end to end as one command: in this rebuild its steps ran one by
  one, on the same build folder.

Known weaknesses of the verification: the top bench sees an invalidation only at the walker
port, and the interface specification gives no latency from `walk_fill` to a partition's `dn`.
A walk that starts between an invalidation's `walk_fill` transfer and its acknowledgment may
therefore be stale or not, and the top bench accepts either. The partition bench checks that
case at `dn`. Outside that window the top bench's model decides exactly. A walk that left on
`walk_req` before a covering context or all-scope invalidation and is filled after it must be
stale, and so must one before a covering page invalidation that is filled after the
acknowledgment. A walk whose waiting requests were all taken after the acknowledgment must
install normally. The order of one port's walk requests is checked only in `+test=walks`, where
ports 0 and 1 send misses while `walk_req` is held off, because the bench cannot see when a
partition sends a walk in other traffic. The shipped cell models race in zero-delay simulation,
so the netlist simulations put 100 ps on every flop output (scripts/cell_models.tcl).

The repair round's tests leave these open. The install bound holds one install to its slots
within five cycles plus two for each install ahead of it, but installs go lowest miss-queue
entry first, and no test or proof shows that a dense stream of context or all-scope clears
cannot keep a high entry waiting. The walk order is tested without invalidations, and under
them only the Murphi pipeline model checks it. At MISS_DEPTH 24 the partition bench's
`queue_full` test fails with either walk pick, because its pages repeat after eight misses;
the benches build only the shipped depth of 8 (sign-off overrides no parameter). The earlier
RTL fails the partition's `page_stream` test only with its first page invalidations staggered
as the test sends them. No bench checks `rsp_ready` into a partition while its port holds
`rsp_valid` at 0 in reset, since the port shows nothing then.

Two top mutants survive. One holds the idle state's case match at 0 in the logic of
`bist_done` (tbu_port_bist_control.sv), so an engine done pulse while idle would also pulse
`bist_done`. `make formal` proves it equivalent by k-induction on the controller and its March
engine, with every other input free: the engine starts, runs and ends only in the run state.
The same check fails once the engine's done pulse is made a free input, as sign-off's own
proof sees it, which shows the check can fail. The other holds `bist_running` at 0 on the page
queue's push. A page invalidation that arrives while the March test runs is then queued as
well as recorded, reaches P4 a second time and closes an extra drain epoch. A scratch
simulation of a mutated copy showed the last `invalidate_done` two cycles later than the
design's (8 cycles after `rsp_ready` rose, against 6), and no pulse early, lost or out of
order. The interface specification sets no latency for `invalidate_done`, so no bench check
written from it fails on this mutant.
