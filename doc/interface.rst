..
   ==========================================================================
   interface.rst -- ports, formats and registers of the groupjoin unit
   ==========================================================================

============================================
Groupjoin unit: ports, formats and registers
============================================

The groupjoin unit aggregates (key, value) tuples by key. The top ``gj_top``
receives tuples on an AXI4-Stream port, hashes each key, and steers it to one
of four partitions ``gj_part`` (instances ``u_part0`` to ``u_part3``). Each
partition holds one group table. Groups that do not fit leave on a spill
stream and are read back in later passes. At the end of each pass the tables
are drained onto a result stream. Passes are started over AXI4-Lite.

All behaviour given here is seen at the ports and registers. Cycle counts are
core clock cycles (``clk``, 0.909 ns) unless stated.

1 Data formats
==============

1.1 Tuple
---------

A tuple is 64 bits. Tuple *i* of an ``s_tuple`` beat lies in
``s_tuple_tdata[64*i+63:64*i]``.

.. table:: Tuple fields

   ======  =====  ==========================================
   bits    field  meaning
   ======  =====  ==========================================
   31:0    key    group key, unsigned
   63:32   value  signed two's complement, added to the sum
   ======  =====  ==========================================

A tuple enters the table as a row with count 1 and a sum equal to its value,
sign-extended to 48 bits.

1.2 Row
-------

A row is 128 bits, the same in a table word, on ``m_spill``, ``s_spill`` and
``m_result``. Row 0 of a beat lies in ``tdata[127:0]`` and row 1 in
``tdata[255:128]``.

.. table:: Row fields

   =======  ========  ==================================================
   bits     field     meaning
   =======  ========  ==================================================
   31:0     key       group key
   63:32    count     number of tuples, unsigned, wraps at 2^32
   111:64   sum       signed two's complement, wraps at 2^48
   126:112  reserved  0 on every output, ignored on input
   127      valid     1 for a row, 0 for an empty slot
   =======  ========  ==================================================

An output beat that carries one row carries it as row 0, with row 1 all zero.
An input beat on ``s_spill`` may leave either slot empty, or both. A beat with
both slots empty carries no row and still counts against READ_BEATS.

1.3 Hash
--------

The hash is linear over GF(2). Bit *i* (0 to 35) of the 36-bit hash ``h`` is
the parity of ``key & M[i]``, with the masks below.

.. table:: Hash masks

   ====  ==========  ====  ==========  ====  ==========
   i     M[i]        i     M[i]        i     M[i]
   ====  ==========  ====  ==========  ====  ==========
   0     510C4619    12    6DC588D3    24    B3C8F91C
   1     E02E553E    13    472F513C    25    318EC249
   2     7BB98F3A    14    0C1870B8    26    D13543EA
   3     0183A8B5    15    43E1465F    27    504FD68E
   4     E6336D1F    16    0E78EA8A    28    F9563BE1
   5     F989D237    17    761DC0DE    29    FB6A9A74
   6     BA2529D0    18    0ECA9C7D    30    ACAD82A6
   7     FCFBEDBF    19    F5E7493F    31    83D0D79A
   8     A8C5EE39    20    84D44CBF    32    BD58BA6B
   9     B55A53B8    21    A536E9DE    33    E8A46341
   10    1A88A9EE    22    79AFAED8    34    FD4255C7
   11    F918A8B4    23    02E9F4A2    35    48A7297A
   ====  ==========  ====  ==========  ====  ==========

A pass at level *L* (0, 1 or 2) uses the window ``w = h[12*L+11:12*L]``.

.. table:: Hash window fields

   ========  ===============  ==============================================
   bits      field            use
   ========  ===============  ==============================================
   1:0       partition        selects ``u_part0`` to ``u_part3``
   9:2       set              table set inside the partition
   11:10     sub-partition    staging ring and ``m_spill_tdest`` of a spill
   ========  ===============  ==============================================

The starting way of an insertion is the sub-partition modulo ``WAYS``.

2 Operation
===========

2.1 Passes
----------

