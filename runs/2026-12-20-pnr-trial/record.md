# Trial place and route with a pass-through FFT

Run on 2026-12-20 from the tree at commit 6858027 plus the comb and tracking
units as they stood during their unit work, with `fft1024` replaced by a
pass-through so the rest of the design could be placed before the FFT was
ready. It is not a run of the full design, and no figure here stands for it.

    yosys: read_verilog <rtl> fft_stub.v; synth_ecp5 -nowidelut -top receiver_top  (214 s)
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --lpf constraints/receiver.lpf \
        --placer static --seed 1                                  (about 26 minutes, machine shared)

Utilisation without the FFTs: 31,305 of 83,640 TRELLIS_COMB, 25,215 FF,
104 of 208 DP16KD, 74 of 156 MULT18X18D, 2 EHXPLLL, 28 IOLOGIC and 7
SIOLOGIC. Both PLLs were placed at the corners of their reference pins
(pll_a at X1/Y4 EHXPLL_UL, pll_b at X125/Y4 EHXPLL_UR).

| Clock | Target | Routed Fmax |
|---|---|---|
| dsp_clk | 122.88 | 96.91 (fail) |
| track_clk | 92.16 | 82.19 (fail) |
| mem_clk | 125.00 | 123.69 (fail) |
| ctrl_clk | 61.44 | 106.04 |
| lvds_clk[0..3] | 122.88 | 147.62, 148.37, 146.67, 153.28 |

Worst path per clock, from the report:

    dsp   10.32 ns, 21 levels  halves[0].correction.base_q_h -> halves[0].correction.c1_q
    track 12.17 ns, 13 levels  aligners[0].aligner.cur_tap -> history_store.read_data_fifo.storage (EBR CEB)
    mem    8.09 ns, 12 levels  report_mac.record_fifo.wr_to_rd.stage2 -> report_mac.record_fifo.storage
    port   6.8 ns, 14 levels   lvds_port.fifo.rd_to_wr.stage2 -> lvds_port.fifo.storage

Causes and fixes taken into the next run:

- mem and the ports: `async_fifo` decoded the synchronized Gray pointer,
  subtracted and compared in the same cycle that drives the pointer and the
  EBR enable. The decoded pointer is now registered (commit "Register the
  decoded pointer in async_fifo").
- track: the aligner's ready, the scheduler's ready and the read-data FIFO's
  enable formed one combinational chain across three units. A register slice
  now sits between the history store and the scheduler.
- dsp: the Farrow coefficient sums in the chain correction are two chained
  carry adders in one cycle in the version placed here; the front unit was
  being retimed at the time of this run, and the next full run takes its
  current version.

![placement](placement.png)
