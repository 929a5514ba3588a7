# ============================================================================
# equiv.mk : equivalence of the netlists with the RTL
# ============================================================================

EQUIV_DIR          ?= build/equiv
EQUIV_THREADS      ?= 4
EQUIV_WALL_S       ?= 900
EQUIV_STAGES       ?= $(FLOW)/synth/stages
EQUIV_SYNTH_NET    ?= $(FLOW)/synth/synth.v
EQUIV_ROUTE_NET    ?= $(LAYOUT)/6_final.v
EQUIV_ROUTE_DB     ?= $(LAYOUT)/5_close.odb
EQUIV_RTL          ?= $(RTL)
EQUIV_MODE         ?= replace
EQUIV_RESET        ?=
EQUIV_RESET_CYCLES ?= 8
EQUIV_REGISTERS    ?=
EQUIV_CLOCKS        = $(sort $(shell sed -n 's/^create_clock.*get_ports \([A-Za-z_0-9]*\)\].*/\1/p' $(FLOW_SDC)))
EQUIV_SCAN_HOLD    := scan_en=0 test_mode=0
EQUIV_SCAN_OUTPUTS := scan_out

# Slow corner, as read by synthesis
EQUIV_LIB_DIR       = $(PLATFORM_DIR)/lib/NLDM
EQUIV_LIBS          = $(foreach vt,RVT LVT SLVT,$(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
                      $(foreach vt,RVT LVT SLVT, \
                        $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                        $(foreach group,SIMPLE AO OA,$(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz)) \
                      $(EQUIV_LIB_DIR)/fakeram7_64x256.lib $(EQUIV_LIB_DIR)/fakeregfile_64x64.lib

# ----------------------------------------------------------------------------
# One proof
# ----------------------------------------------------------------------------

# $(1) run name, $(2) netlist, $(3) inputs held, $(4) outputs taken off both.
# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real folder with the inputs in in/ below it.
define equiv_run
	work=$$(realpath -m $(EQUIV_DIR)/$(1)); \
	rm -rf $$work; mkdir -p $$work/in; \
	for input in $(2) $(if $(EQUIV_STAGES),$(EQUIV_STAGES)/hints.lec) $(EQUIV_LIBS); do \
	  [ -s $$input ] || { echo "equiv $(1): FAIL, $$input is missing"; exit 1; }; \
	done; \
	\
	echo "equiv $(1): reference from $(if $(filter %.v,$(EQUIV_RTL)),$(EQUIV_RTL),the RTL)"; \
	$(SYNTH) ref --top $(DESIGN_NAME) $(addprefix --lib ,$(EQUIV_LIBS)) --threads $(EQUIV_THREADS) \
	  $(addprefix --remove-port ,$(4)) --findings $$work/in/ref.findings -o $$work/in/ref.v $(EQUIV_RTL) \
	  > $$work/ref.log 2>&1 || { tail -5 $$work/ref.log; echo "equiv $(1): FAIL, no reference"; exit 1; }; \
	\
	cp $(2) $$work/in/netlist.v; \
	for port in $(4); do \
	  perl -0pi -e "s/,\s*$$port\s*\)/)/; s/\(\s*$$port\s*,/(/; s/,\s*$$port\s*,/,/; \
	    s/\boutput\s+(\[\d+:\d+\]\s+)?$$port;/wire \$$1$$port;/" $$work/in/netlist.v; \
	  if grep -Eq "^\s*output\s+(\[[0-9]+:[0-9]+\]\s+)?$$port;" $$work/in/netlist.v; then \
	    echo "equiv $(1): FAIL, $$port is still an output of the netlist"; exit 1; \
	  fi; \
	done; \
	$(if $(EQUIV_STAGES),cp -r $(EQUIV_STAGES) $$work/in/stages;) \
	\
	golden_x=free; \
	if grep -Eq '^(x|undriven|full_case|parallel_case) ' $$work/in/ref.findings; then golden_x=dont_care; fi; \
	libraries=$$(for file in $(EQUIV_LIBS); do printf "'%s', " $$(realpath $$file); done); \
	clocks=$$(for clock in $(EQUIV_CLOCKS); do printf "'%s', " $$clock; done); \
	constants=$$(for hold in $(3); do printf "%s: %s, " $${hold%=*} $${hold#*=}; done); \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_NAME)'"; \
	  echo "verilog_design2_top: '$(DESIGN_NAME)'"; \
	  echo "liberty_files: [$${libraries%, }]"; \
	  echo "mode: $(EQUIV_MODE)"; \
	  [ -z "$(EQUIV_REGISTERS)" ] || echo "registers: $(EQUIV_REGISTERS)"; \
	  [ -z "$(EQUIV_RESET)" ] || echo "reset: {$(subst =,: ,$(EQUIV_RESET))}"; \
	  [ -z "$(EQUIV_RESET)" ] || echo "reset_cycles: $(EQUIV_RESET_CYCLES)"; \
	  echo "golden_x: $$golden_x"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$${clocks%, }]"; \
	  [ -z "$$constants" ] || echo "constants: {$${constants%, }}"; \
	  [ -z "$(EQUIV_STAGES)" ] || echo "hints: ['in/stages']"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $$work/job.yaml; \
	\
	echo "equiv $(1): $(2) against the reference, golden_x $$golden_x, up to $(EQUIV_WALL_S) s"; \
	start=$$(date +%s); \
	code=0; (cd $$work && $(EQUIV) --config job.yaml > eqcheck.out 2>&1) || code=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -h "diagnosis:" $$work/eqcheck.out | sed 's/^.*diagnosis: /  /' | head -8; \
	grep -h "Verdict:" $$work/eqcheck.out | sed 's/^.*Verdict: /  /' | cut -c1-400; \
	case $$code in \
	  0) echo "equiv $(1): PASS in $$seconds s"; exit 0 ;; \
	  1) reason="not equivalent, waves and report in $$work" ;; \
	  2) reason="no answer, a fault or points left open, see $$work/report.json" ;; \
	  3) reason="the netlist was refused"; tail -3 $$work/eqcheck.out ;; \
	  4) reason="the job, a library or the reference was refused"; tail -3 $$work/eqcheck.out ;; \
	  *) reason="the checker could not run"; tail -3 $$work/eqcheck.out ;; \
	esac; \
	echo "equiv $(1): FAIL (exit $$code) in $$seconds s, $$reason"; exit 1
endef

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: equiv equiv-synth

equiv-synth:
	@$(call equiv_run,synth,$(EQUIV_SYNTH_NET),,)

# The finish stage writes the routed netlist, which is checked against the
# routed database so that a netlist left over from an older layout fails.
equiv:
	@if [ -e $(EQUIV_ROUTE_DB) ] && [ $(EQUIV_ROUTE_DB) -nt $(EQUIV_ROUTE_NET) ]; then \
	  echo "equiv route: FAIL, $(EQUIV_ROUTE_NET) is older than $(EQUIV_ROUTE_DB)"; exit 1; \
	fi
	@$(call equiv_run,route,$(EQUIV_ROUTE_NET),$(EQUIV_SCAN_HOLD),$(EQUIV_SCAN_OUTPUTS))

# A metal-only change's netlist against the changed RTL, in two proofs: the
# changed RTL's synthesis against the RTL, guided by its own stages, and the
# changed layout's netlist against that synthesis, register by register.
# The changed layout keeps the base's cells, so no synthesis stage leads
# from the changed RTL to it, and a direct proof found no relation in 900 s
# (release 1.4). The ECO stage writes the netlist with its database.
.PHONY: equiv-eco equiv-eco-synth
equiv-eco: EQUIV_RTL = $(ECO_SYNTH)/synth.v
equiv-eco: EQUIV_STAGES =
equiv-eco: EQUIV_ROUTE_NET = $(ECO_LAYOUT)/6_final.v
equiv-eco: EQUIV_ROUTE_DB = $(ECO_LAYOUT)/6_final.odb
equiv-eco: equiv-eco-synth
	@if [ -e $(EQUIV_ROUTE_DB) ] && [ $(EQUIV_ROUTE_DB) -nt $(EQUIV_ROUTE_NET) ]; then \
	  echo "equiv eco: FAIL, $(EQUIV_ROUTE_NET) is older than $(EQUIV_ROUTE_DB)"; exit 1; \
	fi
	@$(call equiv_run,eco,$(EQUIV_ROUTE_NET),$(EQUIV_SCAN_HOLD),$(EQUIV_SCAN_OUTPUTS))

# The changed RTL's synthesis, sign-off's equivalence reference after a
# metal-only change, against the changed RTL.
equiv-eco-synth: EQUIV_RTL = $(ECO_RTL)
equiv-eco-synth: EQUIV_STAGES = $(ECO_SYNTH)/stages
equiv-eco-synth: eco-sources
	@$(call equiv_run,eco_synth,$(ECO_SYNTH)/synth.v,,)
