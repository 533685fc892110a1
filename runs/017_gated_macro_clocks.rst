.. ==========================================================================
.. 017_gated_macro_clocks.rst   gated macro clocks, leakage recovery, 1.1
.. ==========================================================================

=========================================================
Run 017: Gated Macro Clocks and Leakage Recovery (G1-G4)
=========================================================

Release 1.0 drew 137.6 mW at TT on the workload, and 65.7 mW of it went to
the 23 macro clock pins, which see every edge whether their port is enabled
or not (runs/016). This record covers the change that gates each
register-file port clock by its port's enable (specification 4.6), the tree
runs G1 to G4 that placed the gates, the leakage recovery of the closure
stage, the analysis of release 1.0's clock skew and hold buffers, and the
route-repair question. The release run itself is in section 6.

1 Expected saving
=================

The saving per gated pin is 2.856 mW times the share of cycles on which its
port is disabled, from the workload's activity of release 1.0. The table of
runs/016 gives the pins, shown below in sum.

=====================  =====  ======================  ===================
Ports                  Pins   Disabled cycles         Expected saving (mW)
=====================  =====  ======================  ===================
Tap bank writes        8      95.4 to 95.6%           21.81
History writes         2      51%                     2.89
History reads          2      64% and 82%             4.19
Error FIFO write       1      82%                     2.35
Error FIFO read        1      64%                     1.83
=====================  =====  ======================  ===================

The gates themselves were estimated at about 0.1 mW, so the total was
expected near 104.5 mW, under the 127 mW goal. The single-port master-tap
macro was left free: gating its clock by ``ce_in`` would save 0.79 mW on the
workload and nothing at the full update rate, where it is enabled on every
cycle.

2 Tree runs
===========

The RTL of commit 86aa46d adds the gates. ``make final CORES=10`` on a clean
clone of it was run G1. G2, G3 and G4 took G1's placement (the stages up to
placement have the same inputs in each, as the stage stamps show) and ran
the tree stage and what follows with the tree scripts changed as listed.

====  ======================================================  ============================================
Run   Tree scripts                                            Result after the tree stage (SS, estimate)
====  ======================================================  ============================================
G1    gates hung on the macro clock buffers as ``ICGx8DC``    register skew 27.4 ps; 1,837 hold buffers;
                                                              history and FIFO read enables +7.7 and
                                                              +11.7 ps, the worst setup of the design;
                                                              stopped at global route
G2    G1 with clock wire RC at the extracted trunk values,    register skew 43.6 ps after pass 3 on the
      30 um leaf clusters, BUFx12 taps, no tap behind the     estimate (insertion 425 ps, against 328);
      port's long-wire buffer                                 macro inputs 76 ps short of hold before
                                                              repair; stopped at global route to free
                                                              the cores for G4
G3    ``ICGx5``, gates at the macro edge, 23-pin and          register skew 44.1 ps; stopped at the tree
      14-gate check, 30 um leaf clusters, BUFx12 taps, no
      tap behind the port's long-wire buffer
G4    G3 with the builder's own leaf clusters and BUFx4       register skew 27.4 ps; 1,895 hold buffers;
      taps                                                    read enables +17.6 to +21.3 ps; worst
                                                              setup +8.6 ps
====  ======================================================  ============================================

The balance log of G1 shows the four tap-bank macros of lanes 0 and 3 late:

.. code-block:: text

   [INFO FLW-0952] Off target: macro  macro_clock_buffer_25031   2 sinks, mean 357.3 ps, 70.0 ps after its input, window 298.2 to 328.2
   [INFO FLW-0952] Off target: macro  macro_clock_buffer_8764    2 sinks, mean 356.8 ps, 69.0 ps after its input, window 298.2 to 328.2

The gate adds its own delay to the group, and no tree net within 60 um of
those macros is early enough. G4 leaves them 29 to 39 ps after the register
mean. Their write inputs then need hold buffers, which is most of the rise
from 1,541 (release 1.0) to 1,895.

