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

![Routed chip, run r05-freeze](runs/final.png)

The design is **not signed off**. The full `signoff run` of run r05-freeze
(database `base`, configuration of commit 8578616) ended SIGNOFF OPEN:
every failing item stands in `signoff/pending` with its figure and cause. The
figures below come from the runs named in the table (see `runs/`).

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock setup, slow corner | 8.47 ns, slack at least 0 | -1.634 ns, 124 endpoints (refine unit to banks, long nets from weak gates) | r05-freeze |
| Link and pixel clocks | 10 ns | met in func at every corner; pix_data[6] -0.254 ns in shift | r05-freeze |
| Hold, func | at least 0 | -1.747 ns slow, -0.372 ns fast, on up to 18 scan data pins (scan_in to the first chain flip-flops) | r05-freeze |
| Scan shift and capture | 40 ns | setup met (scan_en now a six-level tree); hold -0.023 ns at fast on 8 endpoints | r05-freeze |
| Picture tile time | at most 320 core cycles | 304.6 cycles (pixel port bound; transform alone 266) | bench run `throughput` |
| Core utilization | 54% | 53.9% (scan netlist and macros); 60.0% with tree, repair and spares | r05-freeze |
| Core clock insertion from the pad | at most 3.5 ns | 3.060 ns | r05-freeze |
| Core clock skew | at most 0.6 ns | 0.295 ns over the register clock pins (own script); sign-off's clock_skew_ns figure reads 1.346 ns | r05-freeze |
| Static IR drop, VDD and VSS | at most 1.6% at the workload's power | 0.37% on VDD, 0.25% on VSS | r05-freeze |
| Spare cells | 2% of cell area, every flop within 150 um | 2.09%, farthest 125.7 um | r05-freeze |
| Decap | at least 60% of free row space | 70.0% | r05-freeze |
| Global routing overflow | 0 | 0 | r05-freeze |
| Router markers | 0 | 0; one net over its antenna ratio (240.9 against 200) | r05-freeze |
| LVS on the merged GDS | clean | clean (23 of 23 items) | r05-freeze |
| DRC on the merged GDS | clean | clean: the kit's 863 KLayout rules with density pass, and the GDS matches the database; 1,069 markers inside the kit's pad cells, where a bond pad meets its I/O cell, are not counted by the command | r05-freeze |
| Power, peak workload | (for IR) | 66.9 mW | r05-freeze |
| Self-test on the final netlist | passes on all 11 memories, fails on a faulty one | passes (76,341 cycles); three stuck bits each detected | r05-freeze |
| Bench, coverage, mutants, gate simulation, equivalence, crossings | pass | pass | r05-freeze |

## Status

- Closed: specification, reference model, Murphi models, RTL of every unit
  (frozen), the bench (ten runs on RTL and on both netlists), coverage and
  mutants, constraints for the three modes, scan with two chains and a lockup
  latch, the scan enable tree, the clock trunk and H-tree, spares, decap,
  routing, seal ring, fill and the merged GDS, the die sized once at 54%.
- Open, each in `signoff/pending`: core clock setup after routing (-1.634 ns),
  func hold on the scan data pins fed from scan_in, one pixel output in
  shift, shift hold by 23 ps, electrical limits on long nets and two clock
  buffers with 16 loads, one clock pin's slew (170 ps), one antenna net, the
  record, and the routing layer check, which counts the bond-pad ports (a
  fault of the command).
- The routed repair stage (`make eco`, `flow/eco.tcl`) was tried once
  (r05-freeze, variant `eco1`) and made setup worse (-2.221 ns): its repair
  sized new buffers without wire estimates. It is not part of `make
  signoff`; the next round repairs on wire estimates of the new nets.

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
| `make eco` | One round of the routed repair on sign-off's extraction of `base`, into the variant `eco` (not yet part of `make signoff`; see Status). |
| `make signoff` | Rebuilds the chip from a clean checkout to the merged GDS, runs the full sign-off and the own checks. |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | `plan.rst` (specification with floorplan and clocking), `interface.rst` (ports, packets, registers), `design_review.rst`, `models.rst` |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level bench |
| `model/` | Python reference model, case generator, Murphi models |
| `tests/` | bench cases (generated), scan and four-state benches |
| `constraints/` | SDC for the modes `func`, `shift` and `mbist` |
| `flow/` | ORFS configuration and hook scripts |
| `scripts/` | CI driver and the project's own checks |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table and run records |
