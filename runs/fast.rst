Speed grade at 90 MHz
=====================

The grade is revision B's RTL synthesized and laid out against its own SDC at 11.111 ns, in the base's outline with the base's pins and memory positions (plan, section *Speed grade at 90 MHz*).
Three layouts were taken to the end of the flow.
Each differs from the one before in one input, and each was judged from its stage report (``fast/stages.tcl``, every mode at ss in a session of its own) and its sign-off timing.

Attempts
--------

=======  ==========================================  ======  ============  ======  =======  ============  ===============  ==============
attempt  change                                      placed  global route  routed  hold ff  insertion ss  reset spread ss  spare share
=======  ==========================================  ======  ============  ======  =======  ============  ===============  ==============
0        first pass, the compact derivative's spare  +1.047  +1.011        +0.974  +0.089   2.836 ns      not measured     2.42%, over
         plan on the base's lattice                                                                                        the 2.2% bound
1        the grade's own spare plan (fewer APB and   +0.928  +0.735        +0.574  +0.092   3.162 ns      1.180 ns         2.12%
         core flop clusters)
2, kept  link reset ends put on one net in the       +0.928  +0.735        +0.573  +0.092   3.162 ns      0.282 ns         2.12%
         global-route hook
=======  ==========================================  ======  ============  ======  =======  ============  ===============  ==============

Slacks are the worst func setup path at ss in ns, and hold is the worst in any mode at ff.
Attempt 2 reran the flow from global route, so its placement and tree are attempt 1's.

Attempt 0's spare plan gave 4,410 um² of spares, 2.42% of the grade's 181,889 um² of cells, which the floorplan check fails (``FAIL  spare area``).
The grade's own plan keeps one APB flop cluster at each group of APB registers and one core cluster at the harmonic sum, since the APB clock is unchanged and its likely late changes are on the core clock: 3,856 um², 2.12%.
With the spares moved, the placer and the tree came out differently, and most stages lost 0.2 to 0.7 ns between the two routed layouts.
Most of it is the tree: the latest flop moved from 2.836 to 3.162 ns at ss, and the paths from the sequencer to the lanes now launch late and capture early.
The worst path of attempt 1 and 2 is R, from the sequencer's ``remod_first_delay[3]`` to lane 0's partial sum:

.. code-block:: text

   2.933    2.933   clock network delay (propagated)
   0.735    3.668 ^ u_bin_seq.remod_first_delay[3]$_DFF_PP0_/Q (sky130_fd_sc_hd__sdfrtp_1)
   0.166    3.834 v rebuffer144/Y (sky130_fd_sc_hd__inv_2)
   0.394    4.227 v rebuffer8539/X (sky130_fd_sc_hd__buf_4)
   0.364    4.591 v rebuffer1069/X (sky130_fd_sc_hd__buf_6)
   0.420    5.011 v rebuffer1077/X (sky130_fd_sc_hd__buf_2)
   ...
  12.536   data arrival time
   2.705   13.816   clock network delay (propagated)
   0.574   slack (MET)

The register drives all three lanes across the band, so 1.34 ns of the path are repair buffers before the first gate of the add.
This is the path that the per-lane copies of the plan's reserve moves would take out.
We did not take them, because the routed margin is 5.2% of the period and M1 from the weight (+0.688 ns) would bind 0.12 ns later.

Attempt 1 failed the reset spread.
The core end of the link reset reached the request synchronizer straight from the scan bypass mux, and ``acknowledge_toggle``, ``accepted`` and ``host_request`` through two load buffers and a hold buffer that the repair at global route had added:

.. code-block:: text

   core  u_core_link_reset.stage2 u_regs.u_link.u_request_sync.stage1$_DFF_PP0_      RESET_B    1.310   1.448
   core  u_core_link_reset.stage2 u_regs.u_link.acknowledge_toggle$_DFFE_PP0P_       RESET_B    2.253   2.490
   RESET SPREAD slow: 14 flops, widest bound 1.180 ns (release, source u_core_link_reset.stage2), WIDER than the 0.700 ns window of the skew bench

