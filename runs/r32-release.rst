r32-release: release 3.4, release 3.3's layout with the link clock's leaf buffers sized down
============================================================================================

r32-release is ``make signoff SIGNOFF_ARGS="--record -j 12"`` at commit
0705f32 in a clone of main, at eight threads, with an empty HOME, started
at 08:52. Its build folder held r31-release's flow results (the flow of
c424f81, whose flow files 0705f32 keeps unchanged for every stage up to the
final GDS, since ``SANETSCH_LINK_LEAF_SIZING`` is off), with the clone's
files dated before them, so that ``make`` ran no flow stage again but the
merged GDS's seal ring and fill (the same script and input). The routed
repair stage then ran its ``shift`` pass on the flow's database, now with
the link clock's leaf buffers sized down first (``ECO_LINK_LEAF_SIZING=1``,
the default), and sign-off, the own checks, the hand-off views and the
power breakdown followed. The locked limits were not beside that checkout,
so sign-off's lock check reads N/A in the run; ``signoff run --only lock``
with them beside it, in a folder of its own, passes (3 of 3 items).

Verdict: SIGNOFF OPEN, 27 checks passed; routing is open on its ``tool:``
row alone (the same 67 bond-pad ports, tried again with signoff 1.6d);
lock, frozen, rebuilt, levels, faults and record have nothing to judge in
the run (lock: see above). The goals check passes: the core draws
35.027 mW at the workload against the goal of 35.2 mW (release 3.3:
35.300 mW). Release 3.4 is not signed off, since SIGNOFF OPEN is not
SIGNOFF PASS; the one open item is the command's fault, as in releases
2.1 to 3.2. Timing is met in every mode and corner with release 3.3's
margins: setup +0.073 ns at slow, hold +0.003 ns at fast. Own checks 7 of 7
(utilization 54.0%, insertion 3.060 ns, skew 0.582 ns, spares 2.19% and
122.3 um, decap 69.2%, scan shift with chains of 2,550 and 2,549, four-state
reset, self-test on the final netlist in 76,342 core cycles with a stuck
bit found in each of three memories); HANDOFF PASS; ``runs/signoff.csv``
renewed by ``--record``. The whole run took 116 minutes, sign-off 64 of
them.

Cause
-----

Release 3.3 (r31-release) drew 35.300 mW in the core at the workload
against the goal of 35.2 mW; release 3.2 drew 34.918 mW. The difference is
spread over the new placement's tree (clock network 9.827 against
9.561 mW) and logic (6.225 against 6.112 mW), with no single part to undo
(``runs/r31-breakdown.rst``). The link clock's tree, which the tree stage
keeps as the tree builder made it, drew 2.08 mW; 50 of its 65 leaf buffers
were ``buf_16``, each driving three to eight register or SRAM clock pins
and no other cell of the tree. At the link clock a ``buf_16`` draws about
twice the internal power of a ``buf_8`` and has twice its input
capacitance, which the buffers above it drive.

Trials
------

Power estimates here are ``scripts/power_estimate.tcl`` with every pin's
activity taken from r31-release's sign-off run (``POWER_ANNOTATE=all``)
and placement wires, on a global route database; they read 0.5 mW under
sign-off's figure for r31-release (34.745 against 35.300 mW), so only
their differences count.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change, on r31-release's databases
     - Result
     - Core estimate (mW)
   * - r31-release's global route
     - none
     - flow's hook: -0.02 ns setup and +0.10 ns hold before the antenna
       diodes
     - 34.745
   * - tR1, tR2, tR3
     - global route step again from r31-release's tree stage, with
       ``repair_timing -recover_power 100`` in the global-route hook ahead
       of its slew repair, the clocks' setup uncertainty raised by 0.1,
       0.0 and 0.2 ns while it ran (a hook not kept)
     - 1,643, 1,655 and 1,601 cells sized down, 0.5% of the area; the slew
       repair after it found about 620 slew misses (24 in r31-release) and
       inserted about 460 buffers (15); the hook's setup after it -0.34,
       -0.32 and -0.41 ns. A likely reason, not shown: recovery holds the
       design's worst slack, -0.259 ns before the slew repair, so other
       paths could fall towards it whatever the raised uncertainty
     - 34.775, 34.778, 34.782
   * - tK8
     - the 50 ``buf_16`` leaf buffers of the link tree made ``buf_8`` on
       r31-release's global route database
     - link clock pins' mean arrival at slow 2.548 against 2.560 ns,
       worst clock pin slew 0.107 ns in both, worst setup and hold slack
       at slow unchanged (placement wires)
     - 34.426 (clock 9.815 against 10.132)
   * - tK8, 32 leaves
     - the same, but for the 18 leaves whose input net carries a
       non-default rule
     - not timed apart
     - 34.477 (clock 9.865)

