# CONFIGURATION TRANSFER AND PENDING
# A directed run drives vbp directly and checks STATUS.PENDING and the order in which two CTRL writes reach
# the core. Each source runs at its own clock periods and again with clk_core at CONFIG_TRANSFER_SLOW_CORE_NS,
# where a transfer stays in flight for several hclk cycles. Each one-line fault in tests/cases/config_faults,
# applied to a copy of rtl/, must fail both runs on its own check.
CONFIG_TRANSFER_DIR ?= build/config_transfer
CONFIG_TRANSFER_BENCH = tests/directed/vbp_config_transfer_tb.sv
CONFIG_TRANSFER_SLOW_CORE_NS = 4.0
CONFIG_TRANSFER_FAULTS = held_copy pending_read
# The check of the bench that each fault must fail.
CONFIG_FAULT_CHECK_held_copy = transfer
CONFIG_FAULT_CHECK_pending_read = pending
CONFIG_FAULT_DIR = tests/cases/config_faults

# Sources made by the flow sit in a folder named src, so those runs are named after the folder above it.
CONFIG_TRANSFER_SOURCE_DIR = $(patsubst %/,%,$(dir $(SOURCE)))
CONFIG_TRANSFER_NAME = $(notdir $(if $(filter src,$(notdir $(CONFIG_TRANSFER_SOURCE_DIR))),\
  $(patsubst %/,%,$(dir $(CONFIG_TRANSFER_SOURCE_DIR))),$(if $(filter .,$(CONFIG_TRANSFER_SOURCE_DIR)),rtl,\
  $(CONFIG_TRANSFER_SOURCE_DIR))))
CONFIG_TRANSFER_RTL_DIR = $(CONFIG_TRANSFER_DIR)/$(CONFIG_TRANSFER_NAME)

# Files and clock periods of a design.json, with $(2) put before every file's path.
define config_transfer_sources
test -n "$(1)" || { echo "config-transfer: give the sources as SOURCE=path/design.json"; exit 1; }; \
	files=$$(python3 -c "import json, sys; print(' '.join(sys.argv[2] + f for f in json.load(open(sys.argv[1]))['files']))" $(1) "$(2)") \
	  || { echo "config-transfer: cannot read the RTL list from $(1)"; exit 1; }; \
	periods=$$(python3 -c "import json, sys; c = {k['port']: k['period_ns'] for k in json.load(open(sys.argv[1]))['clocks']}; print(c['clk_core'], c['hclk'])" $(1)) \
	  || { echo "config-transfer: cannot read the clk_core and hclk periods from $(1)"; exit 1; }; \
	set -- $$periods; core_ns=$$1; hclk_ns=$$2
endef

define config_transfer_compile
iverilog -g2012 -o $(1)/sim.vvp -s vbp_config_transfer_tb $(2) > $(1)/compile.log 2>&1 \
	  || { grep -v "sorry: constant selects" $(1)/compile.log | head -20; echo "config-transfer: iverilog stopped"; exit 1; }
endef

# Runs $(1)/sim.vvp as run $(2) with the plusargs $(3). The run passes only when vvp ends with status 0 and its
# last CONFIG_TRANSFER line is the PASS line.
define config_transfer_simulate
timeout 600 vvp -n $(1)/sim.vvp $(3) > $(1)/$(2).log 2>&1; status=$$?; \
	grep "^CONFIG_TRANSFER" $(1)/$(2).log | grep -v "^CONFIG_TRANSFER lookups"; \
	if [ $$status -ne 0 ] || [ "$$(grep '^CONFIG_TRANSFER' $(1)/$(2).log | tail -1)" != "CONFIG_TRANSFER PASS" ]; then \
	  tail -3 $(1)/$(2).log; echo "config-transfer: FAIL in run $(2), vvp status $$status, see $(1)/$(2).log"; exit 1; \
	fi
endef

# A run on a faulty copy must end by itself on a FAIL summary after at least one failure of check $(3), so
# a compile error, a time-out, the watchdog or a failure of the bench's own set-up does not count.
define config_transfer_expect_fail
timeout 600 vvp -n $(1)/sim.vvp $(4) > $(1)/$(2).log 2>&1; status=$$?; log=$(1)/$(2).log; \
	if [ $$status -ne 0 ]; then echo "config-transfer: vvp status $$status, see $$log"; exit 1; fi; \
	if grep -q "^CONFIG_TRANSFER FAIL watchdog\|^CONFIG_TRANSFER FAIL setup" $$log; then \
	  grep "^CONFIG_TRANSFER FAIL watchdog\|^CONFIG_TRANSFER FAIL setup" $$log; \
	  echo "config-transfer: the run on $(1) did not finish its scenarios, see $$log"; exit 1; fi; \
	if ! grep "^CONFIG_TRANSFER" $$log | tail -1 | grep -q "^CONFIG_TRANSFER FAIL [0-9]* mismatches\(, stopped\| in \)"; then \
	  echo "config-transfer: the run $(2) on $(1) passed or ended early, see $$log"; exit 1; fi; \
	caught=$$(grep -c "^CONFIG_TRANSFER FAIL core_cycle=[0-9]* $(3): " $$log); \
	if [ $$caught -eq 0 ]; then \
	  echo "config-transfer: the run $(2) on $(1) failed, but not on its $(3) check, see $$log"; exit 1; fi; \
	echo "config-transfer: run $(2) on $(notdir $(1)) failed $$caught times on its $(3) check, as it should"
