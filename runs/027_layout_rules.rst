027: layout rules over the whole die, and both levels rebuilt
=============================================================

Runs: ``make part-abstract PART_CORES=14`` in an empty build folder (the
earlier one was gone), ``signoff run signoff/knn_part.toml -j 3`` (twice,
see below) and ``-j 2``, ``make layout-rules-part``, and ``make
build/flow/knn_top/eco/results/6_1_fill.odb TOP_CORES=12`` followed by
``make top-eco TOP_CORES=14`` once the ECO stage had started (the thread
count is not among the stamped inputs, so the stages already built stood).

Cause
-----

Run record 026's top broke M4.W.3 (an M4 width that is an even multiple of
the minimum) where the post-route round had widened three nets to twice the
minimum width, in the fifth of the windows that the deck ran on; the
widened segments elsewhere, on M5 too, went unread. Sign-off's DRC runs the flow's KLayout deck on
a fifth of the top's 2,975 windows of 10 um, and the deck looks for W.3 only
on shapes shorter than 481 nm along the wire.

The deck also codes the M1 to M3 spacing rules, whose minimum depends on the
lengths of both facing edges, so that they cannot fire at a line end:

.. code-block:: text

   m3.space(25.nm).polygons.not_interacting(m3.edges.with_length(36.nm..100.mm))

keeps a marker only where it touches no edge over 36 nm, and a line end
always touches its wire's long sides (DR62). The design rule manual's
M1 to M3 table gives 18 nm between edges over 36 nm (S.1), 25 nm from an
edge of at most 36 nm to a longer one (S.2), 27 nm between two edges of 24
to 36 nm (S.3), 31 nm where one edge is under 24 nm (S.4, S.5) and 20 nm
between corners (S.6).

Fix
---

* The post-route round's wide-wire rule is three times the minimum width on
  M4 to M7 (72 nm on M4 and M5, 96 nm on M6 and M7), the minimum on M1 to
  M3, and twice the spacing (``top_patch.tcl``).
* ``make layout-rules`` (``check_layout_rules.py``) measures W.3 on M4 to M7
  and S.1 to S.6 on M1 to M3 over the whole GDS of each level, by the whole
  lengths of the facing edges, and fails on any marker. ``make
  layout-rules-fails`` draws one fault of each kind beside clean neighbours
  and requires exactly those; CI runs it, and ``make signoff`` runs the
  check on both levels.

The rebuilt partition
---------------------

The partition, rebuilt from synthesis on 14 threads in 60 minutes, is not
run record 025's layout: its GDS hash, LEF (an obstruction edge at 126.689
against 126.083 um), Liberty views and scan chain map differ. Its views
replace the committed ones.

The partition's first whole run failed ``slack`` and ``rebuilt``: the rebuilt
views were not yet in build/views for the comparison. With its views
copied into views/ and build/views (``make views-part``, ``make views-part
VIEWS_OUT=build/views``) and its hold miss in ``signoff/pending``, the
third run gives **SIGNOFF OPEN**, 29 checks pass, ``record`` 19 of 19
within 2% of run 025's figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 025 (recorded)
     - Rebuild
   * - Setup, SS
     - +12.59 ps
     - +11.15 ps (``u_xbar/read_q[116]`` into an SRAM address pin, estimate)
   * - Hold, FF
     - +2.61 ps
     - -1.0 ps in shift, -0.8 ps in func and mbist (``u_mbist_engine/fail_q[5]`` to ``mbist_fail[5]``); register paths +9.62 ps
   * - Port skew, SS / clock slew, TT
     - 41.85 ps / 55.08 ps
     - 46.2 ps / 45.82 ps
   * - Data slew, SS
     - 296.8 ps
     - 299.0 ps (``u_xbar/_3012_/B2``), none over 320 ps
   * - Static drop VDD / VSS
     - 0.583% / 0.590%
     - 0.587% / 0.696%
   * - Power on the workload, TT
     - 64.59 mW
     - 64.61 mW
   * - Wire length
     - 264,193 um
     - 266,693 um
   * - DRC (50 of 247 windows), LVS, router markers
     - 0, pass, 0
     - 0, pass, 0

The output hold miss is left open: an ECO of the partition changes its
views, and the top's flow had already started on them. The scan shift
simulation, the SRAM read path check and the gate-level BIST were not run
on the rebuilt netlist.

On its GDS (``make layout-rules-part``, 75 s on two threads):

.. code-block:: text

   check_layout_rules: M1.S.2 8191 markers, first at (94.398, 99.829) space 24.0 nm < 25 nm, edges 180.0 and 31.0 nm
   check_layout_rules: M1.S.4 3003 markers, first at (176.810, 97.704) space 22.0 nm < 31 nm, edges 22.0 and 18.0 nm
   check_layout_rules: M1.S.5 1462 markers, first at (176.837, 97.684) space 25.0 nm < 31 nm, edges 27.0 and 9.0 nm
   check_layout_rules: M1.S.6 2604 markers, first at (101.070, 40.293) corner space 19.2 nm < 20 nm
   check_layout_rules: M3.S.2 1484 markers, first at (72.615, 65.340) space 21.0 nm < 25 nm, edges 10594.0 and 34.0 nm
   check_layout_rules: FAIL 16744 markers in 5 rules

