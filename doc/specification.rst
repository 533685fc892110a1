.. ==========================================================================
.. specification.rst   TIEQ equalizer functional specification
.. ==========================================================================

=====================================
TIEQ Interleave-Mismatch Equalizer
=====================================

1 Design
========

TIEQ removes the gain, skew and bandwidth mismatch of a 64-way time-interleaved
ADC that samples the cable band directly at 4.25 GS/s. Four 10-bit samples enter
on every cycle of the 1.0625 GHz core clock ``clk`` (941.176 ps). The ADC phase of
a sample is its index modulo 64, so the response to be corrected repeats every 16
cycles. Each of four lanes runs an 8-tap direct-form FIR whose taps are selected by
the phase of its output sample, and produces a 12-bit corrected sample.

The taps adapt by delayed LMS. The demodulator returns a complex slicer error for
a sample, with the sample's index and the carrier phase at which it was derotated.
The block rotates the error back to the ADC domain, multiplies it by the eight
samples that produced the output, scales it by a power-of-two step size and adds
the result to the phase's master taps. Rounded taps are then written to the lane
that uses them. A register ring at 100 MHz (``ring_clk``) sets the step size and
freeze, loads and reads taps, and reads status counters.

The block is flat, one instance per chip, implemented on ASAP7 and timed at SS,
0.63 V, 100 C. The top module is ``tieq``. The taps-per-phase parameter is fixed at
8 (section 9.1).

The direct-form structure, the step size as a shift and the merged multiply-add
trees follow the critical-path analysis of Meher and Park, *Critical-Path Analysis
and Low-Complexity Implementation of the LMS Adaptive Algorithm*, IEEE Transactions
on Circuits and Systems I, sections III and IV. The convergence cost of the
adaptation delay is discussed there in section II.

2 Units
=======

The units and their fixed instance names are listed below. Flow scripts find
macros and logic by these names.

=======================  ==========================  ===========================
Unit                     Module                      Instance
=======================  ==========================  ===========================
Sample front end         ``tieq_front_end``          ``u_front_end``
Sample history           ``tieq_history``            ``u_front_end/u_history``
FIR lane (x4)            ``tieq_fir_lane``           ``u_lane0`` .. ``u_lane3``
Tap bank                 ``tieq_tap_bank``           ``u_laneN/u_bank``
Product tree             ``tieq_product_tree``       ``u_laneN/u_tree``
Error mapper             ``tieq_error_mapper``       ``u_error_mapper``
Carrier table            ``tieq_carrier_table``      ``u_error_mapper/u_carrier``
Update engine            ``tieq_update_engine``      ``u_update_engine``
Register ring            ``tieq_register_ring``      ``u_register_ring``
Control crossing         ``tieq_control_crossing``   ``u_control_crossing``
=======================  ==========================  ===========================

SRAMs, clock gates, synchronizers and reset synchronizers are instantiated only
through the wrappers ``tieq_ram_1r1w``, ``tieq_ram_1rw``, ``tieq_clock_gate``,
``tieq_synchronizer`` and ``tieq_reset_synchronizer``. The macro instance inside a
RAM wrapper is ``u_macro``.

3 Number formats
================

All arithmetic is two's complement. Rounding adds half an output LSB and
truncates toward minus infinity (round half up). Saturation clamps to the most
negative and most positive codes of the output width.

=====================  ====  ==============================================
Quantity               Bits  Format
=====================  ====  ==============================================
ADC sample ``x``       10    signed integer
Bank tap ``b``         11    signed, 9 fractional bits (unit tap = 512)
Master tap ``m``       16    signed, 14 fractional bits (unit tap = 16384)
Corrected sample       12    signed, 1 fractional bit
Slicer error part      10    signed
Carrier phase          10    unsigned, 2 pi / 1024 per step
Rotated error ``e``    12    signed
Sample index           16    unsigned, wraps
Word index             14    unsigned, wraps (sample index bits 15:2)
Step size ``k``        4     unsigned shift, 0 to 15
=====================  ====  ==============================================

4 Sample path
=============

4.1 Word and sample indices
---------------------------

A word is the four samples taken in one cycle. Sample ``4w+j`` of word ``w`` is in
``adc_data[10j+9:10j]``. A word is accepted when ``adc_valid`` is high in the port
register, the front end is aligned and the core is out of reset with its tap
initialization finished. Only accepted words advance the word index, the delay
line and the history. A cycle with ``adc_valid`` low carries no word, and the
corresponding output cycle has ``eq_valid`` low.

Alignment gives the indices a fixed relation to the sub-ADCs. After a core reset
the front end waits for a word taken with both ``adc_valid`` and ``adc_sync``
high, whose port register edge is at or after the edge on which tap
initialization ends. That word is accepted with word
index 0, so its sample ``j`` has sample index ``j`` and ADC phase ``j``. Later
words count on from it. ``adc_sync`` is ignored from then until the next core
reset. Samples of words before word 0 read as zero wherever the FIR or an update
needs them.

4.2 Filter
----------

The corrected sample with index ``i`` is

.. code-block:: text

   p      = i mod 64
   acc    = sum over t = 0..7 of b[p][t] * x[i - t]          (24-bit signed)
   y[i]   = sat12((acc + 128) >> 8)

