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
expected records and descriptors, the register lists, the port settings and
the host's reset events. Each register list ends with the line
``ffffffff ffffffff``, because Verilator's ``$fscanf`` reports a cut last
line as the end of the file and only the end line shows that a list was read
whole.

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

We configure with every domain in soft reset so that each domain leaves
reset with a full reload of the current register file, and no apply is
needed. The tables are written while the first
frame passes, which is safe because no table is read before the superframe
phase is loaded. Every schedule cell of the slots that the case covers is
written, empty ones included, because the tables are never cleared. Cells of
other slots keep the simulator's initial value of zero.

The SPI clock period is 144 ns, just inside the 7 MHz limit of the register
chapter, so a register write takes about 8.5 µs.

Image and long schedules
^^^^^^^^^^^^^^^^^^^^^^^^

``run.sh`` takes the UE count from ``scripts/flow.env`` and builds the
testbench with it, so every case runs on the 104-UE image of the release.
The expansion runs the model with the same count, and the testbench checks
VERSION (map 2.1) and UE_COUNT against it. After the board reset it reads
TRIM_STATUS and clears trim mode, as the power-up order of the interface
document asks, before the ports can start the timeline. A 96-UE schedule runs on this image
unchanged (``short_schedule`` gave 32 of 32 records on both a 96-UE and a
104-UE build).

A frame has room for about 1,100 SPI writes, and a whole 104-UE superframe
needs 1,920 cells and 104 window starts. The testbench writes the way a host
would. Up to 1,000 writes go into bank 0 before the phase is taken. The rest
of the schedule goes into bank 1 as soon as STATUS shows that bank free, and
ACTIVE_BANK is applied two slots before the run reaches the first slot that
bank 0 does not hold. Longer cases alternate the banks, writing only the
cells a bank lacks. Because the receiver refuses a write into a bank in use,
every case ends by reading TABLE_ERRORS and fails unless it is zero, and
``--plant bank_in_use`` writes one cell into the bank in force and must fail.
Cases with host resets still write all their tables in the first frame
(``port_reset`` writes 1,174).

=====================  =====================================================
Case                   Contents
=====================  =====================================================
``acquire_104_pins``   four slow UEs of the 104-UE schedule acquire in slots
                       3 and 7, two bank switches of 167 and 96 writes (CI)
``full_104``           every UE of the 104-UE schedule at up to ±300 Hz over
                       one whole superframe, 1,976 records, one switch of
                       1,288 writes
``worst_loop_104``     every UE rebuilding, two superframes, switches of
                       1,416 and 1,056 writes (``scripts/rates.sh``)
``edge_fraction_104``  UE 74 keeps a window start 23 taps early, so its first
                       peak is on tap 30 with tap 31 larger and the
                       interpolation reaches past tap 32, four slots (CI)
``edge_fraction_96``   the same on the 96-UE schedule for UE 66, whose window
                       start is 8 taps late, with the peak on tap 1 and tap 0
                       larger, six slots (CI)
=====================  =====================================================

The expansion of the two ``edge_fraction`` cases checks the first occasion of
the stale UE against the estimator rule of the tracking chapter. The peak
must be on the listed tap with the outer tap larger, the quotient must be at
least 65,536 (one tap), and the model's delay must equal the measurement with
the whole quotient.

After every reset in mid-traffic that clears UE state, ``compare_reports.py``
finds each UE's acquiring record and requires it within the tracking
chapter's bound after the clear (6 slots for a 3-slot UE, 15 for a slow UE)
and on the pins within 1 ms of its window end. The older reset cases use the
96-UE schedule (3.79 to 5.86 slots, records 2.0 to 3.0 ms after the clear).
``mid_track_104`` clears at slot 49, the worst slot of the 104-UE schedule,
and its slow UEs 74 and 77 acquire in exactly 15 slots (see Resets in
mid-traffic). The other worst slots and the dsp reset have cases of their
own (see Worst clear slots of the 104-UE schedule). A UE whose acquisition a
later reset may cut is listed as not checked.

``host_checks`` reads back all 500 table entries it wrote and plants refused
writes, one into the bank in force and one for a UE at the UE count.
TABLE_ERRORS must then read 0x00010001 and 0x00030003, cause 10 must pull
``host_irq_n`` low, and a write must clear the register. The testbench
cannot reset ctrl alone, because its reset comes only from the board reset,
so its first SPI frame starts as ctrl leaves the board reset (2.1 µs).

Host resets
-----------

A case can list host resets as events, each with a domain (dsp, track,
mem, ``port0`` to ``port3``, ``pll_a`` for a stop of the reference or
``pll_b`` for a stop of the 25 MHz oscillator), an absolute slot, a sample
offset into that slot and, for a reset in mid-traffic, a trigger and a
boundary. The expansion writes them to ``events.txt`` as the port-0 word
count at which the host begins, the domain, a third number, the bank and
the trigger (``none`` for the cases of this section). The third number is
the superframe phase that the restarted timeline must take after a dsp
reset or a PLL A relock, the port-0 word of the frame pulse at which a
reset port rejoins, and 1 for a PLL B loss with a slow lock detector. The
host goes through the events after the first phase has been taken, and
waits for the records only after the last one.

The cases of this section place every reset where nothing is in flight,
so the model predicts every record. The reset cases use
UEs 6, 20, 38 and 50 of the 96-UE schedule, which are served only in slots
0 and 1 modulo 3. A reset starts 9,830 samples (320 µs) into a slot of
phase 2. By then the windows of the slot before have been cut (72 µs), tracked
and sent (flush timeout 100 µs), and the next windows are more than 500 µs
away.

====  ========================================================================
Step  Action
====  ========================================================================
1     mem only: IP_DESTINATION changed without an apply, then a wait for the
      AUTO REFRESH that the reset must follow (see below)
2     SOFT_RESET bit 4, 5 or 6
3     dsp and track: status read of the domain, which must return 0xFFFFFFFF
      with STATUS_RESULT 1
4     dsp only: SF_PHASE and APPLY bit 3, after which STATUS bit 15 must be
      set (load rejected)
5     SOFT_RESET = 0
6     first read after the release, checked as below
7     STATUS bit 4, 5 or 6 polled until the copy is reloaded, then interrupt
      cause 9 cleared
8     dsp only: STATUS bit 7 polled every 100 µs, SF_PHASE and APPLY bit 3,
      the table list of the new run, STATUS bit 7 still set, then bit 7 must
      clear within a frame with bit 15 clear
====  ========================================================================

The read after the release goes to a status word whose value right after a
reset is known. It must return that word with STATUS_RESULT 0, or 0xFFFFFFFF
with result 1, as registers chapter "Where requests meet" allows. A stale
word from before the reset fails, because each of these words is non-zero
while the domain runs.

======  ==============  ====================================================
Domain  Word            Fresh value
======  ==============  ====================================================
dsp     DSP_STATUS 3    0 (timeline stopped, ``sf_count`` and slot 0)
track   TRACK_STATUS 2  0x00010000 (SDRAM ready, no descriptor retired)
mem     MEM_STATUS 1    0x00010000 or 0 (no frame sent, SDRAM ready or still
                        in its re-initialization)
======  ==============  ====================================================

Note that this read cannot come in the first ctrl cycle after the release.
The SPI frame that clears SOFT_RESET commits after bit 55, and the address
of the next frame is complete 16 SCK periods later (2.4 µs), while every
domain's reset synchronizer releases within 260 ns. The read therefore meets
the domain about 2.1 µs (130 ctrl cycles) after its release. The first-cycle
case is covered only by the release sweep of the ctrl unit test.

The model follows each reset:

* A dsp reset in slot n resumes on frame ``n / 20 + 2``. The timeline starts
  again at the next frame pulse and takes the phase loaded by the host at the
  one after. Nothing is cut in between, ``tl_gen`` is one higher and
  ``sf_count`` counts from 0, so the tracker clears every UE's state at the
  first descriptor of the new timeline (design review S5).
* A track reset clears every UE's state and starts the report ``sequence``
  from 0.
* A mem reset steps ``history_gen``, so track clears every UE's state, while
  the report ``sequence`` goes on. The frame sequence starts again at 0, and
  ``compare_reports.py`` is told how many such restarts to accept
  (``compare_args.txt``).

The model's superframe count starts from 0 at the frame of the first phase
load, as the timeline's does, which matters for cases that start on frame 3
or later. If the restarted timeline took a wrong phase, its slot numbers would
be off by 20 or 40, that is by 2 or 1 modulo 3. It would then read the cells
of UEs of another slot phase, or empty ones, and the records would carry
other UE numbers or be missing (design review R1).

The SDRAM controller issues no refresh while mem is in reset, and it repeats
its precharge, two refreshes and mode set only after the release. A soft
reset lasts at least one SPI frame (8.5 µs here), so a mem reset that starts
more than about 7 µs after the last AUTO REFRESH leaves a gap longer than
the 15.6 µs interval. A first run that held mem in reset for about 34 µs,
with status reads and the IP write inside the reset, stopped on the SDRAM
model:

.. code-block:: none

   TB mem reset at 18216.6 us
   SDRAM VIOLATION at 18230411.250 ns: refresh interval exceeded

The data are invalid after a mem reset anyway, so no history is lost, but
the memory chapter's statement that the refresh interval is kept across a
short reset does not hold for any soft reset. Until the controller keeps
refreshing through a mem reset (or the SDRAM model accepts a gap that ends
in a new initialization), the testbench measures the refresh period on the
SDRAM pins and places the mem reset 0.3 µs after a refresh, with nothing
inside it.

Resets in mid-traffic
---------------------

The cases ``mid_dsp``, ``mid_track``, ``mid_mem``, ``mid_pll_a``,
``mid_pll_b`` and ``mid_port`` reset a domain while it is busy. They use
the six UEs of ``port_reset`` (4, 12, 37, 45, 70 and 78), which give two
occasions in every slot, on symbols 10 and 11. ``mid_track_104`` repeats a
track reset on the 104-UE schedule, placed for the worst acquisition time of
the slow UEs (see Cases). ``mid_pll_b_shifted`` is ``mid_pll_b`` at the
phase of its traffic against the SDRAM refresh that the cases had before
trim mode was cleared ahead of the configuration. ``mid_pll_b_read``,
``mid_pll_b_stopped`` and ``mid_mem_held`` run on short schedules of their
own (see Mem resets on short schedules).

Placement
^^^^^^^^^

A reset in mid-traffic names a trigger in its event. The host starts the
SOFT_RESET write at the event's sample, sends 55 bits and then holds SCK
low before the last rising edge until the testbench sees the trigger
traffic inside ``receiver_top``. The write commits at that edge, and the
domain's synchronizer asserts about 0.1 µs later. A PLL loss waits for the
trigger in the same way before the clock is stopped. The SPI chapter puts
no upper limit on the SCK low time, so this is a legal frame.

=========  ================================================================
Trigger    Traffic seen
=========  ================================================================
window     correction output 1,024 to 3,072 words into a sounding symbol,
           and the FFT output 512 to 3,584 words into the symbol before
symbol     the correction part of ``window`` alone
pass       an aligner pass 64 to 160 words in
read       a history read burst 64 to 192 words in on the track side
write      a history write burst 96 to 160 words pushed on the track side
frame      ``rgmii_tx_ctl`` high for 100 ns
mdio       an MDIO frame on the ``mdc`` pin 8 µs in
=========  ================================================================

For a dsp reset or PLL A stop in mid-traffic the first table list also
holds the cells of the reset slot, so the reset meets that slot's
occasions. (The first runs of ``mid_dsp`` and ``mid_pll_a`` lacked them and
met the transforms with no occasion in flight. They passed and were
repeated.)

A trigger that does not come within 400 µs stops the run. At the rising
edge of the domain's reset the testbench prints what was in flight, for
example:

.. code-block:: none

   TB IN FLIGHT track reset at 12820.045 us, port-0 word 1528190: correction 3347 words of
   symbol 11, FFT 3585 words of symbol 10, descriptors 9, aligner pass words 69 256, read
   burst 69 words, write burst 118 words, report words 64, frame on the wire no, MDIO frame no,
   records 8

and it writes the port-0 word of the assertion and of the release, the
records and the cut frames seen so far to ``events_seen.txt``.

Checking
^^^^^^^^

The model clears the UE state before the event's boundary occasion, which
the case names, and reports every occasion it cuts. ``prepare_case.py``
writes ``tolerance.json`` with the window end of every expected record and,
per event, the first record at or after the boundary, the flag and the
recovery of the interface chapter ("Resets in mid-traffic"). With the
measured reset times, ``compare_reports.py`` then allows exactly this:

* a record may be missing only if no later record had arrived before the
  reset, it comes before the boundary and its window ended less than 1 ms
  before the reset,
* such a record may differ from the model only if it carries the event's
  flag (bit 5 for mem and PLL B, none otherwise),
* the boundary must come no later than the first record whose window ends
  64 samples after the release (track, mem, PLL B), or, for dsp and PLL A,
  the model must cut no occasion whose window ends after the reset,
* the ``sequence`` field may move on at a mem reset or PLL B loss by the
  records lost with it, and restarts at 0 exactly at the boundary of a
  track or dsp reset,
* each track, mem or PLL B event may cut one frame on the wire.

Everything else stays strict: a missing, extra or wrong record elsewhere,
or any difference after the boundary, fails. ``+expected`` is lowered by
the records that may be lost, and the host then also waits for the last
port word.

A port reset in mid-window is modelled from the sample at which the run
lost the port. ``run.sh`` expands the case a second time with that sample
from the ``TB PORT`` lines of the log. The frame sample in that line is the
first zero sample at the correction input. A clock stop in the same case is
placed the same way, because the reader drops the words still in its FIFO
(17 samples in ``mid_port``) and loses the port before the stop.

Boundaries
^^^^^^^^^^

The boundary of a reset is written by hand in the case description. The
model clears the UE state before that occasion (``model.gen_cases``), and
``compare_reports.py`` gets it through ``tolerance.json`` as the index of
the first record at or after it. ``events.txt`` does not carry it, because
the testbench places the reset by its slot, offset and trigger alone. The
run decides where the clear really falls, so ``run.sh`` checks the two
against each other after the comparison. The testbench writes
``track_trace.txt`` with every descriptor that the scheduler takes, every
record that it sends whole and every end of a state clear (the scheduler
leaving state ``CLEAR``), each with its port-0 word. ``check_boundaries.py`` takes the first clear that
ends after the reset's edge in ``events_seen.txt`` and applies the rule of
the domain:

=================  ========================================================  ========================================
Reset              The run's side                                            Must equal
=================  ========================================================  ========================================
track, mem,        the occasion of the first descriptor taken after that     the first occasion of the model at or
PLL B loss         clear                                                     after the boundary
dsp, PLL A loss    the occasion of the last record sent before that clear    the last occasion that the model cuts
                                                                             before the boundary
mem, PLL B loss    the first occasion whose window ends 64 samples or more   the first occasion of the model at or
at the recovery    after the release in ``events_seen.txt``                  after the boundary
point
=================  ========================================================  ========================================

The rule follows the scheduler. A track reset holds it in ``CLEAR`` and
empties the descriptor crossing, so the first descriptor after the clear
belongs to the first occasion decided after it. A mem reset or PLL B loss
changes ``gen``, the scheduler finishes the occasion it holds (flag bit 5),
and in ``IDLE`` it sees ``gen != gen_last`` and clears before it raises
``desc_ready`` again. A dsp reset or PLL A loss loses the occasions in the
transforms and the one that track holds, so the boundary is the first
occasion whose record never leaves the scheduler.

