# Dimity-KNN

Dimity-KNN is the k-nearest-neighbor search subsystem of an automotive lidar
SoC. It keeps the recent points of each of the 64 rows of the range image in
azimuth-ordered rings, one 256x64 SRAM a ring, and answers each query with up
to eight nearest points from the query's row and the two rows beside it. The
design is eight hardened search partitions (`knn_part`, ten SRAMs each) around
a shared top (`knn_top`) with the point ingress, query dispatch, result
collector, AHB-Lite registers and the memory BIST controller. It targets ASAP7
at 1.0 GHz with at-speed memory BIST and full scan.

![Top floorplan](runs/images/knn_top_floorplan.png)

The specification is in [doc/spec.rst](doc/spec.rst), the ports, formats and
registers in [doc/interface.rst](doc/interface.rst), the constraints and
partition budgets in [doc/integration.rst](doc/integration.rst) and the design
review in [doc/design_review.rst](doc/design_review.rst). Run records are in
[runs/](runs/README.rst).

## Status

Each partition has one search engine (`ENGINES` = 1), which gives the block
125 M queries/s: four search scales at the SoC's fused 30 M points/s. The
build with `ENGINES` = 2 gives the requirements' 250 M queries/s with
sixteen engines, and its bench runs in CI too.

Release 1.0 is the build described below (section Release 1.0): both
levels rebuilt by `make signoff` from an empty build folder, with the
`signoff run --release` of each level. Neither level is signed off in it.

`knn_part` is **signed off**: laid out from synthesis in an empty build
folder on the flow of commit 5852261 (runs/028), its whole `signoff run
signoff/knn_part.toml` gives SIGNOFF PASS with 30 checks, and `make
hold-check-part`, the scan shift simulation, the SRAM read path check and
the gate-level BIST pass on its netlist. Its views are in views/. The
SRAM's setup and hold checks carry the specification's 10% derate (55 ps
each). `fakeram_256x64` has a typical view only, so every figure that ends
at an SRAM pin is an estimate. runs/signoff.csv holds run record 025's
recorded figures; this build is within 2% of them (`record` 19 of 19).

Sign-off's DRC samples a fifth of a large die's windows, and its deck
cannot report a gap at a short edge on M1 to M3, so `make layout-rules`
measures those rules and W.3 over the whole GDS. On the partition it finds
no W.3 marker and none on M2 or M3, and 15,178 M1 markers around the vias
onto cell pins, classes that sign-off counts as broken by stock blocks. The
check fails on them: an open miss.

The top is **not signed off**, and has not been laid out on the current
flow or partition. Its layout on the flow of commit 5852261 did not finish
(runs/028). Its committed views and the figures below are run record 026's
build (flow of commit 1348780, on run record 025's partition), so the two
levels in views/ are not from one build. The last top layout that finished
is run record 027's (flow of commit 026ca0c, on run record 027's
partition): no W.3 marker over its whole GDS, but 13,527 M3.S.2 markers
(signal M3 21 nm from the ends of the supply grid's M3 via pads, against 25
nm) and 132,484 M1 markers, and no sign-off run. The flow now ends keep-outs
at those pads in every detailed route (they cleared every M3.S.2 marker of
the partition) and checks hold at every mode and corner on each level's
final database with sign-off's extraction (`make hold-check-top`); neither
has run on a top. Run record 026's build: its ECO stage is followed by a
post-route round timed as sign-off times it: sign-off's own extraction,
the constraints read in sign-off's order, sign-off's net names and the
clock gate cells without the condition that hides registers in shift
mode. Sign-off's timing run on its database meets setup in every mode and
corner (worst register path +8.8 ps at SS), data slew (worst 316.7 ps),
shift hold, clock slew and port skew. One hold endpoint misses:
`scan_in[39]` into `u_part7/scan_in[3]`, -26.96 ps at SS and -10.31 ps at
TT in func and mbist. Flat timing across the levels misses setup on port
budgets that it counts from both levels' mean clock arrival, and one shift
hold at FF by 0.12 ps. Its whole `signoff run` gives SIGNOFF FAIL with 26
checks passed, among them LVS, routing, clocks, crossings, power, ir,
gatesim and mutants; it fails DRC on 2 markers of M4.W.3 where its round
widened a net across a partition to twice the minimum width (the round now
uses three times). Every miss stands in `signoff/pending` with its figure.

