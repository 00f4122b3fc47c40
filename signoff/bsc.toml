include = "signoff/bsc.limits.toml"
design = "design.json"

[files]
synth = "build/synth/bsc.v"
def = "build/pnr/6_final.def"
gds = "build/pnr/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bsc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bsc_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement"

[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

[[allow]]
what = "constant_output"
names = ["egr_tag[31]"]
reason = "the interface defines the top tag bit as always 0"

[[allow]]
what = "unread_input"
names = ["ing_sec_data[23]", "ing_sec_data[24]", "ing_sec_data[25]", "ing_sec_data[26]", "ing_sec_data[27]", "ing_sec_data[28]", "ing_sec_data[29]", "ing_sec_data[30]"]
reason = "the descriptor's slot number is informational; slot boundaries come from the slot toggle bit"

[[allow]]
what = "unread_input"
names = ["ing_sec_data[54]", "ing_sec_data[55]", "ing_sec_data[56]", "ing_sec_data[57]", "ing_sec_data[58]", "ing_sec_data[59]", "ing_sec_data[60]", "ing_sec_data[61]", "ing_sec_data[62]", "ing_sec_data[63]"]
reason = "reserved descriptor bits, ignored by the interface definition"

[[allow]]
what = "unread_input"
names = ["reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]"]
reason = "no register of the map implements these write-data bits"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
reason = "the core reset is asserted asynchronously and released through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset.stage1", "u_cfg_reset.stage2"]
reason = "the configuration reset is asserted asynchronously and released through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.req_level", "u_regs.ack_level"]
reason = "request and acknowledge levels of the register handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_addr", "u_regs.hold_wdata", "u_regs.hold_write"]
reason = "held stable while the request level is high, and taken by the core only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata"]
to = ["u_regs.rdata_q"]
reason = "held stable while the acknowledge level is high, and loaded on the configuration side only after the synchronized acknowledge rises"
