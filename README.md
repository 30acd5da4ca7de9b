# Sanetsch-RDD

Sanetsch-RDD is a remote-display tile decoder chip for a zero-client terminal,
in IHP SG13G2 at a 118 MHz core clock. It takes packets from a host network
processor on a 16-bit forwarded-clock link, rebuilds 16x16 tiles of 24-bit
pixels from arithmetic-coded lossless packets or from bit-plane refinements of
a 5/3 wavelet picture, and sends them in arrival order on a source-synchronous
pixel port. It has 28,969 standard cells at synthesis (sign-off's
synth_cells figure, 29,036, also counts the 67 signal pad cells; neither
counts the 20 supply pads or the eleven SRAMs; for release 2.2 it reads
28,682, from the changed RTL's synthesis, which serves only as the
equivalence reference, while the chip keeps release 2.1's cells) and eleven
SRAM macros inside a pad ring of 87 pads, on a 2,452 um square die. The die
was sized once from the netlist frozen at the plan's RTL freeze
(Sanetsch-RDD plan, section "RTL freeze"), and it never grows. The RTL changes since are listed there: one
with sign-off reports as its reason, and the `status_clear` register, a
product change.

![Routed chip, run r19-release (the layout of releases 2.1 and 2.2)](runs/final.png)

Release 2.2 is the released design. Release 3.0, a power recovery on the
same die, pad ring and pinout, is **not yet signed off**. Its goal is the
locked `core_power_mw` (sign-off's power less the pad cells') of at most
35.2 mW at the bench's workload, 10% below release 2.2's 39.2 mW. The
breakdown of release 2.2 (`runs/r21-breakdown.rst`) puts 14.9 mW of the
core in the clock network, where the tree builder had used `buf_16` for
every buffer below the taps. Release 3.0 changes no RTL. Its flow sizes
each core clock tree buffer to its loads after the tree is built,
smallest first, and leaves the link clock's tree as built (Sanetsch-RDD
plan, section Power at the workload; design review rows P-1 to P-10). Its
first full run, r22-first (commit 58ed74b, `runs/r22-first.rst`), measured
35.06 mW of core power (clock network 14.9 to 9.8 mW), with setup and hold
met in every mode and corner, DRC and LVS clean and IR drop at 0.26%, but
sign-off failed on one antenna net and two SRAM pins (a slew and a load),
so it is not a release. The second run, r23-base (commit 3afc518,
`runs/r23-base.rst`), repairs against flow-only SRAM views with limits a
quarter inside the kit's and allows four antenna rounds: every SRAM pin
and antenna passed, core power 34.86 mW, setup +0.110 ns and hold
+0.049 ns at worst, DRC and LVS clean, own checks 7 of 7, but sign-off
failed on one register clock pin (215 ps against 150 ps at typical) whose
leaf net the router took 1.2 mm round a macro. The routed repair stage on
it (r23-eco) mended the pin and passed every check but setup (-0.032 ns
on the decoder loop at slow, core 34.91 mW). Release 3.0 is therefore not
signed off; the tree stage needs a fix for leaf nets across a macro.

Release 2.2 is run r20-release (`runs/r20-release.rst`). It adds
configuration register 0x04, `status_clear`, which clears `status_error`
with one configuration write (Sanetsch-RDD interface, section
Configuration packet), as a metal-only ECO on release 2.1's layout: nine
spare cells of two groups beside the configuration registers are wired by
`flow/status_clear.tcl`, and only the 23 changed nets were routed. No cell
was added, removed, resized or moved, and the clock tree and every other
net's wires are release 2.1's. `make signoff` (now `make signoff-2.2`) built it from a clean checkout
of commit 62ff861: release 2.1's database rebuilt from its commit and
checked by sha1, the changed RTL's synthesis, the ECO, its full sign-off
with `--record`, the own checks, the hand-off views and the mask-change
report. The verdict is **SIGNOFF OPEN**: 28 checks pass, among them
`frozen` against release 2.1's database (0 cells added, removed, resized or
moved; 23 nets rerouted) and `equiv` and `rtl` against the changed RTL, and
the one open item is the routing check's top-layer item (the `tool:` row
below). Only SIGNOFF PASS is signed off, so the design is **not signed
off**. The own checks pass 7 of 7 on the ECO's database and the hand-off
views were written. Every timing, clock, power and IR figure equals
release 2.1's, and the new paths into `status_error` have +4.612 ns of
setup and +0.296 ns of hold at their worst corners. The masks to remake
are Metal1 to Metal5 and Via1 to Via4; no front-end layer changed.

