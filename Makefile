# Mainsheet-L2C build entry points; each area adds its targets from mk/
SHELL := /bin/bash
.DEFAULT_GOAL := help

help:
	@echo "targets: test model bench synth place signoff (see README.md)"

include $(sort $(wildcard mk/*.mk))
