..
   ==========================================================================
   closure.rst -- misses of the first pass, by class, and their fixes
   ==========================================================================

==============================
Closure of the first-pass misses
==============================

The first full pass left the partition signed off and the top routed but
SIGNOFF OPEN (top runs 6 and 7, commit f6a1b52). The misses fall into the
classes below. Each section gives the reports' lines, the cause, the fix and
the figures before and after. The partition and the top were rebuilt for
these fixes (section 8), and a figure marked "not yet measured" waits for
the rebuilt top's sign-off run.

1 Setup out of the partitions
=============================

Top run 6 read setup through the partition's SS view with wires::

   Startpoint: u_part0 (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_result/u_output/g_slot[0].g_gate[1].u_gate/u_icg
           -128.0   slack (VIOLATED)

``sts_busy`` was the OR of eleven flags, and its arc from ``clk`` took
509 ps of the 909 ps period before the clamp and the top's drain logic.
``out_`` and ``out_valid`` came from an 8-to-1 mux on the output queue's
read index. Both now leave registers (commit 2eb8bcd). ``sts_busy`` is
loaded with the next state of every flag that it covers, so it is high in
exactly the cycles in which the OR was, and an assertion compares the two
in every cycle. The output queue has a registered head that counts in the
credit rule of ``in_ready``, with eight entries in all. The workload run
still gives 2,464 and 2,000 on its two rates.

A trial tree stage on the old partition views still read -117.4 ps from
``u_part0`` to the same gate, which shows that the cause lay in the view and
not in the top's tree.

2 Output setup and partition clock arrival
==========================================

Top run 6 read -32.8 ps from ``u_part3/scan_out[3]`` to ``scan_out[15]``,
and ``check-skew-top`` put the partitions' port registers 135.8 ps after the
top's mean arrival. The tree stage had placed each partition's clock pin by
the middle of the view's shortest and longest tree paths, from a view
written without wires (91 to 144 ps against 138 to 196 ps with wires).

The partition's hand-off now writes the mean clock arrival at its port
registers (``gj_part.clock_insertion``, 160.5 ps from an ideal edge at
``clk`` on the rebuilt partition), and the tree stage
(``flow/gj_top/clock_taps.tcl``) taps each partition's clock gate so that
the pin's arrival plus that insertion meets the top's mean. A gate tapped
onto an upper net loads it with the wire to the partition, which made the
whole tree 35 ps later in a trial, so the mean is taken again and the gates
are tapped a second time. ``check-skew-top`` added the partition's insertion as ``check-skew-part``
measured it, with the BUFx2 driving cell of the partition's own constraints
on ``clk`` (207.0 ps at SS on the rebuilt partition), although the top's
arrival at the pin already holds the clock gate's delay, so it counted that
driver twice. Setting the drive to 0 in the check's session left the figure
unchanged, because the driving cell stays. ``check-skew-part`` now runs a
second time with the constraints read without their driving cells
(160.5 ps at SS, 103.1 ps at FF), and the top's check adds that.

The registers of the top that face the partitions join the port registers
of ``flow/gj_top/port_clocks.tcl``: an early one gets delay buffers on its
clock pin, and the clock gate of a late group is tapped earlier. In the
trial the two late gates of ``u_xbar/g_part[2].u_queue`` came from 565.8 and
560.7 ps to 504.2 and 499.0 ps against a mean of 499.2 ps, and the port
registers ended within -29.9 to +31.0 ps of the mean.

3 Hold in shift mode
====================

Top run 6 read -3.4 ps at FF in shift mode from ``s_axil_araddr[6]`` to
``u_ctrl/u_axil/ar_addr[6]``, with every cell of the path RVT after the
threshold-voltage round. Not yet measured on the rebuilt top.

4 Slew
======

Top run 6 read 328.6 ps at ``output945/Y``, a BUFx2 output buffer driving
58 fF on a net that the fix round's reroute had lengthened. Not yet measured
on the rebuilt top.

5 Static drop
=============

Top run 6 read VDD 2.51%, VSS 2.53% and VDDGJ 2.16% against 2.0%, and
``check-drop-sum`` read VSS 3.42% and VDD 3.14% against 3%. The VDD and
VSS peaks lay in the cell rows between the first partition's north edge
(182.016 um) and the first M5 strap of the core grid (183.088 um), whose
rails met the grid only in the channels. The VDDGJ peak and the other VSS
peak lay at the partitions' centres, where the drop analysis draws each
partition's current.

Two changes went into ``flow/gj_top/pdn.tcl``:

- The rows from each partition's north edge to the first row edge that an
  M5 strap reaches (182.016 to 183.330 um) get a hard placement blockage,
  found from the partition instances and the straps, and their taps and end
  caps are removed.
- The upper grid is denser over the whole top: one strap of each net every
  5.4 um on M7 (was 10.8 um), and 1.8 um straps every 9.0 um on M8 and M9
  (was 1.6 um every 10.8 um), within the 2.0 um width limit and the 1.0 um
  spacing of wide metal. Signals used 2.6% of M7's tracks in the first
  pass's global route.

The grid was judged with OpenROAD's ``analyze_power_grid`` in trial
sessions outside the flow, with the layer resistances of the sign-off drop
analysis, the bump sites of ``flow/gj_top/bumps.toml`` and 35.8 mW in each
partition. The trial scripts are not kept in the repository. On run 7's
routed database the same method read VDD 2.53% and VSS 2.70% against
sign-off's 2.51% and 2.53%. The table gives the drop with the partitions'
current alone on the first pass's floorplan.

.. table:: Upper grid trials, partitions' current only

   ===================================================  =======  =======
   grid                                                 VDDGJ    VSS
   ===================================================  =======  =======
   first pass: M7 0.544 um / 10.8 um, M8 and M9 1.6 /    2.16%    2.23%
   10.8 um
   M8 and M9 2.0 um / 10.8 um                           1.91%    1.97%
   M7 every 5.4 um                                      1.91%    1.86%
   M8 and M9 2.0 um / 9.0 um                            1.78%    1.67%
   M8 and M9 1.4 um / 7.2 um                            1.80%    1.73%
   M7 every 7.2 um, M8 and M9 2.0 um / 9.0 um           1.50%    1.43%
   M7 every 5.4 um, M8 and M9 2.0 um / 9.0 um           1.40%    1.29%
   chosen: M7 every 5.4 um, M8 and M9 1.8 um / 9.0 um   1.46%    1.36%
   ===================================================  =======  =======

On a trial placement of the new top RTL with the new grid and the margin
rows blocked, with the cells' power of run 7, the same method read VDD
0.79%, VSS 1.40% and VDDGJ 1.46%. The worst VSS point is the centre of
``u_part1`` (9.8 mV) and the worst VDD point an output buffer at the north
edge (5.5 mV). Sign-off's figures on the rebuilt top are not yet measured.

6 Port skew
===========

See section 2. ``check-skew-top`` read 83.5 ps with 188 registers facing the
partitions over the 45.5 ps window, and the partition port registers
135.8 ps late. Not yet measured on the rebuilt top.

7 Capture simulation
====================

``sim-capture-top`` failed its own divider clock check: the shift loaded
the divider's reset history, so the divider hold acted in some patterns and
lite_clk gave no edge. The history is now out of the chains and cleared
while ``scan_en`` is high (commit cd9bc03), and a capture uses four pulses
with lite_clk rising at the first and third. The simulation checks that
waveform and every flop from the first pulse. On the previous netlist it
fails as expected::

   lite_clk is 0 after pulse 1
   lite_clk rose 0 times in the capture, expected 2

A stand-alone simulation of the divider with the kit's cells passed 200
captures with random histories, and failed 76 times on the previous
divider. The check on the rebuilt top's netlist is not yet run.

8 Rebuilds
==========

The partition was rebuilt from synthesis with the new RTL. Its netlist
has 20,832 cells (22,600 before), and the area-derived width fell to
90.720 um. The top's 1.5 to 1 outline with upright staging SRAMs and
channels of at most 12 um needs the frozen 92.448 um, and the top's
floorplan stopped at 90.720 um::

   [ERROR FLW-0070] strip 80.10 um high above the partitions' channel, an upright staging SRAM needs 84.00 um

The partition's floorplan now keeps the frozen width (utilization 53.0%)
and fails if a netlist needs more.

9 Hold buffers of the tree stage
================================

The first pass's tree stage inserted 8,434 hold buffers. Its hold repair
ran in a session with both corners loaded, where the FF scene takes
lite_clk's latency up to its divider from SS, so hold from ``clk`` to
``lite_clk`` looked harder than sign-off finds it one corner at a time.
The tree stage (``flow/gj_top/cts.tcl``) now leaves those paths out of its
repair with a session-only exception and records its hold endpoints by
launch and capture clock and by the pin that they end on. The rebuilt
top's tree stage (``make NUM_CORES=8 TOP_CORES=8 top-route`` at 0b8fc4f,
on the views of partition run 13) gave:

