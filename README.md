# khamsin-tbu

khamsin-tbu is the permission-resolving translation buffer of an accelerator IOMMU quadrant,
built in ASAP7 for 1.06 GHz at SS. Eight copies of the hardened partition `tbu_port` (one
per DMA port, each with a 256-entry 4-way TLB in two 64x256 SRAMs and three 64x64 permission
tables) sit under the top `khamsin_tbu`, which adds the walker port, fill and invalidation
distribution, the update sequencer, the fault log, BIST control and the register ring node.

![Routed partition](doc/pictures/tbu_port_final.png)

The design is not signed off. The partition's sign-off figures below come from its whole run
on the ECO database of commit 88f7451 (rebuilt unchanged on commit 2fd3788). The top's come
from its twelfth pass on the flow of commit 9334273 (RTL of commit c71c5b1): every check of
that whole run that ended passed, but its machine was shut down while DRC ran, so it has no
verdict, and figures it did not write to runs/signoff.csv are the eleventh pass's (flow of
commit 7b2bd68), as marked. The run named gives each.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Partition throughput | 1.06 G lookups/s | 1.0604 | `tbu_port_tb +test=virus` |
| Top throughput | 8.48 G lookups/s | 8.484 | `khamsin_tbu_tb +test=virus` |
| Hit latency | at most 6 cycles | 4 | both virus runs |
| Partition cells | estimate 24,000, ceiling 48,000 | 31,094 (synthesis), 35,443 routed | signoff tbu_port, runs/tbu_port_route.rst |
| Partition outline | near-square, 54% | 121.608 x 121.500 um, 54.1% | runs/tbu_port_floorplan.rst |
| Partition setup, SS | slack at least 0 | +6.3 ps | signoff tbu_port |
| Partition hold, FF | slack at least 0 | +12.6 ps | signoff tbu_port |
| Partition slew | 0.32 ns | worst 0.296 ns | signoff tbu_port |
| Partition IR drop | 0.6% | 0.43% at 48.4 mW | signoff tbu_port |
| Partition DRC, LVS | clean | clean | signoff tbu_port |
| Top outline | about 2:1, 50 um grid, channels at most 12 um | 550 x 300 um, channels 11.88 um | `make targets` |
| Top setup, SS | slack at least 0 | +31.4 ps | signoff khamsin_tbu (twelfth pass) |
| Top hold, every corner | slack at least 0 | +10.3 ps | signoff khamsin_tbu (twelfth pass) |
| Top IR drop | 2.0% | passed; 1.85% VDD, 1.77% VSS in the eleventh pass | signoff khamsin_tbu |
| Flat IR, both levels | 3% at 1.15 x virus | 2.509% worst (eleventh pass) | `make flat-ir` |
| Top routing, LVS | clean | clean | signoff khamsin_tbu (twelfth pass) |
| Top slew | 0.32 ns | no pin over the limit (electrical, 13 of 13 items) | signoff khamsin_tbu (twelfth pass) |
| Top DRC | clean | clean in the eleventh pass; not seen in the twelfth | signoff khamsin_tbu |
| Coverage, partition | 90% lines and branches | 100% lines, 99.5% branches | signoff coverage |
| Coverage, top | 90% lines and branches | 99.5% lines, 97.8% branches | signoff coverage |
| Mutants, partition | 26/30, 14/20 | pass | signoff mutants |
| Mutants, top | 26/30, 14/20 | 29/30, 20/20 | signoff mutants |
| Flat timing, func at SS | slack at least 0 | +6.3 ps setup, +12.0 ps hold (twelfth pass) | `make flat-timing` |

The whole sign-off run of the partition (`make signoff-port`) reads SIGNOFF PASS with 28
checks; the top's twelfth-pass run is recorded in runs/khamsin_tbu_twelfth_pass.rst. Every open
item stands in signoff/pending; the figures are in runs/signoff.csv.

## Test command

    make ci

It runs the function checks of both levels (design, bench, coverage and mutants), the
partition flow through placement with its floorplan checks, pin-order test and early
sign-off, the top's synthesis with early sign-off, the BIST unit test and the scan-path
check on its small netlists, side by side. `.ci/run` calls it.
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

RTL freeze is declared at commit c71c5b1: the RTL of both levels under rtl/ has not changed
since, and later fixes go in as ECOs. That commit made the hub register every column offer
before arbitrating, which the top's clock-tree timing called for (runs/khamsin_tbu_third_pass.rst).

Closed: interface specification, plan, integration notes and review table (doc/); reference
model and both benches; Murphi models; RTL of both levels; constraints by level and mode;
the partition to a routed database, a timing ECO on it (`make eco-port`), GDS and views, with
its whole sign-off run reading SIGNOFF PASS (runs/tbu_port_route.rst); both levels' project
checks on final netlists.

