# Mirbat-SCL implementation flow

SHELL        := bash
DESIGN       := mirbat_scl
H_TAPS       ?= 2
ABC_DELAY_PS ?= 10000
BUILD        ?= build
RTL_FILES    ?= $(sort $(wildcard rtl/*.sv))

YOSYS    ?= yosys
OPENROAD ?= openroad -exit -no_init -threads 8

export PDK_ROOT BUILD H_TAPS ABC_DELAY_PS RTL_FILES

SYNTH     := $(BUILD)/synth/$(DESIGN).v
FLOORPLAN := $(BUILD)/floorplan/$(DESIGN).odb
SCAN      := $(BUILD)/scan/$(DESIGN).odb
PDN       := $(BUILD)/pdn/$(DESIGN).odb
PLACE     := $(BUILD)/place/$(DESIGN).odb
STITCH    := $(BUILD)/scan_stitch/$(DESIGN).odb
CTS       := $(BUILD)/cts/$(DESIGN).odb
GROUTE    := $(BUILD)/groute/$(DESIGN).odb
DROUTE    := $(BUILD)/droute/$(DESIGN).odb
ECO       := $(BUILD)/eco/$(DESIGN).odb
ANTENNA   := $(BUILD)/antenna/$(DESIGN).odb
TOUCHUP   := $(BUILD)/touchup/$(DESIGN).odb
FINAL     := $(BUILD)/final/$(DESIGN).odb
GDS       := $(BUILD)/final/$(DESIGN).gds

COMMON := flow/common.tcl
SDC    := constraints/mirbat_scl.sdc
export SDC_FILE = $(SDC)

# Revision A's layout is the base layout, the RTL at 9c6c793 built by this
# flow up to detailed routing in $(BUILD)/base, with the logic ECO of the
# current RTL (eco/logic_eco.tcl) on it; the ECO, antenna and final stages
# then run on that. The base's RTL and constraints are the current ones
# with eco/base_9c6c793.patch applied, in $(BUILD)/base_src. The stages of
# $(BUILD) from floorplan to detailed routing build the current RTL from
# scratch, as CI does up to scan stitching; the signed-off layout doesn't
# use them.
BASE_BUILD     := $(BUILD)/base
BASE_SRC       := $(BUILD)/base_src
BASE_RTL_FILES  = $(patsubst rtl/%,$(BASE_SRC)/rtl/%,$(RTL_FILES))
BASE_SDC       := $(BASE_SRC)/constraints/mirbat_scl.sdc
BASE_SYNTH     := $(BASE_BUILD)/synth/$(DESIGN).v
BASE_SCAN      := $(BASE_BUILD)/scan/$(DESIGN).odb
BASE_PLACE     := $(BASE_BUILD)/place/$(DESIGN).odb
BASE_STITCH    := $(BASE_BUILD)/scan_stitch/$(DESIGN).odb
BASE_CTS       := $(BASE_BUILD)/cts/$(DESIGN).odb
BASE_GROUTE    := $(BASE_BUILD)/groute/$(DESIGN).odb
BASE_DROUTE    := $(BASE_BUILD)/droute/$(DESIGN).odb
LOGIC_ECO      := $(BUILD)/logic_eco/$(DESIGN).odb

.PHONY: all synth floorplan scan pdn place scan-stitch cts groute droute logic-eco base-src eco antenna touchup final gds check-floorplan channel-routing \
        clock-tree band-wires r-inputs layout-picture check-floorplan-rtl \
        utilization synth-units ci-flow clean-flow signoff own-checks FORCE

all: place

# Revision B's stages and checks, whose names the rules below use
include eco/revb.mk

synth: $(SYNTH)
floorplan: $(FLOORPLAN)
scan: $(SCAN)
pdn: $(PDN)
place: $(PLACE)
scan-stitch: $(STITCH)
cts: $(CTS)
groute: $(GROUTE)
droute: $(DROUTE)
logic-eco: $(LOGIC_ECO)
eco: $(ECO)
antenna: $(ANTENNA)
touchup: $(TOUCHUP)
final: $(FINAL) $(GDS)
gds: $(GDS)
layout-picture: runs/layout.png runs/placement.png runs/layout_b.png

# Each stage keeps a hash of everything it reads in inputs.sha, rewritten
# only when the hash changes. A stage therefore reruns when the content of
# a script, source, setting or earlier result changes, and never for a date
# alone, and a rerun that gives the same result stops there.
define hash_inputs
	@mkdir -p $(@D)
	@{ echo '$(1)'; sha256sum $(2); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs one OpenROAD stage with its log beside its results
define run_openroad
	@echo "$(1): $(OPENROAD) flow/$(1).tcl"
	@$(OPENROAD) flow/$(1).tcl > $(@D)/$(1).log 2>&1 || { tail -30 $(@D)/$(1).log; exit 1; }
endef

$(BUILD)/synth/inputs.sha: FORCE
	$(call hash_inputs,$(H_TAPS) $(ABC_DELAY_PS) $(RTL_FILES),flow/synth.tcl $(RTL_FILES))

$(SYNTH): $(BUILD)/synth/inputs.sha
	@echo "synth: $(YOSYS) -c flow/synth.tcl"
	@SYNTH_DIR=$(@D) $(YOSYS) -q -l $(@D)/synth.log -c flow/synth.tcl > /dev/null || { tail -30 $(@D)/synth.log; exit 1; }
	@cat $(@D)/summary.txt

$(BUILD)/floorplan/inputs.sha: $(SYNTH) FORCE
	$(call hash_inputs,,$(COMMON) flow/floorplan.tcl $(SYNTH))

$(FLOORPLAN): $(BUILD)/floorplan/inputs.sha
	$(call run_openroad,floorplan)

$(BUILD)/scan/inputs.sha: $(FLOORPLAN) FORCE
	$(call hash_inputs,,$(COMMON) flow/scan.tcl $(FLOORPLAN))

$(SCAN): $(BUILD)/scan/inputs.sha
	$(call run_openroad,scan)

$(BUILD)/pdn/inputs.sha: $(SCAN) FORCE
	$(call hash_inputs,,$(COMMON) flow/pdn.tcl $(SCAN))

$(PDN): $(BUILD)/pdn/inputs.sha
	$(call run_openroad,pdn)

$(BUILD)/place/inputs.sha: $(PDN) FORCE
	$(call hash_inputs,,$(COMMON) flow/place.tcl $(SDC) $(PDN))

$(PLACE): $(BUILD)/place/inputs.sha
	$(call run_openroad,place)
	@cat $(@D)/timing.rpt | head -8

$(BUILD)/scan_stitch/inputs.sha: $(PLACE) FORCE
	$(call hash_inputs,,$(COMMON) flow/scan_stitch.tcl $(SDC) $(PLACE))

$(STITCH): $(BUILD)/scan_stitch/inputs.sha
	$(call run_openroad,scan_stitch)
	@grep '^chain' $(@D)/scan_stitch.log
	@head -4 $(@D)/timing.rpt

$(BUILD)/cts/inputs.sha: $(STITCH) FORCE
	$(call hash_inputs,,$(COMMON) flow/cts.tcl $(SDC) $(STITCH))

$(CTS): $(BUILD)/cts/inputs.sha
	$(call run_openroad,cts)
	@head -4 $(@D)/timing.rpt

$(BUILD)/groute/inputs.sha: $(CTS) FORCE
	$(call hash_inputs,,$(COMMON) flow/sram_routing.tcl flow/groute.tcl $(SDC) $(CTS))

$(GROUTE): $(BUILD)/groute/inputs.sha
	$(call run_openroad,groute)
	@grep -A10 'Final congestion report' $(@D)/groute.log | tail -3
	@head -4 $(@D)/timing.rpt

$(BUILD)/droute/inputs.sha: $(GROUTE) FORCE
	$(call hash_inputs,,$(COMMON) flow/droute.tcl $(SDC) $(GROUTE))

$(DROUTE): $(BUILD)/droute/inputs.sha
	$(call run_openroad,droute)
	@grep -E 'DRT-0199|Number of violations' $(@D)/droute.log | tail -2
	@grep -i 'net violations' $(@D)/antenna.rpt || true

# The base: its sources, then each of its stages by this Makefile in
# $(BUILD)/base. The stages' content hashes decide what runs.
base-src:
	@rm -rf $(BASE_SRC).new && mkdir -p $(BASE_SRC).new/constraints
	@cp -r rtl $(BASE_SRC).new/ && cp $(SDC) $(BASE_SRC).new/constraints/
	@patch -s -p1 -d $(BASE_SRC).new < eco/base_9c6c793.patch || { echo "eco/base_9c6c793.patch does not apply"; exit 1; }
	@rm -rf $(BASE_SRC) && mv $(BASE_SRC).new $(BASE_SRC)

define base_make
	@$(MAKE) --no-print-directory base-src
	@echo "base $(1):"
	@$(MAKE) --no-print-directory $(1) BUILD=$(BASE_BUILD) RTL_FILES="$(BASE_RTL_FILES)" SDC=$(BASE_SDC)
endef

$(BASE_SYNTH): FORCE
	$(call base_make,synth)
$(BASE_STITCH): FORCE
	$(call base_make,scan-stitch)
$(BASE_CTS): FORCE
	$(call base_make,cts)
$(BASE_GROUTE): FORCE
	$(call base_make,groute)
$(BASE_DROUTE): FORCE
	$(call base_make,droute)

# The logic ECO on the base's detailed route
$(BUILD)/logic_eco/inputs.sha: $(BASE_DROUTE) $(BASE_SYNTH) $(SYNTH) FORCE
	$(call hash_inputs,,$(COMMON) flow/sram_routing.tcl eco/logic_eco.tcl eco/logic_eco.py $(BASE_DROUTE) $(BASE_SYNTH) $(SYNTH))

$(LOGIC_ECO): $(BUILD)/logic_eco/inputs.sha
	@echo "logic eco: $(OPENROAD) eco/logic_eco.tcl"
	@LOGIC_ECO_BASE=$(BASE_DROUTE) LOGIC_ECO_BASE_NETLIST=$(BASE_SYNTH) $(OPENROAD) eco/logic_eco.tcl > $(@D)/logic_eco.log 2>&1 \
	  || { tail -30 $(@D)/logic_eco.log; exit 1; }
	@grep -E '^logic ECO: [0-9]' $(@D)/logic_eco.log
	@grep -E 'DRT-0199|Number of violations' $(@D)/logic_eco.log | tail -1

# The ECO stage extracts the routed design in a session of its own, since
# extraction drops the router's patches from the database in memory. It
# runs two rounds: the first from the detailed route into eco1/, the
# second on the first's extracted wires into eco/, since the nets that a
# round changes are timed without wires until they are extracted again
# (runs/fortieth_run.rst). The first round reads the logic ECO's result.
$(BUILD)/eco/inputs.sha: $(LOGIC_ECO) FORCE
	$(call hash_inputs,,$(COMMON) flow/sram_routing.tcl flow/extract.tcl flow/eco.tcl $(SDC) $(LOGIC_ECO))

$(ECO): $(BUILD)/eco/inputs.sha
	@mkdir -p $(BUILD)/eco1
	@echo "eco: $(OPENROAD) flow/extract.tcl flow/eco.tcl, two rounds"
	@EXTRACT_STAGE=logic_eco $(OPENROAD) flow/extract.tcl > $(BUILD)/eco1/extract.log 2>&1 || { tail -30 $(BUILD)/eco1/extract.log; exit 1; }
	@ECO_SOURCE=logic_eco ECO_STAGE=eco1 $(OPENROAD) flow/eco.tcl > $(BUILD)/eco1/eco.log 2>&1 || { tail -30 $(BUILD)/eco1/eco.log; exit 1; }
	@head -4 $(BUILD)/eco1/before.rpt
	@grep -E 'DRT-0199|Number of violations' $(BUILD)/eco1/eco.log | tail -1
	@EXTRACT_STAGE=eco1 $(OPENROAD) flow/extract.tcl > $(@D)/extract.log 2>&1 || { tail -30 $(@D)/extract.log; exit 1; }
	@ECO_SOURCE=eco1 ECO_STAGE=eco $(OPENROAD) flow/eco.tcl > $(@D)/eco.log 2>&1 || { tail -30 $(@D)/eco.log; exit 1; }
	@head -4 $(@D)/before.rpt
	@grep -E 'DRT-0199|Number of violations' $(@D)/eco.log | tail -1

$(BUILD)/antenna/inputs.sha: $(ECO) FORCE
	$(call hash_inputs,,$(COMMON) flow/antenna.tcl $(ECO) $(BUILD)/eco/drc.rpt)

$(ANTENNA): $(BUILD)/antenna/inputs.sha
	$(call run_openroad,antenna)
	@grep -E 'DRT-0199|Number of violations' $(@D)/antenna.log | tail -1
	@grep -E 'ANT-0002' $(@D)/antenna.log | tail -1

# The touch-up mends the nets that the antenna stage's extraction finds
# over a slew or capacitance limit, in a session after the extraction's
$(BUILD)/touchup/inputs.sha: $(ANTENNA) FORCE
	$(call hash_inputs,,$(COMMON) flow/sram_routing.tcl flow/extract.tcl flow/touchup.tcl $(SDC) $(ANTENNA))

$(TOUCHUP): $(BUILD)/touchup/inputs.sha
	@mkdir -p $(@D)
	@echo "touchup: $(OPENROAD) flow/extract.tcl flow/touchup.tcl"
	@EXTRACT_STAGE=antenna $(OPENROAD) flow/extract.tcl > $(@D)/extract.log 2>&1 || { tail -30 $(@D)/extract.log; exit 1; }
	$(call run_openroad,touchup)
	@grep -E '^touch-up' $(@D)/touchup.log
	@grep -E 'DRT-0199|Number of violations' $(@D)/touchup.log | tail -1

$(BUILD)/final/inputs.sha: $(TOUCHUP) FORCE
	$(call hash_inputs,,$(COMMON) flow/final.tcl $(SDC) $(TOUCHUP))

$(FINAL): $(BUILD)/final/inputs.sha
	$(call run_openroad,final)
	@head -4 $(@D)/timing.rpt

# GDS streamed by KLayout from the final DEF, with the kit's layouts
KIT_REF  = $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_LEFS = $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
           $(foreach size,1024x64 512x64 64x64,$(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_$(size)_c2_bm_bist.lef)
KIT_GDS  = $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
           $(foreach size,1024x64 512x64 64x64,$(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_$(size)_c2_bm_bist.gds)
KIT_MAP  = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map

$(BUILD)/final/gds.sha: $(FINAL) FORCE
	$(call hash_inputs,,flow/gds.py $(BUILD)/final/$(DESIGN).def)

$(GDS): $(BUILD)/final/gds.sha
	@echo "gds: klayout -zz -r flow/gds.py"
	@klayout -zz -r flow/gds.py -rd top=$(DESIGN) -rd def_file=$(BUILD)/final/$(DESIGN).def \
	  -rd gds_file=$@.partial -rd map_file=$(KIT_MAP) -rd lef_files="$(KIT_LEFS)" \
	  -rd cell_gds_files="$(KIT_GDS)" > $(BUILD)/final/gds.log 2>&1 || { tail -20 $(BUILD)/final/gds.log; exit 1; }
	@mv $@.partial $@
	@tail -1 $(BUILD)/final/gds.log

# Pictures of the routed layout and of the placement after the tree
runs/layout.png: $(FINAL) flow/layout_picture.py
	@echo "layout picture: openroad -python flow/layout_picture.py"
	@PICTURE_DB=$(FINAL) PICTURE_PNG=$@ $(OPENROAD) -python flow/layout_picture.py > $(BUILD)/final/picture.log 2>&1 \
	  || { tail -20 $(BUILD)/final/picture.log; exit 1; }

runs/layout_b.png: $(REVB_DB) flow/layout_picture.py
	@echo "layout picture of revision B: openroad -python flow/layout_picture.py"
	@PICTURE_DB=$(REVB_DB) PICTURE_PNG=$@ $(OPENROAD) -python flow/layout_picture.py > $(BUILD)/revb/final/picture.log 2>&1 \
	  || { tail -20 $(BUILD)/revb/final/picture.log; exit 1; }

runs/placement.png: $(BASE_CTS) flow/layout_picture.py
	@echo "placement picture: openroad -python flow/layout_picture.py"
	@PICTURE_DB=$(BASE_CTS) PICTURE_PNG=$@ $(OPENROAD) -python flow/layout_picture.py > $(BASE_BUILD)/cts/picture.log 2>&1 \
	  || { tail -20 $(BASE_BUILD)/cts/picture.log; exit 1; }

# Checks and measures, run every time they are asked for. The floorplan,
# utilization and channel checks read the base's stages, which revision
# A's layout came through; check-floorplan-rtl reads the current RTL's
# own placement, for CI.
check-floorplan: $(BASE_STITCH)
	@CHECK_SCAN_DB=$(BASE_SCAN) CHECK_PLACE_DB=$(BASE_PLACE) CHECK_STITCH_DB=$(BASE_STITCH) $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan-rtl: $(STITCH)
	@CHECK_SCAN_DB=$(SCAN) CHECK_PLACE_DB=$(PLACE) CHECK_STITCH_DB=$(STITCH) $(OPENROAD) scripts/check_floorplan.tcl

channel-routing: $(BASE_GROUTE)
	@CHANNEL_DB=$(BASE_GROUTE) CHANNEL_GUIDES=$(BASE_BUILD)/groute/$(DESIGN).guide $(OPENROAD) scripts/channel_routing.tcl

clock-tree: $(FINAL)
	@CLOCK_TREE_DB=$(FINAL) CLOCK_TREE_SPEF=$(BUILD)/final/$(DESIGN).slow.spef $(OPENROAD) scripts/clock_tree.tcl

band-wires: $(FINAL)
	@BAND_DB=$(FINAL) $(OPENROAD) scripts/band_wires.tcl

r-inputs: $(FINAL)
	@R_INPUTS_DB=$(FINAL) R_INPUTS_SPEF=$(BUILD)/final/$(DESIGN).slow.spef $(OPENROAD) scripts/r_inputs.tcl

utilization: $(BASE_STITCH)
	@UTILIZATION_DB=$(BASE_SCAN) $(OPENROAD) scripts/utilization.tcl

synth-units: FORCE
	@mkdir -p $(BUILD)/synth-units
	@SYNTH_DIR=$(BUILD)/synth-units SYNTH_HIERARCHY=1 $(YOSYS) -q -l $(BUILD)/synth-units/synth.log -c flow/synth.tcl > /dev/null
	@cat $(BUILD)/synth-units/units.txt

# Sign-off: revision A through the whole flow to GDS, revision B by the
# ECO on A's final database, the signoff command over every check of both
# levels, and the own checks of both. Each part runs whatever the one
# before it gave, and the target fails at the end if signoff failed at
# either level or any own check did. SIGNOFF_ARGS=--record writes
# runs/signoff.csv.
SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS ?=
OWN_CHECKS   := reset-xcheck scan-flush check-floorplan utilization channel-routing clock-tree band-wires r-inputs

signoff: $(GDS) $(REVB_GDS)
	@mkdir -p $(BUILD)/signoff
	@signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$(DESIGN) $(SIGNOFF_ARGS) \
	  | tee $(BUILD)/signoff/$(DESIGN).log; echo $${PIPESTATUS[0]} > $(BUILD)/signoff/$(DESIGN).status
	@signoff run signoff/$(DESIGN)_b.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$(DESIGN)_b -D build=$(BUILD) $(SIGNOFF_ARGS) \
	  | tee $(BUILD)/signoff/$(DESIGN)_b.log; echo $${PIPESTATUS[0]} > $(BUILD)/signoff/$(DESIGN)_b.status
	@$(MAKE) --no-print-directory own-checks; echo $$? > $(BUILD)/signoff/own.status
	@$(MAKE) --no-print-directory revb-own-checks; echo $$? > $(BUILD)/signoff/own_b.status
	@echo "== verdicts"; grep -h '^SIGNOFF' $(BUILD)/signoff/$(DESIGN).log $(BUILD)/signoff/$(DESIGN)_b.log; \
	  echo "own checks of revision A: $$(test $$(cat $(BUILD)/signoff/own.status) = 0 && echo passed || echo failed)"; \
	  echo "own checks of revision B: $$(test $$(cat $(BUILD)/signoff/own_b.status) = 0 && echo passed || echo failed)"; \
	  for status in $(DESIGN) $(DESIGN)_b own own_b; do test "$$(cat $(BUILD)/signoff/$$status.status)" = 0 || exit 1; done

own-checks: $(GDS)
	@failed=""; for check in $(OWN_CHECKS); do \
	  echo "== $$check"; $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	echo "own checks failed:$${failed:- none}"; test -z "$$failed"

reset-xcheck:
	@scripts/sim/reset_xcheck.sh

# The chains are the base's, which the layout kept
scan-flush: $(FINAL) $(BASE_STITCH)
	@FLUSH_ODB=$(FINAL) FLUSH_CHAINS=$(BASE_BUILD)/scan_stitch/chains.txt FLUSH_DIR=$(BUILD)/sim/scan_flush scripts/sim/scan_flush.sh

# CI: the flow through placement and scan stitching fails on a constraint
# that matches nothing or a check_setup complaint (unconstrained endpoints
# among them), and the floorplan check on an illegal macro, an unconnected
# supply pin or unbalanced scan chains.
ci-flow: scan-stitch check-floorplan-rtl

clean-flow:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/scan $(BUILD)/pdn $(BUILD)/place $(BUILD)/scan_stitch \
	  $(BUILD)/cts $(BUILD)/groute $(BUILD)/droute $(BUILD)/eco1 $(BUILD)/eco $(BUILD)/antenna $(BUILD)/touchup $(BUILD)/final $(BUILD)/synth-units $(BUILD)/views \
	  $(BUILD)/revb $(BUILD)/base $(BUILD)/base_src $(BUILD)/logic_eco

include flow/views.mk

include tests/tests.mk
