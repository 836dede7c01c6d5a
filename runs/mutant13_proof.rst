..
   ==========================================================================
   mutant13_proof.rst -- formal check of the inverted result queue gate
   ==========================================================================

=========================================
Inverted gate clock in the result queue
=========================================

Mutant 13 of the top's mutant check inverts clk at pin ``CLK`` of
``u_result.u_output.g_slot[0].g_gate[7].u_gate.u_icg``. The queue
``u_output`` is a ``gj_fifo`` with ``WIDTH`` 227 and ``DEPTH`` 2, so it has
one slot besides its head, and gate 7 of the slot clocks the three flops of
bits 226 to 224 of the queue word. ``gj_result`` fills those bits with
``finish`` (``m_result_tlast``) and the two row-valid bits (bits 255 and 127
of ``m_result_tdata``).

1 Result
========

The mutated queue was compared with the original by SymbiYosys. With
``test_mode`` low it is proved equal at its ports. With ``test_mode`` high
it differs, and the solver found the trace of section 4, at the queue's
ports and at the ports of ``gj_result``. A reset edge with ``test_mode`` low
makes the two copies equal again, which was also proved. The interface
specification (Groupjoin unit: ports, formats and registers, section 7)
gives the streams no defined value in test mode and requires a core reset
after it, so no test written from the specification can catch the mutant,
and it stays a survivor.

The runs are listed below, each a task of ``formal/mutant13/mutant13.sby``
except ``result_trace``, which has its own file. Times are wall clock on a
busy machine (load average 3 to 11 on 15 cores over the runs), so they
vary by about half from run to run.

.. table:: Runs

   ==============  ===================================================  ================  ================  ======
   task            claim                                                engine            result            time
   ==============  ===================================================  ================  ================  ======
   proof           equal outputs, ``test_mode`` low                     abc pdr           proved            166 s
   after_test      equal outputs after a reset edge out of test mode    abc pdr           proved            103 s
   reach           the slot is read while full, ``test_mode`` low       smtbmc yices      cover reached     1 s
   test_mode       equal outputs, ``test_mode`` high                    smtbmc yices      counterexample    3 s
   result_trace    equal ``gj_result`` outputs, ``test_mode`` high      smtbmc yices      counterexample    47 s
   bad_head        ``proof`` with the head's gate 7 inverted instead    abc pdr           counterexample    9 s
   bad_latch       ``proof`` with a gate model without its latch        abc pdr           counterexample    27 s
   bad_after_test  ``after_test`` with the head's gate 7 inverted       abc pdr           counterexample    11 s
   ==============  ===================================================  ================  ================  ======

2 Setup
=======

The miter (``formal/mutant13/miter.sv``) drives an original and a mutated
``gj_fifo`` from the same inputs. The mutated copy is built at run time.
``formal/mutant13/make_mutant.sh`` writes a copy of ``rtl/gj_clkgate.v``
named ``gj_clkgate_inverted`` with ``.CLK (~clk)`` into
``$(BUILD)/formal/mutant13/source``. The Yosys script of the task then
copies the elaborated ``gj_fifo`` and changes the type of the one instance
``g_slot[0].g_gate[7].u_gate`` to the inverted gate, and it stops unless
exactly one instance was changed. ``rtl/`` is read as it is. The register
outputs of both copies are made ports with ``expose -dff``, so that the
miter can tie their start values together. The tools were Yosys 0.69,
SymbiYosys 0.68, the PDR engine of the ABC built with Yosys, and Yices
2.7.0.

The clock gate is modelled from the Liberty statetable of
``ICGx1_ASAP7_75t_R`` (``formal/mutant13/icg_model.v``): a latch holding
``ENA | SE`` that is transparent while ``CLK`` is low, and
``GCLK = CLK & IQ``. With ``multiclock on``, ``clk`` is a free input of the
solver, with any number of steps in each phase. The assumptions are the
following.

* Every input changes only in a step in which ``clk`` rises, as if launched
  by rising-edge registers without delay.
* ``clk`` is low in the first step.
* Both copies start in one register state, with every control register at
  zero (as a reset edge leaves it) and the data flops arbitrary. A start
  from any state is not used here, because a head load from ``read_pointer``
  1 of the single slot reads an undefined word, which the solver sets apart
  in the two copies.
* ``rst`` and ``in_enable`` are free (``u_output`` ties ``in_enable`` high).

``in_ready``, ``out_valid`` and all 227 bits of ``out_data`` are compared in
every solver step, which includes the step just before each rising edge.
``after_test`` instead starts the copies in two independent arbitrary
states, lets ``test_mode`` move freely, and compares only from a rising edge
that samples ``rst`` high and ``test_mode`` low, for as long as
``test_mode`` stays low, with ``out_data`` only under ``out_valid``.

3 Functional mode
=================

The proof ran with ``make -j3 mutant13-proof``, with ``BUILD`` set to a
scratch folder, in 167 s for its three tasks. The AIG has 1,917 latches.
PDR needs no depth bound, and it closed the three assertions with
inductive invariants at frames 0 to 2:

.. code-block:: text

   engine_0: Proved output 0 in frame 2 (converged).
   engine_0: Proved output 1 in frame 0 (converged).
   engine_0: Proved output 2 in frame 2 (converged).
   engine_0: Property proved.  Time =   164.62 sec
   summary: engine_0 (abc pdr) returned PASS
   DONE (PASS, rc=0)

