# Place-and-route program's hand-off views

VIEW_PNR = $(PNR_EXE) -no_init -threads $(VIEWS_THREADS) -exit

# The abstract, the supply netlist and the timing models are written from the
# program's own database, which the open timer cannot read.
$(VIEWS_DIR)/skiffwake.lef $(VIEWS_DIR)/skiffwake.pg.v &: $(VIEWS_WORK)/views.inputs $(FLOW_DIR)/view_abstract.tcl
	@echo "views: abstract and supply netlist"
	@VIEW_DATABASE=$(BUILD_DIR)/6_final.odb VIEW_NETLIST=$(BUILD_DIR)/final.v \
	  VIEW_LEF=$(VIEWS_DIR)/skiffwake.lef.new VIEW_PG_NETLIST=$(VIEWS_DIR)/skiffwake.pg.v.new \
	  $(VIEW_PNR) $(FLOW_DIR)/view_abstract.tcl > $(VIEWS_WORK)/abstract.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/abstract.log; exit 1; }
	@mv $(VIEWS_DIR)/skiffwake.lef.new $(VIEWS_DIR)/skiffwake.lef
	@mv $(VIEWS_DIR)/skiffwake.pg.v.new $(VIEWS_DIR)/skiffwake.pg.v

# one session for each corner, so that no other corner's delays reach its model
$(VIEWS_DIR)/lib/skiffwake_%.lib: $(VIEWS_DIR)/spef/%.spef $(VIEWS_WORK)/model_sdc/func.sdc $(FLOW_DIR)/view_model.tcl
	@mkdir -p $(@D)
	@echo "views: timing model of $*"
	@VIEW_LIBS="$(call corner_libs,$*)" VIEW_DATABASE=$(BUILD_DIR)/6_final.odb VIEW_CORNER=$* \
	  VIEW_SDC=$(word 2,$^) VIEW_SPEF=$< VIEW_OUTPUT=$@.new \
	  $(VIEW_PNR) $(FLOW_DIR)/view_model.tcl > $(VIEWS_WORK)/model_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/model_$*.log; exit 1; }
	@mv $@.new $@
