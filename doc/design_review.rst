..
   ==========================================================================
   design_review.rst -- findings against the plan and their fixes
   ==========================================================================

=====================
Groupjoin plan review
=====================

The plan of the groupjoin unit was reviewed before design work by working
concrete cases through it: area and pins against the floorplan, timing
budgets across boundaries and corners, clocks, power and the design's own
hazards. Thirteen faults were shown, each with a failing case, and a second
reading of the plan gave four more (DR-14 to DR-17). The revision made after
the first full pass of both levels was reviewed in the same way, with the
built design beside the plan, and gave five more (DR-18 to DR-22). Two
more came from cases worked through release 1.0 (DR-23 and DR-24). Every one
was fixed in the plan, and the specification (doc/plan.rst, doc/interface.rst)
carries the fix.

1 Findings
==========

The table gives each finding, its severity, the fix and the test or run that
covers it.

.. table:: Review findings

   =====  ========================================  ========  ==============================================  ==========================================
   id     failing case                              severity  fix                                             covered by
   =====  ========================================  ========  ==============================================  ==========================================
   DR-1   A lookup writes way *w* of set *S* one    high      Each way keeps the rows it wrote in the last    Murphi model ``model/lookup.m`` (no lost
          cycle after a second lookup of the same             two cycles, and the compare stage P3 checks     update); testbench run ``test=group_gaps``
          key read *S*. At P3 the row is in no                them with P4, P5 and the write buffers,         (one group at gaps of 1 to 4 cycles with
          stage or buffer, so the second lookup               newest first                                    forced buffer drains)
          adds to a stale count or inserts twice
   DR-2   Read-back rows on two fixed lanes lose a  high      Read-back rows alternate between lanes 0 and 1  ``FIGURE pass2_rows_per_kcycle`` of the
          slot whenever both heads target one                 and lanes 2 and 3 on alternate beats, and each  workload run, at least 2,000
          partition, limiting a read-back pass to             partition has an 8-row queue
          about 1.6 to 1.75 rows per cycle
   DR-3   A read held back for a forced drain       medium    Each write-buffer entry carries a deadline      RTL assertion of port-to-write latency at
          delays an accepted lookup, whose write              (P0 cycle plus 7), and ``in_ready`` falls one   most 7 in every testbench run; the same
          then lands 8 to 10 cycles after the                 cycle ahead of a forced drain, so an accepted   bound in ``model/lookup.m``
          port                                                lookup always issues next
   DR-4   A spilled row leaves its partition        medium    ``in_`` carries set, starting way,              Spill runs check ``m_spill_tdest`` and
          without its sub-partition, and ``in_``              sub-partition and level from the lane hash,     ``m_spill_tuser`` of every row against
          lacks the set and starting way                      and ``out_`` returns sub-partition and level    the reference model
   DR-5   After power-up the top waits for a        medium    The clamps open when the partition reset is     Murphi model ``model/power.m`` (no
          status that passes through the clamps               released, and ``pm_off_ack`` falls once every   deadlock); testbench run ``test=power``
          it still holds, so ``pm_off_ack`` never             partition's ``in_ready`` has risen              with a query after power-up
          falls
   DR-6   In shift mode the clamp, parking and      high      While ``test_mode`` is high the clamps and      Scan shift simulation through every chain
          clock-gate enables are scan flops that              parking are off and the partition clock gates   from a random start state
          follow shifted data, breaking the                   are on
          partition chains
   DR-7   An outside AXI4-Lite master on its own    high      ``lite_clk`` is forwarded on ``axil_aclk``, a   Sign-off timing of the ``s_axil_`` ports
          divider may run in the opposite phase               sink of the ``lite_clk`` tree balanced to the   in func, func_off and capture; an own
          and lose 909 ps of a 1,818 ps period                mean arrival at the AXI4-Lite registers         check of the forwarded clock's arrival
   DR-8   The core reset stops ``lite_clk``, so a   medium    ``axil_rst_n`` is synchronized on ``clk``, and  Testbench run ``test=reset_core``: the
          synchronous AXI4-Lite reset inside it is            the AXI4-Lite reset is held until ``lite_clk``  AXI4-Lite reset inside a core reset,
          never applied and a stale write address             has given two edges after both resets end       mid-transfer, then a write and read-back
          pairs with new data
   DR-9   The test mux moves from ``clk`` to a      medium    The divider is kept out of the chains and held  Scan simulation of a load and a capture,
          divider holding one, so ``lite_clk``                at zero while ``scan_en`` is high               checking that ``lite_clk`` does not rise
          rises with no ``clk`` edge as                                                                       while ``scan_en`` falls
          ``scan_en`` falls
   DR-10  With one row of VDD bumps fed at single   high      The bump origin gives each partition eight      Sign-off ``ir`` at both levels at the
          points, the top's scaled drop reads 1.8             sites and the strip at least four VDD sites,    workload's power
          to 4.5% against its share                           each bump feeds several points under its pad,
                                                              and the shares are 0.3% (partition) and 2.0%
                                                              (top)
   DR-11  Four 88 um partitions 12 um apart leave   medium    A 12 um east channel, with the top outline      Global route of the top with no overflow,
          5 um at the east edge, about 240 tracks             widened to fit                                  and the floorplan check of channel widths
          for 259 result nets
   DR-12  Hold in a partition reads 4 to 6 ps       low       Partition hold repair targets 14 ps, with the   Flat timing script at the fast corner
          worse in flat timing than alone, so a               sign-off constraints keeping 8 ps
          partition closed at +2 ps fails flat
   DR-13  The kit's SRAM simulation model ORs a     low       The project's own model of                      Isolation simulation with unknown SRAM
          write into the old word, so a cleared               ``fakeram_256x128`` with a plain write is used  contents at power-off, then a clear and
          row keeps stale bits                                in every simulation and named in the sign-off   a query
                                                              configuration
   DR-14  The staging SRAMs stand turned 90         high      Every SRAM, in the top and in the partitions,   Floorplan check, orientation rule: every
          degrees in the strip. A FinFET process              stands upright (R0, R180, MX or MY), and the    SRAM and hardened block placed R0, R180,
          allows no turned memory, so an R90 or               strip is laid out for upright staging SRAMs     MX or MY
          R270 macro is illegal and the layout
          cannot be signed off
   DR-15  A core reset comes while ``pm_off_req``   high      A core reset with ``pm_off_req`` high           Testbench run ``test=power``: a core reset
          and ``pm_off_ack`` are high and VDDGJ is            completes the power-off and keeps the           with both high, then ``pm_off_ack``,
          off. If the reset powered the partitions            partitions off, clamped and acknowledged until  STATUS.POWERED and quiet streams checked
          up, the clamps would open and                       the request falls                               for longer than a power-up takes, then
          ``pm_off_ack`` would fall with no supply                                                            power-up and a query
   DR-16  A lookup waits in P1 while the output     high      ``in_ready`` admits a lookup only when the      Partition unit bench
          queue is full of spilled rows. Every                output queue has room for it and for every      ``test=backpressure``: queue full and held
          write behind it slips, and a buffered               lookup in P1 to P4, so a lookup never waits in  10 cycles or more with hits offered back
          row misses its seven-cycle deadline                 P1                                              to back, RTL latency assertion, totals
                                                                                                              after a drain
   DR-17  A read-back pass ends on                  high      A read-back pass accepts exactly READ_BEATS     Testbench run ``test=spill``: read-backs
          ``s_spill_tlast``. It ends after the                beats, written from the SUB_BEATS count of the  of 40 beats in three bursts and of an
          first burst of a sub-partition of                   pass that spilled the sub-partition. At 0 the   empty sub-partition, the next pass's beats
          several bursts, because                             input ends at once                              offered behind each budget
          ``m_spill_tlast`` marks every burst, and
          never ends for an empty one, which sends
          no beat
   DR-18  A divider hold gated off by               medium    The hold stays in test mode. Only the           Testbench run ``test=testmode_reset``: six
          ``test_mode`` lets the divider run                  divider's reset history leaves the chains, and  core resets of 4 to 9 cycles in test mode,
          through a core reset given in test mode.            it is cleared while ``scan_en`` is high         ``test_mode`` falling 10 to 350 cycles
          When ``test_mode`` falls with no further                                                            after each, the restart phase, writes and
          reset, the pass sequencer's copy of the                                                             reads of ``READ_BEATS``, CONFIG and CTRL,
          ``lite_clk`` phase is inverted in about                                                             and a pass
          half of the exits, and every AXI4-Lite
          read returns the previous read's data
   DR-19  With two capture pulses ``lite_clk``      medium    A capture gives four ``clk`` pulses.            Scan capture simulation
          rises at the first and falls at the                 ``lite_clk`` rises at the first and third,      ``sim-capture-top``: every flop's clock
          second, so no path into ``lite_clk``                and the divider ends at zero                    and D at each pulse, ``lite_clk`` rising
          registers is captured at speed                                                                      at pulses 1 and 3 and low after, from a
                                                                                                              load with the core reset asserted; the
                                                                                                              testbench's capture check in
                                                                                                              ``test=reset_core``
   DR-20  ``out_`` comes from an 8-to-1 mux on      medium    The output queue has a head register, which     Partition unit bench ``test=queue_full``
          the output queue's read index and                   counts as one of its eight entries in the       (queue held full, exactly eight rows
          ``out_valid`` from a count compare,                 credit rule of ``in_ready``                     taken, ``in_ready`` low and ``out_``
          582.7 ps at SS in an earlier partition                                                              unchanged while held, no row lost or
          trial, later than the ``sts_busy`` arc                                                              repeated) and ``test=backpressure``; the
          that the revision removes                                                                           workload run's rates; top sign-off setup
                                                                                                              on paths out of the partitions
   DR-21  Routing only the changed nets stopped     medium    Every ECO round extracts and times the whole    Each ECO round's record, with its
          on DRT-1231 at an untouched scan enable             design again, and routes incrementally only     extraction and timing after the round
          net, and incremental global routing                 where the router completes it
          crashed twice, so a round held to
          incremental routing stalls. A new
          buffer also changes its neighbours'
          coupling
   DR-22  The revision gave about 160,000 cells     low       The size is stated as a departure from the      The specification's size section, and the
          as if no requirement moved, and                     scope's estimate with its accounting by unit,   tree stage's record with its hold buffer
          expected the new clock tree to remove               and hold repair acts only on real misses        count and causes
          the hold buffers, whose recorded causes
          (two-corner sessions, ``clk`` to
          ``lite_clk`` arrival in shift, one
          AXI4-Lite SI pin) it does not touch
   DR-23  A write is taken and BREADY held low,     high      Either reset pin clears the AXI4-Lite           Testbench run ``test=reset_min``: a
          then both resets are low for the                    handshake and response registers at once        waiting write and read over core,
          minimum four cycles. ``lite_rst`` is                through two clear chains that let go at the     AXI4-Lite and combined resets of 4 to 6
          set at the fourth edge, where                       second ``clk`` edge with both pins high         cycles in both ``lite_clk`` phases, and
          ``lite_clk`` falls, so ``bvalid`` is                                                                ``test=reset_phase`` from random
          still high at the master's first                                                                    contents; ``sim-reset4`` and
          ``axil_aclk`` edge after the reset and                                                              ``sim-reset4-top``
          the master takes a dropped write's
          response. From random contents at
          power-up the divider can stop before
          any ``lite_clk`` edge sees the reset
   DR-24  In capture every queue clock gate has     medium    The queue gates take ``scan_en`` as their test  Sign-off timing of the capture mode and
          ``test_mode`` as its test enable and                enable, so they follow their enables in         the scan capture simulation
          stands open, so no at-speed pattern                 capture                                         ``sim-capture-top``
          reaches ``slot_write_here`` or
          ``head_free``
   =====  ========================================  ========  ==============================================  ==========================================

