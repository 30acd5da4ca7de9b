r10: a placement fence for the decoder loop
==========================================

r09-release missed setup at the slow corner by 0.198 ns on 18 endpoints,
all of them the decoder's one-cycle loop from the lossless builder's
``context_zero`` and ``context_one`` registers to
``arith_decoder.current_row``. Its cells lay on both sides of the bank
rows: the decoder's 896 context registers had their tenth percentile at
y 714 um and their median at y 1,459 um, the coder registers sat at
(1,850, 500) um and the builder's context registers at (1,665, 752) um, and
nets of the loop ran up to 1.2 mm round a bank row (runs/r08-closure.rst).

Fix
---

``flow/fences.tcl`` (first written as ``flow/loop_region.tcl``) runs before
global placement. It puts in one group
the decoder's registers and clock gates (all but its input word buffer) and
the builder's syntax, context, pixel count, step and slot registers with
its syntax clock gate, 1,251 cells, and every combinational cell in the
fan-in cone of their data and enable pins back to the next register, macro
or port, 7,885 cells; together 143,430 um2. Global placement keeps the group
inside a fence (``SANETSCH_LOOP_REGION``) and the other cells out of it;
``flow/post_global_place.tcl`` removes the group and its region, so that
repair and detailed placement treat these cells like any other.

The fence is in the bottom band, right of the payload FIFO and below the
bank rows' halo, the one free area that holds the loop in one piece. Global
placement honours a group of the default type inside an odb region (the
log shows a region of its own); a plain region membership is not read.

Trials
------

Each trial started from r09-release's ``3_2_place_iop.odb`` (the same
netlist and floorplan) and ran global placement to global routing in a
build folder of its own at 7 threads. "After the tree" is sign-off's
functional view at the slow corner (scan_en held low, Liberty limits) on
placement estimates of the database after the tree and its repair; "global
route" is the last line of the flow's repair at that stage, in the flow's
view (scan_en free, 0.2 ns setup and 0.1 ns hold margins).

.. list-table::
   :header-rows: 1

   * - Trial
     - Fence (um), fill
     - Timing-driven placement
     - After the tree: worst setup / the loop
     - Global route: setup / hold
   * - r09-release
     - none
     - default points
     - -0.107 ns (the loop) / -0.11 ns
     - +0.075 / +0.100 ns
   * - f1
     - 1,350-2,047 x 400-844, 46%
     - off
     - -1.656 ns (``refine_unit.bank_din[47]``, bank 5 ``A_ADDR[7]``) / +0.19 ns
     - -0.388 ns (30 endpoints) / -0.123 ns (``rx_link.pad_data[3]``)
   * - f2
     - 1,131-1,900 x 400-844, 42%
     - off
     - -0.587 ns (``refine_unit.bank_din[50]``) / +0.14 ns
     - -0.216 ns (10 endpoints) / -0.225 ns (``rx_link.pad_data[4]``)
   * - f3
     - as f2
     - repair at 40% and 20% overflow
     - +0.198 ns / +0.54 ns
     - +0.177 ns (1 endpoint under the margin) / +0.100 ns; 0 overflow,
       3.78 m of wire (r09-release 4.01 m)

With timing-driven placement at its default points, f1 and f2 both stopped
in global placement; f1's log ends with ``[CRITICAL RSZ-2008] buffering pin
_42335_/Y: wire step options empty``, a decoder net of 94 loads inside the
fence, in the placer's repair at 63% overflow. f1 and f2 were therefore run
without timing-driven placement: the fence alone gave the loop 0.25 to
0.30 ns, but the refine unit, pushed out of the bottom band, missed by up to
1.66 ns on its bank write data, and placement's repair left chains of
single-drive buffers (the loop read -3.14 ns after detailed placement in f1
against -0.24 ns in r09-release). f3 repairs at 40% and 20% overflow instead
of the default points and ran through; the refine unit's paths closed with
it. The same settings at 8 threads also ran through global placement (f3b,
placement only).

In f3 timing-driven placement buffered a synchronizer's first-stage net
once, and the scan stitch stopped (FLW-0964, no second stage behind
``u_mbist_link.u_sync.stage[0]``). ``flow/fences.tcl`` now keeps the
synchronizer nets from that repair and ``flow/post_global_place.tcl``
releases them before the stitch.

f3 also carried the flow-only SRAM views: the flow's repair reads copies of
the SRAM Liberty views whose pin max_transition (below 1 ns) and
max_capacitance are scaled by 0.75 (``flow/sram_flow_view.py``, written by
``make views``), because in r09-release routes to SRAM pins came out of
detailed routing over the kit's limits (up to 1.057 ns against 0.595 ns and
75.6 fF against 64 fF). Sign-off and the hand-off views read the kit's
views.

f3 after routing
----------------

Commit dca9027 took f3's settings as the flow. f3 itself was routed on
(7 threads, 0 markers after two antenna rounds) and given sign-off's
timing, electrical, clock, antenna and parasitics checks:

