# Feale-DRE

Feale-DRE is the die-retirement migration engine of an enterprise SSD
controller. When firmware retires a weakening NAND die, the engine walks the
valid bitmaps of that die, reads every valid 4 KB sector, checks its CRC-64
guard, rebuilds a sector that failed decode from the 15 other sectors of its
stripe, sends each sector to the write path with a new address, and commits
the new address to the logical-to-physical map unless a host update got there
first. It is one flat block, `feale_dre`, in ASAP7 on a seven-layer stack
(M1 to M7), with 20 SRAM macros and a relocation window of 192 entries. This
is release 3.1, release 3.0 with one functional ECO on its routed database by
which every `STATUS` read shows one state of the run. Its layout is that of
commit 4ae7a97. Release 3.0 (commit c069b58) is a 1.55 GHz speed grade of the
block on release 2.0's outline, pins, supply straps and grid, from the same
RTL and testbench, so that one layout serves both the 1.45 GHz and the
1.55 GHz bin. Release 2.0 (commit 3e0778b) is a re-spin on new base layers
with a new power grid. Release 1.2 (commit c3014e6) is release 1.1 (commit
7458992) with a metal-only ECO of its power grid, and release 1.1 is release
1.0 (commit 81875b8) with one functional ECO on its routed database.

<img src="runs/routed.png" width="600" alt="Routed block of release 3.1, 315 x 199 um: the twelve 256x128 banks as a row of blue macros across the middle (accumulators 0 to 3 west, page buffers 0 to 7 east), valid bitmaps at the south-west, descriptor table and map-update queue at the north-east, standard cells in green, M7 supply straps as tan lines, M6 straps as violet lines and the M5 straps as thin grey lines, pins as ticks on the edges coloured by layer; pins closer together than a tick merge into one bar, so the 285 north pins show as a few bars">

Release 2.0's routed layout is [runs/routed_2.0.png](runs/routed_2.0.png),
and its grid against release 1.2's [runs/grid_2.0.png](runs/grid_2.0.png).

## Targets and results

