# gmunden-srs uplink positioning receiver

This is the FPGA image of an eight-antenna uplink positioning receiver on the
LFE5U-85F (grade 8, CABGA756). Four dual-channel transceivers deliver samples
on source-synchronous LVDS ports. Each chain is corrected for gain, offset and
fractional delay, two 1,024-point FFTs and two comb de-spread 256-point IFFTs
turn every sounding symbol into 32-tap windows per UE and antenna, two
aligners accumulate each UE coherently over four occasions, and an estimator
re-accumulates from an SDR SDRAM history when an estimate moves. Delay,
Doppler and per-antenna phase leave as UDP reports on RGMII, and a host
reaches the registers over SPI. Release 1.0 tracks 96 UEs. The image is now
built for 104 UEs (`scripts/flow.env`) on the same pins, and it runs a 96-UE
schedule as well; the host reads the count from register UE_COUNT. The work
towards release 2.1 adds a capture delay per LVDS pair that the board team
trims from the host, a UDP checksum on every report and a register map for
hosts (see Release 2.1 below).

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of every unit (`port`, `dsp`, `track`, `mem`, `ctrl`), the crossing primitives (`common`) and `top/receiver_top.v` |
| `constraints/` | the frozen pin table `pins.csv`, the LPF generated from it, the floorplan regions, the clock domains and the crossing list with routed-delay bounds |
| `model/` | floating-point and bit-exact Python models, the case generator and the accuracy run |
| `murphi/` | the history-ordering and accumulator-pipeline models |
| `tests/` | unit testbenches (`unit/`), the pin-level testbench (`top/`), simulation models written here (`sim/`), test inputs written by the project (`cases/`) and the planted-fault table |
| `doc/` | specification hub and unit chapters (`spec/`), interface, pin and bank plan, clock and reset plan, floorplan, review table; the register map as one table (`spec/registers.toml`) |
| `host/` | C header and Python module of the register map, generated from `doc/spec/registers.toml` by `scripts/regmap.py` |
| `scripts/` | CI, synthesis, place and route, floorplan, crossing, hold and pin checks |
| `runs/` | records of the runs that decided something |

## Build and test

The test command is

    make test

and `.ci/run` installs what it needs and calls it. It lints every unit with
Verilator, runs the unit testbenches (among them the independent testbenches
of the scheduler and the history store, the first-cycle reset tests, and the
crossing, hold, power-up, pin and I/O budget checks on small routed probes,
and the capture-trim stepper and checker), checks that the generated register files
match `doc/spec/registers.toml`, runs twenty cases of the pin-level
testbench on the 104-UE image from one shared build (`short_schedule`,
`r2_bank_rewrites`, `pll_a_relock_ci`, `port_reset_ci`, `host_checks`,
`mid_track`, `mid_pll_b`, `acquire_104_pins`, the window-start cases
`edge_fraction_104` and `edge_fraction_96`, the mem reset cases
`mid_pll_b_shifted`, `mid_pll_b_read`, `mid_pll_b_stopped` and
`mid_mem_held`, the front-end cases `early_port`, `power_up_offsets` and
`mid_slot_calibration`, and the host-interface cases `irq_clear_race`,
`mdio_abort_resync` and `spi_pll_a_loss`)
and `short_schedule` on two planted copies that send a wrong and a zero UDP
checksum, synthesizes the whole design with
`synth_ecp5`, packs it for the device, checks every port against the pin
table, the power-up state of every reset synchronizer and the register
copies that each unit keeps, and plants every live row of
`tests/mutations.csv` in copies of the tree (a row whose text is gone fails).
The other pin-level cases, among them `register_map` (every register read
and written by its access after the board reset), `full_104`,
`dropped_occasions`, `dropped_moving`, the remaining resets in mid-traffic,
the worst clear slots, the bank cases and the capture-trim cases, run only in
the release checks because each takes 10 to 30 minutes, and so do their
planted variants (`scripts/planted_cases.sh`). `pll_a_relock_ci` is
`pll_a_relock` ended at the superframe-phase interrupt of the restarted
timeline, which checks every step of the relock but not the records and the
bank after the restart, and `port_reset_ci` is `port_reset` ended two
slots after the port rejoins, before its flagged sums end at slot 49. The
full cases run in the release checks. The two run at normal priority and
every other CI job at a lower one, because they set the length of CI. It ends with a line
`N passed, N failed`, and it fails on any failure that
`tests/known_failures.txt` does not list.

