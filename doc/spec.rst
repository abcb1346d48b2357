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
buffer, the pixel and word registers, and the second word at a row's end). In
an open stripe the first output row that reads an input row starts at least
``w + 2`` cycles after that row has arrived, and every stripe is at least 16
columns wide, so the rows that an output row reads are complete in the cache
when it starts. At a stripe's end the output rows that read its last row start
as soon as the stripe is closed, so they can read that row's last words while
these are still on their way to the banks. The gather model covers this case
(section Models).

A row's taps are mapped once input row ``y + 6`` has arrived or the stripe is
closed, because the clamp at ``R - 1`` is final only then. The window issues
the row's first pixel once row ``min(y + 6, R - 1)`` has arrived, and a row is
counted as released in the cycle in which its last pixel enters the window
address register. When the window waits for it, the first pixel of output row
``y`` is transferred on ``m_axis`` at the 14th ``clk`` edge after the edge that
accepted the last pixel of row ``min(y + 6, R - 1)`` (with TAPS = 4, 3 and 2,
and ``m_axis_tready`` high); after a stripe closed by malformed input it may
come later.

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
``gx`` advances, so it needs 4 extra cycles per row and 2 per grid cell. It
makes at most one coordinate a cycle, like the window, so its FIFO cannot make
up these cycles: a steady stripe row of ``w`` pixels takes ``w + 4 + 2a``
cycles, where ``a`` is the number of grid-cell advances in the row. The
requirement of one pixel per cycle without bank conflicts is therefore not met:
a row of 384 pixels that crosses three cell boundaries (grid step 120) takes 394
cycles, 0.9746 pixel per cycle, and the last stripe of a 1920-column frame, 40
pixels in the last grid cell, takes 44, 0.909.

Forced writes stalled the window in no cycle of any bench run, among them the
map at the displacement limit of run ``workload`` and the zigzag and shear maps
of run ``counterexamples`` (``scripts/count_stalls.sh``, TAPS = 4). That no map
within the limit ever forces a write is not proved. Where none is forced, a
map's rate follows from the rows above and the setup of each stripe. The sustained figure of 0.8463 is that of run ``workload``: three
frames of 200 x 48 in stripes 64 wide overlapping by 8 (the last 32 wide), grid
steps 20 and 4, counted from the first output beat to the last; its rows take
74 cycles in the stripes of 64 (three cell advances) and 38 in the stripe of 32
(one).

A grid register access (a read of either word of a grid point, or a write to
its +4 word) takes the grid SRAM port for exactly one cycle. The three grid
SRAMs share one address, so the coordinate generator reads none of them in that
cycle and makes a read that falls due then one cycle later. Each grid access
therefore delays the coordinate generator, and with it the output stream, by at
most one cycle. A frame during which N grid accesses are made ends at most N
cycles later than the same frame without them. A write to the +0 word only
loads the staging register and takes no cycle of the grid SRAMs.

Configuration
-------------

Software writes the programmed set (FRAME_SIZE, STRIPE, CENTER, GRID_STEP,
GRID_RECIP and the three COEF registers) and then writes COMMIT. COMMIT copies
the programmed set into the committed set and sets STATUS.COMMIT_PENDING. When
the frame of the next accepted TUSER starts (at the TUSER's acceptance, or, for
a TUSER held after a cut, when that frame starts), the committed set enters a
two-entry configuration queue and COMMIT_PENDING clears. Without a pending
commit, the frame's start enters the previous frame's entry again. The entry
belongs to the frame that starts. A COMMIT that the core carries out at or
before the ``clk`` edge at which a frame starts (the edge that accepts its
TUSER, unless the TUSER is held after a cut) counts for that frame; one carried
out later counts for the next.

The input stage, the writers and the cache control's arrival logic use the
entry from the TUSER on. The coordinate generator, the gather units, the output
stage and the cache control's row start, clamp and release logic take the same
entry at their own frame start, which comes later. A frame therefore never mixes
old and new values, and the last rows of frame ``N`` are clamped and released
with frame ``N``'s height while frame ``N + 1`` arrives with another height.

After a core reset the programmed set, the committed set and both queue entries
hold the reset values, so the first frame needs no COMMIT.

CTRL.HOLD lies outside the committed set and acts as soon as it is written.
While HOLD is 1 the input stage, once it waits for a TUSER (after a core reset,
after a frame, and while it drops pixels after a broken frame), keeps
``s_axis_tready`` low, so the frame in progress finishes and the next one is
held. A TUSER that cuts a frame starts its frame also while HOLD is 1.
STATUS.IDLE is 1 while the input stage waits for a TUSER and the output side
has sent every pixel of the frames it received.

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
an access in the first ``apb_pclk`` cycle with PSEL high in which it is out of
reset, does not see the core in reset, and has both its request and its
synchronized acknowledge low. With the bridge idle this is the setup phase.
Otherwise it is a later cycle of the access phase, and because PSEL stays high
until PREADY no access is missed. The bridge holds the address, direction and
write data and raises its request at the end of that cycle. The core takes the
access once its synchronizer has passed the request and raises its acknowledge
when the access is done. For a read it loads the word into its held read data
at the same ``clk`` edge, and the word stays unchanged until the core takes its
next read.

