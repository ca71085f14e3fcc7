# Weighted-sum unit targets, run from the repository root.

WSUM_RTL   := rtl/bf_pkg.sv rtl/lib/secded.sv rtl/lib/tmr.sv rtl/lib/ram.sv rtl/wsum_decode.sv rtl/wsum.sv
WSUM_BUILD := build/wsum
WSUM_ENV   := TMPDIR=/tmp TERM=xterm
WSUM_PY    := /usr/bin/python3

.PHONY: unit-wsum unit-wsum-single lint-wsum ooc-wsum

# UNIT TESTBENCH
unit-wsum: lint-wsum
	mkdir -p $(WSUM_BUILD)
	$(WSUM_PY) tb/unit/wsum/gen.py --out $(WSUM_BUILD)/unit
	iverilog -g2012 -DBF_SIM -o $(WSUM_BUILD)/tb_wsum.vvp $(WSUM_RTL) tb/unit/wsum/tb_wsum.sv
	vvp -n $(WSUM_BUILD)/tb_wsum.vvp +dir=$(WSUM_BUILD)/unit

# LINT
lint-wsum:
	$(WSUM_ENV) verilator --lint-only -Wall tb/unit/aligner/aligner.vlt --top-module wsum $(WSUM_RTL)
	$(WSUM_ENV) verilator --lint-only -Wall -DBF_SIM tb/unit/aligner/aligner.vlt --top-module wsum $(WSUM_RTL)
	iverilog -g2012 -o /dev/null $(WSUM_RTL)
	$(WSUM_ENV) yosys -q -p "read_slang $(WSUM_RTL) --top wsum"

# OUT-OF-CONTEXT TIMING
WSUM_FREQ ?= 160
WSUM_SEED ?= 1

ooc-wsum:
	mkdir -p $(WSUM_BUILD)
	$(WSUM_ENV) yosys -q -l $(WSUM_BUILD)/synth.log \
	  -p "read_slang $(WSUM_RTL) --top wsum; synth_ecp5 -nowidelut -top wsum -json $(WSUM_BUILD)/wsum.json; tee -o $(WSUM_BUILD)/synth_stat.txt stat"
	rm -f $(WSUM_BUILD)/ooc_report.json
	$(WSUM_ENV) nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
	  --json $(WSUM_BUILD)/wsum.json --freq $(WSUM_FREQ) --seed $(WSUM_SEED) \
	  --report $(WSUM_BUILD)/ooc_report.json --log $(WSUM_BUILD)/pnr.log > /dev/null 2>&1 || true
	$(WSUM_PY) tb/unit/aligner/ooc_check.py $(WSUM_BUILD)/ooc_report.json $(WSUM_BUILD)/pnr.log \
	  --target $(WSUM_FREQ) --stat $(WSUM_BUILD)/synth_stat.txt

# SINGLE FLIP-FLOP CHECK
# Each register upset runs alone with all three copies flipped, as a register without the vote takes
# it. Every run must reach the testbench verdict and fail, so each upset lands where a single
# flip-flop changes the output.
unit-wsum-single: lint-wsum
	mkdir -p $(WSUM_BUILD)/single
	iverilog -g2012 -DBF_SIM -o $(WSUM_BUILD)/tb_wsum.vvp $(WSUM_RTL) tb/unit/wsum/tb_wsum.sv
	@names=$$($(WSUM_PY) tb/unit/wsum/gen.py --out $(WSUM_BUILD)/single --list) || exit 1; \
	test -n "$$names" || { echo "unit-wsum-single: no register upsets listed"; exit 1; }; \
	missed=; \
	for name in $$names; do \
	  run=$(WSUM_BUILD)/single/$$name; \
	  $(WSUM_PY) tb/unit/wsum/gen.py --out $$run --upsets $$name --single > /dev/null || exit 1; \
	  vvp -n $(WSUM_BUILD)/tb_wsum.vvp +dir=$$run > $$run/sim.log 2>&1; \
	  errors=$$(sed -n 's/^tb_wsum: .* compared, \([0-9]*\) errors$$/\1/p' $$run/sim.log); \
	  if [ -n "$$errors" ] && [ "$$errors" -gt 0 ]; then \
	    echo "unit-wsum-single: $$name fails with $$errors errors"; \
	  else \
	    echo "unit-wsum-single: $$name MISSED, see $$run/sim.log"; missed="$$missed $$name"; \
	  fi; \
	done; \
	test -z "$$missed" || { echo "unit-wsum-single: not seen by a single flip-flop:$$missed"; exit 1; }; \
	echo "unit-wsum-single: PASS"
