..
   ==========================================================================
   own_sim_checks.rst -- gate-level scan, reset and isolation simulations
   ==========================================================================

==========================================
Gate-level scan, reset and isolation runs
==========================================

The results on the routed top of top sign-off run 1, the first run of these
checks on the top's final netlist and database, are in
``runs/top_signoff.rst``, section 5. The sections below record the earlier
runs on stand-in netlists and scratch trees.

1 Checks and inputs
===================

Four simulations in Icarus cover what the sign-off tool does not judge: the
scan shift through every chain, a load and capture with a monitor on
``lite_clk``, the control outputs after minimum-length resets from an
unknown start, and the top with VDDGJ off followed by a query after
power-up. Their make targets are listed below. Each prints one ``PASS`` or
``FAIL`` line and fails on a missing input, a compile error, a crash, a
time-out (``SIM_TIMEOUT``, 5,400 s) or a log without its ``PASS`` line.

.. table:: Make targets

   ==============================  =======================================  ===========================================
   target                          runs on                                  bad-input twin, which must fail
   ==============================  =======================================  ===========================================
   ``sim-scan-part``               ``PART_NETLIST``                         ``sim-scan-part-bad``: one SI tied low
   ``sim-scan-top``                ``TOP_NETLIST`` with ``PART_NETLIST``    the same testbench as above
   ``sim-capture-top``             ``TOP_NETLIST`` with ``PART_NETLIST``    ``sim-capture-top-bad``: divider not held;
                                                                            ``sim-capture-top-gates-bad``: gates open
   ``sim-reset4``                  the RTL                                  ``sim-reset4-bad``: no reset on ``ack_reg``
   ``sim-reset4-top``              ``TOP_NETLIST`` with ``PART_NETLIST``    the same testbench as above
   ``sim-reset-slow-sync``         the RTL                                  ``sim-reset-slow-sync-bad``: no clear
                                                                            chains (``lite_clear`` tied low)
   ``sim-isolation``               ``TOP_NETLIST`` with ``PART_NETLIST``    ``sim-isolation-bad``: one clamp removed
   ==============================  =======================================  ===========================================

The netlists default to the hand-off netlists of both levels, so a run on
the final netlists is ``make -j4 sim-checks``. No final top netlist exists
yet. The partition runs used the frozen copy of its last hand-off netlist
(``PART_NETLIST=build/part_s1/gj_part.v``, 4,121 scan flops). The top runs
used three stand-ins, each written by ``make sim-top-netlist`` from a copy
of a top database with stitched chains. For A and B the project's stitch
script was run on a copy of the placed database in the simulation build
folder. C is the top flow's own stitch stage.

.. table:: Top stand-in netlists

   =====  =================================================  ==========  ==============================
   name   database                                           top flops   top chains
   =====  =================================================  ==========  ==============================
   A      first top placement, RTL before the queue clock    14,466      3,616, 3,617, 3,616, 3,617
          gate change (commit c0ca9f0), stitched here
   B      second top placement, stitched here                14,276      3,569 on each
   C      ``build/gj_top/stitch.odb`` of the top flow        14,278      3,569, 3,570, 3,569, 3,570
   =====  =================================================  ==========  ==============================

Flops and clock gates use the models of ``checks/sim/cells_seq.v``, which
start every flop at a random value (``+seed=N``) or at X (``+x_start``).
The logic cells are the platform's RVT models, copied at run time with the
LVT and SLVT names. The SRAMs use the project's plain-write model.

2 Scan shift
============

With ``test_mode`` and ``scan_en`` high and every other input held at a
random value, a random stream of 2L + 8 bits (L the longest chain) is
shifted into every chain from a random start. The length and inversion of
each chain are measured as the delay and polarity at which ``scan_out``
repeats ``scan_in``, and must equal those traced in the netlist, from
``scan_out`` back through buffers, inverters, clamp gates and the
partitions' own chains. After the last shift every flop must hold the bit
that its chain position gives it. Any X at a ``scan_out`` fails.