A mem reset or PLL B loss that lasts past a window end is marked
``at_recovery`` in its case, and its boundary is the recovery point itself.
Track may take occasions between its clear and that point and lose them, so
the first descriptor after the clear says nothing about where the model
must start. The check of such an event fails on the files of a
``mid_mem_held`` run with the boundary moved to slot 8 symbol 11 ("is not
the recovery point of the run's release, slot 7 symbol 11").

A boundary one occasion early or late changes the model's side of the
comparison, so either fails (the late one is planted below). The check also
fails on a reset after which the trace shows no clear, an unparsed trace
line, an event without its reset edges or a missing file. The last four were
tried on copies of the ``mid_track`` files (exit 1 for the missing clear,
exit 2 for the others).

For track and mem a wrong boundary usually shows in the records as well,
because the model then clears one occasion too early or too late. For dsp and
PLL A it does not. A boundary one occasion late makes the model cut an
occasion that the run lost in the transforms, and ``compare_reports.py``
accepts the missing record as lost at the reset. ``run.sh --plant boundary``
moves the boundary of the first reset in mid-traffic to the next occasion of
the schedule in the model, so that case must then fail.

Every case with a boundary agreed with its run. ``mid_port`` has only port
events, which have no boundary, so the check does not run there (the case
passed with 70 of 70 records in 729 s on the same build). Each case
ran with ``TOP_LIMIT=4000`` on a shared build, two at a time; the times
are the simulated runs. The last four rows ran three at a time on a build
of their own. ``mid_pll_b_read``, ``mid_pll_b_stopped`` and
``mid_mem_held`` ran on the RTL of commit 77a5629, whose history and report
links clear the read slice and drain in a link reset and whose mem reset
copies assert with ``mem_rst``. On the RTL before it they fail (see Mem
resets on short schedules).

=================  ================  =================  ==========================================  ======
Case               Reset             Boundary (slot,    The run's occasion                          Time
                                     symbol)
=================  ================  =================  ==========================================  ======
``mid_dsp``        dsp, slot 24      24, 10             last record 23, 11 (UE 78)                  873 s
``mid_dsp_busy``   dsp, slot 24      24, 10             last record 23, 11 (UE 78)                  928 s
``mid_track``      track, slot 24    25, 10             first descriptor 25, 10 (UE 37), 14,526     596 s
                                                        samples after the release
                   track, slot 29    30, 10             30, 10 (UE 4), 14,014 samples after
``mid_mem``        mem, slot 22      23, 10             23, 10 (UE 70), 11,628 samples after        547 s
                   mem, slot 25      25, 10             25, 10 (UE 37), 9,664 samples after
                   mem, slot 29      29, 11             29, 11 (UE 78), 555 samples after
                   mem, slot 33      34, 10             34, 10 (UE 37), 13,430 samples after
``mid_pll_a``      PLL A, slot 25    25, 10             last record 24, 11 (UE 12)                  890 s
``mid_pll_b``      PLL B, slot 27    28, 11             28, 11 (UE 45), 682 samples after           606 s
                   PLL B, slot 32    32, 10             32, 10 (UE 70), 8,452 samples after
``mid_pll_b_``     PLL B, slot 27    27, 11             27, 11 (UE 12), 579 samples after           753 s
``shifted``        PLL B, slot 32    32, 10             32, 10 (UE 70), 8,226 samples after
``mid_pll_b_``     PLL B, slot 2     3, 10              3, 10 (UE 20), 11,150 samples after         510 s
``read``
``mid_pll_b_``     PLL B, slot 2     3, 13              recovery point of the release               508 s
``stopped``
``mid_mem_held``   mem, slot 2       7, 11              recovery point of the release               562 s
``mid_track_104``  track, slot 49    49, 10             49, 10 (UE 30), 11,749 samples after        732 s
=================  ================  =================  ==========================================  ======

The first run of ``mid_mem`` failed the check on its third reset, with the
run's first descriptor one occasion late (slot 30 symbol 10). The scheduler
had taken slot 29 symbol 11 in its first ``IDLE`` cycle after the clear,
and the testbench writes a take before a clear of the same clock edge. The
check now orders such a pair by its edge. The same files then pass, and
so did a second run of the case.

``TOP_LIMIT=4000 tests/top/run.sh mid_dsp_busy --plant boundary`` moves
the boundary to slot 24 symbol 11 and fails in 935 s:

.. code-block:: none

   compare_reports: 19 expected, 18 received in 9 frames, 0 problems
     note: records [8] lost at a reset, as allowed
   check_boundaries: 1 resets, 1 problems
     event 1 (dsp): the boundary slot 24 symbol 11 makes slot 24 symbol 10 the last occasion cut before
     the restart, the run's last record before the clear, slot 23 symbol 11 (UE 78)
   FAIL mid_dsp_busy_planted_boundary: a reset boundary of the case differs from the run

The comparison alone passes, as described above. The check gave the same
lines on the frames and trace of the unplanted run, because the plant moves
only the model's boundary. On the files of the
``mid_track`` run, a first boundary at slot 25 symbol 11 fails both.
``compare_reports.py`` finds 4 problems (the recovery and the records of
UE 37) and the check reports the run's first descriptor at slot 25 symbol
10.

PLL B loss and the status-read time-out
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The testbench stops ``osc_25m`` for 6 µs and resumes it in its old phase.
It waits for an AUTO REFRESH first, and then up to 2.5 µs for the trigger,
so the refresh interval holds over the stop and the 2 µs relock. A PLL
whose lock detector is slow to see a lost reference stops its outputs
while LOCK is still high. The PLL model can do this
(``lock_hold_ns``), and the first loss of ``mid_pll_b`` holds LOCK for
5 µs. ctrl then still counts mem as running, so a status read of mem
started at once must time out (0xFFFFFFFF, result 2, cause 9), as the
registers chapter gives for no answer within 48 ctrl cycles. Once LOCK has
fallen, STATUS must show bits 2 set and 3 clear, a status read of mem
must give result 1 and an MDIO command must be rejected. After the relock
mem must reload, ``history_gen`` must have stepped exactly once and the
first status read must give the fresh word.

A case can give its loss a length of its own (``stop_ns`` in the event,
``+osc_stop_ns`` on the testbench). Such a loss has no lock hold, and the
host makes no status read of mem while it lasts. The host looks for the trigger for up to
12 µs minus the stop after the refresh, which still keeps the refresh
interval over the stop and the relock, because a read burst seldom starts
within 2.5 µs of a refresh. A stop longer than the interval cannot keep it,
since no refresh can be issued without a clock. The testbench then restarts
the SDRAM model's interval count when the oscillator returns, and the
controller must refresh within the interval from there. Only a stop longer
than 20 µs is checked in STATUS (bits 2 set and 3 clear) while it lasts.

MDIO abort
^^^^^^^^^^

The fourth reset of ``mid_mem`` starts a write to PHY register 4 and holds
the mem reset until the MDIO frame has run 8 µs. An MDIO command during
the reset must be rejected (bit 18). After the release MDIO_RESULT must
show the command aborted (bit 19) and neither busy nor complete, and a read
of register 2 must then complete with 0x0141 and clear bit 19. The PHY
model takes ``phy_reset_n`` low as the end of any frame, and it must have
seen exactly one whole frame, the read, and no error.

Cases
^^^^^

Every case of the table below except ``mid_track_104`` starts in frame 1
and loads phase 1. The other cases at the worst clear slots follow in their
own section.
The in-flight state is that of the ``TB IN FLIGHT`` line at the reset.

=================  ==================================================================  =========
Case               Resets and what was in flight                                       Simulated
=================  ==================================================================  =========
``mid_dsp``        dsp soft reset in slot 24, correction 1,031 words into symbol 11,   36 ms
                   FFT output 1,269 words into symbol 10 with the comb transform
                   taking it; the timeline resumes on frame 3
``mid_dsp_busy``   dsp soft reset in slot 24 while track works on UE 4's occasion,     36 ms
                   its read burst 52 and its write burst 101 words in
``mid_track``      track soft resets in slot 24, UE 4's occasion 69 words into its     22 ms
                   aligner pass with its history read burst and a write burst of
                   118 words under way (R4), and in slot 29, UE 70's read burst 69
                   words in
``mid_mem``        mem soft resets at the end of slot 22 with a frame on the wire, in  25 ms
                   slot 25 8 µs into an MDIO write, in slot 29 with a write burst
                   half pushed (M1) and in slot 33 during UE 12's read burst, whose
                   occasion ends flagged, so the boundary is slot 34 symbol 10
``mid_pll_a``      reference stopped for 30 µs in slot 25, correction 1,025 words      36 ms
                   into symbol 11, FFT output 1,263 words into symbol 10; the
                   timeline resumes on frame 3 on bank 1
``mid_pll_b``      oscillator stopped for 9.5 µs during a read burst in slot 28 with   23 ms
                   LOCK held 4 µs (status-read time-out), and early in slot 32
``mid_pll_b_``     the losses of ``mid_pll_b`` with trim mode cleared after the        23 ms
``shifted``        configuration, so the first one meets UE 4's slot 27 symbol 10
                   read burst 64 words in and the boundary is slot 27 symbol 11
``mid_port``       port 1 soft reset in slot 24 and lost 300 samples into the symbol   31 ms
                   10 window, port 2 clock stopped for 2,000 cycles in slot 27 and
                   lost 283 samples into the symbol 11 window (17 before the stop);
                   both rejoin on the frame pulse of slot 40
``mid_track_104``  track soft reset 936 samples into slot 49, a slot 48 symbol 13        24 ms
                   occasion of group 0 69 words into its aligner pass, a read burst
                   of 69 and a write burst of 118 words under way
=================  ==================================================================  =========

CI runs ``mid_track``, ``mid_pll_b``, ``mid_pll_b_shifted`` and the three
cases of the next section beside its other pin-level cases.
The others are release checks (``scripts/release_checks.sh``, and the case
list of ``coverage_all.sh``). ``mid_track_104`` joined that list after the
release 2.0 run, so it ran on its own there.

``mid_track_104`` has three fast UEs (2, 30 and 57) and five slow ones (74
and 77 of group 0, 83, 93 and 98) at −300 to +300 Hz. It starts in frame 2,
loads phase 2 and cuts slots 40 to 66, across the superframe wrap. Its 920
table writes all go into the first frame, as for every case with host
resets. The host starts the reset 300 samples into slot 49, and the reset
meets the aligner pass of a slot 48 symbol 13 occasion. The boundary is
therefore slot 49 symbol 10, and group 0 waits the tracking chapter's worst
case: slots 51, 56 and 60 rebuild from themselves and slot 63 acquires. The
records of slot 48 (UEs 2, 74 and 77) were lost with the reset, as allowed.

===  =====  ==============  =============================  ======================
UE   Group  Acquiring slot  Slots from the clear to the    Record after the clear
                            window end                     (µs)
===  =====  ==============  =============================  ======================
2    fast   54              5.79                           3,046
30   fast   52              3.79                           2,054
57   fast   53              4.86                           2,564
74   0      63              15.00                          7,652
77   0      63              15.00                          7,547
83   1      53              5.00                           2,564
93   2      55              7.00                           3,559
98   3      57              9.00                           4,652
===  =====  ==============  =============================  ======================

Both UEs of group 0 meet the 15-slot bound exactly, and their records leave
152 and 47 µs after their window end. ``TOP_JOBS=2 tests/top/run.sh
mid_track_104`` passed with 60 records expected and 58 received (three lost
at the reset, one beyond the stimulus), after 738 s of simulation and about
15 minutes in all. With a copy of ``tolerance.json`` that sets the bound of
the slow UEs to 14 slots, ``compare_reports.py`` fails on the same run:

.. code-block:: none

   event 1 (track): UE 74 acquires 15.00 slots after the clear, above 14
   event 1 (track): UE 77 acquires 15.00 slots after the clear, above 14

Mem resets on short schedules
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Three cases meet the history link where the six UEs above leave it idle.
Their UEs are served in every slot from frame 0 (phase 0), so every
occasion after a UE's first reads its k − 1 entry from the slot before, and
a stale or missing entry shows in the next record. Each case names its
acquisition bound (6 slots) because its schedule is its own.

=====================  ==============================================================  =========
Case                   Input and what it checks                                        Simulated
=====================  ==============================================================  =========
``mid_pll_b_read``     UE 20 + j on symbol 10 + j. The host starts just before slot 3  14 ms
                       and stops the oscillator for 1 µs during the next read burst,
                       which is that of UE 23's slot 2 occasion. That occasion must
                       end with flag bit 5, slot 3 starts from the cleared state, and
                       every record from there on must be bit-exact, so UE 20's read
                       pass in slot 4 must find its header.
``mid_pll_b_stopped``  UEs 8 to 15 on symbol 13, every path at +100 Hz. The            13 ms
                       oscillator stops 270 µs into slot 2 for 325 µs, until about
                       100 µs after the slot 2 window end. The boundary is the
                       recovery point, slot 3, whose records must be bit-exact from
                       the cleared state. A record that reads an entry written
                       before the loss pairs slot 3 with slot 0 and shows three
                       times the Doppler.
``mid_mem_held``       UEs 8 to 15 on symbol 11. SOFT_RESET bit 6 is set about         16 ms
                       230 µs into slot 2 and cleared 30 µs before the slot 7 window
                       end, so 40 occasions come during the reset. The boundary is
                       the recovery point, slot 7, and every record from there on
                       must be bit-exact from the cleared state.
=====================  ==============================================================  =========

The records between the reset and the boundary may be lost, or differ with
flag bit 5, as for the other mid-traffic cases. These three cases also set
``+link_check``, and the testbench then fails the run if mem takes a
history command, a history write word or a record word from track at a
``track_clk`` edge while ``mem_rst`` is asserted, because both sides of
every link must be in the link reset from the moment the mem reset starts
(memory chapter, Link reset). ``mid_mem_held`` keeps the
reset set through its release word in ``events.txt``, and the release
comes about 21 µs before the window end of slot 7 symbol 11, once the
SOFT_RESET frame has ended.

On the RTL of commit 59ec6f8, before the repairs, the three cases failed.

=====================  ========================================  ========================================
Case                   Result                                    Cause
=====================  ========================================  ========================================
``mid_pll_b_read``     16 of 20 records. UE 23's slot 2 record   Two words of the cut burst stay in the
                       ends with flag 0x23 and slot 3 reports    read-data slice between the store and
                       from the cleared state, but UE 20 takes   the scheduler, which only ``track_rst``
                       its slot 4 descriptor and no record       clears. The next read pass takes a
                       follows (records 16 to 19 missing).       stale data word as its header and waits
                       Mem takes 137 write words during the      for ever.
                       loss.
``mid_pll_b_stopped``  23 problems. The slot 2 records of UEs    The mem reset copies of the history
                       8 and 9 are lost, the other six of slot   store and the MAC are registers on
                       2 come from the cleared state without     ``mem_clk``, so they stay low while the
                       flag bit 5, and every slot 3 record sums  clock is stopped. Track clears on the
                       two occasions, UE 8 with Doppler 4782     new ``history_gen`` and hands history
                       (about +300 Hz) for a path at +100 Hz.    writes and records to a link that mem
                       Mem takes 530 write words during the      never sees.
                       stop.
``mid_mem_held``       56 problems. The 40 held occasions come   The scheduler waits on
                       out after the release from the cleared    ``hist_wdata_ready``, which the link
                       state without flag bit 5. In slot 7 five  reset holds low, so the window buffer
                       records carry flag 8 (window buffer       fills and its backlog reaches the
                       full) with zero phases and three sum      recovery slot.
                       three occasions. Mem takes no transfer
                       during the reset.
=====================  ========================================  ========================================

All three pass on the RTL of commit 77a5629 (see Boundaries), and mem takes
no transfer there while ``mem_rst`` is asserted.

Worst clear slots of the 104-UE schedule
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A slow group waits longest when its clear falls just after the first
occasion of the 3-slot pair that comes before its 4- and 5-slot gaps
(tracking chapter, "Acquisition time after a clear"). Group g has that pair
on symbol 13 of slots 48 + 2g and 51 + 2g, so its worst clear has first slot
49 + 2g. We listed the worst slots with the near-pair rule of
``tests/unit/model/acquisition_time.py``, run over every first slot of the
superframe and every UE of ``schedule_104``. Only first slots 49, 51, 53 and
55 give 15 slots, each for the eight UEs of one group. First slots 50, 52,
54 and 56 give 14 slots, and every other first slot 13 or less.

==========  =====  ===========  ====================================  ==============
First slot  Group  UEs          Occasions after the clear             Acquiring slot
==========  =====  ===========  ====================================  ==============
49          0      72 to 79     51, 56, 60, 63                        63
51          1      80 to 87     53, 58, 62, 65                        65
53          2      88 to 95     55, 59, 64, 67                        67
55          3      96 to 103    57, 61, 66, 69                        69
==========  =====  ===========  ====================================  ==============

A track reset reaches each of these slots the way ``mid_track_104`` reaches
slot 49. The host starts it 300 samples into the slot and holds it for the
aligner pass of the slot before's symbol 13 occasion, so the boundary is
symbol 10 of the worst slot and the group's occasion in the slot before is
lost with the reset.

A dsp reset cannot put its clear on any of these slots. It restarts the
timeline on frame ``n / 20 + 2`` (see Host resets), and the tracker clears
every UE at the first descriptor of the new timeline. The clear therefore
always lands on the first slot of a frame, which is slot 0, 20 or 40 of the
superframe, depending on the phase the host loads. A reset in any of slots
49 to 55 resumes on frame 4 of phase 1, so its clear lands on slot 20, where
the same rule gives at most 10 slots (group 1 rebuilds in slot 21 and 26
and acquires in slot 29). Slots 0 and 40 give 10 slots as well. The dsp
cases still reset in each worst slot, with the placement of the track
cases, and check the bound after the restart.

Each case has three fast UEs, two UEs of the group under test at −300 and
+300 Hz, and one UE of each other group. It starts in frame 2, loads phase
2 and runs one slot past the last acquisition it checks.

=====================  =====================================  ===========  =========
Case                   Reset                                  Clear        Simulated
=====================  =====================================  ===========  =========
``mid_track_104``      track, slot 49                         slot 49      24 ms
``mid_track_104_51``   track, slot 51                         slot 51      24 ms
``mid_track_104_53``   track, slot 53                         slot 53      25 ms
``mid_track_104_55``   track, slot 55                         slot 55      26 ms
``mid_dsp_104_49``     dsp, slot 49, resumes on frame 4       slot 20      36 ms
``mid_dsp_104_51``     dsp, slot 51, resumes on frame 4       slot 20      36 ms
``mid_dsp_104_53``     dsp, slot 53, resumes on frame 4       slot 20      36 ms
``mid_dsp_104_55``     dsp, slot 55, resumes on frame 4       slot 20      36 ms
=====================  =====================================  ===========  =========

``compare_reports.py`` checks every UE's acquisition after the clear against
the bounds of the tracking chapter, as for every reset in mid-traffic. The
model's acquiring slots are those of the first table for the track cases,
and slots 87 (group 0), 89 (group 1), 83 (group 2) and 85 (group 3) after
the dsp restarts.

``tests/top/plant_bound.py FOLDER [--slots N]`` repeats the check on a
finished run. It runs ``compare_reports.py`` with the run's own
``tolerance.json``, which must pass, and then with a copy that sets the
bound of every slow UE to N slots (14 by default), which must fail with an
acquisition above N. A track case at a worst slot fails at 14. A dsp case
does not, because nothing there waits more than 10 slots, so its planted
bound is 9. ``scripts/release_checks.sh`` runs the script on the coverage
runs of all eight cases with these bounds.

Runs at the worst clear slots
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Every case ran with ``TOP_LIMIT=4000 tests/top/run.sh CASE --prebuilt
build/top/shared_large/obj``, two at a time, on one testbench build with
the larger port store (``TOP_JOBS=2 tests/top/run.sh full_104 --build-only
--label shared_large``, 256 s). Other work kept the load of the machine near
17. A first try of ``mid_track_104_51`` and ``mid_track_104_55`` without
``TOP_LIMIT`` stopped on the wall-time limit of ``run.sh``, which allows 40 s
per simulated millisecond (1,120 and 1,200 s), because they needed about
45 s. Both were run again with the larger limit.

Each reset met the aligner pass of a symbol 13 occasion of the group under
test 69 or 70 words in, with a read burst of 69 or 70 words and a write
burst of 118 or 119 words under way. A dsp reset also cut the FFT output of
the slot before's symbol 13 after 2,565 to 3,593 words. The first table
below gives the sample of the worst slot at which the reset asserted, the
records lost with it (in-flight records of the slot before, lost as allowed
in a track case and cut by the boundary in a dsp case), and
the slowest UEs with their slots from the clear to the window end and the
time from the clear to their record on the pins. For a dsp case the clear is
the start of slot 80, which the restarted timeline counts as slot 20 of
superframe 0, and the slowest UEs are those of group 1.

====================  ===============  =====================  =========  =====  ===========
Case                  Reset at sample  Records lost           Worst UEs  Slots  Record (µs)
====================  ===============  =====================  =========  =====  ===========
``mid_track_104_51``  680              63, 80, 87 (slot 50)   80, 87     15.00  7,592
``mid_track_104_53``  680              37, 89, 94 (slot 52)   89, 94     15.00  7,575
``mid_track_104_55``  937              11, 98, 101 (slot 54)  98, 101    15.00  7,583
``mid_dsp_104_49``    680              72, 79 (slot 48)       83         10.00  5,090
``mid_dsp_104_51``    680              81, 86 (slot 50)       81, 86     10.00  5,110
``mid_dsp_104_53``    936              90, 93 (slot 52)       85         10.00  5,144
``mid_dsp_104_55``    937              99, 100 (slot 54)      86         10.00  5,160
====================  ===============  =====================  =========  =====  ===========

====================  =================  ================  ========  ==============  ========
Case                  Other UEs (slots)  Records expected  Received  Simulation (s)  Wall (s)
====================  =================  ================  ========  ==============  ========
``mid_track_104_51``  3.79 to 13.00      62                60        930             989
``mid_track_104_53``  3.93 to 13.00      66                64        779             818
``mid_track_104_55``  3.93 to 13.00      71                69        986             1,048
``mid_dsp_104_49``    3.86 to 8.00       44                45        1,016           1,068
``mid_dsp_104_51``    3.93 to 8.00       49                50        1,112           1,161
``mid_dsp_104_53``    3.79 to 8.00       53                55        908             955
``mid_dsp_104_55``    3.79 to 8.00       58                59        1,095           1,153
====================  =================  ================  ========  ==============  ========

Every record received equals the model's. A track case receives the
expected records less those lost. A dsp case cuts the symbol 13 occasion
whose aligner pass the reset meets, because its records never reach mem's
report queue, so it receives exactly the expected records. Each case also
receives one record (two in ``mid_dsp_104_53``) of an occasion beyond the
stimulus, which is not compared. The track cases meet
the 15-slot bound exactly, as ``mid_track_104`` does, and their records
leave 75 to 92 µs after the window end. After a dsp restart no slow UE waits
more than 10 slots.

The dsp rows give the records of the runs with that boundary (slot 48, 50,
52 or 54, symbol 13), made on commit 53f7d61 with one Verilator build and
four runs at a time beside place and route (load 15 to 28), which took
1,434 to 1,463 s each. The simulation and wall columns of those rows come
from the earlier runs, whose boundary was the first occasion of the worst
slot. ``check_boundaries.py`` passes on all four, for example:

.. code-block:: none

   check_boundaries: 1 resets, 0 problems
     event 1 (dsp): boundary slot 48 symbol 13 agrees with the run's last record before the clear, slot 48 symbol 10 (UE 1)

With the earlier boundary the check failed on every dsp case, on the RTL of
59ec6f8 as on the repaired RTL, because the run's last record before the
clear then lay one occasion ahead of the model's.

``plant_bound.py`` caught its planted bound on every run above:

.. code-block:: none

   event 1 (track): UE 98 acquires 15.00 slots after the clear, above 14
   event 1 (track): UE 101 acquires 15.00 slots after the clear, above 14
   PASS plant_bound_mid_track_104_55: a 14-slot bound fails on 2 acquisitions

The other track cases fail at 14 slots on UEs 80 and 87 (slot 51) and 89
and 94 (slot 53), and the dsp cases at 9 slots on their group 1 UEs. Each
planted comparison takes about 2 s. With the 14-slot bound of the track
cases a dsp run passes the comparison, so the script reports the plant as
not caught:

.. code-block:: none

   FAIL plant_bound_mid_dsp_104_51: a 14-slot bound on UEs 73, 81, 86, 95, 98 is not caught (compare_reports.py exit 0)

The seven cases took 6,826 s of simulation and 7,192 s of wall time in
all, 66 minutes with two at a time. ``mid_track_104`` ran again on the same
build with the figures of its own table (616 s simulated, 650 s wall), and
``plant_bound.py`` caught the 14-slot bound on UEs 74 and 77 there.

The cases are on the case list of ``coverage_all.sh``, and all eight
passed on the coverage build of the release checks of
runs/2026-12-23-pnr-fraction, where ``plant_bound.py`` caught the planted
bound in each run folder. They are not in CI, because each one alone takes
13 to 20 minutes.

Bank rewrites under full load
-----------------------------

Design review R2 is about windows that are still in flight when the host
changes the schedule or a window start. Symbols 12 and 13 of slot n are cut
after the boundary into slot n + 1, and track aligns a slot's windows well
into the next slot, so every stage must use the bank that the slot was cut
with. ``r2_bank_rewrites`` checks this on the pins. The host rewrites the
bank that is not in force as often as the bank-free rule allows, and every
record is compared with the model.

The cadence follows from the registers chapter. We write ACTIVE_BANK and
APPLY bit 0 in slot m. dsp takes the copy at boundary m + 1 and the timeline
moves ``tl_bank`` at boundary m + 2, so the new bank is in force from slot
m + 2. The old bank is unclaimed from that boundary and is free one slot
(30,720 ctrl cycles) later, once track has retired its last descriptors.
That is boundary m + 3, so the next rewrite can start in slot m + 3. A bank
switch every third slot (1.5 ms) is the fastest the rule allows, as long as
the rewrite and the apply fit between the free bit and the next boundary.
That leaves about 450 µs, or some 50 SPI frames at 144 ns SCK.

Case
^^^^

All 96 UEs of the default schedule transmit, so every slot carries 32
occasions and every UE is accumulating its four occasions at every switch.
The case covers slots 20 to 35 of superframe 0 (frame 1, phase 1) and expects
504 records. The windows of symbol 13 in slot 35 end too close to the end of
the stimulus and are not compared.

Rewrite k (k = 1 to 5) is written in slot m = 18 + 3k and takes bank
k mod 2. Slot n = m + 1 is the last one cut with the old bank. Each
rewrite changes the schedule as follows:

* Two cells of slot n on symbols 12 and 13 go to a UE of the next slot
  group. These windows are cut after the boundary, and the move takes effect
  only in the next superframe. A window of slot n that looked up the new bank
  would land in the wrong UE's history.
* Two cells of slot n + 1 and one of slot n + 2 go to a UE of another slot
  group, which then has occasions in two consecutive slots. The donor loses
  an occasion in the middle of its sum. In rewrite 1 the cell of UE 17 in
  slot 24 goes to UE 40, which is R2's example.
* Four UEs served in slot n, one on each symbol, move their window start four
  taps earlier. Their next occasion, in slot n + 3, is cut with the new start
  and rebuilds the sum, while slot n's entry keeps the old start.

=====  ==========  ====  =========  ========================================  ===============
k      Write slot  Bank  In force   Cells moved (UE before → after, slot)     Window starts
=====  ==========  ====  =========  ========================================  ===============
1      21          1     23         48→80, 59→91 (22), 65→9, 94→22 (23),      UEs 34, 43,
                                    17→40 (24)                                52, 61
2      24          0     26         53→85, 56→88 (25), 68→12, 89→17 (26),     UEs 37, 46,
                                    15→33 (27)                                55, 56
3      27          1     29         50→82, 61→93 (28), 71→15, 92→20 (29),     UEs 32, 41,
                                    14→32 (30)                                50, 59
4      30          0     32         55→87, 58→90 (31), 66→10, 95→23 (32),     UEs 35, 44,
                                    13→39 (33)                                53, 62
5      33          1     35         52→84, 63→95 (34), 69→13, 90→18 (35),     UEs 38, 47,
                                    12→38 (36, after the stimulus)            48, 57
=====  ==========  ====  =========  ========================================  ===============

The description lists each rewrite with its slot, bank, moved cells and new
window starts. ``model.gen_cases.bank_periods`` turns them into bank periods
that start ``BANK_DELAY_SLOTS`` (2) slots after the write. The stimulus is
rendered with the cells in force in each slot, so a moved cell carries the
new UE's signal. ``model.chain.run_stream`` takes the periods and cuts every
window of a slot, and fills its descriptor, with the UE, window start and
bank of the period that holds the slot. The tracker keeps each history entry's
window start, so the alignment of older entries follows the bank they were
cut with.

Host sequence
^^^^^^^^^^^^^

The setup list writes the roots, the window starts of all 96 UEs in both
banks and, for each bank, the cells of every slot in which it will be in
force and of the slot before each switch to it. That is 912 writes, done by
8.1 ms, inside the first frame. A rewrite then writes only the cells and
window starts in which its bank differs from the new schedule, 9 writes for
the first and 13 for the others (five cells and the window starts of the
last two rewrites).

The expansion writes ``rewrites.txt``, one line per rewrite with port-0 word
counts, followed by its table writes. The host takes each rewrite in turn
after the superframe phase has been taken:

====  ============================  ===============================================
Step  Port-0 position               Action
====  ============================  ===============================================
1     slot m, sample 1,536          STATUS polled every 5 µs until the bank's free
                                    bit (12 or 13) is set, and bit 14 must show the
                                    other bank
2                                   table writes of the rewrite
3                                   ACTIVE_BANK and APPLY bit 0, which must be
                                    written before sample 14,336 of slot m.
                                    STATUS must then show bit 8 (apply pending),
                                    the old bank in bit 14 and the bank not free
4     slot m + 1, sample 3,072      bit 8 clear, the old bank still in bit 14
5     slot m + 2, sample 3,072      the new bank in bit 14, neither bank free
6     slot m + 2, sample 14,336     the released bank still not free
====  ============================  ===============================================

Steps 4 to 6 bracket the switch and the bank-free hold from both sides. A
rewrite that is due while the previous one is still in progress, a bank that
is not free within 60 polls, or an apply after its deadline stops the run,
because the model's boundaries would then be wrong.

``--plant bank_early`` makes the expected records with every rewritten bank
in force one slot early, from slot m + 1, while the port words and the host
sequence stay the same. The run must fail on the windows of slot n.

Bank-free status after resets and late rewrites
-----------------------------------------------

Two cases check the bank-free bits and the refusal of table writes in two
places where a host can get them wrong: around a dsp or track reset, and
when a rewrite is written after its switch. The outcomes are those of the
interface document ("Where requests meet") and the register chapter
("Refused table writes" and "Bank-free status").

Resets with a bank held
^^^^^^^^^^^^^^^^^^^^^^^

``bank_free_resets`` uses the four UEs of the reset cases, with a track
reset in slot 29 and a dsp reset in slot 38, each 9,830 samples into a
quiet slot as in ``resets_phase0``, and the timeline resumes on frame 3.
Bank 0 is in force and bank 1 is free before each reset. The case sets
``bank_checks``, which the expansion passes on as ``+bank_checks``, and the
testbench then adds the steps of ``tests/top/bank_checks.vh`` to the host's
reset sequence. The probe writes go to schedule cell 1920 of a bank
(addresses 0x1780 and 0x1F80). dsp never reads that cell, so the records do
not depend on whether a write is taken. Every probe write is read back and
followed by a read of TABLE_ERRORS.

====  =====================================================================
Step  Action and check
====  =====================================================================
1     STATUS bits 24 and 13 set, bits 14 and 12 clear, TABLE_ERRORS 0, both
      probe cells read
2     SOFT_RESET bit 5 (track) or 4 (dsp), status read as for every reset
3     track: bits 12 and 13 clear and bit 24 set, a bank 1 write refused
      (TABLE_ERRORS 0x00010001). dsp: bits 12, 13 and 24 clear, writes into
      bank 0 and bank 1 taken, TABLE_ERRORS 0
4     SOFT_RESET = 0, status read
5     the first table write after the release. track: bits 12 and 13 still
      clear, a bank 1 write refused (0x00010002). dsp: bits 12, 13 and 24
      clear, a write into bank 0, the bank in force, taken
6     copy reloaded, then STATUS polled back to back. Bit 13 must rise
      between 500 and 530 µs after the release, and bit 12 must stay clear
7     track: a bank 1 write taken with the count unchanged, IRQ_STATUS
      bit 10 set, TABLE_ERRORS cleared by a frame that returns 0x00010002,
      cause 10 cleared
8     dsp: once the restarted timeline has taken its phase, a bank 0 write
      refused and a bank 1 write taken (0x00010001), then cleared as in
      step 7
====  =====================================================================

Step 6 follows from the RTL (``ctrl_bank_monitor``), which starts the
one-slot hold again when ctrl sees dsp and track out of reset. The register
chapter lists the hold and the reset as separate conditions, so the
interface document now states the outcome. The lower bound holds
exactly, because a STATUS frame can show the bit only after it has risen,
and the upper bound allows two STATUS frames and the synchronizers.

A late rewrite
^^^^^^^^^^^^^^

``late_rewrite`` keeps six UEs (6, 14, 38, 46, 70 and 78) on comb 3 and
shift 0, so a moved cell always goes to a UE with the same comb and shift.
It covers slots 20 to 29 and expects 24 records. The host uses the rewrite
steps of ``r2_bank_rewrites``, and a rewrite can now be marked late, in
which case its table writes follow the ACTIVE_BANK and APPLY writes. The
expansion writes the number of late writes as a ninth field of the rewrite
line in ``rewrites.txt``, and each late write as ``address data held``,
where held is the entry that the bank must keep.

=====  ==========  ====  =========  ===================================  ==============
k      Write slot  Bank  In force   Cells moved (UE before → after,      Window starts
                                    slot)
=====  ==========  ====  =========  ===================================  ==============
1      21          1     23         70→6 (23), 14→46 (24)                UE 38
2      24, late    0     26         78→14 (26), 6→70 (27), 46→78 (28),   UE 70
                                    70→38 (29)
=====  ==========  ====  =========  ===================================  ==============

Rewrite 1 is written before its switch and taken. Rewrite 2 applies
ACTIVE_BANK 13,312 samples into slot 24, and its six writes (four cells and
the window starts of UEs 38 and 70, in which bank 0 differs from what the
host meant) follow the switch and run across the boundary into slot 25, at
which dsp takes the copy. Each must be refused. TABLE_ERRORS must then read
0x00010006, IRQ_STATUS bit 10 must be set, and every written entry must read
back as the bank held it. The frame that clears TABLE_ERRORS must return the
count. ``model.gen_cases.bank_periods`` puts bank 0 into force from slot 26
with the tables it held from the first period, so every record from slot 26
on follows the old schedule. The window start of UE 38 therefore goes back
to its old value in slot 28, after one occasion with the new start in
slot 25. ``prepare_case.py`` stops if the bank of a late rewrite does not
already hold the tables that the model keeps in force.

Planted faults
^^^^^^^^^^^^^^

``tests/top/plant_banks.sh name`` copies ``rtl/`` into ``build/plant/``,
changes one line, runs the case on the copy with ``--rtl`` and passes when
the case fails for the reason planted.

==================  ==========================================  ================  ==========================================
Plant               Change                                      Case              Result
==================  ==========================================  ================  ==========================================
dsp_reset_free      ``ctrl_bank_monitor.v``: ``domains_up``     bank_free_resets  FAIL at 19,796.0 µs in step 3 of the dsp
                    without ``dsp_active``, so a dsp reset                        reset, "bank-free bits not both clear
                    leaves the bits alone                                         during a dsp reset" (STATUS 0x002F2069)
reset_hold_kept     ``ctrl_bank_monitor.v``: the one-slot       bank_free_resets  FAIL at 15,354.7 µs in step 5 of the
                    count cleared only by a claim, not by the                     track reset, "a bank-free bit set within
                    reset or the new base                                         a slot of the track reset" (STATUS
                                                                                  0x01202078)