``b[p][t]`` are the bank taps of phase ``p`` in use for the word that holds ``i``
(section 5.6). With the unit tap at index 3 after initialization, ``y[i]`` equals
``x[i-3]`` with one fractional bit, so the filter delays the signal by three
samples. Lane ``j`` computes the samples with ``i mod 4 = j``, so it uses phases
``p = 4q + j`` with lane phase ``q = w mod 16``. All four lanes use the same lane
phase in a cycle.

4.3 Pipeline
------------

Edges count from the edge that takes the word into the port register (edge 1).

=====  ===================================================================
Edge   Action
=====  ===================================================================
1      port register takes ``adc_valid``, ``adc_sync``, ``adc_data``
2      distribution registers hold each lane's 8 samples; bank read address
       ``{set pointer, lane phase}`` is taken by the bank macros
3      operand registers hold 8 samples and 8 taps in each lane
4      Booth partial products compressed to carry-save form
5      final compression and 24-bit carry-propagate add
6      round, saturate; output register drives ``eq_valid``, ``eq_index``,
       ``eq_data``
=====  ===================================================================

The latency from the ADC port to the corrected output is therefore 5 cycles
(edge 1 to edge 6), within the specification's bound of 7. Throughput is one word,
4 samples, per cycle without stalls.

4.4 History
-----------

Every accepted word is held for 12 cycles in a free-running flop pipeline and
written into the history at edge 14 of its sample pipeline (13 edges after its
port register edge). A cycle without a word writes nothing, so the history holds
only accepted words and the write edge of a word never moves. Word ``w`` is stored in macro ``w[0]`` (0 even, 1 odd) at
address ``w[7:1]``, so the history holds the newest 256 words. Bits 39:0 of a
history entry hold the word with sample ``j`` at bits ``10j+9:10j``.

4.5 Memory ports
----------------

The memories are the kit macros of section 9.2. Each register file has one
read port and one write port, each with its own enable and its own clock pin,
and the master-tap macro has one port with a chip enable. The enables, their
share of cycles in the sustained workload run of release 1.0 (run RR1e,
runs/016) and the port clocks (section 4.6) are given below.

=======================  =====  ========================  ==============  ======
Port                     Pins   Enable                    Enabled cycles  Clock
=======================  =====  ========================  ==============  ======
Tap bank write           8      ``write_valid``           4.4 to 4.6%     gated
Tap bank read            8      tied high                 100%            free
History write            2      word index parity         49%             gated
History read             2      ``hist_read_enable``      18% and 36%     gated
Error FIFO write         1      ``fifo_write``            18%             gated
Error FIFO read          1      ``fifo_read``             36%             gated
Master taps              1      ``master_enable``         72%             free
=======================  =====  ========================  ==============  ======

4.6 Memory port clocks
----------------------

Each register-file clock pin costs 1.345 pJ on every rising and every falling
edge, whether its port is enabled or not, which is 2.86 mW a pin at 1.0625 GHz.
Most ports are idle on most cycles, so each port's clock is gated by the port's
own enable through ``tieq_clock_gate`` inside ``tieq_ram_1r1w``. The macro's
enable pins are driven as before, so a gated port behaves exactly as a free
one: the macro writes only with ``wen_in`` high and changes its read data only
with ``ren_in`` high. The gates pass every edge while ``scan_en`` is high, as
the other clock gates do.

A tap bank reads a tap set on every cycle, so its read clocks stay free: a gate
held open would save nothing, and an ICG whose enable is tied high passes no
edge in OpenSTA, which would leave the bank's read paths untimed in the flow.
The single-port master-tap macro keeps its free clock: it is enabled on 72% of
the workload's cycles, and on every cycle at the full update rate. The enable of each
gate is a timed path, checked by the ICG's setup and hold arcs at every corner.
An ``ICGx1`` driving a 25 fF macro pin has about 170 ps of slew at TT, so the
clock tree places and sizes each gate (section 6.8).

5 Adaptation
============

5.1 Error link
--------------

An error is taken on an edge where ``err_valid`` and ``err_ready`` are both high
(edge 1 of the error pipeline). It carries ``err_i``, ``err_q`` (the slicer error,
decision minus received value), ``err_index`` (the sample index ``i`` of the
output sample it belongs to) and ``err_phase`` (carrier phase ``phi``). While
adaptation is enabled the error is written into the 64-entry error FIFO on edge 2.
While adaptation is frozen it is discarded there (section 6.5).

``err_ready`` is registered. After an edge it is high when, before that edge,
the core was out of reset, initialization had ended, and either adaptation was
frozen or the FIFO entries and the error in the port register numbered fewer
than 61. So at most 62 errors are held, and none is lost for lack of room.

5.2 History check
-----------------

The update for an error reads history words ``w-2`` and ``w-1`` on its first
master-read edge ``S`` and word ``w`` on edge ``S+1``, where ``w = err_index[15:2]``.
The check is made in the cycle before ``S``, against ``h``, the word index of the
newest word written into the history on or before the edge that starts that
cycle. The error is applied only if both hold:

