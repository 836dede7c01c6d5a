.. ==========================================================================
   top_rebuild.rst -- the rebuilt top from its route to its first finish
   ==========================================================================

The rebuilt top from its route to its first finish
===================================================

The top was rebuilt from its floorplan on partition run 13's views, and
its tree stage ran at 0b8fc4f (``runs/closure.rst``, section 9). This
record follows it from the route stage to the first finished database and
the checks made on it. Every stage ran by ``make NUM_CORES=8 TOP_CORES=8``
in ``build/``. The run table is ``runs/runs.csv``, rows top_rev1.

1 Stages
========

.. table:: Stages at SS with the flow constraints (two-corner sessions)

   ==========================  ==========  ==========  ================================
   stage (commit of its        setup WNS   setup TNS   notes
   script)
   ==========================  ==========  ==========  ================================
   global route (0b8fc4f)      -40 ps      -429 ps     overflow 27 left by the bound
   detailed route (0b8fc4f)    -67 ps      -414 ps     clean after 19 iterations, 60 min
   slew round (0b8fc4f)        -111 ps     -1,820 ps   every net routed again, clean
                                                       after 7 iterations
   fix round (0a70de9)         -70 ps      -912 ps     clean after 7 iterations
   threshold-voltage round     -59.6 ps    --          16 endpoints; single-corner
   (a082aa7)                                           session, func mode
   ==========================  ==========  ==========  ================================

The hold figures of these sessions (-150 to -173 ps) are the false
AXI4-Lite misses of sessions with both corners loaded (``runs/closure.rst``,
section 9), and are left out of the table.

The first fix round, at 0a70de9's parent, put leaf buffers for the clock
pins of ``u_part0`` and ``u_part2`` at the partitions' centres. They were
legalised beside the partitions, and their nets crossed them on M6 and M7:
the router held 114 markers after ten iterations, against the partitions'
blockage and the supply vias, and the round was stopped. A partition's
clock pin now gets no leaf buffer (0a70de9); their slews were 55.9 and
55.2 ps at SS, against a limit of 60 ps at TT.

The threshold-voltage round swapped 150 cells, among them the thirteen
clock gates of ``runs/closure.rst``, section 10. Its hold steps in their
own single-corner sessions ended at -38.7 ps at FF in shift mode (55
endpoints), -16.9 ps in func and -13.3 ps in capture, and its report at SS
read -14.0 ps of hold on a scan path from a spill output head register
(section 10 of ``runs/closure.rst`` gives the cause).

2 Own checks on the finished database
=====================================

The database was finished from the threshold-voltage round (final stage,
GDS and hand-off views made at 4ff7105).

``make flat-timing`` (both netlists, each with its SPEF, one session per
corner and mode, 585 s):

.. table:: Flat timing

   ======  =========  =========  =========  =========  ===========  ==========
   corner  mode       setup WNS  setup TNS  hold WNS   part setup   part hold
   ======  =========  =========  =========  =========  ===========  ==========
   SS      func       -48.5 ps   -268.2 ps  -14.0 ps   40.3 ps      35.1 ps
   SS      func_off   -58.0 ps   -395.9 ps  -14.0 ps   off          off
   SS      shift      661.9 ps   0          -14.0 ps   5,519.3 ps   35.1 ps
   SS      capture    -48.5 ps   -268.2 ps  -14.0 ps   40.3 ps      35.1 ps
   FF      func       94.4 ps    0          -16.9 ps   261.9 ps     13.5 ps
   FF      func_off   89.2 ps    0          -16.9 ps   off          off
   FF      shift      760.8 ps   0          -16.9 ps   5,716.2 ps   13.5 ps
   FF      capture    94.4 ps    0          -16.9 ps   261.9 ps     13.5 ps
   ======  =========  =========  =========  =========  ===========  ==========

``make check-skew-top``:

