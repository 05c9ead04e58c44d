# ------------------------------------------------------------------------
# checks.mk
# Flat timing, clamp, Vt and clock checks
# ------------------------------------------------------------------------

CHECKS_MK  := $(lastword $(MAKEFILE_LIST))
CHECK_JOBS ?= 4
STA         = sta -no_splash -threads 1 -exit
OPENROAD    = openroad -no_splash -no_init -threads 1 -exit
NLDM        = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# A run is named MODE_CORNER, and mode names hold underscores
corner_of = $(lastword $(subst _, ,$(1)))
mode_of   = $(patsubst %_$(call corner_of,$(1)),%,$(1))

.PHONY: checks flat-timing clamp-check slvt-share clock-report \
        test-checks test-flat-timing test-clamp-check test-slvt-share test-clock-report \
        test-clock-budget

# Each check runs its own sessions in parallel, so the checks go in turn
.NOTPARALLEL: checks test-checks

checks: flat-timing clamp-check slvt-share clock-report

# ----------------------------------------------------------- flat timing
# Each mode and corner is timed in its own sta session, CHECK_JOBS at a
# time. A % in a SPEF path stands for the corner. FLAT_CLOCKS = ideal
# serves while the top has no clock tree yet.
FLAT_OUT          ?= build/flat_timing
FLAT_MODES        ?= func_on func_off scan_shift mbist
FLAT_CORNERS      ?= SS FF
FLAT_TOP_NETLIST  ?= build/signoff/babol_wme/layout/final.v
FLAT_EDIT_NETLIST ?= build/signoff/wme_edit/layout/final.v
FLAT_TOP_SPEF     ?= build/signoff/babol_wme/parasitics/%.spef
FLAT_EDIT_SPEF    ?= build/signoff/wme_edit/parasitics/%.spef
FLAT_CLOCKS       ?= propagated
FLAT_RUNS          = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))

flat-timing:
	rm -rf $(FLAT_OUT) && mkdir -p $(FLAT_OUT)
	-$(MAKE) --no-print-directory -k -j$(CHECK_JOBS) -f $(CHECKS_MK) $(FLAT_RUNS:%=$(FLAT_OUT)/%.row)
	{ echo "Flat timing of babol_wme with u_edit, slack in ps (WNS is the worst slack)"; \
	  printf '%-12s %-6s %10s %12s %10s %12s %10s %10s  %s\n' mode corner setup_wns setup_tns \
	    hold_wns hold_tns edit_setup edit_hold result; \
	  for run in $(FLAT_RUNS); do \
	    cat $(FLAT_OUT)/$$run.row 2>/dev/null || echo "$$run FAIL (no result, see $$run.log)"; \
	  done; } > $(FLAT_OUT)/summary.txt
	@cat $(FLAT_OUT)/summary.txt
	@if grep -q FAIL $(FLAT_OUT)/summary.txt; then echo "flat-timing: FAIL"; exit 1; fi
	@echo "flat-timing: PASS"

$(FLAT_OUT)/%.row:
	FLAT_MODE=$(call mode_of,$*) FLAT_CORNER=$(call corner_of,$*) FLAT_OUT=$(FLAT_OUT) \
	FLAT_SDC=constraints/babol_wme/$(call mode_of,$*).sdc FLAT_CLOCKS=$(FLAT_CLOCKS) \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_EDIT_NETLIST=$(FLAT_EDIT_NETLIST) \
	FLAT_TOP_SPEF=$(subst %,$(call corner_of,$*),$(FLAT_TOP_SPEF)) \
	FLAT_EDIT_SPEF=$(subst %,$(call corner_of,$*),$(FLAT_EDIT_SPEF)) \
	  $(STA) flow/scripts/flat_timing.tcl > $(FLAT_OUT)/$*.log 2>&1

# The partition's parasitics are scaled tenfold, so paths across
# u_edit must fail.
FLAT_TEST = build/tests/flat_timing

