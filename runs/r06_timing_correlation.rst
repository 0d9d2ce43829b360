R06 to R08: the flow's timing brought to the sign-off corner
============================================================

R05 met timing in the flow by 0.29 ns and missed it at sign-off by 0.18 ns. These three runs moved the flow's
pricing of wires to what the slow corner is signed off at, one step at a time. The figures in the last two rows
come from the flow's own timing of the routed design with the LEF's cut resistances and 12% more late
capacitance (``flow/extraction.tcl``), which read -0.10 ns on the failing path of R05 against -0.18 ns at
sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - R06
     - R07
     - R08
   * - change
     - routed repair and reports at maximum RC, LEF cut resistances; capacitance and slew margins of 20%
     - R06 with clock clusters of up to 100 um
     - R07 with all estimates before routing taken from the extraction rules, setup margin 0.15 ns
   * - pix_clk tree buffers
     - 3,551
     - 2,592
     - 2,592
   * - setup WNS before the routed repair (ns)
     - -0.060
     - -0.232
     - -0.761
   * - setup WNS after the routed repair (ns)
     - -0.015
     - -0.231
     - +0.041
   * - hold WNS after the routed repair, fast corner (ns)
     - +0.013
     - +0.001
     - +0.007
   * - router markers
     - 0
     - 0
     - 0

Cause and fix
-------------

R06 showed that the routed repair alone can't close the difference. Its setup repair runs on estimates from the
layer values of the platform's RC script, so it found no violation where the extracted timing had one, and R07,
whose tree placed some leaves differently, ended 0.23 ns short with the repair unable to see it. The estimates
before routing were just as optimistic, so repair after the trees and after global routing left paths that
only looked met.

R08 sets the extraction rules for every estimate of the flow (``flow/parasitics.tcl``), with the LEF's cut
resistances, so that repair before routing prices each wire as extraction does, and the setup margin of 0.15 ns
covers the slow corner's extra capacitance. Global routing repair then started from -1.58 ns on the register
read path of the control registers, which the old estimates had hidden, and closed it. The routed repair ended
at +0.041 ns at maximum RC.

The clock clusters of R07 were kept: 27% fewer buffers on pix_clk for the same insertion delay (1.89 to
2.37 ns against 1.97 to 2.37 ns after the tree).

Sign-off of R08
---------------

The whole sign-off of R08 passed every check but one, with setup +0.137 ns and hold +0.043 ns, where the flow's
own timing had read +0.041 ns and -0.001 ns. The flow's view is therefore kept as a guide for repair, and slack is
judged by the sign-off command.

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  crossings    6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   FAIL  gatesim      11 of 22 items passed
         fail final/test=histogram,seed=7: fails from seed3: BENCH FAIL, after: 10313.590 ns ERROR build still
              running 563 cycles after its start (and every other run of the final netlist alike)
   PASS  drc, lvs, antenna, routing, grid, ir, power, equiv, rtl, clocks, sdc, corners, coverage, mutants
   SIGNOFF FAIL fusion_engine (not signed off): 28 passed; failed: gatesim

The gate-level failure is taken up in R09.
