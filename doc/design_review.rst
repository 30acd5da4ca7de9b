Sanetsch-RDD design review
==========================

The plan was reviewed against the requirements alone, before any design work,
by working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. A second review of the plan added cases
R2-1 to R2-4. Rows S-1 to S-4 are the cases of the ``status_clear`` register
(configuration address 0x04) where a clear meets an error. Rows P-1 to
P-10 are the cases of release 3.0's power recovery, worked through the
changed plan (sections Power at the workload and Clock tree) and the tree
stage of trial t2, with the requirements alone beside it; row P-11 is a
fault that sign-off found in run r23-base, row P-12 the margin of
release 3.0's skew with the SRAM clock pins, which its clock report shows,
row P-13 the routed repair stage, which lost setup where sign-off
looked (run r26-eco), and row P-14 the core clock's skew over the
specification's cap in release 3.5 (run r33-release). Each row gives the failing case, its severity, the
fix, and the test or run that covers it.
Findings 1 to 9, R2-1 to R2-4, S-1 to S-3, P-5, P-11, P-12, P-13 and
P-14 are serious.

The status column says whether the covering test or run exists and passes
on the current design; where it does not, the finding is open.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - Macro rows of 1,878 um and 1,935 um in a 1,775 um core.
     - serious
     - Transpose buffers stacked in the northwest and commit buffers in the
       northeast, banks in two rows of three; every width and height derived
       from the LEF sizes in the plan.
     - floorplan run with all eleven macros legal; the floorplan check in CI
     - passes (r02-place)

   * - 2
     - A refinement walking one word every two cycles gives 350 to 830
       cycles per picture tile instead of 320.
     - serious
     - Packets carry one or more bit-planes per coefficient, one
       read-modify-write per word and packet, all six banks in parallel.
     - bench run ``throughput`` (``FIGURE picture_tile_cycles``, at most 320);
       refinement pipeline model
     - passes (304.6 cycles)

   * - 3
     - A reused refinement slot keeps the previous tile, and the first tile
       after power-up adds to unknown SRAM contents.
     - serious
     - A first packet writes every coefficient without reading.
     - bench run ``refinement`` (slot reuse); refinement pipeline model
     - passes

   * - 4
     - A configuration packet right behind a tile changes that tile's cache
       size or framebuffer base.
     - serious
     - Every field a tile uses is captured when its last header is parsed.
     - bench run ``config_order``
     - passes

   * - 5
     - An odd-length packet leaves a word in the packer and the tile never
       finishes.
     - serious
     - Even packet lengths required; an odd length is an error and the packet
       is dropped.
     - bench run ``errors``
     - passes

   * - 6
     - After a link reset the core reads a stale FIFO pointer and parses old
       words.
     - serious
     - The tile datapath, both FIFO pointers included, is reset by either pin
       and released in each domain only when both pins are high.
     - bench runs ``reset_core`` and ``reset_link``
     - passes

   * - 7
     - A reset of one domain leaves the packet stream out of step.
     - serious
     - Packer, parser, slot states, arrival counter, transform, commit unit and
       pixel port are reset by either pin; the host restarts at a header.
     - bench runs ``reset_core`` and ``reset_link``; tile ordering model
     - passes

   * - 8
     - Self-test of a two-port macro from two domains fails good memories.
     - serious
     - The two ports are tested in turn through a request and acknowledge
       pair; the idle port's enables stay low. The link engine's result is
       taken only after it and the acknowledge have held on two core edges,
       so a link reset at the hand-over makes the link ports run again.
     - bench run ``mbist``; self-test simulation on the final netlist, and one
       with a faulty macro model that must fail; ``scripts/mbist_link_reset_sim``,
       a read fault on each link-side port with ``link_rst_n`` pulsed across
       the hand-over
     - passes (bench run ``mbist``; scripts/mbist_sim on r04-route, good and
       three stuck bits; scripts/mbist_link_reset_sim, 310 runs)

   * - 9
     - The decoder loop budget of 7.3 ns leaves no room for the scan flip-flop
       and derates.
     - serious
     - Budget set to 6.9 ns of logic.
     - decoder loop synthesized and timed alone; placed slack at the slow
       corner within 5% of the period
     - passes (decoder alone +1.09 ns; r02-place within 5%)

   * - 10
     - The east half of the north side has 11 slots, not 16.
     - minor
     - ``pix_data[31:16]`` takes the 16 eastmost signal slots of the north side.
     - floorplan check in CI (pad order)
     - passes (r02-place)

   * - 11
     - Metal2 and Metal4 run vertically, so the bank channel has only Metal3
       and Metal5 for its long runs.
     - minor
     - Floorplan text corrected; crossings use the gaps between macros.
     - global routing without overflow before detailed routing
     - passes (r04-route: 0 overflow)

   * - 12
     - The plan said four rows per bank where the address gives eight.
     - minor
     - Text corrected.
     - bench, against the reference model
     - passes

   * - R2-1
     - A lossless tile of 1,024 bins holds the in-order payload FIFO for about
       960 cycles, so refinement and the transform starve and the peak
       workload can't run.
     - serious
     - A 16-word payload buffer in front of the arithmetic decoder takes a
       typical lossless packet whole, so the parser moves on.
     - bench run ``workload``
     - passes

   * - R2-2
     - After a short core reset, words still in flight from the host's old
       packet reach a working receiver and are parsed as a header.
     - serious
     - After either reset, ``rx_afull`` stays high and words are discarded until
       ``rx_valid`` has been low for 64 link cycles; the host restarts after
       ``rx_afull`` falls.
     - bench runs ``reset_core`` and ``reset_link`` (a word in the first cycle
       after reset is discarded); ``scripts/rx_link_sim``, a word at each
       link edge 1 to 70 after the later pin rises, with ``test_mode`` 0
       and 1
     - passes

   * - R2-3
     - A link reset clears the parser asynchronously while it writes a
       configuration register, which then keeps a mixture of bits.
     - serious
     - The configuration registers are reset by either pin, like the parser
       that writes them; the host sends the configuration again after any
       reset.
     - bench run ``reset_link`` (configuration back at reset values)
     - passes

   * - R2-4
     - A scan capture between the core and link domains on the shared clock
       is never timed, so a skew between the trees fails good chips.
     - serious
     - In ``shift`` the scan enable is a timed input and the paths between
       the domains are timed on the shared clock, with no crossing exception.
     - sign-off timing of mode ``shift`` (setup and hold at slow and fast)
     - passes (r19-release: ``shift`` hold +0.065 ns at fast and setup +0.100 ns; the flow puts a delay cell in front of each link-to-core endpoint; r04-route had missed hold in ``shift`` by -0.228 ns on 14 synchronizer inputs)

   * - N-1
     - The SRAM read takes 6.4 to 7.0 ns at the slow corner, so any gate between
       a macro's read data and its capturing flip-flop misses the 8.47 ns
       period once placed (the self-test compare by 1.30 ns, the pixel port's
       buffer select by 0.57 ns in r02-place).
     - serious
     - Every read word is captured by a flip-flop with no logic in front of
       it; the self-test compare became a two-cycle path by construction, with
       RTL assertions that the read word holds and that no read follows a read.
     - placed timing after the fix; bench run ``mbist`` (assertions)
     - passes (r04-route: pixel port reads +2.06 ns, self-test compare as a two-cycle path)

   * - N-2
     - Per-slot ready levels from the core to the pixel port send a tile twice
       when the port comes back to a slot before the core has cleared its flag
       (tile ordering model).
     - serious
     - The pixel port keeps a sent bit per slot and sends a slot only while its
       ready flag is high and its sent bit clear; the bit clears when the flag
       is seen low.
     - tile ordering model; bench runs ``workload`` and ``lossless``
     - passes

   * - N-3
     - Three of the 128 contexts (64, 65 and 81) are never selected, because
       the bin before index bit 0 is always a hit bin of 1 and the bin before
       red bit 7 always a hit bin of 0.
     - minor
     - None: the coding is fixed by the specification, and the 21 flip-flops
       are a small cost. Listed as a known weakness.
     - none
     - open

   * - S-1
     - An error (a refused write or a dropped packet) and a ``status_clear``
       write in the same core cycle. If the clear won, the error would be
       lost and the host would never see it.
     - serious
     - A set wins, so the flag stays set. The ports can't produce the case,
       because the parser never gives an error and a register write in one
       core cycle.
     - unit testbench ``tests/config_regs_tb.sv`` (``scripts/config_regs_sim``),
       every address class from both levels of the flag and 20,000 random
       cycles
     - passes (240 cycles with both, the flag set after each)

   * - S-2
     - A refused write before and after a clear in one configuration packet.
       Applied out of order, the flag ends clear after an error.
     - serious
     - Writes apply in link order, one per core cycle at most, so the flag
       ends set if the refused write follows the clear and clear if it
       precedes it.
     - bench run ``status_clear`` (both orders, each change checked at the pin
       and the level at points)
     - passes

   * - S-3
     - A clear during a dropped packet's discard. A clear taken from inside
       the dropped packet, or applied before the drop's error, would hide the
       drop.
     - serious
     - A dropped packet's writes are never applied, and a clear behind it
       applies only after the discard has ended, while the flag is set at the
       dropped header.
     - bench run ``status_clear`` (a clear in an odd-length configuration
       packet, a configuration packet with a clear inside an unknown type,
       and a clear sent before the parser reaches a 121-word dropped packet)
     - passes

   * - S-4
     - A clear or a write of 0 to ``status_clear`` taken as a refused write,
       as address 0x04 was before, or a write of 0 taken as a clear.
     - minor
     - A write to 0x04 is never refused. Bit 0 at 1 clears the flag and 0
       changes nothing, with the other value bits ignored.
     - bench runs ``status_clear`` (a clear and a write of 0 with the flag
       low, writes of 0 with the flag set) and ``errors`` (a write of 0 among
       refused writes)
     - passes

   * - P-1
     - Full scan in shift mode. The change adds no clock gate and changes
       no ``scan_en`` or test-enable net, but the core tree now arrives
       later than the link tree. Shift hold on the 15 link-to-core crossing
       endpoints falls from 0.229 to 0.158 ns at the fast corner, hold into
       the lockup latch stays at 0.149 ns and the pixel outputs' shift setup
       at 0.073 ns (tree-stage estimates).
     - none
     - None needed. The flow never times shift mode, so only sign-off guards
       the smaller crossing margin.
     - sign-off slack check, shift mode, every corner; scan shift simulation
       (own checks)
     - passes in r24-release's sign-off (release 3.0; shift at fast:
       setup +0.164 ns, hold +0.029 ns); scan shift simulation passes

   * - P-2
     - Self-test at speed and the SRAM clock pins. Delay cells were chosen
       against ``buf_4`` heads that the sizing then grew, so the SRAM clock
       pins ended 0.167 to 0.381 ns before the registers' mean instead of
       0.2 ns. The macro balance also gave ``buf_4`` heads to the link
       clock's SRAM ports, which grew to ``buf_16``. Slew at the SRAM pins
       (0.127 ns against 0.595 ns) and the two-cycle capture were met.
     - minor
     - Each head is sized to its loads before its delay cells are chosen,
       and a leaf net of the link clock keeps a ``buf_8`` head. The tree
       stage reports the core SRAM pins against the mean (0.198 to
       0.292 ns before it in trial t3).
     - tree stage report; sign-off clocks and slack checks in mbist mode;
       self-test on the final netlist (own checks)
     - fixed; in r24-release the core SRAM pins arrive 0.173 to 0.304 ns
       before the mean at the tree stage, and the self-test on its final
       netlist passes

   * - P-3
     - Each reset alone in mid-traffic, with an access in the first cycle
       after it. The change touches no synchronizer, reset net or bypass.
       Removal at the fast corner moves from 0.404 to 0.397 ns and recovery
       at the slow corner from 3.380 to 3.367 ns.
     - none
     - None needed.
     - bench reset runs; sign-off slack check (recovery and removal)
     - passes in r24-release's sign-off (slack check, recovery and removal)

   * - P-4
     - Six-cycle refinement read-modify-write on the banks. With the bank
       clocks early by up to 0.381 ns (P-2), setup into the banks is
       1.823 ns, the read side 0.464 ns and hold at fast 0.073 ns at the
       tree stage. The six cycles are a count in the RTL, which does not
       change.
     - none
     - None needed.
     - sign-off slack check; bench run ``throughput``
     - passes in r24-release's sign-off (slack check)

   * - P-5
     - Clock-pin slew. A leaf buffer sized to ``buf_4`` was left driving two
       refinement clock-gate copies and a 477 um wire to coefficient bank
       5's balance head, which the macro balance had placed at the macro's
       origin after the tree was sized. Those pins saw 0.21 ns at the slow
       corner and 0.135 ns at typical, 15 ps inside sign-off's 150 ps before
       routing. The first sizing also stopped after four rounds.
     - serious
     - Heads are placed at the middle of their load pins, every core clock
       buffer is sized again after the balance until none grows, and the
       tree stage stops on a clock pin above 0.15 ns at the slow corner
       (trial t3: 0 buffers grown after the balance, worst clock pin
       0.119 ns).
     - tree stage check; sign-off clocks check (clock-pin slew at typical)
     - fixed; r24-release's worst clock pin was 0.120 ns at the tree stage
       and 94.2 ps at typical at sign-off

   * - P-6
     - Hold, on-chip variation and electrical limits on the resized tree.
       Fast-corner hold is 0.073 ns at the tree stage before repair, the
       longer tree adds about 0.01 to 0.02 ns of derate between branches,
       and sizing adds no load, so fanout stays within 8.
     - none
     - None needed. The flow repairs hold to 0.1 ns at both corners.
     - sign-off slack and electrical checks at every corner
     - passes in r24-release's sign-off (hold +0.058 ns in func and
       +0.029 ns in shift at fast; 0 slew, capacitance and fanout pins
       over)

   * - P-7
     - Throughput of 320 cycles per tile. No RTL change and the same clock
       period.
     - none
     - None needed.
     - bench run ``throughput``
     - passes (304.6 cycles in r24-release's bench run)

   * - P-8
     - Other targets: insertion (3.273 ns on estimates against 3.5 ns),
       skew, port budgets, IR drop, decap, spares and utilization. The
       pixel and receive ports stay on the kept link tree, utilization is
       counted on the scan netlist and the macros, and the tree's cell area
       falls by about 50,000 um2.
     - none
     - None needed.
     - own checks (clock report, utilization, spares, decap); sign-off
       clocks, slack and IR checks
     - passes in r24-release (insertion 3.035 ns, skew 0.457 ns, IR drop
       0.29%, decap 70.0%, spares 2.23%, utilization 54.0%)

   * - P-9
     - The plan quoted trial t1's 6.1 mW saving, but t1 also sized the link
       tree. The variant taken reads 33.75 mW of core power in t2 (5.35 mW
       saved, 1.45 mW inside the goal).
     - minor
     - The plan quotes trial t3, the variant taken with P-2 and P-5 fixed:
       33.42 mW at the tree stage.
     - ``make power-estimate``; sign-off's ``core_power_mw`` goal
     - fixed in the plan; sign-off measured 34.98 mW in r24-release

   * - P-10
     - The plan gave 93 self-test registers on every edge (87 in the
       breakdown) and 35 nets with the trunk's non-default rule (20).
     - minor
     - Both figures corrected.
     - r21-breakdown; the tree stage's log
     - fixed in the plan

   * - P-11
     - Clock-pin slew behind a macro. The tree builder put
       ``u_refine_unit.read_group[0]`` on a leaf net with three registers
       395 um away across a macro, and the balancing head sat among those
       three. The tree stage's estimate, a straight Steiner tree, read the
       pin under 120 ps at the slow corner; the router took the net 1.2 mm
       round the macro (0.215 pF), and sign-off read 215 ps at typical
       against 150 ps (r23-base).
     - serious
     - The tree stage gives a register or clock gate clock pin a ``buf_8``
       of its own where both L-shaped routes from its driver cross a macro
       that holds neither end, or where it lies over 300 um from its
       driver, before the balance and again after it (12 pins in 11 groups
       in trial t6 and r24-release).
     - sign-off clocks check (clock-pin slew at typical); tree stage log
     - fixed; r24-release: 0 of 5,163 clock pins over 150 ps, 94.2 ps worst;
       r26-release: 79.8 ps worst, the far pins 18 to 24 ps
   * - P-12
     - Skew with the SRAM clock pins at the cap. The far-pin buffers of
       P-11 stood behind their leaf buffers, so their pins came one stage
       late, and the balance only delays early leaf nets: the refine unit's
       ``bank_din[92]`` arrived at 3.035 ns, 0.107 ns after the latest
       register without such a buffer, and the skew over the register and
       SRAM clock pins was 0.599 ns on sign-off's slow extraction, 1 ps
       inside 0.6 ns, while the own check judged the register pins alone
       (0.457 ns) and printed the SRAM pins as notes (r24-release).
     - serious
     - The own check judges the plan's figure, the register and SRAM clock
       pins together (plan, section Clock tree). On the core clock the
       far-pin group's ``buf_8`` takes its input from the net ahead of the
       leaf buffer, in its place; groups behind a clock gate or mux, groups
       that are all of a net's loads and the link clock's tree keep the
       old buffer.
     - own check ``scripts/clock_report.tcl`` on sign-off's slow extraction
       (seen to fail on r24-release's database with ``MAX_SKEW_NS=0.59``);
       trial t1; r26-release
     - fixed; r26-release: 0.519 ns over the register and SRAM clock pins,
       0.370 ns over the registers, insertion 2.921 ns
   * - P-13
     - The routed repair stage sees what sign-off does not, and breaks what
       sign-off passes. On release 3.1's database (r26-eco) it read 12
       fanout misses that exist only with antenna diodes counted as
       fanout, and 41 slew and 33 capacitance misses on the pads' board
       pins, which sign-off holds to their tables; its repair buffered the
       decoder loop's ``context_one`` net for a fanout of 11 (5 loads and
       6 diodes), and sign-off read setup -0.041 ns. Its detailed route of
       the whole chip changed 312 clock nets in part and left
       ``core_clk_trunk_1_net`` open. It stood outside ``make signoff``,
       and release 3.1 kept +0.026 ns of setup at slow.
     - serious
     - The stage times as sign-off does (its own copy of the standard
       cells' view with the diode's fanout load at 0, the pads' board pins
       listed apart, one thread, check kinds apart) and stops unless
       ``scripts/eco_agreement.py`` finds its view equal to sign-off's; it
       repairs setup to a 0.15 ns margin, routes only the nets that it
       changed with every other wire held, and checks that every other
       wire is as it was. ``make signoff`` runs it and signs off its
       result (plan, section Routed repair).
     - ``scripts/eco_agreement.py`` (self-test in CI), ``flow/eco_wire_check.py``
       (seen to fail on trial t3b's database: 2 of 39,082 nets differ);
       trials t3, t3b, t3c; r29-release
     - fixed; r29-release: the stage's view equal to sign-off's (42 items),
       8 cells resized, 25 nets routed again, every other wire equal,
       parasitics pass; setup +0.123 ns at slow, hold +0.044 ns
   * - P-14
     - A clock gate across a macro from its registers. The flow copied
       each clock gate for each tap region of its registers and placed the
       copy at their middle; the self-test engine's capture gate clocked
       13 registers in the channel between the bank rows and 3 below them,
       their middle fell on a coefficient bank, legalization put the gate
       285 um from most of them, and their branch, routed round the bank,
       was the latest core clock sink at 3.222 ns: skew 0.635 ns over the
       register and SRAM clock pins against the specification's 0.6 ns
       (r33-release).
     - serious
     - Within a tap region each gate's registers are cut into clusters
       that no macro separates (at most 200 um apart, with a route between
       them that no macro blocks), one copy each, at the cluster's middle
       or, where that falls on a macro or its halo, at its register
       nearest to it; the tree stage lists every gate over 150 um from the
       middle of its registers (plan, section Clock tree).
     - own check ``scripts/clock_report.tcl`` on sign-off's slow extraction
       (fails on r33-release's database at 0.635 ns); trial tG1;
       r34-release
     - fixed; r34-release: 0.498 ns over the register and SRAM clock pins,
       0.422 ns over the registers, insertion 2.964 ns; one gate over
       150 um from its registers' middle (161 um)