.. table:: Scan shift results

   ================  =======  ========================================  ======  ========
   netlist           flops    chain lengths, measured as traced         result  time
   ================  =======  ========================================  ======  ========
   partition         4,121    1,030, 1,030, 1,030, 1,031                pass    49 s
   top, stand-in A   30,950   partitions as above, top 3,616 to 3,617   pass    2,334 s
   top, stand-in B   30,760   partitions as above, top 3,569 each       pass    1,847 s
   top, stand-in C   30,762   partitions as above, top 3,569 to 3,570   pass    1,564 s
   ================  =======  ========================================  ======  ========

No chain inverts, since the stitch stage ends each odd chain on an
inverter. Stand-in A ran with an earlier form of the testbench, whose flop
vectors were continuous assignments, and with seed 5. The partition run
was repeated with seed 2 (54 s, pass). The partition log reads::

   start state: 4121 flops on 4 chains, 2030 ones, 0 unknown
   chain scan_in[3] to scan_out[3]: length 1031 (netlist 1031), inversion 0 (netlist 0), 0 unknown bits
   SCAN PASS

The random start covers the power controller's own scan flops, so a clamp,
a parking gate or a partition clock gate left to them would show as a
broken partition chain.

3 Load and capture
==================

The top is loaded with a random pattern in mode shift. ``scan_en`` then
falls with the clock stopped, rises, and after one more shift falls again,
so that a divider that was not held would hold a one at one of the two
falls. Two pulses of the core clock follow (launch and capture) and the
chains are unloaded. A monitor on the output of ``u_lite_mux`` fails on any
rising edge of ``lite_clk`` that does not come with a rising edge of
``clk``, and on X. The testbench also checks that no flop moves while
``scan_en`` changes, that each flop whose clock pin rose at a pulse took
its D and every other flop kept its value, and that the unload returns
the captured state bit for bit through the traced chain order.

Stand-in B passed in 1,831 s. Its log reads::

   capture 0: 30626 of 30760 flops clocked, 0 wrong
   capture 1: 30760 of 30760 flops clocked, 0 wrong
   unload: 0 bits differ from the captured state
   lite_clk rose 7140 times, each with clk
   CAPTURE PASS

The 134 flops left out at the first pulse are those on ``lite_clk``. In
this pattern the divider did not toggle at the first pulse, as happens
when the loaded reset state holds it, and ``lite_clk`` rose at the second
pulse, on a ``clk`` edge. Every clock gate passes the clock while
``test_mode`` is high, so every other flop took both pulses.

On stand-in C the first run failed on ``FAIL unknown after capture``, with
every other item passed. Every flop and input is known before the first
pulse, so an X after the capture can only come from an SRAM's read data,
which the model makes X after a cycle without a read. The check now lists
such flops and requires the unload to return their X. The changed check
has not yet been run on C.

4 Reset from an unknown start
=============================

Every flop, clock gate latch and SRAM word starts at X, with ``rst_n`` and
``axil_rst_n`` unknown for three cycles and then low together for exactly
four ``clk`` cycles, their minimum length. Stream data, ``tkeep`` and the
AXI4-Lite address and data inputs stay X, and every valid input is low. The
outputs are sampled at every falling edge of ``clk`` for 400 cycles, past
the rise of STATUS.POWERED, and must be known from the deadlines below.
``tdata``, ``tdest``, ``tuser`` and ``rdata`` are left out, because a
receiver reads them only with their valid high.

.. table:: Deadlines of the control outputs

   ============================================  ===============================================
   outputs                                       known from
   ============================================  ===============================================
   ``tready``, ``tvalid``, ``pm_off_ack``        the fourth ``clk`` edge after ``rst_n`` falls
   ``tlast``, ``axil_aclk``                      the fourth ``clk`` edge after ``rst_n`` rises
   AXI4-Lite readies, valids and responses       the fourth ``axil_aclk`` edge after ``rst_n`` rises
   ============================================  ===============================================

