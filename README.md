# Feale-DRE

Feale-DRE is the die-retirement migration engine of an enterprise SSD
controller. When firmware retires a weakening NAND die, the engine walks the
valid bitmaps of that die, reads every valid 4 KB sector, checks its CRC-64
guard, rebuilds a sector that failed decode from the 15 other sectors of its
stripe, sends each sector to the write path with a new address, and commits
the new address to the logical-to-physical map unless a host update got there
first. It is one flat block, `feale_dre`, in ASAP7 on a seven-layer stack
(M1 to M7) at 1.45 GHz, with 20 SRAM macros and a relocation window of 192
entries. This is release 1.1, commit 7458992: release 1.0 (commit 81875b8)
with one functional ECO on its routed database.

<img src="runs/routed.png" width="600" alt="Routed block, 315 x 199 um: the twelve 256x128 banks as a row of blue macros across the middle (accumulators 0 to 3 west, page buffers 0 to 7 east), valid bitmaps at the south-west, descriptor table and map-update queue at the north-east, standard cells in green, M7 supply straps as tan lines, pins as ticks on the edges coloured by layer">

## Targets and results

Every figure below is from release 1.1: commit 7458992 built from a clean
checkout with an empty `build/` by `make signoff SIGNOFF_ARGS=--record`
(83 minutes), recorded in [runs/release_1.1.rst](runs/release_1.1.rst)
as run 6. All run records are in [runs/](runs/README.rst). The design is
**not signed off**: the whole sign-off run ended `SIGNOFF OPEN`, with
28 groups passing and the mutant draw open (25 of 30 caught, 26
needed). Slack, power and drop rest on the SRAMs' typical-only views, so they
are estimates.

| Target | Specification | Measured (run 6, commit 7458992) | Source |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 20 ps setup uncertainty | 689.6 ps | +19.4 ps setup (`map_req_ready` to commit) | sign-off `slack` |
| Hold, every corner, 8 ps uncertainty, both modes | met | +7.9 ps at FF | sign-off `slack` |
| APB clock and scan shift | 5 ns, 10 ns | pass in both modes (shift setup +6,502 ps) | sign-off `slack` |
| Port budgets (west 260 ps, east 280 ps, north 375/345 ps, south 2.5 ns) | in SDC, in the views | sign-off `sdc`, `constrained`, `exceptions`: PASS; port registers within 17.0 ps of the mean arrival; every port window of the Liberty views within its budget at slow, typical and fast | sign-off `clocks`, `make check-views` |
| Outline | fixed at RTL freeze, die at most 62,669 um² | die 315.36 x 198.72 um (62,668 um², 1.587:1, the core in whole 2.16 um macro grid steps), core 311.04 x 194.40 um | sign-off `goals`, `make check-floorplan` |
| Routing layers | M1 to M7, no shape above M7 | routed on M2 to M7 (M1 holds cell pins), 0 router markers, no shape above M7 in the GDS or the views | sign-off `routing`, `make gds`, `make check-views` |
| DRC and LVS | kit's deck clean | `drc` (128 of 640 windows) and `lvs`: PASS | sign-off `drc`, `lvs` |
| Static IR drop | 3% per rail | VDD 2.79% (19.5 mV), VSS 1.73% (12.1 mV), at 163.3 mW | sign-off `ir`, `power` |
| Power grid share, M4 to M7 | at most 20% each | 0, 5.7, 10.1, 14.7% | `make grid-share` |
| SLVT cells | at most 35% | 5.3% of 96,707 logic cells | `make vt-share` |
| Clean sector, last ingress beat to first egress beat | at most 10 cycles | 8 | sign-off `goals` (bench) |
| Clean sector throughput | 256 cycles | 256 | sign-off `goals`, bench `test=workload` |
| Rebuild member beats | 2.0 cycles | 2.0 | sign-off `goals`, bench `test=rebuild` |
| Page-buffer banks in service | all eight | all eight take sectors (bank rotation), at most four held at once | bench `test=workload`, `test=stalls` |
| Snoop blocks a commit to its entry in the next cycle | held | model-checked; bench `test=races` passes | `make model`, bench |
| Coverage | 90% of lines and branches | 98.96%, 98.02% | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | **25 of 30** (open), 19 of 20 | sign-off `mutants` |
| Clock skew and insertion, per corner | port registers within 5% or 30 ps of the mean; slew at most 60 ps at typical | core_clk at SS: 280.8 ps mean, 45.1 ps skew, SRAM pins at 243.4 ps; slew 33.0 ps at typical | sign-off `clocks`, `make clock-report` |
| Size | about 80,000 instances | 96,707 placed logic cells (release 1.0's 96,706 and the ECO's gate); 82,438 cells in the patched RTL's synthesis, the equivalence reference | sign-off `size`, `placement` |
| ECO on release 1.0 | ports, pins, outline, placement and clock tree kept; slack at every corner and mode within 2 ps of 1.0; cells added at most the ECO's own count (1) | all kept (`frozen` PASS); slack equal to 1.0's at every corner and mode; 1 cell added, 0 removed, moved or resized, 4 nets routed again; ECO netlist equivalent to the patched RTL | sign-off `frozen`, `goals`, `equiv` |

