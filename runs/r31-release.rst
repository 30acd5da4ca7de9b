r31-release: release 3.3, the receive and self-test fixes laid out; timing met, core power 0.1 mW over its goal
===============================================================================================================

r31-release is ``make signoff SIGNOFF_ARGS="--record -j 12"`` in a clean
clone of commit c424f81 with an empty build folder, an empty HOME and the
locked limits beside it, at eight threads, started at 00:51. Its RTL is
main's since 8e9b37b (the receive logic's idle count starts at the first
sampled link cycle; the self-test's core engine takes the link engine's
result through its synchronizer). Against r30-release, one floorplan
change: the payload FIFO stands 140 um below the lower bank row, not
100 um.

The flow ran to the base's merged GDS at 02:50 (119 minutes). The routed
repair stage of that commit, a ``func`` pass, stopped at 03:57 after three
routing sessions, so ``make signoff`` stopped before sign-off. Commit
b226ae8 then made the stage run one pass for each mode in ``ECO_MODES``,
``shift`` alone by default, and let it release a held leaf clock net. The
run went on in the same checkout at b226ae8 from 03:59: the ``shift`` pass
on the flow's database (``ECO_REPAIR_MODE=shift bash flow/eco.sh base eco
8``, what ``make eco`` runs at b226ae8 once ``finish`` is done), then the
rest of ``make signoff``'s recipe (sign-off with ``--record -j 12``, the
own checks, the hand-off views, the power breakdown). A clean ``make
signoff`` of b226ae8 runs c424f81's flow files, so its flow databases are
expected to equal this run's, as r28-rebuild and r29-release showed for an
unchanged flow; that rebuild was not run.

Verdict: SIGNOFF FAIL. 27 checks pass; the goals check fails on the core
power at the workload, 35.300 mW against the project's goal of 35.2 mW;
routing is open on its ``tool:`` row (the same 67 bond-pad ports, tried
again with signoff 1.6d); frozen, rebuilt, levels, faults and record have
nothing to judge. Release 3.3 is not signed off. Timing is met in every
mode and corner: setup +0.073 ns at slow, hold +0.003 ns at fast. Own
checks 7 of 7 (utilization 54.0% and 59.2%, insertion 3.060 ns, skew
0.582 ns, spares 2.19% and 122.3 um, decap 69.9%, scan shift, four-state
reset, self-test on the netlist in 76,342 core cycles with a stuck bit
found in each of three memories); HANDOFF PASS; ``runs/signoff.csv``
renewed by ``--record``; port timing (``scripts/port_timing.tcl``) 86 of
86 lines equal to sign-off's at each corner.

Cause and fix
-------------

r30-release missed setup by 2.828 ns at sign-off, on wire: legalization
after the global route's repair moved cells up to 322 um. Over the payload
FIFO's width, the channel between the FIFO's pin edge (y 784 um) and the
lower bank row (y 884 um) held only four rows once both 40 um halos were
cut, 827.82 to 839.16 um, and they were 680 of 700 um full after that
repair, so the legalizer found no room near the cells that it had to
place. With the FIFO 140 um below the banks (``flow/floorplan.tcl``), the
channel has 15 rows, 786.24 to 839.16 um over x 501 to 1,091 um; the
south band below the FIFO falls from 200 to 160 um. The floorplan check
(40 um halos, 100 um clear in front of each pin edge) passes on the placed
trial and in CI, and the floorplan script's floor of 120 um of south band
holds.

.. list-table:: The FIFO's channel in r31-release (cells over 15 rows of 590 um; fill and decap not yet placed)
   :header-rows: 1

   * - Stage
     - Cell width in the channel
     - Share of the rows
   * - detailed placement
     - 5,318 um
     - 60.1%
   * - after the tree
     - 6,085 um
     - 68.8%
   * - after the global route's repair
     - 6,626 um
     - 74.9%

Trials at global route
----------------------