.. table:: Port registers against the mean clock arrival

   ============================  ==========================  ==========================
   group (limit)                 SS                          FF
   ============================  ==========================  ==========================
   registers facing partitions   FAIL: 79.2 ps at            45.2 ps at
   (45.5 ps)                     ``u_power/powered_reg``,    ``u_power/powered_reg``
                                 53 of 1,527 over
   partition port registers      30.7 ps (``u_part3``)       24.8 ps
   (45.5 ps)
   AXI4-Lite registers (90.9)    7.8 ps                      6.6 ps
   ``axil_aclk`` (90.9)          14.5 ps                     8.8 ps
   ============================  ==========================  ==========================

The partitions' port registers are now within 30.7 ps of the top's mean,
against 135.8 ps late in the first pass. The registers facing the
partitions are not. ``u_power/powered_reg`` sits on a free leaf of the tree
(380.7 ps late arrival at SS against a mean of 434.9 ps), like the other
registers outside clock gates, which arrive about 76 ps before the gated
ones (``runs/closure.rst``, section 9). The fix round's clock window did
not act on it: a probe in the round's own kind of session, on the slew
round's database, found the register in neither the structural fan-in of
the partitions' ``in_`` and ``ctl_`` pins nor the fan-out of their ``out_``
and ``sts_`` pins, while this check counts it among the registers facing
the partitions. Why the two sessions' traces differ is not yet found.

``make sim-scan-top sim-capture-top sim-reset4-top sim-isolation`` on the
hand-off netlists of both levels: every one passes. The 20 chains shift
with their netlist lengths and no unknown bit (1,857 s); the capture gives
four pulses with lite_clk rising twice and 0 wrong bits at each pulse,
1,029 flops unknown after it from SRAM read data (the check's one allowed
source of unknowns), and unloading finds 0 bits that differ from the
captured state (1,980 s); the reset from an unknown start
(75 s) and the isolation run with VDDGJ off and a query after power-up
(149 s) pass.

3 Sign-off (top run 8)
======================

