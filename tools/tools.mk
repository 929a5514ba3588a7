# ============================================================================
# tools.mk : tool names, versions and flags
# ============================================================================

THREADS          ?= 8

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH            := gatesyn
SYNTH_RUN         = $(SYNTH) tools/synth.tcl

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------

PNR              := laypnr
PNR_RUN           = $(PNR) -no_init -no_splash -threads $(THREADS) -exit

# The router's own commands, for what OpenROAD's cannot ask (trunk layers
# and lengths), sourced by flow/layers.tcl.
export PNR_HOOKS := tools/pnr_hooks.tcl

# ----------------------------------------------------------------------------
# Open tools for the stream merge and timing
# ----------------------------------------------------------------------------

STREAM           := klayout
STREAM_RUN        = $(STREAM) -zz
STA              := sta
STA_RUN           = $(STA) -no_init -no_splash -threads $(THREADS) -exit

# The setup shares and the port path tables need sign-off's own timer, since
# the router's reads a port delay's reference register otherwise (README.rst,
# section 4).
TIMER            := openroad
TIMER_RUN         = $(TIMER) -no_init -no_splash -threads $(THREADS) -exit

# ----------------------------------------------------------------------------
# Simulation and equivalence
# ----------------------------------------------------------------------------

SIM              := poppy
EQUIV            := eqcheck
