Implementation flow
===================

The flow runs OpenROAD-flow-scripts (ORFS) on the ASAP7 platform, driven by
the root Makefile and by the project's own Tcl hooks in ``flow/scripts``.
Each level has its settings in ``flow/<level>/config.mk``, arranged by stage.
Build outputs go to ``build/flow/<level>/`` (``results``, ``logs``,
``reports``, ``objects``), and nothing there is committed.

Running the flow
----------------

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
   * - ``make``
     - Both levels to GDS and the partition's views, from the committed files
   * - ``make signoff``
     - ``make``, then the whole ``signoff run`` of each level, the scan shift
       simulations on the final netlists, the reset simulation and the checks
       across levels, and a summary in ``build/signoff/summary.txt``
   * - ``make part-synth``, ``part-floorplan``, ``part-place``
     - knn_part up to synthesis, floorplan (with taps and grid) or detailed
       placement, with the scan chains stitched after global placement
   * - ``make part-cts``, ``part-global-route``, ``part-route``, ``part-final``, ``part-gds``
     - knn_part through the clock tree, global and detailed routing, the final
       database with its parasitics, and the GDS
   * - ``make part-abstract``, ``part-placed-abstract``
     - LEF and Liberty views of the routed (or the placed) knn_part, one session a corner
   * - ``make part-macro-report``
     - Where the partition's units were placed and the slack of the paths into the macros
   * - ``make top-synth`` to ``top-gds``
     - knn_top with knn_part as a hardened block, stage by stage
   * - ``make ci-flow``
     - knn_part through global placement, then the constraint, supply and floorplan checks
   * - ``make check-floorplan``
     - The floorplan and scan check on the placed knn_part, the top floorplan
       and the committed bad floorplan, which must be rejected
   * - ``make scan-check-part``, ``scan-shift-part`` and their top and failing forms
     - The chain check and the shift simulation (see `Scan chains`_)

A stage reruns only when the hash of its inputs changes: the values of its
flow variables, the content of every project file they name (RTL, SDC,
scripts), the upstream database and the tool versions. A new date on an
unchanged file reruns nothing. Partition runs use 14 threads
(``PART_CORES``) and top runs 12 (``TOP_CORES``), the counts that made the
recorded layouts, since the router and the placer repeat exactly only at a
fixed count.

Synthesis
---------

``flow/scripts/synth.tcl`` is a plain Yosys script. It keeps every unit as a
module, so the cell count of each unit stands in ``reports/synth_stat.txt``,
and OpenROAD sees hierarchical instance names. Clock gates are inferred with
``clockgate`` on ``ICGx1_ASAP7_75t_R`` for every group of four or more flops
that share an enable, with ``SE`` tied low. Synthesis maps at the slow corner
(``CORNER = WC``) with LVT, RVT and SLVT cells, no adder map, ``-noabc`` in
the generic passes and ABC's delay script at 1000 ps. Flops map to the first
threshold voltage (LVT). ``DFFHQx4`` is kept out of mapping on make's command
line, because it has no scan twin and the platform would overwrite the
setting in the configuration.

Scan flops
----------

Before the floorplan is sized, ``scan_swap.tcl`` replaces every ``DFFHQN``
with the ``SDFH`` of the same drive and threshold voltage, connects ``SE``
to ``scan_en`` and moves every clock gate's ``SE`` to ``scan_en``. Until the
chains are stitched, each ``SI`` takes its flop's own ``D``, so the swap
changes no function in any mode and adds no tie cell. The tie cells that
held the inferred gates' ``SE`` low are removed.

Partition floorplan
-------------------

The core is sized at 53% utilization (cells, taps and macros over the core)
and 1.5:1, from the area of the scan netlist. ``part_outline.tcl`` prints the
computation, for example::

   Outline: cells 7370.9 um2 + taps 177.5 um2 (estimate) + macros 7022.4 um2 at 53% = 27491.9 um2
   Outline: 1.5:1 gives 203.07 x 135.38 um, snapped to 203.040 x 136.080 um (52.7% utilization)

Heights and the margin are multiples of 2.16 um and widths of 0.432 um, so
that rows, M2 tracks and the macros' M4 pins share one grid. The die has a
2.16 um margin around the core.

The ten ring SRAMs stand in five columns of two along the north edge, flush
with it. In R0 every pin of ``fakeram_256x64`` is on its west edge, and MY
turns them east. No macro is turned by 90 degrees. The lower macro of each
column stands 2.16 um below the upper one, because with the two abutted the
router could not leave the lower macro's top pin (``rd_out[0]``) without an
M4 spacing error against the upper macro's obstruction.

.. list-table::
   :header-rows: 1

   * - Column
     - Rings (lower, upper)
     - Orientation
     - Pins face
   * - 0, flush with the west edge
     - 1, 0
     - MY
     - the 12 um west channel
   * - 1
     - 2, 3
     - R0
     - the 12 um west channel
   * - 2, abutting column 1
     - 4, 5
     - MY
     - the engine region
   * - 3
     - 6, 7
     - R0
     - the engine region
   * - 4, abutting column 3
     - 8, 9
     - MY
     - the 12 um east channel

Lane 0 of an engine reads rings 0 to 7 and lane 2 rings 2 to 9, so the rings
run west to east in index order and each lane's eight rings lie on one side
of the engines. Rings 2 to 7, which all three lanes read, take the three
columns nearest the engines. Rings 1 and 8, which two lanes read, sit below
the halo rings 0 and 9, which one lane reads. Rows end 2 um from each macro.

Every pin is on the south edge, which faces the spine, on M5:

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Position
   * - Ring write, query
     - ``pw_*``, ``pq_*``
     - West half
   * - Reset, BIST
     - ``rst_n``, ``mbist_*``
     - Just west of the middle
   * - Clock
     - ``core_clk``
     - Middle of the edge
   * - Test
     - ``scan_*``
     - Just east of the middle
   * - Results
     - ``pr_*``
     - East half

