# Release checks outside CI: the smoke case on the synthesized netlist, the full-rate run and the release target.

# top.mk is read after this file, so prerequisites name its files and folders in full.
NET_BUILD  := build/netlist
NET_CASE   ?= smoke
NET_DATDIR := $(shell yosys-config --datdir 2>/dev/null)
NET_MODELS := $(sort $(wildcard rtl/sim/*.sv rtl/sim/netlist/*.sv))
NET_TB     := tb/adc_lvds_source.sv tb/spi_host.sv tb/link_rx.sv tb/tb_top.sv

.PHONY: sim-netlist sim-rates release

# NETLIST AS VERILOG
# The JSON of make synth is written out again, so the netlist is exactly the one that packs. The
# cell library is yosys's own (LUT4, TRELLIS_FF, CCU2C, TRELLIS_DPR16X4). Its DP16KD and
# MULT18X18D are empty shells, so rtl/sim/netlist holds models of those, and rtl/sim those of the
# clock and I/O primitives, as for the RTL. NO_INCLUDES leaves out the flip-flop and I/O wrappers,
# which the netlist does not use.
$(NET_BUILD)/bf_top.v: build/top/bf_top.json
	mkdir -p $(NET_BUILD)
	$(TOP_ENV) yosys -q -p 'read_json $<; write_verilog -noattr $@' > $(NET_BUILD)/write.log 2>&1 \
	  || { cat $(NET_BUILD)/write.log; exit 1; }

# The flattened evaluation runs to millions of C++ lines, and gcc took over an hour on one unsplit
# file of it, so the functions are split into small pieces.
$(NET_BUILD)/obj/tb_top: $(NET_BUILD)/bf_top.v $(NET_MODELS) $(NET_TB)
	@test -f $(NET_DATDIR)/ecp5/common_sim.vh || { echo "sim-netlist: no yosys ECP5 cell library" >&2; exit 1; }
	start=$$(date +%s); \
	$(TOP_ENV) verilator --binary --timing --timescale 1ps/1ps -O2 -DBF_SIM -DBF_NETLIST -DNO_INCLUDES -Wno-fatal -Wno-lint \
	  -Wno-style -Wno-SPECIFYIGN --x-assign unique --x-initial unique -j 2 --top-module tb_top \
	  --output-split 20000 --output-split-cfuncs 2000 \
	  --Mdir $(NET_BUILD)/obj -o tb_top rtl/bf_pkg.sv rtl/bf_regmap_pkg.sv \
	  $(NET_DATDIR)/ecp5/common_sim.vh $(NET_DATDIR)/ecp5/ccu2c_sim.vh $(NET_MODELS) $(NET_BUILD)/bf_top.v \
	  $(NET_TB) > $(NET_BUILD)/verilator.log 2>&1 || { tail -30 $(NET_BUILD)/verilator.log; exit 1; }; \
	echo "sim-netlist: Verilator build $$(( $$(date +%s) - start )) s" | tee $(NET_BUILD)/build_time.txt

# SMOKE CASE ON THE NETLIST
# The case runs in a folder of its own with links to the model's files. The preloaded tables go
# into the block RAM rows at time 0 (scripts/netlist_preload.py), and MARK_EDGE is forced on each
# channel's input port. A case that needs any other backdoor fails.
sim-netlist: synth build/cases/$(NET_CASE)/expected_link.txt
	$(MAKE) --no-print-directory $(NET_BUILD)/obj/tb_top
	rm -rf $(NET_BUILD)/$(NET_CASE)
	mkdir -p $(NET_BUILD)/$(NET_CASE)
	cd $(NET_BUILD)/$(NET_CASE) && model=$(CURDIR)/$(TOP_CASE_DIR)/$(NET_CASE) && ln -s $(CURDIR)/rtl rtl && \
	  ln -s $$model/*.hex $$model/events.txt $$model/spi.txt $$model/expected_*.txt $$model/preload_regs.txt .
	$(TOP_PY) scripts/netlist_preload.py $(TOP_BUILD)/bf_top.json $(NET_BUILD)/$(NET_CASE) \
	  --out $(NET_BUILD)/$(NET_CASE)/ebr_preload.txt
	cd $(NET_BUILD)/$(NET_CASE) && start=$$(date +%s) && \
	  { timeout 14400 $(CURDIR)/$(NET_BUILD)/obj/tb_top +ebr_preload=ebr_preload.txt > sim.run 2>&1; status=$$?; } ; \
	  echo "wall $$(( $$(date +%s) - start )) s" >> sim.run; mv sim.run sim.log; \
	  tail -4 sim.log | sed 's/^/sim-netlist: /'; test $$status -eq 0 && grep -q "^[0-9]* passed, 0 failed" sim.log

# FULL-RATE RUN
# The case rates keeps every window as long as the commit rules allow for seven lines, and the
# testbench's rate counters fail the run below the stated rates.
RATE_CASE ?= rates

sim-rates: build/cases/$(RATE_CASE)/expected_link.txt build/top/obj/tb_top
	ln -sfn $(CURDIR)/rtl $(TOP_CASE_DIR)/$(RATE_CASE)/rtl
	cd $(TOP_CASE_DIR)/$(RATE_CASE) && start=$$(date +%s) && \
	  { timeout 7200 $(CURDIR)/$(TOP_BUILD)/obj/tb_top +rates > rates.run 2>&1; status=$$?; } ; \
	  echo "wall $$(( $$(date +%s) - start )) s" >> rates.run; mv rates.run rates.log; \
	  grep "^tb_top: rate" rates.log; tail -3 rates.log; \
	  test $$status -eq 0 && grep -q "^[0-9]* passed, 0 failed" rates.log && \
	  test $$(grep -c "^tb_top: rate" rates.log) -eq 5

# RELEASE
# Every check of a release in one run from a clean checkout, several hours with the four
# place-and-route seeds. Each part writes build/release/<part>.log and a result line. The seeds run
# side by side as pnr-seeds does, but each keeps its own result, because a release needs the
# committed seed and one of the other three to meet every clock, and a report of all four with
# its crossing table. CI's own steps include the pin check.
REL_LOGS  := build/release
REL_SEEDS := $(PNR_SEEDS)
REL_PARTS := ci pnr-seeds bitstream coverage sim-netlist sim-rates sim-top-icarus

.PHONY: release-part-% release-seed-%

release-part-%:
	@begin=$$(date +%s); \
	case $* in \
	  ci)        $(MAKE) --no-print-directory ci CI_JOBS=$(CI_JOBS) ;; \
	  pnr-seeds) $(MAKE) --no-print-directory -k -j4 $(REL_SEEDS:%=release-seed-%) ;; \
	  *)         $(MAKE) --no-print-directory $* ;; \
	esac > $(REL_LOGS)/$*.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then result=passed; else result=failed; fi; \
	echo "$$result $$(( $$(date +%s) - begin ))" > $(REL_LOGS)/$*.result; \
	echo "release: $* $$result after $$(( $$(date +%s) - begin )) s"

release-seed-%:
	@begin=$$(date +%s); \
	$(MAKE) --no-print-directory pnr-seed SEED=$* > $(REL_LOGS)/seed$*.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then result=passed; else result=failed; fi; \
	echo "$$result $$(( $$(date +%s) - begin ))" > $(REL_LOGS)/seed$*.result; \
	test $$status -eq 0

release:
	@rm -rf $(REL_LOGS); mkdir -p $(REL_LOGS); start=$$(date +%s); \
	echo "release: commit $$(git rev-parse --short HEAD 2>/dev/null || echo none), $$(git status --porcelain 2>/dev/null | wc -l) changed files"; \
	for part in $(REL_PARTS); do $(MAKE) --no-print-directory release-part-$$part; done; \
	failed=; others=0; \
	for part in $(REL_PARTS); do \
	  { read result wall < $(REL_LOGS)/$$part.result; } 2>/dev/null || { result="no result"; wall=-; }; \
	  printf "release: %-16s %-10s %6s s\n" $$part "$$result" $$wall; \
	  test "$$result" = passed || test $$part = pnr-seeds || failed="$$failed $$part"; \
	done; \
	for seed in $(REL_SEEDS); do \
	  { read result wall < $(REL_LOGS)/seed$$seed.result; } 2>/dev/null || { result="no result"; wall=-; }; \
	  printf "release: %-16s %-10s %6s s\n" seed$$seed "$$result" $$wall; \
	  if [ $$seed = $(PNR_SEED) ]; then test "$$result" = passed || failed="$$failed seed$$seed"; \
	  elif [ "$$result" = passed ]; then others=$$((others + 1)); fi; \
	  summary=$(PNR_BUILD)/seed$$seed/summary.md; \
	  grep -q "^| From | To | Worst routed delay" $$summary 2>/dev/null || failed="$$failed report-seed$$seed"; \
	done; \
	echo "release: $$others of $(words $(filter-out $(PNR_SEED),$(REL_SEEDS))) other seeds meet every clock"; \
	test $$others -ge 1 || failed="$$failed other-seeds"; \
	grep -h "^ci: [a-z-]* *[a-z]" $(REL_LOGS)/ci.log 2>/dev/null | sed 's/^/release: /'; \
	grep -h "^Line coverage" $(COV_BUILD)/coverage.txt 2>/dev/null | sed 's/^/release: /'; \
	grep -h "^tb_top: rate" build/cases/$(RATE_CASE)/rates.log 2>/dev/null | sed 's/^/release: /'; \
	for part in $$failed; do \
	  test -f $(REL_LOGS)/$$part.log || continue; \
	  echo "release: last lines of $(REL_LOGS)/$$part.log"; tail -n 30 $(REL_LOGS)/$$part.log | sed 's/^/  /'; \
	done; \
	echo "release: $$(( $$(date +%s) - start )) s"; \
	test -z "$$failed" || { echo "release: failed:$$failed"; exit 1; }; \
	echo "release: every part passed"
