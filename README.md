# Sanetsch-RDD

Sanetsch-RDD is a remote-display tile decoder chip for a zero-client terminal,
in IHP SG13G2 at a 118 MHz core clock. It takes packets from a host network
processor on a 16-bit forwarded-clock link, rebuilds 16x16 tiles of 24-bit
pixels from arithmetic-coded lossless packets or from bit-plane refinements of
a 5/3 wavelet picture, and sends them in arrival order on a source-synchronous
pixel port. It has 28,860 standard cells at synthesis and eleven SRAM macros
inside a pad ring of 87 pads, on a 2,452 um square die. The die was sized
once from the netlist frozen at the plan's RTL freeze (Sanetsch-RDD plan,
section "RTL freeze"), and it never grows; the one RTL change since, with
sign-off reports as its reason, is listed there.

![Routed chip, run r19-release](runs/final.png)

Release 2.1 is run r19-release (`runs/r19-release.rst`). The chip was
rebuilt by `make finish` (5 threads, the flow's default) from a clean
checkout of commit 39b9694's files (cloned before that commit's message
was reworded, so under another hash), and
signed off there with `signoff run --record` and the hand-off views; the
own checks ran on the same results from commit 5a183d1, which changes only
the self-test simulation's progress report. The verdict is **SIGNOFF
OPEN**: 27 checks pass and one item is open, the routing check's top-layer
item, which counts the 67 signal bond-pad ports on TopMetal2 (a fault of
the command, a `tool:` row in `signoff/pending`). Only SIGNOFF PASS is
signed off, so the design is **not signed off**. The own checks pass (7 of
7) and the hand-off views were written. The flow now repeats exactly: a
second clean build of the same commit, r19b, made the same database at
every stage. Figures below come from r19-release unless the table names
another run; `runs/signoff.csv` holds its recorded figures.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock setup, slow corner | 8.47 ns, slack at least 0 | +0.208 ns in func and mbist; worst over all modes and corners +0.100 ns (shift, fast, a pixel output) | r19-release |
| Link and pixel clocks | 10 ns | met in every mode and corner | r19-release |
| Hold, every mode | at least 0 | met: +0.065 ns at fast, +0.117 ns at typical, +0.193 ns at slow | r19-release |
| Scan shift and capture | 40 ns | met | r19-release |
| Picture tile time | at most 320 core cycles | 304.6 cycles (pixel port bound; transform alone 266) | bench run `throughput` |
| Core utilization | 54% | 54.0% (scan netlist and macros, 527,119 um2 of cells); 60.3% with tree, repair, antenna and spare cells | r19-release own checks |
| Core clock insertion from the pad | at most 3.5 ns | 2.774 ns on sign-off's slow extraction | r19-release |
| Core clock skew | at most 0.6 ns | 0.417 ns over the register clock pins, 0.567 ns with the SRAM clock pins, on sign-off's slow extraction; sign-off's clock_skew_ns figure, the spread of its sink arrivals over both trees in shift mode with the lockup latch's falling edge, reads 1.123 ns | r19-release |
| Static IR drop, VDD and VSS | at most 1.6% at the workload's power | 0.33% on VDD (3.95 mV), 0.25% on VSS (2.99 mV) | r19-release |
| Spare cells | 2% of cell area, every flop within 150 um | 2.12%, farthest 124.1 um | r19-release |
| Decap | at least 60% of free row space | 70.0% | r19-release |
| Electrical limits | none over | 0 slew, 0 capacitance, 0 fanout pins | r19-release |
| Clock-pin slew, typical | at most 150 ps | 96.8 ps worst | r19-release |
| Global routing overflow | 0 | 0 | r19-release |
| Router markers and antennas | 0 | 0 markers, 0 antenna nets | r19-release |
| LVS on the merged GDS | clean | clean (23 of 23 items) | r19-release |
| DRC on the merged GDS | clean | clean: the kit's KLayout rules with density pass on the merged GDS (3,202 s); 1,069 markers inside the kit's pad cells, where a bond pad meets its I/O cell, are not counted by the command and come from the kit's cells as delivered (`runs/pad-drc.rst`) | r19-release |
| Routing layers | Metal1 to Metal5 for signals | **open (tool row)**: the routing check counts the 67 signal bond-pad ports on TopMetal2; no routed wire lies above Metal5 (`scripts/check_floorplan.tcl` checks the flow's top routing layer) | r19-release |
| Power, workload | (for IR) | 66.8 mW (the workload window, below the peak workload), of which 14.9 mW is clock | r19-release |
| Self-test on the final netlist | passes on all 11 memories, fails on a faulty one | passes; a stuck bit in a memory is detected and the memory named (own check) | r19-release own checks |
| Bench, coverage, mutants, gate simulation, equivalence, crossings | pass | pass (bench 15 items, coverage, mutants, gate simulation 22 of 22, equivalence, crossings 14 of 14) | r19-release |

## Status

- Closed: specification, reference model, Murphi models, RTL of every unit,
  the bench, coverage and mutants, constraints for the three modes, scan with
  two chains and a lockup latch, the clock trunk and H-tree, clock skew and
  clock-pin slew, setup and hold in every mode and corner, slew and
  capacitance, antennas, spares, decap, routing, seal ring, fill, the merged
  GDS and the hand-off views.
- Open, in `signoff/pending`: the routing check's top-layer item (a `tool:`
  row: it counts the bond-pad ports). It was tried again with signoff 1.6d
  on r09-release's database, in r16-release and in r19-release, with the
  same 67 ports.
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
  `-reference_pin` again after the tree, so the repair after the tree
  differed between runs. r18, a clean rebuild of release 2.0's inputs,
  failed the electrical check on two SRAM address pins (0.635 ns against
  0.595 ns) and one SRAM output (65.0 fF against 64 fF) where r16-release
  had passed. The flow's budgets now name only their clock, and r19 and
  r19b gave the same database at every stage at 5 threads (another thread
  count was not tried). The margins stay small: +0.100 ns setup on the
  pixel outputs in shift at fast, +0.065 ns hold.
