r07-release: first release trial from a clean checkout
=====================================================

Release 1.0 was later rebuilt and signed off as r09-release.

The commits that this run names were lost with the machine that ran it;
the flow, constraint and sign-off inputs that it used are those of this
history's commits 584799d to the commit that adds this record.

``make signoff`` ran in a clean checkout (8 threads, from
synthesis to the merged GDS with seal ring and fill, then the full sign-off,
the own checks and the hand-off views), into a build folder of its own. Its
sign-off ended SIGNOFF FAIL on two faults of the configuration, not of the
layout: a pending row that no longer failed (the shift outputs now pass) and
the crossing entry for ``scan_out``, which stood after the synchronizer
entries while scan chain 1 now ends on a payload FIFO Gray pointer. Both were
corrected, and the same database was signed off again in a
clean checkout of that commit, whose verdict below is the release's.

This flow differs from r06-route only in the post-tree delay of the SRAM
clock pins to 0.2 ns before the registers' mean (34 cells on 16 leaf nets).

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - after the tree
     - core_clk setup -0.147 ns, hold +0.045 ns (placement estimates);
       macro clock pins brought to 2.881 ns
   * - global route
     - 0 overflow; repair to +0.074 ns setup and +0.050 ns hold on the fitted
       estimates; 0 antenna nets after the hook's repair
   * - detailed route
     - 0 markers; 2 antenna nets after routing, 1 after the second repair
       round
   * - flow's final report (its own extraction)
     - setup WNS 0.00 ns, TNS 0.00 ns
   * - area
     - 1,596,926 um2 of cells and macros, 54% of the core

Sign-off
--------

The second sign-off (clean checkout after the correction, same database) ended
**SIGNOFF OPEN**: 23 checks pass, among them drc, lvs, ir, power, equiv,
crossings, gatesim, mutants, coverage, sdc, constrained and exceptions; open
and listed in ``signoff/pending`` are slack, electrical, clocks, antenna,
routing (the ``tool:`` row on the bond-pad ports) and record. The first
sign-off gave the same figures and SIGNOFF FAIL for the two
configuration faults above.

