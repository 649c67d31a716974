024: partition net split to SIGNOFF PASS; top rebuilt with the tree and ECO fixes
==================================================================================

Runs: the partition's ECO stage again on the release build's routed
partition (run record 023) with commit a7622be, its views, and two whole
runs ``signoff run signoff/knn_part.toml --record -j 7``; then the top's
flow from synthesis on those views (``make top-eco TOP_CORES=8``), in the
same build folder as run record 023, with the tree and ECO changes of the
same commit.

Changes, and why (commit a7622be)
---------------------------------

* Partition ECO: a data net over a slew limit with more than 32 loads
  (``KNN_ECO_SPLIT_LOADS``) is split into groups of at most that many
  loads along the longer side of its loads' box; the group nearest the
  driver stays on it, and each other group gets a copy of the driver at
  the group's centre. Run record 023's miss was the wire's (323.6 ps at FF
  with BUFx12, 318.3 ps with BUFx24), so upsizing could not cure it (DR52).
* Top tree stage: a register leaf within the 50 um leaf span whose tree
  buffer (``clkbuf_*``) stands more than the span from its sinks' centre
  gets that buffer moved onto the centre. The release build's worst clock
  pins (77.4 ps at TT against 60 ps) hung on a BUFx24 100 um east of its
  nine registers, whose spread was only 10 um, so the wide-leaf split did
  not see it (DR54).
* Top ECO: the enable of a clock gate that misses setup is followed back
  through the repeaters that feed only it; they are taken out and the logic
  cell moves onto the gate. In the release build the move took a repeater
  and the enable got worse, -27.0 to -48.9 ps (DR51). Before the setup
  repair, hold buffers come off the worst path of each endpoint under the
  15 ps setup margin while the hold slack through each, less its delay at
  FF, keeps 15 ps; and hold is repaired keeping the 15 ps setup margin in
  place of none. The release build's ECO had put hold buffers on
  ``res_ready`` ahead of the collector, whose gate enable and stream
  registers then missed setup by up to 28.5 ps with 40 ps of hold slack
  left at FF (DR55).

Before the top's flow ran, the ECO changes were tried in test sessions on
the release build's routed top (5_2_route.odb with the flow's SPEF, the
ECO's first session cut short; not a flow run): the head gate's OA22
moved 139.9 um with both repeaters taken out, and the enable went from
-27.0 to +49.8 ps on those parasitics; the hold buffer step found no
endpoint to help there, since the res_ready misses of the release build
came from the ECO's own hold repair. On the release build's tree the leaf
rule moves 3 buffers, among them the ingress leaf's.

The partition
-------------

The ECO stage reran alone (its inputs' hashes: only the script and
``KNN_ECO_SPLIT_LOADS`` changed): 12 pins over a limit at SS or FF, all on
net4629; the net was split in three (``knn_eco_split_1`` and
``knn_eco_split_2``, copies of ``place4630``, BUFx10), no driver upsized,
and every signal net routed again (27 minutes on 8 threads); final report,
GDS and views in 47 minutes from the start. The views' LEF, SDC files and
pin list came out equal; the three Liberty views changed.

The first whole run failed only on the pending row that the fix had made
stale (``electrical``: nothing fails under ``knn_part:electrical``); the
row went out, and ``signoff run signoff/knn_part.toml --record -j 7``
gave **SIGNOFF PASS**, 29 checks passed, and wrote runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release build (run record 023)
     - After the split (this run, recorded)
   * - Verdict
     - SIGNOFF FAIL (``electrical``)
     - SIGNOFF PASS
   * - Setup, SS
     - +15.27 ps
     - +18.00 ps (``u_ring_ctrl`` into an SRAM write data pin)
   * - Hold, FF
     - +6.95 ps
     - +6.37 ps (``mbist_fail[9]`` output)
   * - Data slew, worst
     - 323.6 ps at FF, 7 pins over 320 ps
     - 309.3 ps at FF (``g_engine[0].u_engine/_3549_/A``), none over
   * - Clock slew at TT
     - 59.55 ps
     - 59.92 ps (limit 60 ps)
   * - Port skew at SS
     - 30.3 ps
     - 29.9 ps
   * - Static drop VDD / VSS
     - 0.507% / 0.746%
     - 0.507% / 0.748% (limit 0.8%)
   * - Power on the workload, TT
     - 64.61 mW
     - 64.61 mW
   * - Placed cells / cell area
     - 41,247 / 5,292.29 um2
     - 41,249 / 5,292.67 um2
   * - Wire length
     - 267,825 um
     - 267,890 um

