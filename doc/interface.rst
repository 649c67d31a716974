Dimity-KNN interface
====================

Dimity-KNN has four functional interfaces on ``knn_top``: point ingress and
queries on the west edge, results on the east edge, and the AHB-Lite register
slave on the south edge. Each partition (``knn_part``) has its own ports toward
the central spine. Every table below is normative for verification. Bit 0 is
the least significant bit of every field.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     - 
     - Search clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core-domain reset, low active, synchronized inside
   * - ``hclk``
     - in
     - 1
     - 
     - AHB-Lite clock, 400 MHz, asynchronous to ``core_clk``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - AHB reset, low active, released on an ``hclk`` edge
   * - ``scan_clk``
     - in
     - 1
     - 
     - Scan shift clock, 200 MHz
   * - ``pt_valid``, ``pt_ready``
     - in, out
     - 1, 1
     - ``core_clk``
     - Point handshake
   * - ``pt_data``
     - in
     - 80
     - ``core_clk``
     - Point (see `Point format`_)
   * - ``qry_valid``, ``qry_ready``
     - in, out
     - 1, 1
     - ``core_clk``
     - Query handshake
   * - ``qry_data``
     - in
     - 96
     - ``core_clk``
     - Query (see `Query format`_)
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1, 1
     - ``core_clk``
     - Result handshake
   * - ``res_data``
     - out
     - 48
     - ``core_clk``
     - One neighbor (see `Result format`_)
   * - ``res_last``
     - out
     - 1
     - ``core_clk``
     - Last beat of a query's result stream
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     - 
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     - 
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``scan_mode``
     - in
     - 1
     - static
     - Test mode: selects ``scan_clk`` at both clock roots
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - Scan shift enable, also the test enable of every clock gate
   * - ``scan_in[39:0]``, ``scan_out[39:0]``
     - in, out
     - 40
     - ``scan_clk``
     - Chains 0 to 7 are the top's own, chain 8+4p+c is chain c of partition p

Point, query and result ports use valid/ready: a beat transfers on every
rising ``core_clk`` edge at which valid and ready are both high. Once valid is
high it must stay high, with the data unchanged, until the beat transfers.
``res_data`` and ``res_last`` come straight from flip-flops. ``pt_ready``,
``qry_ready`` and ``res_valid`` come from flip-flops through one AND gate with
the synchronized core reset, so they fall in the cycle the core domain enters
reset. ``res_ready`` may change in any cycle and may stay low for any number
of cycles.

Point format
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - x
     - Signed position, two's complement
   * - 31:16
     - y
     - Signed position, two's complement
   * - 47:32
     - z
     - Signed position, two's complement
   * - 59:48
     - azimuth
     - Unsigned, 4096 steps a turn
   * - 63:60
     - flags
     - Stored with the point, returned by no port
   * - 69:64
     - row
     - Range-image row, 0 to 63
   * - 79:70
     - reserved
     - Ignored. Spare for a wider point format, so a later SoC can widen the flags without a new port

Bits 63:0 are written unchanged into the ring as one SRAM word.

Query format
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - x
     - Signed query position
   * - 31:16
     - y
     - Signed query position
   * - 47:32
     - z
     - Signed query position
   * - 59:48
     - azimuth
     - Query azimuth
   * - 71:60
     - half_window
     - Azimuth half-window. A point is in the window when its modular azimuth distance to the query is at most this value
   * - 77:72
     - max_points
     - Point limit of each of the three lanes, 0 to 63
   * - 81:78
     - k
     - Neighbors wanted, with 9 to 15 taken as 8
   * - 87:82
     - row
     - Query row, 0 to 63
   * - 95:88
     - tag
     - Returned in every result beat of the query

Result format
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 27:0
     - distance
     - Squared Euclidean distance, saturated at 2\ :sup:`28`-1
   * - 29:28
     - lap
     - Bits 9:8 of the point number (see `Point numbers`_)
   * - 37:30
     - slot
     - SRAM address of the point in its ring, bits 7:0 of the point number
   * - 39:38
     - row_offset
     - 0: row-1, 1: the query row, 2: row+1, 3: no neighbor
   * - 47:40
     - tag
     - The query's tag

