..
   ==========================================================================
   part_survivors_proof.rst -- formal check of the partition survivors
   ==========================================================================

===========================================
Control survivors of partition run 13
===========================================

Partition sign-off run 13 left five control mutants alive (``runs/mutants.rst``,
section 7). Four of them sit in the write queue of a table way
(``gj_part_way``), whose slot 0 holds the row in P5 or the oldest buffered row
and whose slots 1 and 2 form the write buffer. The fifth removes the reset of
the output queue's ``valid`` (``gj_part_outq``). Each was compared with the
original by SymbiYosys, driven by the same inputs under the rules that hold
at the partition's ports in ``gj_top``.

1 Result
========

All five mutants are proved equal to the original at the ports of
``gj_part``, as the top drives them in functional mode. No stimulus at the
partition's ports can show them, so no case is proposed for the bench, and
each stays a listed survivor with the proof below. The verdicts are listed
below.

.. table:: Verdicts

   ======  ============  ===========================================  =================================  ================
   number  instance      change in the mutated copy                   proof tasks                        verdict
   ======  ============  ===========================================  =================================  ================
   92      ``u_outq``    ``valid`` loads ``valid_next`` in reset      ``context_push``, ``m92``          proved equal
   102     way 2         slot 2 loads every inserted row              ``context_ways``, ``m102``         proved equal
   103     way 1         slot 2 loads ``push_set`` in every cycle     ``context_ways``, ``m103``         proved equal
   105     way 2         slot 2 loads ``push_row`` in every cycle     ``context_ways``, ``m105``         proved equal
   107     way 0         as 103                                       ``context_ways``, ``m103``         proved equal
   ======  ============  ===========================================  =================================  ================

"Proved" means that the solver returned PASS on an unbounded proof, by
k-induction (smtbmc with Yices) or by PDR (the ABC built with Yosys). Every
way is the same module, so one way miter serves each instance, and mutants
103 and 107 share one. The drawn mutant 103 changes slot 2's set alone. In
the run's mutated netlist the slot's deadline keeps its own enable, and the
copy follows that.

2 Setup
=======

A miter of the whole partition would hold two copies of about 3,200
latches and four SRAMs each, and an induction over it needs every register
pair tied. The check is therefore split into two kinds of task.

* Context tasks run on one original ``gj_part`` and prove the rules that the
  mutated modules rely on, for every way (``formal/part_survivors/context.sv``).
* Miter tasks compare an original and a mutated ``gj_part_way`` or
  ``gj_part_outq`` from a common start state, under those rules
  (``way_miter.sv``, ``queue_miter.sv``). Their registers are made ports
  with ``expose -dff`` and compared too, which makes the claim inductive.

The rest of ``gj_part`` is the same in both partitions. When a module's
outputs are equal, everything that reads them is equal, so equal module
outputs give equal partition ports. That step is read from the RTL and was
not run through a solver.

``formal/part_survivors/make_mutants.sh`` writes the mutated copies into
``$(BUILD)/formal/part_survivors/source`` and stops unless each ``sed``
changes exactly the expected lines. The way copies are renamed
``gj_part_way_mutant`` and carry the change only where ``s == 2``. ``rtl/``
is read as it is. The RTL's own assertions are removed in every task with
``chformal -remove``, so every task checks only the properties of the
formal files.

Each SRAM wrapper is cut out with ``expose -evert``. The read data becomes a
free input in every cycle, and the SRAM pins become outputs. In the way
miter both copies read the same free word and their SRAM pins are compared
in every cycle. Equal pins keep two real SRAMs equal, so the free word
covers every table content and read timing, and the proof holds for the
real SRAM. In the context tasks the free word per way covers any table.

The tools were Yosys 0.69, SymbiYosys 0.68, the ABC built with Yosys, and
Yices 2.7.0. Every engine is single-threaded. ``make part-survivors-proof``
runs two tasks at a time through a sub-make with ``-j2``, because a
k-induction task runs its base case and its step as two solver processes.

3 Assumptions
=============

Every task starts with ``rst`` high in the partition's first cycle and
judges the outputs from the reset edge on. The miters start both copies in
one arbitrary register state. The remaining inputs of ``gj_part`` are free
in every cycle, including ``in_valid``, ``ctl_drain`` at any time (the
interface gives it only while ``sts_busy`` is low), ``scan_`` and
``test_mode``. The assumptions are listed below with the reason each holds
at the partition's ports in the top.

