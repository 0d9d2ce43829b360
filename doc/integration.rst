Integration notes
=================

The image fusion engine (``fusion_engine``) is delivered as one flat hardened block in IHP SG13G2, with a die of
2,683.26 x 1,684.54 um that was fixed at RTL freeze. It takes detector channels A and B at the west edge, sends A,
resampled B and a class for every pixel to the defect packer at the east edge, and is configured over AHB-Lite at
the north edge. Ports, registers and their behaviour are specified in *Interface of the image fusion engine*, and
the floorplan, grid and budgets are derived in *Design plan of the image fusion engine*. These notes give what the
chip needs to connect, supply and time the block.

The block is one level. Its timing views describe all of it, and there is no lower level whose parasitics or
timing the chip would have to join.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 12 16 56

   * - Port
     - Edge
     - Period
     - Notes
   * - ``pix_clk``
     - west
     - 7.8125 ns
     - pixel clock (128 MHz), shared with both detector channels and the packer
   * - ``fab_clk``
     - north
     - 20.0 ns
     - AHB-Lite clock (50 MHz), asynchronous to ``pix_clk``. Its frequency must be at most half of
       ``pix_clk``'s, which 50 MHz meets at 128 MHz and at the 140 MHz grade.
   * - both
     - west, north
     - 40.0 ns
     - scan shift (25 MHz), each clock from its own tester pin

Setup uncertainty is 0.25 ns and hold uncertainty 0.05 ns in both modes. Each clock has a tree of its own inside
the block, and the timing views give its insertion delay at each corner, so the chip's tree can be balanced
against it. In run R17 ``pix_clk`` had 2.27 ns of insertion delay and 0.317 ns of skew at the slow corner in the flow's report (1.96 ns mean arrival at sign-off's slow corner). Every
path between the two clocks stays inside the block and passes the register bridge's synchronizers.

Resets
------

``pix_rst_n`` and ``fab_rst_n`` are active low and may be asserted asynchronously, at any time and for any length
of time, each alone. ``fab_rst_n`` is released through a two-flop synchronizer on ``fab_clk``. The pixel domain
leaves reset through a two-flop synchronizer on ``pix_clk`` that releases only once the register bridge permits it,
two and at most three ``fab_clk`` edges after ``pix_rst_n`` rises, and then two ``pix_clk`` edges later.
``fab_clk`` must be running for the pixel domain to leave reset, whatever the state of ``fab_rst_n``. Section
"Resets" of the interface specification states the exact cycle bounds.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset alone
     - Returns to reset values
     - Keeps running or keeps its contents
   * - ``pix_rst_n``
     - pixel pipeline, every register, coefficient and floor. ``out_*`` is 0 until output period p + 2, where A's
       line period p holds the first frame start after release, and the channel inputs are ignored until that
       frame start. AHB-Lite transfers get ERROR while the pixel domain counts as in reset.
     - histogram and table contents, including a write in flight, which completes or is not done at all. The
       AHB-Lite slave keeps answering.
   * - ``fab_rst_n``
     - AHB-Lite slave. It holds ``ahb_hreadyout`` at 0 and ``ahb_hresp`` at 1, then ends a waiting transfer with
       ERROR and is idle. A transfer in flight is dropped.
     - pixel path with its configuration. A write that had already crossed into the pixel domain completes or is
       not done at all.

While ``test_mode`` is 1 both synchronizers are bypassed, so the tester drives the resets directly.

Pins and layers
---------------

.. list-table::
   :header-rows: 1
   :widths: 10 44 8 12 26

   * - Edge
     - Ports
     - Pins
     - Layer
     - Place
   * - West
     - ``a_*``; ``b_*``, ``pix_clk``, ``pix_rst_n``
     - 67; 69
     - Metal3
     - mouth of the A channel; spread over the B channels
   * - East
     - ``out_*``
     - 147
     - Metal3
     - lanes 0 and 1 with the markers at the mouth of channel 01, lanes 2 and 3 at channel 23
   * - North
     - ``ahb_*``, ``fab_clk``, ``fab_rst_n``
     - 99
     - Metal2
     - over the centre region
   * - South
     - ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 34
     - Metal2
     - along the whole edge, each chain's input beside its output, ``test_mode`` and ``scan_en`` in the middle

