Command reference of the image fusion engine
============================================

The image fusion engine is built, checked and signed off by make from the top of a checkout. Results go to
``build/``. The tools that run each step, and their versions, are described in *Tools* (``tools/``). Every layout
stage runs at eight threads, and results repeat exactly at that count.

Three designs share one Makefile. The base and the respin are built in ``build/``. The 140 MHz grade is built in
``build/grade140``, and ``GRADE=140 BUILD=build/grade140`` runs any other target on it, such as ``check-targets``
or ``fill-timing``.

Building
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - Result
   * - ``make``
     - both revisions: synthesis, floorplan, placement, clock trees, routing, fill cells, the fill stage and the
       GDS of the base (``build/flow/final/``), then the respin's change on the routed base, its fill and its GDS
       (``build/respin/flow/final/``), about 7 minutes (409 s in R24)
   * - ``make synth``
     - the synthesized netlist (``build/synth/fusion_engine.v``) with its cell counts by cell and by unit
   * - ``make floorplan``, ``make place``
     - the floorplan and the placed design as DEF (``build/flow/floorplan.def``, ``build/flow/placed.def``)
   * - ``make flow``
     - through placement, with the placed reports, picture and floorplan check
   * - ``make cts``
     - the clock trees with timing repaired behind them, and their timing report (``build/flow/cts.txt``)
   * - ``make route``
     - global and detailed routing, the routed repair and the fill cells, with the routed timing of each mode
       (``build/flow/routed_func.txt``, ``routed_shift.txt``)
   * - ``make final``
     - the GDS and DEF for sign-off, with the fill stage, and a picture of the routed layout
   * - ``make grade``
     - the 140 MHz grade: synthesis at 7.142857 ns through the fill stage and GDS, in ``build/grade140``
   * - ``make early``
     - ``signoff run --early`` on the placed design
   * - ``make handoff``
     - the hand-off views of both revisions and of the grade (*Integration notes*, section "Hand-off views")
   * - ``make fill-image``
     - a picture of one region of the base with its fill (``build/flow/fill_region.png``)
   * - ``make clean``
     - removes everything in ``build/``

Sign-off and release
--------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - Result
   * - ``make signoff``
     - the whole sign-off of the base, the respin and the 140 MHz grade (about 25 minutes each, 15 GB). Then the
       scan flush, the reset simulation, the target checks and the fill timing of the base with their failing
       cases, the respin's scan flush, reset simulation, equivalence and fill timing, the layer XOR with its
       failing cases, the grade's target checks, scan flush, reset simulation and fill timing, and the grade's
       pins against the base's. The density rules of all three run beside them. It fails unless every verdict
       is SIGNOFF PASS.
   * - ``make release``
     - ``signoff run --release`` on the base: every check, and nothing open
   * - ``make grade-release``
     - ``signoff run --release`` on the grade

Respin
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - Result
   * - ``make respin``, ``make respin-report``
     - the respin's change on the routed base, and the timing of the paths that it changes on both revisions
       (``build/respin/room.txt``)
   * - ``make xor``
     - the layer XOR of the respin's GDS against the base's on every front-end layer (``build/respin/xor.txt``)
   * - ``make respin-src``
     - the respin's sources in ``build/respin/src``: ``rtl/``, ``model/``, ``tb/`` and ``design.json`` with the
       patches of ``eco/``
   * - ``make respin-synth``
     - synthesis of the respin's RTL into ``build/respin/synth``
   * - ``make signoff-respin-bench``
     - ``signoff run --only lock,design,bench`` on the respin's sources
   * - ``make grade-respin``
     - the respin's script on the grade's routed database, outside the release. It writes the room report of the
       changed paths before and after the change (``build/grade140/respin/room_grade.txt``) and proves the
       changed netlist equivalent to the patched RTL.

Checks beside the sign-off
--------------------------

Every check of the project's own has a case that must fail. For most checks it is run by the target of the same
name with ``-selftest`` appended. The structure check's case is a planted fault of the sign-off's ``faults`` check.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - Result
   * - ``make check-floorplan``
     - the placed design held to the floorplan and scan targets. The self-test flips one line buffer between R0
       and MX and moves the die 5 nm off the frozen outline.
   * - ``make check-targets``
     - the routed design held to the same targets, with spare cells, wiring layers and clock trees. A skew over
       its bound, an SRAM clock 1.3 ns ahead, a design without spares and a wire on TopMetal1 must each fail.
   * - ``make scan-flush``, ``make reset-x``
     - the scan flush through every chain and the reset simulation of the routed netlist in the simulator
   * - ``make equivalence``
     - equivalence of the routed netlist with the RTL
   * - ``make density``
     - the kit's density rules on both revisions' GDS, held to every rule on the owned layers with TopMetal2's
       TM2.c open (12 to 15 minutes a revision). ``make density-selftest`` shows the check failing on the
       unfilled GDS, a missing rule and an unread layer.
   * - ``make fill-timing``, ``make respin-fill-timing``
     - the flow's timing of each revision's final database, with its fill in the extraction, against the same
       database before fill. It fails on negative slack with fill (``make fill-timing-selftest``).
   * - ``make compare-pins``
     - the grade's LEF abstract against the base's, outline and every pin shape, exactly. ``make
       compare-pins-selftest`` shows it failing on a pin moved by 0.005 um.
   * - ``make antenna-strict``
     - the stricter antenna deck on the base GDS, outside CI (about 20 minutes)
   * - ``make status-stages``
     - the two ``fab_clk`` stages of the pixel-reset status in the synthesized netlist

