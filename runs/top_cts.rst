..
   ==========================================================================
   top_cts.rst -- clock trees of the top, early taps and forwarded clock
   ==========================================================================

===========================================
Top clock tree: taps, gates and lite_clk
===========================================

1 Setup
=======

The tree stage (``flow/gj_top/cts.tcl``) starts from the stitched database of
run top_upright2: four top chains of 3,569 and 3,570 flops, all on VDD, with
the lite_clk divider out of the chains and no chain ending on a synchronizer's
first stage. The staging SRAMs' clock pins leave the net before the tree and
each is hung after it on a ``BUFx6f`` of its own in the logic column, fed
from the register tree two levels above its nearest leaf. Figures are at SS
with placement parasitics.

2 Tree builder and insertion delay
==================================

The top has 103 clock gates: 98 in the queues of the ingress, crossbar,
spill sequencer and result emitter, and one in front of each partition. The
first tree balanced by insertion delay. The builder took every gate's subtree
for a macro, put 136 delay buffers in front of the register tree, and clocked
the registers late::

   [INFO CTS-0011]  Clock net "clk" for macros has 103 sinks.
   [INFO CTS-0036]  inserted 136 delay buffers
     709.7 source latency u_power/clock_reg$_DFF_P_/CLK ^
    1050.0 source latency u_ctrl/u_axil/rdata_reg[0]$_SDFFE_PP0P_/CLK ^

Without insertion delay (``-no_insertion_delay``) the registers behind a
gate arrived at 554 ps on average and those on the free tree at 453 ps. Three
sinks were still far off the core clock registers' mean of 542 ps:

- Each partition's clock gate was an ``ICGx1`` driving 24 fF of wire to the
  partition pin (164 ps, 385 ps of slew), so the pins arrived at 460 to
  641 ps, and the partition's registers 117 ps after that (the middle of its
  view's clock tree paths, 91 to 143 ps).
- The lite_clk registers arrived at 715 to 724 ps, since the divider register
  sat on a leaf and lite_clk adds the divider, its gate, the test mux and a
  tree of its own.
- ``axil_aclk`` stayed on the root of the lite_clk tree.

3 Fixes
=======

After the tree, ``flow/gj_top/clock_taps.tcl`` moves three kinds of clock
input to the tree net that brings them to the mean, trying the four nets
whose arrival and distance fit best:

- each partition gate becomes an ``ICGx4`` next to the partition's clock
  pin, with the pin aimed at the mean less 117 ps,
- the divider register is aimed so that the lite_clk registers reach the
  mean,
- the port buffer of ``axil_aclk`` is moved within the lite_clk tree to the
  AXI4-Lite registers' mean (``flow/gj_top/forward_clock.tcl``), with delay
  buffers if it is early.

.. table:: Clock arrivals at SS before and after the taps

   ==========================  ==============  ==============
   sink                        leaf or root    early tap
   ==========================  ==============  ==============
   u_part0/clk                 474.6 ps        451.7 ps
   u_part1/clk                 449.6 ps        427.1 ps
   u_part2/clk                 459.9 ps        423.9 ps
   u_part3/clk                 526.8 ps        423.6 ps
   lite_clk registers (mean)   712.7 ps        548.1 ps
   axil_aclk                   588.6 ps        568.3 ps
   ==========================  ==============  ==============

The target for the partition pins was 424.5 ps (mean 541.7 ps less 117.2 ps).

Moving the 98 queue gates to earlier taps as well brought the gated and free
registers to 524 and 467 ps, but it took the same time from the gates' enable
paths, and the stage then began its repair at -168 ps
(``u_spill/u_output/u_head_gate/u_icg/ENA``) against -124 ps without the
move. The queue gates therefore stay where the builder put them. Registers on
the free tree that miss setup while their launch paths keep 100 ps get a
clock buffer of their own instead (two rounds, 50 endpoints each), which
delayed, for example::

   clock of g_out[3].u_queue/stored[0]$_SDFF_PP0_ delayed, -132.7 ps from the mean before
   clock of u_result/u_output/ready$_SDFF_PP0_ delayed, -127.3 ps from the mean before

