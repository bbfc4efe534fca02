# Release 1.2: the 1.2 GHz speed grade, a new hardening of release 1.1's RTL at
# 833 ps in release 1.0's outline, with release 1.0's pins
include = "signoff/psc_fast.limits.toml"
design = "fast/design.json"
patience = 4

[files]
synth = "build/fast/synth.v"
odb = "build/fast/final.odb"
gds = "build/fast/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fast/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fast/shift.sdc"]

# Ports that the specification gives no budget
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.416]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Output bits that the interface fixes at zero: bits 15:14 of each 16-bit channel,
# whose values lie in 0 to 16383, and the fourth 16-bit field of each pixel slot
# (interface, Output stream).
[[allow]]
what = "constant_output"
names = ["m_axis_tdata[14]", "m_axis_tdata[15]", "m_axis_tdata[30]", "m_axis_tdata[31]", "m_axis_tdata[46]", "m_axis_tdata[47]", "m_axis_tdata[48]", "m_axis_tdata[49]", "m_axis_tdata[50]", "m_axis_tdata[51]", "m_axis_tdata[52]", "m_axis_tdata[53]", "m_axis_tdata[54]", "m_axis_tdata[55]", "m_axis_tdata[56]", "m_axis_tdata[57]", "m_axis_tdata[58]", "m_axis_tdata[59]", "m_axis_tdata[60]", "m_axis_tdata[61]", "m_axis_tdata[62]", "m_axis_tdata[63]", "m_axis_tdata[78]", "m_axis_tdata[79]", "m_axis_tdata[94]", "m_axis_tdata[95]", "m_axis_tdata[110]", "m_axis_tdata[111]", "m_axis_tdata[112]", "m_axis_tdata[113]", "m_axis_tdata[114]", "m_axis_tdata[115]", "m_axis_tdata[116]", "m_axis_tdata[117]", "m_axis_tdata[118]", "m_axis_tdata[119]", "m_axis_tdata[120]", "m_axis_tdata[121]", "m_axis_tdata[122]", "m_axis_tdata[123]", "m_axis_tdata[124]", "m_axis_tdata[125]", "m_axis_tdata[126]", "m_axis_tdata[127]"]
reason = "channel values are 14 bits and the fourth field of each pixel slot is zero, as the output beat format defines"

# Input bits that no beat uses (interface, Rows and strips, and Configuration beats).
[[allow]]
what = "unread_input"
names = ["s_axis_tdata[112]", "s_axis_tdata[113]", "s_axis_tdata[114]", "s_axis_tdata[115]", "s_axis_tdata[116]", "s_axis_tdata[117]", "s_axis_tdata[118]", "s_axis_tdata[119]", "s_axis_tdata[120]", "s_axis_tdata[121]", "s_axis_tdata[122]", "s_axis_tdata[123]", "s_axis_tdata[124]", "s_axis_tdata[125]", "s_axis_tdata[126]", "s_axis_tdata[127]"]
reason = "bits 127:112 of s_axis_tdata are ignored on pixel and configuration beats"

# The block's guard band (plan, Timing budgets, Guard band), as in both releases
[[goal]]
figure = "hold_slack_ns"
min = 0.008

[[goal]]
figure = "setup_slack_ns"
min = 0.010

# The grade is a new layout, so placement, clock tree, netlist and logic are
# not kept. What the chip sees of it is: the outline, the ports and their pins.
[frozen]
start = "build/psc/final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a drop-in for the 1.0625 GHz part in the same place on the chip; its placement, tree and netlist are new"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the flow after floorplan and global placement"

# Power at the typical corner, with the activity of the sustained sixteen-frame
# run with four distinct black levels
[power]
mode = "func"
workload = "+test=black_workload +figure=pixels_per_cycle +steady_input +then=workload"

# Hand-off views of the grade. The abstract must also equal release 1.0's below
# its header (make fast-abstract).
[[rebuilt]]
committed = "views/fast/psc.lef"
built = "build/fast/views/psc.lef"

[[rebuilt]]
committed = "views/fast/psc_*.lib"
built = "build/fast/views/psc_*.lib"

# Grade faults
[[fault]]
patch = "tests/faults/fast_without_eco_patch.patch"
build = "make fast-rtl"
fails = "bench:run/test=black_phases,then=motion_edges"

[[fault]]
name = "fast_abstract_moved_pin"
build = "cp tests/cases/psc_pin_moved.lef build/fast/views/psc.lef"
command = "make fast-abstract"
says = "ABSTRACT FAIL"
needs = ["build/fast/views/psc.lef"]
release = true