Other targets, run outside CI:

| Target | Does |
|---|---|
| `make accuracy` | fixed-point against floating-point delay error at the specification's SNR points, with the precision limits, the port-word path with tone calibration and two planted copies that must fail |
| `make model` | both Murphi models (needs `apt-get install rumur`) |
| `make ooc` | every unit out of context on three seeds, each clock against its own target |
| `make release` | place and route on four seeds inside the floorplan regions, with the hold (skew allowance), all-path crossing, power-up, LVDS budget and external-timing budget checks and the bitstream pack |
| `make release-checks` | every pin-level case on the line-coverage build with the coverage merged, DP16KD model check, netlist smoke test, four-state run |
| `make rates` | the full-rate `worst_loop_104` case: sample, occasion, SDRAM and frame rates, drops, loop time and report latency per UE class |
| `make results` | all of the above from the committed files, in two stages (`scripts/results.sh`) |

`build/` is where every stage writes. Make it a link to a folder outside the
checkout if you like; a stage is skipped only when the content of its inputs
is unchanged.

## Release 2.1 (in progress)

Release 2.1 is not recorded yet: its release run waits for the work below
to land. It keeps the pins, the 104-UE image, the report format and the
power-up sampling of release 2.0 and adds:

* a `DELAYF` on each of the 28 data and frame pairs, loaded with 54 taps at
  configuration and at every board reset and moved only by the host's trim
  (front chapter, Capture trim), with per-port trim mode, steppers, a
  pattern checker with error counts, and the eye scan and acceptance rule of
  the interface document;
* the UDP checksum in every report frame (memory chapter, Report MAC);
* register map 2.1 (VERSION 0x00020001) kept in `doc/spec/registers.toml`,
  from which the register chapter's tables, `host/receiver_registers.h` and
  `host/receiver_registers.py` are generated;
* nine repairs at the pins, each with a pin-level case that fails on commit
  59ec6f8 and passes now: a port early after its offset is held long
  enough to meet its release (`early_port`), an APPLY while the timeline is
  stopped is in force when it starts (`power_up_offsets`), the calibration
  changes between the last output of a slot and the first of the next
  (`mid_slot_calibration`), the reset copies of every unit assert without
  their clock (`mid_pll_b_stopped`), a history read burst cut by a PLL B
  loss leaves no word behind (`mid_pll_b_read`), track drains the window
  buffer while the history link is in reset (`mid_mem_held`), an
  IRQ_STATUS write clears only the causes its frame returned
  (`irq_clear_race`), an MDIO frame cut by a reset keeps the PHY in step
  and MDC within its clause 22 times (`mdio_abort_resync`), and a SPI frame
  cut by a PLL A loss writes nothing (`spi_pll_a_loss`).

The timeline registers its start requests, keeps a start position per
port in registers and registers its last-sample compares, so it starts one
dsp cycle later than in release 2.0 with the samples unchanged (front
chapter, Timeline). The estimator keeps the whole interpolation quotient,
so a path at the edge of the delay search is measured exactly as the
bit-exact model measures it (tracking chapter, Estimator, step 3). The unit
case `edge_fraction` and the pin-level cases `edge_fraction_104` and
`edge_fraction_96` reach that edge.

Every RTL change went into a new place and route of the whole image. The
figures below are those of the latest one (runs/2026-12-23-pnr-fraction, RTL
of commit 5954fda) and its checks. No layout was patched by an ECO, so the
tree holds no ECO script or patch.

A host written for release 2.0 must change one thing: after every board
reset every port is in trim mode and lost, so the host writes its stored
TRIM_TARGET values (or runs the eye scan), waits until no move is in
progress and writes TRIM_CONTROL to 0 (interface document, Power-up order).
Without that write every port stays lost. Such a host can tell the image
from VERSION.

