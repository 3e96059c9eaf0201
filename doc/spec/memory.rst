History store, report MAC and MDIO
==================================

Everything in this chapter runs in the mem domain at 125 MHz from PLL B,
except the track side of the two crossings. ``history_store`` keeps every
UE's ring of eight raw windows in a 32-bit SDR SDRAM and serves the
scheduler's WRITE and READ commands. ``report_mac`` queues the 8-word report
records and sends them as UDP datagrams on the RGMII transmit port.
``mdio_master`` gives ctrl clause 22 access to the PHY registers.

The word formats at the track boundary, the command fields and the report
record are fixed in doc/formats.rst ("History store", "Report record",
"History and report ports"). This chapter covers what happens behind them.

History store
-------------

Operation
^^^^^^^^^

Track talks to the store through three asynchronous FIFOs: commands (16
entries of 20 bits, distributed RAM), write data (512 words, one EBR) and
read data (512 words of 33 bits with a header flag, one EBR). The controller
takes one command at a time and runs it to completion, so commands execute
strictly in the order track issued them and a READ always sees every earlier
WRITE.

Every command moves exactly one 1 KB entry, which is 256 words in one half of
a 2 KB SDRAM row. The controller opens the row, issues 256 single-word column
commands on consecutive cycles and closes the row again (closed page). We
program burst length 1 and let the controller run the columns, because this
gives gapless transfers without burst terminate or full-page mode and keeps
the read pipeline a plain shift register.

A WRITE is accepted on ``hist_cmd`` only after its 256 words have been
accepted on ``hist_wdata``, so the scheduler sends the data first (or
alongside) and the command last. The write-data FIFO holds two bursts, so at
most two bursts may run ahead of their WRITE commands, or the scheduler
stalls for good. The controller starts the SDRAM burst only
when all 256 words are visible in the write-data FIFO. A READ starts only when
the read-data FIFO holds fewer than 224 words. That leaves room for the header
and 256 words, plus 31 words for the previous burst's data still in the read
pipeline, and it decodes from the top five bits of the fill. The header word
goes into the FIFO when the row is opened, and the data follow as they come
back from the SDRAM.

