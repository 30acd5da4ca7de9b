# Sanetsch-RDD

Sanetsch-RDD is a remote-display tile decoder chip for a zero-client terminal,
in IHP SG13G2 at a 118 MHz core clock. It takes packets from a host network
processor on a 16-bit forwarded-clock link, rebuilds 16x16 tiles of 24-bit
pixels from arithmetic-coded lossless packets or from bit-plane refinements of
a 5/3 wavelet picture, and sends them in arrival order on a source-synchronous
pixel port. Release 3.0 has 28,615 standard cells at synthesis (sign-off's
synth_cells figure, 28,682, also counts the 67 signal pad cells; neither
counts the 20 supply pads or the eleven SRAMs) and eleven SRAM macros
inside a pad ring of 87 pads, on a 2,452 um square die. The die was sized
once from the netlist frozen at the plan's RTL freeze (Sanetsch-RDD plan,
section "RTL freeze"), and it never grows. The RTL changes since are
listed there: one with sign-off reports as its reason, and the
`status_clear` register, a product change.

![Routed chip, run r24-release (release 3.0)](runs/final.png)

Release 3.0 is the released design: run r24-release (`runs/r24-release.rst`),
the flow of commit cfad977 and the sign-off of commit 0e04aed, whose only
change is to `signoff/pending`. It is a power recovery on release 2.2's
die, pad ring, pinout and RTL. `make signoff SIGNOFF_ARGS="--record -j 12"`
built it from a clean checkout at eight threads: the flow, the full
sign-off, the own checks, the hand-off views and the power breakdown. The
verdict is **SIGNOFF OPEN**: 27 checks pass, and the one open item is the
routing check's top-layer item (the `tool:` row below), as in releases 2.1
and 2.2. Only SIGNOFF PASS is signed off, so the design is **not signed
off**. The core draws 34.975 mW at the bench's workload (the locked goal
`core_power_mw` is at most 35.2 mW), 10.7% below release 2.2's 39.163 mW;
the clock network fell from 14.948 to 9.602 mW, since the flow sizes each
core clock tree buffer to its loads after the tree is built
(`runs/r24-power-compare.rst` sets both releases' breakdowns side by
side). Every other target is held: setup +0.117 ns and hold +0.029 ns at
their worst, insertion 3.035 ns and skew 0.457 ns, clock-pin slew 94.2 ps,
IR drop 0.29%, DRC and LVS clean, own checks 7 of 7.

