..
   ==========================================================================
   own_phys_checks.rst -- own physical and timing checks of routed levels
   ==========================================================================

==============================================
Own physical and timing checks: first results
==============================================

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

4 Faulty inputs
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

5 Not checked
=============

- Every top figure of a routed or tree database. The targets name the
  hand-off files, so the final run is one make call each.
- The hold margin of the partition in flat timing, which needs the top's
  tree.
- The reference pin of the port budgets in flat timing. ``at_mean_arrival``
  averages every register of the flat design, the partitions' included,
  where the top's own sign-off run averages the top's registers alone.
- Rectangles of routed wires in the keep-out, which are judged at the point
  of their path and not by their own extent.
