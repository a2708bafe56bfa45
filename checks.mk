# Own checks of the targets that sign-off does not measure: flat timing and clocks
# through the hierarchy, each level's layout figures, and the workload at many seeds

checks_default_goal := $(.DEFAULT_GOAL)

OWN_CHECKS_DIR ?= build/own_checks
OWN_PYTHON := /usr/bin/python3

# the specification's targets
CLOCK_INSERTION_MAX_PS := 590
CLOCK_SKEW_MAX_PS := 100
UTIL_MAX_PCT_pds_slice := 54
UTIL_MAX_PCT_pds_pathmon := 52
SLVT_MAX_PCT := 32
PLAIN_CHANNEL_MAX_UM := 12
EVENTS_MIN_PER_KCYCLE := 1600
SLICE_EVENTS_MIN_PER_KCYCLE := 400
IR_MAX_PCT := 3.0

# Flat timing runs on the top by default. FLAT_TOP=pds_slice or pds_pathmon times a
# partition alone.
FLAT_TOP ?= pds_top
FLAT_MODES := func shift
FLAT_CORNERS := SS TT FF
FLAT_THREADS ?= 1

FLAT_NETLISTS_pds_top := build/pds_top/final.v build/pds_slice/final.v build/pds_pathmon/final.v
FLAT_BLOCKS_pds_top := u_slice0=pds_slice u_slice1=pds_slice u_slice2=pds_slice u_slice3=pds_slice u_pathmon=pds_pathmon
FLAT_CLOCKS_pds_top := core_clk hclk
FLAT_NETLISTS_pds_slice := build/pds_slice/final.v
FLAT_CLOCKS_pds_slice := core_clk
FLAT_NETLISTS_pds_pathmon := build/pds_pathmon/final.v
FLAT_CLOCKS_pds_pathmon := core_clk

# $(call flat_spef,LEVEL,CORNER): the level's parasitics as sign-off extracted them
flat_spef = build/signoff/full-$(1)/parasitics/$(2).spef

# $(call flat_design,CORNER): netlists, parasitics and corner of FLAT_TOP
flat_design = --top $(FLAT_TOP) $(addprefix --netlist ,$(FLAT_NETLISTS_$(FLAT_TOP))) \
	--spef $(call flat_spef,$(FLAT_TOP),$(1)) \
	$(foreach block,$(FLAT_BLOCKS_$(FLAT_TOP)),--block-spef $(firstword $(subst =, ,$(block)))=$(call flat_spef,$(lastword $(subst =, ,$(block))),$(1))) \
	--corner $(1) --threads $(FLAT_THREADS)

.PHONY: own-checks flat-timing flat-clock

define flat_timing_rule
.PHONY: flat-timing-$(1)-$(2)
flat-timing-$(1)-$(2):
	$$(OWN_PYTHON) scripts/flat_timing.py $$(call flat_design,$(2)) --sdc constraints/$$(FLAT_TOP)/$(1).sdc \
		--mode $(1) --out $$(OWN_CHECKS_DIR)/$$(FLAT_TOP)/flat_timing/$(1)_$(2)
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_timing_rule,$(mode),$(corner)))))

flat-timing: $(foreach mode,$(FLAT_MODES),$(addprefix flat-timing-$(mode)-,$(FLAT_CORNERS)))

# Insertion delay and skew are measured in the functional mode, where the clock
# gates work as in use.
define flat_clock_rule
.PHONY: flat-clock-$(1)
flat-clock-$(1):
	$$(OWN_PYTHON) scripts/flat_clock.py $$(call flat_design,$(1)) --sdc constraints/$$(FLAT_TOP)/func.sdc \
		$$(addprefix --clock ,$$(FLAT_CLOCKS_$$(FLAT_TOP))) --max-insertion-ps $$(CLOCK_INSERTION_MAX_PS) \
		--max-skew-ps $$(CLOCK_SKEW_MAX_PS) --out $$(OWN_CHECKS_DIR)/$$(FLAT_TOP)/flat_clock/$(1)
endef
$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_clock_rule,$(corner))))

flat-clock: $(addprefix flat-clock-,$(FLAT_CORNERS))

# The top has no utilization target of its own, so it is only reported.
define layout_figures_rule
.PHONY: layout-figures-$(1)
layout-figures-$(1):
	openroad -no_init -exit -python scripts/layout_figures.py $(1) build/$(1)/final.odb \
		$$(if $$(UTIL_MAX_PCT_$(1)),--max-util-pct $$(UTIL_MAX_PCT_$(1))) --max-slvt-pct $$(SLVT_MAX_PCT) \
		--max-plain-channel-um $$(PLAIN_CHANNEL_MAX_UM) --facts $$(OWN_CHECKS_DIR)/$(1)/layout_figures.json
endef
$(foreach level,pds_slice pds_pathmon pds_top,$(eval $(call layout_figures_rule,$(level))))

# Feed points of the partitions, where the top's M7 straps cross their M6 supply pins,
# written from the top's layout and checked on each partition's own database
.PHONY: feed-points
feed-points:
	openroad -no_init -exit -python scripts/feed_points.py build/pds_top/final.odb --out signoff/feeds \
		--partition pds_slice=build/pds_slice/final.odb --partition pds_pathmon=build/pds_pathmon/final.odb

