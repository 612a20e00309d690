Compact derivative
==================

``cfb_compact`` puts revision B's function, synthesized from the patched RTL, into a 3:2 outline at 65% starting utilization.
This record covers the memory arrangements taken to global route, the layout kept, and the release 1.1 run of all three configurations.
The derivation of the outline and the plan of the arrangement are in *Lindesberg-CFB design plan*, section Compact derivative.

Arrangements at global route
----------------------------

Every arrangement was taken through placement, clock tree and global route with the same netlist (``build/compact/synth/cfb.v``, 17,679 cells) and settings, and judged by ``make compact-judge``.
Overflow is the router's final total (met1 to met4), wire length its global route, and the slacks come from one session a mode and corner on global-route parasitics, after the flow's repairs.
Placement slack is the flow's func setup at ss after the placement repair, before the clock tree.

==================================  ========  =========  ===============  ===============  ==============  ==============  ================
arrangement and step                overflow  wire (mm)  placement setup  func setup (ss)  func hold (ff)  APB setup (ss)  shift setup (ss)
==================================  ========  =========  ===============  ===============  ==============  ==============  ================
ends, first run                     8         1,788.4    +1.27 ns         +2.083 ns        +0.105 ns       n/a             +5.014 ns
ends, placement density 0.40        7         1,962.1    n/a              +1.851 ns        +0.097 ns       n/a             +5.305 ns
ends, routability-driven placement  4         1,796.2    n/a              +1.427 ns        +0.094 ns       n/a             +4.504 ns
ends, band channel mouths           2         1,773.2    n/a              +1.272 ns        +0.104 ns       n/a             +5.208 ns
ends, kept (spares at 2%)           2         1,771.6    +1.91 ns         +1.700 ns        +0.100 ns       +3.418 ns       +5.419 ns
ends_south                          10        1,765.2    +1.29 ns         +1.284 ns        +0.077 ns       +3.095 ns       +5.135 ns
east                                5         1,817.3    +1.29 ns         +0.545 ns        +0.098 ns       +2.775 ns       +4.788 ns
==================================  ========  =========  ===============  ===============  ==============  ==============  ================

Shift and capture give the same figures. Their worst setup path is the APB read path from ``apb_paddr`` to ``apb_prdata`` at the 50 ns test period.
Every memory's vccd1 and vssd1 reached the grid in every run, since no memory is rotated.
The APB slacks were added to the judge after the first four runs of *ends* (n/a), and the placement slack was read only where the placed database was kept.

.. image:: compact_ends_placed.png
   :width: 600
   :alt: ends, placed

*ends*: lane 0's coefficients at the west end of the band (R180, port 0 facing north), the alignment memory at the east end.

.. image:: compact_ends_south_placed.png
   :width: 600
   :alt: ends_south, placed

*ends_south*: the same with lane 0's coefficients facing south.

.. image:: compact_east_placed.png
   :width: 600
   :alt: east, placed

*east*: lane 2's coefficients beside the alignment memory, both band memories in the east half.

The first run of *ends* overflowed at both corners of lane 0's coefficient memory on its channel side, at (945, 897) in the lane logic and (635, 966) at the channel's north mouth::

    violation type: Horizontal congestion
        comment: capacity:12 usage:13 congestion:1
        bbox = (945.3000, 897.0000) - (952.2000, 903.9000) on Layer -

