# Unknown values after reset

ifndef XPROP_MK
XPROP_MK := $(lastword $(MAKEFILE_LIST))

# VIEW=rtl runs the sources of the level's bench list, and VIEW=netlist the
# finished layouts' netlists on the kit's cell models. XPROP_SOURCE is the
# folder that holds rtl/ and tb/cells/, so that a changed copy can be checked.
VIEW ?= rtl
XPROP_OUT ?= $(BUILD)/$(LEVEL)/xprop
XPROP_SOURCE ?= .
XPROP_THREADS ?= 4
XPROP_RUN = $(XPROP_OUT)/$(LEVEL)_$(VIEW)

XPROP_LIST_qhe_slice := tb/slice/qhe_slice_tb.f
XPROP_LIST_qhe_engine := tb/engine/qhe_engine_tb.f
XPROP_NETLISTS_qhe_slice = $(BUILD)/qhe_slice/7_final.v
XPROP_NETLISTS_qhe_engine = $(BUILD)/qhe_engine/7_final.v $(BUILD)/qhe_slice/7_final.v
XPROP_BENCH = tb/xprop/qhe_xprop_pkg.sv tb/xprop/qhe_xprop_check.sv tb/xprop/qhe_xprop_macros.sv tb/xprop/$(LEVEL)_xprop_tb.sv

# The kit's cell models exist for the regular threshold alone. The netlists
# use the low and super-low ones, which behave alike, so each run takes a
# renamed copy. The project's model of ICGx1 stands in for the kit's, and the
# larger clock gates that repair chose keep the kit's models.
XPROP_KIT_MODELS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
XPROP_OWN_CELLS := tb/cells/ICGx1_ASAP7_75t_L.sv
XPROP_MACROS = $(sort $(wildcard rtl/macros/*.sv))

# File list of the RTL: the sources of the level's bench list, with this bench
define xprop_files_rtl
	@printf '%s\n' $(addprefix $(XPROP_SOURCE)/,$(shell grep -E '^(rtl|tb/cells)/' $(XPROP_LIST_$(LEVEL)))) \
	  $(XPROP_BENCH) > $(XPROP_RUN)/files.f
endef

# File list of the netlists, which are copied first so that a layout written
# during the run cannot change them
define xprop_files_netlist
	@mkdir -p $(XPROP_RUN)/netlists
	@for netlist in $(XPROP_NETLISTS_$(LEVEL)); do \
	  test -f $$netlist || { echo "xprop: FAIL missing $$netlist"; exit 1; }; \
	  copy=$(XPROP_RUN)/netlists/$$(basename $$(dirname $$netlist)).v; \
	  cp $$netlist $$copy; \
	  echo "xprop: netlist $$netlist, $$(date -u -r $$netlist +%FT%TZ), sha256 $$(sha256sum < $$copy | cut -c1-16)"; \
	  echo $$copy >> $(XPROP_RUN)/netlists.f; \
	done
	@test -n "$(XPROP_KIT_MODELS)" || { echo "xprop: FAIL no cell models in $(PLATFORM_DIR)"; exit 1; }
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(XPROP_KIT_MODELS) \
	  | awk '/^module ICGx1_ASAP7_75t_L[ (]/ { skip = 1 } !skip { print } skip && /^endmodule/ { skip = 0 }' \
	  > $(XPROP_RUN)/cells_L.v
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $(XPROP_KIT_MODELS) > $(XPROP_RUN)/cells_SL.v
	@printf '%s\n' $(XPROP_RUN)/cells_L.v $(XPROP_RUN)/cells_SL.v $(XPROP_OWN_CELLS) $(XPROP_MACROS) \
	  $$(cat $(XPROP_RUN)/netlists.f) $(XPROP_BENCH) > $(XPROP_RUN)/files.f
endef

# Power-up cases: the slice has one reset; the engine is powered up with both
# resets and with core_rst_n alone, which also clears the lane side. Each case
# then takes each reset alone in mid-traffic.
XPROP_CASES_qhe_slice := core
XPROP_CASES_qhe_engine := both core

.PHONY: xprop xprop-all

xprop:
	@test -n "$(XPROP_LIST_$(LEVEL))" || { echo "xprop: FAIL no level $(LEVEL)"; exit 1; }
	@test -n "$(filter rtl netlist,$(VIEW))" || { echo "xprop: FAIL no view $(VIEW)"; exit 1; }
	@test -f $(XPROP_LIST_$(LEVEL)) || { echo "xprop: FAIL missing $(XPROP_LIST_$(LEVEL))"; exit 1; }
	@rm -rf $(XPROP_RUN)
	@mkdir -p $(XPROP_RUN)
	@echo "xprop: $(LEVEL) $(VIEW) in $(XPROP_RUN)"
	$(xprop_files_$(VIEW))
	@for file in $(XPROP_LIST_$(LEVEL)) $$(cat $(XPROP_RUN)/files.f); do \
	  test -f $$file || { echo "xprop: FAIL missing $$file"; exit 1; }; \
	done
	@verdict=""; \
	for case in $(XPROP_CASES_$(LEVEL)); do \
	  log=$(XPROP_RUN)/power_up_$$case.log; \
	  echo "xprop: power-up case $$case, $$(wc -l < $(XPROP_RUN)/files.f) files, log $$log"; \
	  start=$$(date +%s); \
	  SIM_FILES=$(XPROP_RUN)/files.f SIM_TOP=$(LEVEL)_xprop_tb SIM_THREADS=$(XPROP_THREADS) \
	  SIM_ZERO_DELAY=$(if $(filter netlist,$(VIEW)),1,0) SIM_PLUSARGS=+xprop_power_up=$$case \
	  $(SIM_CMD) > $$log 2>&1; status=$$?; \
	  echo "xprop: simulation ended with status $$status after $$(( $$(date +%s) - start )) s"; \
	  grep -E '^xprop: ' $$log | tee -a $(XPROP_RUN)/result.txt; \
	  if [ $$status -eq 0 ] && grep -qx 'xprop: PASS' $$log; then \
	    continue; \
	  fi; \
	  failure="$$(grep -E '^xprop: FAIL' $$log | tail -1)"; \
	  if [ -z "$$failure" ]; then \
	    tail -20 $$log; \
	    failure="xprop: FAIL simulation ended with status $$status and no verdict"; \
	  fi; \
	  [ -n "$$verdict" ] || verdict="$$failure ($$case power-up)"; \
	done; \
	echo "$${verdict:-xprop: PASS}" | tee -a $(XPROP_RUN)/result.txt; \
	[ -z "$$verdict" ]

# Both views of both levels; every run is made, and any failure fails the target
xprop-all:
	@status=0; \
	for level in qhe_slice qhe_engine; do \
	  for view in rtl netlist; do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f $(XPROP_MK) \
	      xprop LEVEL=$$level VIEW=$$view || status=1; \
	  done; \
	done; \
	exit $$status

endif
