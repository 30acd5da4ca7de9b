r24-release: release 3.0, the power recovery
============================================

r24-release is ``make signoff SIGNOFF_ARGS="--record -j 12"`` from a clean
checkout at eight threads. The flow ran at commit cfad977 (1 h 40 min).
Against r23-base it changes one thing: the tree stage gives a register or
clock gate clock pin a ``buf_8`` of its own where both L-shaped routes
from its driver cross a macro, or where it lies more than 300 um from its
driver (``flow/post_cts.tcl``, "Drive far clock pins from a buffer beside
them"). A first sign-off at cfad977 was stopped before its DRC ended, once
its clocks check had failed only on the pending row for r23-base's slow
clock pin, which had nothing left under it. The row was removed (commit
0e04aed, a change to ``signoff/pending`` alone), and ``make signoff`` ran
again in the same checkout, clean at 0e04aed: the flow's stages were up to
date (``6_final.odb`` kept its sha1, 09434b1a...), the GDS was merged and
given its seal ring and fill again, and sign-off (62 min), the own checks,
the hand-off views and the power breakdown ran in full.

Verdict
-------

``SIGNOFF OPEN sanetsch (not signed off): 27 passed; open: routing; not
applicable: lock, frozen, rebuilt, levels, faults, record``. The one open
item is the routing check's ``top_layer``, the bond-pad ``tool:`` row in
``signoff/pending``, tried again here: the same 67 signal bond-pad ports
on TopMetal2, and no routed wire above Metal5. ``core_power_mw`` is
34.975 mW against the goal of at most 35.2 mW. The lock check is not
applicable in a clean checkout without the lock beside it; ``signoff
lock`` passes in the project (35 of 35 locked files, 0 pending rows off
the locked list). Only SIGNOFF PASS is signed off, so release 3.0 ends
where releases 2.1 and 2.2 ended: every check passes but the tool row.

Power before and after
----------------------

Sign-off's figures (typical corner, func mode, the workload window 6,588
to 147,503 ns). Release 2.2 is r20-release (commit 0efbb92); its breakdown
is ``runs/r21-breakdown.rst``, release 3.0's ``runs/r24-breakdown.rst``
(``make power-breakdown`` on r24-release's sign-off, which reproduced
sign-off's five group totals). ``runs/r24-power-compare.rst``
(``scripts/power_compare.py``) sets the two side by side by group, unit,
clock part, flip-flop unit, SRAM and pad group. The script ends with exit
status 1 on a missing file or table, a missing column or a cell that is
not a number; it did so on a copy of ``runs/r21-breakdown.rst`` whose pad
table's ``Total (mW)`` column was renamed, and on a missing file.

.. list-table:: Power at the workload (mW)
   :header-rows: 1

   * - Part
     - Release 2.2 (r20-release)
     - Release 3.0 (r24-release)
     - Difference
   * - core (``core_power_mw``, goal at most 35.2)
     - 39.163
     - 34.975
     - -4.188 (-10.7%)
   * - clock network
     - 14.948
     - 9.602
     - -5.346
   * - flip-flops
     - 7.499
     - 7.496
     - -0.003
   * - logic
     - 4.961
     - 6.135
     - +1.174
   * - SRAMs
     - 11.755
     - 11.742
     - -0.013
   * - pad cells
     - 27.648
     - 26.622
     - -1.026
   * - total (``power_mw``)
     - 66.811
     - 61.598
     - -5.213

.. list-table:: Core power by unit (mW; clock cells shared by units apart)
   :header-rows: 1

   * - Unit
     - Release 2.2
     - Release 3.0
   * - arith_decoder
     - 5.236
     - 5.330
   * - transform
     - 3.829
     - 2.933
   * - refine_unit
     - 3.077
     - 2.525
   * - payload_fifo (logic)
     - 1.346
     - 1.038
   * - lossless_builder
     - 1.094
     - 0.824
   * - pixel_port
     - 1.016
     - 1.051
   * - commit_unit
     - 0.797
     - 0.774
   * - mbist_core and mbist_link
     - 0.952
     - 1.044
   * - rx_link, packet_parser, color_convert, config_regs, clock_reset
     - 1.594
     - 1.503
   * - spare, fill, decap and antenna cells
     - 0.121
     - 0.151
   * - clock tree shared by units
     - 7.551
     - 5.267
   * - the eleven SRAMs with their wrappers
     - 12.552
     - 12.533

.. list-table:: Clock network by domain and part (mW, cells)
   :header-rows: 1

   * - Part
     - Release 2.2
     - Release 3.0
   * - core clock: trunk, H-tree and taps
     - 1.097 (35)
     - 1.085 (35)
   * - core clock: buffers below the taps, ungated
     - 5.550 (227, all ``buf_16``)
     - 2.779 (243)
   * - core clock: buffers below clock gates
     - 1.453 (589)
     - 0.390 (563)
   * - core clock: leaf buffers
     - 1.571 (845)
     - 0.779 (859)
   * - core clock: balancing heads
     - 1.625 (322)
     - 0.943 (327)
   * - core clock: delay cells
     - 0.538 (150)
     - 0.490 (244)
   * - core clock: other inserted buffers (slow-pin, far-pin and split
       buffers, the tree builder's load cells)
     - 0.138 (397)
     - 0.208 (367)
   * - core clock: clock gates
     - 0.869 (350)
     - 0.850 (372)
   * - link clock (tree as built, gates, mux) and the pix_clk branch
     - 2.105 (161)
     - 2.077 (162)
   * - all
     - 14.948 (3,076)
     - 9.602 (3,172)

Flip-flops draw the same in both (7.499 and 7.496 mW, 5,166 and 5,163
cells, the same RTL), and so do the SRAMs (11.755 and 11.742 mW), whose
reads and writes per cycle are the workload's (coefficient banks 0.244
reads and 0.241 writes a cycle in both; ``runs/r24-breakdown.rst``,
section SRAMs). The clock gates' enable duties are those of the RTL, which
did not change; release 3.0's table is in ``runs/r24-breakdown.rst``. The
pad cells drew 1.03 mW less in the status, self-test and scan outputs:
in functional mode ``scan_out[1]`` follows the last flip-flop of chain 1,
which the new placement's stitch made ``payload_fifo.write_gray[2]``, and
its pad switched 4.7 M times a second in the workload against 33 M in
release 2.2.
``pix_data`` (19.23 mW) and the pixel port's clock and flags (7.18 mW) are
the same to the microwatt.

Measures and what they saved
----------------------------

.. list-table::
   :header-rows: 1

   * - Measure
     - Measured
   * - Core clock tree buffers sized to their loads after the tree
       (``buf_4`` first, up while a load pin is over 0.12 ns at slow),
       balancing heads sized the same way (from r22-first)
     - clock network 14.948 to 9.602 mW: ungated buffers below the taps
       -2.77, below the gates -1.06, leaf buffers -0.79, balancing heads
       -0.68 mW. Cell area 712,417 to 680,004 um2 over the whole chip
   * - New synthesis and placement of the RTL with ``status_clear``
       (release 2.2 carried it as a metal change of release 2.1), with
       repair against the flow-only SRAM views (from r23-base)
     - logic +1.17 mW (placement and repair buffers); every SRAM pin
       inside the kit's limits
   * - Far clock pins given a ``buf_8`` (this run): 12 pins in 11 groups
     - clock network +0.11 mW against r23-base (9.489 mW), core 34.86 to
       34.98 mW; every clock pin inside 150 ps (94.2 ps worst, 215 ps in
       r23-base)
   * - Link clock tree sized off its port branches (r23-link)
     - 0.34 mW less, but hold -0.045 ns in shift at fast: off
   * - Memory enables, ``pix_data`` hold, a non-default rule beyond the
       trunk
     - nothing to take (Sanetsch-RDD plan, section Power at the workload)
   * - Self-test engine clock gates, operand isolation
     - not taken (RTL changes)

Timing, clocks and checks
-------------------------

.. list-table:: Worst slack at sign-off (ns), release 2.2 and release 3.0
   :header-rows: 1

   * - Mode and corner
     - Setup 2.2
     - Setup 3.0
     - Hold 2.2
     - Hold 3.0
   * - func and mbist, slow
     - +0.208
     - +0.117
     - +0.193
     - +0.218
   * - func and mbist, typical
     - +1.252
     - +1.325
     - +0.117
     - +0.129
   * - func and mbist, fast
     - +1.096
     - +1.160
     - +0.065
     - +0.058
   * - shift, slow
     - +0.505
     - +0.599
     - +0.193
     - +0.218
   * - shift, typical
     - +0.258
     - +0.330
     - +0.117
     - +0.109
   * - shift, fast
     - +0.100
     - +0.164
     - +0.065
     - +0.029

The slow-corner setup path runs from coefficient bank 3's ``A_DOUT[18]``
to the transform's ``row_word[82]``; the decoder loop reads +3.068 ns at
typical. Every other setup figure is a pixel output, timed against
``pix_clk`` one corner at a time. The fast-corner shift hold (+0.029 ns)
is the self-test handshake from ``mbist_link.acknowledge`` into the core's
synchronizer, the smallest margin of the release (r23-base: +0.049 ns).

.. list-table:: Other figures of release 3.0 (r24-release)
   :header-rows: 1

   * - Item
     - Figure
   * - core clock (own check, sign-off's slow extraction)
     - insertion 3.035 ns (limit 3.5; 2.2: 2.774), skew 0.457 ns over the
       4,880 register clock pins (limit 0.6; 2.2: 0.417), 0.599 ns with
       the 22 SRAM clock pins (2.2: 0.567); the latest pin is the refine
       unit's ``bank_din[92]``, behind a far-pin buffer
   * - clock-pin slew, typical
     - 94.2 ps worst (``u_refine_unit.bank_din[95]``), 0 of 5,163 pins over
       150 ps
   * - IR drop
     - 0.29% on VDD (3.43 mV), 0.25% on VSS (2.95 mV), limit 1.6%
   * - electrical
     - 0 slew, 0 capacitance, 0 fanout pins over, at every corner
   * - DRC, LVS
     - clean (863 rules and density, 3,683 s; the 1,069 pad-cell markers
       not counted, as in every release), LVS 23 of 23
   * - function
     - bench 16 of 16, coverage 99.3% of lines and 98.6% of branches,
       mutants 86.7% and 95.0%, gate simulation 24 of 24, equivalence 6 of
       6, crossings 14 of 14, picture tile 304.6 cycles (at most 320)
   * - area
     - 680,004 um2 of cells in 40,008 placed cells (2.2: 712,417 um2);
       utilization 54.0% on the scan netlist and the macros (limit 54.0%),
       59.2% with tree, repair, antenna and spare cells
   * - own checks
     - 7 of 7: utilization; insertion and skew; spares 2.23% and 125.7 um
       from the farthest flip-flop; decap 70.0%; scan shift through both
       chains (2,548 and 2,547 flip-flops, one lockup latch); four-state
       reset; self-test on the final netlist (76,341 core cycles,
       ``mbist_fail`` 0, and stuck bits in coefficient bank 4, transpose
       buffer 1 and commit buffer 0 detected and named)
   * - hand-off views
     - written (GDS, LEF, netlists, the three modes' SDC, Liberty and SPEF
       at three corners)
   * - port timing (``scripts/port_timing.tcl``, 86 of 86 slack lines equal
       to sign-off's at each corner; one corner a session and one thread,
       since with more threads this OpenROAD dropped the paths of 16 of
       the 17 receive inputs)
     - receive setup +2.693 ns and hold +0.945 ns at worst; pixel outputs
       setup +1.160 ns and hold +1.235 ns at worst (func)

The far-pin buffers of the tree stage were placed after the tree was
built and before the balance, which evens out early leaf nets only and so
does not take back their delay. The latest register arrival rose from
2.916 ns (r23-base) to 3.035 ns at such a pin, and the skew with the SRAM
clock pins to 0.599 ns, 1 ps inside 0.6 ns; the own check judges the
register pins (0.457 ns). That margin is listed as a weakness.

What failed on the way
----------------------

- r22-first (58ed74b): an antenna net and two SRAM pins (a slew and a
  load); mended in the flow by four antenna rounds and the flow-only SRAM
  views (``runs/r22-first.rst``).
- r23-base (3afc518): one register clock pin at 215 ps against 150 ps,
  ``read_group[0]``, on a leaf net that the router took 1.2 mm round a
  macro; mended by the far-pin buffers here (``runs/r23-base.rst``).
- r23-link (23cfc45): hold -0.045 ns in shift at fast; the measure is off.
- r23-eco (the routed repair stage on r23-base, acba681): setup -0.032 ns
  at slow. The cause is now traced: the stage's ``repair_design``, whose
  view saw 41 slew, 33 capacitance and 12 fanout misses where sign-off saw
  none, put three buffers (``wire23940``, ``fanout23954``,
  ``fanout23953``) on ``lossless_builder.context_one[1]``'s net, which
  feeds the decoder loop; ``repair_timing`` then estimated +0.034 ns on
  global routes that sign-off extracted at -0.032 ns. The stage is not
  part of ``make signoff`` and was not changed.

The flow's own figures along the way: setup -0.11 ns at global route
(r23-base: -0.02 ns), +0.18 ns in the flow's final report, +0.117 ns at
sign-off. The global-route figure's path was the decoder loop
(``context_one[0]`` to ``current_row[9]``) through a tree of ``buf_1``
and ``buf_2`` fanout buffers; sign-off reads that path at +3.07 ns at
typical and it is not the worst at slow.

Not checked
-----------

The GDS was merged again for the second sign-off, so the first sign-off's
DRC (stopped) and this one's did not see the same file; only this one is
counted. The flow's repeatability at another thread count was not tried.
