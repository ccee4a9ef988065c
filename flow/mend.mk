# RELEASES 1.2, 2.2, 3.1 AND 4.1
# The write-enable mend (eco/07_write_enable.patch) in the releases that supersede the others. 2.2, 3.1 and 4.1
# are metal-only ECOs on the spares of the routed 2.1, 3.0 and 4.0 databases: each branch-0 bit that a write
# expansion reads is replaced at its loads by a mux between branch 0 and branch 1 on branch 0's write enable,
# a netlist that scripts/eco_mend_netlist.py writes from the base. 1.1 has no spares and its flat synthesis
# leaves an ECO's equivalence with the resynthesized sources undecided, so 1.2 is a new run of the 1.0 flow on
# the mended 1.1 sources. The released sources and databases do not change.
MEND_PATCH = eco/07_write_enable.patch

# The ECO's route runs at four threads whatever THREADS says, so that it repeats exactly.
MEND_THREADS = 4
MEND_ROUTE = THREADS=$(MEND_THREADS) openroad -python -no_init -exit -threads $(MEND_THREADS) scripts/eco_spare_route.py
MEND_NETLIST_FILES = scripts/eco_mend_netlist.py

# RELEASE 1.2
MEND12_DIR = build/vbp_1_2
MEND12_SOURCE = $(MEND12_DIR)/src
MEND12_PATCHES = $(ECO1_PATCHES) $(MEND_PATCH)
MEND12_MAKE = $(MAKE) BUILD_DIR=$(MEND12_DIR) DESIGN_JSON=$(MEND12_SOURCE)/design.json SIGNOFF_DIR=build/signoff/vbp_1_2
MEND12_CHECKS = CHECK_BUILD=$(MEND12_DIR) CHECK_WORK=build/checks/vbp_1_2
SIGNOFF_MEND12 := signoff run signoff/vbp_1_2.toml -j $(THREADS)

# RELEASE 2.2
MEND22_DIR = build/vbp_2_2
MEND22_SOURCE = $(MEND22_DIR)/src
MEND22_PATCHES = $(ECO2_PATCHES) $(MEND_PATCH)
MEND22_START = $(ECO2_DIR)/6_final.odb
MEND22_BASE = eco2
MEND22_BASE_DIR = $(ECO2_DIR)
MEND22_BASE_VIEWS = eco2-views
MEND22_TABLES = 5
MEND22_NETLIST = eco/09_write_enable_2_2.v
MEND22_SETTINGS = VBP_GRADE=$(GRADE) VBP_SPARES=1
MEND22_LIMITS = signoff/vbp_$(GRADE).limits.toml
MEND22_MAKE = $(MAKE) BUILD_DIR=$(MEND22_DIR) DESIGN_JSON=$(MEND22_SOURCE)/design.json $(MEND22_SETTINGS) \
  LIMITS=$(MEND22_LIMITS) VIEW_CONFIG="signoff/vbp.common.toml signoff/vbp_2_2.toml" SIGNOFF_DIR=build/signoff/vbp_2_2
MEND22_CHECKS = CHECK_BUILD=$(MEND22_DIR) CHECK_WORK=build/checks/vbp_2_2 $(MEND22_SETTINGS)
SIGNOFF_MEND22 := signoff run signoff/vbp_2_2.toml -j $(THREADS)

# RELEASE 3.1
# The logic of 2.2 in the outline of 3.0, from the same patched sources.
MEND31_DIR = build/vbp_3_1
MEND31_SOURCE = $(MEND22_SOURCE)
MEND31_START = $(COMPACT_DIR)/6_final.odb
MEND31_BASE = compact
MEND31_BASE_DIR = $(COMPACT_DIR)
MEND31_BASE_VIEWS = compact
MEND31_TABLES = 5
MEND31_NETLIST = eco/10_write_enable_3_1.v
MEND31_SETTINGS = $(COMPACT_SETTINGS)
MEND31_LIMITS = signoff/vbp_compact.limits.toml
MEND31_MAKE = $(MAKE) BUILD_DIR=$(MEND31_DIR) DESIGN_JSON=$(MEND31_SOURCE)/design.json $(MEND31_SETTINGS) \
  LIMITS=$(MEND31_LIMITS) VIEW_CONFIG="signoff/vbp.common.toml signoff/vbp_3_1.toml" SIGNOFF_DIR=build/signoff/vbp_3_1