Each from a clone of main at 772c7c9 (8e9b37b's RTL and flow) with the
channel set by an edit of ``flow/floorplan.tcl``, eight threads, to the
flow's global route (three side by side from 00:38, so their placement took
longer than alone). Legalization moves are the largest of the global
route's three legalizations (after the design repair, after the timing
repair, after the hook's second design repair); slack is the flow's, at
the end of the stage.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change against r30-release
     - Largest moves (um)
     - Worst setup / hold before the antenna diodes (ns)
     - Flow's report after the diodes (ns, WNS / TNS)
     - Power estimate at the workload, core (mW)
   * - r30-release
     - none (FIFO channel 100 um)
     - 149.9, 322.4, 329.2
     - -5.11 / +0.03
     - -7.06 / -122.98
     - 45.717
   * - tP140 (= r31-release)
     - FIFO channel 140 um
     - 158.8, 12.9, 49.1
     - -0.02 / +0.10
     - -0.26 / -0.57
     - 44.611
   * - tP160
     - FIFO channel 160 um
     - 147.4, 132.3, 81.1
     - -0.03 / +0.03
     - -0.03 / -0.03
     - 44.871
   * - tP140c
     - FIFO channel 140 um and ``SANETSCH_READ_CLUSTERS=1``
     - 264.6, 132.3, 60.5
     - -0.03 / +0.02
     - -0.13 / -0.41
     - 44.652

The power estimates are ``scripts/power_estimate.tcl`` with r30-release's
sign-off activity on each global route's database; they read about 10 mW
above sign-off's figure (r30-release: 45.717 against 35.933 mW), so only
their differences count. r31-release's 4_cts.odb equals tP140's by sha1
(bfe81bbe), and its global route's figures equal tP140's; the global
route's databases differ by sha1, as they did from r25-repeat to
r29-release.
Trial tL took r31-release's placement (tP140's, equal by sha1) through
the tree stage and global route again with ``SANETSCH_LINK_SIZING=1``,
started at 04:23 beside the sign-off at lower priority: setup +0.04 ns
and hold +0.09 ns before the antenna diodes, -0.28 ns (TNS -1.37 ns) in
the flow's report after them, and a power estimate of 44.755 mW for the core
(clock part 10.900 mW) against tP140's 44.611 mW (10.651 mW), so the link
tree's sizing does not take the 0.1 mW that the goal lacks.

Two trials that put rows 10 and 20 um from the macros' pinless edges
(``SANETSCH_MACRO_MARGIN``) were stopped after placement, since they
break the plan's 40 um halo.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to detailed placement
     - about 12 min (global placement 8.2 min beside the trials)
     - largest legalization move 303 um, in the pixel port's output
       registers north of commit buffer 1, as in r30-release
   * - tree stage
     - 4.9 min
     - release 3.2's trunk, H-tree and tree scripts
   * - global route with repair
     - 20.1 min
     - see the trials; repair took the flow's view to +0.128 ns before
       its legalization
   * - detailed route
     - 64.2 min
     - 13,330 violations at the first pass, 0 at the end; two antenna
       rounds (31 and 1 diodes)
   * - final report and GDS
     - to 02:50
     - flow's view +0.15 ns, no setup endpoint failing

Sign-off of the flow's database
-------------------------------

A full sign-off of the flow's database beside the stage
(``signoff run signoff/sanetsch.toml -D variant=base -j 6``):

SIGNOFF FAIL, 26 checks passed; slack, goals and record failed; routing
open on its ``tool:`` row only.

