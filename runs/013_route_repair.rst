.. ==========================================================================
.. 013_route_repair.rst   slew and clock-leaf repair on routed R5c
.. ==========================================================================

=================================================
Run 013: Route Repair on R5c (closure, RR1a-RR1c)
=================================================

The sign-off of R5c (runs/011) left three misses: slew on 42 pins, clock
slew on 6 register clock pins at TT and port skew at three ADC port
registers. This run traces each to its cause and repairs them on the routed
database, in the closure stage ``flow/route_repair.tcl``. The trials ran in
the flow variant ``rr1`` from the closure stage's Vt-swap output of R5c (no
swap) and R5c's extraction, with 6 threads (RR1a, RR1b) and 12 (RR1c).

1 Causes
========

Data slew. The 42 pins lie on three nets; 36 of them on
``u_update_engine/net5287``, one BUFx2 (RVT) with 38 loads. R5c's
global-route log shows ``repair_design`` fixing 305 slew violations, and then
``repair_timing`` with its unbuffer move first in its sequence. Removing a
buffer merges two nets behind one driver, and no slew repair runs after it.

Clock slew and port skew. Listing every clock leaf net by its worst sink
slew on the extraction (SS) gave two leaves far above the rest, both driven
by a BUFx12 over thin-layer wire:

.. code-block:: text

     115.3 clknet_leaf_134_clk_regs  fo  13 hpwl 47.0 worst u_front_end/port_data[26]$_DFF_P_/CLK
      76.8 clknet_leaf_130_clk_regs  fo  10 hpwl 32.9 worst u_error_mapper/rotated_error[5]$_DFFE_PP_/CLK
      53.0 clknet_3_2__leaf_ring_clk_regs  fo 8 hpwl 55.0

The port-skew miss is the same leaf 134: ``u_front_end/port_data[26]`` is
its worst sink, and the slow edge puts it 48 ps after the port registers'
mean.

2 The stage
===========

``flow/route_repair.tcl`` runs ``repair_design`` with the flow's slew and
capacitance margins on the extraction, then splits every clock leaf whose
worst sink slew at SS is over 55 ps: a copy of the leaf buffer, on the same
input net, drives the sink cluster farther from the buffer from its
centroid. The edit round is ``flow/incremental_route.tcl``: start cells
locked during legalization, changed nets unrouted, incremental global route,
detailed route, fill.

3 Attempts
==========

=====  ===============================================  ==========================================
Run    Change                                           Result
=====  ===============================================  ==========================================
RR1a   leaf split, then ``repair_design``               EST-0104 (inconsistent parasitics state)
                                                        at ``repair_design``: the database changed
                                                        after the SPEF was read
RR1b   ``repair_design`` first, leaves split after;     15 nets repaired (17 buffers, 1 resized),
       38 nets to route again                           2 leaves split; detailed route stopped in
                                                        its third pass on DRT-1231 at
                                                        ``u_update_engine/master_half1[56]/SI``;
                                                        the retry found no net at that name (the
                                                        script stripped the escapes) and stopped
                                                        in the same place
RR1c   nets of the cells beside new or moved cells      same stop at the same pin in the third
       unrouted too (60 nets), new cells padded by a    pass; the retry unrouted ``net6165``
       site; retry fixed to the database's names        (the pin's net, already routed again in
                                                        pass 0) and was stopped in its first pass
RR1d   every signal net unrouted, guides kept           see section 4
       (``incr_route_unroute_all``), 10 threads
=====  ===============================================  ==========================================

A probe of the RR1c database before routing listed every cell within 2 um of
the flop ``u_update_engine/master_half1[56]`` (SDFHx1, next to the east tap
column of its row). All of them are start cells in their start places; no
new or moved cell lies near it. The stop is therefore not caused by the
edits: with the start wires in place, the detailed router finds no access
point for that pin once its third pass rips up the pin's region. Its own
routing of R5c, from the guides on an empty design, had routed the pin.

The kit-update trial K5 (``make eco`` on R5c's closure database, runs/012)
used the same round at the time of RR1b: 43 slew violations on the updated
kit, no Vt swap, 52 buffers in 35 nets, 93 nets to route again, and the
detailed router stopped on DRT-1231 at the same flop pin in its third pass.
It was stopped.

Each full pass of the detailed router over the routed die took about 25
minutes on 6 threads and 13 on 12; the first three passes sweep the whole
die however few nets lack wires.

4 Result of RR1d
================

RR1d repaired 15 nets (17 buffers, ``u_update_engine/place5288`` resized and
moved by its padding) and split the two leaves (3 of 10 sinks of leaf 130 and
3 of 13 of leaf 134). With every signal net unrouted, the detailed router
worked as on a new design and ended clean in 76 minutes on 10 threads:

.. code-block:: text

   Number of violations = 15979, 2764, 2188, 96, 9, 6, 6, 0

Its result, after the flow's final report and GDS steps, was taken as the
closure database (the flow variant ``closure``, whose Vt-swap output of R5c
had fed the trial). ``signoff run signoff/tieq.toml --record`` on it:

.. code-block:: text

   SIGNOFF FAIL tieq (not signed off): 26 passed; failed: clocks; open: electrical
   FAIL  clocks      pending/port_skew/func/SS/clk: nothing fails under the pending row: remove the row
   FAIL  clocks      pending/slew/*: nothing fails under the pending row: remove the row
   OPEN  electrical  slew/func/SS: 3 pins over; worst _3392_/A 0.5188 ns (at most 0.32), _3964_/B 0.5188 ns

   slack setup/func/SS   0.0234 ns, u_error_mapper/u_fifo/g_64x64.u_macro/rdata_out[42] to u_error_mapper/read_pointer[1]$_SDFF_PN0_/D
   slack hold/func/FF    0.010451 ns, scan_in[11] to u_update_engine/products[81]$_DFF_P_/SI
   clock_skew_ns 0.0537   port_skew_ns 0.0329   clock_slew_ps 48.68
   ir drop/VDD 1.8791 %, drop/VSS 2.3223 %; power 137.6 mW; drc 0

Clock slew and port skew pass, so both pending rows were removed. A run of
``signoff run signoff/tieq.toml --only clocks,electrical`` after the removal
passed clocks (16 of 16 items) and left electrical open. The three
slew pins left are the loads of the input port ``test_mode``: the port drives
three gates over its whole wire with no buffer, because the flow's port
buffering skips inputs under case analysis, and ``repair_design`` leaves a
port net alone. A buffer at that port (``insert_buffer``) is the next step.

========================  ==============  ==============
Figure at sign-off        R5c             RR1d
========================  ==============  ==============
Setup at SS (ps)          +21.7           +23.4
Hold at FF (ps)           +11.0           +10.5
Slew pins over 320 ps     42 (533 ps)     3 (519 ps)
Clock slew at TT (ps)     109.2           48.7
Port skew, clk (ps)       48.3            32.9
Clock skew (ps)           74.7            53.7
========================  ==============  ==============
