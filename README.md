# Sanetsch-RDD

Sanetsch-RDD is a remote-display tile decoder chip for a zero-client terminal,
in IHP SG13G2 at a 118 MHz core clock. It takes packets from a host network
processor on a 16-bit forwarded-clock link, rebuilds 16x16 tiles of 24-bit
pixels from arithmetic-coded lossless packets or from bit-plane refinements of
a 5/3 wavelet picture, and sends them in arrival order on a source-synchronous
pixel port. It has 28,729 standard cells at synthesis and eleven SRAM macros
inside a pad ring of 87 pads, on a 2,448 um square die.

![Routed chip, run r04-route](runs/final.png)

The design is **not signed off**. The full `signoff run` of run r04-route
failed on the items that now stand in `signoff/pending`, each with its figure
and cause. The figures below come from the runs named in the table, on the
configuration of commit c1f3297 (see `runs/`). Equivalence, the RTL proof,
crossings and the sdc check were run again with `--only` after their
configuration was corrected, and pass.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock setup, slow corner | 8.47 ns, slack at least 0 | -2.269 ns, 141 endpoints (refine unit to banks) | r04-route |
| Link and pixel clocks | 10 ns | met at every corner | r04-route |
| Hold, fast corner | at least 0 | met in func and mbist; -0.228 ns in shift | r04-route |
| Scan shift and capture | 40 ns | setup -11.55 ns (scan_en buffer chain) | r04-route |
| Picture tile time | at most 320 core cycles | 304.6 cycles (pixel port bound; transform alone 266) | bench run `throughput` |
| Core utilization | 54% | 54.2% (scan netlist and macros); 60.0% with tree, repair and spares | r04-route |
| Core clock insertion from the pad | at most 3.5 ns | 3.065 ns | r04-route |
| Core clock skew | at most 0.6 ns | 0.302 ns | r04-route |
| Static IR drop, VDD and VSS | at most 1.6% at the workload's power | 0.28% | r04-route |
| Spare cells | 2% of cell area, every flop within 150 um | 2.11%, farthest 135 um | r04-route |
| Decap | at least 60% of free row space | 70.0% | r04-route |
| Global routing overflow | 0 | 0 | r04-route |
| Router markers | 0 | 0; one net over its antenna ratio | r04-route |
| LVS on the merged GDS | clean | clean (24 of 24 items) | r04-route |
| DRC on the merged GDS | clean | 14 fill rules fail on the own metal fill (MxFil width and spacing); every other rule passes | r04-route |
| Power, peak workload | (for IR) | 66.4 mW | r04-route |
| Self-test on the final netlist | passes on all 11 memories, fails on a faulty one | passes (76,341 cycles); three stuck bits each detected | r04-route |
| Bench, coverage, mutants, gate simulation, equivalence, crossings | pass | pass | r04-route |

## Status

- Closed: specification, reference model, Murphi models, RTL of every unit,
  the bench (ten runs on RTL and on both netlists), coverage and mutants,
  constraints for the three modes (sign-off's sdc, constrained and exceptions
  checks pass), scan with two chains and a lockup latch, the clock trunk and
  H-tree, spares, decap, routing, seal ring, fill and the merged GDS.
- Open, each in `signoff/pending`: core clock setup after routing, the scan
  enable's buffer chain in shift, shift-mode hold between the domains,
  electrical limits on the self-test's reduce nets and a few others, one clock
  pin's slew, one antenna net, DRC markers on the own metal fill,
  utilization 0.2 points over 54%, and the
  routing layer check, which counts the bond-pad ports (a fault of the
  command). RTL freeze is not declared yet.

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
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | Runs the flow up to that stage in `build/flow/`. |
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
