R01: first synthesis at full size
=================================

The whole RTL was synthesized flat at ``LANES`` = 4 against the slow-corner Liberty and the kit's LEF, with
registers kept as written. The count by unit answers the plan's cell estimates and chooses ``LANES``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
   * - horizontal_resampler
     - 26,982
     - 2,480
   * - vertical_filter
     - 17,869
     - 1,364
   * - coefficient_bank
     - 13,676
     - 3,084
   * - b_line_store
     - 9,184
     - 1,947
   * - a_line_delay
     - 2,899
     - 1,671
   * - control_registers
     - 2,209
     - 515
   * - table_builder
     - 1,927
     - 190
   * - output_stage
     - 1,140
     - 961
   * - lane (each of 4)
     - 1,091 to 1,113
     - 220
   * - input_stage
     - 788
     - 388
   * - register_bridge
     - 312
     - 94
   * - top level and reset synchronizers
     - 781
     - 6
   * - total
     - 82,167
     - 13,580

Cell area is 1.31 mm2 beside 1.616 mm2 of macros. The synthesis timer, with ideal clocks and fan-out wire
estimates, gave a worst slack of -2.63 ns, on the filters' 16 x 12 products and their pair sums.

Decision
--------

``LANES`` = 4, the top of the accepted range, comes nearest the planned 105,000 cells, so it is kept. The count at
four lanes is 22% under the plan. The lanes are the main difference: each is about 1,100 cells against the plan's
4,000, because the histogram and table live in macros and the loop needs only three forwarded words. The filters
and banks are near their estimates. The planned size is corrected to the synthesized count, about 82,000 cells
before scan, clock tree and repair (about 97,000 once placed, run R02), and nothing is added to reach 105,000. The
locked ``cells`` ceiling of 210,000 and the 150,000 that one sign-off level fits are far above it.

The filter sums were split into two stages after this run, and the filters' worst path then came out at about
-2.4 ns before repair.