Pins lie on the die boundary, at most 4 um apart within a group (200 um on the south edge). The LEF view gives
their exact positions. The block's signals use Metal1 to Metal5, and TopMetal1 inside the block carries only the
supply straps. The LEF view obstructs Metal1 to TopMetal1 over the whole block, so the chip crosses it on
TopMetal2 alone.

Power
-----

The supply pins are the block's vertical TopMetal1 straps, ``VDD`` and ``VSS``, 6.0 um wide, in pairs at a
75.6 um pitch across the whole width and running the full height of the core. TopMetal2 is left to the chip. The
chip's horizontal TopMetal2 straps must cross every TopMetal1 strap at a pitch of 900 um or less, with TopVia2 at
each crossing. A TopMetal2 strap at least 6 um wide lets a crossing hold a 3 x 3 array of cuts.

The specification limits static IR drop to 3% per rail, 36 mV at the typical 1.20 V. The block is one level, so
this limit is its own and no share of it goes to a level below. At sustained full rate sign-off measured, with the
block's TopMetal1 pins as ideal supplies (run R40):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Design
     - ``VDD``
     - ``VSS``
     - Left to the chip
   * - base and respin, 128 MHz
     - 0.77 mV (0.064%)
     - 0.80 mV (0.066%)
     - 35.20 mV (2.93%)
   * - 140 MHz grade
     - 0.80 mV (0.067%)
     - 1.43 mV (0.119%)
     - 34.57 mV (2.88%)

The rest of the limit is left to the chip's grid between its bumps and the block's pins, and the drop there adds to
the block's. Because sign-off feeds the TopMetal1 straps along their whole length, the drop along a strap between
two TopMetal2 crossings and in TopVia2 counts to the chip's share. The plan estimates that part at 5.1 mV for the
worst path at a 900 um crossing pitch and full rate at 140 MHz (estimate; *Design plan of the image fusion
engine*, section "Static drop").

Power consumption
-----------------

The chip should budget the block's power at sustained full rate for its grade: rows of 512 groups at the least
horizontal and vertical blanking, a pixel group in every cycle of ``a_de`` on every lane, and B's grid at ratio 1,
the worst case. Sign-off measures it on the full-rate window of the testbench's workload run, eight line periods
in which a pixel group and a B word enter in 92.1% of the cycles, at the typical corner (1.20 V, 25 C).

.. list-table:: Power at sustained full rate, ratio 1, in mW (sign-off, run R40)
   :header-rows: 1
   :widths: 28 18 18 18

   * - Group
     - Base, 128 MHz
     - Respin, 128 MHz
     - 140 MHz grade
   * - SRAM macros
     - 85.6
     - 85.6
     - 93.5
   * - clock network
     - 23.2
     - 23.2
     - 25.8
   * - registers
     - 78.4
     - 78.4
     - 85.0
   * - logic
     - 22.4
     - 22.4
     - 24.1
   * - sign-off total
     - 209.6
     - 209.6
     - 228.4
   * - SRAM accesses that the timer leaves out
     - 12.1
     - 12.1
     - 13.3
   * - budget for the chip
     - 221.7 mW, 184.7 mA
     - 221.8 mW, 184.8 mA
     - 241.7 mW, 201.4 mA

The chip must add the SRAM accesses that the timer leaves out to the sign-off's total. The timer takes the duties
of each SRAM's enables as independent, while the wrappers drive MEN with REN or WEN and REN as the complement of WEN,
so it prices a read in p² of the cycles instead of p. ``make macro-access`` computes the difference from the
sign-off's own duties and the kit's Liberty (*Design plan of the image fusion engine*, section "Power"). Leakage at
the slow corner's 125 C is not analysed. Activity comes from a simulation without cell delays, so glitch power is
not included.

