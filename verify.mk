# VERIFICATION AND SIGN-OFF TARGETS
SIGNOFF_CONFIG = signoff/elko_mic.toml
SIGNOFF_CHECKS_CI = lock,design,bench,mutants,goals
PLACED_DEF = $(BUILD_DIR)/3_place.def

# Reference vectors are generated files: the committed copy must equal what the model writes.
model:
	python3 model/gen_cases.py
	git diff --exit-code --stat -- tests/cases

signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_CHECKS_CI) --out build/signoff-ci

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff-early

# The whole sign-off from the GDS, then the project's own checks. The idle power run uses the same
# configuration with the idle run as its workload.
signoff: gds scan-check xcheck
	signoff run $(SIGNOFF_CONFIG) -D layout=$(BUILD_DIR)
	signoff run $(SIGNOFF_CONFIG) -D layout=$(BUILD_DIR) -D power_run=test=idle -D power_from=idle_start_ns \
	    -D power_to=idle_end_ns --only power --out build/signoff-idle
	python3 scripts/idle_ratio.py build/signoff-idle/power/instances.tsv build/signoff/elko_mic/power/instances.tsv

ci: model signoff-ci ci-flow early scan-check xcheck

.PHONY: model signoff-ci early signoff ci
