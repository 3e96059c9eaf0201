# Routing of the registered timeline start

Commit 7cca20b (the RTL repairs of runs/2026-12-23-pnr-repairs with the
timeline's start requests, start positions and last-sample compares
registered) was cloned into an empty folder with an empty `build/` and
`scripts/release.sh` ran there with an empty HOME from 08:09 on 2026-12-23,
beside CI and four pin-level cases (load 12 to 29). Synthesis gave 27,024
LUT4 (27,040 before) in 258 s, packed, and the pin check passed (106 ports,
138 balls).

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| dsp_clk | 122.88 | 126.17 | 126.87 | 137.55 | 123.78 |
| track_clk | 92.16 | 104.94 | 110.56 | **91.17** | 107.28 |
| mem_clk | 125.00 | 135.92 | 144.78 | 155.21 | 144.05 |
| ctrl_clk | 61.44 | 103.22 | 103.07 | 96.10 | 103.65 |
| lvds_clk[0..3], worst | 122.88 | 139.37 | 134.23 | 146.05 | 140.10 |
| hold, worst slack (ns) | | 0.358 | 0.317 | 0.358 | 0.317 |
| crossing paths (2,203 in 38 pairs), least margin (ns) | | 1.38 | 1.51 | 1.88 | 1.16 |
| power-up (133 flip-flops, 16 synchronizers), LVDS budget, ecppack | | pass | pass | pass | pass |
| router1 (s) | | 1,134 | 1,223 | 1,057 | 1,266 |
| nextpnr (s) | | 1,710 | 1,865 | 1,692 | 1,907 |

    PASS synth: receiver_top with 104 UEs, 27024 LUT4, 258 s
    PASS release: committed seed 1 and seed(s) 2 4 pass every check

The committed seed stayed 1, as committed before the run. No dsp path ends
at the timeline on any seed now. Seed 3 misses track_clk by 1.1 % on a
scheduler path whose RTL did not change: `scheduler.aligner` to a LUT of
`sum_seen` placed 55 rows away among the aligners and back to
`write_step` (10.97 ns, 9.21 ns of it routing). The least dsp margins are
0.7 % (seed 4) and 2.7 % (seed 1), on paths that the last run did not show
as worst: the window-start compare of the correction of half 0 to
`window_open`, whose `at_start` net leaves its block for 30 rows and
returns (seeds 2 and 4), and an FFT stage's valid to its block-RAM read
address (seed 1):

    routing  1.93  5.67 Net halves[0].correction.at_start (46,78) -> (44,42)
    routing  1.76  7.61 Net halves[0].correction.at_start_LUT4_D_Z[2] (44,42) -> (44,76)
    setup    0.00  8.08 Source halves[0].correction.window_open_TRELLIS_FF_Q.CE

The LVDS budget is unchanged at the 54 taps built (0.410 ns setup, 0.418 ns
hold). The densest routing blocks still hold ctrl:

    congestion:  64-71    32-39      8781    2.15  ctrl 574, ports 150, other 2
    congestion:  56-63    24-31      8852    2.15  ctrl 717, ports 33, other 21    (seed 4)

![placement of seed 1](placement_seed1.png)

## External interface budgets

`scripts/io_budget.py` (commit 44d0c17) came after this run started, so
`pnr.sh` of 7cca20b did not call it; it ran afterwards on the routed files
of each seed with the scripts of commit 623dc8a and printed `PASS io
budget` on all four. Seed 1:

    SDRAM  capture setup, sdram_dq[2]  0.777  0.000  0.777  met
    SDRAM  capture hold, sdram_dq[31]  1.760  0.231  1.529  met
    MDIO  PHY output hold, read  22.648  0.000  22.648  met
    SPI  SCK low time  67.313  70.000  2.687  met
    RGMII transmit  TskewR at the PHY, latest clock  2.354  2.600  0.246  met
    Slow pins  board_reset_n in  11.219  16.000  4.781  met
    PASS io budget

The least margin of each interface over the four seeds: RGMII 0.246 ns
(every seed, cell figures only), SDRAM capture setup 0.402 ns (seed 4,
`sdram_dq[9]`), MDIO 22.19 ns (seed 2), SPI SCK low time 2.687 ns (seed 1),
slow pins 3.089 ns (seed 4, `board_reset_n` to its farthest flip-flop).

