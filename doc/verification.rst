Verification of the image fusion engine
=======================================

The image fusion engine is verified at its ports by one self-checking testbench, ``fusion_engine_tb``, against a
reference model written from the specification, "Interface of the image fusion engine". The testbench drives
channels A and B, the AHB-Lite slave and both resets, and compares every output cycle with the model. It holds no
copy of the RTL's structure and reaches no signal inside the design.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``model/fusion_model_pkg.sv``
     - reference model: binning, joint bins, vertical and horizontal polyphase filters, histogram counts, the table
       builder and the register map with reset values and field masks
   * - ``tb/fusion_tb_pkg.sv``
     - random source, frame contents, the line-period planner for A and B, and the tracking of status bits
   * - ``tb/ahb_master.sv``
     - pipelined AHB-Lite master with a queue of transfers and a checker of the slave's responses
   * - ``tb/fusion_engine_tb.sv``
     - clocks, resets, raster source, output scoreboard, memory and register checks, and the runs

The pixel clock runs at the period given by ``+period_ns`` (7.8125 ns) and the fabric clock at 20 ns, with a phase
that depends on the seed. Each run is chosen by ``+test=NAME`` and seeded by ``+seed=N``. It ends with
``BENCH PASS``, or with ``BENCH FAIL`` and an ``$error``. A watchdog ends a run after 20 ms of simulated time
(``+watchdog_ns`` changes it).

Stimulus
~~~~~~~~

Frames are planned as a sequence of line periods before they are driven. A frame starts with one or two periods of
``a_vsync`` and has ``A_HEIGHT`` consecutive rows, and ``a_hsync`` marks every period, including idle time between
runs of frames. Outside the workload run, line periods vary in length by up to 6 cycles, and ``a_hsync`` pulses
last 1 to 4 cycles or, now and then, longer than the ``a_de`` offset.

B lines are placed with the lead of channel B. Line m (m >= 3) goes into the output period of the first row k with
ny(k) + 2 >= m, and lines 0 to 2 go into three consecutive periods between the earliest period that the
specification allows and the output period of row 0. Words of a B line arrive 0 to 4 cycles after their slot,
drawn at random, except in the full-rate section of the workload run. Pixel values are drawn with a random
magnitude so that every bin is reached, and both data buses carry random values whenever their enable is 0.

Every random value comes from one generator in the testbench, one draw a statement. The order in which a simulator
evaluates the arguments of one call is not defined, so two draws in one call would let the simulator and Verilator
play different stimuli. Each run ends with a line that sums up its stimulus (line periods, B words and the cycles
in which they came, and the number of draws), and ``make bench-schedule`` requires the same line from both
simulators for every run.

Faults are selected per frame: every B line from 3 on one period late, or a frame without its B frame.

Scoreboard
~~~~~~~~~~

The scoreboard predicts every output cycle from the driven raster: ``out_hsync`` is ``a_hsync`` 32 cycles earlier,
``out_vsync`` follows ``a_vsync`` two line periods earlier, and ``out_de`` and all four lanes of ``out_data`` follow
the row of two periods earlier. The resampled B of a row is computed from the window that the B deliveries leave in
its output period, with the nearest-line rule where a tap is missing. The class comes from the model's table, or
is 0 in a frame that starts while a build is pending or busy. Every output pixel of a counted frame is added to the
model's histogram. ``out_data`` must be 0 outside ``out_de``, and ``scan_out`` must be 0 in every cycle.

The testbench tracks each status bit with the times at which it may change, and compares a register read only for
bits that are stable over the whole transfer. The same tracking decides whether a ``HIST`` or ``TABLE`` access must
be refused, must be accepted, or may be either.

Every build is polled through ``CONTROL.BUILD``, and a read that finds it still running more than 546 cycles after
the model's start time fails the run (530 cycles, and 16 for the update loops to drain).

The AHB-Lite checker requires the two-cycle ERROR response, a zero-wait OKAY for IDLE and BUSY, no wait state
without a transfer, and after a fabric reset two or three cycles of ERROR wait followed by exactly one cycle with
``ahb_hreadyout`` and ``ahb_hresp`` both 1.

Runs
----

