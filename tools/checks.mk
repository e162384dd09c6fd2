# Tool commands of the project's own checks: scan shift and reset simulation in
# Poppy, flat timing in OpenSTA

CHECKS_TOOLS_MK := 1

# Scan shift: the flat netlist with the kit's cell models and their timing off
# (-nospecify), so that the models' delayed_* nets follow their pins. The
# kit's ICGx1 model runs as it is here. scripts/scan_shift appends the file
# list and its plusargs.
SCAN_SIMULATOR = $(SIM_TOOL) sim -nospecify --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
  --seed 1 --top scan_shift_tb -f

# Reset check: the RTL in Poppy's four states, from all-X. The run's exit
# status is appended to the log, since the bench's $error gives exit 1 and the
# caller judges the log as a whole.
# $(1) file list, $(2) bench top, $(3) log
define simulate_reset_check
	@mkdir -p $(dir $(3))
	$(SIM_TOOL) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) -f $(1) --top $(2) --seed 1 \
	  > $(3) 2>&1; echo "simulation exit $$?" >> $(3)
endef

# Flat timing runs in OpenSTA, four threads a session.
#
# The placed levels' parasitics are estimated in OpenROAD, not laypnr: laypnr
# 0.25.0's estimate_parasitics -spef_file writes its numbers in other units
# than its header states. On the placed engine, net _00008_ came out as
# 447347 (header PF) and a wire of 6.14e-08 (header OHM), where OpenROAD
# writes 0.447 FF and 0.0614 KOHM for the same estimate; laypnr's timer then
# stops on a capacitance above 1 uF (STA-3497).
PARASITIC_ESTIMATOR ?= $(OPENROAD)

# laypnr's read_spef -path finds no net whose name holds brackets inside an
# instance (STA-1650 "there is no net scan_out[0]_chain", four in every
# engine), so those nets stay without parasitics in the flat session, and the
# flat timing lists them and fails. OpenSTA 3.1.0 (sta) annotated the same
# nets from the same files, so it runs the flat sessions.
FLAT_TIMER ?= sta
FLAT_TIMER_RUN = $(FLAT_TIMER) -threads $(CHECK_THREADS) -no_init -no_splash -exit

# $(1) script, $(2) log, $(3) environment
define run_flat_timing
	@mkdir -p $(dir $(2))
	$(3) $(FLAT_TIMER_RUN) $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }
endef
