SEQ_RTL = rtl/bf_pkg.sv rtl/lib/secded.sv rtl/lib/tmr.sv rtl/lib/ram.sv \
          rtl/time_counter.sv rtl/commit_check.sv rtl/seq_core.sv rtl/sequencer.sv
SEQ_BUILD = $(BUILD)/sequencer
SEQ_TB = $(SEQ_BUILD)/obj/Vtb_sequencer

.PHONY: unit-sequencer ooc-sequencer tmr-sequencer lint-sequencer

# UNIT TESTBENCH
$(SEQ_TB): $(SEQ_RTL) tb/unit/sequencer/tb_sequencer.sv
	mkdir -p $(SEQ_BUILD)/obj
	verilator --binary --timing -O2 -DBF_SIM -Wno-fatal -Wno-WIDTH -Wno-DECLFILENAME \
	  --top-module tb_sequencer -Mdir $(SEQ_BUILD)/obj -j 2 \
	  $(SEQ_RTL) tb/unit/sequencer/tb_sequencer.sv

unit-sequencer: $(SEQ_TB)
	$(PYTHON) tb/unit/sequencer/run_unit.py --bin $(SEQ_TB) --out $(SEQ_BUILD)/cases

lint-sequencer:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module sequencer $(SEQ_RTL)

# SYNTHESIS, NETLIST CHECK AND TIMING
tmr-sequencer:
	$(PYTHON) scripts/check_tmr.py --out $(SEQ_BUILD)/tmr

ooc-sequencer:
	mkdir -p $(SEQ_BUILD)/ooc
	yosys -q -l $(SEQ_BUILD)/ooc/synth.log -p "read_slang $(SEQ_RTL); \
	  synth_ecp5 -nowidelut -top sequencer -json $(SEQ_BUILD)/ooc/sequencer.json; \
	  tee -o $(SEQ_BUILD)/ooc/stat.txt stat"
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 160 \
	  --json $(SEQ_BUILD)/ooc/sequencer.json --report $(SEQ_BUILD)/ooc/report.json \
	  -l $(SEQ_BUILD)/ooc/pnr.log
	$(PYTHON) scripts/check_tmr.py --json $(SEQ_BUILD)/ooc/sequencer.json
