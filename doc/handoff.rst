Dimity-KNN hand-off notes
=========================

Dimity-KNN goes into the SoC as one hard block, ``knn_top``. It contains
eight copies of the hardened search partition ``knn_part`` (``u_part0`` to
``u_part7``), each with ten ``fakeram_256x64`` ring SRAMs, in two rows
around a spine that holds the point ingress, query dispatch, result
collector, AHB-Lite registers and the memory BIST controller. The ports,
formats and registers are defined in the *Dimity-KNN interface*, and the
constraints and budgets in the *Dimity-KNN integration notes*. These notes
add what you need to place, power, clock, constrain and test the block.

Hand-off files
--------------

The small views of both levels are committed in ``views/``. Each level's
are written from the routed database that its post-route round leaves, after
its ECO stage: ``build/flow/knn_part/patch/results`` and
``build/flow/knn_top/patch/results``. The two levels in ``views/`` are not
from one build: the partition's are run record 028's, and the top's are
run record 026's, built on run record 025's partition; the manifest's
``knn_top`` rows are that build's.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``knn_top.lef``
     - Abstract of the block with the signal pins, the VDD and VSS pins on
       M9 and obstructions over the whole die on every layer, except in the
       PLL keep-out (see `PLL keep-out`_)
   * - ``knn_top_slow.lib``, ``knn_top_typical.lib``, ``knn_top_fast.lib``
     - Timing views at SS, TT and FF
   * - ``knn_part.lef``, ``knn_part_slow.lib``, ``knn_part_typical.lib``, ``knn_part_fast.lib``
     - The partition's views (run record 028; the top's views in this folder were built on an earlier partition)
   * - ``knn_top.func.sdc``, ``knn_top.mbist.sdc``, ``knn_top.shift.sdc``
     - Constraints of the three modes, and the partition's files of the same names
   * - ``knn_top_scan_chains.txt``, ``knn_part_scan_chains.txt``
     - Flop-to-chain maps
   * - ``knn_bist_map.csv``
     - Macro-to-BIST map, traced in both routed netlists
   * - ``knn_top_pins.csv``, ``knn_part_pins.csv``
     - Every signal pin with its direction, edge, layer, centre and size, in um from the lower-left corner of the die
   * - ``MANIFEST.csv``
     - Size and SHA-256 of each large view

Each timing view is written by ``flow/scripts/abstract.tcl`` in an OpenROAD
session of its own, with the kit's libraries of that corner alone. The
partition's session adds the SRAM's typical view, and the top's session the
partition's view of the same corner. The session reads the routed database,
the extracted SPEF and the level's place-and-route constraints with
propagated clocks. The port drivers are left out, because
``write_timing_model`` would add the clock driver's delay to every arc.

The large views stay in the build folders. ASAP7 has one RC deck, so each
level has one SPEF, extracted at the flow's final stage, and it serves SS, TT
and FF. The sign-off extracts its own parasitics for each corner again.

.. begin handoff_figures views

.. list-table::
   :header-rows: 1

   * - Level
     - View
     - Corners
     - File
     - Bytes
     - SHA-256 (first 16)
   * - ``knn_part``
     - GDS
     -
     - ``build/flow/knn_part/patch/results/6_final.gds``
     - 70,097,164
     - ``822965b747aac409``
   * - ``knn_part``
     - routed netlist
     -
     - ``build/flow/knn_part/patch/results/6_final.v``
     - 10,121,229
     - ``599ee39ca014c95c``
   * - ``knn_part``
     - SPEF
     - SS TT FF
     - ``build/flow/knn_part/patch/results/6_final.spef``
     - 69,444,752
     - ``28cc1a5eb8b054ef``
   * - ``knn_part``
     - final database
     -
     - ``build/flow/knn_part/patch/results/6_final.odb``
     - 88,650,225
     - ``edf884fd3e1890b3``
   * - ``knn_part``
     - DEF
     -
     - ``build/flow/knn_part/patch/results/6_final.def``
     - 58,022,753
     - ``6f3a5afe4ba01529``
   * - ``knn_top``
     - GDS
     -
     - ``build/flow/knn_top/patch/results/6_final.gds``
     - 152,115,558
     - ``f60e5ce2f98e35ab``
   * - ``knn_top``
     - routed netlist
     -
     - ``build/flow/knn_top/patch/results/6_final.v``
     - 5,505,145
     - ``50210ed997d8d837``
   * - ``knn_top``
     - SPEF
     - SS TT FF
     - ``build/flow/knn_top/patch/results/6_final.spef``
     - 52,894,820
     - ``54484b238e447479``
   * - ``knn_top``
     - final database
     -
     - ``build/flow/knn_top/patch/results/6_final.odb``
     - 173,547,796
     - ``9b4e7c751ed50fc3``
   * - ``knn_top``
     - DEF
     -
     - ``build/flow/knn_top/patch/results/6_final.def``
     - 82,436,075
     - ``2a986d6eed5dd238``

