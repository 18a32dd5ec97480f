# ==============================================================================
# camden.sdc    Clocks, ports and crossings shared by every mode
# ==============================================================================

# The mode file sets camden_mode to func, mbist, shift or capture. The flow
# also repairs hold in mode scan, which is test mode with scan_en left free,
# so that shift and capture paths are timed together.
set test_modes {shift capture scan}
set test       [expr {$camden_mode in $test_modes}]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

set core_period 8.267
set link_period 24.801
set tck_period  50.0

if {!$test} {
    create_clock -name clk_core -period $core_period [get_ports clk_core]
    create_clock -name clk_link -period $link_period [get_ports clk_link]
}
create_clock -name tck -period $tck_period [get_ports tck]

foreach {clock period} [list clk_core $core_period clk_link $link_period tck $tck_period] {
    if {[llength [get_clocks -quiet $clock]] == 0} continue
    set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks $clock]
    set_clock_uncertainty -hold  0.05                    [get_clocks $clock]
}

# ------------------------------------------------------------------------------
# Mode selection
# ------------------------------------------------------------------------------

set test_mode_pin    [get_pins u_core/u_jtag_tap/test_mode_q*/Q]
set mbist_enable_pin [get_pins u_core/u_jtag_tap/mbist_enable_q*/Q]
set mbist_core_pin   [get_pins u_core/u_mbist/u_enable_sync/stage2*/Q]

set mode_values [dict create \
    func    {test_mode 0 scan_en 0 mbist 0} \
    mbist   {test_mode 0 scan_en 0 mbist 1} \
    shift   {test_mode 1 scan_en 1 mbist 0} \
    capture {test_mode 1 scan_en 0 mbist 0} \
    scan    {test_mode 1 scan_en free mbist 0}]
set values [dict get $mode_values $camden_mode]

# The TAP register test_mode selects tck at both clock muxes and bypasses the
# reset synchronizers. It is static within a mode, so its value is set here.
set_case_analysis [dict get $values test_mode] $test_mode_pin

# check_setup counts clocks on register pins before case analysis, so the tck
# leg of each test clock mux is also cut while test_mode is low.
if {!$test} {
    set_disable_timing -from A1 -to X [get_cells {u_core_clock_mux/u_mux u_link_clock_mux/u_mux}]
}

# The link port registers' tree starts at a copy of the link clock mux that
# the clock tree stage adds beside the clk_link pad, so it exists only from
# then on.
set port_clock_mux [get_cells -quiet u_link_port_clock_mux]
if {!$test && [llength $port_clock_mux]} {
    set_disable_timing -from A1 -to X $port_clock_mux
}

# scan_en is held by the tester for the whole of a shift or capture sequence.
if {[dict get $values scan_en] ne "free"} {
    set_case_analysis [dict get $values scan_en] [get_ports scan_en]
} else {
    # The tester changes scan_en only while tck is stopped, so in the flow's
    # scan mode its paths are bounded by the tck period and have no hold
    # relation.
    set_input_delay 0.0 -clock tck [get_ports scan_en]
    set_max_delay $tck_period -ignore_clock_latency -from [get_ports scan_en]
    set_false_path -hold -from [get_ports scan_en]
}

# The tester holds the functional clock pins low while tck runs both trees.
if {$test} {
    set_case_analysis 0 [get_ports {clk_core clk_link}]
}

# The MBIST enable is a TAP register and its copy synchronized into the core
# domain. Both are static for the length of a March run.
set_case_analysis [dict get $values mbist] $mbist_enable_pin
set_case_analysis [dict get $values mbist] $mbist_core_pin

# ------------------------------------------------------------------------------
# Board drive and load
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# ------------------------------------------------------------------------------
# Host link
# ------------------------------------------------------------------------------

set link_inputs  [get_ports {rx_data[*] rx_valid rx_last tx_credit}]
set link_outputs [get_ports {tx_data[*] tx_valid tx_last rx_credit}]

if {!$test} {
    set_input_delay  -clock clk_link -max 16.1 $link_inputs
    set_input_delay  -clock clk_link -min 2.0  $link_inputs
    set_output_delay -clock clk_link -max 16.1 $link_outputs
    set_output_delay -clock clk_link -min 0.0  $link_outputs
} else {
    set_input_delay  -clock tck -max 20.0 $link_inputs
    set_input_delay  -clock tck -min 2.0  $link_inputs
    set_output_delay -clock tck -max 20.0 $link_outputs
    set_output_delay -clock tck -min 0.0  $link_outputs
}

# ------------------------------------------------------------------------------
# JTAG
# ------------------------------------------------------------------------------

set_input_delay  -clock tck -max 20.0 [get_ports {tms tdi}]
set_input_delay  -clock tck -min 2.0  [get_ports {tms tdi}]
set_output_delay -clock tck -max 15.0 [get_ports tdo]
set_output_delay -clock tck -min 0.0  [get_ports tdo]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

set reset_ports [get_ports {rst_core_n rst_link_n trst_n}]

# Each reset pin is referred to the clock of the domain that it clears.
if {!$test} {
    set_input_delay 0.0 -clock clk_core [get_ports rst_core_n]
    set_input_delay 0.0 -clock clk_link [get_ports rst_link_n]
} else {
    set_input_delay 0.0 -clock tck [get_ports {rst_core_n rst_link_n}]
}
set_input_delay 0.0 -clock tck [get_ports trst_n]

# The reset pins assert asynchronously, and in test mode the tester drives the
# register resets through the synchronizer bypass. Their paths are bounded by
# the core period and are not held to a hold check at any clock.
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------

if {!$test} {
    # Every signal between clk_core, clk_link and tck enters its new domain
    # through the first stage of a two-stage synchronizer (link FIFO Gray
    # pointers, the link restart, the MBIST enable into clk_core, MBIST done
    # and fail into tck). One core period bounds the skew between the bits of
    # a Gray pointer, and metastability leaves no hold relation.
    set first_stages [get_pins -hierarchical *_sync/stage1*/D]
    set_max_delay $core_period -ignore_clock_latency -to $first_stages
    set_false_path -hold -to $first_stages

    # A link FIFO word is written on one clock and read through the read mux
    # on the other, only after its write pointer has passed the read side's
    # synchronizer. The path is bounded like the pointers and has no hold
    # relation. clk_link is exactly three core periods, so without this the
    # timer would treat the two clocks as related.
    set fifo_words [get_cells u_core/u_link_*/u_fifo/gen_word*.word*]
    set_max_delay $core_period -ignore_clock_latency -from $fifo_words
    set_false_path -hold -from $fifo_words
}

# ------------------------------------------------------------------------------
# Scan data
# ------------------------------------------------------------------------------

if {$camden_mode ni {shift scan}} {
    # With scan_en low every scan flop takes D, so nothing that reaches SCD is
    # captured. The kit's Liberty gives the SCD checks no scan enable condition,
    # so case analysis alone does not remove them. Some of these paths start on
    # another clock (a scan input pad, or the flop before a lockup latch), so
    # they are bounded by the tck period rather than cut.
    set scan_data [get_pins -hierarchical */SCD]
    set_max_delay $tck_period -ignore_clock_latency -to $scan_data
    set_false_path -hold -to $scan_data
}

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay
