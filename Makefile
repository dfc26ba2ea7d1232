# every result is rebuilt from committed files into build/
SHELL := /bin/bash
.DEFAULT_GOAL := help

include $(sort $(wildcard mk/*.mk))

.PHONY: help
help:
	@echo "targets: model sim lane-sim hit-latency align fourstate lane-final carnarvon-final scan-shift flat-timing clock-report gray-report slvt-report handoff signoff early check-floorplan ci"

# the test command of continuous integration
.PHONY: ci
ci:
	scripts/ci.sh
