.. ==========================================================================
.. runs.rst   flow runs of the TIEQ block
.. ==========================================================================

==========
TIEQ Runs
==========

1 Table
=======

Runs P1 to P6 went from synthesis through detailed placement with 8 threads,
and R1 took P6 on through the clock tree and global routing. R3 and R4 started
again from the floorplan with the macros on the M4 tracks. Placement slack is
setup and hold at SS from the func SDC with 5% derates (10% on the macros), on
placement parasitics and ideal clocks. Slack at the clock tree and global route
is the flow's own after each repair, with both corners loaded. Overflow of the
P runs is the global placer's estimate. R4's detailed-route slack is the flow's
final report (R5c's and G4's the closure stage's reading of the flow's extraction, and RR1d's, RR1e's and K6's the
ECO script's), and its sign-off row is ``signoff run`` at SS (setup) and FF
(hold) with 5% derates on extracted parasitics; its DRC column counts the
router's markers and the deck's violations outside the stock rules. Hold
buffers are those that repair inserted at the stage (a leading + counts them
on top of the earlier stage's). Skew is the spread of the ``clk`` register
clock arrivals at SS from ``scripts/report_clock_tree.tcl`` or the balancing
step, with placement parasitics up to the tree and extracted ones at
sign-off. SLVT is the share of standard cells.

====== ==============  ========  ========  =========  ===========  ===  =============  =========  =========  =====
Run    Stage           WNS (ps)  TNS (ps)  Hold (ps)  Overflow     DRC  Cell area um2  Hold bufs  Skew (ps)  SLVT
====== ==============  ========  ========  =========  ===========  ===  =============  =========  =========  =====
P1     placement       -134.5    -2,953    n/a        n/a          n/a  n/a            n/a        n/a        n/a
P2     placement       -66.4     -6,031    n/a        n/a          n/a  n/a            n/a        n/a        n/a
P3     placement       -16.3     -48       n/a        n/a          n/a  n/a            n/a        n/a        n/a
P4     placement       +3.3      0         n/a        n/a          n/a  n/a            n/a        n/a        n/a
P5     placement       -131.5    -17,806   n/a        n/a          n/a  n/a            n/a        n/a        0%
P6     placement       -34.7     -191.7    -1.5       1.45% tiles  n/a  5,157 (synth)  n/a        n/a        35.0%
R1     clock tree      +0.7      0         +15.0      n/a          n/a  7,531          5,183      76.9       n/a
R1     global route    -7.3      -11.3     +15.0      0            n/a  n/a            n/a        n/a        n/a
R2     detailed route  stopped   n/a       n/a        0 (global)   n/a  n/a            n/a        n/a        n/a
R3     placement       -3.2      -3.2      -1.5       n/a          n/a  7,341          n/a        n/a        35.1%
R3     clock tree      +24       0         +15.0      n/a          n/a  n/a            7,014      183.7      28.7%
R4     clock tree      +17       0         +15.0      n/a          n/a  n/a            5,805      77.7       29.2%
R4     global route    -1.9      -1.9      +15.0      0            n/a  7,926          +111       n/a        n/a
T1     clock tree      +17       0         +15.0      n/a          n/a  n/a            4,466      98.3       31.5%
R4     detailed route  -46.4     -260.7    n/a        0 (global)   0    n/a            n/a        n/a        29.6%
R4     sign-off        -41.2     n/a       +8.2       n/a          0    5,874          n/a        88.6       29.6%
E8     sign-off        -6.5      -6.5      n/a        n/a          n/a  n/a            n/a        93.8       29.8%
R5a    clock tree      +20.1     0         +15.0      n/a          n/a  n/a            1,586      27.8       n/a
R5b    placement       -1.1      -3.1      +10.2      n/a          n/a  n/a            n/a        n/a        32.7%
R5b    clock tree      +10.3     0         +15.0      n/a          n/a  n/a            1,541      24.9       n/a
R5b    global route    -71.0     -406.8    +15.0      0            n/a  n/a            +43        n/a        31.5%
R5c    clock tree      +10.3     0         +15.0      n/a          n/a  n/a            1,541      25.2       30.0%
R5c    global route    +20.1     0         +15.1      0            n/a  n/a            +97        n/a        30.3%
R5c    detailed route  +21.7     0         +9.9       0 (global)   0    n/a            n/a        n/a        30.3%
R5c    sign-off        +21.7     0         +11.0      n/a          0    5,696          n/a        76.7       30.3%
K6     ECO sign-off    +5.4      0         +11.1      n/a          0    5,696          0          82.6       30.3%
RR1d   detailed route  +23.4     0         +7.6       0 (global)   0    n/a            0          n/a        30.2%
RR1d   sign-off        +23.4     0         +10.5      n/a          0    5,698          n/a        52.5       30.2%
K8     ECO sign-off    +11.2     0         +12.0      n/a          0    5,698          0          56.6       30.2%
RR1e   detailed route  +18.0     0         +8.5       0 (global)   0    n/a            0          n/a        30.2%
RR1e   sign-off        +18.0     0         +10.3      n/a          0    5,699          n/a        51.8       30.2%
K9     ECO sign-off    +13.8     0         +11.2      n/a          0    5,699          0          56.0       30.3%
G1     clock tree      +7.7      0         +14.2      n/a          n/a  n/a            1,837      27.4       n/a
G3     clock tree      stopped   n/a       n/a        n/a          n/a  n/a            n/a        44.1       n/a
G4     clock tree      +8.6      0         +14.2      n/a          n/a  n/a            1,895      27.4       n/a
G4     global route    +20.1     0         +15.0      0            n/a  n/a            +42        n/a        n/a
G4     detailed route  +16.9     0         +10.7      0 (global)   0    n/a            n/a        63.3       n/a
G4     sign-off        +13.9     0         +5.0       n/a          0    5,745          n/a        43.3       5.6%
G4b    sign-off        +20.1     0         -10.7      n/a          0    5,746          n/a        n/a        5.6%
REL11  sign-off        +23.7     0         +3.3       n/a          0    5,747          1,993      44.2       5.6%
REL11  ECO sign-off    +15.0     0         +4.7       n/a          0    5,747          0          46.5       5.6%
REL11C sign-off        +23.7     0         +3.3       n/a          0    5,747          1,993      44.2       5.6%
REL11C ECO sign-off    +15.0     0         +4.7       n/a          0    5,747          0          46.5       5.6%
REL11D sign-off        +23.7     0         +3.3       n/a          0    5,747          1,993      44.2       5.6%
REL11D ECO sign-off    +15.0     0         +4.7       n/a          0    5,747          0          46.5       5.6%
====== ==============  ========  ========  =========  ===========  ===  =============  =========  =========  =====

"n/a" marks a figure that was not recorded before the run's working folder was
reused.

2 Records
=========

* ``001_first_synthesis.rst``: cell count and the taps-per-phase decision.
* ``002_placed_timing.rst``: runs P1 to P6, the RTL and flow fixes between them,
  and the open SLVT share.
* ``p6_placed_timing.txt``: report excerpt of run P6.
* ``003_clock_tree_global_route.rst``: run R1, the first clock tree and global
  route, and why power recovery is off.
* ``004_detailed_route_first.rst``: run R2, detailed routing stopped on macro
  pins off the M4 tracks.
* ``005_clock_tree_macro_clocks.rst``: runs R3 and R4, macros on the track grid
  and their clock pins on the register tree, and trial T1.
* ``006_routed_signoff_first.rst``: detailed route of R4 and the first whole
  sign-off run, with every miss and its cause.
* ``signoff.csv``: figures recorded by that sign-off run (``--record``).
* ``007_eco_vt_swap.rst``: the timing ECO on R4's routed database, attempts E1
  to E8.
* ``008_parasitic_correlation.rst``: the global-route estimate of R4 against
  its extraction, and the fitted wire RC.
* ``009_balanced_clock_tree.rst``: the balancing of clock gates and macro
  clock buffers, trials B1 to B7 and run R5a.
* ``010_frozen_outline_run.rst``: runs R5b and R5c on the frozen outline,
  and the delay cells that power recovery put into repair buffers.
* ``011_frozen_signoff.rst``: detailed route of R5c, the closure stage and
  the whole sign-off run of the frozen design.
* ``012_eco_kit_update_e8.rst``: the kit-update ECO on E8, attempts K1 to K4.
* ``013_route_repair.rst``: causes of R5c's slew, clock-slew and port-skew
  misses, and the route-repair stage, trials RR1a to RR1d.
* ``014_kit_update_r5c.rst``: the kit-update ECO on R5c and RR1d, trials K5 to K8, and
  the whole sign-off runs of K6 and K8.
* ``015_port_buffer_release.rst``: the port buffer of ``test_mode`` (run
  RR1e), the kit-update ECO K9 on RR1e, and the release run from a clean
  clone with its sign-offs.
* ``016_power_breakdown.rst``: the power of release 1.0 by kind, unit and
  macro, and the expected saving of gated macro port clocks.
* ``017_gated_macro_clocks.rst``: gated macro port clocks, tree runs G1 to
  G4, leakage recovery, the skew and hold-buffer analysis of release 1.0,
  and the sign-off of G4.
* ``placement.png``: placed database of run R5b (R5c's placement), cells
  coloured by unit.
* ``018_release_1_1.rst``: hold repair after the clock-leaf split, the
  release run REL11 of 1.1 with its sign-offs and ECO, the footprint
  comparison with release 1.0, the aims missed, and the release run REL11C
  of commit 218b53a with its record and release runs.
* ``019_tree_stage_slack.rst``: setup slack of the product-tree stages at SS
  in run REL11D, a rebuild of release 1.1's flow inputs, frozen and after the
  ECO.
* ``018_footprint_1_0_vs_1_1.txt``: output of ``scripts/compare_footprint.py``
  for release 1.0 against release 1.1.
* ``layout_1_1.png``: routed closure database of run REL11, release 1.1
  (``scripts/layout_picture.tcl``, with ``QT_QPA_PLATFORM=offscreen``).
* ``layout_g4b.png``: routed closure database of run G4b
  (``scripts/layout_picture.tcl``, with ``QT_QPA_PLATFORM=offscreen``).
* ``layout.png``: routed database of run RR1e (``scripts/layout_picture.tcl``, with
  ``QT_QPA_PLATFORM=offscreen``).
