# ------------------------------------------------------------------------
# power.mk
# Reset and power-cycle simulation targets
# ------------------------------------------------------------------------

PC_NETLIST_TOP  ?= build/flow/babol_wme-final/results/6_final.v
PC_NETLIST_EDIT ?= build/flow/wme_edit/results/6_final.v
PC_WORK         ?= build/power_sim
PC_UNCLAMP      ?= u_clamp_mask/g_bit[3].u_clamp
PC_SKIP_RELOAD  ?= payload
PC_PYTHON        = PYTHONDONTWRITEBYTECODE=1 python3

.PHONY: reset-sim test-reset-sim power-cycle-sim test-power-cycle-sim test-power-cycle-reload

# ------------------------------------------------------------- reset, RTL
reset-sim:
	$(PC_PYTHON) sim/reset/run_reset_x.py --work $(PC_WORK)/reset

# The BIST done flag loses its reset in an RTL copy, and the run must
# fail on exactly that output.
test-reset-sim:
	mkdir -p $(PC_WORK)
	if $(PC_PYTHON) sim/reset/run_reset_x.py --lose-reset --work $(PC_WORK)/reset_lost \
	     > $(PC_WORK)/reset_lost.log; then \
	  echo "test-reset-sim: the simulation passed a register without reset"; exit 1; \
	fi
	grep -m 1 "X-FOUND mbist_done" $(PC_WORK)/reset_lost.log
	@echo "test-reset-sim: PASSED"

# ------------------------------------------------------ power cycle, netlist
power-cycle-sim:
	$(PC_PYTHON) sim/power/run_power_cycle.py --top-netlist $(PC_NETLIST_TOP) \
	  --edit-netlist $(PC_NETLIST_EDIT) --work $(PC_WORK)/power

# One mask clamp has its enable tied high in a netlist copy, and the run
# must fail on that clamp's output.
test-power-cycle-sim:
	mkdir -p $(PC_WORK)
	if $(PC_PYTHON) sim/power/run_power_cycle.py --top-netlist $(PC_NETLIST_TOP) \
	     --edit-netlist $(PC_NETLIST_EDIT) --work $(PC_WORK)/power_unclamped \
	     --unclamp '$(PC_UNCLAMP)' > $(PC_WORK)/power_unclamped.log; then \
	  echo "test-power-cycle-sim: the simulation passed an unclamped partition output"; exit 1; \
	fi
	grep -m 1 "clamp outputs .* while isolated" $(PC_WORK)/power_unclamped.log
	@echo "test-power-cycle-sim: PASSED"

# The payload (or the records) is not written after power-up, while the
# model still expects the edits, and the run must fail on its first edit
# check.
test-power-cycle-reload:
	mkdir -p $(PC_WORK)
	if $(PC_PYTHON) sim/power/run_power_cycle.py --top-netlist $(PC_NETLIST_TOP) \
	     --edit-netlist $(PC_NETLIST_EDIT) --work $(PC_WORK)/power_no_reload \
	     --skip-reload $(PC_SKIP_RELOAD) > $(PC_WORK)/power_no_reload.log; then \
	  echo "test-power-cycle-reload: the simulation passed without a table reload"; exit 1; \
	fi
	grep -m 1 "BENCH FAIL" $(PC_WORK)/power_no_reload.log | grep "after power-up, edit check"
	@echo "test-power-cycle-reload: PASSED"
