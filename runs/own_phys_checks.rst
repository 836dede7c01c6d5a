..
   ==========================================================================
   own_phys_checks.rst -- own physical and timing checks of routed levels
   ==========================================================================

==============================================
Own physical and timing checks: first results
==============================================

The results on the routed top of top sign-off run 1, the first run of these
checks on the top's final netlist and database, are in
``runs/top_signoff.rst``, section 5. The sections below record the earlier
runs on stand-in netlists and scratch trees.

1 Checks
========

The sign-off tool judges each level alone. The checks below cover what it
leaves out: timing across the hierarchy, the drop of both levels together,
the floorplan targets on the routed databases, and the clock arrival at the
registers that face the other level. Each is a make target of
``mk/checks_phys.mk`` and fails on any fault, on a missing input and on a
session that stops, exits with an error or runs past its time limit.

.. table:: Checks and their limits

   =====================  ===================================  ==================================================
   target                 script                               judges
   =====================  ===================================  ==================================================
   ``check-routed-part``  ``flow/check_floorplan.tcl``         the floorplan check on ``final.odb``: utilization
                                                               54% plus 3 points, SLVT at most 25% of cells,
                                                               channels at most 12 um, pin sides, SRAM facing,
                                                               orientation R0, R180, MX or MY, nothing below M8
                                                               in the keep-out (cells, supply shapes, routed
                                                               signal wires and vias), layers and chains
   ``check-routed-top``   ``flow/check_floorplan.tcl``         the same on the top's ``final.odb``
   ``flat-timing``        ``checks/phys/flat_timing.tcl``,     setup and hold slack of the top netlist with the
                          ``flat_timing_summary.tcl``          four partition copies, each with the partition's
                                                               SPEF, at SS and FF in func, func_off, shift and
                                                               capture, one sta session each: no negative slack,
                                                               no warning, no loaded net without parasitics,
                                                               the top's SPEF read
   ``check-skew-part``    ``checks/phys/port_skew.tcl``        clock arrival at every register on a port path,
                                                               within 5% of the clock's period of the mean
   ``check-skew-top``     ``checks/phys/port_skew.tcl``        the same at the registers facing a partition or
                                                               the AXI4-Lite ports, and of ``axil_aclk``
   ``check-drop-sum``     ``checks/phys/drop_sum.tcl``         the sign-off drop of both levels on each rail,
                                                               times 1.25, under 3%, with the top fed at its
                                                               bump sites
   =====================  ===================================  ==================================================

``check-phys`` runs all of them. The skew window is the sign-off tool's rule
for registers on port paths on this kit (its help on timing, clocks), since
the specification sets none: 45.5 ps for ``clk`` and 90.9 ps for
``lite_clk``. Insertion delay is reported and not judged.

Flat timing reads the platform's SS and FF Liberty (NLDM, the platform's WC
and BC lists) and the SRAM's typical view. OpenSTA passes no rising edge
through an ICG whose SE is held at 1, so in shift and capture it left every
register behind a partition clock gate untimed, and the first runs showed
no path ending inside the partitions in those modes. The session now reads
a run-time copy of the sequential Liberty without the condition on the
gate's falling-only arc, and fails when no path ends inside the partitions
in any mode but func_off. The table gives each figure before and after
that change, on the first top placement.

.. table:: Flat timing of the first top placement (SS, ps) before and after the Liberty copy

   =======  ===================  ===================  ==========================
   mode     setup WNS            hold WNS             worst inside partitions
   =======  ===================  ===================  ==========================
   shift    342.8, 342.8         -1936.3, -2077.0     untimed, setup 4563.3
   capture  -2389.8, -2709.9     -1985.1, -2077.0     untimed, setup -891.3
   =======  ===================  ===================  ==========================

2 Partition
===========

The partition was checked as handed off by its sign-off run (``final.odb``
with ``gj_part.v`` and ``gj_part.spef`` of the same build).

``check-routed-part`` passed all 28 items, among them::

   pass  utilization 55.1% (target 54%, at most 57.0%)
   pass  SLVT 5563 of 24348 cells, 22.8% (at most 25%)

``check-skew-part`` passed at both corners. The worst register is the one
that drives ``in_ready``, whose tree leaf is moved late on purpose, and its
offset equals the sign-off run's port skew at each corner.

.. table:: Clock arrival at the partition's port registers (ps)

   ======  =========  ==============  ===============  =============================
   corner  registers  mean, all       mean, port       worst offset (limit 45.5)
   ======  =========  ==============  ===============  =============================
   SS      1,099      198.6           198.1            35.5 (``in_ready``)
   FF      1,099      113.5           113.3            18.9 (``in_ready``)
   ======  =========  ==============  ===============  =============================

To show that the sta sessions read the same Liberty, parasitics and
constraints as sign-off, the partition alone was timed once in sta with
``gj_part_func.sdc``. It gave setup -2.8 ps and hold 32.2 ps at SS, and setup
155.9 ps and hold 12.8 ps at FF, the same as the partition's sign-off run.

3 Top
=====

The top's routed netlist, SPEF, ``final.odb`` and tree database were not
written yet, and no sign-off run of the top exists. Every top target
therefore fails today, ``check-routed-top`` and ``check-skew-top`` with
``FAIL  build/gj_top/final.odb not found`` and ``check-drop-sum`` with
``FAIL  no sign-off report build/signoff/gj_top/report.json``. The drop sum
printed the partition's part, 0.336% on VDD (VDDGJ at the top) and 0.345% on
VSS.

The checks were run on the top's first placement to prove their working
parts. Flat timing took a netlist written from that database by OpenROAD
and no top SPEF (``FLAT_TOP_SPEF=none``). That database has no clock tree,
so ``clk`` is one unbuffered net and the slack below says nothing of the
design. The eight sessions took 5 min 24 s with four at a time, 68 s to
179 s each, and no loaded net inside the partitions lacked parasitics.

.. table:: Flat timing of the first top placement, no top SPEF (ps)

   ======  ========  =========  ============  ========  ============  ==============  =============
   corner  mode      setup WNS  setup TNS     hold WNS  hold TNS      inside, setup   inside, hold
   ======  ========  =========  ============  ========  ============  ==============  =============
   SS      func      -2709.9    -20431010.9   -2077.0   -35526329.2   -891.3          -1164.5
   SS      func_off  -2709.9    -19406950.7   -2077.0   -33455027.7   off             off
   SS      shift     342.8      0.0           -2077.0   -35279463.2   4563.3          -1164.5
   SS      capture   -2709.9    -20419835.0   -2077.0   -35385277.4   -891.3          -1164.5
   FF      func      -634.2     -130052.4     -780.5    -12975293.4   -43.2           -440.1
   FF      func_off  -694.4     -140434.1     -780.5    -12240929.2   off             off
   FF      shift     773.3      0.0           -780.5    -12912044.4   5411.4          -440.1
   FF      capture   -634.2     -129974.1     -780.5    -12928494.5   -43.2           -440.1
   ======  ========  =========  ============  ========  ============  ==============  =============

``check-skew-top`` on the same database, with wires estimated from
placement, found 1,527 registers facing the partitions and 65 AXI4-Lite
registers, and put ``axil_aclk`` 71.1 ps from the AXI4-Lite registers'
mean. It failed on the missing tree::

   FAIL  no clock tree buffers (clkbuf_*) in top_detail_place.odb

The floorplan items of that database are in the record of the placement
checks on faulty inputs.

4 Rehearsal on a top clock tree
===============================

To try the checks on a built tree before the top's own, the top's second
placement (upright SRAM pairs) was taken through scan stitching and the
tree stage in a scratch folder. The tree stage stopped in its useful-skew
step, which takes an ICG as a register and looks up its clock pin among
the registers' arrivals::

   Error: cts.tcl, 135 key "u_ingress/u_spill_port/g_slot[0].u_gate/u_icg/CLK" not known in dictionary

A scratch copy of the stage without that step and without timing repair
then built the tree. Its wires were estimated from placement and written as
SPEF by OpenROAD (``estimate_parasitics -placement -spef_file``), with a
netlist from the same database. The figures below therefore show an
unrepaired tree and estimated top wires, and are no result of the design.

The first flat run with a top SPEF stopped in every session with
``Error 100: flat_timing.tcl line 1, unsupported object type Port``, on a
port among the drivers that lacked parasitics, and the script now finds a
port's net by its name. The second run took 195 s for all eight sessions,
four at a time. Setup and hold fail at the top, whose timing was not
repaired, and every loaded net had parasitics.

.. table:: Flat timing on the rehearsal tree, estimated top wires (ps)

   ======  ========  =========  ==========  ========  ==========  ==============  =============
   corner  mode      setup WNS  setup TNS   hold WNS  hold TNS    inside, setup   inside, hold
   ======  ========  =========  ==========  ========  ==========  ==============  =============
   SS      func      -248.1     -220619.8   -277.3    -132494.5   -33.4           35.2
   SS      func_off  -272.1     -229605.0   -277.3    -124843.8   off             off
   SS      shift     720.9      0.0         -563.1    -178329.8   5420.4          35.2
   SS      capture   -248.1     -220396.4   -277.3    -132494.5   -31.2           35.2
   FF      func      -24.2      -43.7       -141.4    -118617.1   201.9           12.8
   FF      func_off  -35.7      -263.5      -141.4    -110510.3   off             off
   FF      shift     812.7      0.0         -340.7    -146719.3   5655.2          12.8
   FF      capture   -24.2      -43.7       -141.4    -118617.1   201.9           12.8
   ======  ========  =========  ==========  ========  ==========  ==============  =============

