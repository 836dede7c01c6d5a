..
   ==========================================================================
   release.rst -- the release build from an empty folder
   ==========================================================================

=========================================
The release build from an empty folder
=========================================

The release build is ``make signoff`` in a fresh clone whose ``build``
folder starts empty. It rebuilds both levels from synthesis to GDS and
their hand-off views, runs ``signoff run`` on each level and then every
own check. It began at commit 48e654d on 2026-12-25 at 21:25 UTC, with the
partition's backend and the top at eight threads and the partition's
front end at four. The whole build takes about ten hours, longer than one
working session, so it runs in stages that ``make`` resumes: a stage whose
inputs' content is unchanged is kept, and the stage that a session's end
cut short starts again.

1 Placement from older partition views
======================================

The first check before the build was whether it would reach top run 10's
database. It does not. Top placement is timing driven and reads the
partition's SS Liberty view, but the placement stage's stamp did not list
that view. The floorplan stage listed it and reran when the partition was
rebuilt, wrote the same database, and the placement stage then kept its
database from an earlier partition view. A placement made again from
top run 10's own scan database and the present views differs from the
kept one in its repair buffers:

.. code-block:: text

   kept placement (build at 02ae0f2)      30000 |  +0.0% |  2451 |  2468 |  20059
   placement again, 4 or 8 threads       30000 |  +0.0% |  2451 |  2466 |  20059

The two placements again at four and eight threads are the same database
byte for byte. Every top stage from the floorplan on now lists the
partition's LEF and its three Liberty views (f86938f), so the top is
rebuilt from synthesis in this build. Top run 10's sign-off stands for its
own database, which the committed sources no longer rebuild.

2 Partition
===========

The partition's stages repeat the earlier rebuild (``runs/runs.csv``,
part_rev1) exactly through detailed routing, then differ because the ECO
rounds now repair hold to 15 ps (48e654d). The partition took 54 min from
synthesis to its hand-off views.

.. table:: Partition stages at SS (flow sessions, both corners loaded)

   ===============  ==========  ==========  ==========  =============  =============================
   stage            setup WNS   hold        cell area   time (UTC)     note
   ===============  ==========  ==========  ==========  =============  =============================
   global place     -191.0 ps   11.5 ps     3,156.4     21:27          as part_rev1
   detailed place   -2.9 ps     11.5 ps     3,157.7     21:27          as part_rev1
   tree             -11 ps      13 ps       3,326.4     21:28          as part_rev1
   detailed route   0 ps        11 ps       3,331.0     21:45          0 markers, as part_rev1
   ECO round 1      -7 ps       14 ps       3,355.3     22:01          306 hold buffers, 0 markers
   ECO round 2      0 ps        13 ps       3,357.5     22:16          23 hold buffers, 0 markers
   hold swaps       0 ps        14.7 ps     3,357.5     23:10          one register to RVT (4f68b00)
   ===============  ==========  ==========  ==========  =============  =============================

Each ECO round routes every signal net again (21,639 and 23,107 nets, the
lists in ``build/gj_part/reports/eco*_rerouted.txt``), and the second
round's reroute moved paths that its repair had left at 15 ps or more down
to 13.5 ps at FF, on the write data pin of an SRAM:

.. code-block:: text

   Startpoint: gen_way[3].u_way/slot_row[97]$_DFFE_PP_
   Endpoint: gen_way[3].u_way/u_sram/u_ram
   Corner: FF
     50.0  163.1   library hold time
           13.5   slack (MET)

A repair margin above the target does not help against that, so hold is
now mended after the last round by threshold-voltage swaps, which move no
cell and no wire (``flow/hold_vt.tcl``, ``make part-vt``, 4f68b00). The
stage swapped that register from LVT to RVT, and hold at FF rose from
13.5 ps to 14.7 ps with setup unchanged. Inside the stage the timer read a
setup slack of -885 ps after the swap until the SPEF was read again, so
the stage annotates the wires again after every swap. The partition's LEF,
its three Liberty views and its clock insertion came out byte for byte as
before the stage, so the top's stages that had already run were kept. The
stage and the views after it were run into the release folder from commit
4f68b00 while the top's route stage ran.

.. table:: Partition sign-off in the release build

   ==========================  ==============  ==============
   figure                      run 14          run 15
   ==========================  ==============  ==============
   commit                      48e654d         4f68b00
   database                    ECO round 2     hold swaps
   sign-off setup WNS          +20.9 ps        +20.9 ps
   sign-off hold WNS, FF       13.5 ps         14.7 ps
   cell area                   3,298.4 um2     3,298.4 um2
   power                       35.5 mW         35.5 mW
   verdict                     SIGNOFF PASS    SIGNOFF PASS
   ==========================  ==============  ==============

On run 15's database, ``signoff run signoff/gj_part.toml --record`` then
renewed the partition's rows of ``runs/signoff.csv`` (SIGNOFF PASS, 28
passed, the record check not applicable in that run), and
``signoff run signoff/gj_part.toml --release`` gives SIGNOFF PASS with the
release bars. Its last lines:

.. code-block:: text

   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   figures: ... cell_area_um2=3298.4 wire_length_um=1.7216e+05 power_mw=35.507
     period_ns=0.909 setup_slack_ns=0.020876 hold_slack_ns=0.014669 ...
   SIGNOFF PASS gj_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``signoff`` target ran the partition's sign-off as a second make
beside the top's build, and the two makes raced on the partition's
synthesis stamp (``rm: cannot remove 'build/gj_part/synth.sum.new'``), so
that run never started. Runs 14 and 15 are the same command
(``signoff run signoff/gj_part.toml -j 4``) started by hand, and the target
now calls the tool directly (bf21484).

