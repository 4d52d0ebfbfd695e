# Revision B: the I/O ECO on revision A's final database

REVB_SDC     ?= eco/mirbat_scl.revb.sdc
REVB_COMMON  := $(COMMON) eco/revb_common.tcl
REVB_ECO     := $(BUILD)/revb/eco/$(DESIGN).odb
REVB_ANTENNA := $(BUILD)/revb/antenna/$(DESIGN).odb
REVB_DB      := $(BUILD)/revb/final/$(DESIGN).odb
REVB_GDS     := $(BUILD)/revb/final/$(DESIGN).gds
REVB_CHECKS  := revb-pins revb-r-inputs revb-instances revb-clock-tree

.PHONY: revb revb-eco revb-antenna revb-final revb-gds $(REVB_CHECKS) revb-own-checks revb-check-faults signoff-b

revb: $(REVB_DB) $(REVB_GDS)
revb-eco: $(REVB_ECO)
revb-antenna: $(REVB_ANTENNA)
revb-final: $(REVB_DB)
revb-gds: $(REVB_GDS)

# Runs one of revision B's OpenROAD stages with its log beside its results
define run_revb
	@echo "revb $(1): $(OPENROAD) eco/revb_$(1).tcl"
	@$(OPENROAD) eco/revb_$(1).tcl > $(@D)/revb_$(1).log 2>&1 || { tail -30 $(@D)/revb_$(1).log; exit 1; }
endef

$(BUILD)/revb/eco/inputs.sha: $(FINAL) FORCE
	$(call hash_inputs,,$(REVB_COMMON) flow/sram_routing.tcl eco/revb_eco.tcl $(FINAL))

$(REVB_ECO): $(BUILD)/revb/eco/inputs.sha
	$(call run_revb,eco)
	@grep -E '^(tile pins|repeater stations|repeaters|ECO):' $(@D)/revb_eco.log
	@grep -E 'DRT-0199' $(@D)/revb_eco.log | tail -1

$(BUILD)/revb/antenna/inputs.sha: $(REVB_ECO) FORCE
	$(call hash_inputs,,$(REVB_COMMON) flow/sram_routing.tcl eco/revb_antenna.tcl $(REVB_ECO))

$(REVB_ANTENNA): $(BUILD)/revb/antenna/inputs.sha
	$(call run_revb,antenna)
	@grep -E '^antenna' $(@D)/revb_antenna.log

# The final stage also writes the slow and fast SPEF beside the database,
# and the tile stream's paths into $(BUILD)/revb
$(BUILD)/revb/final/inputs.sha: $(REVB_ANTENNA) FORCE
	$(call hash_inputs,,$(REVB_COMMON) eco/revb_final.tcl $(SDC) $(REVB_SDC) $(REVB_ANTENNA))

$(REVB_DB): $(BUILD)/revb/final/inputs.sha
	$(call run_revb,final)
	@head -4 $(@D)/timing.rpt

# GDS streamed by KLayout from B's final DEF, as for revision A
$(BUILD)/revb/final/gds.sha: $(REVB_DB) FORCE
	$(call hash_inputs,,flow/gds.py $(BUILD)/revb/final/$(DESIGN).def)

$(REVB_GDS): $(BUILD)/revb/final/gds.sha
	@echo "revb gds: klayout -zz -r flow/gds.py"
	@klayout -zz -r flow/gds.py -rd top=$(DESIGN) -rd def_file=$(BUILD)/revb/final/$(DESIGN).def \
	  -rd gds_file=$@.partial -rd map_file=$(KIT_MAP) -rd lef_files="$(KIT_LEFS)" \
	  -rd cell_gds_files="$(KIT_GDS)" > $(BUILD)/revb/final/gds.log 2>&1 || { tail -20 $(BUILD)/revb/final/gds.log; exit 1; }
	@mv $@.partial $@
	@tail -1 $(BUILD)/revb/final/gds.log

# Revision B's own checks, run every time they are asked for
revb-pins: $(REVB_DB)
	@REVB_PINS_DB=$(REVB_DB) REVB_PINS_REFERENCE=$(FINAL) $(OPENROAD) scripts/revb_pins.tcl

