Design review
=============

This table keeps every fault found in the plan and in the work since, with
the case that shows it, its severity, what was done, and the test or run that
covers it. R1 to R14 are the findings of the review of the plan. S1 to S5 are
cases from a second reading of the plan. M1 came out of the history-ordering
model, and D1 to D6 were found while writing the specification and putting the
units together. R15 to R18 are the findings of the review of the 104-UE
change, and D17 on were found while hardening the first release. C1 to C6
are the findings of the review of the trimmed-capture change in the plan,
C7 to C20 those of the review of its specification, which worked concrete
cases against the requirements before any RTL was written, and D23 on were
found while building release 2.1. "Not yet" in the last column means that no
test covers the row today, and the known-issues list in the README carries
it.

Serious
-------

.. list-table::
   :header-rows: 1
   :widths: 6 30 30 34

   * - Row
     - Failing case
     - Fix
     - Covered by
   * - R1
     - A frame has 20 slots, so a timeline restarted at a frame pulse shifts the
       3-slot grid by one or two slots in two restarts of three, and every
       window goes to a UE of another phase.
     - 60-slot superframe schedule. The host loads the superframe phase for a
       chosen frame pulse, and no window is cut until it is loaded after a dsp
       reset or PLL A relock (``tl_sf_valid`` gates ``window_alloc``).
     - Pin-level cases ``resets_phase0``, ``dsp_reset_phase1`` and
       ``dsp_reset_phase2``: a dsp reset resumed at each frame phase, every
       report's UE checked; ``pll_a_relock``: the timeline restarted after a
       PLL A relock, every report checked.
   * - R2
     - A schedule or window-start change for slot n+1 hits slot n's windows,
       which are cut and aligned after the slot boundary.
     - Every symbol carries its slot and bank tag through both transforms and
       the descriptors, each stage uses the tagged bank, and a bank is
       rewritten only once the bank-free bit is set.
     - ctrl unit test ``bank_free``; comb unit test (bank from the tag);
       pin-level case ``r2_bank_rewrites`` in CI: the full 96-UE grid while
       the host rewrites the bank not in force every third slot, moving grid
       cells between UEs in mid-accumulation and window starts of UEs served
       on both sides of each switch, every report bit-exact. Every third slot
       is the fastest the bank-free rule allows (a switch written in slot m
       is in force from m + 2 and frees the old bank at m + 3), so a rewrite
       in every slot cannot be made.
   * - R3
     - A 40-cycle port clock dropout loses 10 samples without a loss flag.
     - The port checks the word-0 marker of every group and the reader checks
       the fill on every read, declaring the port lost at once.
     - Front unit test (dropouts of 1, 3 and 40 cycles).
   * - R4
     - A track or mem reset in the middle of a burst leaves partial bursts in
       the history FIFOs and shifts every later read.
     - Bursts cross whole, commands and bursts carry the history generation,
       stale ones are dropped, and the crossing is cleared by request and
       acknowledge. See also M1.
     - mem unit test (track and mem resets in the middle of a burst).
       Pin-level case ``mid_track``: track resets during an aligner pass and
       during a history read burst, every record outside the reset's
       tolerance bit-exact. Pin-level cases ``mid_mem`` and ``mid_pll_b``
       for mem (M2 fixed).
   * - R5
     - nextpnr times only paths on one clock net, so a synchronous dsp to track
       path with 3.5 ns of routing passes while it misses the 2.71 ns edge
       spacing.
     - No synchronous path between clocks. ``scripts/check_crossings.py``
       matches the worst path of every clock pair in nextpnr's report to a
       listed crossing and its bound.
     - ``tests/unit/crossings/run.sh`` (a planted synchronous path, an unlisted
       pair and a truncated report are rejected) and the release run.
   * - R6
     - A dropped occasion leaves ring entry k mod 8 holding occasion k − 8, and
       a slide later subtracts it twice.
     - Valid bit per ring entry. A slide needs the leaving occasion added and
       valid, otherwise the sum is rebuilt from valid entries.
     - Tracking unit test (dropped occasion on a stationary UE) and the
       history-ordering model.
   * - R7
     - At 104 UEs a steady 2 ms gap aliases +300 Hz onto −200 Hz.
     - Slower UEs get mixed gaps with at least one 3-slot gap per superframe,
       and acquisition takes its Doppler only from a pair at most 49,368
       samples apart (three slots and three symbols).
     - Tracking unit test ``acquire_104`` and the 104-UE accuracy run (0 of
       its runs aliased). One +300 Hz and one −300 Hz run per SNR point see a
       2.9 % alias rate less than one time in sixteen, so R16 covers the
       aliases that remain.
   * - S1
     - A port clock that misses exactly four cycles loses one whole group, so
       no marker is missing and the fill is four words low. The port ran one
       sample early, unflagged.
     - The port is lost at a fill error of two words. Phase wander and pointer
       uncertainty are budgeted to one word, and every frame-pulse word is
       checked against its timeline position.
     - Front unit test (four missed cycles, frame pulse at the wrong position).
   * - S2
     - A stopped port clock cannot acknowledge the crossing clear, so a dsp
       reset never ends and all eight antennas stop.
     - dsp leaves reset without any port's acknowledge. A stopped port stays
       lost with its FIFO cleared, and the handshake ends when its clock
       returns, before it rejoins.
     - Front unit test (a stopped port clock during a dsp reset).
   * - S3
     - A window-start change mixes windows cut at two starts in one coherent
       sum, giving a 156 m error with no flag.
     - Each history entry stores its window start, which enters its integer
       shift, and a change forces a rebuild.
     - Tracking unit test (window-start change).
   * - S4
     - The two window-buffer halves each synchronized the free pointer, and
       could decide full and not full for the same occasion.
     - One synchronized free pointer and one accept-or-drop decision in
       ``window_alloc``, sent registered to both halves.
     - Comb unit test (free pointer arriving with a new occasion).
   * - S5
     - After a dsp reset alone, history is combined over an elapsed time known
       only modulo 30 ms.
     - Every timeline restart increments ``tl_gen``, which survives a dsp reset.
       A descriptor with a new ``tl_gen`` invalidates every UE's history and
       sums and restarts warm-up before it is processed.
     - Tracking unit test (``tl_gen`` change) and the pin-level dsp reset
       cases (reports after the restart start from warm-up).
   * - M1
     - A mem reset clears the write-data FIFO after a window's data has entered
       it but before its write command. The command then runs without data
       and takes the next window's words.
     - The clear handshake holds the track side as well, which drops the write
       whose data was cleared.
     - History-ordering model (``make model``, with the planted variant) and
       the mem unit test, which resets mem with a write burst half pushed and
       checks that the cut burst and its stale command are dropped. At the
       pins, ``mid_mem`` (third reset, 96 to 160 words pushed) and the second
       loss of ``mid_pll_b``.
   * - M2
     - A mem reset or PLL B loss while track writes a history burst. At the
       ``history_gen`` change the scheduler stops streaming the burst, but
       the history store keeps the word position through the link reset and
       discards the rest of that burst, as its unit test assumes. The
       discard takes the first words of the next occasion's burst, every
       later burst is written out of step, and reports built from history
       are wrong without a flag until a track reset. ``mid_mem``: after
       the reset with 101 words pushed, the first report with a history
       read (UE 12, slot 27) differs in Doppler, peak power and phases.
     - The scheduler finishes every write burst it has started and sends
       its WRITE with the generation of the occasion. The store drops that
       WRITE with the cut burst, or as stale (tracking chapter,
       "Interfaces"). A history pass that the new generation fills with
       zeros can now end before the burst, so only the new occasion's pass
       stops the window stream.
     - Unit test ``track_spec`` case ``gen_change``: generation changes
       after 49 and 198 words of a burst, every later write and report
       checked. Pin-level cases ``mid_mem`` and ``mid_pll_b`` (release
       checks).
   * - D11
     - The port clock reaches every ``IDDRX1F`` through the primary clock
       network and the data pairs do not, so the clock path is 1.0 to 1.8 ns
       longer. With 2.035 ns of bit on each side of the edge, a hold of
       0.197 ns and 0.70 ns of skew and wander, the hold margin of every pair
       on seed 4 is 2.035 − 1.8 − 0.197 − 0.70 = −0.66 ns, and a sample can
       take the next bit.
     - A fixed ``DELAYG`` of 54 taps on every data and frame pair, never
       trained, gives 0.410 ns of setup and 0.418 ns of hold on every port
       (front chapter, Receive timing).
     - ``scripts/lvds_budget.py`` on a routed design, outside CI. The
       ``DELAYG`` rule of ``scripts/check_pins.py`` on the synthesized
       netlist and in ``tests/unit/pins``, in CI.
   * - D15
     - A generation change just after the first READ of an occasion is
       taken, while the raw window burst has started. The scheduler cut the
       burst and cleared its skid buffer, but a window word already read
       from the buffer landed there a cycle later. The new occasion's pass
       then offered 257 words, the aligner took 256, and the scheduler
       waited for the last word for ever (``track_status`` 0x00000001, no
       report, no further descriptor).
     - The burst is no longer cut (M2), so the skid buffer only empties
       into the store or the aligner.
     - Unit test ``track_spec`` case ``gen_at_read``: the occasion completes
       with history late and every later report is checked.
   * - D16
     - Both halves of the correction decode their window flags from a copy
       of ``tl_sample`` one cycle old. Synthesis merged the two copies into
       one register, so one half's flags came from a register in the other
       half. On seed 4 of the first release 1.0 run the worst dsp path ran from
       ``halves[1].correction.sample_before`` to the clock enable of
       ``halves[0].correction.tag``, across the die.
     - Each half keeps its copy (``keep`` on its always block).
     - ``scripts/check_copies.py`` on the synthesized netlist in CI, which
       fails on the first release 1.0 netlist and on a planted merge; place and
       route of the release run.

   * - R15
     - On the 104-UE schedule each slow UE (72 to 103) has one 3-slot gap per
       60-slot superframe, because the groups swap only in slots 0 to 3. A
       clear in any slot (track or mem reset, history generation change,
       timeline restart) leaves them in warm-up with Doppler 0 for 61 or 62
       slots. After a restart at frame phase 0, UE 96 rebuilds alone 14
       times over its 5- and 4-slot gaps and acquires at slot 62, 31 ms on.
     - The slow groups follow an 8-slot pattern in which each group alternates
       3- and 5-slot gaps, with one 4-slot gap at the superframe wrap
       (tracking chapter, "Doppler acquisition"). The worst acquisition after
       a clear at any slot is 15 slots (7.5 ms).
     - Model check over every clear slot and every UE against the chapter's
       figure (``tests/unit/model``), tracking unit test ``acquire_104``, the
       independent ``track_spec`` case ``ues104`` and the pin-level case
       ``acquire_104_pins``.
   * - R16
     - An aliased acquisition never recovers. UE 77 at +300 Hz turns 162°
       over its 3-slot pair, and noise beyond +18° makes it acquire
       −366.7 Hz. Its later 4- and 5-slot occasions sit about 120° apart and
       the loop settles about 500 Hz wrong. At −20 dB 20 of 700 model runs of
       UE 77 did so (−514 to −523 Hz) and stayed there for 240 ms, while the
       delay error stayed at 0.048 taps, so the accuracy verdict cannot see it.
     - The first tracked Doppler error after the acquiring occasion withdraws
       the Doppler when it exceeds 40 Hz (an alias reads 60 to 167 Hz, a
       correct acquisition 16.5 to 18.2 Hz RMS at −20 dB). The report carries
       flag bit 6 and the UE acquires again from its next near pair.
     - Tracking unit cases ``standin_alias_104`` and ``aligner_alias_104``
       (six planted RTL copies fail), the independent ``track_spec`` alias
       case, and the accuracy run (5 of 5 aliases on the slow UEs withdrawn
       and recovered in 480 runs at −20 dB).
   * - C1
     - If trim mode reached the port through the configuration shadows,
       which dsp applies only at a slot start, it would arrive up to 0.5 ms
       late. A scan of data pair 2 of port 1 towards tap 0 leaves the eye
       after about 37 moves (1.2 µs) while the frame pair is untouched, so no
       marker fault appears and antennas 2 and 3 carry wrong bits with
       ``lost`` low into the history and four sums.
     - Trim mode goes to the reader through a ``cdc_sync`` and returns as
       ``trim_held``. The stepper moves only after the acknowledge, a move
       once begun finishes before trim mode ends, and the acknowledge is
       trusted only 15 ctrl cycles after trim mode rises.
     - Trim unit tests ``step_held`` (no step while the acknowledge is held
       back, planted ``no_acknowledge`` fails) and ``port_reader``; the
       pin-level trim cases check that every report of a port in trim mode
       is flagged and that no tap moves unless the reader holds the port.
   * - C2
     - A pair that leads its clock by 0.75 ns sits outside its eye at 54
       taps and is trimmed to 91. A board reset reloads 54 taps, the frame
       pair stays good, the port is not lost, and a host that restores its
       registers as for release 2.0 gets reports built on wrong bits.
     - The board reset puts every port in trim mode (TRIM_CONTROL resets to
       0xF), so each stays lost until the host has restored its targets and
       cleared trim mode. The power-up order is in the interface document.
     - Pin-level case ``trim_board_reset`` (trim, board reset, lost until
       restored, bit-exact after).
   * - C3
     - The static margins are positive only from tap 34 to 67, so a tap
       centred from a bench scan (for example 72 at 1.6 ns insertion) cannot
       be signed off by the budget, and ``lvds_budget.py`` reads the
       power-up ``DEL_VALUE`` of 54 whatever the trim has done.
     - The static budget covers the power-up 54 taps only, and the script
       says so. A trimmed tap is signed off from its scan by the acceptance
       rule of the interface document (half the measured window less the
       drift a bench run does not contain), and a window cut by an end stop
       counts only its measured part.
     - The acceptance rule, and pin-level case ``trim_skewed``, whose two
       skewed pairs have windows cut by the end stops.
   * - C7
     - Count results carried no tag. A result sent before a port reset, or
       the result of a count the host had already started again, could be
       taken for the later count and shown as clean.
     - Each start word carries a tag (1 to 3) and ctrl keeps only a result
       with the awaited tag. A word cleared by a reset carries tag 0, which
       is never awaited.
     - Trim unit tests ``step_counts`` (stale tags refused, restart) and
       ``port_port_reset`` (port resets at four points of a count).
   * - C8
     - A target written while the port was out of trim mode started the
       stepper, and a host that cleared trim mode in the middle of a move
       released a port with pairs between their old and new taps.
     - A move begins only under the host's trim bit, and once begun it
       finishes, with trim mode kept in force until it has.
     - Trim unit tests ``step_trim_bit`` and ``step_finish``.
   * - C9
     - The acceptance rule converted taps at the nominal 25 ps and judged
       the whole window, so a pair centred in a window with one short side
       passed on a board with 20 ps taps.
     - The rule takes the shorter side, s = min(c − f, l − c), at the
       smallest tap of the budget (20 ps): s ≥ 20 + 0.15 c taps.
     - Pin-level case ``trim_skewed`` prints every window with its verdict.
   * - C10
     - A link reset during the move of a frame's records into the frame
       buffer left records neither queued nor sent, with a sequence number
       used for a frame that never left.
     - A frame cut during its move is dropped without a number, and the
       records moved are lost with it, as in any link reset.
     - MAC unit test, phase G (a track reset during the move: the frame
       never reaches the pins and takes no sequence number).
   * - C11
     - The count's dwell k reached the port as a level outside any
       crossing, and the new crossings of the trim were missing from the
       crossing list.
     - k travels in the start word through the handshake, and every trim
       crossing is listed in the clock and reset plan.
     - The crossing list and the routed crossing-path check of place and
       route.

