Clocks and resets
=================

The receiver runs on ten clock nets. PLL A makes the dsp, track and ctrl
clocks from the 30.72 MHz board reference, and PLL B makes the mem clock and
two phases of it from the 25 MHz oscillator. Each LVDS port brings its own
122.88 MHz clock. The transceivers derive it from the same reference. It is
therefore frequency-locked to ``dsp_clk``, but its phase is unknown and
wanders. No register is clocked by the two references
themselves.

Each signal that changes clock goes through a primitive of ``rtl/common``,
apart from the host tables, which sit in ``ctrl_table_ram`` of ``rtl/ctrl``,
a dual-clock RAM with one more read port for ctrl. Each domain has its own reset synchronizer, and a domain can be reset without
the others while the rest of the receiver keeps running.

Clock domains
-------------

The domain names are those of ``constraints/clocks.csv``, which maps net
names to domains for the crossing check. Units are closed out of context
about a third above their clock (the OOC target), because the full device
takes that back.

===========  ===================  ======================================  ==========  =========  ==========
Domain       Net                  Source                                  Frequency   Period     OOC target
===========  ===================  ======================================  ==========  =========  ==========
port p       ``lvds_clk[p]``      LVDS clock pair of port p               122.88 MHz  8.138 ns   163 MHz
dsp          ``dsp_clk``          PLL A CLKOP                             122.88 MHz  8.138 ns   163 MHz
track        ``track_clk``        PLL A CLKOS                             92.16 MHz   10.851 ns  123 MHz
ctrl         ``ctrl_clk``         PLL A CLKOS2                            61.44 MHz   16.276 ns  82 MHz
mem          ``mem_clk``          PLL B CLKOP                             125 MHz     8.000 ns   167 MHz
mem_tx       ``mem_clk90``        PLL B CLKOS, 2.0 ns after ``mem_clk``   125 MHz     8.000 ns   n/a
mem_capture  ``mem_clk_capture``  PLL B CLKOS2, 2.4 ns after ``mem_clk``  125 MHz     8.000 ns   n/a
reference    ``refclk_30m72``     board oscillator, PLL A input           30.72 MHz   32.552 ns  n/a
oscillator   ``osc_25m``          board oscillator, PLL B input           25 MHz      40.000 ns  n/a
===========  ===================  ======================================  ==========  =========  ==========

``mem_clk90`` clocks only the ``ODDRX1F`` that drives ``rgmii_txc``, and the
transmit clock leaves 90° after the data that ``mem_clk`` launches.
``mem_clk_capture`` clocks only the 32 ``dq_sample`` registers of the SDRAM
read path. ``sdram_clk`` comes from an ``ODDRX1F`` on ``mem_clk`` with D0 = 0 and
D1 = 1 and rises at the falling edge of ``mem_clk``.

PLL settings
------------

Both PLLs are ``EHXPLLL`` instances in ``rtl/top/receiver_top.v`` with
feedback from CLKOP. CLKOP runs at the input frequency times CLKFB_DIV over
CLKI_DIV, the VCO at CLKOP times CLKOP_DIV, and every other output at the VCO
frequency over its own divider. Both VCOs sit inside the 400 to 800 MHz range.

===========================  ==================================  ===============================
Setting                      PLL A                               PLL B
===========================  ==================================  ===============================
Input                        ``refclk_30m72``, 30.72 MHz         ``osc_25m``, 25 MHz
CLKI_DIV, CLKFB_DIV          1, 4 (feedback from CLKOP)          1, 5 (feedback from CLKOP)
Phase detector               30.72 MHz                           25 MHz
VCO                          122.88 × 6 = 737.28 MHz (1.356 ns)  125 × 5 = 625 MHz (1.600 ns)
CLKOP: DIV, CPHASE, FPHASE   6, 5, 0: 122.88 MHz, 0°             5, 4, 0: 125 MHz, 0°
CLKOS: DIV, CPHASE, FPHASE   8, 7, 0: 92.16 MHz, 0°              5, 5, 2: 125 MHz, +2.0 ns (90°)
CLKOS2: DIV, CPHASE, FPHASE  12, 11, 0: 61.44 MHz, 0°            5, 5, 4: 125 MHz, +2.4 ns (108°)
CLKOS3                       disabled                            disabled
LOCK                         ``pll_a_locked``                    ``pll_b_locked``
===========================  ==================================  ===============================

A CPHASE of DIV − 1 gives zero phase against CLKOP. Each CPHASE step above
that delays the output by one VCO period and each FPHASE step by an eighth of
one. For PLL B, CLKOS has one coarse step and two fine steps, 1.25 × 1.6 ns =
2.0 ns, and CLKOS2 has one coarse step and four fine steps, 2.4 ns. All PLL A outputs have zero
phase, and their rising edges coincide every 32.552 ns (24 VCO periods, four
dsp cycles, three track cycles, two ctrl cycles). Between those points a dsp
edge and a track edge can be as close as 2 VCO periods (2.71 ns), and a track
edge and a ctrl edge as close as 4 (5.43 ns).

What nextpnr checks
-------------------

nextpnr-ecp5 derives the period of every PLL output from the PLL parameters
and the ``FREQUENCY`` of its input pin in the LPF. It checks setup and hold
only on paths whose launch and capture registers are clocked by the same net.
A path between two nets, even two outputs of one PLL, appears in the
``--report`` JSON with its delay (the worst path of each ordered pair of
clocks), but no period is applied to it. For example, a synchronous
dsp-to-track path with 3.5 ns of routing misses the 2.71 ns edge spacing once
every 32.55 ns, and nextpnr still reports every clock met.

