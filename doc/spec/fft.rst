1,024-point FFT
===============

Each half of the receiver has one ``fft1024`` in the dsp domain at
122.88 MHz. It takes the corrected sample stream of four antennas,
interleaved one word per cycle, and returns the 1,024 bins of every antenna
at about X[k]/32, in bit-reversed order and still interleaved. The comb
transform downstream wants exactly that order, so we never reorder.

The transform is a radix-2² single-path delay feedback (SDF) pipeline with
decimation in frequency. Five radix-2² stages of two butterflies each cover
1024 = 4⁵ points, and a twiddle multiplier sits between consecutive stages.
Because four antennas share the pipeline word by word, every feedback memory
is four times as long as in a single-channel SDF and each butterfly only ever
pairs words of the same antenna.

The RTL is ``rtl/dsp/fft1024.v`` with ``fft_butterfly.v``, ``fft_rotator.v``,
``fft_mult.v`` and the generated ``fft_twiddle_rom.v``. The bit-exact model
is ``model/fft.py``, which also writes the twiddle ROM and the test vectors.

Ports
-----

The stream signals follow doc/formats.rst ("Sample stream").

=============  ====  ===  ======================================================
Port           Bits  Dir  Function
=============  ====  ===  ======================================================
``clk``        1     in   dsp clock, 122.88 MHz
``rst``        1     in   synchronous reset, active high
``in_valid``   1     in   input word valid
``in_first``   1     in   antenna 0 of sample 0 of a symbol
``in_re``      16    in   I, antenna ``word mod 4``
``in_im``      16    in   Q
``in_tag``     36    in   symbol tag, sampled with ``in_first``
``in_lost``    4     in   antennas lost in this sample (``sample_lost`` of the
                          correction), one bit per antenna
``out_valid``  1     out  output word valid
``out_first``  1     out  antenna 0 of the first bin (bin 0) of a symbol
``out_re``     16    out  I of bin ``bitrev10(j)`` of antenna a on word ``4j + a``
``out_im``     16    out  Q
``out_tag``    36    out  tag of the symbol, valid with ``out_first``, its
                          lost bits (34 to 31) ORed with ``in_lost`` of every
                          word of the symbol
=============  ====  ===  ======================================================

A symbol is exactly 4,096 valid words starting with ``in_first``. The input
may pause for any number of cycles, between symbols or inside one, and the
output may pause too. Nothing is ever stalled, so there is no ready signal.

Structure
---------

Stage s (1 to 5) works on sub-transforms of N = 1024/4^(s−1) points. Its
first butterfly (BF I) pairs word n with word n + N/2 of the same antenna,
so its feedback memory holds 4·N/2 words. The second butterfly (BF II)
pairs words N/4 apart (4·N/4 words of memory), multiplies the lower partner
by −j in the second half of each sub-block (the BF I differences), and
halves the result. The rotator
then multiplies word (k1, k2, n3) of each sub-block by W_N^(n3·(k1+2k2)),
where the local index is ``k1·N/2 + k2·N/4 + n3``. Stage 5 has no rotator.

=====  ====  ================  ================  ===============  ====
Stage  N     BF I FIFO         BF II FIFO        Twiddle ROM      MULT
=====  ====  ================  ================  ===============  ====
1      1024  2048 × 36, 4 EBR  1024 × 36, 2 EBR  766 × 36, 2 EBR  4
2      256   512 × 36, 1 EBR   256 × 36, 1 EBR   190 × 36, 1 EBR  4
3      64    128 × 36, 1 EBR   64 × 36, 1 EBR    46 × 36, 1 EBR   4
4      16    32 × 36, LUT RAM  16 × 36, LUT RAM  10 × 36, LUTs    4
5      4     8 × 36, LUT RAM   4 × 36, LUT RAM   none             none
=====  ====  ================  ================  ===============  ====

Feedback memory as a FIFO
^^^^^^^^^^^^^^^^^^^^^^^^^

In a textbook SDF the feedback memory is a fixed delay line that shifts on
every input word. The last half-block of a symbol then leaves only while the
next symbol pushes it out, which is too late here, because after symbol 13
the input is idle for about ten symbols. We therefore run each feedback
memory as a FIFO of exactly its delay length and give every butterfly three
rules:

* An upper-half input word is pushed.
* A lower-half input word pops its partner, leaves as the sum and pushes the
  difference.
* While no lower half is in progress and differences are pending, one
  difference is popped and leaves on every cycle in which no sum leaves.