![Status clear ECO: new metal in red around spare groups 37 (top) and 36 (bottom), r20-release](runs/eco.png)

Release 2.1 is run r19-release (`runs/r19-release.rst`), commit 39b9694's
files; `make start` rebuilds its database to the same sha1. Figures below
come from r20-release unless the table names another run;
`runs/signoff.csv` holds the recorded figures of both releases.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock setup, slow corner | 8.47 ns, slack at least 0 | +0.208 ns in func and mbist; worst over all modes and corners +0.100 ns (shift, fast, a pixel output) | r20-release |
| Link and pixel clocks | 10 ns | met in every mode and corner | r20-release |
| Hold, every mode | at least 0 | met: +0.065 ns at fast, +0.117 ns at typical, +0.193 ns at slow | r20-release |
| Scan shift and capture | 40 ns | met | r20-release |
| Picture tile time | at most 320 core cycles | 304.6 cycles (pixel port bound; transform alone 266) | bench run `throughput` |
| Core utilization | 54% | 54.0% (scan netlist and macros, 527,119 um2 of cells); 60.3% with tree, repair, antenna and spare cells | r20-release own checks |
| Core clock insertion from the pad | at most 3.5 ns | 2.774 ns on sign-off's slow extraction | r20-release |
| Core clock skew | at most 0.6 ns | 0.417 ns over the register clock pins (0.567 ns with the SRAM clock pins, r19-release), on sign-off's slow extraction; sign-off's clock_skew_ns figure, the spread of its sink arrivals over both trees in shift mode with the lockup latch's falling edge, reads 1.123 ns | r20-release |
| Static IR drop, VDD and VSS | at most 1.6% at the workload's power | 0.33% on VDD (3.95 mV), 0.25% on VSS (2.99 mV) | r20-release |
| Spare cells | 2% of cell area, every flop within 150 um | 2.12% (2.11% unused after the ECO), farthest 124.1 um from a group; from a group with a nand2 or a nor2 left, 164.4 um and 188.6 um | r20-release own checks |
| Decap | at least 60% of free row space | 70.0% | r20-release |
| Electrical limits | none over | 0 slew, 0 capacitance, 0 fanout pins | r20-release |
| Clock-pin slew, typical | at most 150 ps | 96.8 ps worst | r20-release |
| Global routing overflow | 0 | 0 (the ECO's 23 nets in its scratch session too) | r20-release |
| Router markers and antennas | 0 | 0 markers, 0 antenna nets (the ECO router's check and antenna report of its 23 nets: 0 and 0) | r20-release |
| LVS on the merged GDS | clean | clean (23 of 23 items) | r20-release |
| DRC on the merged GDS | clean | clean: the kit's KLayout rules with density pass on the merged GDS (3,725 s); 1,069 markers inside the kit's pad cells, where a bond pad meets its I/O cell, are not counted by the command and come from the kit's cells as delivered (`runs/pad-drc.rst`) | r20-release |
| Routing layers | Metal1 to Metal5 for signals | **open (tool row)**: the routing check counts the 67 signal bond-pad ports on TopMetal2; no routed wire lies above Metal5 (`scripts/check_floorplan.tcl` checks the flow's top routing layer) | r20-release |
| Power, workload | (for IR) | 66.8 mW (the workload window, below the peak workload), of which 14.9 mW is clock | r20-release |
| Core power, workload (power less pad cells) | at most 35.2 mW (goal) | 39.2 mW for release 2.2 (pending row: the baseline); 34.86 mW in r23-base and 34.91 mW in r23-eco, release 3.0's runs, which sign-off failed on one clock pin and on setup by 0.032 ns | r20-release, r23-base, r23-eco |
| Self-test on the final netlist | passes on all 11 memories, fails on a faulty one | passes; a stuck bit in a memory is detected and the memory named (own check) | r20-release own checks |
| Bench, coverage, mutants, gate simulation, equivalence, crossings | pass | pass (bench 16 items in 12 runs, run `status_clear` included; coverage 99.3% lines, 98.6% branches; mutants 26 of 30 and 19 of 20; gate simulation 24 of 24; equivalence and rtl against the changed RTL; crossings 14 of 14) | r20-release |

## Status

- Closed: specification, reference model, Murphi models, RTL of every unit,
  the bench, coverage and mutants, constraints for the three modes, scan with
  two chains and a lockup latch, the clock trunk and H-tree, clock skew and
  clock-pin slew, setup and hold in every mode and corner, slew and
  capacitance, antennas, spares, decap, routing, seal ring, fill, the merged
  GDS and the hand-off views; for release 2.2 the `status_clear` register
  (interface, integration notes, reference model, bench run `status_clear`,
  a unit testbench, design review rows S-1 to S-4) and its metal-only ECO
  with sign-off's `frozen` check on base layers and placement.
- Open for release 3.0, in `signoff/pending`: r23-base's slow register
  clock pin, and release 2.2's own core power against the new goal (its
  baseline). r22-first's antenna net and two SRAM pin misses are closed
  in r23-base (flow-only SRAM views, four antenna rounds). A repair after the antenna diodes in the
  global-route hook either stopped with `EST-0104` or lost setup in three
  trials and was taken out (`runs/r22-first.rst`, section Runs after
  r22-first). r23-base's core is 0.34 mW inside the goal. The link
  clock's tree sized off its port branches (`SANETSCH_LINK_SIZING=1`,
  run r23-link) saved another 0.34 mW but missed hold by 0.045 ns in
  shift at fast, and is off; the self-test engines' clock gates (about
  0.4 mW, an RTL change) are weighed in the plan and not taken.
