R39: frame height taken at row 0, pixel reset release on the bridge's permit, and a new layout of all three designs
===================================================================================================================

Machine: 15 cores, 47 GB. The sign-off command's version is 1.6d. This run changes the RTL, so the base and the
140 MHz grade are laid out again from synthesis and the respin's metal-only change is made again on the new base.

Two defects
-----------

The input stage decided a frame's last row at each row start from the live ``A_HEIGHT``. A write during a frame
moved that frame's end: raised, the frame never ended, a requested build stayed pending and the next frame left
unclassified with ``BUILD_OVERLAP``; lowered, the frame counted as over early, so ``ACCUMULATE`` changed and the
build ran while the last rows were still classed. The height is now taken at row 0 and kept for the frame's later
rows (12 flops).

The register bridge sees a pixel reset through the asynchronously cleared status pair and two more ``fab_clk``
stages, so it can still raise a request up to two ``fab_clk`` edges after ``pix_rst_n`` falls, and drops it at the
third. A pulse shorter than that had already released the pixel domain, whose request synchronizer took the late
request as a new one and executed it, while the bridge answered ERROR. The pixel domain's reset synchronizer now
releases only when the status pair is high again, two ``fab_clk`` edges after ``pix_rst_n`` rises at the earliest,
so the pixel side reads such a request's line high from the start and takes no edge from it. The bridge's own view
of the reset is unchanged.

Tests
-----

Two checks were added to the bench from the interface specification. They run as second parts of existing runs,
because the sign-off command takes at most twelve runs:

.. list-table::
   :header-rows: 1

   * - Run
     - Before the mend (RTL of 61e8a5f)
     - After
   * - ``test=build,seed=8``: ``A_HEIGHT`` raised and lowered in counted frames with a build requested
     - BENCH FAIL, first ``ERROR STATUS 0000000b after frame 7 has left, expected FRAME_ACTIVE and PENDING 0``
     - BENCH PASS, 5.0 s
   * - ``test=pix_reset,seed=10``: pixel reset pulses of 0.4 ``pix_clk`` cycle to 2 ``fab_clk`` cycles swept
       across a waiting register write and ``HIST`` write, at ``fab_clk`` 20 ns and 97 ns
     - BENCH FAIL, 40 errors, first ``ERROR A_WIDTH reads 00000155 after its write got ERROR, expected 00000200``
     - BENCH PASS, 6.8 s

The pulse sweep measured the last ERROR 3.97 ``fab_clk`` cycles after ``pix_rst_n`` rose and the first OKAY 4.00
to 5.97 cycles after it (3.75, and 4.00 to 5.75, at 97 ns), inside the specification's 6 cycles. A frame start was
first seen with ``a_vsync`` sampled at the 7th ``pix_clk`` edge after the rise, and in every trial from the 9th.
All twelve runs took about 21 s in Verilator, and ``make bench-schedule`` found the stimulus of each the same in
both simulators (12 of 12).

The model checker's new proof ``reset_request`` shows that no request reaches the pixel side from a fall of
``pix_rst_n`` until it has been high for four ``fab_clk`` edges, for any pulse width and any ``fab_clk`` of at most
half of ``pix_clk``'s frequency. The property engine proved it in under a second. Its self-test, the same harness
with the pixel domain released without the permit as before, finds the defect's sequence: the pixel domain leaves
reset, the bridge raises a request on its stale view, and ``reg_req`` follows.

Sign-off
--------

Run R39 is a clean checkout of 1631a07 with an empty ``build/``. Its ``make signoff`` built the three layouts and
gave the base:

.. code-block:: text

   SIGNOFF PASS fusion_engine: 31 passed; not applicable: frozen, rebuilt, levels

The kernel then killed the respin's sign-off for want of memory, because ``make release`` ran beside it, and the
grade's sign-off was stopped with it. A later mistaken dry run of ``make signoff`` (``make -n``, which still runs a
recipe that calls make) started the sign-offs again without building the planted faults, and its base verdict
(faults failed) replaced the passing one in ``build/signoff``; the verdict above is the one ``make signoff``
printed. ``make release`` passed on the base in the same checkout. The respin's and the grade's sign-offs were then
run again side by side with the commands that ``make signoff`` uses, beside the project's checks. The grade failed
only the record check, on its new power figure, and the kernel stopped the respin's sign-off for want of memory
again, after its frozen check had passed:

.. code-block:: text

   SIGNOFF PASS fusion_engine: 31 passed; not applicable: frozen, rebuilt, levels              (make signoff)
   SIGNOFF PASS fusion_engine: 31 passed; not applicable: frozen, rebuilt, levels              (make release)
   SIGNOFF FAIL fusion_engine_140 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
           fail power_mw: 228.38, recorded as 234.58 (within 4.69)
   fusion_engine_respin: not finished (its sign-off was stopped twice for want of memory)

.. code-block:: text

   SCAN FLUSH PASS: 16 chains                       base, respin, grade
   RESET X PASS: control outputs known from the assertion through 24 fab_clk cycles after release
   FLOORPLAN CHECK PASS                             base, grade
   ok   2800 spare cells in 400 groups, 2.80% of 100094 instances (at least 1.5%)
   ok   farthest cell from a spare group 75.6 um (u_horizontal_resampler._18943_; at most 80 um)
   PINS PASS: SIZE and 418 pins (2 supply) equal, 518 shapes
   XOR PASS: layers that differ or are unknown: 0
   respin equivalence: EQUIVALENT (exit 0)
   FILL TIMING PASS                                 base, respin, grade