In the cycle in which the synchronized acknowledge meets the request, the
bridge lowers its request, loads the held read data into its read data register
(reads only) and sets its PREADY register. PREADY is therefore high in the next
cycle, together with the new ``apb_prdata``, for reads and writes alike. The
core lowers its acknowledge once its synchronizer has passed the fallen request.
``apb_prdata`` holds the word of the last read loaded, or 0 after an APB reset,
and is defined once ``apb_presetn`` has been applied. A grid read of a word
that was never written returns whatever the SRAM holds, which is unknown in
simulation.

Each acknowledge belongs to the request that is high. The bridge raises no
request while it sees the core in reset or its synchronized acknowledge high,
and it leaves an APB reset with that acknowledge high, so its first access
waits until the core's acknowledge has been seen low. The core raises its
acknowledge only if the request is still high when the access is done, and
lowers it at the edge after the synchronized request falls. A grid access
whose request falls before the coordinate generator answers is finished at the
SRAM without an acknowledge. The longest return is a grid access taken just as
the request falls: 3 ``clk`` cycles for the synchronizer and 5 for the grid
access, after which the core is idle with its acknowledge low, 8 cycles
(51.6 ns) after the request fell.

The core's part, from the synchronized request to the acknowledge, takes 1
``clk`` cycle for a register write and 2 for a register read. A grid write of a
+0 word goes only to the staging register and counts as a register write. A
grid access to the SRAM takes 6 cycles for a write and 7 for a read. It never
waits for the coordinate generator. The register access drives the grid SRAM
pins from the first edge after its request reaches the coordinate generator,
and a read of the generator due at that edge waits one cycle. The
acknowledge therefore rises ``d`` after the request, with ``d`` between ``2 +
k`` and ``3 + k`` ``clk`` cycles for a core part of ``k`` cycles (the
synchronizer samples on the first ``clk`` edge after the request). The
bridge samples it on the first ``apb_pclk`` edge after that, sees it two edges
later and sets PREADY at the next edge, so an access that finds the bridge idle
lasts ``5 + ceil(d / 20 ns)`` cycles of ``apb_pclk``, from its setup phase to
the cycle with PREADY, both counted. At the nominal clocks this gives the
following. The last column is what the bench runs print for accesses set up at
least 8 cycles after the previous access ended.

=================  ==============  ================  ===========
access             core part,      ``apb_pclk``      printed
                   ``clk`` cycles  cycles
=================  ==============  ================  ===========
register write     1               6 or 7            6 to 7
grid write, +0     1               6 or 7            6
register read      2               7                 7
grid write, +4     6               8
grid read          7               8 or 9            8 to 9
=================  ==============  ================  ===========

A write that takes 1 ``clk`` cycle in the core lasts 6 cycles only when the
first ``clk`` edge after the request comes within 0.65 ns of it (20 ns less 3
``clk`` cycles), and a grid read lasts 8 when that edge comes within 1.94 ns.
Runs ``frames`` and ``counterexamples`` print register writes of 6 to 7
cycles, ``mapload`` grid writes of 6, ``crossing`` and four other runs
register reads of 7, and ``crossing`` grid reads of 8 to 9. No run finds the
bridge idle before a +4 write, because the +0 write goes just before it.

The request falls at the edge that sets PREADY. The core's acknowledge falls 3
to 4 ``clk`` cycles (19.4 to 25.8 ns) later, the bridge sees it low 3 or 4
edges after the request fell, and takes the next access in the following
cycle. A register read takes its request 1 edge after the setup phase and drops
it 5 edges later, so register reads back to back give PREADY every 10 cycles,
or every 9 when the acknowledge falls within 20 ns (the first ``clk`` edge after
the request falls comes within 0.65 ns of it). Bench run ``crossing`` prints
PREADY every 9 to 10 cycles for reads back to back, and the other runs with
such reads print 10.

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
last pixel only sets ERROR, and the pixels dropped after that frame do not set
it again.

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
a synchronizer, at the 4th edge of its clock after the port rises (three stages
and the copy stage of each unit).

=======================  ====================================================
reset                    effect
=======================  ====================================================
``rst_n`` alone          registers to reset values, stream logic idle, line
                         cache contents lost, grid contents kept; an APB
                         access in flight ends with PSLVERR, or OKAY if the
                         core acknowledged it before ``rst_n`` fell
``apb_presetn`` alone    the bridge only; the stream runs on with the
                         committed set, and the reset itself changes no
                         output pixel; an access in flight is abandoned
                         without PREADY
both                     both of the above
=======================  ====================================================

While ``rst_n`` is low, ``s_axis_tready`` and ``m_axis_tvalid`` are low. After
a core reset the input stage drops pixels until the next TUSER. An APB reset
alone does not touch the input stage.

