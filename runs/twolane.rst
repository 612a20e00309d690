Two-lane derivative
===================

The two-lane derivative ``cfb_2lane`` is the low-power revision's RTL with a top whose ``LANES`` default is 2, synthesized and laid out at 75 MHz in an outline of its own, 45% from its synthesized cell area at 3:2 (plan, section *Two-lane derivative*).
It has seven memories, two lanes of 16 bins and the low-power revision's memory and stage clock gates.
Its limits are the low-power revision's with a planned size of 25,600 cells and a die goal of 3,345,000 to 3,415,000 um².

.. image:: twolane_routed.png

Attempts
--------

Both layouts come from the same synthesis (12,713 cells, 2,283 flops, 131,784 um²), outline, memory rows, pins and spare plan, and were signed off whole on the working build.
Attempt 1 is the first layout, with the base scripts' clock tree as the low-power revision has it (``signoff run signoff/cfb_2lane.toml``, commit 46706b7 with the spare plan of 76a9011).
It passed every check but the record, which it could not compare before a first ``--record``.
Attempt 2 copies each lane stage gate once for every cluster of at most 20 of its flops before the tree is built (``twolane/cts_setup.tcl``), and is the kept layout (``signoff run signoff/cfb_2lane.toml --record`` at commit f3400c4, ``SIGNOFF PASS cfb_2lane: 29 passed``).

The cause was read at clock tree synthesis with ``make twolane-gate-balance``.
In attempt 1 each stage gate drove 64 to 168 flops through two levels of cluster buffers, and its flops ended 0.167 ns after the free flops on average at ss.
Moving each gate up one tree level instead was tried first on the same database and not routed: lane 0's gates overshot by up to 0.32 ns and the upper tree's extra loads pushed the latest free flop to 3.139 ns.
With a copy per cluster each copy takes a leaf buffer's place, and clusters of 40, 30 and 20 flops left 0.093, 0.007 and 0.025 ns with the latest sink at 2.805, 3.047 and 2.997 ns.
20 was kept for its balance at a moderate insertion.

================================  ==============  ==============
figure                            attempt 1       attempt 2
================================  ==============  ==============
stage gates (and copies)          10              64
gated less free flops, mean, ss   +0.167 ns       +0.025 ns
func setup, ss, global route      +1.804 ns       +2.125 ns
global-route overflow             1 track         0
func setup, ss, sign-off          +1.850 ns       +2.218 ns
hold, ff, sign-off                +0.084 ns       +0.078 ns
latest flop / memory pin, ss      2.918 / 2.768   3.020 / 2.838
skew at the flops, ss             0.415 ns        0.454 ns
power                             42.328 mW       43.499 mW
clock network power               4.326 mW        4.943 mW
combinational power               6.857 mW        7.357 mW
wire                              960.0 mm        971.5 mm
================================  ==============  ==============

The copies cost 1.17 mW, in the clock network and in the gates themselves, and 0.1 ns of insertion, against 0.37 ns of func setup at ss and a balanced tree.

Derivative against the low-power revision
-----------------------------------------

The low-power revision's figures are those of its release 1.3 run, the derivative's those of attempt 2.
The memories' power rests on their typical view, so the power figures are estimates.

================================  ======================  ======================
figure                            cfb_lp                  cfb_2lane
================================  ======================  ======================
power                             53.293 mW               43.499 mW
memories at 3 mW each             30.0 mW                 21.0 mW
memories' Liberty power           4.444 mW                4.335 mW
clock network                     5.039 mW                4.943 mW
sequential                        6.247 mW                5.864 mW
combinational                     7.564 mW                7.357 mW
lanes' stage registers            3.042 mW (1,284)        2.987 mW (856)
func setup, ss                    +0.906 ns               +2.218 ns
shift and capture, ss             +3.136 ns (recovery)    +3.130 ns (recovery)
hold, ff, every mode              +0.073 ns               +0.078 ns
latest flop / memory pin, ss      3.413 / 3.286 ns        3.020 / 2.838 ns
latest flop / memory pin, tt      1.885 / 1.800 ns        1.654 / 1.555 ns
latest flop / memory pin, ff      1.265 / 1.201 ns        1.109 / 1.043 ns
skew at the flops, ss             0.380 ns                0.454 ns
synthesized cells, flops          17,788, 2,898           12,713, 2,283
placed utilization                47.3%                   47.3%
die                               4,781,906 um²           3,380,102 um²
global-route overflow             3 tracks                0
wire                              1,535.6 mm              971.5 mm
IR drop, VDD / VSS                0.17% / 0.15%           0.14% / 0.13%
spares                            2.14%, 99 clusters      1.99%, 84 clusters
worst site to a cluster           141.8 um                140.8 um
scan chains                       8 x 349 + 134           7 x 272, 271 + 134
lane_cycles, drive latency        134, 161 cycles         194, 221 cycles
================================  ======================  ======================