MEND31_CHECKS = CHECK_BUILD=$(MEND31_DIR) CHECK_WORK=build/checks/vbp_3_1 $(MEND31_SETTINGS)
SIGNOFF_MEND31 := signoff run signoff/vbp_3_1.toml -j $(THREADS)

# RELEASE 4.1
MEND41_DIR = build/vbp_4_1
MEND41_SOURCE = $(MEND41_DIR)/src
MEND41_PATCHES = $(SMALL_PATCHES) $(MEND_PATCH)
MEND41_START = $(SMALL_DIR)/6_final.odb
MEND41_BASE = small
MEND41_BASE_DIR = $(SMALL_DIR)
MEND41_BASE_VIEWS = small
MEND41_TABLES = $(SMALL_TABLES)
MEND41_NETLIST = eco/11_write_enable_4_1.v
MEND41_SETTINGS = $(SMALL_SETTINGS)
MEND41_LIMITS = signoff/vbp_small.limits.toml
MEND41_MAKE = $(MAKE) BUILD_DIR=$(MEND41_DIR) DESIGN_JSON=$(MEND41_SOURCE)/design.json $(MEND41_SETTINGS) \
  LIMITS=$(MEND41_LIMITS) VIEW_CONFIG="signoff/vbp.common.toml signoff/vbp_4_1.toml" SIGNOFF_DIR=build/signoff/vbp_4_1
MEND41_CHECKS = CHECK_BUILD=$(MEND41_DIR) CHECK_WORK=build/checks/vbp_4_1 $(MEND41_SETTINGS)
SIGNOFF_MEND41 := signoff run signoff/vbp_4_1.toml -j $(THREADS)

.PHONY: mend mend12 mend22 mend31 mend41 mend-sources bench-mend bench-mend-small mend-write-enable-rtl \
  mend12-checks mend22-checks mend31-checks mend41-checks

ifeq ($(BUILD_DIR),build/vbp)

mend: mend12 mend22 mend31 mend41

# PATCHED SOURCES
$(MEND12_DIR)/source.stamp: FORCE
	$(call stamp,$(MEND12_PATCHES) $(ECO1_INPUTS) scripts/eco_source.py,)

$(MEND12_SOURCE)/design.json: $(MEND12_DIR)/source.stamp
	python3 scripts/eco_source.py $(MEND12_SOURCE) $(MEND12_PATCHES)

$(MEND22_DIR)/source.stamp: FORCE
	$(call stamp,$(MEND22_PATCHES) $(ECO1_INPUTS) scripts/eco_source.py flow/func.sdc,GRADE)

$(MEND22_SOURCE)/design.json: $(MEND22_DIR)/source.stamp
	python3 scripts/eco_source.py --period-ps $(call grade_period,$(GRADE)) $(MEND22_SOURCE) $(MEND22_PATCHES)

$(MEND41_DIR)/source.stamp: FORCE
	$(call stamp,$(MEND41_PATCHES) $(ECO1_INPUTS) scripts/eco_source.py scripts/table_count.py flow/func.sdc,GRADE SMALL_TABLES SMALL_CASES)

$(MEND41_SOURCE)/design.json: $(MEND41_DIR)/source.stamp
	python3 scripts/eco_source.py --period-ps $(call grade_period,$(GRADE)) $(MEND41_SOURCE) $(MEND41_PATCHES)
	python3 scripts/table_count.py $(MEND41_SOURCE) $(SMALL_TABLES) $(SMALL_CASES)

mend-sources: $(MEND12_SOURCE)/design.json $(MEND22_SOURCE)/design.json $(MEND41_SOURCE)/design.json

# BENCH AND DIRECTED RUN
# The bench of each mended copy under sign-off, and the directed write-enable run on the copies at five and
# three tables, which must fail on the unmended sources of 2.1 and 4.0.
bench-mend: $(MEND12_SOURCE)/design.json $(MEND22_SOURCE)/design.json
	$(SIGNOFF_MEND12) --only lock,design,bench --out build/signoff-mend12-bench
	$(SIGNOFF_MEND22) --only lock,design,bench --out build/signoff-mend22-bench

bench-mend-small: $(MEND41_SOURCE)/design.json
	$(SIGNOFF_MEND41) --only lock,design,bench --out build/signoff-mend41-bench

