Runs
====

One row for each run that decided something. Setup slack is at the slow corner (1.08 V, 125 C) with 5% derates
and 0.25 ns uncertainty, hold at the fast corner; before the clock tree both use ideal clocks. Routed figures
marked "sign-off" come from the sign-off command, the others from the flow's own timing at maximum RC. Overflow is the
global router's count of overflowed tracks. Area is the standard-cell area without fill, decap and taps.

The releases, with their commits, runs, verdicts, results and open items, are described in *Releases*
(`releases <releases.rst>`_).

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
     - Record
   * - R01
     - synthesis
     - -2.63 (no wires)
     - -735
     -
     -
     -
     - 1.31
     - `R01 <r01_first_synthesis.rst>`_
   * - R02
     - placement
     - -0.101
     - -3.45
     - -0.190
     - 2,974
     -
     - 1.64
     - `R02 <r02_trial_placement.rst>`_
   * - R03
     - placement
     - -0.578
     - -3.78
     - -0.199
     - 17,088
     -
     - 1.64
     - `R03 <r02_trial_placement.rst>`_
   * - R04
     - placement
     - -1.162
     - -8.57
     - -0.199
     - 8,121
     -
     - 1.64
     - `R04 <r02_trial_placement.rst>`_
   * - R05
     - routed, GDS, whole sign-off
     - -0.180 (sign-off)
     - -0.18
     - +0.009 (sign-off)
     - 0
     - 0
     - 1.70
     - `R05 <r05_first_full_pass.rst>`_
   * - R06
     - routed
     - -0.015
     - -0.017
     - +0.013
     - 0
     - 0
     - 1.71
     - `R06 <r06_timing_correlation.rst>`_
   * - R07
     - routed
     - -0.231
     - -0.326
     - -0.006
     - 0
     - 0
     - 1.70
     - `R07 <r06_timing_correlation.rst>`_
   * - R08
     - routed, GDS, whole sign-off
     - +0.137 (sign-off)
     - 0
     - +0.043 (sign-off)
     - 0
     - 0
     - 1.69
     - `R08 <r06_timing_correlation.rst>`_
   * - R09
     - routed, sign-off slack check
     - +0.213 (sign-off)
     - 0
     - +0.061 (sign-off)
     - 0
     - 0
     - 1.71
     - `R09 <r09_lane_gate_and_signoff.rst>`_
   * - R10
     - routed, GDS, whole sign-off
     - +0.279 (sign-off)
     - 0
     - +0.059 (sign-off)
     - 0
     - 0
     - 1.70
     - `R10 <r09_lane_gate_and_signoff.rst>`_
   * - R11
     - routed
     - +0.020
     - 0
     - +0.026
     - 0
     - 0
     - 1.70
     - `R11 <r09_lane_gate_and_signoff.rst>`_
   * - R12
     - routed, GDS, whole sign-off
     - +0.278 (sign-off)
     - 0
     - +0.059 (sign-off)
     - 0
     - 0
     - 1.70
     - `R12 <r09_lane_gate_and_signoff.rst>`_
   * - R13
     - routed, GDS (frozen outline)
     - +0.020
     - 0
     - +0.035
     - 0
     - 0
     - 1.70
     - `R13 <r13_freeze_and_closure.rst>`_
   * - R14
     - routed, GDS, respin; slack and electrical
     - +0.102 (sign-off)
     - 0
     - +0.050 (sign-off)
     - 0
     - 0
     - 1.69
     - `R14 <r13_freeze_and_closure.rst>`_
   * - R15
     - routed, GDS, respin
     - +0.123
     - 0
     - +0.058
     - 0
     - 0
     - 1.69
     - `R15 <r13_freeze_and_closure.rst>`_
   * - R16
     - routed, GDS, respin; whole sign-off, DRC with extra rules
     - +0.173 (sign-off)
     - 0
     - +0.040 (sign-off)
     - 0
     - 0
     - 1.70
     - `R16 <r13_freeze_and_closure.rst>`_
   * - R17
     - make signoff from a clean checkout, both revisions
     - +0.173 (sign-off)
     - 0
     - +0.040 (sign-off)
     - 0
     - 0
     - 1.70
     - `R17 <r13_freeze_and_closure.rst>`_
   * - R18
     - make signoff from a clean checkout, both revisions SIGNOFF PASS
     - +0.173 (sign-off)
     - 0
     - +0.040 (sign-off)
     - 0
     - 0
     - 1.70
     - `R18 <r13_freeze_and_closure.rst>`_
   * - R19
     - make signoff and make release from a clean checkout, release bars passed
     - +0.173 (sign-off)
     - 0
     - +0.040 (sign-off)
     - 0
     - 0
     - 1.70
     - `R19 <r19_specification_and_release.rst>`_
   * - R20
     - make signoff and make release from a clean checkout; release 1.0
     - +0.173 (sign-off)
     - 0
     - +0.040 (sign-off)
     - 0
     - 0
     - 1.70
     - `R20 <r19_specification_and_release.rst>`_
   * - R21
     - proofs of the surviving mutants; CI from a clean clone, the flow through detailed routing
     - +0.173 (sign-off)
     - 0
     - +0.040 (sign-off)
     - 0
     - 0
     - 1.70
     - `R21 <r21_mutant_proofs.rst>`_
   * - R22
     - fill stage on both revisions; density, sign-off of the filled base, DRC with extra rules
     - +0.173 (sign-off, without fill); +0.057 with fill (flow)
     - 0
     - +0.040 (sign-off); +0.089 with fill (flow)
     - 0
     - 0
     - 1.70
     - `R22 <r22_fill.rst>`_
   * - R23
     - make signoff and make release from a clean checkout of 2eb7e79; fill markers in the extra rules
     - +0.173 (sign-off, without fill)
     - 0
     - +0.040 (sign-off)
     - 0
     - 0
     - 1.70
     - `R23 <r22_fill.rst>`_
   * - R24
     - make signoff and make release from a clean checkout of 77836a2, extra rules clean; release 1.1
     - +0.173 (sign-off, without fill)
     - 0
     - +0.040 (sign-off)
     - 0
     - 0
     - 1.70
     - `R24 <r22_fill.rst>`_
   * - R25
     - 140 MHz grade, first full run, SRAM clock pins advanced before the tree; sign-off
     - +0.055 (flow); +0.056 (sign-off)
     - 0
     - +0.068 (flow); +0.022 (sign-off)
     - 0
     - 0
     - 1.71
     - `R25 <r25_speed_grade.rst>`_
   * - R26 to R31
     - 140 MHz grade, SRAM clock stage variants (flow only)
     - -0.344 to +0.112 (flow)
     - -
     - +0.051 to +0.103 (flow)
     - 0
     - 0
     - 1.71
     - `R26 <r25_speed_grade.rst>`_
   * - R32
     - 140 MHz grade, write clock on the read clock's leaf, capture flops delayed after the tree; sign-off
     - +0.078 (flow); +0.092 (sign-off)
     - 0
     - +0.074 (flow); +0.018 (sign-off)
     - 0
     - 0
     - 1.71
     - `R32 <r25_speed_grade.rst>`_
   * - R33, R34
     - 140 MHz grade, spare groups held through the tree (flow only)
     - -0.147, -0.171 (flow)
     - -
     - +0.096, +0.092 (flow)
     - 0
     - 0
     - 1.71
     - `R33 <r25_speed_grade.rst>`_
   * - R35
     - 140 MHz grade, cells moved into the spare reach after the routed repair (flow only)
     - +0.060 (flow)
     - 0
     - +0.074 (flow)
     - 0
     - 0
     - 1.71
     - `R35 <r25_speed_grade.rst>`_
   * - R36
     - make signoff, make release and make grade-release from a clean checkout of 0b95063; release 1.2
     - +0.059 (grade, sign-off); +0.173 (base)
     - 0
     - +0.018 (grade, sign-off); +0.040 (base)
     - 0
     - 0
     - 1.71 (grade)
     - `R36 <r25_speed_grade.rst>`_
   * - R37
     - make signoff (exit 0), make release and make grade-release from a clean checkout of 139cec6 on a fresh
       machine; release 1.2; the respin on the grade; the grade's extra DRC rules; CI in lanes
     - +0.059 (grade, sign-off); +0.173 (base); -0.474 (the respin's change on the grade)
     - 0
     - +0.018 (grade, sign-off); +0.040 (base)
     - 0
     - 0
     - 1.71 (grade)
     - `R37 <r37_release_1_2.rst>`_
   * - R38
     - workload run with a full-rate section; sign-off's power and drop at full rate on release 1.2's layouts;
       make signoff from a clean checkout of cb6cf35 failed only the record check (release 1.3 not taken)
     - +0.173 (base, sign-off)
     - 0
     - +0.040 (base, sign-off)
     - 0
     - 0
     - 1.70 (base)
     - `R38 <r38_full_rate_power.rst>`_
   * - R39
     - RTL mends (frame height at row 0, pixel reset release on the bridge's permit); all three designs laid out
       again and signed off, the respin's strobe through two spare inverters
     - +0.292 (base, sign-off)
     - 0
     - +0.050 (base, sign-off)
     - 0
     - 0
     - 1.70 (base)
     - `R39 <r39_rtl_mends.rst>`_
   * - R40
     - formal proofs held to the new RTL; the grade's power record renewed; make signoff (exit 0), make release
       and make grade-release from a clean checkout of 4ba6832; release 1.3; the respin on the grade
     - +0.292 (base, sign-off); +0.133 (grade, sign-off); -0.370 (the respin's change on the grade)
     - 0
     - +0.050 (base, sign-off); +0.041 (grade, sign-off)
     - 0
     - 0
     - 1.70 (base)
     - `R40 <r40_release_1_3.rst>`_
