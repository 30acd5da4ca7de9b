r12: the fenced flow from a clean checkout, and the routed repair stage
======================================================================

r12-release
-----------

``make finish`` ran in a clean checkout of commit af813d7 (8 threads, from
18:26), the flow of trial f7 in runs/r10-fence.rst: the decoder loop fenced
at 1,131 to 1,900 um by 400 to 844 um, the refinement unit's job queue and
sequencing registers fenced at 940 to 1,131 um by 400 to 520 um,
timing-driven placement at 40% and 20% overflow, and repair against the
flow-only SRAM views. Sign-off's timing, electrical, clock, antenna and
parasitics checks ran on the filled database (``--only``, not the full
sign-off).

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - after the tree
     - setup +0.143 ns, TNS 0, decoder loop +0.31 ns (sign-off's functional
       view at slow, placement estimates); the flow's repair ended at
       +0.218 ns setup and +0.100 ns hold in its own view
   * - global route
     - 0 overflow; repair ended at +0.175 ns setup (one endpoint under the
       0.2 ns margin) and +0.100 ns hold; 0 antenna nets after the hook
   * - detailed route
     - 0 markers, 0 antenna nets

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 37 s
   PASS  parasitics   3 of 3 items passed, 91 s
   OPEN  slack        58 of 60 items passed, 91 s
         fail setup/func/slow_1p08V_125C: -1.6689 ns (at least 0), u_core.u_refine_unit.work_width[1]$_DFF_PN0_/Q to u_core.u_refine_unit.bank_din[126]$_DFF_PN0_/D; 15 of 11755 endpoints miss, by 15.34 ns in all
         fail setup/mbist/slow_1p08V_125C: -1.6689 ns (at least 0), the same paths
   OPEN  electrical   19 of 28 items passed, 91 s
         fail slew/func/slow_1p08V_125C: 3 pins over; worst u_core.u_payload_fifo.u_ram.u_macro/A_ADDR[6] 1.955 ns (at most 0.5952), u_core.u_payload_fifo.u_ram.u_macro/A_ADDR[2] 1.601 ns (at most 0.5952)
   PASS  clocks       21 of 21 items passed, 166 s
   figures: period_ns=8.47 setup_slack_ns=-1.6689 hold_slack_ns=0.063756

The report's ten worst core-clock paths all end in the refinement unit
(``bank_din`` and ``g_lane[2].word``); none ends in the decoder. Hold
passes in every mode and corner (+0.064 ns at fast), and no capacitance
pin is over, where r09-release had two. The worst path leaves
``work_width[1]`` in the bottom band and reaches ``bank_din[126]`` in the
bank channel through ``place12940`` (a ``buf_4`` driving 207 fF),
``place10957`` (``buf_8``, 368 fF) and ``place10441`` (``buf_16``,
368 fF), 9.3 ns of data path against a flow estimate that had it met at
global route. In r09-release the same endpoints had +0.13 ns (``bank_din[15]``) and the
lane words +1.22 ns, timed with sign-off's slow extraction of that run by a
project script (sign-off's functional constraints, OpenSTA in OpenROAD),
so these paths were near-critical before. The sequencing registers sat
where r09-release had them, so their place alone does not explain the miss; what else the fences, the
placement settings and the SRAM views changed on these nets was not
separated.

Against r09-release (setup -0.198 ns on 18 endpoints, 4 slew and 2
capacitance pins up to 1.057 ns and 75.6 fF) this is worse, so the flow's
default went back to r09-release's (commit 60c2b1d: fences and flow-only
SRAM views off unless ``SANETSCH_FENCES=1`` and
``SANETSCH_FLOW_SRAM_VIEWS=1``). The full sign-off, own checks and
hand-off views were not run on r12-release.

Routed repair stage, eco9
-------------------------

``flow/eco.tcl`` now notes the wire of each net with a non-default rule
(the clock trunk, H-tree and tree nets) before each detailed route, and
routes in full each such net whose wire the router changed in part (see
runs/r10-fence.rst for the eco8 finding). eco9 ran it on r09-release's
database with r09-release's sign-off extraction (6 threads):

.. code-block:: text

   ECO: 182 new, resized or moved cells
   ECO: 134 changed nets to route
   ECO: routing pass 1 changed 327 nets with a non-default rule in part
   ECO: routing pass 2 changed 0 nets with a non-default rule in part
   ECO: routing pass 1 changed 0 nets with a non-default rule in part
   ECO after: worst setup slack 0.031 ns, worst hold slack 0.031 ns, 0 setup and 0 hold endpoints

