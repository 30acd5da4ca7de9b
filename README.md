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

The RTL on main differs from release 3.2's in two places: the receive
logic discards a word in the last cycle of the 64-cycle window after a
reset, and the self-test keeps a faulty link port's result when
`link_rst_n` is pulsed at the hand-over between its engines (interface
specification, sections Resets and Requests that meet). This RTL has been
laid out once, in run r30-release, and is **not signed off**: the flow's
database misses setup at slow by 2.828 ns (69 endpoints, wire in the
refine unit and at the payload FIFO), and the routed repair stage had
taken its own view to -0.265 ns but had not finished routing when the run
was stopped (`runs/r30-release.rst`). The table below is release 3.2's,
the last layout with a full sign-off, which holds the RTL before the two
changes.

Release 3.2 is run r29-release, with the flow and sign-off of commit
9572b20. Its verdict is **SIGNOFF OPEN**: every check passes but the routing
check's top-layer item, a `tool:` row, so release 3.2 is **not signed off**.
Release 3.2 is release 3.1 (r26-release) with the routed repair stage
inside `make signoff`: the stage times the flow's database as sign-off does,
repairs on sign-off's extraction, and routes only what it changed, which
takes setup at slow from +0.026 to +0.123 ns. The figures below come from
r29-release unless a row names another run; release 3.1's stand beside
them where they differ.