hold_short          ``ctrl_unit.v``: ``HOLDOFF_CYCLES`` 15,360  bank_free_resets  FAIL at 15,589.3 µs in step 6 of the
                    in place of 30,720                                            track reset, bank 1 free again after
                                                                                  259.8 µs, "bank 1 free again other than
                                                                                  one slot after the reset release"
late_rewrite_taken  ``ctrl_unit.v``: a write refused only in    late_rewrite      FAIL at 12,934.5 µs, "table writes after
                    the bank that ``tl_bank`` names, in place                     the switch not all refused and counted",
                    of every bank not free                                        TABLE_ERRORS 0 where 6 refusals were
                                                                                  expected
==================  ==========================================  ================  ==========================================

Step 8 was not seen failing on a plant of its own. It repeats the refusal
rule that ``host_checks`` plants a write for.

Results
^^^^^^^

Both cases passed on the RTL of commit af9a60e, which these cases leave
unchanged, on a machine shared with many other runs (load 14 to 22).

=======================================  ============================================================
Run                                      Result
=======================================  ============================================================
``TOP_JOBS=2 TOP_LIMIT=3600``            PASS, 24 of 24 records. The six late writes ran from 1,018
``tests/top/run.sh late_rewrite``        samples before the slot 25 boundary to 526 after it, so the
                                         last three landed after dsp had taken the copy. TABLE_ERRORS
                                         read 0x00010006 and every entry was kept. Build about 5 min,
                                         expansion 38 s, simulation 666 s
``TOP_LIMIT=4000 tests/top/run.sh``      PASS, 32 of 32 records, every step above held. Bank 1 was
``bank_free_resets --prebuilt``          seen free again 511.2 µs after the release of each reset.
``build/top/late_rewrite/obj``           Expansion about 100 s, simulation 1,092 s
``tests/top/run.sh bank_free_resets``    FAIL, "simulation still running after 1460 s", at 27 ms of
with the default wall-time limit         36.5 ms (17 µs a second). Every step but step 8 had passed
                                         by then
``TOP_LIMIT=3600 tests/top/run.sh``      PASS, 504 of 504 and 20 of 20 records, 469 s and 382 s of
``r2_bank_rewrites`` and                 simulation on the same build, with the count of late writes in
``acquire_104_pins``                     ``rewrites.txt``
``TOP_JOBS=2 tests/top/plant_banks.sh``  each case failed for the reason planted (table above), in
``name``                                 7 to 11 min a plant with the build reused, and 10 min 45 s
                                         for ``hold_short`` with its own build
=======================================  ============================================================

The default limit of ``run.sh`` (40 s per simulated millisecond) was too
short for ``bank_free_resets`` on a machine this loaded, so the passing run
sets ``TOP_LIMIT``. The coverage run doubles the limit.

Not covered by these cases: the race edges of a table write against the
reset edges, which the ctrl unit testbench sweeps, a PLL A relock with a
bank held, a reset while a rewrite is pending (rewrites and host resets
still cannot be combined in one case), and a late rewrite of bank 1 or one
whose writes land after its bank is in force.

Dropped occasions
-----------------

An occasion that finds the window buffer full is dropped, counted and
flagged in its report (interface chapter, "Where requests meet"), and the
sums that would have held it are rebuilt from valid ring entries only
(design review R6). ``dropped_occasions`` and ``dropped_moving`` check both
at the pins, and ``dropped_mid_hold`` drops occasions in the middle of a
hold (see below).

The buffer fills only when track falls behind by 32 occasions. An SDR SDRAM
has no way to stall a read, because the controller takes the read data at a
fixed latency, so a slowed SDRAM model would return wrong data and not
back-pressure. The testbench therefore holds track back itself.
``tests/top/drop_control.vh`` forces ``desc_valid`` and ``desc_ready``
between ``window_alloc`` and the scheduler low over each hold of the case,
so neither side sees a handshake and track retires no buffer entry. The
allocator then accepts the first 32 occasions of the hold and drops every
later one, in its own decision order. That order goes symbol by symbol, and
within a symbol through the cells (comb, shift) (0, 0), (0, 1), (2, 0),
(2, 1), (1, 0), (1, 1), (3, 0) and (3, 1). The SDRAM model is not changed.

Case
^^^^

Both cases cover slots 20 to 39 of superframe 0 (frame 1, phase 1) with a
schedule of their own. Four tracked UEs (2, 3, 40 and 41) sit in the last
four cells of symbol 13 and are served in every slot, so each has 20
occasions. A hold that leaves room for j of them starts on a slot of 32 − j
occasions, filled up with UEs 64 to 91 in the cells decided before the
tracked ones. The buffer is then full after the first j tracked UEs of the
next slot, and a third held slot is dropped whole. The slot after a hold
carries only the tracked UEs, which gives track a slot to work off its
backlog before the next hold.

====  ==========  ==  ====================================  =========
Hold  Slots       j   Dropped, UEs in slot                  Occasions
====  ==========  ==  ====================================  =========
1     20, 21      3   41 in 21                              33
2     23, 24      2   40 and 41 in 24                       34
3     26 to 28    3   41 in 27, all four in 28              37
4     30, 31      3   41 in 31                              33
5     33, 34      1   3, 40 and 41 in 34                    35
====  ==========  ==  ====================================  =========

That gives a drop before acquisition (UE 41's second occasion), two drops in
a row (UE 41 in slots 27 and 28), an occasion dropped while its neighbour on
the same comb is kept (UEs 40 and 41 in slot 21), and drops from a UE's
ninth occasion on, whose ring entry still holds the window of eight
occasions before. UE 2's occasion of slot 28 is such a case. Its entry 0
still holds the window of slot 20, and the model rebuilds the record of
slot 29 from slots 26, 27 and 29 (flags 0x03, three occasions) and is back
at four occasions in slot 32. ``dropped_occasions`` has stationary UEs and
``dropped_moving`` UEs at up to 300 Hz, with the same holds and drops.

The description holds both the holds and the list of dropped occasions.
``model.gen_cases.held_drops`` works the list out from the holds in the
allocator's order. At the expansion ``model.gen_cases.write_drop_plan``
writes ``drop_plan.txt`` from the holds and from the list given to the
model, and ``prepare_case.py`` passes it with ``+drop_plan=``. A listed
drop outside every hold is refused, and so is a hold of more than 56
occasions, because the allocator leaves an occasion unreported once about
60 descriptors wait.

A hold may start 6,144 samples into its first slot, once the buffer is
empty. It must have started before the symbol 10 window of that slot, or
the run stops. It ends 3,072 samples into the slot after its last one,
between the last decision of that slot and the first of the next.

Checks
^^^^^^

The run fails unless:

* every hold accepts and drops exactly as many occasions as the list gives
  for its slots,
* no occasion is dropped outside a hold and none is left unreported,
* every record at the scheduler's report port carries flag bit 3 exactly
  when its occasion is listed, and each listed occasion comes once,
* after the last record DSP_STATUS 2 holds the listed count and no
  unreported occasion, TRACK_STATUS 0 the listed count in bits 15 to 8 and
  no header error, and TRACK_STATUS 1 no record dropped at the report
  queue, each read with STATUS_RESULT 0.

``compare_reports.py`` then compares every record on RGMII with the model,
which drops exactly the listed occasions. The plan file is read line by
line, and each line must print back the same from its numbers.

Results
^^^^^^^

The cases were run on images of 96 and of 104 UEs (``UES`` in
``scripts/flow.env``) with the same results.

===========================================  ===================================================
Run                                          Result
===========================================  ===================================================
``run.sh dropped_occasions``                 PASS, 208 of 208 records, 12 flagged dropped, every
                                             hold 32 accepted and its drops as listed, 791 s
                                             (96 UEs) and 843 s (104 UEs)
``run.sh dropped_moving``                    PASS, 208 of 208 records, 12 flagged dropped, 785 s
                                             and 799 s
list without UE 2 in slot 28                 FAIL: hold 3 dropped 5 with 4 listed, "record
                                             flagged dropped but not listed: UE 2 superframe 0
                                             slot 28", DSP_STATUS 2 0x000C0000 and TRACK_STATUS
                                             0 0x00000C00 against 11. compare_reports finds 12
                                             problems, UE 2 from slot 28 to 37
list with UE 40 in slot 21 added             FAIL: hold 1 dropped 1 with 2 listed, "record not
                                             flagged dropped" and "listed drop seen in 0
                                             records" for it, and 19 problems in
                                             compare_reports
hold 2 due 100 samples after hold 1 ends     FAIL at 11,532 µs (11,545 µs on 104 UEs), "window
                                             buffer not empty by the deadline of a drop hold"
hold 2 due 100 samples before hold 1 ends    FAIL at 11,497 µs, "a drop hold is due before the
                                             previous one has ended"
plan file empty, without its end line, with  FAIL at 0 µs with the line's message
a hold of four fields, with ``2x`` in a
drop, with a hold that ends before it
starts, or missing
===========================================  ===================================================

The first run of ``dropped_occasions`` matched the model in all 208 records
but failed its own count check, which took the scheduler's drops from bits
23 to 16 of TRACK_STATUS 0. Those are the header errors, and the tracking
chapter puts the drops in bits 15 to 8. The plan reader first took a drop
line holding ``2x`` without complaint, so the lines are now compared whole.
The last two planted plans ran on 96 UEs only.

Each run simulates 21 ms, with the last record at 20.6 ms. With three runs
side by side on a load of 10 to 20, the expansion and the comparison took
about 50 s and the simulation 785 to 843 s (25 to 27 µs per second), 14 to
15 minutes in all.

Drops in the middle of a hold
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Under a plain hold the RTL fixes the drop order, so such a hold drops only
its tail. The allocator decides every scheduled cell with

.. code-block:: none

   wire [5:0] occupied = alloc_pointer - free_pointer;
   wire       dropped  = decide && room_desc && occupied[5];
   wire       accepted = decide && room_desc && !occupied[5];

``alloc_pointer`` steps only on ``accepted``. ``free_pointer`` is the dsp
copy of ``free_count``, which steps only on ``wb_retire`` while an entry is
delivered and not yet retired. The scheduler raises ``wb_retire`` in state
``RETIRE`` for a descriptor it has taken, and it takes one only in ``IDLE``
on ``desc_valid``, with ``desc_ready = !rst && state == IDLE && gen ==
gen_last``. A hold forces ``desc_valid`` and ``desc_ready`` low, so no
entry is retired, ``occupied`` can only grow, and once bit 5 is set every
later decision of the hold is a drop.

Outside a hold the receiver has no such order. When track falls behind it
still retires entries while the allocator decides, and an entry retired between
two decisions lets a later occasion in after a drop. ``dropped_mid_hold``
drives this at the pins. A hold may name an opening, a symbol after whose
last decision the testbench releases the handshake until the scheduler has
taken a given number of descriptors, and then forces it low again. The
scheduler takes the oldest descriptors, which the hold accepted first, and
retires their entries before the allocator decides the next symbol, so
that many later occasions are accepted before the buffer is full again.
``model.gen_cases.held_drops`` follows the same rule. A hold line of the
plan gives the opening's superframe count, slot, symbol and number of
descriptors after the five numbers above, or four zeros.

The case covers slots 20 to 31 of superframe 0 (frame 1, phase 1). UEs 2
and 3 sit in the last two cells of symbol 12 and UEs 40 and 41 in the last
two of symbol 13, in every slot. The first slot of each hold also carries
UEs 64 to 91 in the other 28 cells, so the buffer is full after it, and
the slots after a hold carry only the four UEs.

====  ========  ===========================  ===============================  ===============  =========
Hold  Slots     Opening                      Dropped, UEs in slot             Kept after a     Accepted
                                                                              drop             and
                                                                                               dropped
====  ========  ===========================  ===============================  ===============  =========
1     20, 21    slot 21 symbol 12, 1         2, 3 and 41 in 21                40 in 21         33, 3
2     23, 24    slot 24 symbol 12, 2         2 and 3 in 24                    40, 41 in 24     34, 2
3     26 to 28  slot 27 symbol 13, 2         all four in 27, 40 and 41 in     2, 3 in 28       34, 6
                                             28
====  ========  ===========================  ===============================  ===============  =========

Besides the checks of the other drop cases, the run stops when the opening's
symbol is not decided inside its hold, when the allocator decides an
occasion before the entries of an opening are retired, and when an
occasion is kept after a drop of the same hold with no entry retired
between the two decisions. The last is the argument above made checkable.
It runs in every drop case, so in the plain holds of ``dropped_occasions``
and ``dropped_moving`` it confirms that the drops form the tail.

``TOP_LIMIT=4000 tests/top/run.sh dropped_mid_hold`` passed with 132 of
132 records equal to the model, 11 of them flagged dropped, and every hold
accepted and dropped as listed. The entries of an opening were retired
well before the next decision:

.. code-block:: none

   TB drop hold 1 opened at 11374.7 us after superframe 0 slot 21 symbol 12, 1 descriptors taken,
   their entries retired at 11381.4 us and the next decision at 11410.4 us
   TB drop hold 2 opened at 12874.7 us after superframe 0 slot 24 symbol 12, 2 descriptors taken,
   their entries retired at 12890.2 us and the next decision at 12910.4 us
   TB drop hold 3 opened at 14410.4 us after superframe 0 slot 27 symbol 13, 2 descriptors taken,
   their entries retired at 14432.6 us and the next decision at 14874.7 us

The decisions of two symbols lie 35.7 µs apart. One descriptor was taken
and retired in 6.7 µs and two in 15.5 µs, which left 29.0 and 20.2 µs
before the next decision.

===========================================  ===================================================
Run                                          Result
===========================================  ===================================================
``run.sh dropped_mid_hold``                  PASS, 132 of 132 records, 11 flagged dropped, every
                                             hold as listed, 744 s
``run.sh dropped_occasions`` with the        PASS, 208 of 208 records, 12 flagged dropped, every
opening and the new checks in the            hold 32 accepted and its drops as listed, 660 s
testbench
``run.sh dropped_moving``, same testbench    PASS, 208 of 208 records, 12 flagged dropped, 574 s
``window_alloc.v`` copy that never drops a   FAIL at 11,374.7 µs, "an occasion kept after a drop
shift-1 cell (``dropped`` and ``accepted``   of its hold with no entry retired between" (UE 3
gated with ``step4_cell[0]``, ``--rtl``),    kept after UE 2 on slot 21 symbol 12)
on ``dropped_mid_hold``
hold 1 opening for 16 descriptors            FAIL at 11,410.4 µs, "a decision came before the
                                             entries of a drop hold's opening were retired"