The read enables of the history and the FIFO come from the FIFO head
through the start decision in the same cycle, so they are the latest
signals into the gates (design review, section 6, R2). ``ICGx8DC`` wants
89.6 ps of enable setup at SS and ``ICGx5`` 53.4 ps. The three read enables
had 7.7, 11.7 and 30.0 ps of slack in G1 and 17.6 to 21.3 ps in G4. G4 is
the run taken on (section 6).

3 Clock skew and hold buffers of release 1.0
============================================

The closure database of RR1e was read against its tree-stage database
(scripts in a scratch folder, not kept). The register skew at SS grows as
shown below.

==========================================  =========  =========  =========  =========
Database (SS, 3,362 ``clk`` registers)      Min (ps)   Mean (ps)  Max (ps)   Skew (ps)
==========================================  =========  =========  =========  =========
Tree stage, placement estimate              289.1      302.0      314.4      25.2
Base routed, flow extraction                310.2      336.3      386.9      76.7
Closure, sign-off extraction                309.8      335.7      361.6      51.8
==========================================  =========  =========  =========  =========

The leaf wires are not the cause: they take 0.9 ps on the estimate and
1.5 ps extracted on average. The skew grows in the trunk and in the
balancing step's taps. The trunk nets extract at 28.7 ohm/um and
0.154 fF/um and are routed 1.28 times their Steiner length, against the
estimate's 20 ohm/um and 0.140 fF/um, so every trunk wire is about twice as
slow as the tree saw it. The west half of the tree has the longer trunk
wires (the clock enters on the west edge) and gains 38 to 44 ps, the east
half 28 to 33 ps. One balance tap (lane 0's bank write gate) hung on the
net behind the port's long-wire buffer and so skipped the wire that the
rest of the tree pays for, which set the early end. The leaf nets are routed
86% on M2 and M3, not on M4 and above as section 6.8 said before, and the
placement estimate gives them the signal RC.

Of the 1,405 hold buffers named ``hold*`` in the tree-stage database, 1,137
feed scan inputs, 397 the output inverters of flops, and 94 the input-port
buffers. Hold at FF with those buffers taken out was short on 354 scan
links (8.2 ps on average, needed because of the 15 ps hold margin and
8 ps of uncertainty, not skew), on 301 macro inputs (15.7 ps) and on 94
input-port paths (31.2 ps, skew-driven: port registers on late leaves
capture up to 29 ps after the mean from which the port budgets count).

Two fixes follow from this and were tried in G2 and G3: the trunk RC at the
extracted values for the tree stage (G2), and no tap behind the port's
long-wire buffer (G3, G4). G2 was stopped before routing, so the first of
them has no extracted result. G3's 30 um leaf clusters and BUFx12 taps made the
balance worse on the estimate (44.1 ps against 27.4), so G4 went back to the
builder's clusters and BUFx4 taps. The register-skew aim of 40 ps on the
extraction and the hold-buffer aim of 600 are judged on G4 in section 6.

4 Leakage recovery
==================

``flow/vt_swap.tcl`` now moves every SLVT logic cell whose worst setup slack
on the flow's extraction is above a threshold to LVT, for thresholds of 150,
100, 70 and 55 ps in turn, and after each round gives back to SLVT every cell
of the round that lies on a path now under 40 ps. A trial on RR1e's routed
database (base variant, flow extraction, 2 threads) moved 10,646 of 13,199
SLVT cells and left the worst setup slack and the slew count as they were:

.. code-block:: text

   [INFO FLW-0965] Vt recovery above 150 ps: 6376 of 6376 cells to LVT, worst setup 21.7 ps.
   [INFO FLW-0965] Vt recovery above 100 ps: 2250 of 2395 cells to LVT, worst setup 21.7 ps.
   [INFO FLW-0965] Vt recovery above 70 ps: 1479 of 2121 cells to LVT, worst setup 21.7 ps.
   [INFO FLW-0965] Vt recovery above 55 ps: 541 of 1723 cells to LVT, worst setup 21.7 ps.
   [INFO FLW-0966] 10646 SLVT cells recovered to LVT.
   slew after 42 cap 0
   SLVT 2554 of 43625

It took 110 s. The standard cells leak only 0.14 mW of the 1.69 mW at TT
(runs/016), so the power gain is small, and the recovery is there for the
SLVT share. Downsizing was not tried: a smaller cell changes its footprint,
which needs an edit round with routing.

5 Route repair and DRT-1231
===========================

The detailed router raises DRT-1231 when none of a pin's access points lies
inside the route box of the worker that takes the pin's net (read in the
router's public source, ``FlexDRWorker::initNet_termGenAp``). On a routed
database the first passes rip up and reroute nets in every worker, so an
untouched flop pin at a worker's edge can meet it, as in runs/013. The
retry of ``flow/incremental_route.tcl`` now reads only the pins that the last
attempt named and unroutes every signal net of their cells, so a second
attempt is not stopped by a pin that the first one already handled.

A trial with the start wires kept (E1, the closure inputs of RR1e, 4
threads) ran its first pass at the same rate as a full reroute (10% of the
die in 2 min 54 s, against 1 min 13 s on 10 threads for RR1d), because the
first passes sweep the whole die whatever is unrouted. It was stopped in that
pass to free the cores for G4, so no result of it stands. The closure stage
still unroutes every signal net and keeps the guides.

6 Run G4 through sign-off
=========================

G4 went on from the tree on 10 threads: global route with no overflow
(setup +20.1 ps, hold +15.0 ps, 42 more hold buffers), detailed route clean
in 67 minutes, and the flow's extraction at +16.9 ps of setup (R5c: +21.7).
``make signoff CORES=12`` then ran the closure. The leakage recovery moved
11,060 SLVT cells to LVT and left the worst setup slack at +17.1 ps. Route
repair found no slew or capacitance miss, split two leaves, buffered
``test_mode`` and routed the die again in 60 minutes on 12 threads.

``signoff run signoff/tieq.toml`` on the closure database:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 390 s
           fail slew/func/TT: 113.52 ps (at most 60), u_update_engine/samples[21]$_DFF_P_/CLK; 27 of 3623 pins over
   FAIL  record       28 of 29 items passed, 0 s
           fail power_mw: 103.4, recorded as 137.58 (within 2.75)
   SIGNOFF FAIL tieq (not signed off): 26 passed; failed: clocks, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The record item fails because ``runs/signoff.csv`` holds release 1.0's
power, and it passes once a ``--record`` run of release 1.1 writes the new
figure. The clock slew miss is one leaf of the ``u_samples_gate`` subtree
(``clknet_3_0_0_u_update_engine\/samples_clk``, a BUFx12 with 11 flops over
30 by 13 um). Route repair splits every leaf over 55 ps at SS, but it looked
each leaf up by the timer's name of the net, which drops the escape of the
hierarchy divider in a gated subtree's net names, so the lookup failed and
the leaf was passed over without a message. The leaf split of release 1.0
happened to need no such net. ``flow/route_repair.tcl`` now takes the
database's names (``sta::sta_to_db_net``), and on G4's closure database that
finds all 331 clock leaf nets.

Every other check passed, among them equivalence, the bench and gate-level
runs, mutants, coverage, crossings, timing in both modes, electrical, DRC,
LVS, IR drop and the power goal. ``make final-checks`` passed: floorplan
targets, scan shift (32 chains, 3,623 flops), SLVT 5.57%, clock-tree report
(register skew 43.3 ps at SS on the extraction), four-state reset and the
gated RAM bench. The kit-update ECO was stopped in its first step to free
the cores, so it has no result on G4.

The closure ran again on G4 with the fix (run G4b, ``make closure
CORES=14``). Route repair now split seven leaves, five of them in the gated
subtrees of ``u_products_gate`` and ``u_samples_gate``:

.. code-block:: text

   [INFO FLW-0993] Clock leaf clknet_3_0_0_u_update_engine\/samples_clk: 120.1 ps over 11 sinks; 10 sinks to clkbuf_3_0_0_u_update_engine\/samples_clk_split at (90.73, 5.00) um.
   [INFO FLW-0994] 7 clock leaves split.
   [INFO FLW-0995] 0 start cells removed or moved; 175 nets to route again.
   [INFO FLW-0997] detailed route 2646 s

Its sign-off passed clocks (16 of 16 items) but missed hold on two scan
links, because the split moves the clock of the flops it takes and no hold
repair follows it:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 582 s
   FAIL  slack        32 of 36 items passed, 251 s
           fail hold/func/FF: -0.010733 ns (at least 0), u_update_engine/samples[22]$_DFF_P_/QN to u_update_engine/oldest_word[27]$_DFF_P_/SI; 2 of 7863 endpoints miss, by 0.01747 ns in all

Every other check of G4b's sign-off passed but the record, whose hold
figure and power differ from release 1.0's:

.. code-block:: text

   SIGNOFF FAIL tieq (not signed off): 26 passed; failed: slack, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

G4b reads setup +20.1 ps at SS, clock slew 45.3 ps at TT, sign-off clock
skew 41.4 ps, port skew 25.3 ps, power 103.4 mW and 5.57% SLVT. Hold repair
after the leaf split, on the split leaves' registers, is the next change of
the route-repair stage. The table below gives G4's first closure and G4b.

The figures against release 1.0 are given below. Power comes from
``scripts/power_breakdown.py`` on each sign-off run.

=============================  ==================  ==================  ==================
Figure (sign-off)              Release 1.0 (RR1e)  G4 closure          G4b closure
=============================  ==================  ==================  ==================
Power at TT, workload (mW)     137.6               103.4               103.4
Macro clock pins (mW)          65.7                32.6                n/a
Macros in all (mW)             115.4               82.3                82.3
Combinational (mW)             13.9                12.9                12.9
Sequential (mW)                4.8                 4.8                 4.8
Clock network (mW)             3.5                 3.4                 3.4
Leakage (mW)                   1.69                1.59                1.59
SLVT leakage (mW)              0.131               0.027               n/a
SLVT share                     30.24%              5.57%               5.57%
Hold buffers                   1,635               1,980               n/a
Register skew, SS (ps)         51.8                43.3                n/a
Clock skew, sign-off (ps)      53.1                40.1                41.4
Port skew, clk (ps)            32.9                24.7                25.3
Clock slew, TT (ps)            49.0                113.5 (miss)        45.3
Setup at SS (ps)               +18.0               +13.9               +20.1
Hold, worst mode (ps)          +10.3               +5.0 (shift, FF)    -10.7 (2 endpoints)
Hold at FF, func (ps)          n/a                 +12.6               -10.7
IR drop, worst rail            2.32%               1.64%               1.64%
Cells placed                   43,648              43,952              43,957
Cell area (um2)                5,699               5,745               5,746
=============================  ==================  ==================  ==================

The power goal of 127 mW is met with 23.6 mW to spare, and the gated pins
saved 33.1 mW, as expected. The aims are missed as follows: 1,980 hold
buffers against 600, register skew 43.3 ps against 40 ps, setup +13.9 ps
against the +18.0 ps of release 1.0, and hold +5.0 ps in shift mode at FF
against +10 ps. The late tap-bank macros of lanes 0 and 3 (section 2) are the
first cause of the hold buffers and of the lost setup, and the register
skew fell by 8.5 ps.

7 Not done
==========

- Hold repair after the route-repair stage's leaf split (G4b's two scan
  links), the kit-update ECO, the views and the release run of 1.1 from a
  clean checkout.
- The footprint comparison of 1.1's abstract with 1.0's, which needs 1.1's
  views. ``scripts/compare_footprint.py`` passed on release 1.0's views
  against themselves and against the working build's.
- A registered read enable for the history and FIFO gates (design review,
  section 6, R2), and an earlier tap for the late bank macros.
- The trunk RC of G2 on an extracted database.

The first two items were done later and are recorded in runs/018 (hold
repair after the split, release runs REL11 and REL11C, footprint
comparison); the last two were not.
