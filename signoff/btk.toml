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

# Scan pins in functional mode, where they carry no function: chains 0 to 6
# keep the clk_trk pin budgets and chain 7 the register port's.
[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]"]
modes = ["func"]
input_ns = [0.0, 4.2]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = ["scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]"]
modes = ["func"]
output_ns = [0.0, 4.8]
load_ff = 10.0

[[timing.port]]
name = ["scan_in[7]"]
modes = ["func"]
input_ns = [0.0, 16.0]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = ["scan_out[7]"]
modes = ["func"]
output_ns = [0.0, 16.0]
load_ff = 10.0
