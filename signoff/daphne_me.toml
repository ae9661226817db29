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

# SCAN PORTS
# Half the period of the clock that times them, in each mode.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# FUNCTIONAL PORTS IN SHIFT MODE
# The functional budgets of the specification are kept while the chains shift.
[[timing.port]]
name = "ord_*"
modes = ["shift"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "fill_*"
modes = ["shift"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = "bk_*"
modes = ["shift"]
input_ns = [0.0, 0.765]
output_ns = [0.0, 0.765]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

# DRIVERS AND LOADS
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# The partition's views are written from its routed database, one corner a session.
[[macro]]
name = "credit_bank"
lef = "build/credit_bank/results/credit_bank.lef"
gds = "build/credit_bank/results/6_final.gds"
lib = { slow = "build/credit_bank/results/credit_bank_slow.lib", typical = "build/credit_bank/results/credit_bank_typical.lib", fast = "build/credit_bank/results/credit_bank_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the top chains stitched after global placement"
