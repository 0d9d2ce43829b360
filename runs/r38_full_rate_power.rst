R38: power and static drop at sustained full rate, and release 1.3
==================================================================

Machine: 15 cores, 47 GB. The sign-off command's version is 1.6d. The layouts are release 1.2's; this run changes
the bench, the sign-off's power window and CI.

Full-rate section of the workload run
-------------------------------------

Sign-off priced power and judged the static drop on the whole workload run, whose rows are 32 groups wide, so a
pixel group entered in 16% of its cycles. The workload run now ends with two frames of 12 rows of 512 groups at the
least blanking, B at ratio 1 with its 512 words in their slots in every cycle of ``a_de``, and every pixel drawn
evenly over 16 bits (*Verification of the image fusion engine*, section "Full-rate section"). The run prints the
window of rows 4 to 11 of the second frame, and the three sign-off configurations set ``[power]`` to it:

.. code-block:: text

   FIGURE full_rate_from_ns 284610.690
   FIGURE full_rate_to_ns 319358.466
   FIGURE full_rate_group_share 0.9209
   FIGURE full_rate_word_share 0.9209
   FIGURE lane_pixels_per_cycle 1.0000
   372722.238 ns test workload: 16128 lane 0 pixels matched in 16128 a_de cycles, 0 errors

The run lasts 372.7 us against 186.5 us before. The twelve runs took 19 s together in Verilator, one after the other
on one thread, as the bench check builds them. In the sign-off's gate-level check each run starts four times on
each netlist. On the routed netlist the workload run took 63 to 79 s a start in R38, against 19 to 21 s in R37, and
the 48 runs on it added up to 5,462 s against 3,533 s. On the synthesized netlist the workload run took 8 to 15 s
a start (2 to 3 s in R37), and the 48 runs 648 s against 377 s. Both runs shared the machine with other work, so
the figures are only a guide.

The bench drew two random values as the arguments of one call in nine places, and the simulator and Verilator
evaluate such arguments in different orders, so they played different stimuli. Each draw is now a statement of its
own. Every run ends with a stimulus line, and ``make bench-schedule`` ran all twelve runs in both simulators and
found each line the same:

.. code-block:: text

   SAME  test=workload,seed=1  stimulus: 355 line periods, 16856 B words, checksum f1d5d92f, 638080 random draws, state cac38881
   SAME  test=ratio2,seed=4  stimulus: 2399 line periods, 3441 B words, checksum bbff6436, 1357214 random draws, state ddcdc3a7
   SAME  test=fab_reset,seed=11  stimulus: 612 line periods, 1020 B words, checksum 9e096398, 395104 random draws, state a03472f5

(three of the twelve lines; all twelve are SAME.) ``make bench-schedule-selftest`` compares seed 1 in the simulator
with seed 2 in Verilator and fails, as it must. The new stimulus kept every check of the front end: the bench,
coverage and mutants checks passed with the same four survivors as in R37, and the six planted faults that the
bench must catch were caught by their runs.

Power and drop at full rate
---------------------------

``signoff run --only power,ir --record`` on release 1.2's three layouts, each in a checkout of its own, renewed
``power_mw`` in ``runs/signoff.csv``. Sign-off, typical corner:

.. code-block:: text

   PASS  power   4 of 4 items passed
           note: activity is counted from 284611 to 319358 ns of the run's 372722
   total  208.3 mW on the run test=workload,seed=1, mode func, corner typ_1p20V_25C            (base)
   total  208.4 mW on the run test=workload,seed=1, mode func, corner typ_1p20V_25C            (respin)
   total  234.6 mW on the run test=workload,seed=1,period_ns=7.142857, mode func, ...          (grade)
   drop/VDD  0.086417 % (at most 3), 1.04 mV at input14542 (11.01, 1383.31)                    (base)
   drop/VSS  0.054417 % (at most 3), 0.653 mV at g_lane[1].u_lane.u_histogram.u_macro_26598     (base)
   drop/VDD  0.07175 % (at most 3), 0.861 mV at clkbuf_2_3_0_u_horizontal_resampler__00085_     (grade)
   drop/VSS  0.096 % (at most 3), 1.15 mV at output13785 (2672.12, 510.512)                     (grade)