test-flat-timing:
	rm -rf $(FLAT_TEST) && mkdir -p $(FLAT_TEST)
	awk '/^\*(CAP|RES)/ { scale = 1 } /^\*(CONN|END)/ { scale = 0 } \
	     scale && /^[0-9]/ { $$NF = $$NF * 10 } { print }' \
	  $(subst %,SS,$(FLAT_EDIT_SPEF)) > $(FLAT_TEST)/heavy_edit.spef
	if $(MAKE) --no-print-directory -f $(CHECKS_MK) flat-timing FLAT_MODES=func_on FLAT_CORNERS=SS \
	     FLAT_OUT=$(FLAT_TEST)/run FLAT_EDIT_SPEF=$(FLAT_TEST)/heavy_edit.spef > $(FLAT_TEST)/run.log 2>&1; then \
	  echo "test-flat-timing: the check passed a partition with heavy parasitics"; exit 1; \
	fi
	grep "negative slack:.*u_edit setup" $(FLAT_TEST)/run/func_on_SS.log
	@echo "test-flat-timing: PASS"

# ----------------------------------------------------------------- clamps
CLAMP_ODB ?= build/flow/babol_wme-final/results/6_final.odb

clamp-check:
	CLAMP_ODB=$(CLAMP_ODB) $(OPENROAD) flow/scripts/clamp_check.tcl

# One partition output gets a second load and another loses its clamp
CLAMP_TEST = build/tests/clamp_check

test-clamp-check:
	rm -rf $(CLAMP_TEST) && mkdir -p $(CLAMP_TEST)
	CASE_SOURCE=$(CLAMP_ODB) CASE_ODB=$(CLAMP_TEST)/stray_loads.odb \
	  $(OPENROAD) tests/cases/clamp_check/stray_loads.tcl
	if CLAMP_ODB=$(CLAMP_TEST)/stray_loads.odb $(OPENROAD) flow/scripts/clamp_check.tcl \
	     > $(CLAMP_TEST)/check.log 2>&1; then \
	  echo "test-clamp-check: the check passed stray loads"; exit 1; \
	fi
	grep '^edit_mask\[3\] .* FAIL' $(CLAMP_TEST)/check.log
	grep '^bist_fail\[1\] .* FAIL' $(CLAMP_TEST)/check.log
	@echo "test-clamp-check: PASS"

# ------------------------------------------------------------- SLVT share
SLVT_LIMIT ?= 28
SLVT_ODBS  ?= build/flow/babol_wme-final/results/6_final.odb build/flow/wme_edit/results/6_final.odb

slvt-share:
	SLVT_LIMIT=$(SLVT_LIMIT) SLVT_ODBS="$(SLVT_ODBS)" $(OPENROAD) flow/scripts/slvt_share.tcl

# Every third cell of the partition is swapped to SLVT
SLVT_TEST = build/tests/slvt_share

test-slvt-share:
	rm -rf $(SLVT_TEST) && mkdir -p $(SLVT_TEST)
	CASE_SOURCE=$(lastword $(SLVT_ODBS)) CASE_ODB=$(SLVT_TEST)/slvt_third.odb \
	  $(OPENROAD) tests/cases/slvt_share/slvt_third.tcl
	if SLVT_LIMIT=$(SLVT_LIMIT) SLVT_ODBS=$(SLVT_TEST)/slvt_third.odb \
	     $(OPENROAD) flow/scripts/slvt_share.tcl > $(SLVT_TEST)/check.log 2>&1; then \
	  echo "test-slvt-share: the check passed a third of the cells in SLVT"; exit 1; \
	fi
	grep '^wme_edit .* FAIL' $(SLVT_TEST)/check.log
	@echo "test-slvt-share: PASS"

