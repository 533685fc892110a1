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

Release 1.1 is signed off at commit 218b53a: one `make signoff CORES=12`
on a clean clone of it (run REL11C) gives `SIGNOFF PASS tieq` and
`SIGNOFF PASS tieq_eco` with every own check passing, and the `--record`
and `--release` runs of each on REL11C's results pass too. Later commits
change only records, documents and a report of the product-tree stages'
setup slack (`make final-stage-slack`), which `make signoff` now runs after
each sign-off. It draws 103.4 mW at TT on the workload against 137.6 mW in
release 1.0, at the same footprint, function and limits
([runs/018](runs/018_release_1_1.rst)). REL11C repeats the figures of REL11,
the first clean-clone run of the same flow inputs (commit 583735e), which
the tables below name, and so does REL11D, a rebuild of commit 62879fa that
gave the stage report ([runs/019](runs/019_tree_stage_slack.rst)). Release 1.0 stays buildable: commit b64b4df rebuilds
it with one `make signoff`.

## Release 1.1

Release 1.1 gates each register-file port clock by its port's enable
(specification 4.6; RTL of commit 86aa46d), moves SLVT cells with slack to
LVT after routing, changes the clock tree stage, and repairs hold after the
route-repair stage splits a clock leaf ([runs/017](runs/017_gated_macro_clocks.rst),
[runs/018](runs/018_release_1_1.rst)). The kit-update ECO is applied again
to the new frozen database; it opened no edit round. The footprint
(outline, pins and pin order, supply pins, macro places) compares equal to
release 1.0's with `scripts/compare_footprint.py`
([runs/018_footprint_1_0_vs_1_1.txt](runs/018_footprint_1_0_vs_1_1.txt)); the
1.0 reference is 1.0's pin-placement database rebuilt from b64b4df, not its
released abstract.

Before and after, from the sign-off runs of release 1.0 (RR1e, K9) and of
REL11, with `scripts/power_breakdown.py` and `scripts/report_clock_tree.tcl`:

| Figure | Release 1.0 (b64b4df) | Release 1.1 (REL11, 583735e) |
|---|---|---|
| Power at TT, workload | 137.6 mW (ECO 137.9) | 103.4 mW (ECO 103.7); goal at most 127.0 |
| Macro clock pins | 65.7 mW | 32.6 mW |
| Macros in all | 115.4 mW | 82.3 mW |
| Combinational, sequential, clock | 13.9, 4.8, 3.5 mW | 12.9, 4.8, 3.4 mW |
| Leakage | 1.69 mW | 1.59 mW |
| SLVT share | 30.24% | 5.57% (aim at most 29%) |
| Hold buffers | 1,635 | 1,993 (aim at most 600: missed) |
| Register skew at SS, extracted | 51.8 ps | 44.2 ps (aim at most 40: missed) |
| Macro clock advance at SS | +11.2 ps | -11.6 ps (macros after the register mean: missed) |
| Setup at SS | +18.0 ps (ECO +13.8) | +23.7 ps (ECO +15.0) |
| Hold at FF | +10.3 ps | +11.1 ps func, +3.3 ps shift (aim +10: missed in shift) |
| Clock slew at TT | 49.0 ps | 45.5 ps |
| Port skew, clk | 32.9 ps | 24.8 ps |
| IR drop, worst rail | 2.32% | 1.64% |
| Cells, cell area | 43,648, 5,699 um2 | 43,970, 5,747 um2 |

