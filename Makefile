# Ankaa-KF implementation flow

THREADS ?= 8
# Clock tree and routing run two levels side by side, at a fixed count each
ROUTE_THREADS ?= 7
BUILD = build
FINAL = $(BUILD)/final
FINAL_PATCH ?= eco/bend_filter.patch

export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export OBJECTS_DIR = $(BUILD)/flow/platform
export CORNER ?= SS

# Cells kept out of synthesis and repair: the platform's small cells, which
# crowd pin access, flops without a scan twin, and the scan flops and clock
# gates, which only the scan swap and the RTL's wrappers place.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* SDF* ICG* DHL* DLL*

include tools/tools.mk

# Pictures are drawn by OpenROAD from a DEF, without a display.
OPENROAD ?= openroad
PICTURES = $(BUILD)/pictures
picture_run = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit $(2) > $(1) 2>&1

.PHONY: all placed final.placed routed final.routed
all: placed

# ---------------------------------------------------------------------------
# Content stamps
# A stage runs again only when the stamp of its inputs changes. The stamp is
# rewritten only when the sum of the inputs' content differs, so dates alone
# never start a run.

.PHONY: FORCE
FORCE:

# $(call stamp,file,inputs,words)
define stamp
@mkdir -p $(dir $(1))
@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# ---------------------------------------------------------------------------
# Platform copies
# The platform's packed Liberty files are unpacked once for the flow.

packed_liberty = $(foreach corner,SS TT FF,$(foreach vt,LVT RVT SLVT, \
  asap7sc7p5t_AO_$(vt)_$(corner)_nldm_211120.lib \
  asap7sc7p5t_INVBUF_$(vt)_$(corner)_nldm_220122.lib \
  asap7sc7p5t_OA_$(vt)_$(corner)_nldm_211120.lib \
  asap7sc7p5t_SIMPLE_$(vt)_$(corner)_nldm_211120.lib))
platform_copies = $(addprefix $(OBJECTS_DIR)/,$(packed_liberty))

