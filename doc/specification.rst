##########################
Receiver specification
##########################

The receiver takes the eight antenna chains of four dual-channel
transceivers, removes each chain's gain, offset and timing error, and turns
every sounding symbol into a 32-tap channel window per UE and antenna. Two
aligners keep a coherent sum of the last four occasions of each UE, and an
estimator turns each sum into delay, Doppler and per-antenna phase, which leave
as UDP reports. This chapter gives the sounding format, the budgets and the
behaviour that spans units. Each unit has a chapter of its own, listed at the
end, and the word formats at every boundary are fixed in ``formats.rst``.

Sounding format
===============

==============================  ==========================================================
Item                            Value
==============================  ==========================================================
Sample rate, FFT size           30.72 Msps, 1,024 points, 30 kHz subcarriers
Slot                            14 symbols, 15,360 samples, 0.5 ms
Cyclic prefix                   88 samples on symbol 0, 72 on symbols 1 to 13
FFT window of symbol n          slot samples ``1096·n + 88`` to ``1096·n + 1111``
Radio frame, superframe         20 slots (10 ms), 60 slots (30 ms, three frames)
Active subcarriers              612, k = −306 to 305
Comb                            4, subcarriers ``k0(c) + 4n``, n = 0 to 152,
                                ``k0(c) = −306 + ((c − 2) mod 4)``
Sequence                        Zadoff-Chu of length 151, ``z_q[m] = exp(−jπ·q·m(m+1)/151)``,
                                extended cyclically to 153 (``z_q[n mod 151]``)
Roots                           one per sounding symbol and comb from the root table
                                (16 entries, 1 to 150)
Cyclic shifts                   0 and half a comb period, ``exp(−jπ·h·k/4)``, which is a
                                cyclic delay of 128 samples, so the second UE of a comb
                                appears 128 taps after the first
Sounding symbols                10 to 13, up to 4 per slot, 8 UEs each (4 combs × 2 shifts)
Tap                             one sample, 32.55 ns or 9.77 m. A window of 32 taps spans
                                1.04 µs
Window start                    per UE and bank, in taps from the UE's cyclic-shift origin
==============================  ==========================================================

The schedule table has 1,920 cells (60 slots × 4 symbols × 4 combs ×
2 shifts), each holding a UE or none, in two banks. The 96-UE schedule puts
UE u in every slot with ``slot mod 3 = u div 32``, on symbol
``10 + (u mod 32) div 8``, comb ``(u mod 8) div 2`` and shift ``u mod 2``, so
96 UEs at a 3-slot (1.5 ms) period fill the grid exactly. The Doppler that
one 1.5 ms gap resolves is ±333 Hz, which covers the ±300 Hz case.

