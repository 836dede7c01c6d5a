..
   ==========================================================================
   mutants.rst -- surviving mutants of the top testbench
   ==========================================================================

======================
Top testbench mutants
======================

The sign-off's mutant check of the top (``signoff run signoff/gj_top.toml
--only design,bench,coverage,mutants --out build/signoff/bench_mutants``)
passed with three survivors. Two of them now make a testbench run fail. The third
changes no signal for any input of the partition and is left as a survivor.

The queue entries were later clocked through one gate for every 32 flops, which
changed the draw. The check (``signoff run signoff/gj_top.toml --only mutants``)
then passed with 29 of 30 and a new survivor, a gate whose clock pin sees an
inverted clk. A clock gate check in the testbench caught it, but the
sign-off's design check rejects a bench that binds into the design, so the
check was taken out and the survivor stands (section 5). The draw is seeded, so the unreachable survivor keeps its mutant and is now
numbered 103.

1 Result
========

The survivors and their outcome are listed below.

.. table:: Survivors

   ========  =======  ================================================  ===========================================
   number    draw     mutant                                            outcome
   ========  =======  ================================================  ===========================================
   0         all      ``rtl/gj_fifo.v:73``, reset of ``stored`` lost    caught by ``test=backpressure``, passes 5
                      in ``u_xbar.g_part[1].u_queue``                   and 6 (section 2)
   92        control  ``rtl/gj_power.v:139``, ``~test_mode`` stuck at   caught by ``test=power``, passes 3 and 4
                      0 in ``clamp_reg & ~test_mode``                   (section 3)
   102, 103  control  ``rtl/gj_part_way.v:50``, ``~clear_now`` stuck    unreachable, survives (section 4)
                      at 1 in ``write_now`` of
                      ``u_part3.gen_way[1].u_way``
   13        all      ``rtl/gj_clkgate.v:12``, clk inverted at pin      survives; proved equal with ``scan_en``
                      ``CLK`` of ``u_result.u_output.g_slot[0]``        low, differs only in scan shift, where the
                      ``.g_gate[7].u_gate.u_icg``                       streams are undefined (section 5)
   ========  =======  ================================================  ===========================================

The runs of the check compare as follows. The first two ran before and after
the passes of sections 2 and 3, the last two on the gated queue entries
without and with the clock gate check. The bench as kept is the one of the
``gated`` column.

.. table:: Mutant check over the runs

   =======  ===========  ===========  ===========  ===========  ====
   draw     first        passes       gated        gate check   bar
   =======  ===========  ===========  ===========  ===========  ====
   all      29 of 30     30 of 30     29 of 30     30 of 30     26
   control  18 of 20     19 of 20     19 of 20     19 of 20     14
   =======  ===========  ===========  ===========  ===========  ====

The run with the clock gate check (``signoff run signoff/gj_top.toml --only
mutants --out build/signoff/h_mutants``) reported the following; the run
without it (``--out build/signoff/s4_mutants``) reported survivor 13 as well.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 323 s
           note: control: set aside by rule, without proof, and redrawn: 94. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 103 (control): rtl/gj_part_way.v:50: '~clear_now' stuck at 1, in the logic of u_part3.gen_way[1].u_way.write_now

The bench still has ten runs. With the clock gate check the sign-off's bench
check (``signoff run signoff/gj_top.toml --only bench --out
build/signoff/h_bench``) passed all ten, in 5.7 s and 6.6 s of simulation in
two runs, against 5.0 s without it.

2 Lost count reset of a crossbar queue
======================================

The mutant keeps the slot count ``stored`` of the crossbar queue in front of
partition 1 through a core reset, while its pointers and head are reset.
During the reset the head is held empty, so each reset cycle moves one stale
slot into the head and lowers the count by one. A pulse of four cycles on
``rst_n`` holds the top's registers in reset for seven cycles (two
synchronizer stages and four hold cycles). A full queue holds eight rows, and
while the partition is stalled the first reset cycle moves none, so one stale
row outlives the reset. It reaches partition 1 once the table is clear and
leaves as a result row of the next pass.

Every core reset of the bench found that queue empty. In the staging overrun
of ``test=backpressure`` (pass 3) partition 2 stalls first. The lane heads
then wait on its full queue, and the other three queues run empty. A scratch
copy of the bench that printed the queue counts at the reset showed seven
stored rows for partition 2 and none for the others.

