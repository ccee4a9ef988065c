THREADS ?= 8
SIGNOFF := signoff run signoff/vbp.toml -j $(THREADS)
SIGNOFF_ECO1 := signoff run signoff/vbp_eco1.toml -j $(THREADS)

.PHONY: all bench bench-eco1 model-test ci signoff

all: views eco1-views

include flow/flow.mk
include flow/eco.mk
include flow/views.mk
include flow/eco1.mk
include flow/checks.mk

# FUNCTION
bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff-bench

bench-eco1: $(ECO1_SOURCE)/design.json
	$(SIGNOFF_ECO1) --only lock,design,bench --out build/signoff-eco1-bench

model-test:
	python3 -m pytest -q tests

# CI
ci: model-test
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff-ci
	$(MAKE) ci-place
	$(SIGNOFF) --early $(BUILD_DIR)/3_1_global_place.odb --out build/signoff-early
	$(MAKE) check-floorplan
	$(MAKE) xcheck scan-shift checks-selftest
	$(MAKE) bench-eco1

# SIGN-OFF
# Release 1.0 and the 1.1 ECO are signed off in turn. The own checks run even when the sign-off command
# fails, and any failure fails the target.
signoff: views eco1-views
	@status=0; \
	$(SIGNOFF) || status=1; $(MAKE) -k checks || status=1; \
	$(SIGNOFF_ECO1) || status=1; $(MAKE) -k checks-eco1 || status=1; \
	exit $$status