A pass is started by a write of CTRL with START set and LEVEL giving the pass
level. A level-0 pass reads tuples from ``s_tuple``. A pass at level 1 or 2
reads rows from ``s_spill``, normally one sub-partition of the previous level's
spill output. A pass runs through four phases.

1. Input. A level-0 pass accepts ``s_tuple`` beats up to and including the
   beat with ``s_tuple_tlast``. Any of these beats may carry no tuple
   (``s_tuple_tkeep`` 0). A read-back pass
   accepts exactly READ_BEATS beats of ``s_spill``, the value that the
   register held when START was accepted. With READ_BEATS at 0 the input phase
   ends at once. A pass waits for every budgeted beat, and only a core reset
   ends one whose beats never come. A level-0 pass ignores READ_BEATS. Each key is hashed with the pass level's window and updated
   in its partition's table. A key that matches a valid row of its set adds
   its count and sum to that row. A key that matches none is inserted in the
   first free way counted upwards from its starting way, modulo ``WAYS``. A
   key whose set has no free way leaves as a spilled row.
2. Flush. When every queue and partition is empty, the staging rings are
   emptied onto ``m_spill`` in bursts.
3. Drain. Every partition reads each set, emits its valid rows onto
   ``m_result`` and writes the set cleared. The last beat of the drain carries
   ``m_result_tlast`` and may hold zero, one or two rows.
4. Done. STATUS.BUSY falls and STATUS.DONE is set at the rising edge of
   ``clk`` that follows the one at which the last ``m_result`` beat is taken.

Rows are never evicted, so within one pass a group is either wholly in a
table, with one result row holding its total, or wholly spilled, with one
row for each tuple or row that arrived. A row spilled at level 0 or 1 is
tagged with the next level. A row spilled at level 2 is tagged 3, sets
STATUS.OVERFLOW and is still emitted on ``m_spill``.

A sub-partition is read back by writing READ_BEATS with the SUB_BEATS count
of the pass that spilled it and starting a pass at the level given by
``m_spill_tuser``. ``m_spill_tlast`` marks the last beat of a burst only. A
sub-partition of several bursts is one read-back pass, and an empty one is a
pass with READ_BEATS at 0. The SUB_BEATS counts are cleared by the next
START, so all four must be read before the first read-back pass begins.

Rows read back on ``s_spill`` must be rows as ``m_spill`` emitted them, with a
count of 1 and a sum within the 32-bit signed range, because a staging word
keeps the key and the low 32 bits of the sum of each spilled row. Any count
and sum are merged correctly into the table. A row outside that range which
spills again is emitted with count 1 and the low 32 bits of its sum
sign-extended.

2.2 Throughput
--------------

For keys spread evenly over partitions, sets and sub-partitions, and with
every output stream ready, a level-0 pass accepts 2 tuples per cycle (one
beat every two cycles) and a read-back pass accepts 2 rows per cycle (one
beat every cycle).
A rate is the number of tuples or rows accepted, divided by the cycles from
the cycle that accepts the first beat to the cycle that accepts the last beat
holding a tuple or row, both counted.

2.3 Where requests meet
-----------------------

The outcome where two requests meet on one address or resource is given below.

