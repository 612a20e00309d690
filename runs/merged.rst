Merged-memory derivative
========================

The merged-memory derivative ``cfb_merged`` is revision B's function at three lanes with each lane's state I, state Q and both coefficient banks in one memory, read through both ports (plan, section *Merged-memory derivative*).
It has four memories instead of ten, and an outline of its own at 45% of its synthesized cell and macro area at 3:2.
Its limits are the base's with a cell limit of 42,000 and a die goal of 2,200,000 to 2,500,000 um².

.. image:: merged_routed.png

The layout comes from the first synthesis of the derivative's RTL (22,859 cells, 4,481 flops, 244,547 um² of cells and 762,850 um² of macros) at commit e2852d5, and the sign-off figures below from ``signoff run signoff/cfb_merged.toml --record`` on the layout of commit e0d7e4d (``SIGNOFF PASS cfb_merged: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``).

Floorplan
---------

A lane memory uses both ports, so it has pins on all four edges: port 0's data, read data, mask and clock on the south long edge and its address on the west short edge, port 1's read data and clock on the north long edge, and port 1's address on the east short edge and both long edges.
No lane memory can stand against the die edge, and each needs a 60 um channel on every edge.
Three of them with their channels need about 1,800 um, the core's whole width, so the four memories stand in two rows of two.

We turned every lane memory's port 1 toward the band between the rows, where the staging buffers, the lane datapaths and the shared schedule meet, and its port 0 toward the outer strip.
Lane 1 is turned end for end (R180), so that the port 1 address sides of all three lane memories face the central column, from which the schedule drives the same read-ahead address into all three.
The alignment memory stands in the south-east with port 0 facing the band, beside the drive pins.
No memory is rotated by 90 degrees, so the base's grid reaches each memory's supply pins unchanged.

==================  ===========  ===================================
memory              orientation  place, um
==================  ===========  ===================================
lane 0              MX           216.2, 769.4 to 696.0, 1,166.9
lane 1              R180         1,198.8, 769.4 to 1,678.5, 1,166.9
lane 2              R0           216.2, 86.3 to 696.0, 483.8
alignment           MX           1,198.8, 86.3 to 1,678.5, 483.8
==================  ===========  ===================================

The die is 1,864.74 x 1,253.92 um (2,338,235 um²), 3,984 sites by 449 rows with the base's margins.
The columns are 200 um (west), 503 um (central) and 170 um (east), the band between the rows is 286 um, and the outer strips 70 um.
Soft blockages hold the 60 um channels beside the memories' short edges, where the address pins are.
The probe pins are on the west edge at the band's middle (y 626.6 um), the drive pins on the east edge beside the alignment memory (about y 285 um), and the APB, ``clk``, ``rst_n`` and scan pins on the south edge in the central column (x 800 to 1,095 um), 102.8 um from the register file's flops.

The placed layout of the kept arrangement:

.. image:: merged_placed.png

Four arrangements were taken to global route (``make merged-judge``, folders ``build/merged/judge-a`` to ``judge-d``):

=========  ===================================  =====================  ================  ==========  ===========
variant    change                               overflow, total (H/V)  func setup, ss    hold, ff    wire
=========  ===================================  =====================  ================  ==========  ===========
A          100 um outer strips, density 0.50    70 (5 / 3)             +1.689 ns         +0.102 ns   2,131.5 mm
B          70 um outer strips, density 0.50     11 (3 / 1)             +2.270 ns         +0.082 ns   2,112.7 mm
C          B with port 0 facing the band        33 (3 / 2)             not judged        not judged  2,066.5 mm
D (kept)   B with placement density 0.40        0                      +2.254 ns         +0.097 ns   2,264.8 mm
=========  ===================================  =====================  ================  ==========  ===========

The overflow of A to C was horizontal, at the corners where the band meets the central column beside the west memories, and the lower placement density of D spread those cells.

Results
-------

