r22-first: release 3.0's first run, clock tree power recovery
==============================================================

Release 3.0 must bring the core's power at the bench's workload to at most
35.2 mW, from release 2.2's 39.2 mW, on the same die, pad ring and pinout.
Its flow sizes every tree-builder buffer of the core clock to its loads
after the tree is built (``buf_4`` first, one size up while a load pin is
slower than 0.12 ns at the slow corner), places the balancing heads at
the middle of their load pins, sizes them the same way, and keeps the link
clock's tree as built. No RTL changed. r22-first is ``make signoff
SIGNOFF_ARGS="--record -j 12"`` from a clean checkout of commit 58ed74b at
eight threads. The flow took 1 h 39 min (detailed routing 55 min), sign-off
62 min, and the own checks, hand-off views and power breakdown 20 min.

The run met the power goal and every timing target, but sign-off failed on
one antenna net and on two SRAM pins, so it is not a release.

Verdict
-------

``SIGNOFF FAIL sanetsch (not signed off): 25 passed; failed: antenna,
electrical; open: routing; not applicable: lock, frozen, rebuilt, levels,
faults, record``. The sign-off lines of the misses::

   FAIL  antenna      0 of 1 items passed
           fail nets: 1 nets break an antenna rule: net15835 on Metal4 at _28994_/B1 (ratio 691.97, at most 200.00)
   FAIL  electrical   22 of 28 items passed
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.u_transpose[1].u_macro/A_DIN[13] 0.6557 ns (at most 0.5952)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core.u_commit_buffer[0].u_macro/B_DOUT[9] 69.69 fF (at most 64)

The same two pins fail in shift and mbist. The detailed router's antenna
repair ran its two rounds (two nets, then one, then the same one). A
``sg13g2_antennanp`` that ``repair_antennas`` put at the far end of
``place17246`` (a ``buf_2``), after the flow's last slew repair, loads
transpose buffer 1's ``A_DIN[13]``, and the net from commit buffer 0's
``B_DOUT[9]`` runs about 370 um to ``wire20489``. The routing check's open
item is the bond-pad ``tool:`` row, tried again here with the same 67
ports.

Power before and after
----------------------

Figures are sign-off's (``power_mw`` and its groups, typical corner, func
mode, the workload window) and the project's breakdown of its
``power/instances.tsv`` (``make power-breakdown``).

.. list-table:: Power at the workload (mW)
   :header-rows: 1

   * - Part
     - Release 2.2 (r20-release)
     - r22-first
   * - core (``core_power_mw``, goal at most 35.2)
     - 39.163
     - 35.057
   * - clock network
     - 14.948
     - 9.842
   * - flip-flops
     - 7.499
     - 7.478
   * - logic
     - 4.961
     - 5.985
   * - SRAMs
     - 11.755
     - 11.753
   * - pad cells
     - 27.648
     - 26.668
   * - total (``power_mw``)
     - 66.811
     - 61.726

.. list-table:: Clock network by part (mW)
   :header-rows: 1

   * - Part
     - Release 2.2 (r21-breakdown)
     - r22-first
   * - core clock tree buffers between the taps and the gates, ungated
     - 5.55 (227 ``buf_16``)
     - 2.56 (177 ``buf_4``, 52 ``buf_8``, 4 ``buf_16``)
   * - core clock buffers below the gates and leaf buffers
     - 3.02
     - 1.11 (1,297 ``buf_4``, 95 ``buf_8``)
   * - balancing heads and delay cells
     - 1.99 (322 heads, 150 delay cells)
     - 1.50 (331 heads, 279 delay cells)
   * - clock gates
     - 0.87
     - 0.83
   * - trunk, H-tree and taps
     - 1.10
     - 1.06
   * - link clock tree, kept as built
     - 2.07
     - 2.55 (106 ``buf_16`` among 180 cells)

