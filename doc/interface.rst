####################
Receiver interface
####################

This is what a board designer and a host programmer see of the receiver: its
pins, the sample format the transceivers must send, the registers behind the
SPI port, and the UDP reports on the RGMII port. Everything here can be
checked at the pins, and the pin-level testbench is written from it.

Pins
====

Every top-level port of ``receiver_top`` is placed on a ball of the
LFE5U-85F CABGA756 by ``constraints/receiver.lpf``, which is generated from
the frozen pin table ``constraints/pins.csv``. The pin and bank plan gives the
reasons for the placement. LVDS pairs are listed by their true (P) ball and
complement (N) ball, and use the input's internal 100 ohm termination.

.. include:: port_table.rst

LVDS ports
==========

Each transceiver port carries two antennas (port p carries antennas 2p and
2p+1) on six data pairs, a frame pair and a clock pair, source-synchronous at
122.88 MHz with data on both edges (245.76 Mb/s per pair). The transceiver
launches data centred between the clock edges. A sample group is four 12-bit
words in consecutive clock cycles: I and Q of antenna 2p, then I and Q of
antenna 2p+1. Data pair n carries bit n+6 of the word on the rising edge and
bit n on the falling edge.

On the frame pair the rising-edge bit is 1 on word 0 of every group. The
falling-edge bit is 1 on word 0 of the group that holds the sample taken at a
10 ms radio-frame boundary. All four transceivers are clocked from the board's
30.72 MHz reference, so their clocks are frequency-locked to PLL A and only
their phase may wander. A port clock that stops, or that slips by a group or
more against the others, drops only that port's two antennas, which are
flagged in every report until the port rejoins at its stored alignment on the
next frame pulse.

Capture trim and power-up
=========================

Every data and frame pair passes a delay line of 128 taps before it is
sampled. The board reset loads 54 taps into each, the setting that the static
budget of the front chapter covers, and puts every port in trim mode. A port
in trim mode is lost: its antennas are zero and flagged in every report, and
no timeline starts from it. So after configuration and after every board
reset the host must restore or find the taps and then clear trim mode.

A host written for register map 2.0 must add one step after every board
reset: write TRIM_CONTROL to 0 once its targets are written and the moves
have ended. Without it every port stays lost, STATUS bits 19:16 read 0xF and
the superframe-phase interrupt never comes. Such a host can tell the image
from VERSION, which reads 0x00020001 (map 2.1), and every host must check it.

Power-up order
--------------

1. Write the registers and tables as for register map 2.0.
2. Write the stored TRIM_TARGET of every pair, or run the eye scan below.
3. Wait until TRIM_STATUS bits 11:8 are 0 (no move in progress).
4. Make sure the transceivers send samples, not their test pattern.
5. Write TRIM_CONTROL to 0. Each port rejoins on its next frame pulse, and
   the timeline starts from the first one.

The dsp fields applied in step 1 are in force from that start, because dsp
takes a copy at once while its timeline is stopped. Every port therefore
leaves its frame-pulse sample at its written offset from the start.

A port whose words still match the test pattern is held lost after step 5,
with its TRIM_STATUS bit 16 + p set, until the transceiver leaves the
pattern. It then rejoins on its next frame pulse without another write.

Trim mode can be set again at any time for one port (a single-port scan in
the field). The other ports carry on, and the port's antennas are flagged
while it is trimmed.

Eye scan
--------

The scan finds, for every pair, the taps at which the pair samples the
right bit with no error, and puts the pair in the middle of that window. The
frame pairs come first, because the checker counts every data bit as wrong
while it is not locked to the frame pair.

1. Set trim mode on the ports to scan (after a board reset it is set) and
   wait for their ``trim_held`` bits in TRIM_STATUS.
2. Switch the transceivers to their test pattern over their own bus.
3. Write TRIM_DWELL. On the bench k = 16 (65,536 words, 0.53 ms a tap).
4. For tap t from 0 to 127: write TRIM_TARGET_ALL with tap t, pair mask
   0x40 (the frame pairs) and the port mask, wait until no move is in
   progress, write TRIM_COUNT with the port mask, wait until the counts are
   no longer busy, and read TRIM_CLEAN. A count that is still busy after
   2 × 2^k port words plus 10 µs has met a port reset or a stopped clock. The
   host then reports the port and leaves it out of the scan.
5. For each frame pair take the longest run of clean taps that contains 54,
   or if none does the longest run nearest 54, the lower of two equal runs.
   Its target is the middle of the run, (first + last) / 2 rounded down. A
   port whose frame pair has no clean tap is reported and left out.
6. Repeat steps 4 and 5 with pair mask 0x3F for the six data pairs, the frame
   pairs staying at their new targets.
7. Check every window against the acceptance rule, and check that TRIM_STATUS
   bits 23:20 (frozen) are 0.
8. Switch the transceivers out of the pattern, wait until no move is in
   progress, and clear trim mode.

A scan of all ports at k = 16 takes about 0.14 s with SPI at 7 MHz. The host
keeps the targets for the next power-up, because the receiver forgets them
at every board reset.

