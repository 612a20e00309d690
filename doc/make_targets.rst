Lindesberg-CFB make targets
===========================

The block, its revisions and its derivatives are built, checked and signed off from the top-level Makefile.
The tools that the targets need are listed in the `README <../README.rst>`__, section Building, and `Tools <../tools/README.rst>`__ gives their versions and which tool runs each step.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - command
     - result
   * - ``make ci``
     - the test command: model self-check, the case generator's byte-for-byte check at three and two lanes (and on a changed case, which must fail), documents, lint, the patched copies of revision B, the speed grade, the low-power revision, the two-lane derivative, revision C, the merged-memory derivative and revision D and a dry run of ``make signoff`` first, then fourteen groups side by side: (1) sign-off of lock, design, bench, coverage and mutants, both simulators, the overflow run, synthesis with its equivalence proof, the flow through placement with the placed netlist's equivalence proof, early sign-off on the placed DEF, the floorplan check, the scan shift simulation, the four-state reset check, the reset-skew check, the multiplier check, the tap check and the link reset check (also on revision B's RTL), with the floorplan, tap, reset-skew, multiplier and link reset checks once more on a bad input, which must fail; (2) revision B's sign-off of lock, design, bench, coverage and mutants, and the dropped-frame release check on every configuration's RTL and on a bad input; (3) the same for the speed grade; (4) the compact derivative, the speed grade and the low-power revision through placement, each with its placed netlist's equivalence proof, early sign-off, floorplan check and spare share on a bad input; (5) the low-power revision's sign-off of lock, design, bench, coverage and mutants, its bench in the simulator, its wrapper assertion on a bad input, its memory wrapper check and the lockstep check against revision B, each also on a bad input; (6) the same for the two-lane derivative on its two-lane cases, with the multiplier's unit check on its mutant survivor; (7) the two-lane derivative's synthesis through placement, with its placed netlist's equivalence proof, early sign-off, floorplan check, and the check on a twice-cell netlist and on a misplaced memory; (8) revision C's sign-off of lock, design, bench, coverage and mutants, its lockstep check against revision B and its decision-edge harness, each also on a bad input; (9) the merged-memory derivative's sign-off of lock, design, bench, coverage and mutants and its bench in the simulator; (10) its lockstep check against revision B, with the lockstep check and the collision assertion each on a bad input; (11) its directed runs, also on a bad input, the directed core resets on the staging buffer's two mutant survivors and the proof of its memory schedule, also on a five-word write queue; (12) its synthesis through placement with its placed netlist's equivalence proof, early sign-off and floorplan check, the floorplan check also on a bad share and a bad channel; (13) revision D's sign-off of lock, design, bench, coverage and mutants, its bench in the simulator and revision C's decision-edge harness on it, also on a bad input; (14) revision D's synthesis through placement with its placed netlist's equivalence proof, early sign-off, the tap check and the floorplan check against the base's placed layout (once the base's placement of group 1 is done), each also on bad inputs (a renamed keep-list net, a twice-cell netlist, the decision's drivers moved away from their spares and a moved pin); prints ``N passed, N failed in N s`` (114 steps in 532 s on a fresh clone of abf0c32 with an empty home folder beside a release run, and 110 steps in 1,085 s on a fresh clone of c54009a with no other work on the machine, the longest group being (11) at 1,044 s)
   * - ``make signoff``
     - checks that every input of the base and revision B equals release 1.0, every input of the compact derivative release 1.1, the speed grade's constraints, settings, hooks and spare plan release 1.2, the low-power revision's units, settings, hooks and spare plan release 1.3, the two-lane derivative's settings, hooks, spare plan and cases release 1.4 and revision C's patches, bench files, cases and ECO scripts release 1.5 and the merged-memory derivative's files release 1.6, apart from the files that releases 1.8, 1.9 and 1.10 mend or adapt (``MENDED_INPUTS``) (``make frozen_inputs``), rebuilds the base from the committed files to GDS, applies the revision B ECO and on its result the revision C ECO, lays out the compact derivative, the speed grade, the low-power revision, the two-lane derivative, the merged-memory derivative and revision D, builds the hand-off views of all nine, then runs the whole sign-off on the nine, at most three at once (``SIGNOFF_JOBS``), (``signoff/cfb.toml``, ``signoff/cfb_revb.toml``, ``signoff/cfb_compact.toml``, ``signoff/cfb_fast.toml``, ``signoff/cfb_lp.toml``, ``signoff/cfb_2lane.toml``, ``signoff/cfb_revc.toml``, ``signoff/cfb_merged.toml``, ``signoff/cfb_revd.toml``) and the project's own checks beside them, both layer XORs and their bad inputs among them; 71 minutes (4,287 s) in the release 1.10 run from a fresh clone of da508c5 with no other work on the machine, and 176 minutes (10,539 s) in the release 1.9 run with CI sharing the machine for 46 of them. ``COMPACT_SIGNOFF_FLAGS``, ``FAST_SIGNOFF_FLAGS``, ``LP_SIGNOFF_FLAGS``, ``TWOLANE_SIGNOFF_FLAGS``, ``REVC_SIGNOFF_FLAGS``, ``MERGED_SIGNOFF_FLAGS`` and ``REVD_SIGNOFF_FLAGS`` (for example ``--record``) apply to one configuration alone, so that the released figures are compared, and ``SIGNOFF_FLAGS=--release`` makes every run a release run. ``make -n signoff`` prints the commands and runs none
   * - ``make synth`` / ``make synth-lanes``
     - netlist at ``LANES`` = 3 (or both lane counts) in ``build/synth/``
   * - ``make bench``
     - every bench run in Verilator and in the simulator
   * - ``make place``, ``make cts``, ``make final``
     - placement, clock tree, routed GDS of the base in ``build/flow/``
   * - ``make revb-sources``, ``make revb-bench``, ``make eco``, ``make revb-final``
     - the patched RTL and bench in ``build/revb/``, its bench runs, the ECO on the routed base and revision B's GDS and timing in ``build/revb/flow/``
   * - ``make compact-synth``, ``make compact-place``, ``make compact-judge``, ``make compact-final``
     - the compact derivative in ``build/compact/``: synthesis of the patched RTL, placement, the arrangement figures at global route (``COMPACT_ARRANGEMENT`` names one of ``flow/compact/macros.tcl``), and its routed GDS and timing
   * - ``make floorplan_check_compact``, ``make compact-early``
     - the derivative's floorplan check and early sign-off on its placed DEF
   * - ``make fast-synth``, ``make fast-place``, ``make fast-final``, ``make fast-stages``
     - the speed grade in ``build/fast/``: synthesis of its RTL against ``fast/cfb_fast.sdc``, placement, its routed GDS and timing, and the worst path per loop stage and mode at ss (``fast-stages-placed`` and ``fast-stages-global-route`` on the earlier databases, ``fast-stages-base`` on the base's final layout at 75 MHz)
   * - ``make floorplan_check_fast``, ``make fast-early``, ``make fast-pins``
     - the grade's floorplan check, early sign-off on its placed DEF, and the comparison of its pins and memory placements with the base's (``fast-pins-bad`` moves one pin and must fail)
   * - ``make lp-synth``, ``make lp-place``, ``make lp-final``, ``make lp-power``
     - the low-power revision in ``build/lp/``: synthesis of its RTL (revision B's patched copy with ``lp/rtl`` laid over it), placement, its routed GDS and timing, and sign-off's power check alone on its final layout with the breakdown of ``scripts/power_breakdown.py``
   * - ``make lp-bench``, ``make lp-lockstep``, ``make lp-sram-check``, ``make lp-gate-assert-bad``
     - the revision's bench runs in both simulators, the lockstep run against revision B, the memory wrapper's unit check and the wrapper assertion on a bad input (``lp-lockstep-bad`` and ``lp-sram-check-bad`` must fail on theirs)
   * - ``make floorplan_check_lp``, ``make lp-early``, ``make lp-pins``, ``make lp-clock-insertion``, ``make lp-memory-paths``
     - the revision's floorplan check, early sign-off on its placed DEF, the comparison of its pins and memory placements with the base's, its clock insertion with the memory pins at ss, tt and ff, and the worst paths at the memories
   * - ``make twolane-synth``, ``make twolane-place``, ``make twolane-final``, ``make twolane-power``
     - the two-lane derivative in ``build/twolane/``: synthesis of its RTL (the low-power revision's with the top's ``LANES`` default set to 2), placement, its routed GDS and timing, and sign-off's power check alone on its final layout with the breakdown of ``scripts/power_breakdown.py --lanes 2``
   * - ``make cases-check``, ``make twolane-bench``, ``make twolane-lockstep``, ``make twolane-sram-check``, ``make twolane-gate-assert-bad``, ``make twolane-cmul-survivor``
     - the case generator's check of the locked and two-lane cases, the derivative's bench runs in both simulators, the lockstep run against revision B at two lanes, the memory wrapper's unit check, the wrapper assertion on a bad input and the multiplier's unit check on the mutant survivor (``cases-check-bad``, ``twolane-lockstep-bad`` and ``twolane-sram-check-bad`` must fail on theirs)
   * - ``make floorplan_check_twolane``, ``make twolane-early``, ``make twolane-gate-balance``, ``make twolane-clock-insertion``, ``make twolane-memory-paths``
     - the derivative's floorplan check (``floorplan_check_twolane_final`` on the routed DEF), early sign-off on its placed DEF, the balance of the gated and free flops at clock tree synthesis (``twolane-gate-balance-bad`` must fail on its own tree held to a 0.02 ns limit), the merge of the stage gate copies that the final netlists' equivalence proofs make (``twolane-gate-merge-bad`` must stop on a copy whose enable is taken from ``scan_mode``), its clock insertion with the memory pins at ss, tt and ff, and the worst paths at the memories
   * - ``make revc-sources``, ``make revc-bench``, ``make revc-lockstep``, ``make revc-synth``
     - revision C's patched RTL and bench in ``build/revc/`` (revision B's copies with ``eco/revc_rtl.patch`` and ``eco/revc_bench.patch``), its bench runs in both simulators, the lockstep run against revision B with the interlock as the runs leave it (``revc-lockstep-bad`` must fail), the decision-edge harness ``make revc-edges`` (``revc-edges-bad`` must fail), and the resynthesis that sign-off compares with
   * - ``make revc-eco``, ``make revc-final``, ``make revc-paths``, ``make revc-picture``
     - the ECO on revision B's routed database with its cell report (``build/revc/flow/reports/eco_cells.rpt``), revision C's GDS and timing in ``build/revc/flow/``, the slack of the change's new paths at ss, tt and ff, and its routed picture
   * - ``make equiv-revc``, ``make scan_sim_revc``, ``make xcheck_revc``, ``make revc-layer-xor``, ``make revc-layer-xor-bad``
     - revision C's final netlist proved against its RTL, scan shift of every chain, the four-state reset check on its RTL and final netlist, and the layer XOR against the base through li1 (the bad copy moves a cell and must fail)
   * - ``make merged-sources``, ``make merged-synth``, ``make merged-bench``, ``make merged-lint``
     - the merged-memory derivative's RTL in ``build/merged/rtl`` (revision B's patched copy with ``merged/rtl`` laid over it), its synthesis, the locked bench with revision B's patch on its twelve runs in both simulators, and lint
   * - ``make merged-lockstep``, ``make merged-collision-bad``, ``make merged-directed``, ``make merged-staging-survivor``, ``make merged-staging-survivor-q``
     - the lockstep run against revision B on its twelve runs (``merged-lockstep-bad`` must fail on a queue that loses a word), the collision assertion on a read-ahead of the current group, which must fire, the fourteen directed cases in both simulators (``merged-directed-bad`` must fail on an uncleared staging buffer), and the directed core resets on sign-off's two mutant survivors (an I and a Q entry of lane 0 kept across the sweep), which must catch each
   * - ``make merged-place``, ``make merged-judge``, ``make merged-final``, ``make merged-clock-insertion``, ``make merged-memory-paths``, ``make merged-power``
     - the derivative's layout in ``build/merged/flow``: placement, the figures at global route, its routed GDS and timing, its clock insertion at the flops and both clock pins of each memory at ss, tt and ff, the worst paths at the memories with port 1's read path and the staging buffer, and sign-off's power check alone with the breakdown of ``scripts/power_breakdown.py --memories 4``
   * - ``make floorplan_check_merged``, ``make merged-early``
     - the derivative's floorplan check (``floorplan_check_merged_final`` on the routed DEF; ``floorplan_check_merged_bad_share`` and ``floorplan_check_merged_bad_channel`` must fail) and early sign-off on its placed DEF
   * - ``make revd-sources``, ``make revd-synth``, ``make revd-bench``, ``make revd-lint``, ``make revd-keep-cost``
     - revision D's RTL in ``build/revd/rtl`` (revision C's patched RTL with ``revd/keep.patch``), its synthesis, revision C's bench on its RTL with revision C's twelve runs in both simulators, lint, and the cells and area at synthesis beside revision C's patched RTL synthesized alike and the base's
   * - ``make revd-place``, ``make revd-global-route``, ``make revd-judge``, ``make revd-final``, ``make revd-stages``
     - revision D's layout in ``build/revd/flow`` with the base's settings and scripts, its keep list and spare plan: placement, the global route's congestion and figures, its routed GDS and timing in each mode and corner, and the worst path of each pipeline stage and port at ss with the drive output path by name
   * - ``make floorplan_check_revd``, ``make revd-tap-check``, ``make revd-early``
     - revision D's floorplan check against the base's placed layout, with its spare table of cells within reach of each keep-list net (``floorplan_check_revd_final`` on the routed DEF; ``floorplan_check_revd_bad_share``, ``floorplan_check_revd_bad_table`` and ``floorplan_check_revd_bad_pin`` must fail), the tap check on its placed and final DEF (``revd-tap-check-bad`` must fail) and early sign-off on its placed DEF
   * - ``make equiv-revd-revc``, ``make revd-equiv-synth``, ``make revd-equiv-placed``, ``make revd-equiv-final``
     - revision D's final netlist against revision C's patched RTL, and its synthesized, placed and final netlists against its own RTL
   * - ``make revd-edges``, ``make revd-clock-insertion``, ``make revd-reset-spread``, ``make revd-scan-sim``, ``make revd-xcheck``
     - revision C's decision-edge harness on revision D's RTL (``revd-edges-bad`` must fail on a one-stage synchronizer), the clock insertion and reset spread on the final layout, scan shift and the four-state reset check on its final netlist
   * - ``make handoff``
     - GDS, LEF, Liberty at ss, tt and ff, SPEF, netlists with and without supply pins and one SDC per mode, for each revision and the derivative in ``build/handoff/base/``, ``build/handoff/revb/`` and ``build/handoff/compact/``, for the speed grade in ``build/handoff/fast-views/fast/``, for the low-power revision in ``build/handoff/lp-views/lp/``, for the two-lane derivative in ``build/handoff/twolane-views/twolane/`` for the merged-memory derivative in ``build/handoff/merged-views/merged/`` and for revision D in ``build/handoff/revd-views/revd/``
   * - ``make layer_xor``, ``make layer_xor_bad``
     - the XOR of the two GDS files through li1, and the same XOR on bad copies, which must fail
   * - ``make early``
     - ``signoff run --early`` on the placed DEF
   * - ``make reset_skew``, ``make cmul_check``, ``make overflow_sim``
     - the reset-skew check of the request crossing, the unit check of the lane multiplier, and the long bench run that drives every correction into its clamp
   * - ``make link_reset``, ``make link_reset_revb``, ``make link_reset_bad``, ``make link_refusal_bad``, ``make link_invent_bad``, ``make link_invent_bad_revb``
     - the link reset check (``tb/cfb_link_reset_tb.sv``): the register file's readers of ``busy_held`` one edge apart under a core reset, the two link ends' resets on either side of the edge after a refused write's acknowledgement, STATUS after an APB reset just before and just after a CLEAR's act edge and just before and just after the falling edge in its cycle K, an APB reset alone with both toggles at 1 that reaches ``acknowledge_toggle`` or the request synchronizer's second stage before a clock edge and the other core-end flops after it, and each APB synchronizer resolving one edge late after an APB reset; ``link_reset_revb`` runs it on revision B's RTL with the saturation flags preset (``LINK_DEFINES=+define+LINK_FLAGS``); ``link_reset_bad`` takes the units of 8f067cf (``PREMEND_COMMIT``) and must fail on the first, the CLEAR's act edge and the late synchronizer, ``link_refusal_bad`` takes those of release 1.8, c54009a (``RELEASE18_COMMIT``), and must fail on the refused write and otherwise only on the faults that release 1.10 mends, and ``link_invent_bad`` and ``link_invent_bad_revb`` take those of release 1.9, f73b646 (``RELEASE19_COMMIT``, revision B's with that commit's patch), and must fail on both skewed passes of the APB reset with both toggles at 1 and not on its unskewed pass
   * - ``make drop_release``, ``make drop_release_all``, ``make drop_release_bad``
     - the dropped-frame release check (``tb/cfb_drop_release_tb.sv``) at D = 2 and 63 on the base's RTL, on the RTL of every configuration (two-lane, revisions B, C and D, low-power, merged-memory, speed grade), and on the units of 8f067cf, where it must fail

``build/`` may be a link to a cache folder; every stage reruns when the content of its inputs changes.
