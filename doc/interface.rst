Interface of the image fusion engine
====================================

The image fusion engine (``fusion_engine``) receives two detector channels, A and B, at ``LANES`` pixels per
cycle, puts channel B on channel A's pixel grid, and sends A, the resampled B and a 4-bit class for every pixel
to the defect packer. Software configures it and reads its histograms and decision tables over AHB-Lite. This
document states what is seen at the ports and registers. It is the reference for the testbench and the reference
model. Sizes below are for ``LANES`` = 4, the planned value.

The raster conventions (vertical sync, horizontal sync and data enable, active high) follow the Video Control
Module (raster timing), section "Entity section", and the HDMI encoder framing reference, section "entity hdmi".

Ports
-----

All pixel-side inputs are sampled and all pixel-side outputs are driven on the rising edge of ``pix_clk``. AHB-Lite
signals are sampled and driven on the rising edge of ``fab_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Function
   * - ``pix_clk``
     - in
     - 1
     -
     - west
     - pixel clock, 128 MHz
   * - ``pix_rst_n``
     - in
     - 1
     - async
     - west
     - pixel-domain reset, active low
   * - ``a_vsync``, ``a_hsync``, ``a_de``
     - in
     - 1 each
     - ``pix_clk``
     - west
     - channel A frame, line and data-enable markers
   * - ``a_data``
     - in
     - 16 x LANES
     - ``pix_clk``
     - west
     - channel A pixels, lane i in bits [16i+15:16i]
   * - ``b_vsync``, ``b_hsync``, ``b_de``
     - in
     - 1 each
     - ``pix_clk``
     - west
     - channel B markers
   * - ``b_data``
     - in
     - 16 x LANES
     - ``pix_clk``
     - west
     - channel B samples, lane i in bits [16i+15:16i]
   * - ``out_vsync``, ``out_hsync``, ``out_de``
     - out
     - 1 each
     - ``pix_clk``
     - east
     - output markers
   * - ``out_data``
     - out
     - 36 x LANES
     - ``pix_clk``
     - east
     - lane i in bits [36i+35:36i] = {class[3:0], b_resampled[15:0], a[15:0]}
   * - ``fab_clk``
     - in
     - 1
     -
     - north
     - fabric clock, 50 MHz, asynchronous to ``pix_clk``. Its frequency must be at most half of ``pix_clk``'s,
       which 50 MHz meets at 128 MHz and at 140 MHz (the 140 MHz speed grade).
   * - ``fab_rst_n``
     - in
     - 1
     - async
     - north
     - fabric-domain reset, active low
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``,
       ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - ``fab_clk``
     - north
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     -
     - ``fab_clk``
     - north
     - AHB-Lite slave outputs
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - 0 in functional mode; 1 forces every clock gate on and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - static
     - south
     - scan shift enable, 0 in functional mode
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 16
     - shift clock
     - south
     - scan chain inputs and outputs; ``scan_out`` is 0 while ``scan_en`` is 0

Pixel lanes are numbered from the left: lane 0 carries the leftmost pixel of each group of ``LANES`` pixels. A
*group* is one cycle's worth of pixels on a channel. Pixel values are 16-bit unsigned.

Line periods and frames
-----------------------

The two channels share the inspector's line trigger. A *line period* begins in the cycle in which ``a_hsync`` is
1 after a cycle in which it was 0, and lasts until the next such cycle. Periods are numbered by the A frame that
they belong to.

Channel A
~~~~~~~~~

- ``a_vsync`` changes only in the first cycle of a line period. A *frame* starts with the line period in which
  ``a_vsync`` rises.
- A *row* is a line period in which ``a_de`` is 1. ``a_de`` is 1 for exactly ``A_WIDTH`` consecutive cycles in a
  row and 0 in every other period. Row k (k = 0 to ``A_HEIGHT`` - 1) is the k-th row after the frame start.