Verification and power
----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - Result
   * - ``make mutant-proofs``
     - proof that a surviving mutant of the RTL equals the RTL at its module's ports, with a self-test
       (``mutant-proofs-selftest``)
   * - ``make formal-all``
     - the model checker's proofs of the surviving mutants under the specification's input rules, with their
       reachability runs and self-tests, eight at a time (8 minutes in R21). ``make respin-formal-proofs`` runs
       the proofs on the respin's sources.
   * - ``make bench-extra``, ``make respin-bench-extra``
     - the bench runs beyond the sign-off command's twelve, on the base and on the respin's sources
   * - ``make bench-schedule``
     - every run of ``design.json`` in the project's simulator and in Verilator, each of which must pass and print
       the same stimulus line, with a self-test (``bench-schedule-selftest``)
   * - ``make macro-access``
     - the SRAMs' clock-pin power in the sign-off's power window of each design, as the timer prices it from
       independent enable duties and as the wrappers tie the enables (*Design plan of the image fusion
       engine*, section "Power"), with a self-test (``macro-access-selftest``); ``make signoff`` runs both

Continuous integration
----------------------

The test command is ``.ci/run``. It checks the tools, then runs ``make ci``, which is what continuous integration
runs. It first makes the inputs that several steps share (``make ci-prepare``: the macro LEFs and the respin's
sources). Then three lanes run side by side, each step of a lane in order. The model checker's proofs of both
revisions share one job server of ten and start longest first. In the layout lane the checks that read only the
placed or routed database run beside the final stage, and once the layout is final the sign-off slack, the
equivalence and the other checks run side by side. Every step is a make target and is reported in a fixed order
with its time, and a step that did not run counts as failed.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Lane
     - Steps
   * - front end
     - ``signoff run signoff/fusion_engine.toml --only lock,design,bench,coverage,mutants``, the same run with
       ``--only lock,design,bench`` on the respin's patched sources (``signoff/fusion_engine_respin.toml``),
       ``--only lock,design`` on the 140 MHz grade's configuration without a layout of the grade, the bench runs
       outside the sign-off command's list on both revisions with a failing case, the mutant proofs with their
       failing case, and the copies of the SRAM LEFs with their failing cases
   * - model checker
     - the model checker's mutant proofs with their failing cases, and the same proofs on the respin's sources,
       both revisions under one job server of ten, longest first (``make ci-formal``)
   * - layout
     - the flow at full size through detailed routing, failing on a router marker, an open net or supply, an
       illegal macro or an unconstrained endpoint, with its failing case (one net without its wires), then the
       final layout, built with its fill stage
   * - after the layout
     - ``signoff run --only slack,electrical`` on the routed and filled design, which fails on negative slack
       that ``tb/pending`` does not list, beside ``signoff run --early`` on the placed design, the floorplan and
       target checks, equivalence of the routed netlist with the RTL, the scan flush and the reset simulation,
       the structure check of the pixel-reset status, and the pin comparison's failing cases on the base's
       abstract

The density rules and their failing cases do not run in CI (``make density``, ``make density-selftest``, about
15 minutes each). On a clean clone of 5afdbec, on an idle machine with 15 cores, CI passed 27 of 27 steps in 29.2
minutes (1,753 s, run R37). The sequential CI of 26 steps, before ``ci-prepare`` was added, had taken 66 minutes
on the same machine (R37).

Folders
-------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Folder
     - Contents
   * - ``doc/``
     - the plan, the interface specification, the integration notes, the test plan, the design review table and
       this command reference
   * - ``rtl/``
     - SystemVerilog, one module per file
   * - ``eco/``
     - the respin's RTL and test changes, as patches that make applies to a copy of the frozen sources
   * - ``model/``, ``tb/``
     - the reference model and the self-checking testbench
   * - ``constraints/``
     - SDC by mode (functional and scan shift)
   * - ``flow/``
     - the flow's configuration and Tcl hooks (floorplan, pins, power grid, scan, spares, placement, clock trees,
       routing, the routed repair and the GDS)
   * - ``tools/``
     - the tool layer: every command of the synthesis, layout, simulation and equivalence tools, with their
       versions and the step each one runs
   * - ``scripts/``, ``tests/``
     - the project's own checks, their failing cases, and the netlist simulations
   * - ``signoff/``
     - sign-off configuration, the specification's limits and the list of open items
   * - ``runs/``
     - the table of runs, a record of each run that decided something, and the releases
