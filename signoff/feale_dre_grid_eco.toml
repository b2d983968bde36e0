# release 1.2: the metal-only grid ECO on release 1.1's routed database
name = "feale_dre-1.2"
include = ["signoff/feale_dre.limits.toml", "signoff/common.toml", "signoff/modes.toml"]
design = "$build/grid_eco/source/design.json"

# build folder of the flow; -D build=FOLDER judges another build
[vars]
build = "build"

# the RTL is release 1.1's, so its synthesized netlist stays the reference for equivalence
[files]
synth = "$build/eco/synth/feale_dre.v"
def = "$build/grid_eco/feale_dre.def"
gds = "$build/grid_eco/gds/feale_dre.gds"

# The block's share of the 3% static drop, which leaves the chip grid 1% of each rail. Included
# files add up and none overrides another, and the locked file sets ir_drop_pct, so the share
# is stated, as the command's help has it, as a goal on the same figure.
[[goal]]
figure = "ir_drop_pct"
max = 2.0

[frozen]
start = "$build/eco/feale_dre.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "netlist", "base_layers"]
layers = ["V6", "M7"]
except = ["_012851_"]
reason = "a metal-only grid ECO: straps and vias are added on M3 to M6, and the signal wires that they displace are routed again below M7, so every cell, fill, tap and pin stays and M7, whose straps are the supply pins, keeps its wires. One net is excepted: the router moved its M6 to M7 via 64 nm north, to clear a net routed again beside it, which shortens its M7 wire by as much"

# slack at every corner and mode within 2 ps of release 1.1 (whole sign-off run 6, equal to
# release 1.0 at each)
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.017432
[[goal]]
figure = "setup_slack_func_TT_ns"
min = 0.08975
[[goal]]
figure = "setup_slack_func_FF_ns"
min = 0.128137
[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 6.500479
[[goal]]
figure = "setup_slack_shift_TT_ns"
min = 6.818282
[[goal]]
figure = "setup_slack_shift_FF_ns"
min = 6.993994
[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.021444
[[goal]]
figure = "hold_slack_func_TT_ns"
min = 0.012636
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.00593
[[goal]]
figure = "hold_slack_shift_SS_ns"
min = 0.021444
[[goal]]
figure = "hold_slack_shift_TT_ns"
min = 0.012636
[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.00593

# no cell is added, removed, moved or resized
[[goal]]
figure = "cells_added"
max = 0
[[goal]]
figure = "cells_removed"
max = 0
[[goal]]
figure = "cells_moved"
max = 0
[[goal]]
figure = "cells_resized"
max = 0