.. table:: Hold endpoints under 8 ps at FF at the tree stage

   ==========================  ============  ======  ========
   launch to capture           scan input    data    other
   ==========================  ============  ======  ========
   clk to clk                  1,485         1,649   42
   lite_clk to clk             14            23      0
   lite_clk to lite_clk        0             1       0
   clk to lite_clk (left out)  15            46      8
   ==========================  ============  ======  ========

Repair inserted 8,673 buffers for the 3,214 endpoints that drive it, and
none was left under 8 ps. The stage ended at -22.2 ps of setup (TNS
-77 ps) from ``m_spill_tready`` to the spill output's head gates, and
+2 ps of hold at FF in the flow's session. A trial tree stage on the
earlier partition views had given 8,533 buffers for 3,274 endpoints.

The clk to clk misses are real at FF: the
registers behind clock gates arrive about 76 ps after those on the free
tree (473.5 against 398.3 ps at SS), because the tree is
built without insertion-delay balancing (``flow/gj_top/cts.tcl`` says
why), and short paths from free to gated registers, most of them scan
paths, lose that much hold. The count is therefore a cause of the tree's
structure, not of the two-corner session.

10 Setup into the spill output's head gates
============================================

The rebuilt top's tree stage and its global route (``runs/runs.csv``,
top_rev1) ended on the same endpoints: the enables of the spill output's
head clock gates, from ``m_spill_tready``. A session on the tree-stage
database with placement parasitics at SS read::

   Startpoint: m_spill_tready (input port clocked by clk)
   Endpoint: u_spill/u_output/g_head[2].u_head_gate/u_icg
    450.0  955.7 ^ input external delay
     40.8  996.5 ^ m_spill_tready (in)
     28.7 1025.2 ^ wire11838/Y (BUFx12f_ASAP7_75t_SL)
     83.6 1108.9 ^ wire6938/Y (BUFx12f_ASAP7_75t_SL)
     34.1 1142.9 ^ u_spill/place10661/Y (BUFx12f_ASAP7_75t_SL)
    ...
    -64.1 1157.8   library setup time
          -40.1   slack (VIOLATED)

