COLYTON-LDC specification
=========================

COLYTON-LDC corrects lens shading and lateral chromatic aberration in a camera
SoC. It receives a demosaiced RGB stream in vertical stripes on an AXI4-Stream
slave port, resamples each colour plane at a displaced source position, applies
the plane's shading gain and sends the corrected stream on an AXI4-Stream master
port in the same format and order. The block is one flat level in IHP SG13G2
with a core clock of 155 MHz (6.4516 ns), 18 line-cache SRAMs of 256x64 bits and
3 grid SRAMs of 256x48 bits. Ports and registers are specified in the interface
document (COLYTON-LDC interface). This document gives the arithmetic, the
protocols inside the block, and the sizes and margins derived from them.

The Python reference model (``model/ldc_model.py``) implements every rule of
this document bit for bit at the stream level. Where the model and this text
disagree, the text is corrected or the model is, never the testbench alone.

Frame and stripe geometry
-------------------------

A frame is FRAME_WIDTH columns by FRAME_HEIGHT rows. It is sent as stripes of at
most STRIPE_WIDTH columns, left to right, that overlap by STRIPE_OVERLAP
columns. Stripe ``s`` starts at column ``cs = s * (STRIPE_WIDTH -
STRIPE_OVERLAP)`` and is ``w = min(STRIPE_WIDTH, FRAME_WIDTH - cs)`` columns
wide. Stripe ``s`` exists when ``cs + STRIPE_OVERLAP < FRAME_WIDTH``. With the
reset values (1920, 1200, 384, 8) a frame is five stripes of 384 columns and a
sixth of 40.

Each stripe sends all of its rows, top to bottom, and each row left to right.
TUSER is set on the first pixel of the frame (stripe 0, row 0, column 0) and
TLAST on the last pixel of every stripe row. The output stream has exactly the
same stripes, rows and markers, pixel for pixel.

The programmed geometry must satisfy the following, or the outcome is
undefined (the block still never hangs).

=================================  ==========================================
quantity                           legal range
=================================  ==========================================
FRAME_WIDTH                        16 to 2047
FRAME_HEIGHT                       8 to 2045
STRIPE_WIDTH                       16 to 384
STRIPE_OVERLAP                     0 to 15, less than STRIPE_WIDTH - 8
width of every stripe ``w``        at least 16
GRID_STEP_X, GRID_STEP_Y           4 to 255
=================================  ==========================================

Pixels are 10-bit unsigned per plane. TDATA carries ``{2'b00, R[9:0], G[9:0],
B[9:0]}``. Plane index ``p`` is 0 for R, 1 for G and 2 for B.

Source position
---------------

For the output pixel at frame column ``X`` (``X = cs + x``) and frame row ``Y``,
each plane's source position is the output position plus a displacement made of
a radial term and a grid term. All arithmetic is on integers. ``a >> n`` is an
arithmetic shift right (floor division by 2^n) and ``clamp(v, lo, hi)`` limits
``v`` to the closed range.

Radial term
~~~~~~~~~~~

==========  ===============================================  ==============
name        definition                                       width
==========  ===============================================  ==============
dx, dy      ``X - CENTER_X``, ``Y - CENTER_Y``               12 bit signed
r2          ``dx*dx + dy*dy``                                23 bit unsigned
rho         ``r2 >> 4``, saturated at 2^18 - 1               18 bit unsigned
rho2        ``(rho * rho) >> 18``                            18 bit unsigned
t_p         ``(K1_p * rho + K2_p * rho2) >> 14``             22 bit signed
rdx_p       ``(dx * t_p) >> 18``                             signed, 1/64 px
rdy_p       ``(dy * t_p) >> 18``                             signed, 1/64 px
==========  ===============================================  ==============

K1_p and K2_p are the plane's signed 16-bit coefficients. ``rho`` is r2 in units
of 16 square pixels, so a corner of a 1920x1200 frame gives rho = 80100. The
term ``t_p`` is the radial scale in units of 2^-24, and the displacement is
``dx * t_p * 2^-24`` pixels, given in 1/64 pixel. As an example, K1 = 10000 and
K2 = 0 move the corner of a centred 1920x1200 frame by about 2.8 pixels outward.

