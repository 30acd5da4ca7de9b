r20-release: release 2.2, the status clear register as a metal-only ECO
=======================================================================

What ran
--------

- ``make signoff SIGNOFF_ARGS="--record -j 12"`` in a clean clone of
  commit 62ff861, with an empty build folder, 22:20 to 02:01 (UTC), the
  machine's 15 cores shared with one CI run for its first 16 minutes:

  - ``make start``: release 2.1's database rebuilt by ``make finish
    NUM_CORES=5`` from commit 39b9694's files (``git archive``) in
    ``build/release-2.1``, 22:20 to 00:18 with the merged GDS. Its
    ``6_final.odb`` has r19-release's sha1,
    0cf2eb0d3684184f57c4914d78b81d55bb793f1d (START PASS). A first
    rebuild by the same target, for a release run that stopped during its
    sign-off when the machine was shut down, gave the same sha1, and its
    merged GDS differed from r19-release's on no layer (the mask-change
    script: 0 changed on all 56 layers).
  - ``make synth`` of the changed RTL: sign-off's reference netlist for
    the equivalence check (``files.synth``).
  - ``make metal-eco``: ``flow/metal_eco.sh`` at 5 threads, 00:18 to
    00:32. Its ``6_final.odb`` (the same file as its ``6_1_fill.odb``)
    has sha1 474172f919840c5a846b1f12a66d1f7f9a4be80e, the same file as
    the second trial's below.
  - ``signoff run signoff/sanetsch_eco.toml --record -j 12``, 00:32 to
    01:35; the own checks on the ECO's database; the spare report of
    release 2.1's database; the hand-off views of the variant ``metal``
    (HANDOFF PASS); ``make mask-change`` (PASS, 329 s).

- Before it, two trials of the ECO stage on r19-release's own database
  (the same sha1), each followed by a sign-off run of the ECO:

  - Trial 1 (commit 42d3979's stage): ``frozen`` passed (0 cells added,
    removed, resized or moved; 23 nets rerouted), ``equiv`` and ``rtl``
    passed against the changed RTL, and ``structure``, ``slack``,
    ``electrical``, ``parasitics`` and ``antenna`` passed. The routing
    check found four Metal2 spacing misses between new wires and held
    nets, two of them non-default-rule clock nets. The scratch routing
    session had held each other net's wires but not its patches (the
    small rectangles that the router adds at pins), and had held the
    clock nets at their drawn width without their rule's extra spacing.
    Commit 671217a holds both: the patches, and the 791 non-default-rule
    clock nets widened by their rule's extra spacing.
  - Trial 2 (commit 671217a's stage): every check that trial 1 ran
    passed, and ``gatesim`` (24 of 24, the ``status_clear`` run on the
    final netlist included), ``clocks`` (21 of 21) and ``slack`` (60 of
    60); routing was open only on its top-layer item. The ECO router gave
    the same routed database at 4 and at 5 threads.

The change
----------

Configuration register 0x04, ``status_clear`` (Sanetsch-RDD interface,
sections Configuration packet and Status outputs): a write with value bit
0 at 1 clears ``status_error`` unless an error arrives in the same core
cycle. ``flow/status_clear.tcl`` wires it into release 2.1's netlist on
nine spares of two groups: group 37 beside the configuration write
decode, group 36 beside the ``status_error`` flip-flop. A multiplexer
takes release 2.1's next value of the flag (its old D net) on every cycle
but a write to 0x04; on such a write the flag is set only by a packet
error in the same cycle, or kept by value bit 0 at 0.

Spares used (``build/metal_eco/spares_used.txt``; the distance is the
Manhattan distance from the spare to the farthest cell pin on the nets
that it now drives or reads):

.. list-table::
   :header-rows: 1

   * - Spare
     - Type
     - Group
     - Position (um)
     - Farthest pin (um)
     - Function
   * - spare_37_nor2_2_0
     - nor2_2
     - 37
     - 1318.1, 625.6
     - 203.6
     - address bits 3 and 1 low
   * - spare_37_nand2_2_0
     - nand2_2
     - 37
     - 1315.2, 625.6
     - 26.9
     - write with address bit 0 low, inverted
   * - spare_37_nand2_2_1
     - nand2_2
     - 37
     - 1333.4, 625.6
     - 80.3
     - address bit 2 high and bits 7:4 low, inverted
   * - spare_37_nor2_2_1
     - nor2_2
     - 37
     - 1336.3, 625.6
     - 221.8
     - write with address bits 7:4, 2 and 0 right
   * - spare_37_inv_2_0
     - inv_2
     - 37
     - 1320.5, 621.8
     - 262.7
     - value bit 0, inverted
   * - spare_36_nand2_2_0
     - nand2_2
     - 36
     - 1292.2, 447.9
     - 221.8
     - write to 0x04, inverted
   * - spare_36_nor2_2_0
     - nor2_2
     - 36
     - 1311.8, 436.6
     - 193.9
     - value bit 0 high with no packet error
   * - spare_36_nor2_2_1
     - nor2_2
     - 36
     - 1325.8, 470.6
     - 71.5
     - next flag on a write to 0x04
   * - spare_36_mux2_1_0
     - mux2_1
     - 36
     - 1312.3, 451.7
     - 51.4
     - next flag into the flip-flop's D

By type: 3 nand2, 4 nor2, 1 inv, 1 mux2; no buffer and no spare
flip-flop. The used spares' tie connections were released (their tie
cells stay, as cells, with fewer loads).

