THREADS ?= 8
DESIGN_JSON ?= design.json
BUILD_DIR ?= build/vbp

# SPEED GRADE
# The clk_core period comes from the grade table of the functional constraints, and a grade other than
# 900 MHz has a settings file of its own that overrides the common one.
VBP_GRADE ?= 900
export VBP_GRADE
grade_period = $(shell awk -v grade=$(1) '$$1 == grade && $$2 == "{period" { print $$3 }' flow/func.sdc)
GRADE_PERIOD_PS := $(call grade_period,$(VBP_GRADE))
ifeq ($(GRADE_PERIOD_PS),)
$(error flow/func.sdc has no speed grade $(VBP_GRADE))
endif
GRADE_SETTINGS = flow/config.mk $(if $(filter-out 900,$(VBP_GRADE)),flow/config_$(VBP_GRADE).mk)

# SPARE CELLS
# A base for metal-only changes takes the spare settings on top of its grade's.
VBP_SPARES ?= 0
ifeq ($(VBP_SPARES),1)
GRADE_SETTINGS += flow/config_spare.mk
endif

# COMPACT OUTLINE
# Release 3.0 takes the settings of the compact outline on top of the spare base's.
VBP_COMPACT ?= 0
ifeq ($(VBP_COMPACT),1)
GRADE_SETTINGS += flow/config_compact.mk
endif

# THREE-TABLE OUTLINE
# Release 4.0 takes the settings of its own outline on top of the compact outline's.
VBP_SMALL ?= 0
ifeq ($(VBP_SMALL),1)
GRADE_SETTINGS += flow/config_small.mk
endif

include $(GRADE_SETTINGS)

export THREADS
export BUILD_DIR

# LIBRARIES
LIB_DIR = $(BUILD_DIR)/lib
NLDM_DIR = $(PLATFORM_DIR)/lib/NLDM
export SEQ_LIBS = $(foreach vt,$(VT_FLAVOURS),$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(CORNER)_nldm_220123.lib)
export LOGIC_LIBS = $(foreach vt,$(VT_FLAVOURS),$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(CORNER)_nldm_211120.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(CORNER)_nldm_220122.lib \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(CORNER)_nldm_211120.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(CORNER)_nldm_211120.lib)
export MACRO_LIB = $(LIB_DIR)/$(MACRO).lib
LIBS = $(SEQ_LIBS) $(LOGIC_LIBS) $(MACRO_LIB)

$(LIB_DIR)/%.lib: $(NLDM_DIR)/%.lib.gz
	@mkdir -p $(@D)
	zcat $< > $@

$(LIB_DIR)/%.lib: $(NLDM_DIR)/%.lib
	@mkdir -p $(@D)
	cp $< $@

# DESIGN FILES
export RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
export FUNC_SDC = flow/func.sdc
export SHIFT_SDC = flow/shift.sdc

# CONTENT STAMPS
# A stage reruns when the hash of its inputs changes, not when a file date does.
define stamp
	@mkdir -p $(@D)
	@{ $(foreach v,$(2),echo '$(v)=$($(v))';) sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F) changed"; fi
endef

OPENROAD = openroad -no_init -exit -threads $(THREADS)
OPENROAD_PYTHON = openroad -python -no_init -exit -threads $(THREADS)
LIB_VARS = VT_FLAVOURS CORNER MACRO PLATFORM_DIR

.PHONY: FORCE synth floorplan taps pdn scan global_place resize detail_place placed_timing place ci-place check-floorplan
FORCE:

# SYNTHESIS
SYNTH_VARS = $(LIB_VARS) TOP DONT_USE CLOCK_PS ABC_DELAY_PS ABC_DRIVER ABC_LOAD_FF TIE_HIGH TIE_LOW PASS_BUFFER RTL_FILES \
  $(if $(SYNTH_KEEP_MODULES),SYNTH_KEEP_MODULES)

$(BUILD_DIR)/synth.stamp: FORCE
	$(call stamp,$(RTL_FILES) $(DESIGN_JSON) flow/synth.tcl,$(SYNTH_VARS))

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/synth.stamp $(LIBS)
	yosys -c flow/synth.tcl > $(BUILD_DIR)/synth.log 2>&1 || { tail -20 $(BUILD_DIR)/synth.log; exit 1; }
	@grep -A1 "Chip area for module" $(BUILD_DIR)/synth_stat.txt