| Check | Result so far | Run |
|---|---|---|
| Place and route of commit 5954fda, clean clone | seeds 1, 2 and 4 meet every clock (dsp 130.77 to 139.84 MHz against 122.88, track 100.44 to 108.70 MHz against 92.16, mem 149.54 to 151.01 MHz against 125, ctrl 98.83 to 107.04 MHz against 61.44) and pass the hold, crossing-path, power-up, LVDS, external-budget and pack checks; seed 3 misses mem_clk at 123.17 MHz (known issue 1); `PASS release: committed seed 1 and seed(s) 2 4 pass every check` | runs/2026-12-23-pnr-fraction |
| External interface budgets (`scripts/io_budget.py` on the four seeds of that routing) | every check met on every seed; least margins SDRAM capture setup 0.439 ns (seed 1), RGMII skew 0.246 ns, SPI SCK low time 2.080 ns (seed 1) | runs/2026-12-23-pnr-fraction, doc/timing_budgets.rst |
| Full-rate run `worst_loop_104` (commit 5954fda), clean clone | every rate on target, 3,896 records equal to the model, no drop, worst report latency 486.8 µs with the UDP checksum (UE 95), scheduler done 884.6 µs into the slot | runs/2026-12-23-pnr-fraction |
| Release checks (commit da94bd3, RTL of 5954fda), clean clone | line coverage 95.1 % (96.5 % without the ROM tables) over 52 pin-level cases, all of which pass, among them `edge_fraction_104` and `edge_fraction_96`; DP16KD model, netlist smoke test (32 of 32 records), four-state run, 12 planted variants and the planted acquisition bound of the eight worst-clear cases pass | runs/2026-12-23-pnr-fraction |
| `make accuracy` (commit 5954fda) | pass on both schedules and through the port words; truncated copy fails at 2 points, late copy at 8 | runs/2026-12-23-pnr-fraction |
| `make ooc` (commit 5954fda), clean clone | every unit a third above its clock on three seeds; `estimator` 133.0 to 135.0 MHz against 123, `timeline` 227.3 to 239.2 MHz against 163, `scheduler` 166.8 to 176.5 MHz against 123, `ctrl_unit` every clock above its target | runs/2026-12-23-pnr-fraction |

## Release 2.0

Release 2.0 is commit c292c9e, the 104-UE image on the pins of release 1.0.
Every release check ran on it from a clean clone with an empty build folder
and an empty HOME (`make results`, record in runs/2026-12-21-release-2.0).
An integrator replacing a 96-UE unit keeps the pinout, the report format
(flag bit 6 is new) and the register map apart from the additions of map
version 2.0 (UE_COUNT, TABLE_ERRORS, table read-back, interrupt cause 10);
a 96-UE schedule runs on the new image unchanged.

| Release check | Result on c292c9e |
|---|---|
| CI | pass, `365 passed, 0 failed` in the release clone (1,826 s beside the accuracy run) |
| Murphi models | pass, 154 s and 42 s, both planted variants caught |
| Accuracy, fixed RMS within 1.2 × float at four SNR points, with the precision limits | pass on both schedules and through the port words with tone calibration, largest ratio 1.046; both planted copies fail (runs/accuracy.md) |
| Out of context, a third above each clock | pass, all 12 entries on three seeds |
| Place and route, committed seed 4 and one other pass every check, four seeds reported | pass: all four seeds meet every clock and pass the hold, crossing, power-up, LVDS and pack checks (dsp 135.34 to 136.43 MHz against 122.88, track 109.59 to 118.22 MHz against 92.16) |
| Every port has its pin and I/O standard | pass (`check_pins.py` in CI) |
| Every clock crossing listed, synchronized and bounded in the routed delays | pass on all four seeds: 1,567 paths in 34 pairs, least margin 0.91 ns, every output pin fed from one domain |
| External interfaces budgeted, assumed figures marked | doc/timing_budgets.rst; LVDS 0.410 ns setup and 0.418 ns hold at the 54 taps built, on every seed |
| Line coverage of at least 90 % | pass, 95.1 % (96.7 % without the ROM tables) over 24 cases |
| Pin-level cases, bit-exact, acquisition after each reset within the tracking chapter's bound | 24 of 24 pass on the 104-UE image, among them `acquire_104_pins`, `full_104` (one whole superframe at up to ±300 Hz, 1,976 records), the drop cases and every reset in mid-traffic |
| Netlist smoke test on the 104-UE netlist | pass, `short_schedule`, 32 of 32 records equal to the model |
| Four-state run (Icarus) | pass, no unknown control output after reset |
| Bitstream packs | pass on every seed |
| Full-length rates (`make rates`, `worst_loop_104`) | pass: 30.7200 Msps on every port, 64,000 occasions/s, SDRAM 65.54 MB/s written and 196.61 MB/s read, 9,600 frames/s, no drop, worst report latency 486.5 µs (UEs 72 to 103) and 407.5 µs (UEs 0 to 71), scheduler done 884.6 µs into the slot |

