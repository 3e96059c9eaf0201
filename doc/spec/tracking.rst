Tracking: scheduler and estimator
=================================

The tracking loop keeps, for every UE, a coherent sum of its last four
occasions in an aligner and turns each new sum into delay, Doppler and
per-antenna phase. The ``scheduler`` takes one window descriptor at a time,
keeps the UE's history bookkeeping, writes the raw window to the UE's ring in
SDRAM and drives one aligner through a short list of passes. The
``estimator`` picks up the sums of the last pass and updates the UE's
estimate, and the scheduler then sends the report record. Both run on
``track_clk`` (92.16 MHz). ``model/track.py`` is the reference in fixed and
floating-point arithmetic, and the RTL matches its fixed-point reports and
internal estimates bit for bit.

UE u always goes to aligner ``u mod 2`` as local UE ``u >> 1``.

Occasion processing
-------------------

Occasion k of a UE (k counts every descriptor of the UE, dropped ones too,
modulo 256) uses history entry ``e = k mod 8``. The scheduler keeps per UE:

=====================  =====  =====================================================
State                  Bits   Meaning
=====================  =====  =====================================================
``count``              8      occasion count k of the next occasion
``valid``              8      entry holds a stored window (one bit per entry)
``members``            8      entries whose aligned windows are in the sum
``epoch_count``        8      occasion count of the last rebuild
``moved``              1      the next occasion must rebuild
acquired flags         2      delay and Doppler acquired
``check``              1      the first tracked Doppler error is still to come
``delay``              24     current delay, unsigned Q8.16 taps from the shift origin
``doppler``            24     current Doppler, signed, 1/4096 Hz
``applied_delay``      16     delay the sum was built with, Q8.8
``applied_doppler``    16     Doppler the sum was built with, 1/16 Hz
``epoch``              20     time of the rebuild occasion (compact form)
``window_start``       8      window start of the last stored occasion
=====================  =====  =====================================================

Each entry keeps its window start, its compact time ``{sf_count mod 4096,
slot, symbol}`` and its lost-antenna mask. Time differences are taken as
``Δ = s12(Δsf)·921600 + Δslot·15360 + Δsymbol·1096`` samples, where ``s12``
reads the 12-bit difference as signed. This equals the difference of the
descriptor time formula of doc/formats.rst for spans under 61 s.

A new, non-dropped occasion is stored in entry e and then either slides the
sum or rebuilds it. A **slide** is used when all of these hold:

* the estimate has not moved (``moved`` clear),
* the sum holds something (``members`` not empty),
* the window start equals the one of the last stored occasion,
* every member is one of the entries of k − 4 to k − 1,
* the members among k − 3 to k − 1 are exactly the valid entries among them.

A slide subtracts entry k − 4 if it is a member and then adds the new
occasion. During warm-up nothing drops out, so a slide is a single add.
Otherwise the occasion **rebuilds**: the applied delay and Doppler are set to
the current estimate rounded to Q8.8 and 1/16 Hz, the epoch becomes the new
occasion's time, and the sum is loaded from the valid entries among k − 3 to
k − 1, oldest first, followed by the new occasion. Before the delay is
acquired the applied delay is ``(window_start + 8)·256``, so aligned tap t is
raw tap t. Until the Doppler is acquired, both rules use the narrower window
of the next section.

The new occasion is always the last pass, so its aligned taps and the written
sums stream out of the aligner together. Passes from history read their
entry with a ``READ`` command (``seq`` is the pass number), and the raw window
is written to the ring while those passes run. Its ``WRITE`` command is
queued after its 256th word and before the new occasion's pass starts.

For entry j with window start ``s_j`` and time ``t_j`` the pass command
carries

* ``shift = s8((applied_delay − 256·(s_j + 8)) >> 8)`` and
  ``mu = (applied_delay − 256·(s_j + 8)) mod 256``, computed modulo 2^16,
* ``phase = ((P·572662 + 2^31) >> 32) mod 65536`` with
  ``P = applied_doppler·Δ(t_j, epoch)`` taken modulo 2^48.

572662 is 2^32/7500 rounded, because 1/16 Hz turns the phase by 1/7500 of a
2^−16 turn per sample. The rounding of the constant scales the Doppler by
less than one part in a million.

A **dropped** occasion clears the valid bit of entry e and leaves the sum and
the estimate alone. Its report carries the flags dropped and, as they apply,
warm-up and antenna lost, the last delay and Doppler, and zero peak power and
phases. The next occasion finds that the sum no longer matches the valid
entries and rebuilds, so a missed occasion leaves no lasting error.

A descriptor whose ``tl_gen`` differs from the previous one restarts the
timeline. Before it is processed, every UE's state is cleared: no valid
entries, an empty sum, both estimates unacquired and the occasion count back
to zero. A track reset does the same. A change of the ``gen`` input (a track
or mem reset elsewhere) clears the state as well, and an occasion that was
in flight at that moment completes with zeros in place of its missing
history words and reports the history-late flag.

Scheduler sequence
------------------

The scheduler takes an occasion through the states below. The cycle counts
are those of a run without stalls.