synth: $(BUILD_DIR)/1_synth.v

# FLOORPLAN
FLOORPLAN_VARS = $(LIB_VARS) SITE UTILIZATION NOTCH_CORNER_X BOX_AREA_MAX $(if $(FLOORPLAN_STYLE),FLOORPLAN_STYLE NOTCH_SHARE) MACRO_HALO CHANNEL_ROWS FINAL_STRIP SCAN_STRIP VALUE_STRIP COLUMN_MIN \
  PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL PIN_PITCH_TRACKS MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
  $(if $(CLOCK_PINS),CLOCK_PINS)

$(BUILD_DIR)/floorplan.stamp: $(BUILD_DIR)/1_synth.v FORCE
	$(call stamp,$< flow/libraries.tcl scripts/floorplan.py scripts/pins.py,$(FLOORPLAN_VARS))

$(BUILD_DIR)/2_1_floorplan.odb: $(BUILD_DIR)/floorplan.stamp
	$(OPENROAD_PYTHON) scripts/floorplan.py > $(BUILD_DIR)/floorplan.log 2>&1 || { tail -30 $(BUILD_DIR)/floorplan.log; exit 1; }
	$(OPENROAD_PYTHON) scripts/pins.py > $(BUILD_DIR)/pins.log 2>&1 || { tail -30 $(BUILD_DIR)/pins.log; exit 1; }
	@grep -h "^FLOORPLAN\|^PINS" $(BUILD_DIR)/floorplan.log $(BUILD_DIR)/pins.log

floorplan: $(BUILD_DIR)/2_1_floorplan.odb

# TAPS
TAPS_VARS = TAP_CELL TAP_DISTANCE MACRO_HALO ROW_MIN_WIDTH

$(BUILD_DIR)/taps.stamp: $(BUILD_DIR)/2_1_floorplan.odb FORCE
	$(call stamp,$< flow/taps.tcl,$(TAPS_VARS))

$(BUILD_DIR)/2_2_taps.odb: $(BUILD_DIR)/taps.stamp
	$(OPENROAD) flow/taps.tcl > $(BUILD_DIR)/taps.log 2>&1 || { tail -30 $(BUILD_DIR)/taps.log; exit 1; }

taps: $(BUILD_DIR)/2_2_taps.odb

# POWER GRID
PDN_VARS = RAIL_PITCH STRAP_PITCH_M5 STRAP_PITCH_M6 STRAP_PITCH_M7 MESH_PITCH MACRO_HALO TOP_SUPPLY_LAYER

$(BUILD_DIR)/pdn.stamp: $(BUILD_DIR)/2_2_taps.odb FORCE
	$(call stamp,$< flow/pdn.tcl,$(PDN_VARS))

$(BUILD_DIR)/2_3_pdn.odb: $(BUILD_DIR)/pdn.stamp
	$(OPENROAD) flow/pdn.tcl > $(BUILD_DIR)/pdn.log 2>&1 || { tail -30 $(BUILD_DIR)/pdn.log; exit 1; }

pdn: $(BUILD_DIR)/2_3_pdn.odb

# SCAN
SCAN_VARS = SCAN_CHAINS SCAN_CORE_CHAINS

$(BUILD_DIR)/scan.stamp: $(BUILD_DIR)/2_3_pdn.odb FORCE
	$(call stamp,$< scripts/scan.py,$(SCAN_VARS))

$(BUILD_DIR)/2_4_scan.odb: $(BUILD_DIR)/scan.stamp
	$(OPENROAD_PYTHON) scripts/scan.py replace > $(BUILD_DIR)/scan.log 2>&1 || { tail -30 $(BUILD_DIR)/scan.log; exit 1; }
	@grep "^SCAN" $(BUILD_DIR)/scan.log

scan: $(BUILD_DIR)/2_4_scan.odb

# TIMING SETUP
TIMING_FILES = flow/libraries.tcl flow/timing_setup.tcl flow/timing_check.tcl $(FUNC_SDC)
TIMING_VARS = $(LIB_VARS) VBP_GRADE DONT_USE MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER

# A warning that an SDC name matches nothing stops the flow.
define sdc_check
	@! grep -E "^\[WARNING STA-[0-9]+\] .*not found" $(1) || { echo "$(1): an SDC name matches nothing"; exit 1; }
endef

