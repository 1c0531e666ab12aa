# Bench run with the internal assertions: $(call probe_run,log,file list,
# plusargs). The compiled bench is kept beside the log for the next run.
# Kept apart from tools.mk, whose content every layout stage's stamp reads.
probe_run = $(POPPY) sim -f $(2) --top ankaa_kf_tb --seed 1 --timescale 1ns/1ps \
  --cache $(dir $(1))cache --threads 1 $(3) > $(1) 2>&1
