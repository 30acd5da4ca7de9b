r09-release: release 1.0
========================

``make signoff`` ran in a clean checkout of commit fa2be5f (8 threads, from
13:05), with the flow of r08-b: each clock gate's share of a tap region cut
at 32 registers and a hold margin of 0.1 ns. At that commit the target also
ran the routed repair stage (``make eco``) and signed off its output. The
checkout was brought to commits 59c279b, 201bf16 and 1655935 while the flow
ran and before the repair stage started; they change ``flow/eco.tcl`` only,
so every flow stage ran on the inputs of fa2be5f.

The repaired database failed sign-off's parasitics check: 15 clock trunk and
H-tree nets had partial parasitics, that is opens left by the repair
stage's detailed routing (see below), so that sign-off was stopped. The
flow's own database (variant base) is the release. It was signed off in a
second clean checkout, of commit 17a32b8, whose ``make signoff`` judges base
again and whose pending rows fit it; its build folder takes the flow results
of the first checkout. Commit 17a32b8 differs from fa2be5f in the Makefile,
``flow/eco.tcl`` and ``signoff/pending`` only.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - after the tree
     - 165 gate copies; 518 balance cells on 328 leaf nets; SRAM clock pins
       at 2.874 ns; setup -0.107 ns, hold +0.094 ns (placement estimates)
   * - global route
     - 0 overflow; stage report -0.34 ns (TNS -6.29 ns) on the decoder loop;
       0 antenna nets after the hook's repair
   * - detailed route
     - 0 markers, 0 antenna nets
   * - flow's final report (its own extraction)
     - setup +0.05 ns, TNS 0.00 ns

The flow's own extraction reads the decoder loop 0.25 ns better than
sign-off's.

Sign-off
--------

The sign-off of the flow's database, from the clean checkout of 17a32b8:

.. code-block:: text

   SIGNOFF OPEN sanetsch (not signed off): 25 passed; open: routing, slack, electrical, record; not applicable: lock, frozen, rebuilt, levels, faults
   fail setup/func/slow_1p08V_125C: -0.19789 ns (at least 0), u_core.u_lossless_builder.context_one[3]$_DFF_PN0_/Q to u_core.u_arith_decoder.current_row[8]$_DFF_PN0_/D; 18 of 11717 endpoints miss, by 1.046 ns in all
   fail slew/func/slow_1p08V_125C: 4 pins over; worst u_core.u_payload_fifo.u_ram.u_macro/B_ADDR[5] 1.057 ns (at most 0.5952), u_core.u_coef_bank[5].u_macro/A_DIN[1] 0.9853 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_core.u_commit_buffer[1].u_macro/B_DOUT[11] 75.62 fF (at most 64), u_core.u_commit_buffer[1].u_macro/B_DOUT[12] 65.66 fF (at most 64)
   fail top_layer: 67 nets above Metal5: core_clk on TopMetal2 at 366.000 105.000 um, ... and 62 more
   PASS  drc          3 of 3 items passed, 2154 s
   PASS  lvs          23 of 23 items passed, 1123 s

