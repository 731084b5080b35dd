# Ilmenite-BLT blit engine

The blit engine composes overlay layers into the compressed framebuffer of an
XR display processor. Two slice pipes each decode a compressed slice of the
destination surface, one group of three pixels per cycle, combine every pixel
with an RGBA span by one of the 16 raster ops or a source-over blend, and
encode the result again at exactly 8 bits per pixel. The block moves 6
pixels per cycle, at 1.0 GHz or, in its faster grade, 1.2 GHz. It also carries the fabric's 288-bit read-return bus
from north to south through two register stages, and it is configured over the
chip's register ring. It is hardened in ASAP7 as one flat macro,
`blit_engine`, with ten two-port register files.

## Status

Commit 7967161 holds the sources of release 1.6, both blocks, laid out again
and signed off from a clean checkout ([runs/signoff_1_6.rst](runs/signoff_1_6.rst)).
It mends a hang of two-pipe jobs: each decoder counted a slot in the next
cycle from its own readiness alone, so when the last compressed words reached
the two pipes on different cycles their readiness could toggle in opposite
phases and never meet. Each decoder now gives its readiness both with and
without a slot in between, and the sequencer picks one by its own
`span_tready` (specification, section "Admission readiness"); the handshake
run `last_words_apart` hung on the old RTL and passes now. The own check
`power_ratio` now judges the 1.2 GHz grade's full-load limit, 76.8 mW at
0.832 ns and TT, derived in the specification (section "Full-load power of
the 1.2 GHz grade"); before, no full-load limit was judged for the two-pipe
block. The commits after 7967161 change records, documents and the floorplan
check's allowance (bcea554, which `make signoff` does not run). Release 1.5
(369edb4), release 1.4 (93385d5, whose ECO flow has left `make`), and
releases 1.3 (f5bc46a), 1.2 (8663bfb), 1.1 (12f0696) and 1.0 (f620011) stay
buildable from their commits with `make signoff`
([doc/release_notes.rst](doc/release_notes.rst)).

The two-pipe block's figures come from `make signoff THREADS=8
SIGNOFF_ARGS=--record` at 7967161 into an empty build folder, which built one
layout and signed it off at both periods. Both configurations gave **SIGNOFF
PASS** (27 checks each; the lock check reads N/A in a clone outside the
project tree and passes in it). The block is still **not signed off in
full**, because the project's own check of the partial-load share misses the
specification's 45% in both grades (50.7%, in
[signoff/pending](signoff/pending)); every other own check and the pin
contract passed. The register files are the platform's stand-in macros with
typical views only, so every figure that rests on them is an estimate.

<img src="runs/routed_1_6.png" alt="Routed layout of the two-pipe block, release 1.6" width="420">

| Item | Target | Measured | Run |
|---|---|---|---|
| Function | locked bench 0 errors in every run, RTL and final netlist; coverage 90%; every mutant caught; equivalence a full proof | bench 16 of 16 and gate level 24 of 24 in both grades; 99.93% lines, 99.86% branches; mutants 30 of 30, 20 of 20 in control; 17 of 17 mutants of release 1.4's terms; equivalence full proof; unit and handshake runs 17 of 17 (CI) | sign-off 1.6 |
| Sign-off | SIGNOFF PASS on `blit_engine_1g2.toml` and `blit_engine.toml`, one layout | 1.2 GHz grade SIGNOFF PASS; 1.0 GHz grade SIGNOFF PASS; same layout | sign-off 1.6 |
| Setup, `clk`, SS | 0 or more at 0.832 ns, both modes, every corner | +8.9 / +101.3 / +152.6 ps at SS / TT / FF (flow +4.5 at SS; hand-off reports nothing negative); 1.0 GHz grade +176.9 / +269.3 / +320.6 ps | sign-off 1.6 |
| Hold | 0 or more at SS, TT, FF; every input group +10 ps at FF | +20.7 / +14.6 / +9.3 ps; input groups at FF rret 13.8, ring 18.0, span 19.2, cin 22.3, scan 23.1, cout_tready 26.0 ps | sign-off 1.6 |
| Longest `set_max_delay` | 0.8 ns | 0.8 ns in every mode (crossings and resets) | sign-off 1.6 |
| Throughput | at least 5,970 px per 1,000 cycles | 5,982 | sign-off 1.6 |
| Full-load standard-cell power, TT | at most 76.8 mW at 1.2 GHz | 71.483 mW; 59.519 mW at 1.0 GHz (no limit) | sign-off 1.6, own check power_ratio |
| Idle, gated flops, SLVT | 15%, 90%, 32% | 2.8% (2.9% at 1.0 GHz), 97.6%, 8.5% | sign-off 1.6, own checks |
| Partial load | 45% (pending) | 50.7% in both grades, **45% missed** (pending) | sign-off 1.6, own check power_ratio |
| Static drop | 3% or less with the scaled estimates | 1.965% VDD, 1.953% VSS at 1.2 GHz (1.642% / 1.630% at 1.0 GHz) | sign-off 1.6 |
| Port register skew | 5% of the period | 31.7 ps at SS (limit 41.6 ps at 1.2 GHz) | sign-off 1.6 |
| Scan | every chain shifts; every flop but synchronizers and spares on a chain | 17 of 17 chains, 29,095 flops | sign-off 1.6, own check scan_shift |
| Pins, supply pins, outline | unchanged | 1,196 pins and 40 supply shapes equal to release 1.3's; 40,213 um2 | sign-off 1.6, `make pin-contract` |
| DRC, LVS, antennas | clean | 0 violations, LVS clean, the kit has no antenna rules; the further DRC draws of the committed seeds were not made on this layout | sign-off 1.6 |

### One-pipe derivative

`blit_engine_1p` is the same sources with one slice pipe (`PIPES` = 1): 3
pixels per cycle at 1.0 GHz, five register files, its own outline (148.392 x
123.660 um), pins, grid, clock tree, scan chains and sign-off
(`signoff/blit_engine_1p.toml`, `make signoff-1p`, built in `build/1p`). The
specification's section "One-pipe derivative" gives its function, interface,
sizing and targets; its RTL freeze and the one change since are declared
there. The figures below come from `make signoff-1p THREADS=4
SIGNOFF_ARGS=--record` at 7967161 into an empty `build/1p`
([runs/signoff_1_6.rst](runs/signoff_1_6.rst)); the first full pass at
ec92ca3 is in [runs/one_pipe_1_6.rst](runs/one_pipe_1_6.rst). It gave
**SIGNOFF PASS** (27 checks; lock as above), and every own check and the pin
contract passed. Its closure as a release is still to come.

<img src="runs/routed_1p_1_6.png" alt="Routed one-pipe derivative, release 1.6" width="320">

| Item | Target | Measured |
|---|---|---|
| Sign-off | SIGNOFF PASS on `blit_engine_1p.toml` | SIGNOFF PASS |
| Setup, SS | 0 or more: `clk` 1.0 ns in `func`, 10 ns in `shift`; hand-off reports too | +58.6 ps func, +653.4 ps shift; hand-off reports +53.1 ps, nothing negative |
| Hold | 0 or more at SS, TT, FF; input groups +10 ps at FF | +15.9 / +13.6 / +5.9 ps; input groups span 16.6, ring 18.6, rret 20.0, cin 20.5, scan 22.3, cout_tready 38.1 ps |
| Throughput | at least 2,985 px per 1,000 cycles | 2,994 |
| Full-load standard-cell power, TT | at most 35.3 mW | 29.997 mW |
| Idle, gated flops, SLVT | 15%, 90%, 32% | 5.0%, 94.7%, 2.8% |
| Partial load | no one-pipe counterpart; raster-op share reported | 95.1% (the two-pipe block's pending row stays) |
| Static drop | 3% or less per rail | 1.479% VDD, 1.493% VSS |
| Cells | at most 90,000; against the planned 45,000 | 41,086 synthesized, 40,967 logic cells in sign-off |
| Outline | 1.2:1, 53% at start, frozen | 148.392 x 123.660 um, 52.9% at start |
| Scan | every chain shifts at 100 MHz | 17 of 17 chains, 12,960 flops |
| Function | bench, coverage 90%, mutants | 12 runs pass, gate level 24 of 24; 99.86% lines, 99.59% branches; mutants 30 of 30, 20 of 20 in control |
| DRC, LVS | clean | 0 violations, LVS clean |

The specification's section "RTL freeze" lists every RTL change since the
freeze at commit 16ce929, each with its reason. Attempts, their figures and
the runs behind every row are in [runs/runs.rst](runs/runs.rst), and the
release notes in [doc/release_notes.rst](doc/release_notes.rst).

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | surface format, codec, rate control, pipes, buffers, clocks and resets, size and outline |
| [doc/interface.rst](doc/interface.rst) | ports, stream rules, ring protocol, registers, outcomes of colliding requests |
| [doc/microarchitecture.rst](doc/microarchitecture.rst) | RTL units and the signals between them |
| [doc/floorplan.rst](doc/floorplan.rst) | floorplan, power grid and clock tree |
| [doc/integration.rst](doc/integration.rst) | hand-off views, pins, supply, clocks and budgets by mode, resets and scan, for chip integration |
| [doc/design_review.rst](doc/design_review.rst) | review findings, fixes and the tests that cover them |
| [doc/verification.rst](doc/verification.rst) | model, testbench, coverage and mutants |
| [doc/release_notes.rst](doc/release_notes.rst) | what releases 1.0 to 1.6 contain, what is signed off and what is missed |
| [runs/runs.rst](runs/runs.rst) | every run that decided something, with its record |
| [tools/README.rst](tools/README.rst) | the tools of each step and their versions |

## Building

The project needs the installed sign-off command `signoff` (the project's sign-off; only its SIGNOFF PASS signs the block off), OpenROAD-flow-scripts
in `$FLOW_HOME`, the ASAP7 platform, Verilator, Python 3 with numpy and pytest,
and the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst).

| Command | Result |
|---|---|
| `make ci` | the test command: sources, bench, coverage and mutants of both grades and of the one-pipe derivative, the model's tests, the unit and handshake testbenches, and for each of the two blocks the flow through placement, equivalence, early sign-off and the floorplan check |
| `make` | synthesis, floorplan and placement |
| `make gds views` | the routed block and its hand-off views in `build/views/` |
| `make reports` | timing by clock and interface in both modes at SS, TT and FF, and power of the three activity runs, in `build/reports/GRADE/` |
| `make signoff` | the layout from a clean checkout to GDS and its views; for each grade the sign-off command and the project's own checks at the grade's period; the pin contract; the mutants of release 1.4's terms |
| `make own-checks GRADE=1g2` (or `1g0`) | the project's own checks of one grade |
| `make reports GRADE=1g2` (or `1g0`) | the hand-off reports of one grade |
| `make mutants-1-4` | the hand-made mutants of release 1.4's terms against the top and handshake testbenches |
| `make signoff-1p` | the one-pipe derivative from its own empty `build/1p` to GDS and views, its sign-off, own checks (`GRADE=1p`) and pin contract |
| `make place-1p`, `gds-1p`, `views-1p`, `equivalence-1p`, `early-1p`, `check-floorplan-1p`, `pin-contract-1p`, `pin-plan-1p` | the two-pipe targets for the derivative, in `build/1p` (any other target: `make DESIGN=blit_engine_1p BUILD_DIR=build/1p TARGET`) |
| `make unit`, `make one-pipe` | the unit and handshake testbenches; the older copy-based one-pipe build and its two runs (outside CI since the derivative has its own bench and flow) |
| `make spare-list` | the spare cell list of the routed layout, `doc/spare_cells.csv` (`doc/spare_cells_1p.csv` for the derivative) |
| `make pin-contract` | the hand-off LEF's pins against the pin plan, and its supply pins against release 1.3's |
| `make power-by-unit`, `make hold-buffers` | standard-cell power by unit and class; hold buffers by class |
| `make -j 2 -k drc-windows` | further DRC draws of the sign-off command, and the windows they judged together |
| `scripts/slack_paths.tcl`, `scripts/slack_breakdown.py` | setup or hold slack of a placed or routed layout by interface, unit and loop stage (see the run record of the 1.2 GHz grade) |
| `scripts/path_trace.tcl`, `scripts/hold_cause.tcl` and `.py` | one path stage by stage in either timer; the hold paths through the hold buffers, by cause |
| `python3 -m pytest tests/model` | the reference model's tests |
| `python3 -m model.gen_cases tests/cases` | the generated test cases |

`build/` holds every generated file and is never committed.
