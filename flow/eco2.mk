# METAL-ONLY ECO FOR RELEASE 2.1
# The weak-provider rule goes into the routed spare base of the 1.0 GHz grade by metal only. The gates of the
# change stand in a short netlist, which is mapped onto the nearest free spares. Only the nets whose pins
# change are routed again, on M2 to M4, and every other wire stays as it was. The sources are those of 2.0
# with the patches of 2.1 on top, and their synthesis is the reference of the equivalence check.
ECO2_DIR = build/vbp_eco2
ECO2_SOURCE = $(ECO2_DIR)/src
ECO2_PATCHES = $(ECO1_PATCHES) eco/03_weak_override.patch eco/04_weak_override_bench.patch
ECO2_NETLIST = eco/05_weak_override_eco.v
ECO2_START = $(SPARE_DIR)/6_final.odb
ECO2_LAYERS = M2-M4
ECO2_MAKE = $(MAKE) BUILD_DIR=$(ECO2_DIR) DESIGN_JSON=$(ECO2_SOURCE)/design.json VBP_GRADE=$(GRADE) VBP_SPARES=1 \
  LIMITS=signoff/vbp_$(GRADE).limits.toml VIEW_CONFIG="signoff/vbp.common.toml signoff/vbp_eco2.toml" \
  SIGNOFF_DIR=build/signoff/vbp_eco2
ECO2_CHECKS = CHECK_BUILD=$(ECO2_DIR) CHECK_WORK=build/checks/vbp_eco2 VBP_GRADE=$(GRADE) VBP_SPARES=1

.PHONY: eco2-source eco2 eco2-views eco2-checks

ifeq ($(BUILD_DIR),build/vbp)

# PATCHED SOURCES
$(ECO2_DIR)/source.stamp: FORCE
	$(call stamp,$(ECO2_PATCHES) $(ECO1_INPUTS) scripts/eco_source.py flow/func.sdc,GRADE)

$(ECO2_SOURCE)/design.json: $(ECO2_DIR)/source.stamp
	python3 scripts/eco_source.py --period-ps $(call grade_period,$(GRADE)) $(ECO2_SOURCE) $(ECO2_PATCHES)

eco2-source: $(ECO2_SOURCE)/design.json

# BENCH OF 2.1 ON THE RTL OF 2.0
# The patched bench with the 1.1 patches alone must fail its run weak, as 2.0 overrides with a weak provider.
ON_2_0_DIR = build/vbp_eco2_on_2_0

.PHONY: bench-eco2-on-2-0
bench-eco2-on-2-0:
	python3 scripts/eco_source.py --period-ps $(call grade_period,$(GRADE)) $(ON_2_0_DIR)/src $(ECO1_PATCHES) \
	  eco/04_weak_override_bench.patch
	sed 's#^design = .*#design = "$(ON_2_0_DIR)/src/design.json"#' signoff/vbp_eco2.toml > $(ON_2_0_DIR)/vbp_eco2.toml
	-signoff run $(ON_2_0_DIR)/vbp_eco2.toml -j $(THREADS) --only lock,design,bench --out build/signoff-eco2-on-2-0 \
	  > $(ON_2_0_DIR)/bench.txt 2>&1
	cat $(ON_2_0_DIR)/bench.txt
	@grep -q "fail run/test=weak," $(ON_2_0_DIR)/bench.txt \
	  || { echo "bench-eco2-on-2-0: run weak did not fail on the RTL of 2.0"; exit 1; }
	@echo "bench-eco2-on-2-0: run weak failed on the RTL of 2.0, as it should"

# SYNTHESIS
# The flow's synthesis of the patched sources with the grade's settings, which the ECO does not use.
$(ECO2_DIR)/1_synth.v: $(ECO2_SOURCE)/design.json FORCE
	$(ECO2_MAKE) synth

# MAPPING
# The spare base is made by a make of its own, so the mapping waits for that make.
$(ECO2_DIR)/map.stamp: spare FORCE
	$(call stamp,$(ECO2_START) $(ECO2_NETLIST) scripts/eco_spares.py,ECO2_LAYERS)