3 Top
=====

The top started from synthesis at 22:19 UTC on the partition of run 14,
whose LEF, Liberty views and clock insertion are the ones that run 15's
database gives as well (section 2).

.. table:: Top stages at SS (flow sessions, both corners loaded)

   ===============  ==========  ==========  ==========  =============  ====================================
   stage            setup WNS   setup TNS   cell area   ended (UTC)    note
   ===============  ==========  ==========  ==========  =============  ====================================
   global place     -194.7 ps   -22,055 ps  9,373.8     22:31          top_rev1: -215.1 ps
   detailed place   -0.1 ps     -0.1 ps     9,526.5     22:32          top_rev1: -2.7 ps
   scan stitch      0.0 ps      0.0 ps      9,522.1     22:32          top_rev1: -28.1 ps
   tree             -27 ps      -182 ps     11,055.9    22:59          top_rev1: -22.2 ps, 11,094.3 um2
   global route     -28 ps      -345 ps     11,154.6    23:46          overflow 0 (top_rev1: 27)
   detailed route   -40.4 ps    -390 ps     11,154.6    00:12          0 markers after 8 iterations,
                                                                       23.0 min (top_rev1: 19, 59.8 min)
   slew round       -72.6 ps    -3,307 ps   11,168.8    00:47          152 tie cells, 77 buffers, every net
                                                                       routed again, clean after 7 iterations
   ===============  ==========  ==========  ==========  =============  ====================================

The hold figures of these sessions (5 ps at the tree, -173 and -161 ps
after routing) come from sessions with both corners loaded, where the
AXI4-Lite registers show false misses (``runs/closure.rst``, section 9),
and are not sign-off figures. The worst setup path after routing runs from
``u_spill/u_output/g_head[1].part_data[19]`` to the output
``m_spill_tdata[83]``.

4 Fix round on the rebuilt top
==============================

The fix round stopped twice on the rebuilt top, each time a few minutes
in and before any routing, on names that the tree builder derives from
clock nets:

.. code-block:: text

   [ERROR STA-0125] instance 'clkbuf_2_1__f_u_spill/g_pair[0].u_words/g_slot[0].g_gate[1].part_clk' not found.
   [ERROR STA-0326] object '_c8df738d80550000_p_odb__dbInst' is not an instance.

The first came from looking up a leaf buffer's input pin by name when
late port registers get larger tree buffers. Such a name holds brackets
and slashes that do not parse as a pattern, and top_rev1's tree had no
such name on that path. The round now resizes tree buffers and slew
drivers and finds cell centres by object (1fa8b9b). The second came from
the new centre lookup, which told a database instance from a timer object
by the wrong type name (fda44d3). Neither changes what the round does on a
database where the names parse.

The ``signoff`` target of 48e654d went on after the first stop, as it
should, and ran the physical checks and simulations on a top that did not
exist, which all failed. Its top sign-off step was still the make target
``top-signoff``, whose chain re-finished the partition from the second
ECO round, as 48e654d defines, and wrote its views again. The partition
views of that finish have the same content as run 15's, but its database
lacks the hold swap. At 1fa8b9b ``make`` finished the partition from the
hold swaps stage again, and at fda44d3 the release build went on as
``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone, at 01:13 UTC.
Its partition sign-off, with the release bars, gives SIGNOFF PASS (29
passed, setup +20.9 ps, hold 14.7 ps, the same figures as run 15). The
top resumed at the fix round, whose inputs were unchanged.

The fix round then ran clean. Its first route came clean after five
iterations and the full reroute after two more, and it ended at 02:07 UTC
(setup -61 ps at SS in the two-corner session, top_rev3: -38 ps).

5 Threshold-voltage round and last ECO
======================================

The threshold-voltage round made 138 swaps. The session with the
partition's views at SS in func mode reads setup +2.6 ps, but flat timing
in that round reads -4.5 ps on a path that every flat swap has already
reached:

.. code-block:: text

   Startpoint: u_spill/u_output/g_head[2].part_data[1]$_DFF_P_
   Endpoint: u_part3/u_outq/slot[0][78]$_DFFE_PP_
    88.2 1210.3 ^ g_part[3].u_part_cg/u_icg/GCLK (ICGx4_ASAP7_75t_R)
          -4.5   slack (VIOLATED)

Its data cells are SLVT already, and the capture clock runs through
partition 3's clock gate. The last ECO's six named cells exist on the
rebuilt top with the masters that the stage expects, and it made all six
swaps. One of them takes that clock gate to SLVT for ``scan_out[15]``
(11.1 ps before, 43.6 ps after at SS), which moves partition 3's clock
earlier and so works against the flat path above. The final database was
written at 02:16 UTC and the hand-off views at 02:24 UTC. The top's
sign-off run with the release bars, the simulations and the physical
checks then started side by side.

6 Own checks on the rebuilt top
===============================

The checks that had ended when this record was written, all on the
release build's databases at fda44d3:

.. table:: Own checks on the rebuilt top

   =======================  ============================================================  =========
   check                    figures                                                       result
   =======================  ============================================================  =========
   check-skew-part          40.3 ps at SS, 21.3 ps at FF                                  pass
   check-skew-top           facing registers 43.0 ps (SS) and 36.6 ps (FF), partition     pass
                            port registers 38.4 ps (SS) and 32.2 ps (FF), limit 45.5 ps
   flat timing, SS          setup -8.8 ps in func and capture, +1.3 ps in func_off;       FAIL
                            hold +9.6 ps
   flat timing, FF          setup +80.7 ps, hold +2.5 ps in every mode, hold inside a     pass
                            partition +14.7 ps
   sim-scan-part            four chains of 1,031 and 1,032 flops                          pass
   =======================  ============================================================  =========