- setup at slow +0.073 ns (coefficient bank 5 ``A_DOUT[2]`` into the
  refine unit's ``dout_word[2]``), +1.436 ns at typical, +1.216 ns at
  fast; shift mode +0.808, +0.442 and +0.219 ns;
- hold -0.031 ns in shift mode at fast (``u_pixel_port.release_gray[0]``
  into ``u_commit_unit.u_release_sync.stage[0]``, 2 of 17,186 endpoints);
  +0.003 ns in func and mbist at fast (commit unit ``write_even[1]`` into
  commit buffer 0's ``A_DIN[1]``);
- goals: core power at the workload 35.300 mW against 35.2 mW (release
  3.2: 34.919 mW); the clock network draws 9.827 mW against 9.561 mW, the
  combinational logic 6.225 against 6.112 mW, the rest within 0.01 mW
  (``make power-breakdown`` on this sign-off run);
- record: excepted endpoints 10,632 against the recorded 10,608 of
  release 3.2 (r30-release, of the same RTL: 10,606; the cause of the
  differences was not traced);
- DRC clean (3,304 s at six threads, beside the stage), LVS 23 of 23,
  electrical 0 over, IR 0.252% on VDD and 0.214% on VSS, clocks, crossings
  (13 of 13), equivalence, gate simulation, bench, coverage and mutants
  pass; wire 2.979 m, 40,049 placed cells, 681,677 um2 of cells.

The func pass that stopped
--------------------------

The routed repair stage of c424f81 repaired the flow's database in
``func`` mode: its view agreed with sign-off's (0 differences), and two
rounds took its view to +0.152 ns of setup and +0.047 ns of hold with 3
cells added and 16 resized (79 nets to route again). The routing sessions
ended with 30 router markers (19 held nets released), 7 (5 released) and
2, taking 28, 12 and 12 minutes. The last two markers were one short on
Metal2 at x 1,449.5 um, y 787.8 um between ``net18998``, a changed net,
and ``clock_balance21499``, a held leaf net of the core clock tree without
a non-default rule, at the input pin of ``rebuffer23579``, a ``buf_1``
that the repair had added. The stage never released clock nets, so it
stopped (``ECO ROUTE FAIL: router markers left``). Since b226ae8 such a
leaf net is released like a held signal net; that has not yet run. The
shift-mode hold miss of the flow's database lay outside this pass anyway,
since its repair times ``func`` mode only.

The shift pass
--------------

``ECO_REPAIR_MODE=shift bash flow/eco.sh base eco 8``, 03:59 to 04:17.
Sign-off's checks of the flow's database as above; the stage's view agreed
with sign-off's (42 items equal, 45 outside its view, each with its
reason, 0 differ). Repair in ``shift`` mode added six ``dlygate4sd3_1``
delay cells (``hold23579`` to ``hold23585``): five ahead of the flow's
``crossing_delay`` cells on the core-to-link crossings and one on the
payload FIFO's ``u_write_pointer_sync.stage[8]``; 48 decap cells taken
out, the farthest new cell legalized 56.9 um away. Its view: hold in
shift mode -0.031 ns before, +0.032 ns after. 13 nets were routed again;
the first session left one marker beside ``_21835_``, a held signal net,
which the second routed with them (14 nets, 609.8 um, 0 markers, no
diode). 41,811 fill cells; wire check: 39,133 nets compared (783 with a
non-default rule), 0 differ, 14 routed again.

Sign-off of the stage's database: SIGNOFF FAIL, 27 checks passed; goals failed;
routing open on its ``tool:`` row only; record not applicable, since
``--record`` renewed ``runs/signoff.csv``. Slack 60 of 60 items, DRC clean
(3,705 s at twelve threads), LVS 23 of 23, electrical 0 over, parasitics,
clocks (slew 81.9 ps at typical), crossings 13 of 13, IR 0.252% and
0.215%. Goals: core power 35.300 mW against 35.2 mW (clock network
9.827 mW, flip-flops 7.508, logic 6.225, SRAMs 11.740; total 62.031 mW
with 26.731 mW of pad cells; ``runs/r31-breakdown.rst``). Wire 2.980 m,
40,055 placed cells, 681,775 um2 of cells.

Setup and hold of each mode and corner, sign-off's (ns):

.. list-table::
   :header-rows: 1

   * - Check / mode / corner
     - flow's database
     - release 3.3
     - release 3.3's worst path
   * - setup/func/slow_1p08V_125C
     - +0.073
     - +0.073
     - u_coef_bank[5].u_macro/A_DOUT[2] to u_refine_unit.dout_word[2]/D
   * - hold/func/slow_1p08V_125C
     - +0.125
     - +0.125
     - u_commit_unit.write_even[1]/Q to u_commit_buffer[0].u_macro/A_DIN[1]
   * - setup/func/typ_1p20V_25C
     - +2.889
     - +2.889
     - scan_in[1] to u_transform.row_word[78]/SCD
   * - hold/func/typ_1p20V_25C
     - +0.047
     - +0.047
     - u_commit_unit.write_even[1]/Q to u_commit_buffer[0].u_macro/A_DIN[1]
   * - setup/func/fast_1p32V_m40C
     - +3.324
     - +3.324
     - scan_in[1] to u_transform.row_word[78]/SCD
   * - hold/func/fast_1p32V_m40C
     - +0.003
     - +0.003
     - u_commit_unit.write_even[1]/Q to u_commit_buffer[0].u_macro/A_DIN[1]
   * - setup/shift/slow_1p08V_125C
     - +5.498
     - +5.498
     - core_rst_n to ANTENNA_218/A
   * - hold/shift/slow_1p08V_125C
     - +0.125
     - +0.125
     - u_commit_unit.write_even[1]/Q to u_commit_buffer[0].u_macro/A_DIN[1]
   * - setup/shift/typ_1p20V_25C
     - +6.590
     - +6.590
     - core_rst_n to ANTENNA_218/A
   * - hold/shift/typ_1p20V_25C
     - +0.036
     - +0.047
     - u_commit_unit.write_even[1]/Q to u_commit_buffer[0].u_macro/A_DIN[1]
   * - setup/shift/fast_1p32V_m40C
     - +7.210
     - +7.210
     - core_rst_n to ANTENNA_218/A
   * - hold/shift/fast_1p32V_m40C
     - -0.031
     - +0.003
     - u_commit_unit.write_even[1]/Q to u_commit_buffer[0].u_macro/A_DIN[1]
   * - setup/mbist/slow_1p08V_125C
     - +0.073
     - +0.073
     - u_coef_bank[5].u_macro/A_DOUT[2] to u_refine_unit.dout_word[2]/D
   * - hold/mbist/slow_1p08V_125C
     - +0.125
     - +0.125
     - u_commit_unit.write_even[1]/Q to u_commit_buffer[0].u_macro/A_DIN[1]
   * - setup/mbist/typ_1p20V_25C
     - +2.889
     - +2.889
     - scan_in[1] to u_transform.row_word[78]/SCD
   * - hold/mbist/typ_1p20V_25C
     - +0.047
     - +0.047
     - u_commit_unit.write_even[1]/Q to u_commit_buffer[0].u_macro/A_DIN[1]
   * - setup/mbist/fast_1p32V_m40C
     - +3.324
     - +3.324
     - scan_in[1] to u_transform.row_word[78]/SCD
   * - hold/mbist/fast_1p32V_m40C
     - +0.003
     - +0.003
     - u_commit_unit.write_even[1]/Q to u_commit_buffer[0].u_macro/A_DIN[1]


The stage's view read +0.032 ns of hold in ``shift`` mode at fast after
repair; sign-off reads +0.003 ns, on commit unit ``write_even[1]`` into
commit buffer 0's ``A_DIN[1]``, a path that the stage did not change and
that had +0.003 ns before it too. The repair left that endpoint at
+0.003 ns although its hold margin is 0.03 ns; the cause was not traced.
The weakness that release 3.2 listed (its view after repair reads
estimates on nets beside the changed ones) fits, but was not shown here.

Next
----

- Core power: 0.1 mW to find. Against release 3.2 the core clock's delay
  cells draw 0.559 against 0.503 mW (286 cells against 248), its other
  inserted buffers 0.270 against 0.208 mW (350 ``inv_1`` against 319),
  the buffers below the clock gates 0.455 against 0.404 mW and the link
  clock's tree 1.123 against 1.088 mW (``runs/r31-breakdown.rst`` and
  ``runs/r29-breakdown.rst``, section Clock network); the combinational
  logic draws 0.11 mW more. Where the new placement makes the tree stage
  add these cells was not traced.