We therefore allow no synchronous path between any two clocks. Every
transfer is one of the crossings listed below, built from a primitive, and
two checks hold the routed design to that.

``scripts/check_crossing_paths.py`` walks every path between two domains in
the SDF and routed netlist that nextpnr writes. It starts at every register
output and input pad, follows the routing and logic arcs, and ends at every
register input that has a timing check and at every output pad. Pads form
the domain ``pins``. A path whose ends lie in different domains must meet one
row of ``constraints/crossings.csv`` for its pair:

* It ends in the capture register that the row names. For a primitive
  (``stage1`` of a ``cdc_sync``, ``dst_data`` of a ``cdc_handshake``, the
  chain of a ``reset_sync``) the register is recognized by its ``src``
  attribute, because each primitive has exactly one register that takes the
  other clock's data. The name is not reliable: yosys names a flip-flop after
  one net on its output, so bit 26 of the MDIO command handshake's
  ``dst_data`` is called ``ctrl_unit.mdio_cmd_write_TRELLIS_FF_Q``. A
  register that synthesis has merged with one of a unit does not count. A
  reset path must end on the LSR pin of an asynchronous ``reset_sync``
  flip-flop. ``dq_capture`` and the pads go by name.
* It has no more logic levels than the row allows.
* Its clock-to-out, routing and logic at the maximum SDF figures stay within
  the row's bound.

The check also fails on a clock net that matches no domain, an unlisted pair,
an unreadable or truncated SDF and a netlist that does not match the SDF. It
takes about 50 s and 0.95 GB on the whole design and runs in
``scripts/pnr.sh`` after the hold check.

``scripts/check_crossings.py`` applies the same rows to the worst path of
each pair in nextpnr's ``--report`` JSON, with the capture matched by name.
It sees one path per pair, so a shorter path that bypasses the primitives
hides behind the listed one. It stays in the flow as a cross-check of the
delays. The slowest path that the walk finds equals the report's worst path
to 0.01 ns on 32 to 34 of the 34 pairs of each seed. Where they differ, the
report picked a reset path, whose LSR setup makes it the worst by slack,
while a data path was slower. On seed 2, for example, the report gives
``soft_reset_track`` into ``track_reset`` at 1.87 ns for ctrl → track, and
the walk finds a bit of the track configuration copy at 2.15 ns.

The routed results of the seventh place and route, repeated on the
refactored RTL (``runs/2026-12-20-pnr-full-7``), give the same 1,649 paths
in 34 pairs on every seed, and every path passes. The table gives the
slowest path of each pair. A pair can hold both 6.0 ns data paths and
16.0 ns reset paths, so the slowest path is not always the closest to its
bound.

======================  =================  ======  ======  ======  ======
From → to               Paths              Seed 1  Seed 2  Seed 3  Seed 4
======================  =================  ======  ======  ======  ======
port p → dsp            11 for each port   1.21    1.13    1.25    1.34
dsp → port p            9 for each port    1.13    1.38    1.20    1.19
dsp → track             8                  1.20    1.36    1.14    1.20
track → dsp             14                 2.10    2.11    2.02    1.89
track → mem             39                 2.69    2.75    2.79    3.29
mem → track             42                 2.23    2.78    1.80    1.86
ctrl → dsp              599                2.35    2.21    2.14    2.36
ctrl → track            113                2.29    2.15    2.25    2.17
ctrl → mem              286                2.69    2.47    2.79    2.83
ctrl → port p           4 for each port    4.21    3.93    3.05    3.04
dsp → ctrl              64                 2.82    2.95    2.64    2.30
track → ctrl            57                 2.29    2.78    2.25    2.10
mem → ctrl              59                 3.09    1.91    1.69    2.09
mem_capture → mem       32                 1.13    1.36    1.12    1.41
pins → port p           4 for each port    5.96    5.97    6.27    5.69
pins → dsp, track       36, 24             7.00    6.91    7.41    6.51
pins → ctrl, mem        7, 33              7.04    6.87    8.27    6.79
pins → mem_capture      32                 2.03    2.07    2.02    2.01
ctrl, mem → pins        3, 89              6.57    6.81    7.01    7.09
======================  =================  ======  ======  ======  ======

Delays are in ns. The least margin of each seed is on the SDRAM capture pair
against its 3.0 ns bound: 1.87, 1.64, 1.88 and 1.59 ns. Among the 6.0 ns data
crossings it is 2.91 ns (seed 1, mem → ctrl), 3.05 ns (seed 2, dsp → ctrl)
and 3.21 ns (seeds 3 and 4, ctrl → mem).

We planted two faults in copies of the seed 2 SDF. An interconnect arc from
``ctrl_unit.soft_reset_track`` straight into a scheduler register
(``stream_count``, 0.90 ns, shorter than the 2.15 ns listed path of
ctrl → track) fails as captured outside a crossing primitive, and the
configuration-copy bit above raised to 7.10 ns fails as over its 6.0 ns
bound. ``tests/unit/crossings/run.sh`` runs the check on a small probe that
``tests/unit/crossings/make_cases.sh`` places and routes into
``build/crossings/cases`` in a few seconds. In the probe a block RAM
launches the listed crossing at 4.91 ns and a planted register named
``early_stage1`` takes a dsp flip-flop at 0.92 ns. The report check passes
that probe and the walk fails it. The unit test also requires failures with
the dsp → track bound tightened to 4.0 ns, an unlisted pair, an unknown
clock, a truncated SDF, a missing file and the netlist of the other probe.