.. end handoff_figures views

The SRAMs have no layout. ``fakeram_256x64`` is an abstract only, a LEF and
one typical Liberty view, so its cells are empty in both GDS files (10 in
the partition's, 80 in the top's), and DRC and LVS could not look inside
them. The GDS cannot go to tape-out until real SRAM layout of the same
footprint and pins takes their place. Every SRAM timing figure is an
estimate from the typical view, with its delays derated by 10% and its
setup and hold checks raised by 10% (55 ps) at every corner.

Writing the views again
~~~~~~~~~~~~~~~~~~~~~~~

``make views-check`` writes the views again into ``build/views`` and
compares that folder with ``views/``. A Liberty figure may differ by 1% or
0.5 ps, and every other file must match word for word, so a failing check
means that the committed views no longer belong to the databases.

.. list-table::
   :header-rows: 1

   * - Target
     - Writes
   * - ``make top-abstract``
     - ``knn_top.lef`` and the three Liberty views of the top, beside its final database
   * - ``make views-part``
     - The partition's files in ``views/`` (or ``VIEWS_OUT``)
   * - ``make views-top``
     - The top's files, the BIST map and the manifest
   * - ``make views``
     - Both levels
   * - ``make views-check``
     - Both levels into ``build/views``, then the comparison with ``views/``
   * - ``make handoff-figures``
     - The generated tables of these notes

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Port edge
   * - ``knn_top``
     - 845.856 x 341.280
     - 841.536 x 336.960
     - west, south and east
   * - ``knn_part``
     - 188.784 x 127.440
     - 184.464 x 123.120
     - south, facing the spine (north for the mirrored south row)

The die has a 2.16 um margin around the core at both levels. Every signal
pin is 0.024 um wide and 0.24 um deep, and no pin is on the north edge of
the top.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
   * - West, within the spine
     - ``pt_*``, ``qry_*``
     - 180
     - M4
   * - East, within the spine and south of the keep-out
     - ``res_*``
     - 51
     - M4
   * - South, at the three channels of the south row
     - At the centre channel ``scan_mode``, ``scan_en``, ``scan_clk``,
       ``core_rst_n``, ``core_clk``, then ``scan_in`` and ``scan_out`` of
       the top's chains 0 to 7. At the channel east of column 0 the scan
       ports of ``u_part0`` and ``u_part4`` (chains 8 to 11 and 24 to 27),
       then of ``u_part1`` and ``u_part5`` (12 to 15, 28 to 31); at the
       channel east of column 2 those of ``u_part2`` and ``u_part6`` (16 to
       19, 32 to 35), then of ``u_part3`` and ``u_part7`` (20 to 23, 36 to
       39). Each chain's ``scan_in`` is followed by its ``scan_out``
     - 85
     - M5
   * - South, under the east strip
     - ``hclk``, ``hresetn`` and the AHB-Lite ports
     - 88
     - M5
   * - Whole die
     - ``VDD``, ``VSS``
     -
     - M9

The table gives the spread of each edge on the final database.

.. begin handoff_figures pins