# GLOBAL PLACEMENT
# The chains are stitched by location once the flops have places.
GLOBAL_PLACE_VARS = $(TIMING_VARS) PLACE_DENSITY CELL_PADDING $(SCAN_VARS)

$(BUILD_DIR)/global_place.stamp: $(BUILD_DIR)/2_4_scan.odb FORCE
	$(call stamp,$< flow/global_place.tcl scripts/scan.py $(TIMING_FILES),$(GLOBAL_PLACE_VARS))

$(BUILD_DIR)/3_1_global_place.odb: $(BUILD_DIR)/global_place.stamp
	$(OPENROAD) flow/global_place.tcl > $(BUILD_DIR)/global_place.log 2>&1 || { tail -30 $(BUILD_DIR)/global_place.log; exit 1; }
	$(call sdc_check,$(BUILD_DIR)/global_place.log)
	$(OPENROAD_PYTHON) scripts/scan.py stitch > $(BUILD_DIR)/stitch.log 2>&1 || { tail -30 $(BUILD_DIR)/stitch.log; exit 1; }
	$(call sdc_check,$(BUILD_DIR)/stitch.log)
	@grep "^SCAN" $(BUILD_DIR)/stitch.log

global_place: $(BUILD_DIR)/3_1_global_place.odb

# RESIZE
# Spare cells join after the repair, so that it leaves their tie nets whole.
SPARE_VARS = SPARE_CLUSTER SPARE_TIE SPARE_GRID MACRO_HALO

$(BUILD_DIR)/resize.stamp: $(BUILD_DIR)/3_1_global_place.odb FORCE
	$(call stamp,$< flow/resize.tcl $(TIMING_FILES) $(if $(SPARE_CLUSTER),scripts/spares.py),$(TIMING_VARS) $(if $(SPARE_CLUSTER),$(SPARE_VARS)))

$(BUILD_DIR)/3_2_resize.odb: $(BUILD_DIR)/resize.stamp
	$(OPENROAD) flow/resize.tcl > $(BUILD_DIR)/resize.log 2>&1 || { tail -30 $(BUILD_DIR)/resize.log; exit 1; }
	$(call sdc_check,$(BUILD_DIR)/resize.log)
ifneq ($(SPARE_CLUSTER),)
	$(OPENROAD_PYTHON) scripts/spares.py > $(BUILD_DIR)/spares.log 2>&1 || { tail -30 $(BUILD_DIR)/spares.log; exit 1; }
	@grep "^SPARE" $(BUILD_DIR)/spares.log
endif

resize: $(BUILD_DIR)/3_2_resize.odb

# DETAILED PLACEMENT
$(BUILD_DIR)/detail_place.stamp: $(BUILD_DIR)/3_2_resize.odb FORCE
	$(call stamp,$< flow/detail_place.tcl,CELL_PADDING)

$(BUILD_DIR)/3_3_detail_place.odb: $(BUILD_DIR)/detail_place.stamp
	$(OPENROAD) flow/detail_place.tcl > $(BUILD_DIR)/detail_place.log 2>&1 || { tail -30 $(BUILD_DIR)/detail_place.log; exit 1; }

detail_place: $(BUILD_DIR)/3_3_detail_place.odb

# PLACED TIMING
$(BUILD_DIR)/placed_timing.stamp: $(BUILD_DIR)/3_3_detail_place.odb FORCE
	$(call stamp,$< flow/placed_timing.tcl $(TIMING_FILES),$(TIMING_VARS))

$(BUILD_DIR)/3_4_placed_timing.rpt: $(BUILD_DIR)/placed_timing.stamp
	$(OPENROAD) flow/placed_timing.tcl > $(BUILD_DIR)/placed_timing.log 2>&1 || { tail -30 $(BUILD_DIR)/placed_timing.log; exit 1; }
	$(call sdc_check,$(BUILD_DIR)/placed_timing.log)
	@grep "^TIMING" $(BUILD_DIR)/placed_timing.log

placed_timing: $(BUILD_DIR)/3_4_placed_timing.rpt

# TARGETS
place: $(BUILD_DIR)/3_4_placed_timing.rpt

ci-place: $(BUILD_DIR)/3_1_global_place.odb

check-floorplan: $(BUILD_DIR)/3_1_global_place.odb
	FLOW_SETTINGS="$(GRADE_SETTINGS)" $(OPENROAD_PYTHON) scripts/check_floorplan.py