The coordinate generator computes r2 incrementally. Along a row, ``dx*dx``
grows by ``2*dx + 1`` per column. Down a stripe, ``dy*dy`` grows by ``2*dy +
1`` per row. The square of ``dx`` at a stripe's first column is computed once
per stripe. Only the value of r2 is specified, not the order of operations.

Grid term
~~~~~~~~~

The correction grid is 17 x 13 points per plane. Point ``(i, j)`` (``i`` = 0 to
16, ``j`` = 0 to 12) lies at frame position ``(i * GRID_STEP_X, j *
GRID_STEP_Y)`` and is held at address ``17*j + i`` of the plane's grid SRAM.
Each point holds three 16-bit fields.

=========  ===========  =====================================================
field      bits         format
=========  ===========  =====================================================
gdx        [15:0]       x displacement, signed, 1/256 pixel
gdy        [31:16]      y displacement, signed, 1/256 pixel
gain       [47:32]      shading gain, unsigned, 4 integer and 12 fraction bits
=========  ===========  =====================================================

For column ``X`` the cell index is ``gx = min(X / GRID_STEP_X, 15)`` (integer
division), the offset is ``ox = X - gx * GRID_STEP_X`` and the weight is ``wx =
min((ox * GRID_RECIP_X) >> 8, 256)``. The row gives ``gy = min(Y /
GRID_STEP_Y, 11)``, ``oy`` and ``wy`` alike with GRID_RECIP_Y. Software sets
GRID_RECIP to ``floor(65536 / GRID_STEP)``. Beyond the last grid point the
weight saturates at 256, which holds the last point's value.

Each field ``V`` of the four points ``P00 = V(gx, gy)``, ``P10 = V(gx+1, gy)``,
``P01 = V(gx, gy+1)`` and ``P11 = V(gx+1, gy+1)`` is interpolated exactly as
follows.

::

    h0 = 256*P00 + wx*(P10 - P00)
    h1 = 256*P01 + wx*(P11 - P01)
    V  = (256*h0 + wy*(h1 - h0)) >> 16

The result for gain is never negative, because the weights lie in 0 to 256.

Displacement, clamp and split
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    DX_p = clamp(rdx_p + (gdx_p >> 2), -192, 192)
    DY_p = clamp(rdy_p + (gdy_p >> 2), -192, 192)
    SX_p = 64*X + DX_p          SY_p = 64*Y + DY_p
    ix_p = SX_p >> 6            fx_p = SX_p & 63
    iy_p = SY_p >> 6            fy_p = SY_p & 63

The displacement is therefore limited to 3 pixels in each axis and each plane.
The clamp is applied to the sum, so a radial term and a grid term of opposite
signs cancel before the limit.

Resampling
----------

The parameter TAPS sets the taps per axis, 4 (default), 3 or 2. The taps of
plane ``p`` lie at columns ``ix + a`` and rows ``iy + b``, with the offsets and
weights of the table. Every tap column is clamped to the stripe's columns ``cs``
to ``cs + w - 1`` and every tap row to the frame's rows 0 to ``R - 1``, where
``R`` is the stripe's row count (FRAME_HEIGHT, or fewer for a stripe closed
early). Clamping repeats the edge pixel.

=====  ================  ===================================================
TAPS   offsets ``a``     weights (1/1024), from the fraction ``f`` (0 to 63)
=====  ================  ===================================================
4      -1, 0, 1, 2       Catmull-Rom, see below
3      -1, 0, 1          quadratic Lagrange about the nearest pixel, see below
2      0, 1              bilinear: ``W0 = 1024 - 16*f``, ``W1 = 16*f``
=====  ================  ===================================================

Catmull-Rom weights are the exact polynomials scaled by 2^19, rounded half up to
1/1024, with the second weight taking the remainder so that the four always sum
to 1024.