hold 1 opening after slot 22 symbol 12       FAIL at 11,509.0 µs, when the hold ends, "the symbol
                                             after which a drop hold opens was not decided
                                             inside the hold"
opening with symbol 9, or a count of 0 with  FAIL at 0 µs, "opening of a hold in the drop plan
a slot                                       outside the superframe or the buffer"
===========================================  ===================================================

The planted plans are copies of the expanded case with line 3 of
``drop_plan.txt`` changed, run on the same build. The times are those of
the simulated runs, two at a time beside other work on the machine.

PLL A relock
------------

``pll_a_relock`` covers design review R14 and D2. It uses the four UEs of
the reset cases and stops the 30.72 MHz reference in slot 29 (frame 1,
phase 2), about 360 µs into the slot, for 30 µs. The reference generator simply
holds the pin low over that window and resumes in its old phase, so the
port drivers, which have clocks of their own, keep sending as the
transceivers would. The PLL model drops LOCK within two reference periods
and raises it 2 µs after the reference returns.

The host sequence around the stop:

====  =====================================================================
Step  Action and check
====  =====================================================================
1     ACTIVE_BANK = 1 without an apply, STATUS read for ``history_gen`` and
      bit 14 still 0, IRQ_STATUS cleared, IRQ_ENABLE = 1 (superframe phase
      needed), ``host_irq_n`` high
2     reference stopped, ``host_irq_n`` must be low within 400 ns
3     IDENTITY read 2 µs later, which must not return 0x55525838 because
      ctrl has no clock
4     ``host_irq_n`` must not change until 1.9 µs after the reference
      returns, then rise within 1.1 µs
5     IDENTITY correct again, dsp and track copies reloaded (STATUS bits 4
      and 5), ``history_gen`` exactly one higher, no phase requested yet
6     ``host_irq_n`` polled every 10 µs until the restarted timeline asks
      for its phase, IRQ_STATUS bit 0 and STATUS bit 7 set
7     cause 0 cleared, ``host_irq_n`` high again, IRQ_ENABLE = 0, then
      SF_PHASE, APPLY bit 3 and the tables of the new run, written to
      bank 1, as after a dsp reset
8     once the phase is taken, STATUS bit 14 must show bank 1
====  =====================================================================

``pll_a_relock_ci`` is the same case ended after step 7's cause clear, so
its stimulus runs to slot 42 and it expects the 12 records before the stop
(``+relock_only``). It takes about two thirds of the full case's simulation
and runs in CI, while the full case, with steps 7 and 8 and the records after
the restart, runs in the release checks.

Design review D2 is the case in which ctrl misses the dsp and track resets
of a relock. The generation would then not step, and the reload would not
happen, so dsp would keep its old copy with bank 0. Steps 5 and 8 catch
both, and with bank 0 still in force the new run would read cells that were
never written for it, so its records would be missing as well.

For the model a PLL A loss is a dsp and a track reset at once, which the
dsp reset already implies (the bank only changes the descriptors, because
both banks hold the same schedule): the timeline resumes on frame ``n / 20 + 2``
with ``tl_gen`` one higher and ``sf_count`` from 0, every UE restarts its
warm-up and the report ``sequence`` starts from 0. mem keeps running, so the
frame sequence goes on. The case lists the relock as a timeline restart, as
a dsp reset event does.

.. code-block:: none

   TB reference stopped at 15258.5 us for 30.0 us
   TB host_irq_n low 50 ns after the reference stopped
   TB IDENTITY read while PLL A is unlocked: 00000000
   TB stream at 15290.5 us: correction half 0 symbol cut by a dsp reset after 169 words
   TB host_irq_n released 2050 ns after the reference restarted
   TB STATUS 002f0078 after the relock, history_gen 1 before the loss
   TB superframe-phase interrupt at 20414.1 us, IRQ_STATUS 00000001
   TB superframe phase taken by 30460.6 us
   TB STATUS 002f5078

The host starts at sample 9,830 of the slot, and the five SPI frames of
step 1 take about 42 µs, so the reference stops about 11,100 samples into
slot 29, while the correction is sending symbol 10 (samples 11,048 to
12,071), which carries no occasion. The first run with the bank write failed
the stream check on that symbol (``correction half 0 symbol of 171 words``),
because the check kept counting across the reset. A dsp reset clears the
correction pipeline and may cut the symbol in flight, as the front chapter
states, so the check now starts again at every dsp reset and prints the cut
symbol as information.

The released ports show in STATUS bits 19 to 16 until the next frame pulse,
because the dsp reset puts every port reader back into its clear. Their
port-lost causes are not raised, since ctrl ignores events of a domain it
sees in reset.

Port resets
-----------

``port_reset`` resets port 1 with SOFT_RESET bit 1 in slot 34, 320 µs into
the slot and before its sounding symbols, with six UEs of all three slot
groups transmitting. The port is lost until its frame pulse at the start
of slot 40, and the model zeroes antennas 2 and 3 and flags them over that
span (``port_resets`` in ``model.chain.run_stream``). Sums that hold a lost
occasion keep flag bit 2 until slot 49, so the case runs to slot 52.
``port_reset_ci``, the same case ended at slot 42 with 48 of the 70 records,
runs in CI, and the full case in the release checks.

====  =====================================================================
Step  Action and check
====  =====================================================================
1     DSP_STATUS 4 read (fault counts of ports 0 and 1), cause 2 cleared
2     SOFT_RESET = 0x02
3     STATUS bits 19 to 16 must be 0x2, IRQ_STATUS bit 2 set and no other
      port cause, DSP_STATUS 1 must give fault cause 5 (port) for port 1
4     SOFT_RESET = 0
5     4,000 port-0 words (33 µs) before the frame pulse, port 1 still lost
6     4,000 words after it, no port lost, and the fault count of port 1
      exactly one higher
====  =====================================================================

The count used to move from 0 to 2. The port error that the reset raises
lasts, so ``fault_now`` of the reader in ``lvds_port`` is still high in the
cycle after the fault, in which ``fault`` is high and the state machine has
not yet left RUN. ``fault`` was a copy of ``fault_now`` and stayed high for
two dsp cycles, and ``receiver_top`` counts every cycle of it. A stopped
clock counted twice in the same way, while marker, pulse and fill faults,
which last one cycle, counted once. ``fault`` is now a single pulse
(``fault <= fault_now && !fault``), so every fault counts once and step 6
requires exactly one.

Front-end cases
---------------

Three short cases check front-end rules at the pins: the release rule of
the front chapter (Sample alignment), the power-up order of the interface
document and a calibration change in mid-slot (interface document, Where
requests meet). Each starts in frame 0 and cuts slots from slot 0, so it
simulates about 12 ms. The description carries a ``front`` entry, which
``tests/top/front_case.py`` turns into ``front.txt`` and ``+front``, and
the testbench then runs the steps of ``tests/top/front_checks.vh``.

========================  ======================================================================
Case                      Input
========================  ======================================================================
``early_port``            PORT_OFFSET 0x88888080. Ports 0 and 1 mark true sample −128 as the
                          frame and ports 2 and 3 true sample −120, and ports 0 and 1 deliver
                          every sample five samples after ports 2 and 3 (five idle groups
                          before their words). Port 0's pulse comes first and starts the
                          timeline, but after the offsets ports 2 and 3 reach the FIFO head five
                          samples before it. Eight UEs in slots 0 and 1
``power_up_offsets``      PORT_OFFSET 0x9C9C9C9C, the transceivers marking true sample −100.
                          After the board reset the host writes the registers with no soft
                          reset, then SF_PHASE 0 and APPLY 0x7, and the ports start after that.
                          Eight UEs in slots 0 and 1
``mid_slot_calibration``  Four UEs on symbol 13 of slots 0 to 2. From 1,024 samples into slot 1
                          the host writes new CHAIN_GAIN, CHAIN_OFFSET and CHAIN_DELAY for every
                          chain (delays moved by 0.3 to 1.7 samples, gains by 3 %, offsets by
                          4 LSB) and APPLY bit 0, which is done about 250 µs into the slot
========================  ======================================================================

Every case reads STATUS and DSP_STATUS 1 at sample 4,096 of slot 0, after
the frame pulse at which the phase is taken. STATUS bits 19:16 and
DSP_STATUS 1 must both be 0, so no port may be lost or carry a fault cause.
A failed read prints a ``TB ERROR`` line, and the run goes on to the
records, so that one run shows both. Every record must equal the model,
which puts the frame-pulse sample of each port at its own offset from the
start. In ``mid_slot_calibration`` STATUS bit 8 must be set after the apply
and clear 3,072 samples after the boundary. The model corrects every sample
before the boundary into slot 2 with the old copy and every later one with
the new copy (``model.gen_cases.calibration_change``), so each window comes
from its own slot's copy, and the stage probe uses the same model.

Trim mode is cleared before the configuration in every case without trim,
while the ports are still idle. In ``power_up_offsets`` the first frame
pulse therefore still comes after the apply, as in step 5 of the power-up
order.

Results
^^^^^^^

The runs shared one testbench build per RTL and ran three side by side at
a load of about 20.

=======================================  ============================================================
Run                                      Result
=======================================  ============================================================
``early_port``, RTL of 59ec6f8           FAIL. Ports 0 and 1 join at frame sample 307,072 (−128),
                                         ports 2 and 3 never join. STATUS 0x011c2078 and DSP_STATUS 1
                                         0x77000000 (cause 7 on ports 2 and 3), and every one of the
                                         32 records carries ``antenna_lost`` 0xF0
``power_up_offsets``, RTL of 59ec6f8     FAIL. STATUS reads 0x000f0178 after the apply (dsp apply
                                         pending). Every port joins at frame sample 0 with the reset
                                         copy and is lost at frame sample 307,100 when the offsets
                                         arrive. STATUS 0x010f2078, DSP_STATUS 1 0x77770000, and every
                                         antenna is lost in all 32 records
``mid_slot_calibration``, RTL of         FAIL with 8 problems, the four records of slot 1 symbol 13
59ec6f8                                  and the four of slot 2 whose sums hold those windows. The
                                         probe finds the four windows of slot 1 symbol 13 different
                                         from the model and the other eight equal
``early_port``, RTL of commit 1d88d5f    PASS, 32 of 32 records, ports 2 and 3 joined at frame sample
                                         307,080 (−120), STATUS 0x01102078, 466 s of simulation
``power_up_offsets``, RTL of 1d88d5f     PASS, 32 of 32 records, every port joined at frame sample
                                         307,100 (−100), STATUS 0x01002078, 484 s
``mid_slot_calibration``, RTL of         PASS, 12 of 12 records, apply pending after the writes and
1d88d5f                                  taken at the boundary, all 12 windows equal (``probe_stages.py``),
                                         486 s
``early_port``, RTL of 1d88d5f, alone    PASS, 356 s of simulation and 368 s in all at a load of
                                         about 11
all three, RTL of commit 5af2aff         PASS with the same records and STATUS words, 417 to 423 s
``early_port`` with a lag of 3 and of    lag 3: FAIL on the RTL of 59ec6f8 with the same STATUS
8 samples, from copies of the            words, PASS on 5af2aff. Lag 8, where the pulses of ports
description that were not kept           0 and 2 coincide and port 0 starts the timeline: PASS on
                                         5af2aff. 467 and 476 s
``short_schedule``, RTL of 59ec6f8       PASS, 32 of 32 records, 360 s, with the front-end steps in
                                         the testbench and no ``+front``
=======================================  ============================================================

On the files of the passing ``mid_slot_calibration`` run, with the
testbench alone run again, the checks of ``front_checks.vh`` failed as they
must: a change list without the APPLY write gave "dsp apply not pending",
and ``compare_reports.py`` then found the four records of slot 2 wrong. A
check word 512 samples before the boundary gave "dsp apply still pending",
a deadline at the first write stopped the run, and a ``front.txt`` with
four numbers stopped it at once.

Host checks
-----------

``host_checks`` reads the status words while reports flow, exercises the
interrupt and MDIO paths and runs the calibration tone. The four UEs of the
reset cases transmit, so slots of phase 2 are free. The expansion writes
the port-0 words of the steps and the expected slot to ``host.txt``, and the
testbench runs them after the first phase has been taken (``+host=1``).

Status words
^^^^^^^^^^^^

Starting 1,536 samples into slot 23, every status word that dsp, track and
mem define is read once with its STATUS_RESULT, which must be 0, and so is
one unused word of each range. The registers chapter names the ranges but
does not lay the words out, so the layouts are those of the status
multiplexers in ``receiver_top``, of the tracking chapter (``track_status``)
and of the memory chapter (``mem_status``). The values at that time:

==================  ===========================  ========================================================
Word                Rule                         Reason
==================  ===========================  ========================================================
STATUS              low 20 bits 0x02078          PLL B locked, three copies loaded, phase taken, bank 0
                                                 in force and bank 1 free, no port lost
DSP_STATUS 0        0x00058000                   ``tl_gen`` 1, running with its phase, bank 0, nothing
                                                 stopped or lost, no tone run
DSP_STATUS 1        0                            no port fault since the dsp reset
DSP_STATUS 2        0                            no dropped or unreported occasion
DSP_STATUS 3        superframe 0, slot 23 or 24  timeline position of the read
DSP_STATUS 4, 5     unchanged five slots later   no port fault while the ports run
DSP_STATUS 6        bank 1 count 0, bank 0 at    issued descriptors, Gray code
                    least the records seen
DSP_STATUS 7, 0x1F  0                            unused
DSP_STATUS 0x30,    0x00000001 before the run    tone status, idle, L register at its reset value
0x50
DSP_STATUS 0x31,    0                            unused tone word, unused range
0x60
TRACK_STATUS 0      0                            no header error, drop, clear or restart, idle
TRACK_STATUS 1      0                            no stale or cut burst, no dropped report
TRACK_STATUS 2      0x0001xxxx, bank 1 count 0,  SDRAM ready, retired descriptors within 4 above and 8
                    bank 0 near DSP_STATUS 6     below the issued count
TRACK_STATUS 3      0                            unused
MEM_STATUS 0        low half ``{gen, 0x001}``,   SDRAM ready at the current ``history_gen``, no link
                    transfers above 0 and        reset, no late refresh, no stale command
                    moving
MEM_STATUS 1        0x0001 and the frames seen   SDRAM ready, frames sent equal the monitor's count or
                    by the monitor, or one more  one more for a frame on the wire, moving
MEM_STATUS 2        0                            unused
==================  ===========================  ========================================================

IRQ_STATUS must then hold cause 0 (the phase request of the start) and no
cause but 7 (bank free). One write frame with the causes read must return
them and clear them, and ``host_irq_n`` must stay high with every cause
disabled.

MDIO
^^^^

``tests/sim/mdio_phy.v`` is a clause 22 management interface at PHY address
1, behind the board pull-up on ``mdio``. It checks every frame bit by bit as
IEEE 802.3 clause 22 defines it, as the memory chapter cites it: at least 32
preamble ones, start 01, operation 10 or 01, PHY and register address, a
turnaround of 10 on a write and of Z then 0 on a read (the master must have
released the line in the first bit), then 16 data bits, all sampled on the
rising MDC edge. As a PHY does, it takes the 32 bits from the start bits on
as one frame whatever they hold, and start bits after fewer than 32 ones
are no frame, so it goes on hunting for a preamble. It also checks an MDC
period of at least 400 ns, high and low times of at least 160 ns, and 10 ns
of setup and hold of master data around the rising edge. It drives read
data 100 ns after the rising edge, and a frame for another address is
answered by the pull-up alone. Any breach prints ``MDIO PHY ERROR`` and
fails the run. The model takes every low level on ``phy_reset_n`` as a
reset that ends the frame and releases the line, unless a testbench sets
``short_reset_ns`` (see Host-interface corners). After a reset it ignores
whatever comes before the next whole preamble without an error, as a PHY
does with the rest of a frame that the master finishes after the reset, and
counts those bits in ``stray_bits``. ``SHARED_LINE`` lets another PHY on the
line answer reads that are not for the model.

With IRQ_ENABLE bit 8 set, the host:

#. writes 0xA5C3 to register 4 and, at once, a read command, which must be
   rejected (MDIO_RESULT bits 16 and 18),
#. waits for the write to complete (bit 17, bit 18 still set),
#. reads register 4 back (0xA5C3), register 2 (0x0141, the model's
   identifier) and register 2 of the absent PHY 17 (0xFFFF),

and after each command ``host_irq_n`` must be low, and high again once
cause 8 is cleared. The PHY must have seen exactly four frames, one of them
for another address, with no error, and the rejected command never reached
it.

Calibration tone
^^^^^^^^^^^^^^^^

The case adds a tone of ``tone_step`` = 67·2\ :sup:`21` (1.005 MHz, on the
15 kHz grid) over the whole of slot 26 to every antenna, before the chain
errors are applied, delayed by each chain's timing error and at about 780
LSB. In slot 25 the host writes TONE_STEP, TONE_CONTROL = 0x0B03 (run
enabled, ``cal_tone_en`` pin set, L = 11) and APPLY bit 0, and
``cal_tone_en`` must follow at once. dsp takes the copy at the boundary into
slot 26, and the 2,048-sample run ends 67 µs later. From 4,096 samples into
the slot the host checks ``done`` in word 16 of both halves and in DSP_STATUS
0, reads words 0 to 16 of both halves into ``tone_read.txt`` and switches the
tone off. A slot after that apply ``done`` must be clear again.

``model.gen_cases`` renders the tone and writes ``tone_expected.txt`` with the
34 words of ``model.front.tone_correlate`` on the port samples as placed on
the timeline, for the run start of the front chapter ("Run start"): the run
takes slot samples 1 to 2,048, because dsp takes its copy at the end of the
cycle that brings sample 0 and the correlator starts counting one cycle
later. ``tests/top/check_tone.py`` requires those words bit for bit; the
words of starts 0 and 2 differ in 32 of 34 words.

Register map
------------

``register_map`` checks the register map at the pins. It is
``short_schedule`` with ``"register_map": true``, so after the register checks
the case configures the receiver and compares its 32 records as usual.
``tests/top/register_checks.py`` makes the list of checks from
``host/receiver_registers.py``, the module that ``scripts/regmap.py`` writes
from the register table, so no expected value is copied by hand. The
expansion writes the list to ``register_checks.txt`` and adds its SPI time to
the simulation limit (``+register_map``). The testbench runs it right after
the UE_COUNT check and before the configuration. Each line is a write, or a
read whose bits under a mask must equal a value. Every mismatch is listed
with the register's name, and the run then stops.

