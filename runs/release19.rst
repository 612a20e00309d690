Release 1.9: refusal crossing mend
==================================

Release 1.9 mends one defect in the register file, which every configuration carries, and lays out each configuration again with it: the base, the compact derivative, the speed grade, the low-power revision, the two-lane derivative, the merged-memory derivative and revision D in new runs, and revisions B and C as metal-only changes of the new base.
The limits are unchanged.

.. image:: release19/cfb_routed.png
   :width: 480
   :alt: routed layout of the base at release 1.9

Defect and mend
---------------

A core reset could end a refused access with OKAY (design review, row 78).
The register file takes the core's refusal ``result_refused`` at the ``apb_pclk`` edge where ``done_held`` of the link's APB end is high.
The two flops take the link reset through different trees: where the core end's reset cleared ``result_refused`` before that edge and the APB end's reached ``done_held`` only after it, ``result_error`` took 0 and the refused write ended with OKAY.
A refused coefficient read would in the same window have returned the word of the read before.

``result_refused`` now has no reset.
It is written whenever a request acts, before the acknowledgement that carries it can leave, so no reset order can make it read as done.
The reset-skew bench is the specification's current locked copy, which lists the five flops of the core end without ``result_refused``, and the link-reset hook and the reset spread check take their lists from it.
The other flops of the link ends that a flop of another reset domain reads were checked for the same fault: the two toggles each have one reader, the first stage of a synchronizer, ``busy_held`` and ``done_held`` are covered by the 1.8 mends, and ``accepted`` and ``host_request`` are read in the core reset domain alone.
None needed a change.

The link reset check has a new case for it.
A coefficient write to the active bank waits for the core; at the edge E where its acknowledgement reaches ``done_held``, the core end's link reset is forced low 0.35 ns before edge E + 1 and ``rst_n`` falls 0.35 ns after it.
Two more passes lower ``rst_n`` wholly before and wholly after the edge.
Every pass must end with PSLVERR and leave bank 0 unchanged.
On the units of release 1.8 (c54009a) the first pass fails and the other two pass (``make link_refusal_bad``)::

    LINK ERROR at APB edge 5949: refused coefficient write with the core end's link reset before edge E + 1 and the APB end's after it: ended without PSLVERR
    33 cases, 6 with u_apb_reset late, 0 with u_apb_link_reset late, 5 and 5 core resets under a read with result_error and result_ready held, 3 at a refusal's acknowledgement, 1 errors
    LINK FAIL

On the mended RTL of every configuration (base, revisions B, C and D, compact, speed grade, low-power, two-lane, merged-memory) the check gives ``LINK PASS`` with 33 cases and no error.
The locked reset-skew bench passes on the mended RTL (``SKEW PASS``) and still fails on its bad input.

Layout scripts
--------------

The new netlists moved the placement, and three scripts met cases they had not met before.
The earlier forms run on the layouts of release 1.8 (c54009a).

* The merged-memory derivative's spare plan stopped (FLW-0819): the alignment drive spot landed on the alignment flops' cluster point at y = 77 um, beside a macro, where the nearest row two rows up is the point's own row.
  A repeated point now also tries two rows down and half a hot-spot offset to either side, further each round.
* Revision C's first ECO on the new base left 8 slew misses at ss in the flow's timing, the worst 0.88 ns on ``beat_pending[0]``, an sdfrtp_1 wired 250 um to the decision's gates, and 0.79 ns on the input buffer of write data bit 31, wired 600 um to the INTERLOCK load.
  Each now reaches its readers through two spare inv_2 (27 spare cells in all, 23 before), taken after the other cells so that those keep their spares.
  Revision C's crossing entry names the INTERLOCK flop that the ECO now takes (``spare_1758_499_sdfrtp_3``).
* The reset spread check stopped on the link's APB end: it compared the late path's arrival at the gate where the two synchronizers join with the gate's own latest arrival within 0.02 ns, and that arrival came through the gate's other input with another slew, 0.027 ns off on the base and 0.041 ns on the low-power revision.
  It now times each path from its own arrival at the gate and checks by the arcs' senses that the cells after the gate keep the edge; a copy that asks for an odd number of inversions stops on every flop of the APB end.

A first build of the layouts with ``make -j4`` gave placements taken from the previous run's databases, because the parallel make passed its jobs to the flow's stage sequence, which then copied a stage's result before the stage had written it.
That build was removed, and every layout of this release was built by makes without ``-j``, one per configuration group side by side.

Results
-------