The grid carries at most 32 occasions per slot, so 104 UEs need an average
period of 3.25 slots. A steady 2 ms gap resolves only ±250 Hz and aliases
+300 Hz onto −200 Hz, so the 104-UE schedule keeps 72 UEs at a 3-slot period
on symbols 10 to 12 and serves the other 32 on symbol 13 in four groups of
eight, one group per slot. Each of these slow UEs is served 15 times per
superframe, with gaps that alternate between 3 and 5 slots and one 4-slot
gap. Acquisition takes its Doppler from a 3-slot pair, and every slow UE has
seven such pairs per superframe. The tracking chapter ("Doppler
acquisition") gives the layout and the longest acquisition time after a
clear of the tracking state, and the model chapter lays the schedule out
cell by cell.

A radio frame holds 20 slots, which is not a multiple of 3, and the frame
pulse does not say which frame of the three it marks. The host therefore loads
the superframe phase (the radio's frame number modulo 3) for a frame pulse of
its choosing. After a dsp reset or a PLL A relock no window is cut until the
phase is loaded again, and the host interrupt asks for it.

Data path
=========

================================  =============  ==========================  ===================
Unit                              Clock          Throughput                  Latency
================================  =============  ==========================  ===================
LVDS port, reader                 port, dsp      one word per port clock     release latency
                                                                             16 samples
Chain correction                  dsp            one antenna sample per      21 cycles after
                                                 cycle                       sample n+2
1,024-point FFT                   dsp            one bin per cycle           last bin 4,146
                                                                             cycles after the
                                                                             last input
Comb transform, window cut        dsp            one bin per cycle           windows complete
                                                                             5,405 cycles after
                                                                             the symbol's first
                                                                             bin
Aligner                           track          one tap per cycle           a four-pass rebuild
                                                                             in 1,071 cycles
Scheduler and estimator           track          one occasion at a time      about 700 cycles
                                                                             per estimate
History store                     mem            463 MB/s in the unit test   5 cycles read
                                                                             latency
Report MAC                        mem            1 Gb/s                      flush timer
================================  =============  ==========================  ===================

Overload
========

=========================  ====================================================================
Condition                  Behaviour
=========================  ====================================================================
Window buffer full         The occasion is dropped, counted and flagged in its report, and its
                           descriptor still goes to track so the ring entry is invalidated.
                           Nothing already queued is disturbed.
Descriptor FIFO full       The occasion is counted as unreported.
Report queue full          The newest record is dropped, counted, and the report-overflow
                           interrupt is raised.
History late               A generation change in the middle of an occasion flags its report
                           as history late. The loop has no other deadline of its own.
Port lost                  Its two antennas are replaced by zeros and flagged in every report
                           and history entry until the port rejoins at the next frame pulse.
=========================  ====================================================================

Resets
======

Each domain has its own synchronizer, and a reset of one domain alone has the
effect given in the per-domain table of the clock and reset plan. In short: a
port reset drops only that port's two antennas until it rejoins; a dsp reset
restarts the timeline (which increments ``tl_gen``) and asks for the
superframe phase; a track reset restarts every UE's warm-up; a mem reset
invalidates every history ring; and a ctrl reset happens only with the board
reset, so calibration and tables survive every other reset and relock. Every
timeline restart also invalidates all history and sums in track before the
first new descriptor is taken, because the elapsed time across a restart is
known only modulo 30 ms.

Budgets
=======

Resources, from the out-of-context runs of each unit on commit ae800d6 with
104 UEs (LUT4 as nextpnr's TRELLIS_COMB cells, EBR as DP16KD, multipliers as
MULT18X18D, runs/2026-12-21-pnr-104-2), against the requirement's table. The
rows of the LVDS port, the chain correction and the registers come from the
out-of-context runs of commit c03dfb1 and the MAC row from those of commit
15abefb. They add the capture trim and the UDP checksum of release 2.1, the
256-word port FIFO (still one EBR) and the staged calibration of the
correction:

=======================================  =====  ==============  ===============  ==============
Unit                                     Count  LUTs each       EBR each         MULT each
                                                (budget)        (budget)         (budget)
=======================================  =====  ==============  ===============  ==============
LVDS port, deframe, crossing, checker    4      906 (400)       1 (1)            0 (0)
Chain correction and tone estimator      2      2,631 (2,000)   2 (2)            10 (10)
1,024-point FFT                          2      5,240 (6,000)   14 (20)          16 (16)
Comb de-spread, IFFT, window buffer      2      4,046 (4,500)   16 (8, plus 8    16 (16)
                                                                for the buffer)
Window allocator                         1      663             2                0
UE aligner and accumulator, 52 UEs       2      2,963 (4,250)   27 (28)          10 (10)
Estimator and scheduler                  1      5,974 (4,500)   6 (6)            2 (4)
SDRAM history store                      1      806 (3,000)     2 (8)            0 (0)
Report MAC and MDIO                      1      1,795 (3,000)   2 (6)            0 (0)
Registers, SPI, tables, capture trim     1      4,571 (1,500)   3 (2)            0 (0)
Timeline                                 1      409             0                0
=======================================  =====  ==============  ===============  ==============

The chain correction is over its LUT budget by about a third (carry logic of
the Farrow coefficients and the tone sums), and the estimator and scheduler by
about 33 % (wide sequential arithmetic). The registers were over by 113 LUTs
and one EBR in release 2.0, because the tables read back over SPI and the UE
table has a read port of its own. The capture trim of release 2.1 adds about
2,950 LUTs there (28 target, tap and error registers with their read
multiplexers, and a comparator and an incrementer per pair for the
steppers) and about 500 to each port (the pattern checker with its seven
saturating counters and the two count handshakes), several times the few
hundred that the plan expected. The 104-UE aligners take one EBR more than the 96-UE
ones (13 accumulator banks instead of 12). The whole design's figures come
from its own synthesis and place-and-route run, which the run records give.

**SDRAM bandwidth.** At 125 MHz and 32 bits the SDRAM gives 500 MB/s, of which
we budget 70 %, 350 MB/s. In the worst case every occasion writes 1 KB and
reads 3 KB; at 64,000 occasions per second that is 65.5 MB/s written and
196.6 MB/s read, 75 % of the budget. A 256-word entry costs 266 cycles written
and 265 read with the controller's closed-page bursts, so the controller runs
at 96 % of the raw rate outside refresh; the unit test measured 463 MB/s
(92.6 %) under random traffic with refresh.

**Loop time.** An aligner handles one tap per cycle, so a rebuild takes 1,071
cycles (11.6 µs) in the aligner and 1,333 cycles (14.5 µs) with the
scheduler's overhead. The scheduler runs one occasion at a time. In the
pin-level case ``worst_loop``, where every UE rebuilds on every occasion, the
scheduler ends a slot at 884 µs after the slot starts and the next slot's
first descriptor arrives at 913 µs, so the loop keeps up with 29 µs to spare.
We aimed at 835 µs (windows ready at 465 µs plus 370 µs of SDRAM time for the
worst slot), which is missed by 49 µs. The tracking chapter gives the
arithmetic and the runs.

**Report latency.** From the last sample of an occasion at the LVDS pins to
the last byte of its frame on RGMII: about 2 symbols in the FFT and comb
transform (72 µs), at most 471 µs for the occasions of the slot, about 8 µs
for the estimate, and at most 122 µs in the MAC at the default timer (the
timer, the frame ahead, the move into the frame buffer for the UDP checksum
and the frame itself, see the memory chapter). ``worst_loop`` measured
486 µs at worst and 261 µs on average against the 1 ms limit in release 2.0,
before the checksum.

Unit chapters
=============

=========================  ==============================================================
Chapter                    Contents
=========================  ==============================================================
``formats.rst``            word formats at every boundary, descriptors, history and report
                           records, configuration contract
``spec/front.rst``         LVDS ports, sample alignment, loss and rejoin, timeline, chain
                           correction, tone estimator and calibration
``spec/fft.rst``           1,024-point FFT
``spec/comb.rst``          comb de-spread, 256-point IFFT, window buffer and allocator
``spec/aligner.rst``       aligner and accumulators, read-modify-write pipeline
``spec/tracking.rst``      scheduler, estimator, tracking loop, slide and rebuild rule
``spec/memory.rst``        SDRAM history store, report MAC, MDIO, I/O budgets
``spec/registers.rst``     register map, SPI, shadows, tables, interrupts
``spec/model.rst``         signal model, accuracy run and its SNR points
``clocks_and_resets.rst``  clock plan, crossings with bounds, reset plan
``pins_and_banks.rst``     pin and bank plan
``floorplan.rst``          placement regions of the units and their capacity
``timing_budgets.rst``     timing budgets of every external interface
=========================  ==============================================================

History ordering
================

The scheduler, the two aligners and the SDRAM controller share one command
FIFO, one write-data FIFO and one read-data FIFO. For each occasion the
scheduler issues the read commands it needs first, then moves the new window
into the write-data FIFO and the aligner together, and only then queues the
window's write command. The controller runs commands strictly in order and
starts a read only when the read-data FIFO has room for the header and the
whole burst. Read data carry a header naming the aligner, and an aligner takes
its bursts only after its new window.

``murphi/history_order.m`` checks this protocol at the smallest size where
requests collide: two aligners, one UE each (only the first UE's data is
checked, the second only loads the shared FIFOs), an 8-entry ring, a command
FIFO of three, a read-data FIFO of two bursts and a write-data FIFO of two
windows, with dropped occasions (at most two per run), slides, rebuilds and
one track or mem reset per run. Window contents are abstracted to the lap of
their occasion (occasion div 8, modulo 2), so a window one lap stale reads
back wrong. A message that no aligner expects, data out of order, data from a
wrong entry or occasion, a write command without its data and a FIFO overflow
are errors, and each aligner must always be able to return to idle. The crossing
clear of a reset is modelled as one atomic step.

The first run found a fault (M1 in the review table): a mem reset cleared the
write-data FIFO after a window's data had entered it but before its write
command, and the command later ran without data. The clear handshake now holds
the track side as well, which drops that write. ``make model`` runs the fixed
model (16.8 million states, about three minutes on four threads) and the planted
variant without the fix, which must fail.

``murphi/accumulator_rmw.m`` follows the aligner's accumulator pipeline cycle
by cycle: a word's accumulator is read four clock edges before its write, with
no stall and no bypass, as the aligner chapter states, and a pass may be
followed at once by another pass of the same UE, with bubbles anywhere. The
pass is cut from 256 to 5 words, which keeps the one property that matters,
that a pass is longer than the read-to-write distance. The model passes (4.2
million states, under a minute), and the planted variant with 3-word passes
fails with a stale read.
