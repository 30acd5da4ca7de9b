# Sanetsch-RDD

Sanetsch-RDD is a remote-display tile decoder chip for a zero-client terminal,
in IHP SG13G2 at a 118 MHz core clock. It takes packets from a host network
processor on a 16-bit forwarded-clock link, rebuilds 16x16 tiles of 24-bit
pixels from arithmetic-coded lossless packets or from bit-plane refinements of
a 5/3 wavelet picture, and sends them in arrival order on a source-synchronous
pixel port. It has about 29,000 standard cells and eleven SRAM macros inside a
pad ring of 87 pads.

![Placed chip](runs/placed.png)

The design is **not signed off**. The figures below come from the runs named
in the table, on the commit given under "Status".

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 118 MHz (8.47 ns) | placed, slow corner: see runs | r02-place |
| Link and pixel clocks | 100 MHz | placed, slow corner: see runs | r02-place |
| Picture tile time | at most 320 core cycles | 304.6 cycles (pixel port bound) | bench run `throughput` |
| Core utilization | 54% | 54.0% (scan netlist and macros) | r02-place |
| Core clock insertion from the pad | at most 3.5 ns | not yet measured | |
| Core clock skew | at most 0.6 ns | not yet measured | |
| Static IR drop | at most 1.6% at the workload's power | not yet measured | |
| Spare cells | 2% of cell area, every flop within 150 um | not yet built | |
| Decap | at least 60% of free row space | not yet built | |
| DRC and LVS on the merged GDS | clean | not yet built | |

## Status

What is closed and what is open is kept in this section, in `runs/` and in
`signoff/pending`.

- Closed: specification, reference model, Murphi models, RTL of every unit,
  the self-checking bench (ten runs, all passing on RTL), constraints for the
  three modes, the flow through detailed placement with the own pad ring,
  floorplan, power grid and scan chains.
- Open: clock tree, routing, GDS, full sign-off.

## Using it

The project needs these installed tools: `signoff` (the sign-off command,
which judges every check; only its SIGNOFF PASS is signed off), OpenROAD
flow scripts with the ihp-sg13g2 platform in `/opt/orfs/flow`, Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout and the IHP SG13G2
kit in `$PDK_ROOT`. `make model` also installs `rumur` from Debian.

| Command | What it does |
|---|---|
| `make test` | The CI checks: reference model self-check; `signoff --only lock,design,bench,mutants`; the flow through detailed placement; the placed-design check; `signoff --early` on the placed database; the floorplan and scan check. |
| `make cases` | Regenerates the bench's cases in `tests/cases/` from the reference model. |
| `make model` | Runs the two Murphi models (outside CI). |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | Runs the flow up to that stage in `build/flow/`. |
| `make signoff` | Rebuilds the chip from a clean checkout and runs the full sign-off. |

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
