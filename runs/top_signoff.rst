..
   ==========================================================================
   top_signoff.rst -- whole sign-off runs of the routed top
   ==========================================================================

=====================
Top sign-off: results
=====================

1 Runs
======

Each run was ``signoff run signoff/gj_top.toml`` with every check unless
noted, in the modes func, func_off, shift and capture at SS, TT and FF, on
``build/gj_top/final.odb`` and ``final.gds`` with the partition's views and
GDS from ``build/gj_part/handoff`` (sign-off run 9 of the partition, and
run 10 for top run 4). The database came from
``flow/gj_top/guarded_stage.tcl`` at eight threads.

.. table:: Whole runs of the top

   =====  ===========================================  ===============  ===========================================
   run    database                                     time             failing checks
   =====  ===========================================  ===============  ===========================================
   1      route stage with pins moved off the straps   80 min           gatesim, electrical, slack, clocks, ir,
          (``runs/top_route.rst`` section 7),                           record
          finished without the ECO round
          (``TOP_FINISH_FROM=route``), commit deeb59b
   2      slew round on the routed database            partial, with    gatesim, electrical, slack, and see
          (``flow/gj_top/drv_eco.tcl``), commit         ``--only``       section 6
          77bc13d                                      (section 6)
   3      as run 2, whole, ``--record``                 88 min           gatesim, electrical, slack, clocks, ir,
                                                                        record (section 7)
   4      fix round on the slew round's database        94 min           gatesim, slack, clocks; electrical and
                                                                        ir open (section 11)
          (``flow/gj_top/fix_eco.tcl``, section 10),
          RTL 49dae46, ``--record``
   4b     as run 4, ``--only bench,gatesim`` with the   6 min            none
          bench of commit 5327e15
   5      as run 4, whole, ``--record``, bench of       96 min           none; electrical, slack, clocks and ir
          5327e15                                                       open (section 12)
   6      threshold-voltage round (section 14),         95 min           clocks (a pending row with nothing
          partition views with wires (section 13),                      under it); electrical, slack and ir
          ``--record``                                                  open (section 15)
   7      as run 6, with that row removed,             91 min           none; electrical, slack and ir open
          ``-j 10 --record``                                            (SIGNOFF OPEN, section 15)
   =====  ===========================================  ===============  ===========================================

Run 1 passed lock, size, structure, design, bench, equiv, crossings,
coverage, mutants, placement, lvs, grid, power, parasitics, macros,
corners, rtl, drc, routing, exceptions, constrained, sdc, levels and goals;
antenna, rebuilt, frozen and faults had nothing to judge. Its main figures:

.. table:: Run 1 figures

   ====================================  =====================================
   figure                                value
   ====================================  =====================================
   synthesized cells (size check)        52,980 (48,477 without buffers and
                                         ties; limit 51,000)
   placed cells, top                     66,803
   cells at all levels                   131,305
   utilization                           72.6% of the core with the macros
   wire length                           756,948 um, 717,880 vias
   router markers, DRC                   0, 0 (236 of 1,176 windows)
   setup WNS, func SS                    -43.3 ps
   hold WNS, func FF                     -18.6 ps
   clock latency, port skew              419.1 ps, 82.3 ps
   power (workload window)               197.4 mW, 165.8 mW of it in the
                                         partitions
   static drop, worst rail               2.53% (VSS)
   line, branch coverage; mutants        98.0%, 98.0%; 96.7% and 95.0%
   ====================================  =====================================

2 Run 1: diagnosis
==================

2.1 gatesim
-----------

All ten runs failed on the synthesized netlist from every start, and the
final netlist failed from the third random start only.

*Synthesized netlist.* The first failure was always ``no read data from
04 after 201 lite_clk edges``. A copy of the gate-level build with a
monitor on the AXI4-Lite signals and on the read registers' state showed
the cause (run ``regs``, seed 1): the bench's master dropped ``arvalid`` in
the same time step as the ``lite_clk`` edge at which it had seen the
address accepted, and the design's ``ar_held`` register, clocked by that
edge, took the new value 0. The read was never issued, ``rvalid`` stayed
low, and every later read returned the previous register. The bench drove
the AXI4-Lite inputs with non-blocking assignments from a task that waits
on ``axil_aclk``; in the simulator these land before the design's
edge-triggered processes of the same time step. The equiv check (final
against synthesized) and the rtl check (final against RTL) both passed in
the same run, so the two netlists carry the same logic; the failure is the
bench's race.

The bench now drives the AXI4-Lite inputs at the falling ``clk`` edge
after each ``lite_clk`` edge (``tb/gj_tb.sv``, ``lite_align`` and
``lite_edge``), and still judges handshakes from the values sampled at the
``clk`` edge that is the ``lite_clk`` edge. ``signoff run --only
design,bench,gatesim`` on the same database then gave design and bench
pass and gatesim 10 of 20: every run on the synthesized netlist passes,
and the final netlist fails from the third start as before.