2 Status
========

Every cover in the table was run on the sources of release 1.1 (9c93f91,
the RTL of 5d2dc80; ``runs/release.rst``, section 12) and passes:

.. table:: Covers on release 1.1

   ========================  ==============================================  =====================================
   findings                  cover                                           run
   ========================  ==============================================  =====================================
   DR-1, DR-3, DR-5          Murphi models ``lookup`` and ``power``:         ``make model`` at 9c93f91
                             PASS, 4,211,449 and 1,076 states
   DR-1 to DR-5, DR-8,       the testbench's 12 runs, each ending in         ``make bench`` at 9c93f91 (Verilator
   DR-15, DR-17 to DR-20,    BENCH PASS with the RTL assertions on;          with ``--assert``); the sign-off
   DR-23                     ``FIGURE pass2_rows_per_kcycle`` 2,000;         bench check of top run 15 ran the
                             ``reset_min`` and ``reset_phase`` among them    same 12 runs, built without it
   DR-16, DR-20              partition unit bench: 9 runs pass, and the 4    ``make part-unit`` at 9c93f91
                             bad inputs fail as they should
   DR-6, DR-9, DR-19,        scan shift (every chain) and four-pulse         ``make sim-scan-top`` and
   DR-24                     capture simulations, the capture with every     ``make sim-capture-top`` on top run
                             queue gate's test enable low and 9,841 of       15's netlists
                             12,530 gated flops behind a closed gate
   DR-13                     isolation simulation                            ``make sim-isolation``, top run 15's
                                                                             netlists
   DR-23                     four-state reset check of the RTL and the       ``make sim-reset4``,
                             netlists; responses waiting over minimum        ``make sim-reset4-top`` and
                             resets with a synchronizer a cycle slow (RTL)   ``make sim-reset-slow-sync``
   DR-7, DR-10, DR-20,       sign-off timing of every mode and corner,       top run 15 and partition run 18,
   DR-24                     capture mode included; ``ir`` at both levels    SIGNOFF PASS with the release bars
   DR-7                      forwarded clock's arrival (``axil_aclk``        ``make check-skew-top``, top run 15
                             27.3 ps at SS from the AXI4-Lite registers'
                             mean, against 90.9 ps)
   DR-11, DR-14              global route without overflow; floorplan        ``runs/runs.csv`` top_rel2;
                             check of both levels                            ``check-routed-part``,
                                                                             ``check-routed-top``
   DR-12                     flat timing at FF in every mode (hold +1.7 ps)  ``make flat-timing``, top run 15
   DR-21, DR-22              the ECO rounds' and the tree stage's records;   ``runs/release.rst`` sections 11 and
                             the size section                                12; ``doc/plan.rst`` section 3
   ========================  ==============================================  =====================================

