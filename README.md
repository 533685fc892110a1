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
about 44,000 cells and 12 SRAM macros on ASAP7, timed at SS 0.63 V 100 C.

![placed design of run R5c, cells coloured by unit, macros outlined](runs/placement.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports,
ring frames and registers are in [doc/interface.rst](doc/interface.rst), and the
review findings with the tests that cover them are in
[doc/design_review.rst](doc/design_review.rst).

## Status

The frozen design is not signed off. The whole sign-off run of the routed,
filled database of run R5c (`signoff run signoff/tieq.toml`, record
[runs/011](runs/011_frozen_signoff.rst), built from the flow of commit 42fc050) passed
setup, hold, DRC, LVS, routing, equivalence, gate simulation, crossings,
power, IR drop and the die-area goal, and every own check passed on it. Three
misses stand open in [signoff/pending](signoff/pending): slew on 42 pins
(worst 533 ps against 320 ps), clock slew on 6 register clock pins at TT
(109 ps against 60 ps) and port skew at three ADC port registers (48.3 ps
against 47.1 ps). `make closure` runs the Vt-swap stage of the frozen flow,
which found nothing to swap on R5c.

The RTL changed once after the freeze of commit e5ac1c9: the error mapper
keeps four copies of the rotated error (commit 8c9ae2a), because the
sign-off report of R4 put its worst path on that register's 55 loads. The
outline is the one fixed at RTL freeze.

The kit update is scripted but not yet applied to R5c. `make kit` builds the
updated kit from the installed files (33 banned cells marked `dont_use`,
+10% wire capacitance on M1 to M3 and +6% on M4 to M7) and checks it, and
`make eco` runs `eco/kit_update.tcl` on a copy of the frozen database, with
`signoff/tieq_eco.toml` as its sign-off. The ECO scripts were developed on
the earlier database E8 of the old RTL, whose 89 SLVT scan flops they
replaced. R5c itself holds no banned cell (`scripts/check_banned_cells.py`
on its netlist: 0 of 43,625), because the frozen flow bars SLVT flops and
the platform bars the arithmetic cells. Incremental routing of the
ECO's new nets was still being brought up, so no ECO database and no run of
`signoff/tieq_eco.toml` stand yet.

## Release 1.0

Release 1.0 is not made: the frozen design has three open misses, and the
kit-update ECO has not been signed off. What this commit delivers is the
flow that rebuilds the routed, filled frozen database of run R5c and its
GDS, and the hand-off views that `make views VIEW_VARIANT=closure` writes (LEF abstract,
Liberty and SPEF at SS, TT and FF, netlist, one SDC per mode), with the pin
order in `flow/pin_order.txt` and the integration notes in
[doc/integration.rst](doc/integration.rst). `signoff run --release` was not
run, because no configuration passes.

The table below compares the specification's targets with measured results.
Bench and layout figures come from the sign-off run of R5c (flow of commit 42fc050)
unless another run is named; every run is listed in
[runs/runs.rst](runs/runs.rst).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | 4 samples/cycle | 4.000 | bench `test=workload`, sign-off R5c |
| Phase updates | at least 249.4 per 1,000 cycles | 250.0 | bench `test=workload`, sign-off R5c |
| ADC to output | at most 7 cycles | 5 cycles | bench assertion, sign-off R5c |
| Error to tap in use | at most 14 cycles | 12 cycles | bench assertion, sign-off R5c |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | sign-off R5c |
| Coverage | 90% of lines and branches | 99.9% and 99.4% | sign-off R5c |
| Cells | 48,000 planned (96,000 ceiling) | 41,965 at synthesis, 43,625 routed | sign-off R5c, `scripts/check_vt_share.py` |
| Die area | at most 14,180 um2 | 14,176 um2 (266.233 x 53.247 um) | sign-off R5c |
| Starting utilization | 52% | 52.6% | `scripts/check_floorplan.tcl`, R5c |
| Setup slack at SS | at least 0 | +21.7 ps | sign-off R5c |
| Hold slack | at least 0 | +11.0 ps (FF) | sign-off R5c |
| Setup and hold uncertainty | 28 ps and 8 ps | in the SDC, checked by sign-off | sign-off R5c |
| Slew | at most 320 ps | 533 ps on 42 pins, open | sign-off R5c |
| Clock slew | at most 60 ps | 109 ps at TT on 6 pins, open | sign-off R5c |
| Port skew, clk | at most 47.1 ps | 48.3 ps, open | sign-off R5c |
| SLVT share | at most 32% (frozen target 29%) | 30.3% | `scripts/check_vt_share.py`, R5c |
| Register skew at SS | about 35 ps (plan) | 25 ps placement, 77 ps extracted | `scripts/report_clock_tree.tcl`, R5c |
| Hold buffers | hundreds (plan) | 1,541 at the tree, 97 at global route | R5c logs, runs/010 |
| Scan chains | at most 250 flops | 32 chains, at most 131 flops, shift passes | `scripts/check_scan_shift.sh`, R5c |
| Static IR drop | at most 3% per rail | 1.88% VDD, 2.32% VSS | sign-off R5c |
| DRC, LVS, routing | clean | 0, passed, 0 markers | sign-off R5c |


## Tools

The project needs the installed `signoff` command, which is its sign-off, and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys (with `read_slang`),
Verilator, Icarus Verilog, KLayout and Python 3.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the bench,
mutants, coverage and the kit update's checks beside the flow through global
placement with the scan chains stitched, then the early sign-off on that
database and the project's own checks, each also on its failing case. On
that database the floorplan check skips the macro row halos, which only a
legalized placement keeps; `make check-floorplan` and `make final-checks`
judge them. The commands are listed below.

| Command | What it does |
|---|---|
| `make ci` | bench, mutants and coverage, kit-update checks, flow through global placement, early sign-off, floorplan, scan shift, SLVT and reset checks with their failing cases |
| `make synth`, `make floorplan`, `make place`, `make route`, `make final` | flow stages, each saving its database under `build/flow`; a stage whose inputs changed in content runs again with every later one |
| `make closure` | the frozen design, in the flow variant `closure`: Vt swap on the routed database (`flow/vt_swap.tcl`), then slew repair and clock-leaf split with incremental routing (`flow/route_repair.tcl`) |
| `make kit` | the updated kit under `build/kit` from the installed ASAP7 files, checked against them |
| `make eco` | the kit-update ECO on a copy of the frozen database (`eco/`), in the flow variant `eco` |
| `make views VIEW_VARIANT=closure` or `eco` | hand-off views under `build/views`: GDS, LEF abstract, Liberty and SPEF at SS, TT and FF, netlist, one SDC per mode |
| `make final-checks`, `make eco-checks` | the project's own checks on the frozen or the ECO database: floorplan targets, scan shift, SLVT share, clock skew and insertion delay, four-state reset, and banned cells on the ECO |
| `make early` | `signoff run --early` on the placed database |
| `make placement-picture` | `runs/placement.png` style picture of a placed database, cells coloured by unit |
| `make signoff` | rebuilds from synthesis to GDS, the closure and the ECO, runs `signoff run` on `signoff/tieq.toml` and `signoff/tieq_eco.toml` with the own checks of each, and writes the views of both |

`build/` may be a link to a cache folder; every result is rebuilt from committed
files. Checks of the project's own cover only what `signoff` does not measure:
`scripts/check_floorplan.tcl`, `scripts/check_scan_shift.sh`,
`scripts/check_vt_share.py`, `scripts/report_clock_tree.tcl`,
`scripts/report_placed_timing.tcl`, `scripts/check_kit_update.py`,
`scripts/check_banned_cells.py`, the view checks `scripts/check_views_*.tcl`
and the four-state reset simulation `tests/benches/tieq_reset_x_tb.v`
(`scripts/check_reset_x.sh`).