.. table:: Outcomes of meeting requests

   ===========================================  ==============================================================
   case                                         outcome
   ===========================================  ==============================================================
   two tuples of one group, any lanes or gaps   both are added. Every lookup sees the newest row of its set,
                                                whatever the gap between them (one cycle upwards)
   two new groups for one set with one free     the first to reach its partition's compare stage is inserted
   way                                          and the other spills. Between lanes of one beat and between
                                                beats of different lanes the order is free
   a full set                                   a new group spills. Exactly ``min(WAYS, groups)`` groups of a
                                                set are kept, each wholly
   spill at level 0 or 1                        emitted with ``tuser`` = level + 1 and ``tdest`` =
                                                sub-partition of that level's window
   spill at level 2                             emitted with ``tuser`` = 3, STATUS.OVERFLOW is set
   START while a pass runs                      ignored, STATUS.REJECTED is set, the pass goes on
   START with LEVEL = 3, or while the           ignored, STATUS.REJECTED is set
   partitions are not powered (STATUS.POWERED
   low)
   AXI4-Lite writes during a pass               CTRL is treated as above, STATUS write-one-to-clear bits
                                                clear at once, READ_BEATS takes the value for the next
                                                START, every other register is read-only
   a write and a read in one cycle              served in either order, each on its own channel
   a register write                             acts at the fourth rising edge of ``clk`` after the later of
                                                its AW and W handshakes, the first edge at which its B
                                                response can be taken. A read whose address is taken with
                                                or after the B response returns the new value
   a write-one-to-clear of a STATUS bit in      the bit stays set
   the cycle in which its event sets it
   power-off request during a pass              the pass completes, including drain, before power-off
                                                begins. STATUS.POWERED falls when the request is seen
   backpressure on ``m_spill``                  staging fills, then the partitions stall, then
                                                ``s_tuple_tready`` or ``s_spill_tready`` falls. Nothing is lost
   backpressure on ``m_result``                 the drain stalls. The pass ends only once every row has left
   ``s_tuple`` or ``s_spill`` beat outside the  not accepted: ``tready`` stays low
   input phase of a pass of its kind
   ===========================================  ==============================================================

A staging ring starts a burst of 16 beats as soon as it holds 16 words (32
rows), without waiting for the end of the pass. A word leaves with a single
row only when its ring is flushed, so SUB_BEATS\ *n* is SUB_COUNT\ *n* / 2
rounded up. Every beat on ``m_spill`` holds at least one row, and so does every beat on
``m_result`` but the last. Each staging ring holds 512 rows (256 words of
two rows) of one sub-partition.

The order of rows on ``m_result`` is free. The order of spilled rows is free
across bursts, and within a sub-partition follows staging order. A burst holds
rows of one sub-partition and one level, and leaves whole, so the beats of two
bursts never interleave. Row 0 of a beat comes before row 1 in staging order.

3 Ports of gj_top
=================

Every stream follows AXI4-Stream. ``tvalid`` never waits for ``tready``, and
``tdata`` and the side-band signals hold while ``tvalid`` is high and
``tready`` low. ``m_spill_tlast`` and ``m_result_tlast`` are low while their
``tvalid`` is low.

.. table:: Ports of gj_top

   ========================  =====  =====  =========================================================
   port                      dir    width  function
   ========================  =====  =====  =========================================================
   ``clk``                   in     1      core clock, 1.1 GHz
   ``rst_n``                 in     1      core reset, active low, asynchronous at the port
   ``s_tuple_tdata``         in     256    four tuples
   ``s_tuple_tkeep``         in     4      bit *i* set: tuple *i* is present
   ``s_tuple_tlast``         in     1      last beat of a level-0 pass's input
   ``s_tuple_tvalid``        in     1
   ``s_tuple_tready``        out    1
   ``s_spill_tdata``         in     256    two rows
   ``s_spill_tvalid``        in     1
   ``s_spill_tready``        out    1
   ``m_spill_tdata``         out    256    two rows of one sub-partition
   ``m_spill_tdest``         out    2      sub-partition
   ``m_spill_tuser``         out    2      level at which the rows are read back (1, 2, or 3 for
                                           overflow)
   ``m_spill_tlast``         out    1      last beat of a burst, not of a sub-partition or pass
   ``m_spill_tvalid``        out    1
   ``m_spill_tready``        in     1
   ``m_result_tdata``        out    256    two rows
   ``m_result_tlast``        out    1      last beat of a drain
   ``m_result_tvalid``       out    1
   ``m_result_tready``       in     1
   ``s_axil_awaddr``         in     8      AXI4-Lite slave on ``axil_aclk``
   ``s_axil_awvalid``        in     1
   ``s_axil_awready``        out    1
   ``s_axil_wdata``          in     32
   ``s_axil_wstrb``          in     4
   ``s_axil_wvalid``         in     1
   ``s_axil_wready``         out    1
   ``s_axil_bresp``          out    2
   ``s_axil_bvalid``         out    1
   ``s_axil_bready``         in     1
   ``s_axil_araddr``         in     8
   ``s_axil_arvalid``        in     1
   ``s_axil_arready``        out    1
   ``s_axil_rdata``          out    32
   ``s_axil_rresp``          out    2
   ``s_axil_rvalid``         out    1
   ``s_axil_rready``         in     1
   ``axil_aclk``             out    1      forwarded ``lite_clk``, 550 MHz, clocks the AXI4-Lite master
   ``axil_rst_n``            in     1      AXI4-Lite reset, active low, asynchronous at the port
   ``pm_off_req``            in     1      power-off request, asynchronous
   ``pm_off_ack``            out    1      power-off acknowledge
   ``scan_in``               in     20     scan chain inputs
   ``scan_out``              out    20     scan chain outputs
   ``scan_en``               in     1      scan shift enable
   ``test_mode``             in     1      scan test mode
   ========================  =====  =====  =========================================================

