<!-- ======================================================================
     README.md   TIEQ interleave-mismatch equalizer
     ====================================================================== -->

# TIEQ interleave-mismatch equalizer

TIEQ removes the gain, skew and bandwidth mismatch of the 64-way time-interleaved
ADC of a direct-sampling DOCSIS 4.0 cable receiver. It takes four 10-bit samples
per cycle of a 1.0625 GHz clock (4.25 GS/s), filters each with an 8-tap FIR whose
taps are chosen by the sample's ADC phase, and adapts the 64 phases' taps by
delayed LMS from the demodulator's slicer errors. A 100 MHz register ring sets the
step size and freeze, loads and reads taps, and reads status. The block is flat,
about 42,000 cells and 12 SRAM macros on ASAP7, timed at SS 0.63 V 100 C.

![routed layout of run R4](runs/layout.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports,
ring frames and registers are in [doc/interface.rst](doc/interface.rst), and the
review findings with the tests that cover them are in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is not signed off. RTL, reference model, testbench, constraints,
scan, floorplan, power grid, clock tree and routing are in place, and a routed,
filled database and GDS exist (run R4). The whole sign-off run on it
(`signoff run signoff/tieq.toml`, record
[runs/006](runs/006_routed_signoff_first.rst)) gave SIGNOFF FAIL: 24 checks
passed, and setup at SS, port skew at one chain head, slew, port buffers on
nine scan inputs and static IR drop failed. `make eco` then swaps the Vt of
cells on the failing paths on the routed database (`flow/eco.tcl`, record
[runs/007](runs/007_eco_vt_swap.rst)), which left one setup miss of 6.5 ps.
Repairs that add cells or wires on the routed database stop in the tools and
remain open. Each miss stands in [signoff/pending](signoff/pending) with its
figure and cause.

RTL freeze is declared on the RTL of commit e5ac1c9 (`rtl/` and `design.json`),
from which runs P6 to R4 were built. Later RTL changes need a reason from a
report, a review or a failing test.

The table below compares the specification's targets with measured results.
Bench figures come from `signoff run signoff/tieq.toml --only design,bench`,
layout figures from the runs of [runs/runs.rst](runs/runs.rst).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | 4 samples/cycle | 4.000 | bench `test=workload` |
| Phase updates | at least 249.4 per 1,000 cycles | 250.0 | bench `test=workload` |
| ADC to output | at most 7 cycles | 5 cycles | bench assertion |
| Error to tap in use | at most 14 cycles | 12 cycles | bench assertion |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | sign-off run R4 |
| Coverage | 90% of lines and branches | 99.9% and 99.4% | sign-off run R4 |
| Cells | 48,000 planned (96,000 ceiling) | 41,762 at synthesis, 47,266 placed | run 001, sign-off run R4 |
| Starting utilization | 52% | 52.5% | `scripts/check_floorplan.tcl` |
| Setup slack at SS | at least 0 | -6.5 ps at 1 endpoint after the ECO (-22.8 ps before), open | sign-off runs E8 and R4 |
| Hold slack | at least 0 | +8.2 ps (FF) | sign-off run R4 |
| Setup and hold uncertainty | 28 ps and 8 ps | in the SDC, checked by sign-off | sign-off run R4 |
| SLVT share | at most 32% (frozen target 29%) | 29.8% | `scripts/check_vt_share.py`, run E8 |
| Scan chains | at most 250 flops | 32 chains, at most 132 flops, shift passes | `scripts/check_scan_shift.sh`, run R4 |
| Static IR drop | at most 3% per rail | 4.15% VDD, 3.77% VSS, open | `signoff ... --only power,ir`, run R4 |
| DRC, LVS, routing | clean | 0, passed, 0 markers | sign-off run R4 |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys (with `read_slang`),
Verilator, Icarus Verilog, KLayout and Python 3.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the bench,
mutants and coverage beside the flow through detailed placement, then the early
sign-off on the placed database and the project's own checks, each also on its
failing case. The commands are listed below.

| Command | What it does |
|---|---|
| `make ci` | bench, mutants and coverage, flow through placement, early sign-off, floorplan, scan shift, SLVT and reset checks with their failing cases |
| `make synth`, `make floorplan`, `make place`, `make route`, `make final` | flow stages, each saving its database under `build/flow`; a stage whose inputs changed in content runs again with every later one |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | floorplan, pin, macro, track, layer and scan-chain targets on the placed database |
| `make check-scan` | a shift through every scan chain of the placed netlist |
| `make final-checks` | the project's own checks on the database after the ECO: floorplan targets, scan shift, SLVT share, clock skew and insertion delay, four-state reset |
| `make eco` | Vt swap on the failing paths of the routed database, in the flow variant `eco` |
| `make signoff` | rebuilds from synthesis to GDS and through the ECO, then runs `signoff run signoff/tieq.toml` and `make final-checks` |

`build/` may be a link to a cache folder; every result is rebuilt from committed
files. Checks of the project's own cover only what `signoff` does not measure:
`scripts/check_floorplan.tcl`, `scripts/check_scan_shift.sh`,
`scripts/check_vt_share.py`, `scripts/report_clock_tree.tcl`,
`scripts/report_placed_timing.tcl` and the four-state reset simulation
`tests/benches/tieq_reset_x_tb.v` (`scripts/check_reset_x.sh`).