mend-write-enable-rtl: mend-sources $(ECO2_SOURCE)/design.json $(SMALL_SOURCE)/design.json
	$(MAKE) write-enable-rtl SOURCE=$(MEND12_SOURCE)/design.json
	$(MAKE) write-enable-rtl SOURCE=$(MEND22_SOURCE)/design.json
	$(MAKE) write-enable-rtl SOURCE=$(MEND41_SOURCE)/design.json
	$(MAKE) write-enable-unmended SOURCE=$(ECO2_SOURCE)/design.json
	$(MAKE) write-enable-unmended SOURCE=$(SMALL_SOURCE)/design.json

# ECO NETLISTS
# The netlist is written again from the base and must equal the one in eco/, so that the gates that go into
# the layout are those that stand in the tree.
define mend_netlist
	@mkdir -p $(dir $(2))
	$(OPENROAD_PYTHON) scripts/eco_mend_netlist.py --database $(1) --tables $(3) --output $(2) \
	  > $(2:.v=.log) 2>&1 || { grep "^ECO NETLIST ERROR" $(2:.v=.log); tail -5 $(2:.v=.log); exit 1; }
	@grep "^ECO NETLIST [0-9]" $(2:.v=.log)
	diff -u $(4) $(2) || { echo "$(4) differs from the netlist written from $(1)"; exit 1; }
endef

define mend_json
	yosys -q -p "$(foreach lib,$(SEQ_LIBS) $(LOGIC_LIBS),read_liberty -lib $(lib);) read_verilog $(1); \
	  write_json $(2)" > $(2:.json=_json.log) 2>&1 || { tail -20 $(2:.json=_json.log); exit 1; }
endef

# METAL-ONLY ECO ON SPARES
# 2.2, 3.1 and 4.1 take the gates on their nearest free spares. With 80 to 130 changed nets the router could
# not meet the rules against wiring held fixed, as the procedure of 2.1 holds it, so the changed nets are
# routed by the flow's router on the base's wiring, which it may move near them.
define mend_spares
$$($(1)_DIR)/netlist.stamp: $$($(1)_BASE) FORCE
	$$(call stamp,$$($(1)_START) $$($(1)_NETLIST) $(MEND_NETLIST_FILES),$(1)_TABLES)

$$($(1)_DIR)/eco_netlist.v: $$($(1)_DIR)/netlist.stamp
	$$(call mend_netlist,$$($(1)_START),$$@,$$($(1)_TABLES),$$($(1)_NETLIST))

$$($(1)_DIR)/route.stamp: $$($(1)_DIR)/eco_netlist.v FORCE
	$$(call stamp,$$($(1)_START) $$($(1)_NETLIST) scripts/eco_spare_route.py,$$(LIB_VARS) MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER)

$$($(1)_DIR)/5_3_eco.odb: $$($(1)_DIR)/route.stamp
	$$(call mend_json,$$($(1)_NETLIST),$$($(1)_DIR)/eco_netlist.json)
	BUILD_DIR=$$($(1)_DIR) ECO_START=$$($(1)_START) ECO_NETLIST_JSON=$$($(1)_DIR)/eco_netlist.json \
	  ECO_PATCHED=$$@ $$(MEND_ROUTE) > $$($(1)_DIR)/route.log 2>&1 \
	  || { grep "^ECO" $$($(1)_DIR)/route.log | tail -20; tail -20 $$($(1)_DIR)/route.log; exit 1; }
	@grep "^ECO [a-z]*:" $$($(1)_DIR)/route.log

$$($(1)_DIR)/finish.stamp: $$($(1)_DIR)/5_3_eco.odb FORCE
	$$(call stamp,$$< flow/finish.tcl,TOP)

$$($(1)_DIR)/6_final.odb: $$($(1)_DIR)/finish.stamp
	BUILD_DIR=$$($(1)_DIR) $$(OPENROAD) flow/finish.tcl > $$($(1)_DIR)/finish.log 2>&1 \
	  || { tail -30 $$($(1)_DIR)/finish.log; exit 1; }
	@grep "^FINISH" $$($(1)_DIR)/finish.log

$$($(1)_DIR)/klayout.lyt: $$($(1)_BASE_DIR)/klayout.lyt
	@mkdir -p $$(@D)
	cp $$< $$@

$$($(1)_DIR)/6_final.gds: $$($(1)_DIR)/6_final.odb $$($(1)_DIR)/klayout.lyt flow/layout_units.py flow/layout_picture.py
	$$(call mend_gds,$$($(1)_DIR))

