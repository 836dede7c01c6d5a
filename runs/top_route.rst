..
   ==========================================================================
   top_route.rst -- global route capacity, port clocks and the routed top
   ==========================================================================

==============================================
Top routing: M6 capacity, port clocks, results
==============================================

1 Trial database
================

The build folder was lost before this round. While the partition was being
rebuilt (``runs/part_signoff.rst``, run 9), a trial top was built in a
folder of its own from the same sources, with the partition's placed views
(``make part-views``) and six threads, up to the tree stage. Placed views
give the partition's clock pin the whole load of its registers (2.3 pF), so
the trial's tree and repair around the partition pins are not meaningful.
The trial served the routing questions below and the top's own register
arrivals, which the partition pins do not touch.

2 Horizontal capacity across the staging SRAMs
==============================================

The four staging SRAMs stand upright in the strip, 84 um of its 96 um, and
block M1 to M4. A net between the strip's west end (ingress, crossbar, the
first two partitions' result queues) and its east end (spill output, result
emitter, control) crosses them on M6, the only horizontal layer above
them, or in the 12 um channel below them. Counting nets whose pins lie on
both sides of a vertical line through the SRAM group, on the trial's
detailed placement, gives the demand:

.. table:: Nets crossing the SRAM group (trial, detailed placement)

   ==========  =====  ==========================================
   line x      nets   largest groups
   ==========  =====  ==========================================
   200 um        892  top-level 312, ``u_spill`` 170, ``u_xbar`` 156
   245 um      1,067  ``u_spill`` 454, top-level 233, result queues 237
   290 um      1,220  ``u_spill`` 483, top-level 357, result queues 236
   ==========  =====  ==========================================

Over an SRAM, M6 has about 1,300 tracks less about 12% for the power
straps, and the flow kept back a quarter of every layer for the detailed
router, which leaves about 860. The channel below adds about 580 on M2, M4
and M6. The cut at x = 290 um is thus about 85% full before any detour.
The global-route probe (one extra iteration, congestion allowed) on the
trial's detailed placement put the overflow exactly there:

.. table:: Global-route probe by M6 reserve (trial, detailed placement)

   ==========  ========  ====  ====  ====  ========
   M6 reserve  overflow  M2    M4    M6    M6 usage
   ==========  ========  ====  ====  ====  ========
   0.25          2,713   409   1,789  511   25.9%
   0.15            621   179   269   173   24.2%
   0.10            265   173    81    10   22.2%
   ==========  ========  ====  ====  ====  ========

Cell pins lie on M1 and M2, so the detailed router needs its reserve on the
lower layers. M6 at the top now keeps back a tenth
(``flow/gj_top/settings.tcl``, applied in ``flow/gj_top/guarded_stage.tcl``
after the shared scripts set a quarter).

On the trial's tree-stage database, built without the non-default rule
(``-apply_ndr none`` in ``flow/gj_top/cts.tcl``; section 8 of
``runs/top_cts.rst`` gives the reason), the same probe gave 306 (M2 168,
M4 88, M6 50), and 15 extra iterations removed all of it in 224 s at three
threads::

   M2             1001634        305009           30.45%             0 /  0 /  0
   M4             1030602        233757           22.68%             0 /  0 /  0
   M6              931695        193702           20.79%             0 /  0 /  0

The section-8 run of ``runs/top_cts.rst`` had not converged after 60 extra
iterations. Global routing at the top is now bounded to 15 extra
iterations with congestion allowed, so that a run which does not converge
hands what is left to the detailed router instead of running for hours.
The route log states the bound and the congestion reports list whatever is
left.

3 Port registers
================

