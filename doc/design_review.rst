.. ==========================================================================
.. design_review.rst   review findings and the tests that cover them
.. ==========================================================================

====================
TIEQ Design Review
====================

1 Plan review
=============

The plan was reviewed before design work against the requirements alone. The
findings below are carried as fixes in the specification. Each names the
testbench run (``test=...`` of ``tb/tieq_tb.sv``) or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At 1,000 samples of decision latency the oldest history word of an error
       was overwritten before it was read, so every such error was dropped.
     - high
     - Words are held in flops before the history write (12 stages after the
       revision review), so an error may wait 8 cycles at that latency.
     - ``test=history_reach``: D = 250 cycles with 0 to 9 cycles of waiting and
       D from 0 to 259; 31 applied and 10 dropped, as the model predicts.
   * - R2
     - A fixed slot frame applied a second same-phase update to taps that
       lacked the first, or delayed an idle engine past the loop bound.
     - high
     - Reads at S and S+1, writes on the next free edges, forwarding from the
       same-phase predecessor (specification 5.5).
     - ``test=same_phase``: same-phase pairs and triples at spacings 4 to 12
       and 150 irregular errors on two phases, every output checked against
       the model; loop-latency assertion (12 cycles).
   * - R3
     - The central macros stacked in one column needed 83.2 um of a 54 um core.
     - high
     - The central macros stand side by side in x, history south, FIFO and
       master north.
     - ``flow/macros.tcl``, ``scripts/check_floorplan.py`` in CI, and the
       ``macros`` check of the sign-off run.
   * - R4
     - A tap access hung or was misreported across a reset of the other domain.
     - high
     - Core ready level into the ring domain; an outstanding access ends with
       ``ERROR`` when it falls; an access taken before a ring reset completes
       and is never acknowledged.
     - ``test=core_reset`` and ``test=ring_reset``: each reset during a tap
       access, and a ring access in the first cycle after each reset.
   * - R5
     - With a full FIFO at unfreeze every queued error was too old, so updates
       stalled for tens of microseconds.
     - high
     - While frozen, errors are discarded at the port and the FIFO is flushed
       when the freeze takes effect.
     - ``test=unfreeze``: unfreeze and refreeze under full error traffic,
       updates resume after 3 cycles; ``test=fifo_flush``: 60 errors flushed.
   * - R6
     - Ring tap reads that took update slots cut the rate to about 241 M/s.
     - medium
     - Ring tap reads use only edges that no update needs.
     - ``test=tap_reads``: 16 tap reads under full-rate errors, 249.6 updates
       per 1,000 cycles from ``APPLIED``.
   * - R7
     - A master tap of 32,767 rounded to -1,024 in the bank.
     - medium
     - The bank tap saturates to [-1,024, 1,023].
     - ``test=preload``: every tap of one phase at 0x7FFF and another at
       0x8000, then adaptation into saturation, outputs checked.
   * - R8
     - Errors issued before a core reset passed the age check afterwards.
     - medium
     - Replaced in the second review by the history fill rule (S2 below).
     - ``test=core_reset``: pre-reset errors keep arriving after the reset and
       are all dropped.
   * - R9
     - A registered ready still high on the reset edge took a transfer that the
       same edge cleared.
     - medium
     - Reset synchronized on assertion; ``err_ready`` and ``ring_out_valid``
       cleared one stage ahead of the logic.
     - Bench assertions on ``err_ready`` and ``ring_out_valid`` against the
       reset pins in every run.
   * - R10
     - The plan left no timing or area margin for the kit update.
     - medium
     - The frozen design keeps 25 ps of setup slack on the tree stages and at
       most 29% SLVT.
     - ``scripts/report_stage_slack.tcl`` on sign-off's SS extraction
       (``make final-stage-slack``) and ``scripts/check_vt_share.py``,
       recorded in runs/.

2 Second review
===============