- ``a_de`` rises at least 4 and at most 4,095 cycles after the start of its period, since the input stage counts
  the cycles of a period in 12 bits. It falls at least 40 cycles before the next period starts.
- The rows of a frame occupy consecutive line periods. After the last row at least two line periods without
  ``a_de`` follow before the next frame's row 0, and ``a_hsync`` keeps marking line periods through vertical
  blanking.
- A line period without ``a_de`` that follows a frame lasts at least that frame's ``a_de`` offset plus ``A_WIDTH``
  plus 40 cycles, as a row's period does, because the output replays the frame's last two rows in the first two
  such periods (see "Output").
- ``a_vsync`` is 0 in every row.

Channel B
~~~~~~~~~

- ``b_hsync`` rises in the same cycle as ``a_hsync``. ``b_vsync`` changes only in such cycles, and a B frame
  starts with the line period in which ``b_vsync`` rises.
- A B *line* is a line period in which ``b_de`` is 1. A line carries exactly ``B_WIDTH`` words, one per cycle in
  which ``b_de`` is 1. Word w holds samples ``LANES``·w to ``LANES``·w + ``LANES`` - 1 of the line.
- B delivers at most one line per line period, and may skip line periods.

B's position on A's grid
~~~~~~~~~~~~~~~~~~~~~~~~

The programmed steps ``STEP_X`` and ``STEP_Y`` are 1/r per axis in unsigned 1.16 format (0x08000 to 0x10000, for
ratios r from 2 down to 1). The offsets ``OFFSET_X`` and ``OFFSET_Y`` are unsigned 0.16 fractions of a B sample.
For A row k and A pixel x (x = ``LANES``·g + i for group g and lane i):

.. code-block:: text

   py(k) = OFFSET_Y + k * STEP_Y          ny(k) = py(k) >> 16     phase_y(k) = (py(k) >> 11) & 31
   px(x) = OFFSET_X + x * STEP_X          nx(x) = px(x) >> 16     phase_x(x) = (px(x) >> 11) & 31

All arithmetic is on unbounded integers. Each axis uses the four taps n - 1, n, n + 1 and n + 2.

The lead of channel B
~~~~~~~~~~~~~~~~~~~~~

Row k is output in the line period of A row k + 2, its *output period* (see "Output"). The resampler holds the
four newest B lines. In an output period in which B delivers line m, the window is lines m - 3 to m, line m being
read as it arrives. The window is exact only if B delivers its lines with the following lead, which the front end
must compute with the same integer arithmetic:

- Line m, for m >= 3, is delivered in the output period of row k(m), the smallest k for which ny(k) + 2 >= m.
  Since ``STEP_Y`` <= 1.0, at most one line falls into each period. At r = 1 this is the period of A row m, and at
  r = 2 it is two periods ahead of the A row that the line images (a lead of 2r - 2 line periods).
- Lines 0, 1 and 2 are delivered in distinct line periods, the last of them no later than the output period of
  row 0. They may arrive while the previous frame's last rows are still being output, provided that no line they
  replace is still needed by such a row, because each held line carries its frame and a row uses only lines of
  its own frame. For example, at r = 2 with two periods of vertical blanking, line 0 at the full lead of two
  periods comes in the output period of the previous frame's second-to-last row. That is allowed when the
  previous frame's last two rows need only its last three lines.

Lines that no row of the frame uses may be left out, or may come after the output period of the frame's last row
and before the next B frame starts.

Within its line period, word w of a B line must arrive no earlier than cycle o + floor(w·65536 / ``STEP_X``) and
no later than cycle o + floor(w·65536 / ``STEP_X``) + 4. Here o is the cycle in which ``a_de`` rises in the same
period. In a period without an A row, o is the period start plus the ``a_de`` offset of the rows of the line's
own frame (all rows of a frame must use the same offset). This holds also where the period belongs to the next
frame, as for a frame's last line in the period in which the next frame's ``a_vsync`` rises, because the next
frame's offset is not known before its row 0 arrives. B lines that break this timing give undefined resampled
values in the rows that use them, and a line that begins too late may set ``WINDOW_MISS``. Nothing else is
affected.

