008: scan chains stitched and shifted
=====================================

Runs: the scan stitch script on copies of the placed databases, then
``tests/scan_shift/run.sh`` (Verilator, 4 threads) and
``flow/scripts/check_scan.tcl`` on each result. Nothing was routed, so no
routed netlist has been shifted yet.

The partition stitches into four chains of 1,094 and 1,095 flops with 42
lockup latches and four port buffers (9.48 um2). The top was stitched on a
plain global placement of an earlier floorplan made for this test, not by
the flow: seven ``core_clock`` chains of 1,302 and 1,303 flops and one
``bus_clock`` chain of 107, with 114 lockup latches and the first stages of
the four synchronizers left out. The stitch takes about a second.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Flops
     - Build
     - Shift
     - Result
   * - knn_part, one engine, stitched after global placement
     - 4,377
     - 72 s
     - under 1 s
     - PASS, 4,451 output and 70,032 flop comparisons
   * - knn_part from the flow, after the clock tree and global routing
     - 4,378
     - 65 s
     - under 1 s
     - PASS, 4,450 output and 70,048 flop comparisons
   * - knn_part, bad copy from ``tests/cases/scan_break.py``
     - 4,377
     - about 70 s
     - under 1 s
     - FAIL as expected, the two swapped flops named, chains 2 and 3 broken
   * - knn_top with eight knn_part, stitched after global placement
     - 44,240
     - 540 s
     - 1 s
     - PASS, 60,680 output and 707,840 flop comparisons
   * - The same after ``repair_design`` and ``detailed_placement``
     - 44,240
     - 690 s
     - under 1 s
     - PASS

The chain check passed on every good database and rejected the bad copy
(order, broken link, other clock root) and a limit lowered to 1,094 flops.
Each of the stitch script's own errors (a chain over the limit, two domains
on one chain, unplaced flops, a database already stitched) was seen once.

The first chain check failed on the partition after the clock tree, because
the tree moves each lockup latch to a leaf net of its own. The check now
compares the clock root and branch of the latch and of the flop before it,
not the net.

Weaknesses:

* Cells are classified by ASAP7 names and pin names, not by Liberty functions.
* Synchronizer first stages are found by the register name ``sync_first``,
  so a synchronizer written outside ``knn_sync`` and ``knn_reset_sync``
  would be missed.
* A latch goes in at every branch change, whatever the skew.
* The simulation is two-state and has no delays. It proves connections,
  order and inversion. Shift timing is the ``shift`` mode's timing check.
* The top build takes 9 to 12 minutes and over 3.5 GB, so the shift
  simulation stays out of CI. The chain check runs there.