The measure saved 5.1 mW in the clock network. The logic drew 1.0 mW more,
from 5,603 placement buffers (2.60 mW) and 1,066 repair buffers (0.87 mW)
against release 2.2's 5,087 (1.99 mW) and 746 (0.51 mW). Release 3.0 is a
new synthesis and placement of the RTL with ``status_clear``, which release
2.2 carried as a metal change of release 2.1. The link clock's tree, built
anew, drew 0.5 mW more. The pad cells drew 1.0 mW less, mostly in
``scan_out[1]``, which toggled 33 M times a second in release 2.2's
workload and far less here (849 transitions in the window over the five
status, self-test and scan outputs). The core ends 0.14 mW
inside the goal, which is too little for a release, so the link clock's
tree (2.5 mW) is the next measure.

Estimate against sign-off
-------------------------

``scripts/power_estimate.tcl`` applies release 2.2's workload activity to
a stage's database. With every named pin annotated and the clock cells
taken from their input nets it read:

.. list-table:: Core power, estimate and sign-off (mW)
   :header-rows: 1

   * - Database
     - Wires
     - Estimate
     - Sign-off
   * - release 2.2, routed
     - sign-off's SPEF
     - 38.67
     - 39.16
   * - release 2.1, tree stage
     - placement
     - 39.10
     -
   * - release 2.1, global route
     - global routes
     - 40.11
     -
   * - trial t3 (r19-release's placement, this flow's tree stage)
     - placement
     - 33.42
     -
   * - trial t4 (t3 with the link tree sized off its port branches)
     - placement
     - 32.96
     -
   * - r22-first
     - routed
     -
     - 35.06

The estimate follows the clock network's change closely (15.59 to
9.94 mW at the tree stage, 14.95 to 9.84 mW at sign-off), but it reuses
release 2.2's logic and repair buffers, so it missed the 1.0 mW that the
new placement added. With registers alone annotated and the logic
propagated by the timer, it read the logic 2.5 times high, so that mode
serves only to compare clock and register power.

Timing, clocks and checks
-------------------------

.. list-table:: Worst slack at sign-off (ns), release 2.2 and r22-first
   :header-rows: 1

   * - Mode and corner
     - Setup 2.2
     - Setup r22-first
     - Hold 2.2
     - Hold r22-first
   * - func and mbist, slow
     - +0.208
     - +0.041
     - +0.193
     - +0.198
   * - func and mbist, typical
     - +1.252
     - +1.354
     - +0.117
     - +0.099
   * - func and mbist, fast
     - +1.096
     - +1.152
     - +0.065
     - +0.044
   * - shift, slow
     - +0.505
     - +0.690
     - +0.193
     - +0.198
   * - shift, typical
     - +0.258
     - +0.361
     - +0.117
     - +0.099
   * - shift, fast
     - +0.100
     - +0.156
     - +0.065
     - +0.031

The slow-corner setup path is the decoder loop, from the lossless builder's
``context_one`` to the decoder's ``current_row`` through a 1 mm net across
a bank row. On r22-first's global-route database it read -0.256 ns in
``scripts/correlation.tcl`` and -0.01 ns in the flow, and sign-off gave
+0.041 ns.

Other figures of r22-first: clock insertion 2.836 ns and skew 0.303 ns
over the register clock pins on sign-off's slow extraction (own check;
release 2.2: 2.774 and 0.417 ns), clock-pin slew 80.9 ps at typical
(96.8 ps), clocks 21 of 21, slack 60 of 60, IR drop 0.26% (3.16 mV) on the
worse rail, DRC clean (3,695 s, the 1,069 pad-cell markers not counted, as
before), LVS 23 of 23, gatesim 24 of 24, bench 16 of 16, coverage 99.3% of
lines and 98.6% of branches, mutants 87% and 95%. Cell area 672,527 um2
(release 2.2: 712,417 um2), 39,461 placed cells. The own checks passed 7
of 7: utilization 54.0% on the scan netlist, spares 2.22% with the
farthest flip-flop 122.3 um from a group, decap 70.0%, scan shift and
four-state reset simulation, and the self-test on the final netlist
(76,341 core cycles, faults in coefficient bank 4, transpose buffer 1 and
commit buffer 0 detected and named). The hand-off views were written.

