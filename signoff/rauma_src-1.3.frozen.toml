# ----------------------------------------------------------------
# rauma_src-1.3.frozen.toml
# Frozen table of release 1.3
# ----------------------------------------------------------------

[frozen]
start  = "build/rauma_src/final.def"
keep   = ["outline", "pins", "pin_order", "ports"]
reason = "release 1.3 is a new layout of the patched RTL; its die, core, pin shapes, pin order and ports are those of release 1.0, which releases 1.1 and 1.2 kept, so the block drops into the same place in the chip"
