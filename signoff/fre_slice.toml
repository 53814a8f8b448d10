include = "signoff/fre_slice.limits.toml"
design = "designs/fre_slice.json"

[files]
synth = "build/fre_slice/synth/fre_slice.v"
def = "build/fre_slice/final/fre_slice.def"
gds = "build/fre_slice/final/fre_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/fre_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fre_slice.shift.sdc"]

# Spine interface budgets, against the mean clock arrival at the slice registers
[[timing.port]]
name = "*"
input_pct = [5, 55]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# The slice is tested where it stands, so the top's release FIFO is simulated too.
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched in the layout, and the RTL ties scan_out low"

# Directed runs beyond the twelve that the bench allows: the takeover of a freed way, the
# settings after a core reset, and a full release path.
[[extra_bench]]
top = "fre_tb"
files = ["rtl/common/fre_rf_128x64.sv", "rtl/common/fre_sync.sv", "rtl/common/fre_reset_sync.sv", "rtl/top/*.sv",
         "tb/fre_ref_pkg.sv", "tb/fre_stim_pkg.sv", "tb/fre_tb.sv"]
plusargs = ["+test=way_takeover", "+test=reset_settings", "+test=release_path_full"]
timescale = "1ns/1ps"

# Directed runs of the slice rules of release 1.1, in a bench of their own.
[[extra_bench]]
top = "fre_rules_tb"
files = ["rtl/common/fre_rf_128x64.sv", "rtl/common/fre_sync.sv", "rtl/common/fre_reset_sync.sv", "rtl/top/*.sv",
         "tb/fre_ref_pkg.sv", "tb/fre_stim_pkg.sv", "tb/fre_rules_tb.sv"]
plusargs = ["+test=release_full_walks", "+test=code3_walker_waits", "+test=miss_burst_walks", "+test=credit_loop"]
timescale = "1ns/1ps"

# The out-of-order throughput run of the interface's Latency and throughput: fragments of 64
# datagrams in progress, in random order, long datagrams among them, with one descriptor offered
# and out_ready high in every cycle. It fails on any cycle in which in_ready is low.
[[extra_bench]]
top = "fre_port_tb"
files = ["rtl/common/fre_rf_128x64.sv", "rtl/common/fre_sync.sv", "rtl/common/fre_reset_sync.sv", "rtl/top/*.sv",
         "tb/fre_ref_pkg.sv", "tb/fre_stim_pkg.sv", "tb/fre_port_tb.sv"]
plusargs = ["+test=ooo_throughput"]
timescale = "1ns/1ps"
