.. ==========================================================================
.. 016_power_breakdown.rst   power of release 1.0 by kind, unit and macro
.. ==========================================================================

==============================================
Run 016: Power Breakdown of Release 1.0 (RR1e)
==============================================

Release 1.0 draws 137.6 mW at TT in its sign-off, with the activity of the
bench's sustained workload. This record splits that figure by kind, by unit
and by macro with ``scripts/power_breakdown.py``, and estimates what gating
the macro port clocks would save. Nothing under ``build/`` was run again, and
the script reads only the sign-off's output folder and
``signoff/tieq.limits.toml``.

1 Inputs
========

The sign-off read here is that of ``signoff/tieq.toml`` in
``build/signoff/tieq``, on the closure database of run RR1e (runs/015). The
database hash in its ``report.json`` is that of ``closure/6_final.odb``, and
its ``power/instances.tsv`` and ``activity/activity.tcl`` are identical to
those of the ``--release`` run. The script takes the power of every instance
at TT from ``power/instances.tsv``, the cells whose outputs carry a clock from
``power/clocks.log``, the macros' Liberty from ``power/macro*.lib``, the pin
activity of the gate-level workload simulation (23,289 core cycles) from
``activity/activity.tcl``, and the connectivity from ``layout/final.v``. The
sign-off totals that it must reproduce are these:

.. code-block:: text

   "power_mw": 137.5808123743636,
   "leakage_power_mw": 1.6871236788827542,
   "clock_power_mw": 3.467450368871389,
   "sequential_power_mw": 4.828534995816369,
   "combinational_power_mw": 13.921663553354001,
   "macro_power_mw": 115.36316345632079,

Every macro clock pin sees both edges of every core clock cycle, and the
bank read enables are tied high:

.. code-block:: text

   set "::so::activity(u_lane0.u_bank.u_bank0.g_32x46.u_macro.rclk)" {2.12313e+09 0.499997}
   set "::so::activity(u_lane0.u_bank.u_bank0.g_32x46.u_macro.ren_in)" {0 1}
   set "::so::activity(u_lane0.u_bank.u_bank0.g_32x46.u_macro.wen_in)" {9.68167e+07 0.0462447}
   set "::so::activity(u_update_engine.u_master.u_macro.ce_in)" {1.23072e+06 0.72405}

.. code-block:: text

   python3 scripts/power_breakdown.py build/signoff/tieq
   POWER BREAKDOWN PASS: 137.581 mW against 137.581 mW in report.json

2 Method
========

The Liberty of each macro gives its clock pins 1.345 pJ on every rising and
every falling edge. At 2.123e9 edges per second a pin therefore draws
2.856 mW, and the 23 clock pins of the 12 macros draw 65.68 mW. The rest of
each macro's Liberty power (data pins, output switching and 128.9 uW of
leakage) forms its own row, and so does the SRAM power that sign-off adds on
top from ``[power.macro_mw]`` (48 mW).

Clock buffers are the cells that ``power/clocks.log`` lists as driving a
clock, less the clock gates. They include the tree's load cells
(``clkload*``) and delay buffers. Clock buffers and clock gates then make the
sign-off's clock group, flops its sequential group, and hold buffers with the
other logic its combinational group, which the first table checks.

A cell belongs to the unit in its own name. Otherwise a clock-tree cell goes
to the clock tree, and any other cell takes the unit of its output net, then
the one unit shared by its loads, then that of its driver. Of the 43,648
standard cells, 37,607 carry their unit in their name, 709 form the clock
tree, 1,172 (0.44 mW) take the unit of their output net and 4,149 (1.28 mW)
that of their loads or driver. The 11 cells left under "other" belong to the
reset synchronizers ``u_core_reset`` and ``u_ring_reset``: their six flops,
four inverters on their outputs and one hold buffer between stages. The
first output net that the script reads from the netlist was compared with
the routed database in OpenROAD for all 43,660 instances. Only the 12 macros
differ, since their outputs are buses and their names carry the unit, so the
script needs no OpenROAD step.

3 Results
=========

The breakdown reproduces every sign-off group of ``report.json``, as the
first table shows.

=============  ================  ==============  ===============
Group          report.json (mW)  Breakdown (mW)  Difference (mW)
=============  ================  ==============  ===============
Macros                  115.363         115.363           +0.000
Clock network             3.467           3.467           +0.000
Sequential                4.829           4.829           +0.000
Combinational            13.922          13.922           +0.000
Leakage                   1.687           1.687           +0.000
Total                   137.581         137.581           +0.000
=============  ================  ==============  ===============

Power by kind is listed below. Fill, decap, tap and end cells (53,308 rows)
are not in the netlist, draw no power and are not counted.

