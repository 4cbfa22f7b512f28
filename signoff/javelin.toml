# Javelin-ARB top level: sign-off configuration
include = ["signoff/javelin.limits.toml", "signoff/javelin.bumps.toml"]
design = "design.json"

# flow variants of the databases, the top's and the quadrant's; make passes them with -D
[vars]
variant = "base"
quadrant_variant = "base"

[files]
synth = "build/flow/javelin/results/asap7/javelin/$variant/1_2_yosys.v"
odb = "build/flow/javelin/results/asap7/javelin/$variant/6_final.odb"
gds = "build/flow/javelin/results/asap7/javelin/$variant/6_final.gds"

[[mode]]
name = "f1"
sdc = ["constraints/javelin_f1.sdc"]

[[mode]]
name = "f2"
sdc = ["constraints/javelin_f2.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/javelin_shift.sdc"]

# write-buffer SRAM; the platform's Verilog model has other ports, so the project's own stands in
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.sv"]


[[crossing]]
scheme = "synchroniser"
from = ["cclk_sel"]
reason = "clock select pin, synchronized on the falling edge of each source"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_mux/enable0*", "u_clock_mux/enable1*"]
reason = "each enable of the glitch-free mux into the other source's domain"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "core reset pin, asynchronous, into its reset synchronizer"

[[crossing]]
scheme = "other"
from = ["link0_rst_n", "link1_rst_n", "link2_rst_n", "link3_rst_n"]
reason = "link reset pins pass straight to the quadrants, which synchronize them"

[[crossing]]
scheme = "synchroniser"
from = ["reg_req"]
reason = "register port request, four-phase handshake from the host"

[[crossing]]
scheme = "qualified"
from = ["reg_write", "reg_addr", "reg_wdata"]
reason = "host fields held from before the request until the acknowledge, taken on the synchronized request"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after floorplan, and scan_en is low in functional mode"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "byte-address bits and data bits above the widest register are ignored, as the register map states"

# the hardened partition, four copies, with the views that its flow writes
[[macro]]
name = "quadrant"
lef = "build/flow/quadrant/results/asap7/quadrant/$quadrant_variant/quadrant.lef"
gds = "build/flow/quadrant/results/asap7/quadrant/$quadrant_variant/6_final.gds"
lib = { slow = "build/flow/quadrant/results/asap7/quadrant/$quadrant_variant/quadrant_slow.lib", fast = "build/flow/quadrant/results/asap7/quadrant/$quadrant_variant/quadrant_fast.lib", typical = "build/flow/quadrant/results/asap7/quadrant/$quadrant_variant/quadrant_typical.lib" }
