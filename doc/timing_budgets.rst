External interface timing
=========================

The receiver has five kinds of external timing: the LVDS ports, the SDRAM,
the RGMII transmit port, MDIO and SPI, plus a handful of slow pins with no
timing relation to any clock. nextpnr times only paths that start and end at
registers inside the device, so every path to or from a ball is budgeted
here by hand. The LVDS receive budget, with its fix, is in the front chapter
(doc/spec/front.rst, Receive timing). This document covers the rest.

Every routed figure comes from the SDF of seed 4 of the seventh whole-design
place and route (runs/2026-12-20-pnr-full-7), the committed seed. The cell
figures below complete them. nextpnr leaves the I/O buffers and the I/O logic
out of its SDF, so those come from the Trellis timing data for speed grade 8.

=====================================  ===================  ==========
Cell figure                            Value                From
=====================================  ===================  ==========
LVCMOS33 output buffer, PADDO to ball  1.819 to 2.193 ns    Trellis
LVCMOS33 output enable, PADDT to ball  2.113 to 2.542 ns    Trellis
LVCMOS33 input buffer, ball to PADDI   0.921 to 0.970 ns    Trellis
``ODDRX1F`` clock to IOLDO             0.739 to 0.743 ns    Trellis
IOLDO to the ball's buffer             0.100 ns             SDF
Fabric flip-flop, setup of M           0 ns                 SDF
Fabric flip-flop, clock to Q           0.329 to 0.395 ns    SDF
Fabric flip-flop, hold of M            0.196 to 0.231 ns    SDF
=====================================  ===================  ==========

nextpnr gives the global clock network no delay after the ``DCCA``, and each
PLL output reaches its ``DCCA`` in a fixed 0.150 ns. Where a budget compares
two registers on global clocks, their insertion delays are taken as equal and
the PLL's own phase error stands for the difference. Assumed figures are
marked **assumed**.

Summary
-------

==================  =========================================  ==============  =======
Interface           Check                                      Worst margin    State
==================  =========================================  ==============  =======
LVDS ports 0 to 3   ``IDDRX1F`` setup and hold, 54-tap delay   0.410 ns        met
RGMII transmit      TXC skew against data at the PHY           0.246 ns        met
SDRAM write         command, address and DQ setup at the part  −0.670 ns       **not met**
SDRAM read          capture setup on ``mem_clk_capture``       −0.816 ns       **not met**
MDIO                PHY output delay at the read sample        186.0 ns        met
SPI                 SCK low time at the specified limit        −2.74 ns        **not met**
Slow pins           register or pin to ball, crossing bound    6.72 ns         met
==================  =========================================  ==============  =======

The SDRAM and SPI failures have one cause. Their registers sit in the
fabric, and the routed path between a register and its ball takes 0.6 to
5.9 ns, where the earlier budgets assumed registers in the I/O logic. None of
them is fixed yet, and each section gives the options.

RGMII transmit
--------------

The four TXD bits and TX_CTL leave ``ODDRX1F`` cells on ``mem_clk``, and TXC
leaves an ``ODDRX1F`` with D0 = 1 and D1 = 0 on ``mem_clk90`` (PLL B CLKOS,
2.0 ns late). All six sit in bank 1 and take the same path from the I/O logic
to the ball, so at the balls TXC follows every data transition by 2.0 ns plus
the mismatch of two outputs. The PHY must therefore have its own transmit
clock delay switched off.

==========================================  ==============  ==========================
Term                                        Value           Source
==========================================  ==============  ==========================
TXC phase after data                        2.000 ns        PLL B settings
PLL B output phase error                    ±0.20 ns        **assumed** (as the SDRAM)
``ODDRX1F`` clock to out, TXC against TXD   ±0.004 ns       Trellis
I/O logic to ball, TXC against TXD          0 ns            SDF (0.100 ns each)
Output buffer mismatch, one bank            ±0.10 ns        **assumed**
Board skew, TXC against TXD                 ±0.05 ns        **assumed**
Duty-cycle error of PLL B outputs           ±0.10 ns        **assumed**
==========================================  ==============  ==========================

