# Hand-off views of the final database

VIEWS        := $(BUILD)/views
VIEW_CORNERS := slow typical fast
VIEW_MODELS  := $(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN).%.lib)
FINAL_SPEF   := $(BUILD)/final/$(DESIGN).slow.spef $(BUILD)/final/$(DESIGN).fast.spef

.PHONY: views

views: $(addprefix $(VIEWS)/$(DESIGN).,gds lef v pg.v sdc slow.spef typical.spef fast.spef) $(VIEW_MODELS)

$(VIEWS)/$(DESIGN).gds: $(GDS)
	@mkdir -p $(@D)
	@cp $< $@

# Slow and fast parasitics come with the final database
$(FINAL_SPEF): $(FINAL) ;

$(VIEWS)/$(DESIGN).slow.spef $(VIEWS)/$(DESIGN).fast.spef: $(VIEWS)/$(DESIGN).%.spef: $(BUILD)/final/$(DESIGN).%.spef
	@mkdir -p $(@D)
	@cp $< $@

# Abstract, netlists, constraints and typical parasitics from one session.
# The parasitics are written last and stand for the rest.
$(VIEWS)/inputs.sha: $(FINAL) $(FINAL_SPEF) FORCE
	$(call hash_inputs,,$(COMMON) flow/views.tcl $(SDC) $(FINAL) $(FINAL_SPEF))

$(VIEWS)/$(DESIGN).typical.spef: $(VIEWS)/inputs.sha
	$(call run_openroad,views)

$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).pg.v $(VIEWS)/$(DESIGN).sdc: $(VIEWS)/$(DESIGN).typical.spef ;

# One timing model a corner, each from its own session
$(VIEW_CORNERS:%=$(VIEWS)/inputs.%.sha): $(VIEWS)/inputs.%.sha: $(VIEWS)/$(DESIGN).%.spef FORCE
	$(call hash_inputs,$*,$(COMMON) flow/timing_model.tcl $(SDC) $(FINAL) $<)

$(VIEW_MODELS): $(VIEWS)/$(DESIGN).%.lib: $(VIEWS)/inputs.%.sha
	@echo "timing model $*: $(OPENROAD) flow/timing_model.tcl"
	@MODEL_CORNER=$* $(OPENROAD) flow/timing_model.tcl > $(@D)/timing_model.$*.log 2>&1 \
	  || { tail -30 $(@D)/timing_model.$*.log; exit 1; }
