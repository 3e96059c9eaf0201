# gmunden-srs uplink positioning receiver

This is the FPGA image of an eight-antenna uplink positioning receiver on the
LFE5U-85F (grade 8, CABGA756). Four dual-channel transceivers deliver samples
on source-synchronous LVDS ports. Each chain is corrected for gain, offset and
fractional delay, two 1,024-point FFTs and two comb de-spread 256-point IFFTs
turn every sounding symbol into 32-tap windows per UE and antenna, two
aligners accumulate each UE coherently over four occasions, and an estimator
re-accumulates from an SDR SDRAM history when an estimate moves. Delay,
Doppler and per-antenna phase leave as UDP reports on RGMII, and a host
reaches the registers over SPI. The first release tracks 96 UEs; the 104-UE
release is closed on the same pins.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of every unit (`port`, `dsp`, `track`, `mem`, `ctrl`), the crossing primitives (`common`) and `top/receiver_top.v` |
| `constraints/` | the frozen pin table `pins.csv`, the LPF generated from it, the clock domains and the crossing list with routed-delay bounds |
| `model/` | floating-point and bit-exact Python models, the case generator and the accuracy run |
| `murphi/` | the history-ordering and accumulator-pipeline models |
| `tests/` | unit testbenches (`unit/`), the pin-level testbench (`top/`), simulation models written here (`sim/`), test inputs written by the project (`cases/`) and the planted-fault table |
| `doc/` | specification hub and unit chapters (`spec/`), interface, pin and bank plan, clock and reset plan, review table |
| `scripts/` | CI, synthesis, place and route, crossing and pin checks |
| `runs/` | records of the runs that decided something |

## Build and test

The test command is

    make test

and `.ci/run` installs what it needs and calls it. It lints every unit with
Verilator, runs the unit testbenches and the pin-level testbench, synthesizes
the whole design with `synth_ecp5`, packs it for the device, checks every port
against the pin table, and plants the faults of `tests/mutations.csv` in
copies of the tree. It ends with a line `N passed, N failed`, and it fails on
any failure that `tests/known_failures.txt` does not list.

Other targets, run outside CI:

| Target | Does |
|---|---|
| `make accuracy` | fixed-point against floating-point RMS delay error at the specification's SNR points |
| `make model` | both Murphi models (needs `apt-get install rumur`) |
| `make ooc` | every unit out of context on three seeds |
| `make release` | place and route on four seeds, crossing check, bitstream pack |
| `make results` | all of the above from the committed files |

`build/` is where every stage writes. Make it a link to a folder outside the
checkout if you like; a stage is skipped only when the content of its inputs
is unchanged.

## Status

Figures below come from the runs recorded in `runs/` and from the commits
named there. `.ci/run` on a clean clone of commit d174815 with an empty HOME
printed `178 passed, 0 failed` after 12 minutes on a machine shared with four
place-and-route runs; the later commits change documents and run records
only.

| Item | State | Where it comes from |
|---|---|---|
| Lint of every unit and the top level, Verilator `-Wall` | clean | `make test`, scripts/lint.sh |
| Unit testbenches, bit-exact against the model | pass: front, FFT, comb, aligner, tracking, memory, ctrl, model, pins, crossings | `make test` |
| Pin-level testbench, short schedule, 32 reports against the bit-exact model | pass | `tests/top/run.sh`, in CI |
| Pin-level testbench, full 96-UE schedule (696 reports), moving UEs, lost port, port offset | pass, with the port offsets moved 24 samples (run before the window fix, not repeated) | doc/spec/verification.rst |
| Pin-level reset cases: dsp reset at each frame phase, track and mem resets | pass (`resets_phase0`, `dsp_reset_phase1`, `dsp_reset_phase2`, about 6 minutes each, outside CI) | `tests/top/run.sh <case>` |
| Release checks: coverage, netlist smoke test, four-state run | coverage 62.6 % (fail), netlist test blocked, four-state pass | runs/2026-12-20-release-checks |
| Synthesis and packing for LFE5U-85F CABGA756 | pass | `make test` |
| Accuracy, fixed RMS delay error within 1.2 × float at the four SNR points | pass on both schedules | runs/accuracy.md |
| Murphi models, under five minutes each | pass (history ordering 184 s, accumulator pipeline 38 s) | runs/2026-12-20-murphi.md |
| Out-of-context timing, a third above each clock | met on every seed except history_store (0.5 MHz short on two seeds) | runs/2026-12-20-ooc |
| Whole-design place and route | not met (dsp 106.9 MHz best, track met on one seed of two); see known issue 1 | runs/2026-12-20-pnr-full-1 to -4 |

## Known issues