The grid has M1 and M2 rails, M5 straps at 2.7 um and M6 straps at 5.4 um
(a strap of each net at each pitch), and the supply pins on M6. The rows
stop at the SRAMs' halos, so a rail between two SRAM columns is fed only
from the straps that cross it: at 5.4 um a clock buffer at a rail's end
drew its current through 4.2 um of rail, and the static drop on VSS was
1.03% against 0.8% (run record 028). Each SRAM's M4 stripes join M5 straps
at 2.7 um in a macro grid, which connects to M6.

Placement
---------

Global placement is timing driven at a target density of 0.60. After
detailed placement, ``place_repair.tcl`` repairs setup with the slow and fast
corners loaded, legalizes again, connects the supplies of new buffers and
writes ``reports/3_place_setup.rpt`` (slow corner) and
``reports/3_place_hold.rpt`` (fast corner). Hold is repaired after the clock
tree. The SDC carries 5% OCV, and 10% on the SRAMs, whose view is typical
only.

Right after the scan chains, ``buffer_tree.tcl`` builds ``scan_en``,
``scan_mode`` and the registered reset (``KNN_BUFFER_TREE_NETS``) as buffer
trees. It first removes the buffers that timing-driven placement left on
the net, then halves the sinks along the longer side of their bounding box
until each group has at most 16 sinks within 40 um (half perimeter), puts a
``BUFx4_ASAP7_75t_R`` at each group's centre, and groups the new buffers in
turn, with the span doubled at each level, until the driver sees 16 loads.
On the partition ``scan_en`` gets 318 buffers in three levels for its 4,420
pins. Left to ``repair_design``, the net came out of routing with 17 scan
enable pins over the 320 ps slew limit (run record 012).

Scan chains
-----------

``scan_stitch.tcl`` stitches the chains right after global placement, from
``place_connect.tcl``, so that detailed placement legalizes the new cells and
the later repair steps see the scan paths. ``KNN_SCAN_CHAINS`` gives the
level's chain count (4 for knn_part, 8 for knn_top). The script finds every
scan flop, clock gate and scan port by query and traces each flop's clock
back through buffers, inverters and clock gates. The net at the end of that
trace (a clock port, or the output of a ``knn_clock_mux``) is the flop's
domain, and the nearest clock gate is its branch. Each domain gets one
chain, and every further chain goes to the domain whose chains are longest.
Within a domain the branches are visited nearest first, starting at the scan
ports, and the flops of a branch are ordered in a serpentine over its
bounding box. The ordered list is then cut into chains of equal length, so
a chain changes branch only where one branch ends. A lockup latch goes in
wherever a chain changes branch and, where ``KNN_SCAN_LOCKUP_SPAN`` is set
(60 um at the top), between two flops of a chain that stand further apart,
because their leaves of the tree can differ by more than a flop's hold
time. The script stops with an
error on a register that has no scan input, on more domains than chains and
on a chain of more than 2,000 flops.

``scan_in[c]`` drives the first ``SI`` of chain c. The tie cell (and any port
buffer behind it) that held ``scan_out[c]`` low is removed, and a
``BUFx2_ASAP7_75t_R`` placed at the port drives it from the last flop. The
ASAP7 scan flop has only ``QN``, so the data inverts at every stage. At the
top, the ports from 8 on pass straight to the partitions (port 8+4p+c is
chain c of ``u_part<p>``), and the script only records those links.

.. list-table::
   :header-rows: 1

   * - Level
     - Chain
     - Domain
     - Flops
     - Lockup latches
   * - knn_part
     - 0, 1
     - ``core_clk``
     - 1,095 each
     - 21, 0
   * - knn_part
     - 2, 3
     - ``core_clk``
     - 1,094 each
     - 7, 14
   * - knn_top
     - 0 to 2
     - ``core_clock`` (``u_core_clock_mux``)
     - 1,303 each
     - 14, 14, 15
   * - knn_top
     - 3 to 6
     - ``core_clock``
     - 1,302 each
     - 19, 14, 16, 21
   * - knn_top
     - 7
     - ``bus_clock`` (``u_bus_clock_mux``)
     - 107
     - 1

The figures are from run record 008. The partition's come from the flow's own global placement, whose
domain holds 4,378 flops on 43 branches, 1,969 of them on the ungated clock.
The top has not been placed by the flow yet. Its figures come from a plain
global placement of an earlier top floorplan (9,228 flops), so the top's
split will move with its netlist. Measured from cell to cell, the chains
take about 14 mm of wire in the partition and 34 mm in the top.

Lockup latches
~~~~~~~~~~~~~~

Wherever a chain passes from one clock-gate branch to another, a
``DLLx1_ASAP7_75t_R`` is inserted. It is transparent while its clock is low
and takes the clock of the last flop of the branch before it, so the first
flop of the next branch captures a value that was launched half a cycle
earlier. A gated branch can then arrive up to half a ``scan_clk`` period late
without a hold race. The latches are placed on the flop that drives them and
do not add a shift cycle. They count as 42 cells in knn_part and 114 in
knn_top, and with the output buffers they add 9.5 um2 and 25.5 um2 of cell
area. Stitching adds no flop. The clock tree later moves each latch to a
leaf net of its own, still on the branch it leaves, and the check compares
branches for that reason.

