Closure: spare lattice, taps and revision B
===========================================

The base had passed the whole sign-off run at 82c8dc8, with spares at 8.57% of the synthesized cell area, two revision B taps missing from the layout, and no revision B.
This record covers the spare plan that meets 2% and the 150 um reach, the taps, the reset spread, the revision B ECO, and the sign-off of both revisions from a fresh clone.

Taps
----

The tap check (``make tap_check``) on the 82c8dc8 layout failed on three of nine nets::

    FAIL u_bin_seq.frame_gap_hold: no such net
    FAIL u_harm_sum.sum_saturated: no such net
    FAIL u_regs.clear_now: no such net
    TAP CHECK FAIL: 3 of 9 in build/flow/cfb_placed.def, 3 of 9 in build/flow/final.def

The floorplan's dead-logic removal took the two registers that nothing reads, and synthesis had folded ``clear_now`` into the sticky error bits.
``clear_now`` got a dont_touch attribute in the RTL, and the flow now sets every net of ``flow/taps.txt`` dont_touch before the floorplan.
With the mark held to the end, lane 1's ``state_write`` could not be buffered and missed the slew limit (1.54 ns against 0.75 ns at ss), so the lane write enables are freed after global placement.
All nine taps are now in the placed and the final layout.

Spare plan
----------

The first lattice (triangular, covering radius 140 um, small gate clusters and flop clusters beside the harmonic sum, register file and receiver, commit d3ddc86) gave 96 clusters, 2.13% and a worst site at 141.1 um.
A revision B ECO on it routed clean but missed 73 slew and 6 capacitance limits at ss, and func setup fell to +0.756 ns::

    spare_1141_885_inv_0/A                  0.75    6.66   -5.91 (VIOLATED)
    spare_2185_175_sdfrtp_0/D               0.75    3.58   -2.83 (VIOLATED)
    spare_899_896_nor2b_0/A                 0.75    2.23   -1.48 (VIOLATED)

Every miss was on a net that the change carries across the block from a weak driver: the status clear from the register file to the flags, the flags to the synchronizers, the frame gap bit to lane 0, and the cavity number, which is registered about 540 um from the strobe.
Timing repair had also sized the spare sdfrtp_4 flops down, because they were not dont_touch.
The plan that followed (07e1b63) keeps every spare dont_touch except while the tree is built, puts drive clusters of inv_2 and inv_4 beside the gap register, the strobe and the clear, makes the travelling flops sdfrtp_4, and anchors the flag logic at the cavity number.
Revision B then routed with no slew or capacitance miss.

Reset spread
------------

``make reset_spread`` times the link reset at every flop of the reset-skew bench.
On the first lattice layout the spread reached 0.646 ns at ss with the derates (0.231 ns at ff), wider than the 0.4 ns window that a 0.2 ns skew gave.
The bench now splits each link end into every subset of early and late flops, 0.35 ns before and after the edge (a 0.7 ns window, 2,854 cases), and the target fails when a corner's spread outgrows the window.
On the closure layout the spread is 0.459 ns at ss, 0.252 ns at tt and 0.169 ns at ff.

Revision B
----------

``flow/eco_revb.tcl`` runs on the routed base database and reports the cells of each change (``build/revb/flow/reports/eco_cells.rpt``)::

    abort-gap hold: 5 cells
      spare_1647_733_inv_1             sky130_fd_sc_hd__inv_2        1652.5     733.0
      spare_1647_733_inv_2             sky130_fd_sc_hd__inv_4        1652.1     735.8
      spare_899_896_nor2b_0            sky130_fd_sc_hd__nor2b_1       897.2     899.0
      spare_1463_811_nor2b_0           sky130_fd_sc_hd__nor2b_1      1467.6     814.6
      spare_1537_825_nor2b_0           sky130_fd_sc_hd__nor2b_1      1533.9     828.2
    saturation flags: 27 cells

The flags use one a21o a cavity for set | (flag & ~clear), where the plan had an a21oi and an inverter, and the four cells saved carry the strobe to the cavity number.
The detailed router finished with 0 violations and the antenna check with none.
The final netlist is proved equal to the patched RTL by the equivalence tool (``make equiv-revb``), and the base's final netlist to the frozen RTL (``make equiv-final``).
The layer XOR (``make layer_xor``) compares 33 layers through li1 and 19 above in about four minutes::

    67/44   mcon.drawing                   2.397650
    68/20   met1.drawing                 197.990075
    69/20   met2.drawing                 316.631800
    70/20   met3.drawing                 933.616300
    71/20   met4.drawing                 645.050400
    changed above li1: mcon.drawing, met1.drawing, via.drawing, met2.drawing, via2.drawing, met3.drawing, via3.drawing, met4.drawing
    PASS every layer through li1 is equal

It fails, as it must, on copies of the base with one cell moved by a site, an li1 box in the top cell and an li1 box inside a cell (``make layer_xor_bad``).

