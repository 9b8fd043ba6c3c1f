Annobon-ULEQ interface
======================

This note gives what is seen at the ports and registers of ``uleq``. The function behind them is in
``specification.rst``.

Ports
-----

=====================  ===  =====  =========  ==========================================================
port                   dir  width  clock      notes
=====================  ===  =====  =========  ==========================================================
clk_core               in   1                 1.0625 GHz
clk_cfg                in   1                 ``clk_core`` divided by two, rising edges aligned at the pins
rst_core_n             in   1                 asserted asynchronously, low
rst_cfg_n              in   1                 asserted asynchronously, low
s_axis_tdata           in   80     clk_core   ``{tag, a1.im, a1.re, a0.im, a0.re}``, 16 bits each
s_axis_tvalid          in   1      clk_core
s_axis_tlast           in   1      clk_core   last element of a subband
s_axis_tready          out  1      clk_core   from a flop, forced low during a core reset
m_axis_tdata           out  64     clk_core   ``{tag, gain, x.im, x.re}``, 16 bits each, from flops
m_axis_tvalid          out  1      clk_core   from a flop, forced low during a core reset
m_axis_tlast           out  1      clk_core   last output of a subband, from a flop
m_axis_tready          in   1      clk_core
s_axil_awaddr          in   12     clk_cfg
s_axil_awvalid         in   1      clk_cfg
s_axil_awready         out  1      clk_cfg
s_axil_wdata           in   32     clk_cfg
s_axil_wstrb           in   4      clk_cfg
s_axil_wvalid          in   1      clk_cfg
s_axil_wready          out  1      clk_cfg
s_axil_bresp           out  2      clk_cfg    OKAY (0) or SLVERR (2)
s_axil_bvalid          out  1      clk_cfg
s_axil_bready          in   1      clk_cfg
s_axil_araddr          in   12     clk_cfg
s_axil_arvalid         in   1      clk_cfg
s_axil_arready         out  1      clk_cfg
s_axil_rdata           out  32     clk_cfg
s_axil_rresp           out  2      clk_cfg    OKAY (0) or SLVERR (2)
s_axil_rvalid          out  1      clk_cfg
s_axil_rready          in   1      clk_cfg
scan_en                in   1                 shift enable, 0 in functional use
scan_mode              in   1                 static, 0 in functional use
scan_in                in   16                one per chain
scan_out               out  16                one per chain, low until the chains are stitched
=====================  ===  =====  =========  ==========================================================

Element stream
--------------

An element is transferred when ``s_axis_tvalid`` and ``s_axis_tready`` are both high at a rising edge of
``clk_core``. ``s_axis_tready`` depends only on the block's state, never on ``s_axis_tvalid``. It is high
when the output FIFO's free entries could hold every element that the lane may still deliver, and low
during a core reset. The lane itself never stalls.

An output is transferred when ``m_axis_tvalid`` and ``m_axis_tready`` are both high. Once
``m_axis_tvalid`` is high it stays high, with the same data, until the transfer or a core reset. Outputs
leave in the order of their elements.

Registers
---------

The register bank is an AXI4-Lite slave on ``clk_cfg`` with a 12-bit byte address and 32-bit data. Each
channel takes one transfer at a time. A write is taken when both its address and its data are valid, and
``s_axil_awready`` and ``s_axil_wready`` rise together for one cycle. Byte strobes select the bytes
written, and address bits [1:0] are ignored. A read returns the value that the register held in the
cycle the read was taken. A read and a write accepted in the same cycle are therefore independent, and a
read of the register being written returns the value from before the write.

A write to a read-only or unmapped address, a write to a carrier's configuration while its apply is
pending, and a ``CONTROL`` value that is not allowed all give SLVERR and change nothing. A read of an
unmapped address gives SLVERR and zero data.

Global registers
~~~~~~~~~~~~~~~~

======  ================  ====  ==========  ===================================================================
offset  name              type  reset       fields
======  ================  ====  ==========  ===================================================================
0x000   ID                RO    0x554C4551  ``ULEQ`` in ASCII
0x004   BUILD             RO    see notes   [3:0] ``LANE_CYCLES``, [11:8] carriers served (8, or 4 at half rate)
0x008   STATUS            RO    0x200       [7:0] carrier active (shadow enable), [8] core in reset,
                                            [9] core position lost (dropping up to a ``tlast``)
0x00C   APPLY             W1S   0           [7:0] write 1 to request a carrier's apply; reads the pending bits
0x010   ELEMENTS_IN       RO    0           accepted elements, wraps
0x014   ELEMENTS_OUT      RO    0           outputs transferred, wraps
0x018   ELEMENTS_DROPPED  RO    0           accepted elements that were dropped, wraps
0x01C   FRAMING_ERRORS    RO    0           framing errors, wraps
======  ================  ====  ==========  ===================================================================

