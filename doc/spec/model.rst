Signal model and reference chains
=================================

The model package (``model/``) generates what the antennas and transceivers
would deliver and runs it through two reference receivers. The floating-point
chain defines what the receiver should do. The bit-exact chain composes the
unit models in fixed-point arithmetic and is what every RTL testbench compares
against. Accuracy is judged by running both on the same input and comparing
their delay errors.

Signal path
-----------

We model one path per UE. A UE sends its sounding symbol on the schedule
cells it owns. The symbol reaches every antenna with the same delay, its own
per-antenna phase and a Doppler rotation, and white noise is added at each
antenna. The eight transceiver chains then scale, offset, sample and quantize
it, and the four ports pack the samples into LVDS port words.

===================  ===================================================  ===================
File                 Contents                                             Entry points
===================  ===================================================  ===================
``sounding.py``      numerology, Zadoff-Chu sequences, comb mapping,       ``symbol_waveform``,
                     schedules and the default root table                  ``schedule_96``,
                                                                           ``schedule_104``
``channel.py``       single-path UEs, Doppler, antenna phase, noise        ``render``
``transceiver.py``   chain errors, 12-bit ADC, port words, DDR bits,       ``quantize``,
                     ideal calibration                                     ``port_words``
``float_chain.py``   floating-point receiver                               ``FloatChain``
``chain.py``         bit-exact receiver from port words to frames          ``BitExactChain``
``gen_cases.py``     top-level test cases and their expansion              ``python3 -m model.gen_cases``
``accuracy.py``      accuracy run                                          ``python3 -m model.accuracy``
===================  ===================================================  ===================

Sounding waveform
-----------------

The waveform follows doc/formats.rst "Sounding waveform" with one correction.
The cyclic-shift factor there is written ``exp(−jπ·h·k/2)``, but on a comb
(``k`` steps of 4) that is a constant phase and a delay of 256 samples, one
whole comb period, so the two UEs of a comb would land on the same taps. The
model uses ``exp(−jπ·h·k/4)``, which is the intended cyclic delay of 128
samples, and the second UE of a comb appears 128 taps after the first. The
de-spread in the comb unit does not use this factor, so only waveform
generators are affected.

Each symbol is scaled to a mean power of one per sample over its FFT window.
The cyclic prefix is the last 72 samples of the period (sounding symbols are
never symbol 0). A symbol ``n`` of a slot has its FFT window at slot sample
``1096·n + 88``. Timeline sample 0 is the start of slot 0 of superframe 0, so
an occasion's FFT window is at the sample given by the occasion time formula
of doc/formats.rst.

The default root table has entry ``i = 4·(symbol − 10) + comb`` equal to
``1 + (37·i mod 150)``:

=======  ====  ====  ====  ====
Symbol   C0    C1    C2    C3
=======  ====  ====  ====  ====
10       1     38    75    112
11       149   36    73    110
12       147   34    71    108
13       145   32    69    106
=======  ====  ====  ====  ====

Schedules
---------

The 96-UE schedule is the default of doc/formats.rst. Every UE has 20
occasions per superframe, exactly 3 slots apart, and every one of the 1,920
cells is used once.

The 104-UE schedule keeps the grid full at 32 occasions per slot. UEs 0 to 71
take symbols 10 to 12 of every third slot: UE ``u`` is on slots with
``slot mod 3 = u div 24``, symbol ``10 + (u mod 24) div 8``, comb
``(u mod 8) div 2`` and shift ``u mod 2``. UEs 72 to 103 take symbol 13 in
four groups of eight, UE ``72 + 8g + j`` on comb ``j div 2`` and shift
``j mod 2`` of the slots that serve group ``g``. Slot ``s`` serves group
``s mod 4``, except that slots 0 and 1 swap their groups and so do slots 2 and
3. Each slow UE then has 15 occasions per superframe with gaps of 3, 5 and
thirteen of 4 slots (an average of 4 slots, 3.25 over all 104 UEs), and every
superframe holds exactly one 3-slot gap per slow UE, which acquisition needs
for the ±300 Hz case.

Channel
-------

