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
named there; the CI figures from the last CI run before this README was
written (commit given in the list).

| Item | State | Where it comes from |
|---|---|---|
| Lint of every unit and the top level, Verilator `-Wall` | clean | `make test`, scripts/lint.sh |
| Unit testbenches, bit-exact against the model | pass: front, FFT, comb, aligner, tracking, memory, ctrl, model, pins, crossings | `make test` |
| Pin-level testbench, short schedule, 32 reports against the bit-exact model | pass | `tests/top/run.sh`, in CI |
| Pin-level testbench, full 96-UE schedule (696 reports), moving UEs, lost port, port offset | pass, with the port offsets moved 24 samples (run before the window fix, not repeated) | doc/spec/verification.rst |
| Synthesis and packing for LFE5U-85F CABGA756 | pass | `make test` |
| Accuracy, fixed RMS delay error within 1.2 × float at the four SNR points | pass on both schedules | runs/accuracy.md |
| Murphi models, under five minutes each | pass (history ordering 184 s, accumulator pipeline 38 s) | runs/2026-12-20-murphi.md |
| Out-of-context timing, a third above each clock | met on every seed except history_store (0.5 MHz short on two seeds) | runs/2026-12-20-ooc |
| Whole-design place and route | first run failed dsp (116.0 MHz) and track (80.8 MHz); see the latest run record | runs/2026-12-20-pnr-full-1 |

## Known issues

1. **Whole-design timing.** The first place and route missed dsp (116.0 of
   122.88 MHz) and track (80.8 of 92.16 MHz); the causes and fixes are in
   runs/2026-12-20-pnr-full-1. The four-seed run on the fixed design is
   recorded in the latest run folder.
2. **Release checks not built.** Coverage of the RTL by the testbench (90 %
   line target), the smoke test on the synthesized netlist, the four-state
   Icarus run after reset and the full-length Verilator rate runs have no
   script yet. `make release` covers place and route, the crossing check and
   the bitstream pack only.
3. **Reset and relock tests at the top level.** R1 (dsp reset and PLL A relock
   at each frame phase), R4 (track and mem resets mid-burst), R13 (first report
   after each single-domain reset), R14 (PLL A relock), M1 (mem reset between
   a window's data and its write command), an access in the first cycle after
   each reset, and R2 (schedule and window starts rewritten every slot under
   full load) are not in the pin-level testbench yet. The unit testbenches
   cover parts of them (see doc/design_review.rst).
4. **Unit testbenches share their author with the RTL.** Each unit's testbench
   was written alongside its RTL and model; only the pin-level testbench was
   written separately, from the documents.
5. **Resource budgets.** The chain correction uses about 2,650 LUTs against
   2,000, the estimator and scheduler 5,885 against 4,500, and ctrl 3 EBR
   against 2 (runs/2026-12-20-ooc).
6. **Loop time.** The scheduler runs one occasion at a time, so the worst slot
   of 32 rebuilds ends near 925 µs against the plan's 835 µs, still before the
   next slot's first window at 965 µs (doc/spec/tracking.rst).
7. **Accuracy check is weak.** The 1.2 ratio is dominated by the estimator's
   own interpolation bias, which both chains share; a copy that truncated every
   window tap to 512 LSB still passed. `make accuracy` also prints the RMS of
   the difference between the chains, which is the better measure, but it has
   no limit.
8. **Doppler before acquisition on the 104-UE schedule.** A UE acquires only
   from a pair at most 1.607 ms apart; until then it is reported in warm-up
   with Doppler 0, which the host must tell apart from three missed
   occasions in a row by remembering the acquiring report.
9. **Planted multiplier branches.** `fft_mult` and `comb_mult` instantiate
   MULT18X18D with its registers under `SYNTHESIS`; simulation uses a
   behavioural branch, checked only against a model of the cell written here,
   and no netlist simulation was run.
10. **Assumed external figures.** The SDRAM part (256 Mbit, 32 bits, CL 3,
    tRCD and tRP 18 ns) and the I/O delays of the SDRAM and RGMII budgets are
    assumed; the read-capture margins are 0.7 and 0.8 ns on those figures. The
    pin-level testbench runs only the nominal board delay.
11. **Tone correlator.** To stay within 10 multipliers it correlates chains 0
    and 1 on even samples and 2 and 3 on odd ones, so the tone must sit on the
    15 kHz grid; off the grid a 0.012-sample timing bias appears between the
    pairs. No calibration loop was run in RTL with a noisy tone.
12. **Tables are write-only.** The host cannot read back the schedule, UE and
    root tables, and a write to a bank in use is not blocked (the host must
    wait for the bank-free bit).
13. **Murphi abstractions.** The history model runs one reset per run, makes
    the crossing clear atomic and does not check the second aligner's data;
    the pipeline model cuts passes to 5 words.
14. **Case generator timing.** The model's cases assume the superframe phase
    is loaded in the first frame; the testbench starts one frame earlier to
    match `timeline.v`, and the `dsp_restarts` case cannot run yet.
15. **UDP checksum** is sent as zero.
16. **Crossing check sees one path per clock pair.** nextpnr reports only the
    worst path of each pair, so a shorter unlisted path behind it is not seen.
