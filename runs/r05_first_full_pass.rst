R05: first full pass to GDS and the whole sign-off
==================================================

The netlist of the trial (81,368 cells at four lanes) was taken through the clock trees, repair after the trees
with the constraints read again, global and detailed routing on Metal2 to Metal5, antenna repair, the routed
repair, fill cells and the GDS merge, and the sign-off command then ran every check in both modes at every corner.
The whole flow from the netlist to GDS took about 10 minutes at eight threads, and the sign-off 43 minutes.

Flow results
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - After the trees (placement estimate)
     - Routed (flow's extraction, nominal RC)
   * - pix_clk setup WNS (ns)
     - +0.248
     - +0.286
   * - hold WNS, fast corner (ns)
     - +0.100
     - +0.030
   * - router markers
     -
     - 0
   * - instances, without fill
     - 99,491
     - 100,810
   * - utilization
     - 74.7%
     - 74.9%

Global routing left no overflow after its last incremental pass. The tree of pix_clk had 3,551 buffers for
13,688 sinks, and every net of both trees had a fanout of 8 or less. The SRAM clock order needed 5 leaves
delayed behind one more buffer.

Sign-off
--------

.. code-block:: text

   FAIL  structure    6 of 7 items passed
         fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": ahb_htrans[0], b_hsync
   FAIL  crossings    2 of 3 items passed
         fail unlisted/func: 2618 crossings with no [[crossing]] entry: u_control_registers.reg_error (pix_clk) to ...
   FAIL  electrical   16 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 2 pins over; worst rebuffer14585/X 311.1 fF (at most 300), ...
         fail port_buffers: 21 ports meet logic with no buffer or pad between: scan_in[14], scan_in[1], ...
   FAIL  slack        41 of 42 items passed
         fail setup/func/slow_1p08V_125C: -0.17959 ns (at least 0), u_horizontal_resampler.lane_phase[17]$_DFF_PP0_/Q
              to u_horizontal_resampler.tap_coefficients[3][8]$_DFF_P_/D; 1 of 28357 endpoints miss
   FAIL  gatesim      11 of 22 items passed
         fail final/test=histogram,seed=7: fails from seed1, seed3: BENCH FAIL, after: 10313.590 ns ERROR build
              still running 563 cycles after its start (and every other run of the final netlist alike)
   PASS  drc, lvs, antenna, routing, grid, ir, power, equiv, rtl, clocks, sdc, corners, coverage, mutants
   ERROR record       runs/signoff.csv has no row for fusion_engine
   SIGNOFF FAIL fusion_engine (not signed off): 24 passed; failed: gatesim, structure, crossings, slack,
         electrical, record

Every class of check ran once. DRC and LVS were clean, static IR drop passed, and the power figure was 54.4 mW.

Cause and fix
-------------

The setup miss was a path that the flow had met by 0.49 ns. The sign-off extraction sets the cut resistances of
the technology LEF (20 ohm a via), where the platform's RC script gives a tenth of that, and times the slow
corner at 1.12 times the nominal capacitance. Along the failing path a NAND4 of the smallest size drove 330 um of
wire, which the flow priced at 84 fF and the sign-off at 93 fF. With the LEF's cut resistances and 12% more late
capacitance, the flow's own timing of the same layout read -0.10 ns. Runs R06 to R08 carry that into the flow.

The two capacitance misses were 4% and 0.4% over the limit, both from the same 12%; repair of capacitance and
slew now keeps a fifth in hand. The scan ports were stitched after the flow had buffered the ports, so the
stitching now puts a kept buffer at each scan input and output. The two unread inputs and the register
bridge's crossings were added to the sign-off configuration with their reasons.

The gate-level runs of the final netlist failed from two of the three random starts, while every run of the
synthesized netlist passed and the routed netlist was proven equal to the RTL from reset. This miss is still
open and listed.
