Low-power revision
==================

The low-power revision ``cfb_lp`` is revision B's RTL with kit clock gates on both clocks of every memory and on the lanes' stage registers, synthesized and laid out against the project's constraints at 75 MHz in the base's outline, with the base's pins and memory positions (plan, section *Low-power revision*).
Its goal is a sign-off workload power of at most 60 mW.
Each move was judged by sign-off's power check on a routed layout, with the workload's activity from sign-off's own simulation of the final netlist, and broken down by ``scripts/power_breakdown.py``.

.. image:: lp_routed.png

Attempts
--------

Two layouts were taken to the end of the flow, each from its own synthesis, with the same flow settings and spare plan.
Attempt 1 is the memory moves alone: the revision's memory wrapper and gate, with revision B's lane (its memories passing ``scan_en``), built from commit b96feb3 in a scratch copy and signed off with ``--only power``.
Attempt 2 adds the lane stage gates and is the kept layout (commit c7f9d95, ``signoff run signoff/cfb_lp.toml --record``).
The base figures come from release 1.2's sign-off run of the base, whose inputs are release 1.0's.

================================  ============  ============  ============
power, mW                         base          attempt 1     attempt 2
================================  ============  ============  ============
total                             80.424        56.222        53.293
internal                          40.869        16.418        14.273
switching                         9.459         9.709         8.924
leakage                           0.096         0.096         0.096
clock network                     5.470         5.377         5.039
sequential                        7.988         8.027         6.247
combinational                     8.075         8.377         7.564
macro                             58.891        34.441        34.444
memories' Liberty sum             28.891        4.441         4.444
lanes' stage registers            4.885         4.877         3.042
================================  ============  ============  ============

The macro figure holds the specification's 3 mW a memory (30 mW), which no move changes.
The memory moves took 24.45 mW off the memories' Liberty power, within 0.1 mW of the plan's estimate from revision B's select shares.
The stage gates took 1.84 mW off the stage registers, 0.34 mW off the clock network and 0.81 mW off the combinational cells, whose multiplier trees no longer toggle in idle cycles: 2.93 mW in all, against the plan's 1.71 mW for the flops alone.
The 18 valid flops and 15 stage gates that the move adds are in those figures.

Every memory is now charged only in the cycles in which it is selected (attempt 2, its sign-off run):

================================  =========  ==========  ==================  =========
memory                            mW         port 0      clk0 edges per s    clk1
================================  =========  ==========  ==================  =========
alignment delay                   0.063      3.7%        5.61e6              0
coefficients, each lane           0.323      21.7%       3.26e7              0
state, lanes 0 and 1 (4)          0.585      39.7%       5.96e7              0
state, lane 2 (2)                 0.534      36.2%       5.43e7              0
================================  =========  ==========  ==================  =========

Each ``clk0`` pulses exactly as often as its memory is selected, and no ``clk1`` toggles.
The select shares are revision B's, which stores no state for a frame in the abort gap (the base's state memories are selected in 42.1% and 38.4%).

Timing
------

Worst slack in ns, routed. Attempt 1's figures are the flow's own, by the kit's extraction rules (about 0.2 ns more pessimistic than sign-off's at ss); the base's and attempt 2's are sign-off's.

================================  ============  ============  ============
check                             base          attempt 1     attempt 2
================================  ============  ============  ============
func setup, ss                    +1.949        +2.028        +0.906
func setup, tt                    +5.078        +4.928        +5.028
func setup, ff                    +5.467        +5.403        +5.402
shift and capture setup, ss       +3.792        +4.254        +3.136
hold, ff, every mode              +0.075        +0.101        +0.073
clock insertion, latest, ss       3.018         3.254         3.413
memory clock pins, latest, ss     2.932         3.195         3.286
================================  ============  ============  ============

Attempt 2's worst func path at ss runs from lane 2's ``a_q[0]`` to its ``partial_q[21]``, the add into the partial sum, with the launch behind the A stage gate and the capture behind the partial-sum gate.
The flow's report of the same path:

.. code-block:: text

   3.346  clock network delay (propagated)      u_lane[2].a_q[0]$_DFF_P_/CLK
   14.877 data arrival time                     u_lane[2].partial_q[21]$_DFF_P_/D
   2.972  clock network delay (propagated)      capture, next edge
   0.662  slack (MET)                           flow's extraction; sign-off +0.906

The launch is 0.374 ns later than the capture, which is where most of the 1.0 ns between the two attempts goes: the stage gates move the lanes' registers behind gates, and the tree builder gives their branches one more level than the flops it reaches directly.
In shift and capture the worst check is the recovery of ``rst_n`` at a saturation flag under its one-period bound.
Hold is the probe input into the receiver in every mode at ff.

The insertion check (``make lp-clock-insertion``) reads the ten ``clk0`` pins with the flops and lists the ten ``clk1`` pins as stopped:

.. code-block:: text

   flops      2792  min  3.032  max  3.413  mean  3.284  skew  0.380 ns   latest u_lane[0].u_cmul.m1_real_sum[34]$_DFF_P_/CLK
   sram         10  min  3.080  max  3.286  mean  3.148  skew  0.206 ns   latest u_lane[2].u_coef.u_macro/clk0
   stopped  10 SRAM clock pins carry no clock: u_align.u_delay.u_macro/clk1 u_lane[0].u_coef.u_macro/clk1 ...
   CLOCK INSERTION PASS: 3.413 ns at slow against the 3.500 ns cap, skew 0.380 ns

At tt the latest flop is at 1.885 ns and the memory pins at 1.700 to 1.800 ns, and at ff 1.265 ns and 1.138 to 1.201 ns.
Each memory gate hangs on a leaf buffer with five other sinks, and the router's repair sized them down to ``sdlclkp_1``.