# ---------------------------------------------------------- clock report
# One openroad session for each level, mode and corner. A % in a path
# stands for the level; CLOCK_SPEF = estimate takes the wires from
# placement, and CLOCK_SPEF = global_route from the guides of a globally
# routed database (CLOCK_ODB = build/flow/%/results/5_1_grt.odb), so that
# a tree is judged before detailed routing.
CLOCK_OUT        ?= build/clock_report
CLOCK_LEVELS     ?= babol_wme wme_edit
CLOCK_CORNERS    ?= SS FF
# The top is judged after its ECO stage, in its own folder.
CLOCK_FOLDER_babol_wme = babol_wme-final
CLOCK_FOLDER_wme_edit  = wme_edit
CLOCK_ODB        ?= build/flow/%/results/6_final.odb
CLOCK_SPEF       ?= build/flow/%/results/6_final.spef
CLOCK_MODES_babol_wme = func_on func_off scan_shift mbist
CLOCK_MODES_wme_edit  = func_on scan_shift mbist

# Budgets of the specification's clock tree table, in ps, for every mode
# and corner. The window bounds a macro or block clock pin, plus the
# block's own insertion delay, against the mean register arrival.
CLOCK_SKEW_babol_wme ?= clk 50 hclk 50
CLOCK_SKEW_wme_edit  ?= clk 20
CLOCK_WINDOW         ?= -50 25
CLOCK_SLEW_LIMIT     ?= 60

# Macro views have a typical corner only; the partition's view follows
# the corner.
CLOCK_EDIT_VIEW_SS = build/flow/wme_edit/abstract/wme_edit_slow.lib
CLOCK_EDIT_VIEW_FF = build/flow/wme_edit/abstract/wme_edit_fast.lib
clock_libs_babol_wme = $(foreach macro,fakeram7_64x256 fakeram_256x64 fakeregfile_64x64,$(NLDM)/$(macro).lib) \
                       $(CLOCK_EDIT_VIEW_$(1))
clock_libs_wme_edit  = $(foreach macro,fakeram7_256x34 fakeram7_256x32,$(NLDM)/$(macro).lib)

CLOCK_RUNS = $(foreach level,$(CLOCK_LEVELS),$(foreach mode,$(CLOCK_MODES_$(level)), \
               $(foreach corner,$(CLOCK_CORNERS),$(level)/$(mode)_$(corner))))

