R25 to R36: the 140 MHz speed grade
===================================

The grade is the base's RTL at a pixel period of 7.142857 ns (*Design plan of the image fusion engine*, section
"Speed grade 140 MHz"), built with ``GRADE=140`` in its own build folder at eight threads. Synthesis at the
grade's period gave 81,727 cells (the base's 81,559), so the starting utilization in the frozen core is 66.3%.
These are the synthesis's own counts, which include the 14 SRAM macros. The sign-off's ``synth_cells`` counts the
standard cells of the same netlist without the macros: 81,713 for the grade and 81,545 for the base (R37).
Every run shares the synthesis, floorplan and placement of R25; R26 to R34 change only the clock tree stage and
what follows it. The figures are the flow's routed report (``routed_func.txt``, extracted at the slow and fast
corners as the sign-off prices them) read as each run ended. The build folders of R26 to R31 were later rebuilt
from CTS by a ``make`` whose scripts had moved on, so those runs can no longer be inspected; the figures below
were read before that.

The worst paths of the base at 7.143 ns were the SRAM reads: the histograms' two-port macros at -0.40 ns and the
512x64 line stores and A delay at -0.30 to -0.20 ns before any change, and the coefficient read and filters at
-0.50 to -0.29 ns. Synthesis and repair at the grade's period closed the logic paths in every run; every miss
below is an SRAM read.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 10 10 24

   * - Run
     - Clock stage
     - Setup (ns)
     - Hold (ns)
     - Shift hold (ns)
     - What limited it
   * - R25
     - each clock pin asked for an advance before the tree (aim 0.35 ns, at most 0.7 ns), the two-port read port
       up to 0.3 ns ahead of its write port
     - +0.055
     - +0.068
     - 
     - read clock led its capture flops by up to 0.913 ns; two-port clocks built 0.45 ns apart; the pixel reset's
       synchronizer flop on the port's net (sign-off electrical)
   * - R26
     - as R25, at most 0.6 ns, ports 0.2 ns apart
     - +0.112
     - +0.051
     - +0.017
     - two-port clocks built 0.50 ns apart; port buffer as R25
   * - R27
     - one advance per macro, at most 0.5 ns, input ports behind a buffer
     - -0.321
     - +0.085
     - +0.037
     - line stores led by only 0.29 to 0.40 ns
   * - R28
     - as R27, at most 0.6 ns
     - -0.344
     - +0.083
     - 
     - line stores led by 0.24 to 0.32 ns
   * - R29
     - three trial trees correct the asks by the tree's own estimate
     - -0.125
     - +0.082
     - 
     - routing cost the line stores' reads up to 0.3 ns against the tree's estimate; insertion 3.084 ns over the
       3.0 ns bound
   * - R30
     - as R26, then the write clock joins the read clock's leaf
     - -0.118
     - +0.094
     - 
     - A delay and line stores at -0.12 to -0.03 ns
   * - R31
     - as R30, aim 0.45 ns
     - -0.158
     - +0.103
     - 
     - line stores at -0.16 to 0.00 ns
   * - R32
     - as R30, then capture flops of reads under 0.4 ns by the tree's estimate delayed a buffer a round
     - +0.078
     - +0.074
     - +0.018
     - one repair buffer at the core's west edge 103.2 um from a spare group, after the tree pushed the west
       column's groups 30 um east
   * - R33
     - as R32, spare groups held in place through the tree
     - -0.147
     - +0.096
     - +0.026
     - histogram lanes 1 and 2 led by only 0.44 and 0.33 ns
   * - R34
     - as R33, capture aim 0.7 ns, five rounds
     - -0.171
     - +0.092
     - 
     - SRAM reads
   * - R35
     - as R32, then at the routed stage every cell beyond 80 um of a spare group is moved towards its nearest
       group, the rest locked, and its nets routed again
     - +0.060
     - +0.074
     - +0.018
     - nothing: every item of the floorplan and target check met