On the track side, read words pass one register and a four-word queue in
front of ``hist_rdata``, which sustains one word per track cycle. The header
word is ``{13'b0, gen, aligner, seq, ue, entry}`` with ``gen`` in bits 18:15.

Generations
^^^^^^^^^^^

``track_gen`` and ``mem_gen`` are the history generation seen in each domain.
They must change only while the link reset below is asserted. Stale work is
dropped in three places:

* track drops a READ whose ``gen`` differs from ``track_gen`` when it is
  accepted,
* mem drops a WRITE or READ whose ``gen`` differs from ``mem_gen`` when it
  reaches the head of the queue, and reads and discards the 256 words of a
  dropped WRITE,
* track drops a read burst whose header ``gen`` differs from ``track_gen``,
  header and all 256 words.

A stale WRITE is always forwarded to mem, because only mem can remove its
data from the write FIFO.

Link reset
^^^^^^^^^^

The FIFO primitive clears each side on that side's reset, so a reset of one
domain alone would leave the other side reading a half-cleared FIFO. We
therefore take each domain's reset into the other domain through a
``reset_sync`` of its own and OR it there with the local reset. Both sides of
all three FIFOs enter this link reset at once, asynchronously. Each side also
holds its own reset through a ``reset_sync`` (four stages on the mem side,
three on the track side, because ``track_clk`` is the slower clock). A side
leaves the link reset once both holds have run out, so the two sides are in
reset together for at least three cycles of each clock, whatever the length
of the reset, and both pointers are cleared before either moves again. A mem
reset of one cycle, for example, keeps the mem side in link reset for four
mem cycles and the track side for three track cycles after the reset ends. While it is
asserted ``hist_cmd_ready`` and ``hist_wdata_ready`` are low and
``hist_rdata_valid`` is low. The track side of the link reset leaves the store
as ``hist_link_reset``.

The scheduler is not reset by a mem reset, so it may be in the middle of a
write burst when the link reset comes. While ``hist_link_reset`` is high the
scheduler does not wait for the store. It lets every write word and every
WRITE it presents go in the cycle it presents them, without a handshake, so
that track keeps emptying the window buffer however long the reset lasts. The
track side counts these words with the accepted ones, so it keeps the word
position within the burst through the link reset and discards the rest of
that burst, whether the words come during the reset or after it. A WRITE
command is matched to the finished bursts in order, and the command of a
discarded burst is dropped, whether it is let go during the link reset or
accepted after it. A read burst in progress simply ends early. The next word
track presents is a header, because the register slice between the store and
the scheduler in ``receiver_top`` is cleared by ``hist_link_reset`` too. The
scheduler must treat every READ outstanding at a change of ``gen`` as lost.

Address map
^^^^^^^^^^^

The assumed part has 4 banks of 4,096 rows of 512 columns of 32 bits. Entry
``e`` of UE ``u`` (byte address ``u·8192 + e·1024``) is placed at:

======  ================  ============================
Field   Value             Example, UE 37 entry 5
======  ================  ============================
bank    ``e[2:1]``        2
row     ``u``             37
column  ``e[0]·256 + t``  256 to 511 for taps 0 to 255
======  ================  ============================

104 UEs use rows 0 to 103 of each bank, 832 KB of the 32 MB. Only one bank is
open at a time.

SDRAM commands and timing
^^^^^^^^^^^^^^^^^^^^^^^^^

Every figure of the SDRAM in this chapter is **assumed** for a 256 Mbit SDR
part with a 143 MHz speed grade, until the part is chosen. The mode word is
``0x030``: burst length 1, sequential, CAS latency 3, programmed write bursts.

=============  =============  ======  =====================================
Figure         Assumed value  Cycles  Controller
=============  =============  ======  =====================================
CAS latency    3              3       mode word
tRCD           18 ns          2.25    3 (ACTIVE to first column command)
tRP            18 ns          2.25    3 (PRECHARGE to next command)
tRAS           42 ns          5.25    at least 6, counter guards cut bursts
tRC            60 ns          7.5     at least 9 (tRAS plus tRP)
tRRD           12 ns          1.5     never reached, one bank open
tWR            2 clocks       2       2 (last WRITE to PRECHARGE)
tRFC           60 ns          7.5     8
tMRD           2 clocks       2       2
refresh        4,096 / 64 ms  1,953   one AUTO REFRESH every 1,500 cycles
power-up wait  100 µs         12,500  once after configuration
=============  =============  ======  =====================================

Refresh is requested every 1,500 cycles (12 µs) and issued between
transfers, and also while the controller waits for FIFO room or data. The
longest gap is therefore 12 µs plus one transfer of about 2.1 µs, within the
15.6 µs that 4,096 refreshes in 64 ms allow.

Initialization after configuration waits 12,500 cycles with CKE low for the
first half, then issues PRECHARGE ALL, two AUTO REFRESH and the mode register
set. ``sdram_ready`` rises with the mode register set. CKE, the power-up
counter and a flag that the part has been set up are the only registers that
keep their value through a mem reset (they start from their configuration
value), because the part is already powered.

A soft reset lasts at least one SPI frame (8 µs), longer than the refresh
slack, so the controller goes on refreshing while mem is held in reset. Once
the part has been set up, it issues PRECHARGE ALL 8 cycles into the reset,
which covers tRAS and tWR of a burst cut by the reset, an AUTO REFRESH 4
cycles later, and then one AUTO REFRESH every 1,500 cycles until the reset
ends. The first refresh in the reset comes at most 12 cycles after the last
refresh was due, so the longest gap stays as in normal operation. After the
reset the controller waits 8 cycles, which covers tRFC of a refresh in the
last reset cycle, and repeats the precharge, refreshes and mode set.
``sdram_ready`` rises at most 30 cycles after the reset ends (29 in the
``reset_edges`` unit test, which allows 40). A history command or write word
offered in the first cycle after a mem or track reset is taken at the fourth
track cycle after the release at the earliest, and the first read word after
it is the header of the new READ.

A write entry takes 266 cycles from ACTIVE to the next ACTIVE (256 data
cycles) and a read entry 265 cycles.

I/O timing
^^^^^^^^^^

The top level drives ``sdram_clk`` through an ODDRX1F with D0 = 0 and D1 = 1
on ``mem_clk``, so the SDRAM clock rises at the falling edge of ``mem_clk``
(180°). Every other output (CKE, command, bank, address, DQM, write data and
the DQ output enable) is registered once more in its I/O cell on the rising
edge of ``mem_clk``, which centres it on the SDRAM clock. We use ``OFS1P3BX``
for ``sdram_cs_n``, RAS, CAS, WE, DQM and the DQ enable, which power up high
(deselect, masked, released), and ``OFS1P3DX`` for the rest. The route from
each I/O register to its ball is the same 0.100 ns on every pin, so the output
timing does not depend on placement.

The I/O register comes one cycle after the controller's own register, because
write data come straight from the write FIFO's block RAM and could not reach
an I/O cell in the same cycle. The SDRAM therefore sees every command one
cycle later than the controller issues it, and ``READ_LATENCY`` is 6 in the
receiver. The unit testbench drives the SDRAM model from the controller's
registers directly and keeps the default of 5. The header word of a read
burst goes down a pipe of the same length as the data, so it reaches the
return FIFO after the last word of the previous burst. With the header
pushed at the ACTIVATE, as before, a READ_LATENCY of 6 put it in the same
cycle as that word, which was lost.

Read data cannot use an input register in the I/O cell, because an I/O cell
takes one clock and the DQ cells already run their output registers on
``mem_clk``. DQ is sampled by the fabric registers ``dq_sample`` on
``mem_clk_capture``, PLL B CLKOS2 set 2.4 ns after CLKOP (CPHASE 5, FPHASE 4,
one and a half cycles of the 625 MHz VCO), on the fourth ``mem_clk`` edge
after the READ leaves the I/O register. The phase lies inside the data window
at ``dq_sample`` on every routed seed. On the routing below it is nearer
the setup end on seeds 1 to 3 and nearer the hold end on seed 4 (External
interface timing, SDRAM).

The SDRAM figures are **assumed**. The FPGA figures are those of seed 1 of the
place and route of commit 5954fda (runs/2026-12-23-pnr-fraction) and the
Trellis timing data for speed grade 8, as derived in External interface
timing, SDRAM.

==============================================  =================
Figure                                          Value
==============================================  =================
``mem_clk`` to ``sdram_clk`` at the ball        2.658 to 3.036 ns
``mem_clk`` to an output ball, I/O register     2.937 to 3.311 ns
``mem_clk`` to the DQ enable at the ball        2.926 to 3.355 ns
DQ ball to ``dq_sample``, routed                1.647 to 3.725 ns
``dq_sample`` setup / hold                      0 / 0.231 ns
board trace, each way (clock and data matched)  0.6 to 0.8 ns
SDRAM tIS / tIH                                 1.5 / 0.8 ns
SDRAM tAC (CL 3) / tOH                          5.4 / 2.7 ns
PLL B output phase error and trace mismatch     ±0.2 ns
==============================================  =================

Times below are from the ``mem_clk`` edge at which the I/O register launches
the command. Each check takes the worse end of every range, so it holds at
both the fast and the slow corner.

======================  ===============================================  ========
Check                   Arithmetic                                       Margin
======================  ===============================================  ========
command setup at SDRAM  4 + 2.658 − 3.311 − 1.5 (tIS) − 0.2              1.647 ns
command hold at SDRAM   8 + 2.937 − 4 − 3.036 − 0.8 (tIH) − 0.2          2.901 ns
first write word setup  4 + 2.658 − 3.355 (enable) − 1.5 − 0.2           1.603 ns
read data valid from    16 + 4 + 3.036 + 0.8 + 5.4 (tAC) + 0.8 = 30.036
read data valid until   24 + 4 + 2.658 + 0.6 + 2.7 (tOH) + 0.6 = 34.558
capture setup           34.4 − 30.036 − 3.725 − 0 − 0.2                  0.439 ns
capture hold            34.558 + 1.647 − 34.4 − 0.231 − 0.2              1.374 ns
======================  ===============================================  ========

Write data, DQM and CKE use the command arithmetic, and the first word of a
burst is limited by its output enable. The sampled word moves
into ``mem_clk`` on the next edge, 5.6 ns later, six cycles after the
controller issues the READ. The unit testbench runs a fast and a slow corner
of these delays against the SDRAM model, which drives DQ unknown from tOH to
tAC after each edge and checks tIS and tIH on every input. Its corners are
those above, 1.647 to 3.725 ns for the DQ input among them.

Crossings
^^^^^^^^^

=================  ===============================  =================  ======
From → to          Signals                          Method             Bound
=================  ===============================  =================  ======
track → mem        commands, write data             ``async_fifo``     6.0 ns
mem → track        read data                        ``async_fifo``     6.0 ns
mem → track        ``sdram_ready``                  ``cdc_sync``       6.0 ns
mem_capture → mem  ``dq_sample`` to ``dq_capture``  one register pair  3.0 ns
track, mem → both  ``track_rst``, ``mem_rst``       ``reset_sync``     none
=================  ===============================  =================  ======

The capture-to-mem pair has 5.6 ns available, and the list's 3.0 ns bound
keeps it well inside. Each reset enters the other domain straight into a
``reset_sync``, with no gate in front, like every other domain reset, and has
no bound.

Bandwidth
^^^^^^^^^

The SDRAM peak is 500 MB/s. A transfer occupies 265 or 266 cycles for 256
words and refresh takes 9 cycles in 1,500, so the controller reaches about
95 % of the peak, 478 MB/s, with a full command queue. The testbench measured
463 MB/s (92.6 %) for one write to three reads with the commands issued by a
scheduler stand-in.

=================================  =====  =================
Traffic                            MB/s   Share of 463 MB/s
=================================  =====  =================
written (64,000 entries/s × 1 KB)  65.5   14 %
read (3 entries per occasion)      196.6  43 %
total                              262.1  57 %
budget (70 % of 500 MB/s)          350.0  76 %
=================================  =====  =================

The traffic and the 70 % budget are derived in Receiver specification,
"Budgets", and the history bandwidth in the tracking chapter, "Budgets". The
worst slot of 32 rebuilds moves 128 KB (32 entries written and 96 read), which
takes 283 µs at the measured rate and 374 µs at the 350 MB/s budget, inside
the 500 µs slot.

Ports
^^^^^

==============================  ======  ====  ===========================================
Port                            Dir     Bits  Function
==============================  ======  ====  ===========================================
``track_clk``, ``track_rst``    in      1     track domain
``track_gen``                   in      4     history generation in track
``hist_cmd_valid/ready``        in/out  1     command stream
``hist_cmd``                    in      24    doc/formats.rst layout
``hist_wdata_valid/ready``      in/out  1     write-data stream
``hist_wdata``                  in      32
``hist_rdata_valid/ready``      out/in  1     read-data stream
``hist_rdata``                  out     32
``hist_rdata_header``           out     1     marks the header word
``hist_link_reset``             out     1     track side of the link reset
``sdram_ready_track``           out     1     ``sdram_ready`` synchronized to track
``track_hist_status``           out     16    track status, below
``mem_clk``, ``mem_rst``        in      1     mem domain
``mem_gen``                     in      4     history generation in mem
``mem_clk_capture``             in      1     PLL B CLKOS2, read capture phase
``sdram_cke`` … ``sdram_we_n``  out     1     registered commands
``sdram_ba``                    out     2
``sdram_addr``                  out     12
``sdram_dqm``                   out     4     high until the mode register is set
``sdram_dq_out``                out     32    write data
``sdram_dq_oe``                 out     1     drive enable for the top-level tristate
``sdram_dq_in``                 in      32    from the pins, sampled on the capture phase
``sdram_ready``                 out     1     initialization done
``mem_status``                  out     32    mem status, below
==============================  ======  ====  ===========================================

===========================  ======  ==================================================
Status bits                  Domain  Meaning
===========================  ======  ==================================================
``mem_status[0]``            mem     SDRAM ready
``mem_status[1]``            mem     link reset asserted
``mem_status[2]``            mem     a refresh waited longer than one interval (sticky)
``mem_status[11:4]``         mem     stale commands dropped, saturating
``mem_status[15:12]``        mem     ``mem_gen``
``mem_status[31:16]``        mem     transfers completed, wrapping
``track_hist_status[7:0]``   track   stale read bursts dropped, saturating
``track_hist_status[15:8]``  track   WRITEs of bursts cut by a link reset, saturating
===========================  ======  ==================================================

Report MAC
----------

Records and queue
^^^^^^^^^^^^^^^^^

Track writes each record as eight words, ``report_last`` on the eighth. The
queue is an asynchronous FIFO of 512 words, 64 records. At the first word of a
record the track side decides whether the whole record fits. If it does not,
all eight words are accepted and dropped, ``report_dropped`` counts the record
and ``report_overflow`` pulses for one cycle. The newest record is therefore
the one lost, and nothing already queued is disturbed. ``report_ready`` is low
only during the link reset, whose track side leaves the MAC as
``report_link_reset``. In that time track lets its record words go without a
handshake, and the track side follows them to ``report_last`` so that the
first record after the reset starts on a record boundary. A record cut by the
link reset is lost whole.

A frame is due when 32 records are queued, or when the oldest record that is
not already in a frame has waited ``flush_timeout`` µs, and it starts when
it is due and ``mem_cfg_loaded`` is high. It carries up to 32 records. The
configuration is copied at the start of each frame, and ``mem_apply_ok`` is
high only between frames.

The UDP checksum sits in the header, ahead of the records it covers, so a
frame starts by moving its records from the queue into a 256-word frame
buffer (one EBR) at one word a cycle, summing them on the way. The headers
then go out with the checksum, and the records follow from the frame buffer.
The move takes 8n cycles for n records, at most 2.05 µs, and the records
moved are no longer waiting. The checksum is the one's complement of the
one's-complement sum of the pseudo-header (source and destination address,
protocol 17, UDP length), the UDP header with a zero checksum field and the
payload. A checksum of 0x0000 is sent as 0xFFFF.