The runs are listed in ``design.json``. Together they take about 21 s in Verilator, built as ``make
bench-schedule`` builds the testbench and run one after the other on one thread at 7.8125 ns (run R39). The
longest are ``pix_reset`` (6.8 s) and ``build`` (5.0 s). The last column gives the findings of the design
review that each run covers.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
     - Specification section
     - Review finding
   * - ``test=workload,seed=1``
     - ten frames of 32 groups and 12 rows at the least horizontal blanking (4 cycles before ``a_de``, 40 after)
       with counting on and a build between them; then the full-rate section (see below); all output bit-exact;
       prints ``FIGURE lane_pixels_per_cycle`` and the full-rate window
     - Output; Resampling; Frames and requests
     - 3
   * - ``test=ratio1,seed=2``
     - ratio 1 with offsets 0 and 0.75, then rows of 300 to 512 groups and frames of 1 to 3 rows and groups with
       random offsets, B with its lead and jittered words, bit-exact, ``WINDOW_MISS`` stays 0
     - B's position on A's grid; The lead of channel B; Resampling
     - 1
   * - ``test=ratio15,seed=3``
     - as above at ratio 1.5 (step 0xAAAA)
     - as above
     - 1
   * - ``test=ratio2,seed=4``
     - as above at ratio 2, with exactly two blanking periods and each of B's lines 0 to 2 as early as the window
       allows; then two frames of 1000 rows over 500 B lines at offset 0, in which the next frame's line 0 comes in
       the output period of row 998 and rows 998 and 999 are compared with the model
     - as above
     - 1, 10
   * - ``test=ratio12,seed=5``
     - as above at ratio 1.2, whose step rounds down (0xD555)
     - as above
     - 1, 11
   * - ``test=b_late,seed=6``
     - B lines one period late and a frame without B, both bit-exact with the nearest-line rule;
       ``WINDOW_MISS`` set, kept by a write of 0 and cleared by a write of 1; then two frames whose ``a_de``
       offsets are 6 and 15 cycles, with line 0 of the second frame in the output period of the first frame's last
       row, so that it arrives while that row is read
     - The lead of channel B; Vertical filter; Registers
     - 1
   * - ``test=b_early,seed=12``
     - as the end of ``b_late`` with the offsets 15 and 6, so that line 0 of the second frame arrives before the
       slot of the first frame's last row; bit-exact and ``WINDOW_MISS`` 0
     - The lead of channel B; Vertical filter
     - 1
   * - ``test=histogram,seed=7``
     - the two bins of one word 1 to 4 cycles apart, one bin back to back, rows and a swath ending in a run of hits,
       counts near 0xFFFF wrapping; every count read back and compared, the first read after the swath included,
       and the class of every pixel
     - Binning and classes; Guarded memories
     - 2, 3
   * - ``test=build,seed=8``
     - a build with ``CLEAR`` and an ``ACCUMULATE`` change requested just after A's last row (``PENDING``,
       ``CONTROL.BUILD``), an ``ACCUMULATE`` change in mid-frame, a second build request ignored, a frame starting
       during a build (class 0, not counted, ``BUILD_OVERLAP``); all counts and tables read back; a build with
       floors in no order and summed counts above 0xFFFF; a ``FLOOR`` write during a build, after which every class
       follows either the old or the new floor; odd floors with the summed count of an even bin one below,
       equal to or one above each one and that of an odd bin equal to it
     - Frames and requests; The table builder
     - 4
   * - ``test=ahb,seed=9``
     - reset value, read and write of every register, read-only and W1C bits, every coefficient; ``HIST`` and
       ``TABLE`` access; ERROR for ``ahb_hsize`` other than 2, misaligned and unmapped addresses with no effect of
       the write; a burst with BUSY and IDLE beats; the guards while counting, in a frame, with a build pending and
       with a build running; address phases held while another slave on the bus stretches its data phase, and
       transfers to another slave (``ahb_hsel`` 0) that must have no effect
     - Registers; Guarded memories; AHB-Lite slave
     - 4
   * - ``test=pix_reset,seed=10``
     - pixel reset alone in mid-row during histogram writes with a read waiting, and during a waiting ``HIST`` write;
       transfers in and right after the reset; every register at its reset value; histograms and tables kept; rows
       and B lines without a frame start after release, which must leave no trace; the output raster restarting at
       the next frame; a reset in the middle of a build with ``CLEAR``, after which every class and count is either
       the old or the new one
     - Resets, pixel-domain reset
     - 5, 6, 14, 15
   * - ``test=fab_reset,seed=11``
     - fabric reset alone during a waiting read, a waiting register write and a waiting ``HIST`` write, each
       followed by a transfer in the first cycle after release; configuration kept and the output checked
       throughout
     - Resets, fabric-domain reset
     - 5, 13
   * - ``test=build,seed=8``, second part
     - after the builds above, ``A_HEIGHT`` raised from 4 to 9 a few cycles after row 0 of a counted frame of 4 rows, with a build
       requested in the frame, and lowered from 5 to 3 in a counted frame of 5 rows together with ``ACCUMULATE``
       0 and a build, the floors at their reset value. Each frame keeps the height that it started with.
       ``STATUS`` reads ``ACCUMULATING``, ``PENDING`` and ``FRAME_ACTIVE`` while row 3 of the second frame leaves,
       and ``FRAME_ACTIVE`` and ``PENDING`` 0 after each frame. Every build finishes in time, and all counts and
       tables are read back (every class 0 after the second build). The next frame is classed with the new table
       and counted as requested
     - Registers; Frames and requests
     -
   * - ``test=pix_reset,seed=10``, second part
     - after the resets above, pixel reset pulses of 0.4 ``pix_clk`` cycle and 0.1 to 2 ``fab_clk`` cycles, falling from half a
       ``fab_clk`` cycle before to one and a half after the address phase of a waiting write to ``A_WIDTH`` or to
       a ``HIST`` word, with ``fab_clk`` at 20 ns and again at 97 ns. Every transfer is answered. ``A_WIDTH``
       holds its reset value after an ERROR and the written value after an OKAY, the ``HIST`` word the old or
       the new value (the old one after an ERROR to a write that began in reset) and its neighbours their own.
       ``OFFSET_X``, written before each pulse, reads 0. Reads from the write on are held to the reset window.
       Frame starts 2 to 16 ``pix_clk`` edges after release must be seen from 3 ``fab_clk`` plus 4 ``pix_clk``
       cycles on. The run prints the last ERROR and the first OKAY after the rise and the first edge at which a
       frame start is seen
     - Resets, pixel-domain reset
     -

Full-rate section
~~~~~~~~~~~~~~~~~

The workload run ends with the block at sustained full rate, which sign-off uses for power and static drop. Two
frames of 12 rows of 512 groups follow each other at the least blanking of the interface specification (section
"Figures that verification uses"): ``a_de`` rises 4 cycles into a line period of 556 cycles and falls 40 cycles
before its end, and two line periods separate the frames. B's grid is at ratio 1 on both axes, so a B line comes in
every line period and its 512 words come in the 512 cycles of ``a_de``, each exactly in its slot. Every pixel of
both channels is drawn evenly from the full 16-bit range. Counting stays on, and the coefficients, floors and
tables are those of the run's second swath. Every output pixel is compared with the model, and ``WINDOW_MISS``
and ``BUILD_OVERLAP`` must stay 0.

The window is rows 4 to 11 of the second frame, eight whole line periods (4,448 cycles), in which the line delays,
the B line store, both filters, the histograms and the decision tables all run as they do in a long frame. The run
prints its bounds and the share of its cycles with a pixel group and with a B word:

.. code-block:: text

   FIGURE full_rate_from_ns 284610.690
   FIGURE full_rate_to_ns 319358.466
   FIGURE full_rate_group_share 0.9209
   FIGURE full_rate_word_share 0.9209

(at 7.8125 ns, runs R38 to R40; each bound is the clock edge at which the bench drives the first cycle of a line period.)
The window leaves out the two blanking periods between frames, in which A sends no pixels, so it gives the power
of a long frame and is an upper bound for the average over frames with blanking.

Readings of the specification
-----------------------------

Where the specification leaves a choice, the testbench takes the reading below and checks it.

- Every write to ``CONTROL`` is a request, so ``STATUS.PENDING`` is 1 until it takes effect even when
  ``ACCUMULATE`` keeps its value. The runs check ``PENDING`` only after writes that change something.
- A B frame whose ``b_vsync`` rises in the same period as A's ``a_vsync`` belongs to that A frame. The planner
  never lets ``b_vsync`` rise in the period of A's row 0.
- The pixel outputs stay 0 after a pixel reset until the output period of the first A period in which ``a_vsync``
  rises after release; from that period on every cycle is checked.
- After a fabric reset the slave may show two or three ERROR wait cycles after the release, depending on where in
  the cycle the release falls, followed by one cycle with both signals 1.
- A transfer accepted more than 6 fabric cycles after ``pix_rst_n`` rises must get OKAY. One accepted from 3 fabric
  cycles after the fall until the rise must get ERROR. Any other transfer around a pixel reset may get either, and
  an OKAY read must return the value of a complete execution.
- A histogram count in flight at a pixel reset is either written or not. The testbench allows one extra count for
  every pixel output within 24 cycles of the reset and requires every other count to be exact.
