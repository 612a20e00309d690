Lindesberg-CFB integration notes
================================

The block is one flat hard macro, ``cfb``, of 2,679.96 x 1,784.32 um on sky130 with the sky130_fd_sc_hd cells and ten sky130_sram_1kbyte_1rw1r_32x256_8 memories.
It sits between the probe down-converter on its west side and the cavity loop and drive on its east side, and both neighbours run on the same 75 MHz clock.
It comes in four revisions with the same outline and pins.
The base, revision B, a metal-only change of the base layout, and revision C, a second metal-only change made on revision B's layout, share every cell.
Revision D is an all-layer stepping that carries revision C's function in a netlist and layout of its own.
A compact derivative, ``cfb_compact``, is a separate mask set with revision B's function in a smaller outline (section Compact derivative below), and the speed grade ``cfb_fast`` is another with revision B's function at 90 MHz in the base's outline (section Speed grade at 90 MHz below).
Ports, registers and cycle timing are specified in *Lindesberg-CFB ports and registers*, revision B in its section "Revision B".
The floorplan, the clock tree and the budgets are derived in *Lindesberg-CFB design plan*.

Views
-----

``make handoff`` writes the views of the four revisions from their routed layouts, the base into ``build/handoff/base/``, revision B into ``build/handoff/revb/``, revision C into ``build/handoff/revc/`` and revision D into ``build/handoff/revd-views/revd/``, those of the compact derivative into ``build/handoff/compact/``, those of the speed grade into ``build/handoff/fast-views/fast/``, those of the low-power revision into ``build/handoff/lp-views/lp/``, those of the two-lane derivative into ``build/handoff/twolane-views/twolane/`` and those of the merged-memory derivative into ``build/handoff/merged-views/merged/``.

=========================  ==========================================================================
file                       content
=========================  ==========================================================================
``cfb.gds``                layout with the memories merged, pins on the pin datatype
``cfb.lef``                abstract with pins, obstructions and antenna figures
``cfb_CORNER.lib``         timing views at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
``cfb_CORNER.spef``        parasitics of the same three corners
``cfb.v``                  final netlist with scan, without supply pins
``cfb_pg.v``               final netlist with supply pins and the physical cells, for LVS
``cfb_MODE.sdc``           constraints of one mode (func, shift, capture), values resolved
=========================  ==========================================================================

Each timing view was written in a session of its own corner, from a copy of the SDC without the driving-cell lines, so the fast view carries the fast clock-to-output.
Each mode's SDC was written from the timed layout at ss and times exactly as the project's constraints there.
The port budgets in it refer to the clock arrival at a register pin (``-reference_pin``), which the block's constraints choose at each corner, so at tt and ff the written file differs from them by up to 15 ps of hold.
Paths through the memories rest on their typical view with a 10% derate, so the figures of those paths are estimates.

Pins and supplies
-----------------

* Probe pins are at the middle of the west edge and drive pins on the east edge, both about y = 892 um, level with the band of logic between the memory rows.
* APB and scan pins are on the south edge east of x = 2,090 um, and ``clk`` enters the south edge at x = 1,579.87 um, in the channel between two memories.
* Signals use met1 to met4 inside the block.
  The block's met5 carries only its supply straps, so a route of the chip over the block must stay off met5.
* VDD and VSS are met5 pins at the ends of the horizontal straps on the west and east edges (3.2 um wide, 54.4 um pitch), and nowhere else.
  The chip grid must meet them there.
* The block's own static drop at the workload is 5.0 mV (0.28%) in the base and 5.0 mV (0.28%) in revision B, which leaves 2.7% of the 3% budget of each rail for the chip grid.
  The workload power in sign-off's power check is 80.4 mW in both revisions, an estimate because the memories have only a typical view; the specification sets each memory at 3 mW for the drop.

Clocks and port timing
----------------------

The core clock insertion is 3.02 ns at most at ss (2.89 ns mean arrival, 1.66 ns at tt, 1.11 ns at ff), against the 3.5 ns figure to which both neighbours also build.
Revision B keeps the base's clock tree cell for cell, so its figures are the same.
Port budgets count from the mean clock arrival, and every port register sits within 0.3 ns of it.