What is not met or not run is in the known issues below, among them the
resets at the worst acquisition slots other than slot 49 and the bank-free
bit after a reset at the pins. `mid_track_104`, the track reset at slot 49,
passed on its own after the release run (commit 674aed1). Later commits change
CI's order and the documents only.

The hand-off set covers 104 UEs: the pins and banks are unchanged, the
register map (doc/spec/registers.rst) and the interface document give the
new registers, refusal rule and flag, the clock and reset plan lists the
`host_irq_n` crossing, and the memory map holds 104 history rows.

## Release 1.0

Release 1.0 is commit f14ab3d. Every release check ran on it from a clean
clone with an empty build folder and an empty HOME (`make results`, record
in runs/2026-12-21-release-1.0-run2). A first run on commit a3fcfcd
(runs/2026-12-21-release-1.0) missed the hold allowance on the committed
seed and the netlist smoke test; the commits between the two fix both.

| Release check | Result on f14ab3d |
|---|---|
| CI | pass, `302 passed, 0 failed` in the release clone |
| Murphi models | pass, 165 s and 46 s, both planted variants caught |
| Accuracy, fixed RMS within 1.2 × float at four SNR points, with the precision limits | pass on both schedules and through the port words with tone calibration; both planted copies fail |
| Out of context, a third above each clock | pass, all 13 entries on three seeds |
| Place and route, committed seed 4 and one other pass every check, four seeds reported | pass: seeds 4, 1 and 2 meet every clock and pass the hold, crossing, power-up, LVDS and pack checks (dsp 126.69, 127.37 and 131.77 MHz against 122.88); seed 3 misses dsp at 119.62 MHz |
| Every port has its pin and I/O standard | pass (`check_pins.py` in CI, with the LVDS capture delays and the SDRAM and SPI I/O-cell registers) |
| Every clock crossing listed, synchronized and bounded in the routed delays | pass on all four seeds: 1,566 paths in 34 pairs, least margin 1.26 ns |
| External interfaces budgeted, assumed figures marked | doc/timing_budgets.rst, every margin positive; LVDS 0.410 ns setup and 0.418 ns hold on every port of every seed |
| Line coverage of at least 90 % | pass, 91.9 % (95.6 % without the ROM tables) over the 18 passing cases of 20 |
| Pin-level cases | 18 of 20 pass; `mid_mem` and `mid_port` fail as listed misses on this commit and pass after their case fixes (commit eeb5640) |
| Netlist smoke test | pass, `short_schedule` on the synthesized netlist, 32 of 32 records equal to the model |
| Four-state run (Icarus) | pass, no unknown control output after reset |
| Bitstream packs | pass on every seed |
| Full-length rates (`make rates`) | pass: 30.7200 Msps on every port, 64,000 occasions/s, SDRAM 65.54 MB/s written and 196.61 MB/s read, 9,600 frames/s, no drop, worst report latency 486.5 µs |

Later commits fix the two pin-level cases (testbench and model only) and
change two RTL paths for dsp margin
(commit d15632a, the comb stage's +j bit and the port reader's output
fault term). Those RTL changes are not in release 1.0; their place and
route is runs/2026-12-21-pnr-full-9.

The hand-off set:

| Document | Contents |
|---|---|
| doc/pins_and_banks.rst, constraints/pins.csv | pin and bank plan, frozen pinout, the LPF generated from it |
| doc/clocks_and_resets.rst, constraints/crossings.csv | clock and reset plan, crossing list with routed bounds, hold and power-up checks |
| doc/floorplan.rst, constraints/floorplan.csv | floorplan regions |
| doc/interface.rst | what is seen at the ports and registers, resets in mid-traffic |
| doc/timing_budgets.rst, doc/spec/front.rst "Receive timing" | external timing budgets |
| doc/specification.rst and doc/spec/ | the specification hub and unit chapters |
| doc/design_review.rst | review table |

