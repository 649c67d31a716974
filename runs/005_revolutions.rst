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

Not run: clock tree, routing and every later stage. The search step has
9.29 ps of margin with ideal clocks. The specification's remedy, clocking the
read registers up to 150 ps early, is still unused.

Mutants
-------

``signoff run signoff/knn_top.toml --only mutants -j 12`` on this RTL, with
the sweeps run played in every partition: 27 of 30 caught over all modules
(bar 26) and 16 of 20 in control logic (bar 14), in 846 s. A run before the
sweeps run moved to every partition caught 26 of 30 and 16 of 20. Survivors
in the new logic::

    survivor 6 (all): rtl/knn_ring_ctrl.v:169: bit 4 of a constant inverted in
      'if (!rst_n || clear) begin', in the logic of u_part3.u_ring_ctrl.g_ring[8].span_q
    survivor 23 (all): rtl/knn_lane.v:197: u_part4.g_engine[1].u_engine.g_lane[0].u_lane.below_q
      stuck at 0 in 'hold ? below_q : ...'
    survivor 28 (all): rtl/knn_lane.v:151: ...g_lane[0].u_lane.right_q[7] inverted in 'right_q != left_q'
    survivor 107 (control): rtl/knn_lane.v:265: the value after 'if ((phase_q == SEARCH) &&
      (bit_q == 4'd8)) begin' inverted, in the logic of ...g_lane[1].u_lane.seam_q

Survivor 107 loads the inverse of the seam flag and then toggles it every
cycle, so the flag is right in the engine's own cycles and wrong in the
cycles between, where the next addresses are worked out. The same change
made in every lane at once passed the sweeps, edge, burst and rows runs, so
it shows a gap in the bench: no checked query has a widening side that
reaches the end of the searched entries while still inside the window, with
the entry beyond it also inside. The other survivors in older logic (two
flush terms in lane valid flags, the query-ready history after a BIST start)
are those of run 003.
