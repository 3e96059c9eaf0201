Interfaces and word formats
===========================

This chapter fixes the word formats at every unit boundary, the top-level port
names and the messages between clock domains. The unit chapters give the
arithmetic inside each unit. Where a unit chapter and this one disagree, this
one is corrected first.

Numbers are two's complement unless marked unsigned. ``Qm.n`` is a signed
word with ``n`` fraction bits. ``round()`` is round half up on the two's
complement value, ``(x + 2**(s-1)) >> s``, and ``sat16()`` clamps to
−32768..32767. Complex words are stored with I in the upper half.

Top-level ports
---------------

The top module is ``receiver_top``. LVDS inputs are declared on the true (P)
pin only and the LPF gives the pair the 2.5 V LVDS standard (``IO_TYPE=LVDS``).

=====================  =====  ====  ====================================================
Port                   Dir    Bits  Function
=====================  =====  ====  ====================================================
``refclk_30m72``       in     1     30.72 MHz board reference, PLL A input
``osc_25m``            in     1     25 MHz oscillator, PLL B input
``board_reset_n``      in     1     board reset, asynchronous, active low
``lvds_clk``           in     4     port p clock pair, 122.88 MHz, DDR data
``lvds_frame``         in     4     port p frame pair (rising: word 0, falling: frame pulse)
``lvds_data``          in     24    port p data pairs at bits 6p+5..6p
``sdram_clk``          out    1     SDRAM clock, 125 MHz
``sdram_cke``          out    1
``sdram_cs_n``         out    1
``sdram_ras_n``        out    1
``sdram_cas_n``        out    1
``sdram_we_n``         out    1
``sdram_ba``           out    2
``sdram_addr``         out    12
``sdram_dqm``          out    4
``sdram_dq``           inout  32
``rgmii_txc``          out    1     125 MHz, 90° after the data
``rgmii_tx_ctl``       out    1
``rgmii_txd``          out    4
``mdc``                out    1
``mdio``               inout  1
``phy_reset_n``        out    1
``spi_sck``            in     1     mode 0
``spi_cs_n``           in     1
``spi_mosi``           in     1
``spi_miso``           out    1     driven only while ``spi_cs_n`` is low
``host_irq_n``         out    1     open-drain style, low while any enabled cause is set
``cal_tone_en``        out    1     enables the transceivers' calibration tone
=====================  =====  ====  ====================================================

LVDS port word
--------------

Each port carries two antennas (port p carries antennas 2p and 2p+1). A sample
group is four 12-bit words in consecutive port clock cycles: I of antenna 2p,
Q of antenna 2p, I of antenna 2p+1, Q of antenna 2p+1. Data pair n carries word
bit n+6 on the rising edge and bit n on the falling edge. On the frame pair the
rising-edge bit is 1 on word 0 of every group, and the falling-edge bit is 1 on
word 0 of the group that holds the sample taken at a radio-frame boundary. The
transceiver launches data centred between clock edges.

Inside the FPGA a port word is 14 bits: ``{frame_pulse, word0, data[11:0]}``.
This is also the width of the port FIFO.

Sample streams in dsp
---------------------

Each half carries four antennas interleaved one per dsp cycle, antenna
``4h + (cycle mod 4)`` for half h. A stream has a valid strobe, a ``first``
strobe on antenna 0 of the first sample of a symbol window, and a tag:

============  ====  ==========================================================
Field         Bits  Meaning
============  ====  ==========================================================
``slot``      6     superframe slot 0..59
``symbol``    4     symbol 0..13
``bank``      1     schedule bank in force for this slot
``tl_gen``    4     timeline generation, counts timeline restarts
``sf_count``  16    superframe count since the timeline started
``lost``      4     antennas of this half replaced by zeros (bit per antenna)
``sf_valid``  1     superframe phase loaded since the last timeline start
============  ====  ==========================================================

