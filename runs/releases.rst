Releases
========

A release of the image fusion engine is one commit whose ``make signoff``, run from a clean checkout with an empty
``build/``, gave SIGNOFF PASS on every design, followed by ``make release`` in the same checkout (and ``make
grade-release`` from release 1.2 on). Each run named here has its record in this folder (*Runs*).

.. list-table::
   :header-rows: 1
   :widths: 10 12 10 34 34

   * - Release
     - Commit
     - Run
     - Designs
     - Verdict
   * - 1.0
     - 9dfd874
     - R20
     - base and respin, without fill
     - SIGNOFF PASS on both, ``make release`` passed
   * - 1.1
     - 77836a2
     - R24
     - base and respin, with fill on every layer that the block owns
     - SIGNOFF PASS on both, ``make release`` passed, the kit's extra DRC rules clean on the filled base
   * - 1.2
     - 139cec6
     - R37
     - base and respin as in 1.1, and the 140 MHz grade ``fusion_engine_140``
     - SIGNOFF PASS on all three, ``make signoff`` exited 0, ``make release`` and ``make grade-release`` passed
   * - 1.3
     - 4ba6832
     - R40
     - all three designs laid out again after two RTL mends (frame height taken at row 0, pixel reset release
       on the register bridge's permit)
     - SIGNOFF PASS on all three, ``make signoff`` exited 0, ``make release`` and ``make grade-release`` passed

Release 1.3
-----------

Release 1.3 is taken from commit 4ba6832 (local tag ``release-1.3``). It mends two defects of release 1.2's RTL,
in all three designs:

- The input stage decided a frame's last row from the live ``A_HEIGHT``, so a write during a frame moved that
  frame's end. The height is now taken at the frame's row 0 (interface specification, sections "Registers" and
  "Frames and requests").
- A pixel reset pulse shorter than the register bridge's view of it let a write that was answered ERROR take
  effect. The pixel domain now leaves reset only on a permit from the bridge's reset status, so no request raised
  after a pixel reset began is executed (interface specification, section "Resets").

Both mends have a bench run that fails on release 1.2's RTL and passes now, and the second a model-checker proof
(record R39). The base and the grade were laid out again from synthesis, and the respin's metal-only change was
made again on the new base, with its register write strobe brought to the sticky flag through two spare
inverters. Run R40 is one ``make signoff`` from a clean checkout of 4ba6832 with an empty ``build/``, which exited
0 after 84 minutes, followed by ``make release`` and ``make grade-release`` in the same checkout, each sign-off
alone on the machine (record R40):

.. code-block:: text

   SIGNOFF PASS fusion_engine: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS fusion_engine_respin: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS fusion_engine_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS fusion_engine: 31 passed; not applicable: frozen, rebuilt, levels              (make release)
   SIGNOFF PASS fusion_engine_140: 30 passed; not applicable: frozen, rebuilt, levels, faults  (make grade-release)

Every project check in ``make signoff`` passed: the scan flush, reset simulation, target checks, fill timing and
density rules of all three designs, each with its failing cases, the respin's equivalence and layer XOR, the pin
comparison of the grade against the base, and the SRAM access figures of all three.

.. list-table:: Results of release 1.3 (run R40)
   :header-rows: 1
   :widths: 16 28 28 28

   * - Figure
     - Base
     - Respin
     - 140 MHz grade
   * - setup slack (sign-off)
     - +0.292 ns; +0.168 ns with fill (flow)
     - +0.292 ns; +0.162 ns with fill (flow)
     - +0.133 ns at 7.142857 ns; +0.011 ns with fill (flow)
   * - hold slack (sign-off)
     - +0.050 ns (shift, fast), functional +0.100 ns
     - +0.050 ns, functional +0.096 ns
     - +0.041 ns, functional +0.054 ns
   * - power at full rate (typical)
     - 209.6 mW, 221.7 mW with every SRAM access
     - 209.6 mW, 221.8 mW
     - 228.4 mW, 241.7 mW
   * - static drop, VDD and VSS
     - 0.064% and 0.066%
     - 0.064% and 0.066%
     - 0.067% and 0.119%
   * - synthesized standard cells
     - 81,495
     - 81,648
     - 81,951
   * - spare cells
     - 2.80%, farthest cell 75.6 um
     - 24 used for the counts, 20 for the sticky flag
     - 2.73%, farthest cell 77.4 um
   * - density (owned layers)
     - Activ 38.97%, GatPoly 17.74%, Metal1 to Metal5 36.63 to 48.23%, TopMetal1 48.76%
     - within 0.02 points of the base
     - Activ 39.02%, GatPoly 17.66%, Metal1 to Metal5 36.58 to 47.98%, TopMetal1 48.85%
   * - mutants killed, coverage
     - 93.3% (control 90.0%), lines 99.8%, branches 98.9%
     - the same
     - the same

TopMetal2 is 0% on all three, the chip's layer, and TM2.c stays open in ``tb/pending``. The stepping's change
still does not fit the grade: ``make grade-respin`` found it equivalent to the patched RTL and 0.370 ns short of
setup at 7.143 ns (R40), so the grade's release covers the base revision's function only.

The stricter antenna deck found no marker on the filled base and grade (R40). The kit's extra DRC rules (862)
found nothing on the filled base, respin and grade (R40). Open items of release 1.3
are listed in the README, section "Open items".

Release 1.2
-----------

Release 1.2 is taken from commit 139cec6 (local tag ``release-1.2``). It adds the 140 MHz grade,
``fusion_engine_140``, beside the unchanged base and respin. Its design is that of 0b95063, and the commits between
change only the docs, the run record and one self-test case. Run R37 is one ``make signoff`` from a clean checkout
of 139cec6 with an empty ``build/`` on a fresh machine, which exited 0, followed by ``make release`` and ``make
grade-release`` in the same checkout (record R37):

.. code-block:: text

   SIGNOFF PASS fusion_engine: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS fusion_engine_respin: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS fusion_engine_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS fusion_engine: 31 passed; not applicable: frozen, rebuilt, levels              (make release)
   SIGNOFF PASS fusion_engine_140: 30 passed; not applicable: frozen, rebuilt, levels, faults  (make grade-release)

Every project check in ``make signoff`` passed. These are the scan flush, reset simulation, target checks and fill
timing of all three designs, each with its failing cases, the respin's equivalence and layer XOR, the pin
comparison of the grade against the base, and the density rules of all three with TM2.c open. The base's and the
respin's DEFs equal release 1.1's byte for byte, and the grade's DEF equals that of run R35.

The earlier attempt, R36 on 0b95063, gave the same verdicts, but its ``make signoff`` exited with a failure. The
kernel killed the respin's sign-off for want of memory while both releases ran beside it, and the target check's
self-test had a stale case (record R25 to R36).

The stepping's metal-only change does not fit the grade. ``make grade-respin`` runs the respin's script on the
grade's routed database (run R37). The grade's routed repair had taken out the inverter pair around one operand bit
(``count_value[4]`` of lane 0), so the change reads that bit's complement through one more spare inverter, and the
changed netlist is equivalent to the patched RTL. At 7.143 ns the changed increment paths then miss setup at the
slow corner by 0.474 ns (lane 2), 0.461 ns (lane 0) and 0.167 ns (lane 3). Lane 1 keeps +0.026 ns, and lane 2's
saturation event into the sticky flag misses by 0.326 ns. Before the change the same loops have +0.87 to +1.29 ns.
The grade's release therefore covers the base revision's function only. A stepping of the grade would need room
in its layout around the detect groups, that is a new layout of the grade.

Results of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

Figures from the sign-off command are at its slow corner (1.08 V, 125 C, maximum RC) for setup and its fast
corner (1.32 V, -40 C, minimum RC) for hold, with 5% OCV. Power is analysed at the typical corner (1.20 V, 25 C)
on the bench's workload run (``+test=workload +seed=1``), which lasts 186.5 us at 7.8125 ns and 176.6 us at
7.142857 ns (R37), and the static IR drop is computed with that power. Every figure of the base and the respin is
from run R24 (commit 77836a2), whose sign-off figures are those of R17 to R20 (the sign-off's extraction does not
read the fill), unless the cell names another run.

.. list-table::
   :header-rows: 1
   :widths: 16 20 22 21 21

   * - Target
     - Specification
     - Base
     - Respin
     - 140 MHz grade
   * - Pixel clock setup
     - 7.8125 ns, slack >= 0 at every corner and mode
     - +0.173 ns (functional, slow corner, without fill in the extraction). With fill in the flow's extraction
       +0.057 ns against +0.081 ns without (release 1.1's fill, ``make fill-timing``).
     - +0.173 ns (the same worst path). The respin's own paths keep 0.30 ns or more in the flow's report. With
       fill in the flow's extraction +0.057 ns against +0.082 ns without (``make respin-fill-timing``).
     - +0.059 ns (sign-off, R36 and R37, the A delay's read, ``A_DOUT[35]`` to ``rdata[35]``). With fill in the
       flow's extraction +0.051 ns against +0.060 ns without (R37).
   * - Hold and removal
     - slack >= 0 at every corner and mode
     - +0.040 ns (``fab_rst_n`` removal, shift mode, fast corner), hold +0.104 ns. With fill in the flow's
       extraction +0.089 ns functional and +0.036 ns shift, against +0.085 and +0.036 ns without (release 1.1's
       fill, ``make fill-timing``).
     - +0.040 ns, hold +0.104 ns. With fill in the flow's extraction +0.096 and +0.036 ns, against +0.092 and
       +0.036 ns without (release 1.1's fill, ``make respin-fill-timing``).
     - +0.018 ns (``fab_rst_n`` removal, shift mode, fast corner, R36 and R37), functional hold +0.052 ns. With
       fill in the flow's extraction +0.073 ns functional and +0.018 ns shift (R32, R37).
   * - Slew, capacitance, fanout
     - the kit's limits, fanout <= 8
     - met, 19 of 19 items
     - met, 19 of 19 items
     - met (R36)
   * - Throughput
     - 1 pixel per lane per cycle
     - 1.0 (``bench_lane_pixels_per_cycle``)
     - 1.0
     - 1.0 (the base's twelve runs at 7.142857 ns, R32)
   * - Outline
     - 1.6:1 at 66% starting utilization, fixed at RTL freeze
     - die 2,683.255 x 1,684.535 um (``die_area_um2`` 4,520,037, goal 4,519,000 to 4,521,000), core 2,663.04 x
       1,659.42 um (1.605:1), 66.2% at the start, 74.9% routed
     - unchanged (``[frozen]`` outline, pins)
     - the base's die and core, 66.3% at the start, 75.4% routed (R32)
   * - Pin edges, macros, routing layers
     - as planned, signals on Metal1 to Metal5
     - as planned (floorplan check)
     - unchanged
     - the base's. ``make compare-pins`` found 418 pins and 518 shapes equal to the base's LEF (R32).
   * - Spare cells
     - >= 1.5% of instances, <= 80 um away
     - 2.81%, 77.1 um (grid), plus the respin's detect and sticky groups
     - 24 cells for the saturating counts, 18 for the sticky flag (each at most 30)
     - 2.78%, with 162 cells moved into reach after routing, all within 80 um (R35, R36)
   * - Metal-only change
     - no cell moved, added or removed, no clock buffer touched, front-end XOR empty
     - 
     - 0 cells added, removed, moved or resized (``[frozen]`` and goals), 152 nets rerouted, front-end XOR empty
       on 12 layers, the front-end fill included
     - does not fit. On the grade's routed database the change misses setup at 7.143 ns by up to 0.474 ns in
       the lanes' increment paths (``make grade-respin``, R37).
   * - Scan
     - 16 chains, none mixing clocks or ending on a synchronizer
     - 15 x 911-912 on ``pix_clk``, 1 x 91 on ``fab_clk``, all flushed
     - the sticky flag in chain 13 (912), all 16 flushed
     - 16 chains flushed (R32)
   * - Clock trees
     - fanout <= 8, skew and insertion within the plan's bounds
     - ``pix_clk`` skew 0.317 ns, insertion 2.27 ns (slow, flow's report), sign-off clock skew 0.312 ns
     - the sticky flag on an existing leaf (``[frozen]`` clock_tree with one listed exception)
     - register skew 0.492 ns (slow, without the SRAM pins and the delayed capture flops), insertion 2.63 ns,
       SRAM read clocks 0.01 to 1.03 ns ahead of their capture flops (R32)
   * - Cells
     - about 105,000 planned (corrected to the synthesis)
     - 81,545 synthesized standard cells (sign-off's ``synth_cells``), 101,032 placed
     - 81,601 synthesized standard cells from the respin's RTL (sign-off's ``synth_cells``)
     - 81,713 synthesized standard cells at 7.142857 ns (sign-off's ``synth_cells``, R37), 101,839 placed (R37)
   * - Static IR drop
     - <= 3% per rail
     - 0.072% (0.86 mV) on VDD and 0.041% on VSS, the block's own grid from its TopMetal1 pins (sign-off, R24
       and R37, on the power of the workload run)
     - 0.072% (0.86 mV, sign-off, R37, on the power of the workload run)
     - 0.056% (0.68 mV) on VDD (sign-off, R32 and R37, on the power of the workload run at 140 MHz), 0.054% on
       VSS (R37)
   * - DRC, LVS, antennas
     - clean, no waiver
     - clean with fill, with the kit's extra rules clean on the filled base (R24), stricter antenna deck clean
       (R13, without fill)
     - clean with fill (DRC without the extra rules, LVS, antennas)
     - clean (sign-off, R36, R37), with the kit's extra rules clean on the grade's filled GDS (R37)
   * - Density (the kit's rules)
     - Activ 35 to 55%, GatPoly 15%, Metal1 to Metal5 35 to 60%, TopMetal1 and TopMetal2 25 to 70%, 800 um
       windows 25 to 75%
     - met on every owned layer (R24): Activ 38.95%, GatPoly 17.74%, Metal1 44.59%, Metal2 36.63%, Metal3
       39.37%, Metal4 38.86%, Metal5 48.96%, TopMetal1 49.44%. TopMetal2 0%, the chip's layer (open).
     - met on every owned layer (R24), within 0.03 points of the base. TopMetal2 0% (open).
     - met on every owned layer (R36): Activ 39.10%, GatPoly 17.72%, Metal1 44.55%, Metal2 36.48%, Metal3
       38.56%, Metal4 38.88%, Metal5 48.22%, TopMetal1 47.80%. TopMetal2 0% (open).
   * - Equivalence
     - proven
     - sign-off equiv and rtl, ``make equivalence``
     - sign-off equiv and rtl against the patched RTL, ``make respin-equivalence``
     - sign-off equiv and rtl (R36, R37), ``make equivalence`` with ``GRADE=140`` (R37)
   * - Power
     - reported
     - 52.2 mW on the workload run (sign-off, R24 and R37), 10.8 mW of it in the clock network. 221.6 mW at
       sustained full rate (estimate by ``make full-rate-power`` from the sign-off's power of R24, integration
       notes).
     - 52.2 mW on the workload run (sign-off, R37)
     - 59.8 mW on the workload run at 140 MHz (sign-off, R32 and R37). About 250 mW at sustained full rate
       (estimate, 242.4 mW by ``make full-rate-power`` and the grade's larger clock tree, integration notes).

The cell counts are the sign-off's ``synth_cells``, the standard cells of the synthesized netlist. The
synthesis's own count includes the 14 SRAM macros as well, so it is 14 higher in each design (81,727 for the
grade, as in R25). Record R37 gives both counts of each design.

Closed items of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Both revisions are signed off at the statement's targets. The outline was frozen at RTL freeze. The respin is
  equivalent to its RTL and its front-end XOR is empty. The DRC with the kit's extra rules and the stricter
  antenna deck each ran once outside CI (records R13 and R24). The timing of a frame's last B line in the period
  in which the next frame starts is fixed by the interface specification ("The lead of channel B") and checked by
  two bench runs outside the sign-off command's run list (``make bench-extra``).
- Closed since release 1.0: the three mutants that the bench leaves alive (2, 12 and 108). Each changes the
  outputs only for inputs that the specification excludes, so no run of the bench can kill it. The equivalence
  checker gave no answer for them, and the open model checker now proves each one equal to the RTL at the top's
  ports for every input sequence that keeps the interface specification's rules, in parts whose joins are
  written out (*Verification of the image fusion engine*, section "Proofs by the model checker", and ``make
  formal-all``, in CI). The RTL did not change. The interface specification gained an upper bound of 4,095 cycles
  on the ``a_de`` offset, the range of the input stage's period count, which the proof of mutant 2 needs.
- Closed in release 1.1: the block's metal density. Both revisions carry fill on Activ, GatPoly, Metal1 to Metal5
  and TopMetal1 (*Design plan of the image fusion engine*, section "Fill"), and every density rule of the kit
  passes on those layers (``make density``, part of ``make signoff``). The metal fill is in the database, so the
  DEF and the GDS carry it. The front-end fill is in the GDS's top cell.

Open items of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

A miss stands in ``tb/pending``, the list of open items.

- TopMetal2's density rule TM2.c (0% against 25%), listed in ``tb/pending``. TopMetal2 is the chip's layer by the
  statement of work, and the chip's grid and fill over the block bring it into range (*Integration notes*, section
  "Fill"). The sign-off configuration does not run the density deck, since this rule would fail it. ``make
  density`` runs it and holds every other rule, and every other density rule of the kit passes on both revisions.
- A limit of the sign-off command, listed in ``tb/pending`` with a reason that starts with 'tool:'. The sign-off's
  extraction does not read the fill shapes. Its slack was the same with and without them in run R22, and the
  sign-off command's version 1.6d gave the same slack on the filled base again, to the picosecond, in R37. Its
  slack is therefore that of the layout without fill. ``make fill-timing`` and ``make respin-fill-timing``, and
  the same target with ``GRADE=140``, stand in for it. The flow's extraction, which reads the fill, times each
  design with and without its fill and fails on a negative setup slack at the slow corner or hold slack at the
  fast corner with fill in either mode (``make fill-timing-selftest`` shows it failing). On release 1.1's fill the
  worst setup slack with fill is +0.057 ns on both revisions, and the worst hold slack +0.089 ns on the base and
  +0.096 ns on the respin in functional mode, +0.036 ns on both in shift mode.
- The sign-off configuration runs the DRC without the kit's extra rules (``[decks] extra_rules = false``), which
  take 45 minutes on one core a part. They ran once on the filled base layout of R24 and once on the grade's filled
  GDS in R37, outside CI, and found nothing.
- The proofs of the surviving mutants hold under the specification's input rules, and the joins between their
  parts are written arguments (*Verification of the image fusion engine*, section "Open items").
- Not checked: the SRAMs' insides (black boxes in DRC and LVS), and the IR drop beyond the block's own grid from
  its TopMetal1 pins. The static IR drop is the block's own, from its TopMetal1 pins, and leaves the chip's grid
  and bumps to integration.
- Weaknesses that no check shows are listed in *Verification of the image fusion engine* (sections "Resets at
  power-up" and "Not checked").
- The stepping's metal-only change does not fit the 140 MHz grade. On the grade's routed database the change
  misses setup at 7.143 ns by up to 0.474 ns (``make grade-respin``, R37, section "Release 1.2" above). The
  operand bits are kept by name in synthesis, but the grade's routed repair still took out the inverter pair
  around one of them, which the respin's script bridges with a spare inverter.
- The grade's SRAM clock stage relies on the tree builder, which builds an asked advance only to about 0.2 ns
  either way, so a change upstream of the tree can move the SRAM reads by that much (record R25 to R36).
- ``make equivalence`` with ``GRADE=140`` proved the grade's routed netlist equivalent to the RTL once (R37),
  outside ``make signoff``, which leaves ``make equivalence`` to CI and runs the sign-off's own equivalence check
  on all three designs.
- CI took 29.2 minutes on an idle machine of 15 cores (R37), 47 s inside its 30-minute bound. Its critical path is
  the model checker's lane, so a slower machine would take it over the bound.
- The testbench draws two random offsets as arguments of one call, and the simulator evaluates them in the other
  order from Verilator, in which the sign-off runs the bench. The project's own bench runs (``make bench-extra``)
  therefore play another B schedule (12 lines a frame against 11) than the sign-off's runs of the same test. The
  bench is locked, so both stimuli are kept, and the workload duty is measured in Verilator (``make
  workload-duty``).

Release 1.1
-----------

Release 1.1 is taken from commit 77836a2. It adds the block's fill, on every layer that the block owns, to both
revisions. Run R24 is one ``make signoff`` from a clean checkout of that commit with an empty ``build/``,
followed by ``make release`` in the same checkout:

.. code-block:: text

   SIGNOFF PASS fusion_engine: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS fusion_engine_respin: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS fusion_engine: 31 passed; not applicable: frozen, rebuilt, levels     (signoff run --release)
   PASS: every density rule met on the owned layers; open: TM2.c (1 markers)          (make density, both)
   XOR PASS: layers that differ or are unknown: 0

``make signoff`` rebuilt both revisions with their fill (the build took 409 s) and exited 0 after 60 minutes. The
scan flush, reset simulation, target checks, respin equivalence, layer XOR (the front-end fill included) and the
density rules of both revisions passed. ``make release`` passed in the same checkout (22 minutes). The DRC with the
kit's extra rules, which a release of this size leaves out, ran once on the same base GDS outside CI and passed
(R24). An earlier candidate, commit 2eb7e79 (R23), also passed ``make signoff`` and ``make release``, but the
extra rules found 2,940 fill markers in it (MnFil.a1, MnFil.b), fixed at their cause in 77836a2 (record R22 to
R24).

Release 1.0
-----------

Release 1.0 is taken from commit 9dfd874, run R20. It is the design of release 1.1 without fill. R20 is ``make
signoff`` from a clean checkout of that commit with an empty ``build/``, followed by ``make release`` in the same
checkout (record R19 to R20):

.. code-block:: text

   SIGNOFF PASS fusion_engine: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS fusion_engine_respin: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS fusion_engine: 31 passed; not applicable: frozen, rebuilt, levels     (make release)