Three kinds of transfer have no routed path to check. nextpnr writes no arc
from the write clock through a dual-clock RAM (block or distributed) to its
read register, so those crossings rest on their protocol alone. The data
input of an ``IDDRX1F`` has no timing check, so the LVDS and RGMII capture
registers belong to the interface budgets. A path from a register into a
clock pin would not be a crossing path either, and the hold check counts
those (none in the design).

Crossings
---------

Files are under ``rtl/``, and the line is that of the instance. Bounds are
those of ``constraints/crossings.csv`` and apply to clock-to-out plus routing.
"No path" marks a RAM crossing that nextpnr does not report, and "untimed" an
input pin, which nextpnr does not time into a clock.

======================  ============================================  =========================  ==========================  =======
From → to               Signals                                       Instance                   Method                      Bound
======================  ============================================  =========================  ==========================  =======
port p → dsp            port words (14 bits), write pointer           lvds_port.v:360            ``async_fifo``, 256 words   6.0 ns
port p → dsp            ``clear_ack``, ``port_error``, activity bit   lvds_port.v:380-382        ``cdc_sync``                6.0 ns
dsp → port p            read pointer                                  lvds_port.v:360            ``async_fifo``              6.0 ns
dsp → port p            ``clear_req``                                 lvds_port.v:90             ``cdc_sync``                6.0 ns
dsp → track             window descriptors (61 bits)                  window_alloc.v:437         ``async_fifo``, 64 entries  6.0 ns
dsp → track             dsp clear level                               window_alloc.v:78          ``cdc_sync``                6.0 ns
dsp → track             window buffer, both halves                    comb_unit.v:325, 336       ``ram_dual_clock``          no path
track → dsp             free pointer (6-bit Gray)                     window_alloc.v:238         ``cdc_sync``                6.0 ns
track → dsp             ``track_rst``                                 window_alloc.v:71          ``cdc_sync``                6.0 ns
track → mem             history commands (20 bits)                    history_store.v:114        ``async_fifo``, 16 entries  6.0 ns
track → mem             history write data                            history_store.v:131        ``async_fifo``, 512 words   6.0 ns
track → mem             report records                                report_mac.v:82            ``async_fifo``, 512 words   6.0 ns
track → mem             ``report_overflow``                           receiver_top.v:1118        ``cdc_pulse``               6.0 ns
mem → track             history read data and headers                 history_store.v:150        ``async_fifo``, 512 words   6.0 ns
mem → track             ``sdram_ready``                               history_store.v:314        ``cdc_sync``                6.0 ns
track ↔ mem             link reset, ``history_link_rst`` or           history_store.v:90-93,     ``reset_sync``              none
                        ``track_rst``, and the mem reset copies       report_mac.v:62-63
mem_capture → mem       ``dq_sample`` to ``dq_capture``               history_store.v:330-334    register pair               3.0 ns
ctrl → dsp              configuration copy (551 bits)                 ctrl_unit.v:363            ``cdc_handshake``           6.0 ns
ctrl → dsp              superframe phase                              ctrl_unit.v:452            ``cdc_handshake``           6.0 ns
ctrl → dsp              status address and tag                        ctrl_unit.v:635            ``cdc_handshake``           6.0 ns
ctrl → dsp              schedule, UE and root tables                  ctrl_unit.v:529, 540, 551  ``ctrl_table_ram``          no path
ctrl → track            configuration copy (72 bits)                  ctrl_unit.v:389            ``cdc_handshake``           6.0 ns
ctrl → track            status address and tag                        ctrl_unit.v:650            ``cdc_handshake``           6.0 ns
ctrl → track            ``history_gen`` (Gray)                        ctrl_unit.v:613            ``cdc_sync``, never reset   6.0 ns
ctrl → mem              configuration copy (208 bits)                 ctrl_unit.v:414            ``cdc_handshake``           6.0 ns
ctrl → mem              status address and tag                        ctrl_unit.v:665            ``cdc_handshake``           6.0 ns
ctrl → mem              MDIO command (27 bits)                        ctrl_mdio_link.v:65        ``cdc_handshake``           6.0 ns
ctrl → mem              ``history_gen`` (Gray)                        ctrl_unit.v:616            ``cdc_sync``, never reset   6.0 ns
ctrl → mem              interrupt level for ``host_irq_n``            ctrl_irq_pin.v:10          ``cdc_sync``, never reset   6.0 ns
dsp, track, mem → ctrl  domain resets, ``!pll_b_locked``              ctrl_unit.v:198            ``cdc_sync``                6.0 ns
dsp, track, mem → ctrl  ``loaded``, ``waiting`` of each copy          ctrl_shadow.v:74           ``cdc_sync``                6.0 ns
dsp, track, mem → ctrl  status word and tag (34 bits)                 ctrl_status_link.v:112     ``cdc_handshake``           6.0 ns
dsp → ctrl              ``active_bank``, ``tl_bank``,                 ctrl_unit.v:469            ``cdc_sync``                6.0 ns
                        ``tl_sf_valid``, ``sf_phase_needed``,
                        ``port_lost``
