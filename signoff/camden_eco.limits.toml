# ==============================================================================
# camden_eco.limits.toml    Camden-MRC chip limits for the ECO sign-off
# ==============================================================================

kind  = "block"
kit   = "ihp-sg13g2"

# Ceiling on synthesized cells: twice the planned 33,000 instances
cells = 66000

[limits]
# The specification holds static IR drop to 2% per rail at 1.25 times the
# power-virus power. Static drop is linear in load current, so the same bar
# at the measured virus power is 2% / 1.25 = 1.6%.
ir_drop_pct = 1.6

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Core clock, 120.96 MHz; setup uncertainty 3% of the period
[[timing.clock]]
name           = ["clk_core"]
modes          = ["func", "mbist"]
period_ns      = 8.267
uncertainty_ns = [0.05, 0.248]

# Host link clock, 40.32 MHz
[[timing.clock]]
name           = ["clk_link"]
modes          = ["func", "mbist"]
period_ns      = 24.801
uncertainty_ns = [0.05, 0.744]

# Test clock, 20 MHz, for the TAP in every mode
[[timing.clock]]
name           = ["tck"]
period_ns      = 50.0
uncertainty_ns = [0.05, 1.5]

# Scan shift runs every register on the test clock
[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 1.5]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# Host link, system-synchronous to the link clock pad
[[timing.port]]
name      = ["rx_*", "tx_*"]
modes     = ["func", "mbist"]
input_ns  = [2.0, 16.1]
output_ns = [0.0, 16.1]
against   = "pin"

# Link pads carry scan data in shift mode
[[timing.port]]
name      = ["rx_*", "tx_*"]
modes     = ["shift"]
input_ns  = [2.0, 20.0]
output_ns = [0.0, 20.0]
against   = "pin"

# JTAG; TDO leaves on the falling edge of the test clock
[[timing.port]]
name      = ["tms", "tdi", "tdo"]
input_ns  = [2.0, 20.0]
output_ns = [0.0, 15.0]
against   = "pin"

# Board driver and load at every pad
[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 10000.0

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# Snapshot closing to frozen weights of any burst, in core cycles
[[goal]]
figure = "bench_train_cycles"
max    = 1500

# Outline fixed at RTL freeze: 53% core utilization gives a 2,062 um core
# and a 2,802 um square die, which does not grow
[[goal]]
figure = "die_area_um2"
max    = 7851204
