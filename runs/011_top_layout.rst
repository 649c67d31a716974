011: knn_top from floorplan toward GDS
======================================

Runs: ``make top-synth`` through ``top-gds`` with ``TOP_WORK`` in a build folder of its
own, ``TOP_PART_VIEWS`` pointing at a copy of the partition's views and
``TOP_PART_DEPS`` empty, so that no partition stage could start. The first
runs used the views of the placed one-engine partition (188.784 x
127.440 um). The views of the routed partition appeared during the work and
every run from the third clock tree attempt on uses them (LEF, slow and
fast Liberty and GDS, written at 07:59). 4 threads throughout.

.. image:: images/knn_top_placed.png

The placed top: ingress green, dispatcher yellow, collector cyan, registers
red, BIST controller magenta, order count orange. Partitions 0 to 3 form
the north row, 4 to 7 the mirrored south row.

Synthesis and floorplan
-----------------------

The top synthesizes to 20,640 cells of its own beside the eight
partitions, against a ceiling of 60,000. The four-entry dispatch queues
brought the dispatcher from about 22,000 to 12,214 cells.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
   * - ``knn_dispatch``
     - 12,214
     - 1,840
   * - ``knn_collect``
     - 6,366
     - 903
   * - ``knn_ingress``
     - 709
     - 109
   * - ``knn_regs``
     - 419
     - 63
   * - ``knn_mbist_ctrl``
     - 376
     - 55
   * - ``knn_order_count``
     - 316
     - 41
   * - ``knn_reset_sync``, two ``knn_clock_mux``
     - 12
     - 1.3
   * - top level (partition reset flops, port gates)
     - 228
     -
   * - Total
     - 20,640
     - about 3,510

The outline script sizes the core from the partition's abstract::

   Outline: partitions 188.784 x 127.440 um, channels 12 um, PLL keep-out 50 um
   Outline: core 841.536 x 336.960 um (2.50:1), spine 82.08 um
   Outline: top cells 3514.2 um2 in 88594.9 um2 outside the partitions and the keep-out (4.0%)
   Outline: die 0 0 845.856 341.280, core 2.160 2.160 843.696 339.120

.. image:: images/knn_top_floorplan.png

``make check-floorplan-top`` passed every rule on this floorplan (layers,
2.50:1, keep-out, row orientations, pin edges, ``core_clk`` at x = 397.74
um against the centre channel at 397.73 um).

Power grid
----------

The first grid ran core straps inside the partitions: an M5 strap along
the west edge of ``u_part4`` and an M6 strap along the south edge of the
south row lay in the partitions' 2.16 um margins, which their abstracts
leave open. The partition grid's halo went from 1.0 to 2.2 um, wider than
that margin, and a count of the shapes inside each outline then found no
M1 to M6 shape and 391 V6 via arrays on each supply of each of the eight
partitions. The M6 to M7 cuts stand at 0.078 um and the M8 to M9 cuts at
0.114 um.

Placement
---------

Three causes were found and fixed at global placement:

* With ``GPL_ROUTABILITY_DRIVEN = 1`` the placer stayed at an overflow of
  0.55 for 1,400 iterations, because each routability pass reverted to its
  snapshot of iteration 13. Its congestion estimate counts the partitions'
  blocked M1 to M6 as overflow (28% of the tiles). Without it, global
  placement converges in about 400 iterations and 4.5 minutes, and global
  routing of the placed top then shows no overflow.
* Left free, the placer pulled the collector, the registers and the BIST
  controller to the middle of the spine, next to the result streams of
  partitions 2 and 6, 250 to 300 um from the result and bus pins. An
  inclusive region over the east strip now holds them and the bus clock
  mux for global placement (7,088 cells, all inside), at 6% more wire
  length (5.07 against 4.76 m of HPWL). The region is removed afterwards,
  because the legalizer could not move 102 repair buffers that belong to
  no group out of it (DPL-0034).
