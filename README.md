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

![Routed chip, run r09-release](runs/final.png)

The design is **not signed off**. Release 1.0 is run r09-release
(`runs/r09-release.rst`): the chip was rebuilt by `make signoff` from a clean
checkout of commit fa2be5f, and its flow database was signed off from a
clean checkout of commit 17a32b8, whose flow inputs are the same. The verdict
is SIGNOFF OPEN (25 checks pass; routing, slack, electrical and record are open), and every failing item stands in `signoff/pending` with its
figure and cause. Figures below come from r09-release unless the table names
another run.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock setup, slow corner | 8.47 ns, slack at least 0 | **-0.198 ns** on 18 endpoints, all in the decoder's one-cycle loop, TNS -1.046 ns; typical and fast met | r09-release |
| Link and pixel clocks | 10 ns | met in every mode and corner, the pixel outputs in shift too | r09-release |
| Hold, every mode | at least 0 | met in func, shift and mbist at slow, typical and fast | r09-release |
| Scan shift and capture | 40 ns | met | r09-release |
| Picture tile time | at most 320 core cycles | 304.6 cycles (pixel port bound; transform alone 266) | bench run `throughput` |
| Core utilization | 54% | 53.9% (scan netlist and macros) | r09-release own checks |
| Core clock insertion from the pad | at most 3.5 ns | 2.774 ns on sign-off's slow extraction | r09-release |
| Core clock skew | at most 0.6 ns | 0.304 ns over the register clock pins, 0.449 ns with the SRAM clock pins, on sign-off's slow extraction; sign-off's clock_skew_ns figure, the spread of its sink arrivals over both trees in shift mode with the lockup latch's falling edge, reads 1.248 ns | r09-release |
| Static IR drop, VDD and VSS | at most 1.6% at the workload's power | 0.33% on VDD (3.98 mV), 0.26% on VSS (3.11 mV) | r09-release |
| Spare cells | 2% of cell area, every flop within 150 um | 2.04%, farthest 124.6 um | r09-release |
| Decap | at least 60% of free row space | 70.0% | r09-release |
| Electrical limits | none over | **4 slew pins** (SRAM address and data inputs, up to 1.057 ns against 0.595 ns), **2 capacitance pins** (commit buffer 1's read data, up to 75.6 fF against 64 fF), 0 fanout | r09-release |
| Clock-pin slew, typical | at most 150 ps | met | r09-release |
| Global routing overflow | 0 | 0 | r09-release |
| Router markers and antennas | 0 | 0 markers, 0 antenna nets | r09-release |
| LVS on the merged GDS | clean | clean (23 of 23 items) | r09-release |
| DRC on the merged GDS | clean | clean: the kit's KLayout rules with density pass on the merged GDS (2,154 s); 1,069 markers inside the kit's pad cells, where a bond pad meets its I/O cell, are not counted by the command and come from the kit's cells as delivered (`runs/pad-drc.rst`) | r09-release |
| Power, workload | (for IR) | 68.2 mW (the workload window, below the peak workload), of which 15.8 mW is clock | r09-release |
| Self-test on the final netlist | passes on all 11 memories, fails on a faulty one | passes in 76,341 core cycles (zero-delay, the kit's SRAM models); a stuck bit in coefficient bank 4, transpose buffer 1 and commit buffer 0 is each detected and the memory named | r09-release |
| Bench, coverage, mutants, gate simulation, equivalence, crossings | pass | pass (bench 11 runs, coverage, 26 of 30 mutants caught and 2 proved equivalent, gate simulation 22 of 22, equivalence, crossings 14 of 14) | r09-release |

## Status

- Closed: specification, reference model, Murphi models, RTL of every unit
  (frozen), the bench (eleven runs on RTL and on both netlists), coverage and
  mutants, constraints for the three modes, scan with two chains and a lockup
  latch, the clock trunk and H-tree, clock skew and clock-pin slew, hold in
  every mode and corner, antennas, spares, decap, routing, seal ring, fill,
  the merged GDS and the hand-off views.
- Open, each in `signoff/pending`: setup by 198 ps on the decoder's
  one-cycle loop, whose cells lie on both sides of a bank row, four SRAM
  input pins' slew and two SRAM read-data pins' capacitance, the record, and
  the routing layer check, which counts the bond-pad ports (a fault of the
  command).
- Tried after release 1.0 and not taken (`runs/r10-fence.rst`,
  `runs/r12-release.rst`): placement fences that keep the decoder loop in
  one place (`flow/fences.tcl`, on with `SANETSCH_FENCES=1`) took the loop
  off the failing paths, but after routing the refinement unit's bank write
  data missed by 1.0 ns (r10-f3) and 1.669 ns (r12-release, with a second
  fence for the refinement unit's control); repair against SRAM views with
  limits a quarter tighter (`SANETSCH_FLOW_SRAM_VIEWS=1`) went with them and
  the SRAM pin misses moved and grew (up to 1.955 ns). Without those views
  (r13) the refinement unit still missed by 2.0 ns. The flow's default is
  r09-release's, and its placement matches r09-release's instance for
  instance (CI on 60c2b1d). The next step named in `runs/r12-release.rst` is
  an RTL copy of the refinement unit's lane controls per lane, with these
  reports as its reason.
- The routed repair stage (`make eco`, `flow/eco.tcl`) is not part of
  `make signoff`. Its detailed routing used to leave clock trunk and H-tree
  nets open: the router rerouted a stretch of such a net and dropped the
  rest of a long segment. It now reroutes those nets in full, and on
  r09-release's database (eco9) sign-off's parasitics check passes, but the
  stage leaves setup at -0.196 ns and the same six SRAM pins, its own
  estimates 0.23 ns off sign-off's (`runs/r12-release.rst`).
- The bench's workload window is below the requirements' peak workload (the
  link at 75.7%, the pixel port at 73.2%, the transform at 57.7% of full
  rate); the plan derives why the IR limit still holds with margin.
- Mutants: 26 of 30 caught, 2 proved equivalent; of the 4 survivors, three
  are argued equivalent, and two need a faulty memory or a raised clock-gate
  test pin, which only a test that reaches inside the design shows; the bench
  may not do that, and the self-test on the netlist and the scan shift
  simulation cover both (`runs/r08-closure.rst`).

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
| `flow/` | ORFS configuration and hook scripts (fences and flow-only SRAM views present but off by default) |
| `scripts/` | CI driver and the project's own checks |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table and run records |