==============  ===========  ===================================================
State           Cycles       Work
==============  ===========  ===================================================
``READ``        17           13 words of state and entries, through a register
                             after the block RAM output
``GAP``         5            time from k − 1 to k, then ``near``
``CHECK``       1            slide decision and rebuild window, registered
``DECIDE``      1            pass table, applied delay and Doppler, members
``SPREAD``      15           time spread of the sum, pass words decoded
``HIST_READ``   1 per read   ``READ`` commands in pass order
``PASS_SETUP``  5 per pass   current pass word and the time from the epoch
``PASS_PHASE``  44 per pass  derotation phase, two sequential products
``PASS_CMD``    1 or more    pass command, the new occasion waits for its ``WRITE``
``PASS_DATA``   256 or more  window words to the aligner
==============  ===========  ===================================================

``WAIT_SUM``, ``BOOKKEEP`` and ``RETIRE`` then hand the occasion to the
estimator and retire its window buffer entry.

The pass states select registered words and compute no offsets. ``CHECK``
registers the slide decision, whether entry k − 4 is a member, and which of
k − 3 to k − 1 can join a rebuild, and ``DECIDE`` writes the table of passes
from those bits alone. The table gives each pass slot its distance back from the new occasion
(0 to 4) and its ``op``. During ``SPREAD`` the table is decoded into words
held in registers: per slot the history entry and whether it is the new
occasion, and per distance back the top byte of the Farrow offset,
``applied_delay[15:8] − s_j − 8``. The low byte of the offset is
``applied_delay[7:0]`` for every pass. ``PASS_SETUP`` copies the word of the
current slot into the current-pass registers, and ``PASS_CMD`` only joins them
with the phase. The table, the applied delay and the entry fields stay
unchanged from ``DECIDE`` to the last pass, which is what makes the decoded
words valid for the whole occasion.

Take a rebuild of occasion k = 10 with the Doppler acquired, occasions 7 and
9 stored, occasion 8 dropped, ``applied_delay`` 0x1540 (21.25 taps) and a
window start of 12 throughout. The table then holds three passes:

====  ====  =====  ======  =======================
Slot  Back  Entry  ``op``  Offset
====  ====  =====  ======  =======================
0     3     7      load    0x0140 (shift 1, mu 64)
1     1     1      add     0x0140
2     0     2      add     0x0140, last
====  ====  =====  ======  =======================

The entry of back b is ``(k − b) mod 8``. In simulation, ``scheduler.v``
compares every decoded word and the current pass with a direct decode of the
table in each state from ``HIST_READ`` to ``PASS_DATA`` and stops on the first
difference.

Doppler acquisition
-------------------

The Doppler is acquired from the first pair of occasions that resolves
±300 Hz. A pair T apart resolves ±1/(2T), so T must stay below 1/600 s. We
set the limit at three slots plus three symbols, 49,368 samples (1.607 ms,
±311 Hz). Every 3-slot gap passes whatever symbols the two occasions sit on,
and every gap of 4 slots or more is refused.

Until the Doppler is acquired, the only occasion that may join the new one in
the sum is k − 1, and only when it is **near**: its entry is valid and
``0 < Δ(t_k, t_k−1) ≤ 49368``. The slide and rebuild rules above then work
with k − 1 as the whole window when it is near and with an empty window when
it is not, and nothing drops out of the sum. So a slide happens only when the
sum holds exactly k − 1 and k − 1 is near, and a rebuild loads k − 1 only when
it is near. Any other occasion rebuilds from itself alone. The estimator
therefore sees either a single occasion, which updates the delay as usual and
leaves the Doppler alone, or a near pair, which acquires the Doppler in
step 5. From then on the full window of k − 3 to k − 1 applies, and
derotation with the actual time differences keeps 4- and 5-slot gaps
coherent.

The 104-UE schedule (``schedule_104`` in ``model/sounding.py``) serves the
slow UEs 72 to 103 on symbol 13 in four groups of eight, UE ``72 + 8g + j``
in group g. Slots 0 to 7 serve groups 0, 3, 1, 0, 2, 1, 3, 2, so group g
sits on positions 2g and 2g + 3 of the pattern. The pattern repeats up to
slot 55, and slots 56 to 59 serve groups 0, 3, 1 and 2. Every group is
served 15 times per superframe, and its gaps alternate between 3 and 5 slots
except for one 4-slot gap at the end of the superframe:

=====  ===============================  ===============================
Group  Slots from 48 on                 Gaps across the wrap
=====  ===============================  ===============================
0      48, 51, 56, then 0, 3, 8         3, 5, 4, 3, 5
1      50, 53, 58, then 2, 5, 10        3, 5, 4, 3, 5
2      52, 55, 59, then 4, 7, 12        3, 4, 5, 3, 5
3      49, 54, 57, then 1, 6, 9         5, 3, 4, 5, 3
=====  ===============================  ===============================