At the top, the placement hook then moves each latch onto the scan input
that it feeds (``top_place_post.tcl``), so that a long hop comes before the
latch, with a whole cycle, and not after it, with half of one: in run 020's
first tree stage a hop of eight repeaters after ``scan_lockup_2_103``
missed setup in func by 165 ps on the estimate. The latch keeps the clock
net of the flop that drives it. The tree stage's hook takes a latch out again where the flop
that drives it is clocked at least ``KNN_LOCKUP_BYPASS`` (50 ps) after the
flop that it feeds, at SS and at FF alike, by the clock arrivals of the
placed tree: the next flop's hold is then met without the latch, while the
latch, which passes its data from the falling edge of a late clock, leaves
its hop half a cycle less the skew. In run 019 such a hop, from
``scan_lockup_2_163`` into ``g_fail_stage[7].fail_q[0]``, missed setup in
func at SS by 102 ps, since the flop's Liberty checks SI whatever SE is. The
walk from a latch to its flop follows up to 40 buffers, since placement
puts repeaters on a long hop; a latch that feeds no SI pin of the top
(a partition's scan input) stays. The
hook writes ``scan_chains.txt`` again from the stitcher's copy
(``scan_chains_placed.txt``) without the latches that it took out; in
run 020 it took out 1 of 106.

Synchronizer stages
~~~~~~~~~~~~~~~~~~~

The first stage of every ``knn_sync`` and ``knn_reset_sync`` (register
``sync_first``) stays out of the chains, with ``SI`` on its own ``D``, because
it samples another domain and may settle late. The partition has no
synchronizer. At the top four stages are left out:

.. list-table::
   :header-rows: 1

   * - Instance
     - Domain
   * - ``u_core_reset_sync/sync_first``
     - ``core_clock``
   * - ``u_mbist_ctrl/u_req_sync/sync_first``
     - ``core_clock``
   * - ``u_regs/u_ack_sync/sync_first``
     - ``bus_clock``
   * - ``u_regs/u_core_reset_sync/sync_first``
     - ``bus_clock``

The flop-to-chain map
~~~~~~~~~~~~~~~~~~~~~

The script writes ``results/scan_chains.txt`` (or ``KNN_SCAN_MAP``), one
record a line:

.. list-table::
   :header-rows: 1

   * - Record
     - Fields
   * - ``chain``
     - chain, flops, domain, scan_in port, scan_out port, output parity, lockup latches
   * - ``flop``
     - chain, position (0 next to scan_in), instance, domain, branch, parity
   * - ``lockup``
     - chain, position of the flop it feeds, instance, clock net
   * - ``left_out``
     - instance, domain, reason
   * - ``link``
     - top scan_in port, partition instance, its scan_in and scan_out pins, top scan_out port, inversions in and out

A parity is the number of inversions, modulo 2, from the chain's scan_in
port to the flop's ``QN`` (or to scan_out for the chain). Position p of a
chain of QN flops has parity (p + 1) mod 2.

Checking the chains
~~~~~~~~~~~~~~~~~~~

``check_scan.tcl`` reads a database, or a netlist with its LEFs, and the map.
It traces every chain back from ``scan_out`` through buffers, inverters and
latches, and fails on a broken link, a flop out of the map's order or
parity, a flop clocked from another domain or behind another branch than
the map says, a missing or misclocked lockup latch, a chain over 2,000
flops, a chain that ends on a synchronizer's first stage, a scan flop in no
chain and a scan port that carries no chain. Run it with ``make
scan-check-part`` and ``make scan-check-top``. ``make scan-check-fails``
gives it the bad netlist described below, and then the good netlist with a
limit one flop below its longest chain, and must see every fault reported.
The check takes a few seconds.

Shift simulation
~~~~~~~~~~~~~~~~

``tests/scan_shift/run.sh`` simulates a netlist in Verilator with cell models
that Yosys writes from the kit's Liberty, a model of the clock gate and the
bench's SRAM model. It holds ``scan_mode`` and ``scan_en`` high, runs
``scan_clk`` at 5 ns and shifts a random stream into every chain. Once the
longest chain is full, it reads every flop's ``QN`` by hierarchical reference
on 16 consecutive cycles and compares it with the map's position and
parity. It then shifts everything out and compares each ``scan_out`` with
the stream delayed by the chain's length. At the top the partitions'
netlists are linked in and their chains are checked through the top ports.

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
   * - ``make scan-shift-part``
     - The partition netlist ``SCAN_PART_NETLIST`` against ``SCAN_PART_MAP``
   * - ``make scan-shift-top``
     - The top netlist ``SCAN_TOP_NETLIST`` with the partition netlist linked, against both maps
   * - ``make scan-shift-fails``
     - A bad copy of the partition netlist, on which the simulation must fail

Without ``SCAN_PART_NETLIST`` or ``SCAN_TOP_NETLIST`` the targets write a
netlist from ``SCAN_PART_DB`` or ``SCAN_TOP_DB``, so you can point them at the
routed results, for example::

   make scan-shift-part SCAN_PART_NETLIST=build/flow/knn_part/results/6_final.v

``tests/cases/scan_break.py`` makes the bad copy: two flops of chain 1
exchange names, the ``SI`` of a flop near the middle of chain 2 goes back to
its own ``D``, and the middle flop of chain 3 is clocked from ``scan_mode``.
The cut takes the flop nearest the middle whose ``D`` comes from logic,
because a ``D`` driven by another flop, even through an inverter, only
reorders the chain, and the check then reports an order fault instead. The
simulation must report the two swapped flops by name and fail chains 2 and
3. The simulation is two-state, so it does not show an unknown value, and
it has no delays, so it proves the connections and not shift timing, which
is the ``shift`` mode's timing check.

Partition clock tree
--------------------

``part_cts_pre.tcl`` sets the clock wire estimate to M5 and takes the ten
SRAM clock pins off ``core_clk`` before the tree builder runs. Left on, the
builder would put the macros on a tree of their own and clock them ahead of
their read registers, which costs the search step its margin. Once the tree
is built, ``part_cts_post.tcl`` finds the leaf net that clocks most of each
SRAM's read registers (the flops that its read data drives) and clocks the
SRAM from a copy of that leaf's buffer on the leaf's input net, so a macro
and the first flop after it see the same edge. An SRAM's clock pin loads
25 fF, and hung on the leaf net itself it took a leaf of 16 registers over
the 60 ps clock slew limit at TT. Leaves are clustered in groups of at most
16 sinks within 40 um. It then sets
``::clock_tree_built``, reads ``constraints/knn_part.flow.sdc`` again
(``KNN_FLOW_SDC``) so that the port budgets count from the propagated clock,
repairs setup and hold at both corners with a hold margin of 20 ps, legalizes
and writes ``reports/4_cts_search_step.rpt`` with the search step's worst
paths. ORFS's own repair after the tree is skipped
(``SKIP_CTS_REPAIR_TIMING``).

The design's remedy for a short search step is to clock the read registers
early while the SRAM clocks stay on time. ``KNN_READ_EARLY_LEVELS`` moves
every read register's clock pin that many buffer levels up the tree before
the repair, and ``repair_clock_nets`` then sizes the loaded nets. It is 0,
because the step met timing after the tree without it (run record 006).

Partition routing and views
---------------------------

Global and detailed routing use M2 to M6 for signals and M4 to M6 for the
clock. ORFS repairs the design and timing again on the global routes, and
fills the rows after detailed routing.

Where an M5 strap meets an M2 rail, the grid's via stack leaves a pad on M3
of 90 x 34 nm (the M3 enclosures of its two vias). The kit's design rule
manual wants 25 nm between an edge of at most 36 nm, such as the pad's ends,
and a longer edge (M3.S.2), and 27 nm between two edges of 24 to 36 nm; the
technology LEF gives the router an end-of-line spacing only for edges under
25 nm, so signal M3 on the next track ran 21 nm from the pads' ends (run
record 027). Every detailed route of both levels (the flow's, the ECO
stages' and the post-route round's) therefore runs with a routing
obstruction over each such pad reaching ``KNN_PAD_KEEPOUT`` (9 nm) past its
short edges, from which the router keeps its 18 nm, and takes exactly those
obstructions off again before the database is written
(``pad_keepout.tcl``, hooked in as ``PRE_DETAIL_ROUTE_TCL`` and
``POST_DETAIL_ROUTE_TCL``). The pads on M2 lie inside the rails and are
left alone. The final stage writes
``6_final.odb``, ``6_final.v`` and ``6_final.spef``, and ``make part-gds``
streams ``6_final.gds``. The fakeram macros have no layout in the platform,
so their cells stay empty in the GDS, as in a stock ASAP7 block.

