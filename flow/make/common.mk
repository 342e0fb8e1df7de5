# Tools, threads and the content stamps shared by every level

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

export TMPDIR := /tmp

# every tool run gets exactly this many threads
THREADS := 8
export FLOW_THREADS := $(THREADS)

# A stage that hangs fails instead of holding CI. On a 2.0 GHz host the partition's detailed
# route took 48 min and the unit's global route 42 min (commit 4f42dbb), so a stage gets two hours.
STAGE_TIMEOUT ?= 7200

YOSYS ?= yosys
OPENROAD ?= openroad
KLAYOUT ?= klayout
SIGNOFF ?= signoff
PYTHON_EXE ?= python3

RUN_YOSYS = timeout $(STAGE_TIMEOUT) $(YOSYS) -q
RUN_OPENROAD = timeout $(STAGE_TIMEOUT) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit

STAMP := flow/common/stamp.sh
COMMON_TCL := flow/common/platform.tcl flow/common/openroad.tcl flow/common/scan.tcl flow/common/clock.tcl

# $(call log,FILE): send a stage's output to its log and to the terminal
log = 2>&1 | tee $(1)

.PHONY: FORCE
FORCE:

# kit files for the GDS merge
ASAP7 := $(FLOW_HOME)/platforms/asap7
PLATFORM_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(ASAP7)/lef/fakeregfile_128x64.lef
PLATFORM_GDS := $(foreach vt,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ENV := KLAYOUT_TECH=$(ASAP7)/KLayout/asap7.lyt
