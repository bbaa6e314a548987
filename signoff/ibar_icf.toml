include = "signoff/ibar_icf.limits.toml"
design = "design.json"
patience = 4

# the partition's final views; the early check reads those from its clock tree
[vars]
views = "build/flow/icf_partition/views"
# the routed top after its last ECO round (eco4); -D layout=eco2 and so on read
# the earlier rounds, -D layout=base the route before any
layout = "eco4"

[files]
synth = "build/flow/ibar_icf/results/asap7/ibar_icf/base/1_2_yosys.v"
odb = "build/flow/ibar_icf/results/asap7/ibar_icf/$layout/6_final.odb"
gds = "build/flow/ibar_icf/results/asap7/ibar_icf/$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ibar_icf.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ibar_icf.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ibar_icf.capture.sdc"]

[[macro]]
name = "icf_partition"
lef = "$views/icf_partition.lef"
gds = "build/flow/icf_partition/results/asap7/icf_partition/eco/6_final.gds"
lib = { slow = "$views/icf_partition_slow.lib", typical = "$views/icf_partition_typical.lib", fast = "$views/icf_partition_fast.lib" }
report = "build/signoff/icf_partition/report.json"

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"

# scan data moves only in shift; in func and capture the scan ports are given
# 100 ps outside, for a register at the block's edge, since a partition's chain
# output crosses the block to the north edge
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# in capture the reset reaches the registers through the test bypass
[[timing.port]]
name = ["rst_n"]
modes = ["capture"]
input_ns = [0.0, 0.376]

# in shift every other port is held by the tester like the scan ports
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

# bank power at full rate, from the specification's IR budget
[power.macro_mw]
fakeregfile_64x64 = 1.0

# bits that no register defines read 0, and write data above the widest
# writable field is not stored (Interface, APB registers)
[[allow]]
what = "constant_output"
names = ["apb_prdata[24]", "apb_prdata[25]", "apb_prdata[29]", "apb_prdata[30]", "apb_prdata[31]"]
reason = "no register defines these bits, and ID (32'h1CF0_0001) has them at 0"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the widest writable field is AGE_LIMIT bits 11:0"

# With scan_en low, as in func and capture, every scan flop and every
# partition's scan input takes its functional data, so nothing that enters at
# scan_in is captured; the SDCs cut setup from scan_in to clk for that reason
# and keep hold. scripts/scan_enable_check.tcl proves on each final database
# that every SE pin and partition scan_en pin follows scan_en.
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_partition0.scan_in", "u_partition1.scan_in", "u_partition2.scan_in", "u_partition3.scan_in"]
modes = ["func", "capture"]
reason = "with scan_en low no scan input is captured; setup from scan_in is cut in these modes, hold is kept"

# clock domain crossings between apb_clk and clk (Specification, Clocks and resets)
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.age_toggle", "u_apb_regs.init_done_reg", "u_apb_regs.u_cmd_sync.acknowledge", "u_apb_regs.u_cmd_sync.request", "u_bist_seq.bist_busy", "u_bist_seq.bist_done", "u_bist_seq.bist_fail"]
reason = "two-stage icf_sync on the receiving clock; each is a level or toggle held for several cycles of it"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.u_cmd_sync.held"]
to = ["u_apb_regs.u_cmd_sync.core_command"]
reason = "held changes only on the edge at which request rises, and no reset clears it, so it is stable whenever the synchronized request is high; the core loads it only then"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.age_word"]
to = ["u_apb_regs.age_limit"]
reason = "age_word is stable while age_toggle passes its synchronizer, and age_limit loads on the synchronized toggle"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync_core.stage1_reg", "u_reset_sync_core.stage2_reg"]
modes = ["func"]
reason = "asynchronous assertion, release through the two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_reset_sync_apb.stage1_reg", "u_reset_sync_apb.stage2_reg"]
modes = ["func"]
reason = "asynchronous assertion, release through the two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_rst_n"]
modes = ["capture"]
reason = "in capture the tester drives the resets straight to the registers through the bypass, synchronous to the test clock; in shift it holds them high"


