020: the rebuilt partition adopted, lockup latches on their scan inputs
=======================================================================

Runs: the partition that the committed flow rebuilt from synthesis (run
record 016), recorded and adopted; run 020 of the top, ``make top-gds
TOP_CORES=8`` on its views (build/flow/knn_top), from synthesis; and a
trial of the top's ECO stage on a copy of run 019's routed top.

The partition
-------------

The committed flow rebuilt the partition from synthesis with
``PART_CORES=8`` in a folder of its own (run record 016). Its results were
put in build/flow/knn_part and each stage's stamp was written again from
the inputs' content, with the results' own hashes, which the stamps of a
folder outside the checkout leave out; a second pass over every stamp then
found no change. ``make views-part`` wrote its views, which differ from the
committed ones in the LEF, the three Liberty views and the scan chain map
(the mode SDC files and the pin list are equal), and those views are now
the committed ones. The pending row ``knn_part:rebuilt`` went.

``signoff run signoff/knn_part.toml --record`` (``-j 6``, 30 minutes):
**SIGNOFF PASS**, 29 checks passed, ``rebuilt`` 9 of 9; not applicable:
frozen, antenna, levels, faults and record (which a recording run skips).
``signoff run signoff/knn_part.toml --release --out
build/signoff/knn_part_release`` (``-j 4``, 50 minutes) then gave
**SIGNOFF PASS** with the release bars, 30 checks passed, ``record`` 19
of 19 against the recorded figures. Both ran with the partition's inputs as
commit 592c564 holds them.
Figures, from the recorded run's report and runs/signoff.csv:

.. list-table::
   :header-rows: 1

   * - Class
     - Signed-off partition (run record 013)
     - Rebuilt partition (this run)
   * - Setup, all modes, SS
     - +25.20 ps
     - +3.57 ps
   * - Hold, all modes, FF
     - +8.61 ps
     - +10.87 ps
   * - core_clk insertion at SS (view, min rise)
     - 239.7 ps
     - 252.2 ps
   * - Port skew at SS
     - 
     - 41.1 ps (at most 50), ``u_mbist_engine/fail_q[9]``
   * - Clock slew at TT
     - 46.78 ps
     - 39.59 ps
   * - Data slew at SS
     - 289.3 ps
     - 290.1 ps
   * - Static drop VDD / VSS
     - 0.515% / 0.688%
     - 0.576% / 0.600%
   * - Power on the workload, TT
     - 64.55 mW
     - 64.59 mW
   * - Placed cells / cell area
     - 
     - 41,550 / 5,317.88 um2

On the sign-off's netlist: the scan shift simulation passes (4 chains,
4,378 flops), the SRAM read path check passes (640 of 640 bits, each on
its read register through wire alone) and fails on its bad copy, and the
gate-level BIST passes its 11 runs in 5,125 cycles
(``tests/scan_shift/run.sh --level part``, ``make signoff-read-path``,
``make bist-gate-part``).

Run 020 of the top
------------------

Changes from run 019, and why
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The partition's views above. Synthesis ran again, since it reads them.
* Run 019 missed setup in func at SS by 102 ps from ``scan_lockup_2_163``
  into ``g_fail_stage[7].fail_q[0]/SI``: the latch sat on a leaf behind
  eight delay buffers, its clock fell 458 ps after the rising clock of the
  flop it fed, and the flop's Liberty checks SI whatever SE is. After the
  tree, a latch whose flop is clocked at least 50 ps after the flop it
  feeds, at SS and at FF, is now taken out (``KNN_LOCKUP_BYPASS``), since
  that flop's hold is met without it; the scan map is written again
  without it. On run 019's placement the tree stage's estimate put 8 of
  108 latches over the bar.

The first tree stage stopped: a latch's walk to its flop ended after four
buffers (``FLW-0181``). With the walk at 40 buffers and a latch that feeds
a partition kept, the second reached global routing and was stopped there:
setup after the tree missed by 165 ps on the hop from ``scan_lockup_2_103``
through eight repeaters into ``u_collect/g_receiver[4].landed/SI``. A latch
passes its data from the falling edge of its clock, so the hop after it has
half a cycle. The placement hook now moves each latch onto the scan input
that it feeds, where the long hop comes before it with a whole cycle; the
latch keeps its flop's clock net. The third attempt ran from global
placement to GDS.

