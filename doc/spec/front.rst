LVDS ports, timeline and chain correction
=========================================

The front end turns the four transceiver ports into two corrected sample
streams, one per half of the die. Each ``lvds_port`` deframes its port in its
own 122.88 MHz clock and writes the 14-bit port words into an asynchronous
FIFO. On the dsp side the port reader holds the port's frame-pulse word until
the ``timeline`` reaches the port's stored offset and then reads one word per
dsp cycle in step with it, so every sample that leaves a reader is tagged by
the timeline position alone. Two ``chain_correction`` instances (ports 0 and
1 for antennas 0 to 3, ports 2 and 3 for antennas 4 to 7) remove offset and
gain, delay every chain by its stored integer and fractional delay, and pass
the 1,024 window samples of sounding symbols 10 to 13 to the FFT. A tone
correlator inside each instance measures the chains for calibration.

The RTL is ``rtl/port/lvds_port.v``, ``rtl/dsp/timeline.v``,
``rtl/dsp/chain_correction.v``, ``rtl/dsp/front_farrow_coefficients.v``,
``rtl/dsp/tone_correlator.v`` and ``rtl/dsp/front_tone_rom.v``. The ROM and
the unit test vectors are written by ``python3 -m model.front``, and
``model/front.py`` is the bit-exact model of the correction and the tone
correlator.

LVDS port
---------

Port side
^^^^^^^^^

The top level registers each pair in an IDDRX1F and hands ``rise[6:0]`` and
``fall[6:0]`` to the port. The port registers them once more as the port word
``{fall[6], rise[6], rise[5:0], fall[5:0]}``, which is
``{frame_pulse, word0, data[11:0]}`` of doc/formats.rst.

After a FIFO clear the port waits for the first word with its word-0 marker
set and writes from that word on, so the FIFO always starts on word 0 of a
group. From then on it counts words modulo four and raises a sticky port
error when the marker is set anywhere but in word 0 or missing there, when a
frame pulse appears outside word 0, or when the FIFO is full. A port reset
also sets the error. The error stops writing and is cleared only by the next
FIFO clear.

A free-running three-bit divider without reset toggles the activity bit every
four port cycles. Because the divider keeps running while the port is in
reset, the clock-stop detector in dsp never holds the port's reset on its
own.

Receive timing
^^^^^^^^^^^^^^

Every pair runs at 245.76 Mb/s, so a bit lasts 4.069 ns, and the transceiver
centres each bit on a clock edge. At the balls the data are therefore stable
2.035 ns before and after every edge of ``lvds_clk[p]``. The port clock enters
on its ``PCLKT`` ball and reaches the ``IDDRX1F`` cells through a ``DCCA`` and
the primary clock network, while each data pair goes straight from its own
ball into the I/O logic. The clock thus arrives late by the insertion delay of
the network, which moves the sample towards the end of the bit and takes it
out of the hold side. We hold every data and frame pair back by a ``DELAYF``
loaded with 54 taps in ``rtl/top/receiver_top.v`` so that the sample sits near the
middle of the bit again. The port clock has no delay.

The delay is a ``DELAYF`` loaded with 54 taps (``USER_DEFINED``) at
configuration and at every board reset. Nothing else trains or moves it
unless the host trims the port (Capture trim, below), so every other reset
and relock samples the same bit in the same place, and the word alignment of
the port is unchanged by the delay. Over the whole range below the sample
stays between 0.62 ns before and 0.72 ns after the centre of its bit. This
static budget covers the power-up setting of 54 taps only. A trimmed tap is
signed off from its own eye scan by the acceptance rule of the interface
document (Capture trim and power-up).

The budget uses these figures. The clock and data paths are per port, and the
routed ones come from the SDF that nextpnr-ecp5 writes.

==========================================  =================  ======================================
Term                                        Value              Source
==========================================  =================  ======================================
Bit period, half bit                        4.069, 2.035 ns    245.76 Mb/s
Transceiver clock-to-data output skew       ±0.25 ns           **assumed**
Board skew, clock pair to any data pair     ±0.05 ns           **assumed**
Clock duty-cycle error                      ±0.10 ns           **assumed**
Phase wander                                ±0.30 ns           the pin-level testbench (verification
                                                               chapter, Models)
LVDS input buffer, ball to PADDI            0.437 ns           Trellis speed-8 data, clock and data
Clock ball to ``DCCA`` input                0.250 ns           routed SDF
``DCCA`` output to IOLOGIC ``CLK``          0 ns               routed SDF
Primary network insertion to edge IOLOGIC   0.8 to 1.6 ns      **assumed**, see below
Data PADDI to IOLOGIC                       0.050 ns           routed SDF
``DELAYF`` tap                              20 to 30 ps        **assumed** (25 ps nominal)
``IDDRX1F`` setup and hold of DI            0.305, 0.197 ns    Trellis speed-8 data
==========================================  =================  ======================================

The testbench wander moves clock and data together. We count it in full
because the transceiver's clock-to-data relation under wander is not
specified.

nextpnr gives every arc from a ``DCCA`` output zero delay, and the Trellis
timing data hold nothing for the global network, so the insertion delay is our
own figure. We set it from the zero-hold input delay of the packer
(``SCLK_ZEROHOLD``, 59 taps, see below), which is meant to cancel the clock
path minus the data path plus the register hold for a pin on a primary clock.
At 20 to 30 ps a tap that is 1.2 to 1.8 ns, so 0.8 to 1.4 ns of network after
the 0.2 ns of the SDF and a hold of 0.2 ns. We widen the top to 1.6 ns.

Three figures would replace our own: the generic DDRX1 centred receive
setup and hold with the clock on a PCLK pin, from "ECP5 and ECP5-5G Family
Data Sheet", section External Switching Characteristics, the input delay tap
from the same section, and the tap range and control of the cell from the
DELAYF and DELAYG description of "ECP5 and ECP5-5G High-Speed I/O
Interface". None of the three was available to us in a form we could read
and cite, so every figure marked **assumed** above stays so. In its timing
analysis of a receive centred interface the technical note gives an example
for another interface only (GDDRX2_RX.ECLK.Centered, 0.320 ns setup and hold
at 400 MHz) and refers to the data sheet for the figures. A secondary source
quotes 0.52 ns setup and hold from the data sheet for our interface
(GDDRX1_RX.SCLK.Centered). We have not read it in the data sheet, so it
does not enter the budget. If it holds, the data window at the balls
(2.035 − 0.70 = 1.335 ns on either side of the edge) covers it by 0.815 ns,
but only with the delay that the vendor's tools choose for that interface,
not with our 54 taps.

With s the clock path minus the data path at the ``IDDRX1F`` and U = 0.25 +
0.05 + 0.10 + 0.30 = 0.70 ns the sum of the uncertainties, the margins of a
pair are

    setup = 2.035 + s_min − 0.305 − U
    hold  = 2.035 − s_max − 0.197 − U

Without the delay s runs from 0.250 + 0.8 − 0.050 = 1.0 ns to 1.8 ns, and
hold is short by up to 0.66 ns. With n taps s falls by 0.020 n to 0.030 n, so
setup = 2.029 − 0.030 n and hold = 0.020 n − 0.663, which balance at n = 54.

======  ============  ============  ============  ============
Port    Setup before  Hold before   Setup, 54     Hold, 54
======  ============  ============  ============  ============
0       2.030 ns      −0.662 ns     0.410 ns      0.418 ns
1       2.030 ns      −0.662 ns     0.410 ns      0.418 ns
2       2.030 ns      −0.662 ns     0.410 ns      0.418 ns
3       2.030 ns      −0.662 ns     0.410 ns      0.418 ns
======  ============  ============  ============  ============

The ports agree because nextpnr writes fixed figures for the pad arcs and the
global network, so the per-port terms in the SDF do not differ. The figures
before the fix are from the whole-design routing of seed 4. Those after it are
from ``tests/unit/pins/capture_top.v`` (the 28 capture cells under the
receiver's port names, each pair through a ``DELAYF`` whose ``LOADN``,
``MOVE`` and ``DIRECTION`` come from registers) placed and routed on
``constraints/receiver.lpf`` by ``tests/unit/pins/run.sh``. nextpnr packs
every ``DELAYF`` into the ``IDDRX1F``'s IOLOGIC with ``DEL_VALUE`` 54 and
routes the three controls and ``CFLAG`` to it, and ecppack accepts the
result. The same top with a ``DELAYG`` on every pair routes to the same
margins, so the trim cell changes no arc of the budget. ``pnr.sh`` runs
``scripts/lvds_budget.py`` on every seed of the whole design as well, and
all four seeds of runs/2026-12-23-pnr-fraction give the margins of the
table.

