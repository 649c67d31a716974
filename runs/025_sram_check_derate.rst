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

The top
-------

Runs: ``make top-final TOP_CORES=12`` from synthesis on the new partition
views (95 minutes, detailed route 53 minutes, 0 violations), ``make top-eco
TOP_CORES=12`` (79 minutes with its final report and GDS), the top's views
(``make views-top``, into ``build/views`` and ``views/``), the quick timing
run ``signoff run signoff/knn_top.toml --only timing,crossings -j 6 --out
build/signoff/knn_top_quick``, the whole run ``signoff run
signoff/knn_top.toml -j 10``, flat timing (``make checks``), scan shift and
gate-level BIST on the routed netlists.

Before the ECO stage, a diagnosis session on the flow's routed top (flow's
SPEF, both corners) read setup -129.6 ps at the dispatch head gate's enable
(``qry_valid`` through the OA22 ``u_dispatch/_19547_``, 134 um from the gate,
82.1 ps of cell delay into 22.7 fF), -43.4 ps at the ingress head gate's
enable, and up to -14.8 ps on ``u_ingress/head_point`` registers. The ECO's
first session then moved both enable drivers onto their gates (the ingress
one with its repeater ``place10045`` taken out), put one buffer above the
dispatch head gate, took 73 hold buffers off the worst paths of 79
endpoints under the 15 ps setup margin, split one 33-register leaf,
repaired slew with 78 buffers on 54 nets and hold with 18 buffers; the
shift session added 6 hold buffers. The new chain removal found two chains
of single-load repeaters on failing paths, 235 um and 737 um from driver to
load, and took neither out. The route went 10,367, 762, 374, 5, 2, 2, 0
violations; 33,558 nets kept the flow's guides.

The routed top after the ECO (``flow/scripts/top_image.tcl``):

.. image:: images/knn_top_routed_025.png

Quick timing run on the ECO's database:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 024
     - This build
   * - Setup at SS, func and mbist
     - -29.2 ps, 4 endpoints (``u_mbist_ctrl/flush``)
     - -33.5 ps, 2 endpoints (``res_ready`` into ``u_collect/spare_valid``)
   * - Setup at TT / FF
     - met
     - +14.5 / +41.2 ps
   * - Hold at SS / TT, func and mbist
     - -35.7 / -14.2 ps (``scan_in[36]`` into ``u_part7``)
     - -26.7 / -12.0 ps (``scan_in[39]`` into ``u_part7/scan_in[3]``), 5 endpoints at SS
   * - Hold at FF, func and mbist
     - +3.5 ps
     - +3.6 ps
   * - Hold in shift, SS / TT / FF
     - -12.0 ps at SS (``hwrite``)
     - -8.0 / -0.5 / -0.2 ps (``scan_in[1]``, ``qry_data[85]``)
   * - Data slew over 320 ps
     - 2 pins, 336.7 ps
     - 3 pins at SS, ``wire13887/A`` 387.4 ps
   * - Clock slew at TT, port skew at SS
     - 40.0 ps, 48.4 ps
     - 52.1 ps, 37.7 ps

The setup miss: ``res_ready`` reaches ``u_collect/spare_valid`` through nine
hold buffers, six of them (``hold21530`` to ``hold21535``) from the ECO's
hold repair, 190 ps in all at SS:

.. code-block:: text

    0.5000    1.3540 ^ input external delay
    0.0037    1.3577 ^ res_ready (in)
    0.0325    1.3903 ^ hold21534/Y (BUFx2_ASAP7_75t_R)
    ...
    0.0316    1.7472 v u_collect/_10733_/Y (AND2x2_ASAP7_75t_R)
                         -0.0335   slack (VIOLATED)

The hold misses are scan inputs wired through their input buffer straight
into ``u_part7`` (the partition's hold time at ``scan_in[3]`` is 174.7 ps at
SS). The ECO's hold repair had left at least 10 ps in its own session before
its route. Own OpenSTA sessions on the ECO's routed database with the flow's
SPEF and constraints read that path at -9.5 ps with both corners loaded and
-5.4 ps with the slow corner alone, and they time the ports from other
reference registers than sign-off (``scan_lockup_6_574`` and
``u_dispatch/g_queue[5].read_pointer[0]``, sign-off the latter). The rest,
17 to 21 ps, lies between the flow's SPEF and constraints and sign-off's,
and is not yet split.

