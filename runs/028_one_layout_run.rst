028: the layout mends laid out, and the partition's grid
=======================================================

Runs: on the flow of commit bbe52eb (the flow of 5077e7f, with the hold
check's stamp), ``make top-eco PART_CORES=14 TOP_CORES=11`` in an empty
build folder (the earlier one was gone); on the partition it wrote, ``make
hold-check-part HOLD_CHECK_JOBS=2``, ``make views-part`` (into views/ and
build/views), ``make signoff-part SIGNOFF_CORES=4`` (the whole run),
``make layout-rules-part``, ``make scan-shift-part``, ``make
signoff-read-path`` and ``make bist-gate-part``, the last three on the
netlist that sign-off wrote. The top's flow was stopped in its detailed
route once the partition's sign-off had failed its static drop. On the
flow of commit 5852261 (the partition's grid), the same ``make top-eco``
again: see `Partition b`_ and `The top`_.

The hold check fails on a bad input
-----------------------------------

Before this build, ``make hold-check-part`` ran on run record 027's partition (its ECO stage's database, which sign-off
had read at -1.0 ps in shift and -0.8 ps in func and mbist). It failed at
FF, on ``mbist_fail[5]``: -0.79 ps in func and mbist, -1.01 ps in shift,
and passed at SS (+38.86 ps) and TT (+23.80 ps). So the check fails where
sign-off does, within 0.2 ps. Its logs were lost with that build
folder; the FF figures stand in the commit message of 5077e7f.

Partition a (flow of bbe52eb)
-----------------------------

Synthesis to the ECO stage in 46 minutes on 14 threads; detailed route
0 violations in 20 minutes; the ECO stage found no pin over a limit and
handed the database on. The post-route round, timed with sign-off's
extraction (lines shortened):

.. code-block:: text

   PATCH start: SS setup 14.61 ps (g_ring[9].u_ring_ram/u_sram/addr_in[4]), ..., FF hold 1.54 ps (mbist_fail[5])
   [INFO RSZ-0032] Inserted 2 hold buffers.
   PATCH after the hold repair (changed nets estimated): ... FF hold 3.05 ps (mbist_fail[9])
   PATCH: 4 nets changed, 0 more wires dropped

and routed every wire again to 0 violations.

``make hold-check-part`` on the round's database: **PASS** in all nine
modes and corners; hold +4.49 ps at FF (``mbist_fail[9]``), +32.64 ps at
SS, +21.07 ps at TT; setup +9.75 ps at SS (into an SRAM address pin, an
estimate).

``make layout-rules-part`` on its GDS: no W.3 marker on M4 to M7 and no
marker on M2 or M3, so the pad keep-outs cleared the 1,484 M3.S.2 markers of
run record 027. Left: 15,284 M1 markers (M1.S.2 8,112, S.4 3,126, S.5 1,529,
S.6 2,517) around the router's V1 pads beyond the cells' pins, classes that
sign-off counts as broken by stock blocks; the check fails on them.

.. image:: images/knn_part_routed_028a.png
   :width: 100%

Its whole run (``signoff run signoff/knn_part.toml -j 4``, 29 minutes):
**SIGNOFF FAIL**, 28 checks pass, ``record`` 19 of 19. Failed:

- ``ir``: static drop on VSS 1.0253% (7.18 mV) against 0.8%, at
  ``clknet_leaf_1_core_clk_regs_sram_buffer`` (28.242, 42.12); VDD 0.590%
  at the same buffer.
- ``slack``: only the pending row ``knn_part:slack``, under which nothing
  fails any more. Every timing item passes: setup +9.75 ps at SS
  (``u_xbar/read_q[181]`` into ``g_ring[9]``'s ``addr_in[4]``, estimate),
  output hold +4.49 ps at FF (``mbist_fail[9]``), register hold +10.94 ps
  at FF.

Other figures: port skew 28.76 ps at SS, clock slew 48.61 ps at TT, data
slew 312.1 ps at SS with no pin over 320 ps, power 64.59 mW, wire length
269,030 um, DRC (50 of 247 windows) 0, LVS pass, routing 0 violations,
mutants 27 of 30 and 16 of 20.

On the netlist that sign-off wrote: the scan shift simulation passes (4
chains, 4,378 flops, 42 lockup latches), the SRAM read path check passes
(640 of 640 bits, 0 buffers) and fails on its bad copy, and the gate-level
BIST passes (clean and 10 fault runs, 5,125 cycles).

Cause of the drop: the rows stop at the SRAMs' 2 um halos, so the M1 and M2
rails between two SRAM columns (here 20.9 to 28.84 um, between ``g_ring[1]``
and ``g_ring[2]``) are fed from one side of each strap only, and the core
grid put one M5 strap a net every 5.4 um: this segment's only VSS strap
stands at x = 24.0 um. The tree's BUFx8 that drives the SRAM clocks sat
at the segment's east end, 4.2 um from it; the voltage along the rail rose
linearly from 3.97 mV at x = 25.7 um to 7.18 mV at the buffer. Run record
027's partition read 0.696% with the same grid, where no such cell sat at a
rail's end. Mend (commit 5852261): M5 straps every 2.7 um a net in the
core grid, so that no point of a rail is more than 2.7 um from a strap of
its net.

Partition b (flow of 5852261)
-----------------------------

The same ``make top-eco PART_CORES=14 TOP_CORES=11`` from the partition's
floorplan on (its synthesis stood), 88 minutes to the views. Global route
had no overflow (M5 6.4% used); detailed route 0 violations in 18 minutes.
The ECO stage found 5 pins over a limit at SS or FF, upsized one driver
(``u_xbar/_1980_``, INVx1 to INVx2) and routed every signal net again with
the keep-outs over 40,176 supply pads on M3 (20,218 with the old grid), to
0 violations. The post-route round started at
SS setup +1.59 ps (``u_ring_ctrl/g_ring[3].first_q[2]``) and FF hold
+5.65 ps (``mbist_fail[7]``), sized setup to +16.47 ps (estimate), put in
one hold buffer for another mode's list, changed 4 nets and routed every
wire again to 0 violations.

.. image:: images/knn_part_routed_028b.png
   :width: 100%

``make hold-check-part``: **PASS** in all nine modes and corners; hold
+5.63 ps at FF (``mbist_fail[7]``), +27.58 ps at SS, +21.13 ps at TT;
setup +13.35 ps at SS.

``make layout-rules-part``: no W.3 marker on M4 to M7, no marker on M2 or
M3. M1: 15,178 markers (M1.S.2 8,078, S.4 3,001, S.5 1,490, S.6 2,609), all
in classes that sign-off counts as broken by stock blocks; the check fails
on them (listed miss).

Its whole run (``make signoff-part SIGNOFF_CORES=4``, 29 minutes, with no
``knn_part`` row in ``signoff/pending``): **SIGNOFF PASS**, 30 checks pass,
``record`` 19 of 19 within 2% of run record 025's recorded figures (not
recorded again).

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition a
     - Partition b
   * - Setup, SS
     - +9.75 ps (into an SRAM address pin, estimate)
     - +13.35 ps (``u_ring_ctrl/entry_q[2][64]`` to ``g_ring[8].first_q[2]``)
   * - Hold, FF
     - +4.49 ps (``mbist_fail[9]``)
     - +5.63 ps (``mbist_fail[7]``); register paths +13.18 ps
   * - Static drop VDD / VSS
     - 0.590% / 1.025%
     - 0.217% / 0.217% (at ``g_ring[7]``'s SRAM)
   * - Port skew, SS / clock slew, TT
     - 28.76 ps / 48.61 ps
     - 48.57 ps (at most 50) / 47.04 ps
   * - Data slew, SS
     - 312.1 ps
     - 318.2 ps, no pin over 320 ps
   * - Power on the workload, TT
     - 64.59 mW
     - 64.59 mW
   * - Wire length
     - 269,030 um
     - 265,223 um
   * - DRC (50 of 247 windows), LVS, router markers
     - 0, pass, 0
     - 0, pass, 0 (25,458 markers in 16 stock classes, not judged; 12,288
       of them V4.M5.AUX.2 and 5,802 V2.M3.AUX.2 at the grid's via stacks)
   * - Mutants, all / control
     - 27 of 30 / 16 of 20
     - 27 of 30 / 16 of 20

On the netlist that sign-off wrote: scan shift passes (4 chains, 4,378
flops), the read path check passes (640 of 640 bits) and fails on its bad
copy, and the gate-level BIST passes (clean and 10 fault runs, 5,125
cycles). Its views replace the committed partition views (``make
views-part``, into views/ and build/views); the LEF's obstruction edge
moved from 126.689 to 126.131 um, the pins are unchanged.

The top
-------

On partition a, the top's flow ran from synthesis to its detailed route
(first pass 11,794 violations) and was stopped when that partition failed
its drop. On partition b it started again from synthesis: global route
without overflow, detailed route from 11,610 violations after the first
pass to 0 in 58 minutes on 11 threads; it was in its final report stage
when this record was written, and its ECO stage, its
post-route round, ``make hold-check-top``, ``make layout-rules-top``, its
sign-off, flat timing, scan and BIST were not run. The committed top views
remain run record 026's build on run record 025's partition.