dsp → ctrl              issued counts (Gray)                          ctrl_bank_monitor.v:35     ``cdc_sync``                6.0 ns
track → ctrl            retired counts (Gray)                         ctrl_bank_monitor.v:40     ``cdc_sync``                6.0 ns
track → ctrl            ``history_late``                              ctrl_unit.v:710            ``cdc_pulse``               6.0 ns
mem → ctrl              ``report_overflow``                           ctrl_unit.v:714            ``cdc_pulse``               6.0 ns
mem → ctrl              MDIO result (16 bits)                         ctrl_mdio_link.v:100       ``cdc_handshake``           6.0 ns
ctrl → dsp              ``trim_mode`` of port p                       lvds_port.v:387            ``cdc_sync``, reset to 1    6.0 ns
dsp → ctrl              ``trim_held`` of every port                   ctrl_trim.v:49             ``cdc_sync``                6.0 ns
ctrl → port p           count start word (tag and k, 7 bits)          lvds_port.v:320            ``cdc_handshake``           6.0 ns
port p → ctrl           count result (tag, seven counts, 114 bits)    lvds_port.v:333            ``cdc_handshake``           6.0 ns
port p → dsp            ``pattern_hold``                              lvds_port.v:388            ``cdc_sync``, reset to 1    6.0 ns
port p → ctrl           ``pattern_hold``                              ctrl_trim.v:50             ``cdc_sync``, reset to 1    6.0 ns
ctrl → port p           ``MOVE``, ``DIRECTION`` (7 each), ``LOADN``   receiver_top.v:289         registered in ctrl, see     16.0 ns
                                                                                                 below
port p → ctrl           ``CFLAG`` (7)                                 ctrl_trim.v:52             ``cdc_sync``                6.0 ns
ctrl → other domains    soft-reset levels of port p, dsp, track, mem  receiver_top.v:186-278     ``reset_sync``              none
pins → ctrl             ``spi_sck``, ``spi_cs_n``, ``spi_mosi``       ctrl_spi.v:45              ``cdc_sync``                untimed
pins → mem              ``mdio``                                      mdio_master.v:46           ``cdc_sync``                untimed
pins, PLLs → all        ``board_reset_n``, PLL lock                   receiver_top.v:186-278     ``reset_sync``              untimed
PLL A → mem             ``pll_a_locked`` for ``host_irq_n``           ctrl_irq_pin.v:13          ``cdc_sync``, never reset   untimed
PLL A → ctrl            ``pll_a_locked`` for the SPI frame reset      ctrl_spi.v:38              ``reset_sync``              untimed
======================  ============================================  =========================  ==========================  =======

The bounds follow from the kind of signal.

**Delay-line controls** (``MOVE``, ``DIRECTION``, ``LOADN``). These are
asynchronous inputs of the ``DELAYF`` cells, driven from ctrl registers, and
no clock samples them. ``MOVE`` and ``DIRECTION`` change only while the
port's reader holds it lost for the trim (``trim_held`` seen in ctrl), and
``LOADN`` only at a board reset, so a bit captured while a tap moves never
reaches a sample. ``CFLAG`` comes back through a ``cdc_sync`` and is read
three ctrl cycles after ``MOVE`` falls. nextpnr times the controls as paths
from ctrl into the port clock of the I/O logic that holds the delay cell,
and the check takes them with the loose bound of an asynchronous input and
no logic between the ctrl register and the cell.

**Gray pointers and counts** (FIFO pointers, the window-buffer free pointer,
the bank counts and ``history_gen``). The destination reads a Gray word
correctly as long as the bits of one update all arrive within one period of
the faster clock, so that it never mixes bits of two successive updates. Each
bit arrives between 0 and 6.0 ns after its launch edge, and the skew between
bits therefore stays under 6.0 ns, which is shorter than the shortest period in the
design (8.0 ns of ``mem_clk``).

**Single-bit levels and toggles** (``cdc_sync``, ``cdc_pulse``). Any delay is
safe for the value. The bound keeps the two to three destination cycles of
latency that the unit chapters assume, for example in the FIFO fill counts.

**Handshake data words** (``cdc_handshake``). The source loads its hold
register in the cycle it toggles the request and keeps it until the
acknowledge has come back. The destination takes the word one cycle after the
request has passed its two flops. The word thus has at least two destination
periods more than the request bit to arrive (16 ns at 125 MHz), and it cannot
change while it is sampled. The 6.0 ns bound leaves a wide margin.

**Dual-clock RAMs** (FIFO storage, window buffer, tables). There is no routed
path to bound. FIFO storage is read only behind the synchronized write
pointer. A window-buffer entry is read only after its descriptor has crossed
and is rewritten only after track retires it. While the timeline holds a
superframe phase, ctrl refuses a write into a schedule or UE bank that is
not free (registers chapter, Refused table writes). ctrl reads the tables
back on its own port, which is in its own domain.

**SDRAM capture pair.** ``dq_sample`` takes DQ on the capture edge, 2.4 ns
after a ``mem_clk`` edge, and ``dq_capture`` takes it on the next ``mem_clk``
edge, 5.6 ns later. nextpnr does not know this offset. The 3.0 ns bound
leaves 2.6 ns for setup, the PLL B phase error (±0.2 ns, memory chapter) and
the skew between the two clock nets.

**Resets.** A reset asserts asynchronously and is released by the receiving
domain's own synchronizer, and its path needs no bound.

Resets
------

The board reset pin (``board_reset_n``, active low, pulled up) resets every
domain. Loss of lock of PLL A resets dsp and track, and loss of lock of PLL B
resets mem. The host has one soft-reset level per domain in SOFT_RESET
(``soft_reset_port[3:0]``, ``soft_reset_dsp``, ``soft_reset_track``,
``soft_reset_mem``), held from the end of the SPI frame that sets it to the
end of the frame that clears it. ctrl is reset by the board pin alone, so the
register file, calibration and tables survive every soft reset, port loss and
relock.

The synchronizers are ``reset_sync`` instances in ``rtl/top/receiver_top.v``,
apart from the link resets and the SPI frame reset in ``ctrl_spi``. Each one asserts asynchronously and releases after the listed number of edges of its
own clock.