* The reset synchronizer sat at the ``core_rst_n`` pin on the south edge,
  600 um of wire from ``res_valid``, which its output gates. It now stands
  on the spine's centre line 60 um east of the clock root, and its stale
  buffer tree is removed so that repair rebuilds it. The flow's remaining
  misses on ``pt_ready``, ``qry_ready`` and ``res_valid`` (-110 and -102
  ps) came from ``core_rst_n`` and ``scan_mode`` through the synchronizer's
  scan bypass, a path that only the flow file times with the functional
  output budgets. The flow file now drops its setup check, with the
  reason beside it. In ``func`` the same placement met all three ports
  (+10.2, +17.8 and +70.7 ps).

The dispatcher was left free. Its queue registers settle beside the
partitions that they feed (three clusters at x = 80 to 180, 250 to 300 and
450 to 500 um), which is the plan's flop near each partition, and its
input stage and the ingress stay at the west end.

The eight top chains are stitched after global placement: 6,287 flops, the
largest chain 881, 82 lockup latches, 20 synchronizer first stages left
out.

.. list-table::
   :header-rows: 1

   * - Placement
     - Setup WNS / TNS, SS (ps)
     - Hold WNS, FF, ideal clocks (ps)
     - Utilization
   * - Placed views, east strip, reset at the pin
     - -104.9 / -135
     - +1.9
     - 69%
   * - Same, reset at the centre, its buffers rebuilt
     - -109.6 / -261 (bypass paths)
     - +1.9
     - 69%
   * - Same, bypass setup dropped in the flow file
     - +1.7 / 0
     - +1.9
     - 69%
   * - Routed views, chains stitched
     - -15.1 / -17.0 (a scan input)
     - -8.3
     - 69%
   * - Same, ``scan_mode`` and ``scan_en`` no longer data (final)
     - -8.1 / -8.1 (a partition scan output)
     - -10.5
     - 69%

Utilization counts the partitions: 196,365 um2 in 283,564 um2 of core.
Global routing of the placed top (no tree): no overflow on M2 to M7,
617,308 um of wire, 6.8% of the routing resources, M7 unused.

.. image:: images/knn_top_congestion.png

Clock tree
----------

The tree builder has not yet produced a tree that balances the partitions
against the top, and the attempts taught these lessons:

* With the placed partition's views the partition clock pin carries
  1,242 fF (its clock net has no tree yet), and each leaf buffer driving
  one had a 3 ns slew: the pins were clocked 3.5 to 5.7 ns late. The
  routed views (7.3 fF, insertion delay 247 to 409 ps at SS and 139 to 240
  ps at FF) replaced them.
* In some runs the tree builder clones the core clock mux
  (``u_core_clock_mux/_4_``) next to far groups of its sinks and feeds the
  copies by an H-tree from the ``core_clk`` pin, so the root leaves the
  spine's centre. ``set_dont_touch`` on the mux stops the builder
  (ODB-0370), and a buffer added after the mux in an earlier stage stops
  the cloning but leaves no tree below it. The final run kept the mux
  whole without help: its tree starts at the mux on the spine's centre.
* Balancing against the views' insertion delay
  (``KNN_PART_INSERTION = liberty``) stopped the builder with a
  segmentation fault in ``cloneClockGaters`` while it walked ``scan_clk``
  after splitting the ``core_clock`` sinks. With ``scan_clk`` left out of
  the tree stage it finished, with 152 delay buffers and 1.05 ns of skew.
* Moving each partition pin up to the first buffer below the mux left the
  pins on unbuffered wires of up to 600 um (2.4 ns).

The flow's default is therefore plain sinks (``KNN_PART_INSERTION =
none``), which leaves each partition's registers its insertion delay
behind the top's. The run below used it, with the repair after the tree
and at global routing switched off (``KNN_CTS_REPAIR=0
SKIP_INCREMENTAL_REPAIR=1``), to establish the layout alone.

.. list-table::
   :header-rows: 1

   * - After the tree, flow constraints, placement parasitics
     - Figure
   * - ``core_clk`` latency, top registers to partition pins (SS)
     - 229 to 587 ps
   * - ``hclk`` latency (SS)
     - 82 to 290 ps
   * - Setup WNS / TNS (SS)
     - -584 ps / -26.6 ns
   * - Hold WNS / TNS (FF)
     - -299 ps / -52.9 ns

