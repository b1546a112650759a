# Hand-off views of the routed block. Each set of views is one run of
# flow/views.tcl in the router, in a session of its own: the netlist,
# abstract with its technology supplement and parasitics first, then the
# constraints of each mode and the timing model of each corner, which read
# those parasitics.

OPENROAD ?= openroad
VIEWS_DIR := build/views
VIEWS_LOGS := $(VIEWS_DIR)/logs
VIEWS_SCRIPT := flow/views.tcl
VIEW_FILES := $(addprefix $(VIEWS_DIR)/,fec.v fec.lef fec_tech.lef fec_SS.spef fec_FF.spef \
  fec_func.sdc fec_shift.sdc fec_SS.lib fec_FF.lib)

# A run fails on a script error, and on a constraint that matches nothing.
define views_run
	@mkdir -p $(VIEWS_LOGS)
	$(2) laypnr -exit $(VIEWS_SCRIPT) > $(VIEWS_LOGS)/$(1).log 2>&1 || { tail -n 30 $(VIEWS_LOGS)/$(1).log; exit 1; }
	@! grep -E "STA-0(3[0-9][0-9]|4[67][0-9]).* (not found|does nothing)" $(VIEWS_LOGS)/$(1).log
endef

$(VIEWS_DIR)/fec.v $(VIEWS_DIR)/fec.lef $(VIEWS_DIR)/fec_tech.lef $(VIEWS_DIR)/fec_SS.spef $(VIEWS_DIR)/fec_FF.spef &: \
    $(VIEWS_SCRIPT) $(LAYOUT_SETTINGS) $(LAYOUT_DIR)/final.odb
	$(call views_run,layout,)

$(VIEWS_DIR)/fec_%.sdc: $(VIEWS_SCRIPT) $(LAYOUT_SETTINGS) constraints/fec_%.sdc $(VIEWS_DIR)/fec_SS.spef
	$(call views_run,$*,MODE=$*)

$(VIEWS_DIR)/fec_%.lib: $(VIEWS_SCRIPT) $(LAYOUT_SETTINGS) constraints/fec_func.sdc $(VIEWS_DIR)/fec_%.spef
	$(call views_run,$*,CORNER=$*)

# Every view read back, and held to the netlist's ports
$(VIEWS_LOGS)/check.log: scripts/check_views.tcl $(VIEW_FILES) $(LAYOUT_DIR)/final.def
	@mkdir -p $(VIEWS_LOGS)
	$(OPENROAD) -no_init -exit scripts/check_views.tcl > $@.part 2>&1 \
	  || { grep -E "^(pass|FAIL)|check_views|Error" $@.part; exit 1; }
	mv $@.part $@
	grep -E "^(pass|FAIL)|check_views" $@

.PHONY: views check-views
views: $(VIEW_FILES) $(VIEWS_LOGS)/check.log
	@ls -l $(VIEW_FILES)
check-views: $(VIEWS_LOGS)/check.log