The flat miss is an output path:

.. code-block:: text

   Startpoint: u_spill/u_output/g_head[2].part_data[1]$_DFF_P_
   Endpoint: m_spill_tdata[129] (output port clocked by clk)
            -8.8   slack (VIOLATED)

Output budgets count from the mean clock arrival at the registers. The
last ECO's swap of partition 3's clock gate to SLVT moves partition 3's
registers earlier, and with them the mean. A flat session at SS in func
mode on the same netlists and SPEF, with only that gate put back to RVT
in a copy of the top's netlist, reads the same output path at -4.5 ps.
The swap thus costs this output 4.3 ps, and the path misses without it
too. The threshold-voltage round, before the last ECO, read this path as
met and a path into partition 3 as its worst (-4.5 ps).

7 Top sign-off with the release bars
====================================

``signoff run signoff/gj_top.toml -j 8 --release`` on the rebuilt top
(top run 11) ended at 03:48 UTC and gives SIGNOFF PASS with 30 checks
passed. Its last lines:

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   figures: ... cell_area_um2=10916 wire_length_um=7.55e+05 power_mw=195.96 period_ns=0.909
     setup_slack_ns=0.002113 hold_slack_ns=0.002479 timed_endpoints=1.2027e+05 ...
   SIGNOFF PASS gj_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Sign-off reads setup over the partition's timing views, and flat timing
reads across both netlists, which is why the output path of section 6
passes here and fails there.

.. table:: Top run 10 and the rebuilt top

   ==============================  ==============  ==============================
   figure                          top run 10      top run 11 (release build)
   ==============================  ==============  ==============================
   commit of the database          02ae0f2         fda44d3
   sign-off setup WNS              +2.1 ps         +2.1 ps
   sign-off hold WNS               +2.9 ps         +2.5 ps
   static drop VDD, VSS, VDDGJ     1.62, 1.36,     1.28, 1.36, 1.44%
                                   1.44%
   power                           195.9 mW        196.0 mW
   verdict                         SIGNOFF PASS    SIGNOFF PASS, release bars
   ==============================  ==============  ==============================

The own checks of the ``signoff`` target on the same databases:

.. table:: Own checks of the release build

   ======================  ================================================  ======
   check                   figures                                           result
   ======================  ================================================  ======
   check-routed-part       utilization 54.1%, SLVT 22.2%                     pass
   check-routed-top        SLVT 21.8%                                        pass
   check-skew-part         40.3 ps at SS                                     pass
   check-skew-top          43.0 ps at SS                                     pass
   flat timing             setup -8.8 ps at SS in func and capture           FAIL
   check-drop-sum          at most 1.98% scaled by 1.25                      pass
   sim-scan-part           four chains                                       pass
   sim-scan-top            every chain, 1,787 s                              pass
   sim-capture-top         four-pulse capture, 1,918 s                       pass
   sim-reset4, -top        no control output unknown after reset             pass
   sim-isolation           VDDGJ off and a query after power-up, 162 s       pass
   ======================  ================================================  ======

The target ended at 03:48 UTC with status 1 for the flat timing failure.
From the empty folder at 21:25 UTC that is 6 h 23 min of wall time, which
includes the fix round's two stops and restarts (about 25 min) and the
partition's hold stage added at 4f68b00. Both levels give SIGNOFF PASS
with the release bars on databases that ``make`` built from the sources,
but flat timing fails, so the release is not made.

8 Output repeaters in the fix round (top run 12)
================================================

The output ``m_spill_tdata[129]`` of section 6 lost its time on one wire.
Its port buffer, like those of the whole spill output, stayed beside the
spill unit in the north strip, while its pin is on the south edge in the
channel between ``u_part2`` and ``u_part3``. A query of the final database
at fda44d3 found 121 outputs on the south edge whose driving cell lay 100
to 277 um from the pin, and the fix round had listed them over its own
300 ps slew target without acting on them:

.. code-block:: text

   m_spill_tdata[129] pin (303.168, 0.0) M5 : output811 BUFx3_ASAP7_75t_SL (303.102, 260.28)
     29.7  622.1 ^ output811/Y (BUFx3_ASAP7_75t_SL)
    268.3  890.4 ^ m_spill_tdata[129] (out)            slew 813 ps at the pin

The round gave a repeater only to an output short of 25 ps, which this one
was not when the round ran. Sign-off read it at +2.5 ps and flat timing at
-8.8 ps, since flat timing's mean clock arrival counts the partitions'
registers. The fix round now gives every output whose driving cell sits
more than 100 um from its pin a BUFx12f repeater halfway along the wire,
moved out of any macro, and makes a small driving buffer a BUFx12f of its
own threshold voltage (cb19d14). Slack no longer chooses, because the
slew at the pin is the chip's to take.

The release build resumed at the fix round at 04:23 UTC. The round added
121 output repeaters and resized 116 port buffers, with its other edits as
before (62 clock gates to SLVT, 247 clock delay stages, 8 leaf buffers, 10
drivers resized and one repeater for slew, 7 wire repeaters, 24 and then
16 hold cells), and both of its full routes came clean. It ended at 05:38
UTC. The threshold-voltage round made 116 swaps, and the last ECO its six.

.. table:: The spill outputs at SS, before and after the repeaters

   ==================================  ====================  ====================
   figure                              top run 11 (fda44d3)  after cb19d14
   ==================================  ====================  ====================
   wire from port buffer to pin,       268.3 ps              42.9 ps (48.2 ps in
   ``m_spill_tdata[129]``                                    the repeater)
   setup of ``m_spill_tdata[129]``,    +2.5 ps               +155.9 ps
   partition views
   worst spill output setup,           +2.5 ps               +25.6 ps
   partition views
   worst slew at a spill output pin    813 ps                218 ps
   flat timing, SS func                -8.8 ps               +11.6 ps
   ==================================  ====================  ====================

