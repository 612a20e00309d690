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

The sizing parameter is ``LANES`` on ``cfb``, planned at 2 and allowed from 2 to 3.
Bin b belongs to lane b mod LANES, which gives 16 bins a lane at two lanes and 11, 11 and 10 at three.
Each lane brings three memories, so the block holds 3 x LANES + 1 macros (7 at two lanes, 10 at three).
The first synthesis counts the cells of the synthesized netlist at both values, and LANES takes the value nearer 35,000 cells.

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
At two lanes a lane has 4 x 16 = 64 bin updates a frame, which is 13 groups (the last one holds four bins) and 13 x 15 = 195 issue cycles of the 208 available.
At three lanes a lane has at most 44 updates, 9 groups and 135 cycles.

Every memory is accessed on port 0 only, and each access has a fixed slot in the group:

* The state memories are read at the demodulation issue (cycles 0 to 4 of the group) and written with the new state at the correction issue (cycles 5 to 9).
  Only one pass issues per cycle, so a state port never sees a read and a write in the same cycle.
* The coefficient memory is read from the active bank two cycles before the correction issue (cycles 3 to 7).
  The other 10 cycles of every 15 are free, and register file accesses to the coefficient memory take one of them.
* SRAM read data are registered inside ``cfb_sram`` before any logic, because they are valid only in the second half of the cycle.
  Data addressed in cycle t are therefore used in cycle t + 2.

The bench figure lane_cycles must not exceed 195.
At D = 0 the probe-to-drive latency is 209 to 221 cycles at two lanes and 149 to 161 at three, against the limit of 416.
The formula is given in *Lindesberg-CFB ports and registers*, section "Lanes and drive stream".

Memories
--------

=====================  ====================================================================  ==========================
instance               content                                                               words used of 256
=====================  ====================================================================  ==========================
``u_lane*.u_state_i``  integrator state, I part, 32 bits                                     4 cavities x bins of the lane (64)
``u_lane*.u_state_q``  integrator state, Q part, 32 bits                                     as above
``u_lane*.u_coef``     correction coefficient, I in [31:16], Q in [15:0], Q2.14, two banks   2 x 4 x bins (128)
``u_align.u_delay``    drive sample, I in [31:16], Q in [15:0]                               64 frames x 4 cavities (256)
=====================  ====================================================================  ==========================

The 256-word macro is the smallest 32-bit memory in the kit, so the state and coefficient memories are a quarter and a half used.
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
Both ends of every toggle pair (memory access, apply, status clear) are reset by either reset, each through its own domain's synchronizer.
A reset of one domain alone therefore never invents or replays a request, and an access in flight ends with PSLVERR.
The active bank and a pending apply are core state that the register file reads through synchronizers, so they stay true across an APB reset.
The core checks each coefficient write when it serves it and refuses a write to the active bank or during a pending apply.
After a core reset the receiver takes frames only from the first beat with a turn marker, where the sample index is 0.
The full behaviour of each reset is given in *Lindesberg-CFB ports and registers*, section "Resets".

Timing budgets
--------------

Timing is budgeted at ss, 1.60 V, 100 C, from sky130_fd_sc_hd__ss_100C_1v60.lib.
Cell figures below are read from its tables at an input slew of 0.2236 ns (index_1 point 4) and the load of index_2 point 4, unless a load is given.
Where rise and fall differ we take the larger.

Flop figures for the reset scan flop sdfrtp_1 (the common register after scan insertion):

* clock-to-Q 0.833 ns (fall, rise 0.782) at 0.2236 ns clock slew and 13.96 fF (table point [4][4]),
* setup of D 0.685 ns (fall constraint, rise 0.310) at 0.2236 ns on both clock and data, interpolated in the 3 x 3 table between the 0.01 and 2.5 ns points.

The stage budget subtracts the uncertainty, the 5% derate on the unshared clock path (late on the launch branch and early on the capture branch) and the setup, and divides what remains by the 5% data derate.
The clock tree below has 2.81 ns of insertion, of which 0.94 ns (pin to root output) is shared by every pair of flops, so the unshared part is 1.88 ns.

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

=============================  ================================================================  ==============  ========
path                           estimate at ss                                                    total           budget
=============================  ================================================================  ==============  ========
M1                             Booth encode (xor2, nand2) 0.71, select buffer 0.45, select and   8.7 to 10.1 ns  10.65 ns
                               negate (mux2, xor2) 1.31, six full-adder levels 6.2 to 7.6
