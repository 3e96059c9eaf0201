# Fourth place and route of the whole design

Run on 2026-12-20 with `make release` on the tree of commit 2768d51: the
correction's gain operands and product pass fabric registers, and every unit
has its own registered copy of its domain's reset. Routed utilisation (seed
4): 41,434 of 83,640 TRELLIS_COMB (49 %), 32,009 FF, 132 of 208 DP16KD
(63 %), 106 of 156 MULT18X18D (68 %).

| Clock | Target | Seed 1 | Seed 4 |
|---|---|---|---|
| dsp_clk | 122.88 | 106.91 (fail) | 105.03 (fail) |
| track_clk | 92.16 | 87.50 (fail) | 109.46 |
| mem_clk | 125.00 | 132.49 | 131.03 |
| ctrl_clk | 61.44 | 112.22 | 113.17 |
| lvds_clk[0..3], worst | 122.88 | 207.90 | 183.92 |

nextpnr took 1,679 s (seed 1) and 2,131 s (seed 4). Seeds 2 and 3 were still
routing (a few hundred overused wires left) when the session's time for runs
ran out and were stopped, so all four seeds are not reported. Both routed
seeds packed with ecppack (1,283,283 and 1,284,955 bytes, not committed), and
the crossing check passes on both (34 clock pairs, `crossings_seed*.txt`).
nextpnr 0.11 printed no hold analysis for this device.

Worst paths:

    dsp   seed 1  9.35 ns, 9 levels, 7.3 ns routing
          timeline.tl_phase -> ports[0] release compare -> ports[2].lvds_port.ant1_i
    dsp   seed 4  9.52 ns, 9 levels, 7.5 ns routing (the same path to ant0_i)
    track seed 1 11.43 ns, 6 levels, 10.0 ns routing
          scheduler.pass_back -> aligners[0].feed_slice.spare_valid

The chain correction no longer limits dsp. The new worst path runs from the
timeline through a release comparison that synthesis shares between ports to
the far port's output registers. The picture shows why the routes are long:
the placer did not keep the two halves on their own sides, so the ports (red)
sit in the middle of the die and the left half's FFT (yellow) spreads along
the left edge while the aligners (blue) spread to the right. Track met its
clock on seed 4 and failed on seed 1 on a 10 ns route from the scheduler to an
aligner's input slice.

Next steps, not taken in this session: give each port reader its own
registered copy of the timeline signals it compares, and constrain the halves
and the track units to the regions of the floorplan in the plan, so that the
placer cannot spread them across the die.

![placement of seed 4](placement_seed4.png)
