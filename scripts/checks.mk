# project checks beside the sign-off command
FLOW_HOME ?= /opt/orfs/flow
CHECK_FFT_ODB ?= build/pipit_fft/final.odb
CHECK_AGC_ODB ?= build/pipit_agc/final.odb
CHECK_FFT_NETLIST ?= build/pipit_fft/final.v
CHECK_AGC_NETLIST ?= build/pipit_agc/final.v
CHECK_FFT_SPEF ?= build/pipit_fft/final.spef
CHECK_AGC_SPEF ?= build/pipit_agc/final.spef
FOUR_STATE_VIEW ?= rtl

CHECK_OPENROAD = openroad -exit -no_init -no_splash -threads 3
check_env = FLOW_HOME=$(FLOW_HOME) CHECK_FFT_ODB=$(CHECK_FFT_ODB) CHECK_AGC_ODB=$(CHECK_AGC_ODB) \
  CHECK_FFT_NETLIST=$(CHECK_FFT_NETLIST) CHECK_AGC_NETLIST=$(CHECK_AGC_NETLIST) CHECK_FFT_SPEF=$(CHECK_FFT_SPEF)

.PHONY: check-four-state check-four-state-bad check-slvt check-slvt-bad check-utilization check-utilization-bad \
        check-flat-timing check-flat-timing-bad check-bench-bad check-compare-model-bad

# four-state reset simulation, on the RTL or with FOUR_STATE_VIEW=gate on both levels' netlists
four_state_netlists = $(if $(filter gate,$(FOUR_STATE_VIEW)),--netlists $(CHECK_AGC_NETLIST) $(CHECK_FFT_NETLIST))
check-four-state:
	FLOW_HOME=$(FLOW_HOME) python3 scripts/four_state.py --out build/checks/four_state_$(FOUR_STATE_VIEW) $(four_state_netlists)

# a reset synchronizer that resets nothing outside test mode; the core's control outputs must stay unknown
check-four-state-bad:
	mkdir -p build/checks
	! python3 scripts/four_state.py --out build/checks/four_state_bad \
	  --replace tests/cases/four_state_bad/pipit_reset_sync.sv > build/checks/four_state_bad.log 2>&1
	cat build/checks/four_state_bad.log
	grep -q "^FAIL four-state rtl: [1-9][0-9]* unknown" build/checks/four_state_bad.log
	grep -q "^four-state: unknown dout_valid" build/checks/four_state_bad.log

# SLVT share of the standard cells of both levels
check-slvt:
	$(check_env) $(CHECK_OPENROAD) scripts/slvt_share.tcl

# the partition with every cell swapped to its SLVT twin
check-slvt-bad:
	mkdir -p build/checks/slvt_bad
	$(check_env) BAD_ODB=build/checks/slvt_bad/pipit_fft.odb $(CHECK_OPENROAD) tests/cases/slvt_bad/make_bad.tcl \
	  > build/checks/slvt_bad/make_bad.log 2>&1
	! $(check_env) CHECK_FFT_ODB=build/checks/slvt_bad/pipit_fft.odb $(CHECK_OPENROAD) scripts/slvt_share.tcl \
	  > build/checks/slvt_bad/check.log 2>&1
	cat build/checks/slvt_bad/check.log
	grep -q "^FAIL slvt-share: [0-9.]*% SLVT" build/checks/slvt_bad/check.log

# cells of both levels and all SRAMs over the top's core, and the core's outline
check-utilization:
	$(check_env) $(CHECK_OPENROAD) scripts/utilization.tcl

# the top with its outline turned upright
check-utilization-bad:
	mkdir -p build/checks/utilization_bad
	$(check_env) BAD_ODB=build/checks/utilization_bad/pipit_agc.odb $(CHECK_OPENROAD) \
	  tests/cases/utilization_bad/make_bad.tcl > build/checks/utilization_bad/make_bad.log 2>&1
	! $(check_env) CHECK_AGC_ODB=build/checks/utilization_bad/pipit_agc.odb $(CHECK_OPENROAD) scripts/utilization.tcl \
	  > build/checks/utilization_bad/check.log 2>&1
	cat build/checks/utilization_bad/check.log
	grep -q "^FAIL utilization: .*core not 2:1" build/checks/utilization_bad/check.log

# flat timing of both levels, one sta session for each mode and corner; a session without a verdict fails.
# The nets across the partition's pins get both levels' pieces in one network first (scripts/stitch_spef.py).
flat_stitch = python3 scripts/stitch_spef.py $(1) $(2) u_fft $(3)/pipit_agc.spef $(3)/pipit_fft.spef > $(3)/stitch.log 2>&1; \
  status=$$?; cat $(3)/stitch.log; exit $$status