.. table:: Assumptions

   ======================================  ==========================  ==================================================
   assumption                              task                        why it holds
   ======================================  ==========================  ==================================================
   slot 2 of the original way is valid     way miters                  proved for all four ways of ``gj_part`` by
   only in a cycle that writes slot 0                                  ``context_ways``
   no push into the output queue in the    ``m92``                     proved on ``gj_part`` by ``context_push``.
   cycle after a reset edge                                            ``p4_spill`` resets to 0 and the state to
                                                                       ``S_CLEAR``, so neither push source is high
   ``out_ready`` low while ``rst`` is      ``m92``                     ``gj_clamp`` parks ``out_ready`` with ``park``,
   high                                                                which is ``clamp_reg & ~test_mode`` in
                                                                       ``gj_power``. ``clamp_reg`` and ``reset_reg``
                                                                       (``part_rst``) are loaded alike, so in
                                                                       functional mode ``out_ready`` is 0 in every
                                                                       cycle with ``rst`` high
   ``rst`` high for at least two cycles    ``m92``                     ``part_rst`` covers the four ``POWER_DOWN``
                                                                       cycles or the 16 ``POWER_UP`` cycles with the
                                                                       partition clock running (Groupjoin unit: ports,
                                                                       formats and registers, section 7)
   ``out_valid`` compared only while       ``m92``                     the clamps hold every partition output at 0
   ``rst`` is low                                                      while ``clamp_reg`` is set, which is exactly
                                                                       while ``part_rst`` is high
   indices of the output queue below 7     ``m92``                     they wrap at ``LAST_SLOT`` (6). A read past the
   at the start                                                        seven slots gives each copy its own free word
                                                                       in the model, where the netlist's mux gives
                                                                       both the same one
   ======================================  ==========================  ==================================================

``u_outq.valid`` drives only the port ``out_valid`` (``rtl/gj_part.v`` line
438) and the simulation check of ``sts_busy``, which judges it while ``rst``
is low. ``count``, ``count_next``, ``valid_next`` and ``head`` feed the
partition's own logic and are compared in every cycle.

4 Write queue
=============

A row enters a way's queue in P5 with two cycles left before its deadline,
and the rows of one way were accepted in different cycles, so three queued
rows have three different deadlines. The deadline rule lowers ``in_ready``
one cycle ahead, so that the oldest row is written by its deadline. With
three rows queued, slot 0 is therefore written in the same cycle, and slot 2
moves to slot 1 or is loaded again by an insert at the next edge. Mutants
103, 105 and 107 load slot 2 in every cycle, and mutant 102 on every insert.
Either change reaches a valid slot 2 only in a cycle that keeps three queued
rows without a write, which the rule excludes. Otherwise slot 2 is invalid
after the edge, and nothing reads an invalid slot.

``context_ways`` proved the rule for every way by PDR in 26 s, on an AIG of
3,164 latches:

.. code-block:: text

   Proved output 1 in frame 17.
   Proved output 0 in frame 18.
   Proved output 2 in frame 2 (converged).
   Proved output 3 in frame 0 (converged).
   Property proved.  Time =    24.17 sec

A k-induction of depth 14 on the same task, tried first, left the step
unproved (UNKNOWN, base case clean to depth 14), also with the RTL's own
assertions kept, so the task uses PDR.

The three way miters were proved by k-induction of depth 4 in 4 to 6 s
each. They compare the way's outputs and SRAM pins, the history and slots 0
and 1 in every cycle, and slot 2 while it is valid. ``context_reach`` found
a trace, at step 264, in which slot 2 is valid in all four ways at once, so
the rule covers a reachable case. ``m102_reach`` to ``m105_reach`` reached
both covers of their miter, a valid slot 2 with a write and a push (step 4)
and a mutated slot 2 apart from the original's while invalid (step 1).

5 Output queue
==============

The mutated ``valid`` takes ``valid_next`` at a reset edge instead of 0.
``count`` is reset, so at the next reset edge ``valid_next`` is
``put - take``. With no push after a reset edge and ``out_ready`` low,
that is 0, and ``valid`` is 0 again from the second reset edge on, while
``rst`` is still high. ``m92`` proved this by k-induction of depth 4 in 12 s.
``m92_reach`` shows ``valid`` apart between the copies in a reset (step 1),
so the mutation acts under the assumptions and is masked by them.

The mutant shows at the partition's ports only when ``out_ready`` is high at
the second reset edge, which the top never drives in functional mode. The
sequence below shows it. It was replayed in an Icarus simulation of the
original ``gj_part`` beside a copy with the mutated queue, with the
project's SRAM model, after a clear, one lookup (key ``00001234``, set 3)
and a drain that left its row in the queue with ``out_ready`` low. The
replay was a scratch run and is not kept. Cycle t is the first cycle with
``rst`` high.

.. table:: Ports of gj_part with out_ready high in a reset (not a top behaviour)

   =======  =======  ==============  ==============================  ====================================
   cycle    ``rst``  ``out_ready``   ``out_valid`` original, mutant  note
   =======  =======  ==============  ==============================  ====================================
   t-1      0        0               1, 1                            drained row held in the queue
   t        1        0               1, 1                            first reset edge at the end
   t+1      1        1               0, 1                            clamped in the top
   t+2      1        1               0, 1
   t+3      1        1               0, 1                            last reset edge at the end
   t+4      0        1               0, 1                            the mutant offers a row
   t+7      0        1               0, 1                            ``out_key`` of the mutant turns x
   =======  =======  ==============  ==============================  ====================================

6 Runs
======

The runs are listed below, each a task of
``formal/part_survivors/part_survivors.sby``. Times are wall clock from the
last run of both targets, on a machine shared with sign-off flows (load
average 7 to 9 on 15 cores).

