r08: clock skew, the global-route loss and the routed repair stage
=================================================================

r08-base is ``make signoff`` from a clean checkout of commit 1fbb31d
(8 threads), whose flow and sign-off inputs are those of r07-release. It
rebuilt the same tree as r07-release (after the tree: setup -0.147 ns, hold
+0.045 ns, SRAM clock pins at 2.881 ns) and gave nearly the same sign-off.
The runs below start from its placement or its routed database, and each
was judged at the stage named in its row.

.. code-block:: text

   SIGNOFF FAIL sanetsch (not signed off): 23 passed; failed: antenna; open: routing, slack, clocks, electrical, record
   fail pending/nets: nothing fails under the pending row sanetsch:antenna:nets: remove the row
   fail setup/func/slow_1p08V_125C: -0.088842 ns (at least 0), u_core.u_coef_bank[4].u_macro/A_DOUT[15] to u_core.u_transform.row_word[47]$_DFF_PN0_/D; 2 of 11701 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.00219 ns (at least 0), u_core.u_rx_link.write_data[11]$_DFF_PN0_/Q to u_core.u_payload_fifo.u_ram.u_macro/A_DIN[11]; 1 of 11664 endpoints miss
   fail slew/func/typ_1p20V_25C: 380.2 ps (at most 150), u_core.u_refine_unit.dout_word[74]$_DFF_PN0_/CLK; 5 of 5149 pins over
   FAIL  skew       0.644 ns (limit 0.600 ns)

The antenna net of r07-release did not recur, so its pending row failed the
verdict. DRC (0 markers, 2,519 s) and LVS (23 of 23) pass.

Clock skew
----------

On sign-off's slow extraction the latest register clock pins of r08-base
are the refine unit's ``dout_word`` registers at 3.120 ns from the pad,
against a mean of 2.615 ns. They hang on the original copy of the refine
unit's output clock gate, which keeps 59 registers in one tap region. The
tree builder drove them through a four-level H-tree (59 sinks, clusters of
8 within 50 um), and on placement estimates they already arrived 0.35 ns
after the registers' mean (3.47 against 3.08 ns at the late corner).

Two fixes were tried at the tree stage, each on r08-base's placement:

.. list-table::
   :header-rows: 1

   * - Tree stage, placement estimates
     - r08-base
     - every leaf raised to the latest less 0.25 ns
     - gate shares cut at 32 registers
   * - balance cells
     - 568 on 369 leaf nets
     - 2,156 on 1,148 leaf nets
     - 518 on 328 leaf nets
   * - register arrivals (late)
     - 3.028 to 3.478 ns
     - not measured
     - 3.019 to 3.297 ns
   * - setup after the tree's repair
     - -0.147 ns
     - -0.499 ns (the decoder loop's ``current_row``)
     - -0.129 ns
   * - hold after the tree's repair
     - +0.045 ns
     - +0.012 ns
     - +0.046 ns

Raising every leaf took the useful skew from the decoder's one-cycle loop,
so it was dropped. Cutting each gate's share of a tap region at 32
registers (``flow/clock_trunk.tcl``) keeps every gated tree at three levels
or fewer, and was taken, with a hold margin of 0.1 ns in place of 0.05 ns.
That flow (commit f56514f, run in this checkout as r08-b) routed with
0 overflow and 0 markers. On sign-off's slow extraction its core clock
reads 2.748 ns of insertion and 0.279 ns of skew over the registers
(0.416 ns with the SRAM clock pins), against 3.120 and 0.644 ns in
r08-base, and sign-off's clock items all pass.

Global-route loss
-----------------

The global-route stage's repair of r08-b reached +0.021 ns on its own
estimates, and the stage's report then read -0.30 ns on
``u_arith_decoder.current_row``. The path runs from the lossless builder's
``context_one`` registers through ``place16168`` (a ``buf_1``), whose single
load lies 324 um away on the other side of a bank row. Its global route
runs 1.2 mm round the row, because the rows block Metal1 to Metal4, and the
net reads 240 fF and a 1.53 ns slew. Repair had timed the nets that it
changed on Steiner estimates, which go straight over the macros.

Two more rounds of repair on the global routes, each followed by the
incremental route of what it changed, were tried in the stage's hook:

.. code-block:: text

   Global route before round 1: setup -0.300 ns, hold 0.078 ns, 33 setup and 0 hold endpoints
   Global route before round 2: setup -0.294 ns, hold 0.096 ns, 24 setup and 0 hold endpoints
   Global route after repair: setup -1.256 ns, hold 0.100 ns, 19 setup and 0 hold endpoints

Each round's new buffers again met the same detours, so the hook was
dropped. On sign-off's extraction r08-b misses setup by 0.554 ns on 33
endpoints, all of them this loop (``context_one[1]`` to
``current_row[9]``, with ``place16168`` driving 305 fF against its 300 fF
limit); hold passes in every mode and corner. The loop's registers and
gates lie on both sides of a bank row, and keeping them in one channel is a
placement region for the lossless builder's context outputs and the
decoder, which no run here has tried yet.

Routed repair stage
-------------------

``flow/eco.tcl`` now times every net on sign-off's extraction and the nets
that it changes on their incremental global routes, repairs without slew
and capacitance margins, buffers slow clock pins and routes only the
changed nets. Its trials ran on r08-base's database with sign-off's slow
and fast extraction of it.

.. list-table::
   :header-rows: 1

   * - Trial
     - Database
     - Change
     - Cells changed
     - Stage's own estimate
     - Sign-off
   * - eco1
     - r08-base
     - flow's view (scan_en free, 1.0 ns transition, fanout 8)
     - 562
     - setup +0.030, hold +0.031 ns
     - setup -0.058 ns on 9 endpoints, hold -0.018 ns on 2, 8 capacitance
       and 1 slew pins; clocks and antenna pass; 11 clock trunk and H-tree
       nets with partial parasitics
   * - eco2, eco3
     - r08-base
     - sign-off's view; decap cleared beside resized cells; eco3 also
       undoes a resize that the legalizer moves over 30 um
     - 149, 152
     - setup +0.030, hold +0.032 ns
     - none: both stopped after detailed routing, because the script was
       edited while they ran, and wrote no database
   * - eco4 to eco6
     - r08-b
     - as eco3, with the clock-edge threshold at 180 ps on registers only
     - 72 to 144
     - setup -0.008 to +0.001 ns, hold +0.031 to +0.049 ns
     - not run (stopped once r09-release took the same script)
   * - r09-release eco
     - r09-release base
     - as eco6
     - 89
     - setup +0.031, hold +0.048 ns
     - see runs/r09-release.rst: setup -0.211 ns, hold -0.129 ns in shift,
       15 nets with partial parasitics

In eco1 the legalizer moved resized cells up to 270 um (``wire21253``, a
load of the payload FIFO's read data, from (671, 832) to (473, 907)), and
the nets on them missed at sign-off where the stage's estimates had them
met. Repair in sign-off's view changed a quarter as many cells. Clearing
the decap beside a resized cell did not stop the legalizer from moving the
long-wire buffers that repair had resized (up to 316 um), so such resizes
are undone.

Mutants
-------

Sign-off's mutant check passes (26 of 30 caught and 2 proved equivalent;
19 of 20 in control logic). Tests for the two survivors that only a faulty
memory or a raised clock-gate test pin shows were written in a scratch copy
of the bench: with a stuck-at-1 bit forced on coefficient bank 4's read
data, the self-test reports the fault on the good RTL and misses it on the
mutant (``port_all_zero[4]`` stuck at 1), and counting edges at the
transform's clock gates with scan_en high finds 19 of 20 on the good RTL
and 0 on the mutated gate. Both reach
inside the design, which the bench may not do, so neither was added; the
self-test on the final netlist with a faulty bank and the scan shift
simulation keep covering them. No input sequence was found that tells the
three mutants argued equivalent in r07-release from the design.
