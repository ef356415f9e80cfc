.DEFAULT_GOAL := all

include flow/flow.mk
include flow/views.mk
include eco/eco.mk
include models/model.mk
include ci.mk
include checks.mk
include flow/power.mk
include units.mk

.PHONY: all
all: place