``make macro-access`` failed, because it reads the respin's and the grade's activity from the folders that the
stopped sign-offs left empty; it was not run again.

.. code-block:: text

   fill timing (flow)   func setup without / with   func hold without / with   shift hold without / with
   base                 +0.184 / +0.168             +0.101 / +0.106            +0.052 / +0.053
   respin               +0.176 / +0.162             +0.101 / +0.106            +0.052 / +0.053
   grade                +0.051 / +0.011             +0.069 / +0.072            +0.040 / +0.042

.. code-block:: text

   sign-off             setup     hold      power     VDD drop          VSS drop          cells
   base                 +0.292    +0.050    209.6 mW  0.77 mV (0.064%)  0.80 mV (0.066%)  81,495
   grade                +0.133    +0.041    228.4 mW  0.80 mV (0.067%)  1.43 mV (0.119%)  81,951

The respin's electrical, slack, routing and equivalence checks passed in a sign-off of the same respin layout
with ``--only`` (``4 passed``, setup +0.292 ns, hold +0.050 ns); its power, drop, DRC, LVS, gate-level and other
checks were not finished in this run. The grade's power at full rate is 228.4 mW against 234.6 mW on release 1.2's
grade, so ``signoff run --only power --record`` must renew that figure before the grade can pass.

Against release 1.2 (R37 and R38) the base's setup slack rose from +0.173 to +0.292 ns, hold rose from +0.040 to
+0.050 ns, and power at full rate from 208.3 to 209.6 mW. The base's DEF differs from release 1.2's, since the
netlist changed.

Layout
------

The flow ran unchanged from synthesis on the new RTL. Synthesis gives 81,509 cells with the SRAMs (81,495 by the
sign-off's count, against 81,545 in release 1.2). Each layout stage took minutes: the base to its GDS 405 s and
the grade 441 s, side by side at eight threads each. Two clean checkouts built byte-identical DEFs (base
``eaaed1d2``, grade ``cd4d2b05`` by SHA-256), so the figures of the first sign-off below hold for the last.

.. image:: images/r39_routed.png
   :width: 480

.. image:: images/r39_grade_routed.png
   :width: 480

.. code-block:: text

   flow, routed, before fill    setup      hold
   base                         +0.184     +0.101
   grade (7.142857 ns)          +0.051     +0.069

The first sign-off of the base failed two checks. The crossings check found the new crossing unlisted:

.. code-block:: text

   fail unlisted/func: 1 crossings with no [[crossing]] entry: u_register_bridge.u_sync_pix_reset.q (fab_clk)
        to u_reset_sync_pix.release_meta (pix_clk)

It is now a synchroniser entry in all three configurations and passes 7 of 7 items. The record check failed on
``excepted_endpoints`` (2,150 against 2,146), which ``signoff run --only exceptions --record`` renewed for each
design (2,154 on the respin).

The respin's sign-off failed electrical on the rebuilt respin:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 4 pins over; worst spare_sticky_nand2/A 2.692 ns (at most 2.507),
        u_control_registers._3872_/B 2.687 ns (at most 2.507)

The register write strobe, which clears the sticky flag, is made by ``u_control_registers._3869_`` 1,062 um from
the flag's spare group in the new base, and that gate alone drove the whole wire. The respin's script now takes a
strobe that far through the free spare grid inverter nearest the middle of the way and the one nearest the group
(``spare_17_12_inv`` and ``spare_21_7_inv``). The flag then uses 20 spare cells in place of 18, and electrical (19
of 19), slack (42 of 42), routing and equivalence passed on the rebuilt respin.

The sign-off's extraction still ignores the fill: the base's sign-off gave setup +0.29163 ns and hold +0.04998 ns
on the filled layout, and the same to the picosecond with ``--only slack`` on its unfilled DEF and GDS. The
'tool:' row ``signoff_extraction_without_fill`` stays in ``tb/pending`` with this retry named.

Not run or not checked
----------------------

- The respin has no sign-off verdict on the new layout, and the grade's record needs its power figure renewed,
  so release 1.3 is not taken. ``make grade-release`` and ``make macro-access`` were not run to completion.
- Density was checked on the base only; the runs on the respin and the grade were stopped with ``make signoff``.
- ``make grade-respin`` was not run on the new grade layout, so the stepping's fit on the grade is still that of
  R37 (it does not fit).
- ``make equivalence`` (the project's own check of the routed netlists, in CI) was not run on these layouts
  outside CI. The sign-off's equivalence check passed on all three.
- CI's time on an idle machine was not measured. The last landing's CI took 1,461 s.
- The DRC with the kit's extra rules and the stricter antenna deck were not run on the new layouts.
- The bench still lets a frame start count from 4 ``pix_clk`` cycles after ``pix_rst_n`` rises, ahead of the
  specification's 3 ``fab_clk`` plus 4 ``pix_clk`` cycles. No run starts a frame that close to a release, so no
  result depends on it.