## Full-rate run, accuracy and out of context

`scripts/rates.sh worst_loop_104` and then `scripts/accuracy.sh` ran in a
clean clone of commit 623dc8a (RTL of 7cca20b) with an empty HOME from 08:48,
beside the release checks (load 9 to 18):

    RATE latency_worst_us 486.838 (UE 95 slot 44 symbol 13)
    RATE loop_end_worst_us 986.830 (slot 74 of 122 full slots)
    RATE scheduler_end_worst_us 884.625
    RATE dropped alloc=0 unreported=0 scheduler=0 report=0 stale_reads=0 cut_writes=0 stale_commands=0
    compare_reports: 3896 expected, 3926 received in 559 frames, 0 problems
    PASS rates_worst_loop_104
    rates exit 0 after 3125 s

Every rate is on target (30.72 Msps a port, 64,000 occasions and records a
second, 65.54 MB/s written and 196.61 MB/s read on the SDRAM). The
timeline now starts one dsp cycle later, and the worst latency and loop
end moved by 16 ns against the previous RTL. `scripts/accuracy.sh` passed
on both schedules and through the port words, and its truncated and late
copies failed at 2 and 8 points, as they must (80 s).

`scripts/ooc.sh` ran in the same clone from 08:48 and passed every unit on
its three seeds in 347 s. The timeline reached 227.3 to 239.2 MHz against 163 MHz; the units whose RTL did not
change gave the figures of runs/2026-12-23-pnr-repairs again:

    PASS ooc_timeline: worst clock per seed 237.0 / 227.3 / 239.2 MHz against 163 MHz; TRELLIS_COMB 517, TRELLIS_FF 241, DP16KD 0, MULT18X18D 0
    PASS ooc_scheduler: worst clock per seed 166.8 / 176.5 / 170.9 MHz against 123 MHz; TRELLIS_COMB 2676, TRELLIS_FF 1623, DP16KD 4, MULT18X18D 0
    PASS ooc_chain_correction: worst clock per seed 176.9 / 183.0 / 180.8 MHz against 163 MHz; TRELLIS_COMB 2631, TRELLIS_FF 3013, DP16KD 2, MULT18X18D 10

## Release checks

`scripts/release_checks.sh` ran in a clean clone of commit 623dc8a (RTL of
7cca20b, with the mid_dsp_104 boundaries at the cut occasion) with an empty
HOME and `COVERAGE_JOBS=9` from 08:48 to 10:26, beside the full-rate run and
ooc:

    PASS coverage_all: line coverage 95.1% (96.5% without the ROM tables) over 50 cases, 5902 s wall
    PASS dp16kd_model: checks=157135 errors=0 in each simulator, unmodelled settings stop the run, 15 s wall
    PASS netlist_short_schedule (1327 s simulated run), 3276 s wall
    PASS four_state: no unknown output after reset (18 s run), 18 s wall
    PASS planted_cases: 12 planted variants caught, 2630 s wall
    PASS release_case_mid_dsp_104_49
    PASS plant_bound_coverage_mid_dsp_104_49: a 9-slot bound fails on 1 acquisition
    exit 0 after 5908 s

Every one of the 50 pin-level cases passed on the coverage build, the four
dsp cases at the worst clear slots among them, and `plant_bound.py` caught
its planted bound on all eight worst-clear cases. `timeline.v` has 86 of 92
lines covered. The netlist smoke test received 32 of 32 records equal to
the model and notes 33 DP16KD cells that read a word at the edge that wrote
it; the four-state run saw no unknown control output after 2.319 µs. Not
rerun on this RTL: `make model` (the Murphi models, whose inputs did not
change).

## CI

`.ci/run` of commit 7cca20b in a clean clone with an empty HOME, beside the
routing (load 12 to 29), ended after 1,641 s with `491 passed, 2 failed`:
the planted-fault table's front row named a line of the old timeline. With
the row redrawn (commit b0abdd2), `.ci/run` of commit 4b395e4 in a clean
clone with an empty HOME on an otherwise idle machine (load below 0.2 at the
start) passed:

    0 of the failures are listed known misses, 0 are not
    505 passed, 0 failed
    exit 0 after 839 s