========================  ======  =============  ==============  ============  ==========  ======
Kind                       Cells  Internal (mW)  Switching (mW)  Leakage (mW)  Total (mW)   Share
========================  ======  =============  ==============  ============  ==========  ======
Macro clock pins              12         65.679           0.000         0.000      65.679   47.7%
Macro data pins and rest      12          0.062           0.076         1.547       1.684    1.2%
SRAM power added              12                                                   48.000   34.9%
Clock buffers                711          1.654           1.798         0.003       3.455    2.5%
Clock gates                   20          0.011           0.001         0.000       0.012    0.0%
Flops                      3,623          4.232           0.595         0.002       4.829    3.5%
Hold buffers               1,635          0.102           0.091         0.000       0.194    0.1%
Other logic               37,659          6.135           7.457         0.135      13.728   10.0%
Total                     43,648         77.875          10.018         1.687     137.581  100.0%
========================  ======  =============  ==============  ============  ==========  ======

Leakage by threshold flavour is listed below.

=======  ======  ============  ======
Flavour   Cells  Leakage (mW)   Share
=======  ======  ============  ======
LVT       5,269         0.007    0.4%
RVT      25,180         0.003    0.2%
SLVT     13,199         0.131    7.8%
Macros       12         1.547   91.7%
Total    43,660         1.687  100.0%
=======  ======  ============  ======

Power by unit is listed below, with the standard cells counted.

==================  ======  ==========  ==================  ===============  ==========  ======
Unit                 Cells  Logic (mW)  Macro Liberty (mW)  SRAM added (mW)  Total (mW)   Share
==================  ======  ==========  ==================  ===============  ==========  ======
u_lane0              5,832       3.299              11.692            6.000      20.991   15.3%
u_lane1              5,818       3.293              11.692            6.000      20.985   15.3%
u_lane2              5,784       3.274              11.693            6.000      20.967   15.2%
u_lane3              5,844       3.338              11.691            6.000      21.030   15.3%
u_front_end          2,606       2.622              11.731           12.000      26.354   19.2%
u_update_engine     12,123       1.611               3.006            6.000      10.617    7.7%
u_error_mapper       3,556       1.285               5.857            6.000      13.143    9.6%
u_register_ring        711       0.017               0.000            0.000       0.017    0.0%
u_control_crossing     654       0.031               0.000            0.000       0.031    0.0%
clock tree             709       3.443               0.000            0.000       3.443    2.5%
other                   11       0.004               0.000            0.000       0.004    0.0%
Total               43,648      22.218              67.363           48.000     137.581  100.0%
==================  ======  ==========  ==================  ===============  ==========  ======

Each macro is listed below. Read and write are the fractions of cycles with
the port enabled in the workload. For the single-port master macro, which
writes only with ``ce_in`` high, reads are ``ce_in`` without ``we_in``. The
last column is the clock-pin power that gating each port clock by its enable
would remove (section 5).

=============================================  ==================  ============  ===============  ===============  =====  =====  ==========
Instance                                       Cell                Liberty (mW)  Clock pins (mW)  SRAM added (mW)   Read  Write  Gated (mW)
=============================================  ==================  ============  ===============  ===============  =====  =====  ==========
u_error_mapper/u_fifo/g_64x64.u_macro          fakeregfile_64x64          5.857            5.711            6.000  0.357  0.178       4.183
u_front_end/u_history.u_even/g_128x64.u_macro  fakeregfile_128x64         5.868            5.711            6.000  0.357  0.494       3.280
u_front_end/u_history.u_odd/g_128x64.u_macro   fakeregfile_128x64         5.863            5.711            6.000  0.178  0.494       3.790
u_lane0.u_bank.u_bank0/g_32x46.u_macro         fakeregfile_32x46          5.845            5.711            3.000  1.000  0.046       2.724
u_lane0.u_bank.u_bank1/g_32x46.u_macro         fakeregfile_32x46          5.847            5.711            3.000  1.000  0.046       2.724
u_lane1.u_bank.u_bank0/g_32x46.u_macro         fakeregfile_32x46          5.845            5.711            3.000  1.000  0.046       2.723
u_lane1.u_bank.u_bank1/g_32x46.u_macro         fakeregfile_32x46          5.847            5.711            3.000  1.000  0.046       2.723
u_lane2.u_bank.u_bank0/g_32x46.u_macro         fakeregfile_32x46          5.845            5.711            3.000  1.000  0.044       2.729
u_lane2.u_bank.u_bank1/g_32x46.u_macro         fakeregfile_32x46          5.848            5.711            3.000  1.000  0.044       2.729
u_lane3.u_bank.u_bank0/g_32x46.u_macro         fakeregfile_32x46          5.846            5.711            3.000  1.000  0.044       2.730
u_lane3.u_bank.u_bank1/g_32x46.u_macro         fakeregfile_32x46          5.846            5.711            3.000  1.000  0.044       2.730
u_update_engine/u_master/u_macro               fakeram7_128x64            3.006            2.856            6.000  0.357  0.367       0.788
Total                                                                    67.363           65.679           48.000                    33.852
=============================================  ==================  ============  ===============  ===============  =====  =====  ==========

