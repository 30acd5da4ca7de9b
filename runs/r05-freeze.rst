r05-freeze: the frozen netlist on the final die, with routed repair
===================================================================

The flow ran from synthesis to the merged GDS with the configuration of
commit 8578616 (``make finish``, 12 threads), on the die sized once from the
frozen netlist: core 1,721.3 x 1,719.9 um after row snapping, die 2,452 um
square. That database is the variant ``base``, and the full sign-off below
judges it. One trial round of the routed repair (``flow/eco.sh base eco1``
with ``flow/eco.tcl`` of commit e485d82) then read sign-off's extraction of
``base`` and wrote the variant ``eco1``; it made setup worse and is not the
signed-off database.

Changes against r04-route
-------------------------

- Die and core sized once from the frozen netlist (54% gives a side of
  1,719.7 um; the core is set to 1,722 um).
- scan_en is timed in the flow's constraints only, so that repair builds a
  six-level tree for its 5,400 loads in place of a chain of small buffers.
- A delay cell in front of each of the 15 link-to-core endpoints, for scan
  capture hold on the shared test clock.
- The pixel outputs stay out of repair after global routing too (the flow's
  two-corner view of the forwarded clock is wrong by about 2.5 ns).
- Repair aims at +0.2 ns of setup and keeps slew and capacitance 20% inside
  the limits.
- ``mbist_start`` is timed by its set_max_delay alone, like the resets.
- A routed repair stage (``flow/eco.tcl``, ``make eco``), tried once: sign-off's
  extracted parasitics of both corners, repair_design with every net held to
  0.8 ns of slew, setup and hold repair, legalization of the new and resized
  cells only, and a new global and detailed route of the whole chip.

Flow stages of ``base``
-----------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - scan netlist
     - 524,957 um2 of cells and 1,071,970 um2 of macros: 53.9% of the core
       (scripts/utilization.tcl); 60.0% with tree, repair, antenna and spare
       cells
   * - scan_en after placement
     - a tree of six levels (3, 17, 104, 321, 472 and 69 buffers)
   * - after the tree
     - core_clk setup -0.034 ns, hold +0.053 ns; link_clk setup +2.040 ns,
       hold +0.057 ns (placement parasitics, both corners); 371 core leaf
       nets balanced with 594 cells
   * - global route
     - 0 overflow; repair to +0.170 ns on global-route parasitics
   * - detailed route
     - 0 markers after five iterations (29 minutes); the post-route antenna
       loop ran its five rounds and left one net
       (``u_core.u_transform.row_word[71]``, Metal2 ratio 240.9 against 200)
   * - flow's final report (its own extraction)
     - setup WNS -0.95 ns, TNS -24.1 ns
   * - core clock from the pad (scripts/clock_report.tcl)
     - insertion 3.060 ns, skew 0.295 ns

Routed repair of ``base`` into ``eco1``
---------------------------------------

.. code-block:: text

   ECO before: worst setup slack -1.822 ns, worst hold slack -1.775 ns, 195 setup and 23 hold endpoints
   ECO before: slew 107, capacitance 68 pins over their limits
   [INFO RSZ-0034] Found 1081 slew violations.          (against 0.8 ns, 20% margin)
   [INFO RSZ-0039] Resized 728 instances.
   [INFO RSZ-0038] Inserted 792 buffers in 932 nets.
   setup repair: -0.207 ns, 28 endpoints left (new nets without wire estimates)
   [INFO RSZ-0032] Inserted 90 hold buffers.
   ECO: 4077 new, resized or moved cells

The worst hold figure before repair, -1.775 ns on two scan data pins, was
not looked into; after repair_design the hold repair started at -0.051 ns.
Sign-off's own timing is the judge of the result.

``eco1`` routed with 0 overflow, 0 router markers and 0 antenna nets after
one post-route antenna round. Sign-off's timing of it (``--only
slack,electrical,clocks -D variant=eco1``) is worse than that of ``base``:

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, func)
     - base
     - eco1
   * - setup WNS, failing endpoints, TNS
     - -1.634 ns, 124, -71.9 ns
     - -2.221 ns, 156, -148.8 ns
   * - hold WNS, failing endpoints
     - -1.747 ns, 18 (scan_in to scan data pins)
     - -0.922 ns, 17 (rx_data to the receive registers)
   * - slew, capacitance, fanout pins over
     - 59, 34, 2
     - 18, 25, 2
   * - shift setup
     - met
     - met

The cause is in the repair session: the nets that repair creates have no
parasitics there (``EST-0027``, wire load models with no wire), so the new
fanout buffers were sized as if their nets had no wire. In the flow's final
report of ``eco1`` the worst path, from ``u_core.u_lossless_builder.context_one[3]``
like sign-off's worst, runs through such a buffer, ``fanout21661``
(sg13g2_buf_1), which drives 320 fF with a 2 ns edge. The whole-chip reroute
also gave every other net a new route. Estimating every net before reading the extraction stopped repair with
``EST-0104`` (inconsistent parasitics state). The next repair round needs
wire estimates for new nets, for example repair on global-route parasitics
of the new placement with the 0.8 ns slew limit, and then detailed routing.

Sign-off of ``base``
--------------------

The full ``signoff run signoff/sanetsch.toml`` (variant ``base``) on the
committed configuration of this record:

.. code-block:: text

   PASS  lock, design, size, bench, placement, structure, grid, parasitics, corners,
         equiv, crossings, macros, coverage, constrained, exceptions, sdc, gatesim,
         mutants, power (66.9 mW), ir (0.37% VDD, 0.25% VSS), rtl, lvs (23 of 23),
         drc (863 KLayout rules with density, 4,134 s), goals
   OPEN  slack        setup func/mbist slow -1.634 ns (124 endpoints, TNS -71.9 ns);
                      hold func/mbist -1.747 / -0.872 / -0.372 ns slow/typ/fast (18 endpoints);
                      shift output setup -0.254 / -0.131 / -0.077 ns (pix_data[6]);
                      shift hold -0.023 ns at fast (8 endpoints)
   OPEN  electrical   59 slew, 34 capacitance, 2 fanout pins at slow
   OPEN  clocks       one clock pin at 170 ps at typical
   OPEN  antenna      u_core.u_transform.row_word[71], ratio 240.9 against 200
   OPEN  routing      top_layer: the bond-pad ports on TopMetal2 (tool)
   OPEN  record       no runs/signoff.csv
   SIGNOFF OPEN sanetsch (not signed off): 24 passed

Setup slack by mode and corner: func and mbist -1.634 ns slow, +0.863 ns
typical, +0.920 ns fast; shift (its output budget) -0.254, -0.131 and
-0.077 ns. Hold: func and mbist -1.747, -0.872 and -0.372 ns; shift +0.028,
+0.003 and -0.023 ns. Sign-off's clock_skew_ns figure is 1.346 ns and its
clock latency 2.99 ns; the project's own measure from the pad over the
register clock pins gives an insertion of 3.060 ns and a skew of 0.295 ns.

Own checks (``scripts/own_checks.sh`` on ``base``): 7 passed, 0 failed
(utilization 53.9%, insertion 3.060 ns, skew 0.295 ns, spares 2.09% and
125.7 um, decap 70.0%, scan shift of both chains, four-state reset, self-test
on the netlist in 76,341 cycles with three stuck bits each detected).