======================================  ===================================================================
figure                                  cfb_merged
======================================  ===================================================================
synthesized cells, flops                22,859, 4,481 (limit 42,000)
placed cells, utilization               29,581, 50.0% (45.0% from the synthesized area)
die                                     2,338,235 um² (goal 2,200,000 to 2,500,000)
func setup, ss / tt / ff                +2.256 / +4.813 / +5.174 ns
shift and capture setup, ss             +4.655 ns (``rst_n`` recovery at ``u_align.previous_count[0]``)
hold, ff, every mode                    +0.092 ns (``scan_in[8]`` to ``u_regs.read_result[2]``)
worst func path, ss                     ``u_lane[1].operand_w_q[14]`` to ``u_lane[1].u_cmul.m1_imag_sum[15]``
clock latest flop / memory pin, ss      3.039 / 2.857 ns (lane 0 ``clk1``), skew 0.281 ns, cap 3.5 ns
clock latest flop / memory pin, tt      1.663 / 1.591 ns
clock latest flop / memory pin, ff      1.114 / 1.073 ns
clock slew at tt                        130.6 ps (limit 150 ps)
power                                   55.598 mW, of which 23.566 mW the memories
IR drop                                 0.155% (2.79 mV)
spares                                  82 clusters, 4,821 um², 1.97% of the synthesized cell area
worst site to a cluster                 140.5 um
scan chains                             8 chains of 550 or 551 flops on ``clk``, 146 on ``apb_pclk``
wire                                    1,664.0 mm, 0 router violations, no antenna violation
DRC, LVS                                0, clean
lane_cycles, drive latency              134, 161 cycles (revision B's)
coverage, lines / branches              99.44% / 98.99%
mutants                                 29 of 30 caught, control mutants 100%
======================================  ===================================================================

The worst func path is the base's multiplier stage, so the merged memories add no critical path.
The memories' paths at ss and ff (``make merged-memory-paths``):

=================================  ==========  ==========
path                               setup, ss   hold, ff
=================================  ==========  ==========
port 0 inputs                      +4.792 ns   +0.281 ns
port 1 address                     +8.155 ns   +0.437 ns
port 0 read data to its register   +3.865 ns   +6.949 ns
port 1 read data to its register   +4.548 ns   +6.878 ns
port 1 register into staging       +8.722 ns   +0.226 ns
staging head into stage L          +3.176 ns   +0.229 ns
stage L into stage A               +3.059 ns   +0.207 ns
=================================  ==========  ==========

Port 1's read data are captured half a period after the macro's clock edge, as port 0's are, and keep about 4.5 ns of slack at ss.

Power
-----

Sign-off's power check gives 55.598 mW at tt in func (``make merged-power-breakdown`` on the run).
Each memory carries its Liberty power (2.886 to 2.894 mW) and the specification's 3 mW, 23.566 mW for the four.
The lane memories' port 1 is selected in 62.6% of the workload and port 0 in 34.1 to 37.5%.
The staging buffers' 768 flops take 2.59 mW, the largest new item.
The plan estimated about 55 mW, and revision B measured 80.387 mW with ten memories.

Function
--------

* The locked bench with revision B's patch runs its twelve runs on the base's cases in Verilator with assertions and in the simulator (``make merged-bench``), and in sign-off on the RTL and the netlists. Every run ends on BENCH PASS with no collision, queue or staging assertion.
* ``make merged-lockstep`` runs the derivative and revision B side by side on the twelve runs and compares every output port in every cycle: no difference. The write queue reached its depth of six in six of the runs. ``make merged-lockstep-bad`` stops on ``drive_data`` in ``test=registers`` for a queue that loses a word to a register access.
* ``make merged-collision-bad`` shows the wrapper's assertion stopping the workload run in both simulators on a read-ahead of the current group ("memory collision: port 1 reads address 65 while port 0 writes it").
* ``make merged-directed`` runs fourteen directed cases in both simulators, each against revision B at every output port: all pass. Register requests reached the lane in all 15 cycles of a group, and the queue's greatest count was six, the specification's depth. ``make merged-directed-bad`` fails on the three core resets in a group for a copy whose sweep leaves the staging buffer uncleared.
* Sign-off's mutant draw left one survivor, the sweep's clear of lane 0's second I staging entry moved to its head entry. The bench's runs start from all ones, which the leak turns into zero, so the entry's stale word never reaches the ports there. ``make merged-staging-survivor`` makes the same change in the RTL and the directed core resets catch it.
* ``make merged-proof`` proves the memory schedule formally in five tasks (about 3.5 minutes): the frame invariants, the write queue within six words, no port 1 read of a word that port 0 writes or still holds, the staging buffer in range, and that every word stage L takes is the word of the bin that the demodulation issue named. The probe inputs and the register requests are free but for one rule, that a request cut by a link reset stays low for four cycles. ``make merged-proof-bad`` fails on a five-word queue ("failed assertion ... u_lane.u_memory.queue_in_range at cfb_lane_mem.v:127.5-128.71 step 272").
* The synthesized, placed and final netlists are proved equal to the derivative's RTL, scan shift passes on all nine chains and the four-state reset check passes on the RTL and the final netlist.

Release 1.6
-----------

Release 1.6 is commit b97dfea.
In a fresh clone of it with an empty build folder (``build`` a link to an empty cache folder), ``make signoff SIGNOFF_FLAGS=--release`` ran from 06:24 to 08:37, 133 minutes (7,971 s), with at most three sign-off runs at once and CI's runs beside it for part of the time.
It confirmed the frozen inputs of releases 1.0 to 1.5, rebuilt all eight configurations with their hand-off views, ran every project check (the derivative's floorplan, equivalence, clock insertion, reset spread, scan, reset X, memory path, bench, lockstep, collision, directed and survivor checks among them) and ended with ``sign-off and the project checks passed``.
The memory schedule's proof was added after the release commit (960db44) and is not in this run; it is in the run from 9258307 below.

The derivative's verdict lines:

.. code-block:: text

   signoff 1.6d: cfb_merged (block, sky130hd); logs in /var/cache/cfb-rel16/signoff-merged
   PASS  slack        66 of 66 items passed, 173 s
   PASS  mutants      2 of 2 items passed, 303 s
   PASS  power        4 of 4 items passed, 342 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cfb_merged: 30 passed; not applicable: frozen, rebuilt, levels, faults

The other seven gave ``SIGNOFF PASS`` with ``--release``, each with ``record 17 of 17``: ``cfb`` 30, ``cfb_revb`` 31, ``cfb_compact`` 30, ``cfb_fast`` 30, ``cfb_lp`` 30, ``cfb_2lane`` 30 and ``cfb_revc`` 31 passed.
The seven released final DEF files equal release 1.5's but for their date lines, and the derivative's equals that of its record run, so the figures above stand for the release.

CI (``make ci``) passed 91 steps in 1,140 s on a fresh clone of 41c28e8 with an empty home folder and no other work on the machine; its longest group is the derivative's lockstep check with its bad inputs, 1,088 s.
Beside the release run it had passed 89 steps in 1,302 s on b97dfea.

``make signoff`` (without the release flag) ran again from a fresh clone of 9258307 with an empty build folder and no other work on the machine, 11:52 to 13:43 on 2026-12-22, 112 minutes (6,705 s).
All eight configurations gave ``SIGNOFF PASS`` (``cfb_merged``: 30 passed), the memory schedule's proof passed its five tasks (frame 3 s, queue 39 s, staging 39 s, collision 51 s, order 173 s) and failed on its five-word queue as it must, and the run ended with ``sign-off and the project checks passed``.
Without the release flag it does not compare the records, so it stands for the proof's place in ``make signoff`` and for the time, not for the release.

Open
----

* The memories' timing and power rest on the macro's typical view, as for the other configurations.
* Clock slew at tt (130.6 ps against 150 ps) and insertion at ss (3.039 ns against 3.5 ns) have the least margin of the layout's figures.
* Arrangement C was dropped at global route for its overflow and its timing was never judged.