The registers at the SRAM pins, and every register on the grid write path,
take a reset that asserts on a ``clk`` edge (the output of a synchronizer
without reset), so no SRAM pin changes inside the macro's hold window when
``rst_n`` falls, and a grid word survives a core reset. The line-cache writer's
pixel history and pending second word take the asynchronous core reset. They
reach the bank pins only through the word and write-buffer registers, which
take the clock-edge reset, so the bank pins still change only on clock edges,
and a core reset discards the line cache. The held address and data
registers of the bridge, and the read data held in the core, have no reset, so
an APB reset cannot change them while the core samples them. The bridge's read
data register, which the core never samples, is cleared by an APB reset.

The bridge sees the core in reset through a three-stage synchronizer. While it
does, ``apb_pready`` and ``apb_pslverr`` are both high, so every access ends
with PSLVERR in its first cycle of the access phase, and the bridge raises no
request. ``rst_n`` falls at the bridge's synchronizer at once, so the bridge
sees it at the 3rd ``apb_pclk`` edge after it falls (40 to 60 ns), and an
access in flight ends with PSLVERR in the cycle after that edge. An access
whose PREADY register is set at the 1st or 2nd edge ends OKAY, with its read
data. Its acknowledge was sampled before ``rst_n`` fell, so the core had
carried it out before its reset. When the PREADY register is set at the edge at
which the bridge sees the core reset, PSLVERR takes priority, and a read still
loads its word.

After ``rst_n`` rises, the core leaves reset at the 4th ``clk`` edge and the
bridge sees that at the 3rd ``apb_pclk`` edge after it, at most 4 ``clk`` plus
3 ``apb_pclk`` cycles (85.8 ns) after ``rst_n`` rises. PSLVERR is only seen
at the end of an access phase, so an access whose setup phase starts more
than 4 ``clk`` plus 1 ``apb_pclk`` cycles (45.8 ns) after ``rst_n`` rises ends
OKAY. The same holds when both resets are released, in either order, because
an APB reset clears the bridge's view of the core reset and the bridge takes
it again from the core. After ``apb_presetn`` alone no access ends with
PSLVERR. Bench run ``crossing`` checks the bound on reads set up in the first
``apb_pclk`` cycle after each of 16 core resets, and the latest of them
answered with PSLVERR was set up 19.7 ns after the release.

After ``apb_presetn`` rises the bridge leaves reset at the 4th ``apb_pclk``
edge. Its synchronized acknowledge starts high and its view of the core reset
starts clear, and each shows the core 3 edges later, so the first access is
taken in the cycle after the 7th ``apb_pclk`` edge. An access set up earlier
waits with PREADY low. The abandoned request falls with ``apb_presetn``, and
the core returns to idle with its acknowledge low within the 8 ``clk`` cycles
(51.6 ns) given in the section on register access, long before the bridge
samples it.

A write cut off by a reset is carried out whole or not at all. With
``apb_presetn`` the request falls at once. A write whose request was high at a
``clk`` edge has passed the first synchronizer stage and is carried out, and
this is certain when the request rose more than one ``clk`` cycle before
``apb_presetn`` fell. With ``rst_n`` the core's registers return to their reset
values anyway, so only a grid write to the SRAM (+4) matters. The core still
takes requests until the clock-edge reset acts at the 5th ``clk`` edge after
``rst_n`` falls, and a grid write reaches the SRAM only if the core took it by
the 3rd edge, because its SRAM pins are loaded at the next edge. A grid write
whose request rose more than one ``clk`` cycle before ``rst_n`` fell is in the
SRAM, although it is answered with PSLVERR. One whose request rose after
``rst_n`` fell is dropped, and one in between may go either way.

Each reset must be held for at least 4 cycles of ``apb_pclk`` and 4 cycles of
``clk`` (105.8 ns with both clocks at their nominal periods). That covers the
synchronizers of both domains and the return of the handshake (8 ``clk``
cycles). In scan shift (``scan_mode`` = 1) every internal reset is held
inactive. The first stage of each reset synchronizer takes its port directly,
so ``rst_n`` and ``apb_presetn`` must be held high during scan shift.

Clocking
--------

``clk`` (155 MHz) clocks the stream and the registers. ``apb_pclk`` (50 MHz,
asynchronous) clocks only the bridge. Both clocks may run at any frequency up
to the nominal one, in any phase relation; the cycle counts under Register
access hold at the nominal clocks. ``apb_pclk`` may stop while no access is in
progress. Every APB output leaves ``apb_pclk``
registers, so its port budget is timed against ``apb_pclk``. Every SRAM
clock pin is clocked about 0.8 ns ahead of the registers that drive and capture
it, so the read path gains 0.8 ns and the paths into the macros give it up from
their larger margin.

The following signals cross between the clocks. Each path is bounded by a
maximum delay without clock latency, and none has a hold check, because the
clocks are asynchronous. The bounds into ``apb_pclk`` end at register data
pins, so ``apb_prdata`` keeps its own output budget.

