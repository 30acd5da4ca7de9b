r14: per-lane refinement controls, and legalisation after the last repair
=========================================================================

Why the fenced runs missed after routing
-----------------------------------------

r13 (fences, sign-off: setup -2.001 ns from ``work_width[2]`` to
``bank_din[125]``) was read path by path on sign-off's slow extraction of
its own layout (OpenSTA in OpenROAD, sign-off's functional constraints), and
the same cells were located in the flow's databases of each stage:

- The failing path ran from the single ``work_width`` register through the
  chunk select and shift of one lane into its adder. Up to the adder the
  routed delays matched the estimates; inside the adder, cells that were
  neighbours after the tree had moved apart: ``_33931_`` (``nor2_1``) from
  x 875.5 to 695.0 um, ``_33975_`` from 865.0 to 761.8 um, ``place8892``
  from 859.2 to 704.6 um, all in the bank channel at y 1,119 to 1,157 um.
  Single ``nor2_1`` and ``a21oi_1`` cells then drove 50 to 70 fF with up to
  0.78 ns of slew, and the path took 9.6 ns.
- The moves came from the legalisation that the flow runs after its last
  repair at global route (``detailed_placement`` after ``repair_timing``):
  its largest move was 169.8 um in r13, and 175 to 321 um in r09-release
  and r12-release. The flow's own report after that legalisation read
  -1.16 ns in r13 (-0.57 ns in r12-release, -0.34 ns in r09-release); the
  "+0.175 ns at global route" of earlier records was the repair's own last
  line, before the legalisation.
- The cells moved furthest lie where rows are scarce: the 20 um of rows
  between the payload FIFO's pin edge and the lower bank row (the FIFO's
  tie cells and drivers, moved up to 320 um), and the 70 um bank channel.
  Bins of 40 um there were filled to 95 to 108% after global route
  (r09-release: 79 such bins, against 3 after placement), since the tree,
  the hold buffers and the repairs add 22% of cell area after placement
  (597,481 to 729,843 um2 in r09-release, 85,186 um2 of it in 1,887
  ``buf_16`` clock buffers).
