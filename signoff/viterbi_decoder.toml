include = "signoff/viterbi_decoder.limits.toml"
design = "designs/viterbi_decoder.json"

# About 35,000 cells after routing; the tools get twice their usual time
patience = 2

# The final stage's outputs; -D stage=NAME judges an earlier database of the flow
[vars]
stage = "6_final"

[files]
synth = "build/viterbi_decoder/results/1_2_yosys.v"
odb = "build/viterbi_decoder/results/$stage.odb"
gds = "build/viterbi_decoder/results/$stage.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

# Survivor RAM power from the statement of work; the RAM's view has none
[power]
macro_mw.fakeram7_64x256 = 2.5

[[mode]]
name = "func"
sdc = ["constraints/viterbi_decoder.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/viterbi_decoder.shift.sdc"]

# Port budgets, derived in the Viterbi decoder floorplan, section Port budgets
[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "job_*"
modes = ["func"]
input_ns = [0.0, 0.95]
output_ns = [0.0, 0.95]

[[timing.port]]
name = "fetch_*"
modes = ["func"]
input_ns = [0.0, 0.95]
output_ns = [0.0, 0.95]

[[timing.port]]
name = "report_*"
modes = ["func"]
input_ns = [0.0, 0.95]
output_ns = [0.0, 0.95]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.625]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "core_rst_n"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Scan flops and chains are made by the flow from the RTL's plain registers
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every register for a scan flop after synthesis and stitches four chains by location after global placement, while the RTL ties scan_out low; functional runs hold scan_en at 0"