flat_session = $(check_env) CHECK_AGC_SPEF=$(3)/pipit_agc.spef CHECK_FFT_SPEF=$(3)/pipit_fft.spef FLAT_MODE=$(1) \
  FLAT_CORNER=$(2) FLAT_OUT=$(3) timeout 1800 sta -no_init -no_splash -exit -threads 3 scripts/flat_timing.tcl \
  > $(3)/$(1).$(2).log 2>&1; \
  grep "^flat-timing\|^PASS \|^FAIL " $(3)/$(1).$(2).log; \
  grep -q "^PASS \|^FAIL " $(3)/$(1).$(2).log || echo "FAIL flat-timing $(1) $(2): no verdict, see $(3)/$(1).$(2).log"

check-flat-timing:
	mkdir -p build/checks/flat_timing
	$(call flat_stitch,$(CHECK_AGC_SPEF),$(CHECK_FFT_SPEF),build/checks/flat_timing)
	status=0; \
	for session in func:slow func:fast shift:slow shift:fast; do \
	  mode=$${session%:*}; \
	  corner=$${session#*:}; \
	  $(call flat_session,$$mode,$$corner,build/checks/flat_timing); \
	  grep -q "^PASS " build/checks/flat_timing/$$mode.$$corner.log || status=1; \
	done; \
	exit $$status

# the top's SPEF without the dout_valid net, which the check must name; and the partition's SPEF without the
# net of its clk port, which the stitch must refuse
check-flat-timing-bad:
	mkdir -p build/checks/flat_timing_bad build/checks/flat_timing_bad/port
	tclsh tests/cases/flat_timing_bad/drop_net.tcl $(CHECK_AGC_SPEF) build/checks/flat_timing_bad/dropped.spef dout_valid
	$(call flat_stitch,build/checks/flat_timing_bad/dropped.spef,$(CHECK_FFT_SPEF),build/checks/flat_timing_bad)
	$(call flat_session,func,slow,build/checks/flat_timing_bad)
	grep -q "^FAIL flat-timing func slow: .* [1-9][0-9]* nets without parasitics" build/checks/flat_timing_bad/func.slow.log
	grep -q "no parasitics on net dout_valid," build/checks/flat_timing_bad/func.slow.log
	tclsh tests/cases/flat_timing_bad/drop_net.tcl $(CHECK_FFT_SPEF) build/checks/flat_timing_bad/port/dropped.spef clk
	! ( $(call flat_stitch,$(CHECK_AGC_SPEF),build/checks/flat_timing_bad/port/dropped.spef,build/checks/flat_timing_bad/port) )
	grep -q "^stitch_spef: partition ports without a net: clk" build/checks/flat_timing_bad/port/stitch.log

# the testbench on r5_overrun with one clamped exponent of a delivered table at 0, as a four-bit wrap would give
bench_sources = rtl/pipit_pkg.sv $(filter-out rtl/pipit_pkg.sv,$(wildcard rtl/*.sv)) $(wildcard tb/macros/*.sv) tb/pipit_tb.sv
check-bench-bad:
	rm -rf build/checks/bench_bad
	mkdir -p build/checks/bench_bad
	python3 tests/cases/bench_bad/make_bad.py tests/cases/r5_overrun build/checks/bench_bad/tests/cases/r5_overrun
	verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module pipit_tb \
	  -Mdir build/checks/bench_bad/obj $(bench_sources) > build/checks/bench_bad/verilator.log 2>&1
	cd build/checks/bench_bad && obj/Vpipit_tb +test=r5_overrun +period_ns=0.941 > bench.log 2>&1 || true
	cat build/checks/bench_bad/bench.log
	grep -q "^BENCH FAIL" build/checks/bench_bad/bench.log
	grep -q "^error: exponent table 2 beat 2 is 0x[0-9a-f]*, expected 0x[0-9a-f]*" build/checks/bench_bad/bench.log

# the model comparison on the partition's hand-off SDC without its port delays; it must refuse to compare
check-compare-model-bad: build/pipit_fft/handoff/pipit_fft_func.sdc
	mkdir -p build/checks/compare_model_bad
	grep -v "set_input_delay\|set_output_delay" build/pipit_fft/handoff/pipit_fft_func.sdc \
	  > build/checks/compare_model_bad/pipit_fft_func.sdc
	! FLOW_HOME=$(FLOW_HOME) COMPARE_LEVEL=pipit_fft COMPARE_DIR=build/checks/compare_model_bad COMPARE_SIDE=netlist \
	  COMPARE_NETLIST=build/pipit_fft/handoff/pipit_fft.v COMPARE_SPEF=build/pipit_fft/final.spef \
	  COMPARE_SDC=build/checks/compare_model_bad/pipit_fft_func.sdc COMPARE_MACRO_LIBS="$(pipit_fft_MACRO_LIBS_SLOW)" \
	  timeout 1800 sta -no_init -no_splash -exit -threads 3 scripts/compare_model.tcl \
	  > build/checks/compare_model_bad/netlist.log 2>&1
	grep "^FAIL compare-model pipit_fft: no port delays" build/checks/compare_model_bad/netlist.log
