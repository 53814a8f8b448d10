include = "signoff/fre_top.limits.toml"
design = "design.json"

[files]
synth = "build/fre_top/synth/fre_top.v"
def = "build/fre_top/final/fre_top.def"
gds = "build/fre_top/final/fre_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/fre_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fre_top.shift.sdc"]

# hardened slice partition
[[macro]]
name = "fre_slice"
lef = "build/fre_slice/views/fre_slice.lef"
gds = "build/fre_slice/final/fre_slice.gds"
lib = { slow = "build/fre_slice/views/fre_slice_ss.lib", typical = "build/fre_slice/views/fre_slice_tt.lib", fast = "build/fre_slice/views/fre_slice_ff.lib" }

# memories, with the project's own models
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched in the layout, and the RTL ties scan_out low"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is asynchronous at the pin and enters a two-flop synchroniser on clk"

[[crossing]]
scheme = "reset"
from = ["tb_rst_n"]
modes = ["func"]
reason = "the timebase reset is asynchronous at the pin and enters a two-flop synchroniser on tb_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_timebase.flag"]
modes = ["func"]
reason = "the timebase flag toggles once a microsecond and enters a two-flop synchroniser on clk, so one bit crosses"

# test mode pin, kept for the chip's test controller
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "scan_mode is high in shift and low in func, as the integration notes give, but the reset synchronisers are on the scan chains and have no bypass, so no logic reads it"

# descriptor fields that the block neither reads nor drives
[[allow]]
what = "unread_input"
names = ["in_data[0]", "in_data[1]", "in_data[2]", "in_data[3]", "in_data[4]", "in_data[5]", "in_data[6]", "in_data[7]", "in_data[8]", "in_data[9]", "in_data[10]", "in_data[11]", "in_data[12]", "in_data[13]", "in_data[14]", "in_data[15]", "in_data[16]", "in_data[17]", "in_data[18]", "in_data[19]", "in_data[20]", "in_data[21]", "in_data[22]", "in_data[23]", "in_data[24]", "in_data[25]", "in_data[26]", "in_data[27]", "in_data[28]", "in_data[29]", "in_data[30]"]
reason = "in_data[26:0] is the descriptor's reserved field and in_data[30:27] its code, which only the egress stream carries, so ingress reads neither"

[[allow]]
what = "constant_output"
names = ["out_data[0]", "out_data[1]", "out_data[2]", "out_data[3]", "out_data[4]", "out_data[5]", "out_data[6]", "out_data[7]", "out_data[8]", "out_data[9]", "out_data[10]", "out_data[11]", "out_data[12]", "out_data[13]", "out_data[14]", "out_data[15]", "out_data[16]", "out_data[17]", "out_data[18]", "out_data[19]", "out_data[20]", "out_data[21]", "out_data[22]", "out_data[23]", "out_data[24]", "out_data[25]", "out_data[26]"]
reason = "out_data[26:0] is the descriptor's reserved field, which the block drives to zero on every release"

# The out-of-order throughput run of the interface's Latency and throughput: fragments of 64
# datagrams in progress, in random order, long datagrams among them, with one descriptor offered
# and out_ready high in every cycle. It fails on any cycle in which in_ready is low.
[[extra_bench]]
top = "fre_port_tb"
files = ["tb/fre_ref_pkg.sv", "tb/fre_stim_pkg.sv", "tb/fre_port_tb.sv"]
plusargs = ["+test=ooo_throughput"]
timescale = "1ns/1ps"
