# Pickerel-PDS build: simulation, models, flow and sign-off
SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
LEVELS := pds_slice pds_pathmon pds_top
SIGNOFF_JOBS ?= 8

-include flow.mk
-include checks.mk
-include scan.mk
-include final.mk

.PHONY: ci sim-ci test bench-ci mutants-ci model

# The test command of CI. The simulation checks and the flow run side by side.
ci: test
	$(MAKE) -j 4 sim-ci flow-ci SIGNOFF_JOBS=4 FLOW_THREADS=4

test:
	/usr/bin/python3 -m pytest -q tests

sim-ci:
	$(MAKE) bench-ci
	$(MAKE) mutants-ci

bench-ci:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/ci-$$level; \
	done

# Coverage and the mutants' draw span the modules of every level, which the
# top's bench tests where they stand.
mutants-ci:
	signoff run signoff/pds_top.toml -j $(SIGNOFF_JOBS) --only coverage,mutants --out build/signoff/ci-mutants

model:
	$(MAKE) -C model model

# Sign-off of the whole design from a clean checkout: every level to GDS and through
# the whole signoff run, partitions first, then the project's own checks. It takes
# hours and runs outside CI. The flow keeps its pinned thread counts, so that the
# results repeat those in the README; SIGNOFF_JOBS sets only the checks' parallelism.
# The partitions are fed at the points that the previous top left in signoff/feeds, so
# a top that moves them stops the run until the partitions are signed off again.
# After a change that moves the recorded figures, SIGNOFF_ARGS=--record renews
# runs/signoff.csv.
.PHONY: signoff handoff
signoff:
	$(MAKE) full-pds_slice full-pds_pathmon
	$(MAKE) full-pds_top
	$(MAKE) feed-points
	@test -z "$$(git status --porcelain signoff/feeds)" || \
	  { echo "signoff/feeds changed with the top: commit it and run the partitions' sign-off again"; exit 1; }
	$(MAKE) -k own-checks scan-shift

# Hand-off views of every level: GDS, netlist, SDC by mode, and the parasitics that
# sign-off extracted at each corner; for the partitions also the LEF and Liberty that
# the top was built with.
HANDOFF := build/handoff
handoff:
	for level in $(LEVELS); do \
	  mkdir -p $(HANDOFF)/$$level; \
	  cp build/$$level/final.gds build/$$level/final.v constraints/$$level/func.sdc constraints/$$level/shift.sdc $(HANDOFF)/$$level/; \
	  for corner in SS TT FF; do cp build/signoff/full-$$level/parasitics/$$corner.spef $(HANDOFF)/$$level/$$level.$$corner.spef; done; \
	done
	for level in $(PARTITIONS); do \
	  cp build/$$level/views/$$level.lef build/$$level/views/$${level}_SS.lib build/$$level/views/$${level}_TT.lib \
	    build/$$level/views/$${level}_FF.lib $(HANDOFF)/$$level/; \
	done
