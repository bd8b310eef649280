# Quanzhou-CMP flow settings

# Design
export DESIGN_NAME = qcmp
export PLATFORM    = asap7
ifeq ($(QCMP_ROOT),)
  export QCMP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
endif
export QCMP_HOOKS  = $(QCMP_ROOT)/flow/hooks
export NUM_CORES  ?= 4

# Cell libraries
# The first Vt named gives the flops and the clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Corners
# The SRAM has a typical view only; it is read in both corners.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Constraints
export SDC_FILE       ?= $(QCMP_ROOT)/constraints/qcmp_func.sdc
export QCMP_FUNC_SDC  ?= $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 937

# Synthesis
export VERILOG_FILES           = $(sort $(wildcard $(QCMP_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export CORNER                  = WC
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc

# Floorplan
export QCMP_UTILIZATION   = 0.53
export QCMP_ASPECT        = 1.3
# Core of release 1.0, sized for 53% at RTL freeze (die 195.588 x 150.120 um)
export QCMP_CORE_WIDTH    = 193.428
export QCMP_CORE_ROWS     = 548
export QCMP_SCAN_MASTER   = SDFHx1_ASAP7_75t_R
export PRE_FLOORPLAN_TCL  = $(QCMP_HOOKS)/floorplan.tcl
export FOOTPRINT_TCL      = $(QCMP_HOOKS)/pins.tcl
export POST_FLOORPLAN_TCL = $(QCMP_HOOKS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(QCMP_HOOKS)/macros.tcl
export MACRO_PLACE_HALO   = 1.0 1.0
export MACRO_ROWS_HALO_X  = 1.0
export MACRO_ROWS_HALO_Y  = 1.0
export PDN_TCL            = $(QCMP_HOOKS)/pdn.tcl
export POST_PDN_TCL       = $(QCMP_HOOKS)/post_pdn.tcl
export QCMP_SOUTH_BAND    = 21.6
export QCMP_BUMP_PITCH    = 50.0
export QCMP_BUMP_PAD      = 16.0
export QCMP_VIEWS         = $(QCMP_ROOT)/views
export QCMP_SUPPLY        = 0.70
export QCMP_SRAM_MW       = 3.0
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7

# Placement
export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_RESIZE_TCL         = $(QCMP_HOOKS)/scan_enable_free.tcl
export POST_RESIZE_TCL        = $(QCMP_HOOKS)/scan_enable_hold.tcl
# Scan chains are stitched by location once the flops have places
export POST_GLOBAL_PLACE_TCL  = $(QCMP_HOOKS)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL   = $(QCMP_HOOKS)/connect_supplies.tcl
# Long nets to the SRAM pins came out of routing 17% over the slew limit of
# their placement estimate, so design repair keeps 20% in hand.
export SLEW_MARGIN            = 20

# Clock tree
# The tree builder gives each root and each clock gate a tree of its own, and
# post_cts.tcl balances them. Port budgets follow the built tree, so timing
# repair runs in that hook after the SDC is read again.
export PRE_CTS_TCL            = $(QCMP_HOOKS)/pre_cts.tcl
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -balance_levels \
  -buf_list BUFx12f_ASAP7_75t_L -root_buf BUFx12f_ASAP7_75t_L
# Each SRAM branch starts on the first net above its g2 leaf that arrives
# this much earlier than the leaf (ps, at SS). From its feed through the wire,
# the clock gate and the pin buffer, the branch took about 205 ps at SS in the
# first placement with gated SRAM clocks.
export QCMP_SRAM_CLOCK_LEAD   = 220
export QCMP_PAD_THRESHOLD     = 15
export QCMP_PAD_STEP          = 35
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(QCMP_HOOKS)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 15
# Extraction cost the checker's worst paths about 20 ps against the flow's
# estimate after global route.
export SETUP_SLACK_MARGIN     = 20

# Routing
# The SRAM has no GDS in the kit, so the stream keeps its abstract cell empty.
# The roots select the clock ahead of the port reference pins, where the
# flow's metrics reports do not end.
export GDS_ALLOW_EMPTY     = fakeram_256x64
export SKIP_REPORT_METRICS = 1

# Clock split
# flow/clock_split.tcl gives a buffer beside the driver to the far loads of
# a clock net whose wire to a late port register's branch takes more than
# this at FF (ps), the loads within the radius (um) of that branch.
# Route-r3's clknet_1_1__leaf_clk_g0_regs took 54 ps; the next such net, 35.
export QCMP_SPLIT_WIRE_LIMIT = 40
export QCMP_SPLIT_RADIUS     = 25
# Least gain at FF (ps) for which a split buffer stays
export QCMP_SPLIT_GAIN       = 5

# ECO
# flow/eco.tcl repairs the routed database against extracted wires, but
# every signal net, the clock tree's too, is routed again after it, and the
# margins cover what that moves. Only a miss within them changes the layout,
# and the routed database stands as it is when nothing does.
# Slew: in eco-r7 a write-data net to SRAM b0_w0 went from under 299 ps on
# route-r7 to 322.7 ps at SS after the reroute, against the kit's 320 ps,
# where the ECO's 5% margin left it alone
export QCMP_ECO_SLEW_MARGIN  = 15
# Setup: eco-r7's worst func path read +6.3 ps at SS in the ECO session and
# +4.5 ps at sign-off, against release 1.0's +6.0 ps
export QCMP_ECO_SETUP_MARGIN = 10
# Test-mode hold: a capture path with more than 5 ps on route-r2 missed by
# 1.6 ps in eco-r3 once every net was routed again
export QCMP_ECO_HOLD_MARGIN  = 10
# Test-mode hold paths with less than the margin plus this window (ps) of
# slack are listed with their clock cells, so that the ECO counts its own
# clock moves (pads taken out, port registers moved, SRAM clock buffers)
# into their slack; the largest pad taken out in eco-r7 took 32.2 ps at SS.
# The ECO fails where a clock moves by more. Paths listed an endpoint, from
# different startpoints:
export QCMP_ECO_HOLD_WINDOW  = 40
export QCMP_ECO_HOLD_PATHS   = 4
# Functional hold: eco-r7 repaired with 10 ps in hand, so that every path
# read at least +10.0 ps in the ECO session; after the reroute its worst
# (an input port to a run port register, at FF) read -0.06 ps at sign-off. eco-r2 missed SRAM
# input hold by 1.7 ps at FF with a margin of 5 ps.
export QCMP_ECO_FUNC_HOLD_MARGIN = 20
# Delay that one more clock buffer adds at an SRAM clock pin after routing
# (ps, at SS), taken only where the SRAM's outputs have it and the setup
# margin as slack
export QCMP_ECO_SRAM_DELAY   = 30
# Port registers later than the mean of every clk register by more than
# this (ps, at SS or FF) are brought forward in the tree
export QCMP_ECO_PORT_LATE    = 22
# Port registers earlier than the port registers' own mean by more than this
# (ps, at SS or FF) move to a later leaf. In eco-r7, four control registers
# of run port 4 sat 34.9 ps before that mean at SS ahead of the ECO and
# 31.2 ps after it, against the specification's 30 ps.
export QCMP_ECO_PORT_EARLY   = 24
# Farthest move of a port register to an earlier leaf (um). The new wire
# has no extracted figure in the ECO: in eco-r4 moves of 51 to 71 um put
# 30 ps on the wire at FF, left the registers later than before and cost
# 11 ps of hold, where moves of up to 48 um came within 30 ps of the mean
export QCMP_ECO_PORT_REACH   = 40
# Leakage recovery (flow/recover.tcl) keeps these margins (ps) on every path
# that a changed cell touches, setup at SS and hold at FF, since the reroute
# after the ECO moves paths by several ps; hold keeps the functional repair's
# margin
export QCMP_RECOVER_SETUP_MARGIN = 20
export QCMP_RECOVER_HOLD_MARGIN  = 20

# Fix
# flow/eco_fix.tcl swaps threshold-voltage flavours on the ECO's routed
# result against its own extracted wires and changes no wire, so these
# margins (ps, and percent for slew) cover no reroute. Func setup keeps
# release 1.0's +6.0 ps at SS and func hold its +8.4 ps at FF; the test
# modes keep 7 ps, above release 1.0's +6.5 ps in capture at SS (with 5 ps,
# fix-r6 left a capture path at SS on +6.2 ps, whose two cells then took
# the slowest flavour in a trial of this margin). At most
# QCMP_FIX_MAX_SWAPS cells change.
export QCMP_FIX_SLEW_MARGIN      = 5
export QCMP_FIX_SETUP_MARGIN     = 8
export QCMP_FIX_HOLD_MARGIN      = 12
export QCMP_FIX_TEST_HOLD_MARGIN = 7
export QCMP_FIX_MAX_SWAPS        = 2000
# clk spread at SS (ps) that the stage brings the registers within, 2 ps
# inside the specification's 80 ps: fix-r4 read 80.3 ps
export QCMP_FIX_SKEW_LIMIT       = 78

# Reports
export PRE_FINAL_REPORT_TCL = $(QCMP_HOOKS)/layer_rc.tcl