$$($(1)_DIR)/1_synth.v: $$($(1)_SOURCE)/design.json FORCE
	$$($(1)_MAKE) synth

# The ECO keeps pins and outline, so its abstract must equal that of its base.
$$($(1)_DIR)/views.done: $$($(1)_DIR)/6_final.gds $$($(1)_DIR)/1_synth.v | $$($(1)_BASE_VIEWS)
	rm -f $$($(1)_DIR)/views/views.stamp
	$$($(1)_MAKE) -o $$($(1)_DIR)/6_final.gds views
	diff -u $$($(1)_BASE_DIR)/views/$$(TOP).lef $$($(1)_DIR)/views/$$(TOP).lef > $$($(1)_DIR)/views/lef.diff \
	  || { head -20 $$($(1)_DIR)/views/lef.diff; echo "the abstract differs from that of its base"; exit 1; }
	@echo "ECO abstract: $$($(1)_DIR)/views/$$(TOP).lef equals $$($(1)_BASE_DIR)/views/$$(TOP).lef"
	touch $$@
endef

define mend_gds
	klayout -zz -rd design_name=$(TOP) -rd in_def=$(1)/6_final.def -rd in_files="$(GDS_CELLS)" \
	  -rd seal_file= -rd out_file=$(1)/6_final.gds -rd tech_file=$(1)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(1)/gds.log 2>&1 || { tail -30 $(1)/gds.log; exit 1; }
	BUILD_DIR=$(1) $(OPENROAD_PYTHON) flow/layout_units.py >> $(1)/gds.log 2>&1 || { tail -30 $(1)/gds.log; exit 1; }
	klayout -zz -rd listing=$(1)/layout_units.txt -rd picture=$(1)/layout.png \
	  -r flow/layout_picture.py >> $(1)/gds.log 2>&1 || { tail -30 $(1)/gds.log; exit 1; }
endef

$(eval $(call mend_spares,MEND22))
$(eval $(call mend_spares,MEND31))
$(eval $(call mend_spares,MEND41))

mend22: $(MEND22_DIR)/views.done
mend31: $(MEND31_DIR)/views.done
mend41: $(MEND41_DIR)/views.done

# NEW RUN OF 1.2
# The flow of 1.0 on the mended 1.1 sources, in the outline and pins of 1.0, so its abstract must equal 1.0's.
# make mend12-STAGE runs it to one stage.
mend12-%: $(MEND12_SOURCE)/design.json FORCE
	$(MEND12_MAKE) $*

mend12: $(MEND12_SOURCE)/design.json $(VIEWS_DIR)/views.stamp FORCE
	$(MEND12_MAKE) views
	diff -u $(VIEWS_DIR)/$(TOP).lef $(MEND12_DIR)/views/$(TOP).lef > $(MEND12_DIR)/views/lef.diff \
	  || { head -20 $(MEND12_DIR)/views/lef.diff; echo "the abstract of 1.2 differs from that of 1.0"; exit 1; }
	@echo "1.2 abstract: $(MEND12_DIR)/views/$(TOP).lef equals $(VIEWS_DIR)/$(TOP).lef"

# SELF-TEST
# The ECO script must refuse a change whose taken pin is not on the net it names (the faulty change of the 2.1
# self-test), and the netlist of 4.0 written again must differ from that of 3.1 in eco/, where the diff that
# guards each ECO netlist must stop make.
MEND_BROKEN_DIR = build/checks/selftest/mend

.PHONY: mend-selftest
mend-selftest:
	@mkdir -p $(MEND_BROKEN_DIR)
	$(call mend_json,tests/cases/eco_broken/eco.v,$(MEND_BROKEN_DIR)/eco.json)
	@if BUILD_DIR=$(MEND_BROKEN_DIR) ECO_START=$(SPARE_DIR)/6_final.odb \
	  ECO_NETLIST_JSON=$(MEND_BROKEN_DIR)/eco.json ECO_PATCHED=$(MEND_BROKEN_DIR)/patched.odb \
	  $(MEND_ROUTE) > $(MEND_BROKEN_DIR)/route.log 2>&1; then \
	  echo "mend-selftest: the ECO script passed a faulty change"; exit 1; fi
	@grep -q "^ECO ERROR: output follow_tage: .* is on .*, not on the net of" $(MEND_BROKEN_DIR)/route.log \
	  || { tail -5 $(MEND_BROKEN_DIR)/route.log; echo "mend-selftest: the ECO script failed for another reason"; exit 1; }
	@if $(MAKE) -s mend-netlist-diff MEND_SELFTEST_OUTPUT=$(MEND_BROKEN_DIR)/netlist.v > $(MEND_BROKEN_DIR)/diff.log 2>&1; then \
	  echo "mend-selftest: the netlist of 4.0 passed as that of 3.1"; exit 1; fi
	@grep -q "eco/10_write_enable_3_1.v differs from the netlist written from $(MEND41_START)" $(MEND_BROKEN_DIR)/diff.log \
	  || { tail -5 $(MEND_BROKEN_DIR)/diff.log; echo "mend-selftest: the netlist diff failed for another reason"; exit 1; }
	@echo "mend-selftest: failed as it should"

