Dimity-KNN design review
========================

The plan was reviewed by working concrete cases through it, and each row
below is a fault that one of those cases showed. Rows DR1 to DR11 were found
before any RTL was written. Rows DR12 to DR16 come from a second reading of
the plan against the first RTL, and each was checked on the design by the test
named in its row. Rows DR17 to DR25 come from the review of the trial netlist
and from the first clock tree of the one-engine partition.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - A lidar column in plain row order sends 64 queries in a row to one partition. Once that partition is full, ``qry_ready`` falls for all partitions, and a cycle model reaches about 51 M queries/s against 250 M.
     - high
     - The rated throughput is specified for queries interleaved across partitions. Queues deep enough for a whole column (about 56 a partition, some 42,000 flops) are not built.
     - Bench runs ``workload`` (figure ``mqps``) and ``column``
   * - DR2
     - With ready registered at the receiver and again at the sender, a two-entry receiver still gets two beats after it is full. Beats are lost, and a lost ``last`` hangs the collector.
     - high
     - Each receiver holds two entries plus one for every register stage in its ready-to-valid loop. That is four with no spine stage and six with one stage each way.
     - ``backpressure`` (``res_ready`` held low for 1 to 10 cycles at every beat of k = 8 streams from several partitions), ``workload``
   * - DR3
     - An AHB transfer in the first ``hclk`` cycle after ``hresetn`` rises completes with OKAY while its address phase is still in reset. ``pt_ready`` and ``qry_ready`` stay high for two or three cycles after ``core_rst_n`` falls.
     - high
     - ``hresetn`` is released on an ``hclk`` edge as AMBA requires and is used directly as a synchronous reset, and the first transfer is served. The core ready outputs are low while the synchronized reset is asserted. The interface specification states when that is and gives each reset's minimum length.
     - ``resets`` (each reset alone in mid-traffic and both together, at the minimum length, from a random state, with an access in the first cycle after each reset ends)
   * - DR4
     - Once a ring is full, a snapshot covers all 256 slots and holds every write. Two engines can keep a ring under snapshot for about 640 cycles (the 24 queries of three adjacent rows). The write queue fills, ``pw_ready`` falls and the point port stops for all partitions.
     - medium
     - A search covers at most the newest 240 entries, and 16 writes can land during it. A 17th is held until that lane ends, no new snapshot of the ring starts while a write to it is held, and the arbiter's 16-cycle count starts at the release.
     - ``burst`` (more than 16 points to one row while queries search it, results checked against the model, the burst accepted within a bounded time)
   * - DR5
     - The halo rule sends row 0 to partition -1 and row 63 to partition 8. A 3-bit index wraps and makes row 0 appear as row 64 in queries on row 63, and a target tied not-ready hangs the ingress.
     - medium
     - Rows 0 and 63 go to their owner only. The unused halo rings keep a count of 0.
     - ``rows`` (queries on rows 0, 7, 8, 56 and 63)
   * - DR6
     - Right after a second START, STATUS shows done with the first run's fail bits for about five ``hclk`` cycles, and the controller sees the partitions' old ``mbist_done`` for about four core cycles. A macro that fails only in the second run is reported as passing.
     - medium
     - START sets BIST_BUSY on the same ``hclk`` edge and clears the results. Partitions clear ``mbist_done`` on start, and the controller waits for every done to fall before it looks for a rise. The result reaches the registers only through the handshake of DR11.
     - ``bist`` (two runs back to back, STATUS read right after START, a fault injected in the second run only)
   * - DR7
     - A query with k = 0, a point limit of 0, an empty window or empty rings (any query after reset or BIST) sends no beat and therefore no ``last``. The result format has no code for a missing neighbor.
     - medium
     - Every accepted query ends with exactly one beat that carries ``last``. A query without a neighbor returns one beat with row offset code 3, and k above 8 is taken as 8.
     - ``edge`` (those queries, including the first after reset and the first after BIST)
   * - DR8
     - Delaying the SRAM clocks by 150 ps raises the hold need at each SRAM input from about 50 to 208 ps at FF. The 5,920 inputs are about 130 ps short, which takes some 17,000 delay cells, and the padding lands in the second cycle of the search step.
     - medium
     - Useful skew is taken at the launch side by clocking the read registers up to 150 ps early. The SRAM clocks stay on time.
     - Placed and routed timing of the search step and the hold-buffer count, recorded in the run records
   * - DR9
     - A lane reads the first entry outside the half-window before it stops. A 32-point window takes about 13 steps a lane, not 11.
     - low
     - The counts are corrected to about 57 cycles of engine occupancy at k = 8 (limit 64) and about 65 cycles of latency, which leaves 7 spare cycles instead of 11.
     - ``occupancy`` (figure ``query_cycles``), ``latency`` (figure ``latency_cycles``)
   * - DR10
     - A BIST start drained the queued work first. With ``res_ready`` held low the drain never ends, and the run misses its 30,000-cycle limit.
     - low
     - The start aborts searches and flushes queues without waiting for the result port. It counts the dropped queries and closes a stream already under way with a no-neighbor beat that carries ``last``.
     - ``bist`` (a run started with ``res_ready`` low and queries in flight, figure ``bist_cycles``)
   * - DR11
     - The BIST start crossed as a pair of toggles. With synchronous resets in each domain, an ``hresetn`` alone while the toggles differ, or a core reset alone after a completed run, makes the core see a start that nobody wrote. Searches are aborted, queries dropped and every ring overwritten.
     - high
     - A four-phase level handshake. START sets a request in the ``hclk`` domain, and BIST_BUSY is the request OR the synchronized acknowledge. The core domain raises the acknowledge after every partition's done has fallen and risen again, and the ``hclk`` domain captures the result while the acknowledge is high. A reset of either side returns the handshake to idle.
     - ``resets`` (a reset of each domain during a BIST run), ``bist``
   * - DR12
     - The SoC merges two sensors onto one row as they arrive, so row 5 gets azimuths 100, 2100, 101, 2101 and so on. A query at 110 with half-window 2 lands between 2109 and 2110, both outside the window, and the lane returns one point instead of five. Nothing asked for azimuth order or noticed its loss.
     - medium
     - Azimuth order within a revolution is a rule of the point port, and the SoC merges its sensors per row before sending. A step back of less than half a turn adds to ORDER_ERRORS. Ordered insertion in the block is not built.
     - ``sweeps`` (interleaved sensors with ORDER records), ``registers``
   * - DR13
     - A row with 100 points a revolution keeps 2.4 revolutions in its 240 searched entries. The binary search for azimuth 2870 lands on a point one revolution old, and widening stays there, missing the current points. With one whole revolution stored, widening stopped at the ring's ends and missed the points across the seam.
     - high
     - The ring controller tracks revolutions and the lane searches only the newest one: at most two revolutions are searched, entries a turn old are stale, keys count from the newest azimuth, and a window across the seam is widened from both sides of the seam.
     - ``sweeps`` (sparse rows of two to five revolutions, the worked example of the interface specification, played in every partition)
   * - DR14
     - With the BIST completion returned as a toggle, a core reset in mid-run clears the toggle to the value that the ``hclk`` side waits for, along with the fail bits, and 80 passes are reported for a run that never ended. An ``hresetn`` after a run makes the core see a new start.
     - high
     - Held by the four-phase handshake of DR11: a core reset drops the acknowledge and the run starts again while the request stands, and an ``hresetn`` drops the request without a start.
     - ``resets`` (a fault injected and core resets in mid-run, the fault reported after the repeated run; ``hresetn`` after a completed run with the rings kept)
   * - DR15
     - BIST cleared the counts but not the heads. A border point written to its owner ring but flushed from the neighbor's halo queue leaves the two heads one apart, and from then on rows 7 and 8 report different slots for one point.
     - medium
     - A BIST run and a core reset clear every ring's point number with its count, so the first point accepted afterwards on each row is number 0 in both copies.
     - ``bist`` (border points flushed by a START, then the first points on rows 7 and 8 read through both copies)
   * - DR16
     - A result named its point by the 8-bit slot alone. A query waiting in the queue while 17 more points are written to its full ring can return slot 16 for the oldest searched point or for the newest, 256 writes apart, and the user cannot tell which.
     - medium
     - Each ring numbers its points modulo 1024 and returns bits 9:8 as a lap field taken from the distance, which now saturates at 2\ :sup:`28`-1. The interface specification gives the history to keep (1024 points a row) and the limit (768 later points) within which a result names one point.
     - ``burst`` (its point number run: a full ring written during waiting queries and held results, every beat matched to its point by number and distance)
   * - DR17
     - With two engines a partition the trial synthesis counted 62,558 cells a partition against the planned 26,000, 2.4 times the plan.
     - high
     - ``ENGINES`` = 1, the value nearest the plan, which gives 36,638 cells. The planned sizes become 39,000 a partition and 30,000 at the top, and the rate goal 125 M queries/s for eight engines. ``ENGINES`` = 2 stays a tested build.
     - Run record 006, the bench at both engine counts in CI (``workload``, figure ``mqps``)
   * - DR18
     - The eight-entry dispatch queues took 22,000 of the top's 29,874 cells at a depth that no measurement had set.
     - medium
     - The depth is the smallest that meets the rate goal with 5% margin at one engine: four entries (138.4 M queries/s, against 126.4 at two and 139.7 at eight). No registered ready lies in the queue's input loop, so the receiver rule of DR2 sets no minimum for it.
     - Run record 006, ``workload`` and ``column``
   * - DR19
     - The search step had +9.29 ps at placement with ideal clocks, less than the skew that a clock tree can put between a read register and its macro.
     - high
     - Each SRAM hangs on the leaf net that clocks most of its read registers, and the read registers can be clocked early by a scripted step (``KNN_READ_EARLY_LEVELS``) with the SRAM clocks on time.
     - Run record 006 (step slack and hold buffers after the tree) and run record 009 (after routing)
   * - DR20
     - The partition port hold budgets (-10 ps in, -55 ps out) were estimates, not derived from the spine's wires.
     - medium
     - Derived from the placed top at FF: the earliest input arrival is 37.1 ps and the latest output hold 6.8 ps after the edge, so with 50 ps of skew the budgets become -15 ps in and -60 ps out, which the partition's SDCs and flow now use.
     - Run record 011
   * - DR21
     - The top's SDCs derated ``fakeram_256x64``, which the top's own flow cannot see (STA-0354), so a constraint matched nothing.
     - low
     - The SRAM derates moved to ``constraints/knn_flat.sdc``, which only flat timing reads. CI fails on any constraint that matches nothing in the top's synthesis, and did so on the old top log.
     - ``make ci-top-sdc`` in CI
   * - DR22
     - Mutants 95 and 99 (flush terms of the lane valid flags) and 102 (the partition's query-ready history after BIST) survived every bench run.
     - low
     - Tests with a BIST start in each state of a lane's search and queries in the cycles right after a BIST run.
     - Run record 007
   * - DR23
     - The sorters, not the ring writer and the BIST engine, sat in the partition's south band, against the plan.
     - low
     - No region. The sorter sits next to the result pins, and the write and BIST paths into the macros keep +183 ps and +329.5 ps of slack at placement.
     - Run record 006, ``make part-macro-report``
   * - DR24
     - The top outline was drawn around the two-engine partition of 203.0 x 136.1 um.
     - medium
     - The outline is derived again from the one-engine partition (188.784 x 127.440 um): core 841.536 x 336.960 um at 2.50:1, spine 82.08 um.
     - Run record 011, ``make check-floorplan``
   * - DR25
     - The partition's ``rst_n`` port drove every synchronous reset of the partition directly. With the port budget of 600 ps outside, the reset had 400 ps to reach about 4,400 flops, and the first clock tree missed by 96.9 ps on 110 such paths.
     - high
     - The partition registers ``rst_n`` at the port, like every other input, and its reset follows the top's by two cycles. The BIST start still reaches the partitions two cycles after they leave reset.
     - Run record 006, ``resets`` and the four-state reset simulation
