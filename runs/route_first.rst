First route to GDS
==================

The three-lane netlist (17,494 cells, ten memories) was taken from the placed
database through the production clock tree, global route, detailed route,
fill, GDS and the hand-off views, four threads throughout::

    make final handoff clock_insertion_routed scan_sim xcheck
    signoff run signoff/cfb.toml --only slack,clocks,electrical,parasitics,corners --out build/signoff-route
    signoff run signoff/cfb.toml --only placement,macros,grid,routing,antenna --out build/signoff-layout
    signoff run signoff/cfb.toml --only drc,lvs --out build/signoff-decks

From the placed database to the final files, the flow takes about 1 min 40 s:
clock tree and repair 15 s, global route with repair and antennas 9 s,
detailed route 8 s, fill 1 s, final report 7 s, then the GDS merge, the
extraction at three corners and nine timing sessions. The sign-off timing
groups took 2 min 52 s.

Results
-------

Sign-off figures are from the extracted layout (max RC at ss, nominal at tt,
min RC at ff) with 5% OCV. Paths through the memories rest on their typical
view and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - mode
     - setup ss
     - setup tt
     - setup ff
     - hold ss
     - hold tt
     - hold ff
   * - func
     - +2.064
     - +4.903
     - +5.375
     - +0.356
     - +0.161
     - +0.075
   * - shift
     - -12.415
     - -9.745
     - -8.661
     - +0.356
     - +0.161
     - +0.075
   * - capture
     - -12.415
     - -9.745
     - -8.661
     - +0.356
     - +0.161
     - +0.075

All slacks are in ns. TNS in ``func`` is 0.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - routed
     - limit
   * - global route overflow (real capacity)
     - 0
     - 0
   * - router violations
     - 0
     - 0
   * - antenna violations after detailed route
     - 0
     - 0
   * - clock insertion, latest sink at ss
     - 3.161 ns
     - 3.500 ns
   * - mean core clock arrival at ss
     - 2.937 ns
     -
   * - core clock skew, all sinks at ss
     - 0.368 ns
     -
   * - port registers from the mean, core clock at ss
     - 0.159 ns
     - 0.500 ns
   * - port registers from the mean, APB clock at ss
     - 0.062 ns
     - 1.200 ns
   * - clock pin slew at tt
     - 126 ps
     - 150 ps
   * - slew, capacitance and fanout misses
     - 0
     - 0
   * - cell area without fill, decap and taps
     - 260,501 um2
     -

The layout groups of sign-off (placement, macros, grid, routing, antenna)
passed on the same layout, with 1,564,600 um of signal wire. The scan shift
simulation passed on the routed netlist (9 chains, 2,979 flops), and the
four-state check passed.

Clock insertion after routing (``scripts/clock_insertion.tcl``, extracted
parasitics)::

    CLOCK INSERTION PASS: 3.161 ns at slow against the 3.500 ns cap, skew 0.401 ns
    CLOCK INSERTION PASS: 1.737 ns at typical against the 3.500 ns cap, skew 0.201 ns
    CLOCK INSERTION PASS: 1.164 ns at fast against the 3.500 ns cap, skew 0.129 ns

On placement estimates the tree measured 3.186 ns and 0.254 ns of skew at ss.
After routing the latest sink is slightly earlier and the spread wider. The worst port
register is ``u_lane[2].u_coef.read_data[0]``, 0.159 ns before the mean.

Hold margin
-----------

The trial tree repaired hold with 0.05 ns in hand. We raised
``HOLD_SLACK_MARGIN`` to 0.1 ns, so that hold keeps its margin through the
step from placement estimates to extraction. The tree stage then inserted 34
hold buffers instead of 5, and the fast corner holds +0.075 ns at sign-off.

Congestion
----------

