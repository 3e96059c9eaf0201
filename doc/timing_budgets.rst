External interface timing
=========================

The receiver has five kinds of external timing: the LVDS ports, the SDRAM,
the RGMII transmit port, MDIO and SPI, plus a handful of slow pins with no
timing relation to any clock. nextpnr times only paths that start and end at
registers inside the device, so every path to or from a ball is budgeted
here. The LVDS receive budget, with its fix and its margins at the packer's
``SCLK_CENTERED`` tap count, is in the front chapter (Receive timing), and
``scripts/lvds_budget.py`` checks it on every routed seed. It covers the
power-up tap of the capture trim only, and a trimmed tap is signed off by the
acceptance rule of the interface document. This document covers the rest,
and ``scripts/io_budget.py`` checks every budget of it on every seed that
``scripts/pnr.sh`` routes (section Budget script).

The routed figures below are those that ``scripts/io_budget.py`` printed for
seed 1, the committed seed, of the place and route of commit 5954fda
(runs/2026-12-23-pnr-fraction). nextpnr leaves the I/O buffers and the I/O
logic out of its SDF, so those come from the Trellis timing data for speed
grade 8, as below.

=====================================  ===================  ==========
Cell figure                            Value                From
=====================================  ===================  ==========
LVCMOS33 output buffer, PADDO to ball  1.819 to 2.193 ns    Trellis
LVCMOS33 output enable, PADDT to ball  2.113 to 2.542 ns    Trellis
LVCMOS33 input buffer, ball to PADDI   0.921 to 0.970 ns    Trellis
``ODDRX1F`` clock to IOLDO             0.739 to 0.743 ns    Trellis
Output register clock to IOLDO         1.018 ns             Trellis
Tristate register clock to IOLTO       0.763 ns             Trellis
Input register setup / hold of DI      0.317 / 0.258 ns     Trellis
IOLDO to the ball's buffer             0.100 ns             SDF
IOLTO to the ball's buffer             0.050 ns             SDF
Input buffer to the I/O cell (PADDI)   0.050 ns             SDF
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

Every check is met on all four seeds of the run. The table gives the least
margin of each interface on seed 1 and the least over the four seeds, which
comes from the same check. The LVDS row is printed by
``scripts/lvds_budget.py`` on the same seeds.

==================  ======================================  =========  ====================  =====
Interface           Check with the least margin             Seed 1     Four seeds            State
==================  ======================================  =========  ====================  =====
LVDS ports 0 to 3   ``IDDRX1F`` setup, power-up tap         0.410 ns   0.410 ns, every seed  met
RGMII transmit      TskewR at the PHY, latest clock         0.246 ns   0.246 ns, every seed  met
SDRAM write         first write word, enable setup          1.603 ns   1.603 ns, every seed  met
SDRAM read          capture setup on ``mem_clk_capture``    0.439 ns   0.439 ns, seed 1      met
MDIO                PHY output hold, read                   22.771 ns  22.616 ns, seed 4     met
SPI                 SCK low time at the specified limit     2.080 ns   2.080 ns, seed 1      met
Slow pins           ``board_reset_n`` to its flip-flops     4.868 ns   4.647 ns, seed 3      met
==================  ======================================  =========  ====================  =====

RGMII transmit
--------------

The four TXD bits and TX_CTL leave ``ODDRX1F`` cells on ``mem_clk``, and TXC
leaves an ``ODDRX1F`` with D0 = 1 and D1 = 0 on ``mem_clk90`` (PLL B CLKOS,
2.0 ns late). All six sit in bank 1 and take the same path from the I/O logic
to the ball, so at the balls TXC follows every data transition by 2.0 ns plus
the mismatch of two outputs. The PHY must therefore have its own transmit
clock delay switched off.

On seed 1 TXC reaches its ball 2.658 to 3.036 ns after its ``mem_clk90``
edge, and TXD and TX_CTL reach theirs 2.658 to 3.036 ns after their
``mem_clk`` edge. The script takes the difference of the two ranges, removes
the Trellis spread of the output buffer from it and adds the assumed
mismatch of one bank instead, because the buffers of one bank track each
other. What is left of the routing is the spread of the ``ODDRX1F``.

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

