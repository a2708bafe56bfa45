# Physical-design flow: synthesis, floorplan and placement of each level, then scan,
# clock tree, routing and GDS of the partitions
#
# Each stage saves its result under build/LEVEL/ and runs again only when the content
# of its inputs changes: a stage's .hash file lists the checksums of its inputs and is
# rewritten only when one of them differs, so a touched but unchanged file starts nothing.

flow_default_goal := $(.DEFAULT_GOAL)

FLOW_LEVELS := pds_slice pds_pathmon pds_top
FLOW_THREADS ?= 4
# The top's detailed route is the longest stage, so its routing and ECO get more threads.
ROUTE_THREADS_pds_slice ?= 8
ROUTE_THREADS_pds_pathmon ?= $(FLOW_THREADS)
ROUTE_THREADS_pds_top ?= 12
OPENROAD := openroad -no_init -exit
# Procedures up to placement are listed by name, so that those of the later stages don't
# place the levels again.
FLOW_LIB := $(addprefix flow/lib/,checks.tcl floorplan.tcl open.tcl pdn.tcl pins.tcl platform.tcl report.tcl scan.tcl)
LATE_LIB := flow/lib/stitch.tcl flow/lib/clock.tcl
ROUTE_LIB := flow/lib/route.tcl

# RTL of each level; the top sees the partitions as black boxes
RTL_COMMON := rtl/pds_pkg.sv rtl/pds_sram_256x128.sv rtl/pds_sram_256x64.sv rtl/pds_clock_gate.sv \
	rtl/pds_sync.sv rtl/pds_reset_sync.sv
RTL_pds_slice ?= $(RTL_COMMON) $(wildcard rtl/pds_slice*.sv)
RTL_pds_pathmon ?= $(RTL_COMMON) $(wildcard rtl/pds_pathmon*.sv)
RTL_pds_top ?= $(RTL_COMMON) $(wildcard rtl/pds_top*.sv rtl/pds_slice*.sv rtl/pds_pathmon*.sv)

# views that a level's floorplan reads besides its netlist: the top reads the
# partitions' placed abstracts
PARTITIONS := pds_slice pds_pathmon
VIEWS_pds_top := $(foreach part,$(PARTITIONS),build/$(part)/views/$(part).lef build/$(part)/views/$(part)_SS.lib build/$(part)/views/$(part)_TT.lib build/$(part)/views/$(part)_FF.lib build/$(part)/views/$(part)_SS.latency)

# constraints the flow times with
SDC_pds_slice ?= constraints/pds_slice/func.sdc
SDC_pds_pathmon ?= constraints/pds_pathmon/func.sdc
SDC_pds_top ?= constraints/pds_top/func.sdc

