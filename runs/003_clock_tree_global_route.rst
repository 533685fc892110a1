.. ==========================================================================
.. 003_clock_tree_global_route.rst   first clock tree and global route, run R1
.. ==========================================================================

===============================================
Run 003: First Clock Tree and Global Route (R1)
===============================================

Run R1 took the placed database of run P6 through the stock clock-tree builder,
the project's post-tree hook (``flow/cts.tcl``: the SDC read again on the built
tree, then setup and hold repair with a 15 ps hold margin) and global routing.
It stopped in the flow's power recovery after global routing.

Clock tree
==========

The tree met setup after repair, but hold repair needed 5,183 buffers (5% of
cell area), almost all on scan links, where a flop's output drives the next
flop's scan input directly:

.. code-block:: text

   setup before repair   -86.679 ps, 175 endpoints   u_update_engine/products[13]/D
   setup after repair     +0.717 ps
   hold before repair    -94.764 ps, 2,033 endpoints u_lane3.u_tree/carry_save[28]/SI
   [INFO RSZ-0032] Inserted 5183 hold buffers.

   Clock clk
    399.12 source latency u_update_engine/bus_init/CLK ^
   -209.04 target latency u_lane2.u_bank.u_write_gate.u_gate/CLK ^
    206.93 setup skew

The stock tree leaves about 200 ps between the latest registers and the clock
gates' inputs, and scan links that cross between such branches need that much
hold delay. The clock tree of the plan (entry at the west edge, a trunk along
the long axis, macro clock pins ahead of the register tree) is the next step,
and should cut both the skew and the hold buffers.

Global route
============

Global routing found no overflow on M2 to M7 (23.9% of the resources used,
327.9 mm of wire). Repair on global-route parasitics reached:

.. code-block:: text

   setup after repair     -7.255 ps, 2 endpoints   u_update_engine/products[29]/D
   [INFO RSZ-0032] Inserted 357 hold buffers.

The flow's power recovery, meant to move non-critical gates off SLVT, then
stopped the run:

.. code-block:: text

   Downsizing/switching to higher Vt for non critical gates for power recovery
   [ERROR STA-0103] -scene keyword required with multi-scene analysis.

Power recovery is off from run R2 on. SLVT recovery needs a step of the
project's own, or slack in the update engine's product stage (record 002).

SLVT share
==========

The tree's hold buffers are LVT and RVT, so the SLVT share fell from 35.0% at
placement to 31.0% of 46,283 cells on the tree database, under the 32% limit
but over the 29% frozen target. A trial of ``repair_timing -recover_power 100``
with a 5 ps setup margin on that database, at SS with placement parasitics,
gave:

.. code-block:: text

   BEFORE wns 0.0255 hold 24.09 SLVT 31.0% of 46283
   AFTER  wns 0.0517 hold 37.13 SLVT 29.4% of 46283

It took 19 minutes on 4 threads and is not yet a step of the flow.

Before and after
================

The figures at each step are listed below.

==========================  =========  ==========  =================
Step                        WNS (ps)   Hold (ps)   Buffers added
==========================  =========  ==========  =================
Placement (P6)              -34.7      -1.5        n/a
After tree, before repair   -86.7      -94.8       0
After tree repair           +0.7       +15.0       10 setup, 5,183 hold
After global-route repair   -7.3       +15.0       30 setup, 357 hold
==========================  =========  ==========  =================

Not checked
===========

Detailed routing, antennas, DRC, the drop analysis and every sign-off check of
the routed design have not been run on R1. Slack here is the flow's own, with
both corners loaded, not sign-off's.
