# ============================================================================
# HAND-OFF VIEWS
# ============================================================================
# Views of both levels for the SoC, written from the final databases into VIEWS_DIR, read back
# by OpenROAD and sta, and listed in VIEWS_DIR/manifest.json. Like the checks, they are written
# from what is built; VIEWS_BUILD = 1 builds both levels first. Each stage's key holds the
# levels' final stamps, so a rebuilt level has its views written again.
FLOW_HOME  ?= /opt/orfs/flow
PYTHON_EXE ?= python3
OPENROAD   ?= openroad
STA        ?= sta
TILE_WORK  ?= build/mac_tile
TOP_WORK   ?= build/mysid

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

VIEWS_DIR   ?= build/views
VIEWS_WORK  ?= $(VIEWS_DIR:%/=%)_work
VIEWS_RUN   ?= views-$(shell git rev-parse --short HEAD)
VIEWS_BUILD ?= 0
# Every session of this step runs on two threads, whatever the machine has
VIEWS_THREADS := 2

VIEWS_TILE   = $(VIEWS_DIR)/mac_tile
VIEWS_TOP    = $(VIEWS_DIR)/mysid
VIEWS_STAMPS = $(VIEWS_WORK)/stamps
VIEWS_KEY    = $(PYTHON_EXE) flow/common/stage_key.py
VIEWS_TOOLS  = openroad=$(shell $(OPENROAD) -version 2>/dev/null) sta=$(shell $(STA) -version 2>/dev/null) \
               threads=$(VIEWS_THREADS)

# SOURCES
VIEWS_TILE_RESULTS = $(TILE_WORK)/results/asap7/mac_tile/base
VIEWS_TILE_FINAL   = $(TILE_WORK)/final
VIEWS_TOP_RESULTS  = $(TOP_WORK)/results/asap7/mysid/eco
VIEWS_TILE_DONE    = $(TILE_WORK)/stamps/abstract.done
VIEWS_TOP_DONE     = $(TOP_WORK)/stamps/eco.done
VIEWS_TILE_BUILT   = $(if $(filter 1,$(VIEWS_BUILD)),$(VIEWS_TILE_DONE))
VIEWS_TOP_BUILT    = $(if $(filter 1,$(VIEWS_BUILD)),$(VIEWS_TILE_DONE) $(VIEWS_TOP_DONE))

# SESSIONS
# Each session is the flow's run target in a work area of its own, so that logs stay out of
# the levels' builds. MYSID_TILE_VIEWS = 0 leaves the tile's views out of the top's settings,
# whose floorplan figures take about half a minute at every call; the sessions that time the
# top are given the tile's Liberty of their corner (VIEWS_LIBERTY).
VIEWS_TILE_RUN = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) run \
                 DESIGN_CONFIG=$(abspath flow/mac_tile/config.mk) WORK_HOME=$(abspath $(VIEWS_WORK))/mac_tile \
                 NUM_CORES=$(VIEWS_THREADS)
VIEWS_TOP_RUN  = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) run \
                 DESIGN_CONFIG=$(abspath flow/mysid/config.mk) WORK_HOME=$(abspath $(VIEWS_WORK))/mysid \
                 NUM_CORES=$(VIEWS_THREADS) MYSID_TILE_VIEWS=0
VIEWS_PYTHON   = $(OPENROAD) -python -no_splash -threads $(VIEWS_THREADS) -exit
VIEWS_LOGS     = $(VIEWS_WORK)/logs

VIEWS_CORNERS = slow typical fast
VIEWS_MODES   = func shift
views_suffix = $(patsubst slow,ss,$(patsubst typical,tt,$(patsubst fast,ff,$(1))))

.PHONY: views test-views clean-views

# ----------------------------------------------------------------------------
# MAC TILE
# ----------------------------------------------------------------------------
# Layout, abstract, Liberty and netlist as the tile-abstract stage wrote them
VIEWS_TILE_COPIES = $(VIEWS_TILE)/mac_tile.gds $(VIEWS_TILE)/mac_tile.lef $(VIEWS_TILE)/mac_tile.v \
                    $(VIEWS_TILE)/mac_tile_ss.lib $(VIEWS_TILE)/mac_tile_tt.lib $(VIEWS_TILE)/mac_tile_ff.lib

$(VIEWS_TILE_COPIES): $(VIEWS_TILE)/%: $(VIEWS_TILE_FINAL)/% $(VIEWS_TILE_BUILT)
	mkdir -p $(@D)
	cp $< $@.tmp
	mv $@.tmp $@

# Parasitics, one extraction corner a session
VIEWS_TILE_SPEF = $(VIEWS_CORNERS:%=$(VIEWS_STAMPS)/tile_spef_%)
VIEWS_TILE_SDC  = $(VIEWS_MODES:%=$(VIEWS_STAMPS)/tile_sdc_%)

