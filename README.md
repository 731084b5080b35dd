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

Release 1.4 is commit 93385d5. It is a metal-only revision of release 1.3
(f5bc46a): done is cleared by every start that finds the block not busy,
ERROR bit 5 records a start refused for a pending error, and ID reads
0x424C5402 (interface, section "Registers"). The change is an ECO on the
routed release 1.3 database made from 22 of its spare cells, with nothing
added, removed, moved or resized, and 45 nets routed again on M2 to M5; only
the masks M2 to M5 and V1 to V4 differ from release 1.3
([runs/eco_1_4.rst](runs/eco_1_4.rst)). The 1.3 sources, flow and scripts are
unchanged, so `make` rebuilds the 1.3 database, and the change to RTL, bench,
interface and specification is the patch `eco/start_refused.patch`. The
figures below come from the final sign-off run of release 1.4, a `make
signoff` from a clean checkout of commit 93385d5 into an empty build folder,
which rebuilt release 1.3 and then the ECO
([runs/signoff_1_4.rst](runs/signoff_1_4.rst)); the earlier run of c5f6c4f,
which differs from it only in CI's choice of interpreter, gave the same
layouts and figures. The commits after it change only records and documents. Releases 1.3
(f5bc46a), 1.2 (8663bfb), 1.1 (12f0696) and 1.0 (f620011) stay buildable
from their commits with `make signoff`
([doc/release_notes.rst](doc/release_notes.rst)).

The block is **not signed off**. In the final run release 1.3's
configuration gave SIGNOFF PASS (28 checks), and the ECO configuration
SIGNOFF OPEN: 28 checks passed, and `frozen` is open on its M1 item alone,
which counts each of the 44 new VIA12 as an M1 change although the M1 mask
is unchanged (a fault of the command, tried again in this run, in
[signoff/pending](signoff/pending), with the project's mask comparison
standing in). An earlier run of 9cd9771 had left the ECO configuration's
power and drop unrun for a wrong workload name, corrected since. The partial-load share
stays at 51.0% against the specification's 45% (pending). The register
files are the platform's stand-in macros with typical views only, so every
figure that rests on them is an estimate.

<img src="runs/eco_1_4.png" alt="The ECO: used spares and rerouted nets" width="420">

| Item | Target | Measured | Run |
|---|---|---|---|
| Function | patched bench 0 errors in every run, RTL and ECO netlist | bench 16 of 16, gate-level 24 of 24 on the ECO netlist; the locked bench passes on the 1.3 sources (lock and bench of the 1.3 configuration) | final sign-off 1.4 |
| Sign-off | SIGNOFF PASS on both configurations | 1.3: SIGNOFF PASS, 28 checks; ECO: SIGNOFF OPEN, 28 checks passed, frozen M1 open (tool) | final sign-off 1.4 |
| Change | only spares and wires | 22 spares of groups g83, g84, g96, g97; 0 cells added, removed, moved or resized; 45 nets rerouted (415.5 um) | final sign-off 1.4, `eco/record.py` |
| Masks | only the named metal and via layers differ | M2 to M5 and V1 to V4 (GDS 20, 21, 25, 30, 35, 40, 45, 50); M1, base layers, M6 to M9 equal | final sign-off 1.4, `make eco-masks` |
| Clock | 1.0 GHz at SS, every corner and mode | setup +51.4 / +212.7 / +290.9 ps, hold +18.0 / +12.6 / +8.8 ps at SS / TT / FF | final sign-off 1.4 |
| Input port hold at FF | at least +10 ps on every input group | +16.4 ps or more (span 16.4, ring 16.9, scan 17.2, rret 19.0, cout 19.6, cin 20.1) | final sign-off 1.4 |
| Changed paths | setup and hold met with spare buffers only | every new path met, no buffer used; least hold +24.4 ps (scan path into the new flop, FF) | `make eco-paths` on the final build |
| Scan | 17 of 17 with the new flop on the ring chain | 17 of 17 chains, 29,093 flops; ring chain 200 | final sign-off 1.4, own check scan_shift |
| Full-load power | not above 58.2 mW | 58.173 mW of standard cells at TT | final sign-off 1.4, own check power_ratio |
| Partial load | not above 51.0% (45% stays pending) | 51.0% (29.670 of 58.173 mW), **45% missed** | final sign-off 1.4, own check power_ratio |
| Idle, gated flops, SLVT | within the specification | 2.8%, 97.6%, 2.1% | final sign-off 1.4, own checks |
| Static IR drop | 3% or less | 2.544% VDD, 2.588% VSS at (61.3, 180.1) um, read-return input buffers (power, ir PASS) | final sign-off 1.4 |
| Pins, outline | unchanged | 1,196 pins equal to the plan (`make eco-pin-contract`); 40,213 um2 | final sign-off 1.4 |
| Coverage, mutants | as before, on the patched sources | 99.93% / 99.86%; 100% / 100%; 17 of 17 mutants of the new terms | final sign-off 1.4 |
| DRC, LVS | clean | 0 violations in the sign-off draw, LVS clean; the default draw and all 17 committed seeds judged 377 of 418 windows, all clean, 9 of the 10 that the change reaches (window 260 in none of 80 draws seen; a record) | final sign-off 1.4 and its DRC draws |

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
| [doc/release_notes.rst](doc/release_notes.rst) | what releases 1.0 to 1.4 contain, what is signed off and what is missed |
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
| `make signoff` | the release 1.3 block from a clean checkout to GDS, the sign-off command, the project's own checks and the pin contract; then the release 1.4 ECO on it, its sign-off configuration, own checks, pin contract, masks and the mutants of the new terms |
| `make eco`, `make eco-views` | the release 1.4 ECO on the routed 1.3 database, and its hand-off views in `build/eco/views/` |
| `make eco-paths`, `make eco-masks`, `make eco-spare-list` | slack of the ECO's changed paths in both modes at SS, TT and FF; the masks that differ from 1.3; the spare list of the 1.4 layout |
| `make unit`, `make one-pipe` | the unit and handshake testbenches; the one-pipe build and its two runs |
| `make spare-list` | the spare cell list of the routed layout, `doc/spare_cells.csv` |
| `make pin-contract` | the hand-off LEF's pins against the pin plan |
| `make power-by-unit`, `make hold-buffers` | standard-cell power by unit and class; hold buffers by class |
| `make -j 2 -k drc-windows` | further DRC draws of the sign-off command, and the windows they judged together |
| `python3 -m pytest tests/model` | the reference model's tests |
| `python3 -m model.gen_cases tests/cases` | the generated test cases |

`build/` holds every generated file and is never committed.