Tree and global route
~~~~~~~~~~~~~~~~~~~~~

From the log of the tree stage::

   Scan stitch: 6367 flops in 8 chains, 106 lockup latches, 8 output buffers, 23.77 um2 added, 34887 um of scan wire
   Scan stitch: 106 lockup latches moved onto the scan input they feed
   Clock gates: 67 moved, farthest 208.7 um from their registers' centre (reach 20 um)
   Lockup latches: 1 taken out, 105 kept

After the tree's repair, on the placement estimate: setup -161.21 ps (TNS
-4,324 ps), the worst from ``qry_valid`` into the dispatch head gate's
enable and from ``u_mbist_ctrl/flush`` into the dispatch queues' gates
(-147.43 ps); hold -11.08 ps. Run 019 read -117.33 ps and -2.94 ps there.
After the repair at global route: setup -68.63 ps (125 endpoints, the
worst the dispatch head gate's enable; run 019: -60.01 ps on 7), hold met
with 40 buffers.

Routed top and sign-off
~~~~~~~~~~~~~~~~~~~~~~~

``make top-gds`` ran 2 h 4 min from global placement (detailed routing 86
minutes, 0 violations on M2 to M7 after six passes: 10,833, 895, 421, 5, 5,
0). Picture: images/knn_top_routed_020.png. ``make views-top`` wrote the
views from it into build/views, one session a corner, and they were copied
into views/ (the LEF, the pin list and the BIST map came out equal to run
019's, the three Liberty views and the scan map differ).

``signoff run signoff/knn_top.toml -j 10 --record``: **SIGNOFF OPEN** (60 minutes): 27 checks passed, among
them DRC (0 markers judged), LVS, routing, drop, power, gatesim, mutants,
``levels`` and ``rebuilt``; open are slack, clocks and electrical, each
under its pending row. ``levels`` read the partition's release run
(build/signoff/knn_part_release, PASS), the latest of its two runs. A
first whole run was stopped after twelve minutes, since ``rebuilt`` failed on
the pending row ``knn_top:rebuilt``, under which nothing failed any more;
that row and ``knn_top:levels`` were taken out and the rows of the open
classes given run 020's figures before the recorded run. Against run 019
(run record 016), at SS unless said:

.. list-table::
   :header-rows: 1

   * - Class
     - Run 019
     - Run 020
   * - Setup, func and mbist
     - -102.0 ps, 3 endpoints, lockup latches into ``g_fail_stage[7].fail_q[0]/SI``
     - -111.7 ps, 5 endpoints: ``qry_valid`` into ``u_dispatch/u_head_gate/u_icg/ENA`` (-111.7), ``pt_valid`` into the ingress head gate (-28.2), ``head_query[85]`` and ``u_mbist_ctrl/flush`` into dispatch queue gates (-14.0, -1.7, -0.1); no lockup hop misses
   * - Hold, func and mbist
     - -17.4 ps at SS (``scan_in[37]`` into ``u_part7``), -0.71 ps at FF
     - met at SS; -13.7 ps at FF, 8 endpoints, ``g_fail_stage[3].fail_q[5]`` into ``u_mbist_ctrl/fail_result[35]``
   * - Hold, shift
     - -17.4 ps at SS (30), -15.6 ps at FF (6)
     - -32.1 ps at SS and -20.7 ps at TT (10, ``u_mbist_ctrl/dropped[7]`` into ``u_regs/dropped[7]``), -13.7 ps at FF (17)
   * - Port skew, core_clk
     - 65.9 ps, 49 of 406 over 50 ps
     - 54.8 ps, 46 of 406 over (``u_ingress/head_point[63]`` 54.8 ps before the mean)
   * - Data slew
     - 8 pins, up to 435 ps
     - 6 pins at SS, up to 380.5 ps (``place12711/A``); 4 at TT, 3 at FF
   * - Clock slew, DRC, LVS, routing, drop, power
     - pass
     - clock slew 58.18 ps at TT (met); DRC 0, LVS and routing pass; drop 1.308% VDD, 1.247% VSS (with the partition's 0.576% and 0.600%: 1.884% and 1.847% against 3%); 523.4 mW

The head gate's enable: its clock reaches the gate at 542 ps and the
registers that time ``qry_valid``'s budget at 880 ps (the reference of
``at_mean_arrival``), so the 450 ps input budget leaves 124 ps for a path
of 236 ps (two placement buffers and one OA22 from the port). Run 019's
own sign-off met this path, and flat timing missed it by 136 ps. The
fail stage's hold at FF and the shift hold from ``u_mbist_ctrl/dropped``
(a crossing from the core clock to the bus clock, timed in shift mode with
``scan_clk`` at both ends) are of the kinds that the flow's hold repair on
the global routes' estimate, with 10 ps in hand, did not see after
extraction; the ECO stage that would mend them on the routed database does
not converge (below).

On the sign-off's netlists: the scan shift simulation passes (40 chains,
41,391 flops, 105 lockup latches); the gate-level
BIST over AHB-Lite passes its clean run and its ten fault runs at 5,141
cycles, and rejects the copy with two fail bits swapped; the BIST map
check finds each of the 80 macros on its own fail bit
(``tests/scan_shift/run.sh --level top``, ``make signoff-bist``, ``make
signoff-checks``).

Flat timing (``make signoff-checks``, sign-off parasitics of both
levels), run 019 to run 020:

.. list-table::
   :header-rows: 1

   * - Class
     - Run 019
     - Run 020
   * - Setup at SS, top (budgets from both levels' mean)
     - -136.15 ps
     - -195.98 ps, 250 endpoints (``qry_valid`` into the dispatch head gate)
   * - Setup at SS, partition to top / top to partition
     - +73.63 / +39.29 ps
     - -0.66 ps (1) / +69.57 ps
   * - Hold at SS, top to partition
     - met
     - -0.94 ps (1)
   * - Hold at FF, top (func and mbist)
     - -0.71 ps
     - -13.72 ps (8, the fail stage)
   * - Shift hold, top, SS / FF
     - -17.36 / -23.77 ps
     - met (+26.06 ps) / -1.30 ps
   * - Partition's worst hold at FF, registers / SRAM paths
     - +14.23 / +12.29 ps
     - +11.52 / +12.32 ps
   * - Partitions' mean insertion minus the top's, SS / FF
     - +82.40 / +15.54 ps
     - +102.36 / +17.89 ps
   * - SLVT share of both levels
     - 19.35%
     - 19.10%

The partitions came 20 ps later against the top than in run 019, which the
tree stage's estimate does not show (next section): it balanced them to
within -19.5 to +23.0 ps of their top registers at SS.



The tree stage's clock estimate against the routed top
------------------------------------------------------

The port registers' clock arrivals at SS in run 019's routed top (its SPEF)
were set beside those of the same placement's tree stage (run in a scratch
folder with ``KNN_CTS_REPAIR=0``), each taken from its own mean. With the
tree stage's wire RC (M5 for clock nets), the routed mean came 153.9 ps
earlier; each register moved by 26.4 ps (one standard deviation) against
the others, and the partitions' clock pins came 91.1 ps later than the
registers on the average. With M6 or M7 taken for the clock nets'
estimate, the partitions' offset fell to 64.7 and 47.2 ps and the spread
among the top's registers stayed at 23 to 25 ps. So about half of the
port skew that appears after routing is noise that no wire RC removes,
and the partitions' offset is an error of the estimate of the long
branches to their pins.

ECO trial on run 019
--------------------

The top's ECO stage (``top_eco.tcl``) ran on a copy of run 019's routed
top with four threads. The first session (flow constraints) put 19 buffers
on 19 nets over the slew limit and mended hold from -17.35 ps to +5.05 ps
(estimated, 48 endpoints, one hold buffer); the second (shift mode) mended
hold from -50.27 ps to +5.53 ps (31 endpoints). The router then had 198
nets to route again: its first pass swept the die in 45 minutes and ended
with 872 violations, and after 14 minutes of the second pass 843 were left.
It was stopped there. The stage still does not converge, and no result
depends on it.

What was not run
----------------

* No ECO on run 020.
* ``make signoff`` from a clean checkout with an empty build/.
* A release run of the top.
