Host registers and control unit
===============================

``ctrl_unit`` is the host's view of the receiver. It runs on ctrl_clk
(61.44 MHz, PLL A CLKOS2) and holds an SPI slave, the register file, the
schedule, UE and root tables, and the logic that hands configuration to the
other domains and brings their status back. The register file is cleared
only by the board reset and the tables by no reset at all, so calibration and
schedules survive every soft reset, port loss and PLL relock.

The other domains never read the register file directly. Each of dsp, track
and mem gets its own shadow copy of its fields, loaded whole through a
request and acknowledge. Status words, MDIO commands and interrupt events
travel the same way or through ``cdc_sync`` and ``cdc_pulse``. The tables are
dual-clock RAMs that ctrl writes and reads back and dsp reads.

SPI protocol
------------

The host talks to us in SPI mode 0 (SCK idles low, both sides sample on the
rising edge and change on the falling edge), MSB first, one register access
per chip select. Every frame is 56 bits long:

=========  ======  ==========================================================
Bits       Width   Contents
=========  ======  ==========================================================
0          1       1 for a write, 0 for a read
1 to 15    15      word address
16 to 23   8       turnaround, MOSI ignored
24 to 55   32      MOSI: write data. MISO: the addressed register
=========  ======  ==========================================================

The address is decoded as soon as bit 15 is in. We read the register then,
and its value leaves on MISO in bits 24 to 55. A write commits the MOSI data
after bit 55, so a write frame also returns the value the register held
before the write. A frame cut short by ``spi_cs_n`` rising before bit 55
writes nothing, and bits after the 56th are ignored. MISO is 0 before bit 24
and is driven only while ``spi_cs_n`` is low. Its output enable follows the
pin directly, so MISO is released as soon as the host deselects us.

ctrl_clk stops while PLL A is unlocked, and SPI does not answer then. A
frame that the loss of lock meets writes nothing. ``pll_a_locked`` resets
the frame state of ``ctrl_spi`` through a ``reset_sync`` that asserts
without a clock, and after the relock no bit is taken until ``spi_cs_n``
has been seen high, because the host may be inside a frame when the clock
returns. MISO stays 0 in that frame. The first frame that starts after the
relock is served, so a host that polls IDENTITY sees the receiver answer
again from its second poll at the latest.

For example, reading IDENTITY (address 0x0000) sends 0x0000 and eight
turnaround bits, and MISO then carries 0x55525838. Writing 0x4000 to the gain
of chain 3 (address 0x0023) sends 0x8023, eight turnaround bits and
0x00004000.

Timing
^^^^^^

SCK and MOSI are taken by input registers (``IFS1P3DX``) in their I/O cells
on ctrl_clk, period T = 16.28 ns, and pass through one more flop in
``ctrl_spi``. The pair is a two-flop synchronizer whose first stage sits at a
fixed distance from the ball, so SCK and MOSI see the same input delay.
``spi_cs_n`` goes through a ``cdc_sync`` in the fabric instead, because its
pin also drives the MISO output enable directly, and a pin that feeds an
input register can have no other load. Its longer route does not matter,
because ``spi_cs_n`` changes at least 50 ns away from any rising SCK edge,
and the falling edges next to it carry no bit.

An edge on the pin is taken by the first flop within T after it arrives,
because a sample too close to the edge is simply repeated one cycle later.
The edge is detected one cycle after the second flop, and MISO changes at the
next clock edge. We need these figures:

===================  ========  ==========================================================
Item                 Value     Note
===================  ========  ==========================================================
d_in                 1.337 ns  ball to the I/O register of SCK or MOSI, with its setup
t_co                 8.755 ns  ctrl_clk to the MISO ball, routed
t_board              2 ns      each way between host and FPGA (**assumed**)
t_su                 5 ns      host MISO setup (**assumed**)
===================  ========  ==========================================================

d_in is the input buffer (0.921 to 0.970 ns), the fixed 0.050 ns route into
the I/O cell and the register's setup (0.317 ns). t_co is the later end on
seed 1 of the place and route of commit 5954fda
(runs/2026-12-23-pnr-fraction), the largest of its four seeds (External
interface timing, SPI). It moves with the routing.

A falling SCK edge at the host reaches our pin after t_board. MISO then
changes on the pin at most d_in + 3T + t_co later and reaches the host after
another t_board. The host samples at the next rising edge, so the SCK low
time must cover 2 + 1.337 + 48.83 + 8.755 + 2 + 5 = 67.92 ns. The high time
must cover two samples of the level (2T) plus d_in, 33.89 ns, because MOSI is
taken from the same synchronizer sample as the rising SCK edge and must not
change until that sample is safe. The limits below leave 2.08 ns and 6.11 ns
of margin, and 3.51 ns on the low time at 7 MHz with 50 % duty.

============================================  ========
Parameter                                     Limit
============================================  ========
SCK low time                                  ≥ 70 ns
SCK high time                                 ≥ 40 ns
SCK frequency at 50 % duty                    ≤ 7 MHz
``spi_cs_n`` low to first rising SCK edge     ≥ 50 ns
last rising SCK edge to ``spi_cs_n`` high     ≥ 50 ns
``spi_cs_n`` high between frames              ≥ 50 ns
============================================  ========