.. table:: Proof runs

   ==============  ==================================================  ============  ==============  ======
   task            claim                                               engine        result          time
   ==============  ==================================================  ============  ==============  ======
   context_ways    rule of slot 2 in every way of ``gj_part``          abc pdr       proved          26 s
   context_push    no output queue push after a reset edge             smtbmc, k=4   proved          1 s
   context_reach   slot 2 valid in all four ways (search for a trace)  abc bmc3      trace, step     21 s
                                                                                     264
   m102            way miter, mutant 102                               smtbmc, k=4   proved          6 s
   m103            way miter, mutants 103 and 107                      smtbmc, k=4   proved          6 s
   m105            way miter, mutant 105                               smtbmc, k=4   proved          4 s
   m92             output queue miter, mutant 92                       smtbmc, k=4   proved          12 s
   m102_reach      covers of the way miter, 102                        smtbmc        reached         <1 s
   m103_reach      covers of the way miter, 103                        smtbmc        reached         <1 s
   m105_reach      covers of the way miter, 105                        smtbmc        reached         <1 s
   m92_reach       cover of the queue miter                            smtbmc        reached         <1 s
   ==============  ==================================================  ============  ==============  ======

The commands below were run from the repository's root with the default
``BUILD``.

.. code-block:: text

   make part-survivors-proof                              52 s, status 0
   make part-survivors-proof-bad                          28 s, status 0
   make part-survivors-proof PART_SURVIVORS_TIMEOUT=5      6 s, status 2
   make part-survivors-proof SBY=sby-missing              <1 s, status 2

Each task has a time-out of 1,500 s (``PART_SURVIVORS_TIMEOUT``). A run
that is cut, ends UNKNOWN or returns no PASS fails the target. The third
command failed on ``context_ways`` and ``m102``, each cut with status 124,
and the fourth failed at the tool check. Lines of the first run follow.

.. code-block:: text

   part survivors context_ways: PASS, engine_0 (abc pdr) returned PASS, Elapsed clock time [H:MM:SS (secs)]: 0:00:26 (26)
   part survivors m102: PASS, successful proof by k-induction, Elapsed clock time [H:MM:SS (secs)]: 0:00:06 (6)
   part survivors m92: PASS, successful proof by k-induction, Elapsed clock time [H:MM:SS (secs)]: 0:00:12 (12)
   part survivors context_reach: reached, context.sv:104.13-104.90 step 264, Elapsed clock time [H:MM:SS (secs)]: 0:00:21 (21)

7 Bad inputs
============

Each proof has a companion that must end in a counterexample from the
initial state, with the failed assertion in one of this check's own files.
The bad-input runs compare only the module's outputs and SRAM pins, so
their traces show a difference where the rest of the partition sees it.
``make part-survivors-proof-bad`` ran them in 28 s and ended with status 0.

.. table:: Bad-input runs

   ===================  ============================================  ===================================  =======
   task                 change                                        result                               time
   ===================  ============================================  ===================================  =======
   bad_no_stall         ``context_ways`` on a ``gj_part`` whose       rule fails in way 0, step 264        25 s
                        ``in_ready`` ignores ``way_force_free``
   bad_spill_kept       ``context_push`` on a ``gj_part`` whose       push after a reset edge, step 1      <1 s
                        ``p4_spill`` has no reset
   bad_m102_no_rule     ``m102`` without the rule of slot 2           ``force_free`` differs, step 5       7 s
   bad_m103_no_rule     ``m103`` without the rule of slot 2           ``newest_sum`` differs, step 5       7 s
   bad_m105_no_rule     ``m105`` without the rule of slot 2           ``newest_sum`` differs, step 5       6 s
   bad_slot1            ``m102``'s change in slot 1 (mutant 1 of the  ``force_free`` differs, step 4       3 s
                        draw, caught by ``test=power``), with the
                        rule
   bad_m92_out_ready    ``m92`` with ``out_ready`` free in reset      ``count_next`` and ``valid_next``    1 s
                                                                      differ, step 1
   bad_m92_short_reset  ``m92`` with one-cycle resets                 ``valid`` differs with ``rst`` low,  1 s
                                                                      step 1
   ===================  ============================================  ===================================  =======

The three traces without the rule queue three rows in three cycles while
``read_now`` or ``clear_now`` blocks slot 0, and then keep slot 2 over a
cycle without a write, which ``gj_part`` never does.

8 Not covered
=============

The proofs hold in functional mode. In test mode the top neither clamps nor
parks the partition, and after scan shift or capture the interface gives the
streams no defined value and requires a core reset. A core reset in test
mode holds the top's output queues in reset, so ``out_ready`` is low at the
partition's first reset edges, but that case was not run. The cycles before
the partition's first reset are not judged. The mutated copies were written
from run 13's mutant list and mutated netlist, which were read and not used,
and the sign-off's mutant check was not run again. The step from equal
module outputs to equal partition ports was taken from the RTL. The SRAM is
a free word in every cycle, not the kit's model. No bench run was added, and
the check is kept as ``mk/formal_part.mk`` outside CI.
