..
   ==========================================================================
   plan.rst -- specification of the groupjoin aggregation unit
   ==========================================================================

=====================================
Groupjoin aggregation unit: datasheet
=====================================

The groupjoin unit aggregates (key, value) tuples by key for a database
analytics accelerator. A 256-bit AXI4-Stream brings four tuples a beat. The top
level ``gj_top`` hashes each key and steers it through a 4x4 crossbar to one of
four partitions. Each partition ``gj_part`` holds a group table of ``WAYS``
ways in single-port SRAMs, one row per group (key, count, 48-bit sum), and
updates it in a six-stage lookup pipeline. A tuple whose set is full leaves as
a partial aggregate row, is staged by sub-partition in the top's SRAMs and
bursts out on a spill stream. Later passes read the spilled rows back and merge
them into the cleared tables. At the end of each pass the tables are drained
onto a result stream.

The unit is built in ASAP7 at 1.1 GHz as two hardened levels. The partition is
placed four times (``u_part0`` to ``u_part3``) on the switchable supply VDDGJ.
The top stays on VDD.

Ports, formats, registers and the outcome of meeting requests are given in
``doc/interface.rst``. This document gives the structure, clocking, floorplan
and budgets.

1 Units and data flow
=====================

The units are listed below in the order in which data passes through them.

.. table:: Units

   ================  =======  ===========================  ================================================================
   unit              level    RTL                          function
   ================  =======  ===========================  ================================================================
   ingress           top      ``gj_ingress``               splits a beat into four lanes. Tuple *i* goes to lane *i*.
                                                           The two rows of a read-back beat go to lanes 0 and 1 on even
                                                           beats and to lanes 2 and 3 on odd beats
   hash              top      ``gj_hash``                  one per lane, pipelined. Gives partition, set, sub-partition
                                                           and starting way from the pass level's window
   crossbar          top      ``gj_xbar``                  lane queues, one round-robin arbiter per partition and an
                                                           8-row queue in front of each partition
   lookup            part     ``gj_part``                  read, compare, update and write of section 2
   drain             part     ``gj_part``                  reads each set, emits its valid rows and writes it cleared
   clamp             top      ``gj_clamp``                 one AND gate a partition output bit, and parking of the inputs
   spill sequencer   top      ``gj_spill``                 pairs spilled rows, stages them in four SRAM rings and bursts
                                                           them onto ``m_spill``
   result emitter    top      ``gj_result``                packs drained rows into beats of two rows
   control           top      ``gj_ctrl``                  AXI4-Lite registers, pass sequencer and counters
   power controller  top      ``gj_power``                 handshake, clamps, partition clock gates and reset
   clocks, resets    top      ``gj_clkdiv``, ``gj_reset``  ``lite_clk`` divider and test mux, reset synchronizers
   ================  =======  ===========================  ================================================================

2 Partition lookup pipeline
===========================

A lookup reads every way of its set in one cycle and writes one way five
cycles after the port. The SRAMs have a single port, so a read and a write of
one SRAM cannot share a cycle. Reads have priority.

.. table:: Lookup stages

   =====  ========================================================================
   stage  action
   =====  ========================================================================
   P0     input register
   P1     read of every way at the set address
   P2     SRAM access
   P3     key compare, hit or first free way from the starting way, forwarding
   P4     count and sum update, one-cycle forwarding of the 48-bit sum
   P5     write, or entry into the way's write buffer
   =====  ========================================================================

Each way has a write buffer of two entries, drained in cycles without a read.
Each entry carries a deadline, the cycle in which its lookup was in P0 plus
seven. When an entry would miss its deadline, ``in_ready`` falls one cycle
ahead, so the following cycle has no read and an accepted lookup always reads
in the cycle after P0. The latency from the port to the write is five cycles
and never more than seven. An assertion in the RTL checks the bound in every
simulation.

Every lookup must see the newest row of its set. A row can reach an SRAM after
a lookup's read was sampled and before that lookup reaches P3, from P5 or from
a draining buffer entry. Each way therefore keeps the rows it wrote in the
previous two cycles, and P3 compares its set with those rows, with P4, P5 and
the write buffers, and takes the newest for each way. P4 forwards the sum of a
back-to-back update of the same group to itself in one cycle. This loop is the
partition's critical path.

Spilled and drained rows leave through an output queue. ``in_ready`` admits a
lookup only when the queue has room for it and for every lookup in P1 to P4,
so a lookup never waits in P1 and backpressure never stalls P2 to P5. After its reset the partition clears its 256 sets in 256
cycles with ``in_ready`` low.

3 Size
======

