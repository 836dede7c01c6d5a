.. ==========================================================================
   handoff_readback.rst -- forwarded clock arcs in the top's models
   ==========================================================================

Forwarded clock arcs in the top's models
========================================

``flow/handoff.tcl`` defines ``lite_clk`` on the ``axil_aclk`` port as well
in each model session and moves the AXI4-Lite arcs by the port's arrival
(``doc/integration.rst``, section 10). ``flow/handoff_readback.tcl`` then
allows arcs from an output only where a clock input drives that output
through a clock-to-output arc, and never an arc from an output to itself.

Runs, on models written by the patched ``handoff.tcl`` from top run 6's
database in a scratch folder (the rebuilt top had no final database yet),
with the partition's views of that time:

.. table:: Read-back of the top's models

   ==========================================  =====================================================
   input                                       result
   ==========================================  =====================================================
   the models as written                       ``gj_top views read back``; each Liberty line:
                                               1604 arc sets from inputs, arcs also from the
                                               forwarded clock axil_aclk, an arc to every output,
                                               126 constant outputs without one
   TT model, ``axil_aclk`` arc related to      fails: OpenSTA's warning STA-1111 (the TT arc
   ``test_mode`` in place of ``clk``            differs from the SS arc)
   all three models so altered                 fails on each: ``arcs from an output that no clock
                                               drives: 1 (axil_aclk first)``
   ==========================================  =====================================================

The SS model's AXI4-Lite input checks in a chip wrapper equalled flat timing
of the same database at every port compared (ten inputs); the outputs read
12.8 to 15.3 ps less setup slack and 17.0 to 40.3 ps more hold slack than
flat. ``make handoff`` on the rebuilt top has not run.
