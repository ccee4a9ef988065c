# FUNCTIONAL ECO FOR RELEASE 1.1
# The patches in eco/ go onto a copy of the sources, which is synthesized with the settings of 1.0. The changed
# registers' cones are copied into the routed 1.0 database, and the ECO stage of the flow repairs and routes what
# they cost. Nothing here writes to the 1.0 build.
ECO1_DIR = build/vbp_eco1
ECO1_SOURCE = $(ECO1_DIR)/src
ECO1_PATCHES = eco/01_tage_fallback.patch eco/02_tage_fallback_bench.patch
ECO1_RTL_FILES = $(addprefix $(ECO1_SOURCE)/,$(RTL_FILES))
ECO1_INPUTS = $(shell find rtl tb model tests -type f | sort) design.json

# The ECO repairs against the model's constraints, with no driving cell on the data ports, so that the
# delivered Liberty keeps the hold margin at a zero minimum input delay. A driver only slows an input path, so
# sign-off's constraints then hold as well. The margin is 3 ps over the flow's 5 ps, since a session with both
# corners loaded takes the port budgets against the slow corner's reference register.
ECO1_HOLD_MARGIN_PS = 8
ECO1_VARS = $(ECO_VARS) ECO1_HOLD_MARGIN_PS CELL_PADDING FILL_CELLS

.PHONY: eco1 eco1-views eco1-signoff

# The rules below build the ECO. A make that runs with the ECO's folder as its build folder, for the views,
# leaves them out.
ifneq ($(BUILD_DIR),$(ECO1_DIR))

# PATCHED SOURCES
$(ECO1_DIR)/source.stamp: FORCE
	$(call stamp,$(ECO1_PATCHES) $(ECO1_INPUTS) scripts/eco_source.py,)

$(ECO1_SOURCE)/design.json: $(ECO1_DIR)/source.stamp
	python3 scripts/eco_source.py $(ECO1_SOURCE) $(ECO1_PATCHES)

# SYNTHESIS
$(ECO1_DIR)/synth.stamp: $(ECO1_SOURCE)/design.json FORCE
	$(call stamp,$(ECO1_RTL_FILES) flow/synth.tcl,$(SYNTH_VARS))

$(ECO1_DIR)/1_synth.v: $(ECO1_DIR)/synth.stamp $(LIBS)
	BUILD_DIR=$(ECO1_DIR) RTL_FILES="$(ECO1_RTL_FILES)" yosys -c flow/synth.tcl > $(ECO1_DIR)/synth.log 2>&1 \
	  || { tail -20 $(ECO1_DIR)/synth.log; exit 1; }
	@grep -A1 "Chip area for module" $(ECO1_DIR)/synth_stat.txt

# CONE COPY
# Both netlists go to JSON for the cone comparison; the cells stay black boxes.
define netlist_json
	yosys -q -p "$(foreach lib,$(SEQ_LIBS) $(LOGIC_LIBS) $(MACRO_LIB),read_liberty -lib $(lib);) \
	  read_verilog $(1); write_json $(2)" >> $(ECO1_DIR)/cones.log 2>&1 || { tail -20 $(ECO1_DIR)/cones.log; exit 1; }
endef

$(ECO1_DIR)/cones.stamp: $(ECO1_DIR)/1_synth.v FORCE
	$(call stamp,$(BUILD_DIR)/1_synth.v $(ECO1_DIR)/1_synth.v $(BUILD_DIR)/6_final.odb scripts/eco_cones.py,\
	  $(LIB_VARS) MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER CELL_PADDING FILL_CELLS)

$(ECO1_DIR)/5_2_detail_route.odb: $(ECO1_DIR)/cones.stamp $(BUILD_DIR)/6_final.odb
	@rm -f $(ECO1_DIR)/cones.log
	$(call netlist_json,$(BUILD_DIR)/1_synth.v,$(ECO1_DIR)/synth_start.json)
	$(call netlist_json,$(ECO1_DIR)/1_synth.v,$(ECO1_DIR)/synth_patched.json)
	BUILD_DIR=$(ECO1_DIR) ECO_START=$(BUILD_DIR)/6_final.odb ECO_OLD_NETLIST=$(ECO1_DIR)/synth_start.json \
	  ECO_NEW_NETLIST=$(ECO1_DIR)/synth_patched.json $(OPENROAD_PYTHON) scripts/eco_cones.py >> $(ECO1_DIR)/cones.log 2>&1 \
	  || { grep "^ECO" $(ECO1_DIR)/cones.log; tail -20 $(ECO1_DIR)/cones.log; exit 1; }
	@grep "^ECO [a-z]*:" $(ECO1_DIR)/cones.log