==========================  ================================  ============================
Boundary                    Word                              Scale
==========================  ================================  ============================
port reader → correction    12-bit I, 12-bit Q                as received
correction → FFT            16-bit I, 16-bit Q                ``sat16(g·(x − o)·16)`` before delay
FFT → comb transform        16-bit I, 16-bit Q per bin        about X[k]/32, bit-reversed order
comb transform → window     16-bit I, 16-bit Q per tap        about x[t]/64 of the de-spread comb
window buffer → aligner     32-bit word, one tap              as cut
aligned tap                 16-bit I, 16-bit Q                rounded and saturated
accumulator                 18-bit I, 18-bit Q (36-bit EBR)   sum of up to four aligned taps
==========================  ================================  ============================

Window
------

A window is 8 antennas × 32 taps of 16-bit I/Q. Word address ``32·a + t`` holds
tap t of antenna a. The left window-buffer half stores antennas 0 to 3
(addresses 0 to 127 of the occasion) and the right half antennas 4 to 7. The
buffer holds 32 occasions, so a half is 32 × 128 words.

Tap t of a window with start s for a UE on cyclic shift c is comb-transform
output ``(128·c + s + t) mod 256``.

Window descriptor (dsp → track)
-------------------------------

One descriptor per scheduled occasion, through an asynchronous FIFO of 64
entries. An occasion that was dropped still sends its descriptor with
``dropped`` set, so track can invalidate the ring entry.

=================  ====  ========================================================
Field              Bits  Meaning
=================  ====  ========================================================
``ue``             7     UE 0..103
``slot``           6     superframe slot
``symbol``         2     sounding symbol 10..13 as 0..3
``comb``           2     comb 0..3
``shift``          1     cyclic shift 0 or half a period
``bank``           1     schedule bank of the slot
``window_start``   8     window start used to cut the window
``buffer_index``   5     window-buffer slot (valid when not dropped)
``lost``           8     antennas that were zeros during the symbol
``dropped``        1     window buffer was full, no taps stored
``tl_gen``         4     timeline generation
``sf_count``       16    superframe count
=================  ====  ========================================================

The occasion time in samples is
``(sf_count·60 + slot)·15360 + 1096·(symbol + 10) + 88``, counted modulo 2**32
from the timeline start.

History store (track ↔ mem)
---------------------------

Each UE has a ring of 8 entries of 1 KB at SDRAM byte address
``ue·8192 + entry·1024``. An entry is a raw window (256 words, address order
above). Occasion k of a UE uses entry ``k mod 8``.

Track sends commands through one asynchronous FIFO. The controller executes
them strictly in order.

==========  ===============================================================
Command     Fields
==========  ===============================================================
``WRITE``   ``gen[3:0], aligner, ue[6:0], entry[2:0]``. Queued only after its
            256 data words are in the write-data FIFO.
``READ``    ``gen[3:0], aligner, ue[6:0], entry[2:0], seq[3:0]``. The
            controller starts the SDRAM burst only when the read-data FIFO has
            room for the header and 256 words, and returns a header word
            ``{gen, aligner, seq, ue, entry}`` followed by the 256 words.
==========  ===============================================================

``gen`` counts track and mem resets. Each side drops a command or burst whose
``gen`` differs from its own.

Report record (track → mem)
---------------------------

One record per processed occasion, eight 32-bit words, through an
asynchronous FIFO of 64 records. The MAC copies records into the UDP payload
in this order, most significant byte first.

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
(the Doppler acquired earlier was taken back, and the record reports zero),
bit 7 reserved.

Crossing primitives
-------------------

Every crossing uses a primitive from ``rtl/common``: ``cdc_sync`` (two-flop
synchronizer), ``cdc_pulse`` (toggle pulse), ``cdc_handshake`` (request and
acknowledge with a data word), ``async_fifo`` (Gray pointers, one EBR or
distributed RAM) and ``reset_sync`` (asynchronous assertion, synchronous
release). No other logic may carry a signal between clocks.

Sounding waveform
-----------------

A UE on sounding symbol ``s`` (10 to 13), comb ``c``, cyclic shift ``h`` and
root ``q`` sends, on subcarrier ``k``:

* ``k_n = k0(c) + 4n`` for ``n = 0..152``, with ``k0(c) = −306 + ((c − 2) mod 4)``,
  so comb 2 starts at −306, comb 3 at −305, comb 0 at −304 and comb 1 at −303
* ``X(k_n) = z_q[n mod 151] · exp(−jπ·h·k_n/4)``
* ``z_q[m] = exp(−jπ·q·m·(m+1)/151)`` for ``m = 0..150``