The worst setup paths run from the partitions, whose clock-to-output arcs
carry their 400 ps of insertion delay: ``u_part4`` scan outputs to the
south edge (-268 ps against the 200 ps functional scan budget) and
``u_part0`` and ``u_part4`` BIST and order-error outputs to the east strip
(-264 and -243 ps over about 700 um). The worst hold paths run into the
partitions (-150 ps), which capture their insertion delay late. Both are
the missing balance, not wiring. The -584 ps path, ``scan_in[7]`` into the
first register of the ``hclk`` chain, is a crossing that the flow file
times from the mean clock arrival under a bound that ignores clock latency.

The flow file first timed ``scan_mode`` and ``scan_en`` as data from the
mean clock arrival (about 900 ps after the tree), through their fanout
trees and the reset synchronizer's bypass, which put 3,350 endpoints at up
to -740 ps. No path may start at either port, since both are constant in
every mode, so the flow file now says so.

Routing
-------

Global routing after the tree: no overflow on any layer, 628,578 um of
wire, 6.9% of the resources (M2 17.3%, M3 5.6%, M4 10.1%, M5 1.9%, M6
1.8%, M7 0.0%). The long spine nets stay on M2 to M4, so the timing plan's
M6 and M7 repeated wire is not what the router chose.

Detailed routing on M2 to M7 ended clean after 87 minutes on 4 threads
(12.4 GB), 581,280 um of wire:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - guides
     - stubborn
   * - Router violations
     - 8,574
     - 1,054
     - 525
     - 6
     - 3
     - 0

Fill followed. The final report then stopped in the stock drop analysis::

   [WARNING PSM-0020] M8 has zero resistance.
   [ERROR PSM-0021] Resistance map constains invalid values.

because the M8 and M9 resistances were set in the hook after it. They now
come from a hook before the report (``top_final_layers.tcl``); that
change has not been run, so there is no routed timing, no final database
and no GDS. The report also read the SPEF without the parasitics of the
nets around one cloned clock gate (``clone_1_u_dispatch/g_queue[7]``,
STA-1648 and STA-1650), whose escaped names the reader did not match.

Static IR drop
--------------

``top_final.tcl`` feeds each rail from 16 um bumps, each rail's bumps 50 um
apart on M9, counts each partition at its planned 45 mW and gives M8 and
M9 the extraction rules' resistance. Run by hand on the placed top (0.70
V):

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Where
   * - VDD
     - 17.5 mV (2.5%)
     - the centre of each partition, 15.5 to 17.5 mV
   * - VSS
     - 18.3 mV (2.6%)
     - the same
   * - Top cells alone
     - under 3 mV (0.4%)
     - the spine

The analysis hangs each partition's 45 mW on one point, so the figure is
pessimistic where the partition's own M6 straps would spread the current,
but it is over the top's 2.2% share and needs a closer look at the M7 and
M8 pitch over the partitions or at the bump plan.

What failed or was not run
--------------------------

* The clock tree does not balance the partitions against the top (see
  above), so neither setup nor hold is met after the tree, and the trial
  route ran without any repair after the tree.
* The final report stopped (PSM-0021) and the GDS merge with the
  partition's GDS was not reached. The fix is in the configuration but
  was not run.
* The static IR drop over the top's 2.2% share, by the analysis above.
* ``signoff run --early`` on the placed top gave PARTIAL, with ``lock``,
  ``placement`` (taps), ``exceptions``, ``constrained`` and ``sdc``
  passed. No whole sign-off run was made.
* The partition port hold budgets were derived from the placed top with
  ideal clocks (earliest input 37.1 ps, latest output requirement +6.8 ps
  at FF), so the skew between the levels is an allowance, not a
  measurement.
* The flow file times the stitched scan paths at 1 GHz, since ``scan_en``
  stays free. The placed top's worst setup path is a scan input.
* The long spine nets were routed on M2 to M4. No layer assignment puts
  them on M6 and M7, as the timing plan's reach assumes.