The AXI4-Lite master is clocked by ``axil_aclk``, and samples and drives the
``s_axil_`` ports on its rising edge.

Chains 0 to 15 run through the partitions, partition *p* holding chains
``4*p`` to ``4*p+3`` (its own ``scan_in[3:0]`` and ``scan_out[3:0]``). Chains
16 to 19 are the top's own. In functional mode ``scan_out`` is undefined.

4 Ports of gj_part
==================

The partition's streams follow the same valid and ready rules. ``in_ready``
and ``out_valid`` depend on registered state alone.

.. table:: Ports of gj_part

   ================  =====  =====  ==============================================================
   port              dir    width  function
   ================  =====  =====  ==============================================================
   ``clk``           in     1      core clock, gated in the top
   ``rst``           in     1      reset, active high, synchronous
   ``in_valid``      in     1
   ``in_ready``      out    1      low during reset, clear and drain, and when the deadline
                                   rule or the output queue's credit needs a free cycle
   ``in_key``        in     32
   ``in_count``      in     32
   ``in_sum``        in     48
   ``in_set``        in     8      set from the hash window
   ``in_way``        in     3      starting way, below ``WAYS``
   ``in_sub``        in     2      sub-partition from the hash window
   ``in_level``      in     2      pass level, returned with a spilled row
   ``out_valid``     out    1
   ``out_ready``     in     1
   ``out_kind``      out    1      0 spilled row, 1 drained row
   ``out_key``       out    32
   ``out_count``     out    32
   ``out_sum``       out    48
   ``out_sub``       out    2      sub-partition of a spilled row, 0 for a drained row
   ``out_level``     out    2      pass level of a spilled row, 0 for a drained row
   ``ctl_drain``     in     1      one-cycle pulse: drain and clear the table
   ``sts_busy``      out    1      high while clearing, draining, or with a lookup, write or
                                   output row pending
   ``scan_in``       in     4      scan chain inputs
   ``scan_out``      out    4      scan chain outputs
   ``scan_en``       in     1
   ``test_mode``     in     1
   ================  =====  =====  ==============================================================

A lookup accepted on ``in_`` writes its updated row into its SRAM at most 7
cycles after the cycle in which it was accepted. After ``rst`` falls the
partition clears all 256 sets, which takes 256 cycles with ``in_ready`` low.
``ctl_drain`` is given only while ``sts_busy`` is low, and drained rows then
leave on ``out_`` with ``out_kind`` = 1. ``sts_busy`` stays high until the
last of them has been taken.

Every output of the partition is driven by a register, through at most a
buffer. The output queue's head register holds the oldest row and counts as
one of its 8 entries. ``sts_busy`` is loaded with the next state of the flags
that it covers, so it is high in the same cycles as their OR. The following
table gives the register behind each output, named as in the RTL.