==========================  ================  ==============================  =========
signal                      direction         taken by                        bound
==========================  ================  ==============================  =========
request                     to ``clk``        three-stage synchronizer        6.45 ns
held address, direction     to ``clk``        the core, with the              6.45 ns
and write data                                synchronized request
acknowledge                 to ``apb_pclk``   three-stage synchronizer        20 ns
held read data              to ``apb_pclk``   the read data register, with    20 ns
                                              the synchronized acknowledge
core reset, as the bridge   to ``apb_pclk``   three-stage synchronizer        20 ns
sees it
==========================  ================  ==============================  =========

A bound of one period of the receiving clock is enough for the held values,
because each changes only at the edge that raises its qualifier. The held
address and data change with the request, the core samples the request at the
first ``clk`` edge after it and uses the held values 3 edges later, so they
settle at least 2 ``clk`` cycles before use. The held read data changes with
the acknowledge, which the bridge samples at the first ``apb_pclk`` edge after
it, and the read data register loads it 3 edges later, so it settles at least
2 ``apb_pclk`` cycles (40 ns) before the load. The ports ``rst_n`` and
``apb_presetn`` enter only through their own reset synchronizers and are
bounded to one period of their clock. In scan shift every crossing is bounded
to one shift period (40 ns).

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
edge) that the SRAM pin registers and the grid write path take (section
Resets).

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
``in_frame_start``         axis_in to regs: a frame starts, at the acceptance of
                           its TUSER pixel, or for a TUSER held after a cut when
                           that frame starts; ``cfg_in`` is the new frame's entry
                           from the next cycle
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

Floorplan
---------

The block is one flat level in a rectangle 1.6 times as wide as it is tall.
The SRAMs stand in rows across the core in the order of the data flow: the grid
row at the north edge, then the line caches of slices R, G and B, each slice a
pair of bank rows around a channel of logic. Pixels enter on the west edge and
leave on the east edge. The floorplan is drawn by ``flow/floorplan.tcl``,
``flow/macros.tcl`` and ``flow/regions.tcl`` from the settings in
``flow/config.mk``, and ``scripts/check_floorplan.py`` holds every placed
layout to it. The figures that each layout run measured are given under
Figures as built.

Outline
~~~~~~~

The outline is sized for the final cells. Clock trees, scan flops, hold
buffers, repair and the ECO grow the cell area by a factor of 1.31 from
synthesis (LDC_AREA_GROWTH, the growth of 1.291 and 1.302 measured on the final
cells of runs signoff-08 and rev2-signoff-01, rounded up). The final cells must
fill 58% of the free core, which is the core less the SRAMs and the hard
keep-outs around them. Fill and decap cells are not counted.

The synthesized netlist has 1.731 mm2 of cells (floorplan record of run
signoff-10). Grown by 1.31 they give 2.267 mm2, and at 58% these need a free
core of 3.909 mm2. The 21 SRAMs take 1.890 mm2 (18 banks of 784.48 x 118.78 um
and 3 grid SRAMs of 596.48 x 118.78 um) and their keep-outs 0.187 mm2 (run
signoff-10), so the core must hold 5.986 mm2. The keep-outs depend on the die,
so the script repeats this sum three times. The core lies 30.24 um inside the
die on every side, the first multiple of the row (3.78 um), site (0.48 um) and
Metal3 track (0.42 um) pitches above the 30 um margin, so every core edge lies
on all three grids. A die of 1.6:1 around a core of 5.986 mm2 is 3173.5 x
1983.4 um. Rounded up to whole rows and sites, the core is 509 rows by 6486
sites and the die 3173.76 x 1984.50 um, whose 6.298 mm2 lie within the die-area
limit of 6.3 mm2.

The second revision keeps the width and gives the south 6% of the base height
to the neighbour. 94% of 1984.50 um is 1865.43 um, and with the core rounded
down to whole rows the die is 1863.54 um high, 120.96 um (6.1%) less than the
base. The same 2.267 mm2 of final cells then fill 64.1% of its free core,
within the second revision's limit of 66%.

=========================  ===================  ===================
size                       base                 second revision
=========================  ===================  ===================
die, um                    3173.76 x 1984.50    3173.76 x 1863.54
die area, mm2              6.298                5.914
core, um                   3113.28 x 1924.02    3113.28 x 1803.06
standard-cell rows         509                  477
free core, mm2             3.913                3.536
planned utilization        57.9%                64.1%
=========================  ===================  ===================

The free core is that of the final layouts of runs signoff-13 and
rev2-signoff-04, as ``scripts/check_floorplan.py`` measures it.

SRAM rows and channels
~~~~~~~~~~~~~~~~~~~~~~

The SRAMs fill a field three banks wide (2353.44 um), whose east end lies 100
um inside the east edge of the core (LDC_EAST_COLUMN), from x = 689.76 to
3043.20 um. From north to south the core holds the grid row, the coordinate
channel, and for each of slices R, G and B an upper bank row, the slice's
channel and a lower bank row. The grid row closes the north edge of the core,
and the bank rows stand on the row grid, so every SRAM pin lies on the
manufacturing grid.

