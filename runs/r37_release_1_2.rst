R37: release 1.2 from a clean checkout, the respin on the grade, and CI in lanes
================================================================================

Machine: 15 cores, 47 GB, a fresh one (no build folder of the earlier runs). The sign-off command's version is
1.6d.

make signoff from a clean checkout
----------------------------------

``make signoff`` ran in a clean checkout of 139cec6 (the design of 0b95063, the release candidate of R36, with the
target check's self-test case at 1.3 ns) with an empty ``build/``, with nothing beside it but the grade's DRC with
the kit's extra rules (below) and the grade's respin run (below), each from a folder of its own. The three builds
are reproducible on this machine: the final DEFs have the md5 sums of R36, that is release 1.1's for the base
(e2620d3c) and the respin (ff585740), and R35's for the grade (99c182a5).

.. code-block:: text

   SIGNOFF PASS fusion_engine: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS fusion_engine_respin: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS fusion_engine_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SCAN FLUSH PASS: 16 chains                                   (base, respin, grade)
   RESET X PASS: control outputs known from the assertion through 24 fab_clk cycles after release   (each)
   FLOORPLAN CHECK PASS                                         (base, grade; the self-test failed its bad cases)
   FILL TIMING PASS                                             (base, respin, grade)
   PINS PASS: SIZE and 418 pins (2 supply) equal, 518 shapes    (grade against base)
   XOR PASS: layers that differ or are unknown: 0               (respin against base)
   PASS: every density rule met on the owned layers; open: TM2.c (1 markers)   (base, respin, grade)

``make signoff`` exited 0 after 178 minutes; the runs beside it made it slower than R36's 113. The respin's
equivalence with the patched RTL was proven in it. Sign-off figures: base setup +0.173 ns and hold +0.040 ns, 52.2
mW on the workload run; respin the same slack, 52.2 mW; grade setup +0.059 ns (the A delay's read,
``u_a_line_delay.u_a_delay0.u_macro`` ``A_DOUT[35]`` to ``rdata[35]``), hold +0.018 ns (``fab_rst_n`` removal at
``u_reset_sync_fab.release_meta``, shift mode, fast corner), 59.8 mW, 81,713 cells at sign-off's count.

The grade's synthesized netlist of this run, the one that the sign-off read, holds 81,727 instances: 14 SRAM
macros, 15 tie cells, 5,460 buffers and 76,238 other cells. The synthesis's own count (81,727, as in R25) includes
the macros. The sign-off's ``synth_cells`` (81,713) counts the standard cells without the macros, and its
``logic_cells`` (76,238) leaves out the buffers and tie cells as well. The base's netlist gives 81,559 and 81,545
in the same two counts, and the respin's 81,615 and 81,601, so each differs by the 14 macros alone. The instances
were counted by cell name in each netlist, and the sign-off's figures were read from its reports.

The grade's setup slack in ``runs/signoff.csv`` was still R32's +0.092 ns; ``signoff run
signoff/fusion_engine_140.toml --only slack --record`` on the same layout wrote +0.059 ns (and the same hold and
period). Its wire length there stays R32's 6.143 m against 6.145 m now, within the record's 2%.

The flow's fill timing, without and with fill (slow corner for setup, fast for hold):

.. code-block:: text

   design  mode   setup without / with fill   hold without / with fill
   base    func   +0.081 / +0.057             +0.085 / +0.089
   base    shift                              +0.036 / +0.036
   respin  func   +0.082 / +0.057             +0.092 / +0.096
   respin  shift                              +0.036 / +0.036
   grade   func   +0.060 / +0.051             +0.074 / +0.073
   grade   shift                              +0.018 / +0.018

The base's sign-off gave setup +0.17329 ns and hold +0.039684 ns: to the picosecond the figures of R20, whose
layout had no fill (R22). Version 1.6d of the sign-off command therefore still does not read the fill in its
extraction, and the 'tool:' row ``signoff_extraction_without_fill`` stays in ``tb/pending`` with this retry
named; ``make fill-timing`` stands in as before.

The releases
------------

In the same checkout: ``make release`` started beside the last half hour of ``make signoff``, once its base and
respin sign-offs had ended, and ``make grade-release`` beside ``make release`` once ``make signoff`` had ended
(with 47 GB, two sign-offs fit side by side; R36's three did not):

.. code-block:: text

   SIGNOFF PASS fusion_engine: 31 passed; not applicable: frozen, rebuilt, levels              (make release, 47 minutes)
   SIGNOFF PASS fusion_engine_140: 30 passed; not applicable: frozen, rebuilt, levels, faults  (make grade-release, 42 minutes)

The kit's extra rules on the grade
----------------------------------

``signoff run`` with a copy of ``signoff/fusion_engine_140.toml`` whose ``[decks] extra_rules`` is true, ``--only
drc``, on the grade's filled GDS (the same file as in the sign-off, md5 aa92abab), outside CI:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4834 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
   deck: ran 862 KLayout rules
   gds/wires: 0 shapes of the database are missing from the GDS
   gds/cells: 0 cells differ between the GDS and the database

The respin on the grade
-----------------------

In R32 the respin's script stopped on the grade's routed database: ``respin: no net
g_lane[0].u_lane.count_value[4]``. The grade's synthesized netlist drives that bit by an inverter from
``g_lane[0].u_lane._0222_`` and reads it only through a second inverter; the grade's routed repair took out the
pair, so no net of the layout carries the bit, and its complement ``_0222_`` does. The script now finds such a
bit's complement from the inverter that drove it in the synthesized netlist (``SYNTH_NETLIST``) and brings it
through the free spare inverter nearest to the bit's NAND4 (``spare_22_12_inv``, 52 um away). On the base the
script takes the same path as before: run on the base's routed database of this checkout, it wrote a database
byte-identical to the one of ``make signoff`` (md5 20faffb7), with the same change report and scan chains.

``make grade-respin`` then ran the change on the grade's routed database (9 s, no router marker, no unrouted
touched net), the room report before and after it, and the equivalence of the changed netlist with the patched
RTL, synthesized at the grade's period: EQUIVALENT (exit 0), with ``scan_en`` held at 0. The room report times the
changed database before its last stage and fill, at the grade's 7.143 ns (``build/grade140/respin/room_grade.txt``,
slow corner):

