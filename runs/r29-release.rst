r29-release: release 3.2, setup margin and a routed repair stage that agrees with sign-off
==========================================================================================

r29-release is ``make signoff SIGNOFF_ARGS="--record -j 12"`` in a clean
clone of commit 9572b20 with an empty build folder, an empty HOME and the
locked limits beside it, at eight threads. The flow ran from 07:25 to 08:23 (58
minutes, to the base's merged GDS), the routed repair stage to 08:41
(sign-off's checks of its input from 08:23 to 08:24, repair, four routing
sessions, final report and GDS, wire check), sign-off to 09:12 (DRC
1,864 s), and the own checks, hand-off views and power breakdown to 09:20:
115 minutes in all, with trials beside it.

Release 3.2 is release 3.1 (r26-release) with one change: ``make signoff``
runs the routed repair stage (``make eco``, ``flow/eco.sh``) on the flow's
final database and signs off the database that the stage leaves (the
variant ``eco``). RTL, bench, SDC, limits, die, pad ring, pinout, floorplan,
power grid and the clock tree scripts are release 3.1's; the flow's own
stages are too (``SANETSCH_READ_CLUSTERS`` is off), and every flow database of the base equals
r26-release's by sha1 but the global route's (3_place 669fef77, 4_cts
240c33a8, 5_route f04c01ae, 6_final 5184abc4), as in r27-repeat.

Cause
-----

Release 3.1 met setup at slow with +0.026 ns: coefficient bank 3's
``A_DOUT[29]`` into the refine unit's ``dout_word[93]``, through
``place19857``, a ``buf_4`` that placement's design repair put on the net
for four loads up to 700 um apart, routed with 0.42 pF (0.886 ns slew at
the flip-flop, 0.542 ns of setup time). The routed repair stage, which
should take such last misses on sign-off's extraction, was outside ``make
signoff`` and made things worse (r26-eco, ``runs/r27-repeat.rst``): sign-off
read -0.041 ns and found ``core_clk_trunk_1_net`` open.

Stage and sign-off
------------------

On a copy of r26-release's final database, the stage's view before repair
was compared with sign-off's report of the same database. The differences,
each with its cause and what was done:

.. list-table::
   :header-rows: 1

   * - Difference (release 3.1's database)
     - Cause
     - Now
   * - 12 fanout misses that sign-off does not report (``place19283/X`` 17,
       ``place19405/X`` 11, ``place16945/X`` and ``place18237/X`` 10, eight
       more at 9)
     - the Liberty view gives every input a fanout load of 1 (its
       ``default_fanout_load``), antenna diodes too; sign-off sets diodes
       aside
     - the stage reads a copy of the standard cells' slow and fast views in
       which ``sg13g2_antennanp/A`` has a fanout load of 0
       (``flow/eco_view.py``, made by ``make views``): 0 misses, as
       sign-off (``place19283/X`` 8 at most 8)
   * - 41 slew and 33 capacitance misses at slow
     - all on the output pads' board pins with the 5 pF board load, which
       sign-off holds to their delay tables' range (its
       ``[[timing.macro_pin]]`` entries)
     - listed apart as misses on sign-off's macro pins, read from the
       sign-off configuration; their nets stay held from repair: 0 misses,
       as sign-off
   * - fast-corner setup 4.046 ns (a latch path) with eight threads, where
       sign-off reads 3.559 ns (``scan_in[0]`` into a payload FIFO
       flip-flop)
     - the session timed on eight threads and did not find that path; a
       one-thread session, as sign-off runs its timer, finds it
     - the repair session and the view sessions run on one thread; the
       routing sessions keep eight
   * - one worst slack for each side
     - recovery and removal, latch checks and port checks were counted with
       setup and hold
     - worst slack kept by check kind, as sign-off reports it
   * - SDC read with ``read_sdc``, extraction read before it only,
       ``set_propagated_clock`` on every clock
     - not sign-off's order
     - sign-off's order (``flow/eco_view.tcl``); its effect alone was not
       measured apart
   * - 41 delay cells added on core-to-link endpoints in r26-eco
     - the old stage added them on every run, with no miss to call for them
     - taken out; shift-mode hold is sign-off's (+0.044 ns)

Where the stage differs on purpose (the pixel outputs, the typical corner,
the 256x48 SRAMs' read-data capacitance, the clock pins' limit, pulse
width) the Sanetsch-RDD plan, section Routed repair, gives each with its
reason and figure. The flow-only SRAM views (limits a quarter inside the
kit's) were not a cause: the stage read the kit's views before and reads
them now.

After these changes ``scripts/eco_agreement.py`` finds, on release 3.1's
database, 42 items equal (every slack within 1 ps, every count equal) and
45 outside the stage's view (the pixel outputs, pulse width and the
typical corner), none different; it stops the stage where any differs. Its
self-test (``scripts/test_eco_agreement.sh``, a CI step) fails it on an
extra fanout miss, on a slack 5 ps apart, on a check that sign-off does not
report and on a sign-off line that it can't read; on trial t3's first
inputs it failed with 13 differences, before the check kinds were named as
sign-off names them. In r29-release the stage's view of its
input was the same as in t3c, line for line, and the check found it
equal to sign-off's (42 items; 45 outside the view).

Trunk and tree
--------------

The old stage ran the detailed router on the whole chip: in r26-eco it
changed 312 nets with a non-default rule (the clock trunk, H-tree and tree
nets) in part, routed them again in full, and left
``core_clk_trunk_1_net`` open. The stage now routes only the nets whose
cells, pins or wires repair changed, in a session where every other net's
wires are held as fixed shapes, as the metal-only ECO of release 2.2 routes
(``flow/metal_eco_route.py``). A held signal net that the router finds in
the way is released and routed again in the next session (never a clock or
non-default-rule net); a routed net over an antenna ratio gets diodes from
``repair_antennas`` with every cell held. The routes are spliced into the
repaired database (``flow/metal_eco_splice.py``) and the rows are filled
again (``flow/eco_fill.tcl``). The stage's last step,
``flow/eco_wire_check.py``, compares every other net's wires with the
input's and stops on any difference; it failed on trial t3b's database (2
of 39,082 nets differ, ``u_core.fifo_b_dout[4]`` and ``net23973``), and on
t3b's database again with one changed net left off its list (5 differ).

In r29-release repair changed 8 cells, and 21 nets were to be routed
again; the first routing session met 9 router markers beside 4 held signal
nets (``_19258_``, ``net18464``, ``net20520``, ``net477``), which the second
session routed with them (25 nets, 11,777.8 um of wire); three rounds of
antenna repair put 6 diodes on ``net19856``, the 700 um net of class A
below; 0 markers were left. The wire check compared 39,080 nets, 774 of
them with a non-default rule, and found none changed. Sign-off's
parasitics check passes with no partial net (0 of 39,105 loaded nets at
each corner), and its routing check finds no open net.

Setup at its causes
-------------------

The 20 worst setup endpoints of release 3.1 at slow (sign-off's view, func
mode) fall into three classes:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints (3.1 slack, ns)
     - Cause
   * - A: coefficient bank 3's read data
     - ``dout_word[93]`` +0.026, ``row_word[81]`` +0.124, ``dout_word[90]``
       +0.130, ``row_word[84]`` +0.168, ``row_word[93]`` +0.176
     - placement's design repair put one buffer on a read-data net whose
       loads lie up to 700 um apart (``place19857``, ``buf_4``, 0.42 pF);
       the near load sees the far loads' wire
   * - B: the payload FIFO's read data into ``held_data``
     - ``[4]`` +0.091, ``[13]`` +0.093, ``[0]`` +0.152, ``[7]`` +0.159,
       ``[31]`` +0.165, ``[6]`` +0.169, ``[11]`` +0.170, ``[9]`` +0.174,
       ``[28]`` +0.182, ``[3]`` +0.188, ``[10]`` +0.191, ``[12]`` +0.195
     - the FIFO's read port faces the west while ``held_data`` lies about
       500 um away; three or four wire buffers (``wire21387`` and the like,
       ``buf_4``) carry the data there
   * - C: the refine unit's column width into ``bank_din``
     - ``bank_din[15]`` +0.087, ``[12]`` +0.160, ``[14]`` +0.193
     - 31 to 33 logic stages; sizes chosen on the flow's estimates

The decoder loop's fan-out from ``context_one``, which r26-eco made the
worst, is not among them on release 3.1 (+3.26 ns at typical; the
``context_one`` paths at slow are above +0.2 ns).

Fixes, in the stage where each cause lies:

- Class A at its cause, placement: ``flow/read_clusters.tcl`` gives each far
  cluster of loads on a read-data net its own buffer after global placement
  (``SANETSCH_READ_CLUSTERS=1``). Trial t4, with the coefficient banks and
  the payload FIFO, on release 3.1's floorplan at eight threads, through
  the flow and sign-off's slack check: class A gained up to 0.44 ns
  (``dout_word[93]`` +0.463, ``dout_word[90]`` +0.459, ``row_word[93]``
  +0.401, ``row_word[81]`` +0.225 ns) and class C up to 0.53 ns, but class
  B lost up to 0.14 ns (``held_data[6]`` +0.026 ns, the worst, and four more
  under +0.08 ns), and the new layout missed hold in shift mode by
  0.084 ns at fast (``release_gray[0]`` into its synchronizer, 4
  endpoints). It was not released; the payload FIFO is now left out, and
  trial t5 runs the coefficient banks alone: four threads, flow only, it
  met setup at +0.134 ns at slow (payload FIFO ``B_DOUT[26]`` into
  ``held_data[26]``) and hold at +0.047 ns, with electrical, clocks and
  parasitics passing; class A came to +0.235 to +0.456 ns. It was one draw
  at four threads, without the routed repair, a release run or its other
  checks, so release 3.2 keeps the setting off; it is the next step for
  class A (README, Known weaknesses).
- Classes A, B and C on the routed database, at sign-off's extraction: the
  routed repair stage, with a setup margin of 0.15 ns, resized eight
  buffers and gates (``place19857`` and ``place19860``, the class A
  drivers, ``buf_4`` to ``buf_8``; ``wire21387``, ``wire21437`` and
  ``wire21449`` on class B, to ``buf_8`` and ``buf_16``; ``place16114``,
  ``place19303`` and ``_34160_`` on class C) and swapped one gate's pins.

The 20 endpoints in release 3.2 (r29-release, sign-off's slow extraction, func):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Class
     - 3.1 (r26-release)
     - 3.2 (r29-release)
     - t4
     - t5
   * - ``u_refine_unit.dout_word[93]``
     - A
     - +0.026
     - +0.689
     - +0.463
     - +0.268
   * - ``u_refine_unit.bank_din[15]``
     - C
     - +0.087
     - +0.240
     - +0.555
     - +0.565
   * - ``u_payload_fifo.held_data[4]``
     - B
     - +0.091
     - +0.128
     - +0.059
     - +0.225
   * - ``u_payload_fifo.held_data[13]``
     - B
     - +0.093
     - +0.178
     - +0.242
     - +0.246
   * - ``u_transform.row_word[81]``
     - A
     - +0.124
     - +0.123
     - +0.225
     - +0.235
   * - ``u_refine_unit.dout_word[90]``
     - A
     - +0.130
     - +0.726
     - +0.459
     - +0.346
   * - ``u_payload_fifo.held_data[0]``
     - B
     - +0.152
     - +0.192
     - +0.117
     - +0.276
   * - ``u_payload_fifo.held_data[7]``
     - B
     - +0.159
     - +0.129
     - +0.067
     - +0.199
   * - ``u_refine_unit.bank_din[12]``
     - C
     - +0.160
     - +0.313
     - +0.688
     - +0.641
   * - ``u_payload_fifo.held_data[31]``
     - B
     - +0.165
     - +0.165
     - +0.245
     - +0.239
   * - ``u_transform.row_word[84]``
     - A
     - +0.168
     - +0.174
     - +0.228
     - +0.272
   * - ``u_payload_fifo.held_data[6]``
     - B
     - +0.169
     - +0.169
     - +0.026
     - +0.247
   * - ``u_payload_fifo.held_data[11]``
     - B
     - +0.170
     - +0.171
     - +0.186
     - +0.200
   * - ``u_payload_fifo.held_data[9]``
     - B
     - +0.174
     - +0.173
     - +0.079
     - +0.211
   * - ``u_transform.row_word[93]``
     - A
     - +0.176
     - +0.674
     - +0.401
     - +0.456
   * - ``u_payload_fifo.held_data[28]``
     - B
     - +0.182
     - +0.182
     - +0.244
     - +0.362
   * - ``u_payload_fifo.held_data[3]``
     - B
     - +0.188
     - +0.189
     - +0.075
     - +0.207
   * - ``u_payload_fifo.held_data[10]``
     - B
     - +0.191
     - +0.191
     - +0.143
     - +0.211
   * - ``u_refine_unit.bank_din[14]``
     - C
     - +0.193
     - +0.346
     - +0.624
     - +0.634
   * - ``u_payload_fifo.held_data[12]``
     - B
     - +0.195
     - +0.208
     - +0.255
     - +0.328

The 3.2 column was read on r29-release's database and extraction with the
script that made the 3.1 column; trial t3c's database is the same to the
bit. t4 and t5 are the placement trials (flow only, no routed repair).

Runs on the way
---------------

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - r28-rebuild
     - ``make finish`` in a clean clone of 759f4cc (release 3.1's flow), 8
       threads, as a start for the trials
     - every flow database equal to r26-release's by sha1 (3_place
       669fef77, 4_cts 240c33a8, 5_route f04c01ae, 6_final 5184abc4)
   * - t3
     - the new stage on a copy of r26-release's database, 8 threads
     - agreement as above; 8 resized, 19 nets routed again, 4 released, 6
       diodes; sign-off setup +0.123 ns, hold +0.044 ns, but two nets open
       at ``wire23974``, a buffer that repair resized, legalization moved and
       flipped, and the stage took back without its orientation
   * - t3b
     - t3 with the orientation recorded and restored
     - the same two nets still without wires (their pins unchanged), found
       by the new wire check; the stage now routes again each net that
       repair left without its wire
   * - t4
     - ``SANETSCH_READ_CLUSTERS=1`` (coefficient banks and payload FIFO),
       the flow from placement, 8 threads
     - as in Setup at its causes: setup +0.026 ns, shift hold -0.084 ns;
       not released
   * - t3c
     - the stage of commit 9572b20 on r26-release's database, 8 threads
     - 21 nets routed again, 4 released, 6 diodes, wire check 39,080 nets
       equal (774 with a non-default rule); sign-off (parasitics, slack,
       electrical, clocks, antenna, routing, corners, DRC, LVS, power, IR,
       grid, placement): 12 pass, routing open on its ``tool:`` row only;
       setup +0.123 ns, hold +0.044 ns
   * - t5
     - ``SANETSCH_READ_CLUSTERS=1`` on the coefficient banks alone, the flow
       from placement, 4 threads
     - setup +0.134 ns, hold +0.047 ns; slack, electrical, clocks and
       parasitics pass; not released (one draw, four threads, no routed
       repair, no full sign-off)
   * - r29-release
     - this run
     - below

Verdict
-------

SIGNOFF OPEN: 28 checks pass, and the routing check is open on its
``top_layer`` item only, the bond-pad ``tool:`` row (the same 67 ports,
tried again); frozen, rebuilt, levels, faults and record have nothing to
judge. Release 3.2 is not signed off. Own checks 7 of 7 (utilization 54.0%
and 59.2%, insertion 2.926 ns, skew 0.524 ns, spares 2.24% and 125.7 um,
decap 69.8%, scan shift, four-state reset, self-test); HANDOFF PASS;
runs/signoff.csv renewed by ``--record``.

Release 3.1 against release 3.2
-------------------------------

Setup and hold at each mode and corner, with release 3.2's worst path (ns;
sign-off's figures, r26-release and r29-release):

.. list-table::
   :header-rows: 1

   * - Check / mode / corner
     - 3.1
     - 3.2
     - 3.2's worst path
   * - setup/func/slow_1p08V_125C
     - +0.026
     - +0.123
     - u_coef_bank[3].u_macro/A_DOUT[17] to u_transform.row_word[81]/D
   * - hold/func/slow_1p08V_125C
     - +0.175
     - +0.175
     - u_commit_unit.write_odd[6]/Q to u_commit_buffer[1].u_macro/A_DIN[6]
   * - setup/func/typ_1p20V_25C
     - +3.259
     - +3.272
     - u_lossless_builder.context_one[2]/Q to u_arith_decoder.current_row[1]/D
   * - hold/func/typ_1p20V_25C
     - +0.093
     - +0.093
     - u_commit_unit.write_odd[6]/Q to u_commit_buffer[1].u_macro/A_DIN[6]
   * - setup/func/fast_1p32V_m40C
     - +3.559
     - +3.559
     - scan_in[0] to u_payload_fifo.g_queue[2].data[23]/SCD
   * - hold/func/fast_1p32V_m40C
     - +0.044
     - +0.044
     - u_commit_unit.write_odd[6]/Q to u_commit_buffer[1].u_macro/A_DIN[6]
   * - setup/mbist/slow_1p08V_125C
     - +0.026
     - +0.123
     - u_coef_bank[3].u_macro/A_DOUT[17] to u_transform.row_word[81]/D
   * - hold/mbist/slow_1p08V_125C
     - +0.175
     - +0.175
     - u_commit_unit.write_odd[6]/Q to u_commit_buffer[1].u_macro/A_DIN[6]
   * - setup/mbist/typ_1p20V_25C
     - +3.259
     - +3.272
     - u_lossless_builder.context_one[2]/Q to u_arith_decoder.current_row[1]/D
   * - hold/mbist/typ_1p20V_25C
     - +0.093
     - +0.093
     - u_commit_unit.write_odd[6]/Q to u_commit_buffer[1].u_macro/A_DIN[6]
   * - setup/mbist/fast_1p32V_m40C
     - +3.559
     - +3.559
     - scan_in[0] to u_payload_fifo.g_queue[2].data[23]/SCD
   * - hold/mbist/fast_1p32V_m40C
     - +0.044
     - +0.044
     - u_commit_unit.write_odd[6]/Q to u_commit_buffer[1].u_macro/A_DIN[6]
   * - setup/shift/slow_1p08V_125C
     - +4.601
     - +4.594
     - core_rst_n to ANTENNA_12/A
   * - hold/shift/slow_1p08V_125C
     - +0.175
     - +0.175
     - u_commit_unit.write_odd[6]/Q to u_commit_buffer[1].u_macro/A_DIN[6]
   * - setup/shift/typ_1p20V_25C
     - +6.060
     - +6.057
     - core_rst_n to ANTENNA_12/A
   * - hold/shift/typ_1p20V_25C
     - +0.093
     - +0.093
     - u_commit_unit.write_odd[6]/Q to u_commit_buffer[1].u_macro/A_DIN[6]
   * - setup/shift/fast_1p32V_m40C
     - +6.901
     - +6.899
     - core_rst_n to ANTENNA_12/A
   * - hold/shift/fast_1p32V_m40C
     - +0.044
     - +0.044
     - u_commit_unit.write_odd[6]/Q to u_commit_buffer[1].u_macro/A_DIN[6]

The pixel and scan outputs are as in release 3.1 at every mode and corner
(worst +0.145 ns, shift, fast).

The stage's view before and after repair, next to sign-off's (func, ns):

.. list-table::
   :header-rows: 1

   * - Item
     - Stage before
     - Sign-off before (3.1)
     - Stage after (estimates on changed nets)
     - Sign-off after (3.2)
   * - setup, slow
     - +0.026
     - +0.026
     - +0.156
     - +0.123
   * - hold, fast
     - +0.044
     - +0.044
     - +0.085
     - +0.044
   * - hold, slow
     - +0.175
     - +0.175
     - +0.262
     - +0.175
   * - recovery, slow
     - +1.917
     - +1.917
     - +1.615
     - +1.910
   * - slew, capacitance, fanout misses (slow and fast)
     - 0, 0, 0 (41 and 33 on macro pins)
     - 0, 0, 0
     - 0, 0, 0 (41 and 33 on macro pins)
     - 0, 0, 0

After repair the stage reads global-route estimates on the nets that its
incremental global route touched, not on the changed nets alone, so its
after view is optimistic by 32 ps on setup and 41 ps on hold at fast; the
0.15 ns setup margin covers the first, and hold is sign-off's. This is
listed as a weakness.

Cells and nets the stage changed: 8 cells resized and none added or moved
(``place19857``, ``place19860``, ``place16114``, ``place19303``,
``wire21387``, ``wire21437``: ``buf_4`` to ``buf_8``; ``wire21449``:
``buf_8`` to ``buf_16``; ``_34160_``: ``nor2_1`` to ``nor2_2``), one
gate's pins swapped, ``wire23974`` resized and taken back; 106 decap cells
taken out beside the resized cells and 18 moved; 6 antenna diodes added;
25 nets routed again (21 changed, 4 released), 11,777.8 um of wire; 41,810
fill cells placed against 41,678 taken out. Placed cells 39,991 to 39,997;
cell area 679,651 to 679,763 um2.

Clock figures and power (own clock report on sign-off's slow extraction,
sign-off's power at the workload):

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.1 (r26-release)
     - 3.2 (r29-release)
     - Target of 3.2
   * - skew over register and SRAM clock pins
     - 0.519 ns
     - 0.524 ns
     - at most 0.55 ns
   * - register skew
     - 0.370 ns
     - 0.376 ns
     - at most 0.457 ns
   * - insertion, latest sink
     - 2.921 ns
     - 2.926 ns (``sum_address[2]``)
     - at most 3.035 ns
   * - clock-pin slew at typical
     - 79.8 ps
     - 79.8 ps
     - at most 150 ps
   * - core clock tree cells
     - 2,311 buffers and delay cells, 372 gates
     - the same
     - as built
   * - core power at the workload
     - 34.927 mW
     - 34.918 mW
     - at most 35.2 mW
   * - clock network / total power
     - 9.562 / 61.549 mW
     - 9.561 / 61.540 mW
     -
   * - IR drop VDD / VSS
     - 0.25% / 0.22%
     - 0.25% / 0.22%
     - at most 1.6%

The clock tree's cells and wires are release 3.1's (the wire check); its
figures moved by 5 to 6 ps since the extraction of the leaf nets beside the
rerouted nets changed. Power breakdown: ``runs/r29-breakdown.rst``.
Hand-off views: the SDC files are equal to release 3.1's; the netlists,
LEF and the three ``.lib`` files differ from release 3.1's (not traced
line by line).

Not run
-------

The flow was not run again from a second clean checkout for release 3.2;
release 3.1's flow, which release 3.2 keeps, was (r27-repeat, and
r28-rebuild here). The stage's own result was seen equal in t3c and
r29-release (the stage's final database has the same sha1,
edc5c914, in both). DRC with the stricter antenna deck of the kit
(``signoff help closing``) was not run.