=================  ===============  ===================================================  ======  =============
Reset              Clock            Asserted by                                          Stages  Release after
=================  ===============  ===================================================  ======  =============
``port_rst[p]``    ``lvds_clk[p]``  board reset, ``soft_reset_port[p]``                  4       33 ns
``dsp_rst``        ``dsp_clk``      board reset, PLL A unlocked, ``soft_reset_dsp``      32      260 ns
``dsp_board_rst``  ``dsp_clk``      board reset                                          4       33 ns
``track_rst``      ``track_clk``    board reset, PLL A unlocked, ``soft_reset_track``    24      260 ns
``ctrl_rst``       ``ctrl_clk``     board reset                                          4       65 ns
``mem_rst``        ``mem_clk``      board reset, PLL B unlocked, ``soft_reset_mem``      32      256 ns
link reset         track, mem       ``track_rst | mem_rst``, one synchronizer per side,  3       3 cycles
                                    in ``history_store`` and in ``report_mac``
SPI frame reset    ``ctrl_clk``     PLL A unlocked, in ``ctrl_spi``                      2       33 ns
=================  ===============  ===================================================  ======  =============

The SPI frame reset clears only the frame state of the SPI slave. It takes
the loss of lock while ``ctrl_clk`` is stopped and is still asserted at the
first two edges after the relock, so a frame that the loss meets never
commits (registers chapter, SPI protocol). ``mdio_master`` passes its copy of
``mem_rst`` through two more flops on ``mem_clk`` before its state sees it,
because the copy can assert between clock edges.

dsp and track are held 260 ns past a PLL A relock. ctrl needs at least
200 ns to see their reset once ``ctrl_clk`` runs again, and without that it
would neither step ``history_gen`` nor reload their copies (registers
chapter, History generation). mem is held 256 ns for the same reason after a
PLL B relock. ``dsp_board_rst`` clears only the timeline generation
``tl_gen``, so that it counts restarts across dsp resets. Behind these
synchronizers the timeline also waits for ``dsp_cfg_loaded``, the track units
for ``track_cfg_loaded`` and the end of the window-buffer clear, and
``phy_reset_n`` follows ``mem_rst``.

Each unit takes its own registered copy of ``dsp_rst``, ``mem_rst`` and the
track hold, so that the copy can be placed beside the unit. Synthesis merges
equal registers, so every copy is kept. A copy is set asynchronously by the
reset it copies and released on the next edge of its clock. Its clock stops
with its PLL, and a copy that waited for an edge would leave its unit out of
reset for the whole loss, and with it every crossing the unit drives.
``mem_reset_to_track`` in the history store and the MAC would then never see
a PLL B loss, and the mem side of the history link would never see a PLL A
loss. ``history_link_rst``, which resets the track side of the history link
on a track reset or a window-buffer clear, is set by ``track_rst`` in the same
way. ``scripts/check_copies.py`` checks in CI that every copy bit, and each
half's copy of the timeline sample in the correction (design review D16), is
a flip-flop of its own in the synthesized netlist, and that each reset copy
and ``history_link_rst`` is a ``TRELLIS_FF`` with SRMODE ASYNC and REGSET SET
whose LSR is its reset. CI requires it to fail on a copy of the netlist whose
two timeline copies are merged and on one whose ``mac_mem_rst`` is set
synchronously.

A port clock that stops is not a reset of the port domain, because that
domain has no clock to release it with. The dsp side of ``lvds_port`` sees the
activity bit (``activity_count[2]``, which changes every four port cycles)
stand still for 15 dsp cycles, declares the port lost and clears the port
FIFO by request and acknowledge. The port rejoins at its next frame pulse.

No crossing accepts a transfer while the logic behind it is in reset. For
example, a status read of a domain in reset returns 0xFFFFFFFF with result 1,
an MDIO command during a mem reset is rejected, a superframe-phase load during
a dsp reset is rejected, and ``report_ready`` is low during the link reset.

Power-up
^^^^^^^^

ctrl and the ports have no PLL lock term, so between the end of
configuration and the first edges of their clocks only their own
synchronizers hold them in reset, and ``board_reset_n`` may already be high
by then. Every ``reset_sync`` must therefore leave configuration asserted.

An ECP5 slice flip-flop leaves configuration at its REGSET value. Its GSR
setting only connects it to the user global set/reset, which the design does
not use (nextpnr writes ``GSR DISABLED``). This is assumed, as yosys's ECP5
mapping assumes it when it turns an initial value into REGSET, and it has not
been measured. The chain of ``rtl/common/reset_sync.v`` has an asynchronous
set and the initial value all ones, so every stage becomes a ``TRELLIS_FF``
with REGSET SET and SRMODE ASYNC. The asynchronous set alone already gives
REGSET SET. Without the initial statement the netlist is the same, and yosys
rejects an initial value of zero on a flip-flop with a set. The initial value
decides only for a chain without a set, which otherwise comes out with REGSET
RESET and leaves configuration deasserted.

``scripts/check_power_up.py`` finds every ``reset_sync`` chain in the
synthesized netlist by the ``chain`` net that the module declares, and
requires each of its flip-flops to be a ``TRELLIS_FF`` with REGSET SET.
``ctrl_reset`` and ``capture[0..3].port_reset`` must be present. With
``--routed`` and ``--config`` it follows the same cells into the routed
netlist and into the REGSET bit of the slice that holds each of them in the
textual configuration that ``ecppack`` packs. The chain is followed from its
named bits through the DI and Q connections, because yosys can leave the name
of the last stage on a dangling copy of its output and merges identical
synchronizers (the two ``track_reset_to_mem`` of ``history_store`` and
``report_mac``). The check fails on a missing instance, a chain whose
flip-flops are not all found, a constant stage, an ``init`` attribute that is
not all ones and an unreadable file. ``scripts/pnr.sh`` runs it on each seed.

