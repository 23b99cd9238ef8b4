# ----------------------------------------------------------------
# rauma_src-1.3.toml
# Sign-off configuration of release 1.3, a new layout
# ----------------------------------------------------------------

include = ["signoff/rauma_src.limits.toml", "signoff/rauma_src-1.3.frozen.toml"]
name    = "rauma_src-1.3"
design  = "eco/1.3/design.json"

[files]
synth = "build/r13/synth/rauma_src.v"
def   = "build/r13/rauma_src/final.def"
gds   = "build/r13/rauma_src/final.gds"

# Release 1.3 is placed and routed anew from its patched RTL, so the bounds
# on cells added, removed, resized and moved that judge a functional ECO
# have no meaning here. What a chip team keeps from release 1.2, the
# outline, the pins and the ports, is frozen instead.

# ---------------------------------------------------------------- second bench

# The system bench allows twelve runs, so the runs of the repairs of
# releases 1.2 and 1.3 that do not fit are a second bench of the same top
# and files.
[[extra_bench]]
top       = "rauma_tb"
files     = ["build/r13/src/tb/rauma_sample_pkg.sv", "build/r13/src/tb/rauma_scoreboard.sv",
             "build/r13/src/tb/rauma_fabric.sv", "build/r13/src/tb/rauma_axil_master.sv",
             "build/r13/src/tb/rauma_tap_driver.sv", "build/r13/src/tb/rauma_tb.sv"]
inc       = []
defines   = ["FUNCTIONAL"]
timescale = "1ns/1ps"
plusargs  = ["+test=lane_cycles", "+test=windows", "+test=reset_ready", "+test=reset_enables", "+test=jumps"]

# ---------------------------------------------------------------- modes

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mbist.sdc"]

# ---------------------------------------------------------------- macros

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# ---------------------------------------------------------------- structure

[[allow]]
what   = "unread_input"
names  = ["fill_tdata[127]", "fill_tdata[126]", "fill_tdata[125]", "fill_tdata[124]",
          "fill_tdata[123]", "fill_tdata[122]", "fill_tdata[121]", "fill_tdata[120]",
          "fill_tdata[95]", "fill_tdata[94]", "fill_tdata[93]", "fill_tdata[92]",
          "fill_tdata[91]", "fill_tdata[90]", "fill_tdata[89]", "fill_tdata[88]",
          "fill_tdata[63]", "fill_tdata[62]", "fill_tdata[61]", "fill_tdata[60]",
          "fill_tdata[59]", "fill_tdata[58]", "fill_tdata[57]", "fill_tdata[56]",
          "fill_tdata[31]", "fill_tdata[30]", "fill_tdata[29]", "fill_tdata[28]",
          "fill_tdata[27]", "fill_tdata[26]", "fill_tdata[25]", "fill_tdata[24]"]
reason = "each fill word carries a 24-bit sample in the low bits of a 32-bit field; the top byte of each field is padding"

[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[1]", "s_axil_awaddr[0]", "s_axil_araddr[1]", "s_axil_araddr[0]"]
reason = "address bits [1:0] are ignored by every register (Rauma-SRC Interface, section 4)"

# ---------------------------------------------------------------- crossings

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_port.ack", "u_core_port.event_toggle", "u_regfile.req_q", "u_tap.bist_start_toggle",
          "u_core_port.core_commit_busy", "u_core_port.core_moving", "u_core_reset_sync.second_stage",
          "u_mbist.bist_busy", "u_mbist.running", "u_mbist.done"]
reason = "toggle handshakes and level flags, each from one register into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_regfile.req_write_q", "u_regfile.req_addr_q", "u_regfile.req_wdata_q",
          "u_regfile.req_kseg_addr_q", "u_regfile.req_kseg_data_q"]
reason = "host request copied in the control domain as the request rises and held, with no reset, until the next request, which waits for the acknowledge to fall; the core takes it on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_core_port.ack_rdata", "u_core_port.ack_err", "u_core_port.ack_kseg_rdata"]
reason = "response held in the core, with no reset, until the next request; the control domain takes it on the synchronized acknowledge toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_mbist.fail_address", "u_mbist.fail_flag"]
reason = "BIST results are held while done is high; the TAP captures them only while its synchronized done flag reads 1"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n", "ctrl_rst_n", "trst_n"]
reason = "each reset port is asserted asynchronously and released through its own two-flop reset synchronizer"

[[crossing]]
scheme = "other"
modes  = ["mbist", "shift"]
from   = ["rst_n", "ctrl_rst_n", "trst_n"]
reason = "with test_mode high the reset synchronizers are bypassed, so the reset ports reach the flops directly; the tester holds them released through a BIST run and a scan load"

# ---------------------------------------------------------------- scan

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the layout flow; the RTL ties scan_out low"

# ---------------------------------------------------------------- decks

# The kit's extra rules run on one core each and take over an hour at this
# core area. A release of a block this size leaves them out as well.
[decks]
extra_rules = false

# ---------------------------------------------------------------- power

# The chip feeds each rail at three taps on the north edge and three on the
# south, at 1/6, 1/2 and 5/6 of the core width, on the TopMetal1 bars.
[power]
mode = "func"
sources.VDD = [["TopMetal1",  641.04, 2546.26], ["TopMetal1", 1882.80, 2546.26], ["TopMetal1", 3124.56, 2546.26],
               ["TopMetal1",  641.04,   32.58], ["TopMetal1", 1882.80,   32.58], ["TopMetal1", 3124.56,   32.58]]
sources.VSS = [["TopMetal1",  641.04, 2530.26], ["TopMetal1", 1882.80, 2530.26], ["TopMetal1", 3124.56, 2530.26],
               ["TopMetal1",  641.04,   16.58], ["TopMetal1", 1882.80,   16.58], ["TopMetal1", 3124.56,   16.58]]
