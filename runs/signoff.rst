First whole sign-off run
========================

The first full pass of the three-lane block through synthesis, placement, the clock tree, routing, fill and GDS, then the whole sign-off run in the func, shift and capture modes at ss, tt and ff, and the project's own checks::

    make signoff SIGNOFF_FLAGS=--record

The build was at commit dd1580e with four threads.
Synthesis and the layout to GDS took about six minutes, the sign-off run 31 minutes (the DRC deck 30 of them), and the project's checks under a minute.
The run ended::

    SIGNOFF PASS cfb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    sign-off and the project checks passed

``runs/signoff.csv`` holds the recorded figures that later runs are held to.

A second ``make signoff``, in a fresh clone of commit 99fb454 whose build folder held only what CI had built there (synthesis through placement), rebuilt the rest from the committed files and gave the same figures, so its record check passed as well::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cfb: 30 passed; not applicable: frozen, rebuilt, levels, faults
    sign-off and the project checks passed

First attempt
-------------

A first whole run on the routed layout before the last RTL change failed one group, slack, in the two test modes::

    fail output_setup/shift/ss_100C_1v60: -12.415 ns (at least 0), apb_presetn to apb_pready; 2 of 80 endpoints miss, by 24.63 ns in all

With ``scan_mode`` set, the reset synchronizers are bypassed, so ``apb_presetn`` ran through the reset buffer tree into the combinational APB response.
That path carries the reset's one-period bound (13.333 ns) and the test-mode output delay (20 ns), so no layout could meet it.
Moving the bound off the output ports instead only moved the miss, because the pin then needs a test-mode input budget, which the bound of one core period cannot hold.
We therefore changed the RTL: the APB response takes the synchronized reset in every mode, and only the flops see the bypass.
The same run also showed that the supply pins covered each met5 strap along its whole length, so the IR analysis fed the rails everywhere.
The grid hook now keeps the pins at the strap ends on the west and east edges only.

================================  =================  =================
figure                            first attempt      this run
================================  =================  =================
setup, shift and capture at ss    -12.415 ns         +3.206 ns
supply pin shapes a rail          96 (whole straps)  64 (strap ends)
IR drop                           pass               0.28% (5.0 mV)
checks failed                     slack, record      none
================================  =================  =================

Results
-------

Timing is on the extracted layout (max RC at ss, nominal at tt, min RC at ff) with 5% OCV and the locked uncertainties.
Paths through the memories rest on their typical view and are estimates.

=========  ============  ============  ============  ============  ============  ============
mode       setup ss      setup tt      setup ff      hold ss       hold tt       hold ff
=========  ============  ============  ============  ============  ============  ============
func       +1.747        +5.099        +5.436        +0.359        +0.170        +0.082
shift      +3.206        +7.099        +7.905        +0.378        +0.170        +0.082
capture    +3.206        +7.099        +7.905        +0.378        +0.170        +0.082
=========  ============  ============  ============  ============  ============  ============

All slacks are in ns.

================================  ==================================
figure                            value
================================  ==================================
core clock latency (mean, ss)     3.00 ns
core clock skew                   0.352 ns
clock pin slew at tt              128.7 ps (limit 150)
port register skew                0.194 ns
router violations, DRC markers    0, 0
LVS                               10 of 10 items pass
antenna                           pass
power (workload)                  82.2 mW, of which 58.9 mW memories
IR drop                           0.28% (5.0 mV) of 1.60 V, limit 3%
placed cells, utilization         25,415, 47.7% with taps
signal wire                       1,530 mm, 189,271 vias
================================  ==================================

The project's own checks passed on the same build:

- ``scripts/clock_insertion.tcl``: ``CLOCK INSERTION PASS: 3.266 ns at slow against the 3.500 ns cap, skew 0.359 ns`` (1.789 ns at tt, 1.201 ns at ff).
- Floorplan, scan and spare check: every item passed, spares 8.66% of the synthesized cell area with every site within 129.3 um of a cluster.
- Scan shift simulation: ``SCAN PASS 9 chains``, lengths 8 x 357 on ``clk`` and 123 on ``apb_pclk``, each equal to the flow's chain report.
- Four-state reset check: ``XCHECK PASS`` on the RTL and on the synthesized netlist.

Each of these was seen to fail on a bad input: the insertion script on a 1.0 ns cap, the floorplan check on a moved pin, a mirrored macro, met5 signals, a cut chain, a 40% utilization and, with the east-half spare clusters renamed, on spare reach, channels and flops (``FAIL spare reach every site within 1489.8 um of a cluster``), the scan shift check on a tied scan input and a wrong chain length, and the reset check on a register without its reset.

Not checked
-----------

- The memories are black boxes to DRC and LVS, and their timing and power come from the typical view alone.
- Density rules were not run, since the configuration does not ask for them.
- The IR analysis is static and takes each memory as 3 mW on top of its Liberty power.
