Dimity-KNN integration notes
============================

Dimity-KNN is integrated as one block, ``knn_top``, which contains eight
copies of the hardened partition ``knn_part`` (``u_part0`` to ``u_part7``)
around a central spine. Each level has its own timing constraints for each
of the three modes (``func``, ``mbist`` and ``shift``) and one more set for
place and route. All constraint files are in ps and fF, and they name only
ports, library cells and clocks, so you can read them on a flat netlist or a
routed database alike.

Constraint files
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``knn_top``
     - ``knn_part``
   * - ``func``
     - ``constraints/knn_top.func.sdc``
     - ``constraints/knn_part.func.sdc``
   * - ``mbist``
     - ``constraints/knn_top.mbist.sdc``
     - ``constraints/knn_part.mbist.sdc``
   * - ``shift``
     - ``constraints/knn_top.shift.sdc``
     - ``constraints/knn_part.shift.sdc``
   * - place and route
     - ``constraints/knn_top.flow.sdc``
     - ``constraints/knn_part.flow.sdc``

Sign-off reads one file for each mode, so every file is complete on its
own. Port budgets are set with ``at_mean_arrival`` from
``/opt/signoff/sdc.tcl``. Before the clock tree is built this gives the bare
clock, and afterwards it adds the register nearest the mean clock arrival as
the reference pin, so every budget counts from the mean arrival at the
registers of that level. The flow must therefore read the constraints again
after clock tree synthesis with ``clock_tree_built`` set to 1.

``mbist`` runs the BIST engines at speed on the functional clocks, and the
test controls are held as in ``func``. Nothing in its timing differs from
``func``, so its files are copies of the functional ones.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period (ps)
     - Setup uncertainty (ps)
     - Hold uncertainty (ps)
     - Modes
   * - ``core_clk``
     - port ``core_clk``
     - 1000
     - 30
     - 8
     - ``func``, ``mbist``
   * - ``hclk``
     - port ``hclk`` (top only)
     - 2500
     - 75
     - 8
     - ``func``, ``mbist``
   * - ``scan_clk``
     - port ``scan_clk`` at the top, port ``core_clk`` of a partition
     - 5000
     - 75
     - 8
     - ``shift``

``core_clk`` and ``hclk`` are asynchronous to each other. At the top each
of them passes a ``knn_clock_mux`` (``u_core_clock_mux`` and
``u_bus_clock_mux``) whose other input is ``scan_clk`` and whose select is
``scan_mode``. The mode files set ``scan_mode`` by case analysis on the port,
so each mode sees exactly one clock on each tree. The clock ports that a
mode does not use (``scan_clk`` in ``func`` and ``mbist``, ``core_clk`` and
``hclk`` in ``shift``) are held at 0, which keeps them out of the checks.
A partition sees only its ``core_clk`` port, and in ``shift`` its files name
the clock on that port ``scan_clk``.

Every mode applies derates of 5% early and late on cell and net delays.
``fakeram_256x64`` has a typical view only, so its cell delays are derated by
10% and its setup and hold checks grow by 10%, from 50 ps to 55 ps. OpenSTA
applies the early factor to hold checks, so both check factors are 1.10.
Timing figures at the SRAM pins are therefore estimates.

Test controls
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - ``func``, ``mbist``
     - ``shift``
     - Place and route
   * - ``scan_mode``
     - 0
     - 1
     - free, 0 ps input delay on ``core_clk`` (partition 300 ps)
   * - ``scan_en``
     - 0
     - 1
     - free, 0 ps input delay on ``core_clk`` (partition 300 ps)

In ``shift`` every clock gate is open and every flop takes its scan input.
OpenSTA passes no rising edge through an ICG whose ``SE`` is held at 1, so
a plain ``sta`` session reports the registers behind the clock gates as
unclocked in ``shift``. Sign-off times them, and you can ignore that report
in your own sessions.

Top-level port budgets
----------------------