1. **Whole-design timing is not met.** Four place-and-route runs are recorded
   (runs/2026-12-20-pnr-full-1 to -4). In the latest (commit 2768d51), two
   seeds routed: dsp reached 106.9 and 105.0 MHz against 122.88, limited by
   the timeline's release comparison reaching the far port readers, because
   the placer spreads the two halves across the die; track met on one seed
   (109.5 MHz) and missed on the other (87.5 against 92.16, a 10 ns route from
   the scheduler to an aligner slice); mem, ctrl and the port clocks met on
   both. The other two seeds were still routing when they were stopped, so
   the release bar (the committed seed and one of three others, all four
   reported) is not met either. The crossing check passes on every routed
   seed, and both routed seeds pack with ecppack. nextpnr 0.11 printed no hold
   analysis for this device, so hold is unchecked. The next steps are per-port
   copies of the timeline signals and region constraints for the halves and
   the track units.
2. **Release checks.** Line coverage of rtl/ by the pin-level testbench is
   62.6 % against the 90 % bar (89.6 % without the four ROM tables; MDIO,
   status reads and the calibration tone are not exercised). The smoke test on
   the synthesized netlist cannot run because no simulation model of DP16KD
   exists yet (yosys ships it as a black box). The four-state run passes.
   Full-length Verilator rate runs have no script. See
   runs/2026-12-20-release-checks.
3. **Reset tests at the pins.** dsp resets at all three frame phases and quiet
   track and mem resets pass (R1, S5, R13). Not built at the pins: resets
   during a history burst (R4) and between a window's data and its write
   command (M1); the mem unit test covers both for the history store. Also not
   built: the PLL A
   relock (R14), port resets, an SPI access in the first ctrl cycle after a
   reset (an SPI frame cannot start that early; the first read lands about
   2.1 µs after release and is checked), and R2 (schedule and window starts
   rewritten every slot under full load).
4. **A mem soft reset stops refresh** (review row D10). A soft reset lasts at
   least one SPI frame and the controller does not refresh while in reset, so
   a reset longer than the refresh slack breaks the SDRAM's refresh interval.
   History is invalid after a mem reset anyway; the pin-level case places its
   mem reset just after a refresh.
5. **Unit testbenches share their author with the RTL.** Each unit's testbench
   was written alongside its RTL and model; only the pin-level testbench and
   its reset cases were written separately, from the documents.
6. **Resource budgets.** The chain correction uses about 2,650 LUTs against
   2,000, the estimator and scheduler 5,885 against 4,500, and ctrl 3 EBR
   against 2 (runs/2026-12-20-ooc). history_store misses its out-of-context
   target (167 MHz) by 0.5 MHz on two of three seeds; its clock is 125 MHz.
7. **Loop time.** The scheduler runs one occasion at a time, so the worst slot
   of 32 rebuilds ends near 925 µs against the plan's 835 µs, still before the
   next slot's first window at 965 µs (doc/spec/tracking.rst).
8. **Accuracy check is weak.** The 1.2 ratio is dominated by the estimator's
   own interpolation bias, which both chains share; a copy that truncated every
   window tap to 512 LSB still passed. `make accuracy` also prints the RMS of
   the difference between the chains, the better measure, but it has no limit.
9. **Doppler before acquisition on the 104-UE schedule.** A UE acquires only
   from a pair at most 1.607 ms apart; until then it is reported in warm-up
   with Doppler 0, which the host must tell apart from three missed occasions
   in a row by remembering the acquiring report.
10. **Multiplier cells in simulation.** `mult_registered` instantiates
    MULT18X18D with its registers under `SYNTHESIS`; simulation uses a
    behavioural branch, checked only against models of the cell written here.
11. **Assumed external figures.** The SDRAM part (256 Mbit, 32 bits, CL 3,
    tRCD and tRP 18 ns) and the I/O delays of the SDRAM and RGMII budgets are
    assumed; the read-capture margins are 0.7 and 0.8 ns on those figures. The
    pin-level testbench runs only the nominal board delay.
12. **Tone correlator.** To stay within 10 multipliers it correlates chains 0
    and 1 on even samples and 2 and 3 on odd ones, so the tone must sit on the
    15 kHz grid; off the grid a 0.012-sample timing bias appears between the
    pairs. No calibration loop was run in RTL with a noisy tone.
13. **Tables are write-only.** The host cannot read back the schedule, UE and
    root tables, and a write to a bank in use is not blocked (the host must
    wait for the bank-free bit).
14. **Murphi abstractions.** The history model runs one reset per run, makes
    the crossing clear atomic and does not check the second aligner's data;
    the pipeline model cuts passes to 5 words.
15. **Case timing.** The model's cases assume the superframe phase is loaded
    in the first frame; the testbench starts one frame earlier to match
    `timeline.v`, and the old `dsp_restarts` case cannot run.
16. **UDP checksum** is sent as zero.
17. **Crossing check sees one path per clock pair.** nextpnr reports only the
    worst path of each pair, so a shorter unlisted path behind it is not seen.
18. **yosys warns** that entry 0 of the scheduler's `entry_start` and
    `entry_time` arrays has no driver. Entry 0 is never selected (the new
    occasion's own fields are used instead), so RTL and netlist agree, but the
    warning stands.
19. **Planted faults 5 and 8 are equivalent mutants** and stay listed in
    tests/mutations_equivalent.csv with the reasoning.
