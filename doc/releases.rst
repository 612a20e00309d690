Lindesberg-CFB releases
=======================

A release is a commit from which ``make signoff SIGNOFF_FLAGS=--release``, run in a fresh clone with an empty build folder, passed every configuration.
The releases are listed newest first, each with what it closed and what its run showed.

Release 1.10
------------

Release 1.10 is commit da508c5.
It mends one defect that releases 1.8 and 1.9 carried in every configuration (design review, row 79): an APB reset alone that reached the two toggles of the link on either side of a clock edge, with both at 1 after a CLEAR, made the core take a CLEAR that nobody had written, and the sticky errors and revision B's flags cleared.
The core now takes a CLEAR from ``accepted`` at the falling edge of ``clk`` in the middle of cycle K, into a flop of its own reset that stays off the scan chains; the CLEAR still acts at the end of K.
Every configuration was laid out again: the base, the compact derivative, the speed grade, the low-power revision, the two-lane derivative, the merged-memory derivative and revision D in new runs, and revisions B and C as metal-only changes of the new base; the base now runs the speed grade's link-reset hook and the low-power revision the two-lane derivative's clock-tree hook (run record *Release 1.10: CLEAR crossing mend*).

The release run took 71 minutes (4,287 s) from a fresh clone with an empty build folder on an otherwise idle machine (run record *Release 1.10: CLEAR crossing mend*).
It confirmed that the inputs of releases 1.0 to 1.6 are unchanged, with every bad input failing, rebuilt all nine configurations, gave ``SIGNOFF PASS`` with ``--release`` and records of 17 of 17 for each, and ended with ``sign-off and the project checks passed``.
Its nine final DEF files equal those of the working build on which the records were made.
An earlier release run of d4a3a83 gave the same nine passes, but the project's equivalence proofs of the low-power and two-lane final netlists gave no answer; da508c5 merges their stage gate copies before the proof.
The commits after da508c5 are documents and run records only.

Release 1.9
-----------

Release 1.9 is commit f73b646.
It mends one defect that release 1.8 carried in every configuration (design review, row 78): a core reset whose two link ends took it on either side of the edge after a refused access's acknowledgement ended the access with OKAY, because the core end's link reset could clear the refusal first.
The refusal flop now has no reset, and the reset-skew bench is the specification's current locked copy.
Every configuration was laid out again: the base, the compact derivative, the speed grade, the low-power revision, the two-lane derivative, the merged-memory derivative and revision D in new runs, and revisions B and C as metal-only changes of the new base (run record *Release 1.9: refusal crossing mend*).

The release run took 176 minutes (10,539 s) from a fresh clone with an empty build folder, with CI sharing the machine for 46 of them (run record *Release 1.9: refusal crossing mend*).
It confirmed that the inputs of releases 1.0 to 1.6 are unchanged, with every bad input failing, rebuilt all nine configurations, gave ``SIGNOFF PASS`` with ``--release`` and records of 17 of 17 for each, and ended with ``sign-off and the project checks passed``.
Its nine final DEF files equal those of the working build on which the records were made.
The commits after it are documents and run records only.

Release 1.8
-----------

Release 1.8 mends three defects that release 1.7 carried in every configuration (design review, rows 74 to 77): a dropped frame's release could send the sums of the frame 64 counts before it, a reset that reached the register file's readers of a link flop on different edges could end a waiting access with OKAY or clear only some sticky errors, and the first core access after an APB reset could be refused.
Every configuration was laid out again with the mended units: the base, the compact derivative, the speed grade, the low-power revision, the two-lane derivative, the merged-memory derivative and revision D in new runs, and revisions B and C as metal-only changes of the new base.
All nine gave ``SIGNOFF PASS`` in their record runs with the limits unchanged (run record *Release 1.8: dropped-frame release and link reset mends*).

Its candidate commit is c54009a.
A release run from a fresh clone of it rebuilt the nine layouts byte for byte as in the record build and gave ``SIGNOFF PASS`` with ``--release`` and records of 17 of 17 for six configurations (the base, revision B, the speed grade, the low-power revision, the compact and the two-lane derivative) before it was ended with the session, with no failure until then.
No whole release run of c54009a was made: release 1.9 replaced it.

Release 1.7
-----------

Release 1.7 is commit 4d8b452.
It closed revision D, the base's all-layer stepping with revision C's function in its RTL and gates, a drop-in for the base with a spare plan of its own (run record *Revision D*).

The release run took 67 minutes (4,011 s) from a fresh clone with an empty build folder on an otherwise idle machine (run record *Revision D*, section Release 1.7).
It did the following:

