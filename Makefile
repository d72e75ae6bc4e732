# Top-level build of the pdec block. Each stage writes under build/.
SHELL := /bin/bash
.DEFAULT_GOAL := all
ROOT := $(abspath .)
BUILD := $(ROOT)/build
PYTHON ?= python3
THREADS ?= 8

-include tools/*.mk
-include mk/*.mk

.PHONY: all test unit
all: test

# Unit checks of the model and of each RTL level, and the bench in the simulator.
# make test runs them beside the sign-off bench at both levels and the
# partition's flow through placement (mk/ci.mk).
unit: model-check nodes-lint nodes-test core-lint core-sim core-sim-errors core-sim-reset top-check bench-sim

test: ci