The figures after cb19d14 come from a session with the partition's views
at SS in func on the last ECO's database of section 9 (whose seven new
swaps touch no spill output), and flat timing from the ``signoff``
target's run on top run 12's database.

Top run 12 (``signoff run signoff/gj_top.toml -j 8 --release`` on that
database) then failed setup by less than a picosecond, on inputs from the
south edge, and flat timing failed setup at SS in func_off on the same
path:

.. code-block:: text

   FAIL  slack        69 of 72 items passed, 1500 s
           fail setup/func/SS: -0.000927 ns (at least 0), s_spill_tvalid to u_ingress/u_tuple_port/ready$_SDFF_PP0_/D; 1 of 30040 endpoints miss, by 0.000927 ns in all
           fail setup/func_off/SS: -0.000449 ns (at least 0), s_spill_tvalid to u_ingress/u_tuple_port/ready$_SDFF_PP0_/D; 1 of 28344 endpoints miss, by 0.000449 ns in all
           fail setup/capture/SS: -0.000927 ns (at least 0), s_spill_tvalid to u_ingress/u_tuple_port/ready$_SDFF_PP0_/D; 1 of 30036 endpoints miss, by 0.000927 ns in all

Every other check of top run 12 that had ended passed (lock, size, design,
bench, equiv, structure, coverage, gatesim, lvs, grid, mutants, placement,
crossings, power, macros, parasitics, electrical, corners, rtl), as did
check-skew-top (43.9 ps at SS against 45.5 ps) and flat timing at FF (hold
+3.0 ps), and so did sim-scan-top (1,878 s). The run and the target
were stopped once the slack check had failed, before drc, ir, clocks, sdc
and the other checks of the run and the capture, reset and isolation
simulations had ended. The next
setup paths were +1.8 to +6.0 ps, from ``m_spill_tready`` to
``u_spill/rows_taken[1]``, ``u_spill/u_output/stored[2]`` and
``u_spill/credits_used[1]`` and ``[2]``. Both inputs come from the south
edge, and every data cell on those paths is SLVT already; the
threshold-voltage round had read the worst at -1.2 ps and had no swap
left for it.

9 Last ECO for the south-edge inputs (top run 13)
=================================================

The last ECO gets seven more named swaps (ddb620e): the five registers
above take their SLVT twins, which set up sooner, and the clock pins of
``ready`` and ``rows_taken[1]`` each sit behind a chain of BUFx2 delay
stages whose first LVT stage takes its RVT twin, which brings the capture
edge 2 to 5 ps later. Each was tried first in a copy of top run 12's
final netlist with flat timing and in a session with the partition's views
(which read -0.9 ps on ``ready`` as sign-off did):

.. table:: Trials of the swaps on top run 12's database, worst setup and hold

   =====================================  ==============  ============  =============  =============
   swaps                                  views, SS func  flat SS func  flat SS        flat FF hold,
                                                                        func_off       every mode
   =====================================  ==============  ============  =============  =============
   none                                   -0.9 ps         +11.6 ps      -0.6 ps        +3.0 ps
   ``ready``'s two                        +1.8 ps         +14.0 ps      +2.2 ps        +3.0 ps
   and ``rows_taken[1]``'s two            +4.5 ps         +14.0 ps      +4.9 ps        +3.0 ps
   and the three other registers          +7.9 ps         +14.0 ps      +8.3 ps        +3.0 ps
   =====================================  ==============  ============  =============  =============

The worst hold at FF from and into the swapped registers in flat timing
is +15.5 ps. The stage, on the threshold-voltage round's database, reads
+7.6 ps for its worst setup endpoint. The release build resumed from the
last ECO at 06:30 UTC (``make signoff SIGNOFF_FLAGS=--release`` at
ddb620e); the top was built again from that stage by 06:45 UTC, and the
partition, unchanged, was signed off again beside it.

10 Release 1.0
==============

The ``signoff`` target at ddb620e, resumed at 06:30 UTC, ended at 08:18
UTC with status 0. Both levels give SIGNOFF PASS with the release bars,
and every own check passes on the same databases.

.. code-block:: text

   SIGNOFF PASS gj_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  slack        72 of 72 items passed, 1580 s
   PASS  ir           3 of 3 items passed, 5131 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=52928 die_area_um2=1.1616e+05 core_area_um2=1.1559e+05 cell_area_um2=10968
     wire_length_um=7.5552e+05 power_mw=196.29 period_ns=0.909 setup_slack_ns=0.008401
     hold_slack_ns=0.002954 timed_endpoints=1.2027e+05 exceptions=15 excepted_endpoints=33 ...
   SIGNOFF PASS gj_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   drop sum passed on every rail
   == signoff ended 2026-12-26 08:18:08 UTC, status 0

The partition's run is sign-off run 15's command on run 15's database
again, with the same figures (setup +20.9 ps, hold 14.7 ps at FF). The
top's run is top run 13.

.. table:: Top runs 11 to 13

   ==============================  ==============  ==============  ==============
   figure                          top run 11      top run 12      top run 13
   ==============================  ==============  ==============  ==============
   commit of the database          fda44d3         cb19d14         ddb620e
   sign-off setup WNS              +2.1 ps         -0.9 ps         +8.4 ps
   sign-off hold WNS               +2.5 ps         +3.0 ps         +3.0 ps
   flat setup, SS                  -8.8 ps         -0.6 ps         +8.3 ps
   flat hold, FF                   +2.5 ps         +3.0 ps         +3.0 ps
   cell area                       10,916 um2      not read        10,968 um2
   power, workload window          196.0 mW        not read        196.3 mW
   verdict                         SIGNOFF PASS    stopped at the  SIGNOFF PASS
                                                   slack check
   ==============================  ==============  ==============  ==============

