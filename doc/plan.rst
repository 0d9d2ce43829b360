Design plan of the image fusion engine
======================================

The image fusion engine (``fusion_engine``) sits in the front-end ASIC of a darkfield wafer inspector, between
the two detector receivers and the defect packer. It puts detector channel B, whose grid is coarser than channel
A's by a programmed ratio r of 1 to 2 per axis, onto A's pixel grid with 4-tap, 32-phase polyphase filters. It
then bins every pair of A and resampled B values into a per-lane 32 x 32 joint histogram, and tags every pixel
with a 4-bit class from a decision table that is rebuilt between swaths. The block is one flat hardened level in
IHP SG13G2 with 14 SRAM macros, about 105,000 cells and a 128 MHz pixel clock. ``LANES`` is 4 (2 to 4 accepted),
so the block takes four pixels a cycle on each channel and sends 144 bits a cycle east.

What is seen at the ports and registers is specified in *Interface of the image fusion engine*, called the
interface specification below. This plan says how the block is built. Where the two differ, the interface
specification governs. Figures marked *estimate* rest on cell counts that the first synthesis replaces, or on the
kit's typical-only SRAM power figures or abstract views, and are replaced by the runs that measure them.

Units and pipeline
------------------

A pixel enters at the west edge, is delayed or resampled in the west region, is binned, counted and classified
in its lane in the east region, and leaves at the east edge two line periods and 32 cycles after it arrived.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``input_stage``
     - registers both channels at the west pins and tracks frame, line and word position. It takes a frame's
       height from ``A_HEIGHT`` at the frame's row 0 and keeps it for the later rows, so a write of ``A_HEIGHT``
       during a frame changes only the frames after it.
   * - ``a_line_delay``
     - delays A by two line periods in ``u_a_delay0`` and ``u_a_delay1``, used as one 512 x 128 memory with reads
       and writes on alternate cycles
   * - ``b_line_store``
     - writes B lines round robin into ``u_b_line0`` to ``u_b_line3`` and passes the line in progress to the
       vertical filter through a skid buffer of a few words
   * - ``vertical_filter``
     - 4-tap, 32-phase filter over the four newest B lines, 4 x ``LANES`` multipliers
   * - ``horizontal_resampler``
     - phase accumulator, 8-sample window, tap-select network and 4 x ``LANES`` multipliers
   * - ``coefficient_bank``
     - vertical and horizontal banks of 32 phases x 4 taps x 12-bit signed coefficients (3,072 bits of flops)
   * - ``lane`` (x ``LANES``)
     - log-scale binning of A and resampled B, the histogram update loop and the class lookup, 6 cycles from
       ``lane_valid`` to ``lane_class``
   * - ``table_builder``
     - between swaths, sums the lanes' counts, compares them with the 15 floors and writes the same table into
       every lane
   * - ``output_stage``
     - aligns A, resampled B and class, and drives the east port registers
   * - ``register_bridge``
     - AHB-Lite slave in the fabric domain, with a request and acknowledge handshake into the pixel domain
   * - ``control_registers``
     - pixel-domain control, status, geometry and floors, and the access paths to the coefficient banks and the
       memories

Wrappers hold every SRAM (``sram_512x64``, ``sram_2p_512x32``, ``sram_256x16``), clock gate (``clock_gate``),
synchronizer (``sync_2ff``, ``reset_sync``) and kept tie cell (``tie_high``, ``tie_low``), so no other module names
a kit cell. Every SRAM output goes straight into a register beside the macro's pins, and a read issued at one
edge is available after the second edge.

B's position is tracked per axis with the programmed step 1/r in unsigned 1.16 and an unsigned 0.16 offset, as the
interface specification defines in section "B's position on A's grid". The top five fraction bits select the
phase. In each cycle the horizontal accumulator gives the position of lane 0 and lane k adds k steps. The four lane
positions then span at most three B samples, so a window of eight samples always holds every tap. Filter sums are
rounded and clamped as in section "Resampling" of the interface specification, and binning follows its section
"Binning and classes".

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 30 16 12 20

   * - Instances
     - Macro
     - Size (um)
     - Area (um2)
     - Use
   * - ``u_b_line0..3``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - 150,102.40
     - B line ring, one line of up to 2,048 samples each
   * - ``u_a_delay0..1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - 150,102.40
     - A two-line delay, paired as 512 x 128 (1,024 groups)
   * - ``u_histogram`` (each lane)
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - 150,650.14
     - histogram, two 16-bit counts a word, port A reads and port B writes
   * - ``u_decision`` (each lane)
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - 236.80 x 118.78
     - 28,127.10
     - decision table, four 4-bit classes a word

The sizes are the kit's datasheet figures. The macros take 6 x 150,102.40 + 4 x 150,650.14 + 4 x 28,127.10 =
900,614 + 602,601 + 112,508 = 1,615,723 um2, or 1.616 mm2. The kit's two-port 512x32 is 0.151 mm2, above the
statement of work's figure of about 0.12 mm2.

Every macro has its signal pins on Metal2 along one long edge, which is the south edge in R0. Its supply pins
``VDD!``, ``VDDARRAY!`` and ``VSS!`` run north and south on Metal4, and it obstructs Metal1 to Metal4. ``VDD!``
covers only the periphery band next to the pin edge (38.8 um deep on the single-port macros, 47.0 um on the
two-port macro), and ``VDDARRAY!`` covers the array beyond it. The BIST inputs are tied inactive, and ``A_DLY`` and
``B_DLY`` are tied to 1 as the datasheets require. The macros' timing comes from the kit's Liberty views at each
corner. Their power comes from the datasheets' typical figures, so every power figure below is an estimate.

Channel timing contract
-----------------------

The two channels share ``pix_clk`` and the inspector's line trigger. The interface specification states the
contract in section "Line periods and frames" and its subsections, and gives the formulas. The block relies on it
as follows.

- ``b_hsync`` rises in the same cycle as ``a_hsync``, and B delivers at most one line a line period. B may skip
  line periods. Its words keep to the word window below, so a line never arrives faster than the resampler uses
  it, which single-port line buffers could not take while they serve four taps.
- B leads A. Line m, for m >= 3, is delivered in the output period of the first row k for which
  ny(k) + 2 >= m, with ny(k) = (``OFFSET_Y`` + k * ``STEP_Y``) >> 16 computed on the programmed fixed-point values.
  This is the period of A row m at r = 1, and two periods ahead of the A row that the line images at r = 2, a lead
  of 2r - 2 line periods. Lines 0 to 2 come in distinct periods, the last of them no later than the output period
  of row 0. Line 0 may come as early as the output period of the previous frame's last row, but only if that row
  needs no more than three B lines of its own frame.
- Word w of a B line arrives no earlier than its slot o + floor(w * 65536 / ``STEP_X``) and no later than 4 cycles
  after it, where o is the cycle in which ``a_de`` rises in that period (or the frame's ``a_de`` offset in a period
  without an A row). The live tap reads the arriving line from the skid buffer, which is sized for this window.
- ``a_de`` rises at least 4 and at most 4,095 cycles after the start of its line period and falls at least 40
  cycles before the next, at the same offset in every row of a frame. At least two line periods without ``a_de`` follow the last row
  of a frame, because the last two output rows leave during that blanking.
- A B frame whose ``b_vsync`` rises while A has no frame in progress, before the line period of the next A
  frame's row 0, belongs to the next A frame, and one that rises after A's frame start, up to and including the
  line period of A's row 0, belongs to that frame.

In an output period in which B delivers line m, the window is lines m - 3 to m - 1 read from the ring and line m
taken live. In a period without a B line it is the four stored lines. Every held line carries the number of its B
frame, and a row uses only lines of its own frame, so the last rows of a frame are resampled correctly while the
next frame's first lines arrive. A tap that falls outside the window takes the nearest line of the window and sets
``WINDOW_MISS``, except at the frame edges, where the clamp is normal (section "Vertical filter").