The first deadline follows from the rule that a transfer at one of the
first four edges after the reset pin falls belongs to the traffic that the
reset clears. The release passes the same synchronizer, and no ``tlast``
is read before a ``tvalid`` can rise. The AXI4-Lite ports accept a transfer
from the fourth ``axil_aclk`` edge after a core reset. The table below gives
the last edge, counted from the fall of ``rst_n``, at which each output was
still unknown. ``rst_n`` rises after edge 4, so the first two deadlines
fall at edges 4 and 8.

.. table:: Last unknown edge after the fall of rst_n

   ====================  =====  ===============  ===============
   output                RTL    stand-in A       stand-ins B, C
   ====================  =====  ===============  ===============
   ``s_tuple_tready``    1      3                3
   ``m_spill_tvalid``    3      3                3
   ``m_spill_tlast``     6      403, FAIL        6
   ``m_result_tlast``    4      404, FAIL        4
   ``pm_off_ack``        3      3                3
   ``s_axil_awready``    10     14               14
   ``s_axil_bvalid``     10     10               10
   ``axil_aclk``         6      6                6
   ====================  =====  ===============  ===============

The RTL passed in 1 s, stand-in B in 45 s and C in 48 s. Stand-in A
failed::

   FAIL m_result_tlast is x at clk edge 8 after rst_n fell
   FAIL m_spill_tlast is x at clk edge 8 after rst_n fell
   RESET FAIL (build/simD/s1/reset_top, 40 s, vvp status 0)

Its queues loaded the head register only when a row arrived, so the
``tlast`` bit of an empty output queue kept its start value until the first
row. Since commit c0ca9f0 the head loads in every cycle in which it is
free, and B and C, built after it, pass.

5 VDDGJ off and power-up
========================

``checks/sim/gj_part_domain.v`` takes the place of ``gj_part`` under the top.
It wraps the partition's netlist and, while its supply flag is low, drives
every partition output to X, gives every input X inside the domain (so the
clock pin goes to X and every flop loses its state) and fills the four way
SRAMs with X. The top starts from a random state, is reset and powers up.
``pm_off_req`` rises, and once ``pm_off_ack`` is high the supply flag falls
for 200 cycles. In that time every top register, every control output and
every data bus with its valid high must stay known, ``pm_off_ack`` must stay
high, STATUS must read POWERED low and OFF_REQ high, and every partition
input must be parked (data inputs and ``test_mode`` at 0, ``rst`` at 1, the
clock stopped low).

Registers that were already X before the supply flag fell are listed and
left out. They are ``u_spill/beat_word`` (128 bits) and, on B and C, the
head of the spill output queue (128 bits), which load the staging SRAM
read data in every cycle, and the SRAM model makes that data X in a cycle
without a read. ``scan_out`` is held to the bits that were known at that
moment. On C the first run failed with ``FAIL scan_out is
xx100000000000000000``, because chains 18 and 19 end on such registers
and ``scan_out`` is undefined in functional mode.

The supply flag then rises, ``pm_off_req`` falls ten cycles later and the
testbench waits for ``pm_off_ack`` to fall and STATUS.POWERED to rise. A
level-0 pass of six beats (24 tuples of 10 random keys, random 32-bit
values) is started by a write of CTRL, and every result row must carry the
key's count and 48-bit sum, with no spill, IN_COUNT at 24 and RESULT_COUNT
equal to the rows seen. From the power-up on, the same known-value checks
apply.

.. table:: Isolation runs

   ==========  ========================  ==========================  ===========  ======  ======
   netlist     registers left out        ``pm_off_ack`` fell after   result rows  result  time
   ==========  ========================  ==========================  ===========  ======  ======
   stand-in A  128                       277 edges                   8            pass    88 s
   stand-in B  256                       277 edges                   8            pass    109 s
   stand-in C  256                       277 edges                   8            pass    165 s
   ==========  ========================  ==========================  ===========  ======  ======

