# Hand-off views of both levels for the chip: layout, abstract, timing models, netlist,
# parasitics, constraints by mode and power intent, gathered in build/handoff

HANDOFF_OUT := build/handoff
HANDOFF_CORNERS := SS TT FF
ERU_MODES := func func_re_off shift capture
RP_MODES := func shift capture

# Each session takes one thread, so make -j3 handoff keeps to three.
HANDOFF_OPENROAD = timeout $(STAGE_TIMEOUT) $(OPENROAD) -no_init -no_splash -threads 1 -exit

# The unit's timing models and abstract
# The views SDC stays out of constraints/eru, because every file there is an input of the
# unit's stages and a new one would rerun the flow from global placement.
ERU_VIEWS := $(ERU_BUILD)/views
ERU_VIEWS_SDC := constraints/views/eru.sdc
ERU_VIEWS_INPUTS := flow/eru/views.tcl flow/common/capacitance_ranges.tcl $(ERU_VIEWS_SDC) $(ERU_SDC) $(ERU_SETTINGS) $(ERU_UNIT_TCL) $(COMMON_TCL)

# The models are written with the partitions' views as write_timing_model gives them, without
# the hold margins by pin class that the unit's own timing carries, so that they stay within the
# hand-off check's tolerances of flat timing.
$(ERU_VIEWS)/eru_%.lib: $(ERU_BUILD)/final.odb $(ERU_PARTITION_BARE_LIBS) $(ERU_VIEWS_INPUTS)
	@mkdir -p $(ERU_VIEWS)
	$(ERU_ENV) PARTITION_LIB=$(ERU_PARTITION_VIEWS)/rate_partition_SS.lib \
		FLOW_THREADS=1 VIEW_CORNER=$* VIEWS_DIR=$(ERU_VIEWS) VIEWS_SDC=$(ERU_VIEWS_SDC) \
		$(call eru_timed,views_$*) $(HANDOFF_OPENROAD) flow/eru/views.tcl $(call log,$(ERU_LOGS)/13_views_$*.log)

# The pattern chain would otherwise make these intermediate and delete them after the copy.
.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(ERU_VIEWS)/eru_$(corner).lib)

$(ERU_VIEWS)/eru.lef: $(ERU_VIEWS)/eru_SS.lib
	@test -f $@ || { echo "the SS session wrote no $@"; exit 1; }

# constraints by mode, resolved on the routed layouts
MODE_SDC_INPUTS := flow/common/mode_sdc.tcl flow/common/platform.tcl flow/common/openroad.tcl

$(HANDOFF_OUT)/eru/eru_%.sdc: constraints/eru/%.sdc $(ERU_BUILD)/final.odb $(ERU_PARTITION_LIBS) $(ERU_SDC) \
		$(MODE_SDC_INPUTS) $(ERU_UNIT_TCL)
	@mkdir -p $(dir $@)
	$(ERU_ENV) FLOW_THREADS=1 DESIGN=eru MODE_SDC=$< SDC_OUT=$@ SDC_CORNER=SS \
		$(HANDOFF_OPENROAD) flow/common/mode_sdc.tcl > $(HANDOFF_OUT)/eru/eru_$*.sdc.log 2>&1 || \
		{ tail -n 20 $(HANDOFF_OUT)/eru/eru_$*.sdc.log; exit 1; }

$(HANDOFF_OUT)/rate_partition/rate_partition_%.sdc: constraints/rate_partition/%.sdc $(RP_BUILD)/final.odb \
		$(RP_SDC) $(MODE_SDC_INPUTS)
	@mkdir -p $(dir $@)
	$(RP_ENV) FLOW_THREADS=1 DESIGN=rate_partition MODE_SDC=$< SDC_OUT=$@ SDC_CORNER=SS \
		$(HANDOFF_OPENROAD) flow/common/mode_sdc.tcl > $(HANDOFF_OUT)/rate_partition/rate_partition_$*.sdc.log 2>&1 || \
		{ tail -n 20 $(HANDOFF_OUT)/rate_partition/rate_partition_$*.sdc.log; exit 1; }