# $(call refresh_hash,FILES,EXTRA): checksums of FILES and the text EXTRA into $@, kept if unchanged
define refresh_hash
	@mkdir -p $(@D)
	@{ md5sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

# Floorplan script of each level (FLOORPLAN_LEVEL, by default flow/LEVEL/floorplan.tcl),
# and the database that it copies its outline, pins and macros from, if any
# (FLOORPLAN_FROM_LEVEL). The final revision sets both, and the first revision's
# hashes stay as they were.

define level_rules
build/$(1)/synth.hash: FORCE
	$$(call refresh_hash,$$(RTL_$(1)) flow/synth.tcl flow/lib/platform.tcl flow/$(1)/setup.tcl,$$(RTL_$(1)))

build/$(1)/synth.v: build/$(1)/synth.hash
	DESIGN=$(1) BUILD_DIR=build/$(1) RTL_FILES="$$(RTL_$(1))" yosys -q -c flow/synth.tcl -l build/$(1)/synth.log

FLOORPLAN_$(1) ?= flow/$(1)/floorplan.tcl

build/$(1)/floorplan.hash: build/$(1)/synth.v $$(VIEWS_$(1)) $$(FLOORPLAN_FROM_$(1)) FORCE
	$$(call refresh_hash,build/$(1)/synth.v $$(VIEWS_$(1)) $$(SDC_$(1)) $$(FLOW_LIB) flow/$(1)/setup.tcl $$(FLOORPLAN_$(1)) $$(FLOORPLAN_FROM_$(1)),$$(SDC_$(1)))

build/$(1)/floorplan.odb: build/$(1)/floorplan.hash
	DESIGN=$(1) SDC=$$(SDC_$(1)) THREADS=$$(FLOW_THREADS) FLOORPLAN_FROM=$$(FLOORPLAN_FROM_$(1)) \
		$$(OPENROAD) -log build/$(1)/floorplan.log $$(FLOORPLAN_$(1))

build/$(1)/place.hash: build/$(1)/floorplan.odb $$(VIEWS_$(1)) FORCE
	$$(call refresh_hash,build/$(1)/floorplan.odb $$(VIEWS_$(1)) $$(SDC_$(1)) $$(FLOW_LIB) flow/$(1)/setup.tcl flow/$(1)/place.tcl,$$(SDC_$(1)) $$(FLOW_THREADS))

build/$(1)/gpl.odb: build/$(1)/place.hash
	SDC=$$(SDC_$(1)) THREADS=$$(FLOW_THREADS) STOP_AFTER=gpl $$(OPENROAD) -log build/$(1)/gpl.log flow/$(1)/place.tcl

build/$(1)/gpl_legal.odb: build/$(1)/gpl.odb flow/legalize.tcl
	DESIGN=$(1) THREADS=$$(FLOW_THREADS) $$(OPENROAD) -log build/$(1)/gpl_legal.log flow/legalize.tcl

build/$(1)/place.odb: build/$(1)/place.hash
	SDC=$$(SDC_$(1)) THREADS=$$(FLOW_THREADS) $$(OPENROAD) -log build/$(1)/place.log flow/$(1)/place.tcl

.PHONY: synth-$(1) floorplan-$(1) gpl-$(1) place-$(1) check-floorplan-$(1) check-gpl-$(1)
synth-$(1): build/$(1)/synth.v
floorplan-$(1): build/$(1)/floorplan.odb
gpl-$(1): build/$(1)/gpl.odb
place-$(1): build/$(1)/place.odb

check-floorplan-$(1): build/$(1)/place.odb
	$$(OPENROAD) -python scripts/check_floorplan.py $(1) build/$(1)/place.odb

check-gpl-$(1): build/$(1)/gpl_legal.odb
	$$(OPENROAD) -python scripts/check_floorplan.py $(1) build/$(1)/gpl_legal.odb

# the picture is reduced to 16 colours, which keeps it near 100 KB
.PHONY: picture-$(1)
picture-$(1): build/$(1)/place.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$$< PICTURE_PNG=build/$(1)/place.png $$(OPENROAD) flow/picture.tcl
	convert build/$(1)/place.png -colors 16 PNG8:runs/$(1)_place.png
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call level_rules,$(level))))

# Abstracts of a routed partition: its LEF, and its Liberty at SS, TT and FF, one session a corner
define abstract_rules
build/$(1)/views/abstract.hash: build/$(1)/final.odb FORCE
	$$(call refresh_hash,build/$(1)/final.odb $$(SDC_$(1)) flow/abstract.tcl flow/lib/platform.tcl,$$(SDC_$(1)))

build/$(1)/views/$(1)_%.lib: build/$(1)/views/abstract.hash
	DESIGN=$(1) CORNER=$$* SDC=$$(SDC_$(1)) $$(OPENROAD) -log build/$(1)/views/abstract_$$*.log flow/abstract.tcl

build/$(1)/views/$(1).lef build/$(1)/views/$(1)_SS.latency: build/$(1)/views/$(1)_SS.lib

.PHONY: abstract-$(1)
abstract-$(1): build/$(1)/views/$(1).lef build/$(1)/views/$(1)_SS.lib build/$(1)/views/$(1)_TT.lib build/$(1)/views/$(1)_FF.lib
endef

$(foreach part,$(PARTITIONS),$(eval $(call abstract_rules,$(part))))

# Views of the routed top for chip integration, written as the partitions' abstracts are
build/pds_top/views/views.hash: build/pds_top/final.odb $(VIEWS_pds_top) FORCE
	$(call refresh_hash,build/pds_top/final.odb $(VIEWS_pds_top) $(SDC_pds_top) flow/pds_top/views.tcl flow/lib/platform.tcl,$(SDC_pds_top))

build/pds_top/views/pds_top_%.lib: build/pds_top/views/views.hash
	CORNER=$* SDC=$(SDC_pds_top) $(OPENROAD) -log build/pds_top/views/views_$*.log flow/pds_top/views.tcl

build/pds_top/views/pds_top.lef build/pds_top/views/pds_top_SS.latency: build/pds_top/views/pds_top_SS.lib

.PHONY: views-pds_top
views-pds_top: build/pds_top/views/pds_top.lef build/pds_top/views/pds_top_SS.lib build/pds_top/views/pds_top_TT.lib build/pds_top/views/pds_top_FF.lib