A frame at 7 MHz takes 8 µs. The turnaround leaves time for a status read
from another domain. From the rising edge of bit 15 to the falling edge that
launches bit 24 there are at least 8 × 110 + 40 = 920 ns at the fastest legal
SCK. Taking one cycle for the header and up to three more for detection, the
read must be complete 55 cycles after it starts. The status timeout is 48
cycles, and the read engine adds four, so every read, even one that times
out, fits. A read that is not back when bit 24 leaves is shut out and the
frame returns all ones.

Register map
------------

Addresses are 15-bit word addresses. Unlisted addresses read 0 and ignore
writes, and so do the bits of a register that lie above its width or in none
of its fields (TONE_CONTROL 7:2, CHAIN_OFFSET 15:12). RO registers ignore
writes. Reset values apply after the board reset only.

The map is kept in one machine-readable table, ``doc/spec/registers.toml``.
It gives every register its address (with the base, count and stride of each
index for an array), width, access, reset value, meaning and bit fields.
``scripts/regmap.py`` writes from it the map and the bit tables of this
chapter, between ``regmap`` marker comments so that the text around them stays
hand-written, and the host files ``host/receiver_registers.h`` (C) and
``host/receiver_registers.py`` (Python), each with the addresses, reset
values, field shifts and masks and the map version. A change to the map is
made in the table, and the script is run again. ``scripts/regmap.py --check``
writes everything into a temporary folder and fails on any difference from
the tree, and CI runs it. The pin-level case ``register_map`` reads and
writes every register through the Python module after the board reset
(verification chapter, "Register map").

.. regmap begin: map (generated by scripts/regmap.py, edit the register map)

======  ====================  ====  ======  ==========  ===========================================
Addr    Name                  Bits  Access  Reset       Meaning
======  ====================  ====  ======  ==========  ===========================================
0x0000  IDENTITY              32    RO      0x55525838  identity ("URX8")
0x0001  VERSION               32    RO      0x00020001  register map version 2.1
0x0002  SOFT_RESET            7     RW      0           reset levels, see below
0x0003  APPLY                 4     W/RO    0           apply commands, reads pending status
0x0004  STATUS                25    RO      —           domain and bank state, see below
0x0005  IRQ_STATUS            11    W1C     0           interrupt causes, see below
0x0006  IRQ_ENABLE            11    RW      0           enable per cause
0x0007  MDIO_COMMAND          27    RW      0           a write starts an MDIO command
0x0008  MDIO_RESULT           20    RO      0           MDIO state and read data
0x0009  STATUS_RESULT         2     RO      0           outcome of the last domain status read
0x000A  SF_PHASE              2     RW      0           superframe phase for the next load
0x000B  ACTIVE_BANK           1     RW      0           schedule bank for dsp (``active_bank``)
0x000C  TABLE_ERRORS          18    RO/WC   0           refused table writes, a write clears, see
                                                        Refused table writes
0x000D  UE_COUNT              32    RO      ``UES``     number of UEs of the image (104 in the
                                                        release build)
0x0010  PORT_OFFSET           32    RW      0           ``port_offset``, port p in bits 8p+7..8p
0x0011  TONE_CONTROL          13    RW      0x00001000  bit 0 ``tone_enable``, bit 1
                                                        ``cal_tone_en`` pin, bits 12..8
                                                        ``tone_length_log2``
0x0012  TONE_STEP             32    RW      0           ``tone_step``
0x0020  CHAIN_GAIN a          16    RW      0x4000      ``chain_gain`` of chain a (0x20 + a)
0x0028  CHAIN_OFFSET a        28    RW      0           bits 11..0 ``chain_offset_i``, bits 27..16
                                                        ``chain_offset_q`` (0x28 + a)
0x0030  CHAIN_DELAY a         20    RW      0           bits 15..0 ``chain_mu``, bits 19..16
                                                        ``chain_int_delay`` (0x30 + a)
0x0040  TRACK_DELAY_GAIN      16    RW      0           ``track_delay_gain``
0x0041  TRACK_DOPPLER_GAIN    16    RW      0           ``track_doppler_gain``
0x0042  TRACK_MOVE_DELAY      16    RW      0           ``track_move_delay``
0x0043  TRACK_MOVE_DOPPLER    16    RW      0           ``track_move_doppler``
0x0044  TRACK_MAX_AGE         8     RW      0           ``track_max_age``
0x0050  MAC_SOURCE_HIGH       16    RW      0           ``mac_source`` bits 47..32
0x0051  MAC_SOURCE_LOW        32    RW      0           ``mac_source`` bits 31..0
0x0052  MAC_DESTINATION_HIGH  16    RW      0           ``mac_destination`` bits 47..32
0x0053  MAC_DESTINATION_LOW   32    RW      0           ``mac_destination`` bits 31..0
0x0054  IP_SOURCE             32    RW      0           ``ip_source``
0x0055  IP_DESTINATION        32    RW      0           ``ip_destination``
0x0056  UDP_PORTS             32    RW      0           bits 31..16 ``udp_source_port``, bits 15..0
                                                        ``udp_destination_port``
0x0057  FLUSH_TIMEOUT         16    RW      100         ``flush_timeout`` in µs
0x0060  TRIM_*                —     —       —           capture trim, 0x0060 to 0x00DE, see Capture
                                                        trim registers
