# ptc_host: the PASID translation partition
include = "signoff/ptc_host.limits.toml"
design = "designs/ptc_host.json"

# The flow stage whose database is judged: 6_final for sign-off, 3_place
# for a trial of the placed layout (-D stage=3_place)
[vars]
stage = "6_final"

[[mode]]
name = "func"
sdc = ["constraints/ptc_host_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ptc_host_shift.sdc"]

# Every port is a hop between a station register of the top and a register of
# the partition, timed from the mean clock arrival at the partition's registers.
[[timing.port]]
name = "*"
input_ns = [0.030, 0.200]
output_ns = [-0.050, 0.200]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

# The top's binding SRAM, for the bench that tests the partition where it stands
[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after synthesis, and clock gates get their test enable then"

# The partition alone at its ports, for what the top cannot see of it: port
# registers while their valid is low, and slots placed on exact edges
[[extra_bench]]
top = "ptc_host_tb"
files = ["model/ptc_model.sv", "tb/ptc_tb_pkg.sv", "tb/ptc_host_tb_pkg.sv", "tb/ptc_host_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=ports +seed=1", "+test=invalidate +seed=2", "+test=wait +seed=3"]

# Bits 11:5 of a leaf entry are ignored by the entry format, and the walk
# response carries the leaf entry as read
[[allow]]
what = "unread_input"
names = ["walk_rsp_data[5]", "walk_rsp_data[6]", "walk_rsp_data[7]", "walk_rsp_data[8]", "walk_rsp_data[9]", "walk_rsp_data[10]", "walk_rsp_data[11]"]
reason = "bits 11:5 of a leaf entry are ignored by the entry format (interface, table entry formats)"

[files]
synth = "build/ptc_host/results/asap7/ptc_host/base/1_2_yosys.v"
odb = "build/ptc_host/results/asap7/ptc_host/base/$stage.odb"
gds = "build/ptc_host/results/asap7/ptc_host/base/6_final.gds"
