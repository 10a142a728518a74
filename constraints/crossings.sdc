# Dawsonite-VPC test clock crossings

# The BIST request is the only path from tck into clk, and it enters through a two-flop synchronizer. Bound it to one clk period and drop hold, which means nothing between asynchronous clocks.
set_max_delay -ignore_clock_latency 8.696 -from [get_clocks tck] -to [get_clocks clk]
# Same reason as the bound above
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# BIST busy and done enter the TAP through two-flop synchronizers, and the TAP reads the fail flags only once the synchronized done is high. Bound these paths to one clk period and drop hold.
set_max_delay -ignore_clock_latency 8.696 -from [get_clocks clk] -to [get_clocks tck]
# Same reason as the bound above
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
