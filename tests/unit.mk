# UNIT TESTS
# Each unit testbench builds in its own folder and checks its unit against the reference model.
UNIT_DIR   := build/unit
UNIT_VL    := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(NUM_CORES)
UNIT_ICG   := tests/unit/ICGx1_ASAP7_75t_R.sv
UNIT_CELLS := tests/unit/AO22x1_ASAP7_75t_R.sv tests/unit/INVx1_ASAP7_75t_R.sv
UNIT_RAM   := tb/models/fakeram_256x128.sv

.PHONY: unit unit-lane unit-est unit-fp unit-output unit-regport unit-reset

unit: unit-lane unit-est unit-fp unit-output unit-regport unit-reset

unit-lane:
	mkdir -p $(UNIT_DIR)/lane
	python3 tests/unit/gen_lane_vectors.py --out $(UNIT_DIR)/lane
	$(UNIT_VL) --top-module rfc_lane_tb -Mdir $(UNIT_DIR)/lane/obj tests/unit/rfc_lane_tb.sv \
	  rtl/rfc_lane.sv rtl/rfc_interp.sv rtl/rfc_round.sv rtl/rfc_cordic_rot.sv rtl/rfc_clock_gate.sv $(UNIT_ICG) > $(UNIT_DIR)/lane/build.log
	$(UNIT_DIR)/lane/obj/Vrfc_lane_tb +vectors=$(UNIT_DIR)/lane > $(UNIT_DIR)/lane/run.log 2>&1 || (tail -5 $(UNIT_DIR)/lane/run.log; exit 1)
	grep -E "^PASS" $(UNIT_DIR)/lane/run.log

unit-est:
	mkdir -p $(UNIT_DIR)/est
	python3 tests/unit/gen_est_vectors.py --out $(UNIT_DIR)/est
	$(UNIT_VL) --top-module rfc_drift_est_tb -Mdir $(UNIT_DIR)/est/obj tests/unit/rfc_drift_est_tb.sv \
	  rtl/rfc_est_correlator.sv rtl/rfc_cordic_vec.sv rtl/rfc_fit_divider.sv rtl/rfc_drift_est.sv rtl/rfc_clock_gate.sv $(UNIT_ICG) > $(UNIT_DIR)/est/build.log
	$(UNIT_DIR)/est/obj/Vrfc_drift_est_tb +vectors=$(UNIT_DIR)/est/est_vectors.hex > $(UNIT_DIR)/est/run.log 2>&1 || (tail -5 $(UNIT_DIR)/est/run.log; exit 1)
	grep -E "^PASS" $(UNIT_DIR)/est/run.log

unit-fp:
	mkdir -p $(UNIT_DIR)/fp
	python3 tests/unit/gen_fp_vectors.py --out $(UNIT_DIR)/fp
	$(UNIT_VL) --timescale 1ps/1ps --top-module rfc_fp_detect_tb -Mdir $(UNIT_DIR)/fp/obj tests/unit/rfc_fp_detect_tb.sv \
	  rtl/rfc_fp_detect.sv rtl/rfc_out_shift.sv rtl/rfc_clock_gate.sv $(UNIT_ICG) > $(UNIT_DIR)/fp/build.log
	$(UNIT_DIR)/fp/obj/Vrfc_fp_detect_tb +vectors=$(UNIT_DIR)/fp > $(UNIT_DIR)/fp/run.log 2>&1 || (tail -5 $(UNIT_DIR)/fp/run.log; exit 1)
	grep -E "^PASS" $(UNIT_DIR)/fp/run.log

unit-output:
	mkdir -p $(UNIT_DIR)/output
	$(UNIT_VL) --timescale 1ps/1ps --top-module rfc_output_tb -Mdir $(UNIT_DIR)/output/obj tests/unit/rfc_output_tb.sv \
	  rtl/rfc_output.sv rtl/rfc_out_shift.sv rtl/rfc_clock_gate.sv rtl/rfc_sram.sv $(UNIT_RAM) $(UNIT_ICG) > $(UNIT_DIR)/output/build.log
	$(UNIT_DIR)/output/obj/Vrfc_output_tb > $(UNIT_DIR)/output/run.log 2>&1 || (tail -5 $(UNIT_DIR)/output/run.log; exit 1)
	grep -E "^PASS" $(UNIT_DIR)/output/run.log

unit-regport:
	mkdir -p $(UNIT_DIR)/regport
	$(UNIT_VL) --timescale 1ps/1ps --top-module rfc_regport_tb -Mdir $(UNIT_DIR)/regport/obj tests/unit/rfc_regport_tb.sv \
	  rtl/rfc_cfg_port.sv rtl/rfc_regs.sv rtl/rfc_sync.sv rtl/rfc_reset_sync.sv rtl/rfc_clock_gate.sv $(UNIT_ICG) $(UNIT_CELLS) > $(UNIT_DIR)/regport/build.log
	$(UNIT_DIR)/regport/obj/Vrfc_regport_tb > $(UNIT_DIR)/regport/run.log 2>&1 || (tail -5 $(UNIT_DIR)/regport/run.log; exit 1)
	grep -E "^PASS" $(UNIT_DIR)/regport/run.log

# The whole four-lane top with its SRAM and cell models: a fragment 0 held on the bus through a
# core reset, with each flop of the release made to resolve one edge late in turn.
UNIT_TOP_RTL = $(shell python3 -c "import json; print(*json.load(open('design.json'))['files'])")

unit-reset:
	mkdir -p $(UNIT_DIR)/reset
	$(UNIT_VL) --timescale 1ns/1ps --top-module rfc_reset_release_tb -Mdir $(UNIT_DIR)/reset/obj $(UNIT_RESET_DEFINES) \
	  tests/unit/rfc_reset_release_tb.sv $(UNIT_TOP_RTL) $(UNIT_RAM) $(UNIT_ICG) $(UNIT_CELLS) > $(UNIT_DIR)/reset/build.log
	$(UNIT_DIR)/reset/obj/Vrfc_reset_release_tb > $(UNIT_DIR)/reset/run.log 2>&1 || (tail -5 $(UNIT_DIR)/reset/run.log; exit 1)
	grep -E "^(ok|FAIL) case" $(UNIT_DIR)/reset/run.log
	grep -E "^PASS" $(UNIT_DIR)/reset/run.log