``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of f73b646 with an empty build folder took 176 minutes (10,539 s), with CI running beside it for 46 of them.
It confirmed that the released inputs of releases 1.0 to 1.6 are unchanged, with every bad input failing, rebuilt the nine layouts from the committed files, and ended with ``sign-off and the project checks passed``.
The nine final DEF files equal those of the working build on which the records were made (date lines aside)::

    SIGNOFF PASS cfb: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cfb_revb: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cfb_revc: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cfb_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cfb_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cfb_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cfb_2lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cfb_merged: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cfb_revd: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every run's record check passed 17 of 17 against ``runs/signoff.csv``, which the working build's runs had renewed with ``signoff run --record`` on every check but the bench, coverage, mutants, gate simulation, DRC, LVS and faults (commit 89d2890; the bench's figures were kept).

Cells are those at synthesis (for revisions B and C, of the revision's RTL), the clock insertion at ss comes from the project's check on the routed layout, and coverage is of lines and branches.
The speed grade's setup is at its 11.111 ns period.

=============  ======  ==================  ============  =================  =======  ==========  =====================  ================
configuration  cells   func setup ss (ns)  hold ff (ns)  insertion ss (ns)  IR drop  power (mW)  mutants all / control  lines / branches
=============  ======  ==================  ============  =================  =======  ==========  =====================  ================
base           17,733  +2.006              +0.055        3.311              0.28%    80.5        100% / 100%            99.4% / 98.9%
revision B     17,747  +2.006              +0.055        the base's tree    0.28%    80.4        100% / 100%            99.4% / 98.9%
revision C     17,856  +2.006              +0.055        the base's tree    0.28%    80.4        100% / 100%            99.4% / 98.9%
compact        17,747  +1.887              +0.070        2.834              0.20%    80.1        100% / 100%            99.4% / 98.9%
speed grade    18,336  +0.777              +0.099        2.991              0.31%    90.7        100% / 100%            99.4% / 98.9%
low-power      17,825  +1.640              +0.081        3.246              0.17%    53.7        100% / 100%            99.4% / 98.9%
two-lane       12,743  +2.452              +0.106        2.801              0.14%    43.3        97% / 100%             99.4% / 98.9%
merged         22,813  +1.391              +0.086        3.040              0.15%    54.5        93% / 100%             99.4% / 99.0%
revision D     17,753  +2.281              +0.047        2.822              0.28%    80.8        100% / 100%            99.4% / 98.9%
=============  ======  ==================  ============  =================  =======  ==========  =====================  ================

Every configuration is clean in DRC, LVS, routing and antennas, shifts all nine scan chains, gives ``XCHECK PASS`` and has its netlists proved equal to its RTL.

Against release 1.8, the figures that moved most are these:

* The base's func setup fell from +2.240 ns to +2.006 ns at ss (``u_bin_seq.remod_first_delay[3]`` to ``u_lane[0].partial_q[21]``), and its clock insertion at ss rose from 3.072 ns to 3.311 ns, 189 ps under the cap.
* Revision D's func setup rose from +1.362 ns to +2.281 ns, and its hold at ff fell from +0.087 ns to +0.047 ns (``probe_data[9]`` into the receiver's beat register).
* The low-power revision's func setup rose from +1.059 ns to +1.640 ns, and its clock insertion at ss fell from 3.439 ns to 3.246 ns.
* The compact derivative's func setup fell from +2.348 ns to +1.887 ns.

The link reset's spread at ss is within the reset-skew bench's 0.7 ns window in all seven configurations that measure it (widest bound 0.483 ns on the base, 0.417 ns on the compact derivative and 0.162 to 0.261 ns on the five with the speed grade's link-reset hook).

Project checks
--------------

Before and beside the release run the working build ran the checks that the new layouts were most likely to break, on the same layouts: the seven reset spread checks (which stopped on the old test, as described above, and passed after the change), every routed clock insertion check, the two-lane gate balance (+0.045 ns against 0.05 ns) and its bad input, revision C's layer XOR, its bad input, its equivalence, its decision-edge harness and ``make revc-paths``, and the stage and floorplan checks of the base and revision D.
In the release run every project check passed, the bad inputs among them.

CI (``.ci/run``) passed 111 steps with no failure on a fresh clone of fea732e with an empty home folder, in 2,715 s while the release run shared the machine.

What is not checked
-------------------

Unchanged from release 1.8: memory timing and power at ss and ff rest on the SRAM's typical view; density rules are not run; the merged-memory derivative's write queue reaches its depth of six; the zero-delay decision-edge harnesses and the merged-memory derivative's directed runs and proof run outside sign-off's twelve bench runs; revision D's spare table still asks for the 51 cells of revisions B's and C's changes as first made on the release 1.7 base.
