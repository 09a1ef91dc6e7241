# -----------------------------------------------------------------------------
# back_end.mk: clock tree, routing and finishing settings
# -----------------------------------------------------------------------------

# =============================================================================
# Clock tree
# =============================================================================

export CTS_BUF_LIST         = sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
export CTS_CLUSTER_SIZE     ?= 30
export CTS_CLUSTER_DIAMETER ?= 100
# Setup read 1.1 ns worse on global routes than on the placement estimate,
# mostly on the engines' long multiplier paths, so repair after the tree aims
# at a margin.
export SETUP_SLACK_MARGIN = 0.50
export HOLD_SLACK_MARGIN  = 0.10

# =============================================================================
# Routing
# =============================================================================

# Capacity reductions on met1 to met4 for global routing. With 0.2 on every
# layer the global routes fit but loaded met1 so that detailed routing kept
# 50,000 violations (38,000 met1 shorts) after three passes; with 0.45 and
# 0.35 on met1 and met2 the central strip overflowed in 122 cells.
export GRT_ADJUST ?= 0.35 0.30 0.10 0.10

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
