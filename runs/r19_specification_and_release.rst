R19 to R20: the B line timing settled, macro LEFs built, release 1.0
=====================================================================

R19: the last B line of a frame and the SRAM LEF copies
--------------------------------------------------------

Two bench runs, ``own_line_late`` and ``own_line_early``, failed on the RTL through R18 (3 and 1 output errors).
Both put a frame's last B line into the period in which the next frame's ``a_vsync`` rises, and both timed the
line's words by the next frame's ``a_de`` offset. The design can't know that offset in that period, because the
next frame's row 0 comes at least one period later, so the RTL times such a line by the offset of its own frame,
the one measured last. The interface specification ("The lead of channel B") now says so, and a line timed
otherwise breaks the word timing, with undefined resampled values and possibly ``WINDOW_MISS``. The RTL is
unchanged. Both runs now time the line by its own frame's offset, check that it lies in the next frame's period,
and pass. They stand outside the sign-off command's twelve runs and run in CI as ``make bench-extra``, with
``make respin-bench-extra`` for the respin's copy, which also runs ``b_early`` there again.

The flow and both sign-off configurations now read copies of the three SRAM LEFs that make builds in
``build/lef`` (``scripts/macro_lef.py``). A copy gives every input pin without an antenna gate area the kit's
0.20085 um2. The kit's LEFs already carry one on every input (284, 312 and 90 pins), so the copies equal them and
the antenna counts did not move:

.. list-table::
   :header-rows: 1

   * - Antenna check in the flow
     - R18 (the kit's LEFs)
     - R19 (the copies)
   * - after global route
     - 17 violations, 1 net
     - 17 violations, 1 net
   * - detailed route, before repair
     - 340 violations, 25 diodes inserted
     - 340 violations, 25 diodes inserted
   * - after routing and after fill
     - 0 nets, 0 pins
     - 0 nets, 0 pins

R19 is ``make signoff`` on a fresh clone of commit ee0be05 with an empty ``build/``, beside the locked limits:
58 minutes, exit 0. The base's DEF equals R18's after the header, so every figure is R18's.

.. code-block:: text

   SIGNOFF PASS fusion_engine: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS fusion_engine_respin: 31 passed; not applicable: rebuilt, levels, faults
   figures: synth_cells=81545 die_area_um2=4.52e+06 cell_area_um2=1.6957e+06 power_mw=52.188
            setup_slack_ns=0.17329 hold_slack_ns=0.039684 timed_endpoints=65372
   SCAN FLUSH PASS: 16 chains            (base and respin)
   RESET X PASS: control outputs known from the assertion through 24 fab_clk cycles after release  (both)
   FLOORPLAN CHECK PASS                  (target checks, with their failing cases)
   Verdict: EQUIVALENT (exit 0)          (respin's routed netlist against the patched RTL)
   XOR PASS: layers that differ or are unknown: 0   (with its selftest)

``lock`` applies in this clone and passed. The faults check caught all eight planted faults (181 s).

``make release`` then ran ``signoff run --release`` on the base in the same clone (22 minutes), which leaves out
the kit's extra DRC rules at this size, as the sign-off command does for every release of over 10,000 cells:

.. code-block:: text

   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF PASS fusion_engine: 31 passed; not applicable: frozen, rebuilt, levels

The extra rules ran once on the same layout (R16, its DEF equal to R19's after the header) and found nothing.
The rows that ``tb/pending`` still holds are the project's own items and are not among the release bars of the
sign-off command, which judges only its own checks. They are listed under "Open items" in the README. Release
1.0 is taken from the next run, R20, on the sources with the specification's corrections and the mutant proof
set-ups, which change no design, flow, constraint or bench file.

The mutant proof set-ups and the specification's least blanking period
-----------------------------------------------------------------------

Between R19 and R20 the mutant proofs gained two set-ups: the decision tables read as logic from the kit's
behavioural model, and a wrapper that holds the B line store to the specification's word timing (``doc/
verification.rst``, "The B line rule"). Each has a failing case that the equivalence checker refutes (12 s and
2 s). Neither settled a survivor: mutant 2 under the B line rule ended without an answer after 1364 s on two
threads, and 12 and 108 at the top with the tables as logic after about 720 s on one thread. Scratch runs of a
testbench variant, kept out of the project because their stimulus breaks the specification, showed 12 and 108 at
``out_data`` only with a frame of more rows than ``A_HEIGHT`` and with a blanking period of 10 cycles. The RTL
itself failed its checks in the second of those runs, and the specification gave no least length for a line
period without an A row. "Line periods and frames" now gives one: the frame's ``a_de`` offset plus ``A_WIDTH`` plus
40 cycles, which every period that the bench plans meets.

R20: release 1.0
----------------

R20 is ``make signoff`` on a fresh clone of commit 9dfd874 with an empty ``build/``, beside the locked limits: 54
minutes, exit 0. ``make release`` followed in the same clone. The base's DEF equals R19's after the header, and
every figure is R19's.

.. code-block:: text

   SIGNOFF PASS fusion_engine: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS fusion_engine_respin: 31 passed; not applicable: rebuilt, levels, faults
   SCAN FLUSH PASS: 16 chains            (base and respin)
   RESET X PASS: control outputs known from the assertion through 24 fab_clk cycles after release  (both)
   FLOORPLAN CHECK PASS                  (target checks, with their failing cases)
   Verdict: EQUIVALENT (exit 0)          (respin's routed netlist against the patched RTL)
   XOR PASS: layers that differ or are unknown: 0   (with its selftest)

``make release`` (``signoff run --release`` on the base), 20 minutes:

.. code-block:: text

   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF PASS fusion_engine: 31 passed; not applicable: frozen, rebuilt, levels

The faults check caught all eight planted faults (164 s). Release 1.0 is taken from commit 9dfd874 on these two
runs. CI on a clean clone of the same commit passed all 22 steps in 15 minutes. The picture in the README is
R20's routed layout.

Metal density
-------------

The sign-off configuration leaves out the kit's density rules, and the block carries no metal fill. ``make
density`` runs them on their own. On R19's layout, the same as R20's, they took 14 minutes and found 76 markers:

.. list-table::
   :header-rows: 1

   * - Rule
     - Measured
     - Least
   * - AFil.g, Activ, global
     - 32.4%
     - 35%
   * - M1.j to M5.j, Metal1 to Metal5, global
     - 31.9%, 20.3%, 24.5%, 23.8%, 21.4%
     - 35%
   * - TM1.c, TopMetal1, global
     - 15.5%
     - 25%
   * - TM2.c, TopMetal2, global
     - 0% (TopMetal2 is left to the chip's grid)
     - 25%
   * - M2Fil.h to M5Fil.h, windows of 800 x 800 um
     - 19, 12, 14 and 23 windows under the least
     - 25%

Metal fill, in the block or by the chip over it, is therefore still needed, and the item stays in ``tb/pending``.