.. table:: Own checks of the release build on top run 13's database

   ======================  ========================================================  ======
   check                   figures                                                   result
   ======================  ========================================================  ======
   check-routed-part       utilization 54.1%, SLVT 22.2%                             pass
   check-routed-top        SLVT 21.9%, every scan flop in one chain                  pass
   check-skew-part         40.3 ps at SS, 21.3 ps at FF                              pass
   check-skew-top          facing registers 43.9 ps (SS) and 37.2 ps (FF),           pass
                           partition port registers 38.3 ps (SS) and 32.1 ps (FF),
                           limit 45.5 ps
   flat timing             setup +8.3 ps at SS in func_off, +14.0 ps in func and     pass
                           capture, +118.4 ps at FF; hold +10.0 ps at SS, +3.0 ps
                           at FF, +14.7 ps inside a partition at FF
   check-drop-sum          VDDGJ 1.98%, VSS 1.92%, VDD 1.60% scaled by 1.25          pass
   sim-scan-part           four chains of 1,031 and 1,032 flops, 60 s                pass
   sim-scan-top            every chain, 1,960 s                                      pass
   sim-capture-top         four-pulse capture, 2,099 s                               pass
   sim-reset4, -top        no control output unknown after reset, 52 s at the top    pass
   sim-isolation           VDDGJ off and a query after power-up, 165 s               pass
   ======================  ========================================================  ======

The build began in an empty folder at 48e654d on 2026-12-25 at 21:25 UTC
and ended at ddb620e on 2026-12-26 at 08:18 UTC. It ran for 10 h 15 min
in all: 6 h 23 min to top run 11, 2 h 5 min from the fix round to top run
12, which was stopped, and 1 h 47 min from the last ECO to the end, with
the gaps between those three left out. Each resume started from the first
stage whose inputs' content had changed. ddb620e is the release commit and
is tagged v1.0; the commits after it change records only.

``signoff run signoff/gj_top.toml --record`` on top run 13's database, a
run of its own since the record and the release bars do not combine, then
gave SIGNOFF PASS (29 passed, the record check not applicable) with the
same figures, and renewed the top's rows of ``runs/signoff.csv``, which
had held top run 10's (setup +2.1 ps, hold +2.9 ps, 195.9 mW).

``make handoff`` on the release folder afterwards (at e7292b1) found every
view of both levels up to date and read each back with the tool that uses
it, with status 0:

.. code-block:: text

   readback  gj_part views read back
   readback  gj_part.gds          top cell gj_part, 92.448 x 181.440 um, 25 drawing layers (...)
   readback  gj_top.lef           macro gj_top 416.880 x 278.640 um, 1189 signal pins, supply pins VDD, VDDGJ, VSS
   readback  gj_top.SS.lib        cell gj_top, pins as the abstract, 1604 arc sets from inputs, arcs also from
                                  the forwarded clock axil_aclk, an arc to every output, 126 constant outputs without one
   readback  gj_top views read back
   readback  gj_top.gds           top cell gj_top, 416.880 x 278.640 um, 4 x gj_part, 31 drawing layers (...)


11 Mended resets and capture gates
==================================

Two faults were worked out on the RTL of release 1.0, and both change the
top's RTL (5d2dc80):

- A B or R response from before a reset could be offered at the master's
  first ``axil_aclk`` edge after it. ``bvalid_reg`` and ``rvalid_reg`` were
  cleared only at a ``lite_clk`` edge that saw ``lite_rst``, which moves
  where ``lite_clk`` falls after the two-stage synchronizer. After a
  4-cycle reset in one ``lite_clk`` phase the first such edge was the
  master's first edge, and from random contents at power-up the divider
  could stop before any ``lite_clk`` edge saw the reset. The handshake and
  response registers of ``gj_axil`` now have an asynchronous clear from two
  two-stage chains in ``gj_reset``, one for each pin, which assert with the
  pin and let go at the second ``clk`` edge with both pins high, while
  ``lite_rst`` still holds their next state at 0. The kit has no scan flop
  with a clear, so these 7 registers and the 4 chain flops leave the scan
  chains. In functional mode ``lite_clk`` now stops at the first cycle of
  ``rst``, and both tlast outputs are gated by their tvalid, so every
  control output is known at the end of a reset of the minimum length.
- Every queue clock gate had ``test_mode`` as its test enable and stood
  open in capture. The gates now take ``scan_en``.

The checks that missed the first fault were made to see it. The four-state
reset check now holds every control output known from the edge at which
the pins rise and both response valids low at every ``axil_aclk`` edge
after it; on the RTL of c670d37 it fails with 72 errors. The testbench
leaves a write and a read waiting over core, AXI4-Lite and combined resets
of 4 to 6 cycles in both ``lite_clk`` phases (``reset_min``), which fails on
c670d37 with ``s_axil_bvalid`` and ``s_axil_rvalid`` high at the first
``axil_aclk`` edge after 4-cycle resets, and over a reset from random
contents (``reset_phase``). The workload run's power window now carries
the stated load (``doc/plan.rst`` section 12): 2.000 tuples and 1.000
``m_spill`` beats a cycle over 1,536 cycles, which the run checks.

