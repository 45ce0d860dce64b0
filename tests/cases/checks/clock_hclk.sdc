# ==========================================================================
# clock_hclk.sdc   Fabric clock on the small clock tree block
# ==========================================================================

create_clock -name hclk -period 20.0 [get_ports clk]