Frames on B are matched to frames on A by position: a B frame whose ``b_vsync`` rises while A has no frame in
progress (before the line period of the next A frame's row 0, or after the last row of the previous one has
arrived) belongs to the next A frame; one that rises after A's frame start, up to and including the line period of
A's row 0, belongs to that frame.

Resampling
----------

Vertical filter
~~~~~~~~~~~~~~~

For output row k, each vertical tap line t = ny(k) - 1 + j (j = 0 to 3) is first clamped to 0 to
``B_HEIGHT`` - 1; this is the frame edge and is normal. The tap is then taken from the window: the lines of the
row's own B frame that are held or being delivered in the output period. If the clamped line is not in the window,
the nearest line of the window is used and the status bit ``WINDOW_MISS`` is set. If the window holds no line of
the row's frame, the resampled value of every pixel of the row is 0 and ``WINDOW_MISS`` is set. The vertical
sample at B sample position s is

.. code-block:: text

   v(s) = clamp16((sum over j of VCOEF[phase_y(k)][j] * B[line of tap j][s] + 512) >>> 10)

where ``>>>`` is an arithmetic shift (rounding half up), and clamp16 limits the result to 0 to 65535.

Horizontal filter
~~~~~~~~~~~~~~~~~

Each horizontal tap sample u = nx(x) - 1 + j is clamped to 0 to ``LANES``·``B_WIDTH`` - 1, and

.. code-block:: text

   b_resampled(x) = clamp16((sum over j of HCOEF[phase_x(x)][j] * v(u_j) + 512) >>> 10)

Coefficients are 12-bit signed, with 1.0 = 1024.

Binning and classes
-------------------

Each pixel's A value and resampled B value are each put into one of 32 bins, two bins per octave. A value
below 2 falls in bin 0. Otherwise, with p the position of the leading one (1 to 15) and q the next lower bit, the
bin is 2p + q. The joint bin is the 10-bit value {bin_a, bin_b}. Each lane has its own histogram and decision
table:

- Histogram word ``joint[9:1]`` holds the counts of two joint bins: bits [15:0] for ``joint[0]`` = 0 and bits
  [31:16] for ``joint[0]`` = 1.
- Decision table word ``joint[9:2]`` holds four 4-bit classes: bits [4j+3:4j] for ``joint[1:0]`` = j.

The class of an output pixel is the entry of its lane's table at the pixel's joint bin. While counting is enabled
for the frame, every output pixel of the frame adds 1 to its lane's count at its joint bin, wrapping from 0xFFFF
to 0 (the respin saturates instead, see "Respin revision"). Counts of every pixel are exact, whatever the order of
hits, including back-to-back hits on one bin or on the two bins of one word.

The table builder
~~~~~~~~~~~~~~~~~

A build sums, for each joint bin, the counts of all lanes (an 18-bit sum), sets the class of the bin to the number
of the 15 floors ``FLOOR[0]`` to ``FLOOR[14]`` that the sum reaches or exceeds (0 to 15), and writes the same
table into every lane. With ``CLEAR`` set, every histogram count is 0 after the build. A build takes 530 cycles of
``pix_clk`` or less.

Output
------

``out_hsync`` is ``a_hsync`` delayed by exactly 32 cycles. The output period p starts 32 cycles after A's line
period p.

- ``out_vsync`` is 1 during output period p exactly when ``a_vsync`` was 1 in the first cycle of A's period
  p - 2.
- Output period p carries row k when A's period p - 2 was row k. ``out_de`` then rises at the same offset from the
  start of the output period as ``a_de`` did in row k, and stays 1 for ``A_WIDTH`` cycles. Output group g of the row
  carries A's group g of row k unchanged, with the resampled B and the class of each pixel.
