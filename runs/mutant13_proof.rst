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

The mutated queue was compared with the original by SymbiYosys. The
queue's ``scan_en`` input is the test enable (``SE``) of every one of its
clock gates, so the gates stand open in scan shift and follow their enables
in capture and in functional mode. With ``scan_en`` low the mutated queue is
proved equal at its ports. With ``scan_en`` high it differs, and the solver
found the trace of section 4, at the queue's ports and at the ports of
``gj_result``. A reset edge with ``scan_en`` low makes the two copies equal
again, which was also proved. The interface specification (Groupjoin unit:
ports, formats and registers, section 7) gives the streams no defined value
after scan shift or capture and requires a core reset with ``scan_en`` low
before the unit is used again, so no test written from the specification
can catch the mutant, and it stays a survivor.

The runs are listed below, each a task of ``formal/mutant13/mutant13.sby``
except ``result_trace``, which has its own file. They ran on commit 2fbc3ac
with ``make -j3``. Times are wall clock on a shared machine (load average
6.7 on 15 cores at the start), so they vary from run to run.

.. table:: Runs

   ==============  ===================================================  ================  ================  ======
   task            claim                                                engine            result            time
   ==============  ===================================================  ================  ================  ======
   proof           equal outputs, ``scan_en`` low                       abc pdr           proved            46 s
   after_test      equal outputs after a reset edge, ``scan_en`` low    abc pdr           proved            44 s
   reach           the slot is read while full, ``scan_en`` low         smtbmc yices      cover reached     < 1 s
   scan_shift      equal outputs, ``scan_en`` high                      smtbmc yices      counterexample    1 s
   result_trace    equal ``gj_result`` outputs, ``scan_en`` high        smtbmc yices      counterexample    20 s
   bad_head        ``proof`` with the head's gate 7 inverted instead    abc pdr           counterexample    2 s
   bad_latch       ``proof`` with a gate model without its latch        abc pdr           counterexample    11 s
   bad_after_test  ``after_test`` with the head's gate 7 inverted       abc pdr           counterexample    5 s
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
* ``scan_en`` is held low in ``proof``, ``reach``, ``bad_head`` and
  ``bad_latch``, and high in ``scan_shift``, which also holds ``in_enable``
  high.

``in_ready``, ``out_valid`` and all 227 bits of ``out_data`` are compared in
every solver step, which includes the step just before each rising edge.
``after_test`` instead starts the copies in two independent arbitrary
states, lets ``scan_en`` move freely, and compares only from a rising edge
that samples ``rst`` high and ``scan_en`` low, for as long as ``scan_en``
stays low, with ``out_data`` only under ``out_valid``.

3 Scan enable low
=================

The proof ran with ``make -j3 mutant13-proof`` in 47 s for its three tasks.
The AIG has 1,917 latches. PDR needs no depth bound. Its log for ``proof``
ends as follows (outputs 0 to 2 are ``in_ready``, ``out_valid`` and
``out_data``):

.. code-block:: text

   engine_0: Proved output 1 in frame 2 (converged).
   engine_0: Proved output 0 in frame 0.
   engine_0: Proved output 2 in frame 9.
   engine_0: Property proved.  Time =    46.11 sec
   summary: engine_0 (abc pdr) returned PASS
   DONE (PASS, rc=0)

``after_test`` proved its assertions at frames 2, 0 and 2 in 44 s. The
cover of ``reach`` shows that the start state and the input rules allow the
case that the argument rests on, a full slot that is popped with
``scan_en`` low (reached in step 5).

The proof confirms the reasoning of the mutant record. The mutated flops
take the word at the falling edge of the push cycle instead of the rising
edge that ends it. A push needs ``in_ready``, which is low whenever the slot
is full, so the slot is never written in a cycle in which the head reads it.

4 Scan shift
============

While ``scan_en`` is high, ``SE`` holds every gate of the queue open. The
original slot then loads ``in_data`` at every rising edge, and the flops
behind the mutated gate 7 load it at every falling edge, half a cycle
before the original's. The head also loads at every rising edge, from the slot
whenever the slot is full. At the end of a cycle in which the slot is full,
the head of the mutated copy therefore takes bits 226 to 224 of the current
``in_data`` instead of those of the word in the slot.

The shortest trace at the ports of ``gj_fifo`` (``scan_shift`` task, four
rising edges) is listed below, by the cycle ending at each edge.
``scan_en`` and ``in_enable`` are high throughout and ``rst`` is low.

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
reset, with ``scan_en`` high and ``part_empty`` never set for a partition
that offers a row, as ``gj_top`` drives it.

.. table:: Trace at gj_result

   =====  =============  =====================  ====================================================
   cycle  ``row_valid``  ``m_result_tready``    effect
   =====  =============  =====================  ====================================================
   1      0000           0                      reset
   2      1100           0                      queue not yet ready
   3      1011           1                      pair P1 enters the empty head
   4      1001           0                      pair P2 enters the slot, and the head also loads P2
   5      0100           0                      slot full, no push. The head loads the slot
   =====  =============  =====================  ====================================================

After edge 5 ``m_result_tvalid`` is high in both, and bits 255 and 127 of
``m_result_tdata`` read 1 and 1 in the original and 0 and 0 in the mutant,
so the two rows of the beat are shown as empty slots.

At the top, ``scan_en`` is a port wired straight to ``u_result``, and the
rest is an ordinary drain with ``m_result_tready`` low for two beats. A
test at the top's ports would have to run a drain on the RTL with
``scan_en`` high, hold ``m_result_tready`` low while two beats are offered
one cycle apart, and check the row-valid bits and ``m_result_tlast`` of the
beat that follows. It would have to expect the original's own output with
``scan_en`` high, which already loses beat P1 in the trace above and which
the specification leaves undefined. In a netlist ``scan_en`` high also
switches every scan flop to its scan input, so no drain runs at all. No
such run was made at the top.

5 Bad inputs
============

The same setup was run on mutations that change the queue's behaviour, with
``make -j3 mutant13-proof-bad`` (12 s). The target succeeds only when the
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

The two traces of section 4 ran with ``make -j3 mutant13-trace`` (20 s),
which also succeeds only on a counterexample:

.. code-block:: text

   mutant13 scan_shift: counterexample as expected, failed assertion ... at miter.sv:144.13-144.58 step 7
   mutant13 result_trace: counterexample as expected, failed assertion ... at result_miter.sv:122.17-122.56 step 9

6 Not covered
=============

The proofs cover ``gj_fifo`` alone with the parameters of ``u_output``, not
``gj_result`` or the top, and use a clock gate model written for them, not
the kit's cell or its timing. They are zero-delay. Every input is taken to
change right after a rising edge, so a glitch on ``ENA`` or an input that
settles late in the cycle is not covered. The ``proof`` task starts from
the state that a reset edge leaves, and only ``after_test`` starts from any
state, so a capture from a scan-loaded state is covered only up to the next
reset with ``scan_en`` low. The RTL has no scan path, so with ``scan_en``
high the flops load their functional inputs, and the mutant's effect on the
chains in shift was not checked. The traces were not replayed in a
simulation of the top, and the sign-off's own mutated netlist was not
used. The check is kept as ``mk/formal.mk`` and is not part of CI.
