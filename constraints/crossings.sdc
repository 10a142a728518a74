# Dawsonite-VPC test clock crossings

# The BIST request enters the core through a two-flop synchronizer. Bound it to one core cycle so that the synchronizer gets a full cycle to settle, and drop hold, which has no meaning between unrelated clocks.
set_max_delay -ignore_clock_latency 8.696 -from [get_clocks tck] -to [get_clocks clk]
# Same reason as the bound above
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# BIST busy and done enter the TAP through two-flop synchronizers, and the fail flags are held while done is high, so a bound of one core cycle keeps them within one tck cycle. Hold has no meaning between unrelated clocks.
set_max_delay -ignore_clock_latency 8.696 -from [get_clocks clk] -to [get_clocks tck]
# Same reason as the bound above
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