- A build takes at least 200 cycles, so a frame whose row 0 arrives within 200 cycles of the build's start is
  always class 0, and a ``HIST`` or ``TABLE`` access in that time gets ERROR. The runs keep every other frame start
  at least 546 cycles after a build starts.
- A frame during which ``A_HEIGHT`` changes is counted at the joint bins of the ``b_resampled`` values that it
  outputs, because the specification leaves those values undefined but defines the counting. Its
  ``b_resampled`` and class values are not compared.
- A ``FLOOR`` write during a build changes the class of a bin only as far as that one floor moves, so every class
  after the build is the class with the old floor or the class with the new one.
- In a period without an A row, a B line's words are timed by the ``a_de`` offset of its own frame, as
  "The lead of channel B" fixes. The runs that change the offset between frames put the next frame's line 0 into
  the period in which its ``a_vsync`` rises, and ``own_line_late`` and ``own_line_early`` put the last line of a
  frame there, where the next frame's rows use another offset.
- The slave follows AHB-Lite on a shared bus: it takes an address phase only while ``ahb_hready`` is 1, and ignores
  one with ``ahb_hsel`` 0.

Resets at power-up
~~~~~~~~~~~~~~~~~~

Both resets are pulsed twice at the start of a run. In a two-state simulator a synchronized reset starts at 0, so
a flop behind it sees no falling edge at the first pulse and keeps its initial value where its clock is gated off.

The testbench drives only the ports, so it can't place the design in a chosen power-up state. States in which a
gated block starts with its clock gate closed and its synchronous reset released are reached only by the sign-off
command's gate-level runs from random starts, at about one start in nine for the lanes' gates. Such a start made
the lanes keep their power-up loop and lookup registers through reset (runs R05 and R08), which the lane gate now
prevents by opening on the synchronous reset. No directed test holds that state.

Netlist simulations
-------------------

Two short simulations run on the routed netlist in the simulator, in four states, from X, with the kit's cell
and memory models and without timing. They are make targets with their testbenches in ``tests/netlist``. The
netlist and the chain list default to the flow's ``6_final.v`` and ``scan_chains.txt``, and the make variables
``SIM_NETLIST`` and ``SCAN_CHAINS`` select others.

Scan flush
~~~~~~~~~~

With ``test_mode`` and ``scan_en`` at 1 and both resets released, both clocks run at 25 MHz and every chain is
shifted on its own clock with a pseudo-random sequence of 1024 bits of its own, longer than the longest chain.
``scan_out[i]`` must return the sequence after exactly the length that the flow's chain list gives for chain i.
The chain table of the testbench is generated from that list into the build folder
(``tests/netlist/scan_chains.py``), which must name each of the 16 chains once. A failing chain is reported with
the delay after which its sequence was seen, if any.

Reset from X
~~~~~~~~~~~~

Both resets are low from time 0 with ``test_mode`` and ``scan_en`` at 0, and the clocks start 5 ns later. The
outputs below are checked at 2 ns, before any clock edge, then at every falling edge of their own clock through
8 ``fab_clk`` cycles of reset, the release of ``pix_rst_n``, the release of ``fab_rst_n`` one cycle later and 24
``fab_clk`` cycles after it. ``ahb_hrdata`` is not checked.

.. list-table::
   :header-rows: 1

   * - Output
     - Clock
     - Must be
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - ``fab_clk``
     - 0 or 1
   * - ``out_vsync``, ``out_hsync``, ``out_de``, ``out_data``
     - ``pix_clk``
     - 0 or 1 in every bit
   * - ``scan_out``
     - both
     - 0

A register without its reset becomes known at its first clock edge in reset, because its input is known by then,
so only the check before the first edge finds it.

Results
~~~~~~~

Each self-test builds a faulty copy of the netlist with ``tests/netlist/netlist_fault.py`` and expects the check to
fail on the fault alone. The figures are from run R05, whose routed netlist has 16 chains of
911 or 912 flops on ``pix_clk`` and 91 on ``fab_clk``.

.. list-table::
   :header-rows: 1

   * - Target
     - Input
     - Result
     - Wall time
   * - ``scan-flush``
     - routed netlist
     - every chain returns its sequence after its listed length
     - 7 s
   * - ``scan-flush-selftest``
     - scan output of chain 7 moved from its last flop to that flop's scan input
     - chain 7 alone fails, its sequence seen after 911 cycles against 912
     - 9 s
   * - ``reset-x``
     - routed netlist
     - every output known, ``scan_out`` 0
     - 1 s
   * - ``reset-x-selftest``
     - resets tied high on the registers behind ``out_de`` and ``ahb_hreadyout``
     - ``out_de``, ``ahb_hreadyout`` and ``ahb_hresp`` unknown at the assertion
     - 5 s

Mutants
-------

The mutant check of the sign-off command (its default draw of 30 mutants over all modules and 20 in control logic)
leaves four mutants alive. Each one is a patch on a copy of the RTL (``tests/cases/mutant_NUMBER.patch``), and the
copy is compared with the RTL by the equivalence checker at the ports of one unit, both starting from a reset. A
unit with one clock is reset for three of its cycles. At the top the resets are held for 24 rounds of both clocks,
and ``scan_en`` and ``test_mode`` are held at 0. Registers without a reset power up alike in both designs, because
the mutant and the RTL describe the same flip-flops. A macro is compared at its pins unless the comparison reads it
from the PDK's behavioural model, in which case its array and output register are logic and only its effect at
the unit's ports counts. ``make mutant-proofs`` repeats the proofs that succeeded, and
``make mutant-proofs-selftest`` repeats the self-tests below. The other comparisons are make targets of their own
(``build/mutants/mutant_NUMBER/result.txt``), run by hand, and none of them passes. The checker's exit code and
the run time stand in ``verdict.txt`` beside the target, or in ``result.txt`` when the code is the expected one.

.. list-table::
   :header-rows: 1
   :widths: 8 30 22 40

   * - Mutant
     - Change
     - Compared at
     - Result of the equivalence checker
   * - 105
     - ``b_de_stage`` never reset (``input_stage``)
     - ports of ``input_stage``
     - proved equivalent (exit 0) in 1 s
   * - 2
     - ``slot_delay[4]`` stuck at 1 as the enable of ``tap_source`` (``b_line_store``)
     - ports of ``b_line_rule`` (see "The B line rule")
     - no answer (exit 2): no relation between the registers found in 1364 s on two threads, nor in 1677 s on
       three, and no run found in which the designs part. Proved by the model checker under the input rules
       instead (see "Proof of mutant 2")
   * - 12
     - ``~write`` stuck at 1 at ``A_REN`` of the decision table (``sram_256x16``, every lane)
     - ports of ``fusion_engine``, decision tables read as logic
     - no answer (exit 2): no relation between the registers found in 724 s on one thread, nor in 1226 s on three.
       Proved by the model checker under the input rules instead (see "Proof of mutant 12")
   * - 108
     - ``u_filter_gate.enable`` stuck at 1 (``horizontal_resampler``)
     - ports of ``fusion_engine``, decision tables read as logic
     - no answer (exit 2): no relation between the registers found in 719 s on one thread, and no answer in 1489 s on
       three with registers without a reset powering up apart. Proved by the
       model checker under the input rules instead (see "Proof of mutant 108")

