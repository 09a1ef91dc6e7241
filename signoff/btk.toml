# -----------------------------------------------------------------------------
# btk.toml: sign-off configuration of the base revision
# -----------------------------------------------------------------------------

include = "signoff/btk.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/btk/1_synth.v"
odb   = "build/btk/6_final.odb"
gds   = "build/btk/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/btk_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/btk_shift.sdc"]

# Memories
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after the floorplan"