The worst hold inside a partition is 12.8 ps at FF (``u_part0/p2_count[4]``
to ``p4_count[0]``), the same as in the partition's own run, so on this tree
the flat hold did not read worse. The worst setup ending inside a partition
starts at the top, from ``u_power/clamp_reg`` to ``u_part3/access_set[3]``
(-33.4 ps at SS), a path of the unrepaired top.

``check-skew-top`` on the same tree, with wires estimated from placement:

.. table:: Clock arrival on the rehearsal tree (ps)

   ======  ============================  =====  ============  ===============================
   corner  group                         sinks  mean          worst offset (limit)
   ======  ============================  =====  ============  ===============================
   SS      registers facing partitions   1,527  577.9         59.4 (45.5), 244 over
   SS      partition port registers      4      621.7         36.2 (45.5)
   SS      AXI4-Lite registers           94     876.1         2.9 (90.9)
   SS      ``axil_aclk``                 1      859.2         17.0 (90.9)
   FF      registers facing partitions   1,527  350.5         36.9 (45.5)
   FF      partition port registers      4      399.2         51.3 (45.5), ``u_part2``
   FF      AXI4-Lite registers           94     509.4         2.6 (90.9)
   FF      ``axil_aclk``                 1      497.1         12.2 (90.9)
   ======  ============================  =====  ============  ===============================

The mean of ``clk`` over all registers was 601.6 ps at SS and 364.6 ps at
FF. A partition's port registers count from the arrival at its ``clk`` pin
plus its own insertion at the same corner (198.1 ps at SS, 113.3 ps at FF).

5 Faulty inputs
===============

Each check was run on inputs with a fault, in a scratch folder. None of
these inputs is kept.

.. table:: Checks on faulty inputs

   ================  ==========================================  ==================================================
   check             input                                       result
   ================  ==========================================  ==================================================
   flat timing       partition SPEF that does not exist          ``partition SPEF not found``, session status 1,
                                                                 no result, 3 faults
   flat timing       partition SPEF without its first 500 nets   ``2000 drivers of loaded nets without
                                                                 parasitics`` (500 in each copy)
   flat timing       constraints copy with ``set_false_path``    ``Warning 366 ... port 's_axl_bresp*' not found``
                     to a port that does not exist               and ``Warning 473`` as faults
   flat timing       time limit of 20 s                          ``session exited with status 124``, no result
   flat timing       no top SPEF                                 ``the top's SPEF was not read`` in every session
   port skew         ``in_ready`` register moved behind six      ``worst 170.5 ps at in_ready$_SDFF_PP0_/CLK (at
                     added buffers                               most 45.5), 1 over``, and 2 SPEF warnings
   drop sum          no top report                               4 faults, as in section 3
   drop sum          top report of VDDGJ 2.3%                    ``VDDGJ: 2.636% x 1.25 = 3.295%, not under 3.0%``
   drop sum          top report fed over its pins                ``top VDD is not fed at the bump sites``, for
                                                                 each net
   drop sum          top report whose VDDGJ text is ``n/a``      ``drop/VDDGJ not understood``, VDDGJ missing
   drop sum          top report of another database              ``... has changed since that run``
   ================  ==========================================  ==================================================

The drop sum takes a sign-off result only while the database that it
names is unchanged (same SHA-256). A hand-made top report of 1.9% on VDDGJ, 1.95% on VSS and 1.2% on VDD, fed
at 24 points, passed with 2.795% and 2.869% on the partition's rails. The
routed keep-out item failed on a database with one M3 wire added by hand,
as recorded with the placement checks.

6 Not checked
=============

- Every top figure of a routed or tree database. The targets name the
  hand-off files, so the final run is one make call each.
- The hold margin of the partition in flat timing on the top's own tree
  with its repair.
- The reference pin of the port budgets in flat timing. ``at_mean_arrival``
  averages every register of the flat design, the partitions' included,
  where the top's own sign-off run averages the top's registers alone.
- Rectangles of routed wires in the keep-out, which are judged at the point
  of their path and not by their own extent.