$(OBJECTS_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib.gz
	@mkdir -p $(dir $@)
	gunzip -c $< > $@.part
	mv $@.part $@

# Extraction rules of the routing, ECO and final stages: the platform's, with
# each layer's capacitance scaled to the sign-off extraction's, as fitted per
# micron of wire over the routed nets of every level (runs/R13-extraction.rst).
# Resistance agrees within 0.1% a micron and keeps its values.
RC_SCALE = M2=0.82 M3=0.94 M4=0.95 M5=0.95 M6=1.04 M7=1.06
export EXTRACTION_RULES = $(OBJECTS_DIR)/rcx_patterns.scaled.rules

$(EXTRACTION_RULES): $(PLATFORM_DIR)/rcx_patterns.rules flow/scale_rules.py Makefile
	@mkdir -p $(dir $@)
	python3 flow/scale_rules.py $< $@.part $(RC_SCALE)
	mv $@.part $@

# ---------------------------------------------------------------------------
# Final revision sources
# The bend filter is applied as a patch to a copy of the RTL.

rtl_files = $(wildcard rtl/*.sv)

$(FINAL)/src.stamp: FORCE
	$(call stamp,$@,$(rtl_files) $(wildcard $(FINAL_PATCH)),$(FINAL_PATCH))

$(FINAL)/src/.patched: $(FINAL)/src.stamp
	@test -f $(FINAL_PATCH) || { echo "missing $(FINAL_PATCH)"; exit 1; }
	rm -rf $(FINAL)/src
	mkdir -p $(FINAL)/src
	cp -r rtl $(FINAL)/src/
	if [ -s $(FINAL_PATCH) ]; then patch -p1 -s -d $(FINAL)/src < $(FINAL_PATCH); fi
	touch $@

# ---------------------------------------------------------------------------
# Levels
# $(call level_rules,target prefix,level,revision folder,RTL folder,source stamp)
# gives the targets PREFIXLEVEL.synth, .floorplan, .place, .groute, .views,
# .check and .picture, built in REVISION/LEVEL. A top reads its partitions'
# views from the same revision.

blocks_ankaa_kf = kf_accum kf_pairing

# Modules that synthesis keeps, so that the placement guides can hold their
# logic: the stub input and buffers of the top's west strip
keep_ankaa_kf = kf_stub_input kf_stub_buffer

define level_rules
$(1)$(2).synth: $(3)/$(2)/1_synth.v
$(1)$(2).floorplan: $(3)/$(2)/2_floorplan.odb
$(1)$(2).place: $(3)/$(2)/3_place.odb
$(1)$(2).groute: $(3)/$(2)/4_groute.odb
$(1)$(2).cts: $(3)/$(2)/5_cts.odb
$(1)$(2).route: $(3)/$(2)/6_route.odb
$(1)$(2).eco: $(3)/$(2)/6_eco.odb
$(1)$(2).final: $(3)/$(2)/6_final.odb
$(1)$(2).views: $(3)/$(2)/views/$(2)_SS.lib
$(1)$(2).picture: $(PICTURES)/$(1)$(2).png
$(1)$(2).picture_routed: $(PICTURES)/$(1)$(2).routed.png
.PHONY: $(1)$(2).synth $(1)$(2).floorplan $(1)$(2).place $(1)$(2).groute $(1)$(2).cts $(1)$(2).route $(1)$(2).eco $(1)$(2).final \
  $(1)$(2).views $(1)$(2).check $(1)$(2).check_final $(1)$(2).picture_routed \
  $(1)$(2).picture

# Synthesis
$(3)/$(2)/1_synth.stamp: FORCE $(5) $(foreach block,$(blocks_$(2)),$(3)/$(block)/views.stamp)
	$$(call stamp,$$@,$(5) $(if $(5),,$(rtl_files)) constraints/$(2).func.sdc $(synth_inputs) \
	  $(foreach block,$(blocks_$(2)),$(3)/$(block)/views.stamp),$(DONT_USE_CELLS) $(keep_$(2)))

$(3)/$(2)/1_synth.v: $(3)/$(2)/1_synth.stamp | $(platform_copies) $(if $(5),$(FINAL)/src/.patched) \
  $(foreach block,$(blocks_$(2)),$(3)/$(block)/views/$(block)_SS.lib)
	@mkdir -p $(3)/$(2)/logs
	SYNTH_TOP=$(2) SYNTH_NETLIST=$(3)/$(2)/1_synth.v.part SYNTH_REPORTS=$(3)/$(2)/reports/synth \
	SYNTH_THREADS=$(THREADS) SYNTH_SDC=constraints/$(2).func.sdc \
	SYNTH_SOURCES="$$$$(ls $(4)/kf_pkg.sv; ls $(4)/*.sv | grep -v /kf_pkg.sv)" \
	SYNTH_LIBERTY="$(synth_liberty)" \
	SYNTH_MACRO_LIBERTY="$(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(foreach block,$(blocks_$(2)),$(3)/$(block)/views/$(block)_SS.lib)" \
	SYNTH_BLACKBOXES="$(blocks_$(2))" SYNTH_KEEP="$(keep_$(2))" SYNTH_DONT_USE="$(DONT_USE_CELLS)" \
	$$(call synth_run,$(3)/$(2)/logs/1_synth.log)
	mv $(3)/$(2)/1_synth.v.part $(3)/$(2)/1_synth.v

# Floorplan
$(3)/$(2)/2_floorplan.stamp: FORCE $(3)/$(2)/1_synth.stamp
	$$(call stamp,$$@,$(3)/$(2)/1_synth.stamp flow/stages/floorplan.tcl flow/common.tcl flow/pins.tcl \
	  flow/scan_swap.tcl flow/partition_grid.tcl flow/report.tcl \
	  $(wildcard flow/$(2)/setup.tcl flow/$(2)/floorplan.tcl flow/$(2)/grid.tcl) \
	  constraints/$(2).func.sdc $(pnr_inputs),$(DONT_USE_CELLS))

$(3)/$(2)/2_floorplan.odb: $(3)/$(2)/2_floorplan.stamp | $(3)/$(2)/1_synth.v
	@mkdir -p $(3)/$(2)/logs
	DESIGN_NAME=$(2) RESULTS_DIR=$(3)/$(2) REPORTS_DIR=$(3)/$(2)/reports VIEWS_DIR=$(3) \
	$$(call pnr_run,$(3)/$(2)/logs/2_floorplan.log,flow/stages/floorplan.tcl)

# Placement
$(3)/$(2)/3_place.stamp: FORCE $(3)/$(2)/2_floorplan.stamp
	$$(call stamp,$$@,$(3)/$(2)/2_floorplan.stamp flow/stages/place.tcl flow/common.tcl \
	  flow/scan_stitch.tcl flow/report.tcl flow/$(2)/setup.tcl constraints/$(2).func.sdc $(pnr_inputs),)

$(3)/$(2)/3_place.odb: $(3)/$(2)/3_place.stamp | $(3)/$(2)/2_floorplan.odb
	DESIGN_NAME=$(2) RESULTS_DIR=$(3)/$(2) REPORTS_DIR=$(3)/$(2)/reports VIEWS_DIR=$(3) \
	$$(call pnr_run,$(3)/$(2)/logs/3_place.log,flow/stages/place.tcl)

# Global route, for congestion and slack on routed wire estimates
$(3)/$(2)/4_groute.stamp: FORCE $(3)/$(2)/3_place.stamp
	$$(call stamp,$$@,$(3)/$(2)/3_place.stamp flow/stages/groute.tcl flow/common.tcl flow/report.tcl \
	  flow/corridors.tcl flow/$(2)/setup.tcl constraints/$(2).func.sdc $(pnr_inputs),)

$(3)/$(2)/4_groute.odb: $(3)/$(2)/4_groute.stamp | $(3)/$(2)/3_place.odb
	DESIGN_NAME=$(2) RESULTS_DIR=$(3)/$(2) REPORTS_DIR=$(3)/$(2)/reports VIEWS_DIR=$(3) \
	$$(call pnr_run,$(3)/$(2)/logs/4_groute.log,flow/stages/groute.tcl)

# Clock tree, with repair at the slow and fast corners
$(3)/$(2)/5_cts.stamp: FORCE $(3)/$(2)/3_place.stamp
	$$(call stamp,$$@,$(3)/$(2)/3_place.stamp flow/stages/cts.tcl flow/common.tcl flow/report.tcl flow/scan_leaf_order.tcl \
	  flow/$(2)/setup.tcl flow/$(2)/clock.tcl constraints/$(2).func.sdc constraints/$(2).shift.sdc \
	  $(pnr_inputs),$(ROUTE_THREADS))

$(3)/$(2)/5_cts.odb: $(3)/$(2)/5_cts.stamp | $(3)/$(2)/3_place.odb
	CORNERS="SS FF" DESIGN_NAME=$(2) RESULTS_DIR=$(3)/$(2) REPORTS_DIR=$(3)/$(2)/reports VIEWS_DIR=$(3) \
	$$(call pnr_run,$(3)/$(2)/logs/5_cts.log,flow/stages/cts.tcl,$(ROUTE_THREADS))

# Routing, with repair on extracted parasitics
$(3)/$(2)/6_route.stamp: FORCE $(3)/$(2)/5_cts.stamp $(EXTRACTION_RULES)
	$$(call stamp,$$@,$(3)/$(2)/5_cts.stamp flow/stages/route.tcl flow/common.tcl $(EXTRACTION_RULES) \
	  flow/$(2)/setup.tcl flow/$(2)/clock.tcl constraints/$(2).func.sdc constraints/$(2).shift.sdc \
	  $(pnr_inputs),$(ROUTE_THREADS))

$(3)/$(2)/6_route.odb: $(3)/$(2)/6_route.stamp | $(3)/$(2)/5_cts.odb
	CORNERS="SS FF" DESIGN_NAME=$(2) RESULTS_DIR=$(3)/$(2) REPORTS_DIR=$(3)/$(2)/reports VIEWS_DIR=$(3) \
	$$(call pnr_run,$(3)/$(2)/logs/6_route.log,flow/stages/route.tcl,$(ROUTE_THREADS))

# ECO on the routed database: the level's edits in flow/LEVEL/eco.tcl, if
# it has any
$(3)/$(2)/6_eco.stamp: FORCE $(3)/$(2)/6_route.stamp $(EXTRACTION_RULES)
	$$(call stamp,$$@,$(3)/$(2)/6_route.stamp flow/stages/eco.tcl flow/common.tcl $(EXTRACTION_RULES) \
	  flow/$(2)/setup.tcl flow/$(2)/clock.tcl $(wildcard flow/$(2)/eco.tcl) \
	  constraints/$(2).func.sdc $(pnr_inputs),$(ROUTE_THREADS))

$(3)/$(2)/6_eco.odb: $(3)/$(2)/6_eco.stamp | $(3)/$(2)/6_route.odb
	CORNERS="SS FF" DESIGN_NAME=$(2) RESULTS_DIR=$(3)/$(2) REPORTS_DIR=$(3)/$(2)/reports VIEWS_DIR=$(3) \
	$$(call pnr_run,$(3)/$(2)/logs/6_eco.log,flow/stages/eco.tcl,$(ROUTE_THREADS))

# Final database, netlist, parasitics and GDS, with the partitions' GDS
$(3)/$(2)/6_final.stamp: FORCE $(3)/$(2)/6_eco.stamp $(foreach block,$(blocks_$(2)),$(3)/$(block)/6_final.stamp) $(EXTRACTION_RULES)
	$$(call stamp,$$@,$(3)/$(2)/6_eco.stamp flow/stages/final.tcl flow/common.tcl flow/report.tcl $(EXTRACTION_RULES) \
	  $(foreach block,$(blocks_$(2)),$(3)/$(block)/6_final.stamp) $(pnr_inputs),$(ROUTE_THREADS))

$(3)/$(2)/6_final.odb: $(3)/$(2)/6_final.stamp | $(3)/$(2)/6_eco.odb \
  $(foreach block,$(blocks_$(2)),$(3)/$(block)/6_final.odb)
	DESIGN_NAME=$(2) RESULTS_DIR=$(3)/$(2) REPORTS_DIR=$(3)/$(2)/reports VIEWS_DIR=$(3) \
	$$(call pnr_run,$(3)/$(2)/logs/6_final.log,flow/stages/final.tcl,$(ROUTE_THREADS))

# Abstract views for the top from the routed partition and its extracted
# parasitics, one corner a session, the slow corner last
$(3)/$(2)/views.stamp: FORCE $(3)/$(2)/6_final.stamp
	$$(call stamp,$$@,$(3)/$(2)/6_final.stamp flow/stages/views.tcl flow/common.tcl $(pnr_inputs),)

$(3)/$(2)/views/$(2)_SS.lib: $(3)/$(2)/views.stamp | $(3)/$(2)/6_final.odb
	for corner in FF TT SS; do \
	  CORNER=$$$$corner DESIGN_NAME=$(2) RESULTS_DIR=$(3)/$(2) REPORTS_DIR=$(3)/$(2)/reports VIEWS_DIR=$(3) \
	  $$(call pnr_run,$(3)/$(2)/logs/views_$$$$corner.log,flow/stages/views.tcl) || exit 1; \
	done

# Floorplan and scan targets of the placed design
$(1)$(2).check: $(3)/$(2)/3_place.odb
	DESIGN_NAME=$(2) RESULTS_DIR=$(3)/$(2) \
	$$(call pnr_run,$(3)/$(2)/logs/check_floorplan.log,flow/check_floorplan.tcl) \
	  || { grep FAIL $(3)/$(2)/logs/check_floorplan.log | head -20; exit 1; }
	@tail -1 $(3)/$(2)/logs/check_floorplan.log

# The same targets on the routed database
$(1)$(2).check_final: $(3)/$(2)/6_final.odb
	CHECK_DB=$(3)/$(2)/6_final.odb DESIGN_NAME=$(2) RESULTS_DIR=$(3)/$(2) \
	$$(call pnr_run,$(3)/$(2)/logs/check_final.log,flow/check_floorplan.tcl) \
	  || { grep FAIL $(3)/$(2)/logs/check_final.log | head -20; exit 1; }
	@grep -E 'utilization|SLVT' $(3)/$(2)/logs/check_final.log
	@tail -1 $(3)/$(2)/logs/check_final.log
	@grep -q '^router markers left: 0$$$$' $(3)/$(2)/logs/6_route.log \
	  || { echo "$(2): router markers left after routing"; exit 1; }
	@grep -q '^wiring faults: 0$$$$' $(3)/$(2)/logs/6_route.log \
	  || { echo "$(2): wiring faults after routing"; exit 1; }
	@grep -q '^eco edits: none$$$$' $(3)/$(2)/logs/6_eco.log \
	  || awk '/^router markers left: / { markers++; if ($$$$4 != 0) bad++ } \
	          /^wiring faults: / { faults++; if ($$$$3 != 0) bad++ } \
	          END { exit !(markers && faults && !bad) }' $(3)/$(2)/logs/6_eco.log \
	  || { echo "$(2): the ECO left router markers or wiring faults, or its log has no count"; exit 1; }
	@awk '/^(setup|hold) WNS/ { found++; if ($$$$3 + 0 < 0) bad = bad " " $$$$0 } \
	  END { if (found != 2) { print "$(2): no slack lines in the final report"; exit 1 } \
	        if (bad != "") { print "$(2): negative slack:" bad; exit 2 } }' $(3)/$(2)/reports/6_final.rpt; \
	  status=$$$$?; if [ $$$$status = 2 ] && grep -q '^$(2):slack ' signoff/pending; then status=0; fi; \
	  test $$$$status = 0
	@echo "$(2): routed with no markers, no wiring faults, slack met or listed"

# Picture of the routed level
$(PICTURES)/$(1)$(2).routed.png: $(3)/$(2)/6_final.odb
	@mkdir -p $(PICTURES)
	DESIGN_NAME=$(2) PICTURE_DEF=$(3)/$(2)/6_final.def PICTURE_PNG=$$@ \
	PICTURE_LEFS="$(foreach block,$(blocks_$(2)),$(3)/$(block)/views/$(block).lef)" \
	$$(call picture_run,$(3)/$(2)/logs/picture_routed.log,flow/picture.tcl)

# Picture of the placed level, a top with its partitions' outlines
$(PICTURES)/$(1)$(2).png: $(3)/$(2)/3_place.odb
	@mkdir -p $(PICTURES)
	DESIGN_NAME=$(2) PICTURE_DEF=$(3)/$(2)/3_place.def PICTURE_PNG=$$@ \
	PICTURE_LEFS="$(foreach block,$(blocks_$(2)),$(3)/$(block)/views/$(block).lef)" \
	$$(call picture_run,$(3)/$(2)/logs/picture.log,flow/picture.tcl)
endef

$(foreach level,kf_accum kf_pairing ankaa_kf,$(eval $(call level_rules,,$(level),$(BUILD),rtl,)))
$(foreach level,kf_accum kf_pairing ankaa_kf,$(eval $(call level_rules,final.,$(level),$(FINAL),$(FINAL)/src/rtl,$(FINAL)/src.stamp)))

placed: kf_accum.place kf_pairing.place ankaa_kf.place
final.placed: final.kf_accum.place final.kf_pairing.place final.ankaa_kf.place
routed: kf_accum.groute kf_pairing.groute ankaa_kf.groute
final.routed: final.kf_accum.groute final.kf_pairing.groute final.ankaa_kf.groute
.PHONY: checked final.checked
checked: kf_accum.check kf_pairing.check ankaa_kf.check
final.checked: final.kf_accum.check final.kf_pairing.check final.ankaa_kf.check

# Layout pictures of every placed level in both revisions
.PHONY: pictures routed_pictures
pictures: $(foreach level,kf_accum kf_pairing ankaa_kf,$(level).picture final.$(level).picture)
routed_pictures: $(foreach level,kf_accum kf_pairing ankaa_kf,$(level).picture_routed)

# Static IR-drop maps of the top, from the sign-off command's IR folder. The
# IR check runs at the typical corner, whose supply is 0.70 V.
IR_LIMIT_PCT = $(shell sed -n 's/^ir_drop_pct = \([0-9.]*\).*/\1/p' signoff/ankaa_kf.limits.toml)

.PHONY: ir_maps final.ir_maps

# $(call ir_maps_run,revision folder,sign-off folder,picture name)
define ir_maps_run
	@test -n "$(IR_LIMIT_PCT)" || { echo "no ir_drop_pct in signoff/ankaa_kf.limits.toml"; exit 1; }
	@mkdir -p $(PICTURES)
	for net in VDD VSS; do \
	  python3 flow/ir_map.py $(2)/ir/$$net.voltage.csv $(1)/ankaa_kf/6_final.def \
	    $(PICTURES)/$(3).ir.$$net.png 0.70 $(IR_LIMIT_PCT) \
	    $(1)/kf_accum/views/kf_accum.lef $(1)/kf_pairing/views/kf_pairing.lef || exit 1; \
	done
endef

ir_maps:
	$(call ir_maps_run,$(BUILD),$(BUILD)/signoff/ankaa_kf,ankaa_kf)

final.ir_maps:
	$(call ir_maps_run,$(FINAL),$(BUILD)/signoff/ankaa_kf-final,final.ankaa_kf)

# ---------------------------------------------------------------------------
# Continuous integration
# The sign-off command judges the sources of both revisions at every level,
# coverage included, the mutants at the top, and the constraints and taps of
# every placed level of both revisions; the floorplan check holds the placed
# designs to the floorplan and scan targets.

SIGNOFF ?= signoff
CI = $(BUILD)/ci
levels = kf_accum kf_pairing ankaa_kf

.PHONY: ci ci.function ci.function.final ci.mutants ci.flow ci.early ci.check tools.check
ci: ci.function ci.function.final ci.mutants ci.early ci.check xcheck final.xcheck probes final.probes ci.layout

# The flow's tools must be on PATH before any stage starts
tools.check:
	@for tool in $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK); do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

ci.function:
	for level in $(levels); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench,coverage --out $(CI)/$$level.function || exit 1; \
	done

# The final revision's configurations, beside the base revision's mutants
ci.function.final: final.designs
	for level in $(levels); do \
	  $(SIGNOFF) run signoff/$$level-final.toml --only lock,design,bench,coverage --out $(CI)/$$level-final.function || exit 1; \
	done

ci.mutants: ci.function
	$(SIGNOFF) run signoff/ankaa_kf.toml --only mutants --out $(CI)/mutants

ci.flow: placed final.placed

ci.early: ci.flow
	for level in $(levels); do \
	  $(SIGNOFF) run signoff/$$level.toml --early $(BUILD)/$$level/3_place.def --out $(CI)/$$level.early || exit 1; \
	  $(SIGNOFF) run signoff/$$level-final.toml --early $(FINAL)/$$level/3_place.def --out $(CI)/$$level-final.early || exit 1; \
	done

ci.check: ci.flow checked final.checked

# The flow through detailed routing at every level of both revisions, then
# the routed targets, the scan shift and the equivalence of the last
# netlists with the RTL. A routed target that fails passes CI only
# while signoff/pending lists it under its target's name; make signoff
# still counts it as failed.
.PHONY: ci.layout
ci.layout: ci.flow
	$(MAKE) --no-print-directory layout final.layout
	@failed=; \
	for check in $(foreach level,$(levels),$(level).check_final final.$(level).check_final); do \
	  $(MAKE) --no-print-directory $$check && continue; \
	  if grep -q "^$$check " signoff/pending; then echo "$$check: failed, listed in signoff/pending"; \
	  else failed="$$failed $$check"; fi; \
	done; \
	test -z "$$failed" || { echo "routed checks failed:$$failed"; exit 1; }
	$(MAKE) --no-print-directory scan_shift final.scan_shift
	$(MAKE) --no-print-directory equiv final.equiv

# ---------------------------------------------------------------------------
# Four-state check after reset
# Every input known, both resets applied: no control output may then be
# unknown (design review DR-4 and DR-5). Run on the RTL of each revision.

.PHONY: xcheck final.xcheck

# $(call xcheck_level,folder,RTL folder)
define xcheck_level
	@mkdir -p $(1)
	printf '%s\n' $(2)/kf_pkg.sv models/fakeregfile_64x64.sv models/ICGx2_ASAP7_75t_L.sv \
	  $$(ls $(2)/*.sv | grep -v /kf_pkg.sv) tb/ankaa_kf_xcheck_tb.sv > $(1)/files.f
	$(call xcheck_run,$(1)/run.log,$(1)/files.f) || { grep -E 'unknown|FAIL' $(1)/run.log | head; exit 1; }
	@grep -q 'XCHECK PASS' $(1)/run.log
	@echo "xcheck $(2): pass"
endef

xcheck:
	$(call xcheck_level,$(BUILD)/xcheck,rtl)

final.xcheck: $(FINAL)/src/.patched
	$(call xcheck_level,$(FINAL)/xcheck,$(FINAL)/src/rtl)

# ---------------------------------------------------------------------------
# Internal assertions
# Every bench run of design.json with tb/ankaa_kf_probes.sv bound into the
# RTL of each revision. Netlists, and the flattened design of the sign-off
# command's mutant check, lose the names that the probes bind to.

.PHONY: probes final.probes
include tools/probes.mk
PROBES_RTL ?= rtl

# $(call probes_level,folder,RTL folder)
define probes_level
	@mkdir -p $(1)
	printf '%s\n' $(2)/kf_pkg.sv models/fakeregfile_64x64.sv models/ICGx2_ASAP7_75t_L.sv \
	  $$(ls $(2)/*.sv | grep -v /kf_pkg.sv) model/kf_model.sv tb/ankaa_kf_stimulus.sv \
	  tb/ankaa_kf_tb.sv tb/ankaa_kf_probes.sv > $(1)/files.f
	python3 -c "import json; d = json.load(open('design.json')); \
	  print('\n'.join(a + ' +period_ns=%g' % d['clocks'][0]['period_ns'] for a in d['bench']['plusargs']))" > $(1)/runs.txt
	@test -s $(1)/runs.txt
	@failed=; while read -r args; do \
	  name=$$(echo "$$args" | sed 's/ +period_ns=.*//' | tr -d '+' | tr ' ' ','); \
	  $(call probe_run,$(1)/$$name.log,$(1)/files.f,$$args) \
	    && tail -1 $(1)/$$name.log | grep -qx 'BENCH PASS' \
	    && ! grep -q 'PROBE FAIL' $(1)/$$name.log \
	    || { grep -m2 -h 'PROBE FAIL\|BENCH FAIL' $(1)/$$name.log || tail -3 $(1)/$$name.log; failed="$$failed $$name"; }; \
	done < $(1)/runs.txt; \
	if [ -n "$$failed" ]; then echo "probes $(2) failed:$$failed"; exit 1; fi
	@echo "probes $(2): $$(wc -l < $(1)/runs.txt) runs pass"
endef

probes:
	$(call probes_level,$(BUILD)/probes,$(PROBES_RTL))

final.probes: $(FINAL)/src/.patched
	$(call probes_level,$(FINAL)/probes,$(FINAL)/src/rtl)

# ---------------------------------------------------------------------------
# Flat timing
# The routed top with its routed partitions and their own parasitics, each
# mode at the slow and fast corner, one session each

.PHONY: flat_timing final.flat_timing

# $(call flat_timing_run,revision folder)
define flat_timing_run
	@mkdir -p $(1)/flat
	for mode in func shift; do for corner in SS FF; do \
	  FLAT_MODE=$$mode CORNER=$$corner FLAT_REVISION=$(1) REPORTS_DIR=$(1)/flat \
	  $(call pnr_run,$(1)/flat/$${mode}_$${corner}.log,flow/flat_timing.tcl) \
	    || { tail -3 $(1)/flat/$${mode}_$${corner}.log; failed=1; }; \
	  grep -h 'FLAT TIMING' $(1)/flat/$${mode}_$${corner}.log; \
	done; done; test -z "$$failed"
endef

flat_timing: $(BUILD)/ankaa_kf/6_final.odb
	$(call flat_timing_run,$(BUILD))

final.flat_timing: $(FINAL)/ankaa_kf/6_final.odb
	$(call flat_timing_run,$(FINAL))

# Accumulator timing in each part_id context
# The top ties part_id of each accumulator to its own value, which the timer
# sees at gates whose inputs switch together. The routed partition is
# therefore timed once for each value, setup at SS and hold at FF, one session
# each.
.PHONY: context_timing final.context_timing

# A figure of more than five digits is no slack, so it fails as unparsed.
context_line = ^context part_id [0-3] corner (SS|FF) (setup|hold) WNS -?[0-9]{1,5}\.[0-9] ps TNS -?[0-9]{1,7}\.[0-9] ps$$

# $(call context_timing_run,revision folder)
define context_timing_run
	@mkdir -p $(1)/kf_accum/context
	@failed=; for context in 0 1 2 3; do for corner in SS FF; do \
	  report=$(1)/kf_accum/context/part_id$${context}_$$corner.rpt; \
	  log=$(1)/kf_accum/context/part_id$${context}_$$corner.log; \
	  rm -f $$report; \
	  PART_ID=$$context CORNER=$$corner DESIGN_NAME=kf_accum RESULTS_DIR=$(1)/kf_accum \
	  REPORTS_DIR=$(1)/kf_accum/context VIEWS_DIR=$(1) \
	  $(call pnr_run,$$log,flow/context_timing.tcl) \
	    || { tail -3 $$log; failed=1; continue; }; \
	  line=$$(head -1 $$report 2>/dev/null); \
	  if ! echo "$$line" | grep -Eq '$(context_line)'; then \
	    echo "unparsed line in $$report: $$line"; failed=1; continue; \
	  fi; \
	  echo "$$line"; \
	  echo "$$line" | awk '{ exit ($$8 < 0 || $$11 < 0) }' || failed=1; \
	done; done; \
	if [ -n "$$failed" ]; then echo "CONTEXT TIMING FAIL: $(1)/kf_accum"; exit 1; fi; \
	echo "CONTEXT TIMING PASS: $(1)/kf_accum"
endef

context_timing: $(BUILD)/kf_accum/6_final.odb | $(platform_copies)
	$(call context_timing_run,$(BUILD))

final.context_timing: $(FINAL)/kf_accum/6_final.odb | $(platform_copies)
	$(call context_timing_run,$(FINAL))

# Clock insertion delay and skew of each routed level at the slow and fast
# corners; across the hierarchy they come with the flat timing
.PHONY: clock_report final.clock_report

# $(call clock_report_run,revision folder)
define clock_report_run
	for level in $(levels); do for corner in SS FF; do \
	  CORNER=$$corner DESIGN_NAME=$$level RESULTS_DIR=$(1)/$$level REPORTS_DIR=$(1)/$$level/reports VIEWS_DIR=$(1) \
	  $(call pnr_run,$(1)/$$level/logs/clock_$$corner.log,flow/clock_report.tcl) \
	    || { tail -3 $(1)/$$level/logs/clock_$$corner.log; exit 1; }; \
	  grep -E 'clock |^all flops' $(1)/$$level/reports/clock_$$corner.rpt; \
	done; done
endef

clock_report: $(foreach level,$(levels),$(BUILD)/$(level)/6_final.odb)
	$(call clock_report_run,$(BUILD))

final.clock_report: $(foreach level,$(levels),$(FINAL)/$(level)/6_final.odb)
	$(call clock_report_run,$(FINAL))

# ---------------------------------------------------------------------------
# Frozen floorplan
# The final revision against the base: SRAM places and orientations in the
# accumulator, partition places and orientations at the top, every
# special-net shape of each level, and the partitions' supply pins. The
# sign-off command's [frozen] table holds the outline and pins. It reads the
# layouts as they stand and builds nothing, so a missing layout fails it.

.PHONY: frozen_floorplan

frozen_macros_kf_accum = fakeregfile_64x64
frozen_macros_ankaa_kf = kf_accum,kf_pairing
frozen_lef = $(if $(filter ankaa_kf,$(1)),,--lef $(BUILD)/$(1)/views/$(1).lef $(FINAL)/$(1)/views/$(1).lef)

frozen_floorplan:
	@failed=; \
	for level in $(levels); do \
	  case $$level in \
	    kf_accum) options="--macros $(frozen_macros_kf_accum) $(call frozen_lef,kf_accum)" ;; \
	    kf_pairing) options="$(call frozen_lef,kf_pairing)" ;; \
	    ankaa_kf) options="--macros $(frozen_macros_ankaa_kf)" ;; \
	  esac; \
	  python3 flow/frozen_floorplan.py $$level $(BUILD)/$$level/6_final.def $(FINAL)/$$level/6_final.def \
	    $$options || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "frozen floorplan differs or can't be read:$$failed"; exit 1; fi

