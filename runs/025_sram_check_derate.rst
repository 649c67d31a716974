025: SRAM setup and hold checks derated; both levels rebuilt
============================================================

Runs: ``make part-eco part-abstract PART_CORES=14`` from an empty build
folder (the machine's build folder was gone), ``make views-part`` into
``build/views`` and ``views/``, ``signoff run signoff/knn_part.toml --record
-j 3``, the partition's scan shift, read path and gate-level BIST on its
signed-off netlist, and ``make part-routed-report``.

Cause
-----

The specification (The search step) budgets the SRAM's setup from its
typical view with a 10% derate, 55 ps. Every constraint file derated the
SRAM with ``set_timing_derate -cell_delay``, which scales its clock-to-output
arcs only, so its setup and hold checks stayed at the typical view's 50 ps.
In an OpenSTA session with the kit's SS sequential Liberty and one flop into
``addr_in[0]``, ``-late -cell_check 1.10`` gives ``-55.0 library setup
time``. OpenSTA applies the early factor to hold checks: ``-early
-cell_check 0.90`` gives a hold of 45 ps, and ``-early -cell_check 1.10``
gives 55 ps.

Fix
---

The partition's four constraint files (``func``, ``mbist``, ``shift`` and the
flow's) and the flat timing additions carry ``set_timing_derate -late
-cell_check 1.10`` and ``-early -cell_check 1.10`` on ``fakeram_256x64``,
beside the delay derates. The flow's SDC files written after placement keep
both lines (``3_place.sdc``).

The partition
-------------

The changed flow SDC reran the partition from synthesis, on 14 threads
(``PART_CORES``, now the default): 54 minutes to the ECO's GDS and views.
Detailed routing ended with 0 violations. The ECO stage found no pin over a
limit at SS or FF and handed the routed database on without edits.

The same routed partition, ``func`` at SS and FF with the flow's SPEF, in an
own OpenSTA session, with and without the check derate:

.. code-block:: text

   with the check derate (55 ps)
    -55.00 1262.46   library setup time
             12.59   slack (MET)    u_ring_ctrl/_7505_ to g_ring[9]...u_sram/wd_in[17]
   without (50 ps)
    -50.00 1267.46   library setup time
             17.59   slack (MET)
   FF, worst hold at an SRAM input: 55.00 library hold time, 13.23 ps
                                    (50.00 without, 18.23 ps)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 024 (50 ps checks)
     - This build (55 ps checks)
   * - Setup at SS (sign-off, func and mbist)
     - +18.00 ps
     - +12.59 ps, ``u_ring_ctrl/_7505_`` into ``g_ring[9]`` ``wd_in[17]``
   * - Search step after the tree / routed (read registers into addresses)
     - +24.06 / +12.98 ps (run 009)
     - +22.67 / +12.91 ps
   * - Hold at FF (sign-off)
     - +6.37 ps
     - +2.61 ps, ``mbist_fail[5]`` output; registers +12.98 ps
   * - Clock slew at TT, port skew at SS
     - 59.92 ps, 29.9 ps
     - 55.08 ps, 41.85 ps
   * - Data slew, worst pin
     - 309.3 ps at FF
     - 296.8 ps at SS
   * - Drop VDD / VSS
     - 0.507% / 0.748%
     - 0.583% / 0.590%
   * - Power
     - 64.61 mW
     - 64.59 mW

Every figure that ends at an SRAM pin is an estimate, since
``fakeram_256x64`` has a typical view only.

``signoff run signoff/knn_part.toml --record -j 3`` (39 minutes):
**SIGNOFF PASS**, 29 checks passed; not applicable: frozen, antenna, levels,
faults, record. It recorded ``runs/signoff.csv``. On its netlist the scan
shift passes (4 chains, 4,378 flops), the SRAM read path check passes (640
of 640 bits) and fails on its bad copy, and the gate-level BIST passes its
11 runs in 5,125 cycles and rejects the swapped-bit copy and a 1,000-cycle
limit (``make scan-shift-part``, ``make read-path-part read-path-fails``,
``make bist-gate-part bist-gate-fails``).

The views' LEF changed only in the threshold-voltage layers' obstruction
(126.083 um high in place of 126.725 um); pins and the outline are as
before. The three Liberty views and the scan chain map changed.