* the history has been filled since the last core reset, meaning that words 0 to
  255 have all been written into it;
* ``(h - w) mod 16384`` is at most 252.

The lower end (``h - w >= 0``) ensures that word ``w`` is in the history when it is
read. The upper end ensures that word ``w-2`` is not overwritten by word ``w+254``
before it is read: that word is written at least one edge after ``h``'s, so the
read at ``S`` sees ``w-2`` when ``h <= w + 252``.

An error that fails the check is dropped, counted in ``DROPPED``, and the next
error is examined in the next cycle. A drop uses no master-tap slot.

For continuous ADC words, let ``D`` be the decision latency in cycles, from the
edge that drives sample ``i`` on ``eq_*`` (edge 6 of its word) to the edge that
takes its error into the error port register, and ``q`` the cycles that the error
waits in the FIFO beyond the minimum. Then ``S = A + 5 + D + 3 + q`` for port edge
``A`` of word ``w``, and ``h = w + D + q - 6`` in the cycle before ``S``. The error is
applied when ``6 <= D + q <= 258``. At the specification's decision latency of 1,000
samples (``D = 250`` cycles) an error can wait up to 8 cycles, so a burst of three
errors on consecutive cycles is still applied in full. The filled condition also
rejects every error that arrives within 268 cycles of word 0, so errors for
samples from before a core reset cannot update the new taps, and no window on
the index needs to be kept after that.

As an example, let word ``w = 1000`` enter the port register at edge 5000, with
continuous words. It is written into the history at edge 5013, and word 1252 at
edge 5265. An error for sample 4003 (``w = 1000``) checked in the cycle that
starts at edge 5265 sees ``h = 1252`` and passes with ``h - w = 252``. Its update
reads words 998 and 999 at edge 5266, one edge before word 1254 overwrites word
998 at edge 5267. Checked one cycle later it sees ``h = 1253`` and is dropped.

5.3 Rotation
------------

.. code-block:: text

   C(phi) = round(511 * cos(2 pi phi / 1024))       (10-bit signed table)
   S(phi) = round(511 * sin(2 pi phi / 1024))
   e      = sat12((err_i * C - err_q * S + 128) >> 8)

``round`` is to the nearest integer; no table entry is a tie. The table is held in
``tieq_carrier_table``, generated by ``scripts/gen_carrier_table.py`` from one
quarter wave.

The rotated error is registered in four equal copies, all loaded at edge 6 of
section 5.7, and copy ``c`` feeds only the multipliers of taps ``2c`` and ``2c+1``, so
that each copy is placed beside its two multipliers. The copies carry a keep
attribute, because synthesis would otherwise merge them back into the single
register whose 55 loads along the central column missed setup at SS in run R4.

5.4 Tap update
--------------

For an error with index ``i``, phase ``p = i mod 64``, rotated error ``e`` and step
size ``k``, each master tap of phase ``p`` is updated as

.. code-block:: text

   d[t]     = (e * x[i - t] + 2^(k + 7)) >> (k + 8)      for t = 0..7
   m'[p][t] = sat16(m[p][t] + d[t])
   b'[p][t] = sat11((m'[p][t] + 16) >> 5)

``k`` is the step size that the core holds after edge ``S+1`` of the update
(section 5.5). ``e * x`` is a 22-bit signed product. A master tap of +32,767
rounds to +1,024 and saturates to +1,023 in the bank, so the tap sign never
flips. The updates of one
phase take effect in the order in which their errors were taken.

5.5 Master taps and the update schedule
---------------------------------------

The master taps are held in one 128 x 64 single-port macro. Address ``{p, half}``
holds taps ``4*half`` to ``4*half+3`` of phase ``p``, tap ``4*half+j`` in bits
``16j+15:16j``. The macro allows one access, read or write, per cycle.

An update takes four accesses: reads of half 0 and half 1 on edges ``S`` and ``S+1``,
and writes of half 0 and half 1 once its new taps are ready. The schedule is:

1. In each cycle the oldest error in the FIFO, if it was taken two or more edges
   ago, is examined. If it fails the history check it is dropped at the next
   edge. If it passes, its update starts at the next edge ``S`` provided that
   ``S`` is at least 4 edges after the previous update's ``S``, adaptation is not
   frozen and no ring tap write is in progress. Otherwise it waits and is
   examined again in the next cycle.
2. The write of half 0 takes the first edge at or after ``S+5`` that carries no
   update read, and the write of half 1 the next such edge after it. Writes are
   always done within ``S+8``.
3. When an update reads a half of a phase before its predecessor, if that is an
   update of the same phase, has written the same half, it adds its increments
   to the predecessor's new taps instead of the value read. With starts at least
   4 edges apart only the immediate predecessor can be pending.
4. A ring tap read takes an edge that carries no update read or write. Once a
   ring tap read has waited 32 cycles, the next update starts at least 5 edges
   after the previous one, once. The edge before that start is then free, so a
   ring tap read waits at most about 40 cycles and delays one update by at most
   one cycle.

With one error every 4 cycles the macro is busy on every edge, which gives the
maximum rate of 265.6 M updates/s, against the 265 M updates/s required.

5.6 Bank write and set pointers
-------------------------------

