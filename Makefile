# Symi-TSS block build: simulation, models, flow and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := help
THREADS ?= 8

include $(sort $(wildcard mk/*.mk))

.PHONY: help ci

help:
	@echo "make sim | model | model-test | synth | place | ci | signoff | views"

# what CI runs on every landing
ci:
	bash scripts/ci.sh
