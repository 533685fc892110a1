.. ==========================================================================
.. integration.rst   TIEQ chip integration notes
.. ==========================================================================

===========================
TIEQ Integration Notes
===========================

1 Block
=======

TIEQ is a flat hard block on ASAP7, placed once on the chip between the ADC
capture logic to the south and the channelizer to the north. It is delivered
as GDS, a LEF abstract, Liberty timing models at SS, TT and FF, the final
Verilog netlist, SPEF for each corner and one standalone SDC for each mode.
Section 10 lists the views and how each was made. Ports, ring frames and
registers are specified in ``doc/interface.rst``, and the function in
``doc/specification.rst``.

Release 1.1 is signed off (``SIGNOFF PASS`` for ``signoff/tieq.toml`` and
``signoff/tieq_eco.toml`` in the release run REL11C of runs/018). Section 9
lists what stays open.

Figures marked "release run" were measured on the databases of REL11C, a
``make signoff CORES=12`` on a clean clone of commit 218b53a, whose flow
inputs are this release's: its
frozen design (flow variant ``closure``) and its kit-update ECO (flow
variant ``eco``). The views of this hand-off come from that run. Figures
marked "run E8" were measured on an earlier routed database and describe the
outline, which release 1.1 keeps: the footprint
comparison of runs/018 found the outline, the pins and their order, the
supply pins and the macro places of 1.1 equal to those of release 1.0.

2 Outline and pins
==================

2.1 Outline
-----------

The block is a 5:1 rectangle of 266.233 by 53.247 um (14,176 um2, run E8,
unchanged in release 1.1),
within the specification's outline of 14,180 um2. It is placed in orientation
R0, with its long south edge facing the ADC capture logic. The core is inset
by 2.7 um on the west and east edges and by 0.54 um on the south and north
edges. The abstract blocks every layer from M1 to M9 over the whole outline,
so the top routes no wire across the block.

2.2 Pin edges
-------------

Every signal pin lies on an edge, on M5 along the south and north edges and on
M4 along the west and east edges, at least 0.5 um apart. The order of the pins
along each edge is committed in ``flow/pin_order.txt``, which
``flow/pins.tcl`` reads when it places the pins and checks after placement.
The south and north edges are listed from west to east, the west and east
edges from south to north. The positions of each release are those of its LEF
abstract. The edges and segments are listed below.

=======  ================  ===============================================
Edge     Segment           Ports
=======  ================  ===============================================
South    central column    ``adc_sync``, ``adc_valid``, ``adc_data[39:0]``
North    above lane 0..3   ``eq_data[12j+11:12j]`` above lane ``j``
North    central column    ``eq_valid``, ``eq_index``, ``err_*``
West     whole edge        ``ring_in_*``, ``ring_rst_n``, ``rst_n``,
                           ``clk``, ``ring_clk``, ``ring_out_*``
East     whole edge        ``scan_in``, ``scan_out`` in pairs by chain,
                           ``scan_en``, ``test_mode``
=======  ================  ===============================================

The lanes and the central column are the regions of ``flow/plan.tcl``. From
west to east the core holds the register ring, lanes 0 and 1, the central
column (42% of the core width) and lanes 2 and 3.

3 Power
=======

3.1 Supply pins
---------------

The supply pins ``VDD`` and ``VSS`` are the straps of the top two layers, which
carry no signal. The straps are listed below.

=====  ==========  ========  ===================  ============================
Layer  Direction   Width     Pitch of one rail    Extent
=====  ==========  ========  ===================  ============================
M8     horizontal  1.6 um    5.2 um               x = 2.7 to 263.52 um
M9     vertical    1.6 um    5.2 um               y = 0.531 to 52.659 um
=====  ==========  ========  ===================  ============================

``VDD`` and ``VSS`` straps alternate 2.6 um apart on each layer, with 50 M9
and 10 M8 straps for each rail (abstract of the release run). Below them the grid has M7 straps at
10.8 um, M5 and M6 straps at 5.4 um, and M1 and M2 rails on every cell row.
The macros connect through their M4 rails to M5 straps over them
(``flow/pdn.tcl``).

3.2 Bump points
---------------

The block is fed from the chip's bumps on its M9 straps. Each rail has one
row of bumps at y = 26.6 um, 50 um apart, as listed below.

=====  ===================================  ==============================
Rail   Bump centres, x (um)                 Pad
=====  ===================================  ==============================
VDD    25, 75, 125, 175, 225                16 um square, on every VDD M9
                                            strap within 8 um of its centre
