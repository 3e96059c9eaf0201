# First routing of the RTL repairs

`scripts/synth.sh` and `scripts/pnr.sh` on seeds 1 to 4 ran side by side on
the merged tree of commit 728098c (front-end, mem and ctrl repairs on top of
59ec6f8) from 03:57 on 2026-12-23, with pin-level simulations loading the
machine. Synthesis gave 27,046 LUT4 (26,970 on 87373ea), packed and passed
the pin check.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| dsp_clk | 122.88 | **116.18** | **113.30** | **121.36** | **119.03** |
| track_clk | 92.16 | 101.29 | 103.05 | 101.37 | 92.69 |
| mem_clk | 125.00 | 153.14 | 142.67 | 144.95 | 135.80 |
| ctrl_clk | 61.44 | 102.33 | 99.02 | 99.55 | 96.00 |
| hold, worst slack (ns) | | 0.317 | 0.317 | 0.317 | 0.263 (tile) |
| crossing paths (2,203 in 38 pairs), least margin (ns) | | 1.37 | 1.35 | 1.59 | 1.31 |
| power-up (133 flip-flops, 16 synchronizers), LVDS budget, ecppack | | pass | pass | pass | pass |
| router1 (s) | | 1,933 | 2,016 | 1,292 | 1,005 |

Every seed missed dsp_clk. On seeds 1, 2 and 4 the path starts at a port's
`start_request`. The repair of the power-up order added the idle term
`!tl_run && start_request == 0`, which enables all 551 flip-flops of the dsp
shadow in ctrl, and the shared start logic was placed between the ports
and the timeline. Seed 1:

    clk-to-q  0.40  0.40 Source ports[0].lvds_port.start_request_TRELLIS_FF_Q.Q
    routing   2.51  2.91 Net start_request[0] (29,44) -> (55,63)
    routing   1.11  5.30 Net timeline.slot_start_LUT4_C_Z[2] (54,64) -> (52,50)
    routing   3.12  8.61 Net timeline.slot_start_LUT4_C_Z_LUT4_D_Z (52,50) -> (98,30)
    setup     0.00  8.61 Source ctrl_unit.dsp_shadow.shadow_TRELLIS_FF_Q_243.CE
    1.12 ns logic, 7.49 ns routing

On seeds 2 and 4 the same requests end in the start position of the
timeline (8.83 ns and 8.40 ns to `tl_slot`). On seed 3 the path is the
tone-word read, from the status address register of the dsp status link
in ctrl to the correlator of the far half and back (8.24 ns, 6.76 ns of it
routing), which had been 1.3 % from its limit on seed 3 of
runs/2026-12-21-pnr-2.1-first.

Fix (commit f67639e): the idle flag is a register that also requires every
port out of its hold (a port raises `start_request` only in the cycle after
it enters the hold, so the flag stays clear in every cycle in which the
timeline takes its start position), and each half takes the tone address
through a register of its own while the dsp status link samples two cycles
after the address changes. The next routing is in
runs/2026-12-23-pnr-repairs.

![placement of seed 4](placement_seed4.png)
