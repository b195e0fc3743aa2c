include = "signoff/scc.limits.toml"
design = "design.json"
patience = 4
related_clocks = [["clk", "s_axi_aclk"]]

[files]
synth = "build/scc/1_synth.v"
odb = "build/scc/6_final.odb"
gds = "build/scc/6_final.gds"

# MACROS
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis, and the RTL ties scan_out low"

# POWER
[power]
workload = "test=workload"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"
