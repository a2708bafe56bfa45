# Final revision: the RTL drop applied to copies of rtl/ and tb/, and every level built
# again with the first revision's stage scripts, in a working folder of its own
#
# The stage scripts name their files build/LEVEL/..., so they run unchanged in
# build/final/work, whose flow/, constraints/ and scripts/ are links to the checkout and
# whose rtl/ and tb/ are the patched copies. Only the floorplan is the final revision's
# own (flow/final/floorplan.tcl): it copies the outline, rows, pins and macro placements
# from the first revision's floorplan database, which must exist. No later stage moves
# them, and sign-off's [frozen] table holds the final revision to the first revision's
# routed database, so the final revision can start as soon as the first is floorplanned.
# The top's final revision reads the final partitions' views.

ifneq ($(FINAL_REVISION),1)

final_default_goal := $(.DEFAULT_GOAL)

FINAL := build/final
FINAL_WORK := $(FINAL)/work
RTL_PATCH ?= eco/rtl.patch
BENCH_PATCH ?= eco/bench.patch

# A missing or failing patch stops the target: a stale copy is removed first.
$(FINAL)/rtl/.patched: $(RTL_PATCH) $(wildcard rtl/*)
	rm -rf $(FINAL)/rtl
	mkdir -p $(FINAL)
	cp -r rtl $(FINAL)/rtl
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(FINAL) < $(RTL_PATCH)
	touch $@

$(FINAL)/tb/.patched: $(BENCH_PATCH) $(shell find tb -type f)
	rm -rf $(FINAL)/tb
	mkdir -p $(FINAL)
	cp -r tb $(FINAL)/tb
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(FINAL) < $(BENCH_PATCH)
	touch $@

FINAL_LINKS := flow constraints designs sim scripts
$(FINAL_WORK)/.linked: final.mk
	mkdir -p $(FINAL_WORK)/build
	for name in $(FINAL_LINKS); do ln -sfn $(CURDIR)/$$name $(FINAL_WORK)/$$name; done
	ln -sfn ../rtl $(FINAL_WORK)/rtl
	ln -sfn ../tb $(FINAL_WORK)/tb
	ln -sfn $(CURDIR)/build $(FINAL_WORK)/first
	touch $@

# design descriptions on the patched copies
FIRST_DESIGN_pds_slice := designs/pds_slice.json
FIRST_DESIGN_pds_pathmon := designs/pds_pathmon.json
FIRST_DESIGN_pds_top := design.json
define final_design_rule
$(FINAL)/designs/$(1).json: $(FIRST_DESIGN_$(1)) scripts/final_design.py $(FINAL)/rtl/.patched $(FINAL)/tb/.patched
	python3 scripts/final_design.py $$< --rtl $(FINAL)/rtl --tb $(FINAL)/tb --out $$@
endef
$(foreach level,$(LEVELS),$(eval $(call final_design_rule,$(level))))

# The bench's workload at many seeds on the final revision's RTL and bench (outside CI)
.PHONY: throughput-seeds-final
throughput-seeds-final: $(FINAL)/designs/pds_top.json
	$(OWN_PYTHON) scripts/throughput_seeds.py --design $< --seeds $(THROUGHPUT_SEEDS) \
		--min-total $(EVENTS_MIN_PER_KCYCLE) --min-slice $(SLICE_EVENTS_MIN_PER_KCYCLE) $(if $(PROBE),--probe) \
		--out $(OWN_CHECKS_DIR)/throughput-final

# The final revision's partitions are placed and routed against the port budgets that
# sign-off checks, which the top's routed wires gave after the first revision was built:
# each partition's functional constraints with its budgets appended.
FINAL_SDC := $(FINAL)/sdc
$(FINAL_SDC)/%_func.sdc: constraints/%/func.sdc constraints/%/budgets.sdc
	mkdir -p $(@D)
	cat $^ > $@

# Make in the working folder, with the floorplan read from the first revision
FINAL_MAKE = $(MAKE) -C $(FINAL_WORK) -f $(CURDIR)/Makefile -I $(CURDIR) FINAL_REVISION=1 \
	$(foreach level,$(LEVELS),FLOORPLAN_$(level)=flow/final/floorplan.tcl FLOORPLAN_FROM_$(level)=first/$(level)/floorplan.odb) \
	$(foreach part,$(PARTITIONS),SDC_$(part)=$(CURDIR)/$(FINAL_SDC)/$(part)_func.sdc)

final-%: $(FINAL)/rtl/.patched $(FINAL_WORK)/.linked $(foreach part,$(PARTITIONS),$(FINAL_SDC)/$(part)_func.sdc)
	$(FINAL_MAKE) $*

# Sign-off of a level's final revision. The own checks of flat timing and the IR sum
# find its parasitics and drop where they find the first revision's, in the working
# folder's build/signoff.
FINAL_SIGNOFF := $(FINAL_WORK)/build/signoff

.PHONY: signoff-final $(addprefix full-final-,$(LEVELS)) $(addprefix signoff-routed-final-,$(LEVELS))
define final_signoff_rule
full-final-$(1): final-gds-$(1) $(FINAL)/designs/$(1).json
	signoff run signoff/$(1)_final.toml -j $$(SIGNOFF_JOBS) $$(SIGNOFF_ARGS) --out $(FINAL_SIGNOFF)/full-$(1)
signoff-routed-final-$(1): $(FINAL)/designs/$(1).json
	signoff run signoff/$(1)_final.toml -j $$(SIGNOFF_JOBS) $$(SIGNOFF_ARGS) --out $(FINAL_SIGNOFF)/full-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call final_signoff_rule,$(level))))

# Every level of the final revision to GDS and through sign-off, partitions first, then
# the own checks. The first revision must be floorplanned, since the floorplans read it,
# and routed for sign-off's [frozen] tables and the macro comparison.
signoff-final:
	$(MAKE) full-final-pds_slice full-final-pds_pathmon
	$(MAKE) full-final-pds_top
	$(MAKE) -k own-checks-final

.DEFAULT_GOAL := $(final_default_goal)

endif
