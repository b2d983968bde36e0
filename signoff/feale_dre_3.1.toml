# release 3.1: the functional ECO on release 3.0's routed database by which STATUS shows one
# state of the run (Feale-DRE interface, Control and status)
name = "feale_dre"
include = ["signoff/feale_dre.limits.toml", "signoff/common.toml", "signoff/modes_3.0.toml"]
design = "$build/speed/status_eco/source/design.json"

# build folder of the flow; -D build=FOLDER judges another build
[vars]
build = "build"

# the RTL is release 3.0's with the STATUS patch; its synthesis at 1.55 GHz is the reference
# for equivalence
[files]
synth = "$build/speed/status_eco/synth/feale_dre.v"
def = "$build/speed/status_eco/feale_dre.def"
gds = "$build/speed/status_eco/gds/feale_dre.gds"

[[goal]]
figure = "period_ns"
max = 0.6451

# The block's share of the 3% static drop. Included files add up and none overrides another,
# and the locked file sets ir_drop_pct, so the share is a goal on the same figure.
[[goal]]
figure = "ir_drop_pct"
max = 2.0

[frozen]
start = "$build/speed/speed_eco/feale_dre.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regs.run_hold*", "u_regs.drain_hold*"]
reason = "a spare-site ECO: thirteen gates and two scan flops are added in filler sites, and no start cell, pin or clock tree cell moves; the two flops are new sinks of the apb_clk tree"

# slack at every corner within 2 ps of release 3.0 (run 10), hold at the fast corner in both
# modes as release 3.0's goal
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0119
[[goal]]
figure = "setup_slack_func_TT_ns"
min = 0.0819
[[goal]]
figure = "setup_slack_func_FF_ns"
min = 0.1134
[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.0223
[[goal]]
figure = "hold_slack_func_TT_ns"
min = 0.0166
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.009
[[goal]]
figure = "hold_slack_shift_SS_ns"
min = 0.0223
[[goal]]
figure = "hold_slack_shift_TT_ns"
min = 0.0166
[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.009

# the STATUS logic's cells are the only ones the ECO adds
[[goal]]
figure = "cells_added"
max = 15