$(ECO2_DIR)/6_1_mapped.odb: $(ECO2_DIR)/map.stamp
	yosys -q -p "$(foreach lib,$(SEQ_LIBS) $(LOGIC_LIBS),read_liberty -lib $(lib);) read_verilog $(ECO2_NETLIST); \
	  write_json $(ECO2_DIR)/eco_netlist.json" > $(ECO2_DIR)/map.log 2>&1 || { tail -20 $(ECO2_DIR)/map.log; exit 1; }
	ECO_START=$(ECO2_START) ECO_NETLIST_JSON=$(ECO2_DIR)/eco_netlist.json ECO_PATCHED=$@ \
	  ECO_NETS=$(ECO2_DIR)/eco_nets.txt ECO_MAPPING=$(ECO2_DIR)/eco_mapping.txt ECO_LAYERS=M1-$(lastword $(subst -, ,$(ECO2_LAYERS))) \
	  $(OPENROAD_PYTHON) scripts/eco_spares.py >> $(ECO2_DIR)/map.log 2>&1 || { grep "^ECO" $(ECO2_DIR)/map.log; exit 1; }
	@grep "^ECO" $(ECO2_DIR)/map.log

# ROUTE
$(ECO2_DIR)/route.stamp: $(ECO2_DIR)/6_1_mapped.odb FORCE
	$(call stamp,$< $(ECO2_DIR)/eco_nets.txt scripts/eco_route.py,ECO2_LAYERS)

$(ECO2_DIR)/5_3_eco.odb: $(ECO2_DIR)/route.stamp
	ECO_ROUTE_INPUT=$(ECO2_DIR)/6_1_mapped.odb ECO_ROUTE_NETS=$(ECO2_DIR)/eco_nets.txt ECO_ROUTE_OUTPUT=$@ \
	  ECO_ROUTE_LAYERS="$(ECO2_LAYERS)"\
	  $(OPENROAD_PYTHON) scripts/eco_route.py > $(ECO2_DIR)/route.log 2>&1 || { grep "^ECO" $(ECO2_DIR)/route.log; tail -20 $(ECO2_DIR)/route.log; exit 1; }
	@grep "^ECO" $(ECO2_DIR)/route.log

# FINISH AND GDS
$(ECO2_DIR)/finish.stamp: $(ECO2_DIR)/5_3_eco.odb FORCE
	$(call stamp,$< flow/finish.tcl,TOP)

$(ECO2_DIR)/6_final.odb: $(ECO2_DIR)/finish.stamp
	BUILD_DIR=$(ECO2_DIR) $(OPENROAD) flow/finish.tcl > $(ECO2_DIR)/finish.log 2>&1 \
	  || { tail -30 $(ECO2_DIR)/finish.log; exit 1; }
	@grep "^FINISH" $(ECO2_DIR)/finish.log

$(ECO2_DIR)/klayout.lyt: $(BUILD_DIR)/klayout.lyt
	@mkdir -p $(@D)
	cp $< $@

$(ECO2_DIR)/6_final.gds: $(ECO2_DIR)/6_final.odb $(ECO2_DIR)/klayout.lyt flow/layout_units.py flow/layout_picture.py
	klayout -zz -rd design_name=$(TOP) -rd in_def=$(ECO2_DIR)/6_final.def -rd in_files="$(GDS_CELLS)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(ECO2_DIR)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO2_DIR)/gds.log 2>&1 || { tail -30 $(ECO2_DIR)/gds.log; exit 1; }
	BUILD_DIR=$(ECO2_DIR) $(OPENROAD_PYTHON) flow/layout_units.py >> $(ECO2_DIR)/gds.log 2>&1 \
	  || { tail -30 $(ECO2_DIR)/gds.log; exit 1; }
	klayout -zz -rd listing=$(ECO2_DIR)/layout_units.txt -rd picture=$(ECO2_DIR)/layout.png \
	  -r flow/layout_picture.py >> $(ECO2_DIR)/gds.log 2>&1 || { tail -30 $(ECO2_DIR)/gds.log; exit 1; }

eco2: $(ECO2_DIR)/6_final.gds $(ECO2_DIR)/1_synth.v