- ``out_data`` is 0 in every cycle in which ``out_de`` is 0.

So the output raster is A's raster delayed by two line periods and 32 cycles, and the last two rows of each
frame leave during A's vertical blanking. The throughput is one pixel per lane per cycle of ``a_de``.

Frames and requests
-------------------

The *output frame* of an A frame is in progress from 3 cycles after the cycle in which A's row 0 arrives until 8
cycles after ``out_de`` falls at the end of its last row. A histogram update loop is *empty* when no count update
is in flight in any lane.

- Every write to ``CONTROL`` makes a request, also one that leaves ``ACCUMULATE`` as it was. A request takes
  effect in the first cycle in which no output frame is in progress and every update loop is empty.
  ``STATUS.PENDING`` is 1 from the write until then. Counting is enabled for an output frame when
  ``STATUS.ACCUMULATING`` is 1 at the frame's start. So every frame is either counted whole or not at all.
- Writing 1 to ``CONTROL.BUILD`` requests a build, with ``CONTROL.CLEAR`` as written in the same write. The build
  starts under the same condition as an ``ACCUMULATE`` change, and ``STATUS.PENDING`` is 1 until it starts.
  ``STATUS.BUILD_BUSY`` is 1 from the start until the last table and histogram write.
- An ``ACCUMULATE`` change and a build requested together take effect in the same cycle; the build uses the counts
  as they are.
- A frame whose output frame starts while a build is pending or busy is passed with class 0 in every pixel, is
  not counted, and sets the sticky bit ``STATUS.BUILD_OVERLAP``.
- A second build request while one is pending or busy is ignored.

Registers
---------

