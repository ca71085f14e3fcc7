SEQ_RTL = rtl/bf_pkg.sv rtl/lib/secded.sv rtl/lib/tmr.sv rtl/lib/ram.sv \
          rtl/seq_pkg.sv rtl/time_counter.sv rtl/commit_summary.sv rtl/commit_check.sv rtl/seq_hold.sv rtl/seq_slots.sv rtl/seq_events.sv rtl/seq_core.sv \
          rtl/sequencer.sv
SEQ_BUILD = $(BUILD)/sequencer
SEQ_TB = $(SEQ_BUILD)/obj/Vtb_sequencer

.PHONY: unit-sequencer ooc-sequencer tmr-sequencer lint-sequencer

# UNIT TESTBENCH
$(SEQ_TB): $(SEQ_RTL) tb/unit/sequencer/tb_sequencer.sv
	mkdir -p $(SEQ_BUILD)/obj
	verilator --binary --timing -O2 -DBF_SIM -Wno-fatal -Wno-WIDTH -Wno-DECLFILENAME \
	  --top-module tb_sequencer -Mdir $(SEQ_BUILD)/obj -j 2 \
	  $(SEQ_RTL) tb/unit/sequencer/tb_sequencer.sv

unit-sequencer: $(SEQ_TB) time-sequencer
	$(PYTHON) tb/unit/sequencer/run_unit.py --bin $(SEQ_TB) --out $(SEQ_BUILD)/cases

lint-sequencer:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module sequencer $(SEQ_RTL)

# SYNTHESIS, NETLIST CHECK AND TIMING
# read_slang inlines the whole hierarchy unless told otherwise. --keep-hierarchy keeps the three
# copies as their own modules (keep_hierarchy on the instances), so abc maps one copy at a time
# and never sees the three copies side by side.
tmr-sequencer:
	$(PYTHON) scripts/check_tmr.py --out $(SEQ_BUILD)/tmr
	$(PYTHON) scripts/check_tmr.py --merged --out $(SEQ_BUILD)/tmr_merged; test $$? -eq 1

SEQ_OOC = $(SEQ_BUILD)/ooc

ooc-sequencer:
	mkdir -p $(SEQ_OOC)
	start=$$(date +%s); \
	  timeout 1800 yosys -q -l $(SEQ_OOC)/synth.log -p "read_slang --keep-hierarchy $(SEQ_RTL); \
	    synth_ecp5 -nowidelut -top sequencer -json $(SEQ_OOC)/sequencer.json; \
	    tee -q -o $(SEQ_OOC)/stat.txt stat" && \
	  echo "synthesis $$(( $$(date +%s) - start )) s" | tee $(SEQ_OOC)/synth_time.txt
	$(PYTHON) scripts/check_tmr.py --json $(SEQ_OOC)/sequencer.json
	pids=; for seed in 1 2; do \
	  nextpnr-ecp5 $(DEVICE) --package $(PACKAGE) --speed $(SPEED) --out-of-context --freq 160 \
	    --seed $$seed --json $(SEQ_OOC)/sequencer.json --report $(SEQ_OOC)/report_$$seed.json \
	    -l $(SEQ_OOC)/pnr_$$seed.log > /dev/null 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	grep -H "Max frequency for clock" $(SEQ_OOC)/pnr_1.log $(SEQ_OOC)/pnr_2.log; exit $$status

# TIME COUNTER AGAINST THE PREVIOUS DESIGN
# The voted-feedback time counter is taken from git at every run and renamed, so the present
# copies are compared with it on the same random stimulus. TIME_REF is the last commit that holds
# it, so the comparison stays the same once the present design is committed.
TIME_REF ?= d2dbdc2c4a555cdff0f63e565e4cb61143978a51
TIME_BUILD = $(SEQ_BUILD)/time
TIME_TB = $(TIME_BUILD)/obj/Vtb_time_counter

.PHONY: time-sequencer

time-sequencer:
	mkdir -p $(TIME_BUILD)/obj
	git show $(TIME_REF):rtl/time_counter.sv | sed 's/^module time_counter /module time_counter_old /' \
	  > $(TIME_BUILD)/time_counter_old.sv
	grep -q '^module time_counter_old ' $(TIME_BUILD)/time_counter_old.sv
	verilator --binary --timing -O2 -DBF_SIM -Wno-fatal -Wno-WIDTH -Wno-DECLFILENAME \
	  --top-module tb_time_counter -Mdir $(TIME_BUILD)/obj -j 2 \
	  rtl/lib/tmr.sv $(TIME_BUILD)/time_counter_old.sv rtl/time_counter.sv \
	  tb/unit/sequencer/tb_time_counter.sv > $(TIME_BUILD)/verilator.log 2>&1 || \
	  { tail -40 $(TIME_BUILD)/verilator.log; exit 1; }
	$(PYTHON) tb/unit/sequencer/run_time.py --bin $(TIME_TB) --out $(TIME_BUILD)
