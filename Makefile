# every result is rebuilt from committed files into build/
SHELL := /bin/bash
.DEFAULT_GOAL := help

include $(sort $(wildcard mk/*.mk))

.PHONY: help
help:
	@echo "targets: model sim align lane-place carnarvon-place early check-floorplan ci"

# the test command of continuous integration
.PHONY: ci
ci:
	scripts/ci.sh
