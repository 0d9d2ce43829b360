R21: proofs of the surviving mutants
====================================

Mutants 2, 12 and 108 of the sign-off command's draw had survived since R12. Each changes the outputs only for
inputs that the interface specification excludes, so no bench run can kill it, and the equivalence checker gave
no answer for any of them (exit 2 after 700 to 1,700 s). R21 proves each one equal to the RTL at the top's ports
for every input sequence that keeps the specification's rules, with the open model checker and invariants
written into each harness (``tests/formal``, ``doc/verification.rst``, section "Proofs by the model checker").
No RTL, constraint, flow or layout file changed, so the layouts and sign-off figures are those of R20.

Cause and fix
-------------

The equivalence checker searches for a relation between the registers of the two designs on its own. For these
mutants the relation holds only in states that the input rules allow, and it needs facts such as "the window
choice is stable from 6 cycles after the slot to the end of the guard" or "a valid pixel comes only inside an
output frame", which it did not find. Each proof now states those facts as invariants, proves them by
k-induction, and splits the claim into parts: a miter of the mutated unit under the rule that its inputs keep,
and a proof on the units in front of it that the specification makes them keep that rule.

Two findings came out of the proofs:

- The rule under which mutant 2 was compared dropped every B line that begins 5 or more cycles after the slot.
  The specification allows one such line, a line of the next frame timed by its own frame's ``a_de`` offset. The
  wrapper's second form passes it when the row does not need the entry that it replaces, and the miter is proved
  under that form too.
- The top-level proof of mutant 2 needs an upper bound on the ``a_de`` offset, because the input stage counts
  the cycles of a period in 12 bits. "Channel A" now states at most 4,095 cycles.

Results
-------

``make formal-all`` at eight jobs, on one build, 8.0 minutes:

.. code-block:: text

   mutant_2_next_frame        status PASS, expected PASS, 79 s
   mutant_2_top               status PASS, expected PASS, 73 s
   mutant_2_needed_ignored    status FAIL, expected FAIL, 315 s
   mutant_12_frames           status PASS, expected PASS, 73 s
   mutant_12_control          status PASS, expected PASS, 4 s
   mutant_12_cone_narrow      status ERROR, expected ERROR, 2 s
   mutant_108_data_lane0      status PASS, expected PASS, 163 s
   mutant_108_slots_reach     status FAIL, expected FAIL, 336 s

.. list-table::
   :header-rows: 1

   * - Mutant
     - Before (equivalence checker)
     - After (model checker)
   * - 2
     - exit 2 after 1364 s at the B line rule's ports
     - proved at the rule's ports under both forms of the rule, and the rule proved inactive at the top: 7 proofs
       and a reachability run, 7 self-tests
   * - 12
     - exit 2 after 724 s at the top
     - 5 composed proofs with 4 reachability runs, 5 self-tests
   * - 108
     - exit 2 after 719 s at the top
     - 4 composed parts in 8 proofs, 6 self-tests

The 25 proofs and reachability runs also pass on the respin's sources (``make respin-formal-proofs``, 3.2
minutes). A clean clone of commit a7971ed ran ``.ci/run`` in 31 minutes with the proofs four jobs at a time:

.. code-block:: text

   PASS  formal-all  680 s
   PASS  respin-formal-proofs  340 s
   PASS  signoff-slack  158 s
   figures: period_ns=7.8125 setup_slack_ns=0.17329 hold_slack_ns=0.039684
   24 passed, 0 failed

With the proofs eight at a time, a clean clone of commit b7f1bab ran ``.ci/run`` in 24.6 minutes:

.. code-block:: text

   PASS  formal-all  490 s
   PASS  respin-formal-proofs  187 s
   24 passed, 0 failed

Not checked
-----------

The joins between the parts of each proof, the wiring of each harness against ``fusion_engine``, and the mapping
of the specification's "no line they replace is still needed" onto the wrapper's test on the held window are
written arguments. The proofs cover ``LANES`` = 4, functional mode, ``A_WIDTH`` up to 512 and a ratio of 2 or more
between ``pix_clk`` and ``fab_clk``, and take registers without a reset as powering up alike in both designs.
A change of a geometry register during a frame, whose ``b_resampled`` and class values the specification leaves
undefined, is not covered.
