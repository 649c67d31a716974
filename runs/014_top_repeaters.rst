014: the top keeps its repeaters
================================

Runs: ``make top-gds TOP_CORES=8`` from synthesis on the signed-off
partition's views (build/flow/knn_top), ``signoff run signoff/knn_top.toml
-j 6 --record`` on its routed database (build/signoff/knn_top), ``make
signoff-checks`` and the scan shift simulation on the sign-off netlists,
and two trials of the top's ECO stage. The flow's hooks and settings are
those of commit "Top ECO starts from the routed database before the
fillers" and its parents; the run that follows this one (run 015, below)
uses the next commit.

.. image:: images/knn_top_routed_014.png

Why repair left the result nets bare
------------------------------------

Run 013 signed off the top with 102 data pins over the 320 ps slew limit,
up to 1.557 ns at collector ``D`` pins, and 78 setup misses on the same
nets. Tracing ``pr_data[207]`` (``u_part4/pr_data[15]``) through the
stages' databases of run 013::

   3_4_place_resized  net12879  driven by place12880 (BUFx3), 108 um, slew 145 ps (placement estimate)
   3_5_place_dp       net12879  driven by place12880 (BUFx3)
   4_1_cts            net12879  driven by place12880 (BUFx3)
   5_1_grt            pr_data[207]  driven by knn_part_output_u_part4_291 (BUFx5), 664 um on M6

Placement had repeated the net; the repair after global routing removed
the repeaters::

   repair_timing -setup_margin 0 -hold_margin 10 -repair_tns 100 -verbose
   final |     119 |     259 |       24 | ...  |    0.021 | ...
   [INFO RSZ-0059] Removed 119 buffers.

With the global routes' parasitics on M6 the repair saw the unrepeated net
as faster, and the slew of 664 um of M6 from one ``BUFx5`` showed only
after extraction. The top now repairs timing with ``SKIP_BUFFER_REMOVAL``.
The same run's placement repair had cloned two gates of the core clock mux
(``clone_1_u_core_clock_mux/_4_``, ``clone_2_...``), which split the clock
root and left three nets without parasitics in the SPEF (STA-1650).
``dont_touch`` on the mux's cells stopped ``repair_design`` at placement::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_core_clock_mux/_2_/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net net235

so the top sets ``SKIP_GATE_CLONING`` instead. In this run the net is
repeated every 105 um on M6 up to the collector::

   net12891  M6=106.4 um  place12892 (BUFx3) -> 4 collector D pins
   net12892  M6=102.6 um  place12893 (BUFx3) -> place12892
   net12893  M6=108.4 um  place12894 (BUFx3) -> place12893

Other changes from run 013
--------------------------

* Register leaves of at most 16 sinks within 40 um (``CTS_ARGS``).
* The port register balance (*Implementation flow*, *Top clock tree*). On
  this run's tree the register balance alone already left the 393 core_clk
  port registers within 26.7 ps of their mean at SS, so it added nothing::

     Port registers before balancing, slow: 393 registers, 886.7 to 929.2 ps, mean 902.6, worst 26.7 ps from the mean, 0 over 50 ps
     Port registers: 0 of 393 before 884.2 ps at SS (latest 929.2 ps, 35.4 ps a buffer), 0 groups behind 0 buffers

* The ECO stage's slew repair on the platform's wire RC and before the SPEF
  is read, and its start from ``5_2_route.odb``.

Trials that were not kept
-------------------------

* The flow SDC timed ``core_rst_n`` from the mean clock arrival, so that
  the flow would repair its shift-mode hold. Under ``set_max_delay 1000
  -ignore_clock_latency`` that counts the clock latency at the port but not
  at the register: on run 013's top setup read -487.4 ps into the dispatch
  read pointers, and with the bound left out, -341.6 ps into the bus
  domain's reset synchronizer through the core_clk to hclk bound. The SDC
  went back to its run-013 form.