0x0100  DSP_STATUS n          32    RO      —           dsp status word n (0x0100 + n, n < 256)
0x0200  TRACK_STATUS n        32    RO      —           track status word n (0x0200 + n)
0x0300  MEM_STATUS n          32    RO      —           mem status word n (0x0300 + n)
0x0800  UE_TABLE              8     RW      0           window start at 0x0800 + {bank, ue[6:0]}
0x0900  ROOT_TABLE            8     RW      0           root at 0x0900 + {symbol − 10, comb}
0x1000  SCHEDULE              8     RW      0           cell {valid, ue[6:0]} at 0x1000 + {bank,
                                                        cell[10:0]}
======  ====================  ====  ======  ==========  ===========================================

.. regmap end: map

The tracking loop registers have no useful reset value. The host writes the
defaults of the tracking chapter and applies them before it starts
tracking. A table read returns the stored entry in bits 7..0 with bits 31..8
at 0, and a table write takes bits 7..0 and ignores the rest. The table RAMs
have an initial value of 0, which configuration loads, and no reset clears
them afterwards, so after a board reset they still hold what the host wrote.
UE_COUNT is the ``UES`` parameter of ``receiver_top`` that the image was
built with. Schedule cells must name UEs below it.

Capture trim registers
^^^^^^^^^^^^^^^^^^^^^^

The front chapter (LVDS port, Capture trim) describes the delay lines, the
steppers and the pattern checker behind these registers, and the interface
document gives the host's eye scan. Pair j of port p is ``lvds_data[6p + j]``
for j < 6 and ``lvds_frame[p]`` for j = 6. Every register here is reset by the
board reset alone, which also reloads 54 taps into every delay line.

.. regmap begin: trim (generated by scripts/regmap.py, edit the register map)

======  ===============  ====  ======  =====  ==============================================
Addr    Name             Bits  Access  Reset  Meaning
======  ===============  ====  ======  =====  ==============================================
0x0060  TRIM_CONTROL     4     RW      0xF    bit p asks for trim mode on port p
0x0061  TRIM_STATUS      24    RO      —      see below
0x0062  TRIM_COUNT       4     W/RO    0      a write with bit p set starts a count on port
                                              p, a read returns the busy bits
0x0063  TRIM_DWELL       5     RW      16     k, a count lasts 2^k port words (k above 24
                                              counts as 24)
0x0064  TRIM_TARGET_ALL  20    W       —      bits 6..0 tap, bits 14..8 pair mask, bits
                                              19..16 port mask, sets every selected target,
                                              reads 0
0x0065  TRIM_CLEAN       28    RO      0      bit 7p + j, the last completed count of the
                                              pair was 0
0x0066  TRIM_END_STOP    28    RO      0      bit 7p + j, ``CFLAG`` after the last step that
                                              moved the pair
0x0080  TRIM_TARGET p,j  7     RW      54     target tap (0x80 + 8p + j)
0x00A0  TRIM_TAP p,j     7     RO      54     current tap (0xA0 + 8p + j)
0x00C0  TRIM_ERRORS p,j  16    RO      0      errors of the last completed count, held at
                                              0xFFFF (0xC0 + 8p + j)
======  ===============  ====  ======  =====  ==============================================

.. regmap end: trim

.. regmap begin: TRIM_STATUS (generated by scripts/regmap.py, edit the register map)

=====  =======================================================================
Bits   TRIM_STATUS
=====  =======================================================================
3:0    trim mode in force per port
7:4    ``trim_held`` per port, the reader holds the port lost for the trim
11:8   move in progress per port (a move has begun and a pair is away from its
       target)
15:12  count busy per port (started, result not yet in TRIM_ERRORS)
19:16  ``pattern_hold`` per port, the port carries the test pattern
23:20  stepper frozen per port, ``CFLAG`` rose away from tap 0 or 127
=====  =======================================================================

.. regmap end: TRIM_STATUS

TRIM_STATUS reads 0x000F000F right after a board reset on a board whose
ports run: trim mode and the pattern hold set, no acknowledge yet. Bits 7:4
rise a few ctrl cycles later, and bits 19:16 fall once each port has sent
eight groups of samples that do not match the pattern. A port whose clock
does not run keeps bit 16 + p at its last value, which is undefined until
the clock has run once after configuration. The other bits follow from the
host's writes.

A write to TRIM_TARGET or TRIM_TARGET_ALL takes effect at once. During a move
the stepper heads for the new target from its next step on. A target written
while the port's TRIM_CONTROL bit is 0 waits, and the pair does not move,
until the bit is set. Starting a count on a port whose count is busy starts
it again, and the earlier count's result is never shown. A count started
while the port is in reset or its clock is stopped may complete after the
port is back, or stay busy until it is started again.

Entering trim mode raises the port's lost interrupt cause (``port_lost``
rises), as any loss does. After a board reset the ports are lost from the
start, so no cause is raised until a port has rejoined and is lost again.

SOFT_RESET, APPLY and SF_PHASE
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. regmap begin: SOFT_RESET (generated by scripts/regmap.py, edit the register map)

===  ====================  ====================
Bit  SOFT_RESET            Effect while 1
===  ====================  ====================
3:0  ``soft_reset_port``   port p held in reset
4    ``soft_reset_dsp``    dsp held in reset
5    ``soft_reset_track``  track held in reset
6    ``soft_reset_mem``    mem held in reset
===  ====================  ====================

.. regmap end: SOFT_RESET