.. list-table::
   :header-rows: 1

   * - Level
     - Edge
     - Signal pins
     - Layer
     - Pin centres (um)
   * - ``knn_top``
     - west
     - 180
     - M4
     - 133.788 to 207.468 (y)
   * - ``knn_top``
     - south
     - 173
     - M5
     - 192.108 to 842.412 (x)
   * - ``knn_top``
     - east
     - 51
     - M4
     - 134.316 to 206.940 (y)
   * - ``knn_part``
     - south
     - 241
     - M5
     - 6.396 to 181.884 (x)

.. end handoff_figures pins

PLL keep-out
~~~~~~~~~~~~

The north-east corner of the core is kept free for the SoC's PLL. The
keep-out is 45 x 45 um plus a 5 um halo, measured from the core's corner.
The block has a placement blockage from (793.696, 289.120) to the core
corner (843.696, 339.120) and routing obstructions on M1 to M7 from
(793.696, 289.120) to the die corner (845.856, 341.280), so no cell, tap or
signal wire of the block lies there. The top's M8 and M9 supply straps do
cross the corner. Keep the PLL and its wiring on M7 and below there.

``write_abstract_lef -bloat_occupied_layers`` covers the whole die, keep-out
included. ``flow/scripts/lef_keepout.tcl`` therefore cuts the corner out of
the obstructions on M1 to M7 and the device layers, and ``knn_top.lef``
shows it open there and covered on M8 and M9.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, with no power domains. The
sign-off times every mode at the kit's three corners and measures clock
slew, power and static drop at TT. ``fakeram_256x64`` has its typical view
at all three.

.. list-table::
   :header-rows: 1

   * - Corner
     - VDD (V)
     - Temperature (C)
   * - SS
     - 0.63
     - 100
   * - TT
     - 0.70
     - 25
   * - FF
     - 0.77
     - 0

The top's grid, built by ``flow/scripts/top_pdn.tcl``, has rails on M1 and
M2 along the rows of the spine, channels and east strip, straps on M5 and M6
for those cells, and a mesh on M7, M8 and M9. M7 joins each partition's M6
supply pins, M8 carries each partition's current sideways to its centre, and
M9 spreads the current from the bumps and holds the block's supply pins.
Pitches are those of one VDD and VSS pair.

.. begin handoff_figures grid

.. list-table::
   :header-rows: 1

   * - Grid
     - Layer
     - Width (um)
     - Spacing (um)
     - Pitch (um)
     - Note
   * - core
     - M1
     - 0.018
     -
     - 0.54
     - rails along the rows
   * - core
     - M2
     - 0.018
     -
     - 0.54
     - rails along the rows
   * - core
     - M5
     - 0.12
     - 0.072
     - 5.4
     -
   * - core
     - M6
     - 0.288
     - 0.096
     - 5.4
     -
   * - core
     - M7
     - 0.544
     - 0.192
     - 10.8
     -
   * - core
     - M8
     - 1.7
     - 1.0
     - 5.4
     -
   * - core
     - M9
     - 1.7
     - 1.0
     - 5.4
     -
   * - partition
     - M7
     - 0.544
     - 0.192
     - 10.8
     -
   * - partition
     - M7
     - 0.544
     - 0.192
     - 10.8
     - one VDD and VSS pair only

.. end handoff_figures grid

A partition has its own rails on M1 and M2, straps on M5 every 2.7 um and
on M6 every 5.4 um, with its supply pins on M6. Each SRAM's M4 stripes join M5 straps at
2.7 um in a grid over the macro.

The drop analysis assumes flip-chip bumps straight onto M9, with 16 um pads
50 um apart on each rail, VSS at the centres of the VDD lattice and the
array centred on the die. The array on this die is a checkerboard of 34
columns and 14 rows at 25 um, with 119 bumps on each rail. Each bump feeds the M9 straps
of its own net under its pad, at points every 2 um along each strap.
``make top-bumps`` writes those points into ``signoff/knn_top.power.toml``,
which the top's sign-off reads. If the SoC's bump plan differs, the drop
figures below do not hold, and you must analyse the top's drop again with
your feed points.

The static drop of the two levels adds up, and the 3% allowed on each rail
is split into 2.2% at the top, measured from the bump points on M9, and 0.8%
in a partition, measured from its M6 pins.

.. begin handoff_figures drop