.. code-block:: text

   SIGNOFF OPEN sanetsch (not signed off): 23 passed; open: routing, antenna, slack, clocks, electrical, record; not applicable: lock, frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Class
     - r05-freeze
     - r07-release
   * - Setup, func and mbist, slow
     - -1.634 ns, 124 endpoints, TNS -71.9 ns
     - -0.093 ns, 2 endpoints, TNS -0.105 ns
   * - Hold, func, mbist and shift
     - -1.747 ns at slow, -0.372 ns at fast, 18 endpoints; shift -0.023 ns
     - -0.009 ns at fast on 1 endpoint in each mode; slow and typical met
   * - Shift outputs
     - pix_data[6] -0.254 ns
     - met
   * - Electrical, slow
     - 59 slew, 34 capacitance, 2 fanout pins
     - 6 slew (SRAM address pins), 3 capacitance (SRAM read data), 0 fanout
   * - Clock-pin slew, typical
     - 170 ps on 1 pin
     - 380 ps on 5 pins
   * - Antenna
     - 1 net
     - 1 net (Metal3 ratio 228.4)
   * - Clock insertion and skew (own script, registers / with SRAMs)
     - 3.060 ns, 0.295 ns / 0.885 ns (placement estimates)
     - 3.143 ns, 0.386 ns / 0.558 ns (placement estimates); 3.121 ns,
       0.645 ns / 0.779 ns on sign-off's slow extraction
   * - clock_skew_ns (sign-off's figure)
     - 1.346 ns
     - 1.263 ns
   * - IR drop, VDD / VSS
     - 0.37% / 0.25%
     - 0.34% / 0.26%
   * - Power, workload
     - 66.9 mW
     - 68.1 mW
   * - LVS
     - 23 of 23 items
     - 23 of 23 items
   * - DRC (the kit's rules with density)
     - 0 markers
     - 0 markers
   * - Crossings
     - pass
     - pass, with the scan_out entry first

The worst setup path is the read of coefficient bank 4 into the transform's
row register: delaying the banks' clocks, which brought every macro within
0.6 ns of the registers and closed the banks' input paths, took 0.2 ns from
their read paths, and two of them now miss by up to 93 ps. The one hold miss
is the address of bank 3, whose later clock now meets the refine unit's slot
register 9 ps too early at the fast corner. The five slow clock pins sit on
one leaf net of the refine unit's output registers.

Own checks
----------

The own checks ran after the first sign-off, on the same database:
utilization 53.9% of the core for the scan netlist (60.8% with tree, repair,
antenna and spare cells), clock insertion 3.143 ns and skew 0.386 ns over
the register clock pins, spares 2.04% of the cell area with every flip-flop
within 124.3 um of a group, decap over 70.0% of the free row space, scan
shift through both chains and the four-state reset simulation pass.
The self-test on the final netlist (``scripts/mbist_sim``, zero-delay, the
kit's SRAM models) passes on all eleven macros in 76,341 core cycles and
fails, naming the memory, with a stuck bit in each macro type (table below,
from the second checkout's own checks). The core clock skew was judged on
placement estimates there; on sign-off's slow extraction it is 0.645 ns over
the register clock pins, over the 0.6 ns limit, and the own checks now judge
it on the extraction (listed in ``signoff/pending`` as ``core_clock_skew``).

The hand-off views of the release database (``scripts/handoff.sh``) were
written in the second checkout: merged GDS 154.8 MB, LEF 0.56 MB, netlists
5.7 MB and 8.0 MB (with physical cells), a Liberty model of about 49 kB and
a SPEF of 43.1 MB per corner, and the three modes' SDC of 21 to 25 kB.

Mutants and the self-test
-------------------------

Sign-off's mutant check catches 26 of 30 mutants (2 more proved
equivalent), as in r05-freeze. New bench runs were added for each survivor,
written from the specification: a core reset while the color converter
holds a valid word (``+test=reset_core +reset_word=750``), and the workload
run now prints its rates. None of them catches a survivor, and each
survivor stays listed:

- ``packet_parser.sv`` line 398, ``!rf_valid`` stuck at 1: equivalent. The
  parser reaches its refinement-header state at least three cycles after a
  packet's last payload word, and the refinement unit refuses a word only
  while its fill buffer is full, which only the sixth word of a block sets;
  every refinement packet is whole blocks, so ``rf_valid`` is never high in
  that state. A counter in a scratch copy of the RTL found no such cycle in
  any bench run.
- ``packet_parser.sv`` line 205, ``state != StateHeader`` stuck at 1:
  equivalent. In the header state the mutant only decrements
  ``words_left``, and the decode state that always follows reloads it before
  anything reads it.
- ``color_convert.sv`` line 64, ``cp_valid`` never reset: equivalent at the
  ports. ``cp_valid`` is loaded from ``convert_valid`` on every edge, which
  is low while the transform is in reset, and the synchronized reset release
  clears it before the commit unit leaves reset; the new mid-tile reset run
  lands with ``cp_valid`` high and passes either way.
- ``clock_gate.sv`` line 10, a transform clock gate's test enable stuck at
  0: it shows only in scan shift, which the RTL bench cannot exercise (the
  RTL has no chains). On the netlist, tying that gate's SCE low makes the
  scan shift simulation fail with 261 mismatches on each chain.
- ``mbist_core.sv`` line 153, ``port_all_zero[4]`` stuck at 1: it needs a
  faulty memory, which the sign-off bench cannot hold (the kit's SRAM models
  are compiled first). The self-test on the final netlist carries a stuck-at-1
  bit in coefficient bank 4, which only this compare finds, and fails as it
  must.

.. code-block:: text

   mbist_sim: run                  result                   flagged ports                                        core cycles
   mbist_sim: good                 passed, mbist_fail 0     none                                                       76341
   mbist_sim: u_coef_bank[4]       detected, mbist_fail 1   u_coef_bank[4] port A                                      76341
   mbist_sim: u_transpose[1]       detected, mbist_fail 1   u_transpose[1] port A                                      76341
   mbist_sim: u_commit_buffer[0]   detected, mbist_fail 1   u_commit_buffer[0] port A, u_commit_buffer[0] port B       76341

What was not done
-----------------

The routed repair stage was not run to completion on this database (run
record r06-eco), so these misses stand as listed in ``signoff/pending``.