====  ======================================================================
Step  Checks
====  ======================================================================
1     SOFT_RESET reads 0, all ones are written, and it must read 0x7F. Every
      domain then stays in reset until the configuration releases it, so no
      event in another domain can change a register during the checks, and
      the mem reset comes before the SDRAM's first command, as in the
      configuration.
2     Every register is read once in address order and compared with its
      reset value. UE_COUNT is compared with the image's UE count,
      TRIM_TARGET_ALL (access W) with 0, and every unlisted address below
      0x0100 with 0. STATUS and TRIM_STATUS have no reset value and are
      read only.
3     Writes by access, each followed by a read (table below). The
      TRIM_TARGET writes are bracketed by TRIM_CONTROL = 0 and its reset
      value 0xF, because a target written while no port is in trim mode does
      not move its pair, so TRIM_TAP keeps 54.
4     All 768 status words are read. Their domains are in reset, so each
      read returns result 1 and sets interrupt cause 9, and nothing else can
      set a cause.
5     IRQ_STATUS must read 0x200. A write of every other cause bit must leave
      it, and a write of bit 9 must clear it to 0.
====  ======================================================================

=======================  ===================================================
Access                   Write check
=======================  ===================================================
RW                       0xA5A5A5A5, then 0x5A5A5A5A, each read back as the
                         written word masked to the register's fields, then
                         the reset value written and read back
RO                       the complement of the reset value, after which the
                         register must still read its reset value
RO/WC (TABLE_ERRORS)     all ones, after which it must read 0
W (TRIM_TARGET_ALL)      tap 54 with every pair and port selected, which
                         leaves every target as it is, and it must read 0
W1C (IRQ_STATUS)         steps 4 and 5
unlisted, below 0x0100   all ones, after which the address must read 0
=======================  ===================================================

These writes are left out, and the reasons are in the table of
``register_checks.py`` as well:

======================================  =====================================================
Register                                Reason
======================================  =====================================================
APPLY                                   a write sends configuration copies or loads the
                                        superframe phase, and the configuration of every
                                        case uses it
TRIM_COUNT                              a write starts a pattern count
MDIO_COMMAND                            a write starts an MDIO command, which mem rejects
                                        while it is held in reset, so MDIO_RESULT changes
                                        (``host_checks`` drives it)
SOFT_RESET                              written once in step 1, because each write resets
                                        domains
STATUS, TRIM_STATUS, the status words   read only, with no value to compare
======================================  =====================================================

The tables are RAM entries with no reset. The value compared is their
initial value 0, which holds because the simulation starts from
configuration. The UE and root tables are read whole. The schedule is read
at the first and last cell of each bank, because all 4,096 cells would take
35 ms of simulated time. The write check of each table takes the first and
last entry of each bank (for the root table, of each symbol). A schedule
pattern that names a UE at or above UE_COUNT is refused by the receiver, so
the list generator stops if a pattern does that. 0xA5 names UE 37.

The list holds 2,196 SPI frames, 18.4 ms of simulated time at the SCK period
of 144 ns, and with the records of ``short_schedule`` the case simulates
30 ms. CI runs it beside the other pin-level cases.
``tests/top/plant_register_reset.sh`` builds the case from a copy of
``rtl/`` in which FLUSH_TIMEOUT resets to 101 instead of 100 (``run.sh
--rtl``), and it passes only if the case fails with FLUSH_TIMEOUT as its
single mismatch.

Results
^^^^^^^

The runs below were made with ``TOP_JOBS=2`` on a machine with a load of
about 20.

=========================================  ===================================================
Run                                        Result
=========================================  ===================================================
``run.sh register_map``, trim RTL of       PASS, 2,196 checks with no mismatch by 18.4 ms,
commit da7f4fb                             then 32 of 32 records, 1,009 s of simulation
                                           (22.5 minutes in all with the build)
``run.sh register_map``, with commit       PASS, the same checks and records, 834 s of
87373ea (pair index 8p + j, checksum)      simulation (19.5 minutes in all)
``run.sh register_map`` on the ctrl of     FAIL, 179 mismatches: VERSION reads 0x00020000,
map 2.0, before ``ctrl_trim``              and TRIM_CONTROL, TRIM_DWELL, TRIM_TARGET and
                                           TRIM_TAP read 0 before and after their writes
``plant_register_reset.sh``                PASS, the case failed on "FLUSH_TIMEOUT at 0057
                                           reads 00000065, the map gives 00000064", its only
                                           mismatch, 924 s in all (726 s with 87373ea)
``scripts/regmap.py --check``              PASS. FAIL on a hand edit of the header's
                                           FLUSH_TIMEOUT reset (in CI), of the chapter's
                                           FLUSH_TIMEOUT row, on a map with TRIM_ERRORS moved
                                           onto TRIM_TAP, and on a map whose header would
                                           define RX_STATUS_BITS twice
=========================================  ===================================================

Host-interface corners
----------------------

Three cases take ``short_schedule`` and add host steps at the corners of
SPI, IRQ_STATUS and the MDIO master (``"control"`` in the description). The
expansion writes the steps to ``control_checks.txt`` and adds their time to
the simulation limit (``+control_checks``), and ``tests/top/control_checks.vh``
runs them after trim mode is cleared and before the configuration, while no
traffic flows. Every broken rule prints a ``TB CONTROL`` line, and the run
stops after the last step if there was one. The records of
``short_schedule`` are then compared as usual. The frames of
``irq_clear_race`` and the cut frames and read-backs of ``spi_pll_a_loss``
run at the fastest legal SCK of the register chapter (70 ns low, 40 ns
high), and every other frame at 144 ns.

=====================  ===============================================================
Case                   Steps and checks
=====================  ===============================================================
``irq_clear_race``     IRQ_ENABLE bit 8 is set. A first MDIO write gives the time from
                       its first MDC rise to ``host_irq_n`` falling. For each of 48
                       more writes the host starts a frame of all ones to IRQ_STATUS
                       whose bit 15 is placed from 5.4 µs before to 1 µs after the
                       cause, which covers the span from the frame's read to its
                       commit. Once the command is complete, a cause that the frame
                       returned must be clear, and one that it did not return must be
                       set, with ``host_irq_n`` low until the host clears it. Both
                       outcomes must occur.
``mdio_abort_resync``  Four writes and four reads to PHY 1, each cut by SOFT_RESET
                       bit 6. The SOFT_RESET frame is held before its last SCK edge
                       and released 0 to 0.7 bit after the MDC fall that launches the
                       chosen bit, which is 34 to 63 for a write and 34 to 45 for a
                       read, so the reset lands after the start bits and before the
                       PHY drives. MDC must be low and MDIO released during the
                       reset. After the release MDIO_RESULT must read aborted and
                       neither busy nor complete, with no cause 8. A read of PHY
                       register 2 or 3 must then complete with the PHY's value as
                       the last frame the PHY took. Every PHY register must then
                       hold its old value, or the value sent if it is the aborted
                       write's own, and the PHY model must see no breach of clause
                       22 throughout.
``spi_pll_a_loss``     Eight registers (PORT_OFFSET, TONE_STEP, IP_SOURCE,
                       IP_DESTINATION, UDP_PORTS, MAC_SOURCE_LOW, CHAIN_DELAY 3 and
                       CHAIN_OFFSET 6) get random old values. A write frame of random
                       data to each then meets a stop of the reference for 0.3 to
                       3 µs, starting at a random point of the frame, and
                       ``host_irq_n`` must be low 250 ns into the stop. The host
                       reads IDENTITY until it answers. The register must then hold
                       the value sent or its old value, and the other seven must be
                       unchanged. The registers get their reset values back before
                       the configuration.
=====================  ===============================================================

In ``mdio_abort_resync`` the PHY model takes a low pulse on ``phy_reset_n``
shorter than 1 ms as no reset, as a PHY that needs a reset pulse of
milliseconds does. A frame cut by the mem reset is then completed by the
bits that follow it on the line, and the model acts on it but does not check
those bits. A master that lets the next command's preamble complete the cut
frame writes ones where the command's bits were never sent, possibly into
another register, and leaves too short a preamble for that command, which
is lost. A cut write may land whole, because the PHY cannot tell an
aborted command from one that ends after the reset.

Results
^^^^^^^

The runs below used one build each (``TOP_JOBS=2``) on a machine with a
load of about 15 to 20, three simulations side by side. On the RTL of commit
59ec6f8 a case stops when its host steps end, and with the ctrl and mem
mends of commit a505aa9 it also compares the 32 records of
``short_schedule``.

==========================================  ===================================================
Run                                         Result
==========================================  ===================================================
``run.sh irq_clear_race``, RTL of 59ec6f8   FAIL, 33 problems. Whenever the cause came 0.089 to
                                            4.439 µs after bit 15, the frame returned 0x000
                                            and still cleared cause 8, and ``host_irq_n``
                                            rose at the commit. 80 s
``run.sh mdio_abort_resync``, RTL of        FAIL, 19 problems. After each of the 8 aborts the
59ec6f8                                     read returned 0xFFFF, because the PHY saw fewer
                                            than 32 preamble ones, 4 aborts cut an MDC high
                                            time below 160 ns, and 3 cut writes landed with
                                            ones (register 15 0x7FFF for 0x77F6 sent,
                                            register 31 0xFFFF for a write to register 7,
                                            register 10 0xFFFF for 0x89DF). 33 s
``run.sh spi_pll_a_loss``, RTL of 59ec6f8   FAIL, 4 of 8 registers torn, for example TONE_STEP
                                            0xA5142C00 for 0xA5142F86 sent (0x0118A478
                                            before) after a stop of 2,264 ns at bit 45.565.
                                            24 s
``run.sh irq_clear_race``, RTL of a505aa9   PASS, 40 of 48 frames before the cause was read,
                                            32 of 32 records, 502 s
``run.sh mdio_abort_resync``, RTL of        PASS, every cut frame finished as sent, 32 of 32
a505aa9                                     records, 460 s
``run.sh spi_pll_a_loss``, RTL of a505aa9   PASS, no cut frame wrote, 32 of 32 records, 449 s
==========================================  ===================================================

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
Test pattern         off, except in the trim cases (Capture trim at the pins)
Pair skew            none, except in the trim cases
===================  =============================================================

The driver also sends the transceiver's test pattern of the front chapter
(Test pattern) while the testbench sets its ``pattern`` bit. The data bits of
every word then carry the pattern word of the word's place in its group, and
the frame pair stays as in the word file. The transceiver's own control bus
is not modelled, so the host switches the pattern by setting the bit.

Between the drivers and the balls the testbench can put a board skew on each
data and frame pair, read from ``trim.txt``. Pair 7p + j arrives that many
nanoseconds late against its port clock. Every pin of the port also takes
the port's largest early skew as a common delay, so an early pair still has
a delay to lose. A pin without delay is a plain wire.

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
              Q0 is the earlier bit of the pair. Each sampling instant lies
              1.2 ns after the SCLK edge (the clock insertion of the board),
              and a bit is taken at random when a data edge lies less than
              1.005 ns before or 0.897 ns after that instant (the IDDRX1F
              setup and hold of the receive timing budget, each with its
              0.70 ns of uncertainties). Both bits are decided at edge k + 1
              from the last eight edges of D.
``DELAYF``    A delayed by 25 ps a tap, 128 taps. ``LOADN`` low loads
              ``DEL_VALUE``, each rising ``MOVE`` edge moves one tap (up for
              ``DIRECTION`` 0, down for 1) and never past tap 0 or 127, and
              ``CFLAG`` is high while the tap sits at the end in the direction
              of the last move. Every edge keeps the delay it entered with.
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
  longer than 600 s of wall time (40 s per simulated millisecond for a
  case longer than 15 ms),
* IDENTITY wrong, a domain copy not loaded, a timeline that does not start, a
  superframe phase taken before the tables were written or not taken within
  a frame,
* around a host reset, a status read that breaks the rules of "Host
  resets", a phase load during a dsp reset that is not rejected, a copy
  not reloaded, or a timeline that does not start again or take its new
  phase within a frame,
* a symbol at the correction or FFT output of either half that is not exactly
  4,096 words starting with ``first`` (the sample stream rule of
  doc/formats.rst),
* fewer records than expected by the case's time limit (span plus 4 ms),
* a frame with TX_ER, a bad preamble, FCS, address, length or header field,
  or an unknown MISO bit during a read,
* a UDP checksum field that differs from the value worked out from the
  pseudo-header, UDP header and payload (0xFFFF for a zero result, so 0x0000
  always fails) on a frame whose FCS holds. The run stops at that frame, and
  neither the monitor nor ``compare_reports.py`` counts it among the cut
  frames that a reset allows,
* around a bank rewrite, a bank that does not become free, an apply written
  after its deadline, or a STATUS read that breaks the steps of "Bank
  rewrites under full load",
* a record that is wrong, missing or extra, occasions in another symbol
  order than the model's, a record ``sequence`` that does not count the
  records as they arrive (from 0 again after a track reset), or frame
  sequence numbers that are not consecutive apart from one restart at 0 per
  mem reset,
* around a PLL A stop or a port reset, any check of the steps in "PLL A
  relock" and "Port resets",
* around a reset in mid-traffic, a trigger that does not come within
  400 µs, a record lost or changed outside the rules of "Checking", more
  cut frames than such resets, or a step of "PLL B loss and the
  status-read time-out" or "MDIO abort" that does not hold,
* in ``host_checks``, a status word that breaks its rule, a read result other
  than 0, an IRQ_STATUS or ``host_irq_n`` state other than the steps give,
  an MDIO result, a PHY model error (``MDIO PHY ERROR``) or a frame count at
  the PHY other than four, or tone words that differ from the model.

``compare_reports.py`` matches records by UE, superframe count, slot and
symbol before it compares fields, so it names the fields that differ rather
than reporting one missing and one extra record. Two rules keep it from
failing on differences that are not faults:

* Within one symbol the UEs may arrive in any order. ``window_alloc``
  allocates the combs of a symbol in the order 0, 2, 1, 3, in which the
  bit-reversed FFT output delivers them, while ``model.chain.run_stream``
  issues them in the order 0, 1, 2, 3. Only the ``sequence`` field depends on
  that order, so the record that arrives in position i must carry the
  model's i-th number.
* Records of occasions whose window does not lie inside the stimulus, with
  the model's margins, are counted and not compared. When the port words run
  out the ports are lost and the receiver goes on cutting flagged windows,
  which the model never sees. Only records after the last one the model
  expects can be set aside this way, and their time is taken in the last run
  of the timeline (``--superframe-base`` in ``compare_args.txt``).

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
diagnostic and not part of the pass condition. It knows nothing of resets
and counts superframes from slot 0 of the stimulus, so its output for the
reset cases, and for any case that starts on frame 3 or later, is out of step
and must be ignored. The probe, the stream check
above and the SDRAM board read signals inside ``receiver_top`` (``corr_*``,
``fft_*``, ``desc*``, ``wb_rd_*``, ``hist_*``, ``sdram_dq_oe`` and
``sdram_dq_out``), so a rename there must be followed here.

Running
-------

``tests/top/run.sh [case] [--skew n] [--plant report|stimulus|bank_early]
[--label name]`` expands the
case (about 25 s for ``short_schedule``), builds into its own folder (about
25 s on 15 cores), runs and compares, and prints ``PASS <case>`` or
``FAIL <case>: reason``. The simulation runs at 70 to 115 µs of simulated
time per second, so ``short_schedule`` (12 ms simulated) takes 110 to 175 s
and the whole script three to four minutes. ``TOP_JOBS`` limits the build
jobs on a shared machine. The run's folder is ``build/top/<case>``, with the
plant and skew appended, unless ``--label`` names it.

``r2_bank_rewrites`` simulates 19 ms. With ``TOP_JOBS=3`` on a machine with a
load of about 12, the expansion took about 70 s, the build 40 s and the
simulation 255 to 260 s (75 µs per second), about 6 minutes 10 s in all. The
planted run adds the stage probe and took 6 minutes 50 s.

The build compiles the simulation with ``-O2`` in place of Verilator's
``-Os``. The same ``short_schedule --skew 24`` run then took 124 s instead of
164 s, with identical frames.

Each reset case simulates 33 ms, because the restarted timeline takes its
phase two frame pulses after the dsp reset. With three of them side by side
on a machine with a load of about 7, the expansion took about 55 s, the build
30 s and the simulation 317 to 382 s (88 to 104 µs per second). With the
probe that follows a failure, the script took 441 to 508 s, which is above
the six minutes we aim for.

``pll_a_relock`` also simulates 33 ms and ``port_reset`` 28 ms. With
``TOP_JOBS=3`` and two runs side by side on a load of about 10, the build
took 44 s and the simulations 371 s and 316 s. ``host_checks`` simulates
17 ms.

The resets in mid-traffic simulate 22 ms (``mid_track``), 25 ms
(``mid_mem``), 23 ms (``mid_pll_b``), 31 ms (``mid_port``) and 36 ms
(``mid_dsp``, ``mid_pll_a``). With four of them side by side on a machine
with a load of about 20, the simulations took 700 to 1,070 s (21 to 34 µs
per second), so ``run.sh`` allows 40 s per simulated millisecond for cases
longer than 15 ms. ``--prebuilt folder`` runs the build of another run
without building, which lets several cases share one build, and ``--rtl
folder`` builds from a copy of ``rtl/`` in which a fault has been planted.

``--skew n`` adds n samples to every port's frame-pulse position and stored
port offset. ``--plant report`` raises one delay in the expected list, and
``--plant stimulus`` adds 300 LSB to the I samples of antenna 2 over the first
sounding window after the expected reports have been made. Both must fail.

``tests/top/planted_mac.sh`` runs ``short_schedule`` on two copies of
``rtl/`` made by ``tests/top/plant_rtl.sh``, one whose UDP sum takes protocol
18 in place of 17 (``udp_wrong``) and one that sends 0x0000 in the checksum
field (``udp_zero``). Each must fail on the UDP checksum, and it prints
``PASS top_planted_<plant>`` with the failure or ``FAIL`` with the reason
otherwise. A copy that cannot be made or built is a failure. CI runs it
beside the other pin-level cases with two build jobs, and each copy stops at
its first frame, about 11 ms into the case.

Coverage
^^^^^^^^

``--coverage file`` runs a case on a build with Verilator's
``--coverage-line`` in ``build/top/coverage_obj`` and writes its data to the
file. That build is made once with ``--build-only`` and shared by every
case, so the cases can run side by side, and the probe is left out. The
wall-time limit is then at least 1,500 s.

``tests/top/coverage_all.sh [case ...]`` makes the coverage build, runs the
cases (by default every case of the release, 39 in all: the twelve of the
table below, the resets in mid-traffic, the drop, bank, register-map and
worst-clear-slot cases and the four capture-trim cases) ``COVERAGE_JOBS`` at
a time, merges the data of the passing
ones with ``verilator_coverage --write``, and
prints a table per file of ``rtl/``, the figures with and without the four
ROM tables, and one ``PASS`` or ``FAIL`` line against the 90 % of the
requirements, which applies to the total. ``tests/top/coverage_report.py``
writes the unreached line ranges of each file to
``build/top_cov/coverage/unreached.txt``. A case that fails is named and left
out of the merge. With ``--keep`` the build is made again only if a source
is newer than it, and a case is run again only if it has no passing data
from that build.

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
                                  with ±0.3 ns wander and stops of 3 and 40 cycles,
                                  through 54 taps of ``DELAYG``
Capture window                    the test pattern through a ``DELAYF`` moved from
                                  tap 0 to 127 on six pairs: each is clean from tap
                                  3 to tap 89 and nowhere else, which the board
                                  timing gives (0.0625 to 2.2295 ns of data delay).
                                  ``CFLAG`` at tap 127 and 0, no move past either
                                  end, ``LOADN`` reloads and holds. One plant runs
                                  the cells without clock insertion, which moves
                                  the window to taps 0 to 41, and another leaves
                                  out the last move, so ``CFLAG`` stays low
Driver clock                      4,000 cycles in 1,000 reference cycles, and 3,996
                                  at 1,000 ppm
ODDRX1F                           D0 in the high half, D1 in the low half
================================  =================================================

Results
-------

=========================================  ===================================================
Run                                        Result
=========================================  ===================================================
``check_parts.sh``                         all 8 checks pass, with the lint of the MDIO PHY
                                           model, and the 8 planted faults are caught
``check_parts.sh`` with the trim models    all 9 checks pass (``DELAYF`` lint added), and the
                                           10 planted faults are caught, among them the cells
                                           without clock insertion and one ``DELAYF`` move
                                           left out
``run.sh short_schedule`` with the trim    PASS, 32 of 32 records, 531 s of simulation at a
models and trim mode cleared at power-up   load of 15 to 20
``run.sh short_schedule``                  PASS, 32 of 32 records, 126 s of simulation
``run.sh short_schedule --skew 24``        PASS, 32 of 32 records equal to the model.
                                           Correction, FFT, 32 descriptors, 32 windows,
                                           32 history writes and 38 reads also equal.
                                           Repeated with the reset events in place, 164 s
                                           of simulation (124 s with ``-O2``)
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
``run.sh resets_phase0``                   first FAIL on record 24, the first after the dsp
                                           reset: ``sequence`` 0 (model 12). Every other field
                                           of the 32 records equals the model, including the
                                           records after the track reset (warm-up, one
                                           occasion, ``sequence`` from 0) and after the mem
                                           reset (frame sequence from 0 at frame 10, new IP
                                           destination from the reload). PASS, 32 of 32, in
                                           the coverage run below