``signoff run signoff/gj_top.toml -j 7 --record`` on this database (12:32
to 14:01, 89 min) gave SIGNOFF FAIL: 25 checks passed, placement, ir and
slack failed, electrical open. The lines that matter::

   FAIL  placement    3 of 4 items passed, 476 s
           fail taps: 105.46 um (at most 30), from output924 at (305.046, 183.06) to a tap; 2 cells are too far
   OPEN  electrical   13 of 25 items passed, 1393 s
           fail slew/func/SS: 2 pins over; worst u_spill/_7638_/B 0.425 ns (at most 0.32), place10664/A 0.3201 ns (at most 0.32)
   FAIL  slack        57 of 73 items passed, 1399 s
           fail pending/output_setup/*: nothing fails under the pending row gj_top:slack:output_setup/*: remove the row
           fail setup/func/SS: -0.059612 ns (at least 0), s_spill_tvalid to u_ingress/u_tuple_port/ready$_SDFF_PP0_/D; 16 of 30040 endpoints miss
           fail hold/func/SS: -0.014008 ns (at least 0), u_spill/u_output/g_head[2].part_data[8]$_DFF_P_/QN to u_spill/u_output/g_slot[2].g_gate[2].part_data[13]$_DFF_P_/SI; 1 of 30037 endpoints miss
           fail hold/func/FF: -0.016869 ns (at least 0), (same path); 3 of 30037 endpoints miss
   FAIL  ir           3 of 4 items passed, 3483 s
           fail pending/drop/*: nothing fails under the pending row gj_top:ir:drop/*: remove the row
   PASS  drc, routing, lvs, equiv, rtl, gatesim (24 of 24), bench, coverage, mutants, clocks, sdc, constrained, exceptions

.. table:: Top run 8 against the first pass (run 6)

   ======================  =================================  ======================================
   item                    run 6 (first pass, f6a1b52)        run 8 (rebuilt, first fix round)
   ======================  =================================  ======================================
   setup at SS             -128.0 ps, 17 endpoints,           -59.6 ps, 16 endpoints,
                           partition outputs                  ``s_spill_tvalid`` channel wire
   output setup            -32.8 ps (``scan_out[15]``)        met
   hold                    -3.4 ps, FF, shift                 -14.0 ps SS, -16.9 ps FF, one scan
                                                              path and its neighbours
   slew                    328.6 ps, 1 pin                    425.0 ps, 2 pins (``u_spill/_7638_/B``)
   static drop             VDD 2.51%, VSS 2.53%,              VDD 1.62%, VSS 1.36%, VDDGJ 1.44%
                           VDDGJ 2.16%
   drop of both levels     3.42% (VSS)                        2.03% (VDD), ``make check-drop-sum``
   x 1.25                                                     passes
   placement               pass                               2 cells over 30 um from a tap
   power                   197.5 mW                           195.6 mW
   ======================  =================================  ======================================

The static drop, the output setup and the partitions' clock arrival, three
classes of the first pass, are closed on this database. ``signoff/pending``
now holds the four open items with these figures; the drop and output
setup rows are removed, as the run asked.

4 Second fix round
==================

``make NUM_CORES=8 TOP_CORES=8 top-vt`` at 48533e9 ran the fix round again
from the slew round's database, with the clock gate swap ahead of the clock
window, repeaters on long wires and the margin rows, and then the
threshold-voltage round:

.. table:: Second fix and threshold-voltage rounds (flow sessions at SS)

   ==========================  =========  =========  ====================================
   step                        setup WNS  setup TNS  notes
   ==========================  =========  =========  ====================================
   fix round, after its edits  -24 ps     -150 ps    13 clock gates to SLVT, 7 wire
                                                     repeaters, 73 clock delay stages
   fix round, routed           -29 ps     -219 ps    clean after 9 iterations
   threshold-voltage round     -2.2 ps    --         4 endpoints; flat SS func -0.3 ps
   ==========================  =========  =========  ====================================

Its report at SS still read -13.9 ps of hold on the scan path of section 3,
because the fix round repaired hold at FF only. The round now repairs hold
at SS as well (dbdc81b). That change reruns the fix round, so the database
of this section was not finished or signed off.

5 Third fix round
=================

The fix round of dbdc81b still left the head-register scan path at
-16.9 ps (FF) once routed. Its hold repair had not seen the path, because
the slot leaf's new clock buffer had no extracted wire in that session and
read its clock about 67 ps early. The register was SDFHx2 SLVT from the
tree stage on, so no later swap was the cause. Three more causes were found
by reading run 8's reports and the fix round's log:

* The slew step resized only small buffers. ``place10664/A`` hung 184 um
  from a BUFx12f, ``place11295/A`` 148 um from its driver (100.7 ps of
  wire on the worst setup path), and ``u_spill/_7638_/B`` sat behind an
  AND2x2 whose 53 um net was routed to 39.9 fF.
* The clock window took the partition pins by name, so ``in_ready`` (an
  output) and ``out_ready`` (an input) were missed, and with them
  ``u_power/powered_reg``, which ``check-skew-top`` put 79.2 ps early.
* After the threshold-voltage round, every data cell on the two worst setup
  paths was SLVT already. One ended at a register whose clock comes
  through three BUFx2 delay stages of its own, and the other started at
  one.

The fix round now puts a repeater halfway to such slew loads (c84a264),
takes the partition pins by direction (c84a264), and repairs hold a second
time on the first route's extracted wires before routing once more
(b731a6b). A hold pass on wires estimated from the global route's guides
was tried first. Its clock arrivals came out 100 to 250 ps early at SS and
it made 279 false repairs, so that run was stopped before detailed routing.
The threshold-voltage round swaps a short path's own clock delay stages,
RVT at the capturing register and SLVT at the launching one, while hold
and the neighbouring paths keep their margins (d2f7126, 583fb8c).

``make NUM_CORES=8 TOP_CORES=8 top-handoff`` at 583fb8c ran the fix round
(15:35 to 17:01, 86 min) and the later stages:

.. table:: Third fix and threshold-voltage rounds (flow sessions at SS)

   ============================  =========  =========  ======================================
   step                          setup WNS  setup TNS  notes
   ============================  =========  =========  ======================================
   fix round, after its edits    -24 ps     -128 ps    271 clock delay stages, 6 leaf buffers,
                                                       6 slew and 7 wire repeaters, 15
                                                       drivers resized, 35 hold cells
   fix round, first route        -36 ps     -242 ps    clean after 9 iterations
   fix round, second route       -38 ps     -208 ps    7 hold cells on extracted wires, one
                                                       on the scan path; clean after 12
                                                       iterations
   threshold-voltage round       -1.5 ps    --         ``scan_out[15]`` only; 138 swaps, 4 of
                                                       them clock delay stages
   flat, SS func                 +3.0 ps    0          hold +7.6 ps
   ============================  =========  =========  ======================================

Own checks on the finished database:

.. table:: Own checks on the third fix round's database

   ===================  =====================================  =====================================
   check                top run 8                              third fix round
   ===================  =====================================  =====================================
   check-skew-top       fail at SS, 53 over, worst             pass, worst 23.6 ps (SS), 15.7 ps
                        ``powered_reg`` 79.2 ps early          (FF); partition port registers
                                                               30.6 ps
   flat timing, setup   -58.0 ps (SS func_off)                 +2.4 ps (SS func_off), +3.0 ps
                                                               (SS func)
   flat timing, hold    -14.0 ps (SS), -16.9 ps (FF)           +7.6 ps (SS), +2.9 ps (FF func),
                                                               -7.6 ps (FF shift, TNS -22.2 ps)
   check-routed-top     pass                                   pass
   ===================  =====================================  =====================================

The flat check's one failure is new. In shift mode at FF the AXI4-Lite
inputs (``s_axil_wstrb[3]`` to ``u_ctrl/u_axil/w_strobe[3]``, five
endpoints) miss hold at their D pins by up to 7.6 ps. The check's shift
constraints give every port its budget from the mean register arrival,
while the specification times ``s_axil_*`` in the func, func_off and
capture modes only. With ``scan_en`` high these D pins are not captured.
The threshold-voltage round's FF shift session takes an earlier port
reference, because OpenSTA passes no rising edge through a clock gate whose
SE is held at 1, and did not see these paths. The miss stays listed.

6 Top run 9 and the last ECO
============================

``signoff run signoff/gj_top.toml -j 12 --record`` on the third fix
round's database (583fb8c) was stopped at 63 min, after its slack group
had given its verdict and before its ir group ended, so that the last
misses could be mended. ``signoff/pending`` was empty for it. Every group
that ended passed except slack::

   PASS  placement    4 of 4 items passed, 93 s
   PASS  electrical   25 of 25 items passed, 1195 s
   FAIL  slack        69 of 72 items passed, 1198 s
           fail output_setup/func/SS: -0.001502 ns (at least 0), u_part3/scan_out[3] to scan_out[15]; 1 of 458 endpoints miss
           fail hold/shift/FF: -0.003256 ns (at least 0), s_axil_wstrb[3] to u_ctrl/u_axil/w_strobe[3]$_DFFE_PP_/D; 2 of 30028 endpoints miss
           fail output_setup/capture/SS: -0.001502 ns (at least 0), (same path)
   PASS  lock, size, design, equiv, bench, structure, coverage, crossings, gatesim (24 of 24),
         mutants, grid, lvs, macros, power, parasitics, corners, rtl, drc

Setup passed in every mode and corner, and hold in func and capture. The
slew pins, the cells far from a tap and the head-register scan path of
top run 8 are closed. The run's hold reports read +7.6 ps at SS, +2.9 ps at
FF and +5.2 ps at TT in func. The ir, clocks, sdc, constrained and
exceptions groups did not end and were not judged on this database.

.. table:: Top run 9 against top run 8

   ===================  =====================================  =====================================
   item                 top run 8                              top run 9
   ===================  =====================================  =====================================
   setup at SS          -59.6 ps, 16 endpoints                 met in every mode and corner
   output setup         met                                    -1.5 ps, ``scan_out[15]``
   hold                 -14.0 ps SS, -16.9 ps FF (func)        met in func and capture; -3.3 ps FF
                                                               shift, 2 endpoints
   slew                 425.0 ps, 2 pins                       met
   placement            2 cells far from a tap                 met
   ===================  =====================================  =====================================

Both misses sit on paths whose data cells cannot take a faster or slower
twin, so each is mended at its clock by the last ECO stage
(``flow/gj_top/last_eco.tcl``, 02ae0f2), six named swaps on the
threshold-voltage round's database that move no cell and no wire.
Partition 3's clock gate takes its SLVT twin, which brings the partition's
port registers earlier; they were the latest, at 30.6 ps after the mean.
The output path then reads +29.9 ps in the stage's SS session. The lite
clock's mux in the divider, its root buffer, one branch and two leaves
take their SLVT twins, which bring the AXI4-Lite registers' clock earlier
in every mode. ``make flat-timing`` on a hand-off netlist with the same
six swaps passed in every mode and corner (FF shift hold +2.9 ps, SS func
setup +3.1 ps); with the mux and leaves alone it read -0.6 ps.

7 Top run 10
============

``make NUM_CORES=8 TOP_CORES=8 top-handoff`` at 02ae0f2 ran the last ECO
stage and finished its database. ``signoff run signoff/gj_top.toml -j 10
--record`` on it (19:12 to 20:37, 85 min, ``signoff/pending`` empty) gave
SIGNOFF PASS::

   PASS  slack        72 of 72 items passed, 1239 s
   PASS  electrical   25 of 25 items passed, 1237 s
   PASS  clocks       29 of 29 items passed, 4423 s
   PASS  ir           3 of 3 items passed, 4441 s
   figures: ... power_mw=195.91 ... setup_slack_ns=0.002086 hold_slack_ns=0.002886 timed_endpoints=1.2028e+05
   SIGNOFF PASS gj_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every own check passed on the same database and its hand-off views:

.. table:: Own checks on top run 10's database

   ============================  ===========================================================
   check                         result
   ============================  ===========================================================
   ``make flat-timing``          pass in every mode at SS and FF: setup +2.2 ps (SS
                                 func_off), hold +7.6 ps (SS), +2.9 ps (FF), 416 s
   ``make check-skew-top``       pass: facing registers 23.5 ps (SS), 15.8 ps (FF);
                                 partition port registers 12.9 ps (SS), 18.2 ps (FF)
   ``make check-drop-sum``       pass: VDD 2.029%, VDDGJ 1.979%, VSS 1.915% scaled (3%)
   ``make check-routed-top``     pass
   ``make check-routed-part``    pass (partition run 13's database)
   ``make sim-scan-top``         pass, 20 chains, 1,702 s
   ``make sim-capture-top``      pass, four pulses, lite_clk rising twice, 0 wrong bits,
                                 640 flops unknown from SRAM read data, 1,832 s
   ``make sim-reset4-top``       pass, 46 s
   ``make sim-isolation``        pass, 133 s
   ``make top-readback``         every top view read back (LEF, UPF, netlist, SPEF of each
                                 corner, SDC of each mode, Liberty of each corner, GDS)
   ============================  ===========================================================

.. table:: The top from the first pass to top run 10

   ===================  ==========================  ==========================  ==========================
   item                 first pass (run 6)          top run 8                   top run 10
   ===================  ==========================  ==========================  ==========================
   setup WNS            -128.0 ps                   -59.6 ps                    +2.1 ps
   output setup         -32.8 ps                    met                         met
   hold WNS             -3.4 ps (FF, shift)         -16.9 ps (FF)               +2.9 ps
   slew                 328.6 ps, 1 pin             425.0 ps, 2 pins            met
   static drop          2.53%                       1.62%                       1.62%
   placement            pass                        2 cells far from a tap      pass
   power                197.5 mW                    195.6 mW                    195.9 mW
   verdict              SIGNOFF OPEN                SIGNOFF FAIL                SIGNOFF PASS
   ===================  ==========================  ==========================  ==========================