# ---------------------------------------------------------------------------
# Hand-off views
# Every level of a revision as the processor takes it, in build/handoff/base
# or build/handoff/final: GDS, DEF, LEF, Liberty at SS, TT and FF, netlist,
# SPEF and the SDC of each mode. The top's LEF, Liberty and SDC and the
# partitions' LEF and SDC are copied into handoff/REVISION for review, with
# the checksums of the rest.

include tools/handoff.mk

.PHONY: handoff final.handoff
HANDOFF = $(BUILD)/handoff
corners = SS TT FF
modes = func shift
handoff_committed = ankaa_kf.lef $(foreach corner,$(corners),ankaa_kf_$(corner).lib) \
  $(foreach level,$(levels),$(foreach mode,$(modes),$(level).$(mode).sdc)) kf_accum.lef kf_pairing.lef

# $(call handoff_inputs,revision folder)
handoff_inputs = $(foreach level,$(levels),$(1)/$(level)/6_final.odb $(1)/$(level)/views/$(level)_SS.lib)

# $(call handoff_copy,file,view,comment start,comment end,source): a text
# view whose first line names its source in place of the tool's stamp
handoff_copy = { echo "$(3) Hand-off view written by make from $(5)$(if $(4), $(4))"; $(call unstamp,$(1)); } > $(2)