===================  ==============================  ==================
ports                budget outside the block        clock
===================  ==============================  ==================
``probe_*``          6.0 ns input                    core_clk
``drive_*``          6.7 ns output                   core_clk
``apb_*``            16 ns input and output          apb_clk (40 ns)
``scan_*``           40% of the period               core_clk, apb_clk
===================  ==============================  ==================

``apb_pclk`` is asynchronous to ``clk``, and every crossing between them is inside the block.
``rst_n`` and ``apb_presetn`` may assert at any time and are released inside the block on the second rising edge of their own clock.

Test
----

``scan_mode`` and ``scan_en`` are static inputs, 0 in normal operation.
In scan mode the reset pins act on the flops directly and the clock gates open on ``scan_en``.
There are nine chains, ``scan_in[i]`` to ``scan_out[i]``: chains 0 to 7 on ``clk`` with 345 or 346 flops, and chain 8 on ``apb_pclk`` with 130 flops.
Every flop is on a chain but one in every configuration: the status clear's falling-edge flop ``u_regs.clear_taken``, which patterns must treat as uncontrolled and unobserved.
The chains include the 26 spare flops and are the same in both revisions.
Shift runs at 20 MHz.
Chain 8 and chains 0 to 7 sit on different clocks, so a tester must pulse ``apb_pclk`` and ``clk`` as two clocks.

Revision B
----------

Revision B adds the abort-gap hold and the saturation flags (*Lindesberg-CFB ports and registers*, section "Revision B").
Software sees one difference: STATUS[11:8] hold the four sticky saturation flags, which read as 0 in the base.
ID is the same in both, so software cannot tell the revisions apart by reading it.

It is made from the signed-off base layout by ``flow/eco_revb.tcl``, which connects 32 spare cells (5 for the abort-gap hold, 27 for the flags) and reroutes only the nets it touches.
No cell is added, removed, moved or resized, and the clock tree, pins and outline are the base's, as sign-off's frozen check confirms against the base DEF.
The layer XOR of the two GDS files finds every layer through li1 equal, and differences only on mcon, met1 to met4 and their vias (run record *Closure: spare lattice, taps and revision B*).
Revision B's views therefore have the base's pins, size and obstructions, and its timing views differ only where the new logic sits.

Revision C
----------

Revision C adds the drive interlock (*Lindesberg-CFB ports and registers*, section "Revision C").
Software sees one new control, CONFIG[31] (INTERLOCK), which reads back as written and reads 0 in the base and revision B.
With INTERLOCK at 1, every release of a frame whose decision cycle finds any sticky error (STATUS[4:0]) set sends nothing: ``drive_valid`` stays low for its four cycles and the other drive outputs stay 0, as for a dropped frame.
The cavity loop must therefore treat a missing frame as it treats a dropped one.
The decision is made three cycles before the frame's first drive beat, so a frame is sent whole or not at all.

The interlock is off after reset.
An APB reset clears INTERLOCK.
A core reset keeps it, as it keeps the rest of CONFIG, but clears the sticky errors, so nothing is held until a new error is set.
Software that writes ones to CONFIG's reserved bits, as revision B allows, turns the interlock on.

At D > 0 frames are judged at release, and the alignment delay still holds up to D frames when an error is seen.
Software must therefore write CLEAR so that it acts only after the release of the frame whose beat set the last error has been judged (its decision cycle is given in the interface, section "Revision C"), or reset the core.
At D = 0 that is 143 cycles after the frame's last probe beat when the lanes were idle, so a CLEAR written as soon as STATUS shows the error can let the faulty frame itself leave.
A CLEAR written earlier lets the held-back frames leave with the sample index and order that the fault gave them.

It is made from revision B's signed-off layout by ``flow/eco_revc.tcl``, which connects 27 more spare cells and reroutes only the nets it touches.
No cell is added, removed, moved or resized against the base, the clock tree is the base's, and the layer XOR against the base finds every layer through li1 equal.
Revision C's views therefore have the base's pins, size and obstructions.

