# -----------------------------------------------------------------------------
# electrical_second.tcl: a second electrical round on the first one's database
# -----------------------------------------------------------------------------

# Stage 5_5_electrical runs the electrical stage's script again, in a folder
# of its own (STAGE_DIR is build/btk/5_5) where 5_2_route.odb is a link to
# stage 5_4's database, and the stage's own files keep their 5_4 names there.
# flow/flow.mk copies the result out as 5_5_electrical.odb.
#
# Why a second round, and why as its own stage: on run C5 the first round
# (11,810 s) took slew from 298 to 76 pins at ss_100C_1v60, and left 19 nets
# that a round on its own result judges afresh (runs/c5_release.rst, section
# 2): four clock tree nets, which the first round leaves to the tree; the
# calibration table's write-port repeaters that the round itself placed;
# small gates whose loads the round upsized (it does not judge again the
# nets feeding a cell it resized); and an SRAM output that grew over its
# capacitance limit when its neighbours were rerouted. A stage of its own
# keeps the first round's database when this one is changed or stopped.
#
# Two settings differ from the first round:
#   - ELECTRICAL_CLOCK_SPLIT is 1. Splitting every slow clock net in the
#     first round moved arrivals by up to 1.2 ns on run F7's tree; on C5's
#     tree (the flow's own leaf buffers) study T2 split nine nets in a first
#     round and its hold repair recovered -0.522 ns to +0.043 ns on the
#     extraction (runs/f7_electrical_repair.rst, section 8). Here only the
#     clock nets still slow after the first round are split.
#   - repair_antennas keeps every diode's name: the first round leaves gaps
#     in the ANTENNA_ numbering, on which T2's second run crashed
#     (flow/antenna_names.tcl).

if {![info exists ::env(ELECTRICAL_CLOCK_SPLIT)]} {
  set ::env(ELECTRICAL_CLOCK_SPLIT) 1
}
source $::env(FLOW_DIR)/antenna_names.tcl
source $::env(FLOW_DIR)/electrical_repair.tcl
