# ==============================================================================
# camden_chip.toml    Camden-MRC sign-off settings of every configuration
# ==============================================================================

design   = "design.json"

# A flat chip of 90,000 cells with a 2.8 mm die; every tool gets three times
# the standard time.
patience = 3

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Power and IR drop are judged over the power-virus window that the workload
# run prints, from the first take-up to the last freeze before a burst ends,
# rather than over the whole run, whose bursts start late.
[power]
from_ns = "virus_start_ns"
to_ns   = "virus_end_ns"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mbist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# Scan capture times the link pins against tck, as scan shift does.
[[timing.port]]
name      = ["rx_*", "tx_*"]
modes     = ["capture"]
input_ns  = [2.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.macro_pin]]
name   = ["u_pad_tx_data_*/pad", "u_pad_tx_valid/pad", "u_pad_tx_last/pad",
          "u_pad_rx_credit/pad", "u_pad_tdo/pad"]
reason = "The output pads' Liberty capacitance limit lies below the 10 pF board load, which their delay tables cover."

# The TAP is clocked ahead of the chip's other tck registers on purpose: TDO
# leaves on the falling edge and its 15 ns output budget leaves 10 ns for the
# clock, the register and the pad. Its ports are timed at the pin.
[[timing.offset]]
name   = ["u_core/u_jtag_tap/*"]
reason = "TAP registers are clocked ahead of the tck mean so that TDO, launched on the falling edge, meets its output budget; tms, tdi and tdo are timed against the pin."

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["tx_data"]
stage  = "layout"
reason = "Scan flops and chains are inserted after synthesis. The chain ends drive tx_data through the test mux, so tx_data differs from the RTL whenever test_mode is set."

[[allow]]
what   = "latch"
names  = ["u_scan_lockup_*"]
reason = "Lockup latches where a scan chain passes from the core tree to the link tree."

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_core/u_link_rx/u_fifo/write_gray", "u_core/u_link_rx/u_fifo/read_gray",
          "u_core/u_link_tx/u_fifo/write_gray", "u_core/u_link_tx/u_fifo/read_gray"]
reason = "Gray-coded pointers of the two link FIFOs, each bit into its own two-stage synchronizer."

[[crossing]]
scheme = "qualified"
from   = ["u_core/u_link_rx/u_fifo/gen_word*", "u_core/u_link_tx/u_fifo/gen_word*"]
reason = "FIFO words are read only after the write pointer that covers them has passed the read side's synchronizer."

[[crossing]]
scheme = "synchroniser"
from   = ["u_core/u_link_rx/overflow"]
reason = "Sticky receive overflow flag, a level held until the next link restart."

# The MBIST enable from the TAP is held by case analysis in every mode, so
# it starts no crossing that the timer sees. Its two-stage synchronizer into
# the core domain is exercised by the bench's mbist run.

[[crossing]]
scheme = "synchroniser"
from   = ["u_core/u_mbist/*"]
to     = ["u_core/u_jtag_tap/*"]
reason = "MBIST done and fail flags, levels synchronized into tck before the TAP captures them."

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_link_n"]
modes  = ["func", "mbist"]
reason = "Core and link resets assert asynchronously and are released through two-stage synchronizers, except that rst_link_n reaches the core side of the link restart through a two-stage synchronizer, so it asserts there on a clk_core edge."

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_link_n", "trst_n"]
modes  = ["shift", "capture"]
reason = "In test mode the synchronizers are bypassed and the tester drives the register resets directly."

[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "The TAP reset reaches the TAP registers directly, as IEEE 1149.1 allows. The TAP stays in Test-Logic-Reset at release because tms is high or tck is stopped."
