.. ==========================================================================
.. verification.rst   testbench, runs and known gaps
.. ==========================================================================

=======================
TIEQ Verification
=======================

1 Testbench
===========

The top-level testbench ``tb/tieq_tb.sv`` drives ``clk`` at the period that
sign-off passes (``+period_ns``) and ``ring_clk`` at 10 ns, out of phase with it.
It has an ADC driver with ``adc_sync`` on every 16th word, a demodulator model
that returns errors a set number of cycles after each corrected sample and
follows ``err_ready``, and a ring driver that sends frames and polls tap
commands. The reference model ``model/tieq_model_pkg.sv`` was written from the
specification and steps once per core edge and once per ring edge. The bench
compares every ``eq_*``, ``err_ready`` and ``ring_out_*`` value with it in every
cycle, including the held values while ``eq_valid`` or ``ring_out_valid`` is low.
Assertions check that no transfer is taken while a domain is in reset, the
5-cycle ADC-to-output latency and the 12-cycle error-to-tap latency.

2 Runs
======

The runs and the figures they print are listed below. All eleven take about
2 s of simulation together, and all pass (``signoff run signoff/tieq.toml
--only design,bench``).

=================  =======  ==================================================
Run                Cycles   Content
=================  =======  ==================================================
workload           23,289   ADC words every cycle, one error every 4 cycles at
                            D = 250 cycles, 16,000-cycle window without tap
                            traffic; 4.000 samples/cycle, 250.0 updates per
                            1,000 cycles
core_reset         5,455    core reset in mid-traffic during a tap read, stale
                            errors after it, accesses in the first cycle after
                            initialization
ring_reset         8,024    ring reset during a tap access and in mid-frame,
                            frame right after release, core reset with the
                            ring held in reset
history_reach      6,782    D = 250 with 0 to 9 cycles of waiting, D from 0 to
                            259, a burst of 8; 31 applied, 10 dropped
same_phase         19,138   same-phase errors at spacings 4 to 12, irregular
                            errors on two phases, taps read back while frozen
unfreeze           9,521    unfreeze and refreeze under full-rate errors;
                            updates resume after 3 cycles
fifo_flush         5,083    burst to the ``err_ready`` threshold, freeze with 60
                            errors queued
tap_reads          11,474   16 tap reads under full-rate errors; 249.6 updates
                            per 1,000 cycles while they run
preload            21,952   0x7FFF and 0x8000 preloads, adaptation into
                            saturation, refused tap write
phase_reference    10,412   two core resets with the ADC running and
                            ``adc_sync`` at new offsets
ring_framing       6,888    partial, over-long and foreign frames, unmapped and
                            read-only addresses, ring reset in mid-frame
=================  =======  ==================================================

3 Mutants, coverage and gate simulation
=======================================

On the default draw the runs catch 29 of 30 mutants over all modules and 20 of
20 in control logic. The one survivor of the first draw (a bank write into the
active set without a pointer flip) was caught after the macro models were made
to return the inverted old word on a read of the address being written, which
the macros leave undefined. With ``--seed 2`` three mutants survive. One is the
same bank case. The other two, a lost reset on the engine's write phase and a
FIFO read on every cycle, change no output that the analysis could find.

Coverage runs in CI (``make ci``) with the sign-off limit of 90% of lines and
branches. The figures below come from the whole sign-off run of R4, on the RTL
of the RTL freeze.

==========  ===============  =========================================
Measure     Covered          Not reached
==========  ===============  =========================================
Lines       804 of 805       carrier table default arm
Branches    497 of 500       carrier table default arm, ``test_mode``
                             arms of the reset synchronizer (2)
==========  ===============  =========================================

The carrier table's default arm cannot be reached, because the quarter-wave
angle is an offset of 0 to 255 or its complement of 1 to 256, and the case
lists 0 to 256. ``test_mode`` is held at 0 by the
bench (section 5).

The whole sign-off run of R4 (runs/006) simulated all eleven runs on the
synthesized netlist and on the routed final netlist, each from three random
starts and from all ones, and all passed. It also caught 30 of 30 mutants and
20 of 20 in control logic on the default draw.

4 Macro clock gates
===================

The bench ``tests/benches/ram_clock_gate_tb.sv`` tests the register-file
wrapper ``tieq_ram_1r1w`` alone, with the macro models and the model of the
kit's clock gate cell. It builds the wrapper in the forms listed below, three
of which are those of the design.

==========  ==========  =============  ================================
Words       Bits        Read clock     Used as
==========  ==========  =============  ================================
32          44          free           lane tap bank
128         40          gated          sample history
64          56          gated          error FIFO
32          44          gated          not in the design
==========  ==========  =============  ================================

Each wrapper is filled, then run for about 4,000 cycles of random enables,
addresses, data and ``test_enable``, and every word is read back at the end.
The enable density changes every 256 cycles. Inputs change on the rising
edge of ``clk``, as they do from the design's flops.

A reference memory in the bench behaves as the macro on free-running clocks.
The read data is compared with it in every cycle, also while it must hold. A
read of the word written in the same cycle is not checked, because the macro
leaves it undefined. Rising edges at the macro's ``wclk`` and ``rclk`` pins
are counted from one falling edge of ``clk`` to the next. A pin must see
exactly one edge, at the rise of ``clk``, in every cycle in which its port
enable or ``test_enable`` is high, and none in any other cycle. The read pin
of a wrapper with ``GATE_READ`` = 0 must see every edge.

``make check-ram-clock-gate`` runs ``scripts/check_ram_clock_gate.sh``,
which builds the bench with Icarus and with Verilator and passes only when
both print ``PASS``. Both are run because a race between a gated clock and
its data can show in one scheduler and not in the other. Their random draws
differ, so the two runs also see different stimulus.

``make check-ram-clock-gate-case`` applies two faults to a copy of the
wrapper and expects the check to fail on each. With
``tests/cases/ram_clock_gate_open.patch`` the write gate's enable is tied
high, the data still match, and only the write clock count fails. With
``tests/cases/ram_clock_gate_shut.patch`` the enable is tied low and the
read data fail. Both targets run in ``make ci`` and take about 30 s
together.

5 Known gaps
============

The following weaknesses are known and are not covered by the bench.

* The moment at which a setting (``FREEZE``, ``STEP``) reaches the core is decided
  by the crossing. Tests that change settings under traffic, or run tap reads
  that may delay an update start by one cycle, send errors with no step in that
  window and check the counters as sums.
* A tap write's bank switch is only bracketed between the command and ``DONE``.
* A tap write refused because an update is in progress cannot be timed from the
  ring and is not tested.
* ``test_mode`` = 1 is not simulated by the bench. Scan shift is checked by
  ``scripts/check_scan_shift.sh`` on the stitched netlist.
* ``STEP`` as seen by the core has no readback, so a change of ``STEP`` alone
  cannot be confirmed over the ring.
* Continuous tap readback during adaptation is not run by the bench. Its cost
  in update starts is given in the integration notes, section 9.
