# Release 1.0

The release commit is a3fcfcd. It was cloned into an empty folder
(/var/cache/gmunden-srs/release_1_0, with an empty `build/`) and
`scripts/results.sh` (`make results`) was run there with an empty HOME
(`env -i PATH=... HOME=...`), from 03:20 to about 06:00 on 2026-12-21, on a
machine with a load of 17 to 26. The script runs CI, the Murphi models and
the accuracy run first, then place and route on four seeds, the
out-of-context runs, the release checks and the full-rate run side by side.
The committed seed is 4, as before; it was not moved.

| Check | Result | Wall time |
|---|---|---|
| CI (`make test`) | FAIL in this clone, see below | 1,280 s |
| `make model` | PASS: history ordering 16.8 M states in 279 s, accumulator pipeline 4.2 M states in 47 s, both planted variants caught | 347 s |
| `make accuracy` | PASS: largest ratio 1.049 (ideal) and 1.046 (ports), truncated copy fails at 2 points, late copy at 8 | 351 s |
| `make ooc` | PASS: all 13 entries on seeds 1 to 3 | 1,009 s |
| Place and route, four seeds | FAIL on the committed seed (hold allowance), see below | |
| Line coverage, 20 pin-level cases | PASS: 91.9 % (95.6 % without the ROM tables) over the 18 cases that pass | 4,298 s |
| Pin-level cases of the coverage run | 18 pass; `mid_mem` and `mid_port` fail, both listed known misses | |
| DP16KD model check | PASS, 157,135 checks | 21 s |
| Netlist smoke test | FAIL: the testbench did not build on the netlist | 598 s |
| Four-state run | PASS, no unknown output after reset (all domains out of reset at 2.319 µs) | 17 s |
| `make rates` (`worst_loop`) | PASS | 3,371 s |

## CI

In this clone CI printed `287 passed, 14 failed`. Every failure is the
aligner and chain-correction unit testbenches failing to open their case
files, because they held a case path of at most 64 characters and the
clone's path is longer. A clean clone of the same commit at a short path
(/tmp/r10, `.ci/run` with an empty HOME) printed `295 passed, 2 failed`:
`mem_spec_slow` ran into its 150 s time-out at a load of about 25 (it takes
about 60 s on an idle machine), and `mem_spec_tests` counts that failure.
Commits 32eb368 (400-character case paths) and 5a06ae9 (600 s time-outs)
fix both and change only testbench lines. A second short-path clone of the same commit, run beside two other CI runs and two place-and-route runs, printed `293 passed, 4 failed`, all of them time-outs (`history_store_slow`, `mem_spec`). CI on commit e380f14, which holds both fixes, printed `297 passed, 0 failed`.

## Place and route

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| dsp_clk | 122.88 | 134.30 | not finished | not finished | 135.15 |
| track_clk | 92.16 | 113.35 | not finished | not finished | 115.49 |
| mem_clk | 125.00 | 144.70 | not finished | not finished | 137.14 |
| ctrl_clk | 61.44 | 110.63 | not finished | not finished | 110.86 |
| lvds_clk[0..3], worst | 122.88 | 184.81 | not finished | not finished | 200.56 |
| hold, worst slack (ns), 0.300 allowance | | 0.317 | not finished | not finished | 0.263 (FAIL) |
| crossing paths (1,566 in 34 pairs) | | pass | not finished | not finished | pass |
| power-up, LVDS budget, ecppack | | pass | not finished | not finished | pass |
| routing (s) | | 1,685 | over 5,000 | over 5,000 | 1,817 |

Seed 4 meets every clock with no negative hold slack, but four write-address
inputs of one LUT RAM of the right half's tone correlator have 0.263 ns of
hold slack, 0.037 ns short of the assumed 0.300 ns clock-skew allowance:

    check_hold: ERROR hold slack 0.263 ns at halves[1].correction.tone.corr_ram.0.6$DPRAM_COMB0/WAD2
                is 0.037 ns short of the 0.300 ns skew allowance ($glbnet$dsp_clk,
                from halves[1].correction.tone.add_label_TRELLIS_FF_Q_1)
    FAIL hold: 0 endpoints with negative slack, 4 short of the skew allowance, 0 other errors

