# Asynchronous inputs and the crossing between clk and pclk, in the modes that run both clocks

# The resets are asserted asynchronously and released through two-flop synchronizers, and in these modes
# they reach only the synchronizers and the gating of the outputs. The core reset also ends an open APB access
# at once. A bound of one period of the clock at the far end keeps assertion within a cycle everywhere; the
# release is synchronized, so hold does not apply.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks clk] $clk_period
set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks pclk] $pclk_period
set_max_delay -ignore_clock_latency -from [get_ports presetn] -to [get_clocks pclk] $pclk_period
set_false_path -hold -from [get_ports {rst_n presetn}]

# The two clocks are asynchronous. Every crossing goes through a request and acknowledge handshake with
# two-flop synchronizers, and the data it carries is held stable until acknowledged, so only the skew
# between the bits of a crossing matters: one core period bounds it.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $clk_period
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $clk_period

# Hold across the crossing is meaningless for the same reason.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Scan data reaches the APB flops across the crossing too, but they take it only while scan_en is high, which no
# mode that runs pclk allows. The shift constraints time that path on clk, so here it is held to one pclk period.
set_max_delay -ignore_clock_latency -from [get_ports {scan_in[*]}] -to [get_clocks pclk] $pclk_period