Histogram update loop
---------------------

Each lane counts the pixels of every output frame that is counted, as section "Frames and requests" of the
interface specification defines. An update runs through five cycles.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Step
   * - 0
     - joint bin registered, word address ``joint[9:1]`` compared with the three updates in flight
   * - 1
     - word read on port A
   * - 2
     - word captured beside the macro's pins
   * - 3
     - youngest matching word in flight replaces the memory data, and the addressed count is incremented into a
       register
   * - 4
     - whole word written on port B

The macro collides on whole words, so forwarding works on words. The three updates in flight each carry their
9-bit word address and their whole 32-bit word. Back-to-back hits on one bin, or on the two bins of one word, are
then counted at one a cycle. The compares are registered one cycle ahead, so the loop's single-cycle path is a
4:1 word select and a 16-bit increment. The lane never reads a word in the cycle in which it writes it, since the
macro gives no defined result for that, and the SRAM wrapper asserts it.

A change of ``ACCUMULATE`` and the start of a build take effect only when no output frame is in progress and every
lane's loop is empty. The table builder reads each word from all lanes, forms 18-bit sums, sets each class to the
number of floors that its sum reaches, writes the same table word into every lane and can clear the histograms in
the same pass, within 530 cycles. AHB access to a histogram or table is guarded as section "Guarded memories" of
the interface specification states.

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 60

   * - Clock
     - Mode
     - Period (ns)
     - Use
   * - ``pix_clk``
     - func
     - 7.8125
     - pixel path, registers, coefficient banks, memories (128 MHz)
   * - ``fab_clk``
     - func
     - 20.0
     - AHB-Lite slave of the register bridge (50 MHz), asynchronous to ``pix_clk`` and at most half its frequency,
       which 50 MHz meets at 128 MHz and at the 140 MHz grade
   * - both
     - shift
     - 40.0
     - scan shift at 25 MHz

Setup uncertainty is 0.25 ns and hold uncertainty 0.05 ns in both modes. The pixel path reads no register of
another clock, because all configuration lives in the pixel domain.

Each reset may be asserted asynchronously, at any time and for any length of time, and is released through
``reset_sync`` in its own domain, bypassed while ``test_mode`` is 1. ``reset_sync`` gives two outputs. ``rst_n``
asserts at once and releases on a clock edge, and resets the control logic. ``sync_rst_n`` asserts and releases on
clock edges. Every register that feeds a macro's address, data or enable pins, and every loop register whose
contents are written back, has no asynchronous reset and takes ``sync_rst_n`` as a synchronous reset. A reset that
is asserted in the cycle of a write therefore either lets the write complete or stops it at a clock edge, and
reset-tree skew can't change an address or data pin inside its setup window while the enable is still active.

The fabric domain's ``reset_sync`` releases two ``fab_clk`` edges after ``fab_rst_n`` rises. The pixel domain's
``reset_sync`` releases only once a permit from the register bridge is high, and then two ``pix_clk`` edges later.
The permit is the bridge's pixel-reset status pair (``u_register_bridge.u_sync_pix_reset``), two ``fab_clk`` flops
that ``pix_rst_n`` clears asynchronously, so it rises two, at most three, ``fab_clk`` edges after ``pix_rst_n``
rises. ``fab_clk`` must therefore run for the pixel domain to leave reset, and ``fab_rst_n`` has no part in it.

The register bridge is the only data crossing. A request and an acknowledge cross through two-flop synchronizers
(``sync_2ff``), and the address and data stay stable while they are in flight. The pixel side takes a new request
only on a rising edge of its synchronized request line, and its request synchronizer resets high. The pixel-reset
status pair is followed by two more ``fab_clk`` flops that the pixel reset does not touch. Only the last of them
drives the bridge, which then withdraws any request and answers with ERROR within the bounds of section "Resets" of
the interface specification. The bridge can therefore still raise a request up to two ``fab_clk`` edges after
``pix_rst_n`` falls, and drops it at the third. Because the pixel domain leaves reset only after the permit, its
request synchronizer reads the line of such a request high from the start and takes no edge from it. No request
raised after a pixel reset began is executed, whatever the pulse width. While the fabric domain itself is in reset
the slave drives ``ahb_hreadyout`` 0 and ``ahb_hresp`` 1, then both 1 for one cycle, and is then idle.

The bridge needs ``fab_clk`` at no more than half the frequency of ``pix_clk``. Within that bound the pixel side
has finished with a dropped transfer before the next transfer changes the address, data or request that the bridge
holds. Above it, three cases fail:

- After a pixel reset, with ``fab_clk`` more than about 2.3 times ``pix_clk``, the first transfer after the release
  may never be answered.
- A fabric reset during a crossing ``HIST`` read can let a waiting write reach the pixel side with the previous
  write's data.
- A register read in the first cycle after a fabric reset can return the dropped ``HIST`` read's data with OKAY.

Paths between the clocks are bounded by ``set_max_delay -ignore_clock_latency`` to one pixel period, which is
shorter than the synchronizers' latency, and carry ``set_false_path -hold``. No clock groups are used.

Clock trees
~~~~~~~~~~~

Both clocks get a tree after placement, built from sg13g2_buf_2 to sg13g2_buf_16. The kit's Liberty limits every
net to a fanout of 8, so leaves cluster at most 8 sinks within 100 um. Only the root nets take the builder's
non-default rule. A cluster diameter of 60 um gave the same insertion delay with 3,551 buffers on ``pix_clk``
against 2,592 at 100 um (runs R06 and R07 at the tree stage). Each of the 76 clock gates starts a subtree of its
own, which the builder balances against the ungated branches within a target skew of 0.15 ns.

The SRAM reads leave about 0.3 ns, so each macro's clock must arrive no later than its capture flops' clock. The
capture flops are placed at the macro's pins before global placement. After the tree, every capture flop that the
tree clocks ahead of its macro, at either corner, is moved behind one more buffer on a leaf of its own. The capture
flops' own paths onward have several nanoseconds to spare, so the later clock costs nothing there.

Skew here is the spread of clock arrivals over the clock pins of all registers and macros of a domain, which is
wider than the skew between any pair of registers that share a path. Clock gates are left out, since each is
clocked ahead of its own registers by design. Skew is bounded at 0.6 ns at the slow corner, under 8% of the pixel
period. Insertion delay is bounded at 3.0 ns, so that the 5% derates on the parts of the tree that launch and
capture clocks do not share cost at most 2 x 0.05 x 3.0 = 0.3 ns of a path's slack. The fast corner is about twice
as fast, so it has half of each bound. The routed design is held to these bounds by the floorplan check.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Skew bound (ns)
     - Insertion bound (ns)
   * - ``pix_clk``
     - slow
     - 0.60
     - 3.00
   * - ``pix_clk``
     - fast
     - 0.30
     - 1.50
   * - ``fab_clk``
     - slow
     - 0.30
     - 1.50
   * - ``fab_clk``
     - fast
     - 0.15
     - 0.75

Test
----

Flops are replaced by scan flops after the floorplan and stitched by location after global placement into 16
chains. Chains 0 to 14 are on ``pix_clk`` and chain 15 on ``fab_clk``. Each is within 5% of the mean length in its
domain, no chain mixes clocks, and none ends on a synchronizer's first stage. ``scan_out`` is gated by ``scan_en``,
so it is 0 in functional mode. In shift mode both clocks run at 25 MHz, with ``scan_en`` and ``test_mode`` at 1.

With about one cell in five a flop, the block has about 21,000 flops (estimate), or 21,000 / 16 = 1,310 a chain on
average. The fabric domain holds only about 150 of them, so chain 15 is short and chains 0 to 14 hold about
(21,000 - 150) / 15 = 1,390 each. One load then takes 1,390 x 40 ns = 56 us.