``WAYS`` sets the size and is 4, with 20 SRAMs. The scope's figure of
about 105,000 placed cells was an estimate, and the built unit departs from
it: it comes to about 155,000 placed cells without taps and fill. Three
ways would come nearer the estimate, but a three-way partition is 72.576 um
wide, and four of them leave a strip 30.1 um high at the top's 1.5 to 1
outline against the 84 um of an upright staging SRAM (``runs/sizing.rst``).
Nothing is added to or removed from the function to move the count.

The partition's outline froze with the RTL at 92.448 x 181.44 um. The top
needs partitions at least that wide to hold the staging SRAMs above them
with channels of at most 12 um, so the partition keeps that width since its
outputs were registered, at the utilization given in ``doc/integration.rst``
section 2.

The table gives the cells by unit, without taps and fill. The partition's
figures come from its routed database and the top's from its placed
database, before the clock tree and hold repair add about 11,000 cells
(8,673 hold buffers at the tree stage, section 9 of
``runs/closure.rst`` gives their causes).

.. table:: Cells by unit

   ===============================  ==============  ===============================================
   unit                             placed cells    contents
   ===============================  ==============  ===============================================
   partition ways (4)               13,006          row slots, write buffers and forwarding
   partition output queue           4,208           eight rows of 117 bits
   partition top level              5,274           pipeline registers, control, buffers
   partition, all                   22,488          synthesized 20,722
   four partitions                  89,952
   top crossbar (``u_xbar``)        22,942          four partition queues of eight 125-bit rows
   top spill (``u_spill``)          13,992          staging queues and the spill sequencer
   top control (``u_ctrl``)         3,751           pass sequencer and AXI4-Lite
   top ingress and hash             3,408           lane queues of eight rows
   top output queues (``g_out``)    2,856           two-row queue at each partition output
   top result emitter               2,755
   top clamps, power, reset         1,300
   top level buffers                3,533           port and repair buffers at placement
   top, placed                      54,537          synthesized 52,936
   unit, placed                     about 144,500
   unit, with the top's tree and    about 155,000
   hold buffers
   ===============================  ==============  ===============================================

The top's register queues set its size: about 13,900 flip-flops whose
depths follow from the read-back rate (``runs/readback_rate.rst``).

4 Throughput and latency
========================

Throughput is two tuples a core cycle in a level-0 pass and two rows a core
cycle in a read-back pass, for evenly spread keys with every output ready.
Each partition then needs 0.5 lookups a cycle. With every lookup writing, the
issue rule of section 2 sustains about 0.66.

5 Memories
==========

All memories are the kit's ``fakeram_256x128`` (single port, 256 words of 128
bits, 16.72 x 84 um, pins on the left edge on M4). The kit gives a typical
timing view only, so its timing carries a 10% derate and every figure that
rests on it is an estimate.

.. table:: Memories

   ===============  =======  ======  ===============================================
   instance         level    count   use
   ===============  =======  ======  ===============================================
   way SRAMs        gj_part  WAYS    one way of the group table, 256 sets
   staging SRAMs    gj_top   4       one ring of spilled rows per sub-partition
   ===============  =======  ======  ===============================================

A staging word holds two spilled rows of one sub-partition as key and 32-bit
value, because every spilled row has a count of one. One write and one read
then move two rows, so a spill spread evenly over the four rings needs half of
each SRAM's bandwidth at the full spill rate. A spill into one ring alone is
held to one row a cycle by that ring's single port. A burst is 16 beats, or
the rest of a ring when a pass ends.

Every simulation of the project uses its own model of ``fakeram_256x128``
(``sim/fakeram_256x128.v``) with a plain write, because the kit's model ORs a
write into the old word.

6 Clocks
========

The clocks are listed below.

.. table:: Clocks

   ==========  ===================================================  =========  ================
   SDC name    source                                               period     domain
   ==========  ===================================================  =========  ================
   clk         port ``clk``                                         909 ps     core
   lite_clk    ``clk`` divided by two, on the gate after the        1,818 ps   AXI4-Lite
               divider register
   axil_aclk   ``lite_clk`` forwarded on port ``axil_aclk``         1,818 ps   outside master
   scan_clk    port ``clk`` in mode shift                           10,000 ps  every register
   ==========  ===================================================  =========  ================

``clk`` and ``lite_clk`` are related and timed together, so transfers between
them need no synchronizer. ``axil_aclk`` is a sink of the ``lite_clk`` tree,
balanced to the mean arrival at the AXI4-Lite registers, and the ``s_axil_``
ports are timed against ``lite_clk`` at that arrival. An outside master on its
own divider could run in the other phase, so the forwarded clock is the only
one that it may use.

The divider is held at zero while ``scan_en`` is high. In mode shift a test
mux passes ``clk``. Both inputs of the mux are then low whenever ``scan_en``
changes with the clock stopped, so no spurious ``lite_clk`` edge occurs
between shift and capture. The ``lite_clk`` waveform in capture is given in
section 10.

7 Resets
========

