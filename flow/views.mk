# Hand-off views of revisions A and B

VIEW_CORNERS := slow typical fast
VIEW_MODES   := func scan_shift

# Revision B's final database and constraints come from the ECO. Both can
# be set on the command line, for example to try these rules on another
# database.
REVB_FINAL ?= $(BUILD)/revb/final
REVB_SDC   ?= eco/mirbat_scl.revb.sdc

.PHONY: views views-b pin-tables pin-tables-b check-pins check-pins-b check-models check-models-b

# The rules of one revision. Arguments: the suffix of its targets, its
# final folder, its SDC, its view folder and its pin table in doc/.
define view_rules
views$(1): $(addprefix $(4)/$(DESIGN).,gds lef v pg.v $(VIEW_MODES:%=%.sdc) $(VIEW_CORNERS:%=%.spef) $(VIEW_CORNERS:%=%.lib) pins.csv) check-pins$(1) check-models$(1)

$(4)/$(DESIGN).gds: $(2)/$(DESIGN).gds
	@mkdir -p $$(@D)
	@cp $$< $$@

# Slow and fast parasitics are written with the final database
$(4)/$(DESIGN).slow.spef $(4)/$(DESIGN).fast.spef: $(4)/$(DESIGN).%.spef: $(2)/$(DESIGN).odb
	@mkdir -p $$(@D)
	@cp $(2)/$(DESIGN).$$*.spef $$@

# Constraints, one session a mode. The func session also writes the
# abstract, the netlists and the typical parasitics, and its SDC, written
# last, stands for them.
$(4)/inputs.sha: $(2)/$(DESIGN).odb $(3) $(4)/$(DESIGN).slow.spef $(4)/$(DESIGN).fast.spef FORCE
	$$(call hash_inputs,,$(COMMON) flow/views.tcl $(3) $(2)/$(DESIGN).odb $(4)/$(DESIGN).slow.spef $(4)/$(DESIGN).fast.spef)

$(VIEW_MODES:%=$(4)/$(DESIGN).%.sdc): $(4)/$(DESIGN).%.sdc: $(4)/inputs.sha
	@echo "views $$*: $$(OPENROAD) flow/views.tcl"
	@VIEW_MODE=$$* VIEW_DB=$(2)/$(DESIGN).odb VIEW_SDC=$(3) VIEW_DIR=$(4) \
	  $$(OPENROAD) flow/views.tcl > $(4)/views.$$*.log 2>&1 || { tail -30 $(4)/views.$$*.log; exit 1; }

$(addprefix $(4)/$(DESIGN).,lef v pg.v typical.spef): $(4)/$(DESIGN).func.sdc ;

# One timing model a corner, each from its own session
$(VIEW_CORNERS:%=$(4)/inputs.%.sha): $(4)/inputs.%.sha: $(4)/$(DESIGN).%.spef $(4)/$(DESIGN).func.sdc FORCE
	$$(call hash_inputs,$$*,$(COMMON) flow/timing_model.tcl $(2)/$(DESIGN).odb $(4)/$(DESIGN).func.sdc $$<)

$(VIEW_CORNERS:%=$(4)/$(DESIGN).%.lib): $(4)/$(DESIGN).%.lib: $(4)/inputs.%.sha
	@echo "timing model $$*: $$(OPENROAD) flow/timing_model.tcl"
	@VIEW_CORNER=$$* VIEW_DB=$(2)/$(DESIGN).odb VIEW_DIR=$(4) \
	  $$(OPENROAD) flow/timing_model.tcl > $(4)/timing_model.$$*.log 2>&1 || { tail -30 $(4)/timing_model.$$*.log; exit 1; }

# The three models must differ by corner: slow > typical > fast on every
# output and clock tree delay table (scripts/timing_models.py)
check-models$(1): $(VIEW_CORNERS:%=$(4)/$(DESIGN).%.lib)
	@python3 scripts/timing_models.py $$^ > $(4)/timing_models.log 2>&1 \
	  || { tail -22 $(4)/timing_models.log; echo "check-models$(1): the models of $(4) are not ordered by corner"; exit 1; }
	@cat $(4)/timing_models.log

# Pin order, as a CSV view and as the table that doc/integration.rst
# includes. The table names its database by its place in a default build.
$(4)/pins.sha: $(2)/$(DESIGN).odb FORCE
	$$(call hash_inputs,,flow/pin_table.tcl $(2)/$(DESIGN).odb)

$(4)/$(DESIGN).pins.csv: $(4)/pins.sha
	@echo "pin table: $$(OPENROAD) flow/pin_table.tcl"
	@PIN_TABLE_DB=$(2)/$(DESIGN).odb PIN_TABLE_SOURCE=$(patsubst $(BUILD)/%,build/%,$(2))/$(DESIGN).odb \
	  PIN_TABLE_TARGET=pin-tables$(1) PIN_TABLE_DIR=$(4) \
	  $$(OPENROAD) flow/pin_table.tcl > $(4)/pin_table.log 2>&1 || { tail -30 $(4)/pin_table.log; exit 1; }
	@tail -1 $(4)/pin_table.log

$(4)/pins.inc: $(4)/$(DESIGN).pins.csv ;

pin-tables$(1): $(4)/pins.inc
	@cp $$< $(5)
	@echo "$(5) written from $(2)/$(DESIGN).odb"

check-pins$(1): $(4)/pins.inc
	@diff -u $(5) $$< > $(4)/pins.diff \
	  || { head -30 $(4)/pins.diff; echo "check-pins$(1): $(5) differs from the pins of $(2)/$(DESIGN).odb"; exit 1; }
	@echo "check-pins$(1): $(5) matches $(2)/$(DESIGN).odb"
endef

$(eval $(call view_rules,,$(BUILD)/final,$(SDC),$(BUILD)/views/a,doc/pins_a.inc))
$(eval $(call view_rules,-b,$(REVB_FINAL),$(REVB_SDC),$(BUILD)/views/b,doc/pins_b.inc))