A record waits at most ``flush_timeout`` before its frame is due. It may then
wait for the frame ahead (move, wire and gap, at most 10.9 µs), for its own
move (2.05 µs) and for its own frame on the wire (8.7 µs for 32 records), so
the MAC's share of the report latency is at most 100 + 10.9 + 2.05 + 8.7 =
121.6 µs at the reset value of ``flush_timeout``. The receiver
specification's report latency budget carries 122 µs for it. With the 72 µs
of the transforms, 471 µs for the slot and 8 µs for the estimate, the report
latency of the specification (1 ms) leaves ``flush_timeout`` at most 427 µs,
and the host must not set it higher.

Frame layout
^^^^^^^^^^^^

A frame of n records is 62 + 32n bytes on the wire, preamble and FCS
included. Offsets are from the first preamble byte, and every multi-byte field
is sent most significant byte first except the FCS.

======  =====  ==============================  ===========================================
Offset  Bytes  Field                           Value
======  =====  ==============================  ===========================================
0       7      preamble                        ``0x55``
7       1      start frame delimiter           ``0xD5``
8       6      destination MAC                 ``mac_destination``
14      6      source MAC                      ``mac_source``
20      2      EtherType                       ``0x0800``
22      1      IPv4 version and header length  ``0x45``
23      1      DSCP and ECN                    ``0x00``
24      2      IPv4 total length               36 + 32n
26      2      identification                  frame sequence, low 16 bits
28      2      flags and fragment offset       ``0x4000`` (DF)
30      1      TTL                             64
31      1      protocol                        17 (UDP)
32      2      header checksum                 over bytes 22 to 41
34      4      source address                  ``ip_source``
38      4      destination address             ``ip_destination``
42      2      UDP source port                 ``udp_source_port``
44      2      UDP destination port            ``udp_destination_port``
46      2      UDP length                      16 + 32n
48      2      UDP checksum                    as above, 0xFFFF for a zero sum
50      1      payload format version          1
51      1      record count                    n, 1 to 32
52      2      reserved                        0
54      4      frame sequence                  0 after a mem reset, +1 per frame
58      32n    records                         8 words each, as in doc/formats.rst
58+32n  4      FCS                             CRC-32 of bytes 8 to 57+32n, low byte first
======  =====  ==============================  ===========================================

