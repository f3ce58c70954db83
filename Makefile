# TIMD block build

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8
PYTHON ?= python3
export TMPDIR := /tmp

.PHONY: all help
all: help

help:
	@echo "make vectors    regenerate the test vectors from the reference model"
	@echo "make bench      run every testbench run in Verilator"
	@echo "make synth      synthesize timd"
	@echo "make place      floorplan, power grid, scan and placement"
	@echo "make ci         what CI runs"

include $(sort $(wildcard mk/*.mk))
