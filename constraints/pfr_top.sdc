# ----------------------------------------------------------------------------
# pfr_top.sdc : top-level constraints shared by both modes
# ----------------------------------------------------------------------------
# The mode file sets ::pfr_mode (func or shift) before sourcing this file.
# Times are in ps and capacitances in fF, as in the ASAP7 libraries.

set mode $::pfr_mode

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set clk_period  [dict get {func 909  shift 10000} $mode]
set hclk_period [dict get {func 2500 shift 10000} $mode]

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold  8  [get_clocks hclk]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The bitmap macros have a typical view only, so they carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------
set scan_free [expr {[info exists ::pfr_scan_free] && $::pfr_scan_free}]

# Scan mode is 0 in functional mode and 1 in shift mode, so each mode times
# only its own side of the reset synchronizer bypass.
set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports scan_mode]

# The layout flow sets ::pfr_scan_free to leave scan enable free, so that its
# hold repair also covers the shift paths.
if {!$scan_free} {
    # Scan enable follows scan mode, so each mode times only its own paths
    # through the scan muxes and clock gates.
    set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_ref  [at_mean_arrival clk]
set hclk_ref [at_mean_arrival hclk]

# ----------------------------------------------------------------------------
# Stream ports on clk
# ----------------------------------------------------------------------------
set stream_in  [get_ports -filter "direction == input"  {in* out* rid_* bmp_*}]
set stream_out [get_ports -filter "direction == output" {in* out* rid_* bmp_*}]

set_input_delay  {*}$clk_ref -max 410 $stream_in
set_input_delay  {*}$clk_ref -min 0   $stream_in
set_output_delay {*}$clk_ref -max 455 $stream_out
set_output_delay {*}$clk_ref -min 0   $stream_out

# ----------------------------------------------------------------------------
# Register port on hclk
# ----------------------------------------------------------------------------
# The fabric releases hresetn in step with hclk, so it is timed as an AHB input.
set ahb_in  [get_ports -filter "direction == input"  {ahb_* hresetn}]
set ahb_out [get_ports -filter "direction == output" ahb_*]

set_input_delay  {*}$hclk_ref -max 1250 $ahb_in
set_input_delay  {*}$hclk_ref -min 0    $ahb_in
set_output_delay {*}$hclk_ref -max 1250 $ahb_out
set_output_delay {*}$hclk_ref -min 0    $ahb_out

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# Chains 0 to 7 shift on clk and chain 8 on hclk. A quarter of the period is
# kept outside the chip at each end.
set scan_budget      [expr {0.25 * $clk_period}]
set scan_hclk_budget [expr {0.25 * $hclk_period}]
set scan_in_hclk     [get_ports {scan_in[8]}]
set scan_out_hclk    [get_ports {scan_out[8]}]
set scan_in_clk      [delete_from_list [get_ports scan_in*]  $scan_in_hclk]
set scan_out_clk     [delete_from_list [get_ports scan_out*] $scan_out_hclk]

set_input_delay  {*}$clk_ref  -max $scan_budget      $scan_in_clk
set_input_delay  {*}$clk_ref  -min 0                 $scan_in_clk
set_output_delay {*}$clk_ref  -max $scan_budget      $scan_out_clk
set_output_delay {*}$clk_ref  -min 0                 $scan_out_clk
set_input_delay  {*}$hclk_ref -max $scan_hclk_budget $scan_in_hclk
set_input_delay  {*}$hclk_ref -min 0                 $scan_in_hclk
set_output_delay {*}$hclk_ref -max $scan_hclk_budget $scan_out_hclk
set_output_delay {*}$hclk_ref -min 0                 $scan_out_hclk

if {$scan_free} {
    set_input_delay {*}$clk_ref -max $scan_budget [get_ports scan_en]
    set_input_delay {*}$clk_ref -min 0            [get_ports scan_en]

    # Free scan enable is held at 0 in functional mode and changes only
    # between shift cycles, so the flow bounds its own paths by the 10 ns
    # shift period and checks no hold on them. The scan data paths keep
    # their full timing.
    set_max_delay 10000 -from [get_ports scan_en]
    set_false_path -hold -from [get_ports scan_en]

    # The chains enter each slice through a lockup latch, and slices 3 to 1
    # leave through the next one. Those paths shift only, where sign-off's
    # shift mode times them at 10 ns and with the latches' borrowing, so the
    # flow bounds their setup by the shift period and keeps their hold. The
    # last slice, u_slice0, drives the scan outputs, which keep their budget.
    set_max_delay 10000 -to [get_pins u_slice*/scan_in*]
    set_max_delay 10000 -from [get_pins {u_slice3/scan_out* u_slice2/scan_out* u_slice1/scan_out*}]
}

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
# clk and hclk have no fixed phase. Each crossing is bounded to one clk period,
# which keeps the skew between the bits of one crossing under a cycle of the
# faster clock, and has no hold check.
set request_sync     [get_pins u_cmd_sync.u_request_sync.stage1*/D]
set command_capture  [get_pins {u_cmd_sync.pending_commit*/D u_cmd_sync.pending_clear*/D}]
set bank_inputs      [get_pins u_top_config.*/D]
set slice_banks      [get_pins u_slice*/cfg_data*]
set slice_resets     [get_pins u_slice*/rst_n]
set acknowledge_sync [get_pins u_regs.u_acknowledge_sync.stage1*/D]
set status_sync      [get_pins u_status_sync.g_bit*.u_sync.stage1*/D]
set result_request   [get_pins u_group_result.u_request_sync.stage1*/D]
set result_copy      [get_pins u_group_result.result*/D]
set result_ack       [get_pins u_group_result.u_acknowledge_sync.stage1*/D]

# Command request into its synchronizer
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to $request_sync $clk_period
# Command request, no hold check across unrelated clocks
set_false_path -hold -from [get_clocks hclk] -to $request_sync

# Command bits, held while the request is high and captured only after the
# synchronized request has risen
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to $command_capture $clk_period
# Command bits, no hold check across unrelated clocks
set_false_path -hold -from [get_clocks hclk] -to $command_capture

# Staging registers into the top's and the slices' configuration banks. A bank
# loads only on a commit, after the synchronized request, and the staging
# registers ignore writes until the handshake ends.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to $bank_inputs $clk_period
# Staging registers, no hold check across unrelated clocks
set_false_path -hold -from [get_clocks hclk] -to $bank_inputs

# The slices' banks share the same bound. The top keeps the first half up to
# the slice pins, and each slice's own constraints bound the second half.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to $slice_banks [expr {0.5 * $clk_period}]
# Staging registers into the slices, no hold check across unrelated clocks
set_false_path -hold -from [get_clocks hclk] -to $slice_banks

# hresetn into the reset synchronizer that makes its copy in clk. Its input
# delay already takes half an hclk period, so the bound is one hclk period
# from the fabric's launching edge.
set_max_delay -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk] $hclk_period
# hresetn copy, no hold check across unrelated clocks
set_false_path -hold -from [get_ports hresetn] -to [get_clocks clk]

