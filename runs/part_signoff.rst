..
   ==========================================================================
   part_signoff.rst -- sign-off runs of the routed partition
   ==========================================================================

===========================
Partition sign-off: results
===========================

1 Runs
======

Each run was ``signoff run signoff/gj_part.toml`` on ``build/gj_part/final.odb``
and ``final.gds``, every check in the modes func, shift and capture, at SS,
TT and FF. A run takes about five minutes. The table lists the checks that
failed in each run.

.. table:: Failing checks by run

   =====  ====================================  =======================================================
   run    database                              failing checks
   =====  ====================================  =======================================================
   1      three ways, routed, no ECO            structure, electrical, slack, rtl, gatesim, power, ir,
                                                routing, record
   2      four ways, margins, ECO               structure, gatesim, routing, ir, record
   3      four ways, padded tree, no dummy      gatesim, routing, ir, record
          loads, ECO
   4      four ways, SRAM clock buffers, ECO    slack, gatesim, routing, ir
          with a 30 ps setup margin
   5      as run 4, ECO with a 40 ps margin     slack, gatesim, routing, ir
   6      SRAM gap, M5 straps at 3.24 um, two   none (the six pending rows had nothing left to hold)
          ECO rounds, bench without checks in
          test mode
   7      as run 6, pending list emptied        none: SIGNOFF PASS
   8      run 7's sources rebuilt from an       none: SIGNOFF PASS
          empty build folder
   9      second rebuild                        none: SIGNOFF PASS
   10     run 9's layout, assertion guard in    none: SIGNOFF PASS
          the RTL (commit 49dae46)
   =====  ====================================  =======================================================

2 Run 1
=======

The layout had three ways while the RTL had returned to four in the
meantime, so ``rtl``, ``gatesim``, ``power`` and ``ir`` compared or
simulated a three-way netlist against a four-way bench::

   fail macros: only in the RTL: gen_way[3].u_way.u_sram.u_ram (fakeram_256x128)

It also showed 47 pins over the 320 ps slew limit and 25 output ports up to
20 ps short, all behind the output queue's read select (see the ECO
record), which led to the margins of the tree and route stages.
``structure`` named ``test_mode`` as an unread input, which is now listed
with its reason.

3 Run 2
=======

Timing passed in every mode and corner (worst setup +3.1 ps, worst hold
+12.4 ps, port skew 33 ps against 45 ps, clock slew 17 ps), as did
electrical, equivalence, the RTL comparison, LVS and DRC. Four checks
failed.

``structure`` named ``in_way[2]``, which four ways do not read, and is now
listed.

``routing`` found the two M4 spacing markers of the stacked SRAMs described
in the routing record. They need a gap between the SRAMs of a column in the
floorplan.

``gatesim`` failed one run of twenty, ``reset_core`` on the final netlist,
from every start::

   ERROR at 4269.265 ns (cycle 4691): m_result beat while no pass is running

The errors fall inside the bench's check of scan clocking, which holds
``test_mode`` and ``scan_en`` high for eight cycles. In the final netlist
the chains are stitched, so shifting loads the partitions' registers with
chain data and their output queues emit rows. In the synthesized netlist
SI still shares the D net, so the same shift changes nothing, and the run
passes. The bench must not count stream beats while ``test_mode`` is high or
before the next core reset. What the stream ports carry in test mode is not
stated by the interface, so this is a gap of the contract and a change of
the bench, not of the layout.

``ir`` read 0.45% on VDD and 0.43% on VSS against 0.3%::

   fail drop/VDD: 0.44757 % (at most 0.3), 3.13 mV at clkbuf_5_21__f_clk (35.154, 170.37)

The mean drop over the die is about 0.3 mV. The worst spots are single
cells on the M1 and M2 rails between straps, and nearly all are clock tree
buffers, dummy loads among them::

   clkbuf_5_21__f_clk     35.15  170.37  3.13 mV
   clkload14              41.20  133.11  2.48 mV
   clkbuf_5_4__f_clk      24.84   76.95  2.32 mV
   clkbuf_5_23__f_clk     41.80  170.37  2.04 mV

``clkbuf_5_21__f_clk`` sits beside ``clkbuf_leaf_111_clk`` and drives an
SRAM clock pin. The tree is now built without dummy loads, and its buffers
keep four sites clear on either side.

``record`` needs a first row in ``runs/signoff.csv``.

4 Run 3
=======

``structure`` passed. Timing passed again (worst setup +1.3 ps, worst hold
+12.3 ps), although the flow's own constraints, which also time the scan
enable at the core clock, read -7 ps after the ECO. The padding and the
tree without dummy loads took VSS from 0.43% to 0.37%, but VDD stayed at
0.46%, with the same buffer worst::

   fail drop/VDD: 0.45971 % (at most 0.3), 3.22 mV at clkbuf_5_21__f_clk (35.154, 170.37)