Subcarrier k sits in FFT bin ``k mod 1024``. The factor ``exp(−jπ·h·k/4)`` is a
cyclic delay of 128 samples, so the second UE of a comb appears 128 taps after
the first in the comb transform. The root comes from the root table, one entry
per sounding symbol and comb (16 entries, 1 to 150).

Symbol n of a slot has its FFT window at slot samples ``1096·n + 88`` to
``1096·n + 1111``.

Schedule cell index, 0 to 1919:
``cell = ((slot·4 + (symbol − 10))·4 + comb)·2 + shift``. A table entry is 8 bits,
``{valid, ue[6:0]}``. The UE table holds an 8-bit window start per UE and bank.
The default 96-UE schedule places UE u in every slot with ``slot mod 3 = u div 32``,
on symbol ``10 + (u mod 32) div 8``, comb ``(u mod 8) div 2`` and shift ``u mod 2``.

Unit interfaces
---------------

Every module has one clock and one active-high reset per domain it touches,
named ``port_clk``, ``dsp_clk``, ``track_clk``, ``ctrl_clk`` and ``mem_clk``
(``clk`` and ``rst`` in single-domain modules). Resets come from
``reset_sync`` and are used synchronously inside the units.

Timeline (dsp)
^^^^^^^^^^^^^^

=====================  ====  ======================================================
Signal                 Bits  Meaning
=====================  ====  ======================================================
``tl_run``             1     timeline running
``tl_phase``           2     dsp cycle within the sample, 0 to 3
``tl_sample``          14    sample within the slot, 0 to 15359
``tl_slot``            6     superframe slot, 0 to 59 (valid once ``tl_sf_valid``)
``tl_frame_sample``    19    sample within the radio frame, 0 to 307199
``tl_sf_count``        16    superframe count
``tl_gen``             4     timeline generation
``tl_sf_valid``        1     superframe phase loaded
``tl_bank``            1     schedule bank in force for the current slot
=====================  ====  ======================================================

Port reader output (dsp), per port
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``sample_valid`` pulses once per sample at ``tl_phase == 0`` with the sample at
``tl_sample`` on ``ant0_i, ant0_q, ant1_i, ant1_q`` (12 bits each) and ``lost``.
A lost port presents zeros and ``lost`` set.

Sample stream (dsp), per half
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``valid``, ``first``, ``re[15:0]``, ``im[15:0]`` and ``tag[35:0]``. Only the
1,024 window samples of sounding symbols 10 to 13 are valid, four antennas
interleaved sample by sample. ``first`` marks antenna 0 of the first sample
of a symbol, and ``tag`` is valid with ``first``:

=============  ==========
Tag field      Bits
=============  ==========
``slot``       ``[5:0]``
``symbol``     ``[9:6]``
``bank``       ``[10]``
``tl_gen``     ``[14:11]``
``sf_count``   ``[30:15]``
``lost``       ``[34:31]``
``sf_valid``   ``[35]``
=============  ==========

The FFT output has the same signals with bins in bit-reversed order: word
``4j + a`` holds bin ``bitrev10(j)`` of antenna a. The comb de-spread therefore
sees each comb as a contiguous block of 256 bin pairs in bit-reversed order.

Window buffer
^^^^^^^^^^^^^

A single allocator (``window_alloc``, dsp) looks up the schedule and UE tables
once per occasion, decides accept or drop, and sends the decision,
``buffer_index`` and window start registered to both comb units. The track
domain reads both halves with one address ``{buffer_index[4:0], antenna[1:0],
tap[4:0]}`` and one cycle of latency, and frees the oldest buffer entry with a
``wb_retire`` pulse. Entries are freed in allocation order.

Table read ports (dsp)
^^^^^^^^^^^^^^^^^^^^^^

``ctrl_unit`` serves the tables to dsp with one cycle of latency:
``sched_rd_addr[11:0] = {bank, cell[10:0]}`` to ``sched_rd_data[7:0]``,
``ue_rd_addr[7:0] = {bank, ue[6:0]}`` to ``ue_rd_data[7:0]`` (window start), and
``root_rd_addr[3:0] = {symbol − 10, comb}`` to ``root_rd_data[7:0]``.

