Design review
=============

The block plan was reviewed before design work by reviewers who had no part in it, working from the requirements and the plan alone.
Each finding below came with a failing case.
The plan was corrected as stated, and a row is closed only when the test or run in its last column has landed and passes.
Rows 19 to 23 come from a review of release 1.0 and of the plan for the compact derivative, made before the derivative was built.
Rows 24 to 27 come from a review of the architecture's speed grade plan after release 1.1, and rows 28 to 33 from a review of the project's own speed grade plan (plan, section *Speed grade at 90 MHz*) against the requirements, made after its first layout and before its RTL was fixed.
Rows 34 to 36 come from a review of the architecture's plan for the low-power revision after release 1.2, and rows 37 to 40 from a review of the project's own plan for it (plan, section *Low-power revision*) against the requirements, the released RTL and the base's measured power, made before the revision's RTL was fixed.
Rows 41 to 43 come from a review of the architecture's plan for the two-lane derivative after release 1.3, and rows 44 to 47 from a review of the project's own plan for it (plan, section *Two-lane derivative*) against the requirements, made after its first layout and before its release.
Rows 48 to 51 come from a review of the architecture's plan for revision C after release 1.4, and rows 52 to 60 from a review of the project's own specification of revision C (interface, section *Revision C*) against that plan, made before the ECO script was written, by a reviewer who worked concrete cases through it and through the RTL patch.
Rows 61 and 62 come from a review of the architecture's plan for the merged-memory derivative after release 1.5.
Rows 63 to 66 come from a review of the project's own specification of the merged-memory derivative (plan, section *Merged-memory derivative*) against that plan, the derivative's first RTL and revision B's units, made after the RTL's first draft while its first layouts were judged, by a reviewer who worked concrete cycles through the schedule with a side-by-side simulation of the derivative and revision B. Row 67 was found while the directed runs were written.
Rows 68 to 72 come from a review of the first plan for revision D after release 1.6, made from the documents and the two RTL patches alone, and row 73 was found while the plan's section *Revision D* was written.
Rows 74 to 77 are defects found in the units of release 1.7 after its release, each with its failing case, and row 78 was found while their checks were written.
Row 79 is a defect found in the units of release 1.9 after its release, with its failing case.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 30 22 8

   * - no.
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - 1
     - A reset of one domain leaves one end of a toggle handshake toggled, so the core serves a request that nobody made (applies register defaults) or replays the last one after a core reset.
     - high
     - Both ends of every toggle pair are reset by either reset, each through its own domain's reset synchronizer; an access in flight ends with PSLVERR.
     - bench runs ``test=core_reset`` and ``test=apb_reset`` (reset in mid-handshake of an apply, a coefficient write and a clear)
     - closed
   * - 2
     - After an APB reset alone the register file's copy of the active bank is wrong, and a load is written into the live bank.
     - high
     - The active bank and pending apply are core state read through synchronizers; the core refuses a write to its active bank and the refusal returns as PSLVERR.
     - bench run ``test=apb_reset`` (bank 1 applied, APB reset, then a load to bank 1 ends with PSLVERR and drive is unchanged)
     - closed
   * - 3
     - Coefficients are random after power-up, and an unloaded comb drives random corrections for up to 130 us.
     - high
     - The sweep after a core reset also writes zero to both coefficient banks.
     - bench run ``test=core_reset`` (drive zero from reset to the first apply); sign-off gate simulation from random starts
     - closed
   * - 4
     - At D = 1 the alignment delay reads a slot before it is written.
     - medium
     - D is 0 or 2 to 63, the beats of a frame lie within 16 cycles, every alignment access has a fixed cycle and none meet, and a new D takes effect at a turn marker.
     - bench runs ``test=delays`` (D = 2, 32, 63 and changes), ``test=workload`` (D = 0), ``test=errors`` (beats spread to the limit), ``test=registers`` (DELAY = 1 refused)
     - closed
   * - 5
     - The sample index is unknown after a core reset, so the first turn marker sets the turn-slip flag and bins integrate out of phase.
     - medium
     - After the sweep the core takes frames from the first beat that carries a turn marker.
     - bench run ``test=core_reset`` (reset released mid-turn, no TURN flag)
     - closed
   * - 6
     - The sizing rule picks three lanes, which the two-lane floorplan cannot hold.
     - high
     - The count compared is the synthesized cell count at both lane counts; the plan gives rows for both.
     - synthesis at two and three lanes (run record *First synthesis at two and three lanes*), floorplan check in CI
     - closed
   * - 7
     - The clock insertion from the south channel to the north-east flops exceeds the 3.5 ns cap.
     - high
     - Own tree from the pin up the channel to the centre of the band, balanced over the band, clock gates in place of a buffer level; a trial tree on the first placement.
     - trial clock tree, insertion measured at ss by the project's insertion script (run records *Three-lane placement and trial clock tree* and *First whole sign-off run*)
     - closed (3.018 ns at ss after routing, closure run)
   * - 8
     - Spare cells fell short of 2% and left the macro channels bare.
     - medium
     - Clusters on a triangular lattice whose covering radius is 140 um (150 um less 10 um for legalization), a cluster in each channel, gaps filled and redundant points dropped; small gate clusters at the lattice points and flop clusters beside the harmonic sum, the register file and the receiver; 2.0% +- 0.2% of the synthesized cell area.
     - spare items of the floorplan check on the placed design (share, reach from every placement site, channels, revision B cells within reach), in CI with a bad-input run
     - closed
   * - 9
     - Revision B's saturation flags needed 36 cells.
     - medium
     - APB reads from the access-phase decode, clusters with and3, and3b, nor3b, o21a and o21ba, and the needed nets kept in the base.
     - revision B ECO script's report of cells per change (``flow/eco_revb.tcl``)
     - closed (abort-gap hold 5 cells, saturation flags 27 cells)
   * - 10
     - Stage and port budgets used flop figures that the ss Liberty does not give.
     - medium
     - Budgets rebuilt from the ss Liberty with derated clock paths; first probe and last drive registers placed beside their pins.
     - placed and routed timing at ss with scan flops, clock gates, OCV and uncertainty (run records *Three-lane placement and trial clock tree* and *First whole sign-off run*)
     - closed (+1.949 ns setup at ss in the closure sign-off run)