* It confirmed that the inputs of the seven earlier releases are unchanged, with the merged-memory derivative's release 1.6 inputs now among them.
* It rebuilt all nine configurations with their hand-off views and gave ``SIGNOFF PASS`` with ``--release`` for all nine, each within its record (``record 17 of 17 items passed``).
* It ran every project check, the memory schedule's proof and revision D's floorplan, spare table, tap, roll-in proof and decision-edge checks with their bad inputs among them, and ended with ``sign-off and the project checks passed``.

The eight released final DEF files are byte for byte those of a rebuild of release 1.6 (b97dfea) made from a fresh clone on the same day, and revision D's equals its record run's.
The commit after it (eb82e0e) adds revision D to *Lindesberg-CFB ports and registers*, and later commits only record the runs.

Release 1.6
-----------

Release 1.6 is commit b97dfea.
It closed the merged-memory derivative, which keeps revision B's ports and registers cycle for cycle with four memories instead of ten, on a die of 2,338,235 um² at 55.6 mW, with +2.256 ns func setup at ss and 3.039 ns of clock insertion at ss (run record *Merged-memory derivative*).

The release run took 133 minutes (run record *Merged-memory derivative*, section Release 1.6).
It did the following:

* It confirmed that the inputs of the six earlier releases are unchanged, with revision C's release 1.5 inputs now among them.
* It rebuilt all eight configurations and gave ``SIGNOFF PASS`` with ``--release`` for all eight, each within its record.
* It ended with ``sign-off and the project checks passed``.

The seven released final DEF files equal release 1.5's but for their date lines, and the merged-memory derivative's equals its record run's.
At this release nothing stood open against a target in any of the eight signed-off configurations.

Commits after it add the memory schedule's proof (``make merged-proof``, in CI and ``make signoff`` from 960db44), CI's split of the derivative's checks into three groups, and documents.
A plain ``make signoff`` then passed again from a fresh clone of 9258307 with an empty build folder in 112 minutes.
All eight runs gave ``SIGNOFF PASS``, the proof's five tasks and its bad input ran among the project checks, and the run ended with ``sign-off and the project checks passed``.

Release 1.5
-----------

Release 1.5 is commit 2ca6293.
It closed revision C, the drive interlock, made with 19 spare cells on revision B's routed layout, with every layer through li1 equal to the base's and the base's figures kept (run record *Revision C*).
It also put the README in the specification's form.

The release run confirmed that the inputs of the five earlier releases are unchanged and rebuilt all seven configurations.
It ended with ``sign-off and the project checks passed`` and gave ``SIGNOFF PASS`` with ``--release`` for all seven, each within its record, in 137 minutes (run record *Revision C*, section Release 1.5).
Commits after it add revision C's decision-edge harness, the tools' table and documents.

Release 1.4
-----------

Release 1.4 is commit f4a1258.
It closed the two-lane derivative at 43.5 mW, with +2.218 ns func setup at ss and 3.020 ns of clock insertion at ss, on a die of 3,380,102 um² (run record *Two-lane derivative*).

The release run confirmed that the inputs of the base and revision B equal release 1.0, those of the compact derivative release 1.1, those of the speed grade release 1.2 and those of the low-power revision release 1.3.
It rebuilt all six configurations and gave ``SIGNOFF PASS`` with ``--release`` for all six, each within its record, in 108 minutes (run record *Two-lane derivative*, section Release 1.4).

Every project check passed but the power breakdown's bad input, which ran before the sign-off report that it reads had been written.
It passed on the same build once the runs had ended, and ``make signoff`` now runs such checks after the runs.
A plain ``make signoff`` in a fresh clone of that fix (commit 577fa62) then passed whole, every sign-off run and every project check, in 100 minutes.

Release 1.3
-----------

Release 1.3 is commit c7f9d95 and signed off the low-power revision.
It closed that revision at 53.3 mW against its 60 mW goal, with the memory moves alone measured at 56.2 mW (run record *Low-power revision*).
With this release ``make -n signoff`` prints the sign-off commands without running them.

``make signoff`` in a fresh clone confirmed the frozen inputs of the other four configurations, rebuilt all five, passed every project check, and gave ``SIGNOFF PASS`` for the base, the speed grade and the low-power revision, with the first two's figures still within their records.
Its runs of revision B and the compact derivative were killed when the five side-by-side runs ran out of memory.
Both passed within their records when started again on the same build, and ``make signoff`` now runs at most three at once (commit 2881136).
``signoff run --release`` then passed for all five on the same build (run record *Low-power revision*, section Release 1.3).