.. list-table::
   :header-rows: 1

   * - Level
     - Rail
     - Drop (%)
     - Limit (%)
     - Worst point
   * - ``knn_top``
     - VDD
     - 1.3083
     - 2.2
     - 9.16 mV at u_part0 (96.552, 274.137)
   * - ``knn_top``
     - VSS
     - 1.2473
     - 2.2
     - 8.73 mV at u_part7 (698.904, 67.527)
   * - ``knn_part``
     - VDD
     - 0.58257
     - 0.8
     - 4.08 mV at clknet_leaf_19_core_clk_regs_sram_buffer (27.81, 90.99)
   * - ``knn_part``
     - VSS
     - 0.59029
     - 0.8
     - 4.13 mV at clknet_leaf_19_core_clk_regs_sram_buffer (27.81, 90.72)

.. end handoff_figures drop

Power is measured by the sign-off on the bench's workload, in ``func`` at TT
with the SDC's loads and the extracted parasitics. Each SRAM is counted with
3 mW added to what its typical view states, and the top counts each
partition with the power of the partition's own run.

.. begin handoff_figures power

.. list-table::
   :header-rows: 1

   * - Power (mW)
     - knn_top
     - knn_part
   * - total
     - 523.4
     - 64.59
   * - internal
     - 4.638
     - 31.26
   * - switching
     - 1.932
     - 1.919
   * - leakage
     - 0.08248
     - 1.41
   * - clock
     - 4.8
     - 2.494
   * - sequential
     - 1.243
     - 2.913
   * - combinational
     - 0.6087
     - 0.973
   * - macro
     - 516.7
     - 58.21
   * - workload length (ns)
     - 2.256e+04
     - 2.256e+04

``knn_top``: 523.4 mW on the run test=workload, mode func, corner TT. ``knn_part``: 64.59 mW on the run test=workload, mode func, corner TT.

.. end handoff_figures power

The top's figure above counts the eight partitions, each at the power of
the partition's own run, now that the partition's own run passes (run
record 024). In release 1.0 the top's ``levels`` check failed and its
power figure (6.72 mW) left the partitions out.

Clocks
------

``core_clk`` (1.0 GHz) and ``hclk`` (400 MHz) are asynchronous to each other.
``scan_clk`` (200 MHz) runs only in test. Each functional clock passes a
``knn_clock_mux`` at its root (``u_core_clock_mux``, ``u_bus_clock_mux``),
whose other input is ``scan_clk`` and whose select is ``scan_mode``. A
partition sees one clock pin, ``core_clk``, which carries ``scan_clk`` in
``shift``.

The table gives the insertion delay of the rising edge from each clock port
to the block's registers, as the ``min_clock_tree_path`` and
``max_clock_tree_path`` of the port in each timing view, and the clock's
uncertainty in its mode files.

.. begin handoff_figures clocks

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Port
     - Modes
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - Uncertainty setup / hold (ps)
   * - ``knn_top``
     - ``core_clk``
     - ``core_clk``
     - ``func``, ``mbist``
     - 727.2 to 622.8
     - 575.7 to 474.2
     - 336.5 to 622.1
     - 30 / 8
   * - ``knn_top``
     - ``hclk``
     - ``hclk``
     - ``func``, ``mbist``
     - 162.8 to 185.0
     - 124.4 to 139.7
     - 102.5 to 114.2
     - 75 / 8
   * - ``knn_top``
     - ``scan_clk``
     - ``scan_clk``
     - ``shift``
     - 430.3 to 628.3
     - 332.8 to 491.8
     - 275.6 to 649.2
     - 75 / 8
   * - ``knn_part``
     - ``core_clk``
     - ``core_clk``
     - ``func``, ``mbist``
     - 247.6 to 354.6
     - 184.5 to 267.5
     - 145.2 to 221.7
     - 30 / 8
   * - ``knn_part``
     - ``scan_clk``
     - ``core_clk``
     - ``shift``
     - 247.6 to 354.6
     - 184.5 to 267.5
     - 145.2 to 221.7
     - 75 / 8

.. end handoff_figures clocks

