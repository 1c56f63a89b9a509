# Hand-off views, included from the root Makefile

# The views are the GDS, LEF, Liberty at each corner, the netlist,
# parasitics and the constraints of each mode. Each Liberty view is
# written in a session of its own, since with several corners loaded the
# fast view took the slow corner's clock-to-output. The models are written
# from the constraints without the board driver, which write_timing_model
# would count into every arc.

VIEWS := $(BUILD)/views
VIEW_CORNERS := slow typ fast
CORNER_LIBS_typ = $(TYP_LIBS)
VIEW_FILES := $(addprefix $(VIEWS)/pwe_chip,.gds .lef .v .spef $(foreach c,$(VIEW_CORNERS),_$(c).lib) $(foreach m,$(MODES),_$(m).sdc))

views: $(VIEW_FILES)
	@ls -l $(VIEW_FILES)

$(VIEWS)/pwe_chip.gds: $(FINAL_GDS)
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/pwe_chip.v: $(FINAL_NETLIST)
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/pwe_chip.spef: $(FINAL_ODB)
	@mkdir -p $(VIEWS)
	cp $(FINAL_SPEF) $@

$(VIEWS)/pwe_chip_%.sdc: $(MODE_SDC_func) $(MODE_SDC_bist) $(MODE_SDC_shift)
	@mkdir -p $(VIEWS)
	cat $(MODE_SDC_$*) > $@

$(VIEWS)/pwe_chip.lef: $(FINAL_ODB) flow/write_views.tcl
	@mkdir -p $(VIEWS)
	VIEW=lef DATABASE=$(FINAL_ODB) LIBS="$(SLOW_LIBS)" OUTPUT=$@ \
	  $(LAYOUT_SCRIPT) flow/write_views.tcl > $(VIEWS)/lef.log 2>&1 || { tail $(VIEWS)/lef.log; exit 1; }

$(VIEWS)/model.sdc: $(MODE_SDC_func)
	@mkdir -p $(VIEWS)
	cat $(MODE_SDC_func) | grep -v '^set_driving_cell' > $@

$(VIEWS)/pwe_chip_%.lib: $(FINAL_ODB) $(VIEWS)/model.sdc flow/write_views.tcl
	VIEW=lib DATABASE=$(FINAL_ODB) SPEF=$(FINAL_SPEF) LIBS="$(CORNER_LIBS_$*)" SDC_FILES=$(VIEWS)/model.sdc OUTPUT=$@ \
	  $(LAYOUT_SCRIPT) flow/write_views.tcl > $(VIEWS)/lib_$*.log 2>&1 || { tail $(VIEWS)/lib_$*.log; exit 1; }