Passes 5 and 6 were added to ``test=backpressure``. Pass 5 is a level-0 pass
whose 256 filler and 1,024 late groups all fall in 64 sets of partition 1 and
spill to sub-partition 0. ``m_spill`` is held until ``s_tuple`` has stalled
for 300 cycles, and a core reset of four cycles cuts the pass. After
power-up, pass 6 (16 crowded sets) must drain exactly
its own groups. On a scratch copy of the RTL with the mutant applied to that
queue alone, the run failed:

.. code-block:: text

   ERROR at 12106.185 ns (cycle 13303): m_result row with key ae665147 that this pass never received
   ERROR at 12637.625 ns (cycle 13887): RESULT_COUNT against m_result: register 10 reads 00000041, expected 00000040 under mask ffffffff

The other nine runs pass on that copy.

3 Clamp enable held off
=======================

The mutant leaves the clamps open in every mode. In simulation VDDGJ is never
off, and a clamped partition is normally held in its reset with its outputs at
their reset values, so an open clamp shows nothing. One legal sequence leaves
live values at the partition outputs behind the clamps, a core reset while
``pm_off_req`` is high. The unit then goes straight to the off state, and the
partition clocks stop in the cycle in which the partition reset is raised.
The partitions keep the state of the cut pass until the next power-up, and
the clamps alone hold it off the top.

Passes 3 and 4 were added to ``test=power``. In pass 3 (320 tuples in 240
groups) ``m_result_tready`` is held low until ``m_result`` has waited 50
cycles in the drain, so that every partition offers a drained row.
``pm_off_req`` rises, and a core reset of six cycles follows eight cycles
later. ``pm_off_ack`` must be high after the reset, STATUS must read OFF_REQ
without POWERED or BUSY, and both output streams must stay quiet for 400
cycles with ``m_result_tready`` high. After power-up, pass 4 must drain
exactly its own groups. On a scratch copy of the RTL with the mutant applied,
the run failed with 812 errors:

.. code-block:: text

   ERROR at 5186.545 ns (cycle 5699): m_result beat while no pass is running
   ERROR at 5186.545 ns (cycle 5699): an output stream is valid while pm_off_ack is high

The other nine runs pass on that copy. Because the test drives the top's
ports alone, no stimulus is driven onto the partition pins, which would reach
inside the design and which the sign-off's bench rules exclude.

4 Way write during a clearing write
===================================

The mutant lets a way's write queue retire its oldest row in a cycle that
holds a clearing write, so that the row is lost. This needs a queued row
(``slot_valid[0]``) and a clearing write (``clear_now``) in one cycle. The
specification rules that out at the partition's ports (``doc/interface.rst``,
section 4):

.. code-block:: text

   ``in_ready``  ...  low during reset, clear and drain, ...
   ``sts_busy``  ...  high while clearing, draining, or with a lookup, write or
                      output row pending
   After ``rst`` falls the partition clears all 256 sets, which takes 256 cycles with ``in_ready`` low.
   ``ctl_drain`` is given only while ``sts_busy`` is low, ...

A clearing write is issued only in the clear after the partition reset and in
a drain. The reset empties every queue, and no lookup is taken until the
clear has ended. A drain starts only with the pipeline and the write queues
empty, and no lookup is taken until it ends. The RTL also waits for an empty
pipeline before it starts a drain, so a ``ctl_drain`` given early is held.
The mutated term is therefore 1 whenever slot 0 is valid, and the mutant
changes no signal. No legal stimulus at the top's ports can show it, and a
pass started or a lookup offered during a clear only waits for ``in_ready``.

The claim was proved on a scratch copy of ``gj_part``, ``gj_part_way`` and
``gj_part_outq``, with the SRAM read data and every input free (``ctl_drain``
at any time), a reset in the first cycle, and the assertion
``!(slot_valid[0] && clear_now)`` in every way. SymbiYosys (smtbmc with
yices, k-induction of depth 12) gave:

.. code-block:: text

   SBY  8:35:33 [clear_prove] summary: successful proof by k-induction.

With the idle-state term removed from ``ready_next`` on the same copy, so that
a lookup can be taken during the clear, the proof failed:

.. code-block:: text

   SBY  8:36:45 [clear_prove] summary:   failed assertion gj_part.\gen_way[3].u_way ._witness_.check_assert_gj_part_way_v_227_556 at gj_part_way.v:227.30-227.68 step 7

The whole bench also passes on a scratch copy of the RTL with the mutant
applied to way 1 of ``u_part3``. The proof and the scratch copies are not
kept in the repository.

5 Clock gate on an inverted clk
===============================

The mutant inverts clk at the ``CLK`` pin of one gate of the result queue, so
that its flops take their data at the falling edge of clk. The gate's
enable comes from flops on the rising edge and is held for the whole cycle,
so in a simulation without delays those flops take the same data half a cycle
later, and no port shows the change.