Each lane's bank holds two sets of taps for each of its 16 lane phases, in two
32 x 46 macros at address ``{set, lane phase}``: macro 0 holds taps 0 to 3 and
macro 1 taps 4 to 7, tap ``4c+j`` in bits ``11j+10:11j`` of macro ``c``. Bits 45:44
are written as zero. Each lane phase has a set pointer that selects the set read
by the filter.

An update's eight new bank taps go on the central write bus at edge ``S+5``, into
the lane-side bus register at ``S+6``, and are written into the inactive set of the
phase at edge ``S+7``. The set pointer flips on the same edge. The filter reads
address ``{pointer, q}`` at edge 2 of a word, so it never reads the address being
written, and a phase changes all its taps at once. An ADC word whose port
register edge is ``S+7`` or later uses the new taps.

5.7 Loop latency
----------------

With an empty FIFO and an idle engine an error follows the edges below, counted
from the error port register edge (edge 1).

=====  =================================================================
Edge   Action
=====  =================================================================
1      port register
2      FIFO write, with ``C(phi)`` and ``S(phi)`` in place of the phase
3      FIFO read
4      master read, half 0; history reads of words ``w-2``, ``w-1``;
       rotation operands
5      master read, half 1; history read of word ``w``; rotation products
6      rotated error
7      eight products ``e * x[i-t]``, shift and round
8      16-bit master add with forwarding, saturate
9      bank taps rounded and saturated onto the central write bus
10     lane-side write-bus register
11     bank write and set-pointer flip (``S+7``)
12     filter bank read with the new pointer
13     operand register holds the new taps
=====  =================================================================

An error therefore reaches the taps in use 12 cycles after its port register
edge, within the specification's bound of 14. "In use" means that every word of
that phase whose port register edge is ``E+10`` or later, for error port edge
``E``, is filtered with the new taps. Whether such a word comes at once depends on
the phase, which repeats every 16 words.

5.8 Tap initialization
----------------------

When the core leaves reset, the engine writes every master word, with tap 3 of
every phase set to 16384 and all other taps 0, and writes set 0 of every lane
phase of every bank with tap 3 set to 512 and all other taps 0. All set pointers
are cleared to select set 0. Initialization ends within 140 cycles of the edge
on which ``rst_n`` rises (130 in the implementation). ``eq_valid`` and ``err_ready`` stay low until it ends.

5.9 Ring tap access
-------------------

The ring addresses one master tap by phase and tap index.

* A tap read returns the 16-bit master tap. It uses a free macro edge as in
  section 5.5. While adaptation runs, the value returned is the tap either before
  or after any update of that phase that is in progress; the order is free.
  Tap accesses cannot meet tap initialization, because the ring refuses them
  while core ready is low.
* A tap write is accepted only while adaptation is frozen and the engine is idle
  (no update between its first read and its bank write). It reads both halves of
  the phase, replaces the addressed tap, writes that half back and writes the
  phase's eight rounded taps into the inactive bank set with a pointer flip,
  through the same write path as an update. Its bank write and pointer flip
  fall on edge ``S+7`` after its first master read ``S`` (section 5.6), before
  ``DONE`` is set. A write that is not accepted ends with an error status and
  changes nothing.

6 Clocks, resets and modes
==========================

6.1 Clocks
----------

=============  ============  ===========  ==========  ===================================
Clock          Port          Functional   Scan shift  Domain
=============  ============  ===========  ==========  ===================================
``clk``        ``clk``       941.176 ps   5.0 ns      everything except the ring node
``ring_clk``   ``ring_clk``  10.0 ns      5.0 ns      ring node, ring side of the crossing
=============  ============  ===========  ==========  ===================================

The clocks are asynchronous to each other. Setup uncertainty is 28 ps and hold
uncertainty 8 ps on both, in both modes.

6.2 Reset synchronizers
-----------------------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are
asserted low, asynchronously, and each passes through a three-stage reset
synchronizer on assertion and on release, since the kit's scan flops have no
asynchronous reset. Stage 1 feeds only stage 2. ``err_ready`` and
``ring_out_valid`` are cleared from stage 2, and all other logic of the domain is
reset from stage 3, one edge later. So the port can take no transfer on the edge
where its logic enters reset, and a metastable first stage has resolved before
either reader sees it. When ``test_mode`` is high the reset ports drive both
outputs directly. Each reset must be held low for at least 4 cycles of its
domain's clock. Counting the first edge that samples the port's new level as
edge 1, after assertion ``err_ready`` and ``ring_out_valid`` clear on edge 3 and
the logic is reset from edge 4. After release the logic is last reset on edge 3
and runs from edge 4. Each is one edge later if the first stage resolves late.

6.3 Core reset alone
--------------------

A core reset empties the FIFO, clears the counters, the set pointers, the history
fill state and the alignment, and then runs tap initialization (section 5.8).
The core's copies of the ring settings return to their reset values (frozen,
``k = 8``). The ring keeps running, and its settings reach the core within 50 ns
of the core leaving reset, before initialization ends. The "core ready" level,
high when the core is out of reset and initialization has ended, falls at once
and stays low for at least 128 core cycles. A tap access that the ring node has
outstanding when it sees core ready low ends with an error status (section 6.6).
After the reset, errors are dropped until the history is filled (section 5.2).