* After the tree the clock gating checks of the ingress and dispatch head
  gates, whose enables come from ``pt_valid`` and ``qry_valid``, read -78 ps
  at SS (placement estimates). Splitting each gate into one for each 16
  registers (scratch tree stage on this run's placement) made it worse,
  -139.50 ps, because the tree builder still put two levels under each
  copy and the enable then ran to seven gates. The trial was dropped; the
  same checks read +65 and +81 ps at sign-off in run 013, and pass in this
  run's sign-off.
* The top's ECO stage. Its shift session on run 013's top found the two
  shift hold misses into the reset synchronizer and mended them with 5
  buffers (-21.71 to +6.24 ps, estimated), but its router never converged.
  From the filled database with the fillers removed, the first pass found
  779 spacing violations (496 on M1, 277 on M2) spread over the whole die
  in 53 minutes at 4 threads, and three more passes left 773. From
  ``5_2_route.odb``, on this run's top, with 20 slew and 38 hold buffers,
  the first pass again grew to 528 violations at 60% of the die, and it was
  stopped. The fixes of run 015 take the ECO's work into the flow instead.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage (flow constraints, SS setup, FF hold)
     - Run 013
     - This run
   * - After the tree and its repair
     - -89.25 / +8.87 ps
     - -103.14 / +7.85 ps (worst: ``pt_valid`` to the ingress head gate's enable)
   * - Global route, after repair
     - +0.02 / +10.01 ps (119 buffers removed)
     - -14.03 / +10.01 ps (0 removed, 271 resized, 10 inserted)
   * - Routed, extracted
     - -99.23 / -3.56 ps
     - -51.80 / +0.08 ps
   * - Detailed routing
     - 69 minutes, 0 violations
     - 76 minutes, 0 violations
   * - Flow's drop analysis (VDD / VSS)
     - 1.45% / 1.24%
     - 1.45% / 1.24%

Sign-off
--------

``signoff run signoff/knn_top.toml -j 6 --record`` on this run's routed
database before any ECO: **SIGNOFF OPEN**, 26 checks pass (among them DRC,
LVS, routing, structure, crossings, gatesim, mutants, ir, levels and goals);
slack, clocks and electrical stay open, each on its row in
``signoff/pending``. runs/signoff.csv holds this run's knn_top figures.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 013
     - This run
   * - Verdict
     - FAIL (electrical), slack and clocks open
     - OPEN: slack, clocks, electrical
   * - Setup at SS, func and mbist
     - -110.7 ps, 78 endpoints (result nets into the collector)
     - -46.04 ps, 6 endpoints (``u_part4/mbist_fail[1]`` to ``u_mbist_ctrl/fail_result[41]``)
   * - Output setup at SS
     - -37.6 ps, 2 ports
     - -38.39 ps, 2 ports (``u_part5/scan_out[1]`` to ``scan_out[29]``)
   * - Hold, func and mbist (worst corner)
     - passes
     - passes, +2.32 ps at FF
   * - Shift hold
     - -32.3 ps at SS, 2 endpoints
     - -11.71 ps at SS, -1.87 ps at TT (``core_rst_n`` to ``u_core_reset_sync/sync_first``)
   * - Port skew, core_clk at SS (limit 50 ps)
     - 85.3 ps, 139 of 406 over
     - 47.25 ps, 0 of 406 over
   * - Clock slew at TT (limit 60 ps)
     - 94.7 ps, 9 pins
     - 90.75 ps, 26 pins (leaves up to 160 um wide)
   * - Data slew at SS (limit 320 ps)
     - 1.557 ns, 102 pins
     - 404 ps, 38 pins
   * - Drop (VDD / VSS, limit 2.2%)
     - 1.31% / 1.25%
     - 1.31% / 1.25%
   * - Power on the workload
     - 521.9 mW
     - 521.8 mW

With the partition's own drop (0.515% VDD, 0.688% VSS, run record 013) the
two levels add up to 1.82% on VDD and 1.93% on VSS, within 3% on each rail.

Checks across levels
--------------------

``make signoff-checks`` on both sign-off folders (flat timing with both
levels' sign-off parasitics, the SLVT share, the level figures, the BIST
map) failed on flat timing only:

.. list-table::
   :header-rows: 1

   * - Class
     - Run 013
     - This run
   * - Setup at SS, partition to top
     - -118.89 ps (6)
     - -56.98 ps (7), ``u_part4/u_mbist_engine/fail_q[1]`` to ``u_mbist_ctrl/fail_result[41]``
   * - Setup at SS, top to partition
     - -23.18 ps (4)
     - +10.30 ps
   * - Setup at SS, top
     - -71.46 ps (221)
     - -73.80 ps (6), ``scan_in[5]`` to ``u_dispatch/g_queue[7].out_query[79]``
   * - Hold at FF, func and mbist
     - passes
     - passes, +2.32 ps (top), +12.31 ps (partition SRAM paths)
   * - Shift hold, top
     - -44.06 ps SS, -45.71 ps FF
     - -11.10 ps SS (2), -15.69 ps FF (7)

The flat sessions count the port budgets from the mean arrival over every
register of both levels, and the partitions' registers are clocked 62.76 ps
after the top's on average at SS (11.22 ps at FF); the top's own sign-off
counts from the top's registers and passes its input paths. This is why the
flat ``top`` class misses on an input path that the top's sign-off meets.
The BIST map passed (every macro reaches its own fail bit).

The CI check on constraints that match nothing (``make ci-top-sdc``) was
run on a log that holds such a warning and failed on it::

   /tmp/fake_top/logs/1_synth.log:[WARNING STA-0354] lib cell '*/fakeram_256x64' not found.
   ci-top-sdc: FAIL a constraint matches nothing

Run 015
-------

From this run's sign-off, the next top run (``make top-gds TOP_CORES=8``
from synthesis, commit "Top: split register leaves wider than 50 um, ...")
took the ECO's work into the flow:

* register leaves wider than 50 um are split after the tree, each part on a
  copy of the leaf's buffer (16 leaves, 23 copies);
* three ``BUFx2_ASAP7_75t_R`` ahead of the core reset synchronizer's first
  stage, for the shift hold that no repair sees;
* setup repaired with 40 ps and slew with 25% in hand, for the 32 ps by
  which routed setup fell short of the global routes' estimate and the
  slew misses that the estimate hid.

It routed with 0 violations (detailed routing 75 minutes). The flow read
setup -54.66 ps after the repair at global route (7 endpoints, scan paths
into ``u_mbist_ctrl``; 759 cells resized) and -92.98 ps / -8.10 ps on the
routed top. Only the timing checks of the sign-off were run on it
(``signoff run signoff/knn_top.toml --only slack,clocks,electrical
--out build/signoff/knn_top_015``, SIGNOFF PARTIAL), so it is not signed off
and runs/signoff.csv keeps this run's figures:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off timing checks)
     - Run 014 (whole run)
     - Run 015 (timing checks only)
   * - Setup at SS
     - -46.04 ps, 6 endpoints
     - -60.66 ps, 4 endpoints (``u_part4/mbist_fail[2]`` to ``u_mbist_ctrl/fail_result[42]``)
   * - Output setup at SS
     - -38.39 ps, 2 ports
     - -105.63 ps, 3 ports (``u_part4/scan_out[1]`` to ``scan_out[25]``)
   * - Hold, func and mbist
     - passes
     - -0.21 ps at FF, 1 endpoint (``qry_data[47]`` to ``u_dispatch/head_query[47]``)
   * - Shift hold
     - -11.71 ps at SS (reset synchronizer)
     - synchronizer met; -6.95 ps at FF, 12 endpoints (``qry_data`` into ``head_query``)
   * - Port skew, core_clk at SS
     - 47.25 ps, 0 over
     - 56.65 ps, 2 of 406 over (``u_dispatch/g_queue[7].out_query[80]`` late)
   * - Clock slew at TT
     - 90.75 ps, 26 pins
     - passes (60 ps)
   * - Data slew at SS
     - 404 ps, 38 pins
     - 380 ps, 4 pins

The leaf split and the slew margin did what they were for; the synchronizer
delay closed its hold. Setup on the partitions' BIST and scan outputs got
worse, and the port registers' skew and the input hold of the query head
registers moved past their limits. The next run keeps the leaf split, the
slew margin and the synchronizer delay, and has to find why the
partitions' output paths to the east strip and the south scan ports lost
15 to 67 ps (the setup margin made repair resize 759 cells at global
route, against 271 in run 014).

Scan and BIST
-------------

The scan shift simulation on this run's sign-off netlists, with the chain
map that this run's flow wrote::

   scan_shift: PASS 40 chains, 41311 flops, 46969 output and 660976 flop comparisons

``make signoff-bist`` on the same netlists: the clean run and the ten
fault runs (one stuck bit in macro k of every partition) each read back
exactly the faulty macros' bits through ``hrdata`` in 5,141 cycles, and the
copy with ``u_part2`` fail bits 5 and 6 swapped was rejected::

   bist_gate: PASS top BIST, 11 runs
   bist_gate: PASS, the check rejects the swapped fail bits and a run over the limit

No view of the top was written from this run.
