include = "signoff/psc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/psc/synth.v"
odb = "build/psc/final.odb"
gds = "build/psc/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Ports that the specification gives no budget
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.282]
output_ns = [0.0, 0.282]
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

# The block's guard band (plan, Timing budgets, Guard band): the slack it keeps
# at its own sign-off, in both modes and at every corner, ports included, for
# what the chip's flat timing reads worse (hold inside a block 4 to 6 ps worse
# than alone on this kit) and for the spread between the flow's final timing
# and sign-off's.
[[goal]]
figure = "hold_slack_ns"
min = 0.008

[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# Hand-off views, committed for chip integration and written again by make views
[[rebuilt]]
committed = "views/psc.lef"
built = "build/views/psc.lef"

[[rebuilt]]
committed = "views/psc_*.lib"
built = "build/views/psc_*.lib"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the flow after floorplan and global placement"

# Power at the typical corner, with the activity of the sustained sixteen-frame
# run (the bench's workload run that gives bench_pixels_per_cycle).
[power]
mode = "func"
workload = "+test=workload +figure=pixels_per_cycle +steady_input"

# Review findings, each fix taken out of the RTL again
[[fault]]
patch = "tests/faults/r1_neighbour_pair_first.patch"
fails = "bench:run/test=workload,figure=pixels_per_cycle,steady_input"

[[fault]]
patch = "tests/faults/r2_shared_strip_registers.patch"
fails = "bench:run/test=switch"

[[fault]]
patch = "tests/faults/r3_tready_from_fifo.patch"
fails = "bench:run/test=long_stall,ready=stretch,seed=3"

[[fault]]
patch = "tests/faults/r3_tready_late_reset.patch"
fails = "bench:run/test=post_reset,pre=pre_reset,reset_after=400,reset_cycles=4"

[[fault]]
patch = "tests/faults/r4_registered_ready.patch"
fails = "bench:run/test=workload,ready=random,seed=7"

[[fault]]
patch = "tests/faults/r5_lower_row_unchecked.patch"
fails = "bench:run/test=gaps"

[[fault]]
patch = "tests/faults/s1_held_beat_claims.patch"
fails = "bench:run/test=long_stall,ready=stretch,seed=3"

[[fault]]
patch = "tests/faults/s2_replicated_edge.patch"
fails = "bench:run/test=motion_edges"

[[fault]]
patch = "tests/faults/s3_frame_zero_only.patch"
fails = "bench:run/test=gaps"

# Own layout checks, each on a damaged copy of the final database or netlist
[[fault]]
patch = "tests/faults/onecycle_multicycle.patch"
command = "make onecycle-paths DB=build/psc/final.odb SPEF=build/psc/final.spef"
says = "window_read: exceptions constraints/func.sdc"
needs = ["build/psc/final.odb", "build/psc/final.spef"]
release = true

[[fault]]
name = "scan_chain_broken"
build = "tclsh tests/faults/break_scan_chain.tcl"
command = "make scan-shift NETLIST=build/psc/final.v"
says = "SCAN FAIL: chain trace"
needs = ["build/psc/final.v"]
release = true

[[fault]]
patch = "tests/faults/floorplan_signal_m8.patch"
command = "make check-floorplan PLACED_ODB=build/psc/final.odb -o build/psc/final.odb -o build/psc/final.key"
says = "FAIL signal_layers: M2 to M8"
needs = ["build/psc/final.odb"]
release = true

[[fault]]
name = "floorplan_core_shrunk"
build = "openroad -no_init -no_splash -threads 1 -exit tests/faults/shrink_core.tcl"
command = "make check-floorplan PLACED_ODB=build/psc/final.odb -o build/psc/final.odb -o build/psc/final.key"
says = "FAIL frozen_outline"
needs = ["build/psc/final.odb"]
release = true

[[fault]]
name = "slvt_swapped"
build = "openroad -no_init -no_splash -threads 1 -exit tests/faults/slvt_swap.tcl"
command = "make slvt-share DB=build/psc/final.odb"
says = "SLVT FAIL"
needs = ["build/psc/final.odb"]
release = true

[[fault]]
name = "sram_clock_late"
build = "openroad -no_init -no_splash -threads 1 -exit tests/faults/late_sram_clock.tcl"
command = "make clock-report DB=build/psc/final.odb SPEF=build/psc/final.spef"
says = "CLOCK FAIL SRAM mean minus flop mean"
needs = ["build/psc/final.odb", "build/psc/final.spef"]
release = true

# The pixel-rate check on RTL whose output unit idles a cycle after every beat.
# The workload drops to 1.000 pixels a cycle at W = 6, and the check prints
# "W=6 is below 1.9 pixels a cycle".
[[fault]]
patch = "tests/faults/pixel_rate_output_bubble.patch"
command = "make pixel-rate"
says = "W=6 is below 1.9 pixels a cycle"
release = true

# The four-state check on RTL whose output markers have no reset. m_axis_tlast
# and m_axis_tuser stay unknown after reset, and the check prints
# "FAIL: unknown control output".
[[fault]]
patch = "tests/faults/four_state_marks_no_reset.patch"
command = "make four-state"
says = "FAIL: unknown control output"
release = true
