# -----------------------------------------------------------------------------
# handoff_sdc_bad.sdc: mode SDC that the hand-off writer must refuse
# -----------------------------------------------------------------------------

create_clock -name clk_trk -period 12.0 [get_ports clk_trk]

source /opt/signoff/sdc.tcl
set trk_outside [at_mean_arrival clk_trk]

# Both bounds in one command, which the writer cannot shift by the arrival
set_input_delay {*}$trk_outside -max 4.2 -min 0.0 [get_ports smp_valid]