The memories' own paths on the final layout (``make lp-memory-paths``, flow's extraction, base at the same rules for comparison):

=================================  ============  ============
path                               base          attempt 2
=================================  ============  ============
port 0 inputs, setup at ss         +6.236        +6.165
memory gate enables, setup at ss   none          +5.384
lane stage gate enables, ss        none          +7.380
read data, half period, ss         +4.567        +4.446
port 0 inputs, hold at ff          +0.270        +0.261
memory gate enables, hold at ff    none          +0.576
=================================  ============  ============

Layout
------

=========================================  ==============  ==============
figure                                     base            attempt 2
=========================================  ==============  ==============
synthesized cells (registers)              17,609 (2,868)  17,788 (2,898)
placed cells                               23,929          24,140
utilization, placed                        47.3%           47.3%
global-route overflow, tracks              5               3
wire                                       1,510.6 mm      1,535.6 mm
static drop, worst rail                    5.00 mV         3.05 mV
spare cells                                2.16%           2.14%
spare reach, worst site                    141.4 um        141.8 um
scan chains on ``clk``                     4 x 346, 4 x    8 x 349
                                           345
scan chain on ``apb_pclk``                 130             134
link reset spread, ss                      0.459 ns        0.226 ns
=========================================  ==============  ==============

The three tracks of overflow lie on met1 at global route, and the detailed router ended with 0 violations.
The revision's spares are 99 clusters (83 gate, 3 drive, 8 core, 3 apb, 2 read), 3,916 um² of its 182,732 um² of synthesized cells, with an ``a21oi`` within 150 um of every memory clock gate and every lane stage gate (``make floorplan_check_lp``).

Function and checks
-------------------

* The locked bench with the revision B patch passes all twelve runs on the revision's RTL in Verilator with assertions and in the simulator (``make lp-bench``), and sign-off's bench, gate simulation from random starts, coverage (99.4% of lines, 98.9% of branches) and mutants (30 of 30, 20 of 20) passed.
* ``make lp-lockstep`` ran the twelve runs on the revision and revision B side by side: every output, every memory select, and every address, write enable, write data and mask of an access agreed, as did the count of accesses at each memory's own clock (29,082 cycles and 87,176 memory accesses in ``test=workload``).
  Write data are compared in writes only, because the gated R register keeps its last load in reads.
  ``make lp-lockstep-bad`` fails as it must: ``LOCKSTEP FAIL: u_lane[0].u_state_i.din0 differs at 10020.501 ns on a write``.
* The wrapper assertion fired on a copy with a registered look-ahead gate enable (``make lp-gate-assert-bad``: ``memory selected at an edge whose clock gate is shut``), and never on the revision.
* The wrapper's unit check (``make lp-sram-check``) passed, with 4,256 reads and 8,261 ``clk0`` pulses checked, and failed on the look-ahead copy (``SRAM FAIL cycle 3: clk0 rose 0 times with enable 1``).
* The synthesized, placed and final netlists were proved equal to the revision's RTL, every chain shifts on the final netlist (``SCAN PASS 9 chains``), and ``XCHECK PASS`` holds on the RTL and the final netlist.
* ``make lp-pins``: 181 pins equal to the base's in name, direction, layer and position, and the 10 memories at the base's positions and orientations; ``make lp-pins-bad`` fails on a pin moved by a track.

Not checked: the lockstep bench holds ``scan_en`` at 0, so the gates' test enables are exercised only by the memory wrapper's unit check and the scan shift check; port 1's clocks are stopped and untimed by design; the memories' timing and power rest on their typical view.

Release 1.3
-----------

Release 1.3 is commit c7f9d95.
In a fresh clone of it with an empty build folder, ``make signoff`` (82 minutes, 14:05 to 15:27) confirmed that the inputs of the base and revision B equal 0903425, those of the compact derivative 777847e and those of the speed grade 5eb81f0, rebuilt all five configurations, and ran every project check of the list, which all passed, the bad inputs among them.
Its five sign-off runs side by side ran out of the machine's 47 GB while the project's checks ran beside them, and the kernel killed the runs of revision B and the compact derivative (``Out of memory: Killed process``), so the recipe ended with ``failed: signoff-revb signoff-compact``.
The three others passed:

.. code-block:: text

   SIGNOFF PASS cfb: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cfb_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cfb_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Each record check passed 17 of 17, and the revision's figures are those recorded at c7f9d95 (53.293 mW, setup +0.906 ns at ss, hold +0.073 ns at ff).
The revision's final DEF equals the one of the working build that was signed off with ``--record``, and those of the other four equal the final DEF files of the release 1.2 run.
The two killed runs were started again by hand on the same build, each with the ``--out`` folder that ``make signoff`` gives it, before the release runs below began:

.. code-block:: text

   SIGNOFF PASS cfb_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cfb_revb: 31 passed; not applicable: rebuilt, levels, faults

Both record checks passed 17 of 17, and revision B's frozen check 7 of 7.
Since then ``make signoff`` runs at most three sign-off runs at once (``SIGNOFF_JOBS``, commit 2881136), which has not been run whole.

On the same build ``signoff run signoff/NAME.toml --release`` then passed for all five, at most five at a time, between 15:30 and 16:46:

.. code-block:: text

   SIGNOFF PASS cfb: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cfb_revb: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS cfb_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cfb_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cfb_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every record check passed 17 of 17, revision B's frozen check 7 of 7, and the revision's goals 5 of 5 (``power_mw`` 53.293, at most 60).
CI (``.ci/run``, 52 steps) passed on fresh clones of c24f399 in 914 s and of b40b86f in 830 s, each time beside sign-off runs.
