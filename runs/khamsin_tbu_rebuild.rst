khamsin_tbu rebuild on a new machine
====================================

The machine that held the twelfth pass's build folder was replaced while the top's whole
sign-off run was in its DRC check, and the folder was lost with it. Both levels are being
built again from committed files in a clean build folder, with the thread counts of the run
records (eight for the partition, ten for the top, now the default ``TOP_THREADS``), to give
the twelfth pass's final database again and the sign-off run its verdict. Figures are the
stage logs' own lines; the earlier figures are those of the records named.

Partition
---------

``make backend-port`` on commit f9fa5b4, then the whole sign-off run: SIGNOFF PASS with 29
checks passed, the record check finding the figures of ``runs/signoff.csv`` (record
"tbu_port route", section "Rebuild on a new machine").

Top, stage by stage
-------------------

``make gds-top`` on commit f9fa5b4 (the stages from the route on use the scripts of the
commits after it, whose changes reach only the final stage's stack trim and the restamp
record; see below).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Rebuild
     - Record
   * - synthesis
     - 41
     -
     -
   * - floorplan, grid
     - 7, 188
     - bump feed points written again: ``signoff/khamsin_tbu.power.toml`` unchanged
     -
   * - placement
     - 131
     -
     -
   * - clock tree
     - 351
     - +0.72 ps setup, +14.52 ps hold at the stage's end
     - the same (record "khamsin_tbu eighth pass", section "Tree and global route")
   * - global route
     - 1,312
     - -9.41 ps setup (-13.33 ps in all), +12.01 ps hold
     - the same (``khamsin_tbu_grt_tenth_pass`` in ``runs/runs.csv``)
   * - detailed route
     - 3,788
     - violations after passes 0 to 11: 16078 3143 2750 343 134 64 47 43 37 36 34 34
     - the same (record "khamsin_tbu tenth pass", section "Detailed route"; 3,433 s)
   * - ECO, first round
     - 29 + 237 + 4,198
     - -27.64 ps setup and -12.40 ps hold before the edits, +10.17 / +10.13 ps after, wires of
       5,755 nets destroyed; route violations after passes 0 to 10: 12907 1258 889 175 97 74
       42 41 41 24 16
     - the same (record "khamsin_tbu eleventh pass", section "First ECO round"; route 4,498 s)
   * - ECO, second round
     - 40 + 131 + (829, killed)
     - +8.03 ps setup and +2.54 ps hold before the edits, +32.19 / +10.04 ps after
     - the same (same record, section "Second ECO round")

The second round's route was killed for memory (signal 9) in its pass 0 after 829 s at
20.8 GB, when a clean-clone CI run had been started beside it; the ninth pass's ECO route
was lost the same way. It was not started again in this session: at 5,384 s it would have
ended after the session's landing time, and a route still running when the session ends
would compete with the landing's CI run for memory.

Changes made while the rebuild ran
----------------------------------

* ``make restamp`` (``scripts/restamp.py``): each stage records the content hash and date of
  every tracked file in ``build/restamp.tsv``; after a fresh checkout, unchanged files get
  their recorded dates back, so make goes on from the first stage whose inputs changed. On a
  fresh clone beside this build folder, ``make -n gds-top`` would start again at the
  partition's floorplan; after ``make restamp`` (165 dates restored) it starts at the second
  ECO round.
* The final stage's stack trim counts as a rail's other stacks only M2-to-M3 vias with an
  M3-to-M4 via over them; the ECO's rail-tie vias no longer count. The twelfth pass's final
  stage took out no stack, so its result is not expected to move.
* The third ECO round's route is given in its first start the pin on which the twelfth pass's
  first start stopped (DRT-1231, after 2,259 s); the recipe gave its second start the same
  pin, so the round's result should not move. Not yet run.
* ``make signoff SIGNOFF_FRESH=0`` keeps the build folder, so that a run longer than a
  session can go on after ``make restamp``; ``SIGNOFF_JOBS`` (12) sets sign-off's cores.

