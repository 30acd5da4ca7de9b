r25-repeat: release 3.0 rebuilt from a clean checkout
=====================================================

What ran
--------

``make signoff SIGNOFF_ARGS="--record -j 12"`` in a clean clone of commit
0bb6eef (release 3.0's flow and sign-off files, unchanged since
r24-release), with an empty build folder and an empty HOME, in a checkout
where ``signoff lock`` can compare the locked limits. The machine (15
cores) ran nothing else. The flow ran at 8 threads from 22:44 to 23:26
(42 minutes, 23 of them in detailed routing), the merged GDS with seal ring
and fill was done at 23:30, sign-off ended at 00:02 (DRC 1,914 s, the
longest check), and the own checks, hand-off views and power breakdown at
00:11: 87 minutes in all. r24-release's flow took 1 h 40 min on the same
inputs.

Repeatability
-------------

The databases are r24-release's to the bit: the tree stage's
``4_cts.odb`` has sha1 d69e67ff58260d2db5119cdc78db6dde3d7675b1 (r24-release
and trial t6), and ``6_final.odb`` has sha1
09434b1ad7e217bd363f33666bca30b54e4b0d39 (r24-release). ``--record`` wrote
``runs/signoff.csv`` with no change, so every recorded figure equals
r24-release's. The power breakdown (``make power-breakdown``) equals
``runs/r24-breakdown.rst`` in every table. The own checks gave the same
figures: utilization 54.0% (526,056 um2 of cells in the scan netlist) and
59.2%, insertion 3.035 ns, skew 0.457 ns (0.599 ns with the SRAM clock
pins), spares 2.23% and 125.7 um, decap 70.0%, self-test 76,341 core cycles
with the three faulty memories detected.

The flow has repeated at 5 threads since commit 39b9694
(``runs/r18-repeat.rst``; r19-release and r19b) and at 8 threads since
release 3.0's first runs (r22-first and trial t5; r23-base's and
r24-release's placement; trial t6, r24-release and this run). The ECO stage
of release 2.2 repeated at 4 and 5 threads (``runs/r20-release.rst``).
Other thread counts were not tried for the flow.

Verdict
-------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  slack        60 of 60 items passed, 89 s
   PASS  electrical   28 of 28 items passed, 88 s
   PASS  clocks       21 of 21 items passed, 130 s
   PASS  goals        3 of 3 items passed, 0 s
   OPEN  routing      5 of 6 items passed, 496 s
           fail top_layer: 67 nets above Metal5: core_clk on TopMetal2 at 366.000 105.000 um, core_rst_n on TopMetal2 at 538.000 105.000 um, ... and 62 more
   PASS  lvs          23 of 23 items passed, 1000 s
   PASS  drc          3 of 3 items passed, 1914 s
   figures: setup_slack_ns=0.11683 hold_slack_ns=0.028591 power_mw=61.598 core_power_mw=34.975
   SIGNOFF OPEN sanetsch (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The 28 passing checks are r24-release's 27 and the lock check, which is
not applicable in a checkout that has no locked limits to compare and
passes here. The routing check's top-layer item, the ``tool:`` row in
``signoff/pending``, was tried again with signoff 1.6d: the same 67 signal
bond-pad ports on TopMetal2, and no routed wire above Metal5. Sign-off's
``clock_skew_ns`` figure reads 1.212 ns and ``clock_slew_ps`` 94.2 ps, as
in r24-release. Own checks 7 of 7, HANDOFF PASS.

Not run
-------

The port timing script (``scripts/port_timing.tcl``), which
``make signoff`` does not run, was not run again; its figures in the
integration notes are r24-release's, on the same database.
