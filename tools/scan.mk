# Scan shift simulation by poppy, on gate-level netlists without timing

POPPY ?= poppy

# $(call scan_run,log,file list,include folder,threads): compiles and runs
# tb/scan_shift_tb.sv at once; exits 1 on $error
scan_run = $(POPPY) sim -f $(2) --top scan_shift_tb -nospecify +incdir+$(3) --threads $(4) > $(1) 2>&1
