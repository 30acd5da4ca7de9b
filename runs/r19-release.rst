r19-release: release 2.1, a flow that repeats exactly
=====================================================

What ran
--------

- Flow: ``make finish NUM_CORES=5`` in a clean clone of commit 39b9694's
  files: the clone was made before that commit's message was reworded, so
  its commit has another hash but the same tree. Synthesis to GDS took
  112 minutes (13:19 to 15:11), with r19b and the tree-stage runs of
  ``runs/r18-repeat.rst`` sharing the machine's 15 cores.
- r19b: the same command in a second clean clone of the same commit, at
  the same time.
- Sign-off: ``signoff run signoff/sanetsch.toml --record -j 12`` in r19's
  clone on its results (54 minutes), then ``scripts/handoff.sh``. The own
  checks (``scripts/own_checks.sh``) ran twice: the first time the
  self-test simulation's progress report stopped the check 30 s into its
  runs (``MBIST SIM FAIL: stopped at line 218``: under ``pipefail`` an empty
  grep of a run that had not yet printed a cycle line ended the script,
  while the simulations went on), and the other six own checks passed.
  Commit 5a183d1 reads such a run as starting; the own checks then ran
  again on the same results from that commit, whose files differ from
  39b9694 only in ``scripts/mbist_sim``.
- The quick sign-off (``--only slack,electrical,clocks,antenna,parasitics
  -j 3``) on r19b's results.

Repeatability
-------------

Every stage's database of r19 and r19b is the same file:

.. list-table::
   :header-rows: 1

   * - Database
     - r19 (sha1, first 12)
     - r19b
   * - 1_synth.odb
     - 36f0ec1b80dc
     - 36f0ec1b80dc
   * - 2_floorplan.odb
     - 8af9b799fdd6
     - 8af9b799fdd6
   * - 3_place.odb
     - 56ed21591ee9
     - 56ed21591ee9
   * - 4_cts.odb
     - 8951b737d0bb
     - 8951b737d0bb
   * - 5_1_grt.odb
     - afb548b4a0b9
     - afb548b4a0b9
   * - 5_route.odb
     - 3ef4ec65e774
     - 3ef4ec65e774
   * - 6_final.odb
     - 0cf2eb0d3684
     - 0cf2eb0d3684

The placed database is also r18's, and the tree stage's is that of the
four single tree-stage runs in ``runs/r18-repeat.rst``. The quick sign-off
of r19b read the same figures as r19's full sign-off (setup +0.099887 ns,
hold +0.065439 ns, electrical 28 of 28). Only the 5-thread count was
repeated; another thread count need not give the same databases.

Verdict
-------

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 121 s
   PASS  slack        60 of 60 items passed, 125 s
   PASS  clocks       21 of 21 items passed, 185 s
   PASS  mutants      2 of 2 items passed, 478 s
   PASS  ir           2 of 2 items passed, 659 s
   OPEN  routing      5 of 6 items passed, 689 s
           fail top_layer: 67 nets above Metal5: core_clk on TopMetal2 at 366.000 105.000 um, ...
   PASS  lvs          23 of 23 items passed, 1272 s
   PASS  drc          3 of 3 items passed, 3202 s
           note: not counted: 1069 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN sanetsch (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

The one open item is again the routing check's top-layer item, the
``tool:`` row (the 67 signal bond-pad ports on TopMetal2). ``lock`` was not
applicable in the clone; from the project's own checkout ``signoff lock``
reads LOCK PASS. Own checks: 7 of 7 on the second run (above). Hand-off:
HANDOFF PASS.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r16-release (release 2.0)
     - r19-release
   * - Setup, core clock, slow, func and mbist
     - +0.169 ns
     - +0.208 ns
   * - Setup, worst over all modes and corners
     - +0.090 ns (shift, fast)
     - +0.100 ns (shift, fast: a pixel output against the forwarded clock)
   * - Hold, worst: fast / typical / slow
     - +0.064 / +0.121 / +0.207 ns
     - +0.065 / +0.117 / +0.193 ns
   * - TNS, every mode and corner, setup and hold
     - 0
     - 0
   * - Slew, capacitance, fanout pins over
     - 0, 0, 0
     - 0, 0, 0
   * - Register clock-pin slew at typical (limit 150 ps)
     - 78.8 ps
     - 96.8 ps (``u_core.u_refine_unit.sum_valid``)
   * - Core clock insertion from the pad (own check, sign-off's slow
       extraction)
     - 2.773 ns
     - 2.774 ns
   * - Core clock skew, registers / registers and SRAM clock pins
     - 0.410 / 0.564 ns
     - 0.417 / 0.567 ns
   * - Sign-off's clock_skew_ns (all sinks of both trees in shift mode)
     - 1.149 ns
     - 1.123 ns
   * - Power at the workload (typical)
     - 66.8 mW (clock 15.0 mW)
     - 66.8 mW (clock 14.9 mW)
   * - Static IR drop, VDD / VSS
     - 0.33% (3.96 mV) / 0.25% (3.02 mV)
     - 0.33% (3.95 mV) / 0.25% (2.99 mV)
   * - Scan netlist utilization (limit 54.0%)
     - 54.0%
     - 54.0%
   * - Final utilization
     - 60.3%
     - 60.3% (712,417 um2 of cells)
   * - Spare cells
     - 2.12%, farthest flop 123.8 um
     - 2.12%, farthest flop 124.1 um
   * - Decap cover
     - 70.0%
     - 70.0%
   * - Routed wire
     - 2.601 m
     - 2.601 m (Metal2 0.680 m, Metal3 0.966 m, Metal4 0.528 m, Metal5
       0.427 m), 282,185 vias
   * - DRC, LVS
     - clean, 23 of 23
     - clean (1,069 markers inside the kit's pad cells not counted, as
       before; the deck took 3,202 s), 23 of 23

Setup and hold by mode and corner (sign-off's items, ns):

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

The flow along the way: the tree stage found 28 setup and 598 hold
endpoints before its repair and inserted 794 hold buffers (r16-release's
tree stage had found 581); after global
routing the flow's own report read setup +0.12 ns and hold +0.10 ns, and
its repair after the last legalisation (``SANETSCH_GRT_REDESIGN``) found 10
slew and 7 capacitance violations on the global routes (with its 20%
margins), resized 5 cells and inserted 3 buffers on 13 nets. Detailed
routing ended with 0 violations.

What is still small
-------------------

The margins are those of r16-release: +0.100 ns of setup on the pixel
outputs in shift at the fast corner and +0.065 ns of hold. r18, the same
flow before the fix, failed the electrical check on two SRAM address pins
and one SRAM output by 1% to 7% of the limit; r19 passes it, but a change
to any input can move those pins again. The flow now repeats, so such a
change shows its own effect rather than a new draw.
