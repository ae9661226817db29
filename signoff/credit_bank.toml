include = "signoff/credit_bank.limits.toml"
design = "designs/credit_bank.json"

[files]
synth = "build/credit_bank/results/1_2_yosys.v"
odb = "build/credit_bank/results/6_final.odb"
gds = "build/credit_bank/results/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/credit_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/credit_bank.sdc"]

# PORT BUDGETS
# Every partition port is registered on both sides, so the top keeps 60% of the
# period outside each port (Daphne-ME specification, partition port budgets).
[[timing.port]]
name = "*"
input_ns = [0.0, 0.705]
output_ns = [0.0, 0.705]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and chains stitched after global placement"