![Routed chip, run r29-release (release 3.2)](runs/final.png)

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass, the lock check among them; routing is open on its `tool:` row only (releases 3.0 and 3.1: the same) | r29-release |
| Core clock setup, slow corner | 8.47 ns; release 3.2 aims at +0.100 ns in func and mbist | +0.123 ns (coefficient bank 3's `A_DOUT[17]` into the transform's `row_word[81]`), the worst over every mode and corner (release 3.1: +0.026 ns; 3.0: +0.117 ns) | r29-release |
| Link and pixel clocks | 10 ns | met in every mode and corner (pixel outputs +0.145 ns at worst, shift, fast) | r29-release |
| Hold, every mode | at least 0; release 3.2 aims at +0.030 ns | +0.044 ns at fast (commit unit into commit buffer 1, func and shift), +0.093 ns at typical, +0.175 ns at slow (the same in release 3.1) | r29-release |
| Scan shift and capture | 40 ns | met | r29-release |
| Routed repair stage | sees what sign-off sees; leaves no net open | its view of the flow's database equals sign-off's in 42 items (45 lie outside it, each with its reason); every wire but the 25 nets it routed again is as it was; sign-off's parasitics check passes | r29-release |
| Picture tile time, picture tiles in at least two refinement slots in turn | at most 320 core cycles | 304.6 cycles (bench run `throughput`); when every tile reuses one slot, the row pass, the first packet and the further packet run in series, at least 128 + 64 + 128 = 320 cycles plus the pipeline latency between them | r29-release |
| Core utilization | 54% | 54.0% (scan netlist and macros); 59.2% with tree, repair, antenna and spare cells | r29-release own checks |
| Core clock insertion from the pad | at most 3.5 ns; 3.2 aims at 3.035 ns | 2.926 ns (sign-off's slow extraction; release 3.1: 2.921 ns) | r29-release own checks |
| Core clock skew | at most 0.6 ns; 3.2 aims at 0.55 ns | 0.524 ns over the register and SRAM clock pins, the figure that the plan counts (3.1: 0.519 ns); 0.376 ns over the register clock pins (3.1: 0.370 ns); sign-off's `clock_skew_ns`, over both trees in shift mode, 1.129 ns | r29-release own checks |
| Static IR drop, VDD and VSS | at most 1.6% at the workload's power | 0.25% on VDD (3.05 mV), 0.22% on VSS (2.67 mV) | r29-release |
| Spare cells | 2% of cell area, every flop within 150 um | 2.24%, farthest flop 125.7 um from a group | r29-release own checks |
| Decap | at least 60% of free row space | 69.8% (3.1: 70.0%) | r29-release own checks |
| Electrical limits | none over | 0 slew, 0 capacitance, 0 fanout pins | r29-release |
| Clock-pin slew, typical | at most 150 ps | 79.8 ps worst | r29-release |
| Router markers and antennas | 0 | 0 markers, 0 antenna nets | r29-release |
| LVS on the merged GDS | clean | clean (23 of 23 items) | r29-release |
| DRC on the merged GDS | clean | clean, with density (1,864 s); the 1,069 markers inside the kit's pad cells are not counted by the command (`runs/pad-drc.rst`) | r29-release |
| Routing layers | Metal1 to Metal5 for signals | **open (`tool:` row)**: the check counts the 67 signal bond-pad ports on TopMetal2; no routed wire lies above Metal5 | r29-release |
| Core power at the workload (power less pad cells) | at most 35.2 mW (goal) | 34.918 mW (3.1: 34.927 mW; 2.2: 39.163 mW) | r29-release |
| Power at the workload | (for IR) | 61.5 mW, of which 9.56 mW clock network and 26.6 mW pad cells | r29-release |
| Self-test on the final netlist | passes on all 11 memories, fails on a faulty one | passes; a stuck bit is detected in each of three memories | r29-release own checks |
| Bench, coverage, mutants, gate simulation, equivalence, crossings | pass | bench 16 of 16; coverage 99.3% of lines, 98.6% of branches; mutants 26 of 30 and 19 of 20; gate simulation 24 of 24; equivalence 6 of 6; crossings 14 of 14 | r29-release |

## Status

Closed: the specification, reference model and Murphi models, the RTL with
release 2.2's `status_clear` register, the bench, scan, the three modes'
constraints, the clock trunk and H-tree, and every target above but the
routing layers' `tool:` row. Release 3.0 sized the clock tree's buffers
(clock network 14.948 to 9.602 mW, `runs/r24-release.rst`); release 3.1
drives far clock pins from ahead of their leaf buffer (skew 0.599 to
0.519 ns, `runs/r26-release.rst`). Release 3.2 keeps release 3.1's flow and
layout and adds the routed repair stage to `make signoff`: it times as
sign-off does, repairs on sign-off's extraction (8 cells resized), routes
only the nets it changed with every other wire held, and checks that the
clock tree and every other wire are as they were (`runs/r29-release.rst`;
Sanetsch-RDD plan, section Routed repair).

Open, and not in `signoff/pending` because they are misses, not
`tool:` items: the layout of main's RTL (r30-release) misses setup by
2.828 ns at slow and hold by 0.037 ns at fast on the flow's database, with
two slew pins and one capacitance pin over and a core power of 35.933 mW
against the goal of 35.2 mW; DRC, LVS and the other checks of that
database pass. Its routed repair, the sign-off of the repaired database,
the own checks and the hand-off views were not finished
(`runs/r30-release.rst`, sections Cause and Not run).

Open, in `signoff/pending`:
- `sanetsch:routing:top_layer` and `sanetsch_eco:routing:top_layer`, a
  `tool:` row: the check counts the 67 signal bond-pad ports, 70 x 70 um pins
  on TopMetal2, as nets above Metal5; tried again on every release, last in
  r29-release; `scripts/check_floorplan.tcl` checks the router's top layer.
- `sanetsch_eco:goals:core_power_mw`: release 2.2 draws 39.2 mW in the core,
  the baseline of the power recovery; a metal-only change cannot take it.

Known weaknesses, with the file and section that hold their detail:
- Setup margin +0.123 ns comes from the routed repair, which resized the
  drivers (`dout_word[93]` +0.026 to +0.689 ns); the cause of the
  coefficient banks' class, one placement buffer for loads 700 um apart, is
  placed as in 3.1. One buffer for each far cluster of loads after global
  placement fixed it at its cause in trials t4 and t5 (t5: +0.134 ns
  without the routed repair, four threads), but it has had no release run,
  so it stays off (`runs/r29-release.rst`, section Setup at its causes).
- After repair the stage's own view reads estimates on every net its
  incremental global route touched, so it was optimistic by 32 ps on setup
  and 41 ps on hold against sign-off (`runs/r29-release.rst`, section
  Release 3.1 against release 3.2).
- Skew with the SRAM clock pins is 0.524 ns, 26 ps inside the aim of
  0.55 ns, set by a refine unit gated tree a level deeper than most against
  transpose buffer 1's clock pins (`runs/r26-release.rst`); the core is
  0.282 mW under its power goal.
- The pixel outputs are timed only by sign-off, one corner at a time: the
  flow's and the stage's two-corner views of `pix_clk` mix the corners'
  latencies (Sanetsch-RDD plan, sections Clock tree and Routed repair).
- The bench's workload is below the peak, so the IR limit at the peak is
  derived, not measured (Sanetsch-RDD plan, section Power).
- Mutant survivors: two argued equivalent (`runs/r07-release.rst`), two
  caught only by the scan and self-test simulations (`runs/r08-closure.rst`),
  the `status_clear` mutant (`runs/r20-release.rst`, section What is open).
- L, the transform's lanes per plane, is fixed at 2 in the RTL (plan,
  section Core and die size); release 2.2's ECO spares leave a gate up to
  188.6 um from a flop (`runs/r20-release.rst`).