Compared with the decision tables as boxes, the top-level comparisons of 12 and 108 no longer stop at a macro pin.
108 had been refuted at ``A_ADDR[0]`` of a decision table, which the lane drives from ``joint3`` only in lookup
cycles, with a trace that the checker marked incomplete.

Each self-test gives the checker a mutation that shows at the unit's ports, which must be refuted (exit 1).

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Self-test
     - Unit
     - Result
   * - ``mutant_unmasked_b_word``: ``b_word_valid`` without its ``b_taken`` mask
     - ``input_stage``
     - refuted at ``b_word_valid`` in under a second
   * - ``mutant_table_never_read``: ``A_REN`` of the decision table held at 0
     - ``lane``, decision table read as logic
     - refuted at ``pix_class[1]`` in 12 s, so the model's read path is compared
   * - ``mutant_window_choice_early``: the window chosen 4 cycles after the slot instead of 5
     - ``b_line_rule``
     - refuted at ``window_miss`` in 2 s, so a line that begins 4 cycles after the slot passes the rule

Why the survivors need input rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The three survivors change the outputs only for inputs that the interface specification excludes. None of them
can therefore be killed by a run of the bench, and none is equivalent at any unit for unconstrained inputs. Two
runs of a variant of the testbench, with a test added for the purpose and kept out of the project because the
stimulus breaks the specification and fails on the RTL as well, showed a difference at ``out_data`` for 12 and
108:

- Mutant 12, with ``A_HEIGHT`` set to 2 while the frame delivers 6 rows: the frame ends after row 1, so the later
  rows are looked up outside a frame, and ``TABLE`` writes are accepted while they are. A write in a lookup cycle
  also drives the written word onto the table's output, and 3 of the 96 output groups differ in their classes.
- Mutant 108, with the first line period after a frame's last row shortened to 10 cycles: the next slot comes
  within the resampler's start delay of 15 cycles, after the A line delay has read the row's first pair but
  before the resampler has started the row's groups. Those A groups are output beside ``lane_b`` of the idle filter
  pipeline, which the mutant has kept running, and 10 of the 186 output groups differ.

For each survivor the reasons below hold the designs equal at the ports under the stimulus that the specification
allows.

``b_de_stage`` never reset
   Without its reset the flop keeps sampling ``b_de_q``, which the reset holds at 0, so it is 0 from the first
   clock edge of the reset. Before that edge ``b_word_valid`` is still 0, because ``b_taken`` is reset
   asynchronously and masks the flop. The proof covers any input sequence and any later reset.

``u_filter_gate.enable`` stuck at 1
   The enable is the OR of the seven stage flags, one for each register stage from the tap select to ``lane_b``, so
   every group that enters the filter is clocked through to ``lane_b`` with the gate as designed. With the gate
   always open the pipeline also runs between rows and recomputes the last group, but those values reach
   ``lane_b`` only in cycles without a valid pixel, as long as successive slots are further apart than a row's
   length plus the resampler's start delay of 15 cycles, which holds when every output period has room for its
   row and the horizontal blanking. The lanes count, look
   up and output a pixel only when it is valid, and ``out_data`` is 0 outside ``out_de``. The gate only saves
   power.

``~write`` stuck at 1 at ``A_REN``
   A write then also drives the written word onto the macro's output instead of leaving the last read word there.
   The lane uses the macro output only two cycles after a read of its own, for the class of a pixel and for an AHB
   read, and a write in the cycle after a read reaches the capture register one cycle too late to matter. A read
   and a write never fall in the same cycle, because builds and ``TABLE`` transfers take place only while no output
   frame is in progress, an accepted transfer meets no builder access, and every lookup falls between the frame
   start and the frame end, which holds when a frame delivers exactly ``A_HEIGHT`` rows.

``slot_delay[4]`` stuck at 1 as the enable of ``tap_source``
   ``tap_source`` then follows the live or the held window in every cycle instead of being taken 5 cycles after the
   slot, while ``live_row``, ``zero_row`` and ``window_miss`` are still taken at that point. Both windows are
   settled 4 cycles after the slot, and the first tap samples that the filter uses are routed 6 cycles after it,
   so the two agree unless a B line begins after the choice and before the row's reads end. With the word timing
   of the specification that happens only to a line of the next frame, whose words are timed by its own frame's
   ``a_de`` offset, later than the row's. Such a line replaces a line that the row no longer needs ("The lead of
   channel B"), so the live window gives every tap the same source as the held one. A line of the row's own
   frame that begins that late breaks the word timing, and the specification leaves the row's resampled values
   undefined (section "Runs outside the run list").

The B line rule
~~~~~~~~~~~~~~~

For mutant 2 the rule is built into a wrapper, ``tests/cases/b_line_rule.sv``, which both designs share. It holds
the B line store and the vertical filter, the only reader of ``tap_samples``, and it passes ``v_word`` out only
with ``v_valid``, because the horizontal resampler writes a vertical word into its buffer only then. Its other
outputs are ``row_phase``, ``window_miss``, ``v_valid`` and ``v_index``. The four line buffers stay boxes, whose
pins the mutation does not change. The wrapper filters the inputs of the line store so that the following holds,
which is what the proof assumes:

