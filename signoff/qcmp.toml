include = ["signoff/qcmp.limits.toml", "views/qcmp.power_sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/qcmp/results/asap7/qcmp/base/1_2_yosys.v"
odb = "build/qcmp/results/asap7/qcmp/base/6_final.odb"
gds = "build/qcmp/results/asap7/qcmp/base/6_final.gds"

# timing modes
[[mode]]
name = "func"
sdc = ["constraints/qcmp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qcmp_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/qcmp_capture.sdc"]

# tombstone memories
[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64_model.sv"]

# workload activity for power and IR
[power]
mode = "func"
workload = "test=workload"

# scan added in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# clock, reset and scan pins in functional mode, which no locked entry names
[[timing.port]]
name = ["clk", "rst_n", "test_clk", "test_mode", "scan_en", "scan_in*", "scan_out*"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
