Runs
====

One row for each run that decided something. Timing is at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and the clock uncertainties in, ideal clocks
before the clock tree. Hold before the clock tree is shown for reference
only; it is repaired after the tree.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - `001 <001_trial_synthesis.rst>`_
     - knn_part, knn_top
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 13,800 (part, macros in)
   * - `002 <002_part_placement.rst>`_ a
     - knn_part
     - detailed placement, before the start-path fix
     - +0.97 (-108.5 before repair)
     - 0
     - 
     - not run
     - not run
     - 14,356 design, 52%
   * - `002 <002_part_placement.rst>`_ b
     - knn_part
     - detailed placement, after the start-path fix
     - +7.95
     - 0
     - -11.67
     - not run
     - not run
     - 14,356 design, 52%
   * - `003 <003_mutants.rst>`_
     - knn_top RTL
     - mutants: 23/30 and 12/20, then 27/30 and 17/20
     - 
     - 
     - 
     - 
     - 
     - 
   * - `004 <004_top_floorplan.rst>`_
     - knn_top
     - floorplan
     - 
     - 
     - 
     - not run
     - not run
     - core 915.8 x 367.2 um
   * - `005 <005_revolutions.rst>`_
     - knn_part
     - detailed placement, after the revolution and point-number changes
     - +2.03 (search step +9.29)
     - 0
     - -11.21
     - not run
     - not run
     - 15,147 design, 53%
   * - `006 <006_one_engine.rst>`_ a
     - knn_part, one engine
     - detailed placement
     - +2.02 (search step +9.72)
     - 0
     - -11.70
     - 
     - 
     - 11,890 design, 52%
   * - `006 <006_one_engine.rst>`_ b
     - knn_part
     - clock tree, before the reset register
     - -96.9 (110 of 111 paths from rst_n)
     - -3,921
     - +9.93
     - 
     - 
     - 
   * - `007 <007_mutants_one_engine.rst>`_
     - knn_top RTL
     - mutants: 28/30 and 18/20, then 29/30 and 18/20
     - 
     - 
     - 
     - 
     - 
     - 
   * - `008 <008_scan_chains.rst>`_
     - knn_part, knn_top
     - scan chains stitched and shifted
     - 
     - 
     - 
     - 
     - 
     - 
   * - `009 <009_part_routed.rst>`_ a
     - knn_part
     - routed, sign-off without the function checks
     - -16.87 (15 endpoints)
     - -130.3
     - +0.43
     - 0
     - 5 router markers (M4 spacing)
     - 12,213 design, 54%
   * - `009 <009_part_routed.rst>`_ b
     - knn_part
     - routed, whole sign-off (FAIL: clock slew, data slew, record)
     - +12.98 (search step)
     - 0
     - +1.20 at FF
     - 0
     - 0
     - 22,711 core, 53.8%
   * - `011 <011_top_layout.rst>`_
     - knn_top
     - detailed route on the routed partition's views, without timing repair; final report stopped
     - -584 after the tree, before repair
     - -26,600
     - -299
     - 0
     - 0 router markers
     - core 841.536 x 336.960 um
   * - `012 <012_full_pass.rst>`_ a
     - knn_part
     - routed, ECO, whole sign-off (FAIL: clock slew 1 pin, data slew 19 pins)
     - +19.96
     - 0
     - +0.52 at FF
     - 0
     - 0
     - 22,711 core, 53.7%
   * - `012 <012_full_pass.rst>`_ b
     - knn_top
     - routed, GDS, whole sign-off (FAIL: slack, clocks, electrical, ir, structure, crossings)
     - -95.2 (scan input budget)
     - 
     - -23.84 at FF
     - 0
     - 0 router markers
     - core 841.536 x 336.960 um
   * - `013 <013_closure.rst>`_ a
     - knn_part
     - scan enable and reset trees, SRAM leaf buffers, routed, whole sign-off (SIGNOFF PASS)
     - +25.20
     - 0
     - +8.61 at FF
     - 0
     - 0
     - 22,711 core
   * - `013 <013_closure.rst>`_ b
     - knn_top
     - output buffers, leaf balancing, resistance-aware routing, new grid; routed, whole sign-off before the ECO stage
     - -110.7
     - 
     - passes in func; shift -32.3
     - 0
     - 0 router markers
     - core 841.536 x 336.960 um
   * - `014 <014_top_repeaters.rst>`_
     - knn_top
     - repeaters kept (no buffer removal), leaves of 16 within 40 um; routed, whole sign-off before any ECO (SIGNOFF OPEN)
     - -46.04
     - 
     - +2.32 at FF in func; shift -11.71
     - 0
     - 0 router markers
     - core 841.536 x 336.960 um
   * - `014 <014_top_repeaters.rst>`_ (run 015)
     - knn_top
     - wide leaves split, synchronizer delay, setup and slew margins; routed, sign-off timing checks only (PARTIAL)
     - -60.66 (output -105.63)
     - 
     - -0.21 at FF in func; shift -6.95 at FF
     - 0
     - 0 router markers
     - core 841.536 x 336.960 um
   * - `016 <016_top_gates.rst>`_ (runs 016 to 018)
     - knn_top
     - fail stage, scan ports at the channels, clock gates moved; stopped in detailed routing (016), after the tree (017) and at global route (018)
     - 
     - 
     - 
     - 
     - 
     - core 841.536 x 336.960 um
   * - `016 <016_top_gates.rst>`_ (run 019)
     - knn_top
     - gates a third of the way to their enables, leaf trim; routed, whole sign-off (SIGNOFF FAIL on levels)
     - -102.0
     - 
     - -17.4 at SS in func; shift -17.4
     - 0
     - 0 router markers
     - core 841.536 x 336.960 um
   * - `020 <020_part_adopted.rst>`_ a
     - knn_part
     - the committed flow's partition adopted; whole sign-off with --record and with --release (SIGNOFF PASS)
     - +3.57
     - 0
     - +10.87 at FF
     - 0
     - 0
     - 22,711 core
   * - `020 <020_part_adopted.rst>`_ b
     - knn_top
     - lockup latches on their scan inputs, latches taken out where the next flop is clocked first; routed, whole sign-off (SIGNOFF OPEN)
     - -111.7
     - 
     - -13.7 at FF in func; shift -32.1
     - 0
     - 0 router markers
     - core 841.536 x 336.960 um
   * - `021 <021_top_gate_delay_eco.rst>`_
     - knn_top
     - delay above the clock gates, crossings into the bus registers delayed, slew margin 40% at global route; routed, whole sign-off (SIGNOFF OPEN); ECO stage routed but left its new nets unwired, not adopted
     - -75.2
     - -190.5
     - -19.8 at FF in func; shift -16.3
     - 0
     - 0 router markers
     - core 841.536 x 336.960 um
   * - `022 <022_top_eco_adopted.rst>`_
     - knn_top
     - ECO stage on run 021: head gate's early registers clocked later, its enable logic moved onto it, route under the flow's constraints; adopted, whole sign-off (SIGNOFF OPEN)
     - -6.0
     - -16.7
     - -2.2 at SS and FF in func; shift -2.2 at FF
     - 0
     - 0 router markers
     - core 841.536 x 336.960 um
   * - `023 <023_release.rst>`_
     - knn_part
     - rebuilt from an empty build folder by ``make signoff``; routed, ECO, release run (SIGNOFF FAIL: data slew at FF, 323.6 ps)
     - +15.3
     - 0
     - +6.9 at FF
     - 0
     - 0 router markers
     - 22,711 core
   * - `023 <023_release.rst>`_ b
     - knn_top
     - rebuilt from an empty build folder on that partition; ECO stage with kept guides; release 1.0
     - -48.9
     - -104.2
     - +9.1 at FF (met in every mode)
     - 0
     - 0 router markers
     - core 841.536 x 336.960 um
   * - `024 <024_split_and_tree.rst>`_
     - knn_part
     - ECO stage again on run 023's routed partition: net of 82 loads split on two driver copies; whole run recorded (SIGNOFF PASS)
     - +18.0
     - 0
     - +6.4 at FF
     - 0
     - 0 router markers
     - 22,711 core
   * - `024 <024_split_and_tree.rst>`_ b
     - knn_top
     - rebuilt on that partition with the tree and ECO fixes; whole run SIGNOFF FAIL, 28 checks pass (levels, DRC, LVS, clocks); setup, hold at SS and 2 slew pins open
     - -29.2
     - -70.5
     - -35.7 at SS (scan input into a partition); FF met
     - 0
     - 0 router markers
     - core 841.536 x 336.960 um
   * - `025 <025_sram_check_derate.rst>`_
     - knn_part
     - SRAM setup and hold checks derated by 10%; rebuilt from synthesis in an empty build folder; whole run recorded (SIGNOFF PASS, SRAM figures estimates)
     - +12.6
     - 0
     - +2.6 at FF
     - 0
     - 0 router markers
     - 22,711 core
   * - `025 <025_sram_check_derate.rst>`_ b
     - knn_top
     - rebuilt from synthesis on that partition, ECO stage with chain removal (none taken); quick timing run: setup, hold at SS and 3 slew pins open
     - -33.5
     - -62.6
     - -26.7 at SS (scan inputs into a partition); FF met
     - 0
     - 0 router markers
     - core 841.536 x 336.960 um
   * - `026 <026_top_post_route_round.rst>`_
     - knn_top
     - post-route ECO round timed with sign-off's extraction and reading; setup, data slew and shift hold met; whole run SIGNOFF FAIL, 26 checks pass (levels on its items, LVS, routing, power with the partitions); DRC 2 markers of M4.W.3 from the wider rule; hold at SS open
     - 0 (latch); +8.8 registers
     - 0
     - -26.96 at SS (``scan_in[39]`` into ``u_part7``); FF +2.6
     - 0
     - 0 router markers
     - core 841.536 x 336.960 um
   * - `027 <027_layout_rules.rst>`_
     - knn_part
     - rebuilt from synthesis in an empty build folder, another layout; whole run SIGNOFF OPEN, 29 checks pass, output hold at FF open; over the whole GDS no W.3 marker, 1,484 M3.S.2 and 15,260 M1 markers at short edges
     - +11.2
     - 0
     - -1.0 at FF (``mbist_fail[5]`` output)
     - 0
     - 0 router markers, 0 in sign-off's windows; 16,744 over the whole GDS (``make layout-rules``)
     - 22,711 core
   * - `027 <027_layout_rules.rst>`_ b
     - knn_top
     - rebuilt from synthesis on that partition; post-route round with the three-times wide-wire rule, its wires dropped before the edits, routed and streamed; no sign-off run
     - 0 in the round's own session (SS)
     - 
     - +12.9 at SS, +10.1 at FF in the round's own session
     - 0
     - 0 router markers; no W.3, 146,011 short-edge markers over the whole GDS
     - core 841.536 x 336.960 um
   * - `028 <028_one_layout_run.rst>`_ a
     - knn_part
     - flow with the M3 pad keep-outs and the post-route round, from synthesis in an empty build folder; hold check passes; whole run SIGNOFF FAIL on the static drop (VSS 1.03% against 0.8%); no W.3 or M2/M3 marker over the whole GDS
     - +9.8 (estimate)
     - 0
     - +4.5 at FF (``mbist_fail[9]``)
     - 0
     - 0 router markers, 0 in sign-off's windows; 15,284 M1 markers over the whole GDS
     - 22,711 core
   * - `028 <028_one_layout_run.rst>`_ b
     - knn_part
     - M5 straps every 2.7 um; hold check passes; whole run SIGNOFF PASS (30 checks, drop 0.22%); scan shift, read path and gate-level BIST pass on its netlist; no W.3 or M2/M3 marker over the whole GDS
     - +13.3
     - 0
     - +5.6 at FF (``mbist_fail[7]``)
     - 0
     - 0 router markers, 0 in sign-off's windows; 15,178 M1 markers over the whole GDS
     - 22,711 core
