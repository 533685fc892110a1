.. ==========================================================================
.. 018_release_1_1.rst   hold repair after the leaf split, release run 1.1
.. ==========================================================================

===============================================
Run 018: Hold After the Leaf Split, Release 1.1
===============================================

This record covers the last change of the route-repair stage, the release
run of 1.1 (run REL11) from a clean clone of commit 583735e, its sign-off
and that of the kit-update ECO, the footprint comparison with release 1.0,
the aims of 1.1 that were missed, and the release run REL11C from a clean
clone of commit 218b53a, which carries no pending row.

1 Hold repair after the clock-leaf split
========================================

G4b's sign-off missed hold at FF by 10.7 ps on two scan links, because the
route-repair stage splits long clock leaves and so moves the clock of the
flops it takes, and no hold repair followed (runs/017, section 6).
``flow/route_repair.tcl`` now, when a leaf was split, estimates the
parasitics of the changed nets again, reads the flow's extraction for both
corners again, and runs ``repair_timing -hold`` with a margin of 10 ps
(``SPLIT_HOLD_MARGIN_PS``) before the incremental route. A trial of the
stage on G4b's inputs (a scratch script on that database, whose log was not
kept) gave FF hold of -19.6 ps at 13 endpoints after the split and +10.6 ps
after 13 hold buffers, with SS setup at +20.6 ps. The release run repeats it
(section 2).

2 Release run REL11
===================

``make signoff CORES=12`` on a clean clone of commit 583735e, with an empty
home folder, ran from 09:59 to about 13:00 UTC on 2026-12-22. Its
placement database is byte-identical to that of G1 and G4 (same MD5), and
the tree and global route inserted the same 1,895 and 42 hold buffers as
G4. The closure stage logged:

.. code-block:: text

   [INFO FLW-0966] 11060 SLVT cells recovered to LVT.
   [INFO FLW-0990] routed, extracted      slow setup    17.1 ps  hold    25.5 ps
   [INFO FLW-0990] routed, extracted      fast setup   204.6 ps  hold    10.7 ps
   [INFO FLW-0994] 7 clock leaves split.
   [INFO FLW-0990] leaves split           slow setup    20.6 ps  hold    -6.7 ps
   [INFO FLW-0990] leaves split           fast setup   204.6 ps  hold   -19.6 ps
   [INFO FLW-0990] hold repaired          slow setup    20.6 ps  hold    36.0 ps
   [INFO FLW-0990] hold repaired          fast setup   204.6 ps  hold    10.6 ps
   [INFO FLW-0995] 0 start cells removed or moved; 246 nets to route again.
   [INFO FLW-0988] 44145 nets lose their wires and keep their guides.
   [INFO FLW-0997] detailed route 1175 s

``signoff run signoff/tieq.toml`` on the closure database passed every check
but two items of bookkeeping: the pending row of G4b's hold miss, under which
nothing failed any more, and the record of release 1.0's power:

.. code-block:: text

   FAIL  slack        36 of 37 items passed, 76 s
           fail pending/hold/*: nothing fails under the pending row tieq:slack:hold/*: remove the row
   OPEN  record       28 of 29 items passed, 0 s
           fail power_mw: 103.41, recorded as 137.58 (within 2.75)
   SIGNOFF FAIL tieq (not signed off): 26 passed; failed: slack; open: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``make final-checks`` passed (floorplan targets, scan shift of 32 chains and
3,623 flops, SLVT 5.57%, clock-tree report, four-state reset, gated RAM
bench). The kit-update ECO opened no edit round:

.. code-block:: text

   [INFO FLW-0971] frozen                   slow setup    23.7 ps  hold    35.0 ps
   [INFO FLW-0971] kit update, unrepaired   slow setup    15.0 ps  hold    37.8 ps
   [INFO FLW-0971] kit update, unrepaired   fast setup   199.8 ps  hold    13.1 ps
   [INFO FLW-0962] 0 cells swapped to a faster Vt.
   [INFO FLW-0984] No edit round: every wire and the fill stay.

``signoff run signoff/tieq_eco.toml`` failed only on the record (power
103.69 mW against release 1.0's 137.87 mW), and ``make eco-checks`` passed
(0 banned instances, SLVT 5.57%, scan shift, clock-tree report, floorplan
targets, four-state reset, gated RAM bench). The views of both databases
were written and checked.

Both pending rows were then removed, and ``signoff run`` with ``--record``
and then with ``--release`` ran for each configuration on the release run's
results (section 4). ``make signoff`` then ran again from a clean clone of
the commit that removes the rows (run REL11C, section 7).

3 Figures
=========

Sign-off of REL11 (``signoff run``, ``scripts/power_breakdown.py`` on the
sign-off folder, ``scripts/report_clock_tree.tcl`` through
``make final-checks``), against release 1.0 (RR1e and K9, runs/015 and
runs/016):

=============================  ==================  ==================
Figure                         Release 1.0         Release 1.1 (REL11)
=============================  ==================  ==================
Power at TT, workload (mW)     137.6               103.4 (ECO 103.7)
Macro clock pins (mW)          65.7                32.6
Macros in all (mW)             115.4               82.3
Combinational (mW)             13.9                12.9
Sequential (mW)                4.8                 4.8
Clock network (mW)             3.5                 3.4
Leakage (mW)                   1.69                1.59
SLVT share                     30.24%              5.57% (ECO 5.57%)
Hold buffers                   1,635               1,993
Register skew, SS (ps)         51.8                44.2 (ECO 46.5)
Clock skew, sign-off (ps)      53.1                41.3 (ECO 44.3)
Port skew, clk (ps)            32.9                24.8 (ECO 26.5)
Clock slew, TT (ps)            49.0                45.5 (ECO 48.0)
Setup at SS (ps)               +18.0 (ECO +13.8)   +23.7 (ECO +15.0)
Hold at FF, func (ps)          n/a                 +11.1 (ECO +11.3)
Hold, worst mode at FF (ps)    +10.3 (ECO +11.2)   +3.3 shift (ECO +4.7)
IR drop, worst rail            2.32%               1.64%
Cells placed                   43,648              43,970
Cell area (um2)                5,699               5,747
=============================  ==================  ==================

The worst hold of 1.1 is the reset input ``rst_n`` to the first stage of the
core reset synchroniser in shift mode at FF (+3.3 ps); in func mode the worst
is +11.1 ps at a scan input.

Power by kind (``scripts/power_breakdown.py``): macro clock pins 32.615 mW,
SRAM power added 48.000 mW, macro data pins and rest 1.688 mW, clock buffers
3.307 mW (688 cells), clock gates 0.058 mW (34), flops 4.811 mW (3,623),
hold buffers 0.195 mW (1,993), other logic 12.734 mW (37,632); leakage
1.594 mW, of which 1.547 mW is the macros' and 0.027 mW SLVT.

4 Record and release runs
=========================

With ``build`` pointing at REL11's results and ``signoff/pending`` empty,
``signoff run signoff/tieq.toml --record`` and ``signoff run
signoff/tieq_eco.toml --record`` (each with its own ``--out``) wrote
``runs/signoff.csv`` and gave:

.. code-block:: text

   SIGNOFF PASS tieq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tieq_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ``--release`` runs of both followed, each with its own ``--out``:

.. code-block:: text

   SIGNOFF PASS tieq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tieq_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

5 Footprint against release 1.0
===============================

The abstract's outline, pins and pin order, the supply pins (straps and bump
points on M8 and M9) and the macro places are all fixed at pin placement
(``3_2_place_iop.odb``) and do not change in the later stages. Release 1.0's
routed database was not on the machine, so release 1.0's reference was
built from a clean clone of commit b64b4df up to pin placement, and its
abstract and DEF written by ``scripts/write_footprint.tcl`` as
``scripts/write_views.tcl`` writes the views' abstract. Its pin script is
identical to REL11's. ``scripts/compare_footprint.py`` compared it with
1.1's closure views (``tieq.lef``) and final DEF:

.. code-block:: text

   LEF outline           266.233 x 53.247        266.233 x 53.247        same
   Signal pins           241 pins                241 pins                same
   Supply pin VDD        M8 10, M9 50            M8 10, M9 50            same
   Supply pin VSS        M8 10, M9 50            M8 10, M9 50            same
   DEF die area          (0 0) (266.233 53.247)  (0 0) (266.233 53.247)  same
   DEF pins against LEF  243 pins                243 pins                same
   Macro placements      12 macros               12 macros               same
   FOOTPRINT PASS

The whole output is ``runs/018_footprint_1_0_vs_1_1.txt``. As a control,
REL11's own pin-placement database against its closure views also gave
``FOOTPRINT PASS``, and its floorplan-stage database (before pin placement)
against the closure views gave ``FOOTPRINT FAIL`` with 241 pin differences,
so the comparison sees pins that move. The 1.0 reference is not 1.0's
released abstract itself, which was not rebuilt here; obstructions are
listed and not compared.

6 Aims missed
=============

- Hold buffers: 1,993 against the aim of 600. The late tap-bank macros of
  lanes 0 and 3 need hold buffers on their write inputs, and 1,137 of the
  tree stage's buffers feed scan inputs because of the hold margin and
  uncertainty, not skew (runs/017, section 3). Tree attempts G1, G3 and G4
  (and G2, stopped at global route) did not bring it down.
- Register skew at SS on the extraction: 44.2 ps against 40 ps (release 1.0
  51.8 ps). The trunk wires extract about twice as slow as the tree stage
  sees them (runs/017, section 3); the extracted trunk RC for the tree stage
  (G2) has no routed result.
- Hold at FF of at least +10 ps: met in func mode (+11.1 ps), missed in
  shift mode at the reset input (+3.3 ps, ECO +4.7 ps).
- Route repair still routes every signal net again (44,145 nets, 1,175 s on
  12 threads), as the cause of DRT-1231 found in runs/017 section 5 has no
  tried fix with the start wires kept.
- The setup margin of the specification, section 9.5, is met: the
  product-tree stages keep +36.3 ps (edge 4) and +64.3 ps (edge 5) at SS in
  the frozen design, against 25 ps, and +21.5 ps and +51.2 ps after the ECO
  (run REL11D, runs/019). SLVT is 5.57% (aim 29%).

7 Release run REL11C
====================

``make signoff CORES=12`` on a clean clone of commit 218b53a (the commit
after the pending rows were removed), with an empty home folder, ran from
18:05 to 21:43 UTC on 2026-12-22 and exited with status 0. Its placement
database has the MD5 of REL11's (bfbf0880...), and the closure stage logged
the same lines as REL11's (section 2): 11,060 SLVT cells recovered to LVT,
7 clock leaves split, FF hold -19.6 ps after the split and +10.6 ps after
repair, 44,145 nets rerouted. Its own sign-off runs gave:

.. code-block:: text

   SIGNOFF PASS tieq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tieq_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

``make final-checks`` and ``make eco-checks`` passed (scan shift of 32
chains and 3,623 flops, SLVT 5.57%, register skew 44.2 ps and 46.5 ps,
0 banned instances), the kit-update ECO opened no edit round, and the views
of both variants were written and read back (241 pins, 371 arc sets per
corner, netlist of 43,982 instances). The figures equal REL11's: power
103.41 mW (ECO 103.69), setup +23.7 ps (ECO +15.0), hold +3.3 ps (ECO
+4.7), IR drop 1.34% on ``VDD`` and 1.64% on ``VSS``, 43,970 cells of
5,747.2 um2.

With ``build`` pointing at REL11C's results, ``signoff run`` with
``--record`` and then with ``--release`` ran for each configuration, each
with its own ``--out``. The record runs left ``runs/signoff.csv`` unchanged,
since every figure equals REL11's:

.. code-block:: text

   SIGNOFF PASS tieq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tieq_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ``--release`` runs gave:

.. code-block:: text

   SIGNOFF PASS tieq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tieq_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The figures of ``doc/integration.rst`` come from REL11C's databases and
views: ``scripts/report_clock_tree.tcl`` at SS and FF on the closure
database with its flow SPEF, ``scripts/report_views_tables.py`` on
``build/views/closure``, the chain file, and the abstract's strap count
(50 M9 and 10 M8 straps a rail, where the notes had said 51 M9 from run E8).