Sign-off's checks on its output (``--only``):

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 38 s
   PASS  parasitics   3 of 3 items passed, 93 s
   OPEN  electrical   13 of 28 items passed, 94 s
         fail slew/func/slow_1p08V_125C: 4 pins over; worst u_core.u_payload_fifo.u_ram.u_macro/B_ADDR[5] 1.057 ns (at most 0.5952), u_core.u_coef_bank[5].u_macro/A_DIN[1] 0.9877 ns (at most 0.5952)
         fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_core.u_commit_buffer[1].u_macro/B_DOUT[11] 75.62 fF (at most 64), u_core.u_commit_buffer[1].u_macro/B_DOUT[12] 65.66 fF (at most 64)
   OPEN  slack        58 of 60 items passed, 94 s
         fail setup/func/slow_1p08V_125C: -0.19564 ns (at least 0), u_core.u_lossless_builder.context_one[3]$_DFF_PN0_/Q to u_core.u_arith_decoder.current_row[8]$_DFF_PN0_/D; 20 of 11717 endpoints miss, by 1.232 ns in all
   PASS  clocks       21 of 21 items passed, 189 s
   figures: period_ns=8.47 setup_slack_ns=-0.19564 hold_slack_ns=0.041288

The clock nets are whole now: the parasitics check passes, where every
trial up to eco8 left 11 to 15 trunk and H-tree nets open. But the stage
does not improve the design: setup is -0.196 ns against -0.198 ns, on 20
endpoints against 18, and the same six SRAM pins miss by the same amounts,
so its estimates (+0.031 ns) again missed sign-off by about 0.23 ns. The
stage stays outside ``make signoff``.

r13: the fences without the flow-only SRAM views
-------------------------------------------------

To tell the fences' effect from the SRAM views', ``make finish
SANETSCH_FENCES=1`` ran in a clean checkout of commit 60c2b1d (8 threads,
from 19:40): r12-release's fences and placement settings, with repair
against the kit's SRAM views. The tree's repair ended at +0.208 ns and the
global route's at +0.201 ns setup and +0.100 ns hold, with 0 overflow and 0
antenna nets; detailed routing ended with 0 markers after two antenna
rounds. Sign-off's checks on the filled database (``--only``):

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 23 s
   PASS  parasitics   3 of 3 items passed, 57 s
   OPEN  slack        58 of 60 items passed, 58 s
         fail setup/func/slow_1p08V_125C: -2.0009 ns (at least 0), u_core.u_refine_unit.work_width[2]$_DFF_PN0_/Q to u_core.u_refine_unit.bank_din[125]$_DFF_PN0_/D; 15 of 11754 endpoints miss, by 19.4 ns in all
   OPEN  electrical   22 of 28 items passed, 58 s
         fail slew/func/slow_1p08V_125C: 2 pins over; worst u_core.u_transpose[1].u_macro/A_DIN[2] 0.6533 ns (at most 0.5952), u_core.u_commit_buffer[1].u_macro/A_DIN[23] 0.5995 ns (at most 0.5952)
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core.u_commit_buffer[0].u_macro/B_DOUT[0] 65.87 fF (at most 64)
   PASS  clocks       21 of 21 items passed, 86 s
   figures: period_ns=8.47 setup_slack_ns=-2.0009 hold_slack_ns=0.04877

The refinement unit's miss does not come from the SRAM views: without them
the same paths miss by 2.0 ns. ``work_width[2]`` sits at (1,016, 514) um
in the refine fence and ``bank_din[125]`` in the bank channel; the path
runs through ``place10669`` (``buf_8``, 224 fF) and ``place10155``
(``buf_16``, 255 fF) and takes 9.6 ns. With the fences, the flow's
estimates at the tree and at global route had these paths met (+0.2 ns in
its own view) and the routed database missed them by 1.0 to 2.0 ns in
three runs (r10-f3, r12-release, r13); in r09-release, placed freely, they
had +0.13 ns. The SRAM pin misses were smaller here than in r09-release
(0.653 ns and 65.9 fF against 1.057 ns and 75.6 fF), so the views may have
made r12-release's pins worse, but one run each does not settle it.

The fences stay off, and release 1.0 (r09-release) stands. What is left
for the decoder loop and the refinement unit together is an RTL change
with these reports as its reason: a copy of ``work_width`` and
``work_shift`` per lane (or per bank row), so that the refinement unit's
fanout no longer spans the channel, before the loop is fenced again. It was
not made here.