6.4 Ring reset alone
--------------------

A ring reset returns the ring registers to their reset values, which freeze
adaptation, clears the ring's refusal counter and holds ``ring_out_valid`` low.
The core keeps filtering and adapting until the frozen setting reaches it,
within 1 us. A tap access already taken by the core completes there and its
response is discarded. After the reset the ring node ignores ``ring_in_*`` until it
has seen ``ring_in_valid`` low for one cycle.

6.5 Freeze
----------

Adaptation is frozen while the core's copy of ``CONTROL.FREEZE`` is 1. While frozen,
``err_ready`` stays high (outside reset and initialization), and every error taken
is discarded and counted in ``DISCARDED``. When a freeze takes effect, no new
update starts, the update in progress completes, and every error in the FIFO is
discarded and counted in ``DISCARDED``. When adaptation is enabled again, updates
start from the next error taken, so an unfreeze under full traffic resumes
updates within 4 cycles of the first error taken after it.

6.6 Control crossing
--------------------

Two handshakes and one level cross between the domains.

* Settings and status. The ring side holds ``{FREEZE, STEP}`` stable and toggles
  a request. The core side, on seeing the toggle through a synchronizer, takes the
  settings, captures its counters and status into a holding register and toggles
  an acknowledge. The ring side, on seeing that toggle, takes the holding register
  into its own status copies and toggles the request again. The exchange runs
  continuously. Outside a core reset, settings reach the core within 50 ns of
  the edge that executes the ``CONTROL`` write.
* Tap access. A four-phase handshake. The ring side holds the command, phase, tap
  and data stable and raises a request. The core side takes the request into its
  command register, performs the access, holds the result stable and raises an
  acknowledge. The ring side takes the result and lowers the request, and the
  core then lowers the acknowledge. If the request falls before the core has
  answered (a ring reset), the core completes the access in the engine but never
  acknowledges it, and takes no new request until that access has ended. So an
  access taken before a ring reset is never answered to a later request. The
  core side takes no request while core ready is low, which lasts at least 128
  core cycles after a core reset, by which time the ring side has seen core
  ready low and withdrawn any request from before the reset. If core ready falls
  while the request is high, the ring side ends the access with an error status
  and lowers the request at once.
* Core ready, a level synchronized into the ring domain.

Every signal that crosses is either a synchronized toggle or level, or data that
is held stable from before its qualifying toggle or level changes until after it
has been taken.

6.7 Modes and scan
------------------

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and ``test_mode`` are 1
by case analysis and both clocks run at 200 MHz. Every flop is a scan flop on one
of 32 chains (``scan_in[31:0]``, ``scan_out[31:0]``). A chain holds at most 250
flops and never mixes clock domains, so it needs no lockup latch. Clock gates are
the kit's ICG cells, with the test enable driven by ``scan_en``. The RTL carries the
scan ports with ``scan_out`` tied low. Chains are stitched after placement.

6.8 Clock tree
--------------

Both clocks enter on the west edge, ``clk`` at mid-height. The tree builder
builds one register tree for each clock from BUFx12 buffers. Its clock wires
are estimated with the resistance and capacitance fitted to extraction
(``flow/layer_rc.tcl``) and routed on M4 and above. The 15 clock gates of
``clk`` are sinks of that tree, each with a subtree of its own. The macro clock
pins, and the 14 gates of the gated macro ports (section 4.6), are taken off
the clock net before the tree is built, because the builder would otherwise
give the 12 macros a tree of their own. Each macro then gets one BUFx12 beside
its clock pins, which load 25 fF each (a BUFx4 took 110 ps at SS to drive
them). The buffer drives the free pins and the gates of the gated ones. Each
gate is an ``ICGx5`` at the macro edge, at the height of the one pin it
drives, and the buffer stands beyond the gates.

The builder balances the number of levels, not delay. The gated branches then
arrive up to 40 ps apart from the free ones, and the macro buffers up to 80 ps
after the registers. A balancing step (``flow/cts_balance.tcl``) follows, in
up to six passes. It treats each clock gate with its subtree, and each macro
buffer with its gates and pins, as one group and brings the group's mean arrival into a window around
the mean arrival of all ``clk`` registers. The windows are given below.

==================  ==========================================
Group               Window, relative to the register mean
==================  ==========================================
Clock gate          -10 ps to +10 ps
Macro clock pins    -30 ps to 0 ps (at or ahead of the mean)
==================  ==========================================

An early group gets BUFx2 delay buffers in front of its input, and a late one
gives up its delay buffers first. A late group without any is fed from an
earlier net of the ungated tree within 45 um (60 um for a macro), through a
BUFx4 placed at that net's driver, so that the tree net takes one small pin
instead of the long wire to the group. Longer taps would drift at the fast
corner, where the tree is shorter and the wire is not. The clock port's own
net is never used, because a load there slows the whole tree, and neither is
the net behind the port's long-wire buffer, which is as early as the port on
the estimate but skips the wire that the rest of the tree pays for once
extracted. Leaf buffers stay where the builder put them. Hold repair may use
the kit's HB delay cells, which the platform otherwise bars.

