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

Figures are from the whole sign-off run on commit 6bf5554
([run record](runs/whole_signoff.rst), run 3) unless the row says otherwise;
all run records are in [runs/](runs/README.rst). The design is **not signed
off**: that run ended `SIGNOFF OPEN`, with 27 groups passing, DRC, LVS,
power and IR drop among them, and the mutant draw open (23 of 30 caught, 26
needed). Slack, power and drop rest on the SRAMs' typical-only views, so they
are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 20 ps setup uncertainty | 689.6 ps | sign-off `slack`: +19.3 ps setup | whole sign-off, run 3 |
| Hold at FF, 8 ps uncertainty, both modes | met | sign-off `slack`: +4.8 ps | whole sign-off, run 3 |
| APB clock and scan shift | 5 ns, 10 ns | sign-off `slack` passes in both modes (shift setup +6,382 ps) | whole sign-off, run 3 |
| Port budgets (west 260 ps, east 280 ps, north 375/345 ps, south 2.5 ns) | in SDC | sign-off `sdc`, `constrained`, `exceptions`, `clocks`: PASS; port registers within 23.4 ps of the mean arrival | whole sign-off, run 3 |
| Outline | rectangle, 1.6:1, 58% starting utilization | die 315.36 x 198.72 um (1.587:1), core 311.04 x 194.40 um, 57.69%; fixed at RTL freeze | `make check-floorplan` |
| Routing layers | M1 to M7, no shape above M7 in the GDS | routed on M2 to M7 (M1 holds cell pins), 0 router markers; `check_gds_layers.py` finds no shape above M7 | whole sign-off, run 3 |
| DRC and LVS | kit's deck clean | sign-off `drc` (128 of 640 windows) and `lvs`: PASS | whole sign-off, run 3 |
| Power grid share, M4 to M7 | at most 20% each | 0, 5.7, 10.1, 14.7% | `make grid-share` in run 3 |
| SLVT cells | at most 35% | 5.7% of 96,984 logic cells | `make vt-share` in run 3 |
| Static IR drop | 3% per rail | 2.39% (16.7 mV) at 164.4 mW | whole sign-off, run 3 |
| Clean sector, last ingress beat to first egress beat | at most 10 cycles | 8 | sign-off `goals` (bench) |
| Clean sector throughput | 256 cycles | 256 | sign-off `goals`, bench `test=workload` |
| Rebuild member beats | 2.0 cycles | 2.0 | sign-off `goals`, bench `test=rebuild` |
| Snoop blocks a commit to its entry in the next cycle | held | model-checked; bench `test=races` passes | `make model`, bench |
| Coverage | 90% of lines and branches | 98.96%, 98.01% | whole sign-off, run 3 |
| Mutants | 85% of 30, 70% of 20 in control | 23 of 30 (76.7%), 19 of 20 | whole sign-off, run 3 |
| Clock skew and insertion, per corner | port registers within 5% or 30 ps of the mean; slew at most 60 ps at typical | core_clk at SS: 269.0 ps mean, 34.3 ps skew, SRAM pins at 234.6 ps; slew 33.8 ps at typical | `make clock-report` in run 3 |
| Size | about 80,000 instances | 82,459 synthesized cells at WINDOW_DEPTH 192 | sign-off `size` |

## Status

RTL freeze holds from commit 262c09c, with the outline above; from then on an
RTL change needs a reason from a report, a review finding or a failing test
(see the Feale-DRE specification, section RTL freeze).

Closed: the specification and review table ([doc/](doc/)), the commit-protocol
models, the RTL, the testbench (12 runs), the seven-layer technology,
synthesis, floorplan, power grid, 16 scan chains, placement, clock tree,
routing, GDS and hand-off views, and every sign-off group but the mutant draw
([whole sign-off runs](runs/whole_signoff.rst)). The own checks pass: the
floorplan and scan check, grid share, SLVT share, asynchronous clears, the
clock report, the GDS layer check, the scan shift simulation through every
chain and the four-state reset simulation.

Open, each in [signoff/pending](signoff/pending):

- the mutant draw over all modules, 23 of 30 caught against 26 needed. The
  seven survivors change nothing visible at the ports, two of them because
  they sit in page-buffer banks that never take traffic.
- the page buffer's sizing. The stall rule admits at most about three
  sectors at once, so five of its eight banks never take traffic. Changing
  that is an architecture change that needs its own review.

Not judged: the DRC deck runs on a fifth of the die's 10 um windows in a run;
four draws of the same GDS were clean, about three fifths of the die. The
SRAMs are black boxes with typical-only timing. Hold at the fast corner has
4.8 ps left.

## Building and testing

The test command is `make ci`, which CI runs through `.ci/run`. It runs the
sign-off command's lock, design, bench, coverage and mutant checks, the flow
at full size through detailed routing and the GDS with the floorplan, grid,
reset and SLVT checks, sign-off's layout and timing groups on the routed
design, the early sign-off on the placed design, equivalence of the routed
netlist with the RTL, and the scan shift and reset simulations. On a clean
clone of 6bf5554 it passed in 37 minutes, beside a whole sign-off run.

| Command | Result |
|---|---|
| `make place`, `make route`, `make gds` | the flow to each stage under `build/` |
| `make views` | hand-off views: GDS, LEF, Liberty for slow, typical and fast (one session each), netlist, SPEF, SDC for both modes |
| `make ci-flow` | the flow to the GDS at 8 threads, then `check-floorplan`, `grid-share`, `check-async-resets` and `vt-share` |
| `make route-checks` | sign-off's routing, macros, grid, slack and electrical groups on the routed design |
| `make early` | `signoff run --early` on the placed design: constraints, unconstrained endpoints and exceptions in every mode and corner |
| `make equivalence` | equivalence of a netlist (`EQUIVALENCE_NETLIST`, the placed one by default) with the RTL |
| `make scan-sim`, `make reset-sim` | the scan shift simulation of the routed netlist and the four-state reset simulation |
| `make clock-report` | skew and insertion delay of each clock at each corner |
| `make signoff` | everything above from the committed files, then the whole sign-off run |
| `make sim` or `make sim TEST=abort` | the testbench in the simulator |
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
| `rtl/` | the RTL, one module per file |
| `macros/` | simulation models of the three SRAM macros |
| `tb/` | testbench, reference model, scan shift and reset benches |
| `protocol/` | Murphi models of the commit protocol |
| `constraints/` | SDC for the functional and shift modes |
| `flow/` | one script per stage, settings, and the seven-layer technology derivation |
| `scripts/` | own checks: floorplan and scan, grid share, SLVT share, asynchronous resets, clock report, GDS layers, scan chain parameters, CRC basis tables |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, commit protocol, review table, integration notes |
| `runs/` | run table and records |
| `tools/` | everything that names a particular tool |