The partition's RTL did not change. Built again from an empty folder on
another machine of the same kind (17:54 to 18:48 UTC, started at
c670d37), its stages gave the figures of section 2 exactly. The scan stage
ran again at e0fbf15 for its changed script and wrote the same database,
so no later stage ran again. Partition run 16
(``signoff run signoff/gj_part.toml -j 4``) failed only its record check,
on the four figures that the new window moves, and partition run 17 with
``--record`` renewed the partition's rows of ``runs/signoff.csv`` with
SIGNOFF PASS (28 passed):

.. table:: Partition sign-off at the old and the new power window

   ==========================  ==============  ==============
   figure                      run 15          run 17
   ==========================  ==============  ==============
   power window                1107.9 to       2007.9 to
                               2613.1 ns       3405.7 ns
   power                       35.5 mW         36.8 mW
   static drop, VDD and VSS    0.15%, 0.17%    0.19%, 0.21%
   setup WNS, hold at FF       +20.9 ps,       +20.9 ps,
                               14.7 ps         14.7 ps
   ==========================  ==============  ==============

The top was built from synthesis at e0fbf15 on the rebuilt partition's
views, from 18:57 UTC:

.. table:: Top stages at SS with the mended RTL (flow sessions, both corners loaded)

   ===============  ==========  ==========  ==========  =============  ===============================
   stage            setup WNS   setup TNS   cell area   ended (UTC)    release build (section 3)
   ===============  ==========  ==========  ==========  =============  ===============================
   global place     -202.9 ps   -20,806 ps  9,384.3     19:11          -194.7 ps
   detailed place   -5.7 ps     -8.8 ps     9,530.2     19:12          -0.1 ps
   scan stitch      -77.8 ps    -6,091 ps   9,525.6     19:12          0.0 ps
   tree             -61 ps      -765 ps     11,040.2    19:49          -27 ps
   global route     -48 ps      -721 ps     11,138.2    20:24          -28 ps, overflow 0
   detailed route   -65 ps      -952 ps     11,138.2    20:53          -40.4 ps, 0 markers
   slew round       -53 ps      -431 ps     11,151.2    21:23          -72.6 ps
   fix round        -50 ps      -588 ps     11,237.7    22:27          -61.0 ps
   ===============  ==========  ==========  ==========  =============  ===============================

Every routed stage ended with 0 markers and global routing with no
overflow. After the scan stitch the worst path ran from a queue head of
``g_out[1]`` whose output also drives a long scan hop, which the tree
stage's repair mends. From the tree stage on, the worst setup paths are
the ones that release 1.0 had: ``m_spill_tready`` from the south edge to
the head clock gates of the spill output queue, whose clock arrives about
135 ps before the mean, and the spill outputs' long wires, which the fix
round gives repeaters. The fix round swapped 16 clock gates to SLVT and
added 6 wire repeaters and 34 hold cells.

The threshold-voltage round (229 swaps for setup at SS, 162 for hold in
shift at FF) ended at 22:35 UTC. Flat timing on its netlist with the fix
round's parasitics then failed by small margins:

.. code-block:: text

   FAIL  SS func_off: setup WNS -1.0 ps   m_spill_tready to u_spill/u_output/g_head[1].u_head_gate
   FAIL  FF func: hold WNS -0.8 ps        u_part1/u_outq/head[66] to g_out[1].u_queue/g_slot[0].g_gate[2].part_data[2]
   FAIL  FF shift: hold WNS -4.8 ps       s_axil_araddr[6] to u_ctrl/u_axil/ar_addr[6]
   FAIL  FF capture: hold WNS -0.8 ps     as FF func

and the round's session with the partition's views read -9.3 ps on
``scan_out[15]`` from partition 3, the miss that release 1.0's last ECO had
mended for top run 9. The last ECO of this build (``flow/gj_top/last_eco.tcl``,
c3f70e0) makes eight named swaps, each tried first in a copy of the
round's netlist with flat timing:

.. table:: Flat timing on the threshold-voltage round's netlist

   ====================================  ==========  ============  ============
   swaps                                 setup, SS   hold, SS      hold, FF
   ====================================  ==========  ============  ============
   none                                  -1.0 ps     +9.2 ps       -4.8 ps
   seven (without the g_out[1] gate)     +1.1 ps     +1.5 ps       +0.2 ps
   all eight                             +1.1 ps     +1.5 ps       +1.7 ps
   ====================================  ==========  ============  ============

The leaf buffer that delays the spill head gate's clock also clocks two
slot gates of that queue, which cost hold at SS 7.7 ps. The stage read
``scan_out[15]`` at +33.1 ps after the swaps, and its worst setup endpoint
with the partition's views at +1.2 ps. These margins are thin.

Finishing, the GDS and the hand-off views were written again from the last
ECO's database by 23:01 UTC. ``signoff run signoff/gj_top.toml -j 8
--record`` (top run 14) and the own checks then ran on them:

.. table:: Own checks on the mended top's final databases (c3f70e0)

   ======================  ========================================================  ======
   check                   figures                                                   result
   ======================  ========================================================  ======
   check-routed-part       utilization 54.1%, SLVT 22.2%, chains 1,031 and 1,032     pass
   check-routed-top        SLVT 22.3%, four chains of 3,567 flops, channels          pass
                           11.664 um
   check-skew-part         40.3 ps at SS, 21.3 ps at FF                              pass
   check-skew-top          facing registers 56.4 ps at SS (11 over 45.5 ps, at       FAIL
                           ``g_out[2].u_queue/g_slot[0].g_gate[0]``), 39.8 ps at
                           FF; partition port registers 30.3 ps (SS)
   flat timing             setup +1.1 ps at SS (func_off), +1.2 ps in func and       pass
                           capture; hold +1.5 ps at SS, +1.7 ps at FF
   sim-scan-part           four chains of 1,031 and 1,032 flops, 65 s                pass
   sim-scan-top            every chain, 2,107 s                                      pass
   sim-capture-top         four-pulse capture with the queue gates following their   pass
                           enables, 2,142 s
   sim-reset4, -top        every control output known from the end of the reset,     pass
                           response valids low, 1 s and 55 s
   sim-isolation           VDDGJ off and a query after power-up, 180 s               pass
   ======================  ========================================================  ======