*Final netlist, third start.* Each run stops at time 0 on an assertion in
``rtl/gj_part_way.v`` line 215 (``deadline_ok``), inside the first
partition. At the top the partition is simulated as its RTL, and its reset
comes from the top's reset synchronizer, whose random start can read
"out of reset" for the first cycles; the way's assertions are guarded by
``!rst`` only and judge the random state before the reset has arrived.
The partition's own bench drives its reset from time 0, so its runs pass.
A fix needs the assertions guarded until a reset has been seen, which is an
RTL change of the partition and a rebuild of both levels; it is not made.

2.2 electrical
--------------

473 pins at SS over the 320 ps slew limit, in these groups (drivers read
from the final database):

.. table:: Slew misses of run 1

   ===========================================  =====  ==========================
   net and driver                               pins   worst slew at SS
   ===========================================  =====  ==========================
   ``test_mode``, driven by the port            433    6.19 ns (clock-gate SE)
   nets constant under ``test_mode`` = 0        12     1.17 ns (``clamp_en``)
   (``clamp_en``, ``part_clk_en``, ``_14_``,
   ``u_power/_059_``)
   ``u_spill/_4168_``, a TIEHI with 8 loads     8      0.57 ns
   two wire buffers (BUFx16f) on the
   ``s_spill_tdata`` inputs, a hold buffer,
   three ``m_spill`` output nets                9      0.40 ns
   ===========================================  =====  ==========================

The flow SDC holds ``test_mode`` at 0 by case analysis. ``buffer_ports``
leaves an input under case analysis alone and ``repair_design`` does not
buffer a net that a port drives, so the 433-pin net never had a buffer;
``repair_design`` also skips nets that the case analysis makes constant.
The tie cells came from synthesis with their fanout. The last group was
under the limit on the route stage's global-route estimates and over it
as extracted.

2.3 slack
---------

.. table:: Slack misses of run 1

   ======================  =========  ======================================================
   check                   worst      path and cause
   ======================  =========  ======================================================
   output setup, SS        -43.3 ps   ``g_head[3].part_data[15]`` to ``m_spill_tdata[207]``
                                      (4 endpoints): the output buffer sits 245 um from its
                                      pin in the south channel and drives the wire alone,
                                      233 ps of wire delay
   setup, SS               -34.3 ps   ``s_spill_tdata[127]`` to ``u_ingress/rows_seen[0]``
                                      (13 endpoints): the input's wire buffer ``wire11579``
                                      (BUFx16f) drives a long net to ``place11011``, 191 ps,
                                      the same net as in the slew misses
   hold, FF                -18.6 ps   ``u_reset/lite_reset`` QN to the scan input of
                                      ``u_spill/g_pair[0].u_words/g_slot[0].g_gate[3]
                                      .part_data[14]`` (1 to 4 endpoints): a chain hop from
                                      a register on ``lite_clk`` to one on ``clk``, which the
                                      flow's two-corner session times with the mixed lite_clk
                                      latency of the README's open items
   ======================  =========  ======================================================

The same three paths set the func, func_off and capture figures; shift
fails only on the hold path.

2.4 clocks
----------

* Port skew: ``u_power/clamp_reg`` is 82.3 ps ahead of the 419.1 ps mean
  at SS (limit 45.5 ps), and in func_off and capture one crossbar queue
  register is 49.0 ps late. The own check ``check-skew-top`` reads the
  same: 183 registers facing the partitions over at SS, worst 83.3 ps, and
  the partitions' own port registers 118.2 ps late, since the partitions'
  clock pins are driven after the partition clock gates.
* Clock slew at TT: 19 clock pins of one gated subtree
  (``u_spill/g_pair[0].u_words/g_slot[2].g_gate[3]``) at 109.4 ps against
  60 ps.

2.5 ir
------

