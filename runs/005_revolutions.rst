005: knn_part placed after the revolution and point-number changes
=================================================================

Run: ``make part-place`` (NUM_CORES 6 for the last run, 8 for the two
before it) on the floorplan of run 002, constraints/knn_part.flow.sdc, after
the lanes learned to search only the newest revolution of a ring and the
rings began to number their points. Log of the last run:
build/flow/knn_part/logs/3_5_place_dp.log. The picture comes from ``make
part-image``, scaled to half size with ImageMagick.

.. image:: images/knn_part_placed_005.png

Runs
----

A run before these stopped at the floorplan, because the new ``order_error``
port belonged to no pin group. It now sits with the reset and BIST pins.

The first run loaded the lane's search bounds and the seam decision from the
query at the head of the partition queue in the cycle of the snapshot, as the
old bounds had been. The new bounds need the ring's newest azimuth, which
comes through the ring mux of the same query, so the path became queue head,
ring mux, three adders and two compares. Before repair it missed by 108.5 ps
on 420 endpoints, all of them lane bound registers::

       0* | ... |  -108.525 |    -5097.7 |   -29169.6 |    420 | g_engine\[0\].u_engine/g_lane\[1\].u_lane/wrap_q$_DFFE_PP_/D

The lane now takes the snapshot only, and loads the bounds from registers in
the first search step, which reads nothing. The seam test became one
subtraction and two compares against w and its complement.

The second run moved the worst path into the search step. The stale test
(an entry of the older revolution at or below the newest azimuth) was a third
12-bit compare whose result was combined after the window compare, and the
search step missed by 0.92 ps after detailed placement (19.3 ps before
repair). In the path report the lane part alone took 380 ps::

    g_engine[0].u_engine/g_lane[1].u_lane/_7520_/Y    249.17
    ...                                               (MAJ chain)
    g_engine[0].u_engine/g_lane[1].u_lane/_7538_/Y    582.15
    g_ring[0].u_ring_ram/u_sram/addr_in[2]            920.92   -0.92 (VIOLATED)

The lane now keeps a second set of bounds for entries of the older
revolution, which folds the stale test into the bounds, and a register picks
the set ahead of the compare, so the read data meets two compares as before.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 002 b
     - Run 005, second run
     - Run 005, last run
   * - Cells at synthesis
     - 55,835
     - 60,711
     - 62,558
   * - Setup WNS, SS, ideal clocks (ps)
     - +7.95
     - -0.92
     - +2.03
   * - Setup TNS (ps)
     - 0
     - -1.70
     - 0
   * - Search step slack (ps)
     - +28.2
     - -0.92
     - +9.29
   * - Hold WNS before the tree, FF (ps)
     - -11.67
     - -11.26
     - -11.21
   * - Design area, utilization
     - 14,356 um2, 52%
     - 14,941 um2, 52%
     - 15,147 um2, 53%
   * - SLVT share, placed
     - 29.1%
     - 
     - 27.3%

The worst path of the last run runs from the ``rst_n`` input (600 ps input
delay) into the ring controller's newest-azimuth registers. The search step
figure comes from ``report_checks -to */addr_in*`` on 3_place.odb with the
flow's slow libraries and placement parasitics.

The partition grew by 6,723 cells. The ring controller went from 1,999 to
4,460 cells, with the landing ring's next state worked out once and not once
a ring (the version with one copy a ring, in the run that stopped at the
floorplan, had 7,193). Each lane went from 4,894 to 5,319 cells, of which
about 300 are the second set of bounds. The sorter is unchanged.

The last run came before the ``order_error`` output got its output delay
in the partition constraints, so that one port was unconstrained in it. The
flow with the constraint has since been run through global placement only
(CI). Not run: clock tree, routing and every later stage. The search step has
9.29 ps of margin with ideal clocks. The specification's remedy, clocking the
read registers up to 150 ps early, is still unused.

Mutants
-------

``signoff run signoff/knn_top.toml --only mutants``, three runs on this RTL
as the bench grew:

.. list-table::
   :header-rows: 1

   * - Bench
     - All (bar 26 of 30)
     - Control (bar 14 of 20)
   * - sweeps played once
     - 26
     - 16
   * - sweeps in every partition
     - 27
     - 16
   * - sweeps with the end, seam and pre-emption cases (CI run)
     - 30
     - 16

The first two runs left four survivors in the new logic: the clear value of
one ring's revolution count (6), the held stale flag of a repeated read (23),
the test for the widening sides meeting (28) and the seam flag (107). The
bench, not the design, was changed. The sweeps case list gained queries on a
ring refilled after a core reset, seam-covered searches whose sides meet 128
entries apart, a left side that takes index 0 with an older point in the
window, and writes that pre-empt the read of a stale entry during widening.
Each of 6, 23 and 28, built by hand on the RTL, then failed the sweeps run.

Survivor 107 remains. It loads the inverse of the seam flag and then toggles
it every cycle, so the flag is right in the engine's own cycles and wrong in
the cycles between, where the next addresses are worked out. A shadow copy of
the correct lane logic in every lane, with the mutant in every lane, over all
twelve bench runs, saw no wrong address on a step where the lane goes on and
354 extra reads on steps where it finishes, whose data nothing uses. It
changes only the SRAM pins of an ending lane. The prover did not decide it
within its time. The other three survivors (two flush terms in lane valid
flags and the query-ready history after a BIST start) are those of run 003.

The test for survivor 23 depends on today's arbiter timing (a write
pre-empts an engine no earlier than 18 cycles after its start) and on the
SRAM model returning the overwritten word, which the untimed model cannot
check. The sweeps run now takes 81 us of simulated time.
