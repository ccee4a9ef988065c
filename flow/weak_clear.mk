# CLEAR AGAINST A WEAK PROVIDER
# A directed run of its own drives vbp directly and starts a CLEAR in t+2 to t+5 of a block whose provider
# is weak. It runs on the 2.1 sources and on a routed netlist (make weak-clear-gates NETLIST=path/6_final.v).
# Cells of the netlist come from the kit's Liberty at SS with no delay, as in the scan-shift check.
WEAK_CLEAR_DIR ?= build/weak_clear
WEAK_CLEAR_BENCH = tests/directed/vbp_weak_clear_tb.sv
WEAK_CLEAR_MODELS = tb/fakeregfile_128x64.sv tb/icg_model.v
WEAK_CLEAR_LIBS = $(foreach vt,$(VT_FLAVOURS),$(foreach kind,SEQ INVBUF AO OA SIMPLE,\
  $(wildcard $(NLDM_DIR)/asap7sc7p5t_$(kind)_$(vt)_$(CORNER)_nldm_*.lib*)))
WEAK_CLEAR_GATES_DIR = $(WEAK_CLEAR_DIR)/gates_$(notdir $(patsubst %/,%,$(dir $(NETLIST))))

# The run passes only when vvp ends with status 0 and its last WEAK_CLEAR line is the PASS line, so a
# time-out or a crash fails it too.
define weak_clear_simulate
timeout 600 vvp -n $(1)/sim.vvp > $(1)/sim.log 2>&1; status=$$?; \
	grep "^WEAK_CLEAR" $(1)/sim.log | grep -v "^WEAK_CLEAR ok"; \
	if [ $$status -ne 0 ] || [ "$$(grep '^WEAK_CLEAR' $(1)/sim.log | tail -1)" != "WEAK_CLEAR PASS" ]; then \
	  tail -3 $(1)/sim.log; echo "weak-clear: FAIL, vvp status $$status, see $(1)/sim.log"; exit 1; \
	fi
endef

# Icarus notes that a constant part-select makes an always_comb wake on the whole vector, which costs only
# time, so those lines are left out of the listing.
define weak_clear_compile
iverilog -g2012 -o $(1)/sim.vvp -s vbp_weak_clear_tb $(2) > $(1)/compile.log 2>&1 \
	  || { grep -v "sorry: constant selects" $(1)/compile.log | head -20; echo "weak-clear: iverilog stopped"; exit 1; }
endef

.PHONY: weak-clear-rtl weak-clear-gates

weak-clear-rtl: $(ECO2_SOURCE)/design.json
	@mkdir -p $(WEAK_CLEAR_DIR)/rtl
	files=$$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $<) \
	  || { echo "weak-clear: cannot read the RTL list from $<"; exit 1; }; \
	$(call weak_clear_compile,$(WEAK_CLEAR_DIR)/rtl,$$files $(WEAK_CLEAR_MODELS) $(WEAK_CLEAR_BENCH))
	$(call weak_clear_simulate,$(WEAK_CLEAR_DIR)/rtl)

# GATE LEVEL
# Yosys writes a model of every cell in the Liberty files except the clock gates, which take the latch model
# of tb/icg_model.v whatever their drive strength.
weak-clear-gates:
	@test -n "$(NETLIST)" || { echo "weak-clear: give the routed netlist as NETLIST=path/6_final.v"; exit 1; }
	@test -f "$(NETLIST)" || { echo "weak-clear: $(NETLIST) is missing"; exit 1; }
	@test $(words $(WEAK_CLEAR_LIBS)) -eq 15 \
	  || { echo "weak-clear: found $(words $(WEAK_CLEAR_LIBS)) of the 15 Liberty files in $(NLDM_DIR)"; exit 1; }
	@mkdir -p $(WEAK_CLEAR_GATES_DIR)
	yosys -q -p "read_liberty -ignore_miss_func $(WEAK_CLEAR_LIBS); write_verilog -noattr $(WEAK_CLEAR_GATES_DIR)/cells.v" \
	  > $(WEAK_CLEAR_GATES_DIR)/cells.log 2>&1 || { tail -20 $(WEAK_CLEAR_GATES_DIR)/cells.log; exit 1; }
	grep -oE "\bICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]+\b" $(NETLIST) | sort -u | grep -vx ICGx1_ASAP7_75t_R \
	  | while read cell; do \
	    printf "module %s (input CLK, input ENA, input SE, output GCLK);\n" $$cell; \
	    printf "  ICGx1_ASAP7_75t_R u_gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\nendmodule\n"; \
	  done > $(WEAK_CLEAR_GATES_DIR)/clock_gates.v
	$(call weak_clear_compile,$(WEAK_CLEAR_GATES_DIR),$(WEAK_CLEAR_GATES_DIR)/cells.v \
	  $(WEAK_CLEAR_GATES_DIR)/clock_gates.v $(WEAK_CLEAR_MODELS) $(NETLIST) $(WEAK_CLEAR_BENCH))
	$(call weak_clear_simulate,$(WEAK_CLEAR_GATES_DIR))