Registers are 32 bits wide at word addresses; bits not listed read 0 and ignore writes. All registers, the
coefficients and the floors are in the pixel clock domain and return to their reset values on a pixel-domain reset.
``W1C`` bits are cleared by writing 1.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x46450401
     - [31:16] 0x4645, [15:8] LANES, [7:0] revision 0x01
   * - 0x0004
     - ``CONTROL``
     - RW
     - 0
     - [0] ``ACCUMULATE`` (the requested value); [1] ``BUILD``, write 1 to request, reads 1 while a build is
       pending or busy; [2] ``CLEAR``, read back as last written
   * - 0x0008
     - ``STATUS``
     - RO, W1C
     - 0
     - [0] ``ACCUMULATING``; [1] ``PENDING``; [2] ``BUILD_BUSY``; [3] ``FRAME_ACTIVE`` (an output frame is in
       progress, shown from 4 cycles after the cycle in which A's row 0 arrives); [8] ``WINDOW_MISS`` (W1C);
       [9] ``BUILD_OVERLAP`` (W1C); [10] reserved for a saturation flag, reads 0 (``SATURATION`` in the respin)
   * - 0x0010
     - ``A_WIDTH``
     - RW
     - 512
     - [9:0] groups per A row, 1 to 512
   * - 0x0014
     - ``A_HEIGHT``
     - RW
     - 1024
     - [11:0] rows per A frame, 1 to 4095. Each frame takes its height at its row 0, so a write takes effect at
       the next frame's row 0.
   * - 0x0018
     - ``B_WIDTH``
     - RW
     - 512
     - [9:0] words per B line, 1 to 512
   * - 0x001C
     - ``B_HEIGHT``
     - RW
     - 1024
     - [11:0] lines per B frame, 1 to 4095
   * - 0x0020
     - ``STEP_X``
     - RW
     - 0x10000
     - [16:0] unsigned 1.16, 0x08000 to 0x10000
   * - 0x0024
     - ``STEP_Y``
     - RW
     - 0x10000
     - [16:0] unsigned 1.16, 0x08000 to 0x10000
   * - 0x0028
     - ``OFFSET_X``
     - RW
     - 0
     - [15:0] unsigned 0.16
   * - 0x002C
     - ``OFFSET_Y``
     - RW
     - 0
     - [15:0] unsigned 0.16
   * - 0x0040 + 4f
     - ``FLOOR[f]``, f = 0 to 14
     - RW
     - 0x3FFFF
     - [17:0]
   * - 0x0400 + 16p + 4j
     - ``VCOEF[p][j]``, phase p = 0 to 31, tap j = 0 to 3
     - RW
     - 1024 for j = 1, else 0
     - [11:0] signed; reads sign-extended to 32 bits
   * - 0x0600 + 16p + 4j
     - ``HCOEF[p][j]``
     - RW
     - 1024 for j = 1, else 0
     - as ``VCOEF``
   * - 0x2000 + 0x800i + 4w
     - ``HIST[i][w]``, lane i, word w = 0 to 511
     - RW, guarded
     - kept
     - [15:0] count of joint bin 2w, [31:16] count of joint bin 2w + 1
   * - 0x4000 + 0x400i + 4t
     - ``TABLE[i][t]``, lane i, word t = 0 to 255
     - RW, guarded
     - kept
     - [15:0] classes of joint bins 4t to 4t + 3

Values outside a field's stated range give undefined resampling results but no other effect. The geometry,
step, offset and coefficient registers are read by the pixel path as it runs: software changes them while no
output frame is in progress. A change during a frame gives undefined ``b_resampled`` and class values for that
frame, and no other effect. A ``FLOOR`` write during a build gives each bin either the old or the new floor.

Guarded memories
~~~~~~~~~~~~~~~~

- ``HIST`` is accessible while no build is pending or busy and either ``STATUS.ACCUMULATING`` is 0 or no output
  frame is in progress.
- ``TABLE`` is accessible while no build is pending or busy and no output frame is in progress.
- Otherwise the transfer gets an ERROR response and a write has no effect. An access that is accepted meets no
  pixel or builder access of the same memory.

AHB-Lite slave
--------------

- Only word transfers are supported. A transfer with ``ahb_hsize`` other than 2, an address with bits [1:0] other
  than 0, or an unmapped address gets an ERROR response, and a write has no effect. Writes to read-only registers
  are ignored with an OKAY response.
- ``ahb_hburst`` and ``ahb_hprot`` are ignored; every beat of a burst is a transfer of its own. IDLE and BUSY
  transfers get a zero-wait OKAY response.
- Every NONSEQ or SEQ transfer inserts wait states while it crosses into the pixel domain and back. The number of
  wait states varies with the clock phase.
- An ERROR response takes two cycles: ``ahb_hreadyout`` 0 with ``ahb_hresp`` 1, then both 1.
- Transfers are executed in order, one at a time. A transfer and the pixel path meet only as stated for the
  guarded memories and the configuration registers.

Resets
------

Either reset may be asserted asynchronously, at any time and for any length of time. The fabric domain leaves
reset two ``fab_clk`` edges after ``fab_rst_n`` rises. The pixel domain leaves reset two ``pix_clk`` edges after a
release permit from the fabric side rises, and the permit rises two, at most three, ``fab_clk`` edges after
``pix_rst_n`` rises, whatever the state of ``fab_rst_n``. ``fab_clk`` must therefore be running for the pixel
domain to leave reset. Both reset synchronizers are bypassed while ``test_mode`` is 1.

Pixel-domain reset (``pix_rst_n`` alone)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The pixel pipeline, every register, coefficient and floor return to their reset values. Histogram and table
  contents are kept, including while a write is in flight: a count or class is either written completely or not
  at all, and no other word changes.
- The channel inputs are ignored until the first A frame start after release, and B lines are taken from the
  first B frame start after release. A rise of ``a_vsync`` or ``b_vsync`` is recognised as a frame start where
  that signal has been 0 in a cycle at least 3 ``fab_clk`` cycles plus 4 ``pix_clk`` cycles after ``pix_rst_n``
  rises. Whether an earlier rise is recognised is free.
- ``out_vsync``, ``out_hsync``, ``out_de`` and ``out_data`` are 0 from the assertion until output period p + 2,
  where A's line period p holds the first frame start after release.
- From at most 3 ``fab_clk`` cycles after ``pix_rst_n`` falls until at most 6 ``fab_clk`` cycles after it rises,
  the pixel domain counts as in reset for AHB. A transfer answered before that time may get an OKAY response. A
  transfer waiting when that time begins, and every transfer during it, gets an ERROR response, and a write has no
  effect. The exception is a ``HIST`` or ``TABLE`` write waiting at the assertion, which may have been written. A
  transfer that gets OKAY was executed completely.

Fabric-domain reset (``fab_rst_n`` alone)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- While the fabric domain is in reset (from the assertion until two ``fab_clk`` cycles after release),
  ``ahb_hreadyout`` is 0 and ``ahb_hresp`` is 1. In the next cycle both are 1, which ends any waiting transfer
  with an ERROR response. The slave is then idle and accepts a transfer in that same cycle.
- A transfer in flight is dropped. A write that had already crossed into the pixel domain is executed completely
  or not at all.
- The pixel path keeps running with its configuration.

Test
----

``test_mode`` = 1 forces every clock gate on and bypasses both reset synchronizers. Scan chains are inserted in
the layout: 15 chains on ``pix_clk`` and 1 on ``fab_clk``, fed by ``scan_in`` and ending at ``scan_out`` gated by
``scan_en``. In functional mode ``test_mode`` and ``scan_en`` are 0.

Respin revision
---------------

The next stepping of the block, the respin, is a metal-only change of the base revision. It differs from the base
in the two points below and is the same in every other respect, at the ports and in the registers.

Histogram counts saturate at 0xFFFF. A counted pixel whose count is below 0xFFFF adds 1 to it, as in the base. A
counted pixel whose count is already 0xFFFF leaves it at 0xFFFF and sets ``STATUS.SATURATION``. The pixel that
brings a count to 0xFFFF does not set the bit. This holds for every order of hits, including back-to-back hits on
one bin or on the two bins of one word, and for a count that a ``HIST`` write has set. A pixel of a frame that is
not counted never sets the bit.

``STATUS.SATURATION`` (bit 10) is a sticky bit, set by a saturated count in any lane. It is cleared by writing 1
to bit 10 and by a pixel-domain reset, like the other sticky bits. A fabric-domain reset alone leaves it as it is.
When a write of 1 to bit 10 and a saturated count meet in the same ``pix_clk`` cycle, the bit stays set.

.. list-table::
   :header-rows: 1

   * - Register
     - Field
     - Base
     - Respin
   * - ``STATUS``
     - [10]
     - reserved, reads 0, writes ignored
     - ``SATURATION``, W1C, reset 0
   * - ``HIST[i][w]``
     - [15:0], [31:16]
     - counts wrap from 0xFFFF to 0
     - counts stay at 0xFFFF
   * - ``ID``
     - [31:0]
     - 0x46450401
     - 0x46450401, unchanged

The ``ID`` register reads the same in both revisions. The respin is built from spare cells, within 30 gates for
each of its two changes, and there is no spare budget for a new revision field. Software cannot tell the
revisions apart from ``ID``.

Figures that verification uses
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Output delay after A (``out_hsync`` against ``a_hsync``)
     - 32 cycles plus two line periods for the data
   * - Latest B word against its slot
     - 4 cycles
   * - Least horizontal blanking on A
     - 40 cycles after ``a_de`` falls
   * - Least vertical blanking on A
     - 2 line periods
   * - Build time
     - 530 cycles or less
   * - Output frame start after the cycle in which A's row 0 arrives
     - 3 cycles (4 cycles to ``STATUS.FRAME_ACTIVE``)
   * - Output frame end after the last ``out_de``
     - 8 cycles
