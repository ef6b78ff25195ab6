# ----------------------------------------------------------------------------
# pfr_group_eco.sdc : clocks of the ECO's cells for synthesis
# ----------------------------------------------------------------------------
create_clock -name clk  -period 909  [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]

# The crossings are bounded in the top's own constraints, so synthesis
# takes the two clocks as unrelated here.
set_clock_groups -asynchronous -group clk -group hclk