Aims missed, with their causes in [runs/018](runs/018_release_1_1.rst)
section 6: hold buffers (the late tap-bank macros of lanes 0 and 3 and the
scan links' hold margin; tree attempts G1, G3 and G4 did not bring them
down), register skew (trunk wires extract about twice as slow as the tree
stage sees them), the macro clock advance (the gates add their delay to the
bank macros' branch), and hold in shift mode at the reset input. The route
repair still routes every signal net again.

The table below compares the specification's targets with the results of
release 1.1. Figures come from the REL11 sign-off of `signoff/tieq.toml`
(commit 583735e; record [runs/018](runs/018_release_1_1.rst)) unless another
run is named; every run is listed in [runs/runs.rst](runs/runs.rst).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | 4 samples/cycle | 4.000 | bench `test=workload`, REL11 |
| Phase updates | at least 249.4 per 1,000 cycles | 250.0 | bench `test=workload`, REL11 |
| ADC to output | at most 7 cycles | 5 cycles | bench assertion, REL11 |
| Error to tap in use | at most 14 cycles | 12 cycles | bench assertion, REL11 |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | REL11 |
| Coverage | 90% of lines and branches | 99.9% and 99.4% | REL11 |
| Cells | 48,000 planned (96,000 ceiling) | 41,974 at synthesis, 43,970 routed | REL11, `scripts/check_vt_share.py` |
| Die area | at most 14,180 um2 | 14,176 um2 (266.233 x 53.247 um) | REL11 |
| Starting utilization | 52% | 52.6% | `scripts/check_floorplan.tcl`, REL11 |
| Setup slack at SS | at least 0 | +23.7 ps (ECO +15.0 ps) | REL11 |
| Setup slack of the product-tree stages at SS | at least 25 ps in the frozen design (aim) | +36.3 ps edge 4, +64.3 ps edge 5 (ECO: +21.5 ps, +51.2 ps) | `scripts/report_stage_slack.tcl` on sign-off's extraction, REL11D |
| Hold slack | at least 0 (aim +10 ps at FF) | +3.3 ps (FF, shift), +11.1 ps (FF, func) | REL11 |
| Setup and hold uncertainty | 28 ps and 8 ps | in the SDC, checked by sign-off | REL11 |
| Slew | at most 320 ps | met (0 pins over) | REL11 |
| Clock slew | at most 60 ps | 45.5 ps at TT | REL11 |
| Port skew, clk | at most 47.1 ps | 24.8 ps | REL11 |
| SLVT share | at most 32% (aim 29% in the frozen design) | 5.57% (ECO: 5.57%) | `scripts/check_vt_share.py`, REL11 |
| Register skew at SS | at most 40 ps extracted (aim) | 44.2 ps | `scripts/report_clock_tree.tcl`, REL11 |
| Macro clock arrival | at or ahead of the register mean | 11.6 ps after (SS) | `scripts/report_clock_tree.tcl`, REL11 |
| Hold buffers | at most 600 (aim) | 1,993 | `scripts/power_breakdown.py`, REL11 |
| Scan chains | at most 250 flops | 32 chains, at most 131 flops, shift passes | `scripts/check_scan_shift.sh`, REL11 |
| Static IR drop | at most 3% per rail | 1.34% VDD, 1.64% VSS | REL11 |
| Power | at most 127.0 mW (goal) | 103.4 mW at TT (ECO 103.7 mW) | REL11 |
| DRC, LVS, routing | clean | 0, passed, 0 markers | REL11 |
| Kit-update ECO | SIGNOFF PASS, no banned cell | SIGNOFF PASS; setup +15.0 ps SS, hold +4.7 ps FF (shift); 0 banned instances | REL11, `scripts/check_banned_cells.py` |
| Footprint | unchanged from release 1.0 | FOOTPRINT PASS | `scripts/compare_footprint.py`, runs/018 |

## Release 1.0

Release 1.0 is the frozen TIEQ block and its kit-update ECO, both with
`SIGNOFF PASS`, as rebuilt by the release run from commit da4b32f
(`make final` and `make signoff` with `CORES=12` on a clean clone; [runs/015](runs/015_port_buffer_release.rst)).
It delivers:

- the flow that rebuilds both databases from the RTL (`make signoff`), with
  the closure stages and the ECO as scripts;
- the hand-off views that `make views` writes for both (GDS, LEF abstract,
  Liberty and SPEF at SS, TT and FF, netlist, one SDC per mode), with the
  pin order in `flow/pin_order.txt` and the integration notes in
  [doc/integration.rst](doc/integration.rst);
- the sign-off configurations `signoff/tieq.toml` and `signoff/tieq_eco.toml`
  with their records in `runs/signoff.csv`.

The release bars pass on both: `signoff run signoff/tieq.toml --release`
gave `SIGNOFF PASS tieq` (29 checks, the lock and the record included) and
`signoff run signoff/tieq_eco.toml --release` gave `SIGNOFF PASS tieq_eco`
(30 checks). They ran in the working build on the RR1e and K9 databases,
which equal the release run's, after `--record` runs of each had written
their figures to `runs/signoff.csv`.

Open items: the setup aim of 25 ps at SS (+18.0 ps frozen, +13.8 ps after
the ECO) and the SLVT target of 29% (30.24%) are missed; the SRAM views are
typical only, so timing through a macro, macro power and IR drop are
estimates; no figure rests on silicon.

The closure stage `flow/route_repair.tcl` fixed the last miss at its cause:
the input port `test_mode` drove three gates 164 um away with no buffer,
because the flow's port buffering skips inputs under case analysis (519 ps
against 320 ps in run RR1d). The stage now gives such a port a buffer at
its pin and repeaters along the line to its loads.