These are the specified budgets. Each is an outside delay on its
clock, with a minimum of 0 ps. Inputs are driven by ``BUFx4_ASAP7_75t_R``
and outputs carry 5 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input (ps)
     - Output (ps)
   * - ``pt_valid``, ``pt_data``, ``pt_ready``
     - ``core_clk``
     - 400
     - 400
   * - ``qry_valid``, ``qry_data``, ``qry_ready``
     - ``core_clk``
     - 450
     - 450
   * - ``res_ready``, ``res_valid``, ``res_data``, ``res_last``
     - ``core_clk``
     - 500
     - 500
   * - AHB-Lite inputs and ``hresetn``, AHB-Lite outputs
     - ``hclk``
     - 1100
     - 1100
   * - ``scan_in``, ``scan_out`` bits 0 to 6 and 8 to 39 in ``func`` and ``mbist``
     - ``core_clk``
     - 200
     - 200
   * - ``scan_in[7]``, ``scan_out[7]`` in ``func`` and ``mbist``
     - ``hclk``
     - 200
     - 200
   * - ``scan_in``, ``scan_out`` and ``core_rst_n`` in ``shift``
     - ``scan_clk``
     - 1000
     - 1000

In ``shift`` every functional port keeps its functional budget, now on
``scan_clk``. The scan ports carry no data in ``func`` and ``mbist``. They
keep 200 ps there, a fifth of the ``core_clk`` period, so that every port
stays constrained and keeps its hold check. Chain 7 holds the ``hclk``
registers, so its pair is timed on ``hclk``. In ``shift`` they get a fifth of
the ``scan_clk`` period each way.

``hresetn`` is released on an ``hclk`` edge and is timed as an AHB-Lite
input. ``core_rst_n`` is asynchronous in ``func`` and ``mbist``. It has a
0 ps input delay on ``core_clk``, a ``set_max_delay 1000
-ignore_clock_latency`` from the port and a hold false path, so its wire to
the reset synchronizer stays within one cycle. In ``shift`` the
synchronizer is bypassed and the tester drives ``core_rst_n`` like a scan
input.

Clock-domain crossings
----------------------

Every path between ``core_clk`` and ``hclk`` is a crossing, so the top files
bound the whole clock-to-clock paths in both directions with ``set_max_delay
1000 -ignore_clock_latency`` and remove their hold checks with
``set_false_path -hold``. A trial synthesis of the RTL was checked for the
endpoints that these exceptions cover.

.. list-table::
   :header-rows: 1

   * - Crossing
     - From
     - Endpoints
     - Bound (ps)
   * - BIST request
     - ``hclk``
     - ``u_mbist_ctrl/u_req_sync`` first stage
     - 1000
   * - BIST acknowledge
     - ``core_clk``
     - ``u_regs/u_ack_sync`` first stage
     - 1000
   * - Core reset status
     - ``core_clk``
     - ``u_regs/u_core_reset_sync`` first stage
     - 1000
   * - ORDER_ERRORS count (16, Gray code)
     - ``core_clk``
     - ``u_regs/u_order_sync`` first stage
     - 1000
   * - Fail bits (80) and dropped count (10)
     - ``core_clk``
     - ``u_regs`` registers ``fail`` and ``dropped``
     - 1000

The bound is one ``core_clk`` period, the shorter of the two. A synchronizer
input then adds at most one cycle of either clock to the handshake. The fail
bits and the dropped count are launched no later than the acknowledge and
held while it is high, and the bus side loads them at the earliest two
``hclk`` cycles (5000 ps) after the acknowledge reaches its synchronizer,
which leaves 4000 ps of margin over the bound. The order count changes by one
step a ``core_clk`` cycle in Gray code, so only one of its bits moves at each
edge, and the 1000 ps bound keeps the skew between its bits below one step. If
you add a path between the
two clocks, it falls under the same bound, so it must be a crossing of the
same kind.

