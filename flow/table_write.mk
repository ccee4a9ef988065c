# TABLE 2 COUNTER WRITES AT THREE TABLES
# A directed run of its own trains table 2 of the three-table derivative in every entry of one bank row, from
# both branch slots, and reads each counter value back through the final outputs. It runs on the copy's RTL
# and on a netlist (make table-write-small-gates NETLIST=path/1_synth.v), with the models of the clear run.
TABLE_WRITE_DIR ?= build/table_write_small
TABLE_WRITE_BENCH = tests/directed/vbp_table_write_tb.sv
TABLE_WRITE_GATES_DIR = $(TABLE_WRITE_DIR)/gates_$(notdir $(patsubst %/,%,$(dir $(NETLIST))))

# The run passes only when vvp ends with status 0 and its last TABLE_WRITE line is the PASS line.
define table_write_simulate
timeout 600 vvp -n $(1)/sim.vvp > $(1)/sim.log 2>&1; status=$$?; \
	grep "^TABLE_WRITE" $(1)/sim.log; \
	if [ $$status -ne 0 ] || [ "$$(grep '^TABLE_WRITE' $(1)/sim.log | tail -1)" != "TABLE_WRITE PASS" ]; then \
	  tail -3 $(1)/sim.log; echo "table-write: FAIL, vvp status $$status, see $(1)/sim.log"; exit 1; \
	fi
endef

define table_write_compile
iverilog -g2012 -o $(1)/sim.vvp -s vbp_table_write_tb $(2) > $(1)/compile.log 2>&1 \
	  || { grep -v "sorry: constant selects" $(1)/compile.log | head -20; echo "table-write: iverilog stopped"; exit 1; }
endef

.PHONY: table-write-small-rtl table-write-small-gates

ifeq ($(BUILD_DIR),build/vbp)

table-write-small-rtl: $(SMALL_SOURCE)/design.json
	@mkdir -p $(TABLE_WRITE_DIR)/rtl
	files=$$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $<) \
	  || { echo "table-write: cannot read the RTL list from $<"; exit 1; }; \
	$(call table_write_compile,$(TABLE_WRITE_DIR)/rtl,$$files $(WEAK_CLEAR_MODELS) $(TABLE_WRITE_BENCH))
	$(call table_write_simulate,$(TABLE_WRITE_DIR)/rtl)

# GATE LEVEL
# Cell and clock gate models as in weak-clear-gates.
table-write-small-gates:
	@test -n "$(NETLIST)" || { echo "table-write: give the netlist as NETLIST=path/1_synth.v"; exit 1; }
	@test -f "$(NETLIST)" || { echo "table-write: $(NETLIST) is missing"; exit 1; }
	@test $(words $(WEAK_CLEAR_LIBS)) -eq 15 \
	  || { echo "table-write: found $(words $(WEAK_CLEAR_LIBS)) of the 15 Liberty files in $(NLDM_DIR)"; exit 1; }
	@mkdir -p $(TABLE_WRITE_GATES_DIR)
	yosys -q -p "read_liberty -ignore_miss_func $(WEAK_CLEAR_LIBS); write_verilog -noattr $(TABLE_WRITE_GATES_DIR)/cells.v" \
	  > $(TABLE_WRITE_GATES_DIR)/cells.log 2>&1 || { tail -20 $(TABLE_WRITE_GATES_DIR)/cells.log; exit 1; }
	grep -oE "\bICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]+\b" $(NETLIST) | sort -u | grep -vx ICGx1_ASAP7_75t_R \
	  | while read cell; do \
	    printf "module %s (input CLK, input ENA, input SE, output GCLK);\n" $$cell; \
	    printf "  ICGx1_ASAP7_75t_R u_gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\nendmodule\n"; \
	  done > $(TABLE_WRITE_GATES_DIR)/clock_gates.v
	$(call table_write_compile,$(TABLE_WRITE_GATES_DIR),$(TABLE_WRITE_GATES_DIR)/cells.v \
	  $(TABLE_WRITE_GATES_DIR)/clock_gates.v $(WEAK_CLEAR_MODELS) $(NETLIST) $(TABLE_WRITE_BENCH))
	$(call table_write_simulate,$(TABLE_WRITE_GATES_DIR))

endif