Sign-off's ``frozen`` check against release 2.1's database (keep:
base_layers, placement, clock_tree, ports, pins, pin_order, outline):
every item 0 changes.

.. code-block:: text

   cells_added 0   cells_removed 0   cells_resized 0   cells_moved 0
   nets_rerouted 23

The 23 nets (``build/metal_eco/changed_nets.txt``) are the nine new nets
of the patch, the nine existing nets that the spares now read
(``cfg_write``, ``cfg_address[1]`` to ``[3]``, ``cfg_value[0]``,
``packet_error`` and three decode nets), release 2.1's old D net of the
flag, and the four tie nets of the two groups. The scratch routing session held every other net as
special wiring and routed these 23 on Metal2 to Metal5: 2,050 um of wire
(Metal2 676 um, Metal3 955, Metal4 404, Metal5 3) and 216 vias, 0
violations in the router's check and 0 antenna violations, copied into
the patched database by wire encoding and compared shape by shape (``ECO splice: 23 nets
copied, 2049.9 um of wire``). Routed wire over the chip: 2.602 m (r19-release
2.601 m), 282,247 vias (282,185).

Verdict
-------

.. code-block:: text

   PASS  design       14 of 14    PASS  size         2 of 2
   PASS  bench        16 of 16    PASS  placement    3 of 3
   PASS  structure    7 of 7      PASS  antenna      1 of 1
   PASS  grid         11 of 11    PASS  parasitics   3 of 3
   PASS  electrical   28 of 28    PASS  corners      15 of 15
   PASS  crossings    14 of 14    PASS  slack        60 of 60
   PASS  equiv        6 of 6      PASS  macros       15 of 15
   PASS  exceptions   3 of 3      PASS  clocks       21 of 21
   PASS  constrained  26 of 26    PASS  sdc          33 of 33
   PASS  coverage     3 of 3      PASS  gatesim      24 of 24
   PASS  frozen       7 of 7      PASS  power        4 of 4
   PASS  mutants      2 of 2      PASS  ir           2 of 2
   OPEN  routing      5 of 6 items passed, 852 s
           fail top_layer: 67 nets above Metal5: core_clk on TopMetal2 at 366.000 105.000 um, ... and 62 more
   PASS  rtl          6 of 6      PASS  lvs          23 of 23
   PASS  drc          3 of 3 items passed, 3725 s
           note: not counted: 1069 markers inside black boxes, where a bond pad meets its I/O cell
   PASS  goals        2 of 2
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN sanetsch_eco (not signed off): 28 passed; open: routing; not applicable: lock, rebuilt, levels, faults, record

(The checks' lines are folded two to a line here; the run prints one a
line, with its time and notes.) The one open item is the routing check's
top-layer item, the ``tool:`` row of release 2.1 tried again: the same 67
signal bond-pad ports on TopMetal2. ``equiv`` proves the ECO's netlist
against the changed RTL's synthesis and ``rtl`` against the changed RTL.
``lock`` was not applicable in the clone, which has no locked limits
beside it. The own checks passed 7 of 7 on the ECO's database: scan shift
simulation, four-state reset simulation and the self-test on the ECO's
netlist (76,341 core cycles, ``mbist_fail`` 0; stuck bits in coefficient
bank 4, transpose buffer 1 and commit buffer 0 each raised it), and
utilization, clock insertion and skew (2.774 / 0.417 ns), spares and decap
cover (70.0%).