``after_test`` proved its assertions at frames 0, 2 and 11 in 102 s. The
cover of ``reach`` shows that the start state and the input rules allow the
case that the argument rests on, a full slot that is popped with
``test_mode`` low (reached in step 5).

The proof confirms the reasoning of the mutant record. The mutated flops
take the word at the falling edge of the push cycle instead of the rising
edge that ends it. A push needs ``in_ready``, which is low whenever the slot
is full, so the slot is never written in a cycle in which the head reads it.

4 Test mode
===========

In test mode ``SE`` holds every gate of the queue open. The original slot
then loads ``in_data`` at every rising edge, and the flops behind the
mutated gate 7 load it at every falling edge, half a cycle before the
original's. The head also loads at every rising edge, from the slot
whenever the slot is full. At the end of a cycle in which the slot is full,
the head of the mutated copy therefore takes bits 226 to 224 of the current
``in_data`` instead of those of the word in the slot.

The shortest trace at the ports of ``gj_fifo`` (``test_mode`` task, four
rising edges) is listed below, by the cycle ending at each edge.
``test_mode`` and ``in_enable`` are high throughout and ``rst`` is low.

.. table:: Trace at gj_fifo

   =====  ============  =============  ======================  ===================================================
   cycle  ``in_valid``  ``out_ready``  ``in_data[226:224]``    state and effect
   =====  ============  =============  ======================  ===================================================
   1      1             0              100                     after reset, ``in_ready`` low, no push
   2      1             0              111                     word A enters the empty head
   3      1             0              011                     word B enters the slot, the head is held and also
                                                               loads B
   4      0             1              010                     slot full, ``in_ready`` low, B is taken. The head
                                                               loads the slot, 011 in the original and 010 in
                                                               the mutant
   =====  ============  =============  ======================  ===================================================

After edge 4, ``out_valid`` is high in both and ``out_data[226:224]`` reads
011 in the original and 010 in the mutant. The trace task compares
``out_data`` only under ``out_valid``, so that the difference is shown on a
valid word.

In ``gj_result`` the condition comes with every full slot, because a cycle
with ``room`` low pushes nothing and offers ``{finish, beat_rows} = {0, 0,
held}``. That always differs from the pair beat (011) or last beat (1, 0,
held) that filled the slot. The trace of ``result_trace`` starts with a
reset, with ``test_mode`` high and ``part_empty`` never set for a partition
that offers a row, as ``gj_top`` drives it.

.. table:: Trace at gj_result

   =====  =============  =====================  ====================================================
   cycle  ``row_valid``  ``m_result_tready``    effect
   =====  =============  =====================  ====================================================
   1      0101           1                      reset
   2      1001           1                      queue not yet ready
   3      1001           1                      pair P1 enters the empty head
   4      1010           0                      pair P2 enters the slot, and the head also loads P2
   5      1110           0                      slot full, no push. The head loads the slot
   =====  =============  =====================  ====================================================

After edge 5 ``m_result_tvalid`` is high in both, and bits 255 and 127 of
``m_result_tdata`` read 1 and 1 in the original and 0 and 0 in the mutant,
so the two rows of the beat are shown as empty slots.

At the top, ``test_mode`` is a port wired straight to ``u_result``, and the
rest is an ordinary drain with ``m_result_tready`` low for two beats. A
test at the top's ports would have to run a drain with ``test_mode`` high,
hold ``m_result_tready`` low while two beats are offered one cycle apart,
and check the row-valid bits and ``m_result_tlast`` of the beat that
follows. It would have to expect the original's own test-mode output,
which already loses beat P1 in the trace above and which the specification
leaves undefined. No such run was made at the top.

5 Bad inputs
============

The same setup was run on mutations that change the queue's behaviour, with
``make -j3 mutant13-proof-bad`` (28 s). The target succeeds only when the
solver reports a failed assertion with a trace.

.. table:: Bad-input runs

   ==============  ====================================================  ==============================
   task            change in the mutated copy                            result
   ==============  ====================================================  ==============================
   bad_head        clk inverted at ``g_head[7].u_head_gate``, whose      ``out_data`` differs, step 1
                   flops drive ``out_data``
   bad_latch       every gate of the copy without its latch, clk still   ``out_data`` differs, step 3
                   inverted at the slot's gate 7
   bad_after_test  ``after_test`` with the head's gate 7 inverted        ``out_data`` differs, step 6
   ==============  ====================================================  ==============================

.. code-block:: text

   mutant13 bad_head: counterexample as expected, failed assertion ... at miter.sv:144.13-144.58 step 1
   mutant13 bad_after_test: counterexample as expected, failed assertion ... at miter.sv:177.17-177.62 step 6
   mutant13 bad_latch: counterexample as expected, failed assertion ... at miter.sv:144.13-144.58 step 3

The two traces of section 4 ran with ``make -j3 mutant13-trace`` (48 s),
which also succeeds only on a counterexample.

6 Not covered
=============

The proofs cover ``gj_fifo`` alone with the parameters of ``u_output``, not
``gj_result`` or the top, and use a clock gate model written for them, not
the kit's cell or its timing. They are zero-delay. Every input is taken to
change right after a rising edge, so a glitch on ``ENA`` or an input that
settles late in the cycle is not covered. The functional proof starts from
the state that a reset edge leaves, and only ``after_test`` starts from any
state. The test-mode traces were not
replayed in a simulation of the top, and the sign-off's own mutated netlist
was not used. The check is kept as ``mk/formal.mk`` and is not part of CI.
