r26-release: release 3.1, the clock margin
==========================================

r26-release is ``make signoff SIGNOFF_ARGS="--record -j 12"`` in a clean
clone of commit 9e66f82 with an empty build folder, an empty HOME and the
locked limits beside it, at eight threads. The flow ran from 01:01 to 01:56
(55 minutes, 35 of them in detailed routing; trial analyses shared the
machine), the merged GDS with seal ring and fill was done at 01:59,
sign-off ended at 02:36 (DRC 1,786 s), and the own checks, hand-off views
and power breakdown at 02:38: 97 minutes in all.

Against release 3.0 (r24-release, rebuilt to the bit as r25-repeat) it
changes one thing in the tree stage (``flow/post_cts.tcl``, "Drive far
clock pins from a buffer beside them"): on the core clock, the ``buf_8``
that a far clock pin group gets takes its input from the net ahead of the
leaf buffer, so that it stands in place of that buffer and not behind it.
Die, pad ring, pinout, floorplan, power grid, RTL, bench, constraints and
limits are release 3.0's; ``3_place.odb`` is release 3.0's to the bit
(sha1 669fef77...), and the tree stage's database equals trial t1's.

Cause
-----

Release 3.0's skew over the register and SRAM clock pins was 0.599 ns on
sign-off's slow extraction, 1 ps inside the specification's 0.6 ns. The
clock report of r25-repeat's final database (the same database as
r24-release's) shows where it came from:

- earliest: transpose buffer 1's ``A_CLK`` and ``A_BIST_CLK`` at 2.436 ns
  from the pad pin, 0.25 ns before the registers' mean of 2.688 ns, as the
  SRAM offset intends;
- latest: the refine unit's ``bank_din[92]`` at 3.035 ns, then
  ``dout_word[79]`` and ``dout_word[89]`` at 2.971 ns and ``bank_din[111]``
  at 2.968 ns. All four are far clock pins that the tree stage had given a
  ``buf_8`` behind their leaf buffer. The next registers were
  ``read_group[0]`` (2.929 ns, another far pin) and the gated tree of
  ``u_sum_gate.u_cell_copy48`` (``bank_din[128]`` to ``bank_din[176]``,
  2.905 to 2.928 ns).

Each far-pin group came one buffer stage late: ``bank_din[92]`` 0.107 ns
after the latest register that no far-pin buffer drives, the other three
groups 0.04 ns after it. The balance only delays early leaf nets to the
mean, so nothing took that delay back.

Fix
---

Three ways were weighed: driving a far-pin group from a point of the tree
that arrives earlier, placing the buffers before the tree so that the
builder balances them, or letting the balance pull late groups in. The
first is taken, since it removes the extra stage where it is added and
leaves the rest of the tree as it was. The group's ``buf_8`` is inserted as
before, among the far pins, and its input is then moved from the leaf net to
the net that drives the leaf buffer. A group keeps the old buffer where its
driver is a clock gate or mux (which it must not bypass), where the group
is all of the net's loads, and on the link clock's tree, whose cells are
kept as built. Seven of the eleven groups moved ahead: ``bank_din[111]``,
``bank_din[92]``, ``dout_word[79]`` with ``dout_word[89]``,
``read_group[0]``, ``sum_commit[0]``, ``spare_18_flop`` and the work
parameter gate's clock pin; the other four are on the link clock's tree.

Trial t1 (tree stage and global route on r24-release's placement, 8
threads, placement estimate for the clock report; ``make power-estimate``
from r25-repeat's activity):

.. list-table:: Trial t1 against release 3.0's flow at the same stages
   :header-rows: 1

   * - Figure
     - Release 3.0, tree stage
     - t1, tree stage
     - Release 3.0, global route
     - t1, global route
   * - skew, register and SRAM clock pins
     - 0.613 ns
     - 0.497 ns
     - 0.613 ns
     - 0.517 ns
   * - skew, register clock pins
     - 0.444 ns
     - 0.339 ns
     - 0.444 ns
     - 0.359 ns
   * - insertion, latest sink
     - 3.278 ns
     - 3.162 ns
     - 3.278 ns
     - 3.182 ns
   * - setup / hold (flow's view)
     - +0.206 / +0.099 ns
     - +0.229 / +0.100 ns
     - -0.11 / +0.09 ns
     - +0.04 / +0.10 ns
   * - clock network estimate
     - 9.950 mW
     - 9.977 mW
     - 10.540 mW
     - 10.521 mW
   * - core power estimate
     - 41.671 mW
     - 41.697 mW
     - 44.066 mW
     - 44.036 mW

Global routing had no overflow. The tree stage's worst clock pin slew
estimate stayed at 0.120 ns at slow. Detailed routing was started in the
release run only; its tree-stage database has t1's sha1 (240c33a8...).

Verdict
-------

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  slack        60 of 60 items passed
   PASS  electrical   28 of 28 items passed
   PASS  clocks       21 of 21 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   OPEN  routing      5 of 6 items passed, 403 s
           fail top_layer: 67 nets above Metal5: core_clk on TopMetal2 at 366.000 105.000 um, ... and 62 more
   PASS  lvs          23 of 23 items passed, 780 s
   PASS  drc          3 of 3 items passed, 1786 s
   PASS  goals        3 of 3 items passed
   figures: setup_slack_ns=0.026078 hold_slack_ns=0.044031 power_mw=61.549 core_power_mw=34.927
   SIGNOFF OPEN sanetsch (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The one open item is the routing check's ``top_layer``, the bond-pad
``tool:`` row in ``signoff/pending``, tried again here: the same 67 signal
bond-pad ports on TopMetal2, and no routed wire above Metal5. Own checks 7
of 7, HANDOFF PASS. ``runs/signoff.csv`` was written by ``--record``.

Release 3.0 against release 3.1
-------------------------------

Clock figures from ``scripts/clock_report.tcl`` (commit c307a98) on each
run's final database with sign-off's slow extraction; timing from
sign-off's ``sta.tsv`` at each mode and corner; power from sign-off and
``make power-breakdown`` (``runs/r26-breakdown.rst``,
``runs/r26-power-compare.rst``). Release 3.0's figures are r25-repeat's
database, which is r24-release's to the bit.

.. list-table:: Release 3.0 (r24-release) and release 3.1 (r26-release)
   :header-rows: 1

   * - Figure
     - Release 3.0
     - Release 3.1
   * - skew over the register and SRAM clock pins (target at most 0.55 ns,
       cap 0.6 ns)
     - 0.599 ns
     - **0.519 ns**
   * - skew over the 4,880 register clock pins (no worse than 0.457 ns)
     - 0.457 ns
     - 0.370 ns
   * - insertion from the pad pin, latest sink (no worse than 3.035 ns)
     - 3.035 ns
     - 2.921 ns
   * - earliest sink
     - transpose buffer 1 ``A_CLK``, 2.436 ns
     - transpose buffer 1 ``A_CLK``, 2.402 ns
   * - latest sink
     - ``u_refine_unit.bank_din[92]``, 3.035 ns (far-pin buffer)
     - ``u_refine_unit.sum_address[3]``, 2.921 ns (the gated tree of
       ``u_sum_gate.u_cell_copy44``)
   * - earliest register
     - ``u_lossless_builder.decoding``, 2.578 ns
     - ``u_arith_decoder.context_entry[262]``, 2.551 ns
   * - registers' mean
     - 2.688 ns
     - 2.658 ns
   * - SRAM clock pins before the registers' mean
     - 0.038 to 0.252 ns
     - -0.007 to 0.256 ns
   * - skew over register and clock gate clock pins (not judged)
     - 1.060 ns
     - 0.987 ns
   * - core clock tree: buffers and delay cells
     - 2,307 cells, 35,291.9 um2
     - 2,311 cells, 35,417.1 um2
   * - core clock tree: clock gates
     - 372, 11,474.3 um2
     - 372, 11,474.3 um2
   * - setup / hold, func and mbist, slow
     - +0.117 / +0.218 ns
     - **+0.026** / +0.175 ns
   * - setup / hold, func and mbist, typical
     - +1.325 / +0.129 ns
     - +1.284 / +0.093 ns
   * - setup / hold, func and mbist, fast
     - +1.160 / +0.058 ns
     - +1.141 / +0.044 ns
   * - setup / hold, shift, slow
     - +0.599 / +0.218 ns
     - +0.521 / +0.175 ns
   * - setup / hold, shift, typical
     - +0.330 / +0.109 ns
     - +0.290 / +0.093 ns
   * - setup / hold, shift, fast
     - +0.164 / +0.029 ns
     - +0.145 / +0.044 ns
   * - core power (goal at most 35.2 mW)
     - 34.975 mW
     - 34.927 mW
   * - clock network power
     - 9.602 mW
     - 9.562 mW
   * - power at the workload
     - 61.598 mW
     - 61.549 mW
   * - clock-pin slew, typical (at most 150 ps)
     - 94.2 ps
     - 79.8 ps
   * - sign-off's ``clock_skew_ns`` (both trees, shift mode)
     - 1.212 ns
     - 1.129 ns
   * - IR drop, VDD and VSS (at most 1.6%)
     - 0.29% (3.43 mV), 0.25% (2.95 mV)
     - 0.25% (3.05 mV), 0.22% (2.66 mV)
   * - cell area
     - 680,004 um2
     - 679,651 um2
   * - utilization, scan netlist and final (scan netlist at most 54.0%)
     - 54.0%, 59.2%
     - 54.0%, 59.2%
   * - spares, farthest flip-flop
     - 2.23%, 125.7 um
     - 2.24%, 125.7 um
   * - decap
     - 70.0%
     - 70.0%
   * - DRC, LVS, electrical
     - clean, 23 of 23, 0 pins over
     - clean, 23 of 23, 0 pins over

The skew target of 0.55 ns is met with 31 ps to spare. What now sets the
skew is the gated tree of ``u_sum_gate.u_cell_copy44`` (``sum_address``,
``bank_din[64]`` to ``bank_din[79]``, 2.920 ns) against transpose buffer
1's clock pins (2.402 ns, 0.256 ns before the registers' mean where 0.2 ns
is designed); none of the far pins is among the ten latest registers.
Pulling that gated tree in would take a tree level out below its gate,
which was not tried.

Setup and hold below release 3.0
--------------------------------

- Setup +0.026 ns (func and mbist, slow; 3.0: +0.117 ns): coefficient bank
  3's ``A_DOUT[29]`` to ``u_refine_unit.dout_word[93]``. The data net
  ``net19856``, driven by the placement stage's ``buf_4`` ``place19857``
  toward loads up to 700 um apart (``transform.row_word[93]`` and
  ``refine_unit.dout_word[93]``), was routed with 0.420 pF of wire against
  0.250 pF in r24-release, which carried an antenna diode on it; its slew
  at ``dout_word[93]`` rose from 0.448 to 0.886 ns and the flip-flop's
  setup time with it (0.458 to 0.542 ns). The clock helped on both sides
  (the SRAM clock pin 52 ps earlier, the capture flip-flop 41 ps earlier),
  so this is a routing outcome on a long data net, not a clock effect;
  r24-release had this path at +0.393 ns. The flow's worst setup at global
  route, after its repair, was +0.04 ns.
- Hold at every corner of func mode (+0.175, +0.093, +0.044 ns at slow,
  typical and fast; 3.0: +0.218, +0.129, +0.058 ns): commit unit's
  ``write_odd[6]`` to commit buffer 1's ``A_DIN[6]``. The flow's hold repair
  at global route left one ``dlygate4sd3_1`` on the path where r24-release
  had two (0.24 ns at fast); the clocks differ by under 40 ps. The worst
  hold of the release rises from +0.029 to +0.044 ns, since the self-test
  handshake into the core's synchronizer, release 3.0's worst, now reads
  +0.062 ns in shift at fast.
- The other setup figures below 3.0's are the pixel outputs against
  ``pix_clk`` (+0.145 ns at worst, shift, fast; 3.0: +0.164 ns), which the
  flow leaves to sign-off.

The own check fails on a tighter limit
--------------------------------------

``scripts/clock_report.tcl`` judges the skew over the register and SRAM
clock pins (the plan, section Clock tree). On r25-repeat's final database
(release 3.0) with sign-off's slow extraction it printed ``PASS skew 0.599
ns over 4902 register and SRAM clock pins (limit 0.600 ns)`` and ended with
status 0, and with ``MAX_SKEW_NS=0.59`` ``FAIL skew 0.599 ns ... (limit
0.590 ns)`` and status 1.

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - far clock pins, typical, sign-off's extraction (an OpenROAD session
       reading the final database and the typical SPEF)
     - 18.3 to 24.4 ps at the eleven groups' load pins; the moved buffers'
       inputs 48.1 to 113.5 ps; worst register clock pin 79.8 ps
       (``u_transform.g_lane[1].g_plane[1].odd_current[12]``), as sign-off's
       ``clock_slew_ps``
   * - port timing (``scripts/port_timing.tcl``, one thread, 86 of 86
       slack lines equal to sign-off's at each corner)
     - receive setup +2.784 ns and hold +1.037 ns at worst; pixel outputs
       setup +1.141 ns and hold +1.168 ns at worst (func); release 3.0:
       +2.693, +0.945, +1.160 and +1.235 ns
   * - function
     - bench 16 of 16, coverage, mutants, gate simulation 24 of 24,
       equivalence 6 of 6, crossings 14 of 14, picture tile 304.6 cycles
   * - own checks
     - 7 of 7: utilization; insertion and skew (the new judged figure);
       spares; decap; scan shift through both chains (2,548 and 2,547
       flip-flops, one lockup latch); four-state reset; self-test on the
       final netlist (76,341 core cycles, stuck bits in coefficient bank 4,
       transpose buffer 1 and commit buffer 0 detected)
   * - hand-off views
     - written (HANDOFF PASS)
   * - databases
     - ``4_cts.odb`` sha1 240c33a8c27764583ca963d0c88358dbb88ded74 (trial
       t1's), ``6_final.odb`` sha1 5184abc46b1ad2e19d01845371f2d50072b8cec5

Not run
-------

The flow was not repeated from a second clean checkout for release 3.1;
its tree stage equals trial t1's to the bit. The routed repair stage
(``make eco``) was not run.
Both were run later, on their own: r27-repeat rebuilt this release from a
second clean checkout with the same databases and figures, and r26-eco ran
the routed repair stage on this release's database, which lost setup
(``runs/r27-repeat.rst``).
