# ============================================================================
# backend.mk : make rules from the placed design to the hand-off views
# ============================================================================

HANDOFF        := $(BUILD)/handoff
HANDOFF_SOURCE ?= 6_eco3
OFFSCREEN      := env QT_QPA_PLATFORM=offscreen

.PHONY: scan cts groute droute finish gds eco handoff full-flow

scan:    $(BUILD)/3_scan.odb
cts:     $(BUILD)/4_cts.odb
groute:  $(BUILD)/5_1_grt.odb
droute:  $(BUILD)/5_2_route.odb
finish:  $(BUILD)/6_final.odb
gds:     $(BUILD)/6_final.gds
eco:     $(BUILD)/6_eco3.odb $(BUILD)/6_eco3.gds

BACKEND_INPUTS := $(FLOW)/read_libs.tcl $(FLOW)/set_rc.tcl $(SDC) $(COMMON)

# ----------------------------------------------------------------------------
# Scan stitching
# ----------------------------------------------------------------------------

$(STAMPS)/scan.md5: $(BUILD)/3_place.odb $(FLOW)/scan.tcl $(BACKEND_INPUTS) FORCE
	$(stamp)

$(BUILD)/3_scan.odb: $(STAMPS)/scan.md5
	$(call run,3_4_scan,$(OPENROAD) $(FLOW)/scan.tcl)

$(BUILD)/reports/scan_chains.txt: $(BUILD)/3_scan.odb ;

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

$(STAMPS)/cts.md5: $(BUILD)/3_scan.odb $(FLOW)/cts.tcl $(BACKEND_INPUTS) FORCE
	$(stamp)

$(BUILD)/4_cts.odb: $(STAMPS)/cts.md5
	$(call run,4_cts,$(OPENROAD) $(FLOW)/cts.tcl)

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The congestion map is drawn by the GUI's renderer, which needs no display
# with the offscreen platform.
$(STAMPS)/grt.md5: $(BUILD)/4_cts.odb $(FLOW)/groute.tcl $(BACKEND_INPUTS) FORCE
	$(stamp)

$(BUILD)/5_1_grt.odb: $(STAMPS)/grt.md5
	$(call run,5_1_grt,$(OFFSCREEN) $(OPENROAD) $(FLOW)/groute.tcl)

$(STAMPS)/route.md5: $(BUILD)/5_1_grt.odb $(FLOW)/droute.tcl $(BACKEND_INPUTS) FORCE
	$(stamp)

$(BUILD)/5_2_route.odb: $(STAMPS)/route.md5
	$(call run,5_2_route,$(OPENROAD) $(FLOW)/droute.tcl)

# ----------------------------------------------------------------------------
# Finishing and GDS
# ----------------------------------------------------------------------------

$(STAMPS)/finish.md5: $(BUILD)/5_2_route.odb $(FLOW)/finish.tcl $(BACKEND_INPUTS) FORCE
	$(stamp)

$(BUILD)/6_final.odb: $(STAMPS)/finish.md5
	$(call run,6_1_finish,$(OFFSCREEN) $(OPENROAD) $(FLOW)/finish.tcl)

$(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.spef: $(BUILD)/6_final.odb ;

$(STAMPS)/gds.md5: $(BUILD)/6_final.def $(FLOW)/stream_gds.py $(BUILD)/kit/manifest.txt FORCE
	$(stamp)

$(BUILD)/6_final.gds: $(STAMPS)/gds.md5
	$(call run,6_2_gds,$(PYTHON_EXE) $(FLOW)/stream_gds.py $(BUILD)/6_final.def $@)

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# Three rounds, each on the extracted parasitics of the database before it.
# The first two also move clock inputs, and the third gives the latest port
# registers SLVT leaf buffers and repairs timing and slew. With nothing to
# fix, a round copies its input database and views. The edits end at a
# global-route checkpoint in DEF, and up to five route attempts follow, or
# eight in the last round. An attempt that a pin without access point, a
# leftover violation or a corner marker without patch stops exits with 3,
# and after a violation or such a marker the next attempt routes their nets
# again from the routed result. Corner spacing is checked over the whole
# die in the last round only, which also finds the markers of the rounds
# before; each check takes 6 to 10 min (runs 44 and 46) and each touch-up
# 14 to 42 min (runs 44 and 46). A check that patched markers exits with 4
# and is followed by another, up to ECO_PASSES checks after a route.
ECO_ATTEMPTS      := 5
ECO_LAST_ATTEMPTS := 8
ECO_PASSES        := 3
ECO_INPUTS := $(addprefix $(FLOW)/,eco.tcl eco_clock.tcl eco_finish.tcl eco_hold.tcl eco_nets.tcl eco_ports.tcl eco_route.tcl \
	eco_timing.tcl eco_vt.tcl) \
	$(BACKEND_INPUTS)

# $(1) log name, $(2) input stage, $(3) output stage, $(4) clock moves (1 or 0),
# $(5) attempts, $(6) corner check (1 or 0)
define eco_round
	@mkdir -p $(BUILD)/logs
	@start=$$(date +%s); \
	$(OFFSCREEN) ECO_FROM=$(2) ECO_TO=$(3) ECO_CLOCK=$(4) $(OPENROAD) $(FLOW)/eco.tcl > $(BUILD)/logs/$(1).log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] && [ -f $(BUILD)/$(3)_groute.def ]; then \
		for attempt in $$(seq $(5)); do \
			$(OFFSCREEN) ECO_TO=$(3) ATTEMPT=$$attempt ATTEMPTS=$(5) $(OPENROAD) $(FLOW)/eco_route.tcl \
				> $(BUILD)/logs/$(1)_route_$$attempt.log 2>&1; \
			status=$$?; \
			[ $$status -eq 3 ] && continue; \
			[ $$status -eq 0 ] || break; \
			for pass in $$(seq $(ECO_PASSES)); do \
				$(OFFSCREEN) ECO_TO=$(3) ATTEMPT=$$attempt ATTEMPTS=$(5) PASS=$$pass PASSES=$(ECO_PASSES) \
					ECO_CORNERS=$(6) $(OPENROAD) $(FLOW)/eco_finish.tcl \
					> $(BUILD)/logs/$(1)_finish_$${attempt}_$$pass.log 2>&1; \
				status=$$?; \
				[ $$status -eq 4 ] || break; \
			done; \
			[ $$status -eq 3 ] || break; \
		done; \
	fi; \
	if [ $$status -ne 0 ]; then \
		tail -n 30 $(BUILD)/logs/$(1)*.log; echo "$(1) failed, see $(BUILD)/logs/$(1).log"; exit 1; \
	fi; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(BUILD)/logs/$(1).time