# A run passes only on its own PASS line, so a crash or a time-out fails
clock-report:
	rm -rf $(CLOCK_OUT) && mkdir -p $(addprefix $(CLOCK_OUT)/,$(CLOCK_LEVELS))
	-$(MAKE) --no-print-directory -k -j$(CHECK_JOBS) -f $(CHECKS_MK) $(CLOCK_RUNS:%=$(CLOCK_OUT)/%.txt)
	@failed=0; \
	for level in $(CLOCK_LEVELS); do \
	  { echo "Clock arrival and slew of $$level (late, derated, rising edge)"; \
	    folder=$$level; [ $$level != babol_wme ] || folder=$(CLOCK_FOLDER_babol_wme); \
	    echo "database $$(echo '$(CLOCK_ODB)' | sed "s|%|$$folder|"), parasitics $$(echo '$(CLOCK_SPEF)' | sed "s|%|$$folder|")"; \
	    for run in $(CLOCK_RUNS); do \
	      case $$run in $$level/*) ;; *) continue ;; esac; \
	      cat $(CLOCK_OUT)/$$run.txt 2>/dev/null || echo "$$run: FAIL, no result"; \
	      grep -q "^clock_report: PASS" $(CLOCK_OUT)/$$run.log 2>/dev/null || \
	        echo "$$run: FAIL (see $(CLOCK_OUT)/$$run.log)"; \
	    done; } > $(CLOCK_OUT)/$$level.txt; \
	  cat $(CLOCK_OUT)/$$level.txt; \
	  if grep -q "FAIL" $(CLOCK_OUT)/$$level.txt; then failed=1; fi; \
	done; \
	if [ $$failed = 1 ]; then echo "clock-report: FAIL"; exit 1; fi; \
	echo "clock-report: PASS"

$(CLOCK_OUT)/%.txt:
	CLOCK_LEVEL=$(patsubst %/,%,$(dir $*)) CLOCK_MODE=$(call mode_of,$(notdir $*)) \
	CLOCK_CORNER=$(call corner_of,$(notdir $*)) CLOCK_OUT=$(CLOCK_OUT)/$(dir $*) \
	CLOCK_ODB=$(subst %,$(CLOCK_FOLDER_$(patsubst %/,%,$(dir $*))),$(CLOCK_ODB)) \
	CLOCK_SPEF=$(subst %,$(CLOCK_FOLDER_$(patsubst %/,%,$(dir $*))),$(CLOCK_SPEF)) \
	CLOCK_SDC=constraints/$(dir $*)$(call mode_of,$(notdir $*)).sdc \
	CLOCK_BLOCK_LIBS="$(call clock_libs_$(patsubst %/,%,$(dir $*)),$(call corner_of,$(notdir $*)))" \
	CLOCK_SKEW="$(CLOCK_SKEW_$(patsubst %/,%,$(dir $*)))" CLOCK_WINDOW="$(CLOCK_WINDOW)" \
	CLOCK_SLEW_LIMIT="$(CLOCK_SLEW_LIMIT)" \
	  $(OPENROAD) flow/scripts/clock_report.tcl > $(CLOCK_OUT)/$*.log 2>&1

# The partition's SPEF is cut off inside a net, half way through
CLOCK_TEST = build/tests/clock_report

test-clock-report:
	rm -rf $(CLOCK_TEST) && mkdir -p $(CLOCK_TEST)
	awk -v half=$$(($$(wc -l < $(subst %,wme_edit,$(CLOCK_SPEF))) / 2)) \
	  '{ print } NR > half && /^\*CAP/ { exit }' $(subst %,wme_edit,$(CLOCK_SPEF)) > $(CLOCK_TEST)/cut.spef
	if $(MAKE) --no-print-directory -f $(CHECKS_MK) clock-report CLOCK_LEVELS=wme_edit \
	     CLOCK_MODES_wme_edit=func_on CLOCK_CORNERS=SS CLOCK_OUT=$(CLOCK_TEST)/run \
	     CLOCK_SPEF=$(CLOCK_TEST)/cut.spef > $(CLOCK_TEST)/run.log 2>&1; then \
	  echo "test-clock-report: the report passed a SPEF cut short"; exit 1; \
	fi
	grep "syntax error" $(CLOCK_TEST)/run/wme_edit/func_on_SS.log
	@echo "test-clock-report: PASS"

# Budgets below the partition's own figures: every one must fail
CLOCK_BUDGET_TEST = build/tests/clock_budget

test-clock-budget:
	rm -rf $(CLOCK_BUDGET_TEST) && mkdir -p $(CLOCK_BUDGET_TEST)
	if $(MAKE) --no-print-directory -f $(CHECKS_MK) clock-report CLOCK_LEVELS=wme_edit \
	     CLOCK_MODES_wme_edit=func_on CLOCK_CORNERS=SS CLOCK_OUT=$(CLOCK_BUDGET_TEST)/run \
	     CLOCK_SKEW_wme_edit="clk 5" CLOCK_WINDOW="-5 5" CLOCK_SLEW_LIMIT=15 \
	     > $(CLOCK_BUDGET_TEST)/run.log 2>&1; then \
	  echo "test-clock-budget: the report passed budgets below its own figures"; exit 1; \
	fi
	grep "FAIL wme_edit func_on SS: clk register skew .* budget 5 ps" $(CLOCK_BUDGET_TEST)/run.log
	grep "FAIL wme_edit func_on SS: clk .* window -5 to 5 ps" $(CLOCK_BUDGET_TEST)/run.log
	grep "FAIL wme_edit func_on SS: clock tree slew .* limit 15 ps" $(CLOCK_BUDGET_TEST)/run.log
	@echo "test-clock-budget: PASS"

test-checks: test-flat-timing test-clamp-check test-slvt-share test-clock-report test-clock-budget