# REPAIR AND ROUTE
# The ECO stage of 1.0 runs unchanged on the patched database, in the ECO's own folder.
$(ECO1_DIR)/eco.stamp: $(ECO1_DIR)/5_2_detail_route.odb $(ECO1_DIR)/func_model.sdc FORCE
	$(call stamp,$(ECO1_DIR)/5_2_detail_route.odb $(ECO1_DIR)/func_model.sdc flow/eco.tcl flow/corners.tcl \
	  $(TIMING_FILES),$(ECO1_VARS))

$(ECO1_DIR)/5_3_eco.odb: $(ECO1_DIR)/eco.stamp $(CORNER_LIBS)
	BUILD_DIR=$(ECO1_DIR) FUNC_SDC=$(ECO1_DIR)/func_model.sdc ECO_HOLD_MARGIN_PS=$(ECO1_HOLD_MARGIN_PS) ECO_STEP=measure \
	  $(OPENROAD) flow/eco.tcl > $(ECO1_DIR)/eco_before.log 2>&1 || { tail -30 $(ECO1_DIR)/eco_before.log; exit 1; }
	$(call sdc_check,$(ECO1_DIR)/eco_before.log)
	BUILD_DIR=$(ECO1_DIR) FUNC_SDC=$(ECO1_DIR)/func_model.sdc ECO_HOLD_MARGIN_PS=$(ECO1_HOLD_MARGIN_PS) ECO_STEP=repair \
	  $(OPENROAD) flow/eco.tcl > $(ECO1_DIR)/eco.log 2>&1 || { tail -30 $(ECO1_DIR)/eco.log; exit 1; }
	$(call sdc_check,$(ECO1_DIR)/eco.log)
	@grep -h "^ECO" $(ECO1_DIR)/eco_before.log $(ECO1_DIR)/eco.log

# FINISH AND GDS
$(ECO1_DIR)/finish.stamp: $(ECO1_DIR)/5_3_eco.odb FORCE
	$(call stamp,$< flow/finish.tcl,TOP)

$(ECO1_DIR)/6_final.odb: $(ECO1_DIR)/finish.stamp
	BUILD_DIR=$(ECO1_DIR) $(OPENROAD) flow/finish.tcl > $(ECO1_DIR)/finish.log 2>&1 \
	  || { tail -30 $(ECO1_DIR)/finish.log; exit 1; }
	@grep "^FINISH" $(ECO1_DIR)/finish.log

$(ECO1_DIR)/klayout.lyt: $(BUILD_DIR)/klayout.lyt
	cp $< $@

$(ECO1_DIR)/6_final.gds: $(ECO1_DIR)/6_final.odb $(ECO1_DIR)/klayout.lyt flow/layout_units.py flow/layout_picture.py
	klayout -zz -rd design_name=$(TOP) -rd in_def=$(ECO1_DIR)/6_final.def -rd in_files="$(GDS_CELLS)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(ECO1_DIR)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO1_DIR)/gds.log 2>&1 || { tail -30 $(ECO1_DIR)/gds.log; exit 1; }
	BUILD_DIR=$(ECO1_DIR) $(OPENROAD_PYTHON) flow/layout_units.py >> $(ECO1_DIR)/gds.log 2>&1 \
	  || { tail -30 $(ECO1_DIR)/gds.log; exit 1; }
	klayout -zz -rd listing=$(ECO1_DIR)/layout_units.txt -rd picture=$(ECO1_DIR)/layout.png \
	  -r flow/layout_picture.py >> $(ECO1_DIR)/gds.log 2>&1 || { tail -30 $(ECO1_DIR)/gds.log; exit 1; }

eco1: $(ECO1_DIR)/6_final.gds

# VIEWS
# The view rules of 1.0 run with the ECO's folder as the build folder. The GDS is made above and is not
# remade there.
# The ECO keeps pins and outline, so its abstract must equal that of 1.0.
$(ECO1_DIR)/views.done: $(ECO1_DIR)/6_final.gds $(VIEWS_DIR)/views.stamp
	rm -f $(ECO1_DIR)/views/views.stamp
	$(MAKE) BUILD_DIR=$(ECO1_DIR) -o $(ECO1_DIR)/6_final.gds views
	diff -u $(VIEWS_DIR)/$(TOP).lef $(ECO1_DIR)/views/$(TOP).lef > $(ECO1_DIR)/views/lef.diff \
	  || { head -20 $(ECO1_DIR)/views/lef.diff; echo "the ECO's abstract differs from that of 1.0"; exit 1; }
	@echo "ECO abstract: $(ECO1_DIR)/views/$(TOP).lef equals $(VIEWS_DIR)/$(TOP).lef"
	touch $@

eco1-views: $(ECO1_DIR)/views.done

endif
