include = "signoff/daphne_me.limits.toml"
design = "designs/daphne_me.json"
patience = 4

[files]
synth = "build/daphne_me/results/1_2_yosys.v"
odb = "build/daphne_me/results/6_final.odb"
gds = "build/daphne_me/results/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/daphne_me.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/daphne_me.sdc"]

# DRIVERS AND LOADS
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "credit_bank"
lef = "build/credit_bank/results/credit_bank.lef"
gds = "build/credit_bank/results/6_final.gds"
lib = { slow = "build/credit_bank/results/credit_bank_slow.lib", fast = "build/credit_bank/results/credit_bank_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the top chains stitched after global placement"
