# Out-of-context timing of every unit

Run on 2026-12-20 with `make ooc` (scripts/ooc.sh) on the tree of commit 9bc190d;
the scheduler was synthesized after the acquisition change of 6331ace. Every unit
synthesized alone with `synth_ecp5 -nowidelut` and placed and routed with
`nextpnr-ecp5 --out-of-context --placer static` on seeds 1, 2 and 3, with
`--freq` set a third above the unit's clock. The figures are the worst clock of
each seed; `results.txt` holds the lines as printed.

| Unit | Target (MHz) | Seeds 1 / 2 / 3 (MHz) | COMB | EBR | MULT |
|---|---|---|---|---|---|
| lvds_port | 163 | 197.1 / 191.2 / 197.7 | 379 | 1 | 0 |
| timeline | 163 | 242.8 / 228.9 / 219.6 | 193 | 0 | 0 |
| chain_correction | 163 | 164.9 / 171.3 / 168.8 | 2,649 | 2 | 10 |
| fft1024 | 163 | 192.6 / 185.9 / 181.4 | 5,212 | 14 | 16 |
| comb_unit | 163 | 171.4 / 168.5 / 172.8 | 4,043 | 16 | 16 |
| window_alloc | 163 | 195.2 / 187.8 / 191.3 | 662 | 2 | 0 |
| aligner, 48 UEs | 123 | 146.2 / 145.4 / 148.9 | 2,893 | 25 | 10 |
| aligner, 52 UEs | 123 | 135.1 / 147.4 / 142.3 | 2,954 | 27 | 10 |
| scheduler | 123 | 138.5 / 140.7 / 138.9 | 2,588 | 4 | 0 |
| estimator | 123 | 136.0 / 134.8 / 125.4 | 3,297 | 2 | 2 |
| history_store | 167 | 166.5 / 170.9 / 166.6 | 769 | 2 | 0 |
| report_mac | 167 | 190.8 / 187.1 / 193.8 | 1,282 | 1 | 0 |
| ctrl_unit | 82 | 122.8 / 119.0 / 122.5 | 1,479 | 3 | 0 |

The script judged a unit on its best seed in this run; it now judges on the
worst seed. On that rule `history_store` misses its 167 MHz target by 0.5 MHz
on seeds 1 and 3 (its real clock is 125 MHz), and every other unit meets its
target on all three seeds. `chain_correction` and the estimator have the least
margin above their targets, 1.2 % and 2.0 % on their worst seeds. Multi-clock
units were placed with one `--freq` for all their clocks, so their slower
clocks were held to the faster target.

The history store and the report MAC gained about 20 MHz at mem over their
unit runs before the decoded FIFO pointer was registered (142 to 147 and 152
to 158 MHz then).