The facing registers that fail ``check-skew-top`` sit behind a leaf buffer
that the fix round added to their gate's subtree (36.9 ps). Release 1.0
read 43.9 ps there. ``sim-capture-top`` had first failed with its old rule,
which expected every flop to take every pulse (9,841 flops behind closed
gates at pulse 1); the rule now follows each flop's gate.

Top run 14 ended at 00:42 UTC with SIGNOFF PASS, and renewed the top's
rows of ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        96 of 96 items passed, 1649 s
   PASS  power        3 of 3 items passed, 1734 s
   PASS  clocks       29 of 29 items passed, 5550 s
   ir drop/VDD 1.9136 % (at most 2), 13.4 mV at clkbuf_5_30_0_clk (267.084, 221.13)
   figures: ... cell_area_um2=10957 power_mw=207.77 setup_slack_ns=0.001113 hold_slack_ns=0.001474 ...
   SIGNOFF PASS gj_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. table:: Release 1.0 and the mended top

   ==============================  ==============  ==============
   figure                          top run 13      top run 14
   ==============================  ==============  ==============
   commit of the database          ddb620e         c3f70e0
   sign-off setup WNS              +8.4 ps         +1.1 ps
   sign-off hold WNS               +3.0 ps         +1.5 ps
   power window                    old             full rate
   power                           196.3 mW        207.8 mW
   static drop VDD, VSS, VDDGJ     1.28, 1.36,     1.91, 1.60,
                                   1.44%           1.49%
   drop of both levels x 1.25      at most 1.98%   at most 2.39%
   check-skew-top, SS              43.9 ps         56.4 ps (FAIL)
   ==============================  ==============  ==============

