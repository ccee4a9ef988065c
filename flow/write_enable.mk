# WRITE ENABLES OF AN INVALID BRANCH
# A directed run of its own drives vbp directly with one valid branch per block and the other branch on the
# same chooser counter, and checks that the invalid branch writes nothing. It runs on any source copy
# (make write-enable-rtl SOURCE=path/design.json) and on a routed netlist (make write-enable-gates
# NETLIST=path/6_final.v), with the models of the clear run. write-enable-unmended runs it on a source without
# eco/07_write_enable.patch, where it must fail.
WRITE_ENABLE_DIR ?= build/write_enable
WRITE_ENABLE_BENCH = tests/directed/vbp_write_enable_tb.sv
WRITE_ENABLE_GATES_DIR = $(WRITE_ENABLE_DIR)/gates_$(notdir $(patsubst %/,%,$(dir $(NETLIST))))

# Sources made by the flow sit in a folder named src, so those runs are named after the folder above it.
WRITE_ENABLE_SOURCE_DIR = $(patsubst %/,%,$(dir $(SOURCE)))
WRITE_ENABLE_NAME = $(notdir $(if $(filter src,$(notdir $(WRITE_ENABLE_SOURCE_DIR))),\
  $(patsubst %/,%,$(dir $(WRITE_ENABLE_SOURCE_DIR))),$(WRITE_ENABLE_SOURCE_DIR)))
WRITE_ENABLE_RTL_DIR = $(WRITE_ENABLE_DIR)/$(WRITE_ENABLE_NAME)
WRITE_ENABLE_UNMENDED_DIR = $(WRITE_ENABLE_DIR)/unmended_$(WRITE_ENABLE_NAME)

# The run passes only when vvp ends with status 0 and its last WRITE_ENABLE line is the PASS line.
define write_enable_simulate
timeout 600 vvp -n $(1)/sim.vvp > $(1)/sim.log 2>&1; status=$$?; \
	grep "^WRITE_ENABLE" $(1)/sim.log | grep -v "^WRITE_ENABLE ok"; \
	if [ $$status -ne 0 ] || [ "$$(grep '^WRITE_ENABLE' $(1)/sim.log | tail -1)" != "WRITE_ENABLE PASS" ]; then \
	  tail -3 $(1)/sim.log; echo "write-enable: FAIL, vvp status $$status, see $(1)/sim.log"; exit 1; \
	fi
endef

define write_enable_compile
iverilog -g2012 -o $(1)/sim.vvp -s vbp_write_enable_tb $(2) > $(1)/compile.log 2>&1 \
	  || { grep -v "sorry: constant selects" $(1)/compile.log | head -20; echo "write-enable: iverilog stopped"; exit 1; }
endef

define write_enable_sources
test -n "$(SOURCE)" || { echo "write-enable: give the sources as SOURCE=path/design.json"; exit 1; }; \
	files=$$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(SOURCE)) \
	  || { echo "write-enable: cannot read the RTL list from $(SOURCE)"; exit 1; }
endef

.PHONY: write-enable-rtl write-enable-gates write-enable-unmended

write-enable-rtl: $(SOURCE)
	@mkdir -p $(WRITE_ENABLE_RTL_DIR)
	$(write_enable_sources); \
	$(call write_enable_compile,$(WRITE_ENABLE_RTL_DIR),$$files $(WEAK_CLEAR_MODELS) $(WRITE_ENABLE_BENCH))
	$(call write_enable_simulate,$(WRITE_ENABLE_RTL_DIR))

# UNMENDED SOURCE
# The run must end by itself on the FAIL summary after at least one mismatch of a lookup, so a compile error,
# a time-out, the watchdog or a failure of the bench's own set-up does not count.
write-enable-unmended: $(SOURCE)
	@mkdir -p $(WRITE_ENABLE_UNMENDED_DIR)
	$(write_enable_sources); \
	$(call write_enable_compile,$(WRITE_ENABLE_UNMENDED_DIR),$$files $(WEAK_CLEAR_MODELS) $(WRITE_ENABLE_BENCH))
	timeout 600 vvp -n $(WRITE_ENABLE_UNMENDED_DIR)/sim.vvp > $(WRITE_ENABLE_UNMENDED_DIR)/sim.log 2>&1; status=$$?; \
	  log=$(WRITE_ENABLE_UNMENDED_DIR)/sim.log; \
	  grep "^WRITE_ENABLE FAIL scenario\|^WRITE_ENABLE FAIL [0-9]* mismatches\|^WRITE_ENABLE PASS" $$log; \
	  if [ $$status -ne 0 ]; then echo "write-enable: vvp status $$status, see $$log"; exit 1; fi; \
	  if grep -q "^WRITE_ENABLE FAIL watchdog\|^WRITE_ENABLE FAIL plan" $$log; then \
	    echo "write-enable: the run did not finish its scenarios, see $$log"; exit 1; fi; \
	  if ! grep "^WRITE_ENABLE" $$log | tail -1 | grep -q "^WRITE_ENABLE FAIL [0-9]* mismatches in"; then \
	    echo "write-enable: the unmended source passed or ended early, see $$log"; exit 1; fi; \
	  if ! grep -q "^WRITE_ENABLE FAIL core_cycle=[0-9]* scenario [0-9]* (.*) round [0-9]*:" $$log; then \
	    echo "write-enable: no lookup mismatched, so the run failed for another reason, see $$log"; exit 1; fi
	@echo "write-enable: the unmended source failed as it should"

# GATE LEVEL
# Cell and clock gate models as in weak-clear-gates.
write-enable-gates:
	@test -n "$(NETLIST)" || { echo "write-enable: give the routed netlist as NETLIST=path/6_final.v"; exit 1; }
	@test -f "$(NETLIST)" || { echo "write-enable: $(NETLIST) is missing"; exit 1; }
	@test $(words $(WEAK_CLEAR_LIBS)) -eq 15 \
	  || { echo "write-enable: found $(words $(WEAK_CLEAR_LIBS)) of the 15 Liberty files in $(NLDM_DIR)"; exit 1; }
	@mkdir -p $(WRITE_ENABLE_GATES_DIR)
	yosys -q -p "read_liberty -ignore_miss_func $(WEAK_CLEAR_LIBS); write_verilog -noattr $(WRITE_ENABLE_GATES_DIR)/cells.v" \
	  > $(WRITE_ENABLE_GATES_DIR)/cells.log 2>&1 || { tail -20 $(WRITE_ENABLE_GATES_DIR)/cells.log; exit 1; }
	grep -oE "\bICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]+\b" $(NETLIST) | sort -u | grep -vx ICGx1_ASAP7_75t_R \
	  | while read cell; do \
	    printf "module %s (input CLK, input ENA, input SE, output GCLK);\n" $$cell; \
	    printf "  ICGx1_ASAP7_75t_R u_gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\nendmodule\n"; \
	  done > $(WRITE_ENABLE_GATES_DIR)/clock_gates.v
	$(call write_enable_compile,$(WRITE_ENABLE_GATES_DIR),$(WRITE_ENABLE_GATES_DIR)/cells.v \
	  $(WRITE_ENABLE_GATES_DIR)/clock_gates.v $(WEAK_CLEAR_MODELS) $(NETLIST) $(WRITE_ENABLE_BENCH))
	$(call write_enable_simulate,$(WRITE_ENABLE_GATES_DIR))
