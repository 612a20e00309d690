Lindesberg-CFB ports and registers
==================================

The comb feedback processor takes one probe frame (four cavity samples) about every 208 cycles of ``clk``, runs the 32 harmonic bins of every cavity through its rotator lanes and sends one drive frame per probe frame.
This note gives everything that is seen at the ports and in the registers, at the block's sizing parameter ``LANES`` = 3, with the figures for two lanes given beside them where they differ.
Cycle numbers count rising edges of ``clk``; a beat "in cycle p" is one that ``clk`` samples at the end of cycle p.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 14 56

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     - core_clk
     - core clock, 75 MHz
   * - ``rst_n``
     - in
     - async
     - core reset, active low
   * - ``probe_valid``
     - in
     - core_clk
     - a probe beat is present; the other probe inputs are ignored while it is low
   * - ``probe_data[31:0]``
     - in
     - core_clk
     - sample, I in [31:16], Q in [15:0], signed
   * - ``probe_cavity[1:0]``
     - in
     - core_clk
     - cavity of the beat
   * - ``probe_turn``
     - in
     - core_clk
     - the frame is sample 0 of a turn
   * - ``probe_gap``
     - in
     - core_clk
     - the frame lies in the abort gap
   * - ``drive_valid``
     - out
     - core_clk
     - a drive beat is present
   * - ``drive_data[31:0]``
     - out
     - core_clk
     - drive correction, I in [31:16], Q in [15:0], signed
   * - ``drive_cavity[1:0]``
     - out
     - core_clk
     - cavity of the beat
   * - ``drive_turn``, ``drive_gap``
     - out
     - core_clk
     - turn and gap bits of the probe frame that the beat came from
   * - ``apb_pclk``
     - in
     - apb_clk
     - APB clock, 25 MHz, asynchronous to ``clk``
   * - ``apb_presetn``
     - in
     - async
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - apb_clk
     - APB control
   * - ``apb_paddr[11:0]``
     - in
     - apb_clk
     - byte address, bits [1:0] ignored
   * - ``apb_pwdata[31:0]``
     - in
     - apb_clk
     - write data
   * - ``apb_prdata[31:0]``
     - out
     - apb_clk
     - read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - apb_clk
     - transfer end and error
   * - ``scan_mode``
     - in
     - static
     - test mode: reset synchronizers bypassed, clock gates follow ``scan_en``
   * - ``scan_en``
     - in
     - static
     - scan shift enable
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - in, out
     - core_clk, apb_clk
     - scan chains 0 to 7 on ``clk``, chain 8 on ``apb_pclk``

``scan_mode`` and ``scan_en`` are 0 in normal operation.
Until scan is inserted in the layout, ``scan_out`` is 0 and ``scan_in`` is not read.

Arithmetic
----------

All values are two's complement.
The rotator has one complex multiplier with an 18-bit data operand and a 16-bit Q2.14 weight.
For data ``x`` and weight ``w`` it gives

* ``pr = xr*wr - xi*wi`` and ``pi = xr*wi + xi*wr``, exact,
* ``cmul(x, w) = sat18((p + 2^13) >>> 14)`` for each part, where ``>>>`` is an arithmetic shift and ``sat18`` clamps to [-131072, 131071].

The twiddle table holds ``T[k] = (round(16384 cos(2 pi k/32)), round(16384 sin(2 pi k/32)))`` for k = 0 to 31, rounded half away from zero.
``conj(T[k])`` negates the second part.
Bin b (0 to 31) of a cavity, for a frame with sample index n, does these three passes in order, all in the same frame:

#. Demodulation: ``d = cmul(x, conj(T[(b*n) mod 32]))``, where x is the cavity's probe sample, each part sign-extended from 16 to 18 bits.
#. Integration: ``s' = wrap32(s - (s >>> L) + d)`` for each part, where s is the bin's 32-bit state and L the active leak shift (0 to 15).
   ``s'`` replaces the state.
#. Correction: ``c = cmul(y, C)``, where ``y = s' >>> 14`` (18 bits) and C is the bin's coefficient in the active bank, I in [31:16] and Q in [15:0], Q2.14.
#. Remodulation: ``r = cmul(c, T[(b*n) mod 32])``.

