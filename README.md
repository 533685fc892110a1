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

The frozen design is not signed off: one miss stays open. The whole sign-off
run of the closure database (`signoff run signoff/tieq.toml --record`, run
RR1d, record [runs/013](runs/013_route_repair.rst)) passed setup (+23.4 ps
at SS), hold (+10.5 ps at FF), clock slew (48.7 ps at TT), port skew
(32.9 ps), DRC, LVS, routing, equivalence, gate simulation, crossings,
power, IR drop and the die-area goal, and every own check passed on it
(`make final-checks`). Its report also fails the clocks check on the two
pending rows that RR1d made unneeded; they were removed afterwards, and
`signoff run signoff/tieq.toml --only clocks,electrical` then passed clocks
(16 of 16 items) and left electrical open, on RR1d and on the ECO K8. The open
miss is slew on 3 pins (519 ps against 320 ps), the loads of the input port
`test_mode`, which has no buffer because the flow's port buffering skips
inputs under case analysis ([signoff/pending](signoff/pending)).

RR1d is R5c (runs/010, 011) taken through the new closure stage
`flow/route_repair.tcl`: `repair_design` on the extraction, which fixed the
nets that buffer removal at global route had left with one small driver,
and a split of the two clock leaves whose slow edge caused the clock-slew
and port-skew misses. The stage routes every signal net again from the
global route's guides, because the detailed router stopped on DRT-1231 at an
untouched flop pin whenever the start wires were kept (RR1b, RR1c, K5). The
trial ran in the flow variant `rr1` from the closure stage's Vt-swap output
of R5c, and its result became the `closure` variant; `make closure` now runs
the same stages, but no clean checkout has run `make signoff` whole.

The RTL changed once after the freeze of commit e5ac1c9: the error mapper
keeps four copies of the rotated error (commit 8c9ae2a), because the
sign-off report of R4 put its worst path on that register's 55 loads. The
outline is the one fixed at RTL freeze.

The kit update is applied by ECO. `make kit` builds the updated kit from the
installed files (33 banned cells marked `dont_use`, +10% wire capacitance on
M1 to M3 and +6% on M4 to M7) and checks it; `make eco` runs
`eco/kit_update.tcl` on a copy of the frozen database, with
`signoff/tieq_eco.toml` as its sign-off (record
[runs/014](runs/014_kit_update_r5c.rst)). The frozen database holds no banned
cell (the frozen flow bars SLVT flops, the platform the arithmetic cells),
so the update is its wire capacitance. On RR1d it costs 12.2 ps of setup at
SS and adds the port pin of `test_mode` to the frozen slew miss. The ECO
database of this commit (run K8) was made with `KIT_ECO_ROUND=0`, Vt swaps
only and every wire kept, because its edit round would route the whole die
again (about 80 minutes). Its sign-off (`signoff run signoff/tieq_eco.toml
--record`) passed setup (+11.2 ps at SS), hold (+12.0 ps at FF), the frozen
table (ports, pins, pin order, outline, clock tree, placement unchanged),
equivalence with the frozen netlist, clocks, DRC, LVS, IR drop and power, and
every own check passed (`make eco-checks`: 0 banned instances, SLVT 30.24%);
the slew miss on the `test_mode` net (4 pins, 551 ps) stays open, and its
report also failed the two clock rows of `signoff/pending` that were no
longer needed, which were removed afterwards.

## Release 1.0

Release 1.0 is not made: the frozen design has one open miss, and the ECO
carries it too. `signoff run --release` was not run, because no configuration
passes. What this commit delivers is the flow that rebuilds the frozen
database and its ECO, and the hand-off views that `make views` writes for
both (LEF abstract, Liberty and SPEF at SS, TT and FF, netlist, one SDC per
mode, GDS), with the pin order in `flow/pin_order.txt` and the integration
notes in [doc/integration.rst](doc/integration.rst). The views of this
commit's figures were written from RR1d (`closure`) and its ECO (`eco`).

The table below compares the specification's targets with measured results.
Bench and layout figures come from the sign-off run of RR1d (closure stages
of commit a79383d on the routed R5c, whose stages up to routing are those of
commit 42fc050) unless another run is named; every run is listed in
[runs/runs.rst](runs/runs.rst).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | 4 samples/cycle | 4.000 | bench `test=workload`, sign-off RR1d |
| Phase updates | at least 249.4 per 1,000 cycles | 250.0 | bench `test=workload`, sign-off RR1d |
| ADC to output | at most 7 cycles | 5 cycles | bench assertion, sign-off RR1d |
| Error to tap in use | at most 14 cycles | 12 cycles | bench assertion, sign-off RR1d |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | sign-off RR1d |
| Coverage | 90% of lines and branches | 99.9% and 99.4% | sign-off RR1d |
| Cells | 48,000 planned (96,000 ceiling) | 41,965 at synthesis, 43,644 routed | sign-off RR1d, `scripts/check_vt_share.py` |
| Die area | at most 14,180 um2 | 14,176 um2 (266.233 x 53.247 um) | sign-off RR1d |
| Starting utilization | 52% | 52.6% | `scripts/check_floorplan.tcl`, RR1d |
| Setup slack at SS | at least 0 (frozen aim 25 ps) | +23.4 ps | sign-off RR1d |
| Hold slack | at least 0 | +10.5 ps (FF) | sign-off RR1d |
| Setup and hold uncertainty | 28 ps and 8 ps | in the SDC, checked by sign-off | sign-off RR1d |
| Slew | at most 320 ps | 519 ps on 3 pins (port `test_mode`), open | sign-off RR1d |
| Clock slew | at most 60 ps | 48.7 ps at TT | sign-off RR1d |
| Port skew, clk | at most 47.1 ps | 32.9 ps | sign-off RR1d |
| SLVT share | at most 32% (frozen target 29%) | 30.2% (K8: 30.24%) | `scripts/check_vt_share.py`, RR1d |
| Register skew at SS | about 35 ps (plan) | 25 ps placement (R5c), 52.5 ps extracted | `scripts/report_clock_tree.tcl`, RR1d |
| Hold buffers | hundreds (plan) | 1,541 at the tree, 97 at global route | R5c logs, runs/010 |
| Scan chains | at most 250 flops | 32 chains, at most 132 flops, shift passes | `scripts/check_scan_shift.sh`, RR1d |
| Static IR drop | at most 3% per rail | 1.88% VDD, 2.32% VSS | sign-off RR1d |
| DRC, LVS, routing | clean | 0, passed, 0 markers | sign-off RR1d |
| Kit-update ECO | SIGNOFF PASS, no banned cell | open: slew on the `test_mode` net (4 pins, 551 ps); setup +11.2 ps SS; 0 banned instances | sign-off of K8, `scripts/check_banned_cells.py` |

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
