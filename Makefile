# Mirbat-SCL implementation flow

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
GROUTE    := $(BUILD)/groute/$(DESIGN).odb

COMMON := flow/common.tcl
SDC    := constraints/mirbat_scl.sdc

.PHONY: all synth floorplan scan pdn place groute check-floorplan channel-routing \
        utilization synth-units ci-flow clean-flow FORCE

all: place

synth: $(SYNTH)
floorplan: $(FLOORPLAN)
scan: $(SCAN)
pdn: $(PDN)
place: $(PLACE)
groute: $(GROUTE)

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

$(BUILD)/groute/inputs.sha: $(PLACE) FORCE
	$(call hash_inputs,,$(COMMON) flow/groute.tcl $(PLACE))

$(GROUTE): $(BUILD)/groute/inputs.sha
	$(call run_openroad,groute)

# Checks and measures, run every time they are asked for
check-floorplan: $(PLACE)
	@CHECK_SCAN_DB=$(SCAN) CHECK_PLACE_DB=$(PLACE) $(OPENROAD) scripts/check_floorplan.tcl

channel-routing: $(GROUTE)
	@CHANNEL_DB=$(GROUTE) CHANNEL_GUIDES=$(BUILD)/groute/$(DESIGN).guide $(OPENROAD) scripts/channel_routing.tcl

utilization: $(SCAN)
	@UTILIZATION_DB=$(SCAN) $(OPENROAD) scripts/utilization.tcl

synth-units: FORCE
	@mkdir -p $(BUILD)/synth-units
	@SYNTH_DIR=$(BUILD)/synth-units SYNTH_HIERARCHY=1 $(YOSYS) -q -l $(BUILD)/synth-units/synth.log -c flow/synth.tcl > /dev/null
	@cat $(BUILD)/synth-units/units.txt

# CI: the flow through placement fails on a constraint that matches
# nothing or a check_setup complaint (unconstrained endpoints among them),
# and the floorplan check on an illegal macro or an unconnected supply pin.
ci-flow: place check-floorplan

clean-flow:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/scan $(BUILD)/pdn $(BUILD)/place $(BUILD)/groute $(BUILD)/synth-units

include tests/tests.mk
