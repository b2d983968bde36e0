# release 3.0: the 1.55 GHz grade (Feale-DRE specification, Speed grade), placed, clocked and
# routed again on release 2.0's outline, pins, supply straps and grid, from the same RTL and bench
name = "feale_dre-3.0"
include = ["signoff/feale_dre.limits.toml", "signoff/common.toml", "signoff/modes_3.0.toml"]
design = "$build/speed/design.json"

# build folder of the flow; -D build=FOLDER judges another build
[vars]
build = "build"

# The RTL is release 1.1's, patched; the reference for equivalence is its synthesized netlist,
# which release 3.0's folder synthesizes against the 1.55 GHz constraints.
[files]
synth = "$build/speed/synth/feale_dre.v"
def = "$build/speed/speed_eco/feale_dre.def"
gds = "$build/speed/speed_eco/gds/feale_dre.gds"

# The locked limits give the longest period allowed (689.6 ps); the grade runs the core clock
# at 645.1 ps, which the design description gives as its period and target.
[[goal]]
figure = "period_ns"
max = 0.6451

# The block's share of the 3% static drop. Included files add up and none overrides another,
# and the locked file sets ir_drop_pct, so the share is a goal on the same figure.
[[goal]]
figure = "ir_drop_pct"
max = 2.0

[frozen]
start = "$build/respin/respin_eco/feale_dre.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a speed grade of release 2.0: the design is synthesized, placed, clocked and routed again at 1.55 GHz, and keeps release 2.0's outline, ports, pins and pin order, so that one chip slot serves both grades"

# hold at the fast corner in both modes no more than 3 ps below release 2.0's +10.4 ps (run 8)
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.007406
[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.007406