The bits are levels that the top level feeds to each domain's reset
synchronizer. A reset lasts from the end of the frame that sets the bit to
the end of the frame that clears it, at least one frame (8 µs).

.. regmap begin: APPLY (generated by scripts/regmap.py, edit the register map)

===  =====================================================================
Bit  APPLY (write 1 to request; a read returns the same bits as pending)
===  =====================================================================
0    send the dsp fields, taken at the next ``dsp_slot_start``, or at once
     while the timeline is stopped
1    send the track fields, taken while ``track_apply_ok`` is high
2    send the mem fields, taken while ``mem_apply_ok`` is high
3    load SF_PHASE: ``sf_phase_load`` pulses once in dsp with ``sf_phase``
===  =====================================================================

.. regmap end: APPLY

The superframe phase does not go through the shadow copy. The timeline loads
it at the frame pulse after the ``sf_phase_load`` pulse, which arrives in dsp
about ten ctrl cycles after the frame ends. A load requested while dsp is in
reset is rejected (STATUS bit 15) because the timeline that it was meant for
no longer exists. The host then waits for the superframe-phase interrupt.

STATUS
^^^^^^

.. regmap begin: STATUS (generated by scripts/regmap.py, edit the register map)

=====  ===================================================================
Bits   Meaning
=====  ===================================================================
0      dsp in reset
1      track in reset
2      mem in reset or PLL B unlocked
3      ``pll_b_locked``
4      ``dsp_cfg_loaded``
5      ``track_cfg_loaded``
6      ``mem_cfg_loaded``
7      ``sf_phase_needed`` (timeline running without a loaded phase)
8      dsp apply pending (requested and not yet taken by dsp)
9      track apply pending
10     mem apply pending
11     superframe phase load pending, clears a few ctrl cycles after
       ``sf_phase_load`` reaches dsp (bit 24 rises later, at the frame
       boundary) or when dsp enters reset, which drops the load
12     schedule and UE bank 0 free
13     schedule and UE bank 1 free
14     bank in force in dsp (``tl_bank``)
15     the last superframe phase load was rejected
19:16  ``port_lost`` per port
23:20  ``history_gen``
24     superframe phase loaded (``tl_sf_valid`` while dsp is out of reset)
=====  ===================================================================

.. regmap end: STATUS

Every bit that comes from another domain is seen here through a two-flop
synchronizer and lags that domain by two or three ctrl cycles.

Interrupts
^^^^^^^^^^

A cause is set on its event and stays set until the host writes 1 to it.
``host_irq_n`` is low while any cause is set and enabled. A write frame to
IRQ_STATUS returns the causes before the clear, so one frame reads and clears
exactly the causes it saw. ctrl keeps the causes that the frame read at bit 15
and clears only those of them that the data bits name. A cause that arrives
after the read, up to and including the cycle of the clear, stays set and is
returned by the next frame.

.. regmap begin: IRQ_STATUS (generated by scripts/regmap.py, edit the register map)

===  ==========================================================
Bit  Cause
===  ==========================================================
0    superframe phase needed (``sf_phase_needed`` rose)
4:1  port p lost (``port_lost[p]`` rose)
5    report queue overflow (``report_overflow`` pulse from mem)
6    history late (``history_late`` pulse from track)
7    a bank became free
8    MDIO command done
9    domain status read failed (domain in reset or timed out)
10   table write refused
===  ==========================================================

.. regmap end: IRQ_STATUS

Events from a domain are ignored while ctrl sees that domain in reset, so a
reset does not raise causes of its own.

ctrl keeps its interrupt level in a register, and the pin is driven by one
more register on mem_clk (``ctrl_irq_pin``), because ctrl_clk stops when
PLL A loses lock. The level and ``pll_a_locked`` each pass a ``cdc_sync``
into mem, and the pin register takes their AND. The pin therefore changes
only at a mem_clk edge and never glitches, and it is low while PLL A is
unlocked (design review R14). It follows ctrl's level 16 to 32 ns (two to
four mem_clk cycles) later, and it is low within 32 ns of LOCK falling.
When a clear meets a loss of lock, the pin can rise for whole mem_clk cycles
before it falls, because it shows each state that mem saw. SPI is
unavailable until PLL A has relocked.

Neither the synchronizers nor the pin register is reset, so the pin keeps
reporting through a mem reset and a PLL B loss as long as mem_clk runs. If
mem_clk stops, the pin holds its last level until the clock returns. After
configuration the pin is low until PLL A is locked and mem_clk has run for
three cycles.

MDIO
^^^^

MDIO_COMMAND holds ``wdata`` in bits 15..0, ``reg_addr`` in bits 20..16,
``phy_addr`` in bits 25..21 and ``cmd_write`` in bit 26. A write starts the
command, which crosses to mem through ``cdc_handshake`` and reaches
``mdio_master`` as a one-cycle ``mdio_cmd_valid`` when it is not busy.

.. regmap begin: MDIO_RESULT (generated by scripts/regmap.py, edit the register map)

====  =====================================================================
Bits  MDIO_RESULT
====  =====================================================================
15:0  read data of the last completed command
16    busy, a command is in flight
17    complete, the last accepted command finished
18    rejected, the last write to MDIO_COMMAND came while busy or while mem
      was in reset, and was dropped
19    aborted, mem was reset while the command was in flight
====  =====================================================================