.. list-table::
   :header-rows: 1

   * - Class
     - r08-base
     - r09-release
   * - Setup, func and mbist, slow
     - -0.089 ns, 2 endpoints, TNS -0.097 ns
     - -0.198 ns, 18 endpoints, TNS -1.046 ns (the decoder loop)
   * - Setup, shift, slow
     - +0.827 ns
     - +0.819 ns
   * - Hold, every mode, fast
     - -0.002 ns on 1 endpoint
     - +0.048 ns
   * - Electrical, slow
     - 6 slew, 3 capacitance, 0 fanout pins
     - 4 slew, 2 capacitance, 0 fanout pins
   * - Clock-pin slew, typical (sign-off's clock_slew_ps)
     - 380 ps on 5 pins
     - 132 ps, met
   * - Core clock insertion and skew (own script, sign-off's slow extraction)
     - 3.120 ns, 0.644 ns; 0.775 ns with the SRAM clock pins
     - 2.774 ns, 0.304 ns; 0.449 ns with the SRAM clock pins
   * - clock_skew_ns (sign-off's figure)
     - 1.271 ns
     - 1.248 ns
   * - Antenna
     - 0 nets
     - 0 nets
   * - IR drop, VDD / VSS
     - 0.34% / 0.26%
     - 0.33% / 0.26%
   * - Power, workload
     - 68.1 mW
     - 68.2 mW
   * - DRC, LVS
     - clean, 23 of 23
     - clean, 23 of 23

Sign-off's clock_skew_ns is the spread of its sink arrivals over both clock
trees in shift mode, where the lockup latch takes the falling edge; the
specification's skew is the own script's figure over the core clock's
registers. The setup miss moved from two bank read paths to the decoder
loop, whose nets cross a bank row (runs/r08-closure.rst). The loop passed
in r08-base with the earlier tree; how the new tree moved the clock
arrivals of its launch and capture registers was not measured.

Own checks
----------

The own checks ran in the second checkout on the flow's database and
passed, 7 of 7: utilization 53.9% of the core for the scan netlist (60.9%
with tree, repair, antenna and spare cells), core clock insertion 2.774 ns
and skew 0.304 ns on sign-off's slow extraction, spares 2.04% of the cell
area with every flip-flop within 124.6 um of a group, decap over 70.0% of
the free row space, scan shift through both chains and the four-state reset
simulation. The self-test on the final netlist (zero-delay, the kit's SRAM
models):

.. code-block:: text

   mbist_sim: good                 passed, mbist_fail 0     none                                                       76341
   mbist_sim: u_coef_bank[4]       detected, mbist_fail 1   u_coef_bank[4] port A                                      76341
   mbist_sim: u_transpose[1]       detected, mbist_fail 1   u_transpose[1] port A                                      76341
   mbist_sim: u_commit_buffer[0]   detected, mbist_fail 1   u_commit_buffer[0] port A, u_commit_buffer[0] port B       76341

The hand-off views of the release database (``scripts/handoff.sh``, in the
second checkout) passed: merged GDS 154.6 MB, LEF 0.57 MB, netlists 5.7 MB
and 8.0 MB (with physical cells), a Liberty model of 48.8 kB and a SPEF of
43.1 MB for each corner, each written in a session of its own, and the
three modes' SDC of 20.8 to 25.0 kB.

What was not done
-----------------

The decoder loop's setup miss was not closed: a placement region that keeps
the loop in one channel is the next step and was not tried. The cause of
the repair stage's opens on the clock nets was not found. The figures of
the interface and integration documents that name r07-release were not
measured again. (The placement region and the cause of the opens were taken
up afterwards: runs/r10-fence.rst and runs/r12-release.rst.)

Routed repair on this database
------------------------------

The stage's estimates of its own result (sign-off's extraction for the
nets that it left, incremental global routes for the rest) and sign-off's
checks of its output, on the slow and fast corners:

.. list-table::
   :header-rows: 1

   * - Class
     - r09-release base
     - after the repair stage (eco)
   * - Stage's estimate
     - setup -0.198 ns, hold +0.048 ns
     - setup +0.031 ns, hold +0.048 ns
   * - Setup, slow
     - -0.198 ns on 18 endpoints
     - -0.211 ns on 25 endpoints
   * - Hold, fast
     - met in every mode
     - -0.010 ns (func), -0.129 ns (shift, payload FIFO read pointer
       into its link-side synchronizer)
   * - Electrical, slow
     - 4 slew, 2 capacitance pins
     - 2 slew, 2 capacitance pins
   * - Clocks, antenna
     - pass
     - pass
   * - Parasitics
     - pass
     - 15 nets with partial parasitics (clock trunk and H-tree)

The repair stage's own view missed the decoder loop by 0.24 ns: its new
buffers on the loop's long nets were timed on global routes, and the
detailed routes ran longer. It also broke scan capture hold on the core-to-link
crossing, which the functional view does not check, and its detailed
routing left opens on the clock nets with a non-default rule. The first
trial on r08-base (eco1) shows the same 11 opens.

Two changes were then tried on the same base database (eco8): a delay cell
before each of the 41 core-to-link crossing endpoints, and no buffer
removal in setup repair; and the old global routes of the 816 nets with a
non-default rule put back before detailed routing, in case the new global
routes of the whole chip had led the router off their wires. Sign-off of
eco8:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
         fail slow_1p08V_125C: 15 of 39058 loaded nets have no or partial parasitics (unrouted or open?): core_clk_htree_1_1_net, core_clk_htree_1_0_net, core_clk_htree_root_net, core_clk_trunk_3_net, core_clk_trunk_2_net
         fail setup/func/slow_1p08V_125C: -0.16542 ns (at least 0), u_core.u_refine_unit.work_shift[3]$_DFF_PN0_/Q to u_core.u_refine_unit.bank_din[15]$_DFF_PN0_/D; 9 of 11717 endpoints miss
         fail hold/shift/fast_1p32V_m40C: -0.009883 ns (at least 0), u_core.u_transform.g_lane[1].g_plane[0].even_current[3]$_DFF_PN0_/Q to u_core.u_transpose[1].u_macro/A_DIN[3]; 1 of 17174 endpoints miss

The crossing delays took the shift-mode hold miss from -0.129 to -0.010 ns
and are kept in ``flow/eco.tcl``. The old global routes did not stop the
opens, so they were taken out again, and the cause of the opens is not
found. In three trials (eco1, the release's repair stage, eco8) the stage
never gave a database that passes the parasitics check, so ``make signoff``
judges the flow's database.