The shortest frame (one record) is 86 bytes from destination to FCS, so no
padding is ever needed, and the longest is 1,078 bytes. At least 12 idle
bytes follow each frame. Back-to-back frames are further apart, because the
next frame's move and headers come first: 8n + 6 cycles, at least 2.1 µs
after a 32-record frame. A frame whose headers had started when it was cut
still uses its sequence number, so a gap in the sequence tells the host that
frames were lost. A frame cut during its move never reaches the pins and
uses no number.

``model/report.py`` builds the same bytes (``build_frames``) and parses them
(``parse_frame``). ``python3 -m model.report tests/cases/mem`` writes the MAC
test case, and ``--check`` compares the committed case with a fresh run.

RGMII
^^^^^

The MAC drives one byte per ``mem_clk`` cycle on ``rgmii_txd_rise`` (bits
3:0) and ``rgmii_txd_fall`` (bits 7:4). ``rgmii_ctl_rise`` is TX_EN and
``rgmii_ctl_fall`` is TX_EN xor TX_ER. The top level puts these through
ODDRX1F cells on ``mem_clk`` and sends ``rgmii_txc`` from PLL B CLKOS at 90°,
which centres TXC in each half-cycle of data. All six outputs are registered.

=======================  ======  ==========  ==========================================
Port                     Dir     Bits        Function
=======================  ======  ==========  ==========================================
``report_valid/ready``   in/out  1           record word stream (track)
``report_word``          in      32
``report_last``          in      1           eighth word of a record
``report_dropped``       out     16          records dropped on a full queue (track)
``report_overflow``      out     1           one-cycle pulse per dropped record (track)
``report_link_reset``    out     1           track side of the link reset (track)
``mem_cfg_loaded``       in      1           frames start only while high
``mac_source`` …         in      48, 32, 16  mem configuration of doc/formats.rst
``flush_timeout``        in      16          µs
``mem_apply_ok``         out     1           between frames
``frames_sent``          out     16          frames whose headers started, wrapping
``rgmii_txd_rise/fall``  out     4           to the ODDRX1F cells
``rgmii_ctl_rise/fall``  out     1
=======================  ======  ==========  ==========================================