.. regmap end: MDIO_RESULT

Configuration copies
--------------------

Each domain has a ``ctrl_shadow`` with one ``cdc_handshake`` as wide as its
fields (551 bits for dsp, 72 for track, 208 for mem). ctrl starts a transfer
when the domain is out of reset and either holds no copy or the host has
asked for an apply. The handshake takes its own snapshot of the register
fields in the start cycle, so a copy is always one coherent set of fields.

In the domain, the first copy after its reset is taken at once and
``*_cfg_loaded`` rises. The domain holds its start (timeline, warm-up, report
transmit) until then. Later copies wait in the handshake register and are
taken at the domain's apply point: the cycle of ``dsp_slot_start`` or any
cycle with ``dsp_timeline_idle`` high, any cycle with ``track_apply_ok``
high, or any cycle with ``mem_apply_ok`` high. The outputs change at the end
of that cycle, so a unit that samples a field in the ``dsp_slot_start`` cycle
still sees the old value. For example, the timeline takes ``active_bank``
into ``tl_bank`` at a slot boundary, and a new bank applied at boundary n is
used from boundary n + 1. The chain correction stages its fields so that the
new copy is in force from the first output of the slot (front chapter,
Sample stream).

``dsp_timeline_idle`` is high while the timeline is stopped and no port
reader asks for a start. A copy applied before the timeline starts, as in
the power-up order of the interface document, is then in force from the
start, with the port offsets that place it. The flag is low from the cycle
after a reader enters its hold, and the timeline starts two cycles after
that from start positions registered from the offsets, so a copy taken while
the flag is high is always in the start position. An apply that meets a
request waits for the next slot boundary.

While a domain is in reset its copy reads 0 and ``*_cfg_loaded`` is low. A
full reload starts two to three ctrl cycles after ctrl sees the reset
released and completes in about ten ctrl cycles. ctrl decides from the
domain's own ``*_cfg_loaded``, brought back through a synchronizer, so a
reset that ctrl did not see still ends in a reload.

Tables
------

=========  =========================  =======  ==============================
Table      dsp read port              Size     RAM
=========  =========================  =======  ==============================
schedule   ``sched_rd_addr[11:0]``    4096×8   2 EBR
UE         ``ue_rd_addr[7:0]``        256×8    1 EBR
root       ``root_rd_addr[3:0]``      16×8     distributed RAM
=========  =========================  =======  ==============================

Each RAM is used as a true dual-port RAM. ctrl writes and reads on one port,
with one address for both, and dsp reads on the other. The root table is
distributed RAM, so synthesis keeps one copy for each read port. Each write
lands in the RAM one ctrl cycle after the end of its frame. A read leaves
the RAM one ctrl cycle after the header and is then handled like a register
read, long before bit 24. dsp reads with one cycle of latency, as fixed in
the interface chapter. Schedule cells 1920 to 2047 of each bank are stored
but never read by dsp.

Refused table writes
^^^^^^^^^^^^^^^^^^^^

ctrl refuses a table write that dsp could see half done or that names a UE
the image does not have:

* A write to the schedule or UE table in bank b is refused when the timeline
  holds a loaded superframe phase (STATUS bit 24) and bank b is not free
  (STATUS bit 12 + b is 0).
* A SCHEDULE write with bit 7 (valid) set and bits 6..0 at or above
  UE_COUNT is refused in any bank and at any time.

ROOT_TABLE writes are never refused, because the root table is not banked
(see Where requests meet). While dsp is in reset, or its timeline runs
without a loaded phase, every bank can be written. A refused write leaves
the table unchanged. It adds one to the count in TABLE_ERRORS, sets the bit
of its reason there and sets interrupt cause 10. A write refused for both
reasons counts once and sets both bits.

.. regmap begin: TABLE_ERRORS (generated by scripts/regmap.py, edit the register map)

====  =========================================================
Bits  TABLE_ERRORS
====  =========================================================
15:0  refused table writes since the last clear, held at 0xFFFF
16    a write into a bank in use was refused
17    a schedule cell for a UE at or above UE_COUNT was refused
====  =========================================================

.. regmap end: TABLE_ERRORS

Bits 16 and 17 stay set until the clear. Any write to TABLE_ERRORS clears
the register, whatever its data, and the write frame returns the value
before the clear, as for IRQ_STATUS. A refusal in the same cycle as the
clear is kept, so the count is then 1 with the refusal's bit set. Since a
frame carries one access, this cannot happen from SPI alone. Clearing
TABLE_ERRORS leaves cause 10 set, and clearing the cause leaves
TABLE_ERRORS.

The decision is taken in the ctrl cycle in which the write would land, from
STATUS bits 0, 12, 13 and 24 as ctrl sees them in that cycle. These lag dsp
and track by two or three ctrl cycles, which gives two race edges. Counting
ctrl clock edges after the event, with the write landing on edge k:

=================================  ============  ==========  ===========
Event in dsp                       k = 1 or 2    k = 3       k ≥ 4
=================================  ============  ==========  ===========
``tl_sf_valid`` rises              accepted      either      refused
dsp enters reset                   refused       either      accepted
=================================  ============  ==========  ===========