In release 1.0 the RTL changed once after the freeze of commit e5ac1c9: the
error mapper keeps four copies of the rotated error (commit 8c9ae2a),
because the sign-off report of R4 put its worst path on that register's 55
loads. Release 1.1 changes the RAM wrappers (commit 86aa46d). The outline is
the one fixed at RTL freeze.

The kit update is applied by ECO. `make kit` builds the updated kit from the
installed files (33 banned cells marked `dont_use`, +10% wire capacitance on
M1 to M3 and +6% on M4 to M7) and checks it; `make eco` runs
`eco/kit_update.tcl` on a copy of the frozen database, with
`signoff/tieq_eco.toml` as its sign-off. The frozen database holds no banned
cell (the frozen flow bars SLVT flops, the platform the arithmetic cells),
so the update is its wire capacitance: it costs 16.4 ps of setup at SS on
the worst path, and 23 cells moved to a faster Vt give back 12.2 ps. No
slew, capacitance or hold miss is left, so the ECO opens no edit round and
keeps every wire (run K9, [runs/015](runs/015_port_buffer_release.rst)).
The release run's sign-off of the ECO database (`signoff run
signoff/tieq_eco.toml`) gave `SIGNOFF PASS tieq_eco`: setup +13.8 ps at SS,
hold +11.2 ps at FF, the frozen table (ports, pins, pin order, outline,
clock tree, placement) with 0 changes, equivalence with the frozen netlist,
clocks, slew, DRC, LVS, IR drop and power; `make eco-checks` passed (0 banned
instances, SLVT 30.28%, scan shift, clock-tree report, floorplan targets,
four-state reset). Its ECO database is identical to that of run K9.

Two aims of release 1.0 were missed: setup margin at SS is +18.0 ps against
the aim of 25 ps, and 30.24% of the cells are SLVT against the target of 29%
(the limit of 32% is met).

The table below compares the specification's targets with measured results.
Bench and layout figures come from the release run's sign-off of
`signoff/tieq.toml` (commit da4b32f, run RR1e's database; record
[runs/015](runs/015_port_buffer_release.rst)) unless another run is named;
every run is listed in [runs/runs.rst](runs/runs.rst).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | 4 samples/cycle | 4.000 | bench `test=workload`, release run |
| Phase updates | at least 249.4 per 1,000 cycles | 250.0 | bench `test=workload`, release run |
| ADC to output | at most 7 cycles | 5 cycles | bench assertion, release run |
| Error to tap in use | at most 14 cycles | 12 cycles | bench assertion, release run |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | release run |
| Coverage | 90% of lines and branches | 99.9% and 99.4% | release run |
| Cells | 48,000 planned (96,000 ceiling) | 41,965 at synthesis, 43,648 routed | release run, `scripts/check_vt_share.py` |
| Die area | at most 14,180 um2 | 14,176 um2 (266.233 x 53.247 um) | release run |
| Starting utilization | 52% | 52.6% | `scripts/check_floorplan.tcl`, release run |
| Setup slack at SS | at least 0 (frozen aim 25 ps) | +18.0 ps (aim missed) | release run |
| Hold slack | at least 0 | +10.3 ps (FF) | release run |
| Setup and hold uncertainty | 28 ps and 8 ps | in the SDC, checked by sign-off | release run |
| Slew | at most 320 ps | met (0 pins over) | release run |
| Clock slew | at most 60 ps | 49.0 ps at TT | release run |
| Port skew, clk | at most 47.1 ps | 32.9 ps | release run |
| SLVT share | at most 32% (frozen target 29%) | 30.24% (ECO: 30.28%) | `scripts/check_vt_share.py`, release run |
| Register skew at SS | about 35 ps (plan) | 25 ps placement (R5c), 51.8 ps extracted | `scripts/report_clock_tree.tcl`, release run |
| Macro clock arrival | at or ahead of the register mean | 11.2 ps ahead (SS) | `scripts/report_clock_tree.tcl`, release run |
| Hold buffers | hundreds (plan) | 1,541 at the tree, 97 at global route | R5c logs, runs/010 |
| Scan chains | at most 250 flops | 32 chains, at most 132 flops, shift passes | `scripts/check_scan_shift.sh`, release run |
| Static IR drop | at most 3% per rail | 1.88% VDD, 2.32% VSS | release run |
| Power | (estimate) | 137.6 mW at TT | release run |
| DRC, LVS, routing | clean | 0, passed, 0 markers | release run |
| Kit-update ECO | SIGNOFF PASS, no banned cell | SIGNOFF PASS; setup +13.8 ps SS, hold +11.2 ps FF; 0 banned instances | release run, `scripts/check_banned_cells.py` |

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
| `make ci` | bench, mutants and coverage, kit-update checks, flow through global placement, early sign-off, floorplan, scan shift, SLVT, reset and gated RAM checks with their failing cases, and the footprint comparison's failing case |
| `make synth`, `make floorplan`, `make place`, `make route`, `make final` | flow stages, each saving its database under `build/flow`; a stage whose inputs changed in content runs again with every later one |
| `make closure` | the frozen design, in the flow variant `closure`: Vt swap on the routed database (`flow/vt_swap.tcl`), then slew repair and clock-leaf split with incremental routing (`flow/route_repair.tcl`) |
| `make kit` | the updated kit under `build/kit` from the installed ASAP7 files, checked against them |
| `make eco` | the kit-update ECO on a copy of the frozen database (`eco/`), in the flow variant `eco` |
| `make views VIEW_VARIANT=closure` or `eco` | hand-off views under `build/views`: GDS, LEF abstract, Liberty and SPEF at SS, TT and FF, netlist, one SDC per mode |
| `make final-checks`, `make eco-checks` | the project's own checks on the frozen or the ECO database: floorplan targets, scan shift, SLVT share, clock skew and insertion delay, four-state reset, the gated RAM wrapper bench, and banned cells on the ECO |
| `make check-ram-clock-gate` | the gated RAM wrapper bench (`tests/benches/ram_clock_gate_tb.sv`) in Icarus and Verilator; `check-ram-clock-gate-case` must fail on a gate held open or shut |
| `make check-footprint FOOTPRINT_REF_LEF=... FOOTPRINT_REF_DEF=...` | outline, pins and their order, supply pins and macro places of the closure views against another release's abstract and routed DEF (`scripts/compare_footprint.py`) |
| `python3 scripts/power_breakdown.py build/signoff/tieq` | the sign-off power by kind, unit and macro, checked against the report's totals |
| `make early` | `signoff run --early` on the placed database |
| `make placement-picture` | `runs/placement.png` style picture of a placed database, cells coloured by unit |
| `make signoff` | rebuilds from synthesis to GDS, the closure and the ECO, runs `signoff run` on `signoff/tieq.toml` and `signoff/tieq_eco.toml` with the own checks of each, and writes the views of both; `CORES=` sets the flow's threads (8 by default; the release run used 12, and its databases equal those built on 8); about four hours on 12 threads |

`build/` may be a link to a cache folder; every result is rebuilt from committed
files. Checks of the project's own cover only what `signoff` does not measure:
`scripts/check_floorplan.tcl`, `scripts/check_scan_shift.sh`,
`scripts/check_vt_share.py`, `scripts/report_clock_tree.tcl`,
`scripts/report_placed_timing.tcl`, `scripts/check_kit_update.py`,
`scripts/check_banned_cells.py`, the view checks `scripts/check_views_*.tcl`,
the four-state reset simulation `tests/benches/tieq_reset_x_tb.v`
(`scripts/check_reset_x.sh`), the gated RAM wrapper bench
(`scripts/check_ram_clock_gate.sh`), the footprint comparison
(`scripts/compare_footprint.py`) and the power breakdown
(`scripts/power_breakdown.py`).