The 18-bit values d, y, c and r are integers with no fraction bits, in the scale of the probe samples.
The clamp of ``cmul`` applies in every pass, so a large state times a large coefficient gives the nearest 18-bit value and never wraps (y = 48000 + 48000j with C = 1.5 + 1.5j gives c = 0 + 131071j).

The drive sample of a cavity is ``sat16(sum of r over its 32 bins)`` for I and Q separately, with ``sat16`` clamping to [-32768, 32767].
The sum is exact before the clamp.

Probe stream
------------

A frame is four beats with cavities 0, 1, 2 and 3 in that order.
Its cavity 3 beat must come at most 15 cycles after its cavity 0 beat.
The turn and gap bits are properties of the frame, and each of its beats should carry the same values.
Gaps between beats are free within that limit.

The probe receiver takes a frame as follows:

* A cavity 0 beat starts a frame.
  If two frames already hold the two frame buffers, the frame is dropped and OVERRUN is set.
  A frame holds a buffer from its cavity 0 beat up to the last cycle of its lane period.
* Beats with cavities 1 to 3 must follow in order.
  A beat with any other cavity sets ORDER and drops the frame being built.
  If that beat is a cavity 0 beat it starts a new frame, otherwise it is ignored.
  A beat with a cavity other than 0 while no frame is being built also sets ORDER and is ignored.
* If the cavity 3 beat has not come by the 15th cycle after the cavity 0 beat, SPREAD is set and the frame is dropped.
  A beat in the cycle after that limit is handled as if no frame were being built.
* A beat whose turn or gap bit differs from the cavity 0 beat's sets MISMATCH.
  The frame is kept, with the cavity 0 beat's bits.
* After a dropped frame caused by OVERRUN, further beats with cavities 1 to 3 are ignored without an error until the next cavity 0 beat.
* Every frame that a cavity 0 beat starts counts, whether it is taken or dropped, and so does a cavity 0 beat dropped by OVERRUN.
  Its sample index n is one more (mod 32) than the previous frame's, and it takes the next slot of the alignment delay.
  A taken frame with the turn bit gets n = 0.
  If its index would otherwise have been nonzero, TURN is set.
  Beats that are ignored start no frame and do not count.

These details follow from the rules above:

* A cavity 3 beat in the 16th cycle after the cavity 0 beat is too late: SPREAD is set, and the beat, now outside any frame, also sets ORDER.
* A frame dropped by ORDER or SPREAD frees its buffer at once.
  A cavity 0 beat that arrives while a frame is being built drops that frame first, and the buffer check is then made for the new frame.
* MISMATCH is checked only on beats that join a frame.
  Ignored beats never set it.
* TURN and the sample index are settled when the frame is taken, at its cavity 3 beat, or when it is dropped.
  A dropped turn-marked frame neither sets TURN nor resets the index, so the frame after it gets the index that it would have had.
* A dropped frame keeps the later frames in step with the source: the frame after it is demodulated with its own sample index, and its drive leaves the D-th frame later as usual.
* A buffer is held through cycle ``s + P - 1``, so a cavity 0 beat in cycle ``s + P`` finds it free.
* A beat out of order in the last cycle of the spread limit sets both ORDER and SPREAD.
  MISMATCH is checked on every in-order beat, also in a frame that SPREAD drops later.

After a core reset no beat is taken until the memory sweep ends.
The receiver then waits for a cavity 0 beat with the turn bit and starts from that frame with n = 0.
Beats before it are ignored, and set no error, also the cavity 1 to 3 beats of a turn-marked frame whose cavity 0 beat came before the sweep ended.
The wait ends at that beat even if its frame is then dropped, and the dropped frame counts with n = 0.

Lanes and drive stream
----------------------

The lanes take a complete frame in the cycle ``s = p3 + 2``, where p3 is the cycle of its cavity 3 beat, or at ``s = s_prev + P`` if the previous frame's lane period is still running then.
The lane period P is 135 cycles at three lanes and 195 at two.
Each lane issues its last pass of a frame in cycle ``s + P - 1``; its first in cycle ``s + 1``.
The bench figure lane_cycles is ``P - 1``, the cycles from the first to the last issue of a lane in one frame, measured at the drive port as described below.

