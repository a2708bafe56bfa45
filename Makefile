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

# Sign-off of the whole design from a clean checkout, both revisions: every level to GDS
# and through the whole signoff run, then the project's own checks. It takes hours and
# runs outside CI. The two revisions run side by side (SIGNOFF_PARALLEL jobs, 3 by
# default), in the order that their inputs allow: the first revision's partitions, then
# its top; the final revision's partitions once the first revision's floorplans exist,
# and its top once the first top is floorplanned; each level's sign-off once it is routed
# and, in the final revision, once the first revision's level it is frozen against is. The flow keeps its pinned
# thread counts, so that the results repeat those in the README whatever runs beside
# them; SIGNOFF_JOBS sets only the checks' parallelism.
# The partitions and the top are fed at the points that the top left in signoff/feeds,
# so a top that moves them stops the run until the levels are signed off again.
# A failing own check of the first revision does not stop the final revision's run, but
# the target fails. After a change that moves the recorded figures, SIGNOFF_ARGS=--record
# renews runs/signoff.csv; SIGNOFF_ARGS=--release applies the release bars and compares
# the figures with that record, so it comes in a run after it: signoff refuses the two
# flags in one run (SIGNOFF ERROR).
SIGNOFF_PARALLEL ?= 3
SIGNOFF_STEPS := so-floorplans so-first-flow-pds_slice so-first-flow-pds_pathmon so-first-pds_slice \
	so-first-pds_pathmon so-first-top-floorplan so-first-flow-pds_top so-first-pds_top so-feeds so-own-first so-final-prepare \
	so-final-flow-pds_slice so-final-flow-pds_pathmon so-final-pds_slice so-final-pds_pathmon \
	so-final-flow-pds_top so-final-pds_top so-own-final
.PHONY: signoff signoff-steps $(SIGNOFF_STEPS)
signoff:
	rm -f build/signoff/own-first.failed
	$(MAKE) -j $(SIGNOFF_PARALLEL) -k signoff-steps
	@test ! -f build/signoff/own-first.failed || { echo "signoff: an own check of the first revision failed"; exit 1; }

signoff-steps: so-own-first so-own-final

# No two steps below work on the same level's stages at once: a level's sign-off runs on
# its routed database (signoff-routed-*) while the next level builds on its views.
so-floorplans:
	$(MAKE) floorplan-pds_slice floorplan-pds_pathmon synth-pds_top
so-first-flow-pds_slice so-first-flow-pds_pathmon: so-first-flow-%: so-floorplans
	$(MAKE) gds-$* abstract-$*
so-first-pds_slice so-first-pds_pathmon: so-first-%: so-first-flow-%
	$(MAKE) signoff-routed-$*
so-first-top-floorplan: so-first-flow-pds_slice so-first-flow-pds_pathmon
	$(MAKE) floorplan-pds_top
so-first-flow-pds_top: so-first-top-floorplan
	$(MAKE) gds-pds_top
so-first-pds_top: so-first-flow-pds_top
	$(MAKE) signoff-routed-pds_top
so-feeds: so-first-pds_top so-first-pds_slice so-first-pds_pathmon
	$(MAKE) feed-points top-feed-points
	@test -z "$$(git status --porcelain signoff/feeds)" || \
	  { echo "signoff/feeds changed with the top: commit it and run the levels' sign-off again"; exit 1; }
# A failing own check lets the others run, and the final revision's own checks after
# them; the mark fails the target at the end.
so-own-first: so-feeds
	$(MAKE) -k own-checks scan-shift xprop || { mkdir -p build/signoff; touch build/signoff/own-first.failed; }
so-final-prepare: so-floorplans
	$(MAKE) $(FINAL)/rtl/.patched $(FINAL)/tb/.patched $(FINAL_WORK)/.linked \
		$(foreach part,$(PARTITIONS),$(FINAL_SDC)/$(part)_func.sdc) $(foreach level,$(LEVELS),$(FINAL)/designs/$(level).json)
# One final-* goal a make: each starts a make of its own in the final revision's folder,
# so that two goals of one level given together would build its stages twice at once.
# The final top's synthesis goes with the shorter partition.
FINAL_FLOW_EXTRA_pds_pathmon := final-synth-pds_top
so-final-flow-pds_slice so-final-flow-pds_pathmon: so-final-flow-%: so-final-prepare
	$(MAKE) final-gds-$*
	$(MAKE) final-abstract-$*
	$(if $(FINAL_FLOW_EXTRA_$*),$(MAKE) $(FINAL_FLOW_EXTRA_$*))
# a final level is frozen against the first revision's routed level
so-final-pds_slice so-final-pds_pathmon: so-final-%: so-final-flow-% so-first-flow-%
	$(MAKE) signoff-routed-final-$*
so-final-flow-pds_top: so-final-flow-pds_slice so-final-flow-pds_pathmon so-first-top-floorplan
	$(MAKE) final-gds-pds_top
so-final-pds_top: so-final-flow-pds_top so-first-flow-pds_top
	$(MAKE) signoff-routed-final-pds_top
# after the first revision's own checks, which share the first revision's build folder
so-own-final: so-final-pds_top so-final-pds_slice so-final-pds_pathmon so-own-first
	$(MAKE) -k own-checks-final

# Hand-off views of both revisions into build/handoff/REVISION/LEVEL: GDS, LEF, Liberty at
# SS, TT and FF, netlist, SPEF by corner and SDC by mode, each file's source listed in
# SOURCES. The partitions' LEF and Liberty are the abstracts that the top was built with,
# and the top's are written the same way (views-pds_top, which needs them all). SPEF is
# sign-off's extraction where a whole sign-off run judged the same database, else the
# flow's own. A level that is not routed stops the target here, so that it does not
# start the flow.
HANDOFF := build/handoff
HANDOFF_BUILD_first := build
HANDOFF_BUILD_final := build/final/work/build
HANDOFF_STAGE_first :=
HANDOFF_STAGE_final := final-

.PHONY: handoff handoff-first handoff-final
handoff: handoff-first handoff-final

handoff-first handoff-final: handoff-%:
	@for level in $(LEVELS); do for file in final.odb final.def final.v final.gds; do \
	  test -f $(HANDOFF_BUILD_$*)/$$level/$$file || \
	    { echo "handoff: $(HANDOFF_BUILD_$*)/$$level/$$file is missing: route $$level of the $* revision first"; exit 1; }; \
	done; done
	$(MAKE) $(HANDOFF_STAGE_$*)views-pds_top
	for level in $(LEVELS); do \
	  /usr/bin/python3 scripts/handoff.py $$level --build $(HANDOFF_BUILD_$*) \
	    --signoff $(HANDOFF_BUILD_$*)/signoff/full-$$level --out $(HANDOFF)/$*/$$level; \
	done