``abstract.tcl`` writes ``knn_part.lef`` and ``knn_part_slow.lib``,
``knn_part_typical.lib`` and ``knn_part_fast.lib`` from the routed
database with its extracted parasitics and propagated clocks, in one session
a corner, because a view written with several corners loaded takes the slow
clock-to-output. The SDC is read with ``KNN_TIMING_VIEW`` set, which drops
the port drivers that ``write_timing_model`` would add to every arc.
``make part-placed-abstract`` writes the same views from the placed
database with ideal clocks, for a top that starts before the partition is
routed, and CI synthesizes the top against those.

Partition ECO
-------------

``make part-eco`` mends the routed partition in ``build/flow/knn_part/eco``.
A first session, with the typical corner alone, lists the drivers of
register clock pins whose slew exceeds 60 ps. A second session loads the
three corners with the extracted parasitics, upsizes those drivers and the
drivers of every pin over its Liberty slew or capacitance limit at SS or FF
by one step of the same family and threshold voltage, and legalizes with
every other cell held in place. On run 3 the router then stopped on pins
without an access point far from any edit (DRT-1231), and routing those
pins' own nets again did not help, so ``KNN_ECO_ROUTE = all`` drops every
signal wire and routes the block again along the kept guides. That takes
about as long as the first detailed route. With ``KNN_ECO_ROUTE`` at any
other value only the changed nets are routed, and a DRT-1231 stop falls
back to the full route. The stage then runs the flow's final report and GDS
in the ECO folder. The post-route round below then starts from its
database, and the views and sign-off read the round's.

One step is not always enough. On run 3 the scan enable buffer that drives
the sorter's flops went from BUFx10 to BUFx12 and its pins still reach
344.7 ps at FF against 320 ps (run record 012). When no pin is over a limit,
the stage hands the routed database on unchanged.

Top floorplan
-------------

The top core is four partitions and three 12 um channels wide, plus the PLL
keep-out of 45 um and its 5 um halo, and its height gives 2.5:1. The spine
takes what the two rows leave. Partitions 0 to 3 form the north row (R0) and
4 to 7 the south row (MX), west to east, so every port edge faces the spine.
Each partition talks only to the spine, so the order changes no wire between
partitions. The keep-out in the north-east corner carries a placement
blockage and routing obstructions on M1 to M7, and the rows under it are
shortened, so no tap or cell lands there. The grid runs M5 and M6 straps for
the spine's cells, and M7, M8 and M9 straps above, with the supply pins on
M9. M8 and M9 run a 1.7 um strap of each net every 5.4 um, so that every
16 um bump covers a strap of its own net and M8 carries each partition's
current to its centre; 1.7 um is the widest strap that keeps the 1.0 um
spacing that the LEF asks of straps over 1 um. Each partition has a macro
grid of its own, with a 1 um halo: M7 straps that join its M6 pins, two of
each net flanking the pins' middle and the rest at the core's 10.8 um
pitch, and vias from them to the core's M8. With a 2.2 um halo the core's
M5 straps stopped short of the VSS rail of the row next to each partition,
which then drew its current along M1 and M2 from the channels. The cuts
between M6 and M7 stand 0.078 um apart and those between M8 and M9 0.114 um,
since the default arrays break the V6 spacing rule and the M8 to M9 stream
check.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - West, within the spine
     - ``pt_*``, ``qry_*``
   * - East, within the spine and south of the keep-out
     - ``res_*``
   * - South, at the centre channel
     - ``scan_mode``, ``scan_en``, ``scan_clk``, ``core_rst_n``, ``core_clk``,
       then ``scan_in`` and ``scan_out`` of the top's chains 0 to 7
   * - South, at the channels east of columns 0 and 2
     - ``scan_in`` and ``scan_out`` of each partition's chains (8+4p+c), the
       even column's in the channel's west half and the odd column's in its
       east half
   * - South, under the east strip
     - ``hclk``, ``hresetn`` and the AHB-Lite ports

Up to run 015 the scan inputs and outputs lay in index order along the
south edge (``scan_in`` west of ``core_clk``, ``scan_out`` east of it), so
that ``u_part4``'s outputs ran 650 um to ``scan_out[24]`` and
``scan_out[25]`` and missed their func budget by 105.6 ps at SS. At the
channel mouths each partition's scan ports lie at most one partition's
width and the spine from its port edge.

Top placement
-------------

``top_place.tcl`` holds the collector, the registers, the BIST controller,
the order counter and the bus clock mux in an inclusive region in the east
strip during global placement, and ``top_place_post.tcl`` removes the region
before legalization and stitches the eight chains. ``top_place_roots.tcl``
puts the core clock mux and the reset synchronizer on the spine's centre
line. Repair puts buffers on the south ports that sit under a partition, up
to 25 um from the nearest free site, so detailed placement may move a cell
by up to 100 um (``DETAIL_PLACEMENT_ARGS``).