## Status

Figures below come from the runs recorded in `runs/` and from the commits
named there.

| Item | State | Where it comes from |
|---|---|---|
| CI | `509 passed, 0 failed` from `.ci/run` on a clean clone of commit ea8643c with an empty HOME, 1,011 s on an idle machine | `.ci/run`, runs/2026-12-23-pnr-fraction |
| Release 2.0 | commit c292c9e, 104 UEs, every release check met (see above) | runs/2026-12-21-release-2.0 |
| Release 1.0 | commit f14ab3d, 96 UEs, every release check met | runs/2026-12-21-release-1.0-run2 |
| Accuracy | pass on both schedules, precision limits derived in doc/spec/model.rst | runs/accuracy.md |
| Loop and latency at the pins | `worst_loop_104` with the UDP checksum on the RTL of 5954fda: 3,896 records equal to the model, worst latency 486.8 µs, scheduler done 884.6 µs into the slot (486.5 µs in release 2.0) | runs/2026-12-23-pnr-fraction |
| Acquisition after a clear | worst 15 slots (7.5 ms) over every clear slot in the model; at the pins 15.00 slots for UEs 74 and 77 after a track reset at slot 49 (`mid_track_104`) | doc/spec/tracking.rst, doc/spec/verification.rst |
| Calibration end to end | residuals at most 0.49 LSB offset, 0.036 % gain and 0.0027 sample delay per chain against limits of 1 LSB, 1 % and 0.01 sample; alignment unchanged after a dsp reset, a PLL A relock and a port rejoin | doc/spec/verification.rst, "Calibration end to end" |
| Resets in mid-traffic | dsp, track, mem, port, PLL A and PLL B cases pass on the 104-UE image | runs/2026-12-21-release-2.0 |

## Known issues

1. **Timing margin.** In the release 2.0 run all four seeds meet every
   clock with 10 % or more on dsp (135.3 to 136.4 MHz against 122.88). The
   2.1 RTL of commit 5954fda (runs/2026-12-23-pnr-fraction) meets every
   clock on seeds 1, 2 and 4, with 6.4 % (seed 1) to 13.8 % on dsp and 9.0 %
   or more on track. Seed 3 misses mem_clk at 123.17 MHz against 125 on the
   gray-to-binary chain of the history read-data FIFO's write side (nine
   LUT levels, 6.10 ns of its 8.12 ns in routing), whose RTL did not change.
   The two routings before it missed other clocks on one seed each (dsp on
   seed 4 in runs/2026-12-23-pnr-repairs, track on seed 3 in
   runs/2026-12-23-pnr-timeline), so the margins stay seed-dependent. The
   committed seed is 1. Place and route takes 27 to 51 minutes a seed.
2. **Floorplan and the placer.** The regions of constraints/floorplan.csv
   are applied by a pre-place script because nextpnr's LPF has no region
   constraint. The static placer leaves a few LUTs one or two columns
   outside their region (17 to 20 per seed in runs/2026-12-23-pnr-fraction),
   and its refining annealer searches without end for a cell whose region
   has no site of its type near it, which is why block RAMs are left free.
   nextpnr 0.11 times a multiplier's registers on CLK0 even when it has
   moved them to another clock line of a shared DSP block; the multiplier
   bands avoid that sharing rather than fix the timing model.
