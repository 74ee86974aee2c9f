include = "signoff/dmp.limits.toml"
design = "design.json"
related_clocks = [["clk", "axi_clk"]]
patience = 4

[files]
synth = "build/dmp/synth.v"
odb = "build/dmp/final.odb"
gds = "build/dmp/final.gds"

# MACROS

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

# MODES

[[mode]]
name = "func"
sdc = ["constraints/dmp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmp_shift.sdc"]

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after placement"

# POWER

[power]
workload = "test=workload"