Runs after r22-first
--------------------

A repair of slew, capacitance and timing after the antenna diodes, in the
global-route hook, was meant to mend the two SRAM pins and the decoder
loop's rerouted net.

- r22-second (0e2c780) ran only ``repair_timing`` there and stopped with
  ``[ERROR EST-0104] inconsistent parasitics state`` inside an incremental
  global route.
- r22-third (1d54a03) moved the repair ahead of the incremental route, and
  was stopped in the tree stage to take in the slew repair.
- A fourth run (3347630 and 0c4fc4d, with the link tree sized off its
  port branches) stopped again with ``EST-0104``, in ``repair_design``
  after ``repair_antennas``. A trial with ``global_route
  -start_incremental`` and ``-end_incremental`` before the repair stopped
  the same way. A trial with ``estimate_parasitics -placement`` ahead of
  the global-route estimate ran through, but its worst setup slack fell to
  -0.68 ns and 12 nets were left over the antenna limits, so the repair
  after the diodes was taken out.

The link tree sized off its port branches (trial t4: 0.46 mW less at the
tree stage, 30 of 89 link cells kept) ran only to the tree stage and the
global route's first report, where the worst setup slack read -0.11 ns
against r22-first's -0.01 ns at the same point. It is off
(``SANETSCH_LINK_SIZING=1`` turns it on).

Routed repair on r22-first
--------------------------

``make eco`` (``flow/eco.sh base eco 6``) ran in r22-first's checkout on
its final database, with sign-off's extraction. It repaired one slew and
one capacitance net and 11 fanout nets with 22 buffers, gave 41
core-to-link endpoints a delay cell, legalized 71 cells (the farthest moved
53.5 um) and routed 116 nets. The router's second pass changed no net with
a non-default rule in part, so the opens on the trunk nets seen in
r09-release did not recur, and its antenna rounds left no net over the
limits. Sign-off on the variant, for parasitics, antenna, electrical,
slack, clocks, routing and power only, gave::

   PASS  antenna      1 of 1 items passed
   FAIL  electrical   25 of 28 items passed
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core.u_commit_buffer[0].u_macro/B_DOUT[9] 69.71 fF (at most 64)
   PASS  slack        60 of 60 items passed
   PASS  clocks       21 of 21 items passed
   PASS  power        4 of 4 items passed
   OPEN  routing      5 of 6 items passed

The antenna net and transpose buffer 1's slew are mended, setup is
+0.044 ns and hold +0.035 ns, and the core draws 35.07 mW. Commit buffer
0's ``B_DOUT[9]`` still drives 69.7 fF, which the stage's repair did not
take up. The other checks (DRC, LVS, IR, the function checks) were not run
on the variant, and the stage is still outside ``make signoff``.

Flow on main
------------

The flow on main is r22-first's with two changes that have not run to the
end: detailed routing may take four antenna rounds instead of two, and the
link tree sizing sits behind ``SANETSCH_LINK_SIZING``, off. Run t5 built
main's tree stage from r22-first's placement at eight threads, and its
database is r22-first's to the bit (sha1 78862fd1f281...). The two SRAM
pin misses and the antenna net have no fix in the flow yet, and the routed
repair above mends two of the three. Run r6 routed r22-first's global-route
database again with four antenna rounds at eight threads: two nets were
over the limits after the first route and one after the first round, as
in r22-first, and none after the second round. Its database was not signed
off.

Not checked
-----------

The estimates were not checked against sign-off on a new synthesis. The
design review rows P-1 to P-10 were worked on trial t2's tree stage, and
only their sign-off cases were seen again here. The power goal's margin
(0.14 mW) was not enough to call the measure done.
