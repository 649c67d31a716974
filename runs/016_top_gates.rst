016: fail stage, scan ports at the channels, clock gates at their registers
=========================================================================

Runs: ``make top-gds TOP_CORES=8`` on the signed-off partition's views
(build/flow/knn_top), three times: run 016 from synthesis, stopped in
detailed routing; run 017 from the tree stage, which stopped in its hold
repair; run 018 from global placement, to GDS. Each run's commit is named
below. The tree stage of run 017 was also run alone with
``KNN_CTS_REPAIR=0`` in a scratch folder, once as committed and once with
the trim, to read the clock arrivals.

Changes from run 015, and why
-----------------------------

Run 015's sign-off (run record 014) missed setup on two classes of path
that cross the die in one cycle:

* ``u_part4/mbist_fail[2]`` into ``u_mbist_ctrl/fail_result[42]``, -60.66
  ps at SS (4 endpoints): a west partition's fail bit to the east strip,
  0.64 ns of wire and buffers after the partition's 0.50 ns clock to
  output. The RTL now retimes each partition's fail bits once in the
  spine (``g_fail_stage``). A partition's fail bits settle a cycle before
  its ``mbist_done`` rises and the controller loads them two cycles after
  the last ``mbist_done``, so the stage adds no cycle: the bench's BIST run
  takes 5,141 cycles as before, and every bench run passes
  (``make bench-top``); the mutants check passes with 29 of 30 caught in
  the whole draw and 18 of 20 in the control draw, as before, and the
  coverage check passes.
* ``u_part4/scan_out[1]`` to ``scan_out[25]``, -105.63 ps in func at SS (3
  ports): the scan ports lay in index order along the south edge, so that
  part 4's outputs ran 650 um east. Each partition's scan ports now sit at
  the mouth of the channel beside its column, and the top's own beside
  ``core_clk`` (*Implementation flow*, *Top floorplan*).

Run 015 also left two port registers 56.65 ps from their mean after
routing, against 26.2 ps after the tree, so the port window went from 45
to 35 ps.

