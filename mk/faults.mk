# Channel fault-level targets, run from the repository root.

FAULTS_RTL   := rtl/bf_pkg.sv rtl/lib/secded.sv rtl/lib/tmr.sv rtl/lib/ram.sv \
                rtl/reset_sync.sv rtl/adc_capture.sv rtl/chan_fifo.sv rtl/ddc_nco.sv rtl/ddc_coef.sv rtl/ddc.sv \
                rtl/calib_div.sv rtl/calib.sv rtl/aligner_coef.sv rtl/aligner_wqueue.sv \
                rtl/aligner_fir.sv rtl/aligner_echo.sv rtl/aligner.sv rtl/bf_chan.sv
FAULTS_SIM   := rtl/sim/DELAYF.sv rtl/sim/IDDRX2F.sv
FAULTS_BUILD := build/faults
FAULTS_ENV   := TMPDIR=/tmp TERM=xterm

.PHONY: unit-faults

# UNIT TESTBENCH
unit-faults:
	mkdir -p $(FAULTS_BUILD)
	$(FAULTS_ENV) verilator --binary --timing --timescale 1ns/1ps -O2 -DBF_SIM -Wno-fatal -Wno-lint \
	  -Wno-style --top-module tb_faults --Mdir $(FAULTS_BUILD)/obj -o tb_faults \
	  $(FAULTS_RTL) $(FAULTS_SIM) tb/unit/faults/tb_faults.sv > $(FAULTS_BUILD)/verilator.log 2>&1 \
	  || { tail -n 40 $(FAULTS_BUILD)/verilator.log; exit 1; }
	$(FAULTS_BUILD)/obj/tb_faults | tee $(FAULTS_BUILD)/tb_faults.log
	grep -q "tb_faults: PASS" $(FAULTS_BUILD)/tb_faults.log
