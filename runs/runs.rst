Sanetsch-RDD runs
=================

Each row is one run of the flow. WNS and TNS are setup slack at the slow
corner (slow_1p08V_125C) for the core clock, with placement parasitics before
the clock tree and extracted ones after routing. Hold is at the fast corner.
A dash means the run did not reach the stage that gives the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS core / link (ns)
     - TNS core (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Core area (um2)
   * - r01-trial-place
     - 81a3673
     - detailed placement, no scan
     - -1.512 / -0.574
     - -13.10
     - -
     - 0 (trial global route)
     - -
     - 1,717 x 1,716
   * - r02-place
     - 7c5b7c2
     - detailed placement, scan stitched
     - -1.896 / -0.206
     - -32.33
     - -
     - -
     - -
     - 1,717 x 1,716
   * - r03-cts
     - 8a7c24d
     - clock tree and post-tree repair, no spares
     - -0.108 / +2.095
     - -
     - +0.050 core, +0.043 link (fast)
     - -
     - -
     - 1,717 x 1,716
   * - r04-route
     - c1f3297
     - routed, GDS with seal ring and fill; full sign-off
     - -2.269 / met
     - -122.9
     - +0.05 func (fast); -0.228 shift
     - 0
     - 0 router markers
     - 1,717 x 1,716
   * - r05-freeze
     - 8578616 (base), e485d82 (eco1 trial)
     - frozen netlist on the final die, routed, GDS with seal ring and fill;
       full sign-off of base; one routed repair trial (eco1)
     - -1.634 / met (base); -2.221 / met (eco1)
     - -71.9 (base); -148.8 (eco1)
     - -0.372 func (fast), -1.747 func (slow), -0.023 shift (base)
     - 0
     - 0 router markers
     - 1,721 x 1,720
   * - r06-route
     - lost history (flow inputs before the SRAM clock delay of 584799d)
     - routed, GDS with seal ring and fill; sign-off of timing, electrical,
       clock and antenna classes
     - -0.814 / met
     - -20.0
     - +0.023 func (fast), +0.023 shift (fast)
     - 0
     - 0 router markers
     - 1,721 x 1,720
   * - r07-release
     - lost history (inputs of 584799d and later)
     - release 1.0: make signoff from a clean checkout, routed, GDS with seal
       ring and fill; full sign-off SIGNOFF OPEN (23 pass)
     - -0.093 / met
     - -0.105
     - -0.009 func, mbist and shift (fast, 1 endpoint)
     - 0
     - 0 (DRC clean, LVS clean)
     - 1,721 x 1,720
   * - r08-base
     - 1fbb31d
     - make signoff from a clean checkout, routed, GDS with seal ring and
       fill; full sign-off SIGNOFF FAIL (23 pass; the antenna pending row no
       longer failed)
     - -0.089 / met
     - -0.097
     - -0.002 func, mbist and shift (fast, 1 endpoint)
     - 0
     - 0 (DRC clean, LVS clean)
     - 1,721 x 1,720
   * - r08-b
     - f56514f
     - routed, GDS; sign-off of timing, electrical, clock and antenna
       classes (run in the working checkout, 6 threads)
     - -0.554 / met
     - -11.23
     - met in every mode
     - 0
     - 0 router markers
     - 1,721 x 1,720
   * - r09-release
     - fa2be5f (flow), 17a32b8 (sign-off)
     - release 1.0: make signoff from a clean checkout, routed, GDS with
       seal ring and fill; full sign-off of the flow's database
     - -0.198 / met
     - -1.046
     - met in every mode
     - 0
     - 0 (DRC clean, LVS clean); SIGNOFF OPEN (25 pass)
     - 1,721 x 1,720
   * - r10-f1, r10-f2
     - working checkout (fence on the command line, no timing-driven
       placement)
     - decoder-loop fence trials from r09-release's placement input, to
       global route; WNS after the tree on placement estimates
     - -1.656, -0.587 / -
     - -
     - -0.123, -0.225 (flow's view at global route)
     - 0
     - -
     - 1,721 x 1,720
   * - r10-f3
     - dca9027 settings (7 threads)
     - decoder-loop fence with timing-driven placement, routed and filled;
       sign-off of timing, electrical, clock, antenna and parasitics
     - -1.001 / met
     - -4.427
     - +0.045 (fast)
     - 0
     - 0 router markers
     - 1,721 x 1,720
   * - r10-release
     - dca9027
     - clean checkout, 8 threads; placement identical to r10-f3; stopped in
       detailed routing
     - -
     - -
     - -
     - 0
     - -
     - 1,721 x 1,720
   * - r11-release
     - bdbfbfe
     - clean checkout; stopped in global placement (RSZ-2008)
     - -
     - -
     - -
     - -
     - -
     - 1,721 x 1,720
   * - r10-f5, r10-f6
     - working checkout (refine fence on the command line)
     - refine-control fence in the bank channel, to the tree; WNS after the
       tree on placement estimates
     - -0.532, -1.099 / -
     - -
     - -
     - -
     - -
     - 1,721 x 1,720
   * - r12-release
     - af813d7
     - clean checkout, 8 threads, loop and refine-control fences, routed,
       GDS; sign-off of timing, electrical, clock, antenna and parasitics
     - -1.669 / met
     - -15.34
     - +0.064 (fast)
     - 0
     - 0 router markers
     - 1,721 x 1,720
   * - eco9
     - bdbfbfe (flow/eco.tcl) on r09-release's database
     - routed repair stage with clock nets rerouted in full; sign-off of
       timing, electrical, clock, antenna and parasitics
     - -0.196 / met
     - -1.232
     - +0.041 (fast)
     - -
     - parasitics check passes (no open clock net)
     - 1,721 x 1,720
   * - r13
     - 60c2b1d with SANETSCH_FENCES=1
     - clean checkout, 8 threads, both fences, the kit's SRAM views, routed,
       GDS; sign-off of timing, electrical, clock, antenna and parasitics
     - -2.001 / met
     - -19.4
     - +0.049 (fast)
     - 0
     - 0 router markers
     - 1,721 x 1,720
   * - r14-fence
     - e05fbe6 with SANETSCH_FENCES=1
     - clean checkout of 5743d46 with e05fbe6's RTL, 8 threads, fences, routed, GDS; sign-off of timing, electrical, clock, antenna and parasitics
     - +0.095 / met
     - 0
     - +0.055 (fast)
     - 0
     - 0 router markers
     - 1,721 x 1,720
   * - r14
     - e05fbe6
     - as r14-fence without fences, 5 threads
     - +0.197 / met
     - 0
     - +0.053 (fast)
     - 0
     - 0 router markers
     - 1,721 x 1,720
   * - cx1
     - e05fbe6, tree buffers buf_4/buf_8
     - r14's placement, tree and global route only
     - -
     - -
     - -
     - 0
     - -
     - 1,721 x 1,720
   * - rm1
     - e05fbe6, row margin 10 um
     - 6 threads, stopped in detailed routing (-0.41 ns at global route)
     - -
     - -
     - -
     - 0
     - -
     - 1,721 x 1,720
   * - rm2
     - e05fbe6, row margin 10 um, fences
     - 6 threads, stopped in global route (GRT-0183)
     - -
     - -
     - -
     - -
     - -
     - 1,721 x 1,720
   * - g2
     - e05fbe6, SANETSCH_GRT_REDESIGN=1
     - r14's tree, global route and detailed routing at 4 threads; sign-off of timing, electrical, clock, antenna and parasitics (all pass)
     - +0.207 / met
     - 0
     - +0.054 (fast)
     - 0
     - 0 router markers
     - 1,721 x 1,720
   * - rm3
     - e05fbe6, row margin 10 um
     - 5 threads, routed; sign-off of timing, electrical, clock, antenna and parasitics
     - +0.156 / met
     - 0
     - -0.011 (shift, fast)
     - 0
     - 0 router markers
     - 1,721 x 1,720
   * - sv1
     - e05fbe6, SANETSCH_FLOW_SRAM_VIEWS=1
     - 5 threads, routed; sign-off of timing, electrical, clock, antenna and parasitics
     - -0.073 / met
     - -0.073
     - +0.040 (fast)
     - 0
     - 0 router markers
     - 1,721 x 1,720
   * - r15-release
     - 3727830
     - clean checkout, 5 threads, per-lane copies, global-route repair, routed, GDS; sign-off of timing, electrical, clock, antenna and parasitics
     - +0.060 (all clocks) / met
     - 0
     - -0.013 (fast)
     - 0
     - 0 router markers
     - 1,721 x 1,720
   * - r16-release
     - 9086f7a's content (signed off on 805acd8)
     - clean checkout, 5 threads, per-column copies, global-route repair, routed, GDS; full sign-off: SIGNOFF OPEN, routing top_layer (tool row) only
     - +0.169 / met (+0.090 shift, fast)
     - 0
     - +0.064 (fast)
     - 0
     - clean (1,069 pad-cell markers not counted)
     - 1,721 x 1,720
   * - r18-repeat
     - f78a81f (release 2.0's flow inputs)
     - clean checkout on a new machine, 5 threads, routed, GDS; sign-off of timing, electrical, clock, antenna and parasitics: electrical fails (2 slew pins, 1 capacitance pin)
     - +0.190 / met (+0.089 shift, fast)
     - 0
     - +0.050 (fast)
     - 0
     - 0 router markers
     - 1,721 x 1,720
   * - r19-release
     - 39b9694 (its files); own checks from 5a183d1
     - clean checkout, 5 threads, flow budgets without -reference_pin, routed, GDS; full sign-off: SIGNOFF OPEN, routing top_layer (tool row) only
     - +0.208 / met (+0.100 shift, fast)
     - 0
     - +0.065 (fast)
     - 0
     - clean (1,069 pad-cell markers not counted)
     - 1,721 x 1,720
   * - r19b
     - 39b9694 (its files)
     - second clean checkout beside r19, 5 threads, routed, GDS; every stage's database the same as r19's; sign-off of timing, electrical, clock, antenna and parasitics: pass
     - +0.208 / met (+0.100 shift, fast)
     - 0
     - +0.065 (fast)
     - 0
     - 0 router markers
     - 1,721 x 1,720
   * - r20-trial1
     - 42d3979 (ECO stage)
     - metal ECO on r19-release's database (status_clear on nine spares, 23 nets routed), GDS; sign-off: frozen, equiv, rtl, structure, slack, electrical, parasitics, antenna pass; routing fails on four Metal2 spacing misses against held nets
     - +0.208 / met (+0.100 shift, fast)
     - 0
     - +0.065 (fast)
     - 0 (ECO nets)
     - 4 spacing misses (routing check)
     - 1,721 x 1,720
   * - r20-trial2
     - 671217a (ECO stage)
     - the same with other nets' patches and rule spacing held; sign-off: every check run passes (gatesim 24 of 24, clocks, slack, frozen, equiv, rtl), routing top_layer (tool row) only
     - +0.208 / met (+0.100 shift, fast)
     - 0
     - +0.065 (fast)
     - 0 (ECO nets)
     - 0 router markers
     - 1,721 x 1,720
   * - r20-release
     - 62ff861
     - release 2.2: clean checkout, ``make signoff``: release 2.1 rebuilt to its sha1, metal ECO (the same database as r20-trial2), full sign-off: SIGNOFF OPEN, routing top_layer (tool row) only; frozen 0 cells changed, 23 nets rerouted; masks Metal1 to Metal5, Via1 to Via4
     - +0.208 / met (+0.100 shift, fast)
     - 0
     - +0.065 (fast)
     - 0 (ECO nets)
     - clean (1,069 pad-cell markers not counted)
     - 1,721 x 1,720
   * - t1
     - ee6bc58's tree stage, link tree sized too
     - tree stage and global route on r19-release's placement, 8 threads: every tree buffer sized from buf_4 (1,604 buf_4, 122 buf_8, 19 buf_16), heads buf_4; core power 33.01 mW at the tree stage and 33.97 mW at global route (estimate), against 39.10 and 40.11 mW for r19-release's own stages
     - +0.224 / +1.647 (tree, estimate); +0.11 after global route repair
     - -
     - +0.073 (tree); +0.10 after repair
     - 0
     - -
     - 1,721 x 1,720
   * - t2
     - ee6bc58
     - tree stage on r19-release's placement, 8 threads: core clock tree sized, link tree kept (89 cells); design review P-1 to P-10 worked on it
     - +0.224 / +1.518 (tree, estimate)
     - -
     - +0.073 (tree)
     - -
     - -
     - 1,721 x 1,720
   * - t3
     - 58ed74b
     - tree stage on r19-release's placement, 8 threads: heads at their load pins and sized before their delay cells, sizing again after the balance (0 grown), worst clock pin 0.119 ns at slow; core power 33.42 mW (estimate), insertion 3.273 ns and skew 0.421 ns on estimates
     - +0.216 / +1.479 (tree, estimate)
     - -
     - +0.098 (tree)
     - -
     - -
     - 1,721 x 1,720
   * - t4
     - 0c4fc4d's tree stage
     - tree stage on r19-release's placement, 6 threads: also the link clock's buffers off the port registers' branches sized (30 of 89 kept); core power 32.96 mW (estimate)
     - +0.216 / +1.532 (tree, estimate)
     - -
     - +0.099 (tree)
     - -
     - -
     - 1,721 x 1,720
   * - r22-first
     - 58ed74b
     - first release 3.0 run, clean checkout, ``make signoff``, 8 threads: routed, GDS, sign-off; core power 35.06 mW; setup and hold met; antenna fails on one net (Metal4 ratio 692) and electrical on transpose buffer 1's A_DIN[13] slew (0.656 ns) and commit buffer 0's B_DOUT[9] load (69.7 fF)
     - met (sign-off slack check)
     - 0
     - met
     - 0
     - 0 router markers
     - 1,721 x 1,720
   * - r22-second
     - 0e2c780
     - second release 3.0 run: stopped at global route with EST-0104, the repair after the diodes run inside an incremental global route
     - -
     - -
     - -
     - -
     - -
     - 1,721 x 1,720
   * - r22-third
     - 1d54a03
     - third release 3.0 run, stopped in the tree stage for the fix of r22-first's electrical misses
     - -
     - -
     - -
     - -
     - -
     - 1,721 x 1,720
   * - t5
     - main after r22-first (link tree sizing off)
     - tree stage on r22-first's placement, 8 threads: the same database as r22-first's tree stage (sha1 78862fd1...)
     - +0.189 / +1.130 (tree, estimate)
     - -
     - +0.102 (tree)
     - -
     - -
     - 1,721 x 1,720
   * - r22-fourth
     - 0c4fc4d
     - fourth release 3.0 run (restarted from 3347630 to take in the link tree sizing), 8 threads: stopped at global route with EST-0104 in repair_design after repair_antennas
     - -0.11 at global route's first report (flow)
     - -
     - +0.10
     - 0
     - -
     - 1,721 x 1,720
   * - r22-eco
     - 58ed74b (``make eco`` in r22-first's checkout)
     - routed repair on r22-first's database with sign-off's extraction, 6 threads: 22 buffers, 41 delay cells, 116 nets routed, no trunk opens; sign-off of parasitics, antenna, electrical, slack, clocks, routing and power: antenna and slew mended, commit buffer 0's B_DOUT[9] still 69.7 fF; core power 35.07 mW
     - +0.044 (sign-off slack check)
     - 0
     - +0.035
     - 0
     - 0 router markers
     - 1,721 x 1,720
   * - r6
     - e48f377's detailed routing
     - r22-first's global-route database routed again with four antenna rounds, 8 threads: 2 nets over the antenna limits after the first route, 1 after the first round, 0 after the second; not signed off
     - -
     - -
     - -
     - 0
     - 0 router markers
     - 1,721 x 1,720
   * - r23-base
     - 3afc518 (flow-only SRAM views on)
     - clean checkout, 8 threads, ``make signoff --record``: routed, GDS, full sign-off, own checks 7 of 7, hand-off: SIGNOFF FAIL on one register clock pin (215 ps at typical) and on three pending rows that no longer had misses under them; 0 SRAM pins over their limits, 0 antenna nets; core power 34.86 mW
     - +0.110 (sign-off, func, slow)
     - 0
     - +0.049 (shift, fast)
     - 0
     - 0 router markers; DRC clean
     - 1,721 x 1,720
   * - r23-link
     - 23cfc45 (r23-base's commit with ``SANETSCH_LINK_SIZING=1``, not on main)
     - clean checkout, 8 threads, side by side with r23-base: routed, GDS; sign-off stopped in DRC once r23-base was chosen: hold -0.045 ns in shift at fast (``mbist_link.acknowledge`` into the core's synchronizer, 10 endpoints), the same clock pin at 249 ps and one more; core power 34.52 mW
     - +0.15 at global route (flow)
     - -
     - -0.045 (shift, fast)
     - 0
     - 0 router markers
     - 1,721 x 1,720
   * - r23-eco
     - acba681 (``make signoff`` with the routed repair stage, in r23-base's checkout)
     - routed repair on r23-base's database, 8 threads: 2 slow clock pins given a buffer, 41 delay cells, 117 nets routed, no trunk opens; full sign-off: SIGNOFF FAIL on setup only; clocks, antenna, electrical and goals pass; core power 34.91 mW
     - -0.032 (sign-off, func, slow)
     - -0.044
     - +0.051
     - 0
     - 0 router markers; DRC clean
     - 1,721 x 1,720
   * - t6
     - cfad977's tree stage (far clock pins given a buffer)
     - r23-base's placement (the same sha1 as r24-release's), tree stage and global route at 8 and 6 threads: 12 far clock pins in 11 groups given a ``buf_8``, ``read_group[0]`` among them (0.035 ns at slow on the global routes, a trial-only report); worst clock pin on the global routes 0.186 ns at slow (payload FIFO read gate); its tree-stage database is r24-release's to the bit (sha1 d69e67ff...)
     - +0.206 (post-tree, flow)
     - -
     - +0.099 (post-tree, flow)
     - 0
     - -
     - 1,721 x 1,720
   * - r24-release
     - cfad977's flow; sign-off at 0e04aed (the stale clock pending row removed)
     - clean checkout, 8 threads, ``make signoff --record``: routed, GDS, full sign-off, own checks, hand-off, breakdown: **SIGNOFF OPEN**, only the bond-pad ``tool:`` row open; every clock pin inside 150 ps (94.2 ps worst); core power 34.975 mW. Release 3.0. A first sign-off at cfad977 on the same database was stopped before its DRC ended, once its clocks check had failed only on the stale pending row
     - +0.117 (sign-off, func, slow)
     - 0
     - +0.029 (shift, fast)
     - 0
     - 0 router markers; DRC clean
     - 1,721 x 1,720
   * - r25-repeat
     - 0bb6eef (release 3.0's flow and sign-off files)
     - clean checkout with an empty HOME, 8 threads, ``make signoff --record``, nothing else on the machine (87 min in all): ``4_cts.odb`` and ``6_final.odb`` r24-release's to the bit (d69e67ff..., 09434b1a...), ``runs/signoff.csv`` unchanged; **SIGNOFF OPEN**, 28 passed (the lock check among them), only the bond-pad ``tool:`` row open, tried again; own checks 7 of 7, hand-off written, breakdown equal to r24-release's
     - +0.117 (sign-off, func, slow)
     - 0
     - +0.029 (shift, fast)
     - 0
     - 0 router markers; DRC clean
     - 1,721 x 1,720
   * - t1
     - 9e66f82's tree stage (far clock pin groups driven from the net ahead of their leaf buffer)
     - r24-release's placement (the same sha1), tree stage and global route at 8 threads: 7 of 11 far-pin groups moved ahead; skew over the register and SRAM clock pins 0.497 ns at the tree stage and 0.517 ns at global route (placement estimate; release 3.0's flow: 0.613 ns), register skew 0.339 and 0.359 ns, insertion 3.162 and 3.182 ns, no overflow; its tree-stage database is r26-release's to the bit (240c33a8...)
     - +0.229 (post-tree, flow); +0.04 (global route)
     - -
     - +0.100 (post-tree, flow)
     - 0
     - -
     - 1,721 x 1,720
   * - r26-release
     - 9e66f82
     - clean checkout with an empty HOME, 8 threads, ``make signoff --record`` (97 min in all): **SIGNOFF OPEN**, 28 passed, only the bond-pad ``tool:`` row open, tried again; skew over the register and SRAM clock pins 0.519 ns (3.0: 0.599), register skew 0.370 ns, insertion 2.921 ns, clock-pin slew 79.8 ps, core power 34.927 mW; own checks 7 of 7, hand-off written, breakdown. Release 3.1
     - +0.026 (sign-off, func, slow)
     - 0
     - +0.044 (func and shift, fast)
     - 0
     - 0 router markers; DRC clean
     - 1,721 x 1,720
   * - r26-eco
     - 85ae1f2 (``bash flow/eco.sh base eco 4``, the routed repair stage)
     - routed repair on a copy of r26-release's final database, 4 threads: 15 fanout buffers on 12 nets, 12 cells sized up, 41 crossing delay cells, 111 nets routed again; sign-off's slack check fails (the decoder loop, ``context_one[1]`` to ``current_row[0]``, through fanout buffers that the stage added where it counts antenna diodes as fanout) and its parasitics check finds ``core_clk_trunk_1_net`` open; not released (``runs/r27-repeat.rst``)
     - -0.041 (sign-off, func, slow)
     - -0.071
     - +0.044 (func and shift, fast)
     - not printed (the stage's incremental global routes print no overflow figure)
     - 0 router markers
     - 1,721 x 1,720
   * - r27-repeat
     - 85ae1f2 (release 3.1's flow and sign-off files)
     - clean checkout with an empty HOME, 8 threads, ``make signoff --record`` (108 min in all, r26-eco beside it at 4 threads): every flow database r26-release's to the bit but the global route's (``4_cts.odb`` 240c33a8..., ``6_final.odb`` 5184abc4...), the merged GDS's geometry equal, ``runs/signoff.csv`` unchanged; **SIGNOFF OPEN**, 28 passed, only the bond-pad ``tool:`` row open, tried again; own checks 7 of 7, hand-off views and breakdown equal to r26-release's
     - +0.026 (sign-off, func, slow)
     - 0
     - +0.044 (func and shift, fast)
     - 0
     - 0 router markers; DRC clean
     - 1,721 x 1,720
   * - r28-rebuild
     - 759f4cc (release 3.1's flow)
     - ``make finish`` in a clean checkout with an empty HOME, 8 threads, as the start of the trials: every flow database r26-release's to the bit (``3_place.odb`` 669fef77..., ``4_cts.odb`` 240c33a8..., ``5_route.odb`` f04c01ae..., ``6_final.odb`` 5184abc4...); no sign-off
     - not judged
     - not judged
     - not judged
     - not read
     - not judged
     - 1,721 x 1,720
   * - t3
     - f8f1a55's stage, uncommitted first (``bash flow/eco.sh base eco 8`` on a copy of r26-release's database)
     - the new routed repair stage: view agrees with sign-off's (42 items, after the check kinds were named as sign-off names them; the first try failed with 13 differences); 8 cells resized, 19 nets routed again, 4 held nets released, 6 antenna diodes; sign-off (parasitics, slack, electrical, clocks, antenna, routing, corners): two nets open at ``wire23974``, taken back without its orientation; not released (``runs/r29-release.rst``)
     - +0.123 (sign-off, func, slow)
     - 0
     - +0.044 (fast)
     - not printed
     - 0 router markers; 2 nets open
     - 1,721 x 1,720
   * - t3b
     - f8f1a55 (the stage, committed)
     - t3 with the orientation restored: the same two nets without wires; the wire check (``flow/eco_wire_check.py``) finds them (2 of 39,082 nets differ), and fails again with one changed net left off its list (5 differ)
     - not judged
     - not judged
     - not judged
     - not printed
     - 0 router markers; 2 nets open
     - 1,721 x 1,720
   * - t4
     - 8bdad68 with ``SANETSCH_READ_CLUSTERS=1`` (coefficient banks and payload FIFO)
     - the flow from placement on r26-release's floorplan, 8 threads, 93 cluster buffers on 79 read-data nets; sign-off's slack check: coefficient bank paths up to +0.44 ns better, payload FIFO paths up to 0.14 ns worse, shift hold missed (``release_gray[0]``, 4 endpoints); not released
     - +0.026 (sign-off, func, slow)
     - 0
     - -0.084 (shift, fast)
     - not read
     - 0 router markers
     - 1,721 x 1,720
   * - t3c
     - 9572b20 (the stage of release 3.2)
     - the stage on a copy of r26-release's database, 8 threads: 21 nets changed, 4 released, 6 diodes, wire check 39,080 nets equal; sign-off (parasitics, slack, electrical, clocks, antenna, routing, corners, DRC, LVS, power, IR, grid, placement): 12 pass, routing open on its ``tool:`` row only; final database equal to r29-release's (edc5c914...)
     - +0.123 (sign-off, func, slow)
     - 0
     - +0.044 (func and shift, fast)
     - not printed
     - 0 router markers; DRC clean
     - 1,721 x 1,720
   * - t5
     - 9572b20 with ``flow/read_clusters.tcl`` on the coefficient banks alone and ``SANETSCH_READ_CLUSTERS=1``
     - the flow from placement, 4 threads, 77 cluster buffers on 63 nets, no routed repair; sign-off's parasitics, slack, electrical and clocks checks pass; not released (one draw at four threads, no full sign-off)
     - +0.134 (sign-off, func, slow)
     - 0
     - +0.047 (shift, fast)
     - not read
     - not judged
     - 1,721 x 1,720
   * - r29-release
     - 9572b20
     - **release 3.2**: clean checkout with an empty HOME, 8 threads, ``make signoff --record`` (115 min): the flow's databases r26-release's to the bit but the global route's, then the routed repair stage (8 cells resized, 25 nets routed again, 6 diodes, every other wire equal); **SIGNOFF OPEN**, 28 passed, only the bond-pad ``tool:`` row open; own checks 7 of 7; HANDOFF PASS (``runs/r29-release.rst``)
     - +0.123 (sign-off, func, slow)
     - 0
     - +0.044 (func and shift, fast)
     - 0
     - 0 router markers; DRC clean
     - 1,721 x 1,720
   * - r30-release
     - 8e9b37b
     - the receive discard window and self-test hand-over fixes: clean checkout with an empty HOME, 8 threads, ``make signoff --record``; flow to GDS in 145 min (detailed route 99 min, three antenna rounds); legalization after the global route's repair moved cells up to 322 um out of the channel above the payload FIFO; full sign-off of the flow's database (-D variant=base, 6 threads): SIGNOFF FAIL, 25 passed, slack, electrical, goals (core power 35.933 mW) and record fail, routing open on its ``tool:`` row, DRC clean, LVS 23 of 23; the routed repair stage's view -0.265 ns after repair, its routing not finished when the run was stopped; not released (``runs/r30-release.rst``)
     - -2.828 (sign-off, func, slow, flow's database)
     - -67.89
     - -0.037 (func, mbist and shift, fast)
     - 0
     - 0 router markers on the flow's database; DRC clean
     - 1,721 x 1,720
   * - tP140
     - 8e9b37b's RTL, payload FIFO channel 140 um
     - trial to global route, 8 threads, beside tP160 and tP140c; legalization at global route moved cells at most 158.8, 12.9 and 49.1 um; -0.02 ns and hold +0.10 ns before the antenna diodes, -0.26 ns (TNS -0.57) in the flow's report after them; its tree stage database equals r31-release's (``runs/r31-release.rst``)
     - -0.26 (flow's global route report)
     - -0.57
     - +0.10 (flow)
     - 0
     - -
     - 1,721 x 1,720
   * - tP160
     - 8e9b37b's RTL, payload FIFO channel 160 um
     - trial to global route, 8 threads; moves at most 147.4, 132.3 and 81.1 um; -0.03 ns and hold +0.03 ns before the diodes, -0.03 ns (TNS -0.03) after them; not taken, since 140 um already cured the moves and keeps 40 um more of south band (``runs/r31-release.rst``)
     - -0.03 (flow's global route report)
     - -0.03
     - +0.03 (flow)
     - 0
     - -
     - 1,721 x 1,720
   * - tP140c
     - 8e9b37b's RTL, channel 140 um, ``SANETSCH_READ_CLUSTERS=1``
     - trial to global route, 8 threads; moves at most 264.6, 132.3 and 60.5 um; -0.03 ns and hold +0.02 ns before the diodes, -0.13 ns (TNS -0.41) after them; not taken (``runs/r31-release.rst``)
     - -0.13 (flow's global route report)
     - -0.41
     - +0.02 (flow)
     - 0
     - -
     - 1,721 x 1,720
   * - r31-release
     - c424f81, b226ae8
     - **release 3.3**: clean checkout of c424f81 with an empty HOME, 8 threads, ``make signoff --record``; flow to GDS in 119 min (detailed route 64 min, two antenna rounds); the routed repair stage's ``func`` pass stopped after three routing sessions on a short with a held leaf clock net; at b226ae8 in the same checkout, the ``shift`` pass (6 delay cells, 14 nets routed again, every other wire equal), then sign-off ``--record -j 12`` (64 min, DRC 3,705 s), own checks, hand-off views and power breakdown; **SIGNOFF FAIL**, 27 passed, goals fail on core power (35.300 mW against 35.2), routing open on its ``tool:`` row (``runs/r31-release.rst``)
     - +0.073 (sign-off, func, slow)
     - 0
     - +0.003 (func, mbist and shift, fast)
     - 0
     - 0 router markers; DRC clean
     - 1,721 x 1,720
   * - tL
     - r31-release's placement, ``SANETSCH_LINK_SIZING=1``
     - trial from the tree stage to global route, 8 threads, beside r31-release's sign-off; +0.04 ns and hold +0.09 ns before the diodes, -0.28 ns (TNS -1.37) after them; power estimate of the core 44.755 against 44.611 mW without it; not taken (``runs/r31-release.rst``)
     - -0.28 (flow's global route report)
     - -1.37
     - +0.09 (flow)
     - 0
     - -
     - 1,721 x 1,720
   * - tR1, tR2, tR3
     - 45e5798's flow files with a power recovery step (not kept), r31-release's tree stage database
     - global route step alone, 8 threads, side by side: ``repair_timing -recover_power 100`` in the global-route hook ahead of its slew repair, with the clocks' setup uncertainty raised by 0.1, 0.0 and 0.2 ns while it ran; 1,643, 1,655 and 1,601 cells sized down (0.5% of the area); the slew repair after it then found about 620 slew misses (24 in r31-release) and inserted about 460 buffers (15); -0.34, -0.32 and -0.41 ns in the hook after the slew repair against -0.02 ns in r31-release; power estimate of the core (placement wires, every pin annotated from r31-release's workload) 34.775, 34.778 and 34.782 against 34.745 mW; not taken. The stock flow's ``RECOVER_POWER`` stops there with STA-0103, since it reports power with two corners loaded (``runs/r32-release.rst``)
     - -0.34, -0.32, -0.41 (hook, after its slew repair)
     - -
     - +0.09, +0.06, +0.03 (flow)
     - 0
     - -
     - 1,721 x 1,720
   * - tK8
     - r31-release's global route database
     - no flow step: the 50 link clock leaf buffers that were ``buf_16`` made ``buf_8`` on r31-release's global route database; power estimate of the core (placement wires, every pin annotated) 34.426 against 34.745 mW, clock part 9.815 against 10.132 mW; at slow on placement wires the link clock pins' mean arrival 2.548 against 2.560 ns, worst clock pin slew 0.107 ns in both, worst setup and hold slack unchanged (``runs/r32-release.rst``)
     - -
     - -
     - -
     - -
     - -
     - 1,721 x 1,720
   * - r32-tree
     - 6be031a
     - ``make signoff --record`` from r31-release's placement (stages 1 to 3 copied, their inputs unchanged), 8 threads: the tree stage sized 56 link leaf buffers to ``buf_8`` with none taken back, and its balance came out as r31-release's but for the link clock (late arrival 2.558 against 2.566 ns); the global route's repair then took another course (50 hold buffers against 124) and its incremental route after timing repair stopped with GRT-0116, 54 gcells one track over capacity on the vertical layers at x 1,008 to 1,022 um, y 900 to 1,036 um; stopped (``runs/r32-release.rst``)
     - -
     - -
     - -
     - 54 gcells
     - -
     - 1,721 x 1,720
   * - r32-release
     - 0705f32 (attempts at b90aa73 and 2688de3 stopped in the repair session)
     - **release 3.4**: ``make signoff --record`` with an empty HOME on r31-release's flow results (flow files unchanged, so no flow stage ran again), 8 threads; the routed repair stage's ``shift`` pass made 32 of the link clock's ``buf_16`` leaf buffers ``buf_8`` (18 behind a net with a non-default rule kept), added six hold delay cells and routed 56 nets again (every other wire equal); sign-off ``--record -j 12`` (64 min, DRC 3,724 s), own checks 7 of 7, hand-off views and power breakdown; 116 min in all; **SIGNOFF OPEN**, 27 passed, routing open on its ``tool:`` row only; core power 35.027 mW against the goal of 35.2 mW (``runs/r32-release.rst``)
     - +0.073 (sign-off, func, slow)
     - 0
     - +0.003 (func, mbist and shift, fast)
     - 0
     - 0 router markers; DRC clean
     - 1,721 x 1,720
   * - tD1
     - 277b184
     - flow to the tree stage in main's build folder, 8 threads, with the SRAM input diodes FIRM from global placement on: the tree stage's legalization stopped with DPL-0033, nine trunk and H-tree ``buf_16`` fixed over diodes; a release run begun at the same commit was stopped (``runs/r33-release.rst``)
     - -
     - -
     - -
     - -
     - -
     - 1,721 x 1,720
   * - tD2
     - bad1aad
     - flow to global route in main's build folder, 8 threads: 2,308 SRAM input diodes at most 52.1 um from their pins; after the tree +0.210 ns setup and +0.086 ns hold (flow); the global route's hook joined 802 diodes to their pin's net again and repair added 195 diodes, 0 nets over the antenna limits; no overflow; placement and tree stage databases equal r33-release's (``runs/r33-release.rst``)
     - -0.20 (hook, global route)
     - -
     - -0.47 (hook, flow's view, ``scan_in[1]`` into a scan input)
     - 0
     - -
     - 1,721 x 1,720
   * - r33-release
     - bad1aad (flow), 036fa5d and a4ac18c (routed repair, sign-off, own checks)
     - **release 3.5**: clean clone, empty HOME, empty build folder, 8 threads: flow to GDS (detailed route 81.9 min, two antenna rounds of 12 and 1 diodes; flow's view -0.14 ns, TNS -0.29 ns); sign-off's view of the flow's database -0.194 ns setup (payload FIFO ``B_DOUT[16]`` into ``held_data[16]``) and -0.129 ns hold (``shift``); then in the same checkout the routed repair stage's ``func`` pass (118 nets, two routing sessions, 13 nets released) and ``shift`` pass (the delay cell on the FIFO's ``B_CLK`` made ``buf_2``, 14 hold cells, 33 nets, two sessions); sign-off ``--record -j 12``: **SIGNOFF OPEN**, 28 passed, routing open on its ``tool:`` row only; core power 35.053 mW; own checks 7 of 9 at a4ac18c (the core clock skew failed at 0.635 ns against 0.6 ns; the strict antenna check failed since KLayout could not write its report), the two GDS checks again at dfc6de3: 0 gates at or over an antenna ratio of 200 and 0 TM2.bR markers (``runs/r33-release.rst``)
     - +0.096 (sign-off, func, slow)
     - 0
     - +0.006 (func, mbist and shift, fast)
     - 0
     - 0 router markers; DRC clean
     - 1,721 x 1,720
   * - tG1
     - 4d1b079, then 4f69550's ``flow/clock_trunk.tcl``
     - flow to the tree stage in a clean clone, 8 threads, then the tree stage again on the same placement with each clock gate copied for every cluster of its registers that no macro separates; own clock check on each tree stage database (placement parasitics): skew 0.422 to 0.368 ns, insertion 3.125 to 3.099 ns, gate copies 141 to 149, core balance cells 587 to 536, gates over 150 um from their registers' middle 3 to 1; placement and changed tree stage databases equal r34-release's by sha1 (``runs/r34-release.rst``)
     - -
     - -
     - -
     - -
     - -
     - 1,721 x 1,720
   * - r34-release
     - 7c99b38
     - **release 3.6**: ``make signoff SIGNOFF_ARGS="--record -j 12"`` as one command in a clean clone with an empty build folder, 8 threads, 132 minutes: flow to GDS in 46 minutes (detailed route 24.1, one antenna round of 11 diodes; flow's view -0.05 ns, TNS -0.09 ns); sign-off's view of the flow's database -0.096 ns setup (payload FIFO ``B_DOUT[17]`` into ``held_data[17]``) and -0.019 ns hold (``shift``); the routed repair stage's ``func`` pass (the FIFO's ``B_CLK`` delay cell made ``buf_2``, 32 cells resized, 44 nets) and ``shift`` pass (6 hold cells, 20 nets); sign-off: **SIGNOFF OPEN**, 28 passed, routing open on its ``tool:`` row only; core power 35.104 mW; own checks 9 of 9, core clock skew 0.498 ns and insertion 2.964 ns, 0 gates at or over an antenna ratio of 200, 0 TM2.bR markers (``runs/r34-release.rst``)
     - +0.085 (sign-off, func, slow)
     - 0
     - +0.029 (shift, fast)
     - 0
     - 0 router markers; DRC clean
     - 1,721 x 1,720
   * - r34-repeat
     - b800a7d
     - ``make signoff SIGNOFF_ARGS="-j 12"`` as one command in another clean clone with an empty build folder, 8 threads, 133 minutes: flow, routed repair and final databases equal r34-release's by sha1, the merged GDS equal object for object (``strmcmp``; it differs by sha1 in its timestamps); sign-off SIGNOFF OPEN, 29 passed, its record check among them (25 of 25 figures equal to r34-release's); own checks 9 of 9, HANDOFF PASS (``runs/r34-release.rst``, section Repeat)
     - +0.085 (sign-off, func, slow)
     - 0
     - +0.029 (shift, fast)
     - 0
     - 0 router markers; DRC clean
     - 1,721 x 1,720
