# Place and route, ninth run (after release 1.0)

Commit d15632a, cloned into /var/cache/gmunden-srs/p9 with an empty
`build/`, synthesized once and routed on seeds 1 to 4 side by side with
`scripts/pnr.sh` (static placer, router1, floorplan regions), from 08:40 to
09:12 on 2026-12-21. This is not a release run: CI, the release checks and
the rates were not repeated on this commit's clone.

The commit changes two dsp paths that limited the release run:

- `comb_stage` gives each of its four adders a registered copy of the +j
  twiddle bit. The one register had driven the operand mux and carry-in of
  four 20-bit adders in stage 8 (worst dsp path on seeds 1, 2 and 4 of the
  release run).
- The port reader's output stage takes the fault terms that can hold in the
  phase-3 cycle of RUN, so the release compare no longer reaches
  `ant0_q`..`ant1_q` through `fault_now` (seed 3 of the release run,
  119.62 MHz).

Both carry a simulation check that the copies and the shorter fault term
equal what they replace, seen to fail on planted copies. Out of context,
comb_unit reached 174.0, 176.9 and 177.7 MHz and lvds_port 196.8, 196.9 and
192.0 MHz (target 163).

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| dsp_clk | 122.88 | 138.18 | 132.21 | 128.78 | 129.20 |
| track_clk | 92.16 | 112.51 | 116.40 | 102.95 | 106.12 |
| mem_clk | 125.00 | 138.26 | 128.70 | 139.00 | 142.17 |
| ctrl_clk | 61.44 | 107.98 | 114.17 | 114.25 | 107.19 |
| lvds_clk[0..3], worst | 122.88 | 218.39 | 212.59 | 182.68 | 184.13 |
| hold, worst slack (ns) | | 0.317 | 0.263 (tile) | 0.317 | 0.317 |
| crossing paths, least margin (ns) | | 1.81 | 1.88 | 1.35 | 1.56 |
| power-up, LVDS budget, ecppack | | pass | pass | pass | pass |
| nextpnr (s) | | 1,574 | 1,404 | 1,850 | 1,551 |

Every seed meets every clock and passes every check, the first time since
the eighth run. dsp rose from 119.6 to 131.8 MHz in the release run to
128.8 to 138.2 MHz.

Worst paths:

    dsp   seeds 1, 3  halves[1].comb.transform.stage7 out_re/out_im -> stage8 feed
    dsp   seed 2      timeline.tl_frame_sample -> tl_slot
    dsp   seed 4      ports[1].lvds_port.start_request -> timeline.copies[2].phase LSR
    track seeds 1, 4  history_store write FIFO pointer -> scheduler.stream_count
    track seed 2      aligners[1] cur_tap -> cur_inside
    track seed 3      scheduler.aligner -> write_step LSR

Seed 2's `nextpnr.log` begins with a JSON parse error and a run of NUL
bytes. They come from a process of a first launch of this run, which
started place and route before synthesis had finished and was stopped; its
log shared the file. The result above is from the run that finished, and
`pnr.sh` now reads the log with `grep -a`. The same launch left seed 2's
floorplan lines out of its result file.

![placement of seed 4](placement_seed4.png)

## Floorplan trial with ctrl in a region

The densest routing of the first release run lies where the left, right and
centre regions overlap, with ctrl, which belongs to no region, in the
middle of it. A copy of the floorplan that holds ctrl to rows 60 to 95 was
refused by the floorplan script, because ctrl is packed with cells of the
top region. A second copy holds ctrl to the top region's area (columns 30
to 100, rows 0 to 36). On seeds 2 and 3 its placement estimate of dsp was
94.5 and 89.7 MHz, against 99.7 and 101.0 MHz for the same seeds in the
table above. After 1,480 and 1,510 s of routing, 53,558 and 68,038 arcs
were still to be routed, where the same seeds of this run had finished
routing after 706 and 1,130 s. The trial was stopped there. Holding ctrl
at the top makes routing slower, so the floorplan is unchanged.
