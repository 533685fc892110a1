.. ==========================================================================
.. interface.rst   TIEQ ports, ring frames and registers
.. ==========================================================================

=======================
TIEQ Interface
=======================

1 Ports
=======

Every port is registered on the block's side, and every output has a buffer.
Inputs are driven by a ``BUFx2`` cell of the port registers' threshold voltage and
outputs carry 10 fF. The budgets are measured from the mean clock arrival at the
block's registers.

1.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed below.

================  ====  ====  =====  ===============================================
Port              Dir   Bits  Edge   Description
================  ====  ====  =====  ===============================================
``clk``           in    1     west   core clock, 1.0625 GHz
``ring_clk``      in    1     west   ring clock, 100 MHz, asynchronous to ``clk``
``rst_n``         in    1     west   core reset, asserted low, asynchronous
``ring_rst_n``    in    1     west   ring reset, asserted low, asynchronous
``scan_en``       in    1     east   scan shift enable; 0 in functional use
``test_mode``     in    1     east   bypasses the reset synchronizers; 0 in
                                     functional use
``scan_in``       in    32    east   one bit per scan chain
``scan_out``      out   32    east   one bit per scan chain
================  ====  ====  =====  ===============================================

1.2 ADC and corrected samples
-----------------------------

These ports are timed on ``clk``. ``adc_*`` inputs have a budget of 380 ps and
``eq_*`` outputs 420 ps.

================  ====  ====  ==============  ========================================
Port              Dir   Bits  Edge            Description
================  ====  ====  ==============  ========================================
``adc_valid``     in    1     south, center   a word is present
``adc_sync``      in    1     south, center   the word's sample 0 is from sub-ADC 0
``adc_data``      in    40    south, center   sample ``4w+j`` in bits ``10j+9:10j``
``eq_valid``      out   1     north, lanes    a corrected word is present
``eq_index``      out   14    north, lanes    word index ``w`` of the corrected word
``eq_data``       out   48    north, lanes    corrected sample ``4w+j`` in bits
                                              ``12j+11:12j``
================  ====  ====  ==============  ========================================

There is no back-pressure on either side. A word taken at edge ``A`` is driven on
``eq_*`` after edge ``A+5`` (specification, section 4.3). While ``eq_valid`` is low,
``eq_index`` and ``eq_data`` hold the values of the last corrected word (zero after
a core reset). ``eq_data`` bits
``12j+11:12j`` come from lane ``j`` and leave the north edge above that lane.

1.3 Error link
--------------

These ports are timed on ``clk`` with a budget of 470 ps in both directions.

================  ====  ====  ==============  ========================================
Port              Dir   Bits  Edge            Description
================  ====  ====  ==============  ========================================
``err_valid``     in    1     north, center   an error is offered
``err_i``         in    10    north, center   in-phase slicer error, signed
``err_q``         in    10    north, center   quadrature slicer error, signed
``err_index``     in    16    north, center   sample index of the corrected sample
``err_phase``     in    10    north, center   carrier phase, 2 pi / 1024 per step
``err_ready``     out   1     north, center   registered; the block can take an error
================  ====  ====  ==============  ========================================

An error is transferred on each edge where ``err_valid`` and ``err_ready`` are both
high. The sender holds its fields and ``err_valid`` until the transfer.
``err_ready`` may rise without ``err_valid``. Every transferred error is counted in
exactly one of ``ACCEPTED`` and ``DISCARDED``, and every accepted error later in
exactly one of ``APPLIED``, ``DROPPED`` and ``DISCARDED`` (when a freeze flushes
it), unless a core reset clears the FIFO first.

1.4 Register ring
-----------------

These ports are timed on ``ring_clk`` with a budget of 4.5 ns in both directions.

===================  ====  ====  =====  ========================================
Port                 Dir   Bits  Edge   Description
===================  ====  ====  =====  ========================================
``ring_in_valid``    in    1     west   a frame byte is present
``ring_in_data``     in    8     west   frame byte
``ring_out_valid``   out   1     west   registered
``ring_out_data``    out   8     west   registered
===================  ====  ====  =====  ========================================

2 Ring frames
=============