The outcome at k = 3 depends on where the first synchronizer flop resolves.
In simulation it is refused after the phase and accepted after the reset.
A write accepted just after the phase was taken can meet a dsp read of the
same cell, so the host writes the bank in force before it asks for the phase
(APPLY bit 3) and finishes before the next frame pulse, when the timeline
takes it. Bank-free status claims a bank through ACTIVE_BANK in the cycle
after the write to ACTIVE_BANK, so there is no race on that side. A track
reset clears both bank-free bits, so while a phase is loaded every schedule
and UE write is refused until track is back and a bank is free again.

Bank-free status
^^^^^^^^^^^^^^^^

Bank b is free when all of these hold:

* no one claims it: ACTIVE_BANK, the ``active_bank`` copy in dsp, a copy on
  its way to dsp and ``tl_bank`` all differ from b,
* it has been unclaimed for one slot (30,720 ctrl cycles, 0.5 ms),
* every descriptor that dsp issued with it has been retired by track,
* both dsp and track are out of reset.

The one-slot wait is needed because a slot's last windows are cut about
72 µs after the next slot has begun, so descriptors of the old bank still
appear after ``tl_bank`` has moved on. One slot leaves a margin of about
seven.

The counts ``issued_count_bank0/1`` (dsp) and ``retired_count_bank0/1``
(track) are Gray coded, driven from registers, and pass through
``cdc_sync``. dsp and track restart their counts in their own resets, so we
keep a base per bank and take it again as the difference of the two counts
when both domains are out of reset after either was reset. A descriptor of
the old timeline that retires after that makes the count negative, and the
negative part is absorbed into the base. This is safe because no window is
cut after a dsp reset until the host has loaded the superframe phase and a
frame pulse has passed, which takes far longer than track needs to finish
its old descriptors.

Status reads
------------

A read at 0x0100 + n, 0x0200 + n or 0x0300 + n fetches status word n from
dsp, track or mem. ctrl sends n with a two-bit tag through ``cdc_handshake``.
The domain puts n on ``<domain>_status_addr[7:0]`` in the cycle the request
arrives, samples ``<domain>_status_data[31:0]`` in the next cycle and sends it
back with the same tag. The top level may therefore register its status
multiplexer once. A normal read takes about ten ctrl cycles.

========  ===========  ==================================================
Result    Data         When
========  ===========  ==================================================
0         status word  the domain answered
1         0xFFFFFFFF   ctrl saw the domain in reset at the start or while
                       waiting
2         0xFFFFFFFF   no answer within 48 ctrl cycles (781 ns), or the
                       previous request to that domain is still unanswered
========  ===========  ==================================================

Results 1 and 2 set interrupt cause 9, and STATUS_RESULT keeps the result of
the last read. The tag steps only when a request really leaves, and a
request leaves only after the previous one has been taken, so an answer that
arrives after its read timed out never matches the read that is waiting.

History generation
------------------

``history_gen[3:0]`` counts track and mem resets. It steps once at the
start of every period in which ctrl sees track in reset, mem in reset or
``pll_b_locked`` low. It is cleared only by the board reset and reads 0
after it, because the reset periods of track and mem that the board reset
starts are not counted. The count is
carried in Gray code through ``cdc_sync`` into track (``track_history_gen``)
and mem (``mem_history_gen``). These synchronizers are not reset, so the
value stays valid through the receiving domain's own reset. The new value
reaches both domains about 100 ns after the reset starts. A track or mem
reset therefore must last at least 200 ns, which soft resets (one frame) and
PLL B loss of lock always do. Note that after a track reset alone the count
also changes in mem while mem is running, which is what lets mem drop the
old track's requests.

PLL A loss of lock is a special case, because ctrl_clk stops with dsp and
track. ctrl sees their resets only if they are still held when ctrl_clk runs
again. The top level must therefore keep dsp and track in reset for at
least 200 ns after PLL A has relocked. Otherwise the generation does not
step, and a dsp or track copy may be reloaded with the last copy sent before
the loss instead of the current register file.

Where requests meet
-------------------

===========================================  =================================================
Case                                         Outcome
===========================================  =================================================
Host writes a bank that is not free          Refused while a phase is loaded (STATUS bit 24),
                                             counted in TABLE_ERRORS, cause 10. Accepted
                                             without a loaded phase, when dsp reads no table.
Table write as the timeline takes its phase  Accepted up to two ctrl cycles after
                                             ``tl_sf_valid`` rises, refused from the fourth
                                             (Refused table writes).
Schedule cell for a UE at or above           Refused, TABLE_ERRORS bit 17, cause 10.
UE_COUNT
Host writes the root table while sounding    Accepted, never refused. dsp may read the old or
symbols are processed                        the new root, and a read in the same cycle as the
                                             write of the same root returns an undefined
                                             value. Roots are not banked, so the host changes
                                             them only while no phase is loaded or accepts
                                             that one symbol's windows are wrong.
Host writes calibration or other fields      Only the register file changes. Each domain keeps
in use                                       its copy until the next apply point after an
                                             apply command.
dsp apply while the timeline is stopped      Taken at once, unless a port asks for a start
                                             in that cycle.
Two applies before one apply point           The later copy replaces the earlier one.
Apply while the domain is in reset           The reload after the reset carries it.
Apply in the first cycle after a reset       Either the reload carries it or it follows as a
                                             second, identical copy taken at the next apply
                                             point. The value is the same.