Five further cases were raised against the plan by reading it. Each was worked
into the specification as below.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Nothing at the ports marked sub-ADC 0, so a core reset with the ADC
       running left the phase counter at one of 16 offsets and the taps on the
       wrong sub-ADCs.
     - high
     - New input ``adc_sync`` marks the word whose sample 0 is from sub-ADC 0;
       the counters align to it after every core reset.
     - ``test=phase_reference``: two core resets with the ADC running and
       ``adc_sync`` at new offsets, spurious sync pulses, distinct taps per
       phase checked through the outputs.
   * - S2
     - The post-reset index window never ended, so it dropped good errors at
       every index wrap (about 246 updates per 1,000 cycles) and admitted stale
       ones after a second reset.
     - high
     - The window is removed. Errors apply only once the history has been filled
       after the reset, then only the modulo age check applies.
     - ``test=workload`` runs 23,289 cycles, past a word-index wrap, at the full
       rate; ``test=core_reset`` covers stale errors.
   * - S3
     - A tap access outstanding when the core alone was reset had no defined end.
     - high
     - The ring node ends it with ``ERROR`` when core ready falls; the core takes
       no request while core ready is low.
     - ``test=core_reset``: reset during a tap read and a tap write.
   * - S4
     - With two synchronizer stages, the stage read by ``err_ready`` could be the
       metastable one.
     - medium
     - Three stages; only stage 2 reads stage 1; ``err_ready`` and
       ``ring_out_valid`` clear from stage 2, the logic from stage 3.
     - Structure of ``rtl/tieq_reset_synchronizer.sv`` and the ``crossings``
       check; metastability itself cannot be simulated.
   * - S5
     - A ring reset in mid-frame left the ring out of frame, because nothing
       marked frame starts.
     - medium
     - Valid is continuous within a frame and low between frames; a gap
       discards a partial frame; after reset the node waits for a gap.
     - ``test=ring_framing``: partial and over-long frames, other nodes, the
       response flag set, ring reset in mid-frame.

3 Revision review
=================

The revised plan (phase reference port, history fill rule, exact master-tap
schedule, three-stage synchronizers, ring framing, 32 scan chains) was reviewed
again against the requirements. The faults found are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - After a ring reset during a tap read that waited for a free edge, a new
       read could take the old access's acknowledge and data.
     - high
     - An access whose request falls before it is answered completes in the
       core but is never acknowledged, and the core takes no new request until
       it has ended.
     - ``test=ring_reset``: ring reset during a tap access, which takes the
       abandoned-access path, then a new access.
   * - V2
     - Under errors at the full rate every master edge is used, so a ring tap
       read waited without bound.
     - medium
     - After 32 cycles of waiting the next update start is delayed by one cycle,
       once, which frees an edge.
     - ``test=tap_reads``: tap reads complete while errors arrive at the full
       rate (at most one poll).
   * - V3
     - A frame answer two ring cycles after the last byte cannot carry tap data
       that waits for the core.
     - medium
     - None needed: tap accesses are posted through ``TAP_CMD`` and polled, and
       the frame answer carries only register data.
     - ``test=tap_reads`` and ``test=ring_framing``.
   * - V4
     - With 8 hold stages an error could wait only 4 cycles at 1,000 samples of
       latency, so bursts of three errors lost one in three.
     - medium
     - 12 hold stages, 8 cycles of waiting (specification 9.3).
     - ``test=history_reach``: a burst of 8 errors at D = 250 cycles.

4 Clock plan review
===================