M2                             propagate and generate 0.43, six prefix levels 2.64, sum 0.43,    5.7 ns          10.65 ns
                               overflow detect 0.84, clamp select and mux 1.33
A                              leak shifter (four mux2 levels, select buffer) 3.81, one          9.0 ns          10.65 ns
                               full-adder level 1.27, 32-bit prefix add 3.06, hold mux 0.84
SRAM read data to register     clock-to-dout 0.394 x 1.10 = 0.43, wire 0.11                      0.54 ns         5.54 ns
probe input, 6.0 ns outside    pin to the first register beside the pin                          about 0.6 ns    5.82 ns
drive output, 6.7 ns outside   last register beside the pin to the port                          about 0.5 ns    4.97 ns
APB input, 16 ns outside       pin to register                                                   about 3 ns      21.37 ns
APB output, 16 ns outside      register to ``apb_prdata``                                        about 3 ns      21.19 ns
``apb_paddr`` to               access-phase decode and read mux                                  about 3.5 ns    6.86 ns
``apb_prdata``
=============================  ================================================================  ==============  ========

Notes on the budgets:

* M1 is the tightest stage and is the risk that the loop carries.
  The full adders in the tree are expected at the fa_2 end because synthesis places late signals on CIN.
  If the first synthesis shows less than 0.5 ns of slack, the Booth digits of the weight can be encoded in stage I, which takes 0.71 ns out of M1.
* The SRAM clock-to-dout is read from the typical view (0.368 to 0.484 ns between 6.9 and 27.6 fF, 0.394 ns at 11.5 fF) and derated by 10%, so the figure is an estimate.
  Data leave after the falling edge, which leaves 6.667 - 0.40 - 0.04 (leaf OCV) - 0.685 = 5.54 ns, so a real ss delay of up to about 5 ns is still met.
  The macro inputs need 0.103 ns of setup.
* Port budgets count from the mean clock arrival at the registers, so the capture or launch clock carries 5% of the 2.81 ns insertion (0.14 ns).
  Probe is (13.333 - 6.0 - 0.40 - 0.685 - 0.14) / 1.05 = 5.82 ns, and drive is (13.333 - 6.7 - 0.40 - 0.14) / 1.05 - 0.833 = 4.97 ns.
  The first probe registers and the last drive registers are placed beside their pins.
* The APB figures assume a 1.5 ns apb_clk insertion.
  The input is (40 - 16 - 0.8 - 0.685 - 0.075) / 1.05 = 21.37 ns, the output (40 - 16 - 0.8 - 0.075) / 1.05 - 0.833 = 21.19 ns, and the combinational read path (40 - 32 - 0.8) / 1.05 = 6.86 ns.
  APB reads are answered from the access-phase address decode without a read data register, which keeps a reserved STATUS bit one gate from ``apb_prdata``.

==============================  ======================  =====================
estimate                        two lanes               three lanes
==============================  ======================  =====================
cells at synthesis              about 20,000            about 27,500
cell area (A_cells)             0.30 mm²                0.41 mm²
flops                           about 2,500             about 3,300
scan chains                     8 on core_clk, 1 on     same ports, longer
                                apb_clk                 chains
lane issue cycles a frame       195 of 208              135 of 208
probe to drive at D = 0         209 to 221 cycles       149 to 161 cycles
power                           35 mW logic, 21 mW      45 mW logic, 30 mW
                                SRAM (3 mW each)        SRAM
==============================  ======================  =====================

Floorplan
---------

Utilization is standard-cell area plus macro area over core area, as OpenROAD's initialize_floorplan counts it.
We start at 45% with a 3:2 outline:

.. code-block:: text

   A_macro = 479.78 x 397.5 um         = 0.19071 mm²   (SIZE in the macro LEF)
   A_core  = (A_cells + N x A_macro) / 0.45
   W       = sqrt(1.5 x A_core),  H = W / 1.5

   two lanes:   (0.30 + 7 x 0.19071) / 0.45  = 3.633 mm²,  2,334.5 x 1,556.4 um
   three lanes: (0.41 + 10 x 0.19071) / 0.45 = 5.155 mm²,  2,780.7 x 1,853.8 um

A_cells is 0.30 mm² until the first synthesis gives the real figure.
The outline, the macro rows and the clock trial are recomputed from that figure and frozen at RTL freeze.

The macro's port 0 pins (clk0, din0, dout0, wmask0, addr0[0]) lie on its south edge in R0, and addr0[7:1], csb0 and web0 on its west edge.
Port 0 faces the central band, so the north row is R0 and the south row MX, and every SRAM clock pin lies on the band's edge.
Each macro gets a 60 um channel on its west side, where its address and select pins are.
A macro with its channel takes 539.78 um of row.

