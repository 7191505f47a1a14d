# Sign-off configuration of csc_reduction

include = "signoff/csc_reduction.limits.toml"
design = "design.json"
patience = 4

# The database to judge: the final one, or an earlier stage's with -D stage=NAME while working
# A trial run's folder is given with -D build=FOLDER.
[vars]
build = "build"
stage = "final"

[files]
synth = "$build/synth/csc_reduction.v"
odb = "$build/$stage/csc_reduction.odb"
gds = "$build/final/csc_reduction.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The flow's copies of the SRAM LEFs give each input pin a gate area, so that nets into the macros are judged for
# antennas too.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# Scan chains exist only after layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# Scan port budgets, which the specification leaves open: half the scan period each way in shift mode, and half a
# clk_core period in functional mode, where scan_out is held at 0 and scan_in reaches only the idle scan inputs.
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 6.667]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 6.667]

# The OpenRAM views limit the transition at address and mask pins to 0.04 ns, which no cell of the kit can drive.
[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/wmask0*", "*.u_macro/addr1*"]
reason = "typical-only SRAM view with a 0.04 ns transition limit that no cell meets; held to the SDC's max_transition instead"

# Registers that synthesis replaces by a constant
# Each has a constant next state and no reset: the key layer's hit bit of every road is always 1, and reader 1 of the
# packer reads only odd layers. Synthesis drops them, so the rtl check finds no partner for them in the netlist.
[[retimed]]
registers = ["u_linker.hits[2]", "u_linker.hits[8]", "u_linker.hits[14]", "u_linker.hits[20]", "u_linker.hits[26]",
  "u_packer.g_reader[1].header_layer[0]"]
reason = "constant next state and no reset: synthesis ties the register's output to that constant"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["g_crossing[*].core_request_n", "g_crossing[*].u_sync_far.q", "u_sync_lane_hold.q", "u_controller.busy_core", "u_controller.record_write", "u_controller.record_write_gray", "u_layer[*].u_region.u_capture.write_gray", "u_output_fifo.event_gray", "u_output_fifo.read_gray", "u_output_fifo.visible_gray", "u_registers.answer", "u_ring.request"]
reason = "Gray-coded FIFO and event pointers, request and answer toggles, the busy level, and the crossing requests and their returned levels, each through a two-flop sync_cell"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_smp_n", "rst_lnk_n", "rst_ring_n"]
to = ["u_reset_core.u_sync.*", "u_reset_smp.u_sync.*", "u_reset_lnk.u_sync.*", "u_reset_ring.u_sync.*"]
reason = "each reset pin is asserted at once and released through the reset_sync of its own clock"

[[crossing]]
scheme = "qualified"
from = ["u_layer[*].u_region.u_capture.storage"]
reason = "lane FIFO words, read only behind the synchronized Gray write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_controller.record_entry"]
to = ["u_controller.slot_bunch", "u_controller.slot_trigger"]
reason = "trigger records held in the clk_smp queue, taken only behind the synchronized record pointer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.request_write", "u_ring.request_data", "u_ring.request_address"]
to = ["u_registers.write", "u_registers.data", "u_registers.address", "u_registers.pedestal_read_strip"]
reason = "register request held by the ring node until answered, taken behind the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_registers.answer_data", "u_registers.answer_bad_address"]
to = ["u_ring.answer_word", "u_ring.answer_bad"]
reason = "answer held by the register file, taken behind the synchronized answer toggle"

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch (dlxtn) holds the scan data for half a cycle wherever a chain passes from one clock tree to another"
