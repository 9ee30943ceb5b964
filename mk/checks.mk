# ----------------------------------------------------------------------------
# checks.mk    the project's own checks beside sign-off
# ----------------------------------------------------------------------------

CHECKS          := $(BUILD)/checks
CHECK_OPENROAD  := openroad -no_init -exit -threads 2
CHECK_STAGES    ?= cts final
CHECK_MODES     ?= func shift
CHECK_CORNERS   ?= SS FF
VT_INPUT        ?= $(BUILD)/final/$(DESIGN).odb
RESERVED_INPUT  ?= $(BUILD)/final/$(DESIGN).odb
SCAN_NETLIST    ?= $(BUILD)/final/$(DESIGN).v
SCAN_CHAINS     ?= $(BUILD)/place/scan_chains.rpt

.PHONY: check-fourstate check-scan check-reserved check-clocks check-vt

# ---------------------------------------------------------------- RTL
check-fourstate:
	scripts/fourstate.sh

# ---------------------------------------------------------------- netlist
check-scan:
	SCAN_NETLIST=$(SCAN_NETLIST) SCAN_CHAINS=$(SCAN_CHAINS) scripts/scan_shift.sh

check-vt:
	@mkdir -p $(CHECKS)
	VT_INPUT=$(VT_INPUT) $(CHECK_OPENROAD) -log $(CHECKS)/vt_share.log scripts/vt_share.tcl

# ---------------------------------------------------------------- layout
# The check must also reject a copy of the database with one wire on a
# reserved track.
check-reserved:
	@mkdir -p $(CHECKS)/bad
	RESERVED_INPUT=$(RESERVED_INPUT) $(CHECK_OPENROAD) -log $(CHECKS)/reserved_m7.log \
	    scripts/check_reserved_m7.tcl
	RESERVED_SOURCE=$(RESERVED_INPUT) RESERVED_BAD=$(CHECKS)/bad/reserved_m7_wire.odb \
	    $(CHECK_OPENROAD) -log $(CHECKS)/bad/reserved_m7_wire.log tests/cases/reserved_m7_wire.tcl
	@if RESERVED_INPUT=$(CHECKS)/bad/reserved_m7_wire.odb RESERVED_REPORT=$(CHECKS)/bad/reserved_m7.rpt \
	    $(CHECK_OPENROAD) -log $(CHECKS)/bad/reserved_m7.log scripts/check_reserved_m7.tcl > /dev/null; then \
	    echo "RESERVED M7 FAIL: the wire on a reserved track was not found"; exit 1; \
	fi
	@echo "reserved: the copy with a wire on a reserved track is rejected"

# One session for each stage, mode and corner, so no figure mixes corners
check-clocks:
	@mkdir -p $(CHECKS)/clocks
	@status=0; \
	for stage in $(CHECK_STAGES); do \
	    for mode in $(CHECK_MODES); do \
	        for corner in $(CHECK_CORNERS); do \
	            CLOCK_INPUT=$(BUILD)/$$stage/$(DESIGN).odb CLOCK_MODE=$$mode CLOCK_CORNER=$$corner \
	            CLOCK_REPORT=$(CHECKS)/clocks/$${stage}_$${mode}_$${corner}.rpt \
	            $(CHECK_OPENROAD) -log $(CHECKS)/clocks/$${stage}_$${mode}_$${corner}.log \
	                scripts/clock_report.tcl > /dev/null || status=1; \
	            grep -h -E '^CLOCKS (PASS|FAIL)' $(CHECKS)/clocks/$${stage}_$${mode}_$${corner}.log \
	                | sed "s/^/$$stage $$mode $$corner: /"; \
	        done; \
	    done; \
	done; \
	cat $(CHECKS)/clocks/*.rpt > $(CHECKS)/clock_report.rpt 2> /dev/null; \
	exit $$status