# $(call handoff_run,revision folder,revision name)
define handoff_run
	rm -rf $(HANDOFF)/$(2)
	mkdir -p $(HANDOFF)/$(2)
	for level in $(levels); do for mode in $(modes); do \
	  HANDOFF_MODE=$$mode HANDOFF_SDC=$(HANDOFF)/$(2)/$$level.$$mode.sdc.part CORNER=SS DESIGN_NAME=$$level \
	  RESULTS_DIR=$(1)/$$level REPORTS_DIR=$(1)/$$level/reports VIEWS_DIR=$(1) \
	  $(call pnr_run,$(1)/$$level/logs/handoff_$$mode.log,flow/handoff_sdc.tcl) \
	    || { tail -3 $(1)/$$level/logs/handoff_$$mode.log; exit 1; }; \
	done; done
	set -e; for level in $(levels); do \
	  from=$(1)/$$level; to=$(HANDOFF)/$(2)/$$level; \
	  cp $$from/6_final.gds $$to.gds; \
	  $(call handoff_copy,$$from/6_final.def,$$to.def,#,,$$from/6_final.def); \
	  $(call handoff_copy,$$from/6_final.v,$$to.v,//,,$$from/6_final.v); \
	  $(call handoff_copy,$$from/views/$$level.lef,$$to.lef,#,,$$from/views/$$level.lef); \
	  cp $$from/6_final.spef $${to}_SS.spef; \
	  for corner in $(corners); do \
	    $(call handoff_copy,$$from/views/$${level}_$$corner.lib,$${to}_$$corner.lib,/*,*/,$$from/views/$${level}_$$corner.lib); \
	    test $$corner = SS || ln -f $${to}_SS.spef $${to}_$$corner.spef; \
	  done; \
	  for mode in $(modes); do \
	    $(call handoff_copy,$$to.$$mode.sdc.part,$$to.$$mode.sdc,#,,constraints/$$level.$$mode.sdc on $$from/6_final.odb); \
	    rm $$to.$$mode.sdc.part; \
	  done; \
	done
	python3 flow/handoff_checksums.py $(HANDOFF)/$(2) $(handoff_committed) > $(HANDOFF)/$(2)/checksums.rst
	@echo "hand-off views of the $(2) revision in $(HANDOFF)/$(2)"
endef

# $(call handoff_publish,revision name): the text views and checksums into
# the committed folder, which the sign-off command's rebuilt check then
# compares with a later build
define handoff_publish
	rm -rf handoff/$(1)
	mkdir -p handoff/$(1)
	cp $(addprefix $(HANDOFF)/$(1)/,$(handoff_committed) checksums.rst) handoff/$(1)/
endef

.PHONY: handoff.publish final.handoff.publish

handoff: $(call handoff_inputs,$(BUILD))
	$(call handoff_run,$(BUILD),base)

final.handoff: $(call handoff_inputs,$(FINAL))
	$(call handoff_run,$(FINAL),final)

handoff.publish: handoff
	$(call handoff_publish,base)

final.handoff.publish: final.handoff
	$(call handoff_publish,final)

# Extraction comparison
# The flow's SPEF of each routed level against another extraction of the same
# layout, on the same worst paths: setup at SS and hold at FF. The folder
# EXTRACTION_DATA holds LEVEL/6_final.odb, the views of the partitions, the
# flow's SPEF as LEVEL/$(EXTRACTION_FLOW) and the other extraction as
# LEVEL/$(EXTRACTION_OTHER)_SS.spef and _FF.spef.
EXTRACTION_DATA ?= $(BUILD)/extraction
EXTRACTION_FLOW ?= 6_final.spef
EXTRACTION_OTHER ?= signoff
.PHONY: extraction_table

# The folder filled from a routed revision and the sign-off runs of its
# levels: EXTRACTION_REVISION is build or build/final, EXTRACTION_RUNS the
# configuration suffix of its runs (empty or -final)
EXTRACTION_REVISION ?= $(BUILD)
EXTRACTION_RUNS ?=
.PHONY: extraction_data
extraction_data:
	@for level in $(levels); do \
	  from=$(EXTRACTION_REVISION)/$$level; run=$(BUILD)/signoff/$$level$(EXTRACTION_RUNS)/parasitics; \
	  for file in $$from/6_final.odb $$from/6_final.spef $$run/SS.spef $$run/FF.spef; do \
	    test -f $$file || { echo "extraction_data: missing $$file"; exit 1; }; \
	  done; \
	  mkdir -p $(EXTRACTION_DATA)/$$level; \
	  ln -sfn $(abspath $(EXTRACTION_REVISION))/$$level/6_final.odb $(EXTRACTION_DATA)/$$level/6_final.odb; \
	  ln -sfn $(abspath $(EXTRACTION_REVISION))/$$level/6_final.spef $(EXTRACTION_DATA)/$$level/6_final.spef; \
	  ln -sfn $(abspath $(EXTRACTION_REVISION))/$$level/views $(EXTRACTION_DATA)/$$level/views; \
	  for corner in SS FF; do \
	    ln -sfn $(abspath $(BUILD))/signoff/$$level$(EXTRACTION_RUNS)/parasitics/$$corner.spef \
	      $(EXTRACTION_DATA)/$$level/$(EXTRACTION_OTHER)_$$corner.spef; \
	  done; \
	done; echo "extraction data in $(EXTRACTION_DATA)"

# $(call extraction_session,level,corner,parasitics,table[,paths to time again])
extraction_session = PARASITICS=$(3) PATHS_OUT=$(4) $(if $(5),PATHS_IN=$(5)) \
  RESULTS_DIR=$(EXTRACTION_DATA)/$(1) CORNER=$(2) DESIGN_NAME=$(1) \
  REPORTS_DIR=$(EXTRACTION_DATA)/$(1)/reports VIEWS_DIR=$(EXTRACTION_DATA) \
  $(call pnr_run,$(4).log,flow/extraction_paths.tcl) || { tail -3 $(4).log; exit 1; }

extraction_table: | $(platform_copies)
	@tables=$(EXTRACTION_DATA)/tables_$(basename $(EXTRACTION_FLOW)).rst; rm -f $$tables; \
	for level in $(levels); do for corner in SS FF; do \
	  folder=$(EXTRACTION_DATA)/$$level/compare_$(basename $(EXTRACTION_FLOW)); mkdir -p $$folder; \
	  flow=$(EXTRACTION_DATA)/$$level/$(EXTRACTION_FLOW); \
	  other=$(EXTRACTION_DATA)/$$level/$(EXTRACTION_OTHER)_$$corner.spef; \
	  $(call extraction_session,$$level,$$corner,$$flow,$$folder/flow_$$corner.worst); \
	  $(call extraction_session,$$level,$$corner,$$other,$$folder/other_$$corner.worst); \
	  python3 flow/extraction_table.py merge $$folder/$$corner.paths $$folder/flow_$$corner.worst $$folder/other_$$corner.worst || exit 1; \
	  $(call extraction_session,$$level,$$corner,$$flow,$$folder/flow_$$corner.timed,$$folder/$$corner.paths); \
	  $(call extraction_session,$$level,$$corner,$$other,$$folder/other_$$corner.timed,$$folder/$$corner.paths); \
	  python3 flow/extraction_table.py table --title "$$level, $$corner" \
	    $$folder/flow_$$corner.timed $$folder/other_$$corner.timed $$flow $$other >> $$tables || exit 1; \
	  echo >> $$tables; \
	done; done; echo "tables in $$tables"

# ---------------------------------------------------------------------------
# Sign-off
# Every level of both revisions to GDS, the sign-off command on each, one at
# a time and partitions first, then the project's own scripts. Every step
# runs, and the target fails if any of them failed. A level counts only with
# SIGNOFF PASS in its report, since an OPEN run also exits 0. The final
# revision's configurations read their design files from the patched copy of
# the RTL.

.PHONY: signoff final.signoff layout final.layout final.designs
layout: $(foreach level,$(levels),$(BUILD)/$(level)/6_final.odb)
final.layout: $(foreach level,$(levels),$(FINAL)/$(level)/6_final.odb)

final_designs = $(FINAL)/designs/ankaa_kf.json $(FINAL)/designs/kf_accum.json $(FINAL)/designs/kf_pairing.json
final.designs: $(final_designs)

$(FINAL)/designs/ankaa_kf.json: design.json $(FINAL)/src/.patched
	@mkdir -p $(dir $@)
	sed 's|"rtl/|"$(FINAL)/src/rtl/|' $< > $@

$(FINAL)/designs/%.json: designs/%.json $(FINAL)/src/.patched
	@mkdir -p $(dir $@)
	sed 's|"rtl/|"$(FINAL)/src/rtl/|' $< > $@

# $(call signoff_run,configuration suffix,target prefix,further checks)
define signoff_run
	@failed=; \
	for level in $(levels); do \
	  $(SIGNOFF) run signoff/$$level$(1).toml --out $(BUILD)/signoff/$$level$(1); \
	  verdict=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' \
	    $(BUILD)/signoff/$$level$(1)/report.json 2>/dev/null); \
	  [ "$$verdict" = PASS ] || failed="$$failed $$level$(1)($${verdict:-no verdict})"; \
	done; \
	for check in xcheck probes scan_shift equiv flat_timing context_timing clock_report $(foreach level,$(levels),$(level).check_final); do \
	  $(MAKE) --no-print-directory $(2)$$check || failed="$$failed $(2)$$check"; \
	done; \
	for check in $(3); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "not signed off:$$failed"; exit 1; fi; \
	echo "sign-off passed at every level of the $(if $(2),final,base) revision"
endef

signoff: layout final.layout final.designs handoff final.handoff
	@failed=; \
	$(MAKE) --no-print-directory base.signoff || failed="$$failed base"; \
	$(MAKE) --no-print-directory final.signoff || failed="$$failed final"; \
	if [ -n "$$failed" ]; then echo "not signed off:$$failed"; exit 1; fi; \
	echo "sign-off passed at every level of both revisions"

.PHONY: base.signoff
base.signoff: layout handoff
	$(call signoff_run,,)

final.signoff: final.layout final.designs final.handoff
	$(call signoff_run,-final,final.,frozen_floorplan)

# Scan shift and equivalence targets, which use the level rules above
include scan.mk
include tools/equiv.mk