::

    e0 = -f^3 + 128*f^2 - 4096*f
    e2 = -3*f^3 + 256*f^2 + 4096*f
    e3 = f^3 - 64*f^2
    W0 = (e0 + 256) >> 9      W2 = (e2 + 256) >> 9      W3 = (e3 + 256) >> 9
    W1 = 1024 - W0 - W2 - W3

With TAPS = 3 the centre tap is the nearest pixel. The position is split again
as ``n = (S + 32) >> 6`` and ``g = S - 64*n`` (-32 to 31), the taps lie at
``n - 1``, ``n`` and ``n + 1``, and the weights are ``Wm = (g*g - 64*g + 4) >>
3``, ``Wp = (g*g + 64*g + 4) >> 3`` and ``Wc = 1024 - Wm - Wp``.

The filter is separable. With taps ``q[b][a]`` (row ``b``, column ``a``, both
counted from the first offset) and weights ``Wx[a]`` and ``Wy[b]``, plane ``p``
gives the following.

::

    hsum[b] = sum over a of Wx[a] * q[b][a]
    h[b]    = (hsum[b] + 32) >> 6             pixel value x 16
    vsum    = sum over b of Wy[b] * h[b]
    v       = (vsum + 512) >> 10              pixel value x 16
    out     = clamp((v * gain + 32768) >> 16, 0, 1023)

``h`` and ``v`` can be negative or exceed 16 x 1023 through the negative lobes
of the Catmull-Rom and Lagrange weights. Their widths are 17 and 18 bits signed.
The gain is the plane's interpolated grid gain (4096 is unity).

Line cache
----------

Each plane has six banks, one SRAM each. Input rows are numbered by a running
count ``n`` that starts at 0 after a core reset and counts every row written
into the cache, across stripes and frames. Row ``n`` goes to slot ``n mod 12``,
which is bank ``slot mod 6`` at addresses ``{slot / 6, k}`` with the word index
``k`` in bits [6:0]. Counting rows across stripes lets the first rows of the
next stripe enter the slots that the current stripe releases first.

Word ``k`` of a row holds the row's pixels ``3k`` to ``3k + 5`` (stripe
columns), pixel ``3k + i`` in bits ``[10i + 9 : 10i]`` and bits [63:60] zero.
The writer emits word ``k`` once pixel ``3k + 5`` has arrived, and at the row's
end every word with ``3k <= w - 1`` that is still owed, with the positions past
``w - 1`` filled with pixel ``w - 1``. A row therefore has ``ceil(w / 3)``
words, 128 for ``w = 384``, and any four adjacent pixels of a row lie in one
word.

For a window whose first tap column is ``c0`` (stripe column, before clamping)
and with TAPS taps, the gather unit reads word ``k = min(max(c0, 0), w - TAPS)
/ 3`` and tap ``a`` takes position ``clamp(c0 + a, 0, w - 1) - 3k`` of that
word, which always lies in 0 to 5. The window's TAPS rows lie in TAPS different
banks, so a window needs at most one read from each of TAPS banks.

Row start and release
~~~~~~~~~~~~~~~~~~~~~

Output row ``y`` of a stripe reads rows ``y - 4`` to ``y + 5`` at the 3-pixel
limit with TAPS = 4 (``y - 3`` to ``y + 4`` with TAPS = 2). The cache control
applies two rules.

* Output row ``y`` starts once input row ``min(y + 6, R - 1)`` of the same
  stripe has arrived at the port, meaning its last pixel has been accepted.
* Once output row ``y`` has left the window, stripe rows up to ``y - 4`` are
  released. When the stripe's last output row has left the window, all its
  rows are released.

