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

Release 1.3 is commit f5bc46a. It is the next base layout after release
1.2: the output signatures (readable on the register ring at 0x09 and 0x0A)
are now part of the RTL, and the whole block is laid out again from it, with
153 groups of spare cells for the next metal-only change, the pins of release
1.2 placed from a committed pin plan, a buffer of its stated drive on every
port from the flow itself, and the delay cells kept for hold repair
([runs/base_1_3.rst](runs/base_1_3.rst)). Its function and pins equal
release 1.2's. The figures below come from the final sign-off run of release
1.3, a `make signoff` from a clean checkout of commit f5bc46a into an empty
build folder ([runs/signoff_1_3.rst](runs/signoff_1_3.rst)). The commits
after it change only records and documents. Releases 1.2 (8663bfb), 1.1
(12f0696) and 1.0 (f620011) stay buildable from their commits with `make
signoff` ([doc/release_notes.rst](doc/release_notes.rst)).

The sign-off command passed (SIGNOFF PASS, 28 checks). The block is **not
signed off**: the project's own check of the partial-load power share gives
51.0% of full load against the specification's 45%. Release 1.3 keeps it
below release 1.2's 51.3%, and the item stands in
[signoff/pending](signoff/pending) with every attempt and what limits it.
Every other target is met. The full-load power is 58.172 mW against release
1.3's bar of 58.2 mW, by 28 uW, and the static drop on VSS is 2.59% against
3%. The register files are the platform's stand-in macros with typical views
only, so every figure that rests on them is an estimate.

| Item | Target | Measured | Run |
|---|---|---|---|
| Function | the locked release 1.2 bench with 0 errors in every run | 16 of 16 bench items, gate-level runs 24 of 24 | final sign-off 1.3 |
| Sign-off | SIGNOFF PASS on `signoff/blit_engine.toml` | SIGNOFF PASS, 28 checks | final sign-off 1.3 |
| Clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | setup +51.4 / +212.1 / +291.0 ps, hold +18.0 / +12.6 / +8.8 ps at SS / TT / FF | final sign-off 1.3 |
| Input port hold at FF | at least +10 ps on every input group | +16.5 ps or more (span 16.5, ring 16.9, scan 17.3, rret 19.1, cout 19.7, cin 20.2) | final sign-off 1.3 |
| Pins | equal to release 1.2, by the committed plan and the LEF | all 1,196 placed from the plan; the LEF's pins equal the plan (`make pin-contract`), and the LEF is byte for byte release 1.2's | final sign-off 1.3 |
| Spare cells | 1 to 2% of standard-cell area, listed for integration | 153 groups, 2,448 cells, 243.2 um2 (1.45%), in [doc/spare_cells.csv](doc/spare_cells.csv) | final sign-off 1.3, `make spare-list` |
| Delay cells | hold buffers only | 5,288, every one a hold buffer; the repair steps fail on one elsewhere | final sign-off 1.3, flow log |
| Port drivers | BUFx2 on inputs, BUFx4 on outputs, named by role | 1,194 ports, each with its stated buffer (`input*`, `output*`) | final sign-off 1.3, flow log |
| Throughput | at least 5,970 px per 1,000 cycles | 5,983 | final sign-off 1.3, bench run workload |
| Outline | 219.672 x 183.060 um (frozen) | 40,213 um2 | final sign-off 1.3 |
| Cells | 102,000 at most (sign-off allows 1.5 times in synthesis) | 84,897 in synthesis; 101,351 placed, 18,178.7 um2 | final sign-off 1.3 |
| SLVT share | 32% at most | 2.1% | final sign-off 1.3, own check vt_share |
| Gated flops | 90% at least | 97.6% | final sign-off 1.3, own check gated_flops |
| Port register clock | within 5% of the period (50 ps) of the mean arrival | 31.8 ps at SS (own check 34.3 ps) | final sign-off 1.3 |
| Full-load power | not above 58.2 mW (1.3) | 58.172 mW of standard cells at TT, spares included | final sign-off 1.3, own check power_ratio |
| Idle power | 15% of full load at most | 2.8% (1.63 of 58.17 mW) | final sign-off 1.3, own check power_ratio |
| Partial load | 45% of full load at most (1.3: not above 51.3%) | 51.0% (29.7 of 58.2 mW), **45% missed** | final sign-off 1.3, own check power_ratio |
| Power | workload at TT | 129.0 mW (72.8 mW register files, an estimate) | final sign-off 1.3 |
| Static IR drop | 3% per rail | 2.54% VDD, 2.59% VSS, worst at (61.3, 180.1) um, read-return input buffers in the top row | final sign-off 1.3 |
| Layers | signals M1 to M7, M8 and M9 power | signals M2 to M7, grid to M9 with pins on M9 | final sign-off 1.3 |
| DRC, LVS | clean | 0 violations in the sign-off draw; LVS clean; 17 draws judged 375 of 418 windows, all clean (a record, [runs/drc_windows.rst](runs/drc_windows.rst)) | final sign-off 1.3 |
| Scan | 16 chains on clk, one on ring_clk | 17 of 17 chains shift, 29,092 flops; spare flops on no chain | final sign-off 1.3, own check scan_shift |
| Four-state reset | no unknown control output after reset | 0 of 523 samples, RTL and final netlist | final sign-off 1.3, own checks four_state |
| Coverage | 90% of lines and branches | 99.93% / 99.86% | final sign-off 1.3 |
| Mutants | every mutant killed or listed | 30 of 30; control 20 of 20 (109 by the handshake testbench, an extra bench that does not count at a release; the top bench alone 19 of 20) | final sign-off 1.3 |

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
| [doc/release_notes.rst](doc/release_notes.rst) | what releases 1.0 to 1.3 contain, what is signed off and what is missed |
| [runs/runs.rst](runs/runs.rst) | every run that decided something, with its record |
| [tools/README.rst](tools/README.rst) | the tools of each step and their versions |

## Building

The project needs the installed sign-off command `signoff` (the project's sign-off; only its SIGNOFF PASS signs the block off), OpenROAD-flow-scripts
in `$FLOW_HOME`, the ASAP7 platform, Verilator, Python 3 with numpy and pytest,
and the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst).

| Command | Result |
|---|---|
| `make ci` | the test command: sources, bench, coverage and mutants, the model's tests, the unit and handshake testbenches, the one-pipe build, flow through placement, equivalence, early sign-off, floorplan check with the pin plan |
| `make` | synthesis, floorplan and placement |
| `make gds views` | the routed block and its hand-off views in `build/views/` |
| `make reports` | timing by clock and interface in both modes at SS, TT and FF, and power of the three activity runs, in `build/reports/` |
| `make signoff` | the block from a clean checkout to GDS, the sign-off command, the project's own checks and the pin contract |
| `make unit`, `make one-pipe` | the unit and handshake testbenches; the one-pipe build and its two runs |
| `make spare-list` | the spare cell list of the routed layout, `doc/spare_cells.csv` |
| `make pin-contract` | the hand-off LEF's pins against the pin plan |
| `make power-by-unit`, `make hold-buffers` | standard-cell power by unit and class; hold buffers by class |
| `make -j 2 -k drc-windows` | further DRC draws of the sign-off command, and the windows they judged together |
| `python3 -m pytest tests/model` | the reference model's tests |
| `python3 -m model.gen_cases tests/cases` | the generated test cases |

`build/` holds every generated file and is never committed.
