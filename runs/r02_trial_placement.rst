R02 to R04: trial placement on the designed floorplan
=====================================================

The netlist of R01 (with the split filter sums) was placed on the floorplan of the plan: a 1.6:1 core at 66%
starting utilization, the six 512 x 64 macros in the west region, the lanes' macros in the east, pins by edge,
the Metal5 and TopMetal1 grid, scan flops swapped in after the floorplan and stitched by location into 16 chains
after global placement, spare groups, and setup repair. Timing is at the slow corner with scan flops, clock
gates, OCV and uncertainty, with ideal clocks.

.. image:: images/r02_placed.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - Figure
     - R02 (no blockage)
     - R03 (centre blockage)
     - R04 (pin-edge bands)
   * - pix_clk setup WNS (ns)
     - -0.101
     - -0.578
     - -1.162
   * - setup TNS (ns)
     - -3.45
     - -3.78
     - -8.57
   * - hold WNS, fast corner, ideal clocks (ns)
     - -0.190
     - -0.199
     - -0.199
   * - global-route overflow (tracks)
     - 2,974
     - 17,088
     - 8,121
   * - share of the die above 100%
     - 0.3%
     - 3.5%
     - 1.2%
   * - instances
     - 97,453
     - 97,495
     - 97,921
   * - starting / placed utilization
     - 66.1% / 73.4%
     - 66.1% / 73.5%
     - 66.1% / 73.6%

R02 gave a core of 2,659.20 x 1,659.42 um (die 2,679.36 x 1,682.10 um), 15 pixel-clock chains of 882 or 883
flops and one fabric-clock chain of 91, and 400 spare groups of seven cells (2.87% of instances, the farthest
cell 77.5 um from a group, measured origin to origin). fab_clk met with 8.65 ns to spare, the crossing bounds with
1.95 ns and reset recovery with 1.74 ns.

Cause and fix
-------------

At the 66% outline the centre region between the west macros and the lanes would be under 250 um with two line
buffers to a row, so the west macros are stacked one to a row, paired to face their channels.

All 181 failing endpoints of R02 were captures of the 512 x 64 read data. The wrapper enabled its capture
register with the read flag, which put a multiplexer between the macro output and the flop::

    6.81 ^ u_b_line_store.u_b_line3.u_macro/A_DOUT[7]
    7.24 v remap33107/Y (sg13g2_a21oi_2)
    7.33 ^ u_b_line_store.u_b_line3.rdata[7]$_DFFE_PP_/D
    -0.33 library setup time   7.23 required   -0.10 slack (VIOLATED)

The macro holds its output until the next read, so every wrapper now captures in every cycle with no enable in
front of the flop. The next worst logic endpoint, a horizontal filter product, had +0.05 ns.

R03 put a soft blockage of 300 um at 50% beside lanes 1 and 2, and R04 40 um bands at 50% along the lane macros'
pin edges. The first piled cells at the channel mouths, the second pushed the SRAM capture registers away from
the macro pins, and both were worse in slack and overflow, so neither is in the flow. R03 and R04 ran on the RTL
before its last change, R02 after it.

Hold is not repaired before the clock tree. No clock tree, routing or sign-off was run at this stage.