Two lanes, from the west edge:

=============  ==========================================================  ==================  =================
row            content                                                     used width          free
=============  ==========================================================  ==================  =================
north (R0)     lane 0 state_i, state_q, coef, then the alignment memory    4 x 539.78 = 2,159  175 um at the east end
band           every flop, lane logic beside its macros                    2,334.5 x 761.4     (1,556.4 - 2 x 397.5)
south (MX)     lane 1 state_i, state_q, coef                               3 x 539.78 = 1,619  715 um at the east end
=============  ==========================================================  ==================  =================

* The probe receiver and sequencer sit at the west end of the band, the harmonic sum and drive logic at its east end near the alignment memory.
* Each coefficient memory is at the east end of its lane's group, nearest the register file and the harmonic sum.
* Probe pins are at the middle of the west edge, and drive pins on the east edge at the band's mid-height.
* APB and scan pins (about 105) and the register file take the free 715 um of the south edge.
* ``clk`` enters the south edge in the channel nearest the vertical centre line (x = 1,079.6 to 1,139.6 um, 58 um west of the centre).

Three lanes use a core of 2,780.7 x 1,853.8 um and a band 1,058.8 um high.
The north row holds lane 0 and the state memories of lane 2 (5 x 539.78 = 2,699 um, 82 um free).
The south row holds lane 1 and the coefficient memory of lane 2 (4 x 539.78 = 2,159 um, 622 um free).
The alignment memory moves into the east end of the band, with a column of at least 150 um between it and the east edge for the drive logic and pins.

Signals are routed on met1 to met4.
The power grid uses met4 and met5.

Clock tree
----------

The core clock tree is our own.
A trunk runs from the pin up the channel to the centre of the band, and a balanced tree over the band reaches every flop and every SRAM clock pin.
Clock gates drive branches, so they take the place of a buffer level instead of adding one.
The gates see the true clock phase because the trunk and upper levels hold an even number of inverters.

The insertion is derived for two lanes on the outline above.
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
We therefore use clkinv_16 for the trunk and the three upper levels, where an inverter at 150 to 310 fF is 0.25 to 0.37 ns against 0.40 to 0.57 ns for clkbuf_16.

Both neighbours build to the same 3.5 ns figure, since data cross to them on one clock.
At three lanes the trunk grows to about 990 um and the band to 2,781 x 1,059 um, so the insertion rises and is derived again if LANES becomes 3.
The figures above rest on an estimated outline and estimated wire.
A trial tree is built on the first placement and measured to every flop and SRAM clock pin at ss, and the floorplan is changed if it misses.

apb_clk reaches only the register file and the APB side of the crossings near the south edge, and its tree is small.

Power grid and IR drop
----------------------

The grid is made of met1 rails, vertical met4 straps and horizontal met5 straps.
The met5 straps also cross the macros and join the met4 supply bars on their west and east edges.
VDD and VSS leave the block as met5 pins at the strap ends on the west and east edges, where the chip grid meets them, and IR drop is computed with feeds there alone.

The limit is 3% of 1.60 V, 48 mV on each rail.
Power is 35 mW of logic and 7 x 3 mW of SRAM, 56 mW in all, so each rail carries 56 / 1.6 = 35 mA.
Sheet resistance is 0.0285 Ω/sq on met5 and 0.047 Ω/sq on met4 (RESISTANCE RPERSQ in the sky130hd technology LEF).
A strap fed from both ends that carries a uniformly spread current I drops I x R / 8 at its middle.

==============  =======  =======  =============================================================  ========
layer           width    pitch    estimate                                                       drop
==============  =======  =======  =============================================================  ========
met5, each net  1.6 um   60 um    25 straps, R = 0.0285 x 2,334.5 / 1.6 = 41.6 Ω, 1.40 mA each   7.3 mV
met5, macro     1.6 um   60 um    one SRAM (1.9 mA) on the 6.6 straps that cross it, as a point  2.9 mV
                                  load at mid-strap (I x R / 4)
met4, each net  1.6 um   100 um   60 um segment between met5 straps, 0.058 mA                    < 0.1 mV
met1 rails      0.48 um  5.44 um  100 um segment between met4 straps                             < 0.1 mV
==============  =======  =======  =============================================================  ========

