# bus plan checks of the top; the planned sites come from the power grid database of the same build
BUS_PLAN_OPENROAD = openroad -exit -no_init -threads 3
BUS_PLAN_CHECK = scripts/check_bus_plan.tcl flow/pipit_agc/bus_plan.tcl

.PHONY: check-bus-plan check-bus-plan-placed check-bus-plan-bad check-bus-plan-layers-bad

check-bus-plan: build/pipit_agc/final.odb $(BUS_PLAN_CHECK)
	mkdir -p build/bus_plan
	CHECK_ODB=$< $(BUS_PLAN_OPENROAD) scripts/check_bus_plan.tcl > build/bus_plan/final.log 2>&1 || \
	  { grep -v "^\[INFO" build/bus_plan/final.log; exit 1; }
	grep -v "^\[INFO" build/bus_plan/final.log

check-bus-plan-placed: build/pipit_agc/placed.odb $(BUS_PLAN_CHECK)
	mkdir -p build/bus_plan
	BUS_PLAN_PLACED=1 CHECK_ODB=$< $(BUS_PLAN_OPENROAD) scripts/check_bus_plan.tcl > build/bus_plan/placed.log 2>&1 || \
	  { grep -v "^\[INFO" build/bus_plan/placed.log; exit 1; }
	grep -v "^\[INFO" build/bus_plan/placed.log

# one flop of u_config_east moved 30 um out of its column: the placement part must fail on that station alone,
# and the full check must also fail on the placed database because it holds no routes
check-bus-plan-bad: build/pipit_agc/placed.odb $(BUS_PLAN_CHECK) tests/cases/bus_plan_bad/make_bad.tcl
	mkdir -p build/bus_plan/bad
	BAD_SOURCE=$< $(BUS_PLAN_OPENROAD) tests/cases/bus_plan_bad/make_bad.tcl > build/bus_plan/bad/make_bad.log 2>&1 || \
	  { tail -20 build/bus_plan/bad/make_bad.log; exit 1; }
	! BUS_PLAN_PLACED=1 BUS_PLAN_SITES=build/pipit_agc/pdn.odb CHECK_ODB=build/bus_plan/bad/placed.odb \
	  $(BUS_PLAN_OPENROAD) scripts/check_bus_plan.tcl > build/bus_plan/bad/check.log 2>&1
	grep "^FAIL" build/bus_plan/bad/check.log
	grep -q "^FAIL station u_config_east: .* 1 cell more than 10.0 um out of the column" build/bus_plan/bad/check.log
	test "$$(grep -c '^FAIL' build/bus_plan/bad/check.log)" = 1
	grep -q "^bus plan: FAIL (1 problem)" build/bus_plan/bad/check.log
	! CHECK_ODB=$< $(BUS_PLAN_OPENROAD) scripts/check_bus_plan.tcl > build/bus_plan/bad/unrouted.log 2>&1
	grep -q "^FAIL bus samples_out: .*not routed" build/bus_plan/bad/unrouted.log

# The routed top with every net of exponent_table, a bus within the east band, moved onto M4 and M5, except its
# longest net, which is moved down to M2 and M3: the check must fail on that bus with that net alone beyond pin
# access. The bus's nets are those that the check lists on the routed top.
BUS_PLAN_ROUTED ?= build/pipit_agc/final.odb
check-bus-plan-layers-bad: $(BUS_PLAN_ROUTED) $(BUS_PLAN_CHECK) tests/cases/bus_plan_layers_bad/make_bad.tcl
	rm -rf build/bus_plan/layers_bad
	mkdir -p build/bus_plan/layers_bad
	CHECK_ODB=$< BUS_PLAN_NETS=build/bus_plan/layers_bad/nets.txt $(BUS_PLAN_OPENROAD) scripts/check_bus_plan.tcl \
	  > build/bus_plan/layers_bad/source.log 2>&1 || true
	grep -q "^exponent_table " build/bus_plan/layers_bad/nets.txt
	BAD_BUS=exponent_table BAD_SOURCE=$< BAD_NETS=build/bus_plan/layers_bad/nets.txt BAD_NET=build/bus_plan/layers_bad/net.txt \
	  BAD_ODB=build/bus_plan/layers_bad/routed.odb $(BUS_PLAN_OPENROAD) tests/cases/bus_plan_layers_bad/make_bad.tcl \
	  > build/bus_plan/layers_bad/make_bad.log 2>&1 || { tail -20 build/bus_plan/layers_bad/make_bad.log; exit 1; }
	! BUS_PLAN_SITES=$(dir $<)pdn.odb CHECK_ODB=build/bus_plan/layers_bad/routed.odb $(BUS_PLAN_OPENROAD) \
	  scripts/check_bus_plan.tcl > build/bus_plan/layers_bad/check.log 2>&1
	grep "^FAIL bus exponent_table: " build/bus_plan/layers_bad/check.log
	grep "^FAIL bus exponent_table: " build/bus_plan/layers_bad/check.log \
	  | grep -qF "; 1 net off M4-M5 beyond pin access (worst $$(cat build/bus_plan/layers_bad/net.txt),"