``run.sh dsp_reset_phase1``                first FAIL on record 22, ``sequence`` 0 (model 22).
                                           PASS, 28 of 28, in the coverage run
``run.sh dsp_reset_phase2``                first FAIL on record 24, ``sequence`` 0 (model 24).
                                           PASS, 30 of 30, in the coverage run
``run.sh lost_port --skew 24``             PASS, 58 of 58 records, repeated with the reset
                                           events in place, 229 s
``run.sh r2_bank_rewrites``                PASS, 504 of 504 records, five bank switches,
                                           255 s of simulation. 252 records come in another
                                           UE order within their symbol, and 20 records of
                                           occasions after the stimulus are not compared
``r2_bank_rewrites --plant bank_early``    FAIL with 84 problems, the first on slot 22
                                           symbol 12, the last slot of the old bank
``run.sh short_schedule``                  PASS, 32 of 32 records, 110 to 151 s, repeated with
                                           the bank rewrite steps in place
``run.sh pll_a_relock``                    PASS, 20 of 20 records, 12 before the stop and 8
                                           after the restart on bank 1, every step of "PLL A
                                           relock" held, 344 s of simulation
``run.sh port_reset``                      PASS, 70 of 70 records, every step of "Port resets"
                                           held, 307 s
``run.sh host_checks``                     PASS, 18 of 18 records, every status word rule, four
                                           MDIO frames with no PHY error, 34 of 34 tone words,
                                           184 s
``run.sh short_schedule``,                 PASS, 32 of 32 and 504 of 504 records, 123 s and
``run.sh r2_bank_rewrites``                192 s, with the PHY model and the new host steps in
                                           place
``pll_a_relock``, ``host_irq_n`` from      FAIL, "host_irq_n not low from mem after PLL A lost
ctrl only (planted in the RTL)             its reference", 0.4 µs after the stop
``host_checks``, 31 preamble ones          FAIL, ``MDIO PHY ERROR`` "start of frame after a
(planted in the RTL)                       preamble other than 32 ones", then the write check
``pll_a_relock``, ``port_reset`` frames    FAIL with 58 and 33 problems
against a model without the event
``check_tone.py``, one word changed or     FAIL, "1 of 34 words differ" and "32 of 34 words
start 0                                    differ"
``coverage_report.py`` with an unparsed    exit 2 ("unparsed line"), which
info line, ``coverage_all.sh`` with an     ``coverage_all.sh`` turns into FAIL, and FAIL "no
unknown case                               case description"
``coverage_all.sh``                        all 12 cases PASS, line coverage FAIL at 86.6 %
                                           (95.5 % without the ROM tables), see below
``run.sh mid_dsp``                         PASS, 18 of 18 records, slot 24's occasions lost
                                           with the symbols in the transforms, nothing else
                                           lost, timeline resumed on frame 3, 1,258 s
``run.sh mid_track``                       PASS, 28 of 32 records. The 4 lost are the two
                                           occasions of each reset slot, as allowed; every
                                           later record bit-exact with ``sequence`` from 0,
                                           725 s
``mid_track``, boundary of the first       FAIL with 8 problems: "first bit-exact record 14
reset two slots late in the model          comes after record 10, the latest recovery", and
                                           the records of slots 25 to 28 differ
``mid_track``, ``history_store.v`` copy    FAIL: track waits for read bursts that the store
with the read-burst generation check       drops, no aligner pass comes for the trigger, and
inverted (``--rtl``)                       26 records are missing
``run.sh mid_port``                        FAIL with 15 problems (design review D13). UE 4 in
                                           slot 24 reports ``antenna_lost`` 0, flags 0x11,
                                           against 0x0C and 0x15, and UE 12 in slot 27 lacks
                                           port 2's bits. Port 1's fault count moved from 0
                                           to 1, every host step held
``run.sh mid_pll_b``, first placement      FAIL with 13 problems. The first loss came in slot
                                           28, one slot after the case's boundary, and the
                                           second, with a write burst of 100 words under way,
                                           shifted every later delay by 256 (M2). Time-out
                                           (result 2, cause 9), STATUS and reload steps held,
                                           702 s
``run.sh mid_pll_b``                       PASS, 36 of 36 records, boundary in slot 28 and the
                                           second loss early in slot 32. UE 37's occasion in
                                           flight reported with flags 0x23 (history late).
                                           Read with LOCK held: 0xFFFFFFFF, result 2, cause 9;
                                           with LOCK low: result 1, STATUS bits 2 and 3 right.
                                           793 s
``run.sh mid_pll_a``                       PASS, 20 of 20 records, every step of "PLL A
                                           relock" held, restarted timeline on bank 1, 1,241 s
``run.sh mid_mem``                         FAIL with 10 problems (design review M2). The first
                                           two resets hold: the frame on the wire was cut and
                                           left out with its two records, the MDIO write ended
                                           aborted (MDIO_RESULT 0x000C0000) and the next read
                                           completed with 0x0141, the PHY saw no error. After
                                           the third, UE 70's occasion in flight came with
                                           flags 0x21, and the first report built from history
                                           written after the reset (UE 78, slot 32) differs in
                                           Doppler, peak power and phases, as every later one
``run.sh port_reset``                      PASS, 70 of 70 records, fault count of port 1 from
                                           0 to 1, 1,186 s
``run.sh mid_dsp_busy``                    FAIL (design review D14): the six warm-up reports
                                           of the restarted timeline are bit-exact, then track
                                           stops at the first occasion that needs history and
                                           the run times out with 14 of 15 records
``run.sh mid_dsp_busy`` after the D14 fix  PASS, 18 of 18 records, 877 s (commit c9f7461)
``run.sh mid_port`` after the D13 fix      FAIL with 15 problems: the flags and
                                           ``antenna_lost`` match the model, and the phases
                                           of the lost port's antennas (and the Doppler of
                                           two reports) differ by a few LSB in the cut
                                           occasion and the sums that hold it (commit
                                           c9f7461, not traced)
``run.sh mid_mem`` after the M2 fix        FAIL with 3 problems, all UE 12 around the
                                           fourth reset; the shifted-history errors are gone
                                           (scheduler of commit 0edadb7 on the RTL of a8d48f2)
``run.sh mid_track``, final scripts        PASS, 28 of 32 records as before, 702 s
``run.sh mid_port``, both losses placed    PASS, 70 of 70 records, 757 s. With the reset's
from the run                               loss one sample late (``PORT_LOSS_OFFSET`` 1) the
                                           same frames give 11 problems
``run.sh mid_mem``, fourth boundary at     PASS, 41 of 44 records, 641 s. Record 26 (UE 4,
slot 34 symbol 10                          slot 33) lost, record 27 (UE 12, slot 33) flagged
                                           0x33. A boundary one occasion later gives 4
                                           problems on the same frames
``run.sh short_schedule``, UDP checksum    PASS, 32 of 32 records in 4 frames, 465 s
field compared with the worked-out value
``planted_mac.sh``, ``udp_wrong``          FAIL as it must at the first frame: "UDP checksum
                                           0x77de, expected 0x77df" and "TB ERROR at
                                           10956.0 us: UDP checksum wrong or zero on a frame
                                           whose FCS holds", 577 s with the build
``planted_mac.sh``, ``udp_zero``           FAIL as it must at the first frame: "UDP checksum
                                           field 0x0000, expected 0x77df", 556 s
``planted_mac.sh``, both copies            both caught, 509 s with one build job each
side by side
``run.sh mid_mem``, the same monitor       PASS, 41 of 44 records, the frame cut by the first
                                           reset left out on its FCS, 666 s
``run.sh mid_track``, the same monitor     PASS, 28 of 32 records as before, 528 s
``run.sh short_schedule`` after the        PASS, 32 of 32 records in 4 frames, 333 s
merge of main at 844ac14
``planted_mac.sh`` after that merge        both copies caught at the first frame, 630 s with
                                           one build job each
``run.sh mid_pll_b``, the same monitor     FAIL with 5 problems: records 15 and 16 (UEs 12
                                           and 37, slots 27 and 28) differ without the
                                           history-late flag after the first PLL B loss, and
                                           records 21 and 22 carry two occasions against the
                                           model's one. The same 5 problems on commits
                                           2b7c3c1 and 87373ea with their own monitor. PASS,
                                           36 of 36 records, on commit af9a60e, 493 s
=========================================  ===================================================

The three reset cases gave the same result with ``--skew 24``, on the RTL
before the correction multipliers were registered. The rows for
``moving_ues``, the first ``lost_port`` row, ``port_offset`` and ``full_96``
come from runs made before the reset events were added. Their frame logs
were compared again with the present ``compare_reports.py`` and still show
no problem, but the simulations were not repeated.

In all three reset cases every status read met its rule. During a dsp or
track reset the read returned 0xFFFFFFFF with result 1, and the first read
after each release returned the fresh word with result 0 (0 for dsp,
0x00010000 for track and mem). Every phase load during a dsp reset was
rejected, every copy was reloaded, and each restarted timeline took its
phase (0, 1 and 2) at the second frame pulse after the reset.

The first failures had one cause. ``receiver_top`` holds the scheduler, the
estimator and both aligners in reset while ``wb_clearing`` is high, and a
dsp reset clears the window-buffer crossing on both sides, so it also
clears the scheduler's ``report_sequence``. The clocks and resets chapter
now states that a dsp reset restarts the sequence as a track reset does,
``model.chain.run_stream`` follows it, and the three cases pass. The same
hold also ends an occasion that track is working on when a dsp reset comes,
and ``mid_dsp_busy`` shows that it leaves the history store in the middle
of that occasion's bursts (design review D14). The clear now resets the
history link too, and the case passes.

``mid_pll_b`` failed for a while after the capture trim came in. It passed
on commit af9a60e and failed with five problems on 2b7c3c1 and 844ac14
(records of UEs 12 and 37 after the first PLL B loss), and
``check_boundaries.py`` put the run's first descriptor after the first loss
at slot 27 symbol 11, one occasion ahead of the case's boundary. The
testbench then read TRIM_STATUS and cleared trim mode after the
configuration and before it started the port drivers, so the traffic
started two SPI frames later against the SDRAM refresh than before. The case
stops the oscillator on the first refresh that a read burst follows, and the
shifted phase put that refresh ahead of an earlier burst. The plain cases
now clear trim mode before the configuration, which shifts the mem reset and
the traffic alike, and ``mid_pll_b`` passes again (36 of 36 records, both
boundaries agree with the run, 800 s of simulation).

The earlier phase is kept as ``mid_pll_b_shifted``, which clears trim mode
after the configuration. Its first loss meets UE 4's slot 27 symbol 10 read
burst 64 words in, that record ends with flag 0x23, and the run's first
descriptor after the clear is UE 12's slot 27 symbol 11. With that boundary
the case passes on the RTL of 59ec6f8 (36 of 36 records, 753 s) and on
the repaired RTL of commit 77a5629 (607 s). With the
boundary of ``mid_pll_b`` (slot 28 symbol 11) the same frames give exactly
the five problems of the failure:

=======================  ==========================================================
Record                   Cause
=======================  ==========================================================
15 (UE 12, slot 27)      first occasion after the clear in the run, so one occasion
                         in the sum, where the model still sums three
16 (UE 37, slot 28)      the same
21 (UE 12, slot 30)      second occasion after the clear in the run, two in the
                         sum, where the model starts from its later clear with one
22 (UE 37, slot 31)      the same
recovery                 the model's first bit-exact record (17) comes after the
                         latest recovery point (16)
=======================  ==========================================================

The five records therefore came from the boundary written by hand, one
occasion late for that phase, and not from the RTL. A loss that meets the
read burst one occasion earlier is as legal as the later one.

Line coverage
^^^^^^^^^^^^^

``coverage_all.sh`` ran eleven cases of the table above on one coverage
build, three at a time, in about 22 minutes, and ``coverage_all.sh --keep``
then added ``full_96`` on the same build in 6 minutes. All twelve passed,
and their merged data give:

=============================  ==========  ==========  ==========
Lines                          Total       Hit         Coverage
=============================  ==========  ==========  ==========
``rtl/``, 46 files             6,261       5,421       86.6 %
without the four ROM tables    3,196       3,052       95.5 %
=============================  ==========  ==========  ==========

Without ``full_96`` the figures were 83.4 % and 95.4 %. Its 696 records
reach 196 more words of the sine table and three lines of the refresh check
in ``history_store``.

The release short_schedule run had 62.6 % (89.6 % without the tables). The
90 % of the requirements applies to the total and is not met. The unreached
lines fall into these groups:

=========================================  =====  ===========================================
Lines                                      Count  Why they stay unreached
=========================================  =====  ===========================================
``fft_twiddle_rom.v``, words of the four    340    Never addressed. Each stage reads only the
stage tables that no twiddle index                products of its radix-4 indices (k·n with
reaches, and the four ``default`` lines           k up to 3 in stage 1), so 255 words of
                                                  stage 1 and 81 of stages 2 to 4 are never
                                                  read. The same 336 words were unreached
                                                  in the release run
``comb_rom.v``, twiddle tables of the      175    As above for the 16-, 64- and 256-point
comb transform, and the ZC ``default``            stages of the comb transform
``align_sine_rom.v``, 180 of 1,027 words   180    Read only at the derotation phases that
                                                  occur, so more occasions reach more words
``front_tone_rom.v`` ``default``           1      The 9-bit address covers every entry
Saturation branches in                     10     No sample or tap reaches full scale at the
``chain_correction``, ``comb_stage`` and          UE levels of the cases
``aligner``
Dropped and unreported occasions           36     No case of this run fills the window
(``window_alloc`` counters, scheduler             buffer. ``dropped_occasions`` and
``DROP`` and its report), report queue            ``dropped_moving`` drop at the pins but
overflow in ``report_mac`` and its                were not run with coverage, and no case
``cdc_pulse``                                     fills the descriptor FIFO or report queue
History and link faults in                 47     A track or mem reset during a burst, a late
``history_store``, ``report_mac`` and             refresh, a stale header and a frame cut by
``scheduler`` (stale and cut bursts,              a link reset (design review R4) are not
drain, header errors, a generation                driven at the pins, nor is back-pressure
change in a stream, late history, skid            on the history read stream
buffer full)
Port faults other than the marker and      16     Clock-stop, empty, pulse and release
fill faults in ``lvds_port``                      faults need a disturbance the cases lack
Status read results 1 while waiting and    12     No domain is reset while a read waits,
2, MDIO abort (``ctrl_status_link``,              and no mem reset meets an MDIO command
``ctrl_mdio_link``)
``timeline`` start after the frame         9      A start after the boundary needs a port
boundary and superframe wrap, the                 offset above 16 samples (as in the
scheduler's restart branch                        ``--skew 24`` runs), no case runs past
                                                  slot 59 with its phase, and the
                                                  window-buffer clear of a dsp reset already
                                                  resets the scheduler
Assertions, ``default`` states, a one-     14     Not reachable with these constants and
cycle wait in ``history_store``, UEs              schedules. VERSION is simply never read
above ``UES`` and the VERSION read
=========================================  =====  ===========================================

The table words that can never be read (516 lines) leave at most 91.8 % for
the total even if every other line were reached, and the other 324
unreached lines would have to fall to 110. The bar therefore needs
either the unreachable entries taken out of the ROM files (for example a
``default`` for the words that are never addressed), which is a change to
``rtl/``, or a figure that counts only addressable words. Of the rest, the
sine table would need far more distinct derotation phases, and the fault
paths above need the cases listed under "Not covered yet". The unreached
lines of each file are written to ``build/top_cov/coverage/unreached.txt``.

In ``r2_bank_rewrites`` every STATUS check of the host sequence held. The
bank to be rewritten was free at the first read, 50 µs into slot m, and the
released bank was still held 33 µs before the end of slot m + 2, so the free
bit rose within that window after the boundary, as the one-slot hold
requires. The host needed 109 µs (9 writes) and 143 µs (13 writes)
from the start word to the apply, far inside the slot.

.. code-block:: none

   TB rewrite 1: bank 1 free at 10955.0 us, 8.4 us after the start word
   TB rewrite 1: 9 writes, ACTIVE_BANK 1 applied at 11055.6 us
   TB rewrite 1: bank 1 in force, STATUS 00104078 at 12005.0 us
   compare_reports: 504 expected, 524 received in 49 frames, 0 problems

With every bank one slot early in the model, the first problems are the
moved cells of slot 22, which the model gives to UEs 80 and 91 while the
RTL, rightly, still cut them for UEs 48 and 59. The probe also shows the
first descriptors of slot 22 carrying bank 0 against the model's bank 1.

.. code-block:: none

   extra report 80: UE 48 superframe 0 slot 22 symbol 12
   report 82 (UE 52 superframe 0 slot 22 symbol 12): flags 3 (model 19)
   extra report 93: UE 59 superframe 0 slot 22 symbol 13
   descriptor 66: bank 0 (model 1), window_start 18 (model 14)

The host sequence was also run on two broken copies of ``rewrites.txt``
with the passing build. With the first rewrite started 13,800 samples into
its slot, the run stopped with "ACTIVE_BANK applied too late for the next
slot boundary". With one field removed from the second rewrite's line, the
line took the next line's address as a count and the run stopped on the
first table write ("a bank rewrite may write only the UE table and the
schedule").

The checks were seen to fail on planted errors. Expected records made
without the track and mem resets gave 13 problems against the frames of
``resets_phase0`` (warm-up flags, occasion counts, Doppler, peak power and
phases), and the same frames compared with no frame restart allowed gave
the frame sequence problem. The mem reset held for 34 µs stopped on the SDRAM
model as described above.

The default run used to fail because the first symbol after a timeline start
was partial. The timeline starts 17 samples before the port's release point,
so with the small port offsets of the cases (−3 to 3 samples) it starts
inside the FFT window of symbol 13 of the last slot of the frame. The
correction sent the rest of that window without a ``first`` strobe, and the
FFT then stayed out of step until its next reset. The correction now sends a
window only from its first sample (design review D7), and the default run
passes. The ``--skew 24`` runs, in which the timeline starts in slot 0,
remain in the table because they were the only passing runs before the fix.

Reset coverage
--------------

The requirements ask for each reset alone, in mid-traffic, and for a
transfer presented in the first cycle after the reset ends. The table
covers every clock domain and every crossing of
``constraints/crossings.csv``. Pin-level cases are named by their case
file, unit tests by their runner and test name.

.. list-table::
   :header-rows: 1
   :widths: 16 22 24 38

   * - Domain or crossing
     - Reset alone
     - Reset in mid-traffic
     - Transfer in the first cycle after the reset
   * - port p
     - ``port_reset``; front unit test ``port_reset``
       (``tests/unit/front/run.sh``)
     - ``mid_port`` (soft reset and clock stop inside a sounding window),
       ``lost_port`` (40-cycle stop)
     - Every port case: a transceiver sends a word in every port cycle, so
       one meets the first cycle after the release. The port then seeks a
       marker and waits for its frame pulse.
   * - dsp
     - ``resets_phase0``, ``dsp_reset_phase1``, ``dsp_reset_phase2``
     - ``mid_dsp``
     - Port words, as above. Front unit tests ``chain_correction`` (the
       next sample in the first cycle after a dsp reset) and ``timeline`` (a
       start in the first cycle), comb unit test (reset released in the
       cycle before the next symbol)
   * - track
     - ``resets_phase0``
     - ``mid_track`` (aligner pass, history read burst)
     - Comb unit test ``track_reset`` (descriptor request in the first
       cycle), mem unit tests ``history_store`` (write in the first cycle)
       and ``report_mac`` (record in the first cycle). Independent unit
       test ``track_spec`` case ``track_reset``: the scheduler is offered
       the next descriptor in the first cycle after a track reset, and the
       aligner commands that follow are checked against the model
   * - mem
     - ``resets_phase0``
     - ``mid_mem`` (write burst half pushed, read burst, frame on the wire,
       MDIO frame), ``mid_pll_b``
     - mem unit test ``mdio_master`` (command in the first cycle).
       Independent unit test ``mem_spec``: after mem resets of 1 to 3,000
       cycles a history command is offered in the first cycle in which the
       store is ready again. A record offered by track in the first mem
       cycle after a mem reset alone is not tested
       (``history_store_reset`` starts its traffic after ``sdram_ready``)
   * - ctrl
     - Board reset at the start of every case
     - None can be made: ctrl has no reset but the board's, which resets
       every domain
     - Not reachable at the pins: a 56-bit SPI frame through the SCK
       synchronizer. ctrl unit test ``reset_values_and_initial_load``
   * - PLL A (reference)
     - ``pll_a_relock``
     - ``mid_pll_a``
     - As dsp and track; ctrl has no clock until the relock
   * - PLL B (oscillator)
     - ``mid_pll_b`` (second loss, no lock hold)
     - ``mid_pll_b``
     - As mem
   * - port p ↔ dsp (word FIFO, clear request and acknowledge, error,
       activity)
     - ``port_reset``, dsp reset cases
     - ``mid_port``, ``mid_dsp``
     - Front unit test ``port_reset`` and the dsp reset of
       ``tests/unit/front/run.sh``; at the pins as for port p
   * - dsp ↔ track (descriptors, window buffer, free pointer, clear levels)
     - ``resets_phase0``
     - ``mid_dsp``, ``mid_track``
     - Comb unit test ``track_reset``; comb unit test with the dsp reset
       released before a symbol. At the pins a window cannot be offered
       before the superframe phase is loaded again
   * - track ↔ mem (history commands, write and read data, records,
       report overflow, link reset)
     - ``resets_phase0``
     - ``mid_track``, ``mid_mem``, ``mid_pll_b``
     - mem unit tests ``history_store`` and ``report_mac`` after a track
       reset, ``mem_spec`` after a mem reset alone (history side only)
   * - ctrl → dsp, track, mem (copies, phase load, status requests,
       tables, ``history_gen``, MDIO command)
     - ``resets_phase0``, ``pll_a_relock``, ``host_checks``
     - Status reads and reloads of every ``mid_*`` case, MDIO abort in
       ``mid_mem``, status-read time-out in ``mid_pll_b``
     - ctrl unit tests ``status_read_at_reset_release`` and
       ``apply_at_reset_release`` (release swept around the request).
       At the pins the read after the release meets the domain 2.1 µs late
       (see Host resets). No table is read before a phase load
   * - dsp, track, mem → ctrl (status, loaded, lock and reset levels,
       counts, events, MDIO result)
     - as above
     - as above
     - ctrl unit tests ``status_read_at_reset_release`` and
       ``bank_free_after_dsp_reset``
   * - pins → ctrl (SPI), pins → mem (``mdio``)
     - Board reset; ``mid_mem``
     - ``mid_mem`` (MDIO frame cut by a mem reset)
     - SPI as ctrl. ``mdio`` in: mem unit test ``mdio_master``

Loop and latency
----------------

``worst_loop`` loads the tracking loop as hard as the 96-UE schedule can. All
96 UEs transmit for two superframes (slots 20 to 139 of the timeline), and
every path moves 0.15 tap per 3-slot period (a delay rate of 100 samples per
second in the description), more than twice ``track_move_delay``. Once the
delay loop has settled, every occasion therefore rebuilds its sum from three
stored entries, so each slot carries 32 rebuilds, 96 history reads and 32
history writes while the SDRAM model refreshes. In the model every occasion
from each UE's seventh on rebuilds. The 164 occasions that slide (4 % of
3,896) are third to sixth occasions in slots 28 to 37, where the delay
estimate still moves less than 1/16 tap per occasion after the Doppler
acquisition.

``tests/top/rate_monitor.v`` sits in the testbench and measures at the pins.
Only ``scripts/rates.sh`` builds it in (``RATE_MONITOR`` defined), and it is
idle unless ``+rate_log=<file>`` is given.

========================  =====================================================
Figure                    Measured as
========================  =====================================================
pin time of a sample      the moment the last of the four LVDS drivers has sent
                          the sample's fourth word
report latency            from the pin time of the last sample of the
                          occasion's FFT window (slot sample 1096·symbol +
                          1111) to the last byte of the frame that carries the
                          record on RGMII