- Open, in `signoff/pending`: the routing check's top-layer item for both
  configurations, `sanetsch` (release 2.1) and `sanetsch_eco` (release 2.2)
  (a `tool:` row: it counts the 67 signal bond-pad ports on TopMetal2). It
  was tried again with signoff 1.6d in r09-release, r16-release,
  r19-release and r20-release, with the same 67 ports.
- The metal ECO (`make metal-eco`, `flow/metal_eco.sh`): the patch rewires
  the spares' pins in release 2.1's database and frees the changed nets'
  wires; a scratch session read from the patched DEF holds every other net
  as special wiring (its patches too, and the 791 non-default-rule clock
  nets widened by their rule's extra spacing) so that the router sees only
  the changed nets, and their routes are copied back into the patched
  database by wire encoding. A first trial held neither the patches nor the
  rule spacing, and sign-off's routing check found four Metal2 spacing
  misses against held nets; the second passed. The fill is redone over the
  whole die by release 2.1's script, and the mask-change report shows it
  changed only inside the new wires' extent, about 300 x 270 um around the
  two groups (`runs/r20-release.rst`, section Masks). The stage stops on
  an antenna violation of a changed net (there was none), since it may not
  add a diode; it does not reroute such a net on other layers by itself.
- The `status_clear` cases: an error and a clear in the same core cycle
  cannot come from the ports (the parser never gives both in one cycle),
  so that case is tested by the unit testbench only
  (`scripts/config_regs_sim`, in CI); a top-level mutant that lets the
  clear win survives the bench. The case of a clear waiting in the payload
  FIFO while a dropped packet is discarded rests on the bench's timing
  today. The Murphi models do not model the register.
- Spares after the ECO: groups 37 and 36, beside the configuration
  registers, have no nand2 or nor2 left (group 36 one nand2). The spare
  report's farthest flip-flop from a group with a nand2 left is now
  164.4 um and with a nor2 left 188.6 um, over the 150 um that sized the
  groups; the 2% and 150 um checks still pass.
- What closed setup and the SRAM pins since release 1.0
  (`runs/r14-lanes.rst`, `runs/r16-release.rst`): a copy of the refinement
  unit's lane controls per bank column (RTL, with sign-off reports as its
  reason), no placement fences, and one more slew and capacitance repair on
  the global routes after the flow's last legalisation, which had moved SRAM
  pin drivers up to 320 um (`SANETSCH_GRT_REDESIGN`, on).
