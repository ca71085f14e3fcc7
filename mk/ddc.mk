# DDC unit targets, run from the repository root.

DDC_RTL   := rtl/bf_pkg.sv rtl/lib/secded.sv rtl/lib/tmr.sv rtl/lib/ram.sv \
             rtl/ddc_nco.sv rtl/ddc_coef.sv rtl/ddc.sv
DDC_BUILD := build/ddc
DDC_ENV   := TMPDIR=/tmp TERM=xterm
DDC_PY    := /usr/bin/python3

.PHONY: unit-ddc unit-ddc-icarus lint-ddc gen-ddc-check ooc-ddc fig-ddc

# UNIT TESTBENCH
unit-ddc:
	$(DDC_ENV) $(DDC_PY) tb/unit/ddc/gen_ddc_vectors.py --out $(DDC_BUILD)/unit
	$(DDC_ENV) verilator --binary --timing --timescale 1ns/1ps -O2 -DBF_SIM \
	  tb/unit/ddc/ddc.vlt --top-module tb_ddc --Mdir $(DDC_BUILD)/obj -o tb_ddc \
	  $(DDC_RTL) tb/unit/ddc/tb_ddc.sv > $(DDC_BUILD)/verilator.log
	$(DDC_BUILD)/obj/tb_ddc +dir=$(DDC_BUILD)/unit
	iverilog -g2012 -DBF_SIM -o $(DDC_BUILD)/tb_coef_init.vvp rtl/bf_pkg.sv rtl/lib/secded.sv rtl/lib/tmr.sv \
	  rtl/lib/ram.sv rtl/ddc_coef.sv tb/unit/ddc/tb_coef_init.sv
	vvp -n $(DDC_BUILD)/tb_coef_init.vvp | tee $(DDC_BUILD)/tb_coef_init.log
	grep -q "tb_coef_init: PASS" $(DDC_BUILD)/tb_coef_init.log

unit-ddc-icarus:
	$(DDC_ENV) $(DDC_PY) tb/unit/ddc/gen_ddc_vectors.py --out $(DDC_BUILD)/unit
	iverilog -g2012 -DBF_SIM -o $(DDC_BUILD)/tb_ddc.vvp $(DDC_RTL) tb/unit/ddc/tb_ddc.sv
	vvp -n $(DDC_BUILD)/tb_ddc.vvp +dir=$(DDC_BUILD)/unit

# LINT
lint-ddc:
	$(DDC_ENV) verilator --lint-only -Wall tb/unit/ddc/ddc.vlt --top-module ddc $(DDC_RTL)
	iverilog -g2012 -o /dev/null $(DDC_RTL)
	$(DDC_ENV) yosys -q -p "read_slang $(DDC_RTL) --top ddc"

# GENERATED FILES
gen-ddc-check:
	mkdir -p $(DDC_BUILD)/gen
	$(DDC_PY) scripts/gen_nco_table.py --out $(DDC_BUILD)/gen/nco_table.mem
	cmp $(DDC_BUILD)/gen/nco_table.mem rtl/gen/nco_table.mem
	$(DDC_PY) scripts/design_halfband.py --write --out $(DDC_BUILD)/gen/ddc_halfband.py
	cmp $(DDC_BUILD)/gen/ddc_halfband.py model/bfmodel/ddc_halfband.py
	$(DDC_PY) scripts/gen_coef_tables.py --check

# OUT-OF-CONTEXT TIMING
DDC_FREQ ?= 160
DDC_SEED ?= 1

ooc-ddc:
	mkdir -p $(DDC_BUILD)
	$(DDC_ENV) yosys -q -l $(DDC_BUILD)/synth.log \
	  -p "read_slang $(DDC_RTL) --top ddc; synth_ecp5 -nowidelut -top ddc -json $(DDC_BUILD)/ddc.json; tee -o $(DDC_BUILD)/synth_stat.txt stat"
	$(DDC_ENV) nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
	  --json $(DDC_BUILD)/ddc.json --freq $(DDC_FREQ) --seed $(DDC_SEED) \
	  --report $(DDC_BUILD)/ooc_report.json --log $(DDC_BUILD)/pnr.log > /dev/null 2>&1 || true
	$(DDC_PY) tb/unit/ddc/ooc_check.py $(DDC_BUILD)/ooc_report.json $(DDC_BUILD)/pnr.log

# FIGURES
fig-ddc:
	$(DDC_ENV) $(DDC_PY) scripts/fig_ddc.py
