# ----------------------------------------------------------------------------
# pfr_slice_1_3.toml : sign-off configuration of the release 1.3 column slice
# ----------------------------------------------------------------------------
# The function of release 1.3, a metal change on the 1.2 layout. The limits
# are the level's own. The design file, sources and constraints are the
# patched copy that make writes from eco/.
include = "signoff/pfr_slice.limits.toml"
design  = "build/eco/src/designs/pfr_slice.json"

# Equivalence is proved against the 1.3 RTL, synthesized again, with the 1.2
# spare islands less the spares that the change used.
[files]
synth = "build/pfr_slice_1_3/synth/1_2_spares.v"
def   = "build/pfr_slice_1_3/6_final.def"
gds   = "build/pfr_slice_1_3/6_final.gds"

# ----------------------------------------------------------------------------
# Metal change
# ----------------------------------------------------------------------------
# The change routes on M2 and M3, with via landings on M1, and keeps the
# 1.2 wires of the nets that it joins, so V3 and the layers above keep
# their wires. Left out of the keeps: netlist and logic, since two spare
# gates join the bank registers' inputs, and placement, which base_layers
# holds more strictly.
[frozen]
start  = "build/pfr_slice/6_final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V3", "M4", "V4", "M5"]
reason = "release 1.3 sets the INVERT mask at the banks with two spare gates of island spare_12, on the routed 1.2 slice, without adding, moving or resizing a cell"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The change's own nets, as the metal stage lists them
[[goal]]
figure = "nets_rerouted"
min = 9
max = 9


# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The slice is fed at its M5 supply pins. A dictionary macro is clocked in
# 1.15% of the workload's cycles, where its Liberty view gives 0.0170 mW and
# the specification's 1.5 mW at full rate gives 0.0173 mW, so 0.0002 mW is
# added to each.
[power]
macro_mw.fakeregfile_64x64 = 0.0002

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["build/eco/src/constraints/pfr_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/eco/src/constraints/pfr_slice.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The slice's ports face the top. These budgets repeat the SDC's, which derives
# them from the floorplan, and hold in both modes.

# Clock
[[timing.port]]
name      = "clk"
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# Column input, on the band-facing edge past the macro block
[[timing.port]]
name      = "in_*"
input_ns  = [0.0, 0.56]
output_ns = [0.0, 0.605]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# Its data bits leave the top more of its wire
[[timing.port]]
name      = "in_data*"
input_ns  = [0.0, 0.6]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "in_dict"
input_ns  = [0.0, 0.6]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "in_last"
input_ns  = [0.0, 0.6]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# Column output, beside the top's east ports
[[timing.port]]
name      = "out_*"
input_ns  = [0.0, 0.48]
output_ns = [0.0, 0.525]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# Configuration data, the second half of the crossing's bound
[[timing.port]]
name      = "cfg_data*"
input_ns  = [0.0, 0.4545]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# Spine ports, facing registers in the band
[[timing.port]]
name      = "cfg_*"
input_ns  = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "sel_*"
input_ns  = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "pred_*"
input_ns  = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "last_mismatch"
input_ns  = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "rst_n"
input_ns  = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# Scan inputs, from a lockup latch that opens on the falling edge
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.636]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 7.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# Scan outputs and enable, a quarter of the period
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.227]
output_ns = [0.0, 0.227]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_64x64"
model = ["build/eco/src/rtl/macros/fakeregfile_64x64.sv"]

# The top's bench also holds the bitmap store.
[[macro]]
name  = "fakeram7_256x256"
model = ["build/eco/src/rtl/macros/fakeram7_256x256.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the layout flow, and the RTL ties scan_out low"