The tree builder turns an asked latency into skew only to about 0.2 ns either way, and differently from one run to
the next for the same ask, so the SRAM reads move by that much between runs that differ elsewhere. The two-port
macros' clocks built apart (R25, R26) would have cut the time between a write and a later read of one word below a
period, which the plan avoids by joining the write clock to the read clock's leaf (R30 on). Delaying capture
flops after the tree (R32) is deterministic and closed every read, but held spare groups (R33) changed the tree
and lost two histogram reads again.

R32 was the first layout that met every SRAM read with both two-port clocks on one leaf. Its sign-off run
(``signoff run signoff/fusion_engine_140.toml --record`` on R32's build, which wrote the grade's rows of
``runs/signoff.csv``):

.. code-block:: text

   SIGNOFF PASS fusion_engine_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: setup_slack_ns=0.092299 hold_slack_ns=0.018187 power_mw=59.792 cell_area_um2=1.7146e+06

The project's own checks on R32 found one miss. The floorplan and target check failed on the spare reach: 162
cells stood more than 80 um from every spare group centre, the farthest the repair buffer ``load_slew28846`` at
(10.08, 846.72) um, 103.2 um away, because the grade's larger tree had pushed the west column's groups 30 um east
when its cells were legalised. Every other item passed: register skew 0.492 ns (slow) and 0.236 ns (fast),
insertion 2.634 and 1.084 ns, SRAM leads 0.007 to 1.032 ns (at most 1.2), two-port clocks 0.001 ns apart (at most
0.05), spares 2.78%. SCAN FLUSH PASS (16 chains), RESET X PASS, fill timing PASS (setup +0.078 ns without fill and
+0.051 ns with it, hold +0.074 and +0.073 ns, shift hold +0.018 ns), and PINS PASS against the base (418 pins, 518
shapes).

R35's routed layout does not differ visibly from the base's (README picture, R22):

.. image:: images/r35_grade_routed.png
   :width: 480

R33 held the spare groups in place through the tree, which changed the tree and lost two histogram reads. R35
leaves the tree as in R32 and moves the cells instead, after the routed repair (``flow/spare_reach.tcl``): 162
cells moved by up to 33 um, among them capture flops of the 512x64 macros and their delayed clock buffers, none
left beyond 80 um, setup +0.078 ns before the move and +0.060 ns after it in the flow's extraction, no router
violation, and the floorplan and target check passed. The same step finds no cell beyond reach in the base, whose
DEF stays equal to release 1.1's.

SRAM schedule of R32 (``5_route_func.sram_schedule``; lead over the capture flops, slow corner, and setup and
hold slack out of and into the port):

.. code-block:: text

   macro                                   pin    lead_ns  setup_out  setup_in  hold_out
   g_lane[0].u_lane.u_decision.u_macro     A_CLK  0.026    1.194      2.818     1.688
   g_lane[0].u_lane.u_histogram.u_macro    A_CLK  0.907    0.401      2.745     1.851
   g_lane[0].u_lane.u_histogram.u_macro    B_CLK  0.907               1.324
   g_lane[1].u_lane.u_histogram.u_macro    A_CLK  1.032    0.522      2.747     1.807
   g_lane[2].u_lane.u_histogram.u_macro    A_CLK  0.813    0.299      1.436     1.813
   g_lane[3].u_lane.u_histogram.u_macro    A_CLK  0.761    0.261      1.804     1.815
   u_a_line_delay.u_a_delay0.u_macro       A_CLK  0.658    0.091      4.682     1.879
   u_a_line_delay.u_a_delay1.u_macro       A_CLK  0.707    0.154      4.549     1.867
   u_b_line_store.u_b_line0.u_macro        A_CLK  0.810    0.203      4.665     1.756
   u_b_line_store.u_b_line3.u_macro        A_CLK  0.780    0.190      3.948     1.781