Each SRAM has its pins on one long edge, and each row is turned so that this
edge faces the logic that uses it. The grid row and the upper bank rows are
unflipped (R0), with their pins on the south edge. The lower bank rows are
mirrored about the x axis (MX), with their pins on the north edge. A slice's
banks 0 to 2 stand west to east in its upper row and banks 5 to 3 in its lower
row, abutted, and its tap selection and filter lie in the channel between them.
The backs of one slice's lower row and the next slice's upper row face each
other, and the back of slice R's upper row faces the coordinate channel. The
grid SRAMs of R, G and B abut from the west end of the field.

=========  ============  ===============  ==========================
row        SRAMs         orientation      pins face
=========  ============  ===============  ==========================
grid       grid R, G, B  R0               coordinate channel
R upper    R0, R1, R2    R0               R channel
R lower    R5, R4, R3    MX               R channel
G upper    G0, G1, G2    R0               G channel
G lower    G5, G4, G3    MX               G channel
B upper    B0, B1, B2    R0               B channel
B lower    B5, B4, B3    MX               B channel
=========  ============  ===============  ==========================

Every row has a hard keep-out of 10 um (LDC_MACRO_HALO) along its pin edge and
at both ends, and any gap between the backs of two rows is blocked. A soft
blockage 20 um wide (LDC_MOUTH_WIDTH) at the west and east ends of each slice
channel keeps the placer out of the entrance that every wire to the columns
passes.

The height that the rows leave is shared among the four channels in proportion
to the cell area that each channel held after routing in run route-02
(580,127, 302,294, 297,346 and 294,278 um2 for the coordinate, R, G and B
channels). The slice channels had grown by 27% from synthesis and the
coordinate channel by 14%, so weights from the synthesized netlist had left
the slice channels 72% full. In the base outline the core height of
1924.02 um, less the grid row (118.78 um), six bank rows (712.68 um), seven
halos (70 um) and one row of rounding at each of the seven rows (26.46 um),
leaves 996.10 um. The coordinate channel takes 580,127 / 1,474,045 of it plus
its halo, 402.0 um, and the R channel 20 um of halos plus 302,294 /
1,474,045 of it, 224.3 um.

The second revision takes its whole cut from the coordinate channel, so the
slice channels keep their base heights to within the rounding of the rows
(weight 397,445 in place of 580,127 for the coordinate channel). Shared out by
the base weights, the cut had taken 11% off the slice channels, whose
horizontal tracks on Metal3 and Metal5 were nearly full, and left 859 gcell
edges short (run rev2-route-01). The wiring of the coordinate channel is
sparse.

==========================  ===========  ================
channel, height in um       base         second revision
==========================  ===========  ================
coordinate                  402.0        279.3
R                           224.3        224.9
G                           220.9        221.5
B                           218.9        219.4
==========================  ===========  ================

Columns and regions
~~~~~~~~~~~~~~~~~~~

West of the field, a column 649.52 um wide runs the full height of the core,
from the west edge of the core to the west keep-out. East of the field, a
column of 90.32 um lies between the east keep-out and the east edge of the
core. Neither holds a macro. Before global placement every cell is assigned a
region, and each region is an exclusive placement region. Named registers are
assigned by their instance names, and the unnamed gates of the flat netlist
then take the majority region of their neighbours over nets of up to 24 pins.

==========  ===================================  ================================
region      area                                 contents
==========  ===================================  ================================
west        west column                          APB bridge, registers, reset
                                                 synchronizers, input stage,
                                                 writers, cache control, gather
                                                 units, the rest of the
                                                 coordinate generator
east        a band of the east column, 840 um    output stage
            high (LDC_EAST_BAND), centred on
            the output pins
coord       coordinate channel and the grid      the coordinate generator's
            row's free east end                  plane datapaths, grid access
                                                 and cell walk
r, g, b     the slice's channel                  the slice's tap selection and
                                                 filter
==========  ===================================  ================================

The east band holds the output stage's 42,300 um\ :sup:`2` of cells at about
56%. Over the whole column, as up to run signoff-12, they spread over
1,700 um at 24%: each entry of the output FIFO, whose 32 registers share one
clock gate, then had a clock branch 1,700 um long that clocked them up to
0.6 ns after the registers' mean, beyond what sign-off allows port registers
once extraction adds its share (port window 0.984 ns in run signoff-12). In the
tree-stage trial tr_band, with the band and the gate rule of the port pull
below, no output FIFO register was among the latest port registers.

The registers wired straight to an SRAM pin belong to that SRAM's channel.
They are placed in the rows just outside its pin edge, within 20 um
(LDC_PIN_REACH), as near their pins as the rows allow, and held there through
global placement, because the read data leaves the macro 5.2 ns after its
clock at the slow corner. The net from a read data pin to its register is
kept free of buffers. The regions only guide global placement. They are
removed before repair and legalization, which can use any free site.

Rows at macro edges
~~~~~~~~~~~~~~~~~~~