Aligner passes (track)
^^^^^^^^^^^^^^^^^^^^^^

The scheduler drives each aligner with one command per pass over a 256-word
window. A pass reads its words in address order ``32a + t`` from the source
named in the command.

=============  ====  ==========================================================
Field          Bits  Meaning
=============  ====  ==========================================================
``ue_local``   6     UE within the aligner, ``ue >> 1``
``op``         2     0 load (sum = aligned), 1 add, 2 subtract
``is_new``     1     this pass carries the new occasion
``last``       1     final pass, the written sums go to the estimator
``shift``      10    signed integer tap offset n
``mu``         8     fraction of a tap, unsigned Q0.8
``phase``      16    derotation, 65536 = one turn
``source``     1     0 window buffer, 1 history read data
=============  ==========================================================

Aligned tap t of antenna a is ``x_a`` interpolated at ``t + n + mu/256`` with
the four-tap Farrow of the aligner chapter, input taps outside 0..31 taken as
zero, then multiplied by ``exp(−j2π·phase/65536)``, rounded and saturated to
16 bits. With the tracked delay D (unsigned Q8.8 taps from the cyclic-shift
origin) and the window start ``s`` of the entry, ``n + mu/256 = D − s − 8``, so
the tracked path lands on aligned tap 8.

History and report ports (track side of ``history_store``)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Valid and ready streams: ``hist_cmd[23:0] = {read, gen[3:0], aligner, ue[6:0],
entry[2:0], seq[3:0], 4'b0}``, ``hist_wdata[31:0]``, ``hist_rdata[31:0]`` with
``hist_rdata_header`` on the header word, and ``report_word[31:0]`` with
``report_last`` on word 7 of a record.

Configuration and status (ctrl ↔ domains)
------------------------------------------

``ctrl_unit`` keeps the register file and hands each domain a shadow copy.
A domain's copy is loaded whole, after the domain's reset (full reload,
``*_cfg_loaded`` rises when done) and on the host's apply command. dsp and
track apply a new copy at a slot boundary, mem between frames. dsp also
takes one at once while its timeline is stopped. The names and widths below
are the contract between ``ctrl_unit`` and the units.

=========================  ======  ======  ================================================
Signal                     Domain  Bits    Meaning
=========================  ======  ======  ================================================
``port_offset``            dsp     4×8     signed, samples, port p in ``[8p+7:8p]``
``chain_gain``             dsp     8×16    unsigned Q2.14
``chain_offset_i``         dsp     8×12    signed, LSB of the port word
``chain_offset_q``         dsp     8×12
``chain_int_delay``        dsp     8×4     samples, 0 to 15
``chain_mu``               dsp     8×16    fractional delay, unsigned Q0.16 samples
``tone_enable``            dsp     1       tone correlator running
``tone_step``              dsp     32      tone phase step, 2**32 = one turn per sample
``tone_length_log2``       dsp     5       correlation length 2**n samples
``active_bank``            dsp     1       schedule bank taken at the next slot boundary
``sf_phase``               dsp     2       superframe phase for the next frame pulse
``sf_phase_load``          dsp     pulse   load ``sf_phase`` at the next frame pulse
``track_delay_gain``       track   16      unsigned Q0.16 loop gain
``track_doppler_gain``     track   16      unsigned Q0.16 loop gain
``track_move_delay``       track   16      Q8.8 taps, estimate-moved threshold
``track_move_doppler``     track   16      1/16 Hz, estimate-moved threshold
``track_max_age``          track   8       occasions before a forced rebuild
``mac_source``             mem     48
``mac_destination``        mem     48
``ip_source``              mem     32
``ip_destination``         mem     32
``udp_source_port``        mem     16
``udp_destination_port``   mem     16
``flush_timeout``          mem     16      µs from the first queued record to send
=========================  ======  ======  ================================================

Status goes the other way through a capture request and acknowledge: ``dsp_status``,
``track_status`` and ``mem_status`` (32-bit words each, laid out in the register map).
Soft resets leave ctrl as levels ``soft_reset_port[3:0]``, ``soft_reset_dsp``,
``soft_reset_track`` and ``soft_reset_mem``, and the top level feeds them to the
domains' reset synchronizers.