# VIEWS
# The view rules run with the ECO's folder as the build folder, and leave its GDS as it is. The ECO keeps
# pins and outline, so its abstract must equal that of 1.0.
$(ECO2_DIR)/views.done: $(ECO2_DIR)/6_final.gds $(ECO2_DIR)/1_synth.v $(VIEWS_DIR)/views.stamp
	rm -f $(ECO2_DIR)/views/views.stamp
	$(ECO2_MAKE) -o $(ECO2_DIR)/6_final.gds views
	diff -u $(VIEWS_DIR)/$(TOP).lef $(ECO2_DIR)/views/$(TOP).lef > $(ECO2_DIR)/views/lef.diff \
	  || { head -20 $(ECO2_DIR)/views/lef.diff; echo "the ECO's abstract differs from that of 1.0"; exit 1; }
	@echo "ECO abstract: $(ECO2_DIR)/views/$(TOP).lef equals $(VIEWS_DIR)/$(TOP).lef"
	touch $@

eco2-views: $(ECO2_DIR)/views.done

# SELF-TEST
# The mapping must refuse a change whose taken pin is not on the net it names, and the route must refuse a
# list that leaves out a net whose wiring was destroyed.
ECO2_BROKEN_DIR = $(ECO2_DIR)/selftest

.PHONY: eco2-selftest
eco2-selftest: $(ECO2_DIR)/6_1_mapped.odb
	@mkdir -p $(ECO2_BROKEN_DIR)
	yosys -q -p "$(foreach lib,$(SEQ_LIBS) $(LOGIC_LIBS),read_liberty -lib $(lib);) \
	  read_verilog tests/cases/eco_broken/eco.v; write_json $(ECO2_BROKEN_DIR)/eco.json"
	@if ECO_START=$(ECO2_START) ECO_NETLIST_JSON=$(ECO2_BROKEN_DIR)/eco.json ECO_PATCHED=$(ECO2_BROKEN_DIR)/mapped.odb \
	  ECO_NETS=$(ECO2_BROKEN_DIR)/nets.txt ECO_MAPPING=$(ECO2_BROKEN_DIR)/mapping.txt \
	  $(OPENROAD_PYTHON) scripts/eco_spares.py > $(ECO2_BROKEN_DIR)/map.log 2>&1; then \
	  echo "eco2-selftest: the mapping passed a faulty change"; exit 1; fi
	@grep "^ECO ERROR" $(ECO2_BROKEN_DIR)/map.log
	@grep -q "^ECO ERROR: output follow_tage: .* is on .*, not on the net of" $(ECO2_BROKEN_DIR)/map.log \
	  || { echo "eco2-selftest: the mapping failed for another reason"; exit 1; }
	head -n -1 $(ECO2_DIR)/eco_nets.txt > $(ECO2_BROKEN_DIR)/short_nets.txt
	@if ECO_ROUTE_INPUT=$(ECO2_DIR)/6_1_mapped.odb ECO_ROUTE_NETS=$(ECO2_BROKEN_DIR)/short_nets.txt \
	  ECO_ROUTE_OUTPUT=$(ECO2_BROKEN_DIR)/routed.odb ECO_ROUTE_LAYERS="$(ECO2_LAYERS)" \
	  $(OPENROAD_PYTHON) scripts/eco_route.py > $(ECO2_BROKEN_DIR)/route.log 2>&1; then \
	  echo "eco2-selftest: the route passed a list that leaves out a changed net"; exit 1; fi
	@grep "^ECO ROUTE ERROR" $(ECO2_BROKEN_DIR)/route.log
	@echo "eco2-selftest: failed as it should"

# OWN CHECKS
# The chains are those of the spare base, which the ECO keeps.
eco2-checks: eco2-selftest
	DESIGN_JSON=$(ECO2_SOURCE)/design.json $(ECO2_CHECKS) scripts/xcheck.sh
	$(ECO2_CHECKS) python3 scripts/scan_shift.py --chains $(SPARE_DIR)/scan_chains.txt
	$(ECO2_CHECKS) python3 scripts/clock_report.py
	$(ECO2_CHECKS) openroad -python -no_init -exit scripts/cell_report.py
	$(ECO2_MAKE) -o $(ECO2_DIR)/6_final.gds readback-selftest handoff-sdc-check handoff-mode-sdc-check \
	  handoff-sdc-selftest

endif
