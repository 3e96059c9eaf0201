# Release checks: coverage, netlist smoke test, four-state run

Three checks run outside CI before a release, one after another from
`scripts/release_checks.sh`. Each prints one `PASS` or `FAIL` line and exits
non-zero on failure. A missing tool, file or report section, a crash or a
time-out is a failure. The script ends with a summary of the three result
lines and the wall time of each. Build output goes to `build/release_checks/`.

| Check | Script | Pass condition |
|---|---|---|
| Line coverage | `coverage.sh` | the pin-level testbench passes on `short_schedule` and covers at least 90 % of the lines of `rtl/` |
| Netlist smoke test | `netlist_smoke.sh` | the pin-level testbench passes on `short_schedule` with the synthesized netlist in place of the RTL |
| Four-state run | `four_state.sh` | no output of `receiver_top` is X, or Z where it must be driven, after the domains leave reset |

## Line coverage

`coverage.sh` builds `tests/top/tb_receiver_top.v` exactly as
`tests/top/run.sh` does, with `--coverage-line` added, and runs the case with
the same pass condition. `verilator_coverage` writes an lcov file, and
`coverage_summary.py` turns it into a table per file of `rtl/` with the total.
Annotated sources, with unreached lines marked `%000000`, are written beside
it. The ECP5 cell models live in `tests/sim/`, so nothing in `rtl/` needs to
be excluded. Modules that are never elaborated carry no coverage points and
are listed separately.

The four ROM files (`*_rom.v`) are case tables with one line per word. Only
the words that the case reads are covered, so the summary also prints the
figure without them. The 90 % target applies to the total.

## Netlist smoke test

`netlist_smoke.sh` synthesizes `receiver_top` with `synth_ecp5 -nowidelut`,
renames the module to `receiver_top_netlist` and writes it with
`write_verilog -noattr`. `receiver_top_wrapper.v` then stands in for
`receiver_top`. It instantiates the netlist and hands the testbench the
internal nets it reads (the SDRAM output enable and data, the clocks and the
correction and FFT streams of the stream check) by hierarchical reference.
Some probe nets do not survive synthesis under their own names and read as
zero, so the netlist run must not use `+probe`.

The cells are simulated with these models:

| Cells | Model |
|---|---|
| `LUT4`, `CCU2C`, `TRELLIS_FF`, `TRELLIS_DPR16X4` | yosys `ecp5/cells_sim.v`, read in place from `yosys-config --datdir` |
| `$_TBUF_` (the SDRAM DQ and MDIO tristates) | yosys `simcells.v`, read in place |
| `EHXPLLL`, `IDDRX1F`, `ODDRX1F` | `tests/sim/ecp5_models.v` |
| `MULT18X18D` | `tests/release/mult18x18d_model.v` |
| `DP16KD` | none yet |

yosys ships `MULT18X18D` only as a black box in `cells_bb.v`, so we model it
here. The model supports the A, B, pipeline and output registers on `CLK0`,
`CE0` and `RST0` with a synchronous reset and stops the run on any other
setting. `mult_registered` uses the registered form and the multipliers that
yosys infers use the plain one. Over 2,997 random and full-scale products the
model gives the same results as the behavioural branch of `mult_registered`.
`cells_bb.v` is not read, because it holds only black boxes and would
duplicate the cells of `ecp5_models.v`.

Before the build the script checks that every cell type in the netlist has a
model, and a module marked `(* blackbox *)` does not count. `DP16KD` is
declared that way in `cells_sim.v` (parameters and ports, no behaviour), so
the check stops with `no simulation model of DP16KD` until we write a model
of our own. The netlist holds 132 of them, among them every port FIFO. Without
the check the run goes on with every EBR reading zero, the four port readers
fault on the word-0 marker as soon as the ports start, and the testbench
stops at 927 µs with `timeline did not start`.

Verilator needs about 14 minutes with four jobs to build the netlist
testbench. Most of that goes into one large C++ file. The unmodelled run
reached 927 µs of simulated time in under a minute.

## Four-state run

`tb_four_state.v` runs the whole `receiver_top` RTL in Icarus Verilog with
`tests/sim/ecp5_models.v` for the cells. Board reset is asserted for 0.5 µs
and released with the reference, the oscillator and the four port clocks
running and the ports idle. At 6.5 µs the SPI host reads IDENTITY, which
drives MISO through its data bits. The run ends at 20 µs.

Every output and inout is watched. A pin is unknown when any bit is X, or Z
while it must be driven. These pins may be Z:

* `sdram_dq` while the controller's `sdram_dq_oe` is low, when it is not
  judged at all (no SDRAM is fitted, and a weak pull-down holds the bus),
* `spi_miso` while `spi_cs_n` is high,
* `mdio`, which has the board pull-up as in the top-level testbench.

An unknown stretch of zero length is not counted. `spi_miso_oe` follows
`spi_cs_n` combinationally, so MISO reads Z for one delta cycle after the
chip select falls, which is an ordering race and not a fault. The check
fails on any unknown stretch after all four domain resets (ctrl, dsp, track
and mem) are released, and on an IDENTITY read that is wrong or has unknown
MISO bits. The summary gives each pin's last unknown time.

Icarus rejects `rtl/port/lvds_port.v` because `rd_valid` is declared after
the FIFO instance that drives it. The script builds from a copy with the
declaration moved up and prints a `NOTE` line while that copy differs; the RTL was corrected in the same commit as these checks.

`four_state.sh --plant` forces `cal_tone_en` to X for 1 µs at 12 µs, and the
check must fail.

## Results

These figures come from `short_schedule` on the tree of commit ed1dd6b at about 17:30, run on 2026-12-20 with `scripts/release_checks.sh`; that
testbench itself passed in the coverage build.

| Check | Result | Wall time |
|---|---|---|
| Line coverage | FAIL, 62.6 % of 6,175 lines (89.6 % of 3,110 without the ROM tables) | 209 s |
| Netlist smoke test | FAIL, no simulation model of `DP16KD` | 249 s (synthesis and the model check) |
| Four-state run | PASS, every output known from 2.075 µs, domains out of reset by 2.319 µs | 12 s |

The least-covered logic files are `ctrl_status_link.v` (36.6 %),
`mdio_master.v` (40.4 %), `ctrl_mdio_link.v` (51.4 %), `receiver_top.v`
(68.5 %, the status word multiplexers), `tone_correlator.v` (74.1 %),
`ctrl_shadow.v` (77.8 %), `lvds_port.v` (83.8 %) and `timeline.v` (84.1 %).
The case reads only STATUS and IRQ_STATUS, never uses MDIO or the
calibration tone and has no port fault, which accounts for most of the
unreached lines.

Each check was also seen to fail on a planted error: a coverage file with an
unparsed line, a copy of the netlist script that looks for the
`MULT18X18D` model in a missing file, the `--plant` run of the four-state
check, and a run of `release_checks.sh` without yosys on the path.
