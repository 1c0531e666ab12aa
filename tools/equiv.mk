# Equivalence of each level's last netlist with its RTL, by eqcheck

ifndef platform_copies
$(error tools/equiv.mk is included before the Makefile's level rules)
endif

EQCHECK ?= eqcheck
PYTHON ?= python3
EQUIV = $(BUILD)/equiv
EQUIV_THREADS ?= 4
EQUIV_WALL ?= 1800

# The netlist under check, in the level's folder. A database (3_place.odb,
# say) is written out as a netlist first, for levels not yet routed.
EQUIV_INPUT ?= 6_final.v

equiv_liberty = $(synth_liberty) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

equiv_comma := ,
equiv_space := $(subst ,, )
equiv_list = [$(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(foreach item,$(1),'$(item)'))]

.PHONY: equiv final.equiv
equiv: kf_accum.equiv kf_pairing.equiv ankaa_kf.equiv
final.equiv: final.kf_accum.equiv final.kf_pairing.equiv final.ankaa_kf.equiv

# $(call equiv_rules,target prefix,level,revision folder,RTL folder)
# The check runs in the real folder under $(EQUIV), because eqcheck refuses a
# path through a link (build/ is one) and inputs in its own folder.
define equiv_rules
.PHONY: $(1)$(2).equiv
$(1)$(2).equiv: $(platform_copies) $(if $(1),$(FINAL)/src/.patched)
	@test -f $(3)/$(2)/$(EQUIV_INPUT) || { echo "$(1)$(2).equiv: missing $(3)/$(2)/$(EQUIV_INPUT)"; exit 1; }
	@for block in $(blocks_$(2)); do \
	  test -f $(3)/$$$$block/views/$$$${block}_SS.lib || { echo "$(1)$(2).equiv: missing $(3)/$$$$block/views/$$$${block}_SS.lib"; exit 1; }; \
	done
	rm -rf $(EQUIV)/$(1)$(2)
	mkdir -p $(EQUIV)/$(1)$(2)/ref $(EQUIV)/$(1)$(2)/net $(EQUIV)/$(1)$(2)/synth

# Inner stages of the level's synthesis, which guide the proof
	EQUIV_STAGES=$(EQUIV)/$(1)$(2)/stages SYNTH_TOP=$(2) SYNTH_NETLIST=$(EQUIV)/$(1)$(2)/synth/$(2).v \
	SYNTH_REPORTS=$(EQUIV)/$(1)$(2)/synth/reports SYNTH_THREADS=$(EQUIV_THREADS) SYNTH_SDC=constraints/$(2).func.sdc \
	SYNTH_SOURCES="$$$$(ls $(4)/kf_pkg.sv; ls $(4)/*.sv | grep -v /kf_pkg.sv)" \
	SYNTH_LIBERTY="$(synth_liberty)" \
	SYNTH_MACRO_LIBERTY="$(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(foreach block,$(blocks_$(2)),$(3)/$(block)/views/$(block)_SS.lib)" \
	SYNTH_BLACKBOXES="$(blocks_$(2))" SYNTH_KEEP="$(keep_$(2))" SYNTH_DONT_USE="$(DONT_USE_CELLS)" \
	$(GATESYN) tools/equiv_synth.tcl > $(EQUIV)/$(1)$(2)/synth/synth.log 2>&1
	@cmp -s $(EQUIV)/$(1)$(2)/synth/$(2).v $(3)/$(2)/1_synth.v || \
	  echo "$(1)$(2).equiv: note: synthesis now differs from $(3)/$(2)/1_synth.v, so the stages may not guide the proof"

# Reference from the RTL, without the scan outputs
	$(GATESYN) ref --top $(2) $(addprefix --lib ,$(equiv_liberty)) $(addprefix --blackbox ,$(blocks_$(2))) \
	  --remove-port scan_out --threads $(EQUIV_THREADS) \
	  -o $(EQUIV)/$(1)$(2)/ref/rtl.v --findings $(EQUIV)/$(1)$(2)/ref/findings.txt \
	  $$$$(ls $(4)/kf_pkg.sv; ls $(4)/*.sv | grep -v /kf_pkg.sv) > $(EQUIV)/$(1)$(2)/ref/ref.log 2>&1

# Netlist under check, written from the database where one is given
	$(if $(filter %.odb,$(EQUIV_INPUT)), \
	  EQUIV_DB=$(3)/$(2)/$(EQUIV_INPUT) EQUIV_NETLIST=$(EQUIV)/$(1)$(2)/synth/written.v \
	  $(LAYPNR) -no_init -no_splash -threads 1 -exit tools/equiv_write_netlist.tcl > $(EQUIV)/$(1)$(2)/synth/written.log 2>&1)

# The hardened blocks' scan inputs are tied low on both sides, because the
# chains are stitched through them after placement and scan_en holds them
# unread.
	$(PYTHON) tools/equiv_netlist.py $(EQUIV)/$(1)$(2)/ref/rtl.v $(EQUIV)/$(1)$(2)/ref/ref.v --top $(2) \
	  --boxes $(EQUIV)/$(1)$(2)/ref/rtl.v.boxes $(foreach block,$(blocks_$(2)),--tie-box-pin $(block).scan_in)
	$(PYTHON) tools/equiv_netlist.py \
	  $(if $(filter %.odb,$(EQUIV_INPUT)),$(EQUIV)/$(1)$(2)/synth/written.v,$(3)/$(2)/$(EQUIV_INPUT)) \
	  $(EQUIV)/$(1)$(2)/net/$(2).v --top $(2) --remove-port scan_out \
	  --boxes $(EQUIV)/$(1)$(2)/ref/rtl.v.boxes $(foreach block,$(blocks_$(2)),--tie-box-pin $(block).scan_in)

# Job and proof
	sed -e 's|@TOP@|$(2)|' \
	  -e "s|@LIBERTY@|$$(call equiv_list,$$(realpath $(equiv_liberty) $(foreach block,$(blocks_$(2)),$(3)/$(block)/views/$(block)_SS.lib)))|" \
	  -e "s|@CLOCKS@|$(call equiv_list,$(equiv_clocks_$(2)))|" \
	  -e 's|@CONTROL_RULE@|$(if $(word 2,$(equiv_clocks_$(2))),off,on)|' \
	  -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@WALL@|$(EQUIV_WALL)|' \
	  tools/equiv_job.yaml > $(EQUIV)/$(1)$(2)/job.yaml
	cd "$$$$(readlink -f $(EQUIV)/$(1)$(2))" && { \
	  timeout $$$$(($(EQUIV_WALL) + 600)) $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$$$?; \
	  sed -n 's/.*Verdict: //p' run.log | tail -1; \
	  if [ $$$$status -ne 0 ] || ! grep -q 'Verdict: EQUIVALENT (exit 0)' run.log; then \
	    echo "$(1)$(2).equiv: FAIL, eqcheck exit $$$$status, see $(EQUIV)/$(1)$(2)/eqcheck.log"; exit 1; \
	  fi; }
	@$(PYTHON) -c 'import json, sys; r = json.load(open(sys.argv[1])); \
	  print("$(1)$(2).equiv: pass, %s, %.0f s, %.1f GB" % (sys.argv[2], r["resources"]["wall_s"], r["resources"]["peak_rss_mb"] / 1024))' \
	  $(EQUIV)/$(1)$(2)/report.json $(EQUIV_INPUT) > $(EQUIV)/$(1)$(2)/result.txt
	@cat $(EQUIV)/$(1)$(2)/result.txt
endef

# Clocks whose ticks count; the top adds the APB clock
equiv_clocks_kf_accum = clk
equiv_clocks_kf_pairing = clk
equiv_clocks_ankaa_kf = clk pclk

$(foreach level,kf_accum kf_pairing ankaa_kf,$(eval $(call equiv_rules,,$(level),$(BUILD),rtl)))
$(foreach level,kf_accum kf_pairing ankaa_kf,$(eval $(call equiv_rules,final.,$(level),$(FINAL),$(FINAL)/src/rtl)))