So the release rule, the committed seed and one other passing every check,
is not met. Seed 1 passes every check. Seeds 2 and 3 had not finished routing about 90 minutes after routing began: their routers were still resolving 100 and 465 overused wires, at 20 to 40 minutes a batch. They are reported here as not finished.

Routed utilisation (seed 4): 41,840 of 83,640 TRELLIS_COMB (50 %), 32,771
FF, 132 of 208 DP16KD, 106 of 156 MULT18X18D. Every clock has more margin
than in the seventh run: dsp 134 to 135 MHz and track 113 to 115 MHz on the
two seeds that finished first, against 126.9 to 136.1 and 103.7 to 104.1.
The LVDS budget gives 0.410 ns of setup and 0.418 ns of hold on every port.

Worst paths:

    dsp   seed 1  ports[3].lvds_port release_hit -> ant0_q, the port reader's fault logic
    dsp   seed 4  halves[1].correction.sample_before -> halves[0].correction.tag CE
    track seed 1  history_store write FIFO pointer -> scheduler.stream_count
    track seed 4  aligners[1] cur_tap -> feed_slice spare_data CE

On seed 4 yosys merged the two halves' `sample_before` copies of the
timeline sample, which the chain correction decodes its window flags from,
so one copy feeds the other half across the die. A `keep` per half, as the
window allocator's capture has, would remove that path; it is not in this
release.

The static placer left 31 and 33 LUTs outside their regions on seeds 1
and 4, most of them next to the right region's boundary.

![placement of seed 4](placement_seed4.png)

## Release checks

    PASS coverage_all: line coverage 91.9% (95.6% without the ROM tables) over 18 cases, 4298 s wall
    PASS dp16kd_model: checks=157135 errors=0 in each simulator, unmodelled settings stop the run, 21 s wall
    FAIL netlist_short_schedule: Verilator build failed, 598 s wall
    PASS four_state: no unknown output after reset (16 s run), 17 s wall
    FAIL release_case_mid_mem: reports differ from the model (listed known miss)
    FAIL release_case_mid_port: reports differ from the model (listed known miss)

The netlist smoke test did not build because the pin-level testbench now
watches inner signals for the reset cases, which the netlist does not have,
and the wrapper read an SDRAM enable that the I/O-cell registers replaced.
Commit e380f14 leaves those watches out of the netlist build and takes the
enable from the registers. Verilator then stops on the netlist's
bidirectional SDRAM pads, whose enables now come from I/O-cell registers
(`Unsupported: tristate in top-level IO: 'T'`). The netlist smoke test has no
pass on the release RTL.

## Full-rate run

    RATE port0_msps 30.7200 (and the same on ports 1 to 3)
    RATE occasions_per_s 64000
    RATE sdram_write_mbs 65.54
    RATE sdram_read_mbs 196.61
    RATE frames_per_s 9600
    RATE latency_worst_us 486.521 (UE 31 slot 126 symbol 13)
    RATE loop_end_worst_us 986.513 (slot 116 of 122 full slots)
    RATE scheduler_end_worst_us 884.605
    RATE dropped alloc=0 unreported=0 scheduler=0 report=0 stale_reads=0 cut_writes=0 stale_commands=0
    compare_reports: 3896 expected, 3922 received in 564 frames, 0 problems
    PASS rates_worst_loop

## Not met in this release

- The committed seed misses the assumed hold allowance by 37 ps on four
  endpoints, so the release rule is not met on place and route.
- The netlist smoke test does not build.
- CI failed on the release commit in two clones, on test-harness limits
  (case path length, a wall-clock time-out under load) that later commits
  remove.
- `mid_mem` and `mid_port` differ from the model on a few reports.

## Superseded

A second run of release 1.0, on commit f14ab3d, met every release check
(runs/2026-12-21-release-1.0-run2).