Most of the top's core registers sit behind clock gates, whose subtrees put
them 60 to 120 ps after the registers on the free tree. Registers on port
paths must arrive within 5% of the period (45.5 ps) of the mean arrival,
and the port budgets count from the register nearest that mean. A free
register at a port is therefore early, and loses its lead from an input
budget. On the trial's tree, with the functional mode's case analysis,
1,046 core registers lie on port paths and 70 were more than 30 ps ahead of
the mean, among them the spill output queue's ``ready`` and ``stored``
registers behind ``m_spill_tready``, whose path read -124.3 ps at that
point::

   Startpoint: m_spill_tready (input port clocked by clk)
   Endpoint: u_spill/u_output/ready$_SDFF_PP0_
   ...
      456.8 ^ u_spill/u_output/g_slot[0].g_gate[4].u_gate/u_icg/CLK
      536.8 ^ u_spill/u_output/g_slot[0].g_gate[4].part_data[0]$_DFF_P_/CLK
      450.0  986.8 v input external delay
   ...
     1307.7 ^ u_spill/u_output/ready$_SDFF_PP0_/CLK

The budget counts from a gated register at 536.8 ps, and the capturing
register arrives at 398.7 ps, 138 ps earlier. The wire from the pin and the
ready logic take 386 ps.

``flow/gj_top/port_clocks.tcl``, sourced by the tree stage after the early
taps, finds the registers on port paths in the functional mode and gives
each core register more than 30 ps ahead of the mean a ``BUFx2`` on its own
clock pin, one a round, for up to five rounds. On the trial it placed 230
buffers in five rounds, left the port registers at -29.6 to +79.8 ps from
the mean, and took the ``m_spill_tready`` path from -124.3 to -58.8 ps
before setup repair. The late side, registers behind the deepest gate
subtrees, is not changed by it.

4 Tree stage
============

``make NUM_CORES=8 TOP_CORES=8 top-handoff`` rebuilt the top from the
partition's run-9 views. Detailed placement ended at -1.3 ps and stitching
at -19.9 ps; the first-pass probe on the placed database, with M6 keeping a
tenth, gave 263 (M2 200, M4 53, M6 10). The first tree-stage run stopped at
its final constraint check: the port-register step had unset the case
analysis on ``test_mode`` that the flow's constraints set, which left 426
clock-gate test enables unconstrained. The step now sets and unsets only
``scan_en``, and the stage was run again.

In that run the step found 1,046 core registers on port paths and placed
238 buffers in five rounds, leaving them at -30.0 to +85.0 ps from the mean
of 485.5 ps. Setup repair ended at -19.7 ps on 9 endpoints, all spill
output data ports. Hold repair took the hold TNS from -102,664 ps to
-985 ps (area +1.2%); what is left is on the AXI4-Lite registers, where the
flow's two-corner session reads false misses (README, open items), and a
-40.8 ps path from ``u_power/clamp_reg`` into the fourth crossbar queue.

The worst setup path showed a fault in the step. A path's pins begin with
its clock network, and for paths to output ports the step took the first
pin's instance for the launching register. Where the launching register sat
behind a clock gate, that was the gate. An input path that ends at a
gate's enable likewise named the gate. Thirty clock gates got 90 of the 238
buffers, so their registers arrived 60 to 85 ps late, among them the spill
output's head registers that drive ``m_spill_tdata``::

   402.6 ^ .../g_head[2].u_head_gate/..._u_icg_port_0
   ...
   499.3 ^ u_spill/u_output/g_head[2].u_head_gate/u_icg/GCLK (ICGx1_ASAP7_75t_R)
   558.9 ^ u_spill/u_output/g_head[2].part_data[22]$_DFF_P_/CLK
   212.3  931.2 ^ m_spill_tdata[150] (out)
          -19.1   slack (VIOLATED)

The corrected step takes the register whose clock pin leads to its own Q or
QN and leaves clock gates out. Run on the same stitched database in a
separate folder (six threads), it found 1,016 port registers, placed 136
buffers and left them at -29.9 to +48.0 ps from the mean of 481.9 ps. Its
setup repair ended at -31.8 ps on 14 endpoints, now on the enable of a
spill output head gate, which ``m_spill_tready`` reaches through the
queue's ready logic.