The pin is on the south edge at x = 305.3 um, at the foot of the channel
between the third and fourth partition, and the spill output's logic is in
the strip at y = 217 to 241 um, so 146 ps of the path is the wire up the
channel and its buffers. The input budget of 450 ps counts from the port
registers' mean clock arrival (about 488 ps), while the head gates, a tree
level above the registers that they clock, take the clock at about 340 ps,
and the RVT clock gate's enable needs 57 to 64 ps of setup at SS. Five head
gates and eleven other endpoints were under 0 ps, 276 ps of TNS in all.

The route stage's setup repair on global-route parasitics could not move
the worst path (-39.5 ps throughout), since every cell on it except the
clock gate is already SLVT and the gates are outside its reach
(``ICG*`` is barred from repair).

A clock gate whose enable is short of 15 ps of setup now takes its SLVT
twin, whose enable setup at SS is 33.6 ps against 57.2 ps (ICGx1, smallest
slews). The SLVT gate also passes the clock about 7 to 15 ps sooner, which
moves the registers behind it earlier by as much.

The step first ran in the threshold-voltage round (a082aa7). On the rebuilt
top's fix database it swapped the eight slot gates of the spill input
(``u_ingress/u_spill_port``, enables from ``s_spill_tvalid`` at -41.6 to
-60.8 ps) and the five head gates of the spill output (7.1 to 14.7 ps), and
setup at SS went from -65.4 to -60.0 ps. The worst paths were then the
``s_spill_tvalid`` wire of section 11. But the head registers now launched
earlier, and scan paths from them into the output queue's slots, whose
leaf the fix round had made later for clock slew, read -14.0 ps of hold at
SS; that round places and routes nothing, so it could not mend them. The
swap therefore moved into the fix round (38b4a5f), ahead of its clock
window and hold repair, which see the new arrivals.

