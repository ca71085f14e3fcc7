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
	  grep "ERROR.*stopped\|control upsets\|unit-capture" $(PORTS_BUILD)/old/tb_capture.log; \
	  grep -q "^FAIL unit-capture" $(PORTS_BUILD)/old/tb_capture.log
	$(PORTS_ENV) $(PORTS_OLD_VL) --timescale 1ns/1ps --top-module tb_faults --Mdir $(PORTS_BUILD)/old/faults \
	  -o tb_faults $(addprefix $(PORTS_BUILD)/old/,$(FAULTS_RTL)) $(FAULTS_SIM) tb/unit/faults/tb_faults.sv \
	  > $(PORTS_BUILD)/old/faults.log 2>&1 || { tail -n 40 $(PORTS_BUILD)/old/faults.log; exit 1; }
	$(PORTS_BUILD)/old/faults/tb_faults +unsettled_only | tee $(PORTS_BUILD)/old/tb_faults.log
	grep -q "tb_faults: FAIL" $(PORTS_BUILD)/old/tb_faults.log
	@echo "unit-upsets-old: every testbench fails on the RTL of $(PORTS_OLD)"

# The FIFO, holdover, scrubber and flag upsets on the RTL before their triplication. Each
# testbench must fail.
FIFO_OLD     := 380fd30
FIFO_OLD_RTL := $(PORTS_BUILD)/old_fifo
FIFO_OLD_VL  := verilator --binary --timing -O2 -DBF_SIM -DOLD_FIFO -Wno-fatal -Wno-lint -Wno-style \
                -Wno-ENUMVALUE

# The top-level files that the old commit has
FIFO_OLD_TOP = $(addprefix $(FIFO_OLD_RTL)/,$(filter $(shell git ls-tree -r --name-only $(FIFO_OLD) rtl),$(TOP_RTL)))

.PHONY: unit-upsets-old-fifo

unit-upsets-old-fifo:
	rm -rf $(FIFO_OLD_RTL)
	mkdir -p $(FIFO_OLD_RTL)
	git archive $(FIFO_OLD) rtl model | tar -x -C $(FIFO_OLD_RTL)
	$(PORTS_ENV) $(FIFO_OLD_VL) --timescale 1ps/1ps --top-module tb_capture --Mdir $(FIFO_OLD_RTL)/capture \
	  -o tb_capture $(addprefix $(FIFO_OLD_RTL)/,$(CAPTURE_RTL)) $(CAPTURE_SIM) $(CAPTURE_TB) \
	  > $(FIFO_OLD_RTL)/capture.log 2>&1 || { tail -n 40 $(FIFO_OLD_RTL)/capture.log; exit 1; }
	$(FIFO_OLD_RTL)/capture/tb_capture +fifo_upsets_only > $(FIFO_OLD_RTL)/tb_capture.log 2>&1; \
	  grep "FIFO and holdover upsets\|unit-capture" $(FIFO_OLD_RTL)/tb_capture.log; \
	  grep -q "^FAIL unit-capture" $(FIFO_OLD_RTL)/tb_capture.log
	$(PORTS_ENV) $(FIFO_OLD_VL) --timescale 1ns/1ps --top-module tb_scrub_upsets --Mdir $(FIFO_OLD_RTL)/scrub \
	  -o tb_scrub_upsets $(FIFO_OLD_RTL)/rtl/bf_regmap_pkg.sv $(FIFO_OLD_RTL)/rtl/lib/tmr.sv \
	  $(FIFO_OLD_RTL)/rtl/lib/secded.sv $(FIFO_OLD_RTL)/rtl/scrubber.sv $(SCRUB_UPSET_TB) \
	  > $(FIFO_OLD_RTL)/scrub.log 2>&1 || { tail -n 40 $(FIFO_OLD_RTL)/scrub.log; exit 1; }
	$(FIFO_OLD_RTL)/scrub/tb_scrub_upsets > $(FIFO_OLD_RTL)/tb_scrub_upsets.log
	grep "tb_scrub_upsets: .* trials" $(FIFO_OLD_RTL)/tb_scrub_upsets.log
	grep -q "tb_scrub_upsets: FAIL" $(FIFO_OLD_RTL)/tb_scrub_upsets.log
	# The dispatch has a folder of its own, because Verilator looks for every relative source name in
	# the -I folders first, and in $(FIFO_OLD_RTL) it would take the old primitive models.
	mkdir -p $(FIFO_OLD_RTL)/upset
	$(TOP_PY) scripts/upset_targets.py $(FIFO_OLD_TOP) --list $(FIFO_OLD_RTL)/upset/upset_targets.txt \
	  --svh $(FIFO_OLD_RTL)/upset/upset_dispatch.svh
	$(PORTS_ENV) $(FIFO_OLD_VL) --timescale 1ps/1ps --x-assign unique --x-initial unique -j 2 tb/top.vlt \
	  --top-module tb_top -Itb -I$(FIFO_OLD_RTL)/upset --Mdir $(FIFO_OLD_RTL)/top -o tb_top \
	  $(FIFO_OLD_TOP) $(TOP_SIM) $(TOP_TB) \
	  > $(FIFO_OLD_RTL)/top.log 2>&1 || { tail -n 40 $(FIFO_OLD_RTL)/top.log; exit 1; }
	# The case comes from the model of the same commit, which preloads the half-band and
	# fractional-delay tables that this RTL does not take from the bitstream.
	rm -rf $(FIFO_OLD_RTL)/upset_control $(FIFO_OLD_RTL)/upset_none
	PYTHONPATH=$(FIFO_OLD_RTL)/model $(TOP_PY) -m bfmodel run tests/cases/upset_control.yaml \
	  --out $(FIFO_OLD_RTL)/upset_control
	ln -sfn $(CURDIR)/$(FIFO_OLD_RTL)/rtl $(FIFO_OLD_RTL)/upset_control/rtl
	cp -r $(FIFO_OLD_RTL)/upset_control $(FIFO_OLD_RTL)/upset_none
	# without the upsets every link word must match, so that the failures below come from them
	sed -i '/reg_upset/d' $(FIFO_OLD_RTL)/upset_none/events.txt
	cd $(FIFO_OLD_RTL)/upset_none && timeout 3600 ../top/tb_top > sim.log 2>&1 || { tail -n 5 sim.log; exit 1; }
	grep "link_rx\|passed, .* failed" $(FIFO_OLD_RTL)/upset_none/sim.log | tail -n 2
	grep -q "^[0-9]* passed, 0 failed" $(FIFO_OLD_RTL)/upset_none/sim.log
	cd $(FIFO_OLD_RTL)/upset_control && { timeout 3600 ../top/tb_top > sim.log 2>&1; true; }
	grep "link_rx\|passed, .* failed" $(FIFO_OLD_RTL)/upset_control/sim.log | tail -n 3
	grep -q "^link_rx: FAIL word" $(FIFO_OLD_RTL)/upset_control/sim.log
	# again with the ECC flag upset alone, because the link check stops at the first wrong word
	sed -i '/g_flag/d' $(FIFO_OLD_RTL)/upset_control/events.txt
	cd $(FIFO_OLD_RTL)/upset_control && { timeout 3600 ../top/tb_top > sim_ecc.log 2>&1; true; }
	grep "link_rx\|passed, .* failed" $(FIFO_OLD_RTL)/upset_control/sim_ecc.log | tail -n 3
	grep -q "^link_rx: FAIL word" $(FIFO_OLD_RTL)/upset_control/sim_ecc.log
	@echo "unit-upsets-old-fifo: every testbench fails on the RTL of $(FIFO_OLD)"