=========================================================  =============  ==========  ====================================
Netlist                                                    Synchronizers  Flip-flops  Result
=========================================================  =============  ==========  ====================================
Synthesized netlist in ``build/synth``                     16             133         pass, REGSET SET
Routed netlists and configurations, seeds 1 to 4           16             133 each    pass, REGSET SET, GSR DISABLED
Tree with a ``reset_sync`` without set or initial value    15             131         fail, every flip-flop REGSET RESET
Seed 4 configuration with one REGSET bit cleared           13             124         fail, names tile R38C34
=========================================================  =============  ==========  ====================================

The first two rows are from runs/2026-12-23-pnr-repairs (commit f67639e),
whose cell names match all four routed seeds. The two planted rows ran on
earlier trees with 13 and 15 synchronizers. ``tests/unit/power_up/run.sh`` synthesizes a
small top with the ctrl and port synchronizers from the committed
``reset_sync.v`` and from three planted copies. The committed module and the
copy without the initial statement pass, a chain without a set fails, and
the same chain with its initial value passes. The test also requires failures
on a missing instance, a truncated or missing netlist and a routed netlist
without the ctrl cells.

What each reset does alone
^^^^^^^^^^^^^^^^^^^^^^^^^^

===========  ================================================================================
Reset alone  Effect, from the unit chapters
===========  ================================================================================
port p       Only that port's two antennas are lost and flagged; the port rejoins at its
             stored release position on the next frame pulse (front chapter).
dsp          Both comb units and the window allocator are reset, and the dsp-track crossing
             is cleared on both sides (comb chapter, Resets). A symbol that was in the
             256-cycle input delay is neither transformed nor cut. No window is cut until
             the host has loaded the superframe phase and a frame pulse has passed
             (registers chapter, Bank-free status). The timeline restarts with ``tl_gen``
             one higher and ``sf_count`` from 0. The crossing clear holds every track unit
             in reset, so every UE restarts its warm-up and the report ``sequence`` starts
             again from 0, as after a track reset. A phase load during the reset is
             rejected, and the dsp copy is reloaded whole afterwards. The port readers
             realign at the next frame pulse (front chapter), and the chain correction
             sends no window until the first sample of the next one.
track        Every UE's state is cleared: no valid entries, empty sum, both estimates
             unacquired, occasion count 0 (tracking chapter). Aligner accumulators keep their
             contents but commands and the pipeline are emptied (aligner chapter, Reset).
             The window-buffer crossing is cleared, windows already decided are still
             written and ignored by epoch, and occasions decided during the clear go
             unreported (comb chapter). The link reset empties the history and record FIFOs,
             the SDRAM controller ends its burst, and a frame on the wire with records still
             queued ends with TX_ER while the frame sequence continues (memory chapter,
             Resets). The report ``sequence`` restarts (tracking chapter). ``history_gen``
             steps and the track copy is reloaded (registers chapter).
ctrl         No reset of its own. The board reset clears the register file, the interrupt
             state and ``history_gen``, and no reset clears the tables (registers chapter).
mem          The link reset empties the history FIFOs and the record queue, so every queued
             command, burst and record is lost. A frame on the wire is cut and the frame
             sequence restarts at 0. The SDRAM is re-initialized in about 30 cycles. An MDIO
             command in flight is aborted (memory chapter, Resets). Every history ring is
             invalid, ``history_gen`` steps and track clears every UE's state (tracking
             chapter). Until the link reset ends, track retires every occasion it takes
             without a record, so the window buffer keeps draining (tracking chapter,
             Interfaces). MDIO commands are rejected while mem is in reset (registers chapter).
PLL A loss   dsp and track reset together, held 260 ns past relock, with the effects of
             both rows above. ``ctrl_clk`` stops without a reset, so the register file
             survives and SPI is unavailable until relock. The top level drives
             ``host_irq_n`` low from mem meanwhile (registers chapter, STATUS). Port
             clocks keep running.
PLL B loss   mem reset as above, held 256 ns past relock. ctrl treats it as a mem reset:
             status reads of mem return result 1, MDIO commands are rejected and
             ``history_gen`` steps (registers chapter).
===========  ================================================================================

Open points
-----------

These were found while reading the RTL for the crossing table. All have
since been dealt with.

#. **Reset paths and the crossing check.** Register-driven soft-reset levels
   and link resets reach another domain's ``reset_sync`` through an OR gate.
   The crossing list now has a row kind for them (capture on the LSR pin of a
   synchronizer chain, logic allowed), and the check passes on every routed
   seed.
#. **Gate in front of a synchronizer.** ``sf_phase_needed`` is now registered
   in dsp before it enters the ``cdc_sync``.
#. **PLL A loss interrupt.** ``host_irq_n`` is now low while PLL A is
   unlocked, from its lock synchronized into mem. The pin-level case
   ``pll_a_relock`` stops the reference and checks the pin. The pin is now
   driven by one mem_clk register from ctrl's interrupt level and the lock,
   each through its own ``cdc_sync``, rather than by a gate of a ctrl and a
   mem register, which could glitch.
#. **History-late event.** ``history_late`` is now driven by the scheduler.
#. **Power-up of ctrl and the ports.** ``ctrl_rst`` and ``port_rst[p]`` have
   no PLL lock term. Their synchronizers now leave configuration asserted in
   the synthesized and routed netlists and in the configuration of every
   seed, up to the assumption stated under Power-up.
#. **Front-end reset behaviour.** The front chapter now specifies a port
   reset alone and a dsp reset's effect on the port readers, the timeline, the
   chain correction and the FFT.

The routed crossing delays of the whole design are in the place-and-route
records under ``runs/``.