endef

$(STAMPS)/eco.md5: $(BUILD)/6_final.odb $(BUILD)/6_final.spef $(ECO_INPUTS) FORCE
	$(stamp)

$(BUILD)/6_eco.odb: $(STAMPS)/eco.md5
	$(call eco_round,6_3_eco,6_final,6_eco,1,$(ECO_ATTEMPTS),0)

$(BUILD)/6_eco.def $(BUILD)/6_eco.v $(BUILD)/6_eco.spef: $(BUILD)/6_eco.odb ;

$(STAMPS)/eco2.md5: $(BUILD)/6_eco.odb $(BUILD)/6_eco.spef $(ECO_INPUTS) FORCE
	$(stamp)

$(BUILD)/6_eco2.odb: $(STAMPS)/eco2.md5
	$(call eco_round,6_4_eco2,6_eco,6_eco2,1,$(ECO_ATTEMPTS),0)

$(BUILD)/6_eco2.def $(BUILD)/6_eco2.v $(BUILD)/6_eco2.spef: $(BUILD)/6_eco2.odb ;

$(STAMPS)/eco3.md5: $(BUILD)/6_eco2.odb $(BUILD)/6_eco2.spef $(ECO_INPUTS) FORCE
	$(stamp)

$(BUILD)/6_eco3.odb: $(STAMPS)/eco3.md5
	$(call eco_round,6_5_eco3,6_eco2,6_eco3,0,$(ECO_LAST_ATTEMPTS),1)

$(BUILD)/6_eco3.def $(BUILD)/6_eco3.v $(BUILD)/6_eco3.spef: $(BUILD)/6_eco3.odb ;

$(STAMPS)/eco_gds.md5: $(BUILD)/6_eco3.def $(FLOW)/stream_gds.py $(BUILD)/kit/manifest.txt FORCE
	$(stamp)

$(BUILD)/6_eco3.gds: $(STAMPS)/eco_gds.md5
	$(call run,6_6_eco_gds,$(PYTHON_EXE) $(FLOW)/stream_gds.py $(BUILD)/6_eco3.def $@)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

VIEW_INPUTS := $(BUILD)/$(HANDOFF_SOURCE).odb $(BUILD)/$(HANDOFF_SOURCE).spef $(FLOW)/views.tcl \
	$(BACKEND_INPUTS)
export VIEW_SOURCE = $(HANDOFF_SOURCE)

$(STAMPS)/views.md5: $(VIEW_INPUTS) FORCE
	$(stamp)

# Each timing model is written in a session of its own.
$(HANDOFF)/d2d_tx_%.lib: $(STAMPS)/views.md5
	$(call run,7_views_$*,env VIEW=$* $(OPENROAD) $(FLOW)/views.tcl)

$(HANDOFF)/d2d_tx.lef: $(STAMPS)/views.md5
	$(call run,7_views_abstract,env VIEW=abstract $(OPENROAD) $(FLOW)/views.tcl)

$(HANDOFF)/d2d_tx.sdc $(HANDOFF)/pin_order_west.txt $(HANDOFF)/pin_order_east.txt: $(HANDOFF)/d2d_tx.lef ;

$(HANDOFF)/d2d_tx.gds: $(BUILD)/$(HANDOFF_SOURCE).gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/d2d_tx.v: $(BUILD)/$(HANDOFF_SOURCE).v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/d2d_tx.spef: $(BUILD)/$(HANDOFF_SOURCE).spef
	@mkdir -p $(@D)
	cp $< $@

HANDOFF_VIEWS := $(addprefix $(HANDOFF)/,d2d_tx.gds d2d_tx.lef d2d_tx_ss.lib d2d_tx_ff.lib d2d_tx.v \
	d2d_tx.spef d2d_tx.sdc pin_order_west.txt pin_order_east.txt)

handoff: $(HANDOFF_VIEWS)
	@ls -l $(HANDOFF_VIEWS)

# ----------------------------------------------------------------------------
# Full flow
# ----------------------------------------------------------------------------

# Every stage from synthesis to the final GDS and the hand-off views, in an
# emptied build folder.
full-flow:
	rm -rf $(BUILD)
	$(MAKE) BUILD=$(BUILD) gds handoff
