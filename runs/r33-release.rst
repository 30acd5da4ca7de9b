r33-release: release 3.5, antenna diodes at the SRAM inputs and a wider core ring gap
======================================================================================

Release 3.4's layout broke two of the kit's rules that sign-off does not
report, both found on its GDS:

- an antenna ratio: coefficient bank 1's ``A_BIST_ADDR[6]`` (net
  ``net23121``) at a cumulative ratio of 254 on Metal3 against the limit
  of 200, counted with the SRAM's own metal and gates and with each diode
  or driver joined only from its own metal;
- the kit's recommended rule TM2.bR (5.0 um of space beside a TopMetal2
  line wider than 5.0 um over a parallel run of more than 50 um), twice:
  at (1225.92, 350.66) and (1225.92, 2102.56), the middles of the gaps
  between the core ring's 10 um VDD and VSS rings along the bottom and top
  of the core, which were 3 um apart.

Release 3.5 is the layout of the same RTL with both mended, built from an
empty build folder: the flow from a clean clone of main at bad1aad, the
routed repair stage and sign-off at 036fa5d and a4ac18c in the same
checkout on those flow results (section Run). Its verdict is SIGNOFF OPEN
with 28 checks passed, routing open on its ``tool:`` row alone; timing is
met in every mode and corner (setup +0.096 ns, hold +0.006 ns), the core
draws 35.053 mW against the goal of 35.2 mW, and both new own checks on the
GDS pass. The own check of the core clock's skew fails (0.635 ns against
0.6 ns; section Open).

Causes and changes
------------------

The SRAM's own wire. An SRAM input's gates lie inside the macro under its
Metal1 and Metal2: the kit's LEF gives each input of the three SRAMs a
Metal2 area of up to 16.4 um2 for a gate area of 0.20 um2 (ratio up to
82, 41% of the limit), and the self-test enables ``A_BIST_EN`` and
``B_BIST_EN`` up to 292 um2 for 1.43 um2 (ratio up to 204). The router's
antenna check (``check_antennas``) does not count that metal, so repair at
global route, with its 30% ratio margin, left routes into SRAM inputs over
the limit in the GDS. The kit's own antenna deck passes most of them,
since it lets a diode anywhere on the net protect a gate, also one that
only a higher metal joins.

- ``flow/macro_diodes.tcl`` (from ``flow/pre_global_place.tcl``): before
  global placement each SRAM input on a signal or clock net, 2,308 of them, gets an
  ``sg13g2_antennanp`` in the nearest free row sites in front of its pin,
  past the 40 um halo, at most 52.1 um from it (x distance plus the rows
  between), placed FIRM, with its pin's name in the instance property
  ``sanetsch_macro_pin``. The SRAMs' outputs get none: the kit's LEF gives
  them a diffusion area on Metal2, so the router's check counts their
  driver, and no macro metal lies on the side of the gates that they drive.
- Repair puts buffers between pins and their diodes: the global route's
  hook (``flow/antennas.tcl``) joined 802 diodes to their pin's net again
  before its antenna repair, and the routed repair stage does the same
  after its repair (``macro_diodes::rejoin``, which stops the flow if an
  SRAM input on a signal or clock net has no diode).
- ``flow/clock_trunk.tcl``: with the diodes FIRM, nine trunk and H-tree
  buffers were fixed over diodes in the first attempt and the tree
  stage's legalization stopped (DPL-0033, trial tD1); the trunk's buffers
  now keep off the sites of cells fixed before the tree.

The core ring. ``flow/pdn.tcl`` set the two 10 um rings 3 um apart; they
are now 5 um apart.

Two own checks read the GDS beside the final database
(``scripts/own_checks.sh``):

- ``scripts/tm2_wide_space.drc``: TM2.bR as a space check on TopMetal2
  whose pairs touch a line wider than 5.0 um. The kit's deck writes the
  rule as a separation between TopMetal2 and its own wide part, which
  KLayout 0.30 never reports for two separate lines: its ``topmetal2``
  table passes two 10 x 100 um lines 3 um apart. The own check fails that
  pair, and passes the same lines 5 um apart and two 5.0 um lines 3 um
  apart.
