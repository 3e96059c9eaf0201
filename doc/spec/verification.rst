Top-level testbench
===================

``tests/top/tb_receiver_top.v`` drives ``receiver_top`` on its pins and
checks what comes out of the RGMII transmit pins against the bit-exact model.
Four LVDS drivers play the transceivers, a behavioural SDRAM sits behind a
delayed board on the SDRAM pins, an SPI host configures the receiver, and an
RGMII monitor receives every report frame. The monitor writes the frames to a
log, and ``tests/top/compare_reports.py`` decodes them with ``model.report``
and compares every record with the reports of ``model.chain.BitExactChain``
for the same port words. The testbench runs in Verilator (``--binary
--timing``) with the RTL of ``rtl/`` and the models of ``tests/sim/``.

Stimulus
--------

A run starts from a case description in ``tests/cases/top/``.
``tests/top/prepare_case.py`` expands it with ``model.gen_cases`` into
``build/top/<case>/``: the port words and clock stops of each port, the
expected records and descriptors, the register lists and the port settings.

The expansion starts the stimulus one radio frame (10 ms) earlier than the
description. The timeline starts at the first frame pulse it sees and takes
the superframe phase only at the following frame pulse, so no window can be
cut in the frame in which the ports start. The extra frame is rendered by the
same generator, so the noise of the whole span comes from the case seed and
the model sees exactly the words that the drivers send. The cut slots stay
those of the description.

The host works through these steps:

====  ============  =============================================================
Step  Time          Action
====  ============  =============================================================
1     0             board reset asserted, clocks running, ports idle
2     0.5 µs        board reset released, PLLs lock 2 µs after their inputs start
3     6.5 µs        IDENTITY read and checked
4                   SOFT_RESET = 0x7F, then calibration, port offsets, tracking
                    parameters, Ethernet addressing and ACTIVE_BANK from
                    ``registers.txt``, then SOFT_RESET = 0
5     about 380 µs  STATUS polled until dsp, track and mem hold their copies
6                   the four ports start sending the case words together
7     about 420 µs  STATUS bit 7 seen (timeline running without a phase),
                    SF_PHASE written and APPLY bit 3 set
8     about 2 ms    roots, window starts and schedule cells from
                    ``tables.txt``, then STATUS bit 7 must still be set
9     10.4 ms       superframe phase taken at the second frame pulse
10                  wait for the expected number of records, then 400 µs more
                    for extra ones, read STATUS and IRQ_STATUS
====  ============  =============================================================

We configure with every domain in soft reset so that each domain leaves reset
with a full reload of the current register file. This matters for dsp, which
applies later copies only at a slot boundary, so a copy applied before the
timeline runs would never be taken. The tables are written while the first
frame passes, which is safe because no table is read before the superframe
phase is loaded. Every schedule cell of the slots that the case covers is
written, empty ones included, because the tables are never cleared. Cells of
other slots keep the simulator's initial value of zero.

The SPI clock period is 144 ns, just inside the 7 MHz limit of the register
chapter, so a register write takes about 8.5 µs.

Models
------

The LVDS driver (``tests/sim/lvds_driver.v``) has its own clock at a quarter
of the reference period. It computes every edge from cycle 0, so a port
without a frequency offset stays locked to PLL A for the whole run. Data are
launched a quarter period before and after each clock edge, so the eye is
centred on the edges, with the bit mapping of doc/formats.rst "LVDS port
word".

===================  =============================================================
Setting              Value in the cases
===================  =============================================================
Static phase         1.0, 2.6, 4.1 and 5.7 ns for ports 0 to 3
Phase wander         triangular, ±0.3 ns, periods of 7,000 to 13,000 port cycles
Frequency offset     the case's port drift (200 ppm on port 3 of ``port_offset``)
Clock stop           from ``port<p>.stops``: no edges for the given number of
                     cycles before the given word, which then follows
===================  =============================================================

``tests/sim/ecp5_models.v`` holds our own models of the cells that
``receiver_top`` instantiates:

============  =====================================================================
Cell          Modelled behaviour
============  =====================================================================
``EHXPLLL``   output frequency from CLKI, CLKI_DIV, CLKFB_DIV and the feedback
              output's divider. Each output edge is placed by interpolation from
              the last CLKI edge, so the outputs never drift from the input.
              The phase of an output relative to the feedback output is
              (CPHASE − feedback CPHASE) + (FPHASE − feedback FPHASE)/8 VCO
              cycles. LOCK rises 2 µs (``LOCK_TIME_NS``) after CLKI starts,
              falls within two input periods after CLKI stops or RST rises, and
              the outputs are held low while it is low.
