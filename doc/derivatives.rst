Lindesberg-CFB derivatives
==========================

Five derivatives carry revision B's function in mask sets of their own.
The compact, the two-lane and the merged-memory derivative have outlines of their own, while the speed grade and the low-power revision keep the base's outline, pins and memory positions as drop-ins for the base.
Each was signed off at its own release.
At release 1.10 every derivative was laid out again with the mended register file and signed off with its limits unchanged, and its figures of that release are in the run record *Release 1.10: CLEAR crossing mend*; the low-power revision now takes the two-lane derivative's clock-tree hook.
The pictures and tables below are those of each derivative's own release.
The routed pictures are drawn to the same scale as the base's picture in the `README <../README.rst>`__, the base's and revision D's figures are given there, and revision B's in `Lindesberg-CFB releases <releases.rst>`__.

Compact derivative
------------------

.. image:: ../runs/compact_routed.png
   :width: 400
   :alt: routed layout of the compact derivative

The compact derivative ``cfb_compact`` is revision B's function, synthesized from the patched RTL, in a mask set of its own with a 3:2 outline at 65% starting utilization, 2,227.78 x 1,496.00 um or 69.7% of the base's die.

Every figure comes from the release 1.1 run, ``make signoff`` in a fresh clone of 777847e with an empty build folder (run record *Compact derivative*), unless the last column names another.
The limits are the base's but for the outline.

.. list-table::
   :header-rows: 1
   :widths: 22 22 36 20

   * - target
     - limit
     - measured
     - run and commit
   * - core clock, setup
     - 13.333 ns at ss, 0.40 ns uncertainty
     - func setup +1.876 ns at ss (``u_lane[1].operand_x_q[5]`` to ``u_lane[1].u_cmul.m1_imag_sum[13]``), +5.086 ns at tt, +5.342 ns at ff; in shift and capture the worst setup check is the APB read path (``apb_paddr[9]`` to ``apb_prdata[11]``), +5.583 ns at ss
     - release 1.1 run, 777847e
   * - hold
     - at ss, tt and ff, 0.05 ns uncertainty
     - +0.085 ns at ff in every mode (``apb_pwdata[21]`` to ``u_regs.held_write_data[21]``)
     - release 1.1 run, 777847e
   * - core clock insertion
     - at most 3.5 ns at ss
     - 2.878 ns at ss with a skew of 0.365 ns; the insertion is 1.578 ns at tt and 1.058 ns at ff, 0.140, 0.085 and 0.053 ns earlier than the base's
     - release 1.1 run, 777847e
   * - lane throughput, probe to drive
     - 195 of 208 cycles, at most 416 cycles
     - 134 cycles, 161 cycles
     - release 1.1 run, 777847e
   * - size
     - about 35,000 cells (36,000 in the limits)
     - 17,679 synthesized cells at LANES = 3, 23,262 placed
     - release 1.1 run, 777847e
   * - outline
     - rectangular, 3:2, 65% at start; die 3,300,000 to 3,360,000 um²
     - die 2,227.78 x 1,496.00 um (3,332,759 um²), core 65.0% at the start and 67.4% placed
     - release 1.1 run, 777847e
   * - memory arrangement
     - judged at global route
     - two mirrored pairs in each row, lane 0's coefficients and the alignment memory at the band's ends; overflow of one track at one gcell at global route, 0 router violations
     - arrangement runs at 4761382 (run record *Compact derivative*)
   * - APB, reset and scan pins
     - south edge, with the register file behind them
     - 105 pins with ``clk`` in the 155.94 um south gap at 1.38 um; register file centred 87.6 um from the gap's mouth
     - release 1.1 run, 777847e
   * - IR drop
     - 3% per rail, SRAMs at 3 mW
     - 0.20% (3.6 mV), fed at the strap ends only
     - release 1.1 run, 777847e
   * - spare cells
     - 2% of the synthesized cell area, every site within 150 um
     - 2.02% (3,660 um², 76 clusters), worst site 139.9 um
     - release 1.1 run, 777847e
   * - scan
     - chains on both clocks, every chain shifts
     - 8 x 347 on ``clk``, 146 on ``apb_pclk``, all shift on the final netlist
     - release 1.1 run, 777847e
   * - reset
     - control outputs never unknown; link reset spread within the reset-skew bench's window
     - ``XCHECK PASS`` on the patched RTL and the final netlist; reset spread 0.521 ns at ss against 0.7 ns
     - release 1.1 run, 777847e
   * - DRC, LVS, routing, antennas
     - clean
     - 0 markers, LVS clean, 0 router violations, no antenna violation
     - release 1.1 run, 777847e
   * - bench, coverage, mutants
     - all runs pass, 90% of lines and branches, 26 of 30 and 14 of 20 mutants
     - 12 runs pass; 99.4% of lines and 98.9% of branches; 30 of 30 and 20 of 20 caught
     - release 1.1 run, 777847e
   * - equivalence
     - every netlist equal to its RTL
     - synthesized, placed and final netlists proved against the patched RTL
     - release 1.1 run, 777847e
   * - power
     - workload power
     - 79.8 mW (80.4 mW in the base), an estimate
     - release 1.1 run, 777847e

