# ----------------------------------------------------------------------------
# pfr_top_eco.toml : sign-off configuration of the release 1.1 top
# ----------------------------------------------------------------------------
# The group result register, made as an ECO on the routed 1.0 top. The limits
# are the top's own. The design file, sources and constraints are the patched
# copy that make writes from eco/.
include = ["signoff/pfr_top.limits.toml", "signoff/pfr_top.bumps.toml"]
name    = "pfr_top_eco"
design  = "build/eco/src/designs/pfr_top.json"

# Equivalence is proved against the patched RTL, synthesized again
[files]
synth = "build/pfr_top_eco/1_synth.v"
def   = "build/pfr_top_eco/6_final.def"
gds   = "build/pfr_top_eco/6_final.gds"

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# Left out of the keeps: netlist and logic, since the change adds registers
# and gates and reconnects the read-data nets ahead of their output buffers;
# clock_tree, since the new flops and their leaf buffers join both trees;
# base_layers, since new cells go into sites that held fill.
[frozen]
start  = "build/pfr_top/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.1 adds the group result register to the routed 1.0 top without moving or removing a 1.0 cell"

# The change alone synthesizes to 457 cells. Scan swap leaves the count as
# it is, and clock, slew and hold buffers may at most double it.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 914

[vars]
slice_dir = "build/pfr_slice/handoff"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The supplies are fed at the bumps (pfr_top.bumps.toml). A bitmap macro is
# clocked in 6.2% of the workload's cycles, where its Liberty view gives
# 0.091 mW and the specification's 8 mW at full rate gives 0.494 mW, so
# 0.40 mW is added to each.
[power]
macro_mw.fakeram7_256x256 = 0.40

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["build/eco/src/constraints/pfr_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/eco/src/constraints/pfr_top.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The specification's budgets bind in functional mode. These entries cover the
# other ports and shift mode.

# Clocks
[[timing.port]]
name      = "clk"
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "hclk"
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# Stream ports in shift mode, at the functional budgets
[[timing.port]]
name      = "in*"
input_ns  = [0.0, 0.41]
output_ns = [0.0, 0.455]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "out*"
input_ns  = [0.0, 0.41]
output_ns = [0.0, 0.455]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "rid_*"
input_ns  = [0.0, 0.41]
output_ns = [0.0, 0.455]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "bmp_*"
input_ns  = [0.0, 0.41]
output_ns = [0.0, 0.455]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# Register port in shift mode, and the fabric reset
[[timing.port]]
name      = "ahb_*"
input_ns  = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "hresetn"
input_ns  = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# Asynchronous reset, bounded by a maximum delay
[[timing.port]]
name      = "rst_n"
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# Scan ports, a quarter of the period of their clock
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
name  = "fakeram7_256x256"
model = ["build/eco/src/rtl/macros/fakeram7_256x256.sv"]

# Inside every slice
[[macro]]
name  = "fakeregfile_64x64"
model = ["build/eco/src/rtl/macros/fakeregfile_64x64.sv"]

# The hardened slice, from its own layout. -D slice_dir=FOLDER times the top
# against the views of another slice build.
[[macro]]
name = "pfr_slice"
lef  = "$slice_dir/pfr_slice.lef"
gds  = "$slice_dir/pfr_slice.gds"
lib  = { slow = "$slice_dir/pfr_slice_ss.lib", typical = "$slice_dir/pfr_slice_tt.lib", fast = "$slice_dir/pfr_slice_ff.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, "u_slice*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the layout flow, and the RTL ties scan_out low. The stitching feeds each slice's scan inputs from the top's chains through lockup latches; a slice reads them only with scan_en = 1, as its own equivalence check with scan_en held at 0 shows, so they are held at 0 here"

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
# Test-mode entries come first: scan_mode bypasses both reset synchronizers.
[[crossing]]
scheme = "other"
from   = ["rst_n", "hresetn"]
modes  = ["shift"]
reason = "in shift mode scan_mode passes the raw resets around their synchronizers, and the tester drives them in step with the shift clock"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "rst_n asserts asynchronously and is released through the two-flop core reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["hresetn"]
to     = ["u_hreset_core.*"]
modes  = ["func"]
reason = "hresetn reaches clk only through the reset synchronizer that makes hreset_core_n"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.request*"]
reason = "four-phase command request, a level held until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cmd_sync.acknowledge*"]
reason = "four-phase command acknowledge, a level held until the request falls"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cmd_sync.loaded*", "u_cmd_sync.next_bank*", "u_core_reset.u_sync.stage2*", "u_cmd_sync.commit_refused*", "u_cmd_sync.commit_aborted*", "u_cmd_sync.mismatch*"]
reason = "status and error levels, each read through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_group_result.request", "u_group_result.request$*", "u_group_result.request_seen*"]
reason = "group result request and acknowledge, toggles each read through its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_group_result.hold*"]
reason = "the hold register changes only with a new request toggle and is copied into hclk one edge after the synchronized toggle, two hclk periods after it settled"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.cmd_commit*", "u_regs.cmd_clear*", "u_regs.stage_*", "u_regs.g_column*"]
reason = "command bits and staging registers are held while a command is in flight and are loaded in clk only after the synchronized request"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "every beat is decoded alone, so the burst type and the difference between NONSEQ and SEQ are not needed, and the registers have no protection control"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches, open while the shift clock is low, join each core chain to the next slice across the partition boundary"
