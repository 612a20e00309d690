Lindesberg-CFB design plan
==========================

The block is the comb feedback processor of the LLRF controller for one four-cavity station.
It takes the turn-locked baseband IQ probe stream from the down-converter on its west side, filters each cavity with 32 harmonic bins and sends the drive correction to the cavity loop on its east side.
Each bin demodulates the probe at its harmonic, integrates the result in a leaky recursive integrator, corrects gain and phase with a programmable coefficient and remodulates.
The remodulated bins of a cavity are summed, saturated to 16-bit I/Q and delayed so that probe to drive totals one turn.

The revolution frequency is 11.245 kHz and a turn has 32 samples, so a frame (one sample of each of the four cavities) arrives every 208.4 cycles of the 75 MHz core clock.
Bin b works at harmonic b, and the twiddle for sample n of bin b is exp(j2πbn/32).
The ports, the arithmetic, the registers and the cycle timing seen at the ports are specified in *Lindesberg-CFB ports and registers*, and are not repeated here.

We build on sky130 with the sky130_fd_sc_hd cells.
Every memory is a sky130_sram_1kbyte_1rw1r_32x256_8 (479.78 x 397.5 um, 0.191 mm²), which has only a typical Liberty view and gives read data after the falling edge.
The block is laid out flat as one level, ``cfb``.
The lanes share the sequencer, the frame buffers and the clock, and hardening them would add views and budgets for no gain.

Units
-----

============================  =====================================  ==============================================================
unit                          module                                 function
============================  =====================================  ==============================================================
top                           ``cfb``                                instances and wiring
probe receiver                ``cfb_probe_rx``                       frame assembly, double frame buffer, sample index, stream errors
bin sequencer                 ``cfb_bin_seq``                        issue schedule for all lanes in lockstep
rotator lane (x LANES)        ``cfb_lane``                           operand select, multiplier, integrator, state and coefficient memories, partial sums
complex multiplier            ``cfb_cmul``                           16x18 complex product in two pipeline stages
twiddle table                 ``cfb_twiddle``                        32 entries, Q2.14
harmonic sum                  ``cfb_harm_sum``                       adds the lane partial sums of a cavity, saturates to 16-bit I/Q
alignment delay               ``cfb_align``                          delay memory, pointers, drive stream
register file                 ``cfb_regs``                           APB slave on ``apb_pclk``, configuration, status, memory window
crossings                     ``cfb_sync``, ``cfb_handshake``,       two-flop synchronizer, toggle request and acknowledge,
                              ``cfb_reset_sync``                     reset synchronizer
wrappers                      ``cfb_sram``, ``cfb_clock_gate``       SRAM macro (port 0 only), sdlclkp_4 clock gate
============================  =====================================  ==============================================================

The sizing parameter is ``LANES`` on ``cfb``, allowed from 2 to 3 and set to 3.
Bin b belongs to lane b mod LANES, which gives 11, 11 and 10 bins to the three lanes (16 a lane at two lanes).
Each lane brings three memories, so the block holds 3 x LANES + 1 macros, 10 at three lanes (7 at two).

