THREADS ?= 8
SIGNOFF := signoff run signoff/vbp.toml -j $(THREADS)
SIGNOFF_ECO1 := signoff run signoff/vbp_eco1.toml -j $(THREADS)
SIGNOFF_GRADE := signoff run signoff/vbp_1000.toml -j $(THREADS)
SIGNOFF_SPARE := signoff run signoff/vbp_1000_spare.toml -j $(THREADS)
SIGNOFF_ECO2 := signoff run signoff/vbp_eco2.toml -j $(THREADS)
SIGNOFF_COMPACT := signoff run signoff/vbp_compact.toml -j $(THREADS)

.PHONY: all bench bench-eco1 bench-grade bench-eco2 model-test ci signoff

all: views eco1-views grade grade-abstract spare spare-abstract eco2-views compact small mend

include flow/flow.mk
include flow/eco.mk
include flow/views.mk
include flow/eco1.mk
include flow/grade.mk
include flow/eco2.mk
include flow/weak_clear.mk
include flow/compact.mk
include flow/compact_study.mk
include flow/small.mk
include flow/small_bench.mk
include flow/table_write.mk
include flow/checks.mk
include flow/write_enable.mk
include flow/mend.mk
include flow/config_transfer.mk

# FUNCTION
bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff-bench

bench-eco1: $(ECO1_SOURCE)/design.json
	$(SIGNOFF_ECO1) --only lock,design,bench --out build/signoff-eco1-bench

bench-grade: $(GRADE_SOURCE)/design.json
	$(SIGNOFF_GRADE) --only lock,design,bench --out build/signoff-grade-bench

bench-eco2: $(ECO2_SOURCE)/design.json
	$(SIGNOFF_ECO2) --only lock,design,bench --out build/signoff-eco2-bench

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
	$(MAKE) bench-grade
	$(MAKE) bench-eco2
	$(MAKE) weak-clear-rtl
	$(MAKE) grade-global_place
	$(SIGNOFF_GRADE) --early $(GRADE_DIR)/3_1_global_place.odb --out build/signoff-grade-early
	$(MAKE) grade-check-floorplan
	$(MAKE) compact-detail_place
	$(SIGNOFF_COMPACT) --early $(COMPACT_DIR)/3_1_global_place.odb --out build/signoff-compact-early
	$(MAKE) compact-check-floorplan
	$(MAKE) cases-regen
	$(MAKE) bench-small
	$(MAKE) weak-clear-small-rtl table-write-small-rtl small-fold-equiv
	$(MAKE) small-detail_place
	$(SIGNOFF_SMALL) --early $(SMALL_DIR)/3_1_global_place.odb --out build/signoff-small-early
	$(MAKE) small-check-floorplan small-check-floorplan-selftest
	$(MAKE) bench-mend bench-mend-small mend-write-enable-rtl
	$(MAKE) config-transfer

# REPORTS
# Leakage at TT split into macros, standard cells by threshold voltage and spare cells, with the activity of
# each configuration's sign-off run, so it follows that run. The port table compares the views' models of
# 2.1 with flat timing of the same views.
LEAKAGE_BUILDS = vbp_eco1 vbp_1000 vbp_1000_spare vbp_eco2 vbp_compact vbp_small

.PHONY: leakage port-table
leakage:
	@mkdir -p build/reports
	@for name in $(LEAKAGE_BUILDS); do \
	  openroad -python -no_init -exit -threads $(THREADS) scripts/leakage_split.py --database build/$$name/6_final.odb \
	    --signoff build/signoff/$$name --instances 'spare_*' > build/reports/leakage_$$name.txt 2>&1 \
	    || { grep "^LEAKAGE" build/reports/leakage_$$name.txt; exit 1; }; \
	  sed -n '/^LEAKAGE/,$$p' build/reports/leakage_$$name.txt | grep -v "^swig"; \
	done

port-table: $(ECO2_DIR)/views.done
	python3 scripts/port_slack_table.py $(ECO2_DIR) --rst

# The clock ports' driving cell in the func models of the seven configurations (clock-driver-study), on the
# views as they stand.
.PHONY: driver-study
driver-study:
	$(MAKE) clock-driver-study
	$(MAKE) BUILD_DIR=$(ECO1_DIR) clock-driver-study
	$(GRADE_MAKE) clock-driver-study
	$(SPARE_MAKE) clock-driver-study
	$(ECO2_MAKE) clock-driver-study
	$(COMPACT_MAKE) clock-driver-study
	$(SMALL_MAKE) clock-driver-study

# SIGN-OFF
# Release 1.0, the 1.1 ECO, the 1.0 GHz grade, its spare base, the metal-only ECO of 2.1, the compact
# derivative of 3.0, the three-table derivative of 4.0, release 1.2 and the write-enable ECOs of 2.2, 3.1 and 4.1
# are signed off in turn. The own checks run even when the sign-off command fails, and any
# failure fails the target.
signoff: views eco1-views grade grade-abstract spare spare-abstract eco2-views compact small mend
	@status=0; \
	$(SIGNOFF) || status=1; $(MAKE) -k checks || status=1; \
	$(SIGNOFF_ECO1) || status=1; $(MAKE) -k checks-eco1 || status=1; \
	$(SIGNOFF_GRADE) || status=1; $(MAKE) -k grade-checks || status=1; \
	$(SIGNOFF_SPARE) || status=1; $(MAKE) -k spare-checks || status=1; \
	$(SIGNOFF_ECO2) || status=1; $(MAKE) -k eco2-checks || status=1; \
	$(SIGNOFF_COMPACT) || status=1; $(MAKE) -k compact-checks || status=1; \
	$(SIGNOFF_SMALL) || status=1; $(MAKE) -k small-checks || status=1; \
	$(SIGNOFF_MEND12) || status=1; $(MAKE) -k mend12-checks || status=1; \
	$(SIGNOFF_MEND22) || status=1; $(MAKE) -k mend22-checks || status=1; \
	$(SIGNOFF_MEND31) || status=1; $(MAKE) -k mend31-checks || status=1; \
	$(SIGNOFF_MEND41) || status=1; $(MAKE) -k mend41-checks || status=1; \
	exit $$status
