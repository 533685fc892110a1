.. ==========================================================================
.. 014_kit_update_r5c.rst   kit-update ECO on the frozen database of R5c
.. ==========================================================================

==============================================
Run 014: Kit-Update ECO on R5c (K5 and K6)
==============================================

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