The memories carry most of the saving: three fewer memories at the specification's 3 mW.
The cells save little, because both lane counts issue the same 384 passes a frame and a two-lane lane idles in only 13 cycles of 208, so its stage gates stay open in 94% of the cycles.
Each state memory's port 0 is selected in 57.2% of the workload, each coefficient memory in 31.1% and the alignment memory in 3.7%, and port 1 never.
The worst func path at ss runs from the sequencer's remodulation delay to lane 0's partial sum (``u_bin_seq.remod_first_delay[3]`` to ``u_lane[0].partial_i[21]``), and the worst check in shift and capture is the recovery of ``rst_n`` at ``u_regs.leak_shift[2]`` under its one-period bound.
The drive latency of a frame that waits behind a busy lane is at most 400 cycles by the model (its test *worst wait*); the bench's figure, 221 cycles, is that of the workload, in which no frame waits.

Function and checks
-------------------

* The locked bench with revision B's patch passes all its runs on the derivative's RTL (the two-lane cases named with ``+case=``) in Verilator with assertions and in the simulator, and in sign-off on the netlists; the workload reads ID 0x43464220 and prints ``FIGURE lane_cycles 194``.
* ``make twolane-lockstep`` runs the derivative and revision B at two lanes side by side on every run and compares every output and memory access; it fails on a late state write (``make twolane-lockstep-bad``).
* ``make cases-check`` regenerates the 54 locked three-lane case files and the 30 two-lane files byte for byte, and fails on a changed locked case (``make cases-check-bad``).
* Synthesized, placed and final netlists are proved equal to the derivative's RTL, the final one with the 54 gate copies.
* ``SCAN PASS`` on all nine chains of the final netlist, ``XCHECK PASS`` on the RTL and the final netlist, and the link reset spread at ss is 0.143 ns against the skew bench's 0.7 ns.
* The floorplan check passes on the placed and on the routed DEF (every stage gate copy has an ``a21oi`` within 150 um), and fails on a twice-cell netlist and on the alignment memory moved into the band.

Sign-off's mutant draw on the derivative's twelve runs left one survivor: bit 2 of the doubled multiple in one partial-product row of lane 0's imaginary product stuck at 0 (``cfb_cmul.v`` line 55), 29 of 30 caught with one more proved equivalent, against at least 85%.
The fault moves a product by one unit in the last place in a few of its operands, which the twelve runs leave below their rounding.
Sign-off allows at most twelve bench runs, so no run was added.
The better test is the lane multiplier's unit check with its 300,000 random pairs: ``make twolane-cmul-survivor`` plants the fault in each of the sixteen imaginary rows in turn, and the unit check fails on every one (3 mismatches in row 0, the least significant, up to 40,148 in row 15).
The bench runs alone still miss it, which is listed in the README.

Release 1.4
-----------

Release 1.4 is commit f4a1258.
In a fresh clone of it with an empty build folder, ``make signoff SIGNOFF_FLAGS=--release`` took 108 minutes (6,463 s) with at most three sign-off runs at once.
It confirmed the frozen inputs (the base and revision B equal to 0903425, the compact derivative to 777847e, the speed grade to 5eb81f0, the low-power revision to c7f9d95, each bad-input run failing as it must), rebuilt all six layouts and their views, and ran every sign-off run as a release run:

.. code-block:: text

   SIGNOFF PASS cfb: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cfb_revb: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS cfb_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cfb_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cfb_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cfb_2lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

Each run's record check passed 17 of 17, so the five released configurations' figures and the derivative's first record stand, and the goals passed (``die_area_um2`` 3,380,102 um² and ``power_mw`` 43.499 for the derivative).
Every project check passed but one, so the recipe ended with ``failed: twolane-power-breakdown-bad``.
That check reads the low-power revision's sign-off report, which the run had not yet written when the check's turn came.
It passed when run by hand on the same build after the runs had ended, and ``make signoff`` now runs the checks that read sign-off reports after every run has ended.
The derivative's final DEF equals that of the working build, and the other five equal those of release 1.3's build.
The derivative's figures in the tables above are those of this run too, since its layout is the same: its mutant draw again left the one survivor in the lane multiplier.

The fix was checked by a second whole run: plain ``make signoff`` in a fresh clone of 577fa62 with an empty build folder ended with ``sign-off and the project checks passed`` in 100 minutes (5,981 s), with ``SIGNOFF PASS`` and 17 of 17 record items for all six configurations (cfb 30, cfb_revb 31, cfb_compact 30, cfb_fast 30, cfb_lp 30, cfb_2lane 30 passed).
Commits after 577fa62 change only documents.
