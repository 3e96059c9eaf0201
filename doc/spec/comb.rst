Comb transform and window buffer
================================

Every sounding symbol leaves the FFT as four combs of 256 bins. For each comb
we multiply the bins by the conjugate of the comb's Zadoff-Chu sequence, take
a 256-point inverse FFT and get the channel impulse response of both UEs on
that comb, the shift-0 UE from tap 0 and the shift-1 UE from tap 128. Each
UE's window is 32 taps cut from that response at its window start, and it is
written into a dual-clock window buffer that track reads.

Each half has its own ``comb_unit`` (antennas 0 to 3 on the left, 4 to 7 on
the right). One ``window_alloc`` decides for both halves which occasions get
a buffer entry, so the two halves can never disagree. Both comb units execute
the same registered plan and neither has a decision of its own.

Comb unit
---------

The FFT stream (``valid``, ``first``, ``re``, ``im``) is delayed by 256 cycles
in one block RAM. During that delay the allocator reads the root table and
sends the plan of the symbol, and the coefficient generator builds the
coefficients of the first comb. The combs arrive in the order 0, 2, 1, 3, so
each place in the symbol uses coefficient bank ``place mod 2`` and the
generator fills one bank while the de-spread reads the other.

The generator runs the recursion on ``p(n) = q·n(n+1)/2 mod 151`` with two
modular adders and no division::

    p(0) = 0, step(0) = q
    p(n+1) = (p(n) + step(n)) mod 151, step(n+1) = (step(n) + q) mod 151

and writes ``C(n) = ZC[p(n)]`` for n = 0 to 152 (153 cycles). Because
``p(n+151) = p(n)``, the recursion runs straight through 151 and 152 and gives
the cyclic extension of the sequence. A root of 151 or more is reduced by 151
when its plan record is stored.

Bin ``4m + c`` of comb c carries sequence element ``n = (m + 76) mod 256`` for
combs 0 and 1 and ``n = (m + 77) mod 256`` for combs 2 and 3. Bins with
``n > 152`` are outside the 612 active subcarriers and enter the transform as
zero. For example, bin 720 is comb 0, m = 180 and n = 0, which is subcarrier
−304, the first subcarrier of comb 0.

The inverse FFT is a radix-2² decimation-in-time pipeline of eight radix-2
delay-feedback stages with the four antennas interleaved, so a stage that
pairs samples 2^(s−1) apart holds ``4·2^(s−1)`` words. The bit-reversed bin
order out of the FFT is the input order this pipeline needs, and the taps come
out in natural order. The only general twiddles are the pre-twiddles ahead of
stages 3, 5 and 7 (16, 64 and 256-point blocks, with exponent ``r·k``, r
taking the values 0, 2, 1, 3 over the four quarters of a block). Stages 2, 4,
6 and 8 multiply the last quarter of each block by +j before the butterfly,
which costs no multiplier.

======  ======  ================================  ===========================
Stage   Words   Delay line                        Twiddle before the stage
======  ======  ================================  ===========================
1       4       registers                         none
2       8       registers                         none, +j inside
3       16      distributed RAM                   W16, 4 multipliers
4       32      distributed RAM                   none, +j inside
5       64      distributed RAM                   W64, 4 multipliers
6       128     block RAM                         none, +j inside
7       256     block RAM                         W256, 4 multipliers
8       512     block RAM                         none, +j inside
======  ======  ================================  ===========================

The cutter counts the taps out of the transform and compares each with the
two windows of the current comb. Tap t of the window with start s on shift h
is output ``(128·h + s + t) mod 256``, and it is written to the word
``{buffer_index, antenna, t}`` of this half's buffer. A window that wraps past
tap 255 simply has its later taps written first.

The window buffer half is 32 entries of 128 words of 32 bits, in two
``ram_dual_clock`` banks of 2,048 words (4 block RAMs each) for even and odd
buffer indices. The allocator gives the two shifts of a comb consecutive
indices, so when their windows overlap (for instance start 130 on shift 0 and
start 2 on shift 1 cover the same 32 taps) the two words of one tap go to
different banks in the same cycle. Track reads both halves with one
``wb_rd_addr`` and gets the word one track cycle later.

Formats and scaling
-------------------

All words are two's complement. Coefficients and twiddles are Q2.16 (65,536 is
1.0) so that 1.0 itself is exact. ``round_s(x)`` is ``(x + 2^(s−1)) >> s``.
The four tables are written into ``rtl/dsp/comb_rom.v`` by ``python3 -m
model.comb roms rtl/dsp/comb_rom.v`` from the same functions the model uses.