A UE has a delay ``τ(t) = τ0 + r·t`` in samples, a constant Doppler ``fD``
and a phase ``φa`` per antenna. Antenna ``a`` receives
``√P · exp(j(φa + 2π·fD·t)) · x(t − τ(t))`` where ``x`` is the transmitted
symbol and ``P`` the UE's power per sample. The delay is taken at the FFT
window start of each occasion. The received symbol is its band-limited period
shifted by that delay over the prefix and the window, and zero outside, so the
FFT window sees an exact cyclic shift as long as the delay stays within the
cyclic prefix. A moving UE gets the delay rate that its Doppler implies at an
assumed carrier of 3.5 GHz (``r = −fD·fs/fc``, −2.63 samples/s at +300 Hz).

**SNR.** The SNR of a UE is given per antenna and per sample over the
occupied band:

``SNR = P / (σ² · 612/1024)``

where ``P`` is the UE's mean received power per sample during its symbol and
``σ²`` the complex noise variance per sample over the full 30.72 MHz. The
denominator is therefore the noise power in the 612 active subcarriers
(18.36 MHz). After de-spreading, one tap of one antenna and one occasion has
an SNR of ``612·SNR`` (27.9 dB more), and the four-occasion sum over eight
antennas gains another 15 dB in peak power.

Transceiver chains
------------------

Chain ``a`` produces ``x = round(g_a·L·s + o_a)`` on I and Q with its own
gain error ``g_a``, offsets ``o_a`` in LSB, and a common level ``L`` that maps
model units to LSB. Values are clipped to the 12-bit range −2048 to 2047.
The chain samples ``τ_a`` samples late (a fractional sampling-time error), so
its sample ``n`` holds the antenna signal at ``n + τ_a``. Each port carries a
whole-sample skew ``k_p``: its frame pulse goes on the sample whose true index
is ``k_p`` modulo 307,200, so the stored ``port_offset`` that cancels it is
``k_p``.

The ideal calibration (``ideal_calibration``) writes ``gain = round(16384/g_a)``
(Q2.14), the offsets rounded to whole LSB, and delays every chain by
``2 + τ_a`` samples, split into ``int_delay`` and ``mu`` (Q0.16). All chains
then sit two samples behind the timeline, and a path of delay ``τ`` lands on
tap ``τ + 2`` from its cyclic-shift origin.

Port words are built as doc/formats.rst "LVDS port word" says: four 14-bit
words per sample group, ``word0`` set on the first, the frame pulse on word 0
of the group of the sample taken at each 10 ms boundary. Two faults can be
added per port:

* a stopped clock, given as ``(sample, cycles)``: the words that would have
  been sent in those port clock cycles are left out, and the stream continues
  with later samples;
* a clock offset ``ε``: the port's sample ``m`` is taken at ``m·(1 + ε)``, and
  its words come at the offset rate.

Floating-point chain
--------------------

The floating-point chain starts from the same 12-bit samples as the bit-exact
chain. It removes the offset, divides by the true gain, delays every chain by
``2 + τ_a`` with a cubic Lagrange interpolator on the two samples either side,
takes a 1,024-point FFT of each sounding window, de-spreads each comb by the
conjugate sequence and transforms it back with a 256-point inverse FFT, cuts
the windows and hands them to ``model.track.Tracker`` in float mode, which
aligns with ``model.align.align_window_float``. Every stage keeps the nominal
scale of its fixed-point twin, so both trackers see windows of the same size:

==================  ====================================================
Stage               Scale
==================  ====================================================
correction          16 × the offset-free sample, gain removed
FFT                 1/32 of the unscaled DFT
comb transform      1/64 of the unscaled 256-point inverse DFT
==================  ====================================================

The floating-point chain uses the true chain errors, not the rounded
register values, so the register rounding counts against the bit-exact chain.

Bit-exact chain
---------------

``BitExactChain`` composes the unit models: ``model.front.correct_half`` per
half, ``model.fft.fft1024``, ``model.comb.comb_transform`` (or its
``despread_int`` and ``ifft256_int`` for the combs actually needed, which is
the same arithmetic), ``cut_window``, ``model.track.Tracker`` in fixed mode
and ``model.report.build_frames``. Both chains offer the same calls
(``corrected``, ``comb_outputs``, ``cut``, ``process``), so ``run_stream``
drives either one over a case.

