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

![Routed blit engine](runs/routed.png)

## Targets and results

Figures are from the recorded sign-off run at commit 1df8828
([runs/signoff_second.rst](runs/signoff_second.rst)) unless the row names
another run. The block is **not signed off**. The full run ended in SIGNOFF
FAIL because the constraint audit of the routed layout outlasted its time-out
(`sdc`, `exceptions`, `clocks`, `constrained`); the configuration now allows
it two hours, and the re-run of those four checks on the same layout passed
all four (same run record). A full run in one piece has not been made since. The partial-load power share misses its limit and stands in
[signoff/pending](signoff/pending). Every other check of the sign-off command
and every other own check passes.

| Item | Target | Measured | Run |
|---|---|---|---|
| Clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | setup +13.8 ps at SS, hold +7.7 ps at FF | runs/signoff_second.rst |
| Throughput | at least 5,970 px per 1,000 cycles | 5,983 | bench run workload, runs/signoff_second.rst |
| Outline | 1.2:1, 53% starting utilization | 219.672 x 183.060 um, 53.0% at the start, 61.9% routed | runs/first_synthesis.rst, runs/signoff_second.rst |
| Cells | 102,000 at most (sign-off allows 1.5 times in synthesis) | 88,688 synthesized, 120,747 placed | runs/signoff_second.rst |
| SLVT share | 32% at most | 1.6% | own check vt_share, runs/signoff_second.rst |
| Gated flops | 90% at least | 99.5% | own check gated_flops, runs/signoff_second.rst |
| Port register clock | 30 ps from the mean arrival | 21.8 ps slow, 10.9 ps fast | own check port_clock, runs/signoff_second.rst |
| Idle power | 15% of full load at most | 1.2% (0.97 of 80.5 mW) | own check power_ratio, runs/signoff_second.rst |
| Partial load | 45% of full load at most | 51.7% (41.6 of 80.5 mW), **missed** | own check power_ratio, runs/partial_load.rst |
| Power | workload at TT | 151.2 mW (73.0 mW register files, an estimate) | runs/signoff_second.rst |
| Static IR drop | 3% per rail | 1.64% | runs/signoff_second.rst |
| Layers | signals M1 to M7, M8 and M9 power | signals M2 to M7, grid to M9 with pins on M9 | runs/signoff_second.rst |
| DRC, LVS | clean | 0 router and 0 deck violations, LVS clean | runs/signoff_second.rst |
| Scan | 16 chains on clk, one on ring_clk | 17 of 17 chains shift, 28,973 flops | own check scan_shift, runs/signoff_second.rst |
| Coverage | 90% of lines and branches | 99.93% / 99.86% | runs/signoff_second.rst |
| Mutants | every mutant killed or listed | 28 of 30 and 20 of 20 control; two listed survivors | doc/verification.rst |
| Sign-off | SIGNOFF PASS | full run FAIL on the audit's time-out; the four audit checks passed on re-run; partial load pending | runs/signoff_second.rst |

The RTL is frozen at commit 16ce929 (88,688 synthesized cells, die 219.672 x
183.060 um from 1.2:1 and 53% starting utilization), as the specification
declares; a later RTL change needs a reason from a report, a review finding
or a failing test.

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
| `python3 -m pytest tests/model` | the reference model's tests |
| `python3 -m model.gen_cases tests/cases` | the generated test cases |

`build/` holds every generated file and is never committed.
