r06-route: correlated estimates and the port paths in the flow
==============================================================

The flow ran from the frozen netlist of r05-freeze (its synthesized netlist,
with the constraints of commit 30433fb) to the merged GDS with seal ring and
fill, variant ``r06``, 8 threads, on the same die. Sign-off judged its timing,
electrical and antenna classes (``signoff run --only
slack,electrical,clocks,antenna -D variant=r06``); its DRC and LVS were not
run, since the release run below covers the same layout flow.

Changes against r05-freeze
--------------------------

- Wire and via parasitics fitted to sign-off's extraction, per corner
  (``flow/layer_rc.tcl``, run record r06-correlate).
- The flow's constraints set the receive and scan_in input delays without
  ``-reference_pin``, so that the flow times them after its constraints are
  written out and read back (run record r06-correlate).
- In the flow only, every net is held to 1.0 ns of slew and a fanout of 8.
- No gate cloning after the tree (it had copied clock gates that then drove
  16 registers), and every clock net over eight loads is split.

Diagnosis of r05-freeze's misses
--------------------------------

- Setup: the estimates put Metal5 at half its extracted capacitance, so
  single small gates were left driving 250 to 300 fF; the flow's repair saw
  +0.170 ns where sign-off read -1.634 ns.
- Hold on scan_in and the receive port: the flow never timed those paths
  (read back, their input delays timed nothing), so hold repair never put a
  delay on them. With the paths visible, hold repair at global route found 35
  endpoints and inserted 70 hold buffers.
- pix_data[6] in shift: a scan flip-flop drove a 233 fF net to the pad's
  buffer with a 1.47 ns edge, which the 1.0 ns slew limit now breaks up.

Flow stages
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - placement
     - repair_design added 5,123 buffers in 799 nets (12.8% of cell area,
       the scan_en tree among them)
   * - after the tree
     - core_clk setup -0.145 ns, hold +0.046 ns; link_clk setup +2.094 ns
       (placement estimates, both corners)
   * - global route
     - 0 overflow; repair from -1.554 to +0.083 ns of setup and +0.050 ns of
       hold on the fitted estimates; 0 antenna nets after the hook's repair
   * - detailed route
     - 0 markers (35 minutes on 8 threads, beside other runs); 10 antenna
       nets after routing, 0 after one repair round (20 diodes)
   * - flow's final report (its own extraction)
     - setup WNS -0.29 ns, TNS -4.08 ns

Sign-off's figures
------------------

.. list-table::
   :header-rows: 1

   * - Class
     - r05-freeze (base)
     - r06
   * - Setup, func and mbist, slow
     - -1.634 ns, 124 endpoints, TNS -71.9 ns
     - -0.814 ns, 32 endpoints, TNS -20.0 ns
   * - Setup, typical and fast
     - +0.863 / +0.920 ns
     - +1.391 / +1.187 ns
   * - Hold, func and mbist (slow, typ, fast)
     - -1.747 / -0.872 / -0.372 ns
     - +0.108 / +0.066 / +0.023 ns
   * - Shift, output setup and hold
     - pix_data[6] -0.254 ns; hold -0.023 ns
     - setup +0.190 ns at fast (worst corner); hold +0.023 ns
   * - Electrical, slow
     - 59 slew, 34 capacitance, 2 fanout pins
     - 0 slew, 4 capacitance, 0 fanout pins
   * - Clock-pin slew, typical
     - 170 ps
     - 161 ps on 2 pins
   * - Antenna
     - 1 net
     - 0 nets
   * - clock_skew_ns
     - 1.346 ns
     - 1.259 ns

The worst setup path runs from the lossless builder's context register
``context_one[0]`` to the decoder's ``current_row[0]``. It holds two weak
placement buffers on nets that routed much longer than their global routes:
``place16168`` (buf_1) drives 309.6 fF with a 1.60 ns edge and costs 1.25 ns,
and ``place18151`` (buf_1) drives 99 fF for 0.89 ns. The first is also one of
the four capacitance pins; the others are the transpose buffer's
``A_DOUT[3]`` (88 fF against the macro view's 64 fF). The two slow clock pins
are self-test capture flip-flops (``captured_all_zero[8]``) at the far end of
a leaf net.

Held-out correlation
--------------------

``scripts/correlation.tcl`` on r06's own global-route database, with the
fitted values, against sign-off's extraction of r06's routed database: the
20 worst core endpoints differ by 0.101 ns on average (at most 0.227 ns),
the 20 largest nets by 6.6% in capacitance, and the estimate's worst slack
is -0.750 ns against sign-off's -0.814 ns. By size class the extraction is
within 4% of the estimate for nets of 60 fF and more, and 11 to 20% below it
for smaller nets.

The same figure shows what the run missed: the repair at global route
reported +0.083 ns when it ended, but the stage's own final report, after
the legalization of the repair cells, the incremental reroute and the
antenna repair, reads -0.67 ns on ``current_row[0]``, and detailed routing
was started on the repair's figure. Which of those steps costs the 0.75 ns
was not found.

What followed
-------------

These are nets whose detailed routes differ from their global routes, which
no estimate can foresee, so they are repaired on the routed database on
sign-off's extraction (the routed repair stage, run record r06-eco).
