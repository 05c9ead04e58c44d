# ------------------------------------------------------------------------
# scan.mk
# Scan shift simulation of the final netlists
# ------------------------------------------------------------------------

SCAN_NETLIST_EDIT ?= build/flow/wme_edit/results/6_final.v
SCAN_NETLIST_TOP  ?= build/flow/babol_wme-final/results/6_final.v
SCAN_CHAINS_EDIT  ?= build/flow/wme_edit/reports/scan_chains.txt
SCAN_CHAINS_TOP   ?= build/flow/babol_wme/reports/scan_chains.txt
SCAN_WORK         ?= build/scan_sim
SCAN_THREADS      ?= 4

scan_flush = python3 sim/scan/run_scan_flush.py --threads $(SCAN_THREADS)
scan_edit  = $(scan_flush) --level wme_edit --chain-report $(SCAN_CHAINS_EDIT)

.PHONY: scan-sim test-scan-sim

# ---------------------------------------------------------------- flush
# Verilator is two-state, so the partition also runs on Icarus to see
# unknowns at scan_out. Icarus takes too long on the top.
scan-sim:
	status=0; \
	$(scan_edit) --netlist $(SCAN_NETLIST_EDIT) --work $(SCAN_WORK)/wme_edit || status=1; \
	$(scan_edit) --netlist $(SCAN_NETLIST_EDIT) --work $(SCAN_WORK)/wme_edit_icarus \
	  --simulator icarus || status=1; \
	$(scan_flush) --level babol_wme --netlist $(SCAN_NETLIST_TOP) --chain-report $(SCAN_CHAINS_TOP) \
	  --edit-netlist $(SCAN_NETLIST_EDIT) --edit-chain-report $(SCAN_CHAINS_EDIT) \
	  --work $(SCAN_WORK)/babol_wme || status=1; \
	exit $$status

# ----------------------------------------------------------- bad inputs
# The check must pass the partition netlist and fail three copies of it:
# one flop skipped, one link tied low and one scan input left open.
SCAN_TEST = $(SCAN_WORK)/test

test-scan-sim:
	mkdir -p $(SCAN_TEST)
	$(scan_edit) --netlist $(SCAN_NETLIST_EDIT) --work $(SCAN_TEST)/good > $(SCAN_TEST)/good.log
	for case in skip:verilator:"stitched as" tie:verilator:"does not follow" open:icarus:"unknown values"; do \
	  mode=$${case%%:*}; rest=$${case#*:}; simulator=$${rest%%:*}; reason=$${rest#*:}; \
	  python3 tests/cases/scan_flush/cut_chain_link.py --netlist $(SCAN_NETLIST_EDIT) --chain-report $(SCAN_CHAINS_EDIT) \
	    --mode $$mode --output $(SCAN_TEST)/$$mode.v || exit 1; \
	  if $(scan_edit) --netlist $(SCAN_TEST)/$$mode.v --work $(SCAN_TEST)/$$mode \
	       --simulator $$simulator > $(SCAN_TEST)/$$mode.log; then \
	    echo "test-scan-sim: the check passed a netlist with a $$mode link"; exit 1; \
	  fi; \
	  grep "$$reason" $(SCAN_TEST)/$$mode.log || exit 1; \
	done
	@echo "test-scan-sim: PASSED"