- A B line whose first word comes 5 or more cycles after the slot of its line period (``b_word_valid`` against
  ``slot``, both at the input stage's second register) is dropped whole.
- From a slot until 8 cycles after the row's last read (slot_length + 14 cycles after the slot), no further slot
  and no line start reaches the line store, and ``B_HEIGHT`` keeps the value that it had at the slot.

The wrapper has a second form (``NEXT_FRAME_LINES`` = 1), which passes a late line when the store files it under
another frame than the row's and the row does not need the entry that it replaces. The row needs that entry
unless its held window is empty, or every tap takes its clamped line from another entry. The second clause
matters only for a window with a gap in its line numbers, in which a tap in the gap takes entry 0 and can move
to another entry when the replaced line leaves the window's range. The lines of a frame are numbered
consecutively, so a window under the specification has no gap. In this form the wrapper also drops a B frame
start from the slot to the end of the guard.

At the top the first rule is the word timing of "The lead of channel B" where the line period's own ``a_de``
offset equals that of the row being output, which holds within a frame. The second follows from the least
horizontal blanking for a period with an A row, whose ``a_de`` has the row's offset and length and falls 40 cycles
before the next period. For a period without an A row the rule needs the output row's offset plus its length plus 15
cycles, which the least length that the specification gives for such a period covers. ``B_HEIGHT`` must not change during a frame. Equivalence
at the wrapper's ports then gives equivalence at the top, because ``row_phase``, ``window_miss`` and the vertical
words under ``v_valid`` are all that the rest of the design takes from the two units.

The equivalence checker found no relation between the registers of the two designs within its budget. The goals
that stayed open were the eight bits of ``tap_source``, which are false under the relation that it found in a
state that no run reaches, so the proof needs an invariant that ties the mutant's ``tap_source`` to the window
choice during a row's reads. The model checker's proof below has that invariant.

Proofs by the model checker
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Where the equivalence checker gave no answer, the open model checker (SymbiYosys with its SMT and AIG engines)
proves mutants 2, 12 and 108 by k-induction, with invariants written into each harness. The proofs are in
``tests/formal``, one folder each. ``make formal-proofs`` runs every proof and its reachability run, ``make
formal-proofs-selftest`` runs the self-tests, ``make formal-all`` runs both eight at a time, and ``make
respin-formal-proofs`` runs the proofs on the respin's patched sources. Every design read by a proof is a copy of
``rtl/``, and a mutant's copy is the patched RTL with each module renamed (``tests/formal/rename_modules.py``), so
that both elaborate in one harness and hierarchical references compare their registers. The clock gates are a
latch model of the kit's cell, and the SRAM macros are the harnesses' own models. A macro whose pins the mutation
does not change returns free data, equal in both designs, while the proof shows that both designs drive its pins
alike. Registers without a reset that the mutation does not change power up alike in both designs, as in the
equivalence checks above. Every proof starts from a reset, runs in functional mode (``test_mode`` at 0) and
leaves the resets free afterwards unless its table says otherwise.

Each mutant is proved for every input sequence at the top's ports that keeps the interface specification's
rules. A proof of a unit takes the rules that its inputs keep as assumptions, and another proof shows that the
units in front of it keep them. The joins between the parts are written out below and are not checked by a tool,
and neither is the claim that each harness wires its units as ``fusion_engine`` does. The times in the tables
are those of one ``make formal-all`` at eight jobs in run R21 (8.0 minutes in all), and they vary by some tens of
percent with the load. The proofs pass on the respin's sources too (``make respin-formal-proofs``, 3.2 minutes).

Proof of mutant 2
~~~~~~~~~~~~~~~~~

Mutant 2 is proved equal to the RTL at the top's ports under the specification's rules in two steps. A miter of
both designs, each inside ``b_line_rule``, proves them equal at the wrapper's ports (``row_phase``,
``window_miss``, ``v_valid``, and ``v_index`` and ``v_word`` under ``v_valid``), for every input sequence after a
reset, under either form of the rule. A second proof shows that under the specification the rule's filters
never act on the line store's inputs as ``fusion_engine`` drives them, in its second form. The wrapper's outputs
are all that the rest of the design takes from the line store and the vertical filter, so the two steps give
equality at the top. The harnesses are ``tests/formal/mutant_2`` and ``tests/formal/mutant_2_top``.

In the miter the clock gates are read as clock enables, so one step of the model is one clock cycle. The four
line buffers return free read data, equal in both designs, and ``tap_filter`` returns a free result, equal in
both designs. The miter shows that both designs drive every line buffer pin alike and give both filters equal
samples and coefficients in every cycle in which the filter clock is enabled. The filter is not mutated and its
stages are a fixed function of these inputs, so the multipliers stay out of the proof. The invariants are:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Invariant
     - Proved by
   * - The rule's guard and slot shift follow the read schedule and ``slot_delay``, ``line_open`` follows
       ``in_line``, the read pipeline and the filter stages are active only from the row's first read to 8 cycles
       after its last, and the tap lines and both windows have settled 2, 3 and 4 cycles after the slot
     - ``mutant_2_rows``, ``mutant_2_next_frame_rows``
   * - From 6 cycles after the slot to the end of the guard, ``tap_source`` equals the window choice
     - ``mutant_2_rows``, ``mutant_2_next_frame_late``
   * - A tap keeps its source when the replaced entry leaves the window, if the window is empty or the tap takes
       its clamped line from another entry
     - ``mutant_2_window`` (free inputs)
   * - A line that begins after the window choice is of another frame and replaces no needed entry, and the
       live and held windows then give every tap the same source
     - ``mutant_2_next_frame_late``
   * - Every register of the two designs is equal except ``tap_source`` and ``tap_samples``, ``tap_source`` is
       equal from 6 cycles after the slot to the end of the guard, and ``tap_samples`` is equal whenever the
       filter clock is enabled
     - ``mutant_2`` (first form), ``mutant_2_next_frame`` (second form)

The first tap clock of a row comes 5 cycles after the slot and can load ``tap_samples`` from the mutant's new
choice. The filter is idle then, and the next tap clock overwrites the samples.

The top-level proof ``mutant_2_top`` reads the wrapper on the store's inputs as the input stage and the control
registers drive them, together with the A line delay and the output stage, which end the output frame. It
reuses the channel A rules and invariants of ``mutant_12_frames``, and it keeps each B frame as its place against
the latest A frame start, by the matching of "The lead of channel B". It proves that from a slot to the end of the
guard no slot, no line start and no B frame start reach the store and ``B_HEIGHT`` keeps its value, and that a
line whose first word comes 5 or more cycles after the slot belongs to the next frame (``current_id`` equals
``slot_frame_id`` + 1). Such a line is passed by the second form of the rule, because the specification lets it
replace only a line that the row no longer needs. That last step, from "no line they replace is still needed by
such a row" to the wrapper's test on the held window, is the written argument above. The rules are taken at the
input stage's second register, from the third cycle after a reset:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Rule
     - Section
   * - the channel A rules of ``mutant_12_frames``, with ``a_de`` rising at most 4,095 cycles into its period
     - "Channel A", "Registers", "The lead of channel B"
   * - ``b_vsync`` changes only at a period start, and no B word comes in the first 4 cycles of a period
     - "Channel B", "The lead of channel B"
   * - word 0 of a line comes at most 4 cycles after ``a_de`` rises in its period, or, in a period without an A
       row, at most 4 cycles after the offset of the line's own frame
     - "The lead of channel B"
   * - no line of a frame comes after the next frame's row 0, and every frame has a row
     - "The lead of channel B", "Channel A"
   * - ``B_HEIGHT`` does not change while an output frame is in progress
     - "Registers"

A B frame that starts during A's rows, which the specification does not place, is taken as the design takes it,
as the next frame's.

