006: one engine a partition, dispatch queue depth and the partition's clock tree
==============================================================================

Runs: ``signoff run signoff/knn_top.toml --only lock,design,bench`` at each
queue depth, in scratch copies of the project whose only change was the
default of ``KNN_QUEUE_DEPTH``; ``make part-place``, ``make part-cts`` and
``make part-macro-report`` with NUM_CORES 8 on the committed flow. Logs:
build/flow/knn_part/logs/ and build/flow/knn_part/reports/.

Sizing
------

The trial netlist held 62,558 cells a partition with two engines (run 005).
The sizing parameter was set to the value nearest the planned 26,000 cells,
``ENGINES`` = 1, and the partition was synthesized again:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, two engines (run 005)
     - Cells, one engine
   * - Lanes (each)
     - 5,319
     - 5,426
   * - Sorter (each)
     - 6,376
     - 6,377
   * - Ring controller
     - 4,460
     - 4,460
   * - Crossbar
     - 
     - 2,324
   * - Engine control
     - 
     - 2,001
   * - Bank arbiter
     - 
     - 997
   * - BIST engine
     - 
     - 924
   * - SRAM wrappers (ten, BIST muxes)
     - 
     - 1,660
   * - Result merge
     - 
     - 119
   * - Partition's own logic
     - 
     - 1,497
   * - Partition
     - 62,558
     - 36,638

The outline script sized the core at 184.464 x 123.120 um (53.0% of cells,
taps and macros), against 203.0 x 136.1 um before. The top was synthesized
against these views with a queue depth of four: 20,648 cells of its own,
12,214 of them in ``knn_dispatch`` and 6,366 in ``knn_collect``.

Both engine counts pass the bench. With one engine the workload runs at
139.7 M queries/s at a queue depth of eight and 138.4 at four, latency is 71
cycles (limit 72), occupancy 60 cycles (limit 64) and BIST takes 5,141
cycles. ``ENGINES`` = 2, built from designs/knn_top_engines2.json, gives
276.2 M queries/s at a depth of four.

Queue depth
-----------

.. list-table::
   :header-rows: 1

   * - Depth
     - Workload (M queries/s)
     - Margin over 125
     - Column order (M queries/s)
   * - 2
     - 126.4
     - 1.1%
     - 20.0
   * - 4
     - 138.4
     - 10.7%
     - 20.6
   * - 8
     - 139.7
     - 11.8%
     - 21.9

Four entries is the smallest depth with 5% margin. The dispatch queues fell
from 21,959 cells at eight entries (run 001) to 12,214.

Placement
---------

The one-engine partition placed with setup met at SS with ideal clocks:
+2.02 ps worst, search step +9.72 ps. Hold before the tree was -11.70 ps.

Unit placement against the plan's south band (the 28 um along the port
edge), from ``make part-macro-report``:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Centroid (um)
     - In the south band
   * - Sorter
     - 5,772
     - 131.0, 19.9
     - 91.0%
   * - Result merge
     - 118
     - 136.1, 4.6
     - 100%
   * - Lanes
     - 15,647
     - 100.6, 49.1
     - 24.7%
   * - Ring controller
     - 3,958
     - 78.2, 71.7
     - 2.4%
   * - BIST engine
     - 832
     - 96.5, 64.2
     - 0.5%

As in run 005, the sorter and not the ring writer took the band, next to the
result pins on the east half of the port edge. The write and BIST paths into
the macros have ample slack where they are:

.. list-table::
   :header-rows: 1

   * - Paths into the macros
     - Worst slack (ps)
     - Start flop to macro pin, mean / longest (um)
   * - From the ring writer
     - +183.0 (write data)
     - 87.4 / 134.9
   * - From the BIST engine
     - +329.5
     - 119.5 / 150.9
   * - Write enable
     - +390.6
     - 
   * - Address (search step)
     - +9.7
     - 

A region for the ring writer and the BIST engine would gain nothing that
binds and would push the sorter away from the result pins, so none is used.

Clock tree, first run
---------------------

The first tree (SRAM clock pins held off the tree builder and hung on their
read registers' leaves afterwards) missed setup by 96.9 ps after repair, TNS
-3,921 ps. Of the 111 failing endpoints, 110 were on paths from the
``rst_n`` port::

    600.00  990.61 ^ input external delay
            997.33 ^ rst_n (in)
           1087.76 ^ hold6582/Y (BUFx2_ASAP7_75t_R)
           1235.48 ^ place4690/Y (BUFx2_ASAP7_75t_L)     fanout 16
           1374.78 v g_engine[0].u_engine/u_sorter/state[0]$_DFF_P_/D   -75.09

The port budget leaves 400 ps to reach every synchronous reset of the
partition, about 4,400 flops, and hold repair had put a delay buffer on the
shared trunk. The worst endpoint was a clock gate's enable, whose clock pin
sits 240 ps earlier in the tree than the flops. The partition now registers
``rst_n`` at the port, as every other input is, so the fanout gets a whole
cycle. The partition's reset follows the top's by two cycles instead of one,
which the interface specification now states. The bench passed at both
levels and both engine counts, and the four-state reset simulation passed.

The same run showed the tree's shape: a chain of six delay buffers at the
root (about 170 ps) balances the gated branches, so the flops see about
355 ps of insertion delay and the clock gates' clock pins about 115 to 130
ps. Setup skew was 317 ps, hold skew 217 ps, and 1,264 hold buffers were
added. The search step missed by 1.77 ps on one path, from ring 3's read
register to ring 6's address pins, which the crossbar allows structurally.
