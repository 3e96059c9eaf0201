# gmunden-srs uplink positioning receiver

This is the FPGA image of an eight-antenna uplink positioning receiver on the
LFE5U-85F (grade 8, CABGA756). Four dual-channel transceivers deliver samples
on source-synchronous LVDS ports. Each chain is corrected for gain, offset and
fractional delay, two 1,024-point FFTs and two comb de-spread 256-point IFFTs
turn every sounding symbol into 32-tap windows per UE and antenna, two
aligners accumulate each UE coherently over four occasions, and an estimator
re-accumulates from an SDR SDRAM history when an estimate moves. Delay,
Doppler and per-antenna phase leave as UDP reports on RGMII, and a host
reaches the registers over SPI. The first release tracks 96 UEs; the 104-UE
release is closed on the same pins.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of every unit (`port`, `dsp`, `track`, `mem`, `ctrl`), the crossing primitives (`common`) and `top/receiver_top.v` |
| `constraints/` | the frozen pin table `pins.csv`, the LPF generated from it, the clock domains and the crossing list with routed-delay bounds |
| `model/` | floating-point and bit-exact Python models, the case generator and the accuracy run |
| `murphi/` | the history-ordering and accumulator-pipeline models |
| `tests/` | unit testbenches (`unit/`), the pin-level testbench (`top/`), simulation models written here (`sim/`), test inputs written by the project (`cases/`) and the planted-fault table |
| `doc/` | specification hub and unit chapters (`spec/`), interface, pin and bank plan, clock and reset plan, review table |
| `scripts/` | CI, synthesis, place and route, crossing and pin checks |
| `runs/` | records of the runs that decided something |

## Build and test

The test command is

    make test

and `.ci/run` installs what it needs and calls it. It lints every unit with
Verilator, runs the unit testbenches and the pin-level testbench, synthesizes
the whole design with `synth_ecp5`, packs it for the device, checks every port
against the pin table, and plants the faults of `tests/mutations.csv` in
copies of the tree. It ends with a line `N passed, N failed`, and it fails on
any failure that `tests/known_failures.txt` does not list.

Other targets, run outside CI:

| Target | Does |
|---|---|
| `make accuracy` | fixed-point against floating-point RMS delay error at the specification's SNR points |
| `make model` | both Murphi models (needs `apt-get install rumur`) |
| `make ooc` | every unit out of context on three seeds |
| `make release` | place and route on four seeds, crossing check, bitstream pack |
| `make results` | all of the above from the committed files |

`build/` is where every stage writes. Make it a link to a folder outside the
checkout if you like; a stage is skipped only when the content of its inputs
is unchanged.

## Status

See the known-issues list below for everything that is not met.

## Known issues