Input row ``n`` may be written only when row ``n - 12`` has been released. In a
steady stripe the cache therefore holds rows ``y - 4`` to ``y + 7``, and input
and output each advance one row at a time. Every word is in its bank within 11
cycles of the acceptance of its last pixel (six cycles of waiting in the write
buffer, the pixel and word registers, and the second word at a row's end). The
first output row that reads an input row starts at least ``w + 2`` cycles after
that row has arrived, and every stripe is at least 16 columns wide, so the rows
that an output row reads are complete in the cache when it starts.

A row's taps are mapped once input row ``y + 6`` has arrived or the stripe is
closed, because the clamp at ``R - 1`` is final only then. The window issues
the row's first pixel once row ``min(y + 6, R - 1)`` has arrived, and a row is
counted as released in the cycle in which its last pixel enters the window
address register.

Write buffer, held words and the stall
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM's read output holds the last word read until the next read, and a
write with the read enable low leaves it unchanged. The pin register behind each
bank loads every cycle. The gather unit tracks, for each bank, the address of
the word on its output. A window that needs that word does not read it again,
and the bank is free in that cycle. The tracked word becomes invalid when a
write reaches the same bank and address.

Words from the writer wait in a per-plane write buffer of four entries and go
to their bank in a cycle in which the window does not read that bank. A write
is forced when the buffer holds four words or its oldest word has waited six
cycles. A forced write stalls the window for one cycle. The stall decision is
one register, duplicated once per plane, computed one cycle ahead as the OR over
the three planes of each plane's forced write. All 18 bank enables and all
three window counters follow that decision in the same cycle, so the planes
advance in lockstep.

The protocol of slots, write buffer and held words was model-checked before the
RTL (see the section on models).

Pipeline
--------

Each register below is named by the clock edge that loads it, counted from the
edge that loads the window address register.

=====  =====================================================================
edge   register and the logic in front of it
=====  =====================================================================
0      window address register, which drives ADDR, MEN, REN and WEN
2      pin register, loaded from the SRAM output with no logic in front
3      tap register, after the row and position multiplexers and edge clamp
4, 5   horizontal products and sums, TAPS rows
6, 7   vertical products and sum
8      gain product
9      plane result register, after rounding and clamping
10     east output register
=====  =====================================================================

The SRAM samples the window address at its own clock edge, about 0.8 ns before
edge 1, and its data is captured at edge 2. Stages after the window never stall.
They carry a valid bit, and the east output register loads each pixel exactly
10 cycles after the window address register, against the limit of 12. Back pressure from ``m_axis_tready`` stops only the
window counters, through credits. The output FIFO has 16 entries and the window
starts a pixel only while it holds a credit. A credit returns when the FIFO
hands a pixel to the port. The round trip of a credit is 13 cycles, so 16
entries sustain one pixel per cycle.

The coordinate generator runs ahead of the window into a coordinate FIFO of 16
entries per plane and never sees the stall. It reads the grid SRAMs for the four
points of a cell at the start of each stripe row and two new points each time
``gx`` advances, so it needs 4 extra cycles per row and 2 per grid cell.

Configuration
-------------

Software writes the programmed set (FRAME_SIZE, STRIPE, CENTER, GRID_STEP,
GRID_RECIP and the three COEF registers) and then writes COMMIT. COMMIT copies
the programmed set into the committed set and sets STATUS.COMMIT_PENDING. At the
next accepted TUSER the committed set enters a two-entry configuration queue and
COMMIT_PENDING clears. Without a pending commit, a TUSER enters the previous
frame's entry again. The entry belongs to the frame that this TUSER starts.

The input stage, the writers and the cache control's arrival logic use the
entry from the TUSER on. The coordinate generator, the gather units, the output
stage and the cache control's row start, clamp and release logic take the same
entry at their own frame start, which comes later. A frame therefore never mixes
old and new values, and the last rows of frame ``N`` are clamped and released
with frame ``N``'s height while frame ``N + 1`` arrives with another height.

After a core reset the programmed set, the committed set and both queue entries
hold the reset values, so the first frame needs no COMMIT.

CTRL.HOLD lies outside the committed set and acts as soon as it is written.
While HOLD is 1 the input stage, once it waits for a TUSER, keeps
``s_axis_tready`` low, so the frame in progress finishes and the next one is
held. STATUS.IDLE is 1 while the input stage waits for a TUSER and the output
side has sent every pixel of the frames it received.

The grid SRAMs are not initialised. Before a frame, software writes every
point of every grid cell that the frame touches. The grid staging register is
one register shared by the three planes; a core reset clears it and an APB reset
keeps it.

A map is loaded under HOLD: set HOLD, wait for IDLE, write the grid points,
clear HOLD. A grid write without HOLD is carried out in a cycle in which the
coordinate generator does not read that plane's grid SRAM. The frame in
progress can then use old points for some pixels and new points for others.

Register access
---------------

The registers live in the core domain. The bridge (``ldc_apb_bridge``) takes
an access in its setup phase, holds its address, direction and write data and
raises a request. The core takes the access once its synchronizer has passed
the request, and raises its acknowledge when the access is done. For a read it
first loads the word into its held read data, which stays unchanged until the
next request. The bridge loads the held read data into its read data register
in the cycle in which the synchronized acknowledge meets a read request, and
raises PREADY one ``apb_pclk`` cycle later. ``apb_prdata`` and ``apb_pready``
therefore come from ``apb_pclk`` registers. Writes leave the read data
register unchanged. A new access is taken only after the bridge has seen the
acknowledge fall.

An access takes the request synchronizer (3 ``clk`` cycles), the core's part
(1 ``clk`` cycle for a register write, 2 for a register read, and longer for a
grid access, which waits for the coordinate generator), the acknowledge
synchronizer (3 ``apb_pclk`` cycles) and the read data register (1 ``apb_pclk``
cycle). At the nominal clocks, an access that finds the bridge idle lasts the
following number of ``apb_pclk`` cycles, from its setup phase to the cycle with
PREADY, both counted. Register reads back to back start every 9 cycles (8 at
some phases of the two clocks).

=============================================  ==============
access                                         cycles
=============================================  ==============
register write                                 6 or 7
register read                                  7
grid write                                     6 to 8
grid read, coordinate generator not reading    8 or 9
=============================================  ==============

Malformed input
---------------

Malformed input never hangs the block. Pixels dropped after a core reset, until
the first TUSER, do not set ERROR. The input stage knows the position of
every pixel from the entry of its frame and checks TUSER and TLAST against it.

===========================================  ===============================
input                                        outcome
===========================================  ===============================
pixel without TUSER while a frame is due     dropped, ERROR set
TUSER on a pixel that is not the first       stripe closed at the last
                                             complete row, the pixel starts
                                             a new frame, ERROR set
TLAST before the stripe's width              row padded with its last pixel
                                             to the width, stripe closed
                                             after it, ERROR set
no TLAST on the stripe's last column         row kept, stripe closed after
                                             it, pixels dropped until TUSER,
                                             ERROR set
===========================================  ===============================

A pixel dropped while the input stage waits for the TUSER of the next frame,
after a frame that ended normally, sets ERROR. The pixels dropped after a frame
broken by a TLAST error do not set it again. A pixel with TUSER always
starts a new frame, and its TLAST is checked as that of the new frame's first
pixel. A stripe closed by a TLAST error keeps the rows it has, and its frame
counts as broken even if that was its last row. A missing TLAST on the frame's
last pixel only sets ERROR.

The input stage starts a frame only once the output side has started every
earlier frame, so the two-entry configuration queue never overflows. A TUSER
pixel that comes earlier is held with ``s_axis_tready`` low. A TUSER that cuts a
frame is taken into the input stage's held register, and the next pixel waits
with ``s_axis_tready`` low until that frame can start. Frames that output
nothing (a stripe 0 closed with no complete row) could otherwise start faster
than the output side ends them.

A stripe closed after ``R`` rows is output with ``R`` rows, clamped at row ``R -
1``, and its rows are released at its end. The later stripes of a broken frame
are not output, and the input stage drops pixels until the next TUSER. A stripe
closed with no complete row is not output. ERROR (STATUS bit 1) is sticky until
software writes 1 to it.

Resets
------

``rst_n`` resets the core domain and ``apb_presetn`` the APB domain. Both are
active low and asserted asynchronously. Each is released into its own domain by
a synchronizer.

=======================  ====================================================
reset                    effect
=======================  ====================================================
``rst_n`` alone          registers to reset values, stream logic idle, line
                         cache contents lost, grid contents kept; an APB
                         access in flight ends with PSLVERR
``apb_presetn`` alone    the bridge only; the stream runs on with the
                         committed set, no output pixel changes; an access
                         in flight is abandoned
both                     both of the above
=======================  ====================================================

While ``rst_n`` is low, ``s_axis_tready`` and ``m_axis_tvalid`` are low and
``apb_pready`` answers every access with PSLVERR. After a core reset the input
stage drops pixels until the next TUSER. An APB reset alone does not touch the
input stage.

The registers that drive SRAM pins, and every register that feeds them, take a
reset that asserts on a ``clk`` edge (the output of a synchronizer without
reset), so no SRAM pin changes inside the macro's hold window when ``rst_n``
falls, and a grid word survives a core reset except for a write still waiting in
the bridge. The held address and data registers of the bridge, and the read
data held in the core, have no reset, so an APB reset cannot change them while
the core samples them. The bridge's read data register, which the core never
samples, is cleared by an APB reset. An access answered with PSLVERR returns
no defined read data, but ``apb_prdata`` is never unknown. It holds a word that
the core has read, or 0 after an APB reset.

After ``rst_n`` rises, an APB access can still end with PSLVERR for up to 4
cycles of ``clk`` plus 4 cycles of ``apb_pclk``, the time the bridge takes to
see the core leave reset.

Each reset must be held for at least 4 cycles of ``apb_pclk`` and 4 cycles of
``clk`` (105.8 ns with both clocks at their nominal periods). That covers the
three-stage synchronizers of both domains and the return of the handshake. In
scan shift (``scan_mode`` = 1) every internal reset is held inactive. The first
stage of each reset synchronizer takes its port directly, so ``rst_n`` and
``apb_presetn`` must be held high during scan shift.

Clocking
--------

``clk`` (155 MHz) clocks the stream and the registers. ``apb_pclk`` (50 MHz,
asynchronous) clocks only the bridge. The only data that crosses between them
is the bridge's held address and data, qualified by a synchronized request, and
the core's held read data, which the bridge's read data register loads only
with the synchronized acknowledge. Every APB output leaves ``apb_pclk``
registers, so its port budget is timed against ``apb_pclk``. Every SRAM
clock pin is clocked about 0.8 ns ahead of the registers that drive and capture
it, so the read path gains 0.8 ns and the paths into the macros give it up from
their larger margin.

Models
------

``make model`` runs two Murphi models with rumur: one of the slot messages and
one of the gather pipeline cycle by cycle. Their sizes, what they check and what
they leave out are given in ``model/murphi``.

Size
----

The planned size is 106,000 cells (without buffers and tie cells) at TAPS = 4,
from the first synthesis. TAPS = 3 gives about 92,000 and TAPS = 2 about
70,000. Of the 1.70 mm2 of logic, the coordinate generator takes 0.63 mm2 and
the three filters 0.50 mm2.

Units and their boundaries
--------------------------

Every unit is one module in ``rtl/``. The shared types are in ``ldc_pkg``.
Inside the block, ``rst_n`` of a module is the core reset after
``ldc_reset_sync`` (asserted asynchronously, released on a ``clk`` edge) and
``rst_edge_n`` is the clock-edge reset (asserted and released on a ``clk``
edge) that the SRAM pin registers and their sources take.

====================  =======================================================
module                contents
====================  =======================================================
``colyton_ldc``       top: instances and wiring only, scan outputs tied low
``ldc_pkg``           ``cfg_t`` (the programmed set), ``coord_t``
``ldc_apb_bridge``    APB domain: held address and data, request and
                      acknowledge, read data register, PSLVERR on a core in
                      reset
``ldc_regs``          registers, COMMIT, configuration queue, grid access
                      request to the coordinate generator, STATUS
``ldc_axis_in``       AXI4-Stream slave, position and marker checks, padding,
                      drop until TUSER, HOLD
``ldc_writer``        one per plane, six-pixel words at a three-pixel stride
``ldc_cache_ctrl``    arrival and release counts, row start rule, output
                      frame and stripe sequencing, the stall register
``ldc_gather``        one per plane, window counters, window addresses, write
                      buffer, held-word tracking, bank pins
``ldc_tap_select``    one per plane, pin registers, multiplexers, edge clamp
``ldc_filter``        one per plane, separable filter, gain, round and clamp
``ldc_coord``         position counters, radial term, grid reads and
                      interpolation, clamp, the three coordinate FIFOs
``ldc_axis_out``      east output register, 16-entry FIFO, credits, master
``ldc_sram_256x64``   line-cache macro with its ties
``ldc_sram_256x48``   grid macro with its ties
``ldc_clock_gate``    ``sg13g2_slgcp_1``, scan enable on its test input
``ldc_sync``          three-stage synchronizer
``ldc_reset_sync``    both core resets, held inactive by ``scan_mode``
====================  =======================================================

``cfg_t`` has these fields, in this order from the most significant:
``frame_width[10:0]``, ``frame_height[10:0]``, ``stripe_width[8:0]``,
``stripe_overlap[3:0]``, ``center_x[10:0]``, ``center_y[10:0]``,
``grid_step_x[7:0]``, ``grid_step_y[7:0]``, ``grid_recip_x[15:0]``,
``grid_recip_y[15:0]``, ``k1[2:0][15:0]`` and ``k2[2:0][15:0]`` (index =
plane). ``coord_t`` is one plane's coordinate: ``sx[15:0]`` (signed, ``SX -
64*cs``, the source column relative to the stripe in 1/64 pixel),
``sy[17:0]`` (signed, ``SY``) and ``gain[15:0]``.