The same hook then puts a ``BUFx4_ASAP7_75t_L`` (``KNN_PART_OUTPUT_BUFFER``)
at every partition output that has a load, 544 in all. Each partition sized
its outputs for the 10 fF load of its own constraints, while its result and
scan outputs drive up to 700 um of spine wire. With the buffer in place the
partition sees one buffer's input, and ``repair_design``, which runs next,
sizes the driver of the long wire and repeats it.

Timing repair at the top neither removes buffers (``SKIP_BUFFER_REMOVAL``)
nor clones gates (``SKIP_GATE_CLONING``). In run 013 the repair after
global routing removed 119 buffers, among them the repeaters that placement
had put on the partitions' result nets: ``pr_data[207]`` then ran 664 um on
M6 from one ``BUFx5`` at ``u_part4`` to four collector flops, with 1.557 ns
of slew at sign-off and the routed top's setup misses, which the global
routes' estimate had not shown. The same run's placement repair cloned two
gates of the core clock mux and split the clock root into three nets;
``dont_touch`` on the mux's cells is no cure, since ``repair_design`` then
stops on the ``scan_mode`` net into the mux (RSZ-3006).

Top clock tree
--------------

Each partition's registers are clocked about 300 ps (SS) after its
``core_clk`` pin, by its own tree, and the views carry that delay as the
pin's ``min_clock_tree_path`` and ``max_clock_tree_path``. As plain sinks
the partition pins were clocked with the top's registers, so their own
registers were late by that much. Balancing against the views' figure
stopped the tree builder with a segmentation fault.

``top_cts_prepare.tcl`` therefore splits the clock mux's output. The net
keeps the eight partition pins and the input of a chain of
``KNN_CLOCK_CHAIN_LENGTH`` buffers, and the chain's output takes every other
sink. The tree builder balances the partition pins against the chain's
input, and builds the top's register tree below the chain. The script also
upsizes the clock gates to ``ICGx4``, because an ``ICGx1`` drove its gated
tree with a 360 ps slew and 180 ps of delay, and no repair touches a cell on
a clock path.

After the tree, ``top_cts_repair.tcl`` finds, for each partition, the top
registers that send data to it or take data from it (walking the netlist
through combinational cells), and compares their mean clock arrival with
the partition pin's arrival plus the view's mean insertion delay. If a
partition is late, the chain is lengthened. Then each partition pin gets
whole chain buffers in front of it, in two rounds, until its registers meet
their top registers at SS. The step prints the balance before and after, for
example (run record 012)::

   Clock balance after the partitions' delay, slow: partition registers against
   their top registers u_part0 -14.1 u_part1 -13.6 ... u_part7 -2.0 ps

The same buffers left the partitions 28 to 42 ps early at FF (run record
012), because a chain buffer speeds up from SS to FF more than the
partition's tree does. Each pin's buffer count is therefore the one that
leaves the smaller of its SS and FF imbalances the larger.

Before the partition pins are balanced, ``KNN_BALANCE_REGISTERS`` evens out
the top's own registers. The tree builder takes the clock gates as sinks of
a tree of their own and balances their branches against the free ones only
coarsely: on the first top with the routed partition's views the registers
behind clock gates arrived about 100 ps after the free ones, the dispatch
queues' gated leaves up to 270 ps after the earliest leaf, and 4,737 of
6,265 registers lay within 50 ps of their mean at SS. The hook finds the
driver of every register leaf, takes the arrival that nine in ten registers
reach at SS as the target, and puts whole chain buffers in front of each
early leaf's driver (the ``A`` pin of a buffer, the ``CLK`` pin of a clock
gate), in two rounds. It then delays the bus clock mux's ``scan_clk`` input
by whole buffers until, in shift mode, the bus registers meet the core
registers, which ``scan_clk`` reaches through the whole core tree. On run
013 this added 705 leaf buffers and 11 on the mux input::

   Register clock delay, round 1: 528 leaves from 727.9 to 1011.8 ps at SS, target 887.1 ps, 593 buffers added
   Bus scan clock: core registers 400.5 ps after the bus registers at SS, 11 buffers in front of u_bus_clock_mux/_3_/A

The port budgets count from the mean clock arrival at the registers on
port paths, and sign-off holds each of those registers within 50 ps of that
mean. The skid registers behind the dispatch and ingress clock gates
(``head_query``, ``spare_query``, ``head_point``, ``spare_point``) arrived
60 to 100 ps after the others in run 013 (139 of 406 over). No buffer makes
a branch earlier, so ``top_port_balance.tcl`` clocks the early ones later:
it walks the netlist from every data port to its registers, and hangs each
group of early port registers of one leaf on a chain of whole buffers on
that leaf's net, up to ``KNN_PORT_WINDOW`` (35 ps) below the latest port
register at SS. On run 013's tree database (placement estimates) it took the
core_clk port registers from 85 over 50 ps at SS to none, with 32
buffers::

   Port registers before balancing, slow: 393 registers, 869.1 to 984.9 ps, mean 933.8, worst 64.6 ps from the mean, 85 over 50 ps
   Port registers after balancing, slow: 393 registers, 921.5 to 984.9 ps, mean 956.5, worst 35.1 ps from the mean, 0 over 50 ps

The tree's leaves hold at most 16 sinks within 40 um
(``-sink_clustering_size`` and ``-sink_clustering_max_diameter`` in
``CTS_ARGS``, which replaces the ``CTS_CLUSTER_*`` settings), as in the
partition: the builder's default clusters left 9 clock pins over 60 ps at TT
in run 013.

Before the tree, ``top_cts_prepare.tcl`` moves each clock gate that lies
more than ``KNN_GATE_REACH`` (20 um) from the centre of its registers to
that centre; the legalization after the tree finds it a site. Global
placement weighs a gate's one clock output like any other net and pulls the
gate towards its enable logic: in run 016 ``u_ingress/u_head_gate`` stood
248 um east of its ``head_point`` registers at the west edge, the gated
branch ran that far, those port registers came 115.7 ps after the port
registers' mean at SS, and the port balance delayed 316 others by 119
buffers. 65 of the 82 gates lay over 20 um from their registers.