The clock slew passes with 0.08 ps in hand: the split did not touch the
tree, and the worst clock pin moved from 59.55 to 59.92 ps with the new
route of the signal nets beside it. It is the partition's thinnest margin.

On the signed-off netlist: scan shift passes (4 chains, 4,378 flops,
``make scan-shift-part``), the SRAM read path check passes (640 of 640
bits) and fails on its bad copy (``make read-path-part read-path-fails``),
and the gate-level BIST passes its 11 runs in 5,125 cycles and rejects the
swapped-bit copy and a 1,000-cycle limit (``make bist-gate-part
bist-gate-fails``).

The top
-------

``make top-eco TOP_CORES=8`` ran the top from synthesis on the new
partition views (their Liberty views changed, so every stage's inputs
did), in the build folder of run record 023: synthesis to the placed
database in 9 minutes, the tree stage 5 minutes, global route 19 minutes,
detailed route 87 minutes (11,044 violations after the first pass, 0 at
the end), final report 19 minutes.

* Tree stage: 21 leaves wider than 50 um split with 29 copies of their
  buffers, and 3 leaf buffers moved onto their sinks. On the flow's routed
  top, at TT with the flow's SPEF (an own query of every register clock
  pin, not sign-off), the worst clock pin reads 60.02 ps (2 pins over
  60 ps), on the 33-register leaf of ``u_dispatch/g_queue[2].out_clock``
  that the ECO stage splits; the ingress leaf of run record 023 is no
  longer among the five worst.
* After the global route's repair the worst setup at SS on the
  global route's estimates was -85.9 ps, at the dispatch head gate's
  enable; the flow's final report read -61.5 ps there (``qry_valid`` into
  ``u_dispatch/u_head_gate/u_icg``), and -27.9 ps and less at three other
  gates' enables from ``u_mbist_ctrl/flush``.

The ECO stage's first session (SPEF of the flow's route): setup -75.0 ps,
hold -13.6 ps. Its edits: two buffers above the ingress head gate (70 of
71 registers port registers, 41.9 ps before the mean at SS); the head
gate's enable logic (``u_dispatch/_19547_``, an OA22x2, no repeater
between it and the gate in this build) moved 140.3 um onto the gate; no
hold buffer met the rule for removal on the worst paths of the 15
endpoints under 15 ps; one leaf of 33 registers split (17 on the copy);
slew repair 53 buffers on 38 nets; setup repair resized 33 cells; hold
repair with the 15 ps setup margin inserted 27 buffers (run record 023:
192), and 8 more in the shift session. The session's last estimate read
-95.3 ps at the head gate's enable: the moved OA22 now drives the gate
directly, but two of its inputs come from an AND3 and a BUFx2 that stood
beside it, 140 um away.

Test sessions on this build's routed top while the ECO routed (own
sessions, every net estimated from placement, not the flow): with the OA22
at 0, 1/4, 2/4, 3/4 and all of the way to the gate the enable read -219.8,
-204.3, -215.7, -234.1 and -258.2 ps. Those estimates lie far below the
extracted -75.0 ps for the same placement, but they order the places: the
gate is the worst of them, and the best gains about 15 ps. The flow's
report shows why: the OA22x2 drives 27.5 fF over 140 um (124 ps of slew,
63.6 ps of cell delay and 38.7 ps of wire into the enable), and the gate's
clock pin sits about 290 ps ahead of the mean port register clock at SS,
since three to five tree levels and the balance's delay buffers hang below
it. Neither moving the logic nor sizing closes that; a buffered enable wire
and a shallower tree below the head gate are the next candidates. The
stage was not restarted with the trial placement.

After the stage the flow's final report read -29.3 ps at SS, on
``u_mbist_ctrl/flush`` into gate enables, and -10.9 ps at the head gate's
enable, from the same register; ``qry_valid`` was no longer among the
worst paths.

``signoff run signoff/knn_top.toml --only timing,crossings -j 7 --out
build/signoff/knn_top_quick`` (7 minutes) on the ECO's database:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.0 (run record 023)
     - This build
   * - Setup, func and mbist, SS
     - -48.9 ps, 6 endpoints (``qry_valid`` into the head gate, ``res_ready`` into the collector)
     - -29.2 ps, 4 endpoints: ``u_mbist_ctrl/flush`` into ``u_dispatch/g_queue[4].u_out_gate``, ``g_queue[3]`` and the head gate (-10.9 ps)
   * - ``res_ready`` into the collector, SS
     - -28.5 ps (output gate), -10.4 ps (stream registers)
     - +55.7 ps, +82.7 ps
   * - Hold
     - met in every mode (+9.1 ps at FF)
     - FF met (+3.5 ps); SS -35.7 ps and TT -14.2 ps in func and mbist (``scan_in[36]`` into ``u_part7/scan_in[0]``, 3 endpoints); shift SS -12.0 ps (``hwrite`` into ``u_regs/read_id``, 3)
   * - Clock slew, TT
     - 77.4 ps, 25 pins
     - 40.0 ps, none over
   * - Port skew, SS
     - 39.5 ps
     - 48.4 ps (limit 50)
   * - Data slew
     - none over (304.9 ps)
     - 2 pins over 320 ps: ``wire21242/A`` 336.7 ps at SS, ``wire21963/A`` 331.5 ps