Partition port budgets
----------------------

Every partition port sits on the edge that faces the spine, with a flop
behind every input and ahead of every output. The top gives each stream a
flop near its partition, so the first sizing splits the 1000 ps cycle into
400 ps inside the partition from an input pin to its flop and 300 ps from a
flop to an output pin. That leaves 600 ps and 700 ps outside. The
partition's own timing counts the setup uncertainty, so it falls on the
inside share.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input max / min (ps)
     - Output max / min (ps)
   * - ``rst_n``, ``pw_valid``, ``pw_ring``, ``pw_data``, ``pq_valid``, ``pq_data``, ``pr_ready``, ``mbist_start``
     - ``core_clk``
     - 600 / -15
     -
   * - ``pw_ready``, ``pq_ready``, ``pr_valid``, ``pr_data``, ``pr_last``, ``mbist_done``, ``mbist_fail``, ``order_error``
     - ``core_clk``
     -
     - 700 / -60
   * - ``scan_in``, ``scan_out`` in ``func`` and ``mbist``
     - ``core_clk``
     - 500 / 0
     - 500 / 0
   * - ``scan_in``, ``scan_out`` in ``shift``
     - ``scan_clk``
     - 1500 / 0
     - 1500 / 0

In ``shift`` the spine ports keep the values above on ``scan_clk``. Inputs
are driven by ``BUFx4_ASAP7_75t_R``, the spine repeater, and outputs carry
10 fF. The load is 50 um of spine wire at the platform's 0.173 fF/um plus one
repeater input (0.5 fF). The top connects the partition scan ports straight
to its own scan pins, so a partition scan budget is the top's budget plus
300 ps (``func``) or 500 ps (``shift``) of wire from the south edge.

Derivation
~~~~~~~~~~

The top is about 780 x 312 um. The partitions (172 x 116 um) stand in two
rows of four around a spine about 70 um tall, with the ``core_clk`` root at
the centre of the spine and the partition clock pins at the middle of their
spine edges, at x = +/-92 and +/-276 um from the root. The spine flop of a
stream sits within about 100 um of wire of its partition pin (half the
spine height plus an offset along it). The port flop inside the partition
sits in the 28 um band along the port edge, within about 50 um of the pin.

The figures below were measured in OpenSTA at SS (0.63 V, 100 C) on RVT cells.
Flop figures are for ``SDFHx1_ASAP7_75t_R`` with a 30 ps clock slew and a
3 fF load. Wire figures are for a chain of repeaters with distributed RC at
the platform's layer estimates.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Flop clock-to-output, SS / FF
     - 94 ps / 43 ps
   * - Flop setup, SS
     - 55 ps
   * - Flop hold, SS / FF
     - 12 ps / 3 ps
   * - Repeated wire, M6 or M7, ``BUFx12f`` every 150 um
     - 0.45 to 0.49 ns/mm
   * - Repeated wire, M4, ``BUFx8`` every 100 to 150 um
     - 0.80 to 0.84 ns/mm
   * - Repeated wire, average signal RC, ``BUFx8`` every 100 um
     - 0.94 ns/mm
   * - One 100 um stage on M4 driven by ``BUFx4``
     - 106 ps
   * - One 50 um stage driven by ``BUFx4``
     - about 70 ps

The skew allowance between a top flop and a partition port flop is 50 ps.
It is the sign-off limit for a port register against the mean arrival of its
own level (5% of the period), and the top's tree is balanced against the
partitions' insertion delay from their timing views, so the two means
coincide. An input path from a top flop to a partition flop at SS:

.. list-table::
   :header-rows: 1

   * - Input path
     - Outside (ps)
     - Inside (ps)
   * - Top flop clock-to-output
     - 94
     -
   * - Spine wire to the pin, 100 um
     - 106
     -
   * - Pin to port flop, 50 um
     -
     - 70
   * - OCV, 5% of the data path
     - 10
     - 4
   * - Clock skew
     - 50
     -
   * - Setup
     -
     - 55
   * - Setup uncertainty
     -
     - 30
   * - Total
     - 260
     - 159
   * - Budget
     - 600
     - 400
   * - Margin
     - 340
     - 241