VSS    50, 100, 150, 200, 250               16 um square, on every VSS M9
                                            strap within 8 um of its centre
=====  ===================================  ==============================

The static drop analysis takes the same points, five on each strap under a
pad, 4 um apart (``[power]`` of ``signoff/tieq.toml``).

3.3 IR-drop share
-----------------

The specification limits the block's static drop to 3% of the supply per
rail, counted from the bump pads on its M9 straps to the cells. The drop of
the package, the bumps and any chip-level grid above the block adds to it, so
the chip's own budget must leave the block its 3% on each rail. The block
keeps within its share: the release run gave 1.34% on ``VDD`` and 1.64% on
``VSS`` at 103.4 mW (TT, bench workload), of which 82.3 mW are macros. The
macro power is the kit macros' typical
Liberty power plus the specification's 3 mW for each 32 x 46 macro and 6 mW for
each other macro, so the drop is an estimate.

4 Clocks
========

4.1 Clock ports
---------------

Both clocks enter on the west edge. The periods by mode are listed below.

============  ============  ============  ===================================
Port          Functional    Scan shift    Domain
============  ============  ============  ===================================
``clk``       941.176 ps    5.0 ns        core, every macro
``ring_clk``  10.0 ns       5.0 ns        register ring and its side of the
                                          control crossing
============  ============  ============  ===================================

The clocks are asynchronous to each other in both modes. Setup uncertainty is
28 ps and hold uncertainty 8 ps. Each clock drives its own trees of BUFx12
buffers inside the block, and the models carry the insertion delay.

4.2 Insertion delay
-------------------

The clock arrival at the clock pins inside the block is listed below, as
``scripts/report_clock_tree.tcl`` measures it with the SDC's ``BUFx2`` at the
clock port (release run, ps, latest rise, extracted parasitics).

============  ======  ============  =====  =======  =====  =======
Clock         Corner  Sinks         Count  Minimum  Mean   Maximum
============  ======  ============  =====  =======  =====  =======
``clk``       SS      registers     3,362  347.7    365.1  391.9
``clk``       SS      macro pins    23     329.5    376.7  431.3
``clk``       FF      registers     3,362  208.6    225.0  248.6
``clk``       FF      macro pins    23     199.9    224.4  257.8
``ring_clk``  SS      registers     261    201.8    219.7  232.6
``ring_clk``  FF      registers     261    112.4    124.9  133.2
============  ======  ============  =====  =======  =====  =======

Fourteen of the 23 macro clock pins sit behind the clock gates of their
ports (``doc/specification.rst``, section 4.6). The macro clock pins are
balanced onto the register tree, and on average they arrive 11.6 ps after the
register mean at SS and 0.6 ps ahead of it at FF. The specification
(section 6.8) plans them at or ahead of the register mean, so the SS figure
is a missed aim (section 9). The register skew is 44.2 ps at SS and 40.0 ps
at FF.

The models state the insertion without a driver as ``min_clock_tree_path``
and ``max_clock_tree_path`` on each clock pin, which a chip clock tree can
balance against. Their rising values are listed below (release run, ps, printed
by ``scripts/report_views_tables.py`` from ``build/views/closure``).

============  ==============  ==============  ==============
Clock         SS              TT              FF
============  ==============  ==============  ==============
``clk``       244.3 to 309.9  193.0 to 248.3  162.7 to 213.2
``ring_clk``  124.6 to 164.0  97.6 to 127.2   82.2 to 105.7
============  ==============  ==============  ==============

5 Port timing
=============

5.1 Budgets
-----------

Every port is registered inside the block, and every budget counts from the
mean clock arrival at the block's registers (the SDC's ``-reference_pin``). An
input's budget is the latest arrival after that edge that the block accepts,
and an output's budget the time that the outside path may take before the
next edge. The minimum is 0 on every port, so the outside path must not be
faster than the mean register clock. The budgets of the functional mode are
listed below.

====================  ========  =========  ==========
Ports                 Clock     Input      Output
====================  ========  =========  ==========
``adc_*``             clk       380 ps
``eq_*``              clk                  420 ps
``err_*`` inputs      clk       470 ps
``err_ready``         clk                  470 ps
``ring_in_*``         ring_clk  4.5 ns
``ring_out_*``        ring_clk             4.5 ns
``scan_in[29:0]``     clk       470 ps
``scan_out[29:0]``    clk                  470 ps
``scan_in[31:30]``    ring_clk  5.0 ns
``scan_out[31:30]``   ring_clk             5.0 ns
====================  ========  =========  ==========