Every carrier, 0 to 7, can be used at either rate, and ``BUILD[11:8]`` counts the carriers whose full
load the lane sustains.

The four counters live in the core domain and are cleared by a core reset only. ``STATUS[7:0]`` reads
the core's shadows. Bit 9 is set by every core reset and cleared by the first accepted ``tlast``, so
``STATUS`` reads 0x300 while the core is in reset and 0x200 after it until that ``tlast``.

Carrier registers
~~~~~~~~~~~~~~~~~

Carrier ``c`` (0 to 7) has its registers at ``0x100 + 0x20 * c``.

======  ==============  ====  ======  ==========================================================================
offset  name            type  reset   fields
======  ==============  ====  ======  ==========================================================================
0x00    CONTROL         RW    0x3B20  [0] enable, [2:1] modulation (0 QPSK, 1 16-QAM, 2 64-QAM),
                                      [7:4] ``rs1``, [11:8] ``rs2``, [14:12] ``mu``
0x04    SCRAMBLING      RW    0       [15:0] ``scrambling_id``
0x08    LOADING         RW    32      [15:0] ``delta``
0x0C    REGULARIZATION  RW    1024    [13:0] ``sigma``
0x10    DOPPLER         RO    0       [15:0] ``omega``, [31:16] ``alpha``, the core's model state
======  ==============  ====  ======  ==========================================================================

A ``CONTROL`` write is not allowed when its modulation is 3, when ``rs1 >= rs2`` or when ``rs2 > 13``.
The check applies to the value that the register would hold after the byte strobes. Bits not listed read
as zero and are ignored on a write. A write to ``APPLY`` always gives OKAY, and only its byte 0 strobe
sets pending bits.

Apply
~~~~~

Software writes a carrier's fields and then sets its bit in ``APPLY``. The bit stays set until the core
has copied the fields into the carrier's shadows at the carrier's next slot start. While it is set, the
carrier's RW registers refuse writes with SLVERR, so the copy is always of one complete configuration.

An apply and a slot start can meet. The core samples the pending bit when it accepts the slot's first
element. The copy happens at that slot start if the element is transferred at least two ``clk_core``
edges after the edge at which ``s_axil_bvalid`` rises for the ``APPLY`` write, whether or not the master
has taken the response yet. Otherwise it happens at the next slot start. Reading ``APPLY`` tells which.

An ``APPLY`` write for a carrier whose bit still reads 1 is merged with the pending request and cleared
with it. The bit reads 1 for a few cycles after a copy, so a write in that time is merged with the copied
request. A later write stays pending for the next slot start.

Shared resources
----------------

Requests that can meet on one register or resource have these outcomes:

==============================================  ==========================================================
requests                                        outcome
==============================================  ==========================================================
AXI4-Lite read and write of one register in     the read returns the value from before the write
the same cycle
two writes to ``APPLY``                         the pending bits are ORed, so a carrier's second
                                                request merges with its first while the bit is set
APPLY write and the carrier's slot start        copied at that slot start or the next one, as given in
                                                Apply
APPLY write while the carrier's bit is still    merged with the copied request and cleared with it.
set after a copy                                Reading ``APPLY`` tells which.
configuration write while the apply is pending  SLVERR, nothing changes
``clk_cfg`` reset and the carrier's slot start  the slot start copies the configuration written before
with its apply pending                          the reset, whole, or copies nothing. A slot start
                                                accepted at the sixth ``clk_core`` edge after
                                                ``rst_cfg_n`` falls, or later, copies nothing.
two requests to one SRAM port                   never happen: the front end, the lane and the factor
                                                engine reach each SRAM in cycles fixed by the stream
                                                order (``specification.rst``, Memories), and each SRAM
                                                wrapper asserts this in simulation
==============================================  ==========================================================

Resets
------

The ready and valid outputs of a domain (``s_axis_tready`` and ``m_axis_tvalid`` for the core, those of
AXI4-Lite for ``clk_cfg``) fall as its reset pin falls and stay low until the domain leaves reset, so no
transfer completes during a reset. At power-up they are low, not unknown, from the moment the pin is
asserted.

A core reset (``rst_core_n``) alone:

* everything in the lane and the output FIFO is lost, including an output waiting for
  ``m_axis_tready``,
* the shadows are cleared, so every carrier is inactive until its configuration is applied again,
* elements are dropped up to and including the first accepted ``tlast``,
* the counters, Doppler states and first-slot flags are reset,
* the register bank keeps its contents and pending bits, and AXI4-Lite keeps working.

A ``clk_cfg`` reset (``rst_cfg_n``) alone:

* any response not yet taken is lost,
* the registers return to their reset values and the pending bits are cleared,
* the core, its shadows and the element stream are unaffected.
