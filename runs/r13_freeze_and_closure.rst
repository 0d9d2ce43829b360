R13 to R16: the frozen outline, the flow's view of timing, and room for the respin
===================================================================================

These runs take the base to the frozen outline, make the flow time the routed design as sign-off does, and
change the base where the respin would otherwise have no room. Each ran from synthesis to GDS at 8 threads in
about 3.5 minutes.

Frozen outline (R13)
--------------------

The flow now takes the die and the core as fixed values (``DIE_AREA``, ``CORE_AREA``). A first try gave the
die as 2,683.26 x 1,684.54 um, the rounded figure of the plan, which moved every pin by 5 nm against R12: the
placement and clock tree then came out differently (pix_clk skew 0.517 ns against 0.220). R12's database holds
2,683.255 x 1,684.535 um (``die_area_um2`` 4,520,020, inside the goal of 4,519,000 to 4,521,000) and rows from
(10.08, 11.34) to (2,673.12, 1,670.76) um. With these values R13 rebuilt R12 exactly: the same routed timing
report line by line (setup +0.020 ns, hold +0.035 ns in the flow's view of then, skew 0.220 ns).

The flow's view of timing (R13, R14)
------------------------------------

The flow's routed timing had read about 0.1 ns of setup and 0.04 ns of hold below sign-off. On the layout with
the rounded die, sign-off's ``slack`` read +0.102 ns setup and +0.054 ns hold, and the flow -0.041 and -0.072.
The cause was found by timing that one layout in the flow's timer with different parasitics (func mode, worst
setup at the slow corner, worst hold at the fast one):

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Setup (ns)
     - Hold (ns)
   * - sign-off's own SPEF of each corner, read into the flow's timer
     - +0.102
     - +0.070
   * - one extraction, late capacitance +12% and early -6% (the flow until then)
     - -0.041
     - -0.072
   * - one extraction, late +6% and early -3%
     - +0.039
     - -0.024
   * - one nominal extraction for both corners
     - +0.115
     - +0.070
   * - the flow's nominal extraction, written as SPEF and scaled x1.12 (slow) and x0.88 (fast), one SPEF a corner
     - +0.102
     - +0.069
   * - extraction rules with capacitance x1.12 and x0.88, one extraction a corner (the flow from R14 on)
     - +0.102
     - +0.069

The timer and the extraction agree with sign-off's; the difference was the corner split. Sign-off prices each
corner from one nominal extraction with every capacitance times 1.12 (slow) or 0.88 (fast), clock and data
alike. One extraction with late capacitance raised and early lowered delays the launching clock and speeds the
capturing one at both corners, which costs setup and hold on every path with a long clock tree. The flow now
writes rules with scaled capacitance (``scripts/scale_rules.py``), extracts each corner on its own and reads each
corner's parasitics into that corner. The routed repair runs on the same rules: setup, slew and capacitance at
maximum capacitance, hold at minimum.

On R14 the flow read +0.129 ns setup and +0.050 ns hold, and sign-off's ``slack`` +0.102 and +0.050. The
remaining 27 ps of setup sit on the histogram read path of lane 3 (the SRAM clock pin 15 ps later in sign-off's
view); hold agrees.

Before the change, R10 had missed a slew limit at a histogram address pin, because the repair priced slew at
nominal capacitance, and R12 put a buffer in front of every SRAM pin with an edge over 0.45 ns. On R14 the
repair's first report saw one such pin (a decision table address, 0.503 ns) and none after the repair at maximum
capacitance, so the per-pin buffer step is gone.

Shared nets into the lanes (R14)
--------------------------------

Synthesis shares the read address multiplexer of the four histograms (table builder or AHB address) and drives
it from one gate. In R12's layout it reached the lanes' port multiplexers, 800 um apart, through one buffer, at a
0.95 ns edge at maximum capacitance. ``flow/lane_fanout.tcl`` now puts, after global placement, a buffer beside
each lane's loads of any net that spreads more than 300 um over two lanes or more, fed from a stronger buffer
beside the driver: 29 nets in R14, 60 in R16 once the lanes stood apart.

Room for the respin (R14 to R16)
--------------------------------

