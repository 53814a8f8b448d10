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