- The same moves explain the SRAM pin misses: in r09-release, ``place18954``
  (a ``buf_1`` driving the payload FIFO's ``B_ADDR[5]``) was moved 317 um,
  from beside the FIFO to (483, 888) um, after the last repair, and the pin
  had 1.057 ns of slew after routing.

The RTL change
--------------

Commit e05fbe6 gives each refinement lane its own copy of the block's shift,
width and first flag (runs r10-f3, r12-release and r13 as its reason; the
plan's "RTL freeze" section lists it). Bench, coverage, mutants and both
Murphi models pass as before.

Runs
----

All from commit e05fbe6's content. Sign-off's timing, electrical, clock,
antenna and parasitics checks (``signoff run --only
slack,electrical,clocks,antenna,parasitics -D stage=6_1_fill``):

.. list-table::
   :header-rows: 1

   * - Run
     - Settings
     - Global route (flow's report after legalisation)
     - Sign-off setup / hold (core, slow / fast)
     - Electrical at slow
   * - r14-fence
     - fences (``SANETSCH_FENCES=1``), 8 threads
     - +0.15 ns, largest move 325 um
     - +0.095 / +0.055 ns, every mode and corner met
     - 13 slew pins (payload FIFO ``A_BIST_DIN[16]``, ``[17]``: 1.608 ns;
       ``A_BIST_DIN[22]`` to ``[31]``, ``A_BIST_WEN``), 2 capacitance pins
       (commit buffer 1 ``B_DOUT[13]`` 69.2 fF, FIFO ``B_DOUT[11]``
       68.8 fF)
   * - r14
     - no fences (the flow's default), 5 threads
     - +0.15 ns, largest move 291 um
     - +0.197 / +0.053 ns, every mode and corner met
     - 7 slew pins (FIFO ``B_BIST_DIN[13]`` to ``[19]``, up to 0.626 ns),
       1 capacitance pin (transpose buffer 1 ``A_DOUT[1]``, 71.3 fF)

Both close setup and hold at every mode and corner, the decoder loop
included; neither closes the SRAM pins. In r14-fence the driver of
``A_BIST_DIN[16]`` and ``[17]`` (``place9031``, a ``buf_1``) was moved
302 um, from beside the FIFO (838.6, 839.2) um into the bank channel
(838.6, 1,141.6) um, by the legalisation after the last repair. In
r14 the driver of ``B_BIST_DIN[13]`` to ``[19]`` is a ``buf_2`` with
seven SRAM pins over 220 um, one of whose loads was moved 150 um; the
transpose buffer's read data leave its top edge for cells below it, round
the macro.

Trials on the SRAM pins
-----------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Outcome
   * - cx1
     - tree buffers ``buf_4``/``buf_8`` (root ``buf_8``, sink clusters
       ``buf_4``) in place of the inferred ``buf_16``, from r14's
       placement
     - 40,000 um2 less area at the tree, but insertion 3.339 ns and skew
       0.544 ns (against 3.179 and 0.426 ns on the same placement, own
       check on estimates), more hold buffers (839 against 684) and +0.07 ns
       at global route against +0.15 ns; not taken
   * - eco on r14-fence
     - the routed repair stage with slew, capacitance and fanout repair
       only (``ECO_DESIGN_ONLY=1``)
     - 22 buffers on 20 nets; legalisation moved one 310 um and setup fell
       to -0.284 ns in the stage's own estimate; stopped
   * - rm1
     - rows closer to the macro edges that carry no pins (margin 10 um, the
       full 40 um halo kept in front of the pin edges,
       ``SANETSCH_MACRO_MARGIN=10``), no fences, 6 threads
     - 25% more row area; largest legalisation move at global route 84 um,
       but -0.41 ns in the flow's report there (a ``buf_1`` driving
       290 fF into the new rows below the bank row); stopped in detailed
       routing
   * - rm2
     - rows as rm1, with the fences
     - 4.27 m of global wire against 3.76 m, 20 extra congestion rounds,
       and the incremental global route after repair stopped with
       ``[ERROR GRT-0183] Net net8133: heap underflow during 3D maze
       routing``; not taken
   * - g1
     - r14-fence from the tree, with one more slew and capacitance repair
       on the global routes after the flow's last legalisation
       (``SANETSCH_GRT_REDESIGN=1``)
     - 26 slew and 10 capacitance nets repaired, but the following
       legalisation moved a cell 310 um again and setup fell to +0.06 ns;
       stopped (the fences were dropped)
   * - g2
     - r14's tree (no fences), with that repair
       (``SANETSCH_GRT_REDESIGN=1``), 4 threads from global route
     - 17 slew and 10 capacitance nets repaired with 11 buffers; the
       following legalisation moved nothing over 92 um; +0.16 ns after it.
       Routed, sign-off: setup +0.207 ns (core, slow; +0.072 ns over all
       clocks, shift at fast), hold +0.054 ns, **electrical, clocks, antenna
       and parasitics pass**; every failing item is a pending row with
       nothing left under it
   * - rm3
     - rows as rm1, no fences, 5 threads
     - +0.14 ns at global route, largest move 84 um. Routed, sign-off: setup
       +0.156 ns, but hold -0.011 ns in shift at fast (``release_gray`` into
       its synchronizer), 4 slew pins (transpose buffers'
       ``A_BIST_ADDR[5]``, 0.723 ns), 2 capacitance pins (transpose buffer
       1 ``A_DOUT[20]``, 75.1 fF) and 3 register clock pins at 258 ps at
       typical; not taken
   * - sv1
     - the flow-only SRAM views (pin limits at 0.75 of the kit's,
       ``SANETSCH_FLOW_SRAM_VIEWS=1``), no fences, 5 threads
     - -0.06 ns at global route. Routed, sign-off: electrical passes, but
       setup -0.073 ns on the payload FIFO's read data (``B_DOUT[10]`` to
       ``held_data[10]``), hold +0.040 ns; not taken

g2 took the flow to every timing, electrical, clock, antenna and parasitics
item of sign-off on r14's tree. The flow keeps that repair on
(``SANETSCH_GRT_REDESIGN``, default 1, commit 3727830), and its thread count
is pinned at 5: placement repeated exactly at 5 and 6 threads (same
database), but the tree stage did not (rm1 and rm3 part there), and rm1 and
rm3 then read -0.41 and +0.14 ns at global route.

The per-lane copies took the scan netlist to 529,253 um2, 54.1% of the core
(the project's utilization check allows 54.0%, the figure that sized the
die; r14's own checks: utilization fails, the six others pass). One
copy per bank column (commit e7111fe) gives 527,119 um2, 54.0%.