4 Large and small parts
=======================

The macros' clock pins (65.7 mW, 47.7%) and the SRAM power that sign-off
adds (48.0 mW, 34.9%) make 82.6% of the total. The added figure is the
specification's load for the IR-drop analysis and does not follow activity,
so the clock pins are the one large part that the design can change. The
standard cells draw 22.2 mW (16.1%): 13.7 mW of other logic, 4.8 mW of
flops and 3.5 mW of clock tree. The four lanes hold 13.2 mW of it.

Leakage is 1.69 mW (1.2%), and 1.55 mW of that is the macros' fixed Liberty
leakage. The standard cells leak 0.14 mW at TT, 0.13 mW of it in the 13,199
SLVT cells. Moving SLVT cells to RVT could save at most that 0.13 mW and
would cost setup margin that the frozen design lacks (+18.0 ps against the
25 ps aim), so leakage is left alone. Hold buffers (1,635 cells, 0.19 mW),
clock gates (0.012 mW) and the register ring with the control crossing
(0.05 mW) are also too small to pursue.

5 Gating the macro clock pins
=============================

A gated clock pin sees edges only on the cycles in which its port is
enabled. Gating a pin therefore saves its 2.856 mW times the fraction of
cycles in which the port is disabled. The bank read ports read every cycle
(``ren_in`` tied high), so their eight pins (22.84 mW) stay ungated and save
nothing. The saving of each group of ports at the workload's activity is
listed below.

==========================  ====  ================  ===========
Port clock                  Pins  Enabled fraction  Saving (mW)
==========================  ====  ================  ===========
Bank write ``wclk``         8     0.044 to 0.046    21.81
History read ``rclk``       2     0.357, 0.178      4.18
History write ``wclk``      2     0.494             2.89
FIFO write ``wclk``         1     0.178             2.35
FIFO read ``rclk``          1     0.357             1.84
Bank read ``rclk``          8     1.000             0.00
Master ``clk`` (``ce_in``)  1     0.724             0.79
==========================  ====  ================  ===========

Commit 86aa46d, made after release 1.0, gates the port clocks of the 1R1W
macros in their wrappers, which covers the first five rows, and leaves the
bank reads free. No sign-off power of that design exists yet, so the figures
below are estimates from release 1.0's activity. They compare release 1.0
with the 14 gated 1R1W pins, and with the master's clock gated by ``ce_in``
as well.

===========================  ===========  ===============  ===================
Figure at TT                 Release 1.0  1R1W gated       and master gated
                                          (estimate)       (estimate)
===========================  ===========  ===============  ===================
Macro clock pins (mW)        65.68        32.61            31.83
Total power (mW)             137.58       104.52           103.73
===========================  ===========  ===============  ===================

These savings hold at the workload's average of 0.178 updates per cycle
(4,154 in 23,289 cycles). At the sustained rate of one update every 4
cycles the bank write, FIFO and history read ports are enabled more often,
and the saving on them is smaller. The master takes two reads and two writes
for each update, so at that rate its ``ce_in`` stays high and gating it
saves nothing. In the workload ``ce_in`` is low for 27.6% of the run in a
few long stretches (27 transitions), and its 0.79 mW follows that idle time.

6 Failing case
==============

The script fails with a message and status 1 when an input is missing, a row
does not parse, a netlist instance has no row, or a group misses
``report.json`` by more than 0.1 mW. The case ``tests/cases/power_instances_short.tsv``
is the first 2,600 bytes of the sign-off's ``instances.tsv``, cut inside row 25:

.. code-block:: text

   python3 scripts/power_breakdown.py build/signoff/tieq --instances tests/cases/power_instances_short.tsv
   POWER BREAKDOWN FAIL: tests/cases/power_instances_short.tsv:25: 4 fields, 6 expected

7 Not checked
=============

Only the TT corner and the one workload were read, so leakage at SS and
100 C was not looked at. The macros' Liberty is typical only, so the macro
rows and the gating saving are estimates. The saving leaves out the power of
the clock gates themselves and any change in the macro clock buffers, and no
design with gated macro clocks has been through sign-off power. The enabled
fractions are duties over the whole workload run, which includes the
129 cycles of tap initialization. The unit of 1.28 mW of repair and
synthesis cells rests on the load and driver rule, not on the hierarchy.