Release 1.2 gave estimates of 221.6 mW and about 250 mW for the two grades, scaled from the workload run. Sign-off
with every access counted is 0.05% above the first and 3.3% below the second.

Fill
----

The block is filled inside its outline on every layer that it owns, in both revisions; the chip fills around it
and owns TopMetal2 over it.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Layer
     - Owner
     - Fill inside the block
   * - Activ, GatPoly
     - block
     - in the GDS's top cell, on the kit's filler datatype (1/22, 5/22), only outside every cell: in the macro
       keep-outs and the core's margins, 1.5 um or more from any instance and 2 um or more inside the block's edge
   * - Metal1 to Metal5
     - block
     - fill shapes of the database (DEF ``FILLS``), streamed to the filler datatype (``/22``) in the cell
       ``fusion_engine_DEF_FILL`` under the top cell; 1 um or more inside the block's edge
   * - TopMetal1
     - block
     - as Metal1, between the supply straps, 3 um from them and from the block's edge
   * - TopMetal2
     - chip
     - none: the block draws nothing on TopMetal2

Keep-outs, where the block puts no fill (*Design plan of the image fusion engine*, section "Fill"): Metal1 to Metal4 over each SRAM and 2 um
around it (Metal5 and TopMetal1 are filled over the SRAMs), 2 um around each pin on its layer, 2 um beside every
clock wire on its layer and 0.5 um on the layers above and below, 1 um beside the wires of the near-critical setup
paths and 0.5 um above and below them. The block's metal fill keeps 0.42 um from every wire on Metal1 to Metal3,
1 um on Metal4 and Metal5, and 3 um on TopMetal1.

Density of each layer, by the kit's density rules on the filled GDS (``make density``, run R24):

.. list-table::
   :header-rows: 1
   :widths: 16 34 16 16 18

   * - Layer
     - Kit's limits (%)
     - Base (%)
     - Respin (%)
     - Owner
   * - Activ
     - 35 to 55; 25 to 65 in a window
     - 38.95
     - 38.95
     - block
   * - GatPoly
     - 15 or more
     - 17.74
     - 17.74
     - block
   * - Metal1
     - 35 to 60; 25 to 75 in a window
     - 44.59
     - 44.58
     - block
   * - Metal2
     - as Metal1
     - 36.63
     - 36.62
     - block
   * - Metal3
     - as Metal1
     - 39.37
     - 39.36
     - block
   * - Metal4
     - as Metal1
     - 38.86
     - 38.83
     - block
   * - Metal5
     - as Metal1
     - 48.96
     - 48.94
     - block
   * - TopMetal1
     - 25 to 70
     - 49.44
     - 49.44
     - block
   * - TopMetal2
     - 25 to 70
     - 0.00
     - 0.00
     - chip

TopMetal2 is the only layer whose density rule the block misses (TM2.c, 25% to 70% globally; the kit has no
window rule on TopMetal2). The chip must bring TopMetal2 into that range over the chip as a whole, and the block's
4.52 mm2 count in it with whatever the chip draws there. Two pairs of the chip's 6 um supply straps across the
block (section "Power") cover about 1.4% of its area (estimate), so unless the chip's TopMetal2 is denser
elsewhere, its fill over the block has to add about a quarter of the block's area. The chip may place TopMetal2
fill anywhere over the block that its own straps leave free, keeping the kit's TopMetal2 fill rules (TM2Fil.a to
TM2Fil.c) to its own shapes; the block has nothing on TopMetal2 to space from. The block's TopMetal1 pins
take TopVia2 only at the chip's strap crossings (section "Power"), and no TopMetal1 fill lies within 3 um of a
strap. Beside the block the chip keeps its usual spaces: the block's fill stands back from the edge by more than
any fill rule asks (1 um on metal, 3 um on TopMetal1, 2 um on the front-end layers).