Hold
----

nextpnr-ecp5 0.11.1 computes hold slack but prints only setup figures, so we
check hold ourselves from the SDF that nextpnr writes with ``--sdf``.
``scripts/check_hold.py`` takes every register-to-register path whose launch
and capture registers are clocked by the same net and computes::

    slack = launch clock arrival + clock-to-out + data path − capture clock arrival − hold

with the minimum of every delay triple and the largest figure of the hold
triple. On a clock of the primary network the slack must also exceed a skew
allowance, because nextpnr gives that network no delay (see Clock skew
below). The check prints the worst slack of each clock with its start and end
point, the number of endpoints with negative slack and the number short of
the allowance, and a final ``PASS hold`` or ``FAIL hold`` line. The counts are
endpoints (one per register input and launching clock), not paths.

What the SDF holds
^^^^^^^^^^^^^^^^^^

We read the SDF of a small routed probe and of the fourth full place and
route (seeds 1 and 4). It is SDF 3.0 in picoseconds. Every routed net
appears as ``INTERCONNECT`` arcs from the driver pin to each sink pin, and
every cell carries its ``IOPATH`` arcs and its ``SETUPHOLD`` checks.

===========================  ===================================================================
Cell                         Content
===========================  ===================================================================
``TRELLIS_FF``               CLK to Q 329:362:395 ps. Checks on DI, M, CE and LSR. Hold is
                             213:222:232 ps on DI, 196:213:231 ps on M, 113:114:116 ps on CE and 0
                             on LSR. Setup of DI and M is 0.
``TRELLIS_COMB``             A to D into F 153:166:180 ps, and the carry arcs. As distributed
                             RAM it has checks on WAD, WD and WRE against WCK, but no arc from
                             WCK to F.
``TRELLIS_RAMW``             Arcs of 0 ps from A to D into WDO and WADO.
``DP16KD``                   Clock to DO 4.07 to 4.26 ns. Checks on address, data, WE and CE,
                             with equal minimum and maximum (hold 5 to 197 ps). Clock-to-out
                             arcs are also written for unused outputs and for an open second
                             clock port.
``MULT18X18D``               Registered: CLK0 to P 483:530:578 ps and checks on A, B, CE, RST
                             and SIGNED. Unregistered: A and B to P 2331:2698:3066 ps.
``IOLOGIC`` (``IDDRX1F``)    CLK to RXDATA 500 ps. A check on LSR only (setup 100 ps, hold 0).
``SIOLOGIC`` (``ODDRX1F``)   Checks on TXDATA and LSR against CLK (setup 100 ps, hold 0).
``DCCA``                     CLKI to CLKO 0 ps.
``EHXPLLL``, ``TRELLIS_IO``  Nothing.
===========================  ===================================================================

Each check is a setup triple followed by a hold triple, written twice (rising
and falling data). The typical figure is the mean of minimum and maximum, and
rise and fall are equal. The round figures of the I/O logic look like
defaults rather than characterized values, so the checks at the I/O
registers are only as good as those figures.

The clock nets are in the file, but nextpnr gives the global network no
delay. Every arc from a ``DCCA`` output to a clock pin is (0:0:0), so the
SDF shows no skew inside a global clock, and the allowance described under
Clock skew stands in for it. Before the buffer the arcs are
fixed, 150 ps from a PLL output and 250 ps from an input pad. A clock that
stays on general routing does get real delays. The probe's second clock, which
nextpnr did not promote, reaches its one register 1.91 ns after the pad.

nextpnr escapes brackets, dots and dollar signs in names with a backslash but
leaves a ``/`` inside a cell name as it is (for example the yosys name
``$func$rtl/track/scheduler.v:407$6164``), so the port is the text after the
last ``/``.

Out of context, a clock port has no driver cell, and no arc reaches the
clock pins, so the check has no clock arrival and fails. The probe is therefore
routed with its I/O.

An existing routed netlist can be read back to write its SDF. nextpnr runs the
packer again over the packed cells and keeps the placement and routing. On
each of the five routed seeds the routing steps of the report's critical paths
(110 to 122 of them) match the maximum figures of the SDF to 1 ps. The
read-back takes 65 to 98 s and 2.9 GB::

   nextpnr-ecp5 --85k --package CABGA756 --speed 8 --lpf constraints/receiver.lpf \
       --json build/pnr/seed1/routed.json --no-place --no-route --sdf build/hold/seed1.sdf
   python3 scripts/check_hold.py build/hold/seed1.sdf build/pnr/seed1/routed.json

With ``--sdf`` on the place-and-route command itself the read-back is not
needed. The check takes 35 to 55 s and 0.9 GB on the whole design.

Clock skew
^^^^^^^^^^

The skew of the primary clock network cannot be derived from the timing data
that the tools carry. nextpnr's ECP5 model gives the ``DCCA`` no delay, and
its routing delays come from the interconnect classes of the Trellis
database. For speed grade 8 those are 371 classes of general routing (spans,
local connections, slice and block RAM internals) and none of the spines,
branches and taps of the clock tree.

We therefore take an allowance of 0.300 ns for the primary clock skew within
the device. The figure is assumed, following the ECP5 and ECP5-5G Family
Data Sheet, External Switching Characteristics (primary clock skew within a
device), and has not been checked against that table. It is the default of
``--skew`` in ``scripts/check_hold.py`` and must be replaced by the data-sheet
figure once that is recorded. The allowance applies to every endpoint whose
clock pin is driven by a ``DCCA``. A clock on general routing gets none,
because its SDF arcs carry real delays.