``crossings`` passes. The flush path (DR56): from the flush register six
BUFx12f placement buffers, then five BUFx6f rebuffer cells in series with
one load each (about 75 ps), then the OR tree of the dispatch gates'
enables. The hold misses at SS (DR57) and the two slew pins (DR58) are new
in this build; their causes were not read in this session.

The views of this build (the top's three Liberty views, its scan chain
map and the manifest changed; the LEF, SDC files, pin list and BIST map
came out equal) were copied into views/. In signoff/pending the clocks row
went (it passes), the levels row went (the partition's own run now gives
SIGNOFF PASS on its GDS), the slack row took the figures above and an
electrical row was added.

Pictures
--------

.. image:: images/knn_top_routed_024.png

Tests and checks across the levels on this build
------------------------------------------------

On the ECO's netlist of the top and the signed-off partition: the scan
shift simulation passes (40 chains, 41,391 flops, 105 lockup latches in
the top's chains; ``tests/scan_shift/run.sh --level top``), and ``make
bist-gate-signoff`` passes: the clean run and the ten fault runs each set
exactly the faulty macros' bits in 5,141 cycles, and the copy with two
fail bits swapped and a 1,000-cycle limit are rejected.

``make checks PART_RUN=build/signoff/knn_part
TOP_RUN=build/signoff/knn_top_quick`` (the partition's recorded SIGNOFF
PASS run and the top's quick run): BIST map 80 of 80, SLVT share 19.28% of
both levels, and flat timing FAIL:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.0 (run record 023)
     - This build
   * - Setup at SS, top
     - -120.00 ps (140), ``qry_valid`` into the head gate
     - -29.25 ps (7), ``u_mbist_ctrl/flush`` into gate enables
   * - Setup at SS, partition to top
     - -3.87 ps (4)
     - +2.36 ps
   * - Setup at SS, top to partition
     - +42.90 ps
     - +62.54 ps
   * - Hold at SS, every class
     - met
     - met (top to partition +8.85 ps, top +4.32 ps)
   * - Hold at FF, every class
     - met (+9.07 ps, top)
     - met (+3.49 ps, top; top to partition +13.13 ps)
   * - Shift hold at FF, top
     - met
     - -4.01 ps (7), ``hwrite`` into ``u_regs/read_id``
   * - Partitions' mean insertion minus the top's, SS / FF
     - +84.62 / +9.64 ps
     - +100.77 / +19.12 ps
   * - Partition's own worst hold at FF in flat timing
     - +13.51 ps (registers), +14.97 ps (SRAM paths)
     - +14.56 ps (registers), +14.92 ps (SRAM paths)

Flat timing finds the hold from ``scan_in[36]`` into ``u_part7`` met at SS
(top to partition +8.85 ps), where the top's sign-off, which reads the
partition's Liberty view (183.6 ps of hold time at that pin at SS), finds
-35.7 ps: the view is pessimistic there against both netlists. Shift
hold from ``hwrite`` misses in both.

Whole run of the top
--------------------

``signoff run signoff/knn_top.toml -j 7`` on this build (views and pending
of commit 6eab483; not ``--record``, since the run fails): **SIGNOFF
FAIL**, 28 checks passed, among them ``levels`` (the partition's own run
says PASS on its GDS), DRC (258 rules, no marker), LVS, routing, rebuilt
(10 of 10), clocks, crossings, gatesim, mutants, power and ir; open
``slack`` and ``electrical`` (the items above, in signoff/pending); failed
``record``, 18 of 20: setup -29.2 ps and hold -35.7 ps against run 022's
-6.0 ps and -2.2 ps (beyond 20 ps). With ``levels`` passing, the power
again counts the eight partitions: 523.74 mW (run 022: 523.77 mW), and the
top's static drop is 1.309% on VDD and 1.248% on VSS (limit 2.2%); with
the partition's own 0.507% and 0.748%, the two levels' drops add up to
1.816% on VDD and 1.996% on VSS, against 3% per rail.

What was not run
----------------

* The cause of the two slew pins (DR58) and of the shift hold miss on
  ``hwrite`` was not read.