The alignment delay has a slot for each of the last 64 frames that the receiver counted, with a word for each cavity.
A taken frame writes its sums into its slot, and a dropped frame marks its slot empty.
D (the alignment delay, 0 or 2 to 63) decides when a frame's drive beats leave:

* D = 0: the four beats of frame f leave in cycles ``s_f + P + 9`` to ``s_f + P + 12``.
* D from 2 to 63: the four beats of frame f leave in cycles ``s_g + 19`` to ``s_g + 22``, where g is the D-th frame after f, dropped frames counted.
  If frame g is dropped, frame f does not leave.
  If frame f was dropped, or its slot has not been written since the last core reset, nothing leaves.
  Frame f + 64 takes frame f's slot.
  If it was dropped before the lane start of frame g, nothing leaves for f; otherwise f leaves whole with its own sums.

Where nothing leaves, ``drive_valid`` stays low for those four cycles and the other drive outputs stay 0, so the cavity loop sees a missing frame and never an old one.

The four drive beats of a frame are in consecutive cycles, cavities 0 to 3 in order, with the turn and gap bits of frame f.
``drive_data``, ``drive_cavity``, ``drive_turn`` and ``drive_gap`` are 0 while ``drive_valid`` is low.
At D = 0 the latency from the probe beat of cavity c (cycle pc) to its drive beat is ``(p3 - pc) + c + P + 11`` plus any wait for the lanes, so 149 to 161 cycles at three lanes (209 to 221 at two) for frames 208 cycles apart, against the limit of 416.

The bench measures lane_cycles from a D = 0 frame that found the lanes idle as ``(first drive cycle) - p3 - 2 - 10``, since the last issue is ten cycles before the first drive beat.

Alignment memory timing
~~~~~~~~~~~~~~~~~~~~~~~~

The alignment memory has one port, and its eight accesses a frame have fixed cycles.
The sum of cavity c is written seven cycles after the issue slot of its last remodulation: in cycles ``s + 47``, ``s + 78``, ``s + 109`` and ``s + 140`` for c = 0 to 3 at three lanes, and ``s + 62``, ``s + 108``, ``s + 154`` and ``s + 200`` at two.
The release reads are in ``s_g + 16`` to ``s_g + 19`` for D from 2 to 63, and in ``s_f + P + 6`` to ``s_f + P + 9`` for D = 0.
Because a frame starts at least P cycles after the previous one, the previous frame's last write (at most ``s + 5``) and its D = 0 reads (at most ``s + 9``) come before this frame's first read, and the writes of one frame lie between its reads.
No two accesses meet.

Registers
---------

The register file is an APB slave on ``apb_pclk``.
Registers that the register file holds answer with no wait state.
An access that needs the core (a write of 1 to bit 0 of APPLY or CLEAR, and every access to the coefficient window) holds ``apb_pready`` low until the core has served it, for the time given in "Core access timing" below.
Reads of APPLY and CLEAR, and writes to them with bit 0 clear, answer with no wait state.
Reads are answered from the access-phase address.

.. list-table::
   :header-rows: 1
   :widths: 16 14 10 60

   * - offset
     - name
     - access
     - content
   * - 0x000
     - ID
     - RO
     - [31:8] 0x434642, [7:4] LANES, [3:0] 0
   * - 0x004
     - CONFIG
     - RW
     - [0] BANK, [7:4] LEAK, [13:8] DELAY, other bits 0; reset 0
   * - 0x008
     - APPLY
     - WO
     - write 1 to [0] to request an apply; reads 0
   * - 0x00C
     - STATUS
     - RO
     - sticky errors [0] ORDER, [1] SPREAD, [2] OVERRUN, [3] TURN, [4] MISMATCH; [11:8] reserved, read 0; [16] ACTIVE_BANK, [17] APPLY_PENDING, [18] CORE_READY
   * - 0x010
     - CLEAR
     - WO
     - write 1 to [0] to clear every sticky error; reads 0
   * - 0x400 to 0x7FC
     - COEF
     - RW
     - coefficient of bank k, cavity c, bin b at ``0x400 + 4*(128k + 32c + b)``; I in [31:16], Q in [15:0], Q2.14

