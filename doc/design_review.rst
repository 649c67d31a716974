Dimity-KNN design review
========================

The plan was reviewed by working concrete cases through it, and each row
below is a fault that one of those cases showed. Rows DR1 to DR11 were found
before any RTL was written. Rows DR12 to DR16 come from a second reading of
the plan against the first RTL, and each was checked on the design by the test
named in its row. Rows DR17 to DR25 come from the review of the trial netlist
and from the first clock tree of the one-engine partition. Rows DR26 to DR37
come from the review of the first full pass of both levels (run record 012),
and rows DR38 to DR49 from the closure runs of the top (run records 014,
016, 020, 021 and 022). Rows DR50 to DR53 come from the release build of
both levels (run record 023), rows DR54 to DR58 from the partition's
net split and the top rebuilt on it (run record 024), row DR59 from the
SRAM check derate (run record 025) and rows DR60 and DR61 from the top
rebuilt on it and its post-route round (run records 025 and 026).

On the release commit (run record 023) the release runs of both levels ran
the bench, coverage, mutants, structure, crossings, timing in every mode
and corner, drop, DRC, LVS and the other checks of the sign-off, and the
scan shift simulation, the SRAM read path check, the gate-level BIST, the
four-state reset simulation and the checks across levels ran on the
release netlists. Those covers passed except these: the partition's
``electrical`` check (DR26, DR41: 7 pins over the slew limit at FF), the
top's clock slew at TT (DR27, DR47: 77.4 ps on one ingress leaf), the
top's setup (DR30, DR43, DR48, DR49: -48.9 ps, the dispatch head gate's
enable, DR51) and flat setup at SS (DR36). A row whose cover names an
earlier run record names the run that first showed its fix; on the
release build the data slew of DR45 passes (no pin over 320 ps) and the
collector paths of DR49 meet setup.

After the release (run record 024) the partition's whole run gives SIGNOFF
PASS (DR26, DR41 and DR52 closed there), and the quick timing run of the
top rebuilt on it passes ``clocks`` (DR27, DR47, DR54) and meets setup on
``qry_valid`` and ``res_ready`` (DR51, DR55); it misses setup on the flush
net (DR56), hold at SS (DR57) and data slew on two pins (DR58).

With the SRAM's checks derated (DR59, run record 025) both levels were
rebuilt. The partition's whole run gives SIGNOFF PASS again. The top's
quick timing run passes ``clocks`` and misses setup on ``res_ready``
behind the ECO's hold buffers (DR60), hold at SS on scan inputs into a
partition (DR57) and data slew on three pins (DR58).

