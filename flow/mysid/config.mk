export DESIGN_NAME     = mysid
export DESIGN_NICKNAME = mysid
export PLATFORM        = asap7

MYSID_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
export MYSID_FLOW = $(MYSID_ROOT)/flow/mysid

# SOURCES
export SYNTH_HDL_FRONTEND = slang
# The tile is a macro here. Its module stays a black box in synthesis, so the top's netlist
# does not wait for the tile's views.
export VERILOG_FILES ?= $(sort $(wildcard $(MYSID_ROOT)/rtl/*.sv))
export SYNTH_BLACKBOXES = mac_tile
export SDC_FILE       = $(MYSID_ROOT)/constraints/mysid.sdc
export MYSID_SDC      = $(SDC_FILE)

# MACROS
# MYSID_TILE_VIEWS = 0 leaves the tile's views out, for synthesis only.
export MYSID_TILE_VIEWS ?= 1
export MAC_TILE_VIEWS ?= $(MYSID_ROOT)/build/mac_tile/final
SRAM_LEFS  = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
SRAM_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
ifeq ($(MYSID_TILE_VIEWS),1)
TILE_LEF     = $(MAC_TILE_VIEWS)/mac_tile.lef
TILE_LIB_SS  = $(MAC_TILE_VIEWS)/mac_tile_ss.lib
TILE_LIB_FF  = $(MAC_TILE_VIEWS)/mac_tile_ff.lib
endif
export ADDITIONAL_LEFS = $(TILE_LEF) $(SRAM_LEFS)
export ADDITIONAL_LIBS = $(TILE_LIB_SS) $(SRAM_LIBS)

# CORNERS
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_LIB_SS) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_LIB_FF) $(SRAM_LIBS)

# SYNTHESIS
export ASAP7_USE_VT   = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
# Kept modules keep their cells' names, so the feeder fences find a slice's logic too.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# The platform sets DONT_USE_CELLS itself, hence the override. DFFHQx4 has no scan twin, and
# the fast RVT views lack arcs of the slow ones (STA-1111), so RVT serves only the clock gates.
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R
export DONT_USE_CELLS

# FLOORPLAN
ifeq ($(MYSID_TILE_VIEWS),1)
MYSID_PLAN = $(PYTHON_EXE) $(MYSID_FLOW)/floorplan.py --lef $(ADDITIONAL_LEFS)
export MYSID_PLAN_TEXT     = $(shell $(MYSID_PLAN))
export DIE_AREA            = $(shell $(MYSID_PLAN) --get die_area)
export CORE_AREA           = $(shell $(MYSID_PLAN) --get core_area)
endif
export MACRO_PLACEMENT_TCL = $(MYSID_FLOW)/macros.tcl
export TAPCELL_TCL         = $(MYSID_FLOW)/tapcell.tcl
export IO_CONSTRAINTS      = $(MYSID_FLOW)/pins.tcl
export PDN_TCL             = $(MYSID_FLOW)/pdn.tcl
export POST_PDN_TCL        = $(MYSID_FLOW)/post_pdn.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export POST_MACRO_PLACE_TCL = $(MYSID_FLOW)/keepouts.tcl
export MYSID_FENCES        ?= 1
export MYSID_FENCE_MEMBERS ?= u_feeder/u_slice<k>/* u_collector/u_slice<k>/*

# SCAN
# Flops become scan flops with the tile's own script, and the top's nine chains are stitched
# after the first global placement, before the pins are placed.
export POST_FLOORPLAN_TCL            = $(MYSID_ROOT)/flow/mac_tile/scan_replace.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(MYSID_FLOW)/scan_stitch.tcl

# PLACEMENT
export PLACE_DENSITY          = 0.45
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(MYSID_FLOW)/post_global_place.tcl
# Placement's repair buffers come without supply pins; the placed database has them joined.
export POST_DETAIL_PLACE_TCL  = $(MYSID_ROOT)/flow/common/supply_pins_stage.tcl
# repair_design works to 85% of the slew limit at every stage. Extraction read pins on long
# collector nets up to 7% over the 320 ps limit at SS where the flow's estimates saw them pass.
export SLEW_MARGIN            = 15

# CLOCK TREE
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(MYSID_FLOW)/pre_cts.tcl
export POST_CTS_TCL           = $(MYSID_FLOW)/post_cts.tcl
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L
export HOLD_SLACK_MARGIN      = 20
# Buffer removal in the tree stage's setup repair stopped on a trim buffer held dont_touch
# (ODB-0370); the ECO already repairs without it.
export SKIP_BUFFER_REMOVAL    = 1

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SKIP_REPORT_METRICS ?= 0
# From the tree on, every stage joins the cells' supply pins and stops on any left on no net
# (flow/common/supply_pins.tcl).
SUPPLY_PINS_HOOK = $(MYSID_ROOT)/flow/common/supply_pins_stage.tcl
export POST_GLOBAL_ROUTE_TCL = $(SUPPLY_PINS_HOOK)
export POST_DETAIL_ROUTE_TCL = $(SUPPLY_PINS_HOOK)
export POST_FILLCELL_TCL     = $(MYSID_ROOT)/flow/common/supply_pins_fill.tcl

# FINISH
# The tile's layout joins the SRAMs' (empty) and the cells' in the top's GDS.
export ADDITIONAL_GDS = $(MAC_TILE_VIEWS)/mac_tile.gds
export PRE_FINAL_REPORT_TCL = $(MYSID_FLOW)/pre_final_report.tcl

# ECO
# Margins of the timing ECO on the routed database (ps), against the flow's constraints at both corners
export ECO_SETUP_MARGIN ?= 5
export ECO_HOLD_MARGIN  ?= 10
# Clock pin slew that the ECO sizes and splits clock nets to, at SS (ps). Sign-off allows 60 ps at
# TT; on the routed top the worst leaf read 158.6 ps at SS and 152.2 ps at TT.
export ECO_CLOCK_SLEW   ?= 55
# SRAM clock pins. The aim holds the SRAM's own pin, while sign-off's worst pin on the net is the
# clock gate's output: 350.6 ps at the pin of u_sram_wgt and 464.2 ps at its gate on the routed
# top, read alike by the flow and by a session of the slow corner alone.
export ECO_MACRO_CLOCK_SLEW ?= 200
# Pin slew and capacitance margins (%) of the ECO's repair_design, which runs last on the
# extracted route. Sign-off found 11 pins up to 341.6 ps against 320 ps after an ECO that
# repaired slew only before its setup and hold repairs, with 5%.
export ECO_SLEW_MARGIN ?= 10
export ECO_CAP_MARGIN  ?= 10
