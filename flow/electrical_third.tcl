# -----------------------------------------------------------------------------
# electrical_third.tcl: a third electrical round, on the second one's database
# -----------------------------------------------------------------------------

# Stage 5_6_electrical runs the second round's script once more, in its own
# folder (build/btk/5_6) whose 5_2_route.odb is a link to stage 5_5's
# database (flow/flow.mk). On run C6 the second round took slew at
# ss_100C_1v60 from 76 to 18 pins, on 8 nets: the round's own repeaters and
# splits whose routed wires came out longer than placed, flop outputs
# loaded by its hold buffers, a nor2_1, the lane 0 address bit 7 and two
# clock nets; two lane 2 SRAM outputs grew over their capacitance limit
# when their neighbours were rerouted (runs/c6_second_round.rst). The
# rounds so far cut the slow pins about fourfold each (298, 76, 18). One of
# the eight is of a kind that the round leaves: a flop already at its
# largest drive, slow at its own pin, into loads nearer than
# ELECTRICAL_REPEATER_REACH (run C7 of this stage, section 6 of that
# record), so this round alone does not close slew.

source $::env(FLOW_DIR)/electrical_second.tcl