# Command acknowledge into its synchronizer
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to $acknowledge_sync $clk_period
# Command acknowledge, no hold check across unrelated clocks
set_false_path -hold -from [get_clocks clk] -to $acknowledge_sync

# Status and error levels, each into its own synchronizer
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to $status_sync $clk_period
# Status and error levels, no hold check across unrelated clocks
set_false_path -hold -from [get_clocks clk] -to $status_sync

# Group result request into its synchronizer
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to $result_request $clk_period
# Group result request, no hold check across unrelated clocks
set_false_path -hold -from [get_clocks clk] -to $result_request

# Group result hold register into the bus-side copy. The hold register is
# stable for two hclk periods before the copy, and one hclk period keeps the
# skew between its bits under that.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to $result_copy $hclk_period
# Group result hold register, no hold check across unrelated clocks
set_false_path -hold -from [get_clocks clk] -to $result_copy

# Group result acknowledge into its synchronizer
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to $result_ack $clk_period
# Group result acknowledge, no hold check across unrelated clocks
set_false_path -hold -from [get_clocks hclk] -to $result_ack

# ----------------------------------------------------------------------------
# Asynchronous reset
# ----------------------------------------------------------------------------
# rst_n can change at any time and enters the core reset synchronizer, which
# passes both its assertion and its release. In shift mode the synchronizer
# is bypassed and rst_n reaches the registers' reset logic directly, within
# one shift period.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
# rst_n has no clock, so it has no hold check
set_false_path -hold -from [get_ports rst_n]

# The bypassed reset reaches the slices within the first half of that bound,
# and each slice's shift constraints bound the second half
set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to $slice_resets [expr {0.5 * $clk_period}]
