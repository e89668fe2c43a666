include = "signoff/hsscch_detector.limits.toml"
design = "designs/hsscch_detector.json"

[vars]
decoder = "build/viterbi_decoder/views"

[files]
synth = "build/hsscch_detector/1_synth.v"
odb = "build/hsscch_detector/results/6_final.odb"
gds = "build/hsscch_detector/results/6_final.gds"

[[macro]]
name = "fakeram7_64x21"
model = ["sim/fakeram7_64x21.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name = "viterbi_decoder"
lef = "$decoder/viterbi_decoder.lef"
gds = "build/viterbi_decoder/results/6_final.gds"
lib = { slow = "$decoder/viterbi_decoder_slow.lib", fast = "$decoder/viterbi_decoder_fast.lib", typical = "$decoder/viterbi_decoder_typical.lib" }

# Bank RAM power from the statement of work; each partition counts with its own run's power
[power]
macro_mw.fakeram7_64x21 = 0.4

[[mode]]
name = "func"
sdc = ["constraints/hsscch_detector.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hsscch_detector.shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous resets from outside, each through its own synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in shift the synchronizer outputs reach the scan muxes, whose select holds them off"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.snapshot_request", "u_config_sync.snapshot_ack", "u_config_sync.resend_request", "u_config_sync.status_request", "u_config_sync.status_ack"]
reason = "request and acknowledge levels of the configuration and status handshakes, each into a two-flop sync_cell"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.rst_n_out"]
reason = "the core's synchronized reset, read on reg_clk through a two-flop sync_cell so that the register side clears its copy of STATUS [1] while the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.snapshot_held", "u_config_sync.status_held"]
reason = "snapshot and status words, held by the sender from its request until the acknowledge returns, and captured only after the request has passed its synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces the flops by scan flops and stitches the chains after global placement"

# Register port bits that the register map leaves unused
[[allow]]
what = "constant_output"
names = ["reg_rdata[18]", "reg_rdata[19]", "reg_rdata[20]", "reg_rdata[21]", "reg_rdata[23]", "reg_rdata[26]", "reg_rdata[27]", "reg_rdata[29]", "reg_rdata[31]"]
reason = "no register of the map has a field in these read bits, so they always read 0"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "registers are word addressed and at most 16 bits wide, so the byte address bits and the upper write data are not used"
