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

![Placed blit engine](runs/placed.png)

## Targets and results

Figures are from the runs named in each row, on the commit given there. The
block is **not signed off**: routing and the full sign-off run are still open,
and the items that miss stand in [signoff/pending](signoff/pending).

| Item | Target | Measured | Run |
|---|---|---|---|
| Clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | +33.5 ps setup after the clock tree trial | runs/clock_tree_trial.rst |
| Throughput | at least 5,970 px per 1,000 cycles | 5,983 | bench run workload |
| Outline | 1.2:1, 53% starting utilization | 219.672 x 183.060 um, 53.0% | runs/first_synthesis.rst |
| Cells | 102,000 at most (sign-off allows 1.5 times in synthesis) | 88,885 synthesized, 102,899 placed | runs/room_count.rst |
| SLVT share | 32% at most | 13.0% placed | runs/room_count.rst |
| Gated flops | 90% at least | 99.5% placed | runs/own_checks.rst |
| Idle power | 15% of full load at most | 0.8% placed, before the clock tree | runs/own_checks.rst |
| Partial load | 45% of full load at most | 51.3% placed, missed | runs/own_checks.rst |
| Static IR drop | 3% per rail | estimate only, before the clock tree | runs/grid_estimate.rst |
| Layers | signals M1 to M7, M8 and M9 power | grid to M9, signals not yet routed | runs/first_placement.rst |
| Sign-off | SIGNOFF PASS | sources, bench, coverage and mutants pass; full run not yet made | doc/verification.rst |


## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | surface format, codec, rate control, pipes, buffers, clocks and resets, size and outline |
| [doc/interface.rst](doc/interface.rst) | ports, stream rules, ring protocol, registers, outcomes of colliding requests |
| [doc/microarchitecture.rst](doc/microarchitecture.rst) | RTL units and the signals between them |
| [doc/floorplan.rst](doc/floorplan.rst) | floorplan, power grid and clock tree |
| [doc/design_review.rst](doc/design_review.rst) | review findings, fixes and the tests that cover them |
| [doc/verification.rst](doc/verification.rst) | model, testbench, coverage and mutants |
| [runs/runs.rst](runs/runs.rst) | every run that decided something, with its record |
| [tools/README.rst](tools/README.rst) | the tools of each step and their versions |

## Building

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts
in `$FLOW_HOME`, the ASAP7 platform, Verilator, Python 3 with numpy and pytest,
and the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst).

| Command | Result |
|---|---|
| `make ci` | the test command: sources, bench, coverage and mutants, flow through placement, equivalence, early sign-off, floorplan check |
| `make` | synthesis, floorplan and placement |
| `make gds views` | the routed block and its hand-off views in `build/views/` |
| `make signoff` | every level from a clean checkout to GDS, the full sign-off run and the project's own checks |
| `python3 -m pytest tests/model` | the reference model's tests |
| `python3 -m model.gen_cases tests/cases` | the generated test cases |

`build/` holds every generated file and is never committed.