The GDS view carries all of the fill. The LEF view is unchanged by it (it obstructs Metal1 to TopMetal1 over the
whole block either way; the abstracts of the filled and unfilled databases are the same file, run R22), and so
are the netlist and the SDC. The SPEF and the timing models are written from the filled database, whose extraction
prices each fill shape as a grounded conductor, and are so a little slower than without fill: the worst setup path
of the flow's timing lost 0.024 ns (run R22).

Port timing budgets
-------------------

Input and output delays are the chip's share of the period outside the block. They count from the mean arrival
of the block's clock at its registers, and the SDC views state them against the clock pin of one such register.
The block's timing assumes an sg13g2_buf_4 driving every input, 20 fF on each ``out_*`` pin and 10 fF on every
other output, with 5% derates early and late.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 25 25

   * - Ports
     - Clock
     - Mode
     - Input delay, min and max (ns)
     - Output delay, min and max (ns)
   * - ``a_*``, ``b_*``
     - ``pix_clk``
     - func
     - 0.0, 3.1
     -
   * - ``out_*``
     - ``pix_clk``
     - func
     -
     - 0.0, 3.5
   * - ``ahb_*``
     - ``fab_clk``
     - func
     - 0.0, 9.0
     - 0.0, 9.0
   * - ``a_*``, ``b_*``, ``pix_rst_n``, ``test_mode``, ``scan_en``, ``scan_in[14:0]``; ``out_*``,
       ``scan_out[14:0]``
     - ``pix_clk``
     - shift
     - 0.0, 10.0
     - 0.0, 10.0
   * - ``ahb_*``, ``fab_rst_n``, ``scan_in[15]``; ``scan_out[15]``
     - ``fab_clk``
     - shift
     - 0.0, 10.0
     - 0.0, 10.0

In functional mode each reset has 5.0 ns from its pin to its synchronizer and no hold check, and ``test_mode``,
``scan_en`` and ``scan_in`` are held at 0. Paths between the clocks are bounded to 7.8125 ns in functional mode and
40 ns in shift mode, with no hold check.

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
  cycle in which ``a_de`` rises in that period. In a period without an A row, o is the period start plus the
  ``a_de`` offset of the line's own frame.
- ``a_de`` rises at least 4 and at most 4,095 cycles after its line period starts and falls at least 40 cycles
  before the next one, at the same offset in every row of a frame.
- Vertical blanking on A lasts at least two line periods, since the last two output rows of a frame leave then.
  Each blanking period after a frame is at least as long as that frame's rows need: the ``a_de`` offset plus
  ``A_WIDTH`` plus 40 cycles.
- A B frame belongs to the next A frame if its ``b_vsync`` rises after the last row of the previous A frame has
  arrived, up to and including the line period of the next frame's row 0.

The output is A's raster delayed by two line periods and 32 cycles, with one pixel per lane per cycle of
``a_de``. B lines that break this timing give undefined resampled values in the rows that use them and set
``STATUS.WINDOW_MISS``, and nothing else is affected.

AHB-Lite
--------

The slave takes word transfers only. A transfer with ``ahb_hsize`` other than 2, a misaligned or unmapped address,
or an access to a histogram or table while the pixel path or the builder uses it gets a two-cycle ERROR response,
and a write then has no effect. ``ahb_hburst`` and ``ahb_hprot`` are ignored, and every beat of a burst is a
transfer of its own. IDLE and BUSY get a zero-wait OKAY. Every NONSEQ or SEQ transfer waits while it crosses into
the pixel domain and back, for a number of cycles that varies with the clock phase. Transfers run in order, one at
a time.

Scan and test mode
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Chains
     - Clock
     - Length in run R17 (base)
   * - ``scan_in[14:0]`` to ``scan_out[14:0]``
     - ``pix_clk``
     - 911 or 912 flops each
   * - ``scan_in[15]`` to ``scan_out[15]``
     - ``fab_clk``
     - 91 flops

Scan shift runs both clocks at 25 MHz with ``scan_en`` and ``test_mode`` at 1. ``test_mode`` forces every clock
gate on and bypasses both reset synchronizers. In functional mode both are held at 0, and ``scan_out``, which is
gated by ``scan_en``, is then 0. No chain mixes clocks. The spare cells' flops are outside the chains, and the
respin's new flop joins an existing chain, which then grows by one. The order of every chain comes from the
stitched netlist, and the flow's chain list records it.

