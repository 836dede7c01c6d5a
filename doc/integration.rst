..
   ==========================================================================
   integration.rst -- hard-block views and integration rules
   ==========================================================================

=====================================
Groupjoin unit: integration datasheet
=====================================

The groupjoin unit is delivered as the hard block ``gj_top``, a rectangle of
416.88 x 278.64 um in ASAP7 with two power supplies and one ground. It contains four copies of the
hardened partition ``gj_part`` (``u_part0`` to ``u_part3``) on the switchable
supply VDDGJ, and its own logic and four staging SRAMs on VDD. The chip
connects one clock (``clk``), two resets, three streams, an AXI4-Lite slave
with its forwarded clock, a power handshake and 20 scan chains, and supplies
VDD, VDDGJ and VSS from its bump array.

The function, ports and registers are specified in ``doc/interface.rst``,
and the floorplan, clocking and budgets are derived in ``doc/plan.rst``.
This datasheet gives what the chip needs to place, supply, time and test the
block. Its figures come from the databases named in section 9.

1 Views
=======

Each level has its own hand-off folder, ``build/gj_part/handoff`` and
``build/gj_top/handoff``. The views are built from the routed database and
are not kept in the repository. The files of one level are listed below,
with ``L`` for the level's name and sizes from the present build.

.. table:: Hand-off views

   ========================  ===========================================  ===============  ===============
   file                      content                                      gj_part          gj_top
   ========================  ===========================================  ===============  ===============
   ``L.gds``                 layout, the kit's cells merged in, the       53.7 MB          213.4 MB
                             partitions merged into the top
   ``L.lef``                 abstract with signal and supply pins         44 kB            201 kB
   ``L.SS.lib``              timing model at SS, 0.63 V, 100 C            215 kB           783 kB
   ``L.TT.lib``              timing model at TT, 0.70 V, 25 C             215 kB           782 kB
   ``L.FF.lib``              timing model at FF, 0.77 V, 0 C              215 kB           781 kB
   ``L.v``                   final netlist, without fill and tap cells    4.3 MB           14.4 MB
   ``L.spef``                parasitics of the routed level               48.0 MB          132.2 MB
   ``L.SS.spef`` and         links to ``L.spef``                          links            links
   ``L.TT.spef``,
   ``L.FF.spef``
   ``L.MODE.sdc``            constraints of one sign-off mode, flat       107 to 110 kB    517 to 589 kB
   ``L.upf``                 power intent (``upf/``)                      1.5 kB           2.7 kB
   ========================  ===========================================  ===============  ===============

The modes are func, shift and capture for ``gj_part``, and func, func_off,
shift and capture for ``gj_top``. The partition's folder also holds
``gj_part.clock_insertion``, the mean clock arrival at its port registers
at SS, which the top's clock tree stage reads.

Each timing model is written in an OpenROAD session of its own, with the
SPEF read onto the routed level. A session with several corners loaded
gives every model the slow clock-to-output. The models are timed from the
flow's constraints without the input driving cell, because the model writer
would add the driver's delay to every arc.

The kit has one set of extraction rules, so one SPEF serves SS, TT and FF
alike, and the corner names are links to it.

Each mode's SDC is read on the routed level with its parasitics and written
back flat by OpenSTA. The port budgets count from the register nearest the
mean clock arrival at SS and FF, so the file names that register as a
reference pin and needs no Tcl beyond SDC. The commented sources are in
``constraints/``.

1.1 Building the views
----------------------

The targets below build the views from the routed databases. A view is
rebuilt when its database, its script or its constraints change.

.. table:: Targets

   ========================  ==============================================================
   target                    result
   ========================  ==============================================================
   ``make part-handoff``     the partition's views
   ``make top-handoff``      the top's views, the partition's abstract and models first
   ``make handoff``          both levels' views, each read back
   ``make part-readback``    the partition's read-back alone
   ``make top-readback``     the top's read-back alone
   ========================  ==============================================================

The read-back fails on a missing or empty file, and on any warning or error
of the tool that reads a view. The checks are listed below.

