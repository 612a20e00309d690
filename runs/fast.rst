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
