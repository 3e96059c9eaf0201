# First place and route of the whole design

Run on 2026-12-20 with `scripts/pnr.sh 1` on the tree of commit 9273383 (the
first commit with every unit in place; the later rename in `fft_rotator.v`
does not change the netlist). Synthesis with `synth_ecp5 -nowidelut` took
218 s and gave 22,850 LUT4, 6,265 CCU2C, 32,565 FF, 132 DP16KD and 106
MULT18X18D. nextpnr ran with `--placer static --seed 1`, the committed LPF and
no allow-fail option, and took 1,947 s on a shared machine.

| Clock | Target (MHz) | Routed Fmax (MHz) |
|---|---|---|
| dsp_clk | 122.88 | 116.00 (fail) |
| track_clk | 92.16 | 80.81 (fail) |
| mem_clk | 125.00 | 125.28 |
| ctrl_clk | 61.44 | 105.10 |
| lvds_clk[0..3] | 122.88 | 193.80, 240.85, 216.50, 218.01 |

Worst path of each failing clock, from the report:

    dsp    8.62 ns, 1 logic level, 5.16 ns routing
           halves[0].correction.u2_i -> halves[0].correction.p2_i (through a bare MULT18X18D)
    track 12.38 ns, 9 logic levels, 10.36 ns routing
           window_alloc.track_clear_count -> scheduler.stream_count (window-buffer clear into the
           scheduler's synchronous reset)
    mem    7.98 ns, 6 logic levels, 6.51 ns routing (passes by 0.02 ns)
           ctrl_unit mem-side reset -> history_store.state

The placer's estimate before routing was 98.0, 57.9 and 101.4 MHz for dsp,
track and mem, so routing came out well above the estimate here.

Causes and fixes for the next run:

- dsp: the Farrow Horner products u2·mu and u1·sigma went through multipliers
  with fabric registers on both sides. They now use the multiplier block's own
  input and output registers, with the same two-cycle latency, so the model
  and the unit test are unchanged.
- track: the window-buffer clear, the configuration-loaded flag and the track
  reset were ORed into the reset of every track unit in the same cycle. The
  hold is now registered in the top level.

The routed JSON and the placement picture of this run were deleted with its
build folder before they were copied here; the figures above were read from
the log and the report before that.
