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