$(VIEWS_TILE_SPEF:=.key): $(VIEWS_STAMPS)/tile_spef_%.key: $(VIEWS_TILE_BUILT) FORCE
	$(VIEWS_KEY) $@ --files flow/views/extract.tcl --after $(VIEWS_TILE_DONE) --values $(VIEWS_TOOLS) corner=$*

$(VIEWS_TILE_SPEF:=.done): $(VIEWS_STAMPS)/tile_spef_%.done: $(VIEWS_STAMPS)/tile_spef_%.key
	mkdir -p $(VIEWS_TILE)
	$(VIEWS_TILE_RUN) RUN_SCRIPT=$(abspath flow/views/extract.tcl) RUN_LOG_NAME_STEM=spef_$* \
	  VIEWS_ODB=$(abspath $(VIEWS_TILE_RESULTS))/6_final.odb VIEWS_CORNER=$* \
	  VIEWS_SPEF=$(abspath $(VIEWS_TILE))/mac_tile_$*.spef
	cp $< $@

# Constraints of each mode as sta reads them, port budgets resolved, at SS with the slow extraction
$(VIEWS_TILE_SDC:=.key): $(VIEWS_STAMPS)/tile_sdc_%.key: $(VIEWS_STAMPS)/tile_spef_slow.done FORCE
	$(VIEWS_KEY) $@ --files flow/views/constraints.tcl flow/views/liberty.tcl constraints/mac_tile.sdc \
	  constraints/mac_tile_$*.sdc --after $(VIEWS_TILE_DONE) $(VIEWS_STAMPS)/tile_spef_slow.done \
	  --values $(VIEWS_TOOLS) mode=$*

$(VIEWS_TILE_SDC:=.done): $(VIEWS_STAMPS)/tile_sdc_%.done: $(VIEWS_STAMPS)/tile_sdc_%.key
	$(VIEWS_TILE_RUN) RUN_SCRIPT=$(abspath flow/views/constraints.tcl) RUN_LOG_NAME_STEM=sdc_$* \
	  VIEWS_ODB=$(abspath $(VIEWS_TILE_RESULTS))/6_final.odb VIEWS_CORNER=slow \
	  VIEWS_SPEF=$(abspath $(VIEWS_TILE))/mac_tile_slow.spef VIEWS_MODE_SDC=$(abspath constraints/mac_tile_$*.sdc) \
	  VIEWS_SDC=$(abspath $(VIEWS_TILE))/mac_tile_$*.sdc
	cp $< $@

VIEWS_TILE_STAMPS = $(VIEWS_TILE_SPEF:=.done) $(VIEWS_TILE_SDC:=.done)

# ----------------------------------------------------------------------------
# TOP LEVEL
# ----------------------------------------------------------------------------
# Layout with the tiles merged, and the flow's netlist without physical cells
VIEWS_TOP_COPIES = $(VIEWS_TOP)/mysid.gds $(VIEWS_TOP)/mysid.v

$(VIEWS_TOP_COPIES): $(VIEWS_TOP)/mysid.%: $(VIEWS_TOP_RESULTS)/6_final.% $(VIEWS_TOP_BUILT)
	mkdir -p $(@D)
	cp $< $@.tmp
	mv $@.tmp $@

# Parasitics and constraints as for the tile
VIEWS_TOP_SPEF = $(VIEWS_CORNERS:%=$(VIEWS_STAMPS)/top_spef_%)
VIEWS_TOP_SDC  = $(VIEWS_MODES:%=$(VIEWS_STAMPS)/top_sdc_%)
VIEWS_TOP_LIB  = $(VIEWS_CORNERS:%=$(VIEWS_STAMPS)/top_lib_%)

$(VIEWS_TOP_SPEF:=.key): $(VIEWS_STAMPS)/top_spef_%.key: $(VIEWS_TOP_BUILT) FORCE
	$(VIEWS_KEY) $@ --files flow/views/extract.tcl --after $(VIEWS_TOP_DONE) --values $(VIEWS_TOOLS) corner=$*

$(VIEWS_TOP_SPEF:=.done): $(VIEWS_STAMPS)/top_spef_%.done: $(VIEWS_STAMPS)/top_spef_%.key
	mkdir -p $(VIEWS_TOP)
	$(VIEWS_TOP_RUN) RUN_SCRIPT=$(abspath flow/views/extract.tcl) RUN_LOG_NAME_STEM=spef_$* \
	  VIEWS_ODB=$(abspath $(VIEWS_TOP_RESULTS))/6_final.odb VIEWS_CORNER=$* \
	  VIEWS_SPEF=$(abspath $(VIEWS_TOP))/mysid_$*.spef
	cp $< $@