Standard-cell rows stop one row height (3.78 um) short of every macro's top
and bottom edge (``flow/tapcell.tcl``). Without the cut, the first row of the
coordinate channel above the back of slice R's upper bank row started 2.18 um
from the macros and was flipped, which put its N-well closer to the macros'
N-well than the 1.8 um of P-well that rule NW.b1 asks between wells of
different nets. Run signoff-10 counted 778 NW.b1 violations along that edge
(y = 1431.34 um). Trial tr_rows, the base flow with the cut, routed with no
violation of sign-off's DRC check on 1% fewer row sites, and runs signoff-13
and rev2-signoff-04 are DRC clean with it.

Pins
~~~~

Pins are placed by ``flow/pins.tcl`` from the base die and keep their distance
from the north edge in the second revision, so no signal pin moves when the
south strip is cut. The south edge has no pins, and no west or east pin lies in
the south 6% of the base die.

=====  ===============================================  =======  ========================
edge   ports                                            layer    placement
=====  ===============================================  =======  ========================
north  ``clk``, ``rst_n``, ``apb_pclk``,                Metal2   121 pins at a pitch of
       ``apb_presetn``, the APB port, ``scan_en``,               1.92 um from x = 50.40
       ``scan_mode``, ``scan_in[15:0]``,                         um, ``clk`` first at the
       ``scan_out[15:0]``                                        north-west
west   ``s_axis_*``                                     Metal3   36 pins at a pitch of
                                                                 1.68 um
east   ``m_axis_*``                                     Metal3   36 pins at the same
                                                                 heights as the west
south  none
=====  ===============================================  =======  ========================

The stream pins lie at the height of slice G's channel. In the base outline
(run signoff-10) they span y = 649.32 to 708.12 um, inside the channel's 625.79
to 846.72 um, and in the second revision they are 120.96 um lower, at the same
distance from the north edge.

Power grid
~~~~~~~~~~

The grid has no ring. Its TopMetal1 straps are the block's supply pins, and
TopMetal2 belongs to the chip (``flow/pdn.tcl``).

=========  ==========  ===========  ===================================
layer      direction   width, um    placement
=========  ==========  ===========  ===================================
Metal1     horizontal  0.44         rails along every row
Metal5     horizontal  2.0          VDD and VSS pair every 22.68 um,
                                    11.34 um apart, the first 5.67 um
                                    above the core edge
TopMetal1  vertical    5.0          VDD and VSS alternate every
                                    37.8 um (75.6 um between straps of
                                    one net), the first 18.9 um inside
                                    the core edge
=========  ==========  ===========  ===================================

Metal1 and Metal5 connect to TopMetal1 where they cross. The SRAMs' supply
pins run vertically on Metal4 and are joined to every Metal5 strap that
crosses them. The chip's TopMetal2 straps run east to west over the block, one
VDD and one VSS strap in every 151.2 um, twice the pitch of the TopMetal1
straps of one net, and each crossing with a TopMetal1 strap of its own net is a
feed point. ``scripts/power_sources.py`` writes these points from the routed
DEF into the sign-off configuration of each revision. The chip's first VDD
strap lies 37.8 um above the lower end of the block's VDD straps, and its
first VSS strap 113.4 um above the lower end of the VSS straps. Both outlines
have 41 TopMetal1 straps of each net. Static IR drop is held to 3% of the
supply per rail.

Clock tree as built
-------------------

``clk`` enters at the north-west pin. Its tree is built after placement by the
flow's clock tree step over every register and SRAM clock pin, with leaf
clusters of at most 8 sinks and a skew bound of 0.3 ns. The timing repair of
that step is skipped (SKIP_CTS_REPAIR_TIMING). The post-tree hook
(``flow/post_cts.tcl``) reads the constraints again with propagated clocks,
edits the tree in three steps and only then repairs timing, with 0.2 ns of
setup margin and 0.1 ns of hold margin.

#. Each SRAM clock pin leaves its leaf and moves to the first net on its own
   path from the root that arrives at least 0.95 ns before the registers' mean
   arrival, has the leaf's polarity and has at most 8 pins
   (``flow/sram_clock.tcl``). The 0.95 ns is the lead of 0.8 ns
   (LDC_SRAM_CLOCK_LEAD) and 0.15 ns for the pin's own ``sg13g2_buf_8``,
   placed 4 um outside the pin edge of the macro. The read data is the latest
   arrival in the design, and the early clock also gives the SRAM inputs the
   hold margin that their hold times of about 1 ns need.
#. The layout tool's tree balance step evens out the built tree with the same
   skew bound, judged by total slack (``tools/``). It was added because the
   tree builder balanced gated branches coarsely: in run signoff-05 a filter's
   launch register was clocked 0.94 ns after its capture register. It moves
   the registers' mean arrival, so it runs before the next step.
