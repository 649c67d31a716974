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

`knn_part` is **signed off**: its whole `signoff run --record` in `func`,
`mbist` and `shift` at every corner gives SIGNOFF PASS on the partition
that the committed flow builds, whose views are the committed ones
(runs/020), and a `signoff run --release` of it passes as well. The
earlier signed-off partition (runs/013) is no longer built.

The top is **not signed off**. Its latest build, run 021 (runs/021), is the
committed flow's on the partition's committed views: the delay that the
register balance gave every leaf behind a clock gate now sits above the
gate, the crossings from core registers into bus registers carry three
buffers each, and slew is repaired with 40% in hand after global routing.
Its whole sign-off (`--record`, runs/signoff.csv) is SIGNOFF OPEN, 27
checks passing: open are setup by 75.2 ps at SS (9 endpoints: `qry_valid`
into the dispatch head gate's enable, and two partition result bits into
the collector by up to 18.4 ps), hold at FF by 19.8 ps (12, inside the
dispatch queues and the BIST fail stage), shift hold by 16.3 ps at SS (5,
`haddr[5]` into a bus register), port skew by 3.4 ps (43 of 406 registers
over 50 ps), clock slew by 5.7 ps at TT (14 pins of one leaf of 33
registers) and data slew on 2 pins (up to 354.6 ps). The crossings into
the bus registers that run 020 missed by 32.1 ps are met. Every miss
stands in `signoff/pending` with its figure. The top's ECO stage now
converges when it routes every wire again, and on run 021 it met hold in
every mode and corner, clock slew and data slew, and left one setup
endpoint (72.2 ps), but it left the 50 nets that its first session created
without wires; the stage now routes every net globally afresh and fails on
a net without a wire, and no result reads it yet (runs/021).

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
| `knn_part` sign-off | SIGNOFF PASS | SIGNOFF PASS, every check; `--release` passes (30 checks) | runs/020, `signoff run signoff/knn_part.toml --record` |
| `knn_part` setup / hold, routed, all modes and corners | 0 ps | +3.57 ps at SS / +10.87 ps at FF | runs/020 |
| `knn_part` search step after the tree / routed | 0 ps | +24.06 ps / +12.98 ps, 1,308 hold buffers | runs/009 |
| `knn_part` static IR drop | at most 0.8% | 0.600% VSS, 0.576% VDD | runs/020 |
| `knn_part` DRC, LVS, router markers | none | 0, pass, 0 | runs/020 |
| `knn_part` clock slew at TT, data slew | 60 ps, 320 ps | 39.59 ps, 290.1 ps at SS | runs/020 |
| `knn_part` scan chains | 4 of at most 2,000 flops | 1,094 to 1,095, 42 lockup latches; shift simulation passed on the signed-off netlist (4,378 flops) | runs/008, runs/020 |
| `knn_part` SRAM read path | read register behind buffers only, shared by BIST | 640 of 640 bits | runs/020, `make signoff-read-path` |
| `knn_part` gate-level BIST, clean and one stuck bit per macro | each faulty macro's bit alone, 30,000 cycles | 11 runs pass, 5,125 cycles | runs/020, `make bist-gate-part` |
| `knn_top` outline | about 2.5:1 | die 845.856 x 341.280 um, core 841.536 x 336.960 um | runs/011 |
| `knn_top` layout | routed, signed off | run 021: routed with 0 violations on M2 to M7, GDS written; sign-off setup -75.2 ps at SS (9 endpoints, the worst `qry_valid` into the dispatch head gate's enable), hold -19.8 ps at FF (12), shift hold -16.3 ps at SS (5), port skew 53.4 ps (43 of 406 over 50), clock slew 65.7 ps at TT (14 pins), data slew up to 354.6 ps (2 pins); structure, crossings, DRC, LVS, routing, drop, power, gatesim, mutants, levels, rebuilt and 16 more pass (27); 523.9 mW; SIGNOFF OPEN (slack, clocks, electrical). Run 020: setup -111.7 ps, hold -13.7 ps at FF, shift hold -32.1 ps, port skew 54.8 ps, clock slew met, 6 slew pins | runs/021, runs/020, signoff/pending |
| `knn_top` static IR drop | at most 2.2% | run 021: 1.308% VDD, 1.247% VSS; with the partition's 0.576% and 0.600%, 1.884% and 1.847% against 3%, at the points under 16 um bumps | runs/021 |
| Four-state reset simulation | no unknown control output | pass | `make reset-check` |
| Flat timing across both levels, sign-off parasitics | 0 ps | run 021: setup at SS top -163.15 ps (263, `qry_valid` into the dispatch head gate: the flat sessions count budgets from both levels' mean), partition to top -26.46 ps (9, a partition result bit into the collector), top to partition +54.90 ps; hold at SS top to partition -0.56 ps (1); hold at FF top -19.82 ps (12), top to partition -0.15 ps (1); shift hold at FF top -19.82 ps (8), at SS met. Run 020: top -195.98 ps, partition to top -0.66 ps, FF hold top -13.72 ps | runs/021 |
| Partition's worst hold at FF in flat timing | 0 ps | +12.32 ps (SRAM paths), +11.52 ps (registers) | runs/021 |
| Partitions' mean insertion minus the top's, SS | | +103.07 ps (+21.46 ps at FF); run 020: +102.36 ps | runs/021 |
| SLVT share of both levels | at most 35% | 19.18% | runs/021 |
| Macro-to-BIST map | each macro on its fail bit | 80 of 80, through the fail stage | runs/021 |
| Scan shift simulation, routed | every chain | 40 chains, 41,391 flops, 104 lockup latches in the top's chains, pass | runs/021 |
| Gate-level BIST of the routed top over AHB-Lite | each faulty macro's bit alone, 30,000 cycles | clean and 10 fault runs pass, 5,141 cycles; swapped-bit copy rejected | runs/021, `make signoff-bist` |

The partition figures are from the whole `signoff run signoff/knn_part.toml
--record` on the partition that the committed flow builds, which gave
SIGNOFF PASS and recorded runs/signoff.csv (runs/020).

The bench figures come from `signoff run signoff/knn_top.toml --only
lock,design,bench` on the committed RTL.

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
    make part-abstract # LEF and Liberty views of the routed knn_part, one session a corner
    make top-gds       # knn_top to GDS on the partition's views (make top-eco adds an ECO
                       # stage whose router has not converged, which no result reads)
    make views         # LEF, Liberty, SDC, chain maps, pin lists, BIST map and manifest
                       # of both levels into views/; make views-check compares them
    make read-path-part  # SRAM read data reaches its register through buffers only
    make bist-gate-top # gate-level BIST over AHB-Lite on the routed netlists
    make               # every result from committed files
    make signoff       # make, then the whole sign-off of both levels, the scan shift
                       # simulations, the reset simulation and the checks across levels

CI runs `.ci/run`, which installs what is missing and calls `make ci`. On a
clean clone of commit a4f6751 with an empty home it passed in 33 minutes on
15 cores. Build outputs go to `build/`, which may be a link to a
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
