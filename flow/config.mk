# ============================================================================
# config.mk : layout settings by stage, as ORFS variables
# ============================================================================

export DESIGN_NAME             = bluebottle_mcf
export PLATFORM                = asap7
export PLATFORM_DIR           ?= $(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Fixed from the synthesis of the full RTL (59,584 cells): 9,312 um2 of
# cells and 17,434 um2 of macros at 63% of the L shape give 158.73 um, and
# 158.76 um on whole rows.
# Empty, the height follows the netlist.
export DIE_HEIGHT             ?= 158.76
export CORE_UTILIZATION        = 63
export MACRO_ROWS_HALO_X       = 2
export MACRO_ROWS_HALO_Y       = 2
export IO_PLACER_H             = M4
export IO_PLACER_V             = M5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY           = 0.60
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

# The trunk from the pin to the region taps: three hops of equal length on
# every branch, driven by the largest buffer on the fastest threshold.
export TRUNK_BUF               = BUFx16f_ASAP7_75t_SL
export TRUNK_HOPS              = 3

# Delay from each tap to its registers' mean arrival, slow and fast corner:
# a little over the deepest region's own on LVT levels (187 to 200 ps and
# 112 to 119 ps on trial layouts at densities 0.60 and 0.62).
export REGION_DELAY            = 200 120
# Subtrees on LVT with SLVT leaf buffers: 326 ps of mean arrival at SS
# after the tree against 363 on RVT. RVT levels above SLVT leaves (flow 7)
# cost 10 ps of mean and saved no clock power.
export CTS_BUF_LIST            = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ROOT_BUF            = BUFx16f_ASAP7_75t_L
export CTS_LEAF_BUF            = BUFx12f_ASAP7_75t_SL
export CTS_MAX_SLEW            = 50
export CTS_MAX_SKEW            = 25
export SETUP_SLACK_MARGIN      = 10
export HOLD_SLACK_MARGIN       = 8.5
export CORNERS                 = slow fast

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER       = M2
export MIN_CLK_ROUTING_LAYER   = M4
export MAX_ROUTING_LAYER       = M7
export ROUTING_LAYER_ADJUSTMENTS = M2 0.40 M3 0.25 M4 0.10 M5 0.10 M6 0.10 M7 0.10

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

export GDS_ALLOW_EMPTY         = fake.*