- ``scripts/antenna_strict.sh``: the kit's antenna deck copied at run time
  with the three edits of the sign-off command's closing notes (no gate
  counts as having a diode; a layer counts for a gate only where no diode
  is joined to it through that layer and those below), then
  ``scripts/antenna_report.py``, which lists each gate at or over the
  cumulative ratio of 200 and fails on one over 220 (the ratio that the
  notes let stand), on a marker of another antenna rule, or on a report
  it can't read. On a test layout of an inverter under a 600 um Metal3
  wire it fails with 10 markers at 749.1; with a diode joined to the pin
  on Metal1 it passes; with no GDS it fails.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Commit
     - What ran
     - Result
   * - tD1
     - 277b184
     - flow to the tree stage in main's build folder, 8 threads
     - the tree stage stopped with DPL-0033: nine trunk and H-tree
       ``buf_16`` were fixed over FIRM SRAM input diodes
       (``core_clk_htree_1_0`` over ``MACRO_ANTENNA_678`` and eight more);
       a release run started beside it at the same commit was stopped
   * - tD2
     - bad1aad
     - flow to global route in main's build folder, 8 threads
     - placement as tD1 (largest legalization move 303 um, the pixel port's
       output registers north of commit buffer 1, as in r31-release);
       after the tree setup +0.210 ns and hold +0.086 ns (flow's view);
       global route: the hook joined 802 diodes to their pin's net again
       and repair added 195 diodes; 0 nets over the antenna limits; the
       hook's view -0.20 ns setup (payload FIFO ``held_data``) and
       -0.47 ns hold (``scan_in[1]`` into ``bank_din[52]``'s scan input,
       in the flow's one-SDC view with the scan enable free); no overflow.
       Its placement, tree stage and global route equal r33-release's
       but the global route's sha1

Run
---

- 06:33, a clean clone of main at bad1aad in a folder of its own, with
  the locked limits beside it, an empty build folder and an empty HOME:
  ``make signoff SIGNOFF_ARGS="--record -j 12"``, eight threads. The flow
  ran to GDS in 126 minutes (global placement 4.6, tree stage 5.0, global
  route 16.2, detailed route 81.9 minutes with two antenna rounds of 12
  and 1 diodes, final report 5.0 minutes); the flow's own view was
  -0.14 ns at slow (TNS -0.29 ns, the payload FIFO's ``held_data``).
- The routed repair stage's ``shift`` pass read sign-off's view of the
  flow's database: setup -0.194 ns at slow in ``func`` and ``mbist`` mode
  (the payload FIFO's ``B_DOUT[16]``, from its north pin edge round the
  FIFO to ``held_data[16]`` south of it through six buffers, 0.87 ns),
  hold -0.003 ns at fast in ``func`` mode and -0.129 ns in ``shift`` mode
  (``release_gray[0]`` into its synchronizer). A ``shift`` pass alone,
  release 3.4's default, repairs only the last, so it was stopped in its
  routing session.
- 08:52, 036fa5d (``ECO_MODES`` ``func shift`` by default) pulled into the
  same checkout, and ``make signoff`` again: no flow stage ran again but
  the merged GDS's seal ring and fill. The ``func`` pass: view of the
  flow's database equal to sign-off's (0 differences); 28 link clock leaf
  buffers made ``buf_8`` (18 kept behind a net with a non-default rule);
  repair took setup from -0.194 to -0.082 ns and hold from -0.119 to
  +0.033 ns in its view (4 cells added, 50 resized); two routing sessions
  (19 markers after the first, 13 held signal nets released), 131 nets
  routed, 0 markers; wire check PASS. Sign-off's view of its result:
  setup -0.106 ns, the same FIFO path, hold -0.133 ns in ``shift`` mode.
- While the ``func`` pass routed, a4ac18c (the step that brings an SRAM's
  clock pin forward) was pulled into the checkout, and the ``shift`` pass
  ran with it: from sign-off's ``func`` report of the ``func`` pass's
  result it found 2 failing paths from the FIFO and made their one delay
  cell, ``clock_delay22404`` (``sg13g2_dlygate4sd2_1``, 0.31 ns, driving
  only ``B_CLK`` and its antenna diode), a ``buf_2``; it sized one more link
  leaf buffer down and repaired hold in ``shift`` mode from -0.133 to
  +0.034 ns (14 cells added); two routing sessions (14 markers, 8 held
  signal nets released), 41 nets routed, 0 markers; wire check PASS.
- Sign-off ``--record -j 12`` of the stage's database, then the own
  checks (``VARIANT=eco bash scripts/own_checks.sh``) beside it from 10:38, once its extraction was written. Sign-off ended at 11:43; ``make signoff``'s own run of the own checks was stopped, and the hand-off views (``bash scripts/handoff.sh eco``) and power breakdown (``make power-breakdown``) were run by hand in the same checkout.

The ``func`` pass ran before a4ac18c existed. At a4ac18c the first pass,
the ``func`` pass, finds the same FIFO paths in sign-off's view of the
flow's database and makes the same delay cell a buffer before it repairs,
so a rebuild from a4ac18c is expected to repair from a different start
and reach a different final database. It was not run.

Sign-off
--------

``signoff run signoff/sanetsch.toml --record -j 12`` of the variant
``eco`` at a4ac18c, 10:27 to 11:43, with the locked limits beside the
checkout: **SIGNOFF OPEN**, 28 checks passed; open: routing, on its
``tool:`` row alone (the same 67 bond-pad ports, tried again with signoff
1.6d); not applicable: frozen, rebuilt, levels, faults, record.

.. list-table::
   :header-rows: 1

   * - Figure
     - r33-release
     - r32-release (release 3.4)
   * - setup, slow (func, mbist)
     - +0.096 ns, coefficient bank 3 into ``dout_word[78]``; the FIFO's
       ``B_DOUT[16]`` into ``held_data[16]`` +0.101 ns
     - +0.073 ns
   * - hold, fast (func, mbist, shift)
     - +0.006 ns, ``bank_din[123]`` into coefficient bank 3's ``A_DIN``
     - +0.003 ns
   * - pixel outputs, fast (func; shift)
     - +1.126 ns; +0.129 ns (``pix_data[4]``)
     - +1.177 ns; +0.180 ns
   * - core power at the workload (goal 35.2 mW)
     - 35.053 mW
     - 35.027 mW
   * - power at the workload; clock network; pad cells
     - 62.70; 9.74; 27.65 mW
     - 61.76; 9.56; 26.73 mW
   * - static IR drop, VDD; VSS (limit 1.6%)
     - 0.26% (3.12 mV); 0.23% (2.72 mV)
     - 0.25%; 0.21%
   * - clock-pin slew, worst
     - 73.2 ps
     - 81.9 ps
   * - DRC (863 rules and density)
     - clean, 4,225 s
     - clean, 3,724 s
   * - LVS
     - 23 of 23
     - 23 of 23
   * - antenna (sign-off's check)
     - pass
     - pass
   * - cell area; utilization with every cell
     - 694,340 um2; 59.7%
     - 681,079 um2; 59.2%
   * - wire length
     - 2,954,737 um
     - 2,979,860 um
   * - excepted and timed endpoints
     - 10,608 and 56,032
     - 10,632 and 56,044

``runs/signoff.csv`` was renewed by ``--record`` (23 figures).

Own checks
----------

``VARIANT=eco bash scripts/own_checks.sh`` at a4ac18c, beside sign-off once
its extraction was written: 7 passed, 2 failed.

- utilization 54.0% (scan netlist and macros), 59.7% with the tree,
  repair, antenna and spare cells (release 3.4: 59.2%);
- core clock insertion 3.222 ns (limit 3.5 ns), skew over the register
  and SRAM clock pins **0.635 ns, over the limit of 0.6 ns**, 0.535 ns
  over the register clock pins; the earliest pin coefficient bank 0's
  ``A_CLK`` at 2.588 ns, the latest the self-test engine's capture
  registers at up to 3.222 ns (section Open);
- spares 2.25% of the cell area, farthest flop 124.5 um from a group;
  decap 68.6% of the free row space;
- scan shift (chains of 2,550 and 2,549 flip-flops, 512 bits each, 0
  mismatches), four-state reset, and the self-test on the final netlist
  (76,342 core cycles; a stuck bit found in coefficient bank 4, transpose
  buffer 1 and commit buffer 0) pass;
- TopMetal2 space beside wide lines: 0 markers;
- antenna ratios from each diode's own metal: failed, since KLayout wrote
  no report. It takes a relative report path from the layout's folder, so
  after 26 minutes of the deck the report could not be saved under the
  stage's GDS folder, and ``scripts/antenna_report.py`` failed on the
  missing file. dfc6de3 passes absolute paths, and makes the TopMetal2
  check, which had counted its markers before the same failed save, fail
  on a missing report. Both ran again at dfc6de3 on the same GDS:
  the strict antenna deck, 0 gates at or over the ratio of 200 on the stage's GDS (27 minutes), and TopMetal2 space beside wide lines, 0 markers with its report written.

Hand-off views (``bash scripts/handoff.sh eco``): HANDOFF PASS. Port
timing (``scripts/port_timing.tcl`` on sign-off's extraction): 86 of 86
lines agree with sign-off's at each corner; receive setup +2.916 ns and
hold +0.939 ns at worst, pixel outputs +1.125 ns setup and +1.095 ns hold
at worst (func mode), ``pix_clk`` 7.926, 4.897 and 3.356 ns after the
falling edge of ``rx_clk`` at slow, typical and fast.

Run on the flow's GDS (``base``) at bad1aad, beside the stage: the strict
antenna deck, 0 gates at or over the ratio of 200 (27 minutes), and
TopMetal2 space beside wide lines, 0 markers.

Open
----

- Core clock skew 0.635 ns against the project's limit of 0.6 ns. The
  self-test engine's capture clock gate (``u_capture_gate``) stands at
  (968, 832) um in the payload FIFO's channel; below it a ``buf_16`` and a
  ``buf_4`` leaf buffer at (822, 1145) um in the bank channel drive the
  capture registers, which reach 3.222 ns. The tree stage's balance did
  not bring them in, and the routed repair stage holds clock nets. A
  change to that subtree (a larger leaf buffer, or the gate placed nearer
  its registers) needs another routed repair and sign-off, and was not
  made.
- Hold +0.006 ns at fast against release 3.2's aim of +0.030 ns: the
  ``shift`` pass's view after repair read +0.034 ns on the same class of
  path (refine unit ``bank_din`` into coefficient bank 3's ``A_DIN``).
- Core power 35.053 mW, 0.15 mW under the goal (release 3.4: 35.027 mW). The clock network drew 9.74 against 9.56 mW and the combinational logic 6.06 against 6.22 mW; the pad cells drew 27.65 against 26.73 mW, of which the status, self-test and scan outputs 1.20 against 0.28 mW (4,713 against 1,099 toggles in the window; ``runs/r33-breakdown.rst``), likely since scan chain 1 now ends on the pixel port's ``pix_data[0]`` register (the chains are stitched by location), which ``scan_out[1]`` follows in func mode; not split out output by output

Not run
-------

- ``make signoff`` from an empty build folder at a4ac18c or later as one
  command; the stage and sign-off of this release ran on the flow results
  of bad1aad in the same checkout, and the ``func`` pass before a4ac18c.
- The hand-off views and power breakdown of ``make signoff`` were run by
  hand after sign-off, since its own run of the own checks was stopped
  (section Run).
- ``make signoff-2.2``: release 2.2's layout keeps the ring's 3 um gap and
  has no SRAM input diodes.
