# Sanetsch-RDD

Sanetsch-RDD is a remote-display tile decoder chip for a zero-client terminal,
in IHP SG13G2 at a 118 MHz core clock. It takes packets from a host network
processor on a 16-bit forwarded-clock link, rebuilds 16x16 tiles of 24-bit
pixels from arithmetic-coded lossless packets or from bit-plane refinements of
a 5/3 wavelet picture, and sends them in arrival order on a source-synchronous
pixel port. It has 28,729 standard cells at synthesis and eleven SRAM macros
inside a pad ring of 87 pads, on a 2,452 um square die. The RTL is frozen
(Sanetsch-RDD plan, section "RTL freeze"), and the die was sized once
from the frozen netlist.

![Routed chip, run r07-release](runs/final.png)

The design is **not signed off**. The figures below come from run r07-release
(`runs/r07-release.rst`): `make signoff` from a clean checkout, on a commit
history that was lost with the machine it ran on, whose flow and sign-off
inputs are those of this history's commit 584799d and later (the flow, the
constraints and the sign-off configuration as committed here). The verdict
was SIGNOFF OPEN (23 checks pass; routing, antenna, slack, clocks, electrical
and record are open), and every failing item stands in `signoff/pending`
with its figure and cause. Figures below come from r07-release unless the
table names another run.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock setup, slow corner | 8.47 ns, slack at least 0 | -0.093 ns on 2 endpoints (coefficient bank 4's read into the transform), TNS -0.105 ns; +1.3 ns and more at typical and fast | r07-release |
| Link and pixel clocks | 10 ns | met in every mode and corner, the pixel outputs in shift too | r07-release |
| Hold, every mode | at least 0 | -0.009 ns at fast on 1 endpoint (bank 3's address); slow and typical met | r07-release |
| Scan shift and capture | 40 ns | setup met; hold as above | r07-release |
| Picture tile time | at most 320 core cycles | 304.6 cycles (pixel port bound; transform alone 266) | bench run `throughput` |
| Core utilization | 54% | 53.9% (scan netlist and macros) | r05-freeze (same netlist) |
| Core clock insertion from the pad | at most 3.5 ns | 3.121 ns on sign-off's extraction (3.143 ns on estimates) | r07-release |
| Core clock skew | at most 0.6 ns | **0.645 ns** over the register clock pins at the slow corner on sign-off's extraction (missed; 0.386 ns on placement estimates, which the release's own checks used), 0.779 ns with the SRAM clock pins; sign-off's clock_skew_ns figure, the spread of its sink arrivals over both trees in shift mode with the lockup latch's falling edge, reads 1.263 ns | r07-release |
| Static IR drop, VDD and VSS | at most 1.6% at the workload's power | 0.34% on VDD, 0.26% on VSS | r07-release |
| Spare cells | 2% of cell area, every flop within 150 um | 2.04%, farthest 124.3 um | r07-release |
| Decap | at least 60% of free row space | 70.0% | r07-release |
| Electrical limits | none over | 6 slew pins (SRAM address pins, 1.174 ns against 0.595 ns), 3 capacitance pins (SRAM read data, 68.6 fF against 64 fF), 0 fanout | r07-release |
| Clock-pin slew, typical | at most 150 ps | 380 ps on 5 pins of one leaf net | r07-release |
| Global routing overflow | 0 | 0 | r07-release |
| Router markers | 0 | 0; one net over its antenna ratio (228.4 against 200) | r07-release |
| LVS on the merged GDS | clean | clean (23 of 23 items) | r07-release |
| DRC on the merged GDS | clean | clean: the kit's KLayout rules with density pass on the merged GDS; 1,069 markers inside the kit's pad cells, where a bond pad meets its I/O cell, are not counted by the command and come from the kit's cells as delivered (`runs/pad-drc.rst`) | r07-release |
| Power, workload | (for IR) | 68.1 mW (the workload window, below the peak workload) | r07-release |
| Self-test on the final netlist | passes on all 11 memories, fails on a faulty one | passes in 76,341 cycles (zero-delay); a stuck bit in each macro type is detected and the memory named | r07-release |
| Bench, coverage, mutants, gate simulation, equivalence, crossings | pass | pass (bench 11 runs, coverage, 26 of 30 mutants caught and 2 proved equivalent, gate simulation 22 of 22, equivalence, crossings 14 of 14) | r07-release |

## Status

- Closed: specification, reference model, Murphi models, RTL of every unit
  (frozen), the bench (eleven runs on RTL and on both netlists), coverage and
  mutants, constraints for the three modes, scan with two chains and a lockup
  latch, the clock trunk and H-tree with the SRAM clock pins delayed toward
  the registers, spares,
  decap, routing, seal ring, fill, the merged GDS and the hand-off views.
  The flow's wire estimates are fitted to sign-off's extraction
  (`runs/r06-correlate.rst`), and the flow now times and repairs the receive
  and scan inputs, which closed every hold miss of r05-freeze.
- Open, each in `signoff/pending`: setup by 93 ps on two SRAM read paths,
  hold by 9 ps on one SRAM address pin, six SRAM address pins' slew and three
  read-data pins' capacitance, one leaf clock net's slew, the core clock
  skew on extracted parasitics (0.645 ns against 0.6 ns, judged by the own
  script), one antenna net, the record, and the routing layer check, which counts the bond-pad ports (a
  fault of the command).
- The routed repair stage (`make eco`, `flow/eco.tcl`) now times its new nets
  on incremental global routes and reroutes only them. On r06-route it took
  setup from -0.814 to -0.098 ns but made hold at fast worse; on the release
  database its first round broke the reset tree's recovery check
  (`runs/r06-eco.rst`). It is not part of `make signoff`.
- The bench's workload window is below the requirements' peak workload (the
  link at 75.7%, the pixel port at 73.2%, the transform at 57.7% of full
  rate); the plan derives why the IR limit still holds with margin.
- Mutants: 26 of 30 caught, 2 proved equivalent; of the 4 survivors, three
  are argued equivalent and one needs a faulty memory that the sign-off bench
  cannot hold (the self-test on the netlist catches it). See
  `runs/r07-release.rst`.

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
| `make eco` | One round of the routed repair on sign-off's extraction of `base`, into the variant `eco` (not part of `make signoff`; see Status). |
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
| `flow/` | ORFS configuration and hook scripts |
| `scripts/` | CI driver and the project's own checks |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table and run records |