.. list-table::
   :header-rows: 1

   * - Proof
     - Method
     - Time
     - Self-test, result
   * - ``mutant_2_rows``, ``mutant_2``
     - k-induction, 2 cycles
     - 39 s, 65 s
     - ``tap_source`` taken 4 cycles after the slot (``mutant_tap_source_early.patch``), with every assumption of
       the proof: fails in cycle 11 at the filter samples (136 s); mutant 2 with late lines let through: fails in
       cycle 12 (201 s)
   * - ``mutant_2_next_frame_rows``, ``mutant_2_next_frame_late``, ``mutant_2_next_frame``
     - k-induction, 2 cycles
     - 31 s, 74 s, 79 s
     - the second form without the needed-entry test: fails in cycle 13 at the filter samples (315 s)
   * - ``mutant_2_window``
     - k-induction, 1 cycle
     - 2 s
     - without the test that the tap's line is held: fails at once
   * - ``mutant_2_top``
     - k-induction, 8 cycles
     - 73 s
     - without the least length of a period without an A row: a B frame start at a slot (cycle 61); without the
       ``B_HEIGHT`` rule: the height changes under a row (cycle 105); a line of the slot's own frame that breaks its
       word timing: a late line of the slot's frame (cycle 109)

A reachability run of ``mutant_2_top`` on a fixed input sequence reaches a line of the slot's frame in time and a
late line of the next frame, so such lines occur under the specification. A self-test through the real filter
multipliers, with the coefficients fixed at 256, refutes ``mutant_tap_source_early.patch`` at ``v_word`` in cycle
16 (``make build/formal/mutant_2_early_ports/result.txt``, 874 s, outside CI).

Proof of mutant 12
~~~~~~~~~~~~~~~~~~

Mutant 12 holds ``A_REN`` of every decision table at 1, so that a write also loads the macro's output register
with the written word. It is proved equal to the RTL at the ports of ``fusion_engine`` for every input sequence
that keeps the rules listed below, by five proofs that compose.

.. list-table::
   :header-rows: 1
   :widths: 16 22 34 28

   * - Proof
     - Units
     - Proves
     - Assumes
   * - ``mutant_12_cone``
     - ``fusion_engine``
     - the decision tables' outputs reach only ``pix_class`` of each lane, ``reg_rdata``, ``out_data`` and
       ``ahb_hrdata``
     - nothing
   * - ``mutant_12_lane``
     - ``lane`` beside its mutant
     - ``pix_class``, ``loop_empty`` and ``build_read_data`` equal in every cycle, ``mem_rdata`` equal two
       cycles after a read of the lane while ``mem_table`` is unchanged
     - no table write in a cycle with a lookup (``lookup[3]``) or a ``TABLE`` read
   * - ``mutant_12_control``
     - register bridge, control registers, table builder, four lanes
     - the rule of ``mutant_12_lane`` in every lane, and the capture of a ``TABLE`` read into ``reg_rdata`` two
       cycles after it, from the lane that it read
     - a valid pixel only while an output frame is in progress, and a register request at least 7 cycles after
       the one before or after a pixel reset
   * - ``mutant_12_frames``
     - input stage, A line delay, output stage, control registers
     - a valid pixel only while an output frame is in progress (``frame_active``)
     - the channel A and register rules below
   * - ``mutant_12_bridge``
     - register bridge and both reset synchronizers
     - a register request at least 7 pixel cycles after the one before or after a pixel reset, also across
       fabric resets
     - two or more rising edges of ``pix_clk`` between two of ``fab_clk``

The cone check leaves every other register, every macro pin but ``A_REN`` and every other port the same in both
designs, so the lanes get the same inputs. Under the rule the lanes give the same classes, so ``out_data``
agrees, and ``reg_rdata`` takes ``mem_rdata`` only in the cycle in which the lanes agree on it, so
``ahb_hrdata`` agrees. The control proof derives the rule from the properties of the frame and bridge proofs,
and the logic that decides the rule lies outside the tables' fan-out, so it is the same in the mutant. Each
harness wires its units as ``fusion_engine`` does, which was read from the RTL and is not checked by a tool.

In the lane proof the decision table's output register follows the PDK's behavioural model: a read loads it, a
write with ``A_REN`` loads it with the written word, and otherwise it holds. Elsewhere the macros are boxes with
free outputs. The pixel reset is free after the first one in every part, and the fabric reset in the bridge and
control proofs. ``reg_rdata``, which has no reset, powers up alike in both designs.

The rules come from the interface specification:

- "Channel A". ``a_vsync`` changes only at a period start and is 0 in rows. ``a_de`` rises 4 or more cycles
  after the period start and falls 40 or more cycles before the next one. A frame has exactly ``A_HEIGHT`` rows
  in consecutive periods, and the next frame's row 0 comes after two periods without ``a_de``. Every period
  without ``a_de`` after a frame lasts at least the frame's offset plus ``A_WIDTH`` plus 40 cycles.
- "The lead of channel B". All rows of a frame have the same offset.
- "Registers". ``A_WIDTH`` is 1 to 512, and ``A_WIDTH`` and ``A_HEIGHT`` change only while no output frame is
  in progress.
- "Ports". ``pix_clk`` runs at 128 MHz and ``fab_clk`` at 50 MHz, so every ``fab_clk`` period holds at least
  two rising edges of ``pix_clk``.

The rules are checked two cycles behind the ports, at the input stage's second register, and only for rows that
the design takes, which makes them weaker than the specification. Values out of range, a clock ratio below 2,
``test_mode`` and other values of ``LANES`` are not covered.

.. list-table::
   :header-rows: 1

   * - Proof
     - Method
     - Time
     - Self-test, result
   * - ``mutant_12_cone``
     - selection of the flattened design's fan-out
     - 6 s
     - ``reg_rdata`` left out of the allowed registers: the check stops
   * - ``mutant_12_lane``
     - k-induction, 6 cycles
     - 3 s
     - a write may meet a lookup: fails at ``pix_class``
   * - ``mutant_12_control``
     - k-induction, 8 cycles
     - 4 s
     - a valid pixel may come outside a frame: a ``TABLE`` write meets a lookup
   * - ``mutant_12_frames``
     - k-induction, 8 cycles
     - 73 s
     - more rows than ``A_HEIGHT`` and periods of any length: a valid pixel outside a frame
   * - ``mutant_12_bridge``
     - k-induction, 20 pixel cycles
     - 2 s
     - a fabric clock of any speed: two requests 6 or fewer cycles apart

Each proof but the cone check has a reachability run, which must reach its cover points. The lane's shows a
lookup whose macro outputs differ between the designs after a write in the cycle after the read, so the mutation
is active under the rule.

Proof of mutant 108
~~~~~~~~~~~~~~~~~~~