A gate may raise its output only at a rising edge of its clock input, and only
when its enable was high before that edge. A check module bound to every
``ICGx1_ASAP7_75t_R`` cell, comparing each rising edge of the gate output with
the bench clock, caught the mutant in every run on a scratch copy of the RTL
in which ``gj_clkgate`` inverts clk for the one instance that the sign-off
named:

.. code-block:: text

   ERROR at 3404.310 ns (cycle 3741): gj_tb.dut.u_result.u_output.g_slot[0].g_gate[7].u_gate.u_icg.u_gate_check: gated clock rose while clk was low
   BENCH FAIL: 2241 errors in run workload

With it the sign-off's mutant check caught 30 of 30 (mutant 13 by
``test=power`` in one run and by ``test=reset_core`` in another). The
sign-off's design check, which those runs left out, then failed it::

   fail bench/inside: 1 places where the bench reaches inside the design: tb/gj_tb.sv:199 bind ICGx1_ASAP7_75t_R

The bench may drive and watch the top's ports only, so the bound check was
taken out again, and mutant 13 survives.

A formal comparison of the original and the mutated queue then settled it
(``make mutant13-proof``, record in ``runs/mutant13_proof.rst``). The gate
clocks three flops, bits 226 to 224 of the queue word, which carry
``m_result_tlast`` and the two row-valid bits. The gates take ``scan_en``
as their test enable. With ``scan_en`` low the two queues are proved equal
at their ports by PDR, without a depth bound (46 s), and after a reset edge
with ``scan_en`` low they are equal again (44 s). With ``scan_en`` high, as
in scan shift, the gates are held open, the mutated flops reload at every
falling edge, and the solver finds a trace at the ports of ``gj_result``
(``make mutant13-trace``). The interface specification gives the streams no
defined value after scan shift or capture and requires a core reset with
``scan_en`` low before the unit is used again, so no test written from it
can catch the mutant, and it stays a survivor. The same setup reports a
counterexample for a head gate inverted instead and for a gate model without
its latch (``make mutant13-proof-bad``).
The proof covers ``gj_fifo`` alone, with a gate model written from the
Liberty statetable and without delays.

6 Not run
=========

The sign-off's gate simulation was not run, because no top netlist had been
built on this machine. The added passes have run on the RTL and on the
sign-off's mutated netlists alone. Each scratch mutant
was applied by hand to the instance that the sign-off named, as the change
that the sign-off described, and not taken from the sign-off's own mutated
netlist.

7 Partition run 13
==================

Partition sign-off run 13 drew its mutants on the rebuilt partition's
netlist and caught 30 of 30 and 15 of 20 control mutants (the limit is
70%). The five control survivors were applied one at a time to a copy of
the RTL, each as the sign-off's mutated netlist has it, and all 12 bench
runs passed on each, so the bench lets them through. Counters added to the
copy showed why, and no case was added.

.. table:: Control survivors of partition run 13

   ======  ===========================================  ==============================================
   number  mutant                                       why no stimulus at the ports shows it
   ======  ===========================================  ==============================================
   92      ``rtl/gj_part_outq.v:45``, the reset of      differs only at the first reset edge, where the
           the output queue's ``valid`` removed         clamp parks ``out_ready`` and holds the outputs
   102     ``rtl/gj_part_way.v:82``, ``remaining ==     writes slot 2 only when it ends up empty
           s`` stuck at 1 in slot 2
   103,    ``rtl/gj_part_way.v:86``, slot 2's           slot 2 is valid for one cycle at a time and is
   107     ``from_push`` stuck at 1 (ways 1 and 0)      read only when valid (``slot_valid[2]`` never
                                                        stayed set in any of the 12 runs)
   105     ``rtl/gj_part_way.v:94``, slot 2's row       as 103
           loaded in every cycle
   ======  ===========================================  ==============================================

A row queued in a way's write buffer has at most two cycles left before its
deadline, and rows accepted in different cycles have different deadlines,
so with three rows queued slot 0 is written in the same cycle and slot 2
moves to slot 1 or is loaded again at the next edge. These are reasons from
the RTL and the counters, not proofs. Mutant 92 could be shown only with
``out_ready`` high during a partition reset, which the top never gives and
the sign-off's bench of the partition, which runs through the top, cannot
give.

The counters gave reasons only. ``make part-survivors-proof`` has since
proved all five equal at the partition's ports as the top drives them in
functional mode, each with a bad input that the check is seen to reject
(``runs/part_survivors_proof.rst``). They stay listed survivors.