.. list-table::
   :header-rows: 1

   * - Lane
     - Loop through the operand, grade
     - Increment, grade with the change
     - Saturation event into the sticky flag
     - Increment, base respin at 7.8125 ns (release)
   * - 0
     - +0.891 ns
     - -0.461 ns (``select_oldest`` to ``update_word[31]``)
     - +1.023 ns
     - +0.669 ns
   * - 1
     - +0.953 ns
     - +0.026 ns (``rdata[23]`` to ``update_word[15]``)
     - +1.752 ns
     - +0.322 ns
   * - 2
     - +1.289 ns
     - -0.474 ns (``rdata[14]`` to ``update_word[30]``)
     - -0.326 ns
     - +0.128 ns
   * - 3
     - +0.871 ns
     - -0.167 ns (``select_update`` to ``update_word[15]``)
     - +0.305 ns
     - +0.827 ns

Hold of the changed paths is at least +0.599 ns at the fast corner, and the sticky flag's paths have at least
+0.136 ns of hold and +3.36 ns of setup. The change costs the loops 0.93 to 1.76 ns against their slack before it,
so the stepping does not fit the grade. Room for it would mean moving logic near
the detect groups, that is a new layout of the grade, which this release does not make.

Equivalence of the grade
------------------------

``make equivalence GRADE=140 BUILD=build/grade140`` on the same routed grade: EQUIVALENT (exit 0), with
``scan_en`` held at 0, in 2.3 minutes. ``make signoff`` does not run it; the sign-off's own equiv and rtl checks
passed on the grade.

The grade's layout is R35's (the same DEF), so its picture is ``runs/images/r35_grade_routed.png``.

CI in lanes
-----------

The sequential CI of 26 steps took 66 minutes on this machine, in a clean clone of 139cec6: idle for its first 50
minutes, in which ``formal-all`` took 1,261 s and ``respin-formal-proofs`` 544 s (R21's machine needed 490 s and
187 s for the same proofs), and beside ``make signoff``'s builds from ``signoff-slack`` on. ``scripts/ci.sh`` now
makes the inputs that several steps share first (``ci-prepare``: the macro LEFs and the respin's sources), then
runs three lanes side by side: the front end, the model checker's proofs of both revisions under one job server
of eight (``ci-formal``), and the layout, whose ``final`` step is followed by the sign-off slack beside the other
layout checks. A trial with a stubbed ``make`` showed a failing step failing the run and a step that never ran
counted as failed.

``.ci/run`` on a clean clone of 5afdbec, with ``HOME`` empty, on the idle machine (nothing else ran):

.. code-block:: text

   PASS  ci-prepare  1 s
   PASS  signoff-bench  586 s
   PASS  signoff-respin-bench  397 s
   PASS  ci-formal  1707 s
   PASS  ci-flow  610 s
   PASS  final  375 s
   PASS  signoff-slack  433 s
   PASS  equivalence  352 s
   PASS  check-targets-selftest  127 s
   wall time 1753 s
   27 passed, 0 failed

(nine of the 27 lines; the rest took under three minutes each.) The run took 29.2 minutes, within the 30 that CI
is held to, but with 47 s to spare: the model checker's lane is the critical path, and its proofs ran slower beside
the other lanes (the two proof steps took 1,805 s one after the other on the idle machine, 1,707 s together here).
A slower machine would take CI over 30 minutes.