Release 1.2 closed the cause of the derivative's wider skew at ss (run record *Compact derivative*, section Skew at ss).

Speed grade at 90 MHz
---------------------

.. image:: ../runs/fast_routed.png
   :width: 480
   :alt: routed layout of the 90 MHz speed grade

The speed grade ``cfb_fast`` is revision B's function at a 90 MHz core clock (11.111 ns), synthesized and laid out against its own constraints in the base's outline, with the base's pins and memory positions, as a drop-in for the base.

Every figure comes from the release 1.2 run, ``make signoff FAST_SIGNOFF_FLAGS=--record`` in a fresh clone of 5eb81f0 with an empty build folder (run record *Speed grade at 90 MHz*, section Release 1.2), unless the last column names another.
The limits are the base's but for the core clock, 11.111 ns in func and in the one-period bounds.
The grade's RTL is revision B's patched RTL unchanged (no register moved), so its function, bench and cycle counts are revision B's.

.. list-table::
   :header-rows: 1
   :widths: 22 22 36 20

   * - target
     - limit
     - measured
     - run and commit
   * - core clock, setup
     - 11.111 ns at ss, 0.40 ns uncertainty
     - func setup +0.799 ns at ss (``u_regs.leak_shift[0]`` to ``u_lane[0].leaked_i[19]``), +2.899 ns at tt and +3.296 ns at ff (the drive output ``drive_turn``); in shift and capture the worst check is the recovery of ``rst_n`` at ``u_regs.leak_shift[2]`` under its one-period bound, +3.106 ns at ss, and the worst register-to-register setup is +8.919 ns (``u_regs.result_refused`` to ``u_regs.result_error``)
     - release 1.2 run, 5eb81f0
   * - worst path per loop stage
     - 11.111 ns at ss
     - routed, func at ss, by the flow's own extraction: I +0.744, M1 +0.688 (from the weight; +0.724 from the data operand), M2 +0.804, leak +0.734, A +0.663, R into the partial sum +0.573, harmonic sum +0.830 ns; placed, every stage +0.928 ns or more (``make fast-stages``, ``fast-stages-placed``)
     - release 1.2 run, 5eb81f0; placed figures by ``make fast-stages-placed`` on the same build
   * - hold
     - at ss, tt and ff, 0.05 ns uncertainty
     - +0.084 ns at ff in every mode (``apb_paddr[6]`` to ``u_regs.held_index[4]``)
     - release 1.2 run, 5eb81f0
   * - APB clock, scan shift
     - 40 ns and 50 ns, asynchronous
     - met in every mode; ``apb_paddr`` to ``apb_prdata`` +5.260 ns at ss in shift and capture
     - release 1.2 run, 5eb81f0
   * - core clock insertion
     - at most 3.5 ns at ss
     - 3.162 ns at ss with a skew of 0.346 ns, 1.727 ns at tt and 1.155 ns at ff at the latest flop, 0.144, 0.064 and 0.044 ns later than the base's
     - release 1.2 run, 5eb81f0
   * - lane throughput, probe to drive
     - 195 of 208 cycles, at most 416 cycles
     - 134 cycles, 161 cycles, at an 11.111 ns clock
     - release 1.2 run, 5eb81f0
   * - size
     - about 35,000 cells (36,000 in the limits)
     - 18,192 synthesized cells at LANES = 3 (2,880 registers), 24,363 placed
     - release 1.2 run, 5eb81f0
   * - drop-in for the base
     - the base's die, pins and memory positions
     - die 2,679.96 x 1,784.32 um, core 45.0% at the start and 47.3% placed; 181 pins equal in name, direction, layer and position in the abstract LEF, and the 10 memories at the base's positions and orientations (``make fast-pins``)
     - release 1.2 run, 5eb81f0
   * - layers
     - signals met1 to met4, grid met4 and met5
     - as set, checked by sign-off and the floorplan check
     - release 1.2 run, 5eb81f0
   * - IR drop
     - 3% per rail, SRAMs at 3 mW
     - 0.31% (5.53 mV) on VDD, 0.27% (4.91 mV) on VSS, fed at the strap ends only
     - release 1.2 run, 5eb81f0
   * - spare cells
     - 2% of the synthesized cell area, every site within 150 um
     - 2.12% (3,856 um², 97 clusters), worst site 141.0 um
     - release 1.2 run, 5eb81f0
   * - scan
     - chains on both clocks, every chain shifts
     - 6 x 347 and 2 x 346 on ``clk``, 134 on ``apb_pclk``, all shift on the final netlist
     - release 1.2 run, 5eb81f0
   * - reset
     - control outputs never unknown; link reset spread within the reset-skew bench's window
     - ``XCHECK PASS`` on the grade's RTL and final netlist; reset spread 0.282 ns at ss against 0.7 ns
     - release 1.2 run, 5eb81f0
   * - DRC, LVS, routing, antennas
     - clean
     - 0 markers, LVS clean, 0 router violations, no antenna violation; no overflow at global route
     - release 1.2 run, 5eb81f0
   * - bench, coverage, mutants
     - all runs pass, 90% of lines and branches, 26 of 30 and 14 of 20 mutants
     - 12 runs pass at 11.111 ns; 99.4% of lines and 98.9% of branches; 30 of 30 and 20 of 20 caught
     - release 1.2 run, 5eb81f0
   * - equivalence
     - every netlist equal to its RTL
     - synthesized, placed and final netlists proved against the grade's RTL
     - release 1.2 run, 5eb81f0
   * - power
     - workload power
     - 90.3 mW (80.4 mW in the base at 75 MHz), an estimate
     - release 1.2 run, 5eb81f0

