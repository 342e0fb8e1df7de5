# eru: the unit, with the eight hardened partitions as macros, from synthesis to a placed database

ERU_BUILD ?= build/eru
ERU_FLOW := flow/eru
ERU_SETTINGS := $(ERU_FLOW)/settings.tcl
ERU_UNIT_TCL := $(ERU_FLOW)/unit.tcl
ERU_SDC := $(sort $(wildcard constraints/eru/*.sdc))
ERU_LOGS := $(ERU_BUILD)/logs

# The partition's RTL is read only for its ports, and its register file model keeps slang content.
ERU_RTL ?= $(sort $(wildcard rtl/common/*.sv)) rtl/macro/fakeregfile_128x64.v \
	$(sort $(wildcard rtl/partition/*.sv)) $(sort $(wildcard rtl/top/*.sv))

# the partition's abstract and timing views, from its own flow: the unit's stages read the views
# with the hold margins by pin class, and the unit's own timing models the views without them
ERU_PARTITION_VIEWS ?= $(RP_BUILD)/views
ERU_PARTITION_LEF := $(ERU_PARTITION_VIEWS)/rate_partition.lef
ERU_PARTITION_LIBS := $(foreach corner,SS TT FF,$(ERU_PARTITION_VIEWS)/rate_partition_margined_$(corner).lib)
ERU_PARTITION_BARE_LIBS := $(foreach corner,SS TT FF,$(ERU_PARTITION_VIEWS)/rate_partition_$(corner).lib)
ERU_PARTITION_CLOCK := $(ERU_PARTITION_VIEWS)/rate_partition_clock.txt

# This level's flow runs on 12 threads, whatever the others take. On a 2.0 GHz host its detailed
# route took 99 min on 6 threads (commit 4f42dbb).
ERU_THREADS := 12
ERU_OPENROAD = timeout $(STAGE_TIMEOUT) $(OPENROAD) -no_init -no_splash -threads $(ERU_THREADS) -exit
ERU_ENV = BUILD_DIR=$(ERU_BUILD) RTL_FILES="$(ERU_RTL)" FLOW_THREADS=$(ERU_THREADS) \
	PARTITION_LEF=$(ERU_PARTITION_LEF) PARTITION_LIB=$(ERU_PARTITION_VIEWS)/rate_partition_margined_SS.lib \
	PARTITION_CLOCK=$(ERU_PARTITION_CLOCK)

# $(call eru_timed,STAGE): prefix of a stage's command that adds its wall time to logs/times.txt
eru_timed = /usr/bin/time -f "$(1) %e s" -a -o $(ERU_LOGS)/times.txt

# content stamps, one a stage
ERU_OPENROAD_TCL := $(ERU_SETTINGS) $(ERU_UNIT_TCL) $(COMMON_TCL)
ERU_STAGE_INPUTS_synth := $(ERU_RTL) $(ERU_FLOW)/synth.tcl $(ERU_SETTINGS) flow/common/platform.tcl \
	$(ERU_PARTITION_VIEWS)/rate_partition_margined_SS.lib
ERU_STAGE_INPUTS_floorplan := $(ERU_FLOW)/floorplan.tcl $(ERU_FLOW)/pins.tcl $(ERU_OPENROAD_TCL) \
	$(ERU_PARTITION_LEF) $(ERU_PARTITION_VIEWS)/rate_partition_margined_SS.lib
ERU_STAGE_INPUTS_pdn := $(ERU_FLOW)/pdn.tcl $(ERU_FLOW)/bumps.tcl $(ERU_OPENROAD_TCL)
ERU_STAGE_INPUTS_scan := $(ERU_FLOW)/scan.tcl $(ERU_OPENROAD_TCL)
ERU_STAGE_INPUTS_global_place := $(ERU_FLOW)/global_place.tcl $(ERU_OPENROAD_TCL) $(ERU_SDC)
ERU_STAGE_INPUTS_detail_place := $(ERU_FLOW)/detail_place.tcl $(ERU_OPENROAD_TCL) $(ERU_SDC) $(ERU_PARTITION_LIBS)
ERU_STAGE_INPUTS_cts := $(ERU_FLOW)/cts.tcl $(ERU_OPENROAD_TCL) $(ERU_SDC) $(ERU_PARTITION_LIBS) $(ERU_PARTITION_CLOCK)
ERU_STAGE_INPUTS_cts_repair := $(ERU_FLOW)/cts_repair.tcl $(ERU_OPENROAD_TCL) $(ERU_SDC) $(ERU_PARTITION_LIBS)
ERU_STAGE_INPUTS_global_route := $(ERU_FLOW)/global_route.tcl $(ERU_OPENROAD_TCL) $(ERU_SDC) $(ERU_PARTITION_LIBS)
ERU_STAGE_INPUTS_detail_route := $(ERU_FLOW)/detail_route.tcl $(ERU_OPENROAD_TCL)
ERU_STAGE_INPUTS_eco := flow/common/extract.tcl flow/common/eco.tcl $(ERU_FLOW)/eco.tcl $(ERU_FLOW)/eco_route.tcl \
	$(ERU_OPENROAD_TCL) $(ERU_SDC) $(ERU_PARTITION_LIBS)
ERU_STAGE_INPUTS_final := $(ERU_FLOW)/final.tcl $(ERU_OPENROAD_TCL) $(ERU_SDC) $(ERU_PARTITION_LIBS)
ERU_STAGE_INPUTS_gds := flow/common/gds.py flow/make/common.mk $(RP_BUILD)/final.gds $(ERU_PARTITION_LEF)
ERU_STAGE_INPUTS_picture := $(ERU_FLOW)/picture.py $(ERU_PARTITION_LEF)

# A missing view or partition GDS is built by the partition's flow before a stamp reads it,
# also under make -j. Synthesis reads only the slow view, so CI can synthesize the unit
# against the placed partition's view.
$(ERU_BUILD)/stamps/synth.hash: FORCE | $(ERU_PARTITION_VIEWS)/rate_partition_margined_SS.lib
	@$(STAMP) $@ $(ERU_STAGE_INPUTS_synth)

$(ERU_BUILD)/stamps/%.hash: FORCE | $(ERU_PARTITION_LEF) $(ERU_PARTITION_LIBS) $(ERU_PARTITION_CLOCK) $(RP_BUILD)/final.gds
	@$(STAMP) $@ $(ERU_STAGE_INPUTS_$*)

# stages
$(ERU_BUILD)/1_synth.v: $(ERU_BUILD)/stamps/synth.hash
	@mkdir -p $(ERU_LOGS)
	$(ERU_ENV) $(call eru_timed,synth) $(RUN_YOSYS) -l $(ERU_LOGS)/1_synth.log -c $(ERU_FLOW)/synth.tcl
	mv $(ERU_BUILD)/1_synth.tmp.v $@

$(ERU_BUILD)/2_floorplan.odb: $(ERU_BUILD)/1_synth.v $(ERU_BUILD)/stamps/floorplan.hash
	$(ERU_ENV) $(call eru_timed,floorplan) $(ERU_OPENROAD) $(ERU_FLOW)/floorplan.tcl $(call log,$(ERU_LOGS)/2_floorplan.log)

$(ERU_BUILD)/3_pdn.odb: $(ERU_BUILD)/2_floorplan.odb $(ERU_BUILD)/stamps/pdn.hash
	$(ERU_ENV) $(call eru_timed,pdn) $(ERU_OPENROAD) $(ERU_FLOW)/pdn.tcl $(call log,$(ERU_LOGS)/3_pdn.log)

$(ERU_BUILD)/4_scan.odb: $(ERU_BUILD)/3_pdn.odb $(ERU_BUILD)/stamps/scan.hash
	$(ERU_ENV) $(call eru_timed,scan) $(ERU_OPENROAD) $(ERU_FLOW)/scan.tcl $(call log,$(ERU_LOGS)/4_scan.log)

$(ERU_BUILD)/5_global_place.odb: $(ERU_BUILD)/4_scan.odb $(ERU_BUILD)/stamps/global_place.hash
	$(ERU_ENV) $(call eru_timed,global_place) $(ERU_OPENROAD) $(ERU_FLOW)/global_place.tcl \
		$(call log,$(ERU_LOGS)/5_global_place.log)

$(ERU_BUILD)/6_placed.odb: $(ERU_BUILD)/5_global_place.odb $(ERU_BUILD)/stamps/detail_place.hash
	$(ERU_ENV) $(call eru_timed,detail_place) $(ERU_OPENROAD) $(ERU_FLOW)/detail_place.tcl \
		$(call log,$(ERU_LOGS)/6_detail_place.log)

$(ERU_BUILD)/7_cts_tree.odb: $(ERU_BUILD)/6_placed.odb $(ERU_BUILD)/stamps/cts.hash
	$(ERU_ENV) $(call eru_timed,cts) $(ERU_OPENROAD) $(ERU_FLOW)/cts.tcl $(call log,$(ERU_LOGS)/7_cts.log)

$(ERU_BUILD)/7_cts.odb: $(ERU_BUILD)/7_cts_tree.odb $(ERU_BUILD)/stamps/cts_repair.hash
	$(ERU_ENV) $(call eru_timed,cts_repair) $(ERU_OPENROAD) $(ERU_FLOW)/cts_repair.tcl $(call log,$(ERU_LOGS)/7_cts_repair.log)

$(ERU_BUILD)/8_global_route.odb: $(ERU_BUILD)/7_cts.odb $(ERU_BUILD)/stamps/global_route.hash
	$(ERU_ENV) $(call eru_timed,global_route) $(ERU_OPENROAD) $(ERU_FLOW)/global_route.tcl \
		$(call log,$(ERU_LOGS)/8_global_route.log)

# The detailed route took 53 of the 60 stage minutes in each of two clean builds that ran side
# by side (commit b8377b8), and the slower host of commit 4f42dbb's build ran every stage about
# 2.6 times as long, so this stage alone gets four hours.
ERU_DETAIL_ROUTE_TIMEOUT ?= 14400
$(ERU_BUILD)/9_route.odb: $(ERU_BUILD)/8_global_route.odb $(ERU_BUILD)/stamps/detail_route.hash
	$(ERU_ENV) $(call eru_timed,detail_route) timeout $(ERU_DETAIL_ROUTE_TIMEOUT) $(OPENROAD) -no_init -no_splash \
		-threads $(ERU_THREADS) -exit $(ERU_FLOW)/detail_route.tcl \
		$(call log,$(ERU_LOGS)/9_detail_route.log)

# The ECO stage, as at the partition
$(ERU_BUILD)/9_eco.odb: $(ERU_BUILD)/9_route.odb $(ERU_BUILD)/stamps/eco.hash
	rm -f $(ERU_BUILD)/9_eco_groute.odb $(ERU_LOGS)/9_eco_route.log
	$(ERU_ENV) $(call eru_timed,eco_extract) $(ERU_OPENROAD) flow/common/extract.tcl $(call log,$(ERU_LOGS)/9_eco_extract.log)
	$(ERU_ENV) $(call eru_timed,eco) $(ERU_OPENROAD) $(ERU_FLOW)/eco.tcl $(call log,$(ERU_LOGS)/9_eco.log)
	if [[ -f $(ERU_BUILD)/9_eco_groute.odb ]]; then \
		for attempt in 1 2 3 4; do \
			status=0; \
			$(ERU_ENV) $(call eru_timed,eco_route) $(ERU_OPENROAD) $(ERU_FLOW)/eco_route.tcl 2>&1 | \
				tee -a $(ERU_LOGS)/9_eco_route.log || status=$$?; \
			[[ $$status -eq 3 ]] || break; \
		done; \
		[[ $$status -eq 0 ]]; \
		rm $(ERU_BUILD)/9_eco_groute.odb; \
	fi

$(ERU_BUILD)/final.odb: $(ERU_BUILD)/9_eco.odb $(ERU_BUILD)/stamps/final.hash
	$(ERU_ENV) $(call eru_timed,final) $(ERU_OPENROAD) $(ERU_FLOW)/final.tcl $(call log,$(ERU_LOGS)/10_final.log)

# The partition's GDS is merged in for every copy.
$(ERU_BUILD)/final.gds: $(ERU_BUILD)/final.odb $(RP_BUILD)/final.gds $(ERU_BUILD)/stamps/gds.hash
	$(GDS_ENV) DEF_FILE=$(ERU_BUILD)/final.def TOP_CELL=eru GDS_OUT=$@ \
		LEF_FILES="$(PLATFORM_LEFS) $(ERU_PARTITION_LEF)" CELL_GDS="$(PLATFORM_GDS)" BLOCK_GDS=$(RP_BUILD)/final.gds \
		$(call eru_timed,gds) timeout $(STAGE_TIMEOUT) $(KLAYOUT) -zz -r flow/common/gds.py $(call log,$(ERU_LOGS)/11_gds.log)

$(ERU_BUILD)/eru.png: $(ERU_BUILD)/6_placed.odb $(ERU_BUILD)/stamps/picture.hash
	$(ERU_ENV) $(call eru_timed,picture) timeout $(STAGE_TIMEOUT) $(KLAYOUT) -zz -r $(ERU_FLOW)/picture.py \
		$(call log,$(ERU_LOGS)/7_picture.log)

$(ERU_BUILD)/eru_routed.png: $(ERU_BUILD)/final.odb $(ERU_BUILD)/stamps/picture.hash
	$(ERU_ENV) PICTURE_STAGE=routed $(call eru_timed,picture) timeout $(STAGE_TIMEOUT) $(KLAYOUT) -zz -r $(ERU_FLOW)/picture.py \
		$(call log,$(ERU_LOGS)/12_picture_routed.log)

ERU_EARLY_OUT ?= $(ERU_BUILD)/signoff_early

.PHONY: eru-cts eru-global-route eru-route eru-eco eru-final eru-gds
.PHONY: eru eru-synth eru-floorplan eru-pdn eru-scan eru-global-place eru-place eru-picture eru-early eru-clean

eru-synth: $(ERU_BUILD)/1_synth.v
eru-floorplan: $(ERU_BUILD)/2_floorplan.odb
eru-pdn: $(ERU_BUILD)/3_pdn.odb
eru-scan: $(ERU_BUILD)/4_scan.odb
eru-global-place: $(ERU_BUILD)/5_global_place.odb
eru-place: $(ERU_BUILD)/6_placed.odb
eru-picture: $(ERU_BUILD)/eru.png $(ERU_BUILD)/eru_routed.png

eru-cts: $(ERU_BUILD)/7_cts.odb
eru-global-route: $(ERU_BUILD)/8_global_route.odb
eru-route: $(ERU_BUILD)/9_route.odb
eru-eco: $(ERU_BUILD)/9_eco.odb
eru-final: $(ERU_BUILD)/final.odb
eru-gds: $(ERU_BUILD)/final.gds

eru: eru-gds eru-picture

eru-early: $(ERU_BUILD)/6_placed.odb
	$(SIGNOFF) run signoff/eru.toml --early $< --out $(ERU_EARLY_OUT) -j $(ERU_THREADS)

eru-clean:
	rm -rf $(ERU_BUILD)