- Repeatable since commit 39b9694 (`runs/r18-repeat.rst`,
  `runs/r19-release.rst`): until then the tree stage's timer kept or
  dropped the paths from scan_in and scan_en from run to run on the same
  database, since the flow's constraints gave those ports budgets with
  `-reference_pin` again after the tree. The flow's budgets now name only
  their clock, and r19, r19b and r20-release's start rebuild gave the same
  database at 5 threads (another thread count was not tried for the flow).
  The ECO stage gave the same database on release 2.1's database in a trial
  and in r20-release, and its router the same result at 4 and 5 threads.
  The margins stay small: +0.100 ns setup on the pixel outputs in shift at
  fast, +0.065 ns hold.
- Tried and off by default (`runs/r10-fence.rst`, `runs/r12-release.rst`,
  `runs/r14-lanes.rst`): placement fences (`SANETSCH_FENCES=1`), flow-only
  SRAM views with limits a quarter tighter (`SANETSCH_FLOW_SRAM_VIEWS=1`:
  electrical passed but setup missed by 0.073 ns in sv1; on again since
  r23-base, where setup passed), rows closer to the
  macros' pinless edges (`SANETSCH_MACRO_MARGIN`: hold, clock-pin and SRAM
  pin misses), smaller clock tree buffers chosen by the tree builder
  (`SANETSCH_CTS_BUFFERS`: higher insertion and skew; release 3.0's flow
  sizes the built tree's buffers instead). Each of these trials ran before
  the flow repeated, so each result is one draw of a flow that varied from
  run to run.
- The flow leaves the pixel outputs out of its timing repair
  (`flow/post_cts.tcl`): with the slow and fast corners in one session, its
  view of the forwarded pix_clk mixes their latencies and shows misses of
  about 2.5 ns that neither corner has alone. The pixel clock branch's
  delay cells set the window, and sign-off times the outputs one corner at
  a time (worst +0.100 ns, shift, fast). The flow's view of that clock was
  not corrected.
- The routed repair stage (`make eco`, `flow/eco.tcl`) is not part of
  `make signoff`; in r23-eco it mended r23-base's slow clock pin with no
  trunk opens but lost 0.142 ns of setup, a loss not traced yet.
- The bench's workload window is below the requirements' peak workload (the
  link at 75.7%, the pixel port at 73.2%, the transform at 57.7% of full
  rate); the plan derives why the IR limit still holds with margin.
- Mutants: sign-off's mutant check passes. Its survivor notes name the
  parser's conditions (two), the pixel-side valid flag that reset release
  hides, the clock gate's test pin and the self-test compare that only a
  faulty memory shows; `runs/r08-closure.rst` records tests for the last two
  in a scratch copy of the bench (the bench may not reach inside the
  design, so they were not added; the self-test on the netlist and the scan
  shift simulation cover them) and where the others were argued equivalent.
- The integration notes give r20-release's port timing (pad delay,
  `pix_clk`, receive port, pixel outputs; `scripts/port_timing.tcl`, one
  corner per session and one thread, since with more threads this OpenROAD
  dropped the paths of 16 of the 17 receive inputs) and r19-release's
  supply, clock tree, scan and power figures (r20-release's equal them),
  and the self-test on r20-release's netlist.

## Using it

The project needs these installed tools: `signoff` (the sign-off command,
which judges every check; only its SIGNOFF PASS is signed off), OpenROAD
flow scripts with the ihp-sg13g2 platform in `/opt/orfs/flow`, Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout and the IHP SG13G2
kit in `$PDK_ROOT`. `make model` also installs `rumur` from Debian.

| Command | What it does |
|---|---|
| `make test` | The CI checks: reference model self-check; the configuration register unit test; `signoff --only lock,design,bench,coverage,mutants`; the flow through detailed placement; the placed-design check; `signoff --early` on the placed database; the floorplan and scan check. |
| `make own-checks` | The project's own checks on the final database: utilization, clock insertion and skew, spares, decap, scan shift simulation, four-state reset simulation, self-test on the netlist with good and faulty memories. |
| `make cases` | Regenerates the bench's cases in `tests/cases/` from the reference model. |
| `make model` | Runs the two Murphi models (outside CI). |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | Runs the flow up to that stage in `build/flow/` (variant `base`), from the current RTL. Release 2.2's layout does not come from these. |
| `make start` | Rebuilds release 2.1's final database and merged GDS from commit 39b9694's files in `build/release-2.1/` (`make finish` at 5 threads, about two hours) and stops unless the database's sha1 is r19-release's (0cf2eb0d...). A database already built from that commit with that sha1 is kept. |
| `make metal-eco` | The metal-only ECO on release 2.1's database, into the variant `metal`: `flow/status_clear.tcl` on spares, the changed nets routed around every other net, the flow's final stage (database, netlist, DEF, extraction), the merged GDS with seal ring and fill. About 15 minutes. |
| `make mask-change` | Lists the GDS layers that differ between release 2.1's merged GDS and the ECO's, with the changed area per layer, and fails on any front-end layer (`build/metal_eco/mask_change.rst`). |
| `make eco` | The routed repair on sign-off's extraction of `base`, into the variant `eco` (not part of `make signoff`; see Status). |
| `make handoff` | Writes the hand-off views of the final database of `base` into `build/handoff/`; `make signoff-2.2` writes release 2.2's from `metal`. |
| `make signoff` | Builds release 3.0 from a clean checkout: the full flow at 8 threads, the full sign-off of `signoff/sanetsch.toml` (`SIGNOFF_ARGS="--record -j 12"` for a release), the own checks, the hand-off views and the power breakdown. |
| `make signoff-2.2` | Builds release 2.2 from a clean checkout at 5 threads: `make start`, the changed RTL's synthesis (sign-off's reference for equivalence), `make metal-eco`, the full sign-off of `signoff/sanetsch_eco.toml`, the own checks on the ECO's database, the spare report of release 2.1's, the hand-off views and the mask-change report. Commit 0efbb92's `make signoff` is the same sequence. |
| `make power-breakdown` | Breaks a sign-off run's power down by group, unit, clock part, clock gate, SRAM and pad group (`POWER_SIGNOFF`, default `build/signoff/sanetsch`) into `build/power/breakdown.rst`. |
| `make power-estimate` | Estimates a stage's power at the workload (`POWER_STAGE`, default `5_1_grt`) from a sign-off run's activity (`POWER_ACTIVITY`). |

Release 2.1 is still built whole by its own sequence: `git checkout 8772e3d`
(whose `rtl/`, `flow/` and `constraints/` are commit 39b9694's) and
`make signoff`, which then rebuilds the chip, signs off
`signoff/sanetsch.toml`, runs the own checks and writes the hand-off views.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | `plan.rst` (specification with floorplan and clocking), `interface.rst` (ports, packets, registers), `integration.rst` (integration notes), `pinout.rst` (generated pinout), `design_review.rst`, `models.rst` |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level bench |
| `model/` | Python reference model, case generator, Murphi models |
| `tests/` | bench cases (generated), scan and four-state benches |
| `constraints/` | SDC for the modes `func`, `shift` and `mbist` |
| `flow/` | ORFS configuration and hook scripts (fences, flow-only SRAM views, row margins and tree buffers present but off by default), and the metal ECO stage with its patch |
| `scripts/` | CI driver, the project's own checks, the release 2.1 start, the mask-change report and measurement scripts |
| `signoff/` | sign-off configurations (`sanetsch.toml` for the flow's own layout, release 3.0's runs and release 2.1, `sanetsch_eco.toml` for release 2.2), locked limits, pending items |
| `runs/` | run table and run records |
