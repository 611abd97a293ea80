# ------------------------------------------------------------------------
# Makefile: build, flow and sign-off targets
# ------------------------------------------------------------------------

SHELL      := /bin/bash
ROOT       := $(CURDIR)
BUILD      := build
THREADS    ?= 8

export FLOW_HOME ?= /opt/orfs/flow

.PHONY: all channel top signoff views cases model clean

all: top

include flow/feu_channel.mk
include flow/kolding_feu.mk
include flow/ci.mk
include flow/gate_sim.mk
include flow/checks.mk
include flow/signoff.mk
include flow/views.mk

# ------------------------------------------------------------------------
# Reference model
# ------------------------------------------------------------------------

cases:
	python3 model/make_cases.py

model:
	python3 model/figures.py

clean:
	rm -rf $(BUILD)/*
