# Aligner unit targets, run from the repository root.

ALIGNER_RTL   := rtl/bf_pkg.sv rtl/lib/secded.sv rtl/lib/tmr.sv rtl/lib/ram.sv \
                 rtl/aligner_coef.sv \
                 rtl/aligner_wqueue.sv rtl/aligner_fir.sv rtl/aligner_echo.sv rtl/aligner.sv
ALIGNER_BUILD := build/aligner
ALIGNER_ENV   := TMPDIR=/tmp TERM=xterm
ALIGNER_PY    := /usr/bin/python3

.PHONY: unit-aligner unit-aligner-decoded lint-aligner ooc-aligner fracdelay-check fig-fracdelay

# UNIT TESTBENCH
# Arrival 31 is the DDC's, 15 and 46 are the ends of the skid buffer's range.
ALIGNER_ARRIVALS := 31 15 46

unit-aligner: lint-aligner
	mkdir -p $(ALIGNER_BUILD)
	iverilog -g2012 -DBF_SIM -o $(ALIGNER_BUILD)/tb_aligner.vvp $(ALIGNER_RTL) tb/unit/aligner/tb_aligner.sv
	set -e; for arrival in $(ALIGNER_ARRIVALS); do \
	  $(ALIGNER_PY) tb/unit/aligner/gen.py --out $(ALIGNER_BUILD)/unit_$$arrival --arrival $$arrival; \
	  vvp -n $(ALIGNER_BUILD)/tb_aligner.vvp +dir=$(ALIGNER_BUILD)/unit_$$arrival; \
	done
	iverilog -g2012 -DBF_SIM -o $(ALIGNER_BUILD)/tb_coef_scrub.vvp rtl/bf_pkg.sv rtl/lib/secded.sv \
	  rtl/lib/tmr.sv rtl/lib/ram.sv rtl/aligner_coef.sv tb/unit/aligner/tb_coef_scrub.sv
	vvp -n $(ALIGNER_BUILD)/tb_coef_scrub.vvp | tee $(ALIGNER_BUILD)/tb_coef_scrub.log
	grep -q "tb_coef_scrub: PASS" $(ALIGNER_BUILD)/tb_coef_scrub.log

# DECODED BANK UPSET
# The queue head's bank bit is one register after the queue's decoder and loads the three copies of
# the current bank at activation. This run inverts it in every activation tick and must match the
# model. It fails on the present RTL.
unit-aligner-decoded:
	mkdir -p $(ALIGNER_BUILD)
	iverilog -g2012 -DBF_SIM -o $(ALIGNER_BUILD)/tb_aligner.vvp $(ALIGNER_RTL) tb/unit/aligner/tb_aligner.sv
	$(ALIGNER_PY) tb/unit/aligner/gen.py --out $(ALIGNER_BUILD)/decoded --arrival 31
	vvp -n $(ALIGNER_BUILD)/tb_aligner.vvp +dir=$(ALIGNER_BUILD)/decoded +upset_head \
	  > $(ALIGNER_BUILD)/decoded/sim.log 2>&1; tail -4 $(ALIGNER_BUILD)/decoded/sim.log
	grep -q "tb_aligner: PASS" $(ALIGNER_BUILD)/decoded/sim.log

# LINT
lint-aligner:
	$(ALIGNER_ENV) verilator --lint-only -Wall tb/unit/aligner/aligner.vlt --top-module aligner $(ALIGNER_RTL)
	$(ALIGNER_ENV) verilator --lint-only -Wall -DBF_SIM tb/unit/aligner/aligner.vlt --top-module aligner $(ALIGNER_RTL)
	iverilog -g2012 -o /dev/null $(ALIGNER_RTL)
	$(ALIGNER_ENV) yosys -q -p "read_slang $(ALIGNER_RTL) --top aligner"
	$(ALIGNER_ENV) yosys -q -p "read_slang rtl/lib/tmr.sv tb/unit/aligner/synth_tri.sv --top synth_tri; synth_ecp5 -nowidelut -top synth_tri; select -assert-count 24 t:TRELLIS_FF"

# OUT-OF-CONTEXT TIMING
ALIGNER_FREQ ?= 160
ALIGNER_SEED ?= 1

ooc-aligner:
	mkdir -p $(ALIGNER_BUILD)
	$(ALIGNER_ENV) yosys -q -l $(ALIGNER_BUILD)/synth.log \
	  -p "read_slang $(ALIGNER_RTL) --top aligner; synth_ecp5 -nowidelut -top aligner -json $(ALIGNER_BUILD)/aligner.json; tee -o $(ALIGNER_BUILD)/synth_stat.txt stat"
	rm -f $(ALIGNER_BUILD)/ooc_report.json
	$(ALIGNER_ENV) nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
	  --json $(ALIGNER_BUILD)/aligner.json --freq $(ALIGNER_FREQ) --seed $(ALIGNER_SEED) \
	  --report $(ALIGNER_BUILD)/ooc_report.json --log $(ALIGNER_BUILD)/pnr.log > /dev/null 2>&1 || true
	$(ALIGNER_PY) tb/unit/aligner/ooc_check.py $(ALIGNER_BUILD)/ooc_report.json $(ALIGNER_BUILD)/pnr.log \
	  --target $(ALIGNER_FREQ) --stat $(ALIGNER_BUILD)/synth_stat.txt

# FRACTIONAL-DELAY TABLE AND FIGURE
fracdelay-check:
	$(ALIGNER_PY) scripts/design_fracdelay.py --check
	$(ALIGNER_PY) scripts/gen_coef_tables.py --check

fig-fracdelay:
	$(ALIGNER_ENV) $(ALIGNER_PY) scripts/fig_fracdelay.py