The port budgets count from the mean clock arrival at the block's registers,
not from the clock port. Clock the SoC's registers at these ports about one
insertion delay after the port, the way the top balances its own registers
against the partitions (*Implementation flow*, section *Top clock tree*).

Modes and constraints
---------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
     - Top
     - Partition
   * - ``func``
     - 0
     - 0
     - ``core_clk``, ``hclk``
     - ``knn_top.func.sdc``
     - ``knn_part.func.sdc``
   * - ``mbist``
     - 0
     - 0
     - ``core_clk``, ``hclk``
     - ``knn_top.mbist.sdc``
     - ``knn_part.mbist.sdc``
   * - ``shift``
     - 1
     - 1
     - ``scan_clk``
     - ``knn_top.shift.sdc``
     - ``knn_part.shift.sdc``

Each file is complete on its own, in ps and fF, and names only ports,
library cells and clocks. The clocks, derates, test controls and crossings
are described in the *Dimity-KNN integration notes*, sections *Constraint
files*, *Clocks*, *Test controls* and *Clock-domain crossings*. The timing
views are written from the place-and-route file, in which ``scan_mode`` and
``scan_en`` are free, so they serve all three modes. Neither test control
has an arc in the views, because every mode holds both constant.

The top's budgets are listed in the *Dimity-KNN integration notes*, section
*Top-level port budgets*. Each is an outside delay on its clock with a
minimum of 0 ps. The block was signed off with every input driven by
``BUFx4_ASAP7_75t_R`` and 5 fF on every output, so a weaker driver or a
larger load is outside what was checked. ``core_rst_n`` is asynchronous in
``func`` and ``mbist`` and needs nothing from the SoC beyond its minimum
length (*Dimity-KNN interface*, section *Resets*). The partitions' budgets
(section *Partition port budgets*) concern you only if a partition is
hardened again or the spine is changed.

Scan test
---------

Every flop except the first stage of four synchronizers at the top is on a
scan chain, and every reset is synchronous. In test the tester
holds ``scan_mode`` at 1, which selects ``scan_clk`` at both clock roots and
lets ``core_rst_n`` bypass its synchronizer.

.. list-table::
   :header-rows: 1

   * - Signal
     - Shift
     - Capture
   * - ``scan_mode``
     - 1
     - 1
   * - ``scan_en``
     - 1, every flop takes ``SI`` and every clock gate is open
     - 0, every flop takes ``D`` and the clock gates follow their enables
   * - ``scan_clk``
     - Up to 200 MHz (5 ns)
     - Capture pulses
   * - ``core_clk``, ``hclk``
     - Held at 0
     - Held at 0
   * - ``core_rst_n``
     - Timed like ``scan_in``
     - Drives the core reset directly

The clock muxes have no glitch protection, because ``scan_mode`` is static.
Change it only while ``core_clk``, ``hclk`` and ``scan_clk`` are stopped.

A pattern runs in four steps:

#. With the clocks stopped, set ``scan_mode`` to 1 and hold ``core_clk``
   and ``hclk`` at 0.
#. Set ``scan_en`` to 1 and load every chain through ``scan_in[39:0]`` with
   as many ``scan_clk`` cycles as the longest chain has flops.
#. Set ``scan_en`` to 0 and pulse ``scan_clk`` to capture.
#. Set ``scan_en`` to 1 and shift the response out on ``scan_out[39:0]``
   while the next pattern shifts in.

The ASAP7 scan flop has only ``QN``, so the data inverts at every flop. The
parity of each flop and chain output is in the chain maps, whose format is
described in the *Implementation flow*, section *The flop-to-chain map*.
Chains 0 to 7 are the top's own (chain 7 on the bus clock), and port bits
8+4p+c carry chain c of partition p, linked straight through the top. The
lockup latches add no shift cycle.