The production global route first ended with 14 gcell edges over the
adjusted capacity by 14 tracks, none over the real capacity. The edges
clustered in two spots of the band (around x 1,070 to 1,125 um and 1,550 to
1,595 um, y 910 to 1,110 um), in the multiplier logic of lanes 0 and 1, on
met2 and met1. No channel mouth was among them, so the soft blockages were
left as they are. Lowering the adjustment on met1 from 0.45 to 0.40 and on
met2 from 0.35 to 0.25 left 3 edges over the adjusted capacity by one track
each after the first route, and 1 after the repairs, all with free tracks.
More congestion iterations (100 in place of 30) changed nothing. The detailed
route then converged in six passes to 0 violations.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - global route
     - adjustments 0.45, 0.35
     - adjustments 0.40, 0.25
   * - edges over adjusted capacity
     - 14
     - 1
   * - edges over real capacity
     - 0
     - 0
   * - met1 / met2 / met3 / met4 use
     - 11.7 / 17.8 / 15.1 / 6.5%
     - 10.4 / 15.2 / 15.1 / 6.1%

Antennas
--------

Antenna repair after global route runs with a 30% ratio margin. It left 5
nets, each the tie net of an idle port 1 address pin (``addr1[0]``) on the
outer edge of a north memory, with side-area ratios of 401 to 451 on met4
against 400. The pins lie inside the memory halo, where no diode fits, so the
repair could not protect them. The hook now places a diode beside each tie
cell that still fails, which protects the whole net. After that, and after
the detailed route, no antenna violations remain.

Sign-off electrical and port buffers
------------------------------------

The first sign-off pass of the routed layout failed two electrical items::

    fail slew/func/ss_100C_1v60: 67 pins over; worst u_regs.leak_shift[2]$_DFF_PP0_/SCE 1.11 ns (at most 0.75)
    fail port_buffers: 6 ports meet logic with no buffer or pad between: apb_paddr[6], apb_paddr[8], apb_prdata[13], apb_prdata[16], apb_prdata[1] and 1 more

Every slew miss was on the ``scan_en`` tree. The SDC holds ``scan_en`` and
``scan_mode`` by case analysis, so their nets carry no transition in the
flow, and its repairs neither buffer them for slew nor keep their buffers.
Buffering the case-analysis ports alone changed nothing (69 pins over). We
now free both ports for one design repair after the tree's timing repair, and
again after the global-route repair, then hold them at 0 again. The sign-off
slew misses fell to 0.

Timing repair had folded some port buffers into the logic beside them, and
some had become inverters. After the tree's repair the flow now puts a buffer
on every signal port that meets logic (56 added) and keeps every port buffer
from later repairs. The port buffer item then passed. Setup in the table
below is the flow's own timing of the same extraction (``make timing``),
which read 0.14 ns below sign-off on the final layout.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - first pass
     - port buffers
     - test controls
   * - sign-off slew misses at ss, per mode
     - 67
     - 69
     - 0
   * - sign-off ports without buffer
     - 6
     - 0
     - 0
   * - sign-off hold, all modes (ns)
     - +0.075
     - +0.075
     - +0.075
   * - flow setup func ss (ns)
     - +2.005
     - +1.708
     - +1.927

Open: reset to APB outputs in test modes
----------------------------------------

In ``shift`` and ``capture``, ``scan_mode`` bypasses the APB reset
synchronizer, so ``apb_presetn`` reaches ``apb_pready`` and ``apb_pslverr``
through logic alone::

    fail output_setup/shift/ss_100C_1v60: -12.415 ns (at least 0), apb_presetn to apb_pready; 2 of 80 endpoints miss, by 24.63 ns in all

The reset ports carry ``set_max_delay 13.333``, while the APB outputs carry
an output delay of 40% of the 50 ns test period (20 ns), so the required time
is -6.667 ns and no layout can meet it. A bound of one test period on the reset
pins would have met it, but it would have raised the longest bound of the SDC
above the specification's 13.333 ns. The miss was closed in the RTL instead (see
*First whole sign-off run*). Apart from these two endpoints, the worst setup
slack in the test modes was +4.43 ns (``apb_paddr[4]`` to ``apb_pready`` at ss).

Not checked
-----------

- Sign-off's antenna check read the kit's memory LEF, which has no gate area,
  so the nets into the memory inputs were judged only by the flow's own
  check. Naming the run-time LEF copy under the memory's ``[[macro]]`` entry
  would let sign-off judge them too.
- No ECO stage was needed and none was written.
- IR drop and power were not run.
- The hand-off Liberty views were written but not read back at a top level.
