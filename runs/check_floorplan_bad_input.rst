..
   ==========================================================================
   check_floorplan_bad_input.rst -- the placement checks on faulty inputs
   ==========================================================================

=====================================
Placement checks on faulty inputs
=====================================

1 Purpose
=========

The floorplan check and the checks inside the partition's stages must stop
the flow on a fault. Each was run once on a database or constraint file
with one fault put in by hand, in a scratch folder under ``build/gj_part``.
None of these inputs is kept.

2 Floorplan check
=================

The globally placed partition was copied with ``in_key[0]`` moved to the
south edge and way 1's SRAM turned from R0 to MY, so that its pins face the
east edge. ``flow/check_floorplan.tcl`` exited with status 1 and printed::

   FAIL  pin sides of 262 signal ports, 1 misplaced {in_key[0] (south, expected north)}
   FAIL  gen_way\[1\].u_way/u_sram/u_ram MY at (58.792, 0.576), pins east, expected west
   [ERROR FLW-0050] gj_part floorplan check: 2 faults

The same check on the unchanged database passed every item.

3 Macro orientation
====================

Every SRAM and hardened block must be placed R0, R180, MX or MY. The top's
placed database of its first placement (``build/gj_top/detail_place.odb``)
has its staging SRAMs turned to R90 and R270, which the check was run on
without change. It exited with status 1 and printed, among others::

   pass  u_part0 orientation R0 (R0, R180, MX or MY)
   FAIL  u_spill/u_stage0/u_ram orientation R90 (R0, R180, MX or MY)
   FAIL  u_spill/u_stage1/u_ram orientation R90 (R0, R180, MX or MY)
   FAIL  u_spill/u_stage2/u_ram orientation R270 (R0, R180, MX or MY)
   FAIL  u_spill/u_stage3/u_ram orientation R270 (R0, R180, MX or MY)
   [ERROR FLW-0050] gj_top floorplan check: 7 faults

The other three faults of that run are keep-out items. That database was
placed before the keep-out was rounded outward, and its blockages start at
x = 347.328 um, 108 nm east of the 69.66 um square that the check takes
(from 347.220 um). The M6 rail straps of VDD and VSS end at 347.256 um, so
26 of them reach into that sliver, and neither blockage covers the whole
square. The current floorplan rounds the keep-out outward and was not run
here.

The routed partition of the partition's sign-off run (``final.odb``)
passed every item, with its SRAMs at MY and R0. Its utilization first
read 95.4%, because fill cells were counted. The check now leaves out
cells of type ``CORE_SPACER``, which gives 55.1% on the routed partition
and 53.9% on the globally placed one, as before.

4 Routed databases
==================

The check also reads routed databases. It counts the SLVT share of the
cells (taps and fill left out) against the specification's 25%, and it
decodes every routed signal wire and via for shapes below M8 in the
keep-out. The SLVT share is judged only on a database that holds routed
wires, because placement returns SLVT cells to LVT after global placement,
and it is printed as a note before that. The results below came from the
first top placement, from that database with one M3 wire of 10 um added by
hand to ``scan_en`` at (380, 240) um inside the keep-out, and from the
routed partition.

.. table:: Routed items on three databases

   ==============================  ===============================  =============================
   database                        SLVT share                       signal shapes in the keep-out
   ==============================  ===============================  =============================
   top, first placement            note, 14,926 of 52,958, 28.2%    pass, 0 nets
   the same with the M3 wire       FAIL, 28.2%                      FAIL, 1 net (``scan_en``)
   partition, routed               pass, 5,563 of 24,348, 22.8%     not a top item
   ==============================  ===============================  =============================

The globally placed partition reads 24.5% SLVT (5,494 of 22,403 cells) as
a note. The first top placement's log reads ``cells 61297, SLVT 14926
(24.4%)``, because the stage report and the swap back to LVT count the
8,339 tap cells among the cells. The check counts cells as the sign-off
tool's ``placed_cells`` figure does (no fill, decap or tap), which gives
24,348 on the routed partition, the same as its sign-off run. By that
count the top's placement with upright SRAM pairs reads 26.0% (13,689 of
52,574 cells), and passes every other item.

The top's settings now place the staging SRAMs in pairs (``sram_facing``
``pairs``), upright, each pair's pins facing the logic column between its
two SRAMs. The check takes the SRAMs from west to east and expects the
first of each pair to face east and the second west. On the first top
placement, whose SRAMs stand in turned rows, all four fail this item. An
unknown ``sram_facing`` fails every SRAM.

5 Stage checks
==============

The faults below were each given to one stage. Every run stopped with the
error shown.

.. table:: Stage checks on faulty inputs

   ===================================================  ==================  =====================================================
   fault                                                stage               result
   ===================================================  ==================  =====================================================
   ``set_false_path`` from a port that does not exist   floorplan           ``[ERROR FLW-0002] 2 warnings while reading``
                                                                            after STA-0366 and STA-0471
   no output delay on ``out_*`` and ``sts_*``           floorplan           ``[ERROR FLW-0003] check_setup found unconstrained
                                                                            or unclocked logic`` (119 endpoints)
   buffer added without supplies                        scan swap checks    ``[ERROR FLW-0021] 2 supply pins unconnected``
   way 1's SRAM moved onto way 3's                      macro check         ``[ERROR FLW-0014] 2 macro faults`` (overlap)
   ===================================================  ==================  =====================================================

6 Not covered
=============

The keep-out items of the check apply to the top only and were not yet run
on a faulty top database. The off-grid item cannot fail on this kit,
because its manufacturing grid equals the database unit (1 nm).