The respin's script stopped on R32's routed database (``make GRADE=140 respin-report``): ``respin: no net
g_lane[0].u_lane.count_value[4]``. The grade's routed repair renamed the net of that operand bit, so the tap that
the stepping's change needs is no longer found by name, and the change's slack at 7.143 ns was not measured.

Fill timing of release 1.1
--------------------------

The base and the respin were rebuilt from this project's scripts with ``make final respin`` (9 min 57 s at four
threads); both DEFs equal release 1.1's byte for byte (md5 e2620d3c for the base, ff585740 for the respin), and the
GDS files differ only in their date records. ``make fill-timing respin-fill-timing fill-timing-selftest`` then
timed release 1.1's fill with the flow's extraction (slack in ns, setup at the slow corner, hold at the fast one):

.. list-table::
   :header-rows: 1

   * - Design, mode
     - Setup without fill
     - Setup with fill
     - Hold without fill
     - Hold with fill
   * - base, functional
     - +0.081
     - +0.057
     - +0.085
     - +0.089
   * - base, shift
     - +17.752
     - +17.720
     - +0.036
     - +0.036
   * - respin, functional
     - +0.082
     - +0.057
     - +0.092
     - +0.096
   * - respin, shift
     - +17.752
     - +17.720
     - +0.036
     - +0.036

Both tables end in FILL TIMING PASS. The self-test failed the check on six bad inputs (negative setup with fill,
negative shift hold, a missing hold line, a value with a unit, an extraction fault, a missing file) and passed it
on the real figures. R22's shift hold with fill, +0.037 ns, was taken on the fill before its last fix.

R36: make signoff and the releases from a clean checkout
--------------------------------------------------------

R36 is ``make signoff`` in a clean checkout of 0b95063 with an empty ``build/``, then ``make release`` and ``make
grade-release`` in the same checkout, started as soon as the builds were done. All three builds took 15 minutes.
The base's and the respin's DEFs equal release 1.1's (md5 e2620d3c and ff585740), and the grade's equals R35's
(99c182a5), so R35's layout is what the committed flow builds.

.. code-block:: text

   SIGNOFF PASS fusion_engine: 31 passed; not applicable: frozen, rebuilt, levels              (make signoff)
   Killed                                                                                       (make signoff, respin)
   SIGNOFF PASS fusion_engine_140: 30 passed; not applicable: frozen, rebuilt, levels, faults  (make signoff)
   SIGNOFF PASS fusion_engine: 31 passed; not applicable: frozen, rebuilt, levels              (make release, 1,905 s)
   SIGNOFF PASS fusion_engine_140: 30 passed; not applicable: frozen, rebuilt, levels, faults  (make grade-release, 1,731 s)
   SIGNOFF PASS fusion_engine_respin: 31 passed; not applicable: rebuilt, levels, faults       (run again alone)

The respin's sign-off inside ``make signoff`` was killed by the kernel for want of memory (15 GB at its end), while
``make release``, ``make grade-release`` and the density runs went beside it; the machine has 48 GB. It was run
again alone in the same checkout, with the command that ``make signoff`` runs. The target check's self-test also
failed in ``make signoff``: its case of an SRAM clock 0.85 ns ahead was written when the lead bound was 0.8 ns and
no longer exceeded the plan's final 1.2 ns. With the case at 1.3 ns (the next commit) it passed in the same
checkout. Every other project check passed. ``make signoff`` itself therefore ended with a failure, after 113
minutes.

The grade's worst setup path at the slow corner is the A delay's read, ``u_a_line_delay.u_a_delay0.u_macro``
``A_DOUT[35]`` to ``rdata[35]``, +0.059 ns, and its worst hold is the removal of ``fab_rst_n`` at
``u_reset_sync_fab.release_meta``, +0.018 ns (shift mode, fast corner); the worst functional hold is +0.052 ns.

Not run on the grade: the DRC with the kit's extra rules (started on R35's GDS and stopped after 15 minutes to free
memory for the sign-off), and ``make equivalence`` outside the sign-off's own equivalence check.