.PHONY: mend-netlist-diff
mend-netlist-diff:
	$(call mend_netlist,$(MEND41_START),$(MEND_SELFTEST_OUTPUT),$(MEND41_TABLES),$(MEND31_NETLIST))

# OWN CHECKS
# As on each base, with the directed write-enable run on the routed netlist. The ECOs keep the base's chains,
# and its cells and places, so the floorplan check of 3.0 and 4.0 stands for 3.1 and 4.1.
mend12-checks:
	DESIGN_JSON=$(MEND12_SOURCE)/design.json $(MEND12_CHECKS) scripts/xcheck.sh
	$(MEND12_CHECKS) python3 scripts/scan_shift.py --chains $(MEND12_DIR)/scan_chains.txt
	$(MEND12_CHECKS) python3 scripts/clock_report.py
	$(MEND12_CHECKS) openroad -python -no_init -exit scripts/cell_report.py
	$(MEND12_MAKE) -o $(MEND12_DIR)/6_final.gds check-floorplan readback-selftest handoff-sdc-check \
	  handoff-sdc-selftest
	$(MAKE) write-enable-gates NETLIST=$(MEND12_DIR)/6_final.v

mend22-checks:
	DESIGN_JSON=$(MEND22_SOURCE)/design.json $(MEND22_CHECKS) scripts/xcheck.sh
	$(MEND22_CHECKS) python3 scripts/scan_shift.py --chains $(SPARE_DIR)/scan_chains.txt
	$(MEND22_CHECKS) python3 scripts/clock_report.py
	$(MEND22_CHECKS) openroad -python -no_init -exit scripts/cell_report.py
	$(MEND22_MAKE) -o $(MEND22_DIR)/6_final.gds readback-selftest handoff-sdc-check handoff-mode-sdc-check \
	  handoff-sdc-selftest
	$(MAKE) write-enable-gates NETLIST=$(MEND22_DIR)/6_final.v
	$(MAKE) mend-selftest

mend31-checks:
	DESIGN_JSON=$(MEND31_SOURCE)/design.json $(MEND31_CHECKS) scripts/xcheck.sh
	$(MEND31_CHECKS) python3 scripts/scan_shift.py --chains $(COMPACT_DIR)/scan_chains.txt
	$(MEND31_CHECKS) python3 scripts/clock_report.py
	$(MEND31_CHECKS) openroad -python -no_init -exit scripts/cell_report.py
	$(MEND31_MAKE) -o $(MEND31_DIR)/6_final.gds readback-selftest handoff-sdc-check handoff-sdc-selftest
	$(MAKE) weak-clear-gates NETLIST=$(MEND31_DIR)/6_final.v
	$(MAKE) write-enable-gates NETLIST=$(MEND31_DIR)/6_final.v

mend41-checks:
	DESIGN_JSON=$(MEND41_SOURCE)/design.json $(MEND41_CHECKS) scripts/xcheck.sh
	$(MEND41_CHECKS) python3 scripts/scan_shift.py --chains $(SMALL_DIR)/scan_chains.txt
	$(MEND41_CHECKS) python3 scripts/clock_report.py
	$(MEND41_CHECKS) openroad -python -no_init -exit scripts/cell_report.py
	$(MEND41_MAKE) -o $(MEND41_DIR)/6_final.gds readback-selftest handoff-sdc-check handoff-sdc-selftest
	$(MAKE) weak-clear-small-gates NETLIST=$(MEND41_DIR)/6_final.v
	$(MAKE) table-write-small-gates NETLIST=$(MEND41_DIR)/6_final.v
	$(MAKE) write-enable-gates NETLIST=$(MEND41_DIR)/6_final.v

endif