Release 3.0 took four runs. r22-first missed one antenna net and two SRAM
pins; r23-base mended those with four antenna rounds and flow-only SRAM
views with limits a quarter inside the kit's, but left one register clock
pin at 215 ps behind a 1.2 mm detour round a macro; r24-release gives such
far clock pins a buffer of their own at the tree stage. Run r23-link (the
link clock's tree sized too) saved 0.34 mW more but missed hold, and the
routed repair stage on r23-base (r23-eco) lost setup; neither is in the
release.

Release 2.2 (run r20-release, `runs/r20-release.rst`, commit 0efbb92) is
the previous release. It adds configuration register 0x04,
`status_clear`, which clears `status_error` with one configuration write
(Sanetsch-RDD interface, section Configuration packet), as a metal-only
ECO on release 2.1's layout: nine spare cells of two groups beside the
configuration registers are wired by `flow/status_clear.tcl`, and only
the 23 changed nets were routed. Its verdict was SIGNOFF OPEN with the same
tool row, and its figures equal release 2.1's; `make signoff-2.2`
rebuilds it. Release 3.0 carries the same RTL as a new synthesis and
layout, so its cells, tree and wires are new.

![Status clear ECO of release 2.2: new metal in red around spare groups 37 (top) and 36 (bottom), r20-release](runs/eco.png)

Release 2.1 is run r19-release (`runs/r19-release.rst`), commit 39b9694's
files; `make start` rebuilds its database to the same sha1. Figures below
come from r24-release unless the table names another run;
`runs/signoff.csv` holds the recorded figures of release 3.0
(configuration `sanetsch`) and release 2.2 (`sanetsch_eco`); release 2.1's
are in its commit's copy.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock setup, slow corner | 8.47 ns, slack at least 0 | +0.117 ns in func and mbist (coefficient bank 3 to the transform); worst over all modes and corners +0.117 ns | r24-release |
| Link and pixel clocks | 10 ns | met in every mode and corner (pixel outputs +0.164 ns at worst, shift, fast) | r24-release |
| Hold, every mode | at least 0 | met: +0.029 ns at fast (shift, the self-test handshake into the core's synchronizer; +0.058 ns in func), +0.109 ns at typical, +0.218 ns at slow | r24-release |
| Scan shift and capture | 40 ns | met | r24-release |
| Picture tile time | at most 320 core cycles | 304.6 cycles (pixel port bound; transform alone 266) | bench run `throughput` |
| Core utilization | 54% | 54.0% (scan netlist and macros, 526,056 um2 of cells); 59.2% with tree, repair, antenna and spare cells | r24-release own checks |
| Core clock insertion from the pad | at most 3.5 ns | 3.035 ns on sign-off's slow extraction | r24-release |
| Core clock skew | at most 0.6 ns | 0.457 ns over the register clock pins (0.599 ns with the SRAM clock pins), on sign-off's slow extraction; sign-off's clock_skew_ns figure, the spread of its sink arrivals over both trees in shift mode with the lockup latch's falling edge, reads 1.212 ns | r24-release |
| Static IR drop, VDD and VSS | at most 1.6% at the workload's power | 0.29% on VDD (3.43 mV), 0.25% on VSS (2.95 mV) | r24-release |
| Spare cells | 2% of cell area, every flop within 150 um | 2.23%, farthest 125.7 um from a group | r24-release own checks |
| Decap | at least 60% of free row space | 70.0% | r24-release |
| Electrical limits | none over | 0 slew, 0 capacitance, 0 fanout pins | r24-release |
| Clock-pin slew, typical | at most 150 ps | 94.2 ps worst | r24-release |
| Global routing overflow | 0 | 0 | r24-release |
| Router markers and antennas | 0 | 0 markers, 0 antenna nets | r24-release |
| LVS on the merged GDS | clean | clean (23 of 23 items) | r24-release |
| DRC on the merged GDS | clean | clean: the kit's KLayout rules with density pass on the merged GDS (3,683 s); 1,069 markers inside the kit's pad cells, where a bond pad meets its I/O cell, are not counted by the command and come from the kit's cells as delivered (`runs/pad-drc.rst`, release 2.1) | r24-release |
| Routing layers | Metal1 to Metal5 for signals | **open (tool row)**: the routing check counts the 67 signal bond-pad ports on TopMetal2; no routed wire lies above Metal5 (`scripts/check_floorplan.tcl` checks the flow's top routing layer) | r24-release |
| Core power, workload (power less pad cells) | at most 35.2 mW (goal) | 34.975 mW (release 2.2: 39.163 mW, the recovery's baseline, listed in `signoff/pending` for `sanetsch_eco`) | r24-release |
| Power, workload | (for IR) | 61.6 mW (the workload window, below the peak workload), of which 9.6 mW clock and 26.6 mW pad cells | r24-release |
| Self-test on the final netlist | passes on all 11 memories, fails on a faulty one | passes; a stuck bit in a memory is detected and the memory named (own check) | r24-release own checks |
| Bench, coverage, mutants, gate simulation, equivalence, crossings | pass | pass (bench 16 items in 12 runs; coverage 99.3% lines, 98.6% branches; mutants 26 of 30 and 19 of 20; gate simulation 24 of 24; equivalence and rtl; crossings 14 of 14) | r24-release |

## Status

- Closed: specification, reference model, Murphi models, RTL of every unit,
  the bench, coverage and mutants, constraints for the three modes, scan with
  two chains and a lockup latch, the clock trunk and H-tree, clock skew and
  clock-pin slew, setup and hold in every mode and corner, slew and
  capacitance, antennas, spares, decap, routing, seal ring, fill, the merged
  GDS and the hand-off views; for release 2.2 the `status_clear` register
  (interface, integration notes, reference model, bench run `status_clear`,
  a unit testbench, design review rows S-1 to S-4) and its metal-only ECO
  with sign-off's `frozen` check on base layers and placement; for release
  3.0 the power recovery (core 34.975 mW against the 35.2 mW goal, the
  plan's section Power at the workload, design review rows P-1 to P-11)
  with every other target held.
- Release 2.2's own core power against the new goal stands in
  `signoff/pending` for `sanetsch_eco` (39.2 mW, the recovery's baseline,
  which a metal-only ECO cannot take). In release 3.0 the smallest
  margins are hold +0.029 ns in shift at fast (the self-test handshake
  from the link domain into the core's synchronizer), setup +0.117 ns at
  slow and the core's 0.225 mW under the power goal. The far clock pin
  buffers of the tree stage delay their pins, which the balance does not
  take back: the latest register arrives at 3.035 ns against r23-base's
  2.916 ns, and the skew is 0.457 ns over the register clock pins (the own
  check's figure) and 0.599 ns with the SRAM clock pins, 1 ps inside
  0.6 ns. The link clock's tree sized off its port branches
  (`SANETSCH_LINK_SIZING=1`, run r23-link) saved another 0.34 mW but
  missed hold by 0.045 ns in shift at fast, and is off; the self-test
  engines' clock gates (about 0.4 mW, an RTL change) are weighed in the
  plan and not taken. A repair after the antenna diodes in the
  global-route hook either stopped with `EST-0104` or lost setup in three
  trials and was taken out (`runs/r22-first.rst`, section Runs after
  r22-first).
- Open, in `signoff/pending`: the routing check's top-layer item for both
  configurations, `sanetsch` (release 3.0, and release 2.1 before it) and
  `sanetsch_eco` (release 2.2) (a `tool:` row: it counts the 67 signal
  bond-pad ports on TopMetal2). It was tried again with signoff 1.6d in
  r09-release, r16-release, r19-release, r20-release, r23-base and
  r24-release, with the same 67 ports.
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
  Release 3.0's flow at 8 threads repeated too: r24-release's placement is
  r23-base's to the bit, and trial t6's tree stage on it is r24-release's
  to the bit.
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
  a time (worst +0.164 ns, shift, fast, in r24-release). The flow's view
  of that clock was not corrected.
- The routed repair stage (`make eco`, `flow/eco.tcl`) is not part of
  `make signoff`; in r23-eco it mended r23-base's slow clock pin with no
  trunk opens but lost 0.142 ns of setup. The loss is traced
  (`runs/r24-release.rst`): its slew, capacitance and fanout repair, on a
  view that finds misses where sign-off finds none, buffered the decoder
  loop's `context_one[1]` net. The stage was left as it is.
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
- The integration notes give release 3.0's figures from r24-release: port
  timing (pad delay, `pix_clk`, receive port, pixel outputs;
  `scripts/port_timing.tcl`, one corner per session and one thread, since
  with more threads this OpenROAD dropped the paths of 16 of the 17
  receive inputs), supply, clock tree, scan, self-test and power.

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
| `make signoff` | Builds release 3.0 from a clean checkout: the full flow at 8 threads, the full sign-off of `signoff/sanetsch.toml` (`SIGNOFF_ARGS="--record -j 12"` for a release), the own checks, the hand-off views and the power breakdown; about 1 h 40 min of flow and 1 h 30 min after it. |
| `make signoff-2.2` | Builds release 2.2 from a clean checkout at 5 threads: `make start`, the changed RTL's synthesis (sign-off's reference for equivalence), `make metal-eco`, the full sign-off of `signoff/sanetsch_eco.toml`, the own checks on the ECO's database, the spare report of release 2.1's, the hand-off views and the mask-change report. Commit 0efbb92's `make signoff` is the same sequence. |
| `make power-breakdown` | Breaks a sign-off run's power down by group, unit, clock part, clock gate, SRAM and pad group (`POWER_SIGNOFF`, default `build/signoff/sanetsch`) into `build/power/breakdown.rst`; `scripts/power_compare.py` sets two such breakdowns side by side (`runs/r24-power-compare.rst`). |
| `make power-estimate` | Estimates a stage's power at the workload (`POWER_STAGE`, default `5_1_grt`) from a sign-off run's activity (`POWER_ACTIVITY`). |

Release 3.0 is rebuilt from a clean checkout of main by
`make signoff SIGNOFF_ARGS="--record -j 12"` (r24-release ran it at
commits cfad977 and 0e04aed, whose flow files are the same). Release 2.2
is rebuilt by `make signoff-2.2` on main, or by `make signoff` at its
commit 0efbb92.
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
