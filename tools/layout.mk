# Layout from the netlist to detailed placement: each stage is a script in
# flow/ that the router runs on the previous stage's database.

LAYOUT_DIR := build/layout
LAYOUT_LOGS := $(LAYOUT_DIR)/logs
LAYOUT_SETTINGS := flow/settings.tcl
LAYOUT_SDC := constraints/fec_func.sdc
LAYOUT_NETLIST := build/synth/fec.v

# A stage fails on a script error, and on a constraint that matches nothing.
define layout_stage
	@mkdir -p $(LAYOUT_LOGS)
	laypnr -exit flow/$(1).tcl > $(LAYOUT_LOGS)/$(1).log 2>&1 || { tail -n 30 $(LAYOUT_LOGS)/$(1).log; exit 1; }
	@! grep -E "STA-0(3[0-9][0-9]|4[67][0-9]).* (not found|does nothing)" $(LAYOUT_LOGS)/$(1).log
endef

$(LAYOUT_DIR)/floorplan.odb: $(call content,flow/floorplan.tcl $(LAYOUT_SETTINGS) $(LAYOUT_NETLIST))
	$(call layout_stage,floorplan)

$(LAYOUT_DIR)/macros.odb: $(call content,flow/macros.tcl $(LAYOUT_SETTINGS)) $(LAYOUT_DIR)/floorplan.odb
	$(call layout_stage,macros)

$(LAYOUT_DIR)/pins.odb: $(call content,flow/pins.tcl $(LAYOUT_SETTINGS)) $(LAYOUT_DIR)/macros.odb
	$(call layout_stage,pins)

$(LAYOUT_DIR)/pdn.odb: $(call content,flow/pdn.tcl $(LAYOUT_SETTINGS)) $(LAYOUT_DIR)/pins.odb
	$(call layout_stage,pdn)

$(LAYOUT_DIR)/scan_swap.odb: $(call content,flow/scan_swap.tcl $(LAYOUT_SETTINGS)) $(LAYOUT_DIR)/pdn.odb
	$(call layout_stage,scan_swap)

$(LAYOUT_DIR)/place_global.odb: $(call content,flow/place_global.tcl $(LAYOUT_SETTINGS) $(LAYOUT_SDC)) $(LAYOUT_DIR)/scan_swap.odb
	$(call layout_stage,place_global)

$(LAYOUT_DIR)/scan_stitch.odb: $(call content,flow/scan_stitch.tcl $(LAYOUT_SETTINGS)) $(LAYOUT_DIR)/place_global.odb
	$(call layout_stage,scan_stitch)

$(LAYOUT_DIR)/place_detail.odb: $(call content,flow/place_detail.tcl $(LAYOUT_SETTINGS) $(LAYOUT_SDC)) $(LAYOUT_DIR)/scan_stitch.odb
	$(call layout_stage,place_detail)

# Each stage writes its DEF beside the database, and the placement stages
# a netlist as well.
$(LAYOUT_DIR)/%.def: $(LAYOUT_DIR)/%.odb ;
$(LAYOUT_DIR)/place_global.v: $(LAYOUT_DIR)/place_global.odb ;
$(LAYOUT_DIR)/place_detail.v: $(LAYOUT_DIR)/place_detail.odb ;

# The router draws no pictures, so OpenROAD draws it from the DEF.
$(LAYOUT_DIR)/place.png: flow/picture.tcl $(LAYOUT_DIR)/place_detail.odb
	@mkdir -p $(LAYOUT_LOGS)
	QT_QPA_PLATFORM=offscreen openroad -exit $< > $(LAYOUT_LOGS)/picture.log 2>&1 || { tail -n 30 $(LAYOUT_LOGS)/picture.log; exit 1; }

.PHONY: floorplan place_global place check_floorplan
floorplan: $(LAYOUT_DIR)/pdn.odb
place_global: $(LAYOUT_DIR)/place_global.odb
place: $(LAYOUT_DIR)/place_detail.odb $(LAYOUT_DIR)/place.png

check_floorplan: $(LAYOUT_DIR)/place_detail.odb
	openroad -exit scripts/check_floorplan.tcl