``run_stream`` starts from the four ports' word streams. The port stage of the
model follows the reader rules of the front chapter at sample granularity:

* a port is released at a frame-pulse group, whose sample is placed at the
  frame boundary plus ``port_offset``;
* from then on every group must carry its word-0 marker on the first word
  only, arrive within one port clock cycle of the time its release implies (a
  fill error of two words is a fault), and carry a frame pulse only at its
  own position;
* after a fault the port gives zeros until its next frame pulse, and the
  antennas of every symbol window that overlaps the lost stretch are flagged
  in that symbol's ``lost`` bits.

The model decides loss per sample, not per dsp cycle, so a loss that begins or
ends inside a sounding symbol window can be placed a few samples differently
from the RTL. A stopped clock is lost earlier than this rule places it,
because the reader declares the fault with the words of about 17 samples
still in its FIFO and clears them. Cases whose clock stops fall in a symbol
that carries no sounding keep the rule. ``mid_port`` stops a clock inside a
sounding window, so its second expansion places that loss, and the port
reset's, at the sample where the run lost the port.

Every scheduled occasion from ``first_cut_slot`` on is cut, and its descriptor
carries bank 0 and ``tl_gen`` 1 (the first timeline start after a board
reset). A case can list timeline restarts as (reset slot, resume frame).
Nothing is cut from the reset slot until the resume frame, and from then on
``tl_gen`` is one higher and ``sf_count`` counts again from 0, so the tracker
restarts every UE's warm-up. The host loads the resume frame's number modulo 3
as the superframe phase.

Occasions named in a case's ``dropped`` list get ``dropped`` set and no
window. The model does not decide drops itself, because a full window buffer
depends on RTL timing. A testbench that cannot force exactly the listed drops
passes the drops it saw to ``--dropped`` (one ``absolute_slot ue`` per line)
and expands the case again.

A UE must keep its comb and shift from one occasion to the next. The tap phase
of a path of delay ``τ`` on comb ``c`` and shift ``h`` carries
``exp(−j2π·c·τ/1024)`` and ``exp(−jπ·h·k0(c)/4)``, and a change of either
looks like a phase jump to the Doppler estimator. Both schedules keep every
UE on one cell position.

Test cases
----------

``python3 -m model.gen_cases --write`` writes the case descriptions into
``tests/cases/top/``. A description is a JSON object after a first line that
names the generator, and holds the seed, the span, the schedule, every UE's
delay, Doppler and antenna phases, the chain errors and the dropped occasions,
so nothing in it is random at expansion time except the noise, which comes
from the seed. A UE's window start is ``round(delay + 2) − 8`` modulo 256,
which puts its path on tap 8, unless its entry gives a ``window_start`` of
its own (the stale UEs of the ``edge_fraction`` cases).
``python3 -m model.gen_cases --expand <case>`` regenerates the samples and
writes into ``build/model/cases/<name>/``:

======================  =====================================================
File                    Contents
======================  =====================================================
``port<p>.hex``         port words, one 14-bit word per line in hexadecimal
``port<p>.stops``       ``word cycles`` per line: the port clock stops for
                        ``cycles`` cycles before word ``word``
``registers.json``      calibration, schedule words, roots, window starts,
                        superframe phase, first cut slot, port drift and the
                        mem settings of the report frames
``expected.txt``        the bit-exact report records, eight words per line
``descriptors.json``    the window descriptors in issue order
``frames.hex``          the report frames, one per line, 32 records each (the
                        RTL may close a frame earlier on its flush timer, so a
                        testbench compares records, not frame boundaries)
======================  =====================================================

An expansion takes 9 s (short_schedule) to 64 s (full_96) on one core and
writes up to about 50 MB, which stays under ``build/``.

Every UE of a case is received at ``ue_level_dbfs`` (complex RMS of the UE
alone at the ADC), and the noise follows from ``snr_db`` against that level.
Every case starts 400 samples before a frame pulse. The host loads
``sf_phase`` (the frame number modulo 3) after the timeline starts and before
the first frame boundary, so windows are cut from that frame on.