The packer of nextpnr-ecp5 turns a named ``DEL_MODE`` of a ``DELAYG`` into a
fixed tap count. For an input on a primary clock it writes 59 taps for
``SCLK_ZEROHOLD``, 50 for ``SCLK_ALIGNED`` and 39 for ``SCLK_CENTERED``. The
counts are in the ``DEL_MODE`` table of the I/O logic packing of
nextpnr-ecp5 0.11.1, and a packed netlist with one ``DELAYG`` in each mode
carries exactly these ``DEL_VALUE`` figures. The packer gives no basis for
them, and the Trellis database holds only the seven-bit ``DEL_VALUE`` field of
each I/O logic tile and no timing for the delay cell. They are therefore tool
settings, not characterized figures.

Our port is a centred interface on the primary clock, so ``SCLK_CENTERED`` is
the mode meant for it. The 54 taps we use are 15 more than that mode and 5
fewer than ``SCLK_ZEROHOLD``. At 20 to 30 ps a tap the 15 taps hold the data
back by another 0.30 to 0.45 ns, which moves the sample towards the start of
the bit and trades setup margin for hold margin. With the clock and data
paths of the capture routing above and every pair set to each count, the
budget gives the following worst margins, and a whole-design routing of
seed 3 gives the same.

========================  ====  ========  ========
Delay                     Taps  Setup     Hold
========================  ====  ========  ========
``SCLK_CENTERED``         39    0.860 ns  0.118 ns
``USER_DEFINED`` (built)  54    0.410 ns  0.418 ns
``SCLK_ZEROHOLD``         59    0.260 ns  0.518 ns
========================  ====  ========  ========

Which row to trust depends on the insertion delay, which is not measured. If
we read ``SCLK_CENTERED`` as the count that puts the sample midway between
the ``IDDRX1F`` setup and hold, it implies a clock path 39 × 25 ps +
(0.305 − 0.197)/2 ≈ 1.03 ns longer than the data path, which is about 0.83 ns
of network. ``SCLK_ZEROHOLD`` read as zero hold at the ball implies
59 × 25 ps − 0.197 ≈ 1.28 ns, or about 1.08 ns of network. The two modes
disagree by about 0.25 ns, and both lie inside the 0.8 to 1.6 ns that the
budget carries. The 54-tap margins hold over that whole range, so they are
the figures for the board. The 39-tap row is better only if the insertion is
known to stay near 0.8 ns, because at the top of the range it leaves 0.118 ns
of hold. Every row rests on the assumed tap and insertion figures and must be
recomputed once the data-sheet figures are recorded.

``scripts/lvds_budget.py`` reads the SDF and the routed JSON of a design and
prints these margins for every pair, with the tap count it finds in each
IOLOGIC, and then one line for each of the two modes::

   python3 scripts/lvds_budget.py build/pnr/seed4/routed.sdf build/pnr/seed4/routed.json

The tap count is the IOLOGIC's ``DEL_VALUE``, which is the power-up tap of a
``DELAYF`` and the fixed tap of a ``DELAYG``. The script names the cell of
each port (a ``DELAYF`` when any of ``LOADN``, ``MOVE`` and ``DIRECTION``
reaches the IOLOGIC from the fabric) and says in its output that the margins
hold for the power-up tap only. A tap moved by the trim is never seen in a
routed design.

It fails on an unparsed SDF line, an SDF that is cut short, a missing arc or
cell, a routed JSON that does not match the SDF, an I/O logic cell that is
not an ``IDDRX1F``, a missing Trellis database and a negative margin at the
routed tap count. The mode lines are for comparison and do not decide the
result. The SDF reader is ``scripts/sdf_timing.py``, shared with the hold and
crossing checks. We saw the script fail on seed 4 as routed without the delay
(hold −0.662 ns on all 28 pairs). ``tests/unit/pins/run.sh`` runs it on the
capture routing and on planted faults there, each of which must fail:

=======================  ==================================================  ==================================================
Planted fault            Change                                              First error
=======================  ==================================================  ==================================================
``budget_no_arc``        SDF: no PADDI arc of ``lvds_data[9]``               missing arc
``budget_corrupted``     SDF: a letter in one figure                         unparsed line
``budget_cut_line``      SDF: cut in the middle of a line                    unparsed line
``budget_cut_end``       SDF: last three lines removed                       file ends inside an open block (truncated)
``budget_other_design``  routed JSON of the ``DELAYG`` capture top           a netlist cell that is not in the SDF
``budget_no_database``   ``--timing`` on an empty folder                     Trellis cell timing not found
``budget_not_iddr``      routed JSON: ``lvds_data[5]`` IOLOGIC as IREG_OREG  is not an IDDRX1F
``budget_no_taps``       routed JSON: ``lvds_frame[2]`` at 0 taps            negative margin, hold −0.662 ns
=======================  ==================================================  ==================================================

``scripts/check_pins.py`` checks in every synthesized netlist that each data
and frame pair passes through one ``DELAYF`` of 54 taps (``USER_DEFINED``)
into one ``IDDRX1F``, with ``LOADN``, ``MOVE`` and ``DIRECTION`` each driven
by logic, not tied to a constant or left floating, and that no port clock
passes a ``DELAYF`` or a ``DELAYG``. It passes on the synthesized
``receiver_top`` with the trim and rejects all 28 pairs of the release 2.0
netlist, whose pairs pass a ``DELAYG``. The pin and bank plan lists its
planted faults. The delay models of ``tests/sim/ecp5_models.v`` delay by
25 ps a tap, and the ``IDDRX1F`` model sees the port clock 1.2 ns late and
takes a random bit for a data edge inside its setup or hold time plus the
0.70 ns of uncertainties. At 54 taps the sample there sits about 0.15 ns
before the centre of each bit, and a pair is clean from tap 3 to tap 89.
The other external interfaces are budgeted in the external interface timing
document.

Capture trim
^^^^^^^^^^^^

Each pair's delay is a ``DELAYF``, so the board team can move it on the
bench. Configuration loads 54 taps (``DEL_VALUE``), and so does every board
reset, because ctrl holds ``LOADN`` low while ``ctrl_rst`` is asserted. No
other reset or relock touches a delay line, so the power-up sampling is the
one of the static budget above and a trimmed tap survives every soft reset,
port loss and PLL relock. The pairs of port p are numbered j = 0 to 5 for
``lvds_data[6p + j]`` and j = 6 for ``lvds_frame[p]``, as in ``rise`` and
``fall``.

The behaviour of the delay cell is **assumed**, because its description in
"ECP5 and ECP5-5G High-Speed I/O Interface" (DELAYF) was not available to
check: 128 taps (0 to 127), ``LOADN`` low loads
``DEL_VALUE``, one tap per ``MOVE`` pulse in the direction that
``DIRECTION`` gives (0 adds a tap, 1 removes one), and ``CFLAG`` high when
the count sits at its end in the direction of the last move, with no move
past it.

A move shifts the sample by one tap inside the bit. As long as the sample
stays inside the same bit, the port word and therefore the port's sample
alignment and its stored calibration are unchanged. A trim that leaves the
eye is caught by the pattern checker below before the port can carry
antenna samples again.

**Trim mode.** The host asks for trim mode per port in TRIM_CONTROL, and the
board reset asks for it on every port. The trim mode in force is the host's
bit, or a move that began under it and has not finished, or a frozen stepper
(below). While it is in force the port's reader is held in CLEAR_REQUEST,
which holds the FIFO clear and the port lost, exactly like a stopped port,
but counts no fault. The level reaches the reader through a ``cdc_sync``
whose reset value is 1, and the reader returns ``trim_held`` (in trim mode
and in CLEAR_REQUEST) through another. ``trim_held`` is low while dsp is in
reset, because a reader in reset cannot confirm anything. When trim mode
ends the reader leaves CLEAR_REQUEST as after a fault, seeks the next
frame-pulse word and rejoins at its stored offset.

**Stepper.** Each port has a stepper in ctrl that moves the port's pairs one
tap at a time towards their targets (TRIM_TARGET). A move begins only while
the host's trim bit of the port is set, and once begun it goes on until
every pair of the port sits at its target, even if the host clears the bit
meanwhile, so a port never leaves trim mode with a pair between two taps. A
target written while the bit is clear waits until the host sets it. Each
step needs ``trim_held``, so no pair moves while the port can still deliver
samples. The stepper trusts ``trim_held`` only once trim mode has been in
force for 15 ctrl cycles, longer than the round trip through both
synchronizers, so an acknowledge left over from an earlier trim period
cannot start a step. A port that stops acknowledging (a dsp reset) stops
the move between steps. A step moves every pair of the port whose tap differs from
its target, each by one tap towards it. The pairs and their directions are
taken in the step's first cycle, so a target written during a step counts
from the next one. A step takes eight ctrl cycles:

