# Aligner unit targets, run from the repository root.

ALIGNER_RTL   := rtl/bf_pkg.sv rtl/lib/secded.sv rtl/lib/tmr.sv rtl/lib/ram.sv \
                 rtl/aligner_coef.sv \
                 rtl/aligner_wqueue.sv rtl/aligner_fir.sv rtl/aligner_echo.sv rtl/aligner.sv
ALIGNER_BUILD := build/aligner
ALIGNER_ENV   := TMPDIR=/tmp TERM=xterm
ALIGNER_PY    := /usr/bin/python3

.PHONY: unit-aligner unit-aligner-decoded unit-aligner-decoded-weak lint-aligner ooc-aligner fracdelay-check fig-fracdelay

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

# DECODED HEAD UPSETS
# Each run hits the decoded queue head or the loaded factor at every activation (see tb_aligner.sv)
# and must match the model.
ALIGNER_HITS := bank slot ustart factor read

unit-aligner-decoded:
	mkdir -p $(ALIGNER_BUILD)
	iverilog -g2012 -DBF_SIM -o $(ALIGNER_BUILD)/tb_aligner.vvp $(ALIGNER_RTL) tb/unit/aligner/tb_aligner.sv
	$(ALIGNER_PY) tb/unit/aligner/gen.py --out $(ALIGNER_BUILD)/decoded --arrival 31
	set -e; for hit in $(ALIGNER_HITS); do \
	  vvp -n $(ALIGNER_BUILD)/tb_aligner.vvp +dir=$(ALIGNER_BUILD)/decoded +upset_head=$$hit \
	    > $(ALIGNER_BUILD)/decoded/$$hit.log 2>&1 || true; \
	  tail -4 $(ALIGNER_BUILD)/decoded/$$hit.log | grep "tb_aligner:"; \
	  grep -q "tb_aligner: PASS" $(ALIGNER_BUILD)/decoded/$$hit.log; \
	done

# The same runs against two weakened copies of the RTL, which must fail: the head and factor copies
# replaced by one register, and the head copies loaded without the agreement of two reads. Both
# copies must still pass without hits.
ALIGNER_WEAK := $(ALIGNER_BUILD)/weak

unit-aligner-decoded-weak:
	mkdir -p $(ALIGNER_WEAK)
	sed 's/tmr_reload_reg #(.W(DW + 1)) head_reg/single_reload_reg #(.W(DW + 1)) head_reg/' \
	  rtl/aligner_wqueue.sv > $(ALIGNER_WEAK)/aligner_wqueue_single.sv
	sed -e 's/tmr_reg #(.W(36)) factor_reg/single_reload_reg #(.W(36)) factor_reg/' \
	  -e 's/tmr_reg #(.W(1)) fok_reg/single_reload_reg #(.W(1)) fok_reg/' \
	  rtl/aligner.sv > $(ALIGNER_WEAK)/aligner_single.sv
	sed 's/.en(agree), .d({head_double/.en(1'"'"'b1), .d({head_double/' \
	  rtl/aligner_wqueue.sv > $(ALIGNER_WEAK)/aligner_wqueue_any.sv
	test $$(grep -c single_reload_reg $(ALIGNER_WEAK)/aligner_wqueue_single.sv) = 1
	test $$(grep -c single_reload_reg $(ALIGNER_WEAK)/aligner_single.sv) = 2
	! cmp -s rtl/aligner_wqueue.sv $(ALIGNER_WEAK)/aligner_wqueue_any.sv
	iverilog -g2012 -DBF_SIM -o $(ALIGNER_WEAK)/single.vvp \
	  $(filter-out rtl/aligner_wqueue.sv rtl/aligner.sv,$(ALIGNER_RTL)) tb/unit/aligner/single_reload_reg.sv \
	  $(ALIGNER_WEAK)/aligner_wqueue_single.sv $(ALIGNER_WEAK)/aligner_single.sv tb/unit/aligner/tb_aligner.sv
	iverilog -g2012 -DBF_SIM -o $(ALIGNER_WEAK)/any.vvp \
	  $(filter-out rtl/aligner_wqueue.sv,$(ALIGNER_RTL)) $(ALIGNER_WEAK)/aligner_wqueue_any.sv \
	  tb/unit/aligner/tb_aligner.sv
	$(ALIGNER_PY) tb/unit/aligner/gen.py --out $(ALIGNER_WEAK)/stim --arrival 31
	set -e; for copy in single any; do \
	  vvp -n $(ALIGNER_WEAK)/$$copy.vvp +dir=$(ALIGNER_WEAK)/stim > $(ALIGNER_WEAK)/$${copy}_none.log 2>&1 || true; \
	  echo "$$copy:none: $$(grep "words and" $(ALIGNER_WEAK)/$${copy}_none.log)"; \
	  grep -q "tb_aligner: PASS" $(ALIGNER_WEAK)/$${copy}_none.log; \
	done
	set -e; for run in single:bank single:slot single:ustart single:factor any:read; do \
	  vvp -n $(ALIGNER_WEAK)/$${run%%:*}.vvp +dir=$(ALIGNER_WEAK)/stim +upset_head=$${run#*:} \
	    > $(ALIGNER_WEAK)/$${run%%:*}_$${run#*:}.log 2>&1 || true; \
	  echo "$$run: $$(grep "words and" $(ALIGNER_WEAK)/$${run%%:*}_$${run#*:}.log)"; \
	  grep -q "tb_aligner: FAIL" $(ALIGNER_WEAK)/$${run%%:*}_$${run#*:}.log; \
	done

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
