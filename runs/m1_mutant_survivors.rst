.. ---------------------------------------------------------------------------
.. m1_mutant_survivors.rst: the four surviving mutants, tests and proofs
.. ---------------------------------------------------------------------------

==========================================
M1: surviving mutants 2, 91, 93 and 108
==========================================

1. Outcome
==========

The mutation check of the sign-off passes with four survivors, numbers 2, 91, 93 and 108 of its
draw. No stimulus within the interface rules was found that makes the block's ports differ for any
of them, so the bench is unchanged. Each was then taken to a formal miter of its unit against a
copy with the mutant applied. The table below gives the verdicts.

.. table:: Verdicts

   ======  ===================================  =============================================================
   Mutant  Change                               Verdict
   ======  ===================================  =============================================================
   2       ``u_sample_in.frame_error`` loses    proved equivalent at the outputs of the sample input and the
           its reset                            register file, with ``rst_trk_n`` low for at least 20 clk_trk
                                                cycles (Fagaras-BTK Interface Specification, section 6.6) and
                                                ``test_mode`` low (section 2)
   91      ``u_engine1.noise_qr`` loads in      proved equivalent at engine 1's outputs and bank pins, with
           every cycle but the settle cycle     ``scan_en`` and ``test_mode`` low; no other assumption
   93      ``u_engine0.gain_shift`` loads in    proved equivalent at engine 0's outputs and bank pins only
           every cycle                          under an assumption that the specification does not state (no
                                                reset taking effect in slot 6 of an engine frame); without it
                                                undecided at the ports
   108     ``u_lane2.write_valid`` is 1         undecided: no test found and no proof made
           during reset
   ======  ===================================  =============================================================

2. Method
=========

``tests/formal/mutants.py`` writes a renamed copy of the unit (``btk_sample_in_mutant``,
``btk_engine_mutant``) into ``build/formal/``, with the mutant behind the define ``MUTANT`` and, for
the failing runs, a nearby visible change behind ``MUTANT_VISIBLE``. The RTL in ``rtl/`` is read
unchanged as the other side of the miter. Both copies share every input and start from zeros, as
the sign-off's own proofs do.

The SRAM macros are replaced by models with free read data (``tests/formal/models.sv``). The proof
script ties the two copies' read data together, and the miter asserts that every bank pin agrees,
which stands for one memory content behind both. Every flop of an engine runs on its gated clock,
and the miter compares the gate enable, so the clock gate model passes the clock through and each
proof step stands for one edge of the gated clock.

For the engines, a proof over two whole datapaths does not close (``abc pdr`` was still open after
10 minutes for mutant 91). Each engine proof is therefore split at the mutated register's reader.
The ``reader`` task proves that the reader holds the same value in both copies. The ``outputs`` task
feeds the mutant's reader from the RTL copy, so that ``abc scorr`` merges the two datapaths, and
proves that the outputs and bank pins agree. Together they give equal outputs, because the mutant
with its own reader then behaves exactly as the mutant with the shared one.

3. Mutant 2
===========

``frame_error`` takes ``early_first | stray`` at the first reset edge instead of 0. The ready
flops clear at that edge, so nothing is accepted after it, and the flag is 0 again from the second
reset edge on. Its one reader, ``frame_error_sticky``, is still in reset at that edge. The miter
(``tests/formal/miter_front.sv``) holds both copies of ``btk_sample_in`` and ``btk_regs`` behind one
``btk_reset_sync`` and assumes that ``rst_trk_n`` stays low for 20 cycles once it falls. It
compares every output of both units except ``frame_error`` itself, ``access_rdata`` and the pass
shadows among them.

A run with a 2-cycle minimum also passes, and the task ``bad`` with 1 cycle fails with a
counterexample at step 9, so the reset length is the one interface rule that the equivalence rests
on.

4. Mutant 91
============

The mutant loads ``noise_qr`` in every cycle except the one after ``start``. The RTL copy loads it in
that cycle only, and the pass constants behind it change only at ``start``. The two copies differ in
the cycle after the settle cycle alone, while the first read of ``noise_qr`` (``variance_base`` at
slot 3) is one cycle later.

The ``reader`` task asserts that ``variance_base`` agrees, together with the sequencer state and
pass constants that decide when ``noise_qr`` loads. It closes by k-induction at depth 16. The
``outputs`` task compares the five track outputs, all bank pins and the gate enable in every cycle,
valid or not. The failing run loads ``noise_qr`` at ``start``, from the old constants, and the
reader check fails at step 5.

5. Mutant 93
============

The mutant loads ``gain_shift`` with the leading one of ``variance`` in every cycle. The RTL copy
loads it at slot 7, one cycle after ``variance`` loads at slot 6, and the two values agree in every
cycle as long as a slot 6 is always followed by a slot 7.

The ``reader`` task proves that the RTL copy's ``gain_shift`` equals that leading one in every slot
but 7. It closes by k-induction under two assumptions:

- ``pass_start`` does not come while the engine runs. This follows from the framing rule (interface
  specification, section 3.2) with the floor of INTERVAL_SETS (section 5.3), since an interval of
  at least 16 sets outlasts a pass, but it is not proved here.
- ``reset`` does not take effect in slot 6. The specification lets ``rst_trk_n`` fall at any time
  (section 6.6), so this is an assumption that the specification does not state.

The failing run drops the second assumption and fails at step 7: a reset in slot 6 loads
``variance`` and stops the pass, and the RTL copy keeps the old ``gain_shift``. The engine's outputs
can then differ after the next start. The stale value is read only in slots 6 and 7 of frame 0,
whose work belongs to no element, and the next pass after ``rst_trk_n`` is fresh (section 6.6), so
its updates select no gain product. The difference can therefore show only in ``track_phase`` while
``track_valid`` is low and in bank write data while the bank does not write, and the formatter and
the register file read the track fields only with ``track_valid``. This part is argued, not proved.
A bounded search for a difference at the valid outputs did not finish step 20 in 26 minutes with
``smtbmc`` nor in a few minutes with ``abc bmc3``, because both datapaths must be compared through
their multipliers. Both were stopped, and the search is not kept among the tasks.

6. Mutant 108
=============

The mutant holds ``write_valid`` at 1 through reset and one cycle after it, so lane 2 writes stale
sums to port 0 of its bank, and its gated clock runs three more edges after the reset. The port
that reads the bank for the extractor is idle then. After ``rst_trk_n`` the first set of every
interval is written without reading, and a set completes only after all 64 beats, so every entry
of a half is written by a fresh beat before the extractor or the lane reads it. The stale writes all
come before the first fresh one.

No test can show a difference if this holds, and no proof was made. A miter of the lane must model
the bank's contents, the gated clock whose enable the mutant changes, and the framing of the sample
input and the extractor's read schedule, which together keep the first fresh write ahead of every
read. The mutant stays a survivor, with its argument, as before.

7. Commands and results
=======================

``make mutant-proofs`` runs the tasks below and fails unless every proof task ends with sby's exit
code 0 and every failing task with code 2. It took 40 s on two cores and is not part of ``make
test``. The table below gives its lines.

.. code-block:: text

   PASS  mutant 2 proof: sby exit 0, expected 0, 3 s
   PASS  mutant 91 reader: sby exit 0, expected 0, 2 s
   PASS  mutant 91 outputs: sby exit 0, expected 0, 15 s
   PASS  mutant 93 reader: sby exit 0, expected 0, 2 s
   PASS  mutant 93 outputs: sby exit 0, expected 0, 11 s
   PASS  mutant 2 bad: sby exit 2, expected 2, 2 s
   PASS  mutant 91 bad: sby exit 2, expected 2, 2 s
   PASS  mutant 93 bad: sby exit 2, expected 2, 2 s

.. table:: Proof tasks

   ======  ========  ==================  =================================================
   Mutant  Task      Engine              Result
   ======  ========  ==================  =================================================
   2       proof     abc scorr, pdr      pass (unbounded)
   2       bad       abc scorr, pdr      counterexample at step 9 (1-cycle reset)
   91      reader    smtbmc yices        successful proof by k-induction (depth 16)
   91      outputs   abc scorr, pdr      pass (unbounded)
   91      bad       smtbmc yices        counterexample at step 5 (visible change)
   93      reader    smtbmc yices        successful proof by k-induction (depth 4), under
                                         the slot 6 reset assumption
   93      outputs   abc scorr, pdr      pass (unbounded)
   93      bad       smtbmc yices (bmc)  counterexample at step 7 (reset in slot 6)
   ======  ========  ==================  =================================================

``signoff run signoff/btk.toml --only bench,coverage,mutants --out build/signoff-function -j 2``
at commit 72776e4 (on cores 13 and 14) gave:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 82 s
   PASS  bench        16 of 16 items passed, 83 s
   PASS  mutants      2 of 2 items passed, 324 s
   SIGNOFF PARTIAL btk (not signed off): 3 passed; not run: lock, design, gatesim, ...

Its ``mutants/mutants.csv`` gives the counts below. Mutants 2, 91, 93 and 108 are the survivors, as
before, because the sign-off draws and judges its own mutants and the proofs here do not enter it.

.. table:: Mutation check

   ========  ======  ==========  ========
   Draw      Caught  Equivalent  Survived
   ========  ======  ==========  ========
   all       29      2           1 (2)
   control   17      1           3 (91, 93, 108)
   ========  ======  ==========  ========

8. Not done
===========

- Mutant 108 has no proof and no test.
- Mutant 93 is not proved without the slot 6 reset assumption, and its pass overlap assumption is
  not proved from the framing rule.
- The proofs start both copies from zeros. A start from an arbitrary state shared by both copies is
  not covered.
- The proofs are at the units' outputs. That the rest of the block reads no other signal of these
  units follows from the RTL's connections in ``btk``.
