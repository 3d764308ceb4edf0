# ECO STAGE
# Only recipes name the flow's folders, since a design's config.mk is read before
# the flow sets RESULTS_DIR. The configuration can refer to the final stage's files
# as $ECO_ODB and $ECO_NETLIST.
ECO_CONFIG     ?=
ECO_OUT        ?= $(abspath $(RESULTS_DIR))/eco
SAMBALPURI_ECO ?= sambalpuri-eco

.PHONY: eco clean_eco
# The flow's 6_final.v leaves out the antenna diodes that the database holds,
# so the netlist that the tool compares with the database is written from it.
eco: finish
	@test -n "$(ECO_CONFIG)" || { echo "eco: ECO_CONFIG is not set" >&2; exit 2; }
	@test -f "$(RESULTS_DIR)/6_final.odb" || { echo "eco: $(RESULTS_DIR)/6_final.odb is missing" >&2; exit 2; }
	echo 'read_db {$(abspath $(RESULTS_DIR))/6_final.odb}; write_verilog {$(abspath $(RESULTS_DIR))/6_eco_input.v}' \
	    | $(OPENROAD_EXE) -no_init -no_splash -exit /dev/stdin > /dev/null
	ECO_ODB="$(abspath $(RESULTS_DIR))/6_final.odb" ECO_NETLIST="$(abspath $(RESULTS_DIR))/6_eco_input.v" \
	    $(SAMBALPURI_ECO) fix "$(ECO_CONFIG)" --out "$(ECO_OUT)"

# The tool never writes into a folder that holds files, so a new run needs this first.
clean_eco:
	rm -rf "$(ECO_OUT)"
