007: Mutants at one engine a partition
======================================

Run: ``signoff run signoff/knn_top.toml --only mutants -j 4`` on the RTL of
commit 7063f24, which builds one engine a partition and a dispatch queue of
four entries, first with the bench and case lists of that commit (775 s)
and then with the bench changes below. The draw comes from each expression's own text, so its
numbers differ from the two-engine draws of run records 003 and 005.

Survivors before
----------------

The bench caught 28 of 30 mutants over all modules and 18 of 20 in control
logic. Three more were proved equivalent and one (11) was set aside by the
rule for RAM pins and scan mode. The survivors::

    survivor 5 (all): rtl/knn_sorter.v:131: u_part1.g_engine[0].u_engine.u_sorter.take_group
      stuck at 1 as the condition of 'if (take_group) begin', in the logic of ...u_sorter.group_distance
    survivor 30 (all): rtl/knn_bank_arb.v:85: u_part7.u_bank_arb.cycle_odd stuck at 0 in
      'cycle_odd ? 0 : 1', in the logic of u_part7.u_bank_arb.owner_busy
    survivor 93 (control): rtl/knn_lane.v:435: bit 0 of a constant inverted in
      'if (!rst_n || flush) begin', in the logic of ...g_lane[2].u_lane.valid3_q
    survivor 95 (control): rtl/knn_lane.v:435: bit 0 of a constant inverted in
      'if (!rst_n || flush) begin', in the logic of ...g_lane[1].u_lane.valid2_q

Mutant 30 hides the engine's lanes from the write arbiter, so a write takes
the engine's own cycle and the lane repeats its step. Every result stays
right and only the search gets longer, which no run measured while writes
came in. Mutants 93 and 95 are the flush terms of the lane's valid flags
again, now as a reset value of 1 instead of 0.

Tests added
-----------

The bench, not the design, was changed. The ``bist`` case list gained a
section with lanes of different lengths in every partition. A query on row
8p+2 finds 1, 3 and 6 points in its three rows and a query on row 8p+5
finds 6, 3 and 1, so lanes 0 and 2 are each the first to end in one query
and the last in the other. The expected beats come from the reference model,
which now treats marks 3 and 4 of the list as a second BIST run
(``python3 model/gen_cases.py --only bist`` writes the list). The ``bist``
run now plays that section and then:

* Sends the section's query of one partition alone, and again while 33
  points stream into its three rows outside its window. With one busy
  engine every write has a free cycle, so the two latencies may differ only
  by the cycle that a start can wait for its engine.
* Sends one query to each partition on consecutive cycles and writes START
  from a planned ``hclk`` edge, so that ``qry_ready`` falls a chosen number
  of cycles after the first query. The query on row 8p+2 is stopped 0 to 56
  cycles after its acceptance and the one on row 8p+5 16 to 56 cycles after,
  four cycles apart in every partition, which covers the binary search, the widening, each lane
  ending and the result beats. Every stream must either finish as the
  model says or close with a no-neighbor beat, and DROPPED must count the
  queries that got no beat.
* Holds one query and one point at the ports through each run, and offers
  a burst of six queries to one partition 1 to 6 cycles after ``qry_ready``
  rises. Every one must be taken after the run and return a no-neighbor
  beat, and the held point must be number 0 of its row. The section is
  then played again on the empty rings and checked.

Every four-cycle stretch was reached in every partition (the bench prints
the offsets). The fall of ``qry_ready`` landed on the planned edge in every
round of both builds.

Rebuilt mutants
---------------

Each survivor was rebuilt as a patch to a scratch copy of the RTL, active
only in its own instance, and all twelve runs were played at one engine. Two
survivors of the two-engine runs 003 and 005 were rebuilt the same way.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Result
   * - 30, ``owner_busy`` blind to the engine, ``u_part7``
     - ``bist`` fails: ``partition 7: writes to the rows of a lone search changed its latency from 52 to 57 cycles``
   * - 5, sorter group registers loaded every cycle, ``u_part1``
     - every run passes
   * - 93, ``valid3_q`` set by reset and flush, ``u_part3`` lane 2
     - every run passes
   * - 95, ``valid2_q`` set by reset and flush, ``u_part1`` lane 1
     - every run passes
   * - 102 of run 005, query-ready history not cleared by reset or BIST, ``u_part5``
     - every run passes, at one engine and in the ``bist`` and ``resets`` runs at two
   * - a flush term of runs 003 and 005, ``valid3_q`` neither reset nor flushed, ``u_part5`` lane 1
     - every run passes, at one engine and in the ``bist`` and ``resets`` runs at two

These survivors stay, because no input can reach them:

* 93, 95 and the flush term. The false valid bit reaches the sorter one to
  three cycles after a reset or a BIST start. The sorter takes candidates
  only while a query is open or starting, and no query can start then,
  because the receiver is cleared by the reset and blocked for the whole
  run. The data registers that the bit loads are written again by every
  real candidate before they are used.
* 5. A lane emits at most one candidate every two cycles, in the cycle after
  its engine's own. The group registers therefore hold the same value on
  the extra load, and the next group overwrites them only after the merge
  has read them.
* 102 of run 005. The history shifts in the ready flag, which the reset and
  the BIST start clear themselves, so it is zero two cycles into a reset of
  at least eight cycles or a run of about 5,100 cycles.

After
-----

The second mutant run (773 s) caught mutant 30 in the ``bist`` run. Mutants
5, 93 and 95 survived again, for the reasons above::

    96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent, 1 set aside)
    90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

``signoff run signoff/knn_top.toml --only coverage -j 4`` on the new bench
left two lines and seven branches unreached::

    lines 99.745 % (at least 90), 781 of 783 covered; not rtl/knn_sorter.v:98, rtl/knn_sorter.v:99
    branches 98.416 % (at least 90), 435 of 442 covered

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Mutants, all modules (bar 85%)
     - 28 of 30 (93.3%)
     - 29 of 30 (96.7%)
   * - Mutants, control logic (bar 70%)
     - 18 of 20 (90%)
     - 18 of 20 (90%)
   * - Lines covered (bar 90%)
     - not run
     - 99.7%
   * - Branches covered (bar 90%)
     - not run
     - 98.4%
   * - Simulated time of the ``bist`` run
     - 32 us
     - 209 us
   * - All twelve runs, one engine / two engines (bar 40 s)
     - not run
     - 14.1 to 16.6 s / 27.9 to 29.4 s

The ``bist`` run takes 3.8 s at one engine and 8.7 s at two, most of it in
the 26 BIST runs of the sweep and the one that empties the rings before it.
The bench passes at both engine counts, and its other figures are unchanged
(138.4 and 276.2 M queries/s in the workload run). The run time of all
runs comes from ``rtl_simulation_s`` of ``signoff run signoff/knn_top.toml
--only lock,design,bench``, two runs at each engine count, and varies with
the load on the machine. The 32
us before is the ``bist`` run of the earlier bench and case list, played
outside sign-off.

Not checked
-----------

The rebuilt mutants pick their instance by a simulation-only test of the
instance path and are kept outside the repository, so no make target repeats
them. The sweep measures the START latency once and plans every round by
it. A latency that varied from run to run would put rounds off their planned
edges, which the bench notes, and a stretch missed in that way fails the run
without pointing at the design. The latency check with writes holds only
while one query is in flight. No mutant run was made at two engines.