The chain in front of a leaf delays more than the chain cell's own delay,
because its last cell drives a large leaf buffer, so the balance can
overshoot. After its two rounds the hook takes chain buffers out again,
in two trim rounds, from every leaf that lies more than half a buffer after
the target. In run 017 the balance left the leaves of the ingress and
dispatch units' valid and ready registers 148 ps after the target, the port
balance clocked 386 port registers 100 ps late to meet them, and hold
repair met the buffer limit (RSZ-0060). On the same placement the trim took
37 buffers out, and the port registers lay within 68.6 ps of their mean
before the port balance and 22.5 ps after it::

   Register clock delay, trim 1: latest leaf 1124.3 ps at SS before it, target 924.1 ps, 34 buffers removed
   Port registers after balancing, slow: 393 registers, 958.4 to 994.6 ps, mean 972.1, worst 22.5 ps from the mean, 0 over 50 ps

Before the balance, register leaves whose sinks spread over more than
``KNN_LEAF_SPAN`` (50 um) are split at their widest gaps, each part on a
copy of the leaf's buffer at its centre on the leaf's input net. The tree
builder had gathered registers that stand one at each partition along the
spine (``pw_valid``, ``part_ready``, ``out_valid``, the retimed resets) into
leaves 160 um wide, and their ``BUFx24`` drove them with 90.75 ps of slew
at TT (26 pins, run record 014). The same hook puts
``KNN_SYNC_FIRST_DELAY`` (3) ``BUFx2_ASAP7_75t_R`` ahead of the core reset
synchronizer's first stage: in shift mode ``core_rst_n`` comes from the
mean clock arrival like a scan input, the stage sits on a leaf that the
balance clocks later than the mean, and the flow's constraints time
``core_rst_n`` as an asynchronous input without hold, so no repair sees
the 11.7 ps that run 014 missed there at SS.

After the register balance, ``KNN_HOIST_GATE_DELAY`` moves the chain
buffers that every leaf behind a clock gate got to the gate's own clock
pin: the balance delays each early leaf in front of its driver, so behind a
gate that the tree clocks early the same buffers delay every register of
the gate, while the gate's clock pin stays early and its enable loses that
much of the cycle. In run 020 the dispatch head gate's clock pin came 338
ps before the port budgets' reference, with two chain buffers below the
gate on every leaf, and ``qry_valid`` missed the gate's enable by 111.7 ps
at SS. The registers' arrivals stay as they were. On run 020's tree
database the step moved the buffers of 72 gates and left 1,815 fewer
chain buffers, and the head gate's enable gained 70 ps on the estimate
(-251.0 to -181.5 ps)::

   Gate delay: 72 gates clocked later, 1815 buffers fewer

After the lockup latches, ``KNN_CROSSING_DELAY`` (3) ``BUFx2_ASAP7_75t_R``
go ahead of the ``D`` of each bus register that a core register feeds. In
shift mode ``scan_clk`` reaches the core registers through the core tree
and the bus registers through the bus clock mux, and neither estimate
follows the routed trees closely on this hop: in run 020 the tree stage's
estimate gave these 108 paths at least 117.4 ps of hold, the global route
at least its 10 ps margin, and the routed top read -32.1 ps at SS into
``u_regs/dropped``, +5.3 ps into ``u_regs/fail`` and +30.2 ps into the
order count's synchronizer. In the functional modes the paths are
crossings, bounded by a maximum delay of one core cycle, and shift setup
has a 200 MHz cycle, so the delay costs no setup. On run 020's tree
database the three buffers added 34 ps at FF into ``u_regs/dropped[7]``.

The top repairs setup with 40 ps in hand (``SETUP_SLACK_MARGIN``) and slew
with 25% (``SLEW_MARGIN``): in run 014 the global routes' estimate read
setup -14.03 ps after repair and the routed top -51.80 ps on long spine
nets, and 38 pins came out of routing over the slew limit that the
estimate had left under it. After global routing ``top_grt_pre.tcl``
raises the slew margin to ``KNN_GRT_SLEW_MARGIN`` (40%): run 020's routed
top had six pins over the 320 ps limit at SS in sign-off, up to 380.5 ps
behind 164 um of M4 from a ``BUFx3`` and 367 ps behind 210 um of M6 from a
``BUFx16f``, that the estimate with 25% in hand had left under 240 ps, so
the extracted wires read up to 58% more slew than the estimate.

``make top-clock-report`` prints each unit's and branch's clock arrival,
and each partition pin's, after the tree (``CLOCK_STAGE=4_cts``) or on the
final database.
The hook then reads the SDC again with the tree built and repairs setup and
hold at both corners.

Top ECO
-------

``make top-eco`` repairs the routed top in ``build/flow/knn_top/eco`` with
the extracted parasitics of both corners, in three sessions because a timer
session holds one set of constraints. The post-route round below starts
from its database in ``build/flow/knn_top/eco/results``. It
starts from the routed database
before the fillers (``5_2_route.odb``), on which the flow's router ended
clean: started from the filled database with its fillers removed, the
router's first pass on run 013's top found 779 spacing violations on M1 and
M2 spread over the die, and three more passes left 773.

