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

# ----------------------------------------------------------------------------
# Open tools for views, pictures, the stream merge and view timing
# ----------------------------------------------------------------------------

VIEWER           := openroad
VIEWER_RUN        = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -exit
STREAM           := klayout
STREAM_RUN        = $(STREAM) -zz
STA              := sta
STA_RUN           = $(STA) -no_init -no_splash -threads $(THREADS) -exit

# ----------------------------------------------------------------------------
# Simulation and equivalence
# ----------------------------------------------------------------------------

SIM              := poppy
EQUIV            := eqcheck