==================  ========  ======  =========================================
Case                Schedule  SNR     Content
==================  ========  ======  =========================================
moving_ues          96-UE     0 dB    UEs 0, 9, 34 and 75 at +300, −300, +150
                                      and −220 Hz, one frame
full_96             96-UE     10 dB   all 96 UEs, Doppler uniform in ±300 Hz,
                                      one frame
short_schedule      own       10 dB   UEs 0 to 7, each with four occasions in
                                      slots 0 and 1, four UEs per symbol
dropped_occasions   96-UE     10 dB   stationary UEs 2, 3, 40 and 41 with six
                                      occasions dropped
lost_port           96-UE     10 dB   port 1 stops for 40 cycles in symbol 3
                                      of slot 16 and rejoins at the next frame
                                      pulse, 27 slots
port_offset         96-UE     10 dB   port 3 runs 200 ppm slow and is lost on
                                      every sounding symbol
dsp_restarts        96-UE     10 dB   three timeline restarts (reset in slots
                                      30, 50 and 70) that resume on frames 2,
                                      3 and 4, one of each superframe phase
==================  ========  ======  =========================================

Self-tests
----------

``tests/unit/model/run.sh`` runs the model's own checks in about 10 s. Each
prints ``PASS <name>`` or ``FAIL <name>: reason``, and the runner fails on any
failure, a crash or a line it cannot parse.

============================  ===================================================
Check                         What it shows
============================  ===================================================
comb_mapping                  each comb occupies exactly its 153 bins, starting
                              at −306, −305, −304 and −303 for combs 2, 3, 0
                              and 1, with the values of the waveform formula
cyclic_shift_taps             shift 0 peaks on tap 0 and shift 1 on tap 128
unit_power                    one unit of power per sample for any root
slot_timing                   prefix and window positions, occasion time
schedule_96                   every cell used once, every UE every 3 slots on
                              the cell of the default formula
schedule_104                  every cell used once, 32 per slot, UEs 0 to 71
                              every 3 slots, UEs 72 to 103 with 15 occasions
                              whose gaps alternate 3 and 5 slots, with one
                              4-slot gap at the superframe wrap
frame_pulse_positions         word-0 markers, frame pulse on the skewed sample,
                              deframing back to the samples
ddr_pairs                     bit order on the rising and falling edges
stopped_clock                 the words that a stopped clock removes
snr_definition                measured in-band noise against the definition
path_delay_and_doppler        delay from the comb phase slope, Doppler turn
                              between occasions, antenna phase
drifting_clock_span           a 200 ppm chain holds the symbol at the scaled
                              sample indices
calibration_aligns_chains     ideal calibration brings every chain to the same
                              delay and gain
port_placement                release at the frame pulse
port_clock_stops              loss and rejoin for stops of 1, 3, 4 and 40 cycles
port_clock_offset             a 200 ppm port is lost before symbol 10 of slot 0
committed_cases               committed descriptions match the generator
case_header_required          a description without its first line is refused
short_case_stimulus           level and schedule of a generated case
chain_batch_matches_single    the batched accuracy path gives the same integers
                              as one call per occasion
stream_short_schedule         a whole case through both chains, delays within
                              0.15 taps of the truth and 0.02 taps of each other
stream_lost_port              lost flags on exactly the slots of the lost stretch
============================  ===================================================

Accuracy
--------

The accuracy run (``python3 -m model.accuracy``) tracks a single moving UE and
compares the RMS delay error of the bit-exact chain with that of the
floating-point chain. It passes when, at every SNR point and for both
schedules, the bit-exact RMS is at most 1.2 times the floating-point RMS and
the two precision limits below hold.

The SNR points are fixed here and are not changed after a run:

======  ==========
Point   SNR
======  ==========
1       −20 dB
2       −10 dB
3       0 dB
4       +10 dB
======  ==========

The test conditions are:

==============================  =================================================
Item                            Value
==============================  =================================================
Level at the ADC                one UE plus noise at −20 dBFS complex RMS
                                (205 LSB)
Chain errors                    gain ±5 %, offsets ±20 LSB, timing ±0.4 samples,
                                uniform, one draw per run
Calibration                     ideal, as above
UE Doppler                      ±300, ±225, ±150 and ±75 Hz, one run each,
                                delay moving at the implied rate