11 Long wires on input paths
============================

After the threshold-voltage round the worst setup paths at SS ran from
``s_spill_tvalid``::

   450.0  919.2 v input external delay
     9.1  928.3 v s_spill_tvalid (in)
    19.3  947.6 v input286/Y (BUFx12f_ASAP7_75t_SL)
    27.1  974.7 v u_ingress/wire11429/Y (BUFx16f_ASAP7_75t_SL)
    25.5 1000.2 v u_ingress/wire21867/Y (BUFx12f_ASAP7_75t_SL)
   150.2 1150.4 v u_ingress/place11293/Y (BUFx12f_ASAP7_75t_SL)
   ...
   -60.0   slack (VIOLATED)

The pin is at x = 101.2 um on the south edge, in the channel between the
first two partitions. The slew round's repair had buffered the wire up to
y = 64.8 um, and the last buffer drove the 145 um to y = 209.8 um alone.
The fix round now gives each wire over 60 ps on a path short of setup a
repeater halfway to its load, moved to the nearest edge of any macro that
the halfway point falls in (38b4a5f). On the fix database the step found
eight such wires, among them this one (repeater at (104.1, 137.4) um, in
the channel).

12 Classes on top run 8
=======================

Top run 8 is the first whole sign-off run of the rebuilt top, on the
database of its first fix and threshold-voltage rounds
(``runs/top_rebuild.rst``, section 3).

.. table:: First-pass classes against top run 8

   ===========================  ==============================  ==============================
   class                        first pass (run 6, f6a1b52)     top run 8
   ===========================  ==============================  ==============================
   setup out of the partitions  -128.0 ps (view)                met; the worst setup is now
                                                                ``s_spill_tvalid`` (section 11)
   output setup                 -32.8 ps (``scan_out[15]``)     met
   hold, shift                  -3.4 ps, ``s_axil_araddr[6]``   met on that path; a scan path
                                                                in ``u_spill/u_output`` reads
                                                                -14.0 ps (SS), -16.9 ps (FF)
   slew                         328.6 ps, ``output945``         425.0 ps, ``u_spill/_7638_/B``
   static drop                  2.53% top, 3.42% summed         1.62% top, 2.03% summed
   port skew (own check)        partition port registers        partition port registers
                                135.8 ps late                   30.7 ps; 53 facing registers
                                                                over at SS
   capture simulation           fails its clock check           passes: four pulses, lite_clk
                                                                rising twice, 0 wrong bits
   ===========================  ==============================  ==============================