# copies
define copy_file
@mkdir -p $(dir $@)
cp $< $@.tmp
mv $@.tmp $@
endef

$(HANDOFF_OUT)/eru/eru.gds: $(ERU_BUILD)/final.gds
	$(copy_file)
$(HANDOFF_OUT)/eru/eru.lef: $(ERU_VIEWS)/eru.lef
	$(copy_file)
$(HANDOFF_OUT)/eru/eru_%.lib: $(ERU_VIEWS)/eru_%.lib
	$(copy_file)
$(HANDOFF_OUT)/eru/eru.upf: upf/eru.upf
	$(copy_file)
$(HANDOFF_OUT)/rate_partition/rate_partition.gds: $(RP_BUILD)/final.gds
	$(copy_file)
$(HANDOFF_OUT)/rate_partition/rate_partition.lef: $(RP_BUILD)/views/rate_partition.lef
	$(copy_file)
$(HANDOFF_OUT)/rate_partition/rate_partition_%.lib: $(RP_BUILD)/views/rate_partition_%.lib
	$(copy_file)
$(HANDOFF_OUT)/rate_partition/rate_partition.upf: upf/rate_partition.upf
	$(copy_file)

# The final stage writes the netlist and the SPEF beside its database, so they follow it.
$(HANDOFF_OUT)/%/netlist.stamp: build/%/final.odb
	@mkdir -p $(dir $@)
	test -f build/$*/final.v
	cp build/$*/final.v $(HANDOFF_OUT)/$*/$*.v.tmp
	mv $(HANDOFF_OUT)/$*/$*.v.tmp $(HANDOFF_OUT)/$*/$*.v
	touch $@

# The kit has one set of extraction rules, so the three corners get copies of the one SPEF.
$(HANDOFF_OUT)/%/spef.stamp: build/%/final.odb
	@mkdir -p $(dir $@)
	test -f build/$*/final.spef
	for corner in $(HANDOFF_CORNERS); do \
		cp build/$*/final.spef $(HANDOFF_OUT)/$*/$*_$$corner.spef.tmp; \
		mv $(HANDOFF_OUT)/$*/$*_$$corner.spef.tmp $(HANDOFF_OUT)/$*/$*_$$corner.spef; \
	done
	touch $@

HANDOFF_FILES := \
	$(foreach level,eru rate_partition,$(addprefix $(HANDOFF_OUT)/$(level)/$(level),.gds .lef .upf) \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$(level)/$(level)_$(corner).lib) \
		$(HANDOFF_OUT)/$(level)/netlist.stamp $(HANDOFF_OUT)/$(level)/spef.stamp) \
	$(foreach mode,$(ERU_MODES),$(HANDOFF_OUT)/eru/eru_$(mode).sdc) \
	$(foreach mode,$(RP_MODES),$(HANDOFF_OUT)/rate_partition/rate_partition_$(mode).sdc)

# what was gathered, from which commit, with sizes and digests
$(HANDOFF_OUT)/MANIFEST.txt: $(HANDOFF_FILES)
	{ echo "Hand-off views of eru and rate_partition, gathered by make handoff"; \
	  echo "commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD -- . || echo ' with local changes')"; \
	  echo "The SPEF files of a level are copies of one extraction, because the kit has one set of extraction rules."; \
	  echo ""; \
	  cd $(HANDOFF_OUT) && find eru rate_partition -type f ! -name '*.stamp' ! -name '*.log' ! -name '*.tmp' | sort | \
		while read -r file; do printf '%-44s %12s  %s\n' "$$file" "$$(stat -c %s "$$file")" "$$(sha256sum < "$$file" | cut -c1-16)"; done; \
	} > $@.tmp
	mv $@.tmp $@

.PHONY: handoff handoff-check handoff-check-fault
handoff: $(HANDOFF_OUT)/MANIFEST.txt

# The chip's views are built with every sign-off run.
signoff: handoff

# the project's own check of the views, and its run on a planted bad view
handoff-check: handoff
	scripts/handoff_check/run.sh check

handoff-check-fault: handoff
	scripts/handoff_check/run.sh fault