3. **Hold and clock skew.** nextpnr gives every arc of a global clock zero
   delay. `check_hold.py` therefore requires every hold slack to exceed a
   skew allowance of 0.300 ns between tiles and 0.050 ns between a launch
   and a capture in one logic tile. Both are assumed (the first cited as the
   family data sheet's primary clock skew and not checked against it), not
   derived from device data: the Trellis timing database has no figure for
   the clock tree. Seeds 3 and 4 of the 104-UE run pass only under the tile
   rule (0.263 ns on a LUT RAM's own write-address register). The
   write-through of the LUT RAM cells has no SDF arc and is not checked, and
   only one corner is checked.
4. **Release checks.** The coverage build runs each case with line
   counters, and a case's pass there is counted as its release run. The
   netlist smoke test reads the pad enables through a copy of yosys's pad
   model without its floating-enable test, which Verilator rejects as a
   top-level tristate; every pad enable of the netlist is driven. The DP16KD
   model of the netlist smoke test follows yosys's memory library
   description and the memory guide's section names; it was not checked
   against hardware or a vendor model.
5. **Pin-level cases.** The boundary of a mid-traffic case is still set by
   hand, and `check_boundaries.py` now holds it against the run's trace
   (`mid_port` has no boundary and is not checked); only a boundary moved
   one occasion late was planted. A stopped port clock is placed by the model's fill rule about 17 samples
   after the run loses the port, because the reader clears its FIFO when it
   declares the fault; only `mid_port`, whose stop falls in a sounding
   window, places it from the run. The drop cases cause their drops by
   holding the descriptor handshake between the window buffer and the
   scheduler in the testbench (a force on two internal nets);
   `dropped_mid_hold` opens a hold for a few descriptors so that a later
   occasion of the hold is kept after a drop, and its planted RTL copy is
   described in the verification chapter but not committed. The bank cases
   (`bank_free_resets`, `late_rewrite`) do not drive a table write racing
   the reset itself, a PLL A relock with a bank held, a reset with a rewrite
   pending or a late rewrite of bank 1. The track resets at the four worst
   clear slots (49, 51, 53, 55) meet the 15-slot bound exactly at the pins;
   a dsp reset cannot put its clear on a worst slot, because the restarted
   timeline always clears at the first slot of a frame (slot 20 after a
   reset in slots 49 to 55, 10 slots at most), so its cases check that
   bound and plant 9 slots. Several long cases need more than the runner's
   default wall-clock limit on a loaded machine (`TOP_LIMIT`). The SPI
   frame length keeps the pins from the first ctrl cycle after a ctrl reset
   (verification chapter, reset table). The `edge_fraction` cases put the
   stale UE's path just inside tap 30 or tap 0, because with the comb
   kernel a path beyond the window gives g ≤ 0 and no fraction at all.
   Their expansion fails if the quotient falls below one tap.
6. **R2 cadence.** The review asks for the tables to be rewritten every slot.
   The bank-free rule allows a rewrite every third slot at most, which is
   what `r2_bank_rewrites` does. Because the UE grouping also has a period of
   three slots, its window-start moves always hit the same group, and the only
   planted variant applies a bank one slot early.
7. **Unit testbenches share their author with the RTL**, except the scheduler
   with estimator and aligners (`tests/unit/track_spec`), the history store
   (`tests/unit/mem_spec`), the capture-trim stepper and checker
   (`tests/unit/trim`) and the first-cycle reset tests
   (`tests/unit/reset_edges`), which were written from the chapters alone.
   The tracking testbench's `write_wait` and `mid_pass` cases run against
   its own history-store stand-in, and no record names a hang that `mid_mem`
   found, so `mid_pass` tests what the chapters specify for a reset in the
   middle of a rebuild.
8. **Resource budgets.** Out of context on commit ae800d6 the estimator and
   scheduler use 5,974 LUTs against 4,500 (runs/2026-12-21-pnr-104-2). On
   commit c03dfb1 the chain correction uses 2,631 LUTs against 2,000, ctrl
   with the capture trim 4,571 LUTs and 3 EBR against 1,500 and 2, and each
   LVDS port 906 LUTs against 400 (doc/specification.rst).
9. **Loop time.** The scheduler runs one occasion at a time. In the 96-UE
   `worst_loop`, where every UE rebuilds on every occasion, the scheduler
   ends a slot's loop at 884 µs after the slot starts, and the plan's 835 µs
   is missed by 49 µs, with 29 µs of margin to the next slot's first
   descriptor. Both aligners at once would end the slot near 695 µs, limited
   by the SDRAM (doc/spec/tracking.rst); it is not built.
10. **Accuracy limits.** The window-difference limit of `make accuracy` was
    set after a truncated copy had passed a first version of it; the record
    says so (runs/accuracy.md). The truncated copy fails only at −20 dB.
11. **Doppler acquisition and withdrawal.** A UE acquires only from a pair at
    most 1.607 ms apart, so after a clear a slow UE of the 104-UE schedule
    reports warm-up with Doppler 0 for up to 15 slots (7.5 ms). The
    withdrawal rule (tracking chapter) also withdraws about 2 % of correct
    acquisitions at −20 dB, and a UE whose cell moves in a bank rewrite can
    be withdrawn and acquire a wrong Doppler once (UE 33 of
    `r2_bank_rewrites`, 857.6 Hz for one report). An alias on a 3-slot
    period is withdrawn only when its noise reads above 40 Hz, and a path
    beyond ±333 Hz is acquired and withdrawn again every few occasions.
12. **Multiplier cells in simulation.** `mult_registered` instantiates
    MULT18X18D with its registers under `SYNTHESIS`; RTL simulation uses a
    behavioural branch, checked against the cell only through the netlist
    smoke test and models written here.
13. **Assumed external figures.** The LVDS clock insertion delay
    (0.8 to 1.6 ns), the DELAYG tap (20 to 30 ps), the transceiver and board
    skews, the SDRAM part (256 Mbit, 32 bits, CL 3, tRCD and tRP 18 ns) and the
    RGMII and clause 22 figures of doc/timing_budgets.rst are assumed or typed
    from memory and marked there; none was checked against a data sheet or
    the standard. The budgets use one corner. The pin-level testbench keeps
    the SDRAM board delays of the budget before the I/O-cell registers
    (3.95 ns out, 0.7 ns back), and the simulation has no clock insertion, so
    the LVDS sample sits 1.35 ns early in each bit there. The packer's
    centred (39 taps) and zero-hold (59 taps) delay values come from its
    source with no stated basis; the budget gives the margins at both beside
    the 54 taps built.
14. **Tone correlator.** To stay within 10 multipliers it correlates chains 0
    and 1 on even samples and 2 and 3 on odd ones, so the tone must sit on the
    15 kHz grid; off the grid a 0.012-sample timing bias appears between the
    pairs. The calibration case runs the tone on the grid only.
15. **Table writes at the edges.** A table write is judged on what ctrl sees
    of the timeline and the bank-free bits, which lag dsp by two or three
    ctrl cycles (register chapter). A refusal in the same cycle as a clear of
    TABLE_ERRORS cannot be made over SPI and is not tested, and the
    saturation test presets the count through the hierarchy. The tables
    start at zero by their initial value, which was not checked on hardware.
16. **Murphi abstractions.** The history model runs one reset per run, makes
    the crossing clear atomic and does not check the second aligner's data;
    the pipeline model cuts passes to 5 words.
17. **Case timing.** The model's cases assume the superframe phase is loaded
    in the first frame; the testbench starts one frame earlier to match
    `timeline.v`, and the old `dsp_restarts` case cannot run. The
    `calibration` case cannot be expanded by `model.gen_cases --expand` on
    its own, and `worst_loop` runs only through `scripts/rates.sh`.
18. **Crossing paths the check cannot see.** nextpnr writes no arc through a
    dual-clock RAM, so those crossings rest on their protocol, and the data
    inputs of the LVDS and RGMII input DDR cells have no timing check (they
    belong to the interface budgets). The check ignores clock insertion delay
    and relies on yosys keeping `src` attributes. The SPI synchronizers' second
    stage is a plain `async_reg` flip-flop behind the I/O-cell first stage,
    not a `cdc_sync`, because a full `cdc_sync` would take the SCK low time
    over its 70 ns limit.
19. **Power-up state.** The check assumes that a slice flip-flop leaves
    configuration at its REGSET value with the global set/reset unused; this
    was not measured. Removing only the initial statement of `reset_sync`
    does not fail the check, because the asynchronous set alone gives
    REGSET SET.
20. **`host_irq_n` while mem_clk stops.** The pin leaves a mem_clk register,
    so during a PLL B loss it holds its last level.
21. **yosys warns** that entry 0 of the scheduler's `entry_start` and
    `entry_time` arrays has no driver. Entry 0 is never selected (the new
    occasion's own fields are used instead), so RTL and netlist agree, but the
    warning stands.
22. **Planted faults 5 and 8 are equivalent mutants** and stay listed in
    tests/mutations_equivalent.csv with the reasoning. Only rows in
    `constraints/` count as constraints or flow settings; no row plants a
    fault in `scripts/flow.env`.
23. **Wall-clock limits that remain.** Unit simulations end on simulated
    cycles, but the Murphi models' five-minute limit, each planted fault's
    900 s check limit and the CI runner's limits are wall-clock time, so
    `results.sh` runs the models alone. Python steps inside the unit runners
    have no limit of their own besides the runner's 1,800 s backstop.
24. **Routing congestion.** The densest 8 × 8 blocks (1.9 to 2.5 times the
    mean wire use) lie at columns 48 to 87, rows 24 to 71 and hold mostly
    ctrl cells, chiefly the dsp configuration copy of 551 bits that feeds
    both halves and is placed between them (runs/2026-12-21-pnr-104-first).
    Routing finished in at most 1,030 s on every seed of the 104-UE run. On
    the release 2.1 tree, whose ctrl holds the trim registers, router1 takes
    1,978 to 3,782 s (runs/2026-12-21-pnr-2.1-first), still within the
    7,200 s limit, so the floorplan is unchanged. In
    runs/2026-12-23-pnr-fraction router1 took 1,178 to 2,588 s and the
    densest blocks (up to 2.18 times the mean) still hold mostly ctrl
    cells. Holding ctrl to the
    top region's area routed more slowly in a trial
    (runs/2026-12-21-pnr-full-9). Router2 stalled on the 96-UE design.
25. **CI time.** CI runs twenty pin-level cases. From a clean clone of
    commit ea8643c with an empty HOME on an otherwise idle machine it passed
    (`509 passed, 0 failed`) in 1,011 s, within the twenty minutes it aims
    at; the two `edge_fraction` cases took 709 and 753 s there. Beside the
    release runs it takes longer (2,520 s for commit da94bd3 beside the
    release checks), and each case is held to 2,400 s of wall time, so a
    loaded machine can still stop a case on its limit.
26. **Capture trim.** The behaviour of the `DELAYF` (tap step, sense of
    `DIRECTION`, `CFLAG`) and the transceivers' test pattern are assumed and
    marked so; the data sheet's receive and tap figures could not be read,
    so every figure of the LVDS budget but the routed ones stays assumed. A
    count with k above 24, a count across a stopped port clock and a
    `CFLAG` that disagrees with a count at 127 are not simulated. The trim
    registers and steppers make ctrl the densest routing area (item 24).
27. **Long mem resets at the pins.** Track retires every occasion it takes
    while the history link is in reset, and the first occasion it takes
    after that starts from the cleared state. That occasion can have a window
    that ended shortly before the release, so the boundary of a mid-traffic
    case with a long mem reset is the first descriptor taken after the link
    reset, which `check_boundaries.py` reads from the trace (drain lines).
    `mid_mem_held` holds a mem reset for several slots with the window
    buffer draining; no case holds track stalled while a mem reset fills
    the buffer.
28. **Limits of the interface repairs.** A mem reset after the PHY has
    taken an MDIO command's start bits cannot stop the command at the PHY,
    so the master finishes the frame as sent after the reset: an aborted
    write reaches the PHY whole or not at all, never torn (memory chapter,
    MDIO master), and `mdio_abort_resync` accepts both. `ctrl_spi` drops
    its frame on a loss of PLL A lock; a pause of the reference too short
    to drop the lock is not seen. A port more than about 18 samples ahead
    of the starting port after the offsets is kept out like a late one, and
    a PORT_OFFSET applied to a running timeline still moves every release
    point. The occasions that track retires during a history link reset
    give no record and no history-late cause. The clause 22 PHY model takes
    a reset shorter than 1 ms as leaving its frame state (an assumed
    figure), and Verilator does not show two drivers on `mdio`.
29. **External timing budgets.** `scripts/io_budget.py` finds every path
    from the port names of the routed netlist, but the MDC divider, the MDIO
    sample lead, the CAS latency, the capture cycle and the ctrl_clk period
    are constants of the script, not read from the RTL, and its test that a
    netlist belongs to its SDF rests on a bound (10 ps a tile) taken from
    the four seeds of this design. The SDRAM read capture stays at 2.4 ns
    after `mem_clk`, which leaves 0.439 ns of setup on seed 1 of
    runs/2026-12-23-pnr-fraction against 1.276 ns or more of hold. 2.8 ns
    would balance the two over the four seeds (0.839 and 0.876 ns) but was
    not built. The SPI SCK low time keeps 2.080 ns against its 70 ns limit,
    and MISO's clock-to-out moves by 1.72 ns between seeds.
