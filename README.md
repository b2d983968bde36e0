# Feale-DRE

Feale-DRE is the die-retirement migration engine of an enterprise SSD
controller. When firmware retires a weakening NAND die, the engine walks the
valid bitmaps of that die, reads every valid 4 KB sector, checks its CRC-64
guard, rebuilds a sector that failed decode from the 15 other sectors of its
stripe, sends each sector to the write path with a new address, and commits
the new address to the logical-to-physical map unless a host update got there
first. It is one flat block, `feale_dre`, in ASAP7 on a seven-layer stack
(M1 to M7) at 1.45 GHz, with 20 SRAM macros and a relocation window of 192
entries.

![Placed layout: the bank row of twelve 256x128 macros across the middle, bitmaps at the south-west, map-update queue and descriptors at the north-east, with the placement density](runs/placement.png)

## Targets and results

Figures are from commit a8113dd unless the row says otherwise; run records
are in [runs/](runs/README.rst). The design is **not signed off**: the layout
is routed to a GDS, on which the sign-off command's `slack`, `electrical`,
`placement`, `grid`, `macros`, `routing` and `clocks` groups pass, but DRC,
LVS, power, IR drop and the function and logic groups have not been run on it,
and the mutant draw is below its bar.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 20 ps setup uncertainty | 689.6 ps | routed, sign-off `slack`: +12.6 ps setup (estimate, typical-only macro views); placed with ideal clocks: +14.2 ps | [first routed layouts, run 6](runs/first_route.rst); [placement closure](runs/placement_closure.rst) |
| Hold at FF, 8 ps uncertainty, both modes | met | routed, sign-off `slack`: +8.0 ps | [first routed layouts, run 6](runs/first_route.rst) |
| APB clock | 5 ns | placed: +1,470 ps | [placement closure](runs/placement_closure.rst) |
| Port budgets (west 260 ps, east 280 ps, north 375/345 ps, south 2.5 ns) | in SDC | `signoff --early` sdc, constrained, exceptions: PASS | `make early` |
| Outline | rectangle, 1.6:1, 58% starting utilization | 316.22 x 197.64 um, 1.600:1, 57.85% | `make check-floorplan` |
| Routing layers | M1 to M7, no shape above M7 in the GDS | routed on M1 to M7 with 0 router markers; `check_gds_layers.py` finds no shape above M7 | [first routed layouts, run 6](runs/first_route.rst) |
| Power grid share, M4 to M7 | at most 20% each | 0, 5.8, 10.1, 14.8% | `make grid-share` |
| SLVT cells | at most 35% | 3.5% | placed netlist |
| Static IR drop | 3% per rail | not run | |
| Clean sector, last ingress beat to first egress beat | at most 10 cycles | 8 | bench, every run with clean sectors |
| Clean sector throughput | 256 cycles | 256.00 | bench `test=workload` |
| Rebuild member beats | 2.0 cycles | 2.000 | bench `test=rebuild` |
| Snoop blocks a commit to its entry in the next cycle | held | model-checked; bench `test=races` passes | `make model`, bench |
| Size | about 80,000 instances | 82,479 synthesized cells at WINDOW_DEPTH 192 | `make synth` |

## Status

Closed: the specification and review table ([doc/](doc/)), the commit-protocol
models, the full RTL, the testbench (11 runs, all passing, with coverage),
the seven-layer technology, synthesis, the floorplan, power grid, scan
insertion (16 chains), placement with slow-corner timing met, and a first
routed layout (clock tree with the SRAMs on an early tap, routing, fill,
extraction, GDS and hand-off views) whose sign-off `slack`, `electrical`,
`placement`, `grid`, `macros`, `routing` and `clocks` groups pass
([first routed layouts](runs/first_route.rst)).

Open: the page buffer's sizing (the stall rule admits at most about three
sectors at once, so five of its eight banks are never taken), the mutant draw
over all modules (21 of 30 caught, 26 needed), the
whole sign-off run with DRC, LVS, grid, power and IR drop, CI through
detailed routing, the scan shift simulation, the four-state reset simulation,
and RTL freeze. Items that sign-off checks and that fail are listed in
[signoff/pending](signoff/pending).

## Building and testing

The test command is `make ci`, which CI runs through `.ci/run`. It runs the
sign-off command's lock, design, bench and mutant checks, the flow at full
size through placement with the floorplan, grid and reset checks, the early
sign-off on the placed design, and equivalence of the placed netlist with the
RTL.

| Command | Result |
|---|---|
| `make place` | synthesis, floorplan, power grid, scan flops and placement under `build/` |
| `make ci-flow` | the same at 8 threads, then `check-floorplan`, `grid-share` and `check-async-resets` |
| `make early` | `signoff run --early` on the placed design |
| `make eqcheck` | equivalence of the placed netlist with the RTL |
| `make sim` or `make sim TEST=abort` | the testbench in the simulator |
| `make model` | the Murphi models of the commit protocol (needs the Debian package rumur; not in CI) |

Each stage is rerun when the content of its inputs changes. `build/` may be a
link to a cache folder.

The project needs the `signoff` command (the sign-off checks), OpenROAD,
KLayout, Verilator, Yosys and the ASAP7 platform of OpenROAD-flow-scripts
under `$FLOW_HOME`. The synthesis, layout, simulation and equivalence tools
and their versions are listed in [tools/README.rst](tools/README.rst).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `macros/` | simulation models of the three SRAM macros |
| `tb/` | testbench and reference model |
| `protocol/` | Murphi models of the commit protocol |
| `constraints/` | SDC for the functional and shift modes |
| `flow/` | one script per stage, settings, and the seven-layer technology derivation |
| `scripts/` | own checks: floorplan and scan, grid share, asynchronous resets, CRC basis tables |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, commit protocol, review table, integration notes |
| `runs/` | run table and records |
| `tools/` | everything that names a particular tool |
