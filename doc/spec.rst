Dimity-KNN specification
========================

Dimity-KNN answers k-nearest-neighbor queries on the lidar range image of the
SoC. Every projected point is written into the block, which keeps the recent
points of each of the 64 image rows as an azimuth-ordered ring in its own
256x64 SRAM. A query gives a row, an azimuth window and a position. The block
searches that row and the two rows beside it and returns up to eight nearest
points, nearest first.

The block runs on ``core_clk`` at 1.0 GHz in ASAP7. The top level,
``knn_top``, contains the shared logic and eight identical hardened partitions
of ``knn_part`` (instances ``u_part0`` to ``u_part7``). Partition p owns rows
8p to 8p+7 and also keeps halo copies of the two rows just outside that range.
A search therefore stays inside one partition.

You find the ports, data formats, registers, results and the outcome of every
case where requests meet in the *Dimity-KNN interface*. That document is
normative, and its figures are not repeated here.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Used by
   * - ``core_clk``
     - 1.0 GHz
     - Every partition and the top's point, query and result paths
   * - ``hclk``
     - 400 MHz
     - ``knn_regs`` and the register side of ``knn_mbist_ctrl``, asynchronous to ``core_clk``
   * - ``scan_clk``
     - 200 MHz
     - Scan shift at both clock roots

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Activity
   * - ``func``
     - ``core_clk``, ``hclk``
     - Point writes, searches and register access
   * - ``mbist``
     - ``core_clk``, ``hclk``
     - One BIST run on all 80 macros at speed
   * - ``shift``
     - ``scan_clk``
     - ``scan_mode`` and ``scan_en`` high, every chain shifting

In ``shift`` mode the constraints of a partition name the clock on its
``core_clk`` port ``scan_clk``, and one limit binds at both levels.

Units
-----

Top level
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``knn_ingress``
     - ``core_clk``
     - Writes each point to ring r % 8 + 1 of its owner partition r / 8. A point on a border row is also written to the neighbor's halo ring in the same cycle and is accepted only when both partitions can take it.
   * - ``knn_dispatch``
     - ``core_clk``
     - Routes each query by row through a four-entry queue per partition, in port order, and drops the partition bits of the row.
   * - ``knn_collect``
     - ``core_clk``
     - Merges the eight result streams round-robin, one whole stream at a time, and drives the result port.
   * - ``knn_regs``
     - ``hclk``
     - AHB-Lite slave and register file. No wait state depends on ``core_clk``, and the bus cannot hang on a core reset.
   * - ``knn_mbist_ctrl``
     - both
     - Starts the BIST engines of all partitions, gathers ``mbist_done`` and the 80 fail bits, and passes the result to ``knn_regs`` (see `Starting a BIST run`_).
   * - ``knn_order_count``
     - ``core_clk``
     - Counts the partitions' ``order_error`` flags for ORDER_ERRORS and passes the count to ``knn_regs`` in Gray code.
   * - ``knn_clock_mux``
     - clock root
     - One at each clock root, selecting ``scan_clk`` while ``scan_mode`` is high.
   * - ``knn_reset_sync``
     - ``core_clk``
     - Synchronizes ``core_rst_n``. A re-timing flop after it drives the ``rst_n`` port of every partition.

Partition
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``knn_ring_ctrl``
     - Keeps a 10-bit point number, a fill count and the revolution state for each of the ten rings (halo ring 0, own rows in rings 1 to 8, halo ring 9), queues writes and applies the rules in `Rings and snapshots`_. Flags steps back in azimuth on rings 1 to 8.
   * - ``knn_bank_arb``
     - Grants the single port of each ring once a cycle (see `Bank arbitration`_).
   * - ``knn_xbar``
     - 64-bit read crossbar. Lane 0 of an engine reads rings 0 to 7, lane 1 rings 1 to 8 and lane 2 rings 2 to 9. Each lane port is an 8:1 mux of read registers.
   * - ``knn_engine``
     - One search engine per query, with three ``knn_lane`` units (rows r-1, r and r+1) and one ``knn_sorter``. Parameter ``ENGINES`` sets one or two engines. The block is built with one.
   * - ``knn_lane``
     - Binary search and outward widening on one ring, and a squared-distance datapath of four stages (three for the squares, one for the sum).
   * - ``knn_sorter``
     - Keeps the eight best candidates and takes three candidates every two cycles without a stall.
   * - ``knn_res_merge``
     - Joins the engines' result streams, one whole query at a time.
   * - ``knn_mbist_engine``
     - Runs March C- on all ten macros in parallel and keeps a sticky fail bit per macro.
   * - ``knn_ring_ram``
     - Wraps one ``fakeram_256x64`` (16.72 x 42.0 um, every pin on one 42 um edge in M4). Ten per partition.

