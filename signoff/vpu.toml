include = ["signoff/vpu.limits.toml", "signoff/vpu_power.toml"]
design = "designs/vpu.json"
# the top is read flat with its four slices, about three times the slice's cells, so every
# tool gets three times its time-out
patience = 3

[files]
synth = "build/vpu/synth.v"
odb = "build/vpu/final.odb"
gds = "build/vpu/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vpu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vpu_shift.sdc"]

# the slice's banks are needed here too, since the slice is simulated as its RTL
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name = "vpu_slice"
lef = "build/vpu_slice/vpu_slice.lef"
gds = "build/vpu_slice/final.gds"
lib = { slow = "build/vpu_slice/vpu_slice_ss.lib", typical = "build/vpu_slice/vpu_slice_tt.lib", fast = "build/vpu_slice/vpu_slice_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"