Run 016 (commit "Top: retime the partitions' BIST fail bits in the
spine...")
---------------------------------------------------------------------

Global placement put ``u_ingress/u_head_gate/u_icg`` at x = 236 um, 248 um
east of its 71 ``head_point`` registers at the west edge, beside the
ingress unit's valid and ready registers (run 015 had it at x = 67 um).
The gated branch ran that far, and after the tree::

   Port registers before balancing, slow: 393 registers, 871.5 to 1025.7 ps, mean 910.0, worst 115.7 ps from the mean, 77 over 50 ps
   Port registers: 316 of 393 before 990.7 ps at SS (latest 1025.7 ps, 34.8 ps a buffer), 35 groups behind 119 buffers

With the port registers 75 ps after the others, hold repair after the
tree found 6,650 endpoints and left -20.98 ps, and setup stood at -69.09
ps after it. The run was stopped in detailed routing.

Run 017 (commit "Top: move each clock gate to the centre of its
registers...")
----------------------------------------------------------------

Before the tree, 65 of the 82 clock gates lay over 20 um from their
registers' centre (farthest 247.7 um) and were moved there. The ingress
and dispatch units' valid and ready registers then came out of the
register balance 148 ps after its target::

   Register clock delay, round 1: 555 leaves from 675.4 to 1024.7 ps at SS, target 924.1 ps, 1191 buffers added
   Register clock delay, round 2: 555 leaves from 845.2 to 1076.0 ps at SS, target 924.1 ps, 432 buffers added
   Port registers before balancing, slow: 393 registers, 908.6 to 1072.3 ps, mean 928.2, worst 144.2 ps from the mean, 10 over 50 ps

Their leaves (``clkbuf_leaf_0_knn_top_core_clock_regs``, 8 registers within
10 um) had been early and got a chain in front of their ``BUFx24``, which
delayed more than the chain cell's own 35 ps a buffer. The port balance
clocked 386 port registers 100 ps late to meet them, and the hold repair
with 20 ps in hand stopped at the buffer limit::

   final |       0 |    8118 |            0 |    +0.3% | -163.165 | -21080.395 | g_fail_stage[5].fail_q[3]$_DFF_P_/SI
   [ERROR RSZ-0060] Max buffer count reached.

The balance now takes chain buffers out again in two trim rounds where a
leaf overshot, and the hold margin is back at 10 ps. The tree stage alone
on the same placement then gave::

   Register clock delay, trim 1: latest leaf 1124.3 ps at SS before it, target 924.1 ps, 34 buffers removed
   Register clock delay, trim 2: latest leaf 1108.4 ps at SS before it, target 924.1 ps, 3 buffers removed
   Port registers before balancing, slow: 393 registers, 908.6 to 994.6 ps, mean 926.0, worst 68.6 ps from the mean, 3 over 50 ps
   Port registers after balancing, slow: 393 registers, 958.4 to 994.6 ps, mean 972.1, worst 22.5 ps from the mean, 0 over 50 ps

Leaves that stay after the target with no chain buffer to take out (1108.4
ps) are gated ones; the port registers still come 48 ps after the
register target on the mean.

Run 018 (commit "Top tree: take delay buffers out of register leaves
that overshoot the target...")
-----------------------------------------------------------------------

From global placement (the hold margin is a placement setting too), with
the trim and the gates moved onto their registers. The trim and the port
balance gave the figures above, and hold repair after the tree needed
5,509 buffers (2,049 endpoints) and met hold (+2.01 ps). Setup, however,
stood at -382.05 ps before repair and -251.81 ps after it (total -4,237.77 ps), on the two head gates'
enables::

   0* | ... | -382.048 | -70884.9 | -10452.0 | 470 | u_ingress/u_head_gate/u_icg/ENA
   final | ... | -247.974 | -53467.3 | -4047.1 | 289 | u_dispatch/u_head_gate/u_icg/ENA

Moved onto their registers at the west edge, the gates stood 230 um from
the valid and ready registers that drive their enables. Run 015's
placement had the ingress head gate 60 um from its registers and 170 um
from its enable's driver, and met both its clock gating check and the
port balance. The run was stopped in global routing, and a far gate now
goes a third of the way from its registers' centre towards its enable's
driver (``u_ingress/u_head_gate`` to x = 87.7 um).

The partition, rebuilt by the committed flow
--------------------------------------------

The signed-off partition's stage stamps no longer matched the committed
flow (``make views-part`` began to rerun its tree stage), so the partition
was built again from its synthesis result with the committed flow, into a
folder of its own (``make part-eco part-abstract
PART_WORK=/var/cache/dimity-build/part_repro PART_CORES=8``), and
``flow/scripts/views_compare.py`` compared its views with the committed
ones. They differ::

   views_compare: FAIL knn_part.lef: 1 differences
     word 5407: 126.659 against 126.374
   views_compare: FAIL knn_part_slow.lib: 123 differences
     library(knn_part_slow)/cell(knn_part)/pin(core_clk)/timing()/cell_rise(scalar) values: 239.73396 against 252.22247
   views_compare: FAIL knn_part_fast.lib: 126 differences
   views_compare: FAIL knn_part_typical.lib: 125 differences

The placed databases already differ (38,674 components in the signed-off
``3_place.odb``, 38,694 in the rebuilt one). The signed-off partition was
built while the scan stage's buffer trees and the SRAM clock buffers'
names were still changing (its floorplan and placement stamps are older
than the commit that brought ``buffer_tree.tcl`` and ``scan_stitch.tcl``
in their committed form, and its tree stage older than the renaming of the
SRAM clock buffers), so the committed views belong to a partition that the
committed flow does not build. The rebuilt partition's own whole sign-off
ran from a separate checkout whose ``build/flow/knn_part`` is that folder;
its result is below.

Its whole sign-off (``signoff run signoff/knn_part.toml -j 5``, no
``--record``) passed every check of the layout and the design (27 in all:
slack, clocks, electrical, corners, ir, drc, lvs, gatesim, mutants and the
rest) and failed two:

* ``rebuilt``: the checkout held only the four rebuilt LEF and Liberty
  views, which differ from the committed ones as above;
* ``record``: setup +3.57 ps at SS against the recorded +25.20 ps (hold
  +10.87 ps against +8.61 ps, power 64.59 mW against 64.56 mW).

So the committed flow builds a partition that meets its limits, but not the
one whose views the top was built on. The top runs of this record still use
the committed (signed-off) partition views. To close the gap, the rebuilt
partition is to be signed off with ``--record``, its views committed, and
the top built again on them.

Run 019 (commit "Top tree: move a far clock gate a third of the way...")
-----------------------------------------------------------------------

From the tree stage on run 018's placement, to GDS: tree 13.4 minutes,
global route 3.9, detailed route 88.6 (0 violations after the fifth pass),
final report 11.6. The gates moved as planned (``u_ingress/u_head_gate`` to
x = 87.7 um) and the trim took 28 buffers out::

   Register clock delay, trim 1: latest leaf 1085.2 ps at SS before it, target 902.3 ps, 25 buffers removed
   Port registers before balancing, slow: 393 registers, 884.5 to 942.6 ps, mean 900.5, worst 42.0 ps from the mean, 0 over 50 ps
   Port registers after balancing, slow: 393 registers, 906.3 to 942.6 ps, mean 927.4, worst 21.1 ps from the mean, 0 over 50 ps

After the tree's repair setup stood at -117.33 ps (run 015: -125.16) with
the head gates' enables still the worst, and hold at -2.94 ps after 5,361
hold buffers; after global routing's repair setup stood at -60.01 ps, on
the fail stage's scan inputs (7 endpoints), and hold at +10.00 ps.

The sign-off's timing checks (``signoff run signoff/knn_top.toml --only
slack,clocks,electrical -j 6``, PARTIAL), against run 015 and run 014:

.. list-table::
   :header-rows: 1

   * - Item
     - Run 014 (recorded)
     - Run 015
     - Run 019
   * - setup, func and mbist, SS
     - -46.04 ps, 6 (``mbist_fail``)
     - -60.66 ps, 4 (``mbist_fail``)
     - -102.0 ps, 3 (lockup latch to the fail stage's ``SI``)
   * - output setup, SS
     - -38.39 ps, 2 (``scan_out``)
     - -105.63 ps, 3 (``scan_out``)
     - met
   * - hold, func and mbist
     - +2.32 ps at FF
     - -0.21 ps at FF
     - -17.4 ps at SS (``scan_in[37]`` into ``u_part7/scan_in[1]``), -0.7 ps at FF
   * - hold, shift
     - -11.71 ps at SS (reset synchronizer)
     - -6.95 ps at FF (``qry_data``)
     - -17.4 ps at SS (30, Gray count into the bus synchronizer's ``SI``), -15.6 ps at FF (6, ``core_rst_n``)
   * - port skew at SS
     - 47.25 ps, met
     - 56.65 ps, 2 of 406
     - 65.9 ps, 49 of 406 (``u_dispatch/g_queue[1].count[2]``)
   * - clock slew at TT
     - 90.75 ps, 26 pins
     - met
     - met
   * - data slew over 320 ps at SS
     - 38 pins, 404 ps
     - 4 pins, 380 ps
     - 8 pins, 435 ps (``wire13892/A``)

The fail stage and the scan ports at the channels removed both classes of
path that they were for: no path from a partition's ``mbist_fail`` and no
scan output misses now. What misses instead:

* The fail stage's 80 flops stand along the spine between the partitions
  and the east strip, and the chains reach them through lockup latches.
  The latch opens half a cycle late, and sign-off times the ``SI`` pins at
  1 GHz in func and mbist too, since the flop's Liberty gives ``SI``
  checks with no condition on ``SE`` besides those on ``D * SE``: -102.0 ps from ``scan_lockup_2_163`` into
  ``g_fail_stage[7].fail_q[0]/SI``. The flow's repair saw it (-60.01 ps
  after global routing) but could not mend a half-cycle path of that
  length. A chain order that keeps those hops short, or lockup latches
  only where the chain changes clock branch, is the next step.
* ``scan_in[37]`` now enters beside ``u_part7``, and its wire is too short
  for the partition's hold at its ``scan_in`` pin against the func mode's
  0 ps minimum budget: -17.4 ps at SS. The flow's hold repair, with its 10
  ps margin on placement and global-route estimates, left it.
* Port skew grew from 21.1 ps on the tree stage's estimate to 65.9 ps
  after routing, on 49 registers of the dispatch queues; the trimmed and
  moved leaves are the first suspects.

Run 019 is not better than run 014 in every class: it closes output setup
and clock slew, and loses port skew, hold and data slew.

Whole sign-off of run 019 and the checks across levels
------------------------------------------------------

``signoff run signoff/knn_top.toml -j 10 --record`` on run 019's routed
database (build/signoff/knn_top), with the views written beside it during
the run (``make views-top``, then again into build/views): **SIGNOFF
FAIL**, 25 checks pass (structure, crossings, equiv, gatesim, mutants,
coverage, DRC in 3,458 s, LVS, routing, grid, drop, power, goals and the
rest). ``levels`` fails: the partition's recorded run (SIGNOFF PASS) says
``changed since: rtl/knn_top.v``, since the partition's design description
lists the top's RTL as well, and the fail stage changed it. Open: slack,
clocks, electrical (figures as in the table above) and ``rebuilt`` (its
views were written after the check ran; ``views_compare.py`` then found
the 10 top views in views/ and build/views equal, both written from this
run's database). Drop 1.31% on VDD at ``u_part0`` and 1.25% on VSS at
``u_part7`` against 2.2% (with the partition's, 1.82% and 1.93% against
3%); power 522.6 mW on the workload; clock slew 55.05 ps at TT. The run
wrote run 019's figures into runs/signoff.csv (setup -0.102 ns, hold
-0.0174 ns, 522.59 mW, 583,492 um of wire).

Flat timing (``make signoff-checks``, both levels' sign-off parasitics,
``build/checks/flat``), worst slack by class in ps, run 014 then run 019:

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - partition to top
     - top to partition
     - top
     - partition
   * - func SS setup
     - -56.98 / +73.63
     - +10.30 / +39.29
     - -73.80 / -136.15 (128)
     - +25.22
   * - func FF hold
     - +17.55
     - +7.20
     - pass / -0.71 (1)
     - +14.22 (registers), +12.29 (SRAM)
   * - shift SS hold
     - +139.86
     - +63.35
     - -11.10 / -17.36 (29)
     -
   * - shift FF hold
     - +48.55
     - +25.30
     - -15.69 / -23.77
     -

Where a cell gives one figure it is run 019's; run record 014 kept only
the classes that missed and the hold classes' verdict. The fail stage took
the partition-to-top class from -56.98 ps to +73.63
ps. The top class's worst path in flat timing is ``qry_valid`` into the
dispatch unit's head gate (-136.15 ps): the flat sessions count port
budgets from the mean of both levels' registers, later than the top's own,
and the gate's clock gating check is the tightest path from that port.
SLVT share of both levels 19.35% (limit 35%); the BIST map traces every
macro to its own fail bit through the new stage (80 of 80).

On the sign-off netlists: the scan shift simulation passes (40 chains,
41,391 flops: the 80 fail stage flops more than run 014), and the
gate-level BIST over AHB-Lite passes clean and in all ten fault runs at
5,141 cycles each, and rejects the copy with two fail bits swapped
(``make signoff-bist``).

What was not run
----------------

* The partition's whole sign-off was not repeated after the top's RTL
  change, so the top's ``levels`` check fails.
* No ECO stage ran on run 019, and no release run was made.
* ``make signoff`` has not run end to end from a clean checkout; by the
  partition result above, it would rebuild a partition other than the
  signed-off one.