Take UE 97 in group 3. It is served in slots 1, 6, 9, 14 and so on.
Occasion 1 follows a 5-slot gap, so it rebuilds from itself, reports the
delay of a single occasion and keeps the Doppler at zero. Occasion 2 comes
3 slots after occasion 1 and acquires. Had occasion 1 paired with occasion 0,
−300 Hz over 2.5 ms would have looked like +100 Hz.

**Acquisition time after a clear.** After a track or mem reset, a ``gen``
change or a timeline restart, a UE acquires on the second occasion of its
first 3-slot pair. We count from the start of the first slot whose occasions
come after the clear to the end of the acquiring occasion's window. A fast UE
waits at most 6 slots. A slow UE waits longest when the clear falls just after
the first occasion of the 3-slot pair that comes before its 4-slot gap and a
5-slot gap. For group 0 cleared after slot 48, slots 51, 56 and 60 each
rebuild from themselves and slot 63 acquires, which is 3 + 5 + 4 + 3 = 15
slots from the start of slot 49 to the end of slot 63. The worst acquisition
time over every clear slot and every UE is therefore 15 slots (7.5 ms), and
the report of the acquiring occasion follows within the report latency of the
specification (1 ms), 8.5 ms in all. A clear whose first slot is 0 to 48 or 59
waits at most 11 slots (3 + 5 + 3). The earlier layout had a single 3-slot gap
per slow UE in every superframe and waited up to 63 slots.

No layout with gaps of 3 to 5 slots can wait less. A slow UE has 15 gaps
that add up to 60 slots, so it has as many 3-slot gaps as 5-slot ones and at
most seven of each. At least eight of its gaps are then 4 or 5 slots long, so
some of them follow each other, and the counts always put a 5-slot gap into
one such run. A clear just after the occasion that starts the 3-slot gap
before that run waits at least 3 + 4 + 5 + 3 = 15 slots.

On the 96-UE schedule every gap is 3 slots, so the first pair is always near
and derotation and delay tracking before acquisition are as before. The two
rules differ only when an early occasion is missing. A UE whose occasion 1 is
dropped used to acquire from occasions 0 and 2, 3 ms apart, and now waits for
occasions 2 and 3.

A UE whose Doppler is not acquired reports with the warm-up flag set and a
Doppler of zero. The report of the acquiring occasion is the first with two
occasions after warm-up, and its Doppler is the acquired one. A host should
take no Doppler from a UE before that report, and should drop the Doppler it
took from it when a later report carries the Doppler-withdrawn flag.

Withdrawal of an aliased Doppler
--------------------------------

A 3-slot pair resolves ±333 Hz, so a noisy pair near ±300 Hz can land on the
alias 666.7 Hz away. At +300 Hz the path turns 162° over the pair, and noise
that adds more than 18° makes it acquire about −366.7 Hz. Derotation with the
alias then leaves a third of a turn per slot. On a 3-slot period that residual
is a whole turn and the delay is tracked as usual, but 4- and 5-slot lags show
±120°. Without a rule the loop of a slow UE settled 720 to 770 Hz off the
path in the model runs below, and stayed there.

We therefore check the first Doppler error after an acquisition. The
acquiring occasion sets the UE's ``check`` bit. The next occasion whose
step 5 measures a Doppler error clears it, and when the magnitude of that
error exceeds 40 Hz (163,840 in units of 1/4096 Hz) the Doppler is
**withdrawn**: ``doppler`` becomes zero and the Doppler-acquired flag is
cleared, in place of the loop update. The UE then works as before
acquisition and takes its Doppler again from its next near pair, which on a
slow UE is the next occasion or the one after. Occasions whose sum holds only
the new occasion, and dropped occasions, leave the bit alone. A withdrawal or
a clear of the UE state clears it.

The withdrawing occasion reports the flags warm-up and Doppler withdrawn
(bit 6), a Doppler of zero, the members of its sum as ``occasions``, and the
delay, peak power and phases of its sum as usual. Its moved flag follows
step 7 with the zero Doppler. The next occasion always rebuilds, because
before acquisition its sum may keep only a near k − 1, and the withdrawing
sum holds more.

Note that the withdrawing sum is derotated with the alias, so its occasions
partly cancel, and step 4 still takes its delay. In ``alias_104`` this moved
the delay of UE 101 (four members) by 2.7 taps with the stand-in aligner,
still 0.4 taps off at the end of the case, and by 0.01 taps with the Farrow
aligner.

**The limit.** An alias reads as the angle that it leaves over the lags of
the first tracked sum, scaled by ``m / D``. On the slow UEs the first tracked
occasion follows the pair by 4 or 5 slots, and its sum holds the pair and,
unless the pair came first after a clear, the occasion before it. Without
noise the readings are:

==================  ===========  ===========
Lags (slots)        Angle        Error
==================  ===========  ===========
4                   ±120°        167 Hz
5                   ±120°        133 Hz
4, 7                ±120°        121 Hz
5, 8                ±120°        103 Hz
5, 8, 13            ±150°        96 Hz
4, 7, 12            ±90°         65 Hz
5, 8, 12            ±90°         60 Hz
==================  ===========  ===========