Every register has a synchronous reset, because no ASAP7 scan flop has an
asynchronous one. The AXI4-Lite handshake and response registers and the two
chains that clear them have an asynchronous clear as well, so they are not
scan flops (section 10). The resets are listed below.

.. table:: Resets

   ===========  ==============  =============================================  ================
   reset        port            clears                                         minimum length
   ===========  ==============  =============================================  ================
   core         ``rst_n``       everything on ``clk``, the divider, and the    4 ``clk`` cycles
                                partitions through ``part_rst``
   AXI4-Lite    ``axil_rst_n``  the AXI4-Lite interface on ``lite_clk``        4 ``clk`` cycles
   partition    ``rst``         one partition, driven by the power controller  16 ``clk`` cycles
   ===========  ==============  =============================================  ================

Both port resets are asynchronous at the port and pass a two-stage
synchronizer on ``clk``, which never stops. Four cycles cover the
synchronizer's two stages and a sampling edge with a cycle to spare.

The AXI4-Lite handshake and response registers (``awready``, ``wready``,
``bvalid``, ``bresp``, ``arready``, ``rvalid`` and ``rresp``) do not wait for
the synchronizers, because ``lite_clk`` may give no edge during a reset. Each
reset pin clears its own two-stage chain in ``gj_reset`` at once, and the
registers are held cleared until both chains have let go, at the second
rising edge of ``clk`` with both pins high. The AXI4-Lite reset holds them
from then on. A response from before a reset is therefore never offered
after a reset of at least the minimum length, in either ``lite_clk`` phase.

In functional mode the core reset holds the divider from its first cycle
after the synchronizer, so ``lite_clk`` stops low within a reset of the
minimum length, and in test mode the hold waits three more cycles (section
10). Because ``lite_clk`` stops, the AXI4-Lite reset is held until
``lite_clk`` has given two edges after both resets end, and an AXI4-Lite
reset that falls inside a core reset is still applied. The divider restarts
in a fixed phase when the core reset ends. ``doc/interface.rst`` section 6
gives the edges.

8 Modes
=======

The modes are listed below. Each is signed off at SS with maximum RC and at FF
with minimum RC.

.. table:: Modes

   ==========  ================================================  ==================
   mode        case analysis                                     clocks
   ==========  ================================================  ==================
   func        ``test_mode`` 0, ``scan_en`` 0                    clk, lite_clk
   func_off    as func, clamps on, partition clock gates off     clk, lite_clk
   shift       ``test_mode`` 1, ``scan_en`` 1                    scan_clk
   capture     ``test_mode`` 1, ``scan_en`` 0                    clk, lite_clk
   ==========  ================================================  ==================

The partition has the modes func, shift and capture.

9 Power sequencing
==================

The partitions form the domain VDDGJ and the top stays on VDD. The library has
no isolation cells, so every partition output passes an AND gate on VDD whose
other input is the inverted clamp enable, and every partition input is parked
at zero while VDDGJ is off. The UPF (``upf/``) describes both domains.

The handshake on ``pm_off_req`` and ``pm_off_ack`` is given in
``doc/interface.rst`` section 7. The clamps are released in the cycle in which
the partition reset is released, since every partition output is then at its
reset value and ``in_ready`` stays low while the table clears. ``pm_off_ack``
falls once every partition's ``in_ready`` has risen. While ``test_mode`` is
high the clamps are off, the inputs are not parked and the partition clock
gates are on, so scan test runs with VDDGJ on and the power controller's own
scan flops cannot break the partition chains.

10 Test
=======

Every functional register is a scan flop, except the divider register
(``u_lite_div``), the three-stage history of the core reset that times the
divider hold (``rst_history``), and the AXI4-Lite handshake and response
registers with their two clear chains (section 7). None of them is in a
chain. The divider and the history are cleared while ``scan_en`` is high,
and the others have an asynchronous clear, which no scan flop of the kit
has. Each partition has four chains and the top four, so the top has 20
chain ports. No chain crosses the domain boundary, and a partition's
``scan_out`` passes its clamp. Chains are stitched by placement.

Mode capture launches and captures on the core clock for launch-on-capture
transition test, as described by the transition fault model (Waicukauski et
al., Transition fault simulation, ITC 1986, section on the two-pattern test).
A capture gives four ``clk`` pulses with ``scan_en`` low. The queue clock
gates take ``scan_en`` as their test enable, so they stand open in shift and
follow their enables in capture, and the patterns reach the enable logic at
speed. Only the partition clock gates, whose test enable is ``test_mode``,
stand open in capture. The divider leaves shift at zero, and the hold cannot
act before the fourth pulse because the reset history starts cleared, so the
``lite_clk`` waveform below does not depend on the loaded pattern.

