# Pickerel-PDS build: simulation, models, flow and sign-off
SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
LEVELS := pds_slice pds_pathmon pds_top
SIGNOFF_JOBS ?= 8

-include flow.mk

.PHONY: ci test bench-ci model

# the test command of CI
ci: test bench-ci

test:
	/usr/bin/python3 -m pytest -q tests

bench-ci:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/ci-$$level; \
	done

model:
	$(MAKE) -C model model
