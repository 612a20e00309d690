Release 1.10: CLEAR crossing mend
=================================

Release 1.10 mends one defect in the register file, which every configuration carries, and lays out each configuration again with it: the base, the compact derivative, the speed grade, the low-power revision, the two-lane derivative, the merged-memory derivative and revision D in new runs, and revisions B and C as metal-only changes of the new base.
The limits are unchanged.

.. image:: release110/cfb_routed.png
   :width: 480
   :alt: routed layout of the base at release 1.10

Defect and mend
---------------

An APB reset alone could clear the sticky errors and revision B's saturation flags (design review, row 79).
Release 1.8 had moved the CLEAR into ``clear_arm``, a flop of the core reset that took it at its arrival from ``arrive = (request_sync ^ acknowledge_toggle) & ~accepted``, a decode of several flops of the core end's link reset.
After a CLEAR both toggles rest at 1 and ``held_op`` still holds CLEAR.
An APB reset alone that reached one of the two toggles before a ``clk`` edge and the other after it made the decode 1 at that edge, ``clear_arm`` took it, and the errors and flags cleared in the next cycle.

``clear_taken``, a flop of the core reset on the falling edge of ``clk``, now takes ``accepted & (core_op == OP_CLEAR)`` in the middle of cycle K, and the errors and flags take the CLEAR from it alone.
``accepted`` is one flop that a link reset can only clear, and an arrival that a skewed link reset decodes has cleared it again within the reset's spread, long before the falling edge.
The errors and flags still clear at the end of cycle K, so the interface's cycle K, its status timing and revision C's decision table hold, and the locked cases that time a CLEAR against a release decision (revision C's ``interlock_clear``) still pass.
What changes is the window in which a link reset cuts a CLEAR: one that reaches ``accepted`` before the falling edge in K cancels it, and one after it lets it act, on every bit or none; before, a CLEAR that had arrived always acted.

Two other designs were weighed and not built:

* Taking the CLEAR at its arrival into a flop of the link reset and from there into ``clear_arm`` keeps every error, but moves the clear to the end of K + 1, which the locked revision C case ``interlock_clear`` (a CLEAR timed to act in r - 1 of a release decision) would see, by its timing; it was not run.
* Keeping ``clear_arm`` and cancelling it with ``accepted`` at the end of K lets a reset that reaches ``accepted`` near that edge clear some errors and keep others, which the link reset check's comparison at the CLEAR's act edge rejects.

The capture and pending clock gates also take ``arrive``.
They load fields that have no reset, and an arrival that a skewed reset decodes loads them again (the last request's fields, the current pending apply, CONFIG into the pending configuration when no apply is pending); only the act of a later arrival reads them, and that arrival loads them anew, so they needed no change.

The link reset check has two new cases.
After one CLEAR the stream sets errors 11001, and ``apb_presetn`` falls alone with the link idle: ``acknowledge_toggle`` (first pass) or the request synchronizer's second stage (second pass) takes the reset 0.35 ns before a ``clk`` edge and the other core-end flops 0.35 ns after it, and a control pass lowers them all at once.
Every pass must keep the errors, and on revision B's RTL (``make link_reset_revb``) flags 1010 preset by the bench.
An APB reset 0.3 ns before the falling edge in a CLEAR's cycle K must keep every error, and one 0.3 ns after it must clear every one.
On release 1.9's units (f73b646, ``make link_invent_bad`` and ``make link_invent_bad_revb`` with that commit's revision B patch) both skewed passes fail and the control pass passes::

    LINK ERROR at APB edge 6808: APB reset just before the falling edge in a CLEAR's cycle K: sticky errors 00000, 11001 expected
    LINK ERROR at APB edge 7167: APB reset alone with acknowledge_toggle before edge E and the other core-end flops after it: saturation flags 0000, 1010 expected
    LINK ERROR at APB edge 7289: APB reset alone with the request synchronizer's second stage before edge E and the other core-end flops after it: sticky errors 00000, 11001 expected

On the mended RTL of every configuration (base, revisions B, C and D, compact, speed grade, low-power, two-lane, merged-memory) the check gives ``LINK PASS`` with 38 cases and no error, with the flags preset on every configuration that has them.
The reset-skew bench, which is no longer a locked file, is unchanged: the mend puts no flop on a link reset, and it passes.
Revision B's patch was rebased (line numbers only); revision C's patch and revision D's keep patch apply unchanged.

Layout and checks
-----------------

The falling-edge flop and the new netlists met four scripts and settings that had not met them.

* Every spare and chain script stopped at global placement (FLW-0812): its walk of the clock nets took only pins named ``CLK``, and a dfrtn's clock pin is ``CLK_N``.
  It now takes both.
* With ``clear_taken`` as an sdfrtn at the front of chain 6, the base's and revision B's record runs failed func setup at ss by 0.82 ns: ``scan_in[6]`` to its ``SCD`` is a path of half a period, 8.89 ns arrival against 8.07 ns required, with the port budget of 40% of the period and the kit's ``SCD`` setup of 0.88 ns.
  A falling-edge flop holds a bit of its own only at a chain's front, and at the speed grade's period the path would need a clock insertion beyond the 3.5 ns cap.
  The scan swap now leaves falling-edge flops as they are, the chain scripts leave flops without scan pins out, and the floorplan check reports such a flop as off the chains and still fails on any rising-edge flop without scan pins.
  ``clear_taken`` is the one flop on no chain, in every configuration.
* The base's first layout left the core end of the link reset 0.720 ns wide at ss (``host_request`` on a later branch of the reset's buffer tree), wider than the reset-skew bench's 0.7 ns window.
  The base now runs the speed grade's link-reset hook after global route, as the speed grade, the low-power, two-lane and merged-memory derivatives and revision D do; it moved 5 reset pins, and the widest bound is 0.226 ns.
