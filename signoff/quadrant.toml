# Quadrant partition: sign-off configuration
include = "signoff/quadrant.limits.toml"
design = "designs/quadrant.json"

# flow variant of the databases; make passes it with -D
[vars]
variant = "base"

[files]
synth = "build/flow/quadrant/results/asap7/quadrant/$variant/1_2_yosys.v"
odb = "build/flow/quadrant/results/asap7/quadrant/$variant/6_final.odb"
gds = "build/flow/quadrant/results/asap7/quadrant/$variant/6_final.gds"

[[mode]]
name = "f1"
sdc = ["constraints/quadrant_f1.sdc"]

[[mode]]
name = "f2"
sdc = ["constraints/quadrant_f2.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/quadrant_shift.sdc"]

# write-buffer SRAM, needed by the bench, which tests the quadrants inside the top
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.sv"]


[[timing.port]]
name = "link_flit"
modes = ["f1"]
input_ns = [0.0, 0.4]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "link_valid"
modes = ["f1"]
input_ns = [0.0, 0.4]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "link_ready"
modes = ["f1"]
output_ns = [0.0, 0.45]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "link_flit"
modes = ["f2"]
input_ns = [0.0, 0.8]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "link_valid"
modes = ["f2"]
input_ns = [0.0, 0.8]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "link_ready"
modes = ["f2"]
output_ns = [0.0, 0.9]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "vault*"
input_pct = [0.0, 47.0]
output_pct = [0.0, 52.0]
against = "mean"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "desc_out_valid"
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "desc_out_data"
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "desc_out_ready"
input_pct = [0.0, 25.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "desc_in_valid"
input_pct = [0.0, 25.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "desc_in_data"
input_pct = [0.0, 25.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "core_rst_n"
input_pct = [0.0, 25.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[crossing]]
scheme = "synchroniser"
from = ["*fifo/wptr*", "*fifo/rptr*"]
modes = ["f1", "f2"]
reason = "Gray FIFO pointers; synthesis merges each pointer's Gray MSB with its binary twin"

[[crossing]]
scheme = "qualified"
from = ["*fifo/entry*"]
modes = ["f1", "f2"]
reason = "FIFO words, read only once the synchronized write pointer covers them"

[[crossing]]
scheme = "synchroniser"
from = ["timestamp_gray_q*"]
modes = ["f1", "f2"]
reason = "Gray-coded core timestamp into the ingress"

[[crossing]]
scheme = "synchroniser"
from = ["u_budget_handshake/request*", "u_budget_handshake/acknowledge*"]
modes = ["f1", "f2"]
reason = "request and acknowledge of the budget handshake"

[[crossing]]
scheme = "qualified"
from = ["u_budget_handshake/held*"]
modes = ["f1", "f2"]
reason = "budgets held from request to acknowledge, taken on the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_q*"]
modes = ["f1", "f2"]
reason = "registered core reset into its LCLK reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["link_rst_n"]
reason = "link reset pin, asynchronous, into reset synchronizers on both clocks"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after floorplan, and scan_en is low in functional mode"

[[allow]]
what = "unread_input"
names = ["desc_in_data[3]", "desc_in_data[67]", "desc_in_data[131]", "desc_in_data[195]", "desc_in_data[259]", "desc_in_data[323]", "desc_in_data[387]", "desc_in_data[451]"]
reason = "descriptor bit 3 is local_vault[0], which the lane that carries the descriptor already implies (lane l carries local vaults l and l+2)"