In scan shift every port is budgeted at 2.5 ns on its domain's clock, half the
shift period.

5.2 Drivers and loads
---------------------

The block was closed with a ``BUFx2_ASAP7_75t_L`` driving every input and 10 fF
on every output, in both modes (``[[timing.port]]`` of ``signoff/tieq.toml``).
A chip driver weaker than ``BUFx2`` or a load above 10 fF needs the path timed
again with the models. The models' constraints at the clock pin and their
clock-to-output delays at 10 fF are listed below for the worst bit of each
group (release run, ps, printed by ``scripts/report_views_tables.py`` from
``build/views/closure``).

================  ========  ===============  =====  =====
Ports             Clock     Arc              SS     FF
================  ========  ===============  =====  =====
``adc_*``         clk       setup            2.3    -62.2
``adc_*``         clk       hold             166.7  135.7
``err_*`` inputs  clk       setup            -52.8  -75.5
``err_*`` inputs  clk       hold             176.2  143.1
``ring_in_*``     ring_clk  setup            33.9   -8.1
``ring_in_*``     ring_clk  hold             59.5   50.3
``eq_*``          clk       clock to output  543.1  315.4
``err_ready``     clk       clock to output  531.3  304.0
``ring_out_*``    ring_clk  clock to output  382.0  198.7
================  ========  ===============  =====  =====

The models were written without a driving cell at any input, so their setup
and hold constraints leave the driver's delay to the top. Every scan input
meets a BUFx4 before its first flop (release run: no port meets logic
without a buffer). ``test_mode`` meets a ``BUFx4f`` beside its pin and three
``BUFx4f`` repeaters on its way to its three gates, the last of them 129 um
west of the pin; ``scan_en`` feeds its 3,657 loads (flops and clock gates)
through a tree of 85 buffers (release run).

6 Resets
========

The resets are listed below. Both are asserted low and asynchronously, and
each passes through a three-stage synchronizer on assertion and release.

==============  ========  ===================================================
Port            Domain    Use
==============  ========  ===================================================
``rst_n``       clk       Held low for at least 4 ``clk`` cycles. Once out
                          of reset the core initializes its taps for up to
                          140 cycles.
``ring_rst_n``  ring_clk  Held low for at least 4 ``ring_clk`` cycles.
==============  ========  ===================================================

The edges on which each domain enters and leaves reset are counted in the
specification, section 6.2. Each reset acts only on edges of its
domain's clock, and each domain reads the other's state, so both clocks must
run while both resets are held low at power-up.

Each reset is timed to its synchronizer's first stage within one period of
its domain's clock, with no hold check. What each does alone is given in
``doc/interface.rst``, section 5. With ``test_mode`` high, each reset port
drives its domain's resets directly.

7 Test
======

7.1 Modes
---------

The block has two modes, set by two ports that the chip must hold as listed
below.

===========  ===========  =============  =================================
Mode         ``scan_en``  ``test_mode``  Clocks
===========  ===========  =============  =================================
func         0            0              ``clk`` 1.0625 GHz, ``ring_clk``
                                         100 MHz
shift        1            1              both at 200 MHz
===========  ===========  =============  =================================

7.2 Scan chains
---------------

Every flop is a scan flop on one of 32 chains, from ``scan_in[n]`` to
``scan_out[n]``. Chains 0 to 29 hold the ``clk`` domain's flops and chains 30
and 31 those of ``ring_clk``, so no chain crosses clocks or needs a lockup
latch.
The kit's scan flop has only an inverted output, so a bit is inverted at every
flop that it passes. The chains are stitched after placement, so their order
is that of the chain file delivered with the views (``scan_chains.txt``). Each
of its lines gives the chain, its clock, its length and the flops from
``scan_in`` to ``scan_out``. In the release run the
30 ``clk`` chains hold 112 or 113 flops (3,362 in all) and the two ``ring_clk``
chains 130 and 131, against the specification's limit of 250. Clock gates are
open while ``scan_en`` is high.

8 SRAM views
============

The 12 macros are kit macros with typical Liberty views only. Their arcs carry
a 10% derate each way in both SDCs, so every figure that rests on them is an
estimate: timing through a macro, macro power and the IR drop of section 3.3.
The block's models include the macro arcs with that derate.

9 Open items
============