The estimate is about 10 mV of the 48 mV on each rail.
The met5 pitch could be opened to 170 um before the straps alone use 20 mV, but we keep 60 um to leave room for the via stacks and for current that is not spread evenly.
The met4 straps take about 3% of the met4 tracks.
The sign-off analysis runs on the routed grid at the workload's activity and replaces this estimate.

Spare cells
-----------

A spare cluster holds the cells below at their smallest drive (areas from the cell LEF SIZE).
One conb_1 per cluster ties the inputs.

==========  =====  ==========
cell        count  area um²
==========  =====  ==========
nand2_1     2      7.51
nor2_1      2      7.51
inv_1       2      7.51
mux2_1      1      11.26
and2_0      1      6.26
and3_1      1      6.26
and3b_1     1      8.76
nor3b_1     1      7.51
o21a_1      1      7.51
o21ba_1     1      10.01
a21oi_1     1      5.01
sdfrtp_1    1      31.28
conb_1      1      3.75
total              120.12
==========  =====  ==========

At A_cells = 0.30 mm², 2% of the cell area is 6,000 um², which is 50 clusters.
Spread over the 2.30 mm² of standard-cell area those would stand about 214 um apart, and the centre of a grid square would be 151 um from a cluster.
The clusters therefore sit on a grid of at most 150 um pitch over the standard-cell area, which puts every point within 106 um of a cluster in the open band.
That takes about 2.30 mm² / (150 um)² = 102 clusters, and with one more in each of the 7 macro channels about 110 clusters, 13,200 um² or 4.4% of the cell area.
The 2% figure is a floor, and the pitch sets the count.

The channels are 397.5 um deep.
The cluster of a channel sits 255 um from the band (142.5 um from the core edge) and reaches from 108 um deep to the far corner, 146 um away.
The band grid puts a cluster at each channel mouth, which reaches 147 um deep, so every point of a channel lies within 150 um of a cluster.

The spare flop is on the local clock leaf and in a scan chain.
Clusters near the harmonic sum give at least four core_clk flops, and clusters near the register file at least eight apb_clk flops.

Scan
----

Scan insertion replaces the flops with scan flops and builds 9 chains, 8 on core_clk and one on apb_clk, between ``scan_in[8:0]`` and ``scan_out[8:0]``.
At about 2,300 core flops a core chain is about 290 flops long, which shifts in 14.5 us at 20 MHz.
Chains are ordered by placement, include the spare flops, and never end on the first stage of a synchronizer.
In shift and capture, ``scan_mode`` bypasses the reset synchronizers, and ``scan_en`` drives the test enable of every clock gate, so the gated branches clock during shift.
The macros are not scanned, and the registers of ``cfb_sram`` are in the chains.

Revision B
----------

Revision B is a metal-only change on the routed base, made with spare cells only.
Each change stays within 30 gates, no cell is added or moved, and the clock tree is frozen.
A layer XOR shows every layer through li1 unchanged.

The base keeps the nets that revision B needs, with a keep attribute in the RTL:

* the state write enable of each lane,
* the abort-gap bit of the frame being processed (a register that holds for the whole frame),
* the harmonic sum's saturation strobe and its cavity number,
* the STATUS read select.

The abort-gap hold gates each lane's state write enable with the frame's gap bit, which takes one spare cell a lane.

The saturation flags use STATUS bits [11:8], which read as zero in the base.
Each cavity takes an and3-type cell that decodes the cavity with the strobe, an o21ba that sets and clears the sticky flop, the sticky flop on core_clk, two synchronizer flops on apb_clk and an and2 into ``apb_prdata``.
With one o21a that joins the I and Q saturation, that is 4 x 6 + 1 = 25 cells.
The sticky flags are cleared by the existing status clear.

Revision B has its own sign-off configuration with the base limits, a table of frozen items and its own goals.

Names
-----

=================  ==========================================================================
item               name
=================  ==========================================================================
level and top      ``cfb``
sign-off           ``signoff/cfb.toml`` with the locked ``signoff/cfb.limits.toml``, ``signoff/cfb_revb.toml``
modes              ``func``, ``shift``, ``capture``
clocks             ``core_clk`` on ``clk``, ``apb_clk`` on ``apb_pclk``
port prefixes      ``probe_``, ``drive_``, ``apb_``, ``scan_``
supplies           ``VDD``, ``VSS``
bench figures      ``FIGURE lane_cycles N`` (first to last issue of a lane in one frame, worst over the run),
                   ``FIGURE drive_latency_cycles N`` (probe beat to drive beat at D = 0, worst over the run)
=================  ==========================================================================