Mutant 108 keeps the clock gate of the horizontal resampler's filter pipeline open, so its stages and
``lane_b`` go on changing between rows. Four parts show that ``lane_b`` differs from the RTL only in cycles
without ``lane_valid``, and that no consumer reads it then.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Proof
     - Proves
     - Assumes
   * - ``mutant_108_slots``
     - after a slot with ``slot_length`` L, the input stage gives no slot and no change of ``slot_length`` for L
       + 31 cycles
     - the channel A rules below
   * - ``mutant_108_timing``
     - ``lane_valid`` of the A line delay equals ``stage_valid[6]`` of the resampler one cycle earlier
     - the slot spacing of ``mutant_108_slots``
   * - ``mutant_108_data_lane0`` to ``3``
     - in the resampler and its mutant every filter stage that holds a group is equal, so ``lane_b`` is equal in
       each cycle after ``stage_valid[6]``
     - nothing
   * - ``mutant_108_output``, ``mutant_108_lane``
     - two output stages, or two lanes, whose ``lane_b`` or ``pix_b`` differ only without a valid pixel give
       equal outputs
     - nothing

The mutation changes only the clock of the filter pipeline, whose output ``lane_b`` reaches the lanes and the
output stage alone, and ``lane_phase`` is clocked apart from it. The slot and timing proofs give ``lane_valid``
only one cycle after ``stage_valid[6]``, the resampler proof makes ``lane_b`` equal then, and the consumer proofs
finish the join. The resampler proof replaces the tap filter in both designs by five stages that carry its
inputs. Each stage of the real filter is a fixed function of the stage before it on the same clock, so equal
carried inputs at every enabled edge give equal results, and the multipliers stay out of the proof. The
coefficients are one input of both designs, because the coefficient bank is not mutated and ``lane_phase`` is
proved equal.

The channel A rules of "Line periods and frames" are taken at the input stage's second register, from the third
cycle after a reset: ``a_vsync`` rises only at a period start, ``a_de`` rises once a period, 4 or more cycles
into it, lasts 1 to 512 cycles and falls 40 or more cycles before the next period, and the first two periods
without ``a_de`` after a frame last at least the frame's offset plus width plus 40 cycles. A row that follows a
row has the same offset ("The lead of channel B") and the same width, because ``A_WIDTH`` changes only while no
output frame is in progress ("Registers"). A change of ``A_WIDTH`` during a frame, whose ``b_resampled`` and class
values the specification leaves undefined, is not covered.

.. list-table::
   :header-rows: 1

   * - Proof
     - Method
     - Time
     - Self-test, result
   * - ``mutant_108_slots``
     - k-induction, 3 cycles
     - 2 s
     - without the length rule for periods without ``a_de``: a change of ``slot_length`` 1 cycle after a slot
       (17 s); two slots in successive periods stay reachable under all rules (336 s)
   * - ``mutant_108_timing``
     - k-induction
     - 23 s
     - without the slot rule: fails at step 47 (3 s)
   * - ``mutant_108_data_lane0`` to ``3``
     - k-induction
     - 99 to 163 s each
     - ``lane_b`` compared in every cycle: fails at the first edge (3 s)
   * - ``mutant_108_output``
     - k-induction
     - 6 s
     - ``lane_b`` free also when valid: fails at ``out_data`` (66 s)
   * - ``mutant_108_lane``
     - k-induction
     - 3 s
     - ``pix_b`` free also when valid: fails at ``pix_class`` (1 s)


Requests after a pixel reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``reset_request`` wires the register bridge to both reset synchronizers as ``fusion_engine`` does, with the AHB
inputs, both resets and the pixel side's answers free. It proves that ``reg_req`` stays 0 from a fall of
``pix_rst_n`` until ``pix_rst_n`` has been high for four rising edges of ``fab_clk``, for every pulse width, so no
request that the bridge raises before it sees a pixel reset reaches the pixel side. Every ``fab_clk`` period holds
at least two rising edges of ``pix_clk``, as the bound on ``fab_clk`` in the interface specification requires, and
its length is otherwise free. The fabric reset is free too.

.. list-table::
   :header-rows: 1

   * - Proof
     - Method
     - Time
     - Self-test, result
   * - ``reset_request``
     - property-directed reachability
     - 1 s
     - the pixel domain released without the bridge's permit: a request raised after the fall is executed
       (bounded model check, 1 s)

Its reachability run reaches a request executed after a pixel reset pulse shorter than 1.5 ``pix_clk`` cycles.
The times are those of single runs on a loaded machine in run R39.

Planted faults
--------------

Each high-severity case and each reset case of the design review has a planted fault in the sign-off configuration.
It is a patch in ``tests/cases`` that breaks the fix of that case, named with the check or test that must fail on
it. The faults check of the sign-off command plants each patch in a copy of the project and passes when that check
fails there and passes on the project as it is. The table gives the outcome of the faults check on this revision (8
of 8 caught, 237 s).

.. list-table::
   :header-rows: 1
   :widths: 24 8 38 30

   * - Fault
     - Case
     - Change
     - Caught by
   * - ``window_without_live_line``
     - 1
     - the B line store never takes the live window, so every window is one line short
     - ``ratio2`` (``WINDOW_MISS`` read as 1), and every run but ``histogram``
   * - ``forwarding_by_bin``
     - 2
     - the histogram loop forwards on bins instead of words
     - ``histogram`` (``HIST[0][328]`` read back wrong), and eight other runs
   * - ``withdraw_with_okay``
     - 5
     - a request withdrawn at a pixel reset ends with OKAY
     - ``pix_reset`` (the read waiting at the reset gets OKAY)
   * - ``async_address_reset``
     - 6
     - the bin register behind the histogram write address takes the asynchronous pixel reset
     - ``pix_reset`` (bins 0 and 1 of the histograms read back wrong after the reset)
   * - ``frame_tag_ignored``
     - 10
     - every held B line counts in the window whatever its frame
     - ``ratio2``, also ``ratio1``, ``ratio12`` and ``b_late``
   * - ``fabric_reset_okay``
     - 13
     - the fabric reset leaves the slave idle with OKAY
     - ``fab_reset`` (the AHB checker, in every run)
   * - ``pixel_status_unstaged``
     - 14
     - the pixel-reset status drives the bridge without its two extra ``fab_clk`` stages
     - ``make status-stages`` on the synthesized netlist
   * - ``reset_assertion_unsynchronized``
     - 15
     - the synchronous reset in front of the macros follows the raw pixel reset at once
     - the crossings check, item ``reset/pix_rst_n`` (the raw reset reaches logic)

The bench passes with the faults of cases 14 and 15, because both are about timing that a simulation without delays
can't show. The crossings check also passes with the fault of case 14, in every item of the functional mode.
``make status-stages`` (``tests/netlist/status_stages.py``) therefore follows the output of
``u_register_bridge.u_sync_pix_reset.q`` through buffers and inverters and requires that it drives the D pin of one
``fab_clk`` flop alone, whose output drives the D pin of a second one, and that no reset pin of either flop is
reached by ``pix_rst_n`` or the pixel reset synchronizer. It reads the synthesized netlist, or the one that
``STATUS_NETLIST`` names.