Revision D
----------

Revision D has revision C's function in its own netlist, synthesized from revision C's RTL and laid out anew, instead of in spare cells.
It is a drop-in for the base, with the same outline (2,679.96 x 1,784.32 um), pins, memories, constraints and supplies.
At every port and in every register it equals revision C in every cycle, the interlock's limits above included, and ID reads as in revisions B and C, so software cannot tell revision D from revision C.

Its views are built by ``make handoff`` in ``build/handoff/revd-views/revd/``, with the same file names and cell name as the base's, so a chip takes one of them, never both.
Its core clock insertion is 3.04 ns at most at ss (2.93 ns mean, 1.66 ns at tt, 1.12 ns at ff), every port register sits within 0.13 ns of the mean arrival at ss, and its own static drop is 5.0 mV (0.28%), all from its record run (run record *Revision D*).
The drive outputs leave +4.228 ns of their 6.7 ns budget at ss.
The neighbours' paths must be checked with revision D's own views.

Scan has nine chains as in the base: chains 0 to 7 on ``clk`` with 346 or 347 flops, and chain 8 on ``apb_pclk`` with 135 flops, spare flops included (10 on ``clk``, 12 on ``apb_pclk``).
The chains differ from those of the base and revisions B and C, so test patterns must be made from revision D's own netlist.

Compact derivative
------------------

``cfb_compact`` has revision B's function and registers, the same ports, clocks, modes, port budgets and memories, and its own layout in a 3:2 outline at 65% starting utilization.
Its views have the same file names as the base's, and its LEF and Liberty carry the cell name ``cfb``, so a chip takes one of the two outlines, never both.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - item
     - release 1.0 (base, revision B)
     - compact derivative
   * - die
     - 2,679.96 x 1,784.32 um, 4,781,906 um²
     - 2,227.78 x 1,496.00 um, 3,332,759 um² (69.7%)
   * - probe pins, west edge
     - centred on y = 892 um
     - centred on y = 747 um
   * - drive pins, east edge
     - centred on y = 892 um
     - centred on y = 747 um
   * - APB, reset and scan pins
     - south edge, x = 2,109.79 to 2,601.99 um, 4.6 um pitch
     - south edge, x = 1,039.83 to 1,186.57 um, 1.38 um pitch
   * - ``clk``
     - south edge, x = 1,579.87 um
     - south edge, x = 1,156.21 um
   * - ``VDD``, ``VSS``
     - met5 strap ends on the west and east edges
     - met5 strap ends on the west and east edges

* The probe and drive pins keep their 4.08 um pitch and order, centred on the band middle.
* The 83 APB pins, ``clk``, ``rst_n`` and the 20 scan pins all lie in the one gap between the south memory pairs, on met2 at a pitch of three tracks (1.38 um), APB first, then ``clk``, then reset and scan.
  The chip's routes to them must arrive on met2 or met3 at that pitch.
* The grid is the base's: met5 straps at 54.4 um across the whole die, fed only at their ends on the west and east edges (26 of VDD and 27 of VSS), and no signal on met5.
* The block's own static drop at the workload is 3.6 mV (0.20%) of each rail, which leaves 2.8% of the 3% budget for the chip grid, with each memory at 3 mW.
  The workload power in sign-off's power check is 79.8 mW, an estimate as for the base.

The core clock insertion of the derivative is shorter than the base's, because its trunk is 747 um up and 42 um along against 892 and 240 um:

======  ======================  ======================  ======================
corner  base, mean / latest     compact, mean / latest  compact less base
======  ======================  ======================  ======================
ss      2.885 / 3.018 ns        2.677 / 2.878 ns        -0.208 / -0.140 ns
tt      1.598 / 1.663 ns        1.488 / 1.578 ns        -0.110 / -0.085 ns
ff      1.071 / 1.111 ns        1.004 / 1.058 ns        -0.067 / -0.053 ns
======  ======================  ======================  ======================