The boundaries between the groups of units are these signals.

=========================  ======================================================
signal                     meaning
=========================  ======================================================
``in_frame_start``         axis_in to regs: a TUSER pixel was accepted; ``cfg_in``
                           is the new frame's entry from the next cycle
``cfg_in``, ``cfg_out``    regs: the entries of the input frame and of the output
                           frame
``out_frame_avail``        regs to cache_ctrl: the input side has started a frame
                           that the output side has not
``out_frame_start``        cache_ctrl to regs and coord: the output side starts
                           its next frame; ``cfg_out`` is that frame's entry from
                           the next cycle, when the coordinate generator starts
``out_frame_flush``        cache_ctrl to coord: the window has ended a broken
                           frame early; the coordinate FIFOs are emptied and the
                           generator waits for ``out_frame_start``
``coord_valid[p]``,        coord to gather: the head of plane ``p``'s coordinate
``coord_data[p]``,         FIFO, popped by ``coord_pop[p]``; the three FIFOs fill
``coord_pop[p]``           and empty together
``grid_req`` and the rest  regs to coord: one grid access (plane, address, write,
                           48-bit data), ``grid_ack`` when done with
                           ``grid_rdata`` held
``tap_*``                  tap_select to filter, loaded at edge 3: valid,
                           ``taps[4][4]`` of 10 bits (row, column), ``frac_x``,
                           ``frac_y`` (6 bits, the fraction ``f``, or ``g + 32``
                           with TAPS = 3), ``gain``, ``first`` (TUSER) and
                           ``last`` (TLAST)
``plane_*``                filter to axis_out, loaded at edge 9: valid,
                           ``pixel[9:0]``, ``first``, ``last``
``credit_return``          axis_out to the three gathers: one credit each cycle
                           in which the FIFO hands a pixel to the port
=========================  ======================================================

No stage after the window reads a configuration value: stripe columns, row
count and markers travel with the pixel.