loop end of a slot        from the pin time of the slot's first sample to the
                          last byte of the frame with the slot's last record
scheduler end of a slot   from the same point to the last word of the slot's
                          last record at the scheduler's report port, a probe
                          inside ``receiver_top``
port rate                 ``sample_valid`` of each port
occasions                 descriptors taken by the scheduler
SDRAM traffic             READ and WRITE commands at the SDRAM pins, 4 bytes
                          each. A burst is counted by the first column command
                          after its ACTIVE
records and frames        frames on RGMII that end in the window
drops                     the counters behind DSP_STATUS 2, TRACK_STATUS 0 and
                          1 and MEM_STATUS 0 at the end of the run
========================  =====================================================

Rates are counted over one superframe, from the first sample of slot 60 to
that of slot 120 at the port-0 pins, which is well past the warm-up.

Running
^^^^^^^

``make rates`` runs ``scripts/rates.sh``, which takes ``worst_loop`` unless
another case is named. ``run.sh`` cannot run this case for three reasons,
so the script builds and runs it itself:

* the port words of two superframes and the lead frame are about 8.7
  million per port, and the build therefore uses a copy of the LVDS driver
  that holds 16,777,216 words instead of 4,194,304,
* the host writes about 1,100 registers before the superframe phase is
  taken, and two superframes need all 1,920 schedule cells. The script keeps
  the roots, the window starts and the cells of the slots that come first in
  ``tables.txt`` (1,000 writes) and puts the other 1,032 cells in
  ``tables_late.txt``. The monitor writes those through the same SPI host
  once the host's last STATUS poll has seen the phase taken, in the order the
  slots come up. Writing cells of the bank in force is allowed (registers
  chapter, "Where requests meet"), and each of them is written at least
  13 ms before its slot is read,
* the simulation of 71.7 ms took 41 minutes on a loaded machine, far
  beyond the 600 s limit of ``run.sh``. The script's limit is 3,600 s
  (``RATES_LIMIT``).

The expansion is redone only when the case, the model or
``prepare_case.py`` has changed, and the build only when a Verilog source is
newer than it. The run fails on anything that fails ``run.sh``, on a record
that differs from the model, on an occasion from a UE's seventh on that does
not rebuild in the model, and on any figure outside these bounds or missing:

===========================  ================  ===========================
Figure                       Target            Bounds
===========================  ================  ===========================
samples per port             30.72 Msps        ±0.05 %
occasions                    64,000 per s      ±1 %
SDRAM written                65.5 MB/s         ±1 %
SDRAM read                   196.6 MB/s        ±1 %
records                      64,000 per s      ±1 %
frames                                         2,000 to 64,000 per s
worst report latency         1 ms              at most
late records, drop counters  0                 exactly
===========================  ================  ===========================

The 1 % covers the bursts and records that the two ends of the window cut
in different phases of their slot.

Results
^^^^^^^

The run recorded in ``runs/2026-12-21-rates`` passed. All 3,896 records equal the
model (26 records of occasions after the stimulus are not compared), and no
record is late or dropped. The loop and latency figures are given in the
tracking chapter, "Budgets".

=====================  =============================================
Figure                 Measured over slots 60 to 120
=====================  =============================================
samples per port       30.7200 Msps on each of the four ports
occasions              64,000 per s
SDRAM written          65.54 MB/s, 1,920 bursts
SDRAM read             196.61 MB/s, 5,760 bursts
AUTO REFRESH           2,500, one per 12.0 µs
records, frames        64,000 and 9,600 per s
drop counters          all zero
=====================  =============================================

The checks were also run on a copy of the logs with the read rate set to
131.07 MB/s (two reads per rebuild) and with one port line removed, and
failed on each.

A run of ``full_96`` through the same script, with the host writing only 400
registers before the phase, passed its comparison (696 records, 448 late
cell writes) and failed as it must with "no figure for port0_msps", because
that case ends before slot 60.

Not covered yet
---------------

The testbench refuses timeline restarts that do not come from a dsp reset
or PLL A event. A case with host resets must write its tables within the
first frame. These are not driven yet:

* a mem reset held longer than about three SPI frames, and an access in
  the first ctrl cycle after a ctrl reset, which comes only with the board
  reset (see Host resets),
* a dsp reset whose clear lands on a worst clear slot, which the timeline
  cannot do, because it restarts only on a frame pulse,
* the ``dsp_restarts`` case. ``dsp_restarts``
  resumes one frame after each reset, which the timeline cannot do, and
  would simulate about 45 ms,
* a full window buffer from a track side that is really slow. The drop
  cases hold the descriptor handshake in its place (see Dropped
  occasions), so they drop only the tail of a hold in decision order,
  never an occasion while a later one of the same hold is kept, and never
  leave an occasion unreported,
* bank rewrites combined with host resets (``prepare_case.py`` refuses
  them),
* a second status read while the first is still unanswered (result 2 at
  once), the report-overflow and history-late interrupts, and a tone run
  with a port lost,
* the slow corner of the SDRAM board delays,
* the netlist smoke test and the four-state run, which are release checks
  of their own.

Independent testbenches
-----------------------

Three unit testbenches were written from the specification chapters, the word
formats and the bit-exact model alone, without the RTL bodies or the unit
testbenches written beside them. They see the units only through their port
lists, so they check the contract between units rather than the
implementation.

``tests/unit/track_spec/`` runs ``scheduler`` (``UES`` 104), ``estimator``
and two ``aligner`` instances (``UES`` 52) connected as the tracking chapter
connects them. The window buffer and the history store are behavioural
stand-ins. The store follows the memory chapter at the track boundary: a
command FIFO of 16, at most two write bursts ahead of their WRITE commands,
read bursts with a header, both generation checks, and the link reset with
its kept word position. ``make_cases.py`` writes the cases to
``tests/cases/track_spec/``, runs them through ``model/track.py`` with the
passes recorded, and writes every expected report record, history command
(with a checksum of the data written or read) and aligner pass command.
``check.py`` compares the three streams with the run. The commands of an
occasion cut by a gen change or a track reset are not compared, and the
report of an occasion cut by a gen change is compared only in its UE, its
sequence number and the history-late flag.

============  =================================================================
Case          Contents
============  =================================================================
slide         warm-up and slides on both aligners, one UE at 83 Hz
thresholds    rebuilds on the delay, Doppler, age (``track_max_age`` 9) and
              window-start rules, each on its own UE
dropped       a dropped occasion, an early drop before acquisition, two drops
              in a row and two lost antennas
gen_change    gen changes between occasions, at the first read header of a
              slide and 100 aligner words into an occasion, UE 110 ignored
gen_at_read   gen change as the first READ of a slide is taken
tl_gen        timeline restart after six occasions
track_reset   track reset 100 aligner words into an occasion, next
              descriptor in the first cycle after it
stalls        30 to 50 % stalls on every handshake, reads up to 3,000 cycles late
report_hold   report ready low for 20,000 cycles at a time
ues104        UEs 76, 81, 100 and 103 of the 104-UE schedule, UEs 104 and 127
write_wait    the WRITE of a slide held 2,000 cycles at the command port while
              the descriptor that restarts the timeline is offered, and later
              a WRITE held at a gen change
mid_pass      gen changes 100 words into the second, third and first read
              burst of a rebuild from three entries, with the store away for
              1,000, 6 and 1,000 cycles, the last with the raw window burst
              held after 49 words, and a gen change while the second READ of
              a rebuild waits
============  =================================================================

The testbench also checks the window buffer (no read of a freed entry, one
retire per stored occasion), ``retired_count_bank0`` against every descriptor
taken since the last reset, ``report_last`` on word 7 only, single-cycle
``history_late`` pulses that match the late records, and no unknown control
output after reset. A copy of the estimator whose ``others`` port is one bit
wide must fail ``thresholds``, and the committed cases must equal the
generator's output.

A gen change inside an occasion is held to the rules of the tracking chapter
("Interfaces"). Every word of a history pass must be the word read for it, or
zero once gen has changed and the word was never read. No READ may be taken
after the change, a raw window burst that was not offered before it must not
start, the WRITE carries the generation its occasion started with, and every
write burst is whole before the next descriptor is taken. The chapters give
no delay for the scheduler to see a new gen. In ``gen_at_read`` the scheduler
offers its first raw window word in the cycle after the change, so a burst
first offered in that cycle counts as started. At each such change the run
prints what was in flight, and afterwards the number of words fed as zeros.

In ``write_wait`` the tracking chapter clears the UE state before the
restarting descriptor is processed and says nothing of a WRITE still waiting.
The case therefore expects the occasion in flight to finish as the model has
it, WRITE and report included, and the UEs to start over from the next
descriptor. It does not check whether that descriptor is taken while the
WRITE waits. In the run recorded here it was taken 311 cycles after the
WRITE. The WRITE held at a gen change goes out with the old generation after
the link reset, and the occasion reports history late although none of its
history words was missing.

Three copies of the scheduler with one line changed must fail the new cases.
``plant.py`` applies an operator of ``scripts/mutate.py`` to the line whose
SHA-1 starts with a given digest, so the runner quotes no line of the RTL, and
a digest that matches no line fails as stale. The lines were drawn by a script
from the 115 changes that the operators make to scheduler lines mentioning
``gen``, ``late``, ``pending``, ``write``, ``raw``, ``burst`` or a history
port, and the script reported only line numbers, digests, operators and
results. Of those changes only ``read_kept`` failed the new cases alone. The
15 changes on lines that mention a history port were run only before
``mid_pass`` had its last event.

==================  ===================  ======================================
Copy                Must fail            Result
==================  ===================  ======================================
``restart``         ``write_wait``       report 15 differs: UE 21 writes entry
                                         0 again on its second occasion after
                                         the restart (``tl_gen`` fails too)
``gen_hang``        ``mid_pass``         hangs after the first gen change,
                                         clearing the UE state over and over
                                         (``track_status`` 0xA8000003 at the
                                         cycle bound, 13 of 72 reports).
                                         ``gen_change`` and ``gen_at_read``
                                         fail too
``read_kept``       ``mid_pass``         the second READ, held at the gen
                                         change, is sent with the old gen
                                         after the link reset and the store
                                         drops it. Every report still equals
                                         the model, and only the READ check
                                         sees it
==================  ===================  ======================================

None of the 115 changes drawn from the scheduler started a raw window burst
after a gen change, so that rule has a planted fault of its own that needs no
copy. With ``+gen_delay=20`` the testbench hands the scheduler gen 20 cycles
late, and ``mid_pass`` must then report a burst started after the change. It
does so in each of the 256 cycles in which the last event's raw window is
offered, beside two READs taken after the change. Delays of one and two
cycles pass.

In the run recorded here the gen changes of ``mid_pass`` found the occasion
as follows:

=====================  ==================================  ===============
Change                 In flight                           Words fed as
                                                           zeros
=====================  ==================================  ===============
second burst, 1,000    256 and 100 words read, raw window  412
cycles away            written and its WRITE taken
third burst, 6 cycles  256, 256 and 100 words read, raw    156
                       window and WRITE done
first burst, 1,000     100 words read, raw window at word  668
cycles away            49, WRITE sent with the old gen
                       and dropped by the store
second READ held, 6    first READ taken, no pass opened,   768
cycles                 raw window not started and never
                       sent
=====================  ==================================  ===============

``tests/unit/mem_spec/`` runs ``history_store`` with its default parameters on
``tests/sim/sdram_model.v`` behind the board delays of both corners (4.8 and
3.1 ns out, 0.8 and 0.6 ns back). A track-side driver writes entries with
unique words and a reader with random stalls checks every header against the
issue order and every word against a reference of the last WRITE issued
before the READ. A monitor on the SDRAM commands checks that each command
becomes one closed-page burst of 256 consecutive columns at the bank, row and
column of the address map, in issue order, that the mode word is ``0x030``
and that DQM stays high until it is set. The sequence covers commands before
the power-up wait ends, reads of one to three entries, a READ just behind a
WRITE of the same entry, a READ issued between a WRITE's data and its command,
two bursts ahead of their commands, a reader held while every FIFO fills,
throughput, mem resets of 1, 2, 3, 9, 40, 2,000 and 3,000 cycles in write and
read bursts, after an ACTIVE and half-way through a write burst on the track
side, track resets in a read burst and in a write burst, stale READs and
WRITEs, and track and mem generations that differ. After every reset the next
command is offered in the first cycle the port is ready. A copy with
``READ_LATENCY`` 4 must fail on its read data.

In the run recorded here the throughput step moved 16,384 words at
479.9 MB/s, the shortest ACTIVE-to-ACTIVE spacing was 266 cycles after a
write and 265 after a read, the longest refresh gap 13.98 µs, PRECHARGE ALL
came 10 cycles and AUTO REFRESH 14 cycles after a long mem reset was first
seen by the monitor, and ``sdram_ready`` rose 28 cycles after a mem reset.

``tests/unit/trim/`` was written in the same way from the front chapter
(Capture trim) and the register chapter (Capture trim registers), with the
port lists of ``ctrl_trim`` and ``lvds_port``. It checks the steppers and
trim registers against delay-line models, and the pattern checker, pattern
hold and reader hold of one port. The front chapter (Verification, Capture
trim) gives its tests, its planted faults and what it does not cover.

``tests/unit/mem_spec/tb_mac_spec.v`` checks ``report_mac`` at its ports
against the memory chapter, beside the history-store bench. It builds every
expected frame from the chapter's frame layout and shares no code with
``model/report.py``, the RGMII monitor or the MAC testbench of
``tests/unit/mem``. It sends frames of 1 and 32 records, two frames whose
checksum comes out 0x0000 and must go out as 0xFFFF, a sum whose fold carries
twice, a configuration change during a move, and track and mem resets at 24
points of a 32-record move, which must leave no byte at the pins and use no
sequence number. ``check_frames.py`` runs ``parse_frame`` and the cut-frame
rule of ``compare_reports.py`` on the frames of that run. The memory chapter
("Checks from the chapter") gives the steps, the checks and the twelve
planted faults, each of which fails the check it is aimed at.

==============  =====  ==========================================================
Testbench       Time   Result
==============  =====  ==========================================================
track_spec      132 s  all 13 cases pass, all nine planted faults are caught
mem_spec        70 s   both corners, the MAC bench, the frame checks and all 13
                       planted faults pass (history store 60 s, MAC 10 s)
trim            180 s  all 29 tests pass and all 33 planted faults are caught
==============  =====  ==========================================================

The first runs of ``track_spec`` failed two cases, which found design review
M2 and D15. In ``gen_at_read`` the scheduler waited without end after a gen
change, because a window word landed in the skid buffer it had just cleared,
and the next pass offered 257 words. In ``gen_change`` the scheduler stopped
its raw-window burst at a gen change (after 49 and 198 of 256 words) and sent
no WRITE, so a store that keeps the word position, as the memory chapter
describes, shifted every later burst. The scheduler now finishes every burst
it has started and sends its WRITE, and both cases pass. ``write_wait`` and
``mid_pass`` passed on the RTL from their first runs.

Not covered by these testbenches: the real window buffer, descriptor FIFO and
configuration apply point, a history header that does not match the expected
read, a stale read burst on the track side (a link reset always empties the
read FIFO first, so no case reaches it), a history store that stops answering
without a gen change (the chapters give the scheduler no deadline), the MDIO
master, the report MAC's queue overflow and its frames across a PLL B loss,
the SDRAM beyond the assumed figures, and the gate-level netlist.

Calibration end to end
----------------------

``calibration`` runs the calibration procedure of the front chapter through
SPI on chains that carry their own errors, sends eight UEs through the
calibrated chains and compares their reports with the model, and then checks
that a dsp reset, a PLL A relock and a port loss leave every chain at the
alignment it had after calibration, without recalibration. It simulates
34 ms, so it is one of the release checks (``scripts/release_checks.sh``) and
not part of CI.

Case
^^^^

The transceiver model gives each chain the errors below. The timing spread is
0.64 sample, and the ports carry skews of 3, −1, 0 and −1 samples, which the
stored port offsets cancel.

=====  =========  ==========  ==========  ===============  =====================
Chain  Gain (dB)  Offset I    Offset Q    Timing (sample)  Timing to chain 0
=====  =========  ==========  ==========  ===============  =====================
0      −0.61      18.63       16.06       −0.187           0
1      −0.45      17.40       −1.93       0.330            0.516
2      +0.48      17.77       −16.20      −0.312           −0.126
3      +0.62      16.15       0.20        0.029            0.216
4      +0.37      −3.26       −19.79      −0.206           −0.019
5      −0.96      −2.03       13.85       −0.276           −0.089
6      −0.61      16.78       15.90       −0.288           −0.101
7      +0.01      4.55        −7.95       −0.166           0.021
=====  =========  ==========  ==========  ===============  =====================

The tone has m = 67 (1.005 MHz) and L = 14, an amplitude of 6.0 model units
(about 780 LSB before the chain gain) and 10 LSB rms of noise per rail. For
each run ``model.gen_cases.place_tone_runs`` replaces the antenna signal over
the run and 64 samples either side with the tone, sampled by each chain with
its own timing error, and a fixed noise record. Run 1 has a record of its
own and runs 2 to 5 share another, so runs 2 to 5 see the same samples, and
at the same alignment they must read the same 34 words bit for bit. A port
that comes back one sample off changes the eight words of its two chains.

The port driver holds at most 4,194,304 words (34.1 ms of stimulus), and each
restart of the timeline waits for a frame pulse, as does the phase load for
the reports. The events therefore share the frame pulses of slots 0, 20 and
40, and the first two runs fall in the frame that the expansion adds before
the description, in which the timeline runs without a phase.

=====  ====================================================================
Slot   Event
=====  ====================================================================
−20    the timeline starts at the first frame pulse, superframe phase 2
       requested by the main host sequence
−12    run 1, applied in slot −13
−10    calibration written (24 registers), applied with the tone off at the
       boundary into slot −9
