include = "signoff/wge_partition.limits.toml"
design = "designs/wge_partition.json"

[files]
synth = "build/flow/wge_partition/1_synth.v"
odb = "build/flow/wge_partition/11_final.odb"
gds = "build/flow/wge_partition/11_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wge_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wge_partition.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched on the placed database, and the RTL ties scan_out low"

# Partition port budgets. Every signal port is registered at its pin, and the top adds one
# register stage on each path between partitions, so two thirds of the cycle lie outside.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.74]
output_ns = [0.0, 0.74]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Inputs that the partition does not read
[[allow]]
what = "unread_input"
names = ["xi_col_data[8]", "xi_col_data[24]", "xi_col_data[40]", "xi_col_data[56]"]
reason = "bit 8 of each column-word entry is reserved and zero; the entry's value and run are read"

[[allow]]
what = "unread_input"
names = ["xi_col_data[14]", "xi_col_data[30]", "xi_col_data[46]", "xi_col_data[62]"]
reason = "an entry's last bit is not read: the decoder ends a stolen column on xi_col_last, and its own on the row's word count"

[[allow]]
what = "unread_input"
names = ["xi_sum_chunk[1]", "xi_sum_chunk[2]", "xi_sum_chunk[3]"]
reason = "a victim has at most two chunks of a row in flight, so the chunk's parity (xi_sum_chunk[0]) picks the entry that a returned sum belongs to"