Both are under the 3.5 ns figure to which the neighbours build.
A neighbour balanced to the base's insertion sees the derivative's outputs about 0.07 ns earlier at ff, which is taken from the hold margin of the paths that it captures from ``drive_*``, and the same amount is added to the setup margin of those paths.
Hold across the boundary must therefore be checked at ff with the derivative's own views.

Scan has nine chains as in the base: chains 0 to 7 on ``clk`` with 347 flops, and chain 8 on ``apb_pclk`` with 146 flops, spare flops included (18 on ``clk``, 24 on ``apb_pclk``).
Against release 1.0, the derivative differs in its outline, its memory arrangement and pin positions, its chains and spare cells, and its netlist, which is synthesized from the patched RTL rather than made by a metal change; its function and registers are those of revision B.

Speed grade at 90 MHz
---------------------

``cfb_fast`` is revision B's function, registers and cycle timing with ``clk`` at 90 MHz (11.111 ns), and a drop-in for the base: the same outline, pins and memory positions, with its own netlist and layout.
The probe down-converter and the cavity loop must move to the same 90 MHz clock, because both streams are sampled on ``clk`` with no crossing, and they keep the base's budgets in ns (6.0 ns for the probe inputs and 6.7 ns for the drive outputs).
``apb_pclk`` stays at 25 MHz, and shift and capture at 50 ns.
Its views have the same file names and cell name as the base's, so a chip takes one of the two, never both.

``make fast-pins`` compares the grade's abstract LEF with the base's, pin by pin, and the memories' placements in the two final DEF files:

.. code-block:: text

   PINS EQUAL: 181 pins, 307 shapes on met2, met3, met5, same names, directions, layers and positions
   MEMORIES EQUAL: the 10 memories at the base's positions and orientations

The grade's clock tree is built with the base's settings and arrives later than the base's:

======  ======================  ======================  ======================
corner  base, mean / latest     grade, mean / latest    grade less base
======  ======================  ======================  ======================
ss      2.885 / 3.018 ns        3.021 / 3.162 ns        +0.136 / +0.144 ns
tt      1.598 / 1.663 ns        1.676 / 1.727 ns        +0.078 / +0.064 ns
ff      1.071 / 1.111 ns        1.125 / 1.155 ns        +0.054 / +0.044 ns
======  ======================  ======================  ======================

Both are under the 3.5 ns figure to which the neighbours build.
The grade's outputs reach a neighbour about 0.05 ns later at ff than the base's, which adds to the hold margin of the paths that it captures from ``drive_*`` and takes the same from their setup margin, and its inputs are captured later by the same amount.
The neighbours' paths must be checked at 11.111 ns with the grade's own views.

* The grid, pins and supply straps are the base's.
  The block's own static drop at the workload is 5.5 mV (0.31%) on VDD and 4.9 mV (0.27%) on VSS, with each memory at 3 mW (release 1.2 run), and the workload power in sign-off's power check is 90.3 mW, an estimate as for the base (80.4 mW at 75 MHz).
* Scan has nine chains: chains 0 to 7 on ``clk`` with 347 or 346 flops, and chain 8 on ``apb_pclk`` with 134 flops.

Low-power revision
------------------

``cfb_lp`` is revision B's function, registers and cycle timing at 75 MHz with clock gates on the memories and the lanes' stage registers, and a drop-in for the base: the same outline, pins, memory positions, clocks, port budgets and test modes, with its own netlist and layout.
Its views have the same file names and cell name as the base's, so a chip takes one of the two, never both.
``make lp-pins`` compares its abstract LEF with the base's and the memories' placements in the two final DEF files:

.. code-block:: text

   PINS EQUAL: 181 pins, 307 shapes on met2, met3, met5, same names, directions, layers and positions
   MEMORIES EQUAL: the 10 memories at the base's positions and orientations

The workload power in sign-off's power check is 53.3 mW against the base's 80.4 mW, an estimate as for the base:

