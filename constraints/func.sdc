# cpb functional mode (ps, fF)

# Clocks
create_clock -name core_clk -period 851 [get_ports core_clk]
create_clock -name hclk -period 2000 [get_ports hclk]
create_clock -name stc_clk -period 37037 [get_ports stc_clk]

# Scan shift is off in functional mode, so the chains and the clock gates' test enables are held inactive.
set_case_analysis 0 [get_ports scan_en]

# Budgets by interface
set ingress_budget 340
set drain_budget 340
set event_budget 425
set ahb_budget 900
set scan_budget(core_clk) [expr {0.5 * 851}]
set scan_budget(hclk) [expr {0.5 * 2000}]
set scan_budget(stc_clk) [expr {0.5 * 37037}]

source constraints/cpb_common.sdc
