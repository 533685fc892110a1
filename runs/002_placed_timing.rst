.. ==========================================================================
.. 002_placed_timing.rst   placed timing at SS, runs P1 to P6
.. ==========================================================================

==============================
Run 002: Placed Timing at SS
==============================

The target before routing is a placed WNS at SS no worse than 5% of the
941 ps period (-47 ps), with scan flops, clock gates, OCV and uncertainty in.
Run P6 meets it at -34.7 ps. The SLVT share of 35.0% does not meet the
specification's 32% limit and stays open.

Cause and fix
=============

P1 (flat synthesis) missed by 134.5 ps. The report showed two paths in the
error mapper:

.. code-block:: text

   -134.5  u_error_mapper.operand_sine[1]/QN   u_error_mapper.rotated_error[11]/D
    -61.3  u_error_mapper.u_fifo.u_macro/rdata_out[32]   u_update_engine.forward[0]/D

The rotation did the carrier table lookup's two products and the add in one
cycle, and the FIFO head went through a 14-bit ripple subtraction (a chain of
14 MAJ cells) before the start decision. The carrier table moved ahead of the
FIFO write, so the FIFO holds C and S instead of the phase and the products get
a stage of their own, and the history distance now uses Kogge-Stone carries.

P2 moved the FIFO and master macros beside the history and reached -66.4 ps.
Its worst paths showed one lane-3 operand flop driving the product trees of
lanes 0 to 2 across the die: flat synthesis had merged the lanes' identical
operand registers. P3 synthesized hierarchically (``SYNTH_HIERARCHICAL = 1``),
which keeps each lane's registers in its lane, and reached -16.3 ps with the
first mapper RTL. P4 added the mapper fixes above and met timing (+3.3 ps).

P5 synthesized with LVT and RVT only, to meet the SLVT limit, and missed by
131.5 ps on the update engine's product and add stages.

P6 is the current RTL and flow, with the scan chains stitched after global
placement and the scan enable buffered to its 3,600 loads. Its worst paths are
the engine's stages:

.. code-block:: text

   u_update_engine/products[14]/D     876.43  911.07  -34.65 (VIOLATED)
   u_update_engine/new_taps[48]/D     889.81  895.80   -5.99 (VIOLATED)
   standard cells 40532, SLVT 14194 (35.0%)

The rotated error fans out to 55 loads of the eight 12 x 10 products through
one buffer, which costs about 140 ps before the products start. The next RTL
change is to register copies of the rotated error inside the engine, or to
Booth-recode it in the mapper, which has 242 ps to spare. Only then can the
SLVT share come down.

Before and after
================

The figures of each run are listed below.

====  ===========================================  =========  ========
Run   Change                                       WNS (ps)   TNS (ps)
====  ===========================================  =========  ========
P1    first placement, flat                        -134.5     -2,953
P2    FIFO and master beside the history           -66.4      -6,031
P3    hierarchical synthesis                       -16.3      -48
P4    mapper fixes                                 +3.3       0
P5    as P4 with LVT and RVT only                  -131.5     -17,806
P6    current RTL and flow, scan stitched          -34.7      -191.7
====  ===========================================  =========  ========

Not checked
===========

Runs P1 to P5 were made from working copies before their figures were
recorded, so only their summary lines remain. Congestion was read from the
global placer only (1.45% of tiles over in P6). Run-to-run variation is about
20 ps. Hold is judged only after the clock tree.