MDIO master
-----------

``mdio_master`` sends a clause 22 frame of 32 preamble ones and 32 bits per
command. MDC is ``mem_clk``/64 (1.95 MHz, 256 ns high and low). We change
MDIO on the falling edge of MDC and sample it on the rising edge in the
middle of each bit, so a PHY that drives up to 300 ns after the rising edge
is read correctly. ``mdio_in`` passes a ``cdc_sync`` first. A read releases
MDIO from the first turnaround bit. ``busy`` is high from the accepted command
to the end of the frame, and ``done`` pulses once at the end, with ``rdata``
valid for a read. A read from an absent PHY returns ``0xFFFF`` through the
board pull-up. A command is taken only while ``busy`` is low.

A clause 22 PHY counts the 32 bits from the start bits to the end of the data
as one frame, and only a preamble of 32 ones or more brings it back to the
start of a frame. A frame that a reset cuts after the PHY has taken ST 0 (the
rising MDC edge of bit 32) is therefore finished on the wire once the reset
ends, as sent, with MDIO released for the turnaround and data of a read. The
next command then finds the PHY in step. A PHY that ``phy_reset_n`` has reset
ignores those bits, because no whole preamble comes before them. A frame cut
earlier is simply dropped, because the PHY has seen only ones. The reset
reaches the master through two flops of its own, since it can assert between
clock edges, and ``busy`` stays high through those two cycles, the rest of a
high MDC and a finished frame.

Overload
--------

A full report queue drops the newest record as described above. With 64,000
occasions a second and a link that carries about 2.9 million records a second
(32 records in each 10.9 µs),
the queue fills only while transmit is held, for example during the reload
after a mem reset.

The history store never drops a fresh command. When the SDRAM falls behind,
the command FIFO fills and ``hist_cmd_ready`` goes low, and when track stops
reading, the read-data FIFO fills and the next READ waits in mem. Deciding
that history is late, and setting flag bit 5 of the report, is the
scheduler's job.

Resets
------

A **mem reset** alone:

* empties the three history FIFOs and the record queue from both sides
  through the link reset, so every queued command, write burst, read burst and
  report record is lost,
* cuts a frame on the wire (TX_EN simply drops, the FCS is missing and the
  PHY or host discards it) and restarts the frame sequence at 0,
* goes on refreshing the SDRAM while the reset lasts, then re-runs
  precharge, refresh and mode set without the 100 µs wait, about 30 cycles,
  after which ``sdram_ready`` rises again,
* aborts an MDIO command without ``done``. A high MDC keeps its full 256 ns
  and MDIO is released with its falling edge, so MDC is low and MDIO
  released at most 272 ns after the reset reaches ``mdio_master``. A command
  whose ST 0 the PHY has taken is finished on the wire after the reset, so
  the PHY takes either nothing or the whole command as sent (MDIO master
  above). MDIO_RESULT shows the command aborted in both cases.

The history rings must be treated as invalid after a mem reset, because a
write may have been cut and ``gen`` changes.

A **track reset** alone asserts the same link reset. The SDRAM controller
keeps running but ends its current burst at once, with PRECHARGE after tWR
and tRAS, and drops everything queued. A frame on the wire is ended with one
TX_ER byte, so the PHY corrupts it, and the frame sequence continues. A frame
still in its move is dropped with the records already moved, and no byte of
it reaches the pins. A mem reset does the same. Every move therefore starts
on a record boundary of an emptied queue.

Verification
------------

``tests/unit/mem/run.sh`` builds into ``build/mem/unit`` and runs in about a
minute. Every testbench prints ``PASS <name>`` or ``FAIL <name>: reason``, and
the runner fails on a missing tool or file, a compile error, a time-out or a
missing PASS line.

=======================  =========================================================
Test                     Contents
=======================  =========================================================
``lint_*``               Verilator ``-Wall`` on the three units
``report_case``          committed MAC case equals a fresh ``model/report.py`` run,
                         and ``parse_frame`` refuses a wrong and a zero UDP checksum
``history_store_slow``   history store with the SDRAM model, slow pin delays
``history_store_fast``   the same with fast pin delays
``report_mac``           10 frames byte-exact against ``model/report.py``
``mdio_master``          clause 22 frames against a PHY stand-in and 73 aborts
``planted_trcd``         a 2-cycle tRCD build must be stopped by the SDRAM model
``history_store_reset``  mem resets of 1 to 25,000 cycles placed after an ACTIVE,
                         inside write and read bursts, after a refresh and just
                         before one is due, and before set-up, at both corners;
                         refresh during the reset, the command schedule, the
                         longest refresh gap (13.97 µs) and at least three cycles
                         of each clock with both link resets asserted checked
``planted_*`` (reset)    refresh in reset removed, PRECHARGE ALL inside tRAS, and
                         DQ driven during a read, each stopped by the SDRAM model,
                         and the link reset without its local hold, stopped by
                         the testbench on the 1-cycle resets
=======================  =========================================================