.. table:: Read-back

   ===========  =========  ====================================================================
   view         tool       check
   ===========  =========  ====================================================================
   LEF          OpenROAD   one macro of class BLOCK and every pin with a shape. The session
                           that writes the LEF stops when a supply net has no pin
   UPF          text       supply ports equal to the abstract's supply pins
   netlist      OpenROAD   links against the kit, the SRAM and the partition's SS model, with
                           ports equal to the abstract's signal pins
   SPEF         OpenROAD   read onto the netlist, and every driver without parasitics loads
                           nothing
   SDC          OpenROAD   read onto the netlist with no warning, and defines a clock
   Liberty      OpenROAD   pins equal to the abstract's, every arc from an input or from a
                           forwarded clock output that a clock input drives, an arc to every
                           output that a tie cell does not hold, no infinite value
   GDS          KLayout    one top cell of the level's name inside the abstract's outline, four
                           ``gj_part`` in the top, no empty cell but the SRAM, shapes on every
                           metal of the level
   ===========  =========  ====================================================================

No installed tool reads UPF 2.1, so the UPF is compared with the abstract as
text only.

2 Outline and placement
=======================

Both outlines are rectangles with the origin at the south-west corner. The
sizes below are read from the routed databases.

.. table:: Outlines

   ===========  ==================  ================  =======================================
   level        outline             core              note
   ===========  ==================  ================  =======================================
   ``gj_part``  92.448 x 181.44 um  0.216 um and      the outline frozen with the RTL, 54.1%
                                    0.54 um inside    utilization routed
   ``gj_top``   416.88 x 278.64 um  0.216 um and      1.5 times as wide as high
                                    0.54 um inside
   ===========  ==================  ================  =======================================

The keep-out at the north-east corner of ``gj_top`` is the square of 69.66 um
in the specification, rounded outward to the site and row grid. It spans x
from 346.896 to 416.88 um and y from 207.36 to 278.64 um. It holds no cell,
no row and no wire on M1 to M7 and is kept for the chip's process and
temperature monitor. The top's M9 supply straps cross it.

The partitions stand in one row across the south, in orientation R0. The
channels between them and at the east edge are 11.664 um wide.

.. table:: Partition instances in gj_top

   ===========  ===================  =====================
   instance     south-west corner    north-east corner
   ===========  ===================  =====================
   ``u_part0``  (0.432, 0.576)       (92.880, 182.016)
   ``u_part1``  (104.544, 0.576)     (196.992, 182.016)
   ``u_part2``  (208.656, 0.576)     (301.104, 182.016)
   ``u_part3``  (312.768, 0.576)     (405.216, 182.016)
   ===========  ===================  =====================

Each abstract is blocked over its whole core on every layer that its level
uses. ``gj_part`` leaves M7 and above free, which the top uses over it.
``gj_top`` blocks M1 to M9, so the chip routes no wire across it.

.. table:: Layers

   ===========  =============  =========================================  ===================
   level        signals        supply pins                                blocked
   ===========  =============  =========================================  ===================
   ``gj_part``  M1 to M5       M6 straps 0.288 um wide, each rail every   M1 to M6
                               5.4 um, running east to west
   ``gj_top``   M1 to M7       M9 straps 1.6 um wide, each rail every     M1 to M9
                               10.8 um, running north to south, in the
                               order VDD, VSS, VDDGJ 3.6 um apart
   ===========  =============  =========================================  ===================

3 Pins
======

Every signal pin of ``gj_part`` stands on its north edge on M5, between x =
29.2 and 62.3 um. The ``in_`` pins lie west of the control and scan pins, and
the ``out_`` pins east of them.

The pins of ``gj_top`` are placed by interface as listed below. Spans give
the pin centres along the edge.

.. table:: Pins of gj_top

   ======================================  =====  ===========  =============================
   ports                                   edge   layers       span
   ======================================  =====  ===========  =============================
   ``s_tuple_``                            west   M4, M6       y 192.0 to 201.9 um
   ``clk``                                 west   M4           y 277.6 um
   ``rst_n``                               west   M6           y 201.6 um
   ``s_spill_``                            south  M5, M7       x 93.4 to 104.0 um, first
                                                               channel
   ``m_spill_``                            south  M5, M7       x 301.6 to 311.2 um, third
                                                               channel
   ``m_result_``                           east   M4, M6       y 135.4 to 145.0 um, below
                                                               the keep-out
   ``s_axil_``, ``axil_aclk``,             north  M5           x 204.8 to 345.9 um
   ``axil_rst_n``, ``pm_``, ``scan_``,
   ``test_mode``
   ======================================  =====  ===========  =============================

The top has 1,189 signal pins and the partition 262. Every input is timed
with a ``BUFx2_ASAP7_75t_R`` driver and every output with a 5 fF load.

4 Power
=======

4.1 Rails and bumps
-------------------

The chip supplies three nets. Each must reach the M9 straps of ``gj_top``.

