# -----------------------------------------------------------------------------
# back_end.mk: clock tree, routing and finishing settings
# -----------------------------------------------------------------------------

# =============================================================================
# Clock tree
# =============================================================================

export CTS_BUF_LIST         = sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
# Leaves of 12 registers at most. On run F3 the 52 clock pins over the
# sign-off limit (150 ps at tt_025C_1v80, worst 159.8 ps) were all on leaves
# of 20 to 30 registers, and the limit went to 24. The builder ends a branch
# at 15 clusters whatever their spread, so with leaves of 24 the levels above
# them drove 0.27 to 0.44 pF; leaves of 12 make the tree a level deeper and
# those nets shorter. Global routes of run C2's placed database with leaves
# of 12 against run C3 (study T1): clock nets over 0.5 ns 14 -> 7, register clock pins over
# 0.21 ns 71 -> 12, balancing target 4.46 -> 4.38 ns, 275 more clock buffers.
export CTS_CLUSTER_SIZE     ?= 12
export CTS_CLUSTER_DIAMETER ?= 100
# Leaf buffers of the flow's own under the strip taps and clock gates, in
# groups sized so that the builder's last level holds at most this many
# leaves a region (flow/cts.tcl)
export CTS_OWN_LEAVES ?= 1
export CTS_LAST_LEVEL_SINKS ?= 10
# Setup read 1.1 ns worse on global routes than on the placement estimate,
# mostly on the engines' long multiplier paths, so repair after the tree aims
# at a margin.
export SETUP_SLACK_MARGIN = 0.50
export HOLD_SLACK_MARGIN  = 0.10

# Clock-pin slew judged in the stages at the slow corner. Sign-off allows
# 150 ps at tt_025C_1v80, and a clkbuf_16 output is about 1.6 times slower at
# ss_100C_1v60, so 0.21 ns leaves some room for routing (on run F2's routed tree the
# ratio of the two corners' clock pin slews was 1.55 on average).
export CLOCK_PIN_SLEW_LIMIT = 0.21
# Single clock pins over this slew on the placement estimate get a buffer
# beside them after the tree is built. The estimate read run F2's tree at
# most 0.3 ns on every pin but five; those five were the pins that broke the
# limit after routing, with 0.25 to 0.52 ns at tt_025C_1v80.
export CLOCK_SINK_BUFFER_SLEW = 0.30

# =============================================================================
# Routing
# =============================================================================

# Capacity reductions on met1 to met4 for global routing. With 0.2 on every
# layer the global routes fit but loaded met1 so that detailed routing kept
# 50,000 violations (38,000 met1 shorts) after three passes; with 0.45 and
# 0.35 on met1 and met2 the central strip overflowed in 122 cells.
export GRT_ADJUST ?= 0.35 0.30 0.10 0.10

# Repair on global routes aims under the limits, since detailed routes are
# longer. Run F2 repaired hold with 0.10 ns on global routes and missed it by
# 0.136 ns after detailed routing.
export GRT_SLEW_MARGIN       ?= 20
export GRT_CAP_MARGIN        ?= 20
export GRT_HOLD_SLACK_MARGIN ?= 0.15

# Congested global routing cells allowed before the stage stops. Run F2 left
# one cell one track over in engine 1, which the detailed router absorbs;
# wider overflow stops the stage.
export GRT_OVERFLOW_LIMIT ?= 5

# =============================================================================
# Finishing
# =============================================================================

# Decap first, then plain fill, in every free site
export FILL_CELLS = sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 \
                    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 \
                    sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1

# SRAM layouts for the GDS
export ADDITIONAL_GDS = $(foreach name,$(SRAM_NAMES),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(name).gds)

# =============================================================================
# Extraction
# =============================================================================

# The kit's OpenRCX rules from its Calibre decks: on run F1 the max rules gave
# the same capacitance and resistance as the sign-off extraction at
# ss_100C_1v60 within 0.4%, where the platform's rules gave 4% less
# capacitance, 20% less resistance and setup 0.57 ns better.
RCX_KIT_RULES       := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
export RCX_SLOW_RULES = $(RCX_KIT_RULES).max.calibre
export RCX_FAST_RULES = $(RCX_KIT_RULES).min.calibre
