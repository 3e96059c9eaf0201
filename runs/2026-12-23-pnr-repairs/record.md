# Routing and release checks of the RTL repairs

Commit f7706b9 (RTL of f67639e: the nine repairs and the two timing fixes of
runs/2026-12-23-pnr-repairs-trial) was cloned into an empty folder with an
empty `build/` and `scripts/release.sh` ran there with an empty HOME from
05:40 on 2026-12-23, beside the release checks and the full-rate run below
(load 15 to 37). The same RTL had been routed the same way an hour before
in a working tree (commit f67639e), with identical figures on all four
seeds. Synthesis gave 27,040 LUT4 and packed, and the pin check passed (106
ports, 138 balls).

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| dsp_clk | 122.88 | 134.12 | 131.53 | 124.78 | **120.26** |
| track_clk | 92.16 | 108.20 | 105.74 | 105.79 | 102.84 |
| mem_clk | 125.00 | 146.61 | 132.54 | 148.17 | 133.01 |
| ctrl_clk | 61.44 | 100.05 | 106.62 | 100.07 | 98.11 |
| lvds_clk[0..3], worst | 122.88 | 153.75 | 151.84 | 154.08 | 140.43 |
| hold, worst slack (ns) | | 0.317 | 0.317 | 0.317 | 0.317 |
| crossing paths (2,203 in 38 pairs), least margin (ns) | | 1.88 | 1.46 | 1.38 | 1.18 |
| power-up (133 flip-flops, 16 synchronizers), LVDS budget, ecppack | | pass | pass | pass | pass |
| router1 (s) | | 1,385 | 1,521 | 1,762 | 1,533 |
| nextpnr (s) | | 2,120 | 2,322 | 2,428 | 2,272 |

    PASS synth: receiver_top with 104 UEs, 27040 LUT4, 216 s
    PASS release: committed seed 1 and seed(s) 2 3 pass every check

The two timing fixes took the start requests and the tone-word read off the
critical paths of the trial. Seed 4 still misses dsp by 2.1 % on the start
path of the timeline, which predates the repairs: a port's `start_request`
selects its offset, the start position is computed and loaded into
`tl_slot` in one cycle (8.31 ns, 6.53 ns of it routing, the selection
logic placed between the ports and the timeline). The committed seed moved
from 4 to 1 (commit f7706b9), the seed with the largest dsp margin, and
the release rule (committed seed and one other, all four reported) passes
with seeds 2 and 3 as well. The LVDS budget is unchanged at the 54 taps
built (0.410 ns setup, 0.418 ns hold). The densest routing blocks still
hold ctrl:

    congestion:  56-63    32-39      8158    1.99  ctrl 440, ports 140, other 34, right half 8
    congestion:  56-63    56-63      7453    1.82  right half 275, ctrl 122, estimator 108, ports 67

![placement of seed 1](placement_seed1.png)