A launch and a capture placed in slices of the same logic tile share that
tile's branch of the network, and the write clock of a distributed RAM is the
clock of slice C of its own tile, so the skew between them is not that of the
primary network but only the wiring inside the tile. Such a pair is held to a
tile allowance of 0.050 ns, also assumed (``--tile-skew``). The tile comes
from the placement in the routed netlist; without it every endpoint is held
to the network allowance. This rule was added after the first release 1.0 run, in
which the committed seed had four endpoints 37 ps short of the network
allowance: a write-address register of the tone correlator's RAM was packed
into slice C of the RAM's own tile, and its 0.530 ns path against the
0.267 ns hold of ``WAD2`` left 0.263 ns. Any distributed RAM whose address or
data register lands in its own slice C gives that figure, so the case recurs
on other seeds and is not a design fault. Where the earliest data comes from
inside the capture's tile, the check also takes the earliest data from any
other tile and holds it to the network allowance, so a short path from
outside the tile is never hidden.

Rules of the check
^^^^^^^^^^^^^^^^^^

* The clock domain of a register is the net that drives its clock pin. The
  routed netlist, when given, supplies the net names and must match the SDF
  cell for cell.
* A path between two clock nets is counted per pair of nets and skipped,
  because the crossing check covers it.
* Register-to-pin paths are counted and skipped, because the SDF has no check
  at a pad. Register inputs reached only from pins or constants are counted.
* The ``IDDRX1F`` outputs are launch points and the ``ODDRX1F`` inputs are
  endpoints. An I/O logic input that data reaches without a check is listed as
  unchecked. The ``IDDRX1F`` data input has no check in the SDF, but it is fed
  from the pad and belongs to the interface budget.
* A launch and capture on opposite edges would be checked as a same-edge
  path, which is pessimistic by half a period. The design has none.
* ``--uncertainty`` takes a clock uncertainty in ns off every slack.
* ``--skew`` sets the allowance of the primary clock network (default
  0.300 ns) and ``--tile-skew`` that of a launch and a capture in one logic
  tile (default 0.050 ns, never above ``--skew``). A negative value of any of
  these options is refused.

The check fails on negative slack, on a slack below the skew allowance, on an
unknown cell type, an unparsed line,
an empty or truncated file, a register input that data reaches without a
hold check, a clock pin without an arrival, a combinational loop and a
netlist that does not match the SDF.

Results
^^^^^^^

We ran the check on the four seeds of the seventh place and route, repeated
on the refactored RTL (``runs/2026-12-20-pnr-full-7``). Each seed has 72,540
endpoints in eight clocks, and every seed passes with no endpoint below the
0.300 ns allowance. The table gives the worst slack of each clock before the
allowance is taken off.

=======================  =========  ========  ========  ========  ========
Clock net                Endpoints  Seed 1    Seed 2    Seed 3    Seed 4
=======================  =========  ========  ========  ========  ========
``dsp_clk``              39,393     0.317 ns  0.359 ns  0.359 ns  0.317 ns
``track_clk``            19,923     0.317 ns  0.317 ns  0.359 ns  0.359 ns
``ctrl_clk``             7,058      0.359 ns  0.359 ns  0.359 ns  0.359 ns
``mem_clk``              5,578      0.359 ns  0.359 ns  0.359 ns  0.359 ns
``lvds_clk[p]``, worst   147 each   0.359 ns  0.359 ns  0.359 ns  0.359 ns
Above the allowance                 0.017 ns  0.017 ns  0.059 ns  0.017 ns
=======================  =========  ========  ========  ========  ========

The 0.317 ns paths run from an address register to the address pin of a
DP16KD (0.403 ns of data against a hold of 0.086 ns), for example a read
address of a comb delay line on seed 4 and the aligner's accumulator read
address on seed 2. The 0.359 ns paths run between two nearby flip-flops into
the M input (0.590 ns against 0.231 ns), as in the ctrl reset chain.
Between 1,379 and 1,427 endpoints per seed lie below 0.400 ns, so a data-sheet
skew above 0.317 ns would fail seeds 1, 2 and 4, and one above 0.359 ns every
seed. Each seed skips 1,409 endpoints in 23 pairs of clock nets and 91 pin
outputs, and 2,050 register inputs are reached only from pins or constants.

In the second release 1.0 run (``runs/2026-12-21-release-1.0-run2``) every
seed passed with 73,324 endpoints. The worst slack was 0.317 ns on seeds 1,
3 and 4, and 0.263 ns on seed 2, at the tone correlator's RAM write address
launched in its own tile and held to the tile allowance. Between 4,643 and
4,810 endpoints per seed were launched in their own tile.

Two things are not covered. The write-through of the 1,796 distributed-RAM
LUTs is not checked, because the SDF has no arc from WCK to F. Only
nextpnr's minimum figures are used, with no fast-corner derating.

``tests/unit/hold/run.sh`` routes the probe (``tests/unit/hold/hold_probe.v``),
requires a pass with the 0.300 ns allowance, recomputes the worst slack by
hand from the three SDF lines of that register pair, and requires a failure
on that endpoint alone with an allowance 5 ps above its slack and a refusal
of a negative allowance. On copies of the placement with the launch register
of that path moved into the capture's tile, it requires a pass with the
network allowance 5 ps above the slack and the endpoint held to the tile
allowance, and a failure with the tile allowance raised to the same figure;
with the launch register moved 20 tiles away it requires a failure again. It then requires a failure that names the register
on copies with a hold raised to 5 ns, a capture clock delayed by 3 ns and a
deleted check. It also requires a failure on an unknown cell type, an unparsed
line, a truncated, empty or missing file, the out-of-context SDF, and that
SDF given with the netlist of the other routing. It runs in about 10 s.
