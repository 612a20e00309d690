Release 1.8: dropped-frame release and link reset mends
=======================================================

Release 1.8 mends three defects in units that every configuration carries, and lays out each configuration again with them: the base, the compact derivative, the speed grade, the low-power revision, the two-lane derivative, the merged-memory derivative and revision D in new runs, and revisions B and C as metal-only changes of the new base.
The limits are unchanged.

.. image:: release18/cfb_routed.png
   :width: 480
   :alt: routed layout of the base at release 1.8

Defects and mends
-----------------

* A dropped frame's release sent the sums of the frame 64 counts before it (design review, row 74).
  The alignment delay set a slot's written flag at every cavity 0 sum, so the slot that frame W + 64 had emptied by its drop was marked written again when W, still waiting for the lanes, wrote its sum.
  The receiver now sends ``take_valid`` beside ``drop_valid``, and the flag follows the frame last counted in the slot.
* A core reset could end a waiting access with OKAY (row 75).
  ``result_ready`` and ``result_error`` both read ``busy_held``, which the link reset clears asynchronously to ``apb_pclk``.
  ``result_error`` is now set when a request starts and only the acknowledgement overwrites it.
* An APB reset at the edge where a CLEAR acts could clear some sticky errors and keep others (row 76).
  The errors and flags now take the clear from ``clear_arm``, a flop of the core reset, in the same cycle K.
* The first core access after an APB reset could be refused (row 77).
  The link's APB end had its own synchronizer of the rise and could leave reset an edge after the register file.
  It now leaves reset on the register file's synchronizer, ANDed with a synchronized ``rst_n``.

Every check was seen to fail on the units of 8f067cf, the last commit before the mends, and to pass after them (``make link_reset_bad``, ``make drop_release_bad``)::

    DROP ERROR ... drive beat cavity 0 turn 0 data 0045000d (the drive of frame 69) in the release of frame 133 by frame 135, which sends nothing
    LINK ERROR at APB edge 2352: core reset 0 APB edges into the read with result_error a cycle late: coefficient read ended without PSLVERR, data 13572468 (the word of the read before)
    LINK ERROR at APB edge 6064: APB reset at a CLEAR's act edge: sticky errors 11001 before it and 00000 after it, so a skewed reset can clear some and keep others
    LINK ERROR at APB edge 1732: coefficient write ending on R + 1 with u_apb_link_reset late: ended with PSLVERR

After the mends ``make drop_release_all`` passes on the RTL of all eight RTL copies (``DROP PASS``, 81 drive frames seen and 81 expected on the base), and ``make link_reset`` gives ``LINK PASS`` (30 cases).
The locked reset-skew bench still passes (``SKEW PASS``).

One race of the same family stays open (row 78): the register file reads ``result_refused`` of the core end with ``done_held`` of the APB end, and a core reset that reaches the first before the second at the edge after an acknowledgement reports a refused access as done.
The locked reset-skew bench keeps ``result_refused`` among the core end's link-reset flops, and the link-reset hook and the reset spread check read their flop lists from that bench, so the flop keeps its reset in this release.

Layout scripts
--------------

The new netlists moved the placement enough that four scripts met cases they had not met before.

* The merged-memory derivative's spare plan gave two hot-spot clusters one name, because their anchors fell within a micron of each other, and placement stopped when odb refused the second tie cell.
  A repeated point now moves two rows up until its name is free.
* Revision D's scan stitching ended a chain on ``u_regs.sticky_error[3]``, a keep-list flop whose net is dont_touch until after global placement, and odb refused the out port's connection (ODB-0377).
  The chain end now lifts the mark as the chain's links do.
* Revision B's abort-gap nor2b of lane 1 stood by the write enable's driver, which is 524 um from its one reader on the new base.
* Revision C's INTERLOCK load mux stood 600 um from its flop and 400 um from CONFIG's write select, since the only free mux2 cells are by ``apb_prdata``.
  The next value is now formed in a gate cluster between the flop and the write select (a nor2, an a21oi and an inverter), the bit reaches the read-back mux through four inverters, and the beat gate reaches its readers through an inv_2 and an inv_4.

The flow's timing at ss after each ECO (``build/revb/flow/timing/func/slow/electrical.rpt`` and revision C's)::

    before  spare_1428_776_nor2b_0/Y                0.75    2.60   -1.85 (VIOLATED)
    before  spare_2234_47_mux2_1/X                  0.75    0.92   -0.17 (VIOLATED)

==========================  ==============================  ========================
ECO on the new base         first run                       after the script changes
==========================  ==============================  ========================
revision B, slew / cap      2 / 1 misses (worst 2.60 ns)    0 / 0
revision C, slew / cap      15 / 0 misses (worst 0.92 ns)   0 / 0
revision C, spare cells     19                              23
==========================  ==============================  ========================

The reset spread check stopped on the link's APB end, whose early and late reset paths now start at different synchronizers.
It now times each flop of that end from the gate where the two join.

Results
-------

