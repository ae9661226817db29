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

# CONSTANT OUTPUTS AND UNREAD INPUTS
[[allow]]
what = "constant_output"
names = ["bk_req_data[126]", "bk_req_data[127]"]
reason = "bits 127:126 of a book request beat are zero"

[[allow]]
what = "constant_output"
names = ["bk_req_data[2]", "bk_req_data[86]"]
reason = "type bit 2 marks an OPEN tail, which only slot 1 carries"

[[allow]]
what = "constant_output"
names = ["bk_req_data[7]", "bk_req_data[49]", "bk_req_data[91]"]
reason = "top bit of the context number in each slot, zero with 12 walk contexts"

[[allow]]
what = "constant_output"
names = ["fill_data[114]", "fill_data[115]", "fill_data[116]", "fill_data[117]", "fill_data[118]", "fill_data[119]", "fill_data[120]", "fill_data[121]", "fill_data[122]", "fill_data[123]", "fill_data[124]", "fill_data[125]", "fill_data[126]", "fill_data[127]"]
reason = "bits 127:114 of a fill record are zero"

[[allow]]
what = "unread_input"
names = ["ord_data[114]", "ord_data[115]", "ord_data[116]", "ord_data[117]", "ord_data[118]", "ord_data[119]", "ord_data[120]", "ord_data[121]", "ord_data[122]", "ord_data[123]", "ord_data[124]", "ord_data[125]", "ord_data[126]", "ord_data[127]"]
reason = "bits 127:114 of an order record are reserved and ignored"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "word accesses only, and NONSEQ and SEQ both start a transfer"

# CLOCK DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.request", "u_cfg_sync.acknowledge", "u_cfg_sync.reset_status"]
reason = "two-flop synchronizers of the configuration handshake and of the core reset status"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.first_stage"]
reason = "core reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_bus_reset_sync.first_stage"]
reason = "bus reset, asserted asynchronously and released through its synchronizer"

# The request fields stay still from the request edge to the acknowledge, and
# the clk side takes them only on command_start, which the request
# synchronizer gates.
[[crossing]]
scheme = "qualified"
from = ["u_cfg_ahb.request_addr", "u_cfg_ahb.request_write", "u_cfg_ahb.request_table", "u_cfg_ahb.request_command", "u_cfg_ahb.request_sel", "u_cfg_ahb.request_rate", "u_cfg_ahb.request_quantity", "u_cfg_ahb.request_kind", "u_cfg_ahb.request_bank", "u_cfg_sync.sequence_bit"]
reason = "configuration request held from the request to the acknowledge, taken on command_start"

# The response and the echo stay still from command_done to the next
# command, and the hclk side reads them only while the synchronized
# acknowledge is high.
[[crossing]]
scheme = "qualified"
from = ["u_cfg_engine.response_data", "u_cfg_engine.response_status", "u_cfg_sync.echo_bit"]
reason = "configuration response held from command_done to the next command, read under the synchronized acknowledge"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the top chains stitched after global placement"
