include = ["signoff/qcmp.limits.toml", "views/qcmp.power_sources.toml"]
design = "design.json"
patience = 4

# The routed layout is the result of the last fix stage after the ECO.
# -D variant=eco reads the ECO before those fixes, -D variant=base the
# layout before the ECO.
[vars]
variant = "fix"

[files]
synth = "build/qcmp/results/asap7/qcmp/base/1_2_yosys.v"
odb = "build/qcmp/results/asap7/qcmp/$variant/6_final.odb"
gds = "build/qcmp/results/asap7/qcmp/$variant/6_final.gds"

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

# hand-off abstract and timing models, as committed by make publish-views
[[rebuilt]]
committed = "views/qcmp.lef"
built = "build/qcmp/views/qcmp.lef"

[[rebuilt]]
committed = "views/qcmp_*.lib"
built = "build/qcmp/views/qcmp_*.lib"

# tombstone memories
[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64_model.sv"]

# Workload activity for power and IR, read while every run streams. The
# requirements state peak power with all runs streaming, and the run's reset,
# register accesses and counter reads carry no traffic. In the workload run
# the runs send their first beats at 1,179.5 ns and the first run its last
# beat at 7,035.5 ns (scripts/workload_window/run.sh).
[power]
mode = "func"
workload = "test=workload"
from_ns = 1250
to_ns = 7000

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

# register port crossing, functional mode
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cross_req", "u_regs.core_ack"]
modes = ["func"]
reason = "four-phase request and acknowledge, each through a two-flop qcmp_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_we", "u_regs.hold_addr", "u_regs.snap_wdata", "u_regs.core_rdata"]
modes = ["func"]
reason = "held stable by the handshake; the core reads them after the synchronized request and the register domain captures read data on the synchronized acknowledge; the held write data keeps the name of its output snap_wdata in the netlist"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized by two plain flops in its own domain"

# test modes run every register on test_clk or its delayed copies
[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift", "capture"]
reason = "in test modes both domains run on test_clk through the roots, and the scan shift simulation checks the chains through qcmp_regs"

# scan input in functional mode
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["scan_head_*"]
modes = ["func"]
reason = "scan_in is held by the tester outside the test modes, and the chain head latch feeds only the scan input of its first flop, which scan_en at 0 ignores"

# chain head and lockup latches
[[allow]]
what = "latch"
names = ["scan_head_*", "scan_lockup_*"]
reason = "DLLx1 lockup latches that start each chain and join chains across shift groups, inserted by flow/hooks/scan_stitch.tcl"
