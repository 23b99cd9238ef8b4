# ----------------------------------------------------------------
# rauma_src.toml
# Sign-off configuration of rauma_src
# ----------------------------------------------------------------

include = "signoff/rauma_src.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/rauma_src.v"
def   = "build/rauma_src/final.def"
gds   = "build/rauma_src/final.gds"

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

# ---------------------------------------------------------------- scan

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the layout flow; the RTL ties scan_out low"

# ---------------------------------------------------------------- power

# The chip feeds each rail at three taps on the north edge and three on the
# south, at 1/6, 1/2 and 5/6 of the core width, on the TopMetal1 bars.
[power]
mode = "func"
sources.VDD = [["TopMetal1",  661.84, 2633.20], ["TopMetal1", 1945.20, 2633.20], ["TopMetal1", 3228.56, 2633.20],
               ["TopMetal1",  661.84,   32.58], ["TopMetal1", 1945.20,   32.58], ["TopMetal1", 3228.56,   32.58]]
sources.VSS = [["TopMetal1",  661.84, 2617.20], ["TopMetal1", 1945.20, 2617.20], ["TopMetal1", 3228.56, 2617.20],
               ["TopMetal1",  661.84,   16.58], ["TopMetal1", 1945.20,   16.58], ["TopMetal1", 3228.56,   16.58]]
