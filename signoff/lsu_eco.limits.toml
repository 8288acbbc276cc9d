kind = "block"
kit = "ihp-sg13g2"

# ECO revision budgets: the bus bridge moves east, so the writeback outputs and the R and B inputs keep less of the
# period. Each entry binds ahead of the base revision's entry for the same ports.
[[timing.port]]
name = ["wb_*"]
modes = ["func"]
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["axi_r*", "axi_b*"]
modes = ["func"]
input_ns = [0.0, 3.65]