The top's third pass reached a final database and GDS with 1,646 detailed-routing
violations, against 23,127 in the second (runs/khamsin_tbu_third_pass.rst): synthesis keeps
the hub units whole so their cells stay in the hub's region, a column's cells stay in its own
regions, the message FIFOs of columns 1 and 2 moved back to the middle channel, and the clock
balance takes delay buffers out as well as in. On its netlists the scan shift of all 36
chains (45,433 flops), the four-state run, the BIST of all 40 macros, flat IR and the targets
pass; flat timing fails (-600.1 ps setup, -113.4 ps hold at SS).

![Top after detailed routing](doc/pictures/khamsin_tbu_final.png)

The top's fourth pass (runs/khamsin_tbu_fourth_pass.rst) is built on the partition's ECO
views: the DMA port buffers stand under their pins, every DMA bus net is guided straight down
on M7 over the partitions, M3 and M5 are halved in the vertical channels for the global
router, the grid's M2-to-M7 via stacks have a 78 nm cut pitch, and the band's column
registers and the clk reset synchronizer have clock taps of their own in the balance.

The fifth pass (runs/khamsin_tbu_fifth_pass.rst) balances the top's clock tree to the
partition's mean register latency (its view's insertion delay is the latest register's,
100 ps later), takes the synthesis buffers off the reset nets before placement, times the
reset synchronizers' removal in the tree's repair, and upsizes clock drivers and delays early
port registers. Its whole sign-off run reads setup -125.5 ps (was -228.8), hold -45.6 ps at FF
(was -16.1), removal met, 342 pins over the slew limit, 30 routing shorts and 5 LVS shorts,
and the port skew grew to 125.1 ps (the hub's registers late after extraction). A
routed-database ECO stage (`make eco-top`) met setup and hold before its route, but its
detailed route stops on a pin with no access point (DRT-1231), so the final database has no
ECO; the stage is outside the chain to GDS.

The sixth pass (runs/khamsin_tbu_sixth_pass.rst) found the cause of that skew: the port-skew
fix took clock gates with port-driven enables as port registers and delayed the walker
queues' gates, and so about 240 registers behind them. With the gates left out, leaf clock
nets over 60 um split and setup and hold repaired at global route, its whole sign-off run
reads setup -66.2 ps (12 endpoints), hold -35.5 ps at FF, port skew within its limit, clock
slew 67.4 ps at TT on 3 pins, 358 pins over the slew limit, 46 router markers with 23 shorts
and 7 LVS shorts. The ECO stage now routes without DRT-1231, but its incremental global route
detours some edited nets by hundreds of microns, so its result (-3.49 ns) is not used and the
stage stays outside the chain to GDS.

The seventh pass (runs/khamsin_tbu_seventh_pass.rst) keeps the sixth pass's route. Its final
stage takes out the grid's rail-to-M7 via stacks that the router left against a signal (23
stacks, none that is its rail's only one), which clears every M3 marker but one: its whole
sign-off run reads 23 router markers with 7 shorts, all but one on M6 and M7, and 6 LVS
shorts, with IR drop and timing as before. The ECO now gives detoured nets a box guide; its
route left 752 violations after pass 10 and read -1.60 ns, so it stays outside the chain.

The eighth pass (runs/khamsin_tbu_eighth_pass.rst) runs the top again from the clock tree.
The tree stage gives the trunk, H-tree and tap nets the double-spacing rule that the tree
builder gives only its own nets, and the estimates before detailed routing take wire
capacitance per layer fitted to the extraction of the seventh pass's route
(scripts/rc_fit.py, flow/scripts/top_rc.tcl). Band 0's registers, 71 ps late in the seventh
pass, come out 21 ps early; its whole sign-off run meets hold at every corner and reads setup
-30.7 ps at SS (3 endpoints), output setup -20.2 ps, clock slew 69.4 ps at TT on the same
three fault-log registers and 197 pins over the slew limit (was 358). Its route left more
markers than the seventh pass's, in the vertical channel under the hub and on M7 over the
top-row partitions. The ECO stage gains a timing scope (sizing and hold buffers on the kept
wires), whose route was killed for memory in its ninth pass, so it stays outside the chain.

The ninth pass (runs/khamsin_tbu_ninth_pass.rst) runs the top again from the global route.
A buffer stands beside each partition output pin that drives a DMA bus net, and the DMA input
port buffers are BUFx6f; M7 is kept off a band inside the partitions' east and west edges;
the DMA nets' straight M7 guides go only into gcell columns with a free M7 track over the
top-row partitions; clock leaves still over 45 ps after upsizing are split. Its whole
sign-off run reads 11 router markers (was 43), with no M7 short and no output-port buffer
over the slew limit, and 126 slew pins (was 197). The four split leaf clock nets were left
unrouted (the stage split them after its global route, outside the incremental route), which
opens parasitics, routing and LVS; the stage now routes them globally (flow of the next
commit, checked at global route only). Setup reads -27.8 ps and hold -9.7 ps at SS.

The tenth pass (runs/khamsin_tbu_tenth_pass.rst) runs the top again from the global route
with the split leaves routed globally, a second slew repair on the repaired nets' own global
routes, and the routed timing ECO in the chain to the final database (it estimates its edited
nets from its own global route, upsizes slew drivers last and restarts its route on
DRT-1231). Its whole sign-off run passes parasitics and hold at every corner, and reads setup
-30.9 ps at SS on one endpoint, 40 pins over the slew limit (was 126), 7 router markers, 1 LVS
short and 2 DRC markers, all on one net (`net3268`) that comes down from M7 through
u_port3's M6 at its east edge, and IR drop 2.016% on VSS against 2% (VDD 1.85%).

The eleventh pass (runs/khamsin_tbu_eleventh_pass.rst) keeps the tenth pass's detailed route
and changes the ECO and final stages. The ECO now repairs on the extracted parasitics alone,
ties the rails of the top 3.3 um together with M3 straps halfway between the grid's M7
straps (the tenth pass's VSS hot spot was one rail under eighteen DMA input port buffers,
halfway between two via stacks), and guides the nets that the route brought down through a
partition, and long nets near the slew limit, straight over a partition on M7 or up a channel
with M7 open. A second ECO round (`make eco2-top`) on the first round's routed database
mended the one net (`net4442`) that the first round's route brought through u_port5 and the
long nets still near the limit. Its whole sign-off run reads SIGNOFF FAIL with 25 checks
passed and electrical open: setup +33.2 ps and hold +8.7 ps at SS, no router marker, LVS and DRC clean, IR drop 1.85% on VDD and 1.77% on VSS, and 10 pins
over the slew limit at SS (by at most 13 ps; 1 at TT and FF). Routing, LVS and DRC failed in
that run only on their pending rows, under which nothing failed; with the rows removed, the
same command on the same database reads SIGNOFF OPEN with 28 checks passed and electrical
open.

The twelfth pass (runs/khamsin_tbu_twelfth_pass.rst) adds a third and a fourth ECO round
(`make eco3-top`, `make eco4-top`) on the second round's routed database. The slew pins'
drivers were SDFHx1 registers and an OAI22x1 driving 65 to 90 um of the north strip, and
long nets that the route ran up a channel on M3; the flat-timing miss was u_port2's
`req_valid` input net, which carried 36.3 fF of coupling from the DMA nets beside it (41.7 fF
in all, against 18.9 fF on u_port0's like net) and reached the pin at 242.7 ps of slew. The
rounds upsize those drivers, guide the long nets' channel run on M7 alone, and give a
partition input over 200 ps of slew with under 60 ps of slack an M7 column of its own with a
rule of three times M7's spacing. The fourth round's route ended with no violation, and its
final stage reads +30.9 ps setup and +7.3 ps hold at SS with no pin over the slew limit. Its
whole sign-off run passed every check that ended (routing, LVS, electrical, slack, ir and the
rest); the machine was shut down while DRC ran, so the run has no verdict. Flat timing passes
all four runs (+6.3 ps setup at SS in func, on a path inside u_port0).

Open at the top: the whole sign-off run's verdict (DRC and the summary line not seen); flat IR,
scan shift, scan paths, four-state, BIST on netlists and targets on the twelfth pass's netlists
(on the eleventh pass's they all passed). The partition's timing view holds one setup value per
input pin, written with an ideal edge at the pin (the view SDC has no driving cell), so the
top's slack check does not see what a slow edge costs inside the partition: on the rebuilt
partition the worst `req_valid` path's slack against its own input delay falls from +24.1 ps at
0 ps of input slew to +6.7 ps at 80 ps and -7.2 ps at 243 ps (a scratch timing session). Flat
timing sees it and passes, and the ECO's spaced-column rule keeps such pins fast. Of the 52.5
ps between the two checks at that pin on the first ECO round's database, 31.3 ps is the input
edge and 20.5 ps the capture clock inside the partition, whose late-derated latency the view's
value implies where flat timing takes the early one; views written at a stated input slew
(scratch sessions, runs/khamsin_tbu_rebuild.rst) would close only the first part and are not in
the flow. The ECO's layout repairs (rail ties, guides) still sit in four ECO rounds rather than
in the grid stage and the global route, which puts over five and a half hours of detailed
routing in the top's chain (the twelfth pass's stage logs). Not run: `make signoff` end to end.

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
