# Second place and route of the whole design, four seeds

Run on 2026-12-20 with `make release` (scripts/release.sh) on the tree of
commit f304b9f (registered Farrow products u2·mu and u1·sigma, registered
track hold, one shared registered multiplier). Synthesis gave 22,880 LUT4;
the routed design used 41,394 of 83,640 TRELLIS_COMB, 32,198 FF, 132 of 208
DP16KD and 106 of 156 MULT18X18D (seed 3). Four nextpnr runs went side by side
with `--placer static`, the committed LPF and no allow-fail option.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| dsp_clk | 122.88 | 95.42 (fail) | not routed | 105.34 (fail) | 105.71 (fail) |
| track_clk | 92.16 | 87.99 (fail) | not routed | 96.10 | 89.32 (fail) |
| mem_clk | 125.00 | 129.52 | not routed | 127.36 | 128.16 |
| ctrl_clk | 61.44 | 111.36 | not routed | 103.00 | 102.42 |
| lvds_clk[0..3], worst | 122.88 | 204.50 | not routed | 187.83 | 206.83 |

Seed 2 was still routing after about 2,050 s with about 100,000 overused wires
left and was stopped; its placement was far more congested than the others.
nextpnr took 2,292 to 2,356 s for the other three. The `fmax_seed*.txt`
files hold the log lines.

Worst paths, from the reports:

    dsp  seed 1  10.48 ns  correction.diff_i -> correction.scaled_i (gain, bare multiplier, 7.0 ns routing)
    dsp  seed 3   9.49 ns  correction.mu_pipe[3] -> correction.p3_q (c3 * mu, bare multiplier)
    dsp  seed 4   9.46 ns  correction.tone.operand_x_a -> correction.tone.product_cos (bare multiplier)
    track seed 1 11.37 ns  track generation synchronizer -> aligner window RAM through the aligner's input logic
    track seed 3 10.41 ns  aligner.cur_tap -> scheduler skid register (aligner ready, 13 levels)
    track seed 4 11.20 ns  track_hold -> scheduler (3.7 ns on the hold net)
    mem  all      7.7-7.9 ns  mem reset fanout -> history store and MAC

The crossing check passes on seeds 1, 3 and 4 (34 clock pairs each,
`crossings_seed*.txt`) after two corrections to the list: paths from and to
pins now have their own domain, and an asynchronous reset assertion is
accepted only when it ends on the LSR pin of a synchronizer's register. Before
that the check failed on those paths, as it should for a pair it cannot
match.

ecppack rejected the configuration of seed 3 ("cannot set INPUT_LVDS25"): the
Trellis name of the 2.5 V LVDS input standard is LVDS. The LPF now uses it, and
a small design with every port on the committed LPF packs.

Fixes taken into the next run: every remaining multiplier of the chain
correction and the tone correlator uses the multiplier block's own registers
(the operands' fabric registers are replaced by the block's input registers,
so the latency and the bit-exact results are unchanged), and each aligner's
input gets a register slice so its ready no longer reaches the scheduler.

![placement of seed 3](placement_seed3.png)