The 277 edges include the first edge at which ``pm_off_req`` is low, so
``pm_off_ack`` fell 276 cycles after it, as the specification allows.

6 Bad inputs
============

Each check was run once on an input with one fault, made in the build
folder by ``checks/sim/gate_netlist.py edit`` or by ``sed``. Every run
failed as listed below.

.. table:: Bad-input runs

   ===============================  =================================================  ==============================================
   target                           fault                                              result
   ===============================  =================================================  ==============================================
   ``sim-scan-part-bad``            SI of ``gen_way[3].u_way/read_row[17]`` tied       ``FAIL scan_out[2] does not return the pattern
                                    low, chain 2 (partition)                           at any length``, ``FAIL 264 flops hold a bit
                                                                                       other than their chain position gives``
   ``sim-capture-top-bad``          D of ``u_clkdiv/u_lite_div`` joined to its QN,     ``FAIL lite_clk rises at 35717.002 ns with no
                                    so the divider runs during shift (stand-in B)      clk edge, while scan_en falls``, ``FAIL state
                                                                                       moved while scan_en fell (2)``
   ``sim-capture-top-gates-bad``    SE of all 422 clock gates of the top's flops       ``FAIL 12530 flops behind a queue clock gate
                                    tied high, as when the queue gates took            whose test enable is not low before pulse 1``,
                                    ``test_mode`` (final netlist of 9c93f91)           and at pulses 2 to 4; 0 of 12,530 gated flops
                                                                                       behind a closed gate (9,841 on the unedited
                                                                                       netlist)
   ``sim-reset4-bad``               ``ack_reg`` without its reset (RTL copy)           ``FAIL pm_off_ack is x at clk edge 4 after
                                                                                       rst_n fell`` and at every later edge shown
   ``sim-reset-slow-sync-bad``      ``lite_clear`` tied low in ``gj_reset`` (RTL       ``FAIL core reset, core synchronizer slow,
                                    copy at c629c8e), so the response registers        lite_clk falling at the reset's first clk
                                    clear only at a ``lite_clk`` edge that sees        edge: s_axil_bvalid is 1 at axil_aclk edge 1
                                    ``lite_rst``                                       after the pins rose, before a write
                                                                                       request``; ``SLOWSYNC FAIL: 42 errors``
   ``sim-isolation-bad``            clamp gate of ``u_part0.out_valid`` with its       ``FAIL register g_out[0].u_queue/g_slot[0].
                                    enable input tied high (stand-in C)                data[100] unknown at 280.380 ns with VDDGJ
                                                                                       off``, then ``m_result_tvalid`` and
                                                                                       ``m_spill_tvalid`` unknown
   ===============================  =================================================  ==============================================

The scan run kept the chain map of the unedited netlist, so that the cut
is judged against the chains the netlist should have. Traced on the cut
netlist itself, the map stops with ``chain 2: net 1'b0 has no driver``. A
missing netlist stops a target with ``build/nothing/gj_part.v not found``,
and ``SIM_TIMEOUT=10`` on the partition gave ``SCAN FAIL (..., 10 s, vvp
status 124)``. The capture monitor caught the edge at the second fall of
``scan_en``, one shift after the first, where the free divider held a one.
The same clamp fault on stand-in B failed in the same way, and left the
query with no result rows.

7 Open and not run
==================

No check has run on the final netlist of the top, which is not yet
written, nor on the partition's new hand-off netlist. The stand-ins have
no clock tree, hold buffers or routing repair. Every run is zero-delay,
with flops switching 20 ps after their edge and the ``lite_clk`` divider at
once. A top shift or capture run takes 26 to 31 minutes with up to four
runs side by side. Every top run used seed 1 but stand-in A's shift run
(seed 5). The reset check applies both resets together from one unknown
start, and does not stagger them or repeat the run within a transfer. The
capture check runs on the top only, and one pattern only.
