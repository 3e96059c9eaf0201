UE aligner and accumulator
==========================

Two ``aligner`` instances run in the track domain at 92.16 MHz, one for the
even UEs and one for the odd UEs (``ue_local = ue >> 1``). The scheduler
drives each one with pass commands. A pass takes one 256-word window, shifts
every antenna by the UE's tracked delay with a cubic Farrow interpolator,
derotates it by the tracked Doppler phase, rounds the result to 16-bit I/Q
and then loads, adds or subtracts it into the UE's 18-bit accumulators. A
slide is two passes (add the new occasion, subtract the one that drops out)
and a rebuild is four (load, then three adds). The aligner sustains one tap
per clock across back-to-back passes, so a rebuild takes 1,024 cycles plus
the 47-cycle pipeline, 11.6 µs.

The RTL is ``rtl/track/aligner.v`` with ``align_farrow.v`` (one component of
the interpolator) and ``align_sine_rom.v`` (the derotation table, generated
by ``python3 model/align.py rom``). The bit-exact model is ``model/align.py``.

Ports
-----

The command fields and word formats are those of doc/formats.rst ("Aligner
passes"). The command is one 45-bit word that holds the fields in the order
of that table, with ``ue_local`` at the top. The aligner ignores ``source``,
because the scheduler picks the word source itself.

==================  ====  ===  ==========================================================
Port                Bits  Dir  Function
==================  ====  ===  ==========================================================
``clk``             1     in   track clock, 92.16 MHz
``rst``             1     in   synchronous, active high, from ``reset_sync``
``cmd_valid``       1     in   pass command offered
``cmd_ready``       1     out  command taken when both are high
``cmd``             45    in   pass command
``in_valid``        1     in   window word offered
``in_ready``        1     out  word taken when both are high
``in_data``         32    in   ``{I[15:0], Q[15:0]}``, 256 words per pass in order 32a + t
``new_valid``       1     out  aligned tap of an ``is_new`` pass
``new_addr``        8     out  32a + t
``new_re``          16    out  aligned I
``new_im``          16    out  aligned Q
``new_ue_local``    6     out  UE of the pass
``sum_valid``       1     out  sum as written by a ``last`` pass
``sum_addr``        8     out  32a + t
``sum_re``          18    out  accumulator I
``sum_im``          18    out  accumulator Q
``sum_ue_local``    6     out  UE of the pass
``sum_done``        1     out  with the final word (``sum_addr`` = 255) of a ``last`` pass
==================  ====  ===  ==========================================================

=============  ====  ===========  ====================================================
Command field  Bits  Bits of cmd  Use in the aligner
=============  ====  ===========  ====================================================
``ue_local``   6     44:39        UE within this aligner, 0 to ``UES`` − 1
``op``         2     38:37        0 load, 1 add, 2 subtract, 3 reserved (acts as load)
``is_new``     1     36           copy the aligned taps to the ``new_*`` port
``last``       1     35           copy the written sums to the ``sum_*`` port
``shift``      10    34:25        signed integer tap offset n
``mu``         8     24:17        fraction of a tap, unsigned Q0.8
``phase``      16    16:1         derotation phase, 65536 = one turn
``source``     1     0            not used
=============  ====  ===========  ====================================================

The parameter ``UES`` (48 for 96 UEs, 52 for 104 UEs) sets the number of
accumulator banks. A command for ``ue_local`` at or above ``UES`` runs through
the pipeline but writes nothing, and an add or subtract for it starts from
zero.

``cmd_ready`` and ``in_ready`` depend only on aligner registers and ``rst``,
never on ``cmd_valid`` or ``in_valid``. The estimator takes ``new_*`` and
``sum_*`` at one word per clock with no backpressure, and both ports can be
active in the same cycle.

Pass sequencing
---------------

The command of a pass must be taken before its first word, because
``in_ready`` stays low until then. Two passes can be open at once: the one
whose words are arriving and the one still in the pipeline. A third command
is taken once the older pass has left the pipeline, which happens 47 cycles
after its last word, so with commands sent early the words of back-to-back
passes never wait.

For each command the aligner works out three per-pass constants while the
first antenna fills: the gain ``K1`` of the Farrow's first product (below),
and the cosine and sine of the phase. They are ready 19 cycles after the
command is taken, well before the 32 words of the first antenna are in, and
``cmd_ready`` stays low during those cycles.

Window buffer
-------------

A tap of antenna a needs input taps up to t + n + 2 of the same antenna, so we
buffer one antenna before computing it. The buffer holds two antennas in four
banks of distributed RAM (16 words × 32 bits each). Input tap j goes to bank
``j mod 4`` at address ``{a[0], j div 4}``. The four neighbours m − 1 to m + 2
of any position m then sit in four different banks, and one read of each
bank per clock gives all four. Banks whose neighbour lies outside 0..31 are
read as zero.

Antenna a is computed as soon as its 32nd word is in, while antenna a + 1 is
filling the other half. A half is refilled from the cycle that reads its last
tap, because the buffer read is combinational and the write lands at the
clock edge. Without that overlap the input would lose one cycle every second
antenna.

Farrow interpolator
-------------------

Tap t of antenna a is ``x_a`` at position ``m + d`` with ``m = t + n`` and
``d = mu/256``, using the cubic Lagrange polynomial through the samples at
m − 1, m, m + 1 and m + 2, which we call x−1, x0, x1 and x2. We evaluate it
in nested (Horner) form on the Newton basis at those nodes::

    y = x0 + d·(D1 + (d − 1)·(c2 + (d + 1)·c3))

    D1 = x1 − x0
    c2 = (x−1 + x1)/2 − x0
    c3 = (x2 − x−1 + 3·(x0 − x1))/6

The coefficient sums are adds only, and the three products are dependent, as
in the usual Horner form ``((c3·d + c2)·d + c1)·d + x0``. This form is
chosen because the division by 6 lands in the first product, whose other
factor (d + 1)/6 is constant for the whole pass. The usual form would need a
per-tap division by 6 to build c1. Both give the same polynomial.

Each component (I and Q) has its own datapath of three multipliers. Every
operand fits the 18 × 18 multiplier, and the widths below were checked over
all 16 full-scale sign patterns of the four inputs and all 256 values of mu
(``worst_case_widths`` in the model, run by the unit test).

=========  ===================================================  ============  =======
Stage      Value                                                Bits          Unit
=========  ===================================================  ============  =======
sums       ``D1 = x1 − x0``, ``C2 = x−1 + x1 − 2·x0``           18, 18        LSB
sums       ``C3h = (x2 − x−1 + 3·(x0 − x1)) >> 1`` (floor)      18            2 LSB
constant   ``K1 = ((256 + mu)·512 + 1) div 3``                  17, unsigned  2^−17
product 1  ``T3 = C2 + round(C3h·K1 / 2^16)``                   18            1/2 LSB
product 2  ``T2 = D1 + round(T3·(mu − 256) / 2^9)``             18            LSB
product 3  ``Y = 2·x0 + round(T2·mu / 2^7)``                    18            1/2 LSB
=========  ===================================================  ============  =======

``round(v / 2^s)`` is ``(v + 2^(s−1)) >> s`` as in doc/formats.rst. ``K1`` is
``(d + 1)·2^17/3`` rounded to nearest, and it is found by an 18-step serial
division by 3 when the command is taken. C2 is carried modulo 2^18, which is
safe because T3 fits 18 bits. The largest magnitudes are 65,535 for T3,
73,727 for T2 and 81,920 for Y (the cubic's overshoot of 1.25 at d = 0.5).

Input taps outside 0..31 are zero, so any shift of n ≤ −34 or n ≥ 33 gives an
all-zero window. The shift range is the full −512 to 511.

Derotation
----------

The aligned tap is ``Y·exp(−j2π·phase/65536)``. The phase is rounded to 12
bits, ``q = ((phase + 8) >> 4) mod 4096``, and looked up in a quarter-wave
sine table of 1,024 entries ``S[i] = round(65536·sin(2πi/4096))``, 17 bits
unsigned, in one EBR. With ``r = q mod 1024`` the table gives ``S[r]`` and
``S[1024 − r]`` (65,536 for r = 0), and the quadrant ``q div 1024`` picks the
signs:

========  ===============  ===============
Quadrant  cos              sin
========  ===============  ===============
0         S[1024 − r]      S[r]
1         −S[r]            S[1024 − r]
2         −S[1024 − r]     −S[r]
3         S[r]             −S[1024 − r]
========  ===============  ===============

The cosine and sine are Q1.16 in 18 bits and are looked up once per pass.
Four multipliers then form::

    I = sat16((Y_I·cos + Y_Q·sin + 2^16) >> 17)
    Q = sat16((Y_Q·cos − Y_I·sin + 2^16) >> 17)

The 12-bit phase leaves an error of at most 0.044°, which is −62 dB of the
tap and the same for every tap of the window, so it moves no delay estimate.
On random windows of 2,700 LSB RMS per component, the complex error against
the floating-point twin is 0.6 LSB RMS without rotation and 1.5 LSB RMS with
random rotations.

Saturation to 16 bits before the accumulator is what keeps four occasions
inside 18 bits. A full-scale period-4 window (32767, 32767, −32768, −32768) at
mu = 0.5 interpolates to 1.25 × 32767 on I and Q, and a 45° rotation makes
57,926, which saturates to 32,767. Four of them sum to 131,068 (and −131,072
on the negative side), inside the 18-bit range.

Accumulator
-----------

Each UE has 256 words of ``{I[17:0], Q[17:0]}`` at address ``{ue_local, a,
t}``. Four UEs share a bank of 1,024 × 36 (two EBR as 1,024 × 18), so 48 UEs
take 12 banks (24 EBR) and 52 take 13 banks (26 EBR). Load writes the aligned
tap sign-extended to 18 bits. Add and subtract wrap modulo 2^18. Wrapping,
not saturating, makes an add followed by a subtract of the same aligned window
return the sum exactly to its old value even if the intermediate five-occasion
sum leaves the 18-bit range, and the final four-occasion sum is always in
range because of the 16-bit saturation above.

Accumulators are not cleared by reset. The first pass of a UE after a reset
must be a load.

Read-modify-write pipeline
--------------------------

The pipeline runs at a fixed rate of one tap slot per clock and never stalls.
The block RAM read of a tap happens four clock edges before its write, so the
reads of the next four taps (the last of them at the same edge as the write)
come while that write is pending.

The accumulator pipeline has no stalls and no bypasses, and it needs none.
Inside a pass every address is touched once. The next access to the same
address is the same tap of a later pass of the same UE, which is at least 256
taps later, and because taps never stall or overtake each other in the
pipeline that is at least 256 cycles later. Two passes of the same UE back to
back are the tightest case: tap 0 of the second pass reads its address 256
cycles after the first pass read it and 252 cycles after the write.

The testbench checks this on every cycle. It keeps the addresses read but not
yet written and fails if a read hits one of them (including a write in the
same cycle, which the block RAM would not forward), or if the writes do not
come back in read order.

The bank output is registered before the 12- or 13-way bank select, because
the EBR clock-to-output delay (4.1 to 4.3 ns in the timing model) left no
room for the select in the same cycle.

Latency and throughput
----------------------

If the last word of antenna a is taken at clock edge k, aligned tap t of that
antenna is on the ``new_*`` port at edge k + 15 + t and its sum on the
``sum_*`` port at edge k + 16 + t. ``sum_done`` therefore comes 47 cycles
after the last word of a pass. The input never waits while commands are
queued ahead, so N back-to-back passes take 256·N cycles.

Reset
-----

``rst`` empties the command slots, the window buffer and the pipeline, and
drops the pass in progress and any sums not yet written. Both ready outputs
are low while ``rst`` is high, and a command can be taken in the first cycle
after it falls. The accumulator contents are left as they are.

Resources and timing
--------------------

Out-of-context runs: ``synth_ecp5 -nowidelut`` and nextpnr-ecp5 for the
LFE5U-85F, speed 8, CABGA756, at 123 MHz, static placer, seeds 1 to 4.

====  =====  =====  ====  ===  ====  ============================
UES   LUT4   FF     RAMW  EBR  MULT  Fmax (MHz), seeds 1 to 4
====  =====  =====  ====  ===  ====  ============================
48    2,879  2,243  50    25   10    138.8, 152.0, 145.3, 138.0
52    2,978  2,281  50    27   10    141.9, 147.6, 143.4, 143.9
====  =====  =====  ====  ===  ====  ============================

LUT4 counts nextpnr's TRELLIS_COMB cells and RAMW the write slices of the
distributed RAM. The budget is 4,250 LUTs, 28 EBR and 10 multipliers per
aligner. The EBR count is the accumulator banks plus one for the sine table.
The slowest paths left are in the output sequencer (next tap address and the
``in_ready`` term into the window-buffer write enable), at about 7.2 ns.

Verification
------------

``python3 model/align.py`` writes the cases and ``python3 model/align.py rom``
the sine table. ``tests/unit/aligner/run.sh`` regenerates both from the model
and fails if either differs from the committed copy, then replays
each case in ``tests/cases/aligner/`` on the RTL with Icarus Verilog and
compares every ``new_*`` and ``sum_*`` word bit for bit.

================  ==========================================================
Case              What it covers
================  ==========================================================
``random``        8 UEs, load then add, random shifts, mu and phase, 30 % stalls
``rebuild``       two four-pass rebuilds back to back with no gap, checks no input wait
``add_subtract``  add then subtract of one window restores the snapshot sum exactly
``headroom``      full-scale taps at mu = 0.5 and 45° or 225°, four occasions, no gap
``corners``       shifts −512, 511, ±31 to ±33, mu 0, 1, 255, quadrant edges, op 3
``reset``         reset after 100 words of a pass, command in the first cycle after
``ues52``         UEs 47, 48 and 51 on a ``UES = 52`` build
================  ==========================================================

Every case also runs the read-modify-write check above. The testbench fails on
a missing or malformed case file, an unexpected or unknown output, a ready
output during reset and a time-out.