$(VIEWS_TOP_SDC:=.key): $(VIEWS_STAMPS)/top_sdc_%.key: $(VIEWS_STAMPS)/top_spef_slow.done \
                                                    $(VIEWS_TILE)/mac_tile_ss.lib FORCE
	$(VIEWS_KEY) $@ --files flow/views/constraints.tcl flow/views/liberty.tcl constraints/mysid.sdc \
	  constraints/mysid_$*.sdc $(VIEWS_TILE)/mac_tile_ss.lib \
	  --after $(VIEWS_TOP_DONE) $(VIEWS_STAMPS)/top_spef_slow.done --values $(VIEWS_TOOLS) mode=$*

$(VIEWS_TOP_SDC:=.done): $(VIEWS_STAMPS)/top_sdc_%.done: $(VIEWS_STAMPS)/top_sdc_%.key
	$(VIEWS_TOP_RUN) RUN_SCRIPT=$(abspath flow/views/constraints.tcl) RUN_LOG_NAME_STEM=sdc_$* \
	  VIEWS_ODB=$(abspath $(VIEWS_TOP_RESULTS))/6_final.odb VIEWS_CORNER=slow \
	  VIEWS_LIBERTY=$(abspath $(VIEWS_TILE))/mac_tile_ss.lib \
	  VIEWS_SPEF=$(abspath $(VIEWS_TOP))/mysid_slow.spef VIEWS_MODE_SDC=$(abspath constraints/mysid_$*.sdc) \
	  VIEWS_SDC=$(abspath $(VIEWS_TOP))/mysid_$*.sdc
	cp $< $@

# The timing models' constraints: the flow's own setting (functional clocks, scan and test
# controls free), as for the tile's views, written out and then without drivers
$(VIEWS_STAMPS)/top_model_sdc.key: $(VIEWS_STAMPS)/top_spef_slow.done $(VIEWS_TILE)/mac_tile_ss.lib FORCE
	$(VIEWS_KEY) $@ --files flow/views/constraints.tcl flow/views/liberty.tcl constraints/mysid.sdc \
	  $(VIEWS_TILE)/mac_tile_ss.lib --after $(VIEWS_TOP_DONE) $(VIEWS_STAMPS)/top_spef_slow.done \
	  --values $(VIEWS_TOOLS)

$(VIEWS_STAMPS)/top_model_sdc.done: $(VIEWS_STAMPS)/top_model_sdc.key
	$(VIEWS_TOP_RUN) RUN_SCRIPT=$(abspath flow/views/constraints.tcl) RUN_LOG_NAME_STEM=sdc_model \
	  VIEWS_ODB=$(abspath $(VIEWS_TOP_RESULTS))/6_final.odb VIEWS_CORNER=slow \
	  VIEWS_LIBERTY=$(abspath $(VIEWS_TILE))/mac_tile_ss.lib \
	  VIEWS_SPEF=$(abspath $(VIEWS_TOP))/mysid_slow.spef VIEWS_MODE_SDC=$(abspath constraints/mysid.sdc) \
	  VIEWS_SDC=$(abspath $(VIEWS_WORK))/mysid_flow.sdc VIEWS_MODEL_SDC=$(abspath $(VIEWS_WORK))/mysid_model.sdc
	cp $< $@

# Timing models, one corner a session, each with its corner's extraction and tile view
$(VIEWS_TOP_LIB:=.key): $(VIEWS_STAMPS)/top_lib_%.key: $(VIEWS_STAMPS)/top_spef_%.done \
                                                    $(VIEWS_STAMPS)/top_model_sdc.done $(VIEWS_TILE_COPIES) FORCE
	$(VIEWS_KEY) $@ --files flow/views/timing_model.tcl flow/views/liberty.tcl flow/common/derated_checks.tcl \
	  $(VIEWS_TILE)/mac_tile_$(call views_suffix,$*).lib \
	  --after $(VIEWS_TOP_DONE) $(VIEWS_STAMPS)/top_spef_$*.done $(VIEWS_STAMPS)/top_model_sdc.done \
	  --values $(VIEWS_TOOLS) corner=$*

$(VIEWS_TOP_LIB:=.done): $(VIEWS_STAMPS)/top_lib_%.done: $(VIEWS_STAMPS)/top_lib_%.key
	$(VIEWS_TOP_RUN) RUN_SCRIPT=$(abspath flow/views/timing_model.tcl) RUN_LOG_NAME_STEM=lib_$* \
	  VIEWS_ODB=$(abspath $(VIEWS_TOP_RESULTS))/6_final.odb VIEWS_CORNER=$* \
	  VIEWS_LIBERTY=$(abspath $(VIEWS_TILE))/mac_tile_$(call views_suffix,$*).lib \
	  VIEWS_SPEF=$(abspath $(VIEWS_TOP))/mysid_$*.spef VIEWS_MODEL_SDC=$(abspath $(VIEWS_WORK))/mysid_model.sdc \
	  VIEWS_LIB=$(abspath $(VIEWS_TOP))/mysid_$(call views_suffix,$*).lib
	cp $< $@

