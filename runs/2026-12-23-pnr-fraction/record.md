# Routing of the whole-quotient estimator

The estimator kept only the low 16 bits of the interpolation quotient, so a
peak on tap 1 or 30 whose outer neighbour is larger lost whole taps of its
fraction and the record disagreed with the bit-exact model. Commit 5954fda
keeps 24 bits of the quotient with its sign and adds them to the measurement
modulo 2^24, as the model does. The unit case `edge_fraction` and the
pin-level cases `edge_fraction_104` (UE 74, window start 23 taps early) and
`edge_fraction_96` (UE 66, window start 8 taps late) reach that edge. On the
RTL before 5954fda they fail:

    FAIL standin_edge_fraction: record 0 delay/doppler is 2a570000, model 2c570000
    report 2 (UE 74 superframe 0 slot 0 symbol 13): delay 3164 (model 3676)
    report 2 (UE 66 superframe 0 slot 2 symbol 10): delay 5645 (model 5133)

and they pass on 5954fda. The change needs a new layout, so the whole image
was placed and routed again; no ECO of the earlier layout was made.

## Place and route

Commit 5954fda was cloned into an empty folder with an empty `build/` and
`scripts/release.sh` ran there with an empty HOME from 19:10 on 2026-12-23,
beside the full-rate run and `make ooc` (load 5 to 7). Synthesis gave
27,063 LUT4 (27,024 before) in 155 s, packed, and the pin check passed
(106 ports, 138 balls).

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| dsp_clk | 122.88 | 130.77 | 139.84 | 128.02 | 138.83 |
| track_clk | 92.16 | 100.44 | 104.31 | 105.37 | 108.70 |
| mem_clk | 125.00 | 149.54 | 151.01 | **123.17** | 150.11 |
| ctrl_clk | 61.44 | 107.04 | 98.83 | 100.05 | 99.54 |
| lvds_clk[0..3], worst | 122.88 | 146.24 | 154.73 | 148.24 | 138.31 |
| hold, worst slack (ns) | | 0.359 | 0.317 | 0.317 | 0.263 (tile rule) |
| crossing paths (2,203 in 38 pairs), least margin (ns) | | 1.38 | 1.58 | 1.36 | 1.35 |
| power-up, LVDS budget, external budgets, ecppack | | pass | pass | pass | pass |
| router1 (s) | | 1,228 | 1,454 | 2,588 | 1,178 |
| nextpnr (s) | | 1,740 | 1,893 | 3,068 | 1,598 |

    PASS synth: receiver_top with 104 UEs, 27063 LUT4, 155 s
    PASS release: committed seed 1 and seed(s) 2 4 pass every check

The committed seed stays 1. Seed 3 misses mem_clk by 1.5 % on the
gray-to-binary conversion of the history read-data FIFO's write side, a
chain of nine LUTs spread over seven columns and ten rows, whose RTL did not
change:

    clk-to-q  0.40  0.40 Source history_store.read_data_fifo.rd_to_wr.stage2_TRELLIS_FF_Q_9.Q
    routing   0.84  5.01 Net history_store.read_data_fifo.rd_bin_at_wr_TRELLIS_FF_Q_4_DI[1] (37,21) -> (38,14)
    setup     0.00  8.12 Source history_store.read_data_fifo.rd_bin_at_wr_TRELLIS_FF_Q.DI
    2.02 ns logic, 6.10 ns routing

The least dsp margin is 6.4 % on seed 1, an FFT stage's valid to the next
stage's read enable, whose net runs 67 rows down the left edge and back
(0.75 ns logic, 6.89 ns routing). The least track margin is 9.0 %, also on
seed 1 (`scheduler.aligner` to `report_lost`). No seed's worst track path
is in the estimator (nextpnr reports one path a clock: the scheduler on
seeds 1 and 3, an aligner on seeds 2 and 4). The densest routing blocks
still hold ctrl:

    congestion:  56-63    24-31      8898    2.18  ctrl 710, other 59, ports 29, window buffer 2   (seed 1)
    congestion:  48-55    32-39      8464    2.06  ctrl 610, other 87, window buffer 22, estimator 2   (seed 2)

The static placer left 17 to 20 LUTs outside their regions per seed (on
seed 1: port fault and crossing logic, the correction's window-open
compare, the comb's late coefficient flag).

![placement of seed 1](placement_seed1.png)

## External interface budgets

`pnr.sh` ran `scripts/io_budget.py` on every seed and it printed `PASS io
budget` on all four. Seed 1:

    SDRAM  capture setup, sdram_dq[1]  0.439  0.000  0.439  met
    SDRAM  capture hold, sdram_dq[30]  1.605  0.231  1.374  met
    MDIO  PHY output hold, read  22.771  0.000  22.771  met
    SPI  SCK low time  67.920  70.000  2.080  met
    RGMII transmit  TskewR at the PHY, latest clock  2.354  2.600  0.246  met
    PASS io budget

The least margin of each interface over the four seeds: RGMII 0.246 ns
(every seed), SDRAM capture setup 0.439 ns (seed 1, `sdram_dq[1]`) and hold
1.276 ns (seeds 2 and 4), MDIO 22.616 ns (seed 4), SPI SCK low time 2.080 ns
(seed 1, MISO clock-to-out 8.755 ns, the largest of the four seeds), slow
pins 4.647 ns (seed 3, `board_reset_n`). The LVDS budget is unchanged at the
54 taps built (0.410 ns setup, 0.418 ns hold) on every seed. The memory
testbenches and the history reset-edge testbench now take seed 1's DQ input
range (1.647 to 3.725 ns) and pass.

## Full-rate run, accuracy and out of context

`scripts/rates.sh worst_loop_104` and then `scripts/accuracy.sh` ran in a
clean clone of commit 5954fda with an empty HOME from 19:11, beside the
routing:

    RATE latency_worst_us 486.838 (UE 95 slot 44 symbol 13)
    RATE loop_end_worst_us 986.830 (slot 74 of 122 full slots)
    RATE scheduler_end_worst_us 884.625
    RATE dropped alloc=0 unreported=0 scheduler=0 report=0 stale_reads=0 cut_writes=0 stale_commands=0
    compare_reports: 3896 expected, 3926 received in 559 frames, 0 problems
    PASS rates_worst_loop_104

Every rate is on target (30.72 Msps a port, 64,000 occasions and records a
second, 65.54 MB/s written and 196.61 MB/s read on the SDRAM), with the
figures of the previous RTL, since the estimator takes the same cycles.
`scripts/accuracy.sh` passed on both schedules and through the port words,
and its truncated and late copies failed at 2 and 8 points, as they must.

`scripts/ooc.sh` ran in the same clone from 19:11 and passed every unit on
its three seeds in 233 s:

    PASS ooc_estimator: worst clock per seed 133.0 / 133.6 / 135.0 MHz against 123 MHz; TRELLIS_COMB 3335, TRELLIS_FF 2011, DP16KD 2, MULT18X18D 2

The other units gave the figures of runs/2026-12-23-pnr-timeline again.

## Release checks

`scripts/release_checks.sh` ran in a clean clone of commit da94bd3 (RTL of
5954fda, with the edge_fraction cases) with an empty HOME and
`COVERAGE_JOBS=9` from 20:15 to 22:05, beside a CI run for 42 minutes:

    PASS coverage_all: line coverage 95.1% (96.5% without the ROM tables) over 52 cases, 6588 s wall
    PASS dp16kd_model: checks=157135 errors=0 in each simulator, unmodelled settings stop the run, 15 s wall
    PASS netlist_short_schedule (1442 s simulated run), 3905 s wall
    PASS four_state: no unknown output after reset (8 s run), 9 s wall
    PASS planted_cases: 12 planted variants caught, 3075 s wall
    PASS plant_bound_coverage_mid_dsp_104_49: a 9-slot bound fails on 1 acquisition
    release_checks exit 0

All 52 pin-level cases passed on the coverage build, `edge_fraction_104`
and `edge_fraction_96` among them, and `plant_bound.py` caught its planted
bound on all eight worst-clear cases. `estimator.v` has 245 of 248 lines
covered. The netlist smoke test received 32 of 32 records equal to the
model (`compare_reports: 32 expected, 32 received in 4 frames, 0
problems`) and notes 33 DP16KD cells that read a word at the edge that
wrote it. Not rerun on this RTL: `make model` (the Murphi models, whose
inputs did not change).

## CI

`.ci/run` of commit da94bd3 in a clean clone with an empty HOME, beside the
release checks (load 9 to 42), passed with `509 passed, 0 failed` in 2,520
s. `.ci/run` of commit ea8643c (documents and this record added) in a clean
clone with an empty HOME on an otherwise idle machine passed:

    PASS edge_fraction_104 (709 s simulated run)
    PASS edge_fraction_96 (753 s simulated run)
    0 of the failures are listed known misses, 0 are not
    509 passed, 0 failed

in 1,011 s, against 839 s for eighteen pin-level cases before. Later
commits change documents and this record only.