# CORNERS
# The slow corner's lists above serve synthesis and placement; the fast and typical ones follow their names.
export TIMING_CORNERS = $(CORNER) $(FAST_CORNER)
export LIBS_$(CORNER) = $(SEQ_LIBS) $(LOGIC_LIBS)
export LIBS_$(FAST_CORNER) = $(subst _$(CORNER)_,_$(FAST_CORNER)_,$(SEQ_LIBS) $(LOGIC_LIBS))
export LIBS_$(TYPICAL_CORNER) = $(subst _$(CORNER)_,_$(TYPICAL_CORNER)_,$(SEQ_LIBS) $(LOGIC_LIBS))
CORNER_LIBS = $(LIBS_$(FAST_CORNER)) $(LIBS_$(TYPICAL_CORNER))

# Each stage after placement reports timing, cells and clock arrivals at the slow and fast corners, one
# session a corner.
define report
	@for corner in $(TIMING_CORNERS); do \
	  REPORT_STAGE=$(2) REPORT_DATABASE=$(1) REPORT_PARASITICS=$(3) REPORT_CORNER=$$corner \
	    $(OPENROAD) flow/report.tcl > $(BUILD_DIR)/$(2)_$$corner.rpt 2>&1 || { tail -30 $(BUILD_DIR)/$(2)_$$corner.rpt; exit 1; }; \
	  grep "^TIMING\|^CELLS\|^CLOCK" $(BUILD_DIR)/$(2)_$$corner.rpt; \
	done
endef
REPORT_FILES = flow/report.tcl flow/clock_report.tcl

.PHONY: cts cts_repair global_route detail_route finish gds views signoff

# CLOCK TREE
CTS_VARS = $(TIMING_VARS) MACRO CELL_PADDING CTS_ROOT_BUFFER CTS_BUFFERS CLOCK_WIRE_LAYER CLOCK_TRUNK_LAYERS \
  MACRO_CLOCK_LEAD_PS MACRO_CLOCK_GATES MACRO_CLOCK_BUFFER MACRO_BRANCH_GATES CLOCK_DELAY_BUFFER GATE_LEAD_LIMIT_PS \
  TRUNK_BUFFER CLOCK_BALANCE_PS MACRO_BRANCH_SPAN MACRO_BRANCH_REACH CLOCK_WIRE_RES CLOCK_WIRE_CAP CTS_SKEW_LIMIT_PS \
  CTS_INSERTION_LIMIT_PS $(if $(CLOCK_COLUMN_SPLITS),CLOCK_VALUE_TOP CLOCK_COLUMN_SPLITS GATE_LAG_LIMIT_PS)

$(BUILD_DIR)/cts.stamp: $(BUILD_DIR)/3_3_detail_place.odb FORCE
	$(call stamp,$< $(BUILD_DIR)/floorplan.json flow/cts.tcl flow/clock_report.tcl $(TIMING_FILES),$(CTS_VARS))

$(BUILD_DIR)/4_1_cts.odb: $(BUILD_DIR)/cts.stamp
	$(OPENROAD) flow/cts.tcl > $(BUILD_DIR)/cts.log 2>&1 || { tail -30 $(BUILD_DIR)/cts.log; exit 1; }
	$(call sdc_check,$(BUILD_DIR)/cts.log)
	@grep "^CTS\|^CLOCK" $(BUILD_DIR)/cts.log

cts: $(BUILD_DIR)/4_1_cts.odb

# TIMING REPAIR AFTER THE TREE
REPAIR_VARS = $(CTS_VARS) TIMING_CORNERS HOLD_CELLS SETUP_MARGIN_PS HOLD_MARGIN_PS HOLD_BUFFER_PERCENT SLEW_MARGIN_PCT \
  $(if $(LATE_CONSTRAINTS),LATE_CONSTRAINTS)

$(BUILD_DIR)/cts_repair.stamp: $(BUILD_DIR)/4_1_cts.odb FORCE
	$(call stamp,$< flow/cts_repair.tcl flow/corners.tcl $(REPORT_FILES) $(TIMING_FILES),$(REPAIR_VARS))