endef

.PHONY: config-transfer config-transfer-rtl config-transfer-faults config-transfer-faults-selftest

config-transfer: mend-sources
	$(MAKE) config-transfer-rtl SOURCE=design.json
	$(MAKE) config-transfer-rtl SOURCE=$(MEND12_SOURCE)/design.json
	$(MAKE) config-transfer-rtl SOURCE=$(MEND22_SOURCE)/design.json
	$(MAKE) config-transfer-rtl SOURCE=$(MEND41_SOURCE)/design.json
	$(MAKE) config-transfer-faults
	$(MAKE) config-transfer-faults-selftest

config-transfer-rtl: $(SOURCE)
	@mkdir -p $(CONFIG_TRANSFER_RTL_DIR)
	@$(call config_transfer_sources,$(SOURCE),); \
	$(call config_transfer_compile,$(CONFIG_TRANSFER_RTL_DIR),$$files $(WEAK_CLEAR_MODELS) $(CONFIG_TRANSFER_BENCH)); \
	$(call config_transfer_simulate,$(CONFIG_TRANSFER_RTL_DIR),specified,+core_ns=$$core_ns +hclk_ns=$$hclk_ns); \
	$(call config_transfer_simulate,$(CONFIG_TRANSFER_RTL_DIR),slow_core,+core_ns=$(CONFIG_TRANSFER_SLOW_CORE_NS) +hclk_ns=$$hclk_ns)

# FAULTS
# Each fault is a patch of one line of rtl/, applied to a copy of that folder.
config-transfer-faults:
	@for fault in $(CONFIG_TRANSFER_FAULTS); do \
	  test -f $(CONFIG_FAULT_DIR)/$$fault.patch || { echo "config-transfer: $(CONFIG_FAULT_DIR)/$$fault.patch is missing"; exit 1; }; \
	done
	$(foreach fault,$(CONFIG_TRANSFER_FAULTS),$(call config_transfer_fault,$(fault),$(CONFIG_TRANSFER_DIR)/fault_$(fault)))

define config_transfer_fault
rm -rf $(2) && mkdir -p $(2) && cp -r rtl $(2)/
	patch -s -p1 -d $(2) < $(CONFIG_FAULT_DIR)/$(1).patch > $(2)/patch.log 2>&1 \
	  || { cat $(2)/patch.log; echo "config-transfer: $(CONFIG_FAULT_DIR)/$(1).patch does not apply to rtl/"; exit 1; }
	@$(call config_transfer_sources,design.json,$(2)/); \
	$(call config_transfer_compile,$(2),$$files $(WEAK_CLEAR_MODELS) $(CONFIG_TRANSFER_BENCH)); \
	$(call config_transfer_expect_fail,$(2),specified,$(CONFIG_FAULT_CHECK_$(1)),+core_ns=$$core_ns +hclk_ns=$$hclk_ns); \
	$(call config_transfer_expect_fail,$(2),slow_core,$(CONFIG_FAULT_CHECK_$(1)),+core_ns=$(CONFIG_TRANSFER_SLOW_CORE_NS) +hclk_ns=$$hclk_ns)

endef

# SELF-TEST
# A patch that changes only a comment must make config-transfer-faults fail, since the bench passes on it.
config-transfer-faults-selftest:
	@rm -rf $(CONFIG_TRANSFER_DIR)/selftest && mkdir -p $(CONFIG_TRANSFER_DIR)
	@$(MAKE) --no-print-directory config-transfer-faults CONFIG_TRANSFER_DIR=$(CONFIG_TRANSFER_DIR)/selftest \
	  CONFIG_FAULT_DIR=tests/cases/config_faults_selftest CONFIG_TRANSFER_FAULTS=comment_only \
	  CONFIG_FAULT_CHECK_comment_only=pending > $(CONFIG_TRANSFER_DIR)/selftest.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ]; then echo "config-transfer: the self-test's comment-only patch was taken for a fault"; exit 1; fi; \
	  if ! grep -q "^config-transfer: the run specified on .*fault_comment_only passed or ended early" \
	    $(CONFIG_TRANSFER_DIR)/selftest.log; then \
	    tail -5 $(CONFIG_TRANSFER_DIR)/selftest.log; echo "config-transfer: the self-test failed for another reason"; exit 1; fi
	@echo "config-transfer: the faults' check rejects a patch that changes only a comment"
