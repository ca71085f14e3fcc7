# Calibration unit targets, run from the repository root.

CALIB_RTL   := rtl/lib/secded.sv rtl/lib/tmr.sv rtl/lib/ram.sv rtl/calib_div.sv rtl/calib.sv
CALIB_BUILD := build/calib
CALIB_ENV   := TMPDIR=/tmp TERM=xterm
CALIB_PY    := /usr/bin/python3
CALIB_VL    := verilator --binary --timing --timescale 1ns/1ps -O2 -DBF_SIM --top-module tb_calib

.PHONY: unit-calib unit-calib-icarus unit-calib-mutant lint-calib gen-calib-check ooc-calib fig-gain

# UNIT TESTBENCH
unit-calib: gen-calib-check
	mkdir -p $(CALIB_BUILD)
	PYTHONPATH=model $(CALIB_PY) -m pytest -q -p no:cacheprovider tb/unit/calib
	$(CALIB_ENV) $(CALIB_PY) tb/unit/calib/gen.py --out $(CALIB_BUILD)/unit
	$(CALIB_ENV) $(CALIB_VL) --Mdir $(CALIB_BUILD)/obj -o tb_calib \
	  $(CALIB_RTL) tb/unit/calib/tb_calib.sv > $(CALIB_BUILD)/verilator.log
	rm -f $(CALIB_BUILD)/unit/rtl.txt
	$(CALIB_BUILD)/obj/tb_calib +dir=$(CALIB_BUILD)/unit
	$(CALIB_PY) tb/unit/calib/check.py --dir $(CALIB_BUILD)/unit

unit-calib-icarus:
	mkdir -p $(CALIB_BUILD)/icarus
	$(CALIB_ENV) $(CALIB_PY) tb/unit/calib/gen.py --out $(CALIB_BUILD)/icarus
	iverilog -g2012 -DBF_SIM -o $(CALIB_BUILD)/tb_calib.vvp $(CALIB_RTL) tb/unit/calib/tb_calib.sv
	rm -f $(CALIB_BUILD)/icarus/rtl.txt
	vvp -n $(CALIB_BUILD)/tb_calib.vvp +dir=$(CALIB_BUILD)/icarus
	$(CALIB_PY) tb/unit/calib/check.py --dir $(CALIB_BUILD)/icarus

# The testbench must catch a half-LSB shift of the tone rounding. This target passes only when the
# check fails on that copy of the unit.
unit-calib-mutant:
	mkdir -p $(CALIB_BUILD)/mutant
	sed "s/ACC_W'(1 << 9)/ACC_W'(1 << 8)/" rtl/calib.sv > $(CALIB_BUILD)/mutant/calib.sv
	! cmp -s rtl/calib.sv $(CALIB_BUILD)/mutant/calib.sv
	$(CALIB_ENV) $(CALIB_PY) tb/unit/calib/gen.py --out $(CALIB_BUILD)/mutant
	$(CALIB_ENV) $(CALIB_VL) --Mdir $(CALIB_BUILD)/mutant/obj -o tb_calib \
	  $(filter-out rtl/calib.sv,$(CALIB_RTL)) $(CALIB_BUILD)/mutant/calib.sv tb/unit/calib/tb_calib.sv \
	  > $(CALIB_BUILD)/mutant/verilator.log
	$(CALIB_BUILD)/mutant/obj/tb_calib +dir=$(CALIB_BUILD)/mutant
	! $(CALIB_PY) tb/unit/calib/check.py --dir $(CALIB_BUILD)/mutant

# LINT
lint-calib:
	$(CALIB_ENV) verilator --lint-only -Wall -Wno-DECLFILENAME --top-module calib $(CALIB_RTL)
	iverilog -g2012 -o /dev/null -s calib $(CALIB_RTL)
	$(CALIB_ENV) yosys -q -p "read_slang $(CALIB_RTL) --top calib"

# GENERATED FILES
gen-calib-check:
	$(CALIB_PY) scripts/gen_tone_table.py --check

# OUT-OF-CONTEXT TIMING
CALIB_FREQ ?= 160
CALIB_SEED ?= 1

ooc-calib:
	mkdir -p $(CALIB_BUILD)/ooc
	rm -f $(CALIB_BUILD)/ooc/report.json
	$(CALIB_ENV) yosys -q -l $(CALIB_BUILD)/ooc/synth.log \
	  -p "read_slang $(CALIB_RTL) --top calib; synth_ecp5 -nowidelut -top calib -json $(CALIB_BUILD)/ooc/calib.json; tee -o $(CALIB_BUILD)/ooc/synth_stat.txt stat"
	$(CALIB_ENV) nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
	  --json $(CALIB_BUILD)/ooc/calib.json --freq $(CALIB_FREQ) --seed $(CALIB_SEED) --timing-allow-fail \
	  --report $(CALIB_BUILD)/ooc/report.json --log $(CALIB_BUILD)/ooc/pnr.log > /dev/null 2>&1
	$(CALIB_PY) tb/unit/calib/ooc_check.py $(CALIB_BUILD)/ooc/report.json $(CALIB_BUILD)/ooc/pnr.log

# FIGURES
fig-gain:
	$(CALIB_ENV) PYTHONPATH=model $(CALIB_PY) scripts/fig_gain.py --out runs/calib_gain.txt
