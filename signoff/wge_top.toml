include = ["signoff/wge_top.limits.toml", "signoff/wge_top.bumps.toml"]
design = "designs/wge_top.json"
patience = 4

[files]
synth = "build/flow/wge_top/1_synth.v"
odb = "build/flow/wge_top/11_final.odb"
gds = "build/flow/wge_top/11_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wge_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wge_top.shift.sdc"]

[[macro]]
name = "wge_partition"
lef = "build/flow/wge_partition/views/wge_partition.lef"
gds = "build/flow/wge_partition/11_final.gds"
lib = { slow = "build/flow/wge_partition/views/wge_partition_slow.lib", typical = "build/flow/wge_partition/views/wge_partition_typical.lib", fast = "build/flow/wge_partition/views/wge_partition_fast.lib" }
report = "build/signoff/wge_partition/report.json"

[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, "g_partition*.u_partition/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched on the placed database, and the RTL passes chains through the partitions only, so each partition's scan_in[0] is driven by the top's chain in the layout and by the RTL's pass-through in the synthesized netlist"

# Registers that synthesis renames
[[retimed]]
registers = ["u_ingest.word_count*", "u_ingest.group_count[0]*", "u_writeback.slot_tag*", "u_writeback.g_output*.u_output.q[256]", "u_writeback.g_output*.u_output.q[257]", "u_writeback.g_output*.u_output.q[258]", "u_writeback.g_output*.u_output.q[259]", "u_writeback.g_output*.u_output.q[260]", "u_writeback.g_output*.u_output.q[261]"]
reason = "synthesis names the flops of the unpacked arrays word_count and slot_tag in two flat halves (word_count[0][5] holds word_count[1][0]), so they find no partner by name; group_count[0] and the output registers' tag bits q[261:256] take their next states from them"

# Inputs that the top does not read
[[allow]]
what = "unread_input"
names = ["apb_pwdata[1]", "apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "CTRL (bit 0, steal_en) is the only register that keeps written data; its bits 31 to 1 are ignored on a write, and a write to COUNTER_CLEAR acts on any value"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request_reg", "u_core_regs.acknowledge_reg"]
reason = "request and acknowledge of the four-phase handshake that carries APB snapshot reads, CTRL copies and counter clears, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.request_index[*]_reg", "u_apb_regs.request_kind[*]_reg", "u_apb_regs.request_ctrl_reg"]
reason = "held in clk_apb from the request until the acknowledge; clk_core loads served_kind, served_ctrl and the snapshot only in the cycle that the synchronized request is served"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.snapshot[*]_reg"]
reason = "held in clk_core from the serve until the next request; clk_apb loads prdata only when the synchronized acknowledge completes the transfer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_apb_n"]
modes = ["func"]
reason = "outside reset pins, each entering a two-flop synchronizer"

# Drivers and loads for every port, and budgets for the ports that the specification's
# entries do not name (scan, raw resets)
[[timing.port]]
name = "*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[coverage.exclude]]
module = "wge_ingest"
text = ["default: begin"]
reason = "Parse is reset to EXPECT_MASK and its next state is only ever EXPECT_MASK, EXPECT_GRADIENT or EXPECT_ACTIVATION, so the other codes of parse_t never occur."

[[coverage.exclude]]
module = "wge_load_sender"
text = ["end else if (gradient_empty) begin"]
reason = "A gradient beat reaches the head only after its chunk's four mask words, and the ingest sends exactly the beats that the mask's set bits fill, so the address walk always holds a word for it. A chunk end is pending only after a partition's last column word or an all-zero mask, and neither is followed by a gradient beat."
