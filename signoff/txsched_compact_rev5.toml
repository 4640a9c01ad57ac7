include = "signoff/txsched_compact.limits.toml"
name = "txsched_compact_rev5"
design = "build/rev5/design.json"

[files]
synth = "build/rev5/flow/synth/txsched.v"
def = "build/rev5/flow/final/txsched.def"
gds = "build/rev5/flow/final/txsched.gds"

[[mode]]
name = "func"
sdc = ["constraints/txsched_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txsched_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]
lef = "build/rev5/flow/tech/fakeregfile_128x64.lef"

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; functional mode holds scan_en and test_mode low"

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_fabric_n"]
to = ["u_reset_sync_core.stages", "u_reset_sync_fabric.stages"]
reason = "each reset port is sampled by its own two-flop synchronizer, whose output asserts and releases the domain's synchronous resets"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync_core.stages[1]", "u_reset_sync_fabric.stages[1]"]
modes = ["func"]
reason = "the synchronized reset of each domain reaches the other domain only through the register bridge's two-flop synchronizer of it"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_bridge.request", "u_register_bridge.acknowledge"]
reason = "the four-phase request and acknowledge levels of the register bridge, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_bridge.held_address", "u_register_bridge.held_write", "u_register_bridge.held_write_data"]
to = ["u_register_bridge.reg_address", "u_register_bridge.reg_write", "u_register_bridge.reg_write_data"]
reason = "address, write flag and write data are held while the request is high and loaded in the core domain only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_bridge.response_data", "u_register_bridge.response_error"]
reason = "read data and error are held while the acknowledge is high and used in the fabric domain only after the synchronized acknowledge"

[[allow]]
what = "unread_input"
names = ["doorbell_data[15]", "doorbell_data[32]", "doorbell_data[33]", "doorbell_data[34]", "doorbell_data[35]", "doorbell_data[36]", "doorbell_data[37]", "doorbell_data[38]", "doorbell_data[39]", "doorbell_data[40]", "doorbell_data[41]", "doorbell_data[42]", "doorbell_data[43]", "doorbell_data[44]", "doorbell_data[45]", "doorbell_data[46]", "doorbell_data[47]", "doorbell_data[48]", "doorbell_data[49]", "doorbell_data[50]", "doorbell_data[51]", "doorbell_data[52]", "doorbell_data[53]", "doorbell_data[54]", "doorbell_data[55]", "doorbell_data[56]", "doorbell_data[57]", "doorbell_data[58]", "doorbell_data[59]", "doorbell_data[60]", "doorbell_data[61]", "doorbell_data[62]", "doorbell_data[63]", "ack_data[14]", "ack_data[15]", "ack_data[40]", "ack_data[41]", "ack_data[42]", "ack_data[43]", "ack_data[44]", "ack_data[45]", "ack_data[46]", "ack_data[47]"]
reason = "reserved bits of the doorbell and event formats, which the specification says are ignored"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "every writable register is 16 bits wide or less, and NONSEQ and SEQ transfers are told from IDLE and BUSY by HTRANS[1] alone"

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# The derivative's outline goal, which revision 5 keeps, 85% of release 1.0's 20,299.5 um2: 161.352 x 106.92 um on the row-pair grid
[[goal]]
figure = "die_area_um2"
max = 17252.0