An output path from a partition flop to a top flop at SS:

.. list-table::
   :header-rows: 1

   * - Output path
     - Inside (ps)
     - Outside (ps)
   * - Partition flop clock-to-output
     - 94
     -
   * - Port flop to the pin, 50 um
     - 70
     -
   * - Spine wire to the top flop, 100 um
     -
     - 106
   * - OCV, 5% of the data path
     - 8
     - 5
   * - Clock skew
     -
     - 50
   * - Setup
     -
     - 55
   * - Setup uncertainty
     - 30
     -
   * - Total
     - 202
     - 216
   * - Budget
     - 300
     - 700
   * - Margin
     - 98
     - 484

The minimum delays protect hold across the boundary at FF. The first
estimate took the top flop's clock-to-output (43 ps) less 50 ps of skew for
an input (-10 ps) and the top flop's hold time (3 ps) plus the skew for an
output (-55 ps). The placed top (run record 011) replaced these with
measured figures. At FF, with the 5% early derate and the spine's placed
wires and buffers, the earliest arrival at any partition input pin is
37.1 ps after the clock edge (``pq_data`` of ``u_part6``, whose queue
register sits next to the pin), and the latest time until which an output
must hold for a top register is 6.8 ps after the edge (``pr_data`` of
``u_part3``, whose receive register stands in the east strip). With the
same 50 ps of skew between a top register and the partition's registers,
the minimum input delay is -12.9 ps and the minimum output delay -56.8 ps,
so the budgets are -15 ps and -60 ps. The top's own tree was not built when
these were measured, so the skew is an allowance, and flat timing across
both levels is the check. The partition pads its own ports to meet the
budgets, and the top does not have to.

The outside margin also tells you how far a spine flop may sit from its pin.
Solving the outside column for the wire gives the reach below.

.. list-table::
   :header-rows: 1

   * - Wiring
     - Reach to an input pin (um)
     - Reach from an output pin (um)
   * - M6 or M7, ``BUFx12f``
     - 890
     - 1160
   * - M4, ``BUFx8``
     - 517
     - 675
   * - Average signal RC, ``BUFx8``
     - 460
     - 600

The longest spine routes are about 670 um from the west end (ingress and
dispatch) to the farthest partition pin and about 700 um from the farthest
partition pin to the east strip (collector). They fit in one cycle without a
spine stage only on M6 or M7. On M4 a stream needs its flop near its
partition, as planned. ``pw_data`` is one register shared by all eight
partitions, so place it at the centre of the spine, where its farthest pin is
about 310 um away. The budgets are first estimates and must be confirmed from
the first top placement.

Place and route
---------------

The flow files leave ``scan_mode`` and ``scan_en`` free, so that shift
paths get hold repair, and sign-off holds them by case analysis in each
mode. They use the functional budgets, which are tighter than those of
``shift``.

The partition flow file has ``core_clk`` alone. Shift runs on the same port
and tree, so its hold checks are those of ``core_clk``.

The top flow file defines ``core_clk``, ``hclk`` and ``scan_clk`` together.
``scan_clk`` is logically exclusive with each functional clock, because the
muxes pass one or the other. It stays in the file because in ``shift`` both
trees carry ``scan_clk``, and the functional paths between them (the
crossings above) then get a hold check that only this clock exposes. The
crossing bounds apply to the ``core_clk`` and ``hclk`` paths alone. With
``scan_mode`` free, the ``core_rst_n`` bound also covers the bypass of the
reset synchronizer into the core reset network.

Keep these points in mind when you run the flow:

* Read the flow file again after clock tree synthesis, with
  ``clock_tree_built`` set to 1, so that the budgets move to the mean clock
  arrival.
