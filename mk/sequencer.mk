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

SEQ_OOC        = $(SEQ_BUILD)/ooc
SEQ_OOC_SEEDS ?= 1 2 3 4
SEQ_OOC_JOBS  ?= 2

ooc-sequencer:
	mkdir -p $(SEQ_OOC)
	start=$$(date +%s); \
	  timeout 1800 yosys -q -l $(SEQ_OOC)/synth.log -p "read_slang --keep-hierarchy $(SEQ_RTL); \
	    synth_ecp5 -nowidelut -top sequencer -json $(SEQ_OOC)/sequencer.json; \
	    tee -q -o $(SEQ_OOC)/stat.txt stat" && \
	  echo "synthesis $$(( $$(date +%s) - start )) s" | tee $(SEQ_OOC)/synth_time.txt
	$(PYTHON) scripts/check_tmr.py --json $(SEQ_OOC)/sequencer.json
	rm -f $(SEQ_OOC)/pnr_*.log
	echo $(SEQ_OOC_SEEDS) | tr ' ' '\n' | xargs -P $(SEQ_OOC_JOBS) -I{} sh -c \
	  'nextpnr-ecp5 $(DEVICE) --package $(PACKAGE) --speed $(SPEED) --out-of-context --freq 160 \
	    --seed {} --json $(SEQ_OOC)/sequencer.json --report $(SEQ_OOC)/report_{}.json \
	    -l $(SEQ_OOC)/pnr_{}.log > /dev/null 2>&1'; \
	  status=$$?; for seed in $(SEQ_OOC_SEEDS); do \
	    grep -H "Max frequency for clock" $(SEQ_OOC)/pnr_$$seed.log | tail -n 1 || status=1; \
	  done; exit $$status

# TIME COUNTER AGAINST THE PREVIOUS DESIGN
# The voted-feedback time counter is taken from git at every run and renamed, so the present
# copies are compared with it on the same random stimulus. TIME_REF is the last commit that holds
# it, so the comparison stays the same once the present design is committed. The reference carries
# the edits of intent made since (REFERENCE_EDITS in tb/unit/sequencer/sbs_rtl.py, which fails when
# one does not apply).
TIME_REF ?= d2dbdc2c4a555cdff0f63e565e4cb61143978a51
TIME_BUILD = $(SEQ_BUILD)/time
TIME_TB = $(TIME_BUILD)/obj/Vtb_time_counter

.PHONY: time-sequencer

time-sequencer:
	mkdir -p $(TIME_BUILD)/obj
	$(PYTHON) tb/unit/sequencer/sbs_rtl.py --rev $(TIME_REF) --show rtl/time_counter.sv > $(TIME_BUILD)/time_counter_ref.sv
	sed 's/^module time_counter /module time_counter_old /' $(TIME_BUILD)/time_counter_ref.sv \
	  > $(TIME_BUILD)/time_counter_old.sv
	grep -q '^module time_counter_old ' $(TIME_BUILD)/time_counter_old.sv
	verilator --binary --timing -O2 -DBF_SIM -Wno-fatal -Wno-WIDTH -Wno-DECLFILENAME \
	  --top-module tb_time_counter -Mdir $(TIME_BUILD)/obj -j 2 \
	  rtl/lib/tmr.sv $(TIME_BUILD)/time_counter_old.sv rtl/time_counter.sv \
	  tb/unit/sequencer/tb_time_counter.sv > $(TIME_BUILD)/verilator.log 2>&1 || \
	  { tail -40 $(TIME_BUILD)/verilator.log; exit 1; }
	$(PYTHON) tb/unit/sequencer/run_time.py --bin $(TIME_TB) --out $(TIME_BUILD)

# SIDE-BY-SIDE TESTBENCH
# The RTL of SBS_REV, every module renamed old_*, and the working RTL run on one random stimulus,
# and every output is compared at every clock edge. sbs-sequencer-plant builds the working RTL
# with a one-tick change at the pins and passes only when the comparison fails.
SBS_REV   ?= d2dbdc2
SBS_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16
SBS_TICKS ?= 2000000
SBS_PLANT ?= cal_late
SBS_JOBS  ?= 2
SBS_BUILD  = $(SEQ_BUILD)/sbs
SBS_VFLAGS = --binary --timing -O2 -Wno-fatal -Wno-WIDTH -Wno-DECLFILENAME -Wno-MULTIDRIVEN \
             --top-module tb_sbs -j 2