The clock tree of section 6.8 clocks the macros about 75 ps after the register
mean, where the plan had them ahead of it. That change was reviewed against the
requirements and the changed specification alone. The review's figures come
from a synthesis of its own with ideal clocks at the tree's arrivals, so they
compare the two clockings rather than predict the routed design.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The FIFO head drives the history check and the update start in the
       cycle it is read, into registers clocked up to 131 ps before the FIFO.
       Those paths lose 111 to 166 ps of the budget they had in the plan.
     - high
     - Timing repair after the tree sees the built clocks and met setup there
       (run R4). Feeding the FIFO's clock buffer two levels above the leaf
       would give the budget back, and is the next tree change.
     - Setup of the whole sign-off run (runs/).
   * - C2
     - Before the tree the SDC gives the macro clock pins no latency, so
       synthesis and placement repair see the FIFO-head paths about 76 ps
       looser than the built tree gives them.
     - medium
     - None yet. The repair after the tree and after global routing closes
       them at the cost of repair time.
     - Setup of the whole sign-off run (runs/).
   * - C3
     - Macro inputs need 50 ps of hold against a clock that arrives after the
       registers, so a few thousand hold buffers stand at the macro inputs
       instead of almost none.
     - low
     - Accepted. They are counted in the utilization and listed in runs/.
     - Hold of the whole sign-off run, ``scripts/check_floorplan.tcl``
       (utilization).
   * - C4
     - The set-pointer flip must not reach the bank read address before the
       macro's clock plus its hold time, or the filter reads the set being
       written on that edge.
     - low
     - Met by the hold repair at the macro inputs.
     - Hold of the whole sign-off run.

5 Review of the balanced clock tree
===================================

Section 6.8 now balances the clock gates and the macro clock buffers to the
register mean, with the macros 0 to 30 ps ahead of it. That plan was reviewed
against the requirements, the changed specification and the balancing script
alone. The review's figures come from small netlists timed in OpenSTA with the
kit's Liberty, so they are estimates of the tree, not of the routed design.
Its findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A macro fed from a tap 180 to 220 um away through one BUFx4 sits 17
       to 26 ps ahead of the registers at SS but 5 to 11 ps after them at FF,
       because the wire delay does not shrink with the tree. Beyond about
       235 um its clock slew exceeds 320 ps.
     - high
     - Taps are limited to 45 um for clock gates and 60 um for macros. The
       macro clock buffer is a BUFx12, which halved the delay from its input
       to the macro pins (110 to 62 ps at SS).
     - Balance log of the tree stage (FLW-0950 to 0952), clock slew and hold
       of the whole sign-off run, ``scripts/report_clock_tree.tcl`` at FF.
   * - R2
     - A clock gate that shares a leaf net with registers was never made a
       group, so its registers kept the builder's offset.
     - medium
     - Gates on leaf nets are groups too, and leaf groups count only their
       own registers.
     - Balance log (FLW-0953 names every moved gate).
   * - R3
     - The FIFO head feeds the FIFO, master and history macro addresses in
       the same cycle. With the macros up to 30 ps ahead and 5% variation
       on the unshared clock, those paths lose up to 48 ps (575 ps budget).
     - medium
     - None in the plan. Timing repair after the tree and at global route
       sees the built clocks.
     - Setup of the whole sign-off run.
   * - R4
     - Even with near taps, variation leaves macro inputs 10 to 17 ps short
       of hold at FF, at about 550 macro pins fed straight from registers.
     - low
     - Accepted. Hold repair may use the HB delay cells, one or two per pin.
     - Hold of the whole sign-off run; the hold-buffer count in runs/.
   * - R5
     - One BUFx2 step (18 to 22 ps at SS) is wider than a 12 ps window, so a
       gate could swing between early and late.
     - low
     - The gate window is 20 ps wide, and the target is the register mean of
       the current pass.
     - Balance log.
   * - R6
     - The kit update swaps SLVT flops for LVT, which costs 16 to 17 ps a
       stage at SS, and its wire capacitance another 11 to 22 ps, more than
       a 25 ps reserve.
     - medium
     - SLVT flops are barred in the frozen flow (``DONT_USE_CELLS``), so the
       update has no flop to swap.
     - ``scripts/check_banned_cells.py`` on the frozen and the ECO netlist;
       setup of the ECO's sign-off run.

