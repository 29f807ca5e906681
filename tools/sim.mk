# Four-state reset check with poppy

SIM_DIR := build/hagfish_chr/sim
KIT_CELL_MODELS := $(foreach group,SEQ_RVT_TT_220101 AO_RVT_TT_201020 INVBUF_RVT_TT_201020,$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_$(group).v)

.PHONY: reset-x

# Run the RTL from X with idle inputs and fail on an unknown control output after reset
reset-x:
	mkdir -p $(SIM_DIR)
	@echo "reset-x: four-state simulation of the RTL, log in $(SIM_DIR)/reset_x.log"
	poppy sim -I tests/reset_x $(addprefix -v ,$(KIT_CELL_MODELS)) $(wildcard macros/*.v) $(RTL_FILES) \
	  tests/reset_x/hc_reset_x_tb.sv --top hc_reset_x_tb --seed 1 > $(SIM_DIR)/reset_x.log 2>&1; \
	  status=$$?; tail -4 $(SIM_DIR)/reset_x.log; \
	  grep -q '^RESET_X PASS' $(SIM_DIR)/reset_x.log && [ $$status -eq 0 ]