=======================  =====  ====================================================
Point                    Bits   Value
=======================  =====  ====================================================
FFT bin X                16     as received, about X[k]/32
ZC table entry           2×18   ``round(65536·(cos, sin)(2π·p/151))``, p = 0..150
De-spread y              18     ``round_15(X·C)``, that is 2·X·conj(z)
Pre-twiddle W (N-point)  2×18   ``round(65536·(cos, sin)(2π·e/N))``
Twiddled word            18     ``round_16(d·W)``
Stages 1 to 7            18     ``(a + b + 1) >> 1`` for a sum, ``(a − b) >> 1`` for a difference
Stage 8                  16     ``sat16(a ± b)``
Window tap               2×16   I in bits 31:16, Q in bits 15:0
=======================  =====  ====================================================

With the +j rotation a sum or difference of the real parts can be a
subtraction, and the rule above follows the operation actually done. An
addition rounds half up and a subtraction rounds half down. This lets every
butterfly output be one carry chain with carry-in 1. The +j bit selects the
operand and the carry-in of all four chains of a stage, so each chain takes
its own registered copy of it, and a simulation check compares the copies
with the block position. Seven halvings and the
factor 2 of the de-spread give taps of ``x[t]/64``, where ``x[t]`` is the
unscaled 256-point inverse transform of ``X·conj(z)``.

The de-spread output is at most ``2·32768·√2 = 92,682`` in magnitude, which
fits 18 bits with room for the rounding creep of the later stages, and a
halving stage cannot grow it. Only stage 8 can leave 16 bits, and it
saturates. Against a floating-point inverse transform with the same scaling
the error has a standard deviation of about 0.85 LSB and stays within 6 LSB.

As an example, a UE on comb 1, shift 1 and root 36, delayed by 9 samples and
scaled so that each active bin has magnitude 2000·1024/(32·√153), peaks at
tap 137 of comb 1 with a magnitude of about ``153·|X|/64``, and comb 0 stays
below 2 % of that peak.

Latency and throughput
----------------------

The unit takes one word per dsp cycle and needs each symbol as 4,096 words in
consecutive cycles from ``first``. A gap between symbols can have any length.

===============================================  ==========
Interval                                         dsp cycles
===============================================  ==========
first word in to first tap out of the transform  1,308
first tap to last tap of the symbol              4,095
last tap to its window write                     2
===============================================  ==========

Of the 1,308 cycles, 256 are the input delay and 1,020 are the delay lines of
the eight stages. ``written_valid`` is high in the cycle in which the last word
of a comb is written, and the allocator queues the descriptor at the earliest
three cycles later (see "Paths across the die"). A symbol is therefore
complete 5,405 cycles (44.0 µs) after its first word, 1.23 symbol periods, and
10.7 µs after its last word. The transform holds at most two symbols at a
time, so back-to-back sounding symbols need no buffering beyond the delay
lines.

Allocator
---------

``window_alloc`` starts on a symbol once it has seen ``first`` from both
halves. It takes slot, symbol, bank, ``tl_gen``, ``sf_count`` and
``sf_valid`` from the left tag and the lost bits from both. The two ``first``
strobes must come within 64 dsp cycles of each other, which they do when both
FFTs run off the timeline. Later than that, the coefficients of the first comb
can be late, and ``coef_late`` pulses.

The eight cells of the symbol are looked up one per cycle in cut order
(comb 0, 2, 1, 3, shift 0 then 1). Each cell costs three table reads in a
pipeline: the schedule word ``{valid, ue}`` at ``{bank, cell}``, the root at
``{symbol − 10, comb}`` and the window start at ``{bank, ue}``. A cell is an
occasion when its valid bit is set and the tag's ``sf_valid`` is set. Without
``sf_valid`` the plan still goes out, with no window accepted and no
descriptor.

Every occasion gets one decision, taken in a single cycle from one registered
copy of the track free pointer:

========================================  ===========================================
Condition                                 Result
========================================  ===========================================
fewer than 32 entries in use              accepted, ``buffer_index`` = next index
32 entries in use                         dropped, descriptor with ``dropped`` set
no room in the descriptor path            unreported, no descriptor, no record,
                                          counted
========================================  ===========================================

Entries in use are ``alloc_pointer − free_pointer`` (6-bit counts). Track
counts ``wb_retire`` pulses in its own domain, and the count crosses once as a
6-bit Gray code through ``cdc_sync``. When a retire reaches the dsp side in
the very cycle of a decision, that decision already sees the freed entry. A
copy that is a few cycles late can only make the allocator drop an occasion
it could have taken, never overwrite an entry in use.