That buffer and ``clkbuf_5_4__f_clk`` (2.07 mV) are the two that drive an
SRAM clock pin of 25 fF at the end of a long wire. Each SRAM clock pin now
gets a buffer of its own (``BUFx6f``) next to the pin, fed from one level
higher in the tree, so that the SRAM keeps its early edge and the current
is spread over two cells.

5 Runs 4 and 5
==============

The SRAM clock buffers took the drop to 0.33% on VDD and 0.34% on VSS. The
worst spots are now spread over tree buffers and the new SRAM buffers, each
near 2 mV::

   fail drop/VDD: 0.33571 % (at most 0.3), 2.35 mV at clkbuf_leaf_111_clk (35.37, 170.37)
   fail drop/VSS: 0.34486 % (at most 0.3), 2.41 mV at sram_clock_buffer_0 (20.196, 84.24)

These peaks are set by the rails between the M5 straps (5.4 um pitch) more
than by any one cell, so the remaining step is in the power grid (closer
M5 straps, or M2 rails fed more often), which belongs to the grid stage.

After the ECO's full reroute, eight P3 to P4 paths (key compare into the
sum registers) missed setup at SS by up to 2.8 ps in func and capture::

   fail setup/func/SS: -0.002837 ns (at least 0), p3_key[25]$_DFF_P_/QN to p4_base_sum[33]$_DFF_P_/D; 8 of 8734 endpoints miss

Raising the ECO's setup margin from 30 to 40 ps did not move them, since
the repair times its edits by estimate and these paths were met there. The
three ECO runs on four ways ended at +3.1, +1.3 and -2.8 ps, so the reroute
of the whole partition moves these paths by about 5 ps. A second ECO round
on the ECO's own routed database, with the extracted slack as its target,
is the next step. The run was recorded in ``runs/signoff.csv``.

6 Open items after run 5
========================

Each failing item stood in ``signoff/pending`` with its figure. The table
gives them with the fix.

.. table:: Open items after run 5

   ==================================  ===============  =====================================
   item                                figure           fix
   ==================================  ===============  =====================================
   slack setup/func/SS, capture/SS     -2.8 ps          second ECO round on the routed database
   routing rules/Metal_Spacing/M4      2 markers        gap between stacked SRAMs (floorplan)
   gatesim final/test=reset_core       22 errors        bench ignores stream beats in test mode
   ir drop/VDD, drop/VSS               0.34% (0.3%)     denser rails or straps (grid stage)
   ==================================  ===============  =====================================

With these rows the same database gives SIGNOFF OPEN (24 checks passed,
open: gatesim, routing, ir, slack). It is not signed off.

Not run here: the scan shift simulation of the stitched chains, the
four-state reset simulation and flat timing with the top, which are the
project's own scripts.

7 Runs 6 and 7
==============

The partition was laid out again from the floorplan with three changes.
The SRAMs of a column now stand 0.288 um apart (six M4 tracks), the M5
straps run at 3.24 um instead of 5.4 um, and a second ECO round starts from
the first round's routed database with the extracted slack, repairing hold
to the 14 ps target. The testbench no longer judges streams while
``test_mode`` is high and re-arms after the next core reset.