The top's post-route ECO round (run record 026), timed as sign-off times
it (DR57, DR61), meets setup (DR60) and data slew (DR58) in sign-off's
timing run on its database; one hold endpoint still misses at SS and TT
(DR57), and the wider rule that carries the long nets breaks an M4 width rule at two DRC markers (DR58).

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
     - Placed and routed timing of the search step and the hold-buffer count, run records 006 and 009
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
     - Run record 011 (the derivation), run record 012 (the budgets in use)
   * - DR21
     - The top's SDCs derated ``fakeram_256x64``, which the top's own flow cannot see (STA-0354), so a constraint matched nothing.
     - low
     - The SRAM derates moved to ``constraints/knn_flat.sdc``, which only flat timing reads. CI fails on any constraint that matches nothing in the top's synthesis; run record 014 shows it failing on a log that holds such a warning.
     - ``make ci-top-sdc`` in CI
   * - DR22
     - Mutants 93 and 95 (flush terms of the lane valid flags) and 102 of run 005 (the partition's query-ready history after BIST) survived every bench run.
     - low
     - Tests with a BIST start in each state of a lane's search and queries in the cycles right after a BIST run. 93 and 95 survived them too, and run record 007 gives why no input reaches them or 102.
     - Run record 007 (survivors listed there, not killed)
   * - DR23
     - The sorters, not the ring writer and the BIST engine, sat in the partition's south band, against the plan.
     - low
     - No region. The sorter sits next to the result pins, and the write and BIST paths into the macros keep +183 ps and +329.5 ps of slack at placement.
     - Run record 006, ``make part-macro-report``
   * - DR24
     - The top outline was drawn around the two-engine partition of 203.0 x 136.1 um.
     - medium
     - The outline is derived again from the one-engine partition (188.784 x 127.440 um): core 841.536 x 336.960 um at 2.50:1, spine 82.08 um.
     - Run record 011 (``make check-floorplan-top``)
   * - DR25
     - The partition's ``rst_n`` port drove every synchronous reset of the partition directly. With the port budget of 600 ps outside, the reset had 400 ps to reach about 4,400 flops, and the first clock tree missed by 96.9 ps on 110 such paths.
     - high
     - The partition registers ``rst_n`` at the port, like every other input, and its reset follows the top's by two cycles. The BIST start still reaches the partitions two cycles after they leave reset.
     - Run record 006, ``resets`` and the four-state reset simulation
   * - DR26
     - The partition's ``scan_en`` net left routing with 17, 13 and 19 pins over the 320 ps slew limit at SS, TT and FF (344.7 ps), on a repair tree whose driver only an ECO upsized.
     - medium
     - The scan stage builds ``scan_en``, ``scan_mode`` and the registered reset as buffer trees of at most 16 sinks within 40 um at the leaves (``flow/scripts/buffer_tree.tcl``), after removing the buffers that placement put there.
     - Run record 013, the partition's ``electrical`` check
   * - DR27
     - One partition register clock pin reached 60.285 ps at TT, and only after an ECO upsized two leaf buffers. The leaves that failed also carried an SRAM's 25 fF clock pin.
     - medium
     - Clock leaves are clustered in 16 sinks within 40 um, and each SRAM hangs on its own copy of the leaf buffer of its read registers, on the leaf's input net.
     - Run record 013, the partition's ``clocks`` check
   * - DR28
     - The partition's whole run did not give SIGNOFF PASS, and its hold at FF (+0.52 ps) left nothing for flat timing.
     - high
     - Hold is repaired with a 20 ps margin in the partition's flow. The whole run is recorded with ``--record``.
     - Run record 013, ``signoff run signoff/knn_part.toml --record``
   * - DR29
     - 86 top data pins were over 320 ps at SS, up to 1.153 ns at collector ``D`` pins driven by partition result outputs 700 um away, and flat timing from partition to top missed by 176.06 ps.
     - high
     - Every partition output gets a buffer at its pin ahead of the top's repair, since the partition sized its outputs for its own 10 fF load, and global routing assigns layers by resistance, which put the spine on M6. Flat timing from partition to top came to -118.89 ps, but 102 pins, all on partition result nets up to 664 um long, still had no repeater, which no repair stage inserted. The ECO stage now repairs them on placement estimates; it has not run yet.
     - Run record 013, open in ``signoff/pending``
   * - DR30
     - Hold at FF missed by 23.84 ps at 141 dispatch queue registers, and by 8.77 ps from top to partition in flat timing. The partition pins were balanced at SS only.
     - high
     - The partition pins' delay buffers are counted for the smaller imbalance at SS and FF together, and the top's register leaves are balanced after the tree. Hold at FF in func and mbist passes at sign-off and in flat timing (+6.24 ps at the top, +24.09 ps top to partition). A scripted ECO stage repairs hold on the routed database with its extracted parasitics.
     - Run record 013, the top's ``slack`` check and flat timing
   * - DR31
     - Shift hold missed by 132.4 ps at SS in the top's run and by 113.61 ps in flat timing, and ``scan_clk`` port skew was 327 ps against 250 ps.
     - high
     - A lockup latch goes between two flops of a top chain more than 60 um apart as well as at each change of branch, the bus clock mux's ``scan_clk`` input is delayed to meet the core tree, and the ECO stage repairs hold again under the shift mode's constraints. ``scan_clk`` port skew now passes and shift hold misses by 32.3 ps on 2 endpoints (core reset to the synchronizer's scan input).
     - Run record 013, open in ``signoff/pending``
   * - DR32
     - The top's port registers spread 161 ps around their mean at SS against 50 ps, and its own registers over 334 ps (665 to 999 ps of insertion). 32 ingress clock pins reached 109.5 ps of slew at TT.
     - high
     - After the tree, whole buffers go in front of every early register leaf up to the arrival that nine in ten registers reach at SS, and on the bus clock mux's ``scan_clk`` input. ``make top-clock-report`` gives each unit's and branch's arrival. Port skew came down to 85.3 ps and clock slew to 94.7 ps on 9 pins, both still over their limits.
     - Run record 013, open in ``signoff/pending``
   * - DR33
     - The top's drop was 3.06% on VDD and 3.90% on VSS against 2.2%, and the flow's own analysis (2.29%, 5.72%) counted each partition at a planned 45 mW against the 64.4 mW measured.
     - high
     - The flow's analysis counts each partition at its measured power, gives M8 and M9 sign-off's sheet resistance and sets both rails before solving, and then predicted sign-off's own figure on the same floorplan (3.06% / 3.22%). VSS dropped more because the 2.2 um partition halo stopped the core's M5 straps short of the VSS rail next to each partition. The grid now has a 1 um halo, M7 straps of each partition's own that join its M6 pins to M8, and M8 and M9 at 1.7 um every 5.4 um: 1.30% / 1.24% predicted.
     - Run record 013, the top's ``ir`` check (1.31% VDD, 1.25% VSS)
   * - DR34
     - ``hreadyout`` and ``hresp`` are constant and 47 top inputs are unread, none listed.
     - low
     - Each is listed under ``[[allow]]`` by name with the reason from the interface specification: no wait states, OKAY only, word registers, a transfer taken on ``htrans[1]``, one writable bit, reserved point bits.
     - The check ``structure`` in the whole sign-off of the routed top before its ECO stage, run record 013
   * - DR35
     - 110 crossings had no ``[[crossing]]`` entry.
     - medium
     - The core reset and the synchronized core reset are listed as resets, the BIST request, acknowledge and the order count's Gray code as synchronizers, and the held BIST results as qualified by the synchronized acknowledge.
     - The check ``crossings`` in the whole sign-off of the routed top before its ECO stage, run record 013
   * - DR36
     - Flat timing read the flow's top SPEF, not the parasitics that the top's sign-off extracts.
     - medium
     - ``make checks`` reads each level's sign-off parasitics by default, the partition's SPEF once for each instance.
     - Run record 013 (``make checks``, which ``make signoff-checks`` runs on the sign-off folders)
   * - DR37
     - runs/signoff.csv held no row for the top.
     - low
     - Whole runs of both levels with ``--record``.
     - Run record 013
   * - DR38
     - A partition's BIST fail bits reached the BIST controller in the east strip in one cycle: from ``u_part4`` at the west end, 0.64 ns of wire after a 0.50 ns clock to output, -60.66 ps at SS (run 015).
     - medium
     - The top retimes each partition's fail bits once in the spine (``g_fail_stage``). A partition's fail bits settle a cycle before its ``mbist_done`` rises and the controller loads them two cycles after the last one, so a run takes no more cycles.
     - Bench ``bist`` (5,141 cycles, as before); run record 016, run 019: no path from ``mbist_fail`` misses at sign-off
   * - DR39
     - The scan ports lay in index order along the south edge, so a partition's scan outputs ran up to 650 um to their ports and missed their func budget by 105.63 ps (run 015).
     - medium
     - Each partition's scan ports sit at the mouth of the channel beside its column, and the top's own beside ``core_clk``.
     - Run record 016, run 019: output setup met; its hold from ``scan_in[37]`` into ``u_part7`` missed by 17.4 ps. Run record 020, run 020: output setup and hold at SS met
   * - DR40
     - Global placement put clock gates up to 248 um from their registers, near the logic of their enables, and the register leaf balance overshot its target by up to 148 ps; either left port registers 100 ps or more after their mean, and the port balance then clocked hundreds of others late (runs 016 to 018).
     - high
     - Before the tree a gate farther than 20 um from its registers moves a third of the way from their centre towards its enable's driver, and the leaf balance takes chain buffers out where a leaf overshot.
     - Run record 016, run 019: port registers within 21.1 ps of their mean on the tree stage's estimate; 65.9 ps after routing. Run record 020, run 020: 54.8 ps after routing (46 of 406 over 50 ps), open in ``signoff/pending``
   * - DR41
     - The committed partition flow does not rebuild the signed-off partition: the rebuilt views differ (clock insertion 252.2 ps against 239.7 ps at SS), since that partition was built while the scan stage's scripts and the SRAM clock buffers' names were still changing.
     - high
     - The views that the committed flow builds are now the committed ones, and the top is built on them (run 020).
     - Run record 020: whole ``signoff run signoff/knn_part.toml --record`` on the rebuilt partition, SIGNOFF PASS with ``rebuilt`` passing
   * - DR42
     - A lockup latch passes its data from the falling edge of its clock, so the hop after it has half a cycle, which the scan flops' Liberty checks in func as well (SI is checked whatever SE is): run 019 missed setup at SS by 102 ps where the latch's flop was clocked 458 ps after the next one, and run 020's first tree stage by 165 ps on a hop of eight repeaters after a latch.
     - medium
     - Placement moves each latch onto the scan input that it feeds, so the long hop comes before it with a whole cycle; after the tree a latch whose flop is clocked 50 ps or more after the next one, at SS and FF, is taken out, since that flop's hold is met without it.
     - Run record 020
   * - DR43
     - The register balance put its delay buffers below each clock gate, in front of every leaf behind it, so a gate that the tree clocked early kept an early clock pin while its registers were delayed: run 020 missed setup by 111.7 ps at SS from ``qry_valid`` into the dispatch head gate's enable, whose clock pin came 338 ps before the port budgets' reference.
     - high
     - After the balance, the delay buffers common to every leaf behind a gate go above the gate (72 gates, 1,815 buffers fewer in run 021). The remaining miss is the gate's own branch: the specification asks for each enable to come from logic close to its gate, and this one comes from a port within the cycle.
     - Run record 022: with DR48's two edits the gate's enable meets setup by 53.8 ps at SS (run 021: -75.2 ps)
   * - DR44
     - Shift hold from core registers into bus registers, across the core tree and the bus clock mux, missed by 32.1 ps at SS (``u_regs/dropped``, run 020), where the tree stage's estimate had given 117.4 ps and the global route its 10 ps margin.
     - medium
     - Three ``BUFx2_ASAP7_75t_R`` ahead of each bus register's ``D`` that a core register feeds (108 registers); in func and mbist these are crossings bounded by a maximum delay.
     - Run record 021: the crossings into the bus registers meet shift hold, and ``crossings`` passes
   * - DR45
     - Data slew on repeater hops of 164 to 210 um read up to 58% more in sign-off than the global routes' estimate (run 020: 6 pins up to 380.5 ps at SS).
     - medium
     - The repair after global routing keeps 40% in hand (807 buffers on 569 nets in run 021), and the ECO stage repairs slew again before routing.
     - Run record 022: 8 pins over after the ECO stage's route (up to 403.1 ps at SS), open in ``signoff/pending``
   * - DR46
     - The top's ECO stage did not converge: its incremental route left 843 violations after two passes on run 019's copy, so hold and slew misses that only the extracted parasitics show had no scripted repair.
     - high
     - The stage routes every signal wire again, which converged like the first detailed route (0 violations after six passes on run 020's copy and on run 021). Along the kept guides it left the 50 nets that its first session had created without wires, so it now routes every net globally afresh and fails on a net without a wire (``check_wires.tcl``).
     - Run records 021 and 022: every net has a wire after the route (``check_wires``), and the stage's result is the top's
   * - DR47
     - One register leaf of 33 registers, 51 um wide, read 65.7 ps of clock slew at TT on 14 pins in run 021 against 60 ps.
     - medium
     - The ECO stage splits any leaf of more than 24 registers in two, on a copy of its buffer.
     - Run record 022: clock slew 42.28 ps at TT on the adopted database
   * - DR48
     - Placement put the dispatch head gate's enable logic 140 um from the gate, beside the queue logic that feeds two of its inputs, so ``qry_valid`` ran from the west edge past the gate and back, and the head gate's registers were the earliest port registers (53.4 ps before sign-off's mean at SS in run 021).
     - high
     - The ECO stage moves the driver of an enable that misses setup onto its gate, and buffers above a gate whose registers are early port registers, which clocks the gate's pin later too.
     - Run record 022: the enable meets setup by 53.8 ps, port skew 35.7 ps at SS
   * - DR49
     - The ECO stage's fresh global route, run under the shift constraints that time the functional paths at 200 MHz, put the partition result nets into the collector on M2 instead of M6, and sign-off read -148.4 ps at SS on them.
     - high
     - The ECO stage routes in a third session under the flow's constraints.
     - Run record 022: setup -6.0 ps at SS after the stage, open in ``signoff/pending``
   * - DR50
     - A clean build of the partition in a folder at another path gave another layout: the floorplan stage stores the same instances and nets in another order, and global placement then differs (38,666 against 38,645 cells). The recorded partition of run 020 was built in a folder of its own and copied, so no build at build/flow/knn_part gives its views again, and the rebuilt partition misses a slew limit that run 020 met.
     - high
     - The release build's views are the committed ones. The record check's 2% stands for the reproduction between folders (19 of 19 figures within it); a build in the same folder repeats exactly (two floorplan runs and one-thread and eight-thread placements gave equal databases).
     - Run record 023
   * - DR51
     - The ECO stage moved the driver of the dispatch head gate's enable onto the gate, but on the release build that driver was a repeater (``wire21461``), not the logic, so the whole wire from the OA22 now ran ahead of the moved repeater (67 ps in it) and the enable went from -27.0 to -48.9 ps at SS.
     - high
     - The stage follows the enable back through the repeaters that feed only it, takes them out and moves the logic cell onto the gate (commit a7622be).
     - Run record 024 (quick timing run of the rebuilt top): ``qry_valid`` into the head gate no longer misses; the gate's enable misses by 10.9 ps at SS from ``u_mbist_ctrl/flush``, open in ``signoff/pending``
   * - DR52
     - The partition ECO upsizes the driver of each pin over the slew limit by one step. On ``row_select[7]`` (a BUFx12 into 82 crossbar inputs) the slew is the wire's: 323.6 ps with BUFx12, 320.1 ps with BUFx16f, 318.3 ps with BUFx24 on the extracted parasitics.
     - medium
     - The partition ECO splits a data net over a slew limit with more than 32 loads (``KNN_ECO_SPLIT_LOADS``) into groups along the longer side of its loads' box, each group away from the driver on a copy of the driver at the group's centre (commit a7622be): net4629 went into three groups on two BUFx10 copies.
     - Run record 024: ``electrical`` passes, worst data slew 309.3 ps at FF; the partition's whole run gives SIGNOFF PASS
   * - DR53
     - The ECO stage's fresh global route moved nets that the ECO had not touched onto other layers, so the slack that the first two sessions repaired against (the flow's SPEF) did not hold after the route, and the clock wires moved too.
     - high
     - Every net whose pins the ECO left alone keeps the flow's global route guides (``eco_guides.tcl``); only new and changed nets follow the fresh route.
     - Run record 023: the collector paths meet setup, and hold is met at SS and FF in flat timing (run 022: -20.16 ps at SS into the partitions); the two routes were not compared on one database
   * - DR54
     - The tree builder left the buffer of one ingress write-clock leaf 100 um east of its nine registers (x = 31 to 41 um), so the leaf's wire gave 77.4 ps of clock slew at TT against 60 ps. The tree stage's split of leaves wider than 50 um (run record 014) looks only at the spread of the sinks, which was 10 um here.
     - medium
     - The tree stage moves a tree buffer (``clkbuf_*``) of a register leaf within the leaf span onto its sinks' centre when it stands more than the span (50 um) from it (commit a7622be); the tree builder's repeaters (``wire*``) stay. On the release tree the rule moves 3 buffers.
     - Run record 024 (quick timing run of the rebuilt top): clock slew 40.0 ps at TT, ``clocks`` passes
   * - DR55
     - The top ECO's hold repair ran with no setup margin, and on the release build it put two buffers on ``res_ready`` ahead of the collector, where the flow's hold repair had put four: after the route the collector's output gate enable missed setup by 28.5 ps and three stream registers by up to 10.4 ps, while 40 ps of hold slack was left at FF on the registers behind them.
     - medium
     - The ECO repairs hold keeping its setup margin (15 ps), and before its setup repair it takes hold buffers off the worst path of each endpoint under that margin while the hold slack through each, less its delay at FF, keeps 15 ps (commit a7622be).
     - Run record 024 (quick timing run of the rebuilt top): ``res_ready`` into the collector's output gate +55.7 ps and into its stream registers +82.7 ps and more at SS; the ECO took 27 + 8 hold buffers (release build 192 + 5). New hold misses at SS in the same run (``scan_in[36]`` into a partition scan input, -35.7 ps; ``hwrite`` in shift, -12.0 ps) are open in ``signoff/pending``, their cause not yet read
   * - DR56
     - In the rebuilt top (run record 024) ``u_mbist_ctrl/flush`` reaches the dispatch gates' enables through six placement buffers and a chain of five single-load rebuffer cells (about 75 ps), and three enables miss setup at SS by up to 29.2 ps.
     - high
     - The ECO stage takes chains of two or more single-load repeaters off the worst path of each endpoint under its setup margin where the chain's driver and last load stand within 80 um (``KNN_ECO_CHAIN_SPAN``) and hold allows.
     - Run record 025: on the rebuilt top the flush paths do not miss before or after the ECO; the stage found two chains on failing paths, both of repeaters 235 and 737 um apart, and took none out, so the removal has not yet run on a design
   * - DR57
     - In the rebuilt top hold misses at SS and TT but not at FF: ``scan_in[36]`` into ``u_part7/scan_in[0]`` by 35.7 ps at SS in func and mbist (one input buffer between them), and ``hwrite`` into ``u_regs/read_id`` by 12.0 ps at SS in shift. The release build met both.
     - high
     - Cause found (run record 026): the ECO stage's sessions read the constraints before the parasitics, read the flow's SPEF, and the flow's names against sign-off's SPEF left the clock mux clone nets without parasitics; the flow's own final report shows the same (STA-1650 on ``clone_1_u_core_clock_mux/_4_``). A post-route round reads sign-off's extraction in sign-off's order with sign-off's names, and its one-corner reading equals sign-off's (-26.70 ps). Not yet met: its hold repair read ``scan_in[39]`` into ``u_part7/scan_in[3]`` as fixed (+10.2 ps) with no buffer on the path, because the repair left the port net with a placement estimate (54.6 ps on it against the extracted 26.3 ps); with the extraction read again after the repair the path is at -30.6 ps. Next: read the extraction again after each hold repair and repair again.
     - Run record 026: ``scan_in[36]`` to ``[38]`` met; ``scan_in[39]`` -26.96 ps at SS, -10.31 ps at TT in func and mbist, open in ``signoff/pending``
   * - DR58
     - In the rebuilt top two data pins read over 320 ps in every mode and corner (``wire21242/A`` 336.7 ps at SS, ``wire21963/A`` 331.5 ps), inputs of BUFx16f repeaters.
     - medium
     - Cause read in run record 025: the pins over (``wire13887/A`` 387.4 ps at SS, ``wire13920/A`` 331.4 ps) are scan-out repeaters about 200 um from BUFx16f repeaters that the ECO's slew repair placed on placement estimates (``wire21295``, ``wire21292``). Each of the three nets runs 194 to 210 um across ``u_part5`` or ``u_part6`` (``net21294``: 7.1 kohm, 5.65 kohm of it over ``u_part5``, 29 fF), where no repeater can stand: one put at the middle was legalized 97 um away, beside the driver. The post-route round gives such a net a wide-wire rule: three times the minimum width on M4 to M7, an odd multiple (W.3 forbids even ones there), and twice the spacing.
     - Run record 026: no pin over 320 ps in any mode or corner, worst ``wire13992/A`` 316.7 ps at SS. The wider rule broke M4.W.3 (an M4 width an even multiple of the minimum): 2 DRC markers at the east edge of ``u_part6``, in the fifth of the windows that the deck ran on; the widened segments on M5 and elsewhere went unread. Run record 027: the rule is three times the minimum; on the rebuilt top's GDS ``make layout-rules`` finds no W.3 marker over the whole die. Its slew has not yet been read from sign-off
   * - DR59
     - The constraint files derate ``fakeram_256x64`` with ``set_timing_derate -cell_delay`` alone, which scales its clock-to-output arcs and leaves its setup and hold checks at the typical view's 50 ps, where the specification's search step budgets 55 ps. The partition's worst setup paths end at these checks.
     - high
     - Every partition mode file, the partition's flow file and the flat timing additions derate the SRAM's checks by 10%, early and late (``-cell_check 1.10``, since OpenSTA applies the early factor to hold checks); the partition was rebuilt with it.
     - Run record 025: library setup 55.0 ps in place of 50.0 ps, setup +12.59 ps at SS on the rebuilt partition (+17.59 ps on the same layout with 50 ps), whole run SIGNOFF PASS recorded; SRAM figures marked as estimates
   * - DR60
     - In the top rebuilt in run record 025 ``res_ready`` reaches ``u_collect/spare_valid`` through nine hold buffers, six of them placed by the ECO's hold repair, and misses setup at SS by 33.5 ps.
     - high
     - The ECO's hold repair kept its 15 ps setup margin in its own session, whose port timing differed from sign-off's (DR57). The post-route round, timed as sign-off times it, takes hold buffers off the worst setup paths while hold allows (``hold21534`` and ``u_collect/hold21531`` here).
     - Run record 026: ``u_collect/spare_valid`` +24.5 ps at SS; setup met in every mode and corner (worst register path +8.8 ps, the ingress head gate's enable)
   * - DR61
     - The kit's clock gate cells give their clock arcs the condition ``(ENA) + (!ENA * SE)``, and OpenSTA passes no clock edge through a gate whose enable or test enable is held at 1. In shift mode, which holds ``scan_en`` at 1, every register behind a clock gate is untimed in the flow's own sessions (the ECO stage's shift session among them), and the shift budgets' reference register moves (``u_dispatch/g_queue[6].write_pointer[0]`` in place of ``scan_lockup_6_574``). Sign-off times them.
     - high
     - The post-route round reads copies of the cells' Liberty without the condition, written in its own folder. The flow's earlier stages still read the kit's cells.
     - Run record 026: shift hold +13.7 ps at SS, +12.5 ps at TT, +6.2 ps at FF (run record 025: -8.0, -0.5, -0.2 ps)
   * - DR62
     - Sign-off's DRC runs the flow's KLayout deck on a fifth of the top's 10 um windows, and the deck codes the M1 to M3 spacing rules so that a marker touching an edge of another length class is dropped. A line end always touches its wire's long sides, so no gap at a short edge is ever reported, and W.3 is looked for only on shapes shorter than 481 nm.
     - high
     - ``make layout-rules`` measures W.3 on M4 to M7 and S.1 to S.6 on M1 to M3 over the whole GDS of each level, by the whole lengths of the facing edges, and fails on any marker; its bad case runs in CI. Every detailed route of both levels runs with a routing obstruction over each of the supply grid's M3 via pads reaching 9 nm past its 34 nm ends, from which the router keeps its 18 nm (``pad_keepout.tcl``); the obstructions come off before the database is written. The M1 markers, at the vias onto cell pins, have no router rule.
     - Run record 027, rebuilt partition: W.3 none; M3.S.2 1,484 markers (signal M3 21 nm from the 34 nm ends of the supply grid's M3 via pads); M1.S.2, S.4, S.5 and S.6 15,260 markers around the vias onto cell pins (classes that sign-off counts as broken by stock blocks). Rebuilt top, partitions included: W.3 none, M3.S.2 13,527, M1 132,484. Run record 028, partition routed with the pad keep-outs: no marker on M2 to M7; M1.S.2, S.4, S.5 and S.6 15,178 (open). Not yet run on a top routed with the keep-outs
   * - DR63
     - The partition rebuilt in run record 027 misses output hold at FF on ``mbist_fail[5]`` by 1.0 ps at sign-off, though the flow repairs hold to a margin of 20 ps. The flow's last hold repair runs at global route on the router's wire estimates, and no later stage reads hold: the ECO stage repairs slew and capacitance only and may route every net again. Its views went into the hand-off with the miss.
     - high
     - The partition ends with the post-route round that the top already had (``patch_round.tcl``), timed with sign-off's extraction of the ECO stage's database in sign-off's order, which repairs setup and hold with 10 ps margins and routes again. ``make hold-check-part`` and ``make hold-check-top`` read hold at every mode and corner on the final database with sign-off's extraction of it, one corner a session, and fail under 0 ps; the hand-off views are collected only after the check passes.
     - Run record 028: the check fails on run record 027's partition (func and mbist -0.79 ps, shift -1.01 ps at FF, ``mbist_fail[5]``); on the partition laid out with the round it passes (+5.63 ps at FF, ``mbist_fail[7]``), as does sign-off (SIGNOFF PASS). Not yet run on a top
   * - DR64
     - The partition's rows stop at the SRAMs' halos, so a rail between two SRAM columns is fed only from the M5 straps that cross it. With one strap a net every 5.4 um, a BUFx8 of the SRAM clock tree at a rail's end, 4.2 um from the only VSS strap of its channel, dropped 7.18 mV (1.03% against 0.8%).
     - high
     - The partition's core grid has M5 straps every 2.7 um a net (``part_pdn.tcl``).
     - Run record 028: drop 0.217% on each rail with the new grid (1.025% VSS and 0.590% VDD with the old one, on the same flow)