.. begin handoff_figures scan

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - Chain
     - Domain
     - Flops
     - Lockup latches
   * - 0
     - ``knn_top`` chain 0
     - ``core_clock``
     - 892
     - 9
   * - 1
     - ``knn_top`` chain 1
     - ``core_clock``
     - 892
     - 14
   * - 2
     - ``knn_top`` chain 2
     - ``core_clock``
     - 892
     - 25
   * - 3
     - ``knn_top`` chain 3
     - ``core_clock``
     - 892
     - 18
   * - 4
     - ``knn_top`` chain 4
     - ``core_clock``
     - 892
     - 16
   * - 5
     - ``knn_top`` chain 5
     - ``core_clock``
     - 892
     - 10
   * - 6
     - ``knn_top`` chain 6
     - ``core_clock``
     - 891
     - 15
   * - 7
     - ``knn_top`` chain 7
     - ``bus_clock``
     - 124
     - 1
   * - 8, 12, 16, 20, 24, 28, 32, 36
     - ``knn_part`` chain 0
     - ``core_clk``
     - 1,095
     - 20
   * - 9, 13, 17, 21, 25, 29, 33, 37
     - ``knn_part`` chain 1
     - ``core_clk``
     - 1,095
     - 0
   * - 10, 14, 18, 22, 26, 30, 34, 38
     - ``knn_part`` chain 2
     - ``core_clk``
     - 1,094
     - 10
   * - 11, 15, 19, 23, 27, 31, 35, 39
     - ``knn_part`` chain 3
     - ``core_clk``
     - 1,094
     - 12

The longest chain has 1,095 flops, so a full load takes 1,095 shift cycles. The partition chains are linked through 32 top port pairs.

.. end handoff_figures scan

Memory BIST
-----------

The BIST runs March C- with two data backgrounds on all 80 SRAMs in
parallel at speed. It runs in ``mbist`` mode, with ``scan_mode`` and
``scan_en`` at 0, ``core_clk`` at 1.0 GHz, ``hclk`` running and both resets
released. Drive it over AHB-Lite as follows.

.. list-table::
   :header-rows: 1

   * - Step
     - Access
     - Register
     - Value
   * - 1
     - Read
     - ID (0x000)
     - 0x4B4E0100
   * - 2
     - Write
     - CTRL (0x008)
     - 0x1, BIST_START
   * - 3
     - Read until BIST_BUSY is 0 with BIST_DONE set
     - STATUS (0x00C)
     - Bit 0 BIST_BUSY, bit 1 BIST_DONE, bit 2 BIST_FAIL
   * - 4
     - Read
     - FAIL0 (0x020), FAIL1 (0x024), FAIL2 (0x028)
     - One fail bit a macro
   * - 5
     - Read
     - DROPPED (0x010)
     - Queries dropped by the start

From START to BIST_DONE takes at most 30,000 ``core_clk`` cycles, and the
bench measured 5,141. BIST_FAIL is the OR of all 80 fail bits. A START while
BIST_BUSY is 1 is ignored. The start stops the point and query ports, drops
queued work and leaves every ring empty, as described in the *Dimity-KNN
interface*, section *Memory BIST*.

Macro m = 10p + r is ring r of partition p, instance
``u_part<p>/g_ring[<r>].u_ring_ram/u_sram``. Its fail bit is bit m of
FAIL0, bit m-32 of FAIL1 or bit m-64 of FAIL2. ``views/knn_bist_map.csv``
gives each macro's instance, range-image row, register, bit and partition
fail pin, and whether all three traces of ``make bist-map`` passed for it.

.. begin handoff_figures bist

.. list-table::
   :header-rows: 1

   * - Register
     - Address
     - Bits
     - Macros
     - Traced in the netlists
   * - FAIL0
     - 0x020
     - 31:0
     - 0 to 31
     - 32 of 32
   * - FAIL1
     - 0x024
     - 31:0
     - 32 to 63
     - 32 of 32
   * - FAIL2
     - 0x028
     - 15:0
     - 64 to 79
     - 16 of 16

.. end handoff_figures bist

What was checked
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Result
   * - Whole sign-off of each level, every mode and corner
     - ``make signoff-part``, ``make signoff-top``
     - ``build/signoff/<level>/report.json``
   * - Flat timing across both levels, SLVT share, level figures, macro-to-BIST map
     - ``make signoff-checks``
     - ``build/checks``
   * - Scan shift simulation of every chain on the signed-off netlists
     - ``make signoff-scan``
     - ``build/scan``
   * - Gate-level BIST with injected faults, over AHB-Lite
     - ``make bist-gate-signoff``
     - ``build/bist_gate``
   * - Four-state reset simulation
     - ``make reset-check``
     - ``build/reset_x``
   * - Committed views against a rebuild
     - ``make views-check``
     - ``build/views``

