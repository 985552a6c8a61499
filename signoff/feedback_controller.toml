include = "signoff/feedback_controller.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/feedback_controller/results/1_2_yosys.v"
odb = "build/feedback_controller/results/6_final.odb"
gds = "build/feedback_controller/results/6_final.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

# TIMING
[timing]
max_slew_ns = 0.75

[[timing.macro_pin]]
name = ["*u_macro/addr0", "*u_macro/addr1", "*u_macro/wmask0"]
reason = "the SRAM Liberty limits these inputs to 0.04 ns, which no standard cell can drive; they are held to the SDC's 0.75 ns, and the SRAM tables are flat beyond 0.04 ns"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "APB addresses are word aligned, so paddr[1:0] are not decoded (interface note, APB), and no writable register is wider than 16 bits, so pwdata[31:16] are never stored"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["*u_pair_fifo.write_gray", "*u_pair_fifo.read_gray", "*u_pair_fifo.write_binary", "*u_pair_fifo.read_binary"]
reason = "Gray-coded write and read pointers of the lane FIFOs, two flops in the other domain; synthesis merges each pointer's top bit with the binary count's, which then drives that synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request", "u_apb_bridge.acknowledge", "u_apb_bridge.core_alive"]
reason = "four-phase APB request and acknowledge levels, and the core's reset state seen from pclk"

[[crossing]]
scheme = "qualified"
from = ["*u_pair_fifo.storage*"]
reason = "FIFO words are read only at entries that the synchronized write pointer has passed"

[[crossing]]
scheme = "qualified"
from = ["req_write", "req_addr", "req_wdata"]
reason = "APB payload registers, held from before the request rises until the acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.response_data", "u_apb_bridge.response_error"]
reason = "response registers, written before the acknowledge rises and held until the request falls"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets, asserted directly and released through a reset synchronizer in each domain"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"
