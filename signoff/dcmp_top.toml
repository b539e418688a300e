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
