r34-release: release 3.6, each clock gate copied for every cluster of its registers that no macro separates
===========================================================================================================

Release 3.5's layout (r33-release) missed the specification's cap on the
core clock's skew: 0.635 ns over the register and SRAM clock pins against
0.6 ns, on the own check (``scripts/clock_report.tcl``, sign-off's slow
extraction of the routed repair stage's database). Release 3.4 had
0.582 ns on the same RTL.

Release 3.6 is the layout of the same RTL with the cause mended, built by
one ``make signoff SIGNOFF_ARGS="--record -j 12"`` from a clean clone of
7c99b38 with an empty build folder. Its verdict is SIGNOFF OPEN with 28
checks passed, routing open on its ``tool:`` row alone; timing is met in
every mode and corner (setup +0.085 ns at slow, hold +0.029 ns at fast),
the core draws 35.104 mW against the goal of 35.2 mW, and every own check
passes: the core clock's skew is 0.498 ns and its insertion delay
2.964 ns.

Cause and change
----------------

The flow copies each clock gate for every tap region of the H-tree that
holds its registers and places each copy at the middle of its share of
them (``flow/clock_trunk.tcl``); the tree stage's legalization then moves a
copy whose middle lies on a macro to the nearest free rows. The self-test
engine's capture gate (``u_core.u_mbist_core.u_march.u_capture_gate``)
clocks 16 registers, all nearest one tap: 13 in the channel between the
two coefficient bank rows (y of about 1,120 to 1,150 um) and 3 in the
channel between the payload FIFO and the lower bank row (y of about
800 to 835 um). Their middle fell on a lower bank, the gate was legalized
at (968, 832) um, 285 um from the middle of its registers, and the tree
builder put the leaf buffers of the upper 13 among them, so that the net
from the gate's root buffer to those leaf buffers was routed round the
bank. The capture registers were then the latest core clock sinks
(3.222 ns). The tree stage's balance only delays early leaf nets, so it
cannot bring a late branch in.

In 4f69550 (``flow/clock_trunk.tcl``) the registers
of each tap region's share are cut into clusters first: two registers join
one cluster where they lie at most 200 um apart and a macro (with its
40 um halo) does not stand across both L-shaped routes between them. Each
cluster gets its own copy at the middle of its registers, or at the
register nearest to that middle where it falls on a macro or its halo; a
cluster of more than 32 registers is still cut into parts of 32 or fewer.
The tree stage (``flow/post_cts.tcl``) now lists every core clock gate more
than 150 um from the middle of its registers.

Every branch of that kind was looked for, not only the capture gate's: on
main's placement (trial tG1 below) three core clock gates stood more than
150 um from the middle of their registers (the capture gate, 285 um; the
transform's ``g_lane[0].u_odd_gate``, 179 um; ``g_lane[1].u_high_gate``
copy 16, 161 um); after the change one did (``g_lane[1].u_high_gate``
copy 16, 161 um, whose 32 registers lie in one cluster along a channel).

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Commit
     - What ran
     - Result
   * - tG1
     - 4d1b079, then 4f69550's ``flow/clock_trunk.tcl``
     - flow to the tree stage in a clean clone, 8 threads, then the tree
       stage again on the same placement with the change; the own clock
       check and a gate listing on each tree stage database (placement
       parasitics)
     - gate copies 141 to 149 (7 placed at a register); far clock pins
       given a buffer 22 in 16 groups to 9 in 8; core balance 587 to 536
       cells; gates over 150 um from their registers' middle 3 of 356 to
       1 of 364; skew over the register and SRAM clock pins 0.422 to
       0.368 ns, insertion 3.125 to 3.099 ns; the capture registers'
       latest arrival 3.125 ns to below the ten latest. Its placement and
       changed tree stage databases equal r34-release's by sha1

Run
---

- 17:01, a clean clone of main at 7c99b38 in a folder of its own, with the
  locked limits beside it and an empty build folder: ``make signoff
  SIGNOFF_ARGS="--record -j 12"``, eight threads, one command.
- The flow ran to the merged GDS in 46 minutes (global placement 2.4, tree stage 3.0,
  global route 10.4 with 808 SRAM input diodes joined again and 201 repair
  diodes in three rounds, detailed route 24.1 with one antenna round of
  11 diodes, final report 2.7 minutes). The flow's own view was -0.05 ns
  at slow (TNS -0.09 ns).
- The routed repair stage's ``func`` pass read sign-off's view of the
  flow's database: setup -0.096 ns at slow in ``func`` and ``mbist`` mode
  (the payload FIFO's ``B_DOUT[17]`` into ``held_data[17]``), hold
  -0.019 ns at fast in ``shift`` mode (``release_gray[0]`` into its
  synchronizer). It sized 28 link clock leaf buffers to ``buf_8`` (18 kept
  behind a net with a non-default rule), made the one delay cell on the
  FIFO's ``B_CLK`` (``clock_delay22347``, ``sg13g2_dlygate4sd2_1``,
  0.31 ns) a ``buf_2``, and resized 32 cells (0 added); its view, equal to
  sign-off's before repair (0 differences), read +0.152 ns setup after
  repair. Two routing sessions (2 markers after the first, 1 held net
  released), 44 nets routed, 0 markers; wire check PASS. Sign-off's view
  of its result: setup +0.085 ns, hold -0.023 ns in ``shift`` mode.
- The ``shift`` pass: view equal to sign-off's (0 differences); no link
  leaf left to size and no SRAM read path failing; 6 hold cells added,
  hold in ``shift`` mode from -0.023 to +0.030 ns in its view (one cell
  legalized 105.9 um from where repair put it); two routing sessions
  (11 markers after the first, 7 held nets released), 20 nets routed,
  0 markers; wire check PASS.
- Sign-off of the stage's database (``--record -j 12``) from 18:17 to
  18:49 (DRC 1,910 s beside the other checks), then the own checks (23
  minutes, the strict antenna deck 14 of them), the hand-off views and the
  power breakdown, as ``make signoff`` runs them. The command ended at
  19:13 with exit status 0, after 132 minutes.
- After it, by hand in the same checkout: ``scripts/port_timing.tcl`` on
  sign-off's extraction, and the layout picture (``scripts/picture.tcl``,
  ``runs/final.png``).