``make signoff SIGNOFF_FLAGS=--record`` on the working build of a16330d rebuilt the nine layouts from the committed files and gave ``SIGNOFF PASS`` for eight of them.
Revision C's run stopped on its crossing entry, which named the INTERLOCK spare flop of the release 1.7 base (``spare_1819_490_sdfrtp_3``).
The entry now names the flop that the ECO takes on the new base (``spare_1812_488_sdfrtp_3``), and ``signoff run signoff/cfb_revc.toml --record`` then passed on the same layout::

    SIGNOFF PASS cfb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS cfb_revb: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS cfb_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS cfb_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS cfb_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS cfb_2lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS cfb_revc: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS cfb_merged: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS cfb_revd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Cells are those at synthesis (for revisions B and C, of the revision's RTL), and the clock insertion at ss comes from the project's check on the routed layout.
The speed grade's setup is at its 11.111 ns period.

=============  ======  ==================  ============  =================  =======  ==========  =====================
configuration  cells   func setup ss (ns)  hold ff (ns)  insertion ss (ns)  IR drop  power (mW)  mutants all / control
=============  ======  ==================  ============  =================  =======  ==========  =====================
base           17,731  +2.240              +0.069        3.072              0.28%    80.5        100% / 100%
revision B     17,837  +2.239              +0.071        the base's tree    0.28%    80.5        100% / 100%
revision C     17,724  +2.239              +0.072        the base's tree    0.28%    80.5        100% / 100%
compact        17,837  +2.348              +0.066        2.869              0.20%    80.1        100% / 100%
speed grade    18,309  +0.841              +0.082        3.236              0.31%    90.7        100% / 100%
low-power      17,860  +1.059              +0.077        3.439              0.17%    53.5        100% / 100%
two-lane       12,798  +2.290              +0.064        2.994              0.14%    43.7        97% / 100%
merged         22,781  +1.234              +0.069        2.670              0.16%    54.4        93% / 100%
revision D     17,774  +1.362              +0.087        3.082              0.28%    80.0        100% / 100%
=============  ======  ==================  ============  =================  =======  ==========  =====================

Every configuration is clean in DRC, LVS, routing and antennas, shifts all nine scan chains, gives ``XCHECK PASS`` and has its netlists proved equal to its RTL.

Against release 1.7, the figures that moved most are these:

* The merged-memory derivative's func setup fell from +2.256 ns to +1.234 ns at ss, on the leak setting's path from the register file to a lane (``u_regs.leak_shift[3]`` to ``u_lane[1].leaked_q[30]``), which crosses its smaller die.
* Revision D's fell from +2.198 ns to +1.362 ns, on a lane multiplier stage (``u_lane[2].operand_w_i[13]`` to ``u_lane[2].u_cmul.m1_real_sum[19]``).
* The low-power revision's clock insertion at ss rose from 3.413 ns to 3.439 ns, 61 ps under the cap.
* The base's func setup rose from +1.949 ns to +2.240 ns, and its hold at ff fell from +0.075 ns to +0.069 ns (``probe_data[25]`` to ``u_probe_rx.beat_data[25]``).

The link reset's spread at ss is 0.424 ns on the base, 0.466 ns on the compact derivative and 0.153 to 0.289 ns on the five configurations with the speed grade's link-reset hook, within the 0.7 ns window of the reset-skew bench.

Project checks
--------------

The project checks ran beside the sign-off runs.
Three failed on this build, and each was mended and run again on the same layout:

* ``make reset_spread`` and ``make compact-reset-spread`` stopped on the APB end's two reset sources, as described above, and passed once the check timed the end from the joining gate.
* ``make twolane-gate-balance-bad`` no longer failed, because the low-power revision's new tree balances its gated flops within 0.05 ns (+0.030 ns). The bad input is now the derivative's own tree held to a 0.02 ns limit, which its +0.043 ns fails.

Sign-off's mutant draw on the merged-memory derivative left a second staging buffer survivor, lane 0's Q queue keeping an entry across the sweep, beside the known one in its I queue.
The directed core resets catch it (``make merged-staging-survivor-q``)::

    FAIL f, core reset alone in group 4 cycle 9: rst_n fell with 4 words in lane 0's write queue, ...

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` was started at 07:06 on 2026-12-23 in a fresh clone of c54009a, with an empty build folder and no other work on the machine.
By 09:05 it had confirmed the frozen inputs, failed on each of their bad inputs as it must, rebuilt the nine layouts and built their hand-off views.
The nine final DEF files are byte for byte those of the record build.
Six configurations had given ``SIGNOFF PASS`` with ``--release``, each with ``record 17 of 17 items passed``::

    SIGNOFF PASS cfb: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cfb_revb: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cfb_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cfb_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cfb_2lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cfb_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults

The runs of revision C and the merged-memory derivative were still going and revision D's had not started, and the project checks had passed up to the merged-memory derivative's, with no failure, when the session stopped and ended the run.
Release 1.8 is therefore not yet confirmed by a whole release run, and c54009a is its candidate.

Not checked
-----------

* The race of design review row 78 has no check in the project. A case run outside it, with the core end's reset 0.3 ns ahead of the APB end's, ended a refused write with OKAY on the units of releases 1.7 and 1.8.
* Revision D's spare table still asks for the 51 cells of revisions B's and C's changes as first made on the release 1.7 base.
* The release run of c54009a did not end (section Release run), so revision C, the merged-memory derivative and revision D have no ``--release`` verdict at 1.8, only their record runs' ``SIGNOFF PASS``.
* As for every release, the density rules are not run, and memory timing and power rest on the SRAM's typical view.
