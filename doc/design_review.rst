Design review
=============

*Design plan of the image fusion engine* was reviewed against the statement of work before design work began, by
working concrete cases through it and recomputing its budgets. Findings 1 to 9 come from that review, and cases 10
to 15 from a second review of the plan. Cases 16 to 20 come from the review of the 140 MHz speed grade's work
order, cases 21 to 23 from the review of release 1.1, whose finding on fill timing that could not fail is case 19, and
cases 24 to 27 from the review of release 1.2. Where the fix lies in *Interface of the image fusion engine* (the interface
specification), the section is named. Runs are the testbench's runs, selected by ``+test=NAME``. A fault is a patch
in ``tests/cases`` that breaks the fix, and the sign-off faults check plants it in a copy of the project and
requires the named test to fail there. The review found no failing case in the memory capacities, the A delay's
bandwidth, the B ring at r = 1, the depth of the histogram loop, binning and the address splits, the builder's sums
and cycle count, the horizontal window, the port budgets and pin counts, the spare grid, the scan shift time or the
respin's gate counts.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 33 20

   * - #
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - 1
     - The vertical window is one B line short. At r = 2 with B lines aligned to the A rows that they image, output
       row 10 leaves in period 12 and needs lines 4 to 7, but line 7 arrives in period 14, so every row clamps its
       top tap. At r = 1 a negative offset loses the bottom tap.
     - high
     - B leads A by 2r - 2 line periods, offsets are unsigned fractions, and ``WINDOW_MISS`` ignores the frame
       edges. The fix is in the interface specification, sections "The lead of channel B", "B's position on A's
       grid" and "Vertical filter". More line buffers were not taken, because the 14 macros are fixed and the lead
       makes the window exact at every ratio.
     - ratio1, ratio15 and ratio2 with offsets 0 and 0.75, bit-exact; b_late sets ``WINDOW_MISS``; fault
       ``window_without_live_line`` fails ratio2
   * - 2
     - Forwarding compared bins, but the two-port macro collides on words. Bins 656 and 657 share word 328, the
       update of 656 writes it in the cycle in which 657 reads it, and the count of 657 is undefined. The kit's
       model returns the old word, so RTL simulation would pass.
     - high
     - Forwarding on 9-bit word addresses with whole words in flight, then the addressed count is incremented. The
       SRAM wrapper asserts that no word is read and written in one cycle.
     - histogram (the two bins of one word hit 1, 2 and 3 cycles apart and back to back); the wrapper's assertion
       in every run; fault ``forwarding_by_bin`` fails histogram
   * - 3
     - A lane clock gate enabled by pixel valid freezes the updates and class lookups in flight at the end of each
       line. The last pixels' classes miss their slots, the build sums come out up to three short, and the frozen
       updates later write old counts into a cleared histogram.
     - medium
     - Each lane's gate is enabled by the OR of the valid bits of all its stages through the port-B write and the
       class capture.
     - histogram (lines and a swath ending in mid-update, every count and last class checked); workload (the
       throughput figure counts the last pixels)
   * - 4
     - A build or an ``ACCUMULATE`` change overlaps the last two output rows, which leave during vertical blanking,
       and the draining update loops. Table writes meet class lookups on the single-port table, and a clear can be
       lost.
     - medium
     - Both take effect only when no output frame is in progress and every loop is empty, with
       ``STATUS.PENDING`` set until then. The fix is in the interface specification, section "Frames and
       requests".
     - build
   * - 5
     - A pixel reset during an AHB transfer leaves the bridge waiting. After release the pixel side executes the
       request and the transfer ends OKAY, so a transfer is accepted while the logic behind it is in reset. A
       toggle handshake also leaves the two sides out of step.
     - medium
     - A pixel-reset status makes the bridge withdraw the request and answer ERROR, and the pixel side takes a
       request only after it has seen the request line low. The fix is in the interface specification, section
       "Resets".
     - pix_reset (during a read and a write, then an access in the first cycle after release); fab_reset; fault
       ``withdraw_with_okay`` fails pix_reset
   * - 6
     - An asynchronous reset asserted just before a histogram write clears the address register inside the macro's
       address window while the write enable is still inside its own, so a count lands in word 0 of a memory that
       the reset must keep.
     - medium
     - No macro input comes from a register with an asynchronous reset, and the enables are cleared at a clock
       edge.
     - pix_reset (reset in the cycle of a histogram write, histograms read back); the structure in the netlist;
       fault ``async_address_reset`` fails pix_reset
   * - 7
     - The crossing was bounded with ``set_max_delay -datapath_only``, which the timer does not accept, so the
       functional SDC would not load.
     - medium
     - ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``.
     - ``signoff run --early`` (sdc, constrained and exceptions in both modes)
   * - 8
     - The unit shares add to about 72,000 cells, not 105,000. At the outline that 72,000 cells would give (about
       2,660 x 1,660 um), the fixed macro widths leave almost nothing for the centre region.
     - medium
     - The shares are estimates that the first synthesis replaces, the region widths are derived from the frozen
       outline, and the west region stacks its macros one to a row if the centre would be narrower than 250 um, as
       it is at the frozen outline.
     - the first synthesis count; the floorplan check
   * - 9
     - The limit of 210,000 cells lets synthesis pass up to 315,000, above the planned 105,000 and the 150,000
       that one sign-off level fits at 130 nm.
     - medium
     - Not changed. The limit is a ceiling at twice the planned size, because synthesis settings alone move the
       count by half. ``LANES`` is chosen against 105,000, and the count is held against 150,000.
     - the first synthesis count, per unit and in total
   * - 10
     - At r = 2 with two blanking periods, the next frame's B line 0 arrives while the old frame's last rows leave,
       and those rows are resampled with the new frame's lines.
     - none
     - Already settled. Every held B line carries its frame, and a row uses only lines of its own frame
       (interface specification, sections "Vertical filter" and "The lead of channel B").
     - ratio2 (two 1000-row frames over 500 B lines with two blanking periods, the next frame's line 0 in the
       output period of row 998, rows 998 and 999 bit-exact); fault ``frame_tag_ignored`` fails ratio2, first in
       row 1 of the first 1000-row frame
   * - 11
     - At r = 1.2 the step 1/r is rounded to 16 fraction bits, and a front end that schedules B from the exact
       ratio breaks the window.
     - none
     - Already settled. The lead rule is defined on the programmed fixed-point values, with
       ny(k) = (``OFFSET_Y`` + k * ``STEP_Y``) >> 16 and line m in the output period of the first row k with
       ny(k) + 2 >= m (interface specification, section "The lead of channel B").
     - ratio12
   * - 12
     - Spare flops have floating clock pins.
     - medium
     - Every spare flop's clock pin is tied low through a tie cell. The respin reconnects the chosen flop in metal.
     - the spare-cell step of the flow; the floorplan check
   * - 13
     - A fabric reset completes a waiting transfer, or accepts new transfers, with an OKAY response.
     - medium
     - While the fabric domain is in reset, ``ahb_hreadyout`` is 0 and ``ahb_hresp`` is 1, then both are 1 for one
       cycle, and the slave is then idle. The fix is in the interface specification, section "Resets".
     - fab_reset; fault ``fabric_reset_okay`` fails fab_reset
   * - 14
     - The pixel-reset status changes asynchronously at the inputs of the AHB state machine.
     - medium
     - The asynchronously set flop pair is followed by two more ``fab_clk`` flops that the pixel reset does not
       touch, and only their output drives the bridge.
     - ``make status-stages`` on the synthesized netlist; pix_reset; fault ``pixel_status_unstaged`` fails
       ``make status-stages``, while the sign-off's crossings check and the bench pass with it
   * - 15
     - A pixel reset can still write a wrong word into a memory through skew in the reset tree.
     - medium
     - Reset assertion is synchronized too for every register that feeds a macro's address, data or enable pins,
       and is applied there as a synchronous reset (``sync_rst_n`` of ``reset_sync``).
     - pix_reset (reset in the cycle of a histogram write); the sign-off's crossings check; fault
       ``reset_assertion_unsynchronized`` fails the crossings check, while the bench passes with it
   * - 16
     - SRAM clock advance treated as one arrival per macro. Lane 2's histogram read needs about 0.38 ns of advance
       at 140 MHz, and moved as one, the two-port macro's clocks are capped near 0.395 ns by the table builder's
       clear write on the write port. Delaying the capture flops instead makes their outgoing paths negative.
     - high
     - Each clock pin is sized on its own from the paths out of it and into its port, before the tree, and the
       tree builds the advance as skew, so the capture flops keep the registers' clock. The read port is asked to
       lead the write port by 0.2 ns, and the write clock then joins the read clock's leaf, so that a word
       written on one port is read on the other no less than a period later. Plan, section "Speed grade 140 MHz".
     - per-pin report ``5_route_func.sram_schedule`` (advance, lead, setup and hold in and out); the floorplan
       check's bounds on the lead and on the two ports' difference; histogram (back-to-back hits); the SRAM
       wrapper's collision assertion in every run
   * - 17
     - The stepping's metal-only change costs the histogram loop up to 1.6 ns, which would leave it negative at
       7.143 ns, so keeping the respin provisions in the grade would promise a change that can't be made.
     - medium
     - The respin's script was first run on the grade's routed database in run R32 and stopped before any change:
       the grade's routed repair had taken out the inverter pair around one operand bit that the change taps. The
       script now reads such a bit's complement, found from the synthesized netlist, through a spare inverter
       (the base's change is byte-identical). Run on the grade (R40), the change is equivalent to the patched RTL
       and misses setup at 7.143 ns by up to 0.370 ns, so it is stated as not fitting the grade (README, section
       "Status"; integration notes, section "Speed grades").
     - ``make grade-respin`` (room report and equivalence; runs/, records R37 and R40)
   * - 18
     - An open setup could ship as a 140 MHz part, because SIGNOFF OPEN exits 0 and ``make signoff`` counted it as
       a pass.
     - high
     - ``make signoff`` signs off the base, the respin and the grade and fails on any verdict but SIGNOFF PASS.
       The base and the respin keep no ``tb/pending`` row under their names.
     - ``make signoff`` from a clean checkout (runs/)
   * - 19
     - The stand-in for fill timing could not fail: ``make fill-timing`` only printed the worst slack.
     - medium
     - ``scripts/check_fill_timing.py`` fails on negative setup at the slow corner or hold at the fast corner, in
       either mode, with fill in, and on a missing or unreadable figure. The sign-off command's extraction does
       not read the fill, which ``tb/pending`` lists as a 'tool:' row.
     - ``make fill-timing``, ``respin-fill-timing`` and the grade's ``fill-timing`` in ``make signoff``;
       ``make fill-timing-selftest``
   * - 20
     - The crossing bound of one pixel period had about +0.01 ns at 7.143 ns, and skew can't help it.
     - medium
     - The grade's bound is derived from the bridge's handshake: two pixel periods, against at least 41.4 ns
       between launch and capture. Written reason in ``constraints/fusion_engine_140.func.sdc`` and the plan.
     - the grade's sign-off slack on the crossing paths; the sign-off's exceptions check
   * - 21
     - The figures for timing with and without fill were taken on the fill before its last fix.
     - low
     - Measured again on release 1.1's fill.
     - ``make fill-timing respin-fill-timing`` (runs/, the grade's record)
   * - 22
     - CI took 35 minutes on a loaded machine, and its time on an idle one was not measured.
     - low
     - CI also runs the grade's lock and design checks and the pin comparison's selftest, without a layout of the
       grade. Its steps run in three lanes side by side; on an idle machine it took 29.2 minutes for 27 of 27
       steps (run R37), against 66 minutes one after the other. The margin is 47 s, and the model checker's lane
       is the critical path (runs/, *Releases*, section "Open items of release 1.2").
     - CI
   * - 23
     - The plan's power estimate of 240 mW for the workload was not reconciled with the sign-off's 52.2 mW.
     - medium
     - The workload's duty is measured, each group's figure is explained against the plan's basis, the plan's
       estimate is corrected, and the power at sustained full rate is stated for each grade. From release 1.3 on,
       sign-off measures the power and drop of each design at sustained full rate (case 26).
     - the sign-off's power on the workload run's full-rate window; ``make macro-access``; plan, section
       "Power"; integration notes, section "Power consumption"
   * - 24
     - CI took 29.2 minutes on an idle machine (R37), 47 s inside its bound, with the model checker's lane as the
       critical path, so a loaded machine takes it past 30 minutes.
     - medium
     - The proofs start longest first, ten at a time, and the layout's checks of its placed and routed databases
       run beside its final stage. Once the layout is final, the sign-off slack, the equivalence and the other
       checks run side by side. The aim is 25 minutes on an idle machine (runs/, record R38). CI took 15.1 minutes
       on an idle machine in R40.
     - CI
   * - 25
     - The README held the command reference and the release history, 26,000 characters against the short README
       that the statement of work asks for.
     - low
     - The README keeps the design, the picture, the current release, the open items, the targets and how to build
       and test. The command reference is in *Command reference of the image fusion engine*, and the release
       history in *Releases* (runs/).
     - README
   * - 26
     - The targets table gave power and drop on the workload run, in which a pixel group enters in 16% of the
       cycles, and full-rate figures that were estimates.
     - medium
     - Sign-off prices power and judges the static drop on the workload run's full-rate window, rows of 512
       groups at the least blanking with B at ratio 1. Every power and drop figure names its sign-off run and
       window, and the scaling estimate is removed.
     - the sign-off's power and IR-drop checks; ``make macro-access``
   * - 27
     - The README gave 81,727 synthesized cells for the grade (R25), against the sign-off's 81,713.
     - low
     - The synthesis counts the 14 SRAM macros and the sign-off's ``synth_cells`` does not. The README gives the
       sign-off's figure with its run, as it does for the base and the respin.
     - README; runs/signoff.csv