The skew at the PHY is 2.0 ± 0.354 ns, from 1.646 to 2.354 ns. The limits
are those of "Reduced Gigabit Media Independent Interface (RGMII)", version
2.0, section Timing Specifics.

=================================================  ==========  ===========  =======
Check                                              Achieved    Limit        Margin
=================================================  ==========  ===========  =======
TskewR at the PHY, earliest clock                  1.646 ns    ≥ 1.0 ns     0.646 ns
TskewR at the PHY, latest clock                    2.354 ns    ≤ 2.6 ns     0.246 ns
TsetupT at our balls (2.0 − 0.304)                 1.696 ns    ≥ 1.2 ns     0.496 ns
TholdT at our balls (4.0 − 0.1 − 2.304)            1.596 ns    ≥ 1.2 ns     0.396 ns
TsetupR at the PHY                                 1.646 ns    ≥ 1.0 ns     0.646 ns
TholdR at the PHY (4.0 − 0.1 − 2.354)              1.546 ns    ≥ 1.0 ns     0.546 ns
=================================================  ==========  ===========  =======

The data reach the ``ODDRX1F`` inputs from fabric registers in 1.38 to
2.05 ns, and nextpnr checks those paths inside ``mem_clk``.

SDRAM
-----

The memory chapter (doc/spec/memory.rst, I/O timing) holds the SDRAM part's
figures, all assumed: tIS 1.5 ns, tIH 0.8 ns, tAC 5.4 ns and tOH 2.7 ns at
CL 3, a board trace of 0.6 to 0.8 ns each way and ±0.2 ns of mismatch and PLL
phase error. Its FPGA figures were assumed too (2.5 to 4.0 ns from an I/O
register to the ball, 0.5 and 1.0 ns of input setup and hold at the ball). We
replace those with the routed paths of seed 4. Only ``sdram_clk`` leaves an
I/O register (an ``ODDRX1F``). Every command, address, DQM and DQ output comes
from a fabric register, and the DQ inputs go to the fabric registers
``dq_sample``.

=============================  ====================  ==============================
Path                           Routed segment (SDF)  ``mem_clk`` to ball, or ball
                                                     to ``dq_sample``
=============================  ====================  ==============================
``sdram_clk``, ``ODDRX1F``     0.100 ns              2.658 to 3.036 ns
Command                        1.009 to 2.630 ns     3.157 to 5.218 ns
Address, registered bits       2.355 to 2.993 ns     4.503 to 5.581 ns
DQM                            0.862 to 1.106 ns     3.010 to 3.694 ns
DQ out                         1.103 to 3.040 ns     3.251 to 5.628 ns
DQ in                          0.629 to 2.010 ns     1.550 to 2.980 ns
=============================  ====================  ==============================

The command group is ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``,
``sdram_ba`` and ``sdram_cke``.

``sdram_cs_n``, ``sdram_addr[9]`` and ``sdram_addr[11]`` are constant and
have no budget. The arithmetic of the memory chapter becomes:

=======================  ================================================  ==========  ==========
Check                    Arithmetic with routed figures                     Margin      Before
=======================  ================================================  ==========  ==========
command setup            4 + 2.658 − 5.218 − 1.5 (tIS) − 0.2               −0.260 ns   0.8 ns
address setup            4 + 2.658 − 5.581 − 1.5 − 0.2                     −0.623 ns   0.8 ns
DQ setup (write)         4 + 2.658 − 5.628 − 1.5 − 0.2                     −0.670 ns   0.8 ns
DQM setup                4 + 2.658 − 3.694 − 1.5 − 0.2                     1.264 ns    0.8 ns
command hold             8 + 3.157 − 4 − 3.036 − 0.8 (tIH) − 0.2           3.121 ns    1.5 ns
DQ hold (write)          8 + 3.251 − 4 − 3.036 − 0.8 − 0.2                 3.215 ns    1.5 ns
DQM hold                 8 + 3.010 − 4 − 3.036 − 0.8 − 0.2                 2.974 ns    1.5 ns
read data valid from     16 + 4 + 3.036 + 0.8 + 5.4 (tAC) + 0.8 = 30.036
read data valid until    24 + 4 + 2.658 + 0.6 + 2.7 (tOH) + 0.6 = 34.558
capture setup            32.4 − 30.036 − 2.980 − 0 − 0.2                   −0.816 ns   0.7 ns
capture hold             34.558 + 1.550 − 32.4 − 0.231 − 0.2               3.277 ns    0.8 ns
=======================  ================================================  ==========  ==========