# The top's own feed points, where the chip's assumed M8 straps (plan, Power grid: every
# 10 um per rail) cross its M7 supply pins; the final revision keeps the same pins.
TOP_M8_STRAPS ?= VDD=2:10 VSS=7:10
.PHONY: top-feed-points
top-feed-points:
	openroad -no_init -exit -python scripts/top_feed_points.py build/pds_top/final.odb \
		$(addprefix --strap ,$(TOP_M8_STRAPS)) --out signoff/feeds/pds_top.toml

# The whole run of the slice is fed as u_slice0 is placed. The mirrored slices meet
# the top's straps at other points, so their own drop comes from a run of its own.
IR_MIRRORED_SLICE := build/signoff/ir-pds_slice-u_slice1
.PHONY: ir-mirrored-slice ir-sum
ir-mirrored-slice:
	signoff run signoff/pds_slice.toml -j $(SIGNOFF_JOBS) --only ir -D feed=u_slice1 --out $(IR_MIRRORED_SLICE)

# The top's drop at each partition added to the partition's own, on every rail
IR_SUM_TOP ?= build/signoff/full-pds_top
IR_SUM_RUNS ?= u_slice0=build/signoff/full-pds_slice u_slice2=build/signoff/full-pds_slice \
	u_slice1=$(IR_MIRRORED_SLICE) u_slice3=$(IR_MIRRORED_SLICE) u_pathmon=build/signoff/full-pds_pathmon
ir-sum:
	$(OWN_PYTHON) scripts/ir_sum.py --top $(IR_SUM_TOP) $(addprefix --partition ,$(IR_SUM_RUNS)) --max-pct $(IR_MAX_PCT)

# The IR sum reads the mirrored slice's run, which that run empties first, so it runs
# after it; make signoff calls this target as a sub-make that shares its job slots.
own-checks: flat-timing flat-clock layout-figures-pds_slice layout-figures-pds_pathmon layout-figures-pds_top \
	ir-mirrored-slice
	$(MAKE) ir-sum

# The bench's sustained workload at seeds 1 to THROUGHPUT_SEEDS. CI runs seed 1
# alone, through sign-off. PROBE=1 binds the slot and queue counters in.
THROUGHPUT_SEEDS ?= 20
.PHONY: throughput-seeds
throughput-seeds:
	$(OWN_PYTHON) scripts/throughput_seeds.py --seeds $(THROUGHPUT_SEEDS) --min-total $(EVENTS_MIN_PER_KCYCLE) \
		--min-slice $(SLICE_EVENTS_MIN_PER_KCYCLE) $(if $(PROBE),--probe) --out $(OWN_CHECKS_DIR)/throughput

# Final revision: its macros where the first revision placed them, which sign-off's
# [frozen] table can't hold apart from the cells placed again around them. At the top
# the partitions are the macros.
FINAL_BUILD := build/final/work/build
MACRO_MASTERS_pds_slice := fakeram_*
MACRO_MASTERS_pds_pathmon := fakeram_*
MACRO_MASTERS_pds_top := pds_slice pds_pathmon

define compare_macros_rule
.PHONY: compare-macros-$(1)
compare-macros-$(1):
	$$(OWN_PYTHON) scripts/compare_macros.py build/$(1)/final.def $$(FINAL_BUILD)/$(1)/final.def \
		$$(foreach master,$$(MACRO_MASTERS_$(1)),--macro '$$(master)')
endef
$(foreach level,pds_slice pds_pathmon pds_top,$(eval $(call compare_macros_rule,$(level))))

# The final revision's other own checks are the first revision's, run in its working
# folder on its routed levels and sign-off runs. Only the mirrored slices' drop is run
# from here, since sign-off runs from the checkout.
IR_MIRRORED_SLICE_FINAL := build/signoff/ir-final-pds_slice-u_slice1
.PHONY: own-checks-final ir-mirrored-slice-final xprop xprop-final
# four-state reset on the first revision's RTL (tests/test_xprop.py runs it in CI too)
xprop:
	$(OWN_PYTHON) scripts/xprop.py
# four-state reset on the final revision's patched RTL
xprop-final: build/final/designs/pds_top.json
	$(OWN_PYTHON) scripts/xprop.py --design $<

ir-mirrored-slice-final:
	signoff run signoff/pds_slice_final.toml -j $(SIGNOFF_JOBS) --only ir -D feed=u_slice1 --out $(IR_MIRRORED_SLICE_FINAL)

own-checks-final: compare-macros-pds_slice compare-macros-pds_pathmon compare-macros-pds_top ir-mirrored-slice-final xprop-final \
	build/final/rtl/.patched build/final/work/.linked
	$(FINAL_MAKE) flat-timing flat-clock layout-figures-pds_slice layout-figures-pds_pathmon layout-figures-pds_top \
		ir-sum scan-shift IR_MIRRORED_SLICE=$(CURDIR)/$(IR_MIRRORED_SLICE_FINAL)

.DEFAULT_GOAL := $(checks_default_goal)
