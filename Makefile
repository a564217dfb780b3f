# Nereid-EGU build

SHELL := /bin/bash
.DEFAULT_GOAL := all

include tools/synth.mk
include tools/layout.mk
include tools/eqcheck.mk
include tools/bench.mk
include tools/checks.mk

LEVELS := egu_bank egu_update nereid_egu

.PHONY: all model ci early check-floorplan-ci

# Every level to its GDS, the partitions' views, and the README's picture
all: final abstract doc/images/nereid_egu_routed.png

# Protocol models, outside CI
model:
	$(MAKE) -C model model

# Constraints and taps of every level before routing
early: place-egu_bank synth-egu_update synth-nereid_egu
	signoff run signoff/egu_bank.toml --early build/egu_bank/2_place.def --out build/signoff/egu_bank.early
	signoff run signoff/egu_update.toml --early build/egu_update/synth/synth.v --out build/signoff/egu_update.early
	signoff run signoff/nereid_egu.toml --early build/nereid_egu/synth/synth.v --out build/signoff/nereid_egu.early

# The checks that run at every landing
ci:
	.ci/run

# The README's picture, from the top's layout picture
doc/images/nereid_egu_routed.png: build/nereid_egu/reports/5_final.png
	mkdir -p $(@D)
	convert $< -resize 640x $@