The first session reads the flow's constraints and repairs slew and
capacitance on placement estimates with the platform's wire RC (with the
SPEF loaded ``repair_design`` inserted no buffer on run 013's 55 nets over
the limit, and without the wire RC it fell back to wire load models). It
then reads the SPEF and clocks the port registers behind a clock gate later
by whole buffers above the gate when at least nine in ten of the gate's
registers are port registers (the rest are scan lockup latches) and their
mean arrival at SS comes more than ``KNN_ECO_PORT_EARLY`` (15) ps before
that of all port registers. Sign-off's mean of its port registers came
25 ps after the flow's on run 021 (827.3 against 801.9 ps), so 15 ps here
is about 40 ps there. On run 021 the dispatch head gate's registers were
the early ones, 19.1 ps before the flow's mean and 53.4 ps before
sign-off's, and one buffer went above the gate. The gate's clock pin moves
with its registers, so its enable gains the same time. Next, the driver of
each clock gate's enable that misses setup (``KNN_ECO_ENABLE_SLACK``, 0 ps)
is moved onto the gate when the enable is its only load: placement had put
the head gate's enable logic 140 um east of the gate, beside the queue
logic that feeds two of its inputs, so ``qry_valid`` ran from the west edge
past the gate and back (-75.2 ps at SS in run 021, 43 ps of it the wire
into the enable). The session keeps the moved cell's extracted parasitics,
so its own slack figures for that path are stale and sign-off judges it.
Chains of two or more single-load repeaters on the worst path of each
endpoint under the setup margin then come out when the chain's driver and
last load stand within ``KNN_ECO_CHAIN_SPAN`` (80) um and the load's hold
slack allows, because timing repair strings such cells one behind another
(five on the flush net of run record 024's top).
The session then splits each register leaf of more than
``KNN_ECO_LEAF_SINKS`` (24) registers in two at its median x, the east half
on a copy of the leaf's buffer (run 021's routed top had one leaf of 33
registers, whose 14 farthest clock pins read up to 65.7 ps of slew at TT;
the next largest had 24), repairs setup by sizing and threshold voltage
alone, since a resized cell keeps its extracted net while a new buffer's
net has none, and repairs hold with a 5 ps margin (``KNN_ECO_HOLD_MARGIN``)
and no loss of setup. It legalizes the new and resized cells with every
other cell held and writes ``7_1_eco.odb``. The second session reads the
shift mode's constraints (``KNN_ECO_SHIFT_SDC``), repairs hold again and
writes ``7_2_eco.odb``. Setup is not repaired in shift mode, whose cycle is
200 MHz.

A third session reads the flow's constraints again, drops every signal
wire, routes every net globally afresh and then in detail, and fills the
rows. The stage fails if a net of two or more pins has no wire after
routing (``check_wires.tcl``). The global route reads the functional
constraints, as the flow's own does. Run in the shift session, whose
constraints time the functional paths at 200 MHz, the same resistance-aware
global route put the partition result nets into the collector on M2, where
the flow had them on M6 (about 100 um a hop, five repeater hops), and
sign-off read -148.4 ps at SS on them and 14 data pins up to 760.6 ps of
slew (run record 022). Two earlier ways of routing failed. An incremental
route did not converge on the top: on a copy of run 019 its first pass over
198 changed nets swept the die in 45 minutes with four threads and left 872
violations, and the second still had 843 after 14 minutes (run records 014
and 020). Routing every wire again along the guides that the database
held converged (11,337 violations after the first pass to 0 after six on
run 021), but left the 50 nets that the first session had created without
wires, since the second session's incremental global router had given them
no guides, and the router reported no violation (run record 021). The
final report and GDS then run in the ECO folder. ``make check-wires``
checks a routed database (``WIRES_DB``), and ``make check-wires-fails``
drops three nets' wires first and must see the check fail.

The session reads the mode's constraints before the SPEF, so the register
that ``at_mean_arrival`` names as the port budgets' reference is chosen on
the placement estimate; port paths there can read a few ps off sign-off's,
which chooses it on the extracted parasitics. The post-route round below
times the result as sign-off does.

Post-route ECO round
--------------------

Each level ends with a round on its ECO stage's routed database
(``patch_round.tcl``): ``make part-patch`` in ``build/flow/knn_part/patch``,
and ``make top-eco`` in ``build/flow/knn_top/patch``. The views, the
sign-off and the tests read the round's database in ``patch/results``
(``PART_VIEWS``, ``TOP_VIEWS``).

The flow's last hold repair before the round reads estimates of the wires:
the partition's runs at global route to a margin of 20 ps, and on the
partition rebuilt in run record 027 the extraction of the routed database
read -1.55 ps at FF on ``mbist_fail[5]`` (sign-off -1.0 ps). The partition's
ECO stage repairs only slew and capacitance, and the top's ECO stage times
the top differently from sign-off, so neither sees such a path.

The ECO stage's sessions read the top's timing differently from sign-off.
Own OpenSTA sessions on run 025's routed ECO database, with sign-off's
extraction of it, split the difference into three causes:

- Order. With the constraints read before the parasitics,
  ``at_mean_arrival`` chooses its reference registers on the placement
  estimate. Sign-off reads the parasitics, then the mode's constraints with
  the tree marked as built, propagated clocks and on-chip variation, then
  the parasitics again.
- Names. Sign-off's layout export writes each escaped ``\/`` in a name as a
  plain ``/`` when other names hold a plain one, and its SPEF (divider
  ``|``) names the nets so. Read against the flow's escaped names, the
  clone nets of the clock muxes had no parasitics, and the partitions'
  clock arrived about 15 ps early.
- Clock gates. The kit's clock gate cells (``ICG*``) give their clock
  arcs the condition ``(ENA) + (!ENA * SE)``, and OpenSTA passes no clock
  edge through a gate whose enable or test enable is held at 1, as shift
  mode holds ``scan_en``. Every register behind a clock gate is then
  untimed in shift mode in the flow's own sessions, and the shift budgets'
  reference register moves. Sign-off reads the cells without that
  condition.

With all three as sign-off has them, a one-corner session read hold at SS
-26.70 ps and setup -33.47 ps in func mode, sign-off's figures, where the
ECO stage's reading gave -9.5 ps of hold. With three corners in one session
hold reads 2 to 4 ps worse than sign-off's one-corner sessions.

The round runs a parasitics-only sign-off run on the ECO stage's database
(``signoff run signoff/knn_top.toml --only parasitics -D top_odb=...``, or
``signoff/knn_part.toml`` with ``-D part_odb=...``),
whose SPEF serves all three corners (the extraction has one corner). List
sessions in shift and mbist mode then write every hold endpoint under
``KNN_PATCH_LIST_MARGIN`` (5 ps) at any corner. The route session, in
functional mode with the three corners:

- drops every signal wire and reads the extraction again, so that the
  repairs do not update the global router, which has no routes of its own
  in the session (with the wires in place the first cell swap of the setup
  repair crashed there);