revb-r-inputs: $(REVB_DB)
	@REVB_R_DB=$(REVB_DB) REVB_R_SPEF=$(BUILD)/revb/final/$(DESIGN).slow.spef $(OPENROAD) scripts/revb_r_inputs.tcl

revb-instances: $(REVB_DB)
	@REVB_INSTANCES_DB=$(REVB_DB) REVB_INSTANCES_REFERENCE=$(FINAL) $(OPENROAD) scripts/revb_instances.tcl

# Revision A's clock figures, measured in a session of their own
REVB_CLOCK_A := $(BUILD)/revb/clock_a.txt

$(REVB_CLOCK_A): $(FINAL) $(BUILD)/final/$(DESIGN).slow.spef $(REVB_COMMON) scripts/revb_clock_tree.tcl
	@mkdir -p $(@D)
	@REVB_CLOCK_REFERENCE=1 REVB_CLOCK_DB=$(FINAL) REVB_CLOCK_SPEF=$(BUILD)/final/$(DESIGN).slow.spef \
	  REVB_CLOCK_FIGURES=$@ $(OPENROAD) scripts/revb_clock_tree.tcl

revb-clock-tree: $(REVB_DB) $(REVB_CLOCK_A)
	@REVB_CLOCK_DB=$(REVB_DB) REVB_CLOCK_SPEF=$(BUILD)/revb/final/$(DESIGN).slow.spef \
	  REVB_CLOCK_FIGURES=$(REVB_CLOCK_A) $(OPENROAD) scripts/revb_clock_tree.tcl

revb-own-checks: $(REVB_DB)
	@failed=""; for check in $(REVB_CHECKS); do \
	  echo "== $$check"; $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	echo "revision B's own checks failed:$${failed:- none}"; test -z "$$failed"

# Each own check on a bad input, where it must fail: revision A's database
# as B's, revision A's constraints, bars of 0.1%, and the fast corner's
# parasitics read as the slow corner's
revb-check-faults: $(REVB_DB) $(REVB_CLOCK_A)
	@passed=""; \
	echo "== revb-pins, revision A's database as B's"; \
	REVB_PINS_DB=$(FINAL) REVB_PINS_REFERENCE=$(FINAL) $(OPENROAD) scripts/revb_pins.tcl && passed="$$passed revb-pins"; \
	echo "== revb-r-inputs, revision A's constraints"; \
	REVB_R_DB=$(REVB_DB) REVB_R_SPEF=$(BUILD)/revb/final/$(DESIGN).slow.spef REVB_R_SDC=$(SDC) \
	  $(OPENROAD) scripts/revb_r_inputs.tcl && passed="$$passed revb-r-inputs"; \
	echo "== revb-instances, bars of 0.1%"; \
	REVB_INSTANCES_DB=$(REVB_DB) REVB_INSTANCES_REFERENCE=$(FINAL) REVB_CHANGED_PCT=0.1 REVB_MOVED_PCT=0.1 \
	  $(OPENROAD) scripts/revb_instances.tcl && passed="$$passed revb-instances"; \
	echo "== revb-clock-tree, fast parasitics read as slow"; \
	REVB_CLOCK_DB=$(REVB_DB) REVB_CLOCK_SPEF=$(BUILD)/revb/final/$(DESIGN).fast.spef \
	  REVB_CLOCK_FIGURES=$(REVB_CLOCK_A) $(OPENROAD) scripts/revb_clock_tree.tcl && passed="$$passed revb-clock-tree"; \
	echo "checks that did not fail on their bad input:$${passed:- none}"; test -z "$$passed"

# Sign-off of revision B, then its own checks, as for revision A
signoff-b: $(REVB_GDS)
	@mkdir -p $(BUILD)/signoff
	@signoff run signoff/$(DESIGN)_b.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$(DESIGN)_b -D build=$(BUILD) $(SIGNOFF_ARGS) \
	  | tee $(BUILD)/signoff/$(DESIGN)_b.log; echo $${PIPESTATUS[0]} > $(BUILD)/signoff/$(DESIGN)_b.status
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) revb-own-checks; own=$$?; \
	  test "$$(cat $(BUILD)/signoff/$(DESIGN)_b.status)" = 0 && test $$own = 0