* The low-power revision's first layout reached lane 2's operand stage registers 3.603 ns after the clock pin at ss, over the 3.5 ns cap: the tree builder had hung two levels of cluster buffers under the stage gate, itself below two leaf buffers in series.
  The revision now runs the two-lane derivative's hook, which clones each lane stage gate for every cluster of at most 20 flops (15 gates, 81 copies); its insertion is 3.367 ns at ss.

* The first release run (``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of d4a3a83, 100 minutes, with CI on the machine for 9 of them) gave ``SIGNOFF PASS`` with ``--release`` for all nine configurations, and every project check passed but two: the project's own equivalence proofs of the low-power revision's and the two-lane derivative's final netlists, where the checker gave no answer (exit 2, "no relation between the registers was found").
  These are the two configurations that clone each lane stage gate at clock tree synthesis, and the checker found no partner for the 81 and 54 copies.
  The same job on a copy of the two-lane netlist and reference with the status clear's flop made a rising-edge flop on both sides also gave no answer, so the falling-edge flop is not the cause.
  ``tools/equiv.sh`` now merges each copy back into its gate first (``scripts/merge_gate_copies.py``), once its enable, test enable and clock are shown to come from the gate's own drivers, and both proofs pass (the two-lane one in 3 s); ``make twolane-gate-merge-bad`` requires the merge to stop on a copy whose enable is taken from ``scan_mode``.
  Sign-off's own ``equiv`` and ``rtl`` checks had passed on both in that run.

Revision C's crossing entry names the INTERLOCK flop that the ECO takes on the new base (``spare_1823_496_sdfrtp_3``); the ECO takes 27 spare cells, and sign-off's electrical check passes on it in the record run.
The earlier forms of these scripts and settings run on the layouts of release 1.9 (f73b646).
Every layout was built by makes without ``-j``, one per configuration group side by side.

Results
-------

``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of da508c5 with an empty build folder took 71 minutes (4,287 s) on an otherwise idle machine.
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

