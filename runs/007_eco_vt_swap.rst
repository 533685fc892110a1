.. ==========================================================================
.. 007_eco_vt_swap.rst   timing ECO on the routed database of R4
.. ==========================================================================

=====================================
Run 007: Timing ECO on R4 (E1 to E8)
=====================================

The routed database of R4 missed setup at SS by 22.8 ps on 30 register
endpoints and by 41.2 ps at ``scan_out[23]`` (record 006). ``flow/eco.tcl``
repairs it in the flow variant ``eco``, which starts from copies of R4's final
database and SDC (``make eco``), and the flow's final report and GDS steps then
run on its result. Eight attempts led to the present script. Their slack is
the flow's own on R4's extracted parasitics, where R4 read -33.3 ps.

Attempts
========

The attempts and how each ended are listed below.

=====  ================================================  ===========================================
Run    Method                                            Result
=====  ================================================  ===========================================
E1     SPEF read, ``global_route -start_incremental``,   stopped in repair at -5.9 ps on RSZ-0074
       ``repair_timing``, incremental detailed route     (no tree from the stored global routes)
E2     as E1, sizing and Vt only                         the same RSZ-0074
E3     placement estimates under the SPEF, port          EST-0104 (inconsistent parasitics state)
       buffers, clock pin of the chain 17 head moved     at the first ``insert_buffer``
E4-E5  the edits first, then a fresh global route and    global-route parasitics read +86 ps where
       repair on its parasitics                          extraction reads -33 ps; RSZ-0074 again
E6     ``repair_timing -sequence vt_swap`` on the SPEF   crash (signal 11)
E7     own Vt swap of logic cells on paths within        -6.6 ps, 99 cells to SLVT
       10 ps, a round at a time
E8     E7, with RVT flops to LVT as well                 -6.5 ps, 120 cells
=====  ================================================  ===========================================

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_update_engine/_19838_/Y'
   and net 'u_update_engine/_01514_' at grid (140505, 51585): found route to 1 pins, expected 2
   [ERROR EST-0104] inconsistent parasitics state

The Vt flavours of an ASAP7 cell share one layout, so E7 and E8 leave every
wire and the extracted parasitics as they were, and need neither global nor
detailed routing. Flops go from RVT to LVT at most, because the kit update bans
SLVT flops. The fixes that need new cells or wires (port buffers on nine scan
inputs, the earlier clock of the chain 17 head, slew repair) need a working
incremental route on the routed database and remain open.

Result
======

E8 is ``flow/eco.tcl``. The flow's own figures on the extracted parasitics:

.. code-block:: text

   before   worst slack max -33.34   worst slack min 8.32   tns max -247.59
   [INFO FLW-0961] Vt swap round 1: 117 cells to a faster Vt, worst setup -6.5 ps.
   [INFO FLW-0961] Vt swap round 2: 3 cells to a faster Vt, worst setup -6.5 ps.
   after    worst slack max -6.52    worst slack min 8.32   tns max -6.52

The remaining path starts at ``u_error_mapper/rotated_error[1]``, whose net
fans out to the 55 product inputs of the update engine, and its cells are
already at their fastest Vt. Registering copies of the rotated error in the
engine, or a rerun with the macro clock buffers fed higher in the tree (trial
T1, record 005), is the next step. The SLVT share rose from 29.57% to 29.78%.

Sign-off of E8
==============

``signoff run signoff/tieq.toml -D variant=eco`` ran the checks that a Vt swap
can move (slack, clocks, electrical, equiv, structure, crossings, placement,
grid, routing, drc, lvs, gatesim). All passed but these:

.. code-block:: text

   fail setup/func/SS: -0.006523 ns (at least 0), u_error_mapper/rotated_error[1]$_DFFE_PP_/QN
        to u_update_engine/products[44]$_DFF_P_/D; 1 of 7892 endpoints miss
   fail port_skew/func/SS/clk: 0.056346 ns (at most 0.047059), u_update_engine/oldest_word[10]$_DFF_P_/CLK
   fail slew/func/SS: 100 pins over; worst _3929_/B 0.4093 ns (at most 0.32)
   fail port_buffers: 9 ports meet logic with no buffer or pad between

The output miss at ``scan_out[23]`` is gone, hold still passes at every corner,
and routing, DRC and LVS stay clean. ``make final-checks`` passed on E8 (scan
shift through all 32 chains, SLVT share 29.78%, register skew 93.8 ps). The
checks that a Vt swap cannot move (bench, mutants, coverage, power, drop) were
not run again.