Register access during a domain reset        Normal. The register file and tables are in ctrl.
Table write during a dsp reset               Accepted in every bank, and always safe because
                                             dsp reads no table while in reset. The first two
                                             ctrl cycles of the reset may still refuse.
Table write during a track reset             Refused in both banks while a phase is loaded,
                                             because neither bank is free.
Status read of a domain in reset             0xFFFFFFFF, result 1, cause 9.
Status read in the first cycle after the     Either the status word (result 0) or 0xFFFFFFFF
domain's reset ends                          with result 1, never a timeout or a wrong word.
Superframe phase load during a dsp reset     Rejected, STATUS bit 15.
MDIO command during a mem reset or while     Rejected, MDIO_RESULT bit 18.
busy
mem reset with an MDIO command in flight     Aborted, MDIO_RESULT bit 19.
Write and read of one register in a frame    The frame returns the value before the write,
                                             and the write takes effect after bit 55. This
                                             holds for table entries and TABLE_ERRORS too.
===========================================  =================================================

Additional ports
----------------

The interface chapter lists the configuration outputs, tables, status ports
and soft resets. ``ctrl_unit`` also has these ports:

=========================  ======  ====  =================================================
Port                       Domain  Bits  Function
=========================  ======  ====  =================================================
``spi_miso_oe``            —       1     MISO output enable, follows ``spi_cs_n`` low
``cal_tone_en``            ctrl    1     calibration tone pin, TONE_CONTROL bit 1
``pll_b_locked``           async   1     PLL B lock, treated as a mem reset while low
``tl_bank``                dsp     1     bank in force from the timeline
``dsp_timeline_idle``      dsp     1     timeline stopped and no start request
``tl_sf_valid``            dsp     1     the timeline holds a loaded superframe phase
``sf_phase_needed``        dsp     1     timeline running without a loaded phase
``port_lost``              dsp     4     port p lost
``history_late``           track   1     pulse, an occasion's history came late
``report_overflow``        mem     1     pulse, a report record was dropped
``track_history_gen``      track   4     ``history_gen`` seen in track
``mem_history_gen``        mem     4     ``history_gen`` seen in mem
``mdio_*``                 mem     —     ``mdio_master`` command and result
=========================  ======  ====  =================================================

The parameter ``UES`` (default 96) sets UE_COUNT and the schedule check.
``receiver_top`` passes its own ``UES`` on.

Verification
------------

``tests/unit/ctrl/run.sh`` lints every file of ``rtl/ctrl`` with Verilator and
runs ``tb_ctrl_unit`` in Icarus with SCK at 7.04 MHz (142 ns), the limit
above, and ``UES`` at 104. Stand-ins for dsp, track and mem give a slot strobe
every 600 dsp cycles, apply windows, status words, Gray counters and an MDIO
master, and the dsp stand-in raises ``tl_sf_valid`` on request and clears it
in its reset. ctrl_clk can be stopped together with the PLL A lock that
``ctrl_unit`` sees, as the PLL does. ``ctrl_irq_pin`` sits behind
``ctrl_unit`` as in the top level. Monitors fail the run if any copy changes
away from its apply point, if MISO is undriven or unknown when sampled, or if
the interrupt pin changes away from a rising mem_clk edge. The bank-free hold
is cut to 200 cycles for the run. The testbench drives ``ctrl_unit`` without
the I/O registers of the top level, so SCK and MOSI reach the logic one cycle
earlier than in the receiver. The pin-level ``host_checks`` case runs the
whole path.

For the race edges the host holds a write before its last SCK edge, and the
testbench moves the event in dsp in steps of one dsp cycle across the moment
the write lands. It counts ctrl clock edges from the event to the landing
edge and requires the outcome of the table under Refused table writes.

=================================  ============================================================
Test                               Checks
=================================  ============================================================
identity                           IDENTITY and VERSION
ue_count                           UE_COUNT equals ``UES`` and ignores writes
reset_values_and_initial_load      reset values, all three copies loaded, no unknown output
register_write_read                write and read back with unused bits masked
write_and_read_in_one_frame        a write frame returns the old value
table_write_dsp_read               schedule, UE and root entries read back from the dsp ports
table_read_back                    the same entries read over SPI, and write frames that
                                   return the old entry
apply_at_slot_boundary             no change without apply, one change each at the apply point
apply_while_idle                   with the stand-in timeline stopped, an apply taken without a slot
                                   strobe, held while a start is requested and taken once the
                                   request falls
reload_after_dsp_reset             full reload carries unapplied writes
spi_during_dsp_reset               registers, tables, status read result 1, phase load rejected
status_read_at_reset_release       release swept over 23 points around the request
apply_at_reset_release             release swept over 12 points around the apply command
status_read_timeout                stopped mem clock, result 2, recovery
stale_answer_dropped               an answer that comes after its timeout is not taken
bank_free                          bank switch, late descriptor, free only after retirement
bank_free_after_dsp_reset          count restart and a late retirement
table_refusal_bank_in_use          no phase, then a phase with the bank in force, the free bank,
                                   the root table, a bank claimed by ACTIVE_BANK, a bank with
                                   a descriptor outstanding, a track reset and a dsp reset
table_refusal_ue_range             cells for UE_COUNT − 1, UE_COUNT and 127, an invalid cell,
                                   a UE table entry, and a write refused for both reasons