Hand-off views
--------------

``make views`` builds the views of a revision from its final database into ``build/views/REVISION/``.
``REVISION`` defaults to ``base`` and ``VIEW_RESULTS``, the revision's results folder, to the flow's own, so a
clean checkout builds the base revision's views through the whole flow first. The respin's views come from the
same target with ``REVISION=respin`` and ``VIEW_RESULTS`` set to the respin's results folder. The views are build
outputs and are not kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - View
     - File
     - How it is built
   * - GDS
     - ``fusion_engine.gds``
     - copy of the final GDS, the routed block with fill
   * - LEF
     - ``fusion_engine.lef``
     - abstract of the final database: signal pins, the ``VDD`` and ``VSS`` straps on TopMetal1 as supply pins,
       and an obstruction over the whole block on every layer that it uses, Metal1 to TopMetal1
   * - Netlist
     - ``fusion_engine.v``
     - copy of the final Verilog netlist, with scan chains, clock trees and spare cells and without fill
   * - Liberty
     - ``fusion_engine_CORNER.lib``
     - timing model of the functional mode at each corner, each written in a session of its own with only that
       corner's libraries loaded, on that corner's SPEF
   * - SPEF
     - ``fusion_engine_CORNER.spef``
     - extraction of the routed block at each corner, with the project's extraction setup
   * - SDC
     - ``fusion_engine.func.sdc``, ``fusion_engine.shift.sdc``
     - the committed constraints of each mode as read behind the built clock tree and written out again, so that
       the port budgets stand as delays against a register's clock pin

.. list-table::
   :header-rows: 1
   :widths: 22 24 24 30

   * - Corner
     - Standard cells
     - SRAMs
     - Extraction
   * - ``slow_1p08V_125C``
     - slow, 1.08 V, 125 C
     - slow, 1.08 V, 125 C
     - maximum, capacitance 12% above nominal
   * - ``typ_1p20V_25C``
     - typical, 1.20 V, 25 C
     - typical, 1.20 V, 25 C
     - nominal
   * - ``fast_1p32V_m40C``
     - fast, 1.32 V, -40 C
     - fast, 1.32 V, -55 C
     - minimum, capacitance 12% below nominal

The kit has no SRAM view at -40 C, so the fast corner takes the -55 C one, as the flow's timing does. Standard
cells are timed with the flow platform's Liberty, as the flow and sign-off time them. The extraction rules are
the platform's nominal ones; the slow and fast corners scale every capacitance by 1.12 and 0.88, as sign-off
prices those corners and as the flow's routed timing extracts them. Resistance is the nominal one at every
corner, with the technology LEF's cut resistances.

The timing models are written from a copy of the functional SDC without its ``set_driving_cell`` line, which is
made at build time. A driver on the clock port would be counted into every arc of the model, and the chip would
then time the block apart from flat timing. The models are written with the SDC's 5% derates in force. In them
``test_mode``, ``scan_en`` and ``scan_in`` are held at 0 and have no arcs, so shift mode is timed at the chip with
the netlist, the SPEF and the shift SDC.

Layer XOR
---------

The metal-only respin must leave every front-end layer through Contact as it was in the base revision.
``make xor`` compares the base and respin GDS (``BASE_GDS`` and ``RESPIN_GDS``, by default the base's final GDS
and ``build/respin/flow/final/fusion_engine.gds``) and writes its report to ``build/respin/xor.txt``. Both tops are
read flat and compared by XOR in tiles, layer by layer. The layers come from the kit's layer table and stream map.
Every layer outside the wiring stack of Metal1 to TopMetal2 and its vias is compared, which covers the wells,
implants, Activ, GatPoly, Cont and every other front-end layer, the front-end fill on Activ and GatPoly among
them, and also the kit's marker layers. A layer that the
kit does not define fails the comparison. Texts are not compared. The report gives the layers compared, the shapes
and XOR polygons of each, and a verdict, and the check exits non-zero on any difference or on an unreadable
input. ``make xor-selftest`` shows it failing on a standard cell moved by one site, on a layer that the kit lacks
and on a cut file, and passing the base against itself.

