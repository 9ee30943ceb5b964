# ----------------------------------------------------------------------------
# Makefile    Skikda-MEE build, views, sign-off and checks
# ----------------------------------------------------------------------------

DESIGN      := skikda_mee
BUILD       ?= build
HASH_LANES  ?= 2
FLOW_HOME   ?= /opt/orfs/flow
LIB_DIR     ?= build/lib

# The final stage takes the routed database, or with FINAL_FROM=eco the
# first ECO round's, with FINAL_FROM=eco_shift the shift round's, or with
# FINAL_FROM=eco_last the last round's. The ECO rounds are closure stages
# that the current layout has not run.
FINAL_FROM  ?= route
export BUILD HASH_LANES FLOW_HOME LIB_DIR FINAL_FROM

YOSYS       ?= yosys
OPENROAD    ?= openroad -no_init -exit
SIGNOFF     ?= signoff
CONFIG      := signoff/$(DESIGN).toml
DRAIN_CONFIG := signoff/$(DESIGN)_drain.toml

RTL         := $(sort $(wildcard rtl/*.v))
SDC         := sdc/$(DESIGN)_func.sdc sdc/$(DESIGN)_shift.sdc
KIT_LIBS    := $(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: all synth floorplan place cts groute route eco eco_shift eco_last final views signoff model bench unit ci clean libs check-placed
.DELETE_ON_ERROR:

all: final

# ---------------------------------------------------------------- content stamps
# A stage reruns only when the bytes of its inputs change, whatever their
# dates. Each stamp is rewritten only when its hashes differ.
synth_inputs     := $(RTL) flow/setup.tcl flow/synth.tcl
floorplan_inputs := $(BUILD)/synth/$(DESIGN).v flow/setup.tcl flow/scan.tcl flow/floorplan.tcl flow/pdn.tcl $(SDC)
place_inputs     := $(BUILD)/floorplan/$(DESIGN).odb flow/setup.tcl flow/scan.tcl flow/place.tcl $(SDC)
cts_inputs       := $(BUILD)/place/$(DESIGN).odb flow/setup.tcl flow/clock.tcl flow/cts.tcl $(SDC)
groute_inputs    := $(BUILD)/cts/$(DESIGN).odb flow/setup.tcl flow/slow_nets.tcl flow/global_route.tcl $(SDC)
route_inputs     := $(BUILD)/groute/$(DESIGN).odb flow/setup.tcl flow/route.tcl $(SDC)
eco_repair_inputs := $(BUILD)/route/$(DESIGN).odb flow/setup.tcl flow/clock.tcl flow/slow_nets.tcl flow/eco_places.tcl flow/eco.tcl $(SDC)
eco_inputs       := $(BUILD)/eco/$(DESIGN).repaired.odb $(BUILD)/eco/places.txt $(BUILD)/route/drc.rpt flow/setup.tcl flow/eco_places.tcl flow/eco_route.tcl flow/eco_access_pins.txt $(SDC)
eco_shift_inputs := $(BUILD)/eco/$(DESIGN).odb flow/setup.tcl flow/clock.tcl flow/slow_nets.tcl flow/eco_places.tcl flow/eco.tcl flow/eco_route.tcl flow/eco_access_pins.txt $(SDC)
eco_last_inputs  := $(BUILD)/eco/$(DESIGN).odb $(BUILD)/eco/$(DESIGN).spef $(BUILD)/eco/drc.rpt flow/setup.tcl flow/eco_places.tcl flow/eco_last.tcl flow/eco_route.tcl flow/eco_access_pins.txt $(SDC)
final_inputs     := $(BUILD)/$(FINAL_FROM)/$(DESIGN).odb flow/setup.tcl flow/finish.tcl $(SDC)

$(BUILD)/%/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ echo "HASH_LANES $(HASH_LANES)"; sha256sum $($*_inputs); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The first ECO round's repair has a stamp of its own, so that a change to
# its routing alone reuses the repaired database.
$(BUILD)/%/repair.sha256: FORCE
	@mkdir -p $(@D)
	@{ echo "HASH_LANES $(HASH_LANES)"; sha256sum $($*_repair_inputs); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/floorplan/inputs.sha256: $(BUILD)/synth/$(DESIGN).v
$(BUILD)/place/inputs.sha256:     $(BUILD)/floorplan/$(DESIGN).odb
$(BUILD)/cts/inputs.sha256:       $(BUILD)/place/$(DESIGN).odb
$(BUILD)/groute/inputs.sha256:    $(BUILD)/cts/$(DESIGN).odb
$(BUILD)/route/inputs.sha256:     $(BUILD)/groute/$(DESIGN).odb
$(BUILD)/eco/repair.sha256:       $(BUILD)/route/$(DESIGN).odb
$(BUILD)/eco/inputs.sha256:       $(BUILD)/eco/$(DESIGN).repaired.odb
$(BUILD)/eco_shift/inputs.sha256: $(BUILD)/eco/$(DESIGN).odb
$(BUILD)/eco_last/inputs.sha256:  $(BUILD)/eco/$(DESIGN).odb
$(BUILD)/final/inputs.sha256:     $(BUILD)/$(FINAL_FROM)/$(DESIGN).odb

FORCE:

# ---------------------------------------------------------------- kit libraries
# The kit ships most Liberty files compressed, and the mappers read plain text.
libs: $(LIB_DIR)/.unpacked

$(LIB_DIR)/.unpacked:
	@mkdir -p $(LIB_DIR)
	@for file in $(KIT_LIBS)/asap7sc7p5t_*_[LS]*VT_[SFT][SFT]_nldm_*.lib*; do \
	    case $$file in \
	        *.gz) gunzip -c $$file > $(LIB_DIR)/$$(basename $$file .gz) ;; \
	        *)    cp $$file $(LIB_DIR)/ ;; \
	    esac; \
	done
	@touch $@

# ---------------------------------------------------------------- stages
synth:     $(BUILD)/synth/$(DESIGN).v
floorplan: $(BUILD)/floorplan/$(DESIGN).odb
place:     $(BUILD)/place/$(DESIGN).odb
cts:       $(BUILD)/cts/$(DESIGN).odb
groute:    $(BUILD)/groute/$(DESIGN).odb
route:     $(BUILD)/route/$(DESIGN).odb
eco:       $(BUILD)/eco/$(DESIGN).odb
eco_shift: $(BUILD)/eco_shift/$(DESIGN).odb
eco_last:  $(BUILD)/eco_last/$(DESIGN).odb
final:     $(BUILD)/final/$(DESIGN).odb

$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.sha256 | libs
	$(YOSYS) -q -l $(BUILD)/synth/synth.log -c flow/synth.tcl

$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/floorplan/inputs.sha256
	$(OPENROAD) -log $(BUILD)/floorplan/floorplan.log flow/floorplan.tcl

$(BUILD)/place/$(DESIGN).odb: $(BUILD)/place/inputs.sha256
	$(OPENROAD) -log $(BUILD)/place/place.log flow/place.tcl

$(BUILD)/cts/$(DESIGN).odb: $(BUILD)/cts/inputs.sha256
	$(OPENROAD) -log $(BUILD)/cts/cts.log flow/cts.tcl

$(BUILD)/groute/$(DESIGN).odb: $(BUILD)/groute/inputs.sha256
	$(OPENROAD) -log $(BUILD)/groute/groute.log flow/global_route.tcl

$(BUILD)/route/$(DESIGN).odb: $(BUILD)/route/inputs.sha256
	$(OPENROAD) -log $(BUILD)/route/route.log flow/route.tcl

# An ECO round repairs in one session and routes in another. The first
# round also repairs hold in shift mode, in a session of its own between
# the two, so that one routing serves both modes. Pins that the router finds
# without access (DRT-1231) are collected from its log, and their nets are
# routed again on the next of up to five attempts (eco-8 met a new such pin
# on each of its first two attempts, each in the router's third iteration).
define eco_repair
	ECO_MODE=$(1) $(OPENROAD) -log $(BUILD)/$(2)/eco.log flow/eco.tcl
	$(if $(3),ECO_MODE=$(3) $(OPENROAD) -log $(BUILD)/$(2)/eco_$(3).log flow/eco.tcl)
endef

define eco_routing
	rm -f $(BUILD)/$(2)/access_pins.txt
	for attempt in 1 2 3 4 5; do \
	    ECO_MODE=$(1) $(OPENROAD) -log $(BUILD)/$(2)/eco_route.log flow/eco_route.tcl && exit 0; \
	    grep -q DRT-1231 $(BUILD)/$(2)/eco_route.log || exit 1; \
	    grep -o 'Pin [^ ]* does not have access point' $(BUILD)/$(2)/eco_route.log \
	        | cut -d' ' -f2 >> $(BUILD)/$(2)/access_pins.txt; \
	done; exit 1
endef

$(BUILD)/eco/$(DESIGN).repaired.odb $(BUILD)/eco/places.txt &: $(BUILD)/eco/repair.sha256
	$(call eco_repair,func,eco,shift_hold)

$(BUILD)/eco/$(DESIGN).odb: $(BUILD)/eco/inputs.sha256
	$(call eco_routing,func,eco)

$(BUILD)/eco_shift/$(DESIGN).odb: $(BUILD)/eco_shift/inputs.sha256
	$(call eco_repair,shift,eco_shift)
	$(call eco_routing,shift,eco_shift)

# The last round: sizing and hold repair on the first round's routed
# database, hold in shift mode on the same changes, one routing of the
# changed nets.
$(BUILD)/eco_last/$(DESIGN).odb: $(BUILD)/eco_last/inputs.sha256
	ECO_MODE=last $(OPENROAD) -log $(BUILD)/eco_last/eco_last.log flow/eco_last.tcl
	ECO_MODE=last_shift $(OPENROAD) -log $(BUILD)/eco_last/eco_last_shift.log flow/eco_last.tcl
	$(call eco_routing,last,eco_last)

$(BUILD)/final/$(DESIGN).odb: $(BUILD)/final/inputs.sha256
	$(OPENROAD) -log $(BUILD)/final/final.log flow/finish.tcl

# ---------------------------------------------------------------- drain-order ECO
# The frozen design's RTL, tests and scripts stay as they are. The ECO's RTL
# and test change is a patch applied to a copy, whose synthesis gives the
# netlist that equivalence compares against. eco/drain_order.tcl makes the
# same change by hand on the routed database and routes the changed nets.
DRAIN       := $(BUILD)/drain
DRAIN_PATCH := eco/drain_order.patch
DRAIN_RTL   := $(patsubst rtl/%,$(DRAIN)/src/rtl/%,$(RTL))
DRAIN_TESTS := $(wildcard tb/*.sv tb/*.v tb/macros/*.v model/*.sv)

drain/synth_inputs := $(DRAIN_RTL) flow/setup.tcl flow/synth.tcl
drain/eco_inputs   := $(BUILD)/route/$(DESIGN).odb flow/setup.tcl eco/drain_order.tcl $(SDC)
drain/final_inputs := $(DRAIN)/eco/$(DESIGN).odb flow/setup.tcl flow/finish.tcl $(SDC)

$(DRAIN)/synth/inputs.sha256: $(DRAIN)/src/.patched
$(DRAIN)/eco/inputs.sha256:   $(BUILD)/route/$(DESIGN).odb
$(DRAIN)/final/inputs.sha256: $(DRAIN)/eco/$(DESIGN).odb

.PHONY: release-probes drain drain-src drain-lanes drain-views drain-checks drain-equiv signoff-frozen

$(DRAIN)/src/.patched: $(DRAIN_PATCH) $(RTL) $(DRAIN_TESTS)
	rm -rf $(DRAIN)/src
	mkdir -p $(DRAIN)/src
	cp -r rtl tb model $(DRAIN)/src/
	patch -d $(DRAIN)/src -p1 --quiet --no-backup-if-mismatch < $(DRAIN_PATCH)
	touch $@

$(DRAIN_RTL): $(DRAIN)/src/.patched

$(DRAIN)/synth/$(DESIGN).v: $(DRAIN)/synth/inputs.sha256 | libs
	SYNTH_DIR=$(DRAIN)/synth RTL_FILES="$(DRAIN_RTL)" \
	    $(YOSYS) -q -l $(DRAIN)/synth/synth.log -c flow/synth.tcl

# A pin without access point (DRT-1231) stops the router; its net loses
# its wires too on the next of up to five attempts.
$(DRAIN)/eco/$(DESIGN).odb: $(DRAIN)/eco/inputs.sha256
	rm -f $(DRAIN)/eco/access_pins.txt
	for attempt in 1 2 3 4 5; do \
	    $(OPENROAD) -log $(DRAIN)/eco/eco.log eco/drain_order.tcl && exit 0; \
	    grep -q DRT-1231 $(DRAIN)/eco/eco.log || exit 1; \
	    grep -o 'Pin [^ ]* does not have access point' $(DRAIN)/eco/eco.log \
	        | cut -d' ' -f2 >> $(DRAIN)/eco/access_pins.txt; \
	done; exit 1

$(DRAIN)/final/$(DESIGN).odb: $(DRAIN)/final/inputs.sha256
	BUILD=$(DRAIN) FINAL_FROM=eco $(OPENROAD) -log $(DRAIN)/final/final.log flow/finish.tcl

drain: $(DRAIN)/final/$(DESIGN).odb $(DRAIN)/synth/$(DESIGN).v

# A second equiv reference: the frozen synthesis with the ECO's change, for
# the lane accumulators that the resynthesis leaves undecided
$(DRAIN)/netlist/$(DESIGN).v: $(BUILD)/synth/$(DESIGN).v eco/drain_netlist.py
	@mkdir -p $(@D)
	python3 eco/drain_netlist.py $< $@

drain-equiv: drain $(DRAIN)/netlist/$(DESIGN).v
	$(SIGNOFF) run $(DRAIN_CONFIG) --only equiv -D reference=$(DRAIN)/netlist/$(DESIGN).v -j 6 \
	    --out $(BUILD)/signoff/drain_equiv_netlist

drain-src: $(DRAIN)/src/.patched

# The drain-order bench at two and four lanes: it must fail on the frozen
# RTL and pass on the patched copy.
drain-lanes: drain-src
	scripts/drain_lanes.sh

drain-views: drain
	BUILD=$(DRAIN) $(OPENROAD) -log $(DRAIN)/final/views.log flow/views.tcl
	for corner in $(VIEW_CORNERS); do \
	    BUILD=$(DRAIN) VIEW_CORNER=$$corner $(OPENROAD) -log $(DRAIN)/final/timing_view_$$corner.log \
	        flow/timing_view.tcl || exit 1; \
	done

# ---------------------------------------------------------------- checks
include mk/checks.mk

check-placed: $(BUILD)/place/$(DESIGN).odb
	$(OPENROAD) -log $(BUILD)/place/check_placed.log scripts/check_placed.tcl
	PLACED_DB=$(BUILD)/place/$(DESIGN).odb BAD_DB=$(BUILD)/place/bad_placed.odb \
	    $(OPENROAD) tests/cases/bad_placed.tcl > $(BUILD)/place/bad_placed.log
	if PLACED_DB=$(BUILD)/place/bad_placed.odb $(OPENROAD) scripts/check_placed.tcl \
	    > $(BUILD)/place/check_bad.log 2>&1; then \
	    echo "check_placed passed a damaged database"; exit 1; fi
	grep -q "FAIL  macro-orient" $(BUILD)/place/check_bad.log
	grep -q "FAIL  chains" $(BUILD)/place/check_bad.log

# ---------------------------------------------------------------- views and sign-off
VIEW_CORNERS ?= SS TT FF

views: final
	$(OPENROAD) -log $(BUILD)/final/views.log flow/views.tcl
	for corner in $(VIEW_CORNERS); do \
	    VIEW_CORNER=$$corner $(OPENROAD) -log $(BUILD)/final/timing_view_$$corner.log \
	        flow/timing_view.tcl || exit 1; \
	done

# The delivered layout is the drain-order ECO's, signed off with its own
# configuration. The frozen design's database is judged by signoff-frozen.
signoff: drain-views drain-checks drain-equiv
	$(SIGNOFF) run $(DRAIN_CONFIG) -j 8 --record

signoff-frozen: views check-fourstate check-scan check-reserved check-clocks check-vt
	$(SIGNOFF) run $(CONFIG) -j 8 --record

# The project's own checks on the ECO's final database, each in a folder of its own
drain-checks: drain
	FOURSTATE_DESIGN=eco/drain_design.json FOURSTATE_BUILD=$(DRAIN)/checks/fourstate \
	    scripts/fourstate.sh
	$(MAKE) check-scan SCAN_NETLIST=$(DRAIN)/final/$(DESIGN).v SCAN_DIR=$(DRAIN)/checks/scan
	$(MAKE) check-vt check-reserved CHECKS=$(DRAIN)/checks \
	    VT_INPUT=$(DRAIN)/final/$(DESIGN).odb RESERVED_INPUT=$(DRAIN)/final/$(DESIGN).odb
	$(MAKE) check-clocks BUILD=$(DRAIN) CHECK_STAGES=final

model:
	$(MAKE) -C model

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

# Unit benches of the lanes and of the register block with the test-mode
# interlock, which reach inside the units and so stay out of the sign-off bench.
unit:
	BUILD_DIR=$(BUILD)/unit tb/unit/run_lane_csr.sh

# The bench's reset-release checks on four probe copies of the reset
# synchronizer, each moving one release by one edge: every probe must fail.
release-probes:
	scripts/release_probes.sh

# The test command: unit benches, the reset-release probes, the drain-order
# bench, function checks with mutants, the flow through placement, the
# floorplan and scan check and the early sign-off run on the placed design.
ci: unit release-probes drain-lanes place check-placed
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j 12 --out $(BUILD)/signoff/function
	$(SIGNOFF) run $(DRAIN_CONFIG) --only lock,design,bench -j 12 --out $(BUILD)/signoff/drain_function
	$(SIGNOFF) run $(CONFIG) --early $(BUILD)/place/$(DESIGN).odb -j 12

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/cts \
	    $(BUILD)/groute $(BUILD)/route $(BUILD)/eco $(BUILD)/eco_shift $(BUILD)/eco_last $(BUILD)/final $(BUILD)/signoff