A no-neighbor beat has row_offset 3 and zero slot, lap and distance, with
``res_last`` high.

Query results
-------------

Every accepted query ends with exactly one beat with ``res_last`` high. A
query returns its min(k, 8) nearest candidates, or all of them if there are
fewer, in ascending order of the key {distance, row_offset, slot}, so ties are
broken first by row and then by slot. The lap bits take no part in the order. A query with no candidate, or with k of
0, returns one no-neighbor beat. The beats of one query are consecutive at the
port and never interleave with another query's. The order of different
queries' streams is free: streams from one partition can leave in any order,
and the collector takes the partitions round-robin, one whole stream at a time.
Match streams to queries by the tag. Tags need not be unique, but then
streams with equal tags cannot be told apart.

Candidates of a lane
~~~~~~~~~~~~~~~~~~~~

A query on row r searches rows r-1, r and r+1 in three lanes. A lane's ring
holds its row's points in arrival order, and a point whose azimuth is lower
than its predecessor's starts a new revolution of the row (see `Point
order`_). When the lane starts it takes a snapshot of the ring and searches
its newest n entries, indexed i = 0 (oldest) to n-1 (newest) at slot
(head - n + i) mod 256. n is the smallest of the ring's count, 240, and the
number of points written since the previous revolution started, so the
searched entries hold at most two revolutions. The newest revolution runs from
index f to n-1 (f is 0 when every searched entry is in one revolution), and
N is the azimuth of entry n-1.

* Entry i is stale when i < f and its azimuth is at most N. A stale entry lies
  a whole turn or more behind the newest point and is never a candidate. The
  stale entries are indices 0 to s-1 for some s.
* The key of an azimuth a is (a - N - 1) mod 4096, the angle from just past
  the newest point. From index s to n-1 the keys never fall, so these entries
  form one turn in azimuth order, with the seam between entry n-1 and entry s.
* The query has azimuth q, key kq = (q - N - 1) mod 4096 and half-window w. An
  entry is in the window when its modular azimuth distance to q, (a - q) mod
  4096 read as a signed 12-bit number, is at most w in magnitude. The window
  covers the seam when w is at least 2048, kq + w is at least 4095, or kq is
  at most w.

The lane binary-searches for p, the smallest index that is not stale and,
unless the window covers the seam, has a key of at least kq (p = n if there is
none). With the seam covered, p is therefore s. The search always takes eight
steps.

From there the lane widens, reading one entry a step and alternating right and
left, starting on the right:

* Without the seam, the right side reads p, p+1, ... up to n-1, and the left
  side reads p-1, p-2, ... down to 0.
* With the seam covered, the right side reads p, p+1, ... and the left side
  n-1, n-2, ..., so the widening starts at both sides of the seam. Both sides
  stop once every entry from p to n-1 has been read.

A side also stops at the first entry it reads that is stale or outside the
window, and that entry is not a candidate. When one side has stopped, every
step goes to the other. Every other entry read is a candidate. The lane stops
when both sides have stopped or when it has found max_points candidates.

For example, a row with 100 points a revolution, 41 azimuth steps apart, has
points at azimuth 41 (j mod 100) for j = 0 to 239. The lane searches j = 100
to 239 (n = 140, f = 100, N = 1599). Entries j = 100 to 139 are stale, so the
live entries are the 100 newest points, one turn from azimuth 1640 round to
1599. A query at azimuth 2870 finds point 170 and widens around it, and a
query at azimuth 1590 with w = 100 covers the seam and reads points 140,
239, 141, 238 and so on.

Note that with the seam covered and max_points reached, the candidates are
those nearest the seam rather than those nearest q.

Distance is dx\ :sup:`2` + dy\ :sup:`2` + dz\ :sup:`2` with each difference
taken on 17 bits, saturated at 2\ :sup:`28`-1.

Rings and rows
~~~~~~~~~~~~~~

Row r belongs to partition p = r / 8 and is ring r % 8 + 1 there. Ring 0 of
partition p is a halo copy of row 8p-1 and ring 9 a halo copy of row 8p+8. A
point on row 8p+7 (p < 7) is also written to ring 0 of partition p+1, and a
point on row 8p (p > 0) to ring 9 of partition p-1. Rows 0 and 63 have no
halo copy, so a query on row 0 finds nothing in row -1 and a query on row 63
nothing in row 64.

A ring holds 256 points. A write goes to the slot at the head, moves the head
on by one and raises the count up to 256, so the 257th point of a row
overwrites the oldest.

Point order
~~~~~~~~~~~

The search relies on each row arriving in sweep order. Within a revolution
the azimuths of a row's points must not fall, and the row's next revolution
starts with a lower azimuth than the last point of the one before. Points may
repeat an azimuth. When the SoC merges several sensors onto the range image,
it must merge each row into this order before the points reach ``pt_data``,
because the block keeps the arrival order.

A row sent out of order (two sensors interleaved, for example) is read as many
short revolutions, and queries on it miss points. The block counts the steps
that look like disorder: a point whose azimuth is 1 to 2047 below its
predecessor's in the same row adds 1 to ORDER_ERRORS, because its step back is
shorter than the step forward round the turn. A new revolution after a point
at 2048 or more steps back further and is not counted. Note that a row whose
points in one revolution lie within less than half a turn is counted once a
revolution, because its points cannot tell a new revolution from a step back.
Each row is checked in its owner ring only. ORDER_ERRORS includes a point at
most 6 ``hclk`` cycles after the point's write has landed.

Point numbers
~~~~~~~~~~~~~

Each ring numbers the points written to it, modulo 1024. Bits 7:0 of the
number are the slot, and bits 9:8 are returned in the result's lap field.
After a core reset and after every BIST run the numbers restart at 0 in every
ring, so the first point accepted afterwards on each row is number 0 in its
owner ring and in its halo copy. Points dropped by a BIST start get no number.
A beat that was already waiting at the port when a BIST run started names a
point from before the run.

A slot alone does not name a point, because the ring can be written again
between the lane's snapshot and the result. To find a result's point, keep the
newest 1024 points of each row with their numbers. The point is the newest
point of the row, accepted before the result beat, whose number has the
result's lap and slot. This holds while fewer than 768 points of the row are
accepted from the query's acceptance to the result beat. The 1024 numbers cover
the 240 searched entries, the points accepted but not yet written when the
query was accepted (fewer than 16), and those 768.

Throughput and query order
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each partition queues four queries at the top and four in its receiver, and
has one engine (two in a build with ``ENGINES`` = 2). The query port is one
in-order stream, so a query whose partition's queue is full stops every later
query. The rated 125 M queries/s therefore needs queries interleaved across
partitions, rows r, r+8, ..., r+56, then r+1 and so on (eight queries a point,
k = 3, 32-point windows). A lidar column in plain row order sends 64 queries in
a row to one partition and runs at about a sixth of that rate.

Latency from the accepting ``qry_valid`` edge to the beat with ``res_last``
is at most 72 cycles at a 32-point window and k = 8 with no other traffic.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A point and a query on one ring
     - A lane sees the ring as it was at the lane's snapshot. Up to 16 writes to the ring during one search land without touching the searched entries. A 17th is held until that lane ends, and while a write to a ring is held no new lane takes a snapshot of it.
   * - A query accepted after a point
     - The query sees the point once the point's write has landed. With no search running in any partition that is at most 8 cycles after the point transfers. A write that meets searches can wait 16 cycles more for each write queued ahead of it in the partition, and a held 17th write waits for its lane to end. Points leave the ingress in port order, so a point also waits while an earlier point waits for room in its own partition's write queue. A bench that needs a point in a result waits until no partition has a search running and then 32 cycles.
   * - Writes to a ring between a lane's snapshot and the result beat
     - The beat names its point by lap and slot, exactly while fewer than 768 points of the row are accepted from the query's acceptance to the beat (see `Point numbers`_).
   * - Two engines on one ring
     - Engine 0 reads on even cycles and engine 1 on odd cycles, so both search it at full rate.
   * - A border point
     - Accepted only when both target partitions can take it, and written to both in the same cycle.
   * - Two queries to one partition
     - With one engine the second waits for the first. With ``ENGINES`` = 2 both run, on different engines, and their streams leave in either order.
   * - Streams of several partitions
     - Round-robin among partitions with a stream ready, one whole stream at a time.
   * - BIST start in mid-traffic
     - See `Memory BIST`_.
   * - ``core_rst_n`` alone
     - See `Resets`_.
   * - ``hresetn`` alone
     - See `Resets`_.
   * - An AHB access while the core domain is in reset
     - Served with no wait state and OKAY. Core-domain status reads as it stood before the reset, except STATUS.CORE_RESET, and ORDER_ERRORS, which falls to 0 within 6 ``hclk`` cycles of the core domain entering reset.

Registers
---------

The registers are in the ``hclk`` domain. Every access has no wait state
(``hreadyout`` is always 1) and an OKAY response (``hresp`` is always 0). A
transfer is taken when ``hsel``, ``hready`` and ``htrans[1]`` are high.
Addresses are word addresses (``haddr[1:0]`` and ``hsize`` are ignored, so
every access acts on the whole word). Reads of unmapped addresses return 0 and
writes to them or to read-only bits are ignored. A read returns the register
as it stands in the read's data phase, so a read right after a write sees the
write.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ID
     - RO
     - 0x4B4E0100
     - Block identifier and version
   * - 0x008
     - CTRL
     - WO
     - 0
     - 0: BIST_START. Write 1 to start a BIST run. The write is ignored while STATUS.BIST_BUSY is 1, and the bit reads as 0
   * - 0x00C
     - STATUS
     - RO
     - 0
     - 0: BIST_BUSY, 1: BIST_DONE, 2: BIST_FAIL (a macro failed in the last run), 3: CORE_RESET
   * - 0x010
     - DROPPED
     - RO
     - 0
     - 15:0: queries dropped by the last BIST start, saturating. For a run restarted by a core reset, only the queries accepted after the reset count, because the reset lost the others
   * - 0x014
     - ORDER_ERRORS
     - RO
     - 0
     - 15:0: points that stepped back in azimuth within their row (see `Point order`_), saturating. Cleared by a core reset and by every BIST run, not by ``hresetn``. A read in the 6 ``hclk`` cycles after a clear can return a mix of the old count's bits and 0
   * - 0x020
     - FAIL0
     - RO
     - 0
     - Fail bits of macros 0 to 31
   * - 0x024
     - FAIL1
     - RO
     - 0
     - Fail bits of macros 32 to 63
   * - 0x028
     - FAIL2
     - RO
     - 0
     - 15:0: fail bits of macros 64 to 79

Macro m = 10p + r is ring r of partition p, instance
``u_part<p>/g_ring[<r>].u_ring_ram/u_sram``.

BIST_BUSY is 1 from the ``hclk`` edge that ends the START write's data phase
until the ``hclk`` side sees the acknowledge fall, up to four ``hclk`` cycles
after BIST_DONE is set. Wait for BIST_BUSY to fall, not for BIST_DONE, before
you write the next START. BIST_DONE, BIST_FAIL, DROPPED and FAIL0 to FAIL2 are
cleared by that same START and are valid once BIST_BUSY has fallen with
BIST_DONE set. CORE_RESET follows the core domain's synchronized reset from
the second or third ``hclk`` edge after it changes, and is 0 in the first data
phase after ``hresetn`` rises.

Memory BIST
-----------

A BIST run tests all 80 macros in parallel at speed with March C- and two data
backgrounds (all zeros and 0x5555_5555_5555_5555 with their inverses). From
START to BIST_DONE takes at most 30,000 ``core_clk`` cycles, whatever the
traffic and ``res_ready``.

When the start reaches the core domain:

* ``pt_ready`` and ``qry_ready`` go low and stay low until the run has ended
  and the rings are cleared.
* Queued points that have not been written are dropped.
* Every search is aborted and every queued query and buffered result is
  flushed. DROPPED counts the accepted queries that get no beat at all.
* A result stream under way at the port (some beats sent, ``res_last`` not
  yet) is closed by one no-neighbor beat with ``res_last``, which waits for
  ``res_ready`` like any beat. The run does not wait for it.

At the end every ring is empty and its point numbers restart at 0, and
ORDER_ERRORS is 0, so the first queries afterwards return no-neighbor beats.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
     - The core domain is in reset from the second rising ``core_clk`` edge after ``core_rst_n`` falls until the second edge after it rises. From that edge ``pt_ready``, ``qry_ready`` and ``res_valid`` are low. Beats that transfer in the first two cycles are lost. Every ring is emptied and its point numbers restart at 0, ORDER_ERRORS returns to 0, every query and result is lost, and the partitions follow two cycles later. A BIST run in progress, or started by a START while the core domain is in reset, runs from the start once the core domain leaves reset, and BIST_BUSY stays 1.
   * - ``hresetn``
     - 2 ``hclk`` cycles
     - Every register returns to its reset value, except ORDER_ERRORS, which shows the core domain's count again within 6 ``hclk`` cycles. The core domain runs on. A BIST run in progress runs to its end and clears the rings, but its result is not reported. A START whose data phase ended before ``hresetn`` starts such a run even when the reset follows in the next ``hclk`` cycle, and a START whose data phase ``hresetn`` ends starts nothing. The first transfer after ``hresetn`` rises is served. A START during a run that an ``hresetn`` left behind starts it again.
   * - Both together
     - The longer of the two
     - Both effects. The first START after the release runs normally.

Partition ports
---------------

Every partition port is on the edge that faces the spine. Every input goes
into a flip-flop and every output comes from one.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - Core clock (``scan_clk`` in shift mode)
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, low active, re-timed by the top and registered again at the port
   * - ``pw_valid``, ``pw_ready``
     - in, out
     - 1, 1
     - Ring write
   * - ``pw_ring``
     - in
     - 4
     - Target ring, 0 to 9
   * - ``pw_data``
     - in
     - 64
     - Point bits 63:0
   * - ``pq_valid``, ``pq_ready``
     - in, out
     - 1, 1
     - Query
   * - ``pq_data``
     - in
     - 93
     - Query bits 81:0, then row bits 84:82 (row % 8), then tag 92:85
   * - ``pr_valid``, ``pr_ready``
     - out, in
     - 1, 1
     - Result
   * - ``pr_data``, ``pr_last``
     - out
     - 48, 1
     - As ``res_data`` and ``res_last``
   * - ``mbist_start``
     - in
     - 1
     - One-cycle pulse: abort, flush and start the BIST engine
   * - ``mbist_done``
     - out
     - 1
     - Low from the cycle after ``mbist_start``, high once the run has ended and the rings are cleared
   * - ``mbist_fail``
     - out
     - 10
     - Sticky fail bit per ring, valid while ``mbist_done`` is high
   * - ``order_error``
     - out
     - 1
     - One-cycle pulse for each write to rings 1 to 8 that steps back in azimuth (see `Point order`_)
   * - ``scan_mode``, ``scan_en``
     - in
     - 1, 1
     - As at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - Four chains

The three streams across the spine use valid with a registered ready. A beat
transfers in every cycle in which valid is high, and the receiver must take
it. The sender registers ready and raises valid only in a cycle after one in
which its registered ready was high. The receiver drops ready while it could
not take every beat still in flight. With no spine stage the loop holds two
beats, so each receiver has four entries. A query's result stream from a
partition is consecutive, like the top's.