Second reading
--------------

A second reading of the plan against the requirements, with nothing run, raised the cases below.
Each was turned into a test on the design as it then stood, and the design was changed only where that test failed.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 30 22 8

   * - no.
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - 11
     - A reset reaches the flops of one handshake end at slightly different times. If a clock edge falls in between, the decode of the toggles pulses, and a flop in another reset domain takes it: the APB end ended a coefficient write cut by ``rst_n`` with OKAY, and the core turned a CLEAR cut by ``apb_presetn`` into an apply.
     - high
     - Busy and done leave the APB end only as flops of the link reset; the core's request fields have no reset, so a reset can only clear ``accepted`` and cancel an action. The core also refuses a request that reaches it during the sweep, which a reset shorter than an APB cycle allowed.
     - reset-skew check (``make reset_skew``, every split of each link end into flops reset before and after the edge, at every edge of an access, and a short core reset), in CI with a bad-input copy that must fail; its 0.7 ns window is held to the routed reset spread by ``make reset_spread``; run records *Second reading: reset skew, dropped frames, sweep end and overflow* and *Closure: spare lattice, taps and revision B*
     - closed
   * - 12
     - The correction pass rounds to 18 bits; if it did not clamp, y = 48000 + 48000j times 1.5 + 1.5j would wrap and reverse the drive.
     - high
     - Already in the design: every multiplier pass clamps to 18 bits. The specification now states the format and the example.
     - multiplier unit check at the clamp edges (``make cmul_check``, with a bad-input copy); bench run ``test=overflow`` that drives the integrator into the clamp
     - closed
   * - 13
     - After a core reset the sweep ends just after the cavity 0 beat of a turn-marked frame, and the receiver starts mid-frame, sets ORDER and demodulates a whole turn with the wrong index.
     - medium
     - Already in the design: while it waits for a turn-marked cavity 0 beat the receiver ignores every other beat without an error. The specification now states the first cycle that can be taken.
     - bench run ``test=sweep_end`` (turn-marked frame placed from four cycles before to four after the end of the sweep)
     - closed
   * - 14
     - A frame dropped for a stream error was not counted, so the rest of the turn ran one sample index behind (bin 16 inverted) and every drive frame for D frames left one frame late.
     - high
     - Every frame that the receiver starts counts for the sample index and the alignment slot, taken or dropped. A dropped frame empties its slot, and a release of an empty slot sends nothing.
     - bench run ``test=delays`` (frame 42 dropped at D = 32) and ``test=errors`` (dropped frames not resent); model checks
     - closed

Revision B taps and spare plan
------------------------------