The tables below are generated (``make handoff-figures``) from the
partition's whole run on run record 025's build (SIGNOFF PASS, its SRAM
figures estimates) and run record 026's whole run of the top (SIGNOFF
FAIL); they were not generated again, because the top has no whole run on
the current partition. The current partition's own whole run (run record
028) gives SIGNOFF PASS with 30 checks.

.. begin handoff_figures checks

Verdicts: ``knn_top`` FAIL, ``knn_part`` PASS.

.. list-table::
   :header-rows: 1

   * - Check
     - knn_top
     - knn_part
   * - lock
     - pass, 2 of 2 items
     - pass, 2 of 2 items
   * - design
     - pass, 14 of 14 items
     - pass, 14 of 14 items
   * - bench
     - pass, 17 of 17 items
     - pass, 15 of 15 items
   * - coverage
     - pass, 3 of 3 items
     - pass, 3 of 3 items
   * - mutants
     - pass, 2 of 2 items
     - pass, 2 of 2 items
   * - gatesim
     - pass, 24 of 24 items
     - pass, 24 of 24 items
   * - size
     - pass, 2 of 2 items
     - pass, 2 of 2 items
   * - equiv
     - pass, 6 of 6 items
     - pass, 6 of 6 items
   * - rtl
     - pass, 6 of 6 items
     - pass, 6 of 6 items
   * - structure
     - pass, 7 of 7 items
     - pass, 7 of 7 items
   * - crossings
     - pass, 10 of 10 items
     - pass, 4 of 4 items
   * - frozen
     - n/a
     - n/a
   * - placement
     - pass, 4 of 4 items
     - pass, 4 of 4 items
   * - macros
     - pass, 7 of 7 items
     - pass, 7 of 7 items
   * - grid
     - pass, 7 of 7 items
     - pass, 7 of 7 items
   * - routing
     - pass, 6 of 6 items
     - pass, 6 of 6 items
   * - antenna
     - n/a
     - n/a
   * - power
     - pass, 4 of 4 items
     - pass, 3 of 3 items
   * - ir
     - pass, 2 of 2 items
     - pass, 2 of 2 items
   * - drc
     - fail, 3 of 4 items
     - pass, 3 of 3 items
   * - lvs
     - pass, 7 of 7 items
     - pass, 7 of 7 items
   * - corners
     - pass, 14 of 14 items
     - pass, 14 of 14 items
   * - parasitics
     - pass, 3 of 3 items
     - pass, 3 of 3 items
   * - slack
     - open, 41 of 45 items
     - pass, 54 of 54 items
   * - clocks
     - pass, 21 of 21 items
     - pass, 15 of 15 items
   * - electrical
     - fail, 19 of 20 items
     - pass, 19 of 19 items
   * - sdc
     - pass, 31 of 31 items
     - pass, 29 of 29 items
   * - constrained
     - pass, 26 of 26 items
     - pass, 26 of 26 items
   * - exceptions
     - pass, 3 of 3 items
     - pass, 3 of 3 items
   * - rebuilt
     - pass, 10 of 10 items
     - pass, 9 of 9 items
   * - levels
     - fail, 1 of 2 items
     - n/a
   * - goals
     - pass, 6 of 6 items
     - pass, 2 of 2 items
   * - faults
     - n/a
     - n/a
   * - record
     - fail, 19 of 20 items
     - n/a

.. end handoff_figures checks

.. begin handoff_figures release

