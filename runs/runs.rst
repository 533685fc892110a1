.. ==========================================================================
.. runs.rst   flow runs of the TIEQ block
.. ==========================================================================

==========
TIEQ Runs
==========

1 Table
=======

Runs P1 to P6 went from synthesis through detailed placement with 8 threads,
and R1 took P6 on through the clock tree and global routing. Placement slack is
setup and hold at SS from the func SDC with 5% derates (10% on the macros), on
placement parasitics and ideal clocks; R1's slack is the flow's own after each
repair. Overflow of the P runs is the global placer's estimate. No run has been
routed in detail, so no DRC count exists yet.

====  =============  =========  ========  ========  ===========  =====  ==============  ======
Run   Stage          WNS (ps)   TNS (ps)  Hold (ps) Overflow     DRC    Cell area um2   SLVT
====  =============  =========  ========  ========  ===========  =====  ==============  ======
P1    placement      -134.5     -2,953    n/a       n/a          n/a    n/a             n/a
P2    placement      -66.4      -6,031    n/a       n/a          n/a    n/a             n/a
P3    placement      -16.3      -48       n/a       n/a          n/a    n/a             n/a
P4    placement      +3.3       0         n/a       n/a          n/a    n/a             n/a
P5    placement      -131.5     -17,806   n/a       n/a          n/a    n/a             0%
P6    placement      -34.7      -191.7    -1.5      1.45% tiles  n/a    5,157 (synth)   35.0%
R1    clock tree     +0.7       0         +15.0     n/a          n/a    7,531           n/a
R1    global route   -7.3       -11.3     +15.0     0            n/a    n/a             n/a
R2    detailed route stopped    n/a       n/a       0 (global)   n/a    n/a             n/a
====  =============  =========  ========  ========  ===========  =====  ==============  ======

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
