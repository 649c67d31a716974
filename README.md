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

The RTL, the testbench, the constraints of every mode and the flow through
placement of `knn_part` and the floorplan of `knn_top` are in place. Nothing
is routed yet, so the design is **not signed off**: no `signoff run` without
`--only` or `--early` has been made. Open items stand in `signoff/pending`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate, k = 3, interleaved rows | at least 250 M queries/s | 277.7 | bench `workload` |
| Latency, 32-point window, no contention | at most 72 cycles | 70 | bench `latency` |
| Engine occupancy, 32-point window | at most 64 cycles | 60.5 | bench `occupancy` |
| BIST, START to DONE | at most 30,000 cycles | 5,142 | bench `bist` |
| Column-order rate (no bound) | | 44.4 M queries/s | bench `column` |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 30 of 30 / 16 of 20 | runs/005 |
| Coverage, lines / branches (not yet in CI) | 90% / 90% | 99.7% / 98.7% | runs/003 |
| `knn_part` setup at SS, placed, ideal clocks | 0 ps | +2.03 ps (search step +9.29 ps) | runs/005 |
| `knn_part` hold, placed, before the clock tree | 0 ps | -11.21 ps (fixed after the tree, not run) | runs/005 |
| `knn_part` cells at synthesis | plan 26,000 | 62,558 (55,835 at first synthesis) | runs/005, runs/001 |
| `knn_top` own cells at first synthesis | plan 14,000 | 29,874 | runs/001 |
| `knn_part` utilization, placed | 53% | 53% (core 203.0 x 136.1 um) | runs/005 |
| Four-state reset simulation | no unknown control output | pass | `make reset-check` |
| Setup and hold in every mode, routed, flat timing, IR drop, DRC, LVS, scan shift, SLVT share | requirements | not run | |

The bench figures come from `signoff run signoff/knn_top.toml --only
lock,design,bench` on the committed RTL.

## Tools

The project needs the installed `signoff` command, which is the sign-off of
record (`signoff help` describes it), OpenROAD-flow-scripts in `$FLOW_HOME`
with OpenROAD and Yosys, Verilator 5, Icarus Verilog 13, KLayout and Python 3.
Only `SIGNOFF PASS` from a full `signoff run` counts as signed off.

## Build and test

    make test          # lock, model checks, bench at both levels, mutants, reset simulation
    make ci            # what CI runs: make test, the flow through global placement of
                       # knn_part, early sign-off of both levels, floorplan checks
    make part-place    # synthesis, floorplan and placement of knn_part
    make top-floorplan # partition abstract, synthesis and floorplan of knn_top
    make               # every result from committed files

CI runs `.ci/run`, which installs what is missing and calls `make ci`. On a
clean clone with an empty home it took 35 minutes on 15 cores, 15 of them
the mutant run. Build outputs go to `build/`, which may be a link to a
scratch disk.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | Verilog, one module per file |
| tb/ | the self-checking testbench and its SRAM model |
| model/ | the reference model and the case generator |
| tests/cases/ | generated bench cases and the floorplan check's bad input |
| tests/reset_x/ | the four-state reset simulation |
| constraints/ | SDC files per level and mode |
| flow/ | ORFS configuration and the project's Tcl hooks |
| signoff/ | sign-off configurations, locked limits and open items |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table, run records and pictures |
