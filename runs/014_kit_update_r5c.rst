.. ==========================================================================
.. 014_kit_update_r5c.rst   kit-update ECO on the frozen databases R5c and RR1d
.. ==========================================================================

====================================================
Run 014: Kit-Update ECO on R5c and RR1d (K5 to K8)
====================================================

``make eco`` applied the kit update to a copy of the closure database of R5c
(runs/011), the frozen design as signed off with three misses. The script
now opens an edit round only when a banned instance, a slew, capacitance or
hold miss remains after the Vt swaps (specification, section 10.5).

1 The update on R5c
===================

R5c holds no banned instance, so the update reduces to its wire capacitance.
The figures below are the flow's own, with both corners loaded, first on the
frozen extraction and then on the extraction with the updated rules:

.. code-block:: text

   [INFO FLW-0971] frozen                   slow setup    21.7 ps  hold    25.9 ps
   [INFO FLW-0971] frozen                   fast setup   189.7 ps  hold     9.9 ps
   [INFO FLW-0972] frozen                   setup tns 0.0 ps, 42 slew, 0 capacitance violations
   [INFO FLW-0982] 0 banned instances in the frozen database.
   [INFO FLW-0971] kit update, unrepaired   slow setup     5.4 ps  hold    29.1 ps
   [INFO FLW-0971] kit update, unrepaired   fast setup   180.0 ps  hold    11.1 ps
   [INFO FLW-0972] kit update, unrepaired   setup tns 0.0 ps, 43 slew, 0 capacitance violations

The heavier wires cost 16.3 ps of setup at SS and add one slew violation to
the 42 of the frozen design; hold at FF rises by 1.2 ps.

2 Trials
========

=====  ===============================================  ==========================================
Run    Method                                           Result
=====  ===============================================  ==========================================
K5     edit round: ``repair_design`` on the updated     36 slew violations found, 52 buffers in
       extraction, incremental route                    35 nets, 93 nets to route again; the
                                                        detailed router stopped on DRT-1231 at
                                                        ``u_update_engine/master_half1[56]/SI`` in
                                                        its third pass, as RR1b did (runs/013);
                                                        stopped
K6     ``KIT_ECO_ROUND=0``: Vt swaps only, no edit      2 slew drivers swapped (43 to 40 slew
       round, every wire and the fill kept              violations), no cell moved; database,
                                                        GDS and netlist written; 0 banned
                                                        instances of 43,625
=====  ===============================================  ==========================================

The path swap of K6 swapped nothing. Its margin was passed in ns (0.010)
to a timer whose unit is ps, so it took only paths with negative slack; the
closure stage had carried the same fault since runs/007. The margin is now
given in ps (``flow/vt_swap_procs.tcl``); no run with the corrected margin
has been made.

3 Sign-off of K6
================

``signoff run signoff/tieq_eco.toml`` on K6 gave SIGNOFF FAIL with 27
checks passed. The frozen table passed (ports, pins, pin order, outline,
clock tree and placement kept; no cell added, removed or moved, one resized
by its Vt), and so did equivalence with the frozen netlist. The misses are
the frozen design's, on the heavier wires, and the record check, which wants
a row of ``tieq_eco`` in ``runs/signoff.csv`` (a second run with
``--record`` followed):

.. code-block:: text

   FAIL  clocks      port_skew/func/SS/clk: 0.051524 ns (at most 0.047059), u_front_end/port_data[26]$_DFF_P_/CLK
                     at 0.373, mean 0.3214; 3 of 212 port registers over
   FAIL  clocks      slew/func/TT: 115.91 ps (at most 60), u_front_end/port_data[26]$_DFF_P_/CLK; 6 of 3623 pins over
   FAIL  electrical  slew/func/SS: 40 pins over; worst _3392_/A 0.5253 ns (at most 0.32)
   FAIL  record      run: runs/signoff.csv has no row for tieq_eco

Setup, hold, IR drop and power on the updated kit:

.. code-block:: text

   slack setup/func/SS   0.005365 ns, u_error_mapper/port_phase[3]$_DFF_P_/QN to
                         u_error_mapper/u_fifo/g_64x64.u_macro/wdata_in[29]
   slack hold/func/FF    0.011124 ns, u_front_end/hold_data[408]$_DFF_P_/QN to u_front_end/hold_data[448]$_DFF_P_/D
   ir    drop/VDD        1.88 % (at most 3)
   ir    drop/VSS        2.3239 % (at most 3)
   power total           137.9 mW on the run test=workload, mode func, corner TT