No W.3 marker on M4 to M7, and none on M2. Every M3.S.2 marker is a signal
wire on M3 21 nm from the 34 nm end of a supply grid via pad: the grid's
M2 to M5 stacks put 90 x 34 nm M3 pads across the M3 tracks, and the
technology LEF gives the router an end-of-line rule only below 25 nm
(``ENDOFLINE 0.025``), so it keeps 18 nm from a 34 nm end. The M1 markers
touch M1 that the layout adds beyond the cells' own, which is the router's
V1 pads and the rails where they leave the cells (one marker read: a
``VIA_VIA12`` pad of 18 x 22 nm standing 4 nm beyond an ``AO21x2`` pin, 25
nm from the rail); they lie in classes that sign-off counts as broken by
stock blocks, and the check fails on them all the same. Not fixed in this run: the M3 rule needs the router
to keep 25 nm from edges of at most 36 nm on M2 and M3, and both levels
routed again.

The top
-------

The top's flow ran from synthesis on the rebuilt partition's views: the
flow's stages to the final report in 1 h 50 min on 12 threads, beside the
partition's sign-off runs, then the ECO stage on 14 threads in 68 minutes.

The post-route round crashed twice in its setup repair, at the first cell
swap, in the global router's net update:

.. code-block:: text

   PATCH: 0 slew repeaters, 2 nets widened
   [INFO RSZ-0094] Found 6 endpoints with setup violations.
   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
    4# odb::dbInst::swapMaster(odb::dbMaster*)
    5# rsz::BaseMove::replaceCell(sta::Instance*, sta::LibertyCell const*)
    6# rsz::SizeUpMove::doMove(sta::Path const*, float)

Run record 026's round had had no endpoint to size after taking hold
buffers off, and had crashed the same way on a pin swap before that, so
its sizing had never run. Plain ``swapMaster`` calls in short sessions on
the same database, with and without the router's layer settings and the
placement estimate, did not crash, and neither moving the router's layer
settings after the repairs nor setting the parasitics source to placement
before them helped (two starts). With the database's detailed routes
present, the repairs update the global router incrementally, which has no
routes of its own in this session. The round now drops every signal wire
before its edits (they were dropped after them before) and reads the
extraction again; the timing it reads is unchanged by the drop (SS setup
-13.67 ps and hold +12.88 ps before and after). On the third start the
setup repair sized its way to 0 ps at SS (the scan lockup latch's
borrowing), hold stayed at +12.88 ps at SS and +10.05 ps at FF, 3 delay
buffers went in for other modes' hold, and two nets (``net20086`` and
``net20131``, 195 um across ``u_part6``) took the wide-wire rule:

.. code-block:: text

   PATCH: slew at wire19288/A, the 195.3 um net net20086 crosses u_part6: wide-wire rule
   PATCH: slew at wire19986/A, the 194.8 um net net20131 crosses u_part6: wide-wire rule
   PATCH after the edits (changed nets estimated): SS setup 0.00 ps (scan_lockup_2_178/D),
     SS hold 14.12 ps, TT hold 11.09 ps, FF hold 10.05 ps
   PATCH: 50 nets changed, 0 more wires dropped

This start ran the round's route step by hand, with the make recipe's own
command, after ``make build/flow/knn_top/stamps/patch.sha`` had stamped the
changed script: the list sessions' inputs had not changed since the second
start wrote their lists. The detailed route went 397, 3, 0 violations in
its optimization passes and the round wrote its database at 70 minutes;
``make top-eco TOP_CORES=14`` then wrote the final report and the GDS.

.. image:: images/knn_top_routed_027.png
   :width: 100%

On that GDS (``make layout-rules-top``, 280 s on eight threads), counted
over the whole die, the partitions' eight copies included:

.. code-block:: text

   check_layout_rules: M1.S.2 69433 markers, first at (802.062, 177.340) space 18.0 nm < 25 nm, edges 180.0 and 11.0 nm
   check_layout_rules: M1.S.4 27828 markers, first at (657.436, 206.514) space 22.0 nm < 31 nm, edges 18.0 and 22.0 nm
   check_layout_rules: M1.S.5 13272 markers, first at (796.865, 232.256) space 25.0 nm < 31 nm, edges 9.0 and 27.0 nm
   check_layout_rules: M1.S.6 21951 markers, first at (810.306, 199.594) corner space 19.2 nm < 20 nm
   check_layout_rules: M3.S.2 13527 markers, first at (601.815, 69.660) space 21.0 nm < 25 nm, edges 34.0 and 63400.0 nm
   check_layout_rules: FAIL 146011 markers in 5 rules

No W.3 marker on M4 to M7 anywhere on the die, so the round's wide wires no
longer break it. Of the M3.S.2 markers, 11,872 are the partitions' (8 x
1,484) and 1,655 the top's own, of the same kind; of the M1 markers
122,080 are the partitions' and 10,404 the top's. Not run on the rebuilt
top: sign-off's DRC (default windows or ``--seed 1``), its timing and
every other sign-off check, the views, flat timing, the scan shift
simulation and the gate-level BIST; the session ended first. Three clock
delay pins over the slew limit (``knn_top_clock_delay_1609/A`` and two
more on ``net14207``, not a two-pin net) were left alone by the round;
their figures are not yet read from sign-off.