# Every level after placement: scan chains and clock tree (cts.odb), routing and fill
# (route.odb), the timing ECO on the routed database (final.odb and final.def), and
# the GDS streamed by KLayout from the DEF with the kit's cell layouts, and at the top
# the partitions' own. The fakeram has no layout and stays an empty cell, which
# sign-off reads as a black box.
KIT := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(KIT)/lef/fakeram_256x128.lef $(KIT)/lef/fakeram_256x64.lef
KIT_GDS := $(foreach vt,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LEFS_pds_top := $(foreach part,$(PARTITIONS),build/$(part)/views/$(part).lef)
GDS_pds_top := $(foreach part,$(PARTITIONS),build/$(part)/final.gds)

# The path monitor's macro clock pins come off the clock for the tree and then join the
# leaf net beside each macro. In the slice most registers sit behind clock gates, the
# ungated leaves lie 50 to 70 um from the macros. Macros hung there were clocked after
# every register and hold repair ran out of buffers, so the slice's macros stay on the
# tree builder's own branch.
MACRO_CLOCKS_pds_pathmon := hang

# ECO passes: the second reads the first's new nets extracted
ECO_PASSES_pds_slice := 2
ECO_PASSES_pds_pathmon := 1
ECO_PASSES_pds_top := 2

define partition_rules
build/$(1)/cts.hash: build/$(1)/place.odb FORCE
	$$(call refresh_hash,build/$(1)/place.odb $$(SDC_$(1)) $$(FLOW_LIB) $$(LATE_LIB) flow/$(1)/setup.tcl flow/$(1)/clock.tcl flow/cts.tcl,$$(SDC_$(1)) $$(FLOW_THREADS) $$(MACRO_CLOCKS_$(1)))

build/$(1)/cts.odb: build/$(1)/cts.hash
	DESIGN=$(1) SDC=$$(SDC_$(1)) THREADS=$$(FLOW_THREADS) MACRO_CLOCKS=$$(MACRO_CLOCKS_$(1)) \
		$$(OPENROAD) -log build/$(1)/cts.log flow/cts.tcl
endef

$(foreach part,$(PARTITIONS),$(eval $(call partition_rules,$(part))))

# the top's trunk and tree, balanced against the partitions' views
build/pds_top/cts.hash: build/pds_top/place.odb $(VIEWS_pds_top) FORCE
	$(call refresh_hash,build/pds_top/place.odb $(VIEWS_pds_top) $(SDC_pds_top) $(FLOW_LIB) $(LATE_LIB) flow/pds_top/setup.tcl flow/pds_top/clock.tcl flow/pds_top/routing.tcl flow/pds_top/cts.tcl,$(SDC_pds_top) $(FLOW_THREADS))

build/pds_top/cts.odb: build/pds_top/cts.hash
	SDC=$(SDC_pds_top) THREADS=$(FLOW_THREADS) $(OPENROAD) -log build/pds_top/cts.log flow/pds_top/cts.tcl

define routed_rules
build/$(1)/route.hash: build/$(1)/cts.odb FORCE
	$$(call refresh_hash,build/$(1)/cts.odb $$(VIEWS_$(1)) $$(SDC_$(1)) $$(FLOW_LIB) $$(LATE_LIB) $$(ROUTE_LIB) flow/$(1)/setup.tcl flow/$(1)/routing.tcl flow/route.tcl,$$(SDC_$(1)) $$(ROUTE_THREADS_$(1)))

build/$(1)/route.odb: build/$(1)/route.hash
	DESIGN=$(1) SDC=$$(SDC_$(1)) THREADS=$$(ROUTE_THREADS_$(1)) $$(OPENROAD) -log build/$(1)/route.log flow/route.tcl

build/$(1)/eco.hash: build/$(1)/route.odb FORCE
	$$(call refresh_hash,build/$(1)/route.odb build/$(1)/route.spef $$(VIEWS_$(1)) $$(SDC_$(1)) $$(FLOW_LIB) $$(LATE_LIB) $$(ROUTE_LIB) flow/$(1)/setup.tcl flow/$(1)/routing.tcl flow/eco.tcl,$$(SDC_$(1)) $$(ROUTE_THREADS_$(1)) $$(ECO_PASSES_$(1)))

build/$(1)/final.odb: build/$(1)/eco.hash
	$$(if $$(filter 2,$$(ECO_PASSES_$(1))),DESIGN=$(1) SDC=$$(SDC_$(1)) THREADS=$$(ROUTE_THREADS_$(1)) ECO_TO=eco1 \
		$$(OPENROAD) -log build/$(1)/eco1.log flow/eco.tcl)
	DESIGN=$(1) SDC=$$(SDC_$(1)) THREADS=$$(ROUTE_THREADS_$(1)) $$(if $$(filter 2,$$(ECO_PASSES_$(1))),ECO_FROM=eco1) \
		$$(OPENROAD) -log build/$(1)/eco.log flow/eco.tcl

build/$(1)/final.gds: build/$(1)/final.odb $$(GDS_$(1))
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
		--output build/$(1)/klayout.lyt --lef-files $(KIT_LEFS) $$(LEFS_$(1)) --reference-dir build/$(1)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(1) -rd in_def=build/$(1)/final.def \
		-rd in_files="$(KIT_GDS) $$(GDS_$(1))" -rd seal_file= -rd out_file=$$@ -rd tech_file=build/$(1)/klayout.lyt \
		-rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > build/$(1)/gds.log 2>&1 || { tail build/$(1)/gds.log; exit 1; }

.PHONY: cts-$(1) route-$(1) eco-$(1) gds-$(1) check-cts-$(1) check-final-$(1) full-$(1) route-picture-$(1)
cts-$(1): build/$(1)/cts.odb
route-$(1): build/$(1)/route.odb
eco-$(1): build/$(1)/final.odb
gds-$(1): build/$(1)/final.gds

check-cts-$(1): build/$(1)/cts.odb
	$$(OPENROAD) -python scripts/check_floorplan.py $(1) build/$(1)/cts.odb --stitched

check-final-$(1): build/$(1)/final.odb
	$$(OPENROAD) -python scripts/check_floorplan.py $(1) build/$(1)/final.odb --stitched

full-$(1): build/$(1)/final.gds
	signoff run signoff/$(1).toml -j $$(SIGNOFF_JOBS) $$(SIGNOFF_ARGS) --out build/signoff/full-$(1)

# the same run on a level already routed, without looking at its stages (make signoff's
# steps use it while another make works on the level's stages)
signoff-routed-$(1):
	signoff run signoff/$(1).toml -j $$(SIGNOFF_JOBS) $$(SIGNOFF_ARGS) --out build/signoff/full-$(1)

route-picture-$(1): build/$(1)/final.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$$< PICTURE_PNG=build/$(1)/route.png $$(OPENROAD) flow/picture.tcl
	convert build/$(1)/route.png -colors 16 PNG8:runs/$(1)_route.png
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call routed_rules,$(level))))

