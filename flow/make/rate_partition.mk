# rate_partition: synthesis to placed database, views and picture

RP_BUILD ?= build/rate_partition
RP_RTL ?= $(sort $(wildcard rtl/partition/*.sv)) $(sort $(wildcard rtl/common/*.sv))
RP_FLOW := flow/rate_partition
RP_SETTINGS := $(RP_FLOW)/settings.tcl
RP_SDC := $(sort $(wildcard constraints/rate_partition/*.sdc))
RP_LOGS := $(RP_BUILD)/logs

RP_ENV = BUILD_DIR=$(RP_BUILD) RTL_FILES="$(RP_RTL)"

# content stamps, one a stage
RP_STAGE_INPUTS_synth := $(RP_RTL) $(RP_FLOW)/synth.tcl $(RP_SETTINGS) flow/common/platform.tcl
RP_STAGE_INPUTS_floorplan := $(RP_FLOW)/floorplan.tcl $(RP_SETTINGS) $(COMMON_TCL)
RP_STAGE_INPUTS_pdn := $(RP_FLOW)/pdn.tcl $(RP_SETTINGS) $(COMMON_TCL)
RP_STAGE_INPUTS_scan := $(RP_FLOW)/scan.tcl $(RP_SETTINGS) $(COMMON_TCL)
RP_STAGE_INPUTS_global_place := $(RP_FLOW)/global_place.tcl $(RP_SETTINGS) $(COMMON_TCL) $(RP_SDC)
RP_STAGE_INPUTS_detail_place := $(RP_FLOW)/detail_place.tcl $(RP_SETTINGS) $(COMMON_TCL) $(RP_SDC)
RP_STAGE_INPUTS_cts := $(RP_FLOW)/cts.tcl $(RP_SETTINGS) $(COMMON_TCL) $(RP_SDC)
RP_STAGE_INPUTS_cts_repair := $(RP_FLOW)/cts_repair.tcl $(RP_SETTINGS) $(COMMON_TCL) $(RP_SDC)
RP_STAGE_INPUTS_global_route := $(RP_FLOW)/global_route.tcl $(RP_SETTINGS) $(COMMON_TCL) $(RP_SDC)
RP_STAGE_INPUTS_detail_route := $(RP_FLOW)/detail_route.tcl $(RP_SETTINGS) $(COMMON_TCL)
RP_STAGE_INPUTS_eco := flow/common/extract.tcl flow/common/eco.tcl $(RP_FLOW)/eco.tcl $(RP_FLOW)/eco_route.tcl $(RP_SETTINGS) $(COMMON_TCL) $(RP_SDC)
RP_STAGE_INPUTS_final := $(RP_FLOW)/final.tcl $(RP_SETTINGS) $(COMMON_TCL) $(RP_SDC)
RP_STAGE_INPUTS_gds := flow/common/gds.py flow/make/common.mk
RP_STAGE_INPUTS_views := $(RP_FLOW)/views.tcl flow/common/capacitance_ranges.tcl constraints/views/rate_partition_hold_margins.tcl \
	$(RP_SETTINGS) $(COMMON_TCL) $(RP_SDC)
RP_STAGE_INPUTS_picture := $(RP_FLOW)/picture.py $(RP_SETTINGS)
RP_STAGE_INPUTS_check := scripts/check_floorplan.tcl $(RP_SETTINGS) $(COMMON_TCL)
RP_STAGE_INPUTS_fault := scripts/rotate_macro.tcl scripts/check_floorplan.tcl $(RP_SETTINGS) $(COMMON_TCL)

$(RP_BUILD)/stamps/%.hash: FORCE
	@$(STAMP) $@ $(RP_STAGE_INPUTS_$*)

# stages
$(RP_BUILD)/1_synth.v: $(RP_BUILD)/stamps/synth.hash
	@mkdir -p $(RP_LOGS)
	$(RP_ENV) $(RUN_YOSYS) -l $(RP_LOGS)/1_synth.log -c $(RP_FLOW)/synth.tcl
	mv $(RP_BUILD)/1_synth.tmp.v $@

$(RP_BUILD)/2_floorplan.odb: $(RP_BUILD)/1_synth.v $(RP_BUILD)/stamps/floorplan.hash
	$(RP_ENV) $(RUN_OPENROAD) $(RP_FLOW)/floorplan.tcl $(call log,$(RP_LOGS)/2_floorplan.log)

$(RP_BUILD)/3_pdn.odb: $(RP_BUILD)/2_floorplan.odb $(RP_BUILD)/stamps/pdn.hash
	$(RP_ENV) $(RUN_OPENROAD) $(RP_FLOW)/pdn.tcl $(call log,$(RP_LOGS)/3_pdn.log)

$(RP_BUILD)/4_scan.odb: $(RP_BUILD)/3_pdn.odb $(RP_BUILD)/stamps/scan.hash
	$(RP_ENV) $(RUN_OPENROAD) $(RP_FLOW)/scan.tcl $(call log,$(RP_LOGS)/4_scan.log)

$(RP_BUILD)/5_global_place.odb: $(RP_BUILD)/4_scan.odb $(RP_BUILD)/stamps/global_place.hash
	$(RP_ENV) $(RUN_OPENROAD) $(RP_FLOW)/global_place.tcl $(call log,$(RP_LOGS)/5_global_place.log)

$(RP_BUILD)/6_placed.odb: $(RP_BUILD)/5_global_place.odb $(RP_BUILD)/stamps/detail_place.hash
	$(RP_ENV) $(RUN_OPENROAD) $(RP_FLOW)/detail_place.tcl $(call log,$(RP_LOGS)/6_detail_place.log)

$(RP_BUILD)/7_cts_tree.odb: $(RP_BUILD)/6_placed.odb $(RP_BUILD)/stamps/cts.hash
	$(RP_ENV) $(RUN_OPENROAD) $(RP_FLOW)/cts.tcl $(call log,$(RP_LOGS)/7_cts.log)

$(RP_BUILD)/7_cts.odb: $(RP_BUILD)/7_cts_tree.odb $(RP_BUILD)/stamps/cts_repair.hash
	$(RP_ENV) $(RUN_OPENROAD) $(RP_FLOW)/cts_repair.tcl $(call log,$(RP_LOGS)/7_cts_repair.log)

$(RP_BUILD)/8_global_route.odb: $(RP_BUILD)/7_cts.odb $(RP_BUILD)/stamps/global_route.hash
	$(RP_ENV) $(RUN_OPENROAD) $(RP_FLOW)/global_route.tcl $(call log,$(RP_LOGS)/8_global_route.log)

$(RP_BUILD)/9_route.odb: $(RP_BUILD)/8_global_route.odb $(RP_BUILD)/stamps/detail_route.hash
	$(RP_ENV) $(RUN_OPENROAD) $(RP_FLOW)/detail_route.tcl $(call log,$(RP_LOGS)/9_detail_route.log)

# The ECO stage: extraction in a session of its own, then repair and global route, and the
# detailed route if repair changed anything. The route runs again in a new session when it
# stopped on a pin without access point (exit status 3), up to three times.
$(RP_BUILD)/9_eco.odb: $(RP_BUILD)/9_route.odb $(RP_BUILD)/stamps/eco.hash
	rm -f $(RP_BUILD)/9_eco_groute.odb $(RP_LOGS)/9_eco_route.log
	$(RP_ENV) $(RUN_OPENROAD) flow/common/extract.tcl $(call log,$(RP_LOGS)/9_eco_extract.log)
	$(RP_ENV) $(RUN_OPENROAD) $(RP_FLOW)/eco.tcl $(call log,$(RP_LOGS)/9_eco.log)
	if [[ -f $(RP_BUILD)/9_eco_groute.odb ]]; then \
		for attempt in 1 2 3 4; do \
			status=0; \
			$(RP_ENV) $(RUN_OPENROAD) $(RP_FLOW)/eco_route.tcl 2>&1 | tee -a $(RP_LOGS)/9_eco_route.log || status=$$?; \
			[[ $$status -eq 3 ]] || break; \
		done; \
		[[ $$status -eq 0 ]]; \
		rm $(RP_BUILD)/9_eco_groute.odb; \
	fi

$(RP_BUILD)/final.odb: $(RP_BUILD)/9_eco.odb $(RP_BUILD)/stamps/final.hash
	$(RP_ENV) $(RUN_OPENROAD) $(RP_FLOW)/final.tcl $(call log,$(RP_LOGS)/10_final.log)

$(RP_BUILD)/final.gds: $(RP_BUILD)/final.odb $(RP_BUILD)/stamps/gds.hash
	$(GDS_ENV) DEF_FILE=$(RP_BUILD)/final.def TOP_CELL=rate_partition GDS_OUT=$@ \
		LEF_FILES="$(PLATFORM_LEFS)" CELL_GDS="$(PLATFORM_GDS)" PIN_CELLS='^fakeregfile_128x64$$' \
		timeout $(STAGE_TIMEOUT) $(KLAYOUT) -zz -r flow/common/gds.py $(call log,$(RP_LOGS)/11_gds.log)

RP_VIEWS := $(RP_BUILD)/views/rate_partition.lef $(RP_BUILD)/views/rate_partition_clock.txt \
	$(foreach corner,SS TT FF,$(RP_BUILD)/views/rate_partition_$(corner).lib $(RP_BUILD)/views/rate_partition_margined_$(corner).lib)

# one session a corner, so no view takes another corner's clock-to-output
$(RP_BUILD)/views/rate_partition_%.lib: $(RP_BUILD)/final.odb $(RP_BUILD)/stamps/views.hash
	@mkdir -p $(RP_BUILD)/views
	$(RP_ENV) VIEW_CORNER=$* $(RUN_OPENROAD) $(RP_FLOW)/views.tcl $(call log,$(RP_LOGS)/7_views_$*.log)

$(RP_BUILD)/views/rate_partition.lef $(RP_BUILD)/views/rate_partition_clock.txt: $(RP_BUILD)/views/rate_partition_SS.lib
	@test -f $@ || { echo "the SS session wrote no $@"; exit 1; }

# the unit's views, with the hold margins by pin class, from the same session as each corner's view
$(RP_BUILD)/views/rate_partition_margined_%.lib: $(RP_BUILD)/views/rate_partition_%.lib
	@test -f $@ || { echo "the $* session wrote no $@"; exit 1; }

# Views of the placed partition, for the unit's early sign-off in CI, which stops before the
# partition's clock tree. Hand-off and the unit's flow read only the routed views.
RP_PLACED_VIEWS := $(RP_BUILD)/placed_views
RP_PLACED_VIEW_LIBS := $(foreach corner,SS TT FF,$(RP_PLACED_VIEWS)/rate_partition_$(corner).lib \
	$(RP_PLACED_VIEWS)/rate_partition_margined_$(corner).lib)
RP_VIEW_THREADS := 4
RP_VIEW_OPENROAD = timeout $(STAGE_TIMEOUT) $(OPENROAD) -no_init -no_splash -threads $(RP_VIEW_THREADS) -exit

$(RP_PLACED_VIEWS)/rate_partition_%.lib: $(RP_BUILD)/6_placed.odb $(RP_BUILD)/stamps/views.hash
	@mkdir -p $(RP_PLACED_VIEWS)
	$(RP_ENV) FLOW_THREADS=$(RP_VIEW_THREADS) VIEW_SOURCE=placed VIEW_CORNER=$* $(RP_VIEW_OPENROAD) $(RP_FLOW)/views.tcl \
		$(call log,$(RP_LOGS)/6_placed_views_$*.log)

$(RP_PLACED_VIEWS)/rate_partition.lef: $(RP_PLACED_VIEWS)/rate_partition_SS.lib
	@test -f $@ || { echo "the SS session wrote no $@"; exit 1; }

$(RP_PLACED_VIEWS)/rate_partition_margined_%.lib: $(RP_PLACED_VIEWS)/rate_partition_%.lib
	@test -f $@ || { echo "the $* session wrote no $@"; exit 1; }

$(RP_BUILD)/rate_partition.png: $(RP_BUILD)/6_placed.odb $(RP_BUILD)/stamps/picture.hash
	$(RP_ENV) timeout $(STAGE_TIMEOUT) $(KLAYOUT) -zz -r $(RP_FLOW)/picture.py $(call log,$(RP_LOGS)/8_picture.log)

$(RP_BUILD)/rate_partition_routed.png: $(RP_BUILD)/final.odb $(RP_BUILD)/stamps/picture.hash
	$(RP_ENV) PICTURE_STAGE=routed timeout $(STAGE_TIMEOUT) $(KLAYOUT) -zz -r $(RP_FLOW)/picture.py \
		$(call log,$(RP_LOGS)/12_picture_routed.log)

# checks
$(RP_BUILD)/reports/check_floorplan.txt: $(RP_BUILD)/6_placed.odb $(RP_BUILD)/stamps/check.hash
	$(RP_ENV) CHECK_DB=$< SETTINGS=$(RP_SETTINGS) $(RUN_OPENROAD) scripts/check_floorplan.tcl $(call log,$@.tmp)
	mv $@.tmp $@

# The fault run passes only when the check rejects a copy with one macro rotated.
$(RP_BUILD)/faults/rotated_macro.txt: $(RP_BUILD)/6_placed.odb $(RP_BUILD)/stamps/fault.hash
	@mkdir -p $(RP_BUILD)/faults
	$(RP_ENV) SOURCE_DB=$< FAULT_DB=$(RP_BUILD)/faults/rotated_macro.odb $(RUN_OPENROAD) scripts/rotate_macro.tcl \
		$(call log,$(RP_BUILD)/faults/rotate.log)
	if $(RP_ENV) CHECK_DB=$(RP_BUILD)/faults/rotated_macro.odb SETTINGS=$(RP_SETTINGS) \
		$(RUN_OPENROAD) scripts/check_floorplan.tcl > $@.tmp 2>&1; then \
		echo "check_floorplan passed a rotated macro"; exit 1; fi
	grep -q "orientation" $@.tmp || { cat $@.tmp; echo "check_floorplan failed for another reason"; exit 1; }
	mv $@.tmp $@
	@echo "check_floorplan rejected the rotated macro as expected"

RP_EARLY_OUT ?= $(RP_BUILD)/signoff_early

.PHONY: rate_partition-cts rate_partition-global-route rate_partition-route rate_partition-eco rate_partition-final \
	rate_partition-gds
.PHONY: rate_partition rate_partition-synth rate_partition-floorplan rate_partition-pdn rate_partition-scan \
	rate_partition-global-place rate_partition-place rate_partition-views rate_partition-placed-views rate_partition-picture \
	check-floorplan check-floorplan-fault rate_partition-early rate_partition-clean

rate_partition-synth: $(RP_BUILD)/1_synth.v
rate_partition-floorplan: $(RP_BUILD)/2_floorplan.odb
rate_partition-pdn: $(RP_BUILD)/3_pdn.odb
rate_partition-scan: $(RP_BUILD)/4_scan.odb
rate_partition-global-place: $(RP_BUILD)/5_global_place.odb
rate_partition-place: $(RP_BUILD)/6_placed.odb
rate_partition-views: $(RP_VIEWS)
rate_partition-placed-views: $(RP_PLACED_VIEW_LIBS) $(RP_PLACED_VIEWS)/rate_partition.lef
rate_partition-picture: $(RP_BUILD)/rate_partition.png $(RP_BUILD)/rate_partition_routed.png
check-floorplan: $(RP_BUILD)/reports/check_floorplan.txt
check-floorplan-fault: $(RP_BUILD)/faults/rotated_macro.txt

rate_partition-cts: $(RP_BUILD)/7_cts.odb
rate_partition-global-route: $(RP_BUILD)/8_global_route.odb
rate_partition-route: $(RP_BUILD)/9_route.odb
rate_partition-eco: $(RP_BUILD)/9_eco.odb
rate_partition-final: $(RP_BUILD)/final.odb
rate_partition-gds: $(RP_BUILD)/final.gds

rate_partition: rate_partition-gds rate_partition-views rate_partition-picture check-floorplan check-floorplan-fault

rate_partition-early: $(RP_BUILD)/6_placed.odb
	$(SIGNOFF) run signoff/rate_partition.toml --early $< --out $(RP_EARLY_OUT) -j $(THREADS)

rate_partition-clean:
	rm -rf $(RP_BUILD)

# The flow's own checks, each seen to reject one planted fault: a constraint that matches
# nothing, an unclocked register, a supply pin off its net, and a macro on top of another.
RP_FLOW_FAULTS := unmatched_sdc unclocked_flop supply_open
RP_STAGE_INPUTS_flow_faults := scripts/flow_fault.tcl scripts/overlap_macro.tcl scripts/check_floorplan.tcl \
	$(RP_SETTINGS) $(COMMON_TCL) $(RP_SDC)

$(RP_BUILD)/faults/flow_faults.txt: $(RP_BUILD)/6_placed.odb $(RP_BUILD)/stamps/flow_faults.hash
	@mkdir -p $(RP_BUILD)/faults
	for fault in $(RP_FLOW_FAULTS); do \
		if $(RP_ENV) FAULT=$$fault $(RUN_OPENROAD) scripts/flow_fault.tcl > $(RP_BUILD)/faults/$$fault.log 2>&1; then \
			cat $(RP_BUILD)/faults/$$fault.log; echo "the flow's checks missed the fault $$fault"; exit 1; fi; \
		grep "^FAIL:" $(RP_BUILD)/faults/$$fault.log || { cat $(RP_BUILD)/faults/$$fault.log; echo "$$fault crashed instead of failing a check"; exit 1; }; \
	done
	$(RP_ENV) SOURCE_DB=$< FAULT_DB=$(RP_BUILD)/faults/overlap_macro.odb $(RUN_OPENROAD) scripts/overlap_macro.tcl \
		$(call log,$(RP_BUILD)/faults/overlap.log)
	if $(RP_ENV) CHECK_DB=$(RP_BUILD)/faults/overlap_macro.odb SETTINGS=$(RP_SETTINGS) \
		$(RUN_OPENROAD) scripts/check_floorplan.tcl > $(RP_BUILD)/faults/overlap_check.txt 2>&1; then \
		echo "check_floorplan passed a macro on top of another"; exit 1; fi
	grep "overlaps" $(RP_BUILD)/faults/overlap_check.txt
	echo "every planted fault was rejected" > $@

.PHONY: check-flow-faults
check-flow-faults: $(RP_BUILD)/faults/flow_faults.txt