The earlier findings were judged again against the balanced tree, as listed
below.

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - #
     - Now
     - Reason
   * - C1
     - changed
     - Registers that take the FIFO head now clock at or after the FIFO, so
       their 111 to 166 ps loss is gone. The head paths into macros lose up
       to 48 ps instead (R3).
   * - C2
     - still open
     - Before the tree every clock is ideal. That view is now pessimistic
       for macro-to-register paths and up to 48 ps optimistic for
       FIFO-head-to-macro paths. Repair after the tree covers them.
   * - C3
     - changed
     - The hold need at macro inputs falls from over 50 ps to 10 to 17 ps at
       FF with near taps (R4), so one or two delay cells a pin remain.
   * - C4
     - changed
     - The bank macros clock at or ahead of the registers, so the
       set-pointer path needs no hold repair at SS. It remains a hold item
       at FF.

6 Review of the gated macro clocks
==================================

Section 4.6 gates every register-file port clock but the tap-bank reads, and
section 6.8 hangs each gate on its macro's clock buffer. That plan was
reviewed against the requirements, the changed specification, the RAM
wrappers, the macro models and the three tree scripts alone. Its figures come
from small netlists timed in OpenSTA with the kit's Liberty and lumped wire
loads, so they are estimates. Its findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - In ``shift``, ``scan_en`` is 1 by case analysis, and OpenSTA passes no
       edge through an ICG whose SE is held at 1. The 14 gated macro pins then
       have no clock in the flow's view of that mode, as the registers behind
       the 15 register gates already had.
     - high
     - None in the flow. Sign-off times gates held open by case analysis.
     - The ``shift`` mode of the sign-off run (timing, constrained).
   * - R2
     - ``fifo_read`` and ``hist_read_enable`` are combinational from the FIFO
       head and the start decision. Checked at the gate's enable, about one
       gate delay ahead of the macro pin, they lose 72 ps at SS against the
       macro's own ``ren_in`` check on a stand-in path.
     - medium
     - The gate with the smaller enable setup (R3). A registered superset of
       each read enable, with the exact enable kept on ``ren_in``, would
       remove the loss, but it changes the RTL and is not done.
     - Setup at SS after the tree stage and at sign-off (runs/017).
   * - R3
     - The DC gates want 36 to 38 ps more enable setup at SS than the plain
       ones (``ICGx8DC``: 89.6 ps, ``ICGx5``: 53.4 ps). With ``ICGx8DC`` the
       history and FIFO read enables kept only 7.7 and 11.7 ps after the
       tree stage (run G1).
     - medium
     - The gates are ``ICGx5``, with about 50 ps of slew into a macro pin at
       TT.
     - Setup at SS after the tree (runs/017), clock slew at sign-off.
   * - R4
     - The first placement put each gate inside its buffer's footprint.
     - medium
     - The gates stand at the macro edge and the buffer beyond them. The
       detailed placer legalizes both.
     - ``check_placement`` in the tree stage, sign-off placement.
   * - R5
     - A gate that drives two macros, or a macro pin and anything else, was
       skipped without a message and then balanced as a register gate.
     - medium
     - The tree stage stops (FLW-0927, FLW-0928) unless it finds 23 macro
       clock pins and 14 macro gates, each driving one macro pin.
     - The tree stage of every run.
   * - R6
     - A tap bank's gated write pin clocks about 38 ps (SS) after its free
       read pin. The balance judges their mean, so the write pin may stand
       up to 19 ps after the register mean and the write inputs lose about
       10 ps of hold at FF.
     - low
     - Accepted. Hold repair covers the write inputs.
     - Hold at FF at sign-off.
   * - R7
     - Without simulated activity OpenSTA treats a gate as an AND and puts
       the gated pins' power about 50% high.
     - low
     - Power is judged on the workload's gate-level activity only.
     - The sign-off power check.
   * - R8
     - An unknown enable gives an unknown macro clock, which the macro
       models ignore.
     - low
     - None.
     - The four-state reset check (``scripts/check_reset_x.sh``) and the
       gated RAM bench (``scripts/check_ram_clock_gate.sh``). Neither asserts
       a known macro clock after reset, so this stays open.
