# Murchison-PFR column slice partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 54000                  # ceiling: twice the slice estimate of 27,000 cells

[limits]
ir_drop_pct = 1.0              # slice share of the 3% static drop budget; the top holds 2%

[routing]
top_layer = "M5"               # partitions route M1 to M5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909              # 1.1 GHz core clock at SS 0.63 V 100 C
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0               # 100 MHz scan shift
uncertainty_ns = [0.008, 0.027]