.. table:: Tree stage with the faulty and the corrected port step

   ============================  ================  ================
   figure                        faulty step       corrected step
   ============================  ================  ================
   port registers found          1,046             1,016
   port clock buffers            238               136
   port registers from mean      -30.0 to +85.0    -29.9 to +48.0
   setup after repair            -19.7 ps, 9       -31.8 ps, 14
   hold TNS after repair         -985 ps           -989 ps
   cells                         76,599            75,813
   ============================  ================  ================

Routing started from the faulty step's database and was stopped in its
hold repair (section 5). The corrected step's database, made by the
committed ``flow/gj_top/cts.tcl`` from the same stitched database but at six
threads in its own folder, was copied into the build folder with the stamp
that make computes for it, and routing started again from there. A rebuild
by make runs the tree stage at eight threads.

5 Routing
=========

The route stage ran at eight threads from the corrected tree. Global
routing now stopped at its bound of 15 extra iterations with an overflow
of 1 (one M7 edge), against no convergence in 60 iterations before::

   M4              1030602        253154           24.56%             0 /  0 /  0
   M6               931695        195999           21.04%             0 /  0 /  0
   M7               677934         17545            2.59%             0 /  1 /  1
   Total           6007654       1320038           21.97%             0 /  1 /  1

The first attempt, from the faulty tree, had not applied the bound, since
the wrapper tested for the setting before the shared script had read the
settings. It converged after 16 iterations all the same. Its hold repair
then stayed on the AXI4-Lite registers at about 20 s an iteration and the
run was stopped (section 4). The wrapper now reads the bound when
``global_route`` is called, and limits hold repair to 120 iterations.

After global route, setup repair (20 ps margin) reached -2.0 ps on 13
endpoints and hold repair took the hold TNS from -1,967.7 to -116.7 ps in
its 120 iterations, all of the rest on AXI4-Lite registers except a
-9.7 ps path from ``u_reset/lite_reset``. The stage's closing timing, with
global-route parasitics after the last incremental placement, was worse:

.. table:: Route stage at SS (flow constraints, global-route parasitics)

   =====================  ===============================================
   figure                 value
   =====================  ===============================================
   setup WNS, TNS         -68.6 ps, -1,911 ps
   worst setup path       ``u_spill/g_pair[0].u_words/ready`` to
                          ``u_spill/g_pair[0].held_row[55]``
   hold WNS (FF)          -22.0 ps, AXI4-Lite registers
   cells                  76,352 (SLVT 19.0%)
   =====================  ===============================================

The worst paths all run through one repair buffer (``u_spill/place7841``,
214.9 ps), whose net the last incremental global route made long. That is
the ECO round's work, which this pass does not run.

Detailed routing started about 50 minutes into the stage. Its markers fell
quickly and then levelled off:

.. table:: Detailed-route markers by iteration

   =========  =======
   iteration  markers
   =========  =======
   0           20,945
   2            1,729
   4              125
   10              64
   24              23
   41              15
   45              15
   =========  =======

From the 46th iteration on, the router's stubborn-tiles passes took about
7 min each and left the 15 markers in place. The run was stopped at the end
of the session in its 53rd iteration, without a routed database. Finishing, GDS, hand-off views, the whole sign-off run and
the own checks on the top's final netlist therefore did not run. Detailed
routing at the top is now bounded to 45 iterations
(``flow/gj_top/guarded_stage.tcl``); what the bound leaves fails the
sign-off's routing check and is listed there.

7 Pins at the ends of the M6 straps
===================================

