.. ==========================================================================
.. 015_port_buffer_release.rst   port buffer of test_mode, ECO K9, release run
.. ==========================================================================

==============================================================
Run 015: Port Buffer of test_mode (RR1e), ECO K9, Release Run
==============================================================

RR1d (runs/013) and its ECO K8 (runs/014) left one miss each: slew at the
loads of the input port ``test_mode``. This record covers the third attempt
on it, the closure run RR1e that it made, the kit-update ECO K9 on RR1e, and
the release run: ``make signoff`` from a clean clone.

1 Cause and change
==================

``test_mode`` enters on the east edge (x = 266 um) and drives three gates
at x = 98 um (``_3392_`` INVx2, ``_3964_`` NAND2x1, ``_3965_`` OA21x2) over
164 um of M2 and M3, with no buffer: the flow's port buffering
(``buffer_ports``) skips inputs under case analysis, and the SDC holds
``test_mode`` at 0. The wire alone (42 fF, a few kilo-ohm) gave 495 ps at the
loads on R5c's extraction and 519 ps at RR1d's sign-off. ``repair_design`` on
the extraction (RR1d) leaves a port net alone.

``flow/route_repair.tcl`` now buffers every input port, other than a clock
source, whose net reaches anything but one buffer. The buffer (BUFx4f)
stands beside the pin inside the core, and repeaters (BUFx4f) stand on the
straight line to the loads' centroid, at most 45 um apart
(``PORT_REPEATER_UM``). Only ``test_mode`` qualified. The insertion comes
right after the global router's incremental mode starts and before any
parasitics are read: inserted after ``read_spef``, it stopped on EST-0104
(probe of this run). Since the resizer gives the port side the new net
(``test_mode``) and keeps the old net, renamed, on the loads, the chain is
followed from a load.

A probe on R5c's closure Vt-swap output, cut after the incremental global
route, read 61 ps at the three loads on global-route parasitics, and
``repair_design`` then had no slew violation left (39 before it, 42 in RR1d's
run before its repair, since the three port loads were among them).

2 RR1e
======

``make closure CORES=8`` on the routed R5c (the flow of commit 97001b3; the
base stages unchanged since commit 42fc050):

.. code-block:: text

   [INFO FLW-0999] Port test_mode: 3 loads at 164.3 um from the pin; buffer and 3 repeaters
                   (port_buf_test_mode7664, port_rep1_test_mode7665, port_rep2_test_mode7666,
                    port_rep3_test_mode7667).
   [INFO FLW-0991] routed, extracted      39 slew, 0 capacitance violations
   [INFO FLW-0991] slew repaired          0 slew, 0 capacitance violations
   [INFO FLW-0994] 2 clock leaves split.
   [INFO FLW-0995] 1 start cells removed or moved; 116 nets to route again.
   [INFO FLW-0988] 43957 nets lose their wires and keep their guides.
   [INFO FLW-0997] detailed route 5284 s

The detailed route ended clean (0 violations, 0 antenna violations) in
88 minutes on 8 threads, beside the release run's base stages on 12.

``signoff run signoff/tieq.toml -j 3 --out build/signoff/tieq_rr1e``:

.. code-block:: text

   SIGNOFF FAIL tieq (not signed off): 28 passed; failed: electrical
   fail pending/slew/*: nothing fails under the pending row tieq:electrical:slew/*: remove the row

Every other check passed, and the slew miss is gone, so the row was removed.
``make final-checks`` passed on RR1e: floorplan targets, scan shift (32
chains, 3,623 flops), SLVT 30.24% of 43,648 cells, clock-tree report
(register skew 51.8 ps at SS on the extraction, macro mean 324.5 ps against
a register mean of 335.7 ps) and the four-state reset check.

========================  ==============  ==============
Figure at sign-off        RR1d            RR1e
========================  ==============  ==============
Setup at SS (ps)          +23.4           +18.0
Hold at FF (ps)           +10.5           +10.3
Slew pins over 320 ps     3 (519 ps)      0
Clock slew at TT (ps)     48.7            49.0
Port skew, clk (ps)       32.9            32.9
Clock skew (ps)           53.7            53.1
IR drop VDD / VSS (%)     1.88 / 2.32     1.88 / 2.32
Power at TT (mW)          137.6           137.6
Cell area (um2)           5,698           5,699
========================  ==============  ==============

The worst setup path moved from the FIFO read (RR1d, +23.4 ps) to
``u_update_engine/product_step[1]`` to ``u_update_engine/new_taps[69]``
(+18.0 ps). Both runs route every signal net again from the guides, and the
detailed router's result differs with the 18 more nets that it finds
unrouted at the start; no setup repair runs after it. Setup stays short of
the 25 ps aim.

3 Kit-update ECO K9
===================

``make eco KIT_ECO_THREADS=3`` on RR1e, with the edit round allowed
(``KIT_ECO_ROUND=1``, the default):

.. code-block:: text

   [INFO FLW-0971] frozen                   slow setup    18.0 ps  hold    24.0 ps
   [INFO FLW-0982] 0 banned instances in the frozen database.
   [INFO FLW-0971] kit update, unrepaired   slow setup     1.6 ps  hold    27.1 ps
   [INFO FLW-0961] Vt swap round 1: 23 cells to a faster Vt, worst setup 13.8 ps.
   [INFO FLW-0972] kit update, Vt swapped   setup tns 0.0 ps, 0 slew, 0 capacitance violations
   [INFO FLW-0984] No edit round: every wire and the fill stay.
   BANNED CELLS PASS: 0 banned instances of 0 masters among 43648 kit cells

The updated kit cost 16.4 ps of setup on the worst path at SS; 23 cells to a
faster Vt gave back 12.2 ps. With no slew, capacitance or hold miss left, the
script opens no edit round.

``signoff run signoff/tieq_eco.toml -j 4 --out build/signoff/tieq_eco_k9``
failed only on the pending row ``tieq_eco:electrical:slew/*``, under which
nothing failed; the row was removed.

4 Release run
=============

The release run rebuilt everything from a clean clone under
``/var/cache``, with an empty ``HOME`` and 12 threads:

- ``make final CORES=12`` at commit 79564e7 (synthesis to the routed and
  filled database), 17:34 to 19:35;
- ``make signoff CORES=12`` after the clone was brought to commit c96eb9d,
  19:36 to 21:42. Before its first sign-off step the clone was brought to
  commit da4b32f, whose only other changes are the two removed rows of
  ``signoff/pending`` (sections 2 and 3) and documents.

``scripts/flow_stamps.sh`` found no input of a stage up to routing changed
by those updates. Every database of the run equals the one built in the
working build, byte for byte: the stages up to routing those of R5b and R5c
(``2_floorplan.odb``, ``3_place.odb``, ``4_cts.odb`` and ``5_2_route.odb``
compared; those were built with 8 threads), the closure database that of
RR1e (``5_vt_swap.odb`` and ``6_1_fill.odb``; RR1e ran on 8 threads) and the
ECO database that of K9 (``6_final.odb``). The thread count therefore
changes no result here. The closure's detailed route took 66 minutes on 12
threads.

.. code-block:: text

   SIGNOFF PASS tieq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   check_floorplan: PASS
   SCAN SHIFT PASS: 32 chains, 3623 flops, 5337 bits compared over 280 cycles
   VT SHARE PASS                                       (SLVT 30.24%)
   XCHECK PASS
   KIT UPDATE PASS: 0 of 35 failed
   BANNED CELLS PASS: 0 banned instances of 0 masters among 43648 kit cells
   SIGNOFF PASS tieq_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   check_floorplan: PASS
   SCAN SHIFT PASS: 32 chains, 3623 flops, 5337 bits compared over 280 cycles
   VT SHARE PASS                                       (SLVT 30.28%)
   XCHECK PASS
   BANNED CELLS PASS: 0 banned instances of 0 masters among 43648 kit cells

The views of both variants were written and read back by their checks
(``make views``), and ``make signoff`` ended with status 0. The lock check
is not applicable in the clone, which has no specification lock beside it;
it passed in the working build's runs below. The clone's sign-off figures
(``report.json``) equal those of RR1e's and K9's sign-offs in the working
build but for the RTL simulation's run time.

============================  ==================  ==================
Figure at sign-off            tieq (closure)      tieq_eco (ECO)
============================  ==================  ==================
Setup at SS (ps)              +18.0               +13.8
Hold at FF (ps)               +10.3               +11.2
Slew pins over 320 ps         0                   0
Clock slew at TT (ps)         49.0                51.6
Port skew, clk (ps)           32.9                34.9
Clock skew (ps)               53.1                56.1
IR drop VDD / VSS (%)         1.88 / 2.32         1.88 / 2.32
Power at TT (mW)              137.6               137.9
Cell area (um2)               5,699               5,699
SLVT share                    30.24%              30.28%
Register skew, SS (ps)        51.8                56.0
============================  ==================  ==================

The worst setup paths are in the update engine:
``u_update_engine/product_step[1]`` to ``new_taps[69]`` (frozen) and
``products[28]`` to ``new_taps[25]`` (ECO). Both miss the aim of 25 ps.

5 Record and release bars
=========================

In the working build, on the RR1e and K9 databases (equal to the release
run's), each configuration ran once with ``--record``, which wrote its
figures to ``runs/signoff.csv``, and once with ``--release``, which compares
the figures with that record and fails on any open item. A first attempt to
give both flags in one run stopped with ``SIGNOFF ERROR: CI and releases
compare figures with the record; write it in a run of your own``.

.. code-block:: text

   signoff run signoff/tieq.toml --record -j 3
   SIGNOFF PASS tieq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff run signoff/tieq_eco.toml --record -j 3
   SIGNOFF PASS tieq_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff run signoff/tieq.toml --release -j 4
   SIGNOFF PASS tieq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/tieq_eco.toml --release -j 4
   SIGNOFF PASS tieq_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.0 is made from these results (README).

6 Left open
===========

- Setup at SS is +18.0 ps on the frozen design and +13.8 ps after the ECO,
  short of the 25 ps aim. The full reroute of the route-repair round moved
  the worst path into the update engine (RR1d: +23.4 ps on the FIFO read).
  No setup repair runs after the detailed route of that round.
- SLVT is 30.24% of the cells (ECO 30.28%) against the frozen target of 29%;
  the limit of 32% is met (``slvt_share`` in ``signoff/pending``).
- The route repair unroutes and routes every signal net again (66 to 88
  minutes), since keeping the start wires stopped the detailed router on
  DRT-1231 (runs/013).
