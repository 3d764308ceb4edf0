# ECO STAGE
# Only recipes name the flow's folders, since a design's config.mk is read before
# the flow sets RESULTS_DIR. The configuration can refer to the final stage's files
# as $ECO_ODB and $ECO_NETLIST.
ECO_CONFIG     ?=
ECO_OUT        ?= $(RESULTS_DIR)/eco
SAMBALPURI_ECO ?= sambalpuri-eco

.PHONY: eco clean_eco
eco: finish
	@test -n "$(ECO_CONFIG)" || { echo "eco: ECO_CONFIG is not set" >&2; exit 2; }
	@test -f "$(RESULTS_DIR)/6_final.odb" || { echo "eco: $(RESULTS_DIR)/6_final.odb is missing" >&2; exit 2; }
	ECO_ODB="$(RESULTS_DIR)/6_final.odb" ECO_NETLIST="$(RESULTS_DIR)/6_final.v" \
	    $(SAMBALPURI_ECO) fix "$(ECO_CONFIG)" --out "$(ECO_OUT)"

# The tool never writes into a folder that holds files, so a new run needs this first.
clean_eco:
	rm -rf "$(ECO_OUT)"
