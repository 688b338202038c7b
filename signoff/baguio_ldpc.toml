include = "signoff/baguio_ldpc.limits.toml"
design = "design.json"

# about 170,000 cells after layout: every tool gets three times its usual time
patience = 3

[files]
synth = "build/synth/baguio_ldpc.v"
def = "build/flow/results/asap7/baguio_ldpc/base/6_final.def"
gds = "build/flow/results/asap7/baguio_ldpc/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, stitched after global placement and ordered again after the clock tree, so the chains exist only in the layout"

# cases beyond the twelve runs that one bench allows
[[extra_bench]]
top = "baguio_ldpc_tb"
files = ["tb/models/fakeram_256x128.sv", "tb/models/fakeram7_2048x39.sv", "tb/models/ICGx2_ASAP7_75t_L.sv", "tb/models/AO22x2_ASAP7_75t_L.sv", "tb/models/INVx2_ASAP7_75t_L.sv", "tb/baguio_ldpc_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+case=shortened", "+case=load_starved", "+case=load_abandoned", "+case=reset_window", "+case=last_iteration"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_2048x39"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "word transfers only: the byte-lane address bits, the sequential bit of HTRANS and the write-data bits above every register's fields are not used"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.u_config_cdc.acknowledge", "u_ahb_regs.u_config_cdc.cfg_enable", "u_ahb_regs.u_config_cdc.request", "u_ahb_regs.u_config_cdc.sync_request", "u_ahb_regs.u_config_cdc.sync_seen", "u_ahb_regs.u_event_cdc.level"]
reason = "handshake request and acknowledge of the configuration, the ENABLE in force for STATUS, the SYNC request and its return, and one level per event kind, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.u_config_cdc.send_set"]
to = ["u_ahb_regs.u_config_cdc.received_set"]
reason = "the configuration set is held stable while a request is outstanding and is loaded only in the cycle after the synchronized request toggles"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset_sync.stages"]
reason = "the core reset is asserted asynchronously and released through the two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["fabric_rst_n"]
reason = "HRESETn is released by the fabric on a fabric_clk edge, as AHB-Lite requires, so the fabric domain uses it directly as a synchronous reset; it reaches no core register"