- Repeatability: the flow repeats at 8 threads (r25-repeat, r27-repeat,
  and r28-rebuild and r29-release here, each equal to r26-release's flow
  databases but the global route's) and at 5 (r19-release); the routed
  repair stage gave the same final database in trial t3c and r29-release.
  Other thread counts were not tried (`runs/r25-repeat.rst`).

## Releases

| Release | Run | Commit | What changed | Rebuild |
|---|---|---|---|---|
| not released | r30-release | 8e9b37b | receive discard window and self-test hand-over fixes in the RTL; setup -2.828 ns on the flow's database, routed repair not finished | `make signoff SIGNOFF_ARGS="--record -j 12"` on a clean checkout of main |
| 3.2 | r29-release | 9572b20 | setup margin: the routed repair stage inside `make signoff` | `git checkout 4aab374; make signoff SIGNOFF_ARGS="--record -j 12"` |
| 3.1 | r26-release | 9e66f82 | clock margin: far clock pins' buffers ahead of their leaf buffer | `git checkout 85ae1f2; make signoff SIGNOFF_ARGS="--record -j 12"` (rebuilt to the bit in r27-repeat) |
| 3.0 | r24-release | cfad977, 0e04aed | power recovery: sized clock buffers | `git checkout 326f1c5; make signoff SIGNOFF_ARGS="--record -j 12"` (rebuilt to the bit in r25-repeat) |
| 2.2 | r20-release | 0efbb92 | `status_clear` as a metal-only ECO on 2.1 | `git checkout 4aab374; make signoff-2.2` (its equivalence check compares with the RTL of the checkout) |
| 2.1 | r19-release | 39b9694, 8772e3d | a flow that repeats | `git checkout 8772e3d; make signoff` |
| 2.0 | r16-release | 9086f7a | per-column lane controls, repair on global routes | not rebuilt to the same database (`runs/r18-repeat.rst`) |
| 1.0 | r09-release | fa2be5f, 17a32b8 | first full chip; setup -0.198 ns | `make signoff` at 17a32b8 (the flow did not yet repeat) |

`runs/runs.rst` lists every run, and `runs/signoff.csv` holds the recorded
figures of release 3.2 (`sanetsch`) and release 2.2 (`sanetsch_eco`).

## Using it

You need these installed tools: `signoff`, the sign-off command, which
judges every check (only its SIGNOFF PASS is signed off, and where it is
wrong the item stays open as a `tool:` row in `signoff/pending`); OpenROAD
flow scripts with the ihp-sg13g2 platform in `/opt/orfs/flow`; Yosys with
read_slang; OpenROAD; Verilator; Icarus Verilog; KLayout; and the IHP SG13G2
kit in `$PDK_ROOT`. `make model` also installs `rumur` from Debian.

| Command | What it does |
|---|---|
| `make test` | The CI checks: the model's self-check, the configuration register unit test, the receive discard window unit test, the RTL self-test with link resets at the hand-over, the routed repair agreement self-test, `signoff --only lock,design,bench,coverage,mutants`, the flow to detailed placement, the placed-design check, `signoff --early` and the floorplan and scan check. |
| `make signoff` | Builds the layout of the checkout: the flow and the routed repair stage at 8 threads, the full sign-off of the stage's database (`SIGNOFF_ARGS="--record -j 12"` for a release), the own checks, the hand-off views and the power breakdown; 115 minutes on a 15-core machine for release 3.2 (r29-release), and more than 4 hours for main's RTL, whose flow took 145 minutes to GDS (r30-release). |
| `make signoff-2.2` | At commit 4aab374, builds release 2.2 at 5 threads: `make start`, the changed RTL's synthesis, `make metal-eco`, its sign-off, own checks, hand-off views and mask-change report. |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | Runs the flow to that stage in `build/flow/`. |
| `make own-checks` | Utilization, clock insertion and skew, spares, decap, scan shift, four-state reset and self-test on the final database. |
| `make handoff` | Writes the hand-off views into `build/handoff/`. |
| `make power-breakdown` | Breaks a sign-off run's power down by group, unit, clock part, SRAM and pad group. |
| `make power-estimate` | Estimates a stage's power from a sign-off run's activity. |
| `make eco` | The routed repair stage alone (part of `make signoff`), into the variant `eco`. |
| `make start`, `metal-eco`, `mask-change` | Release 2.1's database, the metal ECO on it, and its mask-change report. |
| `make cases`, `make model` | Regenerates the bench's cases; runs the Murphi models (outside CI). |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | plan (specification, floorplan, clocking), interface, integration notes, generated pinout, design review, models |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | top-level bench; generated cases, unit, self-test, scan and four-state benches |
| `model/` | Python reference model, case generator, Murphi models |
| `constraints/` | SDC for the modes `func`, `shift` and `mbist` |
| `flow/` | ORFS configuration, hook scripts, the routed repair stage and the metal ECO |
| `scripts/` | CI driver, own checks, release 2.1 start, measurement scripts |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `runs/` | run table, run records, layout picture |