Tap reads during adaptation delay update starts. A read that has waited 32
cycles for a free master-tap edge delays the next update start by one cycle
(specification, section 5.5), and at the decision latency of 1,000 samples an
error can wait at most 8 cycles before its history check fails (section 5.2).
Errors at the full rate (one every 4 cycles) never make up that delay. The
figures below were measured in a simulation of release 1.1's RTL outside the
testbench (30 trials at the full rate, 18 at 265 M/s), with ADC words on every
cycle and one tap command every 20 ring cycles at 100 MHz, which is one tap
read every 212.8 core cycles.

=====================  =======================  ============================
Error rate             First error dropped      Updates per 1,000 cycles
=====================  =======================  ============================
Full, 1 in 4 cycles    after the 9th read       248.5
265 M/s                after the 16th to 18th   248.6
                       read
=====================  =======================  ============================

Both update rates are below the specification's 249.4 per 1,000 cycles, so a
chip that reads taps back while it adapts must space the reads or accept the
drops.

``signoff/pending`` holds no row for the frozen design or the ECO. Four aims
of release 1.1 are missed, and none is a limit of the specification
(release run; causes in runs/018, section 6):

- Hold at FF is +3.3 ps in scan shift, at ``rst_n`` to the first
  stage of the core reset synchronizer, against an aim of +10 ps (func mode
  +11.1 ps).
- The macro clock pins arrive after the register mean (section 4.2), not at
  or ahead of it as the clock plan aims.
- Register skew at SS is 44.2 ps against an aim of 40 ps.
- The block holds 1,993 hold buffers against an aim of 600.

Setup slack at SS is +23.7 ps, and +15.0 ps after the kit-update ECO. The
product-tree stages (edges 4 and 5 of the sample path) keep +36.3 ps and
+64.3 ps at SS, which meets the frozen design's aim of 25 ps, and +21.5 ps
and +51.2 ps after the ECO (run REL11D, ``scripts/report_stage_slack.tcl``).
5.57% of the cells are SLVT (aim 29%, limit 32%).

10 Views
========

``make views VIEW_VARIANT=closure`` writes the views of the frozen design into
``build/views/closure``, and ``VIEW_VARIANT=eco`` those of the kit-update ECO
into ``build/views/eco``. Each runs from the variant's routed database, with
the flow's settings (``flow/views.mk``). The views of this hand-off come from
the release run REL11C (``make signoff CORES=12`` on a clean clone of commit
218b53a, runs/018): its ``closure`` and ``eco`` variants. They are
listed below.

=========================  ================================================
File                       Content and how it was made
=========================  ================================================
``tieq.gds``               Copy of the flow's ``6_final.gds``. The kit
                           macros have no layout and stay empty cells.
``tieq.lef``               ``write_abstract_lef -bloat_occupied_layers``,
                           with signal pins, the supply straps as pins and
                           every used layer blocked.
``tieq.v``                 ``write_verilog`` without fill, decap and tap
                           cells.
``tieq_<corner>.spef``     OpenRCX on the routed database for SS, TT and
                           FF, one session a corner, with the via
                           resistances that sign-off sets.
``tieq_<corner>.lib``      ``write_timing_model`` in the session of the
                           corner's SPEF, with only that corner's Liberty
                           loaded, from the functional SDC without
                           ``set_driving_cell``.
``tieq_<mode>.sdc``        ``write_sdc`` for func and shift after the mode's
                           SDC was read on the database with SS
                           parasitics. It holds plain commands with the
                           reference pins resolved and sources no file.
``scan_chains.txt``        Copy of the flow's chain order.
=========================  ================================================

The kit has one set of extraction rules, with one model, so the three SPEF
files of the frozen design are extracted with the same rules and are equal.
Sign-off extracts the same way, and its SPEF of run E8 differs from these
only in the hierarchy divider of the net names. The ECO is extracted with the
updated rules of ``flow/kit.mk`` and timed with its Liberty. A model is
written from the functional mode with ``scan_en`` and ``test_mode`` held at 0,
so the scan inputs keep their arcs but ``scan_en`` and ``test_mode`` have
none. The models list ``VDD`` and ``VSS`` as plain pins without arcs, as
``write_timing_model`` writes them.

``make views`` then reads the views back in fresh OpenROAD sessions. The
abstract and the three models must read, carry every port of the netlist with
its direction, and hold pin shapes, obstructions and timing arcs. The netlist
must link on the kit's LEF with no fill, decap or tap cell, and each SDC must
read on it without a warning and source no file. ``make views-check-case``
shows the SDC check failing on ``tests/cases/views_sdc_source.sdc``.