$(BUILD_DIR)/4_2_cts_repair.odb: $(BUILD_DIR)/cts_repair.stamp $(CORNER_LIBS)
	$(OPENROAD) flow/cts_repair.tcl > $(BUILD_DIR)/cts_repair.log 2>&1 || { tail -30 $(BUILD_DIR)/cts_repair.log; exit 1; }
	$(call sdc_check,$(BUILD_DIR)/cts_repair.log)
	$(call report,4_2_cts_repair.odb,cts_repair,placement)

cts_repair: $(BUILD_DIR)/4_2_cts_repair.odb

# GLOBAL ROUTE
GLOBAL_ROUTE_VARS = $(REPAIR_VARS) ROUTING_ADJUSTMENT ROUTE_REPAIR_SLEW_PS

$(BUILD_DIR)/global_route.stamp: $(BUILD_DIR)/4_2_cts_repair.odb FORCE
	$(call stamp,$< flow/global_route.tcl flow/corners.tcl $(REPORT_FILES) $(TIMING_FILES),$(GLOBAL_ROUTE_VARS))

$(BUILD_DIR)/5_1_global_route.odb: $(BUILD_DIR)/global_route.stamp $(CORNER_LIBS)
	$(OPENROAD) flow/global_route.tcl > $(BUILD_DIR)/global_route.log 2>&1 || { tail -30 $(BUILD_DIR)/global_route.log; exit 1; }
	$(call sdc_check,$(BUILD_DIR)/global_route.log)
	@sed -n '/Final congestion report/,/^Total/p' $(BUILD_DIR)/global_route.log | tail -14
	$(call report,5_1_global_route.odb,global_route,global_route)

global_route: $(BUILD_DIR)/5_1_global_route.odb

# DETAILED ROUTE
$(BUILD_DIR)/detail_route.stamp: $(BUILD_DIR)/5_1_global_route.odb FORCE
	$(call stamp,$< flow/detail_route.tcl,MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER FILL_CELLS)

$(BUILD_DIR)/5_2_detail_route.odb: $(BUILD_DIR)/detail_route.stamp
	$(OPENROAD) flow/detail_route.tcl > $(BUILD_DIR)/detail_route.log 2>&1 || { tail -30 $(BUILD_DIR)/detail_route.log; exit 1; }
	@grep "DRT-0199\|ANT-" $(BUILD_DIR)/detail_route.log | tail -3

detail_route: $(BUILD_DIR)/5_2_detail_route.odb

# FINISH
$(BUILD_DIR)/finish.stamp: $(BUILD_DIR)/5_3_eco.odb FORCE
	$(call stamp,$< flow/finish.tcl,TOP)

$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/finish.stamp
	$(OPENROAD) flow/finish.tcl > $(BUILD_DIR)/finish.log 2>&1 || { tail -30 $(BUILD_DIR)/finish.log; exit 1; }
	@grep "^FINISH" $(BUILD_DIR)/finish.log

finish: $(BUILD_DIR)/6_final.odb

# GDS
# The layer properties name the LEFs by absolute path. A relative one counts from the DEF's folder, and a
# wrong one loses the vias with a warning only.
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/$(MACRO).lef
GDS_CELLS = $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(subst VT,,$(vt))_220121a.gds)
export GDS_ALLOW_EMPTY = $(MACRO)

$(BUILD_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(GDS_LEFS),<lef-files>$(lef)</lef-files>)|' $< > $@

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/klayout.lyt flow/layout_units.py flow/layout_picture.py
	klayout -zz -rd design_name=$(TOP) -rd in_def=$(BUILD_DIR)/6_final.def -rd in_files="$(GDS_CELLS)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(BUILD_DIR)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BUILD_DIR)/gds.log 2>&1 || { tail -30 $(BUILD_DIR)/gds.log; exit 1; }
	$(OPENROAD_PYTHON) flow/layout_units.py >> $(BUILD_DIR)/gds.log 2>&1 || { tail -30 $(BUILD_DIR)/gds.log; exit 1; }
	klayout -zz -rd listing=$(BUILD_DIR)/layout_units.txt -rd picture=$(BUILD_DIR)/layout.png \
	  -r flow/layout_picture.py >> $(BUILD_DIR)/gds.log 2>&1 || { tail -30 $(BUILD_DIR)/gds.log; exit 1; }
	@grep "^PICTURE" $(BUILD_DIR)/gds.log
	@test $$(stat -c %s $(BUILD_DIR)/layout.png) -lt 204800 || { echo "layout.png is over 200 KB"; exit 1; }

gds: $(BUILD_DIR)/6_final.gds