.. table:: Supplies

   =======  =======  ====================================================================
   net      voltage  use
   =======  =======  ====================================================================
   VDD      0.70 V   the top's logic, SRAMs, clamps and power controller, always on
   VDDGJ    0.70 V   the four partitions, switched off by the chip between queries
   VSS      0 V      ground of both, one net joined in metal
   =======  =======  ====================================================================

The drop analysis takes its sources from a bump array at a 50 um pitch with
16 um pads and the origin at (28.0, 15.5) um (``flow/gj_top/bumps.toml``).
Bumps alternate between power and ground as on a checkerboard. A power site
whose centre lies over a partition carries VDDGJ, the other power sites carry
VDD, and no pad touches the keep-out. Each partition holds eight whole pads,
four of them VDDGJ. The chip's bump array must give each rail at least these
sites at these positions, or the static drop of section 8 does not hold.

.. table:: Bump sites

   =======  =====
   net      sites
   =======  =====
   VDD      7
   VDDGJ    16
   VSS      23
   =======  =====

4.2 Power domains
-----------------

``gj_top.upf`` places the four partitions in the domain PD_GJ on VDDGJ and the
rest in PD_TOP on VDD. The partition's own UPF has one domain, whose VDD pin
the top connects to VDDGJ. The kit has no isolation cell, so every partition
output passes an AND gate on VDD whose other input is the inverted clamp
enable, and every partition input is parked at zero while VDDGJ may be off.
The UPF states this with ``-no_isolation``. Neither level has retention or
level shifters, since both rails have the same voltage.

4.3 Power handshake
-------------------

The chip's power manager switches VDDGJ through a four-phase handshake on
``pm_off_req`` (input, asynchronous) and ``pm_off_ack`` (output), as given in
``doc/interface.rst`` section 7. VDDGJ may be off only while ``pm_off_ack`` is
high, and must be on and stable before ``pm_off_req`` falls. The timing at the
ports is listed below in ``clk`` cycles.

.. table:: Handshake timing

   ==============================================  ===============================================
   event                                           timing at the ports
   ==============================================  ===============================================
   ``pm_off_req`` rises                            ``pm_off_ack`` rises once the running pass has
                                                   ended and the partitions are clamped, reset
                                                   and stopped. With no pass running it rises at
                                                   most 7 cycles after the first rising edge of
                                                   ``clk`` with ``pm_off_req`` high, or 8 when the
                                                   synchronizer takes a cycle more. During a pass
                                                   the unit gives no bound, because a pass runs
                                                   to its end
   ``pm_off_req`` falls                            ``pm_off_ack`` falls 275 cycles after the first
                                                   rising edge of ``clk`` with ``pm_off_req`` low,
                                                   or 276 when the synchronizer takes a cycle more
   core reset ends with ``pm_off_req`` low         STATUS.POWERED rises 282 or 283 cycles after the
                                                   first rising edge of ``clk`` with ``rst_n`` high
   ``pm_off_req`` falls during a core reset        ``pm_off_ack`` falls within 3 cycles
   wire from ``pm_off_req`` to its synchronizer    at most 909 ps, no hold requirement
   ``pm_off_ack`` register to port                 at most 909 ps, read through a synchronizer
   ==============================================  ===============================================

The partition reset is held for 16 cycles after the partition clocks start,
and the clamps are released with it. Both are internal to ``gj_top``.

5 Clocks and resets
===================

The chip drives ``clk`` alone. The AXI4-Lite master outside must run on
``axil_aclk``, since a master on its own divider could run in the other
phase. The clocks are listed below.

.. table:: Clocks

   =============  ========================================  =========  =============================
   SDC name       source                                    period     modes
   =============  ========================================  =========  =============================
   ``clk``        port ``clk``                              909 ps     func, func_off, capture
   ``lite_clk``   ``clk`` divided by two, at the test mux   1,818 ps   func, func_off, capture
                  output ``u_lite_mux/Y``
   ``axil_aclk``  ``lite_clk`` forwarded on port            1,818 ps   func, func_off, capture
                  ``axil_aclk``, a sink of its tree
   ``scan_clk``   port ``clk``, from the tester             10,000 ps  shift
   =============  ========================================  =========  =============================

Setup uncertainty is 27 ps and hold uncertainty 8 ps on every clock. Inside
``gj_top`` each partition's ``clk`` pin is driven by its own clock gate of the
power controller.

