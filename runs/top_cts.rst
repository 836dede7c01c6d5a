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