Acceptance rule
---------------

The static budget covers 54 taps only. A trimmed tap is signed off from its
own scan. A clean run from tap f to tap l, centred at c, keeps
s = min(c − f, l − c) clean taps on its shorter side. Converted at the
smallest tap of the budget (20 ps), that is the margin the bench has shown
at its voltage, temperature and wander. The host accepts the pair when that
margin covers what the bench does not contain:

=====================================================  ======================  ==============
Drift not seen on the bench                            Value                   Source
=====================================================  ======================  ==============
Clock insertion over voltage and temperature            0.10 ns                 **assumed**
Phase wander beyond what the scan saw                   0.30 ns                 as the static budget
Delay of c taps over voltage and temperature            10 % of c × 30 ps       **assumed**
=====================================================  ======================  ==============

    s × 0.020 ≥ 0.40 + 0.003 c  (ns), that is s ≥ 20 + 0.15 c taps

The tap range of 20 to 30 ps is the front chapter's **assumed** figure
(Receive timing), because the data-sheet tap was not available. If the data
sheet gives another range, the rule is derived again from the same terms.

For example a run from tap 7 to 93 (c = 50, s = 43) needs 28 taps on its
shorter side and passes, while a run from 29 to 71 (c = 50, s = 21) fails.
A run cut by tap 0 or 127 counts only the taps measured, so a pair whose eye
runs past the end stop is judged on the part inside the range: a run from 0
to 51 (c = 25, s = 25) needs 24 and passes, one from 0 to 45 (c = 22, s = 22)
needs 24 and fails. A pair that fails the rule must not be used. The board's
skew must then be corrected, and the host reports the pair.

The frame pair is judged by the same rule. Its falling bit carries only the
frame pulse, but a frame pair sampled one bit off shows the marker in its
falling bit or in the wrong word in every group, which the checker counts, so
its window is that of both bits.

Register map and SPI
====================

.. include:: spec/registers.rst

Report frames
=============

Reports leave as UDP datagrams over IPv4 in Ethernet II frames at 1 Gb/s on
RGMII transmit. Every byte of the frame, the payload header and the 32-byte
record is laid out in the memory chapter of the specification, which the
testbench's frame model follows. A record is sent within 1 ms of the UE's last
sample of the occasion it reports. The addresses and ports come from the
Ethernet registers and take effect between frames.

Report record, 8 words of 32 bits, most significant byte first:

====  =========================================================================
Word  Contents
====  =========================================================================
0     ``ue[7:0], flags[7:0], occasions[7:0], antenna_lost[7:0]``
1     ``sf_count[15:0], slot[7:0], symbol[7:0]``
2     ``delay[15:0]`` (unsigned Q8.8 taps from the cyclic-shift origin),
      ``doppler[15:0]`` (signed, 1/16 Hz)
3     ``peak_power[15:0]`` (unsigned), ``sequence[15:0]``
4..7  per-antenna phase, antenna 2i in the upper half of word 4+i, unsigned,
      65536 = one turn
====  =========================================================================

Flags: bit 0 warm-up (fewer than four occasions in the sum, or the Doppler
not acquired), bit 1 rebuilt, bit 2 antenna lost in the sum, bit 3 occasion
dropped, bit 4 estimate moved, bit 5 history late, bit 6 Doppler withdrawn
(the first tracked Doppler error after acquisition was over the limit of the
tracking chapter, so the record reports a Doppler of zero and the UE
acquires again from its next near pair), bit 7 reserved.

Where requests meet
===================

The register chapter above gives the outcomes on the host side. These are the
ones inside the receiver that a host can observe.

==========================================  ===================================================
Case                                        Outcome
==========================================  ===================================================
Both aligners at the SDRAM                  One command FIFO in descriptor order. The controller
                                            runs commands strictly in order, and read data
                                            return with a header naming the aligner.
Read and write of one UE's history ring     Occasion k writes entry k mod 8 and reads only
                                            entries k − 1 to k − 4, all written by earlier
                                            commands, so the order is fixed by the FIFO.
Window buffer full                          The occasion is dropped, counted and flagged in its
                                            report, and nothing queued is disturbed. If track
                                            has also stopped taking descriptors long enough
                                            to fill the descriptor path (61 descriptors),
                                            further occasions get no record and are counted
                                            as unreported (comb chapter). A mem reset does
                                            not stop track in this way.
Report queue full                           The newest record is dropped and counted, and the
                                            report-overflow interrupt is raised.
Host rewrites a bank in use                 Refused while the timeline holds a phase, and
                                            counted in TABLE_ERRORS (cause 10). The host
                                            waits for the bank-free bit before it rewrites
                                            a bank.
Bank rewrite written after its switch       Refused and counted as above, because the
                                            ACTIVE_BANK write claims the bank at once. The
                                            bank comes into force with the tables it held.
Table write after a dsp or track reset      No bank reads free from the start of the reset
                                            until one slot (30,720 ctrl cycles) after ctrl
                                            sees dsp and track out of reset. A schedule or
                                            UE write in that time is refused after a track
                                            reset and accepted after a dsp reset, which
                                            leaves no phase loaded.
