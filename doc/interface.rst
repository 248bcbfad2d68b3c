Interface
=========

``fno_tile`` runs one spectral layer of a Fourier neural operator on batches
of 32 input planes of 32 x 32 INT8 pixels and returns 32 output planes per
batch. Software writes the shift settings and a batch count over APB and
starts a run. The tile then takes activations, weights and residuals on three
AXI4-Stream inputs and returns results on one AXI4-Stream output until the
last plane of the last batch has left. The numbers are defined in
:doc:`numerics`.

Ports
-----

============================  =====  ============  ===================================================
Port                          Dir    Clock         Use
============================  =====  ============  ===================================================
``clk``                       in     --            core clock, 1.40 GHz (714 ps)
``rst_n``                     in     async         core reset, active low
``apb_pclk``                  in     --            APB clock, 200 MHz, asynchronous to ``clk``
``apb_presetn``               in     async         APB reset, active low
``act_tdata[63:0]``           in     ``clk``       eight INT8 pixels of one row, pixel 0 in ``[7:0]``
``act_tvalid``                in     ``clk``
``act_tlast``                 in     ``clk``       last beat of a plane
``act_tready``                out    ``clk``
``wgt_tdata[255:0]``          in     ``clk``       sixteen complex INT8 weights
``wgt_tvalid``                in     ``clk``
``wgt_tlast``                 in     ``clk``       last beat of a batch's weights
``wgt_tready``                out    ``clk``
``res_tdata[63:0]``           in     ``clk``       eight INT8 residual pixels, in output order
``res_tvalid``                in     ``clk``
``res_tlast``                 in     ``clk``       last beat of a plane
``res_tready``                out    ``clk``
``out_tdata[63:0]``           out    ``clk``       eight INT8 result pixels
``out_tvalid``                out    ``clk``
``out_tlast``                 out    ``clk``       last beat of a plane
``out_tready``                in     ``clk``
``apb_paddr[11:0]``           in     ``apb_pclk``
``apb_psel``                  in     ``apb_pclk``
``apb_penable``               in     ``apb_pclk``
``apb_pwrite``                in     ``apb_pclk``
``apb_pwdata[31:0]``          in     ``apb_pclk``
``apb_pstrb[3:0]``            in     ``apb_pclk``  byte enables of a write
``apb_pready``                out    ``apb_pclk``
``apb_prdata[31:0]``          out    ``apb_pclk``
``apb_pslverr``               out    ``apb_pclk``
``busy``                      out    ``clk``       high from the core taking a start to the end of
                                                   the run (Resets, Stopped clocks)
``scan_en``                   in     --            scan shift enable
``test_mode``                 in     --            test mode: resets from the pins, clock gates open,
                                                   APB side on ``clk``
``scan_in[15:0]``             in     ``clk``       scan chain inputs
``scan_out[15:0]``            out    ``clk``       scan chain outputs
============================  =====  ============  ===================================================

The two clocks may have any ratio, each at or below its rated frequency.

Every stream is AXI4-Stream. A beat is transferred on a rising edge of
``clk`` where ``tvalid`` and ``tready`` are both high. A sender must hold
``tdata``, ``tlast`` and ``tvalid`` until the beat is accepted. The tile holds
``out_tdata``, ``out_tlast`` and ``out_tvalid`` the same way.

Streams
-------

A batch is 32 planes. A run is ``BATCHES`` batches, sent back to back.

Activations
    Plane ``c`` of a batch is input channel ``c``. A plane is 128 beats: rows
    0 to 31, four beats a row, pixels 0 to 7 of the row in the first beat.
    ``act_tlast`` is high on beat 127 of each plane.

Weights
    The weights of a batch are 8192 beats in the order in which the lanes use
    them. For output group ``g`` (channels ``LANES*g`` to ``LANES*g + LANES-1``),
    then mode ``m`` (0 to 127), then input channel ``c`` (0 to 31), then lane
    ``l``, the weight ``W[LANES*g + l][c][m]`` takes the next 16 bits: the real
    part in the lower byte and the imaginary part in the upper one. Beats are
    filled from bit 0. ``wgt_tlast`` is high on beat 8191 of each batch.

Residuals and results
    Plane ``o`` is output channel ``o``, in the same row and beat order as the
    activations. ``res_tlast`` and ``out_tlast`` are high on beat 127 of each
    plane. The residual of a pixel is added to the result of the same pixel.

The tile counts beats. ``tlast`` does not frame the data: a beat whose
``tlast`` differs from the count is still used, and sets the stream's error
bit in ``STATUS``. The error bits are cleared by the next start.

A stream's ``tready`` is low when the tile is idle, when the run has taken all
of that stream's beats, and while the core is in reset.