A correct acquisition leaves the error of its pair, and the first tracked
error reads it again with fresh noise. In the accuracy conditions of the model
chapter (both schedules, all eight Doppler values, 200 runs per point and
schedule, 800 at −20 dB), that error was:

=========  ==================  ==================
SNR        RMS                 Largest
=========  ==================  ==================
−20 dB     16.5 to 18.2 Hz     59 Hz
−10 dB     5.2 to 5.5 Hz       16 Hz
0 dB       1.6 to 1.7 Hz       4.5 Hz
+10 dB     0.5 Hz              2.1 Hz
=========  ==================  ==================

A limit of 40 Hz is seven times the RMS at −10 dB, so a correct acquisition is
withdrawn only at the lowest SNR point, and it stays 20 Hz below the smallest
alias reading. At −20 dB it is 2.2 times the RMS. In model runs at −20 dB (480
runs per schedule of 30 or 36 occasions, the seeds of the accuracy run among
them) the rule withdrew every one of the 5 aliases on the slow UEs, all of
which had stayed off before, and 9 correct acquisitions, which acquired again
from their next near pair. On the 96-UE schedule it withdrew 1 of 2 aliases
and 10 correct acquisitions.

On a 3-slot period the alias itself reads zero, and only the noise that
caused it shows. An alias on the 96-UE schedule, or on a fast UE of the
104-UE schedule, is withdrawn only when that noise reads above 40 Hz, and
otherwise stays 666.7 Hz off, as before. A path beyond ±333 Hz is outside
the specification. In a model run at +340, +360 and −345 Hz without noise, a
slow UE acquired the alias at every near pair and had it withdrawn at the
next occasion, 14 times in 30 occasions, so it never reports a Doppler for
long.

