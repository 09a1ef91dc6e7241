# -----------------------------------------------------------------------------
# btk_revb.toml: sign-off configuration of Revision B
# -----------------------------------------------------------------------------

# The ECO's first stage writes $revb/revb_frozen.toml with the exceptions of
# the frozen check: the command pins, the frozen pins whose neighbour on the
# south edge is now a command pin, and the base cells that it moved, resized
# or removed on the command nets.
include = ["signoff/btk.limits.toml", "signoff/btk.power.toml", "$revb/revb_frozen.toml"]
design = "design.json"
patience = 4

# Folders of the base build, the ECO and the SRAM views, for -D
[vars]
base  = "build/btk"
revb  = "build/revb"
views = "build/views"

[files]
synth = "$base/1_synth.v"
odb   = "$revb/revb_final.odb"
gds   = "$revb/revb_final.gds"

# Revision B's own targets: the ECO's disturbed cells within the cap, counted
# as the frozen check counts them
[[goal]]
figure = "eco_cells"
value  = "cells_added + cells_removed + cells_resized + cells_moved"
max    = 1000

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/btk_revb_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/btk_revb_shift.sdc"]

# Frozen since the base revision: the clock tree's cells, places and sinks,
# every placement (the SRAMs with it), every pin and its order on its edge,
# the outline, the ports and the logic
[frozen]
start  = "$base/6_final.odb"
keep   = ["clock_tree", "placement", "pins", "pin_order", "outline", "ports", "logic"]
reason = "Revision B moves only the command pins and rebuffers their nets; scripts/eco_compare.py holds the moved, resized, added and removed cells to the cap of 1,000"

# Memories, with the flow's LEF copies, whose inputs carry an antenna gate area
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "$views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "$views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# The kit's views limit address and mask slew to 0.04 ns, which no cell meets
# at the slow corner. These pins are held to the SDC's 0.5 ns.
[[timing.macro_pin]]
name = ["u_lane0/u_bank/u_sram/addr0", "u_lane0/u_bank/u_sram/addr1", "u_lane0/u_bank/u_sram/wmask0",
        "u_lane1/u_bank/u_sram/addr0", "u_lane1/u_bank/u_sram/addr1", "u_lane1/u_bank/u_sram/wmask0",
        "u_lane2/u_bank/u_sram/addr0", "u_lane2/u_bank/u_sram/addr1", "u_lane2/u_bank/u_sram/wmask0",
        "u_lane3/u_bank/u_sram/addr0", "u_lane3/u_bank/u_sram/addr1", "u_lane3/u_bank/u_sram/wmask0",
        "u_engine0/u_bank/u_sram/addr0", "u_engine0/u_bank/u_sram/addr1", "u_engine0/u_bank/u_sram/wmask0",
        "u_engine1/u_bank/u_sram/addr0", "u_engine1/u_bank/u_sram/addr1", "u_engine1/u_bank/u_sram/wmask0",
        "u_cal/u_sram/addr0", "u_cal/u_sram/addr1", "u_cal/u_sram/wmask0"]
reason = "kit view's 0.04 ns slew limit on address and mask, which no sky130_fd_sc_hd cell meets at ss_100C_1v60"

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after the floorplan"

# Scan pins in functional mode, where they carry no function: chains 0 to 6
# keep the base revision's clk_trk pin budgets and chain 7 the register port's.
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

# Clock domain crossings
[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_port.request_level", "u_cfg_port.answer_level"]
reason = "register port request level into clk_trk and answer level back into clk_cfg, two-flop btk_sync each"

[[crossing]]
scheme = "reset"
from   = ["rst_trk_n"]
to     = ["u_trk_reset_sync.meta_n"]
modes  = ["func"]
reason = "rst_trk_n pin into its own two-flop synchronizer; test mode bypasses it"

[[crossing]]
scheme = "reset"
from   = ["rst_cfg_n"]
to     = ["u_cfg_reset_sync.meta_n"]
modes  = ["func"]
reason = "rst_cfg_n pin into its own two-flop synchronizer; test mode bypasses it"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_port.access_address", "u_cfg_port.access_wdata", "u_cfg_port.access_write"]
reason = "request holding register, stable from before the request level rises until the answer; clk_trk reads it only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_port.rdata_hold"]
to     = ["u_cfg_port.cfg_rdata"]
reason = "read data holding register, loaded before the answer level rises; cfg_rdata takes it only behind the synchronized answer"