Host changes calibration in mid-slot        Taken at the next slot boundary, and in force from
                                            the first output sample of the new slot. While the
                                            timeline is stopped it is taken at once.
SPI access during a domain reset            Served by ctrl. A status read of the domain in
                                            reset returns 0xFFFFFFFF with result 1.
SPI access in the first cycle after a       Either the domain's answer or 0xFFFFFFFF with
domain's reset ends                         result 1, never a wrong word.
PLL A unlocked                              ctrl has no clock and SPI does not answer.
                                            ``host_irq_n`` is held low from the mem domain
                                            until PLL A locks again. A frame that the loss
                                            meets writes nothing, and ctrl serves the first
                                            frame that starts after the relock.
mem reset or PLL B unlocked                 ``host_irq_n`` keeps following the interrupt
                                            causes while mem_clk runs. An MDIO command in
                                            flight reads as aborted. MDC keeps its clause 22
                                            high time, and a frame that the PHY has started
                                            is finished after the reset, so the PHY takes
                                            nothing or the whole command as sent.
Interrupt cause set during a clearing       Kept, and returned by the next IRQ_STATUS frame,
IRQ_STATUS frame                            because the frame clears only what it read.
==========================================  ===================================================

Resets in mid-traffic
=====================

A reset of one domain while reports are in flight costs only the occasions
that the domain holds at that moment. Every other report stays bit-exact,
and from a recovery point on every report is bit-exact again, starting from
a cleared state wherever the reset clears UE state. The table gives, per
reset, the reports that may be lost, the flag that a changed report must
carry and the recovery point.

Times are taken at the pins. A soft reset begins at the last rising SCK
edge of the SPI frame that sets its SOFT_RESET bit (the domain's
synchronizer asserts about 0.1 µs later) and ends at the last rising SCK
edge of the frame that clears it. A PLL loss begins when the PLL's LOCK
falls and ends 260 ns (PLL A) or 256 ns (PLL B) after LOCK rises again. The
window end of an occasion is the last sample of its FFT window on the
timeline. Records leave the RGMII pins in occasion order and within 1 ms of
their window end, so a reset can take with it only records that come after
the last one on the pins and whose window ended less than 1 ms earlier.

=================  ==================================  =============  ===========================================
Reset              Reports that may be lost            Changed        Recovery, every later report bit-exact
=================  ==================================  =============  ===========================================
dsp, PLL A loss    records not yet in mem's report     none           first occasion of the frame at which the
                   queue. No occasion is cut from                     restarted timeline takes its phase, at the
                   the reset until the recovery                       latest the second frame pulse after the
                                                                      release. Warm-up, ``sequence`` from 0
track              records not yet on the pins, and    none           first occasion whose window ends 64
                   occasions whose window-buffer                      samples (2.1 µs) or more after the release.
                   entry was allocated before the                     Warm-up, ``sequence`` from 0
                   clear ended (window end before the
                   release)
mem, PLL B loss    records not yet on the pins, and    flag bit 5     first occasion whose window ends 64
                   occasions that track takes while    (history       samples or more after the release. Warm-up,
                   the history link is in reset,       late)          ``sequence`` continues. From it on records
                   which give no record. A frame on                   leave within 1 ms of their window end again
                   the wire is cut and the frame
                   sequence starts again at 0
port p, soft       none                                flag bit 2     none needed: the port's samples are zero
reset or clock                                         and            from the loss to its next frame pulse, as
stop                                                   ``antenna_``   the model places them, and a sum holding a
                                                       ``lost`` bits  lost occasion keeps flag bit 2
                                                       2p, 2p + 1
=================  ==================================  =============  ===========================================

The occasion that track is working on when ``history_gen`` changes
completes with zeros in place of the history words it has not read, and
its report carries flag bit 5. Every UE's state is then cleared, so the
next occasion of every UE starts its warm-up. During a mem reset track does
not wait for mem. Until the link reset ends, about three track cycles after
mem's release, it retires every occasion it takes without a record and without
touching UE state or history, so the window buffer never fills, and the first
occasion it takes after that starts from the cleared state. That occasion can
have a window that ended shortly before the release, because its descriptor
arrives only after the FFT and the comb have passed its window. A track reset instead loses
the occasion. A port reset is seen by the reader within about 0.1 µs, and
every record stays bit-exact when the model zeroes the port's samples from
that point.

Three faults kept the RTL from these rules when the reset found its domain
busy, and each is fixed (design review M2, D13 and D14). The scheduler now
finishes a history write burst that a ``history_gen`` change interrupts, so
the store's discard never takes the next burst. The window-buffer clear of a
dsp reset also resets the history link, so the store does not keep the bursts
of the occasion that track abandoned. The FFT gathers the lost bits of every
sample of a window, so a port lost inside a window flags the occasion.

A port whose clock stops is lost about 17 samples before the stop, because
the reader declares the fault with those samples still in its FIFO and
clears them. The occasions that hold them are flagged as lost.
