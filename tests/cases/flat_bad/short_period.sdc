# ----------------------------------------------------------------------------
# short_period.sdc : clk period shortened by setup uncertainty
# ----------------------------------------------------------------------------
# Read after the mode's SDC. The extra setup uncertainty takes 436 ps more off
# the 909 ps period, so flat timing must report negative setup slack.

set_clock_uncertainty -setup 463 [get_clocks clk]
