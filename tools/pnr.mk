# ----------------------------------------------------------------------------
# pnr.mk    Layout rules: netlist to placed database with laypnr
# ----------------------------------------------------------------------------

LAYPNR      ?= laypnr
OPENROAD    ?= openroad
PNR_DIR     := $(BUILD)/pnr
PNR_NETLIST ?= $(BUILD)/synth/bta.v
PNR_SDC     ?= constraints/bta_func.sdc
PNR_PINS    := flow/bta.pins
PNR_THREADS ?= $(THREADS)

# laypnr's own command, and its report, for the layer range of single nets.
PNR_NET_LAYERS        := set_net_routing -layers
PNR_NET_LAYERS_REPORT := report_net_routing

export PNR_DIR PNR_NETLIST PNR_SDC PNR_PINS PNR_THREADS PNR_NET_LAYERS PNR_NET_LAYERS_REPORT

.PHONY: floorplan place cts route gds final clock-report check-floorplan dfm check-bad equivalence-place pnr-inputs

# ============================================================================
# Stages
# ============================================================================

# Each stage reads the database of the one before and writes its own .odb
# and .def. Its stamp changes only with the content of its own inputs, so a
# stage is redone when those or an earlier stage change.
pnr-inputs:

# stage name, script, previous stage, further inputs
define pnr_stage
$(PNR_DIR)/$(1).stamp: pnr-inputs $(4)
	@mkdir -p $(PNR_DIR)
	@scripts/stamp.sh $$@ flow/common.tcl flow/$(2).tcl $(4)

$(PNR_DIR)/$(1).odb: $(PNR_DIR)/$(1).stamp $(if $(3),$(PNR_DIR)/$(3).odb)
	set -o pipefail; $(LAYPNR) -exit flow/$(2).tcl 2>&1 | tee $(PNR_DIR)/$(1).log
endef

$(eval $(call pnr_stage,setup,setup,,$(PNR_NETLIST) $(PNR_SDC)))
$(eval $(call pnr_stage,floorplan,floorplan,setup,))
$(eval $(call pnr_stage,macros,macros,floorplan,))
$(eval $(call pnr_stage,pins,pins,macros,$(PNR_PINS)))
$(eval $(call pnr_stage,pdn,pdn,pins,))
$(eval $(call pnr_stage,scan_swap,scan_swap,pdn,))
$(eval $(call pnr_stage,global_place,place,scan_swap,))
$(eval $(call pnr_stage,scan_stitch,scan_stitch,global_place,))
$(eval $(call pnr_stage,place,place_repair,scan_stitch,))
$(eval $(call pnr_stage,cts,cts,place,flow/corners.tcl))

# Outline, macros, pins and power grid.
floorplan: $(PNR_DIR)/pdn.odb

# Scan, placement, stitching, repair and the picture.
place: $(PNR_DIR)/place.odb $(PNR_DIR)/bta_place.png

# Clock tree, timing repair at ss and ff.
cts: $(PNR_DIR)/cts.odb

# The pin-order file is generated from the port tables.
$(PNR_PINS): doc/interface.rst flow/make_pins.tcl
	tclsh flow/make_pins.tcl doc/interface.rst $@

# ============================================================================
# Picture
# ============================================================================

# OpenROAD draws the placed DEF; it cannot read the database of laypnr.
$(PNR_DIR)/bta_place.png: $(PNR_DIR)/place.odb flow/draw.tcl
	set -o pipefail; QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/draw.tcl 2>&1 \
	    | tee $(PNR_DIR)/draw.log
	@test -s $@

# ============================================================================
# Checks
# ============================================================================

check-floorplan: $(PNR_DIR)/place.odb
	set -o pipefail; $(LAYPNR) -exit scripts/check_floorplan.tcl 2>&1 | tee $(PNR_DIR)/check_floorplan.log

dfm: $(PNR_DIR)/place.odb
	set -o pipefail; $(LAYPNR) -exit scripts/dfm_count.tcl 2>&1 | tee $(PNR_DIR)/dfm_count.log

# Each check must fail on its faulty input: a DEF with one south pin moved
# out of order, and a database with a shape on a reserved track and a padded
# cell pushed against its neighbour.
check-bad: $(PNR_DIR)/place.odb
	set -o pipefail; $(LAYPNR) -exit flow/bad_inputs.tcl 2>&1 | tee $(PNR_DIR)/bad_inputs.log
	@if CHECK_DEF=$(PNR_DIR)/bad/pin_moved.def $(LAYPNR) -exit scripts/check_floorplan.tcl \
	    > $(PNR_DIR)/bad/check_floorplan.log 2>&1; then \
	    echo "check_floorplan passed a DEF with a pin moved" >&2; exit 1; fi
	@grep -F 'FLOORPLAN CHECK FAILED' $(PNR_DIR)/bad/check_floorplan.log
	@if CHECK_DB=$(PNR_DIR)/bad/supply_loose.odb $(LAYPNR) -exit scripts/check_floorplan.tcl \
	    > $(PNR_DIR)/bad/check_supply.log 2>&1; then \
	    echo "check_floorplan passed a database with a supply pin off its net" >&2; exit 1; fi
	@grep -F 'MISS  every supply pin on a supply net' $(PNR_DIR)/bad/check_supply.log
	@if DFM_DB=$(PNR_DIR)/bad/dfm_faults.odb $(LAYPNR) -exit scripts/dfm_count.tcl \
	    > $(PNR_DIR)/bad/dfm_count.log 2>&1; then \
	    echo "dfm_count passed a database with faults" >&2; exit 1; fi
	@grep -F 'DFM COUNT FAILED' $(PNR_DIR)/bad/dfm_count.log

# ============================================================================
# Equivalence of the placed netlist
# ============================================================================

equivalence-place: $(PNR_DIR)/place.odb
	$(MAKE) --no-print-directory eqcheck NETLIST=$(PNR_DIR)/place.v SYNTH_DIR=$(BUILD)/synth
