# Tools, threads and the content stamps shared by every level

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

export TMPDIR := /tmp

# every tool run gets exactly this many threads
THREADS := 6
export FLOW_THREADS := $(THREADS)

# a stage that hangs fails instead of holding CI
STAGE_TIMEOUT ?= 3600

YOSYS ?= yosys
OPENROAD ?= openroad
KLAYOUT ?= klayout
SIGNOFF ?= signoff
PYTHON_EXE ?= python3

RUN_YOSYS = timeout $(STAGE_TIMEOUT) $(YOSYS) -q
RUN_OPENROAD = timeout $(STAGE_TIMEOUT) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit

STAMP := flow/common/stamp.sh
COMMON_TCL := flow/common/platform.tcl flow/common/openroad.tcl flow/common/scan.tcl

# $(call log,FILE): send a stage's output to its log and to the terminal
log = 2>&1 | tee $(1)

.PHONY: FORCE
FORCE:
