r04-route: first routed chip and full sign-off
==============================================

The flow ran from synthesis to the merged GDS with the configuration of commit
c1f3297: scan, the own clock trunk and H-tree, spare groups after detailed
placement, antenna repair after global routing, decap before detailed
routing, detailed routing with the flow's post-route antenna loop, fill cells,
and the seal ring and fill shapes added to the GDS (``make route``, then
``make finish``, 12 and 14 threads). The nets that carry a tree cell's name were
renamed by ``flow/unique_names.tcl`` on ``6_final.odb`` after the finish stage,
because the hook then ran after the fill stage had written its database; the
hook now runs before it.

Routing
-------

.. code-block:: text

   Total          2253746        429757           19.07%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 1 net violations.

The first attempt stopped after 47 minutes of detailed routing, when the
post-route antenna repair tried to put a diode on a clock trunk net that was
still marked dont_touch (``ODB-0373``). The trunk nets are now released before
detailed routing. The repair loop then ran five more routing passes and left
one net over its antenna ratio.

Own checks
----------

``scripts/own_checks.sh`` on ``6_final.odb``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - utilization
     - FAIL: 54.2% of the core for the scan netlist and macros, against 54.0%;
       60.0% with tree, repair, antenna and spare cells
   * - core clock from the pad
     - PASS: insertion 3.065 ns (limit 3.5 ns), skew 0.302 ns (limit 0.6 ns)
   * - spare groups
     - PASS: 2.11% of the cell area, farthest flip-flop 135 um from a group
   * - decap
     - PASS: 70.0% of the free row space
   * - scan shift simulation
     - PASS: both chains
   * - four-state reset simulation
     - PASS
   * - self-test on the netlist
     - PASS with good memories (76,341 core cycles); each of three stuck bits
       gives ``mbist_fail``