.. list-table:: Power in mW by group, before (whole workload run, R37) and after (full-rate window)
   :header-rows: 1

   * - Group
     - Base before
     - Base after
     - Respin before
     - Respin after
     - Grade before
     - Grade after
   * - SRAM macros
     - 10.82
     - 85.61
     - 10.82
     - 85.61
     - 11.39
     - 93.69
   * - clock network
     - 10.84
     - 22.62
     - 10.85
     - 22.63
     - 15.37
     - 32.34
   * - registers
     - 26.65
     - 77.77
     - 26.65
     - 77.79
     - 28.80
     - 84.81
   * - logic
     - 3.89
     - 22.33
     - 3.89
     - 22.36
     - 4.24
     - 23.75
   * - total
     - 52.19
     - 208.33
     - 52.21
     - 208.39
     - 59.80
     - 234.58

.. list-table:: Static drop per rail, before and after
   :header-rows: 1

   * - Rail
     - Base before
     - Base after
     - Respin before
     - Respin after
     - Grade before
     - Grade after
   * - ``VDD``
     - 0.864 mV
     - 1.04 mV
     - 0.864 mV
     - 1.04 mV
     - 0.675 mV
     - 0.861 mV
   * - ``VSS``
     - 0.496 mV
     - 0.653 mV
     - 0.496 mV
     - 0.654 mV
     - 0.651 mV
     - 1.15 mV

``make macro-access`` on the same activity gives the SRAM clock-pin power that the timer leaves out, because it
takes the duties of the enables as independent:

.. code-block:: text

   macro port count  MEN duty  timer's clock-pin mW  wrappers' clock-pin mW  missing mW  timer's macro total mW
   RM_IHPSG13_1P_256x16_c2_bm_bist A 4 0.9209 6.704 6.704 0.000 6.722
   RM_IHPSG13_1P_512x64_c2_bm_bist A 6 0.9245 43.179 51.561 8.382 46.388
   RM_IHPSG13_2P_512x32_c2_bm_bist A 4 0.8620 13.719 15.893 2.174 32.506
   RM_IHPSG13_2P_512x32_c2_bm_bist B 4 0.9209 18.394 19.953 1.559 0.000
   missing in all: 12.115 mW                                          (base; the respin's is the same)
   missing in all: 13.301 mW                                          (grade)

On R37's activity of the whole workload run the same calculation gives 7.281 mW, the figure that the plan gave for
R24. The comparison with release 1.2's estimates, group by group, is in *Design plan of the image fusion engine*,
section "Power". The SRAMs are 18.8% below the estimate, because of the 12.1 mW above and the window's 92.1% of
cycles with a pixel group against the estimate's 100%. The logic is 21.3% above it, because uniform 16-bit data
makes the filters' logic change more often (0.160 transitions a cell and cycle against the estimate's 0.121).

make signoff from a clean checkout: not passed
----------------------------------------------

``make signoff`` ran in a clean checkout of cb6cf35 with an empty ``build/``. The three final DEFs are byte-identical
to release 1.2's (md5 e2620d3c, ff585740 and 99c182a5). ``make release`` was started beside it to save time, and
the kernel's memory guard killed both the base's sign-off and the release at the drop analysis (two processes of
12 GB each, with the density rules running beside them). The release ran again beside the respin's sign-off.
``make signoff`` exited 2 after 12,314 s:

.. code-block:: text

   SIGNOFF FAIL fusion_engine_respin (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL fusion_engine_140 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL fusion_engine (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, levels   (make release)
           fail listed: 4 figures are not in runs/signoff.csv (--record writes them): bench_full_rate_from_ns,
           bench_full_rate_group_share, bench_full_rate_to_ns, bench_full_rate_word_share

Every check but the record check passed on the three designs. The record check failed because the workload
run's four new figures were not yet in ``runs/signoff.csv``: the ``--record`` runs above renewed only the power
checks' figures. ``signoff run --only bench --record`` on each design then wrote them (from_ns 284611 and to_ns
319358 at 7.8125 ns, 266172 and 297939 at 7.142857 ns, both shares 0.9209). Every project check in ``make
signoff`` passed: scan flush, reset simulation and fill timing on all three designs, the floorplan and target
checks, the layer XOR, the pin comparison, the density rules (TM2.c open) and ``make macro-access`` with its
self-test. ``make grade-release`` was not run.

Release 1.3 is therefore not taken. The next ``make signoff`` from a clean checkout, followed by ``make release``
and ``make grade-release`` one after the other (not beside it), is expected to pass, since only
``runs/signoff.csv`` changed.

CI
--

The proofs now start longest first, ten at a time, and the layout's checks of its placed and routed databases run
beside its final stage. One run of ``.ci/run`` on a clean clone passed 27 of 27 steps in 2,174 s, on a machine
that other work shared (a median of 3.3 of the 15 cores). The time on an idle machine was not measured, so the
aim of 25 minutes is not shown.