* ``check_setup`` reports the registers on the two muxed trees as having
  several clocks. That is expected.
* ``scan_mode`` selects the clocks ahead of the reference pins, which can
  make ``report_checks -from`` run without end. Skip the flow's metric
  reports if that happens.
* The tree builder took two clocks through one mux cell on a small test, and
  built one tree below it. Do not put generated clocks on the mux outputs.

Partition timing views
----------------------

The top is timed with each partition as a Liberty view, written from the
routed partition in one session for each corner (slow, typical, fast). With
several corners loaded, the fast view gets the slow clock-to-output and hides
hold misses at the top. Write each view from ``constraints/knn_part.func.sdc``
with ``KNN_TIMING_VIEW`` set in the environment. The file then sets no
driving cells, because ``write_timing_model`` would add the clock driver's
delay to every arc and make the top's hold look about 25 ps better than flat
timing. In each session, in this order:

#. Read the technology, the cell and SRAM views of that corner and the
   routed database.
#. Set ``clock_tree_built`` to 1 and read ``constraints/knn_part.func.sdc``.
#. Read the extracted SPEF of that corner.
#. Run ``write_timing_model -library_name knn_part_<corner> -cell_name
   knn_part`` into the file that the top's sign-off configuration names.

The views serve all three modes of the top. In ``shift`` the top delivers
``scan_clk`` on the same ``core_clk`` pin, and ``scan_en`` has no arc in the
views because every top mode holds it constant.

Checks across both levels
-------------------------

Sign-off judges each level alone, and times the top with the partition's
Liberty view. Four of the project's own checks look at both levels together.
They read the final netlists of the two full ``signoff run`` folders, link the
top with the partition netlist in ``u_part0`` to ``u_part7``, and print their
progress and a closing PASS or FAIL line. Each exits non-zero on a failure,
and a missing file, an unparsed line or a crash is a failure too.

.. list-table::
   :header-rows: 1

   * - Target
     - Reads
     - Bound
   * - ``make flat-timing``
     - Both ``layout/final.v``, both ``parasitics/SS.spef`` and
       ``parasitics/FF.spef``, the top's mode SDC and
       ``constraints/knn_flat.sdc``
     - No negative slack in any class of path, and every net with a load
       annotated
   * - ``make level-figures``
     - Both ``layout/final.odb`` and the figures of the flat sessions
     - Every figure found
   * - ``make vt-share``
     - Both ``layout/final.v``
     - SLVT at most 35% of the standard cells of both levels
   * - ``make bist-map``
     - Both ``layout/final.v``
     - Every macro's fail bit wired as the register map gives it
   * - ``make checks``
     - All four, in that order, each one run even when an earlier one fails
     -

Run ``make flat-timing`` before ``make level-figures``, which reads its
sessions. The targets write to ``build/checks`` (``CHECKS_OUT``). They use
at most two threads (``CHECK_THREADS``).

Inputs
~~~~~~

By default the checks read ``build/signoff/knn_top`` and
``build/signoff/knn_part``, the default ``--out`` folders of the two
sign-off runs. If you ran sign-off into other folders, name them on make's
command line, or name single files.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``TOP_RUN``, ``PART_RUN``
     - ``build/signoff/knn_top``, ``build/signoff/knn_part``
   * - ``TOP_NETLIST``, ``PART_NETLIST``
     - ``layout/final.v`` of each run
   * - ``TOP_DB``, ``PART_DB``
     - ``layout/final.odb`` of each run
   * - ``TOP_SPEF_SS``, ``TOP_SPEF_FF``, ``PART_SPEF_SS``, ``PART_SPEF_FF``
     - ``parasitics/SS.spef`` and ``parasitics/FF.spef`` of each run

For example::

   make flat-timing level-figures TOP_RUN=build/signoff/top_eco PART_RUN=build/signoff/part_eco

