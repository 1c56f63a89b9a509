# Hand-off views, included from the root Makefile

# The views are the GDS, LEF, Liberty at each corner, the netlist,
# parasitics and the constraints of each mode. Each Liberty view is
# written in a session of its own, since with several corners loaded the
# fast view took the slow corner's clock-to-output. The models are written
# from the constraints without the board driver, which write_timing_model
# would count into every arc. Each corner's view reads that corner's
# parasitics.

VIEWS := $(BUILD)/views
VIEWS_WORK := $(BUILD)/viewswork
VIEW_CORNERS := slow typ fast
CORNER_LIBS_typ = $(TYP_LIBS)
CORNER_NAME_typ := typ_1p20V_25C
VIEW_FILES := $(addprefix $(VIEWS)/pwe_chip,.gds .lef .v $(foreach c,$(VIEW_CORNERS),_$(c).spef _$(c).lib) $(foreach m,$(MODES),_$(m).sdc))

views: $(VIEW_FILES)
	@ls -l $(VIEW_FILES)

$(VIEWS)/pwe_chip.gds: $(FINAL_GDS)
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/pwe_chip.v: $(FINAL_NETLIST)
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/pwe_chip_%.spef: $(FINAL_ODB) $(FINAL_SPEF)
	@mkdir -p $(VIEWS)
	cp $(call FINAL_SPEF_CORNER,$*) $@

# Each mode's view holds that mode's own constraints. A mode without any
# fails here, since cat would otherwise wait on its input.
$(VIEWS)/pwe_chip_%.sdc: $(foreach m,$(MODES),$(MODE_SDC_$(m)))
	@test -n "$(MODE_SDC_$*)" || { echo "no constraints for mode $*"; exit 1; }
	@mkdir -p $(VIEWS)
	cat $(MODE_SDC_$*) > $@

$(VIEWS)/pwe_chip.lef: $(FINAL_ODB) flow/write_views.tcl
	@mkdir -p $(VIEWS)
	VIEW=lef DATABASE=$(FINAL_ODB) LIBS="$(SLOW_LIBS)" OUTPUT=$@ \
	  $(LAYOUT_SCRIPT) flow/write_views.tcl > $(VIEWS)/lef.log 2>&1 || { tail $(VIEWS)/lef.log; exit 1; }

$(VIEWS)/model.sdc: $(MODE_SDC_func)
	@mkdir -p $(VIEWS)
	cat $(MODE_SDC_func) | grep -v '^set_driving_cell' > $@

# Write the writer's model and the layout's port slacks with the board
# drivers, then move each arc of the model onto the layout's figures, or
# onto sign-off's last whole run where those are worse (flow/write_views.tcl
# gives why).
VIEWS_REFERENCE ?= $(SIGNOFF_BUILD)/full/timing/func
VIEWS_TOLERANCE := 0.01

$(VIEWS_WORK)/drivers.sdc: $(MODE_SDC_func)
	@mkdir -p $(VIEWS_WORK)
	grep -h '^set_driving_cell' $(MODE_SDC_func) > $@

$(VIEWS_WORK)/model_%.lib: $(FINAL_ODB) $(FINAL_SPEF) $(VIEWS)/model.sdc $(VIEWS_WORK)/drivers.sdc flow/write_views.tcl scripts/compare_views.tcl
	@mkdir -p $(VIEWS_WORK)
	VIEW=lib DATABASE=$(FINAL_ODB) SPEF=$(call FINAL_SPEF_CORNER,$*) LIBS="$(CORNER_LIBS_$*)" SDC_FILES=$(VIEWS)/model.sdc \
	  OUTPUT=$@ DRIVER_SDC=$(VIEWS_WORK)/drivers.sdc LAYOUT_PORTS=$(VIEWS_WORK)/layout_$*.tsv \
	  $(LAYOUT_SCRIPT) flow/write_views.tcl > $(VIEWS_WORK)/model_$*.log 2>&1 || { tail $(VIEWS_WORK)/model_$*.log; exit 1; }

.SECONDARY: $(foreach c,$(VIEW_CORNERS),$(VIEWS_WORK)/model_$(c).lib)