The slew pins are scan-out repeaters about 200 um from BUFx16f repeaters
that the ECO's slew repair placed on placement estimates (``wire21295`` at
x = 199.6 um drives ``wire13887`` at x = 395.0 um), so the estimate with 40%
in hand let through a wire that reads 387.4 ps extracted.

Flat timing (``make checks PART_RUN=build/signoff/knn_part
TOP_RUN=build/signoff/knn_top_quick``, sign-off parasitics of both levels):

.. list-table::
   :header-rows: 1

   * - Class
     - Run 024
     - This build
   * - Setup at SS, top
     - -29.25 ps (flush)
     - -123.29 ps, 8 endpoints (``res_ready`` into ``u_collect/spare_valid``)
   * - Setup at SS, partition to top / top to partition
     - +2.36 / +62.54 ps
     - +17.26 / +35.96 ps
   * - Setup at SS, partition / its SRAM paths (estimate)
     - not listed
     - +26.91 / +12.59 ps
   * - Hold at FF, top to partition
     - met
     - -8.17 ps, 1 endpoint (``g_part_reset[7].retimed_rst_n`` into ``u_part7/reset_n``)
   * - Hold at FF, partition registers / SRAM paths (estimate)
     - +14.56 / +14.92 ps
     - +13.26 / +13.23 ps
   * - Shift hold at FF, top
     - -4.01 ps
     - +8.66 ps
   * - Partitions' mean insertion minus the top's, SS / FF
     - +100.77 / +19.12 ps
     - +104.00 / +21.92 ps

The flat sessions count port budgets from both levels' mean arrival, which
lies later than the top's registers alone, so the ``res_ready`` path reads
worse there than in sign-off. The SLVT share of both levels is 19.07%, and
the BIST map finds every macro on its own fail bit (80 of 80).

Scan shift on the routed netlists passes (40 chains, 41,391 flops, 108
lockup latches in the top's chains), and the gate-level BIST over AHB-Lite
passes its clean and 10 fault runs in 5,141 cycles and rejects the
swapped-bit copy and a 1,000-cycle limit.

The whole run ``signoff run signoff/knn_top.toml -j 8`` (65 minutes; a
first start at ``-j 10`` beside flat timing, scan and BIST was killed by the
kernel's out-of-memory killer after 3 minutes): **SIGNOFF FAIL**, 27 checks
passed (DRC with no marker, LVS, clocks, routing, crossings, ir, gatesim,
mutants and the rest); open ``slack`` and ``electrical``; failed ``levels``
and ``record``:

.. code-block:: text

   FAIL  levels       0 of 1 items passed
         fail knn_part: no run of its own has judged this GDS
   FAIL  record       17 of 20 items passed
         fail hold_slack_ns: -0.026703, recorded as -0.002247 (within 0.02)
         fail power_mw: 6.6532, recorded as 523.77 (within 10.5)
         fail setup_slack_ns: -0.033471, recorded as -0.005959 (within 0.02)

``make views-part``, run after the partition's build, found the input hash
of the partition's ECO stage changed and ran the ECO stage and its final
report again (``stamps/eco.sha`` rewritten at 20:16, the final database,
DEF, netlist and SPEF at 20:18, after the build had ended), but not the
GDS, which that target does not need. Which input's hash changed was not
read. The partition's whole run then judged the GDS of
the first build, and ``make top-eco`` wrote the GDS again from the new
database, so the file that the top's ``levels`` check names is one that no
partition run has judged. Without it the top's power and drop leave the
partitions out: 6.65 mW, 0.431% VDD, 0.466% VSS (run 024, with them:
523.7 mW, 1.309% and 1.248%). The partition's whole run has to run again on
the current GDS before the top's.

Not run: an ECO round on the routed database for these misses; it is the
next step (hold and setup repair after the route, a wire length limit on
the slew repair).
