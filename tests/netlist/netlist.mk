# Four-state reset check of the netlists

NETLIST_BUILDS := dual single golden
XCHECK_CI_ARGS := +start_power_on_count=896 +window_us=20
XCHECK_RELEASE_ARGS := +window_us=40
XCHECK_PLANTED_PIN := phy_reset_n

.PHONY: netlist-xcheck netlist-xcheck-release netlist-cells netlist-planted \
        $(addprefix netlist-xcheck-,$(NETLIST_BUILDS))

# CI checks the dual build only, after synth-dual. The power-on reset is cut
# to 128 oscillator cycles because the full 1,024 cycles cost more simulated
# time than the window itself.
netlist-xcheck:
	XCHECK_ARGS="$(XCHECK_CI_ARGS)" sh tests/netlist/run_xcheck.sh dual

# A release checks every build with the full power-on reset, the cell models
# and the planted fault.
netlist-xcheck-release: netlist-cells $(addprefix netlist-xcheck-,$(NETLIST_BUILDS)) netlist-planted

$(addprefix netlist-xcheck-,$(NETLIST_BUILDS)): netlist-xcheck-%:
	XCHECK_ARGS="$(XCHECK_RELEASE_ARGS)" sh tests/netlist/run_xcheck.sh $*

netlist-cells:
	sh tests/netlist/run_cells.sh

# the dual build with one output flop's reset removed must fail on that pin
netlist-planted:
	@if XCHECK_ARGS="$(XCHECK_CI_ARGS)" sh tests/netlist/run_xcheck.sh dual $(XCHECK_PLANTED_PIN); then \
	  echo "xcheck: FAIL the planted fault on $(XCHECK_PLANTED_PIN) was not caught"; exit 1; \
	fi
	@grep -q "^xcheck: FAIL $(XCHECK_PLANTED_PIN): " build/netlist/dual-planted/xcheck.log || \
	  { echo "xcheck: FAIL the planted run stopped without reporting $(XCHECK_PLANTED_PIN)"; exit 1; }
	@echo "xcheck: planted fault on $(XCHECK_PLANTED_PIN) caught"
