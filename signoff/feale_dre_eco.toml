# release 1.1: the functional ECO on release 1.0's routed database
name = "feale_dre"
include = ["signoff/feale_dre.limits.toml", "signoff/common.toml", "signoff/modes.toml"]
design = "$build/eco/source/design.json"

# build folder of the flow; -D build=FOLDER judges another build
[vars]
build = "build"

# the patched RTL, synthesized, is the reference for equivalence
[files]
synth = "$build/eco/synth/feale_dre.v"
def = "$build/eco/feale_dre.def"
gds = "$build/eco/gds/feale_dre.gds"

[frozen]
start = "$build/route/feale_dre.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "a metal and spare-site ECO: one gate is added in filler sites, and no start cell, pin or clock tree cell moves"

# slack at every corner and mode within 2 ps of release 1.0 (run 5)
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

# the gate of the start pulse is the only cell the ECO adds
[[goal]]
figure = "cells_added"
max = 1
