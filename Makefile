# Warminster-CE build
# Each part of the flow keeps its own rules in an include below.

BUILD ?= build
THREADS ?= 8

.PHONY: all test model signoff clean

all: test

include $(wildcard tools/*.mk)
include tb/bench.mk
include model/model.mk

clean:
	rm -rf $(BUILD)/*