``IDDRX1F``   D sampled on rising edge k and on the following falling edge, both
              presented on Q0 (rising) and Q1 (falling) at rising edge k + 1.
              Q0 is the earlier bit of the pair.
``ODDRX1F``   D0 and D1 taken at a rising edge. Q follows D0 until the next
              falling edge and D1 until the next rising edge, with no delay.
``DCCA``      CLKO = CLKI and CE
============  =====================================================================

The SDRAM model and the RGMII monitor belong to the memory chapter. Between
the FPGA pins and the SDRAM the testbench puts the middle of the assumed
ranges of that chapter's I/O budget: 3.95 ns on the clock, command, address,
DQM and write data (3.25 ns output delay and 0.7 ns trace) and 0.7 ns on the
read data. With the pins wired directly the read data are still unknown at
the capture edge, and every history read returns zeros. DQ is split into two
delayed directions using the controller's own ``sdram_dq_oe`` and
``sdram_dq_out``, because Verilator cannot delay a net driven from both ends.

Two workarounds keep the memory chapter's models usable in Verilator. The
one line of ``sdram_model.v`` that drives Z into a byte of a stored read
word is rejected by the Verilator tristate pass, so ``run.sh`` builds from a
copy that drives X there. ``tests/sim/top_rgmii_monitor.v`` includes the
monitor under Verilog-2005 keywords, because the monitor has a variable
named ``sequence``.

Checks
------

A run fails on any of these:

* a missing tool, case file, register list or port file, or an unparsed line
  in any of them,
* a Verilator build error, a simulation crash, an SDRAM violation, or a run
  longer than 600 s of wall time,
* IDENTITY wrong, a domain copy not loaded, a timeline that does not start, a
  superframe phase taken before the tables were written or not taken within
  a frame,
* a symbol at the correction or FFT output of either half that is not exactly
  4,096 words starting with ``first`` (the sample stream rule of
  doc/formats.rst),
* fewer records than expected by the case's time limit (span plus 4 ms),
* a frame with TX_ER, a bad preamble, FCS, address, length or header field,
  or an unknown MISO bit during a read,
* a record that is wrong, missing or extra, occasions in another symbol
  order than the model's, a record ``sequence`` that does not count the
  records as they arrive, or frame sequence numbers that are not
  consecutive.

``compare_reports.py`` matches records by UE, superframe count, slot and
symbol before it compares fields, so it names the fields that differ rather
than reporting one missing and one extra record. Two rules keep it from
failing on differences that are not faults:

* Within one symbol the UEs may arrive in any order. ``window_alloc``
  allocates the combs of a symbol in the order 0, 2, 1, 3, in which the
  bit-reversed FFT output delivers them, while ``model.chain.run_stream``
  issues them in the order 0, 1, 2, 3. Only the ``sequence`` field depends on
  that order, so it is checked against the arrival position instead.
* Records of occasions whose window does not lie inside the stimulus, with
  the model's margins, are counted and not compared. When the port words run
  out the ports are lost and the receiver goes on cutting flagged windows,
  which the model never sees.

Stage probe
-----------

With ``+probe`` the testbench also writes, from inside ``receiver_top``, the
first four sounding symbols at the correction and FFT outputs of both halves,
every window descriptor, every window-buffer read and the history commands
and data on the track side. When records differ, ``run.sh`` runs
``tests/top/probe_stages.py``, which compares each of these with the model:

============================  ==================================================
Stage                         Compared with
============================  ==================================================
correction output             ``BitExactChain.corrected`` on the timeline
FFT output                    ``model.fft.fft1024`` of the model's samples, and
                              of the RTL's own samples
descriptors                   ``descriptors.json`` of the expansion, field by
                              field, matched by occasion
windows read by track         ``BitExactChain.cut`` of the occasion, for the
                              first 32 occasions (before buffer entries are used
                              again)
history writes                the window of the same occasion, first 32
history reads                 the last write of the same UE and entry
============================  ==================================================

This tells at once in which unit a difference starts. The probe is a
diagnostic and not part of the pass condition. The probe, the stream check
above and the SDRAM board read signals inside ``receiver_top`` (``corr_*``,
``fft_*``, ``desc*``, ``wb_rd_*``, ``hist_*``, ``sdram_dq_oe`` and
``sdram_dq_out``), so a rename there must be followed here.

Running
-------

