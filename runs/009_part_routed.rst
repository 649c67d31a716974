009: knn_part routed, signed off by level and mended by ECO
==========================================================

Runs: ``make part-gds part-abstract`` (8 threads), then ``signoff run
signoff/knn_part.toml`` (6 threads, the default folder
build/signoff/knn_part) on the routed database, and ``make part-eco``.
Logs: build/flow/knn_part/logs/, build/flow/knn_part/eco/logs/ and
build/signoff/knn_part.log. The pictures are the flow's final report images
at half size (ImageMagick).

.. image:: images/knn_part_routed.png

First routed run
----------------

The first run (macros abutted in each column, no setup margin before
routing) reached detailed routing with no global-route overflow, but five
M4 spacing markers stayed through 64 iterations, one at the top pin of each
lower SRAM::

    violation type: Metal Spacing
      srcs: net:ram_data\[0\] inst:g_ring\[1\].u_ring_ram/u_sram
      bbox = (18.8560, 83.2800) - (18.8800, 83.3280) on Layer M4

``rd_out[0]`` sits at the top of the macro, and the wire that leaves it came
within spacing of the obstruction of the macro stacked above. Sign-off on
that database (structure, logic, timing, layout and decks) also failed
setup by 16.87 ps on 15 endpoints in ``func`` and ``mbist`` at SS, all in
the lane's distance datapath behind the crossbar. Global routing had left
it at +0.08 ps after repair.

The lower macro of each column now stands 2.16 um below the upper one,
and repair before detailed routing keeps 20 ps of setup margin
(``SETUP_SLACK_MARGIN``).

Second routed run
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed
     - After the tree
     - Global route
     - Routed (sign-off)
   * - Setup WNS at SS (ps)
     - +0.40 (ideal clocks)
     - +20.28
     - +20.28
     - +12.98
   * - Search step (ps)
     - 
     - +24.06
     - 
     - +12.98
   * - Hold WNS (ps)
     - -10.01 (ideal clocks)
     - +5.80
     - +10.04
     - +1.20 at FF
   * - Hold buffers
     - 
     - 1,262
     - 
     - 1,308
   * - Overflow / DRC
     - 
     - 
     - 0
     - 0 router, 0 DRC
   * - Utilization
     - 52%
     - 
     - 
     - 53.8%

The worst routed setup path is the search step, from a read register to
ring 9's address pins. The partition has 38,406 placed cells, 264,210 um of
signal wire (M3 94,799 um, M2 66,264 um, M4 60,775 um) and a clock
insertion delay of 332 ps at SS with 93.6 ps of skew. Detailed routing took
27 minutes on 8 threads and 16.6 GB.

Sign-off
--------

The whole ``signoff run`` on the second run passed 25 checks, among them
``slack`` (54 of 54 items), ``routing``, ``drc``, ``lvs``, ``ir`` (0.61%
against the partition's 0.8%), ``power`` (65.7 mW on the workload),
``gatesim`` (24 of 24), ``equiv``, ``rtl``, ``crossings``, ``coverage``
(99.6% of lines, 98.2% of branches) and ``mutants`` (90% and 80% on the
partition's own draw). It failed three:

* ``clocks``: 13 of 4,420 clock pins over the kit's 60 ps slew at TT, worst
  66.955 ps at ``u_ring_ctrl/entry_q[3][22]``.
* ``electrical``: 19 pins over the Liberty slew limit of 320 ps at SS and 47
  at FF, worst 337.7 ps at FF on ``u_xbar/_3023_/A2``, all behind two
  ``BUFx10`` drivers of the crossbar's and the ring controller's selects.
* ``record``: runs/signoff.csv had no row yet.

ECO
---

The resizer's own repair finds none of these pins on the routed database,
because it estimates the nets it works on from placement (one attempt
repaired nothing). The ECO stage (``flow/scripts/part_eco.tcl``) therefore
takes the drivers from the extracted timing: the drivers of pins over a
Liberty limit at SS or FF, and, from a session with only the typical corner
loaded, the drivers of clock pins over 60 ps. It upsizes each by one step of
its family and threshold voltage, legalizes, drops the wires of every net
whose pins changed or moved, and routes those nets again. On the second
run it upsized the two ``BUFx10`` to ``BUFx12`` and eleven clock leaf
buffers from ``BUFx8`` to ``BUFx10``, ten of them the leaves that carry the
SRAM clocks (80 to 98 ps at TT, which the sign-off check leaves out at
macro pins), and routed 43 nets again.

What failed or went unchecked
-----------------------------

* The sign-off figures above are from the second run before the ECO. A
  check of the ECO's result in OpenSTA (ORFS parasitics, one corner a
  session) found no pin over a data limit, but hold at FF fell to -10.6 ps
  and setup at SS to +9.31 ps, because the upsized leaves move their flops'
  clock edges. That database was not signed off.
* The third run, from synthesis with the port hold budgets derived from
  the placed top (run record 011) and the tree clustered at 20 sinks within
  50 um, routed with no violation (ORFS final report +24.64 ps setup,
  -2.51 ps hold from one SPEF with both corners loaded) and 1,757 hold
  buffers after the tree. Its ECO upsized one data driver and two clock
  leaves (6 clock pins over 60 ps at TT, worst 64.64 ps), and detailed
  routing then stopped twice on DRT-1231, pins without an access point
  (``distance_q[7]/SE`` and ``slot2_q[0]/SI`` of two lanes) on nets the ECO
  had not touched. The ECO now retries after dropping those nets' wires,
  but the router's error lines do not reach the log that the retry reads, so
  the retry has not worked yet. The third run has no ECO'd database, views
  or sign-off. This is the next work, together with hold repair after the
  clock leaves are upsized.
* The first ECO attempts read the ORFS SPEF with repair_design and found
  no violation; they were stopped.
* Power and IR drop rest on the SRAM's typical view and 3 mW a macro.