Every run's record check passed 17 of 17 against ``runs/signoff.csv``, which the working build's runs had renewed with ``signoff run --record`` on every check but the bench, coverage, mutants, gate simulation, DRC, LVS and faults (commit ce4f6f2; the bench's figures were kept).
The figures below come from those record runs and the working build's project checks, on layouts equal to the release run's; mutants and coverage come from the release run.

Cells are those at synthesis (for revisions B and C, of the revision's RTL), the clock insertion at ss comes from the project's check on the routed layout, and coverage is of lines and branches.
The speed grade's setup is at its 11.111 ns period.

=============  ======  ==================  ============  =================  =======  ==========  =====================  ================
configuration  cells   func setup ss (ns)  hold ff (ns)  insertion ss (ns)  IR drop  power (mW)  mutants all / control  lines / branches
=============  ======  ==================  ============  =================  =======  ==========  =====================  ================
base           17,952  +2.108              +0.078        3.029              0.28%    80.3        100% / 100%            99.4% / 98.9%
revision B     17,746  +2.108              +0.089        the base's tree    0.28%    80.2        100% / 100%            99.4% / 98.9%
revision C     17,821  +2.108              +0.089        the base's tree    0.28%    80.2        100% / 100%            99.4% / 98.9%
compact        17,746  +2.164              +0.074        2.809              0.20%    80.0        100% / 100%            99.4% / 98.9%
speed grade    18,161  +0.901              +0.110        3.189              0.31%    90.2        100% / 100%            99.4% / 98.9%
low-power      17,814  +1.455              +0.066        3.367              0.17%    54.0        100% / 100%            99.4% / 98.9%
two-lane       12,801  +2.103              +0.086        3.098              0.14%    43.0        97% / 100%             99.4% / 98.9%
merged         23,019  +1.845              +0.069        2.926              0.15%    55.1        93% / 100%             99.4% / 99.0%
revision D     17,802  +1.975              +0.079        3.234              0.28%    80.5        100% / 100%            99.4% / 98.9%
=============  ======  ==================  ============  =================  =======  ==========  =====================  ================

Against release 1.9, the figures that moved most are these:

* The base's clock insertion at ss fell from 3.311 ns to 3.029 ns, and its func setup rose from +2.006 ns to +2.108 ns; its synthesis has 17,952 cells (17,733).
* Revision D's func setup fell from +2.281 ns to +1.975 ns, and its hold at ff rose from +0.047 ns to +0.079 ns.
* The low-power revision's func setup fell from +1.640 ns to +1.455 ns, and its clock insertion at ss rose from 3.246 ns to 3.367 ns, 133 ps under the cap, with the gate hook.
* The two-lane derivative's func setup fell from +2.452 ns to +2.103 ns, and its gate balance is +0.042 ns against 0.05 ns.
* The merged-memory derivative's func setup rose from +1.391 ns to +1.845 ns.

The link reset's spread at ss is within the reset-skew bench's 0.7 ns window in all seven configurations that measure it (widest bound 0.508 ns on the compact derivative, the one without the link-reset hook, and 0.118 to 0.246 ns on the six with it).

Project checks
--------------

Before the release runs the working build ran, on the same layouts, the link reset check on the RTL of all nine configurations, the seven reset spread checks (the base's stopped at 0.720 ns before the hook), every routed clock insertion check (the low-power revision's stopped at 3.603 ns before the gate hook), the two-lane gate balance (+0.042 ns against 0.05 ns), revision C's new paths, the stage reports of the base and revision D, the base's floorplan, scan shift and equivalence checks, revision B's equivalence and layer XOR, and both equivalence proofs that the first release run left without an answer, which pass with the gate copy merge.
In the release run of da508c5 every project check passed, the bad inputs among them (``link_invent_bad``, ``link_invent_bad_revb`` and ``twolane-gate-merge-bad`` included).

CI (``.ci/run``) passed 114 steps with no failure on a fresh clone of abf0c32 with an empty home folder, in 532 s while the first release run shared the machine.

What is not checked
-------------------

``clear_taken`` is on no scan chain: scan neither sets nor reads it, and the AND that feeds it is seen by no pattern.
A scan input gated with ``scan_en``, which the case analysis of func mode would hold at 0, would bring it into a chain; it was not tried.
Unchanged from release 1.9: memory timing and power at ss and ff rest on the SRAM's typical view; density rules are not run; the merged-memory derivative's write queue reaches its depth of six; the zero-delay decision-edge harnesses and the merged-memory derivative's directed runs and proof run outside sign-off's twelve bench runs; revision D's spare table still asks for the 51 cells of revisions B's and C's changes as first made; ``mutant_host_capture`` stays the one pending row.