======================  ==========  ==========
power, mW               base        cfb_lp
======================  ==========  ==========
total                   80.4        53.3
memories, Liberty       28.9        4.4
memories, 3 mW each     30.0        30.0
clock network           5.5         5.0
sequential              8.0         6.2
combinational           8.1         7.6
======================  ==========  ==========

Each memory's ``clk0`` is gated by its select and pulses only when the memory is accessed, and ``clk1`` is held still in normal operation.
The block's own static drop at the workload is 3.05 mV (0.17%) on the worse rail, with each memory at 3 mW, which leaves 2.8% of the 3% budget for the chip grid.

The lanes' stage registers and the memories sit behind gates, and the revision's tree is built for them, with each lane stage gate cloned for every cluster of at most 20 flops; at release 1.10 the core clock reaches the flops of the two at these times (``make clock_insertion_routed``, ``make lp-clock-insertion``):

======  ======================  ======================  ==========================
corner  base, mean / latest     cfb_lp, mean / latest   cfb_lp memory pins, latest
======  ======================  ======================  ==========================
ss      2.936 / 3.029 ns        3.185 / 3.367 ns        3.197 ns
tt      1.633 / 1.674 ns        1.752 / 1.841 ns        1.763 ns
ff      1.103 / 1.125 ns        1.176 / 1.229 ns        1.185 ns
======  ======================  ======================  ==========================

Both are under the 3.5 ns figure to which the neighbours build, flops and memory pins alike.
The revision's clock arrives up to 0.338 ns later than the base's at ss (0.249 ns on the mean), so its outputs reach a neighbour that much later, which takes from the setup margin of the paths that the neighbour captures from ``drive_*``, and its inputs are captured later by the same amount, which takes from the hold margin of the paths into ``probe_*``.
The neighbours' paths must be checked with the revision's own views.

* Scan has nine chains: chains 0 to 7 on ``clk`` with 349 flops, and chain 8 on ``apb_pclk`` with 134 flops.
  In shift every clock gate is open on ``scan_en``, so the memories are clocked and take whatever the shifting flops select: memory contents are not kept across a scan test, and software must reload the coefficients after one (a core reset clears both banks).
* Port 1 of each memory is never selected, and its clock is a stopped pin behind a shut gate in every mode; the timing views carry no clock to it.


Two-lane derivative
-------------------

``cfb_2lane`` is the low-power revision at two lanes: the same registers, function and clock gates, with seven memories, in an outline of its own.
It is a mask set of its own and not a drop-in for the base: the pin names, directions, layers and edges are the base's, their positions are its own.
Its views are built by ``make handoff`` in ``build/handoff/twolane-views/twolane/``, with the same file names and cell name as the base's.
The ID register reads 0x43464220 (two lanes).

==========================  ====================================================
item                        value
==========================  ====================================================
die                         2,251.24 x 1,501.44 um (3,380,102 um²), core 16.10 um in from the west and east edges, 16.32 um from the south and north
probe inputs                west edge, met3, y 677.62 to 824.50 um
drive outputs               east edge, met3, y 677.62 to 824.50 um
``clk``                     south edge, met2, x 1,126.31 um
APB pins                    south edge, met2, x 1,656.23 to 2,033.43 um, 4.6 um apart
``rst_n``, scan pins        south edge, met2, x 2,056.43 to 2,148.43 um
``VDD``, ``VSS``            met5, the ends of the met5 straps on the west and east edges
==========================  ====================================================

The workload power in sign-off's power check is 43.5 mW, an estimate as for the other configurations:

======================  ==========  ==========
power, mW               cfb_lp      cfb_2lane
======================  ==========  ==========
total                   53.3        43.5
memories, Liberty       4.4         4.3
memories, 3 mW each     30.0        21.0
clock network           5.0         4.9
sequential              6.2         5.9
combinational           7.6         7.4
======================  ==========  ==========

The block's own static drop at the workload is 2.53 mV (0.14%) on the worse rail, with each memory at 3 mW, which leaves 2.86% of the 3% budget for the chip grid.

