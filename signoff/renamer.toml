include = "signoff/renamer.limits.toml"
design = "design.json"
patience = 6

[files]
synth = "build/renamer/1_synth.v"
odb = "build/renamer/6_final.odb"
gds = "build/renamer/6_final.gds"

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

# POWER GOALS OF RELEASES 1.1 TO 1.3
# 15% below release 1.0's 88.1 mW on the workload, and 10% below its 25.1 mW
# of clock, register and logic power (run r12).
[[goal]]
figure = "power_mw"
max = 75.0

# AREA GOAL OF RELEASE 1.3
# Standard cells as the placement check counts them (macros, taps and fill
# apart), spare cells included: 4.8% below release 1.2's 10,507.6 um2 (run
# r17).
[[goal]]
figure = "cell_area_um2"
max = 10000.0

[[goal]]
figure = "logic_power_mw"
value = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max = 22.6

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
reason = "each reset is released through its own two-flop synchronizer, and its asynchronously asserted output reaches only registers that it clears, never the load enable, clock gate or data of a register kept through it (the holding word and every reg_clk register for the core reset, every clk register for the register-port reset), as scripts/check_reset_paths.py shows on the RTL"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.cross_request", "u_reg_port.core_ack"]
reason = "the register request and acknowledge levels each cross through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.cross_address", "u_reg_port.hold_word"]
reason = "the address and the read word are held while the request or acknowledge that qualifies them is high"
