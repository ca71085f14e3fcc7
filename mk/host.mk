# Host port, register file and maintenance bus

HOST_BUILD = $(BUILD)/host
HOST_RTL = rtl/bf_regmap_pkg.sv rtl/lib/tmr.sv rtl/lib/secded.sv \
           rtl/host_spi.sv rtl/host_cdc.sv rtl/regfile.sv rtl/scrubber.sv
HOST_TB = tb/spi_host.sv tb/unit/host/table_stub.sv tb/unit/host/tb_host.sv

.PHONY: unit-host unit-host-upsets unit-host-icarus ooc-host lint-host regmap

regmap:
	$(PYTHON) scripts/gen_regmap.py

lint-host:
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module regfile $(HOST_RTL)
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module scrubber $(HOST_RTL)
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module host_spi $(HOST_RTL)
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module host_cdc $(HOST_RTL)

unit-host: lint-host unit-host-upsets
	$(PYTHON) scripts/gen_regmap.py --check
	PYTHONPATH=model $(PYTHON) -m pytest -q -p no:cacheprovider tb/unit/host
	mkdir -p $(HOST_BUILD)
	$(PYTHON) tb/unit/host/gen_case.py $(HOST_BUILD)/case
	verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DBF_SIM --top-module tb_host \
	  -Mdir $(HOST_BUILD)/obj -o tb_host $(HOST_RTL) $(HOST_TB) > $(HOST_BUILD)/verilator.log
	cd $(HOST_BUILD)/case && ../obj/tb_host +spi=spi.txt +spi_out=spi_out.txt +events=events.txt +tables=. \
	  > ../tb_host.log
	grep "tb_host: PASS" $(HOST_BUILD)/tb_host.log
	$(PYTHON) tb/unit/host/gen_case.py --case scrub $(HOST_BUILD)/scrub
	cd $(HOST_BUILD)/scrub && ../obj/tb_host +spi=spi.txt +spi_out=spi_out.txt +events=events.txt +tables=. \
	  > ../tb_host_scrub.log
	grep "tb_host: PASS" $(HOST_BUILD)/tb_host_scrub.log

# The same tests in Icarus, about ten minutes.
unit-host-icarus:
	mkdir -p $(HOST_BUILD)
	$(PYTHON) tb/unit/host/gen_case.py $(HOST_BUILD)/case
	iverilog -g2012 -DBF_SIM -o $(HOST_BUILD)/tb_host.vvp -s tb_host $(HOST_RTL) $(HOST_TB)
	cd $(HOST_BUILD)/case && vvp -n ../tb_host.vvp +spi=spi.txt +spi_out=spi_out.txt +events=events.txt +tables=. \
	  > ../tb_host_icarus.log
	grep "tb_host: PASS" $(HOST_BUILD)/tb_host_icarus.log
	$(PYTHON) tb/unit/host/gen_case.py --case scrub $(HOST_BUILD)/scrub
	cd $(HOST_BUILD)/scrub && vvp -n ../tb_host.vvp +spi=spi.txt +spi_out=spi_out.txt +events=events.txt +tables=. \
	  > ../tb_host_scrub_icarus.log
	grep "tb_host: PASS" $(HOST_BUILD)/tb_host_scrub_icarus.log

# Out of context: ctrl_clk at 50 MHz x 1.33, core_clk at 160 MHz for a 120 MHz clock.
ooc-host:
	mkdir -p $(HOST_BUILD)
	yosys -q -l $(HOST_BUILD)/synth.log -p "read_slang $(HOST_RTL) tb/unit/host/host_ooc.sv --top host_ooc; \
	  synth_ecp5 -nowidelut -top host_ooc -json $(HOST_BUILD)/host_ooc.json; tee -o $(HOST_BUILD)/stat.txt stat"
	nextpnr-ecp5 $(DEVICE) --package $(PACKAGE) --speed $(SPEED) --out-of-context --seed 1 \
	  --json $(HOST_BUILD)/host_ooc.json --pre-pack tb/unit/host/host_clocks.py \
	  --report $(HOST_BUILD)/pnr.json --log $(HOST_BUILD)/pnr.log
	$(PYTHON) tb/unit/host/check_timing.py $(HOST_BUILD)/pnr.json ctrl_clk=66.5 core_clk=160

# UPSETS OF THE MAINTENANCE BUS CONTROL
SCRUB_UPSET_TB := tb/unit/host/table_stub.sv tb/unit/host/tb_scrub_upsets.sv

unit-host-upsets:
	mkdir -p $(HOST_BUILD)
	verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DBF_SIM \
	  --top-module tb_scrub_upsets -Mdir $(HOST_BUILD)/upsets -o tb_scrub_upsets \
	  rtl/bf_regmap_pkg.sv rtl/lib/tmr.sv rtl/lib/secded.sv rtl/scrubber.sv $(SCRUB_UPSET_TB) \
	  > $(HOST_BUILD)/upsets.log 2>&1 || { tail -n 40 $(HOST_BUILD)/upsets.log; exit 1; }
	$(HOST_BUILD)/upsets/tb_scrub_upsets | tee $(HOST_BUILD)/tb_scrub_upsets.log
	grep -q "tb_scrub_upsets: PASS" $(HOST_BUILD)/tb_scrub_upsets.log
