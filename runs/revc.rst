Revision C
==========

Revision C is a second metal-only change of the base mask set, made on revision B's routed database with the base's spare cells (plan, section *Revision C*).
It adds the drive interlock of the interface's section *Revision C*: CONFIG[31] (INTERLOCK), a two-flop synchronizer into the core, and a decision per release in the cycle of its first alignment read that holds all four beats while any sticky error is set.
Its sign-off configuration ``signoff/cfb_revc.toml`` has the base limits, a frozen table against the base's final layout and goals of no cell added, removed or moved, as revision B's has.

.. image:: revc_routed.png
   :width: 480

The picture is drawn as the base's is (``make revc-picture``).
The change is too small to see at this scale: 19 cells and their wires between the register file and the alignment delay, east of the die's centre.

ECO
---

``make revc-eco`` runs ``flow/eco_revc.tcl`` on revision B's final database.
The script finds every tap and spare by query (``flow/revc_plan.tcl``), connects them, destroys the wires of the nets it touches (45 nets, 30 of them with wires), routes them again from new guides and writes the cell report ``build/revc/flow/reports/eco_cells.rpt``.
The flow then finishes and streams it as a variant of its own, as it does revision B.

The first ECO took the nearest free spare of each kind for each gate and drove the long nets from the gates themselves.
Its timing at ss showed 29 pins over the 0.75 ns slew limit (worst 2.11 ns, on the error OR's nor2 and nor3b, which ran 430 um north to the decision and back) and 3 over their capacitance limit.
The kept ECO builds the error OR in the gate cluster beside the sticky flops and crosses to the decision through an inv_2 and an inv_4, takes the INTERLOCK bit out to the two mux2 cells by the APB port and its next value back through a pair of inv_2 each way, and gates the beat with an and3b.
A third run moved TURN's weak flop (sdfrtp_1, 0.77 ns) onto a single input.

======================================  ==============  ==============  ==============
figure at ss, flow's own extraction     first ECO       second ECO      kept ECO
======================================  ==============  ==============  ==============
spare cells                             12              19              19
pins over the slew limit                29              6               0
pins over the capacitance limit         3               0               0
worst slew                              2.11 ns         0.77 ns         under 0.75 ns
func setup                              +1.820 ns       +1.820 ns       +1.820 ns
======================================  ==============  ==============  ==============

The report of the kept ECO lists the taps and cells by role:

.. code-block:: text

   taps: role, net, driver, master, driver x y (um)
     CONFIG write select      net6314                              load_slew6314                      buf_6                         2158.1   156.4
     CONFIG read select       _00675_                              _17299_                            and2_4                        2152.1   161.8
     write data bit 31        net277                               input277                           buf_2                         2217.2   197.2
     read word bit 31         port_net_apb_prdata_31_8209          rebuffer3746                       inv_4                         2179.2   156.4
     ORDER                    u_regs.sticky_error\[0\]             u_regs.sticky_error\[0\]$_DFF_PP0_ sdfrtp_2                      1709.4   575.3
     SPREAD                   u_regs.sticky_error\[1\]             u_regs.sticky_error\[1\]$_DFF_PP0_ sdfrtp_2                      1650.9   569.8
     OVERRUN                  u_regs.sticky_error\[2\]             u_regs.sticky_error\[2\]$_DFF_PP0_ sdfrtp_2                      1668.0   567.1
     TURN                     u_regs.sticky_error\[3\]             u_regs.sticky_error\[3\]$_DFF_PP0_ sdfrtp_1                      1672.3   572.6
     MISMATCH                 u_regs.sticky_error\[4\]             u_regs.sticky_error\[4\]$_DFF_PP0_ sdfrtp_2                      1662.9   569.8
     first beat pending       u_align.beat_pending\[0\]            u_align.beat_pending\[0\]$_DFF_PP0_ sdfrtp_1                      1807.6   763.0
     second beat pending      u_align.beat_pending\[1\]            u_align.beat_pending\[1\]$_DFF_PP0_ sdfrtp_1                      1826.4   760.2
     APB reset                net2284                              rebuffer2284                       buf_4                         2046.1   466.5
     core reset (sync)        net7485                              rebuffer7657                       buf_4                         1662.4   754.8
     core reset (hold)        net7485                              rebuffer7657                       buf_4                         1662.4   754.8
   cells: role, spare, master, x y (um), farthest pin on the nets it joins (um, Manhattan)
     INTERLOCK                spare_1819_490_sdfrtp_3      sdfrtp_4    1825.7   488.2   566.4
     INTERLOCK load           spare_2116_186_mux2_0        mux2_2      2111.6   189.0   401.7
     INTERLOCK read-back      spare_2116_186_mux2_3        mux2_2      2119.9   186.3   412.7
     INTERLOCK out, first     spare_1955_422_inv_0         inv_2       1955.2   431.1   695.6
     INTERLOCK out, second    spare_1955_422_inv_1         inv_2       1949.2   428.4   412.7
     next value, first        spare_2198_295_inv_1         inv_2       2197.2   297.8   194.4
     next value, second       spare_2198_295_inv_0         inv_2       2199.0   295.1   566.4
     synchronizer 1           spare_1680_844_sdfrtp_0      sdfrtp_4    1678.5   850.0   695.6
     synchronizer 2           spare_1680_844_sdfrtp_1      sdfrtp_4    1677.2   844.6   107.0
     no ORDER, TURN           spare_1592_507_nor2_0        nor2_1      1594.1   510.0   230.2
     no ORDER, OVERRUN, TURN  spare_1592_507_nor2b_0       nor2b_1     1585.8   510.0   237.8
     no SPREAD, MISMATCH      spare_1592_507_a21oi_0       a21oi_1     1583.8   510.0   175.2
     any error                spare_1592_507_nand2_0       nand2_1     1587.7   510.0     3.9
     any error, first         spare_1592_507_inv_0         inv_2       1590.5   510.0   282.8
     any error, second        spare_1647_733_inv_3         inv_4       1647.5   735.8   282.8
     hold request             spare_1752_817_and3b_0       and3b_1     1759.7   820.1   196.6
     hold next                spare_1752_817_a21o_1        a21o_1      1762.7   817.4   120.8
     hold                     spare_1680_817_sdfrtp_1      sdfrtp_4    1679.5   817.4   109.7
     beat gate                spare_1752_844_and3b_0       and3b_1     1759.3   847.3   171.7
   cells: 19

The router ended with 0 violations and ``check_antennas`` with none, and a rerun of the ECO from the same database gave the same DEF byte for byte.

New paths
---------

``make revc-paths`` times each path that the change adds, in func mode on the final layout at each corner:

.. code-block:: text

   PATH read-back              slow    setup   2.948  apb_paddr[6] -> apb_prdata[31]
   PATH read-back              slow    hold    1.700  apb_pwrite -> apb_prdata[31]
   PATH read-word              slow    setup   3.757  apb_pwrite -> apb_prdata[31]
   PATH read-word              slow    hold    1.855  apb_paddr[10] -> apb_prdata[31]
   PATH interlock-load         slow    setup  17.046  apb_paddr[6] -> spare_1819_490_sdfrtp_3/D
   PATH interlock-load         slow    hold    2.031  apb_pwdata[31] -> spare_1819_490_sdfrtp_3/D
   PATH crossing               slow    setup  11.281  spare_1819_490_sdfrtp_3/Q -> spare_1680_844_sdfrtp_0/D
   PATH error-or               slow    setup   8.952  u_regs.sticky_error[3]$_DFF_PP0_/Q -> spare_1680_817_sdfrtp_1/D
   PATH error-or               slow    hold    1.239  u_align.beat_pending[0]$_DFF_PP0_/Q -> spare_1680_817_sdfrtp_1/D
   PATH decision-gate          slow    setup   7.464  spare_1680_817_sdfrtp_1/Q -> u_align.u_drive_gate.u_gate/GATE
   PATH decision-gate          slow    hold    2.041  u_align.beat_pending[1]$_DFF_PP0_/Q -> u_align.drive_gap$_DFF_PP0_/D
   PATH read-back              fast    setup   5.856  apb_paddr[6] -> apb_prdata[31]
   PATH read-back              fast    hold    0.543  apb_pwrite -> apb_prdata[31]
   PATH read-word              fast    setup   6.072  apb_pwrite -> apb_prdata[31]
   PATH read-word              fast    hold    0.575  apb_paddr[10] -> apb_prdata[31]
   PATH interlock-load         fast    setup  21.336  apb_paddr[6] -> spare_1819_490_sdfrtp_3/D
   PATH interlock-load         fast    hold    0.549  apb_pwdata[31] -> spare_1819_490_sdfrtp_3/D
   PATH crossing               fast    setup  12.731  spare_1819_490_sdfrtp_3/Q -> spare_1680_844_sdfrtp_0/D
   PATH error-or               fast    setup  11.762  u_regs.sticky_error[3]$_DFF_PP0_/Q -> spare_1680_817_sdfrtp_1/D
   PATH error-or               fast    hold    0.325  u_align.beat_pending[0]$_DFF_PP0_/Q -> spare_1680_817_sdfrtp_1/D
   PATH decision-gate          fast    setup  11.127  spare_1680_817_sdfrtp_1/Q -> u_align.u_drive_gate.u_gate/GATE
   PATH decision-gate          fast    hold    0.585  u_align.beat_pending[1]$_DFF_PP0_/Q -> u_align.drive_gap$_DFF_PP0_/D

Every new path meets its bound with margin at every corner.
The read-back's select path is the tightest of them, and it is not the block's worst output path, which stays revision B's flag mux into ``apb_prdata[11]`` (+2.806 ns in sign-off at ss).

Function
--------

The revision's RTL is revision B's patched RTL with ``eco/revc_rtl.patch``, and its bench is revision B's locked bench with ``eco/revc_bench.patch``, which adds an interlock model to the drive checker and exact checks at each decision edge.
The eight revision C cases (``tests/cases/revc_*``) come from the case generator, and ``make cases-check`` still regenerates every locked case byte for byte (108 files).
Sign-off's twelve runs are workload, errors, registers, core_reset, apb_reset and flags from revision B's list, with the interlock on where errors are set, and interlock_zero, interlock_delay, interlock_clear, interlock_toggle, interlock_resets and interlock_off.
The exact checks print what they compared, for example:

.. code-block:: text

   5465: error bit set from r + 0, expected held, drive_valid 0000
   7008: error bit set from r + 1, expected sent, drive_valid 1111
   4005: CLEAR acts in r - 1, expected sent, 1111, CLEAR seen to act there
   7133: error formed and CLEAR acts in r - 1, expected held
   CONFIG read in the first cycle after the core reset: 80000041, INTERLOCK kept
   interlock kept over the core reset, ORDER set: 3 releases held over 3 frames
   CONFIG read in the first cycle after the APB reset: 00000000, INTERLOCK cleared
   INTERLOCK cleared by the APB reset, ORDER set: 3 releases sent over 3 frames

``make revc-lockstep`` runs revision C against revision B in one simulation on all twelve of revision B's runs and compares every output port in every cycle.
It allows two differences by name, each counted: the read-back of CONFIG[31], and a whole frame that revision C holds after a write of ones to CONFIG's reserved bits with an error set.
All twelve runs pass, and the only difference counted is ``config_readback`` twice in ``test-registers``, since no run of revision B's list writes ones while an error is set.
``make revc-lockstep-bad`` builds a copy whose decision takes the interlock or an error and must fail, which it does on ``test-errors``:

.. code-block:: text

   LOCKSTEP FAIL: drive frame held at 38948.614 ns (cycle 2899) with INTERLOCK not written 1: drive_valid 0 in revision C, 1 in revision B

The twelve runs keep CONFIG writes 16 cycles clear of decisions and reset the core only in a decision cycle, so the remaining rows of the interface's table are checked by a directed harness of their own, ``make revc-edges`` (``eco/revc_edges.sv``, added after the first sign-off).
It places ``apb_pclk``'s edge E or the fall of ``apb_presetn`` half a ``clk`` period (or 0.1 ns, for the row that allows either value) before the wanted C1, and runs 29 cases in both simulators, for example:

.. code-block:: text

   pass CONFIG write of INTERLOCK 0 to 1, ORDER set: C1 begins r, 6.666 ns after E (r = 2524), expected sent, beats in r+3 to r+6, seen sent, beats in r+3 to r+6
   pass CONFIG write of INTERLOCK 0 to 1, ORDER set: C1 begins r-2, 6.666 ns after E (r = 4028), expected held, no beat, seen no beat
   pass APB reset with INTERLOCK 1, ORDER set: C1 begins r-1, 0.100 ns after the fall (r = 9574), expected sent whole or held, seen sent, beats in r+3 to r+6
   pass core reset with INTERLOCK 1, no error: rst_n falls in r+1 (r = 12116), expected lost, no beat, seen no beat
   pass core reset with INTERLOCK 1, no error: rst_n falls in r+5 (r = 14120), expected beats in r+3 to r+4 only, seen 2 beats
   29 cases, 0 failed, 0 harness errors
   EDGES PASS

``make revc-edges-bad`` shortens the synchronizer to one stage and must fail, which it does first on ``CONFIG write of INTERLOCK 0 to 1, ORDER set: C1 begins r ... expected sent, beats in r+3 to r+6, seen no beat``.
The harness's clocks have no delays, so in the row that allows either value the synchronizer always takes the new value, and a fault that adds a stage passes, since the interface allows a change to take effect as late as C3.

Checks of the layout
--------------------

* ``make equiv-revc``: the final netlist proved equal to the revision's RTL, with scan held off.
* ``make scan_sim_revc``: ``SCAN PASS 9 chains``, the base's chains with the four new flops in their places.
* ``make xcheck_revc``: ``XCHECK PASS`` on the revision's RTL and on its final netlist (1,969 ``clk`` samples, 655 ``apb_pclk`` samples, 24 drive beats).
* ``make revc-layer-xor`` against the base's GDS:

  .. code-block:: text

     33 layers through li1 and 19 above compared in 362 s
     changed above li1: mcon.drawing, met1.drawing, via.drawing, met2.drawing, via2.drawing, met3.drawing, via3.drawing, met4.drawing
     PASS every layer through li1 is equal

* ``make revc-layer-xor-bad`` moves one standard cell of revision C's GDS by a site and must fail, which it does on every layer of the cells (``FAIL through li1: nwell.label, ... li1.drawing, ...``).

Sign-off
--------

``signoff run signoff/cfb_revc.toml --record`` on the working build at c071748 (the ECO as kept) passed every check and wrote revision C's figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 113 s
   PASS  coverage     3 of 3 items passed, 533 s
   PASS  gatesim      24 of 24 items passed, 666 s
   PASS  mutants      2 of 2 items passed, 724 s
   PASS  crossings    11 of 11 items passed, 243 s
   PASS  frozen       7 of 7 items passed, 632 s
   PASS  lvs          10 of 10 items passed, 1899 s
   PASS  goals        7 of 7 items passed, 0 s
   figures: bench_lane_cycles=134 bench_drive_latency_cycles=161 synth_cells=17722 ... power_mw=80.388 period_ns=13.333 setup_slack_ns=1.9503 hold_slack_ns=0.079475
   SIGNOFF PASS cfb_revc: 30 passed; not applicable: rebuilt, levels, faults, record

* Coverage 99.383% of lines (644 of 648) and 98.876% of branches (264 of 267), the misses those of revision B (``cfb_cmul.v`` lines 188 to 191 and ``cfb_reset_sync.v`` line 24).
* Mutants 30 of 30 caught (1 proved equivalent) and 20 of 20 in control logic (1 set aside by rule).
  An earlier draw of the bench left one survivor, ``cfb_align.v`` line 116 stuck at 1 in the slot flags, which revision B's drops run catches; the interlock_off run was then built on the drops stimulus, and the design was not changed.
* Frozen: ports, clock tree, placement, base layers, pins, pin order and outline unchanged against the base's final DEF, with 0 cells added, removed, resized or moved.
* Crossings: the INTERLOCK flop binds to its own entry (``synchroniser/spare_1819_490_sdfrtp_3``) in every mode.

Worst slack per mode (sign-off):

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - mode
     - setup at ss
     - hold at ff
   * - func
     - +1.950 ns, ``u_lane[1].operand_w_q[9]`` to ``u_lane[1].u_cmul.m1_imag_sum[23]``
     - +0.079 ns, ``probe_data[10]`` to ``u_probe_rx.beat_data[10]``
   * - shift, capture
     - +3.782 ns, ``rst_n`` recovery at ``u_regs.leak_shift[3]``; +11.012 ns register to register (``u_regs.held_index[0]`` to ``u_regs.host_index[0]``)
     - +0.079 ns, the same path

Func setup is +4.952 ns at tt and +5.467 ns at ff, IR drop 0.28% (5.0 mV), power 80.388 mW at the workload, DRC 0, LVS clean, no antenna violation and 0 router violations.
Every figure equals revision B's within a few picoseconds, since the change adds 19 cells off the critical paths.

Open
----

* The decision-edge harness runs outside sign-off's twelve bench runs, which have no room left, and sees the row that allows either value only with the new value.
* Memory timing and power rest on the typical-only SRAM view, as for every configuration.
* The change used 19 of the spare plan's cells near its taps, so a third change of this kind would start from fewer free flops on ``clk`` (3 of 6 left) and mux2 cells (2 of 4 left).

Release 1.5
-----------

Release 1.5 is commit 2ca6293.
In a fresh clone of it with an empty build folder, ``make signoff SIGNOFF_FLAGS=--release`` took 137 minutes (8,239 s) with at most three sign-off runs at once.
It confirmed the frozen inputs (the base and revision B equal to 0903425, the compact derivative to 777847e, the speed grade to 5eb81f0, the low-power revision to c7f9d95, the two-lane derivative to f4a1258, each bad-input run failing as it must), rebuilt all seven layouts and their views, and ran every sign-off run as a release run:

.. code-block:: text

   SIGNOFF PASS cfb: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cfb_revb: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS cfb_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cfb_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cfb_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cfb_2lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cfb_revc: 31 passed; not applicable: rebuilt, levels, faults
   sign-off and the project checks passed

Each run's record check passed 17 of 17, so the six released configurations' figures and revision C's first record stand, and revision C's frozen check (7 of 7) and goals (7 of 7, 0 cells added, removed or moved) passed as release checks.
Every project check passed, revision C's among them: its equivalence proof, scan shift, four-state reset check, layer XOR and its bad copy, bench runs in the simulator, and the lockstep run with its bad input.
The final DEF files of the six released configurations equal those of release 1.4's build.
Revision C's final DEF equals that of the working build, on which its record was made.
Commits after 2ca6293 add the decision-edge harness (``make revc-edges``, run by CI and by ``make signoff`` from 4968cd3 on, so not by this run), the tools' table and documents.
CI passed 74 steps in 1,081 s on a fresh clone of 4968cd3 beside this run's sign-off phase, and in 808 s on a fresh clone of bfeddfe on its own.