Clock gates (``clock_gate``, which wraps sg13g2_slgcp_1) are placed by function. Each coefficient word group is
gated on its write strobe, the line buffer and filter pipelines on line activity, each lane on the OR of the valid
bits of all its stages through the port-B write and the class capture, and the table builder on its busy flag. A
gate never stops a pipeline that still holds valid data. ``test_mode`` forces every gate on and bypasses both reset
synchronizers.

The spare cells' flops are kept out of the chains. Each spare flop's clock pin is tied low through a tie cell, so
no spare input floats, and the respin reconnects the chosen flop to a clock leaf and a chain in metal.

Floorplan
---------

Outline
~~~~~~~

The core is a 1.6:1 rectangle at 66% starting utilization of cells and macros. It is fixed at RTL freeze from the
synthesized cell area A_cells:

.. code-block:: text

   A_core = (A_cells + 1.616 mm2) / 0.66      H = sqrt(A_core / 1.6)      W = 1.6 H

The plan's first estimate was 105,000 cells of 18.1 um2 on average, or 1.90 mm2, which gave a core of about
2,920 x 1,825 um. The first synthesis at four lanes came out smaller (section Sizing), and the outline follows the
synthesized area, not the estimate.

Frozen outline
~~~~~~~~~~~~~~

The RTL freeze takes the synthesis of run R10: 81,471 cells with a total area of 2,925,184 um2, of which the 14
macros take 1,615,723 um2, so A_cells is 1.309 mm2.

.. code-block:: text

   A_core = (1.309 + 1.616) / 0.66 = 4.432 mm2      H = sqrt(4.432 / 1.6) = 1,664.4 um      W = 2,663.0 um

The flow snapped that outline to whole sites of 0.48 um and rows of 3.78 um, which gave a core of 2,663.04 x
1,659.42 um (1.605:1, 66.2% at the start) and, with core margins of 10 um, a die of 2,683.255 x 1,684.535 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - (0, 0) to (2,683.255, 1,684.535) um
   * - Core (the rows)
     - (10.08, 11.34) to (2,673.12, 1,670.76) um, 439 rows of 5,548 sites
   * - ``die_area_um2``
     - 4,520,020

The freeze is applied: the flow takes this die and core as fixed values (``DIE_AREA`` and ``CORE_AREA``)
instead of deriving them from the utilization, so that a later change of the cell count moves no macro or pin.
The core is given as the rows' own extent. With these values the flow rebuilt run R12's layout exactly (run
R13, the same timing, skew and cell counts). The die's width and height round to 2,683.26 x 1,684.54 um; the
exact values are those above, and a die rounded to 10 nm instead moved every pin by 5 nm and gave a different
placement and clock tree (R13 records both). The floorplan check holds the die, the rows and the aspect ratio,
and reports the starting utilization that the outline gives each netlist.

Scan flops add about 16 um2 each after the floorplan, so placement starts near 73%. The clock tree and repair
bring the routed design to about 75%.

Regions
~~~~~~~

Every macro keeps a 40 um keep-out for standard cells along each edge. The regions follow from the macro widths
and the keep-outs, and the centre takes what is left of W.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Region
     - x (um)
     - Contents
   * - West
     - 0 to 1,649
     - two columns of 512x64 macros, 2 x 784.48 + 40 (between the columns) + 40 (keep-out to the centre) =
       1,649 um, with channels A and V between their rows
   * - Centre
     - 1,649 to 1,918
     - register bridge and registers under the AHB pins, test ports, pipeline stages of the A and B paths to the
       lanes, table builder. Its width is W - 1,649 - 1,002 = 269 um.
   * - East
     - 1,918 to 2,920
     - four rows, each a histogram with its decision table at the east edge, 40 + 685.49 + 40 + 236.80 = 1,002 um,
       with channels 01 and 23

If the outline leaves the centre narrower than 250 um, the west region stacks its six macros one to a row, which
cuts it to 784.48 + 40 = 825 um. The frozen outline is such a case. Two columns would leave a centre of only
12 um, so the line buffers stand one to a row in three back-to-back pairs, each pair facing its own channel
(A, V01 and V23), and the centre is 836 um wide. The region bounds and channel heights are computed from the
outline by the floorplan scripts, and the floorplan check holds the placed design to them.

Macro rows
~~~~~~~~~~

Every macro faces its pins to the logic that it serves, R0 with pins south and MX with pins north. No macro is
rotated, so its Metal4 supply pins stay vertical and the horizontal Metal5 straps cross them. The table gives the
placement at the proposed frozen outline (run R10) in die coordinates, at the lower left corner of each macro.
In the west every line buffer starts at the core's west edge, x = 10.08. In the east each histogram is flush with the core's east edge at
x = 1,987.20, and its decision table stands on its west side at x = 1,710.72, aligned with the histogram's pin edge.

.. list-table::
   :header-rows: 1
   :widths: 12 44 14 30

   * - Region
     - Macros
     - Orientation
     - y (um)
   * - West
     - ``u_a_delay0``; ``u_a_delay1``
     - R0; MX
     - 1,477.98; 1,141.56
   * - West
     - ``u_b_line0``; ``u_b_line1``
     - R0; MX
     - 910.98; 574.56
   * - West
     - ``u_b_line2``; ``u_b_line3``
     - R0; MX
     - 343.98; 11.34
   * - East
     - lane 0 ``u_histogram``, ``u_decision``
     - R0
     - 1,447.74
   * - East
     - lane 1
     - MX
     - 858.06 (histogram), 960.12 (table)
   * - East
     - lane 2
     - R0
     - 601.02
   * - East
     - lane 3
     - MX
     - 11.34 (histogram), 109.62 (table)

Lanes 1 and 2 stand back to back with 40 um between them, and so do the west pairs.

Channels
~~~~~~~~

A channel between facing rows needs a keep-out at each macro edge and a band for the wires that run along it.
Long horizontal wires use Metal3 and Metal5 at a 0.42 um pitch (technology LEF), and about half of those tracks are
left for them after local nets and the grid, which gives 2 x (1 / 0.42) x 0.5 = 2.38 wires per um of channel. The
wire counts below are taken at the busiest cut across each channel, from the unit interfaces, and the pin counts
are the macros' functional pins (BIST pins are tied beside the macro). The logic figures use the unit shares in
Sizing at 18.1 um2 a cell and 66% density over the channel's length.

.. list-table::
   :header-rows: 1
   :widths: 8 20 9 9 11 15 14 14

   * - Channel
     - Between
     - Pins
     - Wires
     - Wire band (um)
     - Logic in it (estimate)
     - Needed (um)
     - At the outline (um)
   * - A
     - ``u_a_delay0..1`` and the backs of ``u_b_line0..1``
     - 282
     - 200
     - 84
     - A delay, about 1,500 cells (25 um)
     - 84 + 80 = 164
     - 165
   * - V
     - ``u_b_line0..1`` and ``u_b_line2..3``
     - 564
     - 590
     - 248
     - B path, filters, coefficient banks, about 48,000 cells (820 um)
     - 820 + 80 = 900
     - 1,086
   * - 01
     - lanes 0 and 1
     - 264
     - 285
     - 120
     - two lanes and their output stage, about 9,000 cells (257 um)
     - 257 + 80 = 337
     - 453
   * - 23
     - lanes 2 and 3
     - 264
     - 285
     - 120
     - as channel 01
     - 337
     - 453

Channel A carries the A input, the write data to the bit positions along both macros, the read data and the
delayed A on its way east. Channel V carries B, the write data to four macros, 256 bits of read data into the
vertical filter, the horizontal coefficients (4 taps x 12 bits for each lane) and resampled B. Channels 01 and 23
carry the lanes' A and B inputs, the builder's read, clear and table traffic, the AHB memory path, and the output
bits to the east pins. In the west, channel A takes its minimum and channel V the rest of
1,825 - 3 x 191.34 = 1,251 um. In the east, the two channels share 1,825 - 4 x 219.77 - 40 = 906 um equally.