Speed grades
------------

The block has a second speed grade, ``fusion_engine_140``, whose pixel clock is 140 MHz (7.142857 ns). It is the
base's RTL, outline, pins, power grid, fill rules and spare grid, so it takes the same slot in the chip. Its
release status is in the README, section "Status"; views of a grade that is not released must not be handed off as
a 140 MHz part. What the chip sees differs in these ways:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - 128 MHz base
     - 140 MHz grade
   * - ``pix_clk`` period
     - 7.8125 ns
     - 7.142857 ns
   * - port budgets
     - 3.1 ns in (channels), 3.5 ns out (packer), 9 ns each way on AHB-Lite
     - the same, as absolute delays
   * - crossing bound between the clocks
     - one pixel period
     - two pixel periods (the grade's SDC gives the reason)
   * - Liberty timing
     - the base's views
     - the grade's own views (``make handoff`` writes them into ``build/grade140/views/base``); the SRAM clocks
       lead the registers inside the block, which the views include
   * - power, sustained full rate
     - 209.6 mW by sign-off, 221.7 mW with every SRAM access (R40, section "Power consumption")
     - 228.4 mW by sign-off, 241.7 mW with every SRAM access (R40)
   * - static drop, sustained full rate
     - 0.77 mV on ``VDD``, 0.80 mV on ``VSS`` (R40)
     - 0.80 mV on ``VDD``, 1.43 mV on ``VSS`` (R40)
   * - utilization
     - 66.2% at the start, 75.0% routed (R40)
     - 66.4% at the start, 75.3% routed (R40)
   * - outline, pins, supply pins, fill rules, grid
     - 
     - the same; ``make compare-pins`` found the grade's LEF equal to the base's (418 pins, 518 shapes, R40)

The grade's clock tree leads each SRAM's read clock ahead of the registers by up to about 1 ns, inside the block.
The block's clock pin, its insertion delay (at most 3.0 ns at the slow corner, 2.71 ns by the flow's report and 2.32 ns mean by sign-off in R40) and the port
budgets are as for the base. The stepping's metal-only change does not fit the grade: run on the grade's routed
database (``make grade-respin``, run R40), it misses setup at 7.143 ns by up to 0.370 ns in the lanes' increment
paths, so the grade is delivered with the base revision's function only (README, section "Status").

Respin revision
---------------

The respin is the base with the metal-only change of the interface specification, section "Respin revision":
saturating histogram counts and the sticky flag ``STATUS[10]``. ``make respin`` runs it as a script on the base's
routed database (``flow/respin/eco.tcl``), then the flow's last stage as a variant of its own into
``build/respin/flow/final``. For integration it differs from the base only in these points:

- Pins, outline, placement, every front-end layer and the clock tree's cells are those of the base; the layer XOR
  against the base is empty (run R17). The LEF abstract is the base's.
- The wiring on Metal1 to Metal5 differs on the touched nets (145 in R17), and so do the SPEF and the timing models.
  The respin's metal fill is made again on its own layout, so it differs from the base's near those nets (0.1% to
  0.8% of a layer's fill shapes in R22; none on TopMetal1), and its front-end fill is the base's.
  Port timing is the base's: the change touches no port path.
- Scan chain 13 (``scan_in[13]`` to ``scan_out[13]``) holds one flop more, 912, the sticky flag. A tester's
  patterns for the base must be regenerated for that chain.
- The sticky flag is cleared by a pixel-domain reset and kept through a fabric reset alone, like ``STATUS[8]`` and
  ``STATUS[9]``.
- ``ID`` reads 0x46450401 in both revisions, since the spare budget has no room for it, so no register tells the
  revisions apart.

``make handoff`` builds the views of both revisions (``build/views/base``, ``build/views/respin``) in the same way
as above.