The tree of run R5c is summarized below at SS, as ``scripts/report_clock_tree.tcl``
reports it on placement parasitics after the tree stage and on the extracted
routed database (runs/010 and runs/011).

===================  ======  =====================  =====================
Sinks of ``clk``     Count   Placement (ps)         Extracted (ps)
===================  ======  =====================  =====================
Registers            3,362   289 to 314 (skew 25)   310 to 387 (skew 77)
Clock gates          15      185 to 226             213 to 276
Macro clock pins     23      267 to 322             273 to 350
Macro advance        n/a     8.6 on the mean        10.9 on the mean
===================  ======  =====================  =====================

The balance holds on placement parasitics but not after routing. The latest
registers after extraction are the rotated-error copies on one leaf, which
the step does not move, so the leaves need the same treatment as the gates.

Arrivals at the macros ahead of the registers give the macro inputs hold
margin, since those paths start at registers clocked later. The macro read
paths start at the macro clock, so they gain setup by the same amount and
lose hold. The macros' clock-to-output delay is well above that advance.

6.9 Closure on the routed database
----------------------------------

``make closure`` takes the routed, filled database of the flow through two
stages in the flow variant ``closure``, and its result is the frozen design.

- Vt swap (``flow/vt_swap.tcl``): on the flow's extraction, the logic cells of
  every path within 10 ps of failing setup at SS move to SLVT, and RVT flops
  to LVT, in up to six rounds. Flavours share a layout, so no wire changes.
- Route repair (``flow/route_repair.tcl``): one edit round with incremental
  routing (``flow/incremental_route.tcl``). Repair at global route removes
  buffers after the last slew repair, which left a few nets with one small
  driver and dozens of loads, so ``repair_design`` runs again here on the
  extraction, with the flow's slew and capacitance margins. A clock leaf net
  whose worst sink slew at SS is over 55 ps (sign-off's limit is 60 ps at
  TT) is split in two: a copy of its leaf buffer, on the same input net, is
  placed at the centroid of the sink cluster farther from the buffer and
  drives that cluster. An input port other than a clock whose net reaches
  anything but one buffer gets a buffer (BUFx4f) beside its pin and
  repeaters at most 45 um apart on the line to its loads, since the flow's
  port buffering skips inputs under case analysis: ``test_mode`` crosses
  164 um of the core to its three gates. Every start cell is locked while the new cells are
  legalized (new cells padded by a site), and the global router's
  incremental mode routes the nets whose pins changed. Every signal net then
  loses its wires and keeps its guides, and the detailed router routes the
  design again: with the start wires kept it stopped on DRT-1231 at an
  untouched flop pin in every trial (runs/013). The fill is placed again.

The kit-update ECO (section 10.5) uses the same round.

7 Floorplan
===========

The outline is a 5:1 rectangle. ADC data enters along the south edge and
corrected samples and the error link leave and enter along the north edge. The
ring and both clocks enter on the west edge, and the scan ports on the east edge.
Signals route on M1 to M7, and M8 and M9 carry power.

From west to east the core holds the register ring and the crossing, lanes 0 and
1, a central column, and lanes 2 and 3. The two history macros stand flush with
the south edge under the front end. The error FIFO and the master-tap macro stand
flush with the north edge, each in an x range of its own beside the error mapper
and the update engine, because the history (33.6 um) and the FIFO (28.0 um)
together exceed the core height. At the synthesized size the core is 260.8 by
52.1 um and the central column about 110 um wide, because the update engine
alone holds about 1,340 um2 of cells. Each lane's two bank macros stand stacked
flush north on the lane's side nearest the column. Macros keep orientation R0 or MY with their pins, all on
one M4 edge, toward their logic. Channels between macros are kept free of cells
by soft blockages.

8 Power
=======

The grid has M1 and M2 followpins, M5 to M7 straps, and a mesh of M8 and M9 whose
straps are the block's supply pins. Every macro has its own grid over it, with
M5 straps at a 0.96 um pitch on its M4 rails and M6 and M7 straps joined
straight up to the M8 mesh. Without those, a bank macro drew its current
along the thin core M6 straps to the next core M7 strap, which was 1.7% of drop
on each rail in run R4. The M5 straps stop 0.5 um short of each macro edge, so
that the pin edge stays clear.

Static IR drop is limited to 3% per rail, with the supply fed at the chip's
bump points on M9 at a 50 um pitch. SRAM power for the analysis is 3 mW per
32 x 46 macro and 6 mW for each other macro. Sign-off adds these figures to
each macro's own Liberty power (up to 5.7 mW for each register file and
2.9 mW for the single-port macro, from their clock pins at 1.0625 GHz, less
where a port clock is gated as section 4.6 describes), so
every instance carries at least the specification's SRAM power, and a drop
within 3% there is within 3% at the specification's figures. It is a
conservative load.

9 Sizes and margins
===================

9.1 Size
--------

Taps per phase may be set from 6 to 8. The trial synthesis at 8 taps lies below
the planned 48,000 cells (section 9.5 and runs/), so the parameter stays at 8 and
the planned size is corrected to the synthesized figure.