Each stream may be offered at any rate, independently of the others. The
inputs of a batch may wait for the results of earlier batches, never for
results of their own batch.

Registers
---------

The registers are 32 bits wide at word addresses. A write takes the bytes
whose ``apb_pstrb`` bit is set. Every access takes two ``apb_pclk`` cycles
(no wait states). An address that is not listed answers with
``apb_pslverr`` high, reads zero and ignores a write.

=======  ==========  ======  =========  ==========================================================
Offset   Name        Access  Reset      Fields
=======  ==========  ======  =========  ==========================================================
0x000    CTRL        W       0          [0] START: 1 requests a run. Reads as zero.
0x004    STATUS      R/W1C   --         [0] BUSY, [1] READY, [2] DROPPED (write 1 clears),
                                        [3] ACT_TLAST_ERR, [4] WGT_TLAST_ERR, [5] RES_TLAST_ERR
0x008    BATCHES     RW      0x1        [7:0] batches in a run
0x00C    FWD_SHIFT   RW      0x0        [4:0] forward row mask, [12:8] forward column mask
0x010    INV_SHIFT   RW      0x0        [4:0] inverse column mask, [12:8] inverse row mask
0x014    OUT_SHIFT   RW      0x0        [4:0] mixer shift, [12:8] output shift
0x018    INFO        R       LANES      [7:0] number of mixing lanes
=======  ==========  ======  =========  ==========================================================

Bits outside the listed fields read as zero. Writes to them, to ``INFO``, to
``CTRL`` bits other than ``START`` and to ``STATUS`` bits other than
``DROPPED`` are ignored and answer OKAY.

``BUSY`` is high from an accepted start until the core has reported the end of
the run. ``READY`` is the core's ready bit, high once the core is out of reset.
The shift masks select, bit ``s`` for stage ``s``, the stages of a pass that
halve their results.

Starting a run
--------------

A write of 1 to ``START`` is accepted when ``READY`` is high, ``BUSY`` is low
and ``BATCHES`` is not zero. The accepted start copies the shift registers and
``BATCHES`` as they stand at that write, and the run uses that copy. The core
raises ``busy`` within 16 ``clk`` cycles. The copy does not change until the
core has taken it, because no other start is accepted before then, so a
register written at any time after the start changes the next run, not this
one. Reads return the value written last.

Release 1.0 took the copy only when the core took the start, 3 to 4 ``clk``
cycles after the accepting edge at the specified clocks, and later with
``clk`` stopped or slow against ``apb_pclk``. A write in between reached the
run, and ``BATCHES`` written to zero there left a run that never ended.
Release 1.1 holds the copy on the APB side from the accepted write on.

Any other start is dropped and sets ``DROPPED``. The cases are:

==========================================  ==============================================
Case                                        Outcome
==========================================  ==============================================
start while ``BUSY`` is high                dropped, ``DROPPED`` set, the run goes on
second start in the transfer after a start  dropped, ``DROPPED`` set, one run
start while the core is in reset            dropped, ``DROPPED`` set
start with ``BATCHES`` at zero              dropped, ``DROPPED`` set
start request still high when the core      acknowledged without a run, ``DROPPED`` set
leaves reset
core reset after the core took the start    the run ends, ``BUSY`` falls, ``DROPPED`` set
but before the APB side saw it start        if the start was not yet seen running
``BATCHES`` or a shift register written     takes effect at the next start, the run
after an accepted start                     keeps the values it was started with
start in the 2 to 3 APB cycles after        accepted on the old ``READY``, then reported
``rst_n`` falls                             dropped; no run starts
==========================================  ==============================================

Software writes 1 to ``DROPPED`` to clear it. A drop reported in the same
cycle as that write leaves ``DROPPED`` set, so no drop is lost.

While a start's request is still up when ``rst_n`` falls, ``BUSY`` stays high
and ``READY`` low until the core leaves reset and answers the request with a
drop. If the APB side had already seen the acknowledge, ``BUSY`` falls and
``DROPPED`` is set during the reset.

The error bits of ``STATUS`` are cleared when the core takes a start and
reach ``STATUS`` about three APB cycles later, so a read right after a start
can still show the previous run's errors.

Resets
------

Each reset is asserted asynchronously and released through its own
synchronizer. ``test_mode`` bypasses both synchronizers.

``rst_n`` alone
    Clears the whole core: the run ends, every buffer is emptied and ``busy``
    falls. ``act_tready``, ``wgt_tready``, ``res_tready`` and ``out_tvalid`` go
    low as soon as ``rst_n`` falls, even with ``clk`` stopped. The APB
    registers keep their values, the error bits of ``STATUS`` clear,
    ``READY`` reads low and a start is dropped. ``READY`` falls the same way
    as it rises, from the first rising edge of ``clk`` after ``rst_n`` falls.
    The tile takes no beat while ``rst_n`` is asserted, so a sender may
    withdraw a beat then. After the reset, software starts a new run and
    sends every stream from the start of a batch.

