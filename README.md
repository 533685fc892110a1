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
about 39,000 cells and 12 SRAM macros on ASAP7, timed at SS 0.63 V 100 C.

![placed layout](runs/layout.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports,
ring frames and registers are in [doc/interface.rst](doc/interface.rst), and the
review findings with the tests that cover them are in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is not signed off. RTL, reference model, testbench and the flow
through detailed placement are in place. Clock tree, routing, the whole sign-off
run and the kit-update ECO are not done yet.

The table below compares the specification's targets with measured results.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 4 samples/cycle | see runs/ | bench `test=workload` |
| Phase updates | 249.4 per 1,000 cycles | see runs/ | bench `test=workload` |
| ADC to output | at most 7 cycles | 5 cycles | bench assertion |
| Error to tap in use | at most 14 cycles | 12 cycles | bench assertion |
| Placed setup slack at SS | at least -47 ps (5% of period) | see runs/ | runs/runs.rst |
| SLVT share | at most 32% (frozen target 29%) | see runs/ | `scripts/check_vt_share.py` |
| Starting utilization | 52% | see runs/ | `scripts/check_floorplan.tcl` |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys (with `read_slang`),
Verilator, Icarus Verilog, KLayout and Python 3.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, mutants, flow through global placement, early sign-off, floorplan check |
| `make synth`, `make floorplan`, `make place` | flow stages, each saving its database under `build/flow` |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the floorplan and scan target check on the placed database |

`build/` may be a link to a cache folder; every result is rebuilt from committed
files.