A frame is four bytes, sent on four consecutive ``ring_clk`` cycles with
``ring_in_valid`` high. ``ring_in_valid`` is low for at least one cycle between
frames. The bytes are laid out as follows.

=====  =========  ============================================================
Byte   Bits       Field
=====  =========  ============================================================
0      7:4        node address; this block answers address 1
0      3          response flag; 0 in a request, 1 once a node has answered
0      2:0        operation: 1 read, 2 write, 7 error in a response; others
                  are not executed
1      7:0        register address
2      7:0        data bits 15:8
3      7:0        data bits 7:0
=====  =========  ============================================================

The node takes each byte into its input register. When the fourth byte has been
taken, the node executes the frame on the next edge and drives byte 0 of the
outgoing frame on ``ring_out_*`` from the edge after that, one byte a cycle for
four cycles. So a frame whose last byte is taken at edge ``e`` leaves on edges
``e+2`` to ``e+5``. Between frames ``ring_out_valid`` is low and ``ring_out_data``
is 0x00. Here edge ``e`` is the edge that takes the byte into the input register,
one edge after the sender drives it.

* A request addressed to node 1 with operation read or write is executed and
  sent on with the response flag set. A read returns the register's value at the
  executing edge in bytes 2 and 3. A write returns the frame's data bytes
  unchanged, whatever bits the register keeps. A read or
  write of an address not in the map, and a write to a read-only register,
  change nothing and return operation 7 with data 0.
* Any other frame (another node, the response flag already set, another
  operation) is sent on unchanged.
* A gap (``ring_in_valid`` low) before the fourth byte discards the partial frame.
  Bytes after the fourth that arrive before a gap are ignored.
* After a ring reset the node ignores its input until it has sampled
  ``ring_in_valid`` low, which may be on the last edge of the reset, so a reset
  in mid-frame never makes a data byte into a header.

3 Registers
===========

Registers are 16 bits. Bits not listed read as 0 and are ignored on write. The
map is listed below.

=======  ==============  ======  ==========  =================================================
Addr     Name            Access  Reset       Description
=======  ==============  ======  ==========  =================================================
0x00     ``CONTROL``     RW      0x0081      bit 0 ``FREEZE`` (1 freezes adaptation), bits 7:4
                                             ``STEP`` (shift ``k``)
0x01     ``TAP_ADDR``    RW      0x0000      bits 8:3 phase ``p``, bits 2:0 tap ``t``
0x02     ``TAP_DATA``    RW      0x0000      master tap for a tap write; the tap after a
                                             tap read completes
0x03     ``TAP_CMD``     RW      0x0000      write 1 starts a tap read, 2 a tap write; reads
                                             bit 0 ``BUSY``, bit 1 ``DONE``, bit 2 ``ERROR``
0x04     ``STATUS``      RO      0x0000      bit 0 ``CORE_READY``, bit 1 ``FROZEN``, bit 2
                                             ``ALIGNED``, bit 3 ``FILLED``
0x08     ``ACCEPTED``    RO      0x0000      errors written into the FIFO
0x09     ``APPLIED``     RO      0x0000      updates whose bank write has taken place
0x0A     ``DROPPED``     RO      0x0000      errors that failed the history check
0x0B     ``DISCARDED``   RO      0x0000      errors taken while frozen, and errors flushed
                                             from the FIFO when a freeze took effect
0x0C     ``REFUSED``     RO      0x0000      tap commands that ended with ``ERROR`` or were
                                             ignored while ``BUSY``
=======  ==============  ======  ==========  =================================================

The counters wrap at 16 bits. ``ACCEPTED`` to ``DISCARDED`` count in the core and are
cleared by a core reset. The ring reads copies that the settings exchange takes
in the core (specification, section 6.6). Outside a reset of either domain and
the 120 ns after it, a copy read over the ring was taken in the core at most
70 ns before the executing edge. A ring reset clears the copies and
``CORE_READY``, which stay cleared until at most 120 ns after ``ring_rst_n``
rises. ``REFUSED`` counts in the ring domain and is cleared by a
ring reset. ``STATUS.FROZEN``, ``ALIGNED`` and ``FILLED`` are copies of the core's
state taken the same way. ``CORE_READY`` is the synchronized core ready level.

