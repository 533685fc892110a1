.. ==========================================================================
.. 004_detailed_route_first.rst   first detailed route, run R2
.. ==========================================================================

=======================================
Run 004: First Detailed Route (R2)
=======================================

Run R2 repeated the global route of R1 with power recovery off, then started
detailed routing. Global routing finished in 17.8 minutes without overflow.
Detailed routing stopped after 8.8 minutes, in its first pass, because it found
no path to pins of lane 3's bank macros:

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net u_lane3.bank_taps\[49\] in worker of routeBox ( 231420 15960 ) ( 235410 19950 ).
   Failed to find a path between pin u_lane3.u_bank.u_bank1/g_32x46.u_macro/rdata_out[5] and source aps
   Failed to find a path between pin u_lane3.u_bank.u_bank0/g_32x46.u_macro/wclk and source aps
   Error: detail_route.tcl, 54 DRT-0255

Cause
=====

Pin access had already warned that no routing track passes through the centre
of the M4 pins of most macros, counted below before the message limit of 1,000
was reached:

==========================================  ========
Macro                                       Warnings
==========================================  ========
``u_error_mapper/u_fifo``                   416
``u_front_end/u_history.u_even``            420
``u_front_end/u_history.u_odd``             420
``u_lane0.u_bank.u_bank1``                  304
``u_lane1.u_bank.u_bank1``                  304
``u_lane2.u_bank.u_bank1``                  136
==========================================  ========

``flow/macros.tcl`` puts each macro's corner on the placement site and row
grid. The macro pins lie on M4, whose tracks have a pitch that the row height
is not a multiple of, so a macro's y position decides whether its pins meet the
tracks. The upper bank of each lane lands on a track by its flush-north
position, the lower one, one macro height further down, does not, and the
same holds for the FIFO and the history. The mirrored (MY) banks of lanes 2
and 3 also move their pins to the other edge.

Fix
===

The next run places every macro with its pins on the M4 track grid (y on a
multiple of the M4 pitch from the track offset, and x of the mirrored banks
checked the same way for the vertical layers), keeping the flush edges within
one track, and adds that rule to ``scripts/check_floorplan.tcl``.

Not checked
===========

No routed database exists yet, so antennas, DRC, LVS, the drop analysis and the
sign-off timing of a routed design remain open.
