# VERIFICATION AND SIGN-OFF TARGETS
SIGNOFF_CONFIG = signoff/elko_mic.toml
SIGNOFF_CHECKS_CI = lock,design,bench,coverage,mutants,placement,goals
PLACED_DEF = $(BUILD_DIR)/3_place.def

# Reference vectors are generated files: the committed copy must equal what the model writes.
model:
	python3 model/gen_cases.py
	git diff --exit-code --stat -- tests/cases

# The die area goal takes its figure from the placement check, so this run follows the layout.
signoff-ci: $(BUILD_DIR)/6_final.def
	signoff run $(SIGNOFF_CONFIG) -D layout=$(BUILD_DIR) --only $(SIGNOFF_CHECKS_CI) --out build/signoff-ci

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff-early

# The whole sign-off from the GDS, then the project's own checks. Two more power runs use the same
# configuration with another workload: the idle run for the idle ratio, and the sustained rebuild, whose
# drop sign-off judges and whose segment currents join the current density check. The whole sign-off runs
# alone, because its own process took 18 GB and was stopped for want of memory beside two power runs.
SIGNOFF_OUT = build/signoff/$(DESIGN)

# SIGNOFF_FLAGS=--record makes the whole run of 'make signoff' write runs/signoff.csv as well.
SIGNOFF_FLAGS ?=

signoff-full: gds
	signoff run $(SIGNOFF_CONFIG) -D layout=$(BUILD_DIR) $(SIGNOFF_FLAGS)

# The whole sign-off that also writes its main figures into runs/signoff.csv, against which the record
# check judges every later run.
signoff-record: gds
	signoff run $(SIGNOFF_CONFIG) -D layout=$(BUILD_DIR) --record

signoff-idle: gds
	signoff run $(SIGNOFF_CONFIG) -D layout=$(BUILD_DIR) -D power_run=test=idle -D power_from=idle_start_ns \
	    -D power_to=idle_end_ns --only power --out build/signoff-idle

signoff-rebuild: gds
	signoff run $(SIGNOFF_CONFIG) -D layout=$(BUILD_DIR) -D power_run=test=rebuild_loop \
	    -D power_from=rebuild_start_ns -D power_to=rebuild_end_ns --only power,ir --out build/signoff-rebuild

signoff: gds scan-check xcheck
	$(MAKE) signoff-idle signoff-rebuild
	$(MAKE) signoff-full
	python3 scripts/idle_ratio.py build/signoff-idle/power/instances.tsv $(SIGNOFF_OUT)/power/instances.tsv
	python3 scripts/current_density.py $(SIGNOFF_OUT) build/signoff-rebuild
	python3 scripts/tap_currents.py build/signoff-rebuild build/signoff/tap_currents.csv
	$(MAKE) grid-currents

# Rail, stack and cell currents of both power runs, for the grid's derivation in the specification.
grid-currents:
	@mkdir -p $(REPORTS_DIR)
	python3 scripts/grid_currents.py $(SIGNOFF_OUT) build/signoff-rebuild --layout $(BUILD_DIR)/6_final.def \
	    $(foreach macro,$(MACROS),--macro-lef $(SRAM_DIR)/lef/$(macro).lef) > $(REPORTS_DIR)/grid_currents.txt
	@cat $(REPORTS_DIR)/grid_currents.txt

# RELEASE
# One run from an empty build folder: the GDS and the views, the flow's own checks and the equivalence
# proof, the scan shift and reset checks, the own power scripts' cases, the views check, the two extra
# power runs, the whole sign-off at the release bars, and the own power scripts on the release layout.
# A miss of the views check or of an own power check is listed at the end instead of stopping the run, so
# that sign-off still judges the release and every own check runs.
RELEASE_MISSES = build/release_misses.txt

release: all ci-flow scan-check xcheck power-tests
	@rm -f $(RELEASE_MISSES)
	$(MAKE) views-check || echo "views-check" >> $(RELEASE_MISSES)
	$(MAKE) signoff-idle signoff-rebuild
	signoff run $(SIGNOFF_CONFIG) -D layout=$(BUILD_DIR) --release $(SIGNOFF_FLAGS)
	python3 scripts/idle_ratio.py build/signoff-idle/power/instances.tsv $(SIGNOFF_OUT)/power/instances.tsv \
	    || echo "idle ratio" >> $(RELEASE_MISSES)
	python3 scripts/current_density.py $(SIGNOFF_OUT) build/signoff-rebuild || echo "current density" >> $(RELEASE_MISSES)
	python3 scripts/tap_currents.py build/signoff-rebuild build/signoff/tap_currents.csv \
	    || echo "tap currents" >> $(RELEASE_MISSES)
	$(MAKE) grid-currents
	@if [ -s $(RELEASE_MISSES) ]; then echo "release: these own checks failed: $$(cat $(RELEASE_MISSES))"; exit 1; fi
	@echo "release: every step passed"

# Each own power script must fail on its bad input and pass on its good one.
power-tests:
	python3 scripts/idle_ratio.py tests/idle/idle_low.tsv tests/idle/busy.tsv
	! python3 scripts/idle_ratio.py tests/idle/idle_high.tsv tests/idle/busy.tsv
	bash tests/power/run_tests.sh

ci: model power-tests ci-flow early scan-check xcheck signoff-ci

.PHONY: model signoff-ci early signoff-full signoff-record signoff-idle signoff-rebuild signoff release power-tests ci grid-currents