## Release 1.1

Release 1.0 could let a run go on through an APB reset. A `CTRL.START`
whose access phase ended just before `apb_rst_n` fell reached the core in the
same cycle as the reset's abort. The idle engine took the start and dropped
the abort, which it accepts only while running, so the run ended `DONE`
instead of being aborted (Feale-DRE design review, B1). The reset sweeps added
to `test=apb_reset`, `test=core_reset` and `test=both_reset` place each
reset, alone and together, in every `core_clk` cycle around each transfer
between the clocks. On release 1.0 they fail only there, at one offset
([runs/eco.rst](runs/eco.rst)).

Release 1.1 takes a start only while the core sees the APB domain out of
reset, so that start is lost with the APB registers (Feale-DRE interface,
section APB reset alone). The RTL stays frozen at 11d8540. The change and
the sweeps are patches in [eco/](eco/), which the build applies to a copy of
the sources. The layout is an ECO on release 1.0's routed database (`make
eco`): one AND3 gate in filler sites beside the start pulse register, four
nets routed again, and no cell, pin or clock-tree cell moved. Sign-off's
`frozen` check holds this, its equivalence check proves the ECO's netlist
equal to the synthesized patched RTL, and slack is that of release 1.0 to
0.1 ps. `make signoff-1.0` (or `RELEASE=1.0` on any target below) still
builds and signs off release 1.0.

## Status

The RTL is frozen at commit 11d8540, whose one change since the first
freeze takes the page-buffer banks in rotation so that all eight take
traffic. Release 1.1 changes it only through the ECO patch. The outline is
fixed in the flow's settings (see the Feale-DRE specification, sections RTL
freeze, Release 1.0 and Release 1.1).

Closed: the specification and review tables ([doc/](doc/)), the
commit-protocol models, the RTL, the testbench (12 runs, with the reset
sweeps), the seven-layer technology, synthesis, floorplan, power grid, 16
scan chains, placement, clock tree, routing, the ECO, GDS and the hand-off
views with their read-back, and every sign-off group but the mutant draw. The own checks pass: the floorplan
and scan check, grid share, SLVT share, asynchronous clears, the clock
report, the GDS layer check, the views read-back, the scan shift simulation
through every chain and the four-state reset simulation.

Open, in [signoff/pending](signoff/pending):

- the mutant draw over all modules, 25 of 30 caught against 26 needed, the
  same draw and survivors on release 1.0 and 1.1. No run of the bench tells
  the five survivors from the design. One moves a drain's end by a cycle and
  reorders its records, which the interface leaves free, and the others
  change no value that is used (the reason for each is in the pending row).
  Four rounds of tests were written for this draw, and the reset sweeps
  catch none of the five.

Weaknesses found and left:

- The VDD drop is 2.79% of the 3%, at one hot spot where the top rows end at
  the descriptor macros. The chip's grid may take only 0.21% on VDD (see
  Feale-DRE integration, section Static drop). M5 straps at the macros'
  edges are the next fix.
- Hold at the fast corner has 7.9 ps left inside the block, and at the west
  inputs the chip's own skew and derates may take at most 9.2 ps (Feale-DRE
  integration, section Hold at the ports).
- The DRC deck runs on a fifth of the die's 10 um windows in a run; with a
  two more draws on the same layout, at most three fifths of the die was
  checked.
- The SRAMs are black boxes with typical-only timing and power.
- The reset sweeps read `STATUS` after each point but do not sweep its bits
  as transfers of their own. The specification still gives no latest cycle
  for an APB reset's abort to take effect, and no time by which
  `CORE_CMD.BUSY` clears after a core reset; the bench allows 12 `core_clk`
  cycles and six `apb_clk` edges ([runs/eco.rst](runs/eco.rst)).

## Building and testing

The test command is `make ci`, which CI runs through `.ci/run`. It checks
what ships, release 1.1: sign-off's lock, design, bench, coverage and mutant
checks with the patched RTL and bench, the flow at full size through
detailed routing, the ECO and its GDS with the floorplan, grid, reset and
SLVT checks, sign-off's layout, timing and `frozen` groups on the ECO's
layout, the early sign-off on the placed design, equivalence of the ECO's
netlist with the patched RTL, and the scan shift and reset simulations of the
ECO's netlist. On a clean clone of 7458992 it passed in 35 minutes, partly
beside another run (runs/release_1.1.rst).

| Command | Result |
|---|---|
| `make place`, `make route`, `make gds` | the flow of release 1.0 to each stage under `build/` |
| `make eco` | the patches of [eco/](eco/) on a copy of the sources, the patched RTL's synthesis, and the ECO on the routed database with its GDS, under `build/eco/` |
| `make views` | hand-off views: GDS, LEF, Liberty for slow, typical and fast (one session each), netlist, SPEF, SDC for both modes |
| `make function-checks` | sign-off's lock, design, bench, coverage and mutant checks on the release's RTL and bench |
| `make ci-flow` | the flow to the GDS and the ECO at 8 threads, then `check-floorplan`, `grid-share`, `check-async-resets` and `vt-share` |
| `make route-checks` | sign-off's routing, macros, grid, slack, electrical and (for the ECO) frozen groups on the routed design |
| `make early` | `signoff run --early` on the placed design: constraints, unconstrained endpoints and exceptions in every mode and corner |
| `make equivalence` | equivalence of a netlist (`EQUIVALENCE_NETLIST`, the placed one by default) with the RTL |
| `make final-equivalence`, `make final-sims` | equivalence, scan shift and reset simulations of the release's routed netlist against its RTL |
| `make scan-sim`, `make reset-sim` | the scan shift simulation of the routed netlist and the four-state reset simulation |
| `make clock-report` | skew and insertion delay of each clock at each corner |
| `make check-views` | the hand-off views read back as the chip reads them: LEF outline, pins, straps and obstructions, Liberty port windows against the budgets at each corner |
| `make picture`, `make picture-route` | the placement density picture and the routed layout picture in `runs/` |
| `make signoff` | everything above from the committed files, then the whole sign-off run of release 1.1 |
| `make signoff-1.0` | the same for release 1.0; `RELEASE=1.0` gives any target above release 1.0's design |
| `make sim` or `make sim TEST=abort` | the testbench in the simulator, on the frozen sources of release 1.0 (the patched bench runs in `make function-checks`) |
| `make model` | the Murphi models of the commit protocol (needs the Debian package rumur; not in CI) |

Each stage is rerun when the content of its inputs changes, and runs at a
pinned thread count, so a build repeats exactly. `build/` may be a link to a
cache folder.

The project needs the `signoff` command (the sign-off checks), OpenROAD,
KLayout, Verilator, Yosys and the ASAP7 platform of OpenROAD-flow-scripts
under `$FLOW_HOME`. The synthesis, layout, simulation and equivalence tools
and their versions are listed in [tools/README.rst](tools/README.rst).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file, as frozen |
| `eco/` | patches of release 1.1 to the RTL and the testbench |
| `macros/` | simulation models of the three SRAM macros |
| `tb/` | testbench, reference model, scan shift and reset benches |
| `protocol/` | Murphi models of the commit protocol |
| `constraints/` | SDC for the functional and shift modes |
| `flow/` | one script per stage, settings, and the seven-layer technology derivation |
| `scripts/` | own checks: floorplan and scan, grid share, SLVT share, asynchronous resets, clock report, hand-off views, GDS layers, scan chain parameters, CRC basis tables |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, commit protocol, review table, integration notes |
| `runs/` | run table and records |
| `tools/` | everything that names a particular tool |
