r16-release: release 2.0
========================

What ran
--------

- Flow: ``make finish NUM_CORES=5`` (5 is the flow's default from commit
  3727830 on) in a clean clone of commit bb36bb4 with the three flow files
  that commit 9086f7a then committed unchanged (``flow/pre_global_place.tcl``,
  ``flow/fences.tcl``, ``flow/config.mk``), so its inputs are 9086f7a's.
  Synthesis to GDS took 47 minutes (23:49 to 00:36).
- Sign-off: ``signoff run signoff/sanetsch.toml --record -j 12`` from a clean
  clone of commit 805acd8, whose flow inputs are 9086f7a's, on the flow's
  results above; then ``scripts/own_checks.sh`` and ``scripts/handoff.sh``,
  as ``make signoff`` runs them (35 minutes for sign-off).
- A first attempt at this run on commit e7111fe's content stopped in global
  placement: ``[ERROR FLW-0964] No second stage behind
  u_core.u_payload_fifo.u_write_pointer_sync.stage\[2\]$_DFF_PN0_.``
  Timing-driven placement had buffered a synchronizer net, which until then
  was kept from its repair only with the fences on. Commit 9086f7a keeps the
  synchronizer nets from that repair in every run.

Verdict
-------

.. code-block:: text

   OPEN  routing      5 of 6 items passed, 441 s
           fail top_layer: 67 nets above Metal5: core_clk on TopMetal2 at 366.000 105.000 um, ...
   PASS  slack        60 of 60 items passed, 87 s
   PASS  electrical   28 of 28 items passed, 86 s
   PASS  clocks       21 of 21 items passed, 118 s
   PASS  lvs          23 of 23 items passed, 912 s
   PASS  drc          3 of 3 items passed, 1664 s
           note: not counted: 1069 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN sanetsch (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

The one open item is the routing check's top-layer item, a pending row whose
reason starts with ``tool:`` (the 67 signal bond-pad ports on TopMetal2).
``lock`` was not applicable because the clone had no lock beside it; the
lock compares clean from the project's own checkout (``signoff lock``: LOCK
PASS). Own checks: 7 of 7 pass. Hand-off: HANDOFF PASS.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r09-release (release 1.0)
     - r16-release
   * - Setup, core clock, slow, func and mbist
     - -0.198 ns (18 endpoints, TNS -1.046 ns)
     - +0.169 ns
   * - Setup, worst over all modes and corners
     - -0.198 ns
     - +0.090 ns (shift, fast)
   * - Hold, worst over all modes and corners
     - +0.048 ns (fast)
     - +0.064 ns (fast); +0.207 ns at slow, +0.121 ns at typical
   * - Slew, capacitance, fanout pins over
     - 4, 2, 0
     - 0, 0, 0
   * - Register clock-pin slew at typical (limit 150 ps)
     - met
     - 78.8 ps worst
   * - Core clock insertion from the pad (own check, sign-off's slow
       extraction)
     - 2.774 ns
     - 2.773 ns
   * - Core clock skew, registers / registers and SRAM clock pins
     - 0.304 / 0.449 ns
     - 0.410 / 0.564 ns
   * - Sign-off's clock_skew_ns (all sinks of both trees in shift mode)
     - 1.248 ns
     - 1.149 ns
   * - Power at the workload (typical)
     - 68.2 mW
     - 66.8 mW (clock 15.0 mW)
   * - Static IR drop, VDD / VSS
     - 0.33% / 0.26%
     - 0.33% (3.96 mV) / 0.25% (3.02 mV)
   * - Scan netlist utilization (limit 54.0%)
     - 53.9%
     - 54.0% (527,119 um2 of cells)
   * - Final utilization with tree, repair, antenna and spare cells
     - 60.9%
     - 60.3%
   * - Spare cells
     - 2.04%, farthest flop 124.6 um
     - 2.12%, farthest flop 123.8 um
   * - Decap cover
     - 70.0%
     - 70.0%
   * - Routed wire
     - -
     - 2.601 m (Metal2 0.681 m, Metal3 0.970 m, Metal4 0.527 m, Metal5
       0.423 m)
   * - DRC, LVS
     - clean, 23 of 23
     - clean (1,069 markers inside the kit's pad cells not counted, as
       before), 23 of 23

What closed it
--------------

- Setup: the per-column copies of the refinement unit's lane controls
  (commit e7111fe; runs/r14-lanes.rst) and a placement without fences. The
  decoder loop, which failed r09-release, met timing in r14, g2 and r16
  without a fence.
- Slew and capacitance at the SRAM pins: one more slew and capacitance
  repair on the global routes after the flow's last legalisation
  (``SANETSCH_GRT_REDESIGN``): here it found 10 slew and 5 capacitance
  violations (with the flow's 20% margins), resized 5 cells and inserted 4
  buffers on 11 nets; setup +0.15 ns and hold +0.07 ns after it.
- The flow's report after global route read +0.15 ns setup and TNS 0; the
  largest legalisation moves at global route were 136, 178 and 163 um.

Repeatability
-------------

The flow does not repeat exactly. r15-release (commit 3727830's content,
per-lane copies, 5 threads) had the same synthesis, floorplan and placement
databases as r14 (same checksums) and the same tree, but its hold repair
after the tree found 548 endpoints where r14's had found 541, and from there
on the databases differ. r15-release then missed hold by 0.013 ns at fast
(``rx_link.write_data[30]`` into the payload FIFO's ``A_DIN[30]``), one
capacitance pin (coefficient bank 1 ``A_DOUT[20]``, 65.6 fF) and three
register clock pins at typical (up to 184 ps at ``spare_14_flop``), where g2,
on r14's own tree, passed. Its own checks would also have failed the
utilization limit (per-lane copies, 54.1%). A rebuild of r16-release from a
clean checkout therefore need not give the same database or the same
verdict; its sign-off margins (setup +0.090 ns, hold +0.064 ns) are small.

A rebuild did give another verdict: r18 rebuilt these inputs from a clean
checkout and failed the electrical check on two SRAM address pins and one
SRAM output (``runs/r18-repeat.rst``). That record traces the cause, the
timer keeping or dropping the scan_in and scan_en paths from run to run in
the tree stage, and the fix in commit 39b9694, after which the flow repeats
exactly (r19-release and r19b, ``runs/r19-release.rst``).