- Margin: a ``func`` pass of the routed repair stage before the ``shift``
  pass (``ECO_MODES="func shift"``), now that a held leaf clock net may be
  released, took setup to +0.152 ns in its own view on this layout
  before it stopped; hold at commit buffer 0's ``A_DIN[1]`` needs the
  cause of the ``shift`` pass's optimistic view.

Not run
-------

- A rebuild of release 3.3 from a clean checkout of b226ae8 with one
  ``make signoff``: the flow ran at c424f81, whose flow files b226ae8
  keeps, and the stage and the rest of the recipe ran at b226ae8 in the
  same checkout.
- A ``func`` pass of the stage with a held leaf clock net released: the
  rule is in b226ae8, and no run has used it.
- The stricter antenna deck of ``signoff help closing`` ran on the flow's
  GDS (base), not on the stage's: 58 items on 12 gate shapes at 6
  places, with cumulative ratios of 209 to 253 against the limit of 200
  (one place at 253.3, over the 220 that the help lets stand, at
  x 733.3 um, y 1,034 to 1,037 um), each of which the kit's own deck
  passes as protected by a diode that only a higher metal joins. The
  stage's 14 rerouted nets were not checked with that deck.
- ``make signoff-2.2`` was not run again after the shared ECO scripts
  changed (``flow/metal_eco_route.py`` and ``flow/metal_eco_splice.py``:
  the leaf clock net rule applies only with ``ECO_RELEASE=1``, which the
  metal-only ECO does not set).