At the frozen outline the figures change. The stacked west has three channels of
(1,659.4 - 6 x 191.34 - 2 x 40) / 3 = 143.8 um, one for each pair. That is 20 um below the 164 um that channel A
was given above, and the B path and filters move out of the west channels into the 836 um centre instead. In
the east the two channels share 1,659.4 - 4 x 219.77 - 40 = 740 um, 370 um each against the 337 um needed. Run
R10 routed this floorplan with no overflow left after global routing and no marker after detailed routing.

The placer fills the channels with logic, and their mouths are where global routing overflows first. Soft
blockages over the mouths limit the density there wherever global routing shows overflow.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 40 10 40

   * - Edge
     - Ports
     - Pins
     - Place
   * - West
     - ``a_*``; ``b_*``, ``pix_clk``, ``pix_rst_n``
     - 67; 69
     - mouth of channel A; mouth of channel V
   * - East
     - ``out_*``
     - 147
     - lanes 0 and 1 with the markers at the mouth of channel 01, lanes 2 and 3 at the mouth of channel 23
   * - North
     - ``ahb_*``, ``fab_clk``, ``fab_rst_n``
     - 99
     - over the centre region
   * - South
     - ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 34
     - under the centre region

Spare cells
~~~~~~~~~~~

Spare groups (NAND2, NAND4, NOR2, NOR4, inverter, MUX2 and a scan flop with reset) are placed on a square grid
after global placement. No instance may be more than 80 um from a group, and the farthest point of a grid square
is half its diagonal from a corner, so the pitch is at most 80 x sqrt(2) = 113 um. Outside the macros the core
holds (5.33 - 1.616) mm2 / (113 um)² = 290 groups, or 2,030 spare cells. That is 1.9% of 105,000 instances, and
still 1.6% if the clock tree and repair add a fifth, above the 1.5% minimum, which alone would need only 225
groups. Inputs are tied through tie cells, and so is each flop's
clock pin.

Two kinds of group serve the respin alone (section "Respin provisions"). Beside each lane's count increment
stands a detect group: five NAND4, two NOR4 and two inverters of double strength, and two NAND2 of double
strength, at the centroid of the drivers of the lane's ``count_value`` and of the adder's carry-in pins. One more
group, ``spare_sticky_*`` (a scan flop with reset, NAND4, NAND2, inverter, NOR2 and MUX2), stands at the middle of
the four detect groups, or at the nearest place free of macros. Neither counts towards the grid's share.

Lane regions
~~~~~~~~~~~~

Each pair of lanes keeps its logic in a band across the middle of its own channel (lanes 0 and 1 in channel 01,
lanes 2 and 3 in channel 23), sized for the lanes' cells at half density. Left free, the placer drew all four
lanes' logic into channel 01, up to 900 um from the histograms of lanes 2 and 3 (run R14). Nets that one driver
spreads more than 300 um over two lanes or more get a buffer beside each lane's loads, fed from a stronger buffer
beside the driver.

Power grid
----------

The grid has Metal1 rails under the rows, vertical TopMetal1 straps, and horizontal Metal5 straps over the macros.
The block's supply pins are its TopMetal1 straps, and TopMetal2 is left to the chip. Every row rail connects to
every TopMetal1 strap that crosses it through a via stack. The Metal5 straps over each macro connect its
``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins to the TopMetal1 straps above, with at least one ``VDD`` strap over the
periphery band.

.. list-table::
   :header-rows: 1
   :widths: 20 14 16 50

   * - Layer
     - Width (um)
     - Pitch (um)
     - Direction and use
   * - Metal1
     - 0.44
     - 3.78
     - horizontal rails, each ``VDD`` rail serving two rows (7.56 um)
   * - Metal5
     - 4.0
     - 40 (a pair)
     - horizontal, over macros only, 20% of Metal5 there
   * - TopMetal1
     - 6.0
     - 75.6 (a pair)
     - vertical, block supply pins, 38 a net across 2,920 um

Power
~~~~~

The chip budgets the block's power at sustained full rate. Full rate is a pixel group in every cycle of ``a_de``
on every lane, in rows of 512 groups at the least horizontal and vertical blanking of the interface
specification, with B's grid at ratio 1 on both axes. Ratio 1 is the worst case, because B then delivers a line in
every line period and a word in every cycle of ``a_de``, and the B line store writes one buffer while it reads
the other three. At ratio 2 a B line comes in every other period with a word in every other cycle.

Sign-off analyses power at the typical corner (1.20 V, 25 C) on the full-rate window of the bench's workload run
(``+test=workload +seed=1``). The window is eight whole line periods of 556 cycles in a frame of rows of 512
groups, with every pixel drawn evenly over 16 bits and counting on (*Verification of the image fusion engine*,
section "Full-rate section"). A pixel group enters in 92.1% of its cycles (512 of 556), the most that the
interface allows, and so does a B word. The activity of every pin is counted in the window in a simulation of the
routed netlist without cell delays, so glitches are left out. Each design runs at its own period, so the 140 MHz
grade's window is 31.8 us against the base's 34.7 us.

.. list-table:: Power in mW at the typical corner, sign-off (run R40)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Group
     - Base, workload run (R37)
     - Base, full rate
     - Respin, full rate
     - 140 MHz, full rate
   * - SRAM macros
     - 10.8
     - 85.6
     - 85.6
     - 93.5
   * - clock network
     - 10.8
     - 23.2
     - 23.2
     - 25.8
   * - registers
     - 26.6
     - 78.4
     - 78.4
     - 85.0
   * - logic
     - 3.9
     - 22.4
     - 22.4
     - 24.1
   * - total
     - 52.2
     - 209.6
     - 209.6
     - 228.4
   * - SRAM accesses that the timer leaves out (``make macro-access``)
     - 7.3
     - 12.1
     - 12.1
     - 13.3
   * - total with every SRAM access
     - 59.5
     - 221.7
     - 221.8
     - 241.7
   * - current at 1.20 V (mA), with every SRAM access
     - 49.6
     - 184.7
     - 184.8
     - 201.4

The workload column prices the whole workload run of release 1.2's bench (186.5 us), which carries a pixel group
in 16% of its cycles. The respin differs from the base only by its spare cells in use. Leakage is 0.02 mW in every
design, and the 50 MHz fabric domain draws about 0.4 mW.

The SRAMs are priced from the kit's typical Liberty, whose clock-pin energy depends on the state of MEN, WEN and
REN. A 512x64 costs 80.0 pJ a write and 68.9 pJ a read, a port of the two-port 512x32 42.3 and 36.0 pJ, and a
256x16 18.5 and 14.2 pJ. The timer weighs each state by a probability that it takes from each pin's own duty, as
if the pins were independent. The wrappers tie the pins together: the two-port macro's read port drives MEN and
REN from one signal and its write port MEN and WEN, and a single-port macro drives REN as the complement of WEN.
The timer therefore counts a read of the two-port macro in p² of the cycles instead of p, and a read of a
single-port macro in p·(1 - w)² instead of p - w, where p is the enable's duty and w the write's. ``make
macro-access`` repeats the timer's weighting and the true one from the sign-off's own duties and the kit's
Liberty:

.. list-table:: SRAM clock-pin power in mW at full rate, base (R40)
   :header-rows: 1
   :widths: 30 10 18 14 14 14

   * - Macro and port
     - Macros
     - Enable duty (write)
     - Timer
     - Wrappers
     - Left out
   * - A line delay and B line store, 512x64
     - 6
     - 0.925 (0.460 on the A line delay, 0.230 on the B line store)
     - 43.18
     - 51.56
     - 8.38
   * - histogram, 512x32, read port
     - 4
     - 0.862
     - 13.72
     - 15.89
     - 2.17
   * - histogram, 512x32, write port
     - 4
     - 0.921
     - 18.39
     - 19.95
     - 1.56
   * - decision table, 256x16
     - 4
     - 0.921 (0)
     - 6.70
     - 6.70
     - 0
   * - all
     - 14
     -
     - 82.00
     - 94.11
     - 12.12

