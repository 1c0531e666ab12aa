# Scan shift through every chain of the routed netlists

SCAN = $(BUILD)/scan
SCAN_THREADS ?= 4
SCAN_TIMEOUT ?= 900

# Where the routed netlists are read, LEVEL/6_final.v below each folder.
# Pointing these elsewhere checks a copy.
SCAN_NETLISTS ?= $(BUILD)
FINAL_SCAN_NETLISTS ?= $(FINAL)

include tools/scan.mk

.PHONY: scan_shift final.scan_shift
scan_shift: kf_accum.scan_shift kf_pairing.scan_shift ankaa_kf.scan_shift
final.scan_shift: final.kf_accum.scan_shift final.kf_pairing.scan_shift final.ankaa_kf.scan_shift

$(SCAN)/cells.v: tb/cell_models.py
	@mkdir -p $(dir $@)
	python3 tb/cell_models.py --platform $(PLATFORM_DIR)/verilog/stdcell --output $@.part
	mv $@.part $@

# $(call scan_level,target prefix,level,netlist folder)
# A top reads its partitions' netlists from the same folder.
define scan_level
.PHONY: $(1)$(2).scan_shift
$(1)$(2).scan_shift: $(SCAN)/cells.v
	@for netlist in $$(foreach level,$(2) $$(blocks_$(2)),$(3)/$$(level)/6_final.v); do \
	  test -f $$$$netlist || { echo "scan shift: no routed netlist $$$$netlist"; exit 1; }; \
	done
	@mkdir -p $(SCAN)/$(1)$(2)
	python3 tb/scan_chains.py --top $(2) \
	  $$(foreach level,$(2) $$(blocks_$(2)),--netlist $(3)/$$(level)/6_final.v) \
	  --models $(SCAN)/cells.v --models models/fakeregfile_64x64.sv \
	  --include $(SCAN)/$(1)$(2)/scan_level.svh --report $(SCAN)/$(1)$(2)/chains.rpt
	printf '%s\n' $(SCAN)/cells.v models/fakeregfile_64x64.sv \
	  $$(foreach level,$(2) $$(blocks_$(2)),$(3)/$$(level)/6_final.v) tb/scan_shift_tb.sv \
	  > $(SCAN)/$(1)$(2)/files.f
	timeout $(SCAN_TIMEOUT) $$(call scan_run,$(SCAN)/$(1)$(2)/run.log,$(SCAN)/$(1)$(2)/files.f,$(SCAN)/$(1)$(2),$(SCAN_THREADS)) \
	  || { grep -q '^SCAN FAIL' $(SCAN)/$(1)$(2)/run.log || tail -20 $(SCAN)/$(1)$(2)/run.log; \
	       sed -n '/^chain  length/,$$$$p' $(SCAN)/$(1)$(2)/run.log; exit 1; }
	@sed -n '/^chain  length/,$$$$p' $(SCAN)/$(1)$(2)/run.log
	@grep -q '^SCAN PASS' $(SCAN)/$(1)$(2)/run.log
endef

$(foreach level,kf_accum kf_pairing ankaa_kf,$(eval $(call scan_level,,$(level),$(SCAN_NETLISTS))))
$(foreach level,kf_accum kf_pairing ankaa_kf,$(eval $(call scan_level,final.,$(level),$(FINAL_SCAN_NETLISTS))))