``make eco-checks`` passed on K6: floorplan targets, scan shift through 32
chains (3,623 flops), SLVT share 30.26% (limit 32%), the clock-tree report
and its failing case, the four-state reset check and the banned-cell count
(0 of 43,625). The clock-tree report reads a register skew of 82.6 ps at SS
on the updated extraction (76.7 ps frozen). ``make views VIEW_VARIANT=eco``
wrote and read back every view of K6.

4 Not checked
=============

K6 carries the frozen misses by design of the run; an ECO with the edit
round on the route-repaired frozen database has not been made. The setup
slack of +5.4 ps at SS is below the 25 ps aim, and the corrected Vt-swap
margin, which would swap the cells of the paths within 10 ps, has not run.
Paths through the macros rest on typical-only views and are estimates.

5 On the route-repaired closure (K7, K8)
========================================

Once RR1d (runs/013) had become the closure database, the ECO ran on it
again. The flow's figures, both corners loaded:

.. code-block:: text

   [INFO FLW-0971] frozen                   slow setup    23.4 ps  hold    23.3 ps
   [INFO FLW-0971] frozen                   fast setup   185.5 ps  hold     7.6 ps
   [INFO FLW-0972] frozen                   setup tns 0.0 ps, 3 slew, 0 capacitance violations
   [INFO FLW-0971] kit update, unrepaired   slow setup    11.2 ps  hold    26.2 ps
   [INFO FLW-0971] kit update, unrepaired   fast setup   175.7 ps  hold     9.5 ps
   [INFO FLW-0972] kit update, unrepaired   setup tns 0.0 ps, 4 slew, 0 capacitance violations

The update costs 12.2 ps of setup at SS. No path lay within the corrected
10 ps margin, so the path swap had nothing to do, and no slew driver had a
faster flavour left.

=====  ===============================================  ==========================================
Run    Method                                           Result
=====  ===============================================  ==========================================
K7     edit round (``KIT_ECO_ROUND=1``)                 the round started on the 4 slew violations;
                                                        stopped before routing, because a whole-die
                                                        detailed route (76 minutes in RR1d) did not
                                                        fit the time left
K8     ``KIT_ECO_ROUND=0``                              no cell changed; database, GDS, netlist;
                                                        0 banned instances of 43,644
=====  ===============================================  ==========================================

K8 is the ECO database of this commit; section 6 gives its sign-off.

6 Sign-off of K8
================

``signoff run signoff/tieq_eco.toml --record`` on K8:

.. code-block:: text

   SIGNOFF FAIL tieq_eco (not signed off): 27 passed; failed: clocks; open: electrical
   FAIL  clocks      pending/port_skew/func/SS/clk: nothing fails under the pending row: remove the row
   FAIL  clocks      pending/slew/*: nothing fails under the pending row: remove the row
   OPEN  electrical  slew/func/SS: 4 pins over; worst _3392_/A 0.5506 ns (at most 0.32)
   slack setup/func/SS   0.011237 ns, u_error_mapper/port_phase[3]$_DFF_P_/QN to
                         u_error_mapper/u_fifo/g_64x64.u_macro/wdata_in[29]
   slack hold/func/FF    0.011985 ns, u_error_mapper/rotated_error[47]$_DFFE_PP_/QN to u_error_mapper/product_cosine[17]$_DFF_P_/SI
   frozen ports, pins, pin_order, outline, clock_tree, placement: 0 changes
   clock_skew_ns 0.0567   port_skew_ns 0.0349   clock_slew_ps 51.29
   ir drop/VDD 1.8801 %, drop/VSS 2.3236 %; power 137.9 mW; drc 0

The two ``tieq_eco`` clock rows of ``signoff/pending`` were removed; a run of
``--only clocks,electrical`` after the removal passed clocks (16 of 16 items)
and left electrical open. The
open slew is the frozen design's unbuffered ``test_mode`` net (runs/013),
whose three loads read 551 ps on the heavier wires and whose port pin now
reads 325 ps too. Equivalence with the frozen netlist passed, and the
updated kit cost 12.2 ps of setup at SS (+23.4 to +11.2 ps), short of the
25 ps aim that the frozen margin was meant to cover.