The decision tables are only read at full rate, so no state is mispriced. The 140 MHz grade leaves out 13.3 mW in
the same way. The histograms' read ports are enabled in 86% of the cycles, less than the pixel groups' 92%,
because a read is skipped where the word that it needs is written in the same cycle, and the word is forwarded
instead.

Release 1.2 estimated the full-rate power by scaling the workload run's instance powers with the shares of
cycles in which each unit works at full rate (its ``make full-rate-power``, removed now that sign-off measures
the figure). The estimate priced every SRAM access as it occurs and assumed a pixel group in every cycle.

.. list-table:: Estimate of release 1.2 against sign-off at full rate, ratio 1, in mW
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Group
     - 128 MHz, estimate
     - 128 MHz, R38
     - Difference
     - 140 MHz, estimate
     - 140 MHz, R38
     - Difference
   * - SRAM macros
     - 105.4
     - 85.6
     - -18.8%
     - 115.3
     - 93.7
     - -18.7%
   * - clock network
     - 23.7
     - 22.6
     - -4.6%
     - 33.7
     - 32.3
     - -4.0%
   * - registers
     - 74.1
     - 77.8
     - +5.0%
     - 81.0
     - 84.8
     - +4.7%
   * - logic
     - 18.4
     - 22.3
     - +21.3%
     - 20.2
     - 23.7
     - +17.5%
   * - total
     - 221.6
     - 208.3
     - -6.0%
     - about 250
     - 234.6
     - -6.2%

The grade's estimate is the 242.4 mW of the scaled base with its clock network raised by 1.30, the ratio that the
grade's larger tree showed on the workload run (R32). Two groups differ by more than 10%:

- SRAM macros. The timer leaves out 12.1 mW (13.3 mW at 140 MHz) of accesses, as the table above shows. The rest of
  the difference, 7.7 mW at 128 MHz, comes from the estimate's pixel group in every cycle against 92.1% of the
  window's cycles, and from the histogram reads that forwarding saves. With every access counted, the macros draw
  97.7 mW, 7.3% below the estimate.
- Logic. The logic cells make 0.160 transitions a cycle in the window, against the 0.121 that the estimate derived
  from the registers, SRAM outputs and ports that drive them. Every pixel of the window is drawn evenly over 16
  bits, so the filters' products and sums change on all their bits, while the workload's pixels, from which the
  estimate scaled, have random magnitudes with mostly zero upper bits. The vertical filter's logic draws 5.5 mW in
  the window against 0.5 mW on the workload run, and the horizontal resampler's 6.8 mW against 1.6 mW, while the
  share of cycles with a pixel group rises from 16% to 92%.

The first estimate of this plan, 240 mW, assumed every SRAM accessed in every cycle (both ports of a two-port
macro), four fifths of the registers clocked and 0.15 transitions a logic cell and cycle. Sign-off at full rate,
with every SRAM access counted, gives 221.7 mW at 128 MHz and 241.7 mW at 140 MHz (run R40).

Static drop
~~~~~~~~~~~

The limit is 3% per rail. Sign-off analyses power at the typical corner, 1.20 V, so the budget is 36 mV a rail.
The share of the drop is the same at the slow corner's 1.08 V, because the current scales with the supply.

The grid was sized with the first estimate of this plan, 240 mW or 200 mA a rail, and with the current density of
its densest part, a two-port macro at 10.2 mA over 0.151 mm2, or 67 mA/mm2 (6.7e-8 A/um2), everywhere. At sustained
full rate, with every SRAM access counted, sign-off gives 184.7 mA at 128 MHz and 201.4 mA at 140 MHz (R40, section
"Power"), within 8% of the sized current. The standard cells are denser in places. The densest 75.6 um tile, input
and line-delay registers with clock buffers, was estimated at 107 mA/mm2 at full rate and 118 mA/mm2 at 140 MHz.
At 118 mA/mm2 in every segment the worst path below drops 3.4 x 118 / 67 = 6.0 mV, 0.5% of 1.20 V and a sixth of
the budget (estimate). Of that, 0.9 mV lies inside the block between a cell and the TopMetal1 straps, and 5.1 mV
along a strap to a TopMetal2 crossing and in its TopVia2, which is the chip's share.

Sign-off feeds the TopMetal1 straps as ideal supplies, so its drop compares with the part inside the block:

.. list-table:: Static drop at sustained full rate, sign-off (run R40)
   :header-rows: 1
   :widths: 22 26 26 26

   * - Rail
     - Base, 128 MHz
     - Respin, 128 MHz
     - 140 MHz grade
   * - ``VDD``
     - 0.77 mV (0.064%)
     - 0.77 mV (0.064%)
     - 0.80 mV (0.067%)
   * - ``VSS``
     - 0.80 mV (0.066%)
     - 0.80 mV (0.066%)
     - 1.43 mV (0.119%)
   * - workload run of release 1.2 (R37), base and grade
     - 0.86 and 0.50 mV
     - 0.86 and 0.50 mV
     - 0.68 and 0.65 mV

The worst drops lie at the block's edges, which are farther from the nearest strap than the core: on ``VDD`` at a
slew buffer of the west edge's inputs (base), on ``VSS`` at a clock leaf buffer (base) and at an output buffer
(grade) of the east edge. The grade's ``VSS`` peak, 1.43 mV, is 60% above the estimate's 0.9 mV inside the block,
and every rail stays below a twentieth of the 3% limit. With the chip's share of 5.1 mV (estimate), the worst path
drops about 6.5 mV, under a fifth of the budget.

Resistances are the technology LEF's:
Metal1 0.135, Metal5 0.103, TopMetal1 0.021 ohm a square, 20 ohm a cut for Via1 to Via4, 4 ohm for TopVia1 and
2.2 ohm for TopVia2. A segment of length L fed from both ends, with a current of i per um and a resistance of r per
um, drops i·r·L²/8.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Segment
     - Arithmetic
     - Drop (mV)
   * - Metal1 rail between straps
     - i = 6.7e-8 x 7.56 = 5.07e-7 A/um, r = 0.135 / 0.44 = 0.307 ohm/um, L = 75.6 um
     - 0.11
   * - via stack, rail to TopMetal1
     - 4 x 20 / 14 cuts + 4 / 6 cuts = 6.4 ohm, 5.07e-7 x 75.6 = 38 uA
     - 0.25
   * - Metal5 strap over a macro
     - 10.2 mA / 685.49 um on one strap, r = 0.103 / 4 = 0.026 ohm/um, L = 75.6 um
     - 0.27
   * - TopVia1, Metal5 to TopMetal1
     - about 20 cuts (0.2 ohm), 1.1 mA
     - 0.23
   * - TopMetal1 strap between TopMetal2 crossings
     - i = 6.7e-8 x 75.6 = 5.07e-6 A/um, r = 0.021 / 6 = 0.0035 ohm/um, L = 900 um
     - 1.8
   * - TopVia2 at a crossing
     - 3 x 3 cuts (0.24 ohm), 5.07e-6 x 900 = 4.6 mA
     - 1.1

The worst path, from a macro to a TopMetal2 crossing, drops 0.27 + 0.23 + 1.8 + 1.1 = 3.4 mV, or 0.3% of 1.20 V
(estimate). With the TopMetal1 straps as sources, as sign-off feeds them, the drop inside the block is about
0.5 mV. With P the crossing pitch in um, the worst path drops 0.5 mV + 1.2 uV·P + 2.2 nV·P², which reaches
36 mV only at P = 3.7 mm, longer than the block. The chip's TopMetal2 straps
are therefore asked to cross at 900 um or less, which keeps the drop at a tenth of the budget so that the power
estimate may be off by a factor of ten.

