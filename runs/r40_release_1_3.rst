R40: release 1.3, the three designs of run R39 signed off from a clean checkout
================================================================================

Machine: 15 cores, 47 GB. The sign-off command's version is 1.6d. This run changes no RTL, constraint or layout
script. It signs off the layouts of run R39 (frame height taken at row 0, pixel reset release on the bridge's
permit) from a clean checkout, each sign-off alone on the machine, and takes release 1.3.

Formal proofs
-------------

CI failed on the commit of record R39 in its model-checker lane: three proofs stopped at induction (UNKNOWN)
after the RTL change, because the model checker started from states that no reset reaches.

.. list-table::
   :header-rows: 1

   * - Proof
     - Unreachable start
     - Invariant added
   * - ``mutant_12_frames``, ``mutant_2_top``
     - the new ``frame_last_row`` register of the input stage free against the modelled frame height
     - ``frame_last_row`` equals the modelled height less one while a frame is on record
   * - ``mutant_12_control``
     - the pixel reset synchronizer's second stage released ahead of its first, and the bridge's status pair
       likewise, so the pixel domain entered reset in the middle of a transfer without ``pix_rst_n``
     - neither synchronizer has a later stage released ahead of an earlier one, and the pixel reset
       synchronizer's first stage is released only while the permit is high

``make ci-formal`` then passed on both revisions: every proof PASS and every self-test FAIL as expected (the three
proofs took 116 s, 111 s and 2 s; the lane 8.5 minutes on an otherwise idle machine).

Records renewed
---------------

``signoff run signoff/fusion_engine_140.toml --only power --record`` on the grade of R39 wrote its power figure,
228.375 mW, over release 1.2's 234.584 mW, which the record check had failed on (8.6 minutes). The respin's power
with ``--only power`` was 209.64 mW against its recorded 208.389 mW, within the record's bound, so it was not
written.

Sign-off
--------

Run R40 is a clean checkout of 4ba6832 with an empty ``build/``. The flow built the three layouts in 16 minutes,
one after the other at eight threads, with DEFs byte-identical to those of R39 (SHA-256 base ``eaaed1d2``, respin
``4485c072``, grade ``cd4d2b05``). ``make signoff`` then ran the three sign-offs one after the other, nothing else
beside them but the density decks, and exited 0 after 84 minutes:

.. code-block:: text

   SIGNOFF PASS fusion_engine: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS fusion_engine_respin: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS fusion_engine_140: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make release`` (25 minutes) and ``make grade-release`` (21 minutes) followed in the same checkout, one after
the other:

.. code-block:: text

   SIGNOFF PASS fusion_engine: 31 passed; not applicable: frozen, rebuilt, levels              (make release)
   SIGNOFF PASS fusion_engine_140: 30 passed; not applicable: frozen, rebuilt, levels, faults  (make grade-release)

Every project check in ``make signoff`` passed:

.. code-block:: text

   SCAN FLUSH PASS: 16 chains                       base, respin, grade
   RESET X PASS: control outputs known from the assertion through 24 fab_clk cycles after release
                                                    base, respin, grade
   FLOORPLAN CHECK PASS                             base, grade
   ok   2800 spare cells in 400 groups, 2.80% of 100094 instances (at least 1.5%)       base
   ok   farthest cell from a spare group 75.6 um (u_horizontal_resampler._18943_; at most 80 um)
   ok   pix_clk slow: skew 0.373 ns (at most 0.6), insertion 2.372 ns (at most 3)       base
   ok   pix_clk slow: skew 0.413 ns (at most 0.6), insertion 2.712 ns (at most 3)       grade
   PINS PASS: SIZE and 418 pins (2 supply) equal, 518 shapes
   XOR PASS: layers that differ or are unknown: 0
   respin equivalence: EQUIVALENT (exit 0)
   FILL TIMING PASS                                 base, respin, grade
   PASS: every density rule met on the owned layers; open: TM2.c (1 markers)   base, respin, grade

.. code-block:: text

   fill timing (flow)   func setup without / with   func hold without / with   shift hold without / with
   base                 +0.184 / +0.168             +0.101 / +0.106            +0.052 / +0.053
   respin               +0.176 / +0.162             +0.101 / +0.106            +0.052 / +0.053
   grade                +0.051 / +0.011             +0.069 / +0.072            +0.040 / +0.042

