# Stands in for the stock flow's Makefile, whose final stage is up to date.
RESULTS_DIR  ?= results
OPENROAD_EXE ?= openroad

.PHONY: finish
finish:
	@echo "flow: finish is up to date"