−8     run 2, residual
−5     dsp reset, which also drops the pending phase load
0      the timeline starts again at the frame pulse
1      run 3
3      reference of PLL A held low for 30 µs
20     the timeline starts again, the host loads phase 2
21     run 4
23     port 1 clock stopped for 40 cycles (in the stimulus), port 1 lost
40     port 1 rejoins at its frame pulse and the timeline takes the phase
41     run 5
43–44  eight UEs with four occasions each, 32 records
=====  ====================================================================

Host sequence
^^^^^^^^^^^^^

``tests/top/host_calibration.vh`` holds the host's tasks.
``tb_receiver_top`` calls ``host_calibration`` when the plusarg
``+calibration`` is given, after the tables are written and before it waits
for the phase. ``tests/top/calibration_case.py``, called by
``prepare_case.py``, writes ``calibration.txt`` with the tone settings, the
residual limits of ``model/front.py``, the registers that the model's host
computes and the port-0 words of every step.

#. A run is applied at 4,096 samples into the slot before it. Every earlier
   apply must have been written before that slot began, or the two would be
   taken at one boundary. STATUS must show the apply pending and dsp out of
   reset, and ``cal_tone_en`` must be set.
#. At 1,536 samples into the slot after the run the host reads the 34 words,
   checks word 16 of both halves for 0x8000000E (done, L = 14, nothing lost)
   and interrupt cause 9 for a failed read, writes the words to
   ``tone_read.txt`` and switches the tone off with TONE_CONTROL 0x0E00 and
   APPLY bit 0.
#. From run 1 it computes the registers with the formulas of the front
   chapter in Verilog real arithmetic (``$sqrt``, ``$atan2``, ``$floor``, in
   the order of ``model.front.calibration_registers``), stops if they differ
   from the model's, and writes them.
#. From run 2 it reads the registers back and measures the residual of every
   chain, which must be within the limits of the front chapter.
#. dsp reset: SOFT_RESET 0x10, STATUS bit 0 set, release, dsp copy reloaded,
   run 3.
#. PLL A: the reference is held low for 30 µs, then IDENTITY must read
   correctly again and the dsp and track copies must be reloaded. At 1,024
   samples into slot 20 STATUS bit 7 must be set, and the host writes
   SF_PHASE and APPLY bit 3 before run 4.
#. Port 1: STATUS bits 19 to 16 must read 0x2 4,000 samples after the clock
   stop, and 0 with bit 7 clear (phase taken) before run 5.

Runs 3, 4 and 5 must read exactly the words of run 2. ``check_tone.py`` then
compares the words of all five runs with ``tone_expected.txt``, and
``compare_reports.py`` compares the 32 records with the model, which runs the
UEs through the registers of the model's host.

The model knows nothing of the dsp reset and the relock, so it predicts no
record between them. None is cut there either, because the timeline runs
without a phase from slot −5 to slot 40. The port stop is in the stimulus,
and the model follows it.

Run start
^^^^^^^^^

The front chapter now states where a run starts (Run start), and the model
writes the words of that start alone (``model.front.TONE_RUN_START``), so
``check_tone.py`` has no candidates to choose from. In ``host_checks`` the
tone words must therefore equal those of a run from slot sample 1, which
replaces the search over starts from −4 to 12 described under Host checks.
The testbench prints the cycle in which the left correlator sees the edge and
the first sample it takes. Every one of the five runs showed the same::

   TB tone edge seen at slot sample 0, timeline phase 1, lane 0
   TB tone run takes its first sample at slot sample 1

The rendered tone was also corrected. ``model.gen_cases.add_tone`` delayed
the tone by each chain's timing error, while ``model.channel`` samples the UE
signal at ``n + τ_a``, so a calibration from that tone would have doubled
the timing errors instead of removing them. Both now sample at ``n + τ_a``.

Results
^^^^^^^

The residual that the host measured from run 2 at the pins, and the residual
of the same registers against the chains' own errors, which
``calibration_case.py`` prints at the expansion. Every figure is inside the
limits of the front chapter (1 LSB, 1 %, 0.01 sample).

=====  =================  ========  ==========  =================  ========  ==========
       At the pins (run 2)                      Against the chain errors
-----  ---------------------------------------  ---------------------------------------
Chain  Offset I, Q (LSB)  Gain (%)  Delay       Offset I, Q (LSB)  Gain (%)  Delay
=====  =================  ========  ==========  =================  ========  ==========
0      −0.402, −0.013     0.0000    0.00000     −0.370, +0.060     0.0000    0.00000
1      +0.427, +0.084     −0.0168   +0.00030    +0.400, +0.070     +0.0021   +0.00077
2      −0.230, −0.187     −0.0200   −0.00178    −0.230, −0.200     −0.0151   +0.00002
3      +0.128, +0.252     −0.0358   −0.00273    +0.150, +0.200     −0.0251   −0.00075
4      −0.373, +0.224     −0.0009   −0.00132    −0.260, +0.210     −0.0089   −0.00100
5      +0.053, −0.104     +0.0076   −0.00003    −0.030, −0.150     +0.0178   +0.00104
6      −0.144, −0.244     +0.0023   +0.00001    −0.220, −0.100     +0.0110   +0.00049
7      +0.487, +0.042     +0.0007   −0.00261    +0.550, +0.050     +0.0222   −0.00086
=====  =================  ========  ==========  =================  ========  ==========

The offsets are mostly the rounding to whole LSB. The delay residual at the
pins is up to 0.0027 sample, about twice the scatter expected from two
independent runs (0.0014 sample), and 3.7 times below the limit.

The registers that the testbench computed from run 1 equal those of the model,
runs 3, 4 and 5 read the words of run 2 exactly, and check_tone.py found all
five runs equal to the model. STATUS read 0x002220F8 after the port 1 stop
(port 1 lost) and showed every port back and the phase taken before run 5.

``tests/top/run.sh calibration`` passed. The expansion took about 75 s, the
build with two jobs about 2 minutes, and the simulation of 33.4 ms took
1,202 s (28 µs a second, with the machine at a load of 15 to 20), about 24
minutes in all. The last lines of the run:

.. code-block:: none

   TB tone run 5 after the port 1 rejoin: 0 of 34 words differ from run 2
   TB calibration checks done at 31765.1 us
   TB 32 records by 33032.7 us
   check_tone: 5 runs, 34 of 34 words each equal to the model
   compare_reports: 32 expected, 32 received in 4 frames, 0 problems

The checks were seen to fail on these plants:

===========================================  ==========================================================
Plant                                        Result
===========================================  ==========================================================
``tone_correlator`` takes a sample in the    FAIL at 5,248 µs, "calibration registers differ from those
cycle of the edge (RTL copy, ``--rtl``)      of the model" (chain 2 gain 0x386B, model 0x386D), and
                                             check_tone.py "1 runs read, the model has 5"
delay limit of 0.002 in ``calibration.txt``  FAIL at 7,466 µs on chain 3 (−0.00273 sample)
port 1 one sample late over the samples of   FAIL at 11,765 µs, "tone words after a disturbance differ",
run 3 in ``port1.hex``                       8 of 34 words (chains 2 and 3)
host_checks words against the model's        check_tone.py fails with 32 of 34 words for starts 0 and
words for starts 0 and 2                     2, and passes for start 1
check_tone.py with an unparsed line or a     exit 2
missing file
===========================================  ==========================================================

The first full run stopped at 30,538 µs with "host too slow for the slot of a
tone run", because the host checked port 1 at the apply word of run 5 and
then found that word already passed. The host now checks 2,048 samples into
the slot.

Not covered by the case: the correction datapath is checked through the
reports and not by the tone, because the correlator reads the samples before
the correction. The two-tone form of the procedure, a tone with a phase
offset per chain, a run with a port lost during it and a recalibration after
the events are not run. The model does not predict records between the dsp
reset and the phase load at slot 40, and ``python3 -m model.gen_cases
--expand`` cannot expand this description on its own, because runs 1 and 2
lie in the frame that ``prepare_case.py`` adds.

Capture trim at the pins
------------------------

Four pin-level cases run the capture trim of the front chapter (Capture
trim) on one skewed board, with the host of the interface document (Capture
trim and power-up). ``tests/top/host_trim.vh`` holds the host's tasks and the
watches, and ``tests/top/trim_checks.sh`` runs the cases, the variant
without the scan and the planted RTL copies, two at a time. None of them is
in CI, because each simulates 12 to 37 ms.

Board
^^^^^

The board of the trim cases puts data pair 2 of port 1 (pair 9) 0.94 ns late
and the frame pair of port 2 (pair 20) 1.35 ns early against their port
clocks, and leaves the other 26 pairs without skew. With the cell models
(Models, above) a pair whose data arrive D ns after the launch is clean when
neither data edge falls inside the setup or hold time around the sampling
instant, 1.2 ns after the clock edge:

    D ≤ 2.0345 + 1.2 − 1.005 = 2.2295 ns  and  D ≥ 0.897 − 2.0345 + 1.2 = 0.0625 ns

with D = 0.025 n + skew at n taps. ``prepare_case.py`` computes the clean run
and its middle from these figures, and the host must find exactly the same
run in its scan. The acceptance rule of the interface document needs
s ≥ 20 + 0.15 c taps on the shorter side.

=======================  ========  ==========  ======  =======  ======  =================================
Pair                     Skew      Clean taps  Middle  Shorter  Needed  At 54 taps
=======================  ========  ==========  ======  =======  ======  =================================
the other 26             0         3 to 89     46      43       26.9    clean
port 1 pair 2 (9)        +0.94 ns  0 to 51     25      25       23.75   edge 0.945 ns before the instant,
                                                                        inside the 1.005 ns setup
port 2 frame pair (20)   −1.35 ns  57 to 127   92      35       33.8    edge 0.835 ns after the instant,
                                                                        inside the 0.897 ns hold
=======================  ========  ==========  ======  =======  ======  =================================

Both skewed pairs fail at the 54 taps of the power-up setting, their runs
are cut by an end stop (tap 0 and tap 127), and both pass the rule after the
scan. With these figures that holds for a late skew from 0.88 to 1.029 ns
and an early one from 1.288 to 1.412 ns, and we took skews away from the
ends of both ranges. The simulation has no jitter, so a run ends at the same
tap in every count.

Host
^^^^

``trim.txt``, written by ``prepare_case.py``, gives the host its mode, the
dwell k = 8 (256 words a count), the word of a board reset, the ports that
send the test pattern and until when, and per pair the skew and the expected
run. The host then works through the power-up order:

#. Right after the board reset TRIM_STATUS must show trim mode on every port
   and nothing else (bits 3:0 set, bits 23:20, 15:12 and 11:8 clear), and
   every TRIM_TAP must read 54.
#. Restore: the stored targets (the middles above) are written with the
   registers while every domain is held in soft reset. TRIM_STATUS must then
   show a move pending on every port (bits 11:8) but no ``trim_held``, and
   every TRIM_TAP must still read 54, because a reader in reset cannot
   acknowledge. After the release the host waits for ``trim_held`` and the
   end of the moves, reads every TRIM_TAP back and clears TRIM_CONTROL.
#. Scan: the transceivers send the pattern on every port, and for each tap
   from 0 to 127 the host writes TRIM_TARGET_ALL, waits for the move, starts
   a count on all ports, waits until no count is busy (at most 2 × 2^k port
   words plus 10 µs, else the run stops) and reads TRIM_CLEAN. It does this
   for the frame pairs and then for the data pairs. Where no clean run holds
   54, it takes the longest, then the one nearest 54, then the lower, which
   is how we read step 5 of the eye scan. Every pair of this board has a
   single clean run, so the choice between runs is not exercised. For every
   pair it prints the run it takes, its middle, the taps on the shorter side,
   what the rule needs and the verdict, and it stops on a refused pair or a
   run that differs from ``trim.txt``. Then it checks TRIM_STATUS bits 23:20 and
   every TRIM_TAP, stops the pattern, waits for the moves and clears
   TRIM_CONTROL.
#. Fixed (the ``no_scan`` variant): TRIM_CONTROL is cleared at 54 taps.

The plain cases clear TRIM_CONTROL after the registers, as before.

Three watches run in every case. A port whose trim mode has been in force
for 100 ns must be lost in dsp, a port whose transceiver has sent the
pattern for 1 µs must be lost, and a rising ``MOVE`` of any pair must find
the port's ``trim_held`` and lost flag high.

Cases
^^^^^

======================  ======================================================================
Case                    Contents
======================  ======================================================================
``trim_skewed``         eye scan at power-up, 11.5 ms before the frame pulse that starts the
                        timeline, then eight UEs in slots 20 and 21 (32 records)
``trim_resets``         stored taps restored at power-up, then a track reset (slot 21), a mem
                        reset (23), port 1 in trim mode (25), a port 2 reset (27) and a dsp
                        reset followed by a PLL A relock before the timeline restarts (29),
                        UEs 6, 20, 38 and 50 up to slot 62. Every TRIM_TAP is read back after
                        each event
``trim_board_reset``    stored taps restored, a board reset 0.5 ms after the ports start, the
                        host checks that every port is in trim mode at 54 taps and still lost
                        200 µs after its registers are written again, restores the taps and
                        clears trim mode; eight UEs in slots 20 and 21
``trim_pattern_hold``   stored taps restored, port 1 sends the test pattern until slot 30
                        while trim mode is cleared at power-up, so it is held lost by
                        ``pattern_hold`` and rejoins at the frame pulse of slot 40; eight UEs
                        in slots 20, 21, 40 and 41
======================  ======================================================================

Port 1 in trim mode (``trim1``) is the single-port trim of the field. The
host writes a target three taps above the stored one while the port's bit
is clear and checks that nothing moves, sets the bit, waits for
``trim_held`` and the move, checks TRIM_TAP, STATUS (port 1 lost alone) and
the port-lost cause, writes the stored target back, waits for the move and
clears the bit. The port fault counts must not change. The model takes the
loss of port 1 from the sample where the run lost it (``port_events.txt``)
to the next frame pulse, so every report cut meanwhile must carry the flags
of antennas 2 and 3, and it does the same for the port 2 reset, whose rejoin
the host leaves to the reports.

``dsp_pll`` is a dsp soft reset with the PLL A stop and relock of
``pll_a_relock`` after its release, before the timeline has started again.
The model sees one restart, resuming on frame 3. The reports after it show
the sample alignment after both, but not after the dsp reset alone.

In ``trim_pattern_hold`` the model holds port 1 lost from the start of the
stimulus to the first frame pulse after the pattern ends, so the reports of
slots 20 and 21 must carry the flags of antennas 2 and 3 and those of
slots 40 and 41 must not.

Running
^^^^^^^

``tests/top/trim_checks.sh`` makes one build for the four cases, the
variant and the two plants of the expansion (``run.sh trim_resets
--build-only --label trim_build``) and runs them two at a time on it. For
each RTL plant it copies ``rtl/``, changes the planted line, builds the copy
with ``--rtl`` and runs the case that must catch it. It prints one
``PASS`` or ``FAIL`` line per name, and a variant or plant passes only when
``run.sh`` fails it with a reason. Names on the command line run only those
(``trim_skewed``, ``no_scan``, ``plant_pattern_hold_low`` and so on).
``TOP_LIMIT`` is 5,400 s, because on a machine at a load of 15 to 23 the
trim cases simulated 8 to 20 µs a second.

``--plant no_scan`` expands ``trim_skewed`` for a host that clears trim mode
at 54 taps without the scan. Without the scan the stimulus needs only the
usual lead, so that expansion drops the first 11.5 ms and simulates 12 ms.
``--plant trim_refused`` moves the frame pair of port 2 to 1.50 ns early,
where its run of 63 to 127 fails the acceptance rule, and ``--plant
trim_window`` expects that pair's run one tap later than the board gives.

Results
^^^^^^^

The runs below used two build jobs each, two simulations side by side, and
the machine at a load of 15 to 20.

=======================  ====================================================  ==========
Run                      Result                                                Wall time
=======================  ====================================================  ==========
``trim_skewed``          PASS, 32 of 32 records. All 28 runs equal to the      1,755 s
                         board timing and accepted. The scan ran from 647 to
                         11,910 µs, 0.24 ms before the frame pulse at which
                         all four ports joined. 24 ms simulated
``trim_pattern_hold``    PASS, 64 of 64 records. Port 1 was held lost from     1,689 s
                         the start (TRIM_STATUS 0x00020000 once trim mode
                         was cleared), its pattern stopped at 16,390 µs and
                         it rejoined at the frame pulse of slot 40. 23 ms
``trim_board_reset``     PASS, 32 of 32 records. After the board reset at      901 s
                         1,876 µs every tap read 54, STATUS read 0x001F0078
                         200 µs after the registers (all four ports lost, no
                         timeline), the restored taps were read back and the
                         ports joined at the first frame pulse. 15.5 ms
``trim_resets``          PASS, 20 of 20 records. Every TRIM_TAP read back      1,874 s
                         after each of the five events. Port 1 was lost from
                         1,521 samples after the host began the trim event,
                         port 2 from 748 after the reset began, and the
                         records of slots 25, 27 and 28 carry their antennas
                         as lost. 34 ms
``trim_skewed``, plant   FAIL as it must, "reports differ from the model":     586 s
``no_scan``              32 of 32 records differ, with antennas 4 and 5 lost
                         (port 2) and wrong phases on antennas 2 and 3
=======================  ====================================================  ==========

These runs used the trim RTL as it first landed. After the register index
of the trim pairs became 8p + j inside ``ctrl_trim`` and the pattern hold
moved one stage later in ``lvds_port``, ``trim_skewed`` (the same 28 runs,
32 of 32 records, 1,085 s), ``trim_board_reset`` (32 of 32 records, 746 s)
and ``trim_pattern_hold`` (64 of 64 records, 1,179 s) passed again, and ``trim_checks.sh plant_pattern_hold_low`` caught its plant
in the same way (280 s with the build). ``trim_resets``, the variant and the
other plants were not run again on that RTL.

From ``trim_skewed``::

   TB TRIM pair 1.2 clean from tap 0 to 51, middle 25, 25 taps on the shorter side, accepted (needs 23.75)
   TB TRIM pair 2.6 clean from tap 57 to 127, middle 92, 35 taps on the shorter side, accepted (needs 33.80)
   TB eye scan done at 11910.1 us, port-0 word 1383963
   TB PORT 0 BACK at frame sample 0, port-0 word 1413199
   compare_reports: 32 expected, 32 received in 4 frames, 0 problems

From the variant::

   compare_reports: 32 expected, 32 received in 4 frames, 32 problems
     report 0 (UE 0 superframe 0 slot 20 symbol 10): flags 23 (model 19), antenna_lost 48 (model 0), ...

The checks were seen to fail on these plants, the first four in copies of
``rtl/`` built with ``--rtl`` and the last two in the expansion:

======================================  =====================  ==================================================  =========
Plant                                   Case                   Result                                              Wall time
======================================  =====================  ==================================================  =========
the stepper ignores ``trim_held``       ``trim_resets``        FAIL at 613.8 µs, "a delay line moved while its     67 s
(``held_sync`` term replaced by 1)                             reader did not hold the port" (port 0, dsp still
                                                               in reset)
the board reset leaves trim mode off    ``trim_board_reset``   FAIL at 18.9 µs, "TRIM_STATUS after a board reset   26 s
(``host_trim`` reset value 0)                                  does not show trim mode alone on every port"
                                                               (0x000F0000), also through ``trim_checks.sh``
``pattern_hold`` tied low at the        ``trim_pattern_hold``  FAIL at 1,390.0 µs, "a port sending the test        77 s
reader                                                         pattern is not lost" (port 1 joined at the first
                                                               frame pulse)
the reader ignores trim mode            ``trim_resets``        FAIL at 14,259.7 µs, "a port in trim mode is not    731 s
                                                               lost", when the host put port 1 in trim mode
frame pair of port 2 1.50 ns early      ``trim_skewed``        FAIL at 6,044.1 µs, "a pair fails the acceptance    341 s
(``--plant trim_refused``)                                     rule", after "clean from tap 63 to 127, middle
                                                               95, 32 taps on the shorter side, REFUSED (needs
                                                               34.25)"
run of that pair expected one tap       ``trim_skewed``        FAIL at 6,044.1 µs, "a clean run differs from the   304 s
later (``--plant trim_window``)                                one the board timing gives" (57 to 127 found)
======================================  =====================  ==================================================  =========

The wall times include the expansion (about 55 s). Each RTL plant's own
build took 4 to 8 minutes before it, and ``trim_checks.sh
plant_board_reset_no_trim`` took 251 s with its build. These checks were
not seen failing on a plant: the TRIM_TAP read-backs, the TRIM_STATUS check
with the targets written in reset (the move watch stops the stepper plant
first), the count time-out, the checks inside the trim event, the STATUS
check after the board reset, and the port reset that allows ports still
lost from an earlier event.

Not covered by the trim cases: a scan at the bench dwell of k = 16, a pair
with more than one clean run (so the choice between runs), a count that
times out on a port reset or a stopped clock during a scan, a frozen
stepper (the delay model always agrees with the count), a move started
while the host clears the trim bit, a target written during a step, and a
dsp reset in the middle of a move. The tap of the delay line is modelled
as exactly 25 ps and the insertion as exactly 1.2 ns, so the cases say
nothing about the spread of either. No case cuts a report while every port
is in trim mode, because no timeline can start then, so after the board
reset the loss is checked in STATUS and by the watch, not in reports.
