Integration notes
=================

The image fusion engine (``fusion_engine``) is delivered as one flat hardened block in IHP SG13G2, about
2,920 x 1,825 um at the estimated outline, which is fixed at RTL freeze. It takes detector channels A and B at
the west edge, sends A, resampled B and a class for every pixel to the defect packer at the east edge, and is
configured over AHB-Lite at the north edge. Ports, registers and their behaviour are specified in *Interface of
the image fusion engine*, and the floorplan, grid and budgets are derived in *Design plan of the image fusion
engine*. These notes give what the chip needs to connect and time the block.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 12 16 56

   * - Port
     - Edge
     - Frequency
     - Notes
   * - ``pix_clk``
     - west
     - 128 MHz
     - pixel clock, shared with both detector channels and the packer
   * - ``fab_clk``
     - north
     - 50 MHz
     - AHB-Lite clock, asynchronous to ``pix_clk``, with no phase or frequency relation required
   * - ``pix_rst_n``, ``fab_rst_n``
     - west, north
     - async
     - active low, asserted asynchronously, released through a synchronizer in the block

In shift mode both clocks run at 25 MHz. Each reset may be asserted alone at any time, and what each does is stated
in section "Resets" of the interface specification. A pixel reset keeps the histogram and table contents. While
``test_mode`` is 1 both reset synchronizers are bypassed, so the tester drives the resets directly.

Port budgets count from the mean arrival of the block's clock at its registers. The chip may use up to 3.1 ns of
the pixel period ahead of ``a_*`` and ``b_*``, and 3.5 ns after ``out_*``, and 9 ns each way on ``ahb_*``. The
block's timing assumes an sg13g2_buf_4 driving every input, 20 fF on each ``out_*`` pin and 10 fF on every other
output.

Channel timing
--------------

The front end must keep the following contract. Section "Line periods and frames" of the interface specification
gives it in full, with the formulas.

- ``b_hsync`` rises in the same cycle as ``a_hsync``. B delivers at most one line a line period and may skip
  periods.
- B leads A. Line m (m >= 3) is delivered in the output period of the first A row k for which
  ny(k) + 2 >= m, with ny(k) = (``OFFSET_Y`` + k * ``STEP_Y``) >> 16 computed on the programmed values. At r = 1
  that is A row m's own period, and at r = 2 it is two periods early, a lead of 2r - 2 line periods. Lines 0 to 2
  come in distinct periods, the last no later than the output period of row 0.
- Word w of a B line arrives between cycle o + floor(w * 65536 / ``STEP_X``) and 4 cycles later, where o is the
  cycle in which ``a_de`` rises in that period.
- ``a_de`` rises at least 4 cycles after its line period starts and falls at least 40 cycles before the next one,
  at the same offset in every row of a frame.
- Vertical blanking on A lasts at least two line periods, since the last two output rows of a frame leave then.
- A B frame whose ``b_vsync`` rises while A has no frame in progress belongs to the next A frame.

The output is A's raster delayed by two line periods and 32 cycles, with one pixel per lane per cycle of
``a_de``. B lines that break this timing give undefined resampled values in the rows that use them and set
``STATUS.WINDOW_MISS``, and nothing else is affected.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Edge
     - Ports
     - Place
   * - West
     - ``a_*``; ``b_*``, ``pix_clk``, ``pix_rst_n``
     - y about 1,470 to 1,630 um; y about 190 to 1,280 um
   * - East
     - ``out_*``
     - lanes 0 and 1 and the markers at y about 1,150 to 1,600 um, lanes 2 and 3 at y about 220 to 670 um
   * - North
     - ``ahb_*``, ``fab_clk``, ``fab_rst_n``
     - centre of the edge
   * - South
     - ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - centre of the edge

Positions are at the estimated outline and follow the channels between the macro rows. The block's signals use
Metal1 to Metal5. TopMetal1 inside the block carries only the supply straps, and
TopMetal2 over the block is free for the chip.

Power
-----

The block's supply pins are its vertical TopMetal1 straps, ``VDD`` and ``VSS``, 6.0 um wide, in pairs at a
75.6 um pitch across the whole width, running the full height of the block. The chip's horizontal TopMetal2 straps
must cross every one of them at a pitch of 900 um or less, with TopVia2 at each crossing. A TopMetal2 strap at
least 6 um wide lets a crossing hold a 3 x 3 array of cuts. The block's worst static drop is then 3.4 mV (estimate),
against its 3% limit per rail (36 mV at 1.20 V). The chip's own drop in TopMetal2 and above adds to the block's.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Chains
     - Clock
     - Length
   * - ``scan_in[14:0]`` to ``scan_out[14:0]``
     - ``pix_clk``
     - about 1,390 flops each (estimate), within 5% of each other
   * - ``scan_in[15]`` to ``scan_out[15]``
     - ``fab_clk``
     - about 150 flops (estimate)

Scan shift runs both clocks at 25 MHz with ``scan_en`` and ``test_mode`` at 1, and the tester's budget is 10 ns
each way on every port. ``test_mode`` forces every clock gate on and bypasses the reset synchronizers. In
functional mode both are held at 0, and ``scan_out`` is then 0. The final chain lengths come from the stitched
netlist.

AHB-Lite
--------

The slave takes word transfers only. A transfer with ``ahb_hsize`` other than 2, a misaligned or unmapped address,
or an access to a histogram or table while the pixel path or the builder uses it gets a two-cycle ERROR response,
and a write then has no effect. ``ahb_hburst`` and ``ahb_hprot`` are ignored, and every beat of a burst is a
transfer of its own. IDLE and BUSY get a zero-wait OKAY. Every NONSEQ or SEQ transfer waits while it crosses into
the pixel domain and back, for a number of cycles that varies with the clock phase. Transfers run in order, one at
a time. From at most 3 ``fab_clk`` cycles after ``pix_rst_n`` falls until at most 6 after it rises, every transfer
gets ERROR. During a fabric reset the slave holds ``ahb_hreadyout`` at 0 and ``ahb_hresp`` at 1, and then ends any
waiting transfer with ERROR, as section "Resets" of the interface specification states.

Hand-off views
--------------

``make`` builds every view from a clean checkout, for the base revision and for the metal-only respin. The respin
keeps every pin, and its layers through Contact are identical to the base revision's.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - the routed block with fill
   * - LEF
     - abstract with signal pins, the TopMetal1 supply pins and obstructions on Metal1 to TopMetal1
   * - Liberty
     - timing views at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C
   * - netlist
     - the final Verilog netlist with scan chains, clock tree and spare cells
   * - SPEF
     - parasitics extracted from the routed block
   * - SDC
     - the block's constraints in functional and shift modes
