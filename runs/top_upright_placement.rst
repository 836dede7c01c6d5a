..
   ==========================================================================
   top_upright_placement.rst -- upright staging SRAMs and placed timing
   ==========================================================================

==========================================
Top: upright staging SRAMs, placed timing
==========================================

1 Floorplan
===========

An SRAM of the kit may only be mirrored, never turned, so the four staging
SRAMs now stand upright (84 um) across the strip. Above the 11.664 um channel
over the partitions the strip is 84.42 um high, so each SRAM spans it from
194.064 um (on the M4 pitch, so that its pins meet the tracks) to
278.064 um, with no halo above or below. The floorplan stops with FLW-0070 if
the strip is lower than the SRAM.

The SRAMs stand in two pairs, each with a 20 um column of staging logic
between the pin edges (west SRAM MY, east SRAM R0), and the pairs stand back
to back, one halo apart. Every burst reads one SRAM into the spill output,
whose pins lie in the two east channels, so the group ends at the west edge
of the third channel.

.. table:: Staging SRAMs

   ========================  ======  ===========================
   instance                  orient  lower left, upper right (um)
   ========================  ======  ===========================
   u_spill/u_stage0/u_ram    MY      (190.080, 194.064) (206.800, 278.064)
   u_spill/u_stage1/u_ram    R0      (226.800, 194.064) (243.520, 278.064)
   u_spill/u_stage2/u_ram    MY      (247.536, 194.064) (264.256, 278.064)
   u_spill/u_stage3/u_ram    R0      (284.256, 194.064) (300.976, 278.064)
   ========================  ======  ===========================

The SRAM's LEF obstructs M1 to M4 only, which the floorplan now checks, so
signals on M5 to M7 cross the strip over the SRAMs. Their M4 supply bars run
across the strip, and a macro grid puts six M5 straps of each rail over each
SRAM, which meet the bars (654 VDD and 660 VSS cuts an SRAM) and the core
grid's M6 straps above (96 cuts of each rail). ``check_power_grid`` passes on
VDD, VDDGJ and VSS. The floorplan check (``make check-floorplan-top
CHECK_STAGE=detail_place``) passes on the placed database, the SRAM facing
rule for pairs included.

2 Runs
======

Both runs start from the RTL of the read-back beat count (``s_spill_tlast``
removed), with the routed partition's hand-off views of the last partition
run, and flow constraints that hold ``test_mode`` low by case analysis. Timing
is at SS with placement parasitics and ideal clocks.

The first placement missed by 94 ps. Its worst endpoints were, by group::

   u_spill/u_output/head_data[*]$_DFF_P_/D            134    -94.4
   u_spill/u_output/stored[*]$_SDFF_PP0_/D              3    -89.9
   u_xbar/g_part[*].u_queue/head_data[*]$_DFF_P_/SE    96    -51.8
   u_xbar/g_part[*].u_queue/g_slot[*].data[*]/SE     1049    -48.4
   m_spill_tdata[*]                                    19    -37.4

The first group starts at ``m_spill_tready`` (450 ps outside), whose pin lay
in the east channel, 268 ps of wire from the spill output queue, and whose
pop then selected the 134-bit head data mux::

   450.0  450.0 v input external delay
   268.1  767.2 v u_spill/place9851/Y (BUFx12f_ASAP7_75t_SL)
    37.3  878.6 v u_spill/u_output/place7741/Y (BUFx10_ASAP7_75t_SL)
          -82.0   slack (VIOLATED)

The SE group is ``scan_en``, timed at the core clock with the tester's 364 ps
into every scan flop, a path that no sign-off mode times.

Three fixes went into the second run:

- The queue's head register is clocked only when the head is free, so its
  data select no longer waits for the pop (``rtl/gj_fifo.v``). The function
  with ``test_mode`` low is unchanged, and the testbench passed all ten runs.
- The first row of each spill stream and its other ports (valid, ready,
  destination, user, last) take the channel nearer their logic: the first
  channel for read-back, the third for spilled rows.
- ``scan_en`` gets a second core cycle for setup, counted at the launch clock,
  with hold at the launch edge. Counted at the capture clock, as first
  written, the hold check of the lite_clk registers moved a core cycle late
  (-793.6 ps at ``u_ctrl/u_axil/aw_addr[6]``/SE). The placed database was
  timed again with the corrected constraint: setup is unchanged and hold is
  13.0 ps.

3 Results
=========

The table gives the flow constraints' figures and the sign-off modes' own
constraints (``make top-mode-timing``) on the placed database.

.. table:: Top placement at SS

   ==============================  ==================  ==================
   figure                          first run           second run
   ==============================  ==================  ==================
   WNS / TNS, global place         -157.2 / -411,996   -83.8 / -172
   WNS / TNS, detailed place       -94.4 / -57,024     -24.1 / -402
   func, sign-off SDC              -94.4 / -13,313     -24.1 / -402
   capture, sign-off SDC           -89.9 / -1,384      0.0 / 0
   failing endpoints, func         194                 17
   hold, ideal clocks              13.5                13.0
   cells (with taps)               62,227              62,823
   cell area (um2)                 9,237.3             9,248.2
   ==============================  ==================  ==================

Slacks and TNS are in ps. The 17 endpoints left are ``m_spill_tdata`` bits of
the sign extension of the second row's sum, one head bit driving 17 ports at
the end of about 200 um of wire down the east channel::

   164.9  346.5 v u_spill/u_output/place9171/Y (BUFx5_ASAP7_75t_L)
    47.0  410.5 ^ place8212/Y (BUFx2_ASAP7_75t_L)
          -24.1   slack (VIOLATED)

4 Open
======

The floorplan check notes 26.0% SLVT among the cells without taps, against
the 25% cap that it judges once routed. Detailed placement returns SLVT cells
to LVT down to 22% of all cells, taps included, so the clock tree stage
returns more. Global routing has not yet been run, so the east-west traffic
past the SRAM group is not yet shown to route.
