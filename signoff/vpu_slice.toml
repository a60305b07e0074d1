include = "signoff/vpu_slice.limits.toml"
design = "designs/vpu_slice.json"

[files]
synth = "build/vpu_slice/synth.v"
odb = "build/vpu_slice/final.odb"
gds = "build/vpu_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vpu_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vpu_slice_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# the top's memories, for the bench that tests the slice where it stands
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# the slice's own port budgets: every slice port is registered on the slice
# side, so the top's strip register and wire take at least half the period
[[timing.port]]
name = "*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