The grade's global-route hook (``fast/global_route_hook.tcl``) now moves the reset pin of each flop of a link end onto the net of the end's latest flop, where both nets hang on the same buffer tree, and then runs the base's hook.
In attempt 2 it moved three pins (the two request synchronizer flops and ``result_refused``):

.. code-block:: text

   [INFO FLW-0964] link reset: apb end on _17314_, 6 flops
   [INFO FLW-0964] link reset: core end on net8343, 8 flops
   [INFO FLW-0965] link reset: moved 3 reset pins
   RESET SPREAD slow: 14 flops, widest bound 0.282 ns (release, source u_core_link_reset.stage2), within the 0.700 ns window of the skew bench

The moved pins release later, which only adds removal slack, and the recovery checks keep more than 8 ns.

Worst path per stage
--------------------

Routed, func mode at ss, in ns.
The first column is revision B at 13.333 ns in the release 1.1 run, whose logic is the grade's.

=====================================  ===========  ==========  ==========  ==========
stage                                  revision B   attempt 0   attempt 1   attempt 2
                                       at 75 MHz                            (kept)
=====================================  ===========  ==========  ==========  ==========
I                                      +2.329       +1.414      +0.740      +0.744
M1 from the data operand               +1.926       +1.195      +0.718      +0.724
M1 from the weight                     +1.839       +0.974      +0.687      +0.688
M2                                     +1.820       +1.194      +0.800      +0.804
leak                                   +1.864       +1.038      +0.723      +0.734
A                                      +1.843       +1.110      +0.649      +0.663
R, into the partial sum                +1.863       +1.147      +0.574      +0.573
harmonic sum                           +2.027       +1.486      +0.826      +0.830
SRAM read data                         +4.567       +3.624      +3.373      +3.370
SRAM inputs                            +5.880       +4.368      +4.224      +4.196
probe input                            +4.912       +2.643      +2.556      +2.555
drive output                           +3.785       +1.701      +1.786      +1.786
``apb_paddr`` to ``apb_prdata``        +2.594       +3.592      +3.028      +3.044
shift, worst                           +3.506       +2.306      +2.948      +2.942
capture, worst                         +3.506       +2.306      +2.948      +2.942
=====================================  ===========  ==========  ==========  ==========

In shift and capture the worst path is the recovery of ``rst_n`` at a flop of the register file or the receiver, under the one-period bound (13.333 ns for revision B, 11.111 ns for the grade).
Every stage path has over 27 ns there.

Clock tree
----------

The kept tree reaches the flops in 2.816 to 3.162 ns at ss (mean 3.021, skew 0.346 ns), 1.569 to 1.727 ns at tt (mean 1.676) and 1.055 to 1.155 ns at ff (mean 1.125), against the base's 3.018, 1.663 and 1.111 ns at the latest.
As in the compact derivative, the latest flops are those of the receiver's entry registers behind their clock gates (latest ``u_probe_rx.g_entry[3].word[27]``).

Release 1.2
-----------

The release run was ``make signoff FAST_SIGNOFF_FLAGS=--record`` in a fresh clone of 5eb81f0 with an empty build folder, four threads a tool.
The base, revision B and the compact derivative ran without ``--record``, so their record checks compared them with their recorded figures; the grade recorded its own.
It confirmed the released inputs, rebuilt the four configurations from the committed files, built their hand-off views, ran the four sign-off runs side by side and passed every project check beside them::

    inputs of the base and revision B equal 0903425
    inputs of the compact derivative equal 777847e
    frozen_inputs fails on a changed flow/pdn.tcl
    frozen_inputs fails on a changed flow/compact/macros.tcl
    PASS every layer through li1 is equal
    every bad copy failed the layer XOR
    floorplan check: PASS
    CLOCK INSERTION PASS: 3.162 ns at slow against the 3.500 ns cap, skew 0.346 ns
    RESET SPREAD slow: 14 flops, widest bound 0.282 ns (release, source u_core_link_reset.stage2), within the 0.700 ns window of the skew bench
    PINS EQUAL: 181 pins, 307 shapes on met2, met3, met5, same names, directions, layers and positions
    MEMORIES EQUAL: the 10 memories at the base's positions and orientations
    PINS DIFFER: 1 of 181 pins
    SIGNOFF PASS cfb: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cfb_revb: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cfb_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cfb_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    sign-off and the project checks passed

