# simulator commands of the netlist tests; included by the project's Makefile

SIM = poppy sim
SIM_THREADS = 4
SIM_SECONDS = 180

# the kit's cell and SRAM models in their functional form
SIM_MODEL_OPTIONS = -DFUNCTIONAL
sim_include = +incdir+$(1)

# netlists run from X with no cell delays, or with the delays of an SDF file
SIM_ZERO_DELAY = -nospecify
sim_delays = $(if $(1),-sdf max:occ_netlist_tb.dut=$(1),$(SIM_ZERO_DELAY))

# a run: option file, top, seed, log, more options; the time-out counts as a failure
define simulate
timeout $(SIM_SECONDS) $(SIM) -f $(1) --top $(2) --seed $(3) --threads $(SIM_THREADS) $(5) > $(4) 2>&1
endef

# delays of the routed top at the slow corner, for the controller simulation on the final netlist
build/bpr_top/final.sdf: build/bpr_top/final.odb scripts/write_sdf.tcl
	env $(call layout_env,bpr_top) CORNER=slow SDF_FILE=$@ $(LAYOUT) scripts/write_sdf.tcl > build/bpr_top/final_sdf.log 2>&1 || { tail -20 build/bpr_top/final_sdf.log; exit 1; }

.PHONY: occ-final
occ-final: build/bpr_top/final.sdf
	$(MAKE) occ-netlist TOP_NETLIST=build/bpr_top/final.v COLUMN_NETLIST=build/bpr_acc_col/final.v TOP_SDF=build/bpr_top/final.sdf
