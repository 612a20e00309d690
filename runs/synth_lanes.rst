First synthesis at two and three lanes
======================================

The plan sizes the block by the cell count of its first synthesis: ``LANES``
takes the value whose netlist is nearer 35,000 cells. We synthesized the
complete RTL at both values, at the full 13.333 ns clock, with the ss Liberty
(``ss_100C_1v60``), the typical SRAM view, the technology LEF and the SDC of
the ``func`` mode::

    make synth-lanes
    signoff run signoff/cfb.toml --only size

The size check read ``build/synth/cfb.v`` at three lanes. For two lanes it
ran on a copy of the configuration whose ``files.synth`` names
``build/synth/lanes2/cfb.v``. Both netlists were proved equal to the RTL at
their own ``LANES`` by the equivalence check, with registers paired one to
one (exit 0 for both).

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - two lanes
     - three lanes
   * - synth_cells (sign-off)
     - 12,479
     - 17,494
   * - cells incl. macros (synthesis)
     - 12,486
     - 17,504
   * - registers
     - 2,238
     - 2,847
   * - standard-cell area
     - 129,950 um2
     - 180,119 um2
   * - macros
     - 7
     - 10
   * - worst setup slack, layout estimate of synthesis
     - +0.06 ns
     - +0.003 ns
   * - worst core_clk setup slack, ss, no wires
     - +2.33 ns (M1)
     - +1.76 ns (harmonic sum)

The layout estimate of synthesis includes wires, a clock tree, port buffers
and a late cell derate of 10%, against the 5% of sign-off. Synthesis spends
any spare time on area, so its slack sits near zero at both sizes::

    Note: [FLOW-040] 12486 cells, 2238 of them registers, area 1464937.5; the clock of 13.33 ns is met with 0.06 ns to spare
    Note: [FLOW-040] 17504 cells, 2847 of them registers, area 2087244.5; the clock of 13.33 ns is met with 0.003 ns to spare

Worst paths at ss
-----------------

These are OpenSTA paths on the synthesized netlists with the sign-off SDC
(``func``), ideal clocks and pin loads only. They show where each stage
stands, not what layout will give.

.. list-table::
   :header-rows: 1
   :widths: 18 50 16 16

   * - path
     - worst start and end (two lanes)
     - slack, 2 lanes
     - slack, 3 lanes
   * - I
     - ``u_bin_seq.pass`` to ``operand_w_q``
     - 4.65 ns
     - 4.20 ns
   * - M1
     - ``operand_w_q`` to ``u_cmul.m1_real_sum``
     - 2.33 ns
     - 2.29 ns
   * - M2
     - ``u_cmul.m1_real_sum`` to ``u_cmul.p_i``
     - 2.76 ns
     - 2.22 ns
   * - leak
     - ``u_regs.leak_shift`` to ``leaked_q``
     - 2.75 ns
     - 3.22 ns
   * - A
     - ``u_bin_seq.coef_valid_delay`` to ``a_q``
     - 3.18 ns
     - 2.92 ns
   * - R
     - ``u_bin_seq.remod_first_delay`` to ``partial_q``
     - 2.42 ns
     - 2.07 ns
   * - SRAM read
     - ``u_state_i.u_macro`` to ``u_state_i.read_data``
     - 5.63 ns
     - 5.63 ns
   * - probe input
     - ``probe_cavity`` to ``u_probe_rx.beat_cavity``
     - 6.64 ns
     - 6.64 ns
   * - drive output
     - ``u_align.drive_valid`` to ``drive_valid``
     - 5.33 ns
     - 5.33 ns
   * - APB through
     - ``apb_paddr`` to ``apb_pslverr``
     - 2.97 ns
     - 3.03 ns
   * - APB read
     - ``apb_paddr`` to ``apb_prdata``
     - 3.96 ns
     - 3.38 ns

The SRAM read path launches on the falling edge (6.67 ns) and its macro
delay comes from the typical view with the 10% derate, so that figure is an
estimate. The recovery checks from the reset synchronizers fail by about
12 ns here because synthesis leaves the reset nets (443 loads at two lanes)
unbuffered for layout to build.

Path fixes in the RTL
---------------------

Two long paths were shortened in the RTL before these runs, from the timing of trial syntheses of the lane:

- The leak shift and subtract (``s - (s >>> L)``) moved into the cycle in which the state read data wait for stage A, so stage A only adds the demodulated sample.
- The sequencer supplies the twiddle phase of each slot (``b * n mod 32``), so the lane's issue path holds no multiplier.
  At three lanes the I stage went from -1.27 ns to +1.14 ns of slack in the synthesis timing report.

Decision
--------

Three lanes are nearer 35,000 cells (17,494 against 12,479), so the sizing
rule selects ``LANES`` = 3, and the RTL and the Makefile now default to it.
Both counts are about 37% below the plan's estimates of 20,000 and 27,500,
and three lanes bring ten macros. The outline, macro rows and clock trial
follow from this value.

Not checked here: hold (synthesis does not time it), wire parasitics and the
other corners. These come with placement.
