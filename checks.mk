# function checks of both levels, for continuous integration
SIGNOFF_JOBS ?= 8

ci-function-stager:
	signoff lock
	signoff run signoff/stager.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci-stager

ci-function-stager_slice:
	signoff run signoff/stager_slice.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci-stager_slice

CI_TARGETS += ci-function-stager ci-function-stager_slice

.PHONY: ci-function-stager ci-function-stager_slice
