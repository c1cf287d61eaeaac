include = "signoff/ercolano_b.limits.toml"
design = "design_b.json"

# Tool time-outs are stretched for a flat block of about 85,000 cells.
patience = 4

# Stepping B is stepping A's final database with the gain drop laid in by
# eco/stepping_b.tcl. Another start is judged with -D start=FILE.
[vars]
build = "build/ercolano_b"
start = "build/ercolano/final.odb"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The flow reads copies of the SRAM abstracts with antenna gate areas on
# their inputs, made by flow/kit_views.tcl.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "$build/kit/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

# Clocks and resets are driven like every other input.
[[timing.port]]
name = "clk"
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "pclk"
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "rst_n"
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "presetn"
driver = "sky130_fd_sc_hd__buf_2"

# Shift mode keeps the functional budgets on the functional ports, since the
# same interface constraints serve both modes.
[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "sb_*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 30

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# With the chains stitched, the scan ports reach the flops in the functional
# mode too (scan_en held at 0), where they keep the shift mode's budgets.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 10.0]
load_ff = 10

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the kit's SRAM views limit address and mask slew to 0.04 ns, which no cell of the kit can drive; the flow holds these pins to the views' default limit of 0.5 ns"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace every flop after synthesis, and the chains are stitched by placement onto the scan ports that the RTL ties off"

[[allow]]
what = "unread_input"
names = ["apb_enable"]
reason = "a transfer is taken on apb_sel alone, which also catches an access whose setup cycle fell inside the APB reset, so the access phase tells the slave nothing that apb_sel does not"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.u_handshake.request_level", "u_apb_regs.u_handshake.acknowledge_level", "u_apb_regs.core_alive"]
reason = "the handshake's request and acknowledge levels and the core-running flag each enter a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_sync_rst_core.stage1", "u_sync_rst_core.stage2"]
modes = ["func"]
reason = "rst_n asserts the core reset at once and is released through the core's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_sync_rst_apb.stage1", "u_sync_rst_apb.stage2"]
modes = ["func"]
reason = "presetn asserts the APB reset at once and is released through the APB reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["library_address", "library_write", "u_apb_regs.access_address", "u_apb_regs.access_data"]
reason = "the request word is loaded only while the handshake is idle and held until the acknowledge has returned, and the core reads it only from target_start on, which follows the request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.source_response"]
to = ["apb_rdata", "apb_slverr"]
reason = "the response word is loaded with target_done and held, and apb_rdata and apb_slverr load it only on source_done, which follows the acknowledge synchronizer"

# The clock tree, the pins, the macros and every other cell of stepping A
# stay where they are.
[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_lanes.gain_count*", "u_lanes.gain_drop_loop*"]
reason = "the seven flops of the gain drop are new sinks on one existing leaf of the clk tree"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 200

[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0, sky130_sram_1kbyte_1rw1r_8x1024_8 = 1.5 }

# Coverage points that no input reaches.
[[coverage.exclude]]
module = "amplitude_divider"
text = ["remainder <= saturate ? 29'd0", "amplitude <= (count != 11'd0 && saturate)"]
reason = "a symbol adds at most 16,002 (|zr| + |zi| of a sample clamped to 127 and a table entry of 63), so A stays at or below 2,032 and never saturates at 4,095"

[[coverage.exclude]]
module = "apb_regs"
text = ["default: begin"]
reason = "a write reaches the update case of the configuration registers only for NOM, CAND, THRESH, LOOP or BURST, because every other address is refused first"

[[coverage.exclude]]
module = "cancel_lane"
text = ["else if (biased[12] && !biased[11])"]
reason = "round8 takes a 12-bit value, and that value plus 8 is never below -2,048"

[[coverage.exclude]]
module = "ls_solver"
text = ["accumulator <= product_negative ? (25'd0 - product_extended)"]
reason = "the first product of every group (steps 0, 3, 6, 9, 12 and 16) is added, never subtracted"

[[coverage.exclude]]
module = "ls_solver"
text = ["default: state <= IDLE;"]
reason = "no input leads the state register to an unused code after reset"

[[coverage.exclude]]
module = "pass_ctrl"
text = ["default: state <= IDLE;"]
reason = "no input leads the state register to an unused code after reset"

[[coverage.exclude]]
module = "phase_loop"
text = ["2'd2: begin a = -c; b = -s; end", "default: begin a = s; b = -c; end"]
reason = "phase_select is only called with quadrants 0 and 1"
