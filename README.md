# Ilmenite-BLT blit engine

The blit engine composes overlay layers into the compressed framebuffer of an
XR display processor. Two slice pipes each decode a compressed slice of the
destination surface, one group of three pixels per cycle, combine every pixel
with an RGBA span by one of the 16 raster ops or a source-over blend, and
encode the result again at exactly 8 bits per pixel. At 1.0 GHz the block
moves 6 pixels per cycle. It also carries the fabric's 288-bit read-return bus
from north to south through two register stages, and it is configured over the
chip's register ring. It is hardened in ASAP7 as one flat macro,
`blit_engine`, with ten two-port register files.

<img src="runs/routed.png" alt="Routed blit engine" width="420">

## Status

Release 1.1 is commit 12f0696. Its figures come from the final sign-off run
of release 1.1, a `make signoff` from a clean checkout of that commit into an
empty build folder ([runs/signoff_1_1.rst](runs/signoff_1_1.rst)); later
commits change only records, documents and the seed list of the DRC draws. The sign-off command passed every
check in that run (SIGNOFF PASS, 28 checks) and in the release run on the
same build (SIGNOFF PASS, 29 checks). Release 1.0 is commit f620011
and stays buildable from it ([doc/release_notes.rst](doc/release_notes.rst)).

Release 1.1 lowers the standard-cell power of the full load at TT from 80.2
to 57.1 mW (28.8%) at the same function, loads and outline. Most of it is the
clock tree: one clock gate now serves up to 128 bits of an enable, no
buffer stands below a gate just to drive six flops, the register files are
clocked ahead of the flops that write them, and hold repair may use the
narrow hold buffers
([runs/clock_power.rst](runs/clock_power.rst)). Four RTL changes hold the
blend-only state in raster-op mode, the idle pipe's FIFO write bus and the
token queue's clock ([runs/rtl_power.rst](runs/rtl_power.rst)).

The block is **not signed off**: the project's own check of the
partial-load power share gives 51.0% of full load against the
specification's 45%. Release 1.1 kept it under its own bar of 51.5%, and the
item stands in [signoff/pending](signoff/pending) with every attempt and
what limits it (a pipe on a raster op draws 94% of what a blending pipe
draws). Every other target is met. The register files are the platform's
stand-in macros with typical views only, so every figure that rests on them
is an estimate.

| Item | Target | Measured | Run |
|---|---|---|---|
| Clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | setup +27.2 ps at SS; hold +8.4 / +7.8 / +5.1 ps at SS / TT / FF | final sign-off 1.1 |
| Throughput | at least 5,970 px per 1,000 cycles | 5,983 | final sign-off 1.1, bench run workload |
| Outline | 219.672 x 183.060 um (frozen) | 40,213 um2, 53.4% utilization routed | final sign-off 1.1 |
| Cells | 102,000 at most (sign-off allows 1.5 times in synthesis) | 84,067 synthesized, 97,542 placed | final sign-off 1.1 |
| SLVT share | 32% at most | 1.1% | final sign-off 1.1, own check vt_share |
| Gated flops | 90% at least | 97.6% | final sign-off 1.1, own check gated_flops |
| Port register clock | 30 ps from the mean arrival | 22.0 ps slow, 16.0 ps fast | final sign-off 1.1, own check port_clock |
| Full-load power | 72.2 mW or less (release 1.1, 10% under 1.0) | 57.1 mW of standard cells at TT | final sign-off 1.1, own check power_ratio |
| Idle power | 15% of full load at most | 3.0% (1.70 of 57.1 mW) | final sign-off 1.1, own check power_ratio |
| Partial load | 45% of full load at most (release 1.1: not above 51.5%) | 51.0% (29.1 of 57.1 mW), **45% missed** | final sign-off 1.1, own check power_ratio |
| Power | workload at TT | 128.3 mW (73.0 mW register files, an estimate) | final sign-off 1.1 |
| Static IR drop | 3% per rail | 2.52% VDD, 2.58% VSS | final sign-off 1.1 |
| Layers | signals M1 to M7, M8 and M9 power | signals M2 to M7, grid to M9 with pins on M9 | final sign-off 1.1 |
| DRC, LVS | clean | 0 router and 0 deck violations, LVS clean; the deck judges 84 of 418 windows a draw, and 18 draws judged 382 windows, all clean (36 edge and macro-side windows never drawn) | final sign-off 1.1, [runs/drc_windows.rst](runs/drc_windows.rst) |
| Scan | 16 chains on clk, one on ring_clk | 17 of 17 chains shift | final sign-off 1.1, own check scan_shift |
| Four-state reset | no unknown control output after reset | 0 of 523 samples, RTL and final netlist | final sign-off 1.1, own checks four_state |
| Coverage | 90% of lines and branches | 99.93% / 99.86% | final sign-off 1.1 |
| Mutants | every mutant killed or listed | 30 of 30, 20 of 20 in control | final sign-off 1.1 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, release run SIGNOFF PASS; partial load pending in the project's own list | final sign-off 1.1 |

The RTL was frozen at commit 16ce929, as the specification declares. The
changes since, each with its reason and run record, are listed in the
specification's section "RTL freeze". Attempts, their figures and the runs
behind every row are in [runs/runs.rst](runs/runs.rst), and the release
notes in [doc/release_notes.rst](doc/release_notes.rst).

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
| [doc/release_notes.rst](doc/release_notes.rst) | what releases 1.0 and 1.1 contain, what is signed off and what is missed |
| [runs/runs.rst](runs/runs.rst) | every run that decided something, with its record |
| [tools/README.rst](tools/README.rst) | the tools of each step and their versions |

## Building

The project needs the installed sign-off command `signoff` (the project's sign-off; only its SIGNOFF PASS signs the block off), OpenROAD-flow-scripts
in `$FLOW_HOME`, the ASAP7 platform, Verilator, Python 3 with numpy and pytest,
and the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst).

| Command | Result |
|---|---|
| `make ci` | the test command: sources, bench, coverage and mutants, flow through placement, equivalence, early sign-off, floorplan check |
| `make` | synthesis, floorplan and placement |
| `make gds views` | the routed block and its hand-off views in `build/views/` |
| `make reports` | timing by clock and interface in both modes at SS, TT and FF, and power of the three activity runs, in `build/reports/` |
| `make signoff` | every level from a clean checkout to GDS, the full sign-off run and the project's own checks |
| `make power-by-unit` | standard-cell power of the three power runs by unit and class |
| `make -j 2 -k drc-windows` | further DRC draws of the sign-off command, and the windows they judged together |
| `python3 -m pytest tests/model` | the reference model's tests |
| `python3 -m model.gen_cases tests/cases` | the generated test cases |

`build/` holds every generated file and is never committed.