The plan goes to both comb units as one record per comb, sent after its
shift-1 decision: root, accept bits, both indices and both window starts,
and the epoch described under Resets. A comb unit holds up to eight records
(two symbols).

Each comb unit reports ``written_valid`` with the number of windows it wrote
at the end of each comb. The allocator keeps the decided occasions in
allocation order in a 32-entry queue and moves the oldest into the
descriptor FIFO when it is a drop, or when both halves have reported a window
not yet matched. Descriptors therefore reach track in allocation order, which
is also the order in which track must retire the entries.

The descriptor FIFO is an ``async_fifo`` of 64 entries. Track sees a
valid-ready interface with ``desc[63:0]``, packed from the most significant
end in the field order of doc/formats.rst:

==================  ========
Field               Bits
==================  ========
``ue``              63:57
``slot``            56:51
``symbol``          50:49
``comb``            48:47
``shift``           46
``bank``            45
``window_start``    44:37
``buffer_index``    36:32
``lost``            31:24
``dropped``         23
``tl_gen``          22:19
``sf_count``        18:3
zero                2:0
==================  ========

``lost[3:0]`` are the left half's antennas and ``lost[7:4]`` the right
half's. ``buffer_index`` is zero in a dropped descriptor.

Counters and status
-------------------

=========================  ======  ====================================================
Signal                     Domain  Meaning
=========================  ======  ====================================================
``issued_count_bank0``     dsp     Gray-coded count of descriptors decided on bank 0
``issued_count_bank1``     dsp     the same for bank 1
``dropped_count``          dsp     occasions dropped because the buffer was full
``unreported_count``       dsp     occasions lost without a descriptor
``coef_late``              dsp     pulse, a comb started before its coefficients
``wb_clearing``            track   the buffer is being cleared after a reset
=========================  ======  ====================================================

The issued counts include dropped occasions, because track consumes their
descriptors too, and they count at the decision, so an occasion that is
still being cut already keeps its bank busy. They restart from zero when the
crossing is cleared, as the track count does. The two event counters wrap at
16 bits and survive a clear.

Overload
--------

In normal operation a slot brings at most 32 occasions and track frees them
within the slot, so the buffer never fills. If track falls behind, occasions
are dropped once all 32 entries are in use. A drop is counted, flagged in its
descriptor so that track can invalidate the ring entry, and it never touches
an entry that is queued. Decisions resume as soon as one retire arrives.

A drop still needs a descriptor slot. The allocator decides only while the
pending queue holds fewer than 30 entries and the queue plus the FIFO fewer
than 61, judged on counts two cycles old, so neither can overflow. When track
stops reading descriptors for long enough to fill both, further occasions are
unreported. They get no descriptor, no window and no record, and
``unreported_count`` counts them. Track then sees a gap in the occasions of
those UEs, as after a lost port. Track keeps taking descriptors through a mem
reset of any length (tracking chapter, Interfaces), so this can happen only
while track itself is held or stalled, for example before its configuration
is loaded.

Resets
------

Either reset clears the crossing on both sides. A track reset, seen in dsp
through ``cdc_sync``, makes the dsp side clear for 15 cycles after it ends:
allocation pointer, pending queue, reported windows and the FIFO write
pointer go to zero. The dsp clear, seen in track, keeps the track side
clearing until 15 cycles after the dsp clear has ended, so the track side
never reads across a write pointer that moves under it. The FIFO write
pointer is cleared only in the last three cycles of the dsp clear, at least
twelve dsp cycles after track has been told, so track is already clearing
when the pointer moves.

A dsp reset alone also resets both comb units. A symbol whose data were in the
256-cycle input delay, and whose plan was lost with the allocator, is neither
transformed nor cut, because a comb unit starts a symbol only when its four
plan records are in. A track reset alone leaves the comb units running, so
windows decided before the clear are still written. Their reports carry the
old epoch (a 2-bit count of clears sent with every plan record) and are
ignored, and any later allocation of the same entry is written after them.

``wb_clearing`` is high while the track side clears. Track must then forget
every entry it holds and never retire one taken before the clear. A retire
with no delivered entry outstanding is ignored, so a stray retire cannot free
an entry that track has not read. Occasions decided during a clear are
unreported.

Interfaces
----------

``comb_unit``:

============================  ======  =======  ==================================================
Port                          Domain  Bits     Function
============================  ======  =======  ==================================================
``in_valid``, ``in_first``    dsp     1        FFT output strobes
``in_re``, ``in_im``          dsp     16       bin of antenna ``cycle mod 4``
``plan_*``                    dsp              plan record from ``window_alloc``
``written_valid``             dsp     1        windows of a comb written
``written_count``             dsp     2        number of windows written (1 or 2)
``written_epoch``             dsp     2        epoch of the plan record
``coef_late``                 dsp     1        pulse, coefficients not ready
``wb_rd_addr``                track   12       ``{buffer_index, antenna, tap}``
``wb_rd_data``                track   32       window word, one cycle after the address
============================  ======  =======  ==================================================

``window_alloc`` has the table read ports of doc/formats.rst "Table read
ports", the ``first`` and ``tag`` of both FFT outputs, the plan outputs, both
halves' written reports, the counters above and, in track, ``desc_valid``,
``desc_ready``, ``desc``, ``wb_retire`` and ``wb_clearing``.

The plan carries no UE number, because the comb units do not need one. The
UE travels only in the descriptor.

Paths across the die
--------------------

The allocator is placed in the centre region of the floorplan and each comb
unit in its own half (doc/floorplan.rst), so every wire between them crosses
a large part of the die. In the seventh whole-design run such a wire took 1.3
to 1.8 ns of routing alone. We therefore register the plan and the written
reports at both ends, with no logic between the two registers:

==========================================  ==============================  ==========================================
Signals                                     Launched by                     Captured by
==========================================  ==============================  ==========================================
``plan_valid``, ``plan_*``                  ``window_alloc`` plan outputs   ``comb_unit`` ``plan_arrived``,
                                                                            ``plan_record``
``written_valid``, ``written_count``,       ``comb_unit`` report outputs    ``window_alloc`` ``left_report_*``,
``written_epoch``                                                           ``right_report_*``
==========================================  ==============================  ==========================================

Both comb units receive the same plan, so synthesis would merge their
capture registers, and the plan-write logic behind them, into one copy that
sits in one half and feeds the other half across the whole die. The capture
block of the comb unit carries ``keep`` to prevent that. The root is reduced
mod 151 between the capture register and the plan store, so the coefficient
generator starts from a plain read of the store.

Without the capture registers in the allocator, synthesis named the credit
adders after the comb units' nets and the floorplan placed them in the
halves, so the loop from the pending queue through the push and the credit
adder back to ``left_credit`` or ``right_credit`` crossed the die twice in one
cycle. It was the worst dsp path on every seed of that run (8.23 ns on seed 1).

The head of the pending queue is registered as well. Every cycle the
allocator reads the head entry and registers it together with its drop bit
and ``head_ready``, which is set when the queue is not empty and the entry is
a drop or both credits are above zero. A push needs ``head_ready``, FIFO room
and no clear. It is not allowed in the cycle after a push, because
``head_ready`` still describes the entry just pushed in that cycle. Between
the read and the push a credit can only grow, except through the push
itself, so a set ``head_ready`` is never out of date. The queue moves at most
one entry every two dsp cycles (61.44 M/s), which is still faster than track
takes descriptors (one every two track cycles, 46.08 M/s).

A report reaches its credit two cycles after ``written_valid`` and
``head_ready`` one cycle later, so a descriptor enters the FIFO at the
earliest three cycles after the last window of its occasion is written. The
credits stay 6 bits wide. A credit counts windows written for accepted
entries still in the queue, and the queue never holds more than 31.

These registers all sit after the decisions. Every occasion is decided in the
same cycle as without them, from the same lookup pipeline and the same copy
of the free pointer, so the accept and drop rules are unchanged, and the
queue is still emptied from its head in allocation order. The only input of a
decision that depends on when the queue pushes is the descriptor-room test
(see Overload):

* Its limit on the queue alone does not bind. An entry waits for credits
  only from its decision until its windows are written, about 5,400 cycles,
  and the decisions of successive symbols are at least 4,096 cycles apart, so
  at most 16 entries wait for credits. More entries collect only while the
  FIFO is full, and then the sum limit refuses first.
* The sum of queue and FIFO does not depend on which of the two holds an
  entry, except that the FIFO count is one cycle older, so the sum reads one
  low in the cycle after a push, and that cycle moves with the push. Only
  when track has stopped taking descriptors and the sum sits exactly at its
  limit can an occasion decided in that cycle get a descriptor where it would
  have been unreported, or the reverse.

In the five runs of the unit testbench, including the one that fills the
descriptor path, we traced every decision (time, cell, result) and every
descriptor pushed, and compared them with the RTL of commit 08bdf6f, which had
neither the capture registers nor the head register. Every decision fell in
the same cycle with the same result, and the descriptors were pushed in the
same order, each one to ten cycles later.

Resources and timing
--------------------