Release 1.2
-----------

Release 1.2 is commit 5eb81f0 and signed off the speed grade, whose constraints, settings, hooks and spare plan have not changed since.
It closed the speed grade at 11.111 ns, the cause of the compact derivative's wider skew at ss (run record *Compact derivative*, section Skew at ss), and the layer XOR on bad inputs, which ``make signoff`` now runs.

Release 1.1
-----------

Release 1.1 is commit 777847e and signed off the base, revision B and the compact derivative, whose inputs have not changed since.

Release 1.0
-----------

The base and revision B were first signed off at release 1.0, commit 0903425 (run record *Closure: spare lattice, taps and revision B*), and their inputs have not changed since.

RTL freeze
----------

The RTL was frozen at commit dd1580e and has changed since only for review findings.
These are a skewed link reset, dropped probe frames and the refusal of requests during the memory sweep (rows 11 to 14 of *Design review*), and a dont_touch on the status clear for revision B (row 16).

Base and revisions B and C at release 1.6
-----------------------------------------

Revisions B and C keep the base's outline, pins and cells.
Revision B adds the abort-gap hold (no integrator state is written for a frame in the abort gap) and a sticky saturation flag per cavity in STATUS[11:8], as a metal-only change of the base layout made with spare cells.
Revision C (``cfb_revc``) is a second metal-only change, made on revision B's routed layout with spare cells.
It adds a drive interlock (CONFIG bit 31, INTERLOCK), which when on holds back every frame whose drive would leave while a sticky error is set.
Five derivatives carry revision B's function in mask sets of their own, with their figures in `Lindesberg-CFB derivatives <derivatives.rst>`__.

At release 1.6 the base's and revision B's figures come from the closure run at commit 0903425 and revision C's from its record run at c071748.
Each derivative's figures come from its release run unless its table names another run.
These are the compact derivative at 777847e, the speed grade at 5eb81f0, the low-power revision at c7f9d95, the two-lane derivative at f4a1258 and the merged-memory derivative at b97dfea.

Every figure of the base and revision B comes from the run named in the last column.
The closure run is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of 0903425 with an empty build folder (run record *Closure: spare lattice, taps and revision B*), and the release runs followed on the same build.
Revision C's figures come from ``signoff run signoff/cfb_revc.toml --record`` on the working build at c071748 (run record *Revision C*), and its release run at 2ca6293 gave the same layout and passed within that record.
Paths through the memories rest on their typical timing view and are estimates.

