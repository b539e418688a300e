include = ["signoff/dcmp_top.limits.toml", "signoff/dcmp_top.power.toml"]
design = "designs/dcmp_top.json"

# Views of the partition, from its own build
[vars]
chan = "build/dcmp_chan"

[files]
synth = "build/dcmp_top/synth.v"
odb = "build/dcmp_top/final.odb"
gds = "build/dcmp_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dcmp_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcmp_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["rtl/models/fakeram7_64x21.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "dcmp_chan"
lef = "$chan/dcmp_chan.lef"
gds = "$chan/final.gds"
lib = { slow = "$chan/dcmp_chan_ss.lib", typical = "$chan/dcmp_chan_tt.lib", fast = "$chan/dcmp_chan_ff.lib" }
model = ["rtl/dcmp_chan.sv"]

# Scan ports in func carry no budget, since the tester drives and reads them
# only in shift. They are timed against the outside edge itself (Top budgets).
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Inputs and outputs that the interface leaves unused or constant
[[allow]]
what = "unread_input"
names = ["req_data[0]", "req_data[1]", "req_data[2]", "req_data[3]", "req_data[4]", "req_data[5]", "req_data[39]", "req_data[52]", "req_data[53]", "req_data[54]", "req_data[55]", "req_data[56]", "req_data[57]", "req_data[58]", "req_data[59]", "req_data[60]", "req_data[61]", "req_data[62]", "req_data[63]"]
reason = "request bits that the interface ignores (Kyllini-DCMP interface, Host request and response): address bits [5:0] below the 64-byte line, reserved bit 39 and reserved bits [63:52]"

[[allow]]
what = "unread_input"
names = ["axil_wdata[5]", "axil_wdata[6]", "axil_wdata[7]", "axil_wdata[8]", "axil_wdata[9]", "axil_wdata[10]", "axil_wdata[11]", "axil_wdata[12]", "axil_wdata[13]", "axil_wdata[14]", "axil_wdata[15]", "axil_wdata[16]", "axil_wdata[17]", "axil_wdata[18]", "axil_wdata[19]", "axil_wdata[20]", "axil_wdata[21]", "axil_wdata[22]", "axil_wdata[23]", "axil_wdata[24]", "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]", "axil_wstrb[0]", "axil_wstrb[1]", "axil_wstrb[2]", "axil_wstrb[3]"]
reason = "AXI4-Lite write data that no register reads (Kyllini-DCMP interface, AXI4-Lite registers): CTRL holds bits [4:0], a write of any value clears an error counter, and write strobes are ignored"

[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "the register slave answers only OKAY (0b00) or SLVERR (0b10) (Kyllini-DCMP interface, AXI4-Lite registers), so bit 0 of each response is 0"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis, and the RTL drives scan_out low"

# Asynchronous resets
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ch_rst_n0", "ch_rst_n1", "ch_rst_n2", "ch_rst_n3"]
to = ["u_chan0.*", "u_chan1.*", "u_chan2.*", "u_chan3.*"]
reason = "the partitions' reset pins, which each partition synchronizes itself and its own run checks"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
to = ["u_core_reset_sync.*", "u_cfg_reset_sync.*"]
modes = ["func"]
reason = "resets asserted asynchronously at the top's core_clk and cfg_clk reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
to = ["u_core_reset_sync.*", "u_cfg_reset_sync.*"]
modes = ["shift"]
reason = "in shift test_mode holds the synchronized resets inactive, and the raw pins still reach only the synchronizer stages"