#. Registers reached from the pixel ports through logic alone, and the ends
   of the core clock's scan chains, whose clock arrives more than 0.15 ns
   (LDC_PORT_CLOCK_WINDOW) after the registers' mean, move up their own path
   to the first net of the same polarity that arrives no later than the mean,
   has at most 8 pins and is driven by a tree cell within 100 um
   (LDC_PORT_CLOCK_REACH) of the register (``flow/port_clock.tcl``). The net
   that a clock gate drives is never taken: in run signoff-12 registers hung
   there, up to 600 um from their gate, slowed the gate's whole branch and
   left 20 clock pins over the slew limit. A late register behind a clock gate
   moves its gate instead: the gate goes up its own path, by the same rules,
   by as much as its latest register lies beyond the window, unless that would
   put its earliest register more than the window before the mean. Sign-off
   limits these registers to 0.5 ns from the mean, and the port budgets of the
   interface count from the mean.

``apb_pclk`` has a tree of its own near the north pins.

The plan had a placed clock trunk down the west column with one tap per band,
and each channel's tree built from its tap. It was not built. The flow's clock
tree step builds the whole core clock tree from the north-west pin in one pass,
and the flow has no trunk step. No run record gives a reason for leaving it
out. The scripts show what stands in its place: the SRAM lead, the tree balance
and the port-register window are each set by a step on the tree built from the
pin, and sign-off's clock checks pass on it in runs signoff-13 and
rev2-signoff-04.

Nets of high fanout other than clocks get buffer trees by place after global
placement (``flow/fanout_tree.tcl``). Every net of more than 24 loads, or of
more than 8 where an input port drives it, is kept whole through the timed
global placement, then split into groups of at most 8 loads along the longer
axis of their spread, level by level, with ``sg13g2_buf_4`` next to the loads
and ``sg13g2_buf_8`` above. The buffers are kept through repair, which may
resize them. The resets, ``scan_en`` and wide selects are built this way.

Scan
----

Every flip-flop is a scan flip-flop. After the floorplan, each flop is replaced
by the kit's scan flop of the same function and drive, with ``scan_en`` on its
SCE pin (``flow/scan.tcl``). After global placement the flops are stitched by
location: each clock domain's flops are ordered along a Hilbert curve over the
die on a 10 um grid, the core clock's flops are cut into chains 0 to 14 of
equal length, and the APB clock's flops form chain 15. No chain mixes clocks,
so no chain needs a lock-up latch. A chain may not end on a synchronizer's
first stage. Where it would, that flop trades places with the last flop of the
chain that is none. Each ``scan_in`` reaches its chain through a buffer at its
pin, and the last flop of each chain drives its ``scan_out`` through a buffer
that replaces the RTL's tie. ``scan_en`` reaches every flop through a buffer
tree by place (Clock tree as built).

In shift, ``scan_mode`` and ``scan_en`` are high and both clocks run at
25 MHz, with port budgets of 25% of the period (``constraints/shift.sdc``).

Timing closure
--------------

Timing was closed in the layout, in steps that each keep a margin set in
``flow/config.mk``:

* The repairs after the tree and after global routing keep 0.2 ns of setup
  (SETUP_SLACK_MARGIN) and 0.1 ns of hold (HOLD_SLACK_MARGIN), and 20% of every
  slew and load limit (SLEW_MARGIN, CAP_MARGIN), because sign-off extracts the
  wires at about 12% over the flow's nominal values.
* After detailed routing, a routed-timing ECO repairs the design on extracted
  wires to 0.2 ns of setup (LDC_ECO_SETUP_MARGIN) and 0.05 ns of hold
  (LDC_ECO_HOLD_MARGIN), routes the changes and keeps only the rounds that
  gain.
