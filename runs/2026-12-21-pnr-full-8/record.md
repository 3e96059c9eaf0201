# Eighth place and route of the whole design

Run on 2026-12-21 with `scripts/release.sh` in a worktree of commit 1472c2e
(the window allocator whose credit loop no longer crosses the die) with one
more change in `receiver_top`: the dsp status words registered before the
status link. The scheduler was still that of the seventh run, and the LVDS
capture delays, the SDRAM and SPI I/O registers and the other changes of the
day were not in it. Committed seed 4, as before; the seed was not moved.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| dsp_clk | 122.88 | 132.31 | 126.52 | 130.02 | 126.84 |
| track_clk | 92.16 | 95.22 | 96.26 | 94.69 | 93.83 |
| mem_clk | 125.00 | 141.58 | 145.99 | 149.86 | 132.35 |
| ctrl_clk | 61.44 | 112.12 | 114.09 | 119.12 | 114.50 |
| lvds_clk[0..3], worst | 122.88 | 192.49 | 187.72 | 211.69 | 201.86 |
| hold, worst slack (ns) | 0.300 allowance | 0.358 | 0.358 | 0.317 | 0.317 |
| crossing check, all paths | | pass | pass | pass | pass |
| power-up, ecppack | | pass | pass | pass | pass |
| routing time (s) | | 2,005 | 3,680 | 1,795 | 1,897 |

    PASS release: committed seed 4 and seed(s) 1 2 3 pass every check

Every seed now meets every clock, against two of four in the seventh run
(dsp 121.51 and 116.29 MHz on seeds 1 and 2). The credit loop is gone from
the reports. The track margin did not move, because the retimed scheduler
came after this tree.

## Worst paths

    dsp   seed 1  7.56 ns, seed 3 7.69 ns: timeline.tl_sample (centre)
                  -> window compares -> halves[0].correction.tag CE
    dsp   seed 2  IFFT stage 7 to stage 8 of halves[1].comb, inside the half
    dsp   seed 4  7.88 ns: ports[1].lvds_port release_hit -> fault_now
                  -> ant1_q, six LUT levels and 6.05 ns of routing
    track seeds 1 to 4  10.4 to 10.7 ns: scheduler pass_back and count
                  -> pass_command, as in the seventh run

The dsp limit on two seeds is now the chain correction's window decode,
which compares the timeline's sample in the centre and loads the tag in the
half. The correction now decodes a local copy of the sample taken one cycle
earlier (commit 70e626b), so only a register-to-register route crosses. The
track limit was removed by the retimed scheduler (commit f5964f8), whose
out-of-context figures are 163 MHz and above. Neither change was in this
run. The port reader's fault logic on seed 4 was left as it is.

The static placer left 10 to 27 LUTs a column or two outside their regions
(seeds 1 to 4: 13, 27, 10, 10), all around the boundary of the right region.

![placement of seed 4](placement_seed4.png)

## Not checked

The LVDS budget script was not yet part of `pnr.sh`, and the tree had no
capture delays, so the LVDS capture of this run has the negative hold of the
timing budgets document.