(The floorplan, insertion and spread lines above are the grade's; the log holds the same lines for the base and the derivative, and the ``PINS DIFFER`` line is the bad-input run of ``make fast-pins-bad``, which must fail.)
The record checks of the base, revision B and the compact derivative passed 17 of 17 items each, so their released figures stand.
The grade's goals passed 4 of 4, and it recorded::

    figures: bench_lane_cycles=134 bench_drive_latency_cycles=161 synth_cells=18192 die_area_um2=4.7819e+06 core_area_um2=4.638e+06 cell_area_um2=2.4207e+05 wire_length_um=1.5037e+06 power_mw=90.304 period_ns=11.111 setup_slack_ns=0.79892 hold_slack_ns=0.084157 timed_endpoints=20455 exceptions=8 excepted_endpoints=2750 max_delays_ns=11.111

The run took 67 minutes: about 14 for the four layouts and their views, then the four sign-off runs side by side, 53 minutes for the grade's, most of it DRC, while the project checks ran beside them.
Its stage, insertion, reset-spread and spare figures equal those of the kept layout above.

The release runs followed on the same build, four side by side (52 minutes), with the grade's figures now recorded::

    signoff run signoff/cfb.toml --release
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cfb: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff run signoff/cfb_revb.toml --release
    PASS  frozen       7 of 7 items passed, 804 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cfb_revb: 31 passed; not applicable: rebuilt, levels, faults

    signoff run signoff/cfb_compact.toml --release
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cfb_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff run signoff/cfb_fast.toml --release
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cfb_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults

The grade's sign-off run, item by item (``build/signoff-fast``)::

    PASS  lock         3 of 3 items passed, 2 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  size         2 of 2 items passed, 11 s
    PASS  structure    7 of 7 items passed, 82 s
    PASS  equiv        6 of 6 items passed, 382 s
    PASS  antenna      1 of 1 items passed, 457 s
    PASS  grid         7 of 7 items passed, 468 s
    PASS  coverage     3 of 3 items passed, 549 s
    PASS  bench        16 of 16 items passed, 717 s
    PASS  parasitics   3 of 3 items passed, 725 s
    PASS  electrical   28 of 28 items passed, 728 s
    PASS  macros       7 of 7 items passed, 767 s
    PASS  slack        66 of 66 items passed, 769 s
    PASS  crossings    10 of 10 items passed, 775 s
    PASS  rtl          6 of 6 items passed, 827 s
    PASS  corners      15 of 15 items passed, 837 s
    PASS  placement    4 of 4 items passed, 976 s
    PASS  gatesim      24 of 24 items passed, 976 s
    PASS  constrained  26 of 26 items passed, 1074 s
    PASS  exceptions   3 of 3 items passed, 1079 s
    PASS  clocks       24 of 24 items passed, 1080 s
    PASS  sdc          33 of 33 items passed, 1085 s
    PASS  power        4 of 4 items passed, 1090 s
    PASS  mutants      2 of 2 items passed, 1208 s
    PASS  routing      6 of 6 items passed, 1208 s
    PASS  ir           2 of 2 items passed, 1381 s
    PASS  lvs          10 of 10 items passed, 2102 s
    PASS  drc          3 of 3 items passed, 3166 s
    PASS  goals        4 of 4 items passed, 0 s

Grade and base
~~~~~~~~~~~~~~

Both columns come from the release 1.2 build.
``make fast-stages-base`` was added after the release commit and run on the release build, as were ``make fast-stages-placed`` and ``fast-stages-global-route``, which gave the plan's placed and global-route figures to the picosecond.
Sign-off figures are from the ``make signoff`` run; the stage figures are the flow's own (``make fast-stages`` on the grade, ``make fast-stages-base`` on the base's final database, both with their own SDC, func at ss), whose worst func path reads 0.13 ns (base) and 0.23 ns (grade) more pessimistic than sign-off's.

