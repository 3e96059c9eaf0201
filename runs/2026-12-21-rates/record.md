# Full-rate run: worst-case loop, report latency and traffic

`scripts/rates.sh worst_loop` (the `make rates` target) was run once on the
full case, from the working tree of 21 December 00:48: commit 08bdf6f with the
uncommitted edits to `rtl/mem/history_store.v` and
`tests/top/tb_receiver_top.v` of that moment. Later commits, among them the
window allocator change 1472c2e, were not in it. The machine had a load of 11
to 26 on 15 cores, and the simulation of 71.7 ms took 2,450 s of wall time
(29 µs per second). Build output is in `build/top/h5_worst_loop`.

The case runs all 96 UEs of the default schedule for two superframes, each
path moving 0.15 tap per 3-slot period, so that from each UE's seventh
occasion on every occasion rebuilds from three stored entries. The model
agrees: 3,732 of the 3,896 occasions rebuild, and all 3,320 from the seventh
on. Every record equalled the model, nothing was dropped and no report was
late.

```
TB superframe phase taken by 10444.6 us
TB late tables written at 19093.6 us, 1032 writes
TB DONE records=3922 good_frames=564 bad_frames=0 error_frames=0 miso_errors=0 stream_errors=0
RATE sdram_bursts 1920 written 5760 read, 491520 and 1474560 words, 2500 refreshes
RATE latency_worst_us 486.161 (UE 31 slot 126 symbol 13)
RATE loop_end_worst_us 986.153 (slot 116 of 122 full slots)
RATE scheduler_end_worst_us 884.258
RATE dropped alloc=0 unreported=0 scheduler=0 report=0 stale_reads=0 cut_writes=0 stale_commands=0
compare_reports: 3896 expected, 3922 received in 564 frames, 0 problems
PASS h5_worst_loop
```

## Figures

Rates are over slots 60 to 120 (30,396.6 to 60,396.6 µs at the port-0 pins).

| Figure | Measured | Target | Bounds of the check |
|---|---|---|---|
| samples per port, ports 0 to 3 | 30.7200 Msps each (921,600) | 30.72 Msps | ±0.05 % |
| occasions | 64,000 per s (1,920) | 64,000 per s | ±1 % |
| SDRAM written | 65.54 MB/s (1,920 bursts) | 65.5 MB/s | ±1 % |
| SDRAM read | 196.61 MB/s (5,760 bursts) | 196.6 MB/s | ±1 % |
| AUTO REFRESH | one per 12.0 µs (2,500) | one per 1,500 cycles | not checked |
| records | 64,000 per s | 64,000 per s | ±1 % |
| frames | 9,600 per s, 6.7 records each | | 2,000 to 64,000 per s |
| worst report latency | 486.2 µs | 1 ms | at most |
| mean report latency | 260.7 µs | | not checked |
| scheduler end of a slot | 884.3 µs in every slot from 38 | | not checked |
| loop end at RGMII | 900.0 to 986.2 µs, repeating every five slots | | not checked |
| drop counters, late records | 0 | 0 | exactly |

## The loop

From slot 38 on every slot ends the same way, which shows that the loop keeps
up and nothing carries over into the next slot. The first descriptor of a slot
reaches the scheduler 413.3 µs after the slot's first sample at the pins
(measured in a later `short_schedule` run through the same script, on the
tree with 1472c2e), so the slot takes 471.0 µs from its first descriptor to
its last record. Without the last estimate (about 8.3 µs) that is 14.46 µs or
1,333 cycles per rebuild, against 1,324 in the unit testbench plus the five
of the gap check. The next slot's first descriptor comes 29.0 µs after the
last record, about two rebuilds of margin. The plan's aim of a slot's loop
ending by 835 µs is missed by 49 µs. The SDRAM is busy for about 273 µs of
the slot (a 266-cycle write and three 265-cycle reads per occasion, and
refresh), so the loop is set by the single aligner in use, not by the
history store.

| Point in a steady slot | After the slot's first sample |
|---|---|
| first descriptor at the scheduler | 413.3 µs |
| last record out of the scheduler | 884.3 µs |
| last record out of RGMII | 900.0 to 986.2 µs |
| first descriptor of the next slot | 913.3 µs |

The frames on RGMII follow the 100 µs flush timer, so a slot's last record
leaves 16 to 102 µs after the scheduler, depending on where the timer stands.
The worst latency is therefore that of symbol 13: its window ends at the end of
the slot, 384.3 µs before the scheduler finishes, and the flush adds up to
101.9 µs.

## Failed and planted

The first attempt of the script's model check required every occasion to
rebuild, which the loop cannot do while it settles (the delay estimate moves
0.03 to 0.06 tap per occasion over occasions 3 to 6), and failed with "not
every occasion rebuilds in the model". The check now starts at each UE's
seventh occasion. Rates of 233 and 267 samples per second were tried in the
model on 14 slots and still left 39 and 29 slides in the warm-up, with paths
that would leave the 32-tap window before the second superframe ends.

The checks were repeated with `--check` on a copy of the logs with the read
rate set to 131.07 MB/s (two reads per rebuild) and the port 2 line removed.
They failed with `no figure for port2_msps`, and with the port line restored
with `sdram_read_mbs is 131.07, outside 194.64 to 198.57`. A `full_96` run
through the script, whose stimulus ends before slot 60, failed with `no
figure for port0_msps` while its 696 records equalled the model.

A `short_schedule` run through the script on the tree of 01:58 (scheduler
commit f5964f8 and uncommitted edits to `receiver_top.v`, `history_store.v`
and `ecp5_models.v`) stopped with `TB TIMEOUT at 16013 us with 16 of 32
records`: no record of slot 1 came out. The same run at 01:44 gave all 32.
This was not investigated here, and `worst_loop` was not repeated on that
tree. With `RATES_LIMIT=20` the script failed with `simulation still running
at the wall-time limit`.

## Not checked

The run used the behavioural PLL and LVDS driver models with the phases and
wander of the cases, the SDRAM board delays at the middle of their ranges and
the assumed SDRAM figures. No port drifted, no clock stopped and no reset was
applied. The 104-UE schedule was not run. The coverage build was not used,
so the case adds nothing to the line coverage figures.
