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

Sign-off
--------

The full ``signoff run signoff/sanetsch.toml`` (14 threads) on this database:

.. code-block:: text

   PASS  lock, design, size, bench, placement, structure, grid, coverage, macros,
         parasitics, corners, exceptions, constrained, gatesim (20 of 20), mutants,
         power, ir (0.28% on VDD and VSS), lvs (24 of 24)
   FAIL  slack        setup/func/slow_1p08V_125C: -2.2686 ns, 141 of 11696 endpoints
                      setup/shift/slow_1p08V_125C: -11.552 ns, scan_en to clock gate SCE
                      hold/shift/*: -0.228 ns, link-to-core synchronizer inputs
                      setup/mbist/slow_1p08V_125C: -2.2686 ns
   FAIL  electrical   169 slew, 44 capacitance, 1 fanout pins at slow in func
   FAIL  clocks       one clock pin at 187 ps at typical
   FAIL  antenna      1 net, ratio 365.84 against 200
   FAIL  routing      top_layer: 67 ports on TopMetal2 at the bond pads
   FAIL  drc          14 fill rules (MxFil.a1, .a2, .b, .c); every other rule passes
   ERROR rtl, equiv   an [[inserted]] pin that the final netlist lacks
   FAIL  crossings    a crossing entry named by a chain end that moved
   FAIL  sdc          port budgets from the mean register arrival

After the run, the configuration errors were corrected and ``--only rtl,equiv,
crossings`` and ``--only sdc,constrained,exceptions`` pass on the same
database. Every remaining failure stands in ``signoff/pending`` with its cause. The
workload's power is 66.4 mW; ``record`` has no committed figures yet.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - r03-cts (placement parasitics)
     - r04-route (extracted)
   * - core_clk setup WNS, slow
     - -0.108 ns
     - -2.269 ns
   * - link_clk setup WNS, slow
     - +2.095 ns
     - +2.06 ns
   * - core clock insertion, skew
     - 3.052 ns, 0.288 ns
     - 3.065 ns, 0.302 ns
