.. ==========================================================================
.. 001_first_synthesis.rst   cell count at the first synthesis
.. ==========================================================================

==========================
Run 001: First Synthesis
==========================

The first synthesis of the complete RTL with 8 taps per phase (ORFS, Yosys,
ASAP7 at WC, LVT first, flat) gave 38,382 standard cells, of which 3,480 were
buffers, and 3,148 flops. The specification's planned size is about 48,000
cells, and taps per phase may be set from 6 to 8. Fewer taps would only move
the count further below the plan, so the parameter stays at 8 and the planned
size is corrected to the synthesized figure.

The current synthesis (hierarchical, after the scan-twin flop list and the RTL
fixes of record 002) gives the figures below, read from
``reports/.../synth_stat.txt`` of run P6.

=============================  =========
Figure                         Value
=============================  =========
Standard cells                 41,762
Standard cells, no buffers     38,327
Flops                          3,623
Clock gates                    20
Cell area                      5,157 um2
Macro area                     1,974 um2
=============================  =========

Hierarchical synthesis keeps the lanes' own operand and distribution
registers, which flat synthesis had merged across lanes (record 002), so it has
246 more flops and about 8% more cell area than the flat one.
