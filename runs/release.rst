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

   =======================  ==========================================================  =========
   check                    figures                                                     result
   =======================  ==========================================================  =========
   check-skew-part          40.3 ps at SS, 21.3 ps at FF                                pass
   check-skew-top           facing registers 43.0 ps (SS) and 36.6 ps (FF), partition   pass
                            port registers 38.4 ps (SS) and 32.2 ps (FF), limit 45.5 ps
   flat timing, SS          setup -8.8 ps in func and capture, +1.3 ps in func_off;     FAIL
                            hold +9.6 ps
   flat timing, FF          setup +80.7 ps, hold +2.5 ps in every mode, hold inside a   pass
                            partition +14.7 ps
   sim-scan-part            four chains of 1,031 and 1,032 flops                        pass
   =======================  ==========================================================  =========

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