# The top's last violations after its ECO, fixed on the routed database (flow/fix.tcl):
# clock pins over the slew target, hold, and the nets that a router marker names. A
# copy of the ECO's result is kept in eco_out/ whenever the ECO has run again, and the
# stage starts from it and writes final.odb, final.def, final.v and final.spef over the
# ECO's. Where its router stops on a pin without an access point, the stage lists the
# pin's cell in fix.retry and runs again in a new session, at most four times.
build/pds_top/fix.hash: build/pds_top/final.odb FORCE
	$(call refresh_hash,build/pds_top/eco.hash flow/fix.tcl flow/pds_top/fix.tcl $(SDC_pds_top),$(SDC_pds_top) $(ROUTE_THREADS_pds_top))

build/pds_top/final.fixed: build/pds_top/fix.hash
	if ! cmp -s build/pds_top/eco.hash build/pds_top/eco_out/eco.hash; then \
	  mkdir -p build/pds_top/eco_out; \
	  cd build/pds_top && cp final.odb final.def final.v final.spef final.drc.rpt eco.drc_count eco.hash eco_out/; \
	fi
	rm -f build/pds_top/fix.retry build/pds_top/fix_session*.log; touch build/pds_top/fix.retry
	for session in 1 2 3 4; do \
	  if DESIGN=pds_top SDC=$(SDC_pds_top) THREADS=$(ROUTE_THREADS_pds_top) FIX_RETRY=build/pds_top/fix.retry \
	    $(OPENROAD) -log build/pds_top/fix.log flow/fix.tcl; then touch $@; exit 0; fi; \
	  cp build/pds_top/fix.log build/pds_top/fix_session$$session.log; \
	  test "$$(wc -l < build/pds_top/fix.retry)" -eq $$session || exit 1; \
	done; echo "fix: a pin without an access point in 4 sessions" >&2; exit 1

build/pds_top/final.gds: build/pds_top/final.fixed

.PHONY: fix-pds_top
fix-pds_top: build/pds_top/final.fixed

# Early sign-off of each level: the slice on its global placement, the other levels on
# their synthesized netlists, since CI places only the slice. Give a placed database
# on the command line to judge its taps too (EARLY_pds_pathmon=build/pds_pathmon/place.odb).
EARLY_pds_slice ?= build/pds_slice/gpl_legal.odb
EARLY_pds_pathmon ?= build/pds_pathmon/synth.v
EARLY_pds_top ?= build/pds_top/synth.v

define early_rules
.PHONY: early-$(1)
early-$(1): $$(EARLY_$(1))
	signoff run signoff/$(1).toml -j $$(FLOW_THREADS) --early $$< --out build/signoff/early-$(1)
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call early_rules,$(level))))

# CI: the main partition through global placement, held to its floorplan targets, and
# every level's constraints held to the specification's limits
.PHONY: flow-ci
flow-ci: check-gpl-pds_slice $(foreach level,$(FLOW_LEVELS),early-$(level))

.DEFAULT_GOAL := $(flow_default_goal)