9.2 Macro count and use
-----------------------

=========================  =====  =======================  =========================
Memory                     Count  Kit macro                Bits used
=========================  =====  =======================  =========================
Sample history             2      ``fakeregfile_128x64``   40 of 64, 256 words
Lane tap bank              8      ``fakeregfile_32x46``    44 of 46, 2 sets x 16
Error FIFO                 1      ``fakeregfile_64x64``    56 of 64, 64 entries
Master taps                1      ``fakeram7_128x64``      64 of 64, 128 words
=========================  =====  =======================  =========================

The macros' Liberty is typical only. Their paths carry a 10% derate, and figures
that rest on them are estimates.

9.3 History depth
-----------------

At ``D = 250`` cycles the newest word needed by an error is ``D - 6 = 244`` words
behind the newest written word when the error is checked, and the oldest is 246
behind. The history holds 256 words, of which 253 can be read safely (section 5.2),
which leaves 8 cycles of queueing at the full decision latency. Each of the 12
hold stages in front of the history buys one cycle of queueing, at 40 flops a
stage, and raises the least decision latency that can be applied by one cycle.
Eight stages would leave only 4 cycles, which a burst of three errors exceeds.

9.4 FIFO depth and rate
-----------------------

Updates start at most every 4 cycles, so errors at the full rate never queue for
more than the start spacing unless they arrive in bursts. The 64-entry FIFO
absorbs a burst of 60 errors. The ``err_ready`` threshold of 61 leaves room for the
error in the port register, the one being written and the one taken on the edge
where the registered ``err_ready`` falls.

9.5 Timing margins
------------------

At SS a cycle of 941 ps leaves about 765 ps for logic after 28 ps of uncertainty,
5% OCV, clock-to-output and setup. Radix-4 Booth recoding of the 10-bit sample
gives 5 partial products of 12 bits per product. A lane's eight products make 40
rows, and their negate bits and the sign-correction constant 8 more, so the
carry-save tree starts from 48 rows of up to 24 bits. Three levels of 4:2
compressors (6 full-adder levels) bring them to 6 rows at edge 4. One 3:2 level,
one 4:2 level and a 24-bit parallel-prefix add finish the sum at edge 5. The frozen design keeps at least 25 ps of
setup slack at SS on those stages and at most 29% SLVT cells (the specification's
limit is 32%), because the kit update costs both.

Macro read data arrives about 240 ps after the clock (218 ps and the 10% derate),
so every macro output is registered before further logic, except the FIFO head,
which feeds the history check and the master-read address in the same cycle.

10 Kit update
=============

The kit update arrives after sign-off. It bars some cells and raises the wire
capacitance of the signal layers, and it is taken as an ECO on the signed-off
database, at the same limits. Both changes are made by ``scripts/kit_update.py``
from the installed ASAP7 platform into ``build/kit`` on every run, so the updated
kit carries no edit by hand. ``scripts/check_kit_update.py`` compares it with the
installed files, and ``make kit`` runs both.

10.1 Banned cells
-----------------

The smallest drive of the full-adder, majority, XOR and XNOR cells is barred in
every threshold flavour (L, R, SL and SRAM), and so is every SLVT flop. The list is
derived from the Liberty by that rule and written to ``build/kit/banned_cells.txt``.
Drive is read from the cell name (``xp5`` is 0.5, ``x1`` is 1). The kit's majority
cells come in both output polarities (``MAJIxp5`` inverts, ``MAJx2`` and ``MAJx3``
do not), and they are taken as one family, whose smallest drive is ``MAJIxp5``.
XOR and XNOR are named apart, so each has its own smallest drive.

The banned cells are listed below.

===========  ===============================================  ==============
Family       Cells                                            Flavours
===========  ===============================================  ==============
Full adder   ``FAx1``, the kit's only full adder              L, R, SL, SRAM
Majority     ``MAJIxp5``                                      L, R, SL, SRAM
XOR          ``XOR2xp5``                                      L, R, SL, SRAM
XNOR         ``XNOR2xp5``                                     L, R, SL, SRAM
Flop         ``DFFHQN``, ``DFFHQ``, ``DFFLQN``, ``DFFLQ``,    SL
             ``DFFASRHQN``, ``SDFH`` and ``SDFL`` in every
             drive (17 cells)
===========  ===============================================  ==============

A flop is taken to be an edge-triggered storage cell, which is every cell whose
Liberty holds an ``ff`` group. The scan flops ``SDFH`` and ``SDFL`` are flops by
that rule, since their scan multiplexer only feeds an edge-triggered stage, and
every register of this design is one of them. Latches (``DLL``, ``DHL``) are
level-sensitive and are not flops. The clock gates (``ICG``) hold an enable in a
latch and store no data, and the kit models them by a state table, so SLVT clock
gates stay legal.

The platform already bars every ``xp`` cell, and synthesis maps no adder to
``FAx1``, so the database of run E8 held no banned arithmetic cell. Its banned
instances were 89 SLVT scan flops, which repair had chosen, counted by
``scripts/check_banned_cells.py`` as the following table shows. From run R5 on
the frozen flow bars SLVT flops (``DONT_USE_CELLS``), so the frozen database
should hold no banned cell at all, and the ECO still checks and replaces any
that it finds.