.. table:: Output registers of gj_part

   ================  =============================  =====  =================================
   output            register                       reset  loaded
   ================  =============================  =====  =================================
   ``in_ready``      ``in_ready``                   0      every cycle
   ``out_valid``     ``u_outq.valid``               0      every cycle
   ``out_key``       ``u_outq.head[31:0]``          none   when free and a row is waiting
   ``out_count``     ``u_outq.head[63:32]``         none   when free and a row is waiting
   ``out_sum``       ``u_outq.head[111:64]``        none   when free and a row is waiting
   ``out_sub``       ``u_outq.head[113:112]``       none   when free and a row is waiting
   ``out_level``     ``u_outq.head[115:114]``       none   when free and a row is waiting
   ``out_kind``      ``u_outq.head[116]``           none   when free and a row is waiting
   ``sts_busy``      ``sts_busy``                   1      every cycle
   ``scan_out``      last flop of its chain         none   in shift, tied to 0 in the RTL
   ================  =============================  =====  =================================

5 Registers
===========

The registers are 32 bits wide, at byte addresses on ``s_axil_``. A write
changes only the bytes whose ``wstrb`` bit is set. An unmapped or unaligned
address answers SLVERR (``2'b10``), reads 0 and ignores the write. Every
other access answers OKAY. Bits that the table does not list read 0 and
ignore writes.

.. table:: Register map

   =======  ============  ======  ===================================================================
   address  name          access  fields
   =======  ============  ======  ===================================================================
   0x00     CTRL          R/W     bit 0 START (write 1 to start a pass, reads 0),
                                  bits 5:4 LEVEL (level of the last pass started, 0 after a
                                  core reset, unchanged by a write without START or a
                                  rejected one)
   0x04     STATUS        R/W1C   bit 0 BUSY (R), bit 1 DONE (W1C), bit 2 OVERFLOW (W1C),
                                  bit 3 REJECTED (W1C), bit 4 POWERED (R), bit 5 OFF_REQ (R)
   0x08     IN_COUNT      R       tuples or rows accepted in the current or last pass
   0x0C     SPILL_COUNT   R       rows spilled in the current or last pass
   0x10     RESULT_COUNT  R       rows emitted on ``m_result`` in the current or last pass
   0x14     CYCLES        R       core cycles from START to DONE of the current or last pass
   0x18     SUB_COUNT0    R       rows spilled to sub-partition 0 in the current or last pass
   0x1C     SUB_COUNT1    R       as above, sub-partition 1
   0x20     SUB_COUNT2    R       as above, sub-partition 2
   0x24     SUB_COUNT3    R       as above, sub-partition 3
   0x28     CONFIG        R       bits 3:0 ``WAYS``, bits 7:4 partitions (4), bits 31:16 0x474A
   0x2C     READ_BEATS    R/W     beats of ``s_spill`` that the next read-back pass accepts,
                                  0 after a core reset
   0x30     SUB_BEATS0    R       beats emitted on ``m_spill`` with ``tdest`` = 0 in the current or
                                  last pass
   0x34     SUB_BEATS1    R       as above, sub-partition 1
   0x38     SUB_BEATS2    R       as above, sub-partition 2
   0x3C     SUB_BEATS3    R       as above, sub-partition 3
   =======  ============  ======  ===================================================================

STATUS.POWERED is high when the partitions are powered, out of reset, cleared
and ready, and no power-off request is pending. STATUS.OFF_REQ is
``pm_off_req`` after its synchronizer. The counters are cleared when a START
is accepted and wrap at 2^32.

6 Clocks and resets
===================

``clk`` is the core clock. ``lite_clk`` is ``clk`` divided by two and is
forwarded on ``axil_aclk``. Its rising edges fall on rising edges of ``clk``
and the divider starts in a fixed phase when the core reset ends.

.. table:: Resets

   ========  ================  =====================================================  ================
   reset     port              effect of this reset alone                             minimum length
   ========  ================  =====================================================  ================
   core      ``rst_n``         every register on ``clk``, the divider (``lite_clk``   4 ``clk`` cycles
                               stops), the partitions, the running pass, queues and
                               counters. The AXI4-Lite interface is reset too, until
                               two ``lite_clk`` edges after both resets end
   lite      ``axil_rst_n``    the AXI4-Lite interface alone: a transfer in progress  4 ``clk`` cycles
                               is dropped. Registers, pass and streams run on
   ========  ================  =====================================================  ================

A reset of the minimum length holds its pin low at four rising edges of
``clk``. A reset at a port passes a synchronizer before it acts on the streams
and registers. A transfer taken at one of the first four rising edges of
``clk`` after the reset pin falls is part of the traffic that the reset
clears. From then on, while the core reset is active and until its logic is
ready, no stream port accepts a transfer. The AXI4-Lite readies, response
valids and response codes are cleared as soon as either reset pin falls,
without waiting for a clock edge, so no AXI4-Lite transfer is taken and no
response is offered from then on. A response from before a reset is never
offered after it, also when a reset synchronizer takes a cycle more, which
moves the end of the AXI4-Lite interface's reset by up to two ``clk``
cycles.

``axil_aclk`` is low from the fourth rising edge of ``clk`` after ``rst_n``
falls (the seventh in test mode) and first rises again 6 cycles after the
first rising edge of ``clk`` at which ``rst_n`` is high, whatever the length
of the reset. After a core reset the AXI4-Lite ports accept a transfer from
the rising edge of ``clk`` 12 cycles after the first at which ``rst_n`` is
high, which is the fourth rising edge of ``axil_aclk`` after ``rst_n`` rises.
After an AXI4-Lite reset alone they accept from the edge 7 or 8 cycles after
the first at which ``axil_rst_n`` is high, the fourth or fifth rising edge of
``axil_aclk``, depending on its phase. After the core reset the partitions are
powered up (section 7), so ``s_tuple_tready`` and ``s_spill_tready`` stay low
and START is rejected until STATUS.POWERED rises, about 300 cycles later. A
transfer in progress when either reset rises is dropped without a response, so
the master must be reset with the unit, and as AXI4 requires it holds every
valid low while it is in reset.

7 Power sequencing
==================

The partitions form the domain VDDGJ, which the chip's power manager switches.
``pm_off_req`` and ``pm_off_ack`` form a four-phase handshake.

1. The power manager raises ``pm_off_req``. The unit rejects new passes, waits
   until no pass is running, clamps every partition output to zero, asserts
   the partition reset, stops the partition clocks and raises ``pm_off_ack``.
   VDDGJ may then be switched off.
2. The power manager switches VDDGJ on, waits until it is stable and lowers
   ``pm_off_req``. The unit starts the partition clocks with the partition
   reset asserted for 16 cycles, then releases the reset and the clamps in one
   cycle. The partitions clear their tables. ``pm_off_ack`` falls once every
   partition's ``in_ready`` has risen, and STATUS.POWERED rises with it.

``pm_off_ack`` falls, and STATUS.POWERED rises, 275 cycles after the first
rising edge of ``clk`` at which ``pm_off_req`` is low, or 276 when the
synchronizer takes a cycle more. After a core reset of at least the minimum
length that ends with ``pm_off_req`` low, STATUS.POWERED rises 282 (or 283)
cycles after the first rising edge of ``clk`` at which ``rst_n`` is high.

After a core reset the unit powers the partitions up as in step 2, with
``pm_off_ack`` low, if ``pm_off_req`` is low. Otherwise it completes step 1
and stays off with ``pm_off_ack`` high. During a core reset ``pm_off_ack``
follows ``pm_off_req`` after its synchronizer, from the fourth rising edge of
``clk`` after ``rst_n`` falls. A fall of ``pm_off_req`` counts as inside the
core reset when ``pm_off_req`` is low at a rising edge of ``clk`` at most 3
cycles after the first at which ``rst_n`` is high (2 when the synchronizer
takes a cycle more). ``pm_off_ack`` then falls within three cycles, still
inside the reset, and the reset ends as one that ends with ``pm_off_req``
low. START does not clear STATUS.DONE.

While ``test_mode`` is high the clamps are off, the partition inputs are not
parked and the partition clocks run. After scan shift or capture the streams,
registers and tables hold no defined value, so a core reset of at least the
minimum length must be given with ``scan_en`` low before the unit is used
again. That reset may be given while ``test_mode`` is still high, and
``test_mode`` may then fall without another reset, because the divider hold
acts in test mode too and ``lite_clk`` restarts in its fixed phase.