- Tried and off by default (`runs/r10-fence.rst`, `runs/r12-release.rst`,
  `runs/r14-lanes.rst`): placement fences (`SANETSCH_FENCES=1`), flow-only
  SRAM views with limits a quarter tighter (`SANETSCH_FLOW_SRAM_VIEWS=1`:
  electrical passed but setup missed by 0.073 ns), rows closer to the
  macros' pinless edges (`SANETSCH_MACRO_MARGIN`: hold, clock-pin and SRAM
  pin misses), smaller clock tree buffers (`SANETSCH_CTS_BUFFERS`: higher
  insertion and skew). Each of these trials ran before the flow repeated,
  so each result is one draw of a flow that varied from run to run.
- The flow leaves the pixel outputs out of its timing repair
  (`flow/post_cts.tcl`): with the slow and fast corners in one session, its
  view of the forwarded pix_clk mixes their latencies and shows misses of
  about 2.5 ns that neither corner has alone. The pixel clock branch's
  delay cells set the window, and sign-off times the outputs one corner at
  a time (worst +0.100 ns, shift, fast, r19-release). The flow's view of
  that clock was not corrected.
- The routed repair stage (`make eco`, `flow/eco.tcl`) is not part of
  `make signoff`; its last trial (r14-fence, slew and capacitance repair
  only) moved a new buffer 310 um in legalisation and lost setup, and was
  stopped.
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
- The integration notes give r19-release's supply, clock tree, scan and
  power figures; the receive-port, pad-delay and pixel output figures there
  still name r09-release or r07-release and were not measured again.

## Using it

The project needs these installed tools: `signoff` (the sign-off command,
which judges every check; only its SIGNOFF PASS is signed off), OpenROAD
flow scripts with the ihp-sg13g2 platform in `/opt/orfs/flow`, Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout and the IHP SG13G2
kit in `$PDK_ROOT`. `make model` also installs `rumur` from Debian.

| Command | What it does |
|---|---|
| `make test` | The CI checks: reference model self-check; `signoff --only lock,design,bench,coverage,mutants`; the flow through detailed placement; the placed-design check; `signoff --early` on the placed database; the floorplan and scan check. |
| `make own-checks` | The project's own checks on the final database: utilization, clock insertion and skew, spares, decap, scan shift simulation, four-state reset simulation, self-test on the netlist with good and faulty memories. |
| `make cases` | Regenerates the bench's cases in `tests/cases/` from the reference model. |
| `make model` | Runs the two Murphi models (outside CI). |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | Runs the flow up to that stage in `build/flow/` (variant `base`). |
| `make eco` | The routed repair on sign-off's extraction of `base`, into the variant `eco` (not part of `make signoff`; see Status). |
| `make handoff` | Writes the hand-off views of the final database into `build/handoff/`: merged GDS, LEF, Liberty per corner, netlists, SPEF per corner and each mode's SDC. |
| `make signoff` | Rebuilds the chip from a clean checkout to the merged GDS, runs the full sign-off and the own checks, and writes the hand-off views. |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | `plan.rst` (specification with floorplan and clocking), `interface.rst` (ports, packets, registers), `integration.rst` (integration notes), `pinout.rst` (generated pinout), `design_review.rst`, `models.rst` |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level bench |
| `model/` | Python reference model, case generator, Murphi models |
| `tests/` | bench cases (generated), scan and four-state benches |
| `constraints/` | SDC for the modes `func`, `shift` and `mbist` |
| `flow/` | ORFS configuration and hook scripts (fences, flow-only SRAM views, row margins and tree buffers present but off by default) |
| `scripts/` | CI driver and the project's own checks |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table and run records |
