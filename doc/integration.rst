Lindesberg-CFB integration notes
================================

The block is one flat hard macro, ``cfb``, of 2,679.96 x 1,784.32 um on sky130 with the sky130_fd_sc_hd cells and ten sky130_sram_1kbyte_1rw1r_32x256_8 memories.
It sits between the probe down-converter on its west side and the cavity loop and drive on its east side, and both neighbours run on the same 75 MHz clock.
Ports, registers and cycle timing are specified in *Lindesberg-CFB ports and registers*.
The floorplan, the clock tree and the budgets are derived in *Lindesberg-CFB design plan*.

Views
-----

``make handoff`` writes the views from the routed layout, and ``make final`` the GDS.

=================================  ==========================================================
file                               content
=================================  ==========================================================
``build/flow/final.gds``           layout with the memories merged, pins on the pin datatype
``build/handoff/cfb.lef``          abstract with pins, obstructions and antenna figures
``build/handoff/cfb_CORNER.lib``   timing views at ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95
``build/handoff/cfb_CORNER.spef``  parasitics of the same three corners
``build/handoff/cfb.v``            final netlist with scan
``build/handoff/cfb.sdc``          constraints of the block (func mode by default)
=================================  ==========================================================

Each timing view was written in a session of its own corner, from a copy of the SDC without the driving-cell lines, so the fast view carries the fast clock-to-output.
Paths through the memories rest on their typical view with a 10% derate, so the figures of those paths are estimates.

Pins and supplies
-----------------

* Probe pins are at the middle of the west edge and drive pins on the east edge, both about y = 892 um, level with the band of logic between the memory rows.
* APB and scan pins are on the south edge east of x = 2,090 um, and ``clk`` enters the south edge at x = 1,579.87 um, in the channel between two memories.
* Signals use met1 to met4 inside the block.
  The block's met5 carries only its supply straps, so a route of the chip over the block must stay off met5.
* VDD and VSS are met5 pins at the ends of the horizontal straps on the west and east edges (3.2 um wide, 54.4 um pitch), and nowhere else.
  The chip grid must meet them there.
  The block's own static drop at the workload is 5.0 mV (0.28%), which leaves 2.7% of the 3% budget of each rail for the chip grid.

Clocks and port timing
----------------------

The core clock insertion is 3.13 ns at most at ss (2.91 ns mean arrival, 1.73 ns at tt, 1.16 ns at ff), against the 3.5 ns figure to which both neighbours also build.
Port budgets count from the mean clock arrival, and every port register sits within 0.2 ns of it.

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
There are nine chains, ``scan_in[i]`` to ``scan_out[i]``: chains 0 to 7 on ``clk`` with 360 and 359 flops, and chain 8 on ``apb_pclk`` with 127 flops.
Shift runs at 20 MHz.
Chain 8 and chains 0 to 7 sit on different clocks, so a tester must pulse ``apb_pclk`` and ``clk`` as two clocks.

Revision B
----------

Revision B is a metal-only change of this layout.
It uses the 134 spare clusters (two nand2, two nor2, two inverters, a mux2, an and2, an and3, an and3b, a nor3b, an o21a, an o21ba, an a21oi and a scan flop each, named ``spare_X_Y_CELL``) and the nets that the base keeps for it.
Its pins, outline and every layer up to li1 stay as they are, so the views above keep their pins and size.