Initial delay                   10.0 to 11.0 samples, window start 8 taps below
                                the tap where the path lands
Schedules                       96-UE (UE 5, every 3 slots) and 104-UE
                                (UE 77 on even runs, UE 96 on odd runs)
Occasions                       120 per run, the first 8 left out of the RMS
Error                           reported delay minus true delay (path delay at the
                                occasion plus 2 samples), in taps
==============================  =================================================

That gives 896 delay errors per SNR point and schedule for each chain (eight
runs of 112). The float and bit-exact chains see exactly the same samples, so
most of the noise is common to both and their ratio is far steadier than
either RMS alone. The run also prints the mean error of each chain, which
shows at once if the true delay is off by a constant, and the RMS of the
difference between the two chains' delays, which is the fixed-point
contribution alone. Note that the float RMS is mostly the estimator's own
interpolation bias, which both chains share, so the ratio moves little until
the fixed-point error approaches that bias.

On the 104-UE schedule, UE 77 has a 3-slot gap between its first two
occasions, and UE 96 meets one only after a 5-slot gap, which aliases
±300 Hz. The run prints the RMS Doppler error of each chain and counts the
runs whose mean Doppler error exceeds 50 Hz. That count shows whether
acquisition waits for a 3-slot pair. It does not enter the verdict.

Precision limits
^^^^^^^^^^^^^^^^

The ratio alone cannot see a coarse loss of precision, because the shared
interpolation bias hides it. A copy of the bit-exact chain that truncated
every window tap to a multiple of 512 LSB passed the ratio at every point.
Two limits on the fixed-minus-float delay difference therefore enter the
verdict beside the ratio.

The fixed-point error is rounding, which is independent of the noise and of
the bias, so it adds to the float error in quadrature. The fixed RMS stays
within 1.2 times the float RMS as long as the RMS of the difference is at most
sqrt(1.2² − 1) = 0.663 times the float RMS. This is the first limit, on the
tracked delays of the reports.

The second limit looks at the windows alone, where the tracker's move
decisions cannot blur the comparison. For every occasion both windows get the
same estimate, a parabolic fit to the peak of the power summed over the
eight antennas, which does not depend on the scale of the taps. The float
window error about its own run mean is the noise that the fixed-point part is
weighed against, since the mean is the bias that both chains share. The
fixed-point variance that the first limit allows is shared out equally
between the five fixed-point stages (correction, FFT, comb transform,
aligner and estimator), as the drops of a hierarchy share one limit, and
the windows carry the first three. The RMS of the window difference must
therefore stay within sqrt(0.44 × 3/5) = 0.514 times the float window noise.

=========================  =================================================
Quantity                   Limit at every SNR point and schedule
=========================  =================================================
fixed RMS                  1.2 × float RMS (the specification's bar)
tracked difference RMS     0.663 × float RMS
window difference RMS      0.514 × float window noise
=========================  =================================================

We derived the window limit after the truncated copy had passed a first
version of it, which used the whole 0.663 for the windows. With the share
above the copy fails at −20 dB on both schedules, where the truncation error
is largest against the signal.

Planted copies and the port path
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make accuracy`` (``scripts/accuracy.sh``) runs four jobs side by side and
passes only if the first two pass and the last two fail:

===================  ========================================================
Job                  Contents
===================  ========================================================
``ideal``            the run above
``ports``            the bit-exact chain takes its samples through the port
                     words (``transceiver.port_words`` and ``deframe``, which
                     must return them unchanged) and its calibration from a
                     tone run with the receiver's noise (1.005 MHz, 2,048
                     samples, about 780 LSB), through ``front.tone_correlate``
                     and ``front.calibration_registers``
``plant_truncate``   every window tap truncated to a multiple of 512 LSB
``plant_late``       every window cut one tap late
===================  ========================================================

In the ``ports`` job the float chain corrects with the same estimated gains,
offsets and delays as the bit-exact chain, because a calibration error is not
a fixed-point loss and would otherwise count against the fixed chain alone.
The tone measures delays against chain 0, so both chains lie behind the
ideal alignment by chain 0's own timing error, and the truth moves with them.
The residual calibration error itself is judged by the calibration case of
the pin-level testbench.
