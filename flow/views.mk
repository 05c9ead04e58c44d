# ------------------------------------------------------------------------
# views.mk
# Hand-off views of both levels
# ------------------------------------------------------------------------

# The top is taken from its ECO folder once that holds a final database.
VIEWS_OUT    ?= build/views
VIEWS_CORES  ?= 1
EDIT_RESULTS ?= build/flow/wme_edit/results
TOP_ECO       = build/flow/babol_wme-final/results
TOP_RESULTS  ?= $(if $(wildcard $(TOP_ECO)/6_final.odb),$(TOP_ECO),build/flow/babol_wme/results)

VIEW_LEVELS  = wme_edit babol_wme
VIEW_CORNERS = slow typical fast
VIEW_UPF    ?= $(wildcard constraints/*.upf constraints/*/*.upf upf/*.upf rtl/*.upf)

views_results    = $(strip $(if $(filter babol_wme,$(1)),$(TOP_RESULTS),$(EDIT_RESULTS)))
views_modes      = $(basename $(notdir $(filter-out %/flow.sdc,$(wildcard constraints/$(1)/*.sdc))))
views_work       = $(VIEWS_OUT)/$(1)/work/$(2)
views_partition  = $(if $(filter babol_wme,$(1)),$(VIEWS_OUT)/wme_edit/wme_edit_$(2).lib)

.PHONY: views

# ------------------------------------------------------------- sessions
# One openroad session a corner, with the partition's abstract script and
# its own work folder, whose results link to the final database and its
# extraction. The top reads the partition's views from this hand-off, at
# the same corner. The typical session's LEF is kept.
views_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
               WORK_HOME=$(CURDIR)/$(2) \
               RESULTS_DIR=$(CURDIR)/$(2)/results \
               LOG_DIR=$(CURDIR)/$(2)/logs \
               REPORTS_DIR=$(CURDIR)/$(2)/reports \
               OBJECTS_DIR=$(CURDIR)/$(2)/objects \
               NUM_CORES=$(VIEWS_CORES) \
               PARTITION_VIEWS=$(CURDIR)/$(VIEWS_OUT)/wme_edit \
               TYPICAL_LIB_FILES='$$$$(TC_NLDM_LIB_FILES) $$$$(MACRO_LIBS) $(addprefix $(CURDIR)/,$(call views_partition,$(1),typical))'

views_link = rm -rf $(2) && mkdir -p $(2)/results && \
             ln -s $(abspath $(call views_results,$(1)))/6_final.odb $(2)/results/6_final.odb && \
             ln -s $(abspath $(call views_results,$(1)))/6_final.spef $(2)/results/6_final.spef

# The folder that the views come from is kept in a file that changes only
# with it, so that a switch of TOP_RESULTS remakes every view.
views_source = $(VIEWS_OUT)/$(1)/work/source

define views_level
$(call views_source,$(1)): views-always
	mkdir -p $$(@D)
	echo $(abspath $(call views_results,$(1))) > $$@.new
	cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
endef

define views_corner
$(VIEWS_OUT)/$(1)/$(1)_$(2).lib: $(call views_results,$(1))/6_final.odb $(call views_results,$(1))/6_final.spef \
    $(call views_source,$(1)) flow/scripts/write_abstract.tcl \
    $(wildcard constraints/$(1)/*) $(call views_partition,$(1),$(2))
	$(call views_link,$(1),$(call views_work,$(1),$(2)))
	$(call views_flow,$(1),$(call views_work,$(1),$(2))) \
	  ABSTRACT_SDC=$(CURDIR)/constraints/$(1)/func_on.sdc ABSTRACT_CORNER=$(2) ABSTRACT_STAGE=6_final \
	  run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_abstract.tcl RUN_LOG_NAME_STEM=views_$(2) > /dev/null || \
	  { echo "views: $(1) at $(2) failed, see $(call views_work,$(1),$(2))/logs"; exit 1; }
	cp $(call views_work,$(1),$(2))/abstract/written/$(1)_$(2).lib $$@
	$(if $(filter typical,$(2)),cp $(call views_work,$(1),$(2))/abstract/written/$(1).lef $(VIEWS_OUT)/$(1)/$(1).lef)
endef

# One session a mode as well, on the database without parasitics
define views_mode
$(VIEWS_OUT)/$(1)/$(2).sdc: $(call views_results,$(1))/6_final.odb $(call views_source,$(1)) \
    flow/scripts/write_views_sdc.tcl \
    $(wildcard constraints/$(1)/*) $(call views_partition,$(1),typical)
	$(call views_link,$(1),$(call views_work,$(1),$(2)))
	$(call views_flow,$(1),$(call views_work,$(1),$(2))) \
	  VIEWS_MODE=$(2) VIEWS_SDC=$(CURDIR)/$$@ VIEWS_CONSTRAINTS=$(CURDIR)/constraints/$(1) \
	  run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views_sdc.tcl RUN_LOG_NAME_STEM=views_$(2) > /dev/null || \
	  { echo "views: $(1) $(2) constraints failed, see $(call views_work,$(1),$(2))/logs"; exit 1; }
endef

.PHONY: views-always
$(foreach level,$(VIEW_LEVELS),$(eval $(call views_level,$(level))))
$(foreach level,$(VIEW_LEVELS),$(foreach corner,$(VIEW_CORNERS), \
  $(eval $(call views_corner,$(level),$(corner)))))
$(foreach level,$(VIEW_LEVELS),$(foreach mode,$(call views_modes,$(level)), \
  $(eval $(call views_mode,$(level),$(mode)))))

# ------------------------------------------------------- copies, check
# The platform's extraction rules hold one process corner, so the flow's
# single extraction stands for all three timing corners.
views_files = $(addprefix $(VIEWS_OUT)/$(1)/, \
                $(1).gds $(1).v $(1).spef $(1).lef $(VIEW_CORNERS:%=$(1)_%.lib) \
                $(addsuffix .sdc,$(call views_modes,$(1))) $(notdir $(VIEW_UPF)))

views: $(foreach level,$(VIEW_LEVELS),$(VIEW_CORNERS:%=$(VIEWS_OUT)/$(level)/$(level)_%.lib) \
         $(patsubst %,$(VIEWS_OUT)/$(level)/%.sdc,$(call views_modes,$(level))))
	$(foreach level,$(VIEW_LEVELS), \
	  for view in gds v spef; do \
	    cp $(call views_results,$(level))/6_final.$$view $(VIEWS_OUT)/$(level)/$(level).$$view || exit 1; \
	  done; \
	  $(if $(VIEW_UPF),cp $(VIEW_UPF) $(VIEWS_OUT)/$(level)/ || exit 1;))
	@missing=0; \
	for view in $(foreach level,$(VIEW_LEVELS),$(call views_files,$(level))); do \
	  if [ -s $$view ]; then \
	    printf '%-44s %12s bytes\n' $$view $$(stat -c %s $$view); \
	  else \
	    printf '%-44s %12s\n' $$view "missing or empty"; missing=1; \
	  fi; \
	done; \
	if [ -z "$(VIEW_UPF)" ]; then echo "views: the repository holds no UPF"; missing=1; fi; \
	if [ $$missing -ne 0 ]; then echo "views: FAIL"; exit 1; fi; \
	echo "views: PASS, top from $(TOP_RESULTS)"