=======================  =========
Master                   Instances
=======================  =========
``SDFHx1_ASAP7_75t_SL``         67
``SDFHx2_ASAP7_75t_SL``         16
``SDFHx4_ASAP7_75t_SL``          5
``SDFHx3_ASAP7_75t_SL``          1
=======================  =========

10.2 Marking in the Liberty
---------------------------

Banned cells are marked ``dont_use : true`` in the updated Liberty rather than
removed. The signed-off database still holds them, and a library without them
could not be read with that database for timing or for the ECO. With the mark
the cells keep their timing, while sizing and repair leave them out. The
updated Liberty is otherwise equal to the installed one, line for line.

10.3 Wire capacitance
---------------------

Wire capacitance rises by 10% on M1 to M3 and by 6% on M4 to M7. M8 and M9
carry power only and keep their values. The factors apply in the extraction
rules that sign-off reads and in the layer RC of the flow's estimates, as listed
below.

=========================  ======  ======  ======================================
Value                      M1-M3   M4-M7   Note
=========================  ======  ======  ======================================
OpenRCX coupling, fringe   1.10    1.06    OVER, UNDER, OVERUNDER and DIAGUNDER
Layer RC capacitance       1.10    1.06    ``set_layer_rc`` of each layer
Signal wire estimate       1.10            ``set_wire_rc -signal``
Clock wire estimate                1.06    ``set_wire_rc -clock``
=========================  ======  ======  ======================================

In the OpenRCX rules each capacitance table of a layer holds the coupling and
the fringe capacitance of a wire on that layer, toward its neighbours and toward
the layers above and below, and both columns are scaled. The RESOVER tables and
the resistance column hold no capacitance and are left as they are. ASAP7 has one
set of rules for all corners, so the same updated file serves SS, TT and FF.

The flow's layer RC comes from the platform's ``setRC.tcl`` and then from
``flow/layer_rc.tcl``, which overrides the layers that it sets. Both are scaled
and written in that order into one script. Their averaged wire values cover
several layers. The signal value takes 1.10,
because most signal wire lies on M2 and M3, and the clock value takes 1.06,
because clock nets are routed on M4 and above.

10.4 Files and checks
---------------------

The script writes the files below into ``build/kit``.

======================  ================================================================
File                    Content
======================  ================================================================
``lib/NLDM/``           AO, INVBUF, OA, SEQ and SIMPLE Liberty at SS, TT and FF in every
                        flavour, under the platform's file names
``rcx_patterns.rules``  OpenRCX rules with scaled capacitance
``layer_rc.tcl``        layer RC of the flow's estimates with scaled capacitance
``banned_cells.txt``    banned cell names, one a line
``corners.toml``        sign-off corners SS, TT and FF with ``lib`` and ``rcx`` from
                        ``build/kit``
======================  ================================================================

The same file names let the flow take the updated Liberty by pointing
``LIB_DIR`` at ``build/kit/lib/NLDM``. Sign-off takes it from ``[[corner]]``
entries whose ``lib`` and ``rcx`` replace the kit's defaults.

``scripts/check_kit_update.py`` fails unless the capacitance of every layer,
summed and entry by entry, is within 0.1% of its factor, every banned cell is
marked in every corner, no other cell is marked, the Liberty is otherwise
unchanged and the banned list equals the rule. ``make check-kit-cases`` shows it
failing on rules with M4 scaled by 1.10 and on a list that names a cell the kit
left free, and shows ``scripts/check_banned_cells.py`` failing on a netlist that
holds one ``FAx1``.

10.5 The ECO
------------

``make eco`` applies the update to a copy of the frozen database in the flow
variant ``eco`` (``eco/eco.mk``). ``eco/extract_kit.tcl`` first extracts the
frozen wires with the updated rules, in a session of its own, and
``eco/kit_update.tcl`` then works on the updated Liberty and that extraction:

1. Timing of the frozen design on the updated kit, and the banned instances
   counted.
2. Vt swap of the paths that the heavier wires bring within 10 ps of failing
   (the closure stage's procedure, ``flow/vt_swap_procs.tcl``), with no swap to
   a banned cell. No wire changes.
3. Only if a banned instance, a slew or capacitance miss or a hold miss
   remains: one edit round with incremental routing (section 6.9). SLVT flops
   go to their LVT twins; ``XOR2xp5`` and ``XNOR2xp5`` to the x2 drives;
   ``MAJIxp5`` to ``MAJx2`` and an inverter; ``FAx1`` to ``MAJx2`` and an
   inverter for the inverted carry, and ``XOR2x2`` and ``XNOR2x2`` for the
   inverted sum. ``repair_design`` and hold repair follow, the start cells are
   locked while the new ones are legalized, and the changed nets are routed
   again.

The round writes the start cells that it removed, moved or resized to
``kit_update_changes.txt`` and the removed and moved ones to
``kit_update_except.toml``, which ``signoff/tieq_eco.toml`` includes as the
exceptions of its ``[frozen]`` table. The flow's final report and GDS steps
then run on the result, and ``scripts/check_banned_cells.py`` counts the
banned instances in its netlist.