The differences of a block leave during the upper half of the next block, as
in a delay line, but also during idle cycles. Each butterfly therefore
drains on its own and the whole pipeline empties within 4,146 cycles of the
last input word. The FIFO never holds more than its delay length: a lower
half swaps one word for one, and each upper-half word comes with one pop
while differences remain.

The FIFO RAM re-reads the head address on every cycle, so a word written at
cycle t is at the head from cycle t + 2 at the latest. A word is never
needed before its partner arrives, at least 4 words later. A block RAM read
that meets the write to the same address is therefore never used, and the
RAM is marked ``no_rw_check``. The FIFOs of 32 words and fewer are LUT RAM
read asynchronously from the registered read pointer.

Every butterfly and rotator counts its own valid input words (12 bits, set
to 0 by ``first``) and takes its half-block and twiddle index from that
count. ``first`` travels with the first sum of each butterfly. The tag waits
in a four-entry queue from ``in_first`` to ``out_first``. Two symbols are in
flight at most, when they arrive back to back. Beside each entry a four-bit
register collects ``in_lost`` over the symbol's words, so that a port lost
after the first sample of a window still flags the occasion (design review
D13). The last word of a symbol enters 51 cycles before its first bin leaves,
so the collection is complete when the tag goes out.

Word formats and scaling
------------------------

Every stage input is 17-bit I/Q, one bit of headroom over the 16-bit input.
The 18-bit butterfly words fit one 36-bit EBR word. ``round()`` and
``sat()`` are those of doc/formats.rst.

=================  =============  =============================================
Point              Width (I, Q)   Arithmetic
=================  =============  =============================================
input              16             sign-extended to 17
BF I output        18             ``a + b`` and ``a − b``, exact
BF II output       18             ``(a ± b + 1) >> 1``, exact in 18 bits
twiddle            18, Q1.16      nearest integer to 65536·cos and −65536·sin
rotator product    37             four 18 × 18 products, two sums
rotator output     17             ``sat17((p + 2^15) >> 16)``
stage 5 output     16             ``sat16`` of the BF II output
=================  =============  =============================================

The five halvings make the output X[k]/32. For white input of any level this
keeps the RMS the same at every stage, so the bins have the RMS of the
samples. BF II never needs to saturate, because a BF I output can reach
−2^17 but only +2^17 − 2. The model checks every butterfly width on every
vector.

A few examples of where saturation sets in:

* A tone of amplitude A gives a bin of 32·A, so the output saturates above
  A = 1,024. Inside the pipeline it reaches 2^s·A after stage s, and the
  rotators saturate only above A = 4,096, where the output is already
  saturated.
* A full-scale impulse gives a flat spectrum of 1,024 and never saturates.
* The ``noise`` vector (uniform over the whole 16-bit range) saturates many
  bins. The comb transform never sees such a level in operation.

Precision
^^^^^^^^^

The fixed-point output was compared with ``numpy.fft.fft(x)/32`` on Gaussian
noise at 8,192 and 2,048 RMS (four antennas, one symbol each). The error is
1.56 LSB RMS and at most 11.4 LSB, so the quantization SNR is 74 dB at 8,192
RMS. Round half up leaves a mean of about +0.5 LSB on I and Q, and the
transform gathers it into bin 0 and its neighbours. The bins nearest 0
(1022, 1023, 0, 1 and 2, for example) carry 5 to 11 LSB of fixed error,
while the median bin has 1.1 LSB.
Bin 0 is a comb 0 subcarrier, but the 11 LSB peak is 57 dB below the bin
RMS at 8,192, so we leave it in.

Twiddle ROMs
^^^^^^^^^^^^

``fft_twiddle_rom.v`` holds one case table per stage with {cos, −sin} of
W_1024 at 4^(s−1) times the local exponent. It is generated by::

    python3 -m model.fft --rom rtl/dsp/fft_twiddle_rom.v

and must not be edited. The test runner regenerates it and fails if the
committed file differs.

Latency and throughput
----------------------

The pipeline takes one word per cycle with no gap between symbols. A symbol
spends its delay lengths (4,092 words) plus 54 register stages in the
pipeline:

=================  ======  ====================================================
Part               Cycles  Registers
=================  ======  ====================================================
input              1       input register
butterflies        20      operand and output register, ten times
rotators           32      exponent, ROM, operand, two in MULT18X18D, sum,
                           round, saturate, four times
output             1       output register
=================  ======  ====================================================

The last bin of a symbol leaves 4,146 cycles after its last input word if no
more input follows, against the 8,768 cycles (two symbol periods) that the
comb transform allows. The first bin leaves 51 cycles after the last input
word when the symbol arrives without pauses. Both figures are measured by
the testbench.