# Abstract with the reserved M6 tracks open over the tile row (flow/views/abstract_lef.py)
$(VIEWS_STAMPS)/top_lef.key: $(VIEWS_TOP_BUILT) FORCE
	$(VIEWS_KEY) $@ --files flow/views/abstract_lef.py --after $(VIEWS_TILE_DONE) $(VIEWS_TOP_DONE) \
	  --values $(VIEWS_TOOLS)

$(VIEWS_STAMPS)/top_lef.done: $(VIEWS_STAMPS)/top_lef.key
	mkdir -p $(VIEWS_TOP) $(VIEWS_LOGS)
	$(VIEWS_PYTHON) flow/views/abstract_lef.py --odb $(VIEWS_TOP_RESULTS)/6_final.odb \
	  --tile-odb $(VIEWS_TILE_RESULTS)/6_final.odb --raw $(VIEWS_WORK)/mysid_raw.lef \
	  --lef $(VIEWS_TOP)/mysid.lef 2>&1 | tee $(VIEWS_LOGS)/mysid_lef.log
	cp $< $@

# Netlist for LVS: taps, fill and decap cells with their supply pins
$(VIEWS_STAMPS)/top_netlist.key: $(VIEWS_TOP_BUILT) FORCE
	$(VIEWS_KEY) $@ --files flow/views/netlist.tcl --after $(VIEWS_TOP_DONE) --values $(VIEWS_TOOLS)

$(VIEWS_STAMPS)/top_netlist.done: $(VIEWS_STAMPS)/top_netlist.key
	mkdir -p $(VIEWS_TOP)
	$(VIEWS_TOP_RUN) RUN_SCRIPT=$(abspath flow/views/netlist.tcl) RUN_LOG_NAME_STEM=netlist \
	  VIEWS_ODB=$(abspath $(VIEWS_TOP_RESULTS))/6_final.odb VIEWS_NETLIST=$(abspath $(VIEWS_TOP))/mysid_physical.v
	cp $< $@

VIEWS_TOP_STAMPS = $(VIEWS_TOP_SPEF:=.done) $(VIEWS_TOP_SDC:=.done) $(VIEWS_TOP_LIB:=.done) \
                   $(VIEWS_STAMPS)/top_lef.done $(VIEWS_STAMPS)/top_netlist.done

# ----------------------------------------------------------------------------
# READ-BACK AND MANIFEST
# ----------------------------------------------------------------------------
# The manifest is written only once every view has been read back
VIEWS_READ_BACK = $(PYTHON_EXE) flow/views/read_back.py --flow $(FLOW_HOME) --openroad $(OPENROAD) --sta $(STA) \
                  --threads $(VIEWS_THREADS)

$(VIEWS_STAMPS)/read_back.done: $(VIEWS_TILE_COPIES) $(VIEWS_TOP_COPIES) $(VIEWS_TILE_STAMPS) $(VIEWS_TOP_STAMPS) \
                                flow/views/read_back.py
	mkdir -p $(VIEWS_LOGS)
	$(VIEWS_READ_BACK) --views $(VIEWS_DIR) --work $(VIEWS_WORK)/read_back 2>&1 | tee $(VIEWS_LOGS)/read_back.log
	touch $@

$(VIEWS_STAMPS)/manifest.key: FORCE
	$(VIEWS_KEY) $@ --files flow/views/manifest.py --values run=$(VIEWS_RUN)

$(VIEWS_DIR)/manifest.json: $(VIEWS_STAMPS)/manifest.key $(VIEWS_STAMPS)/read_back.done
	$(PYTHON_EXE) flow/views/manifest.py --views $(VIEWS_DIR) --run $(VIEWS_RUN) --out $@ \
	  --source $(VIEWS_TILE_RESULTS)/6_final.odb $(VIEWS_TOP_RESULTS)/6_final.odb

views: $(VIEWS_DIR)/manifest.json

# The read-back on a copy of the views with a truncated Liberty passes only if it fails
test-views: $(VIEWS_DIR)/manifest.json
	$(PYTHON_EXE) flow/views/bad_input.py --views $(VIEWS_DIR) --work $(VIEWS_WORK)/bad_input \
	  -- $(VIEWS_READ_BACK)

clean-views:
	rm -rf $(VIEWS_DIR) $(VIEWS_WORK)

FORCE:
