# Framer unit targets, run from the repository root.

FRAMER_RTL   := rtl/bf_pkg.sv rtl/lib/tmr.sv rtl/framer_ram.sv rtl/framer.sv
FRAMER_PHY   := rtl/link_phy.sv rtl/sim/ODDRX2F.sv rtl/sim/ECLKSYNCB.sv
FRAMER_TB    := tb/link_rx.sv tb/unit/framer/tb_framer.sv
FRAMER_BUILD := build/framer
FRAMER_ENV   := TMPDIR=/tmp TERM=xterm
FRAMER_PY    := PYTHONPATH=model /usr/bin/python3

.PHONY: unit-framer unit-framer-icarus lint-framer ooc-framer

# LINT
lint-framer:
	$(FRAMER_ENV) verilator --lint-only -Wall tb/unit/framer/framer.vlt --top-module framer $(FRAMER_RTL)
	$(FRAMER_ENV) verilator --lint-only -Wall -DBF_SIM tb/unit/framer/framer.vlt --top-module framer $(FRAMER_RTL)
	$(FRAMER_ENV) verilator --lint-only -Wall tb/unit/framer/framer.vlt --top-module link_phy $(FRAMER_PHY)
	iverilog -g2012 -o /dev/null $(FRAMER_RTL) $(FRAMER_PHY)
	$(FRAMER_ENV) yosys -q -p "read_slang $(FRAMER_RTL) --top framer"

# UNIT TESTBENCH
# The run passes only when link_rx prints its pass line, so a run cut short fails as well.
unit-framer: lint-framer
	mkdir -p $(FRAMER_BUILD)/unit
	$(FRAMER_PY) tb/unit/framer/gen_framer.py --out $(FRAMER_BUILD)/unit
	$(FRAMER_ENV) verilator --binary --timing -DBF_SIM -Wno-fatal -Wno-lint -Wno-style --top-module tb_framer \
	  -Mdir $(FRAMER_BUILD)/verilator -o tb_framer $(FRAMER_RTL) $(FRAMER_PHY) $(FRAMER_TB) > $(FRAMER_BUILD)/verilator.log
	cd $(FRAMER_BUILD)/unit && ../verilator/tb_framer +stimulus=stimulus.txt +expected_link=expected_link.txt \
	  | tee sim.log
	grep -q "^link_rx: PASS" $(FRAMER_BUILD)/unit/sim.log

unit-framer-icarus:
	mkdir -p $(FRAMER_BUILD)/unit
	$(FRAMER_PY) tb/unit/framer/gen_framer.py --out $(FRAMER_BUILD)/unit
	iverilog -g2012 -DBF_SIM -s tb_framer -o $(FRAMER_BUILD)/tb_framer.vvp $(FRAMER_RTL) $(FRAMER_PHY) $(FRAMER_TB)
	cd $(FRAMER_BUILD)/unit && vvp -n ../tb_framer.vvp +stimulus=stimulus.txt +expected_link=expected_link.txt \
	  | tee sim_icarus.log
	grep -q "^link_rx: PASS" $(FRAMER_BUILD)/unit/sim_icarus.log

# OUT-OF-CONTEXT TIMING
FRAMER_FREQ ?= 160
FRAMER_SEED ?= 1

ooc-framer:
	mkdir -p $(FRAMER_BUILD)
	$(FRAMER_ENV) yosys -q -l $(FRAMER_BUILD)/synth.log \
	  -p "read_slang $(FRAMER_RTL) --top framer; synth_ecp5 -nowidelut -top framer -json $(FRAMER_BUILD)/framer.json; tee -o $(FRAMER_BUILD)/synth_stat.txt stat"
	rm -f $(FRAMER_BUILD)/ooc_report.json
	$(FRAMER_ENV) nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
	  --json $(FRAMER_BUILD)/framer.json --freq $(FRAMER_FREQ) --seed $(FRAMER_SEED) \
	  --report $(FRAMER_BUILD)/ooc_report.json --log $(FRAMER_BUILD)/pnr.log > /dev/null 2>&1 || true
	/usr/bin/python3 tb/unit/framer/ooc_check.py $(FRAMER_BUILD)/ooc_report.json $(FRAMER_BUILD)/pnr.log \
	  --target $(FRAMER_FREQ) --luts 2200 --ebr 16