Every figure below is from release 3.1: commit 4cb8619 (release 3.1's
layout, patches and configuration with the documents) built from a clean
checkout with an empty `build/` by `make signoff SIGNOFF_ARGS=--record`
(148 minutes, release 3.0's layout and views included, beside a working
build's checks and DRC draws), recorded in
[runs/release_3.1.rst](runs/release_3.1.rst) as run 11. The commits after
4cb8619 change the synthesis dependency of an incremental build, records and
documents; a clean build is the same. All run records are in
[runs/](runs/README.rst). The design is **not signed off**: the whole
sign-off run ended `SIGNOFF OPEN`, with 28 groups passing and only the
mutant draw open (25 of 30 caught, 26 needed, the same draw and survivors as
every release before). `--release` on the same build ended `SIGNOFF FAIL`
with 29 groups passing, the record 18 of 18 and the goals 16 of 16 among
them, and only the mutant draw failing. Slack, power and drop rest on the
SRAMs' typical-only views, so they are estimates.

| Target | Specification (1.45 GHz) | 1.55 GHz grade | Measured (run 11, release 3.1) | Source |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 20 ps setup uncertainty | 689.6 ps | 645.1 ps | +17.8 ps setup at 645.1 ps (`snp_lba[34]` into the window, release 3.0's worst path, 3.9 ps better only because the port delays' reference register differs; +83.6 at TT, +115.2 at FF; at 689.6 ps every bound of `core_clk` is 44.5 ps longer; not run) | sign-off `slack`, `goals` (period at most 0.6451 ns, each slack within 2 ps of release 3.0's) |
| Hold, every corner, 8 ps uncertainty, both modes | met | met, and at FF within 3 ps of release 2.0's +10.4 ps | +11.0 ps at FF, +18.6 at TT, +24.3 at SS, in both modes | sign-off `slack`, `goals` |
| APB clock and scan shift | 5 ns, 10 ns | the same | pass in both modes (shift setup +6,395.8 ps at SS) | sign-off `slack` |
| Port budgets (west 260 ps, east 280 ps, north 375/345 ps, south 2.5 ns) | in SDC, in the views | the same, in ps | sign-off `sdc`, `constrained`, `exceptions`: PASS; every port window of the Liberty views within the block's share at 645.1 ps at slow, typical and fast (tightest `map_req_ready`, 34.8 ps of margin) | sign-off `clocks`, `make check-views` |
| Port registers about the mean clock arrival | within 30 ps | the same (4.7% of the period) | 15.6 ps at SS (release 2.0: 28.7 ps) | sign-off `clocks`, `make clock-report` |
| Outline, ports, pins | release 2.0's | the same | die 315.36 x 198.72 um, core 311.04 x 194.40 um; ports, pins, pin order, outline, placement and clock tree equal to release 3.0's DEF but for the two new flops; the views' timing arcs equal to release 3.0's | sign-off `frozen`, `make check-floorplan`, `make check-views` |
| Routing layers | M1 to M7, no shape above M7 | the same | routed on M2 to M7, 0 router markers, no shape above M7 in the GDS or the views | sign-off `routing`, `make gds`, `make check-views` |
| DRC and LVS | kit's deck clean | the same | `drc` (128 of 640 windows) and `lvs`: PASS; the 14 windows that the ECO changed all checked clean by run 11's draw and seeds 9 and 5; release 3.0's 12 draws on the rest checked 439 of the 640 windows (69%, four fifths asked for: **open**) | sign-off `drc`, `lvs` |
| Static IR drop | 3% per rail, of which the block takes at most 2.0% | the same | VDD 1.12% (7.83 mV), VSS 0.95% (6.64 mV), at 173.2 mW (release 2.0: 163.1 mW at 1.45 GHz) | sign-off `ir`, `power`, `goals` |
| Power grid share, M4 to M7 | at most 20% each | the same | 0, 11.6, 10.7, 14.7% | `make grid-share` |
| SLVT cells | at most 35% | the same | 11.1% of 97,514 logic cells (release 2.0: 5.3%) | `make vt-share` |
| Clean sector, last ingress beat to first egress beat | at most 10 cycles | the same | 8 | sign-off `goals` (bench) |
| Clean sector throughput | 256 cycles | the same | 256 | sign-off `goals`, bench `test=workload` |
| Rebuild member beats | 2.0 cycles | the same | 2.0 | sign-off `goals`, bench `test=rebuild` |
| Snoop blocks a commit to its entry in the next cycle | held | the same | model-checked; bench `test=races` passes | `make model`, bench |
| `STATUS` shows one state of the run in every read | interface, Control and status | the same | bench check of every read and of the read after each start passes; status crossing check: 0 of 454,731 reads fail (release 3.0's RTL: 12,883 of 454,950) | bench, `make status-crossing` |
| Coverage | 90% of lines and branches | the same | 98.85%, 97.88% | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | the same | **25 of 30** (open), 19 of 20 | sign-off `mutants` |
| Clock skew and insertion, per corner | slew at most 60 ps at typical | the same | core_clk at SS: 272.7 ps mean, 29.7 ps skew; slew 32.8 ps at typical | sign-off `clocks`, `make clock-report` |
| Size | about 80,000 instances | the same | 97,514 placed logic cells (15 added by the ECO); 82,233 cells in the patched RTL's synthesis at 645.1 ps, the equivalence reference | sign-off `size`, `placement`, `goals` |

## Release 3.1

Release 3.0 showed the five run status bits as they arrived, each through a
synchronizer of its own. A read in the access right after an accepted
`CTRL.START` gave `BUSY` with the previous run's `DONE` or `ABORTED` (0x29,
0x31), and at a run end one read could show the engine idle with neither
outcome, or busy with its outcome, because `BUSY` and `DONE` change at one
core edge and cross apart. Firmware that polls until `BUSY` falls and then
reads the outcome in the same word could take a finished migration for one
that neither ended nor aborted.

Release 3.1 changes the register file only ([eco/rtl_3.1.patch](eco/rtl_3.1.patch);
Feale-DRE interface, Control and status). `DONE`, `ABORTED` and `SCAN_DONE`
read 0 while a start is pending or the core is seen in reset, and two new
registers hold `BUSY` and `DRAINING` until `DONE`, `ABORTED` or `CORE_RESET`
is seen. An outcome that is seen clears them in the same read. The bench
patch ([eco/bench_3.1.patch](eco/bench_3.1.patch)) checks every `STATUS` read
of the bench and reads `STATUS` right after each start in `test=abort`, and
the status crossing check (`make status-crossing`) drives the register file
and the crossings from a model of the core's status registers with each bit
delayed on its own within its one-period bound, through run ends, both kinds
of drain end, starts and core resets. On release 3.0's RTL the bench fails in
four runs and the crossing check in 12,883 of 454,950 reads. On release
3.1's both pass ([runs/release_3.1.rst](runs/release_3.1.rst)).

The layout is an ECO on release 3.0's routed database (`flow/status_eco.tcl`):
thirteen gates and two scan flops in filler sites beside the status
synchronizers, the flops joined to the APB scan chain, and 28 nets routed
again with no router marker. No other cell, pin or clock-tree cell moves,
which sign-off's `frozen` check holds. Equivalence proves the ECO's netlist
equal to the patched RTL. The sign-off configuration
(`signoff/feale_dre_3.1.toml`, named `feale_dre`) keeps release 3.0's goals
and holds each slack figure to within 2 ps of release 3.0's run 10.
Release 3.0's configuration is now named `feale_dre-3.0`, and `make
signoff-3.0` builds and signs it off.

## Release 3.0

Release 2.0 met the core clock with +31.7 ps at SS and used 5.3% SLVT cells
against the 35% allowed, so the block can run a faster bin on the same chip
slot. Release 3.0 runs `core_clk` at 645.1 ps (1.55 GHz) at SS with the same
OCV and uncertainty. The APB and shift clocks, the port budgets in ps, the
SLVT, drop and grid limits and the cycle figures stay as they were
(Feale-DRE specification, Speed grade). At 645.1 ps, release 2.0's layout
misses by 12.8 ps with 487 endpoints within 30 ps, nearly all port inputs
into the commit unit and the window and short register chains in the CRC,
egress and rebuild logic ([runs/speed_3.0.rst](runs/speed_3.0.rst)).

What changed against release 2.0, and why:

- The core clock's period is set once, in a period file of the constraints
  read ahead of the functional SDC, which takes from it the reset pin's
  bound, the crossings' one-period bounds and the scan outputs' quarter
  period. Releases 1.0 to 2.0 keep 689.6 ps from their own period file.
- Synthesis runs against 645.1 ps, and the whole flow runs again in
  `build/speed` with release 2.0's grid and release 2.0's pins, placed from a
  list generated from its routed DEF. Setup repair took SLVT from 5.3% to
  11.1% of cells, so every register-to-register class left the 30 ps window.
- The ECO stage on the routed database (`flow/speed_eco.tcl`) repairs setup at
  SS and then hold at FF, each in a session with only its corner loaded, as
  sign-off times them. With three corners in one session the map port's
  inputs read 5 ps more hold at FF than sign-off would. Release 2.0's APB
  tightening is not carried, since no report of release 3.0 asks for it.
- The RTL and the testbench are release 2.0's, unchanged, and the locked
  bench passes at the new period.

The first layout met the period. The 177 endpoints that remain within 30 ps
are port inputs on the map and snoop ports, whose short paths carry hold
buffers. The sign-off configuration (`signoff/feale_dre_3.0.toml`) adds a
goal on the period (at most 0.6451 ns), holds the ports, pins, pin order and
outline to release 2.0's routed DEF, the drop to the 2.0% share, and hold at
FF in both modes to at least +7.4 ps. `make signoff-2.0`, `-1.2`, `-1.1` and
`-1.0` still build and sign off the earlier releases. Rebuilt with this
release's scripts, releases 1.0, 1.1, 1.2 and 2.0 give the same routed DEFs,
byte for byte, as before; their whole sign-off runs were not repeated.

## Release 2.0

Release 1.2 left VDD at 2.77% static drop against the block's 2.0% share of
the 3% limit, and its review placed the cause in the base grid: rail ends fed
from one side over 8 to 10 um at macros, the top rows fed through 6.3 um of
M5, and one or two straps over each macro's pins. Release 2.0 is built by the
whole flow again in `build/respin`, from release 1.1's patched RTL (the same
synthesized netlist, byte for byte), with the grid of the Feale-DRE
specification, Power grid, Release 2.0 grid (`flow/pdn_2.0.tcl`): one M5
strap of each net every 4.968 um, VDD and VSS evenly interleaved, so that no
rail runs more than 4.968 um from a strap of its net, and a VDD M6 strap three
rows inside the core's north and south edges. M7 keeps release 1.2's straps,
which are the supply pins, and the grid stage places release 1.2's signal
pins shape for shape from a list generated from its routed DEF. A scripted ECO
stage on the routed database (`flow/respin_eco.tcl`) repairs the APB paths
that set shift mode's setup slack and the few short paths under 23 ps of
hold at the slow and typical corners, so that no corner or mode gives away
more than 3 ps against release 1.2.

Sign-off's `ir` group on the released layout measured 0.92% on VDD (6.46 mV)
and 0.89% on VSS (6.24 mV), from 2.77% and 1.64%. The grid takes 11.6% of
the M5 tracks (6.0% before), 10.7% of M6 and 14.7% of M7. The plan, its
hand estimates, the independent review of the grid (Feale-DRE design review,
section Release 2.0 grid), the drop maps and each attempt are in
[runs/grid_2.0.rst](runs/grid_2.0.rst). The views keep release 1.2's LEF, and
`make check-views RELEASE=2.0` compares them with release 1.2's.

The sign-off configuration of release 2.0 (`signoff/feale_dre_2.0.toml`,
named `feale_dre-2.0` since release 3.0) holds the ports, pins, pin order and outline to release 1.2's DEF, the drop
to the 2.0% share, and every slack figure to within 3 ps of release 1.2's
run 7. The share is a goal on `ir_drop_pct` because included files add up
and none overrides another, and the locked file already sets that figure, as
the sign-off command's help says. Its figures are those of run 8
([runs/release_2.0.rst](runs/release_2.0.rst)); `make signoff-2.0` builds and
signs it off.

## Release 1.2

Release 1.1 dropped 2.79% of VDD inside the block, which left the chip grid
0.21% of the 3% limit. Release 1.2 is a metal-only ECO on release 1.1's
routed database (`make grid-eco`, [runs/grid_eco.rst](runs/grid_eco.rst)):
M5 straps with the grid's own via stacks at the rail ends that were fed from
one side over more than 6 um, and a second strap over each descriptor macro.
It keeps clear of clock wires and of every net routed on M7, and routes the
696 displaced nets again below M7, so no cell, fill, tap, pin or clock wire
changes and M7, whose straps are the supply pins, keeps its wires. The
treated rail ends drop 3 to 5 mV where they dropped 12 to 14 mV, VSS falls to
1.64% and the descriptor bank 1 macro from 16.7 to 11.7 mV. VDD's worst point,
in the top rows west of descriptor bank 0, stays at 19.4 mV (2.77%): the map
port's pin wires and M7-routed nets hold the tracks at the rails' end there,
and every fix in that corner changes M7 (Feale-DRE specification, Power grid,
Release 1.2 straps; Feale-DRE design review, section Release 1.2 power grid).

The bench adds checks of the reset gaps that the interface now states, with
the status crossings swept ([runs/interface_gaps.rst](runs/interface_gaps.rst),
`eco/bench_1.2.patch`). The RTL is release 1.1's. Release 2.0 keeps this
bench.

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
traffic. Releases 1.1 and 3.1 change it only through their ECO patches, and
releases 1.2, 2.0 and 3.0 not at all. The outline is fixed in the flow's settings, and from
release 2.0 on the pins are fixed by a list (see the Feale-DRE specification,
sections RTL freeze, Release 1.0 to Release 2.0, Pins and Speed grade).

Closed: the specification and review tables ([doc/](doc/)), the
commit-protocol models, the RTL, the testbench (12 runs, with the reset
sweeps, passing unchanged at 645.1 ps), the seven-layer technology,
synthesis, floorplan, power grid, 16 scan chains, placement, clock tree,
routing, the ECOs of releases 1.1 and 1.2, release 2.0's re-spin, release
3.0's speed grade at 645.1 ps with its ECO stage, release 3.1's ECO of the
status register, GDS and the hand-off views
with their read-back and comparison with release 3.0's, and every sign-off
group but the mutant draw. Release 3.1 meets the period goal, the block's
2.0% share of the static drop on both rails, the hold goals at FF and each
slack goal against release 3.0, and adds 15 cells against the 15 allowed. The
own checks pass: the floorplan and scan check, grid share, SLVT share,
asynchronous clears, the clock report, the GDS layer check, the views
read-back, the scan shift simulation through every chain, the four-state
reset simulation and the status crossing check.

Open, in [signoff/pending](signoff/pending):

- the mutant draw over all modules, 25 of 30 caught against 26 needed, the
  same draw and survivors on releases 1.0 to 3.1. The row is keyed
  `feale_dre*` so that it covers every release's configuration name. No run
  of the bench tells the five survivors from the design. One moves a drain's
  end by a cycle and reorders its records, which the interface leaves free,
  and the others change no value that is used (the reason for each is in the
  pending row). Four rounds of tests were written for this draw, and neither
  the reset sweeps nor the checks of release 1.2 catch any of the five.
- for release 1.2 only (`make signoff-1.2`), VDD's static drop of 2.77%
  against the 2.0% share, keyed to that configuration's name,
  `feale_dre-1.2`.

DRC coverage of release 3.0's layout, which release 3.1 keeps outside its
ECO (listed in [signoff/pending](signoff/pending) as `drc_coverage`): 12
draws on its GDS, all clean, checked 439 of the die's 640 windows (69%), short
of the four fifths (512) asked for. Four of them were run on seeds chosen by
the windows they add; the rest were not run for time
([runs/release_3.0.rst](runs/release_3.0.rst), section DRC draws). Release
2.0 needed 32 draws for 514. The 14 windows that release 3.1's ECO changed
were all checked clean on its own GDS, by run 11's draw and by seeds 9 and 5,
chosen from eight probed seeds ([runs/release_3.1.rst](runs/release_3.1.rst)).

Weaknesses found and left:

- The status crossing check drives a model of the scanner's status
  registers, not the scanner, and delays only the five status paths; that
  the start acknowledge arrives after the cleared status bits rests on
  reasoning (it leaves the core a cycle after `stat_busy` rises). No delay
  within one core period splits the sampling at a `START`, so the pending
  start's extra cycle is checked only by the read after each start (review
  row T3). The bench's check of every read skips reads from a core reset
  until eight `apb_clk` cycles after its release, and only `test=abort` reads
  right after every start.
- The bench's twelve runs took 88 s in run 11, beside other runs, against the
  40 s that the design description gives; the sign-off command notes it and
  passes. They were not timed on a quiet machine.
- The snoop and map response inputs carry 80 to 150 ps of hold buffers at SS,
  and hold repair has no setup margin, so the grade's worst setup path
  (`snp_lba[34]` into the window, +13.9 ps) is set by hold buffering (review
  row S6). Hold repair with a setup margin was not tried.
- The flow's extraction read release 3.0's worst setup 4.2 ps better than
  sign-off, where it read release 2.0's 1.7 ps worse; the ECO stage's 5 ps
  setup margin would leave a path that it alone repaired near +1 ps.
- The per-class SLVT split of the specification is an allowance that no run
  measures; only the total (11.1%) is checked.
- The VDD M6 straps at the west core edge are fed from the first VDD M7
  strap, 7.6 um in, from one side only, because M7 keeps release 1.2's
  straps (review row R2).
- 27 map pins lie on an M5 track that a strap blocks, and five M6 edge pins
  share a track with the VDD edge straps; they routed clean (rows R6, R8).
- The flow's own drop estimate reads the macros about twice as high as
  sign-off, so it ranks grids but does not judge the share.
- At the fast corner the chip's own skew and derates may take at most
  12.4 ps at the APB inputs and 21.4 ps at the north inputs (Feale-DRE
  integration, section Hold at the ports).
- The SRAMs are black boxes with typical-only timing and power.
- A `CTRL.START` whose access phase ends 5 to 20 ns after `core_rst_n` falls
  can be accepted and lost without `RUN_END`; the interface states it and
  firmware reads `STATUS.CORE_RESET` (review row B3). Three branches of the
  gap checks were never seen failing alone, and one stated case (a clean
  primary sent in full after the abort) rests on reading the RTL only
  ([runs/interface_gaps.rst](runs/interface_gaps.rst)).
- `make signoff-2.0` and `make signoff-3.0` were not run whole after their
  configurations were renamed `feale_dre-2.0` and `feale_dre-3.0`; release
  3.0's layout was rebuilt and gives the released DEF byte for byte. Their
  figures in runs/signoff.csv were replaced by release 3.1's, and their
  `--release` would find no record under the new names.

## Building and testing

The test command is `make ci`, which CI runs through `.ci/run`. It checks
what ships, release 3.1: sign-off's lock, design, bench, coverage and mutant
checks with the patched RTL and bench at 645.1 ps, run beside release 3.0's
flow at full size through detailed routing, its ECO stage, release 3.1's ECO
and the GDS with the floorplan, grid, reset and SLVT checks; then sign-off's
routing, macros, grid, slack, electrical and `frozen` groups on the routed
layout, the early sign-off on its placed design, equivalence of its final
netlist with the patched RTL, the scan shift and reset simulations of that
netlist, and the status crossing check. The `ir` group, which needs the drop
analysis, runs in `make signoff`. On a clean clone of 1c3682e it passed in
37 min 55 s, beside release 3.1's `--release` run for the last 19 minutes
([runs/release_3.1.rst](runs/release_3.1.rst)); release 3.0's took 28 min
19 s. CI's build takes 6 GB and the whole
sign-off build about 10 GB: `.ci/run` stops at once with less than
20 GB free for `build/`, because a disk that fills part-way stops a stage or
the sign-off command without a verdict.

| Command | Result |
|---|---|
| `make RELEASE=1.0 place`, `make RELEASE=1.0 route`, `make gds` | the flow of release 1.0 to each stage under `build/` |
| `make eco` | release 1.1: the patches of [eco/](eco/) on a copy of the sources, the patched RTL's synthesis, and the ECO on the routed database with its GDS, under `build/eco/` |
| `make grid-eco` | release 1.2: the grid ECO on release 1.1's database, timed in both modes at both corners, with its GDS and the sources with the bench patch of 1.2, under `build/grid_eco/` |
| `make layout` | release 3.1: release 3.0's whole flow at 645.1 ps under `build/speed/` with release 2.0's grid and pins, its ECO stage (setup at SS, then hold at FF, one corner a session), then the patches of [eco/](eco/) on a copy of the sources, the patched RTL's synthesis and release 3.1's ECO on the routed database under `build/speed/status_eco/`, each timed in both modes at three corners, and the GDS; `RELEASE=3.0` stops at release 3.0, and `RELEASE=2.0` gives release 2.0's under `build/respin/` |
| `make place`, `make cts`, `make global_route`, `make route` | release 3.0's flow to that stage (`RELEASE=2.0` for 2.0's, `RELEASE=1.0` for 1.0's under `build/`) |
| `make status-crossing` | the status crossing check on the release's patched RTL and bench copy |
| `make ir-estimate` | the flow's own static drop estimate of both rails on the placed design (`IR_ESTIMATE_STAGE` names another stage) |
| `make picture-grid` | the picture of release 2.0's straps against release 1.2's, `runs/grid_2.0.png` |
| `make views` | hand-off views: GDS, LEF, Liberty for slow, typical and fast (one session each), netlist, SPEF, SDC for both modes |
| `make function-checks` | sign-off's lock, design, bench, coverage and mutant checks on the release's RTL and bench |
| `make ci-flow` | the flow to the GDS and the ECO at 8 threads, then `check-floorplan`, `grid-share`, `check-async-resets` and `vt-share` |
| `make route-checks` | sign-off's routing, macros, grid, slack and electrical groups on the routed design, with `frozen` after an ECO and for release 2.0, and `ir` for releases 1.2 and 2.0 (release 3.0's `frozen` and the `ir` of releases 3.0 and 3.1 run in `make signoff`) |
| `make early` | `signoff run --early` on the placed design: constraints, unconstrained endpoints and exceptions in every mode and corner |
| `make equivalence` | equivalence of a netlist (`EQUIVALENCE_NETLIST`, the placed one by default) with the RTL |
| `make final-equivalence`, `make final-sims` | equivalence, scan shift and reset simulations of the release's routed netlist against its RTL |
| `make scan-sim`, `make reset-sim` | the scan shift simulation of the routed netlist and the four-state reset simulation |
| `make clock-report` | skew and insertion delay of each clock at each corner |
| `make check-views` | the hand-off views read back as the chip reads them: LEF outline, pins, straps and obstructions, Liberty port windows against the budgets at the views' own period at each corner; for release 3.1, compared with release 3.0's, for 3.0 with 2.0's and for 2.0 with 1.2's |
| `make picture`, `make picture-route` | the placement density picture and the routed layout picture in `runs/` |
| `make signoff` | everything above from the committed files, release 3.0's layout and views among them, then the whole sign-off run of release 3.1 |
| `make signoff-3.0`, `make signoff-2.0`, `make signoff-1.2`, `make signoff-1.1`, `make signoff-1.0` | the same for an earlier release; `RELEASE=3.0`, `2.0`, `1.2`, `1.1` or `1.0` gives any target above that release's design |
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
| `eco/` | patches of releases 1.1 and 1.2 to the RTL and the testbench, which releases 2.0 and 3.0 keep, and those of release 3.1 |
| `macros/` | simulation models of the three SRAM macros |
| `tb/` | testbench, reference model, scan shift and reset benches (release 3.1's patch adds the status crossing check) |
| `protocol/` | Murphi models of the commit protocol |
| `constraints/` | SDC for the functional and shift modes, and the core clock's period for each grade |
| `flow/` | one script per stage, settings (with release 3.0's own), the seven-layer technology derivation, and the pin lists of releases 1.2 and 2.0 for releases 2.0 and 3.0 (generated) |
| `scripts/` | own checks: floorplan and scan, grid share, SLVT share, asynchronous resets, clock report, hand-off views and their comparison with the release before, GDS layers, scan chain parameters, CRC basis tables, the pin list of a DEF, and the setup path listing for the path classes |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, commit protocol, review table, integration notes |
| `runs/` | run table and records, the drop maps and grid picture with their scripts, the track counts across a cut line, the lookup of the DRC windows that a change touched, and the path classes of the speed grade (generated, with their script) |
| `tools/` | everything that names a particular tool |