The core clock arrives earlier than in the low-power revision, because the trunk is shorter (release 1.10, ``make lp-clock-insertion``, ``make twolane-clock-insertion``):

======  ======================  ========================  =============================
corner  cfb_lp, mean / latest   cfb_2lane, mean / latest  cfb_2lane memory pins, latest
======  ======================  ========================  =============================
ss      3.185 / 3.367 ns        2.916 / 3.098 ns          2.935 ns
tt      1.752 / 1.841 ns        1.610 / 1.708 ns          1.617 ns
ff      1.176 / 1.229 ns        1.082 / 1.145 ns          1.083 ns
======  ======================  ========================  =============================

Both are under the 3.5 ns figure to which the neighbours build, flops and memory pins alike, and the neighbours' paths must be checked with the derivative's own views.

* Throughput: a lane takes 195 of the 208 cycles of a frame (the bench's ``lane_cycles`` figure is 194), so every frame at the nominal turn spacing is processed.
  Probe to drive at D = 0 is 209 to 221 cycles, and at most 400 cycles for a frame whose first beat follows the last beat of a frame that found the lanes idle, which then waits a whole lane period (limit 416).
* Scan has nine chains: chains 0 to 6 on ``clk`` with 272 flops, chain 7 with 271, and chain 8 on ``apb_pclk`` with 134 flops.
  As in the low-power revision, memory contents are not kept across a scan test, and software must reload the coefficients after one.
* Port 1 of each memory is never selected, and its clock is a stopped pin behind a shut gate in every mode.


Merged-memory derivative
------------------------

``cfb_merged`` is revision B's function at three lanes with each lane's state and coefficients in one memory read through both ports, so it holds four sky130_sram_1kbyte_1rw1r_32x256_8 memories instead of ten, in an outline of its own.
Its ports and registers are revision B's cycle for cycle, and the ID register reads 0x43464230, as revision B's does.
It is a mask set of its own and not a drop-in for the base: the pin names, directions, layers and edges are the base's, their positions are its own.
Its views are built by ``make handoff`` in ``build/handoff/merged-views/merged/``, with the same file names and cell name as the base's.

==========================  ====================================================
item                        value
==========================  ====================================================
die                         1,864.74 x 1,253.92 um (2,338,235 um²), core 16.10 um in from the west and east edges, 16.32 um from the south and north
memories                    three lane memories and the alignment memory in two rows of two, none against the die edge
probe inputs                west edge, met3, y 553.18 to 700.06 um
drive outputs               east edge, met3, y 211.82 to 358.70 um, beside the alignment memory
APB pins                    south edge, met2, x 799.71 to 1,026.03 um
``clk``                     south edge, met2, x 1,031.55 um
``rst_n``, scan pins        south edge, met2, x 1,037.07 to 1,092.27 um
``VDD``, ``VSS``            met5, the ends of the met5 straps on the west and east edges
==========================  ====================================================

The workload power in sign-off's power check is 55.6 mW, against 80.4 mW for revision B, an estimate as for the other configurations.
The four memories take 23.6 mW of it, each its typical view's 2.9 mW and the specification's 3 mW.
The block's own static drop at the workload is 2.79 mV (0.155%), which leaves 2.85% of the 3% budget for the chip grid.

The core clock reaches the flops at 3.039 ns and the memory clock pins at 2.857 ns at the latest at ss (1.663 and 1.591 ns at tt, 1.114 and 1.073 ns at ff), under the 3.5 ns figure to which the neighbours build.
Both clock pins of each lane memory are clocked.

* Throughput and latency are revision B's: a lane takes 134 cycles on the bench and probe to drive at D = 0 is 161 cycles.
* Scan has nine chains: chains 0 to 7 on ``clk`` with 550 or 551 flops, and chain 8 on ``apb_pclk`` with 146 flops.
  In shift the memories take whatever the shifting flops select, so memory contents are not kept across a scan test, and software must reload the coefficients after one.
* A core reset clears both coefficient banks and the state, as in the base.