A write to APPLY or CLEAR with bit 0 clear requests nothing and ends without error, whatever the other bits hold.
CONFIG keeps only the bits of its fields, and a write with DELAY = 1 is refused whatever its other fields hold.
A write to CONFIG with DELAY = 1 ends with PSLVERR and leaves CONFIG unchanged.

Core access timing
~~~~~~~~~~~~~~~~~~

A request to the core acts in a single core cycle K, the third that begins after the rising edge of ``apb_pclk`` that ends the first cycle of the access phase, or the fourth where the request's synchronizer takes it one edge later.
An APPLY or a CLEAR is served in cycle K.
A coefficient access is passed to its lane, which serves it in the first cycle after K in which the lane reads no coefficient and is done three cycles later.
The core acknowledges a request at the end of K, or of the lane's done cycle for a coefficient access.
The acknowledgement returns through a two-stage synchronizer on ``apb_pclk``, and ``apb_pready`` rises on the third rising edge of ``apb_pclk`` after the edge at which the first stage takes it.

At 75 MHz with ``apb_pclk`` at 25 MHz, ``apb_pready`` stays low for 6 or 7 ``apb_pclk`` cycles with the lanes idle, and for at most 9 when a coefficient access meets the lanes' coefficient reads.
A lane reads its coefficient memory in five consecutive cycles of every 15-cycle group (two cycles before each correction issue), so a coefficient access waits at most five ``clk`` cycles for its lane.
Counted from the rising edge of ``apb_pclk`` that starts the access phase, its acknowledgement then leaves the core after at most 17 ``clk`` cycles (a late take by the request's synchronizer included), a whole ``clk`` cycle before the sixth ``apb_pclk`` edge, so the acknowledgement's synchronizer has taken it by that edge and ``apb_pready`` rises on the ninth edge.
Software polls ``apb_pready`` and does not count on a fixed wait.

Status timing
~~~~~~~~~~~~~

Every STATUS bit reaches ``apb_pclk`` through a two-stage synchronizer.
A change of a bit, made by a rising edge of ``clk`` in the core, shows in a read whose access phase ends on the third rising edge of ``apb_pclk`` after that edge or later.
A read that ends on the first or second edge still returns the old value.
Where an edge of ``apb_pclk`` comes close to the ``clk`` edge, the first stage may take the change one edge later, so a read is sure to see it from the fourth edge on, 160 ns or 12 ``clk`` cycles after the change.

An error's sticky bit is 1 in the core from these cycles on, set by the rising edge of ``clk`` that begins the cycle:

* ORDER, OVERRUN, TURN or MISMATCH caused by a probe beat in cycle p: from cycle p + 3.
* SPREAD of a frame whose cavity 0 beat came in cycle p0: from cycle p0 + 18.

Apply
~~~~~

An apply makes CONFIG.BANK the active bank, CONFIG.LEAK the leak shift and CONFIG.DELAY the alignment delay, all at once.
The core samples CONFIG when it serves the APPLY write and sets APPLY_PENDING.
The new values take effect from the lane start of the next taken frame that carries the turn bit and starts after the apply was served, and APPLY_PENDING then clears.
That frame already uses the new bank, leak shift and delay.
The D used for a release is the one in force at the releasing frame's lane start, so a change of D repeats or skips frames in the drive stream at the change.
After a core reset the active bank, leak shift and delay are all 0 until the first apply, whatever CONFIG holds.

Outcomes where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - coefficient write to the active bank
     - PSLVERR, memory unchanged
   * - coefficient write while an apply is pending
     - PSLVERR, memory unchanged
   * - coefficient write to the idle bank while the lanes read the active one
     - written, and unseen by the lanes until an apply makes that bank active
   * - coefficient read of either bank
     - the stored word; a read of the active bank returns the word that the lanes use
   * - APPLY while an apply is pending
     - PSLVERR, the pending apply stands unchanged
   * - APPLY and a turn-marked frame start close together
     - the apply takes the first turn-marked lane start after the core served the write; software sees which by APPLY_PENDING
   * - an error and CLEAR in the same core cycle
     - the error's bit is set after the clear
   * - STATUS read after APPLY or CLEAR has completed
     - shows APPLY_PENDING = 1 (until the apply takes effect) and the cleared bits
   * - alignment write and release read
     - never in one cycle (see the alignment memory timing)
   * - access to APPLY, CLEAR or COEF while CORE_READY is 0
     - PSLVERR at once, no effect, for reads and for writes of 0 too
   * - write to ID or STATUS, or any access outside the map
     - PSLVERR with no wait state, no effect; reads return 0

PSLVERR is the only error response, and it ends the access without effect.

Resets
------

Both resets are active low, asserted asynchronously and released on the second rising edge of their own clock after the pin rises.
In scan mode the pins act directly.

Core reset alone (``rst_n``):

* Lanes, sequencer, frame buffers, harmonic sum, alignment pointers and slot flags, sticky errors, the active configuration and APPLY_PENDING reset.
  ``drive_valid`` is low.
* After release the core writes zero to every state word and to both coefficient banks, which takes 256 cycles, then sets CORE_READY.
  If the pin rises in cycle c, CORE_READY is 1 in the core from cycle c + 258.
  Probe beats are ignored until the sweep ends, and the receiver then waits for a turn-marked frame.
  A cavity 0 beat in cycle c + 257 or later can start the first frame, and every beat before that cycle is ignored.
* The register file keeps CONFIG.
  An access that needs the core ends with PSLVERR while CORE_READY reads 0, and an access that was waiting for the core when the reset came (``apb_pready`` still low) ends with PSLVERR.
  A request is served if the core cycle in which it acts (cycle K, as given for CLEAR) is c + 258 or later, and ends with PSLVERR otherwise.
  This holds also when a short reset left CORE_READY reading 1 in the register file.

APB reset alone (``apb_presetn``):

* CONFIG returns to 0.
  The core keeps its active configuration, its pending apply and its sticky errors, and STATUS shows them during the reset and after it.
* While the APB domain is in reset, ``apb_pready`` and ``apb_pslverr`` are 1, so an access ends at once with an error and no effect.
  An access whose access phase ends on the release edge is still refused, and one that ends on the next rising edge is served normally.
  ``apb_prdata`` still shows ID, CONFIG and STATUS for their addresses.
  An access that was waiting for the core ends so as well.
  A CLEAR that had reached the core acts in its cycle K if the reset reaches the core after the falling edge of ``clk`` in the middle of K, and not at all if it comes before that edge; either way it clears every sticky error or none.
  The core starts no other request after the reset, but it may have served one already if the request had reached the core.

Every request between the domains (coefficient access, apply and clear) is reset at both ends by either reset, so neither reset can invent a request or replay an old one.
Neither outcome depends on the order in which a reset reaches the flops of one end.
The flops that decide what the other domain does (the request and its fields in the core, busy and done in the register file) change only as registered outputs of that end, and a reset can only cancel their action.
The first access after a reset ends is served normally, subject to CORE_READY.

Revision B
----------

Revision B is a metal-only change of the base design with two additions: the comb stops learning during the abort gap, and STATUS gets a sticky saturation flag for each cavity.
Everything above holds for revision B except where this section says otherwise.
ID is unchanged, so software cannot tell the two revisions apart by reading it.

Abort-gap hold
~~~~~~~~~~~~~~

The gap bit is a property of the frame, taken from its cavity 0 beat as in the base design.
A beat of cavity 1 to 3 whose gap bit differs still sets MISMATCH and does not change the frame's bit.

For a taken frame with the gap bit, no state word is written.
This holds for every bin of every cavity of that frame.
All four passes still run as specified in "Arithmetic".
The correction and the remodulation use the updated value ``s'`` of the integration pass, so the frame's drive is exactly what the base design would send for that frame from the same stored state.
``s'`` is then discarded, and each bin keeps the state that it had before the frame.

The next frame without the gap bit integrates from that kept state, with the leak applied to it, and stores its result as usual.
Learning therefore resumes unchanged, with the state as if the gap frames had not been received, while the sample index has counted them.
In a run of consecutive gap frames, each frame starts from the state that the last frame before the gap stored.
The sample index, the alignment slot, the drive timing and the ``drive_gap`` bit of a gap frame are the same as in the base design, and a turn-marked gap frame still takes a pending apply.
The memory sweep after a core reset is not affected.

Saturation flags
~~~~~~~~~~~~~~~~

STATUS bit 8 + c is the saturation flag of cavity c.
It is set when the sum of cavity c of a taken frame lies outside [-32768, 32767] in I or in Q, so that the ``sat16`` clamp of "Arithmetic" changes the drive sample.
A sum of exactly -32768 or 32767 does not set it.
The flag is set whatever D is, also for a frame whose drive never leaves, and for a frame in the abort gap.
It stays set until a CLEAR or a core reset.

The sum of cavity c is formed in the cycle of its alignment memory write, ``W = s + 47 + 31c`` at three lanes (``s + 62 + 46c`` at two), and the flag is 1 from cycle W + 1.
For a frame that found the lanes idle this is ``W = p3 + 49 + 31c`` at three lanes (``p3 + 64 + 46c`` at two).
At D = 0, cycle W comes 97 - 30c cycles before the drive beat of the same cavity (142 - 45c at two lanes).

The flags reach STATUS with the timing of every STATUS bit (see "Status timing" under "Registers"), counted from the rising edge of ``clk`` that ends cycle W, or from the clear or the reset below.
For a frame that found the lanes idle at three lanes, a read that ends on the fourth rising edge of ``apb_pclk`` after the ``clk`` edge that ends cycle p3 + 49 + 31c therefore sees the flag of cavity c.

A CLEAR write clears every flag together with the sticky errors, in the core cycle K given in "Core access timing".
A flag whose sum is formed in cycle K is set after the clear, as an error in the cycle of a clear is.
A sum formed in cycle K - 1 or earlier is cleared.
The write ends only after the core has acted, so a STATUS read that starts after the CLEAR has completed shows the cleared flags, apart from sums formed after K.

Resets
~~~~~~

A core reset alone clears the flags as soon as ``rst_n`` falls, and a sum that the reset cuts off sets nothing.
STATUS shows the cleared flags in every read that ends on the third rising edge of ``apb_pclk`` after ``rst_n`` falls, or later.
The first access that starts after the core reset has ended therefore reads STATUS[11:8] = 0, together with CORE_READY = 0 until the memory sweep ends.
The flags are set again only by a saturated sum after the receiver has taken a frame.

An APB reset alone leaves the flags as they are, because they are held in the core and their synchronizer has no reset.
During the APB reset ``apb_prdata`` shows them in STATUS like the other core state, for accesses that end with PSLVERR.
The first access after the APB reset, whose access phase ends on the first rising edge after the release edge, is served normally and reads the flags unchanged.
A CLEAR cut by an APB reset clears them together with the sticky errors or leaves them all, as given for the sticky errors.

Registers
~~~~~~~~~

Revision B changes two rows of the register table.
ID, CONFIG and every other register are unchanged, and bits [11:8] of ID (0x2) and of CONFIG (DELAY[3:0]) read as in the base design.

.. list-table::
   :header-rows: 1
   :widths: 16 14 10 60

   * - offset
     - name
     - access
     - content in revision B
   * - 0x00C
     - STATUS
     - RO
     - sticky errors [0] ORDER, [1] SPREAD, [2] OVERRUN, [3] TURN, [4] MISMATCH; [11:8] SATURATION, one sticky flag a cavity, bit 8 for cavity 0; [16] ACTIVE_BANK, [17] APPLY_PENDING, [18] CORE_READY
   * - 0x010
     - CLEAR
     - WO
     - write 1 to [0] to clear every sticky error and every saturation flag; reads 0

Speed grade at 90 MHz
---------------------

``cfb_fast`` is revision B's design with ``clk`` at 90 MHz (11.111 ns).
Everything that this note gives in ``clk`` cycles holds for it unchanged: the probe stream rules, the drive timing, the lane schedule, the alignment memory timing, the saturation flags and the cycles of every reset.
ID is revision B's.

The probe source and the drive sink run on the same 90 MHz clock, because both streams are sampled on ``clk`` with no crossing, and they keep their budgets in ns (6.0 ns for the probe inputs and 6.7 ns for the drive outputs, from the mean clock arrival at the block's port registers).
``apb_pclk`` stays at 25 MHz.

Figures that the base gives in time change with the clock:

* A frame that came about every 208 cycles at 75 MHz comes about every 250 cycles at 90 MHz, since the turn rate is the machine's.
  The drive latency at D = 0 is still 149 to 161 cycles, now 1.66 to 1.79 us.
* An access that needs the core waits the same number of ``clk`` cycles as in the base, lane wait included, so at some phases of the two clocks it ends one ``apb_pclk`` cycle sooner than "Core access timing" gives.
* A change of any STATUS bit is sure to show in a read from the fourth rising edge of ``apb_pclk`` after the change, 160 ns or about 14 ``clk`` cycles.

Revision C
----------

Revision C is a second metal-only change of the base design, made on revision B's layout.
It adds a drive interlock: when software has turned it on, a frame whose drive would leave while any sticky error is set sends nothing, so that after the block has lost the turn, the frame order or the gap bit the cavity loop sees missing frames instead of a correction at the wrong phase.
Everything that this note gives for revision B holds for revision C except where this section says otherwise.
ID is unchanged.
Software can tell revision C from revision B by writing 1 to CONFIG.INTERLOCK and reading it back, and must then write CONFIG back, since the write sets BANK, LEAK and DELAY too.

Register
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 14 10 60

   * - offset
     - name
     - access
     - content in revision C
   * - 0x004
     - CONFIG
     - RW
     - [0] BANK, [7:4] LEAK, [13:8] DELAY, [31] INTERLOCK, other bits 0; reset 0

INTERLOCK is written with the other CONFIG fields by every CONFIG write that is not refused, and reads back as written.
A write with DELAY = 1 is refused whole, so it leaves INTERLOCK unchanged too.
INTERLOCK is a control level, not an applied field: APPLY plays no part in it.
An APB reset clears it.
A core reset leaves it, as it leaves the rest of CONFIG, but clears the interlock's own core flops and every sticky error, so the interlock holds nothing after a core reset until an error is set again.
The first error after the memory sweep then holds releases again with no new CONFIG write.

Interlock in force
~~~~~~~~~~~~~~~~~~

INTERLOCK reaches the core through a two-stage synchronizer on ``clk``, and the value that the core acts on is called the interlock in force below.
Let E be the rising edge of ``apb_pclk`` that ends the access phase of a CONFIG write, and C1, C2 and C3 the first three rising edges of ``clk`` after E.
The interlock in force takes the written value in every core cycle that begins on C3 or later, keeps the old value in cycles that begin on C1 or earlier, and may show either in the cycle that begins on C2, since the first stage may take the change one edge later where the two clock edges come close.
An APB reset acts on the interlock in force in the same way, with E taken as the fall of ``apb_presetn``.
C3 comes at most 40 ns after E, so a write is in force for every release judged after the next rising edge of ``apb_pclk``.
A core reset sets the interlock in force to 0 as soon as ``rst_n`` falls, and it takes INTERLOCK again from the third core cycle after the reset has ended (the cycle that begins on the second rising edge of ``clk`` after the release edge).

Decision
~~~~~~~~

Each release of a frame is judged once, in its decision cycle, which is the cycle of its first release read:

* D = 0: cycle ``s_f + P + 6``, three cycles before its first drive beat.
* D from 2 to 63: cycle ``s_g + 16``, three cycles before its first drive beat.

A release is held when, in its decision cycle, the interlock in force is 1 and any of the five sticky errors (STATUS[4:0] as the core holds them, ORDER, SPREAD, OVERRUN, TURN and MISMATCH) is 1.
The saturation flags take no part.
A held release sends none of its four beats.
``drive_valid`` stays low for those four cycles and ``drive_data``, ``drive_cavity``, ``drive_turn`` and ``drive_gap`` stay 0, as for a dropped frame.
A release that is not held sends all four beats, whatever happens after its decision cycle, so the interlock never cuts a frame short.
Only a core reset can, as in revision B.
Only the drive ports change: the alignment slot, the sample index, learning, the saturation flags and the errors behave as in revision B, and the frame's slot is neither emptied nor rewritten by the decision.
A release with nothing to send (frame f dropped, its slot never written since the last core reset, or frame g dropped) sends nothing as before.

An error's sticky bit is 1 in the core from the cycle given in "Status timing" under "Registers".
A frame's own cavity 3 beat (p3, with ``s_f >= p3 + 2``) therefore sets TURN or MISMATCH from ``p3 + 3``, well before the frame's decision cycle at any D, so the frame that shows the fault is held too when the interlock is on.
STATUS shows an error through its synchronizer later than the core acts on it, so software must not count on a STATUS read to tell which frames were held.

Outcomes where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Let r be a release's decision cycle, with the interlock in force and no sticky error set unless the case says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - error bit set from cycle r or earlier (interlock in force 1)
     - held
   * - error bit set from cycle r + 1 or later
     - sent whole; later releases are judged with the error set
   * - CLEAR acting in core cycle K = r - 1 (errors 0 from r on)
     - sent, unless an error is set again from cycle r
   * - CLEAR acting in core cycle K = r or r + 1 (errors still 1 in r)
     - held; the next release is judged with the errors clear
   * - an error whose bit is set from cycle K + 1 and a CLEAR acting in cycle K (an error and a CLEAR in the same core cycle, as in revision B)
     - the error's bit stays set, so a release with its decision in K + 1 or later is held; a beat in cycle K - 2 sets such an error, and one in K - 3 is cleared
   * - CONFIG write of INTERLOCK whose C1 begins cycle r or r + 1
     - judged on the old value
   * - CONFIG write of INTERLOCK whose C1 begins cycle r - 1 (C2 begins r)
     - judged on either value
   * - CONFIG write of INTERLOCK whose C1 begins cycle r - 2 or earlier
     - judged on the new value
   * - core reset asserted in cycle r - 1, r or r + 1
     - the release is lost: the slots and drive registers are reset, ``drive_valid`` is low at once and stays low
   * - core reset asserted in cycle r + 2 to r + 6
     - the beats already sent stand, and ``drive_valid`` is low from the reset on, as in revision B
   * - APB reset asserted with C1 beginning cycle r or r + 1
     - judged on INTERLOCK as it was before the reset
   * - APB reset asserted with C1 beginning cycle r - 1 (C2 begins r)
     - judged on either value
   * - APB reset asserted with C1 beginning cycle r - 2 or earlier
     - judged with the interlock off, so sent

A CLEAR acts in core cycle K as given in "Core access timing", and the write ends only after K, so a frame whose decision cycle comes after the CLEAR has completed is judged with the errors clear, unless a new error has been set.
The first access after a core reset or an APB reset is served as in revision B, and reads INTERLOCK as it stands (kept by the core reset, 0 after the APB reset).

Limits
~~~~~~

* Frames are judged at release, not when they were taken.
  The frames that the alignment delay holds when a CLEAR acts leave at their normal times after it, including the frame whose beat set the error and those taken after the fault but before its error was set, and so with the wrong sample index or order.
  Software must therefore write CLEAR so that it acts after the decision cycle of the release of the frame whose beat set the last error (``s_g + 16`` with g the D-th frame after it as the receiver counts them, dropped frames included, or ``s_f + P + 6`` at D = 0), or reset the core, which empties every slot but also zeroes both coefficient banks and the active configuration.
  At D = 0 that decision comes 143 cycles after the frame's cavity 3 beat when the lanes were idle, so a CLEAR written as soon as STATUS shows the error can still release the faulty frame.
* Software that writes ones to CONFIG's reserved bits, as revision B allows, turns the interlock on in revision C.

With INTERLOCK at 0, revision C equals revision B at every port except the read-back of CONFIG[31].

Merged-memory derivative
------------------------

``cfb_merged`` is revision B's design at three lanes with each lane's state and coefficients in one memory, in a mask set of its own.
Everything that this note gives for revision B holds for it cycle for cycle: the ports, the probe stream rules, the lane schedule and the drive timing, the alignment memory timing, the registers with the timing of ``apb_pready``, ``apb_prdata`` and ``apb_pslverr``, the saturation flags and every reset.
ID reads 0x43464230, revision B's value at three lanes, so software cannot tell the derivative from revision B.
Only the pin positions and the outline differ, and the pin names, directions and edges are the base's.

Revision D
----------

``cfb_revd`` carries revision C's function in its own netlist and is a drop-in for the base.
Everything that this note gives for revision C holds for it cycle for cycle, the interlock's limits included, and ID reads 0x43464230 as in revisions B and C.
Its outline, pin names and positions are the base's.