Both levels are signed off from the present sources, and every own check
passes but ``check-skew-top``. The build is therefore not a release. The
fix for the late facing registers (their gate and subtree buffers to SLVT,
or the fix round's leaf buffer left out of partition-facing subtrees) and
a run with the release bars remain.


12 The last ECO again and release 1.1
=====================================

``check-skew-top`` had failed on the build of section 11 at SS: 11
registers of ``g_out[2].u_queue/g_slot[0].g_gate[0]``, which take partition
2's data, arrived 56.4 ps after the mean against 45.5 ps. The slow-corner
clock path to them, from top run 14's database and parasitics:

.. code-block:: text

   39.1  442.5 ^ g_out[2].u_queue/g_slot[0].g_gate[0].u_gate/u_icg/GCLK (ICGx1_ASAP7_75t_R)
   29.9  472.4 ^ clkbuf_0_g_out[2].u_queue/g_slot[0].g_gate[0].part_clk/Y (BUFx12f_ASAP7_75t_L)
   25.5  497.9 ^ clkbuf_2_1__f_g_out[2].u_queue/g_slot[0].g_gate[0].part_clk/Y (BUFx12f_ASAP7_75t_L)
   36.9  534.8 ^ clknet_2_1__leaf_g_out_2__u_queue_g_slot_0__g_gate_0__part_clk_leaf_fix21517/Y (BUFx12f_ASAP7_75t_L)
    1.4  536.2 ^ g_out[2].u_queue/g_slot[0].g_gate[0].part_data[17]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The last buffer is one that the fix round adds for sinks whose clock slew
is over 55 ps at SS. The fix round judges the port window before it adds
those buffers, and not after. The other 21 registers of the gate, on two
other leaves, read 33.2 ps.

Swaps were tried on copies first: on the database with the port-window
script (the masters swapped in the session) and on the hand-off netlist
with flat timing. The gate, the tree buffer ``clkbuf_2_1__f`` and the leaf
buffer to SLVT (set A) brought the 11 registers to 33.0 ps at SS and
31.6 ps at FF, and left flat timing where it was. Hold at FF from partition
2 into ten of the gate's registers, +1.9 to +7.8 ps before, is then over
8 ps; two scan paths out of them come to +5.7 and +7.1 ps. The six SDFHx1
flops of the spill output at the end of the worst setup paths
(``write_pointer[1:0]``, ``stored[2:1]``, ``ready`` and
``g_pair[0].held_row[49]``) to SLVT as well (set B) raised flat setup at
SS:

.. table:: Trials of the added swaps (copies of the final databases of section 11)

   ================  =============  ==============  ==============  =============
   swaps             skew-top, SS   setup, SS       hold, SS        hold, FF
   ================  =============  ==============  ==============  =============
   none              56.4 ps        +1.1 ps         +1.5 ps         +1.7 ps
   set A (3)         33.0 ps        +1.1 ps         +1.5 ps         +1.7 ps
   set B (9)         32.9 ps        +2.7 ps         +1.5 ps         +1.7 ps
   ================  =============  ==============  ==============  =============

The flat timing sessions of these trials also listed every endpoint under
8 ps of slack, the flow's hold margin. With set B, 366 endpoints at FF in
func have less than 8 ps of hold, 237 of them between 6.5 and 8 ps; 306
end at a scan input (SI) and 60 at a D input, 13 of those from a partition.

``flow/gj_top/last_eco.tcl`` at 9c93f91 makes the eight swaps of section 11
and the nine of set B. ``make top-handoff`` ran the last ECO, finishing, the
GDS and the hand-off views from the threshold-voltage round's database
(01:39 to 01:50 UTC on 2026-12-27). ``scan_out[15]`` read +33.1 ps after
the swaps, as before.

Partition run 18 (``signoff run signoff/gj_part.toml -j 4 --release``, on
the database of section 11) and top run 15 (``signoff run
signoff/gj_top.toml -j 8 --release``) then ran:

.. code-block:: text

   SIGNOFF PASS gj_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... power_mw=36.804 period_ns=0.909 setup_slack_ns=0.020876 hold_slack_ns=0.014669 ...
   drop/VDD 0.18757 % (at most 0.3), drop/VSS 0.21271 % (at most 0.3)

   PASS  slack        96 of 96 items passed, 1737 s
         setup/func/SS 0.002391 ns, m_spill_tready to u_spill/u_output/g_head[2].u_head_gate/u_icg/ENA
         hold/func/SS 0.001474 ns, u_spill/u_output/g_head[0].part_data[29] to
                                   u_spill/u_output/g_slot[0].g_gate[0].part_data[20]/SI
   PASS  clocks       29 of 29 items passed, 5546 s
         port_skew/func/SS/clk 0.039016 ns (at most 0.04545), 0 of 1379 port registers over
   PASS  ir           3 of 3 items passed, 5776 s
         drop/VDDGJ 1.4889 %, drop/VDD 1.9136 %, drop/VSS 1.5963 % (at most 2)
   PASS  record       19 of 19 items passed, 0 s
   figures: ... cell_area_um2=10957 power_mw=207.77 setup_slack_ns=0.002391 hold_slack_ns=0.001474 ...
   SIGNOFF PASS gj_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's run took 1 h 45 min at eight threads. Its figures lie within the
record's bounds of top run 14's rows in ``runs/signoff.csv``, which were
kept.

The capture simulation now also holds the test enable of every clock gate
of the top's flops low in capture, and a bad input with all 422 of them
tied high (``sim-capture-top-gates-bad``, ``runs/own_sim_checks.rst``)
fails at every pulse. A new RTL check, ``sim-reset-slow-sync``, leaves a
write and a read response waiting over each reset of the minimum length
in both ``lite_clk`` phases with the core, the AXI4-Lite or both reset
synchronizers forced one ``clk`` edge late, and its bad input without the
clear chains fails. In its cases ``lite_rst`` was cleared 0 to 2 edges
later than with the synchronizers as built. The own checks on the same
databases:

.. table:: Own checks on release 1.1's databases

   ======================  ========================================================  ======
   check                   figures                                                   result
   ======================  ========================================================  ======
   check-routed-part       utilization 54.1%, SLVT 22.2%, chains 1,031 and 1,032     pass
   check-routed-top        SLVT 22.3%, four chains of 3,567 flops                    pass
   check-skew-part         40.3 ps at SS, 21.3 ps at FF                              pass
   check-skew-top          facing registers 32.9 ps (SS) and 31.6 ps (FF);           pass
                           partition port registers 30.3 ps; ``axil_aclk`` 27.3 ps
                           from the AXI4-Lite registers' mean (SS)
   check-drop-sum          VDD 2.39%, VSS 2.26%, VDDGJ 2.10% scaled by 1.25          pass
   flat timing             setup +2.7 ps at SS (func_off), +3.9 ps in func and       pass
                           capture; hold +1.5 ps at SS, +1.7 ps at FF
   sim-scan-part           four chains of 1,031 and 1,032 flops, 62 s                pass
   sim-scan-top            every chain, 2,228 s                                      pass
   sim-capture-top         four-pulse capture, gates following their enables with    pass
                           their test enables low (9,841 of 12,530 gated flops
                           behind a closed gate at pulse 1), 2,316 s
   sim-reset4, -top        every control output known from the end of the reset,     pass
                           response valids low, 1 s and 53 s
   sim-reset-slow-sync     responses waiting over minimum resets with a reset        pass
                           synchronizer one ``clk`` edge late, 24 cases, 2 s (RTL,
                           at 4019b3d)
   sim-isolation           VDDGJ off and a query after power-up, 173 s               pass
   ======================  ========================================================  ======

``make model``, ``make bench`` and ``make part-unit`` passed at 9c93f91
(models ``lookup`` 4,211,449 states and ``power`` 1,076; the 12 runs of the
bench with the RTL assertions; 9 unit runs and 4 bad inputs).

A comment of ``last_eco.tcl`` was corrected (33.0 to 32.9 ps) after the
stage had run, which changed the stage's input content. ``make handoff``
(03:36 to 03:39 UTC, after top run 15) therefore ran the last ECO again at
9c93f91. It wrote a ``last.odb`` equal to the first one (MD5
4b1198a7bfc035fddcc239816c1c457f), so finishing and the hand-off views
were kept, and every view of both levels read back with status 0:

.. code-block:: text

   readback  gj_part views read back
   readback  gj_part.gds          top cell gj_part, 92.448 x 181.440 um, 25 drawing layers (...)
   readback  gj_top.v             linked, 66895 instances, ports as the abstract, 4 x gj_part
   readback  gj_top.SS.lib        cell gj_top, pins as the abstract, 1604 arc sets from inputs, arcs also from
                                  the forwarded clock axil_aclk, an arc to every output, 126 constant outputs without one
   readback  gj_top views read back
   readback  gj_top.gds           top cell gj_top, 416.880 x 278.640 um, 4 x gj_part, 31 drawing layers (...)

The build is release 1.1, tagged v1.1. Its margins are thin: +2.4 ps of
setup and +1.5 ps of hold in sign-off, both after the specification's
clock uncertainty of 27 ps for setup and 8 ps for hold.