3.1 Tap access
--------------

A tap access is started by writing ``TAP_CMD``.

* When the command is written, ``TAP_ADDR`` and, for a write, ``TAP_DATA`` are
  copied into the request, so both registers may be rewritten during the access.
  ``BUSY`` is set and ``DONE`` and ``ERROR`` are cleared.
* When the access completes, ``BUSY`` clears and ``DONE`` sets. A read also loads
  ``TAP_DATA`` with the master tap. ``BUSY`` clears within 15 ring cycles of the
  edge that executes the command.
* The access ends with ``DONE`` and ``ERROR`` set, and ``REFUSED`` counts one, when
  core ready is low at the command, when core ready falls during the access, or
  when the core refuses a write because adaptation is not frozen or the engine
  is not idle. A read that ends with ``ERROR`` leaves ``TAP_DATA`` unchanged.
* ``TAP_CMD`` compares the whole written value: only 0x0001 and 0x0002 start an
  access. Either written while ``BUSY`` is ignored and counted in ``REFUSED``.
  Any other value starts nothing, changes no status bit and is not counted.

4 Requests that meet
====================

The outcome wherever two requests meet on one address or resource is given
below.

==================================  =================================================
Case                                Outcome
==================================  =================================================
Tap read and update on the          The update goes first. The read waits for a free
master-tap macro                    edge and returns the tap before or after an
                                    update of that phase in progress; the order is
                                    free. After 32 cycles of waiting it delays the
                                    next update start by one cycle, once.
Tap write while adaptation runs     Refused with ``ERROR``; nothing changes.
Tap write while frozen but with     Refused with ``ERROR`` (the engine is not idle).
an update still in progress
Two errors for the same phase       Applied in the order taken, each on the taps
                                    that include the other's step, at any spacing.
FIFO full                           ``err_ready`` is low; no error is lost.
Freeze during an update             The update completes; the FIFO is flushed into
                                    ``DISCARDED``.
Unfreeze under traffic              Errors taken after the setting reaches the core
                                    are accepted. Which error is the first is decided
                                    by the crossing and is free.
Bank write and filter read of       The write goes to the inactive set and the
the same lane phase                 pointer flips on the same edge; the filter reads
                                    the old set up to that edge and the new one
                                    after it.
History write and update read of    Cannot meet: the history check drops the error.
the same address
``TAP_DATA`` written while a tap    The read's result replaces it when the read
read is ``BUSY``                    completes without ``ERROR``. A write executed
                                    on that edge is kept instead.
Core reset during a tap access      The access ends with ``ERROR``. A write that the
                                    core had already taken is overwritten by tap
                                    initialization.
Ring reset during a tap access      The core completes the access and the response
                                    is never acknowledged. A new access waits in the
                                    core until that one has ended.
``CONTROL`` written while an        The new settings reach the core with the next
exchange is under way               exchange.
==================================  =================================================

5 Resets
========

The effect of each reset alone is given below. In both cases no port accepts a
transfer while the logic behind it is in reset.

==================  ===========================================================
Reset               Effect
==================  ===========================================================
``rst_n`` alone     ``err_ready`` low from the second synchronizer stage, the
                    core logic reset from the third. FIFO emptied, counters,
                    set pointers, alignment and history fill cleared, then tap
                    initialization of up to 140 cycles. ``eq_valid`` and
                    ``err_ready`` stay low until it ends, and ``eq_valid`` until
                    the first ``adc_sync`` word after it has reached the output.
                    Core ready falls, so the ring refuses tap accesses and ends
                    one outstanding with ``ERROR``. The ring keeps running, and
                    its settings reach the core before initialization ends
                    (specification, section 6.3).
``ring_rst_n``      ``ring_out_valid`` low from the second stage, ring logic reset
alone               from the third. Ring registers return to reset values, so
                    adaptation freezes once the setting reaches the core. Input
                    ignored until a gap. The core keeps filtering; a tap access
                    already taken by the core completes and its response is
                    discarded.
==================  ===========================================================