.. code-block:: text

   OPEN  slack        58 of 60 items passed
         fail setup/func/slow_1p08V_125C: -1.0005 ns (at least 0), u_core.u_refine_unit.work_shift[1]$_DFF_PN0_/Q to u_core.u_refine_unit.bank_din[126]$_DFF_PN0_/D; 12 of 11745 endpoints miss, by 4.427 ns in all
   OPEN  electrical   19 of 28 items passed
         fail slew/func/slow_1p08V_125C: 3 pins over; worst u_core.u_payload_fifo.u_ram.u_macro/A_BIST_DIN[20] 0.9095 ns (at most 0.5952), u_core.u_payload_fifo.u_ram.u_macro/A_BIST_ADDR[2] 0.7117 ns (at most 0.5952)
         fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_core.u_payload_fifo.u_ram.u_macro/A_DOUT[27] 70.6 fF (at most 64), u_core.u_payload_fifo.u_ram.u_macro/A_DOUT[25] 68.09 fF (at most 64)
   PASS  clocks       21 of 21 items passed
   PASS  antenna      1 of 1 items passed
   PASS  parasitics   3 of 3 items passed
   figures: period_ns=8.47 setup_slack_ns=-1.0005 hold_slack_ns=0.044646

The decoder loop is off the list; the misses are the refinement unit's
bank write data. Its sequencing registers (``work_*``, ``packet_*``,
``sum_*``), which r09-release had in the bottom band at x 1,000 to 1,250 um,
went to the west end of the bank channel (x 400 to 650 um, y 830 to
1,050 um), and their fanout trees ran the channel's length: ``place12713``,
a ``buf_4`` at (672, 832) um, drives 378 fF to loads at x 661 and 1,603 um,
followed by five single-drive buffers of 0.37 to 0.60 ns each. The flow's
estimate at global route had read +0.177 ns. The release run begun on
dca9027 (r10-release, 8 threads) placed all 37,976 instances exactly as f3
did (same master and place in ``3_place.odb``) and was stopped in detailed
routing.

A fence for the refine control
------------------------------

``flow/fences.tcl`` took a second group: the refinement unit's sequencing
registers (``work_*``, ``packet_*``, ``sum_*``, ``read_*``, the fill state,
``add_group``, ``receiving`` and their clock gates), with their fan-in
cones, and from f6 on its job queue (``job_*``): 107 registers and gates and
266 combinational cells, 8,949 um2. The trials below ran from the same
placement input as f1 to f3, with timing-driven placement at 40% and 20%
overflow; "after the tree" is as above.

.. list-table::
   :header-rows: 1

   * - Trial
     - Loop fence (um)
     - Refine fence (um)
     - After the tree: worst setup / the loop
     - Outcome
   * - f4 (release run r11, commit bdbfbfe)
     - 1,380-2,047 x 400-844, 48%
     - 1,080-1,340 x 400-500 (no job queue)
     - none
     - stopped in global placement: ``[CRITICAL RSZ-2008] buffering pin
       u_core.u_arith_decoder.read_pointer\[0\]$_DFFE_PN0P_/Q: wire step
       options empty``
   * - f5
     - as f4
     - 1,100-1,350 x 1,090-1,210, in the bank channel (no job queue)
     - -0.532 ns (``refine_unit.work_unread[3]``) / +0.01 ns
     - stopped in global routing; the job queue went to the north band
       (y 1,470 to 1,515 um) and the lanes to the south band
   * - f6
     - as f3
     - as f5, with the job queue
     - -1.099 ns (``refine_unit.work_unread[1]``, the work clock gates'
       enables) / +0.52 ns
     - stopped in global routing
   * - f7 (release run r12, commit af813d7)
     - as f3
     - 940-1,131 x 400-520, below the payload FIFO's halo, with the job
       queue
     - +0.143 ns / +0.31 ns, TNS 0
     - routed: setup -1.669 ns on the refinement unit after routing, see
       runs/r12-release.rst

The loop's fence further east cost the loop 0.5 ns (f5 against f3). The
refine control in the bank channel was worse than at its west end: its
work-enable paths come from the job queue and the packet parser in the
south band. In f7 the control and the job queue sit at x 936 to 1,024 um,
y 400 to 514 um, where r09-release had them, and the lanes, sums and bank
words spread along the channel (``bank_din`` median at x 1,170 um).

Why the routed repair stage left clock nets open
-------------------------------------------------

Sign-off's parasitics check found 11 to 15 clock trunk and H-tree nets open
after every routed repair trial up to eco8 (runs/r08-closure.rst,
runs/r09-release.rst). Comparing eco8's database with r09-release's, net
by net in DEF:

- ``core_clk_trunk_3_net`` (``core_clk_trunk_3/X`` to
  ``core_clk_htree_root/A``): r09-release runs Metal5 from x 1,324.04 to
  1,439.52 um at y 1,150.38 um into the via stack at the root buffer's pin.
  In eco8 the router rerouted the stretch near x 1,313 to 1,326 um as a
  Metal4 jog and wrote the net back with a bare Metal5 point at
  (1,326.24, 1,150.38) um and without the rest of the run, so the via stack
  at x 1,439.52 um hangs unconnected.
- ``core_clk_trunk_2_net``: the Metal4 run at x 1,461.6 um from y 842.4 to
  1,086.96 um is gone; the rerouted stretch (y 733 to 857 um) ends in a bare
  point at y 856.8 um.

Both nets carry the ``clock_trunk`` non-default rule and their cells did not
move. The router changed a stretch of each beside the repair's changes and
dropped the untouched part of a long segment that crossed the stretch's
edge. ``flow/eco.tcl`` now reroutes such nets in full (runs/r12-release.rst,
eco9).