==============================================  =================================  =================================
figure                                          base (75 MHz)                      grade (90 MHz)
==============================================  =================================  =================================
core clock                                      13.333 ns                          11.111 ns
func setup at ss, sign-off                      +1.949 ns (M1, operand_w_q[9])     +0.799 ns (leak, leak_shift[0])
func setup at tt / ff, sign-off                 +5.078 / +5.467 ns                 +2.899 / +3.296 ns
stage I                                         +2.333 ns                          +0.744 ns
stage M1, from the weight / the data            +1.837 / +1.926 ns                 +0.688 / +0.724 ns
stage M2                                        +1.820 ns                          +0.804 ns
leak                                            +1.863 ns                          +0.734 ns
stage A                                         +1.844 ns                          +0.663 ns
stage R, into the partial sum                   +1.863 ns                          +0.573 ns
harmonic sum                                    +2.029 ns                          +0.830 ns
SRAM read data / SRAM inputs                    +4.567 / +6.236 ns                 +3.370 / +4.196 ns
probe input / drive output                      +4.911 / +3.796 ns                 +2.555 / +1.786 ns
``apb_paddr`` to ``apb_prdata``                 +3.006 ns                          +3.044 ns
shift and capture at ss, ``rst_n`` recovery     +3.792 ns sign-off, +3.511 flow    +3.106 ns sign-off, +2.942 flow
hold at ff, every mode                          +0.075 ns (a scan stitch)          +0.084 ns (``apb_paddr[6]``)
insertion at ss / tt / ff, latest flop          3.018 / 1.663 / 1.111 ns           3.162 / 1.727 / 1.155 ns
skew at ss                                      0.294 ns                           0.346 ns
synthesized cells / registers                   17,609 / 2,868                     18,192 / 2,880
placed cells / utilization                      23,929 / 47.3%                     24,363 / 47.3%
global-route overflow, final                    5 tracks on 4 gcell edges          0
wire, routed                                    1,511 mm                           1,504 mm
power on the workload at tt                     80.4 mW                            90.3 mW
IR drop, worst rail                             0.28% (5.00 mV)                    0.31% (5.53 mV)
spares                                          2.16%, 100 clusters, 141.4 um      2.12%, 97 clusters, 141.0 um
scan chains on clk / apb_pclk                   4 x 346 and 4 x 345 / 130          6 x 347 and 2 x 346 / 134
reset spread at ss                              0.459 ns                           0.282 ns
DRC, LVS, router, antennas                      0, clean, 0, 0                     0, clean, 0, 0
==============================================  =================================  =================================

The grade carries revision B's function, 12 flops and 70 synthesized cells more than the base, and 513 cells more than revision B's netlist, which synthesis maps for delay against 11.111 ns.
Its tree is 0.144 ns later at ss and 0.052 ns wider; as in the compact derivative (run record *Compact derivative*, section Skew at ss), its latest flops are the receiver's entry registers behind their clock gates.
Sign-off's worst func path at ss is the leak path (+0.799 ns), where the flow's own extraction puts R (+0.573 ns) first.
The base's final global route leaves 5 tracks of overflow on 4 gcell edges, which the detailed router clears; the run table's base rows of release 1.0 gave 0 there, and are corrected to 5.

After the release, ``make frozen_inputs`` also holds the grade's constraints, settings, hooks and spare plan to 5eb81f0; run at a4870f6 it passed, and ``make frozen_inputs_bad`` failed it on a changed ``fast/global_route_hook.tcl`` as it must.