.. csv-table::
   :header: "target", "limit", "base", "revision B", "revision C", "run and commit"
   :widths: 12 14 22 18 18 16

   "core clock, setup", "13.333 ns at ss, 0.40 ns uncertainty", "func setup +1.949 ns (``u_lane[1].operand_w_q[9]`` to ``u_lane[1].u_cmul.m1_imag_sum[23]``); in shift and capture the worst check is the recovery of ``rst_n`` at ``u_regs.leak_shift[3]`` under its one-period bound, +3.792 ns, and the worst register-to-register setup is +11.014 ns (``u_regs.held_index[0]`` to ``u_regs.host_index[0]``, a qualified crossing from apb_clk under its one-period bound)", "func setup +1.951 ns; in shift and capture +3.783 ns for the recovery of ``rst_n`` and +11.012 ns register to register", "func setup +1.950 ns (the base's path); in shift and capture +3.782 ns for the recovery of ``rst_n`` and +11.012 ns register to register", "closure run, 0903425; paths from the release 1.1 run, which gave the same figures; revision C: sign-off record run, c071748"
   "hold", "at ss, tt and ff, 0.05 ns uncertainty", "+0.075 ns at ff, a scan stitch (``u_harm_sum.sum_saturated`` to ``u_harm_sum.sum_data[18]/SCD``)", "+0.079 ns at ff", "+0.079 ns at ff (``probe_data[10]`` to ``u_probe_rx.beat_data[10]``)", "closure run, 0903425; path from the release 1.1 run; revision C: sign-off record run, c071748"
   "APB clock, scan shift", "40 ns and 50 ns, asynchronous", "met in every mode (worst setup above)", "met in every mode (worst setup above)", "met in every mode; ``apb_paddr`` to ``apb_prdata[31]`` through the read-back +2.948 ns at ss (flow's extraction)", "closure run, 0903425; revision C: sign-off record run, c071748"
   "core clock insertion", "at most 3.5 ns at ss", "3.018 ns at ss with a skew of 0.294 ns; the insertion is 1.663 ns at tt and 1.111 ns at ff", "the base's tree, kept", "the base's tree, kept (frozen check)", "closure run, 0903425; revision C: sign-off record run, c071748"
   "lane throughput", "195 of 208 cycles", "134 cycles (``bench_max_lane_cycles``)", "134 cycles", "134 cycles", "closure run, 0903425; revision C: sign-off record run, c071748"
   "probe to drive at D = 0", "at most 416 cycles", "161 cycles (``bench_max_drive_latency_cycles``)", "161 cycles", "161 cycles", "closure run, 0903425; revision C: sign-off record run, c071748"
   "size", "about 35,000 cells (36,000 in the limits)", "17,609 synthesized cells at LANES = 3 (the planned size is corrected in the plan)", "17,679 synthesized cells at LANES = 3", "17,722 synthesized cells at LANES = 3 (the revision's RTL)", "closure run, 0903425; revision C: sign-off record run, c071748"
   "outline", "rectangular, 3:2, 45% at start; die 4,780,000 to 4,784,000 um²", "die 2,679.96 x 1,784.32 um (4,781,906 um²), core 45.0% at the freeze", "the base's outline", "the base's outline", "closure run, 0903425; revision C: sign-off record run, c071748"
   "layers", "signals met1 to met4, grid met4 and met5", "as set, checked by sign-off and the floorplan check", "as set, checked by sign-off and the floorplan check", "as set, checked by sign-off", "closure run, 0903425; revision C: sign-off record run, c071748"
   "IR drop", "3% per rail, SRAMs at 3 mW", "0.28% (5.0 mV), fed at the strap ends only", "0.28% (5.0 mV), fed at the strap ends only", "0.28% (5.0 mV), fed at the strap ends only", "closure run, 0903425; revision C: sign-off record run, c071748"
   "spare cells", "2% of cell area, every point within 150 um", "2.16% of the synthesized cell area (3,914 um², 100 clusters), worst site 141.4 um", "the base's spare cells, of which the change uses 32", "the base's spare cells, of which the change uses 19 more", "closure run, 0903425; revision C: sign-off record run, c071748"
   "scan", "chains on both clocks, every chain shifts", "4 x 346 and 4 x 345 on ``clk``, 130 on ``apb_pclk``, all shift", "the base's chains, all shift", "the base's chains, all shift (``make scan_sim_revc``)", "closure run, 0903425; revision C: sign-off record run, c071748"
   "control outputs after reset", "never unknown (four-state simulation)", "``XCHECK PASS`` on the frozen RTL and the base's synthesized netlist", "``XCHECK PASS`` on the patched RTL and revision B's final netlist", "``XCHECK PASS`` on the revision's RTL and final netlist", "closure run, 0903425 (revision B's run by hand on the same layout); revision C: sign-off record run, c071748"
   "DRC, LVS, routing, antennas", "clean", "0 markers, LVS clean, 0 router violations, no antenna violation", "0 markers, LVS clean, 0 router violations, no antenna violation", "0 markers, LVS clean, 0 router violations, no antenna violation", "closure run, 0903425; revision C: sign-off record run, c071748"
   "bench, coverage, mutants", "all runs pass, 90% of lines and branches, 26 of 30 and 14 of 20 mutants", "12 runs pass; 99.4% of lines and 98.8% of branches; 30 of 30 and 20 of 20 caught", "12 runs pass; 99.4% of lines and 98.9% of branches; 30 of 30 and 20 of 20 caught", "12 runs pass; 99.4% of lines and 98.9% of branches; 30 of 30 and 20 of 20 caught", "closure run, 0903425; revision C: sign-off record run, c071748"
   "equivalence", "every netlist equal to its RTL", "synthesized, placed and final netlists proved against the frozen RTL", "final netlist proved against the patched RTL", "final netlist proved against the revision's RTL", "closure run, 0903425; revision C: sign-off record run, c071748"
   "change size, spare cells used", "each change within 30 gates, spare cells only", "the reference", "5 cells (abort-gap hold) and 27 cells (saturation flags); 0 cells added, removed, resized or moved", "19 cells (drive interlock); 0 cells added, removed, resized or moved", "closure run, 0903425; revision C: sign-off record run, c071748"
   "base layers (layer XOR)", "every layer through li1 identical", "the reference", "equal on all 33 layers through li1; mcon and met1 to met4 with their vias differ", "equal on all 33 layers through li1; mcon and met1 to met4 with their vias differ", "closure run, 0903425; revision C: sign-off record run, c071748"