=====  =====================================================================
Cycle  Action
=====  =====================================================================
0      pairs and directions taken, ``DIRECTION`` set for each moving pair
2      ``MOVE`` raised on the moving pairs
4      ``MOVE`` lowered
7      TRIM_TAP updated and ``CFLAG`` of the moved pairs sampled
=====  =====================================================================

``DIRECTION`` is steady for two cycles on either side of both ``MOVE``
edges, so the step works whichever edge the delay cell acts on. A full move
from 0 to 127 takes 127 steps of 130.2 ns, 16.5 µs.

TRIM_END_STOP keeps, for every pair, its ``CFLAG`` after the last step that
moved it. TRIM_TAP counts the steps, so it reaches 0 or 127 exactly when
``CFLAG`` rises. If ``CFLAG`` is high after a step that left TRIM_TAP between
1 and 126, the delay line and our count disagree. The stepper then sets the
port's mismatch bit in TRIM_STATUS and freezes: it moves none of the port's
pairs again, and the port stays in trim mode, until a board reset reloads
both. A count at 127 with the line still at 126 reads ``CFLAG`` low and is
not caught.

**Test pattern.** While it is trimmed a port must carry the transceiver's
test pattern, which the host switches on over the transceiver's own control
bus. The pattern that we assume (**assumed**, to be checked against the
transceiver's data sheet) keeps the frame pair as in normal operation, a
word-0 marker in every group and the frame pulse once a frame, and sends a
fixed bit sequence on each data pair. In time order over the eight bits of a
group (rising then falling bit of word 0, then word 1, and so on) data pair j
carries S rotated left by j, with S = 1110 1000. A pair sampled one bit early
or late then mismatches in half of its bits. The words of a group are

====  =========  =========================================
Word  Pattern    Rising bits [11:6], falling bits [5:0]
====  =========  =========================================
0     0x5CB      bits 0 and 1 of each rotation
1     0x162      bits 2 and 3
2     0xC78      bits 4 and 5
3     0x72E      bits 6 and 7
====  =========  =========================================

**Pattern checker.** A checker in each port compares every port word with the
pattern. It keeps its own word count, locked to the frame pair and apart
from the deframer, so it runs whether or not the port is in trim mode. It
locks on a word with the marker set and then expects the marker in word 0
only, and the frame pulse only in word 0 and only 307,200 groups after the
previous one (the first pulse after locking, which may be in the word that
locks, is taken as it comes), and a
word 0 without a pulse where one is due breaks it too. A word
that breaks this is an error word and drops the lock, and every word while
unlocked is an error word, except the word that locks. An error word counts
one error for the frame pair and two for every data pair. In any other word
each data pair counts its mismatching bits, zero to two. A frame pair sampled
one bit early or late therefore counts in every group, because the marker
then shows in its falling bit or in the wrong word.

The host starts a count on one or more ports through TRIM_COUNT. ctrl sends
the port a start word with a tag (1 to 3, the next after the port's last)
and k from TRIM_DWELL, through a ``cdc_handshake``. The port clears its seven
counters, counts over the next 2^k port words (k above 24 counts as 24) and
returns the seven results with the tag through another ``cdc_handshake``.
ctrl keeps a result only if its tag is the one it is waiting for, and holds
it in TRIM_ERRORS until the next count of that port starts. Starting a count
clears the port's results and its TRIM_CLEAN bits at once. The counters are
16 bits and stop at 0xFFFF. TRIM_CLEAN has one bit a pair, set when the
pair's last completed count was zero.

A port reset clears the checker, its counters and any count in progress, and
sets ``pattern_hold``. The start word is kept by ctrl's side of its
handshake, so after a port reset the port either takes it again and returns
a full count made after the reset, or the count stays busy until the host
starts it again, depending on where the reset fell. A stopped port clock
leaves the count busy. A result sent before a port reset can never be taken
for a later count, because its tag is no longer awaited, and a word cleared
by the reset carries tag 0, which is never awaited.

**Pattern hold.** The checker also guards against pattern words entering as
antenna samples. A group of four locked words whose 48 data bits have at
most four mismatches is a pattern group. Eight pattern groups in a row set
``pattern_hold``, and only eight locked groups in a row that are not pattern
groups clear it. A port reset also sets it, so after a port reset the port
waits at least eight clean groups (260 ns) before it can rejoin. A loss of
lock restarts both runs but leaves the hold as it was. A port that loses its
lock while it carries samples is therefore caught by the reader with the
fault's own cause (a misplaced frame pulse still reads cause 4), and one that
loses it while it carries the pattern stays held. Random samples come within four bits of the pattern with a
probability of 7 × 10⁻¹⁰ a group, and a received signal has noise in its low
bits, so antenna samples do not hold a port. A noise-free constant signal
within four bits of the pattern words would, and is not expected.
``pattern_hold`` reaches the reader through a ``cdc_sync`` with reset value 1
and holds the port lost exactly as trim mode does, so a host that clears
trim mode before switching the transceiver out of its pattern does not let
pattern words through as samples.

========================  ====  =====  ==========================================================
Port of ``lvds_port``     Bits  Dir    Function
========================  ====  =====  ==========================================================
``ctrl_clk``              1     in     ctrl clock, for the trim ports below
``ctrl_rst``              1     in     ctrl reset (board reset only)
``trim_mode``             1     in     trim mode in force (ctrl), through ``cdc_sync`` to dsp
``trim_held``             1     out    reader held in CLEAR_REQUEST by trim mode (dsp)
``count_start``           1     in     start a count (ctrl), a one-cycle request
``count_command``         7     in     tag in bits 6..5, k in bits 4..0 (ctrl)
``count_valid``           1     out    a result arrives (ctrl, one cycle)
``count_result``          114   out    tag in bits 113..112, pair j in bits 16j+15..16j (ctrl)
``pattern_hold``          1     out    the port carries the test pattern (port clock)
========================  ====  =====  ==========================================================

The steppers and the trim registers are ``ctrl_trim`` in ctrl
(``rtl/ctrl/ctrl_trim.v``), and the delay lines are in
``rtl/top/receiver_top.v``. ``ctrl_unit`` hands ``ctrl_trim`` every register
access to 0x0060 to 0x00DF and returns its read value.

===================  ====  =====  ============================================================
Port of ctrl_trim    Bits  Dir    Function
===================  ====  =====  ============================================================
``clk``, ``rst``     1     in     ctrl clock and ``ctrl_rst`` (board reset only)
``address``          15    in     register address of the SPI frame (``header_address``)
``write``            1     in     one-cycle write strobe, with ``write_data``
``write_data``       32    in
``selected``         1     out    ``address`` lies in 0x0060 to 0x00DF
``read_value``       32    out    value of the addressed register, combinational
``trim_mode``        4     out    trim mode in force per port
``trim_held``        4     in     from each reader (dsp), synchronized here
``pattern_hold``     4     in     from each port (port clock), synchronized here
``count_start``      4     out    one-cycle start per port
``count_command``    28    out    start word of port p in bits 7p+6..7p
``count_valid``      4     in     from each port's result handshake (ctrl)
``count_result``     456   in     port p in bits 114p+113..114p
``delay_loadn``      1     out    low during ``rst``, to every ``LOADN``
``delay_move``       28    out    ``MOVE`` of pair 7p + j
``delay_direction``  28    out    ``DIRECTION`` of pair 7p + j
``delay_flag``       28    in     ``CFLAG`` of pair 7p + j, asynchronous
===================  ====  =====  ============================================================

``MOVE``, ``DIRECTION`` and ``LOADN`` are asynchronous controls of the delay
cells, driven straight from ctrl registers. They change only while the port
is held lost (and ``LOADN`` only at a board reset), so where inside a port
clock cycle a move lands does not matter. ``CFLAG`` passes a ``cdc_sync``
into ctrl. The crossings are listed in doc/clocks_and_resets.rst.

Crossing
^^^^^^^^

The FIFO is ``async_fifo`` with 14-bit words and 256 entries (one EBR). Three
levels go to dsp through ``cdc_sync``: the clear acknowledge, the port error
and the activity bit. One level goes to the port, the clear request.

The FIFO is cleared by a four-phase handshake, because ``async_fifo`` needs
both pointers reset together. The reader raises ``clear_req`` and holds its
read side in reset. The port holds its write side in reset while it sees the
request, clears its error, and raises the acknowledge two cycles later. The
reader then drops the request and waits for the acknowledge to fall, which
the port does in the cycle it releases its write side. The read side stays in
reset across the whole write-side release, so both pointers start from zero
together. ``clear_req`` is set by a dsp reset, so a port never writes into a
FIFO whose reader is in reset. A port in reset cannot acknowledge, so its
reader does not read again until the port has left reset.

Reader
^^^^^^

The reader is a five-state machine in dsp.

===============  ================================================================
State            Action
===============  ================================================================
CLEAR_REQUEST    request raised, read side in reset, output lost
CLEAR_DROP       request dropped, waits for the acknowledge to fall
SEEK             reads and drops words until a frame-pulse word is at the head
HOLD             holds the frame-pulse word, asks for a timeline start if none runs
RUN              reads one word per cycle, checks every word and the fill
===============  ================================================================

The EBR output is registered once more before any decision, so the read path
is a two-word pipeline (the RAM output register and the word register). In
HOLD the frame-pulse word has been moved to the assembly register, word 1
sits in the word register and word 2 in the RAM output. The port is released
by its first RUN read at frame sample ``port_offset − 1`` (modulo the frame),
phase 1, and from then on the word register holds word p of the next sample
in phase p. The four words are assembled in phase 3 and the sample leaves in
the next phase-0 cycle, so the frame-pulse sample is presented with
``tl_frame_sample == port_offset``.

==================  ====  =====  ===================================================
Port                Bits  Dir    Function
==================  ====  =====  ===================================================
``port_clk``        1     in     port clock, 122.88 MHz
``port_rst``        1     in     port reset (soft reset or clock loss), from ``reset_sync``
``rise``            7     in     IDDRX1F rising-edge bits, pair 6 is the frame pair
``fall``            7     in     IDDRX1F falling-edge bits of the same word
``dsp_clk``         1     in     dsp clock
``dsp_rst``         1     in     dsp reset
``port_offset``     8     in     signed release offset in samples
``tl_run``          1     in     from ``timeline``
``tl_phase``        2     in     from ``timeline``
``tl_frame_sample`` 19    in     from ``timeline``
``start_request``   1     out    this port holds a frame-pulse word and no timeline runs
``sample_valid``    1     out    one cycle per sample, in phase 0
``ant0_i`` ...      4×12  out    ``ant0_i``, ``ant0_q``, ``ant1_i``, ``ant1_q`` of the sample
``lost``            1     out    port lost, the sample is zero
``clock_stopped``   1     out    no activity toggle for 15 dsp cycles (for the port reset)
``fault``           1     out    a fault was seen in the previous cycle
``fault_cause``     3     out    cause of the last fault, table below
==================  ====  =====  ===================================================

Parameters are ``RELEASE_LATENCY`` (16, at most 30 for the 8-bit hold
timer), ``FRAME_SAMPLES`` (307,200) and ``ADDR_WIDTH`` (8, a 256-word FIFO).

Timeline
--------

The timeline counts dsp cycles within a sample (``tl_phase``), samples within
the slot and the radio frame, and slots within the 60-slot superframe. It is
idle after a dsp reset. The first reader that holds a frame-pulse word raises
``start_request``. The timeline registers the requests and starts a cycle
later from the lowest requesting port, loaded so that this port's release
read comes ``RELEASE_LATENCY`` samples later. The start position of every
port is kept in registers that follow ``port_offset``, so the start only
selects one of them:

    start position = port_offset − 1 − RELEASE_LATENCY, phase 1

For an 8-bit offset the start position lies between −145 and 110, so it is
either in slot 0 or, taken modulo the frame, in slot 19. For example, with
``port_offset`` = −40 the timeline starts at frame sample 307,143 (slot 19,
sample 15,303), the release read comes 16 samples later at 307,159, and the
frame-pulse sample leaves at 307,160, which is −40 modulo the frame.

Each start increments ``tl_gen``. The generation is cleared only by
``board_rst``, so a later unit can tell a restarted timeline from a running
one. A start also clears ``tl_sf_valid`` and any pending superframe load.

``sf_phase_load`` stores ``sf_phase``. At the next frame boundary of a
running timeline the slot counter is loaded with ``sf_phase × 20`` and
``tl_sf_valid`` is set. Until then ``tl_slot`` counts within an arbitrary
superframe and is not trusted. The load takes the place of the slot step at
that boundary, so a load at the end of slot 59 leaves ``tl_sf_count``
unstepped. A load into a timeline that already holds a phase must therefore
name the frame that comes next, and that frame must be frame 1 or 2.
Otherwise records repeat the (sf_count, slot) of an earlier frame. The phase
is changed only by a dsp reset and a new load. A load issued before the
timeline has started
is dropped, so the host loads the phase after it has seen the new
generation. ``tl_sf_count`` counts superframes from the start. ``tl_bank``
takes ``active_bank`` at every slot boundary and at the start, and
``slot_start`` is high in the phase-0 cycle of sample 0 of every slot.

==================  ====  =====  ===================================================
Port                Bits  Dir    Function
==================  ====  =====  ===================================================
``clk``, ``rst``    1     in     dsp clock and reset
``board_rst``       1     in     board reset in dsp, the only clear of ``tl_gen``
``start_request``   4     in     one per port
``port_offset``     32    in     the four offsets, port p in ``[8p+7:8p]``
``active_bank``     1     in     bank for the next slot
``sf_phase``        2     in     radio frame number modulo 3
``sf_phase_load``   1     in     pulse, load at the next frame boundary
``tl_*``                  out    the timeline signals of doc/formats.rst
``slot_start``      1     out    phase 0 of sample 0 of a slot
==================  ====  =====  ===================================================

Parameters ``SLOT_SAMPLES`` (15,360) and ``SLOTS_PER_FRAME`` (20) set the
frame. The unit tests use 160 and 4, a 640-sample frame.

Sample alignment
----------------

Every decision is made on the timeline count and never on arrival cycles.
The frame-pulse sample of port p always leaves the reader at frame sample
``port_offset[p]``, and every later sample follows at one sample per four
cycles, so the sample that the transceiver marks as the frame start sits at
the same timeline position after every dsp reset, port reset or relock,
whichever port started the timeline. The chain correction adds the same
fixed latency to every chain, and the stored integer and fractional delays
then place each chain on the common grid.

Ports whose frame pulse reaches the FIFO head at most ``RELEASE_LATENCY``
samples after that of the first port (both counted after their offsets) meet
their release. A port that is later misses it and is kept out with cause 7
at every frame pulse until the offsets are corrected. The first port after
the offsets need not be the one that starts the timeline, which is the first
in time. This follows the multi-channel synchronization of "Study on Key
Techniques in Sampling for Wide-Band Signal", section 2, where all channels
start from a common trigger and a preset per-channel offset cancels fixed
delay differences. Here the frame pulse is the trigger and ``port_offset``
the preset.

The starting port holds its frame-pulse word for 4 × RELEASE_LATENCY = 64
cycles. A port that is e samples ahead of the starting port after the
offsets holds for 4 × (RELEASE_LATENCY + e) cycles. Under the rule above the
starting port is itself at most RELEASE_LATENCY samples behind the first
port, so e is at most RELEASE_LATENCY, and a port that meets its release
holds for at most 8 × RELEASE_LATENCY = 128 cycles. For example, with
PORT_OFFSET 0x88888080 and ports 0 and 1 eight samples behind ports 2 and 3
after the offsets, port 0 still comes first in time and starts the timeline.
Ports 2 and 3 then hold for 96 cycles, and their frame-pulse samples leave
at −120.

A timer faults a port (cause 7) that has held for
4 × (2 × RELEASE_LATENCY + 2) = 136 cycles without release. The two extra
samples leave room for the clock phases of the ports. A port more than about
18 samples ahead of the starting port is therefore kept out at every frame
pulse, like a late one. The fill at release is four words above the hold in
cycles. In the unit test the starting port has 68 words and a port 16
samples ahead has 132, so no port holds more than 140 words before the timer
ends its hold. This sets the 256-word FIFO, which still fits one EBR. A port
must also have at least two words in the FIFO at release.

Fill budget
^^^^^^^^^^^

The transceivers are clocked from the 30.72 MHz board reference, so a port
clock has the frequency of ``dsp_clk`` and only its phase wanders. Once
released, the reader reads one word per cycle and the port writes one, so
the fill seen by the reader only changes when the port clock edge moves
across the dsp edge at which the write pointer is synchronized. With a port
edge at phase φ after the dsp edge the synchronized write count is an integer
that steps by one as φ crosses zero. The sampling uncertainty of the first
synchronizer flop (its metastable window, well under 1 ns) widens that step
but cannot skip a count. Therefore, as long as

    peak-to-peak phase wander + synchronizer uncertainty < one port clock period (8.14 ns),

the reader sees at most two adjacent fill values, F and F + 1. The fill is
captured three cycles after release (it is one of those two values), and every
later fill must stay within one word of it. A difference of two words or more
is a fault.

For example, a port released with F = 68 may read 68 or 69. A clock that misses
four cycles (one whole group) leaves 64 or 65 and is caught, although no
marker is out of place. A clock that runs 0.1 % fast adds a word every 1,000
cycles and is caught after one to two words of drift. The testbench applies a
3 ns peak-to-peak triangular wander to every port clock, which the check
must tolerate.

Loss and rejoin
---------------

A port is lost at once on any of these faults:

=====  ==========  ============================================================
Cause  Name        Condition
=====  ==========  ============================================================
1      fill        fill two words or more away from the fill captured at release
2      empty       a RUN read found the FIFO empty
3      marker      a word-0 marker out of place in the read stream (SEEK or RUN)
4      pulse       a frame-pulse word anywhere but at the release position
5      port        port-side error (marker, frame pulse outside word 0, FIFO full, port reset)
6      clock       no activity toggle for 15 dsp cycles
7      release     not ready at the release point, hold timer expired or fill below 2
=====  ==========  ============================================================

The output stage sees a fault in the cycle it is found, so the sample being
assembled is already replaced by zeros. It takes the sample in the phase-3
cycle of RUN, where only the clock, port-error, marker, pulse, empty and
fill causes can hold, so it decodes those alone and the release compare
stays off its path. A simulation check requires that shorter term to equal
the full fault condition in every such cycle. The state machine acts a cycle later:
it clears the FIFO by the handshake and seeks the next frame-pulse word. A
lost port presents zeros with ``lost`` set. It rejoins at its stored release
position, frame sample ``port_offset[p]`` modulo the frame, on its next frame
pulse. For a negative offset that position lies inside the window of symbol
13 of slot 19, and the occasions of that symbol carry the port's lost bits.
In the unit test every disturbance of 1, 3, 4 and
40 missing cycles was flagged 9 dsp cycles after the clock edit, and no wrong
sample left a reader unflagged.

Only the corrupted port is affected. The other ports and the timeline run on.

Resets
------

A port reset alone (``port_rst``, from its soft-reset bit or from
``clock_stopped`` through a ``reset_sync`` in the top level) clears the port
side and sets its error. The reader faults with cause 5 within a few cycles,
requests a clear, and the handshake completes only after the port leaves
reset. The port then rejoins at its next frame pulse. The timeline and the
other ports are not touched.

A dsp reset alone stops the timeline (``tl_run``, ``tl_sf_valid`` and the
counters are cleared, ``tl_gen`` is kept), puts every reader into
CLEAR_REQUEST and clears the correction pipeline and the tone correlator
(``tone_done`` falls and the results are lost). The port sides hold their
FIFOs cleared for as long as the request stands. The dsp reset is released
without waiting for any port. Each reader then completes its own handshake,
and a port whose clock is stopped simply stays in CLEAR_REQUEST and lost. The
first frame-pulse word of a running port starts the timeline with the next
generation, and the host must load the superframe phase again. The
correction delay lines are not cleared and their write index restarts, so
outputs up to ``int_delay`` + 3 samples after the reset read stale taps.
They are refilled long before the first window of symbol 10 (sample 11,048
of the slot).

The board reset is the only reset of ``tl_gen``.

Chain correction
----------------

Datapath
^^^^^^^^

When both readers present a sample (phase 0) the four antennas are captured.
The next four cycles process antennas 0 to 3 of the half in turn, one per
cycle, and the output stream carries the same order.

1. Offset and gain. With the 12-bit port sample x, the 12-bit signed offset o
   and the unsigned Q2.14 gain g, each of I and Q becomes
   ``r = sat16((g·(x − o) + 512) >> 10)``, which is sat16(round(g·(x − o)·16)).
   A lost antenna gives r = 0.
2. Integer delay. r is written into a 32-deep line per chain (one EBR holds
   the four chains, 32-bit words). The line is read at d + 1 samples back, d
   being ``chain_int_delay`` (0 to 15), so a read never meets the word written
   in the same cycle.
3. Farrow taps. A 13-stage register chain after the EBR gives, on the
   interleaved stream, four successive samples a (newest), b, c and d of the
   same chain.
4. Coefficients (four register stages, ``front_farrow_coefficients``). With
   h = b − c, e = a − 2b + c and f = d − a,
   ``c3 = f + 3h``, ``c2 = 3e`` and ``n1 = f + 9h + 3e``, where n1 is −c1.
   These are six times the cubic Lagrange coefficients around b.
5. Horner in μ, with μ = ``chain_mu`` (unsigned Q0.16) and
   σ = (87381·μ + 32768) >> 16, which is 4μ/3 in Q0.16:

   * ``u2 = (c2 + ((c3 >> 2)·μ >> 14) + 4) >> 3``
   * ``u1 = (((u2·μ) >> 13) − n1 + 4) >> 3``
   * ``y = sat16(b + (((u1·σ) >> 15) + 1) >> 1)``

   All shifts are arithmetic. u2 and u1 are the Horner sums scaled by 1/8, so
   that every multiplier operand fits 18 bits. For any 16-bit taps
   |u2| ≤ 49,151 and |u1| ≤ 55,295, so they are never saturated. The result
   is b + μ·(c1 + μ·(c2 + μ·c3)) for a fraction μ/65536 of a sample towards
   c, within 2.1 LSB of the exact interpolation (against 16 LSB per input
   LSB).

The output for timeline position n is taken when sample n + 2 has entered,
so its taps are positions n + 1 to n − 2 of the delayed chain and b is
position n. The stream sample at position n is therefore the corrected input
interpolated at ``n − int_delay − mu/65536`` with no extra delay, and delays
of zero give ``y(n) = r(n)``. The Farrow method follows "Multi-channel Parallel
Signal Acquisition and 10G High-speed Transmission System", section 3.

The first output word of a window (antenna 0) leaves 21 dsp cycles after the
readers present sample n + 2, that is 29 cycles after sample n itself. The
latency is the same for every chain and every reset, which the unit test
checks. Throughput is one antenna sample per cycle, four antennas per sample.

Sample stream
^^^^^^^^^^^^^

``valid`` is high for the four words of every sample whose position lies in
the window of symbol 10 to 13 (slot samples ``1096·s + 88`` to
``1096·s + 1111``), and ``first`` marks antenna 0 of the first sample of each
window. ``tag`` is loaded when the window's first sample is captured and held
until the next window, with the fields of doc/formats.rst. Its ``lost`` bits
are those of that first sample.

A port can be lost in the middle of a window, after the tag has gone out.
For this case the unit also presents ``sample_lost[3:0]``, the lost bits of
the sample in each valid word, which is an addition to the sample stream of
doc/formats.rst. A consumer that ORs it over a symbol gets the complete
lost set of that symbol.

==================  ====  =====  ===================================================
Port                Bits  Dir    Function
==================  ====  =====  ===================================================
``clk``, ``rst``    1     in     dsp clock and reset
``tl_sample`` ...         in     ``tl_sample``, ``tl_slot``, ``tl_sf_count``, ``tl_gen``, ``tl_sf_valid``, ``tl_bank``
``port0_*``               in     reader 2h: ``valid``, four 12-bit fields, ``lost``
``port1_*``               in     reader 2h+1: four 12-bit fields, ``lost``
``chain_gain``      64    in     gain of antennas 4h..4h+3, antenna a in ``[16a+15:16a]``
``chain_offset_i``  48    in     12 bits per antenna
``chain_offset_q``  48    in     12 bits per antenna
``chain_int_delay`` 16    in     4 bits per antenna
``chain_mu``        64    in     16 bits per antenna
``tone_*``                in     ``tone_enable``, ``tone_step``, ``tone_length_log2``, ``tone_rd_addr``
``tone_rd_data``    32    out    result word, one cycle after ``tone_rd_addr``
``tone_done``       1     out    results complete, until ``tone_enable`` falls
``valid``           1     out    window word
``first``           1     out    antenna 0 of the first window sample
``re``, ``im``      16    out    corrected I and Q
``tag``             36    out    held from ``first`` to the next ``first``
``sample_lost``     4     out    lost bits of the sample of this word
==================  ====  =====  ===================================================

The calibration inputs come from the dsp copy. A copy applied in a running
timeline changes them at the end of the capture cycle of slot sample 0, but
the window of symbol 13 ends with the last sample of the slot, and its last
outputs are formed after that cycle. The correction therefore stages the
copy with the samples, so that every output of a slot is formed with the
slot's own copy:

* Gain and offset are taken with each sample at its capture, so slot sample
  0 is still corrected with the old copy.
* The output for position n is formed while sample n + 2 is written into the
  delay line. Its integer delay and μ are those taken with sample n + 1.

The last output of a slot thus uses the old copy in every field, including
for slot sample 0 of the next slot, which it draws at a delay of zero. From
output ``int_delay`` + 3 of the new slot on, every tap and field comes from
the new copy. The outputs in between mix the two, but they lie far ahead of
the first window (slot sample 11,048) and are never sent. A copy taken while
the timeline is stopped is in force from the first sample after the start.

Tone correlator
---------------

A rising edge of ``tone_enable`` starts a run of N = 2\ :sup:`L` samples,
where L is ``tone_length_log2`` clamped to 1 to 20. For sample n of the run
(n from 0) the reference phase is ``θ = tone_step·n`` modulo 2\ :sup:`32`.
The top two bits of θ select the quadrant and the next nine address a
quarter-wave table of ``round(32767·cos)`` and ``round(32767·sin)`` at
``k·2π/2048``, so a step that is a multiple of 2\ :sup:`21` gives an exact
reference phase. The correlator works on the raw port samples x, before
offset and gain.

For every sample it adds x_i and x_q of all four chains. One pair of
multipliers forms a complex product in two cycles, so the products cover two
chains per sample. Chains 0 and 1 take the even samples and chains 2 and 3
the odd ones. For each of those it adds ``(x_i·c + x_q·s) >> 7`` to the real
sum and ``(x_q·c − x_i·s) >> 7`` to the imaginary sum (40 bits each). The
word read back is the sum shifted right by 8, so it is about
Σ x·exp(−jθ)·32767/2\ :sup:`15` over N/2 samples. The accumulators are held
in distributed RAM and the host reads them through the same port.

==========  ===========================================================
Address     Word (signed unless marked)
==========  ===========================================================
4a          Σ x_i of chain a over N samples
4a + 1      Σ x_q of chain a
4a + 2      real correlation sum of chain a, shifted right by 8
4a + 3      imaginary correlation sum of chain a, shifted right by 8
16          ``{done, running, 10'b0, lost_seen[3:0], 11'b0, L[4:0]}``
other       zero
==========  ===========================================================

``tone_done`` rises 16 cycles after the last sample of the run and stays high
until ``tone_enable`` falls. ``lost_seen`` marks chains that were lost during
the run. The results are meaningful only when a tone of frequency
``tone_step·30.72 MHz / 2^32`` is present and completes a whole number of
cycles over N samples, and the timeline must run. Reading while a run is
active returns partial sums.

Run start
^^^^^^^^^

The host raises ``tone_enable`` through the dsp copy, which a running
timeline takes only at a slot boundary, so a run always starts at the same
place in its slot. A run applied at the boundary into slot s takes slot
samples 1 to N of slot s, and sample 1 has the reference phase 0 and goes to
chains 0 and 1. Slot sample 0 is never part of the run, for these reasons:

==========  ======================  ==================================================
dsp cycle   ``tl_sample``, phase    What happens
==========  ======================  ==================================================
c           15,359, 3               the timeline sets ``slot_start``, the readers
                                    register the words of the next sample
c + 1       0, 0                    ``slot_start`` and ``port0_valid`` are high. The
                                    correction captures slot sample 0, and the dsp
                                    copy is taken at the end of the cycle
c + 2       0, 1                    ``tone_enable`` is high and the correlator starts.
                                    Sample 0 sits in lane 0, but ``counting`` is
                                    still low, so neither it nor its lanes 1 to 3 are
                                    taken
c + 6       1, 1                    sample 1 in lane 0 is the first sample taken, with
                                    θ = 0
==========  ======================  ==================================================

This is the intended behaviour of ``tone_correlator``, which never takes a
sample in the cycle in which it sees the edge. The edge always comes in lane
0 of sample 0 because the copy is taken in that sample's capture cycle. The
bit-exact model uses the same start (``model.front.TONE_RUN_START``), and the
pin-level testbench prints the cycle of the edge and the first sample taken.
A copy that sets ``tone_enable`` on its first load after a dsp reset, or
that is taken while the timeline is stopped, does not pass through a slot
boundary, so its run starts at no defined sample, and the host keeps
``tone_enable`` low outside a run.

Calibration procedure
^^^^^^^^^^^^^^^^^^^^^

The host calibrates the eight chains from a tone that the transceivers inject
on ``cal_tone_en``. The method follows "Multi-channel Parallel Signal
Acquisition and 10G High-speed Transmission System", section 3, which
estimates gain, offset and timing errors of each channel from a sine of
chosen frequency observed over 2\ :sup:`n` samples, from the magnitude and
phase at the tone's bin, and corrects the timing with a Farrow
fractional-delay filter. Since we know the tone frequency we correlate with
that single bin instead of taking a full transform. The fixed delays found
this way are stored per chain and applied again after every restart, as
"Study on Key Techniques in Sampling for Wide-Band Signal", section 2, does
with a preset phase deviation per channel once synchronized starts leave
only fixed path differences.

Tone and run length
"""""""""""""""""""

The tone sits on the 15 kHz grid, f = m·30.72 MHz / 2048 with m odd, and
``tone_step = m·2^21``. Such a tone completes whole cycles over the run and
has an exact reference phase, which matters because the chain pairs use even
and odd samples. With an off-grid step the table quantizes the two sample
sets differently, which showed up in the model as a 0.012-sample timing error
between the pairs. A timing error τ appears as a phase of 2πfτ, so f must
keep it below π for the largest error that the tone has to resolve. We use
m = 67 (1.005 MHz), which resolves ±15 samples.

We use L = 14 (16,384 samples, 0.53 ms). With a tone of about 780 LSB and
10 LSB rms of noise per rail, the one-sigma scatter of one run is 0.08 LSB in
offset, 0.02 % in gain and 0.001 sample in delay between two chains, well
inside the limits below. A longer run is needed when the noise is higher,
because the offset scatter falls only with the square root of N.

Steps
"""""

1. With ``tone_enable`` low, write TONE_STEP, TONE_CONTROL with bits 0 and 1
   set and L in bits 12 to 8, and APPLY bit 0, all within slot s − 1. The
   run then takes slot samples 1 to N of slot s.
2. Once the run is over (N + 1 samples after the boundary, plus 16 dsp
   cycles), read words 0 to 16 of both halves (DSP_STATUS 0x20 to 0x30 and
   0x40 to 0x50). Word 16 of each half must show ``done``, not ``running``,
   ``lost_seen`` of zero and L, and interrupt cause 9 must not have been set
   by the reads.
3. Clear TONE_CONTROL bits 0 and 1 and set APPLY bit 0. The next run needs a
   new rising edge, so it can start two slots later at the earliest.
4. Compute the registers of every chain as below, write them (24 writes),
   read them back and set APPLY bit 0. They take effect at the next slot
   boundary.
5. Run the tone again and check the residual of every chain against the
   limits below.

For chain a in half h = a / 4, with b = a mod 4, the words at 17h + 4b to
17h + 4b + 3 give the sums S_i and S_q and the correlation C = C_re + j·C_im,
all signed. With m_a = sqrt(C_re² + C_im²), φ_a = atan2(C_im, C_re),
ω = 2π·``tone_step``/2\ :sup:`32`, round(x) = floor(x + 0.5), wrap() into
[−π, π), chain 0 as the reference and the base delay D = 2:

===================  ==========================================================
Register             Value
===================  ==========================================================
``chain_offset_i``   round(S_i / 2\ :sup:`L`), and ``chain_offset_q`` from S_q
``chain_gain``       round(16384·m_0 / m_a), at most 65,535
delay d_a            D + τ_a with τ_a = wrap(φ_a − φ_0) / ω, positive for a
                     chain that samples late
``chain_int_delay``  floor(d_a)
``chain_mu``         round(65536·(d_a − floor(d_a))), a value of 65,536
                     carried into the integer delay
===================  ==========================================================

Every chain's correlation sum has the same scale, so the scale cancels in
the gain and the phase. The amplitude in input LSB is
m_a·2\ :sup:`15` / (32767·2\ :sup:`L−1`) if it is wanted. D = 2 keeps
d_a inside 0 to 15 for τ_a between −2 and 2. All chains then sit D + τ_0
samples behind the timeline, and every UE delay carries that common offset.

For example, in the first run of the pin-level case chain 0 reads
C = 5,044,551 + j·3,097,697 and chain 1 reads C = 4,776,976 + j·3,682,144,
S_i = 282,281 and S_q = −33,920. Chain 1 is 0.1060 rad ahead, so
τ_1 = 0.5156 sample, and it gets ``chain_int_delay`` 2, ``chain_mu`` 33,792,
``chain_gain`` round(16,080.68) = 16,081 and offsets 17 and −2.

The tone phase at each input is part of φ_a, so the tone must reach the
eight inputs with matched phase, or its known differences are subtracted
first. With one tone, any phase offset of a chain of its own (for example
from a transceiver that does not share the local oscillator) is taken for a
delay. If the board has such offsets, a second run at m' = 3m separates the
two: τ_a = wrap(Δφ'_a − Δφ_a) / (ω' − ω), with Δφ the phase differences to
chain 0, and the phase offset θ_a = wrap(Δφ_a − ω·τ_a). The correction has no
phase rotation, so the host removes θ_a from the per-antenna phases of the
reports. The chain model has no phase offset, and the testbench runs the
single-tone form.

The registers are in the register file, which only the board reset clears.
A dsp reset and a PLL A relock reload the dsp copy from it, a port loss
leaves the copy alone, and the readers restore the stored port alignment in
every case, so the chains need no recalibration afterwards.

Residual limits
"""""""""""""""

One sample is 32.55 ns of range (9.8 m). The accuracy bar allows the
fixed-point RMS delay error 1.2 times the floating-point one. At the tightest
point of the accuracy run (96-UE schedule, +10 dB) the floating-point RMS is
0.0315 sample (a tap of the 256-point window is one sample) and the
fixed-point chain with ideal calibration reaches 0.0330, so the bar leaves
sqrt((1.2·0.0315)² − 0.0330²) = 0.0184 sample to add in quadrature. The
estimator sums the tap power of all eight antennas, so residual delays of the
chains move every UE's delay by about their mean, a bias that the accuracy
run does not contain. We give calibration half of that headroom in power,
0.0184/√2 = 0.013 sample, and take 0.01 sample per chain, which holds even
when all eight residuals have the same sign.

Tap powers are weighted by the squared chain gains, so a gain residual ε
moves the combined peak by about 2ε times the delay residuals. At 1 % and
0.01 sample that is 0.0002 sample, and the 1 % limit costs nothing in
range. It keeps the eight chains at the level that the fixed-point scaling
was sized for.

A residual offset puts a line on subcarrier 0, which belongs to comb 0, and
the de-spread spreads it over the 256 taps of that comb like the noise of one
subcarrier. At the highest SNR point (+10 dB) and the −24 dBFS UE level of
the pin-level cases the noise is about 2,800 LSB² per sample, or
2.9·10\ :sup:`6` per subcarrier of the 1,024-point transform, while 1 LSB on
each rail gives 2·1024² = 2.1·10\ :sup:`6`. The registers hold whole LSB, so
rounding alone leaves up to 0.5 LSB.

==========================  ===========  ==================================================
Residual                    Limit        Measured from a run
==========================  ===========  ==================================================
offset, I and Q             1 LSB        S/2\ :sup:`L` − ``chain_offset``
gain, relative to chain 0   1 %          ``chain_gain``·m_a / (``chain_gain[0]``·m_0) − 1
delay, relative to chain 0  0.01 sample  d_a − (``chain_int_delay`` + ``chain_mu``/65,536)
==========================  ===========  ==================================================

The correlator reads the samples before the correction, so a run after the
write-back compares a new, independent estimate with what is applied. This
residual holds the estimation noise of both runs and the register rounding.
The correction datapath itself is checked bit-exact against the model, on
the reports of UEs sent through the calibrated chains. The limits are
``RESIDUAL_*`` in ``model/front.py``, from where the testbench takes them.
``tests/unit/front/check_calibration.py`` runs the formulas on the
bit-exact correlator with known errors and recovers offsets within 0.05 LSB,
amplitudes within 0.2 % and timing within 0.003 samples.

Resources and timing
--------------------

The out-of-context runs of ``tests/unit/front/ooc.sh`` use yosys
``synth_ecp5 -nowidelut`` and nextpnr-ecp5 for the LFE5U-85F (CABGA756,
grade 8) with the static placer, 163 MHz on every clock and seeds 1 to 3.
The rows of ``lvds_port`` and ``chain_correction`` are from commit c03dfb1,
and the timeline row is from an earlier run of the unchanged timeline.

=================  =============================  ======  =====  ===  ====
Unit               Fmax seeds 1/2/3 (MHz)         LUT4    FF     EBR  MULT
=================  =============================  ======  =====  ===  ====
lvds_port, dsp     190.8 / 197.0 / 184.3          816     782    1    0
lvds_port, port    204.3 / 216.5 / 204.0
timeline           230.4 / 228.1 / 224.3          171     68     0    0
chain_correction   179.3 / 185.9 / 184.6          2,414   3,013  2    10
=================  =============================  ======  =====  ===  ====

The LUT4 figure includes the carry LUTs (282, 66 and 1,034) and, for the
correction, 104 LUTs of distributed RAM. The critical path of the port reader
is the EBR output into the word register, which is why no decision is taken
on the RAM output directly. In the correction the delay-line EBR output into
the first Farrow tap and the tone correlator's run counter limit the clock.
The correction uses about 2,400 LUT4s against
the 2,000 of its budget, most of them carry logic of the Farrow coefficients
and the wide sums of the tone correlator, and the staged calibration adds
544 flip-flops.

Verification
------------

``tests/unit/front/run.sh`` builds into ``build/front/unit`` and runs every
test in about 30 seconds. The port tests run four ``lvds_port`` instances and
the timeline in Verilator against transceiver models with independent clock
phases and a 3 ns peak-to-peak wander on every port clock. A checker tests
every sample that leaves a reader unflagged, and frame sample f must hold
transceiver sample f − ``port_offset`` of its own port.

=====================  ====================================================================
Test                   Check
=====================  ====================================================================
correction_nominal     700 samples into window 10, 2,600 words bit-exact, latency 21 cycles
correction_wrap        end of window 13 and the wrap into the next slot, 640 words
correction_apply       the wrap with a new copy applied at the boundary: window 13 bit-exact with the
                       old copy, and 884 words from output ``int_delay`` + 3 of the new slot on with
                       the new one, in or out of a window
correction_reset       dsp reset in mid-window, the next sample in the first cycle after it, bit-exact again from ``int_delay`` + 3 samples on
correction_extreme     full-scale input, saturating gains, port 1 lost for 80 samples
correction_tone        1,024-sample run, all 32 result words bit-exact, ``tone_done`` set and cleared
calibration            the calibration formulas on the model correlator (Python)
port_align             three dsp resets in mid-traffic with new clock phases (one started by port 3), board reset clears ``tl_gen``
port_dropout1/3/40     1, 3 and 40 missing port clock cycles, lost, rejoin at the stored position
port_miss4             exactly four missing cycles caught by the fill check (cause 1)
port_frequency         0.1 % fast port clock caught by the fill check
port_stopped           port 3 stopped across a dsp reset, the other three start and run, port 3 rejoins when its clock returns
port_pulse             a frame pulse moved by five samples is caught (cause 4) and the port rejoins
port_port_reset        a port reset alone in mid-traffic (cause 5) and rejoin
port_late              a port 20 samples behind is kept out (cause 7)
port_late_edge         a port exactly 16 samples behind still joins
port_early_edge        a port 16 samples ahead of the starting port after the offsets (later in time)
                       holds 128 cycles, has 132 words at release and joins at its offset
port_early             a port 20 samples ahead is kept out by the hold timer (cause 7)
port_wander            7 ns peak-to-peak wander on every port clock for six frames, no fault
planted faults         a wrong expected offset and a corrupted vector must both fail
=====================  ====================================================================

The tests use a 640-sample frame, set by parameters. We have not run the
correction behind real port readers and a running timeline (its testbench
drives the timeline inputs), or four-state and gate-level simulation, in
these unit tests. The calibration loop with a noisy tone runs at the pins in
the ``calibration`` case (verification chapter, Calibration end to end).

Capture trim
^^^^^^^^^^^^

``tests/unit/trim/run.sh`` builds two Icarus testbenches into ``build/trim``
and runs 29 tests and 33 planted faults in about three minutes.
Both testbenches were written from this chapter (Capture trim) and the
register chapter (Capture trim registers). Only the port lists of
``ctrl_trim`` and ``lvds_port`` were taken from the RTL.

``tb_trim_stepper.v`` drives ``ctrl_trim`` through its register port and
models the 28 delay lines with the behaviour that the chapter assumes. A model
loads 54 taps while ``LOADN`` is low, moves one tap per ``MOVE`` edge in the
direction of ``DIRECTION`` and raises ``CFLAG`` at the end in the direction of
its last move. A test can slip a model's tap against the stepper's count, and
``+fall_edge`` makes every model act on the falling ``MOVE`` edge instead of
the rising one. A monitor runs in every stepper test. It fails when
``DIRECTION`` changes within two cycles of a ``MOVE`` edge, when ``MOVE`` is
high for other than two cycles, when two steps of one port are less than eight
cycles apart, on a step more than six cycles after ``trim_held`` fell, and
when ``LOADN`` is high in a board reset.

``tb_trim_port.v`` runs one ``lvds_port`` and the timeline with a 640-sample
frame. Its transceiver model builds each pair's bit stream on its own, so one
pair can be shifted by a bit. A group carries the test pattern, the pattern
with chosen bits inverted, samples that encode their frame position, or no
marker at all, and a test can add or remove a marker or a frame pulse in any
word. The ctrl side of the port is driven by the testbench.

======================  =========================================================================
Test                    Check
======================  =========================================================================
step_reset              ``LOADN`` low in the board reset, the reset value of every register,
                        ``selected`` for exactly 0x0060 to 0x00DF, the same values and 54 taps
                        in every line after a second board reset during moves and counts
step_held               no step while ``trim_held`` is low, a move stops between steps when it
                        falls and goes on to its target when it returns
step_trim_bit           no step while the port's TRIM_CONTROL bit is clear, a waiting target
                        moves once the bit is set, other ports stay
step_finish             a 46-step move ends although the bit is cleared in its fifth step,
                        ``trim_mode`` and TRIM_STATUS bits 2 and 10 stay set until it has
step_shape,             TRIM_TAP changes 5 or 6 cycles after ``MOVE`` is first high, ten steps
step_shape_fall         exactly eight cycles apart, ``DIRECTION`` 1 towards tap 0 and 0 towards
                        127, with the models acting on the rising and on the falling edge
step_all_pairs          seven pairs of port 3 head for seven targets, and every step moves exactly
                        the pairs away from their targets, each towards its own, seven in all
step_target_all         TRIM_TARGET_ALL sets exactly the targets of its pair and port masks (an
                        empty mask sets none), reads 0, and the lines follow
step_end_stop           TRIM_END_STOP set at 127 and at 0 with no freeze and no move past the
                        end, cleared when the pair moves away, set again at 0
step_freeze             a line one tap below the count reaches 0 at TRIM_TAP 1, one above reaches
                        127 at 126; both ports freeze, keep trim mode with TRIM_CONTROL 0 and move
                        no pair, port 0 still moves, a board reset ends the freeze
step_target_mid         a target written in cycle 3 of a step counts from the next step, also for
                        a pair that was not moving and for a target equal to the tap being reached
step_counts             one start pulse per started count, tags 1, 2, 3, 1 per port with k from
                        TRIM_DWELL, busy bits, results of tags 0, 2 and 3 not shown while 1 is
                        awaited, the awaited result held until the next start, a restart
                        ignoring the old tag, TRIM_ERRORS and TRIM_CLEAN of a port cleared by
                        its start
port_pattern            the pattern counts zero on every pair over three frame pulses (k 13) and
                        with k 2, 4 and 8, and each result carries its start word's tag
port_shifted            data pair 2 one bit late and pair 4 one bit early count exactly 2^k each
                        for k 8 to 10, the other pairs zero
port_frame_late,        the frame pair one bit late or early gives at least 1,020 error words in
port_frame_early        1,024, and every data pair counts two for each
port_unlocked           with no marker, exactly one per word for the frame pair and two for every
                        data pair (k 10 and 3)
port_marker             a marker in word 2 gives 2 error words, none in word 0 gives 4, one in
                        word 3 gives 1
port_pulse_word         a frame pulse in word 1 gives 3 error words, in word 3 gives 1
port_pulse_period       a pulse one group early gives 4 error words, one group late at least 4
port_pulse_missing      a missing pulse gives 4 error words, and the next pulse, the first after
                        the new lock, none
port_saturation         with no marker and k 15 the frame pair counts 32,768 and every data pair
                        0xFFFF
port_window             errors in every word on pair 0, every other word on pair 1 and every
                        fourth on pair 5 count exactly 2^k, 2^(k−1) and 2^(k−2) for k 0, 1, 2, 9
                        and 12
port_port_reset         port resets 1,500, 2, 2,000 and 4,080 words into a 4,096-word count, after
                        each of which a result with the awaited tag is a whole count made after
                        the reset (the stream errs on another pair then), or the count stays busy
                        and a new start counts in full
port_hold_set           three runs of seven pattern groups leave ``pattern_hold`` clear, a run of
                        eight sets it, eight groups with four mismatches each set it
port_hold_clear         three runs of seven sample groups leave it set, a run of eight clears it,
                        eight groups with five mismatches each clear it
port_hold_reset         a port reset sets ``pattern_hold``, and samples clear it at least eight
                        groups after the reset
port_hold_lock          a loss of lock leaves the hold clear on samples and set on the pattern,
                        and four groups, a loss and six more groups change nothing
port_reader             see below
======================  =========================================================================

``port_reader`` runs four trim periods on a port with ``port_offset`` 5. In
the first the port carries samples across a frame pulse in trim mode. In the
second trim mode ends while the pattern goes on across a frame pulse, in the
third the pattern ends while trim mode goes on across one, and the fourth has
a dsp reset in trim mode. The test fails on any ``fault``, on a
``start_request`` or an unflagged sample while trim mode or the pattern hold is
in force, on ``trim_held`` high in a dsp reset, high 12 cycles after trim mode
ended or low 24 cycles after it began, and on ``trim_held`` high while a
sample leaves unflagged. Each period must end in exactly one rejoin, at frame
sample 5, and every unflagged sample must be the transceiver's sample for its
position. The run checks 327 samples.

Each planted fault changes one line of a copy of ``ctrl_trim.v`` or
``lvds_port.v``, and every test named must fail on its own check.

======================  ===================================================  ==========================
Planted fault           Change                                               Caught by
======================  ===================================================  ==========================
reset_dwell             TRIM_DWELL resets to 17                              step_reset
reset_loadn             ``LOADN`` high in the board reset                    step_reset
no_acknowledge          a step starts without ``trim_held``                  step_held
no_trim_bit             a move begins without the trim bit                   step_trim_bit
mode_without_move       trim mode in force without the move                  step_finish
tap_in_cycle_6          TRIM_TAP and ``CFLAG`` taken in cycle 6              step_shape, step_shape_fall
move_three_cycles       ``MOVE`` lowered in cycle 5                          step_shape
move_in_cycle_1         ``MOVE`` raised in cycle 1                           step_shape
pair_0_target           every pair compared with pair 0's target             step_all_pairs
mask_or                 pair mask or port mask selects                       step_target_all
end_stop_sticky         TRIM_END_STOP bits never cleared                     step_end_stop
freeze_from_tap_2       no freeze at TRIM_TAP 1                              step_freeze
live_pairs              tap update from the live target, not the step's      step_target_mid
any_tag                 a result taken whatever its tag                      step_counts
pattern_word_0          pattern word 0 is 0x5CA                              port_pattern
rising_bits_only        only the rising bit of a data pair counts            port_shifted
unlocked_not_counted    unlocked words are not error words                   port_frame_late,
                                                                             port_frame_early,
                                                                             port_unlocked
frame_counts_two        an error word counts two on the frame pair           port_unlocked
missing_marker_ok       a word 0 without marker is no error                  port_marker
pulse_word_3_only       a pulse in words 1 and 2 is no error                 port_pulse_word
early_pulse_ok          a pulse that is not due is no error                  port_pulse_period
missing_pulse_ok        a missing pulse is no error                          port_pulse_missing
counter_wraps           counters wrap instead of stopping at 0xFFFF          port_saturation
window_short            a count covers 2^k − 1 words                         port_window
count_ignores_reset     a port reset leaves the count running                port_port_reset
hold_after_seven        seven pattern groups set the hold                    port_hold_set
four_not_pattern        at most three mismatches make a pattern group        port_hold_set
clear_after_nine        nine sample groups clear the hold                    port_hold_clear
reset_no_hold           a port reset clears the hold                         port_hold_reset
loss_keeps_runs         a loss of lock does not restart the runs             port_hold_lock
reader_ignores_hold     the reader is held by trim mode only                 port_reader
held_in_dsp_reset       ``trim_held`` follows trim mode in a dsp reset       port_reader
trim_counts_fault       entering trim mode from RUN counts a fault           port_reader
======================  ===================================================  ==========================

Four cases were tightened after the RTL was read to place these faults, each
from a rule of this chapter: the frame pair one bit off must break the lock in
nearly every word, the missing pulse is counted without the next pulse in the
same window, a port reset falls at 2,000 words as well, and the reader test
carries the pattern and the samples across frame pulses. The stepper's freeze
case moved from a slip of three taps to one, so that it sits on the TRIM_TAP 1
boundary.

The chapter leaves open whether the pulse of the word that locks is the first
pulse after locking. The checker takes it as that pulse, so a pulse one group
late breaks the lock twice, at the missing pulse and a frame later, and gives
8 error words. ``port_pulse_period`` asks for at least 4. ``ctrl_trim``
trusts ``trim_held`` only after trim mode has been in force for 15 cycles,
which the chapter does not state. The tests allow for it as a latency and do
not check it.

Not run here: k above 24 (a 2^24-word count would take about two hours in
this simulation), a count across a stopped port clock, ``ctrl_trim`` and
``lvds_port`` joined through their count handshakes, register bits outside
the named fields, the pair addresses with j = 7, Verilator and four-state
netlist simulation. The delay-line model carries the chapter's **assumed**
cell behaviour and was not checked against the cell.