=================================================  ==========  ===========  ========
Check                                              Achieved    Limit        Margin
=================================================  ==========  ===========  ========
TskewR at the PHY, earliest clock                  1.646 ns    ≥ 1.0 ns     0.646 ns
TskewR at the PHY, latest clock                    2.354 ns    ≤ 2.6 ns     0.246 ns
TsetupT at our balls (2.0 − 0.304)                 1.696 ns    ≥ 1.2 ns     0.496 ns
TholdT at our balls (4.0 − 0.1 − 2.304)            1.596 ns    ≥ 1.2 ns     0.396 ns
TsetupR at the PHY                                 1.646 ns    ≥ 1.0 ns     0.646 ns
TholdR at the PHY (4.0 − 0.1 − 2.354)              1.546 ns    ≥ 1.0 ns     0.546 ns
=================================================  ==========  ===========  ========

SDRAM
-----

The memory chapter (I/O timing) holds the SDRAM part's figures, all
**assumed**: tIS 1.5 ns, tIH 0.8 ns, tAC 5.4 ns and tOH 2.7 ns at CL 3, a
board trace of 0.6 to 0.8 ns each way and ±0.2 ns of mismatch and PLL phase
error. ``sdram_clk`` leaves an ``ODDRX1F``. Every other output leaves a
register in its own I/O cell (``OFS1P3DX``, or ``OFS1P3BX`` where it must
power up high), one ``mem_clk`` after the controller's register, and each DQ
cell registers its output enable as well. The DQ inputs go to the fabric
registers ``dq_sample`` on ``mem_clk_capture``, because a DQ cell already
runs its two output registers on ``mem_clk`` and an I/O cell takes only one
clock.

The outputs therefore rest on cell figures only, which are the same on every
pin and every routing. The script checks the command, address, DQ and
DQM outputs as separate groups, each with its own range, and the capture of
each DQ pin against its own ``dq_sample`` register. On seed 1 the four
output groups share one range.

================================  =====================================  =========================
Path                              Timed                                  Seed 1
================================  =====================================  =========================
``sdram_clk``, ``ODDRX1F``        ``mem_clk`` to ball                    2.658 to 3.036 ns
Command, address, DQ and DQM out  ``mem_clk`` to ball                    2.937 to 3.311 ns
DQ enable                         ``mem_clk`` to ball                    2.926 to 3.355 ns
DQ in                             ball to ``dq_sample``                  1.647 to 3.725 ns
================================  =====================================  =========================

An output register reaches its ``IOLDO`` pin 1.018 ns after the clock and the
tristate register its ``IOLTO`` pin after 0.763 ns. The outputs then add the
output buffer and the DQ enable the buffer's enable path. Times in the
arithmetic below run from the ``mem_clk`` edge at which the I/O register
launches a command, and the part takes it at the rising ``sdram_clk`` edge
4 ns later.

======================================  ===============================================  ========
Check                                   Arithmetic                                       Margin
======================================  ===============================================  ========
command, address, DQ and DQM setup      4 + 2.658 − 3.311 − 1.5 (tIS) − 0.2              1.647 ns
first write word, enable setup          4 + 2.658 − 3.355 − 1.5 − 0.2                    1.603 ns
command, address, DQ and DQM hold       8 + 2.937 − 4 − 3.036 − 0.8 (tIH) − 0.2          2.901 ns
read data valid from                    16 + 4 + 3.036 + 0.8 + 5.4 (tAC) + 0.8 = 30.036
read data valid until                   24 + 4 + 2.658 + 0.6 + 2.7 (tOH) + 0.6 = 34.558
capture setup, ``sdram_dq[1]``          34.4 − 30.036 − 3.725 − 0 − 0.2                  0.439 ns
capture hold, ``sdram_dq[30]``          34.558 + 1.647 − 34.4 − 0.231 − 0.2              1.374 ns
======================================  ===============================================  ========

