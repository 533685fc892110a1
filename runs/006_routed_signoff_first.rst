.. ==========================================================================
.. 006_routed_signoff_first.rst   detailed route of R4, first whole sign-off run
.. ==========================================================================

=====================================================
Run 006: Detailed Route and First Sign-off Run (R4)
=====================================================

Run R4 (record 005) was routed in detail, filled and streamed to GDS, and
``signoff run signoff/tieq.toml --record`` then ran every check on it with 8
jobs in about 14 minutes. The verdict was SIGNOFF FAIL, with 24 checks passed
and ir, slack, clocks and electrical failed.

Detailed route
==============

With the macro pins on the M4 tracks (record 004) pin access gave no warning,
and the router reached zero violations in its sixth pass, after 89 minutes on
8 threads with a peak of 17 GB:

.. code-block:: text

   pass 0   15535 violations
   pass 1    2936
   pass 2    2325      (1182 of them eolKeepOut on M2)
   pass 3     179
   pass 4      22
   pass 5       0

The flow's final report, on its own extraction with both corners loaded, gave
a WNS of -46.4 ps against -1.9 ps after global-route repair.

Sign-off
========

The checks that failed are listed below with their figures. Each stands in
``signoff/pending`` with its cause.

=====================================  ===================  =============
Item                                   Figure               Limit
=====================================  ===================  =============
setup/func/SS                          -22.8 ps, 30 ends    0
output_setup/func/SS (scan_out[23])    -41.2 ps             0
port_skew/func/SS/clk                  56.3 ps              47.1 ps
slew/func/SS                           100 pins, 409 ps     320 ps
port_buffers                           9 scan inputs        a buffer each
ir drop/VDD                            5.66%                3%
ir drop/VSS                            4.60%                3%
=====================================  ===================  =============

The setup misses lie in the update engine's product and new-tap stages, where
the rotated error fans out to 55 loads, and at three bank and FIFO read
addresses. The output miss is chain 23's last flop, which sits in lane 1
about 150 um from its port and drives it through an SDFHx1. The port-skew miss
is the first flop of chain 17, a port register through ``scan_in[17]`` and
clocked 56 ps after the port registers' mean. The stitch wires nine scan
inputs straight to a flop, which the port-buffer rule refuses.

The drop peaks at the north bank macros of lanes 0 and 2, farthest from the
bump row at mid-height. The analysis carried 137.7 mW, of which 115.4 mW are
the macros: about 66 mW from the kit macros' Liberty and the specification's
48 mW added on top of it. The specification's estimate was about 98 mW.

The whole run fed each strap under a bump at one point. A 16 um bump pad
covers 16 um of each strap, so the sources were extended to five points 4 um
apart along each strap under a pad, and ``signoff run --only power,ir`` on the
same database then gave:

.. code-block:: text

   fail drop/VDD: 4.1474 % (at most 3), 29 mV at u_lane2.u_bank.u_bank0/g_32x46.u_macro (194.794, 44.352)
   fail drop/VSS: 3.7721 % (at most 3), 26.4 mV at u_lane0.u_bank.u_bank0/g_32x46.u_macro (43.324, 43.584)

A denser M8 and M9 mesh over the north macros, or a power model that counts
the macros at the specification's figure alone, is still needed.

The remaining checks passed. Among their figures:

=========================  ==================================================
Check                      Figure
=========================  ==================================================
slack, hold                +8.2 ps (FF), +22.1 ps (SS)
slack, setup TT and FF     +118.9 ps and +203.6 ps
clocks                     latency 281 ps, skew 88.6 ps, clock slew 59.1 ps
                           (limit 60)
routing                    0 markers, 257 mm of wire, 467,228 vias
drc                        0 violations; 29,048 markers in 18 rules that
                           stock blocks break too
lvs                        passed, wiring traced to cell pins; the kit has no
                           device deck and the macros are black boxes
gatesim                    all 11 runs on the synthesized and the final
                           netlist, from 3 random starts and all ones
coverage, mutants          99.9% of lines, 99.4% of branches; 30 of 30 and
                           20 of 20
power                      137.7 mW in the workload run (typical corner)
=========================  ==================================================

Own checks
==========

``make final-checks`` ran on the same database and passed: utilization 52.5%
at the floorplan, 3,587 scan flops on 32 chains, a shift through every chain
(5,309 bits compared), SLVT share 29.57% of 47,266 cells, clock skew 93.8 ps
over the registers of ``clk`` on the final SPEF at SS with the macros 71 ps
after the register mean, and the four-state reset simulation. The chain trace
of ``scripts/check_floorplan.tcl`` first stopped at 2,412 flops, because it
followed one buffer of a scan link that repair had split into several. It now
searches every buffer branch.

Not checked
===========

Timing of the macros rests on their typical-only views with a 10% derate, and
power and drop on their Liberty, so those figures are estimates.
