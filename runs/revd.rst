Revision D
==========

Revision D (``cfb_revd``) is the base's all-layer stepping with revision C's function in its RTL and gates (plan, section *Revision D*).
It is laid out with the base's settings and scripts in the base's outline, with its own keep list and spare plan, and its limits are the base's unchanged.

.. image:: revd_routed.png

The figures below come from ``signoff run signoff/cfb_revd.toml --record`` on the layout of commit 67c6525, which ended ``SIGNOFF PASS cfb_revd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``, and from the project's checks on the same build.
The timing of the stage report and of the reset spread comes from the project's own sessions with the kit's extraction rules (``make revd-stages``, ``make revd-reset-spread``).

Keep list and spare plan
------------------------

The twenty nets of ``revd/taps.txt`` are held dont_touch through the floorplan and the spare plan and freed after global placement.
The tap check found every one of them by its driver in the placed and the final DEF (``TAP CHECK PASS: 20 taps in 2 DEF files``), for example::

    PASS u_bin_seq.frame_gap_hold: flop output u_bin_seq.frame_gap_hold$_DFF_PP0_/Q (sky130_fd_sc_hd__sdfrtp_1), 2 readers
    PASS u_regs.error_any: driven by _31629_/X (sky130_fd_sc_hd__or3_1), 1 reader
    PASS u_align.beat_out: driven by _18313_/X (sky130_fd_sc_hd__and2b_4), 6 readers
    PASS u_align.drive_hold: flop output u_align.drive_hold$_DFF_PP0_/Q (sky130_fd_sc_hd__sdfrtp_1), 3 readers

The spare plan, as built (``build/revd/flow/reports/sky130hd/cfb/base/spares.rpt`` and ``make floorplan_check_revd``)::

    clusters            99 (gate 85 drive 4 core 5 apb 3 read 2)
    spare area          3756.1 um2 of 181286.4 um2 synthesized cell area (2.07%)
    PASS  spare reach        every site within 141.1 um of a cluster (worst at 865, 578), target 150 um
    PASS  spare table        28 entries on 20 keep-list nets, 51 cells allotted once each, least margin 0 (CONFIG write strobe, inv)
    PASS  utilization        45.0% (181286 um2 cells, 1907126 um2 macros, 4638028 um2 core), target 45 +- 0.5%
    PASS  reference pins     179 of 179 pins at the reference's positions with its directions
    PASS  reference memories 10 of 10 memories at the reference's places and orientations

Every entry of the spare table has at least the cells that its change used within 150 um, and six entries have exactly that many: the CONFIG write strobe's four inverters, the cavity number's four flops, two and3b and four a21o, the status clear's eight apb_clk flops and the decision's two and3b.
The spare flops are 22, ten on core_clk and twelve on apb_clk, stitched into the chains.

The placed layout:

.. image:: revd_placed.png

Link reset
----------

The first layout used the base's global-route hook alone.
It passed sign-off, but ``make revd-reset-spread`` failed, because repair had left the eight flops of the link reset's core end at different depths of its buffer tree::

    RESET SPREAD slow: 14 flops, widest bound 0.829 ns (release, source u_core_link_reset.stage2), WIDER than the 0.700 ns window of the skew bench

The speed grade met the same fault and has a hook that moves each flop of a link end onto the net of the end's latest flop.
Revision D now runs that hook before the base's antenna repair, which moved one reset pin, and the layout was rebuilt from global route.

==================================  ===================  ==================
figure at ss                        base's hook alone    with the link hook
==================================  ===================  ==================
reset spread, core end (release)    0.829 ns             0.216 ns
func setup, sign-off                +2.198 ns            +2.198 ns
hold at ff, sign-off                +0.079 ns            +0.080 ns
==================================  ===================  ==================

Results
-------

