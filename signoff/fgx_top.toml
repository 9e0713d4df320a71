include = ["signoff/fgx_top.limits.toml", "signoff/fgx_top_power.toml"]
design = "designs/fgx_top.json"
related_clocks = [["core_clk", "axi_clk"]]

# The lane's hand-off views; CI's early run points this at the placed lane's
[vars]
lane_views = "views"

[files]
synth = "build/fgx_top/1_synth.v"
odb = "build/fgx_top/7_feed.odb"
gds = "build/fgx_top/7_feed.gds"

# Directed cases. The design's list of runs is full at twelve, so they come
# in as a second bench of the same top, where their faults count for
# coverage and mutants; a release judges the design's twelve alone.
[[extra_bench]]
top = "fgx_top_tb"
files = ["tb/fgx_top_tb.sv"]
plusargs = ["+test=lock_los_rejoin", "+test=lock_frame_slip", "+test=lock_omf_error_a", "+test=lock_omf_error_b",
            "+test=lock_missing_marker", "+test=lock_calendar_at_start", "+test=join_stale_marker",
            "+test=event_clear_edge", "+test=join_disable_race", "+test=tag_after_learn",
            "+test=lock_frame_repeat", "+test=lock_frame_skip_bad_crc"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/fgx_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fgx_top_shift.sdc"]

# Deskew buffer macro inside each lane
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

# The team's port budgets. The calendar pins leave beside the client lanes
# and take their budget; scan and test pins serve the 10 ns shift with the
# lane's 227 ps outside, and the functional SDC takes the scan ports out of
# timing, since nothing drives or samples them in that mode; the clock and
# reset pins, and in shift mode every other pin, fall to the last entry.
[[timing.port]]
name = "cal_*"
modes = ["func"]
output_ns = [0.0, 0.365]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 0.227]
output_ns = [0.0, 0.227]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.227]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.227]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Hardened lane partition
[[macro]]
name = "fgx_lane"
lef = "build/fgx_lane/$lane_views/fgx_lane.lef"
gds = "build/fgx_lane/6_final.gds"
lib = { slow = "build/fgx_lane/$lane_views/fgx_lane_slow.lib", typical = "build/fgx_lane/$lane_views/fgx_lane_typical.lib", fast = "build/fgx_lane/$lane_views/fgx_lane_fast.lib" }
report = "build/signoff/fgx_lane/report.json"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_aresetn"]
modes = ["func"]
reason = "outside reset pins, synchronized in both directions by three flops of the destination clock"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "axi_aresetn"]
modes = ["shift"]
reason = "test_mode routes the reset pins around the synchronizers so that the tester controls reset during scan"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
modes = ["func"]
reason = "in the functional mode scan_in is a static test input, out of the functional SDC's timing; inside each lane it reaches only the scan multiplexers' SI inputs, which scan_en = 0 deselects (the lane's own crossings check, with its inserted scan held, finds no crossing from scan_in), and the lane's Liberty view cannot show that"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis; functional mode holds scan_en and test_mode low"

# AXI4-Lite bits that the register file has no use for
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "registers are 32-bit words at aligned addresses, so address bits 1:0 are ignored, and no writable field reaches above bit 9, so write data bits 31:10 and their byte strobes have no register behind them"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]", "s_axi_rdata[15]"]
reason = "the slave answers OKAY or SLVERR only, whose low response bit is 0, and no register field sits at read bit 15, which reads 0 at every address"