.. table:: ``lite_clk`` in capture

   =====  ============  =============  ============================================
   pulse  ``lite_clk``  divider after  paths captured across the clocks
   =====  ============  =============  ============================================
   1      rises         1              none
   2      falls         0              ``lite_clk`` to ``clk``, launched at pulse 1
   3      rises         1              ``clk`` to ``lite_clk``, launched at pulse 2
   4      falls         0              ``lite_clk`` to ``clk``, launched at pulse 3
   =====  ============  =============  ============================================

``clk`` to ``clk`` paths are captured at every pulse after the first, and
``lite_clk`` to ``lite_clk`` paths launched at pulse 1 are captured at pulse 3.
The capture mode therefore keeps the functional definition of ``lite_clk``,
``clk`` divided by two.

11 Floorplan
============

The top is a rectangle 1.5 times as wide as it is high, with a square keep-out
at the north-east corner for the process and temperature monitor. The keep-out
is a quarter of the height on a side and holds no cell and no wire below M8.
The four partitions stand in one row across the south, 12 um apart, with a
12 um channel between the last partition and the east edge. A logic strip runs
along the north from the west edge to the keep-out. It holds the ingress, hash
and crossbar at its west end near ``s_tuple``, each partition's crossbar port
and clamps above that partition, the four staging SRAMs upright in two pairs,
each with its pins facing a column of staging logic between its two SRAMs, and
the result emitter and control at its east end.

Inside a partition the way SRAMs stand in two columns against the east and
west edges, pins facing a central logic column, with the ports at its north
end.

The partition's outline follows from the trial synthesis. The height holds
two SRAMs (168 um) and a 12 um band of port logic at the north, 181.44 um on
the row grid. The width gives 54% utilization of the core by cells, taps and
SRAMs. At ``WAYS`` = 4 the first synthesis gave 22,600 cells of 2,852 um2
and four SRAMs of 1,404 um2 each, so the partition is 92.448 x 181.44 um.

The top's outline follows from the partitions. The partition pitch is its
width plus the 12 um channel, rounded down to the 0.432 um site, so the
channels are 11.664 um. The width adds the east channel, and the height is
the width over 1.5 on the row grid, which gives 416.88 x 278.64 um. The
keep-out is a quarter of the height, 69.66 um on a side after rounding
outward to the site and row grid. Above the 11.664 um channel over the
partitions the strip is 84.42 um high, so an 84 um staging SRAM stands upright
across it with no halo above or below. In each pair the west SRAM is mirrored
(MY) and the east one is R0, 20 um apart, and the pairs stand back to back. The
group ends at the west edge of the third channel, where spilled rows leave for
``m_spill``, so it spans 190.08 to 300.98 um.

.. table:: Layers

   =======  ===========  =====================================================
   level    signals      power
   =======  ===========  =====================================================
   gj_part  M1 to M5     rails M1 and M2, straps M5 and M6, pins on M6
   gj_top   M1 to M7     straps M5 to M7 in the strip, M7 over the partitions,
                         M8 and M9 mesh
   =======  ===========  =====================================================

Both rails enter from a bump array at a 50 um pitch. Sites over a partition
carry VDDGJ and VSS, the other sites VDD and VSS, and no site lies over the
keep-out.

12 Budgets
==========

The budgets are listed below.

.. table:: Budgets

   ======================================  =============================================
   item                                    budget
   ======================================  =============================================
   setup and hold uncertainty              27 ps and 8 ps, in every mode
   on-chip variation                       5% early and late, 10% on the SRAMs
   partition latency                       at most 7 cycles from ``in_`` to the write
   partition utilization                   54%
   top channels                            at most 12 um
   SLVT share                              at most 25% of cells, at each level
   static drop at the window's power       gj_part 0.3%, gj_top 2.0%
   hold repair target in the partition     14 ps
   SRAM power                              2.5 mW each, as an estimate
   ======================================  =============================================

The static drop limit is 3% on each rail at 1.25 times the power of a level-0
pass with every partition and the spill stream at full rate. That power is
taken over a window of the testbench's workload run, which opens once every
set of every table holds ``WAYS`` groups and lasts 768 ``s_tuple`` beats
(1,536 cycles). Each beat in the window brings one tuple for each partition,
to four different sub-partitions and spread over the sets, at one beat every
two cycles. Every tuple finds its set full and spills, so each partition takes
0.5 lookups a cycle and ``m_spill`` carries a beat every cycle. The run fails
when the window takes fewer than 1.9 tuples or 0.95 ``m_spill`` beats a cycle.

The drops of the two levels add, so 2.4% is shared out: 0.3% in the partition
and 2.0% in the top give 2.3%, and 2.3% x 1.25 = 2.9%.

Hold inside a partition reads 4 to 6 ps worse in flat timing than in the block
alone, so the partition repairs hold to 14 ps while the constraints keep 8 ps.
