.. ==========================================================================
.. runs.rst   flow runs of the TIEQ block
.. ==========================================================================

==========
TIEQ Runs
==========

1 Table
=======

Each run below went from synthesis through detailed placement with 8 threads.
Slack is setup and hold at SS from the func SDC with 5% derates (10% on the
macros), on placement parasitics and ideal clocks. No run has been routed, so
overflow is the global placer's estimate and no DRC count exists yet.

====  =============  =========  ========  ========  ===========  =====  ==============  ======
Run   Stage          WNS (ps)   TNS (ps)  Hold (ps) Overflow     DRC    Cell area um2   SLVT
====  =============  =========  ========  ========  ===========  =====  ==============  ======
P1    placement      -134.5     -2,953    n/a       n/a          n/a    n/a             n/a
P2    placement      -66.4      -6,031    n/a       n/a          n/a    n/a             n/a
P3    placement      -16.3      -48       n/a       n/a          n/a    n/a             n/a
P4    placement      +3.3       0         n/a       n/a          n/a    n/a             n/a
P5    placement      -131.5     -17,806   n/a       n/a          n/a    n/a             0%
P6    placement      -34.7      -191.7    -1.5      1.45% tiles  n/a    5,157 (synth)   35.0%
====  =============  =========  ========  ========  ===========  =====  ==============  ======

"n/a" marks a figure that was not recorded before the run's working folder was
reused.

2 Records
=========

* ``001_first_synthesis.rst``: cell count and the taps-per-phase decision.
* ``002_placed_timing.rst``: runs P1 to P6, the RTL and flow fixes between them,
  and the open SLVT share.
* ``p6_placed_timing.txt``: report excerpt of run P6.