The history testbench issues commands before the SDRAM is ready, then random
writes with two interleaved readers. It stops the reader until the command,
write-data and read-data FIFOs are all full and checks that refresh goes on
while the controller waits. It measures throughput, resets track in the
middle of a read burst and a write burst and writes in the first cycle after
that reset. It resets mem while a write burst is half pushed and then sends a
whole write and a read with the old generation, and it finally drops a stale
read burst on the track side. Every read word is compared with what was
written.

The MAC testbench sends 260 records in seven phases: back-to-back frames and
the flush timer, an overflow of 6 records while transmit is held, a mem reset
in the middle of a frame and in the middle of a record, a track reset in the
middle of a record and of a frame, with a record offered in the first cycle
after it, and a track reset 100 cycles into the move of a 32-record frame.
Every good frame is compared byte for byte with the model, and the cut and
aborted frames are counted. The testbench also checks the idle bytes ahead of
the second back-to-back frame (262 for 32 records), that the frame cut in its
move leaves ``frames_sent`` and the sequence number unchanged, and that the
flush timer starts a 5-record frame between 20.0 and 20.82 µs after its first
record (timeout, move and headers). The last phase value of record 176 is
chosen by the case generator so that its frame sums to 0xFFFF, which the MAC
must send as 0xFFFF.

Each checksum and move check was run once against a planted fault, in a copy
of the RTL or the model outside the tree:

==============================================  ==================================================
Planted fault                                   First failure
==============================================  ==================================================
checksum 0x0000 sent as it is                   monitor ``UDP checksum`` on the zero-sum frame
only the low half of each word summed           monitor ``UDP checksum`` on the first frame
a move cut by a link reset takes a number       ``frame differs from the model``, frame 9 byte 27
                                                (identification)
``frames_sent`` counted when the move starts    ``the frame cut in its move took a sequence number``
link reset ignored during the move              monitor ``UDP checksum`` on the cut frame, which
                                                still goes out
one cycle more between move and headers         ``gap ahead of a back-to-back frame of 32 records
                                                is not 262 bytes``
``parse_frame`` without the checksum compare    ``parse_frame took a frame with a wrong UDP
                                                checksum``
model sends a zero checksum as 0x0000           ``mac_frames.hex differs from model/report.py``
==============================================  ==================================================

A planted ``parse_frame`` without its zero-field test still refuses the zero
field, as a checksum mismatch, so that test only names the fault.

The MDIO testbench writes and reads back a register, reads an absent PHY,
checks MDC period, pulse widths and MDIO setup and hold, and resets the master
in the middle of a command. Its stand-in PHY at address 1 keeps its frame
state through the resets, and ``tests/sim/mdio_phy.v`` at address 2 shares the
line and is reset with the master, as ``phy_reset_n`` does. The sweep cuts
writes and reads to the stand-in after 30 to 64 rising MDC edges, in the high
or the low half of the bit, with resets of 1 to 3,000 cycles, some of them
asserted while ``clk`` is stopped for 2 µs, and three commands to the model
PHY. After each abort there must be no ``done``, every register of both PHYs
must hold its old value or the value sent, and a read of each PHY must return
its register. In the run on commit 6b4849e, 32 aborted writes landed whole and
the other 41 aborts changed nothing. A master that drops MDC at the reset and
starts the next command with 32 ones fails this testbench on the MDC high
time, and with the MDC checks removed, on a preamble shorter than 32 ones at
the first read after an abort.

The history testbench also asserts that no FIFO is ever written while full.
In the run recorded here the throughput step moved 16,384 words in 141.5 µs
(463 MB/s), the longest refresh gap was 13.89 µs, and the planted 2-cycle
tRCD was stopped at 100.28 µs with ``read or write within tRCD of the
activate``. The capture phase can be swept with ``+capture_delay=<ns>``.
With the routed delays above, a sweep in 0.4 ns steps passed from 0.0 to
4.0 ns at the fast corner and failed at 4.4 ns, and at the slow corner it
failed at 1.2 ns and below, passed from 1.6 to 6.4 ns and failed at 6.8 ns.
The testbench's delays give windows of up to 4.38 ns and of 1.31 to 6.61 ns,
so the default of 2.4 ns has 1.09 ns below it and 1.98 ns above it. The
points next to each edge ran with the delays above, and the points between
them with DQ input delays 0.27 to 0.30 ns shorter. Negative offsets were not
simulated.

``tests/sim/sdram_model.v`` checks every figure in the timing table, tIS and
tIH on all inputs, the power-up sequence, reads and writes of closed banks,
write data that are unknown or collide with read data, and the refresh
interval, and stops the simulation on the first violation.
``tests/sim/rgmii_monitor.v`` checks preamble, SFD, FCS, IPv4 header and
checksum, UDP header, lengths, addresses and the payload header, and prints
every record as a line of words. It works out the UDP checksum again from the
pseudo-header, the UDP header with a zero field and the payload, and the
field must equal it, with 0xFFFF in place of a zero result, so a field of
0x0000 always fails. A frame whose FCS holds was sent whole, so a checksum
fault on it is counted apart from the cut frames, and the pin-level
testbench stops there even in a case whose resets allow cut frames. For the
same reason ``compare_reports.py`` never leaves out as cut a frame that
``parse_frame`` refuses for its checksum.

At the pins, ``short_schedule`` passed on commit 15abefb with four frames and
32 records, each checksum checked by the monitor and again by
``parse_frame`` in the record comparison (15.5 minutes with two Verilator
build jobs). The other pin-level cases, the netlist smoke test and the
full-rate latency run have not been run with the checksum.

Not covered here: the top-level ODDR and I/O registers, the real PLL phases,
and any timing of the SDRAM or PHY beyond the assumed and routed figures. The gate-level
netlist was not simulated.