The rails alone would reach a tenth of the budget only at a strap pitch of about 430 um. The 75.6 um pitch is set instead
by the macros, since the narrowest (236.80 um) must be crossed by at least two straps of each net, and 75.6 um
gives three. The 6 um width lets each crossing with a TopMetal2 strap of the same width hold a 3 x 3 array of
TopVia2 cuts (0.9 um cuts, 1.06 um spacing, 0.5 um enclosure). Currents stay far below the LEF's density limits
(0.4 mA a cut for Via1 to Via4, 15 mA/um on TopMetal1).

Timing budgets
--------------

The slow corner is 1.08 V and 125 C, with 5% OCV (derates 0.95 early and 1.05 late on cells and nets), 0.25 ns
setup and 0.05 ns hold uncertainty. Hold is also checked at the fast corner. The kit's fast SRAM views are
characterized at 1.32 V and -55 C, which is the nearest that the kit has to the fast corner's -40 C.

.. list-table::
   :header-rows: 1
   :widths: 36 16 48

   * - Path
     - Budget (ns)
     - Basis
   * - register to register, pixel domain
     - 6.69
     - 7.8125 - 0.25 uncertainty - 0.34 scan-flop setup - 0.53 clock to output (derated)
   * - ``a_*``, ``b_*`` to the input registers
     - 4.46
     - 7.8125 - 3.1 input delay - 0.25
   * - output registers to ``out_*``
     - 4.06
     - 7.8125 - 3.5 output delay - 0.25, at 20 fF
   * - ``ahb_*`` in and out
     - 10.75
     - 20 - 9 - 0.25
   * - every port in shift mode
     - 29.75
     - 40 - 10 - 0.25
   * - between ``pix_clk`` and ``fab_clk``
     - 7.8125
     - ``set_max_delay -ignore_clock_latency``, no hold check
   * - histogram loop, single cycle
     - 6.69
     - 4:1 word select and 16-bit increment use about 4 ns of it, from the slow Liberty's gate delays
       (estimate)

Port budgets count from the mean clock arrival at the block's registers. Paths longer than about 1 mm (A and
resampled B on their way to the lanes) get a pipeline register. The horizontal phase is registered once a lane
before it fans out to that lane's tap selects and coefficient reads, and selected coefficients are registered
ahead of the multipliers.

The SRAM reads are the tightest paths. Each macro's clock to output is taken from the kit's slow Liberty view
(1.08 V, 125 C) at a clock slew of 0.107 ns and a load of 10 fF (the capture flop's 2.6 fF and its wire), derated
by 5%. The capture flop is a scan flop (sg13g2_sdfrbp_1), whose setup at the slow corner is 0.34 ns for a
0.08 ns data slew and the same clock slew.

.. list-table::
   :header-rows: 1
   :widths: 24 16 16 44

   * - Macro
     - Clock to output (ns)
     - Derated (ns)
     - Left for wire and skew (ns)
   * - 512x64
     - 6.48
     - 6.81
     - 7.8125 - 6.81 - 0.34 - 0.25 = 0.42
   * - two-port 512x32
     - 6.62
     - 6.95
     - 7.8125 - 6.95 - 0.34 - 0.25 = 0.27
   * - 256x16
     - 5.06
     - 5.31
     - 7.8125 - 5.31 - 0.34 - 0.25 = 1.91

The histogram read leaves 0.27 ns, so its capture flops must sit beside the macro's pins, and each SRAM's clock must
arrive no later than its capture flops' clock. The load figure is an assumption of this estimate, and the routed
parasitics replace it.

Fill
----

The kit's density rules hold every layer to a global density and to a density in every window of 800 um (at a
step of 400 um): Activ 35% to 55% globally and 25% to 65% in a window, GatPoly 15% globally, Metal1 to Metal5 35% to
60% globally and 25% to 75% in a window, TopMetal1 and TopMetal2 25% to 70% globally. Before fill the block reached
Activ 32.4%, Metal1 31.9%, Metal2 20.3%, Metal3 24.5%, Metal4 23.8%, Metal5 21.4% and TopMetal1 15.5% (run R19), and
its LEF obstructs Metal1 to TopMetal1 over the whole block, so the chip can't fill inside it. The block therefore
fills every layer that it owns, Activ, GatPoly, Metal1 to Metal5 and TopMetal1. TopMetal2 is the chip's layer
(statement of work; section "Power grid") and gets no fill here; its density is the chip's (*Integration notes*, section "Fill").

Where the fill lives
~~~~~~~~~~~~~~~~~~~~

Fill is a stage of the flow after routing (``flow/fill.mk``), made again for each revision.

- The metal fill goes into the routed database as fill shapes. The DEF then carries it (``FILLS``), the flow's
  stream map writes it to the kit's filler datatype (22) in the GDS, and the GDS stays the database's. The flow's
  extraction reads fill shapes, so the filled layout is timed with its fill. The sign-off's trace of wires and fill
  sees it in the DEF and checks it for shorts.
- The front-end fill (Activ and GatPoly) goes into the GDS's top cell alone, as flat shapes of the filler datatype:
  the database has no front-end layers. No front-end fill shape lies over a cell.

The shapes are made by the project's own KLayout scripts (``flow/metal_fill.py``, ``flow/front_end_fill.py``). The
place-and-route tool's own fill command packs fixed tiles into the free area; with the keep-outs of a first
version (pins, SRAMs, and 1 um beside the clock wires on their own layer) it reached 15.2% of Metal2 fill, 35.4%
in all against the 35% minimum. The own script, which cuts the free area into pieces, reached 18.6% with the same
keep-outs and 16.4% with the final ones (run R22).

The free area of a metal layer is the die less a band along its edge, less every shape of that layer in the
unfilled GDS (cells, SRAMs, wires, vias, pins) grown by the space to metal, less the keep-outs, less its parts
narrower than the fill's minimum width. It is cut by a fixed grid of squares, anchored at the die's origin, with the
fill's space between them; each rectangular piece is a fill shape, and from each other piece the largest rectangles
are taken one after another. A shape so never exceeds the square, and the fill of a region follows from that
region's own shapes. The front-end fill is a fixed grid of units, each an Activ square of 5 um with a GatPoly strip
of 1 um beside it, where the free area holds a whole unit, and smaller squares and strips in what is left; its
free area is the die less every instance's outline grown by 1.5 um. It follows from the instances' outlines alone.

.. list-table::
   :header-rows: 1
   :widths: 16 22 18 18 26

   * - Layer
     - Shape (um)
     - Space between (um)
     - Space to the layer (um)
     - Rules
   * - Activ
     - squares of 5, 2.5 and 1.2
     - 1.0
     - 1.5 from any instance
     - AFil.a, a1, b, c, c1, d, e
   * - GatPoly
     - strips of 1 x 5
     - 0.8, and 1.1 to Activ fill
     - 1.5 from any instance
     - GFil.a to GFil.e
   * - Metal1 to Metal3
     - rectangles of 1 to 5 in a 5 um square
     - 0.42
     - 0.42
     - MnFil.a1, a2, b, c, d
   * - Metal4, Metal5
     - as Metal1
     - 0.42
     - 1.0
     - as Metal1
   * - TopMetal1
     - rectangles of 5 to 10 in a 10 um square
     - 3.0
     - 3.0
     - TM1Fil.a, a1, b, c, d

Metal1 to Metal3 keep the kit's least space to metal, since Metal2's density needs it; Metal4 and Metal5, whose
densities have room, keep 1 um. The band along the die's edge is 1 um on Metal1 to Metal5, 3 um on TopMetal1 and
2 um on the front-end layers, so that the chip's shapes beside the block keep their spaces to the fill.

