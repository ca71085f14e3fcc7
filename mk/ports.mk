# Table port upset targets, run from the repository root.

PORTS_RTL   := rtl/bf_pkg.sv rtl/bf_regmap_pkg.sv rtl/lib/secded.sv rtl/seq_pkg.sv rtl/lib/tmr.sv \
               rtl/lib/ram.sv rtl/ddc_nco.sv rtl/ddc_coef.sv rtl/aligner_coef.sv rtl/calib_div.sv \
               rtl/calib.sv rtl/wsum_decode.sv rtl/wsum.sv rtl/time_counter.sv rtl/commit_summary.sv \
               rtl/commit_check.sv rtl/seq_hold.sv rtl/seq_slots.sv rtl/seq_events.sv rtl/seq_core.sv \
               rtl/sequencer.sv
PORTS_BUILD := build/ports
PORTS_ENV   := TMPDIR=/tmp TERM=xterm
PORTS_VL    := verilator --binary --timing --timescale 1ns/1ps -O2 -DBF_SIM -Wno-fatal -Wno-lint \
               -Wno-style --top-module tb_ports

# RTL before the request registers were triplicated
PORTS_OLD   := d2dbdc2

.PHONY: unit-ports unit-upsets-old

# UNIT TESTBENCH
unit-ports:
	mkdir -p $(PORTS_BUILD)
	$(PORTS_ENV) $(PORTS_VL) --Mdir $(PORTS_BUILD)/obj -o tb_ports $(PORTS_RTL) tb/unit/ports/tb_ports.sv \
	  > $(PORTS_BUILD)/verilator.log 2>&1 || { tail -n 40 $(PORTS_BUILD)/verilator.log; exit 1; }
	$(PORTS_BUILD)/obj/tb_ports | tee $(PORTS_BUILD)/tb_ports.log
	grep -q "tb_ports: PASS" $(PORTS_BUILD)/tb_ports.log

# The same upsets on the RTL before the triplication: the table ports, the capture's clock status
# and restart state, and the channel's clock-status register. Each testbench must fail.
PORTS_OLD_RTL := $(PORTS_BUILD)/old/rtl
PORTS_OLD_VL  := verilator --binary --timing -O2 -DBF_SIM -DOLD_RTL -Wno-fatal -Wno-lint -Wno-style \
                 -Wno-ENUMVALUE

unit-upsets-old:
	rm -rf $(PORTS_BUILD)/old
	mkdir -p $(PORTS_BUILD)/old
	git archive $(PORTS_OLD) rtl | tar -x -C $(PORTS_BUILD)/old
	$(PORTS_ENV) $(PORTS_OLD_VL) --timescale 1ns/1ps --top-module tb_ports --Mdir $(PORTS_BUILD)/old/ports \
	  -o tb_ports $(addprefix $(PORTS_BUILD)/old/,$(PORTS_RTL)) tb/unit/ports/tb_ports.sv \
	  > $(PORTS_BUILD)/old/ports.log 2>&1 || { tail -n 40 $(PORTS_BUILD)/old/ports.log; exit 1; }
	$(PORTS_BUILD)/old/ports/tb_ports > $(PORTS_BUILD)/old/tb_ports.log
	grep "tb_ports: .* trials" $(PORTS_BUILD)/old/tb_ports.log
	grep -q "tb_ports: FAIL" $(PORTS_BUILD)/old/tb_ports.log
	grep -q "disturbed a port, 0 of them without an upset" $(PORTS_BUILD)/old/tb_ports.log
	$(PORTS_ENV) $(PORTS_OLD_VL) --timescale 1ps/1ps --top-module tb_capture --Mdir $(PORTS_BUILD)/old/capture \
	  -o tb_capture $(addprefix $(PORTS_BUILD)/old/,$(CAPTURE_RTL)) $(CAPTURE_SIM) $(CAPTURE_TB) \
	  > $(PORTS_BUILD)/old/capture.log 2>&1 || { tail -n 40 $(PORTS_BUILD)/old/capture.log; exit 1; }
	$(PORTS_BUILD)/old/capture/tb_capture +upsets_only > $(PORTS_BUILD)/old/tb_capture.log 2>&1; \
	  grep "ERROR.*stopped\|unit-capture" $(PORTS_BUILD)/old/tb_capture.log; \
	  grep -q "^FAIL unit-capture" $(PORTS_BUILD)/old/tb_capture.log
	$(PORTS_ENV) $(PORTS_OLD_VL) --timescale 1ns/1ps --top-module tb_faults --Mdir $(PORTS_BUILD)/old/faults \
	  -o tb_faults $(addprefix $(PORTS_BUILD)/old/,$(FAULTS_RTL)) $(FAULTS_SIM) tb/unit/faults/tb_faults.sv \
	  > $(PORTS_BUILD)/old/faults.log 2>&1 || { tail -n 40 $(PORTS_BUILD)/old/faults.log; exit 1; }
	$(PORTS_BUILD)/old/faults/tb_faults +unsettled_only | tee $(PORTS_BUILD)/old/tb_faults.log
	grep -q "tb_faults: FAIL" $(PORTS_BUILD)/old/tb_faults.log
	@echo "unit-upsets-old: every testbench fails on the RTL of $(PORTS_OLD)"
