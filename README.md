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

![placed layout](runs/layout.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports,
ring frames and registers are in [doc/interface.rst](doc/interface.rst), and the
review findings with the tests that cover them are in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is not signed off. The RTL, reference model, testbench, constraints
and the flow through detailed placement with scan chains are in place, and CI
runs them. A first clock tree and global route exist (run R1). The clock tree
of the plan, detailed routing, the whole sign-off run, RTL freeze and the
kit-update ECO are still to come, and the SLVT share is over the frozen
target (signoff/pending).

The table below compares the specification's targets with measured results.
Bench figures come from `signoff run signoff/tieq.toml --only design,bench`,
placement figures from run P6 of [runs/runs.rst](runs/runs.rst) (RTL of commit
e5ac1c9).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | 4 samples/cycle | 4.000 | bench `test=workload` |
| Phase updates | at least 249.4 per 1,000 cycles | 250.0 | bench `test=workload` |
| ADC to output | at most 7 cycles | 5 cycles | bench assertion |
| Error to tap in use | at most 14 cycles | 12 cycles | bench assertion |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | `signoff ... --only mutants` |
| Cells | 48,000 planned (96,000 ceiling) | 41,762 at synthesis | run 001 |
| Starting utilization | 52% | 52.5% | `scripts/check_floorplan.tcl` |
| Placed setup slack at SS | at least -47 ps | -34.7 ps | run P6 |
| Setup slack after global route | at least 0 | -7.3 ps (flow's own) | run R1 |
| SLVT share | at most 32% (frozen target 29%) | 35.0% at placement, 31.0% after the tree, open | runs P6, R1 |
| Scan chains | at most 250 flops | 32 chains, at most 132 flops | `scripts/check_scan_shift.sh` |
| Static IR drop | at most 3% per rail | not measured yet | |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys (with `read_slang`),
Verilator, Icarus Verilog, KLayout and Python 3.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the bench and
mutants beside the flow through detailed placement, then the early sign-off on
the placed database and the project's own checks. The commands are listed
below.

| Command | What it does |
|---|---|
| `make ci` | bench and mutants, flow through placement, early sign-off, floorplan, scan shift and SLVT checks with their failing cases |
| `make synth`, `make floorplan`, `make place`, `make route` | flow stages, each saving its database under `build/flow` |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | floorplan, pin, macro, layer and scan-chain targets on the placed database |
| `make check-scan` | a shift through every scan chain of the placed netlist |
| `make signoff` | the whole sign-off run on the final database |

`build/` may be a link to a cache folder; every result is rebuilt from committed
files. Checks of the project's own cover only what `signoff` does not measure:
`scripts/check_floorplan.tcl`, `scripts/check_scan_shift.sh`,
`scripts/check_vt_share.py`, `scripts/report_placed_timing.tcl` and the
four-state reset simulation `tests/benches/tieq_reset_x_tb.v`.