4 Run on the routed partition's views
=====================================

The top was rebuilt from its sources on the views of the partition's sign-off
run 8, with eight threads. Placement gave -50.4 ps at global placement and
-19.3 ps after detailed placement (flow constraints, SS). Stitching four
chains of 3,569 and 3,570 flops took that to -120.0 ps. The chain end of
``scan_out[19]`` is a spill output register that now drives 61 fF to the
port, and the SI load on ``u_spill/u_output/head_data[127]`` (2.2 to
19.8 fF) delayed its 17 ``m_spill_tdata`` outputs by 75 ps. The tree stage
repairs both.

.. table:: Clock arrivals at SS after the early taps (run of this section)

   ==========================  ==============  ==============
   sink                        before taps     after taps
   ==========================  ==============  ==============
   u_part0/clk                 463.9 ps        443.2 ps
   u_part1/clk                 451.5 ps        430.1 ps
   u_part2/clk                 470.2 ps        419.7 ps
   u_part3/clk                 486.5 ps        429.8 ps
   lite_clk registers (mean)   723.4 ps        562.4 ps
   axil_aclk                   601.7 ps        581.4 ps
   ==========================  ==============  ==============

The target for the partition pins was 425.4 ps (mean 543.0 ps less the
view's 117.6 ps). Registers behind clock gates arrived at 555.2 ps on
average and free ones at 455.6 ps, and 56 free registers were given useful
skew in two rounds.

The stage failed. Setup repair started at -161.1 ps on 812 endpoints and
ended at -64.7 ps on 29 (``u_spill/u_output/u_head_gate/u_icg/ENA``). Hold
repair then found 13,258 endpoints below the 14 ps margin, inserted 12,930
buffers and stopped::

   final |  2 | 12930 | 0 | +1.2% | -250.141 | -14028.116 | u_ctrl/u_axil/data_reg[27]$_DFFE_PP_/SI
   [ERROR RSZ-0060] Max buffer count reached.

The tree's skew report shows the cause of both::

   563.3 source latency g_out[2].u_queue/head_data[113]$_DFF_P_/CLK ^
  -346.5 target latency u_spill/g_pair[0].u_words/g_slot[1].u_gate/u_icg/CLK ^
   220.6 setup skew
   376.1 source latency u_ctrl/u_axil/rdata_reg[7]$_SDFFE_PP0P_/CLK ^
  -728.2 target latency u_ctrl/u_axil/rdata_reg[7]$_SDFFE_PP0P_/CLK ^
  -712.2 hold skew

A queue gate (``ICGx1``) is clocked about 200 ps before the 112 to 125
registers behind it, so its enable loses that time against a path between
registers. The lite_clk tree spreads from 376 to 728 ps, and a chain that
passes from clk registers into lite_clk registers then needs hundreds of ps
of hold delay in shift. Both must be fixed before the top is routed. The
next run will try stronger and cloned queue gates, which shorten the gated
subtrees, a lite_clk tree balanced on its own, and chains kept within one
clock. If the gates' enables still miss, they need registering a cycle
earlier in the RTL, with this record as the reason.

5 Gates of 32 flops and a tree without insertion delay
======================================================

Section 4 called for shorter gated subtrees. The queue RTL now clocks each
entry through one gate for every 32 flops (``rtl/gj_fifo.v``, 426 gates in
all against 48), and the top was rebuilt from synthesis on the partition's
views of sign-off run 8, with eight threads. Placement gave -45.3 ps at
global placement, -9.6 ps after detailed placement and -129.1 ps after
stitching (flow constraints, SS; the chain ends at the ports, repaired in
the tree stage as before).

Three ways of building the tree were tried on the stitched database.

.. table:: Tree trials at SS, placement parasitics

   ==========================================  ============  ============  ======================================
   trial                                       gated flops   free flops    result
   ==========================================  ============  ============  ======================================
   builder without insertion delay, alone      560.6 ps      about 486 ps  gate subtree 78 to 169 ps, median 90
   as above, gate subtrees replaced by ICGx4   548.2 ps      \-            subtree median 79 ps, sink slew 111 ps
   builder with insertion delay                624.5 ps      670.6 ps      181 delay buffers; setup -99.4 ps
   builder without insertion delay, stage      562.2 ps      487.0 ps      setup -92.6 ps, hold at buffer limit
   ==========================================  ============  ============  ======================================

Driving a gate's flops straight from a strong gate saves only 11 ps, since
its 32 flops lie far apart, and it puts the sink slew over the 60 ps that
sign-off allows. With insertion delay the builder padded the free tree, so
the gates sat 136 ps ahead of the free flops that launch their enables, and
setup repair ended at -99.4 ps on the spill output queue's head gate. An
earlier trial on the old netlist, which moved 98 gates by hand to upper
tree nets, made the free flops 138 ps later through the added wire. The
stage therefore keeps the builder without insertion delay.

In that stage setup repair went from -187.5 ps on 902 endpoints to
-92.6 ps on 24 (``u_ingress/rows_seen[0]``), with no gate enable among the
worst. Hold repair found 12,330 endpoints below 14 ps and stopped at the
buffer limit (RSZ-0060) after 13,230 buffers, at -286.1 ps on
``u_ctrl/u_axil/aw_addr[1]/SI``. The stage now records that stop and goes
on, and so do routing and ECO at the top (``flow/gj_top/guarded_stage.tcl``).

5.1 lite_clk in a session with several corners
----------------------------------------------

The worst hold and many setup misses on the AXI4-Lite registers are not
real. With the SS and FF corners loaded together, the timer takes
lite_clk's source latency, the path from port ``clk`` through the divider,
from the other corner: a setup check at SS counts the capture edge's
latency with FF delays, and a hold check at FF with SS delays. The same
database and constraints with SS alone give::

   u_ctrl/u_axil/rdata_reg[7]/D   setup  -80.8 ps (SS and FF)   +135.9 ps (SS alone)
   u_ctrl/u_axil/aw_addr[1]/SI    hold  -285.7 ps (SS and FF)   -108.3 ps (SS alone)

Repair in the flow sees the corners together, so it put hold buffers on
lite_clk paths that did not need them. Sign-off times each corner in a
session of its own.

5.2 Shift
---------

In shift the lite_clk registers take port ``clk`` through the test mux,
which skips the divider. The tree stage placed the divider for the
functional clock, so in shift the AXI4-Lite registers arrive at about
636 ps against about 500 ps at the registers that feed them. A shift-mode
check of the tree-stage database (placement parasitics) finds 93 hold
misses, all on AXI4-Lite registers, the worst -131.0 ps, and no setup
miss. The fix is a tap of its own for the mux's clock input, chosen for the
shift arrival; it is not in this run.

6 Global route of the tree-stage database
=========================================

Routing started from the database of section 5 (79,519 cells, 71,446 nets)
with eight threads. After 55 minutes global routing was still removing
overflow, at its 24th of 100 extra iterations, and the run was stopped
without a routed database.

A probe of the same database, global routing with no extra iteration and
congestion allowed (four threads, 24 s), gives the first-pass overflow::

   Layer   Resource   Demand   Usage    Total overflow
   M2      1001365    275238   27.49%   22158
   M3      1331295    383647   28.82%     220
   M4      1030602    249635   24.22%   11120
   M5      1034651     96349    9.31%      24
   M6       720831    179587   24.91%    1424
   M7       677934      5307    0.78%       0
   Total   5796678   1189763   20.52%   34946

Its congestion report lists 10,196 edges (overflow summed on the report's
two-dimensional edges, 16,547):

.. table:: Overflow by region (first pass)

   =====================  ========  ===========================
   region                 overflow  of it on edges of capacity 0
   =====================  ========  ===========================
   over the partitions       8,910                        8,754
   top strip (y > 182)       7,599                           62
   channels and edges           38                           38
   =====================  ========  ===========================

Nearly all of it is horizontal. Over a partition the top has no horizontal
track: the partition blocks M1 to M5, its grid blocks M6, and M7 runs
vertically. The spill ports leave south through the channels, and cells
placed low in those channels are wired across a partition on edges that
have no capacity: nets of ``u_spill/u_output``, for example, cross
``u_part3`` at y = 25 to 34 um between its west channel and the east
channel. The partition's LEF obstructs M1 to M6. The rest is the top strip, 96 um high above the partitions, which holds all the
top's 62,869 placed cells, the 13,230 hold buffers of the tree stage and the
four staging SRAMs. Its hot spot lies between x = 160 and 320 um, around the
SRAMs. M7 stays almost unused.

The tree stage's buffers are not the cause. The same probe on the
database of detailed placement, before stitching and the tree, gives a
first-pass overflow of 33,272 (M2 22,409, M4 9,635, M6 1,133).

A trial with hard placement blockages in the channels and east of the
partitions up to y = 150 um, placed again from the scan-inserted database,
gave -248.8 ps at global placement against -45.3 ps, and detailed placement
then failed (DPL-0036 on ``u_spill/u_output`` cells). It was not pursued.

The top cannot be routed on this floorplan. Next steps, in order:

* the spill ports' cells kept out of the lower channels without losing
  their timing, for instance with partial blockages and buffers along each
  channel, so that each port's wire runs straight up its channel;
* a taller top strip, or a lower density there, with the staging SRAMs
  spread along it;
* fewer hold buffers, for the tree stage's timing rather than for routing:
  the lite_clk artefact of section 5.1 and the chain hops between gate
  subtrees, which stitching in the order of the clock gates would keep
  within one subtree.

7 Floorplan trials for global routing
=====================================

Section 6 left two sources of overflow. Binning the congestion report of the
detailed-placement probe by 20 um showed where they lie. Over the
partitions, 170 nets had pins low in two different channels, mostly the
read-back logic (``u_ingress/u_spill_port``) between the first two channels
and the spill output (``u_spill/u_output``) between the last two, because
each spill stream was split over two channels by row. In the strip, the
overflow sat at y = 180 to 220 um and x = 220 to 300 um, the band under the
staging SRAMs above the third partition. The crossbar queue of the fourth
partition (``u_xbar/g_part[3].u_queue``), its clamps and the spill logic
were packed into that band.

Five trials ran from floorplan to detailed placement (four or five threads
each, from the same netlist), each followed by the first-pass probe of
section 6. The table below gives the results.

.. table:: Floorplan trials (first-pass global-route overflow)

   =====  ===========================================  =========  =========  ========
   trial  change                                       placed     detailed   overflow
                                                       WNS (ps)   WNS (ps)
   =====  ===========================================  =========  =========  ========
   base   section 6                                    -45.3      -9.6       33,272
   t1     each spill stream in one channel             -95.0      0.0        27,713
   t2     t1, SRAM group moved one partition west      -348.9     0.0        47,707
   t3     t1, SRAM pairs split over the first two      -302.8     0.0        30,843
          channels
   t4     t1, soft blockages in the channels and       -132.6     0.0        12,437
          under the SRAMs
   t5     t4, placement density 0.45 instead of 0.60   -209.6     0.0         6,649
   =====  ===========================================  =========  =========  ========

Moving the SRAMs only moved the crowding. In t2 the spill logic lost its
short way to the SRAMs, and in t3 the ingress and crossbar were packed into
the column of the western pair. The soft blockages removed nearly all
overflow over the partitions (338 left in t5, against 8,909), since logic
can no longer sit low in a channel, while the port buffers still can. A
lower density then spread the strip's logic, which is about a third of the
strip's free area. The rest of t5's overflow lies around the staging SRAMs
(x = 220 to 300 um), mostly on M4 (4,983 of 6,649).

Trial t5 was taken into the flow (``flow/gj_top/floorplan.tcl``,
``flow/gj_top/settings.tcl``). ``make top-handoff`` rebuilt global placement
from those files with the same figures (-209.6 ps, TNS -17,332.1 ps,
overflow 0.0998, 9,412.0 um2).

8 Tree stage and global route on the new floorplan
===================================================

``make NUM_CORES=8 TOP_CORES=8 top-handoff`` ran from the t5 placement with
the tree stage's changes of this round: the test mux's shift input on its
own tap, and hold repaired to 8 ps with the HB delay cells allowed
(``flow/gj_top/guarded_stage.tcl`` explains the margin). The table compares
the stages with section 5.

.. table:: Tree stage before and after

   ==============================  ==================  ==================
   figure                          section 5           this run
   ==============================  ==================  ==================
   stitch WNS                      -129.1 ps           -20.0 ps
   core clock registers, mean      561.4 ps            462.3 ps
   lite_clk registers, func        619.7 ps            445.4 ps
   lite_clk registers, shift       about 636 ps        460.9 ps
   setup after repair              -92.6 ps, 24        -61.6 ps, 24
                                   endpoints           endpoints
   hold endpoints repaired         12,330              9,325
   hold buffers                    13,230, stopped     8,434, completed
                                   (RSZ-0060)
   cells                           79,519              75,544
   SLVT share                      20.2%               21.8%
   stage time                      74 min              55 min
   ==============================  ==================  ==================

The worst setup path now starts at ``m_spill_tready``, whose pin lies at
the south end of the third channel, and ends at
``u_spill/u_output/stored[2]`` in the strip, about 190 um away::

   Startpoint: m_spill_tready (input port clocked by clk)
   Endpoint: u_spill/u_output/stored[2]$_SDFF_PP0_
           -61.6   slack (VIOLATED)

The port's 450 ps input budget leaves too little for that wire and the
ready logic. A register stage for the ready input near the pin, or a pin
nearer the strip, is needed; neither was tried.

Global routing again did not converge. The first pass on the tree-stage
database gives an overflow of 9,692 (M4 7,701, M2 1,462, M6 529), 45% more
than at placement, because of the tree and hold buffers near the staging
SRAMs. The congestion report also lists 59 edges above the SRAMs (y =
265.6 um, x = 226 to 263 um) with a usage of 400 on a capacity of 0, all
from two root nets of spill-word clock gates
(``clknet_0_u_spill/g_pair[1].u_words/g_slot[0..1].g_gate[3].part_clk``),
which carry the tree's non-default rule. The layer table does not count
them. A probe with 30 extra iterations (four threads) had not finished
after 45 minutes; after its 30th iteration the router disabled the rule on
a clock net (GRT-0273) and started another 30. The stage's own run, at
eight threads, passed its 60th extra iteration after 135 minutes and was
stopped at the end of the session without a routed database.

A second first-pass probe took the non-default rule off all 853 nets that
carry it, with the flow's constraints read. The edges with a usage of 400
were gone, and the overflow fell from 9,692 to 7,251 (M4 5,419, M2 1,285,
M6 547), still around the SRAMs. The two probes differ in one more way:
the first read no constraints, so it found no clock nets. Detailed
routing, ECO, GDS, hand-off views and the sign-off run of the top wait on
it.

The overflow that is left lies around the staging SRAMs, mostly on M4,
where the SRAMs block M1 to M4 and their pins draw the spill-word logic.
Next steps:

* build the tree without the non-default rule, or keep each gate's
  subtree on one side of the SRAMs (the probe above gives 7,251);
* spread the logic in the SRAM columns and beside the SRAMs (a partial
  blockage or a lower density there), and judge it with the first-pass
  probe;
* give the global route a bounded number of iterations with the rest of
  the overflow left to the detailed router, as a fallback that is
  recorded as such.
