# ADC capture, channel FIFO and clocking targets, run from the repository root.

CAPTURE_RTL   := rtl/bf_pkg.sv rtl/lib/tmr.sv rtl/reset_sync.sv rtl/clocking.sv \
                 rtl/adc_capture.sv rtl/chan_fifo.sv
CAPTURE_SIM   := $(wildcard rtl/sim/*.sv)
CAPTURE_TB    := tb/adc_lvds_source.sv tb/unit/capture/tb_capture.sv
CAPTURE_BUILD := build/capture
CAPTURE_ENV   := TMPDIR=/tmp TERM=xterm
# yosys reads the primitive models as black boxes, their bodies are simulation only
CAPTURE_CELLS := DELAYF IDDRX2F ODDRX2F ECLKSYNCB ECLKBRIDGECS CLKDIVF EHXPLLL
CAPTURE_SLANG := read_slang -D SYNTHESIS $(addprefix --blackboxed-module ,$(CAPTURE_CELLS)) \
                 $(CAPTURE_SIM) $(CAPTURE_RTL)
CAPTURE_PY    := /usr/bin/python3

.PHONY: unit-capture unit-capture-full unit-capture-range unit-capture-icarus \
        lint-capture ooc-capture

# UNIT TESTBENCH
$(CAPTURE_BUILD)/obj/tb_capture: $(CAPTURE_RTL) $(CAPTURE_SIM) $(CAPTURE_TB)
	mkdir -p $(CAPTURE_BUILD)
	$(CAPTURE_ENV) verilator --binary --timing --timescale 1ps/1ps -O2 -DBF_SIM \
	  -Wno-fatal -Wno-lint -Wno-style --top-module tb_capture --Mdir $(CAPTURE_BUILD)/obj \
	  -o tb_capture $(CAPTURE_RTL) $(CAPTURE_SIM) $(CAPTURE_TB) > $(CAPTURE_BUILD)/verilator.log

unit-capture: $(CAPTURE_BUILD)/obj/tb_capture
	$(CAPTURE_BUILD)/obj/tb_capture | tee $(CAPTURE_BUILD)/unit.log
	grep -q "^PASS unit-capture" $(CAPTURE_BUILD)/unit.log
	$(CAPTURE_BUILD)/obj/tb_capture +fifo_upsets_only | tee $(CAPTURE_BUILD)/unit_fifo.log
	grep -q "^PASS unit-capture" $(CAPTURE_BUILD)/unit_fifo.log
	$(CAPTURE_BUILD)/obj/tb_capture +hold_late | tee $(CAPTURE_BUILD)/unit_hold_late.log
	grep -q "^PASS unit-capture" $(CAPTURE_BUILD)/unit_hold_late.log
	$(CAPTURE_BUILD)/obj/tb_capture +hold_realign | tee $(CAPTURE_BUILD)/unit_realign.log
	grep -q "^PASS unit-capture" $(CAPTURE_BUILD)/unit_realign.log

unit-capture-full: $(CAPTURE_BUILD)/obj/tb_capture
	$(CAPTURE_BUILD)/obj/tb_capture +full | tee $(CAPTURE_BUILD)/unit_full.log
	grep -q "^PASS unit-capture" $(CAPTURE_BUILD)/unit_full.log

unit-capture-range: $(CAPTURE_BUILD)/obj/tb_capture
	$(CAPTURE_BUILD)/obj/tb_capture +follow_range | tee $(CAPTURE_BUILD)/unit_range.log
	grep -q "^follow range: done, 0 errors" $(CAPTURE_BUILD)/unit_range.log

unit-capture-icarus:
	mkdir -p $(CAPTURE_BUILD)
	iverilog -g2012 -DBF_SIM -o $(CAPTURE_BUILD)/tb_capture.vvp $(CAPTURE_SIM) \
	  $(CAPTURE_RTL) $(CAPTURE_TB)
	vvp -n $(CAPTURE_BUILD)/tb_capture.vvp | tee $(CAPTURE_BUILD)/unit_icarus.log
	grep -q "^PASS unit-capture" $(CAPTURE_BUILD)/unit_icarus.log

# LINT
lint-capture:
	$(CAPTURE_ENV) verilator --lint-only -Wall -Wno-DECLFILENAME --timing --top-module bf_clocking \
	  $(CAPTURE_SIM) rtl/lib/tmr.sv rtl/reset_sync.sv rtl/clocking.sv
	$(CAPTURE_ENV) verilator --lint-only -Wall -Wno-DECLFILENAME --timing --top-module adc_capture \
	  $(CAPTURE_SIM) rtl/lib/tmr.sv rtl/reset_sync.sv rtl/adc_capture.sv
	$(CAPTURE_ENV) verilator --lint-only -Wall -Wno-DECLFILENAME --top-module chan_fifo \
	  rtl/lib/tmr.sv rtl/chan_fifo.sv
	iverilog -g2012 -o /dev/null $(CAPTURE_SIM) $(CAPTURE_RTL)
	$(CAPTURE_ENV) yosys -q -p "$(CAPTURE_SLANG) tb/unit/capture/capture_ooc.sv --top capture_ooc"
	$(CAPTURE_ENV) yosys -q -p "$(CAPTURE_SLANG) --top bf_clocking; synth_ecp5 -nowidelut -top bf_clocking"

# UNIT TIMING
# DELAYF and IDDRX2F must sit on pins, so nextpnr runs in context rather than with
# --out-of-context: one channel with ADC 0's lanes on their bank 7 pins from the pin plan,
# the other wrapper ports on free pins. The clocks are constrained in capture_clocks.py at
# a third above their rates.
CAPTURE_SEED ?= 1

ooc-capture:
	mkdir -p $(CAPTURE_BUILD)
	grep -E '"adc_(dco|fco)\[0\]"|"adc_data\[[0-2]\]"' constraints/bf_top.lpf \
	  | sed -e 's/adc_dco\[0\]/adc_dco/; s/adc_fco\[0\]/adc_fco/' > $(CAPTURE_BUILD)/capture_ooc.lpf
	$(CAPTURE_ENV) yosys -q -l $(CAPTURE_BUILD)/synth.log \
	  -p "$(CAPTURE_SLANG) tb/unit/capture/capture_ooc.sv --top capture_ooc; synth_ecp5 -nowidelut -top capture_ooc -json $(CAPTURE_BUILD)/capture_ooc.json; tee -o $(CAPTURE_BUILD)/synth_stat.txt stat"
	$(CAPTURE_ENV) nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
	  --json $(CAPTURE_BUILD)/capture_ooc.json --lpf $(CAPTURE_BUILD)/capture_ooc.lpf \
	  --lpf-allow-unconstrained --seed $(CAPTURE_SEED) --pre-pack tb/unit/capture/capture_clocks.py \
	  --report $(CAPTURE_BUILD)/ooc_report.json --log $(CAPTURE_BUILD)/pnr.log > /dev/null 2>&1 || true
	$(CAPTURE_PY) tb/unit/capture/ooc_check.py $(CAPTURE_BUILD)/ooc_report.json