Wrappers
~~~~~~~~

Every SRAM, clock gate and synchronizer is instantiated through a wrapper
(``knn_ring_ram`` for the SRAM), and the library cells appear in these
modules only.

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Contents
   * - ``knn_clock_gate``
     - Integrated clock gate with a test enable
   * - ``knn_sync``
     - Two-flop synchronizer
   * - ``knn_reset_sync``
     - Two-flop synchronizer for an asynchronous reset input
   * - ``knn_clock_mux``
     - Select between a functional clock and ``scan_clk``

Data flow
---------

A point passes through the input register of the point port into
``knn_ingress``, which sends 64 bits and a ring number across the spine to the
owner partition. There ``knn_ring_ctrl`` queues the write until
``knn_bank_arb`` gives it a slot. The point is then written at the ring's
head, the head moves on by one and the count rises up to 256.

A query passes through the input register of the query port into its
partition's queue in ``knn_dispatch`` and across the spine to the partition's
receiver. A free engine takes it and starts its three lanes, each of which
takes a snapshot of its ring. Each lane binary-searches its ring for the
query azimuth and then widens outward one point a step, alternating right and
left, until the half-window, the point limit or the ends of the searched
entries stop it. Every point inside the window goes through the lane's
distance datapath into the sorter. When all three lanes have stopped, the
sorter sends its best min(k, 8) candidates, nearest first, through
``knn_res_merge`` and back across the spine to ``knn_collect``. The search
rules are defined under "Candidates of a lane" in the interface
specification.

The search step
---------------

A lane advances in steps of exactly two cycles. In the first cycle the SRAM
is read into its read register. In the second cycle the 12 azimuth bits go
from the read register through the crossbar to the modular azimuth compare,
which picks one of two next addresses that were computed during the first
cycle. The chosen address then passes the bank grant and the BIST mux into the
macro's address pins. The grant itself comes from a flop that was loaded one
cycle earlier.

The second cycle is the critical loop of the design. Its budget at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV is:

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - Clock period
     - 1000
   * - Setup uncertainty
     - 30
   * - SRAM setup (typical view, derated by 10%)
     - 55
   * - Skew between read registers and macros
     - 30
   * - OCV on the data path
     - 40
   * - Left for logic and wire
     - 845

The SRAM model has a typical Liberty view only. Its setup of 50 ps is
therefore derated by 10%, and every SRAM timing figure in this document is an
estimate.

