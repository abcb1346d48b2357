COLYTON-LDC interface
=====================

COLYTON-LDC has a pixel input on its west edge, a pixel output on its east edge,
and an APB3 register port, both clocks, both resets and the scan ports on its
north edge. The south edge has no pins. Arithmetic and internal protocols are in
the specification (COLYTON-LDC specification).

Ports
-----

===================  =====  =====  ==============  ==================================
port                 dir    width  clock           function
===================  =====  =====  ==============  ==================================
``clk``              in     1                      core clock, 155 MHz
``rst_n``            in     1      async           core reset, active low
``s_axis_tdata``     in     32     ``clk``         ``{2'b00, R, G, B}``, 10 bits each
``s_axis_tvalid``    in     1      ``clk``         input pixel valid
``s_axis_tready``    out    1      ``clk``         input pixel accepted
``s_axis_tuser``     in     1      ``clk``         first pixel of a frame
``s_axis_tlast``     in     1      ``clk``         last pixel of a stripe row
``m_axis_tdata``     out    32     ``clk``         ``{2'b00, R, G, B}``, 10 bits each
``m_axis_tvalid``    out    1      ``clk``         output pixel valid
``m_axis_tready``    in     1      ``clk``         output pixel accepted
``m_axis_tuser``     out    1      ``clk``         first pixel of a frame
``m_axis_tlast``     out    1      ``clk``         last pixel of a stripe row
``apb_pclk``         in     1                      APB clock, 50 MHz, asynchronous
``apb_presetn``      in     1      async           APB reset, active low
``apb_psel``         in     1      ``apb_pclk``    select
``apb_penable``      in     1      ``apb_pclk``    access phase
``apb_pwrite``       in     1      ``apb_pclk``    write
``apb_paddr``        in     14     ``apb_pclk``    byte address, bits [1:0] ignored
``apb_pwdata``       in     32     ``apb_pclk``    write data
``apb_prdata``       out    32     ``apb_pclk``    read data
``apb_pready``       out    1      ``apb_pclk``    end of access
``apb_pslverr``      out    1      ``apb_pclk``    access failed
``scan_en``          in     1      ``clk``         scan shift enable
``scan_mode``        in     1      static          test mode, holds internal resets
``scan_in``          in     16     ``clk``         chain inputs, chain 15 on
                                                   ``apb_pclk``
``scan_out``         out    16     ``clk``         chain outputs, chain 15 on
                                                   ``apb_pclk``
===================  =====  =====  ==============  ==================================

Both AXI4-Stream ports follow the AXI4-Stream protocol: a transfer takes place
in a cycle with TVALID and TREADY both high, and a master holds TDATA, TUSER and
TLAST stable while TVALID is high and TREADY low. The block's ``s_axis_tready``
does not depend combinationally on any input, and ``m_axis_tvalid``, once high,
stays high until the transfer.

The APB port follows the APB3 protocol and inserts wait states until the core
has carried out the access (specification, section Register access).
``apb_prdata``, ``apb_pready`` and ``apb_pslverr`` are driven from registers on
``apb_pclk`` and depend combinationally on no input. ``apb_pready`` rises one
cycle after the bridge has seen the core's acknowledge, for reads and writes,
and ``apb_prdata`` takes the read data at the same edge. ``apb_prdata`` has
the same output budget against ``apb_pclk`` as the other APB outputs. It holds
the word of the last read until the next read, or 0 after an APB reset, and is
defined once ``apb_presetn`` has been applied.

While the core is in reset, as the bridge sees it, ``apb_pready`` and
``apb_pslverr`` are both high, also in setup phases, so every access ends with
PSLVERR in its first cycle of the access phase. The specification (section
Resets) gives the time after ``rst_n`` rises from which every access ends OKAY,
and the outcome of accesses cut off by either reset.

Register map
------------

Registers are 32 bits wide at word addresses. Reserved bits read as 0 and
ignore writes. The programmed set is marked P: writes go to the programmed copy,
reads return it, and the hardware uses it only after COMMIT and the next TUSER.

=======  ===============  ====  ==============  ==================================
offset   register         type  reset           fields
=======  ===============  ====  ==============  ==================================
0x000    CTRL             RW    0x0000_0000     [0] HOLD, acts at once
0x004    STATUS           RO,   0x0000_0001     [0] IDLE, [1] ERROR (write 1 to
                          W1C                   clear), [2] COMMIT_PENDING
0x008    COMMIT           WO    (reads 0)       any write commits the programmed
                                                set
0x00C    ID               RO    0x4C44_0001     block identifier
0x010    FRAME_SIZE       P     0x04B0_0780     [10:0] FRAME_WIDTH,
                                                [26:16] FRAME_HEIGHT
0x014    STRIPE           P     0x0008_0180     [8:0] STRIPE_WIDTH,
                                                [19:16] STRIPE_OVERLAP
0x018    CENTER           P     0x0258_03C0     [10:0] CENTER_X, [26:16] CENTER_Y
0x01C    GRID_STEP        P     0x0064_0078     [7:0] GRID_STEP_X,
                                                [23:16] GRID_STEP_Y
0x020    GRID_RECIP       P     0x028F_0222     [15:0] GRID_RECIP_X,
                                                [31:16] GRID_RECIP_Y
0x024    COEF_R           P     0x0000_0000     [15:0] K1, [31:16] K2, signed
0x028    COEF_G           P     0x0000_0000     as COEF_R
0x02C    COEF_B           P     0x0000_0000     as COEF_R
=======  ===============  ====  ==============  ==================================

Each STATUS bit follows its event within 2 ``clk`` cycles.

Any other offset below 0x2000 reads as 0, ignores writes and answers OKAY.

Grid window
~~~~~~~~~~~

The grid points of plane ``p`` (0 R, 1 G, 2 B) lie at ``0x2000 + 0x800*p +
8*i`` for point index ``i = 17*j + gi`` (0 to 220). Each point takes two words.

=======  ==========================================================
offset   contents
=======  ==========================================================
+0       [15:0] gdx, [31:16] gdy
+4       [15:0] gain, [31:16] reserved
=======  ==========================================================

A write to +0 goes to a staging register of the bridge side of the registers.
A write to +4 writes ``{gain, staging}`` as one 48-bit word into the grid SRAM,
so a point is written with the +0 word first. A read of +0 or +4 reads the SRAM
word and returns that half. Point indices 221 to 255 address SRAM words that the
coordinate generator never reads. Offsets at 0x3800 and above read as 0,
ignore writes and take the time of a register access.
