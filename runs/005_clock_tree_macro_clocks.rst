.. ==========================================================================
.. 005_clock_tree_macro_clocks.rst   macro clock pins on the register tree
.. ==========================================================================

=======================================================
Run 005: Macro Clock Pins on the Register Tree (R3, R4)
=======================================================

Runs R3 and R4 started again from the floorplan with the macros on the M4
track grid (record 004), and changed the clock tree. Both use BUFx12 tree
buffers with clock wires estimated on M5, take the 23 macro clock pins off the
clock net before the tree is built (``flow/cts_pre.tcl``), and hang them on
the register tree after it (``flow/cts.tcl``). Power recovery with a 5 ps setup
margin follows timing repair in both. The two runs differ only in how the
macros join the tree.

Placement
=========

With the macros on the track grid, placement of R3 (the same database for R4)
reached a WNS of -3.2 ps at SS against -34.7 ps in run P6, on the same RTL:

.. code-block:: text

   wns max -3.16
   worst slack min -1.47
   u_update_engine/products[58]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)  867.00  870.16   -3.16 (VIOLATED)
   standard cells 40468, SLVT 14194 (35.1%)

R3: macro pins on a tree net
============================

R3 connected each macro clock pin straight to the tree net one level above the
nearest register's leaf. Each pin loads 25 fF, and three of them hung on one
net near the error FIFO and the master macro. That branch became the latest of
the tree, and its registers arrived 508 ps after the clock edge:

.. code-block:: text

   Clock clk      count      min     mean      max     skew
   register        3326    324.6    380.5    508.3    183.7
   macro             23    369.1    400.0    448.7     79.7
   [INFO RSZ-0032] Inserted 7014 hold buffers.

R4: a buffer for each macro
===========================

R4 gives each macro a BUFx4 of its own beside its clock pins, fed from the
same tree net, so that the tree sees one small input in place of 50 fF. The
register skew fell to 78 ps and the hold buffers to 5,805:

.. code-block:: text

   Clock clk      count      min     mean      max     skew
   register        3326    324.6    365.5    402.3     77.7
   gate              15    222.4    266.6    307.3     85.0
   macro             23    422.5    440.3    456.0     33.5

   hold before repair  -75.751 ps  u_lane1.u_bank.u_bank0/g_32x46.u_macro/wdata_in[12]
   [INFO RSZ-0032] Inserted 5805 hold buffers.

The macros are now clocked 75 ps after the register mean, not ahead of it as
the plan has them. The BUFx4 with two 25 fF pins is slower than a leaf buffer,
so the macro inputs, which need 50 ps of hold, collect most of the hold
buffers that remain. Feeding the macro buffers two levels above the leaf would
put the macros ahead. That change was not made, because setup was met and the
run went on to routing.

Power recovery then moved 5,276 cells to a slower Vt in 22 minutes, and the
SLVT share after the tree fell from 35.1% at placement to 29.2% of 46,937
cells.

Trial T1: macro buffers two levels up
=====================================

To answer the review's finding C1 (doc/design_review.rst), trial T1 repeated
R4's tree from the same placed database with each macro buffer fed two levels
above the register leaf, and without power recovery. The macros moved to 22 ps
after the register mean and the hold buffers fell to 4,466, but the extra
inputs on the upper tree nets raised the register skew to 98 ps:

.. code-block:: text

   Clock clk      count      min     mean      max     skew
   register        3326    324.6    374.1    422.9     98.3
   macro             23    380.1    396.4    417.7     37.6
   [INFO RSZ-0032] Inserted 4466 hold buffers.

T1 was not routed. R4's tree stays in the flow until the tree is rebuilt with
the macros ahead and the register skew kept.

Global route of R4
==================

Global routing found no overflow (24.2% of the resources, 332 mm of wire).
Repair on global-route parasitics started from -163.2 ps, again in the update
engine's product stage, and ended at -1.9 ps on one endpoint with 111 more
hold buffers:

.. code-block:: text

   final |  4 | 455 | 25 | 4 | 33 | +0.1% |  -1.903 | 0.0 | -1.9 | 1 | u_update_engine/forward[0]/D
   [INFO RSZ-0032] Inserted 111 hold buffers.

Before and after
================

The figures of the two trees are listed below. Slack is the flow's own at SS
with both corners loaded.

===========================  ==========  ==========  ==========
Figure                       R1          R3          R4
===========================  ==========  ==========  ==========
Register skew, clk (ps)      76.9        183.7       77.7
Macro clock minus register   +12.4       +19.5       +74.8
mean (ps)
Hold buffers at the tree     5,183       7,014       5,805
Setup after tree repair      +0.7        +24         +17
(ps)
SLVT share after the tree    31.0%       28.7%       29.2%
===========================  ==========  ==========  ==========

R1's figures were read on its database by the same report script. R1 used the
stock tree, whose macros had a tree of their own.

Not checked
===========

The skew figures use placement parasitics. The R3 database was removed when
R4 started, so R3's figures come from its log and one report run.