The respin's change was run as a script on each base (``make respin``) and both revisions were timed with
``flow/respin/report.tcl`` (slow corner, slack in ns, the flow's view):

.. list-table::
   :header-rows: 1

   * - Run
     - Lane
     - Base loop through the operand
     - Respin increment
     - Respin saturation event to the flag
   * - R14
     - 0 / 1 / 2 / 3
     - 1.825 / 2.329 / 1.083 / 1.304
     - 1.079 / 1.437 / -0.287 / -0.666
     - 1.849 / 2.236 / -0.010 / 0.152
   * - R15
     - 0 / 1 / 2 / 3
     - 1.744 / 1.932 / 1.344 / 1.844
     - 0.569 / 0.542 / 0.146 / 0.830
     - 1.748 / 1.351 / -0.733 / -0.177
   * - R16
     - 0 / 1 / 2 / 3
     - 1.743 / 1.214 / 1.859 / 1.882
     - 0.670 / 0.407 / 0.300 / 0.899
     - 2.091 / 1.952 / 1.138 / 1.159

R14: the respin took 24 spare cells for the saturating counts and 10 for the sticky flag, within 30 each. The
loops of lanes 2 and 3 failed. Their logic stood in channel 01 (median y 1,149 and 1,145 um) while their
histograms are at y 601 and 11 um: the read data went there and back through long repair buffers (a
``buf_1`` of 1.77 ns in lane 3's worst path), and the detect's 1.07 ns came on top. ``flow/lane_regions.tcl``
now holds each lane pair's cells in a band across the middle of its own channel. A first version made each
region the whole channel; the placer keeps other cells out of a region, and after the clock tree the detailed
placement was 7,255 sites short (R15, first try). Bands sized for the lanes' cells at half density placed.

R15: every loop had room, but the saturation events of lanes 2 and 3 failed. Their NAND2 drove 0.31 pF to the
sticky flag's spare group beside the STATUS read multiplexer in channel 01, about 2 mm of wire round the
macro stack, in 2.2 ns. R16 gives each lane's detect group a NOR4 and an inverter of double strength and a
NAND2 of double strength, places the group at the centroid of the operand's drivers and the adder's carry-in
pins, and places a named group for the sticky flag (``spare_sticky_*``) at the middle of the four detect groups.
The flag itself has over 3.7 ns to spare on its way to the read multiplexer.

R16, the respin on this base: the loops keep 0.30 ns or more, the events 1.14 ns or more; hold of the sticky
flag's D, scan input and output at the fast corner is 0.246, 0.215 and 0.192 ns, with its clock taken from
``clknet_leaf_393_pix_clk`` (2.106 ns at the slow corner). The base's own worst setup (0.081 ns, an SRAM read) is
unchanged by the respin. The respin's layer XOR against the base passed, and the scan flush of its netlist passed
on all 16 chains, chain 13 one flop longer.

Decision: the base carries the lane regions, the lane fanout buffers, the stronger detect groups and the sticky
group from R16 on.

Antennas on SRAM inputs (R13)
-----------------------------

The SRAM LEFs of the kit on this machine (ihp-sg13g2 0.3.0) do give their input pins a gate area: every one of the
284, 312 and 90 input pins of the 512x64, 512x32 and 256x16 macros carries ``ANTENNAMODEL OXIDE1`` and
``ANTENNAGATEAREA 0.20085 LAYER Metal2`` (0.3367 and 1.43 um2 on some control pins), in the same form as the
standard cells' own pins (``sg13g2_nand2_1``: 0.2418 um2). The flow's database reads them as each pin's default
antenna model, so the flow's antenna check and repair already see the nets into the 14 macros, and a copy of the
LEFs with a gate area added would change nothing. No such copy was made.

The stricter antenna deck, which counts no driver that only a higher metal joins as protection
(``make antenna-strict``, written at build time from the kit's deck), found no marker in R13's GDS, the layout of
R12 (22 minutes):

.. code-block:: text

   31 rules, 0 markers
   NO MARKERS

DRC with the kit's extra rules (R14, R16)
-----------------------------------------

The sign-off's DRC ran once with ``[decks] extra_rules = true`` on the GDS of R14 (50 minutes) and of R16, the
candidate base (45 minutes), from a copy of the configuration outside the repository, outside CI. Both passed,
with no marker in any part of the deck:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2670 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist,
                 RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked

   back 540 rules, extra0 179, extra1 1, extra2 1, extra3 1, extra4 2, extra5 88, front 41, wells 9: 0 markers

The committed configuration keeps ``extra_rules = false``, since the extra rules take 45 minutes on one core a
part; the final run's base GDS is compared with R16's below. Metal density is not checked by the sign-off's DRC
here, and the block has no metal fill of its own.

R17: make signoff from a clean checkout
---------------------------------------

R17 is ``make signoff`` on a fresh clone of commit e638391 with an empty ``build/``, at 8 threads: 58 minutes.
It rebuilt the base (its DEF the same as R16's, byte for byte after the header, so the DRC with the extra rules of
R16 holds for it), ran the respin's change, and signed off both revisions:

.. code-block:: text

   SIGNOFF PASS fusion_engine: 30 passed; not applicable: lock, frozen, rebuilt, levels
   figures: synth_cells=81545 die_area_um2=4.52e+06 cell_area_um2=1.6957e+06 wire_length_um=5.8699e+06
            power_mw=52.188 setup_slack_ns=0.17329 hold_slack_ns=0.039684 timed_endpoints=65372

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for fusion_engine_respin: run once with --record, and commit it
   SIGNOFF FAIL fusion_engine_respin (not signed off): 29 passed; failed: record; not applicable: lock, rebuilt,
                levels, faults
   PASS  frozen       6 of 6 items passed     (0 cells added, removed, moved or resized; one clock-tree change,
                                               the listed spare_sticky_flop)
   PASS  goals        7 of 7 items passed
   PASS  equiv        6 of 6 items passed

``lock`` is not applicable in a clone outside the working tree. Every own check passed: the scan flush of all 16
chains and the reset simulation on both revisions, the target checks of the base, the respin's equivalence with
the patched RTL, and the layer XOR:

.. code-block:: text

   layer                      gds  base shapes  respin shapes  xor polygons  xor area um2
   Activ.drawing              1/0     10561685       10561685             0        0.0000
   GatPoly.drawing            5/0      7456883        7456883             0        0.0000
   Cont.drawing               6/0     18329279       18329279             0        0.0000
   pSD.drawing               14/0      1718901        1718901             0        0.0000
   NWell.drawing             31/0      1353495        1353495             0        0.0000
   compared 10 layers in 106 s; texts are not compared
   XOR PASS: layers that differ or are unknown: 0

The respin's change took 24 spare cells for the saturating counts and 18 for the sticky flag (its four events,
four pairs of inverters for ``count[3]``, and the flag's own six cells), and touched 145 nets. The only failure was
the record of the respin's figures, which the new configuration did not yet have. The respin was then signed off
once more with ``--record`` and the base's figures renewed with ``--record`` on the checks that measure them, and
``runs/signoff.csv`` was committed for R18.

R18: make signoff from a clean checkout, both revisions signed off
-------------------------------------------------------------------

R18 is ``make signoff`` on a fresh clone of commit 8fc9d0c, which holds the recorded figures of both revisions,
with an empty ``build/``: 57 minutes, exit 0. Both layouts equal R17's (and R16's) DEF after the header.

.. code-block:: text

   SIGNOFF PASS fusion_engine: 30 passed; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF PASS fusion_engine_respin: 30 passed; not applicable: lock, rebuilt, levels, faults
   SCAN FLUSH PASS: 16 chains            (base and respin)
   RESET X PASS: control outputs known from the assertion through 24 fab_clk cycles after release  (both)
   FLOORPLAN CHECK PASS                  (target checks, with their failing cases)
   Verdict: EQUIVALENT (exit 0)          (respin's routed netlist against the patched RTL)
   XOR PASS: layers that differ or are unknown: 0   (with its selftest)

The base's faults check ran its eight planted faults, each caught. CI on a clean clone of the same commit passed
all 18 steps in 16 minutes.