The first cycle needs about 300 ps (218 ps from clock to read data in the
typical view, plus wire and the register's setup). If placed timing needs more
time in the second cycle, you may clock the read registers up to 150 ps early.
That moves time from the first cycle to the second and puts the extra hold on
the fanout of the read registers. Most of that fanout is long logic, and the
short path to watch is the BIST comparator.

Never delay the SRAM clocks instead. The SRAM hold of about 50 ps would grow
to about 208 ps at FF, on every one of the 5,920 SRAM inputs (80 macros with
74 inputs each). They would be about 130 ps short, which takes some 17,000
delay cells, and the padding on the address pins would land in the second
cycle. Never pipeline the step either, because the latency bound depends on
its two cycles.

Rings and snapshots
-------------------

A ring holds its row's points in arrival order. The head is the slot of the
next write, and the count is the number of valid entries, up to 256. The head
is the low byte of a 10-bit point number, whose top two bits go out with every
result as the lap field, so that you can tell a point from the one written 256
writes earlier in the same slot.

A sparse row (a row aimed above the horizon, for example) can hold several
revolutions in its 256 slots. For each ring, ``knn_ring_ctrl`` keeps the
azimuth of the newest point, the length of the current revolution and the
number of points since the previous revolution started. A point with a lower
azimuth than its predecessor starts a revolution. From these it registers the
number of entries to search (never more than two revolutions) and the index
where the newest revolution starts. A lane that reads an entry of the older
revolution at or below the newest azimuth treats it as stale, a turn or more
old. The window may reach across the seam, the place where the newest point
meets the oldest live one in azimuth. The lane then searches for the oldest
live entry instead of the query azimuth and widens from both sides of the
seam, so no point in the window is lost. The stale compare runs beside the
window compare in the second cycle of the search step.

When a lane starts, it copies the ring's head, count and revolution state and
searches at most the newest 240 entries of that copy. The 16 slots after the searched entries
are the oldest in the ring. The next 16 writes land there and do not touch
an entry under search. Writes can therefore continue during a search, and the
lane still sees the ring as it was at its snapshot.

A 17th write to the ring during one search would overwrite a searched entry,
so ``knn_ring_ctrl`` holds it until that lane ends. While a write to a ring is
held, no new lane takes a snapshot of that ring. Every lane that holds the
write back therefore started before the hold, and the hold ends within one
search. A lane makes at most 65 reads (63 candidates and the two entries that
end the window). One search therefore takes at most 1 + 16 + 130 = 147
cycles, plus any steps repeated for a write (see below).

Without the 240 limit, a snapshot of a full ring would cover all 256 slots
and hold every write. Two engines can keep a
busy ring under snapshot for hundreds of cycles, and the write queue would
then fill and stop the point port for all partitions.

Bank arbitration
----------------

Each ring is a single-port SRAM and can take one access a cycle. Engine 0 owns
the even cycles and engine 1 the odd cycles. A lane reads once per two-cycle
step, in a cycle of its own engine. The two engines do not contend, and both
can search one ring at full rate. A write takes any cycle that its owner does
not use. With one engine, every odd cycle is free for writes.

When both engines are reading a ring, a write may find no free cycle. A write
that has waited 16 cycles therefore takes the next cycle, and the lane that
owned it repeats its step. This costs a lane at most one step in 16 cycles.
For a write that was held by the snapshot rule, the 16 cycles are counted
from its release, because the hold is not a lack of free cycles and must not
turn into a stolen step.

Latency and throughput
----------------------

An engine's occupancy is counted at a 32-point window and k = 8. The window
gives about eleven candidates in each of the three rows. Each lane also reads
one or two entries that end the window, which makes about 13 widening steps.

.. list-table::
   :header-rows: 1

   * - Phase
     - Cycles
   * - Start and snapshot
     - 1
   * - Binary search, 8 steps
     - 16
   * - Widening, 13 steps
     - 26
   * - Distance datapath
     - 4
   * - Sorter
     - 2
   * - Result beats, k = 8
     - 8
   * - Engine occupancy
     - 57

The required occupancy is at most 64 cycles. The latency from query to last
result adds 5 cycles for the input register, dispatch and the spine, and 3 for
the merge, the collector and the output register, which gives 65 cycles
against the 72 allowed. The 7 spare cycles are enough for one spine stage
each way, which costs two.

The result port carries one neighbor a cycle and limits the rate to 1000/k
million queries per second (125 M at k = 8). The sustained workload therefore
runs at k = 3 with eight queries per point. The block has one engine in each
partition, and eight engines that each retire a query within 64 cycles give
8 x 1000/64 = 125 M queries/s. That covers four search scales at the SoC's
fused 30 M points/s. A build with ``ENGINES`` = 2 has sixteen engines and
gives 250 M queries/s, enough for eight scales. At k = 3 the occupancy drops
to about 52 cycles, which leaves some margin over 64.

That rate needs queries interleaved across partitions, as stated under
"Throughput and query order" in the interface specification. A lidar column
in plain row order sends 64 queries in a row to one partition. Its queue at
the top and its receiver hold four of them each and the engine one, and the
dispatcher's head and spare registers hold one each. The query port therefore
stops for all partitions once 11 of those queries wait or run (12 with
``ENGINES`` = 2), and the rest go through one engine at about 52 cycles each,
about 20 M queries/s.
Queues deep enough to hide this would cost tens of thousands of flops. The
bench therefore records the column-order rate without a bound.

Dispatch queue depth
~~~~~~~~~~~~~~~~~~~~

The queue depth of ``knn_dispatch`` is set from the workload's measured rate
with one engine a partition. The smallest depth that meets the required
125 M queries/s with at least 5% margin is used, which is four entries. The
rates below are from the bench's workload and column runs at each depth.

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

The queue is filled from the dispatcher's own head register, whose full test
is combinational, so no registered ready lies in its input loop and the
receiver rule of `Flow control across the spine`_ sets no minimum depth for
it. That rule applies to the partition's query receiver, which keeps its four
entries. Every accepted query is still served at every depth. Only the rate
changes.

Flow control across the spine
-----------------------------

The point, query and result streams between the top and the partitions use
valid with a registered ready, so no combinational path crosses a partition
edge. The receiver registers its ready, and the sender registers it again
before using it. After the receiver drops ready, one beat can still arrive for
every register stage in the loop from its ready flop through the sender's
valid flop and back.

Each receiver therefore holds two entries plus one for every register stage
in that loop. That is four entries with no spine stage and six with one spine
stage each way. A depth of only the beats in flight would lose nothing, but
it would carry two beats every four cycles and halve the rate.

Partition inputs go straight into flops and outputs come straight from flops.
Each partition port gets about 0.4 ns of the cycle inside the partition from
an input pin to its flop, and 0.3 ns from a flop to an output pin. The rest is
spine wire, to be confirmed from the first top placement. If the farthest
partition cannot be reached in one cycle, a spine stage is added for every
partition alike, paid from the spare latency, and the receivers grow by the
rule above.

Memory BIST
-----------

Each partition's ``knn_mbist_engine`` tests its ten macros in parallel at
1.0 GHz with March C- and two data backgrounds. March C- makes 10 accesses per
address. One background takes 2,560 cycles and both take 5,120. With the
start, the collection of the results and the clock crossings, a run takes
about 5,300 cycles, well inside the limit in the interface specification. The
bench measures it from the AHB start to the done bit.

The BIST mux sits on the macro inputs only (address, write data, write enable
and chip enable). Read data goes straight into the read register, and the
comparator reads that register one cycle later. Test logic therefore sits
nowhere between read data and its first flop and adds no cycle to any
functional path. The mux is part of the second cycle of the search step, and
its delay is counted in the 845 ps.

A start aborts every search and flushes the queues without waiting for the
result port. The run time therefore does not depend on ``res_ready``. The
effect on traffic is defined under "Memory BIST" in the interface
specification. At the end every ring's count is cleared, because the test has
overwritten the rings.

Starting a BIST run
~~~~~~~~~~~~~~~~~~~

The start crosses from ``hclk`` to ``core_clk`` by a four-phase level
handshake with a request in the ``hclk`` domain and an acknowledge in the
``core_clk`` domain. Each crosses through ``knn_sync``.

1. A START write sets the request. BIST_BUSY is the OR of the request and the
   synchronized acknowledge and rises on the same ``hclk`` edge.
2. ``knn_mbist_ctrl`` sees the synchronized request rise and sends one
   ``mbist_start`` pulse to all eight partitions. Each partition drops
   ``mbist_done`` in the next cycle.
3. The controller waits until it has seen every ``mbist_done`` fall and then
   rise again, and raises the acknowledge. The fail bits and the dropped count
   remain stable from then until the next start.
4. On the first ``hclk`` edge at which the request and the synchronized
   acknowledge are both high, the ``hclk`` side captures the fail bits and the
   dropped count, sets BIST_DONE and BIST_FAIL and clears the request.
5. The controller sees the request fall and drops the acknowledge. When the
   ``hclk`` side sees that, BIST_BUSY falls.

Each partition's fail bits pass one flop in the spine (``g_fail_stage``)
on their way to the controller, so that no bit crosses from a west
partition to the east strip in one cycle. A partition's fail bits settle at
least a cycle before its ``mbist_done`` rises, and the controller loads its
copy two cycles after the last ``mbist_done``, so the stage adds no cycle to
a run.

The controller keeps its copy of the fail bits and the dropped count in flops
without a reset. The dropped count is loaded when a run starts and the fail
bits when it ends. They cross without a
synchronizer, because they are stable whenever the synchronized acknowledge is
high. A core reset that drops the acknowledge after the ``hclk`` side has
sampled it therefore leaves valid results behind.

The controller raises the acknowledge only while it sees the request high,
and it starts a run on every rise of the synchronized request, even in the
middle of a run. After ``hresetn`` alone the request is low, so a run in
progress ends without an acknowledge and its result is not reported. After a
core reset alone the request synchronizer starts from 0. A request that is
still high then looks like a new rise, and the run starts from the beginning.

A pair of toggles (a start pending while they differ) is not used, because it
relies on both sides being reset together. With synchronous resets in each
domain it gives false starts. An ``hresetn`` while the toggles differ puts
the request toggle back, so the core's toggle differs again once its run
ends. A core reset after a completed run clears the acknowledge toggle while
the request toggle is still set. In both cases the core sees a start that
nobody wrote, which aborts searches, drops queries and overwrites every ring.
The level handshake returns to idle from a reset of either side, because each
side clears its own level and the other side follows.

Scan
----

Every flop is scanned. Because ASAP7's scan flop has no asynchronous reset,
all resets are synchronous. The core domain takes its reset from
``knn_reset_sync``, and the ``hclk`` domain uses ``hresetn`` directly.

A partition has about 5,000 flops in four chains and the top about 4,000 in
eight, each chain at most 2,000 flops. The chain numbering at the top ports is
given in the interface specification. In ``shift`` mode ``scan_mode`` selects
``scan_clk`` at both clock roots through ``knn_clock_mux``, and every clock
gate is enabled through its test enable, which is driven by ``scan_en``.

Follow these rules when you stitch the chains:

* Keep each chain within one functional clock domain. In ``shift`` mode both
  roots carry ``scan_clk``, but through different trees.
* Put a lockup latch wherever a chain passes between clock-gate branches with
  a large skew.
* Do not end a chain on the first stage of a synchronizer. That flop captures
  data from another domain and can settle late. Give it a following flop
  before its value reaches ``scan_out``.

Resets
------

What each reset does is defined under "Resets" in the interface
specification. The minimum lengths given there follow from the clock
crossings rather than from the flops, which clear on the first edge that sees
a synchronous reset.

Three things set the length of ``core_rst_n``:

* The pin is asynchronous and passes a two-flop synchronizer. An edge of the
  pin close to a clock edge can cost one cycle at either end, and the internal
  reset can be one cycle shorter than the pulse at the pin.
* The top's re-timing flop and the partition's port register delay every
  partition's reset by two cycles but do not shorten it. After the release,
  the controller needs four cycles to synchronize a pending BIST request and
  drive ``mbist_start``, so its first start reaches the partitions two cycles
  after they have left reset.
* The ``hclk`` domain has to see the reset, in STATUS.CORE_RESET and in the
  fallen acknowledge of the BIST handshake. A core reset must also outlast the
  ``hclk`` cycle between the last check of the acknowledge and the fall of
  the request. Otherwise the core could start a run for a request that is
  about to end. Both need a little over one ``hclk`` period of reset, which
  is three core cycles.

Together these need about four cycles at the pin. The minimum of eight keeps
at least seven inside. That is more than two ``hclk`` periods, and the
``hclk`` side takes a clean sample even when its first sample of the reset
goes metastable.

For ``hresetn`` the length is set by the BIST handshake. The reset clears the
request on its first edge. The core side sees the request fall within three
core cycles and drops the acknowledge one cycle later. Two ``hclk`` cycles
(5 ns) let that happen before the ``hclk`` synchronizer of the acknowledge,
held in reset meanwhile, samples again. BIST_BUSY then stays at its reset
value instead of showing a run that the reset ended.

Clock gating
------------

Every group of flops that holds its value in most cycles is clocked through a
``knn_clock_gate``. Most gates sit on data registers that load only on an
enable, such as queue entries, captured BIST results and the registers of the
BIST engine. The read registers and the SRAM clocks are not gated. The
branches that set the skew of the search step then carry no gate.

A gated flop that has a reset needs its gate's enable forced on by that
reset, because a synchronous reset reaches a gated flop only when its clock
runs. Data registers without a reset need no such term. Drive each enable from
logic close to its gate, because the gate is clocked earlier than its flops by
the insertion delay of its branch.

Floorplan
---------

These sizes are first estimates. They are replaced by the measured ones from
the first synthesis and placement (see `Measured sizes`_).

Partition outline
~~~~~~~~~~~~~~~~~

A partition has about 26,000 cells at about 0.12 um\ :sup:`2` each (3,120
um\ :sup:`2`) and ten macros of 16.72 x 42.0 um (7,022 um\ :sup:`2`).
Utilization counts cells, taps and macros over the core area, and 53% of it
gives a core of about 19,100 um\ :sup:`2`. At 1.5:1 that is about 169 x 113 um,
and the outline is about 172 x 116 um. The port edge faces south, toward the
spine.

The ten macros stand in five columns of two along the north edge, 86.16 um
deep with 2.16 um between the two macros of a column.
Only R0, MY, MX and R180 are allowed, which keeps the pin edge vertical. The
pins face three vertical channels:

* Columns 0 and 1 face each other across a 12 um channel.
* Columns 2 and 3 face the central region, which holds the engines.
* Column 4 faces a channel at the east edge.

The macros and the 12 um channel take about 96 um of the width, which leaves
about 73 um for the engine region and the east channel. Read registers and
BIST muxes sit at the macro pins, and no pin is more than about 80 um from its
lanes. Below the macros a band of about 28 um along the south edge holds the
port logic, the ring writer and the BIST engine.

Top outline
~~~~~~~~~~~

The partitions stand in two rows of four, the north row as drawn and the south
row mirrored (MX). Every port edge then faces the spine between them. Four
partitions and three 12 um channels take 724 um. The PLL keep-out in the
north-east corner (45 x 45 um plus a 5 um halo) adds 50 um, because the north
row ends where it begins. The south row is aligned with the north row, which
leaves an east strip of about 50 um below the PLL. With a spine about 70 um
tall between the rows, the die is about 780 x 312 um (2.5:1).

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - Spine, west end
     - ``knn_ingress``, ``knn_dispatch``, pins ``pt_*`` and ``qry_*``
   * - Spine
     - Bus repeaters, any pipeline flops, the ``core_clk`` root at the centre
   * - East strip
     - ``knn_collect``, ``knn_regs``, ``knn_mbist_ctrl``, the ``hclk`` tree, pins ``res_*`` on the east edge and the AHB-Lite pins on its south edge
   * - PLL keep-out
     - No cells and no wires on M1 to M7

The clock, reset and test pins are on the south edge. Scan pins reach the
spine on M7 over the south row or through the channels.

Clocking
--------

The ``core_clk`` pin enters through the centre channel of the south row, and
the root is at the centre of the spine. Each partition's clock pin is at the
middle of its spine edge. With the measured partition pitch of 200.784 um
(188.784 um and a 12 um channel) the eight pins lie at x = +/-100.4 and
+/-301.2 um from the centre of the partition rows, and an H-tree in the spine
reaches them symmetrically. The top's tree takes the partitions' internal insertion
delay from their timing views. The ``hclk`` tree stays in the east strip.

Hold needs care at the SRAM inputs (about 50 ps at every corner, with the SRAM
clocks on time) and at the partition ports, where a top flop and a partition
flop sit on different trees.

Layers and power
----------------

Partitions route signals on M1 to M6 and carry their supply pins on M6. The
top routes signals on M1 to M7 and runs its grid on M7, M8 and M9, with M8
and M9 for power only. The SRAMs' M4 supply stripes join M5 straps in a grid
over the macros.

The static IR drops of the two levels add, and the 3% limit per rail is shared
out between them. The top gets 2.2%, measured from bump-sized sources on M9,
and a partition 0.8%, measured from its M6 pins. The partition share is small
because its grid is short and fed from pins across its whole area, while the
top carries the current of the whole die. Each SRAM counts 3 mW, and the ten
macros take 30 mW of the about 45 mW of a partition. Eight partitions and the
top take about 0.37 W, about 1.5 W/mm\ :sup:`2` over the 0.24 mm\ :sup:`2` of
the die.

Measured sizes
--------------

The trial synthesis with two engines a partition counted 55,835 cells, and
the revolution tracking and point numbers brought it to 62,558 (run records
001 and 005), more than twice the requirements' estimate of 26,000. The
engine count was then set to the value nearest that estimate, one engine a
partition, and the dispatch queues were cut from eight entries to four (see
`Dispatch queue depth`_). The planned sizes are corrected to about 39,000
cells a partition and 30,000 in the top's own logic, some 342,000 in all.
Nothing was padded or cut beyond that, and every unit keeps its size. The
measured figures are from run record 006.

.. list-table::
   :header-rows: 1

   * - Item
     - First estimate
     - Corrected plan
     - Measured
   * - Partition cells
     - 26,000
     - 39,000
     - 36,638 at synthesis
   * - Partition core
     - 169 x 113 um
     - 185 x 123 um
     - 184.464 x 123.120 um
   * - Partition utilization
     - 53%
     - 53%
     - 53.0% at the outline, 52% placed
   * - Top cells (without partitions)
     - 14,000
     - 30,000
     - 20,648 at synthesis
   * - Top core
     - 780 x 312 um
     - 850 x 345 um
     - 841.536 x 336.960 um
   * - Spine height
     - 70 um
     - 
     - 82.08 um
   * - Partition power
     - 45 mW
     - 
     - not yet measured
   * - Total power
     - 0.37 W
     - 
     - not yet measured

The partition's largest units are the three lanes (5,426 cells each), the
sorter (6,377), the ring controller (4,460) and the crossbar (2,324). The
dispatch queues, now four queries of 93 bits for each partition, take 12,214
of the top's cells, and the result collector 6,366.
