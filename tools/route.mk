# Layout from detailed placement to the final views: clock tree, scan chains, repair,
# routing, ECO, fill and GDS. Each stage is a script in flow/ that the router
# runs on the previous stage's database (layout_stage in tools/layout.mk).

KLAYOUT ?= klayout
OPENROAD ?= openroad
ROUTE_CONSTRAINTS := constraints/fec_func.sdc constraints/fec_shift.sdc

# Steps that only the router serves, which the stage scripts call as procs
ROUTER_STEPS := tools/router_steps.tcl

$(LAYOUT_DIR)/cts.odb: $(call content,flow/cts.tcl $(LAYOUT_SETTINGS) $(ROUTER_STEPS) $(ROUTE_CONSTRAINTS)) $(LAYOUT_DIR)/place_detail.odb
	$(call layout_stage,cts)

$(LAYOUT_DIR)/scan_restitch.odb: $(call content,flow/scan_restitch.tcl $(LAYOUT_SETTINGS)) $(LAYOUT_DIR)/cts.odb
	$(call layout_stage,scan_restitch)

$(LAYOUT_DIR)/repair_post_cts.odb: $(call content,flow/repair_post_cts.tcl $(LAYOUT_SETTINGS) $(ROUTER_STEPS) $(ROUTE_CONSTRAINTS)) $(LAYOUT_DIR)/scan_restitch.odb
	$(call layout_stage,repair_post_cts)

$(LAYOUT_DIR)/route_global.odb: $(call content,flow/route_global.tcl $(LAYOUT_SETTINGS) $(ROUTER_STEPS) $(ROUTE_CONSTRAINTS)) $(LAYOUT_DIR)/repair_post_cts.odb
	$(call layout_stage,route_global)

$(LAYOUT_DIR)/route_detail.odb: $(call content,flow/route_detail.tcl $(LAYOUT_SETTINGS) $(ROUTER_STEPS) $(ROUTE_CONSTRAINTS)) $(LAYOUT_DIR)/route_global.odb
	$(call layout_stage,route_detail)

$(LAYOUT_DIR)/eco.odb: $(call content,flow/eco.tcl $(LAYOUT_SETTINGS) $(ROUTER_STEPS) $(ROUTE_CONSTRAINTS)) $(LAYOUT_DIR)/route_detail.odb
	$(call layout_stage,eco)

$(LAYOUT_DIR)/final.odb: $(call content,flow/finish.tcl $(LAYOUT_SETTINGS)) $(LAYOUT_DIR)/eco.odb
	$(call layout_stage,finish)

$(LAYOUT_DIR)/final.v: $(LAYOUT_DIR)/final.odb ;

# GDS from the final DEF and the kit's cell layouts
$(LAYOUT_DIR)/final.gds: $(call content,flow/gds.py) $(LAYOUT_DIR)/final.def
	@mkdir -p $(LAYOUT_LOGS)
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(LAYOUT_DIR)/final.def -rd gds_file=$@ \
	  > $(LAYOUT_LOGS)/gds.log 2>&1 || { tail -n 30 $(LAYOUT_LOGS)/gds.log; exit 1; }

# Picture of the routed block
$(LAYOUT_DIR)/final.png: $(call content,flow/picture.tcl) $(LAYOUT_DIR)/final.def
	@mkdir -p $(LAYOUT_LOGS)
	STAGE=final IMAGE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl \
	  > $(LAYOUT_LOGS)/final_picture.log 2>&1 || { tail -n 30 $(LAYOUT_LOGS)/final_picture.log; exit 1; }

# Supply feed points for the IR check, from the routed grid
signoff/fec.sources.toml: $(call content,scripts/power_sources.tcl) $(LAYOUT_DIR)/final.def
	$(OPENROAD) -exit scripts/power_sources.tcl > $(LAYOUT_LOGS)/power_sources.log 2>&1 \
	  || { tail -n 30 $(LAYOUT_LOGS)/power_sources.log; exit 1; }

.PHONY: cts route final power-sources
cts: $(LAYOUT_DIR)/repair_post_cts.odb
route: $(LAYOUT_DIR)/route_detail.odb
final: $(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final.png signoff/fec.sources.toml
power-sources: signoff/fec.sources.toml