Every check takes the worse end of each range, so it covers the fast and the
slow corner and any mix of the two. The capture window at ``dq_sample`` runs
from 1.961 to 3.774 ns after a ``mem_clk`` edge on seed 1, and
``mem_clk_capture`` at 2.4 ns (CLKOS2 at CPHASE 5 and FPHASE 4) sits inside
it with 0.439 and 1.374 ns to spare. The DQ inputs take 1.549 to 3.725 ns
over the four seeds, and the least margins are 0.439 ns of setup
(``sdram_dq[1]`` on seed 1) and 1.276 ns of hold (``sdram_dq[26]`` on seed 2
and ``sdram_dq[25]`` on seed 4). At 2.8 ns the two would be 0.839 and
0.876 ns. The move into ``mem_clk`` has 5.6 ns against the 3.0 ns bound of
the crossing list, and the crossing check found 1.62 ns on the routed pair
of seed 1.

MDIO
----

MDC is ``mem_clk``/64, 256 ns high and low, and MDC, MDIO and the MDIO
output enable leave fabric registers on ``mem_clk``. We change MDIO at the
falling edge of MDC and take a bit from the PHY at the rising edge, through a
``cdc_sync`` whose first stage samples the pin two ``mem_clk`` cycles (16 ns)
before the register that raises MDC. The limits are those of IEEE Std 802.3,
clause 22.2.2.13 (MDC) and clause 22.3.4 (MDIO timing relationship to MDC).
The board adds 0 to 1.0 ns each way (**assumed**).

=====================================================  =================
Path                                                   Seed 1
=====================================================  =================
MDC, ``mem_clk`` to ball                               4.056 to 4.838 ns
MDIO data and enable, ``mem_clk`` to ball              3.699 to 6.171 ns
MDIO in, ball to first synchronizer stage with setup   2.946 to 3.238 ns
=====================================================  =================

The script takes MDIO out as one range from the earliest to the latest of its
data and its output enable, because a bit we drive is valid at the PHY only
once both have arrived. The setup and hold to MDC at the PHY count the whole
board range (1.0 ns) as skew between the two pins.

=============================  ==================  ==================================================  ==========
Check                          Limit               Arithmetic                                          Margin
=============================  ==================  ==================================================  ==========
MDC high and low time          ≥ 160 ns            256 − 160                                           96 ns
MDC period                     ≥ 400 ns            512 − 400                                           112 ns
MDIO setup to MDC at the PHY   ≥ 10 ns             256 − (6.171 − 4.056) − 1.0 − 10                    242.885 ns
MDIO hold from MDC at the PHY  ≥ 10 ns             256 − (4.838 − 3.699) − 1.0 − 10                    243.861 ns
PHY output delay, read         ≤ 300 ns            512 − 16 − 3.238 − 4.838 − 2 × 1.0 − 300            185.924 ns
PHY output hold, read          ≥ 0 ns              16 + 4.056 + 2.946 + 2 × 0 − 0.231                  22.771 ns
=============================  ==================  ==================================================  ==========

The read checks assume that the PHY launches each bit from the rising edge
before the one at which we take it, as clause 22 describes.

SPI
---

The registers chapter (Timing) derives the SCK limits from the synchronizer
at ``ctrl_clk`` (T = 16.276 ns). The board delay (2 ns each way) and the
host's MISO setup (5 ns) are **assumed**. SCK and MOSI are taken by input
registers in their I/O cells, the first stage of their synchronizers, so
their d_in is the input buffer, the fixed 0.050 ns into the I/O cell and the
register's setup. ``spi_cs_n`` keeps a fabric synchronizer, because its pin
also drives the MISO enable.

===================================  =================  ==============================================
Figure                               Seed 1             Path
===================================  =================  ==============================================
d_in, SCK                            0.971 to 1.337 ns  input buffer, 0.050 ns, 0.317 ns setup
d_in, MOSI                           0.971 to 1.337 ns  the same
d_in, ``spi_cs_n``                   4.462 to 5.066 ns  input buffer and route to the ``cdc_sync``
t_co, ``ctrl_clk`` to MISO           7.446 to 8.755 ns  fabric flip-flop, route and output buffer
MISO release, ``spi_cs_n`` to MISO   4.566 to 5.479 ns  input buffer, two LUTs and the enable buffer
===================================  =================  ==============================================