The partition view's input edge
-------------------------------

The partition's timing views are written with an ideal edge at every input pin (the view SDC
has no driving cell), and each input's setup check is one scalar value. In a scratch timing
session on the rebuilt partition at SS, the worst path from ``req_valid`` (to
``u_skid.data[46]``) has +24.1 ps of slack against the partition's own input delay with an
ideal edge, +6.7 ps at 80 ps of input slew, -1.7 ps at 160 ps and -7.2 ps at 243 ps: its input
buffer (BUFx2) alone takes 63.2 ps at 243 ps against 32.7 ps at an ideal edge. Views written
in the same way but with a stated input transition on every input but ``clk`` give
``req_valid`` a setup value of 38.3 ps (ideal edge), 56.8 ps (100 ps) and 65.4 ps (200 ps).

A scratch timing session of the top at SS on the first ECO round's routed database and its
extraction (``5_3_eco.odb``, ``5_5_eco2_before.spef``) with each of the three views:

.. list-table::
   :header-rows: 1

   * - Setup slack at the pin
     - Slew at the pin
     - Ideal-edge view
     - 100 ps view
     - 200 ps view
   * - ``u_port2/req_valid``
     - 242.7 ps
     - +38.9 ps
     - +20.4 ps
     - +11.9 ps
   * - ``u_port2/rsp_ready``
     - 251.0 ps
     - +38.9 ps
     - +28.4 ps
     - +17.9 ps
   * - ``u_port6/rsp_ready``
     - 233.2 ps
     - +57.5 ps
     - +47.1 ps
     - +36.4 ps
   * - ``u_port0/req_valid``
     - 85.7 ps
     - +100.4 ps
     - +81.9 ps
     - +73.3 ps
   * - worst of the block
     - 
     - +8.89 ps
     - +8.89 ps
     - +8.85 ps

The block's worst slack barely moves, so views at a stated slew would cost the top little. But
even the 200 ps view leaves ``u_port2/req_valid`` at +11.9 ps, while on the second round's
final database (the same net at 242.7 ps, +37.1 ps on the ideal-edge view) flat timing read
its skid registers 14.0 ps short in the eleventh pass: the input edge is not the whole gap.

The same two analyses on this database, path by path (``FLAT_TOP_NETLIST`` written from
``5_3_eco.odb``, ``FLAT_TOP_SPEF`` its extraction, func at SS alone): flat timing reads
-13.6 ps at ``u_port2/u_skid.data[46]`` and the top's slack check +38.9 ps at
``u_port2/req_valid``, a gap of 52.5 ps. Both reach the pin within 0.7 ps (1,085.4 ps on the
view, 1,086.1 ps flat) and clock the partition's ``clk`` pin at 249.6 ps. Inside the
partition the flat path takes 308.3 ps from the pin to the register's D pin (the input buffer
at 243 ps of slew) and 18.4 ps of library setup, against a capture clock of 236.6 ps from the
``clk`` pin to the register: a view that matched it would hold 90.1 ps for this pin, where it
holds 38.3 ps. The input edge accounts for 31.3 ps of that (277.0 ps from the pin to D with an
ideal edge, in the partition's own session above). The other 20.5 ps is in the capture clock:
the view's value implies 257.1 ps from the ``clk`` pin to the register, near the late-derated
latency (249.1 ps nominal, 261.6 ps at 1.05), where the flat setup check takes the
early-derated one (236.6 ps at 0.95). This is read from the
arithmetic of the two reports, not from the timing model's code. Flat timing stays the check
for these paths.

Still to run
------------

The second, third and fourth ECO rounds, the final stage and GDS; the top's whole sign-off
run on the result, whose verdict the twelfth pass did not see; flat timing, flat IR, scan
shift, scan paths, four-state, BIST on netlists and targets on its netlists; the layout
picture of the final database.

These were not run on the earlier RTL. The repair round changed the RTL of both levels, and
both levels are laid out again on it (record "Repair round"), so this rebuild stops here.
