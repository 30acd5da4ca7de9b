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

Release 3.4 is run r32-release: release 3.3's layout (main's RTL, in
which the receive logic discards a word in the last cycle of the 64-cycle
window after a reset and the self-test keeps a faulty link port's result
when `link_rst_n` is pulsed at the hand-over between its engines;
interface specification, sections Resets and Requests that meet), in which
the routed repair stage sizes 32 of the link clock's leaf buffers from
`buf_16` down to `buf_8` before its `shift` pass. Its verdict is
**SIGNOFF OPEN** with 27 checks passed: the one open item is the routing
check's top-layer item, a `tool:` row (a fault of the sign-off command, as
in releases 2.1 to 3.2), so it is **not signed off**, which only SIGNOFF
PASS is. The core power at the workload is 35.027 mW against the
project's goal of 35.2 mW (release 3.3: 35.300 mW, over it). Timing is met
in every mode and corner, with less margin than release 3.2's own aims:
setup +0.073 ns at slow (aim +0.100 ns) and hold +0.003 ns at fast (aim
+0.030 ns). The figures below come from r32-release (commit 0705f32's
`make signoff` on r31-release's flow results, whose flow files it keeps)
unless a row names another run; release 3.3's (r31-release) and release
3.2's (r29-release) stand beside them where they differ.

![Routed chip, run r32-release (release 3.4)](runs/final.png)

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | **SIGNOFF OPEN**: 27 checks pass, goals among them; routing is open on its `tool:` row alone; lock reads N/A in the run, since the locked limits were not beside its checkout, and passes (3 of 3) in a run of its own with them beside it (release 3.3: SIGNOFF FAIL on the core power; release 3.2: SIGNOFF OPEN, 28 passed, the `tool:` row only) | r32-release |
| Core clock setup, slow corner | 8.47 ns; release 3.2 aimed at +0.100 ns in func and mbist | +0.073 ns (coefficient bank 5's `A_DOUT[2]` into the refine unit's `dout_word[2]`), the worst over every mode and corner, below the aim (release 3.2: +0.123 ns) | r32-release |
| Link and pixel clocks | 10 ns | met in every mode and corner (pixel outputs +1.177 ns at worst in func mode, fast; +0.180 ns in shift mode, fast; release 3.3: +1.216 and +0.219 ns; the pixel port's registers hang on the smaller leaf buffers, the likely cause, not traced path by path) | r32-release |
| Hold, every mode | at least 0; release 3.2 aimed at +0.030 ns | +0.003 ns at fast (the commit unit's `write_even[1]` into commit buffer 0's `A_DIN[1]`, func, mbist and shift), below the aim; +0.047 ns at typical, +0.125 ns at slow (release 3.2: +0.044 ns at fast) | r32-release |
| Scan shift and capture | 40 ns | met | r32-release |
| Routed repair stage | sees what sign-off sees; leaves no net open | `shift` pass with the link clock's leaf sizing: its view of the flow's database equals sign-off's (0 differences); 32 leaf buffers made `buf_8`, six hold delay cells; every wire but the 56 nets it routed again is as it was; sign-off's parasitics check passes | r32-release |
| Picture tile time, picture tiles in at least two refinement slots in turn | at most 320 core cycles | 304.6 cycles (bench run `throughput`); when every tile reuses one slot, the row pass, the first packet and the further packet run in series, at least 128 + 64 + 128 = 320 cycles plus the pipeline latency between them | r32-release |
| Core utilization | 54% | 54.0% (scan netlist and macros); 59.2% with tree, repair, antenna and spare cells | r32-release own checks |
| Core clock insertion from the pad | at most 3.5 ns; 3.2 aimed at 3.035 ns | 3.060 ns (sign-off's slow extraction), over the aim (release 3.2: 2.926 ns) | r32-release own checks |
| Core clock skew | at most 0.6 ns; 3.2 aimed at 0.55 ns | 0.582 ns over the register and SRAM clock pins, the figure that the plan counts, over the aim (3.2: 0.524 ns); 0.495 ns over the register clock pins (3.2: 0.376 ns); sign-off's `clock_skew_ns`, over both trees in shift mode, 1.346 ns | r32-release own checks |
| Static IR drop, VDD and VSS | at most 1.6% at the workload's power | 0.25% on VDD (3.01 mV), 0.21% on VSS (2.50 mV) | r32-release |
| Spare cells | 2% of cell area, every flop within 150 um | 2.19%, farthest flop 122.3 um from a group | r32-release own checks |
| Decap | at least 60% of free row space | 69.2% (3.3: 69.9%; 3.2: 69.8%) | r32-release own checks |
| Electrical limits | none over | 0 slew, 0 capacitance, 0 fanout pins | r32-release |
| Clock-pin slew, typical | at most 150 ps | 81.9 ps worst | r32-release |
| Router markers and antennas | 0 | 0 markers, 0 antenna nets | r32-release |
| LVS on the merged GDS | clean | clean (23 of 23 items) | r32-release |
| DRC on the merged GDS | clean | clean, with density (3,724 s); the 1,069 markers inside the kit's pad cells are not counted by the command (`runs/pad-drc.rst`) | r32-release |
| Routing layers | Metal1 to Metal5 for signals | **open (`tool:` row)**: the check counts the 67 signal bond-pad ports on TopMetal2; no routed wire lies above Metal5 | r32-release |
| Core power at the workload (power less pad cells) | at most 35.2 mW (goal) | 35.027 mW, under the goal (3.3: 35.300 mW, over it; 3.2: 34.918 mW; 2.2: 39.163 mW) | r32-release |
| Power at the workload | (for IR) | 61.8 mW, of which 9.56 mW clock network and 26.7 mW pad cells | r32-release |
| Self-test on the final netlist | passes on all 11 memories, fails on a faulty one | passes in 76,342 core cycles; a stuck bit is detected in each of three memories | r32-release own checks |
| Bench, coverage, mutants, gate simulation, equivalence, crossings | pass | bench 16 of 16; coverage 99.3% of lines, 98.6% of branches; mutants 26 of 30 and 19 of 20; gate simulation 24 of 24; equivalence 6 of 6; crossings 13 of 13 | r32-release |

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
channel above the payload FIFO, whose four rows had made legalization move
cells up to 322 um in r30-release (setup -2.828 ns there), and repairs
hold in `shift` mode in the routed repair stage, where the flow does not
see the crossings as one clock's paths (`runs/r31-release.rst`); its core
drew 35.300 mW against the goal of 35.2 mW. Release 3.4 keeps that layout
and makes 32 of the link clock's `buf_16` leaf buffers `buf_8` in the
routed repair stage: the link clock's leaf buffers draw 0.724 against
0.960 mW and the core 35.027 mW (`runs/r32-release.rst`; Sanetsch-RDD
plan, sections Power at the workload and Routed repair).

Open, and not in `signoff/pending` because they are misses of the
project's own aims, not `tool:` items:
- Release 3.4's margins are release 3.3's, below release 3.2's aims though
  inside every limit: setup +0.073 ns (aim +0.100 ns), hold +0.003 ns (aim
  +0.030 ns), skew 0.582 ns (aim 0.55 ns), insertion 3.060 ns (aim
  3.035 ns). The routed repair stage's `func` pass, which took release 3.2
  from +0.026 to +0.123 ns, stopped on a short with a held leaf clock net
  on this layout in r31-release; the stage now releases such nets, and
  that has not yet run.
- The core power's margin to its goal is 0.17 mW (35.027 against
  35.2 mW). Two other measures were tried and are off: power recovery at
  global route raised the estimate, since the slew repair after it added
  about 460 buffers, and the same leaf sizing at the tree stage left the
  global route over capacity (run r32-tree; Sanetsch-RDD plan, section
  Flow settings tried and off).

Open, in `signoff/pending`:
- `sanetsch:routing:top_layer` and `sanetsch_eco:routing:top_layer`, a
  `tool:` row: the check counts the 67 signal bond-pad ports, 70 x 70 um pins
  on TopMetal2, as nets above Metal5; tried again on every release, last in
  r32-release with signoff 1.6d; `scripts/check_floorplan.tcl` checks the
  router's top layer.
- `sanetsch_eco:goals:core_power_mw`: release 2.2 draws 39.2 mW in the core,
  the baseline of the power recovery; a metal-only change cannot take it.

Known weaknesses, with the file and section that hold their detail:
- Release 3.4 was not built by one `make signoff` from a clean checkout:
  r32-release ran `make signoff` at 0705f32 on r31-release's flow results
  (flow files unchanged for every stage that ran there, since the tree
  stage's leaf setting is off), so no flow stage ran again; r31-release's
  flow itself ran at c424f81. A clean rebuild of 0705f32 was not run, and
  a rebuild is expected, not shown, to give the same flow databases
  (`runs/r32-release.rst`, section Not run).
- The link clock's 18 leaf buffers behind a net with a non-default rule
  keep their `buf_16`, since the routed repair stage routes no such net;
  the tree builder gives such rules to the first nets of several link
  subtrees, though the plan's power table for release 3.0 says only the
  trunk and H-tree nets carry one (`runs/r32-release.rst`).
- The pixel outputs' setup in `shift` mode at fast fell from +0.219 to
  +0.180 ns; the smaller leaf buffers above the pixel port's registers are
  the likely cause, not traced path by path (`runs/r32-release.rst`).
- Hold at +0.003 ns: the `shift` pass's view read +0.032 ns after repair,
  sign-off +0.003 ns on a path that the pass did not change (commit unit
  into commit buffer 0); the pass left it although its hold margin is
  0.03 ns, and the cause was not traced. Release 3.2's view after repair
  was optimistic by 32 ps on setup and 41 ps on hold in the same way
  (`runs/r29-release.rst`, section Release 3.1 against release 3.2).
- Skew with the SRAM clock pins is 0.582 ns, 18 ps inside the limit of
  0.6 ns: transpose buffer 1's clock pins at 2.479 ns against the refine
  unit's `bank_din` registers at 3.060 ns (`runs/r31-release.rst`).
- The stricter antenna deck of the sign-off command's closing notes ran on
  the flow's GDS only: 6 places with cumulative ratios of 209 to 253
  against 200, which the kit's deck passes as protected by a diode that
  only a higher metal joins; one at 253.3 is over the 220 that the notes
  let stand (`runs/r31-release.rst`, section Not run). Release 3.4's 56
  nets that the routed repair stage routed again were not checked with it.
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
- Repeatability: the flow repeats at 8 threads (r25-repeat, r27-repeat,
  and r28-rebuild and r29-release here, each equal to r26-release's flow
  databases but the global route's; r31-release's tree stage database
  equals trial tP140's) and at 5 (r19-release); the routed repair stage
  gave the same final database in trial t3c and r29-release. Other thread
  counts were not tried (`runs/r25-repeat.rst`).

## Releases

| Release | Run | Commit | What changed | Rebuild |
|---|---|---|---|---|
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
figures of release 3.4 (`sanetsch`) and release 2.2 (`sanetsch_eco`).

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
| `make signoff` | Builds the layout of the checkout: the flow and the routed repair stage at 8 threads, the full sign-off of the stage's database (`SIGNOFF_ARGS="--record -j 12"` for a release), the own checks, the hand-off views and the power breakdown; 115 minutes on a 15-core machine for release 3.2 (r29-release); for release 3.3 the flow took 119 minutes to GDS, the `shift` pass 18 and sign-off 64 minutes with the own checks and hand-off views beside it (r31-release, with trials beside it); release 3.4's run on those flow results took 116 minutes, the stage 38 and sign-off 64 (r32-release). |
| `make signoff-2.2` | At commit 4aab374, builds release 2.2 at 5 threads: `make start`, the changed RTL's synthesis, `make metal-eco`, its sign-off, own checks, hand-off views and mask-change report. |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | Runs the flow to that stage in `build/flow/`. |
| `make own-checks` | Utilization, clock insertion and skew, spares, decap, scan shift, four-state reset and self-test on the final database. |
| `make handoff` | Writes the hand-off views into `build/handoff/`. |
| `make power-breakdown` | Breaks a sign-off run's power down by group, unit, clock part, SRAM and pad group. |
| `make power-estimate` | Estimates a stage's power from a sign-off run's activity. |
| `make eco` | The routed repair stage alone (part of `make signoff`): one pass for each mode in `ECO_MODES` (`shift` by default), each on the last one's result, the last into the variant `eco`; the first pass sizes the link clock's leaf buffers down (`ECO_LINK_LEAF_SIZING=1`, the default). |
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
