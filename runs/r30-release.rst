r30-release: the receive and self-test fixes laid out, timing not closed
========================================================================

r30-release is ``make signoff SIGNOFF_ARGS="--record -j 12"`` in a clean
clone of commit 8e9b37b with an empty build folder, an empty HOME and the
locked limits beside it, at eight threads, started at 18:56. Its RTL is
release 3.2's with two changes: the receive logic's idle count starts at
the first sampled link cycle, and the self-test's core engine takes the
link engine's result through its synchronizer, once the acknowledge and
the result have held on two consecutive core edges. Flow, SDC, limits, die,
pad ring, floorplan, power grid and clock tree scripts are release 3.2's.

The layout is not signed off. The flow's final database misses setup by
2.828 ns at slow, and the routed repair stage, inside ``make signoff``,
had not finished routing its changes when the run was stopped, so the full
sign-off of its result, the own checks, the hand-off views and the power
breakdown were not run. Release 3.2 (r29-release, SIGNOFF OPEN on its
``tool:`` row only) stays the last layout with a full sign-off; it holds
the RTL before the two fixes.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to detailed placement
     - about 8 min
     - 28,951 cells at synthesis (Yosys's count)
   * - tree stage
     - 4.6 min
     - release 3.2's trunk, H-tree and tree scripts
   * - global route with repair
     - 21.5 min
     - repair to -0.017 ns in the flow's view, then legalization moved
       cells up to 322 um and 329 um; the flow's report -7.06 ns
   * - detailed route
     - 98.7 min
     - 13,647 violations at the first pass and 0 at the end, then three
       antenna rounds (27, 5 and 1 diodes), each a new routing pass
   * - final report and GDS
     - to 21:21
     - flow's view -2.16 ns, TNS -41.73 ns
   * - routed repair stage
     - from 21:21, still routing when stopped
     - see below

The flow's databases differ from release 3.2's from synthesis on, because
the netlist differs, so placement, tree and routes are all new.

Sign-off of the flow's database
-------------------------------

The routed repair stage's first step, and a full sign-off of the same
database beside it (``signoff run signoff/sanetsch.toml -D variant=base
-j 6``), read:

.. list-table::
   :header-rows: 1

   * - Check
     - r30-release, flow's database
     - Release 3.2 (r29-release)
   * - setup, func and mbist, slow
     - -2.828 ns, 69 of 11,739 endpoints, TNS -67.89 ns
       (``g_column[0].shift[0]`` to the refine unit's ``bank_din[15]``)
     - +0.123 ns after the routed repair (+0.026 before it)
   * - setup, typical and fast
     - +1.665 ns, +3.366 ns
     - +3.272 ns, +3.559 ns
   * - hold, fast (func, mbist, shift)
     - -0.037 ns, 1 endpoint (``u_rx_link.idle_count[0]`` to
       ``write_gray[9]``'s scan input)
     - +0.044 ns
   * - electrical
     - 2 slew pins over (payload FIFO ``B_BIST_DIN[29]`` and ``[30]``,
       0.668 ns against 0.595 at slow), 1 capacitance pin
       (``place18072/X``, 331 fF against 300)
     - none over
   * - bench, coverage, crossings, equivalence, gate simulation, RTL,
       structure, size, design, lock
     - pass (crossings 13 of 13 with the link result now a synchronized
       level; equivalence 6 of 6; bench 16 of 16)
     - pass
   * - LVS, IR, grid, antenna, parasitics, corners, clocks, macros,
       placement, SDC, exceptions, constrained
     - pass (LVS 23 of 23)
     - pass
   * - routing
     - open on its ``tool:`` row only (the 67 bond-pad ports)
     - the same
   * - DRC
     - clean (3 of 3 items, 3,642 s at six threads)
     - clean
   * - power goal and record
     - core power 35.933 mW against the goal of 35.2 mW; the recorded
       figures of release 3.2 differ in setup slack, core power, wire
       length (3.198 against 3.009 m) and excepted endpoints (10,606
       against 10,608)
     - 34.918 mW

The verdict of that sign-off is SIGNOFF FAIL: 25 checks pass, and slack,
electrical, goals and record fail, with routing open on its ``tool:`` row.

Cause
-----

The setup misses are wire, not logic. At the flow's detailed placement the
refine unit's column shift registers already drove nets across 300 to
670 um (``place18433``, a ``buf_2``, for four loads 669 um apart;
``place18006``, a ``buf_1``, for nine loads 301 um apart). Repair at
global route took them to -0.017 ns in the flow's view, and the
legalization after it then moved cells up to 322 um: the cells that stood
in the bottom rows of the channel between the payload FIFO and the lower
row of coefficient banks (x 930 to 960 um, y 828 to 839 um), among them
the refine unit's ``_35281_``, ``_35270_`` and ``_35297_`` and the payload
FIFO's tie cells, went 300 to 440 um away, and their nets were left with
2 to 4 ns of slew. The antenna script's second repair and legalization
could not take them back (slew 3.34 ns at ``_35281_/B`` after it). Over
the payload FIFO's width the channel holds only four rows between the two
40 um halos (827.82 to 839.16 um): in this run they held 437 to 551 um of
cells in 700 um at placement, about 580 after the tree and 680 after the
global route's repair, so legalization found no room near the cells it had
to move. (This record first counted 15 rows and a fifth full; those rows
lie west of the bank row, x 365 to 501 um.) r31-release widens the
channel. Release 3.2's
flow database, of the same design less the changed flops, met setup by
+0.026 ns before its routed repair.

Routed repair stage
-------------------

The stage's view of the flow's database agreed with sign-off's
(``scripts/eco_agreement.py``: 0 differences). Two rounds of repair took
its view to -0.265 ns (payload FIFO ``B_DOUT[16]`` to ``held_data[16]``,
24 endpoints) and hold to +0.030 ns; 45 and 17 resized cells that only fit
more than 30 um away were taken back, 113 cells were added and 179
resized, and 728 nets were to be routed again, with 1,738 decap cells
taken out. The first routing session ended with 277 router markers beside
178 held nets, the second (906 nets) with 61 markers beside 46 more, and
the third (952 nets) with 20 markers beside 11 more. The fourth and last
session stood at 14 router violations when the run was stopped at 23:49,
so the stage's database was neither finished nor judged. Each session took 15 to 35
minutes against about 5 in release 3.2, where 25 nets were routed.

Next
----

The misses are too large for the routed repair to take them without
moving cells, and its routing of several hundred nets among held wires
converges slowly. The fix belongs before routing: find why legalization
empties the channel above the payload FIFO (the rows there, the halos and
what the global route's repair puts into them), and keep the refine unit's
column registers near their loads, then run the flow again and judge it at
global route before routing.

Not run
-------

The full sign-off of the routed repair stage's database, the own checks
(the self-test on the final netlist among them), the hand-off views and
the power breakdown of this layout. The RTL's self-test, with a faulty
link port and link resets at the hand-over, passed in
``scripts/mbist_link_reset_sim`` (310 runs), and the receive logic's
discard window in ``scripts/rx_link_sim`` (142 cases); neither was run on
this layout's netlist.