The 15 markers that the bounded detailed route of section 5 left were all
on M6 at the die's west edge, at y = 195.2 to 196.1 um and 200.6 to
200.9 um: shorts, spacing and end-of-line keep-out between
``s_tuple_tdata`` pins and the VDD and VSS straps. The first lines of that
run's last marker report::

   violation type: Short
     srcs: net:VDD net:s_tuple_tdata[177]
     bbox = (0.2160, 195.3280) - (0.2270, 195.3600) on Layer M6
   violation type: Short
     srcs: net:VSS net:s_tuple_tdata[168]
     bbox = (0.2160, 195.9680) - (0.2750, 195.9810) on Layer M6

The pins are placed with the floorplan, before the power grid, and the core
grid's M6 straps (0.288 um wide, 5.4 um pitch) run from x = 0.216 um to
416.664 um. A pin at x = 0 to 0.069 um in line with a strap's end leaves a
gap of 147 nm, which takes neither a wire nor a via, so no iteration could
clear it. A scan of the global-routed database found 19 signal pins on M6
whose strap ended within 0.3 um of them and overlapped them within 0.1 um
across: 17 ``s_tuple_tdata`` bits and ``rst_n`` at the west edge, and
``m_result_tdata[4]`` at the east edge (the last routed without a marker).

``flow/gj_top/pin_clearance.tcl`` now moves each such pin along its edge to
the nearest free track of its layer that is clear of every strap of that
layer and keeps one free track to the next pin, before the router reads
pin access (wrapper in ``flow/gj_top/guarded_stage.tcl``). On the
global-routed database of section 5 it moved the 19 pins by 0.7 to 3.3 um,
and a second call found nothing to move.

A trial in a scratch folder resumed detailed routing from section 5's
global-routed database with the 19 pins moved, at six threads. Its markers
by iteration:

.. table:: Detailed-route markers, pins moved (trial)

   =========  =======
   iteration  markers
   =========  =======
   0           20,788
   1            2,749
   3              123
   5               10
   9                0
   =========  =======

It ended clean after 10 iterations in 29.5 min. It served only to judge the
fix; the route stage was then run again by make from the tree-stage
database (section 8).

8 Routing with the pins moved
============================

``make NUM_CORES=8 TOP_CORES=8 TOP_FINISH_FROM=route top-handoff`` ran the
route stage again from the same tree-stage database (section 4), with
``pin_clearance.tcl`` in the wrapper; it moved the same 19 pins. The stage
took 71 min at eight threads (06:19 to 07:30):

* Global route converged to overflow 0 within its 15 extra iterations.
  After setup repair the global-route estimate read -4.0 ps of setup, and
  hold repair (34 buffers) stopped at -20.7 ps on
  ``u_ctrl/u_axil/beats_reg``, an AXI4-Lite register whose miss the
  two-corner session reads falsely (README, open items).
* Detailed routing ended clean after 21 iterations in 30.6 min: markers
  21,739, 3,051, 1,717, 117, 42, then 30 by the seventh iteration, 1 from
  the twelfth to the twentieth, and 0 at the 21st.
* The stage's closing timing on its own extraction: setup -50.9 ps
  (TNS -208 ps) at SS, hold -19 ps; the worst path is the
  ``m_spill_tdata[207]`` output of ``runs/top_signoff.rst``, section 2.3.

.. table:: Route stage with the pins moved (``runs/runs.csv``, top_pins)

   =====================  ==========  ==========  =========  ========  =======
   stage                  setup WNS   setup TNS   hold WNS   overflow  markers
   =====================  ==========  ==========  =========  ========  =======
   global_route           -4 ps       -11 ps      -21 ps     0
   route                  -51 ps      -208 ps     -19 ps     0         0
   =====================  ==========  ==========  =========  ========  =======

Finishing, GDS and the hand-off views followed (07:30 to 07:35), and the
top's first whole sign-off run (``runs/top_signoff.rst``) was made on that
database.

9 Not run
=========

* The corrected port step through a route of its own with the bounded
  global route; its route in the trial folder was stopped in its hold
  repair. The route of section 8 starts from the tree-stage database of
  section 4, made at six threads in a trial folder.
