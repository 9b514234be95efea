include = "signoff/itd.limits.toml"
design = "design.json"

[files]
synth = "build/itd/results/asap7/itd/base/1_2_yosys.v"
odb = "build/itd/results/asap7/itd/base/6_final.odb"
gds = "build/itd/results/asap7/itd/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/itd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/itd_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and functional mode holds scan_en and test_mode low"

# drivers and loads of every port, as derived in the specification (Port drivers and loads)
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "pclk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# scan ports in functional mode, half a core period either side
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]

# every port in shift mode, from the tester
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
