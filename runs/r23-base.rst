r23-base and r23-eco: release 3.0's second run
==============================================

r23-base is ``make signoff SIGNOFF_ARGS="--record -j 12"`` from a clean
checkout of commit 3afc518 at eight threads. Against r22-first it changes
one thing: the flow's repair reads the flow-only SRAM views, whose pin
limits are a quarter inside the kit's (``SANETSCH_FLOW_SRAM_VIEWS``, now
on), for r22-first's two SRAM pin misses. The detailed router may take
four antenna rounds (from r6). The flow took 1 h 43 min, sign-off 55 min.
r23-link ran beside it from a clean checkout of 23cfc45 (r23-base with
``SANETSCH_LINK_SIZING=1``). r23-eco is the routed repair stage
(``make eco``) on r23-base's database, then the full sign-off of its
database and the own checks, from commit acba681 in r23-base's checkout.

None of the three is a release. Release 2.2 stays the released design.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Misses
   * - r23-base
     - ``SIGNOFF FAIL``: 24 passed; failed antenna, clocks, electrical;
       open routing
     - clocks: ``u_core.u_refine_unit.read_group[0]`` clock pin at
       215.33 ps against 150 ps at typical, 1 of 5,163 pins (func, shift,
       mbist). Antenna and electrical failed only because three pending
       rows from r22-first had nothing left under them (0 antenna nets,
       0 SRAM pins over their limits); the rows are removed
   * - r23-link
     - sign-off stopped in DRC once r23-base was chosen
     - hold -0.045 ns in shift at fast (``u_core.u_mbist_link.acknowledge``
       into ``u_core.u_mbist_core.u_sync.stage[1]``, 10 endpoints); the
       same clock pin at 248.72 ps and one more
   * - r23-eco
     - ``SIGNOFF FAIL``: 26 passed; failed slack; open routing
     - setup -0.032 ns at slow in func and mbist,
       ``u_core.u_lossless_builder.context_one[1]`` to
       ``u_core.u_arith_decoder.current_row[0]``, 2 endpoints, 0.044 ns
       in all. Clocks, antenna, electrical and goals pass

The open routing item in each is the bond-pad ``tool:`` row, tried again:
the same 67 ports.

The slow clock pin
------------------

The tree builder put ``read_group[0]`` (at 1041, 837 um) on a leaf net
with three registers near (890, 1130 um), and the balancing head sat among
those three. A macro lies between, and the router took the net west,
south and east round it: 1.2 mm of Metal3 to Metal5 and 0.215 pF. The
tree stage judges clock pins on a straight Steiner estimate, which read
the pin under 120 ps at slow. The routed repair stage gives such a pin a
``buf_8`` of its own; in r23-eco that passed the clocks check, but the
stage lost 0.142 ns of setup on the decoder loop (its own report read
+0.110 before and +0.034 ns after, sign-off -0.032 ns). The cause of the
loss was not traced. The tree stage needs a fix that keeps a leaf net's
registers on one side of a macro; none is in the flow yet.

Figures
-------

.. list-table:: Release 2.2 against release 3.0's runs (mW at the workload)
   :header-rows: 1

   * - Part
     - Release 2.2 (r20-release)
     - r22-first
     - r23-base
     - r23-link
     - r23-eco
   * - core (``core_power_mw``, goal at most 35.2)
     - 39.163
     - 35.057
     - 34.860
     - 34.523
     - 34.914
   * - clock network
     - 14.948
     - 9.842
     - 9.489
     - -
     - 9.489
   * - flip-flops
     - 7.499
     - 7.478
     - 7.495
     - -
     - 7.495
   * - logic
     - 4.961
     - 5.985
     - 6.134
     - -
     - 6.187
   * - SRAMs
     - 11.755
     - 11.753
     - 11.742
     - -
     - 11.742
   * - pad cells
     - 27.648
     - 26.668
     - 26.622
     - 26.622
     - 26.622
   * - total (``power_mw``)
     - 66.811
     - 61.726
     - 61.483
     - 61.146
     - 61.536

r23-link's core figure is the sum of its sign-off ``power/instances.tsv``
less the pad cells, since its sign-off was stopped before the figures
line; r23-eco's is sign-off's. The clock network of r23-base drew 0.35 mW
less than r22-first's, mostly in the link tree as built (1.95 against
2.50 mW); the logic 0.15 mW more, from the SRAM views' repair buffers
(placement repair inserted 870 buffers against 578).

Power estimates (``scripts/power_estimate.tcl``, release 2.2's activity,
every named pin annotated) against sign-off:

.. list-table:: Core power, estimate and sign-off (mW)
   :header-rows: 1

   * - Run
     - Tree stage (placement wires)
     - Global route
     - Sign-off
   * - r22-first
     - 34.29
     - 35.85
     - 35.06
   * - r23-base
     - 33.72
     - 35.35
     - 34.86
   * - r23-link
     - 33.31
     - 35.03
     - 34.52

.. list-table:: Timing and checks of r23-base (sign-off)
   :header-rows: 1

   * - Item
     - Figure
   * - setup, func
     - +0.110 ns slow (``u_coef_bank[3]`` ``A_DOUT[22]`` to
       ``u_refine_unit.dout_word[86]``), +3.153 typical, +3.501 fast
   * - pixel outputs, shift
     - +0.572 slow, +0.314 typical, +0.152 ns fast
   * - hold
     - +0.226 slow, +0.141 typical, +0.064 ns fast (func); +0.049 ns in
       shift at fast
   * - clocks (own check, slow extraction)
     - insertion 2.916 ns, skew 0.412 ns over registers and macros
   * - IR drop
     - 0.25% VDD (3.02 mV), 0.25% VSS (2.94 mV)
   * - DRC, LVS
     - clean (2,944 s; the 1,069 pad markers not counted), 23 of 23
   * - own checks
     - 7 of 7: utilization 54.0% (scan netlist; 59.1% final), spares
       2.24% and 125.7 um, decap 70.0%, scan shift, four-state reset,
       self-test on the netlist
   * - hand-off views
     - written

r23-eco's own checks passed 7 of 7 (insertion 2.910 ns, skew 0.415 ns,
spares 2.23% and 125.7 um, decap 68.0%), its hand-off views were
written, and its breakdown matched sign-off's groups: clock network
9.489, flip-flops 7.495, logic 6.187, SRAMs 11.742 mW.