Sign-off
--------

``signoff run signoff/sanetsch.toml --record -j 12`` of the variant
``eco``: **SIGNOFF OPEN**, 28 checks passed; open: routing, on its
``tool:`` row alone (the same 67 bond-pad ports, tried again with signoff
1.6d); not applicable: frozen, rebuilt, levels, faults, record.

.. list-table::
   :header-rows: 1

   * - Figure
     - r34-release
     - r33-release (release 3.5)
   * - setup, slow (func, mbist)
     - +0.085 ns, coefficient bank 3 into ``dout_word[82]``
     - +0.096 ns
   * - hold, fast
     - +0.029 ns (shift, ``read_gray[8]`` into the payload FIFO's read
       pointer synchronizer); func and mbist +0.037 ns (``write_odd[0]``
       into commit buffer 1)
     - +0.006 ns
   * - hold, typical; slow
     - +0.086 ns; +0.141 ns
     - +0.059 ns; +0.139 ns
   * - pixel outputs, fast (func; shift)
     - +1.107 ns; +0.110 ns (``pix_data[4]``)
     - +1.126 ns; +0.129 ns
   * - core power at the workload (goal 35.2 mW)
     - 35.104 mW
     - 35.053 mW
   * - power at the workload; clock network; pad cells
     - 62.75; 9.75; 27.65 mW
     - 62.70; 9.74; 27.65 mW
   * - static IR drop, VDD; VSS (limit 1.6%)
     - 0.26% (3.10 mV); 0.24% (2.86 mV)
     - 0.26% (3.12 mV); 0.23% (2.72 mV)
   * - clock-pin slew, worst
     - 80.8 ps
     - 73.2 ps
   * - DRC (863 rules and density)
     - clean, 1,910 s
     - clean, 4,225 s
   * - LVS
     - 23 of 23
     - 23 of 23
   * - antenna (sign-off's check)
     - pass
     - pass
   * - cell area; utilization with every cell
     - 693,964 um2; 59.7%
     - 694,340 um2; 59.7%
   * - wire length
     - 2,964,729 um
     - 2,954,737 um
   * - excepted and timed endpoints
     - 10,608 and 56,064
     - 10,608 and 56,032

``runs/signoff.csv`` was renewed by ``--record`` (23 figures).

Own checks
----------

``VARIANT=eco bash scripts/own_checks.sh``, run by ``make signoff``: 9
passed, 0 failed.

- utilization 54.0% (scan netlist and macros), 59.7% with the tree,
  repair, antenna and spare cells;
- core clock insertion 2.964 ns (limit 3.5 ns), skew over the register and
  SRAM clock pins 0.498 ns (limit 0.6 ns), 0.422 ns over the register
  clock pins; registers' mean 2.667 ns; the earliest pins coefficient
  bank 4's ``A_CLK`` and ``A_BIST_CLK`` at 2.466 ns, the latest the payload
  FIFO's write pointer synchronizer (``u_write_pointer_sync.stage[8]``) at
  2.964 ns, 0.09 ns after the next latest registers (the capture
  registers' ``captured_all_zero[8]`` at 2.874 ns); SRAM clock pins 0.202
  to -0.029 ns before the registers' mean;
- spares 2.26% of the cell area, farthest flop 124.5 um from a group;
  decap 69.2% of the free row space;
- scan shift (chains of 2,550 and 2,549 flip-flops, 512 bits each, 0
  mismatches), four-state reset, and the self-test on the final netlist
  (76,342 core cycles; a stuck bit found in coefficient bank 4, transpose
  buffer 1 and commit buffer 0) pass;
- TopMetal2 space beside wide lines: 0 markers;
- antenna ratios from each diode's own metal: 0 gates at or over the
  ratio of 200 on the stage's GDS, 0 failing (14 minutes).

Hand-off views (``bash scripts/handoff.sh eco``, run by ``make signoff``):
HANDOFF PASS. Port timing (``scripts/port_timing.tcl`` on sign-off's
extraction, run by hand after ``make signoff``): 86 of 86 lines agree with
sign-off's at each corner; receive setup +2.958 ns and hold +0.868 ns at
worst, pixel outputs +1.107 ns setup and +1.133 ns hold at worst (func
mode), ``pix_clk`` 7.909, 4.879 and 3.341 ns after the falling edge of
``rx_clk`` at slow, typical and fast. Power breakdown:
``runs/r34-breakdown.rst``.

Sign-off's extraction of the flow's database (``base``), read by the
routed repair stage, gave the own clock check 0.496 ns of skew and
2.962 ns of insertion there (run by hand on that extraction): the stage's
two passes changed the core clock's figures by 2 ps.

Open
----

- Setup +0.085 ns at slow against release 3.2's aim of +0.100 ns, on
  coefficient bank 3's read data into ``dout_word[82]``; the ``func``
  pass's view after repair read +0.152 ns and sign-off +0.085 ns after
  its routing. The gap was not traced.
- Hold +0.029 ns at fast (``shift`` mode) against the aim of +0.030 ns.
- Core power 35.104 mW, 0.10 mW under the goal (release 3.5:
  35.053 mW); combinational logic 6.10 against 6.06 mW, the clock
  network 9.75 against 9.74 mW.
- The payload FIFO's write pointer synchronizer registers are the latest
  core clock sinks (2.964 ns), 0.09 ns after the next latest and 0.30 ns
  after the registers' mean. Their clock comes from H-tree tap 1 through
  the tree builder's buffers to a ``buf_4`` leaf
  (``clkbuf_3_1__f_core_clk_tap_1_regs``), then a ``buf_2`` and an
  ``sg13g2_dlygate4sd2_1`` (``clock_delay22168``, ``clock_delay22167``)
  that the tree stage's balance put ahead of their ``buf_4`` head
  (``clock_balance22166``) to bring them to the registers' mean on
  placement estimates; on sign-off's extraction they overshoot it. Why
  this leaf net overshoots by more than the other balanced ones was not
  traced.
- One core clock gate, the transform's ``g_lane[1].u_high_gate`` copy 16,
  stands 161 um from the middle of its 32 registers, which lie in one
  cluster along a channel; its registers are not among the ten latest.
- Hold in ``shift`` mode: one of the ``shift`` pass's six hold cells was
  legalized 105.9 um from where repair put it; sign-off passes it.

Repeat
------

r34-repeat: ``make signoff SIGNOFF_ARGS="-j 12"`` as one command in
another clean clone, of b800a7d (7c99b38 with records and a comment
changed), with an empty build folder, 8 threads, from 19:23 to 21:37
(133 minutes), beside no other run but CI's flow through placement. The flow's
global route, routed and final databases and the routed repair stage's
final database equal r34-release's by sha1; the merged GDS differs by
sha1 only in its records' timestamps: KLayout's ``strmcmp`` finds no
object that differs (it reports the stage's changes between the flow's
GDS and the stage's, so it does see a difference where there is one). Sign-off: SIGNOFF OPEN, 29 checks passed, its record
check among them (25 of 25 figures equal to ``runs/signoff.csv`` as
r34-release wrote it); of the 119 figures of its report only the RTL
simulation's run time differs. Own checks 9 of 9 with the same
figures (skew 0.498 ns, insertion 2.964 ns, 0 antenna gates at or over
200, 0 TM2.bR markers), HANDOFF PASS, and the power breakdown equal line
for line.

Not run
-------

- ``make signoff-2.2``: release 2.2's layout keeps the ring's 3 um gap and
  has no SRAM input diodes.