table_errors_clear_saturation      the clearing frame returns the old value, the count stops
                                   at 0xFFFF (preset to 0xFFFD through the hierarchy)
table_refusal_interrupt            cause 10 on a refusal only, ``host_irq_n``, the clear
table_refusal_at_phase_edge        ``tl_sf_valid`` rising at 13 points around the landing
table_refusal_at_dsp_reset         dsp reset starting at 13 points around the landing
host_irq_pin                       the pin follows ctrl, is low while PLL A is unlocked,
                                   a clear meets a loss of lock at 13 points, a mem reset and
                                   a PLL B loss leave it alone, a stopped mem_clk holds it
interrupts                         causes, masking, read and clear in one frame, a cause
                                   raised while a clearing frame is held before its last
                                   SCK edge is kept and returned by the next frame
superframe_phase_load              one pulse with the written phase
mdio                               write, read, rejection while busy
history_generation                 soft track reset and PLL B loss step the count, reloads
write_frame_at_pll_a_loss          ten write frames cut by a stopped ctrl_clk and lost lock at
                                   bits 8 to 55 for 0.3 to 2.8 µs, most of them ending inside
                                   the host's IDENTITY polls, leave their registers unchanged,
                                   IDENTITY answers again and a later write lands
first_frame_after_ctrl_reset       a write frame cut by the board reset writes nothing, the
                                   first frame after the reset reads a table entry, the tables
                                   are kept and TABLE_ERRORS is cleared
=================================  ============================================================

All 29 tests pass in about 60 s. In the reset-release sweep, 16 reads were
answered and 7 met the reset, and in the apply sweep 9 applies were carried
by the reload and 3 followed it. After the phase, 6 writes landing on edges
up to 2 were accepted and 7 from edge 3 on were refused. After the start of
a dsp reset, 5 writes up to edge 2 were refused and 8 from edge 3 on were
accepted. The interrupt pin changed 63 times, every time at a mem_clk edge.

We saw the checks fail on planted faults: a copy that applies on arrival, a
status read that ignores the tag, and SCK at 25 MHz. Each of these faults,
planted in a copy of ``rtl/ctrl``, also failed the run: a refusal that
ignores ``tl_sf_valid``, one that ignores the bank-free bits, the UE check
off by one and without the valid bit, a count that wraps, bit 16 kept by the
clear, no cause 10, a constant UE_COUNT, a table read that returns 0 or takes
the RAM output in the header cycle, the phase seen two cycles late, the pin
formed by a gate as before, a pin that ignores the PLL A lock, and a count
that the board reset leaves. An IRQ_STATUS clear by the write data alone
fails ``interrupts``, and an SPI slave whose frame state outlives the
stopped clock fails ``write_frame_at_pll_a_loss``, with 8 of 10 registers
changed, 7 of them to words made of two frames. Timing with real pad delays
was not simulated, and the wiring of ``tl_sf_valid``, ``UES``,
``pll_a_locked`` and the pin stage in ``receiver_top`` is covered by the
lint of the whole design and the pin-level cases only.

Implementation results
^^^^^^^^^^^^^^^^^^^^^^

Out-of-context, yosys ``synth_ecp5 -nowidelut`` and nextpnr-ecp5 on the
LFE5U-85F-8BG756, with the table read-back and the refusal logic and the
default ``UES``:

=================  ==========================================================
Item               Result
=================  ==========================================================
LUT4               1,413 (1,587 logic cells after packing, with carries and RAM)
Flip-flops         4,386
EBR                3
Distributed RAM    4 TRELLIS_DPR16X4 (root table, one copy for each side)
Multipliers        0
ctrl_clk Fmax      119.7 MHz, target 82 MHz
dsp_clk Fmax       203.6 MHz, target 163 MHz
track_clk Fmax     339.3 MHz, target 123 MHz
mem_clk Fmax       296.6 MHz, target 167 MHz
Crossing paths     1.13 to 1.97 ns worst routed per pair, all into handshake
                   data flops
=================  ==========================================================

These figures are from seed 1 alone with every clock at 82 MHz and static
placement. Before the change the same synthesis gave 1,345 LUT4, 4,355
flip-flops, 3 EBR and 2 TRELLIS_DPR16X4, and seeds 1 to 3 gave 118.2 to
122.8 MHz on ctrl_clk. The schedule and UE tables keep their 2 and 1 EBR,
because the ctrl read shares the ctrl write port. The logic added is the
refusal check, the 16-bit count, the table read multiplexer and one more
interrupt cause.

The unit as it stands now, with the capture trim registers, the SPI frame
reset and the IRQ_STATUS mask, was placed with the flow of
``scripts/ooc.sh`` (``UES`` 104, static placer, seeds 1 to 3, each clock
judged against its own target, run two seeds at a time). It takes 3,449 LUT4
and 5,575 flip-flops, and reaches:

=============  ======================  ==========
Clock          Fmax, seeds 1 to 3      Target
=============  ======================  ==========
ctrl_clk       102.3, 107.2, 107.7     82 MHz
dsp_clk        180.1, 179.3, 189.6     163 MHz
track_clk      311.4, 376.4, 343.3     123 MHz
mem_clk        224.4, 233.8, 253.5     167 MHz
=============  ======================  ==========

Most of the flip-flops are the three copies of the configuration (register
file, handshake snapshot and domain copy). They need no logic, so they cost
slices but almost no LUTs.
