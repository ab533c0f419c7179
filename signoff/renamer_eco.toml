include = "signoff/renamer.limits.toml"
design = "build/eco/design.json"
patience = 6

[files]
synth = "build/eco/1_synth.v"
odb = "build/eco/6_final.odb"
gds = "build/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORT BUDGETS NOT IN THE SPECIFICATION
# The scan ports have no stated budget. In capture they get half a period of
# their chain's clock, and in shift every port gets 40% of the 10 ns period,
# as the register port has in capture.
[[timing.port]]
name = "scan_in[23]"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out[23]"
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# A neighbour's BUFx4 drives every input, and every output sees about 4 fF.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# GOALS OF RELEASE 1.2
# The ECO adds at most 1,500 cells and reroutes at most 5,000 nets, a few
# percent of the signal nets. Power stays within release 1.1's goals.
[[goal]]
figure = "cells_added"
max = 1500

[[goal]]
figure = "nets_rerouted"
max = 5000

[[goal]]
figure = "power_mw"
max = 75.0

[[goal]]
figure = "logic_power_mw"
value = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max = 22.6

# RELEASE 1.1 AS THE START
# The ECO hangs the flush counters' flops, their clock gates and one buffer
# under each gate on the register tree.
[frozen]
start = "build/renamer/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_reg_port.g_counter[6].*", "u_reg_port.g_counter[7].*", "eco_clkbuf_*"]
reason = "the flush counters' 64 flops and 4 clock gates, and the BUFx8 under each gate, are new cells on the register tree"

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into 24 chains after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.cross_request", "u_reg_port.core_ack"]
reason = "the register request and acknowledge levels each cross through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.cross_address", "u_reg_port.hold_word"]
reason = "the address and the read word are held while the request or acknowledge that qualifies them is high"