The write side is short by up to 0.67 ns because the fabric route adds 1 to
3 ns that the ``ODDRX1F`` of ``sdram_clk`` does not see. Registering every
output in its I/O logic would fix it, for example an ``ODDRX1F`` with D0 = D1
per output, as ``sdram_clk`` already uses, with the DQ output enable
registered there as well. With the ``sdram_clk`` path on both sides the
command setup becomes 4 + 2.658 − 3.036 − 1.5 − 0.2 = 1.922 ns and the hold
8 + 2.658 − 4 − 3.036 − 0.8 − 0.2 = 2.622 ns.

The read side is short for the same reason. The capture edge at 0.4 ns
assumed input registers at the balls, and the route from the DQ balls to
``dq_sample`` takes up to 2.0 ns. Moving ``mem_clk_capture`` to 2.0 ns
(CLKOS2 at CPHASE 5 and FPHASE 2, the phase of CLKOS) gives a setup of
0.784 ns and a hold of 1.677 ns on the same figures. The move into
``mem_clk`` then has 6.0 ns, which the 3.0 ns bound of the crossing list
still fits. An input register in the I/O logic would remove most of the
1.4 ns spread between the DQ bits and is the better fix. The capture sweep of
the unit testbench runs on the old assumed delays.

MDIO
----

MDC is ``mem_clk``/64, 256 ns high and low, and both MDC and MDIO leave
fabric registers on ``mem_clk``. We change MDIO at the falling edge of MDC and
take a bit from the PHY at the rising edge, through a ``cdc_sync`` whose first
stage samples the pin two ``mem_clk`` cycles (16 ns) before the register that
raises MDC. The limits are those of IEEE Std 802.3, clause 22.2.2.13 (MDC)
and clause 22.3.4 (MDIO timing relationship to MDC). The board adds 0 to
1.0 ns each way (**assumed**).

=============================  ==================  ==================================================  ==========
Check                          Limit               Arithmetic                                          Margin
=============================  ==================  ==================================================  ==========
MDC high and low time          ≥ 160 ns            256 − 160                                           96 ns
MDC period                     ≥ 400 ns            512 − 400                                           112 ns
MDIO setup to MDC at the PHY   ≥ 10 ns             256 − (4.596 − 3.911) − 1.0 − 10                    244.3 ns
MDIO hold from MDC at the PHY  ≥ 10 ns             256 − (4.646 − 3.876) − 1.0 − 10                    244.2 ns
PHY output delay, read         ≤ 300 ns            512 − 16 − 3.349 − 4.646 − 2 × 1.0 − 300             186.0 ns
PHY output hold, read          ≥ 0 ns              16 + 3.911 + 3.048 − 0.231                          22.7 ns
=============================  ==================  ==================================================  ==========

MDC reaches its ball 3.911 to 4.646 ns after the ``mem_clk`` edge, MDIO
3.876 to 4.596 ns, and MDIO from its ball reaches the first synchronizer
stage in 3.048 to 3.349 ns. The read check assumes that the PHY launches each
bit from the rising edge before the one at which we take it, as clause 22
describes.

SPI
---

The registers chapter (doc/spec/registers.rst, Timing) derives the SCK limits
from the synchronizer at ``ctrl_clk`` (T = 16.276 ns) with four assumed
figures. The board delay (2 ns each way) and the host's MISO setup (5 ns)
stay assumed. The two FPGA figures are now routed:

