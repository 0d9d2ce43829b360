R09 and R10: the last RTL changes and the whole sign-off
========================================================

Two RTL changes came out of the sign-off runs, each from a failing test, and R10 carries both through the flow
and the whole sign-off.

.. image:: images/r10_routed.png
   :width: 600

Lane clock gate (R09)
---------------------

The gate-level runs of R05 and R08 failed on the final netlist from some random starts:

.. code-block:: text

   fail final/test=histogram,seed=7: fails from seed3: BENCH FAIL, after: 10313.590 ns ERROR build still running
        563 cycles after its start
   fail final/test=ahb,seed=9: fails from seed3: BENCH FAIL, after: 199194.330 ns ERROR PENDING reads 1, expected 0

Traces of the failing starts, read by register name, showed lane 3 (seed 1) and lane 1 (seed 3) keeping their
power-up loop and lookup registers through reset. The lane's clock gate was enabled by pixel valid or any valid
stage bit, and its registers take only the synchronous reset. A lane that powers up with its valid bits clear,
while the synchronous reset starts released, closes its gate at the first edge after ``pix_rst_n`` falls, before
the synchronous reset reaches it. A stuck ``count`` held back every build by a frame, and a stuck ``lookup[3]``
sent the builder's table writes to one word. The synthesized netlist and the RTL fail the same way from such a
state (forced in a scratch copy); the sign-off's three starts of the synthesized netlist had missed it. The gate
now also opens while the synchronous reset is asserted, as the table builder's does.

R09 took the change through the flow. Its sign-off slack check read +0.213 ns setup and +0.061 ns hold, both
modes and every corner passing, after the routed repair's hold target was raised to 0.1 ns.

B line store (R10)
------------------

A new bench run, ``b_early``, reverses the ``a_de`` offsets of two frames, so that the next frame's B line 0
begins before the slot of the previous frame's last row. The line store chose its live window at the slot and
dropped one of the row's own lines: 16 output groups differed and ``WINDOW_MISS`` was set. A flag taken at the
slot now keeps the held window when the period's line has already begun. All 12 runs pass, coverage passes and
the mutants are caught 28 of 30 and 18 of 20.

.. list-table::
   :header-rows: 1

   * - Figure
     - R09
     - R10
   * - synthesized cells
     - 81,826
     - 81,471
   * - core (um)
     - 2,664.0 x 1,663.2
     - 2,663.0 x 1,659.4
   * - routed instances without fill
     - 102,759
     - 101,786
   * - flow's setup WNS at maximum RC, before and after the routed repair (ns)
     - -0.044, -0.047
     - -0.128, +0.026
   * - flow's hold WNS, fast corner (ns)
     - +0.017
     - +0.034
   * - pix_clk skew and insertion, slow corner (ns)
     - 0.345, 2.63
     - 0.219, 2.57
   * - router markers
     - 0
     - 0

Sign-off of R10
---------------

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 1 pins over; worst g_lane[2].u_lane.u_histogram.u_macro/A_ADDR[1]
              0.6817 ns (at most 0.5952)
   PASS  slack        42 of 42 items passed      setup +0.279 ns, hold +0.059 ns
   PASS  gatesim      24 of 24 items passed
   PASS  drc, lvs, antenna, routing, grid, ir, power, equiv, rtl, structure, crossings, clocks, sdc, corners,
         bench, coverage, mutants
   SIGNOFF FAIL fusion_engine (not signed off): 28 passed; failed: electrical

The gate-level runs passed from every start. The one miss was the slew at a histogram address pin. Its driver, a
small OAI gate in the lane, took its input from a buffer that carries the table builder's read address to all
four lanes at a 1.24 ns edge, and passed on a 0.68 ns edge to the pin. The routed repair prices slew at nominal
RC and saw the pin under its limit.

Slew at the SRAM pins (R11, R12)
--------------------------------

R11 raised the routed repair's slew margin from 5% to 25%; the pin was untouched, since the repair's nominal view
still put it under the reduced limit. R12 adds a step to the routed repair: every SRAM input pin whose edge is over
0.45 ns at maximum RC gets a sg13g2_buf_4 in front of it, followed by an incremental route. Two pins were
buffered, with no router marker, and the pin's edge fell to 0.10 ns in the flow's view. Setup and hold in the
flow's view stayed at +0.020 ns and +0.035 ns.

On the routed netlist of R12 the scan flush passed on all 16 chains, the reset simulation passed, each of their
failing cases failed as intended, and the equivalence checker proved the netlist equal to the RTL.

Sign-off of R12
---------------

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   PASS  ir           2 of 2 items passed
   figures: synth_cells=81457 die_area_um2=4.52e+06 cell_area_um2=1.7029e+06 power_mw=52.424
            period_ns=7.8125 setup_slack_ns=0.27796 hold_slack_ns=0.05937
   SIGNOFF PASS fusion_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures were recorded in ``runs/signoff.csv``. The DRC ran without the kit's extra rules, and the IR drop is
static with the block's TopMetal1 pins as ideal supplies. A clean checkout's CI (``.ci/run``) reproduced the
routed design of R12 and passed all 14 steps in 32 minutes, the sign-off slack check included.