Before routing, ``make flat-estimate`` writes netlists and placement
estimates of the parasitics from the flow's databases (``ESTIMATE_PART_DB``
and ``ESTIMATE_TOP_DB``, by default ``3_place.odb`` of each level) into
``build/checks/estimate``, laid out like the sign-off folders. Both corners
get the same estimate, because the platform has one set of layer RC values.
Time them with::

   make flat-timing TOP_RUN=build/checks/estimate/knn_top PART_RUN=build/checks/estimate/knn_part

Flat timing
~~~~~~~~~~~

``flow/scripts/flat_timing.tcl`` runs in one ``sta`` session for each mode
and corner, so that delays of two corners never mix. Two sessions run side by
side. A session took about 6 minutes on the placed partition and a placed
top, so the six take about 20 minutes.

.. list-table::
   :header-rows: 1

   * - Session
     - Libraries
     - Checks
   * - ``func``, ``mbist``, ``shift`` at SS
     - The kit's SS Liberty of every threshold voltage, ``fakeram_256x64``
     - Setup and hold
   * - ``func``, ``mbist``, ``shift`` at FF
     - The kit's FF Liberty, ``fakeram_256x64``
     - Hold

``fakeram_256x64`` has one typical view, which both corners read, so its
figures are estimates. Each session checks that the ``*DESIGN`` line of each
SPEF names its own level and that every cell library is of the session's
corner. It reads the top's SPEF, then the partition's SPEF once for each
instance (``read_spef -path u_partN``), and stops with FAIL if a driver
whose net has a load is left unannotated. Drivers
without a load (unused inputs and the clock tree's dummy loads) are counted
apart. The session then sets
``clock_tree_built``, reads ``constraints/knn_top.<mode>.sdc`` and
``constraints/knn_flat.sdc``, propagates every clock and reads the SPEF files
again, because a port load set after them is timed without them until then.

Each endpoint counts once in each path group, in the class of its worst
path, by where that path starts and ends.

.. list-table::
   :header-rows: 1

   * - Class
     - Paths
   * - ``partition``
     - From a partition's flop or port to a flop or port of the same partition
   * - ``partition_sram``
     - As ``partition``, starting or ending at an SRAM pin
   * - ``partition_to_top``
     - From a partition to a top flop or top output
   * - ``top_to_partition``
     - From a top flop or top input into a partition
   * - ``top``
     - Between top flops and top ports
   * - ``between_partitions``
     - From one partition to another, which the floorplan never has

Each session writes ``figures.txt`` (worst slack, TNS and the failing and
total endpoint counts of each class and check), ``setup.rpt`` and
``hold.rpt`` (the worst path of each class), ``annotation.rpt`` and
``session.log`` under ``build/checks/flat/<mode>_<corner>``.
``flow/scripts/flat_summary.tcl`` prints the table of all six sessions and the
verdict.

Note that the port budgets of the top's SDC count from the mean clock
arrival, which in a flat session is the mean over the registers of both
levels, not over the top's alone. In ``shift`` OpenSTA passes no rising
edge through a clock gate whose ``SE`` is held at 1, so the registers behind
the clock gates stay unclocked there. The session counts them
(``clock.unclocked_registers``) and does not time them. Sign-off
times them at each level.

Level figures
~~~~~~~~~~~~~

``flow/scripts/flat_utilization.tcl`` reads each level's ``final.odb`` and
gives its core area, the area of cells (taps included, fill left out) and of
macros, and the utilization. Across the levels, the top's core holds the
top's cells, eight times the partition's cells and the 80 SRAMs. The clock
figures come from the flat sessions: for each clock, the latest arrival of
its rising edge at the clock pin of every flop, with derates, relative to the
clock's edge. The table gives the count, minimum, mean, maximum and spread
(skew) at the top's flops, at each partition's flops, at all partition flops
and at both levels together, and the partitions' mean insertion less the
top's. SRAM clock pins are reported apart and left out of the flop groups.

SLVT share
~~~~~~~~~~

``flow/scripts/check_vt.tcl`` counts the leaf cells of the linked design by
the threshold voltage in their names (``_SL``, ``_L``, ``_R``). The top's own
cells and eight copies of the partition are counted, and the share is SLVT
over all standard cells. The SRAMs are listed and left out of the share. The
final netlists hold no cell without a signal pin, so taps and fill are not
counted. A cell of any other library fails the check.

Macro-to-BIST map
~~~~~~~~~~~~~~~~~

``flow/scripts/bist_map.tcl`` traces fan-in cones through registers, by the
data input of each flop and every input of a gate. Scan inputs are not
followed, because ``scan_en`` is 0 whenever the BIST runs. It checks three
things:

* In the partition, the cone of each ``mbist_fail[i]`` reaches the read data
  of ``g_ring[i].u_ring_ram/u_sram`` and of no other SRAM.
* At the top, the cone of each register bit ``u_regs/fail[m]`` reaches
  ``u_part<m/10>/mbist_fail[m%10]`` and no other partition fail pin.
* Each ``hrdata[b]`` reads the fail bits of macros b, b+32 and b+64 alone,
  except bit 2, which also carries STATUS.BIST_FAIL, the OR of all 80.

It writes ``build/checks/bist_map/knn_bist_map.csv``, one row a macro.

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``macro``
     - Macro number, 10p + r
   * - ``instance``
     - ``u_part<p>/g_ring[<r>].u_ring_ram/u_sram``
   * - ``partition``, ``ring``
     - p and r
   * - ``row``
     - The range-image row that the ring holds, marked ``(halo)`` for rings
       0 and 9
   * - ``register``, ``address``, ``bit``
     - FAIL0 (0x020) for macros 0 to 31, FAIL1 (0x024) for 32 to 63, FAIL2
       (0x028) bits 15:0 for 64 to 79
   * - ``fail_pin``
     - The partition pin that the register bit reads
   * - ``checked``
     - ``yes`` when all three traces above passed for the macro

The register names come from synthesis (``u_regs/fail[m]``, then a cell
suffix). If they change, export ``KNN_FAIL_REGISTER`` with a regular
expression whose first group is the macro number.

Bad inputs
~~~~~~~~~~

``make checks-fail`` runs each check on inputs that it must reject, and fails
if one of them passes or fails for another reason.

.. list-table::
   :header-rows: 1

   * - Target
     - Input
     - Expected failure
   * - ``flat-timing-fail``
     - The final netlists with no partition SPEF, then with
       ``tests/cases/flat_partial_part.spef``, which covers two nets
     - ``KNN_PART_SPEF is not set``, then unannotated drivers
   * - ``vt-share-fail``
     - ``tests/cases/vt_slvt_top.v`` and ``tests/cases/vt_slvt_part.v``
     - An SLVT share of 59%
   * - ``bist-map-fail``
     - ``tests/cases/bist_map_crossed_top.v`` and
       ``tests/cases/bist_map_crossed_part.v``
     - Rings 3 and 4 crossed in the partition, macros 25 and 26 crossed at
       the top, and macro 13 read on ``hrdata[12]``

``flat-timing-fail`` needs the final netlists, so run it after both
sign-off runs.

Status
------

Every file was read in OpenSTA on a trial synthesis of the RTL (RVT cells at
SS, the partition flattened, the partition as a timing view at the top).
``check_setup`` was clean in ``func`` and ``mbist`` at both levels, apart
from the partition scan outputs at the top, which have no arcs until the
chains are stitched. ``signoff run --early`` passed ``lock``,
``constrained``, ``exceptions`` and ``sdc`` at both levels, with the port
entries of the partition budgets and of the top's ``shift`` mode, scan,
reset and clock ports in the sign-off configurations. Nothing has been
placed, so slack, clock latencies, reference pins and the spine figures
above are not yet measured on a layout.