Checks from the chapter
^^^^^^^^^^^^^^^^^^^^^^^

``tests/unit/mem_spec/tb_mac_spec.v`` checks ``report_mac`` at its ports
against this chapter. It builds every expected frame itself from the frame
layout table and shares no code with ``model/report.py``, the RGMII monitor
or the MAC testbench above. It takes one byte per ``mem_clk`` cycle from
``rgmii_txd_rise/fall`` and ``rgmii_ctl_rise/fall``, compares every frame
byte for byte and names the field of the first difference. The flush timeout
is 4 µs.

====================  ===========================================================
Step                  Contents and check
====================  ===========================================================
one record            a 1-record frame, started 4 to 5 µs after the record
64 records            two 32-record frames, 262 idle bytes (8n + 6) ahead of the
                      second
configuration         configuration B, changed back to A 10 cycles into the move,
                      so the frame must carry B throughout and the next one A
zero sum              frames of 1 and 32 records whose one's-complement sum is
                      0xFFFF, so the checksum is 0x0000 and must go out as 0xFFFF
double carry          32 records with a raw total of 0x0108FEF8, whose first
                      fold gives 0x10000 and needs the second end-around carry
zero low half         1 record with a raw total of 0x000C0000
move reset            40 records queued and a 32-record frame started, then a
                      track reset at 14 points and a mem reset at 10 points from
                      0 to 270 cycles into the move, and 3 new records
traffic               39 records, frames of 32 and 7, both counted by
                      ``frames_sent``
====================  ===========================================================

The last word of the last record of each checksum frame is set by the
testbench so that the sum takes the wanted form with the configuration and
sequence number in force, and the testbench fails if it cannot. The
one's-complement sum of a frame never folds to 0x0000, because the protocol
word alone is not zero, so the zero-sum frames are the only frames whose
checksum is 0x0000.

After a reset in the move no byte of the frame may reach the pins. After a
track reset the next frame must carry the sequence number that the dropped
one would have had, and ``frames_sent`` must not count the dropped one. A
reset at most 248 cycles into the 256-cycle move must drop the frame. A later
one may find the headers started, and then the frame must be cut at the pins
(a TX_ER byte after a track reset, a short frame after a mem reset) and use
its number. Either way only the 3 records sent after the reset follow, in a
whole frame. In the run recorded here the headers started 261 cycles after
the move began. The track reset dropped the frame up to 259 cycles into the
move and cut it on the wire at 262 and 270 cycles, and the mem reset dropped
it up to 258 cycles and cut it at 261 and 266.

The testbench also checks at least 12 idle bytes ahead of every frame, no
TX_ER without TX_EN, no unknown value on the RGMII outputs, ``mem_apply_ok``
low while a frame is on the wire, ``report_ready`` high outside a link reset
and no headers sooner than 8n cycles after a move began.

``tests/unit/mem_spec/check_frames.py`` feeds the 35 whole frames of the run
to ``parse_frame``, which must take each with its records, among them the two
zero-sum frames with 0xFFFF. With the field one bit off, set to 0x0000 or
inverted, and the FCS made good again, every frame must be refused.
``read_received`` of ``compare_reports.py`` must leave out a truncated frame
where one cut frame is allowed, and must refuse a zero-sum frame whose field
was set to 0x0000 in the same place.

``tests/unit/mem_spec/run.sh`` runs all of this in about 10 s after the
history-store bench, with each of the planted faults below in a copy made by
``tests/top/plant_rtl.sh`` (one line of ``report_mac.v`` changed) or in a copy
of the Python file. Each must stop the check on the message given.

==================  ============================================  =================================================
Plant               Change                                        First failure
==================  ============================================  =================================================
``udp_wrong``       protocol 18 in place of 17 in the UDP sum     "UDP checksum field 0x3f7a, chapter gives 0x3f7b,
                                                                  in a 1-record frame"
``udp_zero``        field sent as 0x0000                          "UDP checksum field 0x0000, chapter gives 0x3f7b"
``zero_kept``       a zero checksum sent as 0x0000                "UDP checksum field 0x0000, chapter gives 0xffff,
                                                                  in a 1-record frame"
``carry_dropped``   second end-around carry left out              "UDP checksum field 0xffff, chapter gives 0xfffe,
                                                                  in a 32-record frame"
``move_kept``       link reset ignored during the move            "a frame sent whole although a link reset came in
                                                                  its move or headers"
``move_numbered``   a dropped move takes a sequence number        "identification differs in a 3-record frame"
``config_live``     IP destination read live in the headers       "destination address differs in a 5-record frame"
``gap_longer``      one cycle more between move and headers       "263 idle bytes ahead of a back-to-back frame of
                                                                  32 records, not 262"
``flush_late``      timeout compared with > in place of >=        "a 1-record frame did not start within 1 us after
                                                                  its flush timeout"
``frames_double``   ``frames_sent`` counts 2 per frame            "frames_sent misses a frame whose headers started"
``parse_frame``     checksum compare left out of ``parse_frame``  "parse_frame took frame 0 with the UDP checksum
                                                                  field 0x3f7a (one bit off)"
``read_received``   checksum faults left out as cut               "read_received left out a frame with a zero UDP
                                                                  checksum as cut"
==================  ============================================  =================================================

At the pins, ``tests/top/planted_mac.sh`` makes the ``udp_wrong`` and
``udp_zero`` copies of ``rtl/`` and runs ``short_schedule`` on each with
``--rtl``. Both must fail, and on the UDP checksum. CI runs it beside the
other pin-level cases.

