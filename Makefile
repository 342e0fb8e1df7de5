# Beechwood-ERU build: make (everything), make ci, or a level's own targets

.DEFAULT_GOAL := all

include flow/make/common.mk
include flow/make/rate_partition.mk
-include flow/make/eru.mk

.PHONY: all ci

all: rate_partition

ci: rate_partition-place check-floorplan check-floorplan-fault
