include = "signoff/ptc_top.limits.toml"
design = "design.json"

# The flow stage whose database is judged: 6_final for sign-off, 3_place
# for a trial of the placed layout (-D stage=3_place)
[vars]
stage = "6_final"

[[mode]]
name = "func"
sdc = ["constraints/ptc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ptc_top_shift.sdc"]

# Every port is driven by BUFx2_ASAP7_75t_R and loaded with 10 fF
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Scan shift keeps the functional budgets
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "dev_req_*"
modes = ["shift"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "host_req_*"
modes = ["shift"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

# SRAMs of the top and of the partition, with their kit views and our own models
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.v"]

# The partition, hardened, with the views of its final database
[[macro]]
name = "ptc_host"
lef = "build/ptc_top/host_final/ptc_host.lef"
gds = "build/ptc_host/results/asap7/ptc_host/base/6_final.gds"
lib = { slow = "build/ptc_top/host_final/ptc_host_slow.lib", typical = "build/ptc_top/host_final/ptc_host_typical.lib", fast = "build/ptc_top/host_final/ptc_host_fast.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset from outside the instance, released through ptc_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "the tester holds rst_n high while it shifts, and the reset synchronizer is on no chain"

[[inserted]]
hold = { scan_en = 0, "u_host0/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched and clock gate test enables joined to scan_en after synthesis; the top's segment then drives u_host0's scan_in pins, which only the partition's scan muxes read"

# Table entries are 8-byte aligned below a 44-bit table address
[[allow]]
what = "constant_output"
names = ["walk_req_addr[0]", "walk_req_addr[1]", "walk_req_addr[2]", "walk_req_addr[44]", "walk_req_addr[45]", "walk_req_addr[46]", "walk_req_addr[47]", "walk_req_addr[48]", "walk_req_addr[49]", "walk_req_addr[50]", "walk_req_addr[51]", "walk_req_addr[52]", "walk_req_addr[53]", "walk_req_addr[54]", "walk_req_addr[55]", "walk_req_addr[56]", "walk_req_addr[57]", "walk_req_addr[58]", "walk_req_addr[59]", "walk_req_addr[60]", "walk_req_addr[61]", "walk_req_addr[62]", "walk_req_addr[63]"]
reason = "walk_req_addr bits 2:0 and 63:44 are 0 by the interface: an entry address is 8-byte aligned and the table bases are address bits 43:15"

# AHB-Lite: only HTRANS[1] tells an active transfer from IDLE and BUSY, and
# the registers answer SEQ and NONSEQ alike
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "HTRANS[0] only tells SEQ from NONSEQ and BUSY from IDLE; the registers treat every transfer alone, and BUSY and IDLE alike"

[files]
synth = "build/ptc_top/results/asap7/ptc_top/base/1_2_yosys.v"
odb = "build/ptc_top/results/asap7/ptc_top/base/$stage.odb"
gds = "build/ptc_top/results/asap7/ptc_top/base/6_final.gds"

# Supply bumps, fed on the M9 mesh: each rail's bumps stand on every fourth
# strap of the rail and on its easternmost one, 50 um apart and staggered
# against the other rail's, each given as five points under its 16 um pad.
# Written by flow/scripts/top_bumps.tcl (make top-bumps).
[power]
sources.VDD = [
  ["M9", 9.680, 18.071], ["M9", 9.680, 22.071], ["M9", 9.680, 26.071], ["M9", 9.680, 30.071], ["M9", 9.680, 34.071],
  ["M9", 9.680, 68.071], ["M9", 9.680, 72.071], ["M9", 9.680, 76.071], ["M9", 9.680, 80.071], ["M9", 9.680, 84.071],
  ["M9", 9.680, 118.071], ["M9", 9.680, 122.071], ["M9", 9.680, 126.071], ["M9", 9.680, 130.071], ["M9", 9.680, 134.071],
  ["M9", 9.680, 168.071], ["M9", 9.680, 172.071], ["M9", 9.680, 176.071], ["M9", 9.680, 180.071], ["M9", 9.680, 184.071],
  ["M9", 9.680, 218.071], ["M9", 9.680, 222.071], ["M9", 9.680, 226.071], ["M9", 9.680, 230.071], ["M9", 9.680, 234.071],
  ["M9", 9.680, 268.071], ["M9", 9.680, 272.071], ["M9", 9.680, 276.071], ["M9", 9.680, 280.071], ["M9", 9.680, 284.071],
  ["M9", 52.880, 18.071], ["M9", 52.880, 22.071], ["M9", 52.880, 26.071], ["M9", 52.880, 30.071], ["M9", 52.880, 34.071],
  ["M9", 52.880, 68.071], ["M9", 52.880, 72.071], ["M9", 52.880, 76.071], ["M9", 52.880, 80.071], ["M9", 52.880, 84.071],
  ["M9", 52.880, 118.071], ["M9", 52.880, 122.071], ["M9", 52.880, 126.071], ["M9", 52.880, 130.071], ["M9", 52.880, 134.071],
  ["M9", 52.880, 168.071], ["M9", 52.880, 172.071], ["M9", 52.880, 176.071], ["M9", 52.880, 180.071], ["M9", 52.880, 184.071],
  ["M9", 52.880, 218.071], ["M9", 52.880, 222.071], ["M9", 52.880, 226.071], ["M9", 52.880, 230.071], ["M9", 52.880, 234.071],
  ["M9", 52.880, 268.071], ["M9", 52.880, 272.071], ["M9", 52.880, 276.071], ["M9", 52.880, 280.071], ["M9", 52.880, 284.071],
  ["M9", 96.080, 18.071], ["M9", 96.080, 22.071], ["M9", 96.080, 26.071], ["M9", 96.080, 30.071], ["M9", 96.080, 34.071],
  ["M9", 96.080, 68.071], ["M9", 96.080, 72.071], ["M9", 96.080, 76.071], ["M9", 96.080, 80.071], ["M9", 96.080, 84.071],
  ["M9", 96.080, 118.071], ["M9", 96.080, 122.071], ["M9", 96.080, 126.071], ["M9", 96.080, 130.071], ["M9", 96.080, 134.071],
  ["M9", 96.080, 168.071], ["M9", 96.080, 172.071], ["M9", 96.080, 176.071], ["M9", 96.080, 180.071], ["M9", 96.080, 184.071],
  ["M9", 96.080, 218.071], ["M9", 96.080, 222.071], ["M9", 96.080, 226.071], ["M9", 96.080, 230.071], ["M9", 96.080, 234.071],
  ["M9", 96.080, 268.071], ["M9", 96.080, 272.071], ["M9", 96.080, 276.071], ["M9", 96.080, 280.071], ["M9", 96.080, 284.071],
  ["M9", 139.280, 18.071], ["M9", 139.280, 22.071], ["M9", 139.280, 26.071], ["M9", 139.280, 30.071], ["M9", 139.280, 34.071],
  ["M9", 139.280, 68.071], ["M9", 139.280, 72.071], ["M9", 139.280, 76.071], ["M9", 139.280, 80.071], ["M9", 139.280, 84.071],
  ["M9", 139.280, 118.071], ["M9", 139.280, 122.071], ["M9", 139.280, 126.071], ["M9", 139.280, 130.071], ["M9", 139.280, 134.071],
  ["M9", 139.280, 168.071], ["M9", 139.280, 172.071], ["M9", 139.280, 176.071], ["M9", 139.280, 180.071], ["M9", 139.280, 184.071],
  ["M9", 139.280, 218.071], ["M9", 139.280, 222.071], ["M9", 139.280, 226.071], ["M9", 139.280, 230.071], ["M9", 139.280, 234.071],
  ["M9", 139.280, 268.071], ["M9", 139.280, 272.071], ["M9", 139.280, 276.071], ["M9", 139.280, 280.071], ["M9", 139.280, 284.071],
  ["M9", 182.480, 18.071], ["M9", 182.480, 22.071], ["M9", 182.480, 26.071], ["M9", 182.480, 30.071], ["M9", 182.480, 34.071],
  ["M9", 182.480, 68.071], ["M9", 182.480, 72.071], ["M9", 182.480, 76.071], ["M9", 182.480, 80.071], ["M9", 182.480, 84.071],
  ["M9", 182.480, 118.071], ["M9", 182.480, 122.071], ["M9", 182.480, 126.071], ["M9", 182.480, 130.071], ["M9", 182.480, 134.071],
  ["M9", 182.480, 168.071], ["M9", 182.480, 172.071], ["M9", 182.480, 176.071], ["M9", 182.480, 180.071], ["M9", 182.480, 184.071],
  ["M9", 182.480, 218.071], ["M9", 182.480, 222.071], ["M9", 182.480, 226.071], ["M9", 182.480, 230.071], ["M9", 182.480, 234.071],
  ["M9", 182.480, 268.071], ["M9", 182.480, 272.071], ["M9", 182.480, 276.071], ["M9", 182.480, 280.071], ["M9", 182.480, 284.071],
  ["M9", 225.680, 18.071], ["M9", 225.680, 22.071], ["M9", 225.680, 26.071], ["M9", 225.680, 30.071], ["M9", 225.680, 34.071],
  ["M9", 225.680, 68.071], ["M9", 225.680, 72.071], ["M9", 225.680, 76.071], ["M9", 225.680, 80.071], ["M9", 225.680, 84.071],
  ["M9", 225.680, 118.071], ["M9", 225.680, 122.071], ["M9", 225.680, 126.071], ["M9", 225.680, 130.071], ["M9", 225.680, 134.071],
  ["M9", 225.680, 168.071], ["M9", 225.680, 172.071], ["M9", 225.680, 176.071], ["M9", 225.680, 180.071], ["M9", 225.680, 184.071],
  ["M9", 225.680, 218.071], ["M9", 225.680, 222.071], ["M9", 225.680, 226.071], ["M9", 225.680, 230.071], ["M9", 225.680, 234.071],
  ["M9", 225.680, 268.071], ["M9", 225.680, 272.071], ["M9", 225.680, 276.071], ["M9", 225.680, 280.071], ["M9", 225.680, 284.071],
  ["M9", 268.880, 18.071], ["M9", 268.880, 22.071], ["M9", 268.880, 26.071], ["M9", 268.880, 30.071], ["M9", 268.880, 34.071],
  ["M9", 268.880, 68.071], ["M9", 268.880, 72.071], ["M9", 268.880, 76.071], ["M9", 268.880, 80.071], ["M9", 268.880, 84.071],
  ["M9", 268.880, 118.071], ["M9", 268.880, 122.071], ["M9", 268.880, 126.071], ["M9", 268.880, 130.071], ["M9", 268.880, 134.071],
  ["M9", 268.880, 168.071], ["M9", 268.880, 172.071], ["M9", 268.880, 176.071], ["M9", 268.880, 180.071], ["M9", 268.880, 184.071],
  ["M9", 268.880, 218.071], ["M9", 268.880, 222.071], ["M9", 268.880, 226.071], ["M9", 268.880, 230.071], ["M9", 268.880, 234.071],
  ["M9", 268.880, 268.071], ["M9", 268.880, 272.071], ["M9", 268.880, 276.071], ["M9", 268.880, 280.071], ["M9", 268.880, 284.071],
  ["M9", 312.080, 18.071], ["M9", 312.080, 22.071], ["M9", 312.080, 26.071], ["M9", 312.080, 30.071], ["M9", 312.080, 34.071],
  ["M9", 312.080, 68.071], ["M9", 312.080, 72.071], ["M9", 312.080, 76.071], ["M9", 312.080, 80.071], ["M9", 312.080, 84.071],
  ["M9", 312.080, 118.071], ["M9", 312.080, 122.071], ["M9", 312.080, 126.071], ["M9", 312.080, 130.071], ["M9", 312.080, 134.071],
  ["M9", 312.080, 168.071], ["M9", 312.080, 172.071], ["M9", 312.080, 176.071], ["M9", 312.080, 180.071], ["M9", 312.080, 184.071],
  ["M9", 312.080, 218.071], ["M9", 312.080, 222.071], ["M9", 312.080, 226.071], ["M9", 312.080, 230.071], ["M9", 312.080, 234.071],
  ["M9", 312.080, 268.071], ["M9", 312.080, 272.071], ["M9", 312.080, 276.071], ["M9", 312.080, 280.071], ["M9", 312.080, 284.071],
  ["M9", 355.280, 18.071], ["M9", 355.280, 22.071], ["M9", 355.280, 26.071], ["M9", 355.280, 30.071], ["M9", 355.280, 34.071],
  ["M9", 355.280, 68.071], ["M9", 355.280, 72.071], ["M9", 355.280, 76.071], ["M9", 355.280, 80.071], ["M9", 355.280, 84.071],
  ["M9", 355.280, 118.071], ["M9", 355.280, 122.071], ["M9", 355.280, 126.071], ["M9", 355.280, 130.071], ["M9", 355.280, 134.071],
  ["M9", 355.280, 168.071], ["M9", 355.280, 172.071], ["M9", 355.280, 176.071], ["M9", 355.280, 180.071], ["M9", 355.280, 184.071],
  ["M9", 355.280, 218.071], ["M9", 355.280, 222.071], ["M9", 355.280, 226.071], ["M9", 355.280, 230.071], ["M9", 355.280, 234.071],
  ["M9", 355.280, 268.071], ["M9", 355.280, 272.071], ["M9", 355.280, 276.071], ["M9", 355.280, 280.071], ["M9", 355.280, 284.071],
  ["M9", 398.480, 18.071], ["M9", 398.480, 22.071], ["M9", 398.480, 26.071], ["M9", 398.480, 30.071], ["M9", 398.480, 34.071],
  ["M9", 398.480, 68.071], ["M9", 398.480, 72.071], ["M9", 398.480, 76.071], ["M9", 398.480, 80.071], ["M9", 398.480, 84.071],
  ["M9", 398.480, 118.071], ["M9", 398.480, 122.071], ["M9", 398.480, 126.071], ["M9", 398.480, 130.071], ["M9", 398.480, 134.071],
  ["M9", 398.480, 168.071], ["M9", 398.480, 172.071], ["M9", 398.480, 176.071], ["M9", 398.480, 180.071], ["M9", 398.480, 184.071],
  ["M9", 398.480, 218.071], ["M9", 398.480, 222.071], ["M9", 398.480, 226.071], ["M9", 398.480, 230.071], ["M9", 398.480, 234.071],
  ["M9", 398.480, 268.071], ["M9", 398.480, 272.071], ["M9", 398.480, 276.071], ["M9", 398.480, 280.071], ["M9", 398.480, 284.071],
  ["M9", 430.880, 18.071], ["M9", 430.880, 22.071], ["M9", 430.880, 26.071], ["M9", 430.880, 30.071], ["M9", 430.880, 34.071],
  ["M9", 430.880, 68.071], ["M9", 430.880, 72.071], ["M9", 430.880, 76.071], ["M9", 430.880, 80.071], ["M9", 430.880, 84.071],
  ["M9", 430.880, 118.071], ["M9", 430.880, 122.071], ["M9", 430.880, 126.071], ["M9", 430.880, 130.071], ["M9", 430.880, 134.071],
  ["M9", 430.880, 168.071], ["M9", 430.880, 172.071], ["M9", 430.880, 176.071], ["M9", 430.880, 180.071], ["M9", 430.880, 184.071],
  ["M9", 430.880, 218.071], ["M9", 430.880, 222.071], ["M9", 430.880, 226.071], ["M9", 430.880, 230.071], ["M9", 430.880, 234.071],
  ["M9", 430.880, 268.071], ["M9", 430.880, 272.071], ["M9", 430.880, 276.071], ["M9", 430.880, 280.071], ["M9", 430.880, 284.071]
]
sources.VSS = [
  ["M9", 28.080, 43.071], ["M9", 28.080, 47.071], ["M9", 28.080, 51.071], ["M9", 28.080, 55.071], ["M9", 28.080, 59.071],
  ["M9", 28.080, 93.071], ["M9", 28.080, 97.071], ["M9", 28.080, 101.071], ["M9", 28.080, 105.071], ["M9", 28.080, 109.071],
  ["M9", 28.080, 143.071], ["M9", 28.080, 147.071], ["M9", 28.080, 151.071], ["M9", 28.080, 155.071], ["M9", 28.080, 159.071],
  ["M9", 28.080, 193.071], ["M9", 28.080, 197.071], ["M9", 28.080, 201.071], ["M9", 28.080, 205.071], ["M9", 28.080, 209.071],
  ["M9", 28.080, 243.071], ["M9", 28.080, 247.071], ["M9", 28.080, 251.071], ["M9", 28.080, 255.071], ["M9", 28.080, 259.071],
  ["M9", 71.280, 43.071], ["M9", 71.280, 47.071], ["M9", 71.280, 51.071], ["M9", 71.280, 55.071], ["M9", 71.280, 59.071],
  ["M9", 71.280, 93.071], ["M9", 71.280, 97.071], ["M9", 71.280, 101.071], ["M9", 71.280, 105.071], ["M9", 71.280, 109.071],
  ["M9", 71.280, 143.071], ["M9", 71.280, 147.071], ["M9", 71.280, 151.071], ["M9", 71.280, 155.071], ["M9", 71.280, 159.071],
  ["M9", 71.280, 193.071], ["M9", 71.280, 197.071], ["M9", 71.280, 201.071], ["M9", 71.280, 205.071], ["M9", 71.280, 209.071],
  ["M9", 71.280, 243.071], ["M9", 71.280, 247.071], ["M9", 71.280, 251.071], ["M9", 71.280, 255.071], ["M9", 71.280, 259.071],
  ["M9", 114.480, 43.071], ["M9", 114.480, 47.071], ["M9", 114.480, 51.071], ["M9", 114.480, 55.071], ["M9", 114.480, 59.071],
  ["M9", 114.480, 93.071], ["M9", 114.480, 97.071], ["M9", 114.480, 101.071], ["M9", 114.480, 105.071], ["M9", 114.480, 109.071],
  ["M9", 114.480, 143.071], ["M9", 114.480, 147.071], ["M9", 114.480, 151.071], ["M9", 114.480, 155.071], ["M9", 114.480, 159.071],
  ["M9", 114.480, 193.071], ["M9", 114.480, 197.071], ["M9", 114.480, 201.071], ["M9", 114.480, 205.071], ["M9", 114.480, 209.071],
  ["M9", 114.480, 243.071], ["M9", 114.480, 247.071], ["M9", 114.480, 251.071], ["M9", 114.480, 255.071], ["M9", 114.480, 259.071],
  ["M9", 157.680, 43.071], ["M9", 157.680, 47.071], ["M9", 157.680, 51.071], ["M9", 157.680, 55.071], ["M9", 157.680, 59.071],
  ["M9", 157.680, 93.071], ["M9", 157.680, 97.071], ["M9", 157.680, 101.071], ["M9", 157.680, 105.071], ["M9", 157.680, 109.071],
  ["M9", 157.680, 143.071], ["M9", 157.680, 147.071], ["M9", 157.680, 151.071], ["M9", 157.680, 155.071], ["M9", 157.680, 159.071],
  ["M9", 157.680, 193.071], ["M9", 157.680, 197.071], ["M9", 157.680, 201.071], ["M9", 157.680, 205.071], ["M9", 157.680, 209.071],
  ["M9", 157.680, 243.071], ["M9", 157.680, 247.071], ["M9", 157.680, 251.071], ["M9", 157.680, 255.071], ["M9", 157.680, 259.071],
  ["M9", 200.880, 43.071], ["M9", 200.880, 47.071], ["M9", 200.880, 51.071], ["M9", 200.880, 55.071], ["M9", 200.880, 59.071],
  ["M9", 200.880, 93.071], ["M9", 200.880, 97.071], ["M9", 200.880, 101.071], ["M9", 200.880, 105.071], ["M9", 200.880, 109.071],
  ["M9", 200.880, 143.071], ["M9", 200.880, 147.071], ["M9", 200.880, 151.071], ["M9", 200.880, 155.071], ["M9", 200.880, 159.071],
  ["M9", 200.880, 193.071], ["M9", 200.880, 197.071], ["M9", 200.880, 201.071], ["M9", 200.880, 205.071], ["M9", 200.880, 209.071],
  ["M9", 200.880, 243.071], ["M9", 200.880, 247.071], ["M9", 200.880, 251.071], ["M9", 200.880, 255.071], ["M9", 200.880, 259.071],
  ["M9", 244.080, 43.071], ["M9", 244.080, 47.071], ["M9", 244.080, 51.071], ["M9", 244.080, 55.071], ["M9", 244.080, 59.071],
  ["M9", 244.080, 93.071], ["M9", 244.080, 97.071], ["M9", 244.080, 101.071], ["M9", 244.080, 105.071], ["M9", 244.080, 109.071],
  ["M9", 244.080, 143.071], ["M9", 244.080, 147.071], ["M9", 244.080, 151.071], ["M9", 244.080, 155.071], ["M9", 244.080, 159.071],
  ["M9", 244.080, 193.071], ["M9", 244.080, 197.071], ["M9", 244.080, 201.071], ["M9", 244.080, 205.071], ["M9", 244.080, 209.071],
  ["M9", 244.080, 243.071], ["M9", 244.080, 247.071], ["M9", 244.080, 251.071], ["M9", 244.080, 255.071], ["M9", 244.080, 259.071],
  ["M9", 287.280, 43.071], ["M9", 287.280, 47.071], ["M9", 287.280, 51.071], ["M9", 287.280, 55.071], ["M9", 287.280, 59.071],
  ["M9", 287.280, 93.071], ["M9", 287.280, 97.071], ["M9", 287.280, 101.071], ["M9", 287.280, 105.071], ["M9", 287.280, 109.071],
  ["M9", 287.280, 143.071], ["M9", 287.280, 147.071], ["M9", 287.280, 151.071], ["M9", 287.280, 155.071], ["M9", 287.280, 159.071],
  ["M9", 287.280, 193.071], ["M9", 287.280, 197.071], ["M9", 287.280, 201.071], ["M9", 287.280, 205.071], ["M9", 287.280, 209.071],
  ["M9", 287.280, 243.071], ["M9", 287.280, 247.071], ["M9", 287.280, 251.071], ["M9", 287.280, 255.071], ["M9", 287.280, 259.071],
  ["M9", 330.480, 43.071], ["M9", 330.480, 47.071], ["M9", 330.480, 51.071], ["M9", 330.480, 55.071], ["M9", 330.480, 59.071],
  ["M9", 330.480, 93.071], ["M9", 330.480, 97.071], ["M9", 330.480, 101.071], ["M9", 330.480, 105.071], ["M9", 330.480, 109.071],
  ["M9", 330.480, 143.071], ["M9", 330.480, 147.071], ["M9", 330.480, 151.071], ["M9", 330.480, 155.071], ["M9", 330.480, 159.071],
  ["M9", 330.480, 193.071], ["M9", 330.480, 197.071], ["M9", 330.480, 201.071], ["M9", 330.480, 205.071], ["M9", 330.480, 209.071],
  ["M9", 330.480, 243.071], ["M9", 330.480, 247.071], ["M9", 330.480, 251.071], ["M9", 330.480, 255.071], ["M9", 330.480, 259.071],
  ["M9", 373.680, 43.071], ["M9", 373.680, 47.071], ["M9", 373.680, 51.071], ["M9", 373.680, 55.071], ["M9", 373.680, 59.071],
  ["M9", 373.680, 93.071], ["M9", 373.680, 97.071], ["M9", 373.680, 101.071], ["M9", 373.680, 105.071], ["M9", 373.680, 109.071],
  ["M9", 373.680, 143.071], ["M9", 373.680, 147.071], ["M9", 373.680, 151.071], ["M9", 373.680, 155.071], ["M9", 373.680, 159.071],
  ["M9", 373.680, 193.071], ["M9", 373.680, 197.071], ["M9", 373.680, 201.071], ["M9", 373.680, 205.071], ["M9", 373.680, 209.071],
  ["M9", 373.680, 243.071], ["M9", 373.680, 247.071], ["M9", 373.680, 251.071], ["M9", 373.680, 255.071], ["M9", 373.680, 259.071],
  ["M9", 416.880, 43.071], ["M9", 416.880, 47.071], ["M9", 416.880, 51.071], ["M9", 416.880, 55.071], ["M9", 416.880, 59.071],
  ["M9", 416.880, 93.071], ["M9", 416.880, 97.071], ["M9", 416.880, 101.071], ["M9", 416.880, 105.071], ["M9", 416.880, 109.071],
  ["M9", 416.880, 143.071], ["M9", 416.880, 147.071], ["M9", 416.880, 151.071], ["M9", 416.880, 155.071], ["M9", 416.880, 159.071],
  ["M9", 416.880, 193.071], ["M9", 416.880, 197.071], ["M9", 416.880, 201.071], ["M9", 416.880, 205.071], ["M9", 416.880, 209.071],
  ["M9", 416.880, 243.071], ["M9", 416.880, 247.071], ["M9", 416.880, 251.071], ["M9", 416.880, 255.071], ["M9", 416.880, 259.071],
  ["M9", 438.480, 43.071], ["M9", 438.480, 47.071], ["M9", 438.480, 51.071], ["M9", 438.480, 55.071], ["M9", 438.480, 59.071],
  ["M9", 438.480, 93.071], ["M9", 438.480, 97.071], ["M9", 438.480, 101.071], ["M9", 438.480, 105.071], ["M9", 438.480, 109.071],
  ["M9", 438.480, 143.071], ["M9", 438.480, 147.071], ["M9", 438.480, 151.071], ["M9", 438.480, 155.071], ["M9", 438.480, 159.071],
  ["M9", 438.480, 193.071], ["M9", 438.480, 197.071], ["M9", 438.480, 201.071], ["M9", 438.480, 205.071], ["M9", 438.480, 209.071],
  ["M9", 438.480, 243.071], ["M9", 438.480, 247.071], ["M9", 438.480, 251.071], ["M9", 438.480, 255.071], ["M9", 438.480, 259.071]
]
