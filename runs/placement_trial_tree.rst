Three-lane placement and trial clock tree
=========================================

The first layout of the three-lane netlist (17,494 cells, ten macros) on its designed floorplan, taken through scan swap, placement, spare clusters, chain stitching, repair and a trial clock tree, with a trial global route for congestion.
The commands were ``make synth``, ``make place cts trial_route picture`` and ``make floorplan_check early`` at commit b3e2cf1, four threads.
Floorplan through placement took 59 s, the tree with its three insertion reports 20 s and the trial route 6 s.
Before the sizing decision, the same flow on a two-lane netlist of 12,446 cells (seven macros) placed at +1.22 ns and built a trial tree of 2.65 to 2.93 ns at ss.

Floorplan
---------

The core is 2,647.76 x 1,751.68 um (45.0% utilization, aspect 1.51).
Five memories with their 60 um channels do not fit a row of that width, so neighbours stand as mirrored pairs that share one channel (north row MY R0 MY R0 MY, south row R180 MX R180 MX), and the alignment memory stands in the east end of the band with a 150 um column to the east edge.
The floorplan check passed every item::

    PASS  utilization        45.0% (180119 um2 cells, 1907126 um2 macros, 4638028 um2 core), target 45 +- 1.5%
    PASS  macro orientation  10 macros, north row R0 or MY, south row MX or R180, band R0, port 0 facing the band
    PASS  scan chains        9 chains, lengths 357 357 357 357 357 357 357 356 124, 2979 flops
    PASS  spare reach        every site within 128.3 um of a cluster (worst at 1924, 423), target 150 um
    floorplan check: PASS

A copy of the DEF with lane 2's coefficient memory turned to N failed the check (``FAIL macro orientation``, exit 1), and so did the flow settings with met5 signals (``tests/cases/floorplan_met5.mk``).

Placement timing
----------------

Timing is at ss with the scan flops, clock gates, 5% OCV derates, the locked uncertainties and placement parasitics, with ideal clocks.
Global placement read -2.61 ns (TNS -46.25 ns) before repair, and the repaired placement meets every path:

==========================  ==========
stage                       slack (ns)
==========================  ==========
R, partial sums             +1.21
M1                          +1.33
harmonic sum                +1.36
A, leak                     +1.46
M2                          +1.85
APB address to read data    +3.37
drive output                +4.16
SRAM read                   +4.47
probe input                 +5.40
==========================  ==========

TNS is 0 and hold at ss +0.17 ns.
After the trial tree and its repair the worst setup slack is +1.64 ns and hold +0.06 ns, with five hold buffers.
No RTL path needed shortening at this stage.

Trial clock tree
----------------

The tree is a trunk from the ``clk`` pin up the channel between the lane 1 and lane 2 coefficient memories to the centre of the band, then a balanced tree of nine levels (447 buffers and inverters) built from the clock source, so the gated branches are balanced with the free ones.
``scripts/clock_insertion.tcl`` measured the insertion to every flop and every SRAM clock pin::

    flops      2855  min  2.932  max  3.186  mean  3.062  skew  0.254 ns   latest u_harm_sum.sum_data[30]$_DFF_P_/CLK
    sram         20  min  3.004  max  3.153  mean  3.079  skew  0.149 ns   latest u_lane[0].u_state_i.u_macro/clk1
    CLOCK INSERTION PASS: 3.186 ns at slow against the 3.500 ns cap, skew 0.254 ns

=======  ==================  ==========
corner   insertion (ns)      skew (ns)
=======  ==================  ==========
ss       2.932 to 3.186      0.254
tt       1.709 to 1.854      0.144
ff       1.183 to 1.302      0.119
=======  ==================  ==========

The first trial placed its own trunk buffer at the pin and measured 3.406 ns at ss.
The clock path showed that the tree builder always adds a root buffer at the pin, so our first trunk buffer was a second one in series.
Taking the trunk step from 800 to 1,200 um removed it and saved 0.22 ns.
The script was seen to fail on a cap of 1.0 ns (``CLOCK INSERTION FAIL``, non-zero exit).

Congestion
----------

The trial global route of the tree database (no repair) ended with 21 tracks over the adjusted capacity on 20 gcell edges, all with free tracks, and none over the real capacity::

    [INFO GRT-9010] 20 gcell edges exceed the adjusted capacity by 21 tracks; all have free tracks.

Layer use is 11.7% on met1, 17.8% on met2, 15.1% on met3 and 6.5% on met4.

Not checked here
----------------

Nothing is detail-routed, and the timing and insertion above use placement parasitics, so the 0.31 ns insertion margin and the slacks are judged again after routing.
The port 1 clock pins of the memories sit on the outer edges of the rows and are the latest sinks at tt and ff.
IR drop was not analysed.