==================================  =====================================================================================
figure                              revision D
==================================  =====================================================================================
cells at synthesis                  17,700 (2,884 registers), revision C's RTL alike 17,722, the base 17,609
die and utilization                 2,679.96 x 1,784.32 um (4,781,906 um²), 45.03% as the base counts it
func setup                          +2.198 ns at ss (``u_lane[2].a_q[0]`` to ``u_lane[2].partial_q[21]``), +5.215 ns at tt, +5.434 ns at ff
shift and capture                   +4.865 ns at ss, the recovery of ``rst_n`` at ``u_regs.leak_shift[0]``
drive output path                   +4.228 ns at ss (``u_align.drive_data[9]`` to ``drive_data[9]``), the base +3.785 ns
hold                                +0.080 ns at ff (``probe_data[9]`` to ``u_probe_rx.beat_data[9]``)
clock insertion, ss                 3.042 ns (``u_lane[0].host_read_data[3]``), skew 0.309 ns, memories 2.955 ns
clock insertion, tt and ff          1.663 ns and 1.117 ns
clock slew at tt                    113.2 ps of 150 ps
port skew at ss                     0.121 ns on core_clk, 0.013 ns on apb_clk
reset spread                        0.216 ns at ss, 0.112 ns at tt, 0.073 ns at ff (0.7 ns window)
power                               80.61 mW at tt in func on the workload
IR drop                             0.278% on VDD (5.0 mV), 0.247% on VSS
DRC, LVS, routing, antennas         0 markers, LVS clean, 0 router violations, no antenna violation
scan                                9 chains (347, 346, 347, 346, 346, 347, 346, 346 on clk, 135 on apb_pclk), all shift
four-state reset                    ``XCHECK PASS`` on the RTL and the final netlist
bench, coverage, mutants            12 runs pass; 99.38% of lines, 98.88% of branches; 30 of 30 and 20 of 20 caught
equivalence                         final netlist proved equal to revision C's patched RTL; synthesized, placed and final netlists to revision D's RTL
decision edges                      revision C's harness passes in both simulators, and fails on a one-stage synchronizer
==================================  =====================================================================================

The worst path per mode at ss, from sign-off's report::

    setup/func/ss_100C_1v60 : 2.1979 ns (at least 0), u_lane[2].a_q[0]$_DFF_P_/Q to u_lane[2].partial_q[21]$_DFF_P_/D
    recovery/shift/ss_100C_1v60 : 4.8653 ns (at least 0), rst_n to u_regs.leak_shift[0]$_DFF_PP0_/RESET_B
    recovery/capture/ss_100C_1v60 : 4.8653 ns (at least 0), rst_n to u_regs.leak_shift[0]$_DFF_PP0_/RESET_B
    hold/func/ff_n40C_1v95 : 0.079699 ns (at least 0), probe_data[9] to u_probe_rx.beat_data[9]$_DFF_P_/D

Sign-off lists output setup by its worst port only (``apb_pwdata[11]`` to ``apb_pslverr``, +3.527 ns at ss), so the drive output path is taken from the stage report::

    STAGE func slow  drive ports        4.228  u_align.drive_data[9]$_DFF_PP0_/Q -> drive_data[9]

The drive path has 0.44 ns more than the base's, with the interlock's gate before the drive registers.

Sign-off
--------

::

    PASS  slack        66 of 66 items passed
    PASS  clocks       24 of 24 items passed
    PASS  equiv        6 of 6 items passed
    PASS  drc          3 of 3 items passed, 1380 s
    PASS  lvs          10 of 10 items passed, 857 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cfb_revd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Not run or not checked: the density rules (as for every configuration), and timing and power of the memories at ss and ff, which rest on the SRAM's typical view.

Release 1.7
-----------

Release 1.7 is commit 4d8b452.
In a fresh clone of it with an empty build folder (``build`` a link to an empty cache folder) and no other work on the machine, ``make signoff SIGNOFF_FLAGS=--release`` ran from 17:59:58 to 19:06:49 on 2026-12-22, 67 minutes (4,011 s), with at most three sign-off runs at once.
It confirmed the frozen inputs of releases 1.0 to 1.6, rebuilt the nine configurations with their hand-off views, ran every project check and ended with ``sign-off and the project checks passed``::

    SIGNOFF PASS cfb: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cfb_revb: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cfb_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cfb_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cfb_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cfb_2lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cfb_revc: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cfb_merged: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cfb_revd: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every run gave ``PASS  record       17 of 17 items passed``.
Revision D's project checks in the run printed ``TAP CHECK PASS: 20 taps in 2 DEF files``, ``floorplan check: PASS`` on the placed and the routed DEF, ``RESET SPREAD slow: 14 flops, widest bound 0.216 ns`` and ``CLOCK INSERTION PASS: 3.042 ns at slow against the 3.500 ns cap, skew 0.309 ns``, and its bad inputs failed as they must.

A rebuild of release 1.6 (b97dfea) from a fresh clone on the same machine, layouts only, gave final DEF files equal byte for byte to the eight released configurations' in this run, and revision D's final DEF equals that of the record run.

CI
--

CI (``.ci/run``, which calls ``make ci``) passed on a fresh clone of eb82e0e with an empty build folder, an empty home folder and no other work on the machine: ``105 passed, 0 failed in 532 s``, within its 20-minute aim.
The longest group was the merged-memory derivative's lockstep group (506 s); revision D's two groups added 14 steps, and no group had to leave CI.
An earlier run on 4a70b5d with sign-off runs beside it took 661 s.