Both resets are active low and asynchronous at the port, and each passes a
two-stage synchronizer on ``clk``. ``clk`` must run while a reset is held,
because every register but the AXI4-Lite handshake and response registers
resets synchronously. The resets are listed below.

.. table:: Resets

   ==============  ================  =========================================================
   port            minimum length    clears
   ==============  ================  =========================================================
   ``rst_n``       4 ``clk`` cycles  every register on ``clk``, the divider, the partitions,
                                     and the AXI4-Lite interface until two ``lite_clk`` edges
                                     after both resets end
   ``axil_rst_n``  4 ``clk`` cycles  the AXI4-Lite interface alone
   ==============  ================  =========================================================

After a core reset the partitions clear their tables, so the stream inputs
accept nothing and START is rejected until STATUS.POWERED rises, about 300
cycles later. The AXI4-Lite master must be reset with the unit.

6 Port budgets
==============

Each budget is the outside delay of an interface, counted from the mean
clock arrival at the level's registers. It applies to inputs and outputs
alike, with a minimum of 0 ps. The budgets of ``gj_top`` are listed below.

.. table:: Port budgets of gj_top

   ==============================  ===================  ============  ==============
   ports                           func, func_off,      shift         reference
                                   capture
   ==============================  ===================  ============  ==============
   ``s_tuple_``                    360 ps               360 ps        ``clk``
   ``s_spill_``                    450 ps               450 ps        ``clk``
   ``m_spill_``                    450 ps               450 ps        ``clk``
   ``m_result_``                   410 ps               410 ps        ``clk``
   ``s_axil_``                     1,000 ps             1,000 ps      ``lite_clk``
   ``scan_in``, ``scan_out``       364 ps               4,000 ps      40% of the
                                                                      period
   ``rst_n``, ``axil_rst_n``,      909 ps maximum       909 ps        none
   ``pm_off_req``, ``pm_off_ack``  delay, no hold
   ==============================  ===================  ============  ==============

In shift every budget counts from ``scan_clk``. ``axil_aclk`` carries an
output delay of 0 ps that only marks it as constrained.

The budgets of ``gj_part`` split each core cycle with the top, which keeps
450 ps outside the partition on ``in_``, ``out_``, ``ctl_``, ``sts_`` and
``rst``. Its scan ports keep 40% of the period, 364 ps at ``clk`` and 4,000 ps
at ``scan_clk``. The derivation is in ``constraints/gj_part_ports.sdc``.

7 Test
======

Every functional register is a scan flop, except the divider register, the
core reset history that times the divider hold, and the AXI4-Lite handshake
and response registers with the two chains that clear them. The chains are
listed below. No chain crosses the domain boundary, and a partition's
``scan_out`` passes its clamp.

.. table:: Scan chains

   ===========  =====================  ===================  =================
   chains       ports                  registers            length
   ===========  =====================  ===================  =================
   0 to 15      partition *p* holds    ``u_part0`` to       1,031 and 1,032
                chains 4p to 4p+3      ``u_part3``
   16 to 19     ``scan_in[19:16]``,    the top's own, all   3,567
                ``scan_out[19:16]``    on VDD
   ===========  =====================  ===================  =================

The test modes are set at the ports as listed below. VDDGJ must be on during
scan test. While ``test_mode`` is high the clamps are off and the partition
clocks run, and a core reset must follow test mode before the unit is used.

.. table:: Test modes

   ========  =============  ===========  ================================================
   mode      ``test_mode``  ``scan_en``  clock
   ========  =============  ===========  ================================================
   shift     1              1            ``clk`` at 100 MHz from the tester
   capture   1              0            four ``clk`` pulses at 1.1 GHz, launch on capture
   ========  =============  ===========  ================================================

In capture ``lite_clk`` rises at the first and third pulse, so both clocks get
at-speed capture edges, and the queue clock gates follow their enables
(``doc/plan.rst`` section 10).

8 Estimates
===========

The figures below rest on estimates and not on a characterized view.

.. table:: Estimates

   =================================  ==================================================================
   item                               estimate
   =================================  ==================================================================
   SRAM timing                        ``fakeram_256x128`` has a typical view only, used at every corner
                                      with a 10% derate against 5% on the cells. Every SRAM path of the
                                      timing models and sign-off is an estimate
   SRAM power                         2.5 mW for each of the 20 SRAMs
   SRAM layout                        the kit has no SRAM layout, so the SRAM cells in both GDS files
                                      are empty
   static drop                        read at the power of the workload run's first pass (section 9),
                                      with the SRAMs at 2.5 mW. The limit of 3% on each rail
                                      applies at 1.25 times that power and is shared out as 0.3% in the
                                      partition and 2.0% in the top
   =================================  ==================================================================