.. list-table::
   :header-rows: 1

   * - Figure
     - knn_top
     - knn_part
   * - Worst setup slack (ns)
     - 0
     - 0.01259
   * - Worst hold slack (ns)
     - -0.02696
     - 0.002613
   * - Clock skew, own registers (ns)
     - 0.2115
     - 0.1285
   * - Port register skew (ns)
     - 0.05571
     - 0.04185
   * - Clock slew at TT (ps)
     - 52.12
     - 55.08
   * - Die area (um2)
     - 2.887e+05
     - 2.406e+04
   * - Utilization (%)
     - 69.83
     - 54.72
   * - Cells at synthesis
     - 20808
     - 36516
   * - Signal wire (um)
     - 5.893e+05
     - 2.642e+05
   * - Router violations
     - 0
     - 0
   * - DRC violations
     - 2
     - 0
   * - Power on the workload (mW)
     - 523.4
     - 64.59
   * - Static drop, worst rail (%)
     - 1.308
     - 0.5903
   * - Sustained rate (M queries/s)
     - 138.4
     - 138.4
   * - Latency (cycles)
     - 71
     - 71
   * - BIST, START to DONE (cycles)
     - 5141
     - 5141

.. end handoff_figures release

The partition's worst setup path ends at an SRAM pin, so its setup slack
rests on the SRAM's typical view and is an estimate, as are its SIGNOFF
PASS and every SRAM figure in these notes.

The generated tables in these notes come from
``flow/scripts/handoff_figures.py``. Once ``make views`` and both sign-off
runs have finished, ``make handoff-figures`` writes them between their
markers here.

Open items
----------

* The block is not signed off. Every miss of the last whole run stands in
  ``signoff/pending`` with its figure, and the checks table above gives the
  state of the current databases.
* Release 1.0 (run record 023): both levels' ``--release`` runs fail. Open
  were the partition's data slew at FF (7 pins, up to 323.6 ps), the top's
  setup at SS (-48.9 ps, 6 endpoints), the top's clock slew at TT (77.4 ps
  on 25 pins), the top's ``levels`` check (so its power and drop left the
  partitions out) and flat setup at SS (top -120.00 ps, partition to top
  -3.87 ps).
* With the SRAM's setup and hold checks derated by 10% (run record 025)
  both levels were rebuilt. The partition's whole run gives SIGNOFF PASS,
  its SRAM figures estimates. The top's post-route ECO round (run record
  026) meets setup, data slew and shift hold in sign-off; open at the top
  are hold at SS and TT on one scan input into a partition (-26.96 ps,
  ``scan_in[39]`` into ``u_part7/scan_in[3]``), 2 DRC markers of an M4
  width rule where the round widened a net across a partition, and flat
  timing (top setup -81.63 ps on port budgets, shift hold at FF -0.12 ps).
  The top's views in this folder are those of that build, not of release
  1.0.
* The partition of run record 028 gives SIGNOFF PASS, and over its whole
  GDS (``make layout-rules``) has no W.3 marker and none on M2 or M3; it has
  15,178 M1 markers around the vias onto cell pins, in classes that
  sign-off counts as broken by stock blocks. The top has not been laid out
  on it. The last top layout that finished (run record 027, on an earlier
  partition) breaks W.3 nowhere on the die and has 13,527 M3.S.2 markers
  (signal M3 21 nm from the 34 nm ends of the supply grid's M3 via pads,
  against 25 nm) and 132,484 M1 markers, the partitions' copies included;
  it has not been through sign-off.
* The SRAMs are abstracts without layout or a slow and fast view (see
  `Hand-off files`_).
* Capture (``scan_mode`` 1, ``scan_en`` 0) has no mode file, so sign-off has
  not timed it. The place-and-route file times ``scan_clk`` on both trees
  with ``scan_en`` free, so the flow's hold repair saw the capture paths.
  The only capture clock is ``scan_clk``, so capture is not at speed.
* No ATPG patterns or test protocol file are part of the hand-off.
* The top's M8 and M9 straps cross the PLL keep-out. The SoC must confirm
  that the PLL needs nothing above M7 there.
* The drop figures rest on the assumed bump plan. The SoC's own plan needs a
  drop run of its own.
* The top's mode and place-and-route files set ``set_driving_cell`` even with
  ``KNN_TIMING_VIEW`` set, so ``make views`` writes the top's timing views
  from a copy of ``constraints/knn_top.flow.sdc`` without that line.