# bump feed points on the M9 straps under each bump's pad, generated by
# scripts/bumps.py (python3 scripts/bumps.py)
[power]
sources.VDD = [["M9", 32.840, 32.840], ["M9", 32.840, 35.440], ["M9", 32.840, 38.040], ["M9", 32.840, 40.640], ["M9", 32.840, 43.240], ["M9", 35.440, 32.840], ["M9", 35.440, 35.440], ["M9", 35.440, 38.040], ["M9", 35.440, 40.640], ["M9", 35.440, 43.240], ["M9", 38.040, 32.840], ["M9", 38.040, 35.440], ["M9", 38.040, 38.040], ["M9", 38.040, 40.640], ["M9", 38.040, 43.240], ["M9", 40.640, 32.840], ["M9", 40.640, 35.440], ["M9", 40.640, 38.040], ["M9", 40.640, 40.640], ["M9", 40.640, 43.240], ["M9", 43.240, 32.840], ["M9", 43.240, 35.440], ["M9", 43.240, 38.040], ["M9", 43.240, 40.640], ["M9", 43.240, 43.240], ["M9", 32.840, 82.840], ["M9", 32.840, 85.440], ["M9", 32.840, 88.040], ["M9", 32.840, 90.640], ["M9", 32.840, 93.240], ["M9", 35.440, 82.840], ["M9", 35.440, 85.440], ["M9", 35.440, 88.040], ["M9", 35.440, 90.640], ["M9", 35.440, 93.240], ["M9", 38.040, 82.840], ["M9", 38.040, 85.440], ["M9", 38.040, 88.040], ["M9", 38.040, 90.640], ["M9", 38.040, 93.240], ["M9", 40.640, 82.840], ["M9", 40.640, 85.440], ["M9", 40.640, 88.040], ["M9", 40.640, 90.640], ["M9", 40.640, 93.240], ["M9", 43.240, 82.840], ["M9", 43.240, 85.440], ["M9", 43.240, 88.040], ["M9", 43.240, 90.640], ["M9", 43.240, 93.240], ["M9", 32.840, 132.840], ["M9", 32.840, 135.440], ["M9", 32.840, 138.040], ["M9", 32.840, 140.640], ["M9", 32.840, 143.240], ["M9", 35.440, 132.840], ["M9", 35.440, 135.440], ["M9", 35.440, 138.040], ["M9", 35.440, 140.640], ["M9", 35.440, 143.240], ["M9", 38.040, 132.840], ["M9", 38.040, 135.440], ["M9", 38.040, 138.040], ["M9", 38.040, 140.640], ["M9", 38.040, 143.240], ["M9", 40.640, 132.840], ["M9", 40.640, 135.440], ["M9", 40.640, 138.040], ["M9", 40.640, 140.640], ["M9", 40.640, 143.240], ["M9", 43.240, 132.840], ["M9", 43.240, 135.440], ["M9", 43.240, 138.040], ["M9", 43.240, 140.640], ["M9", 43.240, 143.240], ["M9", 32.840, 182.840], ["M9", 32.840, 185.440], ["M9", 32.840, 188.040], ["M9", 32.840, 190.640], ["M9", 32.840, 193.240], ["M9", 35.440, 182.840], ["M9", 35.440, 185.440], ["M9", 35.440, 188.040], ["M9", 35.440, 190.640], ["M9", 35.440, 193.240], ["M9", 38.040, 182.840], ["M9", 38.040, 185.440], ["M9", 38.040, 188.040], ["M9", 38.040, 190.640], ["M9", 38.040, 193.240], ["M9", 40.640, 182.840], ["M9", 40.640, 185.440], ["M9", 40.640, 188.040], ["M9", 40.640, 190.640], ["M9", 40.640, 193.240], ["M9", 43.240, 182.840], ["M9", 43.240, 185.440], ["M9", 43.240, 188.040], ["M9", 43.240, 190.640], ["M9", 43.240, 193.240], ["M9", 32.840, 232.840], ["M9", 32.840, 235.440], ["M9", 32.840, 238.040], ["M9", 32.840, 240.640], ["M9", 32.840, 243.240], ["M9", 35.440, 232.840], ["M9", 35.440, 235.440], ["M9", 35.440, 238.040], ["M9", 35.440, 240.640], ["M9", 35.440, 243.240], ["M9", 38.040, 232.840], ["M9", 38.040, 235.440], ["M9", 38.040, 238.040], ["M9", 38.040, 240.640], ["M9", 38.040, 243.240], ["M9", 40.640, 232.840], ["M9", 40.640, 235.440], ["M9", 40.640, 238.040], ["M9", 40.640, 240.640], ["M9", 40.640, 243.240], ["M9", 43.240, 232.840], ["M9", 43.240, 235.440], ["M9", 43.240, 238.040], ["M9", 43.240, 240.640], ["M9", 43.240, 243.240], ["M9", 32.840, 282.840], ["M9", 32.840, 285.440], ["M9", 32.840, 288.040], ["M9", 32.840, 290.640], ["M9", 32.840, 293.240], ["M9", 35.440, 282.840], ["M9", 35.440, 285.440], ["M9", 35.440, 288.040], ["M9", 35.440, 290.640], ["M9", 35.440, 293.240], ["M9", 38.040, 282.840], ["M9", 38.040, 285.440], ["M9", 38.040, 288.040], ["M9", 38.040, 290.640], ["M9", 38.040, 293.240], ["M9", 40.640, 282.840], ["M9", 40.640, 285.440], ["M9", 40.640, 288.040], ["M9", 40.640, 290.640], ["M9", 40.640, 293.240], ["M9", 43.240, 282.840], ["M9", 43.240, 285.440], ["M9", 43.240, 288.040], ["M9", 43.240, 290.640], ["M9", 43.240, 293.240], ["M9", 32.840, 332.840], ["M9", 32.840, 335.440], ["M9", 32.840, 338.040], ["M9", 32.840, 340.640], ["M9", 32.840, 343.240], ["M9", 35.440, 332.840], ["M9", 35.440, 335.440], ["M9", 35.440, 338.040], ["M9", 35.440, 340.640], ["M9", 35.440, 343.240], ["M9", 38.040, 332.840], ["M9", 38.040, 335.440], ["M9", 38.040, 338.040], ["M9", 38.040, 340.640], ["M9", 38.040, 343.240], ["M9", 40.640, 332.840], ["M9", 40.640, 335.440], ["M9", 40.640, 338.040], ["M9", 40.640, 340.640], ["M9", 40.640, 343.240], ["M9", 43.240, 332.840], ["M9", 43.240, 335.440], ["M9", 43.240, 338.040], ["M9", 43.240, 340.640], ["M9", 43.240, 343.240], ["M9", 32.840, 382.840], ["M9", 32.840, 385.440], ["M9", 32.840, 388.040], ["M9", 32.840, 390.640], ["M9", 32.840, 393.240], ["M9", 35.440, 382.840], ["M9", 35.440, 385.440], ["M9", 35.440, 388.040], ["M9", 35.440, 390.640], ["M9", 35.440, 393.240], ["M9", 38.040, 382.840], ["M9", 38.040, 385.440], ["M9", 38.040, 388.040], ["M9", 38.040, 390.640], ["M9", 38.040, 393.240], ["M9", 40.640, 382.840], ["M9", 40.640, 385.440], ["M9", 40.640, 388.040], ["M9", 40.640, 390.640], ["M9", 40.640, 393.240], ["M9", 43.240, 382.840], ["M9", 43.240, 385.440], ["M9", 43.240, 388.040], ["M9", 43.240, 390.640], ["M9", 43.240, 393.240], ["M9", 32.840, 432.840], ["M9", 32.840, 435.440], ["M9", 32.840, 438.040], ["M9", 35.440, 432.840], ["M9", 35.440, 435.440], ["M9", 35.440, 438.040], ["M9", 38.040, 432.840], ["M9", 38.040, 435.440], ["M9", 38.040, 438.040], ["M9", 40.640, 432.840], ["M9", 40.640, 435.440], ["M9", 40.640, 438.040], ["M9", 43.240, 432.840], ["M9", 43.240, 435.440], ["M9", 43.240, 438.040], ["M9", 82.840, 32.840], ["M9", 82.840, 35.440], ["M9", 82.840, 38.040], ["M9", 82.840, 40.640], ["M9", 82.840, 43.240], ["M9", 85.440, 32.840], ["M9", 85.440, 35.440], ["M9", 85.440, 38.040], ["M9", 85.440, 40.640], ["M9", 85.440, 43.240], ["M9", 88.040, 32.840], ["M9", 88.040, 35.440], ["M9", 88.040, 38.040], ["M9", 88.040, 40.640], ["M9", 88.040, 43.240], ["M9", 90.640, 32.840], ["M9", 90.640, 35.440], ["M9", 90.640, 38.040], ["M9", 90.640, 40.640], ["M9", 90.640, 43.240], ["M9", 93.240, 32.840], ["M9", 93.240, 35.440], ["M9", 93.240, 38.040], ["M9", 93.240, 40.640], ["M9", 93.240, 43.240], ["M9", 82.840, 82.840], ["M9", 82.840, 85.440], ["M9", 82.840, 88.040], ["M9", 82.840, 90.640], ["M9", 82.840, 93.240], ["M9", 85.440, 82.840], ["M9", 85.440, 85.440], ["M9", 85.440, 88.040], ["M9", 85.440, 90.640], ["M9", 85.440, 93.240], ["M9", 88.040, 82.840], ["M9", 88.040, 85.440], ["M9", 88.040, 88.040], ["M9", 88.040, 90.640], ["M9", 88.040, 93.240], ["M9", 90.640, 82.840], ["M9", 90.640, 85.440], ["M9", 90.640, 88.040], ["M9", 90.640, 90.640], ["M9", 90.640, 93.240], ["M9", 93.240, 82.840], ["M9", 93.240, 85.440], ["M9", 93.240, 88.040], ["M9", 93.240, 90.640], ["M9", 93.240, 93.240], ["M9", 82.840, 132.840], ["M9", 82.840, 135.440], ["M9", 82.840, 138.040], ["M9", 82.840, 140.640], ["M9", 82.840, 143.240], ["M9", 85.440, 132.840], ["M9", 85.440, 135.440], ["M9", 85.440, 138.040], ["M9", 85.440, 140.640], ["M9", 85.440, 143.240], ["M9", 88.040, 132.840], ["M9", 88.040, 135.440], ["M9", 88.040, 138.040], ["M9", 88.040, 140.640], ["M9", 88.040, 143.240], ["M9", 90.640, 132.840], ["M9", 90.640, 135.440], ["M9", 90.640, 138.040], ["M9", 90.640, 140.640], ["M9", 90.640, 143.240], ["M9", 93.240, 132.840], ["M9", 93.240, 135.440], ["M9", 93.240, 138.040], ["M9", 93.240, 140.640], ["M9", 93.240, 143.240], ["M9", 82.840, 182.840], ["M9", 82.840, 185.440], ["M9", 82.840, 188.040], ["M9", 82.840, 190.640], ["M9", 82.840, 193.240], ["M9", 85.440, 182.840], ["M9", 85.440, 185.440], ["M9", 85.440, 188.040], ["M9", 85.440, 190.640], ["M9", 85.440, 193.240], ["M9", 88.040, 182.840], ["M9", 88.040, 185.440], ["M9", 88.040, 188.040], ["M9", 88.040, 190.640], ["M9", 88.040, 193.240], ["M9", 90.640, 182.840], ["M9", 90.640, 185.440], ["M9", 90.640, 188.040], ["M9", 90.640, 190.640], ["M9", 90.640, 193.240], ["M9", 93.240, 182.840], ["M9", 93.240, 185.440], ["M9", 93.240, 188.040], ["M9", 93.240, 190.640], ["M9", 93.240, 193.240], ["M9", 82.840, 232.840], ["M9", 82.840, 235.440], ["M9", 82.840, 238.040], ["M9", 82.840, 240.640], ["M9", 82.840, 243.240], ["M9", 85.440, 232.840], ["M9", 85.440, 235.440], ["M9", 85.440, 238.040], ["M9", 85.440, 240.640], ["M9", 85.440, 243.240], ["M9", 88.040, 232.840], ["M9", 88.040, 235.440], ["M9", 88.040, 238.040], ["M9", 88.040, 240.640], ["M9", 88.040, 243.240], ["M9", 90.640, 232.840], ["M9", 90.640, 235.440], ["M9", 90.640, 238.040], ["M9", 90.640, 240.640], ["M9", 90.640, 243.240], ["M9", 93.240, 232.840], ["M9", 93.240, 235.440], ["M9", 93.240, 238.040], ["M9", 93.240, 240.640], ["M9", 93.240, 243.240], ["M9", 82.840, 282.840], ["M9", 82.840, 285.440], ["M9", 82.840, 288.040], ["M9", 82.840, 290.640], ["M9", 82.840, 293.240], ["M9", 85.440, 282.840], ["M9", 85.440, 285.440], ["M9", 85.440, 288.040], ["M9", 85.440, 290.640], ["M9", 85.440, 293.240], ["M9", 88.040, 282.840], ["M9", 88.040, 285.440], ["M9", 88.040, 288.040], ["M9", 88.040, 290.640], ["M9", 88.040, 293.240], ["M9", 90.640, 282.840], ["M9", 90.640, 285.440], ["M9", 90.640, 288.040], ["M9", 90.640, 290.640], ["M9", 90.640, 293.240], ["M9", 93.240, 282.840], ["M9", 93.240, 285.440], ["M9", 93.240, 288.040], ["M9", 93.240, 290.640], ["M9", 93.240, 293.240], ["M9", 82.840, 332.840], ["M9", 82.840, 335.440], ["M9", 82.840, 338.040], ["M9", 82.840, 340.640], ["M9", 82.840, 343.240], ["M9", 85.440, 332.840], ["M9", 85.440, 335.440], ["M9", 85.440, 338.040], ["M9", 85.440, 340.640], ["M9", 85.440, 343.240], ["M9", 88.040, 332.840], ["M9", 88.040, 335.440], ["M9", 88.040, 338.040], ["M9", 88.040, 340.640], ["M9", 88.040, 343.240], ["M9", 90.640, 332.840], ["M9", 90.640, 335.440], ["M9", 90.640, 338.040], ["M9", 90.640, 340.640], ["M9", 90.640, 343.240], ["M9", 93.240, 332.840], ["M9", 93.240, 335.440], ["M9", 93.240, 338.040], ["M9", 93.240, 340.640], ["M9", 93.240, 343.240], ["M9", 82.840, 382.840], ["M9", 82.840, 385.440], ["M9", 82.840, 388.040], ["M9", 82.840, 390.640], ["M9", 82.840, 393.240], ["M9", 85.440, 382.840], ["M9", 85.440, 385.440], ["M9", 85.440, 388.040], ["M9", 85.440, 390.640], ["M9", 85.440, 393.240], ["M9", 88.040, 382.840], ["M9", 88.040, 385.440], ["M9", 88.040, 388.040], ["M9", 88.040, 390.640], ["M9", 88.040, 393.240], ["M9", 90.640, 382.840], ["M9", 90.640, 385.440], ["M9", 90.640, 388.040], ["M9", 90.640, 390.640], ["M9", 90.640, 393.240], ["M9", 93.240, 382.840], ["M9", 93.240, 385.440], ["M9", 93.240, 388.040], ["M9", 93.240, 390.640], ["M9", 93.240, 393.240], ["M9", 82.840, 432.840], ["M9", 82.840, 435.440], ["M9", 82.840, 438.040], ["M9", 85.440, 432.840], ["M9", 85.440, 435.440], ["M9", 85.440, 438.040], ["M9", 88.040, 432.840], ["M9", 88.040, 435.440], ["M9", 88.040, 438.040], ["M9", 90.640, 432.840], ["M9", 90.640, 435.440], ["M9", 90.640, 438.040], ["M9", 93.240, 432.840], ["M9", 93.240, 435.440], ["M9", 93.240, 438.040], ["M9", 132.840, 32.840], ["M9", 132.840, 35.440], ["M9", 132.840, 38.040], ["M9", 132.840, 40.640], ["M9", 132.840, 43.240], ["M9", 135.440, 32.840], ["M9", 135.440, 35.440], ["M9", 135.440, 38.040], ["M9", 135.440, 40.640], ["M9", 135.440, 43.240], ["M9", 138.040, 32.840], ["M9", 138.040, 35.440], ["M9", 138.040, 38.040], ["M9", 138.040, 40.640], ["M9", 138.040, 43.240], ["M9", 140.640, 32.840], ["M9", 140.640, 35.440], ["M9", 140.640, 38.040], ["M9", 140.640, 40.640], ["M9", 140.640, 43.240], ["M9", 143.240, 32.840], ["M9", 143.240, 35.440], ["M9", 143.240, 38.040], ["M9", 143.240, 40.640], ["M9", 143.240, 43.240], ["M9", 132.840, 82.840], ["M9", 132.840, 85.440], ["M9", 132.840, 88.040], ["M9", 132.840, 90.640], ["M9", 132.840, 93.240], ["M9", 135.440, 82.840], ["M9", 135.440, 85.440], ["M9", 135.440, 88.040], ["M9", 135.440, 90.640], ["M9", 135.440, 93.240], ["M9", 138.040, 82.840], ["M9", 138.040, 85.440], ["M9", 138.040, 88.040], ["M9", 138.040, 90.640], ["M9", 138.040, 93.240], ["M9", 140.640, 82.840], ["M9", 140.640, 85.440], ["M9", 140.640, 88.040], ["M9", 140.640, 90.640], ["M9", 140.640, 93.240], ["M9", 143.240, 82.840], ["M9", 143.240, 85.440], ["M9", 143.240, 88.040], ["M9", 143.240, 90.640], ["M9", 143.240, 93.240], ["M9", 132.840, 132.840], ["M9", 132.840, 135.440], ["M9", 132.840, 138.040], ["M9", 132.840, 140.640], ["M9", 132.840, 143.240], ["M9", 135.440, 132.840], ["M9", 135.440, 135.440], ["M9", 135.440, 138.040], ["M9", 135.440, 140.640], ["M9", 135.440, 143.240], ["M9", 138.040, 132.840], ["M9", 138.040, 135.440], ["M9", 138.040, 138.040], ["M9", 138.040, 140.640], ["M9", 138.040, 143.240], ["M9", 140.640, 132.840], ["M9", 140.640, 135.440], ["M9", 140.640, 138.040], ["M9", 140.640, 140.640], ["M9", 140.640, 143.240], ["M9", 143.240, 132.840], ["M9", 143.240, 135.440], ["M9", 143.240, 138.040], ["M9", 143.240, 140.640], ["M9", 143.240, 143.240], ["M9", 132.840, 182.840], ["M9", 132.840, 185.440], ["M9", 132.840, 188.040], ["M9", 132.840, 190.640], ["M9", 132.840, 193.240], ["M9", 135.440, 182.840], ["M9", 135.440, 185.440], ["M9", 135.440, 188.040], ["M9", 135.440, 190.640], ["M9", 135.440, 193.240], ["M9", 138.040, 182.840], ["M9", 138.040, 185.440], ["M9", 138.040, 188.040], ["M9", 138.040, 190.640], ["M9", 138.040, 193.240], ["M9", 140.640, 182.840], ["M9", 140.640, 185.440], ["M9", 140.640, 188.040], ["M9", 140.640, 190.640], ["M9", 140.640, 193.240], ["M9", 143.240, 182.840], ["M9", 143.240, 185.440], ["M9", 143.240, 188.040], ["M9", 143.240, 190.640], ["M9", 143.240, 193.240], ["M9", 182.840, 32.840], ["M9", 182.840, 35.440], ["M9", 182.840, 38.040], ["M9", 182.840, 40.640], ["M9", 182.840, 43.240], ["M9", 185.440, 32.840], ["M9", 185.440, 35.440], ["M9", 185.440, 38.040], ["M9", 185.440, 40.640], ["M9", 185.440, 43.240], ["M9", 188.040, 32.840], ["M9", 188.040, 35.440], ["M9", 188.040, 38.040], ["M9", 188.040, 40.640], ["M9", 188.040, 43.240], ["M9", 190.640, 32.840], ["M9", 190.640, 35.440], ["M9", 190.640, 38.040], ["M9", 190.640, 40.640], ["M9", 190.640, 43.240], ["M9", 193.240, 32.840], ["M9", 193.240, 35.440], ["M9", 193.240, 38.040], ["M9", 193.240, 40.640], ["M9", 193.240, 43.240], ["M9", 182.840, 82.840], ["M9", 182.840, 85.440], ["M9", 182.840, 88.040], ["M9", 182.840, 90.640], ["M9", 182.840, 93.240], ["M9", 185.440, 82.840], ["M9", 185.440, 85.440], ["M9", 185.440, 88.040], ["M9", 185.440, 90.640], ["M9", 185.440, 93.240], ["M9", 188.040, 82.840], ["M9", 188.040, 85.440], ["M9", 188.040, 88.040], ["M9", 188.040, 90.640], ["M9", 188.040, 93.240], ["M9", 190.640, 82.840], ["M9", 190.640, 85.440], ["M9", 190.640, 88.040], ["M9", 190.640, 90.640], ["M9", 190.640, 93.240], ["M9", 193.240, 82.840], ["M9", 193.240, 85.440], ["M9", 193.240, 88.040], ["M9", 193.240, 90.640], ["M9", 193.240, 93.240], ["M9", 182.840, 132.840], ["M9", 182.840, 135.440], ["M9", 182.840, 138.040], ["M9", 182.840, 140.640], ["M9", 182.840, 143.240], ["M9", 185.440, 132.840], ["M9", 185.440, 135.440], ["M9", 185.440, 138.040], ["M9", 185.440, 140.640], ["M9", 185.440, 143.240], ["M9", 188.040, 132.840], ["M9", 188.040, 135.440], ["M9", 188.040, 138.040], ["M9", 188.040, 140.640], ["M9", 188.040, 143.240], ["M9", 190.640, 132.840], ["M9", 190.640, 135.440], ["M9", 190.640, 138.040], ["M9", 190.640, 140.640], ["M9", 190.640, 143.240], ["M9", 193.240, 132.840], ["M9", 193.240, 135.440], ["M9", 193.240, 138.040], ["M9", 193.240, 140.640], ["M9", 193.240, 143.240], ["M9", 182.840, 182.840], ["M9", 182.840, 185.440], ["M9", 182.840, 188.040], ["M9", 182.840, 190.640], ["M9", 182.840, 193.240], ["M9", 185.440, 182.840], ["M9", 185.440, 185.440], ["M9", 185.440, 188.040], ["M9", 185.440, 190.640], ["M9", 185.440, 193.240], ["M9", 188.040, 182.840], ["M9", 188.040, 185.440], ["M9", 188.040, 188.040], ["M9", 188.040, 190.640], ["M9", 188.040, 193.240], ["M9", 190.640, 182.840], ["M9", 190.640, 185.440], ["M9", 190.640, 188.040], ["M9", 190.640, 190.640], ["M9", 190.640, 193.240], ["M9", 193.240, 182.840], ["M9", 193.240, 185.440], ["M9", 193.240, 188.040], ["M9", 193.240, 190.640], ["M9", 193.240, 193.240], ["M9", 232.840, 32.840], ["M9", 232.840, 35.440], ["M9", 232.840, 38.040], ["M9", 232.840, 40.640], ["M9", 232.840, 43.240], ["M9", 235.440, 32.840], ["M9", 235.440, 35.440], ["M9", 235.440, 38.040], ["M9", 235.440, 40.640], ["M9", 235.440, 43.240], ["M9", 238.040, 32.840], ["M9", 238.040, 35.440], ["M9", 238.040, 38.040], ["M9", 238.040, 40.640], ["M9", 238.040, 43.240], ["M9", 240.640, 32.840], ["M9", 240.640, 35.440], ["M9", 240.640, 38.040], ["M9", 240.640, 40.640], ["M9", 240.640, 43.240], ["M9", 243.240, 32.840], ["M9", 243.240, 35.440], ["M9", 243.240, 38.040], ["M9", 243.240, 40.640], ["M9", 243.240, 43.240], ["M9", 232.840, 82.840], ["M9", 232.840, 85.440], ["M9", 232.840, 88.040], ["M9", 232.840, 90.640], ["M9", 232.840, 93.240], ["M9", 235.440, 82.840], ["M9", 235.440, 85.440], ["M9", 235.440, 88.040], ["M9", 235.440, 90.640], ["M9", 235.440, 93.240], ["M9", 238.040, 82.840], ["M9", 238.040, 85.440], ["M9", 238.040, 88.040], ["M9", 238.040, 90.640], ["M9", 238.040, 93.240], ["M9", 240.640, 82.840], ["M9", 240.640, 85.440], ["M9", 240.640, 88.040], ["M9", 240.640, 90.640], ["M9", 240.640, 93.240], ["M9", 243.240, 82.840], ["M9", 243.240, 85.440], ["M9", 243.240, 88.040], ["M9", 243.240, 90.640], ["M9", 243.240, 93.240], ["M9", 232.840, 132.840], ["M9", 232.840, 135.440], ["M9", 232.840, 138.040], ["M9", 232.840, 140.640], ["M9", 232.840, 143.240], ["M9", 235.440, 132.840], ["M9", 235.440, 135.440], ["M9", 235.440, 138.040], ["M9", 235.440, 140.640], ["M9", 235.440, 143.240], ["M9", 238.040, 132.840], ["M9", 238.040, 135.440], ["M9", 238.040, 138.040], ["M9", 238.040, 140.640], ["M9", 238.040, 143.240], ["M9", 240.640, 132.840], ["M9", 240.640, 135.440], ["M9", 240.640, 138.040], ["M9", 240.640, 140.640], ["M9", 240.640, 143.240], ["M9", 243.240, 132.840], ["M9", 243.240, 135.440], ["M9", 243.240, 138.040], ["M9", 243.240, 140.640], ["M9", 243.240, 143.240], ["M9", 232.840, 182.840], ["M9", 232.840, 185.440], ["M9", 232.840, 188.040], ["M9", 232.840, 190.640], ["M9", 232.840, 193.240], ["M9", 235.440, 182.840], ["M9", 235.440, 185.440], ["M9", 235.440, 188.040], ["M9", 235.440, 190.640], ["M9", 235.440, 193.240], ["M9", 238.040, 182.840], ["M9", 238.040, 185.440], ["M9", 238.040, 188.040], ["M9", 238.040, 190.640], ["M9", 238.040, 193.240], ["M9", 240.640, 182.840], ["M9", 240.640, 185.440], ["M9", 240.640, 188.040], ["M9", 240.640, 190.640], ["M9", 240.640, 193.240], ["M9", 243.240, 182.840], ["M9", 243.240, 185.440], ["M9", 243.240, 188.040], ["M9", 243.240, 190.640], ["M9", 243.240, 193.240]]
sources.VSS = [["M9", 7.840, 7.840], ["M9", 7.840, 10.440], ["M9", 7.840, 13.040], ["M9", 7.840, 15.640], ["M9", 7.840, 18.240], ["M9", 10.440, 7.840], ["M9", 10.440, 10.440], ["M9", 10.440, 13.040], ["M9", 10.440, 15.640], ["M9", 10.440, 18.240], ["M9", 13.040, 7.840], ["M9", 13.040, 10.440], ["M9", 13.040, 13.040], ["M9", 13.040, 15.640], ["M9", 13.040, 18.240], ["M9", 15.640, 7.840], ["M9", 15.640, 10.440], ["M9", 15.640, 13.040], ["M9", 15.640, 15.640], ["M9", 15.640, 18.240], ["M9", 18.240, 7.840], ["M9", 18.240, 10.440], ["M9", 18.240, 13.040], ["M9", 18.240, 15.640], ["M9", 18.240, 18.240], ["M9", 7.840, 57.840], ["M9", 7.840, 60.440], ["M9", 7.840, 63.040], ["M9", 7.840, 65.640], ["M9", 7.840, 68.240], ["M9", 10.440, 57.840], ["M9", 10.440, 60.440], ["M9", 10.440, 63.040], ["M9", 10.440, 65.640], ["M9", 10.440, 68.240], ["M9", 13.040, 57.840], ["M9", 13.040, 60.440], ["M9", 13.040, 63.040], ["M9", 13.040, 65.640], ["M9", 13.040, 68.240], ["M9", 15.640, 57.840], ["M9", 15.640, 60.440], ["M9", 15.640, 63.040], ["M9", 15.640, 65.640], ["M9", 15.640, 68.240], ["M9", 18.240, 57.840], ["M9", 18.240, 60.440], ["M9", 18.240, 63.040], ["M9", 18.240, 65.640], ["M9", 18.240, 68.240], ["M9", 7.840, 107.840], ["M9", 7.840, 110.440], ["M9", 7.840, 113.040], ["M9", 7.840, 115.640], ["M9", 7.840, 118.240], ["M9", 10.440, 107.840], ["M9", 10.440, 110.440], ["M9", 10.440, 113.040], ["M9", 10.440, 115.640], ["M9", 10.440, 118.240], ["M9", 13.040, 107.840], ["M9", 13.040, 110.440], ["M9", 13.040, 113.040], ["M9", 13.040, 115.640], ["M9", 13.040, 118.240], ["M9", 15.640, 107.840], ["M9", 15.640, 110.440], ["M9", 15.640, 113.040], ["M9", 15.640, 115.640], ["M9", 15.640, 118.240], ["M9", 18.240, 107.840], ["M9", 18.240, 110.440], ["M9", 18.240, 113.040], ["M9", 18.240, 115.640], ["M9", 18.240, 118.240], ["M9", 7.840, 157.840], ["M9", 7.840, 160.440], ["M9", 7.840, 163.040], ["M9", 7.840, 165.640], ["M9", 7.840, 168.240], ["M9", 10.440, 157.840], ["M9", 10.440, 160.440], ["M9", 10.440, 163.040], ["M9", 10.440, 165.640], ["M9", 10.440, 168.240], ["M9", 13.040, 157.840], ["M9", 13.040, 160.440], ["M9", 13.040, 163.040], ["M9", 13.040, 165.640], ["M9", 13.040, 168.240], ["M9", 15.640, 157.840], ["M9", 15.640, 160.440], ["M9", 15.640, 163.040], ["M9", 15.640, 165.640], ["M9", 15.640, 168.240], ["M9", 18.240, 157.840], ["M9", 18.240, 160.440], ["M9", 18.240, 163.040], ["M9", 18.240, 165.640], ["M9", 18.240, 168.240], ["M9", 7.840, 207.840], ["M9", 7.840, 210.440], ["M9", 7.840, 213.040], ["M9", 7.840, 215.640], ["M9", 7.840, 218.240], ["M9", 10.440, 207.840], ["M9", 10.440, 210.440], ["M9", 10.440, 213.040], ["M9", 10.440, 215.640], ["M9", 10.440, 218.240], ["M9", 13.040, 207.840], ["M9", 13.040, 210.440], ["M9", 13.040, 213.040], ["M9", 13.040, 215.640], ["M9", 13.040, 218.240], ["M9", 15.640, 207.840], ["M9", 15.640, 210.440], ["M9", 15.640, 213.040], ["M9", 15.640, 215.640], ["M9", 15.640, 218.240], ["M9", 18.240, 207.840], ["M9", 18.240, 210.440], ["M9", 18.240, 213.040], ["M9", 18.240, 215.640], ["M9", 18.240, 218.240], ["M9", 7.840, 257.840], ["M9", 7.840, 260.440], ["M9", 7.840, 263.040], ["M9", 7.840, 265.640], ["M9", 7.840, 268.240], ["M9", 10.440, 257.840], ["M9", 10.440, 260.440], ["M9", 10.440, 263.040], ["M9", 10.440, 265.640], ["M9", 10.440, 268.240], ["M9", 13.040, 257.840], ["M9", 13.040, 260.440], ["M9", 13.040, 263.040], ["M9", 13.040, 265.640], ["M9", 13.040, 268.240], ["M9", 15.640, 257.840], ["M9", 15.640, 260.440], ["M9", 15.640, 263.040], ["M9", 15.640, 265.640], ["M9", 15.640, 268.240], ["M9", 18.240, 257.840], ["M9", 18.240, 260.440], ["M9", 18.240, 263.040], ["M9", 18.240, 265.640], ["M9", 18.240, 268.240], ["M9", 7.840, 307.840], ["M9", 7.840, 310.440], ["M9", 7.840, 313.040], ["M9", 7.840, 315.640], ["M9", 7.840, 318.240], ["M9", 10.440, 307.840], ["M9", 10.440, 310.440], ["M9", 10.440, 313.040], ["M9", 10.440, 315.640], ["M9", 10.440, 318.240], ["M9", 13.040, 307.840], ["M9", 13.040, 310.440], ["M9", 13.040, 313.040], ["M9", 13.040, 315.640], ["M9", 13.040, 318.240], ["M9", 15.640, 307.840], ["M9", 15.640, 310.440], ["M9", 15.640, 313.040], ["M9", 15.640, 315.640], ["M9", 15.640, 318.240], ["M9", 18.240, 307.840], ["M9", 18.240, 310.440], ["M9", 18.240, 313.040], ["M9", 18.240, 315.640], ["M9", 18.240, 318.240], ["M9", 7.840, 357.840], ["M9", 7.840, 360.440], ["M9", 7.840, 363.040], ["M9", 7.840, 365.640], ["M9", 7.840, 368.240], ["M9", 10.440, 357.840], ["M9", 10.440, 360.440], ["M9", 10.440, 363.040], ["M9", 10.440, 365.640], ["M9", 10.440, 368.240], ["M9", 13.040, 357.840], ["M9", 13.040, 360.440], ["M9", 13.040, 363.040], ["M9", 13.040, 365.640], ["M9", 13.040, 368.240], ["M9", 15.640, 357.840], ["M9", 15.640, 360.440], ["M9", 15.640, 363.040], ["M9", 15.640, 365.640], ["M9", 15.640, 368.240], ["M9", 18.240, 357.840], ["M9", 18.240, 360.440], ["M9", 18.240, 363.040], ["M9", 18.240, 365.640], ["M9", 18.240, 368.240], ["M9", 7.840, 407.840], ["M9", 7.840, 410.440], ["M9", 7.840, 413.040], ["M9", 7.840, 415.640], ["M9", 7.840, 418.240], ["M9", 10.440, 407.840], ["M9", 10.440, 410.440], ["M9", 10.440, 413.040], ["M9", 10.440, 415.640], ["M9", 10.440, 418.240], ["M9", 13.040, 407.840], ["M9", 13.040, 410.440], ["M9", 13.040, 413.040], ["M9", 13.040, 415.640], ["M9", 13.040, 418.240], ["M9", 15.640, 407.840], ["M9", 15.640, 410.440], ["M9", 15.640, 413.040], ["M9", 15.640, 415.640], ["M9", 15.640, 418.240], ["M9", 18.240, 407.840], ["M9", 18.240, 410.440], ["M9", 18.240, 413.040], ["M9", 18.240, 415.640], ["M9", 18.240, 418.240], ["M9", 57.840, 7.840], ["M9", 57.840, 10.440], ["M9", 57.840, 13.040], ["M9", 57.840, 15.640], ["M9", 57.840, 18.240], ["M9", 60.440, 7.840], ["M9", 60.440, 10.440], ["M9", 60.440, 13.040], ["M9", 60.440, 15.640], ["M9", 60.440, 18.240], ["M9", 63.040, 7.840], ["M9", 63.040, 10.440], ["M9", 63.040, 13.040], ["M9", 63.040, 15.640], ["M9", 63.040, 18.240], ["M9", 65.640, 7.840], ["M9", 65.640, 10.440], ["M9", 65.640, 13.040], ["M9", 65.640, 15.640], ["M9", 65.640, 18.240], ["M9", 68.240, 7.840], ["M9", 68.240, 10.440], ["M9", 68.240, 13.040], ["M9", 68.240, 15.640], ["M9", 68.240, 18.240], ["M9", 57.840, 57.840], ["M9", 57.840, 60.440], ["M9", 57.840, 63.040], ["M9", 57.840, 65.640], ["M9", 57.840, 68.240], ["M9", 60.440, 57.840], ["M9", 60.440, 60.440], ["M9", 60.440, 63.040], ["M9", 60.440, 65.640], ["M9", 60.440, 68.240], ["M9", 63.040, 57.840], ["M9", 63.040, 60.440], ["M9", 63.040, 63.040], ["M9", 63.040, 65.640], ["M9", 63.040, 68.240], ["M9", 65.640, 57.840], ["M9", 65.640, 60.440], ["M9", 65.640, 63.040], ["M9", 65.640, 65.640], ["M9", 65.640, 68.240], ["M9", 68.240, 57.840], ["M9", 68.240, 60.440], ["M9", 68.240, 63.040], ["M9", 68.240, 65.640], ["M9", 68.240, 68.240], ["M9", 57.840, 107.840], ["M9", 57.840, 110.440], ["M9", 57.840, 113.040], ["M9", 57.840, 115.640], ["M9", 57.840, 118.240], ["M9", 60.440, 107.840], ["M9", 60.440, 110.440], ["M9", 60.440, 113.040], ["M9", 60.440, 115.640], ["M9", 60.440, 118.240], ["M9", 63.040, 107.840], ["M9", 63.040, 110.440], ["M9", 63.040, 113.040], ["M9", 63.040, 115.640], ["M9", 63.040, 118.240], ["M9", 65.640, 107.840], ["M9", 65.640, 110.440], ["M9", 65.640, 113.040], ["M9", 65.640, 115.640], ["M9", 65.640, 118.240], ["M9", 68.240, 107.840], ["M9", 68.240, 110.440], ["M9", 68.240, 113.040], ["M9", 68.240, 115.640], ["M9", 68.240, 118.240], ["M9", 57.840, 157.840], ["M9", 57.840, 160.440], ["M9", 57.840, 163.040], ["M9", 57.840, 165.640], ["M9", 57.840, 168.240], ["M9", 60.440, 157.840], ["M9", 60.440, 160.440], ["M9", 60.440, 163.040], ["M9", 60.440, 165.640], ["M9", 60.440, 168.240], ["M9", 63.040, 157.840], ["M9", 63.040, 160.440], ["M9", 63.040, 163.040], ["M9", 63.040, 165.640], ["M9", 63.040, 168.240], ["M9", 65.640, 157.840], ["M9", 65.640, 160.440], ["M9", 65.640, 163.040], ["M9", 65.640, 165.640], ["M9", 65.640, 168.240], ["M9", 68.240, 157.840], ["M9", 68.240, 160.440], ["M9", 68.240, 163.040], ["M9", 68.240, 165.640], ["M9", 68.240, 168.240], ["M9", 57.840, 207.840], ["M9", 57.840, 210.440], ["M9", 57.840, 213.040], ["M9", 57.840, 215.640], ["M9", 57.840, 218.240], ["M9", 60.440, 207.840], ["M9", 60.440, 210.440], ["M9", 60.440, 213.040], ["M9", 60.440, 215.640], ["M9", 60.440, 218.240], ["M9", 63.040, 207.840], ["M9", 63.040, 210.440], ["M9", 63.040, 213.040], ["M9", 63.040, 215.640], ["M9", 63.040, 218.240], ["M9", 65.640, 207.840], ["M9", 65.640, 210.440], ["M9", 65.640, 213.040], ["M9", 65.640, 215.640], ["M9", 65.640, 218.240], ["M9", 68.240, 207.840], ["M9", 68.240, 210.440], ["M9", 68.240, 213.040], ["M9", 68.240, 215.640], ["M9", 68.240, 218.240], ["M9", 57.840, 257.840], ["M9", 57.840, 260.440], ["M9", 57.840, 263.040], ["M9", 57.840, 265.640], ["M9", 57.840, 268.240], ["M9", 60.440, 257.840], ["M9", 60.440, 260.440], ["M9", 60.440, 263.040], ["M9", 60.440, 265.640], ["M9", 60.440, 268.240], ["M9", 63.040, 257.840], ["M9", 63.040, 260.440], ["M9", 63.040, 263.040], ["M9", 63.040, 265.640], ["M9", 63.040, 268.240], ["M9", 65.640, 257.840], ["M9", 65.640, 260.440], ["M9", 65.640, 263.040], ["M9", 65.640, 265.640], ["M9", 65.640, 268.240], ["M9", 68.240, 257.840], ["M9", 68.240, 260.440], ["M9", 68.240, 263.040], ["M9", 68.240, 265.640], ["M9", 68.240, 268.240], ["M9", 57.840, 307.840], ["M9", 57.840, 310.440], ["M9", 57.840, 313.040], ["M9", 57.840, 315.640], ["M9", 57.840, 318.240], ["M9", 60.440, 307.840], ["M9", 60.440, 310.440], ["M9", 60.440, 313.040], ["M9", 60.440, 315.640], ["M9", 60.440, 318.240], ["M9", 63.040, 307.840], ["M9", 63.040, 310.440], ["M9", 63.040, 313.040], ["M9", 63.040, 315.640], ["M9", 63.040, 318.240], ["M9", 65.640, 307.840], ["M9", 65.640, 310.440], ["M9", 65.640, 313.040], ["M9", 65.640, 315.640], ["M9", 65.640, 318.240], ["M9", 68.240, 307.840], ["M9", 68.240, 310.440], ["M9", 68.240, 313.040], ["M9", 68.240, 315.640], ["M9", 68.240, 318.240], ["M9", 57.840, 357.840], ["M9", 57.840, 360.440], ["M9", 57.840, 363.040], ["M9", 57.840, 365.640], ["M9", 57.840, 368.240], ["M9", 60.440, 357.840], ["M9", 60.440, 360.440], ["M9", 60.440, 363.040], ["M9", 60.440, 365.640], ["M9", 60.440, 368.240], ["M9", 63.040, 357.840], ["M9", 63.040, 360.440], ["M9", 63.040, 363.040], ["M9", 63.040, 365.640], ["M9", 63.040, 368.240], ["M9", 65.640, 357.840], ["M9", 65.640, 360.440], ["M9", 65.640, 363.040], ["M9", 65.640, 365.640], ["M9", 65.640, 368.240], ["M9", 68.240, 357.840], ["M9", 68.240, 360.440], ["M9", 68.240, 363.040], ["M9", 68.240, 365.640], ["M9", 68.240, 368.240], ["M9", 57.840, 407.840], ["M9", 57.840, 410.440], ["M9", 57.840, 413.040], ["M9", 57.840, 415.640], ["M9", 57.840, 418.240], ["M9", 60.440, 407.840], ["M9", 60.440, 410.440], ["M9", 60.440, 413.040], ["M9", 60.440, 415.640], ["M9", 60.440, 418.240], ["M9", 63.040, 407.840], ["M9", 63.040, 410.440], ["M9", 63.040, 413.040], ["M9", 63.040, 415.640], ["M9", 63.040, 418.240], ["M9", 65.640, 407.840], ["M9", 65.640, 410.440], ["M9", 65.640, 413.040], ["M9", 65.640, 415.640], ["M9", 65.640, 418.240], ["M9", 68.240, 407.840], ["M9", 68.240, 410.440], ["M9", 68.240, 413.040], ["M9", 68.240, 415.640], ["M9", 68.240, 418.240], ["M9", 107.840, 7.840], ["M9", 107.840, 10.440], ["M9", 107.840, 13.040], ["M9", 107.840, 15.640], ["M9", 107.840, 18.240], ["M9", 110.440, 7.840], ["M9", 110.440, 10.440], ["M9", 110.440, 13.040], ["M9", 110.440, 15.640], ["M9", 110.440, 18.240], ["M9", 113.040, 7.840], ["M9", 113.040, 10.440], ["M9", 113.040, 13.040], ["M9", 113.040, 15.640], ["M9", 113.040, 18.240], ["M9", 115.640, 7.840], ["M9", 115.640, 10.440], ["M9", 115.640, 13.040], ["M9", 115.640, 15.640], ["M9", 115.640, 18.240], ["M9", 118.240, 7.840], ["M9", 118.240, 10.440], ["M9", 118.240, 13.040], ["M9", 118.240, 15.640], ["M9", 118.240, 18.240], ["M9", 107.840, 57.840], ["M9", 107.840, 60.440], ["M9", 107.840, 63.040], ["M9", 107.840, 65.640], ["M9", 107.840, 68.240], ["M9", 110.440, 57.840], ["M9", 110.440, 60.440], ["M9", 110.440, 63.040], ["M9", 110.440, 65.640], ["M9", 110.440, 68.240], ["M9", 113.040, 57.840], ["M9", 113.040, 60.440], ["M9", 113.040, 63.040], ["M9", 113.040, 65.640], ["M9", 113.040, 68.240], ["M9", 115.640, 57.840], ["M9", 115.640, 60.440], ["M9", 115.640, 63.040], ["M9", 115.640, 65.640], ["M9", 115.640, 68.240], ["M9", 118.240, 57.840], ["M9", 118.240, 60.440], ["M9", 118.240, 63.040], ["M9", 118.240, 65.640], ["M9", 118.240, 68.240], ["M9", 107.840, 107.840], ["M9", 107.840, 110.440], ["M9", 107.840, 113.040], ["M9", 107.840, 115.640], ["M9", 107.840, 118.240], ["M9", 110.440, 107.840], ["M9", 110.440, 110.440], ["M9", 110.440, 113.040], ["M9", 110.440, 115.640], ["M9", 110.440, 118.240], ["M9", 113.040, 107.840], ["M9", 113.040, 110.440], ["M9", 113.040, 113.040], ["M9", 113.040, 115.640], ["M9", 113.040, 118.240], ["M9", 115.640, 107.840], ["M9", 115.640, 110.440], ["M9", 115.640, 113.040], ["M9", 115.640, 115.640], ["M9", 115.640, 118.240], ["M9", 118.240, 107.840], ["M9", 118.240, 110.440], ["M9", 118.240, 113.040], ["M9", 118.240, 115.640], ["M9", 118.240, 118.240], ["M9", 107.840, 157.840], ["M9", 107.840, 160.440], ["M9", 107.840, 163.040], ["M9", 107.840, 165.640], ["M9", 107.840, 168.240], ["M9", 110.440, 157.840], ["M9", 110.440, 160.440], ["M9", 110.440, 163.040], ["M9", 110.440, 165.640], ["M9", 110.440, 168.240], ["M9", 113.040, 157.840], ["M9", 113.040, 160.440], ["M9", 113.040, 163.040], ["M9", 113.040, 165.640], ["M9", 113.040, 168.240], ["M9", 115.640, 157.840], ["M9", 115.640, 160.440], ["M9", 115.640, 163.040], ["M9", 115.640, 165.640], ["M9", 115.640, 168.240], ["M9", 118.240, 157.840], ["M9", 118.240, 160.440], ["M9", 118.240, 163.040], ["M9", 118.240, 165.640], ["M9", 118.240, 168.240], ["M9", 107.840, 207.840], ["M9", 107.840, 210.440], ["M9", 107.840, 213.040], ["M9", 107.840, 215.640], ["M9", 107.840, 218.240], ["M9", 110.440, 207.840], ["M9", 110.440, 210.440], ["M9", 110.440, 213.040], ["M9", 110.440, 215.640], ["M9", 110.440, 218.240], ["M9", 113.040, 207.840], ["M9", 113.040, 210.440], ["M9", 113.040, 213.040], ["M9", 113.040, 215.640], ["M9", 113.040, 218.240], ["M9", 115.640, 207.840], ["M9", 115.640, 210.440], ["M9", 115.640, 213.040], ["M9", 115.640, 215.640], ["M9", 115.640, 218.240], ["M9", 118.240, 207.840], ["M9", 118.240, 210.440], ["M9", 118.240, 213.040], ["M9", 118.240, 215.640], ["M9", 118.240, 218.240], ["M9", 107.840, 257.840], ["M9", 107.840, 260.440], ["M9", 107.840, 263.040], ["M9", 107.840, 265.640], ["M9", 107.840, 268.240], ["M9", 110.440, 257.840], ["M9", 110.440, 260.440], ["M9", 110.440, 263.040], ["M9", 110.440, 265.640], ["M9", 110.440, 268.240], ["M9", 113.040, 257.840], ["M9", 113.040, 260.440], ["M9", 113.040, 263.040], ["M9", 113.040, 265.640], ["M9", 113.040, 268.240], ["M9", 115.640, 257.840], ["M9", 115.640, 260.440], ["M9", 115.640, 263.040], ["M9", 115.640, 265.640], ["M9", 115.640, 268.240], ["M9", 118.240, 257.840], ["M9", 118.240, 260.440], ["M9", 118.240, 263.040], ["M9", 118.240, 265.640], ["M9", 118.240, 268.240], ["M9", 107.840, 307.840], ["M9", 107.840, 310.440], ["M9", 107.840, 313.040], ["M9", 107.840, 315.640], ["M9", 107.840, 318.240], ["M9", 110.440, 307.840], ["M9", 110.440, 310.440], ["M9", 110.440, 313.040], ["M9", 110.440, 315.640], ["M9", 110.440, 318.240], ["M9", 113.040, 307.840], ["M9", 113.040, 310.440], ["M9", 113.040, 313.040], ["M9", 113.040, 315.640], ["M9", 113.040, 318.240], ["M9", 115.640, 307.840], ["M9", 115.640, 310.440], ["M9", 115.640, 313.040], ["M9", 115.640, 315.640], ["M9", 115.640, 318.240], ["M9", 118.240, 307.840], ["M9", 118.240, 310.440], ["M9", 118.240, 313.040], ["M9", 118.240, 315.640], ["M9", 118.240, 318.240], ["M9", 107.840, 357.840], ["M9", 107.840, 360.440], ["M9", 107.840, 363.040], ["M9", 107.840, 365.640], ["M9", 107.840, 368.240], ["M9", 110.440, 357.840], ["M9", 110.440, 360.440], ["M9", 110.440, 363.040], ["M9", 110.440, 365.640], ["M9", 110.440, 368.240], ["M9", 113.040, 357.840], ["M9", 113.040, 360.440], ["M9", 113.040, 363.040], ["M9", 113.040, 365.640], ["M9", 113.040, 368.240], ["M9", 115.640, 357.840], ["M9", 115.640, 360.440], ["M9", 115.640, 363.040], ["M9", 115.640, 365.640], ["M9", 115.640, 368.240], ["M9", 118.240, 357.840], ["M9", 118.240, 360.440], ["M9", 118.240, 363.040], ["M9", 118.240, 365.640], ["M9", 118.240, 368.240], ["M9", 107.840, 407.840], ["M9", 107.840, 410.440], ["M9", 107.840, 413.040], ["M9", 107.840, 415.640], ["M9", 107.840, 418.240], ["M9", 110.440, 407.840], ["M9", 110.440, 410.440], ["M9", 110.440, 413.040], ["M9", 110.440, 415.640], ["M9", 110.440, 418.240], ["M9", 113.040, 407.840], ["M9", 113.040, 410.440], ["M9", 113.040, 413.040], ["M9", 113.040, 415.640], ["M9", 113.040, 418.240], ["M9", 115.640, 407.840], ["M9", 115.640, 410.440], ["M9", 115.640, 413.040], ["M9", 115.640, 415.640], ["M9", 115.640, 418.240], ["M9", 118.240, 407.840], ["M9", 118.240, 410.440], ["M9", 118.240, 413.040], ["M9", 118.240, 415.640], ["M9", 118.240, 418.240], ["M9", 157.840, 7.840], ["M9", 157.840, 10.440], ["M9", 157.840, 13.040], ["M9", 157.840, 15.640], ["M9", 157.840, 18.240], ["M9", 160.440, 7.840], ["M9", 160.440, 10.440], ["M9", 160.440, 13.040], ["M9", 160.440, 15.640], ["M9", 160.440, 18.240], ["M9", 163.040, 7.840], ["M9", 163.040, 10.440], ["M9", 163.040, 13.040], ["M9", 163.040, 15.640], ["M9", 163.040, 18.240], ["M9", 165.640, 7.840], ["M9", 165.640, 10.440], ["M9", 165.640, 13.040], ["M9", 165.640, 15.640], ["M9", 165.640, 18.240], ["M9", 168.240, 7.840], ["M9", 168.240, 10.440], ["M9", 168.240, 13.040], ["M9", 168.240, 15.640], ["M9", 168.240, 18.240], ["M9", 157.840, 57.840], ["M9", 157.840, 60.440], ["M9", 157.840, 63.040], ["M9", 157.840, 65.640], ["M9", 157.840, 68.240], ["M9", 160.440, 57.840], ["M9", 160.440, 60.440], ["M9", 160.440, 63.040], ["M9", 160.440, 65.640], ["M9", 160.440, 68.240], ["M9", 163.040, 57.840], ["M9", 163.040, 60.440], ["M9", 163.040, 63.040], ["M9", 163.040, 65.640], ["M9", 163.040, 68.240], ["M9", 165.640, 57.840], ["M9", 165.640, 60.440], ["M9", 165.640, 63.040], ["M9", 165.640, 65.640], ["M9", 165.640, 68.240], ["M9", 168.240, 57.840], ["M9", 168.240, 60.440], ["M9", 168.240, 63.040], ["M9", 168.240, 65.640], ["M9", 168.240, 68.240], ["M9", 157.840, 107.840], ["M9", 157.840, 110.440], ["M9", 157.840, 113.040], ["M9", 157.840, 115.640], ["M9", 157.840, 118.240], ["M9", 160.440, 107.840], ["M9", 160.440, 110.440], ["M9", 160.440, 113.040], ["M9", 160.440, 115.640], ["M9", 160.440, 118.240], ["M9", 163.040, 107.840], ["M9", 163.040, 110.440], ["M9", 163.040, 113.040], ["M9", 163.040, 115.640], ["M9", 163.040, 118.240], ["M9", 165.640, 107.840], ["M9", 165.640, 110.440], ["M9", 165.640, 113.040], ["M9", 165.640, 115.640], ["M9", 165.640, 118.240], ["M9", 168.240, 107.840], ["M9", 168.240, 110.440], ["M9", 168.240, 113.040], ["M9", 168.240, 115.640], ["M9", 168.240, 118.240], ["M9", 157.840, 157.840], ["M9", 157.840, 160.440], ["M9", 157.840, 163.040], ["M9", 157.840, 165.640], ["M9", 157.840, 168.240], ["M9", 160.440, 157.840], ["M9", 160.440, 160.440], ["M9", 160.440, 163.040], ["M9", 160.440, 165.640], ["M9", 160.440, 168.240], ["M9", 163.040, 157.840], ["M9", 163.040, 160.440], ["M9", 163.040, 163.040], ["M9", 163.040, 165.640], ["M9", 163.040, 168.240], ["M9", 165.640, 157.840], ["M9", 165.640, 160.440], ["M9", 165.640, 163.040], ["M9", 165.640, 165.640], ["M9", 165.640, 168.240], ["M9", 168.240, 157.840], ["M9", 168.240, 160.440], ["M9", 168.240, 163.040], ["M9", 168.240, 165.640], ["M9", 168.240, 168.240], ["M9", 157.840, 207.840], ["M9", 157.840, 210.440], ["M9", 157.840, 213.040], ["M9", 157.840, 215.640], ["M9", 160.440, 207.840], ["M9", 160.440, 210.440], ["M9", 160.440, 213.040], ["M9", 160.440, 215.640], ["M9", 163.040, 207.840], ["M9", 163.040, 210.440], ["M9", 163.040, 213.040], ["M9", 163.040, 215.640], ["M9", 165.640, 207.840], ["M9", 165.640, 210.440], ["M9", 165.640, 213.040], ["M9", 165.640, 215.640], ["M9", 168.240, 207.840], ["M9", 168.240, 210.440], ["M9", 168.240, 213.040], ["M9", 168.240, 215.640], ["M9", 207.840, 7.840], ["M9", 207.840, 10.440], ["M9", 207.840, 13.040], ["M9", 207.840, 15.640], ["M9", 207.840, 18.240], ["M9", 210.440, 7.840], ["M9", 210.440, 10.440], ["M9", 210.440, 13.040], ["M9", 210.440, 15.640], ["M9", 210.440, 18.240], ["M9", 213.040, 7.840], ["M9", 213.040, 10.440], ["M9", 213.040, 13.040], ["M9", 213.040, 15.640], ["M9", 213.040, 18.240], ["M9", 215.640, 7.840], ["M9", 215.640, 10.440], ["M9", 215.640, 13.040], ["M9", 215.640, 15.640], ["M9", 215.640, 18.240], ["M9", 218.240, 7.840], ["M9", 218.240, 10.440], ["M9", 218.240, 13.040], ["M9", 218.240, 15.640], ["M9", 218.240, 18.240], ["M9", 207.840, 57.840], ["M9", 207.840, 60.440], ["M9", 207.840, 63.040], ["M9", 207.840, 65.640], ["M9", 207.840, 68.240], ["M9", 210.440, 57.840], ["M9", 210.440, 60.440], ["M9", 210.440, 63.040], ["M9", 210.440, 65.640], ["M9", 210.440, 68.240], ["M9", 213.040, 57.840], ["M9", 213.040, 60.440], ["M9", 213.040, 63.040], ["M9", 213.040, 65.640], ["M9", 213.040, 68.240], ["M9", 215.640, 57.840], ["M9", 215.640, 60.440], ["M9", 215.640, 63.040], ["M9", 215.640, 65.640], ["M9", 215.640, 68.240], ["M9", 218.240, 57.840], ["M9", 218.240, 60.440], ["M9", 218.240, 63.040], ["M9", 218.240, 65.640], ["M9", 218.240, 68.240], ["M9", 207.840, 107.840], ["M9", 207.840, 110.440], ["M9", 207.840, 113.040], ["M9", 207.840, 115.640], ["M9", 207.840, 118.240], ["M9", 210.440, 107.840], ["M9", 210.440, 110.440], ["M9", 210.440, 113.040], ["M9", 210.440, 115.640], ["M9", 210.440, 118.240], ["M9", 213.040, 107.840], ["M9", 213.040, 110.440], ["M9", 213.040, 113.040], ["M9", 213.040, 115.640], ["M9", 213.040, 118.240], ["M9", 215.640, 107.840], ["M9", 215.640, 110.440], ["M9", 215.640, 113.040], ["M9", 215.640, 115.640], ["M9", 215.640, 118.240], ["M9", 218.240, 107.840], ["M9", 218.240, 110.440], ["M9", 218.240, 113.040], ["M9", 218.240, 115.640], ["M9", 218.240, 118.240], ["M9", 207.840, 157.840], ["M9", 207.840, 160.440], ["M9", 207.840, 163.040], ["M9", 207.840, 165.640], ["M9", 207.840, 168.240], ["M9", 210.440, 157.840], ["M9", 210.440, 160.440], ["M9", 210.440, 163.040], ["M9", 210.440, 165.640], ["M9", 210.440, 168.240], ["M9", 213.040, 157.840], ["M9", 213.040, 160.440], ["M9", 213.040, 163.040], ["M9", 213.040, 165.640], ["M9", 213.040, 168.240], ["M9", 215.640, 157.840], ["M9", 215.640, 160.440], ["M9", 215.640, 163.040], ["M9", 215.640, 165.640], ["M9", 215.640, 168.240], ["M9", 218.240, 157.840], ["M9", 218.240, 160.440], ["M9", 218.240, 163.040], ["M9", 218.240, 165.640], ["M9", 218.240, 168.240], ["M9", 207.840, 207.840], ["M9", 207.840, 210.440], ["M9", 207.840, 213.040], ["M9", 207.840, 215.640], ["M9", 210.440, 207.840], ["M9", 210.440, 210.440], ["M9", 210.440, 213.040], ["M9", 210.440, 215.640], ["M9", 213.040, 207.840], ["M9", 213.040, 210.440], ["M9", 213.040, 213.040], ["M9", 213.040, 215.640], ["M9", 215.640, 207.840], ["M9", 215.640, 210.440], ["M9", 215.640, 213.040], ["M9", 215.640, 215.640], ["M9", 218.240, 207.840], ["M9", 218.240, 210.440], ["M9", 218.240, 213.040], ["M9", 218.240, 215.640]]