The placer packs the lane logic to its target density in the middle of the band, and fills the mouths of the band memory's channel, where that memory's address wires and lane 0's data turn the corner.
A lower target density spread the logic into the strips beside the band memories, lengthened the wires by 10% and left 7 gcells over.
Routability-driven placement halved the overflow but cost 0.65 ns of setup, because the inflated cells pushed the multiplier stages apart.
Soft blockages over both mouths of each band channel (30 um, as the rows' channels have) took the overflow to one gcell beside the north-east corner of lane 0's coefficient memory, one track over on met2 and on met3, and that is kept.
The spare plan then grew from 1.74% to 2.02% (more flop clusters beside the link, the sequencer and the alignment delay), which moved the placement but not the overflow.

*east* opens the west end of the band to the probe stream, but the lane logic is drawn west with the probe receiver and away from lane 2's memories, in the north-east, south-east and band corners.
Its worst path runs from the register file's leak setting to lane 2's integrator (+0.545 ns).
*ends_south* splits lane 0's traffic between the strips above and below its coefficient memory, and its overflow moved to that memory's south corners (10).
Moving the band memories one pin-grid step (6.9 um) south, to give the north strip more tracks, raised the overflow to 4 at the same place and was not kept.

Layout kept
-----------

*ends* was routed in detail with the overflow above.
The router ended with no violation and no antenna violation, and the flow's own timing of the routed layout (kit extraction, one session a mode and corner) gave +1.731 ns of func setup at ss and +0.108 ns of hold at ff.
Timing repair and the clock tree took the design from 17,679 synthesized cells to 23,262 placed cells, 67.4% of the core.

The floorplan check of the placed DEF (``make floorplan_check_compact``)::

    PASS  utilization        65.0% (181482 um2 cells, 1907126 um2 macros, 3212924 um2 core), target 65 +- 1.5%
    PASS  pin sides          179 pins, streams about y 747.4, south pins in the gap x 1035.9 to 1191.9, closest 1.38 um apart, pitch at least 1.38 um (three met2 tracks)
    PASS  register file      234 u_regs.* flops centred at (1145.2, 496.6), 87.6 um from the mouth of the south gap at (1113.9, 414.8), target 150 um
    PASS  scan chains        9 chains, lengths 347 347 347 347 347 347 347 347 146, 2922 flops
    PASS  spare area         3660 um2, 2.02% of 181482 um2 synthesized cell area, target 2.0% +- 0.2%
    PASS  spare reach        every site within 139.9 um of a cluster (worst at 1046, 1068), target 150 um
    floorplan check: PASS

The same check against a netlist of twice the cells fails as it must::

    FAIL  spare area         3660 um2, 1.01% of 362963 um2 synthesized cell area, target 2.0% +- 0.2%

The clock insertion and the reset spread of the routed layout (``make compact-clock-insertion``, ``make compact-reset-spread``)::

    CLOCK INSERTION PASS: 2.878 ns at slow against the 3.500 ns cap, skew 0.365 ns
    CLOCK INSERTION PASS: 1.578 ns at typical against the 3.500 ns cap, skew 0.174 ns
    CLOCK INSERTION PASS: 1.058 ns at fast against the 3.500 ns cap, skew 0.109 ns
    RESET SPREAD slow: 14 flops, widest bound 0.521 ns (release, source u_core_link_reset.stage2), within the 0.700 ns window of the skew bench

The latest sinks are the probe receiver's frame buffer, as in the base, and the skew at ss is 0.07 ns wider than the base's (0.294 ns); the cause was not traced.
The register ends of the link reset spread 0.06 ns wider than in the base and stay inside the reset-skew bench's 0.7 ns window.

The scan shift simulation of the final netlist shifts all nine chains (``SCAN PASS 9 chains``), the four-state reset check passes on the patched RTL and the final netlist (``XCHECK PASS``), and the synthesized, placed and final netlists are proved equal to the patched RTL (``make compact-equiv-synth``, ``compact-equiv-placed``, ``compact-equiv-final``).

Release 1.1
-----------

The release run was ``make signoff COMPACT_SIGNOFF_FLAGS=--record`` in a fresh clone of 777847e with an empty build folder, four threads a tool.
The base and revision B ran without ``--record``, so their record checks compared them with the figures of release 1.0; the derivative recorded its own.
It confirmed the released inputs, rebuilt the base, revision B and the derivative from the committed files, built the hand-off views of all three, ran sign-off on each and passed every project check::

    inputs of the base and revision B equal 0903425
    SIGNOFF PASS cfb: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cfb_revb: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cfb_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    frozen_inputs fails on a changed flow/pdn.tcl
    floorplan check: PASS
    CLOCK INSERTION PASS: 3.018 ns at slow against the 3.500 ns cap, skew 0.294 ns
    PASS every layer through li1 is equal
    floorplan check: PASS
    CLOCK INSERTION PASS: 2.878 ns at slow against the 3.500 ns cap, skew 0.365 ns
    RESET SPREAD slow: 14 flops, widest bound 0.521 ns (release, source u_core_link_reset.stage2), within the 0.700 ns window of the skew bench
    sign-off and the project checks passed

The base's ``record`` check passed 17 of 17 items and revision B's 17 of 17, so the released figures stand.
The derivative's goals passed 4 of 4, the die area among them::

    figures: bench_lane_cycles=134 bench_drive_latency_cycles=161 synth_cells=17679 die_area_um2=3.3328e+06 core_area_um2=3.2129e+06 cell_area_um2=2.3938e+05 wire_length_um=1.3334e+06 power_mw=79.849 period_ns=13.333 setup_slack_ns=1.8765 hold_slack_ns=0.085426 timed_endpoints=20497 exceptions=8 excepted_endpoints=2750 max_delays_ns=13.333

The run took 125 minutes, most of it the three DRC runs.
It added the derivative's figures to ``runs/signoff.csv`` and left the base's and revision B's as recorded at 1.0.
A first run of the same kind in a fresh clone of 4e38470, before the other arrangements and the APB figures were added to ``flow/compact``, gave the same verdicts in 113 minutes, and the final DEF files of all three configurations were identical in both runs.

The release runs followed on the same build, with the recorded figures in place::

    signoff run signoff/cfb.toml --release
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cfb: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff run signoff/cfb_revb.toml --release
    PASS  frozen       7 of 7 items passed, 613 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cfb_revb: 31 passed; not applicable: rebuilt, levels, faults

    signoff run signoff/cfb_compact.toml --release
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cfb_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

Commit 777847e is release 1.1.
Later commits change only documents and run records.

Derivative against the base
---------------------------

=======================================  ====================================  ======================================
figure                                   base, release 1.0 figures             compact derivative
=======================================  ====================================  ======================================
die, core                                4,781,906 um², 4,638,028 um²          3,332,759 um², 3,212,924 um²
starting utilization, placed             45.0%, 47.3%                          65.0%, 67.4%
memory arrangement                       five north, four south, one in the    four north, four south, one at each
                                         band                                  end of the band
channels, gaps between pairs             60.26 um, 34.04 um                    60.26 um, 155.94 um
overflow at global route                 5                                     2
wire at global route, signal wire        1,939 mm, 1,511 mm                    1,772 mm, 1,333 mm
func setup at ss, tt, ff                 +1.949, +5.078, +5.467 ns             +1.876, +5.086, +5.342 ns
shift and capture, worst setup at ss     +3.792 ns (recovery of ``rst_n``)     +5.583 ns (APB read path)
hold at ff, every mode                   +0.075 ns                             +0.085 ns
insertion at ss (latest), skew           3.018 ns, 0.294 ns                    2.878 ns, 0.365 ns
IR drop, power                           5.0 mV (0.28%), 80.4 mW               3.6 mV (0.20%), 79.8 mW
spare share, clusters, worst reach       2.16%, 100, 141.4 um                  2.02%, 76, 139.9 um
chain lengths                            4 x 346, 4 x 345, 130                 8 x 347, 146
cells, synthesized and placed            17,609, 23,929                        17,679, 23,262
=======================================  ====================================  ======================================

The derivative's netlist is revision B's function, so its synthesized count matches revision B's (17,679).
It holds 16 more spare flops than the base (42 against 26), in clusters on both clocks beside its own likely changes.

Skew at ss
----------

The derivative's skew at ss (0.365 ns against the base's 0.294 ns) was traced after release 1.1 from the routed trees of the release run, without rebuilding either layout.
Arrivals are read as ``scripts/clock_insertion.tcl`` reads them (latest arrival at every flop and memory clock pin, derates in), which gives the recorded spans of 2.513 to 2.878 ns and 2.724 to 3.018 ns.
The cause is the gated branches.
In the derivative every sink outside a clock gate is eight cells from ``clk``, and the eleven clock gates that drive two more buffer levels (the eight entry gates of the receiver and the register file's capture, pending and the harmonic sum's gates, 345 flops) sit at level 7, so their flops are nine cells deep.
The clock reaches those gates at 1.902 ns, the same time as the ungated level-7 buffers (1.898 ns), and nothing upstream makes up for the extra level.
The gated flops arrive at 2.768 to 2.878 ns and the others at 2.513 to 2.727 ns, and all 300 sinks within 50 ps of the latest are behind a gate.
In the base the same kind of gates sit one level higher and are reached 0.118 ns before the ungated level-6 buffers, so their flops end only 0.036 ns after the latest ungated one.
Without the gated flops the derivative's skew would be 0.214 ns and the base's 0.258 ns.
The early side is alike in both trees, the shorter trunk is common to every sink, and the leaf nets on the latest paths are light (18.8 fF against the base's 27.0 fF), so none of them explains the difference.
Why the tree builder put the derivative's gates one level deeper was not traced.

Worst paths
-----------

``scripts/timing_excerpts.py`` reads each configuration's sign-off timing reports of this run: the worst setup path of each mode at ss and the worst hold path at ff, with the check that bounds it and the stage that dominates.
Where the worst setup-side check is a recovery, the worst register-to-register setup follows, from sign-off's table of end points.
The full output of each is in the sign-off folder; these are its lines, shortened.

Capture gives the same paths and figures as shift in all three, and is left out below.
In the base and revision B the worst setup-side check of shift is the recovery of ``rst_n`` under its one-period bound, and the worst register-to-register setup there is a qualified crossing from apb_clk, timed under the same bound.
In the derivative the worst setup check of shift is the APB read path (+5.583 ns).
The worst hold path is a scan stitch in the base, a probe input in revision B and an APB input in the derivative.

Base (``cfb``)::

    - func, worst path of setup.rpt at ss_100C_1v60: setup in group core_clk, slack +1.9489 ns,
      from u_lane[1].operand_w_q[9]$_DFF_P_ to u_lane[1].u_cmul.m1_imag_sum[23]$_DFF_P_/D;
      largest stage net and arc to _25309_/SUM (sky130_fd_sc_hd__fa_1), +1.2036 ns;
    - func, worst path of hold.rpt at ff_n40C_1v95: hold in group core_clk, slack +0.0750 ns,
      from u_harm_sum.sum_saturated$_DFF_PP0_ to u_harm_sum.sum_data[18]$_DFF_P_/SCD;
      largest stage arc to u_harm_sum.sum_saturated$_DFF_PP0_/Q (sky130_fd_sc_hd__sdfrtp_1), +0.1713 ns;
    - shift, worst path of setup.rpt at ss_100C_1v60: recovery, max_delay 13.3330 ns in group path delay, slack +3.7924 ns,
      from rst_n to u_regs.leak_shift[3]$_DFF_PP0_/RESET_B;
      largest stage net and arc to rebuffer4788/X (sky130_fd_sc_hd__buf_2), +0.5417 ns;
    - shift, worst register-to-register setup at ss_100C_1v60: setup at the end pin (sta.tsv), slack +11.0136 ns,
      from u_regs.held_index[0]$_DFF_P_ (apb_clk) to u_regs.host_index[0]$_DFF_P_/D (core_clk);
    - shift, worst path of hold.rpt at ff_n40C_1v95: hold in group core_clk, slack +0.0750 ns,
      from u_harm_sum.sum_saturated$_DFF_PP0_ to u_harm_sum.sum_data[18]$_DFF_P_/SCD;
      largest stage arc to u_harm_sum.sum_saturated$_DFF_PP0_/Q (sky130_fd_sc_hd__sdfrtp_1), +0.1713 ns;

Revision B (``cfb_revb``)::

    - func, worst path of setup.rpt at ss_100C_1v60: setup in group core_clk, slack +1.9506 ns,
      from u_lane[1].operand_w_q[9]$_DFF_P_ to u_lane[1].u_cmul.m1_imag_sum[23]$_DFF_P_/D;
      largest stage net and arc to _25309_/SUM (sky130_fd_sc_hd__fa_1), +1.2036 ns;
    - func, worst path of hold.rpt at ff_n40C_1v95: hold in group core_clk, slack +0.0794 ns,
      from probe_data[10] to u_probe_rx.beat_data[10]$_DFF_P_/D;
      largest stage net and arc to rebuffer737/X (sky130_fd_sc_hd__buf_2), +0.1169 ns;
    - shift, worst path of setup.rpt at ss_100C_1v60: recovery, max_delay 13.3330 ns in group path delay, slack +3.7830 ns,
      from rst_n to u_regs.leak_shift[3]$_DFF_PP0_/RESET_B;
      largest stage net and arc to rebuffer4788/X (sky130_fd_sc_hd__buf_2), +0.5427 ns;
    - shift, worst register-to-register setup at ss_100C_1v60: setup at the end pin (sta.tsv), slack +11.0117 ns,
      from u_regs.held_index[0]$_DFF_P_ (apb_clk) to u_regs.host_index[0]$_DFF_P_/D (core_clk);
    - shift, worst path of hold.rpt at ff_n40C_1v95: hold in group core_clk, slack +0.0794 ns,
      from probe_data[10] to u_probe_rx.beat_data[10]$_DFF_P_/D;
      largest stage net and arc to rebuffer737/X (sky130_fd_sc_hd__buf_2), +0.1169 ns;

Compact derivative (``cfb_compact``)::

    - func, worst path of setup.rpt at ss_100C_1v60: setup in group core_clk, slack +1.8765 ns,
      from u_lane[1].operand_x_q[5]$_DFF_P_ to u_lane[1].u_cmul.m1_imag_sum[13]$_DFF_P_/D;
      largest stage net and arc to _23639_/SUM (sky130_fd_sc_hd__fa_1), +1.2792 ns;
    - func, worst path of hold.rpt at ff_n40C_1v95: hold in group apb_clk, slack +0.0854 ns,
      from apb_pwdata[21] to u_regs.held_write_data[21]$_DFF_P_/D;
      largest stage input port apb_pwdata[21], +0.0831 ns;
    - shift, worst path of setup.rpt at ss_100C_1v60: output delay in group apb_clk, slack +5.5827 ns,
      from apb_paddr[9] to apb_prdata[11];
      largest stage net and arc to _17429_/X (sky130_fd_sc_hd__mux2_4), +0.6535 ns;
    - shift, worst path of hold.rpt at ff_n40C_1v95: hold in group apb_clk, slack +0.0854 ns,
      from apb_pwdata[21] to u_regs.held_write_data[21]$_DFF_P_/D;
      largest stage input port apb_pwdata[21], +0.0831 ns;

Not checked
-----------

- The memories are black boxes to DRC and LVS, and their timing and power come from the typical view alone, so those figures are estimates.
- Density rules are not run.
- The derivative's last global-route overflow (one track on met2 and met3 at one gcell) was left to the detailed router, which ended with no violation.
- ``layer_xor_bad`` runs outside ``make signoff`` and was not run again for this release; the layer XOR itself passed.
- The derivative has no metal-only revision of its own, so no layer XOR or frozen check applies to it.

The routed picture ``runs/compact_routed.png`` was drawn from the derivative's final DEF of this run by ``flow/picture.tcl`` and reduced to 750 pixels wide, the base's scale in ``runs/cfb_routed.png``.
