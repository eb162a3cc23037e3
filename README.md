# khamsin-tbu

khamsin-tbu is the permission-resolving translation buffer of an accelerator IOMMU quadrant,
built in ASAP7 for 1.06 GHz at SS. Eight copies of the hardened partition `tbu_port` (one
per DMA port, each with a 256-entry 4-way TLB in two 64x256 SRAMs and three 64x64 permission
tables) sit under the top `khamsin_tbu`, which adds the walker port, fill and invalidation
distribution, the update sequencer, the fault log, BIST control and the register ring node.

![Routed partition](doc/pictures/tbu_port_final.png)

The design is not signed off. The repair round (commit 86cbd0b) changed the RTL of both
levels after the freeze: page invalidations queue behind waiting installs, walks leave the
miss queue oldest first, and the DMA handshakes close as soon as `rst_n` falls. Both levels
are being laid out again from synthesis on that RTL (record "Repair round"). The partition's
figures below come from its whole sign-off run on that run's final database (flow of commit
86cbd0b). The top has passed its third ECO round on that RTL (flow of commit 7b7808c), so
its layout rows read "not run" (the twelfth pass of the earlier RTL, record "khamsin_tbu
twelfth pass", is the last complete top layout). The function rows come from the sign-off
runs of commit 86cbd0b, but for the partition's mutant row, which comes from its function run
on commit cd2b71e, the commit that adds two partition tests.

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
| Top setup and hold | slack at least 0 | not run on this RTL | |
| Top IR drop | 2.0% | not run on this RTL | |
| Flat IR, both levels | 3% at 1.15 x virus | not run on this RTL | |
| Top routing, LVS, DRC | clean | not run on this RTL | |
| Top slew | 0.32 ns | not run on this RTL | |
| Coverage, partition | 90% lines and branches | 100% lines, 99.5% branches | signoff coverage |
| Coverage, top | 90% lines and branches | 99.5% lines, 97.8% branches | signoff coverage |
| Mutants, partition | 26/30, 14/20 | 30/30, 20/20 | signoff mutants |
| Mutants, top | 26/30, 14/20 | 29/30, 19/20 | signoff mutants |
| Flat timing, func at SS | slack at least 0 | not run on this RTL | `make flat-timing` |

The whole sign-off run of the partition (`make signoff-port`) on commit f192c73 reads SIGNOFF
PASS with 29 checks. Every open item stands in signoff/pending; the figures are in runs/signoff.csv.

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
stops on no failure; it reports each at the end. It takes longer than a working session, so
`make signoff SIGNOFF_FRESH=0` keeps the build folder and, after `make restamp`, goes on from
the stage a cut-off run reached. The top's chain holds five detailed routes
(the route and four ECO rounds, over five and a half hours at ten threads in the twelfth
pass), so on a fresh checkout beside a kept build folder run `make restamp` before any stage
target, and make goes on from the first stage whose inputs changed. At a fixed thread count
the stages repeat: the rebuild on a new machine (runs/khamsin_tbu_rebuild.rst) read the
earlier passes' figures again at each stage it reached.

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
levels; constraints by level and mode; the partition on the repaired RTL to GDS and views, with
its whole sign-off run reading SIGNOFF PASS (setup +0.5 ps at SS, hold +7.4 ps).

Open:

- The top on the repaired RTL has been built through its third ECO round. The partitions now
  stand 56 rows above the core's south edge, which leaves 25.68 um for the north band under
  the hub; the centred array left 20.28 um there, and its route ended at 218 violations, 164
  of them in the hub. On the new floorplan global route reads +22.3 ps setup and +12.0 ps
  hold at SS, with an overflow of 4,869 (none in the north band). Every detailed route stops
  after pass 6, since each stubborn-tile pass after it (pass 7 of the route, pass 8 of the
  first ECO round's route) grew past the machine's 47 GB and was killed. The route ends at
  42 violations. The first ECO round read -15.4 ps setup on the routed database, +1.2 ps after
  its edits, and its route ends at 30 violations. The second round read -3.5 ps and then
  +5.6 ps, and its route ends at 26, all but one between a signal and a grid via stack's M3
  pad. The third round's route ends at 31, and its slew upsizes, which follow its hold
  repair, left -1.5 ps of hold on one scan input for the fourth round to repair. The fourth
  ECO round, the final stage (whose trim of grid via stacks took out
  the twelfth pass's last shorts against them), GDS, hand-off views, the whole sign-off run and the project's checks on its
  netlists have not run. Power, IR and flat IR at the virus window therefore have no figure
  yet, and neither do the top's LEF, Liberty views and pin order, whose rules ran only on a
  placed partition.
- The ECO rounds hold the layout repairs (rail ties, guides) rather than the grid stage and
  the global route, which puts over five and a half hours of detailed routing in the top's
  chain (twelfth pass).
- The partition's worst setup path (+0.5 ps) starts at `rsp_ready`. The partition's timing
  view holds one setup value per input pin, written with an ideal edge, so the top's slack
  check does not see what a slow edge at that pin costs inside the partition (up to 52.5 ps
  at a 243 ps edge in the earlier layout, record "khamsin_tbu rebuild"). Flat timing sees it.
- Not run: `make signoff` end to end.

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
