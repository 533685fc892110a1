.. ==========================================================================
.. 019_tree_stage_slack.rst   setup slack of the product-tree stages
.. ==========================================================================

===================================================
Run 019: Setup Slack of the Product-Tree Stages
===================================================

The frozen design keeps at least 25 ps of setup slack at SS on the
product-tree stages (specification, section 9.5), the paths into the
carry-save registers of edge 4 and the sum registers of edge 5. The sign-off
timing report lists only the five worst paths of each clock, so the stages'
slack was not on record for release 1.1. ``scripts/report_stage_slack.tcl``
now reports it from the routed database, sign-off's own SS extraction
(``build/signoff/NAME/parasitics/SS.spef``) and the func SDC, by stage and by
lane, with the worst path of each stage. ``make final-stage-slack`` runs it
on the closure or the ECO variant, and ``make signoff`` runs it after each
sign-off. The report prints ``MISS`` against the aim and exits 0. It fails
when a file is missing (seen with a SPEF path that did not exist) or when no
register of a stage is found.

1 Run REL11D
============

``make signoff CORES=12`` ran in the working tree at commit 62879fa, whose
flow inputs equal those of commit 218b53a, from an empty build folder. It
ran from 06:04 to 09:37 UTC on 2026-12-23 and exited with status 0, with
every own check and the views of both variants passing. That recipe did not
yet call the stage report, which was run by hand with ``make
final-stage-slack`` for both variants once their sign-offs had ended. The placement database has the MD5
of REL11's (bfbf0880...), and both sign-offs repeat REL11C's figures:

.. code-block:: text

   SIGNOFF PASS tieq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tieq_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The lock check ran here and was not applicable in REL11C's clean clone, so
tieq counts 29 checks against 28.

2 Result
========

The report's worst path over all endpoints equals sign-off's worst setup
slack (+23.7 ps frozen, +15.0 ps after the ECO), so it times the database as
sign-off does. Frozen design (``build/reports/stage_slack_closure.txt``):

.. code-block:: text

   all endpoints          worst setup     23.7 ps  at u_update_engine/tap_read_wait[2]$_SDFFE_PP0N_/D
   MET   edge 4 carry_save    368 endpoints, worst setup     36.3 ps (aim 25) at u_lane1.u_tree/carry_save[85]$_DFF_P_/D
   MET   edge 5 sum            68 endpoints, worst setup     64.3 ps (aim 25) at u_lane0.u_tree/sum[21]$_DFF_P_/D

After the kit-update ECO (``build/reports/stage_slack_eco.txt``):

.. code-block:: text

   all endpoints          worst setup     15.0 ps  at u_update_engine/new_taps[24]$_DFF_P_/D
   MISS  edge 4 carry_save    368 endpoints, worst setup     21.5 ps (aim 25) at u_lane3.u_tree/carry_save[80]$_DFF_P_/D
   MET   edge 5 sum            68 endpoints, worst setup     51.2 ps (aim 25) at u_lane0.u_tree/sum[21]$_DFF_P_/D

The table below gives the worst slack of each lane at SS in ps.

==========  ======  ======  ======  ======  ============
Stage       Lane 0  Lane 1  Lane 2  Lane 3  After ECO
==========  ======  ======  ======  ======  ============
Edge 4      41.7    36.3    37.1    38.9    21.5 (lane 3)
Edge 5      64.3    93.3    147.2   130.7   51.2 (lane 0)
==========  ======  ======  ======  ======  ============

The frozen design meets the 25 ps aim with 11.3 ps to spare. Its worst
edge-4 path runs from an operand register through the Booth recoding (an
inverter with 19 loads and a NOR2 with 10, both RVT) and the compressor
levels of XOR, XNOR and majority cells, all LVT. Its capture clock arrives
50.1 ps before its launch clock, and 26.6 ps of that is common-path
pessimism, which is given back. On the base variant's own extraction, before
the closure stage, the same stage had +66.0 ps (edge 5 +68.9 ps), so the
closure stage (Vt recovery of SLVT cells to LVT, then route repair) spent
about 30 ps of it. The
kit update's heavier wires cost the stage 14.8 ps, which leaves +21.5 ps
after the ECO. The margin is an aim of the frozen design, and the ECO's
limit of at least 0 is met.

3 Not done
==========

The stage report was not run inside a ``make signoff``, only by the make
target after REL11D's sign-offs. The hold slack of the stages was not
reported.