**RTL freeze** is declared as of commit 63ffd0b's RTL. Since then one
change has a report as its reason: the top's spine stage for the BIST fail
bits (commit 66d51f1, run 015's setup miss of 60.66 ps on them, DR38),
which adds no cycle to a BIST run. The outlines at freeze are:

| Level | Die (um) | Die (um2) | Core (um) | Core (um2) |
|---|---|---|---|---|
| `knn_part` | 188.784 x 127.440 | 24,058.63 | 184.464 x 123.120 | 22,711.21 |
| `knn_top` | 845.856 x 341.280 | 288,673.74 | 841.536 x 336.960 | 283,563.97 |

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate, k = 3, interleaved rows | at least 125 M queries/s | 138.4 | bench `workload` |
| Sustained rate with `ENGINES` = 2 (no bound) | | 276.2 M queries/s | bench `workload`, two-engine build |
| Latency, 32-point window, no contention | at most 72 cycles | 71 | bench `latency` |
| Engine occupancy, 32-point window | at most 64 cycles | 60 | bench `occupancy` |
| BIST, START to DONE | at most 30,000 cycles | 5,141 | bench `bist` |
| Column-order rate (no bound) | | 20.6 M queries/s | bench `column` |
| Mutants caught, all / control (top draw) | 26 of 30 / 14 of 20 | 29 of 30 / 18 of 20 | runs/007 |
| Coverage, lines / branches | 90% / 90% | 99.7% / 98.4% | runs/007, CI |
| `knn_part` cells at synthesis | at most 1.5 x 78,000 | 36,638 | runs/006 |
| `knn_top` own cells at synthesis | at most 1.5 x 60,000 | 20,640 | runs/011 |
| Dispatch queue depth | smallest with 5% rate margin | 4 entries | runs/006 |
| `knn_part` outline | | die 188.784 x 127.440 um, core 184.464 x 123.120 um | runs/009 |
| `knn_part` utilization, routed | 53% at the outline | 53.7% | runs/012 |
| `knn_part` sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks (estimates at the SRAM pins); run 025's build: SIGNOFF PASS, recorded; release 1.0: SIGNOFF FAIL on data slew at FF | runs/028, runs/025, runs/023 |
| `knn_part` setup / hold, routed, all modes and corners | 0 ps | +13.35 ps at SS (`u_ring_ctrl/entry_q[2][64]` to `g_ring[8].first_q[2]`) / +5.63 ps at FF, `mbist_fail[7]` output (register paths +13.18 ps); `make hold-check-part` with sign-off's extraction: +5.63 ps at FF, pass in all nine modes and corners | runs/028 |
| `knn_part` search step after the tree / routed | 0 ps | run 025's build: +22.67 ps / +12.91 ps, read registers into SRAM address pins (estimates); not read on the current build | runs/025 |
| `knn_part` static IR drop | at most 0.8% | 0.217% VDD, 0.217% VSS (run 025: 0.583%, 0.590%; the same flow with M5 straps every 5.4 um, runs/028 a: 0.590%, 1.025%) | runs/028 |
| `knn_part` DRC (50 of 247 windows), LVS, router markers | none | 0, pass, 0 | runs/028 |
| `knn_part` clock slew at TT, data slew, port skew | 60 ps, 320 ps, 50 ps | 47.04 ps; 318.2 ps at SS, none over; 48.57 ps at SS (run 025: 55.08 ps, 296.8 ps, 41.85 ps) | runs/028 |
| `knn_part` scan chains | 4 of at most 2,000 flops | 1,094 to 1,095, 42 lockup latches; shift simulation passes on the current netlist (4,378 flops) | runs/008, runs/028 |
| `knn_part` SRAM read path | read register behind buffers only, shared by BIST | 640 of 640 bits on the current netlist; the bad copy fails | runs/028, `make signoff-read-path` |
| `knn_part` gate-level BIST, clean and one stuck bit per macro | each faulty macro's bit alone, 30,000 cycles | 11 runs pass, 5,125 cycles on the current netlist | runs/028, `make bist-gate-part` |
| `knn_top` outline | about 2.5:1 | die 845.856 x 341.280 um, core 841.536 x 336.960 um | runs/011 |
| `knn_top` layout | routed, signed off | post-route ECO round on the partition with the SRAM check derate (runs/026): routed with 0 violations, GDS written; whole run SIGNOFF FAIL with 26 checks passed (LVS, routing, clocks, crossings, power, ir, gatesim, mutants and the rest); failed DRC (2 markers of M4.W.3, the round's wider rule), `record`, and `electrical` and `levels` on stale pending rows (their items pass); open: hold -26.96 ps at SS and -10.31 ps at TT (`scan_in[39]` into `u_part7/scan_in[3]`; FF +2.59 ps). Setup met (worst register path +8.8 ps at SS), data slew worst 316.7 ps, shift hold +6.19 ps at FF, clock slew 52.1 ps at TT, port skew 36.7 ps. Run 025: setup -33.5 ps, hold -26.7 ps, 3 slew pins. Release 1.0: setup -48.9 ps, hold met, clock slew 77.4 ps; `--release` SIGNOFF FAIL with 27 checks passed | runs/026, runs/025, runs/023, signoff/pending |
| `knn_top` static IR drop | at most 2.2% | 1.308% VDD, 1.247% VSS with the partitions at their own runs' power (523.4 mW); with the partition's own 0.583% and 0.590% the two levels add up to 1.891% and 1.837% against 3% | runs/026 |
| Layout rules over the whole die: W.3 on M4 to M7, spaces at short edges on M1 to M3 | no marker | `knn_part`: none on M2 to M7; M1.S.2, S.4, S.5, S.6 15,178 around the vias onto cell pins (classes sign-off counts as stock). `knn_top`, last finished layout (runs/027, partitions included): W.3 none; M3.S.2 13,527; M1 132,484 | runs/028, runs/027, `make layout-rules` |
| Four-state reset simulation | no unknown control output | pass | `make reset-check` |
| Flat timing across both levels, sign-off parasitics | 0 ps | setup at SS top -81.63 ps (7 endpoints, `pt_valid` into the ingress head gate's enable; the flat sessions count port budgets from both levels' mean), partition to top +16.62 ps, top to partition +35.66 ps, partition +26.91 ps, partition SRAM paths +12.59 ps (estimate); hold at FF top to partition +2.01 ps, top +6.19 ps, met at SS; shift hold at FF top -0.12 ps (1, `res_ready` into `u_collect/stream_open`). Run 025: top -123.29 ps, hold at FF top to partition -8.17 ps | runs/026 |
| Partition's worst hold at FF in flat timing | 0 ps | +13.26 ps (registers), +13.23 ps (SRAM paths, estimate) | runs/026 |
| Partitions' mean insertion minus the top's, SS | | +104.15 ps (+22.08 ps at FF); run 025: +104.00 ps (+21.92 ps) | runs/026 |
| SLVT share of both levels | at most 35% | 19.07% | runs/026 |
| Macro-to-BIST map | each macro on its fail bit | 80 of 80, through the fail stage | runs/026 |
| Scan shift simulation, routed | every chain | 40 chains, 41,391 flops, 108 lockup latches in the top's chains, pass | runs/026 |
| Gate-level BIST of the routed top over AHB-Lite | each faulty macro's bit alone, 30,000 cycles | clean and 10 fault runs pass, 5,141 cycles; swapped-bit copy and a 1,000-cycle limit rejected | runs/026, `make signoff-bist` |

The partition figures are from the whole `signoff run
signoff/knn_part.toml` on the partition of run record 028 (SIGNOFF PASS);
runs/signoff.csv holds run record 025's recorded figures, which that run
did not record again. The top's figures are run record 026's. Figures marked as
estimates rest on the typical view of `fakeram_256x64`, its only view, with
10% derates on its delays and on its setup and hold checks.

The bench figures come from `signoff run signoff/knn_top.toml --only
lock,design,bench` on the committed RTL.

## Release 1.0

Release 1.0 is commit c4346a3: the flow of commit 59f34ff, the
views that its build wrote (views/, with the manifest's hashes of the
large views), the open items in `signoff/pending` and run record 023. It
was built by `make signoff PART_CORES=8 TOP_CORES=8 SIGNOFF_CORES=8` from
an empty build folder; the sign-off steps after the views ran by hand,
several side by side, with the release runs in place of the plain whole
runs (runs/023 lists them).

| Run | Verdict |
|---|---|
| `signoff run signoff/knn_part.toml --release` | SIGNOFF FAIL: 29 checks pass, `rebuilt` 9 of 9, `record` 19 of 19; `electrical` open (data slew at FF) |
| `signoff run signoff/knn_top.toml --release` | SIGNOFF FAIL: 27 checks pass, among them `rebuilt` 10 of 10, DRC, LVS, routing, crossings, electrical, gatesim, mutants; failed `slack` and `clocks` (open), `levels` (the partition's run is OPEN, so the top's power and drop leave the partitions out: 6.72 mW, 0.404%) and `record` (setup -48.9 ps against -6.0 ps, and that power against 523.77 mW) |
| Scan shift, both levels, release netlists | pass: 4 chains (4,378 flops) and 40 chains (41,391 flops) |
| Gate-level BIST over AHB-Lite, top and partition | pass: clean and 10 fault runs, 5,141 cycles at the top, 5,125 in the partition; bad copies rejected |
| SRAM read path, four-state reset, BIST map, SLVT share | pass: 640 of 640 bits, no unknown output, 80 of 80 macros, 19.24% |
| Flat timing across both levels | fail: setup at SS, top -120.00 ps and partition to top -3.87 ps; hold and shift met |

Both `--release` runs fail, and cannot pass until these items are
closed. Each stands in `signoff/pending` with its figure:

- `knn_part` data slew at FF: 7 pins at up to 323.6 ps against 320 ps.
  This miss was new in the release build (run 020's partition, built in
  another folder, passed at 290.1 ps); a larger driver does not cure it
  (runs/023). Closed after the release: the ECO splits the net, and the
  partition's whole run gives SIGNOFF PASS (runs/024).
- `knn_top` setup at SS: -48.9 ps, 6 endpoints, after the closure runs of
  run records 013 to 023 (best: -6.0 ps, run 022).
- `knn_top` clock slew at TT: 77.4 ps on 25 pins of one ingress leaf
  (best: 42.28 ps, run 022).
- Flat setup at SS across the levels: top -120.00 ps, partition to top
  -3.87 ps (run 022: -81.69 ps and -14.30 ps).
- The top's `levels` check, which needs the partition's own run to pass;
  until it does, the top's power and drop in sign-off leave the partitions
  out, and the top's `record` check fails on that power.

The flow does not give the same layout in a build folder at another path:
the floorplan stage stores the same design in another order there, and
placement follows it (runs/023). In one folder two floorplan runs gave the
same database, and global placement gave the same one with one thread and
with eight; a second whole build in this folder was not run. The record
check holds a rebuild's figures to 2% of the recorded ones; the rebuilt
partition met that (19 of 19 figures) and the top's figures are in its
release run's `record` check.

## Tools

The project needs the installed `signoff` command, which is the sign-off of
record (`signoff help` describes it), OpenROAD-flow-scripts in `$FLOW_HOME`
with OpenROAD and Yosys, Verilator 5, Icarus Verilog 13, KLayout and Python 3.
Only `SIGNOFF PASS` from a full `signoff run` counts as signed off.

## Build and test

    make test          # lock, model checks, bench at both levels and both engine counts,
                       # mutants, coverage, reset simulation
    make ci            # what CI runs: make test, knn_part through global placement with
                       # its scan chains, early sign-off of both levels, floorplan checks
    make part-eco      # knn_part to GDS: synthesis to routing, then the ECO stage
    make part-patch    # the post-route round on knn_part, timed with sign-off's extraction,
                       # whose result the views and the sign-off read
    make part-abstract # LEF and Liberty views of knn_part's round, one session a corner
    make hold-check    # hold at every mode and corner on each level's final database,
                       # with sign-off's extraction; views-part and views-top wait for it
    make top-gds       # knn_top to GDS on the partition's views
    make top-eco       # the ECO stage on the routed top, then a post-route round timed
                       # with sign-off's extraction, whose result the views and the
                       # sign-off read
    make views         # LEF, Liberty, SDC, chain maps, pin lists, BIST map and manifest
                       # of both levels into views/; make views-check compares them
    make read-path-part  # SRAM read data reaches its register through buffers only
    make layout-rules  # the kit's W.3 on M4 to M7 and the M1 to M3 spaces at short
                       # edges over each level's whole GDS, which sign-off's deck
                       # samples or misses; make layout-rules-fails runs its bad case
    make bist-gate-top # gate-level BIST over AHB-Lite on the routed netlists
    make               # every result from committed files
    make signoff       # make, then the whole sign-off of both levels, the scan shift
                       # simulations, the reset simulation and the checks across levels

CI runs `.ci/run`, which installs what is missing and calls `make ci`. On a
clean clone of commit 750e5f0 with an empty home it passed in 36 minutes on
15 cores, beside a routing run of the top. Build outputs go to `build/`, which may be a link to a
scratch disk. `make signoff` takes hours and runs outside CI.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | Verilog, one module per file |
| tb/ | the self-checking testbench and its SRAM model |
| model/ | the reference model and the case generator |
| tests/cases/ | generated bench cases and the bad inputs of the project's own checks |
| tests/scan_shift/ | the scan shift simulation |
| tests/reset_x/ | the four-state reset simulation |
| mk/ | make targets of the top, verification, scan, checks across levels and sign-off |
| constraints/ | SDC files per level and mode |
| flow/ | ORFS configuration and the project's Tcl hooks |
| signoff/ | sign-off configurations, locked limits and open items |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table, run records and pictures |