``apb_presetn`` alone
    Returns the APB registers to their reset values and clears any pending
    start. ``apb_pready`` is low while it is asserted. A run in progress goes
    on, and ``BUSY`` reads high in the first transfer after the reset. A
    start accepted before the reset still runs, with the settings accepted
    with it and not the reset values, if ``clk`` rises at least once between
    the ``apb_pclk`` edge that raises its request (the accepting edge, unless
    it waits for the previous acknowledge) and the first rising edge of
    ``apb_pclk`` after ``apb_presetn`` falls. It always does with ``clk``
    running at least as fast as ``apb_pclk``. Otherwise the reset clears the
    start without a report, as it clears a start that still waits for the
    previous acknowledge. The held copy of the accepted settings has no
    reset.

Stopped clocks
    Either clock may be stopped between edges outside a reset. A start
    accepted while ``clk`` is stopped is taken when ``clk`` runs again, with
    the settings accepted with it, unless ``apb_presetn`` clears it first.
    ``busy`` falls at the end of a run only after the APB side has lowered
    the start's request, at the third rising edge of ``apb_pclk`` after the
    core took the start (three edges after the accepting edge at the rated
    clocks). If ``apb_pclk`` stops before then, ``busy`` stays high after the
    last result beat until ``apb_pclk`` runs again.

Minimum length
    ``rst_n`` must stay low for at least 6 ``apb_pclk`` cycles and 16 ``clk``
    cycles, whichever is longer. ``apb_presetn`` must stay low for at least 6
    ``apb_pclk`` cycles and 16 ``clk`` cycles. Both clocks run through either
    reset for its minimum length.

An access may start in the first ``apb_pclk`` cycle after ``apb_presetn``
rises, and a stream beat may be offered in the first ``clk`` cycle after
``rst_n`` rises. The tile takes neither until its synchronizer has released,
so the first beat can wait up to three cycles.

Each synchronizer has two stages. The core leaves reset at the second rising
edge of ``clk`` after ``rst_n`` rises and sets its ready bit at the third.
``READY`` reaches ``STATUS`` through two ``apb_pclk`` stages. A read whose
setup phase ends at the third rising edge of ``apb_pclk`` after that ``clk``
edge, or later, reads ``READY`` high, and an earlier read reads it low.

Test mode
---------

``test_mode`` is low in normal operation. While it is high, both resets act
straight from their pins and every clock gate is open, so registers that hold
their value between loads in normal operation load at every edge of ``clk``.
The tile's results are then not defined. ``scan_en`` shifts the scan chains,
which are stitched in the layout.

One effect of the open gates is seen at the ports. While the tile is idle,
``out_tdata`` follows ``res_tdata`` in test mode, whatever ``res_tvalid`` is,
because the residual registers load at every edge: a change of ``res_tdata``
reaches ``out_tdata`` four rising edges of ``clk`` later. In normal operation
an idle tile's ``out_tdata`` does not change with ``res_tdata``. Both resets
are applied after test mode, before a run.

In test mode ``clk`` also clocks the APB side, which is the APB registers
with their status synchronizers and the APB reset synchronizer.
``apb_pclk`` is ignored and may run or be held. The APB pins are then
sampled and driven on rising edges of ``clk``, an access takes two ``clk``
cycles, and register
writes and reads take effect as in normal operation. Every register of the
tile therefore shifts on ``clk`` alone. When ``test_mode`` is low again, the
APB side runs on ``apb_pclk`` and ``clk`` edges no longer reach it.

``test_mode`` may change only while ``clk`` and ``apb_pclk`` are both low,
or while ``apb_presetn`` is asserted. The clock of the APB side is selected
by plain logic, and a change at any other time can give the APB registers
a short clock pulse.

Release 1.1 and earlier clocked the APB side from ``apb_pclk`` in test mode
too. Scan shift then needed both clocks, with ``apb_pclk`` reaching its pin
between 40 ps before and 17 ps after ``clk``.

Throughput
----------

With every stream ready, the tile returns one output plane every 768 ``clk``
cycles at 8 lanes and every 4096/``LANES`` cycles at 4 or 2 lanes. These
rates are means over the batches of a run; single planes come closer
together or further apart at batch boundaries. A run of one batch returns
its first result plane after about 26,000 + 131,072/``LANES`` cycles
(42,400 at 8 lanes, 59,000 at 4, 91,500 at 2).
