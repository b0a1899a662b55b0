# Setup margin table

# Slack in ps, func mode at the slow corner, that each clock must keep after the
# stage's repair, because the next stage loses about that much before it can repair
set setup_margin(4_place) {clk_core 95 clk_reg 30 clk_rrb 40}
set setup_margin(5_cts) {clk_core 35 clk_reg 15 clk_rrb 0}
set setup_margin(6_1_grt) {clk_core 10 clk_reg 0 clk_rrb 0}
