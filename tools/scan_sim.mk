# Simulator of the scan shift check: Poppy on gate netlists with the kit's cell models and
# without timing, four threads on cores 0 to 3. $(call scan_simulate,FILES.f) runs the
# testbench scan_tb and exits 1 on its $error.
SCAN_CPUS ?= 0-3
SCAN_SIMULATOR ?= taskset -c $(SCAN_CPUS) poppy sim --threads 4 -nospecify
scan_simulate = $(SCAN_SIMULATOR) -f $(1) --top scan_tb