``tests/top/run.sh [case] [--skew n] [--plant report|stimulus]`` expands the
case (about 25 s for ``short_schedule``), builds into its own folder (about
25 s on 15 cores), runs and compares, and prints ``PASS <case>`` or
``FAIL <case>: reason``. The simulation runs at 70 to 115 µs of simulated
time per second, so ``short_schedule`` (12 ms simulated) takes 110 to 175 s
and the whole script three to four minutes.

``--skew n`` adds n samples to every port's frame-pulse position and stored
port offset. ``--plant report`` raises one delay in the expected list, and
``--plant stimulus`` adds 300 LSB to the I samples of antenna 2 over the first
sounding window after the expected reports have been made. Both must fail.

``tests/top/check_parts.sh`` checks the pieces on their own in about 40 s.
It lints the cell models and the driver with ``-Wall``, runs
``tests/top/tb_parts.v`` and checks the comparison against the model's own
frames. Every check there is also run once with a planted fault.

================================  =================================================
tb_parts check                    Pass condition
================================  =================================================
PLL A frequencies                 4,000, 3,000 and 2,000 output edges in 1,000
                                  reference cycles, CLKOP period and alignment with
                                  CLKI within 1.5 ps
PLL B phase                       CLKOS 2.0 ns after CLKOP (CPHASE + 1, FPHASE 2)
Lock                              LOCK low before 2 µs, falls within two periods of
                                  a stopped CLKI, back 2 µs after the restart
Driver into IDDRX1F               3,000 words rebuilt from Q0 and Q1 equal the file,
                                  with ±0.3 ns wander and stops of 3 and 40 cycles
Driver clock                      4,000 cycles in 1,000 reference cycles, and 3,996
                                  at 1,000 ppm
ODDRX1F                           D0 in the high half, D1 in the low half
================================  =================================================

Results
-------

=========================================  ===================================================
Run                                        Result
=========================================  ===================================================
``check_parts.sh``                         all 7 checks pass and the 6 planted faults are
                                           caught
``run.sh short_schedule``                  FAIL, see below
``run.sh short_schedule --skew 24``        PASS, 32 of 32 records equal to the model.
                                           Correction, FFT, 32 descriptors, 32 windows,
                                           32 history writes and 38 reads also equal
``--skew 24 --plant report``               FAIL on the changed delay, as it must
``--skew 24 --plant stimulus``             FAIL, with the probe naming antenna 2 in slot 0
                                           symbol 10 and the 32 taps of antenna 2 in the
                                           windows of that symbol
``run.sh moving_ues --skew 24``            PASS, 29 of 29 records, 215 s of simulation
``run.sh lost_port --skew 24``             PASS, 58 of 58 records with the lost-port flags
                                           of the 40-cycle clock stop, 253 s
``run.sh port_offset --skew 24``           PASS, 8 of 8 records with port 3 lost at 200 ppm,
                                           162 s
``run.sh full_96 --skew 24``               PASS, 696 of 696 records of all 96 UEs. 348
                                           records come in another UE order within their
                                           symbol, and 21 records of occasions after the
                                           stimulus are not compared
=========================================  ===================================================

The default run fails because the first symbol after a timeline start is
partial. The timeline starts 17 samples before the port's release point, so
with the small port offsets of the cases (−3 to 3 samples) it starts inside
the FFT window of symbol 13 of the last slot of the frame. The correction then
sends the remaining few dozen words of that window without a ``first``
strobe, and ``fft1024`` is documented to stay out of step after a short
symbol until its next reset. Every FFT output after a timeline start is
therefore wrong. The probe shows the correction output of all eight antennas
equal to the model and no FFT bin equal, while a scratch testbench that fed
the same four symbols to ``fft1024`` alone gave bins equal to the model. With ``--skew 24`` the timeline starts in slot 0,
outside every sounding window, and the whole chain matches. The fault must
be fixed in the RTL (correction or timeline), and the default run stays
failing until then.

Not covered yet
---------------

The testbench refuses cases with timeline restarts or dropped occasions,
because it has no dsp soft-reset sequence and cannot force the window buffer
to drop exactly the listed occasions. The tables must be written within the
first frame, which limits a case to about 1,100 table writes (30 slots of the
schedule). These are not driven yet:

* dsp, track, mem and port resets in mid-traffic and at each superframe
  phase, and accesses in the first cycle after each reset,
* PLL A and PLL B loss of lock (the PLL model supports it, the sequence does
  not use it),
* the ``dsp_restarts`` and ``dropped_occasions`` cases and the 104-UE
  schedule,
* schedule and window-start rewrites under load, bank switching and the
  bank-free bit,
* MDIO, the calibration tone and the tone estimator,
* the slow corner of the SDRAM board delays,
* coverage, the netlist smoke test and the four-state run in Icarus.