$(VIEWS)/pwe_chip_%.lib: $(VIEWS_WORK)/model_%.lib $(MODE_SDC_func) flow/write_views.tcl scripts/compare_views.tcl
	@test -f $(VIEWS_REFERENCE)/$(CORNER_NAME_$*)/sta.tsv || { echo "no sign-off timing at $(VIEWS_REFERENCE)/$(CORNER_NAME_$*)"; exit 1; }
	VIEW=align MODEL=$< LAYOUT_PORTS=$(VIEWS_WORK)/layout_$*.tsv SIGNOFF_TIMING=$(VIEWS_REFERENCE)/$(CORNER_NAME_$*)/sta.tsv \
	  DRIVER_LIBS="$(firstword $(CORNER_LIBS_$*))" SDC_FILES="$(MODE_SDC_func)" WRAPPER=$(VIEWS_WORK)/align_$*.v OUTPUT=$@ \
	  sta -no_splash -no_init -threads 1 -exit flow/write_views.tcl > $(VIEWS)/lib_$*.log 2>&1 || { tail $(VIEWS)/lib_$*.log; exit 1; }
	@grep -c '(sign-off)$$' $(VIEWS)/lib_$*.log | sed 's/^/figures moved onto sign-off: /'
	@tail -1 $(VIEWS)/lib_$*.log

# A view follows the sign-off run that it is aligned to.
$(foreach corner,$(VIEW_CORNERS),$(eval $(VIEWS)/pwe_chip_$(corner).lib: $(wildcard $(VIEWS_REFERENCE)/$(CORNER_NAME_$(corner))/sta.tsv)))

# Each Liberty view against sign-off's worst port slacks of the functional
# mode at its corner, from the last whole sign-off run, and against the
# layout's own timing with the corner's parasitics and the board drivers,
# which tells a fault of the view from one of the parasitics. A figure
# fails when it is more optimistic than the reference by any amount, or
# more pessimistic by over the tolerance.

.PHONY: views-compare views-compare-fails
views-compare: $(foreach c,$(VIEW_CORNERS),$(VIEWS)/pwe_chip_$(c).lib)
	@status=0; for corner in $(VIEW_CORNERS); do \
	  case $$corner in slow) name=$(CORNER_NAME_slow); lib="$(firstword $(CORNER_LIBS_slow))";; \
	    typ) name=$(CORNER_NAME_typ); lib="$(firstword $(CORNER_LIBS_typ))";; \
	    fast) name=$(CORNER_NAME_fast); lib="$(firstword $(CORNER_LIBS_fast))";; esac; \
	  for against in signoff layout; do \
	    if [ $$against = signoff ]; then reference=$(VIEWS_REFERENCE)/$$name/sta.tsv; else reference=$(VIEWS_WORK)/layout_$$corner.tsv; fi; \
	    echo "$$corner view against $$reference"; \
	    VIEW_LIB=$(VIEWS)/pwe_chip_$$corner.lib DRIVER_LIBS=$$lib SDC_FILES="$(MODE_SDC_func)" \
	      REFERENCE=$$reference WRAPPER=$(VIEWS_WORK)/board_$$corner.v \
	      TOLERANCE=$(VIEWS_TOLERANCE) CORNER=$$name \
	      sta -no_splash -no_init -threads 1 -exit scripts/compare_views.tcl > $(VIEWS_WORK)/compare_$${corner}_$$against.log 2>&1 || status=1; \
	    grep '^Error\|^views-compare' $(VIEWS_WORK)/compare_$${corner}_$$against.log || { echo "  no result"; status=1; }; \
	  done; \
	done; exit $$status

# The comparison must fail on a slow view with one clock-to-output arc 5%
# longer, and on one without the internal pin that carries rst_n's bound at
# its unclocked ends. Both run against the layout's own timing with the board
# drivers, which the good view meets, so that each change shows alone. It
# must also fail on a slow view with one clock-to-output arc 0.005 ns
# shorter, against sign-off's timing, which the good view meets as well.
# line_tx_data[3] is taken because its view is aligned to sign-off's
# figure there, where the layout's own is optimistic.
VIEWS_FAULTS := good bad unbound good_signoff short