.PHONY: sbs-sequencer sbs-sequencer-plant

sbs-sequencer:
	$(PYTHON) tb/unit/sequencer/sbs_rtl.py --rev $(SBS_REV) --out $(SBS_BUILD)/rtl
	verilator $(SBS_VFLAGS) -Mdir $(SBS_BUILD)/obj $$(cat $(SBS_BUILD)/rtl/files.txt) tb/unit/sequencer/tb_sbs.sv
	mkdir -p $(SBS_BUILD)/log
	echo $(SBS_SEEDS) | tr ' ' '\n' | xargs -P $(SBS_JOBS) -I{} sh -c \
	  '$(SBS_BUILD)/obj/Vtb_sbs +seed={} +ticks=$(SBS_TICKS) > $(SBS_BUILD)/log/seed_{}.log 2>&1; echo $$? > $(SBS_BUILD)/log/seed_{}.rc'
	status=0; for seed in $(SBS_SEEDS); do \
	  grep -h "^sbs seed\|^MISMATCH\|%Fatal\|%Error" $(SBS_BUILD)/log/seed_$$seed.log | head -12 || true; \
	  grep -q "^sbs seed $$seed: PASS" $(SBS_BUILD)/log/seed_$$seed.log && \
	    test "$$(cat $(SBS_BUILD)/log/seed_$$seed.rc)" = 0 || status=1; \
	done; exit $$status

sbs-sequencer-plant:
	$(PYTHON) tb/unit/sequencer/sbs_rtl.py --rev $(SBS_REV) --out $(SBS_BUILD)/plant_rtl --plant $(SBS_PLANT)
	verilator $(SBS_VFLAGS) -Mdir $(SBS_BUILD)/plant_obj $$(cat $(SBS_BUILD)/plant_rtl/files.txt) tb/unit/sequencer/tb_sbs.sv
	mkdir -p $(SBS_BUILD)/log
	$(SBS_BUILD)/plant_obj/Vtb_sbs +seed=1 +ticks=$(SBS_TICKS) > $(SBS_BUILD)/log/plant.log 2>&1; \
	  status=$$?; grep -h "^MISMATCH\|^sbs seed\|%Error" $(SBS_BUILD)/log/plant.log | head -8; \
	  test $$status -ne 0 && grep -q "sbs seed 1: FAIL" $(SBS_BUILD)/log/plant.log

# ONE COPY OUT OF CONTEXT
# seq_core alone, with its time counter and its vote of the peers' state, placed at 160 MHz. The
# peers' registers are ports here, so the route between copies is not part of these figures.
SEQ_CORE_OOC = $(SEQ_BUILD)/ooc_core

.PHONY: ooc-seq-core

ooc-seq-core:
	mkdir -p $(SEQ_CORE_OOC)
	timeout 1800 yosys -q -l $(SEQ_CORE_OOC)/synth.log -p "read_slang --keep-hierarchy --top seq_core \
	    $(filter-out rtl/sequencer.sv,$(SEQ_RTL)); synth_ecp5 -nowidelut -top seq_core \
	    -json $(SEQ_CORE_OOC)/seq_core.json; tee -q -o $(SEQ_CORE_OOC)/stat.txt stat"
	rm -f $(SEQ_CORE_OOC)/pnr_*.log
	echo $(SEQ_OOC_SEEDS) | tr ' ' '\n' | xargs -P $(SEQ_OOC_JOBS) -I{} sh -c \
	  'nextpnr-ecp5 $(DEVICE) --package $(PACKAGE) --speed $(SPEED) --out-of-context --freq 160 \
	    --seed {} --json $(SEQ_CORE_OOC)/seq_core.json -l $(SEQ_CORE_OOC)/pnr_{}.log > /dev/null 2>&1'; \
	  status=$$?; for seed in $(SEQ_OOC_SEEDS); do \
	    grep -H "Max frequency for clock" $(SEQ_CORE_OOC)/pnr_$$seed.log | tail -n 1 || status=1; \
	  done; exit $$status