A UE whose cell moves sees a phase jump (model chapter, "Bit-exact
chain"), and its first tracked error can then withdraw a correct Doppler. In
the model expansion of the pin-level case ``r2_bank_rewrites``, UE 33 (−61.8 Hz)
acquired −61.4 Hz at slot 25, was withdrawn at slot 27, acquired 857.6 Hz
from a near pair across a moved cell at slot 28, was withdrawn again at
slot 31 and acquired −61.4 Hz at slot 34. Without the rule it reported
−121.1 Hz at slot 27 and −66.1 Hz at slot 34.

Estimator
---------

The estimator reads the written sums ``S`` (18-bit) and the new occasion's
aligned taps ``N`` (16-bit) from its capture buffer.

1. Tap power ``P[t] = Σ_a (S_re² + S_im²)`` over the eight antennas.
2. The peak p is the first maximum of ``P[1..30]``.
3. With ``l, c, r = P[p−1], P[p], P[p+1]`` and ``g = 2c − l − r``, the
   fraction is ``δ = sign(r − l)·⌊|r − l|·2^15 / g⌋`` (65536 per tap), and
   zero when g ≤ 0. The whole quotient is kept, so δ can exceed one tap for
   a peak on tap 1 or 30 whose outer neighbour is larger. The measured delay is
   ``256·applied_delay + 65536·(p − 8) + δ`` modulo 2^24.
4. On the first window the delay is set to the measurement. After that,
   ``delay += (delay_gain·e + 2^15) >> 16`` with e the measurement minus the
   current delay, read as a signed 24-bit value.
5. If the sum holds other occasions besides the new one, the correlation
   ``C = Σ_a N_a[p]·conj((S_a[p] − N_a[p]) >> 1)`` is shifted right until both
   parts fit in 18 bits and its angle θ (65536 per turn) is taken by a
   16-step vectoring CORDIC. A vector (x, y) with x < 0 is negated first and
   z starts at half a turn, otherwise at 0. Step i (0 to 15) takes x, y and z
   to ``x + (y >> i), y − (x >> i), z + a_i`` when y ≥ 0 and to
   ``x − (y >> i), y + (x >> i), z − a_i`` otherwise, with arithmetic shifts
   and ``a_i = atan(2^−i)`` rounded to the nearest 2^−20 turn (131072,
   77376, 40884, 20753, 10417, 5213, 2607, 1304, 652, 326, 163, 81, 41, 20,
   10 and 5). θ is ``((z + 8) >> 4) mod 65536``. A zero vector gives 18183,
   the sum of the steps, so a UE that sends nothing acquires about 185 Hz
   from its near pair under warm-up and has it withdrawn at its next error.
   With m other occasions and ``D = Σ Δ(t_new, t_other)`` samples,
   the Doppler error is ``θ·1920000·m / D`` rounded toward zero, in 1/4096
   Hz, and the step is skipped unless D is positive. The near pair that
   acquires sets ``doppler = 256·applied_doppler + error`` and the ``check``
   bit. With ``check`` set and ``|error| > 163840`` the Doppler is withdrawn
   (previous section). Otherwise later occasions add
   ``(doppler_gain·error + 2^15) >> 16``, modulo 2^24, and clear ``check``.
6. The phase of antenna a is the CORDIC angle of ``S_a[p]``, referred to the
   UE's epoch. The peak power is ``min(P[p] >> 16, 65535)``.
7. The estimate has moved when the rounded delay differs from the applied
   delay by at least ``track_move_delay`` (Q8.8, read modulo 256 taps) or the
   rounded Doppler differs from the applied Doppler by at least
   ``track_move_doppler``. It also counts as moved when ``(k − epoch_count)
   mod 256`` reaches or exceeds ``track_max_age``. The next occasion then
   rebuilds.

The pair that acquires the Doppler is summed with no Doppler applied, and at
±300 Hz its two occasions nearly cancel. For that occasion the peak is
therefore taken at tap 8, where the acquired delay put the path, and the
delay loop waits for the next sum. Rounding is round half up as in
doc/formats.rst. The rounded delay is ``(delay + 128) >> 8`` and the rounded
Doppler ``(doppler + 128) >> 8``.

Report record
-------------

Every occasion of a UE below the UE count gives one record in the format of
doc/formats.rst, apart from the occasions that the scheduler retires while
the history link is in reset (Interfaces, below). The fields are filled as
follows.

=================  ==============================================================
Field              Value
=================  ==============================================================
``ue``             UE number
``flags``          warm-up (fewer than four members, and always while the
                   Doppler is not acquired), rebuilt, antenna lost (a
                   member has a lost antenna), dropped, moved (set on the report
                   whose estimate forces the next rebuild), history late,
                   Doppler withdrawn
``occasions``      number of members in the sum
``antenna_lost``   OR of the lost masks of the members
``symbol``         symbol number in the slot, 10 to 13
``delay``          rounded delay, Q8.8
``doppler``        rounded Doppler, 1/16 Hz
``sequence``       record count across all UEs, from 0 at a track reset and
                   continuing through a timeline restart
=================  ==============================================================

Loop parameters
---------------

=======================  ==========  ============================================
Register                 Default     Reason
=======================  ==========  ============================================
``track_delay_gain``     16384       0.25. A path moving 0.004 taps per occasion
                                     (about 26 m/s) lags by 0.016 taps
``track_doppler_gain``   16384       0.25. The Doppler of a single path is steady
                                     once acquired, so the loop mainly averages
``track_move_delay``     16          1/16 tap. The Farrow offset then stays within
                                     0.6 m of the estimate
``track_move_doppler``   24          1.5 Hz. Over the 4.5 ms spanned by four
                                     occasions this is 2.4° of phase drift
``track_max_age``        64          96 ms at a 3-slot period. Keeps ``P`` well
                                     inside 48 bits and refreshes the epoch
=======================  ==========  ============================================

``tests/unit/track/loop_check.py`` tracks one path over 60 occasions (first
10 ignored) at 20.3 taps moving 0.004 taps per occasion, with per-tap and
per-antenna SNR as listed. It runs both arithmetics with ``model/align.py``
and fails if either RMS error exceeds 0.06 tap or 2 Hz:

===========  =======  ==================  ==================
Doppler      SNR      RMS delay error     RMS Doppler error
                      float / fixed       float / fixed
===========  =======  ==================  ==================
−300 Hz      10 dB    0.023 / 0.024 tap   1.10 / 0.95 Hz
−150 Hz      10 dB    0.018 / 0.019 tap   1.29 / 1.30 Hz
0 Hz         10 dB    0.023 / 0.022 tap   1.29 / 1.29 Hz
+120 Hz      10 dB    0.042 / 0.041 tap   1.34 / 1.34 Hz
+300 Hz      10 dB    0.027 / 0.027 tap   1.24 / 1.24 Hz
±300 Hz      20 dB    0.038 / 0.038 tap   0.59 / 0.55 Hz
===========  =======  ==================  ==================

These are model runs on a synthetic comb kernel, not the accuracy run of the
receiver, which uses the full chain at the SNR points of the specification.

Budgets
-------

**History bandwidth.** Every stored occasion writes its 1 KB window. A slide
reads one entry (none during warm-up) and a rebuild at most three. At the
full grid of 32 occasions per slot (64,000 per second) the worst case is
65.5 MB/s written and 196.6 MB/s read, 262 MB/s in all. That is 75 % of the
350 MB/s that the SDRAM gives at 70 % efficiency (Receiver specification,
"Budgets"), and
the scheduler never reads an entry it does not use.

**Loop time.** The scheduler handles one occasion at a time up to the
hand-over to the estimator, and the estimator finishes it while the next
occasion runs. Only one aligner runs at a time. With the aligner RTL and no
stalls from the history store, the cycle counts are:

==============================  ==========  =========================================
Step                            Cycles      Notes
==============================  ==========  =========================================
state and entry read, decision  about 60    13 RAM reads, the gap to k − 1, the
                                            time spread of the sum
per pass                        about 320   phase product, 256 words and the
                                            aligner latency
raw window write                256         hidden behind the history passes
estimator                       697 to 767  overlaps the next occasion
==============================  ==========  =========================================

In the testbench with the aligner RTL and no stalls from the history store,
an occasion that rebuilds from three stored entries takes 1,324 cycles
(14.4 µs), measured over 16 such occasions. The slide and rebuild cases
average 787 and 886 cycles per occasion, and there the estimator sets the
pace. The gap check of Doppler acquisition came after these measurements and
adds five cycles to every occasion. Runs without stalls of the slide, rebuild
and dropped cases took 20, 50 and 80 cycles longer in all than before it.

The worst slot holds 32 such rebuilds. The pin-level case ``worst_loop``
(verification chapter, "Loop and latency") runs that load for two
superframes with the SDRAM refreshing. In the run of
``runs/2026-12-21-rates``, made on the scheduler before commit f5964f8, every
slot from 38 on gives the same times, counted from the slot's first sample
at the LVDS pins:

=================================  ==================
Event                              Time
=================================  ==================
first descriptor at the scheduler  413.3 µs
last record out of the scheduler   884.3 µs
last record out on RGMII           900.0 to 986.2 µs
first descriptor of the next slot  913.3 µs
=================================  ==================

A slot therefore takes 471.0 µs from its first descriptor to its last
record, or 1,333 cycles per rebuild once the last estimate (8.3 µs) is taken
off. The loop keeps up with the grid with 29 µs to spare, about two
rebuilds, and drops nothing. The SDRAM is busy for about 273 µs of that time
(one 266-cycle write and three 265-cycle reads per occasion, with refresh),
so the single aligner sets the pace and not the history store. We aimed to
end a slot's loop by 835 µs after the slot starts, that is the 465 µs at
which a slot's last windows are ready plus the 370 µs that the SDRAM needs
for the worst slot at its 350 MB/s budget. That aim is missed by 49 µs.
With both aligners working at once the worst slot would come down to about
the 273 µs of the SDRAM.

**Report latency.** Every record of ``worst_loop`` is timed from the last
sample of its occasion's FFT window at the LVDS pins to the last byte of its
frame on RGMII. The worst is 486.2 µs and the mean 260.7 µs, against the
specification's 1 ms. The worst records are those of symbol 13, whose window
ends with the slot. The scheduler sends the slot's last record 384.3 µs
after that, and the report MAC adds up to 101.9 µs, because a frame starts
once its oldest record has waited ``flush_timeout`` (100 µs) and then takes
about 2 µs on the wire. The latency follows the loop time one for one, so the
1 ms holds with about 500 µs to spare for as long as the loop keeps up.

**Resources.** Out-of-context place and route on the LFE5U-85F (CABGA756,
speed 8) with a 123 MHz target, which leaves a third of margin over
``track_clk``. Fmax is given for seeds 1, 2 and 3, and LUT counts the
``TRELLIS_COMB`` cells (carry cells included).

=============  =======================  ====  ====  =====  =====
Unit           Fmax (MHz)               EBR   MULT  LUT    FF
=============  =======================  ====  ====  =====  =====
``scheduler``  163.4, 163.3, 171.1      4     0     2,600  1,619
``estimator``  140.1, 134.5, 131.2      2     2     3,292  2,003
total                                   6     2     5,892  3,622
=============  =======================  ====  ====  =====  =====

The block RAM and multiplier counts meet the budget of 6 EBR and 4
multipliers. The LUT count is about 31 % over the budget of 4,500 (scheduler figures after the generation-change fix). The gap
check of Doppler acquisition costs the scheduler about 50 LUTs, and the
registered pass words and state RAM output about 100 LUTs and 125
flip-flops. The wide
sequential arithmetic (a 50-bit phase product, a 55-bit divider and a 40-bit
CORDIC input) and the many wide registers of the estimator take most of it.
Each ``ram_simple`` instance also brings about 50 LUTs and 80 flip-flops of
read-during-write logic from synthesis.

The table predates the withdrawal of an aliased Doppler. Its cost was
measured on seed 1 only, with the synthesis and placement of
``scripts/ooc.sh``, once on the units without the rule and once with it:

=============  =================  =================  =================
Unit           Fmax (MHz)         LUT                FF
=============  =================  =================  =================
``scheduler``  162.9 to 172.9     2,628 to 2,619     1,619 to 1,623
``estimator``  129.6 to 130.5     3,299 to 3,355     2,003 to 2,004
=============  =================  =================  =================

The rule costs the estimator 56 LUTs, and the scheduler's change is within
what synthesis varies by. Seeds 2 and 3 were not run with the rule. With the
link-reset drain and the header skip (commit 77a5629) the scheduler reached
166.8 to 176.5 MHz on seeds 1 to 3, with 2,676 ``TRELLIS_COMB`` and 1,623
flip-flops on each.

The scheduler's worst paths (6.2 to 6.5 ns) differ from seed to seed: the
offset byte selected in ``PASS_SETUP``, the members written in ``DECIDE`` and
the state RAM write data, each with more routing than logic. The estimator's
worst path on every seed is one rotation step of the CORDIC, a variable
arithmetic shift into a 21-bit adder (7.1 to 7.6 ns).

Interfaces
----------

The descriptor is packed in the field order of doc/formats.rst from bit 63
down, so ``ue`` is ``desc[63:57]`` and ``sf_count`` is ``desc[18:3]``, and bits
2 to 0 are unused. The pass command ``al*_cmd[44:0]`` packs the fields of
doc/formats.rst "Aligner passes" in table order from bit 44 down, with
``source`` in bit 0. The scheduler feeds the data itself, so an aligner can
ignore ``source``. A history read header is taken as ``{gen[18:15],
aligner[14], seq[13:10], ue[9:3], entry[2:0]}``. A burst whose header
generation differs from ``gen`` is dropped whole, and a header that does not
match the expected read is counted in ``track_status`` and used. A data word
where a header is due is skipped and counted there too, so a word left over
from a cut burst cannot stand in for the next header.

A change of ``gen`` during an occasion follows the link reset rules of the
memory chapter ("Link reset"). Every READ outstanding at the change is lost.
A READ that has not been accepted yet is withdrawn, and each history pass is
fed zeros in place of the words it has not received, so the occasion
completes and reports history late. A write burst that has started always
runs to its 256th word and is followed by its WRITE, which carries the
generation the occasion started with. The store discards the rest of a cut
burst and drops its WRITE, and mem drops the WRITE as stale if the store had
taken no word before the link reset. For example, a link reset after word 49
leaves the store at word position 49. The scheduler then sends the other 207
words, which the store discards, and the WRITE. Had it stopped at word 49,
the store would count the first 207 words of the next burst into the cut
one, and every later burst would be shifted against its command. A burst
that has not started when ``gen`` changes is not started.

A mem reset holds the history link and the report link in reset for as long
as it lasts, with ``hist_wdata_ready``, ``hist_cmd_ready`` and
``report_ready`` low. The scheduler does not wait for them then. While
``hist_link_reset`` is high it lets every write word and WRITE go without a
handshake, and the store counts them as above. While ``report_link_reset`` is
high it does the same with record words, and those records are lost. A
descriptor taken while ``hist_link_reset`` is high is retired at once, with no
state read, no history command and no record, and counted with the dropped
occasions. The window buffer therefore keeps draining through a reset of any
length. The UE state is cleared on the change of ``gen`` that comes with the
reset, so the first occasion taken after the link reset ends starts from the
cleared state, and no occasion reads an entry written before the clear.

==============================  =====  ==================================================
Scheduler port                  Dir    Function
==============================  =====  ==================================================
``desc_valid/ready``, ``desc``  in     window descriptors
``wb_rd_*``, ``wb_retire``      out    window buffer reads, one retire per stored occasion
``hist_cmd``, ``hist_wdata``    out    history commands and write data
``hist_rdata``                  in     history read bursts
``hist_link_reset``             in     history link in reset, write words and WRITEs
                                       are let go and descriptors retired unread
``report_link_reset``           in     report link in reset, record words are let go
``report_word/last``            out    report records
``al0_*``, ``al1_*``            out    pass commands and words, ``sum_done`` back
``est_*``                       out    estimator context, capture and read half
``est_*_out``, ``est_done``     in     estimator results
``track_max_age``               in     configuration
``retired_count_bank0/1``       out    descriptors retired per bank, Gray code
``track_status``                out    status word
``apply_ok``                    out    high between occasions, configuration may change
``history_late``                out    one-cycle pulse as the last word of a record
                                       flagged history late is taken, for the host
                                       interrupt
==============================  =====  ==================================================

The estimator takes the aligners' ``new_*`` and ``sum_*`` streams directly,
the context from the scheduler and the gains and move thresholds from the
configuration. Its capture buffers are 512 words deep and used in halves, so
the next last pass can be written while the previous sums are still being
read. The scheduler waits for the estimator before it starts a new
estimation, and before it reads the state of a UE whose estimate is still
open.

==========  ================================================================
Bits        ``track_status``
==========  ================================================================
31:24       state clears (timeline restarts and generation changes)
23:16       history headers that did not match the expected read, and data
            words where a header was due
15:8        dropped occasions, and occasions retired unread while the history
            link was in reset
1           clearing the UE state
0           busy with an occasion
==========  ================================================================

All counters wrap. The UE state and history entries sit in one 2,048 × 36
RAM (16 words per UE), so the scheduler serves up to 128 UEs without
change. ``UES`` sets the count (104 by default), and descriptors for higher
UE numbers are retired without a report.

Verification
------------

``tests/unit/track/run.sh`` runs everything below and prints ``PASS`` or
``FAIL`` per test. It writes to ``build/track/unit``, or to the folder named
in ``TRACK_UNIT_OUT``. All 20 simulations run at once unless
``TRACK_UNIT_JOBS`` sets a smaller number, and with three at a time a run
took 108 s.

* ``loop_check.py`` tracks a moving path in the model, as in the table above.
* ``make_cases.py`` writes ten cases (``tests/cases/track``) and checks in
  the model that each one shows its condition. It also checks that the worst
  acquisition time after a clear on ``schedule_104`` is 15 slots. ``slide``
  has two stationary UEs on both aligners. ``rebuild`` has UEs at 250 Hz and
  −180 Hz, one of them moving. ``dropped`` drops occasion 7 of a stationary UE
  and loses two antennas on occasion 9, and the estimate returns to four
  members within 0.1 tap of the path. ``window_start`` moves the window start
  by four taps at occasion 7, which must rebuild with the peak in place.
  ``gen_change`` brings a new ``gen`` with the first history read of a slide,
  after which the history store drops what it holds. That occasion must report
  history late (its other fields are not compared) and every UE must start
  over, and a descriptor for a UE above the count must give no report.
  ``tl_gen`` restarts the timeline after six periods, and the next occasions
  must start over from warm-up. ``early_drop`` drops occasion 1 of a 250 Hz
  UE, which must report one occasion and no Doppler on occasion 2 and acquire
  from occasions 2 and 3. ``edge_fraction`` places the path of UE 1 0.69 tap
  after tap 30 of its first window and that of UE 6 0.31 tap after tap 0, so
  the peak is on tap 30 or 1 with the outer tap larger. The quotient of each
  first occasion must be at least 65,536 (one tap), and the delay must equal
  the measurement of Estimator step 3 with the whole quotient.
  ``acquire_104`` follows UEs 76 (+300 Hz) and 97 (−300 Hz) of the 104-UE
  schedule over slots 0 to 31, restarts the timeline at slot 49 and follows
  them again up to slot 71. Each UE must keep a Doppler
  of zero, warm-up and one occasion until it acquires, and then stay within
  30 Hz. UE 76 must acquire at slots 3 and 63, the second being the worst case of
  15 slots after a clear, and UE 97 at slots 9 and 57. ``alias_104`` runs four
  UEs at +300 Hz up to slot 47, each with a planted phase error of 20° to 24°
  on the second occasion of its first pair, so that the pair acquires the
  alias. UEs 77 (slow) and 10 (fast) must report the withdrawal (flags warm-up
  and Doppler withdrawn, Doppler zero) on occasion 2 and acquire again on
  occasion 3. UE 93 drops occasion 2, so the ``check`` bit must pass a dropped
  occasion, and withdraws on occasion 3. UE 101 withdraws on occasion 3 from a
  sum of four members and drops occasion 4, whose report must still carry
  warm-up. All four must end within 5 Hz of +300 Hz, and UE 84 at −300 Hz must
  never be withdrawn. These checks run on the stand-in and the Farrow reports.
  The committed cases must equal the generator's output.
* The testbench ``tb_track.v`` checks that no control output is unknown after
  reset. It runs the scheduler and estimator with a
  window buffer, a history store that checks command order and generation,
  random stalls on every handshake, and two aligners. It writes every report
  record and every estimator result, which must equal the model's, and
  counts the ``history_late`` pulses, which must be single cycles and match
  the records flagged history late. The
  cases run twice, once with the behavioural stand-in
  (``aligner_standin.v``, linear interpolation and sixteenth-turn
  derotation, matching ``standin_align`` in the generator) and once with
  ``rtl/track/aligner.v`` against ``model/align.py``. The testbench is
  built with ``UES`` of 8, and of 104 for ``acquire_104`` and ``alias_104``,
  where the aligners hold 52 UEs as in the receiver. Every estimator result
  also carries the ``check`` bit that the scheduler stores with it.

Two checks written from this chapter alone cover the 104-UE rules.
``tests/unit/model/acquisition_time.py`` takes every clear slot of the
superframe and every UE, and requires the worst acquisition time to be the 15
slots above, both by the near-pair rule and in ``model/track.py``; the old
group layout fails it at 63 slots. The ``track_spec`` case ``withdraw`` plants
aliased pairs on UEs 72, 73 and 99, and first tracked errors 14 units under
and 6 units over the limit on UEs 81 and 90. ``chapter_check.py`` checks those
reports against the rules of this chapter as well as against the model.
``tests/unit/reset_edges`` offers a descriptor in the first cycle after a
track reset, and in the cycles around it, and requires ``desc_ready`` low in
reset and during the UE state clear that follows (five cycles per UE), and
exactly one occasion from a cleared state afterwards. Its testbench
``tb_scheduler_link.v`` places a stray data word ahead of a history header,
which must be skipped and counted with the burst behind it used whole. It then
holds both links in reset while 40 descriptors arrive, which must all be
retired with no command, write word or record, and cuts a raw window write
after 100 words, after which the occasion and ten more must be retired while
the links stay in reset. Three planted copies of the scheduler, one per rule,
must each fail its check.

A ``gen`` change while the raw window is being written, one just after the
first READ of an occasion is taken, one while the WRITE waits, and changes
in the middle of a rebuild's history passes and while its second READ waits
are covered by the independent testbench ``tests/unit/track_spec`` (cases
``gen_change``, ``gen_at_read``, ``write_wait`` and ``mid_pass``) and at the
pins by ``mid_mem``. ``write_wait`` also holds a WRITE while the descriptor
that restarts the timeline waits. Not covered by a test: history headers
that do not match, a history store that stops answering without a ``gen``
change (the loop has no deadline of its own, so the scheduler waits), both
aligners running at once (the scheduler never does this) and the
configuration apply point.