A reading of the revision B plan against the base's RTL, spare script and layout flow, with nothing run, raised the cases below.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 30 22 8

   * - no.
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - 15
     - The saturation strobe and the frame gap register have no reader in the base and only a keep attribute. The floorplan removes dead logic and keeps only dont_touch nets, so both were gone from the layout (2,868 registers in synthesis, 2,866 in the chains). Rebuilding the strobe from the sum would cost about 20 cells and set the flag on a sum of exactly 32,767.
     - high
     - Every tapped net is set dont_touch by name before the floorplan (``flow/taps.txt``), and the scan and spare scripts lift the mark only while they connect to such a net.
     - tap check (``make tap_check``) on the placed and the final layout, in CI and in ``make signoff``, with a bad-input copy that must fail
     - closed
   * - 16
     - The core-domain status clear had no keep, so synthesis could fold it into each sticky error bit, and the flags would need three more cells to rebuild it.
     - medium
     - ``clear_now`` in the register file carries a dont_touch attribute in the RTL, for this reason alone, and joins the tap list.
     - tap check of row 15
     - closed
   * - 17
     - ID and CONFIG already drive ``apb_prdata[11:8]``, so an and2 from each flag would give the bit two drivers, and the planned o21a has nothing to join, because the strobe already covers I and Q.
     - medium
     - Each flag joins its bit through a mux2 selected by the STATUS select. The spare plan keeps eight mux2 within reach of the read path.
     - revision B bench run ``test=flag_resets`` (ID, CONFIG and STATUS read with the flags set), on the patched RTL in CI and on the ECO netlist in sign-off's gate simulation
     - closed
   * - 18
     - The planned o21ba lets a clear win over a saturation in the same cycle, against STATUS's rule that an error and a CLEAR in one cycle leave the bit set.
     - medium
     - Set wins: set | (flag & ~clear) per cavity from one shared clear inverter, mapped onto one a21o a cavity (an a21oi and an inverter do the same in two). With the decode, sticky flops, synchronizers, read merge and a two-cell repeater for the strobe that is 27 cells.
     - revision B bench run ``test=flags`` (each cavity alone, with a CLEAR whose clear acts in the saturating cycle and one that acts a cycle later); ECO script's cells per change
     - closed

   * - 19
     - The base's stage stamps hash ``flow/config.mk`` and its floorplan, pin, grid, spare and clock scripts. Editing them for the new outline would rebuild the base with another floorplan, and revision B's frozen check, the layer XOR and the 2% record check would all still pass while revision B's metal no longer fits the 1.0 base layers.
     - high
     - The RTL, constraints, scripts and settings of the base and revision B stay as at release 1.0 (0903425). The derivative has its own settings, hooks and build folder (``flow/compact``, ``build/compact``) and reads a base script only where it serves unchanged.
     - ``make frozen_inputs``, the first step of ``make signoff``, fails when a hashed input differs from 0903425; ``make frozen_inputs_bad`` (in ``make signoff``) changes ``flow/pdn.tcl`` in a clone and must fail
     - closed
   * - 20
     - The floorplan check has the base built in (45% utilization, only the alignment memory in the band, orientations per row, revision B's cells near its taps), so it fails the derivative, and changing its constants fails the base.
     - high
     - One set of targets per outline, chosen by ``--outline``; the base's targets and bad-input runs are unchanged, and the derivative's are listed in the plan.
     - floorplan check of both placed designs in CI (``floorplan-check``, ``compact-floorplan-check``) and in ``make signoff``; the derivative's share on a netlist of twice the cells must fail (``compact-floorplan-share-bad``)
     - closed
   * - 21
     - A goal listed as pending counts as failed at ``--release``, so with the outline listed after three attempts the derivative's release run would end SIGNOFF FAIL.
     - medium
     - If the outline is listed, the record keeps the ordinary run's SIGNOFF OPEN with that row alone and the release run's FAIL line, and the README says that the derivative is not signed off in that respect.
     - release 1.1 record (run record *Compact derivative*): the die area of 3,332,759 um² meets the goal, so nothing is listed and the fallback is not used
     - closed
   * - 22
     - Rotated memories turn their met4 supply rings horizontal, where the grid's met5 straps meet them only by chance, so a supply of a rotated memory can stay open while overflow, wire and slack look fine.
     - medium
     - No memory is rotated in any arrangement. Each arrangement's memory supply connection is judged at global route with its other figures.
     - ``make compact-judge`` (every memory's vccd1 and vssd1 on VDD and VSS with a via inside its outline) for each arrangement taken to global route; sign-off's grid and macros checks on the kept one
     - closed
   * - 23
     - Two mirrored pairs in the south row leave about 150 um of south edge for the 104 APB, reset and scan pins, which took 490 um at a 4.6 um pitch in release 1.0, and for the register file behind them.
     - medium
     - The APB, clock, reset and scan pins share the 155.94 um gap between the south pairs at 1.38 um (three met2 tracks), and the register file stands at the gap's mouth (234 flops, 6,590 um² of named cells, centred 87.6 um from the mouth).
     - the derivative's floorplan check (pin sides with the pitch, and the register file item) and the APB slack at global route (+3.418 ns setup at ss, +0.386 ns hold at ff in func)
     - closed

   * - 24
     - The worst M1 path starts at the data operand (+1.877 ns at 13.333 ns, so -0.35 ns at 11.111 ns), and encoding the weight's Booth digits in stage I shortens only the weight's path. M2 is short by about 0.37 ns as well.
     - high
     - The grade's netlist is synthesized against its own 11.111 ns SDC and repaired against it, which puts M1 at +0.928 ns placed from the weight and +0.987 ns from the data operand with the RTL unchanged. The Booth move and the split of the compression tree are held in reserve, with their cost, in the plan.
     - ``make fast-stages`` on the routed grade: M1 +0.688 ns from the weight, +0.724 ns from the data operand, M2 +0.804 ns at ss
     - closed
   * - 25
     - The leak term is already formed in the M2 cycle, so moving it gives A nothing. A and R start at the sequencer's ``coef_valid_delay`` and ``remod_first_delay``, which drive all three lanes, and would miss by 0.76 and 1.01 ns.
     - high
     - Budgeted one path at a time in the grade's stage table. With the grade's synthesis and repair, A and R meet 11.111 ns without the per-lane copies, which stay the first move in reserve, and the spare plan keeps two core flops within reach of each lane for them.
     - ``make fast-stages``: A +0.663 ns, R +0.573 ns, leak +0.734 ns routed at ss; ``make floorplan_check_fast`` (2 core_clk flops at each lane)
     - closed
   * - 26
     - A register added after the loop moves the alignment memory write onto the first D = 0 read, or moves the drive beats that the locked bench checks.
     - high
     - No register is added. The grade's RTL is revision B's patched copy, so every port and memory slot keeps its cycle.
     - sign-off bench of ``signoff/cfb_fast.toml`` (the twelve revision B runs at 11.111 ns, on the RTL and on the netlists)
     - closed
   * - 27
     - The released SDC holds 13.333 ns in the period and its one-period bounds, and every obvious place for the grade's files is frozen or taken by wildcard into the base's synthesis.
     - medium
     - The grade's SDC, settings, hooks and rules are in ``fast/``, outside the paths that ``make frozen_inputs`` holds, with 11.111 ns in the period and every bound. No grade unit exists, and none would go into ``rtl/``.
     - ``make frozen_inputs`` and ``frozen_inputs_bad``; sign-off's sdc and exceptions checks on ``signoff/cfb_fast.toml``
     - closed
   * - 28
     - The plan said that chip integration changes only the block's clock, but the probe and drive streams have no crossing, so a source and a sink left at 75 MHz could not meet the grade.
     - high
     - The plan and the specification state that the probe source and the drive sink move to the 90 MHz clock and keep their budgets in ns.
     - sign-off's port checks at 11.111 ns (probe +2.555 ns, drive +1.786 ns routed at ss)
     - closed
   * - 29
     - In the first layouts the core end of the link reset reached the request synchronizer at 1.31 to 1.45 ns and ``acknowledge_toggle``, ``accepted`` and ``host_request`` at 2.25 to 2.49 ns at ss, a spread of 1.180 ns against the reset-skew bench's 0.7 ns window.
     - high
     - The grade's global-route hook moves the reset pin of every flop of a link end onto the net of that end's latest flop, where both hang on the same buffer tree.
     - ``make fast-reset-spread``: 0.282 ns at ss, 0.149 ns at tt, 0.097 ns at ff
     - closed
   * - 30
     - Keeping the RTL rested on placed figures. Routed, the worst path (+0.573 ns) starts at the shared ``remod_first_delay[3]``, the stage budget left out the tree's skew (0.346 ns, of which that path loses 0.228 ns), and the SRAM read row took a full period off a half-period path.
     - medium
     - The stage table gives placed, global-route and routed figures of the kept layout, the skew and the half-period SRAM budget (4.43 ns), and names the per-lane copies as the first move with their gain (about 0.12 ns).
     - ``make fast-stages`` on the routed grade; sign-off's slack check
     - closed
   * - 31
     - The spare plan named a lane's own copy of the sequencer stages and of the leak setting as a likely fix, which takes about six flops a lane, while each lane's cluster holds two.
     - medium
     - The plan keeps two flops a lane for the two binding sequencer stages and says that the leak copy is not carried by the spares.
     - ``make floorplan_check_fast`` (2 core_clk flops within 150 um of each lane)
     - closed
   * - 32
     - "Cycle for cycle at every port" does not hold at the APB port: an access that needs the core waits a fixed number of core cycles, so at 90 MHz it ends one ``apb_pclk`` cycle earlier at about one phase in six. The specification gave only 75 MHz figures.
     - low
     - The specification's section *Speed grade at 90 MHz* gives the figures that change with the clock, and states that software polls ``apb_pready``.
     - bench runs ``test=registers``, ``test=core_reset`` and ``test=apb_reset`` at 11.111 ns, which wait on ``apb_pready``
     - closed
   * - 33
     - ``fast-stages`` was listed in ``make signoff`` without a rule, the memories' positions were claimed but not checked, and the plan gave two cell counts for revision B.
     - low
     - Rules for the stage reports are added, ``make fast-pins`` also compares the memories' placements with the base's, and the plan counts cells without the memories (17,679 and 18,192).
     - ``make fast-stages`` and ``make fast-pins`` in ``make signoff``
     - closed
   * - 34
     - With ``clk1`` on a tie cell, each of the ten memories has an unclocked register pin, which the flow's constraint check and sign-off's constrained check stop on. ``clk1`` on port 0's gated clock instead costs about 4.5 mW more and misses the goal.
     - high
     - ``clk1`` comes from a kit clock gate whose enable is tied low and whose test enable is ``scan_en``, with ``csb1`` held high.
     - sign-off's constrained and clocks checks on ``signoff/cfb_lp.toml``; the workload power with ``clk1``'s toggle count (``make lp-power``)
     - closed
   * - 35
     - A gate in series with the leaf buffer of a memory's clock pin puts the memory pins at 3.4 to 3.7 ns at ss, over the 3.5 ns insertion cap, which holds memory pins as well as flops.
     - medium
     - The gate is a sink of the tree, which the tree builder balances as a buffer level, and the insertion check reads flops and memory pins at ss, tt and ff.
     - ``make lp-clock-insertion``
     - closed
   * - 36
     - An enable flop that resets to 0 keeps the gates shut through the reset sweep, so word 0 is never cleared and cavity 0's first bins drive from random memory contents.
     - medium
     - The gate's enable is the select that drives ``csb0``, with no look-ahead, and each memory wrapper asserts that a select is never lost, during reset too.
     - ``make lp-bench`` and sign-off's gate simulation from random starts; ``make lp-gate-assert-bad`` (a registered look-ahead fails the assertion)
     - closed
   * - 37
     - Behind a gate whose enable is tied low the timers carry no clock, so ``clk1`` is untimed in every mode, not timed as the plan said, and the insertion check would report ten memory pins at no arrival.
     - medium
     - The plan states that ``clk1`` is a stopped clock pin, safe because port 1 never makes an access. The flow's constraint check accepts exactly those ten pins, and the insertion check lists them by name and fails on any other memory clock pin without a clock.
     - ``make lp-clock-insertion`` (10 clocked ``clk0`` pins, 10 stopped ``clk1`` pins named); sign-off's constrained and clocks checks in all three modes
     - closed
   * - 38
     - The plan's wording opened the multiplier's gate one stage late (while M1 or M2 holds an issue), which at a frame's first demodulation would load M1 from the next issue's operands.
     - low
     - The plan gives each stage group's enable and open cycle in a table, counted from the issue. The RTL already had the right enable.
     - ``make lp-lockstep`` (revision and revision B in lockstep on the twelve bench runs)
     - closed
   * - 39
     - The first wrapper assertion compared the select with the gate's enable net, which is the select itself, so it could not fail on the design and never looked at the gated clock.
     - low
     - The assertion checks the gated clock: at each falling edge it must still be high if the memory was selected at the rising edge before.
     - ``make lp-gate-assert-bad``; ``make lp-bench``
     - closed
   * - 40
     - The plan mixed sign-off's power classes with the instance table's, and counted gated and control flops among the stage registers (5.043 mW for 1,461 flops).
     - low
     - The plan quotes sign-off's classes, says how the instance table splits them, and gives the stage registers alone (4.885 mW for 1,284 flops).
     - ``scripts/power_breakdown.py`` on the base's and the revision's sign-off runs (run record)
     - closed
   * - 41
     - The patched top defaults to ``LANES = 3``, and sign-off's bench, coverage, mutants and RTL check read the design with its defaults, so a two-lane derivative set only at synthesis would be checked as three lanes (ID 0x43464230, ``lane_cycles`` 134) while its seven-memory netlist fails the same runs.
     - high
     - ``make twolane-sources`` copies the revision's RTL and sets the top's ``LANES`` default to 2, and the derivative's design file lists that copy. The lockstep check against revision B has a two-lane copy.
     - sign-off's bench, rtl and gatesim checks on ``signoff/cfb_2lane.toml`` (ID 0x43464220 and ``FIGURE lane_cycles 194`` in the workload log); ``make twolane-lockstep``
     - closed
   * - 42
     - The case generator builds the flags case with frames 140 cycles apart, the three-lane period plus five, so at two lanes 38 of 136 build frames are dropped and the generator stops. The locked bench opens cases only under ``tests/cases/``, which the frozen-input check holds.
     - medium
     - The generator takes the lane count, the flags spacing is the period plus five, and the two-lane cases are ``tests/cases/lanes2_*``, excluded by name from the frozen-input check and named by ``+case=`` in the derivative's runs.
     - ``make cases-check`` (the 54 locked three-lane files and the 30 two-lane files byte for byte) and ``make cases-check-bad``; the twelve two-lane runs in sign-off
     - closed
   * - 43
     - Sign-off reads ``cells`` as the planned size and allows 1.5 times it, so a limit of 25,600 admits a three-lane netlist.
     - low
     - No change to the limit. The die goal and the memory script, which arranges memories by lane count, catch a wrong lane count, and the floorplan check holds seven memories in their rows.
     - ``make floorplan_check_twolane``; sign-off's goals check on ``die_area_um2``
     - closed
   * - 44
     - A frame whose cavity 0 beat comes in the cycle after the last beat of a frame that found the lanes idle waits a whole lane period, so its first drive beat leaves 2P + 10 = 400 cycles after its probe beat at two lanes, not the plan's 2P + 9 = 399.
     - low
     - The plan states 2P + 10, still inside the limit of 416.
     - the model's test *worst wait* at two and three lanes (``python3 model/test_model.py``, CI step model)
     - closed
   * - 45
     - The power estimate scaled the cells by the cell count, but both lane counts issue 384 real passes a frame, so the stage registers and the multiplier's switching do not shrink with the lanes.
     - low
     - The plan scales only the free flops, the tree and the read-data registers, about 42 mW in all and 27 mA a rail.
     - sign-off's power check on ``signoff/cfb_2lane.toml`` with ``scripts/power_breakdown.py --lanes 2`` (run record *Two-lane derivative*)
     - closed
   * - 46
     - The plan put a gate cluster beside each memory's clock gate, but the channel clusters sit at the middle of the memory rows and the gates at the band edges, about 213 um away, and the gates move after placement.
     - low
     - The plan describes the coverage as it is, by the lattice and band clusters, and the floorplan check holds an ``a21oi`` within 150 um of every memory clock gate and stage gate copy on the routed DEF too.
     - ``make floorplan_check_twolane_final``
     - closed
   * - 47
     - The gated-flop figures and the rejected tree change could not be reproduced: no make target ran the balance script and no run record held the trial.
     - low
     - ``make twolane-gate-balance`` measures and judges the balance on the clock-tree database (``make twolane-gate-balance-bad`` fails on the derivative's own tree held to 0.02 ns, since the low-power revision's tree of release 1.8 balances within the limit too), and the run record keeps both trials with their figures.
     - ``make twolane-gate-balance`` in ``make signoff``; run record *Two-lane derivative*
     - closed
   * - 48
     - CONFIG writes are accepted while an apply is pending, so an interlock bit taken through the two-step apply samples a changing register, and one loaded at a request's arrival turns on with a CLEAR.
     - high
     - INTERLOCK is a control level, not an applied field: a spare flop on ``apb_pclk`` loaded by CONFIG's write select, read by the core through a two-flop synchronizer of spare flops, 0 after an APB reset; a core reset clears the synchronizer and every sticky error, so nothing is held after it until a new error.
     - revision C bench runs ``test=interlock_toggle`` and ``test=interlock_resets`` (turned on with ORDER set, 3 releases held; off while set; kept over a core reset; cleared by an APB reset); sign-off's crossings check binds the INTERLOCK flop to its own entry
     - closed
   * - 49
     - At D = 0 the only register of a release is loaded at the frame's own lane start, before its cavity 3 beat's TURN or MISMATCH is set, so the same frame is sent at D = 0 and held at D = 2.
     - high
     - One decision for every D in the cycle of the release's first read (``s_g + 16``, or ``s_f + P + 6`` at D = 0), held in one more core flop for the four beats and applied to the beat before the drive registers.
     - revision C bench runs ``test=interlock_zero`` and ``test=interlock_delay`` (error bit from r held, from r + 1 sent, the frame whose own beat set TURN held at D = 0 and D = 3, an error from r + 1 and r + 4 leaving its frame whole and holding the next)
     - closed
   * - 50
     - At D > 0 a CLEAR lets the frames that the alignment delay still holds leave at their normal times, including frames taken after the fault with the wrong index, and 30 cells cannot flag 64 slots.
     - high
     - The interface states that frames are judged at release and that software writes CLEAR no sooner than D frames after the last error, or resets the core.
     - revision C bench run ``test=interlock_clear`` (at D = 4 a CLEAR within D frames of a TURN lets the delayed frames leave, the faulty frame among them)
     - closed
   * - 51
     - The base's gate clusters hold only inverters, nand2, nor2, nor2b and a21oi, core flops remain only beside the harmonic sum and the receiver, and CONFIG's read select may no longer be a net, so the change as first counted does not fit.
     - high
     - Before the ECO script, a table of every tap by net name and driver in revision B's routed database and every cell by spare instance, master and distance (plan, section *Revision C*). CONFIG's read select survives as a net, so the read-back stays in CONFIG.
     - the ECO's cell report (19 cells); sign-off's goals of no cell added, removed or moved on ``signoff/cfb_revc.toml``; ``make revc-paths`` (``apb_paddr`` to ``apb_prdata[31]`` +2.948 ns at ss)
     - closed
   * - 52
     - At D = 0 a frame whose cavity 3 beat sets TURN in cycle p3 + 3 is judged in p3 + 143; a CLEAR written as soon as STATUS shows the error acts near p3 + 40, so the rule "no sooner than D frames after the last error" lets the faulty frame itself leave, and at D = 32 a CLEAR 32 frames later can act 16 cycles before that frame's decision.
     - medium
     - The interface states the exact rule: the CLEAR must act after the decision cycle of the release of the frame whose beat set the last error, or software resets the core.
     - revision C bench run ``test=interlock_clear`` (CLEAR acting in r - 1 sends, in r and r + 1 holds; a CLEAR 418 cycles before the faulty frame's own decision lets it leave)
     - closed
   * - 53
     - The plan gives the interlock as 0 after a core reset, but CONFIG, and with it INTERLOCK, survives a core reset, so the first error after the sweep holds releases again with no CONFIG write.
     - medium
     - The interface and the plan (section *Revision C*) state that a core reset keeps INTERLOCK and clears the synchronizer, the decision and every sticky error.
     - revision C bench run ``test=interlock_resets`` (CONFIG reads 80000041 in the first cycle after a core reset, and with ORDER set again 3 releases are held)
     - closed
   * - 54
     - The new crossing entry named a placeholder, so the INTERLOCK flop would fall to revision B's entry for its spare flops and pass for the wrong reason.
     - medium
     - The entry names the INTERLOCK flop as the ECO finds it (``spare_1823_496_sdfrtp_3`` on the layout of release 1.10), ahead of the ``spare_*`` entry.
     - sign-off's crossings check on ``signoff/cfb_revc.toml``
     - closed
   * - 55
     - The bench patch, the lockstep check and the ECO script did not exist when the section was read, so no run backed it.
     - medium
     - Bench patch with the interlock runs, lockstep check against revision B with its bad input, and the ECO as a scripted stage.
     - ``make revc-bench`` (12 runs in both simulators), ``make revc-lockstep`` (12 runs, only the CONFIG[31] read-back differs), ``make revc-lockstep-bad``, ``make revc-final``
     - closed
   * - 56
     - The interface said that a frame is never cut short, but a core reset in r + 4 cuts a sent frame after its first beat.
     - low
     - The interface says that the interlock never cuts a frame short and only a core reset can, as in revision B, and gives the outcome of a core reset from r + 2 to r + 6.
     - ``make revc-edges``: a directed harness (``eco/revc_edges.sv``) runs 29 cases in both simulators, a CONFIG write of INTERLOCK either way and an APB reset with C1 in r + 1, r, r - 1 and r - 2 or earlier, and a core reset in r - 1 to r + 6, each against the table; ``make revc-edges-bad`` fails on a one-stage synchronizer
     - closed
   * - 57
     - The outcome table mixed its cycle conventions (an error "set from r - 1 or r", and an error and a CLEAR "in the same cycle K").
     - low
     - Rows reworded in the bit's own terms: an error set from cycle r or earlier holds, and one set from K + 1 with a CLEAR in K stays set (a beat in K - 2 survives, one in K - 3 is cleared).
     - revision C bench run ``test=interlock_clear`` (a CLEAR in r - 1 with an error formed in the same cycle holds, without it sends)
     - closed
   * - 58
     - The interface's bound of C3 needs the INTERLOCK bit to reach the first synchronizer stage before C2, and the crossing's bound ignores clock latency.
     - low
     - The plan gives the crossing's slack and the two clocks' insertion at the two flops; the data arrive about 2 ns after the flop's edge, well before C2.
     - ``make revc-paths`` (crossing +11.281 ns at ss against 13.333 ns)
     - closed
   * - 59
     - The first choice of spares ran the error OR north to a nor3b and back to a nor2b, and took the INTERLOCK load mux about 600 um from its flop, with about 0.9 mm of wire on _1 cells.
     - low
     - The error OR is built in the gate cluster beside the sticky flops and crosses through an inv_2 and an inv_4, and the INTERLOCK bit and its next value cross through inverter pairs; the ECO's report gives each cell's reach.
     - the ECO's cell report and the flow's electrical report at ss (no slew or capacitance miss, against 29 and 3 before); sign-off's electrical check
     - closed
   * - 60
     - The interface gave no time bound for the write, did not tell software to restore CONFIG after probing for the revision, did not say that a core reset also zeroes the coefficient banks, and stated the reserved-bit limit twice.
     - low
     - Wording of the interface's section *Revision C* corrected.
     - none (documentation)
     - closed
   * - 61
     - If ``rst_n`` rises in cycle c, the sweep's last write is in c + 257, and a turn-marked cavity 0 beat in c + 257 with the other beats back to back gives the first demodulations in c + 263 and coefficient reads from c + 266. Only c + 258 to c + 265 are left for the ten state reads of the first group, so bin 4 misses its words, port 1 has no spare cycle in a group to catch up, and the datapath flops have no reset, so the drive differs from revision B from the next frame on.
     - high
     - The sweep leaves every state word at zero, so the staging buffer is cleared while the sweep runs and its counts reset to five and five, which marks it as holding the first group. The read-ahead cursor leaves reset at group 1, so the first frame reads nothing ahead for group 0 (plan, section *Merged-memory derivative*).
     - ``make merged-directed`` (the first frame after a core reset with its cavity 0 beat in c + 257 and a second frame waiting behind it); ``make merged-lockstep`` run ``test=core_reset`` against revision B
     - closed
   * - 62
     - Each correction issue makes a bin's new I and Q in one cycle and port 0 writes one word a cycle, so cycles 5 to 9 of every group make ten words and can write five. Five words wait at the end of cycle 9 with no register traffic and six when a coefficient access is served in cycle 8 or 9, one of which can spill into the next group's cycles 0 to 4. The size estimate left out the queues (about 700 flops), and with them the die comes to about 2.34 mm², close to the 2.40 mm² of the first die goal.
     - medium
     - The plan makes the write queue part of every group, six words deep, with the count per cycle and the bound. The estimate is about 21,000 cells and 245,000 um² of cells, the cell limit 42,000 and the die goal 2,200,000 to 2,500,000 um².
     - ``make merged-directed`` (register accesses served in every cycle of a group, with the queue's greatest count printed); ``make merged-proof`` (the depth of six) and ``make merged-proof-bad``; the derivative's floorplan check and sign-off's goal on ``die_area_um2``
     - closed
   * - 63
     - The plan cited a formal proof of the write queue's depth and a bad variant with a five-word queue, but neither target existed, and the variant set a define that nothing read, so it could not fail.
     - medium
     - The proof and its bad variant as make targets, the bad variant with a queue depth that the harness and the unit both take.
     - ``make merged-proof``, ``make merged-proof-bad``
     - closed
   * - 64
     - The plan put the spacing of two serves of a lane down to ``host_busy``, which blocks only the four cycles after a serve and only while the request stays high.
     - low
     - The plan gives the register file's hold of the request until the lane's done and the new APB access that the next request needs, at least six cycles in all, and the closest pair seen.
     - ``make merged-directed`` (register requests in every cycle of a group, the closest serves 21 cycles apart)
     - closed
   * - 65
     - The power estimate counted the added registers but not the 3,580 added selects and decode cells, about 1.9 mW.
     - low
     - The estimate adds them, about 55 mW in all.
     - sign-off's power check on ``signoff/cfb_merged.toml`` (55.6 mW)
     - closed
   * - 66
     - The plan's verification table did not say which fault the directed runs' bad input holds.
     - low
     - The table names it: a copy whose sweep leaves the staging buffer uncleared, which must fail on the core resets in a group.
     - ``make merged-directed-bad``
     - closed
   * - 67
     - The plan asked for coefficient accesses served in every cycle of a group, but a lane serves none in cycles 3 to 7 (3 to 6 in the last group), where it reads coefficients, so that case could not be met as written.
     - low
     - The directed case drives a register request into the lane in each of the 15 cycles of a group and fails if any arrival cycle or any cycle where a serve can fall is missed, or a serve falls in cycles 3 to 6. The plan says so.
     - ``make merged-directed`` (arrivals in all 15 cycles, serves in cycles 0 to 2 and 8 to 14, and 7 in the last group)
     - closed
   * - 68
     - Holding revision B's and revision C's cells twice over within reach of their taps, as the base holds revision B's, does not fit in 2.0% +- 0.2% of revision D's synthesized cell area. The base's 3,914 um² of spares already hold revision B twice, and revision C twice over needs 6 more core_clk and 2 more apb_clk sdfrtp_4, 4 mux2 and 3 and3b, about 4,265 um² or 2.35%. The flops alone would take the share to about 2.3%.
     - high
     - The clusters hold both changes' cells together once within 150 um of their taps, on the base's lattice, and the floorplan check allots each spare cell to one entry at most (plan, section *Revision D*).
     - the floorplan check's spare table (``make floorplan_check_revd``) with its bad input ``make floorplan_check_revd_bad_table`` (the decision's drivers moved 600 um west), and the share with ``make floorplan_check_revd_bad_share``
     - closed
   * - 69
     - Counting the tap cells (about 42,000 um²) in revision D's utilization gives about 45.9%, outside half a point of the base's 45%, which is counted from the synthesized cells and memories before scan, taps and repair. Sizing the core for it would move the die to about 4,880,000 um², outside the die goal, and move every pin.
     - medium
     - Utilization is counted as the base counts it, (181,286 + 1,907,126) / 4,638,028 um² = 45.03%, and held within half a point with the base's outline and pins.
     - the floorplan check on revision D against the base's placed DEF (outline, pins and memories), with the bad inputs ``make floorplan_check_revd_bad_share`` (utilization and share) and ``make floorplan_check_revd_bad_pin`` (``drive_valid`` moved along the east edge)
     - closed
   * - 70
     - The base keeps the frame's gap bit, the saturation strobe and cavity number, the STATUS select and the status clear dont_touch to the end of the flow. In revision D these nets carry loads, and the gap bit drives the store gate of all three lanes over about 2,000 um of wire and 300 to 400 fF, where even an sdfrtp_4 gives 0.8 to 1.4 ns transitions at ss against the 0.75 ns limit. Repair cannot buffer a dont_touch net.
     - medium
     - A keep attribute holds each net by name through synthesis. Every net of revision D's keep list is marked repair, so it is held dont_touch through the floorplan and the spare plan and freed after global placement, and the tap check finds each by its driver in the final layout.
     - sign-off's slew, capacitance and fanout checks on ``signoff/cfb_revd.toml``, and ``make revd-tap-check`` on the placed and final layouts and ``make revd-tap-check-bad`` (CONFIG's read select renamed)
     - closed
   * - 71
     - The drive output budget was cited with +1.950 ns, which is revision C's worst func path, a lane multiplier stage (``u_lane[1].operand_w_q[9]`` to ``u_lane[1].u_cmul.m1_imag_sum[23]``). The drive output path has +3.785 ns on the routed base.
     - low
     - The plan cites the drive output path by name with its own slack on the base, and gives revision D's figure beside it.
     - the drive output path by name in revision D's stage report at ss (``make revd-stages``, +4.228 ns)
     - closed
   * - 72
     - The case for the stepping did not say where the spare flops left after revision C stand. Revision C took both flops at (1,680, 844) um and one at (1,680, 817) um, so the three left are one beside the harmonic sum, over 1,000 um from the APB pins, and two at the receiver's west end. Only the two free mux2 cells stand by ``apb_prdata``.
     - low
     - The plan states where they stand.
     - none needed (revision C's cell table shows it)
     - closed
   * - 73
     - The first draft of the plan's section set revision D's 17,710 cells at synthesis beside the base's 17,609. The first is synthesis's own count, which includes the ten memories, and the second is sign-off's count of standard cells alone, so the roll-in looked 10 cells larger than it is.
     - low
     - The plan gives revision D's count without the memories, 17,700 cells, with synthesis's own 17,710 beside it, and revision C's patched RTL synthesized alike on the same basis (17,722 cells).
     - revision D's synthesis report (17,710 cells, ten of them memories) against a count of the standard cells in its synthesized netlist (17,700)
     - closed
   * - 74
     - At D = 2 to 63, frame W waits for the lanes while 64 cavity 0 beats are dropped by OVERRUN, so frame W + 64 takes W's slot and empties it. W's cavity 0 sum then marks the slot written again, and the release of W + 64 sends four beats of W's drive samples, turn and gap bits. Two lanes show it too.
     - high
     - The slot flags follow the frame last counted in each slot: the receiver's ``take_valid`` marks a slot and ``drop_valid`` empties it, and the sum write leaves the flags alone (plan, section *Clocks, resets and modes*).
     - ``make drop_release_all`` on the RTL of every configuration at D = 2 and 63, and ``make drop_release_bad``, which must fail on the units of release 1.7
     - closed
   * - 75
     - A core reset under a waiting coefficient read clears ``busy_held`` asynchronously. Where ``result_ready`` sees the fall at one ``apb_pclk`` edge and ``result_error`` at the next, the read ends with OKAY and returns the previous read's word, and a waiting write, APPLY or CLEAR is reported done.
     - high
     - ``result_error`` is set when a request starts and only the acknowledgement overwrites it, and the read result is taken on the edge that sets ``result_ready``.
     - ``make link_reset`` (each reader held one edge behind) and ``make link_reset_bad``
     - closed
   * - 76
     - An APB reset clears ``accepted`` asynchronously in the cycle in which a CLEAR acts, and the five sticky errors and revision B's four flags read it through ``clear_now``, so some can be cleared and others kept.
     - medium
     - A flop of the core reset takes the CLEAR, and the errors and flags read it alone: ``clear_taken``, which takes it from ``accepted`` at the falling edge in cycle K (row 79). The clear still acts in cycle K.
     - ``make link_reset`` (STATUS after an APB reset 0.3 ns before and after the act edge must agree) and ``make link_reset_bad``
     - closed
   * - 77
     - The register file's reset and the link's APB end were two synchronizers of one rise of ``apb_presetn``, so the link could leave reset an edge after the register file. A core access ending on that edge started no request and ended with PSLVERR, and one ending on the register file's release edge could still reach the core.
     - medium
     - The link's APB end leaves reset on the register file's synchronizer ANDed with ``rst_n`` synchronized to ``apb_pclk`` (``u_apb_link_reset``).
     - ``make link_reset`` (each APB synchronizer that takes part resolves one edge late) and ``make link_reset_bad``
     - closed
   * - 78
     - The register file takes ``result_refused`` from the core end when ``done_held`` of the APB end is high. A core reset reaches the two ends through different trees, and where it clears ``result_refused`` before ``done_held`` at the edge after an acknowledgement, a refused write ends with OKAY, and a refused coefficient read returns the previous read's word.
     - high
     - ``result_refused`` has no reset: it is written whenever a request acts, before the acknowledgement that carries it can leave. The reset-skew bench lists the five core-end flops without it.
     - ``make link_reset`` (the core end's link reset 0.35 ns before the edge after a refused write's acknowledgement and the APB end's 0.35 ns after it) and ``make link_refusal_bad``, which must fail on the units of release 1.8
     - closed
   * - 79
     - After a CLEAR both toggles of the link rest at 1 and ``held_op`` still holds CLEAR. An APB reset alone that reaches ``acknowledge_toggle`` (or the request synchronizer's second stage) before a ``clk`` edge and the other core-end flops after it makes the arrival decode 1 at that edge, and ``clear_arm``, a flop of the core reset, takes it: the sticky errors and revision B's flags clear, where an APB reset alone must keep them.
     - high
     - ``clear_taken``, a flop of the core reset on the falling edge of ``clk``, takes ``accepted`` and the captured op in the middle of cycle K, and the errors and flags take the CLEAR from it; a decoded arrival has cleared ``accepted`` again long before that edge. A link reset before the falling edge in K cancels a CLEAR. The flop stays off the scan chains.
     - ``make link_reset`` and ``make link_reset_revb`` (both skewed passes and an unskewed one keep errors 11001 and flags 1010; an APB reset just before the falling edge in K keeps every error and one just after it clears every one), and ``make link_invent_bad`` and ``link_invent_bad_revb``, which must fail on the units of release 1.9
     - closed


Mutant outside the ports' reach
-------------------------------

One control mutant, the lost reset of a lane's ``host_capture``, cannot be seen at the ports.
The flop only enables the capture of the coefficient read data into ``host_read_data``.
After reset its next state is ``host_reading``, which resets to 0, so it differs from the design only in the first cycle after a reset, and only by a capture of the memory's output.
``host_read_data`` reaches the ports only as the answer to a coefficient read, and every such read first captures the word it returns, so the stale capture is always overwritten before use.
No port-level test can therefore tell the mutant from the design.
Sign-off's own equivalence proof of the mutant does not finish within its time, so it surfaces as a survivor in some mutant draws and is set aside in others; it stays listed in the pending file.
