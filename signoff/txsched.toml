include = "signoff/txsched.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/txsched.v"
def = "build/flow/final/txsched.def"
gds = "build/flow/final/txsched.gds"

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
lef = "build/flow/tech/fakeregfile_128x64.lef"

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
scheme = "reset"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["func"]
reason = "each domain's reset enters through its own reset synchronizer"

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