Resources and timing
--------------------

Out-of-context synthesis (``synth_ecp5 -nowidelut``) and place and route on
the LFE5U-85F, grade 8, CABGA756, static placer, constraint 163 MHz, which is
the 122.88 MHz dsp clock with a third of margin:

====================  =====================  ========
Item                  Used                   Budget
====================  =====================  ========
LUT4 (TRELLIS_COMB)   5,212                  6,000
flip-flops            3,223
LUT RAM (DPR16X4)     54
EBR (DP16KD)          14                     20
MULT18X18D            16                     16
Fmax, seeds 1, 2, 3   181.8, 169.2, 176.8    163 MHz
====================  =====================  ========

Every seed now ends on the same kind of path, an EBR read into the operand
register. The EBR takes 4.1 to 4.3 ns from clock to data without its output
register, which leaves under 2 ns for the route. If the full design needs
more, the next step is to enable the EBR output register and delay the
butterfly control by one cycle to match. This is safe, because in the block
RAM stages a FIFO word is needed 64 cycles after its push at the earliest.

The runs that led here, in order (Fmax in MHz, seeds 2 and 3 only from the
fourth run on):

======================================  ======  =====  ============================================
Change                                  Seed 1  Worst  Critical path after the change
======================================  ======  =====  ============================================
first version                           138.5          pop, pointer adder, collision bypass
incremented pointer kept in a register  148.9          bare multiplier between fabric registers
products in MULT18X18D registers        127.6          collision bypass on the read address
``no_rw_check``, pending flag register  164.8   164.8  count, combine, pop, EBR address
``combine`` without ``in_first``        174.3   156.6  pop, LUT RAM read, output multiplexer
LUT RAM read from the pointer register  185.9   164.2  EBR data to operand register
``drain`` in its own register           181.8   169.2  EBR data to operand register
======================================  ======  =====  ============================================

Yosys guards a block RAM against a read meeting a write by comparing the
addresses and bypassing the data in front of the read port. That read is
never used here, so the FIFO RAM carries ``no_rw_check`` and the guard is
gone. The multiplier needs its input and output registers inside the block,
because a bare MULT18X18D between fabric registers took 6.7 ns.

Verification
------------

``tests/unit/fft/run.sh`` builds the testbench with Verilator in
``build/fft/tb`` and runs it on the five vectors in ``tests/cases/fft``
(``tone``, ``noise``, ``comb``, ``impulse``, ``extreme``). The vectors are
written by ``python3 -m model.fft --cases tests/cases/fft``. Every output
word, every ``first`` and every tag is compared with the model, and every
symbol must be complete within 8,768 cycles of its last input word.

=====================  ==========================================================
Scenario               Input
=====================  ==========================================================
``single_drain``       one symbol, then idle
``back_to_back``       five symbols with no gap
``prefix_gaps``        five symbols with 288 idle cycles between them
``mixed_gaps``         ten symbols with gaps of 0 to 9,000 cycles
``holes_in_symbol``    one-cycle holes inside symbols (5 % of cycles)
``reset_mid_symbol``   reset after 1,500 words of a symbol, then two symbols,
                       the first one starting right after the reset
=====================  ==========================================================

The MULT18X18D instance is used only in synthesis, and the Verilator build
uses the equivalent registered product. The runner therefore also simulates
``fft_mult`` both ways in Icarus, the instance against our own behavioural
MULT18X18D (``tests/unit/fft/mult18x18d_model.v``), with 2,000 products
including both corner operands. That model follows our reading of the
primitive, so it checks the pin wiring and the register count but not the
silicon. ``check_model.py`` compares the model with a floating-point FFT and
checks that the committed vectors and ROM are current.

The checks were seen to fail on a flipped bit in an expected word, an
unparsed line, a short vector, a missing file, a changed rounding in BF II,
an edited ROM entry and two swapped multiplier pins.

Reset
-----

``rst`` is the dsp reset. It clears every count, FIFO pointer, pending count,
valid bit and the tag queue, so every symbol in flight is lost and nothing
of it leaves after the reset. Input words are ignored while ``rst`` is high.
A symbol may start in the first cycle after ``rst`` falls, which the
``reset_mid_symbol`` scenario does. The RAM contents are not cleared, and
no stale word is used before it is written again.

Limits
------

Every symbol must have exactly 4,096 words, as the timeline sends them. A
shorter one leaves the butterflies out of step until the next reset, because
a butterfly takes its half-block from its own count and the pending
differences are not cleared by ``first``.
