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

signoff:
	signoff run $(SIGNOFF_CONFIG)

ci: model signoff-ci ci-flow early scan-check xcheck

.PHONY: model signoff-ci early signoff ci