* ``make pnr-eco`` then runs three ECO rounds on sign-off's own extraction. In
  each round sign-off's parasitics check extracts the routed layout, and the
  ECO repairs setup to a margin of 0.1 ns (LDC_ECO_SO_SETUP_MARGIN), slew and
  load with 40% in hand (LDC_ECO_SLEW_MARGIN, because sign-off reads the far
  end of a 2 mm tree net 30% slower than the ECO's timer), setup again and
  hold at every end under 0.03 ns (LDC_ECO_SO_HOLD_MARGIN). Unchanged cells keep their places and their wires,
  and every net that the ECO touched is routed again. Before the repair, each
  round brings the port registers back within 0.35 ns of the registers' mean
  clock arrival on sign-off's wires (LDC_ECO_PORT_WINDOW): a late register
  moves up its clock path to a net that arrives within the window, a late
  clock gate likewise with all its registers, and an early register, or its
  clock gate, gets up to three small buffers in front of its clock pin. The
  tree stage's estimate does not place them closely enough: on the base
  layout of commit b44b72e it read the port registers within -0.30/+0.29 ns
  of the mean, and sign-off's wires put them at -0.53/+0.55 ns. Then it sizes
  up or buffers the driver of every clock pin over 0.2 ns of slew at the slow
  corner (LDC_ECO_CLOCK_SLEW).

The ECO scripts stand in ``tools/`` and are run from the Makefile. Sign-off
judges the layout of the third round.

The LSOracle final report (sections Collaboration with OpenROAD, and Challenges
and Issues) gives one idea that this design could use: the logic cones of
paths that still fail after placement and routing go back through
delay-oriented resynthesis. The requirements leave that open for the filter.
It was not applied. The filter's multiplier paths were the worst after routing
(run route-01). In run signoff-05 the last of their misses came from clock
skew between gated branches, not from the depth of their logic, and with the
tree balance step the base layout went from -0.368 to -0.109 ns at sign-off's
extraction before any ECO (trial t20). The ECO rounds on sign-off's extraction
then met setup at the slow corner in both revisions by resizing and buffering
alone (Figures as built), so no path was left failing for resynthesis to
take.

Figures as built
----------------

Each table gives the figures of the latest whole run of one revision, at the
slow corner (1.08 V, 125 C) unless it names another. Clock figures were
measured on the run's final layout with sign-off's own extraction and the
functional constraints, with 5% OCV.

Run signoff-13, the base outline (commit b379ba6):

==========================================  ===================================
figure                                      value
==========================================  ===================================
final cells                                 2.253 mm2, 139,160 cells
growth from the synthesized cells           1.302
utilization of the free core                57.6%
region density after detailed placement     west 50.8%, east band 60.7%,
                                            coordinate 60.0%, R 58.9%,
                                            G 59.7%, B 59.7%
``clk`` tree                                3,707 buffers, 16,000 sinks, 20 to
                                            24 levels
``apb_pclk`` tree                           31 buffers, 89 sinks
tree balance step                           its one round undone, no change
port registers moved at the tree stage      5 registers, 7 clock gates
ECO port-register step                      4 registers moved, 38 delay
                                            buffers (rounds 1 and 2)
``clk`` insertion delay at the registers    mean 3.268 ns, 2.751 to 3.991 ns
``clk`` skew between registers              1.240 ns
SRAM clock lead on the registers' mean      mean 1.097 ns, 0.309 ns (bank B0)
                                            to 1.627 ns (bank G4)
``apb_pclk`` insertion delay, skew          0.592 ns, 0.009 ns
port-register window                        0.348 ns (limit 0.5 ns)
clock slew at the typical corner            122.8 ps (limit 150 ps)
trees of high fanout                        351 nets, 6,327 buffers
scan chains 0 to 14                         1,065 flops (four chains: 1,066)
scan chain 15                               89 flops
feed points, static IR drop                 1025, 0.081%
setup slack, functional                     +0.106 ns
hold slack, functional, fast corner         +0.050 ns
setup slack, shift                          +25.989 ns
ECO rounds, setup before and after          -0.128 to +0.100 ns (1,276 cells),
                                            +0.060 to +0.104 ns (102 cells),
                                            +0.085 to +0.107 ns (15 cells)
DRC violations                              0
==========================================  ===================================

The spread of the core registers' clock arrival is wider than in run
signoff-10 (0.806 ns), whose tree was built with the output stage over the
whole east column and no port-register step in the ECO; sign-off bounds only
the port registers, and setup and hold pass on the tree as built.

Run rev2-signoff-04, the second revision (commit b379ba6):

==========================================  ===================================
figure                                      value
==========================================  ===================================
final cells                                 2.255 mm2, 141,018 cells
growth from the synthesized cells           1.303
utilization of the free core                63.8%
region density after detailed placement     west 54.2%, east band 60.9%,
                                            coordinate 84.2%, R 58.8%,
                                            G 58.5%, B 59.7%
``clk`` tree                                4,253 buffers, 16,000 sinks, 22 to
                                            28 levels
``apb_pclk`` tree                           17 buffers, 89 sinks
tree balance step                           its one round undone, no change
port registers moved at the tree stage      0
ECO port-register step                      nothing to move or delay
``clk`` insertion delay at the registers    mean 3.073 ns, 2.862 to 3.411 ns
``clk`` skew between registers              0.549 ns
SRAM clock lead on the registers' mean      mean 0.837 ns, 0.615 ns (bank B0)
                                            to 0.940 ns (bank B2)
``apb_pclk`` insertion delay, skew          0.542 ns, 0.012 ns
port-register window                        0.195 ns (limit 0.5 ns)
clock slew at the typical corner            75.4 ps (limit 150 ps)
trees of high fanout                        351 nets, 6,327 buffers
scan chains 0 to 14                         1,065 flops (four chains: 1,066)
scan chain 15                               89 flops
feed points, static IR drop                 984, 0.055%
setup slack, functional                     +0.102 ns
hold slack, functional, fast corner         +0.056 ns
setup slack, shift                          +25.960 ns
ECO rounds, setup before and after          -0.256 to +0.081 ns (1,279 cells),
                                            -0.072 to +0.102 ns (59 cells),
                                            +0.102 to +0.102 ns (4 cells)
DRC violations                              0
==========================================  ===================================

Insertion delay and skew are the mean and the spread of the arrivals at the
15,979 core registers, each arrival the mean of its early and late value as
sign-off counts it. The SRAM lead is the registers' mean arrival less the
arrival at each SRAM clock pin. The spread at sign-off is wider than the bound
of 0.3 ns, which applies to the estimate of the tree builder before routing.
Region densities are cell area over the region's free area, as
``flow/regions.tcl`` reports them before the tree is built. The ECO rows give
sign-off's extraction of each round's input and the slack on the old wires
after the round.