The lower end of each d_in leaves out the setup, since only the earlier edge
matters there.

========================  =======================================  =========  =========  =========
Check                     Arithmetic                               Needs      Limit      Margin
========================  =======================================  =========  =========  =========
SCK low time              2 + 1.337 + 3 × 16.276 + 8.755 + 2 + 5   67.920 ns  ≥ 70 ns    2.080 ns
SCK low time, 7 MHz       the same, at 50 % duty                   67.920 ns  71.429 ns  3.508 ns
SCK high time             2 × 16.276 + 1.337                       33.889 ns  ≥ 40 ns    6.111 ns
``spi_cs_n`` against SCK  (5.066 − 0.971) + 16.276                 20.371 ns  50 ns      29.629 ns
========================  =======================================  =========  =========  =========

The last row asks that ``spi_cs_n`` is seen low no later than the sample
that first sees SCK high, and that the last rising SCK edge is seen before
``spi_cs_n`` high. The registers chapter gives 50 ns for each.

Slow pins
---------

These pins carry levels with no timing relation to any clock. Inputs go
straight into a synchronizer and outputs come from a register or a gate of
registers, so the only bound is the 16.0 ns of the ``pins`` rows of
``constraints/crossings.csv``. The margin is that bound less the later end of
the routed range.

=================  ===  ============================================  ==================  ========
Pin                Dir  Path                                          Seed 1              Margin
=================  ===  ============================================  ==================  ========
``board_reset_n``  in   ball through one LUT to the LSR of each flop  6.889 to 11.132 ns  4.868 ns
``cal_tone_en``    out  ctrl register to ball                         7.706 to 8.910 ns   7.090 ns
``host_irq_n``     out  mem register to ball                          7.382 to 8.559 ns   7.441 ns
``phy_reset_n``    out  mem register and LUT to ball                  6.008 to 7.058 ns   8.942 ns
=================  ===  ============================================  ==================  ========

An output is timed from the clock of its register to the ball.
``board_reset_n`` is timed from its ball through the reset gates to the LSR
input of every flip-flop that it reaches, without the recovery time. On seed
1 these are the 112 flip-flops of the reset synchronizers it drives, and the
slowest path ends in that of port 2. ``host_irq_n`` is one mem register, the
AND of ``ctrl_irq_n`` and the PLL A lock, each synchronized into mem. The
``phy_reset_n`` LUT inverts ``mem_rst``.

``board_reset_n`` asserts every reset synchronizer asynchronously, so a pulse
of any length resets the receiver, and each domain leaves reset on its own
clock through the synchronizer's chain, which is why the recovery time does
not enter. ``cal_tone_en`` changes once per calibration run and the tone
settles far longer than 10 ns. ``host_irq_n`` and ``phy_reset_n`` each come
from one register, ``phy_reset_n`` through an inverter, so neither can
glitch.

Budget script
-------------

``scripts/io_budget.py`` reads the SDF and the routed netlist of one routing
(the ``--sdf`` and ``--write`` outputs of nextpnr-ecp5) with the same reader
as the hold and LVDS checks. It takes every port of the pin table except the
LVDS pairs and the two PLL reference inputs and finds its paths from the
port's own I/O cell, never from the name of an internal instance. An input
is followed from its ball through the input buffer and any LUTs to the first
register input, which is a fabric flip-flop or the register in the pin's own
I/O cell. An output, and the output enable of a bidirectional or tristate
pin, is followed back from its ball through the output buffer and any LUTs to
the clock of the launching register. That is a fabric flip-flop, the output
or tristate register of the pin's I/O cell, or an ``ODDRX1F``. Routed arcs
and fabric setup and hold come from the SDF, and the buffers and the I/O
logic from the Trellis data.