LANES takes the value whose synthesized netlist is nearer the planned 35,000 cells.
The first synthesis counted 12,479 cells at two lanes and 17,494 at three, so LANES is 3.
The design at its sizing parameter is therefore about 17,500 synthesized cells (180,119 um² of cells, 2,847 registers), not 35,000.
The fixes of the second design reading (dropped-frame counting and the reset-skew changes) brought it to 17,873 cells and 2,868 registers.
Keeping the status clear as a net of its own for revision B gave a new synthesis of 17,609 cells (sign-off's count) and the same 2,868 registers.
It is neither padded nor cut to meet the planned figure.

Lane pipeline and schedule
--------------------------

The multiplier loop has five registers.
A pass issued in cycle c is selected again by the issue mux in cycle c + 5, so five bins in flight keep the multiplier busy.

=====  ========================================================================================
stage  work
=====  ========================================================================================
I      operand select (probe sample, integrator output or corrected value, with the conjugate twiddle, coefficient or twiddle)
M1     Booth partial products of the four real products, reduced to carry-save form for the real and imaginary sums
M2     carry-propagate add, rounding to the 18-bit data format
A      demodulation pass: integrator update and state write data. Other passes hold
R      return to stage I. Remodulation pass: add into the lane partial sum of the cavity
=====  ========================================================================================

The sequencer issues groups of five bins.
A group issues five demodulations, then five corrections, then five remodulations, so it takes 15 cycles.
Bins are taken cavity by cavity.
At three lanes a lane has at most 4 x 11 = 44 bin updates a frame, which is 9 groups and 9 x 15 = 135 issue cycles of the 208 available.
At two lanes it would have 64 updates, 13 groups (the last one holds four bins) and 195 cycles.

Every memory is accessed on port 0 only, and each access has a fixed slot in the group:

* The state memories are read at the demodulation issue (cycles 0 to 4 of the group) and written with the new state at the correction issue (cycles 5 to 9).
  Only one pass issues per cycle, so a state port never sees a read and a write in the same cycle.
* The coefficient memory is read from the active bank two cycles before the correction issue (cycles 3 to 7).
  The other 10 cycles of every 15 are free, and register file accesses to the coefficient memory take one of them.
* SRAM read data are registered inside ``cfb_sram`` before any logic, because they are valid only in the second half of the cycle.
  Data addressed in cycle t are therefore used in cycle t + 2.

The bench figure lane_cycles must not exceed 195.
At D = 0 the probe-to-drive latency is 149 to 161 cycles at three lanes (209 to 221 at two), against the limit of 416.
The formula is given in *Lindesberg-CFB ports and registers*, section "Lanes and drive stream".

Memories
--------

=====================  ====================================================================  ==========================
instance               content                                                               words used of 256
=====================  ====================================================================  ==========================
``u_lane*.u_state_i``  integrator state, I part, 32 bits                                     4 cavities x bins of the lane (44 at most)
``u_lane*.u_state_q``  integrator state, Q part, 32 bits                                     as above
``u_lane*.u_coef``     correction coefficient, I in [31:16], Q in [15:0], Q2.14, two banks   2 x 4 x bins (88 at most)
``u_align.u_delay``    drive sample, I in [31:16], Q in [15:0]                               64 frames x 4 cavities (256)
=====================  ====================================================================  ==========================

The 256-word macro is the smallest 32-bit memory in the kit, so a state memory uses at most 44 of its words and a coefficient memory 88.
Memory contents are random at power-up.
After a core reset the lanes write zero to every word of the state memories and to both coefficient banks (256 cycles), and the alignment delay marks all its slots empty, before the first frame is taken.
A comb that has not been loaded therefore drives zero, whichever bank the first apply selects.

Clocks, resets and modes
------------------------

==========  ============  =========  =================  ======================  ==========================================
SDC clock   port          func       shift, capture     setup / hold unc.       reaches
==========  ============  =========  =================  ======================  ==========================================
core_clk    ``clk``       13.333 ns  50 ns              0.40 / 0.05 ns          everything but the register file, all macros
apb_clk     ``apb_pclk``  40 ns      50 ns              0.8 / 0.05 ns           register file, APB side of the crossings
==========  ============  =========  =================  ======================  ==========================================

The two clocks are asynchronous in every mode.

=======  =============  ===========
mode     ``scan_mode``  ``scan_en``
=======  =============  ===========
func     0              0
shift    1              1
capture  1              0
=======  =============  ===========

``rst_n`` resets the core domain and ``apb_presetn`` the APB domain.
Both are asserted asynchronously and released through a ``cfb_reset_sync`` in their own domain, which ``scan_mode`` bypasses.
Both ends of every toggle pair (memory access, apply, status clear) are reset by either reset.
The core end has its own synchronizer (``u_core_link_reset``, from ``rst_n & apb_presetn``).
The APB end takes the register file's synchronized reset ANDed with ``rst_n`` synchronized to ``apb_pclk`` (``u_apb_link_reset``), so after an APB reset alone it leaves reset with the register file, and an access that ends on the edge after the register file's release finds the link ready.
When ``rst_n`` rises last, it leaves on the second ``apb_pclk`` edge after that rise, within the memory sweep, in which core requests are refused.
A reset of one domain alone therefore never invents or replays a request, and an access in flight ends with PSLVERR.
Because a reset reaches the flops of one end at slightly different times, nothing in another reset domain takes its state from a decode of several toggle flops.
The register file reads busy and done from flops of the link reset, and in the core only ``accepted`` and the lane requests take the link reset, while the captured request fields have none, so a skewed reset can cancel an action but never change one.
This needs the reset to reach every flop of one end within one period of its clock (13.3 ns in the core, 40 ns at the APB end).
The reset nets are buffer trees whose release is timed to the clock by the recovery checks, and the assertion takes the same buffers.
The active bank and a pending apply are core state that the register file reads through synchronizers, so they stay true across an APB reset.

A flop that a link reset clears can also reach the flops of another reset domain on different edges, since its fall is asynchronous to their clock.
Each such flop is therefore read by one flop of another domain, or by several only where every mix of their outcomes is one that an unskewed reset gives:

* ``busy_held`` is read by ``result_ready`` and by the read result's clock gate. ``result_error`` is set when a request starts, and only the acknowledgement (``done_held``, its one reader) overwrites it, so an access that the reset cuts ends with PSLVERR on whichever edge each reader sees the fall.
* ``accepted`` and ``host_request`` are read in the core reset domain by ``apply_pending`` and ``clear_taken``, and by each lane's host port, whose mixed outcomes all leave the lane idle once the request has gone.
  ``clear_taken`` is a flop of the core reset on the falling edge of ``clk``. It takes ``accepted`` and the captured op in the middle of cycle K, and the sticky errors and revision B's flags take a CLEAR from it alone, so one CLEAR acts on all of them at the end of K or on none.
  A link reset that reaches ``accepted`` before that edge cancels the CLEAR, and one that comes after it lets the CLEAR act.
  With both toggles at 1, a link reset that reaches one of them before a clock edge and the other after it decodes an arrival at that edge, but it clears ``accepted`` again within its spread, long before the falling edge, so no CLEAR follows.
  ``clear_taken`` stays off the scan chains: at a chain's front, the only place where a falling-edge flop holds a bit of its own, its scan input would be a path of half a period from ``scan_in``, which the port budget of 40% of the period cannot meet in func mode.
* The capture and pending clock gates take the arrival decode (``arrive``) and load fields that have no reset, so an arrival that a skewed link reset decodes loads them again: the captured fields with the last request's op, index and data, ``pending_at_arrival`` with the current pending apply, and the pending configuration with CONFIG when no apply is pending.
  Only the act of a later arrival reads these fields, and that arrival loads them anew, so no outcome changes.

The core's refusal ``result_refused``, which the register file reads together with ``done_held`` of the APB end, has no reset.
It is written whenever a request acts, before the acknowledgement that carries it can leave, so a link reset that reaches the two ends on different edges cannot turn a refusal into a completed access.

The reset-skew check (``make reset_skew``) forces the flops below in every split, some before a clock edge and the rest after it, at every edge of an access.
Its window between the two groups is twice ``SKEW_NS`` in ``tb/cfb_reset_skew_tb.sv``, 0.7 ns, and must hold the routed spread of the link reset at these flops, which ``make reset_spread`` measures at ss, tt and ff (0.459 ns at ss and 0.169 ns at ff with the derates in the closure layout, and 0.646 ns at ss in the first lattice layout).
A flop that later takes a link reset must be added to the bench's lists and to this table.
The link reset check (``make link_reset``, ``tb/cfb_link_reset_tb.sv``) covers the readers: it holds ``result_ready`` or ``result_error`` one edge behind while ``busy_held`` takes a core reset under a waiting read, lowers the core end's link reset 0.35 ns before the edge after a refused write's acknowledgement and the APB end's 0.35 ns after it, compares STATUS after an APB reset 0.3 ns before and after a CLEAR's act edge, requires an APB reset 0.3 ns before the falling edge in the CLEAR's cycle K to keep every error and one 0.3 ns after it to clear every one, lowers ``acknowledge_toggle`` or the request synchronizer's second stage 0.35 ns before a clock edge and the other core-end flops 0.35 ns after it in an APB reset alone with both toggles at 1, which must keep every error (and on revision B's RTL, ``make link_reset_revb``, every flag), and lets each APB synchronizer that takes part in an APB reset resolve one edge late.

====  ===============================================================================================================================  ========  ========================================
end   flops (RTL names)                                                                                                                clock     reset
====  ===============================================================================================================================  ========  ========================================
APB   ``u_regs.u_link.request_toggle``, ``acknowledge_seen``, ``busy_held``, ``done_held``, ``u_acknowledge_sync.stage1``, ``stage2``  apb_pclk  ``u_apb_reset`` and ``u_apb_link_reset``
core  ``u_regs.u_link.u_request_sync.stage1``, ``stage2``, ``acknowledge_toggle``, ``u_regs.accepted``, ``host_request[2:0]``          clk       link reset of ``u_core_link_reset``
====  ===============================================================================================================================  ========  ========================================

The core checks each coefficient write when it serves it and refuses a write to the active bank or during a pending apply.
After a core reset the receiver takes frames only from the first beat with a turn marker, where the sample index is 0.
Every frame that the receiver starts counts for the sample index and the alignment slot, also when a stream error drops it, so a dropped frame leaves the rest of the turn at its own phase and the drive at its own delay.
The receiver tells the alignment delay whether each counted frame was taken or dropped, and the slot's flag follows the frame last counted in it: a taken frame marks it and a dropped one empties it.
A release therefore sends the sums of the frame that the slot belongs to or nothing, also when frame f + 64 is counted before frame f's release, since a taken frame has run the lanes before any release reads its slot.
The full behaviour of each reset is given in *Lindesberg-CFB ports and registers*, section "Resets".

Timing budgets
--------------

Timing is budgeted at ss, 1.60 V, 100 C, from sky130_fd_sc_hd__ss_100C_1v60.lib.
Cell figures below are read from its tables at an input slew of 0.2236 ns (index_1 point 4) and the load of index_2 point 4, unless a load is given.
Where rise and fall differ we take the larger.

Flop figures for the reset scan flop sdfrtp_1 (the common register after scan insertion):

* clock-to-Q 0.833 ns (fall, rise 0.782) at 0.2236 ns clock slew and 13.96 fF (table point [4][4]),
* setup of D 0.685 ns (fall constraint, rise 0.310) at 0.2236 ns on both clock and data, interpolated in the 3 x 3 table between the 0.01 and 2.5 ns points.

The stage budget subtracts the uncertainty, the 5% derate on the clock path that is not common to launch and capture (late on the launch branch and early on the capture branch) and the setup, and divides what remains by the 5% data derate.
The clock tree as estimated below has 2.81 ns of insertion, of which 0.94 ns (pin to root output) is common to every pair of flops, so the rest is 1.88 ns.

.. code-block:: text

   13.333 - 0.400 - 2 x 0.05 x 1.88 - 0.685 = 12.060 ns
   12.060 / 1.05 - 0.833 (clock-to-Q)    = 10.65 ns of logic a stage

Logic figures used in the estimates:

=========================  ==================  =======
arc                        delay               load
=========================  ==================  =======
fa_1 A, B, CIN to SUM      1.171 to 1.266 ns   13.0 fF
fa_2 A, CIN to SUM         1.033 to 1.136 ns   17.6 fF
fa_1 A, CIN to COUT        1.005 to 1.121 ns   13.1 fF
mux2_1 A0, A1, S to X      0.822 to 0.883 ns   13.6 fF
a21o_1 A1 to X             0.438 ns            13.8 fF
xor2_1 A to X              0.429 ns            9.0 fF
nand2_1 A to Y             0.277 ns            12.6 fF
buf_4 A to X               0.361 ns            24.4 fF
=========================  ==================  =======

=================================  ================================================================  ==============  ========  ===========
path                               estimate at ss                                                    total           budget    placed slack
=================================  ================================================================  ==============  ========  ===========
M1                                 Booth encode (xor2, nand2) 0.71, select buffer 0.45, select and   8.7 to 10.1 ns  10.65 ns  +1.33 ns
                                   negate (mux2, xor2) 1.31, six full-adder levels 6.2 to 7.6
M2                                 propagate and generate 0.43, six prefix levels 2.64, sum 0.43,    5.7 ns          10.65 ns  +1.85 ns
                                   overflow detect 0.84, clamp select and mux 1.33
A                                  leak shifter (four mux2 levels, select buffer) 3.81, one          9.0 ns          10.65 ns  +1.46 ns
                                   full-adder level 1.27, 32-bit prefix add 3.06, hold mux 0.84
R                                  add into the lane partial sum of the cavity                       not estimated   10.65 ns  +1.21 ns
harmonic sum                       add of the lane partial sums, saturation                          not estimated   10.65 ns  +1.36 ns
SRAM read data to register         clock-to-dout 0.394 x 1.10 = 0.43, wire 0.11                      0.54 ns         5.54 ns   +4.47 ns
probe input, 6.0 ns outside        pin to the first register beside the pin                          about 0.6 ns    5.82 ns   +5.40 ns
drive output, 6.7 ns outside       last register beside the pin to the port                          about 0.5 ns    4.97 ns   +4.16 ns
APB input, 16 ns outside           pin to register                                                   about 3 ns      21.37 ns  met
APB output, 16 ns outside          register to ``apb_prdata``                                        about 3 ns      21.19 ns  met
``apb_paddr`` to ``apb_prdata``    access-phase decode and read mux                                  about 3.5 ns    6.86 ns   +3.37 ns
=================================  ================================================================  ==============  ========  ===========

The placed slacks are taken at ss on the first three-lane placement, with scan flops, clock gates, 5% OCV, the locked uncertainties and placement parasitics, before the clock tree.
They are not sign-off figures.
The worst setup slack is +1.21 ns, on the partial sums of stage R, and TNS is 0.
The APB input and output paths were not reported on their own, and lie above that worst slack.
After the trial clock tree and timing repair the worst setup slack is +1.64 ns and the worst hold slack +0.06 ns, on the same parasitics.

Notes on the budgets:

* M1 has the longest estimate and keeps 1.33 ns at placement, which is close to the worst path (stage R, +1.21 ns).
  The full adders in the tree are expected at the fa_2 end because synthesis places late signals on CIN.
  If routing takes M1 below 0.5 ns of slack, the Booth digits of the weight can be encoded in stage I, which takes 0.71 ns out of M1.
* The SRAM clock-to-dout is read from the typical view (0.368 to 0.484 ns between 6.9 and 27.6 fF, 0.394 ns at 11.5 fF) and derated by 10%, so the figure is an estimate.
  Data leave after the falling edge, which leaves 6.667 - 0.40 - 0.04 (leaf OCV) - 0.685 = 5.54 ns, so a real ss delay of up to about 5 ns is still met.
  The macro inputs need 0.103 ns of setup.
* Port budgets count from the mean clock arrival at the registers, so the capture or launch clock carries 5% of the 2.81 ns insertion (0.14 ns).
  Probe is (13.333 - 6.0 - 0.40 - 0.685 - 0.14) / 1.05 = 5.82 ns, and drive is (13.333 - 6.7 - 0.40 - 0.14) / 1.05 - 0.833 = 4.97 ns.
  The first probe registers and the last drive registers are placed beside their pins.
* The APB figures assume a 1.5 ns apb_clk insertion.
  The input is (40 - 16 - 0.8 - 0.685 - 0.075) / 1.05 = 21.37 ns, the output (40 - 16 - 0.8 - 0.075) / 1.05 - 0.833 = 21.19 ns, and the combinational read path (40 - 32 - 0.8) / 1.05 = 6.86 ns.
  APB reads are answered from the access-phase address decode without a read data register, which keeps a reserved STATUS bit one gate from ``apb_prdata``.

The planned sizes are set against the first synthesis below.
Power is an estimate, with 3 mW for each SRAM.

==========================  ===================  ===================  ===================  ===================
figure                      two lanes, planned   two lanes,           three lanes,         three lanes,
                                                 synthesized          planned              synthesized
==========================  ===================  ===================  ===================  ===================
cells                       about 20,000         12,479               about 27,500         17,494
cell area (A_cells)         0.30 mm²             129,950 um²          0.41 mm²             180,119 um²
flops                       about 2,500          2,238                about 3,300          2,847
macros                      7                    7                    10                   10
lane issue cycles a frame   195 of 208           195 of 208           135 of 208           135 of 208
probe to drive at D = 0     209 to 221 cycles    209 to 221 cycles    149 to 161 cycles    149 to 161 cycles
power (estimate)            35 mW logic,         not measured         45 mW logic,         not measured
                            21 mW SRAM                                30 mW SRAM
==========================  ===================  ===================  ===================  ===================

Both lane counts synthesize to about 37% fewer cells than planned.
The logic power is kept at the planned figure, which is on the high side for the smaller netlist.

Floorplan
---------

Utilization is standard-cell area plus macro area over core area, as OpenROAD's initialize_floorplan counts it.
We size the core for 45% at 3:2 from the synthesized cell area:

.. code-block:: text

   A_macro = 479.78 x 397.5 um         = 0.19071 mm²   (SIZE in the macro LEF)
   A_core  = (A_cells + N x A_macro) / 0.45
   W       = sqrt(1.5 x A_core),  H = W / 1.5

   three lanes: (0.18012 + 10 x 0.19071) / 0.45 = 4.6383 mm²,  2,637.7 x 1,758.5 um

For comparison, two lanes give (0.12995 + 7 x 0.19071) / 0.45 = 3.255 mm², and the flow keeps a 2,217.20 x 1,468.80 um core for that netlist.

============  ==========================  ==============================================
item          value                       note
============  ==========================  ==============================================
core          2,647.76 x 1,751.68 um      5,756 sites x 644 rows, 45.0% utilization
core origin   (16.10, 16.32) um           35 sites and 6 rows in from the die corner
die           2,679.96 x 1,784.32 um      aspect 1.50
============  ==========================  ==============================================

The core is rounded to whole sites and rows.
Its height is chosen among the row counts near 1,758 um at which both macro rows cover the outer core row and have their top edges 0.8 um above a multiple of 6.9 um, where the SRAM pins line up with the routing tracks.
The two nearest are 644 rows (1,751.68 um) and 649 rows (1,765.28 um, 2,627.52 um wide).
We take 644 rows because the wider core leaves 34 um between the idle sides of the mirrored memory pairs, against 24 um at 649 rows.
The 16 um margin around the core holds the signal pins and the met5 supply pins.
The outline, the macro rows and the pins are frozen with the RTL (see RTL freeze below).

The macro's port 0 pins (clk0, din0, dout0, wmask0, addr0[0]) lie on its south edge in R0, and addr0[7:1], csb0 and web0 on its west edge.
Port 0 faces the central band, so the north row is R0 or MY and the south row MX or R180, and every port 0 clock pin faces the band.
Each memory needs a 60 um channel on its address side.
Five memories with a channel each would need 5 x 539.78 = 2,699 um, more than the core is wide.
Neighbours therefore stand as mirrored pairs whose address sides face one common channel (MY beside R0 in the north row, R180 beside MX in the south row).

=======  ===========================================  =======================  ============================  =====================================
row      memories, west to east                       orientations             y, bottom to top              top edge
=======  ===========================================  =======================  ============================  =====================================
north    lane 0 state_i, state_q, coef,               MY R0 MY R0 MY           1,369.70 to 1,767.20 um       256 x 6.9 + 0.8, 0.80 below the core
         lane 2 state_i, state_q
band     alignment memory                             R0                       693.50 to 1,091.00 um         158 x 6.9 + 0.8
south    lane 1 state_i, state_q, coef, lane 2 coef   R180 MX R180 MX          17.30 to 414.80 um            60 x 6.9 + 0.8, 0.98 above the core
=======  ===========================================  =======================  ============================  =====================================

The north row holds 5 x 479.78 um of memory and three channels of 60.26 um (60 um rounded up to the site grid), 2,579.68 um in all.
The 68.08 um left over gives two gaps of 34.04 um where the idle port 1 sides of two pairs meet.
The south row uses the same columns, starting at x = 16.10, 556.14, 1,069.96 and 1,610.00 um, and the north row adds one at 2,123.82 um, so the channels of both rows line up across the band.
Both rows reach within one row height of the core edge, so no untapped row is left beside a memory.

* Each coefficient memory is at the east end of its lane's group.
* The channels of the pairs lie at x = 495.88 to 556.14 um and 1,549.74 to 1,610.00 um.
  The last north memory has its channel against the east core edge (2,603.60 to 2,663.86 um).
* Port 1 is idle, but its pins must be wired.
  clk1 and addr1[0] are on the outer edge, csb1 and addr1[3:1] on the idle side and addr1[7:4] on the band side.
  The 34 um gaps and the 16 um die margin carry these wires.
  The westmost memory of each row has its idle side on the core edge.
* Rows are cut 5 um around each memory, so a channel row is 50.26 um wide.
  Row pieces under 30 um, which are those in the gaps, are removed because one met4 strap pitch may not cross them with both nets.
  The gaps carry wires only.
* Soft placement blockages cover each channel and gap with 30 um of its mouth, and the 60 um channel west of the alignment memory.
* The band runs from y = 414.80 to 1,369.70 um, 954.9 um high with its middle at 892.25 um.
  The alignment memory spans x = 2,033.66 to 2,513.44 um, which leaves a 150.4 um column to the east core edge for the drive logic and pins.
* The probe receiver and sequencer sit at the west end of the band, the harmonic sum and drive logic at its east end near the alignment memory.
* The south row ends at x = 2,089.78 um, which leaves 574 um of south edge free for the register file and the APB and scan pins.

============================  =====  =======================================================================================
pins                          layer  position
============================  =====  =======================================================================================
``probe_*`` (37)              met3   west edge, centred on the band middle (y = 819.1 to 965.9 um), 4.08 um pitch
``drive_*`` (37)              met3   east edge beside the alignment memory column, same heights
``clk``                       met2   south edge at x = 1,579.9 um, in the channel between the coefficient memories of
                                     lanes 1 and 2, 239.9 um east of the die centre line
``apb_*`` (83)                met2   south edge from x = 2,109.8 um, 4.6 um pitch
``rst_n``, ``scan_*`` (21)    met2   south edge from x = 2,510.0 um, 4.6 um pitch
``VDD``, ``VSS``              met5   ends of the met5 straps, west and east edges only
============================  =====  =======================================================================================

``clk`` takes the free spot on the south edge nearest the centre line.
The other candidates are farther away: the gap between the south pairs (287 um, and too narrow for a channel), the west channel (814 um) and the start of the free edge (770 um).

Signals are routed on met1 to met4, and clock nets on met3 and met4.
The power grid uses met4 and met5.

Clock tree
----------

The core clock tree is our own.
A trunk runs from the pin up the channel to the centre of the band, and a balanced tree over the band reaches every flop and every SRAM clock pin.
Clock gates drive branches, so they take the place of a buffer level instead of adding one.
The gates must see the true clock phase, so inverters above a gate come in pairs.

The insertion was derived for two lanes on the planned outline, before the first synthesis.
Wire is taken at 0.2 fF/um on met3 and met4 (an assumption that includes coupling) and at 0.157 Ω/um (0.047 Ω/sq at 0.3 um width), with the Elmore wire delay added to each stage.
Cell delays are read from the ss Liberty at the load of the wire plus the input pins it reaches, with the slew carried from the stage before, and the larger of rise and fall is kept.
A leaf net of n flops spread over area A is taken as 0.7 x sqrt(n x A) of wire.

=====  ===========================  ==================================================  =======  =======  ========  ==========
stage  cell (count)                 drives                                              wire um  load fF  delay ns  cumulative
=====  ===========================  ==================================================  =======  =======  ========  ==========
1      clkbuf_8 (port driver)       stub to the trunk inverter                          20       42       0.266     0.266
2      clkinv_16 (1) at the pin     trunk up the channel to the band centre             836      206      0.268     0.533
3      clkinv_16 (1) root           east and west halves of the band                    1,167    310      0.402     0.936
4      clkinv_16 (2)                north and south quarters                            381      153      0.293     1.229
5      clkinv_16 (4)                four columns of 292 x 381 um                        875      205      0.291     1.520
6      clkbuf_16 (16)               H to four regions of 146 x 190 um                   527      121      0.430     1.950
7      sdlclkp_4 or clkbuf_2 (64)   two leaf regions of 146 x 95 um                     95       34       0.453     2.403
8      clkbuf_16 (128) leaf         about 20 flops, 365 um of wire                      365      119      0.411     2.814
=====  ===========================  ==================================================  =======  =======  ========  ==========

With the 5% late derate the insertion is 2.814 x 1.05 = 2.95 ns, which leaves 0.55 ns below the 3.5 ns cap.
The leaf slew is 0.21 ns at ss.
Ungated branches use a clkbuf_2 at the gate level, which matches the gate within 40 ps at that load (0.417 against 0.453 ns).
The same tree built of clkbuf_16 at every level comes to 3.52 ns, or 3.69 ns derated, and misses the cap.
Inverters are therefore allowed in the tree, because a clkinv_16 at 150 to 310 fF is 0.25 to 0.37 ns against 0.40 to 0.57 ns for clkbuf_16.
Both neighbours build to the same 3.5 ns figure, since data cross to them on one clock.

At three lanes the trunk is longer.
It climbs 892 um up the channel of the ``clk`` pin to the band middle and runs 240 um along it to the band centre at (1,340.0, 892.2) um, 1,132 um in all against the 836 um above.
The band is 2,648 x 955 um.

The flow builds the trunk before the tree.
A clkbuf_16 is inserted on the ``clk`` net at the band centre, with further clkbuf_16 repeaters spaced evenly along the trunk only where it is longer than the trunk step of 1,200 um, so the three-lane trunk holds that one buffer.
The tree is then built from the clock sources, not from named nets, so that the branches behind clock gates are balanced against the rest.
It may use clkbuf_8, clkbuf_16, clkinv_8 and clkinv_16, with a clkbuf_16 root, clusters of at most 40 sinks within 120 um and a skew target of 0.25 ns.
The tree builder always puts its own root buffer at the pin, which drives the trunk wire.
A first trial with a trunk step of 800 um placed two trunk buffers, the first just after that root buffer, and reached 3.406 ns at ss, so the trunk now has one buffer fewer.

The trial tree on the first three-lane placement has 447 buffers and inverters in 9 levels.
Its insertion to every flop and SRAM clock pin, with the 5% late derate and placement parasitics, is:

======  ==========================  =========  =========
corner  insertion, min to max       mean       skew
======  ==========================  =========  =========
ss      2.932 to 3.186 ns           3.062 ns   0.254 ns
tt      1.709 to 1.854 ns           1.775 ns   0.144 ns
ff      1.183 to 1.302 ns           1.235 ns   0.119 ns
======  ==========================  =========  =========

At ss the tree is 0.31 ns under the 3.5 ns cap.
The latest sinks at ss are the harmonic-sum registers near the alignment memory, and at tt and ff the clk1 pin of lane 0's state_i memory, on the north edge of the north-west memory.
The routed tree is measured again at sign-off.

apb_clk reaches only the register file and the APB side of the crossings near the south edge.
Its trial tree has 33 buffers in 4 levels and 1.50 to 1.57 ns of insertion at ss before derate, close to the 1.5 ns that the APB budgets assume.

Power grid and IR drop
----------------------

The grid is made of met1 rails, vertical met4 straps and horizontal met5 straps:

==========  =======  ================  ===============================================================
layer       width    pitch, each net   use
==========  =======  ================  ===============================================================
met1        0.48 um  5.44 um           rails along the cell rows
met4        1.6 um   27.14 um          straps over the core, offset 13.57 um
met5        3.2 um   54.4 um           straps the full width of the die, offset 27.2 um, 32 a net
==========  =======  ================  ===============================================================

The met4 pitch is set by the channels, because every 50 um channel row must meet a strap of each net.
The met5 straps cross every memory and connect to its met4 ``vccd1`` and ``vssd1`` rings.
VDD and VSS are met5 pins on these straps, and the chip grid meets them only at the strap ends on the west and east edges, so IR drop is computed with feeds there alone.

The limit is 3% of 1.60 V, 48 mV on each rail.
Power is 45 mW of logic and 10 x 3 mW of SRAM, 75 mW in all, so each rail carries 75 / 1.6 = 46.9 mA.
Sheet resistance is 0.0285 Ω/sq on met5 and 0.047 Ω/sq on met4 (RESISTANCE RPERSQ in the sky130hd technology LEF).
A met5 strap runs 2,680 um, so R = 0.0285 x 2,680 / 3.2 = 23.9 Ω.
A strap fed from both ends that carries a uniformly spread current I drops I x R / 8 at its middle.

==============================  ======================================================================  ========
path                            estimate                                                                drop
==============================  ======================================================================  ========
met5 over the band              18 straps carry the 28.1 mA of logic, 1.56 mA each, uniformly spread    4.7 mV
met5 over the alignment memory  7 straps cross it and carry 0.27 mA each as a point load, 2,274 um      0.8 mV
                                along the strap, in addition to the band load
met5 over the north row         7 straps cross the five north memories, five point loads of 0.27 mA     4.2 mV
                                along each strap (the south row, with four, is 3.8 mV)
met4                            54.4 um segment between met5 straps, 0.016 mA                           < 0.1 mV
met1 rails                      27.14 um segment between met4 straps                                    < 0.1 mV
==============================  ======================================================================  ========

The estimate is about 5.5 mV of the 48 mV on each rail, at the strap that crosses the alignment memory.
The logic figure is the planned one for three lanes and is on the high side for the synthesized netlist.
The margin is left for the via stacks and for current that is not spread evenly.
The met4 straps cover about 12% of met4.
This is an estimate, and the sign-off IR analysis on the routed grid at the workload's activity replaces it.

Spare cells
-----------

The spare share is counted against the synthesized cell area, the cells of the netlist that synthesis writes, before scan, taps and repair (181,155 um² at LANES = 3).
The plan, the floorplan check and the README use this one figure.
The target is 2% of it, 3,623 um², and the floorplan check holds the share to 2.0% +- 0.2%.
Tie cells count as spare area.

Every placement site must lie within 150 um of a cluster.
The clusters stand on a triangular lattice, whose covering radius is the reach less 10 um for legalization, so 140 um and a pitch of 140 x sqrt(3) = 242.5 um.
A point inside a memory or its 5 um halo can never take a spare, so those areas hold no rows, and the check measures the reach from every site of every row and from nothing else.
A lattice point off the rows moves to the nearest row within 140 um, or is dropped.
Any row stretch still out of reach gets a cluster of its own, and a lattice or gap cluster that the others already cover is then dropped again.
The lattice's offset is the one of twelve trials that needs the fewest clusters.

Clusters come in five kinds (areas from the cell LEF SIZE):

=====  ======================================================  ========  =========================================================================
kind   cells                                                   area um²  where
=====  ======================================================  ========  =========================================================================
gate   conb_1, 2 inv_2, nand2_1, nor2_1, nor2b_1, a21oi_1      30.04     lattice, channels, each lane's state write enable
drive  conb_1, 2 inv_2, 2 inv_4                                23.77     beside the frame gap register, the saturation strobe and the status clear
core   conb_1, 2 sdfrtp_4, and3_1, and3b_1, nor3b_1, 2 a21o_1  111.37    4 beside the harmonic sum's cavity number, 1 beside the receiver
apb    conb_1, 4 sdfrtp_4, 2 inv_2                             151.38    4 beside the STATUS synchronizers
read   conb_1, 4 mux2_2                                        48.79     2 beside the drivers of apb_prdata
=====  ======================================================  ========  =========================================================================

The hot spots sit in the rows around an anchor: the driver of a revision B tap, the centre of the STATUS synchronizers or of the receiver's flops, or the driver of ``apb_prdata[8]``.
The harmonic sum's strobe and its cavity number are registered about 540 um apart, so the flop clusters stand beside the cavity number, and the strobe, the frame gap bit and the status clear get a drive cluster beside their drivers.
A change that carries one of them across the block puts an inv_2 and an inv_4 in its path, and the flops whose outputs travel are sdfrtp_4.
inv_2 and mux2_2 take the area of inv_1 and mux2_1.
Each spare flop is clocked from the nearest ungated flop of its cluster's domain, core_clk or apb_clk, so it hangs on an existing clock leaf, and it is in a scan chain.
No chain ends on a spare flop, because a change can make one the first stage of a synchronizer.
Every spare is dont_touch, so that repair neither removes nor resizes it.
The clock tree step lifts the mark on the spare flops while the tree is built, because the tree builder does not connect a dont_touch flop.

The clusters must hold revision B's cells twice over within 150 um of the nets that it taps, so that a second change of the same size still fits:

==============================  ==================================================  =============
tap                             cells within reach                                  as built
==============================  ==================================================  =============
each lane's ``state_write``     2 nor2b                                             3, 3, 4
``u_bin_seq.frame_gap_hold``    2 inv_4, 4 inverters                                2, 4
``u_harm_sum.sum_saturated``    2 inv_4, 4 inverters                                2, 6
``u_harm_sum.sum_cavity[0]``    8 core_clk flops, 2 and3, 4 and3b, 2 nor3b, 8 a21o  8, 4, 4, 4, 8
``u_regs.clear_now``            2 inv_4, 16 apb_clk flops                           2, 16
``apb_prdata[11:8]`` read path  8 mux2                                              8
==============================  ==================================================  =============

As built (layout of the closure sign-off run), the plan gives 100 clusters (86 gate, 3 drive, 5 core, 4 apb, 2 read) with 3,914 um² of spares, 2.16% of the synthesized cell area.
Every site lies within 141.4 um of a cluster.
The square grid of 150 um pitch that the first layout used needed 134 clusters of 120 um² (8.57%), because a square grid reaches only pitch / sqrt(2) and every cluster held a flop.
A first lattice with weak spares everywhere routed revision B with 73 slew and 6 capacitance misses at ss, on the nets that cross the block, which led to the drive clusters and the sdfrtp_4 flops (run record *Closure: spare lattice, taps and revision B*).

Scan
----

Every rising-edge flop is replaced by its scan twin at the floorplan, with its test enable on ``scan_en``.
The one falling-edge flop, the status clear's ``u_regs.clear_taken``, keeps its master (dfrtn_1) and joins no chain (section *Clocks, resets and modes*).
After global placement the flow stitches 9 chains by location between ``scan_in[8:0]`` and ``scan_out[8:0]``:

=======  =========  ==========
chain    clock      flops
=======  =========  ==========
0 to 7   core_clk   345 to 346
8        apb_clk    130
total               2,895
=======  =========  ==========

The total includes the 26 spare flops (10 on core_clk, 16 on apb_clk).
The core_clk flops are cut into 8 vertical strips of equal flop count, and each chain runs north and south through its strip column by column.
The number of columns is even, so a chain ends at the south edge near the scan pins.
A core chain of 346 flops shifts in 17.3 us at 20 MHz.
The stages of a synchronizer are chained back to back, so the first stage feeds only the second, and no chain ends on a synchronizer's first stage.
A flop without scan pins joins no chain; the stitch script would put a falling-edge scan flop at the front of its chain.
``scan_en`` gets its buffer tree from the timing repair after placement.
In shift and capture, ``scan_mode`` bypasses the reset synchronizers, and ``scan_en`` drives the test enable of every clock gate, so the gated branches clock during shift.
The macros are not scanned, and the registers of ``cfb_sram`` are in the chains.

Revision B
----------

Revision B is a metal-only change on the routed base, made with spare cells only.
Each change stays within 30 gates, no cell is added or moved, and the clock tree is frozen.
A layer XOR shows every layer through li1 unchanged.

The base keeps the nets that revision B needs, listed by name in ``flow/taps.txt``:

* the state write enable of each lane,
* the abort-gap bit of the frame being processed (a register that holds for the whole frame),
* the harmonic sum's saturation strobe and its cavity number,
* the STATUS read select,
* the core-domain status clear (``clear_now``, which has a dont_touch attribute in the RTL for this alone).

The floorplan removes logic that nothing reads and keeps only dont_touch nets, so the flow sets every tap dont_touch before the floorplan.
The lane write enables are freed again after global placement, so that timing repair can buffer their long wires, and the other taps keep the mark to the end.
The tap check (``make tap_check``) finds every tap by name, with a driving cell, in the placed and the final layout.

The abort-gap hold gates each lane's state write enable with the frame's gap bit, a nor2b a lane.
The gap register sits about 750 um from lane 0's enable, so the bit reaches the lanes through an inv_2 and an inv_4 beside the register, 5 cells in all.

The saturation flags use STATUS bits [11:8], which read as zero in the base.
ID and CONFIG drive the same bits of ``apb_prdata`` on their own reads, so each flag joins its bit through a mux2 selected by the STATUS select.
The strobe already covers saturation in I and in Q, so nothing has to join them.
A flag is set by a saturation and cleared by the existing status clear, and a set and a clear in the same cycle leave it set, as for STATUS's other sticky bits.
One a21o per cavity gives set | (flag & ~clear) from the shared clear inverter, where an a21oi and an inverter would take two cells.
The four cells saved carry the strobe from its register to the cavity number, about 540 um, through an inv_2 and an inv_4.

==================================================  =====
cells                                               count
==================================================  =====
strobe repeater (inv_2, inv_4)                      2
cavity decode of the strobe (and3, 2 and3b, nor3b)  4
sticky flops on core_clk (sdfrtp_4)                 4
set and hold (a21o per cavity)                      4
shared clear inverter (inv_2)                       1
synchronizer flops on apb_clk (sdfrtp_4)            8
read merge (mux2)                                   4
total                                               27
==================================================  =====

Revision B has its own sign-off configuration with the base limits, a table of frozen items and its own goals.

Revision C
----------

Revision C is a second metal-only change of the base mask set, made on revision B's routed database with spare cells only.
It adds the drive interlock of the interface's section *Revision C*: CONFIG[31] (INTERLOCK) reaches the core through a two-flop synchronizer, and each release is judged in the cycle of its first alignment read on the interlock in force and the five sticky errors.
The base's RTL is frozen and only the nets of the tap list are kept by name, so the change taps the nets that revision B's routed database has and finds each by query (``flow/revc_plan.tcl``).
The ECO (``flow/eco_revc.tcl``) connects 27 spare cells, adds, removes and moves none, and leaves the clock tree and every layer through li1 as in the base.

Two points of the architecture's plan changed on the way:

* The plan gives the interlock as 0 after either reset.
  INTERLOCK is a CONFIG field, and the register file keeps CONFIG through a core reset, so we keep INTERLOCK too.
  The core reset clears the synchronizer, the decision flop and every sticky error, so nothing is held until a new error after the reset.
  Clearing an APB flop from ``rst_n`` would add a reset crossing for no gain.
* The plan asks software to clear no sooner than D frames after the last error.
  At D = 0 that lets the faulty frame itself leave, so the interface states the exact rule: the CLEAR must act after the decision cycle of the release of the frame whose beat set the last error.

Taps
~~~~

The taps and cells below are those of the ECO on the base of release 1.10 (run record *Release 1.10: CLEAR crossing mend*).
Every tap is given by its net name in revision B's routed database, as the ECO finds it.
CONFIG's read select survives as a net (the partner of CONFIG.BANK on the gate that drives ``apb_prdata[0]``), so the read-back stays in CONFIG and the STATUS fallback of the architecture's plan is not needed.
Its write select is the enable of CONFIG's clock gate.

===================  ===============================  =================  =================  ==================================
tap                  net                              driver             master             driver x, y (um)
===================  ===============================  =================  =================  ==================================
CONFIG write select  ``net6139``                      ``load_slew6139``  buf_4              2,161.1, 306.0
CONFIG read select   ``_00699_``                      ``_17650_``        and2_4             2,168.2, 306.0
write data bit 31    ``net267``                       ``input267``       clkbuf_1           2,242.3, 142.8
read word bit 31     ``port_net_apb_prdata_31_8297``  ``rebuffer3610``   inv_2              2,316.8, 17.7
ORDER to MISMATCH    ``u_regs.sticky_error[0..4]``    their flops        sdfrtp_2/sdfrtp_4  1,622.0 to 1,651.9, 561.7 to 567.1
first beat pending   ``u_align.beat_pending[0]``      its flop           sdfrtp_1           1,831.0, 773.8
second beat pending  ``u_align.beat_pending[1]``      its flop           sdfrtp_1           1,844.8, 782.0
APB reset            ``_01457_``                      ``_18441_``        inv_4              2,012.7, 474.6
core reset (sync)    ``net7420``                      ``rebuffer7586``   buf_4              1,633.5, 790.2
core reset (hold)    ``net4712``                      ``rebuffer4712``   buf_2              1,722.2, 782.0
===================  ===============================  =================  =================  ==================================

Cells
~~~~~

The gate clusters hold only inv_2, nand2, nor2, nor2b and a21oi, the core_clk spare flops remain in three chained pairs (two beside the harmonic sum, one at the receiver), the APB spare flops in two clusters west of the register file, and the mux2 cells in one cluster by ``apb_prdata``.
Before the ECO, revision B leaves free 6 core_clk and 8 apb_clk flops, 4 mux2, 3 and3b, 6 a21o, 4 nor3b, 4 inv_4 and 82 to 181 of each gate-cluster kind.
Distance is Manhattan, from the cell to the farthest other pin of any net that it joins in function (scan, clock and reset pins left out), as the ECO's report gives it.

.. list-table::
   :header-rows: 1
   :widths: 26 30 12 18 14

   * - cell
     - spare
     - master
     - x, y (um)
     - reach (um)
   * - INTERLOCK
     - ``spare_1823_496_sdfrtp_3``
     - sdfrtp_4
     - 1,829.9, 493.7
     - 482.6
   * - INTERLOCK kept
     - ``spare_1955_422_nor2_0``
     - nor2_1
     - 1,957.5, 425.7
     - 323.2
   * - INTERLOCK load
     - ``spare_1955_422_a21oi_0``
     - a21oi_1
     - 1,955.0, 423.0
     - 323.0
   * - next value
     - ``spare_1955_422_inv_1``
     - inv_2
     - 1,956.6, 423.0
     - 197.4
   * - write bit, first
     - ``spare_2094_85_inv_0``
     - inv_2
     - 2,098.3, 91.1
     - 437.8
   * - write bit, second
     - ``spare_2077_507_inv_1``
     - inv_2
     - 2,076.7, 507.3
     - 437.8
   * - INTERLOCK read-back
     - ``spare_2231_289_mux2_1``
     - mux2_2
     - 2,230.8, 292.4
     - 362.8
   * - INTERLOCK out, first
     - ``spare_1823_496_inv_0``
     - inv_2
     - 1,826.4, 496.4
     - 476.4
   * - INTERLOCK out, second
     - ``spare_1955_422_inv_0``
     - inv_2
     - 1,947.4, 431.1
     - 208.2
   * - INTERLOCK out, third
     - ``spare_2077_507_inv_0``
     - inv_2
     - 2,079.4, 507.3
     - 318.9
   * - INTERLOCK out, fourth
     - ``spare_2318_425_inv_1``
     - inv_2
     - 2,314.0, 423.0
     - 318.9
   * - synchronizer 1
     - ``spare_1664_798_sdfrtp_0``
     - sdfrtp_4
     - 1,657.4, 803.8
     - 482.6
   * - synchronizer 2
     - ``spare_1664_798_sdfrtp_1``
     - sdfrtp_4
     - 1,661.1, 798.3
     - 108.4
   * - no ORDER, TURN
     - ``spare_1592_507_nor2_0``
     - nor2_1
     - 1,589.5, 507.3
     - 283.5
   * - no ORDER, OVERRUN, TURN
     - ``spare_1592_507_nor2b_0``
     - nor2b_1
     - 1,592.3, 510.0
     - 175.3
   * - no SPREAD, MISMATCH
     - ``spare_1592_507_a21oi_0``
     - a21oi_1
     - 1,590.7, 504.6
     - 170.0
   * - any error
     - ``spare_1592_507_nand2_0``
     - nand2_1
     - 1,590.5, 510.0
     - 5.7
   * - any error, first
     - ``spare_1592_507_inv_0``
     - inv_2
     - 1,588.6, 510.0
     - 202.3
   * - any error, second
     - ``spare_1760_545_inv_2``
     - inv_4
     - 1,755.6, 545.4
     - 293.5
   * - first beat, first
     - ``spare_1834_926_inv_0``
     - inv_2
     - 1,833.8, 926.2
     - 155.2
   * - first beat, second
     - ``spare_1834_926_inv_1``
     - inv_2
     - 1,831.5, 928.9
     - 192.6
   * - hold request
     - ``spare_1736_825_and3b_0``
     - and3b_1
     - 1,742.2, 825.5
     - 293.5
   * - hold next
     - ``spare_1736_825_a21o_1``
     - a21o_1
     - 1,745.2, 825.5
     - 189.6
   * - hold
     - ``spare_1736_825_sdfrtp_1``
     - sdfrtp_4
     - 1,734.2, 825.5
     - 35.2
   * - beat gate
     - ``spare_1736_798_and3b_0``
     - and3b_1
     - 1,742.2, 798.3
     - 144.3
   * - beat out, first
     - ``spare_1707_757_inv_1``
     - inv_2
     - 1,707.3, 752.1
     - 81.2
   * - beat out, second
     - ``spare_1707_757_inv_3``
     - inv_4
     - 1,706.4, 754.8
     - 201.2

The change takes 27 cells, within the goal of 30: four sdfrtp_4 (the INTERLOCK flop on ``apb_pclk``, two synchronizer stages and the hold on ``clk``), one mux2_2, eleven inv_2, two inv_4, two and3b_1, two nor2_1, two a21oi_1, one a21o_1, and one each of nor2b_1 and nand2_1.
The free mux2 cells stand toward ``apb_prdata``, about 600 um from the INTERLOCK flop, so only the read-back uses one, and the next value is formed in the gate cluster between the INTERLOCK flop and CONFIG's write select.
There a nor2 of the write select and ~INTERLOCK gives ~write & INTERLOCK, the a21oi adds write & bit and inverts, and an inv_2 drives the flop's D (next = write & bit | ~write & INTERLOCK).
Write data bit 31 reaches the a21oi from its input buffer, about 570 um away, through two inv_2 on the way.
The bit reaches the read-back mux through four inv_2.
The first stands beside the flop and also gives ~INTERLOCK to the nor2, the second is in the load's cluster, and the last two stand about 370 and 210 um from the mux.
The error OR is built in the gate cluster about 60 um south-west of the sticky flops (an a21oi with one error on both inputs of its AND serves as a nor2) and crosses about 290 um to the decision through an inv_2 and an inv_4.
The beat gate reaches its readers through an inv_2 and an inv_4, and ``beat_pending[0]``, whose flop is an sdfrtp_1 about 140 um from the decision's two gates, reaches them through two inv_2 about 150 um north of the flop.
The two pairs of inv_2 on write data bit 31 and ``beat_pending[0]`` take their spares after the other cells, so that those keep the spares that they would have without them.
With them, sign-off's electrical check passes at every corner.
The synchronizer's first stage feeds only the second, whose scan input it already was, and the sign-off configuration names the INTERLOCK flop in a crossing entry of its own ahead of revision B's entry for its spare flops.

New paths, routed, in func mode from the flow's own extraction (``make revc-paths``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - path
     - setup at ss (ns)
     - hold at ff (ns)
     - bound
   * - ``apb_paddr`` to ``apb_prdata[31]`` through the read-back mux's select
     - +3.076
     - +0.596
     - the APB output budget
   * - the base's read word through the mux to ``apb_prdata[31]``
     - +3.059
     - +0.820
     - the APB output budget
   * - CONFIG's write select and ``apb_pwdata[31]`` (through its two inverters) through the nor2 and the a21oi into INTERLOCK
     - +18.517
     - +0.536
     - 40 ns
   * - INTERLOCK to the synchronizer's first stage
     - +11.357
     - none (false between the clocks)
     - 13.333 ns, ignoring clock latency
   * - the sticky errors through the OR into the hold
     - +8.947
     - +0.314
     - 13.333 ns
   * - the hold through the beat gate into the drive registers
     - +7.464
     - +0.588
     - 13.333 ns

The crossing's data arrive about 2 ns after the INTERLOCK flop's clock edge at ss, and the core's clock reaches the first stage later than ``apb_pclk`` reaches the flop (about 3.0 ns against 1.6 ns of insertion), so a write is sure to be taken by the second rising edge of ``clk`` after it, as the interface's C2 and C3 assume.

RTL freeze
----------

We froze the RTL after the first full pass through routing, GDS and sign-off in every mode.
That pass called for one RTL change: the APB response now takes its reset from the synchronizer in every mode, because in the test modes the reset bypass had put a path from ``apb_presetn`` straight through to ``apb_pready``.
The frozen outline at 45% starting utilization is:

============  ==========================  ==================
item          size                        area
============  ==========================  ==================
die           2,679.96 x 1,784.32 um      4,781,906 um²
core          2,647.76 x 1,751.68 um      4,638,028 um²
============  ==========================  ==================

From here the outline, the macro rows and the pins stay fixed.
The specification's limits hold this outline as a goal on the die area, 4,780,000 to 4,784,000 um², around the 4,781,906 um² that the 45% starting utilization of the synthesized netlist gave at the freeze.
The same limits bound the cell count at 36,000, twice the corrected planned size of about 17,900 synthesized cells at three lanes.
A later change of the RTL needs a reason from a report, a review or a failing test, and its record names that reason.

Compact derivative
------------------

``cfb_compact`` is a second mask set of the block for a station controller with less room.
Its netlist is revision B's function, synthesized from the frozen RTL with the revision B patch, and it keeps the ports, clocks, modes, port budgets, memories and LANES = 3 of the base.
Only the outline changes: it is 3:2 wide at 65% starting utilization.
The base and revision B keep their inputs as released at 1.0, and the derivative has its own settings, floorplan, pin and spare scripts in ``flow/compact`` and its own build folder.
Every other hook of its flow is the base's, read unchanged.
``make frozen_inputs`` fails when an input that the base's or revision B's stages read differs from release 1.0, and ``make signoff`` runs it first.

Outline
~~~~~~~

The core is sized as for the base, from the synthesized cell area of the patched netlist (181,482 um², 17,679 cells):

.. code-block:: text

   A_core = (A_cells + 10 x A_macro) / 0.65 = (0.18148 + 1.90713) / 0.65 = 3.2132 mm²
   W      = sqrt(1.5 x A_core) = 2,195.4 um,  H = W / 1.5 = 1,463.6 um

============  ==========================  ==============================================
item          value                       note
============  ==========================  ==============================================
core          2,195.58 x 1,463.36 um      4,773 sites x 538 rows, 65.0% utilization
core origin   (16.10, 16.32) um           as for the base
die           2,227.78 x 1,496.00 um      3,332,759 um², aspect 1.50
============  ==========================  ==============================================

The die is 69.7% of the base's 4,781,906 um², inside the specification's goal of 3,300,000 to 3,360,000 um².
At 538 rows both memory rows cover the outer core row and have their top edges 0.8 um above a multiple of 6.9 um, as in the base.

Memory arrangement
~~~~~~~~~~~~~~~~~~

Five memories and three channels need 2,580 um, so a row of the 2,196 um core holds two mirrored pairs (2 x 1,019.82 um) with a 155.94 um gap between them.
Two rows take eight memories, and the other two stand in the band.
Each lane keeps its three memories around the part of the band where its logic sits, and the alignment memory stays beside the drive pins on the east edge.
The memories block met1 to met4, so every signal between the band and a memory row passes through a channel or a gap.

=====  ==========================================================  ===============  =======================
row    memories, west to east                                      orientations     y, bottom to top
=====  ==========================================================  ===============  =======================
north  lane 0 state_i, state_q, lane 2 state_i, state_q            MY R0 MY R0      1,079.90 to 1,477.40 um
band   lane 0 coef at x = 166.52 um, alignment at x = 1,581.48 um  R180 R0          548.60 to 946.10 um
south  lane 1 state_i, state_q, coef, lane 2 coef                  R180 MX R180 MX  17.30 to 414.80 um
=====  ==========================================================  ===============  =======================

* The band runs from 414.80 to 1,079.90 um, 665.1 um high, and each band memory leaves 133.8 um above and below it.
* Lane 0's coefficient memory stands at the west end with a 150 um column to the west edge for the probe pins and receiver.
  It is turned R180, so its port 0 faces north, towards lane 0's state memories, and its channel is on its east side.
* The alignment memory stands at the east end with its channel on its west side and the 150 um drive column to the east edge, as in the base.
* Soft placement blockages cover every address channel with 30 um of its mouth, and both mouths of each band channel.
  The gaps between the pairs hold rows and stay open: the south gap carries the APB and scan wires.
* Port 1 is idle and its pins are tied as in the base.
  The idle sides of the pairs face the gaps, and the westmost and eastmost memories of each row have their idle sides on the core edge.

The layout's wires through each channel and gap (``scripts/channel_nets.py`` on the routed DEF of the release run) and the tracks that each offers along its length are:

=========================================  ======  ====  ====  ====
space                                      width   nets  met2  met4
=========================================  ======  ====  ====  ====
north row, lane 0 pair channel             60.26   13    130   65
north gap                                  155.94  18    338   169
north row, lane 2 pair channel             60.26   13    131   65
band, lane 0 coefficient channel           60.26   178   130   65
band, alignment memory channel             60.26   74    130   65
south row, lane 1 pair channel             60.26   17    130   65
south gap (APB, clock and scan)            155.94  263   338   169
south row, lane 1 and 2 coefficient pair   60.26   23    131   65
=========================================  ======  ====  ====  ====

The met4 counts include the tracks under the supply straps, two pairs of 1.6 um straps in a 60 um channel, which take about 10 tracks.
met3 runs across the channels and reaches the address pins on the memories' sides.
The lane 0 coefficient channel is the busiest, because the probe stream and lane 0's operands run north and south past the west band memory there.

South edge
~~~~~~~~~~

The south gap is the only free stretch of the south edge, 155.94 um between the two south pairs (x = 1,035.92 to 1,191.86 um).
The 83 APB pins, ``clk`` and the 21 reset and scan pins (105 in all) share it on met2 at 1.38 um, three met2 tracks, in place of the base's 4.6 um.
They span 1,039.83 to 1,186.57 um, APB first, then ``clk`` with two free pitches on either side, then ``rst_n`` and the scan pins.
``clk`` is at x = 1,156.21 um, 42.3 um from the die centre line.
The register file sits at the mouth of the gap, where the APB wires reach the band: its 234 flops (6,590 um² of named cells) are centred 87.6 um from the middle of the mouth.
The gap's own rows, 145.9 x 397.5 um, hold its pin buffers and spare clusters.
At global route the APB paths keep +3.418 ns of setup slack at ss and +0.386 ns of hold slack at ff in func mode.

Arrangements at global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each arrangement was taken to global route on the same netlist and settings, and judged by ``make compact-judge`` (overflow and wire length from the router, slack per mode with global-route parasitics in one session a mode and corner, and each memory's supply pins reaching the grid).
The pictures and figures are in the run record *Compact derivative*.

==========  ==================================================  ========  ==========  ============  ===========  =================
name        band memories                                       overflow  wire (mm)   func setup    hold (ff)    memory supplies
==========  ==================================================  ========  ==========  ============  ===========  =================
ends        lane 0 coef at the west end, alignment at the east  2         1,771.6     +1.700 ns     +0.099 ns    all joined
ends_south  as ends, lane 0 coef turned to face south            10        1,765.2     +1.284 ns     +0.077 ns    all joined
east        lane 2 coef beside the alignment memory, both east  5         1,817.3     +0.545 ns     +0.098 ns    all joined
==========  ==================================================  ========  ==========  ============  ===========  =================

*east* leaves the west end of the band open for the probe stream, but lane 2's logic is drawn west with the rest, far from its memories, and the worst path runs from the register file to lane 2.
*ends_south* splits lane 0's operand traffic between the two strips beside its coefficient memory, which moves the congestion to that memory's south corners.
We keep *ends*.
Its last overflow, one track on met2 and one on met3, sits at one gcell beside the north-east corner of lane 0's coefficient memory, where that memory's data and lane 0's state data meet.
Before the band channels had mouths the overflow was 8 at both corners of that memory.
The detailed route ended with no violation.
No memory is rotated, so every memory keeps its met4 supply rings upright under the met5 straps.

Power grid, clock tree and pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid is the base's (``flow/pdn.tcl``, read unchanged): met4 straps at 27.14 um, met5 straps at 54.4 um across the whole die, fed only at the strap ends on the west and east edges (26 straps of VDD and 27 of VSS).
The straps are 2,228 um long against the base's 2,680 um.
The met4 pitch still puts a strap of each net across every 50 um channel row, and seven met5 straps of each net cross every memory and drop onto its upright met4 rings, in the band as in the rows.
Sign-off's static drop at the workload, with each memory at 3 mW, is 3.6 mV (0.20%) of each rail, against 5.0 mV in the base.
The probe and drive pins are centred on the band middle (y = 747.4 um) in the band memories' columns, at the base's 4.08 um pitch.
The core clock trunk climbs 747 um from ``clk`` to the band middle and runs 42 um to the band centre, with one clkbuf_16, against 892 and 240 um in the base.
The tree settings are the base's.
The routed tree reaches every flop and memory clock pin in 2.513 to 2.878 ns at ss (mean 2.677 ns, skew 0.365 ns), 0.140 ns earlier at the latest than the base's, and 1.578 ns at tt and 1.058 ns at ff at the latest.

Spare cells
~~~~~~~~~~~

The share is counted against the synthesized cell area of the patched netlist, 181,482 um², and held to 2.0% +- 0.2% (3,630 um²).
The lattice, its reach and the channel clusters are those of the base (every site within 150 um, clusters at a 140 um covering radius).
Revision B's function is in the netlist, so its taps and special clusters have no purpose here.
The clusters serve the derivative's own likely changes instead:

=====  ====================================================  ========  ===========================================================================
kind   cells                                                 area um²  where
=====  ====================================================  ========  ===========================================================================
gate   conb_1, 2 inv_2, nand2_1, nor2_1, nor2b_1, a21oi_1    30.04     lattice and channels
drive  conb_1, 2 inv_2, 2 inv_4                              23.77     beside the sequencer, the harmonic sum and the alignment delay
core   conb_1, 2 sdfrtp_4, and3_1, nor3b_1, a21o_1, a21oi_1  100.10    2 beside the harmonic sum, 1 beside the saturation flags, 1 in each lane,
                                                                       1 beside the receiver, the sequencer and the alignment delay
apb    conb_1, 4 sdfrtp_4, 2 inv_2                           151.38    2 each beside the saturation synchronizers, the configuration registers
                                                                       and the handshake hold registers
read   conb_1, 4 mux2_2                                      48.79     2 beside the drivers of ``apb_prdata``
=====  ====================================================  ========  ===========================================================================

A unit's anchor is the centre of its flops, and spots that share an anchor take the next places around it.
The flops are in the scan chains on their own clock, core_clk or apb_clk, and no chain ends on one.
As built there are 76 clusters (56 gate, 3 drive, 9 core, 6 apb, 2 read), 3,660 um² or 2.02%, and every site lies within 139.9 um of a cluster.
The chains hold 8 x 347 flops on core_clk and 146 on apb_clk, with 42 spare flops (18 and 24).

Floorplan check
~~~~~~~~~~~~~~~

``make floorplan_check_compact`` runs the floorplan check with ``--outline compact`` on the placed DEF.
It holds the derivative to:

* 65% +- 1.5% utilization and an aspect of 1.50 +- 0.05,
* four memories in the north row (R0 or MY, port 0 facing south) and four in the south row (MX or R180, port 0 facing north), lanes 0 and 2's state memories north and lane 1's memories and lane 2's coefficients south,
* lane 0's coefficient memory at the west end of the band in R180 and the alignment memory at the east end in R0, each at least 150 um from its core edge,
* a 60 um channel on the address side of every memory, inside the core and free of other memories, and 20 um between row neighbours,
* probe pins on the west edge and drive pins on the east edge, centred on the band middle, and every APB, clock, reset and scan pin inside the south gap at 1.38 um or more,
* the register file's flops centred within 150 um of the mouth of the south gap,
* signal wires on met1 to met4, the scan and spare hooks in the settings, and 8 balanced core chains and one APB chain,
* the five spare kinds above at 2.0% +- 0.2%, every site within 150 um of a cluster and a cluster in every channel,
* within 150 um of each likely change: 4 core_clk spare flops and 2 inv_4 at the harmonic sum, 2 core_clk flops at the saturation flags, in each lane and at the receiver, 8 apb_clk flops at each of the saturation synchronizers, the configuration registers and the handshake hold registers, 8 mux2 at the read path, and 2 inv_4 and 2 core_clk flops at the sequencer and at the alignment delay.

It fails on the derivative's placed DEF against a netlist of twice the cells (``make floorplan_check_compact_bad_share``), as the base's share does.
The base's targets and bad-input runs are unchanged (``--outline base``, the default).

Speed grade at 90 MHz
---------------------

``cfb_fast`` is revision B's function at a 90 MHz core clock (11.111 ns), offered as a drop-in for the base.
It has the base's die, pins and memory positions, and every other target is the base's: the APB clock at 40 ns, shift and capture at 50 ns, the uncertainties, the port budgets in ns, the 3.5 ns insertion cap, hold at ff, IR within 3% of each rail, spares at 2% within 150 um and the bench goals in cycles.
The probe and drive streams are sampled on ``clk`` with no crossing, so the probe source and the drive sink move to the same 90 MHz clock and keep their budgets in ns (6.0 and 6.7 ns from the mean clock arrival at the port registers).
For chip integration the change is then the station's clock and the two neighbours' timing at 11.111 ns, with the block's pins, views and outline as for the base.
It is a mask set of its own with its own netlist.
Its files are in ``fast/``: the SDC (``cfb_fast.sdc``), the flow settings (``config.mk``), the spare plan (``spares_chains.tcl``), the global-route hook (``global_route_hook.tcl``), the build rules (``fast.mk``) and the stage report (``stages.tcl``).
Every other hook is the base's, read unchanged.
``make frozen_inputs`` holds the inputs of the base and revision B to release 1.0, those of the compact derivative (``flow/compact``) to release 1.1, and, since release 1.2, the grade's constraints, flow settings, hooks and spare plan (``fast/`` but for its build and report rules) to that release.

Stage budget
~~~~~~~~~~~~

With the base's clock tree (1.88 ns of insertion not common to a launch and capture pair) and the flop figures of the timing budgets above, a stage at 11.111 ns has:

.. code-block:: text

   11.111 - 0.400 - 2 x 0.05 x 1.88 - 0.685 = 9.838 ns
   9.838 / 1.05 - 0.833 (clock-to-Q)        = 8.54 ns of logic a stage

This leaves out the tree's skew, which a path pays where its launch flop is clocked later than its capture flop.
The grade's routed tree has 0.346 ns of skew at ss, and the worst path of the block loses 0.228 ns to it.
SRAM read data are captured half a period after the memory's clock, so that path has 5.556 - 0.40 - 0.04 - 0.69 = 4.43 ns for the macro and its wire, against about 0.5 ns in the typical view.

The table gives each stage's worst setup path at ss.
The 75 MHz figure is revision B's routed layout of the release 1.1 run (``fast/stages.tcl`` on its final database and ss extraction), which holds the grade's function.
The next column takes the shorter period off it: 2.222 ns for a full-period path, 1.111 ns for the half-period SRAM read, nothing for the APB path on its unchanged clock.
The grade's figures come from its own netlist in the kept layout, placed (estimated wires, ideal clock), at global route and routed (``make fast-stages-placed``, ``fast-stages-global-route`` and ``fast-stages``).

=====================================  =============  ==========  ===========  ============  ===========
path                                   75 MHz routed  same logic  grade        grade at      grade
                                                      at 90 MHz   placed       global route  routed
=====================================  =============  ==========  ===========  ============  ===========
I, select into the operand registers   +2.329 ns      +0.107 ns   +1.437 ns    +0.810 ns     +0.744 ns
M1 from the data operand               +1.926 ns      -0.296 ns   +0.987 ns    +0.777 ns     +0.724 ns
M1 from the weight                     +1.839 ns      -0.383 ns   +0.928 ns    +0.735 ns     +0.688 ns
M2, carry-propagate add and clamp      +1.820 ns      -0.402 ns   +1.093 ns    +0.982 ns     +0.804 ns
leak, state read to ``leaked``         +1.864 ns      -0.358 ns   +0.973 ns    +0.816 ns     +0.734 ns
A, integrate                           +1.843 ns      -0.379 ns   +1.211 ns    +0.745 ns     +0.663 ns
R, add into the partial sum            +1.863 ns      -0.359 ns   +0.995 ns    +0.773 ns     +0.573 ns
harmonic sum and saturation detect     +2.027 ns      -0.195 ns   +1.166 ns    +0.846 ns     +0.830 ns
SRAM read data to register             +4.567 ns      +3.456 ns   +3.444 ns    +3.210 ns     +3.370 ns
register to SRAM input                 +5.880 ns      +3.658 ns   +5.008 ns    +4.099 ns     +4.196 ns
probe input, 6.0 ns outside            +4.912 ns      +2.690 ns   +3.077 ns    +2.478 ns     +2.555 ns
drive output, 6.7 ns outside           +3.785 ns      +1.563 ns   +1.906 ns    +1.679 ns     +1.786 ns
``apb_paddr`` to ``apb_prdata``        +2.594 ns      +2.594 ns   +3.350 ns    +3.066 ns     +3.044 ns
shift and capture, ``rst_n`` recovery  +3.506 ns      +1.284 ns   +4.004 ns    +2.894 ns     +2.942 ns
=====================================  =============  ==========  ===========  ============  ===========

The 75 MHz netlist was synthesized against 13.333 ns, and the layout's repair stops once a path meets that period, so its stages stand about 1.9 ns inside the period and would miss 11.111 ns by up to 0.40 ns.
Synthesized against the grade's own SDC, the same RTL maps its adders and the Booth select for delay (18,192 cells and 181,889 um² without the memories, against 17,679 cells and 181,482 um²), and the layout's repair sizes against 11.111 ns.
At placement every stage then had at least +0.928 ns, 8.4% of the period, before any change to the RTL, so the rule that the RTL is changed until placed timing at ss is within 5% of the period was met with revision B's RTL as it is.
We keep that RTL and hold the moves of the architecture's speed grade plan in reserve:

* Encoding the weight's Booth digits in stage I shortens only the weight's path into M1. The data operand's path binds 0.04 ns later when routed, so the worst M1 path would gain at most that, for 16 more flops a lane and a changed multiplier port.
* Splitting the compression tree between M1 and M2 takes a third carry-save row of 33 bits into the M1 register for each sum (66 flops a lane) and a full-adder level into M2.
* Giving each lane its own last stage of ``coef_valid_delay`` and ``remod_first_delay`` and a registered copy of the leak setting lifts R, A and the leak path, which start at registers of the sequencer and the register file that drive all three lanes across the band. Routed, R (+0.573 ns) and A (+0.663 ns) are the two worst paths, each through a chain of four repair buffers from the sequencer, so this is the first move if the margin must grow. It gains about 0.12 ns for the block before M1 from the weight (+0.688 ns) binds.
* Moving the clamp and saturation detect behind ``sum_ready`` would lift the harmonic sum (+0.830 ns).

Because the grade's RTL is revision B's patched copy, it is the same as revision B cycle for cycle at the probe and drive ports and at every memory slot, and the locked bench with the revision B patch runs on it unchanged at an 11.111 ns clock.
The APB port is the exception that any change of the core clock brings: an access that needs the core waits the same number of ``clk`` cycles as in the base, lane wait included, so at some phases of the two clocks it ends one ``apb_pclk`` cycle earlier (specification, section *Speed grade at 90 MHz*).
No unit's ports change, so no unit check is added.
``fast/rtl`` is where a grade unit would go (one module per file, laid over the patched copy by ``make fast-sources``), and it holds none.

Constraints
~~~~~~~~~~~

``fast/cfb_fast.sdc`` is the project's SDC with 11.111 ns as the func core period and as the bound of the reset pins and of both crossing directions, which are one core period for the reasons given there.
Shift and capture keep 50 ns, and the port budgets keep their values in ns, so the probe input and the drive output each have 2.222 ns less inside the block than at 75 MHz.
Synthesis reads the grade's SDC, so its netlist is mapped for 11.111 ns.

Floorplan, grid, clock tree and resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade reads the base's outline, macro, row, pin, grid, tap-cell, scan and clock-tree scripts unchanged, with the base's utilization and density settings.
Its memories stand where the base's do and every pin is at the base's position (``make fast-pins`` compares the abstract LEF views and the memories' placements).
Revision B's function is in the netlist, so the grade keeps no net for a later tap.
The tree is built with the base's settings, and its insertion is 3.162 ns at ss, under the 3.5 ns cap.
Power rises with the clock to about 96 mW (80.4 mW at 75 MHz), with the memories at their Liberty power and 3 mW each for IR, so the static drop should be about 6 mV (0.38% of a rail).

The repair at global route buffers the link resets for load and hold, and in the first layouts it left the core end's flops at different depths of the reset's buffer tree: ``acknowledge_toggle``, ``accepted`` and ``host_request`` 0.94 ns later than the request synchronizer at ss, a spread of 1.180 ns against the reset-skew bench's 0.7 ns window.
The grade's global-route hook therefore moves the reset pin of every flop of a link end onto the net of that end's latest flop, where both nets hang on the same buffer tree, before the base's antenna hook runs.
The base runs the same hook: in its first layout of release 1.10 the core end was 0.720 ns wide at ss, with ``host_request`` on a later branch of the tree.
A later release only adds removal slack, and recovery keeps most of a period.

Spare cells
~~~~~~~~~~~

The share is counted against the grade's synthesized cell area, 181,889 um², and held to 2.0% +- 0.2%.
The lattice, reach and channel clusters are the base's.
The grade's likely late changes are timing fixes on the core clock.
Each lane, the sequencer, the harmonic sum, the alignment delay, the receiver and the saturation flags get a core cluster of two sdfrtp_4 and four gates within reach, so that a lane can take its own copies of the two sequencer stages that bind (``coef_valid_delay[2]`` and ``remod_first_delay[3]``) by a metal change.
A lane's own copy of the leak setting would take four more flops a lane, and is not carried by the spares.
The APB clock is unchanged, so each group of APB registers (saturation synchronizers, configuration, handshake hold) gets one APB cluster of four flops.
The drive clusters stand beside the sequencer, the harmonic sum and the alignment delay, whose nets cross the band, and the read clusters beside the drivers of ``apb_prdata``.
The cluster kinds are those of the compact derivative.
As built there are 97 clusters (81 gate, 3 drive, 8 core, 3 apb, 2 read), 3,856 um² or 2.12%, and every site lies within 141.0 um of a cluster.
The chains hold 6 x 347 and 2 x 346 flops on core_clk and 134 on apb_clk.

``make floorplan_check_fast`` runs the floorplan check with ``--outline fast``, which holds the grade to the base's targets with this spare plan: within 150 um of each likely change, 2 core_clk flops at each lane, the receiver, the saturation flags, the sequencer, the alignment delay and the harmonic sum, 4 apb_clk flops at each group of APB registers, 2 inv_4 at the sequencer, the harmonic sum and the alignment delay, and 8 mux2 at the read path.
It fails against a netlist of twice the cells (``make floorplan_check_fast_bad_share``).

Low-power revision
------------------

``cfb_lp`` is revision B's function at the requirements' 75 MHz, with every target unchanged, as a drop-in for the base: the base's die, pins and memory positions.
Its goal is a sign-off workload power of at most 60 mW (``signoff/cfb_lp.limits.toml``, the base's limits with a goal on ``power_mw``).
The power is sign-off's power check: the bench's run ``test=workload`` taken whole, at tt, in func, as for the base, so the two figures compare.
It is a mask set of its own with its own netlist.
Its files are in ``lp/``: the revision's units (``lp/rtl``, laid over revision B's patched copy by ``make lp-sources``), its bench additions (``lp/tb``), flow settings (``config.mk``), spare plan (``spares_chains.tcl``) and build rules (``lp.mk``).
It reads the base's SDC and every other hook unchanged.

Measured power of the base
~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's power check of the released base (release 1.2's run of release 1.0's inputs), read by ``scripts/power_breakdown.py``:

==============================  =========
figure                          mW
==============================  =========
total                           80.424
internal                        40.869
switching                       9.459
leakage                         0.096
clock network                   5.470
sequential                      7.988
combinational                   8.075
macro                           58.891
==============================  =========

The macro figure is the memories' Liberty power, 28.891 mW, and the specification's 3 mW a memory for the ten, which no design change moves.
Each memory's Liberty power is 2.887 to 2.891 mW, of which 2.877 mW is internal power on its clock pins: the typical view charges 9.589 pJ on each edge of clk0 and of clk1 whatever csb does, so a clocked port costs 1.438 mW at 75 MHz.
The workload's own simulation (sign-off's activity file) gives each port's share of the run with csb low:

================================  ===========  ===========
memory                            port 0       port 1
================================  ===========  ===========
state, lanes 0 and 1 (4)          42.1%        0
state, lane 2 (2)                 38.4%        0
coefficients, each lane (3)       21.7%        0
alignment delay                   3.7%         0
================================  ===========  ===========

These agree with the schedule: 88 state cycles in 208 (42.3%), 80 for lane 2 (38.5%), 44 coefficient cycles (21.2%) with the register file's accesses on top, and 8 alignment cycles (3.8%).
The ten port 0 selects come to 3.143 memory-runs, or 653 port-cycles a frame.
Revision B stores no state for a frame in the abort gap, so in its sign-off run of the same workload the state memories are selected in 39.7% of the run (36.2% in lane 2), and its port 0 selects come to 3.000 memory-runs; its power is 80.387 mW, since the memories' clocks are charged alike.

The cells take 80.424 - 58.891 = 21.533 mW in sign-off's classes: sequential 7.988 mW, clock network 5.470 mW and combinational 8.075 mW.
The instance table splits the same 13.545 mW of clock network and combinational cells as 5.629 and 7.915 mW, because it counts every clock buffer and inverter by cell name.
A flop's power is mostly its clock pin.
The lanes' stage registers (operands, multiplier, leak, A and R), loaded every cycle, cost 3.8 uW a flop (4.885 mW for 1,284 flops in the three lanes), and the gated ``partial_i`` and ``partial_q`` 0.7 uW a flop.

Moves
~~~~~

* Port 1: each memory's ``clk1`` comes from a kit clock gate (``sdlclkp_4``) whose enable is tied low and whose test enable is ``scan_en``, with ``csb1`` high as before.
  In func and capture it never toggles, and in shift it toggles with the tree.
  A tie cell would leave the pin unclocked, which the timers report as an unclocked register pin.
  Behind the shut gate the timers carry no clock to ``clk1`` either, in any mode (the router's timer reports the ten pins as unclocked, sign-off's timer gives them no clock without a report), so ``clk1`` is a stopped clock pin and is not timed.
  That is safe because ``csb1`` is held high, ``addr1`` is tied and ``dout1`` has no reader, so port 1 never makes an access.
  The revision's constraint check in the flow accepts exactly these ten pins, and the insertion check lists them by name and fails on any other memory clock pin without a clock.
  Saving 10 x 1.438 = 14.38 mW.
* Port 0: each memory's ``clk0`` comes from its own kit clock gate beside the memory, whose enable is the wrapper's ``enable``, the net that drives ``csb0`` through its inverter, and whose test enable is ``scan_en``.
  The gate is open in exactly the cycles in which the memory is selected, including reset and the first cycle after it (the sequencer's sweep holds every state and coefficient memory selected at address 0 from reset on) and the register file's coefficient accesses.
  No look-ahead flop is used.
  From the base's measured shares port 0 keeps 1.438 x 3.143 = 4.52 mW, a saving of 9.86 mW (4.31 mW kept with revision B's shares).
* Lane stage registers: a lane issues in 135 of the 208 cycles of a frame and idles in 73 (35.1%), but its stage registers load every cycle.
  Each lane gets a kit clock gate for each stage group, enabled by the lane's real issue (``issue_real``, which leaves out lane 2's idle last slot) delayed to the cycle before the group loads.
  A held operand register also holds the multiplier's inputs, so its tree does not toggle in idle cycles.
  From the breakdown the flops alone save 0.351 x 4.885 = 1.71 mW, and the tree's leaves behind the gates stop with them, so the move is worth more than 1 mW and is taken.
  Every consumer of a stage register reads it only in the cycle after a load that an issue brought, where the gated register holds the same value as revision B's.

  For an issue in cycle c each gate is open, and its group loads at the end of, these cycles:

  ================  ======================================  ===============
  stage group       gate enable                             open in cycle
  ================  ======================================  ===============
  operands (I)      ``issue_real``                          c
  M1 and M2         ``issue_real`` delayed 1 or 2           c+1 and c+2
  leak              demodulation read delayed 2             c+2
  A                 ``issue_real`` delayed 3                c+3
  R                 ``issue_real`` delayed 4                c+4
  ================  ======================================  ===============

  The correction of the bin issues at c+5 and reads ``r_i``, the remodulation at c+10 reads ``r_i`` again, and the partial sum takes ``a_i`` four cycles after the remodulation.
* Not taken: the memories' read-data registers (0.948 mW for 320 flops) would save at most (1 - share) of that, about 0.65 mW, under the 1 mW bar.

Estimate: 80.42 - 14.38 - 9.86 = 56.2 mW with the memory moves, and about 54 mW with the lane gates, against the 60 mW goal.
The 20 memory gates and the lane gates add about 3 uW each at their clock pins.
Each attempt is judged by sign-off's power check run with ``--only`` on the laid-out database, with the workload's activity, and recorded in the run record with its breakdown.

Function
~~~~~~~~

The revision is cycle for cycle revision B at every port and at every memory access, and the locked bench with the revision B patch runs on it unchanged.
The lockstep check (``make lp-lockstep``) runs the same bench on a wrapper that holds both the revision and revision B, driven alike, and fails on the first cycle in which any output differs, any memory's port 0 select differs, its write enable or address differs while it is selected, its write data or mask differ in a write, or a memory takes a different number of accesses at its own clock.
Write data are compared in writes only, because a read ignores them and the gated R register keeps its last load where revision B's loads every cycle, so ``din0`` differs in reads.
The gates are in the RTL, as instances of the kit's gate cell behind the revision's own module ``cfb_lp_clock_gate``, so that equivalence holds between the RTL and the netlists.
Each memory wrapper asserts in simulation, at every falling clock edge, that the gated clock is still high if the memory was selected at the rising edge before it, during reset too.
The assertion must fail the bench on a copy whose gate enable is a registered look-ahead that resets to 0 (``make lp-gate-assert-bad``).
The test modes follow the project's rule for its clock gates: every gate's test enable is ``scan_en``, so in shift every memory pin is clocked and timed, and memory contents are not kept across a scan test.

Units: ``cfb_sram`` gains a ``test_enable`` port and the two gates, so the revision has its own ``cfb_sram`` and passes ``scan_en`` to it from ``cfb_lane`` and ``cfb_align``; ``cfb_lane`` also holds the lane gates.
The multiplier keeps its ports and takes its clock from its gate.
The released ``cfb_sram`` has no unit check of its own; the revision's wrapper gets one (``make lp-sram-check``), which drives selects, writes, reads and scan shift into the wrapper and its model and must fail on a wrapper whose port 0 gate takes a look-ahead enable.

Timing
~~~~~~

A gate in series with the leaf buffer that drives a memory's clock pin in the base would put the memory pins at 3.4 to 3.7 ns, over the 3.5 ns cap that holds flops and memory pins alike.
The project's tree builder balances a clock gate's branch against the rest of the tree, so the memory gates and the lane gates are sinks of a tree that is built for them rather than buffers added to the base's.
In the routed revision each memory gate hangs on a leaf buffer with five other sinks, and the memory pins arrive at 3.080 to 3.286 ns at ss, under the latest flop (3.413 ns, a lane's multiplier register behind its gate) and the cap.
The router's repair sizes the memory gates down to ``sdlclkp_1``, which drives the one pin.
The gate's enable has the select-to-memory path's slack (about 5.9 ns at ss), less the latch's setup (about 0.45 ns) and the gate's clock arriving ahead of the memory's (about 0.4 ns).
The gate's delay adds setup to the memory inputs and takes hold from them at ff, where the flow repairs with its 0.1 ns margin.
The read data leave the memory after the falling edge of its gated clock and are captured at the next rising edge of the wrapper's clock; that half period (4.43 ns for the macro and its wire at ss) had about 4.5 ns of slack and loses the gate's delay.
The lane gates' enables come from flops and have most of a period.
Flops and memory pins are read at ss, tt and ff by ``make lp-clock-insertion`` before routing is judged.

Floorplan and spare cells
~~~~~~~~~~~~~~~~~~~~~~~~~

The revision reads the base's outline, macro, row, pin, grid, tap-cell, scan and clock-tree scripts unchanged, the speed grade's global-route hook, which puts the flops of each link end on one reset net, and the two-lane derivative's clock-tree hook, which clones each lane stage gate for every cluster of at most 20 flops (section *Two-lane derivative*), since without it lane 2's operand stage registers took the clock 3.603 ns after the pin at ss in the first layout of release 1.10, over the 3.5 ns cap.
Its pins and memory positions are compared with the base's by ``make lp-pins``.
The spare plan is the revision's own: 2.0% +- 0.2% of its synthesized cell area, every site within 150 um of a cluster, on the base's lattice and channels.
Its likely late changes are a gate's enable (a term added to or taken from a memory select or a stage valid) and timing fixes on the core clock, so a gate cluster stands beside each memory's clock gates and each lane's stage gates, with the speed grade's core, drive, APB and read clusters.
Every memory's gates lie within reach of the gate cluster in its channel, and each lane gets one more gate cluster beside its stage registers.
As built there are 99 clusters (83 gate, 3 drive, 8 core, 3 apb, 2 read), 3,916 um² or 2.14% of the revision's 182,732 um² of synthesized cells, and every site lies within 141.8 um of a cluster.
The chains hold 8 x 349 flops on core_clk and 134 on apb_clk.

``make floorplan_check_lp`` runs the floorplan check with ``--outline lp``, which holds the speed grade's targets and, within 150 um, an ``a21oi`` beside every memory clock gate and every lane stage gate.
It must fail against a netlist of twice the cells (``make floorplan_check_lp_bad_share``).

Two-lane derivative
-------------------

``cfb_2lane`` is the low-power revision at the sizing parameter's planned value, ``LANES = 2``: seven memories, 16 bins a lane and 64 bin updates a lane in each frame.
Every target of the specification holds unchanged, with the low-power revision's 60 mW goal, a planned size of 25,600 cells and a die goal of 3,345,000 to 3,415,000 um² (``signoff/cfb_2lane.limits.toml``).
It is a mask set of its own with its own netlist, outline and pin positions, so it is not a drop-in for the base, and the pin names, directions and edges are the base's.
Its files are in ``twolane/``, its cases are ``tests/cases/lanes2_*``, and it reads the low-power revision's units, the base's SDC and the base's layout scripts unchanged.

Top and cases
~~~~~~~~~~~~~

Sign-off's bench, coverage, mutants and RTL check read the design with its parameter defaults, so ``make twolane-sources`` copies the low-power revision's RTL and changes one line of the top, the default of ``LANES`` from 3 to 2, and the derivative's design file lists that copy.
The ID register then reads 0x43464220.

The locked cases were made at three lanes, and several of them depend on the lane period (frames that arrive while the lanes are busy, dropped frames, the abort gap, the saturation flag cycles).
The case generator takes the lane count as an argument, and every spacing that it derives from the lane period follows it (the flags case builds its state with frames ``PERIOD + 5`` cycles apart, 140 at three lanes and 200 at two).
At three lanes it writes the locked files byte for byte, which ``make cases-check`` holds.
At two lanes it writes the same scenarios with the same seeds, against the revision B model, as ``tests/cases/lanes2_*``, and the derivative's bench runs name them with ``+case=``.

Schedule
~~~~~~~~

A lane issues 13 groups of five bins (the last holds four) in 195 of the 208 cycles of a frame, so the bench's ``lane_cycles`` figure, the period less one, is 194 against the limit of 195.
Probe to drive at D = 0 is 209 to 221 cycles.
A frame whose cavity 0 beat comes in the cycle after the last beat of a frame that found the lanes idle waits a whole period, and its first drive beat leaves 2 x 195 + 10 = 400 cycles after its probe beat (limit 416), which the model's own tests hold at both lane counts.
A lane idles in 13 cycles of 208, so the lane stage gates save little at two lanes and the memory gates carry the saving.

Size and outline
~~~~~~~~~~~~~~~~

The first synthesis of the derivative's RTL gave 12,713 cells and seven memories, 131,784 um² of cells, 2,283 flops and 45 clock gates (17,788 cells and 2,898 flops at three lanes).
The outline follows the base's rule, 45% utilization at 3:2 with the memories counted:

    A_core = (131,784 + 7 x 190,712) / 0.45 = 3,259,493 um²

The height is taken among the row counts near 1,474 um at which both memory rows cover the outer core row and have their top edges 0.8 um above a multiple of 6.9 um.
540 rows (1,468.80 um) is the nearest, and 4,824 sites (2,219.04 um) then give 3,259,326 um², 45.00% and an aspect of 1.51.

=============  ==============================  ==============
item           value                           note
=============  ==============================  ==============
core           16.10 16.32 2,235.14 1,485.12   4,824 x 540
die            2,251.24 x 1,501.44 um          3,380,102 um²
utilization    45.00%                          131,784 um² of cells
=============  ==============================  ==============

The die is 70.7% of the base's and lies inside the die goal.

Memory rows
~~~~~~~~~~~

The arrangement is the base scripts' two-lane case, which the memory script picks from the memory count and which stops on a count that is not a whole number of lanes.
Port 0 faces the band, and each memory has its 60 um channel on its west, address side.

========  =============================================  ======  ====================  ===================
row       memories, west to east                         orient  y, bottom to top       x
========  =============================================  ======  ====================  ===================
north     lane 0 state_i, state_q, coef, alignment       R0      1,086.80 to 1,484.30  76.36 to 2,176.26
south     lane 1 state_i, state_q, coef                  MX      17.30 to 414.80       76.36 to 1,636.22
========  =============================================  ======  ====================  ===================

The north row takes 2,160.16 um of the 2,219.04 um core for four memories and their channels, which leaves 58.88 um east of the alignment memory, so the alignment memory stays in the row and the band is free.
The band is 672.0 um high.
The south row leaves 598.9 um of the south edge free at its east end, where the APB and scan pins and the register file lie.

Pins, grid and clock
~~~~~~~~~~~~~~~~~~~~

The base's pin script places the probe pins at the middle of the west edge, the drive pins on the east edge at the band's mid-height, ``clk`` in the south channel nearest the centre line (x 1,126.31 um) and the APB and scan pins on the free south edge east of the south row.
The base's grid script gives the same met4 and met5 straps and the same feeds at the met5 strap ends on the west and east edges.
At about 42 mW the rails carry about 27 mA each, so the drop stays well inside 3%.

The base's clock-tree script builds the trunk from ``clk`` into the band and the tree from the sources.
At clock tree synthesis the latest flop is reached 2.997 ns after the ``clk`` edge at ss and the latest memory clock pin 2.956 ns, against the 3.5 ns cap (3.413 and 3.286 ns in the low-power revision's routed layout).

Each lane stage gate is a sink of the upper tree, and in the first layout its flops hung from it through about two levels of cluster buffers, where a free flop lies about seven buffer levels from the root.
``make twolane-gate-balance`` measures the flops behind each kind of gate at clock tree synthesis, at ss, and fails if those behind the lane stage gates end more than 0.05 ns from the free ones on average:

==========================  =====  =====================  =====================
sinks                       count  first layout           leaf copies (kept)
                                   min / mean / max, ns   min / mean / max, ns
==========================  =====  =====================  =====================
free                        747    2.569 / 2.658 / 2.833  2.742 / 2.847 / 2.949
behind lane stage gates     856    2.722 / 2.825 / 2.899  2.770 / 2.872 / 2.997
behind memory gates         7      2.658 / 2.722 / 2.854  2.789 / 2.857 / 2.956
behind other gates          572    2.686 / 2.765 / 2.894  2.834 / 2.907 / 2.976
==========================  =====  =====================  =====================

In the first layout the gated flops ended 0.167 ns after the free ones on average (0.090 ns at three lanes, where the same check fails).
The tree builder counts a gate as one buffer level, but a gate with two levels of cluster buffers below it is slower than the level that it replaces.
Two fixes were tried at clock tree synthesis:

* Each gate moved up one level, onto the net that feeds its buffer.
  The gated flops came 0.204 ns earlier on average, but lane 0's gates overshot (its A stage 0.32 ns before the free flops), and the extra loads on the upper tree moved the latest free flop to 3.139 ns and a memory pin to 3.161 ns.
  Not taken.
* Before the tree is built, each gate is copied once for every cluster of at most 20 of its flops, and each copy is placed at its cluster's centre with the gate's enable, test enable and clock (``twolane/cts_setup.tcl``), so that a copy takes a leaf buffer's place, as the memory gates do.
  The ten gates become 64, with 0.9 buffer levels below a gate on average, and the gated flops end 0.025 ns after the free ones.
  Clusters of 40 left 0.093 ns, and of 30 gave 0.007 ns but the latest sink at 3.047 ns.
  Taken with 20.

With the copies, func setup at ss at global route rose from +1.804 to +2.125 ns and global-route overflow fell from 1 to 0, for a latest sink 0.1 ns later.
The synthesized, placed and final netlists are proved equal to the RTL with the copies in the final one.

Spare cells
~~~~~~~~~~~

The spare plan is the low-power revision's without lane 2, on the same lattice and channels: a gate cluster in each memory's channel and one beside each lane's stage gates, and core, drive, APB and read clusters for timing fixes on the clocks.
The channel clusters sit at the middle of the memory rows, while each memory's clock gate is placed at the memory's band edge, about 213 um away, so the gate clusters of the lattice and of the band serve the memory gates.
The floorplan check holds an ``a21oi`` within 150 um of every memory clock gate and every lane stage gate.
Over the smaller core the low-power revision's six-cell gate cluster gave 2.58%, so a gate cluster holds an inverter, a ``nor2b`` and an ``a21oi``, which make any gate of two inputs.
As placed there are 84 clusters (69 gate, 3 drive, 7 core, 3 apb, 2 read), 2,619 um² or 1.99% of the synthesized cell area.

Power
~~~~~

Each state memory's port 0 is selected in 128 cycles of a frame (62%), each coefficient memory in 64 plus the register file's accesses, and the alignment memory in 8.
The workload's own simulation in sign-off's power check of the first layout gives 57.2% for each state memory (revision B stores no state for a frame in the abort gap), 31.1% for each coefficient memory and 3.7% for the alignment memory, 3.11 memory-runs in all.
The work a frame does not change with the lane count: both configurations issue 384 real passes a frame, so the stage registers, loaded in 192 of 208 cycles, cost about 3.0 mW as at three lanes, and the multiplier's switching stays.
Only the free flops, the tree and the read-data registers shrink with the lanes.
With the low-power revision's figures (1.438 mW a clocked port, 3.8 uW a loaded stage flop) the estimate is:

===========================  ===========  ===========
figure                       cfb_lp, mW   cfb_2lane, mW
===========================  ===========  ===========
memories at 3 mW             30.0         21.0
memories' Liberty power      4.444        about 4.5
cells                        18.850       about 16.5
total                        53.293       about 42
===========================  ===========  ===========

At about 42 mW each rail carries about 27 mA.
Sign-off's power check measured 42.328 mW on the first layout and 43.499 mW with the stage gate copies (run record *Two-lane derivative*).

Merged-memory derivative
------------------------

``cfb_merged`` is revision B's function at three lanes with each lane's state I, state Q and both coefficient banks in one memory, so the block holds four memories instead of ten.
In the base a lane memory uses at most 44 or 88 of its 256 words, and only through port 0.
A lane's 176 words fit one macro, and the macro's second port, which can only read, gives back the read bandwidth of the lane's three memories.
It is a mask set of its own with its own netlist, outline and pin positions, so it is not a drop-in for the base, and the pin names, directions and edges are the base's.
Every target of the specification holds unchanged, with a cell limit of 42,000 and a die goal of 2,200,000 to 2,500,000 um² (``signoff/cfb_merged.limits.toml``).
Its files are in ``merged/``: the derivative's units in ``merged/rtl``, which ``make merged-sources`` lays over revision B's patched copy, its lockstep bench in ``merged/tb``, its proof in ``merged/proof``, and its build, check and layout rules and scripts.

====================  ===================  ==============================================================================
unit                  module               function
====================  ===================  ==============================================================================
top                   ``cfb``              revision B's top with the memory schedule added
memory schedule       ``cfb_mem_sched``    port 1 read-ahead cursor and staging buffer strobes, shared by the lanes
rotator lane          ``cfb_lane``         revision B's lane with one lane memory, stage L fed from the staging buffer
lane memory           ``cfb_lane_mem``     staging buffer, write queue and the selects of both ports
memory wrapper        ``cfb_sram_dual``    both ports of the macro, read data of each registered
====================  ===================  ==============================================================================

The receiver, sequencer, harmonic sum, alignment delay with its ``cfb_sram`` and the register file are revision B's.

Memory map
~~~~~~~~~~

A lane memory is addressed as {region, cavity, slot}, with two, two and four bits.

======  ===================  ================
region  content              words used
======  ===================  ================
0       state I              4 x 11 = 44
1       state Q              44
2       coefficient bank 0   44
3       coefficient bank 1   44
======  ===================  ================

Slots 0 to 10 are used at three lanes, and lane 2 has no bin at slot 10.
The register file's coefficient window (bank k, cavity c, bin b) goes to lane b mod 3 at slot b div 3, as in the base.
The register file sends a five-bit slot and the lane drops its top bit, which is always 0 at three lanes.
The sweep after a core reset writes zero to all 256 words through port 0.
The alignment memory is the base's.

Schedule
~~~~~~~~

The sequencer is revision B's, cycle for cycle.
A group of five bins takes 15 cycles, with the demodulation issues in cycles 0 to 4, the corrections in 5 to 9 and the remodulations in 10 to 14, and a frame has 9 groups, the last of them with four bins.
The lane period stays 135 cycles.
In the locked bench's workload run on the derivative (``make merged-bench``, ``test=workload``), ``lane_cycles`` is 134 and the drive latency 161 cycles, the same as revision B's.

A group needs 15 reads and 10 writes.
Port 1 reads in every cycle of a group.
The group's own five coefficients are read in cycles 3 to 7, three cycles after each demodulation issue and two before its correction, as in the base.
The other ten cycles read the state words of the next group, I before Q for each bin, in the order in which stage L takes them.
A cursor in ``cfb_mem_sched`` names the bin read ahead as {cavity, slot} and steps after each Q read.
It is set to cavity 0, slot 0 when the frame enters its last group, which has no next group and reads group 0 of the next frame instead.
After a core reset it starts at slot 5, which is group 1.

Port 0 serves the sweep first, then the register file, then the write queue.
The register file is served in exactly revision B's cycles, which are the first cycle after the request in which the lane reads no coefficient, so ``apb_pready`` and ``apb_prdata`` keep revision B's timing.
A register access can therefore take any cycle but 3 to 7, and it delays the queue's words by one cycle.
Read data of either port are registered at the rising edge after the macro gives them, so a word read in cycle t is in the port's read data register in cycle t + 2, as in the base.

Both ports in a middle group, with no register access:

.. list-table::
   :header-rows: 1
   :widths: 8 24 34 34

   * - cycle
     - issue
     - port 1 reads
     - port 0 writes
   * - 0
     - demodulation, bin 0
     - next group, bin 0, state I
     - queued words of the group before, if any
   * - 1
     - demodulation, bin 1
     - next group, bin 0, state Q
     - as in cycle 0
   * - 2
     - demodulation, bin 2
     - next group, bin 1, state I
     - nothing
   * - 3
     - demodulation, bin 3
     - coefficient of bin 0
     - nothing
   * - 4
     - demodulation, bin 4
     - coefficient of bin 1
     - nothing
   * - 5
     - correction, bin 0
     - coefficient of bin 2
     - bin 0, state I
   * - 6
     - correction, bin 1
     - coefficient of bin 3
     - bin 0, state Q
   * - 7
     - correction, bin 2
     - coefficient of bin 4
     - bin 1, state I
   * - 8
     - correction, bin 3
     - next group, bin 1, state Q
     - bin 1, state Q
   * - 9
     - correction, bin 4
     - next group, bin 2, state I
     - bin 2, state I
   * - 10
     - remodulation, bin 0
     - next group, bin 2, state Q
     - bin 2, state Q
   * - 11
     - remodulation, bin 1
     - next group, bin 3, state I
     - bin 3, state I
   * - 12
     - remodulation, bin 2
     - next group, bin 3, state Q
     - bin 3, state Q
   * - 13
     - remodulation, bin 3
     - next group, bin 4, state I
     - bin 4, state I
   * - 14
     - remodulation, bin 4
     - next group, bin 4, state Q
     - bin 4, state Q

Other groups differ from it as follows:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - group
     - port 1
     - port 0
   * - last group of a frame (four bins)
     - Cycles 0 to 2 and 8 to 14 read group 0 of the next frame (cavity 0, slots 0 to 4). Coefficients are read in cycles 3 to 6, and cycle 7 is idle.
     - Eight words in cycles 5 to 12. Cycle 7 can also serve a register access.
   * - group with lane 2's idle slot (slot 10: bin 0 of group 2, bin 1 of group 4, bin 2 of group 6, bin 3 of group 8)
     - The idle bin's words are read ahead and popped and its coefficient is read, as for any bin, and none of them is used.
     - ``issue_real`` is low, so the correction stores nothing and lane 2's queue holds two words fewer from that cycle.
   * - first frame after a core reset, group 0
     - No state word of group 0 is read, because the staging buffer already holds them. Group 1 (cavity 0, slots 5 to 9) is read from cycle 0 as in any group.
     - The write queue starts empty.

Between frames port 1 is idle and port 0 serves the register file in any cycle.

Staging buffer
~~~~~~~~~~~~~~

Each lane holds two queues of five 32-bit words, one for state I and one for state Q.
Entry 0 of each queue is the head, a register that feeds the leak stage directly.
Stage L subtracts the leak from the head into the leaked register, and stage A adds the product to that, exactly as the base does from its memory's read data register.
No mux stands in front of stage L, so stage A gains no mux level.

Stage L takes a bin two cycles after its demodulation issue, so in cycles 2 to 6 of a group.
In each of those cycles both queues shift by one entry, whether the position holds a bin or not, so every group pops five bins.
A word read ahead in cycle t enters the queue at the end of cycle t + 2, in the entry after the last valid one, counted after the same cycle's pop.
``cfb_mem_sched`` keeps the counts (``count_i``, ``count_q``) and gives each lane the same one-hot load strobes, and each entry takes either the strobed word or the entry behind it.
Words held at the end of each cycle of a middle group:

=====  =====================  ==========================  =======  =======
cycle  pop                    load                        I words  Q words
=====  =====================  ==========================  =======  =======
0                             this group, bin 4, state I  5        4
1                             this group, bin 4, state Q  5        5
2      bin 0 of this group    next group, bin 0, state I  5        4
3      bin 1                  next group, bin 0, state Q  4        4
4      bin 2                  next group, bin 1, state I  4        3
5      bin 3                                              3        2
6      bin 4                                              2        1
7-9                                                       2        1
10                            next group, bin 1, state Q  2        2
11                            next group, bin 2, state I  3        2
12                            next group, bin 2, state Q  3        3
13                            next group, bin 3, state I  4        3
14                            next group, bin 3, state Q  4        4
=====  =====================  ==========================  =======  =======

At the end of the last group the buffer holds group 0 of the next frame, and keeps it while the lane is idle, since the last two loads come in the two cycles after the group.
The group before the last reads five bins ahead, so its cursor runs past cavity 3, slot 10 to cavity 0, slot 0 for the fifth.
That entry is popped in the last group's cycle 6 and not used.
``cfb_mem_sched`` asserts in simulation that no pop finds a queue empty and no load goes past the fifth entry ("staging buffer out of range").

Write queue
~~~~~~~~~~~

A correction issue makes a bin's new I and Q in one cycle, and port 0 writes one word a cycle.
Cycles 5 to 9 therefore make ten words and can write five, so the write queue is part of every group, not only of a busy one.
Port 0 writes the oldest word in each cycle that the sweep and the register file leave free, which is the queue's head, or the new I word itself when the queue is empty.
Each lane memory has a queue of ``QUEUE_DEPTH`` = 6 entries, each with a 32-bit word and a 7-bit address (state I or Q, cavity, slot).
The queue takes a bin only where revision B stores it, so a frame in the abort gap (``frame_gap_hold``) adds nothing, and a dropped frame does not start the lanes at all.

Words in the queue at the end of each cycle:

=====================  ================  =============================  =============================
cycle                  no access         register access in cycle 8     register access in cycle 9
=====================  ================  =============================  =============================
0 to 4                 0                 0                              0
5                      1                 1                              1
6                      2                 2                              2
7                      3                 3                              3
8                      4                 5                              4
9                      5                 6                              6
10                     4                 5                              5
11                     3                 4                              4
12                     2                 3                              3
13                     1                 2                              2
14                     0                 1                              1
0 of the next group    0                 0                              0
=====================  ================  =============================  =============================

The depth of six follows from this count:

* Only a correction issue adds to the queue, two words in each of cycles 5 to 9, and port 0 writes a word in every cycle but those that the register file takes.
  The sweep runs only while no frame does.
* A lane serves a register access only in a cycle in which it reads no coefficient, so never in cycles 3 to 7 of a group other than the last.
  Two serves of a lane are at least six cycles apart, because the register file holds the request until the lane's done (the serve cycle + 3), drops it and its accepted flag in the next cycle, and needs a new APB access through the request crossing before the next; ``host_busy`` keeps the lane from serving one request twice.
  With the 40 ns APB clock the closest pair seen in the directed runs was 21 cycles apart.
  At most one serve therefore falls in cycles 5 to 9, and it can only be in cycle 8 or 9.
* With the queue empty at the end of cycle 4, it holds at most 5 + 1 = 6 words at the end of cycle 9.
* Cycles 10 to 14 and 0 to 4 of the next group add nothing, and no serve falls in cycles 3 and 4.
  After a serve in cycle 8 or 9 only one more fits before cycle 5 of the next group, so six words are written in cycles 10 to 14, 0 and 1.
  Without one, five words meet at most two serves in the same seven cycles.
  The queue is therefore empty again by the end of cycle 1 of the next group, and the argument holds for every group.
* The last group makes eight words in cycles 5 to 8 and holds at most five.

Six words are reached only with a serve in cycle 8 or 9.
A serve in cycles 8 to 14 leaves words for the next group, at most two, which are written in its cycles 0 and 1.
``cfb_lane_mem`` asserts in simulation at every store that the queue stays within its depth ("write queue over its depth"), and ``make merged-proof`` proves the bound formally (see Verification below).

Core reset
~~~~~~~~~~

The first group of a frame is read ahead during the last group of the frame before, but after a core reset there is no frame before.
If ``rst_n`` rises in cycle c, the sweep's last write is in c + 257 and CORE_READY is 1 from c + 258.
A turn-marked cavity 0 beat in c + 257 with the other beats back to back gives the first demodulations in c + 263 and coefficient reads from c + 266.
Only c + 258 to c + 265 would be left for the ten state reads of group 0, so bin 4 would miss its words, and the datapath flops have no reset.

The sweep leaves every state word at zero, so the staging buffer is cleared while the sweep runs and its counts reset to five and five, which marks it as holding group 0 of the first frame.
The cursor leaves reset at slot 5, so the first frame reads nothing ahead for group 0, and its group 0 reads group 1 as in any frame.
The write queue's count resets to 0.
Frames are taken only after CORE_READY, so neither port serves a frame during the sweep.

Hazards
~~~~~~~

The macro does not define a port 1 read of a word that port 0 writes in the same cycle, and a word read ahead must not be older than its last store.
Neither can happen:

* In group g port 0 writes the bins of group g, queued words of group g - 1 (in cycles 0 and 1 at most) or a word of the idle coefficient bank for the register file.
  The sweep writes while no frame runs, so port 1 is idle then.
  The register file's write to the active bank or with an apply pending is refused.
* Port 1 reads the state words of group g + 1 and the coefficients of group g from the active bank.
* A frame has 9 groups, so the bins of groups g - 1, g and g + 1 are different words.
  Across a frame boundary the last group's queued words (cavity 3, slots 7 to 10) never meet the first group's read-ahead of group 1 (cavity 0, slots 5 to 9), and the last group's read-ahead of the next frame's group 0 (cavity 0, slots 0 to 4) meets neither its own bins nor the words that group 7 left queued (cavity 3, slots 2 to 6).
* A bin is written once a frame, at or after its correction issue, which follows its own demodulation, and the bins of group g + 1 are not written during group g.
  The words read ahead therefore stay valid until they are used.
  Dropped frames and frames in the abort gap write no state.
* Coefficients are never read ahead, so an apply takes effect at the same group as in the base.
* A register-file read of the active bank can meet port 1's read of the same word, and two reads are defined by the macro.

``cfb_sram_dual`` asserts in simulation, in every cycle, that port 1 never reads the word that port 0 writes ("memory collision"), and ``cfb_lane_mem`` that port 1 is never asked for a coefficient and a state word in one cycle.

Floorplan
~~~~~~~~~

With both ports in use, a lane memory has pins on all four edges (R0):

=====================  =====================================================================
edge                   pins
=====================  =====================================================================
south, long            port 0 write data, read data and mask, ``clk0``, ``addr0[0]``, and
                       ``addr1[7:4]`` near x = 415 um
west, short            ``addr0[7:1]``, ``csb0``, ``web0``
north, long            port 1 read data, ``clk1``, ``addr1[0]``
east, short            ``addr1[3:1]``, ``csb1``
=====================  =====================================================================

A lane memory therefore cannot stand against the die edge as the base's memories do.
It needs a channel on every edge that carries pins, with its lane's logic around it: the staging buffer on port 1's side and the write queue and write data on port 0's.
Three lane memories with a 60 um channel on every side take 3 x (479.78 + 120) = 1,799 um, about the whole width of the core (1,832.5 um, see Size and outline), so the memories stand in two rows.
The alignment memory uses port 0 only, as in the base, and needs its channel on the address side.

The placement follows the data flow.
The probe pins are at the middle of the west edge with the receiver and the sequencer behind them, the drive pins on the east edge beside the alignment memory, and the APB and scan pins on the south edge beside the register file.
The schedule's read-ahead address and staging strobes go to all three lanes, as the sequencer's issue signals do.
Turning the lane memories by 90 degrees would let both long edges face logic, but a rotated memory's met4 supply rings run horizontal under the met5 straps, so its supply connection must then be checked at global route as for the compact derivative's arrangements.
The layout sets the exact outline, the memory positions and orientations and the pin coordinates from these rules.

Port 1 read-data budget
~~~~~~~~~~~~~~~~~~~~~~~

Port 1 gives its read data after the falling edge as port 0 does, and ``cfb_sram_dual`` captures both ports at the next rising edge, half a period after the macro's clock edge.
Port 1's read data path is therefore budgeted exactly as the base's SRAM read data (5.54 ns at ss, about 4.5 ns of slack, row *SRAM read data to register* of the timing budgets).
The figure is an estimate, since the memory has only a typical view.
The staging buffer loads from that register a cycle later, and the coefficient reaches the issue mux from it as in the base.
Port 1's address comes from the schedule's cursor or the sequencer's coefficient address through one select in each lane and has a whole period.

Size and outline
~~~~~~~~~~~~~~~~

The staging buffers were expected to add about 960 flops and the write queues about 700, with their load selects, so about 21,000 cells and 245,000 um² of cells in all.
The first synthesis of the derivative (``make merged-synth``) gives:

========================  =================  =================  ==============================
figure                    revision B         estimate           cfb_merged, first synthesis
========================  =================  =================  ==============================
cells, without memories   17,679             about 21,000       22,859
registers                 2,880              about 4,540        4,481
cell area (A_cells)       181,482 um²        about 245,000 um²  244,547 um²
memories                  10                 4                  4
========================  =================  =================  ==============================

Synthesis counts the memories as cells too, 22,863 in all (17,689 for revision B).
Synthesis's own estimate of the layout meets the 13.333 ns clock with 0.11 ns to spare on the path from the sequencer's ``coef_valid_delay[2]`` to lane 0's A register, the same path that binds revision B (0.04 ns to spare).
Each staging load strobe drives 96 flop enables across the three lanes, and its buffers are left to the layout.

The outline follows the base's rule at 45% and 3:2, with the four memories counted:

.. code-block:: text

   A_core = (A_cells + 4 x A_macro) / 0.45 = (0.24455 + 4 x 0.19071) / 0.45 = 2.2387 mm²
   W      = sqrt(1.5 x A_core) = 1,832.5 um,  H = W / 1.5 = 1,221.7 um
   die    = core + the base's margins = about 1,864.7 x 1,254.3 um, 2.339 mm²

The die is about 49% of the base's and lies inside the die goal.
The core is rounded to whole sites and rows in the layout.

Power
~~~~~

Sign-off's power check charges each memory its Liberty power, about 2.89 mW at 75 MHz whatever the selects do, and the specification's 3 mW.
Revision B measured 80.387 mW with ten memories, so the six memories that go take about 6 x 5.89 = 35.3 mW off.
The 1,601 added registers cost about 4.7 uW each with their share of the clock tree (the base's 13.458 mW of sequential and clock network power over its 2,868 registers), about 7.5 mW.
The other 3,580 added cells, the staging and queue selects and the load decode, cost about 1.9 mW at revision B's 8.075 mW of combinational power over its 14,799 cells that are not registers.
The workload power should therefore be about 55 mW, an estimate that sign-off's power check will replace.

Verification
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - target
     - check
   * - ``make merged-bench``
     - Revision B's locked bench with its patch, unchanged, runs its twelve runs on the base's cases in both simulators. Every run must end on BENCH PASS and none may report a memory collision, a write queue over its depth, a staging buffer out of range or two port 1 reads in one cycle.
   * - ``make merged-lockstep``
     - The derivative and revision B run in one simulation, driven alike by revision B's bench on its twelve runs, and the check stops at the first cycle in which any output port differs. No difference is allowed.
   * - ``make merged-lockstep-bad``
     - The lockstep must stop on ``drive_data`` in ``test=registers`` for a copy whose write queue gives up its oldest word in a cycle that the register file takes port 0.
   * - ``make merged-collision-bad``
     - The collision assertion must stop the workload run in both simulators for a copy whose cursor leaves reset at slot 0.
   * - ``make merged-directed``, ``make merged-directed-bad``
     - Fourteen directed cases in both simulators, the derivative and revision B side by side with every output port compared before every clock edge: the first frame after a core reset with its cavity 0 beat in c + 257 and a second frame waiting, the read-ahead of a frame's first group after dropped frames (ORDER, SPREAD and OVERRUN) and after frames in the abort gap, frames that wait behind a busy lane, register requests reaching the lane in each of the 15 cycles of a group with the queue's greatest count printed against six, an apply at a turn frame that starts back to back, and an APB reset and a core reset alone in the middle of a group. A request that reaches the lane in cycles 3 to 7 is served in cycle 8 (in the last group, 3 to 6 wait for 7), so serves fall in cycles 0 to 2 and 8 to 14, and the case fails if any arrival cycle or any cycle where a serve can fall is missed. The bad target must fail on a copy whose sweep leaves the staging buffer uncleared, on the core resets in a group.
   * - ``make merged-staging-survivor``
     - The directed core resets on sign-off's mutant survivor, lane 0's second I staging entry left uncleared by the sweep, which they must catch.
   * - ``make merged-proof``, ``make merged-proof-bad``
     - A formal proof by SymbiYosys on the probe receiver, the sequencer, the schedule and three lanes, with the probe inputs and the register requests free but for one rule: a request that a link reset cuts stays low for at least four cycles, since a new one must pass the link reset's synchronizer and the request crossing. Five tasks prove the frame invariants (a frame starts only in the last cycle of the one before or when the lanes are idle, never in the sweep), the write queue within six words, no port 1 read of a word that port 0 writes or holds in the queue, the staging buffer's counts and loads in range with one port 1 read a cycle, and that each word stage L takes is the I or Q word of the bin that the demodulation issue two cycles before named, zero for group 0 after the sweep. It must fail with a queue of five.
   * - sign-off on ``signoff/cfb_merged.toml``
     - The bench on RTL and netlists, coverage of at least 90% of lines and branches and mutants as for the base with the new units among them, equivalence, timing, the layout checks and the goals.

The results are kept in the run record *Merged-memory derivative*.

Revision D
----------

``cfb_revd`` is the base's next all-layer stepping.
It carries revision C's function in its RTL and gates instead of in spare cells, and it is a drop-in for the base: the outline, the pin names and positions, the memories with their places and orientations, the constraints and every target are the base's.
Its netlist, placement, scan chains, clock tree and routing are its own, built with the base's floorplan, pin, macro and grid scripts and settings.

Revisions B and C connected 51 of the base's spare cells (32 and 19).
After revision C only three core_clk spare flops are free (one beside the harmonic sum, over 1,000 um from the APB pins, and two at the receiver's west end) and only two mux2 cells beside ``apb_prdata``.
Revision C took both flops of the cluster at (1,680, 844) um and one of the cluster at (1,680, 817) um, so no free flop stands near the register file.
A third change that needs a register or a read-back would therefore not fit.
Revision D restores the full spare share and places it where the two changes show that changes land.
The base, revisions B and C and the derivatives stayed as released at release 1.7.
These counts are those of the release 1.7 base.
On the base of release 1.10 revision C's change takes 27 cells (run record *Release 1.10: CLEAR crossing mend*), and revision D's spare table still asks for the 51 cells of the two changes as first made.

Function
~~~~~~~~

Every output port and every register read is revision C's in every cycle, and so are the interlock's stated limits (interface, section *Revision C*):

* a release is judged in the cycle of its first alignment read,
* a write of ones to CONFIG's reserved bits turns the interlock on,
* a core reset keeps CONFIG, INTERLOCK included.

Software and both neighbours see no difference.
ID reads 0x43464230, as in revisions B and C.

RTL
~~~

``make revd-sources`` copies revision C's patched RTL (the frozen RTL with revision B's and revision C's patches) into ``build/revd/rtl`` and applies ``revd/keep.patch``, which adds keep attributes and nothing else.
Two of the nets to keep were expressions, so the patch names them as wires:

* ``u_regs.error_any``, the OR of the five sticky errors, which ``drive_interlock`` now reads,
* ``u_align.drive_enable``, the enable of the drive clock gate (``beat_out | drive_valid``).

Revision B's nets already carry keep attributes in the frozen RTL, so the patch marks only revision C's.
No logic is added for a future change.
A keep holds its net by name through synthesis only, and the keep list below carries it into the layout.

Keep list
~~~~~~~~~

``revd/taps.txt`` lists the 20 nets that revisions B and C tapped or had to rebuild:

.. list-table::
   :header-rows: 1
   :widths: 40 8 52

   * - net
     - change
     - why it is kept
   * - ``u_lane[0].state_write``, ``u_lane[1].state_write``, ``u_lane[2].state_write``
     - B
     - the lanes' state write enables, which revision B gated with the frame's gap bit
   * - ``u_bin_seq.frame_gap_hold``
     - B
     - the frame's gap bit, which drives the store gate of all three lanes
   * - ``u_harm_sum.sum_saturated``
     - B
     - the saturation strobe that sets revision B's saturation flags
   * - ``u_harm_sum.sum_cavity[0]``, ``u_harm_sum.sum_cavity[1]``
     - B
     - the cavity number that selects the flag to set
   * - ``u_regs.status_select``
     - B
     - the select of revision B's read mux into STATUS[11:8]
   * - ``u_regs.clear_now``
     - B
     - the status clear, which also clears the flags
   * - ``u_regs.config_select``
     - C
     - the select of revision C's read-back mux into ``apb_prdata[31]``
   * - ``u_regs.config_write``
     - C
     - CONFIG's write strobe, which loads INTERLOCK
   * - ``u_regs.sticky_error[0]`` to ``u_regs.sticky_error[4]``
     - C
     - the inputs of the interlock's error OR
   * - ``u_regs.error_any``
     - C
     - the error OR
   * - ``u_align.drive_hold``
     - C
     - the frame's decision
   * - ``u_align.beat_out``
     - C
     - the gated beat that revision C rebuilt (``beat_pending[1] & ~drive_hold``)
   * - ``u_align.drive_enable``
     - C
     - the drive gate's enable

In revision D every kept net carries loads, so every one is marked repair in the list.
The flow sets each one dont_touch before the floorplan and keeps the mark through the spare plan, whose hot spots find their anchors by these names.
After global placement the mark is lifted so that repair can buffer the net.
The frame's gap bit, for one, reaches the store gate of all three lanes over about 2,000 um of wire.
``make revd-tap-check`` finds every net by name, with its driving cell, in the placed and the final layout, and ``make revd-tap-check-bad`` must fail on a copy of the placed DEF in which CONFIG's read select is renamed.

Spare plan
~~~~~~~~~~

The spare plan follows the base's rules on revision D's netlist:

* 2% of revision D's synthesized cell area, held to 2.0% +- 0.2%,
* every site within 150 um of a cluster,
* spare flops on existing clock leaves and in the scan chains, none at the end of a chain,
* every spare dont_touch.

The clusters stand on the base's lattice and channels (section *Spare cells*) and come in the base's five kinds:

=====  ======================================================
kind   cells
=====  ======================================================
gate   conb_1, 2 inv_2, nand2_1, nor2_1, nor2b_1, a21oi_1
drive  conb_1, 2 inv_2, 2 inv_4
core   conb_1, 2 sdfrtp_4, and3_1, and3b_1, nor3b_1, 2 a21o_1
apb    conb_1, 4 sdfrtp_4, 2 inv_2
read   conb_1, 4 mux2_2
=====  ======================================================

The hot spots in ``revd/spares_chains.tcl`` put clusters where revisions B and C put their cells, in the rows around an anchor.
An anchor is the driver of a keep-list net or of a port, looking through buffers, or the centre of a unit's flops.

.. list-table::
   :header-rows: 1
   :widths: 14 8 6 32 40

   * - hot spot
     - kind
     - count
     - anchor
     - what it holds
   * - harmonic_sum
     - core
     - 2
     - ``u_harm_sum.sum_cavity[0]``
     - revision B's four sticky flag flops, cavity decode (and3, 2 and3b, nor3b) and set and hold a21o
   * - saturation
     - drive
     - 1
     - ``u_harm_sum.sum_saturated``
     - revision B's strobe repeater (inv_2, inv_4)
   * - status_sync
     - apb
     - 2
     - the flops of ``u_regs.u_status_sync``
     - revision B's eight synchronizer flops on apb_clk
   * - read_path
     - read
     - 1
     - ``apb_prdata[8]``
     - revision B's read merge (4 mux2)
   * - receiver
     - core
     - 1
     - the flops of ``u_probe_rx``
     - the base's flop cluster at the receiver
   * - frame_gap
     - drive
     - 1
     - ``u_bin_seq.frame_gap_hold``
     - revision B's repeater from the gap register to the lanes (inv_2, inv_4)
   * - status_clear
     - drive
     - 1
     - ``u_regs.clear_now``
     - revision B's clear inverter (inv_2)
   * - lane_0, lane_1, lane_2
     - gate
     - 1 each
     - each lane's ``state_write``
     - revision B's nor2b in each lane
   * - config_write
     - apb
     - 1
     - ``u_regs.config_write``
     - revision C's INTERLOCK flop, which stood about 600 um from CONFIG's decode
   * - config_gate
     - gate
     - 1
     - ``u_regs.config_write``
     - the inverter pairs that carried INTERLOCK out and its next value back
   * - config_read
     - read
     - 1
     - ``u_regs.config_select``
     - revision C's load and read-back mux2
   * - errors
     - gate
     - 1
     - ``u_regs.error_any``
     - revision C's error OR (nor2, nor2b, a21oi, nand2) and its first inverter
   * - errors_drive
     - drive
     - 1
     - ``u_regs.error_any``
     - the inv_4 that carries the OR to the decision
   * - decision
     - core
     - 2
     - ``u_align.drive_hold``
     - revision C's synchronizer stages and hold flop, hold request and beat gate (and3b) and hold next (a21o)

Holding both changes twice over, as the base holds revision B, does not fit under the share's ceiling of 2.2% (about 3,988 um² here).
The base's 3,914 um² of spares already hold revision B twice.
Revision C twice over needs 6 more core_clk and 2 more apb_clk sdfrtp_4, 4 more mux2 and 3 more and3b, about 4,265 um² or 2.35% in all, and its flops alone would take the share to about 2.3%.
The clusters therefore hold revision B's and revision C's cells together once within 150 um of their taps.
``make floorplan_check_revd`` prints each entry of its spare table with the cells within reach, and allots each spare cell to one entry at most, so that no cell counts twice:

.. list-table::
   :header-rows: 1
   :widths: 22 40 8 30

   * - entry
     - nets
     - change
     - cells within 150 um
   * - lane 0, 1 and 2 state write (one entry each)
     - each lane's ``state_write``
     - B
     - 1 nor2b
   * - frame gap
     - ``u_bin_seq.frame_gap_hold``
     - B
     - 1 inv_4, 1 inverter
   * - saturation strobe
     - ``u_harm_sum.sum_saturated``
     - B
     - 1 inv_4, 1 inverter
   * - harmonic sum cavity
     - ``u_harm_sum.sum_cavity[1:0]``
     - B
     - 4 core_clk flops, 1 and3, 2 and3b, 1 nor3b, 4 a21o
   * - status clear
     - ``u_regs.clear_now``
     - B
     - 1 inverter, 8 apb_clk flops
   * - STATUS read select
     - ``u_regs.status_select``, ``apb_prdata[11:8]``
     - B
     - 4 mux2
   * - CONFIG write strobe
     - ``u_regs.config_write``
     - C
     - 1 apb_clk flop, 1 mux2, 4 inverters
   * - CONFIG read select
     - ``u_regs.config_select``, ``apb_prdata[31]``
     - C
     - 1 mux2
   * - sticky errors
     - ``u_regs.sticky_error[4:0]``, ``u_regs.error_any``
     - C
     - 1 nor2, 1 nor2b, 1 a21oi, 1 nand2, 1 inverter, 1 inv_4
   * - frame decision
     - ``u_align.drive_hold``, ``u_align.beat_out``, ``u_align.drive_enable``
     - C
     - 3 core_clk flops, 2 and3b, 1 a21o

An inverter is an inv_2 or an inv_4, and the table asks for exactly the 51 cells that the two changes used.

Outline and size
~~~~~~~~~~~~~~~~

The outline is the base's, and so is the way utilization is counted, from the synthesized cells and the memories before scan, taps and repair:

.. code-block:: text

   U = (A_cells + 10 x A_macro) / A_core = (181,286 + 1,907,126) / 4,638,028 = 45.03%

Counting the tap cells as well (about 42,000 um²) would give about 45.9%, outside half a point of 45%.
Sizing the core for that figure would grow the die to about 4,880,000 um², outside the die goal, and move every pin.
``make floorplan_check_revd`` holds the utilization within half a point of 45%, and holds the outline, every pin's position and direction and every memory's place and orientation equal to the base's placed layout.
It must fail on a netlist of twice the cells (``make floorplan_check_revd_bad_share``, utilization and share), on a copy of the placed DEF with the drivers of the decision's nets moved 600 um west (``make floorplan_check_revd_bad_table``) and on a copy with ``drive_valid`` moved along the east edge (``make floorplan_check_revd_bad_pin``).

Synthesis of revision D's RTL gives 17,700 cells without the memories (17,710 in synthesis's own count, which includes the ten memories) and 2,884 registers, the base's 2,868 and the 16 of the two changes.
Counted the same way, the base had 17,609 cells at its closure run, and revision C's patched RTL synthesized alike has 17,722 cells.
The keeps cost nothing that synthesis shows: revision D has 22 cells and 225 um² less than revision C's patched RTL (181,286 against 181,511 um² of cells), and 91 cells and 131 um² more than the base (``make revd-keep-cost``).

As built at placement:

=========================  ======================================================
figure                     revision D
=========================  ======================================================
clusters                   99 (85 gate, 4 drive, 5 core, 3 apb, 2 read)
spare area                 3,756 um², 2.07% of 181,286 um²
reach                      every site within 141.1 um of a cluster
spare table                51 cells allotted, least margin 0
scan chains                8 of 346 or 347 flops on core_clk, 135 on apb_clk
spare flops                22 (10 on core_clk, 12 on apb_clk)
=========================  ======================================================

The margin of an entry is the count of cells within its reach less the count it needs.
The check names the CONFIG write strobe's inverters as the least, and five more entries are at 0 as well: the cavity number's flops, and3b and a21o, the status clear's apb_clk flops and the decision's and3b.

Drive outputs
~~~~~~~~~~~~~

The interlock gates the beat before the drive registers, so the drive outputs stay registered and the drive output path is the base's.
That path (6.7 ns outside the block) has +3.785 ns of slack on the routed base, and +4.228 ns on revision D's routed layout (``make revd-stages``, ``u_align.drive_data[9]`` to ``drive_data[9]``).

Verification
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - target
     - check
   * - ``make revd-bench``
     - Revision C's bench (the locked bench with revision B's and revision C's patches), unchanged, runs revision C's twelve runs on revision D's RTL in both simulators, and every run must end on BENCH PASS. Sign-off runs the same twelve on the RTL and the netlists.
   * - ``make equiv-revd-revc``
     - The final netlist is proved equal to revision C's patched RTL, with scan held off, so the roll-in carries exactly the function that the two metal changes made.
   * - ``make revd-equiv-synth``, ``revd-equiv-placed``, ``revd-equiv-final``
     - The synthesized, placed and final netlists are proved equal to revision D's own RTL, the last two with scan held off.
   * - ``make revd-edges``, ``make revd-edges-bad``
     - Revision C's decision-edge harness on revision D's RTL in both simulators. It must fail on a copy whose interlock synchronizer has one stage.
   * - ``make revd-scan-sim``
     - Scan shift through every chain of the final netlist.
   * - ``make revd-xcheck``
     - The four-state reset check on the RTL and on the final netlist.
   * - ``make floorplan_check_revd`` and its bad inputs
     - Utilization, the base's outline, pins and memories, and the spare plan with its table, as above.
   * - ``make revd-tap-check``, ``make revd-tap-check-bad``
     - Every keep-list net by its driver in the placed and the final layout.
   * - sign-off on ``signoff/cfb_revd.toml``
     - The bench on RTL and netlists, coverage and mutants on revision D's RTL, equivalence, timing with its slew, capacitance and fanout checks, the layout checks and the goals.

Revision D's files are in ``revd/``: the keep patch, the keep list, the spare plan, the flow settings (``config.mk``), the writer of its design file and the build, layout and check rules.
``revd/`` lies outside the paths that the frozen-input check holds, while the base's scripts that revision D reads unchanged stay held.
``signoff/cfb_revd.toml`` includes ``signoff/cfb_revd.limits.toml``, which holds the base's limits unchanged, and has no [frozen] table, since an all-layer stepping changes every layer.

Names
-----

=================  ==========================================================================
item               name
=================  ==========================================================================
level and top      ``cfb``
sign-off           ``signoff/cfb.toml`` with the locked ``signoff/cfb.limits.toml``, ``signoff/cfb_revb.toml``,
                   ``signoff/cfb_compact.toml`` with the locked ``signoff/cfb_compact.limits.toml``,
                   ``signoff/cfb_fast.toml`` with the locked ``signoff/cfb_fast.limits.toml``,
                   ``signoff/cfb_lp.toml`` with the locked ``signoff/cfb_lp.limits.toml``,
                   ``signoff/cfb_2lane.toml`` with the locked ``signoff/cfb_2lane.limits.toml``,
                   ``signoff/cfb_merged.toml`` with the locked ``signoff/cfb_merged.limits.toml``
modes              ``func``, ``shift``, ``capture``
clocks             ``core_clk`` on ``clk``, ``apb_clk`` on ``apb_pclk``
port prefixes      ``probe_``, ``drive_``, ``apb_``, ``scan_``
supplies           ``VDD``, ``VSS``
bench figures      ``FIGURE lane_cycles N`` (first to last issue of a lane in one frame, worst over the run),
                   ``FIGURE drive_latency_cycles N`` (probe beat to drive beat at D = 0, worst over the run)
=================  ==========================================================================
