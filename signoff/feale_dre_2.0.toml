# release 2.0: the re-spin with the grid of the specification's Power grid, Release 2.0 grid, on
# release 1.2's outline, ports and pins
name = "feale_dre-2.0"
include = ["signoff/feale_dre.limits.toml", "signoff/common.toml", "signoff/modes.toml"]
design = "$build/grid_eco/source/design.json"

# build folder of the flow; -D build=FOLDER judges another build
[vars]
build = "build"

# The RTL is release 1.1's, and the reference for equivalence is its synthesized netlist, which
# the re-spin's folder synthesizes again from the same patched sources.
[files]
synth = "$build/respin/synth/feale_dre.v"
def = "$build/respin/respin_eco/feale_dre.def"
gds = "$build/respin/respin_eco/gds/feale_dre.gds"

# The block's share of the 3% static drop, which leaves the chip grid 1% of each rail. Included
# files add up and none overrides another, and the locked file sets ir_drop_pct, so the share
# is stated, as the command's help has it, as a goal on the same figure.
[[goal]]
figure = "ir_drop_pct"
max = 2.0

[frozen]
start = "$build/grid_eco/feale_dre.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a base-layer re-spin of release 1.2: the design is placed, clocked and routed again around a new grid, and keeps release 1.2's outline, ports, pins and pin order, so that the chip sees the same pins"

# slack at every corner and mode within 3 ps of release 1.2 (whole sign-off run 7)
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.01513
[[goal]]
figure = "setup_slack_func_TT_ns"
min = 0.090619
[[goal]]
figure = "setup_slack_func_FF_ns"
min = 0.128926
[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 6.499483
[[goal]]
figure = "setup_slack_shift_TT_ns"
min = 6.817263
[[goal]]
figure = "setup_slack_shift_FF_ns"
min = 6.993046
[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.020442
[[goal]]
figure = "hold_slack_func_TT_ns"
min = 0.011586
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.004963
[[goal]]
figure = "hold_slack_shift_SS_ns"
min = 0.020442
[[goal]]
figure = "hold_slack_shift_TT_ns"
min = 0.011586
[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.004963