.. code-block:: text

   sign-off   setup    hold     power     +SRAM accesses   VDD drop          VSS drop          cells
   base       +0.292   +0.050   209.6 mW  221.7 mW         0.77 mV (0.064%)  0.80 mV (0.066%)  81,495
   respin     +0.292   +0.050   209.6 mW  221.8 mW         0.77 mV (0.064%)  0.80 mV (0.066%)  81,648
   grade      +0.133   +0.041   228.4 mW  241.7 mW         0.80 mV (0.067%)  1.43 mV (0.119%)  81,951

Power is the sign-off's at the typical corner on the full-rate window of the workload run. The SRAM accesses that
the timer leaves out are ``make macro-access``'s, 12.115 mW on the base and the respin and 13.301 mW on the grade.
The groups are, in mW, SRAM macros 85.6 / 85.6 / 93.5, clock network 23.2 / 23.2 / 25.8, registers 78.4 / 78.4 /
85.0 and logic 22.4 / 22.4 / 24.1 (base / respin / grade). Against release 1.2 (R38) the grade draws 6.2 mW less,
mostly in its clock network (25.8 against 32.3 mW). Clock skew at sign-off is 0.323 ns on the base and 0.723 ns on
the grade, and the mean clock latency 2.06 ns and 2.32 ns.

The base, the respin and the grade are the layouts of R39 (images in record R39, drawn again from this run's
DEFs):

.. image:: images/r40_routed.png
   :width: 480

.. image:: images/r40_grade_routed.png
   :width: 480

The respin on the grade
-----------------------

``make grade-respin`` ran the respin's script on the grade's routed database of R39, which this run's is
byte-identical to (in a checkout of 1631a07, whose scripts equal this one's; 1 minute 45 s). The change went in
with each lane's ``count[3]`` through the free spare inverter nearest to its flop (52 to 98 um away) and that
lane's own spare inverter, and the register write strobe reaches the sticky flag's clear through
``spare_17_12_inv`` and ``spare_20_9_inv`` (824 um from the flag). The changed netlist is
equivalent to the patched RTL (EQUIVALENT, exit 0, ``scan_en`` held at 0). The room report times the changed
database before its last stage and fill at 7.143 ns:

.. code-block:: text

   design setup 0.011 ns (slow), hold 0.072 ns (fast)       grade, before the change
   design setup -0.370 ns (slow), hold 0.070 ns (fast)      grade, after the change
   lane 2 increment setup (slow)                 -0.370 ns  g_lane[2].u_lane.u_histogram.rdata[6]$_DFF_P_/Q -> g_lane[2].u_lane.update_word[30]$_DFF_P_/D
   lane 2 saturation event setup (slow)          -0.339 ns  g_lane[2].u_lane.u_histogram.rdata[6]$_DFF_P_/Q -> spare_sticky_flop/D

The change therefore still does not fit the grade (0.474 ns short in R37), and the grade is delivered with the
base revision's function only.

The stricter antenna deck
-------------------------

``make antenna-strict`` on the filled GDS of this checkout, beside the release runs, with its marker count's
self-test:

.. code-block:: text

   31 rules, 0 markers
   NO MARKERS          base (22.6 minutes, 4.7 GB) and grade (make GRADE=140, 20.4 minutes, 4.9 GB)

The kit's extra rules
---------------------

``signoff run`` with a copy of each design's configuration whose ``[decks] extra_rules`` is true, ``--only drc``,
on the filled GDS of this checkout, after the release runs, outside CI: the base alone (md5 c01ac7d0, 44
minutes), then the respin (md5 9fa36a27) and the grade (md5 88fa0d16) side by side (47 minutes each). All three
gave the same verdict; the base's:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2616 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
   deck: ran 862 KLayout rules
   gds/wires: 0 shapes of the database are missing from the GDS
   gds/cells: 0 cells differ between the GDS and the database

The grade's equivalence
-----------------------

``make GRADE=140 BUILD=build/grade140 equivalence`` in this checkout proved the grade's routed netlist
equivalent to the RTL (EQUIVALENT, exit 0, ``scan_en`` held at 0; 48 s), outside ``make signoff`` and CI.

CI
--

``make ci`` in a clean clone of 4ba6832 passed 27 of 27 steps in 757 s, with the model checker's lane the longest
(649 s), while the base's DRC above ran beside it on four cores. On the idle machine, in a clean clone of f65aacc
(which changes only documents and ``tb/pending`` against 4ba6832), it passed 27 of 27 steps in 904 s, the model
checker's lane again the longest (825 s), the sign-off's front-end checks 502 s and the flow 437 s. The proofs'
times vary from run to run by that much.
