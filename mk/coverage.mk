# Line coverage of the RTL over the top-level cases, outside CI.

COV_BUILD := build/coverage
COV_PY    := /usr/bin/python3
COV_JOBS  ?= 2

.PHONY: coverage

# COVERAGE BINARY
# top.mk is read after this file, so the prerequisites name the source folders and the command
# takes the ordered file lists of top.mk when it runs.
COV_SOURCES := $(wildcard rtl/*.sv rtl/lib/*.sv rtl/sim/*.sv tb/*.sv tb/*.svh) tb/top.vlt build/top/upset_dispatch.svh

$(COV_BUILD)/obj/tb_top: $(COV_SOURCES)
	mkdir -p $(COV_BUILD)
	TMPDIR=/tmp TERM=xterm verilator --binary --timing --timescale 1ps/1ps -O2 -DBF_SIM -Wno-fatal \
	  -Wno-lint -Wno-style --x-assign unique --x-initial unique --coverage-line -j 2 tb/top.vlt \
	  --top-module tb_top -Itb -I$(TOP_BUILD) --Mdir $(COV_BUILD)/obj -o tb_top $(TOP_RTL) $(TOP_SIM) $(TOP_TB) \
	  > $(COV_BUILD)/verilator.log 2>&1 || { tail -20 $(COV_BUILD)/verilator.log; exit 1; }

# CASES
# Every case marked for CI, and the cases outside CI that finish in minutes.
COV_CASES ?= $(basename $(notdir $(shell grep -L '^ci: *false' tests/cases/*.yaml))) \
             ref_drop adc2_stop stagger phase_sweep
COV_CASE_DIR := $(COV_BUILD)/cases

# The model files and restart plans are those that top.mk and r1.mk write in build/cases, and the
# cases with a plan are those r1.mk names. Each case runs in a folder of its own with links to
# every input file of the model folder, but not to the files the testbench writes, so a run of
# sim-ci at the same time is not disturbed.
COV_MODEL_DIR := build/cases
COV_PLANNED   := phase_sweep $(basename $(notdir $(wildcard tests/cases/r1_*.yaml))) adc2_late adc2_late_window

.PRECIOUS: $(COV_MODEL_DIR)/%/expected_link.txt $(COV_MODEL_DIR)/%/restarts.txt

$(foreach c,$(COV_PLANNED),$(eval $(COV_CASE_DIR)/$(c)/coverage.dat: $(COV_MODEL_DIR)/$(c)/restarts.txt))

# A run that fails writes no coverage file, and an empty file fails here too.
$(COV_CASE_DIR)/%/coverage.dat: $(COV_MODEL_DIR)/%/expected_link.txt $(COV_BUILD)/obj/tb_top
	rm -rf $(@D)
	mkdir -p $(@D)
	cd $(@D) && model=$(CURDIR)/$(COV_MODEL_DIR)/$* && ln -s $(CURDIR)/rtl rtl && \
	  ln -s $$model/*.hex . && \
	  for file in $$model/*.txt; do \
	    case $${file##*/} in spi_out.txt|upsets.txt|trace.txt) ;; *) ln -s $$file . ;; esac; \
	  done
	cd $(@D) && start=$$(date +%s) && \
	  { timeout 3600 $(CURDIR)/$(COV_BUILD)/obj/tb_top +verilator+coverage+file+run.dat > sim.log 2>&1; \
	    status=$$?; } ; \
	  echo "wall $$(( $$(date +%s) - start )) s" >> sim.log; \
	  test $$status -eq 0 && grep -q "^[0-9]* passed, 0 failed" sim.log \
	  || { echo "coverage: case $* fails"; grep -m3 "FAIL" sim.log; exit 1; }
	test -s $(@D)/run.dat || { echo "coverage: case $* wrote no coverage data" >&2; exit 1; }
	mv $(@D)/run.dat $@

# MERGE AND REPORT
# Each case runs again on every call, so the figure is always that of the current sources. The
# report fails below the 90% goal, after the table is printed.
coverage:
	@command -v verilator_coverage > /dev/null || { echo "coverage: verilator_coverage not found" >&2; exit 1; }
	rm -rf $(COV_BUILD)/merged.dat $(COV_BUILD)/merged.info $(COV_BUILD)/annotated $(COV_BUILD)/coverage.txt
	rm -f $(foreach c,$(COV_CASES),$(COV_CASE_DIR)/$(c)/coverage.dat)
	$(MAKE) --no-print-directory $(COV_BUILD)/obj/tb_top
	$(MAKE) --no-print-directory -k -j $(COV_JOBS) $(foreach c,$(COV_CASES),$(COV_CASE_DIR)/$(c)/coverage.dat)
	verilator_coverage --write $(COV_BUILD)/merged.dat --write-info $(COV_BUILD)/merged.info \
	  $(foreach c,$(COV_CASES),$(COV_CASE_DIR)/$(c)/coverage.dat)
	verilator_coverage --annotate $(COV_BUILD)/annotated --annotate-min 1 $(COV_BUILD)/merged.dat \
	  > $(COV_BUILD)/annotate.log
	$(COV_PY) scripts/coverage_report.py $(COV_BUILD)/merged.info --rtl rtl --exclude rtl/sim \
	  > $(COV_BUILD)/coverage.txt; status=$$?; cat $(COV_BUILD)/coverage.txt; exit $$status
