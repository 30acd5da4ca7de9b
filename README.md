# Sanetsch-RDD

Sanetsch-RDD is a remote-display tile decoder chip for a zero-client terminal.
It takes packets from a host network processor on a 16-bit link with a
forwarded 100 MHz clock, rebuilds 16x16 tiles of 24-bit pixels from
arithmetic-coded lossless packets or from bit-plane refinements of a 5/3
wavelet picture, and sends them in arrival order on a source-synchronous
pixel port. It is built in IHP SG13G2 with a 118 MHz (8.47 ns) core clock:
28,615 standard cells at synthesis (sign-off's `synth_cells`, 28,682, also
counts the 67 signal pad cells), eleven SRAM macros, and a ring of 87 pads on
a 2,452 um square die.

Release 3.1 is run r26-release, with the flow and sign-off of commit
9e66f82. Its verdict is **SIGNOFF OPEN**: every check passes but the routing
check's top-layer item, a `tool:` row, so release 3.1 is **not signed off**.
Release 3.1 is release 3.0 (r24-release) with one change in the clock tree
stage, which takes the core clock's skew over the register and SRAM clock
pins from 0.599 to 0.519 ns. The figures below come from r26-release unless
a row names another run; release 3.0's figures stand beside them where they
differ.

![Routed chip, run r26-release (release 3.1)](runs/final.png)

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass, the lock check among them; routing is open on its `tool:` row only (release 3.0: the same, r24-release and r25-repeat); the same again in r27-repeat, release 3.1 rebuilt | r26-release |
| Core clock setup, slow corner | 8.47 ns, slack at least 0 | +0.026 ns (coefficient bank 3 to the refine unit's `dout_word[93]`, a long data net routed with 0.42 pF), the worst over every mode and corner (release 3.0: +0.117 ns) | r26-release |
| Link and pixel clocks | 10 ns | met in every mode and corner (pixel outputs +0.145 ns at worst, shift, fast; release 3.0: +0.164 ns) | r26-release |
| Hold, every mode | at least 0 | +0.044 ns at fast (commit unit into commit buffer 1, func and shift), +0.093 ns at typical, +0.175 ns at slow (release 3.0: +0.029 ns at fast) | r26-release |
| Scan shift and capture | 40 ns | met | r26-release |
| Picture tile time | at most 320 core cycles | 304.6 cycles (bench run `throughput`), set by the pixel port's 257 beats a tile (Sanetsch-RDD plan, section Budgets) | r26-release |
| Core utilization | 54% | 54.0% (scan netlist and macros); 59.2% with tree, repair, antenna and spare cells | r26-release own checks |
| Core clock insertion from the pad | at most 3.5 ns | 2.921 ns (sign-off's slow extraction; release 3.0: 3.035 ns) | r26-release own checks |
| Core clock skew | at most 0.6 ns; release 3.1 aims at 0.55 ns | 0.519 ns over the register and SRAM clock pins, the figure that the plan counts and the own check judges (release 3.0: 0.599 ns); 0.370 ns over the register clock pins alone (3.0: 0.457 ns); sign-off's `clock_skew_ns`, the spread over both trees in shift mode with the lockup latch's falling edge, reads 1.129 ns | r26-release own checks |
| Static IR drop, VDD and VSS | at most 1.6% at the workload's power | 0.25% on VDD (3.05 mV), 0.22% on VSS (2.66 mV) | r26-release |
| Spare cells | 2% of cell area, every flop within 150 um | 2.24%, farthest flop 125.7 um from a group | r26-release own checks |
| Decap | at least 60% of free row space | 70.0% | r26-release own checks |
| Electrical limits | none over | 0 slew, 0 capacitance, 0 fanout pins | r26-release |
| Clock-pin slew, typical | at most 150 ps | 79.8 ps worst (release 3.0: 94.2 ps) | r26-release |
| Global routing overflow | 0 | 0 | r26-release |
| Router markers and antennas | 0 | 0 markers, 0 antenna nets | r26-release |
| LVS on the merged GDS | clean | clean (23 of 23 items) | r26-release |
| DRC on the merged GDS | clean | clean, with density (1,786 s); the 1,069 markers inside the kit's pad cells are not counted by the command (`runs/pad-drc.rst`) | r26-release |
| Routing layers | Metal1 to Metal5 for signals | **open (`tool:` row)**: the check counts the 67 signal bond-pad ports on TopMetal2; no routed wire lies above Metal5 | r26-release |
| Core power at the workload (power less pad cells) | at most 35.2 mW (goal) | 34.927 mW (release 3.0: 34.975 mW; release 2.2: 39.163 mW) | r26-release |
| Power at the workload | (for IR) | 61.5 mW, of which 9.56 mW clock network and 26.6 mW pad cells | r26-release |
| Self-test on the final netlist | passes on all 11 memories, fails on a faulty one | passes; a stuck bit is detected in each of three memories | r26-release own checks |
| Bench, coverage, mutants, gate simulation, equivalence, crossings | pass | bench 16 of 16; coverage 99.3% of lines, 98.6% of branches; mutants 26 of 30 and 19 of 20; gate simulation 24 of 24; equivalence 6 of 6; crossings 14 of 14 | r26-release |

## Status

Closed: the specification, reference model and Murphi models, the RTL of
every unit with release 2.2's `status_clear` register, the bench, scan with
two chains and a lockup latch, the three modes' constraints, the clock trunk
and H-tree, and every target above but the routing layers' `tool:` row. Release 3.0 is a power recovery on release
2.2's die, pad ring, pinout and RTL: its clock tree buffers are sized to
their loads, which took the clock network from 14.948 to 9.602 mW
(`runs/r24-release.rst`, section Power before and after). Release 3.1 keeps
release 3.0's placement and drives the far clock pins' own buffers from the
net ahead of their leaf buffer, so that they no longer arrive a stage late:
the skew over the register and SRAM clock pins fell from 0.599 to 0.519 ns
and the insertion delay from 3.035 to 2.921 ns (`runs/r26-release.rst`,
sections Cause and Fix).

Open, in `signoff/pending`:
- `sanetsch:routing:top_layer` and `sanetsch_eco:routing:top_layer`, a
  `tool:` row: the check counts the 67 signal bond-pad ports, 70 x 70 um pins
  on TopMetal2, as nets above Metal5. It was tried again on every release
  since 1.0, last in r26-release, with the same 67 ports;
  `scripts/check_floorplan.tcl` checks the router's top layer in its place.
- `sanetsch_eco:goals:core_power_mw`: release 2.2 draws 39.2 mW in the core,
  the baseline of the power recovery; a metal-only change cannot take it.

Known weaknesses, with the file and section that hold their detail:
- Setup +0.026 ns at slow, coefficient bank 3's read data into the refine
  unit's `dout_word[93]`: a `buf_4` drives loads up to 700 um apart, and
  the route came out at 0.42 pF against 0.25 pF in release 3.0 (+0.117 ns
  there); hold +0.044 ns at fast into commit buffer 1, where the flow's
  hold repair left one delay cell against two in release 3.0
  (`runs/r26-release.rst`, section Setup and hold below release 3.0). The
  routed repair stage does not recover the setup margin: on release 3.1's
  database (r26-eco) it read -0.041 ns at sign-off (`runs/r27-repeat.rst`,
  section r26-eco).
- Skew with the SRAM clock pins is 0.519 ns, 31 ps inside release 3.1's
  aim of 0.55 ns; it is now set by a gated tree of the refine unit that is
  a level deeper than most, against transpose buffer 1's clock pins
  (`runs/r26-release.rst`, section Release 3.0 against release 3.1).
- The core is 0.273 mW under its power goal (`runs/r26-release.rst`,
  section Release 3.0 against release 3.1).
- The flow leaves the pixel outputs out of its timing repair, since its
  two-corner view of `pix_clk` mixes the corners' latencies; only sign-off,
  one corner at a time, times them (Sanetsch-RDD plan, section Clock tree).
- The bench's workload is below the peak workload, so the IR limit at the
  peak is derived, not measured (Sanetsch-RDD plan, section Power).
- The routed repair stage (`make eco`) is outside `make signoff`, and it
  loses setup: on r23-base (-0.032 ns) and on release 3.1's database
  (r26-eco, -0.041 ns) its design repair buffered the decoder loop's nets;
  in r26-eco the fanout misses that it repaired exist only with antenna
  diodes counted as fanout, as its timer counts them and sign-off does not,
  and it also left `core_clk_trunk_1_net` open (`runs/r24-release.rst`, section
  What failed on the way; `runs/r27-repeat.rst`, section r26-eco).
- Mutant survivors: the parser's two conditions and the pixel-side valid
  flag that reset release hides are argued equivalent
  (`runs/r07-release.rst`, section Mutants and the self-test); the clock
  gate's test pin and the self-test compare are caught only by the scan
  shift simulation and the self-test on the netlist (`runs/r08-closure.rst`,
  section Mutants); the `status_clear` mutant and the cases that only the
  unit testbench reaches (`runs/r20-release.rst`, section What is open).
- L, the transform's lanes per plane, is fixed at 2 in the RTL and is not a
  parameter, since the transpose buffers carry L = 2's rate and synthesis
  came 7% under the planned cells; no other value was built (Sanetsch-RDD
  plan, section Core and die size).
- Release 2.2 only: the spares that its ECO used leave a nand2 or nor2 up to
  188.6 um from a flop (`runs/r20-release.rst`, section Spares before and after).
- The flow repeats at 8 threads (r25-repeat rebuilt r24-release's database
  to the bit) and at 5 (r19-release, r19b); other thread counts were not
  tried (`runs/r25-repeat.rst`, section Repeatability). Release 3.1 repeats
  too: r27-repeat, from a second clean checkout, rebuilt every flow
  database but the global route's to the bit, the merged GDS with the same
  geometry, and sign-off, own checks, hand-off views and breakdown with the
  same figures (`runs/r27-repeat.rst`, section Repeatability).

## Releases

| Release | Run | Commit | What changed | Rebuild |
|---|---|---|---|---|
| 1.0 | r09-release | fa2be5f (flow), 17a32b8 (sign-off) | first full chip; setup -0.198 ns, six SRAM pins and the `tool:` row open | `make signoff` at 17a32b8 (the flow did not yet repeat) |
| 2.0 | r16-release | 9086f7a | lane controls copied per bank column, repair on the global routes; only the `tool:` row open | not rebuilt to the same database: a later build of its inputs failed three SRAM pins (`runs/r18-repeat.rst`) |
| 2.1 | r19-release | 39b9694 (files), 8772e3d | a flow that repeats; only the `tool:` row open | `git checkout 8772e3d; make signoff` |
| 2.2 | r20-release | 0efbb92 | `status_clear` as a metal-only ECO on release 2.1 | `make signoff-2.2` on main |
| 3.0 | r24-release | cfad977 (flow), 0e04aed (sign-off) | power recovery: a new layout with sized clock buffers | `git checkout 326f1c5; make signoff SIGNOFF_ARGS="--record -j 12"` (release 3.0's flow and sign-off files, as rebuilt to the bit in r25-repeat) |
| 3.1 | r26-release | 9e66f82 | clock margin: far clock pins' buffers driven from ahead of their leaf buffer | `make signoff SIGNOFF_ARGS="--record -j 12"` on a clean checkout of main (rebuilt to the bit in r27-repeat) |

`runs/runs.rst` lists every run, and `runs/signoff.csv` holds the recorded
figures of release 3.1 (`sanetsch`) and release 2.2 (`sanetsch_eco`).

## Using it

You need these installed tools: `signoff`, the sign-off command, which
judges every check (only its SIGNOFF PASS is signed off, and where it is
wrong the item stays open as a `tool:` row in `signoff/pending`); OpenROAD
flow scripts with the ihp-sg13g2 platform in `/opt/orfs/flow`; Yosys with
read_slang; OpenROAD; Verilator; Icarus Verilog; KLayout; and the IHP SG13G2
kit in `$PDK_ROOT`. `make model` also installs `rumur` from Debian.

| Command | What it does |
|---|---|
| `make test` | The CI checks: the model's self-check, the configuration register unit test, `signoff --only lock,design,bench,coverage,mutants`, the flow to detailed placement, the placed-design check, `signoff --early` and the floorplan and scan check. |
| `make signoff` | Builds release 3.1: the flow at 8 threads, the full sign-off (`SIGNOFF_ARGS="--record -j 12"` for a release), the own checks, the hand-off views and the power breakdown; 97 minutes on a 15-core machine (r26-release; 108 minutes in r27-repeat with a 4-thread trial beside it; 87 minutes for release 3.0 with nothing else running, r25-repeat). |
| `make signoff-2.2` | Builds release 2.2 at 5 threads: `make start`, the changed RTL's synthesis, `make metal-eco`, its sign-off, own checks, hand-off views and mask-change report. |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | Runs the flow to that stage in `build/flow/`. |
| `make own-checks` | Utilization, clock insertion and skew, spares, decap, scan shift, four-state reset and self-test on the final database. |
| `make handoff` | Writes the hand-off views into `build/handoff/`. |
| `make power-breakdown` | Breaks a sign-off run's power down by group, unit, clock part, SRAM and pad group. |
| `make power-estimate` | Estimates a stage's power from a sign-off run's activity. |
| `make eco` | The routed repair stage (outside `make signoff`). |
| `make start`, `metal-eco`, `mask-change` | Release 2.1's database, the metal ECO on it, and its mask-change report. |
| `make cases`, `make model` | Regenerates the bench's cases; runs the Murphi models (outside CI). |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | plan (specification, floorplan, clocking), interface, integration notes, generated pinout, design review, models |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | top-level bench; generated cases, scan and four-state benches |
| `model/` | Python reference model, case generator, Murphi models |
| `constraints/` | SDC for the modes `func`, `shift` and `mbist` |
| `flow/` | ORFS configuration, hook scripts and the metal ECO stage |
| `scripts/` | CI driver, own checks, release 2.1 start, measurement scripts |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `runs/` | run table, run records, layout picture |