===========================  ===========  ===================  =====================
Figure                       Assumed      Seed 4               From
===========================  ===========  ===================  =====================
d_in, SCK to ``stage1``      4 ns         6.172 to 6.826 ns    0.921 to 0.970 buffer + 5.251 to 5.856
d_in, MOSI to ``stage1``     4 ns         5.503 to 6.091 ns    buffer + 4.582 to 5.121
d_in, ``spi_cs_n``           4 ns         4.853 to 5.382 ns    buffer + 3.932 to 4.412
t_co, ``ctrl_clk`` to MISO   8 ns         6.972 to 8.086 ns    0.329 to 0.395 + 4.824 to 5.498 + 1.819 to 2.193
===========================  ===========  ===================  =====================

=====================  ==================================================  ========  ========  =========
Check                  Arithmetic                                          Needs     Limit     Margin
=====================  ==================================================  ========  ========  =========
SCK low time           2 + 6.826 + 3 × 16.276 + 8.086 + 2 + 5              72.74 ns  ≥ 70 ns   −2.74 ns
SCK low time, 7 MHz    the same, against 71.43 ns at 50 % duty             72.74 ns  71.43 ns  −1.31 ns
SCK high time          2 × 16.276 + 6.826                                  39.38 ns  ≥ 40 ns   0.62 ns
=====================  ==================================================  ========  ========  =========

The synchronizer sits 5 to 6 ns of routing away from bank 4, which alone
costs the 2.7 ns. Registering SCK, MOSI and ``spi_cs_n`` in their I/O logic
(``IREG``) before the ``cdc_sync`` would bring d_in near 1.3 ns and the low
time to 67.2 ns, inside the limit. Otherwise the low-time limit of the
registers chapter must rise to 75 ns (6.6 MHz at 50 % duty). MISO is released
4.39 to 5.20 ns after ``spi_cs_n`` rises at the ball (buffer, one LUT and the
output enable).

Slow pins
---------

These pins carry levels with no timing relation to any clock. Inputs go
straight into a synchronizer and outputs come from a register or a gate of
registers, so the only bound is the 16.0 ns of the ``pins`` rows of
``constraints/crossings.csv``.

=================  ======  ===========================================  ===============  ==========
Pin                Dir     Path                                         Seed 4           Margin
=================  ======  ===========================================  ===============  ==========
``board_reset_n``  in      ball to the reset synchronizer gates         4.71 to 6.14 ns  9.86 ns
``cal_tone_en``    out     ctrl register to ball                        8.00 to 9.28 ns  6.72 ns
``host_irq_n``     out     LUT to ball                                  6.30 to 7.27 ns  8.73 ns
``phy_reset_n``    out     LUT to ball                                  2.62 to 3.18 ns  12.82 ns
=================  ======  ===========================================  ===============  ==========

The ``host_irq_n`` LUT is the AND of ``ctrl_irq_n`` and the PLL A lock
synchronized into mem, and the ``phy_reset_n`` LUT inverts ``mem_rst``.

``board_reset_n`` asserts every reset synchronizer asynchronously, so a pulse
of any length resets the receiver, and each domain leaves reset on its own
clock. ``cal_tone_en`` changes once per calibration run and the tone settles
far longer than 10 ns. ``host_irq_n`` is the AND of two registers in
different clock domains, so it can show a pulse of a few nanoseconds when the
interrupt clears in the same instant as PLL A loses lock. The host must not
take a pulse shorter than 20 ns as an interrupt. ``phy_reset_n`` is one
register through an inverter and cannot glitch.

What was not covered
--------------------

The budgets use one routed seed and nextpnr's single corner, with the Trellis
cell figures for speed grade 8 at their minimum and maximum. The global
network is given no delay and no skew, which the RGMII and SDRAM budgets
cover only through the PLL phase error. No budget was checked in simulation
with these delays, and no board or device was measured. The SDRAM, SPI and
MDIO figures come from a one-off reading of the SDF, not from a committed
script, so a new routing needs them read again. A later routing of seed 4 with
the LVDS delay gave routes of the same size but not the same figures (DQ in
up to 2.58 ns, address out up to 2.99 ns, SCK in up to 4.78 ns, MISO out up
to 5.98 ns), so every conclusion above stands and every figure moves with the
routing.