Keep-outs
~~~~~~~~~

``flow/fill_keepouts.tcl`` writes them from the routed database:

- SRAMs: no fill on Metal1 to Metal4, the layers that they use, over each macro and in a ring of 2 um around it.
  Metal5 and TopMetal1, which the macros do not use, are filled over them between the grid's straps; the macros'
  GDS has no shape on either layer.
- Pins: 2 um around each pin of the block on its layer, so that the chip's wires reach them as the abstract shows.
- Clock nets: 2 um around each wire of a clock net on its own layer, and 0.5 um around it on the layers above and
  below, so that the trees keep close to the load that they were built and timed with.
- Critical nets: the nets of each setup path with less than 0.30 ns of slack at the slow corner before fill (43
  endpoints and 573 nets in R22) keep 1 um on their own layer and 0.5 um on the layers above and below.
- Spare cells: no keep-out. The respin removes the base's metal fill before its change and makes it again
  afterwards by the same rules (section "Respin provisions"), so that its nets are routed with all the room of an
  unfilled layout.

Fill and timing
~~~~~~~~~~~~~~~

Fill adds capacitance to every wire beside, above and below it. The flow's extraction reads the fill shapes of
the database and prices each as a grounded conductor, which is the pessimistic bound for floating fill. The
sign-off's extraction does not see them: its slack on the filled layout is the same to the picosecond as on the
unfilled one (run R22). The effect of fill is therefore measured with the flow's extraction (``make fill-timing``),
and the sign-off's slack with fill is estimated as its slack without fill less the loss that the flow's extraction
shows.

Without keep-outs for timing, the fill cost the worst setup path 0.106 ns at the flow's extraction (0.081 ns before
fill, -0.025 ns after), about 2.5% of its delay, and most paths lost about 0.1 ns. With the critical-net keep-outs
and 1 um beside the clock wires, the worst path still lost 0.060 ns: its launch clock came 0.06 ns later, its
capture clock 0.05 ns later, and its data 0.06 ns slower. Keeping fill 2 um from the clock wires on their own layer
and 0.5 um around them on the layers above and below took the clocks' share back to 0.01 ns and left 0.024 ns of
loss (run R22). Hold at the fast corner gains a little, since the data slows more than the clock.

Respin provisions
-----------------

The next stepping saturates histogram counts at all ones instead of wrapping, inside the update loop, and adds a
sticky saturation bit in ``STATUS[10]``. Both changes are made from spare cells in metal only, within 30 gates each.
The front-end layers through Contact stay identical, no cell moves, and no clock buffer is added or resized.

The base RTL prepares both. Each lane adds a named 1-bit increment signal to the count, driven by a kept
``tie_high`` cell, and the read value of ``STATUS[10]`` comes from a kept ``tie_low`` cell. The operand
``count_value`` of each lane and the status write are kept by name in synthesis, so that the respin can tap
them. The flow's tie repair shares tie cells, so the increment's tie also holds some flops' resets; the respin
moves only the adder's pins off it.

The respin (``make respin``, ``flow/respin/eco.tcl``) drives each lane's increment from an all-ones detect of the
operand, four NAND4, a NOR4 and an inverter of the lane's detect group (24 cells for four lanes). The sticky flag
takes the lanes' events, a NAND2 of each detect group behind ``count[3]``, into ``spare_sticky_*``; where a lane's
``count[3]`` flop stands over 150 um from its group, the value comes through two spare inverters, one from the
grid beside the flop and one from the detect group, so that the flop's output does not drive the long branch. The
flag joins the nearest ``pix_clk`` leaf with a free place under the fanout limit and is spliced into the nearest
chain. A new load goes on the net of the source's buffer tree nearest to it that has a load to spare. The script
counts the cells of each change and stops above 30. The change is a flow variant on the routed database, proved
equivalent to the changed RTL and signed off again with the same limits and a ``[frozen]`` table.

The respin first removes the base's metal fill, routes its change on the unfilled layout, and then runs the fill
stage of section "Fill" on its own database, with its own critical nets. Metal fill is so made again on the
respin's metal layers as a whole rather than cut back around the rerouted nets: the same rules and grid give the
base's fill wherever the wiring and keep-outs are the base's, and a different one only within reach of the
change, with no second method to check. The front-end fill follows from the instances' outlines, which the respin
keeps, so it equals the base's shape for shape and the layer XOR stays empty on the front-end layers, fill
included.

The changed RTL is kept as patches in ``eco/``, so that the frozen sources still build the base. ``make
respin-src`` applies them to a copy, together with the patches of the reference model, the testbench and the
design description, and ``make respin-synth`` synthesizes the copy as the reference of the equivalence proof. The
changed RTL has no use for the two tie modules, so they leave the respin's file list. The respin's registers are
specified in the interface specification, section "Respin revision".

Sizing
------

The block is flat. About 105,000 cells fit one sign-off level at 130 nm, and a lane partition would add abstract,
antenna and flat-timing work without a gain. Rough logic shares at four lanes are 14,000 cells for the vertical
filter, 18,000 for the horizontal resampler, 14,000 for the coefficient banks, 4,000 a lane and 10,000 for the
rest, about 72,000 before scan, clock tree and repair (estimate). The first synthesis counts each unit's cells,
and ``LANES`` takes the value in 2 to 4 that comes nearest 105,000. If the count stays well below 105,000 at four
lanes, the planned size is corrected, never padded, and the outline, region and channel widths are derived again
from the frozen count with the rules above. The limit of 210,000 cells is a ceiling at twice the planned size,
since synthesis settings alone move the count by half.

Speed grade 140 MHz
-------------------

The 140 MHz grade (``fusion_engine_140``) is the base's RTL at a pixel clock of 7.142857 ns, in the base's
outline, with the base's pins, power grid, fill rules and spare grid. Every other target is the base's, including
the port delays of 3.1 ns in and 3.5 ns out, which are the neighbours' own delays and do not scale with the period.
The respin provisions of section "Respin provisions" stay in the grade, so that the same metal-only change can be
tried on it. Tried on the grade's routed database (``make grade-respin``, run R40), the change misses setup by up
to 0.370 ns in the lanes' increment paths, so it does not fit the grade. The grade is a variant of the flow, built with ``GRADE=140`` in a build folder of its own.

What differs from the base, and why:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Step
     - Difference
   * - constraints
     - ``constraints/fusion_engine_140.func.sdc`` sets the period and the crossing bound and reads the base's
       functional constraints. The shift mode is the base's.
   * - synthesis
     - The same script at the grade's period, so that the arithmetic is mapped for 7.14 ns.
   * - floorplan, pins, grid, placement
     - The base's scripts and settings. The starting utilization follows from the grade's own netlist.
   * - clock tree
     - Each SRAM clock pin is scheduled ahead of the registers before the tree is built (below). The tree's
       settings are otherwise the base's.
   * - routing, repair, fill, GDS
     - The base's scripts and settings. After the routed repair, cells that stand more than 80 um from every spare
       group are moved towards their nearest group and their nets are routed again (``flow/spare_reach.tcl``). The
       grade's larger tree pushes spare groups aside when its cells are legalised, and 162 cells ended out of reach
       in run R32. The base has none, so the step changes nothing there.

Budgets at 7.143 ns
~~~~~~~~~~~~~~~~~~~

The period is 0.670 ns shorter than the base's. The slack of each path class in the base's sign-off (run R24, slow
corner, functional mode) shows what each class must gain. The SRAM rows use the budget of section "Timing budgets"
at the grade's period: 7.143 - 6.81 - 0.34 - 0.25 = -0.26 ns for the 512x64 macros and 7.143 - 6.95 - 0.34 - 0.25 =
-0.40 ns for the two-port macros, before wire.

