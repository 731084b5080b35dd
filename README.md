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

Release 1.5 is commit 369edb4: a 1.2 GHz speed grade of the block (0.832 ns
at SS) as a new base layout from the sources, with the pins, supply pins and
outline of releases 1.2 to 1.4, so that either grade fits the same slot. The
same layout is signed off at 1.0 GHz too. The sources carry release 1.4's
function (done cleared by every start on an idle block, ERROR bit 5, ID
0x424C5402) in their own synthesis. No other RTL change was needed: the
flow's repair closes 0.832 ns on release 1.4's RTL, and one more M6 strap
pair over the top rows holds the static drop at 1.2 GHz to 2.01%
([runs/grade_1g2.rst](runs/grade_1g2.rst), and the specification's section
"Speed grades", whose plan was reviewed before any change). The figures below
come from the final sign-off run of release 1.5, a `make signoff` from a
clean checkout of commit 369edb4 into an empty build folder, which built the
layout once and signed it off at both periods
([runs/signoff_1_5.rst](runs/signoff_1_5.rst)). The commits after it change
only records and documents. Release 1.4 (93385d5), whose ECO flow has left
`make`, and releases 1.3 (f5bc46a), 1.2 (8663bfb), 1.1 (12f0696) and 1.0
(f620011) stay buildable from their commits with `make signoff`
([doc/release_notes.rst](doc/release_notes.rst)).

Both configurations gave **SIGNOFF PASS** (28 checks each) on the one
layout in the final run. The block is still **not signed off in full**,
because the project's own check of the partial-load share misses the
specification's 45% in both grades (50.9%, in
[signoff/pending](signoff/pending)); every other own check and the pin
contract passed. The register files are the platform's stand-in macros with
typical views only, so every figure that rests on them is an estimate.

<img src="runs/routed_1_5.png" alt="Routed layout of release 1.5" width="420">

| Item | Target | Measured | Run |
|---|---|---|---|
| Function | locked bench 0 errors in every run, RTL and final netlist; coverage 90%; every mutant caught; equivalence a full proof | bench 16 of 16 and gate level 24 of 24 in both grades; 99.93% lines, 99.86% branches; mutants 30 of 30, 20 of 20 in control; 17 of 17 mutants of release 1.4's terms; equivalence full proof | final sign-off 1.5 |
| Sign-off | SIGNOFF PASS on `blit_engine_1g2.toml` and `blit_engine.toml`, one layout | 1.2 GHz grade SIGNOFF PASS, 28 checks; 1.0 GHz grade SIGNOFF PASS, 28 checks; same layout | final sign-off 1.5 |
| Setup, `clk`, SS | 0 or more at 0.832 ns, both modes, every corner | +5.9 / +96.8 / +147.3 ps at SS / TT / FF (flow +4.6 at SS); 1.0 GHz grade +173.9 / +264.8 / +315.3 ps | final sign-off 1.5 |
| Hold | 0 or more at SS, TT, FF; every input group +10 ps at FF | +15.5 / +14.3 / +9.0 ps; input groups at FF rret 13.5, cin 14.5, span 16.1, ring 18.9, cout 21.6, scan 24.9 ps | final sign-off 1.5 |
| Longest `set_max_delay` | 0.8 ns | 0.8 ns in every mode (crossings and resets) | final sign-off 1.5 |
| Throughput | at least 5,970 px per 1,000 cycles | 5,983 | final sign-off 1.5 |
| Full-load standard-cell power, TT | at most 76.8 mW at 1.2 GHz | 70.813 mW (9.85 pJ per pixel; release 1.4 9.72); 58.957 mW at 1.0 GHz | final sign-off 1.5, own check power_ratio |
| Idle, gated flops, SLVT | 15%, 90%, 32% | 2.9% (3.0% at 1.0 GHz), 97.6%, 7.2% | final sign-off 1.5, own checks |
| Partial load | 45% (pending) | 50.9% in both grades, **45% missed** (pending); every unit within 5% of release 1.4's energy per cycle | final sign-off 1.5, own check power_ratio; power by unit in the run record of the 1.2 GHz grade |
| Static drop | 3% or less with the scaled estimates | 2.010% VDD, 1.999% VSS (2.788% / 2.807% on the first layout, before the M6 pair) | final sign-off 1.5; the first layout in the run record of the 1.2 GHz grade |
| Scan | every chain shifts; every flop but synchronizers and spares on a chain | 17 of 17 chains, 29,093 flops | final sign-off 1.5, own check scan_shift |
| Pins, supply pins, outline | unchanged | 1,196 pins and 40 supply shapes equal to release 1.3's; 40,213 um2 | final sign-off 1.5, `make pin-contract` |
| DRC, LVS, antennas | clean; DRC draws with every committed seed as a record | 0 violations, LVS clean, the kit has no antenna rules; the default draw and all 17 committed seeds judged 383 of 418 windows, all clean (window 260, never reached on 1.4, is among them) | final sign-off 1.5, DRC draws |
| GDS | a rebuild gives the same bytes | two builds gave the same GDS (SHA-256 bc6684d8) | development build and final sign-off 1.5 |

### One-pipe derivative (release 1.6, first part)

`blit_engine_1p` is the same sources with one slice pipe (`PIPES` = 1): 3
pixels per cycle at 1.0 GHz, five register files, its own outline (148.392 x
123.660 um), pins, grid, clock tree, scan chains and sign-off
(`signoff/blit_engine_1p.toml`, `make signoff-1p`, built in `build/1p`). The
specification's section "One-pipe derivative" gives its function, interface,
sizing and targets; its RTL freeze is declared there. The figures below come
from its first full pass, `make signoff-1p` at commit ec92ca3 into an empty
`build/1p` ([runs/one_pipe_1_6.rst](runs/one_pipe_1_6.rst)). That pass gave
**SIGNOFF PASS** (28 checks), and every own check and the pin contract
passed. Closure and release 1.6 are still to come, so the derivative is not
released. The two-pipe block is unchanged: at `PIPES` = 2 synthesis gives
release 1.5's netlist byte for byte, and its layout rebuilds to release 1.5's
GDS (SHA-256 bc6684d8) from the shared flow scripts. A two-pipe `make signoff`
at b0acad3 again gave SIGNOFF PASS in both grades, with the same GDS; its
hand-made mutant 14 no longer applied after the one-pipe change and was
brought up to date at 9ac6ede ([runs/runs.rst](runs/runs.rst)).

<img src="runs/routed_1p.png" alt="Routed one-pipe derivative" width="320">

| Item | Target | First full pass |
|---|---|---|
| Sign-off | SIGNOFF PASS on `blit_engine_1p.toml` | SIGNOFF PASS, 28 checks |
| Setup, SS | 0 or more: `clk` 1.0 ns in `func`, 10 ns in `shift`; hand-off reports too | +37.4 ps func, +655.1 ps shift; hand-off reports +30.8 ps |
| Hold | 0 or more at SS, TT, FF; input groups +10 ps at FF | +10.9 / +8.2 / +7.3 ps; input groups rret 16.2, ring 16.8, scan 23.7, cin 24.2, span 26.9, cout_tready 28.5 ps |
| Throughput | at least 2,985 px per 1,000 cycles | 2,994 |
| Full-load standard-cell power, TT | at most 35.3 mW | 30.244 mW (one pipe's share of release 1.5: 32.494 mW) |
| Idle, gated flops, SLVT | 15%, 90%, 32% | 5.0%, 94.7%, 2.6% |
| Partial load | no one-pipe counterpart; raster-op share reported | 95.2% (the two-pipe block's pending row stays) |
| Static drop | 3% or less per rail | 1.436% VDD, 1.504% VSS |
| Cells | at most 90,000; against the planned 45,000 | 40,949 synthesized, 40,832 logic cells in sign-off |
| Outline | 1.2:1, 53% at start | 148.392 x 123.660 um, 52.9% at start |
| Scan | every chain shifts at 100 MHz | 17 of 17 chains, 12,959 flops |
| Function | bench, coverage 90%, mutants | 12 runs pass; 99.86% lines, 99.59% branches; mutants 30 of 30, 19 of 20 in control in the first pass, 20 of 20 once the `resets` run took short core resets (CI) |
| DRC, LVS | clean | 0 violations, LVS clean; all 17 committed DRC seeds drawn afterwards, every draw clean |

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
| [doc/release_notes.rst](doc/release_notes.rst) | what releases 1.0 to 1.5 contain, what is signed off and what is missed |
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
| `make spare-list` | the spare cell list of the routed layout, `doc/spare_cells.csv` |
| `make pin-contract` | the hand-off LEF's pins against the pin plan, and its supply pins against release 1.3's |
| `make power-by-unit`, `make hold-buffers` | standard-cell power by unit and class; hold buffers by class |
| `make -j 2 -k drc-windows` | further DRC draws of the sign-off command, and the windows they judged together |
| `scripts/slack_paths.tcl`, `scripts/slack_breakdown.py` | setup or hold slack of a placed or routed layout by interface, unit and loop stage (see the run record of the 1.2 GHz grade) |
| `scripts/path_trace.tcl`, `scripts/hold_cause.tcl` and `.py` | one path stage by stage in either timer; the hold paths through the hold buffers, by cause |
| `python3 -m pytest tests/model` | the reference model's tests |
| `python3 -m model.gen_cases tests/cases` | the generated test cases |

`build/` holds every generated file and is never committed.