Release 1.2 closed the grade at 11.111 ns with its own constraints, flow settings, spare plan, floorplan targets, pin comparison and link reset hook, and with no change to revision B's RTL.
The grade keeps the architecture's RTL moves for a faster clock in reserve (plan, section *Speed grade at 90 MHz*).
The first of them, per-lane copies of the sequencer's last pass stages, is the one to take if its margin must grow.

Low-power revision
------------------

.. image:: ../runs/lp_routed.png
   :width: 480
   :alt: routed layout of the low-power revision

The low-power revision ``cfb_lp`` is revision B's function at 75 MHz with clock gates on the memories and the lanes' stage registers, again a drop-in for the base, at 53.3 mW of workload power against the base's 80.4 mW.
Release 1.3 closed it against its 60 mW goal, with the memory moves alone measured at 56.2 mW (run record *Low-power revision*).

Every figure comes from the release 1.3 run, ``make signoff`` in a fresh clone of c7f9d95 with an empty build folder (run record *Low-power revision*), unless the last column names another.
The limits are the base's with a goal on the workload power.
The revision is revision B cycle for cycle at every port and memory access (``make lp-lockstep``), so its function, bench and cycle counts are revision B's.

.. list-table::
   :header-rows: 1
   :widths: 22 22 36 20

   * - target
     - limit
     - measured
     - run and commit
   * - workload power
     - at most 60 mW
     - 53.3 mW (80.4 mW in the base): memories' Liberty power 4.4 mW (28.9 mW), the memories' 3 mW each (30 mW), clock network 5.0 mW, sequential 6.2 mW, combinational 7.6 mW; an estimate, as the memories have only a typical view
     - release 1.3 run, c7f9d95
   * - core clock, setup
     - 13.333 ns at ss, 0.40 ns uncertainty
     - func setup +0.906 ns at ss (``u_lane[2].a_q[0]`` to ``u_lane[2].partial_q[21]``), +5.028 ns at tt (``apb_paddr[7]`` to ``apb_prdata[9]``) and +5.402 ns at ff (lane 2's state memory read data); in shift and capture the worst check is the recovery of ``rst_n`` at ``u_regs.saturation_flag[2]`` under its one-period bound, +3.136 ns at ss, and the worst register-to-register setup is +11.091 ns
     - release 1.3 run, c7f9d95
   * - hold
     - at ss, tt and ff, 0.05 ns uncertainty
     - +0.073 ns at ff in every mode (``probe_data[29]`` to ``u_probe_rx.beat_data[29]``); memory port 0 inputs +0.261 ns and memory gate enables +0.576 ns at ff (``make lp-memory-paths``)
     - release 1.3 run, c7f9d95
   * - APB clock, scan shift
     - 40 ns and 50 ns, asynchronous
     - met in every mode; ``apb_paddr`` to ``apb_prdata`` +3.077 ns at ss in func and +5.077 ns in shift and capture
     - release 1.3 run, c7f9d95
   * - core clock insertion, flops and memory pins
     - at most 3.5 ns at ss
     - 3.413 ns at ss at the latest flop (skew 0.380 ns) and 3.286 ns at the latest memory pin, 1.885 and 1.800 ns at tt, 1.265 and 1.201 ns at ff; the ten ``clk1`` pins are stopped behind their shut gates and listed by name
     - release 1.3 run, c7f9d95
   * - lane throughput, probe to drive
     - 195 of 208 cycles, at most 416 cycles
     - 134 cycles, 161 cycles
     - release 1.3 run, c7f9d95
   * - size
     - about 35,000 cells (36,000 in the limits)
     - 17,788 synthesized cells at LANES = 3 (2,898 registers), 24,140 placed
     - release 1.3 run, c7f9d95
   * - drop-in for the base
     - the base's die, pins and memory positions
     - die 2,679.96 x 1,784.32 um, 47.3% placed; 181 pins equal in name, direction, layer and position in the abstract LEF, and the 10 memories at the base's positions and orientations (``make lp-pins``)
     - release 1.3 run, c7f9d95
   * - layers
     - signals met1 to met4, grid met4 and met5
     - as set, checked by sign-off and the floorplan check
     - release 1.3 run, c7f9d95
   * - IR drop
     - 3% per rail, SRAMs at 3 mW
     - 0.17% (3.05 mV) on VDD, 0.15% (2.73 mV) on VSS, fed at the strap ends only
     - release 1.3 run, c7f9d95
   * - spare cells
     - 2% of the synthesized cell area, every site within 150 um
     - 2.14% (3,916 um², 99 clusters), worst site 141.8 um, an ``a21oi`` within 150 um of every memory and lane clock gate
     - release 1.3 run, c7f9d95
   * - scan
     - chains on both clocks, every chain shifts
     - 8 x 349 on ``clk``, 134 on ``apb_pclk``, all shift on the final netlist
     - release 1.3 run, c7f9d95
   * - reset
     - control outputs never unknown; link reset spread within the reset-skew bench's window
     - ``XCHECK PASS`` on the revision's RTL and final netlist; reset spread 0.226 ns at ss against 0.7 ns
     - release 1.3 run, c7f9d95
   * - DRC, LVS, routing, antennas
     - clean
     - 0 markers, LVS clean, 0 router violations, no antenna violation; 3 tracks of overflow on met1 at global route, which the detailed router cleared
     - release 1.3 run, c7f9d95
   * - bench, coverage, mutants
     - all runs pass, 90% of lines and branches, 26 of 30 and 14 of 20 mutants
     - 12 runs pass; 99.4% of lines and 98.9% of branches; 30 of 30 and 20 of 20 caught; the lockstep run against revision B passes all 12 runs
     - release 1.3 run, c7f9d95
   * - equivalence
     - every netlist equal to its RTL
     - synthesized, placed and final netlists proved against the revision's RTL
     - release 1.3 run, c7f9d95

Port 1's clocks are stopped behind shut gates and untimed by design, since port 1 never makes an access.
The revision's clock insertion at ss (3.413 ns) leaves 87 ps to the cap.
The memory wrapper's comment on port 1's gate was corrected at release 1.8 to say that ``clk1`` is stopped and untimed in function.

Two-lane derivative
-------------------

.. image:: ../runs/twolane_routed.png
   :width: 403
   :alt: routed layout of the two-lane derivative

The two-lane derivative ``cfb_2lane`` is the low-power revision at the sizing parameter's planned value of two lanes, with seven memories, in its own 3:2 outline at 45% starting utilization, 2,251.24 x 1,501.44 um or 70.7% of the base's die, at 43.5 mW of workload power.
Its pin names, directions and edges are the base's and their positions are its own, so it is not a drop-in for the base.
Release 1.4 closed it at 43.5 mW, +2.218 ns func setup at ss and 3.020 ns of clock insertion at ss, on a die of 3,380,102 um² (run record *Two-lane derivative*).

Every figure comes from the release 1.4 run, ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of f4a1258 with an empty build folder, whose layout equals that of the derivative's first sign-off run, ``signoff run signoff/cfb_2lane.toml --record`` at f3400c4 (run record *Two-lane derivative*), unless the last column names another.
The limits are the low-power revision's with a planned size of 25,600 cells and a die goal of 3,345,000 to 3,415,000 um².
The derivative is revision B cycle for cycle at two lanes at every port and memory access (``make twolane-lockstep``).

.. list-table::
   :header-rows: 1
   :widths: 22 22 36 20

   * - target
     - limit
     - measured
     - run and commit
   * - workload power
     - at most 60 mW
     - 43.5 mW (53.3 mW in the low-power revision): memories' Liberty power 4.3 mW, the memories' 3 mW each (21 mW), clock network 4.9 mW, sequential 5.9 mW, combinational 7.4 mW; an estimate, as the memories have only a typical view
     - release 1.4 run, f4a1258
   * - core clock, setup
     - 13.333 ns at ss, 0.40 ns uncertainty
     - func setup +2.218 ns at ss (``u_bin_seq.remod_first_delay[3]`` to ``u_lane[0].partial_i[21]``), +4.999 ns at tt, +5.513 ns at ff; in shift and capture the worst check is the recovery of ``rst_n`` at ``u_regs.leak_shift[2]`` under its one-period bound, +3.130 ns at ss, and the worst register-to-register setup is +11.122 ns
     - release 1.4 run, f4a1258
   * - hold
     - at ss, tt and ff, 0.05 ns uncertainty
     - +0.078 ns at ff in every mode (``probe_valid`` to ``u_probe_rx.beat_valid``); memory port 0 inputs +0.273 ns, memory gate enables +0.551 ns and lane stage gate enables +0.434 ns at ff (``make twolane-memory-paths``)
     - release 1.4 run, f4a1258
   * - APB clock, scan shift
     - 40 ns and 50 ns, asynchronous
     - met in every mode; ``apb_paddr`` to ``apb_prdata`` +3.029 ns at ss in func and +5.029 ns in shift and capture
     - release 1.4 run, f4a1258
   * - core clock insertion, flops and memory pins
     - at most 3.5 ns at ss
     - 3.020 ns at ss at the latest flop (skew 0.454 ns) and 2.838 ns at the latest memory pin, 1.654 and 1.555 ns at tt, 1.109 and 1.043 ns at ff (``make twolane-clock-insertion``); the flops behind the lane stage gates end 0.025 ns after the free ones on average at clock tree synthesis (``make twolane-gate-balance``); the seven ``clk1`` pins are stopped and listed by name
     - release 1.4 run, f4a1258
   * - lane throughput, probe to drive
     - 195 of 208 cycles, at most 416 cycles
     - 194 cycles, 221 cycles in the workload; at most 400 cycles for a frame that waits behind a busy lane (model)
     - release 1.4 run, f4a1258
   * - size
     - planned 25,600 cells
     - 12,713 synthesized cells at LANES = 2 (2,283 registers), 16,960 placed
     - release 1.4 run, f4a1258
   * - outline
     - 3:2 at 45% from the synthesized cell area, die 3,345,000 to 3,415,000 um²
     - core 2,219.04 x 1,468.80 um at 45.0% (131,784 um² of cells and 1,334,988 um² of memories), die 2,251.24 x 1,501.44 um = 3,380,102 um², 47.6% placed; north row of four memories with the alignment memory at its east end, south row of three (``make floorplan_check_twolane``)
     - release 1.4 run, f4a1258
   * - layers
     - signals met1 to met4, grid met4 and met5
     - as set, checked by sign-off and the floorplan check
     - release 1.4 run, f4a1258
   * - IR drop
     - 3% per rail, SRAMs at 3 mW
     - 0.14% (2.53 mV) on VDD, 0.13% (2.38 mV) on VSS, fed at the strap ends only
     - release 1.4 run, f4a1258
   * - spare cells
     - 2% of the synthesized cell area, every site within 150 um
     - 1.99% (2,619 um², 84 clusters), worst site 140.8 um, an ``a21oi`` within 150 um of every memory clock gate and every stage gate copy on the routed DEF (``make floorplan_check_twolane_final``)
     - release 1.4 run, f4a1258
   * - scan
     - chains on both clocks, every chain shifts
     - 7 x 272 and 271 on ``clk``, 134 on ``apb_pclk``, all shift on the final netlist
     - release 1.4 run, f4a1258
   * - reset
     - control outputs never unknown; link reset spread within the reset-skew bench's window
     - ``XCHECK PASS`` on the derivative's RTL and final netlist; reset spread 0.143 ns at ss against 0.7 ns
     - release 1.4 run, f4a1258
   * - DRC, LVS, routing, antennas
     - clean
     - 0 markers, LVS clean, 0 router violations, no antenna violation, no global-route overflow
     - release 1.4 run, f4a1258
   * - bench, coverage, mutants
     - all runs pass, 90% of lines and branches, 85% of mutants and 70% of control mutants
     - 12 runs pass on the two-lane cases, ID 0x43464220; 99.4% of lines and 98.9% of branches; 29 of 30 and 20 of 20 caught (one survivor, caught by the multiplier's unit check); the lockstep run against revision B passes all 12 runs
     - release 1.4 run, f4a1258
   * - equivalence
     - every netlist equal to its RTL
     - synthesized, placed and final netlists proved against the derivative's RTL, the final one with the 54 stage gate copies
     - release 1.4 run, f4a1258

Port 1's clocks are stopped behind shut gates and untimed by design, as in the low-power revision.
The bench runs miss one mutant of the lane multiplier, a partial-product bit that moves a product by one unit in the last place for a few operands.
The multiplier's unit check catches it in every row (``make twolane-cmul-survivor``), and sign-off's limit of twelve bench runs leaves no room for a further run.
The bench figure for the drive latency, 221 cycles, comes from the workload, in which no frame waits.
The bound of 400 cycles for a waiting frame comes from the model's tests.


Merged-memory derivative
------------------------

.. image:: ../runs/merged_routed.png
   :width: 334
   :alt: routed layout of the merged-memory derivative

The merged-memory derivative ``cfb_merged`` is revision B's function at three lanes with each lane's state I, state Q and both coefficient banks in one memory read through both ports, so it has four memories instead of ten.
Its own 3:2 outline at 45% starting utilization is 1,864.74 x 1,253.92 um, 48.9% of the base's die, and it takes 55.6 mW of workload power.
Its ports and registers are revision B's cycle for cycle (``make merged-lockstep``, ``make merged-directed``), its pin names, directions and edges are the base's and their positions are its own, so it is not a drop-in for the base.

Every figure comes from ``signoff run signoff/cfb_merged.toml --record`` on the layout of e0d7e4d (run record *Merged-memory derivative*) unless the last column names another. The release 1.6 run, ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of b97dfea with an empty build folder, rebuilt the same final DEF and passed within that record.
The limits are the base's with a cell limit of 42,000 and a die goal of 2,200,000 to 2,500,000 um².

.. list-table::
   :header-rows: 1
   :widths: 22 22 36 20

   * - target
     - limit
     - measured
     - run and commit
   * - core clock, setup
     - 13.333 ns at ss, 0.40 ns uncertainty
     - func setup +2.256 ns at ss (``u_lane[1].operand_w_q[14]`` to ``u_lane[1].u_cmul.m1_imag_sum[15]``), +4.813 ns at tt, +5.174 ns at ff; in shift and capture the worst check is the recovery of ``rst_n`` at ``u_align.previous_count[0]`` under its one-period bound, +4.655 ns at ss
     - record run, e0d7e4d
   * - memory paths at ss
     - half a period from the macro's clock to the read data registers
     - port 1 read data to its register +4.548 ns, port 0 read data +3.865 ns, port 1's register into the staging buffer +8.722 ns, staging head into stage L +3.176 ns, stage L into stage A +3.059 ns, port 0 inputs +4.792 ns, port 1 address +8.155 ns (``make merged-memory-paths``)
     - flow's extraction, e0d7e4d
   * - hold
     - at ss, tt and ff, 0.05 ns uncertainty
     - +0.092 ns at ff in every mode (``scan_in[8]`` to ``u_regs.read_result[2]``); memory port 0 inputs +0.281 ns and port 1 address +0.437 ns at ff
     - record run, e0d7e4d
   * - APB clock, scan shift
     - 40 ns and 50 ns, asynchronous
     - met in every mode
     - record run, e0d7e4d
   * - core clock insertion, flops and memory pins
     - at most 3.5 ns at ss
     - 3.039 ns at ss at the latest flop (skew 0.281 ns) and 2.857 ns at the latest memory pin (lane 0 ``clk1``), 1.663 and 1.591 ns at tt, 1.114 and 1.073 ns at ff; all eight ``clk0`` and ``clk1`` pins of the lane memories are clocked (``make merged-clock-insertion``)
     - flow's extraction, e0d7e4d
   * - lane throughput, probe to drive
     - 195 of 208 cycles, at most 416 cycles
     - 134 cycles, 161 cycles, revision B's
     - record run, e0d7e4d
   * - size
     - cell limit 42,000
     - 22,859 synthesized cells (4,481 registers), 29,581 placed; the plan's estimate was about 21,000
     - record run, e0d7e4d
   * - outline
     - 3:2 at 45% from the synthesized cell and macro area, die 2,200,000 to 2,500,000 um²
     - core 1,832.64 x 1,221.28 um at 45.0% (244,547 um² of cells and 762,850 um² of memories), die 2,338,235 um², 50.0% placed; lane memories north-west (MX), north-east (R180) and south-west (R0) with port 1 toward the band, the alignment memory south-east (MX), 60 um channels on every pin edge (``make floorplan_check_merged``)
     - record run, e0d7e4d
   * - layers
     - signals met1 to met4, grid met4 and met5
     - as set, checked by sign-off and the floorplan check
     - record run, e0d7e4d
   * - IR drop
     - 3% per rail, SRAMs at 3 mW
     - 0.155% (2.79 mV), fed at the strap ends only
     - record run, e0d7e4d
   * - workload power
     - none
     - 55.6 mW (80.4 mW in revision B), of which the memories 23.6 mW (their Liberty power 11.6 mW and the specification's 3 mW each); an estimate, as the memories have only a typical view
     - record run, e0d7e4d
   * - spare cells
     - 2% of the synthesized cell area, every site within 150 um
     - 1.97% (4,821 um², 82 clusters), worst site 140.5 um
     - record run, e0d7e4d
   * - scan
     - chains on both clocks, every chain shifts
     - 8 chains of 550 or 551 flops on ``clk``, 146 on ``apb_pclk``, all shift on the final netlist
     - record run, e0d7e4d
   * - reset
     - control outputs never unknown
     - ``XCHECK PASS`` on the derivative's RTL and final netlist; reset spread 0.159 ns against 0.7 ns
     - record run, e0d7e4d
   * - DRC, LVS, routing, antennas
     - clean
     - 0 markers, LVS clean, 0 router violations, no antenna violation, no global-route overflow
     - record run, e0d7e4d
   * - bench, coverage, mutants
     - all runs pass, 90% of lines and branches, 85% of mutants and 70% of control mutants
     - revision B's 12 runs pass on the base's cases, ID 0x43464230; 99.4% of lines and 99.0% of branches; 29 of 30 caught (one survivor, caught by the directed core resets) and every control mutant
     - record run, e0d7e4d
   * - equivalence
     - every netlist equal to its RTL
     - synthesized, placed and final netlists proved against the derivative's RTL
     - record run, e0d7e4d

The bench runs miss one mutant of the staging buffer, the sweep's clear of lane 0's second I entry moved to its head entry, because their state words start from all ones, which the leak turns into zero, and their core resets leave no word there that reaches the ports.
The directed core resets catch it (``make merged-staging-survivor``), and sign-off's limit of twelve bench runs leaves no room for a further run.
The write queue reaches its specified depth of six in six of the twelve bench runs and in the directed runs, which is the bound the plan derives.