.. list-table::
   :header-rows: 1
   :widths: 30 13 13 44

   * - Path class
     - R24 slack at 7.8125 (ns)
     - Same paths at 7.143 (ns)
     - Fix
   * - histogram read, ``A_DOUT`` to ``rdata``
     - +0.268
     - -0.402
     - read clock ``A_CLK`` about 0.5 ns ahead of the registers
   * - line store and A delay reads (512x64)
     - +0.368 to +0.467
     - -0.30 to -0.20
     - ``A_CLK`` about 0.35 ns ahead
   * - decision table reads (256x16)
     - over +1.2
     - over +0.5
     - none
   * - histogram loop (compare, increment, forward)
     - over +1.7
     - over +1.0
     - none; the stepping's change is judged on the grade's layout in section "Respin on the grade"
   * - coefficient bank read (``coef_index`` to ``coef_rdata``)
     - +0.173
     - -0.497
     - synthesis and repair at the grade's period
   * - horizontal filter (``product`` to ``pair_sum``, ``pair_sum`` to ``total``)
     - +0.228 to +0.335
     - -0.44 to -0.34
     - synthesis and repair at the grade's period
   * - vertical and horizontal coefficient to product
     - +0.309 to +0.377
     - -0.36 to -0.29
     - synthesis and repair at the grade's period
   * - table builder sums and histogram read data into the builder
     - +0.513 to +0.611
     - -0.16 to -0.06
     - repair; the histogram's capture flops keep their clock, so their outgoing paths lose nothing to the advance
   * - reset recovery, ``u_reset_sync_pix`` to the output stage
     - +1.064
     - +0.394
     - none
   * - ``a_*``, ``b_*`` in, ``out_*`` out
     - over +1.0
     - over +0.3
     - none; 7.143 - 3.1 - 0.25 = 3.79 ns and 7.143 - 3.5 - 0.25 = 3.39 ns remain
   * - between ``pix_clk`` and ``fab_clk``
     - about +0.68
     - about +0.01 at one period
     - bound derived from the synchronizers (below)

Crossing bound
~~~~~~~~~~~~~~

The bound on paths between the clocks follows from the register bridge's handshake. The bridge loads the address
and the write flag at the fabric edge that accepts a transfer, the write data one fabric edge later, and raises the
request one fabric edge after that, so the address is stable 40 ns and the data 20 ns before the request rises.
The pixel side samples the request into a two-flop synchronizer, registers its rising edge as ``reg_req``, and
the control registers load the decoded access at the next edge. The first pixel edge that reads the address or data
is therefore at least three pixel periods after the request rises. In the other direction, the read data and
``reg_done`` are loaded at one pixel edge, the acknowledge rises at the next, and the fabric side takes the data two
fabric edges after the acknowledge's first synchronizer flop has sampled it, at least one pixel period plus 40 ns
later. The shortest time between launch and capture is thus 20 ns + 3 x 7.143 ns = 41.4 ns from the fabric side and
7.143 + 40 = 47.1 ns from the pixel side. The grade bounds every crossing path to two pixel periods, 14.29 ns, with
no hold check, which leaves more than 27 ns of that time unused. The base keeps its bound of one pixel period, so
that its constraints are unchanged. The crossing paths are budgeted like the others and must meet the bound at the
slow corner with the 5% derates.

SRAM clock advance
~~~~~~~~~~~~~~~~~~

Each SRAM's read clock is scheduled ahead of the registers in three steps of the clock tree stage.

1. Before the tree is built, ``flow/sram_advance.tcl`` times the placed design with ideal clocks and gives each
   SRAM clock pin a negative clock latency, its advance. The tree builder turns the latencies into skew
   (``-latency_as_skew``), which moves the registers' leaves later and leaves the macro pins at the front of the
   tree, and then removes them.
2. After the tree, a two-port macro's write clock ``B_CLK`` joins the leaf of its read clock ``A_CLK`` (the pins
   are 29 um apart), and the write clock's own leaf buffer is removed.
3. A macro whose read paths still have less than 0.4 ns of slack by the tree's estimate has its capture flops moved
   behind one more buffer on leaves of their own, a round at a time and at most four times, where the paths out of
   the capture flops keep 0.5 ns beyond the delay.

Each clock pin's advance in step 1 is sized on its own from these limits:

* need: the slack that the read paths out of the pin lack against an aim of 0.35 ns.
* room: the setup slack of the paths into the same port (address, data, enables, and the table builder's clear
  write on ``B``) less 0.3 ns, and never more than 0.6 ns. The advance is the smaller of need and room.
* two ports: the read port is asked to lead the write port by 0.2 ns at most. Where the read port needs more, the
  write port is moved up with it as far as its own paths allow. Step 2 then puts both on one edge.
* hold: an earlier macro clock adds hold margin on the paths into the macro. On the paths out of it, the macro's
  clock to output at the fast corner (2.37 ns for the two-port macro) is far above any advance.

The tree builds an asked advance only to about 0.2 ns either way, which is why steps 2 and 3 exist. Asked 0.3 and
0.2 ns apart, a two-port macro's clocks were built 0.35 to 0.5 ns apart (runs R25 and R26). Asked 0.5 ns, the line
stores were led by 0.29 to 0.40 ns and their reads missed by up to 0.32 ns (run R27). Trial trees that corrected the
asks by the tree's own estimate met it within 0.1 ns, but routing then cost the line stores' reads up to 0.3 ns more
(run R29). The line stores' and A delay's capture flops feed paths with 2.4 ns or more to spare (run R30), so a
delay of a few tenths there costs nothing. The histograms' capture flops feed the table builder with 0.2 to 0.9 ns,
and step 3 delays them only where that room holds. The spare groups are held in place from step 1 on, because the
grade's larger tree otherwise pushed the west column's groups 30 um east, out of reach of the cells at the core's
edge (run R32).

``flow/sram_advance.tcl`` writes the sizing of each pin to ``sram_advance.txt`` in the flow's reports. The routed
timing report writes, per pin, its arrival, its lead over its capture flops, and the setup and hold slack of the
paths out of and into its port (``5_route_func.sram_schedule`` in the results).

The skew bound of section "Clock trees" is held over the registers alone in the grade, without the macro pins and
the capture flops that step 3 delays, since both are placed off the tree's balance on purpose, and the insertion
bound of 3.0 ns counts the registers' latest arrival. Each macro's read clock may lead its capture flops by 1.2 ns at
most, which keeps the read's hold margin at the fast corner above 1.5 ns, and a two-port macro's two clocks may
differ by 0.05 ns at most. The floorplan check holds the routed grade to these bounds.

Writes and reads across the two ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The histogram loop reads a word on ``A`` two edges after a pixel enters and writes its update on ``B`` five edges
after it enters (section "Histogram update loop"). A later pixel of the same word is compared with the three updates
in flight and takes the youngest of them, so the macro's read value is used only when the last write of that word
was made at least one edge before the read. A read that would meet a write of the same word at one edge is skipped
and forwarded. The shortest separation between a write on ``B`` and a read of the same word on ``A`` whose value is
used is therefore one period less the read port's lead over the write port. With both ports on one leaf that
lead is at most 0.05 ns, so the separation is at least 7.09 ns, as for any two-port macro clocked on one edge at
140 MHz.

The kit's datasheet for the two-port macro gives each port a one-cycle access and states that the ports have no
conflict handling. It gives no separation between ports beyond that. The plan takes the slow corner's clock to
output, 6.62 ns, as the time within which a port's access completes, and keeps the separation above it. The same
holds for the table builder's reads of words that its clear has written, which are at least one build cycle
apart. The testbench's histogram runs hit one word back to back and 1, 2 and 3 cycles apart (``+test=histogram``),
and the SRAM wrapper asserts in every run that no word is read and written at one edge. A count is still written
within four cycles of its bin address and sees every earlier update.