While the revision B rules were written, a target-specific RTL list in the equivalence rule leaked into the base's synthesis and rebuilt the base from the patched RTL once.
The rules now mark those variables private, and the base was rebuilt from the frozen RTL with the same timing as before.

Sign-off
--------

The closure run was ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of 0903425 with an empty build folder, four threads a tool.
It rebuilt the base from the committed files, applied the ECO, built the hand-off views of both revisions, ran sign-off on both, and passed every project check (floorplan and spare, taps, clock insertion, reset spread, scan shift on both netlists, four-state reset, reset skew, multiplier, overflow run, both final equivalence proofs and the layer XOR)::

    SIGNOFF PASS cfb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  frozen       7 of 7 items passed, 375 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS cfb_revb: 30 passed; not applicable: rebuilt, levels, faults, record
    floorplan check: PASS
    TAP CHECK PASS: 9 taps in 2 DEF files
    CLOCK INSERTION PASS: 3.018 ns at slow against the 3.500 ns cap, skew 0.294 ns
    RESET SPREAD slow: 14 flops, widest bound 0.459 ns (release, source u_core_link_reset.stage2), within the 0.700 ns window of the skew bench
    PASS every layer through li1 is equal
    sign-off and the project checks passed

The run took 77 minutes, most of it the two DRC runs.
It renewed ``runs/signoff.csv`` with the figures of both names.
Revision B's frozen check found no change of ports, clock tree, placement, base layers, pins, pin order or outline against the base DEF, with 0 cells added, removed, resized or moved and 61 nets rerouted.

The release runs followed on the same build, with the recorded figures committed::

    signoff run signoff/cfb.toml --release
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cfb: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff run signoff/cfb_revb.toml --release
    PASS  frozen       7 of 7 items passed
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cfb_revb: 31 passed; not applicable: rebuilt, levels, faults

Commit 0903425 is release 1.0.
Later commits change documents and run records, list the new steps in ``tools/README.rst``, and add the four-state reset check of revision B (``make xcheck_revb``, patched RTL and final netlist) to ``make signoff``; that check was run on the same layout outside the clone and passed.

Results
-------

======================================  ====================  =============================================  =====================
figure                                  82c8dc8               base, 0903425                                  revision B, 0903425
======================================  ====================  =============================================  =====================
spare area, share of synthesized cells  15,592 um², 8.57%     3,914 um², 2.16%                               same cells, 32 in use
clusters                                134                   100 (86 gate, 3 drive, 5 core, 4 apb, 2 read)  same
worst site to a cluster                 128.2 um              141.4 um                                       same
spare flops (core_clk, apb_clk)         134 (121, 13)         26 (10, 16)                                    same
chain lengths                           360, 7 x 359, 127     4 x 346, 4 x 345, 130                          same
flops on core_clk, apb_clk              2,873, 127            2,764, 130                                     same
func setup at ss, tt, ff                +2.143 +5.140 +5.472  +1.949 +5.078 +5.467                           +1.951 +4.965 +5.467
shift, capture recovery at ss           +4.340                +3.792                                         +3.783
hold at ff (every mode)                 +0.081                +0.075                                         +0.079
clock insertion at ss, skew             3.133 ns, 0.402 ns    3.018 ns, 0.294 ns                             same tree
reset spread at ss, ff                  not measured          0.459 ns, 0.169 ns                             same tree
synthesized cells (sign-off count)      17,873                17,609                                         17,679
placed cells, utilization               25,500, 47.7%         23,929, 47.3%                                  23,929, 47.3%
signal wire                             1,557 mm              1,511 mm                                       1,518 mm
power, IR drop                          82.0 mW, 5.0 mV       80.4 mW, 5.0 mV                                80.4 mW, 5.0 mV
DRC markers, router violations          0, 0                  0, 0                                           0, 0
coverage, lines and branches            99.4%, 98.8%          99.4%, 98.8%                                   99.4%, 98.9%
mutants caught                          30/30, 20/20          30/30, 20/20                                   30/30, 20/20
======================================  ====================  =============================================  =====================

All slacks are in ns, from sign-off's timing on the extracted layout with 5% OCV; the insertion and reset spread come from the project's scripts.
In shift and capture the worst setup-side check is the recovery of ``rst_n`` at ``u_regs.leak_shift[3]`` under the reset's one-period bound, so that row gives it by name.
The worst register-to-register setup in those modes, and the worst path of every mode with its dominant stage, are in the run record *Compact derivative*, section Worst paths, from the release 1.1 run of the same inputs, which gave the same figures.
The layout picture ``runs/cfb_routed.png`` was drawn from the base DEF of this layout by ``flow/picture.tcl`` and reduced to 900 pixels wide.

Not checked
-----------

- The reset-skew check forces named flops in a simulation without delays; the reset spread is timed separately, and a flop given a link reset later must join the bench's lists.
- The memories are black boxes to DRC and LVS, and their timing and power come from the typical view alone, so those figures are estimates.
- Density rules are not run.
- ``layer_xor_bad`` takes about twelve minutes and runs outside ``make signoff``; it was run once on this build.