For each interface the script prints the least and the greatest routed
figure of each pin group, each with the pin that sets it, and then one line
per check of this document in the form

::

    <interface>  <check>  <needs or achieved ns>  <limit ns>  <margin ns>  met|MISSED

Every check takes the worse end of each range. The assumed figures, the
limits and the design figures (clock periods, PLL phases, CAS latency,
capture cycle, MDC divider) are constants at the top of the script, each
with the section of this document or of the specification it comes from.

The budgets rest on the cell kinds below, and the script checks each of
them. It also traces the TXC and DQ capture clocks to PLL B and checks that
its settings put them 2.0 and 2.4 ns after ``mem_clk``. A clock that does
not come from a PLL through one ``DCCA`` is reported and taken at the
budgeted phase.

==============  ==============================================================
Interface       Cell kind
==============  ==============================================================
RGMII transmit  TXC, TX_CTL and the four TXD leave ``ODDRX1F`` cells
SDRAM           ``sdram_clk`` leaves an ``ODDRX1F``, every other output and
                every DQ enable a register in its own I/O cell
SPI             SCK and MOSI are taken by the register in their own I/O cell,
                which is their only load
==============  ==============================================================

The last line is ``PASS io budget`` only when every check is met, and the
exit status is then 0. Anything else ends in ``FAIL io budget`` with status
1 and a line that names the reason.

=================================================  ==========================================
Reason                                             Line
=================================================  ==========================================
a check below its limit                            the check's line ends in ``MISSED``
a port of the table with no path                   ``no path from <pin>``
an arc a path needs is not in the SDF              ``missing arc <cell>/<pin>``
an SDF line the reader does not know               ``unparsed line``
an SDF that ends early                             ``truncated``
a netlist of another design or routing             ``the netlist does not belong to the SDF``
no Trellis timing data                             ``Trellis cell timing not found``
a cell kind other than the table above             ``<pin>: ... not in its I/O cell``
a PLL phase other than the budgeted one            ``... late by the PLL settings``
=================================================  ==========================================

The netlist must come from the same routing as the SDF. Every seed of the
design has the same cells and connections, so the script checks the
placement as well. On the four seeds of runs/2026-12-23-pnr-repairs every
routed arc takes at least 37 ps per tile of distance beyond the fourth,
while a netlist of another seed places 36 to 137 of the SDF's arcs so far
apart that they would need less than 10 ps per tile. The script fails any
arc below 10 ps per tile.

``scripts/pnr.sh`` runs the script on every seed, writes its output to
``io_budget.txt`` beside the other results and adds its last line to
``result.txt``. A FAIL fails the seed.

What was not covered
--------------------

The budgets use nextpnr's single corner, with the Trellis cell figures for
speed grade 8 at their minimum and maximum. The global network is given no
delay and no skew, which the RGMII and SDRAM budgets cover only through the
PLL phase error. The LVDS margins rest on the assumed insertion delay and
tap (front chapter, Receive timing). Only the SDRAM delays were simulated,
in the unit testbench of the memory chapter, which takes the DQ input range
of seed 1 (memory chapter, I/O timing), and no board or device was measured.

The script finds the paths and reads the cell kinds and PLL phases from the
routing, but the MDC divider, the MDIO sample lead, the CAS latency, the
capture cycle and the ``ctrl_clk`` period are constants in it. A change to
any of them in the RTL needs the constant changed with it. The placement
match rests on the arcs of the current design and catches the netlist of
another seed only where the two placements differ by more than a few tiles.
The unit runner ``tests/unit/io_budget/run.sh`` routes a small top with the
receiver's I/O cells under its port names, checks that the script passes
there, and plants a late DQ and MISO route, a missing arc, a corrupted and
two cut SDFs, a netlist of another routing, SCK taken in the fabric, a
missing Trellis folder and a port without its I/O cell, each of which must
fail with its reason.
The paths from the fabric registers to the RGMII ``ODDRX1F`` inputs and to
the SDRAM I/O registers stay inside ``mem_clk`` and are timed by nextpnr.
