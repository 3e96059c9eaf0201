# Murphi runs of the history ordering and the accumulator pipeline

Run on 2026-12-20 with `make model` (rumur 2025.02.02 from Debian, verifier C
compiled with `gcc -O2 -mcx16`, four threads), on a machine shared with other
jobs.

    PASS history_order: no error, 16766952 states, 45199761 rules fired in 184s., 184 s
    PASS accumulator_rmw: no error, 4166092 states, 73314414 rules fired in 38s., 38 s
    PASS history_order_no_abort: planted fault caught (Assertion failed: ... write command without its data)
    PASS accumulator_rmw_short: planted fault caught (Assertion failed: ... accumulator write carries a stale read)

How the models got to this size:

| Run | Model | Result |
|---|---|---|
| 1 | history ordering, two UEs with data, 16 occasion numbers, 4-deep command FIFO | error in 205 states: a mem reset cleared the write data between a window's data and its write command (M1) |
| 2 | same, with the track side dropping that write | cut off at 600 s, 354 million states and growing |
| 3 | window data kept as its lap bit, 3-deep command FIFO | cut off at 120 s |
| 4 | second UE only loads the FIFOs, at most two drops, two resets | cut off at 300 s with the queue almost empty |
| 5 | one reset per run | no error, 16.8 million states, 176 s |

The accumulator model first read the accumulator when the word reached the
data-return stage rather than when the address was presented, which made the
read-to-write distance one cycle and hid the hazard; the planted 3-word pass
did not fail. Reading at the address stage, with the block RAM returning the
value from before a write on the same edge, made the planted variant fail as it
should.

Left out, and said so in the specification: the crossing clear of a reset is
one atomic step, only one reset happens per run, the second aligner's data are
not checked, and passes are 5 words long instead of 256.
