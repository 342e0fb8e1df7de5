# Sign-off of both levels from their final layouts, and the project's own checks beside it

SIGNOFF_OUT := build/signoff
OWN_OUT := build/own_checks

.PHONY: signoff signoff-rate_partition signoff-eru own-checks own-checks-signoff check-power-sources

# Every part runs even when an earlier one fails, so that one run shows every miss; the
# partition's run must be on record before the unit's, whose levels check reads it.
# Each part leaves its exit status, and the signoff target fails on any nonzero one. The
# shell runs with -e, so each command keeps its own status.
signoff: signoff-eru own-checks own-checks-signoff
	@cat $(SIGNOFF_OUT)/*.status $(OWN_OUT)/*.status
	@! grep -qv '^0 ' $(SIGNOFF_OUT)/*.status $(OWN_OUT)/*.status

signoff-rate_partition: rate_partition
	@mkdir -p $(SIGNOFF_OUT)
	status=0; $(SIGNOFF) run signoff/rate_partition.toml --out $(SIGNOFF_OUT)/rate_partition -j $(THREADS) || status=$$?; \
		echo "$$status rate_partition" > $(SIGNOFF_OUT)/rate_partition.status

# The unit's sign-off runs beside the own checks, whose simulations need memory as well.
ERU_SIGNOFF_THREADS := 6

signoff-eru: signoff-rate_partition eru check-power-sources
	status=0; $(SIGNOFF) run signoff/eru.toml --out $(SIGNOFF_OUT)/eru -j $(ERU_SIGNOFF_THREADS) || status=$$?; \
		echo "$$status eru" > $(SIGNOFF_OUT)/eru.status

# The committed feed points are the ones that the bump stage wrote for this floorplan.
check-power-sources: $(ERU_BUILD)/3_pdn.odb
	cmp signoff/eru.power_sources.toml $(ERU_BUILD)/3_power_sources.toml || \
		{ echo "signoff/eru.power_sources.toml differs from $(ERU_BUILD)/3_power_sources.toml: copy it over"; exit 1; }

# The project's own checks on the final layouts, each beside a fault run that must be rejected.
# Every check runs, and the summary names each one that failed.
OWN_OPENROAD = timeout $(STAGE_TIMEOUT) $(OPENROAD) -no_init -no_splash -threads 2 -exit
OWN_CHECKS := \
	"layout-partition|LEVEL=partition DB=$(RP_BUILD)/final.odb $(OWN_OPENROAD) scripts/layout_targets.tcl" \
	"layout-unit|LEVEL=unit DB=$(ERU_BUILD)/final.odb $(OWN_OPENROAD) scripts/layout_targets.tcl" \
	"layout-fault-channel|FAULT=channel LEVEL=unit DB=$(ERU_BUILD)/final.odb $(OWN_OPENROAD) scripts/layout_targets_fault.tcl" \
	"layout-fault-slvt|FAULT=slvt LEVEL=partition DB=$(RP_BUILD)/final.odb $(OWN_OPENROAD) scripts/layout_targets_fault.tcl" \
	"layout-fault-utilization|FAULT=utilization LEVEL=partition DB=$(RP_BUILD)/final.odb $(OWN_OPENROAD) scripts/layout_targets_fault.tcl" \
	"layout-fault-macro-gate|FAULT=macro_gate LEVEL=partition DB=$(RP_BUILD)/final.odb $(OWN_OPENROAD) scripts/layout_targets_fault.tcl" \
	"layout-fault-hold-buffers|FAULT=hold_buffers LEVEL=unit DB=$(ERU_BUILD)/final.odb $(OWN_OPENROAD) scripts/layout_targets_fault.tcl" \
	"reset-partition|scripts/four_state/run.sh reset-partition $(RP_BUILD)/final.v" \
	"reset-unit|scripts/four_state/run.sh reset-unit $(ERU_BUILD)/final.v $(RP_BUILD)/final.v" \
	"clamp|scripts/four_state/run.sh clamp $(ERU_BUILD)/final.v $(RP_BUILD)/final.v" \
	"fault-reset-partition|scripts/four_state/run.sh fault-reset-partition $(RP_BUILD)/final.v" \
	"fault-reset-unit|scripts/four_state/run.sh fault-reset-unit $(ERU_BUILD)/final.v $(RP_BUILD)/final.v" \
	"fault-clamp|scripts/four_state/run.sh fault-clamp $(ERU_BUILD)/final.v $(RP_BUILD)/final.v" \
	"scan-partition|scripts/scan_shift/run.sh partition $(RP_BUILD)/final.v" \
	"scan-unit|scripts/scan_shift/run.sh unit $(ERU_BUILD)/final.v $(RP_BUILD)/final.v" \
	"scan-fault|scripts/scan_shift/run.sh fault $(RP_BUILD)/final.v" \
	"upf-unit|LEVEL=unit DB=$(ERU_BUILD)/final.odb $(OWN_OPENROAD) upf/check_upf.tcl" \
	"flat-timing-SS|scripts/flat_timing/run.sh SS" \
	"flat-timing-FF|scripts/flat_timing/run.sh FF" \
	"flat-timing-fault|scripts/flat_timing/run.sh fault" \
	"view-compare|scripts/view_compare/run.sh SS FF" \
	"view-compare-fault|scripts/view_compare/run.sh fault" \
	"handoff-check|scripts/handoff_check/run.sh check"

# The four-state simulations take up to half an hour each, so OWN_JOBS checks run side by side.
OWN_JOBS ?= 4

# $(call run_own_checks,LIST,NAME) runs every check of LIST and writes NAME.txt, a line for each
# check, and NAME.status.
define run_own_checks
	@mkdir -p $(OWN_OUT)
	@rm -f $(OWN_OUT)/$(2).txt
	@running=0; for entry in $(1); do \
		name=$${entry%%|*}; command=$${entry#*|}; \
		rm -f $(OWN_OUT)/$$name.result; \
		echo "== $$name: $$command"; \
		( if env $$command > $(OWN_OUT)/$$name.log 2>&1; then result=PASS; else result=FAIL; fi; \
		  echo "$$result $$name" > $(OWN_OUT)/$$name.result; echo "$$result $$name" ) & \
		running=$$((running + 1)); \
		if [ $$running -ge $(OWN_JOBS) ]; then wait -n || true; running=$$((running - 1)); fi; \
	done; \
	wait; \
	failed=0; for entry in $(1); do \
		name=$${entry%%|*}; \
		cat $(OWN_OUT)/$$name.result >> $(OWN_OUT)/$(2).txt 2>/dev/null || echo "FAIL $$name (no result)" >> $(OWN_OUT)/$(2).txt; \
	done; \
	grep -q "^FAIL" $(OWN_OUT)/$(2).txt && failed=1; \
	cat $(OWN_OUT)/$(2).txt; \
	echo "$$failed $(2)" > $(OWN_OUT)/$(2).status
endef

own-checks: $(RP_BUILD)/final.odb $(ERU_BUILD)/final.odb handoff
	$(call run_own_checks,$(OWN_CHECKS),summary)

# Own checks that sort the markers of the unit's sign-off run, so they wait for that run
MACRO_PIN_DRC = timeout $(STAGE_TIMEOUT) $(PYTHON_EXE) scripts/macro_pin_drc/macro_pin_drc.py \
	--run $(SIGNOFF_OUT)/eru --gds $(ERU_BUILD)/final.gds --lef $(ASAP7)/lef/fakeregfile_128x64.lef \
	--work $(OWN_OUT)/macro_pin_drc_fault
SIGNOFF_CHECKS := \
	"macro-pin-drc-unit|$(MACRO_PIN_DRC) check" \
	"macro-pin-drc-fault|$(MACRO_PIN_DRC) fault" \
	"handoff-check-fault|scripts/handoff_check/run.sh fault"

# The hand-off check's fault run reads the check's own flat timing, so it runs after own-checks.
own-checks-signoff: signoff-eru own-checks
	$(call run_own_checks,$(SIGNOFF_CHECKS),signoff_summary)

# Congestion maps of global routing, IR-drop maps of the last sign-off run and cell density maps
# of the final layouts, for the run records
MAPS_OUT := build/maps
MAP_PYTHON = timeout $(STAGE_TIMEOUT) $(OPENROAD) -no_init -no_splash -threads 1 -exit -python
RP_NETS := VDD VSS
ERU_NETS := VDD_RE VSS VDD_AON

.PHONY: maps
maps: $(RP_BUILD)/8_global_route.odb $(ERU_BUILD)/8_global_route.odb $(RP_BUILD)/final.odb $(ERU_BUILD)/final.odb
	@mkdir -p $(MAPS_OUT)
	$(MAP_PYTHON) scripts/maps/density_map.py --db $(RP_BUILD)/final.odb --level rate_partition \
		--out $(MAPS_OUT)/rate_partition_density.png
	$(MAP_PYTHON) scripts/maps/density_map.py --db $(ERU_BUILD)/final.odb --level eru \
		--out $(MAPS_OUT)/eru_density.png
	$(MAP_PYTHON) scripts/maps/congestion_map.py --db $(RP_BUILD)/8_global_route.odb --level rate_partition \
		--out $(MAPS_OUT)/rate_partition_congestion.png --group M2-M3 --group M4-M6
	$(MAP_PYTHON) scripts/maps/congestion_map.py --db $(ERU_BUILD)/8_global_route.odb --level eru \
		--out $(MAPS_OUT)/eru_congestion.png --group M2-M3 --group M4-M7
	for net in $(RP_NETS); do \
		$(MAP_PYTHON) scripts/maps/ir_map.py --layout $(SIGNOFF_OUT)/rate_partition/layout/final.odb \
			--voltage $(SIGNOFF_OUT)/rate_partition/ir/$$net.voltage.csv --net $$net --supply 0.63 \
			--level rate_partition --out $(MAPS_OUT)/rate_partition_ir_$$net.png; \
	done
	for net in $(ERU_NETS); do \
		$(MAP_PYTHON) scripts/maps/ir_map.py --layout $(SIGNOFF_OUT)/eru/layout/final.odb \
			--voltage $(SIGNOFF_OUT)/eru/ir/$$net.voltage.csv --net $$net --supply 0.63 \
			--level eru --out $(MAPS_OUT)/eru_ir_$$net.png; \
	done