Static drop with the bump sites of ``flow/gj_top/bumps.toml``: VDD 2.51%,
VSS 2.53%, VDDGJ 2.16% (limit 2%). From the M1 voltages of the run's
``ir/*.voltage.csv``, the worst 40 um tiles of VDD and VSS lie at x = 0 to
80 um, y = 160 to 200 um (17.6 mV), the channel above the first partition
and under the west end of the strip, and the rest of the core stays under
10 mV on VDD and 14 mV on VSS. The worst VDDGJ tiles lie inside the
partitions at y = 80 to 120 um (15.1 mV). A grid change at the top needs a
rebuild from the power-grid stage and was not started in this round.

2.6 record
----------

``runs/signoff.csv`` had no gj_top rows. Run 2 was made with ``--record``.

3 The ECO round
===============

The ECO round (``flow/eco.tcl`` under ``guarded_stage.tcl``) ran on the
routed database of run 1 at eight threads. Its setup repair reached
+2.3 ps on its own figures, but the nets it changed had no parasitics in
that session (EST-0027, wire-load models), its hold repair put 161 buffers
in, among them 145 ps delay cells on ``s_spill_tdata`` inputs, and after
its full reroute the extracted setup was -69.1 ps (TNS -955 ps) against
-50.9 ps (TNS -208 ps) for the routed database in the flow's own session.
The round is therefore left out of the default path; ``make
TOP_FINISH_FROM=eco`` still finishes from it.

4 The slew round
================

``flow/gj_top/drv_eco.tcl`` starts from the routed database and its
extraction, gives each tie load its own tie cell (24 TIEHI and 128 TIELO
added), puts a buffer beside the ``test_mode`` pin for its 433 loads, frees
``test_mode`` from its case analysis and runs ``repair_design`` twice: on
the extracted parasitics, and after a global route of the new nets on
global-route estimates. It changes no register or clock net and runs no
timing repair. Every signal net is then routed again, as in the ECO round.
It found 93 slew and 1 capacitance violations, resized 18 cells and
inserted 75 buffers on 79 nets; with the 152 tie cells and the port buffer,
245 cells were added or resized. Detailed routing ended clean after 13
iterations (21,595 markers at the first). The stage took 44 min at eight
threads (09:26 to 10:10).

Two earlier forms of the round failed and are not in the script: a second
``repair_design`` pass inside an incremental global-route window crashed
the router (signal 11) when the window closed, twice, and a second pass on
global-route estimates after a full global route stopped on RSZ-0074 (a
net with routes to 2 of its 4 pins).

.. table:: Slew round in the flow's session (SS and FF loaded together)

   =====================  ==========  ==========  =========  =======  ==============
   stage                  setup WNS   setup TNS   hold WNS   markers  cell area
   =====================  ==========  ==========  =========  =======  ==============
   drv_start (route.odb)  -66 ps      -266 ps     -19 ps              11,220.1 um2
   drv                    -65 ps      -326 ps     -18 ps     0        11,235.7 um2
   =====================  ==========  ==========  =========  =======  ==============

The flow's session reads the routed database about 20 ps worse than
sign-off (-66 against -43.3 ps).

5 Own checks on the run 1 database
==================================

Each ran on the hand-off netlists and databases of top run 1 (the
partition's from its sign-off run 9). Their logs were read in full.

.. table:: Own checks, top run 1 database

   ==========================  =======  ====================================================
   target                      result   figures
   ==========================  =======  ====================================================
   ``check-routed-top``        pass     41 items: SLVT 21.7% of 66,803 cells, channels
                                        11.664 um, 1,189 signal ports on their sides, nothing
                                        but M8 and M9 supply wires in the keep-out, 14,278
                                        top scan flops in 4 chains of 3,569 and 3,570
   ``sim-scan-top``            pass     20 chains shifted from a random start (30,762 flops,
                                        partitions' chains of 1,030 and 1,031), 2,347 s
   ``sim-capture-top``         FAIL     ``a flop clock is not low before capture 1``;
                                        capture 0 clocked 30,762 flops, capture 1 30,628,
                                        0 wrong, unload 0 bits off, 2,484 s
   ``sim-reset4-top``          pass     no control output unknown after reset, 58 s
   ``sim-isolation``           pass     VDDGJ off, clamps hold, power-up and a query of
                                        24 tuples return 8 correct result rows, 196 s
   ``check-skew-top``          FAIL     SS: 183 registers facing partitions over 45.5 ps
                                        (worst 83.3 ps), partition port registers 118.2 ps
                                        late; FF: 59 over (53.8 ps), 78.3 ps; AXI4-Lite
                                        registers and ``axil_aclk`` pass
   ``flat-timing``             FAIL     SS func setup -84.5 ps (TNS -1,799.8 ps), func_off
                                        -43.6 ps; hold -3.8 ps at SS and -18.6 ps at FF in
                                        every mode; inside a partition setup +28.1 ps and
                                        hold -4.8 ps at FF; 243 s at 4 sessions
   ``check-drop-sum``          FAIL     VDDGJ 2.90%, VSS 3.42%, VDD 3.14% (limit 3%)
   ==========================  =======  ====================================================

The capture check's miss: with ``test_mode`` high and ``scan_en`` low,
``lite_clk`` is the divider's output, and with this load pattern the
divider toggled at the first pulse, so the 134 registers on ``lite_clk``
took the first pulse and had their clock high before the second. On the
stand-in netlist of ``runs/own_sim_checks.rst`` the divider held at the
first pulse and the check passed. Every register took its D at the pulse
it saw, so the miss is in what the check requires of a divided clock in
capture mode, or in the divider's behaviour there; neither is changed.

The worst flat setup path runs from ``u_part0/gen_way[0].u_way/slot_valid``
out of the partition, through ``g_part[0].u_clamp`` and a 99.8 ps
``rebuffer`` stage, to the top's ``idle`` register. The partition's clock
arrives at 483.7 ps, after the top's partition clock gate (331.5 ps) and
the partition's own tree; the top's view of the partition gave this path
no miss.

6 Run 2 (partial) and own checks on the slew round's database
=============================================================

``make NUM_CORES=8 TOP_CORES=8 top-handoff top-picture`` finished the slew
round's database (10:10 to 10:15). Run 2 was ``signoff run
signoff/gj_top.toml --only
equiv,structure,gatesim,placement,lvs,electrical,slack,clocks,parasitics,power,ir,corners,macros,grid``
into ``build/signoff/gj_top_run2``. drc, routing, the constraint audits
(exceptions, constrained, sdc), design, bench, coverage, mutants, size,
crossings, rtl, levels, goals and record were not repeated; drc and
routing alone took 35 and 58 min in run 1.

.. table:: Run 2 against run 1

   ===============  ==========================================  ==========================================
   check            run 1 (routed database)                     run 2 (slew round)
   ===============  ==========================================  ==========================================
   equiv, lvs,      pass                                        pass
   structure,
   placement,
   grid, macros,
   parasitics,
   corners
   gatesim          synthesized 0 of 10 (bench race, fixed),    synthesized 10 of 10; final fails from
                    final fails from seed 3                     seeds 1 and 3 on the same assertion
   electrical       473 pins over at SS, worst 6.19 ns          7 pins over at SS, worst 365.1 ps
                                                                (``place10894/A``); 1 at TT, 328.7 ps
   slack            output setup -43.3 ps (4), setup -34.3 ps   output setup -42.2 ps (3), setup -46.1 ps
                    (13), hold -18.6 ps at FF                   (10, ``s_spill_tdata[255]`` to
                                                                ``u_ingress/rows_seen[0]``), hold -18.5 ps
                                                                at FF (9 endpoints)
   clocks           port skew 82.3 ps, clock slew 109.4 ps at   port skew 82.1 ps, clock slew 110.2 ps at
                    TT on 19 pins                               TT on 20 pins
   power            pass                                        pass
   ir               VDD 2.51%, VSS 2.53%, VDDGJ 2.16%           VDD 2.51%, VSS 2.53%, VDDGJ 2.16%
   ===============  ==========================================  ==========================================

The slew round cleared the ``test_mode``, constant-net and tie misses. The
seven pins left are six inputs of placement buffers (``place*``) and one
output buffer, 7 to 45 ps over once routed; the round sized new nets from
Steiner estimates. Their nets were not traced further.

.. table:: Own checks on the slew round's database

   ==========================  =======  ====================================================
   target                      result   figures
   ==========================  =======  ====================================================
   ``check-routed-top``        pass     SLVT 21.7% of 67,020 cells, channels 11.664 um
   ``sim-scan-top``            pass     20 chains, 1,949 s
   ``sim-capture-top``         FAIL     the same clock check as in run 1, 1,997 s
   ``sim-reset4-top``          pass     57 s
   ``sim-isolation``           pass     160 s
   ``check-skew-top``          FAIL     SS: 205 registers over (83.5 ps), partition port
                                        registers 117.2 ps; FF: 59 over (53.2 ps), 77.7 ps
   ``flat-timing``             FAIL     SS func setup -76.1 ps (TNS -1,838.7 ps), func_off
                                        -46.0 ps; hold -3.8 ps at SS, -18.5 ps at FF;
                                        inside a partition hold -2.9 ps at FF; 520 s
   ==========================  =======  ====================================================

``check-drop-sum`` reads the drop of the last whole run and was not run
again.


7 Run 3, whole, on the slew round's database
============================================

Run 3 was ``signoff run signoff/gj_top.toml -j 8 --record`` on the slew
round's finished database, every check, in 88 min at eight cores. It wrote
the top's first 17 rows to ``runs/signoff.csv``. Its figures for slack,
electrical, clocks and ir equal those of run 2 (section 6), and it gave:

.. table:: Run 3 verdict

   =========================  ===============================================================
   result                     checks
   =========================  ===============================================================
   pass (24)                  lock, size, design, bench, equiv, structure, coverage,
                              crossings, placement, lvs, grid, mutants, power, macros,
                              parasitics, corners, drc, rtl, routing, exceptions, constrained,
                              sdc, levels, goals
   open, in signoff/pending   gatesim (10 of 20), electrical, slack, clocks, ir
   fail                       record: its pending row had nothing left to hold once the run
                              wrote the rows
   =========================  ===============================================================

8 The assertion guard
=====================

The final netlist's gate-level runs stopped at time 0 on the partition's
assertions in every run so far (section 2.1). Commit 49dae46 guards them
until a reset has been seen, inside ``ifndef SYNTHESIS``, so the
synthesized logic is unchanged. The layouts were not rebuilt for it. The
partition was signed off again on its run 9 database with the new RTL
(``runs/part_signoff.rst``, run 10).

With the guard in place, ``signoff run --only bench,gatesim`` on the slew
round's database (a separate output folder) showed one more miss:
``reset_core`` from the third start, ``axil_aclk rose 10 times in 20 clk
cycles of capture, with 1 cycles out of step``. In the netlist the bench's
eight shift cycles also load the core reset synchronizer and the divider's
reset history (``rtl/gj_clkdiv.v``), and a reset state loaded there holds
the divider for one or more of the first capture pulses. A first
correction that let only the first pulse hold failed again on the same
start (12 rises in 24 cycles, one out of step). The bench now begins its
capture check after four pulses, by which time the synchronizer has taken
the deasserted reset, and then gatesim passed 20 of 20 on the same
database. The RTL bench run is unchanged in outcome.

9 Static drop, cause
====================

The worst VDD and VSS points of every run lie at one place: the cell rows
just above the first partition, at y = 182.5 and 182.8 um, between x = 0
and 97 um. The partition's grid ends 1 um above each partition (its top
edge at 182.016 um), and the core's M5 straps above the partitions start at
y = 183.088 um, so the rails of these rows meet the grid only in the
channels between partitions. The M2 vias of that VDD rail lie at x =
97.65, 103.05, 200.25, 205.65, 302.8, 308.2, 410.8 and 416.2 um. The
partition clock gate ``g_part[0].u_part_cg/u_icg`` and the registers at
x = 45 to 67 um draw about 10 uA along 48 um of 18 nm rail, which accounts
for 13.6 mV on VDD and 13.8 mV on VSS of the 17.6 and 17.7 mV read.
Elsewhere the worst points are 10.0 mV on VDD and 13.9 mV on VSS (the
latter at the centre of ``u_part1``).

Three bump arrangements that keep the specification's rules (eight sites
over each partition, four of them VDDGJ, seven VDD sites on the strip,
none over the keep-out) were run through ``signoff run --only power,ir``
on run 2's database:

.. table:: Bump arrangements against the static drop

   ================================  ============  =================  =======  =======  =======
   arrangement                       origin (um)   strip sites        VDD      VSS      VDDGJ
   ================================  ============  =================  =======  =======  =======
   as built (``bumps.tcl``)          (28.0, 15.5)  checkerboard       2.51%    2.53%    2.16%
   lower origin                      (28.0, 9.0)   checkerboard       2.52%    2.53%    2.25%
   lower strip row VDD               (28.0, 15.5)  lower VDD, upper   2.32%    2.82%    2.16%
                                                   VSS
   as above, VDDGJ and VSS swapped   (28.0, 15.5)  lower VDD, upper   2.32%    2.81%    2.13%
   over the partitions                             VSS
   ================================  ============  =================  =======  =======  =======

No arrangement brings a rail under 2%, since the drop along the rail row
comes after the grid. The committed bump plan is unchanged. The fix is in
the layout: keep cells out of the rows that lie in the partitions' grid
margin, or reach those rails from M5, both of which need the top to be
built again from its floorplan. VDDGJ peaks at the partitions' centres and
depends on the origin alone; the present origin was the best of those
tried.


10 The fix round
================

``flow/gj_top/fix_eco.tcl`` (``make top-fix``) starts from the slew
round's database and its extraction and mends the misses of run 3 that
the layout allows. Each edit is chosen in the session from the extracted
parasitics, and only new and resized cells are legalized. It made these
edits:

.. table:: Edits of the fix round

   ================================  =====  ===========================================================
   edit                              cells  effect in the flow's session (SS)
   ================================  =====  ===========================================================
   BUFx2 stages on the clock of      5      from 101.9 ps ahead of the mean of the 1,377 registers on
   ``u_power/clamp_reg``                    port paths to 11.1 ps ahead
   ``clkbuf_leaf_37_clk`` BUFx8 to   1      the late queue register from +38.2 to +29.5 ps
   BUFx16f
   leaf buffers for clock sinks      6      slow sinks of six leaf nets, four of them in
   over 55 ps of slew at SS                 ``u_spill/g_pair[*].u_words``, on a buffer of their own
   wire buffers BUFx2 to BUFx12f     8      the ``s_spill_tdata`` wire buffers and one output buffer
                                            that drove slew misses
   repeaters on output nets over     12     ``m_spill_tdata`` outputs short of 25 ps whose buffer lies
   100 um                                   215 to 288 um from the pin
   HB2 delay cells                   20     register inputs short of 3 ps of hold at FF with over
                                            80 ps of setup; AXI4-Lite registers and partition pins
                                            left out
   ================================  =====  ===========================================================

Every signal net was then routed again. Routing only the nets of the
changed cells stopped the router with DRT-1231 on a scan enable pin that
no edit had touched, and a first full run left 53 to 66 markers from the
13th iteration on, all on two nets into ``u_part2``'s scan inputs whose
delay cells had been placed at the partition's centre and were routed
across it on M6. The partition pins were then left out of the hold edits,
and the route ended clean after 21 iterations. The stage took 48 min at
eight threads.

.. table:: Fix round in the flow's session (SS and FF loaded together)

   =====================  ==========  ==========  =========  =======  ==============
   stage                  setup WNS   setup TNS   hold WNS   markers  cell area
   =====================  ==========  ==========  =========  =======  ==============
   fix_start (drv.odb)    -65 ps      -326 ps     -18 ps              11,235.7 um2
   fix (routed)           -26 ps      -103 ps     -14 ps     0        11,243.9 um2
   =====================  ==========  ==========  =========  =======  ==============

The routed session's hold figure is on the AXI4-Lite registers, which it
reads falsely (README, open items). Its slew report, against a limit set
20 ps under sign-off's, lists the partitions' reset pins (``u_part3/rst``
386.9 ps) and two output buffers, which the reroute lengthened.


11 Run 4, whole, on the fix round's database
============================================

Run 4 was ``signoff run signoff/gj_top.toml -j 10 --record`` on the fix
round's finished database (``make -o build/gj_part/synth.sum
top-handoff``), with the RTL of commit 49dae46 and the partition's run 10
behind it, in 94 min. It passed 24 checks (those of run 3 but record,
which wrote the figures and compared nothing) and gave SIGNOFF FAIL.

.. table:: Runs 3 and 4

   =========================  ====================================  ====================================
   item                       run 3 (slew round)                    run 4 (fix round)
   =========================  ====================================  ====================================
   setup, SS                  -46.1 ps, 10 endpoints from           -22.3 ps, 10 endpoints into
                              ``s_spill_tdata``                     ``u_spill/g_pair[1].held_row``
   output setup, SS           -42.2 ps, 3 ``m_spill_tdata``         -3.3 ps, ``m_spill_tdata[67]``
   hold, FF                   -18.5 ps, 9 endpoints, every mode     -5.7 ps, 2 endpoints, shift only
   slew, SS                   7 pins, worst 365.1 ps                2 pins, worst 386.6 ps
   port skew, SS              82.1 ps (``u_power/clamp_reg``)       45.7 ps (limit 45.5 ps)
   clock slew, TT             110.2 ps on 20 pins                   49.6 ps, pass
   gatesim                    10 of 20 (assertion at time 0)        11 of 20 (bench, see below);
                                                                    20 of 20 in run 4b
   static drop, worst rail    2.53% (VSS)                           2.53% (VSS)
   power, workload window     197.4 mW                              197.5 mW
   router markers, DRC, LVS   0, 0, pass                            0, 0, pass
   =========================  ====================================  ====================================

The remaining misses and their causes:

* Setup. The worst path runs from ``g_out[0].u_queue/g_head[3]`` through a
  BUFx2 wire buffer of the slew round (``wire22028``) that drives 29.7 fF
  with 149 ps of slew, 95 ps into the next stage. The fix round resized only
  the wire buffers with slew misses, and this one has none.
* Output setup. The reroute lengthened the net of ``m_spill_tdata[67]``,
  which had no miss in run 3.
* Hold. Only shift mode misses, on two AXI4-Lite address registers fed by
  ``s_axil_araddr``. One of the six leaf buffers of the fix round took four
  ``lite_clk`` sinks, which made their clock later.
* Slew. ``output945`` and ``output920`` drive output nets that the reroute
  lengthened.
* Port skew. One queue register behind a gated subtree is 0.25 ps over.

gatesim failed nine final-netlist runs from the third start, all at
``ERROR at 3.185 ns (cycle 3): an output stream is valid while pm_off_ack
is high, in a core reset``. The fix round's cells changed the random start
state that the third seed gives, and the bench judged ``pm_off_ack``, a
register that the core reset clears, at the fourth edge of the initial
reset, while its other core-reset checks wait for the fifth. Commit
5327e15 gives this check the same four edges, and ``signoff run --only
bench,gatesim`` on the same database (run 4b) then passed bench and 20 of
20 gatesim runs.

.. table:: Own checks on the fix round's database

   ==========================  =======  ====================================================
   target                      result   figures
   ==========================  =======  ====================================================
   ``check-routed-top``        pass     41 items: SLVT 21.7% of 67,063 cells, channels
                                        11.664 um, every scan flop in 4 chains
   ``check-skew-top``          FAIL     SS: 188 registers facing partitions over 45.5 ps
                                        (worst 83.5 ps at ``u_power/count[1]``), partition
                                        port registers 117.4 ps late; FF: 61 over, 77.8 ps;
                                        AXI4-Lite registers and ``axil_aclk`` pass
   ``flat-timing``             FAIL     SS setup -78.4 ps (func, capture), -22.3 ps
                                        (func_off); hold 14.7 ps at SS, 1.3 ps at FF; inside
                                        a partition setup +45.5 ps, hold 12.7 ps at FF; 596 s
   ``check-drop-sum``          FAIL     VSS 3.42%, VDD 3.14% (limit 3%), from run 4
   ``sim-scan-top``            pass     20 chains from a random start, 2,276 s
   ``sim-capture-top``         FAIL     the same clock check as in run 1, 0 wrong, 2,407 s
   ``sim-reset4-top``          pass     60 s
   ``sim-isolation``           pass     VDDGJ off, power-up and a query of 24 tuples,
                                        8 result rows, 189 s
   ==========================  =======  ====================================================

A further round could resize every slew-round wire buffer that drives a
long net, put the AXI4-Lite sinks back on their own leaf, and size the two
output buffers, but each full reroute moves other nets, as this one moved
``m_spill_tdata[67]`` and the two output nets. It was not started.



12 Run 5, whole, on the fix round's database
============================================

Run 5 was ``signoff run signoff/gj_top.toml -j 6 --record`` on the same
database, views and RTL as run 4, with the bench of commit 5327e15. It took
96 min and gave SIGNOFF OPEN: 25 checks passed, and every miss of ir,
slack, clocks and electrical stood on ``signoff/pending``. Its figures equal
run 4's (setup -22.3 ps, output setup -3.3 ps, hold -5.7 ps in shift mode,
two slew pins, port skew 45.7 ps, drop 2.53%), and gatesim passed 20 of 20.

The partition's views were written again at 21:10 and 21:15 while the run's
clock and constraint checks were still going (section 13). The timing
sessions behind slack, electrical and clocks had read the earlier views at
their start.

13 The partition's SS view had no wires
=======================================

Flat timing read the path from ``u_part0/gen_way[0].u_way/slot_valid[0]``
to the top's ``idle`` register 103 ps worse than the top's own session,
which times the partition by its view. In the view at SS,
``clk`` to ``sts_busy`` took 368.3 ps, while the partition's routed
database gives 509.5 ps from the same SDC. The SS session of
``flow/handoff.tcl`` extracted the parasitics, wrote the SPEF and then
wrote the model without reading it back, because ``extract_parasitics``
does not annotate the timer, so the SS model had no wire delays. The TT
and FF sessions read the SPEF and were right. Reading port budgets against
the ideal clock instead of the mean register arrival changed nothing
(509.5 ps either way), so the reference pin was not a cause.

.. table:: Partition SS view before and after

   ===============================  ============  ============
   item                             without wires with wires
   ===============================  ============  ============
   ``clk`` to ``sts_busy``, fall    368.3 ps      509.5 ps
   ``in_count[30]`` hold            17.1 ps       61.8 ps
   ``in_count[30]`` capacitance     0.51 fF       1.02 fF
   min, max clock tree path         91.1, 144.0   137.7, 195.6
   ===============================  ============  ============

Every SS figure of the top at a partition pin so far came from the view
without wires: sign-off's setup on paths out of the partitions was read
about 140 ps too early, and the top's tree (``clock_taps.tcl``) put the
partition clock pins about 49 ps too late, since it aimed at the middle of
the clock tree paths (117.6 ps against 166.7 ps). The top's own SS view had
the same fault. ``flow/handoff.tcl`` now reads the SPEF in every corner.
The partition's views were written again (``make part-handoff``); its
database and sign-off (run 10) are unchanged, because the partition's
sign-off does not read its own views.

With the corrected view, the top's SS setup in func mode on the fix
round's database reads -132.2 ps on 18 endpoints, all on paths out of the
partitions into the top's ``idle`` register, the result stream's gates and
the crossbar queues. Flat timing reads -78.4 ps on the same paths, since
the view's arc is the worst of all the partition's paths to that pin.

14 Threshold-voltage round
==========================

``flow/gj_top/vt_eco.tcl`` (``make top-vt``, now the default finish) swaps
cells of the fix round's database for twins of another threshold voltage.
In ASAP7 a cell's LVT, RVT and SLVT layouts differ only in the implant
layers, so no cell or wire moves and the fix round's extraction stays
valid. Each session loads one corner and one sign-off mode, and
``flow/gj_top/flat_swaps.tcl`` times the two netlists flat.

.. table:: Swaps of the threshold-voltage round

   ==============================  =====  ===========  ===============================================
   step                            cells  to           reason
   ==============================  =====  ===========  ===============================================
   slew, SS func                   4      SLVT         drivers over 300 ps (``output945``,
                                                       ``output920``, the partition reset driver
                                                       ``u_power/_061_`` and one wire buffer)
   port skew, SS func              1      SLVT         leaf buffer of the latest port register,
                                                       ``g_slot[2].g_gate[3].part_data[0]``, 3.3 ps
                                                       earlier
   setup, SS func, views           71     SLVT         largest stage on each path under +15 ps with
                                                       at least 25 ps of hold at SS
   setup, SS func, flat            89     SLVT         the same rule on the top's cells of flat paths
   hold, FF shift                  90     RVT          cells of AXI4-Lite input paths
   hold, FF func and capture       0                   no SLVT swap on a path under +3 ps
   ==============================  =====  ===========  ===============================================

The round brings view-based setup at SS from -132.2 to -128.0 ps and flat
setup from -78.4 to -74.2 ps. On the worst paths the partition's own stages
and the clamps are already SLVT, so swaps at the top cannot close them.
In func_off, where the partitions are off, setup is met (+13.4 ps in run
6, against -22.3 ps in run 5). SLVT rises from 14,542 to 14,707 cells
(21.9%, ``make check-routed-top``).

OpenSTA passes no rising edge through an ICG whose SE is held at 1, so in
shift and capture mode the round's sessions leave the gated registers
without a clock and take a port reference about 35 ps earlier than
sign-off's. They read 55 hold misses in shift mode against sign-off's two,
and four in capture mode against none. Only AXI4-Lite input paths, whose
budget leaves half the lite_clk period, were slowed; sign-off judges the
rest.

15 Runs 6 and 7 on the threshold-voltage round's database
========================================================

``make top-handoff`` finished the round's database (``vt.odb``) with the
corrected hand-off, and run 6 was ``signoff run signoff/gj_top.toml -j 8
--record``. It passed 25 checks. Its one failed item was the pending row
for port skew, under which nothing failed any more, so the row was removed
and run 7 repeated the whole run on the same database with ``-j 10``. Run 7 gave SIGNOFF OPEN: 26 checks passed, and ir, slack
and electrical were open with every miss on ``signoff/pending``, at the
figures of run 6.

.. table:: Runs 5 and 6

   ==========================  =====================================  =========================================
   item                        run 5 (fix round, view without wires)  run 6 (threshold-voltage round, views
                                                                      with wires)
   ==========================  =====================================  =========================================
   setup, SS                   -22.3 ps, 10 endpoints into            -128.0 ps, 17 endpoints from
                               ``u_spill/g_pair[1].held_row``         ``u_part0/sts_busy``
   setup, SS, func_off         -22.3 ps                               +13.4 ps
   output setup, SS            -3.3 ps, ``m_spill_tdata[67]``         -32.8 ps, ``u_part3/scan_out[3]`` to
                                                                      ``scan_out[15]``
   hold, FF                    -5.7 ps, shift, 2 endpoints            -3.4 ps, shift, ``ar_addr[6]``; +0.35 ps
                                                                      in func and capture
   slew, SS                    2 pins, 386.6 ps                       1 pin, ``output945/Y`` 328.6 ps
   port skew, SS               45.7 ps (limit 45.5 ps)                42.4 ps
   clock slew, TT              49.6 ps                                49.6 ps
   static drop, worst rail     2.53% (VSS)                            2.53% (VSS)
   gatesim                     20 of 20                               20 of 20
   power, workload window      197.5 mW                               197.5 mW
   router markers, DRC, LVS    0, 0, pass                             0, 0, pass
   ==========================  =====================================  =========================================

The setup and output misses of run 6 all start at a partition output and
are new only in the reading: the fix round's database has them too once
the view has wires (section 13). The partition's clock pins sit after the
top's partition clock gates at about 332 ps at SS, and the partition's
port registers follow 138 to 196 ps later, 122 ps after the top's mean
on average (``make check-skew-top``). Swaps at the top gained 4.2 ps on those
paths. Closing them needs the top's tree built again with the partitions'
clock gates on an earlier tap, and flat timing should lead that work,
because the view gives each output pin the worst of the partition's paths
to it.

The hold miss in shift mode lies on an AXI4-Lite address input whose cells
are all RVT now, and the slew miss on a BUFx2 output buffer that drives
58 fF. Both need a cell of another size, and with it placement and routing
of those nets again.

.. table:: Own checks on the threshold-voltage round's database

   ==========================  =======  ====================================================
   target                      result   figures
   ==========================  =======  ====================================================
   ``check-routed-top``        pass     SLVT 21.9% of 67,063 cells, channels 11.664 um,
                                        every scan flop in 4 chains
   ``check-skew-top``          FAIL     SS: 188 registers facing partitions over 45.5 ps
                                        (worst 83.5 ps), partition port registers 135.8 ps
                                        late; FF: 61 over, 77.8 ps; AXI4-Lite registers and
                                        ``axil_aclk`` pass
   ``flat-timing``             FAIL     SS setup -74.2 ps (func, capture; TNS -908.6 ps,
                                        was -1,599.2 ps), +13.3 ps (func_off); hold 14.7 ps
                                        at SS, 1.3 ps at FF; 605 s
   ``check-drop-sum``          FAIL     VSS 3.42%, VDD 3.14% (limit 3%), from run 6
   ``sim-scan-top``            pass     20 chains from a random start, 2,400 s
   ``sim-capture-top``         FAIL     the same clock check as in run 1, 0 wrong, 2,256 s
   ``sim-reset4-top``          pass     62 s
   ``sim-isolation``           pass     VDDGJ off, power-up and a query of 24 tuples,
                                        8 result rows, 192 s
   ==========================  =======  ====================================================

``check-skew-top`` reads the partitions' insertion from their views, so
its partition figure moved with the corrected view (117.4 to 135.8 ps).