Figures
-------

Every timing, clock, power and IR figure equals r19-release's to the
picosecond, or to the figure's last digit:

.. list-table::
   :header-rows: 1

   * - Figure
     - r19-release (release 2.1)
     - r20-release (release 2.2)
   * - Setup, core clock, slow, func and mbist
     - +0.208 ns
     - +0.208 ns
   * - Setup, worst over all modes and corners
     - +0.100 ns (shift, fast)
     - +0.100 ns (shift, fast: a pixel output against the forwarded clock)
   * - Hold, worst: fast / typical / slow
     - +0.065 / +0.117 / +0.193 ns
     - +0.065 / +0.117 / +0.193 ns
   * - Slew, capacitance, fanout pins over
     - 0, 0, 0
     - 0, 0, 0
   * - Register clock-pin slew at typical
     - 96.8 ps
     - 96.8 ps
   * - Core clock insertion / skew (own check)
     - 2.774 / 0.417 ns
     - 2.774 / 0.417 ns
   * - Sign-off's clock_skew_ns
     - 1.123 ns
     - 1.123 ns
   * - Power at the workload (typical)
     - 66.8 mW (clock 14.9 mW)
     - 66.8 mW (clock 14.9 mW)
   * - Static IR drop, VDD
     - 0.33% (3.95 mV)
     - 0.33% (3.95 mV)
   * - Cell area, utilization
     - 712,417 um2, 60.3%
     - 712,417 um2, 60.3%
   * - DRC, LVS
     - clean (1,069 pad-cell markers not counted), 23 of 23
     - clean (the same 1,069 not counted; the deck took 3,725 s), 23 of 23
   * - synth_cells (sign-off's size check)
     - 29,036
     - 28,682 (the changed RTL's synthesis)

``synth_cells`` counts the cells of the synthesis netlist named in
``files.synth`` without SRAMs and supply pads: 28,969 standard cells and
67 signal pads for release 2.1, 28,615 and 67 for the changed RTL, whose
synthesis serves only as the equivalence reference. The chip's netlist is
release 2.1's with nine spares rewired, so its cells are release 2.1's.

Setup and hold by mode and corner (sign-off's sta.tsv, worst per role,
ns), the same as r19-release's:

.. code-block:: text

   setup         func   slow 0.208  typ 3.153  fast 3.471
   setup         shift  slow 5.857  typ 6.809  fast 7.360
   setup         mbist  slow 0.208  typ 3.153  fast 3.471
   hold          func   slow 0.193  typ 0.117  fast 0.065
   hold          shift  slow 0.193  typ 0.117  fast 0.065
   hold          mbist  slow 0.193  typ 0.117  fast 0.065
   output_setup  func   slow 1.501  typ 1.252  fast 1.096
   output_setup  shift  slow 0.505  typ 0.258  fast 0.100
   output_setup  mbist  slow 1.501  typ 1.252  fast 1.096
   output_hold   func   slow 1.193  typ 2.004  fast 2.493
   output_hold   shift  slow 5.895  typ 3.392  fast 2.196
   output_hold   mbist  slow 1.193  typ 2.004  fast 2.493

New paths: the worst setup and hold into the ``status_error``
flip-flop's D pin, which every changed path ends at (sign-off's sta.tsv of
each mode and corner, ns, with the startpoint):

.. code-block:: text

   setup  func   slow +4.612  typ +6.048  fast +6.857   from cfg_address[6]
   setup  mbist  slow +4.612  typ +6.048  fast +6.857   from cfg_address[6]
   setup  shift  slow +36.092 typ +37.528 fast +38.337  from cfg_address[6]
   hold   func   slow +0.928 (cfg_address[3])  typ +0.525  fast +0.296 (packet_error)
   hold   mbist  slow +0.928 (cfg_address[3])  typ +0.525  fast +0.296 (packet_error)
   hold   shift  slow +0.927 (cfg_address[3])  typ +0.525  fast +0.296 (packet_error)

The flag's flip-flop keeps its place on the scan chain and its scan
input net (the scan shift simulation on the ECO's netlist passed).

Masks
-----

``make mask-change`` (``scripts/mask_change.py``) compared release 2.1's
merged GDS (from ``make start``) with the ECO's, layer by layer over the
die in 400 um tiles:

.. code-block:: text

   Layer           GDS    Changed area (um2)  XOR polygons  Extent (um)
   Metal1.drawing  8/0    0.170               10            (1291.5, 405.2) (1333.9, 633.1)
   Metal2.drawing  10/0   152.243             136           (1205.7, 405.2) (1508.3, 669.7)
   Metal2.filler   10/22  240.680             210           (1204.8, 408.0) (1509.0, 669.8)
   Via1.drawing    19/0   0.830               23            (1205.7, 405.2) (1335.9, 633.0)
   Via2.drawing    29/0   5.884               163           (1205.7, 406.9) (1508.3, 649.8)
   Metal3.drawing  30/0   220.897             78            (1205.6, 406.9) (1508.3, 649.8)
   Metal3.filler   30/22  200.600             217           (1212.8, 405.6) (1426.6, 637.8)
   Via3.drawing    49/0   0.541               15            (1208.5, 406.9) (1328.7, 620.9)
   Metal4.drawing  50/0   83.851              12            (1208.5, 406.8) (1328.7, 620.9)
   Metal4.filler   50/22  205.240             98            (1209.6, 403.2) (1315.4, 625.0)
   Via4.drawing    66/0   0.253               7             (1208.5, 448.0) (1314.8, 491.1)
   Metal5.drawing  67/0   2.478               3             (1208.5, 448.0) (1314.9, 491.1)

   Masks to remake: Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5.
   Front-end layers changed: none.
   Result: PASS (329 s)

Nine masks are remade. Metal1 changes by 0.17 um2 in 10 small polygons
between the spares of the two groups. The fill is drawn again over the
whole die by release 2.1's script, and it changed only inside the new
wires' extent, about 300 x 270 um around the two groups: no change on any
layer lies outside (1204.8, 403.2) to (1509.0, 669.8). The report was seen
failing on a test copy of a merged GDS with Activ and GatPoly rectangles
added (front-end layers changed: Activ, GatPoly) and passing on a copy with
metal rectangles added (commit 5ea0716).

``runs/eco.png`` shows the new wires in red around the two groups, drawn
by ``scripts/eco_picture.py`` from the two merged GDS files before fill.

Spares before and after
-----------------------

The spare report (``scripts/spare_report.tcl``) on release 2.1's database
and on the ECO's:

.. code-block:: text

   release 2.1 (before)
     type       total  used  left  farthest flip-flop from a group with one left
     buf_4        140     0   140  124.1 um, 70 groups
     inv_2        140     0   140  124.1 um, 70 groups
     mux2_1       140     0   140  124.1 um, 70 groups
     nand2_2      140     0   140  124.1 um, 70 groups
     nor2_2       140     0   140  124.1 um, 70 groups
     sdfrbpq_1     70     0    70  124.1 um, 70 groups
     unused spares 15,114 um2, 2.12% of 712,417 um2 of cells

   release 2.2 (after)
     buf_4        140     0   140  124.1 um, 70 groups
     inv_2        140     1   139  124.1 um, 70 groups
     mux2_1       140     1   139  124.1 um, 70 groups
     nand2_2      140     3   137  164.4 um (u_arith_decoder.buffer_entry[119]), 69 groups
     nor2_2       140     4   136  188.6 um (u_arith_decoder.second_word[15]), 68 groups
     sdfrbpq_1     70     0    70  124.1 um, 70 groups
     unused spares 15,012 um2, 2.11% of 712,417 um2 of cells

The own check's limits (2% of cell area, 150 um from any flip-flop to a
group) still pass: they count every spare cell and every group. Groups 37
and 36 have no nor2 left, and group 37 no nand2 (group 36 one): a flip-flop
near them now reaches a nand2 or a nor2 in 164 um and 189 um, over the
150 um that sized the groups.

What is open
------------

- The routing check's top-layer item, a ``tool:`` row in
  ``signoff/pending`` for both configurations, seen again here: the 67
  signal bond-pad ports.
- The ECO stage stops on an antenna violation of a changed net; it does
  not move such a net to other layers by itself, since none needed it
  here. The fill is drawn again over the whole die rather than only where
  the new wires need it; the mask report shows that it changed only
  there.
- The ``status_clear`` cases: an error and a clear in the same core cycle
  are tested by the unit testbench only (the ports cannot make them meet;
  a top-level mutant that lets the clear win survives the bench); the
  clear that waits behind a dropped packet's discard rests on the bench's
  timing; the Murphi models do not model the register.
- The margins are release 2.1's: +0.100 ns setup (pixel outputs, shift,
  fast), +0.065 ns hold.