A first attempt repaired hold to 18 ps in the ECO. It inserted 1,606 hold
buffers, nearly all on shift paths into SI pins, and setup fell from -2 ps
to -15 ps (``scan_en`` into the sum registers' SE pins), so it was stopped
and both rounds repair to 14 ps.

.. table:: Run 5 against run 7 (SS setup, FF hold, drop with ideal supplies)

   ===========================  ==================  ==================
   figure                       run 5               run 7
   ===========================  ==================  ==================
   setup WNS, func and capture  -2.8 ps             +9.2 ps
   hold WNS, FF                 12.8 ps             13.2 ps
   router markers               2                   0
   drop VDD                     0.34%               0.16%
   drop VSS                     0.34%               0.20%
   gatesim                      19 of 20 runs       20 of 20 runs
   verdict                      SIGNOFF OPEN        SIGNOFF PASS
   ===========================  ==================  ==================

Run 6 failed only because each of the six pending rows now held nothing::

   fail pending/setup/func/SS: nothing fails under the pending row gj_part:slack:setup/func/SS: remove the row

With the rows removed, run 7 gave::

   PASS  slack        54 of 54 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS gj_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The worst setup path is now ``in_valid`` to the ``in_ready`` register
(+9.2 ps), and the worst hold a shift path between two output-queue entries
(13.2 ps at FF), 0.8 ps short of the partition's 14 ps repair target, which
is the specification's own margin for flat timing and not a sign-off limit.
Flat timing with the top is a separate run.

9 Run 8, a rebuild
==================

The build folder was lost between runs 7 and 8, so ``make part-handoff``
rebuilt the partition from the same committed sources, with four threads up
to the tree and eight from there. Every stage through global route gave
run 7's figures. Detailed routing did not: it ended at -3 ps against -4 ps,
the first ECO round left the ``in_valid`` to ``in_ready`` path at -8 ps
where run 7's had left nothing, and the second round closed it. The router
and the ECO's reroute are therefore not exactly repeatable at a pinned
thread count, and a rebuild can need the second round.

.. table:: Run 7 against run 8

   ===========================  ==================  ==================
   figure                       run 7               run 8
   ===========================  ==================  ==================
   route WNS (flow, SS)         -4 ps               -3 ps
   ECO round 1, setup and hold  0 ps, 13 ps         -8 ps, 14 ps
   ECO round 2, setup and hold  0 ps, 13 ps         0 ps, 14 ps
   sign-off setup WNS           +9.2 ps             +7.1 ps
   sign-off hold WNS, FF        13.2 ps             13.9 ps
   cell area                    3464.4 um2          3464.6 um2
   verdict                      SIGNOFF PASS        SIGNOFF PASS
   ===========================  ==================  ==================

Run 8 passed 28 checks, ``record`` among them against the figures of run 7
in ``runs/signoff.csv``. FF hold is 13.9 ps, still 0.1 ps short of the
partition's 14 ps target. On the same database the own checks gave
utilization 55.1%, SLVT 22.6% of cells, all four chains of 1,030 and 1,031
flops passing the shift simulation from a random start (136 s), and port
register skew 32.6 ps at SS and 16.7 ps at FF against 45.5 ps.


10 Run 9, a second rebuild
==========================

The build folder was lost again, and ``make NUM_CORES=8 part-handoff``
rebuilt the partition at eight threads throughout. Global placement, the
tree, global route and detailed route gave run 7's figures exactly. The
first ECO round left -3.0 ps on the output queue's read select and the
second closed it.

.. table:: Runs 8 and 9

   ===========================  ==================  ==================
   figure                       run 8               run 9
   ===========================  ==================  ==================
   route WNS (flow, SS)         -3 ps               -4 ps
   ECO round 1, setup and hold  -8 ps, 14 ps        -3 ps, 13 ps
   ECO round 2, setup and hold  0 ps, 14 ps         0 ps, 13 ps
   sign-off setup WNS           +7.1 ps             +10.3 ps
   sign-off hold WNS, FF        13.9 ps             12.7 ps
   cell area                    3464.6 um2          3465.4 um2
   verdict                      SIGNOFF PASS        SIGNOFF PASS
   ===========================  ==================  ==================

Run 9 passed 28 checks, ``record`` among them. Its hand-off views feed the
top's build of the same session. The layout picture was made again from its
GDS.


11 Run 10, the assertion guard
==============================

Commit 49dae46 guards the way's and the output queue's assertions until a
reset has been seen, inside ``ifndef SYNTHESIS``, because the top's
gate-level runs stopped on them at time 0 (``runs/top_signoff.rst``,
section 2.1). Synthesis reads the RTL with ``SYNTHESIS`` defined and its
assertions ignored, so the logic is unchanged, but Yosys does not give the
same netlist for the new text: a trial synthesis of the guarded RTL came
to 8,439.0 um2 against 8,470.3 um2, while the unchanged RTL gave the
committed netlist byte for byte. The partition was therefore not rebuilt.
Run 10 is ``signoff run signoff/gj_part.toml --record`` on run 9's
database, GDS and synthesized netlist with the new RTL, and its rtl check
proves the final netlist against it.

.. table:: Runs 9 and 10

   ===========================  ==================  ==================
   figure                       run 9               run 10
   ===========================  ==================  ==================
   RTL                          60e5ad2             49dae46
   sign-off setup WNS           +10.3 ps            +10.3 ps
   sign-off hold WNS, FF        12.7 ps             12.7 ps
   rtl, equiv, bench, gatesim   pass                pass
   verdict                      SIGNOFF PASS        SIGNOFF PASS
   ===========================  ==================  ==================

Run 10 passed 27 checks. ``record`` wrote the partition's figures to
``runs/signoff.csv`` in place of run 8's and compared nothing. The build
folder's synthesis stamp now holds the new RTL, so the next ``make`` of
either level synthesizes the partition again and rebuilds both levels from
there. The top's fix round and finish for top run 4 were made with ``make
-o build/gj_part/synth.sum``, which keeps the partition's stages as they
are.


12 Rebuild for the registered outputs
=====================================

The partition was rebuilt from synthesis for the registered ``sts_busy``
and output queue head (commit 2eb8bcd), with ``make NUM_CORES=8
part-handoff`` from the changed RTL.

The first rebuild's floorplan took its width from the synthesized area,
which the registered head had reduced (20,832 cells against 22,600), and
came to 90.720 um. Sign-off run 11 on it was stopped, because the top's
floorplan then failed: at 1.5 to 1 with 12 um channels the strip above the
partitions was 80.1 um high, under the 84 um of an upright staging SRAM.
The floorplan now keeps the width frozen with the RTL, 92.448 um, at 53.0%
utilization (``flow/gj_part/floorplan.tcl``).

Sign-off run 12 on the 92.448 um rebuild failed one check::

   FAIL  rtl          5 of 6 items passed
         fail registers: 2 of 4129 registers' next states differ from the RTL: in_ready, sts_busy

With ``sts_busy`` registered, the state register no longer reached a port,
so Yosys extracted it as a state machine and recoded it one hot
(``state[0]`` to ``state[4]``), and the RTL comparison could not pair the
registers that ``in_ready`` and ``sts_busy`` are computed from. Every other
check passed, among them equiv, gatesim (20 of 20), drc, lvs and the timing
checks (setup +17.7 ps, hold 13.4 ps). The state register now carries
``fsm_encoding = "none"`` (commit 922b57d), and a trial synthesis keeps
``state[2:0]``. The partition was rebuilt again from synthesis.

Run 13 is ``signoff run signoff/gj_part.toml -j 4 --record`` on the third
rebuild, from ``make NUM_CORES=8 part-handoff`` at 922b57d. It gives
SIGNOFF PASS with 28 checks passed. The second ECO round left hold at FF
at 13.4 ps, 0.6 ps short of the 14 ps repair target, on a write data pin
of an SRAM.

.. table:: Run 10 and the rebuild

   ===========================  ==================  ==================
   figure                       run 10              run 13
   ===========================  ==================  ==================
   RTL                          49dae46             922b57d
   outline                      92.448 x 181.44 um  92.448 x 181.44 um
   synthesized cells            22,596              20,722
   cell area                    3,465.4 um2         3,283.1 um2
   sign-off setup WNS           +10.3 ps            +19.0 ps
   sign-off hold WNS, FF        12.7 ps             13.4 ps
   power                        35.8 mW             35.5 mW
   mutants, control             30 of 30, 19 of 20  30 of 30, 15 of 20
   verdict                      SIGNOFF PASS        SIGNOFF PASS
   ===========================  ==================  ==================

The own checks on the same database pass: the routed floorplan check
(utilization 54.0%, SLVT 22.4%), port skew (40.2 ps at SS, 21.3 ps at FF,
and 160.5 and 103.1 ps of insertion from an ideal edge), the scan shift
simulation (four chains of 1,031 and 1,032 flops) and the four-state reset
simulation. The five control mutants that survive (92, 102, 103, 105 and
107) are new draws on the new netlist: one removes the output queue's
reset, four force slot 2 of a way's write buffer.

13 Release build, runs 14 and 15
================================

The release build rebuilt the partition from synthesis in an empty folder
(``runs/release.rst``, section 2). Run 14, at 48e654d with hold repaired
to 15 ps in both ECO rounds, gives SIGNOFF PASS with hold 13.5 ps at FF,
still short of the 14 ps target after the second round's full reroute.
Run 15, at 4f68b00 after the threshold-voltage hold stage
(``flow/hold_vt.tcl``), gives SIGNOFF PASS with setup +20.9 ps and hold
14.7 ps at FF, which meets the target. Both are
``signoff run signoff/gj_part.toml -j 4``.

.. table:: Run 13 and the release build

   ===========================  ==============  ==============  ==============
   figure                       run 13          run 14          run 15
   ===========================  ==============  ==============  ==============
   commit                       922b57d         48e654d         4f68b00
   hold repair, ECO rounds      14 ps           15 ps           15 ps
   hold swaps                   none            none            1 register
   cell area                    3,283.1 um2     3,298.4 um2     3,298.4 um2
   sign-off setup WNS           +19.0 ps        +20.9 ps        +20.9 ps
   sign-off hold WNS, FF        13.4 ps         13.5 ps         14.7 ps
   power                        35.5 mW         35.5 mW         35.5 mW
   verdict                      SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS
   ===========================  ==============  ==============  ==============

The own checks pass on run 15's database: the routed floorplan check
(utilization 54.1%, SLVT 22.2%), port skew (40.3 ps at SS, 21.3 ps at FF)
and the scan shift simulation (four chains of 1,031 and 1,032 flops).