views-compare-fails: $(VIEWS)/pwe_chip_slow.lib $(VIEWS_REFERENCE)/$(CORNER_NAME_slow)/sta.tsv \
  tests/cases/views_arc_5pct.tcl tests/cases/views_bound_removed.tcl tests/cases/views_arc_optimistic.tcl
	@for view in $(VIEWS_FAULTS); do \
	  reference=$(VIEWS_WORK)/layout_slow.tsv; \
	  case $$view in \
	    good) cp $(VIEWS)/pwe_chip_slow.lib $(VIEWS_WORK)/pwe_chip_slow_good.lib;; \
	    bad) tclsh tests/cases/views_arc_5pct.tcl $(VIEWS)/pwe_chip_slow.lib $(VIEWS_WORK)/pwe_chip_slow_bad.lib || exit 1;; \
	    unbound) tclsh tests/cases/views_bound_removed.tcl $(VIEWS)/pwe_chip_slow.lib $(VIEWS_WORK)/pwe_chip_slow_unbound.lib || exit 1;; \
	    good_signoff) cp $(VIEWS)/pwe_chip_slow.lib $(VIEWS_WORK)/pwe_chip_slow_good_signoff.lib; \
	      reference=$(VIEWS_REFERENCE)/$(CORNER_NAME_slow)/sta.tsv;; \
	    short) tclsh tests/cases/views_arc_optimistic.tcl $(VIEWS)/pwe_chip_slow.lib $(VIEWS_WORK)/pwe_chip_slow_short.lib || exit 1; \
	      reference=$(VIEWS_REFERENCE)/$(CORNER_NAME_slow)/sta.tsv;; \
	  esac; \
	  VIEW_LIB=$(VIEWS_WORK)/pwe_chip_slow_$$view.lib DRIVER_LIBS="$(firstword $(CORNER_LIBS_slow))" SDC_FILES="$(MODE_SDC_func)" \
	    REFERENCE=$$reference WRAPPER=$(VIEWS_WORK)/board_$$view.v \
	    TOLERANCE=$(VIEWS_TOLERANCE) CORNER=$(CORNER_NAME_slow) \
	    sta -no_splash -no_init -threads 1 -exit scripts/compare_views.tcl > $(VIEWS_WORK)/compare_$$view.log 2>&1; \
	  echo "$$view view: exit $$?, `grep '^views-compare' $(VIEWS_WORK)/compare_$$view.log`"; \
	done
	@grep -q '^views-compare.* 0 failed' $(VIEWS_WORK)/compare_good.log || { echo "the good view fails against the layout"; exit 1; }
	@grep '^line_tx_data\[0\] *max.*FAIL$$' $(VIEWS_WORK)/compare_bad.log || { echo "missed the planted arc"; exit 1; }
	@grep -c 'FAIL$$' $(VIEWS_WORK)/compare_bad.log | grep -qx 1 || { echo "the planted arc is not the only failure"; exit 1; }
	@echo "views-compare: planted 5% arc change caught"
	@grep '^rst_n *max.*FAIL$$' $(VIEWS_WORK)/compare_unbound.log || { echo "missed the removed bound of rst_n"; exit 1; }
	@grep -c 'FAIL$$' $(VIEWS_WORK)/compare_unbound.log | grep -qx 1 || { echo "the removed bound is not the only failure"; exit 1; }
	@echo "views-compare: removed bound of rst_n caught"
	@grep -q '^views-compare.* 0 failed' $(VIEWS_WORK)/compare_good_signoff.log || { echo "the good view fails against sign-off"; exit 1; }
	@grep '^line_tx_data\[3\] *max.*optimistic  FAIL$$' $(VIEWS_WORK)/compare_short.log || { echo "missed the planted optimistic arc"; exit 1; }
	@grep -c 'FAIL$$' $(VIEWS_WORK)/compare_short.log | grep -qx 1 || { echo "the planted optimistic arc is not the only failure"; exit 1; }
	@echo "views-compare: planted arc 0.005 ns optimistic caught"