Minor
-----

.. list-table::
   :header-rows: 1
   :widths: 6 30 30 34

   * - Row
     - Failing case
     - Fix
     - Covered by
   * - R8
     - Four interpolated and derotated 16-bit taps reach about 231,700, above
       the 18-bit accumulator.
     - Each aligned tap is rounded and saturated to 16 bits before it is added.
     - Aligner unit test ``headroom`` (full-scale taps at mu = 0.5 and 45°).
   * - R9
     - The full decision needs the track free pointer, and track needed a slot
       strobe.
     - Gray free pointer listed, tags carried in the descriptors.
     - The crossing list and its check.
   * - R10
     - A 50 ppm port offset overflows the FIFO in 83 ms.
     - Ports are frequency-locked to the reference. The testbench drift is
       phase wander inside the slack plus one offset caught as a lost port.
     - Front unit test (frequency offset).
   * - R11
     - A rejoining port came back one slot late.
     - Rejoin at the frame pulse itself.
     - Front unit test (rejoin at the stored alignment).
   * - R12
     - Floorplan figures of the DSP and EBR rows.
     - Corrected in the plan.
     - The release place and route.
   * - R13
     - A toggle-based shadow update reloads only when the toggle parity
       happens to differ.
     - Each domain requests a full reload when its reset ends and holds its
       start until it is loaded.
     - ctrl unit test (shadow load after reset and on apply) and the
       pin-level case ``resets_phase0`` (first reports after track and mem
       resets, addresses reloaded).
   * - R14
     - ctrl runs on PLL A, so the host cannot learn why SPI stopped.
     - PLL A lock drives the host interrupt from mem.
     - Pin-level case ``pll_a_relock``: the reference stops and restarts,
       ``host_irq_n`` is low from mem while PLL A is unlocked, every domain is
       reloaded and the reports after the restart match the model.
   * - D1
     - ``tl_gen`` cleared by a dsp reset would restart at the value it had
       before, and track would not see the restart of S5.
     - ``tl_gen`` is cleared only by the board reset.
     - Front unit test and tracking unit test (``tl_gen`` change).
   * - D2
     - After a PLL A relock ctrl may miss a short dsp or track reset, so the
       history generation does not step and a reload can carry an old copy.
     - dsp and track resets are stretched to 260 ns past relock.
     - Pin-level case ``pll_a_relock``: a bank written without an apply
       before the stop is in force after the relock, which only the reload
       after the relock can bring, and ``history_gen`` steps exactly once.
   * - D3
     - The superframe-phase request was a gate output into a synchronizer and
       could glitch at a dsp reset.
     - Registered in dsp before it crosses.
     - Lint and the crossing check (no logic on a crossing path).
   * - D4
     - Accumulators that saturate would not return to their old value when an
       occasion is added and later subtracted, so a slide would drift.
     - Aligned taps saturate, accumulators wrap. Four saturated taps cannot
       leave the 18-bit range, and an add followed by a subtract is exact.
     - Aligner unit test ``add_subtract`` and the accumulator pipeline model.
   * - D5
     - The report-overflow event was produced in track and taken by ctrl as a
       mem pulse, and the history-late event was not connected.
     - Report overflow is carried to mem by a pulse synchronizer in the top
       level, and the scheduler drives ``history_late`` to ctrl.
     - Tracking unit test (``history_late`` pulse count). Not yet at the top
       level.
   * - D6
     - After configuration the reset synchronizers started released, so a
       domain could run from power-up without a reset if the board reset was
       already high.
     - The synchronizer chain starts asserted.
     - Not yet: the four-state run after reset.
   * - D7
     - A timeline that starts inside a sounding window (the start comes 17
       samples before the release point, and the port offsets are a few
       samples) made the correction send the window's tail without its first
       sample. The FFT then ran out of step until the next reset, and every
       report after a timeline start was wrong.
     - The correction sends a window only from its first sample on.
     - Pin-level testbench ``short_schedule`` with the case's own port
       offsets, in CI; front unit test ``correction_wrap``.
   * - D8
     - ``$signed()`` on a port connection made yosys 0.69 fail an assertion,
       so synthesis of the whole design stopped.
     - Operands are declared as signed wires.
     - Synthesis in CI.
   * - D9
     - A dsp reset clears the window-buffer crossing, which holds every track
       unit in reset, so the report sequence started again at 0 while the
       documents said it counted from the track reset only.
     - Documented: a timeline restart restarts the sequence as a track reset
       does, and the model follows.
     - Pin-level dsp reset cases.
   * - D10
     - A mem soft reset lasts at least one SPI frame, and the controller does
       not refresh while in reset, so a reset longer than the refresh slack
       breaks the SDRAM's refresh interval.
     - Once the SDRAM is set up, the controller closes every bank 8 cycles
       into a mem reset and refreshes at the normal interval until the
       reset ends.
     - mem unit test ``history_store_reset``: resets of 1 to 25,000 cycles
       at five points of the traffic, longest refresh gap 13.97 µs, and a
       build without the refresh in reset stopped by the SDRAM model.
   * - D12
     - In ``port_reset`` the fault count of the reset port moved by two. A
       lasting port condition (port error, stopped clock) keeps
       ``fault_now`` high in the cycle in which ``fault`` is high and the
       reader has not yet left RUN, so ``fault`` stayed high two dsp cycles
       and ``receiver_top`` counted both.
     - ``fault`` is a single pulse in ``lvds_port`` (``fault <= fault_now &&
       !fault``), so every fault counts once.
     - Pin-level case ``port_reset`` (step 6 requires exactly one more) and
       ``mid_port``.
   * - D13
     - A port lost inside a sounding window, by a soft reset or a stopped
       clock. The descriptor takes its lost bits from the tag of the
       window's first sample, and the correction's ``sample_lost`` goes to
       no unit, so the occasion is reported with the port's samples zeroed
       from the loss but without flag bit 2. ``mid_port``: UE 4 in slot 24
       (port 1 lost 317 samples into the window) reports ``antenna_lost`` 0
       and flags 0x11 against 0x0C and 0x15.
     - ``fft1024`` ORs ``sample_lost`` of every word of a symbol into the
       lost bits of its tag, so the descriptor and the report carry them.
     - Pin-level case ``mid_port`` (release checks): the flags and
       ``antenna_lost`` match the model, and with both losses placed where
       the run lost the port every record is bit-exact.
   * - D14
     - A dsp reset while track works on an occasion. The window-buffer clear
       holds the scheduler, aligners and estimator in reset, but the history
       link is reset only by ``track_rst | mem_rst``, so the store keeps the
       read burst and the write position of the abandoned occasion.
       ``mid_dsp_busy``: reset with the read burst 52 and the write burst
       101 words in. The restarted timeline's six warm-up reports are
       bit-exact, and no report comes after them, from the first occasion
       that needs history on.
     - The window-buffer clear also resets the track side of the history
       link (``history_link_rst`` in ``receiver_top``), as a track reset
       does, so the store drops the abandoned bursts.
     - Pin-level case ``mid_dsp_busy`` (release checks) passes, 18 of 18
       records bit-exact.
   * - R17
     - The host cannot read the UE count of an image. ``receiver_top``
       defaulted to 96 and the flow set nothing, so a 104-UE schedule written
       to a 96-UE image lost UEs 96 to 103 (4,000 occasions/s) without a
       report or a counter.
     - The flow sets the UE count (``scripts/flow.env``), register UE_COUNT
       returns it, and a schedule entry at or above it is refused and counted
       in TABLE_ERRORS (bit 17).
     - ctrl unit tests (UE count, refusal of an entry at the count, planted
       off-by-one and ignored valid bit fail) and the pin-level
       ``host_checks``.
   * - R18
     - The 104-UE build of the tracking unit testbench gave its aligners 48 UEs,
       so a case with UEs 96 to 103 would have read zero sums, and no RTL test
       acquired a UE of the fourth slow group.
     - The testbench gives each aligner half the UE count, and ``alias_104``
       runs UE 101.
     - Tracking unit case ``aligner_alias_104``.
   * - D17
     - ``desc_ready`` of the scheduler had no reset term, so a descriptor
       offered in the first cycle of a track reset was taken and lost.
     - ``desc_ready`` is low while ``rst`` is high.
     - Unit test ``reset_edges`` (``scheduler_reset_start``), which fails on
       the old form.
   * - D18
     - Seven of the twelve rows of the planted-fault table no longer sat on
       their recorded lines after edits above them, and ``mutate.py`` skipped
       them and passed, so CI planted five faults and covered no aligner,
       Farrow, timeline, FFT, estimator or history store row.
     - The runner plants a moved row at the one exact copy of its text
       nearest the recorded line, and a row whose text is gone or whose copy
       does not build fails as stale.
     - Unit test ``mutate`` (moved, tied and stale rows, two broken copies of
       the runner fail) and the mutants of CI (ten rows planted and caught).
   * - D19
     - ``host_irq_n`` was the AND of a ctrl register and a mem copy of the
       PLL A lock formed at the pin, so a falling interrupt meeting a falling
       lock could pulse the line.
     - The pin leaves one mem_clk register fed by synchronized copies of both
       (R14's behaviour kept).
     - The crossing-path check fails an output pin reached through logic from
       registers of two domains (``tests/unit/crossings`` probe with the old
       form fails), the ctrl unit test with a planted gate, and place and
       route of every seed.
   * - D20
     - The schedule, UE and root tables were write-only, and a write into
       the bank in use was accepted, so a host bug could corrupt a running
       schedule unseen.
     - Every table reads back over SPI. A write into a bank that is not free
       while the timeline holds a phase is refused, counted in TABLE_ERRORS
       (bit 16) and raises interrupt cause 10.
     - ctrl unit tests (14 planted faults fail) and the pin-level
       ``host_checks``.
   * - D21
     - nextpnr writes some routing arcs with the minimum of a delay triple
       above its maximum (94 arcs on one seed), and the hold check took the
       first figure as the minimum, up to 14 ps optimistic.
     - The SDF reader takes the least and the greatest of all six figures of
       an arc.
     - Unit test ``hold`` (a reversed triple is read) and place and route.
   * - D22
     - Unit simulations stopped on wall-clock limits of 60 to 180 s, which a
       loaded machine passes, so a correct design could fail.
     - Each testbench ends on a bound of simulated cycles with a FAIL naming
       the bound, and the wall-clock limit is a 1,800 s backstop reported as
       a time-out failure.
     - Every unit runner, each seen to fail with a small cycle bound and with
       a small wall-clock limit.
   * - C4
     - At the reset ``flush_timeout`` of 100 µs a record waits 100 µs, then
       up to a frame ahead, its own move and its own frame, about 126 µs
       against the 120 µs MAC line of the latency budget.
     - The MAC line is restated from the move (121.6 µs against 122 µs), and
       the host must keep ``flush_timeout`` at most 427 µs.
     - ``make rates`` on the release image (worst report latency at full
       rate). Not yet run on release 2.1.
   * - C5
     - A host that clears trim mode before the transceivers leave their
       test pattern lets pattern words rejoin as antenna samples with
       ``antenna_lost`` clear.
     - The checker runs outside trim mode, and ``pattern_hold`` holds the
       port lost while its words match the pattern.
     - Pin-level case ``trim_pattern_hold``.
   * - C6
     - ``MOVE``, ``DIRECTION``, ``LOADN`` and ``CFLAG`` were not in the
       crossing list.
     - Listed, ``CFLAG`` passes a ``cdc_sync``, and the controls change
       only while the reader holds the port (``LOADN`` only at a board
       reset).
     - The crossing list. The controls are untimed by nextpnr, and the
       pin-level trim cases check that no tap moves while the port can
       deliver samples.
   * - C12
     - A computed UDP checksum of 0x0000 would be sent as zero, which a
       receiver reads as no checksum.
     - 0x0000 is sent as 0xFFFF.
     - MAC unit test (record 176 makes a frame whose sum folds to zero) and
       the UDP checksum check of the pin-level frame monitor, with planted
       copies that send a wrong or a zero sum.
   * - C13
     - The frame gap, the rate and the ``flush_timeout`` limit left out the
       move into the frame buffer.
     - Gap 8n + 6 cycles, and the limit of 427 µs follows from the 1 ms
       report latency.
     - MAC unit test (262 idle bytes ahead of a back-to-back 32-record
       frame). ``make rates`` not yet run on release 2.1.
   * - C14
     - While the checker was unlocked the data pairs counted nothing, so a
       scan with the frame pair outside its eye read every data pair clean.
     - Every unlocked word is an error word, two errors on each data pair.
     - Trim unit test ``port_unlocked``.
   * - C15
     - The frame pulse was checked only for its word, so a frame pair whose
       falling bit was taken from the wrong place could count clean.
     - The pulse must come exactly a frame after the previous one, and a
       missing pulse is an error word too.
     - Trim unit tests ``port_pulse_period`` and ``port_pulse_missing``.
   * - C16
     - A port reset cleared ``pattern_hold``, so a port reset while the
       transceiver sent its pattern let the pattern rejoin.
     - A port reset sets it, and its synchronizers reset to 1.
     - Trim unit test ``port_hold_reset``, pin-level ``trim_pattern_hold``.
   * - C17
     - On a ``CFLAG`` that disagreed with the count the stepper set the
       target to the tap, which the next host write overwrote, so the
       stepper went on moving a line whose count was wrong.
     - The port's stepper freezes and keeps the port in trim mode until a
       board reset reloads both.
     - Trim unit test ``step_freeze`` (delay-line models one tap off the
       count).
   * - C18
     - A host written for register map 2.0 never clears trim mode, so every
       port stays lost with no error shown.
     - Kept as the documented change of map 2.1. VERSION reads 0x00020001,
       and the interface document gives the step a 2.0 host must add.
     - Pin-level ``register_map`` (VERSION); every pin-level case clears
       trim mode as the power-up order says.
   * - C19
     - The behaviour of the delay cell (tap count, sense of ``DIRECTION``,
       ``CFLAG``) was stated as fact without a source.
     - Each figure is cited where the project can cite it and marked
       assumed otherwise.
     - The front chapter's budget table.
   * - C20
     - The first text left nine points open: whether TRIM_CLEAN and
       TRIM_ERRORS show the last started or the last completed count, which
       step TRIM_END_STOP keeps, k above 24, when a target written in a step
       takes effect, TRIM_STATUS right after a board reset, whether entering
       trim mode raises the lost interrupt, a restart of a busy count, a
       count across a port reset, and the scan's time-out and tie-break.
     - Each is stated in the front chapter, the register chapter or the
       interface document.
     - Trim unit tests ``step_end_stop``, ``step_target_mid``,
       ``step_counts`` and ``port_port_reset``, and pin-level
       ``register_map`` (reset values). k above 24 is not simulated.
   * - D23
     - With a loss of lock setting ``pattern_hold``, a misplaced frame pulse
       held the reader in CLEAR_REQUEST before it saw the pulse, so the port
       was lost without its fault cause (4) and without a fault count.
     - A loss of lock restarts the checker's group runs and leaves the hold
       as it was. A port reset still sets it.
     - Front unit test ``port_pulse``, which failed on the first form, and
       trim unit test ``port_hold_lock``.
   * - D24
     - With trim mode cleared between the configuration and the start of
       the port drivers, the traffic of every plain case started two SPI
       frames later against the SDRAM refresh. ``mid_pll_b``, which stops
       the oscillator on the first refresh that a read burst follows, then
       caught the burst of an earlier occasion, and its hand-set boundary
       was one occasion late, so two records differed.
     - The plain cases clear trim mode before the configuration, which
       shifts the mem reset and the traffic alike.
     - Pin-level ``mid_pll_b`` with ``check_boundaries.py``, which names the
       run's first descriptor after each loss and failed on the shifted
       form, and ``mid_pll_b_shifted``, which keeps the earlier phase with
       the boundary that its run gives and passes.
