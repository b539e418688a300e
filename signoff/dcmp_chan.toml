include = "signoff/dcmp_chan.limits.toml"
design = "designs/dcmp_chan.json"

[files]
synth = "build/dcmp_chan/synth.v"
odb = "build/dcmp_chan/final.odb"
gds = "build/dcmp_chan/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dcmp_chan.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcmp_chan.shift.sdc"]

# Port budgets: the top's budgets plus the top's share of each path, as the
# specification derives them (Port budgets, Partition budgets)
[[timing.port]]
name = ["cmd_*", "ctl_enable", "line_*", "sts_ch_reset"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["mc_req_*"]
modes = ["func"]
input_ns = [0.0, 0.54]
output_ns = [0.0, 0.54]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["mc_rd_*"]
modes = ["func"]
input_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Scan ports in func: the top's 0 ps plus 250 ps for its wire from the west
# edge, since the tester uses them only in shift (Partition budgets)
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# The metadata macros stand in the top's RTL, which the bench simulates around the partition
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["rtl/models/fakeram7_64x21.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis, and the RTL drives scan_out low"

# Crossings between ch_clk and core_clk, and the asynchronous resets
[[crossing]]
scheme = "synchroniser"
from = ["*u_landing.write_gray", "*u_landing.write_ptr[7]"]
reason = "Gray-coded landing write pointer, one bit a ch_clk edge; synthesis merges its top bit with the binary pointer's top bit"

[[crossing]]
scheme = "synchroniser"
from = ["*u_reset.ch_up"]
reason = "the ch side's out-of-reset level, which changes only around a reset"

[[crossing]]
scheme = "synchroniser"
from = ["ch_rst_n"]
to = ["*u_ch_rst_seen.stage1"]
reason = "the channel reset sampled as a level on the core side to start the drain"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ch_rst_n", "*u_reset.release_ch"]
modes = ["func"]
reason = "resets asserted asynchronously at the reset synchronizers; release_ch holds the ch side in reset until the core side has cleared"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ch_rst_n"]
modes = ["shift"]
reason = "in shift test_mode holds the synchronized resets inactive, and the raw pins still reach only the synchronizer stages"
