include = "signoff/scc.limits.toml"
design = "design.json"
patience = 4
related_clocks = [["clk", "s_axi_aclk"]]

[files]
synth = "build/scc/1_synth.v"
odb = "build/scc/6_final.odb"
gds = "build/scc/6_final.gds"

# MACROS
# The kit's LEF has no antenna figures, so the flow writes a copy with a gate
# area on every input pin (see the Makefile), and sign-off reads that copy.
# The kit's Liberty view (typical only) limits the address and mask pins to
# 0.04 ns, which is 0.03 ns in the cell library's 20% to 80% terms and which
# no sky130_fd_sc_hd driver meets at ss_100C_1v60: the strongest inverter
# (clkinv_16), placed at the pin and driven by a buf_12, reaches 0.040 to
# 0.043 ns (run signoff-2). The specification limits these pins to 0.045 ns
# (Memories). Sign-off reads a copy of the view that differs from the kit's
# in those three limits only (see the Makefile), and so holds the 176 pins to
# 0.045 ns at every corner.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/scc/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = { typical = "build/scc/views/sky130_sram_2kbyte_1rw1r_32x512_8_signoff.lib" }

# STRUCTURE
# Every register reads these four bits as zero: the identity register holds
# 0x5CC0 in [31:16], whose bits 31, 29, 25 and 24 are zero, and no other
# register uses them (Interface, AXI4-Lite registers).
[[allow]]
what = "constant_output"
names = ["s_axi_rdata[24]", "s_axi_rdata[25]", "s_axi_rdata[29]", "s_axi_rdata[31]"]
reason = "bits 31, 29, 25 and 24 read as zero in every register, the identity value 0x5CC0 in [31:16] included"

# The registers are word aligned and the low two address bits are ignored
# (Interface, AXI4-Lite registers).
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "the register map is word aligned and ignores the two low byte address bits"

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