The stock flow's ``RECOVER_POWER`` stopped the global route step with
STA-0103, since it reports power without a corner while two are loaded.

r32-tree
--------

Commit 6be031a sized the same leaves at the tree stage
(``SANETSCH_LINK_LEAF_SIZING=1`` in ``flow/post_cts.tcl``). r32-tree ran
``make signoff --record`` from r31-release's placement (stages one to
three copied; their inputs unchanged), from 07:43: the tree stage made 56
leaves ``buf_8`` and took none back, and its balance came out as
r31-release's but for the link clock (late arrival 2.558 against
2.566 ns). The global route's repair then took another course (50 hold
buffers against 124; 287 s against 570 s), and the incremental route after
it stopped with GRT-0116: 54 gcells one track over capacity on the
vertical layers, x 1,008 to 1,022 um and y 900 to 1,036 um. The run
stopped at 08:14. Commit b90aa73 moved the sizing into the routed repair
stage and left the tree-stage setting off.

The routed repair stage
-----------------------

Two attempts of r32-release stopped in the repair session and were
restarted at once. The first (b90aa73) sized the leaves after the stage's
global route and estimates, and repair then stopped with EST-0104
(inconsistent parasitics state); 2688de3 sizes them before, keeping the
input's masters as the stage's record of what changed. The second stopped
with FLW-0983: the net ahead of the self-test engine's capture clock
leaves has a non-default rule, and the stage routes no such net; 0705f32
keeps a leaf's ``buf_16`` where its input or output net has one (18 of
the 50).

The third attempt, 0705f32's ``shift`` pass, 08:52 to 09:30:

- sign-off's parasitics, slack and electrical checks of the flow's
  database (r31-release's, unchanged), and the stage's view of it in all
  three modes: 0 differences;
- 32 link leaf buffers made ``buf_8``, none taken back for slew at
  0.12 ns, 18 kept as ``buf_16`` behind a net with a non-default rule;
- repair in ``shift`` mode: six ``dlygate4sd3_1`` hold cells, as in
  r31-release; its view of hold at fast -0.031 ns before, +0.032 ns after;
- 53 nets routed again; the first session left 3 markers beside three
  held signal nets, which the second routed too (56 nets, 9,937 um, 0
  markers, no diode); 42,337 fill cells; wire check: 39,091 nets compared
  (783 with a non-default rule), 0 differ, 56 routed again.

Sign-off
--------

Sign-off of the stage's database, 09:30 to 10:35: slack 60 of 60 items,
DRC clean with density (3,724 s at twelve threads), LVS 23 of 23,
electrical 0 over, parasitics, clocks (slew 81.9 ps at typical), crossings
13 of 13, equivalence 6 of 6, gate simulation 24 of 24, bench 16 of 16,
coverage (99.3% of lines, 98.6% of branches), mutants (26 of 30, 19 of
20), IR 0.251% on VDD (3.01 mV) and 0.209% on VSS (2.50 mV). Wire
2.980 m, 40,055 placed cells, 681,079 um2 of cells.

Goals: core power 35.027 mW against 35.2 mW; total 61.758 mW with
26.731 mW of pad cells (``runs/r32-breakdown.rst``).

.. list-table:: Core power at the workload against release 3.3 (mW)
   :header-rows: 1

   * - Part
     - r31-release (3.3)
     - r32-release (3.4)
   * - clock network
     - 9.827
     - 9.555
   * - of it, the link clock's leaf buffers
     - 0.960 (56 ``buf_16``, 12 ``buf_8``)
     - 0.724 (24 ``buf_16``, 44 ``buf_8``)
   * - of it, the link clock's tree buffers
     - 1.123
     - 1.088
   * - flip-flops
     - 7.508
     - 7.507
   * - combinational logic
     - 6.225
     - 6.225
   * - SRAMs
     - 11.740
     - 11.740
   * - core
     - 35.300
     - 35.027

The saving, 0.273 mW, is 0.236 mW in the leaf buffers and 0.035 mW in the
buffers above them, which now drive half the input capacitance; tK8's
estimate for the 32 leaves was 0.268 mW. (The breakdown counts 68 link
leaf buffers against the 65 of tK8's count, which took only buffers that
drive no other cell of the link tree; the two counts were not reconciled.)

Setup and hold of each mode and corner, sign-off's (ns); the flow's
database is r31-release's, timed again by the stage's first step:

.. list-table::
   :header-rows: 1

   * - Check / mode / corner
     - flow's database
     - release 3.4
     - release 3.4's worst path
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
     - +5.489
     - core_rst_n to ANTENNA_218/A
   * - hold/shift/slow_1p08V_125C
     - +0.125
     - +0.125
     - u_commit_unit.write_even[1]/Q to u_commit_buffer[0].u_macro/A_DIN[1]
   * - setup/shift/typ_1p20V_25C
     - +6.590
     - +6.584
     - core_rst_n to ANTENNA_218/A
   * - hold/shift/typ_1p20V_25C
     - +0.036
     - +0.047
     - u_commit_unit.write_even[1]/Q to u_commit_buffer[0].u_macro/A_DIN[1]
   * - setup/shift/fast_1p32V_m40C
     - +7.210
     - +7.205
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


Ports (``scripts/port_timing.tcl`` on the final database with sign-off's
extraction, func mode, 86 of 86 lines equal to sign-off's at each corner):
receive setup +2.989, +3.940 and +4.445 ns and hold +1.037, +0.911 and
+0.854 ns at slow, typical and fast (release 3.3: +2.944, +3.908, +4.423
and +1.082, +0.945, +0.877 ns); pixel outputs setup +1.757, +1.392 and
+1.177 ns and hold +1.170, +2.012 and +2.514 ns (release 3.3: +1.804,
+1.436, +1.216 and +1.090, +1.947, +2.456 ns). In ``shift`` mode the pixel
outputs' setup at fast is +0.180 ns (release 3.3: +0.219 ns). The pixel
port's registers hang on link leaf buffers that the stage sized down, and
``pix_clk``'s branch is fixed, so a later launch is the likely cause; it
was not traced path by path.

Setup and hold are those of release 3.3 to the picosecond where they bind:
the worst paths lie in the core clock's domain, which the sizing does not
touch. The hold at commit buffer 0's ``A_DIN[1]`` (+0.003 ns at fast) is
release 3.3's, and the ``shift`` pass's view again read +0.032 ns after
repair; the cause of that difference is still not traced.

Not run
-------

- A rebuild from a clean checkout with one ``make signoff``: the flow's
  results came from r31-release (flow files unchanged since c424f81 for
  every stage that ran there), and the flow stages did not run again.
- The stricter antenna deck of ``signoff help closing`` on this GDS: it
  ran on the flow's GDS in r31-release (the same base), not on the 56
  nets that the stage routed again.
- A ``func`` pass of the stage, and ``make signoff-2.2`` after the shared
  ECO scripts changed.