Faults in the crossings are judged without layout. Their build synthesizes the copy and writes an unplaced DEF of
the netlist where the routed DEF would be (``make fault-def FAULT=1``). The clean side of that comparison is the
crossings check on the project's own build, so the faults check needs ``build/flow/final/fusion_engine.def``, routed
or made the same way. On the unplaced DEF, which has no scan chains, the crossings check fails its item
``unlisted/shift`` on the clean design too, so the fault is held to the item ``reset/pix_rst_n``.

Runs outside the run list
-------------------------

The sign-off command takes at most twelve bench runs, so three runs stand outside ``design.json``. ``make
bench-extra`` runs ``own_line_late`` (seed 13) and ``own_line_early`` (seed 14) on the base sources, and ``make
respin-bench-extra`` runs both and ``b_early`` (seed 12) on the respin's patched copy. Each run passes when the
simulator exits with 0 and the log ends with ``BENCH PASS``. CI runs both targets, and ``make bench-extra-selftest``
shows that an unknown test fails the check.

In both ``own_line`` runs the last B line of a frame comes in the period in which the next frame's ``a_vsync``
rises, with ``a_de`` offsets of 6 and 15 cycles for the two frames (``own_line_late``) or 15 and 6
(``own_line_early``). The bench first timed that line by the offset of the frame that the period belongs to, the
next one, and both runs failed on the RTL. In ``own_line_late`` the line began after the last row's window had
been chosen, so the row missed it and set ``WINDOW_MISS`` (3 errors). In ``own_line_early`` it was read from its
buffer while it was still being written (1 error). That reading asked the design to time a line by an offset
that it can't know yet, because the next frame's row 0 arrives at least one period later. "The lead of channel B"
now fixes the offset of the line's own frame, and the two runs time the line that way. Each also checks that the
line lies in a period of the next frame and is timed by its own frame's offset. Both pass on the RTL. Timed by
the next frame's offset, the line breaks its word timing, and the specification leaves the resampled values of
the rows that use it undefined.

Open items
----------

No mutant of the sign-off command's draw survives without a proof. The proofs of mutants 2, 12 and 108 hold for
input sequences that keep the interface specification's rules, and their parts are joined by written arguments,
as are the wiring of each harness and the mapping of "no line they replace is still needed" onto the held window
(section "Proofs by the model checker"). They cover ``LANES`` = 4, functional mode, ``A_WIDTH`` up to 512 and a
clock ratio of 2 or more between ``pix_clk`` and ``fab_clk``, and they take registers without a reset as powering
up alike in both designs. The least length of a line period without an A row, on which mutants 2 and 108 rely, is
given in "Line periods and frames" as the frame's ``a_de`` offset plus ``A_WIDTH`` plus 40 cycles, and the RTL
needs it as well: with a blanking period of 10 cycles it failed its checks on a variant of the testbench. The
upper bound of 4,095 cycles on the ``a_de`` offset was added to "Channel A" for the proof of mutant 2, as the
range of the input stage's period count.

Respin revision
---------------

The respin's RTL and every test change are patches in ``eco/``, which ``make respin-src`` applies to a copy of
``rtl/``, ``model/``, ``tb/`` and ``design.json`` in ``build/respin/src``. The base sources stay as they are, and
the base runs above are unchanged. ``signoff/fusion_engine_respin.toml`` points the sign-off command at the
patched copy's design description.

The reference model takes the revision as an argument of its constructor: 0 for the base and 1 for the respin.
At revision 1 a counted pixel on a count of 0xFFFF leaves the count as it is and sets the model's
``SATURATION``, and ``STATUS`` bit 10 is a defined bit. The patched testbench builds its models at revision 1 and
tracks ``STATUS.SATURATION`` as it does the other sticky bits. The bit may change from 16 cycles before to 4
cycles after the output of a pixel that hits a saturated count, and every ``STATUS`` read checks it outside those
windows. The ``histogram`` run, which sets counts near 0xFFFF before it counts, checks saturating counts in place
of wrapping ones.

The sign-off command takes at most twelve runs. The patched run list therefore drops ``test=b_early,seed=12``,
whose test now runs at the end of ``test=b_late,seed=6``, and gives its place to the saturation run. ``make
respin-bench-extra`` runs ``test=b_early,seed=12`` alone on the patched copy as well.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
     - Specification section
   * - ``test=saturation,seed=12``
     - in every lane, bins set to 0xFFFE over ``HIST`` and hit 1, 2, 3 and 4 cycles apart, with the other bin of
       the word counted in between; a count reaching 0xFFFF without setting ``SATURATION``; one hit on each of 16
       counts with one zero bit at each place; ``SATURATION`` kept by writes of 0, 0x300 and 0xFFFFFBFF and
       cleared by 0x400; an uncounted frame over saturated bins with all ones on the histogram's read port; each
       lane saturating alone; a fabric reset alone in mid-frame, with a ``STATUS`` read in the first cycle after it
       that must return the bit set; a pixel reset alone in a frame that saturates in every cycle, with ``STATUS``
       reads in reset and from the first cycle after release that must return 0 when they get OKAY; counting and
       saturating again after that reset
     - Respin revision; Registers; Resets
   * - ``test=b_late,seed=6``
     - as in the base, followed by the test of ``test=b_early,seed=12``
     - The lead of channel B; Vertical filter; Registers

A write of 1 to ``STATUS[10]`` in the same pixel cycle as a saturated count is not checked, because a transfer
can't be aimed at one pixel cycle from the ports.

The figures below are from the sign-off command's bench, coverage and mutant checks on the patched copy, and from
``make respin-synth``. The mutants left alive are three of the base's, listed under "Surviving mutants".

.. list-table::
   :header-rows: 1

   * - Check
     - Respin
   * - Bench
     - 12 of 12 runs pass; the saturation run simulates 576 us in 0.7 s
   * - Coverage
     - 99.8% of lines (997 of 999), 98.9% of branches (355 of 359)
   * - Mutants
     - 28 of 30 caught over all modules, 19 of 20 in control logic
   * - Synthesis
     - 81,540 cells and 13,763 registers, against 81,471 and 13,762 for the base; ``saturation_flag`` kept by name

Not checked
-----------

- Values outside a field's stated range, and the ``b_resampled`` and class values of a frame during which the
  configuration changes, which are undefined.
- B words outside their slot, whose resampled values are undefined.
- ``test_mode`` and scan shift, which the scan simulation covers.
- Clock-domain timing beyond the phase that the seed gives the fabric clock.