Out-of-context results with the flow of the project (yosys ``synth_ecp5
-nowidelut``, nextpnr-ecp5 0.11 static placer, LFE5U-85F-8 CABGA756):

==================  ===========  =====  ===  ====  ===================  ===================
Unit                Target MHz   LUTs   EBR  MULT  dsp Fmax, seeds 1-3  track Fmax
==================  ===========  =====  ===  ====  ===================  ===================
``comb_unit``       163 / 123    4,042  16   16    171.1, 173.3, 173.9  see below
``window_alloc``    163 / 123    663    2    0     224.0, 213.0, 216.1  190.8, 189.1, 195.7
==================  ===========  =====  ===  ====  ===================  ===================

LUTs are the logic cells nextpnr reports (``TRELLIS_COMB``). The comb unit
also uses 74 distributed-RAM write cells and 2,519 flip-flops, the allocator
32 and 560. Every run was placed for 163 MHz on both clocks. Out of context
each unit is placed alone, so the paths between the centre and the halves
described above show only in the whole-design run. The comb unit's
track side ends in its output port, so it has no internal track path. With a
register on ``wb_rd_addr`` and one on ``wb_rd_data`` around it, the read
path reaches 160.6 MHz against the 123 MHz target.

The comb unit's 16 block RAMs are the window buffer half (8), the delay lines
of stages 6 to 8 (3), the input delay, the coefficient banks, the ZC table and
the W64 and W256 tables. The 16 multipliers are the de-spread and the three
pre-twiddles. The allocator's two block RAMs are the 64 × 61-bit descriptor
FIFO, which yosys puts in block RAM inside ``async_fifo``. In distributed RAM
it would cost about 64 write cells and a few hundred LUTs instead.

Each multiplier keeps its operand and product registers inside the block
(``comb_mult``), because a bare multiplier with fabric registers around it
missed the dsp clock by about 0.4 ns. The delay lines and the coefficient
banks never read the word being written, and their memories carry
``no_rw_check`` so that synthesis puts no bypass multiplexer after the block
RAM, whose clock-to-output time alone is 4.3 ns. The tightest remaining path
is the saturating sum of stage 8 into its output register (5.9 ns).

Verification
------------

``tests/unit/comb/run.sh`` runs the model checks, regenerates the case files
and compares them with ``tests/cases/comb``, and runs the testbench
``tb_comb.v`` five times in Verilator: plain, with the halves skewed, with
the descriptor path full, with a track reset and with a dsp reset. The
testbench drives both halves from the case files, serves the three tables
with one cycle of latency, reads every descriptor and every window of both
halves, and compares them with the model. The whole script takes about 15 s.
``COMB_WORK`` sets its work folder (``build/comb`` by default).

============================  ==========================================================
Test                          What is checked
============================  ==========================================================
``model_*``                   recursion, scaling against floating point, a single-UE
                              peak, window cutting, descriptor packing, ROM contents
``comb_cases_current``        committed cases equal the generator's output
``comb_windows``              every descriptor field and every tap of every accepted
                              window, at delivery and again just after its retire
``full_buffer``               an accept never finds all 32 entries in use, a drop only
                              when no retire could have arrived (60 ns), drop counter,
                              drops seen
``free_pointer_same_cycle``   at least one decision accepts an occasion with a free
                              pointer that changed in that same cycle and would have
                              been full before
``track_reset``               track reset in mid-traffic, no descriptor offered in the
                              first cycle after it, later descriptors and windows exact
``dsp_reset``                 dsp reset ending in the cycle before a symbol's ``first``,
                              later descriptors and windows exact
``halves_skewed``             the normal run with the right half 48 cycles behind the left
``descriptor_path_full``      track takes no descriptors for nine symbols, every occasion
                              is either delivered or counted as unreported
``comb_planted_tap_caught``   the normal run with one model tap changed must fail
============================  ==========================================================

The case (``python3 -m model.comb cases``) has two stored symbols per half
with a UE on every comb and shift, one antenna near full scale so that stage
8 saturates, windows that wrap past tap 255 and shift pairs whose windows
coincide or overlap. Its 23 symbols run a normal slot, a symbol without
``sf_valid``, six symbols with track holding every entry (the buffer fills
and drops), eight symbols that each free one entry at a different time
around the decisions, a release and a normal slot again.

A skew of 64 cycles was also run and passes, and 96 cycles makes the
testbench report late coefficients, which is where the 64-cycle limit above
comes from. The synthesis branch of ``comb_mult`` (the multiplier primitive
with its internal registers) is not simulated here, so it is covered only by
the netlist runs of the top level.
