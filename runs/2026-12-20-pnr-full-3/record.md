# Third place and route of the whole design

Run on 2026-12-20 with `make release` on the tree of commit ed1dd6b: every
chain-correction and tone multiplier on the multiplier block's own registers,
register slices on the aligner inputs and the LPF with `IO_TYPE=LVDS`. Routed
utilisation (seed 1): 41,473 of 83,640 TRELLIS_COMB, 31,782 FF, 132 of 208
DP16KD, 106 of 156 MULT18X18D.

| Clock | Target | Seed 1 | Seed 3 |
|---|---|---|---|
| dsp_clk | 122.88 | 104.73 (fail) | 97.57 (fail) |
| track_clk | 92.16 | 97.80 | 108.30 |
| mem_clk | 125.00 | 132.01 | 124.53 (fail by 0.03 ns) |
| ctrl_clk | 61.44 | 108.35 | 95.87 |
| lvds_clk[0..3], worst | 122.88 | 169.43 | 188.75 |

Seeds 2 and 4 were stopped while still routing, seed 2 with about 4,300
overused wires after some 2,900 s and seed 4 with 246, at one iteration batch
per six minutes. nextpnr took 2,146 s (seed 1) and 2,673 s (seed 3). Seed 1's
bitstream packed with ecppack (1,278,136 bytes). The crossing check passes on
both routed seeds (`crossings_seed*.txt`). nextpnr 0.11 printed no hold
analysis for this device, so hold is not checked by these runs.

Worst paths:

    dsp   seed 1  9.55 ns  correction.gain_i product -> rounding and saturation -> corrected
                            (3.9 ns from the multiplier block to the fabric, then a 30-bit carry)
    dsp   seed 3 10.25 ns  correction.lane -> lane multiplexer, subtraction -> gain multiplier input
                            register (13 levels, 3.7 ns into the block)
    mem   seed 3  8.03 ns  mem reset fanout -> history_store.wait_count

Track now meets its clock on both seeds, after the register slices and the
registered hold; it failed at 80.8 to 89.3 MHz in the first two runs.

Fixes for the next run: the gain product passes a fabric register before the
rounding, and the lane multiplexer and subtraction end in fabric registers
before the multiplier block (correction latency 17 to 19 cycles, model
unchanged); each unit gets its own registered copy of its domain's reset, with
a keep on each always block because synthesis otherwise merges identical
registers.

The routed JSON of this run was deleted with the build folders when the next
run started, so no placement picture was kept; the second and fourth runs have
theirs.
