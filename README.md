# Sanetsch-RDD

Sanetsch-RDD is a remote-display tile decoder chip for a zero-client terminal.
It takes packets from a host network processor on a 16-bit link with a
forwarded 100 MHz clock, rebuilds 16x16 tiles of 24-bit pixels from
arithmetic-coded lossless packets or from bit-plane refinements of a 5/3
wavelet picture, and sends them in arrival order on a source-synchronous
pixel port. It is built in IHP SG13G2 with a 118 MHz (8.47 ns) core clock:
28,853 standard cells at synthesis (sign-off's `synth_cells`, 28,920, also
counts the 67 signal pad cells), eleven SRAM macros, and a ring of 87 pads on
a 2,452 um square die.

Release 3.6 is run r34-release: the same RTL as releases 3.3 to 3.5 laid
out again with each clock gate copied for every cluster of its registers
that no macro separates. Release 3.5's core clock skew was 0.635 ns
against the specification's cap of 0.6 ns: the self-test engine's capture
gate stood across a coefficient bank from most of the registers that it
clocks, and their branch, routed round the bank, arrived late
(`runs/r34-release.rst`). Release 3.6 keeps release 3.5's antenna diode in
front of every SRAM input and the core ring's 5 um gap between its VDD and
VSS rings. It was built by one `make signoff SIGNOFF_ARGS="--record -j 12"`
from a clean checkout of 7c99b38 with an empty build folder. Its verdict
is **SIGNOFF OPEN** with 28 checks passed, the locked limits' check among
them: the one open item is the routing check's top-layer item, a `tool:`
row (a fault of the sign-off command, as in releases 2.1 to 3.5), so it is
**not signed off**, which only SIGNOFF PASS is. The core power at the
workload is 35.104 mW against the project's goal of 35.2 mW. Timing is met
in every mode and corner: setup +0.085 ns at slow and hold +0.029 ns at
fast. Every own check passes, the core clock's among them (skew 0.498 ns
against the specification's 0.6 ns, insertion 2.964 ns against 3.5 ns),
and both own checks on the GDS (antenna ratios with each diode and driver
counted from its own metal, and the kit's rule TM2.bR). The figures below
come from r34-release (commit 7c99b38) unless a row names another run;
release 3.5's (r33-release) stand beside them where they differ.

![Routed chip, run r34-release (release 3.6)](runs/final.png)

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | **SIGNOFF OPEN**: 28 checks pass, the lock and goals among them; routing is open on its `tool:` row alone (release 3.5: the same) | r34-release |
| Core clock setup, slow corner | 8.47 ns; release 3.2 aimed at +0.100 ns in func and mbist | +0.085 ns (coefficient bank 3's `A_DOUT` into the refine unit's `dout_word[82]`), the worst over every mode and corner, 15 ps below the aim (release 3.5: +0.096 ns; release 3.4: +0.073 ns) | r34-release |
| Link and pixel clocks | 10 ns | met in every mode and corner (pixel outputs +1.107 ns at worst in func mode, fast; +0.110 ns in shift mode, fast; release 3.5: +1.126 and +0.129 ns) | r34-release |
| Hold, every mode | at least 0; release 3.2 aimed at +0.030 ns | +0.029 ns at fast (the payload FIFO's `read_gray[8]` into its read pointer synchronizer, shift mode), 1 ps below the aim; +0.037 ns in func and mbist; +0.086 ns at typical, +0.141 ns at slow (release 3.5: +0.006 ns at fast) | r34-release |
| Scan shift and capture | 40 ns | met | r34-release |
| Routed repair stage | sees what sign-off sees; leaves no net open | a `func` pass, then a `shift` pass: each one's view of its input equals sign-off's (0 differences); the `func` pass took setup from -0.096 ns (sign-off's view of the flow's database) to +0.152 ns in its view and +0.085 ns at sign-off (32 cells resized, 28 link clock leaf buffers made `buf_8`, the 0.31 ns delay cell on the payload FIFO's `B_CLK` made a `buf_2`), the `shift` pass repaired hold in `shift` mode (-0.023 to +0.030 ns in its view, 6 cells added); every wire but the 44 and 20 nets that they routed again is as it was; sign-off's parasitics check passes | r34-release |
| SRAM input antenna diodes | a diode for each SRAM input on a signal or clock net | 2,308 placed before global placement, at most 52.1 um from their pins; 808 joined again to their pin's net after repair at global route | r34-release |
| Antenna ratios on the GDS, each diode and driver counted from its own metal (own check) | none over 200; a ratio up to 220 may stand | no gate at or over 200 on the routed repair stage's GDS (the kit's deck edited as the sign-off command's closing notes give it, 14 minutes) | r34-release own checks |
| TopMetal2 space beside a line wider than 5 um over more than 50 um (kit rule TM2.bR, own check) | 5 um | no pair closer | r34-release own checks |
| Picture tile time, picture tiles in at least two refinement slots in turn | at most 320 core cycles | 304.6 cycles (bench run `throughput`); when every tile reuses one slot, the row pass, the first packet and the further packet run in series, at least 128 + 64 + 128 = 320 cycles plus the pipeline latency between them | r34-release |
| Core utilization | 54% | 54.0% (scan netlist and macros); 59.7% with tree, repair, antenna and spare cells | r34-release own checks |
| Core clock insertion from the pad | at most 3.5 ns; 3.2 aimed at 3.035 ns | 2.964 ns (sign-off's slow extraction; the payload FIFO's write pointer synchronizer), within the aim (release 3.5: 3.222 ns; release 3.4: 3.060 ns) | r34-release own checks |
| Core clock skew | at most 0.6 ns (specification); 3.2 aimed at 0.55 ns | 0.498 ns, within the aim: coefficient bank 4's clock pins at 2.466 ns against the payload FIFO's write pointer synchronizer at 2.964 ns; 0.422 ns over the register clock pins (release 3.5: 0.635 and 0.535 ns; release 3.4: 0.582 and 0.495 ns) | r34-release own checks |
| Static IR drop, VDD and VSS | at most 1.6% at the workload's power | 0.26% on VDD (3.10 mV), 0.24% on VSS (2.86 mV) | r34-release |
| Spare cells | 2% of cell area, every flop within 150 um | 2.26%, farthest flop 124.5 um from a group | r34-release own checks |
| Decap | at least 60% of free row space | 69.2% (3.5: 68.6%) | r34-release own checks |
| Electrical limits | none over | 0 slew, 0 capacitance, 0 fanout pins | r34-release |
| Clock-pin slew, typical | at most 150 ps | 80.8 ps worst (3.5: 73.2 ps) | r34-release |
| Router markers and antennas | 0 | 0 markers, 0 antenna nets (the router's and sign-off's checks) | r34-release |
| LVS on the merged GDS | clean | clean (23 of 23 items) | r34-release |
| DRC on the merged GDS | clean | clean, with density (1,910 s); the 1,069 markers inside the kit's pad cells are not counted by the command (`runs/pad-drc.rst`) | r34-release |
| Routing layers | Metal1 to Metal5 for signals | **open (`tool:` row)**: the check counts the 67 signal bond-pad ports on TopMetal2; no routed wire lies above Metal5 | r34-release |
| Core power at the workload (power less pad cells) | at most 35.2 mW (goal) | 35.104 mW, under the goal (3.5: 35.053 mW; 3.4: 35.027 mW; 3.3: 35.300 mW; 2.2: 39.163 mW) | r34-release |
| Power at the workload | (for IR) | 62.75 mW, of which 9.75 mW clock network and 27.65 mW pad cells (3.5: 62.70, 9.74 and 27.65 mW) | r34-release |
| Self-test on the final netlist | passes on all 11 memories, fails on a faulty one | passes in 76,342 core cycles; a stuck bit is detected in each of three memories | r34-release own checks |
| Hand-off views | written | HANDOFF PASS; the port timing at each corner agrees with sign-off's on 86 of 86 lines (`scripts/port_timing.tcl`, run after `make signoff`) | r34-release |
| Bench, coverage, mutants, gate simulation, equivalence, crossings | pass | bench 16 of 16; coverage 99.3% of lines, 98.6% of branches; mutants 26 of 30 and 19 of 20; gate simulation 24 of 24; equivalence 6 of 6; crossings 13 of 13 | r34-release |

## Status

Closed: the specification, reference model and Murphi models, the RTL with
release 2.2's `status_clear` register and the receive and self-test fixes,
the bench, scan, the three modes' constraints, the clock trunk and H-tree,
and every target above but the routing layers' `tool:` row. Release 3.0
sized the clock tree's buffers (clock network 14.948 to 9.602 mW,
`runs/r24-release.rst`); release 3.1 drives far clock pins from ahead of
their leaf buffer (skew 0.599 to 0.519 ns, `runs/r26-release.rst`);
release 3.2 added the routed repair stage to `make signoff`
(`runs/r29-release.rst`). Release 3.3 laid out the fixed RTL with a wider
channel above the payload FIFO and repairs hold in `shift` mode in the
routed repair stage (`runs/r31-release.rst`); release 3.4 made 32 of the
link clock's `buf_16` leaf buffers `buf_8` (`runs/r32-release.rst`).
Release 3.5 puts an antenna diode in front of every SRAM input before
global placement and sets the core ring's two rings 5 um apart, with an
own check on the GDS for each of the two rules that release 3.4 broke; its
routed repair stage runs a `func` pass and then a `shift` pass, and brings
an SRAM's clock pin forward where a read path from it misses setup
(`runs/r33-release.rst`). Release 3.6 copies each clock gate for every
cluster of its registers that no macro separates, which brings the core
clock's skew from 0.635 to 0.498 ns (`runs/r34-release.rst`; Sanetsch-RDD
plan, sections Floorplan, Clock tree, Power and Routed repair).

Open, and not in `signoff/pending` because the sign-off command does not
judge them (the project's aims), not `tool:` items:
- Margins below release 3.2's aims, inside every limit: setup +0.085 ns
  (aim +0.100 ns), hold +0.029 ns (aim +0.030 ns).
- The core power's margin to its goal is 0.10 mW (35.104 against 35.2 mW).

Open, in `signoff/pending`:
- `sanetsch:routing:top_layer` and `sanetsch_eco:routing:top_layer`, a
  `tool:` row: the check counts the 67 signal bond-pad ports, 70 x 70 um pins
  on TopMetal2, as nets above Metal5; tried again on every release, last in
  r34-release with signoff 1.6d; `scripts/check_floorplan.tcl` checks the
  router's top layer.
- `sanetsch_eco:goals:core_power_mw`: release 2.2 draws 39.2 mW in the core,
  the baseline of the power recovery; a metal-only change cannot take it.

Known weaknesses, with the file and section that hold their detail:
- Setup margin: +0.085 ns, 11 ps less than release 3.5's +0.096 ns and
  12 ps more than release 3.4's +0.073 ns, on the same class of path
  (coefficient bank 3's read data into the refine unit's `dout_word`).
  The `func` pass's view after repair read +0.152 ns and sign-off
  +0.085 ns after its routing; that gap was not traced
  (`runs/r34-release.rst`, section Run).
- The core power's margin: 35.104 mW against release 3.5's 35.053 mW, on
  the same RTL and workload; the pad cells read 27.65 mW in both. The
  status, self-test and scan outputs toggle more than in release 3.4
  (27.6 against 26.7 mW of pad cells), likely since scan chain 1, stitched
  by location, ends on the pixel port's `pix_data[0]` register, which
  `scan_out[1]` then follows in func mode (not split out output by
  output; `doc/integration.rst`, section Power).
- The latest core clock sinks are the payload FIFO's write pointer
  synchronizer registers at 2.964 ns, 0.09 ns after the next latest and
  0.30 ns after the registers' mean. The tree stage's balance put a
  `buf_2` and a 0.31 ns delay cell ahead of their leaf buffer to bring them
  to the mean on placement estimates; on sign-off's extraction they
  overshoot it. Why that leaf net overshoots by more than others was not
  traced (`runs/r34-release.rst`, section Open).
- One core clock gate stands more than 150 um from the middle of its
  registers: the transform's `g_lane[1].u_high_gate` copy 16, 161 um,
  whose 32 registers lie in one cluster along a channel.
- The link clock's 18 leaf buffers behind a net with a non-default rule
  keep their `buf_16`, since the routed repair stage routes no such net;
  the tree builder gives such rules to the first nets of several link
  subtrees, though the plan's power table for release 3.0 says only the
  trunk and H-tree nets carry one (`runs/r32-release.rst`).
- The pixel outputs' setup in `shift` mode at fast is +0.110 ns (release
  3.5: +0.129 ns, release 3.4: +0.180 ns), not traced path by path.
- The SRAM input diodes are joined to their pins by the router; a route
  that joins a diode only from Metal3 or above leaves the macro's own
  Metal2 unprotected at Metal2, which for the self-test enables
  (`A_BIST_EN`, `B_BIST_EN`, ratio up to 204 from the macro's own wire)
  would be over the limit. The own antenna check finds none on release
  3.6's GDS; nothing in the flow prevents one.
- One buffer for each far cluster of SRAM read-data loads after global
  placement (`SANETSCH_READ_CLUSTERS=1`) fixed the coefficient banks'
  setup class at its cause in trials t4 and t5, but it has had no release
  run, so it stays off (`runs/r29-release.rst`, section Setup at its
  causes; on this floorplan, trial tP140c in `runs/r31-release.rst`).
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
- Repeatability: `make signoff` repeats at 8 threads: r34-repeat, a
  second run in another clean clone, reached the same flow and routed
  repair databases by sha1, the same sign-off figures (its record check
  passes against r34-release's `runs/signoff.csv`) and the same own
  checks; the merged GDS differs only in its records' timestamps
  (`runs/r34-release.rst`, section Repeat). Earlier runs repeated at 8
  threads (r25-repeat, r27-repeat, r28-rebuild, r29-release) and at 5
  (r19-release), some with a global route database that differed by sha1
  and equal figures. Other thread counts were not tried
  (`runs/r25-repeat.rst`).
- `make signoff-2.2` was not run again; release 2.2's layout keeps the
  core ring's 3 um gap, which breaks TM2.bR, and has no SRAM input diodes.

## Releases

| Release | Run | Commit | What changed | Rebuild |
|---|---|---|---|---|
| 3.6 | r34-release | 7c99b38 | each clock gate copied for every cluster of its registers that no macro separates; SIGNOFF OPEN on the `tool:` row only, core power 35.104 mW; every own check passes (clock skew 0.498 ns) | `make signoff SIGNOFF_ARGS="--record -j 12"` at 7c99b38 or later (run as one command from a clean checkout, and repeated in r34-repeat) |
| 3.5 | r33-release | bad1aad (flow), 036fa5d and a4ac18c (routed repair, sign-off), dfc6de3 (GDS own checks) | an antenna diode in front of every SRAM input, the core ring's rings 5 um apart, a `func` and a `shift` pass with an SRAM clock pin brought forward; SIGNOFF OPEN on the `tool:` row only, core power 35.053 mW; own check of the clock skew failed (0.635 ns) | not run as one command (`runs/r33-release.rst`, section Run) |
| 3.4 | r32-release | 0705f32 on r31-release's flow results | the link clock's 32 `buf_16` leaf buffers made `buf_8` in the routed repair stage; SIGNOFF OPEN on the `tool:` row only, core power 35.027 mW | `make signoff SIGNOFF_ARGS="--record -j 12"` at 0705f32 or later (not yet run from a clean checkout; see Known weaknesses) |
| 3.3 | r31-release | c424f81, b226ae8 | the receive and self-test fixes of the RTL; the payload FIFO's channel 140 um; the routed repair stage's `shift` pass; SIGNOFF FAIL on the core power goal (35.300 against 35.2 mW) | `make signoff SIGNOFF_ARGS="--record -j 12"` at b226ae8 or later (not yet run as one command; see Known weaknesses) |
| not released | r30-release | 8e9b37b | the same RTL with the FIFO's 100 um channel; setup -2.828 ns on the flow's database, routed repair not finished | `git checkout 772c7c9; make signoff SIGNOFF_ARGS="--record -j 12"` |
| 3.2 | r29-release | 9572b20 | setup margin: the routed repair stage inside `make signoff` | `git checkout 4aab374; make signoff SIGNOFF_ARGS="--record -j 12"` |
| 3.1 | r26-release | 9e66f82 | clock margin: far clock pins' buffers ahead of their leaf buffer | `git checkout 85ae1f2; make signoff SIGNOFF_ARGS="--record -j 12"` (rebuilt to the bit in r27-repeat) |
| 3.0 | r24-release | cfad977, 0e04aed | power recovery: sized clock buffers | `git checkout 326f1c5; make signoff SIGNOFF_ARGS="--record -j 12"` (rebuilt to the bit in r25-repeat) |
| 2.2 | r20-release | 0efbb92 | `status_clear` as a metal-only ECO on 2.1 | `git checkout 4aab374; make signoff-2.2` (its equivalence check compares with the RTL of the checkout) |
| 2.1 | r19-release | 39b9694, 8772e3d | a flow that repeats | `git checkout 8772e3d; make signoff` |
| 2.0 | r16-release | 9086f7a | per-column lane controls, repair on global routes | not rebuilt to the same database (`runs/r18-repeat.rst`) |
| 1.0 | r09-release | fa2be5f, 17a32b8 | first full chip; setup -0.198 ns | `make signoff` at 17a32b8 (the flow did not yet repeat) |

`runs/runs.rst` lists every run, and `runs/signoff.csv` holds the recorded
figures of release 3.6 (`sanetsch`) and release 2.2 (`sanetsch_eco`).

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
| `make signoff` | Builds the layout of the checkout: the flow and the routed repair stage at 8 threads, the full sign-off of the stage's database (`SIGNOFF_ARGS="--record -j 12"` for a release), the own checks, the hand-off views and the power breakdown. For release 3.6 (r34-release, one command from a clean checkout) the flow took 46 minutes to the merged GDS (detailed route 24), the `func` pass 16 and the `shift` pass 13 minutes, sign-off 32 minutes (DRC 32, beside the other checks), the own checks 23 minutes with the strict antenna deck 14 of them, the whole command 132 minutes. |
| `make signoff-2.2` | At commit 4aab374, builds release 2.2 at 5 threads: `make start`, the changed RTL's synthesis, `make metal-eco`, its sign-off, own checks, hand-off views and mask-change report. |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | Runs the flow to that stage in `build/flow/`. |
| `make own-checks` | Utilization, clock insertion and skew, spares, decap, scan shift, four-state reset and self-test on the final database, and on its GDS the TopMetal2 space beside wide lines (TM2.bR) and the antenna ratios with each diode and driver counted from its own metal. |
| `make handoff` | Writes the hand-off views into `build/handoff/`. |
| `make power-breakdown` | Breaks a sign-off run's power down by group, unit, clock part, SRAM and pad group. |
| `make power-estimate` | Estimates a stage's power from a sign-off run's activity. |
| `make eco` | The routed repair stage alone (part of `make signoff`): one pass for each mode in `ECO_MODES` (`func shift` by default), each on the last one's result, the last into the variant `eco`; each pass sizes the link clock's leaf buffers down (`ECO_LINK_LEAF_SIZING=1`, the default) and makes the delay cells on the clock path of an SRAM whose read path misses setup at sign-off buffers (`ECO_SRAM_CLOCK_ADVANCE=1`, the default). |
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