==========================================  ===================================================
Run                                         Result
==========================================  ===================================================
``run.sh short_schedule``                   PASS, 32 of 32 records in 4 frames, every field
                                            equal to the value the monitor works out, 465 s
                                            of simulation
``planted_mac.sh udp_wrong``                FAIL as it must, at the first frame: monitor
                                            "UDP checksum 0x77de, expected 0x77df", then
                                            "TB ERROR at 10956.0 us: UDP checksum wrong or
                                            zero on a frame whose FCS holds", 577 s in all
``planted_mac.sh udp_zero``                 FAIL as it must, at the first frame: monitor
                                            "UDP checksum field 0x0000, expected 0x77df",
                                            then the same TB ERROR, 556 s in all
``planted_mac.sh``, both copies             both caught as above, 509 s in all
side by side, one build job each
``run.sh mid_mem``                          PASS, 41 of 44 records as before. The frame cut by
                                            the first mem reset fails its FCS and is left out
                                            as cut, and no checksum fault was counted, 666 s
                                            of simulation on the ``short_schedule`` build
``run.sh mid_track``                        PASS, 28 of 32 records as before, 528 s
``run.sh mid_pll_b``                        FAIL with 5 problems in records of UEs 12 and 37
                                            around the first PLL B loss. No frame was refused,
                                            and the same problems come on commit 2b7c3c1,
                                            before the checksum (see the verification chapter)
==========================================  ===================================================

These runs used two Verilator build jobs on a shared machine with a load of
13 to 17. The build took about 200 s. The other pin-level cases, the netlist
smoke test and the full-rate run were not run with this monitor, and neither
was CI as a whole. The MAC bench
does not fill the record queue and does not stop ``mem_clk``, so a full queue
and a PLL B loss are left to the MAC testbench and the pin-level cases.

Implementation
--------------

Each unit was synthesized alone with ``synth_ecp5 -nowidelut`` and placed and
routed out of context on the LFE5U-85F, speed grade 8. The history store row
comes from the first runs, with the mem clocks constrained to 167 MHz and
track to 123 MHz, on seeds 1 to 4. The MDIO row is the master with its reset
hold and frame finish, placed alone with the flow of ``scripts/ooc.sh``
(static placer, 167 MHz, seeds 1 to 3). The report MAC row comes from
``OOC_UNITS=report_mac scripts/ooc.sh`` on commit 15abefb, which places the
unit with the static placer at 167 MHz for both clocks on seeds 1 to 3 side by
side and judges track against 123 MHz.

=============  =====  =====  ===  ====  ===================  ===============
Unit           LUT4   FF     EBR  MULT  mem Fmax, MHz        track Fmax, MHz
=============  =====  =====  ===  ====  ===================  ===============
history_store  679    576    2    0     142.3 to 147.5       140.3 to 150.1
report_mac     1,687  1,430  2    0     181.5 to 181.9       243.2 to 252.7
mdio_master    169    118    0    0     203.6 to 231.3
=============  =====  =====  ===  ====  ===================  ===============

The command FIFO of the history store takes 14 LUT RAM blocks in addition.
Track meets 123 MHz on every seed.

After the link-reset drain (commit 77a5629) we ran the history store and the
report MAC again in the flow of ``scripts/ooc.sh``, on seeds 1 to 3. Cells are
counted as nextpnr reports them (``TRELLIS_COMB`` and ``TRELLIS_FF``), and
they are the same on every seed.

=============  =====  =====  ===  ================  ===============
Unit           COMB   FF     EBR  mem Fmax, MHz     track Fmax, MHz
=============  =====  =====  ===  ================  ===============
history_store  820    652    2    171.1 to 190.0    169.7 to 174.5
report_mac     1,692  1,430  2    180.0 to 181.6    236.2 to 265.9
=============  =====  =====  ===  ================  ===============

The report MAC meets 167 MHz at mem on every seed, 45 % above its 125 MHz
clock. Its worst mem path is the same on all three seeds: the frame buffer's
EBR output, 4.26 ns after the clock, through one LUT into ``next_word``,
5.5 ns in all. The second EBR is the frame buffer. The same flow gave these
figures for the unit before and during the change:

==================================================  =====  =====  ===  ==============
Build                                               LUT4   FF     EBR  mem Fmax, MHz
==================================================  =====  =====  ===  ==============
zero checksum (commit af9a60e)                      1,286  1,113  1    185.7 to 190.7
frame buffer, payload end decoded from the count    1,686  1,424  2    169.1 to 178.1
frame buffer, payload end registered (15abefb)      1,687  1,430  2    181.5 to 181.9
==================================================  =====  =====  ===  ==============

In the first frame-buffer build the worst path on every seed ran from
``record_count`` through the subtraction and compare that end the payload
into ``byte_index`` (5.9 ns on seed 2). The zero-checksum build ended one
seed on the same path (5.4 ns) and the other two on the record queue's empty
decode and on its EBR output (5.2 and 5.3 ns). The last payload byte is now worked out while the records
move, and the compare reads it from a register. The crossing check
(``scripts/check_crossings.py``) passes on the routed reports of all three
seeds.

In the first runs neither unit reached 167 MHz at mem on any seed, although
both stayed above the 125 MHz clock itself. Every worst mem path lay inside
the FIFO primitive, in its own empty decode: the synchronized Gray pointer
was decoded, subtracted from the read pointer and compared with zero before
it enabled the pointer registers and the EBR, in 9 to 14 logic levels and
6.3 to 7.0 ns. A trial build in which the FIFO registers its decoded pointer
reached 178.6 to 187.6 MHz at mem for both units, with track at 165 MHz or
more, and the primitive has registered it since. The history store row has
not been run again.