- takes hold buffers off the worst setup paths (``eco_unhold.tcl``, as in
  the ECO stage);
- puts a ``KNN_PATCH_REPEATER`` at the middle of each two-pin net whose
  load is over the slew limit, or, where the middle lies over a macro,
  gives the net a wide-wire rule: three times the minimum width on M4 to
  M7 (the kit forbids even multiples of the minimum width there, W.3),
  the minimum on M2 and M3, and twice the spacing. Run 025's three nets over the
  limit ran 195 to 210 um across ``u_part5`` and ``u_part6`` (7.1 kohm and
  29 fF on ``net21294``), and a repeater put at the middle was legalized
  97 um away, beside the driver;
- repairs setup by sizing, then hold, with ``KNN_PATCH_SETUP_MARGIN`` and
  ``KNN_PATCH_HOLD_MARGIN`` (10 ps each);
- puts ``KNN_PATCH_HOLD_CELL`` buffers in front of each listed endpoint for
  what is left of the list's shortfall after the hold that the repair
  added at the pin, where the pin's setup allows;
- legalizes the new and resized cells with every other cell held, routes
  globally afresh, puts every unchanged net's
  guides back from the start database (``eco_guides.tcl``), routes in
  detail with the pads' end keep-outs and fills, as the top's ECO stage's
  third session does.

Two ways of keeping the unchanged wires did not serve. The global router's
incremental mode, started before the edits, stopped at the first removed
hold buffer (GRT-0703, no segment reaching a pin of the merged net); started
after them it gave every net new guides, and the detailed router's first
pass over 75 changed nets found 203 violations in a fifth of the die. With
only the changed nets' wires dropped and every other net's guides put back,
the first pass over 76 changed nets swept the die in 16 minutes on 12
threads and left 721 violations (676 of them spacing on M1 and M2, spread
over the die), and the second still had 705 at 30%.

Top drop analysis
-----------------

The final report's hook writes a DEF of the routed top, and
``top_bumps.py`` places 16 um bumps 50 um apart on each rail, ground at the
centres of the supply lattice, and writes points every 2 um along each strap
of the bump's own net under the pad. The drop analysis feeds each rail at
those points, with each partition counted at the 64.4 mW that its own
sign-off measured (``KNN_PART_POWER``), M8 and M9 at sign-off's 0.401 ohm
a square, and both rail voltages set before either rail is solved, since
the ground analysis otherwise takes the library's 0.63 V and reads 23% more
drop. On the floorplan it predicts the drop that sign-off's own analysis
gives on the same database. ``make top-bumps``
writes the same points from the final database into
``signoff/knn_top.power.toml``, which the sign-off configuration includes.

Checks
------

``make check-floorplan`` runs ``check_floorplan.tcl``, which prints one PASS
or FAIL line a rule and fails on any FAIL. On knn_part it checks the routing
layers (M6), utilization at the floorplan (53% within 2 points), the aspect
ratio, macro orientation, status and bounds, the column plan, free space of
at least 10 um in front of every macro's pins, pin sides and groups, the
supply pins on M6, and on the placed database that every flop is a scan flop
and that every scan flop and clock gate is enabled from ``scan_en``. Chains
are counted once they are stitched. On knn_top it checks M7, 2.5:1, the
keep-out (no instance, no grid shape on M1 to M7, blockage and
obstructions), the row orientations, the pin edges and the ``core_clk``
position. ``tests/cases/knn_part_bad_floorplan.def`` holds a turned macro and
a result pin on the north edge, and the check must reject both.

``make layout-rules`` measures two groups of the kit's rules over the whole
GDS of each level (``check_layout_rules.py``, KLayout in hierarchical mode).
Sign-off's DRC runs the flow's deck on a fifth of the top's 10 um windows,
and the deck codes the M1 to M3 spacing rules so that a marker touching an
edge of another length class is dropped, which drops every gap at a line
end. The check measures:

- W.3 on M4 to M7: no width across a wire of any length, and no edge
  across a wire up to the layer's maximum width, may be an even multiple of
  the layer's minimum (24 nm on M4 and M5, 32 nm on M6 and M7);
- S.1 to S.5 on M1 to M3, by the whole lengths of the two facing edges:
  18 nm between edges over 36 nm, 25 nm from an edge of at most 36 nm to a
  longer one, 27 nm between two edges of 24 to 36 nm, and 31 nm where one
  is under 24 nm; and S.6, 20 nm between corners that do not overlap in
  projection.

The kit's cells break the M1 rules among their own shapes, so on M1 only
the shapes near the M1 that the layout adds beyond the cells' own are
measured (the router's via pads beyond the pins, the rails where they leave
the cells' rails), and a marker counts where it touches that M1. Every
marker fails the check, including those in the M1 classes that sign-off
counts as broken by stock blocks. ``make layout-rules-fails`` draws a layout
with one fault of each kind beside clean neighbours and requires exactly
those faults; CI runs it. The check does not measure W.4 (a wide wire may
not span an even number of tracks) or AUX.4 (a wide wire's edge may not
lie on a track's edge), which the deck does not code either.

``make hold-check-part`` and ``make hold-check-top`` read hold on a
level's final database (``HOLD_CHECK_PART_DB``, ``HOLD_CHECK_TOP_DB``,
by default the round's) with sign-off's extraction of it: a parasitics-only
sign-off run, then one session a mode and corner, nine in all, each reading
the parasitics and the mode's constraints in sign-off's order
(``patch_round.tcl`` with ``KNN_PATCH_STEP = check``). Each prints the
worst setup and hold slack, and the check fails where hold is under
``KNN_PATCH_CHECK_HOLD`` (0 ps) or a session reports nothing. ``make
views-part`` and ``make views-top`` collect a level's hand-off views only
after its check passes. On run record 027's partition (its ECO stage's
database) the check failed: hold -0.79 ps at FF in func and mbist and
-1.01 ps in shift on ``mbist_fail[5]``, every other mode and corner met.

``make ci-flow`` fails on an SDC warning that a name matches nothing in any
log up to global placement, on an unconstrained endpoint, on a supply pin off
its net or a grid that does not reach every instance, and on any floorplan
rule above.