9 Status
========

Release 1.1 (tag v1.1, sources of 9c93f91) signs off both levels with the
release bars (``runs/release.rst``, section 12). Partition run 18 of
``gj_part`` gives SIGNOFF PASS at the full-rate power window (setup
+20.9 ps, hold 14.7 ps at FF, 36.8 mW, static drop 0.19% on VDD and 0.21%
on VSS). Top run 15 of ``gj_top`` gives SIGNOFF PASS (setup +2.4 ps, hold
+1.5 ps, 207.8 mW at the full-rate window, static drop at most 1.91%). Flat
timing, the port windows and the scan shift, capture, reset and isolation
simulations pass on the same databases.

The items below are met but thin, or rest on a target that is not a
sign-off limit.

.. table:: Margins and targets

   =================================  ========================================  ============  ============
   item                               figure                                    limit         run
   =================================  ========================================  ============  ============
   ``gj_top`` setup and hold          +2.4 ps and +1.5 ps in sign-off; flat     0 ps          top run 15
                                      timing +2.7 ps and +1.5 ps
   ``gj_top`` facing registers        32.9 ps from the mean arrival at SS       45.5 ps       top run 15
   ``gj_part`` hold at FF             14.7 ps, a margin for flat timing and     14 ps target  partition
                                      not a sign-off limit                                    run 18
   static drop of both levels         at most 2.39% scaled by 1.25              3%            top run 15,
                                                                                              part run 17
   =================================  ========================================  ============  ============

The spill output's port buffers sit beside the spill unit in the north
strip, and each output more than 100 um from its buffer has a BUFx12f
repeater halfway to its pin. In release 1.0 the slew at a spill output pin
was at most 218 ps at SS with the 5 fF load of the SDC.

The causes and the work that follows are recorded in ``runs/top_rebuild.rst``,
``runs/closure.rst``, ``runs/top_signoff.rst``
section 15 and in the README. The README's other open items concern the
flow and the size, such as routing that does not repeat exactly at a pinned
thread count, false AXI4-Lite misses in the flow's two-corner sessions, and
about 155,000 placed cells against the scope's estimate of 105,000.

10 Limits of the views
======================

OpenSTA's model writer makes arcs only from clocks defined at ports, and
``lite_clk`` is generated inside the block at the test mux. Left alone, it
gives the ``s_axil_`` inputs no setup or hold check and 39 ``s_axil_``
outputs no arc, and ``axil_aclk`` has arcs from itself only. The model
sessions of ``flow/handoff.tcl`` therefore define ``lite_clk`` on the
``axil_aclk`` port as well, where the outside AXI4-Lite master takes it, so
that the writer relates every AXI4-Lite arc to that pin. The writer still
counts those arcs from the ``clk`` edge, so the script moves each by the
port's arrival (late for setup and clock-to-output, early for hold, with the
common early-to-late spread at the test mux credited), and merges the
port's two arcs from itself into one rising-edge arc from ``clk``. The
arcs hold for the load that the SDC puts on ``axil_aclk``. In a trial on top
run 6's database, before this was in the flow, every AXI4-Lite input check
of the SS model equalled flat timing, and the outputs behaved as described
below. One of three TT models written earlier from one database held
infinite values in the port's arc from itself; the merge drops that table,
and the read-back fails on any infinite value that is left.

The 126 constant outputs of ``gj_top`` are driven by tie cells through a
buffer and have no arc. They are the fixed bits of ``m_result_tdata`` and
``m_spill_tdata`` and bit 0 of each AXI4-Lite response, listed in
``signoff/gj_top.toml``.

Every clock-to-output arc of both levels' models holds only the late
arrival of its launching register, and its hold side takes that arrival
too. Against flat timing of the routed top at SS (netlist, SPEF and SDC of
top run 6's database), hold slack on ``m_result_tvalid``, ``m_spill_tvalid``
and ``s_tuple_tready`` read 25.6 to 43.4 ps larger in the model, and setup
slack 1.9 to 13.0 ps smaller. In the trial of the AXI4-Lite arcs above, the
AXI4-Lite outputs read 17.0 to 40.3 ps more hold slack in the model than
flat, and 12.8 to 15.3 ps less setup slack. Hold at the chip's inputs that these outputs
reach must therefore be checked with ``L.v``, ``L.spef`` and the mode SDC,
not with the models. Input checks agreed exactly.
